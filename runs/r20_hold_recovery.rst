Hold buffers of release 1.2
===========================

Release 1.1 carries 60,334 hold buffers in the engine's 336,400 routed
cells: 6,537 in each slice and 21,112 at the top (record of hold buffers by
path). Scan shift links carry 4,322 of the slice's and 18,433 of the top's,
and input ports 1,839 and 2,373. This record measures what a fix can gain,
gives the plan as it was reviewed, and records the runs that decided the
changes of release 1.2.

The best case of a scan link
----------------------------

A chain link is a wire from one flop's QN to the next flop's SI. Its best
case is two flops on the same leaf of the tree, where launch and capture
share the whole tree but the leaf net. ``scripts/link_slack.tcl`` (``make
link-slack``) measures it on a routed level. For every leaf with two or more
chain flops, it wires the first flop's QN straight to its nearest
neighbour's SI, and times the links on placement-estimated wires in the shift
mode's constraints, one corner a session. The slack then holds the SI hold
time, the 8 ps hold uncertainty and the 5% derates, with the timer's credit
for the shared part of the tree. On release 1.1's routed levels:

=====  =====  ======  ========  ===========  ========
Level  Links  Corner  Min (ps)  Median (ps)  Max (ps)
=====  =====  ======  ========  ===========  ========
slice  384    FF      +14.0     +27.2        +61.0
slice  384    SS      +33.7     +71.9        +130.8
top    1353   FF      +10.6     +28.1        +68.1
top    1353   SS      +27.1     +74.7        +142.4
=====  =====  ======  ========  ===========  ========

The slice's worst link at FF, between two SLVT flops of lane 5::

  28.83  173.07 v g_lane[5].u_lane.addend_left_2[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   0.15  173.23 v g_lane[5].u_lane.carry_lower_2$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_SL)
   8.00  177.08   clock uncertainty
 -24.74  152.34   clock reconvergence pessimism
   6.85  159.19   library hold time
          14.04   slack (MET)

Clock-to-QN at FF is 29 to 42 ps with the early derate, the SI hold time
about 7 ps, and the leaf's own wire adds under 0.5 ps of skew. Every
same-leaf link meets hold above the repair margins at both corners (10 ps in
the slice, 3 ps at the top), so ordering the chains by leaf can remove the
scan buffers without a change of margin. The table rests on placement
estimates alone. Routed extraction reads the top's hold at FF up to 8 ps
lower than its global routes did, so a same-leaf link near the table's
minimum can still need the ECO (review row H4). Links that cross from one
leaf to another keep the skew between the leaves.

Plan
----

Scan chains. The stitch after global placement keeps each chain's flops,
its length, its clock and its ports. A new stage after the clock tree
(``11_scan_order``, ``flow/scan_order.tcl``) orders each chain's flops again
by the net on their clock pin. The leaves go up the west half of the chain's
strip and down the east half, in bands of 20 rows by their flops' centroid,
so that the chain still starts and ends near the south edge. Inside a leaf
the order enters at the flop nearest the last one placed, leaves at the flop
nearest the next leaf, and takes the nearest flop in between, with segments
exchanged while that shortens the path. The first buffer on the way to
scan_out moves beside the new last flop.

Slice input ports. Every slice input but the scan ports is driven by a
register of the top or of another slice, so its minimum input delay can
stand for that register's clock arrival against the slice's mean, its
minimum clock-to-output and the wire, at FF and SS, less a margin. The
budgets are measured by interface on release 1.1's flat timing, set in both
modes of the slice's constraints, and checked on every build's flat timing.

Shift constraints. The flow times the functional and the shift mode with the
files that sign-off reads, each at SS and FF, in one session, and repairs
hold in both. ``flow/scan.sdc`` and the flow's edited copy of the functional
constraints go.

Repair margins. Each stage's hold margin is set from the correlation of its
estimate with sign-off's extraction at both corners, endpoint by endpoint on
one routed netlist, and the last misses are mended on the routed database.

Review
------

The plan was read against the statement of work and the specification
before the runs that decided the release, by a reader who had no part in
it. The slice's first trial stages (11 to 13, run 33) had already run. The
14 findings are rows H1 to H14 of the design review. Those that changed the
flow: H1 (the band setting was missing), H7 and H8 (sign-off's port entries
and the shift constraints must carry the budgets too), H9 (only register
outputs get a budget, scan ports keep 0), H11 (the slice's ECO keeps 8 ps
for flat timing), H5 (CI checks the chains on the routed DEF), and H13,
which showed record r19 wrong on ``scan_en`` (below).

What was measured before the runs
---------------------------------

Correlation. ``make hold-correlation`` times each routed level of release
1.1 endpoint by endpoint at FF and SS in both modes, on placement estimates,
on global-route estimates and on sign-off's extraction. The extraction
reproduces sign-off's worst hold in all eight sessions (slice FF +4.6 ps
against +4.5 ps, top FF +4.6 ps against +4.6 ps). Estimate less extraction
at FF, on the ends that sign-off puts under 30 ps (median, 1% and 99%, ps):

=====  ===============  =====  =====================  =====================
Level  Endpoint         Ends   Placement              Global route
=====  ===============  =====  =====================  =====================
slice  SI               7600   +0.3, -4.4, +4.9       +0.3, -5.8, +6.1
slice  D from ports     296    +3.1, -2.5, +24.1      +3.6, -1.6, +18.7
slice  other D          1120   +0.7, -4.5, +7.3       -0.7, -6.4, +10.8
top    SI               16393  +0.5, -4.7, +6.6       +0.6, -6.4, +9.4
top    D from ports     660    +0.9, -4.7, +16.9      +1.2, -9.3, +7.7
top    other D          1680   +2.7, -5.3, +15.0      +0.5, -7.7, +10.4
=====  ===============  =====  =====================  =====================

The global routes read hold within 8 ps of the extraction on 99% of the
slice's near ends. The slice's 15 ps extra on port paths covered an estimate
that is optimistic there by up to 24 ps, which the routed database sees
exactly. The top's 3 ps behind the tree leaves about 20% of its near ends
under the margin on extraction, which its ECO mends on the routed database.

Port budgets. ``scripts/port_budgets.tcl`` timed the release's top flat at FF
and SS and measured every slice input's earliest arrival against its copy's
mean clock arrival. The least values all lay at FF: link 36.3 ps, feedthrough
39.8 ps, ``mc_grant`` 60.6 ps and ``rst_n`` 37.2 ps. Less 10 ps, the budgets
are 26, 29, 50 and 27 ps (specification, section Slice port budgets). The
slice's fast view written with the link's minimum at 0 and at 26 ps came out
byte for byte the same, so the budgets hide nothing from the top (row H10).

Two modes in one session. The release slice timed with both modes' files
at both corners in one session, its routed extraction read for each of the
four scenes, read +19.1, +24.7, +300.6 and +4.6 ps (setup SS, hold SS, setup
FF, hold FF) in the functional mode and the same in the shift mode, equal to
the single-mode sessions of ``logs/routed_func.log`` and
``logs/routed_shift.log`` (row H14).

``scan_en`` into pclk's registers. Record r19 read the shift mode as timing
``scan_en`` against clk's registers alone. That was wrong. Timed in the open
timer with sign-off's shift constraints on release 1.1's top, ``scan_en``
launches by pclk into ``u_regs.u_apb.command_entry[35]`` with 26.6 ps of
slack, through the two hold buffers that the flow put there::

  Startpoint: scan_en (input port clocked by pclk)
   19.3  141.9 v scan_en_port_buffer18166/Y (BUFx4_ASAP7_75t_R)
   23.4  165.2 v hold23999/Y (HB2xp67_ASAP7_75t_R)
   15.1  180.3 v hold41510/Y (HB1xp67_ASAP7_75t_R)
          26.6   slack (MET)

So the 20 buffers were needed under sign-off's own constraints, and
``flow/scan.sdc`` gave the same relation. The shift constraints time
``scan_en`` from both clocks' means into every scan enable; the launch by
pclk into clk's registers, 171 ps ahead of their mean at FF, is met by the
enable's own buffer tree (row H13). Both the flow and sign-off now read the
one file.

Runs
----

All runs were made in one build folder, each from the stage that its change
touched, on the commit given in the table of runs. Hold buffers are the
``hold<N>`` cells of each level's ``final.v``.

Run 33, the slice with the chains ordered by leaf (single mode, old margins),
stopped at global route with one gcell over by a track at (49.0, 63.3) um::

  violation type: Vertical congestion
  comment: capacity:21 usage:22 congestion:1

The chains' links had grown from 10,436 um to 22,769 um (3.7% of the
slice's 332 mm of wire). Inside a leaf, links average 2.8 um against 1.15 um
by place, because a leaf's 20 or so flops spread over a half-perimeter of
25 um (median) among other leaves' flops. An exit flop chosen nearest the
next leaf and segment exchanges shortened them by 2% only. The global route
was given 18% of each layer in place of 20% for the detailed router, which
routed without a violation in every run after.

Run 34 (slice) and 35 (top) ordered the chains alone. The slice's stage
behind the tree inserted 1,898 hold buffers, of which 192 are on SI pins,
against 5,030 before. The top stopped at 9,209 hold buffers in all, with
setup at SS down from +34.9 ps to +6.4 ps. The top's worst setup paths end
at the ingress payload registers, behind the hold buffers of their input
ports (five on ``ingress1_payload[6]``).

Runs 36 and 37 added the two modes and the slice's budgets. The slice kept
1,667 buffers on input paths (2,047 in run 34). Its ports still need them
because a port launches at the reference register's clock with the early
derate and the capture register is clocked late with the late derate, with
no credit for the shared tree, about 15 ps at FF in the slice::

  29.0  167.8 v input external delay
   6.9  174.7 v ft_in_data[104] (in)
  23.9  198.6 v hold4649/Y (HB1xp67_ASAP7_75t_R)
 165.4 ^ u_feedthrough.ft_out_data[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  17.8   slack (MET)

and because the repair kept 25 ps on them.

Run 38 took the slice's margins from the correlation: 8 ps behind the tree
and at global route, no extra on ports, and an ECO on the routed layout for
the ends that miss 8 ps. It also held the drivers of B0's taps as synthesis
made them, because B0's stage stopped on run 36's layout, where repair had
rebuilt the tag compare (``tag_equal driver remap3591 is AO21x2_ASAP7_75t_R,
not an AO22``). The ECO added one buffer. B0's change on run 38 left the
slot loop 108.2 ps, under the 120 ps target, from 173.2 ps in A0.

Run 40 made the slice's repair keep 190 ps on the loop in place of 120 ps,
since the change took 65 to 71 ps of the loop on two layouts. A0's loop then
read 221.5 ps, and B0's 133.5 ps (run 41). But the margin also moved
placement's repair, and the tree on the new placement took 654 buffers in
place of 489. Sign-off put the slice at 83.84 mW against 83.64 mW, with
clock power up from 2.01 mW to 2.17 mW. Run 44 keeps 120 ps in placement and
190 ps behind the tree (``LOOP_MARGIN = 120 190``), so the tree is release
1.1's again: A0's loop reads 203.8 ps and B0's 124.4 ps (run 45).

Run 42, the top on run 40's slice, met setup at SS by +11.5 ps, but its flat
timing in the shift mode missed hold by 80.2 ps at SS and 69.9 ps at FF, all
on ``scan_en`` into the slices' scan enables::

  Startpoint: scan_en (input port clocked by pclk)
  Endpoint: u_slice0/g_lane[6].u_lane.incoming_1[28]$_DFF_P_
   206.4 v u_slice0/scan_en_port_buffer2626/Y (BUFx4_ASAP7_75t_R)
   259.7 v u_slice0/g_lane[6].u_lane.incoming_1[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_SL)
   322.0   clock uncertainty
   -69.9   slack (VIOLATED)

This is row H13's case. The shift constraints launch ``scan_en`` from pclk's
mean as well, 101 ps into the tree at FF, against the slices' clk registers
at 314 ps. The slice's views were written with ``scan_en`` held low, so they
had no check at ``scan_en`` and the top's repair never saw these ends. In
release 1.1 the flow's own copy of the constraints put five hold buffers on
the enable's trunk for the top's registers, which covered the slices too.
The views are now written with ``scan_en`` free, so that they carry its
setup and hold checks, and the top's shift mode repairs the enable into the
slices. On run 48 flat timing in the shift mode holds +15.3 ps at SS and
+7.3 ps at FF.

Run 47, B0 on run 46's top, missed setup at SS by 91.6 ps, on the wire from
slice 3's ``err_repeated_child`` to the top's ``slice_error[3]``::

  918.7 ^ u_slice3/err_repeated_child (reduce_slice)
 1019.1 ^ max_length14505/Y (BUFx2_ASAP7_75t_R)
 1380.9 ^ rebuffer16042/Y (BUFx2_ASAP7_75t_R)
 1425.6 ^ slice_error[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  -91.6   slack (VIOLATED)

A0's slice ties that output low, so its views have no arc there and the
wire is untimed in A0. The repair had strung six BUFx2 on its 354 um (476
ps), where release 1.1 had four on slice 5's 467 um. The top's repair now
holds each of the six wires to 300 ps from the slice's pin
(``REVISION_PATHS``, a repair target of the flow that sign-off does not
read), which leaves B0 about 100 ps of its 400 ps. B0's path then has
226.9 ps of slack (runs 48 and 49).

Run 48's flat timing also ran the budget check for the first time, which
failed on one bit::

  FAIL fast u_slice1/mc_grant (mc_grant): 45.610 ps, under the budget of 50 ps
  of line 59, launched by u_alloc.mc_grant[1]$_DFF_P_

The new top delivers ``mc_grant`` earlier than release 1.1's did (45.6 ps
against 60.6 ps), so its budget is now 35 ps. The slice's ``mc_grant`` paths
kept 60.5 ps of hold at FF, so the slice's layout came out byte for byte the
same with the lower budget, and the check passes on every bit at both
corners and in both modes' constraints.

Results
-------

Release 1.2 is runs 44, 45, 48 and 49. Hold buffers are the ``hold<N>``
cells of each level's netlist. Sign-off's figures are from release 1.2's
whole run (below), which rebuilt these layouts from a clean checkout.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
Hold buffers, slice             6,537           2,573
Hold buffers, top               21,112          7,554
Hold buffers, engine            60,334          22,992
Cell area, slice                6,102.8 um2     5,822.5 um2
Cell area, top                  13,944.3 um2    13,152.3 um2
Power, slice                    83.64 mW        83.65 mW
Power, top                      526.7 mW        526.7 mW
Setup at SS, slice and top      +20.2, +34.9    +18.8, +4.8
Hold at FF, slice and top       +4.5, +4.6      +8.3, +7.3
Flat timing, setup SS, hold FF  +13.5, +4.6     +7.9, +7.3
Slot loop with B0               141.7 ps        124.4 ps
Slice routed utilization        74.3%           71.9%
Scan links, slice and top       10.4, 36.4 mm   23.2, 86.4 mm
==============================  ==============  ==============

Hold buffers by path (``make hold-table``, record of hold buffers by path),
at FF, with the skew of each group's paths (minimum, median, maximum in ps):

========  ================  ====================  ====================
Level     Group             Release 1.1           Release 1.2
========  ================  ====================  ====================
slice A0  scan shift        4,322 (12.4, 23.7,    449 (12.6, 23.3,
                            36.8)                 34.8)
slice A0  input ports       1,839 (18.5, 26.8,    1,649 (-10.8, -2.0,
                            37.0)                 31.0)
slice A0  RAM outputs       0                     0
slice A0  the rest          376                   475
top A0    scan shift        18,433 (9.7, 42.1,    2,543 (13.2, 43.6,
                            61.3)                 56.2)
top A0    input ports       2,373 (17.5, 47.3,    3,647 (15.4, 50.0,
                            208.8)                231.5)
top A0    RAM outputs       0                     0
top A0    the rest          306                   1,364
========  ================  ====================  ====================

B0 holds the same buffers, since its stage adds none; at the top 1 of them
sorts into the rest instead of the input ports, by B0's new paths (3 did
at ``c4a7ac7``, before the tap repeaters). The table comes from ``make
hold-table`` on the build folder of release 1.2's whole run at ``7e98ab5``
(below) with that run's extraction at FF; it took 32 minutes at four
threads, and its whole output is ``runs/hold_table_release_1_2.rst``,
committed as the script wrote it. The A0 figures are those that the build
folder of runs 44 and 48 gave before. At the top,
``scripts/hold_paths.tcl`` found 13 buffers (16 in B0) whose path is worse
than their pin's slack reads and 4 whose pin's slack no search reproduced;
those 4 take the best path found through them.

The slice's input group now has negative median skew, because the budgets
count from the registers' mean; its buffers stand on the ports whose
registers are clocked later than the reference register and on the
derates' 15 ps at FF. The top's input group grew with its new tree and
includes ``scan_en`` into the slices' scan enables (the 231.5 ps), which the
top now repairs for the shift mode. The top's rest grew from 306 to 1,364,
on functional paths between its own flops.

Power did not fall. Sign-off's workload puts the slice at 72.89 mW in its
RAMs either way, and the rest moved by under 0.1 mW: the removed buffers
sat on scan links and ports that the workload barely toggles, while the
doubled links load the flops' QN nets (switching power 4.49 to 4.53 mW in
the slice, 12.28 to 12.51 mW at the top) and the top's clock power fell
(4.28 to 4.02 mW). The top's own power is 24.82 mW against 24.83 mW.

The top's setup margin fell from +34.9 ps to +4.8 ps, more than 5 ps. Its
worst paths now start in the slices: ``u_slice5/out_data[58]`` leaves the
slice 55 ps later at SS than in release 1.1 (669 ps against 614 ps from the
slice's clock), because the slice's repair put two inverters on that output
and its QN carries the chain link. The slice's own budget of 300 ps leaves
that path 270 ps of slack, so nothing in the slice holds it, and the top's
path to ``g_egress[3].u_port.output_beat`` takes the loss. B0's top reads
the same +4.8 ps.

Release run at c4a7ac7
----------------------

``make signoff SIGNOFF_RELEASE=1`` ran in a fresh clone of commit
``c4a7ac7`` with an empty build folder (2 h 40 min). It ended
``signoff: 2 parts failed``:

==================  =========================================================
Configuration       Verdict with the release bars
==================  =========================================================
reduce_slice        SIGNOFF PASS, 29 checks
reduce_engine       SIGNOFF FAIL, 29 checks pass, ``electrical`` fails
reduce_slice_b0     SIGNOFF PASS, 30 checks with ``frozen``
reduce_engine_b0    SIGNOFF FAIL, 30 checks pass, ``electrical`` fails
==================  =========================================================

Every ``record`` check found the figures of ``runs/signoff.csv``, and every
project check of the run passed: flat timing of both revisions with the
slice's port budgets, clocks, IR share (2.460% VDD and 2.152% VSS over both
levels), floorplan, spares and Vt, scan shift through 4 and 29 chains,
four equivalence proofs, and B0's XOR and spare count with their bad
inputs failing as they should. The ``final.def`` and ``final.v`` of both
levels and revisions are byte for byte those of runs 44, 45, 48 and 49.

Both tops failed one item of ``electrical``::

  FAIL  electrical   12 of 13 items passed, 363 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n

Both ports reach only the reset synchronizers' RESETN pins. The tree's
repair buffers a port only where it meets logic or a slice, and release
1.1's layouts had a buffer there from earlier repairs. The routed ECO now
buffers each input port that reaches an asynchronous set or reset pin
(commit ``4797071``, run 50). On the rebuilt top the ECO added those two
cells alone, ``signoff run --only electrical`` passes 13 of 13, and the
slices came out byte for byte the same.

B0's top also failed on slew, at its change's own wires::

  fail slew/func/SS: 4 pins over; worst spare_19_7/A2 0.3366 ns (at most 0.32), u_regs._383_/B2 0.327 ns (at most 0.32)

The copies of two ``slice_cause`` registers nearest the change stood 80 and
136 um from its AOI22 gates, where release 1.1's stood nearer. A tap whose
driver stands more than 60 um from its gate now reaches it through the spare
BUFx2 most nearly halfway (commit ``97bbed5``, run 51), which takes the
change from 5 to 8 spare gates of 30. On the rebuilt B0 top ``electrical``
passes 13 of 13, and the layout XOR below M1, the spare count and the
equivalence with the patched RTL pass. The whole run of the next section
signed both fixes off.

Release run at 7e98ab5
----------------------

``make -j4 signoff SIGNOFF_RELEASE=1`` ran in a fresh clone of commit
``7e98ab5`` with an empty build folder. It built both levels and both
revisions to GDS in 24 minutes, four layout steps at a time at four threads
each, signed off the four configurations one after another with the release
bars, and ran the project's checks. It ended ``signoff: 0 parts failed``
(3 h 2 min in all)::

  SIGNOFF PASS reduce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS reduce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS reduce_engine_b0: 31 passed; not applicable: antenna, rebuilt, faults

The tops' ``electrical`` check, which failed at ``c4a7ac7``, now passes.
From B0's top::

  PASS  electrical   13 of 13 items passed, 408 s
  slew/func/SS   0 pins over; worst spare_17_13/A 0.2291 ns (at most 0.32)
  port_buffers   0 ports meet logic with no buffer or pad between

Every ``record`` check found the figures of ``runs/signoff.csv`` (19 items
at each level). The top's figures at ``7e98ab5`` differ from those of the
run at ``c4a7ac7`` only by the two reset port buffers: cell area
13,152.49 um2 against 13,152.28 um2, and the same setup (+4.774 ps at SS),
hold (+7.31 ps at FF, +20.5 ps at SS) and power (526.71 mW). The slices
are unchanged: cell area 5,822.54 um2, routed utilization 71.9%, setup
+18.8 ps at SS, hold +8.3 ps at FF and +11.0 ps at SS, power 83.65 mW.
Every project check of the run passed: flat timing of both revisions (setup
+7.9 ps at SS and hold +7.3 ps at FF in both, hold at SS +15.3 ps in A0 and
+14.3 ps in B0, where the run at ``c4a7ac7`` read +14.7 ps before the tap
repeaters) with the slice's port
budgets at both corners, clocks (RAM clock lead 62.0 to 63.5 ps), IR share
(2.460% VDD and 2.152% VSS over both levels), floorplan, spares and Vt,
scan shift through 4 and 29 chains, four equivalence proofs, and B0's XOR
and spare count (19 gates and 1 flop in each slice, 8 gates at the top),
whose bad inputs failed as they should. An earlier run of the same commit
was cut off by a restart of the machine during B0's top; this run began
again from an empty build folder, and its figures are the only ones used
here.

The layouts of this run are runs 44, 45, 50 and 51 of the table of runs,
rebuilt from committed files. Their sha256 sums begin:

==================  ============  ============
Level and revision  final.def     final.v
==================  ============  ============
slice A0 (run 44)   6fccd9628ccc  61e959ae6a66
slice B0 (run 45)   c3c8d0210b4b  e60c3aec0ad7
top A0 (run 50)     70a593022d98  f067b5b0876d
top B0 (run 51)     c3ede39c8547  32d5807764b4
==================  ============  ============

Open
----

Release 1.2 is signed off at commit ``7e98ab5`` (above), with these
targets of the job missed or left as they were. Power is not lower at either level, and the top's setup margin is
+4.8 ps (above). The top's input ports are not mended at the capture side.
Their buffers stand where a port launches at the reference register's early
clock and its register is clocked late, and at the top's 330 ps of insertion
at FF the two derates alone take about 33 ps. A lead of that size on the
gated ingress registers is what record r08's attempt with the tree builder
could not give (setup -84.5 ps). The crossings between leaves are not
oriented from the later leaf to the earlier one, and the scan links doubled
in length (review row H3). The measurement of the best link was made on
placement estimates only.
