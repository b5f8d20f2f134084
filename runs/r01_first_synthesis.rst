First synthesis at full size
============================

Both levels were synthesized at full size at the SS corner with the
project's synthesis script, the slice with eight lanes and the top with the
slices as black boxes. The cell counts by unit set ``LANES``.

==========================  ======  =========
Unit                        Cells   Copies
==========================  ======  =========
Combine lane                2,271   8
Completion unit             3,606   1
Accumulation buffer         3,146   1
Input buffer                2,680   1
Match unit                  1,534   1
Feedthrough                 327     1
Slice glue                  1,360   1
Slice total                 30,831  (8,322 registers)
Egress port                 5,405   4
Dispatch arbiter            1,027   6
Ingress channel             2,855   4
Multicast allocator         3,913   1
Ingress table               2,228   1
Egress table                584     1
Registers                   513     1
Top glue and reset tree     5,363   1
Top total                   51,798  (20,085 registers)
==========================  ======  =========

The slice comes to 30,831 cells at eight lanes, below the estimate of
44,000. Eight is the largest value that ``LANES`` may take, so it is the value
that comes nearest the estimate, and ``LANES`` stays at 8. Nothing was added
to reach the estimate. The engine totals about 236,000 synthesized cells and
about 294,000 placed cells (six placed slices at 35,853 and the top at
78,770), near the statement of work's 300,000.

The top is above the statement of work's 33,000 and the plan's 40,000. The
egress ports take 21,600 of it: four FIFOs of eight 296-bit beats with their
read and write selections. The flop count of the top, 20,085, agrees with the
plan's budget of about 19,000.

The slice's flop count, 8,322, is below the plan's 9,500, because the S1
register was left out (the input buffer's head addresses the RAMs directly),
which also keeps the engine's latency at 12 cycles.

The synthesis estimate's negative slack is before any repair and with wires
estimated by fan-out, so it is not a timing result. Placed timing is in the
record of the first placement.
