Runs
====

One row per run that decided something. WNS and TNS are setup at SS on
``clk`` with the flow constraints; hold is the worst hold slack at FF. A dash
means the stage did not reach that figure.

===== ============ ========= ================ ========= ========== ========= ========== ====== ============
Run   RTL commit   Stage     Cells            WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC    Area (um2)
===== ============ ========= ================ ========= ========== ========= ========== ====== ============
R01   287c1b3      synthesis 85,810 (4 lanes) -111 est  --         --        --         --     22,152.5
R02   before       placement 102,584 (8)      -1308.8   -722.3     -1.8      --         --     24,431.8
R03   287c1b3      placement 94,170           -43.7     -0.33      --        --         --     36,300 core
R04   c9338d8*     placement 98,753           +29.6     0          -0.1      --         --     37,600 core
R05   c9338d8*     clock     101,925          -5.6      -0.009     +10.0     --         --     37,600 core
R06   c9338d8*     gl. route 104,290          -122.6    -2.85      +9.7      17,564     --     37,600 core
R08   c9338d8      gl. route 104,891          -211.1    -10.08     +2.2      26,263     --     37,570 core
R09   a904820      gl. route 104,140          -140.7    -2.74      +10.0     0          --     37,570 core
R10   e9cf5ed*     gl. route 105,704          -280.0    -6.21      +10.1     0          --     37,630 core
R11   e9cf5ed      gl. route 102,334          -159.8    --         +10.2     0          --     36,690 core
R12   e9cf5ed      gl. route 100,945          -56.3     -0.82      --        0          --     36,690 core
R13   e9cf5ed      det.route 100,173          -31.3 so  -0.31 so   +7.8 so   0          41,900 36,690 core
R14   e9cf5ed      gl. route 100,584          -391.7    -318.9     -18.9     1 place    --     36,690 core
T1    e9cf5ed      gl. route 86,167 (tree)    -394.5    --         -59.2     1,220 pl.  --     35,840 core
R16a  e9cf5ed      gl. route 97,857 (tree)    -133.7    --         --        --         --     36,690 core
R16b  e9cf5ed      placement --               --        --         --        --         --     36,690 core
R16   e9cf5ed      finish    102,196          +4.1      0          +13.6     0          0      36,690 core
R17   e9cf5ed      sign-off  102,196          +20.6 so  0          +12.0 so  0          0      36,690 core
G1    0141566      finish    103,817          +9.5      0          +10.1     0          0      36,562 core
R18   0141566      sign-off  103,817          +24.1 so  0          +9.8 so   0          1 deck 36,562 core
R19   0141566      sign-off  102,236          +22.5 so  0          +10.0 so  0          0      36,562 core
R20   0141566      sign-off  102,236          +22.5 so  0          +10.0 so  0          0      36,562 core
R21   3950d4c*     finish    105,704          +22.8     0          +10.5     0          0      36,562 core
R22   3950d4c      finish    100,129          +9.4      0          +12.9     0          0      36,562 core
R23   3950d4c      sign-off  100,129          +14.9 so  0          +12.9 so  0          0      36,562 core
R24   3950d4c      sign-off  100,129          +14.9 so  0          +12.9 so  0          0      36,562 core
R25   eco 565e2c4  sign-off  100,159          +13.8 so  0          +12.9 so  0          0      36,562 core
R26   eco 565e2c4  sign-off  100,159          +13.8 so  0          +12.9 so  0          0      36,562 core
M0    ee66d36      timing    100,142          -61.1 so  -2.01 so   +9.7 so   0          --     36,562 core
R27   567a385      sign-off  104,103          +24.4 so  0          +10.1 so  0          0      36,562 core
R28   567a385      sign-off  104,103          +24.4 so  0          +10.1 so  0          0      36,562 core
R29   23cebac      sign-off  104,717          +20.8 so  0          +9.8 so   0          0      36,562 core
R30   6c0e172      sign-off  104,276          +31.1 so  0          +9.8 so   0          0      36,562 core
===== ============ ========= ================ ========= ========== ========= ========== ====== ============

Records: ``r01_lanes.rst``, ``r02_first_place.rst``, ``r03_place_repair.rst``,
``r04_place_scan.rst``, ``r05_cts.rst``, ``r06_global_route.rst``.

R07 holds the partial sign-off runs (function checks and the early run).
R08 (``r08_committed_rtl.rst``) repeats R04 to R06 on the committed RTL: placement 
+8.5 ps, tree +2.3 ps with hold +9.5 ps, then global route as above.
R09 (``r09_flip_log_east.rst``) moves the flip log to the east edge and makes 
placement routability-driven: global route without overflow, setup -140.7 ps.
``so`` marks a figure of the whole sign-off run (R13, ``r13_signoff.txt``).
R13 and R14 (``r13_r14_first_route.rst``) give the first detailed route and
the first whole sign-off run, and a try at more room that lost timing. T1
(``t1_clock_gating.rst``) is a trial of inferred clock gates outside the flow.
The committed flow reproduces R13 up to the route, with the fences dropped and
fill of every threshold voltage.
R16 (``r16_open_channels.rst``) opens the pin channels to cells, keeps a
quarter of the tracks back in placement and global routing, and brings the M8
and M9 mesh and the ECO stage: the first clean detailed route. R16a (track
share alone) and R16b (band strips capped, which failed to legalize) were its
trials. R16's figures are the flow's, extracted; the sign-off run's are in the
record. ``r16_clean_signoff.txt`` holds the ``make signoff`` of a clean
checkout of ``4d0a183``: SIGNOFF PASS, and every own check passed.
R17 is the whole sign-off run of R16's layout at the new power window, the
trial phase of the peak sector work8 (``r17_signoff.txt``). G1 was the trial
of the work clock gate in a worktree, which the RTL then took, and R18 is the
``make signoff`` of a clean checkout of ``0141566``, the first release run
(``r18_work_clock.rst`` for all three, ``r18_signoff.txt`` for the sign-off
lines, ``r18_margin.rst`` for its worst paths by class).
R19 (``r19_m2_routing.rst``) routes signals from M2, which removes the router's
M1 pieces behind R18's one DRC marker. It is the ``make signoff`` of a clean
checkout of ``1f6ca11``, with SIGNOFF PASS and every own check passing
(``r19_signoff.txt``). ``r19_netsim.txt`` holds the scan shift through every
chain and the memory test through the TAP on its routed netlist. R20 is the
``make signoff`` of a clean checkout of ``ba6219c`` without ``--record``, so
that the sign-off command compared its figures with R19's: SIGNOFF PASS with
the record check, the same DEF and figures, and every own check passing
(``r20_signoff.txt``). ``ba6219c`` is release 1.0.
R10 to R12 (``r10_r12_global_route.rst``) bring in the RTL path fixes and move 
the bank field flush with the east edge: -280.0, -159.8 and -56.3 ps. R10 ran
on ``e9cf5ed`` before its memory test change (``*``).

``c9338d8*`` is that commit with an earlier state of ``rtl/ppu_walk_lane.sv``,
as R04 says.

R21 to R24 (``r21_clock_gating.rst``) are release 1.1: clock gates on the
syndrome builder and the check scanner, in the footprint of release 1.0. R21
ran ``48599eb`` with the RTL of ``be1bce1`` (``3950d4c*``, without the third
gate assertion, which changes no cell), R22 chains the flops gate by gate
(``74542b5``), and R23 is ``make signoff SIGNOFF_FLAGS=--record`` of a clean
``453c392``, with 37.65 mW in the trial window (``r23_signoff.txt``). R24 is
the plain ``make signoff`` of a clean ``0faeb34``, release 1.1, with the record
check and the same DEF and figures (``r24_signoff.txt``).

R25 and R26 (``r25_eco_bypass.rst``) are release 1.2: ``CTRL.BYPASS`` as an ECO
on the routed database of release 1.1, with the RTL of ``eco/bypass_rtl.patch``.
R25 is the ECO configuration's sign-off in the working build (every check but
the record check, which had no row yet). R26 is ``make signoff
SIGNOFF_FLAGS=--record`` of a clean ``565e2c4``: ``SIGNOFF PASS`` for 1.1 and for
the ECO, with the same ECO DEF as R25 (``r26_signoff.txt``).

M0 (``m0_1g6_start.rst``) is the first layout at 1.6 GHz, of the folded 1.2
RTL, timed by the sign-off command's timing checks alone: the starting point of
release 2.0.
R27 (``r27_1g6_closure.rst``, ``r27_signoff.txt``) is the ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of ``567a385``, the 2.0 design at
1.6 GHz (the WNS above) and 1.4 GHz (+94.4 ps) on one layout: every check but
``mutants`` passed at both grades.
R28 (``r28_signoff.txt``, picture ``r28_route.png``) is the plain ``make
signoff`` of a clean checkout of ``6195329``, release 2.0: the RTL and layout
inputs of ``567a385`` (the same final DEF, byte for byte), the second bench with
its eighth sector and the macro power check that counts clock edges.
``SIGNOFF PASS`` at 1.6 GHz and at 1.4 GHz, with the record check comparing
R27's figures (26 of 26 within bounds at each grade), and every own check
passing at both grades.
On R28's layout a run with ``--release`` failed ``mutants`` alone (the locked
bench counts alone there), and seven more DRC draws (seeds 2 to 8) passed and
took the windows read to 264 of 400 (``r28_signoff.txt``).
R29 (``r29_release_2_1.rst``, ``r29_signoff.txt``, picture ``r29_route.png``)
is the ``make signoff SIGNOFF_FLAGS=--record`` of ``23cebac``, release 2.1, in a
working checkout: the RTL mends of 2.1 on a new layout, ``SIGNOFF PASS`` at
1.6 GHz and at 1.4 GHz with every own check passing. Its record gives the four
trial layouts before it, two of which failed the crossing check, one the reset
reach check and one the port buffer item of the sign-off.
R30 (``r30_release_2_2.rst``, ``r30_signoff.txt``, picture ``r30_route.png``)
is the ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of
``8923ea4``, release 2.2 (the RTL of ``6c0e172``), with an empty ``build/``:
the two RTL mends of 2.2 on a new layout, ``SIGNOFF PASS`` at 1.6 GHz and at
1.4 GHz with every own check passing, exit 0 after 8,300 s. Six more DRC
draws (seeds 2 to 7) passed on its layout and took the windows read to 257
of 400.
