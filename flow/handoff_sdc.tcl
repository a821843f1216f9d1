set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set grade $::env(PPU_GRADE)
# The routed layout of make route unless another is named.
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set layout [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "build/flow/final.odb"}]

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32} {
    read_liberty build/views/$memory.lib
}
read_db $layout
read_spef $out/ppu_top_ss.spef

# CONSTRAINTS OF THE MODE
# Read on the built tree, so that each port budget is written against its reference register.
set ::clock_tree_built 1
read_sdc constraints/ppu_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/ppu_top_${mode}_$grade.sdc

puts "Hand-off views: constraints of mode $mode at grade $grade written to $out"
