Global routing of the top's west strip
======================================

Runs 22, 24, 26, 27 and 28 stopped at the top's global route, which stops
the flow on any overflow, each with one gcell of the west strip one track
over::

  violation type: Horizontal congestion
    srcs: net:clknet_0_u_ingress_table__0015_ net:clknet_leaf_1_u_ingress_table__0013_ ...
    comment: capacity:23 usage:23 congestion:1
    bbox = (23.3700, 112.2900) - (23.9400, 112.8600)
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Cause
-----

The gcell lies at x = 23.4 um, y = 112.3 um. Within 5 um of it stand 18 of
the ingress table's 64 clock gates, 15 buffers of their clock trees and 22
OA332 cells with seven pins each, under the ingress pins' M4 and M6 wires.
The overflow was on M2 against the capacity that the router's reserve
leaves. Lowering the reserve on M2 and M3 from a fifth to a tenth (runs 26
and 27) and on M4 to M7 from a twentieth to none (run 28) left the same
gcell over, because the router then packed the same cells' pins as tightly.

Fix
---

Every cell of the top now keeps one site of padding on each side, in global
placement and in every legalization (``PLACE_PADDING`` = 1 at the top). The
top has room for it: its placement density is 0.45. Run 29 routed globally
with no overflow and detailed routing left no violation.

=========================================  ======  ======  ======  ======
Top                                        Run 24  Run 27  Run 28  Run 29
=========================================  ======  ======  ======  ======
Reserve on M2 and M3                       0.16    0.10    0.10    0.10
Reserve on M4 to M7                        0.05    0.05    0       0
Padding (sites)                            0       0       0       1
Gcells over after global route             1       1       1       0
=========================================  ======  ======  ======  ======

The reserves of run 28 stay in the settings. The detailed router left no
violation in any run that reached it, with any of these reserves.
