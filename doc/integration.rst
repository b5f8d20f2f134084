Integration notes
=================

These notes are for the chip team that places the all-reduce engine in a
quadrant of the switch. The engine is delivered as one hard block,
``reduce_engine``, with the six reduction slices already placed inside it.
The ports and registers are given in the interface specification.

Placement in the quadrant
-------------------------

The block is a rectangle. Ingress pins are on the west edge and face the
crossbar's ingress side, egress pins are on the east edge below the keep-out,
and the APB, scan, reset and clock pins are on the south edge. The 60 x 60 um
keep-out at the north-east corner is reserved for the quadrant's thermal
sensor and process monitor. The block has no cells and no signal routing in
it, and its power grid stops at its edge. You can route the sensor's own
signals over it from the north or east.

The block routes signals on M1 to M7 and owns M1 to M7 inside its outline.
Its power straps on M7 run north to south, 0.544 um wide, in VDD and VSS
pairs every 5.4 um. Connect the chip grid to them from M8 at every crossing.
The static drop of the block is at most 2.5% per rail, with the block fed
along the whole length of its M7 straps, so the drop in the chip grid above
M7 must be allowed for separately. The drops of the slice and the top add by
rail. Sign-off gives these drops for the layouts of release 1.4, in percent of
the 0.7 V supply, the same in both revisions:

==========  ======  ======
Level       VDD     VSS
==========  ======  ======
Each slice  0.405%  0.486%
Top         0.724%  0.636%
Both        1.129%  1.123%
==========  ======  ======

Note that the top's sign-off draws each slice's current at one
column in the slice's centre, and that the top's 5.1 mV on VDD builds in the
2.5 to 2.9 um of each M6 strap between that column and the nearest M7
crossings. Spread over the slice's straps, as its cells draw it, the same
current gives the top a much smaller drop (record of the static IR drop at the
top).

Clocks and resets
-----------------

``clk`` must be balanced with the crossbar's clock at the block's ingress and
egress pins, because the port budgets assume that the launching and capturing
registers outside see the mean clock arrival of the block's port registers.
``pclk`` is asynchronous to ``clk``. Both resets can be asserted and released
at any time, and each must be held low for at least 40 ns with both clocks
running.

The crossbar must discard the rest of a chunk that it was sending when the
core reset came, and resume at beat 0. The engine discards partial chunks on
its side, and it cannot tell a resent beat 0 from a later beat of an old chunk
with the same header.

Port timing
-----------

===========================  ==========  ===========
Interface                    Clock       Budget
===========================  ==========  ===========
Ingress and egress inputs    ``clk``     375 ps
Ingress and egress outputs   ``clk``     330 ps
APB and ``irq``              ``pclk``    5 ns
Every port in shift mode     its clock   5 ns
===========================  ==========  ===========

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 4 fF.

Software
--------

After a core reset, wait until ``STATUS.CORE_RESET`` reads 0, then write the
group table. Each group is written with ``GROUP_MAP`` (base and window) and
then ``GROUP_CTRL`` (masks and valid). Give every active group its own range
of slot indexes so that two groups never share a slot, and send sequence ``s``
of a group only after the results of every sequence up to ``s - w`` have been
received.

When a chunk is dropped, ``irq`` is raised if ``IRQ_ENABLE.ERR`` is set.
``ERR_FIRST`` gives the cause and source of the first error. A chunk dropped
for a wrong operation, or a short chunk, leaves its sequence without a result.
Wait until beat 3 of every chunk of that sequence that was already sent has
been transferred at ingress, release the slot with ``SLOT_RELEASE``, and then
have every child send its chunk again. The release takes effect after those
chunks (interface specification, section Slots). The same release is needed
before a collective ID and sequence are used for a new reduction.

Test
----

Scan has 29 chains, given in the interface specification's section Scan. Hold
``scan_en`` low in functional mode. Both clocks run at 10 ns while shifting.
The RAMs take no writes while ``scan_en`` is high, and a core reset must follow
every scan pattern before functional traffic.

Revisions
---------

Revision A0 is the first tape-out. Revision B0 is a metal-only change of A0
that drops repeated children and sets ``ERR_STATUS.NO_FREE_SLOT``, as the
interface specification describes. Both revisions have the same pins, timing
budgets and floorplan.

Hand-off views
--------------

The views of both revisions are built with ``make handoff``. The target first
brings both revisions' two levels up to date through the flow, in which
every stage whose inputs are unchanged is skipped, and then copies the routed
files into ``build/handoff/<revision>/<level>/``. The top level's abstract and
timing models are written there from its routed database, because the flow
makes views only of the slice. The constraints of every level are written
there from its routed netlist and extraction, as described below.
``build/handoff/MANIFEST.txt`` gives the SHA-256 and size of every file and
the commit at which the hand-off was made, and notes whether any tracked file
differed from that commit.

The block that you place in the quadrant is ``A0/reduce_engine`` for the
first tape-out and ``B0/reduce_engine`` for the respin. Each top's GDS
contains its own revision's six slices, so the slice files are needed only
to rerun the top level's own timing.

========  =============  ================================  ==============  =========================================
Revision  Level          File                              Corner or mode  Use
========  =============  ================================  ==============  =========================================
A0        reduce_engine  ``reduce_engine.gds``                             Layout for the chip's GDS merge
A0        reduce_engine  ``reduce_engine.lef``                             Abstract for floorplanning and routing
A0        reduce_engine  ``reduce_engine_slow.lib``        SS              Timing model for setup at chip level
A0        reduce_engine  ``reduce_engine_fast.lib``        FF              Timing model for hold at chip level
A0        reduce_engine  ``reduce_engine_typical.lib``     TT              Timing model for power estimates
A0        reduce_engine  ``reduce_engine.v``                               Netlist for LVS and gate-level simulation
A0        reduce_engine  ``reduce_engine.spef``            SS and FF       Parasitics for timing with the netlist
A0        reduce_engine  ``reduce_engine.func.slow.sdc``   functional, SS  Block constraints for timing at SS
A0        reduce_engine  ``reduce_engine.func.fast.sdc``   functional, FF  Block constraints for timing at FF
A0        reduce_engine  ``reduce_engine.shift.slow.sdc``  scan shift, SS  Shift-mode constraints for timing at SS
A0        reduce_engine  ``reduce_engine.shift.fast.sdc``  scan shift, FF  Shift-mode constraints for timing at FF
A0        reduce_slice   the same eleven kinds of file     as above        Slice views under the A0 top level
B0        reduce_engine  the same eleven kinds of file     as above        Revision B0 of the block
B0        reduce_slice   the same eleven kinds of file     as above        Slice views under the B0 top level
========  =============  ================================  ==============  =========================================

Each level has one SPEF, which serves both timing corners, because the
platform has a single extraction rule set. The timing models are made from
the functional constraints without their driving cells, with ``scan_en`` held
low. The scan flop's hold check on SI holds whatever ``scan_en`` is, so the
models still have setup and hold checks at ``scan_in``. The top level's models leave
out the exceptions that name an end point or a point passed through, such as
the setup false path to ``scan_out``, so they can be tighter than the block's
own timing at those ports. B0's slice has the same pins and abstract as A0's,
and its LEF is identical to A0's in the manifest.

The constraint files are self-contained. Each one reads in a plain OpenSTA
session with the hand-off folder and the kit's standard-cell and RAM Liberty
alone, because it sources no file and calls no procedure of the project. Read
the slow file with the SS Liberty and the fast file with the FF Liberty, one
corner a session, as sign-off times the block. For the top level, read the
slice's timing model of the same revision and corner with the kit's files:

.. code-block:: tcl

   # the kit's SS Liberty of the cells and RAMs first
   read_liberty A0/reduce_slice/reduce_slice_slow.lib
   read_verilog A0/reduce_engine/reduce_engine.v
   link_design reduce_engine
   read_spef A0/reduce_engine/reduce_engine.spef
   read_sdc A0/reduce_engine/reduce_engine.func.slow.sdc

The level's own constraints give every port delay against the mean clock
arrival of the level's registers, through a procedure of the sign-off
installation that measures the built tree. ``make handoff`` resolves that
once for each mode and timing corner. A session of the open timer reads the
corner's Liberty, the routed netlist and its extraction, and then the level's
own constraints behind the built tree, and writes them back out with
``write_sdc``. In the result, every port delay names the clock pin of the
register nearest the mean arrival at that corner as its ``-reference_pin``,
the clocks are propagated, and the other constraints are written as they were
read, with their patterns expanded into names.

The nearest register differs by corner, so each corner has its own file. A
session that loads both corners picks a third register, and it also times
the fast corner differently from a session of that corner alone. On release
1.2's slice, with the same constraints, such a session read setup 6.2 ps
higher and hold 1.2 ps lower at FF.

``make handoff-sdc-check`` shows that the files keep the level's timing. For
every revision, level, mode and corner it times the hand-off netlist with its
SPEF in two plain sessions, one with the level's own constraints and one with
the hand-off file. The check fails when a figure is missing or cannot be read,
or when the two sessions differ by more than 1 ps. It compares the worst setup
and hold slack, and the worst slack of the paths from the inputs and to the
outputs, where the reference pins act.

The check passed on the layouts of release 1.4, runs 86 and 89 to 91 at
commit 759893d, which the release run rebuilt unchanged (record of the
bounded APB writes, section Hand-off constraints, and the table of runs). In
all 16 pairs of sessions the hand-off file gave the level's own figures to the
0.001 ps printed, in both modes and on the port paths too. The worst slacks of
the functional sessions, in ps:

========  =============  ======  =======  ======  ========
Revision  Level          Corner  Slack    Own     Hand-off
========  =============  ======  =======  ======  ========
A0        reduce_slice   SS      setup    23.360  23.360
A0        reduce_slice   FF      hold     9.777   9.777
A0        reduce_engine  SS      setup    20.118  20.118
A0        reduce_engine  FF      hold     8.920   8.920
B0        reduce_slice   SS      setup    23.360  23.360
B0        reduce_slice   FF      hold     9.777   9.777
B0        reduce_engine  SS      setup    20.941  20.941
B0        reduce_engine  FF      hold     8.919   8.919
========  =============  ======  =======  ======  ========

Note that in a session of the open timer alone, without the layout database,
the procedure cannot tell a macro from a register. It counts the RAMs' clock
pins, and at the top the slices', into the mean arrival, which sign-off
leaves out. The reference
register can therefore differ from the one that sign-off picks. The mean
moves by less than 0.1 ps, but on release 1.2 the early and late arrivals of
the two registers differed by up to 2.7 ps (B0's top at SS), and the port
slacks move by as much. On release 1.2, for example, A0's slice had 9.046 ps
of hold at SS in these sessions and 11.027 ps in sign-off's report.

Both top levels are handed off from their routed databases, which the README
gives as signed off. The slice's constraints assume that each slice input
other than ``scan_in`` and ``scan_en`` arrives 26 to 35 ps after the mean
clock arrival at the slice's registers, because the top's registers drive
them (specification, section Slice port budgets). This top keeps those
minimum arrivals, which ``make flat-timing`` checks on every build. The
slice's views do not depend on them, so a top of your own is timed against
each pin's real hold requirement. B0's top timing models are written with B0's slice
models, whose arc from ``err_repeated_child`` A0's slice models lack. Never
mix the revisions: B0's top must be used with B0's slice files, and A0's
with A0's.
