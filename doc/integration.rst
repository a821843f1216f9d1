Actinolite-PPU integration notes
================================

``ppu_top`` is one flat block of 243.972 by 153.36 um in ASAP7 with 23 SRAM
macros, timed at 1.4 GHz at SS (0.63 V, 100 C). The views and figures below are
those of run R19, a ``make signoff`` of a clean checkout of ``1f6ca11``
(102,236 placed cells), unless a row names another run. R19 is signed off
(``SIGNOFF PASS``, every own check passing), and run R20 of release 1.0
(``ba6219c``, tag ``v1.0``) rebuilt the same layout with the same figures. Signal
pins sit on the die edges that Interface gives each port, on M4 at the west and
east and on M5 at the north and south. M8 and M9 hold the supply mesh and no
signals, and the abstract obstructs both layers over the whole block.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database. Each corner's timing model and parasitics come from a session of
``flow/handoff.tcl`` of their own, since with several corners loaded the fast
model takes the slow corner's clock-to-output delays. Each mode's constraints
come from a session of ``flow/handoff_sdc.tcl`` on the slow parasitics.

======================== ===========================================================
File                     Content
======================== ===========================================================
ppu_top.gds              merged layout
ppu_top.v                routed netlist, the file that the netlist simulations and
                         the equivalence check ran on
ppu_top.lef              abstract: outline, signal pins, M9 supply straps, obstructions
ppu_top_{ss,tt,ff}.lib   timing models, from the functional constraints with
                         propagated clocks and no input driving cells
ppu_top_{ss,tt,ff}.spef  parasitics, from the kit's one set of extraction rules
ppu_top_{mode}.sdc       constraints of func, shift, capture and mbist, each with
                         the case analysis of its mode and the port budgets against
                         their reference registers
ppu_top.pins             pin order: edge, layer, position and order along the edge
                         of every port (``scripts/pin_order.py``)
ppu_top.chains           the 24 scan chains in shift order, with clocks, polarity,
                         lockup latches and the flops to mask after a capture
                         (``scripts/chain_description.py``)
ppu_top.bist             memory test: controller, group and start of each macro,
                         March C- elements, error latch fields, cycle counts, TAP
                         instructions and the sequence (``scripts/bist_description.py``)
======================== ===========================================================

The kit has one set of extraction rules (the platform's ``rcx_patterns.rules``),
and the sign-off command also uses it at every corner. Every SPEF and every
model rests on typical RC (the sign-off run of R19 read 132.53 pF of wire at SS,
TT and FF alike). The slow model's wire delays are not taken at maximum RC, nor the
fast model's at minimum RC, so the chip timing should add its own margin for
wire variation on the paths through the block's ports.

The models carry the clock trees. The rising clock tree paths at the least
input slew in the models of R19 are:

=========== ================== ==================
Clock       SS, min to max     FF, min to max
=========== ================== ==================
clk         338.9 to 392.5 ps  183.2 to 218.3 ps
axi_clk     344.2 to 363.4 ps  187.1 to 196.1 ps
=========== ================== ==================

The models leave out exceptions given
with ``-through`` or ``-to``, so they can be tighter than the block on the
``tap_tck`` crossings. The hand-off SDCs keep the input driving cells
(``BUFx4_ASAP7_75t_R``) that the budgets assume.

Clocks
------

=========== ====== ================ =========================================
Clock       Edge   Period           Relation
=========== ====== ================ =========================================
clk         west   714.28 ps        core and memory test, 1.4 GHz
axi_clk     north  1,428.56 ps      ``clk`` divided by two in the SoC, one
                                    origin, rising edges aligned
tap_tck     south  20 ns            50 MHz, asynchronous to both
=========== ====== ================ =========================================

The constraints (``constraints/ppu_clocks.tcl``) create all three as plain
clocks on their own ports. Because ``clk`` and ``axi_clk`` share one origin, the
timer checks the paths between them as synchronous, with 714 ps from a ``clk``
edge to the next ``axi_clk`` edge. The ``axi_clk`` period is exactly twice that
of ``clk``, because the timer finds no common period for 714.29 and 1,428.57 ps
and would time the crossings against a 0.01 ps window. Every crossing to or
from ``tap_tck`` passes a two-flop synchronizer and is bounded by
``set_max_delay`` of 700 ps, with hold not checked. In shift both ``clk`` and
``axi_clk`` carry the 200 MHz tester clock.

The two trees were built apart, and the root of ``axi_clk`` was then delayed
(8 buffers, from 219.5 ps at SS) until its mean insertion at SS came within
20 ps of that of ``clk``. Mean insertion in ps:

=========== ========== ========== ============ ============ ============
Clock       Tree, SS   Tree, FF   Routed, SS   Routed, TT   Routed, FF
=========== ========== ========== ============ ============ ============
clk         379.2      208.1      370.3        263.4        202.3
axi_clk     369.5      199.4      364.6        257.7        196.4
tap_tck     209.8      110.8      204.7        142.7        107.8
=========== ========== ========== ============ ============ ============

"Tree" is R19 after clock tree synthesis, with wires estimated. "Routed" is
the mean arrival at the port registers in the sign-off run of R19, which is the
reference of the port budgets. The registers of the port paths lie within
11.0 ps of that mean at SS.

The SoC must balance its clock tree to this insertion, so that its registers on
the block's links see the same edge as the block's registers, at SS and at FF.
It must also deliver ``clk`` and ``axi_clk`` to the block's ports with their
rising edges aligned, since the block balanced its two trees against each
other and any skew between the ports comes out of the crossings. In the flow's
reports of R19 the worst crossing between ``clk`` and ``axi_clk`` had +79.9 ps
of setup slack at SS after the trees and +80.6 ps after the route, and +30.7 ps
of hold slack at FF after the trees. With aligned ports the sign-off run of R19
met setup (+22.5 ps) and hold (+10.0 ps) in all four modes, without reporting
the crossings apart.

Resets
------

Each reset port drives a synchronizer of two flops with an asynchronous set and
two retiming flops, and only the retimed reset reaches logic, clock gates or the
other domain. A reset takes effect on the third rising edge of its clock after
the port falls, and ends on the fourth rising edge that samples it high. The
ports are bounded by ``set_max_delay`` of 700 ps with hold not checked.

============= ===================== ==========================================================
Reset         Minimum length        Clears
============= ===================== ==========================================================
rst_n         10 ``clk`` cycles     core: sector input, processing, sector output, table
                                    access handshake, memory test controllers
axi_aresetn   10 ``axi_clk`` cycles AXI4-Lite slave, statistics registers, column staging
tap_trst_n    2 ``tap_tck`` cycles  TAP (Test-Logic-Reset), ``MBIST_CTRL``, ``SCAN_CFG``,
                                    memory test done synchronizer
============= ===================== ==========================================================

No port takes a transfer while the logic behind it is in reset. West beats are
ignored, ``sout_valid`` stays low until a new sector has been processed, the
AXI4-Lite slave holds its ready outputs low, and table accesses end with SLVERR
while ``STATUS.CORE_READY`` is 0. Tables and banks keep their contents through
``rst_n``. ``tap_trst_n`` must be released while ``tap_tck`` is stopped or
``tap_tms`` is high. In capture the resets bypass their synchronizers. Interface,
section Clocks and resets, gives what each reset does alone.

Port budgets
------------

An input budget is the time from the reference edge until the data is at the
port, and an output budget the time that the SoC needs after the port. The
reference is the mean clock arrival at the block's registers, not the clock
port (the sign-off command's ``at_mean_arrival``). Every minimum delay is 0, so
an input or output changes no earlier than the reference edge. The budgets
assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

================================= ====== ======== ========== ========== =====================
Ports                             Edge   Clock    Input      Output     Modes
================================= ====== ======== ========== ========== =====================
``sin_*``                         west   clk      290 ps                func, capture, mbist
``sout_*``                        east   clk                 360 ps     func, capture, mbist
``axi_*``                         north  axi_clk  640 ps     640 ps     func, capture, mbist
``tap_tms``, ``tap_tdi``,         south  tap_tck  8 ns       8 ns       all
``tap_tdo``
``scan_in``, ``scan_out``         south  clk      285.7 ps   285.7 ps   all at speed
``scan_en``, ``scan_mode``,       south  clk      285.7 ps              all, held by case
``scan_mbist_en``                                                       analysis
every data port but the TAP                       2,000 ps   2,000 ps   shift
================================= ====== ======== ========== ========== =====================

The scan ports get 40% of the ``clk`` period, and in shift every port but the
TAP gets 40% of 5 ns. The test controls are static within a mode, so a change of
``scan_en`` is not timed at speed and is made with the clocks at the shift rate.

Test modes
----------

========== ============= =========== ================= ================================
Mode       ``scan_mode`` ``scan_en`` ``scan_mbist_en`` Clocks
========== ============= =========== ================= ================================
func       0             0           0                 at speed
shift      1             1           0                 ``clk`` and ``axi_clk`` at 200 MHz
capture    1             0           0                 at speed
mbist      0             0           1                 at speed
========== ============= =========== ================= ================================

The SoC test controller drives the three controls and holds ``scan_mode`` and
``scan_mbist_en`` low in functional operation, where the core does not depend
on the TAP, even one never reset. The TAP sets up capture and runs the memory
test:

* ``SCAN_CFG`` (instruction 1010) acts only while ``scan_mode`` is 1. Bit 0
  forces the clock gates on in capture, and bit 1 holds the core and AXI resets
  released in capture. It is set before capture and held.
* ``MBIST_CTRL.start`` (instruction 1000) starts the memory test once the core
  is idle, and only while ``scan_mbist_en`` is 1. The macros are tested in two
  groups with March C-, and ``MBIST_STATUS`` (instruction 1001) gives done, pass,
  the fail flag of each macro and the first failure of a selected one. The test
  holds ``STATUS.MBIST`` for 5,128 ``clk`` cycles (``ppu_top.bist``), which the
  bench on the RTL saw as 5,118 by polling, and took 5,295 cycles from the start
  to the result through the TAP on the routed netlist of R19
  (``runs/r19_netsim.txt``). It overwrites every table, so software reloads
  the tables after it. While it runs, the syndrome
  builder, the check scanner and the processing unit are stopped by the work
  clock gate.

The 24 chains of R19 hold 816 or 817 flops each (19,605 in all), with a lockup
latch where a chain passes from ``clk`` to ``axi_clk`` flops. In shift,
``scan_en`` opens the macro clock gates while chain data drives the macro
enables, so the macros are read and written at random. Their contents are lost
(software loads the tables again after a scan test), and a read and a write of
one syndrome register file word on one edge return unknown data, which does not
reach the chains. After a capture, the flops that can take macro read data may
be unknown and must be masked in the patterns. ``ppu_top.chains`` marks them
(2,141 flops on R19, from the netlist's structure). In the netlist scan run on
R19 one capture, with ``SCAN_CFG`` at 0, left 194 of the 19,605 captured bits
unknown.

Supply
------

The supply comes from a bump array at 50 um pitch directly above the block, with
the first row and column 25 um from the die origin and VDD and VSS alternating
along every row and column. Each bump feeds the M9 straps of its net under a
16 um pad. M8 and M9 form a mesh of both nets (1.8 um straps at 6 um pitch),
and straps on M7 to M5 and the M1 and M2 rails carry the current to the cells.

====== ===================================================== =====
Net    Bumps (x, y in um)                                    Count
====== ===================================================== =====
VDD    (25, 25), (125, 25), (225, 25), (75, 75), (175, 75),  8
       (25, 125), (125, 125), (225, 125)
VSS    (75, 25), (175, 25), (25, 75), (125, 75), (225, 75),  7
       (75, 125), (175, 125)
====== ===================================================== =====

=============================== ======== ============ ============ =================================
Workload                        Power    VDD drop     VSS drop     Run
=============================== ======== ============ ============ =================================
trial phase of work8, 625       53.53 mW 1.15%        1.11%        sign-off run of R19 (TT power)
cycles                                   (8.03 mV)    (7.74 mV)
memory test, group 1, drop      28.31 mW 1.86%        1.83%        memory test check of R19 (SS,
scaled by 1.25                                                     macro clocks at the bound)
=============================== ======== ============ ============ =================================

The peak is the trial phase of a 64-check sector that runs all 128 trials
(Verification, section Figures). The memory test stays below it: each group
draws at most 61.7% of the trial phase's power on the same views and layout
(``make mbist-peak``).

Static drops of the levels of a hierarchy add, so the IR-drop limit is shared
between them. This level was held to 2.4% a rail at the trial-phase power (3% at
1.25 times that power), and the memory test to the same 3%. The specification
let the block take the whole budget because the bumps sit directly over it. Any
drop that the chip adds above the bumps, in its own grid or package, comes on top
of the figures above.

Estimates
---------

The kit's SRAM views are typical only. The same run-time view serves every
corner, with its clock energy taken from the sheet (the specification, section
Power), and the constraints give the SRAMs twice the derate of the cells. The
timing of every path into or out of an SRAM, in the sign-off and in the models,
the power of the block and its macros, and the IR drop are therefore estimates.

Open
----

* The macro collisions in shift and the unknown bits after capture (Test
  modes above).
* The DRC deck of the sign-off command reads 80 of the die's 400 windows of
  10 um in a run. The release run and six more draws covered 237 of them with
  no marker beyond the stock classes. The other 163, most of them over the
  macros, were not checked.
* The bench case ``bank_share`` depends on the lanes' timing and may need new
  stimulus after a change there.
* The limits of the timing models listed under Hand-off views.
