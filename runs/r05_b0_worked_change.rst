B0 changes worked at gate level
===============================

Both B0 changes were worked out cell by cell on A0's netlists, to choose the
spare-cell mix before A0's last layout runs. The repeated-child drop needs 46
gates per slice from the present cluster mix, against a limit of 30. With
three-input AOI gates and a few complex cells it needs 20. The sticky
``NO_FREE_SLOT`` source needs 11 gates at the top from the present mix, or 5
from the richer one. The grid cluster and a new loop cluster beside the match
unit's S2 logic are changed to suit, which keeps spare area at 0.59% of the
slice's placed cell area and 1.77% of the top's.

Sources and runs
----------------

The slice taps were read from the slice's synthesized netlist and from the
routed netlist of the same build (``build/reduce_slice/final.v``). Every net
named below is present under the same name in both. The top had not been
synthesized in this checkout, so the top was synthesized once with the
project's synthesis script and settings in a scratch folder, against the
slice's slow view of the same build. That run gave 52,371 cells.

Arrival times come from one timing run on a copy of the slice's final
database with the slow libraries and the extracted SPEF, at SS with ideal
clocks and without the flow's derating. Its loop slack was 137.7 ps, against
143.9 ps in ``logs/15_final.log`` of the same build, which times the same path
with propagated clocks. Run 15 had given 168.4 ps. The loop therefore holds
23.9 ps above the 120 ps floor in this build, not 48.4 ps.

::

  Startpoint: u_match.u_ram.u_macro
  Endpoint: u_match.s3_write$_DFF_P_
     1  239.8  239.8 v u_match.u_ram.u_macro/rdata_out[10] (fakeregfile_64x64)
     ...
     3   46.1  499.7 ^ remap3990/Y (AO22x2_ASAP7_75t_R)
     4   49.9  549.6 ^ u_match._2622_/Y (AO21x2_ASAP7_75t_R)
     3   47.9  597.5 ^ u_match._2629_/Y (OA21x2_ASAP7_75t_R)
     1   32.5  630.0 ^ u_match._2723_/Y (AND2x2_ASAP7_75t_R)
               137.7   slack (MET)

Repeated-child drop
-------------------

The rule in the interface specification drops a chunk at beat 0 when its slot
is filling or done, the tag is equal and the child's mask bit is set. A slot
filling with another tag still gives ``SLOT_CONFLICT``, and ``OP_MISMATCH``
now also needs the mask bit clear. Gating ``keep`` is enough for the drop. The
held class then stays clear, so beat 3 writes no update and the mask is left
as it was, and ``claim_release`` returns the result entry as for any dropped
chunk.

Synthesis left ``keep`` as one net with three loads, so the ECO moves those
loads to a new ``keep``. The new net is built as a multiplexer on
``tag_equal``, because that is the latest input, and a plain AND after the old
``keep`` would add one cell to the loop::

  keep = tag_equal ? (free | ~mask_bit & (~filling | type_equal)) : ~filling

The mask bit is selected from ``view_mask`` by the two child decodes that
synthesis already built (``s2_child[1:0]`` and ``s2_child[3:2]``, one-hot,
four nets each). Eight AOI33 gates each take two of the sixteen three-input
terms, and two NAND4 gates give two halves of the bit, which the later gates
take as an OR.

The error register is a spare scan flop. Its D input is the NAND of the
repeat condition with ``s2_first`` and the unit's reset, so the flop clears
during reset like the other error flops, which reset synchronously, and its
QN output has the port's polarity. QN drives a buffer beside the flop and then
the port buffer that A0 already keeps on ``err_repeated_child``, whose input
moves off the tie net.

==========================  ===============================  =====  ===================================  =====
Function                    Present mix                      Gates  Richer mix                           Gates
==========================  ===============================  =====  ===================================  =====
Mask bit select             5 chains of 5 NAND2, 1 AOI21     30     8 AOI33xp33, 2 NAND4xp25             10
Slot held, type             NAND2, NOR2, OAI21               3      NAND2x1, NOR2x1, OAI31xp33           3
Tag complement              INVx1                            1      AOI22xp5 on the compare's inputs     1
New ``keep``                3 NAND2                          3      AO22x1                               1
Order ahead of mismatch     NOR2                             1      NOR3xp33                             1
Error D with reset          3 NAND2, 2 INV, NOR2             6      AND3x1, OAI211xp5                    2
Error register              SDFHx1                           1      SDFHx1                               1
Output buffer               BUFx2                            1      BUFx2                                1
Total per slice                                              46                                          20
==========================  ===============================  =====  ===================================  =====

The present mix spends one and a half gates on each term of the select,
because it has no gate wider than two inputs on the AND side. That alone
reaches the limit of 30. Its total of 46 is higher than the 38 to 42 of the
earlier estimate because it keeps the multiplexed ``keep`` and the reset term
of the error register.

The gate equations of the richer design were compared with the rule of the
interface specification in a short script, over every slot state, tag and type
result, child, first-beat and reset value, with eight masks each (6,144
cases, no mismatch). With one gate of the equations changed on purpose the
same script reported 512 mismatches.

Logic depth
-----------

=====================  ===================================  =======================
Path to ``s3_write``   Cells after the match RAM            Cells after the compare
=====================  ===================================  =======================
A0                     8                                    3
B0, richer mix         8 through ``tag_equal``, 7 through   3
                       the mask
B0, present mix        10 through ``tag_equal``, 14         5
                       through the mask
=====================  ===================================  =======================

In the timing run ``view_mask`` arrives at 287 ps, ``type_equal`` at 401 ps,
``tag_equal`` at 500 ps and ``keep`` at 550 ps. The richer design's mask term
passes three cells after ``view_mask``, so it should arrive well before
``tag_equal``, and the loop keeps A0's depth with an AO22x1 in place of the
AO21x2. The loss then comes from the weaker drive and from two more loads on
``tag_equal`` and one on each of its four inputs. These are estimates. No
ECO was built or timed.

``NO_FREE_SLOT`` source
-----------------------

The specification sets ``NO_FREE_SLOT`` for every ``SLOT_CONFLICT``. The
source is taken from the top's registered slice events (``slice_error`` and
bit 0 of ``slice_cause``, which is 0 only for ``SLOT_CONFLICT``), not from the
slices' ports. The term then arrives in the same cycle as the slice's error
bit, so ``pending_any`` already rises for it and needs no change, and the new
gates stand beside the event registers instead of on the wires from six
slices. The source is in the ``clk`` domain and reaches ``pclk`` through the
event handshake that A0 already holds, so nothing new crosses.

Synthesis folded the tied source away, but kept every register of the path.
``pending_no_free_slot`` is left with D as the AND of its hold term, the
handover term and the reset, and ``event_no_free_slot`` and
``ERR_STATUS.NO_FREE_SLOT`` with its clear by ``apb_pwdata[16]`` are intact.
The ECO adds the source as an OR term into ``pending_no_free_slot``, gated by
the same reset net.

================================  ============================  =====  =============================  =====
Function                          Present mix                   Gates  Richer mix                     Gates
================================  ============================  =====  =============================  =====
Six conflict terms, OR            7 NAND2, 2 AOI21              9      3 AOI22xp5, NAND3xp33          4
Set into the pending register     AOI21, INV                    2      AO21x1                         1
Total at the top                                                11                                    5
================================  ============================  =====  =============================  =====

Tapped signals
--------------

======================================  ========================================  ===================
Signal                                  Net in the synthesized and routed slice   Driver after route
======================================  ========================================  ===================
``view_mask[0]``, ``[1]``               ``u_match._0610_``, ``u_match._0614_``    AO32x1
``view_mask[2]`` to ``[15]``            ``u_match._0617_`` to ``_0656_``, step 3  AO32x1, AO22x1
Child decode, ``s2_child[1:0]`` 0..3    ``u_match._0579_ _0569_ _0584_ _0576_``   AND2x2
Child decode, ``s2_child[3:2]`` 0..3    ``u_match._0566_ _0580_ _0590_ _0599_``   AND2x2
``tag_equal``                           ``u_match._1338_``                        AO22x2 ``remap3990``
``tag_equal`` inputs                    ``u_match._0446_ _0609_ _1309_ _1337_``   (bypass, RAM)
``type_equal``                          ``u_match._1409_``                        AO32x1
``filling``, ``~filling``               ``u_match._1292_``, ``u_match._1293_``    AND2x2, INVx1
``s2_view_state`` (inverted)            ``u_match._0239_``, ``u_match._0240_``    scan flop QN
``s2_first``                            ``u_match._0611_``                        INVx4
``keep`` (three loads to move)          ``u_match._1410_``                        AO21x2 ``_2622_``
``OP_MISMATCH`` D, its type input       ``u_match._1516_``, ``u_match._1515_``    AND5x1, INVx1
Unit reset, active high                 ``net493`` at the AND5 (``_4690_``)       buffer tree
Error clock leaf and scan enable        ``clknet_leaf_23_clk``, ``net128``        clock tree
``err_repeated_child`` port             ``_6099_`` input, now ``_4772_``          TIELOx1
======================================  ========================================  ===================

``child_bit`` does not survive as sixteen nets. Only three of its bits are
built, so the select uses the two decodes instead. ``view_mask`` is tapped
after the bypass multiplexer, which saves the multiplexer but puts the select
one cell after the RAM's read data.

At the top the taps are ``slice_error[0..5]`` (inverted outputs ``_00018_``
to ``_00023_``, true values ``u_regs._159_``, ``_161_``, ``_163_``, ``_165_``,
``_167_`` and ``_169_``), ``slice_cause`` bits 0, 3, 6, 9, 12 and 15
(inverted outputs ``_00024_``, ``_00027_``, ``_00030_``, ``_08363_``,
``_00035_`` and ``_08364_``), and ``u_regs._291_`` and ``u_regs._158_`` at
``pending_no_free_slot``. These names come from the scratch synthesis, and
the placed top must be read again once it exists.

Spare mix
---------

The S2 logic of ``u_match`` stands in a small region at x 13 to 16 um and
y 45 to 56 um, with the ``keep`` loads at y 71 um and the error flops at
x 39.5 um. The loop cluster is therefore placed once per slice at about
(14.5, 51.0) um, in place of the five clusters at half pitch over the unit.
The grid keeps its 24 um pitch.

============  ===============================================================  =====  ==========
Cluster       Cells                                                            Cells  Area (um2)
============  ===============================================================  =====  ==========
Present grid  NAND2x1 2, NOR2x1 2, AOI21x1, OAI21x1, INVx1 2, BUFx2, SDFHx1    10+1   1.152
New grid      NAND2x1 2, NOR2x1, AOI21xp5, OAI21xp5, AOI22xp5 3, NAND3xp33,    15+1   1.473
              NOR3xp33, AO21x1, INVx1 2, BUFx2, SDFHx1
Loop          AOI33xp33 9, NAND4xp25 3, NAND2x1 2, NOR2x1 2, OAI31xp33,        31+1   3.514
              AOI22xp5 2, AO22x1 2, NOR3xp33 2, AND3x1, OAI211xp5, INVx1 2,
              BUFx2 2, SDFHx1 2
============  ===============================================================  =====  ==========

Each cluster holds one TIELOx1 as well, counted as the +1. All cells are the
``_ASAP7_75t_R`` variants, with areas from the platform's LEF. One grid
cluster holds the whole of the top's change. The loop cluster holds change 1
with 11 cells to spare.

========================  ======  ======  ======================  ======================
Level                     Grid    Loop    Share of synthesized    Share of placed area
                                          cell area               (top from run 18)
========================  ======  ======  ======================  ======================
Slice, present            22 + 5  0       0.66% of 4,688 um2      0.51% of 6,068 um2
Slice, new                22      1       0.77%                   0.59%
Top, present              171     0       2.08% of 9,487 um2      1.38% of 14,251 um2
Top, new                  171     0       2.65%                   1.77%
========================  ======  ======  ======================  ======================

The slice's counts are from ``logs/9_spares.log`` of this build, and the top's
are the 171 clusters of run 18. Keeping the five half-pitch clusters beside
the loop cluster would raise the slice to 0.92% of synthesized area.

Not checked
-----------

- No ECO script was written, so nothing was placed, routed, timed, simulated
  or proved equivalent. Only the gate equations were compared with the rule.
- The loop timing after the change is an estimate from arrival times with
  ideal clocks. The extra loads on ``tag_equal`` and the AO22x1's drive were
  not timed.
- The new error flop's clock leaf, its place in a scan chain and the hold of
  its scan path were not worked out. Its output runs about 95 um to the port
  buffer on the east edge, and that wire was not timed against the port
  budget.
- Room for the loop cluster at (14.5, 51.0) um and legalization around it
  were not checked, and the spare-cell check was not run on a layout with the
  new clusters.
- The top's taps come from a scratch synthesis, not from the top's placed
  database, which did not exist in this checkout.
- Routing room for the metal changes at either level was not looked at.
