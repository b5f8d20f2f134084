Design review
=============

The plan was reviewed against the statement of work before design work began,
and again later by a second reading of the plan. Each row gives the failing
case that the review showed, its severity, the fix, and the test or run that
covers it. Runs of the testbench are named by their ``+test`` argument.

First review
------------

===  ========  ==================================================  ==========================================  ======================
Id   Severity  Failing case                                        Fix                                         Covered by
===  ========  ==================================================  ==========================================  ======================
R1   serious   A chunk that waits for a slot held by another tag   No chunk waits. It is dropped with          ``errors``
               blocks the child that would release it, and the     ``SLOT_CONFLICT``, and in B0 also sets
               slice's credits run out                             ``NO_FREE_SLOT``
R2   serious   The hash mapping is one-to-one over only 256        The mapping is a per-group window of at     ``traffic``, message
               values of g across the wrap                         most 256 slot indexes, one-to-one over      model
                                                                   any window of sequences
R3   serious   16 in-step children hold the engine near one        Dispatch keeps its grant for up to four     ``workload``
               slice's rate (1.2 beats per cycle)                  chunks of the granted channel
R4   serious   Slot state kept only in the RAM survives no reset   Two reset flops per slot beside the RAM;    ``resets``,
               and is random at power-up                           RAM writes blocked during scan              ``scan``, four-state
                                                                                                               check
R5   serious   A replay after completion, or a dropped chunk,      Done state keeps tag and mask; APB slot     ``errors``
               leaks a slot                                        release
R6   moderate  Request after the first result and four-beat        Request at beat 3 of the final chunk in     ``latency``,
               FIFOs give 14 to 15 cycles and 0.45 beats per       S2, eight-beat egress FIFOs, grants at      ``multicast``
               cycle per port                                      fixed arrival times
R7   moderate  FP rounding depends on a combine order that the     The interface specification gives the       ``ops``
               plan left free                                      spacing beyond which order is fixed
R8   moderate  A group of one child had no class                   Class allocate-last passes beats unchanged  ``ops``
R9   moderate  A missing beat shifts a channel's beat count        Ingress compares headers and ends a short   ``errors``
                                                                   chunk with an abort word
R10  minor     A west-to-east bus cannot cross the RAM columns     RAM columns at the north edge, links in     slice placement
               on M5                                               the band below                              congestion map
R11  minor     Flop budgets left out listed registers              Budgets recounted: 9,500 per slice,         first synthesis
                                                                   19,000 at the top                           record
R12  minor     The 30 um spare-cell rule had no metric             Manhattan distance between cell centres,    spare-cell check
                                                                   clusters on a grid of at most 24 um
===  ========  ==================================================  ==========================================  ======================

Second review
-------------

===  ========  ==================================================  ==========================================  ======================
Id   Severity  Failing case                                        Fix                                         Covered by
===  ========  ==================================================  ==========================================  ======================
C1   serious   Two collectives at different speeds meet on one     Group entries carry a slot base and a       ``traffic``
               slot under a hash, and good chunks are dropped      window, and software gives groups
                                                                   disjoint ranges
C2   serious   A short final chunk is partly multicast after an    The request waits for beat 3 to pass S2     ``errors``
               idle gap                                            unmarked
C3   moderate  B0 drops every chunk of a collective that reuses    The interface specification allows reuse    ``errors``
               its sequences after completion                      only after a release or another tag, for
                                                                   both revisions, and release works on done
                                                                   slots
C4   moderate  A slot release inside a chunk gives a wrong sum or  The release is a word on the slice link,    ``errors``
               is lost                                             sent only between chunks
C5   moderate  After a core reset in mid-chunk, a resent chunk is  A core reset discards partial chunks, and   ``resets``
               taken with its beats rotated                        the crossbar must resume at beat 0
===  ========  ==================================================  ==========================================  ======================

Reading of A0 against the late changes
--------------------------------------

A reading of revision A0's netlists and layouts against the two late
changes of B0 found four faults.

===  ========  ==================================================  ==========================================  ====================================
Id   Severity  Failing case                                        Fix                                         Covered by
===  ========  ==================================================  ==========================================  ====================================
B1   serious   With the first spare mix (two-input gates, AOI21,   Spare mix chosen from the gate-level        Records r05 and r06, make
               OAI21), the repeated-child detection alone takes    design of both changes, with AOI33, NAND4,  b0-check-slice (19 gates, 1 flop)
               27 to 31 gates, and the whole change 38 to 42,      AOI22 and AO22, and one loop cluster
               over the 30 allowed a slice                         beside the S2 registers: 20 gates by
                                                                   design
B2   serious   Spare levels with 12 to 24 um hops in the slot      Loop cluster within 10 um of the S2 logic,  Record r06, run 31: loop slack 141.7
               loop could take 120 to 250 ps of a reserve of       and a trial of the change on A0's           ps at SS; the B0 slice's whole
               168.4 ps                                            placement before A0's closing runs          sign-off passes
B3   serious   B0 inherits A0's open items, which metal alone      A0 closed port buffers, hold and setup on   Run 30's whole sign-off; make
               cannot mend (port buffers, hold buffers that cost   sign-off's extraction before B0; the IR     b0-slice and b0-engine start from
               setup, a grid short of its drop share)              item is a tool row with a stand-in check    A0's routed databases
B4   moderate  A0's sign-off entries for the tied                  B0's slice configuration leaves out the     Whole sign-off of
               err_repeated_child hide B0's new path               constant-output entry, and the top's B0     reduce_slice_b0 and reduce_engine_b0;
                                                                   configuration the static crossing           the top's worst setup path (+21.8
                                                                                                               ps) starts at that pin (record r16)
===  ========  ==================================================  ==========================================  ====================================

Hold recovery of release 1.2
----------------------------

This reading took the plan in the record Hold buffers of release 1.2 against
the statement of work, the specification, the interface specification and the
integration notes, with the chain-order stage, the stitch, both levels'
constraints and settings, the repair, global-route and ECO stages, B0's slice
connection, and the records of correlation, of hold at the top and of hold
buffers by path. Its figures come from those records, from the present
build's logs and sign-off reports, and from a reading of the routed DEFs that
applies the stage's ordering rules, so the chain lengths and crossings are
estimates, and nothing was laid out, simulated or signed off.

===  ========  ==================================================  ==========================================  ====================================
Id   Severity  Failing case                                        Fix                                         Covered by
===  ========  ==================================================  ==========================================  ====================================
H1   serious   Stage 11_scan_order reads SCAN_LEAF_BAND, which     Set SCAN_LEAF_BAND = 20 (rows, as the plan  To be run: the stage at both levels,
               the settings of neither level define. The stage     states) in the scan settings of both        with one scan_order figure for each
               gets it empty, and its first expression (band       levels, beside SCAN_CHAIN_PORTS.            of the 4 and 5 chains
               times row height) stops with an error, so neither
               level gets past the clock tree.
H2   moderate  Leaf order about doubles the scan wire that every   Weigh wire against crossings. A             To be run: scan_link_length_um of
               QN net carries beside its functional loads,         nearest-neighbour order over the whole      the stage, and setup at SS and
               because the tree's leaves interleave. Read from     chain that charges each change of leaf as   overflow_gcells of global routing at
               the present routed DEFs with the stage's rules      5 um of wire gave about 15,500 um and       both levels, against release 1.1
               (bands of 20 rows, nearest neighbour and exchanges  1,035 crossings in the slice, and 50,300
               inside a leaf), the links come to 11,257 um before  um and 4,552 crossings at the top, in the
               and about 22,500 um after in the slice, and 38,476  same reading. Stop the stage above a set
               um and about 84,300 um at the top. Leaves in the    length, and judge setup on the QN paths,
               top's strips stand up to 86 um tall, so links       the slot loop's 120 ps and the west
               inside one leaf reach 82 um, and chain 24 in the    strip's overflow.
               west strip grows from 7,978 um to about 18,600 um.
               The stage prints the lengths but fails on no
               growth.
H3   moderate  Links between leaves are not measured and keep the  In each band, run the leaves in the         To be run: slack of the crossings at
               leaves' skew. Today 6,052 crossings in the slice    direction that takes a crossing from the    FF and SS, and make hold-table on
               carry 4,340 of the chain buffers and same-leaf      later leaf to the earlier one wherever the  the new layouts with the scan group
               links carry 2, and at the top 16,721 crossings      places allow, since the arrivals are known  split into same-leaf links and
               carry 18,440 and same-leaf links none. Leaf order   after the tree. Cut the chains at leaf      crossings
               leaves about 528 crossings in the slice and 1,913   boundaries, so that no leaf is split. Time
               at the top, more than one per leaf, because the     every crossing at FF and SS and count its
               stitch split 139 of the slice's 384 leaves and 552  buffers.
               of the top's 1,357 between chains. The leaves are
               ordered by place alone, so a crossing from an
               early leaf to a late one still needs buffers for
               up to 37 ps of skew at FF in the slice, and the
               engine's skew is 39.6 ps at FF and 59.2 ps at SS
               in flat timing.
H4   moderate  The plan's link table times same-leaf links on      Commit the link measurement, and run it on  To be run: the link measurement on
               placement estimates only. In the present build the  the routed extraction, alone and in flat    the first routed layouts of both
               top's worst hold at FF fell 7.7 ps from the global  timing, at FF and SS. State that only the   levels, alone and flat
               route's estimate (+7.4 ps) to the routed            estimates support leaf order without a
               extraction (-0.3 ps), and the slice's 5.4 ps        change of margin, and expect the ECO to
               (+10.0 ps to +4.6 ps). A top link at the table's    buffer some same-leaf links.
               +10.6 ps that loses as much comes out near +2.9
               ps, under the ECO's 4 ps, and the slice's +14.0 ps
               near +8.6 ps alone and +2.6 ps to +4.6 ps in flat
               timing. The script that made the table is not in
               the repository.
H5   minor     The CI check of the floorplan and scan targets      Trace the chains on the routed DEF in CI,   make scan-slice and scan-engine
               never sees the new order. make check-slice and      with the chain part of the floorplan check  (every chain shifts) and make
               check-engine trace the chains in placed.def, which  on final.def, and see it fail once on a     check-routed, with the failing copy
               is written from 10_detail_place, ahead of           copy with one SI link moved.                to be run
               11_scan_order. The equivalence check holds scan_en
               at 0 and takes scan_out off, so a wrong SI
               connection passes it. Only the shift simulation of
               final.v and make check-routed see the reordered
               chains.
H6   moderate  Release 1.2 changes A0's placement (hold buffers    Build B0 again on the new A0 in the same    make b0-slice, b0-scan-slice (the
               taken out and added, scan_out buffers moved), and   release, and state in the integration       error register is on a chain) and
               B0's frozen check starts from A0's final.def. B0    notes' section Revisions that B0 pairs      b0-equiv-slice, and B0's whole
               of release 1.1 therefore no longer matches the new  only with the A0 of its own release.        sign-off with its frozen check, to
               A0 by XOR, and both revisions must be made again                                                be run
               together. The B0 slice script clocks its error
               flop on the leaf of the nearest ungated scan
               register and stitches it ahead of that register,
               so B0's rule that new flops join existing leaves
               and chains still holds on the new order.
H7   serious   The slice's sign-off configurations cap the         Raise the first figure of the slice's own   To be run: the sdc check of
               minimum input delay at 0. Both the A0 and the B0    port entries in both configurations to the  reduce_slice and reduce_slice_b0
               configuration give every port input_ns = [0.0,      largest budget, with a written reason, and
               0.3] in the functional mode and [0.0, 5.0] in       add named entries at 0.0 for the ports
               shift, and sign-off requires the constraints' -min  that keep 0. The engine's locked port
               to be at most the first figure. Any budget above 0  limits stay as they are.
               fails the slice's sdc check.
H8   serious   The budgets go into the functional constraints,     Set the same budgets in the slice's shift   To be run: make hold-table on the
               but the plan also has the flow repair hold in the   constraints, with scan_en, scan_in and      new slice, input group in both modes
               shift mode, whose slice constraints give every      rst_n at 0, and raise the shift entry of
               input a minimum of 0 (all_inputs -no_clocks). In    both slice configurations as in H7.
               shift the same registers drive the same pins, so
               that repair puts the input buffers back. The
               record Hold buffers by path already times the
               input group in both modes.
H9   moderate  Not every slice input is a register's output.       Budget only in_valid, in_data,              To be run: the least arrival at each
               scan_en and scan_in come from the engine's ports    ft_in_valid, ft_in_data, ft_credit_in and   budgeted interface in flat timing,
               through buffers. rst_n comes from a gate            mc_grant, each at the least arrival over    at FF and SS, in both modes
               (slice_stage and core_rst_n, a NOR2 in the routed   the six copies, both kinds of driver and
               top), and core_rst_n is the reset synchronizer's    both corners, less the margin. rst_n,
               output, which falls asynchronously with the         scan_en and scan_in keep 0. A pin without
               engine's rst_n. The top's constraints take hold     a timed path gives no figure, and never
               off every path from rst_n. ft_credit_in of slices   counts as a late one.
               1, 3 and 5 is tied low, and their
               ft_in_data[311:296] and [321:320] come from tie
               cells under case analysis. in_data and ft_in_data
               have two kinds of driver. Slices 0, 2 and 4 take
               dispatch registers through inverters and repair
               buffers, and slices 1, 3 and 5 take the west
               neighbour's output registers straight across the
               10.8 um channel (all 966 of their in_data pins).
               One value in the constraints must serve six copies
               and both corners.
H10  moderate  A budget that the top does not keep shows at the    Show that the fast view's hold arcs at      make flat-timing (both modes at FF
               top's sign-off only through the slice's fast view,  in_data and ft_in_data do not change with   and SS, hold at 0 or above) and make
               which is written from the functional constraints.   the budget, and count hold buffers over     hold-table at both levels, to be
               If the view's hold arcs take the -min budget in,    the engine (six slices and the top). In     run, with the fast view compared
               the top's repair and sign-off read the slice pins   the integration notes' section Hand-off     before and after
               as met, and only flat timing finds the miss. If     views, state that the slice's constraints
               they do not, the top's repair adds the buffers in   and views assume the minimum arrivals of
               its own strips and channels, so the saving moves    this top and serve only its timing.
               instead of vanishing. The integration notes say
               only that the views come from the functional
               constraints.
H11  serious   The slice's HOLD_MARGIN of 10 ps carries flat       Give the slice's ECO a hold margin of at    make flat-timing after the slice's
               timing's 4 ps to 6 ps, which a correlation of the   least 8 ps beyond its correlation (6 ps     ECO, hold at 0 or above in all four
               slice's estimate with its own sign-off cannot see.  for flat timing and 1.9 ps for timing both  sessions, to be run
               In the present build the slice went from +10.0 ps   corners in one session), or time that ECO
               at FF after global routing to +4.6 ps routed,       flat. The 8 ps uncertainty stays in the
               without an ECO. If its margins are lowered and a    constraints and is never counted as
               slice ECO mends to the top's 4 ps, an end at +4 ps  margin.
               alone reads -2 ps to 0 ps in flat timing.
H12  moderate  A correlation on one routed netlist compares        Set each stage's margin, per corner, from   To be run: that table for the first
               estimate and extraction for the same cells, but     the tail of that stage's slack less the     run, eco_cells_added of each ECO
               not what changes between a stage and the routed     routed slack of the same run, over the      stage, and sign-off's hold at FF and
               layout: legalization, the global route's setup      ends near the margin, and measure           SS
               repair (which took out 4 hold buffers at the top)   PORT_HOLD_MARGIN on the input paths alone.
               and detours. In the present build the estimates     Give the figures in the run record by
               were optimistic for hold at FF (7.7 ps lost at the  stage, corner and group.
               top and 5.4 ps in the slice). Flat timing reads
               hold at SS as close as at FF (4.9 ps and 4.6 ps),
               and one margin serves both corners. A margin
               lowered from the middle of the correlation sends
               many ends to the ECO at one corner or the other.
H13  moderate  The shift constraints time scan_en from both        Give scan_en one reference in the shift     To be run: hold paths from scan_en
               clocks' means (-add_delay), and the two 10 ns       constraints, clk's mean, with a written     by launch and capture clock in the
               clocks are in phase and not grouped, so both        reason (the enable is static while the      shift mode at FF and SS, in the flow
               launches reach every SE pin. Every clk register's   chains shift), or keep both and count the   and in sign-off
               SE then sees a launch 171 ps (FF) or 300 ps (SS)    buffers that the pclk launch costs. Before
               ahead of its own clock's mean, from flat timing's   the flow's scan constraints go, report the
               insertion of 301.9 ps against 130.8 ps and 552.6    launch clock of scan_en's worst hold path
               ps against 252.7 ps, which the enable's path must   into each clock's registers, and correct
               make up. The enable tree meets this today only      the record.
               because it is about 2 ns deep at SS, behind five
               hold buffers at its trunk. The 20 scan_en buffers
               that the record Hold buffers by path puts on APB
               registers with 208.8 ps of skew fit that launch
               (1.05 x 317 ps less 0.95 x 130.8 ps), which no
               pclk register's arrival can give, and the same
               record reads the shift mode as timing scan_en
               against clk alone. What one set of shift
               constraints times at scan_en for either clock is
               therefore not shown.
H14  moderate  Every stage reads exactly one constraint file (the  Before the flow's copy goes, show a         To be run: the routed figures of
               flow's copy, or the functional one), and the        session with both modes at both corners     that session in both modes against
               routed ECO reads that file again behind the SPEF,   whose hold figures match sign-off's shift   sign-off's, at FF and SS
               so no stage times two modes in one session yet.     and functional figures within the ECO's
               The ECO's 4 ps covers the gap between one session   margin. Keep the flow's copy with scan_en
               and sign-off's sessions of one corner in the        free until then.
               functional mode (1.9 ps at input ports). The shift
               mode was never compared with sign-off (record
               Correlation of the flow's timing with sign-off,
               section Not checked).
===  ========  ==================================================  ==========================================  ====================================

Each finding was taken up as follows, in the runs of the record Hold buffers
of release 1.2 and in release 1.2's whole sign-off.

* H1: ``SCAN_LEAF_BAND = 20`` in both levels' settings. Every run from run
  33 on gives one ``scan_order`` figure for each of the 4 and 5 chains.
* H2: the links double (slice 10,442 um to 23,187 um, top 36,418 um to
  86,418 um, ``scan_link_length_um``). The slice's global route then
  overflowed one gcell, and now keeps 18% of each layer for the detailed
  router. The cost in setup is not on the QN paths: the top's worst setup
  paths end at ingress registers behind input-port hold buffers. No length
  limit was set.
* H3: not done. Crossings are counted (``leaf crossings`` in the stage's
  figures, 638 in the slice) but not oriented, and ``make hold-table`` on
  release 1.2 does not split the scan group into same-leaf links and
  crossings.
* H4: ``scripts/link_slack.tcl`` and ``make link-slack`` are committed. The
  table stays on placement estimates, and says so. The routed levels' own
  hold, with the ECO behind it, is what sign-off judges.
* H5: CI's check steps also run ``make check-routed-slice`` and
  ``check-routed-engine``, whose chain check reads ``final.def``. The failing
  copy with one SI link moved was not made.
* H6: B0 is built again on the new A0 by make, with its XOR, spare count,
  equivalence, scan shift and whole sign-off.
* H7 and H8: the slice's sign-off port entries allow the budgets by name in
  both modes and both revisions, and the shift constraints carry them.
* H9: only register outputs have a budget; ``scan_in`` and ``scan_en`` keep
  0. ``rst_n`` keeps its budget for its release, whose least arrival comes
  from the slice stage register, and the assertion stays untimed.
* H10: the fast view was written from one layout with the link's minimum at
  0 and at 26 ps, and both files are the same. ``make flat-timing`` checks
  every budget on each build.
* H11: the slice's ECO mends hold to 8 ps on the routed database.
* H12: the margins come from the correlation's tails (99%), and the ECO
  mends what the estimates miss. The per-stage table against the routed
  slack of the same run was not made.
* H13: record r19 was wrong; sign-off's shift constraints time ``scan_en``
  from pclk into pclk's registers, and the flow now reads the same file.
  The constraints keep both clocks' launches.
* H14: one session with both modes at both corners reproduced the
  single-mode figures of the release slice exactly, before the flow's copy
  went.

RAM clock gates and output budgets of release 1.3
-------------------------------------------------

This reading took the requirements, the plan's correction after release 1.2,
the specification's sections on memories, RAM clocks and slice port budgets,
the RAM wrappers and their models, the slice's constraints and B0's RTL patch.
Its figures come from release 1.2's reports and the kit's Liberty tables, so
they are estimates, and nothing was laid out or simulated for it. The
release's layouts were built after it, and the last column names the run
that covers each row.

===  ========  ==================================================  ==========================================  ====================================
Id   Severity  Failing case                                        Fix                                         Covered by
===  ========  ==================================================  ==========================================  ====================================
G1   serious   A buffer RAM's read enable comes from the input     Drive each macro pin from the gate alone,   The routed report times the gates'
               buffer's head select about ten cells deep. An       sized up to ICGx5_ASAP7_75t_R, which cuts   enables at both corners in both
               ICGx1 gate with a BUFx6f behind it for the pin's    the gate-to-pin delay by about 20 ps, and   modes (ram_gate_enable_*), +113.0 ps
               25 fF puts the gate's clock about 86 ps ahead of    let repair behind the tree take the paths.  of setup at SS in the first routed
               the macro pin, and the gate's setup is about 70 ps  The specification gives the real figures.   slice (record r21)
               against the pin's 50 ps, so release 1.2's +71.8 ps
               at ren_in becomes about -30 ps at the gate.
G2   moderate  The slot loop starts at the match RAM's read        Tune the RAM tree's root size and chain on  The clock tree stage's choice and
               clock, and each picosecond of lead lost there       the match RAM's read clock, nearest the     ram_clock_lead_ps, and B0's loop
               costs about 1.05 ps of B0's reserve, which was      window's middle, with every RAM pin inside  reserve in the release run
               124.4 ps against 120. The chain was tuned on the    the window.
               first RAM pin in database order, and a lead of
               55.8 ps would leave about 120 ps.
G3   moderate  The input table gave release 1.1's least arrivals.  Restate the table from release 1.2. The     make flat-timing, on every input and
               On release 1.2 the link and the reset kept 5.2 and  inputs keep their budgets, which every      output bit of each build
               2.4 ps of their 10 ps, and one layout moved         build still meets, and the flat timing
               mc_grant by 15 ps.                                  shows the outputs' room on every build.
G4   moderate  err_repeated_child is tied in A0, so A0's flat      Give the errors the largest load of either  make flat-timing-b0, which times the
               timing neither times nor loads it. B0 drives it     revision, with 10% (28 fF).                 bit in B0 and checks its load
               from spare cells over 100 um, with 21.3 fF of the
               top's wire.
G5   minor     scripts/count_cells.py would fail on the names of   No buffer stands behind a gate now, and     The cell count of the routed slice
               the gates' buffers.                                 the gates keep their synthesized names.
G6   minor     A gate left open changes nothing at the ports, so   Assert in each wrapper that every edge of   The unit test's open-gate runs fail
               neither the engine testbench nor equivalence would  a gated clock has its enable or scan_en.    on the assertion, and every bench
               see it.                                                                                         run carries it
G7   minor     The plan counts the whole 58.1 mW of the RAM clock  None in the plan, which this repository     The specification's RAM clocks
               pins as cycles without access. On the workload      does not hold. The specification gives      section
               that share is 47.0 mW.                              47.0 mW.
===  ========  ==================================================  ==========================================  ====================================

The reader worked these cases through without finding a fault: the gates'
enable hold at both corners and the test enable in shift mode, a read and a
write of one word in one cycle, scan shift and capture through the gates, a
reset in the middle of an access, and B0's patches on the changed RTL, which
apply without fuzz and touch neither the wrappers nor the RAM enables.
