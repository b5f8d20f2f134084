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
