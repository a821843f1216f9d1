R02: first placement at full size
=================================

RTL of about 21:20 with ``LANES`` = 8 (102,584 cells after synthesis), the
floorplan of ``flow/floorplan.tcl``, flops swapped to scan flops, no timing
repair in the placement stage, flow constraints at SS with ideal clocks.

Figures (``build/flow/reports/place_summary.rpt``):

========= ================== ========= ============
Clock     Failing endpoints  WNS (ps)  TNS (ns)
========= ================== ========= ============
clk       6,072              -1308.8   -722.3
axi_clk   0                  0         0
tap_tck   0                  0         0
========= ================== ========= ============

Core 252.99 x 158.22 um at 1.6:1, 61.9% utilization at the start and 67.9%
after placement. Shift mode read -28.8 ps and hold at FF was within -1.8 ps in
every mode.

Cause. The placement stage had no repair, so the figures are those of the raw
netlist with placed wires. The worst path is an adder chain in the check
scanner's tally, and the ranker holds 1,815 of the failing endpoints. One
run of setup repair on the placed design, outside the flow, gave -172 ps WNS and
-43.4 ns TNS, so most of the miss was unrepaired logic.

The floorplan check failed one item. Twelve shared crossbar registers
(``u_xbar.flip_field``) drive the write data pins of seven to nine banks, up to
194.5 um away, against the 100 um rule (design review R6).

Fix that followed: repair in the placement stage, ``LANES`` = 4 (R01), and RTL
work on the tally, the ranker and the crossbar's write field.
