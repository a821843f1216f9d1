R19 and R20: routing from M2, and release 1.0
==============================================

R18 failed sign-off on one DRC marker, V0.M1.AUX.3 (a V0 must be exactly as
wide as its M1 across the M1's length), at (27.43, 6.88) um. We rebuilt R18
from ``0141566`` (the same 103,817 cells and the same DEF) and read the wiring
there. Pin B of ``_122050_`` (OR2x2, flipped about x) ends in a horizontal M1
stub 18 nm high, with the cell's V0 at its east end. The router reached the pin
with two V1 vias stacked 36 nm apart and joined them by a vertical M1 piece of
18 x 54 nm right over that V0:

.. code-block:: text

   net2018 M1     27432 6858 27450 6894      (nm, router wire)
   net2018 M1     27432 6876 27450 6912
   net2018 VIA12  27427 6856 27455 6878
   net2018 VIA12  27427 6892 27455 6914
   pin B  M1     27396 6876 27455 6894      (the cell's stub)

Around the V0 the merged M1 then reaches past it on all four sides, which the
rule forbids. The router's own check knows nothing of V0 and left no marker.

The router had drawn 31,541 M1 pieces of its own on 19,860 nets. The deck reads 80
of the die's 400 windows, so an ECO on this one pin would have left the same
fault wherever the draw did not look. We took M1 out of the signal layers
instead (``signal_layers {M2 M7}``), which is also the platform's own bottom
layer. M1 now holds only the cells' pins and rails, and the router reaches the
pins by V1 alone. The specification states the rule (Physical design).

The trial in a worktree placed and routed clean in about seven minutes, with no
M1 wire left. The sign-off command's ``slack`` and ``electrical`` checks on it
passed (setup +22.5 ps, hold +10.0 ps). The layer list also changes the
placer's wire estimates, so the placement is new: the tree and the global
route gave +20.6 ps and +4.9 ps, and the routed flow +12.9 ps.

R19: the sign-off run
---------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``1f6ca11``
rebuilt the same layout (the DEF is byte for byte the trial's), wrote the
hand-off set, and ran the sign-off command and every own check in 4,176 s, with
exit 0 (``r19_signoff.txt``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3250 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   SIGNOFF PASS ppu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The closure figures before and after:

=============================== ============= ============= =============
Figure                          R17           R18           R19
=============================== ============= ============= =============
Layout                          R16           work clock    M2 routing
Trial window (cycles, trials)   625, 128      625, 128      625, 128
Trial-phase power, TT           53.00 mW      53.44 mW      53.53 mW
IR drop VDD, trial phase        1.36%         0.80%         1.15%
IR drop VSS, trial phase        1.28%         1.08%         1.11%
Trial phase, SS (mbist-peak)    40.15 mW      40.29 mW      40.40 mW
Memory test group 1             51.25 mW      24.81 mW      24.92 mW
                                (127.7%)      (61.6%)       (61.7%)
Memory test group 2             49.62 mW      23.23 mW      23.29 mW
                                (123.6%)      (57.7%)       (57.7%)
Memory test IR, group 1         1.71% VDD,    1.50% VDD,    1.86% VDD,
                                1.97% VSS     2.04% VSS     1.83% VSS
Die area                        37,548 um2    37,416 um2    37,416 um2
Setup WNS, sign-off             +20.6 ps      +24.1 ps      +22.5 ps
Hold, sign-off                  +12.0 ps      +9.8 ps       +10.0 ps
Routed cells                    102,196       103,817       102,236
SLVT share                      --            7.0%          8.8%
DRC (deck, beyond stock)        0             1             0
Verdict                         PASS          FAIL (drc)    PASS
=============================== ============= ============= =============

R17's memory test IR figures are those of R16's layout in ``doc/power.rst``.
The memory test groups are given against the trial phase at SS of the same
run.

Not looked into:

* The trial-phase drop on VDD rose from 0.80% to 1.15% with the new placement.
  Its worst pin is a clock buffer of the band at (139.3, 83.4) um. It stands at
  half of the 2.4% that the sign-off command allows at this power.
* The deck reads a fifth of the die in a run. We drew six more samples on the
  release layout with ``signoff run --only drc --seed N`` (N from 2 to 7, each
  in its own output folder, 757 to 843 s each). Each passed with no marker
  beyond the stock classes. By the centres of the windows' files, the seven
  draws together covered 237 of the 400 windows. The draw favours windows with
  many wires, so most of the other 163 lie over the macros. Those were not
  checked.

R20: the run of release 1.0
---------------------------

R19 ran with ``--record``, which writes ``runs/signoff.csv`` instead of
comparing with it. The file at ``1f6ca11`` still held R18's figures, and R19's
wire length is 2.2% above R18's, beyond the 2% that the record check allows,
so a plain ``make signoff`` of ``1f6ca11`` should fail that check. We did not
run it. We committed R19's
figures and records and ran ``make signoff`` without ``--record`` from a clean
checkout of ``ba6219c``, whose design files are those of ``1f6ca11``. It
rebuilt the same DEF and gave the same figures, in 3,752 s with exit 0
(``r20_signoff.txt``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2949 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ppu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed with R19's figures. ``ba6219c`` is release 1.0. The
README's table of releases names it by its commit and its run, since a tag
does not reach the landed repository.

Margin of the release layout
----------------------------

``make margin`` on R19's routed database and the parasitics of its sign-off run
passed: in every mode and corner the worst setup and hold slack lie within
4.4 ps of the sign-off run's. The ten worst setup paths at SS (``func`` and
``capture`` alike) and the worst hold paths at FF:

.. code-block:: text

   Setup at SS, mode func
   1   22.3   22.5   u_ranker.rank_key[242]          u_ranker.insert_better[11]/D       other
   2   23.4   23.4   g_lane[1].u_lane.s2_sum[3]      g_lane[1].u_lane.s3_quotient[3]/D  other
   3   26.6   27.2   g_lane[1].u_lane.oldest[1]      g_lane[1].u_lane.cand_held[3]/D    other
   4   27.3   27.3   u_flip_trial.u5_write[6]        g_lane[1].u_lane.syn_head_row[2]/D commit loop
   5   27.9   32.2   u_flip_trial.u5_check[13]       u_xbar.syn_rd_addr[24]/D           crossbar
   6   28.3   40.5   g_lane[2].u_lane.rel_head_bank[9] u_xbar.rel_addr[65]/D            crossbar
   7   29.1   29.2   g_lane[0].u_lane.tail[1]        g_lane[0].u_lane.resp_a_field[1]/D commit loop
   8   29.3   29.6   g_lane[3].u_lane.slot_checks[156] g_lane[3].u_lane.tb_unsat[6]/D   commit loop
   9   29.3   29.3   u_flip_trial.u5_write[6]        g_lane[1].u_lane.syn_head_tag[1]/D commit loop
   10  29.7   48.3   u_flip_trial.queue[10]          u_xbar.rel_addr[66]/D              crossbar
   Hold at FF, all modes
   1   10.0   10.0   u_sector_out.sout_data[23]      u_sector_out.sout_data[39]/SI      test logic
   10  11.0   11.1   axi_araddr[6]                   u_axi_regs.read_address[6]/D       port

(slack here, slack at sign-off, in ps; ``u_core.u_process`` and ``u_core``
left off the names.) The new placement moved the setup margin. In R18 seven of
the ten were commit loop paths and three were other (the ranker's compare). In
R19 four are commit loop, three are the crossbar's address registers, and
three are other (the ranker's insertion compare and two lane score and
candidate paths). Hold is again in scan shift paths between flops of the output
formatter and the lanes, nine of ten test logic, and one AXI address input.
What would gain on each class is in ``r18_margin.rst``. We did not work the
R19 paths through stage by stage.
