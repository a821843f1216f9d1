source flow/setup.tcl
read_db build/flow/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 and M6 as the platform has them, and M7 straps. M8 and M9
# carry no signals, so they form a dense mesh of both nets that spreads each bump's current within a few
# microns. The kit prices M8 and M9 like M7 (about 0.4 ohm a square), and R13's straps of 1.6 um, one per
# net every 100 um on M9, carried most of its drop. M8 stays under its 2 um width limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
    -pitch $top_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
    -pitch $top_strap_pitch -offset 1.0 -starts_with POWER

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
