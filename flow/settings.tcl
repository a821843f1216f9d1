# FLOORPLAN
set core_utilization 0.62          ;# of synthesized cell area plus macro area, at which the fixed die was sized
set core_aspect 1.6                ;# width over height, long side east-west
set core_margin 1.08               ;# die edge to core, two rows, inside the die of the footprint
set macro_halo 2.16                ;# keep-out around every macro, also the rows' halo for taps
set channel_width 21.6             ;# pin channel between a mirrored pair of reliability banks
set tap_distance 25
set bank_register_pattern {^u_core\.u_process\.u_xbar\.}   ;# crossbar registers that serve the bank pins
set bank_mouth_width 12.0          ;# the bank registers' fence reaches this far beside a channel
set bank_fence_fill 0.5            ;# share of the fence that the bank registers fill

# PINS
# The floorplan places the pins from the footprint. The checks hold them to these edges and layers.
# Port name prefixes and the edge that holds them; the first prefix that fits counts.
set pin_sides {
    sin_ west clk west rst_n west
    sout_ east
    axi_ north
    tap_ south scan_ south
}
set pin_layer_horizontal M4        ;# west and east edges
set pin_layer_vertical M5          ;# north and south edges

# POWER GRID
set bump_pitch 50.0
set bump_offset 25.0                ;# first bump column and row from the die origin
set bump_pad 16.0                   ;# side of the square that a bump feeds on M9
set top_strap_width 1.8             ;# M8 and M9 mesh, both nets
set top_strap_pitch 6.0             ;# one VDD and one VSS strap in each pitch

# ROUTING
# Signals start on M2 and M1 stays inside the cells. A router wire on M1 over a pin stub widens the M1
# around the cell's own V0, which breaks V0.M1.AUX.3 (run R18 had one, under a double via on OR2x2 pin B).
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_adjustment 0.25           ;# share of each layer's tracks that global routing leaves to pin access and vias

# PLACEMENT
set place_density 0.70
set place_setup_margin 10.0       ;# ps, for the wires and the tree to come
set slvt_limit 0.32               ;# share of the cells

# SPARE CELLS
# A group is a tie cell and the twelve cells of spare_group, 4.914 um side by side in one row. About 1% of
# the routed layout's 100,000 cells is 77 groups of 13, one to every 475 um2 of the 241.8 x 151.2 um core,
# which is a pitch of 21.8 um. The nearest pitch in whole rows and sites, 21.6 um (80 rows, 400 sites),
# fits a grid of 11 x 7 = 77 groups or 1,001 cells.
set spare_pitch 21.6                ;# um, both ways
set spare_tie TIELOx1_ASAP7_75t_R   ;# holds every input of its group low
# The library has no multiplexer, so the AO22 with the third inverter on its select stands in for one.
set spare_group {
    inv   INVx1_ASAP7_75t_R   3
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    buf   BUFx2_ASAP7_75t_R   1
    ao22  AO22x1_ASAP7_75t_R  1
    sdfh  SDFHx1_ASAP7_75t_R  1
}

# CLOCK TREE
# Clusters of 40 sinks on BUFx8 to BUFx16f take one buffer level out of the tree: on the placement of
# run M0 the mean clk insertion at SS fell from 429.0 to 366.8 ps and the tree from 1,315 to 752 buffers,
# with clock pin slew at SS still under 60 ps. Clusters of 32 gave 396.2 ps and of 48 gave 360.7 ps,
# with more failing slack before repair than at 40.
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_max_skew 30.0               ;# ps
set cts_cluster_size 40
set axi_root_gap 20.0               ;# ps, largest mean insertion of clk over axi_clk at SS
set axi_root_aim 10.0               ;# ps, gap that the root delay aims at, since repair after it moves the means
set axi_root_buffer BUFx2_ASAP7_75t_L
set axi_root_fine_buffer BUFx2_ASAP7_75t_SL
set macro_pins_after_tree 0         ;# 1 holds the SRAM clock pins back from the tree builder
# The repair may size a clock gate only among these. They are RVT like the tree's buffers, so that a gated
# branch keeps its balance with the ungated ones from SS to FF. The DC gates load the clock with 5.6 fF
# instead of 2.1 fF at 2.3 times the area, for drive that a gate with the tree's buffers below it has no use for.
set clock_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set cts_setup_margin 5.0            ;# ps
set hold_margin 10.0                ;# ps, at FF

# ROUTE
# The repairs after global and detailed routing aim this far past zero, since each stops at its margin and
# the sign-off timing of a routed layout has differed from the flow's by up to 3 ps.
set route_setup_margin 10.0        ;# ps
set route_setup_limit 36.0          ;# ps, worst setup miss that still goes on to detailed routing
# A measuring run may route a layout that misses by more, with ROUTE_SETUP_LIMIT in the environment.
if {[info exists ::env(ROUTE_SETUP_LIMIT)]} {
    set route_setup_limit $::env(ROUTE_SETUP_LIMIT)
}
set route_time_limit 5400           ;# s
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every threshold voltage, since rows take the implant of their cells

# SCAN
set scan_exclude {u_tap.* *reset_sync.first_stage* *reset_sync.second_stage*}   ;# instance names kept out of the chains: the TAP and the asynchronous synchronizer stages
set scan_unclocked_by tap_tck               ;# flops on this clock port are the TAP's
