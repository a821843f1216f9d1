M0: the starting point at 1.6 GHz
=================================

M0 is the folded 1.2 RTL taken through the whole flow at 1.6 GHz, with the
design files of ``ee66d36``: synthesis and layout with the flow constraints of
grade ``1g6``, scan flops, clock gates, OCV and uncertainty in. The route stage
was run with ``ROUTE_SETUP_LIMIT=130``, since its own limit stops a layout that
misses by more than 36 ps at the global route. The routed layout was then timed
by ``signoff run signoff/ppu-1g6.toml --only timing`` in its own folder, and
``make margin`` was pointed at that run.

.. image:: m0_route.png
   :width: 480

Stages
------

================ ============ ========== ======== =====================================
Stage            Setup (ps)   Hold (ps)  SLVT     Cells
================ ============ ========== ======== =====================================
Synthesis        -126 est     --         --       87,255 (19,677 registers)
Placement        -13.2        -2.4       10.6%    94,877
Clock tree       -115.7       +3.6       7.2%     99,326
Global route     -108.9       +10.0      9.6%     100,142, no crowded place
Routed (flow)    -63.6        +10.1      9.6%     100,142, 0 router violations
Sign-off timing  -61.1        +9.7       --       185 of 40,554 endpoints in func at SS
================ ============ ========== ======== =====================================

The sign-off run's own lines::

    FAIL  slack        81 of 84 items passed, 857 s
        fail setup/func/SS: -0.061119 ns (at least 0), u_core.u_syndrome_build.syn_wr_en[7]$_DFF_P_/QN
             to u_core.u_build_clock_gate.u_icg/ENA; 185 of 40554 endpoints miss, by 2.014 ns in all
    PASS  corners      17 of 17 items passed, 857 s

``capture`` and ``mbist`` fail the same way, ``shift`` passes with +145.9 ps,
and every hold, slew and capacitance check passes. ``make margin`` on the run
agreed within 0.8 ps in every mode and corner.

Paths by class
--------------

Failing endpoints of ``func`` at SS, grouped by register, from the sign-off
run's endpoint table:

============================================ ====== ===== ===============================================
Endpoint registers                           Worst  Count Main startpoints
============================================ ====== ===== ===============================================
``u_build_clock_gate`` (gating check)        -61.1  1     ``u_syndrome_build.syn_wr_en``
lane ``syn_head_word``                       -42.2  17    lane ``syn_ptr``, ``ta_todo``
crossbar ``syn_rd_addr``                     -34.3  20    flip trial ``u5_check``, ``u5_write``
crossbar ``rel_addr``                        -27.8  18    lane ``rel_head_bank``
check scan ``tally``                         -26.3  7     check scan ``data_word``
lane ``ta_todo``, ``tb_todo``                -24.8  20    flip trial ``u5_check``, ``u5_write``
lane ``slot_fresh``, ``slot_todo``           -23.4  41    flip trial ``u5_write``
lane ``s3_quotient``                         -19.7  7     lane ``s2_sum``
check scan ``head_last``                     -19.4  7     check scan ``fifo_word``
lane ``syn_head_tag``, ``bank``, ``row``     -17.7  26    lane ``syn_ptr``, flip trial ``u5_write``
crossbar ``syn_rd_en``                       -14.6  2     flip trial ``u5_check``
processing ``batch_active``, ``load_lane``   -12.6  3     processing ``load_index``
lane ``slot_busy``                           -11.5  4     lane ``oldest``
``u_scan_clock_gate`` (gating check)         -7.4   1     check scan ``read_count``
ten more groups                              -5.2   11    dispatch, ranker, lane results
============================================ ====== ===== ===============================================

The details of the ten worst paths (``make margin``) show where the time goes:

========================= ====== ========= ========== =========== ============ =========
Path                      Stages Data (ps) Wires (ps) Launch (ps) Capture (ps) Skew (ps)
========================= ====== ========= ========== =========== ============ =========
build gate enable         12     365.6     31.4       440.6       168.0        -272.7
lane 3 head word          14     609.1     14.9       447.9       395.7        -52.2
lane 0 head word          14     597.8     9.2        452.5       395.4        -57.1
u5_write to bank address  15     579.9     19.4       453.6       390.0        -63.5
lane 2 reliability bank   13     586.0     24.7       451.3       390.5        -60.8
u5_check to bank address  19     573.4     16.5       453.2       394.2        -59.0
========================= ====== ========= ========== =========== ============ =========

Launch and capture include the 5% derates. The clock reconvergence credit on
the lane path was 26.1 ps, so the branches below the common point cost about
26 ps after it. The build gate sits near the root of its branch (clock pin at
168 ps) while the registers that compute its enable are at the leaves.

Cause and plan
--------------

Nearly every miss is logic depth, 13 to 19 stages and 570 to 610 ps of cell
delay against 10 to 30 ps of wire, after the flow had already sized the paths
and given 9.6% of the cells SLVT. Placement, macro pins and the floorplan are
therefore not the lever; the RTL is. The fixes by class are in the
specification (Speed grades, Starting point at 1.6 GHz).

Clocks and crossings
--------------------

Mean ``clk`` insertion at SS was 417.8 ps at sign-off (release 1.2: 384.5 ps),
with 1,315 tree buffers. The flow's clock report gives 419.2 ps for the
registers behind no gate and 416.4 to 423.6 ps behind the three unit gates. A
path from the port to a lane register passes the root buffer (39 ps), one
buffer before the unit gates (60 ps), the work gate (34 ps) and five buffer
levels (51 to 66 ps each).

The crossings between ``clk`` and ``axi_clk`` passed at sign-off: +62.6 ps from
the row table's read data to ``u_axi_regs.read_table_data`` (``clk`` to
``axi_clk``) and at least +84.3 ps from ``u_axi_regs.table_wdata`` to the column
table (``axi_clk`` to ``clk``). The flow's own crossing report gave +53.3 and
+52.5 ps (``table_row`` to the row table's clock gate). The 1.6 GHz repair
worked on these paths, so no register stage or exception was needed for them.

Other figures
-------------

The layout has 3,861 hold buffers (release 1.2: 4,067). The memory test on the
M0 netlist passed in 5,240 core cycles at 0.625 ns and in 5,295 at 0.7143 ns,
the figure of release 1.2, and the four-state reset runs passed at both periods.
Nothing else was run on M0: no DRC, LVS, power or IR.
