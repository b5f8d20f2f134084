Spare cells
===========

Both levels of the engine carry spare cells in clusters on a grid over the
core, and the slice has one more cluster beside the match unit's S2
registers for the slot-loop change. Each cluster has its own TIELOx1, which
holds every spare input low until a metal change takes the cell. All spares
are ``_ASAP7_75t_R`` cells, named ``spare_N_M`` for cluster N. The figures
below are counted from A0's routed DEFs (``build/reduce_slice/final.def`` and
``build/reduce_engine/final.def``) and from B0's
(``build/b0/reduce_slice/final.def`` and ``build/b0/reduce_engine/final.def``).

Inventory
---------

=============  ============  ============  ==========  ==========
Master         Grid cluster  Loop cluster  Slice       Top
=============  ============  ============  ==========  ==========
NAND2x1        2             2             46          342
NOR2x1         1             2             24          171
NAND3xp33      1                           22          171
NOR3xp33       1             2             24          171
NAND4xp25                    3             3
AND3x1                       1             1
AOI21xp5       1                           22          171
OAI21xp5       1                           22          171
AO21x1         1                           22          171
AOI22xp5       3             2             68          513
AO22x1                       2             2
OAI31xp33                    1             1
AOI33xp33                    9             9
OAI211xp5                    1             1
INVx1          2             2             46          342
BUFx2          1             2             24          171
Gates          14            29            337         2,394
SDFHx1         1             2             24          171
TIELOx1        1             1             23          171
=============  ============  ============  ==========  ==========

The top counts its own cells only. Each of the six slice instances brings
the slice's spares with it, so the whole engine holds 4,416 spare gates and
315 spare flops.

=================================  =====================  =====================
Figure                             Slice                  Top
=================================  =====================  =====================
Grid points, step                  5 x 5, 21.60 x 21.60   15 x 17, 22.91 x 22.68
                                   um                     um
Clusters                           22 grid, 1 loop        171 grid
Spare area, with tie cells         35.9 um2               251.8 um2
Share of cell area (limit 3%)      0.62% of 5,822.5 um2   1.91% of 13,152.3 um2
Farthest cell from a spare gate    23.4 um                21.8 um
Farthest cell from a spare flop    24.5 um                23.4 um
=================================  =====================  =====================

Distances are Manhattan, between cell centres, and the rule is 30 um. The
grid step is set so that it stays at or below the 24 um pitch
(``SPARE_PITCH``). A cell then lies at most one step from the centre of its
grid square, and the remaining 6 um covers the spread of cells inside a
cluster and a cluster that has to move off a RAM. A grid point that falls on
a RAM, a slice or the keep-out moves to the nearest free point and is
dropped when another cluster already stands within half a step. This leaves
22 of the slice's 25 points and 171 of the top's 255, and the measured
distances show that no cell lost its spare by it. Cell area excludes the
RAMs, taps, fill and decap, and at the top also the slices.

The loop cluster is placed at the median of the 91 ``u_match.s2_*``
registers, at (12.5, 48.2) um.

Revision B0
-----------

Change 1, the repeated-child drop, is built in the slice from the loop
cluster ``spare_22`` alone. It takes 19 gates and one flop per slice instance,
against the limit of 30 gates.

=========  ===========  =====================================================
Cells      Master       Function
=========  ===========  =====================================================
8          AOI33xp33    terms of the mask-bit select
1          AOI33xp33    tag differs, from the AO32 tag compare's inputs
2          NAND4xp25    halves of the mask bit
1          NAND2x1      slot held
1          NOR2x1       filling with another type
1          OAI31xp33    ``keep`` for an equal tag
1          AO22x1       new ``keep``
1          NOR3xp33     ``OP_MISMATCH`` type term
1          AND3x1       repeat at beat 0
1          OAI211xp5    error register D with reset
1          BUFx2        ``err_repeated_child`` output
1          SDFHx1       error register (``spare_22_29``)
=========  ===========  =====================================================

The tag compare is the AO32 that synthesis made, which A0's flow holds from
the repair behind the tree on. The error register is on ``clknet_leaf_22_clk``
and joins scan chain 0 at position 1705, ahead of ``u_match.held_mask[0]``.
Chain 0 grows from 2,080 to 2,081 flops, and because the register shifts
through QN the chain's output is now inverted. The scan shift passes on all
four chains of B0's netlist.

Change 2, the source of ``NO_FREE_SLOT``, is built at the top from the
grid cluster ``spare_19`` beside ``pending_no_free_slot``, with three
repeaters from other clusters. It takes 8 gates and no flop:

=========  ===========  ==============================================
Cells      Master       Function
=========  ===========  ==============================================
3          AOI22xp5     conflicts of two slices each
1          NAND3xp33    OR of the three pairs
1          AO21x1       set term into ``pending_no_free_slot``
3          BUFx2        repeaters on taps over 60 um from their gate
                        (``spare_17_13``, ``spare_21_13``, ``spare_32_13``)
=========  ===========  ==============================================

The taps are found by the registers behind them in A0's routed top: the
true value of each ``slice_error`` register nearest the pending register,
the pending register's D, and the input of its D gate that comes from the
core reset stage. All five gates stand in one cluster, so that the long
wires from the taps are driven by the design's own cells. A tap whose
driver stands more than 60 um from its gate reaches it through the spare
BUFx2 that stands most nearly halfway, because a 136 um wire broke the slew
limit at the spare and at the tap's own load.

Spares left for a later change
------------------------------

=========================  =====  =====  ==============================================
Where                      Gates  Flops  Masters
=========================  =====  =====  ==============================================
Slice grid, 22 clusters    308    22     every grid cluster as listed above
Slice loop, ``spare_22``   10     1      NAND4xp25, NAND2x1, NOR2x1, 2 AOI22xp5,
                                         AO22x1, NOR3xp33, BUFx2, 2 INVx1, SDFHx1
Top grid, after change 2   2,386  171    167 full clusters, 9 gates and a flop in
                                         ``spare_19``, and 13 gates and a flop in
                                         each of three clusters
=========================  =====  =====  ==============================================

With the taken cells left out, the farthest slice cell is still 23.4 um from
a free gate and 24.5 um from a free flop, because change 1 took nothing from
the grid. A later change in the slot loop finds no AOI33xp33 and one
NAND4xp25 left beside it, and wider logic there must come from the grid
clusters, which stand about one step (21.6 um) apart.

A spare is used (taken by a change) when one of its inputs is on a net other
than its own cluster's tie net, or when its output drives a load. A tie cell
is used when its net reaches anything but the inputs of free spares. In a
revision that has used spares, both rules are held on the free spares,
because only they are left for a further change. A used spare is counted with
the design's cells, so it needs a free gate and a free flop within 30 um as
well. The area share is the area of the free spares with their tie cells over
the cell area defined above, which includes the used spares. On A0 no spare
is used, and the figures are those of the table above. On B0 they are:

=====================================  =====================  =====================
Figure                                 Slice                  Top
=====================================  =====================  =====================
Spares used                            19 gates, 1 flop       8 gates
Free gates, flops and tie cells        318, 23 and 23         2,386, 171 and 171
Free spare area, with tie cells        33.6 um2               251.2 um2
Share of cell area (limit 3%)          0.58% of 5,822.5 um2   1.91% of 13,152.3 um2
Farthest cell from a free spare gate   23.4 um                21.8 um
Farthest cell from a free spare flop   24.5 um                23.4 um
=====================================  =====================  =====================

The change scripts take a spare only when every input is on its tie net and
its output is on no net. The spare-cell check therefore fails on a free spare
with an open input or with its output on a net, so that its free spares are
always those that a change script can take. ``scripts/check_spare_use.py``
counts instead the spares whose connections changed from A0, which is the
same set while A0 uses none. On B0 both scripts name the same 20 spares in
the slice and 5 at the top.

Checks and commands
-------------------

You can repeat every figure of this note with these commands:

======================================  ===============================================
Command                                 Result
======================================  ===============================================
``make check-routed``                   spares used and free, area share of the free
                                        spares, tie check and farthest distances of
                                        each A0 level (``scripts/check_spares.py``)
``make check-routed-b0``                the same for each B0 level
``scripts/spare_inventory.py``          masters per cluster, free and taken, and the
                                        farthest cell from a free spare
``make b0-check-slice``, ``-engine``    spares whose connections B0 changed, with the
                                        limit of 30 gates
``make b0-scan-slice``                  scan shift of B0's slice through every chain,
                                        and the error register's place in its chain
======================================  ===============================================

The inventory script takes a routed DEF and its LEFs::

  python3 scripts/spare_inventory.py --def build/b0/reduce_slice/final.def --lef LEFS

LEFS are the cell and RAM LEFs of the level, and the slice's own LEF at the
top. ``scripts/check_spares.py`` takes the same arguments.

At the top, ``scripts/spare_inventory.py`` on B0's routed top
(``build/b0/reduce_engine/final.def``) counts 2,386 free gates and 171 free
flops, and the farthest cell stays 21.8 um from a free gate and 23.4 um
from a free flop. ``make b0-scan-engine`` shifts all 29 chains of B0's top
with B0's slice netlist.
