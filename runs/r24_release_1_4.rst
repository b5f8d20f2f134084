Release 1.4: the locked bench's gap writes and the release run
===============================================================

The layouts of the bounded APB writes (runs 86 and 89 to 91 of
``runs/runs.rst``, commit 759893d) ended SIGNOFF OPEN in every configuration,
because the locked engine testbench's ``errors`` run required a
``SLOT_RELEASE`` written while a chunk idles to end after that chunk's last
beat (record of the bounded APB writes). The locked testbench now checks
such a write against the interface specification: it must last at most six
``pclk`` cycles, setup phase included, and end while the chunk still idles.
The results that follow still show that the release took effect after the
chunk's beat 3. This record gives the sign-off of the same layouts with that
testbench, and the release run.

Changes
-------

The locked ``tb/reduce_engine_tb.sv`` and ``tb/gen_cases.py`` were copied
into the repository (commit 8d65e0d). The case generator changed in one
docstring, and ``python3 tb/gen_cases.py`` in a copy of the tree wrote every
file of ``tests/cases`` byte for byte as committed. B0's bench patch lost the
context of its hunk beside the bench's constants, so only that context was
refreshed (the two lines above the case folder's block, and the case path's
hunk 17 lines up). It applies with ``-F0`` and no offset. The four rows of
``signoff/pending`` were removed, since nothing fails under them.

The interface specification's sentence on a release written while a chunk
idles now says that the release takes effect before that chunk or after its
beat 3, never inside it (commit b76b13a). A chunk whose beat 0 waits in
ingress behind another chunk on the slice's link starts after the release.

Sign-off of the project build
-----------------------------

The project's build folder held runs 86 and 89 to 91, and every stage of
both levels and revisions found its inputs unchanged. Only B0's patched
sources were copied and patched again. Each configuration's whole sign-off
ran with ``--record -j 7``, one after another:

================  ==============================================  ===========
Configuration     Verdict                                         Time
================  ==============================================  ===========
reduce_slice      SIGNOFF PASS, 28 passed                         14 min 48 s
reduce_slice_b0   SIGNOFF PASS, 29 passed                         14 min 31 s
reduce_engine     SIGNOFF PASS, 29 passed, ``levels`` included    49 min 8 s
reduce_engine_b0  SIGNOFF PASS, 30 passed, ``levels`` and         46 min 42 s
                  ``frozen`` included
================  ==============================================  ===========

Each top's ``levels`` check read its slices' passing report of the same
layout. The ``record`` check wrote the same figures that ``runs/signoff.csv``
already held, so the file did not change. In each configuration the
``errors`` run passed with all its results checked (123 in A0, 122 in B0),
and each of its nine writes made in a gap took 5 ``pclk`` cycles. A0's
slice::

  write to 0x020 took 5 pclk cycles while ingress2 idled in a chunk
  123 results checked, 1150 ingress beats, 492 egress beats, 271 APB accesses, 27740 clk cycles
  BENCH PASS

The eight ``errors`` runs of the netlists in each configuration (synthesized
and final, each with registers starting at ones and at three seeds) gave
5 cycles for each of their 72 gap writes. Coverage and mutants, which the
pending rows had left unjudged:

================  ===========  ==========  =================================
Configuration     Lines        Branches    Mutants caught
================  ===========  ==========  =================================
reduce_slice      100%         99.3%       30 of 30 (96.7% by the design's
                                           own bench alone)
reduce_slice_b0   100%         99.3%       30 of 30 (100% by its own bench)
reduce_engine     100%         99.7%       30 of 30
reduce_engine_b0  100%         99.7%       30 of 30
================  ===========  ==========  =================================

The branch left uncovered in each slice is the ``else`` at line 120 of
``rtl/slice/slice_input_buffer.sv``, as in release 1.3.

Release run at b76b13a
----------------------

``make -j4 signoff SIGNOFF_RELEASE=1`` ran in a fresh clone of commit
``b76b13a`` with an empty build folder. Its layouts were built first in the
same clone by the targets that ``signoff`` depends on (``make -j4
route-engine b0-engine b0-synth-slice b0-synth-engine``, 14 min from 18:15
UTC), beside the project's slice sign-off. The sign-off target then found
every stage's inputs unchanged and ran from 20:21 to 22:24 UTC (2 h 3 min),
after the project's last sign-off had ended. The clone's ``final.def`` and
``final.v`` of both levels in both revisions have the same checksums as
runs 86 and 89 to 91 in the project's build. It signed off the four
configurations with the release bars and ran every project check::

  SIGNOFF PASS reduce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS reduce_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
  signoff: 0 parts failed

The clone has no lock to compare, so ``lock`` was not applicable there. The
project's own runs above compared it. Each ``record`` check found the
figures that ``runs/signoff.csv`` holds at ``b76b13a`` (17 items at each
slice, 19 at each top)::

  figures: ... cell_area_um2=13501 wire_length_um=1.3246e+06 power_mw=248.44 period_ns=0.833
           setup_slack_ns=0.020126 hold_slack_ns=0.00892 timed_endpoints=1.1317e+05 exceptions=17 ...

The project checks passed in both revisions: flat timing with every input
minimum and output budget, the clock checks, the IR share, the routed
floorplan, spare and Vt checks, the scan shift of every chain (4 and 29),
the five equivalence proofs, and B0's layout XOR and spare count at both
levels, whose bad inputs failed as they should. Some of their lines::

  port_budgets: feedthrough: least 29.692 ps at fast u_slice1/ft_in_data[50], budget 29 ps
  flat timing: PASS, 0 failures, 0 pending
  pass VDD over all levels: 1.129% (at most 2.5%)
  pass VSS over all levels: 1.123% (at most 2.5%)
  spare use: spare gates taken 19 (limit 30), spare flops taken 1
  spare use: spare gates taken 10 (limit 30), spare flops taken 0

Sign-off's figures of release 1.4 against release 1.3:

======================================  =================  =================
Figure                                  Release 1.3        Release 1.4
======================================  =================  =================
Slice power                             37.16 mW           37.16 mW
Top power, with six slices              248.5 mW           248.4 mW
Slice setup and hold, worst corner      +23.4 and +9.8 ps  +23.4 and +9.8 ps
Top setup and hold, worst corner        +18.7 and +7.8 ps  +20.1 and +8.9 ps
B0 top setup and hold, worst corner     +18.9 and +7.8 ps  +19.7 and +8.9 ps
Slice and top cell area                 5,896.7 and        5,896.7 and
                                        13,407.1 um2       13,501.1 um2
Top static drop, VDD and VSS            0.724% and 0.591%  0.724% and 0.636%
======================================  =================  =================

CI
--

``bash .ci/run`` on a clean clone of commit b76b13a with an empty HOME ended
``26 passed, 0 failed, 0 not run, in 1591 s`` (26 min 31 s), beside the B0
slice's and the A0 top's sign-off. CI now runs coverage and mutants through
every bench run, which the failing ``errors`` run had cut short at the
previous measurement (1,242 s). The longest steps:

==================  ======  ==============
Step                Time    Span
==================  ======  ==============
function-engine     660 s   0 to 660 s
route-engine        612 s   523 to 1135 s
function-engine-b0  600 s   670 to 1270 s
function-slice      358 s   1 to 359 s
route-slice         352 s   0 to 352 s
function-slice-b0   318 s   352 to 670 s
b0-equiv-engine     166 s   1425 to 1591 s
==================  ======  ==============

Not run or not checked
----------------------

No layout was run, since every check passed on the layouts of record r23.
``make handoff-sdc-check`` and ``make hold-table`` were not run again, because
the layouts are those of record r23, where both were made. The project's
build streamed its GDS again in the new checkout, because that stage follows
the date of its script rather than its content. Cell area stays over 1% above
release 1.2's at both levels.
