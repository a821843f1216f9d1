R18: where the timing margin is
===============================

We timed the routed layout of run R18 (the release run, the ``make signoff`` of
a clean checkout of ``0141566``) and the parasitics of its sign-off run, to see
which paths hold the last 24 ps of setup and 10 ps of hold and what would widen
them. R18 added the work clock gate (``u_core.u_work_clock_gate``), which stops
the syndrome builder, the check scanner and the processing unit while the
memory test runs. ``make margin`` runs one session of the router's timer per
mode and corner (func, capture, shift and mbist at SS, TT and FF) on the layout
database, the corner's SPEF and the mode's SDC. The SDC sets the 5% derates
(10% on the SRAMs), a setup uncertainty of 3% of the period and a hold
uncertainty of 8 ps. As at sign-off, the clocks are propagated, the analysis
is on-chip variation, recovery, removal and clock gating checks are on, and the
port budgets count from the mean clock arrival at that corner.

The layout and the SPEF folder are ``MARGIN_DB`` and ``MARGIN_SPEF`` (by
default ``build/flow/final.odb`` and ``build/signoff/ppu/parasitics``), and
``MARGIN_SIGNOFF`` is the sign-off run whose figures we compare with. We set
all three to the release build of R18, and the results went to
``build/margin``. The layout is the one that the sign-off run timed. Its DEF is
byte for byte the one that run took in and exported. Each session took 5 to 8 s
on four threads, and the whole target 1 min 23 s. ``scripts/worst_paths.py``
keeps the worst path of each endpoint and sorts the paths into classes. It
fails when a report line is not understood, when a driver with loads has no
parasitics, or when a worst slack is more than 6 ps from the sign-off run's. It
passed. Only drivers without loads went unannotated (four unused AXI address
bits, 17 unused carry outputs and two unused sum outputs).

The sign-off run of R18 failed on one DRC marker and passed its timing checks
(the record "R17, G1 and R18: the peak window, the memory test against it, and
the work clock", section "R18: the release run"). This record looks at timing
only and does not change the layout.

Agreement with the sign-off run
-------------------------------

======= ====== ========== ======== ========== ========= ======== ==========
Mode    Corner Setup (ps) Sign-off Difference Hold (ps) Sign-off Difference
======= ====== ========== ======== ========== ========= ======== ==========
func    SS     24.0       24.1     -0.1       28.2      28.1     +0.0
func    TT     159.6      164.9    -5.3       16.1      16.1     +0.0
func    FF     202.7      202.8    -0.1       9.8       9.8      +0.0
capture SS     24.0       24.1     -0.1       28.2      28.1     +0.0
capture TT     159.6      164.9    -5.3       16.1      16.1     +0.0
capture FF     202.7      202.8    -0.1       9.8       9.8      +0.0
shift   SS     131.1      131.7    -0.6       28.2      28.1     +0.0
shift   TT     317.3      317.7    -0.4       16.1      16.1     +0.0
shift   FF     415.8      415.8    -0.1       9.8       9.8      +0.0
mbist   SS     24.0       24.1     -0.1       28.2      28.1     +0.0
mbist   TT     159.6      164.9    -5.3       16.1      16.1     +0.0
mbist   FF     202.7      202.8    -0.1       9.8       9.8      +0.0
======= ====== ========== ======== ========== ========= ======== ==========

Every figure is within 6 ps, and in every mode, corner and check the worst
endpoint is the sign-off run's. On the paths that the sign-off run reports in
full we compared the stages. The derates, parasitics, clock propagation and
latencies agree, and two things make the differences.

* At the scan lockup latches, which close on the falling edge of ``clk``, the
  router's timer gives back 5.3 ps less clock reconvergence pessimism than the
  sign-off's timer. Latch setup is the worst setup at TT in func, capture and
  mbist (``u_core.u_process.u_ranker.rank_checks[891]`` to
  ``scan_lockup_14``). Both timers put the data at 421.3 ps and the latch clock
  at 590.7 ps, which passes the work clock gate. Ours returns 11.7 ps of
  pessimism against 17.0 ps, and its borrowing report lists ``CRPR difference
  5.3319``. The borrowing reports of the other latch paths in func list 4.0 to
  5.3 ps.
* The router's timer treats the inputs of a gate that one net drives as
  switching together, and adds delay for it. The sign-off's timer times each
  arc alone. The first crossing in func at SS (``u_mem_row.u_ram`` to
  ``u_axi_regs.read_table_data[26]``, ``clk`` to ``axi_clk``) reads +83.3 ps
  against +91.2 ps at sign-off. The clock arrivals and the SRAM output agree to
  0.2 ps, and the 7.9 ps come from two stages whose path input shares its net
  with another input of the same gate. An AO221x1 whose A1 and B1 share a net
  reads 43.8 ps against 40.3 ps, and an OA332x1 whose A2 and A3 share a net
  reads 51.4 ps against 47.1 ps. Setup paths 4 and 9 below read 4.5 and 3.8 ps
  low. Path 4 enters an AO32x1 on A2, which shares its net with A3, and path 9
  enters an AO32x1 on B1, which shares its net with A1. The sign-off run keeps
  no stage report for those two endpoints, so for them this is the likely
  cause and not one we compared stage by stage.

We did not turn the model off in a scratch session for this run. The committed
script keeps to plain timer commands, so the model stays on in the tables
below.

Hold agrees to 0.1 ps in every mode and corner. The sign-off run reads copies
of the sequential Liberty files without the conditions on the clock gates' CLK
to GCLK arcs, and we read the kit's files. The work clock gate now sits in
front of most registers, but on the paths that we compared its output edge is
at the same time in both runs (431.1 ps on the latch path at TT).

Worst setup paths at SS
-----------------------

The slack is ours, and the sign-off column is the sign-off run's slack at the
same endpoint. Register names are given without the suffix that synthesis
adds (``$_DFFE_PP_`` and the like). These are the ten of mode func.

== ========== ======== ============================================ ==================================================== ========== ===========
#  Slack (ps) Sign-off Startpoint                                   Endpoint                                             Clocks     Class
== ========== ======== ============================================ ==================================================== ========== ===========
1  24.0       24.1     u_core.u_process.g_lane[2].u_lane.syn_ptr[0] u_core.u_process.g_lane[2].u_lane.syn_head_tag[2]/D  clk to clk commit loop
2  26.2       26.6     u_core.u_process.g_lane[2].u_lane.syn_ptr[0] u_core.u_process.g_lane[2].u_lane.syn_head_word[2]/D clk to clk commit loop
3  26.4       26.5     u_core.u_process.u_ranker.last_lane[1]       u_core.u_process.u_ranker.compare_data[15]/D         clk to clk other
4  29.6       34.1     u_core.u_process.g_lane[0].u_lane.syn_ptr[1] u_core.u_process.g_lane[0].u_lane.syn_head_bank[3]/D clk to clk commit loop
5  30.1       30.4     u_core.u_process.u_ranker.last_lane[1]       u_core.u_process.u_ranker.compare_data[4]/D          clk to clk other
6  30.2       30.3     u_core.u_process.g_lane[0].u_lane.syn_ptr[0] u_core.u_process.g_lane[0].u_lane.syn_head_tag[4]/D  clk to clk commit loop
7  33.2       33.4     u_core.u_process.u_flip_trial.cm_a_check[31] u_core.u_process.g_lane[3].u_lane.ta_fix[3]/D        clk to clk commit loop
8  34.1       34.2     u_core.u_process.g_lane[2].u_lane.syn_ptr[0] u_core.u_process.g_lane[2].u_lane.syn_head_word[4]/D clk to clk commit loop
9  34.4       38.2     u_core.u_check_scan.g_row[6].fifo_word[7]    u_core.u_check_scan.g_row[6].head_last/D             clk to clk other
10 34.5       34.8     u_core.u_process.u_flip_trial.cm_a_check[31] u_core.u_process.g_lane[3].u_lane.ta_unsat[3]/D      clk to clk commit loop
== ========== ======== ============================================ ==================================================== ========== ===========

Mode capture holds ``scan_mode`` at 1, which changes none of these paths. Its
ten are those of func, with the same slacks.

== ========== ======== ============================================ ==================================================== ========== ===========
#  Slack (ps) Sign-off Startpoint                                   Endpoint                                             Clocks     Class
== ========== ======== ============================================ ==================================================== ========== ===========
1  24.0       24.1     u_core.u_process.g_lane[2].u_lane.syn_ptr[0] u_core.u_process.g_lane[2].u_lane.syn_head_tag[2]/D  clk to clk commit loop
2  26.2       26.6     u_core.u_process.g_lane[2].u_lane.syn_ptr[0] u_core.u_process.g_lane[2].u_lane.syn_head_word[2]/D clk to clk commit loop
3  26.4       26.5     u_core.u_process.u_ranker.last_lane[1]       u_core.u_process.u_ranker.compare_data[15]/D         clk to clk other
4  29.6       34.1     u_core.u_process.g_lane[0].u_lane.syn_ptr[1] u_core.u_process.g_lane[0].u_lane.syn_head_bank[3]/D clk to clk commit loop
5  30.1       30.4     u_core.u_process.u_ranker.last_lane[1]       u_core.u_process.u_ranker.compare_data[4]/D          clk to clk other
6  30.2       30.3     u_core.u_process.g_lane[0].u_lane.syn_ptr[0] u_core.u_process.g_lane[0].u_lane.syn_head_tag[4]/D  clk to clk commit loop
7  33.2       33.4     u_core.u_process.u_flip_trial.cm_a_check[31] u_core.u_process.g_lane[3].u_lane.ta_fix[3]/D        clk to clk commit loop
8  34.1       34.2     u_core.u_process.g_lane[2].u_lane.syn_ptr[0] u_core.u_process.g_lane[2].u_lane.syn_head_word[4]/D clk to clk commit loop
9  34.4       38.2     u_core.u_check_scan.g_row[6].fifo_word[7]    u_core.u_check_scan.g_row[6].head_last/D             clk to clk other
10 34.5       34.8     u_core.u_process.u_flip_trial.cm_a_check[31] u_core.u_process.g_lane[3].u_lane.ta_unsat[3]/D      clk to clk commit loop
== ========== ======== ============================================ ==================================================== ========== ===========

Nine of our ten are among the sign-off run's ten, in a slightly different
order. The sign-off run's tenth is ``syn_head_bank[5]`` of lane 0 at +35.3 ps,
which we read at +35.1 ps, just below our tenth. Our path 9 is below the
sign-off run's fourteenth. Our path 4 starts at ``syn_ptr[1]``, while the
sign-off run's worst path to the same endpoint starts at ``syn_ptr[0]`` and
ranks seventh there.

Worst hold paths at FF
----------------------

The ten worst hold endpoints are the same in all four modes, with the same
slacks, because hold does not depend on the period and the case analysis cuts
none of these paths. The scan inputs (SI) are timed in every mode, as at
sign-off. They are the sign-off run's ten, in the same order and with the same
slacks.

== ========== ======== ===== ============================================= ==================================================== ========== ==========
#  Slack (ps) Sign-off Modes Startpoint                                    Endpoint                                             Clocks     Class
== ========== ======== ===== ============================================= ==================================================== ========== ==========
1  9.8        9.8      all   u_core.u_sector_out.sout_data[54]             u_core.u_sector_out.sout_data[43]/SI                 clk to clk test logic
2  9.9        9.9      all   u_core.u_sector_out.sout_data[44]             u_core.u_sector_out.sout_data[45]/SI                 clk to clk test logic
3  10.6       10.6     all   u_core.u_sector_out.sout_data[18]             u_core.u_sector_out.sout_data[22]/SI                 clk to clk test logic
4  11.6       11.6     all   u_core.u_sector_out.sout_data[39]             u_core.u_sector_out.sout_data[42]/SI                 clk to clk test logic
5  13.0       13.0     all   g_rel[8].u_mem_rel.u_mbist.check_element_1[0] g_rel[8].u_mem_rel.u_mbist.check_1/SI                clk to clk test logic
6  13.1       13.1     all   u_core.u_sector_out.sout_data[36]             u_core.u_sector_out.sout_data[8]/SI                  clk to clk test logic
7  13.6       13.6     all   u_core.u_process.g_lane[0].u_lane.oldest[0]   u_core.u_process.g_lane[0].u_lane.oldest[1]/SI       clk to clk test logic
8  14.1       14.1     all   u_core.u_process.g_lane[1].u_lane.oldest[0]   u_core.u_process.g_lane[1].u_lane.slot_located[1]/SI clk to clk test logic
9  14.4       14.4     all   u_core.u_process.u_xbar.syn_data[126]         u_core.u_process.u_xbar.syn_data[127]/SI             clk to clk test logic
10 14.6       14.6     all   g_rel[4].u_mem_rel.u_mbist.busy               g_rel[4].u_mem_rel.u_mbist.address[2]/SI             clk to clk test logic
== ========== ======== ===== ============================================= ==================================================== ========== ==========

Classes
-------

Synthesis left the logic between registers without module names, so the
rules in ``scripts/worst_paths.py`` read the startpoint, the endpoint pin,
their cells and their clocks. The first rule that fits gives the class.

=========== ==========================================================================
Class       Rule
=========== ==========================================================================
crossing    the launch and capture clocks differ (``clk``, ``axi_clk``, ``tap_tck``)
reset       a reset port, a register of ``u_core_reset_sync`` or
            ``u_axi_reset_sync``, or a recovery or removal check
SRAM access the startpoint or the endpoint is a pin of a fakeram or fakeregfile macro
port        the startpoint or the endpoint is a port
test logic  a register of ``u_mbist``, ``u_mbist_seq``, the memory test
            synchronizers or ``u_tap``, a scan lockup latch, or an endpoint on
            a scan input (SI)
crossbar    a register of ``u_core.u_process.u_xbar``, or a bank select register
            (a name that ends in ``bank``, or ``bank_hot``)
commit loop a register of ``u_core.u_process.u_flip_trial``, or a lane register
            of the trial and its syndrome reads (``ta_``, ``tb_``, ``t_same``,
            ``trial_``, ``syn_``, ``resp_``, ``result_``, ``toggled``,
            ``loaded``)
other       none of the above
=========== ==========================================================================

Seven of the ten setup paths are of the commit loop and three are other. All
ten hold paths are test logic.

What would gain
---------------

The figures below are as timed, with the derates. The launch and capture
columns are the clock arrivals at the two registers after the clock edge, and
the skew is their difference. The wires column is the delay of the nets on the
data path. Pessimism removal gives back 16.1 ps of the skew on nine of the
setup paths, 39.3 ps on path 9, and 19.2 to 27.9 ps on the scan hops. The
stages are counted from the launching cell, whose delay is the first stage.
Capture has the same ten paths as func and is left out.

======= ====== ========= ========== =========== ============ ========= ================ ================== ======
Path    Stages Data (ps) Wires (ps) Launch (ps) Capture (ps) Skew (ps) First stage (ps) Largest stage (ps) L/R/SL
======= ====== ========= ========== =========== ============ ========= ================ ================== ======
func 1  16     620.0     22.8       377.9       331.4        -46.5     SDFHx1 L 76.9    OR5x2 L 92.8       7/0/9
func 2  17     621.5     11.4       377.9       331.6        -46.3     SDFHx1 L 76.9    SDFHx1 L 76.9      4/3/10
func 3  15     599.1     21.0       377.0       323.0        -54.0     SDFHx1 L 73.8    OA332x1 R 80.4     5/1/9
func 4  14     603.8     22.3       376.5       330.5        -46.1     SDFHx1 L 63.7    OR5x2 SL 84.5      4/2/8
func 5  15     608.0     31.2       377.0       323.7        -53.3     SDFHx1 L 73.1    SDFHx1 L 73.1      5/0/10
func 6  13     614.3     25.7       376.8       331.6        -45.2     SDFHx1 L 79.8    OR5x1 SL 89.0      4/3/6
func 7  11     589.8     27.2       386.7       330.2        -56.5     SDFHx1 R 93.4    SDFHx1 R 93.4      4/2/5
func 8  17     612.8     11.6       377.9       331.9        -46.0     SDFHx1 L 76.9    SDFHx1 L 76.9      5/3/9
func 9  16     618.2     1.9        374.0       323.9        -50.1     SDFHx1 R 116.0   SDFHx1 R 116.0     7/3/6
func 10 10     587.7     27.4       386.7       329.1        -57.6     SDFHx1 R 93.4    SDFHx1 R 93.4      3/2/5
hold 1  1      26.7      0.2        178.2       205.5        +27.3     SDFHx1 SL 26.5   SDFHx1 SL 26.5     0/0/1
hold 2  1      25.6      0.1        178.1       204.4        +26.3     SDFHx1 SL 25.5   SDFHx1 SL 25.5     0/0/1
hold 3  1      26.5      0.1        177.9       204.4        +26.5     SDFHx1 SL 26.4   SDFHx1 SL 26.4     0/0/1
hold 4  1      27.5      0.3        178.0       204.6        +26.6     SDFHx1 SL 27.2   SDFHx1 SL 27.2     0/0/1
hold 5  1      26.9      0.1        175.1       200.4        +25.3     SDFHx2 SL 26.9   SDFHx2 SL 26.9     0/0/1
hold 6  2      37.7      0.1        176.6       204.7        +28.1     SDFHx1 SL 23.9   SDFHx1 SL 23.9     0/1/1
hold 7  1      29.8      0.1        175.9       203.4        +27.5     SDFHx1 SL 29.7   SDFHx1 SL 29.7     0/0/1
hold 8  1      29.9      0.1        176.5       204.2        +27.7     SDFHx2 SL 29.8   SDFHx2 SL 29.8     0/0/1
hold 9  1      37.1      0.1        177.4       206.6        +29.2     SDFHx1 R 37.1    SDFHx1 R 37.1      0/1/0
hold 10 1      29.2      0.1        177.7       205.8        +28.0     SDFHx1 L 29.1    SDFHx1 L 29.1      1/0/0
======= ====== ========= ========== =========== ============ ========= ================ ================== ======

**Commit loop** (paths 1, 2, 4, 6, 7, 8 and 10). The paths into the syndrome
head registers of the lanes (``syn_head_tag``, ``syn_head_word`` and
``syn_head_bank``) would gain most from a stronger cell or a buffer after a
five-input OR. On paths 1, 4 and 6 an OR5 drives one or two loads over 13.0 to
18.4 fF of wire and takes 84.5 to 92.8 ps with 85 to 122 ps of slew, where the
other gates take 10 to 65 ps. Paths 1, 2 and 8 share their first 12 stages from
``syn_ptr[0]`` of lane 2, where a BUFx2 drives 13 loads (40.3 ps) and an INVx1
drives 7 with 83 ps of slew (46.2 ps). Paths 2 and 8 then pass three RVT cells
(INVx1, OA332x1 and AND5x1, about 170 ps together), so a faster Vt would gain
there. Paths 7 and 10 start at ``cm_a_check[31]`` of the flip trial, an RVT
flop of 93.4 ps into an INVx2 that drives 12.6 fF with 101 ps of slew and an
INVx2 into 13 loads, so a copy of that register or a stronger driver would
gain. As timed, the capture registers see their clock 45 to 58 ps before the
launch registers. The 5% derates on a tree of about 355 ps make up about 35 ps
of that, so useful skew would add only a little.

**Other** (paths 3 and 5, the ranker's compare data, and path 9, the head of
check scan row 6). On paths 3 and 5 ``last_lane[1]`` feeds an OR2x4 into 15
loads and then a pair of inverters, an INVx2 that drives 18.5 fF with 104 ps
of slew and an INVx1 into 9 loads with 97 ps. A stronger pair would gain most.
Path 3 also has an INVx1 that drives one load over 8.1 fF (57.7 ps, 109 ps of
slew) and an RVT OA332x1 of 80.4 ps. Path 9 starts at an RVT flop of 116.0 ps
that drives 5 loads, followed by 15 small gates of 9.6 to 58.6 ps with 1.9 ps
of wire. An LVT flop would gain there, as the LVT flops of the other paths
launch in 64 to 80 ps.

**Test logic** (hold paths 1 to 10, all scan hops). A delay cell on the short
scan hops would gain most. Nine of the ten have no cell between the launching
flop and SI, and the BUFx2 on path 6 adds 13.8 ps. Five of the ten are hops
inside the ``sout_data`` register of ``u_core.u_sector_out``. On eight of the
ten, pessimism removal returns all but about 1 ps of the skew, so their margin
is the clock to Q of the launching flop against the hold time (6.4 to 7.8 ps)
and the 8 ps uncertainty. On paths 6 and 9, 7 to 9 ps of skew remain. The SLVT
flops give 24 to 30 ps of clock to Q, against 29 ps for the LVT flop of path 10
and 37 ps for the RVT flop of path 9.

What was not covered
--------------------

* Setup is classified at SS in func and capture only, and hold at FF. Shift
  and mbist setup, setup at TT and FF, and hold at SS and TT were compared
  with the sign-off run as worst slacks alone.
* The tables carry the router's model of inputs that switch together. No plain
  timer command turns it off, and we did not try it in a scratch session. One
  func endpoint in our ten (path 9) is outside the sign-off run's ten, most
  likely because of it.
* The 6 ps check holds only the worst slacks. The first crossing differs by
  7.9 ps from the sign-off run, as above, and the script does not see it. The
  first crossbar path is 17th in func at SS (``u_flip_trial.u5_check[33]`` to
  ``u_xbar.syn_rd_addr[4]``, +36.0 ps against +40.8 ps at sign-off), and we
  did not look into its 4.8 ps.
* The SRAM timing views are typical only, so paths through a macro are
  estimates. The first SRAM path of ``clk`` at sign-off in func at SS is at
  +72.1 ps (``u_core.u_sector_ctrl.proc_select`` to
  ``g_rel[3].u_mem_rel.u_ram/wd_in[4]``), beyond the 40 endpoints a path
  group that we report. No SRAM, crossbar, reset, port or crossing path comes
  into the three tables.
* The SPEF holds coupling capacitance between nets (61.2 pF at SS against
  63.7 pF to ground). Neither timer runs a crosstalk analysis. The sign-off
  run's wire capacitance of 125.2 pF is near the sum, so it counts the
  coupling as capacitance to ground, and our loads match its loads on the
  paths that we compared. Crosstalk is not timed.
