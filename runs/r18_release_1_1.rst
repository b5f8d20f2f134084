Release 1.1 from a clean checkout
=================================

Release 1.1 was judged by one ``make signoff SIGNOFF_RELEASE=1`` in a fresh
clone of commit 914d7ce with an empty build folder. It built A0 and B0 at
both levels to GDS, ran the four configurations with the release bars,
slices before tops, and then the project's own checks. With
``signoff/pending`` empty, every configuration ran with ``--release``, which
leaves out ``--record``. Each ``record`` check compared the run's figures
with ``runs/signoff.csv`` and found them within its 2%, so the file did not
change.

Changes ahead of the run
------------------------

The locked limits now share the static drop from the slice's measured
figure, 0.85% in the slice and 1.65% at the top, against 1.0% and 1.5%
before. The tops' VDD drop of 1.63%, which was open on a ``tool:`` row in
release 1.0 (record r11), meets the top's share, so both rows left
``signoff/pending`` with the stand-in script that served them (commit
7a8edd7). ``make check-ir-share`` now adds only sign-off's figures of both
levels by rail. ``tests/checks`` runs it on made-up reports, and it fails as
it should on a sum over 2.5%::

  FAIL VDD over all levels: 2.530% over 2.5%
  check_ir_share: FAIL, 1 failures

The engine bench's reset cases now assert the core reset while chunks that
a slice drops are in flight, and the rate check beside a held result counts
the cycles in which its condition held (commit 0eba2cf). In the release
run's benches, the two resets runs met drops in 8 of 15 core resets each,
reset_sweep in 3 of 99, and every slice took beats beside its held result in
64 of 64 window cycles of each traffic run. With port 0 never stalled, a
scratch run failed with ``slice 0 never took a beat while its result waited
for egress0``.

Verdicts
--------

::

  SIGNOFF PASS reduce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS reduce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine_b0: 31 passed; not applicable: antenna, rebuilt, faults

Static drop
-----------

::

  reduce_slice     pass drop/VDD: 0.82986 % (at most 0.85), 5.81 mV at u_match.u_ram.u_macro (5.26, 55.776)
                   pass drop/VSS: 0.83786 % (at most 0.85), 5.87 mV at clkbuf_leaf_2_ram_clock (26.406, 73.98)
  reduce_engine    pass drop/VDD: 1.6299 % (at most 1.65), 11.4 mV at u_slice0 (108.648, 87.837)
                   pass drop/VSS: 1.3306 % (at most 1.65), 9.31 mV at u_slice0 (108.648, 87.453)
  B0 slice and top: the same figures within 0.0001 % (VSS at the top 1.3307 %)

Timing, mutants and coverage
----------------------------

::

  slice A0  pass setup/func/SS: 0.020236 ns;  pass hold/func/FF: 0.004509 ns
            mutants: 29 of 30 caught; control 20 of 20
            survivor 33 (all): rtl/slice/match_unit.sv:341: reset_n stuck at 1, in the logic of u_match.err_slot_conflict
  slice B0  pass setup/func/SS: 0.020236 ns;  pass hold/func/FF: 0.004511 ns
            mutants: 30 of 30 caught; control 20 of 20
  top A0    pass setup/func/SS: 0.034919 ns, egress1_ready to g_egress[1].u_port.count[0]$_DFF_P_/D
            pass hold/func/FF:  0.004642 ns
            mutants: 30 of 30 caught; control 20 of 20
            coverage: lines 836 of 836, branches 327 of 328 (slice_input_buffer.sv:120, cond_else)
  top B0    pass setup/func/SS: 0.021798 ns, u_slice5/err_repeated_child to slice_error[5]$_DFF_P_/D
            pass hold/func/FF:  0.004642 ns
            frozen: placement, base_layers, ports, pins, outline, layer/V0: 0 changes
            levels: reduce_slice: build/signoff/reduce_slice_b0/report.json says PASS
            goals: cells_added 0, cells_moved 0 (at most 0 each)
            mutants: 30 of 30 caught; control 20 of 20
            coverage: lines 843 of 843, branches 329 of 330 (slice_input_buffer.sv:120, cond_else)

The slice's draw keeps survivor 33, the missing reset of the match unit's
drop-error register block. It is caught by the slice bench that a later
commit adds as an extra bench (below), which sign-off does not count at a
release. The uncovered branch is the input buffer's part count increment,
which only a slice of fewer than eight lanes reaches.

Project checks
--------------

::

  A0 flat timing: PASS; func SS setup 13.5 ps, func FF hold 4.6 ps, shift SS setup 644.5 ps
  B0 flat timing: PASS; func SS setup 13.5 ps, func FF hold 4.6 ps, shift SS setup 644.5 ps
  check_clocks: PASS (A0 and B0); RAM clock lead 62.4 to 63.9 ps (B0 62.5 to 63.9 ps)
  check_ir_share A0: pass VDD over all levels: 2.460% (at most 2.5%); pass VSS over all levels: 2.168% (at most 2.5%)
  check_ir_share B0: pass VDD over all levels: 2.460% (at most 2.5%); pass VSS over all levels: 2.169% (at most 2.5%)
  check_floorplan, check_spares, count_vt: PASS at both levels of A0; check_floorplan and count_vt at both of B0
  scan shift: 4 passed (slice), 29 passed (top), for A0 and B0
  equivalence: PASS reduce_slice, reduce_engine, and B0's reduce_slice, reduce_engine
  layout xor: PASS (B0 slice, B0 top); spare use: 19 gates and 1 flop (slice), 5 gates (top), limit 30: PASS
  b0: both checks failed on their bad inputs (each level)
  signoff: 0 parts failed
  real 164m15.587s

Not run
-------

- ``make handoff`` is not part of ``make signoff`` and was not run on this
  build.
- CI was not part of this run. ``bash .ci/run`` on a separate clean clone of
  commit 914d7ce, with an empty HOME, passed 24 of 24 steps in 1,310 s, while
  other runs used four to eight of the machine's cores.
- ``check_spares`` is not run on B0's levels, since it takes every spare as
  free; ``check_spare_use`` counts what B0 took.

Every ``final.def`` and ``final.v`` of both levels and both revisions is byte
for byte that of release 1.0's clean build, and so is sign-off's FF
extraction of each configuration but for its date line. The GDS files have
the same sizes as release 1.0's, and a one-off walk over their records found
differences only in the library's and the structures' date records (241 in
the slice, 299 at the top, in each revision).

After the release
-----------------

Commit 04a0011 adds a testbench of the slice itself as an extra bench of
both slice configurations, which checks the slice's outputs in reset at its
own ports. A release run does not count it. ``signoff run --only
lock,design,bench,coverage,mutants`` at that commit, each configuration in
its own folder::

  reduce_slice     mutants all: 30 of 30 caught; control 20 of 20
                   33,all,caught,"reduce_slice_tb.test=drops,seed=1","rtl/slice/match_unit.sv:341: reset_n stuck at 1 ..."
                   note: all: 96.7% by the design's own bench alone, which is what binds at a release
  reduce_slice_b0  mutants all: 30 of 30 caught; control 20 of 20
  bench check 455 s (A0) and 287 s (B0), against 96 s and 116 s in the release run
