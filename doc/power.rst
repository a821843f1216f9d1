Actinolite-PPU power checks
===========================

The block takes its supply from a bump array at 50 um pitch directly above it.
The first column and the first row stand 25 um from the die origin, and VDD and
VSS alternate along every row and every column, so that each net has a bump
within 50 um of any point. M8 and M9 carry no signals and form a mesh of both
nets: 1.8 um straps at 6 um pitch, one VDD and one VSS strap in each pitch. M7,
M6 and M5 straps and the M1 and M2 rails take the current down to the cells. The
sign-off command measures the power of the functional workload and the static IR
drop at that power. We check four more things ourselves: the IR drop in the
memory test, the memory test's power against the functional peak, the power of
each macro against the sheet, and the share of SLVT cells.

================== ============================================= =============================================
Target             Check                                         Input (default)
================== ============================================= =============================================
``ir-mbist``       static IR drop at the peaks of the memory     ``POWER_DB`` (``build/flow/final.odb``)
                   test, at 1.25 times their power
``mbist-peak``     power of each memory test group against the   ``POWER_DB`` (``build/flow/final.odb``)
                   trial phase of the workload
``macro-power``    sign-off power of each macro against the      ``SIGNOFF_POWER_TSV``
                   sheet figure times its enable duty            (``build/signoff/ppu/power/instances.tsv``)
``check-vt``       SLVT share of the cells                       ``VT_DEF`` (``build/flow/final.def``)
================== ============================================= =============================================

Each target fails on its limit, and also when an input is missing or cannot be
read, when a tool stops, or when a step runs longer than 30 minutes. The dumps,
tables and logs go to ``build/power``.

Memory test IR drop
-------------------

The memory test starts its controllers in two groups. The first holds
reliability banks 0 to 5 and the eight syndrome banks, and the second holds
reliability banks 6 to 11 and the three tables. A group peaks while all of its
macros are still under test, which lasts until its shortest controller is done.
We analyze both peaks, because they load different parts of the grid.

The activity comes from the bench's ``mbist`` run of the RTL, dumped by the
simulator at the bench period of 0.7143 ns. The assumptions are:

* The peak windows are found in the dump from the busy flags of the
  controllers.
* Each register of the layout takes the toggle rate of its RTL signal in the
  window, matched by name. A register with no match takes the mean rate of the
  matched registers of its own module instance, or of all registers where its
  instance has none.
* Inputs take their rates from the dump, and combinational nets take what the
  timer propagates from registers and inputs.
* The clocks run as the ``mbist`` constraints define them (``clk`` at 1.4 GHz,
  ``axi_clk`` at 700 MHz, ``tap_tck`` at 50 MHz), so every register is clocked
  on every cycle.
* Every clock pin of a macro in the running group is enabled on every cycle,
  and so is the clock gate output that drives it. The macros of the other group
  are stopped. This is a bound. In the dump the single-port macros are clocked on
  99.7% to 99.9% of the cycles, but each port of a syndrome bank on only 49.5%,
  so the first group's 15.4 mW of macro clock power is 12.1 mW in the dump.
* Cells use the SS views at 0.63 V, and the macros use the run-time views with
  the sheet's clock energy (Actinolite-PPU specification, section Power). Wires
  are estimated from placement.

Each bump feeds the M9 straps of its own net that lie under a 16 um pad, at
feed points 2 um apart along each strap. ``scripts/bump_sources.py`` derives
them from the bump pitch, offset and pad of the flow settings and from the M9
straps in the power grid stage's DEF, and stops when a bump has no strap of its
net under its pad. The same points go into ``signoff/ppu.bumps.toml``, which the
sign-off configuration includes (``make bumps`` writes it and ``make check``
fails when the grid no longer matches it). The kit gives M8 and M9 no
resistance, so they take M7's sheet resistance of 0.40 ohm a square. Static
drop is linear in the current, so the worst drop at the measured power is
multiplied by 1.25. It must not exceed 3% of 0.63 V, which is 18.9 mV after
scaling and 15.1 mV before.

The die is 244.4 um by 153.6 um, which gives 15 bumps.

====== ===================================================== =====
Net    Bumps (x, y in um)                                    Count
====== ===================================================== =====
VDD    (25, 25), (125, 25), (225, 25), (75, 75), (175, 75),  8
       (25, 125), (125, 125), (225, 125)
VSS    (75, 25), (175, 25), (25, 75), (125, 75), (225, 75),  7
       (75, 125), (175, 125)
====== ===================================================== =====

Results
^^^^^^^

The run below is the one of run R19, the release run (``make signoff`` of a
clean checkout of ``1f6ca11``, 102,236 cells and 23 macros). 19,671 registers
took the rate of their RTL signal and 10 (the lockup latches and synchronizer
stages) the mean rate. The work clock gate is closed in both groups.

===== ====== ====== ======== ========= ==== ======= ======== ======= =======
Group Macros Cycles Power mW Macros mW Rail Drop mV x1.25 mV Percent Verdict
===== ====== ====== ======== ========= ==== ======= ======== ======= =======
1     14     322    28.31    18.46     VDD  9.40    11.75    1.86    pass
1     14     322    28.31    18.46     VSS  9.25    11.56    1.83    pass
2     9      1,282  23.30    14.41     VDD  3.93    4.91     0.78    pass
2     9      1,282  23.30    14.41     VSS  5.34    6.68     1.06    pass
===== ====== ====== ======== ========= ==== ======= ======== ======= =======

The worst pins of the first group are the read clock gate of syndrome bank 7
(VDD) and the write clock gate of syndrome bank 3 (VSS). In run R18, before
signals left M1 and the block was placed again, the first group gave 1.50% and
2.04%. Before the work clock gate (run R16) the groups drew
54.68 and 49.66 mW, with 1.71% and 1.97% in the first group, and the worst pins
were clock buffers in the band near syndrome banks 5 and 6. On run R13's grid (one 1.6 um M9 strap a net every 100 um, VDD and VSS in
alternate columns) the same check gave 26.5 mV on VDD and 33.6 mV on VSS in the
first group, and most of the drop lay in M8 and M9.

The feed points were seen to fail as they should: on R13's layout the script
stops at the VSS bump at (25, 75), which has no VSS strap under it.

Not covered by this run:

* The stages of the memory test start and done synchronizers and the scan
  lockup latches (10 cells) have no signal in the dump, and ran at the mean rate
  of all registers.
* The drop is static. Current density is not judged, since the kit states no
  limits for it.

Memory test against the functional peak
---------------------------------------

The staggered start must keep the memory test below the functional peak, which
the specification puts in the trial phase with all lanes busy. ``make
mbist-peak`` compares the two on the same routed database, with the same SS
views, the same parasitic estimate from placement and the same way of taking
activity from the RTL dumps as the IR check above:

* Each memory test group is taken in its peak window as above, but every macro
  clock pin takes its rate from the dump, not the bound.
* The functional peak is the trial phase of the workload run, between the
  figures ``trial_start_ns`` and ``trial_end_ns``. Its sector (work8) has 64
  unsatisfied checks, commits 13 flips, runs all 128 trials and undoes the
  commits, so the window is the longest trial phase that 64 checks allow.
* A group fails when its total power exceeds that of the trial phase.

Results on the routed database of run R16 (before the work clock gate), of run
R18, and of the release run R19:

============ ====== ====== ============ ========= ============== =======
Window       Macros Cycles Power mW     Macros mW Of trial phase Verdict
============ ====== ====== ============ ========= ============== =======
R16
trial phase  23     625    40.15        3.65      100%
group 1      14     322    51.25        15.20     127.7%         fail
group 2      9      1,282  49.62        14.39     123.6%         fail
R18
trial phase  23     625    40.29        3.66      100%
group 1      14     322    24.81        15.21     61.6%          pass
group 2      9      1,282  23.23        14.40     57.7%          pass
R19
trial phase  23     625    40.40        3.66      100%
group 1      14     322    24.92        15.21     61.7%          pass
group 2      9      1,282  23.29        14.40     57.7%          pass
============ ====== ====== ============ ========= ============== =======

On R16 both groups stand about 11 mW above the trial phase. The logic draws about the
same in all three windows (36.5 mW in the trial phase, 36.1 and 35.3 mW in the
groups), because every register is clocked on every cycle in both modes and
the clock network and the flops' clock pins make up most of it. The difference
is the macros. In the trial phase the reliability banks and the tables are idle
and only the syndrome banks and the flip log are accessed (3.65 mW), while a
memory test group clocks six reliability banks on every cycle.

A new grouping or a later start inside a group cannot close this gap within
the 6,000 cycle limit. A reliability bank takes 2,560 cycles, and two rounds
of them fit in 6,000 cycles where three (7,680) do not, so at least six banks
must run together. With the logic at 35.3 mW and six banks at 1.5 mW, a group
draws at least 44.2 mW, which is 10% above the trial phase, even with every
smaller macro started after them. The cause is the clock of the idle core.
The fix is the work clock gate (specification, section Memory test), which
stops the processing unit, the syndrome builder and the check scanner (about
14,000 of the 19,700 registers) while the test runs, and takes about 26 mW off
each group. The check counts a gated tree at the rate of its gate's output in
the dump, since the timer alone would clock it from the enable's probability.

The check was seen to behave on altered inputs:

=================================================== ==============================================
Input                                               Result
=================================================== ==============================================
the trial phase's total raised to 60 mW             pass, groups at 85.5% and 82.7%
group 1 marked as taken at the bound                fail, the macro clocks are not from the dump
the trial phase's analysis marked unfinished        fail, the power analysis did not finish
=================================================== ==============================================

The sign-off command's own figure for the same trial phase in the release run
R19 is 53.53 mW (TT views, extracted parasitics and activity from its netlist
simulation), against 53.66 mW in the 105-cycle trial phase of work4 that the
workload used before (R16). The macros take 3.69 mW of it.

Macro power against the sheet
-----------------------------

Every macro clock pin sits behind a clock gate that its port's access enables,
so the sign-off power of a macro should be the sheet figure (1.5 mW for a 256x64
macro, 0.8 mW for the others) times the enable duty, split evenly over the two
clock pins of a syndrome bank. The sign-off command takes its activity from the
workload run (``+test=workload``) between the figures ``trial_start_ns`` and
``trial_end_ns`` that the run prints. The check repeats that run on the RTL,
with the bench period added as the sign-off command adds it, and counts in the
same window:

* the rising edges of each macro clock pin over those of ``clk``, which gives
  the duty of each port,
* the transitions of each scalar input of the macro (the enables and the write
  enable), at the energy that the views give them (0.013 pJ).

The expected figure of a macro is the sum over its ports of duty times the
sheet share, plus the energy of the scalar inputs over the window. The timer
charges no internal power on the members of a bus (address and data), so they
are left out. The expected figure is compared with the internal power of the
instance in the sign-off table. Its switching and leakage power are not
compared.

A macro passes within 10% of its expected figure, or within one access on every
port where that is more. The trial phase of the workload lasts 625 cycles
(446 ns), so one access moves the power of a 256x64 macro by 0.0024 mW, and an
end of the window can cut an access either way. The netlist run should match the RTL
run cycle for cycle, so a difference beyond that points at the activity (for
example a gated clock taken at the full clock rate), which is what the check is
for.

In the release run R19 all 23 macros passed, with 0.724 mW expected and
0.724 mW in the sign-off table, as in R18. In work8's trial phase the reliability banks are
clocked on 0% to 1.0% of the cycles, the syndrome bank read ports on 14.4% to
23.5% and their write ports on 0.6% to 1.3%, the flip log on 2.1%, and the two
tables not at all. The check failed as it should on altered copies of an
earlier table (work4's window, before any whole sign-off run existed):

============================================= ==================================================
Input                                         Result
============================================= ==================================================
syndrome bank 1 at its ungated 0.8 mW         fail, +685.6%
reliability bank 5 raised by 30%              fail, +30.0%
a row cut after its third column              fail, line 13 not read
no table                                      fail, no instance power table
bench log without the trial figures           fail, no FIGURE trial_start_ns and trial_end_ns
dump that ends before the trial phase         fail, the dump ends inside the trial phase
============================================= ==================================================

Threshold voltage share
-----------------------

SLVT cells may be at most 32% of the cells (``slvt_limit`` of the flow
settings). The check counts the components of the DEF by the suffix of their
cell (``_L``, ``_R`` and ``_SL``). Macros, taps, fill and decap cells are
counted apart and left out, as the sign-off placement figures leave them out of
``placed_cells``. A cell that is none of these fails the check.

On the routed database of run R19 the share is 8.8%: 14,839 LVT, 78,409 RVT
and 8,988 SLVT cells out of 102,236 (R18: 7.0% of 103,817). With the limit lowered to 4% the check fails,
and a DEF whose components stop short of the declared count fails as
unreadable.
