# Synthesis of ppu_top with gatesyn, driven by tools.mk through the environment:
# RTL_FILES, SYNTH_SDC, SYNTH_OUT, THREADS.

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, so flops must map to DFFHQN and get swapped to SDFH after the floorplan.
# The other bars follow the platform, so that layout repair sees the same cell set.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Keep every register of the source under its own name and polarity, for the RTL-to-netlist checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top ppu_top -unit_per_file {*}$::env(RTL_FILES)
link_design

# Clock gates are placed by the RTL. Some have an enable that is constant in a mode, so they are held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] == 0} {
    error "no ICG cell found in the design"
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist $out/ppu_top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
