Mutants 3 and 10: the two survivors of the main draw
====================================================

The sign-off mutant run keeps two survivors in the draw over all modules, 3 and
10. Neither changes a port of ``ppu_top``. We proved each equal to the
unmutated RTL at the ports, on the RTL of ``0141566``, and ``make mutant-equiv``
repeats both proofs. ``scripts/mutant_source.py`` writes each mutant as a copy
of one RTL file with the stated line changed, and stops if that line no longer
reads as committed.

The draw applies a mutant to one cell of the sign-off command's own flat
netlist, which can be narrower than the source line it names. We read the
mutated netlist to find the cell, and wrote each source change to act on that
cell alone.

Mutant 3
--------

The draw holds the condition ``u5_valid && u5_write[r]`` at 1 in the
``always_comb`` block of the syndrome writes in ``ppu_flip_trial``, but only in
the multiplexer of ``syn_write_word``, and only for row 5. The source change
adds a branch ahead of the undo write, in which ``syn_write_word[5]`` takes
``u5_check[5][8:4]`` while ``syn_write[5]`` stays 0.

The mutant therefore changes ``syn_write_word[5]`` only in cycles where
``syn_write[5]`` is 0. The bank crossbar reads the word in two places, and both
are qualified by the write:

* the collision check, ``syn_write[b] && syn_write_word[b] == syn_req_word[m]``
* the write address register ``syn_wr_addr[b]``, which loads only while
  ``syn_write[b]`` is set

We synthesized the mutant source and proved the netlist against the RTL with
the equivalence checker, in the claim of ``make equiv``. The run is described
in the Mutant equivalence section of the tools README. The netlist of the
mutant has 87,119 cells against 87,282 for the RTL, so synthesis kept the
change.

Mutant 10
---------

The draw holds the SE pin of the clock gate of reliability bank 1 at 1 (the
text names the net by the name of bank 0, since the gate test net is shared).
``ppu_clock_gate`` serves every bank, so the source change ties the pin at the
bank's instance in ``ppu_top``, with ``b == 1 ? 1'b1 : gate_test``.

With SE high the gate of bank 1 is always open, and the macro sees every edge
of ``clk``. The gate's enable is ``ram_enable | reset``, and the macro's chip
enable is ``ram_enable`` itself, so every edge that the unmutated gate blocks
reaches the macro with ``ce_in`` low. The simulation model does nothing on such
an edge, neither a write nor a new read word. The Liberty view gives no
function to ``ce_in`` and charges the clock energy on every edge, so the mutant
costs clock power in bank 1 and no function.

The equivalence checker cannot prove this mutant. It compares every macro at
its pins alone, and the clock pin of bank 1 differs, so it found a difference
at that pin four frames after power-up, also with clock gates read as enables.
It has no setting that puts a behavioural model in place of a macro, and
reading the model as RTL was refused, because of the ``$value$plusargs`` calls
of the fault injection. We used Yosys instead:

* Both sides are read from their sources. The macro and clock gate of bank 1
  come from their models, the macro without its fault injection and the gate
  from its Liberty state table. The other 22 macros and all other clock gates
  stay boxes, whose pins are compared.
* Every clock becomes logic on one global step, so any order of edges and
  input changes is covered, the gated clock of bank 1 included.
* Signals pair by name and every pair is proved by induction, ports and box
  pins among them. Only the eight nets that carry the change itself go
  unpaired, from ``gate_test`` of bank 1 through the gate's latch to the
  macro's clock pin. The memory words and read data of bank 1 pair and prove.

Control
-------

Mutant 12 (``~reset`` inverted in ``accept`` of the sector controller) is
caught by the bench, and both routes fail on it. The equivalence checker finds
a difference at the chip enable of the column macro, and Yosys leaves the
``accept`` nets of the sector controller unproved, so the target stops.

Runs
----

All runs used four threads or fewer on the RTL of ``0141566``.

======= =================== ============ ========== ==================================
Mutant  Route               Result       Proof (s)  Note
======= =================== ============ ========== ==================================
3       macros at pins      equivalent   32         exit 0, certificate accepted
10      macros at pins      differs      153        at the bank 1 macro clock pin
10      bank 1 model        equivalent   706        87,250 pairs proved, 8 unpaired
12      macros at pins      differs      132        at ``u_mem_col.u_ram.ce_in``
12      bank 1 model        not proved   about 940  4 pairs left, exit 1
======= =================== ============ ========== ==================================

The whole ``make mutant-equiv`` with its outputs removed first, both syntheses
and the reads included, took 14 minutes 11 seconds and ended with exit 0.

What is not covered
-------------------

* ``scan_en`` is held at 0 in both routes, so shift and the chains are left
  out. ``scan_mode`` and ``scan_mbist_en`` stay free.
* The checker's claim is that of ``make equiv``: every power-up of the mutant
  acts as some power-up of the RTL, with glitches and the crossings to
  ``tap_tck`` unchecked. The mutant enters it as a synthesized netlist, so the
  step from its source rests on synthesis's own proof.
* The Yosys proof holds from any power-up in which the paired registers of the
  two sides agree, and says nothing of timing. The model run covers the macro
  without a fault set by plusargs, and an x constant of the RTL reads 0 on
  both sides.
* The clock gate model follows the Liberty state table, not the kit's
  Verilog model, which Yosys cannot read.
* The extra clock power of mutant 10 is a real cost that no port shows.
