Actinolite-PPU power checks
===========================

The block takes its supply from a bump array at 50 um pitch directly above it.
VDD and VSS alternate by column, the first column and the first row stand 25 um
from the die origin, and each M9 strap of the grid runs under one bump column
and carries that column's net. The sign-off command measures the power of the
functional workload and the static IR drop at that power. We check three more
things ourselves: the IR drop in the memory test, the power of each macro
against the sheet, and the share of SLVT cells.

================== ============================================= =============================================
Target             Check                                         Input (default)
================== ============================================= =============================================
``ir-mbist``       static IR drop at the peaks of the memory     ``POWER_DB`` (``build/flow/final.odb``)
                   test, at 1.25 times their power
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

Each rail is fed at its bumps, and each bump is a 2 um square on its M9 strap.
A small square keeps the feed conservative. The bump positions are derived from
the bump pitch and offset of the flow settings and from the die size, and the
script stops when a bump column has no M9 strap of its own net under it. The
platform gives M8 and M9 no resistance, so the values of the extraction rules
are set for them. Static drop is linear in the current, so the worst drop at the
measured power is multiplied by 1.25. It must not exceed 3% of 0.63 V, which is
18.9 mV after scaling and 15.1 mV before.

The die is 247.2 um by 155.5 um, which places the bumps as follows.

====== ============================ ================ =====
Net    Columns (x, um)              Rows (y, um)     Bumps
====== ============================ ================ =====
VDD    25, 125, 225                 25, 75, 125      9
VSS    75, 175                      25, 75, 125      6
====== ============================ ================ =====

Results
^^^^^^^

The run below used the placed database of the current flow (``4_place``, 98,745
cells and 23 macros, no clock tree yet) and the committed RTL and bench, which
match that database (21,355 of its 21,366 registers have a signal of the same
name in the dump). ``POWER_BENCH_FILES`` selects the sources of the dumps, by
default those of the working tree.

===== ====== ====== ======== ========= ==== ======= ======== ======= =======
Group Macros Cycles Power mW Macros mW Rail Drop mV x1.25 mV Percent Verdict
===== ====== ====== ======== ========= ==== ======= ======== ======= =======
1     14     323    47.43    18.46     VDD  21.79   27.24    4.32    fail
1     14     323    47.43    18.46     VSS  27.65   34.57    5.49    fail
2     9      1,283  42.83    14.41     VDD  19.50   24.37    3.87    fail
2     9      1,283  42.83    14.41     VSS  25.88   32.36    5.14    fail
===== ====== ====== ======== ========= ==== ======= ======== ======= =======

The memory test fails the limit on both rails. The worst pins of the first
group are on syndrome banks 5 and 7, whose M4 supply pins are reached only by
the M5 straps. The target took about 50 s with 4 threads (10 s of simulation,
18 s for the activity and 17 s in the layout tool).

We ran three variations on the first group to find where the drop comes from:

* With the dumped rates of all registers and inputs set to zero the first group
  still draws 45.49 mW. Its power is set by the clocked registers and the
  macros, not by the activity assumptions.
* With every M9 strap fed along its whole length instead of at the bumps, the
  worst drop is still 16.49 mV on VDD and 18.37 mV on VSS. Most of the drop is
  in the grid below M8, so more bumps alone will not meet the limit.
* A 10 um bump square lowers the worst drop to 20.11 mV on VDD and 24.72 mV on
  VSS.

Note that the 2.4% sign-off limit at the trial-phase power allows 15.1 mV. The
grid already gives 21.8 mV and 27.7 mV at the memory test's power, so the
functional IR check is likely to fail as well unless the lower grid is
strengthened.

Not covered by this run:

* The clock tree is not in the placed database, so its buffers are missing from
  the power. On the routed database the drop will be higher.
* The stages of the memory test start and done synchronizers and the scan
  lockup latches (11 cells) have no signal in the dump, and ran at the mean rate
  of all registers.
* Seven scan lockup latches are not connected to either rail in the placed
  database, so they draw no current in the analysis.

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
port where that is more. The trial phase of the workload lasts only 105 cycles
(75 ns), so one access moves the power of a 256x64 macro by 0.014 mW, and an end
of the window can cut an access either way. The netlist run should match the RTL
run cycle for cycle, so a difference beyond that points at the activity (for
example a gated clock taken at the full clock rate), which is what the check is
for.

No whole sign-off run exists yet, so the check was run against a table that the
timer produced from the RTL activity of every macro pin in the same window. All
23 macros passed, with 1.031 mW expected and 1.031 mW in the table. In the trial
phase the reliability banks are clocked on 0% to 5.7% of the cycles, the
syndrome bank ports on 4.8% to 12.4%, the flip log on 14.3%, and the two tables
not at all. The check failed as it should on altered copies of the table.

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

On the placed database the share is 4.4%: 10,603 LVT, 83,774 RVT and 4,368
SLVT cells out of 98,745, besides 23 macros and 5,940 taps. With the limit
lowered to 4% the check fails, and a DEF whose components stop short of the
declared count fails as unreadable.
