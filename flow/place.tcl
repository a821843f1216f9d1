source flow/setup.tcl
read_db build/flow/4_2_stitch.odb
read_sdc constraints/ppu_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The platform's clock wire value is M1's. The tree runs on M5, so the estimates take that layer.
set_wire_rc -clock -layer M5
# The placer judges congestion from global routes, so it gets the same track share as the route stage.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# TIMED GLOBAL PLACEMENT
# The placement goes on from where the chains were stitched, now weighted by slack.
global_placement -timing_driven -routability_driven -virtual_cts -incremental -density $place_density

# PORT BUFFERS AND DESIGN RULES
# Every port that switches gets its own buffer. scan_en and the other test controls are free in the flow
# constraints, so they get a buffer tree like any other net.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The repairs of this and the later stages remove and add buffers, and may hang logic straight on a port
# net (tap_trst_n lost its buffer so). The port nets outside the clock trees are held as they are.
set clock_ports {clk axi_clk tap_tck}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[lsearch -exact $clock_ports [$bterm getName]] < 0 && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "Port buffers: $held port nets held"

repair_design

# SETUP REPAIR
# Both corners are loaded, so the repair sees SS setup and leaves FF hold to the step after the tree.
repair_timing -setup -setup_margin $place_setup_margin

# DETAILED PLACEMENT
# Legalizing moves cells by several microns on average beside the bank channels, so the paths that this
# breaks are repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement -verbose

write_db build/flow/4_place.odb
write_def build/flow/4_place.def
write_verilog build/flow/4_place.v

# REPORTS
estimate_parasitics -placement
set reports build/flow/reports
file mkdir $reports
source flow/report_stage.tcl
report_stage place
