R27: closing 1.6 GHz
====================

Starting from M0 (``m0_1g6_start.rst``), three changes were made, each at the
cause that the reports gave, and R27 is the ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of ``567a385`` that carries all
three. The layout picture is that of R27.

.. image:: r27_route.png
   :width: 480

Steps
-----

Every row is a whole flow to detailed routing with the flow's own timing at
SS (setup) and FF (hold); M0 and R27 were also timed by the sign-off command.

====================================== =========== ======== ======== ======== ========= ======== =========
Layout                                 Design      Placed   Tree     Global   Routed    Failing  Insertion
                                                   (ps)     (ps)     route    (ps)      ends     SS (ps)
====================================== =========== ======== ======== ======== ========= ======== =========
M0, 1.2 RTL                            ``ee66d36`` -13.2    -115.7   -108.9   -63.6     311      429.0
Shorter tree                           ``52038cd`` -13.2    -92.3    -82.2    -45.5     251      366.8
Gate enables and check scan, short     working     +13.8    -22.7    -3.2     +0.7      0        347.7
tree
Lane heads and crossbar alone, old     worktree    -10.7    --       --       -73.0     10       --
tree
Commit broadcast alone, old tree       worktree    +9.9     --       --       -42.3     169      --
Gate, scan, lanes, crossbar, short     working     -0.8     -25.5    +6.8     +1.1      0        377.2
tree
The same, route repairs aim at +10 ps  ``567a385`` -0.8     -25.5    +16.7    +19.8     0        377.2
====================================== =========== ======== ======== ======== ========= ======== =========

Insertion is the flow's mean ``clk`` arrival at SS after the tree. Runs of
the same design varied by up to about 15 ps between trials with small changes
elsewhere, so single rows differ by that much.

1. Tree. The launch and capture branches below their common point cost about
   26 ps on every worst path of M0, and the tree had five buffer levels below
   the work gate. Clusters of 40 sinks on BUFx8 to BUFx16f took one level out.
   Trials on M0's placement: clusters of 24 (the 1.x setting) gave 429.0 ps,
   32 gave 396.2, 40 gave 366.8 and 48 gave 360.7 ps, with clock pin slew at
   SS under 60 ps in each; 40 had the least failing slack before repair. Cost:
   hold buffers rose (see Figures).
2. RTL. Each class of M0 was fixed where it was deep (specification, Speed
   grades). The gate enables and the check scan alone took the routed layout to
   +0.7 ps, because the gating check of the build gate (-61.1 ps) could not be
   repaired and the repair spent itself on it; with it gone, the repair closed
   the rest. The lane and crossbar changes alone closed their own classes
   (worst of them +29.5 ps) but left the gates at -73.0 ps. A third change, of
   the commit broadcast and the trial control, closed its own classes in its
   worktree but was not taken: the other two closed the layout without it, and
   it rewrote lane logic that the request path had also changed.
3. Repair margin. The repairs after global and detailed routing aimed at 0 ps
   and stopped there. With them aiming at +10 ps the routed setup rose from
   +1.1 to +19.8 ps at no cost in hold.

The crossings between ``clk`` and ``axi_clk`` passed in every layout without a
register stage or an exception.

Sign-off
--------

R27 built the layout once and ran both configurations on it (excerpt in
``r27_signoff.txt``). Each gave ``SIGNOFF FAIL`` with 27 checks passed and
``mutants`` failed::

    FAIL  mutants      1 of 2 items passed, 3904 s
        fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL ppu-1g6 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== ================= ================= =================
Figure                                 1.2 at 1.4 GHz    2.0 at 1.4 GHz    2.0 at 1.6 GHz
====================================== ================= ================= =================
Setup at SS (ps)                       +13.8             +94.4             +24.4
Hold at FF (ps)                        +12.9             +10.1             +10.1
Worst setup path                       proc_select to    --                ranker key to
                                       bank write data                     ``insert_better``
Mean ``clk`` insertion SS / FF (ps)    384.5 / 203.3     367.7 / 208.5     367.7 / 208.5
SLVT share                             6.6%              9.2%              9.2%
Hold buffers                           4,067             5,182             5,182
Clock tree buffers                     1,136 (1.1)       883               883
Spare cells                            none              1,001             1,001
Cells routed / at synthesis            100,159 / 87,498  104,103 / 89,787  104,103 / 89,787
Cell area (um2)                        14,907 (1.1)      15,622            15,622
Trial-window power at TT (mW)          37.66             40.03             45.29
Static IR drop, trial phase            0.87%             1.21%             1.38%
Memory-test IR drop, VDD / VSS         1.49 / 1.59%      1.57 / 1.76%      1.78 / 2.01%
Chains                                 816 to 818        854 to 855        854 to 855
Memory test on the netlist (cycles)    5,295             5,295             5,240
Mutants (locked bench)                 26 of 30          21 of 30          21 of 30
====================================== ================= ================= =================

``make margin`` on the 1.6 GHz run: the ten worst setup paths at SS are the
ranker's key compare (+24.4 ps), the lanes' unsatisfied flags from the
response fields and slot checks (+28.7 to +35.3 ps, the commit loop class),
the processing unit's load index (+42.7 ps) and the check scan's read address
into a syndrome bank (+34.9 ps). It agreed with the run within 6 ps everywhere
but at FF in ``mbist`` for setup (159.0 against 165.3 ps), which is no limit.

Own checks: footprint, floorplan, spare and reset reach checks, scan shift
through all 24 chains, the four-state reset and the memory test on the netlist
at both periods, SLVT and equivalence (exit 0) passed in the run. The power
checks failed there, because the RTL's ``COVER bank_share`` line follows
``BENCH PASS`` and the dump rule read the last line only; after the rule was
changed to read the verdict line they were run by hand on R27's layout. The
memory test groups stand at 81.0% and 75.7% of the trial phase at 1.6 GHz and
81.3% and 76.1% at 1.4 GHz. ``make macro-power`` passes at 1.4 GHz and fails at
1.6 GHz by 13.7%, because its expectation takes the sheet's macro figures,
given for 1.4 GHz, as power.

Not done: no extra DRC draws (the run's own draw reads 80 of 400 windows), no
clean release run comparing the record, and the mutant bar, which the second
bench (``431aa9f``) brings to 25 of 30.
