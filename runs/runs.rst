Runs
====

One row for each run that reached a stage, newest last. Slack is at SS with
5% OCV and 25 ps setup uncertainty. Before the clock tree, clocks are ideal
and hold is not yet repaired. Each row names the commit of the flow and RTL
that made it.

===  =============  ============  ========  ========  =========  ========  =====  ===========  ======  ========
Run  Level          Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cell area    Util.   Commit
===  =============  ============  ========  ========  =========  ========  =====  ===========  ======  ========
1    reduce_slice   placement     +26.3     0         n/a        n/a       n/a    n/a          70.3%   before
                                                                                                       f8f584e
2    reduce_slice   placement     +28.3     0         +1.4       0         n/a    5,565 um2    69.0%   before
                                                                                                       f8f584e
3    reduce_slice   placement     +28.6     0         -6.3       0         n/a    5,565 um2    69.0%   before
                                                                                                       f8f584e
4    reduce_slice   placement     +31.3     0         -6.3       0         n/a    5,567 um2    69.0%   f8f584e
5    reduce_engine  placement     +28.1     0         -6.6       n/a       n/a    12,772 um2   66.9%   before
                                                                                                       f8f584e
6    reduce_engine  placement     +14.0     0         -6.6       n/a       n/a    n/a          66.9%   before
                                                                                                       f8f584e
7    reduce_engine  placement     -0.3      -0.3      -6.6       n/a       n/a    12,631 um2   66.8%   before
                                                                                                       f8f584e
8    reduce_engine  placement     +0.8      0         -6.6       0         n/a    12,584 um2   66.8%   f8f584e
===  =============  ============  ========  ========  =========  ========  =====  ===========  ======  ========

Runs 1 to 3 and 5 to 7 were made on the RTL and flow while they were being
written, before the commit given, and are kept because they decided
something. Records: the first synthesis, the first placement, and the mutants
on the first bench.
