set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set tag [string toupper $corner]
# The routed layout of make route unless another is named.
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set layout [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "build/flow/final.odb"}]
file mkdir $out

# LIBRARIES
# One corner a session: with several loaded, the timing model of a fast corner takes the slow corner's
# clock-to-output delays.
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32} {
    read_liberty build/views/$memory.lib
}

read_db $layout

# PARASITICS
# The kit has one set of extraction rules, which every corner uses, as in sign-off.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ppu_top_$corner.spef
read_spef $out/ppu_top_$corner.spef

if {$corner eq "ss"} {
    write_abstract_lef $out/ppu_top.lef
    write_verilog $out/ppu_top.v
}

# CONSTRAINTS
# The functional constraints on the built tree, without the input driving cells, since a driving cell
# would count into every arc of the model.
set ::clock_tree_built 1
set ::ppu_port_drivers 0
read_sdc constraints/ppu_func.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ppu_top_$corner $out/ppu_top_$corner.lib

puts "Hand-off views: corner $corner written to $out"
