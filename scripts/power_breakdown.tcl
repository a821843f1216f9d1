set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set signoff $::env(BREAKDOWN_SIGNOFF)
set work $::env(BREAKDOWN_OUT)

# LIBRARIES
# The same TT views as the sign-off power run, with the macro views that it wrote beside its table.
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
set macro_views [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {[llength $macro_views] == 0} {
    error "no macro views in $signoff/power"
}
foreach view $macro_views {
    read_liberty $view
}

# LAYOUT
# The router reads only a newer schema than the sign-off's final.odb. The sign-off writes final.def from
# the same block in the same session, so the DEF is read in its place.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
foreach master {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$master.lef
}
read_def $signoff/layout/final.def

read_spef $signoff/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# ACTIVITY
# The activity file ends with calls of the timer's internal setters, which the router does not have.
# They are given here on set_power_activity, whose density counts per ns where the file's counts per s.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $signoff/activity/activity.tcl

# CONNECTIVITY
set block [ord::get_db_block]
set table [open $work/connectivity.tsv w]
foreach inst [$block getInsts] {
    puts $table [join [list cell [$inst getName] [[$inst getMaster] getName]] \t]
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$net getName]
    foreach term [$net getITerms] {
        puts $table [join [list pin $name [[$term getInst] getName] [[$term getMTerm] getName] [$term getIoType]] \t]
    }
    foreach term [$net getBTerms] {
        puts $table [join [list port $name [$term getName] [$term getIoType]] \t]
    }
}
close $table

# POWER AS SIGNED OFF
set table [open $work/power_signoff.tsv w]
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [get_full_name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# REGISTER CLOCK PINS
# Every register pin but CLK (the kit's only register clock pin) is set to no toggles at its own duty, so
# that the internal power left on a register is what its clock pin draws with the data held. The duties
# are all read before the first change, because each read after a change propagates the whole design again.
set registers {}
set held {}
foreach inst [all_registers -cells] {
    if {[regexp {^(ICG|fake)} [get_property $inst ref_name]]} continue
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0.0 -duty $duty
}
set table [open $work/power_clock_pins.tsv w]
foreach inst $registers {
    puts $table [join [list [get_full_name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

set done [open $work/timer.done w]
puts $done [llength $registers]
close $done
