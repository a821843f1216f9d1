Actinolite-PPU power checks
===========================

The block takes its supply from a bump array at 50 um pitch directly above it.
The first column and the first row stand 25 um from the die origin, and VDD and
VSS alternate along every row and every column, so that each net has a bump
within 50 um of any point. M8 and M9 carry no signals and form a mesh of both
nets: 1.8 um straps at 6 um pitch, one VDD and one VSS strap in each pitch. M7,
M6 and M5 straps and the M1 and M2 rails take the current down to the cells. The
sign-off command measures the power of the functional workload and the static IR
drop at that power. On R23, the run of the 1.1 design, it gave 37.65 mW at TT
and a drop of 0.82% on VDD and 0.87% on VSS, against 2.4% allowed. We check four
more things ourselves: the IR drop in the memory test, the memory test's power
against the functional peak, the power of each macro against the sheet, and the
share of SLVT cells. We also part the sign-off power by unit and kind.

=================== ============================================= =============================================
Target              Check                                         Input (default)
=================== ============================================= =============================================
``ir-mbist``        static IR drop at the peaks of the memory     ``POWER_DB`` (``build/flow/final.odb``)
                    test, at 1.25 times their power
``mbist-peak``      power of each memory test group against the   ``POWER_DB`` (``build/flow/final.odb``)
                    trial phase of the workload
``macro-power``     sign-off power of each macro against the      ``SIGNOFF_POWER_TSV``
                    sheet's energy an access times its clock      (``build/signoff/ppu/power/instances.tsv``)
                    edges in the window
``check-vt``        SLVT share of the cells                       ``VT_DEF`` (``build/flow/final.def``)
``power-breakdown`` sign-off power by unit and kind               ``BREAKDOWN_SIGNOFF`` (``build/signoff/ppu``)
=================== ============================================= =============================================

Each target fails on its limit, and also when an input is missing or cannot be
read, when a tool stops, or when a step runs longer than 30 minutes. The dumps,
tables and logs go to ``build/power``.

Power by unit and kind
----------------------

The sign-off command's power check simulates the workload on the final netlist
and takes the activity of every pin, clock pins included, so a gated or stopped
clock counts at the rate that the simulation gives it (the sign-off command's
help, layout, section power). On R23 it annotated all 428,749 pins in the trial phase of work8 (625
cycles from 62,703.8 ns). We made no netlist probe of the gated clocks of our
own.

``make power-breakdown`` opens a timer session of its own on the sign-off run's
layout, TT parasitics, port constraints and activity, and stops unless that
session gives the sign-off instance table's figures. The same session then
holds every register pin but the clock still at its own duty, and the internal
power left on each register is taken as its clock pin's part, while the rest of
its internal power and its output switching count as register data. Named cells
go to their unit. A clock tree cell is split over the units of the register and
macro clock pins below it, and every other cell by the first sequential cells
that its output reaches. ``make signoff`` runs the target after the own power
checks, and the table must add up to the sign-off sum within 0.5%.

Trial-phase power at TT by unit, in mW:

================================= ========= ======== ========
Unit                              Registers R19      R23
================================= ========= ======== ========
sector input                      948       2.585    2.562
syndrome builder                  3,285     7.850    0.027
check scanner                     3,395     8.117    0.015
processing control                679       1.634    1.665
lanes                             2,888     7.886    7.965
crossbar                          1,642     4.189    4.383
ranker                            2,651     6.518    6.641
flip trial unit                   926       2.687    2.751
sector output                     475       1.296    1.263
sector control                    235       0.657    0.630
reliability banks (``g_rel``)     1,104     4.550    4.452
syndrome banks (``g_syn``)        664       3.604    3.478
column table (``u_mem_col``)      89        0.394    0.359
row table (``u_mem_row``)         92        0.410    0.368
flip log (``u_mem_log``)          92        0.397    0.383
memory test sequencer             33        0.086    0.083
AXI4-Lite slave                   405       0.607    0.570
TAP                               64        0.012    0.012
others                            13        0.054    0.045
total                             19,680    53.534   37.653
================================= ========= ======== ========

The register counts are R23's. R19 had one more register, its sixth lockup
latch, which counted in the AXI4-Lite slave. The memory wrappers include their memory test controllers.

By kind, in mW:

========================= ======== ========
Kind                      R19      R23
========================= ======== ========
clock tree                14.719   10.377
clock gates               0.112    0.024
register clock pins       32.737   21.411
register data             0.415    0.415
logic                     1.717    1.628
macro accesses            0.730    0.729
leakage                   3.104    3.070
total                     53.534   37.653
========================= ======== ========

The gates took 15.9 mW, and the syndrome builder and the check scanner account
for all of it. They fall from 7.85 and 8.12 mW to 0.03 and 0.02 mW, which takes
the clock tree from 14.72 to 10.38 mW and the registers' clock pins from 32.74
to 21.41 mW. The units at work in the trial phase draw a little more than in
1.0 (the processing unit 23.40 against 22.91 mW), almost all of it in their
clock tree (6.67 against 6.11 mW). Of the 37.65 mW of 1.1 the
processing unit draws 62%, the memory wrappers 9.04 mW (2.97 mW of it macro
leakage), and the clock tree with the register clock pins still 84%. The ranker
is idle in the trials but for its read port and draws 6.64 mW. It keeps its
clock, because with a gate of its own the trial phase could fall below the first
memory test group (specification, section Clock gates).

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
  ``axi_clk`` at 700 MHz, ``tap_tck`` at 50 MHz). The output of each clock gate
  of the RTL, the buffers below it and the clock pins that they reach take the
  gate's rate from the dump, since the timer would otherwise clock them on
  every cycle.
* Every clock pin of a macro in the running group is enabled on every cycle,
  and so is the clock gate output that drives it. The macros of the other group
  are stopped. This is a bound. In the dump the single-port macros are clocked on
  99.7% to 99.9% of the cycles, but each port of a syndrome bank on only 49.7%,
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

The die is 243.972 um by 153.36 um, which gives 15 bumps.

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

The run below is that of R23 (``make signoff`` of a clean checkout of
``453c392``, 100,129 cells and 23 macros). 19,671 registers took the rate of
their RTL signal and 9 (the five lockup latches and four synchronizer stages)
the mean rate. The three unit gates are closed in both windows, with no edge at
their outputs in the dump.

===== ====== ====== ======== ========= ==== ======= ======== ======= =======
Group Macros Cycles Power mW Macros mW Rail Drop mV x1.25 mV Percent Verdict
===== ====== ====== ======== ========= ==== ======= ======== ======= =======
1     14     322    27.78    18.45     VDD  7.52    9.39     1.49    pass
1     14     322    27.78    18.45     VSS  8.00    10.00    1.59    pass
2     9      1,282  22.84    14.41     VDD  5.34    6.67     1.06    pass
2     9      1,282  22.84    14.41     VSS  5.64    7.05     1.12    pass
===== ====== ====== ======== ========= ==== ======= ======== ======= =======

The worst pins of the first group are the clock buffer below the read clock
gate of syndrome bank 7 (VDD) and syndrome bank 4 itself (VSS). In the second
group the worst pin on both rails is the clock buffer below the flip log's
clock gate. On R19 (release 1.0) the groups drew 28.31 and 23.30 mW, with
1.86% and 1.83% in the first group and 0.78% and 1.06% in the second. Before
the work clock gate (run R16) the groups drew 54.68 and 49.66 mW, with 1.71%
and 1.97% in the first group, and the worst pins were clock buffers in the band
near syndrome banks 5 and 6. On run R13's grid (one 1.6 um M9 strap a net
every 100 um, VDD and VSS in alternate columns) the same check gave 26.5 mV on
VDD and 33.6 mV on VSS in the first group, and most of the drop lay in M8 and
M9.

The feed points were seen to fail as they should: on R13's layout the script
stops at the VSS bump at (25, 75), which has no VSS strap under it.

Not covered by this run:

* The stages of the memory test start and done synchronizers and the scan
  lockup latches (9 cells) have no signal in the dump, and ran at the mean rate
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

Results on the routed database of run R16 (before the work clock gate), of R19
(release 1.0) and of R23 (the 1.1 design):

============ ====== ====== ============ ========= ============== =======
Window       Macros Cycles Power mW     Macros mW Of trial phase Verdict
============ ====== ====== ============ ========= ============== =======
R16
trial phase  23     625    40.15        3.65      100%
group 1      14     322    51.25        15.20     127.7%         fail
group 2      9      1,282  49.62        14.39     123.6%         fail
R19
trial phase  23     625    40.40        3.66      100%
group 1      14     322    24.92        15.21     61.7%          pass
group 2      9      1,282  23.29        14.40     57.7%          pass
R23
trial phase  23     625    28.88        3.65      100%
group 1      14     322    24.38        15.20     84.4%          pass
group 2      9      1,282  22.83        14.40     79.0%          pass
============ ====== ====== ============ ========= ============== =======

On R16 both groups stand about 11 mW above the trial phase. The logic draws
about the same in all three windows (36.5 mW in the trial phase, 36.1 and
35.3 mW in the groups), because every register is clocked on every cycle in
both modes and the clock network and the flops' clock pins make up most of it.
The difference is the macros. In the trial phase the reliability banks and the
tables are idle and only the syndrome banks and the flip log are accessed
(3.65 mW), while a memory test group clocks six reliability banks on every
cycle.

A new grouping or a later start inside a group cannot close this gap within
the 6,000 cycle limit. A reliability bank takes 2,560 cycles, and two rounds
of them fit in 6,000 cycles where three (7,680) do not, so at least six banks
must run together. With the logic at 35.3 mW and six banks at 1.5 mW, a group
draws at least 44.2 mW, which is 10% above the trial phase, even with every
smaller macro started after them. The cause is the clock of the idle core.
Release 1.0 added the work clock gate, which stopped the processing unit, the
syndrome builder and the check scanner (about 15,500 of the 19,700 registers)
while the test ran, and took about 26 mW off each group. In release 1.1 the
builder and the scanner have gates of their own, which are closed whenever
they are idle, and the work clock gate serves the processing unit alone
(specification, section Clock gates). The check counts a gated tree at the rate
of its gate's output in the dump, since the timer alone would clock it from the
enable's probability.

On R23 the trial phase draws 11.5 mW less than on R19 (28.88 against
40.40 mW), because the builder and the scanner are now stopped in it. The
groups draw about what they drew on R19, since the work clock gate of 1.0
already stopped both units in the memory test. The first group's margin
therefore falls from 38% to 16% of the trial phase, and this margin is the
reason why the ranker keeps its clock (specification, section Clock gates).

The check was seen to behave on altered inputs:

=================================================== ==============================================
Input                                               Result
=================================================== ==============================================
the trial phase's total raised to 60 mW             pass, groups at 85.5% and 82.7%
group 1 marked as taken at the bound                fail, the macro clocks are not from the dump
the trial phase's analysis marked unfinished        fail, the power analysis did not finish
=================================================== ==============================================

The sign-off command's own figure for the same trial phase is 37.65 mW on R23
and 53.53 mW on R19, with TT views, extracted parasitics and activity from its
netlist simulation (Power by unit and kind). The macros take 3.69 mW of it in
both runs.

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

The sheet figure is the power of one access a cycle at 1.4 GHz, and the views
keep that energy an access (the sheet figure over 1.4 GHz) at either grade. The
expected figure of a macro is the sum over its ports of the port's clock edges
in the window times the energy of an access (split over the two clock pins of
a syndrome bank), over the window's length, plus the energy of the scalar
inputs over the window. At 1.4 GHz this equals duty times the sheet share; at
1.6 GHz a macro at the same duty draws 8/7 of it. The timer
charges no internal power on the members of a bus (address and data), so they
are left out. The expected figure is compared with the internal power of the
instance in the sign-off table. Its switching and leakage power are not
compared.

A macro passes within 10% of its expected figure, or within one access over
the window where that is more. The trial phase of the workload lasts 625 cycles
(446 ns), so one access moves the power of a 256x64 macro by 0.0024 mW, and an
end of the window can cut an access either way. The netlist run should match the RTL
run cycle for cycle, so a difference beyond that points at the activity (for
example a gated clock taken at the full clock rate), which is what the check is
for.

In R23 all 23 macros passed, with 0.724 mW expected and 0.724 mW in the
sign-off table, as in R19. Up to R27 the check took duty times the sheet
figure as the expectation at any clock, so at 1.6 GHz (run by hand on R27's
layout) it failed by 13.7% on a correct table. Since ``03357e3`` it counts
edges: in R28 all 23 macros passed at 1.6 GHz (0.787 mW expected and in the
table) and at 1.4 GHz (0.689 mW). Run by hand on R27's files, the 1.4 GHz
table against the 1.6 GHz dump failed for 9 of 23 macros, as it should. In work8's trial phase the reliability banks are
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

On the routed database of R23 the share is 6.6%: 9,496 LVT, 83,978 RVT and
6,655 SLVT cells out of 100,129 (R19: 8.8% of 102,236). With the limit lowered
to 4% the check fails, and a DEF whose components stop short of the declared
count fails as unreadable.
