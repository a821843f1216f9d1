set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set tag [string toupper $corner]
set out build/handoff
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

read_db build/flow/final.odb

# CONSTRAINTS
# The functional constraints with ideal input drivers, since a driving cell would count into every arc
# of the model.
read_sdc constraints/ppu_func.sdc
set_drive 0 [all_inputs]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# VIEWS OF THE FIRST SESSION
if {$corner eq "ss"} {
    write_abstract_lef $out/ppu_top.lef
    write_verilog $out/ppu_top.v
    foreach mode {func shift capture mbist} {
        read_sdc constraints/ppu_$mode.sdc
        write_sdc $out/ppu_top_$mode.sdc
    }
    # The functional constraints again, which the later commands of each mode replace.
    read_sdc constraints/ppu_func.sdc
    set_drive 0 [all_inputs]
}

# PARASITICS
# The typical extraction rules serve every corner.
# The timer takes the parasitics back from the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ppu_top_$corner.spef
read_spef $out/ppu_top_$corner.spef

# TIMING MODEL
write_timing_model -library_name ppu_top_$corner $out/ppu_top_$corner.lib

puts "Hand-off views: corner $corner written to $out"
