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
Dispatch               top    One arbiter per slice, credit counter, a bit
                              for each slot with a release waiting, link
                              register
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

Revision B0
-----------

B0 adds the two late changes as a metal-only ECO from spare cells. In the
slice, the repeated-child drop is built from the loop cluster beside the S2
registers (19 gates and one spare flop). A0 keeps no logic for it except the
slice's ``err_repeated_child`` output, which is tied low and has its port
buffer.

A0 already holds the register of ``ERR_STATUS.NO_FREE_SLOT`` with its clear,
its reset by ``presetn`` and its read-back, and the event bit that carries it
from ``clk`` to ``pclk`` (``event_no_free_slot``). Only the event's source is
tied low at the top. B0's change 2 supplies that source from the six slices'
registered slot-conflict events, which takes five spare gates at the top, so
no new crossing appears. The RTL of both changes is ``eco/b0_rtl.patch``.

Latency
-------

===================================================  ======
Stage                                                Cycles
===================================================  ======
Ingress buffer and mapping, dispatch                 2
Feedthrough (in for east slices, out for west)       1
Slice S0 to S2, request                              3
Request to grant at the slice                        2
Grant to the slice's output register                 2
Egress register, and the edge that sees it high      2
Total to the first egress beat                       12
===================================================  ======

The table counts ``clk`` edges as the interface specification counts the
limit of 14 cycles, so the edge that loads the final beat into the ingress
register is not counted. The testbench's latency run measures 12 cycles on
every port.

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
``fakeregfile_128x64`` for the buffer, 54 RAMs in the engine. Each RAM sits
behind a wrapper (``ram_64x64``, ``ram_128x64``) that ties the write mask high
and blocks writes while ``scan_en`` is high. The kit ships no usable model of
these RAMs, so the project has its own (``models/``). A read of the word
written on the same edge returns an unknown value, which the design never
uses.

The wrapper clocks ``rclk`` and ``wclk`` through two clock gates of its own,
the first enabled by the read enable and the second by the write enable,
each with ``scan_en`` as its test enable. A clock pin therefore sees a rising
and a falling edge only in a cycle whose edge reads or writes, and while
``scan_en`` is high. In a cycle without a read, ``read_data`` holds the word of
the last read, as it did when ``rclk`` ran free and the read enable was low.
The function at the wrapper's ports is unchanged. Each gate is placed beside
its macro's clock pins.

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

A slice must see its ``rst_n`` low at two or more rising edges of ``clk``. It
registers ``rst_n`` at the first edge and clears every register that has a
reset, the state flops of all 64 slots among them, at the second. Nothing in
the slice is cleared over several cycles. The RAMs are not cleared at all,
because a free slot never uses its match word or buffer words. What a pulse of
a single edge leaves in the slice is not specified.

The reset tree gives each slice far more than two edges. A slice's ``rst_n``
falls with the engine's ``rst_n``, through the asynchronous clear of the reset
synchronizer, and rises at the fourth edge after the engine's ``rst_n`` rises.
It can fall too close to an edge for that edge to see it, so the engine's
minimum of 48 cycles holds each slice's ``rst_n`` low for at least 51 edges.

Group-table writes and slot releases cross from ``pclk`` to ``clk`` by a
request and acknowledge handshake with the data held stable. Error events cross
back the same way in a bundle that is collected on the ``clk`` side. Every
crossing goes through the synchronizer wrapper ``sync_bit``.

Register banks of 32 bits or more that load on a valid are clock gated through
the ``clock_gate`` wrapper on ``ICGx1_ASAP7_75t_R``, with its test enable on
``scan_en``. Scan chains hold flops of one clock domain each: four per slice,
four ``clk`` chains and one ``pclk`` chain at the top. Synchronizer and reset
synchronizer flops are not scanned.

RAM clocks
~~~~~~~~~~

Each RAM port's clock runs through its own clock gate in the wrapper (see
Memories), so that a macro's clock pins toggle only in cycles with an
access. The RAMs' Liberty charges 1.345 pJ on every edge of ``rclk`` and of
``wclk`` whatever the enables, so a free-running clock costs each pin
3.23 mW at 1.2 GHz, and the nine macros of a slice 58.1 mW. A gated pin costs
2.69 pJ for each cycle with its access.

The cycles with an access come from sign-off's power workload on release
1.2 (the engine testbench's workload run, the activity of slice 0, 2045.4 ns
or 2,455 cycles), where each enable's share of high time is its share of
cycles:

=====================  ==========  ===========  ==============  ==============
RAMs                   Reads       Writes       Free-running    Gated
=====================  ==========  ===========  ==============  ==============
Eight buffer RAMs,     512         480          6.45 mW         1.31 mW
each                   (20.88%)    (19.57%)
Match RAM              256         256          6.45 mW         0.67 mW
                       (10.44%)    (10.44%)
Slice                                           58.1 mW         11.1 mW
=====================  ==========  ===========  ==============  ==============

Gating therefore takes about 47.0 mW off each slice on this workload: from
83.65 mW to about 36.6 mW, plus the few tenths of a milliwatt that the 18
gates and their buffers draw, and from 526.7 mW to about 244 mW for the
engine if every slice sees the same load. These figures rest on the RAMs'
typical-only Liberty and the fixed 1.5 mW a RAM, so they are estimates.

The gates' clock pins hang on a tree of their own, which leaves the RAMs'
clock pins 50 to 70 ps ahead of the registers' mean arrival at SS. The tree's
root size and a short chain of buffers are chosen so that the match RAM's
read clock, where the slot loop starts, lies nearest the middle of the
window. Each gate stands beside its macro's clock pin and is swapped to
``ICGx5_ASAP7_75t_R`` in the layout, because a macro's clock pin loads 25 fF,
which the smallest gate drives with 330 ps of slew. The gate's own delay
puts its clock about 85 ps ahead of the macro's at SS, so a gate's enable
must arrive about 145 ps before the registers' mean clock, less the gate's
setup of about 80 ps. The read enables come through the input buffer's head
select, about ten cells from its registers, and are the tightest of them.

Floorplan
---------

The six slices stand in two columns of three rows with 10.8 um channels
between them, and data flows from west to east. Both outlines were fixed at
RTL freeze, and their die areas are goals of sign-off.

=============  ===================================  ========================================
Region         Size                                 Contents
=============  ===================================  ========================================
Slice          110.16 x 110.16 um, core 108.0 um    One slice
               square
Channel        10.8 um between columns and between  Soft placement blockages, which keep the
               rows                                 top's logic out but let repair buffers in
West strip     52.488 um wide                       Ingress, dispatch, ingress table
East strip     60.048 um wide                       Keep-out at its north end, multicast and
                                                    egress below it
South strip    33.48 um tall                        APB registers, crossings, reset
                                                    synchronizers, clock root
Keep-out       60 x 60 um at the north-east corner  Nothing
Die            345.816 x 387.720 um                 All of the above
=============  ===================================  ========================================

A strip is measured from the core edge to the nearest slice. The north row of
slices ends at the core's north edge, so the top has no north strip. The
west strip was planned at 40 um and was widened to 52 um, because its
vertical layers overflowed global routing by about 150 gcells. It carries the
four channels' vertical bus and the links to the north slices.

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

Slice outline
~~~~~~~~~~~~~

The slice's core is a square of ``CORE_SIDE`` = 108.0 um. It was sized for a
synthesis utilization of 62% (see Utilization below). The synthesized cells
take 4,691.5 um2 and the nine RAMs 2,481.2 um2, so the core must hold
7,172.7 / 0.62 = 11,569 um2, a side of 107.56 um. The outline grid
(``OUTLINE_GRID`` = 2.16 um, eight rows and 40 sites) rounds this to 50 steps,
108.0 um. The side stays fixed when the netlist changes, and the floorplan
stage prints the side that the present netlist would give
(``derived_core_side_um``) beside it. A pin margin of 1.08 um on each side
makes the die 110.16 um square, 12,135 um2, against the goal of at most
12,140 um2.

Engine outline
~~~~~~~~~~~~~~

You can derive the top's outline from the slice's die, the strips, the
channel limit of 12 um and the steps of the slice origins. Slice origins step
by ``SLICE_STEP_X`` = 1.728 um across, a multiple of every vertical track
pitch and of the 0.054 um site, and by ``SLICE_STEP_Y`` = 8.64 um up, a
multiple of every horizontal track pitch and of the 0.27 um row. The slices'
pins and rows therefore fall on the top's tracks and rows. The pitch from
slice to slice is the slice's side plus the channel limit, rounded down to
the step. The first column and row stand at the core margin plus the strip,
rounded up to the step. The core is then rounded up to whole sites and rows,
and the die adds the core margin of 1.08 um on every side.

==================  =====================================================  ===========
Figure              Arithmetic                                             Result (um)
==================  =====================================================  ===========
Column pitch        (110.16 + 12) / 1.728 = 70.7, down to 70 steps         120.960
Row pitch           (110.16 + 12) / 8.64 = 14.1, down to 14 steps          120.960
Channel             120.96 - 110.16                                        10.800
West column         (1.08 + 52) / 1.728 = 30.7, up to 31 steps             53.568
South row           (1.08 + 30) / 8.64 = 3.6, up to 4 steps                34.560
Core width          53.568 + 120.96 + 110.16 + 60 - 1.08 = 343.608, up to  343.656
                    6,364 sites
Core height         34.56 + 2 x 120.96 + 110.16 - 1.08 = 385.56, exactly   385.560
                    1,428 rows
Die                 core + 2 x 1.08                                        345.816 x
                                                                           387.720
==================  =====================================================  ===========

The die is 134,080 um2, against the goal of at most 134,100 um2. In row
``r``, slice ``2r`` stands at x = 53.568 um and slice ``2r + 1`` at
x = 174.528 um, and the rows stand at y = 34.56, 155.52 and 276.48 um. The
east column ends at x = 284.688 um, 1.128 um short of the keep-out, which
spans x = 285.816 um and y = 327.72 um to the die's north-east corner. The
floorplan and macro stages print these figures in their logs (``die_um``,
``channels_um``, ``keep_out_um``, ``channel_blockage_um`` and ``slice_um``).

Utilization
~~~~~~~~~~~

The slice's utilization target of 62% is a synthesis utilization: the
synthesized standard-cell and RAM area over the core area. It sized the
slice's core at RTL freeze and is the only utilization target. The floorplan
stage prints it for the present netlist (``synthesis_utilization_pct``), and
the floorplan check holds it within 1.5 points of 62%. The top's outline
follows from the slices and strips, so the top has no utilization target.

The table gives it beside three other figures that describe how full the
slice is. Use their own names for them, so that none is taken for the target.

======================  ==================================================  =======  =======
Name                    Definition                                          Slice    Top
======================  ==================================================  =======  =======
Synthesis utilization   Synthesized cell and RAM area over the core area,   61.5%    n/a
                        against the 62% target
Placement density       The density to which global placement spreads the   0.70     0.45
                        cells (``PLACE_DENSITY``), a local figure and not
                        a share of the core
Routed utilization      Area of every cell and RAM of the routed layout     71.9%    n/a
                        except fill and decap, over the core area. It
                        includes scan flops, taps, spares, repair, hold
                        buffers and the clock tree.
Row utilization         Standard-cell area of the routed layout without     63.4%    n/a
                        taps, fill and decap, over the core area that the
                        RAMs leave free
======================  ==================================================  =======  =======

Routed utilization is what ``scripts/check_floorplan.py`` prints as
"utilization placed" when it runs on a routed DEF (``make check-routed``),
and it must stay at or below 75%. Row utilization is the utilization column
of the runs table (65.1% in run 15). In release 1.2's routed slice (run 44)
the layout holds 5,822.5 um2 of standard cells without taps, fill and decap,
80.9 um2 of taps and 2,481.2 um2 of RAMs in a core of 11,664 um2. That gives
(5,822.5 + 80.9 + 2,481.2) / 11,664 = 71.9% routed utilization and
5,822.5 / (11,664 - 2,481.2) = 63.4% row utilization, against 74.3% and 66.5%
in release 1.1, whose slice held 6,102.8 um2.

Power
-----

Slices route M1 to M6 and put their supply pins on M6 straps. The top routes
to M7, and its M7 straps cross the slices' M6 pins. Each RAM is taken at
1.5 mW.

The static drop limit is 2.5% per rail for both levels together, because the
drops of the two levels add. The slice closed at 0.830% on VDD and 0.838% on
VSS in release 1.2's sign-off, so its share is 0.85% and the top's is the
remaining 1.65%. Sign-off judges each level against its share, and
``make check-ir-share`` adds both levels' sign-off figures by rail against
the 2.5% sum.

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

=============  =========================================================
Item           Budget
=============  =========================================================
Clock          833 ps, less 25 ps uncertainty and 5% OCV on cells and nets
RAM paths      read data 240 ps with the derate, setup and hold 50 ps
IR drop        2.5% per rail over both levels, shared as under Power
SLVT cells     at most 32% of cells
=============  =========================================================

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input but ``scan_in`` and ``scan_en`` is driven by a register.
The top's dispatch registers drive the links of slices 0, 2 and 4, the west
slices' output registers drive the links and feedthrough of slices 1, 3 and 5
across the channel, the multicast allocator drives ``mc_grant``, and the
reset tree's slice stage drives ``rst_n`` through a gate with the
synchronized reset. The slice's constraints therefore give these inputs a
minimum input delay above 0, counted like the maximum from the mean clock
arrival at the slice's registers, in both modes.

The minimum stands for the earliest time after that mean at which new data
from the driving register reaches the slice's pin. It is the driving
register's clock arrival less the slice's mean, plus the register's minimum
clock-to-output delay and the cells and wire up to the pin, each with the
early derate. ``make flat-timing`` measures it on every input bit of the six
copies at FF and SS (``scripts/port_budgets.tcl``). On release 1.1's layouts
every least value lay at FF, and the values at SS were 87 to 135 ps. Each
interface's budget is its least value less 10 ps, rounded down, and a
budget is kept while every build still meets it. On release 1.2's top
``mc_grant`` arrived earlier than on release 1.1's (45.6 ps against
60.6 ps), and its budget comes from the new figure. The margin covers the
gap between the mean and the register that the constraints take as
reference, and the moves of the top's tree and buffers when the top is laid
out again. The table gives release 1.2's least values, on which the link
and the reset keep 5.2 and 2.4 ps of their margin:

===============  ========================================  ===========  =========================  ======
Interface        Inputs                                    Least (ps)   Bit                        Budget
===============  ========================================  ===========  =========================  ======
Link             ``in_valid``, ``in_data``                 31.2         ``u_slice2/in_valid``      26 ps
Feedthrough      ``ft_in_valid``, ``ft_in_data``,          42.6         ``u_slice0/ft_in_valid``   29 ps
                 ``ft_credit_in``
Multicast grant  ``mc_grant``                              45.6         ``u_slice1/mc_grant``      35 ps
Reset            ``rst_n``                                 29.4         ``u_slice2/rst_n``         27 ps
Scan             ``scan_in``, ``scan_en``                  top's ports                             0
===============  ========================================  ===========  =========================  ======

Bits that the top ties or holds by case analysis launch nothing and are left
out. The assertion of ``rst_n`` comes from the synchronizer's asynchronous
clear and is not timed, so the reset's budget holds for its release. ``make
flat-timing`` fails when any bit of a build arrives earlier than its budget,
read from the slice's constraints of either mode. The slice's timing views do
not depend on the minimum delays (the fast view written with the link's
minimum at 0 and at 26 ps came out byte for byte the same), so the top's
repair and sign-off read each pin's real hold requirement.

Each output interface gets its maximum output delay from the top as built.
For each output bit of the six copies, ``make flat-timing`` takes the latest
arrival at the bit's driver inside the slice that still meets every register
of the top or the east slice that the bit reaches, at SS
(``scripts/output_budgets.tcl``). The top's part of the bit is the time from
that arrival to the next clock edge at the copy's mean clock arrival, less
the 25 ps of uncertainty, so it counts the top's wire and logic and the
capturing register's clock arrival and setup. The wire inside the slice from
the driver to its pin counts as the top's, which errs on the safe side. Each
interface's budget is its largest part in either revision plus 20 ps,
rounded up to 5 ps. The margin covers the moves of the top's buffers and
tree when the top is laid out again, which shifted the input arrivals by up
to 15 ps from release 1.1 to release 1.2. Its load is the largest
capacitance that a bit's driver saw in the flat timing of release 1.2 and of
release 1.3's first top, in either revision, plus 10%, rounded up. The top
laid out again moved the loads by up to 3.8 fF (``mc_request``, 25.1 to
28.9 fF). Both modes carry the loads. In shift mode every output keeps
half the 10 ns period, which is above every budget.

On release 1.2's flat timing the top took far more than the earlier flat
budget of 300 ps from the odd slices, whose results and feedthrough go to
the egress ports at the east edge through the egress multiplexers. Revision
B0 drives ``err_repeated_child`` from spare cells over 100 um of wire, which
sets the errors' load:

=================  ==================================  ============  ==============================  =======  ======
Interface          Outputs                             Top's part    Bit                             Load     Budget
=================  ==================================  ============  ==============================  =======  ======
Result             ``out_valid``, ``out_data``         513.8 ps      ``u_slice1/out_data[200]``      33 fF    535 ps
Feedthrough        ``ft_out_valid``, ``ft_out_data``,  491.2 ps      ``u_slice1/ft_out_data[153]``   36 fF    515 ps
                   ``ft_credit_out``
Multicast request  ``mc_request``, ``mc_group``        500.8 ps      ``u_slice2/mc_group[2]``        32 fF    525 ps
Errors             ``err_*``                           320.3 ps      ``u_slice5/err_slot_conflict``  28 fF    345 ps
Link credit        ``in_credit``                       429.3 ps      ``u_slice4/in_credit``          20 fF    450 ps
Scan               ``scan_out``                        top's ports                                   4 fF     300 ps
=================  ==================================  ============  ==============================  =======  ======

The slice thus has 833 - 25 - 535 = 273 ps from its clock to a result pin.
Output registers drive their pins through an inverter, since the scan flops
have only ``QN``, and a port buffer sized for the load. ``make flat-timing``
fails when an output bit of a build leaves its driver later than its budget
allows, or when a bit's load exceeds its interface's load, read from the
slice's functional constraints. It reports the top's part of each interface
without judging it. A top laid out again against the faster slice views
spends the time that they leave it, so its part can exceed the budget that
it was derived from while the flat timing still meets. The budget binds the
slice, and the top's own sign-off and the flat timing bind the top.

Sizes
~~~~~

The planned sizes are the synthesized sizes with ``LANES`` at 8, the top of
its accepted range. The statement of work's estimates stand beside them for
comparison only. No function is added or removed to bring a level nearer its
estimate. The ``cells`` entry of each level's limits is the ceiling of
sign-off's size check, twice the level's estimate, and is not a planned size.

=====  ============  ========  ===========  ======  ==========
Level  Planned size  Estimate  Size check   Flops   Plan's
       (cells)                 ceiling              flops
=====  ============  ========  ===========  ======  ==========
Slice  30,822        44,000    88,000       8,322   about 9,500
Top    52,200        33,000    66,000       20,109  about 19,000
=====  ============  ========  ===========  ======  ==========

Cells are the standard cells of ``build/reduce_slice/synth.v`` and
``build/reduce_engine/synth.v``, without the RAMs and the slices. The top's
count changes by a few hundred cells from one synthesis run to the next, so
the table names the netlist it was counted from. The slice has fewer flops
than planned because the S1 register was left out, and the input buffer's
head addresses the RAMs directly.

Top cells by unit
~~~~~~~~~~~~~~~~~

``python3 scripts/count_units.py build/reduce_engine/synth.v`` prints this
table from the top's synthesized netlist, the one counted above. It sorts the
cells by instance-name prefix. Flops are flip-flops and latches (``DFF*``,
``SDF*``, ``DHL*``, ``DLL*``), and clock gates are ``ICG*`` cells. Synthesis
keeps a module as a unit of its own only from 500 cells up
(``SYNTH_UNIT_SIZE``), so the slot map's cells carry the ingress channel's
names and are counted there.

=======================  ======  ======  ======  ===========
Unit                     Copies  Cells   Flops   Clock gates
=======================  ======  ======  ======  ===========
Slot map                 0       0       0       0
Ingress channels         4       11,361  4,272   16
Dispatch arbiters        6       6,157   1,992   6
Multicast allocator      1       3,400   469     0
Egress ports with FIFOs  4       22,586  10,700  36
Ingress table            1       2,211   1,920   64
Egress table             1       584     512     64
Registers and APB        1       538     190     2
Reset tree               1       29      29      0
Top level                1       5,334   25      0
Total                            52,200  20,109  188
=======================  ======  ======  ======  ===========

The top's flops agree with the plan's count. The plan's estimate of about
40,000 cells took about two cells per flop, and the top has 2.6, for three
reasons. Each egress port selects an arriving beat from six slices and reads
its FIFO through an eight-way selection, both 296 bits wide, which puts about
5,650 cells on 2,675 flops per port. Each dispatch arbiter selects a head
word from four channels, about 1,030 cells on 332 flops. The top level itself
holds 5,334 cells and 25 flops, which synthesis places between the units:
1,903 inverters from the dispatch arbiters' outputs to the slices (the flops
that synthesis uses have an inverted output only), about 1,280 OAI22 gates
that select the channels' head words for all six arbiters, and about 1,180
inverters behind the egress ports' registers. The same script on the slice's
netlist gives the eight combine lanes 18,168 of its 30,822 cells.

Routed cells by kind
~~~~~~~~~~~~~~~~~~~~

``scripts/count_cells.py`` sorts the components of a routed DEF by the step
that made them. A component is synthesized logic when its name is in the
synthesized netlist, even where the layout resized it or made it a scan
flop. The other components are sorted by master or name, in this order:

=================  ========================================================
Kind               Recognized by
=================  ========================================================
Fill and decap     ``FILLER*`` and ``DECAP*`` masters
Taps               ``TAPCELL*`` masters, at the row ends and every 20 um
Spares             ``spare_*``, with the clusters' own tie cells
Synthesized logic  Name in the synthesized netlist
Tie cells          ``TIEHI*`` and ``TIELO*`` masters, mostly named after
                   the instance whose input they tie
Port buffers       ``*_port_buffer*``
Scan               ``scan_out_buffer_*``, ``scan_link_buffer_*``
Clock tree         ``clkbuf*``, ``clkload*``, ``cts*``, ``ram_clock*``
Hold buffers       ``hold*``, and any other cell on an ``HB*xp67`` master
Repair             ``rebuffer*``, ``split*``, ``load_slew*``, ``remap*``,
                   ``wire*``, ``max_cap*``, ``max_length*``
=================  ========================================================

Any other name makes the script fail and print the name's pattern. The
repair names in the present layouts are ``rebuffer`` and ``remap`` in the
slice, and ``rebuffer``, ``remap``, ``load_slew`` and ``max_length`` at the
top. Port buffers and repair buffers on ``HB*xp67`` masters stay in their
own kind (1 port buffer in the slice, 36 port buffers and 24 repair buffers
at the top).

The table comes from release 1.2's routed slice (run 44) and routed top
(run 48), ``final.def`` of each with the ``synth.v`` of its own build. The
engine column adds six slices to the top. Release 1.1's layouts (runs 21
and 30) had 6,537 hold buffers in the slice and 21,112 at the top, 60,334 in
the engine, where release 1.2 has 22,992 (record of hold buffers of release
1.2).

============================  ======  =======  =======
Kind                          Slice   Top      Engine
============================  ======  =======  =======
Synthesized logic             30,323  52,076   234,014
Port buffers                  675     1,060    5,110
Repair                        1,733   12,441   22,839
Hold buffers                  2,573   7,554    22,992
Clock tree                    513     1,774    4,852
Scan                          4       4        28
Spares                        384     2,736    5,040
Tie cells                     587     34       3,556
Taps                          2,774   11,280   27,924
Total without fill and decap  39,566  88,959   326,355
Fill and decap                29,444  233,643  410,307
============================  ======  =======  =======

Repair removed 499 of the slice's synthesized cells and 409 of the top's,
which is why synthesized logic falls short of the planned sizes. Without
taps, the engine holds 298,431 routed cells (six times 36,792 plus 77,679,
the ``cells`` figure of each level's final log). Of these, 22,992 are hold
buffers and 4,852 belong to the clock trees, which leaves about 270,600 cells,
against the statement of work's about 300,000 as placed.
