# ASYNCHRONOUS RESETS
# Each reset asserts asynchronously and is released through its own synchronizer, so only its delay is bounded.
set reset_inputs [get_ports {rst_n axi_aresetn tap_trst_n}]
# Assertion of any reset reaches its flops within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# No hold check on a reset port, whose release the synchronizer retimes.
set_false_path -hold -from $reset_inputs

# TAP CROSSINGS
# A crossing to or from tap_tck goes through ppu_sync, is memory test status held under a synchronized done,
# or is SCAN_CFG, set before capture and held. Only its delay is bounded.
# TAP to core and AXI4-Lite domains, bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks {clk axi_clk}]
# Core and AXI4-Lite domains to the TAP, bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk axi_clk}] -to [get_clocks tap_tck]
# No hold check into the synchronizers on the core side, which resolve any arrival.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks {clk axi_clk}]
# No hold check into the synchronizers on the TAP side, which resolve any arrival.
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks tap_tck]
