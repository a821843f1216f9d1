R17, G1 and R18: the peak window, the memory test against it, and the work clock
==================================================================================

The sign-off of R16 judged power and IR drop in the trial phase of work4, a
sector with 64 unsatisfied checks that is fixed after 16 trials (105 cycles).
The workload now holds work8, which has 64 unsatisfied checks over all eight
rows, commits 13 single flips, spends all 128 trials and undoes the commits.
Its trial phase lasts 625 cycles and is the power window. We also added a check
of our own, ``make mbist-peak``, that holds each memory test group to the
power of that window.

R17: the R16 layout at the new window
-------------------------------------

The committed flow rebuilt R16 byte for byte (same DEF), and the whole sign-off
run with ``--record`` on it passed (``r17_signoff.txt``). The new window draws
53.00 mW at TT against 53.66 mW in work4's shorter window: work8 fails every
trial, so it writes the syndrome banks and the flip log only for its 13 commits
and the undo, where work4 commits on 15 of its 16 trials. The drop stayed at
1.36% on VDD and 1.28% on VSS.

The new check failed on R16 (SS views, placement parasitics, activity from the
RTL dumps):

============ ====== ======== ========= ============== =======
Window       Cycles Power mW Macros mW Of trial phase Verdict
============ ====== ======== ========= ============== =======
trial phase  625    40.15    3.65      100%
group 1      322    51.25    15.20     127.7%         fail
group 2      1,282  49.62    14.39     123.6%         fail
============ ====== ======== ========= ============== =======

The logic drew 36.5 mW in the trial phase and 35.3 to 36.1 mW in the groups:
every register is clocked on every cycle in both modes, and the sign-off's
breakdown of the trial phase puts 14.3 mW in the clock network and 33.2 mW in
the flops, against 3.7 mW in the macros. A regrouping cannot help. A
reliability bank takes 2,563 cycles, so within 6,000 cycles at least six of
them must run together, and 35.3 mW of logic plus six banks at 1.5 mW is
already 44.2 mW, 10% above the trial phase.

G1: a work clock for the idle units
-----------------------------------

The test starts only with the core idle, and the syndrome builder, the check
scanner and the processing unit then have nothing to do. G1 put them behind one
``ppu_clock_gate`` (``u_work_clock_gate``), closed while ``mbist_active`` is 1
and opened by the same scan gate test as the macro gates. This was first run in
a worktree through the clock trees. Two things had to be checked before it
could be taken:

* The tree builder balances gated against free branches coarsely, and this
  gate holds about 14,000 of 19,700 registers. After the trees setup was
  +16.4 ps and hold +10.1 ps (R16: +14.0 and +10.0), with ``clk`` at 370.0 ps
  and ``axi_clk`` at 364.3 ps mean insertion at SS.
* The timer clocks a gated tree from the enable's probability, so the check
  could not see the gate. Each clock gate of the RTL and the tree below it now
  take the rate of the gate's output in the dump (commit ``3f00c5c``). On R16
  that moved nothing, since only the macro clocks are gated there.

On the G1 tree the groups drew 24.67 mW and 23.14 mW against 40.13 mW in the
trial phase. The bench (17 of 17), coverage, mutants (26 of 30 and 16 of 20, the
same survivors), equivalence of the routed netlist, the scan, reset and memory
test simulations on it, and the floorplan and threshold voltage checks passed,
and the flow routed clean (setup +9.5 ps, hold +10.1 ps). We took it into the
RTL (``0141566``).

R18: the release run
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``0141566``
rebuilt the layout (the same figures as G1, 103,817 cells), wrote the hand-off
set and ran the sign-off command and the own checks in 124 minutes
(``r18_signoff.txt``). Every own check passed, and the sign-off command passed
27 checks and failed one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5704 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (27.44, 6.88) in ppu_top; stock blocks have none
   SIGNOFF FAIL ppu (not signed off): 27 passed; failed: drc

The marker is 18 nm square at the left edge of ``_122050_`` (an OR2x2 placed
at 27.378, 6.750 um), where a routed M1 shape meets the cell's own M1. The
router's own check and the finish stage left no marker there, and the deck
runs on 80 of the die's 400 windows, so R17's pass on the R16 layout says
nothing about this spot. It needs an ECO on the routed database that reroutes
the nets of that cell (or moves it by a site) and a new DRC run, which takes
about 90 minutes here. It is listed in ``signoff/pending``, and the block is
not signed off until it is mended.

Setup at SS is +24.1 ps and hold +9.8 ps over all four modes, both at the
sign-off corners with extracted parasitics. The mutant draw gave the same four
survivors as before (26 of 30 and 16 of 20 caught), and 3 and 10 are proved
equal to the RTL at the ports (``mutants_3_10.rst``).

Before and after
----------------

============================================ ================== ====================
Figure                                       R17 (R16 layout)   R18 (work clock)
============================================ ================== ====================
Trial window                                 625 cycles, 128    625 cycles, 128
                                             trials             trials
Trial-phase power, sign-off (TT)             53.00 mW           53.44 mW
IR drop at that power, VDD                   1.36%              0.80%
IR drop at that power, VSS                   1.28%              1.08%
Trial phase, own check (SS)                  40.15 mW           40.29 mW
Memory test group 1, own check (SS)          51.25 mW (127.7%)  24.81 mW (61.6%)
Memory test group 2, own check (SS)          49.62 mW (123.6%)  23.23 mW (57.7%)
Memory test IR at 1.25 x, group 1 VDD / VSS  1.71% / 1.97% [1]  1.50% / 2.04%
Die area                                     37,548 um2         37,416 um2
Setup WNS, sign-off                          +20.6 ps           +24.1 ps
Hold WNS, sign-off                           +12.0 ps           +9.8 ps
Cells after routing                          102,196            103,817
Memory test on the routed netlist            5,295 cycles       5,295 cycles
Sign-off verdict                             PASS               FAIL (1 DRC marker)
============================================ ================== ====================

[1] From the clean sign-off of R16, with the macro clocks at the bound. The
own check's figures are SS estimates from placement parasitics, and the
sign-off's are TT with extracted parasitics, so only figures in one row of one
column compare directly.

Not covered: the DRC deck ran on a fifth of the die, as in every sign-off run.
CI was not timed on ``0141566``. The memory test IR drop on VSS rose from
1.97% to 2.04% of the 3% limit at about half the power (28.20 mW against
54.68 mW, both at the bound), with the worst pin now at the write clock gate of
syndrome bank 5, where the macro current, which the gate does not change,
dominates. We did not look further into it.
