First placement at both levels
==============================

Both levels were placed at full size on the designed floorplan, with scan
flops swapped in, chains stitched by location, spare cells inserted and clock
gates in, at SS with 5% OCV and 25 ps of setup uncertainty and ideal clocks.

Slot loop
---------

The slot loop kept 163.6 ps in run 2. The match unit was then changed to
bypass from both the update register and the write register, as the Murphi
pipeline model requires, and run 3 showed the loop at 86.1 ps, below the
120 ps that revision B0's drop term needs::

  Startpoint: u_match.u_ram.u_macro (rising edge-triggered flip-flop clocked by clk)
  Endpoint:   u_match.s3_write
  9 cells, slack 86.1 ps

The repair had spent the loop's margin on area, because nothing asked it to
keep more. The flow now gives repair a path margin of 120 ps on the paths
through the match RAM's read data and the update and write registers, so that
repair keeps the reserve without a change to the constraints that sign-off
reads. Run 4 keeps 213.4 ps on the loop, and the slice's worst path moved
into a combine lane (23 cells, +31.3 ps).

Top
---

The top met by +28.1 ps on the first slice views. Spreading the spare-cell
clusters out of the crowded strips cost 14 ps (run 6), and the new slice
views from run 4 gave -0.3 ps (run 7). Run 8 met again at +0.8 ps after
global placement had shown -457 ps before repair. The worst path runs in the
multicast allocator, from a request queue's group index to the queue head,
19 to 20 cells deep.

==============  ============  ============
Figure          reduce_slice  reduce_engine
==============  ============  ============
WNS             +31.3 ps      +0.8 ps
Slot loop       213.4 ps      n/a
Cells placed    35,853        78,770
Cell area       5,567 um2     12,584 um2
Utilization     69.0%         66.8%
Overflow        0 gcells      0 gcells
Scan flops      8,322         20,069
Chains          4             4 clk, 1 pclk
SLVT cells      12.3%         5.4%
Spare area      0.57%         n/a
==============  ============  ============

``signoff run --early`` passed lock, placement, exceptions, constrained and
sdc at both levels. The first early run of the top failed ``constrained`` on
54 east-slice feedthrough pins that the west slices drive from tie cells (the
kind and expected fields of result words, which are always 0). The top's
constraints now hold these pins at 0 by case analysis, with that reason, and
the slice's configuration lists the constant outputs.

Not checked at this stage: hold (ideal clocks), routing, and any timing with
extracted parasitics. The slice views used by the top are from the placed
slice with ideal clocks, so the top's figures are estimates until the slice
is routed.
