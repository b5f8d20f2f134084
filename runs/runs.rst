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
9    reduce_slice   routed        +20.3     0         +7.6       0         0      6,002 um2    65.4%   c8b16f9
10   reduce_engine  detail route  +19.0     0         +4.3       0         220    n/a          n/a     before
                                                                                                       c8b16f9
11   reduce_engine  global route  -93.9     -136.5    +0.9       1         n/a    n/a          n/a     c8b16f9
12   reduce_engine  global route  -282.2    -76,938   +6.4       5         n/a    n/a          n/a     before
                                                                                                       034fdeb
13   reduce_engine  routed        +22.3     0         +5.0       0         0      13,815 um2   n/a     034fdeb
14   reduce_slice   global route  +25.5     0         +10.0      1         n/a    n/a          n/a     before
                                                                                                       1788747
15   reduce_slice   routed        +14.4     0         +7.6       0         0      5,982 um2    65.1%   1788747
16   reduce_engine  routed        +2.6      0         +5.8       0         0      14,035 um2   n/a     1788747
17   reduce_engine  routed        +7.2      0         -2.1 (SS)  0         0      13,997 um2   n/a     d44235a
18   reduce_engine  routed, ECO   +7.1      0         +10.5      0         0      14,251 um2   n/a     244bb6f
19   reduce_slice   routed        +12.3     0         +7.8       0         0      6,068 um2    66.1%   before
                                                                                                       840715f
20   reduce_engine  routed, ECO   +10.9     0         +6.3       0         0      14,015 um2   n/a     before
                                                                                                       840715f
21   reduce_slice   routed        +19.1     0         +4.6       0         0      6,103 um2    66.5%   840715f
22   reduce_engine  global route  -8.6      -72.1     +3.7       1         n/a    n/a          n/a     before
                                                                                                       840715f
23   reduce_engine  routed, ECO   -33.1     -33.1     +6.5       0         0      14,301 um2   n/a     before
                                                                                                       840715f
24   reduce_engine  global route  -0.2      -0.2      +3.5       1         n/a    n/a          n/a     before
                                                                                                       840715f
25   reduce_engine  routed, ECO   +3.0      0         +3.9       0         0      13,831 um2   n/a     840715f
26   reduce_engine  global route  +2.6      0         +3.4       1         n/a    n/a          n/a     before
                                                                                                       8f0af33
27   reduce_engine  global route  +2.6      0         +3.4       1         n/a    n/a          n/a     before
                                                                                                       07744c5
28   reduce_engine  global route  +2.6      0         +3.4       1         n/a    n/a          n/a     before
                                                                                                       07744c5
29   reduce_engine  routed, ECO   +6.8      0         +3.4       0         0      13,855 um2   n/a     07744c5
30   reduce_engine  routed, ECO   +32.9     0         +4.6       0         0      13,944 um2   n/a     0928e12
31   B0 slice       metal ECO     +19.1     0         +4.6       0         0      6,103 um2    66.5%   026730c
32   B0 top         metal ECO     +21.7     0         +4.6       0         0      13,944 um2   n/a     ffce52b
33   reduce_slice   global route  +17.6     0         +9.6       1         n/a    n/a          n/a     before
                                                                                                       4ee2291
34   reduce_slice   routed        +20.2     0         +9.8       0         0      n/a          n/a     before
                                                                                                       4ee2291
35   reduce_engine  routed, ECO   +6.4      0         +7.3       0         0      13,267 um2   n/a     before
                                                                                                       4ee2291
36   reduce_slice   routed        +21.2     0         +9.7       0         0      5,880 um2    n/a     before
                                                                                                       4ee2291
37   reduce_engine  routed, ECO   +12.0     0         +7.3       0         0      13,257 um2   n/a     before
                                                                                                       4ee2291
38   reduce_slice   routed, ECO   +20.1     0         +8.3       0         0      5,817 um2    n/a     before
                                                                                                       4ee2291
39   B0 slice       metal ECO     +20.1     0         +8.3       0         0      5,817 um2    n/a     before
                                                                                                       4ee2291
40   reduce_slice   routed, ECO   +20.8     0         +9.7       0         0      5,864 um2    n/a     before
                                                                                                       c4a7ac7
41   B0 slice       metal ECO     +20.8     0         +9.7       0         0      5,864 um2    n/a     before
                                                                                                       c4a7ac7
42   reduce_engine  routed, ECO   +11.5     0         +7.9       0         0      13,235 um2   n/a     before
                                                                                                       c4a7ac7
43   B0 top         metal ECO     +11.6     0         +7.9       0         0      13,235 um2   n/a     before
                                                                                                       c4a7ac7
44   reduce_slice   routed, ECO   +18.4     0         +8.2       0         0      5,823 um2    63.4%   c4a7ac7
45   B0 slice       metal ECO     +18.4     0         +8.2       0         0      5,823 um2    63.4%   c4a7ac7
46   reduce_engine  routed, ECO   +6.7      0         +4.1       0         0      13,125 um2   n/a     before
                                                                                                       c4a7ac7
47   B0 top         metal ECO     -91.6     -91.6     +4.1       0         0      13,125 um2   n/a     before
                                                                                                       c4a7ac7
48   reduce_engine  routed, ECO   +4.7      0         +7.3       0         0      13,152 um2   n/a     c4a7ac7
49   B0 top         metal ECO     +4.7      0         +7.3       0         0      13,152 um2   n/a     c4a7ac7
50   reduce_engine  routed, ECO   +4.7      0         +7.3       0         0      13,153 um2   n/a     4797071
51   B0 top         metal ECO     +4.7      0         +7.3       0         0      13,153 um2   n/a     97bbed5
52   reduce_slice   clock tree    n/a       n/a       n/a        n/a       n/a    n/a          n/a     before
                                                                                                       01d51c1
53   reduce_slice   scan order    n/a       n/a       n/a        n/a       n/a    n/a          n/a     before
                                                                                                       01d51c1
54   reduce_slice   global route  +7.5      0         -14.2      1         n/a    n/a          n/a     before
                                                                                                       01d51c1
55   reduce_slice   clock tree    n/a       n/a       n/a        n/a       n/a    n/a          n/a     before
                                                                                                       01d51c1
56   reduce_slice   clock tree    n/a       n/a       n/a        n/a       n/a    n/a          n/a     before
                                                                                                       01d51c1
57   reduce_slice   routed, ECO   +23.7     0         +8.1       0         0      5,922 um2    n/a     before
                                                                                                       01d51c1
58   reduce_engine  routed, ECO   +4.7      0         +4.6       0         0      n/a          n/a     before
                                                                                                       9cbe942
59   reduce_engine  routed, ECO   +8.0      0         +6.3       0         0      13,280 um2   n/a     before
                                                                                                       9cbe942
60   reduce_slice   routed, ECO   +21.7     0         n/a        0         0      5,930 um2    n/a     before
                                                                                                       9cbe942
61   reduce_engine  routed, ECO   +7.3      0         +6.9       0         0      13,327 um2   n/a     before
                                                                                                       9cbe942
62   B0 slice       metal ECO     n/a       n/a       n/a        n/a       n/a    n/a          n/a     before
                                                                                                       4fb7699
63   reduce_slice   routed, ECO   +10.2     0         +8.4       0         0      5,943 um2    n/a     before
                                                                                                       9cbe942
64   reduce_engine  routed, ECO   +16.0     0         +6.6       0         0      13,264 um2   n/a     before
                                                                                                       9cbe942
65   B0 slice       metal ECO     +10.5     0         +8.4       0         0      5,943 um2    n/a     before
                                                                                                       9cbe942
66   B0 top         metal ECO     n/a       n/a       n/a        0         0      13,264 um2   n/a     before
                                                                                                       9cbe942
67   reduce_slice   routed, ECO   +17.2     0         +8.5       0         0      5,930 um2    n/a     9cbe942
68   reduce_engine  routed, ECO   +14.8     0         +6.2       0         0      13,238 um2   n/a     9cbe942
69   B0 slice       metal ECO     +17.3     0         +8.5       0         0      5,930 um2    n/a     9cbe942
70   B0 top         metal ECO     +14.8     0         +6.9       0         0      13,238 um2   n/a     9cbe942
71   reduce_slice   routed, ECO   n/a       n/a       n/a        0         0      5,890 um2    n/a     4570c32
72   reduce_engine  routed, ECO   n/a       n/a       n/a        0         0      n/a          n/a     4570c32
73   B0 slice       metal ECO     n/a       n/a       n/a        n/a       n/a    n/a          n/a     4570c32
74   reduce_slice   routed, ECO   +19.6     0         +8.3       0         0      5,895 um2    72.5%   5d7f955
75   reduce_engine  routed, ECO   +5.3      0         +6.0       0         0      13,567 um2   n/a     5d7f955
76   B0 slice       metal ECO     +19.6     0         +8.3       0         0      5,895 um2    n/a     5d7f955
77   B0 top         metal ECO     +5.2      0         +6.0       0         0      13,567 um2   n/a     5d7f955
78   reduce_slice   routed, ECO   +22.6     0         +9.8       0         0      5,897 um2    n/a     349f136
79   reduce_engine  routed, ECO   +14.1     0         +6.2       0         0      13,407 um2   n/a     349f136
80   B0 slice       metal ECO     +22.6     0         +9.8       0         0      5,897 um2    n/a     349f136
81   B0 top         metal ECO     +13.1     0         n/a        0         0      13,407 um2   n/a     349f136
82   reduce_engine  routed, ECO   +18.6     0         +6.2       0         0      13,407 um2   n/a     before
                                                                                                       c094ea0
83   reduce_slice   tree repair   +18.1     0         +8.4       n/a       n/a    n/a          71%     before
                                                                                                       c094ea0
84   reduce_engine  routed, ECO   +18.6     0         +6.2       0         0      13,407 um2   n/a     c094ea0
85   B0 top         metal ECO     +17.6     0         +5.4       0         0      13,407 um2   n/a     c094ea0
86   reduce_slice   routed, ECO   +22.6     0         +9.8       0         0      5,897 um2    n/a     faa6918
87   reduce_engine  routed, ECO   +8.5      0         +8.9       0         0      13,502 um2   n/a     598bab3
88   reduce_engine  routed, ECO   +20.2     0         +8.9       0         0      13,501 um2   n/a     faa6918
89   reduce_engine  routed, ECO   +20.2     0         +8.9       0         0      13,501 um2   n/a     759893d
90   B0 slice       metal ECO     +22.6     0         +9.8       0         0      5,897 um2    n/a     759893d
91   B0 top         metal ECO     +20.2     0         +8.9       0         0      13,501 um2   n/a     759893d
===  =============  ============  ========  ========  =========  ========  =====  ===========  ======  ========

From run 9 on, WNS is at SS and hold at FF after routing, or behind the
tree's repair where the run stopped at global route with overflow. Up to run
20 the routed figures come from the router's own extraction; from run 21 on
they come from OpenROAD's extraction of the routed DEF (``logs/routed_func.log``),
which reads as sign-off does (record of correlation). Runs 10 to 18 are
described in the record of the first route, runs 19 to 30 in the records of
correlation, hold, setup, port buffers and routing, run 31, revision
B0's change on run 21's slice, in the record of the B0 trial, and run 32,
B0's change on run 30's top, in the record of B0 at the top.
Utilization is the row utilization of the specification's table of
utilization figures: standard-cell area without taps, fill and decap over the
core area that the RAMs leave free.

Runs 1 to 3 and 5 to 7 were made on the RTL and flow while they were being
written, before the commit given, and are kept because they decided
something. Records: the first synthesis, the first placement, and the mutants
on the first bench.

The release run from a clean checkout (record of the release run) rebuilt
runs 21, 30, 31 and 32 from an empty build folder at commit 2e83177, and
gave the same ``final.def`` files and the same sign-off figures.

Runs 33 to 43 are described in the record of hold buffers of release 1.2.
Runs 34 to 47 were made on the flow while it was being
written, before the commit given, and are kept because they decided
something. Release 1.2's candidate is runs 44, 45, 48 and 49. Run 50 adds
the reset ports' buffers to run 48, and run 51 is B0 on it with repeaters on
the top change's long tap wires.

Release 1.1's clean run (record of release 1.1) rebuilt the same runs from an
empty build folder at commit 914d7ce, with the same ``final.def`` files and
the same sign-off figures, and every configuration passed with the release
bars. The record of hold buffers by path counts the hold buffers of these
layouts.

Release 1.2's whole run (record of hold buffers of release 1.2, its release
run at 7e98ab5) rebuilt runs 44, 45, 50 and 51 from an empty build folder at
commit 7e98ab5, with the figures of the sign-off record, and every
configuration passed with the release bars.

Runs 52 to 70 are release 1.3's (record of RAM clock gating, slice output
budgets and hand-off constraints). Runs 52 to 56 stopped at the stage named:
the RAM lead outside its window (52, 55, 56), a chain that the scan order
stage could not walk (53), and one gcell of overflow beside a RAM column
(54). Run 60 is run 57 with 10 ps of output budget margin, and run 61 the
top on it, both not kept. Runs 62 and 73 are B0 stopped at its tap check.
Runs 71 and 72 were laid out by the project checks after commit 4570c32, on
the taps' old names. Runs 67 to 70 were the first candidate of release 1.3,
runs 74 to 77 the second, with the slice's new output loads, and runs 78 to
81 the third, whose scan chains keep their last flops.

Runs 82 on are described in the record of release 1.3's release run. Run
82 is run 79 laid out again in a folder of its own with the ECO repairing
setup to 20 ps, and run 83 a copy of run 78 with area recovery behind the
tree repair, stopped there and not kept. The release candidate is runs 78,
84, 80 and 85: the slices of commit 349f136, which the later commits leave
as they were, and the tops of commit c094ea0.

Release 1.3's release run (record of release 1.3's release run) rebuilt runs
78, 84, 80 and 85 from an empty build folder at commit 2fcffeb, with the
same ``final.def`` and ``final.v`` files at every level and revision, compared by checksum.

Runs 86 to 91 are described in the record of the bounded APB writes. They
were built from an empty build folder. Run 86 is the slice of release 1.3
laid out again, with the same sign-off figures as run 78. Run 87 is the
first top with the releases held in the dispatch arbiters, and run 88 the
same layout with the routed ECO taking hold buffers off the paths under its
setup margin, both not kept. Run 89 is run 88 with one slice input padded
in the same ECO. Runs 90 and 91 are B0 on runs 86 and 89.

Release 1.4's release run (record of release 1.4) rebuilt runs 86 and 89 to
91 from an empty build folder at commit b76b13a, with the same ``final.def``
and ``final.v`` files at every level and revision, compared by checksum. No
layout was run for release 1.4 beyond that rebuild.
