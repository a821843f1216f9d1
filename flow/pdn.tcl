source flow/setup.tcl
read_db build/flow/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 and M6 as the platform has them, M7 straps, and M8 and M9
# under the bumps. The bumps stand at a 50 um pitch with VDD and VSS in alternate columns, so each M9 strap
# runs under one column and carries that column's net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch - 1.6}] -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$bump_offset - 0.8}] -starts_with POWER

# The vias above M6 are spread out: pdngen's default arrays break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across each macro. The core M5 straps pass over them and meet them here.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db build/flow/3_pdn.odb
write_def build/flow/3_pdn.def
