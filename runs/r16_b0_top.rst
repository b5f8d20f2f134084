Revision B0 at the top
======================

Revision B0's second change sets ``ERR_STATUS.NO_FREE_SLOT`` for every slot
conflict that a slice reports. It was built from spare cells on run 30's
routed top by ``make b0-engine`` (``eco/b0_route.tcl`` with
``eco/b0_engine_connect.tcl``), which reads B0's slice views (run 31), so
that the path from each slice's ``err_repeated_child`` is timed. This is
run 32.

The change
----------

The source is taken from the top's registered slice events, as the worked
design in the record of B0's gate-level design gives it. The taps were read
again in run 30's routed netlist, where the scratch synthesis's names had
moved by one:

==========================================  =====================================================
Tap                                         Net in run 30's routed top
==========================================  =====================================================
``slice_error[0..5]``, true value           ``u_regs._160_`` to ``_170_``, step 2 (inverters behind
                                            each register's QN)
``slice_cause[3k]``, complement             each register's QN, or a buffered copy of it
``pending_no_free_slot`` D                  ``u_regs._292_`` (AND3 of the hold term, the
                                            handover term and the reset)
Unit reset, active low                      ``net19905``, an input of that AND3
==========================================  =====================================================

The connect script checks each tap before it uses it: every error tap must
be its register's QN through an odd number of inversions, each cause tap is
found from its register's name, and the reset must be an input of the
pending register's D gate. The new D is ``D_A0 | (reset_n & no_free_slot)``,
which equals the patched RTL's next state of the register.

=================  ===============  ==============================================
Instance           Master           Function
=================  ===============  ==============================================
``spare_18_5``     AOI22xp5         conflicts of slices 4 and 5
``spare_18_6``     AOI22xp5         conflicts of slices 2 and 3
``spare_18_7``     AOI22xp5         conflicts of slices 0 and 1
``spare_18_8``     NAND3xp33        ``no_free_slot``, OR of the three pairs
``spare_18_10``    AO21x1           new D of ``pending_no_free_slot``
=================  ===============  ==============================================

Two attempts
------------

The first build took each AOI22 nearest to its taps and wired the cause
registers' own QN. The router left two violations, an end-of-line spacing
on M6 at (53.55, 75.0) um, where the new branch of ``slice_cause[9]``'s QN
ran along ``u_slice0``'s edge. The second build took each cause tap from the
buffered copy of its QN nearest to the pending register, and routed clean,
but its setup at SS fell from +32.9 ps to +10.3 ps on the new path::

   1   14.9  466.0  223.8 1158.9 ^ spare_41_5/Y (AOI22xp5_ASAP7_75t_R)
   1    0.7   85.0   80.0 1238.9 v spare_18_8/Y (NAND3xp33_ASAP7_75t_R)

An AOI22xp5 beside the taps of slices 4 and 5 drove 14.9 fF of wire to the
NAND3 in another cluster. The third build takes all five gates from the cluster beside the
pending register (``spare_18``, whose AO21 stands 13.6 um from it), so that the long wires
are driven by the design's own buffers and inverters. The new gates' path
then keeps 193.5 ps.

Results
-------

==================================  =========  =========
Figure (flow's extraction)          Run 30     Run 32
==================================  =========  =========
Setup WNS at SS                     +32.9 ps   +21.7 ps
Hold WNS at FF                      +4.6 ps    +4.6 ps
Path through ``no_free_slot``       n/a        +193.5 ps
Path from ``err_repeated_child``    untimed    +21.7 ps
Spare gates taken                   n/a        5 (limit 30)
Router violations                   0          0
Cells added, moved or changed       n/a        0
==================================  =========  =========

The worst setup path of run 32 starts at ``u_slice5/err_repeated_child``,
whose clock-to-output in B0's slow view is 545 ps, and reaches
``slice_error[5]`` through four buffers that the A0 top put on the wire
while the pin had no arc. Before B0 the view had no arc there and the path
was untimed.

``make b0-check-engine`` passes: the layout XOR finds no difference in
placement or below M1 (349,521 placed instances, 279 cells), and the spare
count is 5 gates and no flop in one cluster. The XOR at first failed on the
instances inside ``reduce_slice``, because it also compared the via cells
that B0's slice routing changed. It now compares, inside a placed block as
at the top, only instances whose cells hold layers below M1. It still fails
on a copy with one cell moved a site inside ``reduce_slice`` and on one with
a cell moved at the top, and ``make b0-checks`` runs both bad inputs each
time. ``make b0-equiv-engine`` proves the routed top equal to the patched
RTL, and ``make b0-scan-engine`` shifts 29 of 29 chains with B0's slice
netlist.

Not checked
-----------

- The new branches add load to existing nets of the event logic. Their
  paths were timed only as part of the whole routed top, not one by one.

Sign-off
--------

``signoff/reduce_engine_b0.toml`` ran whole on this layout with B0's slice
report (``build/signoff/reduce_slice_b0``) and recorded its figures. It
ended OPEN on the same ``tool:`` row as A0's top, whose grid B0 keeps::

  ir     open  drop/VDD fail 1.6299 % (at most 1.5), 11.4 mV at u_slice0 (108.648, 87.837)
               drop/VSS pass 1.3307 % (at most 1.5)
  slack  pass  setup/func/SS 0.021798 ns, u_slice5/err_repeated_child to slice_error[5]$_DFF_P_/D
  frozen pass  placement, base_layers, ports, pins, outline, layer/V0: 0 changes
  levels pass  reduce_slice: build/signoff/reduce_slice_b0/report.json says PASS
  goals  pass  cells_added 0 (at most 0), cells_moved 0 (at most 0)
  SIGNOFF OPEN reduce_engine_b0: 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Hold at FF is +4.6 ps. ``make check-ir-share-b0`` passes with the stand-in
at the top (0.32% VDD, 1.33% VSS) and B0's slice (0.83%, 0.84%), 1.15% and
2.17% over both levels.
