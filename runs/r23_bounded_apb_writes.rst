Bounded APB writes: slot releases held in the dispatch arbiters
===============================================================

A ``SLOT_RELEASE`` write held ``apb_pready`` low until a dispatch arbiter had
sent the release on its slice's link, and an arbiter sent it only between
chunks and with a credit. A chunk that idled between its beats, or a slice
that had stopped taking words behind a full egress port, therefore held the
APB bus for as long as the traffic stood still, and the command path, which
holds one command at a time, held every later ``GROUP_CTRL`` and
``SLOT_RELEASE`` behind it. This record gives the repair, its test, the
layouts built on it (runs 86 to 91 of ``runs/runs.rst``), their sign-off and
what stays open.

Repair
------

Each dispatch arbiter now keeps a bit for each of its slice's 64 slots with
a release waiting, and a flag that any bit is set. The command path holds
the release for one cycle, and at the next edge the arbiter sets its bit and
the command path raises its acknowledge, as for a table write. The arbiter
sends the lowest waiting slot at the next boundary between chunks when it
has a credit, ahead of any new chunk, and clears its bit. A new release of a slot wins over the send of the
same slot in one cycle, and two releases of one slot with no chunk between
them act as one. The register bank is clock gated on a release, a send or
the reset. The flag is a register of its own, so the arbiter's chunk start,
which the ingress channels see, keeps the depth of logic that it had.

``GROUP_CTRL`` and ``SLOT_RELEASE`` accesses now last five or six ``pclk``
cycles, setup phase included, whatever the traffic: one cycle to start the
request, its two synchronizer stages and three ``clk`` cycles on the core
side, which end within one ``pclk`` cycle, the acknowledge's two stages and
the cycle that raises ``apb_pready``. The sixth cycle is taken by an access
that starts while the previous command's acknowledge is still falling.

Test
----

``make apb-wait-test`` (``tests/apb_wait/``) runs both of the failing inputs
in each revision, A0 from ``rtl/`` and B0 from the patched copy. Input 1
idles two chunks after beats 1 and 0 on two channels, and input 2 fills port
0's FIFO, two slices' result FIFOs and their input buffers with egress port
0 not ready. In each state it writes releases to the held slices (two to
one slice, and to different slots), table writes and an ``ERR_STATUS``
read, and fails any access over six ``pclk`` cycles. It then ends each stall
and checks at the ports that the idled chunks completed before their
releases took effect, that a chunk sent after each release found its slot
free, and that every result came out whole and in order.

On the commit before the repair (46cd197) it failed in both revisions::

  A0: FAIL input 1: SLOT_RELEASE slice 2 slot 2: no apb_pready within 100 pclk cycles; ending the stall (clk cycle 1912)
  A0: input 1: FAIL, 1 checks failed, longest of 20 APB accesses 104 pclk cycles (bound 6)
  A0: FAIL input 2: SLOT_RELEASE slice 4 slot 63: no apb_pready within 100 pclk cycles; ending the stall (clk cycle 7428)
  A0: input 2: FAIL, 1 checks failed, longest of 81 APB accesses 105 pclk cycles (bound 6)
  B0: input 1: FAIL, 1 checks failed, longest of 20 APB accesses 104 pclk cycles (bound 6)
  B0: input 2: FAIL, 1 checks failed, longest of 81 APB accesses 105 pclk cycles (bound 6)
  apb wait test: A0 FAIL, B0 FAIL

With the repair it passes in both revisions in about 4 s::

  input 1: SLOT_RELEASE slice 2 slot 2: 5 pclk cycles
  input 1: SLOT_RELEASE slice 2 slot 3: 6 pclk cycles
  input 1: idled chunks and child 1: 0 results at port 0, 0 expected
  input 1: child 0 again: 4 results at port 0, 4 expected
  input 2: SLOT_RELEASE slice 4 slot 63: 5 pclk cycles
  input 2: port 0 drained: 32 results at port 0, 32 expected
  input 2: PASS, 0 checks failed, longest of 81 APB accesses 6 pclk cycles (bound 6)
  apb wait test: A0 PASS, B0 PASS

Three copies of the repaired arbiter with one fault each failed the test:
a chunk allowed to start while a release waits (14 checks failed), a
release sent inside a chunk (4 failed), and every release set on slot 0
(14 failed). The top-level development bench (``tests/top``) passed from
the zero and three random start states.

The test leaves out releases across a core or APB reset, a release with
``SLICE`` over 5, releases among aborts and short chunks, other phases
between the clocks than the one it starts from, and FP32 and BF16 data. It
sees a split chunk only through results, so a release of another slot sent
inside a chunk would pass it if the slice took it correctly. At start-up it
holds ``scan_en`` high for 20 ``clk`` cycles, because the RAM wrappers'
clock gate assertions fail on the gates' unknown enables at the first two
edges, and a full core reset follows.

The locked testbench
--------------------

The engine testbench, which sign-off runs at both levels and whose text is
locked, checks that a release written while a chunk idles ends after that
chunk's last beat (``check_gap_write``, in the ``errors`` run). The interface
specification now has it end within six ``pclk`` cycles, so that check
fails on each of its nine writes, in both revisions::

  [16777.236 ns] release after beat 1, 3 children
  ingress2 idle after beat 1 of its chunk
  ERROR 16867.236 ns: write to 0x020 ended before the last beat of the chunk on ingress2 was taken
  ...
  123 results checked, 1150 ingress beats, 492 egress beats, 271 APB accesses, 27740 clk cycles
  BENCH FAIL

The run reports no other error, and its 123 results were checked against
the model. Coverage and mutants need every run of the bench to pass, and
the netlists' simulations run it too, so those checks are open at both
levels in both revisions. ``signoff/pending`` lists the four rows, which
cover the four configurations.

Layout
------

The first top with the repair (run 87) routed at +8.5 ps of setup at SS,
against the top's target of +15 ps. The routed ECO had repaired setup to
its estimate of +10.6 ps and could go no further. The one end under +20 ps
was an ingress header bit, and the six under +20 ps after it were ingress
inputs too, each behind three to five hold buffers that left 55 to 68 ps of
hold slack at FF::

  375.0 1038.2 v input external delay
   84.6 1133.6 v hold24594/Y (HB3xp67_ASAP7_75t_R)
   81.8 1215.4 v hold24595/Y (HB3xp67_ASAP7_75t_R)
   89.0 1304.4 v hold24596/Y (HB3xp67_ASAP7_75t_R)
   67.4 1371.8 v hold30625/Y (HB2xp67_ASAP7_75t_R)
                  8.5   slack (MET)                    (slow, setup)
                 61.1   slack (MET)                    (fast, hold)

The routed ECO now takes hold buffers off the paths under its setup margin
first, one at a time, where the buffer's delay leaves hold its 4 ps margin
and 5 ps for the rerouted wire at both corners (``ECO_UNPAD``, top only).
On the same routed database it took off seven buffers, added none in its
hold repair, and the extraction behind it read +20.2 ps (run 88).

Flat timing of run 88 met setup and hold, but one slice input arrived
under the slice's minimum input delay, which the slice's sign-off assumes::

  FAIL fast u_slice1/ft_in_data[115] (feedthrough): 28.766 ps, under the budget of 29 ps of line 56, launched by u_slice0/u_completion.out_payload[115]$_DFF_P_

In the top's own timing the pin had 19.2 ps of hold at FF, with slice 0's
clock pin 33 ps ahead of slice 1's, so the top's hold repair had no reason
to pad it. The routed ECO now puts a hold buffer in front of each slice
input that ``ECO_PAD_PINS`` names, and the top names this one (run 89). The
least feedthrough arrival is then 29.692 ps, at bit 50, against the budget
of 29 ps.

==========================  =========  =========  =========
Figure                      Run 87     Run 88     Run 89
==========================  =========  =========  =========
Setup at SS (flow)          +8.5 ps    +20.2 ps   +20.2 ps
Hold at FF (flow)           +8.9 ps    +8.9 ps    +8.9 ps
Hold buffers taken off      0          7          7
Slice inputs padded         0          0          1
Least feedthrough arrival   n/a        28.8 ps    29.7 ps
Top cell area               13,501.6   13,501.0   13,501.1
==========================  =========  =========  =========

The slice's ECO stage ran again with the new steps off and wrote the same
database. B0's slice (run 90) used 19 spare gates and a flop, as before,
and B0's top (run 91) used 10, with the flow's extraction reading its
setup at +20.2 ps and hold at +8.9 ps.

Sign-off
--------

``signoff run signoff/NAME.toml --record -j 10`` on each configuration, one
after another, slices first, on runs 86 and 89 to 91::

  SIGNOFF OPEN reduce_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN reduce_slice_b0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN reduce_engine (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=55126 ... cell_area_um2=13501 wire_length_um=1.3246e+06 power_mw=248.44 period_ns=0.833
           setup_slack_ns=0.020126 hold_slack_ns=0.00892 timed_endpoints=1.1317e+05 exceptions=17 excepted_endpoints=366
  SIGNOFF OPEN reduce_engine_b0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults, record
  figures: ... synth_cells=55268 ... power_mw=248.47 period_ns=0.833 setup_slack_ns=0.01972 hold_slack_ns=0.008919

Every open item is one of the four rows of ``signoff/pending`` or, for the
tops' ``levels``, the slices' open verdicts. The slices' figures equal
release 1.3's in ``runs/signoff.csv``, so the record did not change there.
The tops' figures replaced release 1.3's, which record r22 keeps. A first
run of the A0 slice, started before the netlists' rows were listed, ended
SIGNOFF FAIL on ``gatesim`` for the same ``errors`` run, and a run of the
B0 slice behind it was stopped and run again with the rows.

The tops against release 1.3's, from the sign-off record:

=================================  ===================  ===================
Figure                             Release 1.3          Head
=================================  ===================  ===================
Setup at SS, top and B0's top      +18.7 and +18.9 ps   +20.1 and +19.7 ps
Hold, top and B0's top             +7.8 and +7.8 ps     +8.9 and +8.9 ps
Power, top with six slices         248.5 mW             248.4 mW
Cell area, top                     13,407.1 um2         13,501.1 um2
Synthesized cells, top             52,816               55,126
=================================  ===================  ===================

Static drops by rail, from the sign-off reports:

==========  ======  ======
Level       VDD     VSS
==========  ======  ======
Slice       0.405%  0.486%
Top         0.724%  0.636%
==========  ======  ======

Project checks
--------------

The project checks of ``make signoff``, one after another at four threads
beside the sign-off runs, on runs 86 and 89 to 91:

====================================  ======  ===============================================================
Check                                 Result  Figures
====================================  ======  ===============================================================
``make flat-timing``                  PASS    setup +20.0 ps at SS, hold +8.9 ps at FF and +19.1 ps at SS;
                                              least feedthrough arrival 29.692 ps against 29 ps
``make flat-timing-b0``               PASS    setup +20.9 ps, hold +8.9 ps at FF and +20.0 ps at SS
``make check-clocks``, ``-b0``        PASS    RAM lead 54.9 to 61.9 ps at SS
``make check-ir-share``, ``-b0``      PASS    VDD 1.129%, VSS 1.123%, both revisions
``make check-routed``, ``-b0``        PASS    spares 0.61% of the slice's area and 1.87% of the top's (1.86%
                                              in B0), SLVT 8.4% and 10.1% of the cells
``make b0-check-slice``               PASS    XOR clean below M1, 19 spare gates and 1 flop
``make b0-check-engine``              PASS    XOR clean below M1, 10 spare gates; both bad inputs failed
``make scan-slice``, ``scan-engine``  PASS    every chain shifts, both revisions
``make equiv-slice``, ``-engine``     PASS    equivalent
``make b0-equiv-slice``, ``-engine``  PASS    equivalent, the slice in its two steps
``make apb-wait-test``                PASS    longest access 6 ``pclk`` cycles in both revisions
====================================  ======  ===============================================================

The checks of the slices ran while the top was run 88, and those of the top
and of B0's top on run 89. Run 88's flat timing is the one that failed on
the feedthrough input above.

CI
--

``bash .ci/run`` on a clean clone of commit ea689c7 with an empty HOME
ended ``26 passed, 0 failed, 0 not run, in 1242 s`` (20 min 42 s), beside
the A0 top's sign-off. The engine's function steps took 261 s and 165 s,
where release 1.3's took 612 s and 523 s, because coverage and mutants stop
at the failing ``errors`` run. A first start of it with a cleared
environment was stopped within a minute, and only the second is reported.

Not run
-------

No release run (``make signoff SIGNOFF_RELEASE=1``) was made, since the
configurations are open.

Hand-off constraints
--------------------

``make handoff-sdc-check`` on the same build passed all 16 pairs of
sessions (both revisions, both levels, both modes, SS and FF), with every
one of the 96 compared slacks equal to the 0.001 ps printed. The functional
worst slacks, in ps:

========  =============  ======  =======  =======
Revision  Level          Corner  Setup    Hold
========  =============  ======  =======  =======
A0        reduce_slice   SS      23.360   12.418
A0        reduce_slice   FF      163.639  9.777
A0        reduce_engine  SS      20.118   19.082
A0        reduce_engine  FF      191.500  8.920
B0        reduce_slice   SS      23.360   12.231
B0        reduce_slice   FF      164.331  9.777
B0        reduce_engine  SS      20.941   19.944
B0        reduce_engine  FF      191.586  8.919
========  =============  ======  =======  =======

Hold table
----------

``make hold-table`` on the same build wrote ``runs/hold_table_759893d.rst``
in 1,127 s. It maps 6,137 hold buffers at the top (release 1.2: 7,554), 3,240
of them on paths from the input ports, 2,064 on scan links and 833 on the
rest, and 2,542 in each slice. The top's logs name 6,144 inserted, the 7 more
being those that the routed ECO took off. The pad in front of slice 1's
feedthrough input is not named as a hold buffer, so the table counts it
among the 5 delay cells on hold buffer masters, where the README's count of
6,138 hold buffers takes it in.
