All-reduce engine specification
===============================

The engine combines the chunks that up to 16 children send for one collective
and chunk sequence, and sends the result to the egress ports of the
collective's group. It is one quadrant's engine of the switch and is built in
ASAP7 for 1.2 GHz at the SS corner (0.63 V, 100 C). Six identical reduction
slices (``reduce_slice``) are hardened once and placed six times under a top
level (``reduce_engine``) that steers chunks in, replicates results out and
holds the APB registers. What is seen at the ports and registers is given in
the interface specification. This document describes how the engine is built
and why its sizes are what they are.

Units
-----

=====================  =====  ===================================================
Unit                   Level  Contents
=====================  =====  ===================================================
Ingress                top    Input register and two-entry buffer per channel,
                              beat counter and header comparison, group lookup,
                              slot mapping, drops at ingress
Dispatch               top    One arbiter per slice, credit counter, release
                              insertion, link register
Multicast and egress   top    Request queues, allocator, eight-beat FIFO and
                              output register per egress port
Registers              top    APB slave, status, error capture, interrupt,
                              crossings to and from ``clk``
Input buffer           slice  Eight-word credit FIFO
Match                  slice  Slot lookup and update on the 64x64 RAM, slot
                              state registers
Accumulation buffer    slice  Eight 128x64 RAMs, read-modify-write with
                              forwarding
Combine lanes          slice  ``LANES`` 32-bit lanes for add, maximum and minimum
Completion             slice  Eight-beat result FIFO, multicast request, output
                              register
Feedthrough            slice  One registered link word with its return bit
=====================  =====  ===================================================

Data flow
---------

A beat enters an ingress channel's input register, then its two-entry buffer.
At beat 0 the channel reads the ingress copy of the group table and computes
the slot index, slice and slot. Beats 1 to 3 are compared with beat 0. The
channel's head word then waits for the dispatch arbiter of its slice, which
grants whole chunks and sends them to the slice's input buffer through the link
register while it holds credits.

The arbiter keeps its grant while the granted channel's next chunk maps to the
same slice, for up to four chunks. When 16 children send the same sequence at
the same time, all 16 chunks map to one slice. Plain round robin then serves
one chunk every four cycles per channel and the engine carries about 1.2 beats
per cycle. With the kept grant, channel 0 sends its four chunks of sequence
``s`` to slice ``k`` while the other channels wait, then moves to slice ``k + 1``
with sequence ``s + 1`` as channel 1 takes slice ``k``. The channels fall into
step one slice apart, and all four channels transfer every cycle.

The slice pipeline takes one beat per cycle at eight lanes.

=====  =======================================================================
Stage  Work
=====  =======================================================================
S0     Input buffer
S1     Read the match RAM at the slot and the buffer RAMs at (slot, beat)
S2     Compare the tag, classify the chunk, update the slot (the slot loop)
S3-S5  Combine in the lanes
S6     Register the result, write it to the buffer or pass it to completion
=====  =======================================================================

The slot loop in S2 is the critical path of the slice. Back-to-back chunks of
one slot must see the last update, so the match RAM's read data, or an update
still in flight, goes through the tag compare, the mask update and the state
logic into the update register in one cycle. The RAM is written from that
register one cycle later, so a bypass covers the two updates still in flight.
The loop must close with 120 ps of setup slack at SS in A0, because revision
B0 adds the repeated-child drop inside it.

The accumulation buffer's read-modify-write spans five cycles, from the read
address in S1 to the write at the end of S6. Chunks of one slot are at least
four cycles apart at the slice, so a chunk four or five cycles behind an
earlier one of the same slot takes that chunk's result from the write register
or one register behind it. No beat stalls for this.

When the final chunk's beat 3 passes S2, the completion unit requests the
multicast. The request waits until beat 3 so that a short chunk never requests
(a chunk that ingress ends as short after an idle gap would otherwise have
half its result sent). The allocator grants when every port of the group has
room for four beats, and the four beats then arrive at fixed cycles, so grants
to one port can follow every four cycles and a port takes a beat every cycle.

Latency
-------

===================================================  ======
Stage                                                Cycles
===================================================  ======
Ingress register, buffer and mapping, dispatch       3
Feedthrough (in for east slices, out for west)       1
Slice S0 to S2, request                              3
Request to grant at the slice                        2
Grant to the slice's output register                 2
Egress FIFO and egress register                      2
Total to the first egress beat                       13
===================================================  ======

The limit is 14 cycles. The figure is measured by the testbench's latency run.

Throughput
----------

Each slice takes a beat every ``8 / LANES`` cycles. Six slices at eight lanes
could take six beats per cycle, so the four channels bound the engine at four
beats per cycle. At ``LANES`` below 6 the slices bound it at ``0.75 * LANES``.
The four beats per cycle hold for the in-step traffic that the interface
specification states, because the kept grant puts the four channels on four
different slices.

Memories
--------

Each slice holds one ``fakeregfile_64x64`` for the match words and eight
``fakeregfile_128x64`` for the buffer, 54 RAMs in the engine. Both are used
with ``rclk`` and ``wclk`` on ``clk``. Each RAM sits behind a wrapper
(``ram_64x64``, ``ram_128x64``) that ties the write mask high and blocks writes
while ``scan_en`` is high. The kit ships no usable model of these RAMs, so the
project has its own (``models/``). A read of the word written on the same edge
returns an unknown value, which the design never uses.

The RAMs need 50 ps of hold on every input at every corner, and their Liberty
is the same at every corner, so the 10% derate for a view with typical timing
only is applied to them. Read data arrives 218 ps after the clock, or 240 ps
with the derate.

Clocks, resets and test
-----------------------

``clk`` drives the slices and the top's data path. ``pclk`` drives only the APB
slave and its registers. ``rst_n`` is synchronized in the top and reaches each
slice through a registered reset tree, so slice and top flops use synchronous
resets. That suits ASAP7, whose scan flops have no asynchronous reset. Only the
reset synchronizers use asynchronous clears. The synchronizer's output also
gates ``ingress*_ready`` and ``egress*_valid``, which therefore fall as soon as
``rst_n`` is asserted.

Group-table writes and slot releases cross from ``pclk`` to ``clk`` by a
request and acknowledge handshake with the data held stable. Error events cross
back the same way in a bundle that is collected on the ``clk`` side. Every
crossing goes through the synchronizer wrapper ``sync_bit``.

Register banks of 32 bits or more that load on a valid are clock gated through
the ``clock_gate`` wrapper on ``ICGx1_ASAP7_75t_R``, with its test enable on
``scan_en``. Scan chains hold flops of one clock domain each: four per slice,
four ``clk`` chains and one ``pclk`` chain at the top. Synchronizer and reset
synchronizer flops are not scanned.

Floorplan
---------

The six slices stand in two columns of three rows with 12 um channels between
them, and data flows from west to east.

=============  ==================  ==========================================
Region         Size                Contents
=============  ==================  ==========================================
Slice          about 112 x 112 um  One slice at 62% utilization
West strip     about 40 um wide    Ingress, dispatch, ingress table
East strip     60 um wide          Keep-out at its north end, multicast and
                                   egress below it
South strip    about 30 um tall    APB registers, crossings, reset
                                   synchronizers, clock root
Die            about 336 x 396 um  All of the above
=============  ==================  ==========================================

Each slice has its input link and feedthrough input on its west edge, and its
output link and feedthrough output on its east edge, at matching heights. Every
connection between the top and a slice is therefore a straight hop across a
channel, and the top routes over the slices only on M7. The keep-out of
60 x 60 um at the north-east corner has a placement blockage and a routing
blockage on every layer, and the power grid stops at its edge.

Inside a slice, the input buffer and match unit sit at the west edge, with the
match RAM beside them. The buffer RAMs stand in four columns of two against
the north edge, each column beside its two lanes, with their pins facing the
lanes. The RAMs block M1 to M4 and M5 runs north to south, so the links and
the feedthrough run west to east in the band below the RAM columns.

Power
-----

Slices route M1 to M6 and put their supply pins on M6 straps. The top routes
to M7, and its M7 straps cross the slices' M6 pins. The static drop limit of
2.5% per rail is shared as 1.0% in the slice and 1.5% at the top, because the
drops of the two levels add. Each RAM is taken at 1.5 mW.

Spare cells
-----------

Spare cells (two-input gates, AOI and OAI gates, inverters, buffers and scan
flops) stand in clusters on a grid of at most 24 um at both levels, inserted
after global placement with their inputs tied, with a denser cluster beside the
match unit. The 30 um rule is taken as the Manhattan distance between cell
centres. On a 24 um grid a cell is at most 24 um from the nearest cluster, which
leaves room for a cluster that must move off a RAM. They stay under 3% of cell
area.

Budgets
-------

============  =========================================================
Item          Budget
============  =========================================================
Slice cells   44,000 at eight lanes (``LANES`` set after trial synthesis)
Top cells     33,000 in the statement of work, nearer 40,000 by flop count
Top flops     about 19,000
Slice flops   about 9,500
Clock         833 ps, less 25 ps uncertainty and 5% OCV on cells and nets
RAM paths     read data 240 ps with the derate, setup and hold 50 ps
IR drop       slice 1.0%, top 1.5%
SLVT cells    at most 32% of cells
============  =========================================================
