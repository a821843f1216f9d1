R21 to R24: release 1.1, clock gates in the footprint of release 1.0
=====================================================================

Release 1.0 (``ba6219c``, runs R19 and R20) drew 53.53 mW in the trial window
at TT. Release 1.1 takes clock gating into the design and the flow, with at
most 42.8 mW as the goal (20% below 1.0) and the die, the pins and every other
figure of 1.0 held.

Where the power went
--------------------

``make power-breakdown`` split R19's trial window by unit and by kind, from the
sign-off run's instance power (``doc/power.rst``, Power by unit and kind):

================================ ========= ========= ======== =========
Unit                             Registers Clock mW  Other mW Total mW
================================ ========= ========= ======== =========
syndrome builder                 3,285     7.83      0.02     7.85
check scanner                    3,395     8.09      0.02     8.12
lanes                            2,888     6.79      1.09     7.89
ranker                           2,651     6.33      0.19     6.52
crossbar                         1,642     3.89      0.30     4.19
flip trial unit                  926       2.19      0.50     2.69
memory wrappers with controllers 2,041     5.58      3.78     9.36
sector input, output and control 1,658     4.50      0.04     4.54
others                           1,195     2.37      0.02     2.39
total                            19,681    47.57     5.96     53.53
================================ ========= ========= ======== =========

"Clock" is the tree, the gates and the registers' clock pins. By kind, the tree
drew 14.72 mW, the registers' clock pins 32.74 mW, register data 0.42 mW, other
logic 1.72 mW, macro accesses 0.73 mW and leakage 3.10 mW (2.97 mW of it in the
macros). Every register costs about 2.4 uW a cycle whatever it does, so the
power follows the registers that are clocked, not the work. The builder and the
scanner are idle in the trial phase and drew 16.0 mW, almost all of it clock.

What we chose, and why
----------------------

* Two gates in the RTL, which stop the syndrome builder and the check scanner
  whenever they are idle (``u_build_clock_gate``, ``u_scan_clock_gate``), with
  their rules in the specification (Clock gates). The work clock now serves the
  processing unit alone. Two assertions, and a third after the review (row S9),
  hold the rules that no port shows.
* No gates inferred by synthesis. The units at work in the trial phase drew
  about 10 mW in their registers, part of which inferred gates could save, at
  the cost that T1 measured.
* The ranker keeps its clock. It is idle in the trials but for its read port,
  and a gate of its own would take about 6 mW more. That could take the trial
  phase below the first memory test group, which draws 84% of it with the two
  gates (row S8).
* The footprint of 1.0 is fixed (``flow/footprint.txt``, from the final DEF of
  ``ba6219c``), so the core no longer shrinks with the cells.

T1 failed at global route with -394.5 ps, 1,220 crowded places and hold at
-59.2 ps. We read its record and the three causes that it names or points at:

* Its core was 5.6 um narrower and 3.5 um lower around the same macros, since
  the floorplan sized it from the cell area. The fixed footprint removes this.
* Its 794 inferred gates deepened the tree by one level (+68 ps of insertion at
  SS), and the repair took 729 of them to the DC cells and to LVT and SLVT.
  Three unit gates add no level to most registers, and the repair may now size
  a gate only among ICGx1 to ICGx5 at RVT (``clock_gate_cells``).
* Its worst hold miss was at a scan input, with skew between gated and ungated
  branches as the likely cause. R21 below confirmed that cause on our gates and
  R22 removed it.

A first layout of the new RTL on the flow of ``9ef5dd3`` (floorplan still sized
from the cells) gave 37.89 mW in the sign-off power check (``signoff run --only
power,ir``), and the memory test groups 24.71 and 23.18 mW against a trial
phase of 29.08 mW in ``make mbist-peak`` (85.0% and 79.7%). That decided the
two gates before any further layout.

R21: the first layout of release 1.1
------------------------------------

``48599eb`` with the fixed footprint, the gate cells and the clock gate report.
It routed with setup at +22.8 ps and hold at +10.5 ps in the flow's reports,
but with 105,704 cells against 102,236 in R19, because hold repair after the
tree inserted 5,487 buffers (R19: 3,818). The routed netlist held 9,259 hold
buffers (R19: 6,349). We traced each scan input's buffers back along its chain
link:

============ =============================== ================================
Run          Links within one gate's branch  Links between two gates' branches
============ =============================== ================================
R19          17,759 links, 568 buffers       1,822 links, 2,678 buffers
R21          17,589 links, 1,150 buffers     1,992 links, 3,327 buffers
R22          19,516 links, 1,109 buffers     65 links, 33 buffers
============ =============================== ================================

A tenth of the links, those between the branches of two gates, took three
quarters of the buffers in front of scan inputs: such a link carries the skew of
two separately balanced trees into a hold check at FF. The stitch took the flops
of a slice in one snake regardless of their gate.

R22: chains gate by gate
------------------------

``74542b5`` chains the flops of each clock gate in a snake of their own within
each slice, so that a chain crosses between branches at most three times. Chain
lengths and slices are unchanged (24 chains of 816 and 817 flops).

======================================== ======== ======== ========
Figure                                   R19      R21      R22
======================================== ======== ======== ========
Hold buffers, hold repair of the tree    3,818    5,487    2,374
Hold endpoints, hold repair of the tree  1,824    2,557    733
Hold buffers in the routed netlist       6,349    9,259    4,067
Setup WNS after the tree (ps)            +20.6    +7.3     -33.9
Setup WNS at global route (ps)           +4.9     +7.1     -11.6
Setup and hold after the route (ps)      +12.9,   +22.8,   +9.4,
                                         +10.3    +10.5    +12.9
Routed cells                             102,236  105,704  100,129
======================================== ======== ======== ========

The setup miss after the tree (-33.9 ps) was repaired at global route and
closed after the route. The worst count of hold endpoints in a repair round
after the global route was 97 (R19: 168, T1: 1,256).

R23: make signoff of the 1.1 design
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of ``453c392``
rebuilt R22's layout byte for byte (the same DEF) and passed (excerpt in
``r23_signoff.txt``)::

   PASS  power        5 of 5 items passed, 1483 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  slack        84 of 84 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 2921 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the target passed: the footprint of the hand-off abstract
(297 pins, outline 243.972 x 153.360 um), floorplan and scan targets, reset
reach, scan shift on the routed netlist (24 of 24 chains), both four-state reset
runs, the memory test through the TAP in 5,295 cycles, SLVT share 6.6%, the
memory test IR drop and peak, macro power (0.724 mW against 0.724 mW) and
equivalence of the routed netlist (exit 0). The chain description lists 2,141
capture X sources from the 23 macros.

======================================== ==================== ====================
Figure                                   R19 (release 1.0)    R23 (1.1 design)
======================================== ==================== ====================
Trial-window power at TT, sign-off       53.53 mW             37.65 mW (-29.7%)
Clock tree / register clock pins         14.72 / 32.74 mW     10.38 / 21.41 mW
Register data / logic / macros / leakage 0.42 / 1.72 /        0.42 / 1.63 /
                                         0.73 / 3.10 mW       0.73 / 3.07 mW
Builder / scanner                        7.85 / 8.12 mW       0.03 / 0.02 mW
Memory test groups (own check, SS)       24.92, 23.29 mW of   24.38, 22.83 mW of
                                         40.40 (61.7%, 57.7%) 28.88 (84.4%, 79.0%)
IR drop, trial window (VDD, VSS)         1.15%, 1.11%         0.82%, 0.87%
IR drop, memory test group 1, 1.25 x     1.86%, 1.83%         1.49%, 1.59%
IR drop, memory test group 2, 1.25 x     0.78%, 1.06%         1.06%, 1.12%
Cells, synthesis / routed                87,259 / 102,236     87,280 / 100,129
Clock gates                              32 (1 unit gate)     34 (3 unit gates)
Registers behind unit gates              15,466 (work clock)  3,285 + 3,395 +
                                                              8,786
Registers stopped in the trial window    none                 6,680
Clock tree buffers and inverters         1,022                1,136
Mean insertion, port registers, SS/FF    370.3 / 202.3 ps     384.5 / 203.3 ps
Mean insertion, ungated clk, SS/FF       374.3 / 201.3 ps     386.9 / 202.0 ps
Gated groups against ungated, SS         -4.0 ps              -5.4 to -2.2 ps
Gated groups against ungated, FF         +0.6 ps              -0.3 to +3.9 ps
Setup WNS, 4 modes at SS                 +22.5 ps             +14.9 ps
Hold WNS, 4 modes                        +10.0 ps             +12.9 ps
Hold buffers in the routed netlist       6,349                4,067
Die                                      37,416 um2           37,416 um2, same pins
SLVT share                               8.8%                 6.6%
Wire length                              778,745 um           760,483 um
======================================== ==================== ====================

The group offsets are the mean insertion of each unit gate's registers against
that of the registers behind no gate (``build/flow/reports/clock_gates.rpt``,
extracted parasitics; R19's from the same script on its database). The placer
put each unit gate within 7 to 21 um of the centroid of its registers. No
netlist probe of the gated clocks was made: the sign-off power check simulates
the workload on the final netlist and takes the activity of every pin, clock
pins included, so a stopped clock counts as stopped.

R24: the run of release 1.1
----------------------------

R23 ran with ``--record``, so it wrote ``runs/signoff.csv`` instead of
comparing with it. We committed its figures (``0faeb34``) and ran a plain
``make signoff`` of a clean checkout of that commit. It took about 70 minutes,
rebuilt R23's DEF byte for byte, ended with exit 0, and gave (excerpt in
``r24_signoff.txt``)::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ppu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed with R23's figures, the footprint check among them,
and ``make power-breakdown`` in the same target gave the same 37.653 mW split.
``0faeb34`` is release 1.1. Its design files are those of ``453c392``, and
``.ci/run`` passed on a clean checkout of it with an empty ``HOME`` in 1,020 s.

What the 1.1 RTL keeps of 1.0
-----------------------------

* The locked bench of release 1.0 passes unchanged on the 1.1 RTL with the same
  figures (3,253 process cycles, latency 9,216, 5,118 memory test cycles), on
  the RTL and, in the sign-off's gate-level check, on both netlists.
* ``make rtl-equiv`` compares the RTL of ``ba6219c`` with the synthesized
  netlist of this RTL at the ports, with ``scan_en`` and ``scan_mode`` at 0. It
  ended in exit 1 at the write address of a syndrome bank (frame 36, and frame
  42 in a run with a trace). In the trace that bank's write enable and write
  gate are off in every frame: the builder's address registers hold behind the
  new gate where 1.0's followed an idle pipeline. The checker compares macro
  pins in every frame, enabled or not, so it did not decide equivalence at the
  ports of ``ppu_top``. No other proof of it was made.
* The mutant draw of 1.1 caught 26 of 30 and 16 of 20, with the same survivors
  as 1.0. ``make mutant-equiv`` on the 1.1 RTL proved survivors 3 and 10 equal
  to it at the ports again (379 s, ``tools/logs/mutant_equiv.txt``). An earlier draw of the gated RTL put a mutant on the builder gate's
  enable (``load_open`` stuck at 1), which left the gate open and passed the
  bench. With the assertions of the gate rules, the same change stops the
  ``workload`` run ("syndrome builder clock open during the check scan") and
  the ``mbist`` run, and holding the scanner's enable at 1 stops ``workload``
  ("check scanner clock open during the load"). Those runs were made with the
  simulator on changed copies of the RTL.

Footprint check
---------------

``make check`` compares the hand-off abstract with ``flow/footprint.txt``. On
a copy of the abstract with ``sin_data[3]`` moved 48 nm north it failed::

   FAIL  pins                   1 of 297 pins differ from the footprint
         changed position: sin_data[3] is input on the west edge, M4 (0.000, 32.640)-(0.084, 32.664)
         in the footprint, input on the west edge, M4 (0.000, 32.688)-(0.084, 32.712) in the abstract

A missing pin, an extra pin, a taller outline and a missing abstract fail as
well. It passes on the abstract of 1.0 and on R23's.

DRC windows
-----------

The deck reads 80 of the die's 400 windows in a run, drawn by a seed.
``scripts/drc_windows.py`` places each window by the M8 and M9 straps in its
file. Counted that way, the seven draws of release 1.0 covered 250 windows (the
record of R19 gave 237, from the windows' outer edges, which a macro beside a
window shifts).

On the layout of release 1.1 (R22, the same DEF as R23 and R24) we ran
``signoff run signoff/ppu.toml --only drc --seed N -j 2 --out
build/signoff/drc_seedN`` for N from 2 up, two to three at a time beside the
other runs (1,083 to 1,691 s each), until three successive draws added fewer
than five windows. Every draw passed with no marker beyond the stock classes.

===================== ======= === =======
Draw                  Windows New Covered
===================== ======= === =======
R23 (and R24), seed 1 80      80  80
seed 2                80      58  138
seed 3                80      43  181
seed 4                80      27  208
seed 5                80      16  224
seed 6                80      20  244
seed 7                80      11  255
seed 8                80      8   263
seed 9                80      10  273
seed 10               80      2   275
seed 11               80      4   279
seed 12               80      3   282
seed 13               80      3   285
seed 14               80      4   289
===================== ======= === =======

Seeds 10 to 12 met the rule. Seeds 13 and 14 had already started and added 3
and 4 more. The draws covered 289 of the 400 windows. The 111 that no draw
read were not checked. Most lie over the reliability banks (rows 0 to 4 and 12 to 15 of the
grid, in the columns of the banks), the others over the syndrome banks and the
flip log, and along the east edge (column 24). A window over a macro holds few
wires, which the draw seems to weigh low. The windows that no draw read, by
``scripts/drc_windows.py`` (columns of 9.76 um from the west, rows of 9.59 um
from the south)::

   unchecked, by row from the south (column numbers from the west):
     row  0: 7 8 11 12 13 14 17 18 19 20 23 24
     row  1: 3 7 8 11 12 14 17 19 20 23 24
     row  2: 7 8 12 13 14 17 18 19 20 23 24
     row  3: 7 8 11 12 13 17 18 19 20 23 24
     row  4: 7 8 11 23 24
     row  5: -
     row  6: 24
     row  7: 14 15 16 20 21 23 24
     row  8: 15 18 21 23 24
     row  9: 22 24
     row 10: -
     row 11: 5 20 24
     row 12: 7 8 11 12 13 17 18 20 23 24
     row 13: 7 8 12 13 14 17 18 19 20 23 24
     row 14: 7 8 11 12 13 14 16 17 18 19 20 23 24
     row 15: 7 8 11 13 14 18 19 20 24


Not done, or not decided
------------------------

* Equivalence of the 1.1 RTL with the 1.0 RTL at the ports (above).
* No netlist probe of gated clocks; the sign-off figure stands alone.
* The ranker gate and inferred gates were not tried on a layout.
* 111 of the 400 DRC windows of the 1.1 layout were read by no draw.
