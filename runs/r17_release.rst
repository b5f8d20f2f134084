Release run from a clean checkout
=================================

Release 1.0 was judged by one ``make signoff SIGNOFF_RELEASE=1
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2e83177 with an empty
build folder. It built A0 and B0 at both levels to GDS, ran the four
configurations, slices before tops, and then the project's own checks.

A first clean run, of commit da73aea, did not serve. Its A0 runs ended as
below, but both B0 configurations failed every check at once, because
``make signoff`` built B0's layouts and not B0's patched sources and
synthesis, which those configurations read (``there is no file
build/b0/designs/reduce_slice.json``), and ``make check-ir-share-b0`` then
failed for want of B0's slice report. Commit e9e78ed makes both syntheses
prerequisites of the target. That run was stopped during the project's
checks, once the bench change below was ready. Its layouts were byte for byte
those of the working build folder.

Bench change ahead of the run
-----------------------------

The top's mutant draw had left one survivor in both revisions: the input
buffer's issue condition with ``~needs_claim`` stuck at 0, so that every
head word, not only a chunk's beat 0, waits while both result entries are
claimed. The traffic case already measured a slice's rate of first chunks
while one of its results waits for a port that is not ready, but only in
slice 5, and the draw placed the mutant in slice 4. The case now measures
each slice in turn (commit 2e83177). A copy of the RTL with the mutant in
slice 4 fails both traffic runs with a rate of 0.667 against 0.975; the
unchanged RTL passes. The interface specification now states the rate that
the case holds.

The slice's draw keeps one survivor, the missing reset of the register
block in the match unit that holds ``err_slot_conflict``. Every term of its
next value is gated by S2 registers that the slice's reset clears at the
second clock edge of a reset, so the mutant differs for one cycle only. In
that cycle the top's event registers are still in reset, since the reset
tree gives them the same two-stage copy of the synchronized reset as the
slices, and the specification's shortest reset is 48 cycles. A scratch
simulation that placed core resets while a conflicting beat 0 was in S2
saw the mutant fire and gave engine outputs identical to the unchanged
RTL's. No test at the engine's ports can catch it, and none was written.

Verdicts
--------

::

  SIGNOFF PASS reduce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN reduce_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS reduce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN reduce_engine_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The slices ran with ``--release``; their ``record`` check compared 17
figures each with ``runs/signoff.csv`` and found them unchanged. The tops
have a pending row each, so they ran without the release bars and with
``--record``, which wrote the same figures again (the file did not change).

Slices
------

::

  A0  pass setup/func/SS: 0.020236 ns;  pass hold/func/FF: 0.004509 ns
      mutants: 96.667 % (at least 85), 29 of 30 caught; control 20 of 20
      survivor 33 (all): rtl/slice/match_unit.sv:341: reset_n stuck at 1, in the logic of u_match.err_slot_conflict
  B0  pass setup/func/SS: 0.020236 ns;  pass hold/func/FF: 0.004511 ns
      mutants: 100 % (at least 85), 30 of 30 caught; control 20 of 20
      goals: cells_added 0, cells_moved 0

Tops
----

::

  A0  pass setup/func/SS: 0.034919 ns, egress1_ready to g_egress[1].u_port.count[0]$_DFF_P_/D
      pass hold/func/FF:  0.004642 ns
      fail drop/VDD: 1.6299 % (at most 1.5), 11.4 mV at u_slice0 (108.648, 87.837) [open: tool: ...]
      pass drop/VSS: 1.3306 % (at most 1.5)
      mutants: 100 % (at least 85), 30 of 30 caught; control 20 of 20
      coverage: lines 836 of 836, branches 327 of 328 (slice_input_buffer.sv:120, cond_else)
  B0  pass setup/func/SS: 0.021798 ns, u_slice5/err_repeated_child to slice_error[5]$_DFF_P_/D
      pass hold/func/FF:  0.004642 ns
      fail drop/VDD: 1.6299 % (at most 1.5), 11.4 mV at u_slice0 (108.648, 87.837) [open: tool: ...]
      pass drop/VSS: 1.3307 % (at most 1.5)
      frozen: placement, base_layers, ports, pins, outline, layer/V0: 0 changes
      levels: reduce_slice: build/signoff/reduce_slice_b0/report.json says PASS
      goals: cells_added 0, cells_moved 0 (at most 0 each)
      mutants: 100 % (at least 85), 30 of 30 caught; control 20 of 20
      coverage: lines 843 of 843, branches 329 of 330 (slice_input_buffer.sv:120, cond_else)

The uncovered branch is the input buffer's part count increment, which
only a slice of fewer than eight lanes reaches.

Project checks
--------------

::

  A0 flat timing: PASS; func SS setup 13.5 ps, func FF hold 4.6 ps, shift SS setup 644.5 ps
  B0 flat timing: PASS; func SS setup 13.5 ps, func FF hold 4.6 ps, shift SS setup 644.5 ps
  check_clocks: PASS (A0 and B0)
  check_ir_share: reduce_engine VDD takes the stand-in's 0.3229% in place of sign-off's
  check_ir_share: VDD over all levels 1.153%, VSS 2.168% (at most 2.5%): PASS (A0, and B0 alike)
  check_floorplan, check_spares, count_vt: PASS at both levels of A0; check_floorplan and count_vt at both of B0
  scan shift: 4 passed (slice), 29 passed (top), for A0 and B0; B0's error register spare_22_30 on chain 0
  equivalence: PASS reduce_slice, reduce_engine, and B0's reduce_slice, reduce_engine
  layout xor: PASS (B0 slice, B0 top); spare use: 19 gates and 1 flop (slice), 5 gates (top), limit 30: PASS
  b0: both checks failed on their bad inputs (each level)
  signoff: 0 parts failed
  real 164m45.923s

Not run
-------

- ``make handoff`` is not part of ``make signoff``. It ran afterwards in the
  same build folder, at commit 0046d22, which changes only documents, and
  wrote its 36 files (``handoff: 36 files in build/handoff``).
- CI was not part of this run. ``bash .ci/run`` on a separate clean clone of
  commit 0046d22, with an empty HOME, passed 24 of 24 steps in 1,862 s.
- ``check_spares`` is not run on B0's levels, since it takes every spare as
  free; ``check_spare_use`` counts what B0 took.
