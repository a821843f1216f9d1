R13: the first detailed route and the first whole sign-off run; R14: more room, less speed
==========================================================================================

R13
---

RTL of ``e9cf5ed``, flow of ``5a7c215`` (the bank field flush east, repair
rounds kept only when they gain, the ``axi_clk`` root delay aimed at 10 ps),
``make route`` from synthesis, four threads and eight for the detailed route.

================ ============== ======== =========== =====================
Stage            Setup WNS (ps) Hold     Cells       Note
================ ============== ======== =========== =====================
placement        +28.3          +0.6     95,581      as R12
clock tree       -0.5           +8.8     97,870      insertion below
first route      -145.3         --       --
repair round 1   -35.1          --       --          kept
repair round 2   -31.3          +10.1    100,173     kept
repair round 3   -48.3          --       --          taken back
detailed route   --             --       --          41,900 violations
================ ============== ======== =========== =====================

Mean insertion at SS: ``clk`` 310.8 ps, ``axi_clk`` 309.6 ps; at FF 163.4 and
168.6 ps (review row R5: within 20 ps at SS). On the crossings after the tree
the worst setup slack at SS is +96.2 ps from ``clk`` to ``axi_clk`` and
+75.1 ps the other way, and the worst hold slack at FF +22.5 and +14.9 ps.
One endpoint missed setup at global route::

  g_rel[9].u_mbist.mismatch_group[0] -> g_rel[9].u_mbist.err_bit[0]   -31.3

The router gave up after 11 rounds with 41,900 violations (shorts and
spacing on M4 14,813, M2 11,192, M6 6,968), and said that the count fell too
slowly and that the places need more room. Nearly all lie at the band's edges
between x 120 and 180 um, in front of the middle bank pairs:

::

  y \ x (um)  120   140   160   180   200   220
  100-120    3630  2873  5130  1155   835   509
   80-100    4896  3079  2546   925   460   446
   60-80     1769   218    11     8     0     1
   40-60     4368  1354  4500   947   306   656

.. image:: r13_route.png
   :width: 600

The finish stage then stopped twice: the rows of LVT and SLVT cells had no
filler of their own kind (fixed: fill of every threshold voltage), and
extraction refused the 7,952 opens and shorts (fixed: the stage reports on the
global route's estimates and says so). The layout of R13 was finished by hand
with that script into ``build/r13`` and streamed to GDS (306 cells).

The whole sign-off run
^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/ppu.toml -D layout=build/r13/final -j 4``, on the
configuration of ``3aded08``; about 110 minutes beside other runs. Its report
lines are in ``r13_signoff.txt``. Verdict: SIGNOFF FAIL, 19 checks passed
(lock, size, design, grid, structure, crossings, equiv, bench, coverage,
corners, rtl, power, macros, exceptions, constrained, clocks, sdc, gatesim,
goals).

============================ =============================================
Check                        Result
============================ =============================================
slack                        setup -31.3 ps at SS in func, capture and
                             mbist (22 endpoints, the memory test's error
                             latch of bank 9); hold +7.8 ps at FF, worst
power                        53.7 mW in the trial phase (clock 14.1,
                             sequential 33.1, macros 4.0)
ir                           VDD 4.50% (31.5 mV), VSS 5.92% (41.4 mV),
                             against 2.4%
routing                      40,464 violations by the command's checker,
                             4 open nets
lvs                          968 shorted net groups, 4 opens
drc                          rules broken by the unfinished route
electrical                   slew over 0.32 ns on 41 pins at SS
placement                    116 repair buffers inside the bank fences
mutants                      25 of 30 in the main draw (on the bench before
                             the run after_reset, which catches one more)
record                       no runs/signoff.csv yet
============================ =============================================

The items that fail come from the open and shorted nets of the unfinished
route (routing, DRC, LVS, parasitics, slew), from the fences (placement; the
finish stage now drops them, and the placement check passes 4 of 4 on the
committed flow's layout), and from the IR drop, which fails on its own.

R14: padding, lower density, deeper fences
------------------------------------------

From the router's advice: one site of padding right of every cell, a
placement density of 0.68 instead of 0.70, and bank register fences filled to
0.4 instead of 0.5. Placement fell to +10.1 ps and the tree to +10.9 ps, but
the first global route read -391.7 ps, its round of repair lost more
(-485.9 ps, taken back), and the stage ended with one crowded place, 4,171
failing endpoints and hold at -18.9 ps::

  g_lane[2].ta_todo[1]         -> g_lane[2].syn_head_tag[1]      -391.7
  g_lane[2].check[0]           -> g_lane[2].slot_checks[18]      -388.8
  u_flip_trial.retire_lane[2]  -> u_flip_trial.cm_b_check[43]    -386.1

Spreading the band pulled the lanes and the flip trial unit apart, so the
settings of R13 were restored. Not tried yet: relief at the band's edges
alone (padding or a density limit only there), and the inferred clock gates
of trial T1 (``t1_clock_gating.rst``), which leave 13% fewer cells.

Each setting ran once, with one seed.
