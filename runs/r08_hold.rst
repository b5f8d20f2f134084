Hold at the top: the ECO's buffers and the input ports
======================================================

Run 18's ECO stage inserted 4,366 hold buffers for one miss of 2.1 ps at SS,
most of them on the ingress inputs, and one of those buffers took an input
path's setup to -9.7 ps at sign-off.

Cause of the buffer count
-------------------------

Two faults added up. The routed repair timed from its own extraction, which
read the routed top differently from its SPEF (record of correlation). And
the router's hold repair pads every end that meets the margin by little, not
only the ends that miss it. The new ECO stage showed the second fault alone on
run 23: timed from the open timer's extraction, with one end missing a hold
margin of 2 ps by 0.1 ps, ``repair_timing -hold`` inserted 5,213 buffers::

  figure eco_start_hold_wns_fast_ps 1.9
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5213 hold buffers.

Fix
---

The ECO stage's repair (``tools/eco_repair.tcl``) mends only the ends that
miss the margin, with the repair's option for missed ends alone (named in
``tools/README.rst``), on the open timer's extraction, read for each corner with the constraints read again behind the
SPEF. Run 25's ECO then found no end under the margin and added no buffer,
and run 29's added 2 for 2 ends.

=========================================  ========  ========  ========  ========
Top                                        Run 18    Run 23    Run 29    Run 30
=========================================  ========  ========  ========  ========
Hold buffers added by the ECO stage        4,366     5,213     2         10
Hold buffers in the routed top             n/a       27,391    19,365    21,112
Hold WNS at FF after the ECO (flow)        +10.5     +6.5      +3.4      +4.6
=========================================  ========  ========  ========  ========

Run 18's total was not counted and its layout is gone. The other totals
come from ``scripts/count_cells.py`` on each run's ``final.def``. Run 30's
flow figure reads the constraints again behind the SPEF; the others do not. Most of
the 19,365 come from the tree's repair, which keeps ``HOLD_MARGIN`` (3 ps at
the top) on estimated wires, and mends the scan shift paths between flops
whose clocks differ by up to 35 ps at FF.

Why the input ports need hold buffers
-------------------------------------

Every input of the core clock has a minimum delay of 0 against the
registers' mean clock arrival (the locked port budget is 0 to 375 ps). A
register at a port, clocked at the mean, needs the input path to be longer
than the hold uncertainty of 8 ps plus its own hold time. The registers at
the top's ports lie up to 13.8 ps from the mean at FF in run 30
(``clock_clk_fast_port_offset_ps`` in ``logs/routed_func.log``), so the path
from the port needs about 20 ps more than the port buffer gives. Of run 29's
hold buffers, 2,619 stand on the paths of 1,091 inputs.

The cause was attacked at the clock: the registers that take core-clock
inputs were given a latency of -15 ps before the tree, and the tree was asked
to build that latency as skew, with the tree builder's own option for that.
The tree built
leads from 2.4 to 317 ps, because the input registers behind the ingress
clock gates took the gates' lead, and setup fell to -84.5 ps behind the
tree's repair. That attempt was dropped. A lead of this kind needs a tree of
its own for the ungated input registers, as the slice's RAMs have; that is
not done. The input ports keep their hold buffers, which the port budget
calls for, within the sign-off's rule on port-register skew (13.8 ps of 30).

Run 29's whole sign-off
-----------------------

The whole sign-off of run 29 read hold at FF as -1.0 ps on four input paths
(``ingress0_header[30]`` to its input register), where the flow read
+3.4 ps. Read again behind the SPEF, the constraints put the flow's figure
at +0.9 ps; the rest of the gap comes from timing both corners in one
session, where sign-off times each corner alone. The ECO stage therefore
repairs hold to 4 ps (run 30), where it added 10 buffers for 11 ends.
