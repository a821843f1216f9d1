Actinolite-PPU integration notes
================================

``ppu_top`` is one flat block of 243.972 by 153.36 um in ASAP7 with 23 SRAM
macros, timed at 1.6 GHz and at 1.4 GHz at SS (0.63 V, 100 C). Changes in
release 2.2 below gives what release 2.2 changes and its figures, from run R30.
Changes in release 2.1 gives what release 2.1 changed, from run R29.
Changes in release 2.0 gives what release 2.0 changed, from run R27, which the
release run R28 repeated with the same layout and figures.
The other views and figures below are those of run R23 unless a row names
another run, and apply to release 1.2 except where Changes in release 1.2 says
otherwise. R23 is the run of the 1.1
design, a ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of
``453c392`` (100,129 placed cells), and it is signed off (``SIGNOFF PASS``,
every own check passing). Release 1.1 is ``0faeb34``, whose clean ``make
signoff``, the release run R24, repeated R23 with the same layout and figures
and passed the record check. Release 1.0 is ``ba6219c``, with
runs R19 and R20 on the same layout and figures. Signal pins sit on the die
edges that Interface gives each port, on M4 at the west and east and on M5 at
the north and south. M8 and M9 hold the supply mesh and no signals, and the
abstract obstructs both layers over the whole block.

Changes in release 2.2
----------------------

Release 2.2 mends two faults of the 2.1 RTL and is laid out anew from the RTL
in the die and pins of release 1.0. Release 2.2 is ``8923ea4`` (the RTL of
``6c0e172``), signed off at both grades by run R30, a ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout. For the chip this means:

* Statistics. Drops on successive edges are counted together, so one
  ``axi_clk`` edge can add two to ``DROPPED``. Every drop is counted within two
  ``axi_clk`` cycles of the edge that samples its ``sin_sos``, also when the
  core enters reset just after it. In 2.1, three or four drops on successive
  edges just before a reset entry could be counted as one fewer.
* Memory test. A test is launched from the third ``clk`` cycle after its
  start, once the TAP's done, brought back into ``clk``, reads 0 from a sample
  taken after the start. ``MBIST_STATUS`` shows done one rising ``tap_tck``
  edge later than in 2.1: a capture on the fourth or fifth rising edge after
  done rises reads it. A tester that captures ``MBIST_STATUS`` right after
  ``STATUS.MBIST`` falls runs ``tap_tck`` one cycle more. ``ppu_top.bist``
  gives the new wait: done on ``clk`` edge 5,134 after the start, and 3
  ``tap_tck`` edges more. On the routed netlist, polling ``MBIST_STATUS`` a
  pass of five ``tap_tck`` cycles at a time, the test took 5,295 cycles from
  the start to the result at 1.4 GHz, as in 2.1, and 5,399 at 1.6 GHz (5,240
  in 2.1): the later done moved its read there to the next pass.
* Views. Every hand-off view is new. Setup at SS is +31.1 ps at 1.6 GHz and
  +112.2 ps at 1.4 GHz, hold +9.8 ps. Mean ``clk`` insertion at the port
  registers is 368.6 ps at SS and 210.1 ps at FF, with 4,663 hold buffers. The
  24 chains hold 854 or 855 flops with 7 lockup latches, and the 1,001 spare
  cells stand in 77 groups of 13, as in 2.1.

Changes in release 2.1
----------------------

Release 2.1 mends five faults of the 2.0 RTL and is laid out anew from the RTL
in the die and pins of release 1.0. Release 2.1 is ``23cebac``, signed off at
both grades by run R29 (``make signoff SIGNOFF_FLAGS=--record``). For the chip
this means:

* TAP. ``MBIST_CTRL``, ``SCAN_CFG`` and the instruction take their new value on
  the falling ``tap_tck`` edge in Update-DR and Update-IR, as IEEE 1149.1
  states. A tester that stops ``tap_tck`` in Update-DR now starts the memory
  test or sets the scan configuration from that edge, about half a ``tap_tck``
  cycle earlier than in 2.0 otherwise.
* Memory test. ``rst_n`` and a new start clear done alone. A test that follows
  a finished one is launched once the TAP no longer reads done; where
  ``tap_tck`` has carried done into the TAP, ``tap_tck`` must run for it. A start
  while a test runs starts a second test after it, and ``MBIST_STATUS`` reads
  0 until that one ends. The test took 5,295 cycles from the start to
  the result through the TAP on the routed netlist at 1.4 GHz and
  5,240 at 1.6 GHz.
* Statistics. A sector whose first output beat leaves on the edge before the
  core enters reset is counted, and a ``sin_sos`` on the last edge before it,
  and an early one on the edge before that, is counted in ``DROPPED``.
* Views. Every hand-off view is new. Setup at SS is +20.8 ps at 1.6 GHz and
  +94.9 ps at 1.4 GHz, hold +9.8 ps. Mean ``clk`` insertion at the port
  registers is 383.4 ps at SS and 215.3 ps at FF, with 5,506 hold buffers.
  The 24 chains hold 854 or 855 flops with 7 lockup latches, and the 1,001
  spare cells stand in 77 groups of 13; ``ppu_top.chains`` and
  ``ppu_top.spares`` are new.

Changes in release 2.0
----------------------

Release 2.0 is the function of release 1.2 in the RTL, built for 1.6 GHz and
signed off at 1.6 GHz and at 1.4 GHz on one layout, in the die and pins of
release 1.0. Release 2.0 is ``6195329``, whose clean ``make signoff``, the
release run R28, gave ``SIGNOFF PASS`` at both grades with the record check.
Figures below are from run R27, a ``make signoff SIGNOFF_FLAGS=--record`` of
the design commit ``567a385``, and equal in R28. For the chip this means:

* Grades. ``clk`` may run at 1.6 GHz (625 ps, ``axi_clk`` 1,250 ps) or at
  1.4 GHz (714.28 ps, ``axi_clk`` 1,428.56 ps). The port budgets at 1.6 GHz are
  those of 1.4 GHz scaled with the period: 254 ps in on the west, 315 ps out on
  the east, 560 ps each way on AXI4-Lite, 8 ns on the TAP. Each mode's
  constraints come for each grade (``ppu_top_{mode}_1g6.sdc`` and
  ``ppu_top_{mode}_1g4.sdc``); the timing models and parasitics serve both.
* Register map. That of release 1.2, with ``CTRL`` at 0x01C; ``ID`` reads
  version 0x01. Processing takes more cycles (3,365 for 64 unsatisfied checks
  against 3,253), so ``TIMING`` reads larger by 2 cycles plus the growth of the
  expansion. The output still leaves exactly 9,216 cycles after the first
  input beat.
* Clock insertion. The tree has one buffer level fewer: mean ``clk``
  insertion at the port registers is 367.7 ps at SS and 208.5 ps at FF
  (release 1.2: 384.5 and 203.3 ps), with 883 tree buffers (1,136 in 1.1).
* Spare cells. 77 groups of 13 cells for metal-only changes (Spare cells
  below), listed with their places in ``ppu_top.spares``.
* Scan. 24 chains of 854 to 855 flops with 7 lockup latches; the spare flops
  are in no chain. Patterns and masks must take the new ``ppu_top.chains``.
* Footprint. Die, pins, their order and layers are those of release 1.0, and
  ``make check`` holds the abstract to ``flow/footprint.txt``.


Changes in release 1.2
----------------------

Release 1.2 adds the register ``CTRL`` at 0x01C with its bit ``BYPASS``
(Interface, Control register), as an ECO on the routed database of release 1.1
(specification, section Release 1.2 ECO). Release 1.1 has no spare cells, so the
change adds cells in the fill and is not metal-only: 30 cells (two scan flops,
24 gates, two tap buffers and two buffers of the ECO's timing repair) stand on
sites where fill stood, and 83 nets were routed again. No cell of 1.1 moved,
changed size or went, and the outline, the pins, their order and the M8 and M9
grid are those of 1.1, which the ``frozen`` check of the ECO's sign-off holds
against 1.1's routed database. Figures below are from run R25, the sign-off of
the ECO configuration on the ECO layout. For the chip this means:

* Register map. 0x01C answers OKAY and holds ``BYPASS`` where 1.0 and 1.1
  answered SLVERR. ``ID`` still reads version 0x01, so software finds the
  register by reading it. Nothing else at the ports changes while ``CTRL`` is
  never written.
* Views. Every hand-off view of 1.2 comes from the ECO layout
  (``make eco-handoff``, in ``build/eco/handoff``) and replaces its 1.1
  counterpart: GDS, netlist, abstract, the three timing models and parasitics,
  the constraints of the four modes, pin order, chains and memory test. The
  pin order file and the pins and outline of the abstract are those of 1.1
  (``make eco-check`` holds the abstract to ``flow/footprint.txt``); the
  abstract's obstructions differ only around the new cells.
* Timing. Setup slack at SS is +13.8 ps (+14.9 ps in 1.1) and hold at FF
  +12.9 ps, as in 1.1. The worst path through a new cell has +19.8 ps at SS
  and +40.1 ps of hold at FF in the ECO's own extraction. The two new flops
  hang on existing leaves, and the mean clock arrival at the port registers
  is unchanged (384.5 ps ``clk`` and 381.3 ps ``axi_clk`` at SS).
* Power and drop. The trial window draws 37.66 mW at TT (37.65 mW in 1.1),
  and the static drop in it is 0.87%.
* Scan. Chains 14 and 17 gain one flop each (818 flops, the others 816 or
  817), in a part of their own clock, so the lockup latches stay as they are.
  Patterns and masks must take the new ``ppu_top.chains``.

Changes in release 1.1
----------------------

Release 1.1 adds three clock gates that stop whole units. The syndrome builder
and the check scanner are stopped whenever they are idle, and the processing
unit while the memory test runs (specification, section Clock gates). The gates
are ICGx1 to ICGx5 cells at RVT, and the scan chains take the flops of one gate
after another within each slice. For the chip this means:

* Power. The trial phase of the workload draws 37.65 mW at TT in the sign-off,
  against 53.53 mW in release 1.0. Almost all of the saving is the clock of the
  builder and the scanner, which are idle in that phase (Power checks, section
  Power by unit and kind). The memory test groups stay below the trial phase,
  at 84.4% and 79.0% of it (61.7% and 57.7% in 1.0).
* Clock insertion. At the port registers ``clk`` and ``axi_clk`` now arrive 1
  to 16 ps later and ``tap_tck`` 12 to 19 ps earlier (table below). The SoC
  must balance its tree to the new figures.
* Crossings. The worst path from ``clk`` to ``axi_clk`` keeps +20.7 ps of setup
  slack at SS after the route, against +80.6 ps in 1.0 (Clocks below).
* IR drop. The static drop in the trial phase falls from 1.15% (VDD) and 1.11%
  (VSS) to 0.82% and 0.87%. In the memory test at 1.25 times its power, group 1
  falls from 1.86% and 1.83% to 1.49% and 1.59%, and group 2 rises from 0.78%
  and 1.06% to 1.06% and 1.12%.
* Footprint. The outline and every pin are those of 1.0, fixed in
  ``flow/footprint.txt``. ``make check`` compares the hand-off abstract with it
  (outline and 297 pins by name, direction, layer, edge and position), and
  ``ppu_top.pins`` is unchanged.
* Scan. The 24 chains keep their lengths, but most flops have a new position,
  so patterns and masks must be made again from the new ``ppu_top.chains``.
  There are 5 lockup latches (6 in 1.0). The chain description again marks
  2,141 capture X sources from the 23 macros, spread differently over the
  chains.
* Behavior at the ports. The locked bench of 1.0 passes on
  the 1.1 RTL with the same figures (3,253 process cycles, a latency of 9,216
  cycles, 5,118 memory test cycles). An equivalence run of the 1.1 RTL against
  that of 1.0 did not decide. The gated builder's address registers hold where
  those of 1.0 went on following an idle pipeline, and the equivalence checker
  compares the pins of a macro in every cycle whether it is enabled or not
  (Tools, section Release equivalence).

Mean clock arrival at the port registers in the sign-off runs, in ps:

=========== ======== ======== ======== ======== ======== ========
Clock       SS, R19  SS, R23  TT, R19  TT, R23  FF, R19  FF, R23
=========== ======== ======== ======== ======== ======== ========
clk         370.3    384.5    263.4    268.7    202.3    203.3
axi_clk     364.6    380.7    257.7    270.8    196.4    208.0
tap_tck     204.7    185.3    142.7    128.2    107.8    95.6
=========== ======== ======== ======== ======== ======== ========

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
ppu_top_{mode}_{g}.sdc   constraints of func, shift, capture and mbist at each grade
                         (``g`` is ``1g6`` or ``1g4``), each with the case analysis of
                         its mode and the port budgets against their reference
                         registers
ppu_top.pins             pin order: edge, layer, position and order along the edge
                         of every port (``scripts/pin_order.py``)
ppu_top.chains           the 24 scan chains in shift order, with clocks, polarity,
                         lockup latches and the flops to mask after a capture
                         (``scripts/chain_description.py``)
ppu_top.bist             memory test: controller, group and start of each macro,
                         March C- elements, error latch fields, cycle counts, TAP
                         instructions and the sequence (``scripts/bist_description.py``)
ppu_top.spares           spare cells: cell, group, position, orientation and output
                         net of each (``scripts/spare_description.py``)
======================== ===========================================================

The kit has one set of extraction rules (the platform's ``rcx_patterns.rules``),
and the sign-off command also uses it at every corner. Every SPEF and every
model rests on typical RC (the sign-off run read 128.45 pF of wire at SS, TT
and FF alike). The slow model's wire delays are not taken at maximum RC, nor the
fast model's at minimum RC, so the chip timing should add its own margin for
wire variation on the paths through the block's ports.

The models carry the clock trees. The rising clock tree paths at the least
input slew are:

=========== ================== ==================
Clock       SS, min to max     FF, min to max
=========== ================== ==================
clk         322.4 to 368.7 ps  173.1 to 203.7 ps
axi_clk     363.9 to 378.8 ps  200.0 to 207.3 ps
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
from ``tap_tck`` goes through ``ppu_sync`` or is held data qualified by a
synchronized flag (the memory test status), and ``SCAN_CFG`` is set before
capture and held. These paths are bounded by ``set_max_delay`` of 700 ps at
1.4 GHz and 610 ps at 1.6 GHz, with hold not checked. In shift both ``clk`` and
``axi_clk`` carry the 200 MHz tester clock.

The two trees were built apart, and the root of ``axi_clk`` was then delayed
(7 buffers, from 268.4 ps at SS) until its mean insertion at SS came within
20 ps of that of ``clk``. Below each clock gate the tree builder built a tree
of its own and balanced it with the ungated registers. The registers of the
three unit gates lie 2.2 to 5.4 ps ahead of the ungated registers at SS, and
between 0.3 ps ahead and 3.9 ps behind them at FF. Mean insertion in ps:

=========== ========== ========== ============ ============ ============
Clock       Tree, SS   Tree, FF   Routed, SS   Routed, TT   Routed, FF
=========== ========== ========== ============ ============ ============
clk         399.8      211.7      384.5        268.7        203.3
axi_clk     391.2      213.9      380.7        270.8        208.0
tap_tck     188.8      97.9       185.3        128.2        95.6
=========== ========== ========== ============ ============ ============

"Tree" is R23 after clock tree synthesis, with wires estimated. "Routed" is
the mean arrival at the port registers in the sign-off run, which is the
reference of the port budgets. The registers of the port paths lie within
6.7 ps of that mean at SS (8.4 ps at FF).

The SoC must balance its clock tree to this insertion, so that its registers on
the block's links see the same edge as the block's registers, at SS and at FF.
It must also deliver ``clk`` and ``axi_clk`` to the block's ports with their
rising edges aligned, since the block balanced its two trees against each
other and any skew between the ports comes out of the crossings. The flow's
reports give the worst crossings in each direction, in ps:

================== ============== ============== ==============
Path               Setup, SS,     Setup, SS,     Hold, FF,
                   after tree     after route    after tree
================== ============== ============== ==============
``clk`` to         +65.3          +20.7          +18.1
``axi_clk``
``axi_clk`` to     +112.1         +90.5          +22.5
``clk``
================== ============== ============== ==============

The +20.7 ps path runs from the column table's read data to the AXI read data
register. On R19 the same three figures from ``clk`` to ``axi_clk`` were
+79.9, +80.6 and +30.7 ps. With aligned ports the sign-off run met setup
(+14.9 ps) and hold (+12.9 ps) in all four modes, without reporting the
crossings apart.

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
  forces every clock gate on in capture (the three unit gates and the 31 macro
  gates), and bit 1 holds the core and AXI resets released in capture. It is
  set before capture and held.
* ``MBIST_CTRL.start`` (instruction 1000) starts the memory test once the core
  is idle, and only while ``scan_mbist_en`` is 1. The macros are tested in two
  groups with March C-, and ``MBIST_STATUS`` (instruction 1001) gives done, pass,
  the fail flag of each macro and the first failure of a selected one. The test
  holds ``STATUS.MBIST`` for 5,128 ``clk`` cycles (``ppu_top.bist``), which the
  bench on the RTL saw as 5,118 by polling, and took 5,295 cycles from the start
  to the result through the TAP on the routed netlist. It overwrites every
  table, so software reloads the tables after it. While it runs, the work clock
  gate stops the processing unit, and the syndrome builder and the check
  scanner are stopped by gates of their own, which are closed whenever those
  units are idle.

The 24 chains hold 816 or 817 flops each (19,605 in all, 403 of them on
``axi_clk``). Within each slice a chain takes the flops of one clock gate after
another, and a lockup latch sits where a chain passes from ``clk`` to
``axi_clk`` flops (5 in all). In shift, ``scan_en`` opens the macro clock gates
while chain data drives the macro enables, so the macros are read and written
at random. Their contents are lost (software loads the tables again after a
scan test), and a read and a write of one syndrome register file word on one
edge return unknown data, which does not reach the chains. After a capture,
the flops that can take macro read data may be unknown and must be masked in
the patterns. ``ppu_top.chains`` marks them (2,141 flops, from the netlist's
structure). In the netlist scan run one capture, with ``SCAN_CFG`` at 0, left
238 of the 19,605 captured bits unknown (194 on R19).

Spare cells
-----------

The layout holds 77 groups of spare cells for metal-only changes, one at each
point of a grid of 11 by 7 points at a pitch of 21.6 um, centred on the core.
Group 0 belongs to the south-west point (13.986, 11.88 um) and the numbers run
row by row towards the north-east. A group whose point falls on a macro, its
halo, a pin channel or a bank register fence stands at the nearest free place
in the rows. Each group is one run of cells side by side in a row, 4.914 um
long, with the tie cell first. All cells are RVT:

=================== ===== ==================================================
Cell                Count Use
=================== ===== ==================================================
TIELOx1_ASAP7_75t_R 1     holds every input of the group low
INVx1_ASAP7_75t_R   3     inverters, one of them meant for the AO22's select
NAND2x1_ASAP7_75t_R 2
NOR2x1_ASAP7_75t_R  2
AOI21x1_ASAP7_75t_R 1
OAI21x1_ASAP7_75t_R 1
BUFx2_ASAP7_75t_R   1
AO22x1_ASAP7_75t_R  1     2-input multiplexer with an inverter, because the
                          library has no multiplexer cell
SDFHx1_ASAP7_75t_R  1     scan flop on ``clk``, in no chain
=================== ===== ==================================================

An instance is named by its group, cell and index (``spare_g017_nand2_0``), and
the group's tie net by its group (``spare_g017_low``). Every input but the
flop's ``CLK`` is on the tie net and every output is open. The flop's ``CLK`` is
a sink of the ``clk`` tree like any core register, so that the sign-off does
not take it for an unclocked register, and its ``D``, ``SI`` and ``SE`` are
low. The scan stitching leaves the spare flops out, and the 24 chains hold 816
or 817 flops as before.

The spares are placed and locked after the first global placement, before the
scan stitching, and the timed placement moves the other cells around them. The
gates, the tie cells and the tie nets are dont_touch, so that the repairs
neither size nor remove them. The flops are not, because the clock tree builder
leaves a dont_touch sink off its tree, and they have no timing path to repair.
``make check`` holds the placed layout to the settings: every group complete
and on its tie cell, the flops on ``clk``, the outputs open and at least one
group in each quarter of the core.

We measured the figures of this section on a run of the flow that went on to
detailed routing while setup still failed (``ROUTE_SETUP_LIMIT=200``), not on a
sign-off run. The 1,001 spare cells are 0.97% of the 103,181 cells of the
routed layout (fill and taps aside) and 0.67% of their area (102.2 um2). 35
groups stand within 0.25 um of their grid point and 2 within 1.8 um. The other
40 were moved off closed points by 5.9 to 33.9 um. The farthest of them belong
to the points over the reliability banks, and stand at the edges of the band
between the bank rows. Each quarter of the core holds 15 to 24 groups. Every
spare of the routed layout has the cell and place that the insertion gave it.
On that layout the sign-off command's placement, structure, equiv, clocks and
constrained checks passed with the spares in place, and ``make equiv`` proved
the routed netlist equal to the RTL.

A metal-only change builds its new function from the cells of the group nearest
the logic that it changes, or of two neighbouring groups. Each input that the
function needs is taken off the tie net and wired to its source, and the output
that it uses is wired to the loads in place of the old driver. The unused cells
stay tied and open. No cell is added, moved or removed, so only the metal and
via masks change. A change that takes a spare flop as a register uses its
inverted output ``QN``. Its ``SE`` and ``SI`` stay low unless the change also
stitches it into a chain, which then needs a new ``ppu_top.chains`` and new
patterns.

``ppu_top.spares`` in the hand-off set lists every spare with its cell, group,
position (the lower left corner, in um), orientation and the net on its output,
which is ``open`` while the cell is unused. ``make handoff`` writes it from the
routed DEF, and fails when a spare is missing, stands off its group's run or
away from the place that the insertion gave it, or when a group's cells differ
from ``flow/settings.tcl``.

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
trial phase of work8, 625       37.65 mW 0.82%        0.87%        sign-off run (TT power)
cycles                                   (5.73 mV)    (6.09 mV)
memory test, group 1, drop      27.78 mW 1.49%        1.59%        memory test check (SS, macro
scaled by 1.25                                                     clocks at the bound)
memory test, group 2, drop      22.84 mW 1.06%        1.12%        memory test check (SS, macro
scaled by 1.25                                                     clocks at the bound)
=============================== ======== ============ ============ =================================

The peak is the trial phase of a 64-check sector that runs all 128 trials
(Verification, section Figures). The memory test stays below it. On the same
views and layout each group draws at most 84.4% of the trial phase's power
(``make mbist-peak``), against 61.7% in release 1.0, because the trial phase
itself now draws less.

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
  10 um in a run. On the layout of release 2.2, R30's draw and six more (seeds
  2 to 7) read 257 windows, each draw passing; the other 143, most of them over
  the macros and along the east edge, were not checked (``runs/r30_signoff.txt``
  lists them). On the layout of 1.1, R23's draw and thirteen more read 289
  windows.
* Equivalence of the 1.1 RTL with the 1.0 RTL at the ports, which the
  equivalence checker did not decide (Changes in release 1.1).
* The bench case ``bank_share`` depends on the lanes' timing and may need new
  stimulus after a change there.
* The limits of the timing models listed under Hand-off views.
