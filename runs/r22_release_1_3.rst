Release 1.3: B0's slice proof, the top's setup and the release run
===================================================================

Record r21 left release 1.3 with B0's slice not shown equal to its patched
RTL, which failed CI's ``b0-equiv-slice`` step, the top's setup at +14.1 ps
against +15 ps, cell area over 1% at both levels, and no release run. This
record gives what was done on each, from commit 60a523a on, and the release
run. The runs are 82 on in ``runs/runs.rst``.

B0's slice in two proofs
------------------------

The proof of B0's routed slice (run 80) against the patched RTL, with A0's
synthesis stages as hints, ended without an answer after 546 s of its
900 s. The checker found no relation between the golden's registers and
the netlist's, and asked for the reset to be named. Its random runs had
made registers that it paired by name differ without any port showing it,
and it named as suspects the register ``u_match.update_valid$_DFF_P_``,
which it took to hold the complement of the golden's register, and the
match RAM's write enable behind it. The golden's register is
``u_match.update_valid``, the enable of the match RAM's write clock gate
that release 1.3 added. The hints, which prove A0's slice in 7 s by walking
the synthesis stages one after another, did not serve here: the walk ran
out of its share of the budget with 52,160 points undecided. Its stages are
A0's, from which the patched RTL differs at the first.
Record r21 gave a second try with B0's own stages, which also ended
without an answer, after 574 s. This session tried three more settings of
the same one-step proof on copies of its folder:

==============================================  ============================================
Setting                                         Result
==============================================  ============================================
the reset named (``rst_n`` low for 3 cycles)    stopped undecided at 360 s, once the two
                                                proofs below had passed
both designs compared from after that reset     stopped undecided at 360 s, likewise
registers paired one to one by name             no answer at once: the 23 spare flops have no
                                                partner
==============================================  ============================================

A real fault can also end without an answer, so the change's own logic was
evaluated first. ``scripts/b0_next_state.py`` reads the final netlist with
each library cell's Liberty function and evaluates the D input of every
register that the change reaches (``held_keep``, ``update_valid``,
``claim_release``, ``s3_keep``, ``s3_write``, ``s3_complete``,
``err_op_mismatch`` and the error register) on 4,096 random states of the
registers, the RAM word and the inputs, against the patched RTL's
expressions::

  b0_next_state: held_keep                        D net u_match._1413_       differs in 0 of 4096 states
  b0_next_state: update_valid                     D net u_match._1420_       differs in 0 of 4096 states
  ...
  b0_next_state: PASS, 8 next-state functions equal revision b0's on 4096 random states

With A0's expressions it failed on the same netlist (4 of 7 differ), it
passed on A0's final netlist with A0's expressions, and it failed on a copy
of B0's netlist with the keep multiplexer's ``A2`` moved from
``b0_keep_if_tag`` to ``b0_slot_held`` (3 of 8 differ). It is a diagnostic,
not a proof: every register is free there, so states that no run reaches
count too, and it reads only the cones named.

``make b0-equiv-slice`` now proves the slice in two steps, each in a
folder of its own: the patched RTL against B0's own synthesis with that
synthesis's stages as hints, then that synthesis against the final
netlist, gate against gate (commits 38dd534 and ee50fd9). Each proof
claims that every power-up of its netlist acts as one of its golden's, with
``scan_en`` held low, so the two together claim it of the final netlist
and the RTL. On run 80:

=====================================  ========  ======  =================
Proof                                  Verdict   Time    Compared
=====================================  ========  ======  =================
patched RTL against B0's synthesis     equal     7.6 s   658 outputs,
                                                         1,312 RAM pins
B0's synthesis against run 80          equal     20.7 s  658 outputs,
                                                         1,312 RAM pins
=====================================  ========  ======  =================

The second proof on the copy with the keep multiplexer's input moved
ended not equal, at the match RAM's write enable, in 30.6 s. The log lines
are in the tools' excerpts.

The top's setup
---------------

Sign-off's slack check on run 79 (``signoff run --only slack``, 267 s) read
the top at +14.1 ps of setup and +7.8 ps of hold, as the flow's routed
report did. The ECO stage on the routed top had aimed at 15 ps: its repair
took the worst path from -2.2 ps to an estimate of +14.7 ps with 9 cells
resized, and said that it could not repair all ends, at
``g_ingress[0].u_channel.input_payload[144]``, an ingress register behind a
top input. The extraction behind it read +14.1 ps.

Run 82 is the same top laid out again in a folder of its own with
``ECO_SETUP_MARGIN = 20``. Every stage before the ECO gave the same
figures (the ECO's starting slacks were equal to the last digit), and the
ECO resized 21 cells, to +19.9 ps in its estimate and +18.6 ps in the
routed report, with hold unchanged at +6.2 ps at SS and +7.8 ps at FF and no
change in area at 0.1 um2. The top's ``ECO_SETUP_MARGIN`` is now 20 ps
(commit c094ea0), and run 84 is that top in the project's build folder.

Area
----

Both levels stay over 1% above release 1.2 (5,822.5 and 13,152.3 um2).

Run 83 gave the slice's setup slack above the 5 ps margin back to area:
a ``repair_timing -recover_power 50`` behind setup repair, in the tree
repair stage, on a copy of run 78's folder. It changed 3,545 cells, mostly in
threshold voltage, and took the design's area from 8,304 to 8,298 um2 (6 um2,
0.1%) while the setup slack after repair fell from 19.2 to 16.6 ps in its
estimate. The run was stopped there and the step was not kept. Record r21 gives the earlier attempts: 10 ps of output
budget margin (run 60) left the slice's area within 9 um2, and the causes
by kind of cell (repair, the tree, the 18 RAM gates).

The top's cells are its own logic and its hold buffers. On the release
run's build, `make hold-table` mapped 10,189 hold buffers at the top, where
release 1.2's hold table counts 7,554, about 2,600 more. At their mean area
in the top (0.068 um2, most of them `HB1xp67`) that is about 178 um2 of the
top's 255 um2 rise, more than the 123 um2 by which it exceeds 1%. Where the
new ones sit is the hold table's to say, and that table had not ended when
this record was written.

Hand-off constraints on the candidate
-------------------------------------

``make handoff-sdc-check`` on runs 78, 84, 80 and 85 (commit c094ea0) timed
each revision, level, mode and corner from the hand-off folder with the
level's own constraints and with the hand-off SDC, on the hand-off netlist
and SPEF, and passed. The worst slacks of the functional sessions, which
every pair gave equal to the last digit::

  check_handoff_timing: 16 pairs of sessions, tolerance 1 ps
  session                            figure                   design     hand-off    change
  A0_reduce_slice_func_slow          setup_ps                 23.360       23.360     0.000  ok
  A0_reduce_slice_func_fast          hold_ps                   9.777        9.777     0.000  ok
  A0_reduce_engine_func_slow         setup_ps                 17.887       17.887     0.000  ok
  A0_reduce_engine_func_fast         hold_ps                   7.821        7.821     0.000  ok
  B0_reduce_slice_func_slow          setup_ps                 23.360       23.360     0.000  ok
  B0_reduce_slice_func_fast          hold_ps                   9.777        9.777     0.000  ok
  B0_reduce_engine_func_slow         setup_ps                 17.206       17.206     0.000  ok
  B0_reduce_engine_func_fast         hold_ps                   7.821        7.821     0.000  ok
  check_handoff_timing: PASS, 0 failures

The shift sessions and the port figures (input and output setup and hold)
agreed the same way. The top's setup of +17.9 ps here is the plain timer's
with the slices' Liberty views, as the hand-off reads them.

Figures recorded before the release run
---------------------------------------

A release run compares each configuration's figures with
``runs/signoff.csv`` within 2% and may not write them, and release 1.3's
power, slack, area and wire length had moved. The candidate's figures were
therefore written by runs of sign-off's own, one configuration at a time,
on runs 78, 84, 80 and 85 in the project's build folder (commit c094ea0):

==================  ==========================================================  =====================
Configuration       Run                                                         Verdict
==================  ==========================================================  =====================
reduce_slice        whole sign-off with ``--record``, without the release bars  SIGNOFF PASS, 28
                                                                                checks
reduce_slice_b0     whole sign-off with ``--record``, without the release bars  SIGNOFF PASS, 29
                                                                                checks
reduce_engine       ``--only size,placement,routing,power,slack --record``,     partial, 5 passed
                    then ``--only power --record`` behind the slice's whole
                    run
reduce_engine_b0    the same, behind B0's slice's whole run                     partial, 5 passed
==================  ==========================================================  =====================

A top's power counts each slice with the power of the slice's own sign-off
run, and only where that run passed on the same layout. The first partial
runs of the tops read the slice's whole run on run 74 (a different layout)
and, for B0, a copy of the report of B0's slice's partial run, and wrote the
tops' own cells alone (25.56 mW). The copy was removed before B0's slice's
whole run. The tops' power was written again once
each slice's whole run had passed: 248.51 mW for the top and 248.53 mW for B0's.

The slices' whole runs gave::

  figures: ... synth_cells=30970 ... cell_area_um2=5896.7 wire_length_um=2.7537e+05 power_mw=37.157 period_ns=0.833
           setup_slack_ns=0.02336 hold_slack_ns=0.009777 timed_endpoints=44509 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS reduce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=30962 ... cell_area_um2=5896.7 wire_length_um=2.758e+05 power_mw=37.161 period_ns=0.833
           setup_slack_ns=0.02336 hold_slack_ns=0.009777 timed_endpoints=44516 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS reduce_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both slices' static drop was 0.486% of the supply on VSS and 0.405% on VDD,
against the slice's share of 0.85% (0.550% on run 74, 0.838% on VSS and 0.830%
on VDD in release 1.2), at 72.5% routed
utilization. Coverage was 100% of lines and 99.3% of branches, and every
mutant was caught. The tops' figures::

  figures: synth_cells=52816 die_area_um2=1.3408e+05 core_area_um2=1.325e+05 cell_area_um2=13407 wire_length_um=1.2885e+06
           power_mw=25.564 period_ns=0.833 setup_slack_ns=0.018719 hold_slack_ns=0.007821         (reduce_engine)
  figures: synth_cells=52934 ... setup_slack_ns=0.018852 hold_slack_ns=0.007821                      (reduce_engine_b0)
  figures: power_mw=248.51                                                                           (reduce_engine)
  figures: power_mw=248.53                                                                           (reduce_engine_b0)

CI
--

``bash .ci/run`` on a clean clone of commit 29349a9 with an empty HOME
ended ``25 passed, 0 failed, 0 not run, in 1710 s`` (28 min 30 s), while the
release run below built its layouts and signed off the A0 slice beside it.
Steps by time, with their span from CI's start:

==================  ======  ==============  ==================  ======  ==============
Step                Time    Span            Step                Time    Span
==================  ======  ==============  ==================  ======  ==============
route-engine        623 s   569 to 1192 s   b0-slice            109 s   612 to 721 s
function-engine     612 s   0 to 612 s      early-slice         102 s   387 to 489 s
function-engine-b0  523 s   693 to 1216 s   check-engine        70 s    1420 to 1490 s
function-slice      387 s   0 to 387 s      scan-engine         54 s    1465 to 1519 s
route-slice         355 s   0 to 355 s      b0-equiv-slice      48 s    736 to 784 s
function-slice-b0   338 s   355 to 693 s    b0-check-slice      38 s    784 to 822 s
b0-engine           292 s   1192 to 1484 s  slack               35 s    1484 to 1519 s
early-engine        273 s   1192 to 1465 s  scan-slice          23 s    489 to 512 s
b0-equiv-engine     220 s   1490 to 1710 s  check-slice         20 s    529 to 549 s
equiv-engine        204 s   1216 to 1420 s  equiv-slice         17 s    512 to 529 s
b0-check-engine     140 s   1519 to 1659 s  lane-bench          12 s    549 to 561 s
                                            model-tests, ram-   8 s     561 to 569 s
                                            gate, b0-rtl
==================  ======  ==============  ==================  ======  ==============

``b0-equiv-slice`` took 48 s where its one-step proof had taken 583 s to
no answer. The top's layout waited 214 s for a free slot after the slice's
and took 623 s beside the release run's layouts, against 636 s in record
r21's run, so the chain from the slice's layout to B0's top's proof ended at
1,710 s, 73 s later than there.

Release run at 2fcffeb
----------------------

``make -j4 signoff SIGNOFF_RELEASE=1`` ran in a fresh clone of commit
``2fcffeb`` with an empty build folder, from 03:28 UTC. It builds both
levels and both revisions to GDS, signs off the four configurations one
after another with the release bars, and then runs the project's checks.
It ended ``signoff: 0 parts failed`` at 06:50 UTC, after 3 h 22 min. All
four configurations signed off, and every project check passed: flat timing
of both revisions with every input minimum and output budget, the clock
checks, the IR share (VDD 1.129%, VSS 1.077% in each revision), the routed
floorplan, spare and Vt checks, the scan shift of every chain (4 and 29, both
revisions), the five equivalence proofs (A0's slice and top, B0's slice in
its two steps, B0's top), and B0's layout XOR and spare count at both levels,
whose bad inputs failed as they should::

  SIGNOFF PASS reduce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS reduce_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone has no lock to compare, so ``lock`` was not applicable there; the
project's own build compares it. The ``record`` check of each found the
figures that ``runs/signoff.csv`` holds at ``2fcffeb`` (19 items at each
top)::

  figures: ... cell_area_um2=13407 wire_length_um=1.2885e+06 power_mw=248.51 period_ns=0.833
           setup_slack_ns=0.018719 hold_slack_ns=0.007821 timed_endpoints=1.112e+05 exceptions=17 ...

Sign-off's figures of the release, against release 1.2's:

======================================  =================  =================
Figure                                  Release 1.2        Release 1.3
======================================  =================  =================
Slice power                             83.65 mW           37.16 mW
Top power, with six slices              526.7 mW           248.5 mW
Slice setup and hold, worst corner      +18.8 and +8.3 ps  +23.4 and +9.8 ps
Top setup and hold, worst corner        +4.8 and +7.3 ps   +18.7 and +7.8 ps
Slice and top cell area                 5,822.5 and        5,896.7 and
                                        13,152.3 um2       13,407.1 um2
Slice static drop, worst rail           0.838% (VSS)       0.486% (VSS)
Top static drop, worst rail             1.630% (VDD)       0.724% (VDD)
======================================  =================  =================

The release run's slice caught 29 of 30 mutants (96.7%) and covered 100% of
lines and 99.3% of branches; the top caught every mutant and covered 100%
and 99.7%. B0's top read +18.9 ps of setup, +7.8 ps of hold and 248.53 mW.
The static drop of the release run's levels, added by rail with
``scripts/check_ir_share.py`` by hand on its reports while its checks ran,
is 1.129% on VDD and 1.077% on VSS in A0 and 1.129% and 1.077% in B0
(2.460% and 2.152% in release 1.2).
