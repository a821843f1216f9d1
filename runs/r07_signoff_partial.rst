R07: partial sign-off runs (function checks, early constraint checks)
======================================================================

Two runs of the sign-off command with ``--only`` and ``--early``, each into a
folder of its own. No whole sign-off run has been made yet.

Function checks on the RTL of ``c9338d8`` (``--only lock,design,bench``, then
``--only mutants,coverage,goals``):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 28 s
  PASS  bench        16 of 16 items passed, 97 s
  figures: bench_lanes=4 bench_trials=128 bench_process_cycles=2855 bench_latency_cycles=9216
           bench_trial_start_ns=36470 bench_trial_end_ns=36545 bench_row64_process_cycles=2854
           bench_mbist_cycles=5124
  PASS  coverage     3 of 3 items passed, 199 s
  FAIL  mutants      0 of 2 items passed, 998 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The goals check of the second run failed only because that run measured no
bench figures (the bench did not run in it); against the figures of the first
run every goal is met: process cycles 2,855 (at most 5,500), 32 trials a lane
(at least 32), latency 9,216 (exactly), memory test 5,124 cycles (at most
5,999).

Survivors were in syndrome read merging in the crossbar, the syndrome writes
of the commit path, the check scanner's list FIFO, the ranker's lane counter
reset, the memory test's last read and the table handshake. Two new sectors
(``cluster`` and ``chain``: commits whose later trials read the checks they
toggled, in shared syndrome words) were added to the directed run, and the
mutant check was run again on the same RTL (818 s)::

  all: 26 of 30 caught (26 needed)
  control: 16 of 20 caught (14 needed)

Newly caught: the syndrome write mask of a pair commit, the check scan FIFO
pop, the pair commit's same-word flag and the crossbar's same-word merge. Still
surviving: read merging by bank, a clock gate's test enable, the ranker's lane
reset, the flip queue throttle, the loader, the order of the syndrome write
stages, the memory test's last read and the table handshake. The main draw
passes with no margin. That run had the directed watchdog at 200,000 cycles;
it is 170,000 in the committed bench, which can only catch more.

Early run on the placed DEF of R04 (``--early``, all four modes, SS and FF,
ideal clocks):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 32 s
  PASS  exceptions   3 of 3 items passed, 577 s
  PASS  constrained  33 of 33 items passed, 581 s
        note: timed by set_max_delay alone, with no port budget: axi_aresetn, rst_n, tap_trst_n
  PASS  sdc          44 of 44 items passed, 582 s
  figures: timed_endpoints=1.7743e+05 exceptions=18 excepted_endpoints=15848 max_delays_ns=0.7

The 700 ps ``set_max_delay`` (review R7) passes the limit checks in every mode.
Not run here: slack with a built tree and parasitics, clock and port skew,
electrical limits, and everything after routing.
