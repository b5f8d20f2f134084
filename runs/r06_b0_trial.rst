B0 repeated-child drop, trial on the A0 slice
=============================================

The repeated-child drop of revision B0 was connected from the loop cluster's
spare cells on a copy of A0's routed slice, timed before and after, and then
routed and extracted on the same copy. The change takes 19 spare gates and
one spare flop, all from the loop cluster ``spare_22``. After routing and
extraction the slot loop keeps 141.7 ps of setup slack at SS, against 213.1
ps in A0 and the floor of 120 ps. The router left no violation, and no cell
was added, removed or moved.

The A0 database is ``build/reduce_slice/15_final.odb`` (sha256
``c2642f1b...``) with its ``final.spef``, whose routed timing gave
``figure loop_slack_ps 213.1``. It was copied with ``final.def``, ``final.v``
and ``flow.sdc`` into ``build/b0_trial``, and every run below read that copy.

Scripts and runs
----------------

``eco/b0_slice_connect.tcl`` makes the connections on an open database. It
finds each tap by its netlist name and checks the cells around it, finds the
loop cluster as the cluster with the most free AOI33xp33 cells, and stops on
any missing tap or spare. ``eco/b0_slice_timing.tcl`` times A0, sources the
connect script and times B0. ``eco/b0_slice_route.tcl`` sources the connect
script inside an incremental global route, removes the wires of the touched
nets, routes them, checks that the cells are unchanged, writes the DEF and
extracts it through the flow's ``%.spef`` rule. You can run both from a
stage opened with the flow's settings::

  B0_OUT=build/b0_trial/trial B0_SPEF=build/b0_trial/final.spef \
    make -f flow/level.mk LEVEL=reduce_slice look LOOK_DB=build/b0_trial/15_final.odb \
    LOOK_TCL=eco/b0_slice_timing.tcl FLOW_SDC=build/b0_trial/flow.sdc
  B0_OUT=build/b0_trial/route \
    make -f flow/level.mk LEVEL=reduce_slice look LOOK_DB=build/b0_trial/15_final.odb \
    LOOK_TCL=eco/b0_slice_route.tcl FLOW_SDC=build/b0_trial/flow.sdc

Timing uses the flow's constraints (``flow.sdc``), so ``scan_en`` is free and
the shift paths' hold is timed too. Before routing, B0 was timed in two ways. In
the estimated timing every net was estimated from placement, for A0 and B0
alike. In the mixed timing A0's SPEF was read for every net, and then the
placement estimates of the 58 touched nets that have loads were read over
it. Both show a loss of about 72 ps on the loop, and the routed result lies
within 0.4 ps of the mixed one.

Taps
----

Every tap of ``r05_b0_worked_change.rst`` was found again in the present
``final.v``. The view_mask nets (``_0610_``, ``_0614_``, ``_0617_`` to
``_0656_`` in steps of 3), the two child decodes, ``type_equal``,
``filling``, ``~filling``, the inverted view state, ``s2_first``, ``keep``,
the ``OP_MISMATCH`` nets, ``net493`` and the port buffer ``_6099_`` on tie net
``_4772_`` keep their names. These names changed:

================================  ===============================  =================================================
Tap                               Record                           Present netlist
================================  ===============================  =================================================
``tag_equal`` driver              AO22x2 ``remap3990``             AO22x2 ``remap3586`` (net ``u_match._1338_``)
``tag_equal`` inputs              ``_0446_ _0609_ _1309_ _1337_``  ``net3425 net885 u_match._1309_ u_match._1337_``
``OP_MISMATCH`` AND5              ``_4690_``                       ``u_match._2728_``
Error clock leaf                  ``clknet_leaf_23_clk``           ``clknet_leaf_22_clk``
Error scan enable                 ``net128``                       ``net133``
================================  ===============================  =================================================

In the present netlist ``_0446_`` and ``_0609_`` are scan nets of other
units. ``net3425`` is the inverted ``s2_bypass_tag_equal`` and ``net885`` the
buffered ``s2_bypass``. The clock leaf and scan enable are taken from the
nearest scan register on an ungated leaf of ``clk`` (``u_match.held_mask[0]``),
because the registers nearest the loop cluster sit on the gated S2 and update
clocks. The A0 error registers are on ``clknet_leaf_41_clk`` and
``clknet_leaf_42_clk`` at x 39 to 42 um. ``keep`` still has three load cells,
with four pins, because ``u_match._2638_`` takes it on A2 and A3.

A short script, which is not part of the repository, evaluated the logic cone
of each tap in the routed DEF against its meaning in ``match_unit.sv``. The
view_mask bits and decodes were checked over every input value and the other
taps over 4,000 random words each. No tap differed. With two decode names
swapped, and the tag and type names swapped, it reported four failures.

Spare cells
-----------

========================  ===========  ==================================  ======================================
Spares                    Cell         Function                            Farthest tap (Manhattan)
========================  ===========  ==================================  ======================================
``spare_22_1`` to ``_8``  AOI33xp33    terms of the mask select            4.4 to 9.8 um (view_mask, decodes)
``spare_22_9``, ``_10``   NAND4xp25    halves of the mask bit              inside the cluster
``spare_22_13``           NAND2x1      slot held (not free)                53.4 um (``s2_view_state[0]`` QN)
``spare_22_14``           NOR2x1       filling with another type           9.3 um (``u_match._2505_``)
``spare_22_16``           OAI31xp33    keep for an equal tag               inside the cluster
``spare_22_18``           AOI22xp5     tag differs                         9.0 um (``remap3585``)
``spare_22_19``           AO22x1       new ``keep``                        25.5 um (``u_match._2629_``)
``spare_22_22``           NOR3xp33     ``OP_MISMATCH`` type term           8.6 um (``u_match._2728_``)
``spare_22_23``           AND3x1       repeat at beat 0                    24.8 um (``s2_first``, ``u_match._1823_``)
``spare_22_24``           OAI211xp5    error D with reset                  22.3 um (``rebuffer493``)
``spare_22_30``           SDFHx1       error register                      6.0 um (``clkbuf_leaf_22_clk``)
``spare_22_28``           BUFx2        error output                        105.2 um (port buffer ``_6099_``)
========================  ===========  ==================================  ======================================

The script prints ``figure b0_spare_gates 19`` and ``figure b0_spare_flops
1``. The loop cluster keeps ten gates and one flop free. Distances are
between cell centres. The ``keep`` loads, ``s2_first`` and the reset buffer
stand near y 70 um, about 22 um north of the cluster, and the view state
registers at y 98 um. The view state is early, so its 53 um wire leaves
300.0 ps of slack in the mixed timing.

The error register is stitched into the chain ahead of
``u_match.held_mask[0]``. Its SI takes that register's old SI net
(``net6639``, after hold buffer ``hold7055``) and its QN drives that
register's SI, which adds one register and one inversion to the chain.

A short script evaluated the new nets of the connected and of the routed
DEF against the rule of the interface specification, over 20,000 random
cases of slot state, tag, type, child, mask, first beat and reset. New
``keep``, the error register's D and the ``OP_MISMATCH`` D gave no mismatch.
Run on A0's ``keep`` the same script reported 4,345 mismatches.

Timing
------

Slack at SS unless marked, in ps, from the ``figure`` lines of the two runs:

==============================================  =======  =========  =========  ========
Path                                            A0       B0 est.    B0 mixed   B0 routed
==============================================  =======  =========  =========  ========
Slot loop, all nets estimated (A0 as B0)        209.6    137.6      n/a        n/a
Slot loop, extracted                            213.1    n/a        141.3      141.7
Through the new mask select                     n/a      154.7      157.6      149.2
Through the new ``keep``                        n/a      137.6      134.7      135.0
Error register D                                n/a      242.3      236.2      229.3
Error register to ``err_repeated_child``        n/a      215.1      211.3      242.0
Error register QN to scan SI, hold              n/a      24.1       24.1       24.6
Setup WNS                                       19.1     11.0       19.1       19.1
Hold WNS at FF                                  4.6      8.7        4.6        4.6
==============================================  =======  =========  =========  ========

The A0 column is from A0's SPEF except in the first row. With every net
estimated, A0's setup and hold WNS were also 11.0 and 8.7 ps. The
worst path through the new ``keep`` starts at ``u_match.s2_collective[4]``,
which is not a loop start. It had 206.5 ps in A0.

The loop's worst path runs from ``rdata_out[4]`` through the tag compare to
``s3_write``. Its cells after the compare, routed::

  A0   2  1.2  24.2  39.0 ^ u_match._2549_/Y (AND4x1_ASAP7_75t_L)
       3  3.1  27.7  35.2 ^ remap3586/Y (AO22x2_ASAP7_75t_L)
       4  5.4  39.8  39.3 ^ u_match._2622_/Y (AO21x2_ASAP7_75t_L)
       3  1.7  23.1  46.0 ^ u_match._2629_/Y (OA21x2_ASAP7_75t_R)
  B0   2  2.5  39.2  47.3 ^ u_match._2549_/Y (AND4x1_ASAP7_75t_L)
       5  4.7  37.9  43.5 ^ remap3586/Y (AO22x2_ASAP7_75t_L)
       4  6.0  97.9  79.3 ^ spare_22_19/Y (AO22x1_ASAP7_75t_R)
       3  1.7  23.3  60.6 ^ u_match._2629_/Y (OA21x2_ASAP7_75t_R)

The new ``keep`` driver costs most. The AO22x1 drives the 25 um wire to the
three load cells at 97.9 ps slew, 40.0 ps slower than A0's AO21x2, and its
slew adds 14.6 ps to the next cell. The AOI22 on the compare's nets adds
8.3 ps at the AND4, and the AO22 and AND3 on ``tag_equal`` add 8.3 ps at its
driver. The loop keeps 21.7
ps above the floor, so the design was left as the record gives it.

Routing
-------

The touched nets were routed incrementally on M2 to M6. ``b0_touched_nets``
lists 62 nets, of which 42 had wire to remove and 20 are new::

  figure b0_wires_destroyed 42
  figure b0_route_violations 0
  figure b0_wiring_faults 0
  figure b0_antenna_violations 0
  figure b0_cells_changed 0

The router's first iteration left 23 violations, and the route ended
with none. It
also moved the wires of seven untouched nets. The components, pins and
supply nets of ``b0_routed.def`` are identical to those of A0's
``final.def``.

Not checked
-----------

- No patch of the RTL was written, so no equivalence check was run and no
  simulation of the netlist was made. The gate function was compared with
  the rule only by the random evaluation above.
- Sign-off was not run on the routed B0 slice. Only the flow's constraints
  were timed, not the functional and shift modes apart, and slew,
  capacitance and fanout limits were not reported.
- The scan chain with the new register was not simulated in the trial.
  The B0 stage's netlist was later flushed by ``make b0-scan-slice``: four
  chains of four pass, and the error register is on chain 0.
- The old ``keep`` driver ``u_match._2622_`` and the inverter
  ``u_match._2727_`` stay in place with outputs that drive nothing, and
  still load ``tag_equal``, ``type_equal`` and ``~filling``.
- The error output's 105 um wire was timed only against the port budget of
  the slice's own constraints. The top was not timed with it.

The stage and its sign-off
--------------------------

The trial's scripts became the B0 stage of the slice (``make b0-slice`` in
``eco/b0.mk``), which starts from A0's routed slice whenever its content
changes and makes B0's final files and views with A0's flow (run 31). On
run 21's slice it gave the same figures as the trial: no router violation,
loop slack 141.7 ps, setup +19.1 ps at SS and hold +4.6 ps at FF. The layout
XOR found no difference below M1 or in the instance list, the change took 19
spare gates and one flop, and the routed netlist is proved equal to the
patched RTL (``make b0-check-slice``, ``make b0-equiv-slice``). The B0
slice's whole sign-off (``signoff/reduce_slice_b0.toml``, with its
``[frozen]`` table on A0's layout) ended::

  PASS  frozen       6 of 6 items passed
  PASS  bench        15 of 15 items passed
  figures: synth_cells=30889 die_area_um2=12135 cell_area_um2=6102.8 power_mw=83.643 setup_slack_ns=0.020236 hold_slack_ns=0.004511
  SIGNOFF PASS reduce_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
