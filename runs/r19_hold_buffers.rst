Hold buffers by path
====================

This record counts the hold buffers of both levels in the routed layouts of
release 1.1, A0 and B0, sorts them by the path that each sits on, and gives
the clock skew of those paths at FF. The run read the clean build of release
1.0 (commit 7bfeb18). Release 1.1's clean build (record r18) has the same
``final.def`` and ``final.v`` files byte for byte, and the same FF
extraction but for its date line, so the figures hold for both releases.

You run it with ``make hold-table`` (``flow/hold_table.mk``). This run read
the release build folder as it stands, without building it again::

  make hold-table HOLD_BUILD=/var/cache/cannonball-are/clean_build

It took 31 minutes, about 50 s for each slice session and 7 minutes for each
of the top's, one session at a time at four threads.

Recognizing the buffers
-----------------------

The hold repair names every buffer that it inserts ``hold<N>``, so a cell is
counted as a hold buffer when its instance name is ``hold`` and a number, at
the level's own netlist (``final.v``). The rule found HB1 to HB4 delay cells
and 169 BUFx2 and BUFx4 cells in the slice and 188 at the top, most likely
from the hold fixes made inside the setup repair, where the delay cells are
still barred. Each stage's log reports what it
inserted, for example in the slice's repair behind the tree::

  [INFO RSZ-0032] Inserted 7 hold buffers.
  [INFO RSZ-0032] Inserted 5023 hold buffers.

The top's netlist holds 4 buffers fewer than its logs report. Counted once by
hand in the stage databases, the tree's repair left 12,001 and global route
21,102, against 21,106 reported by then, so the setup repair of the global
route stage removed 4 of them. The B0 stage inserted none, as a metal-only ECO
must. The last column counts delay cells that carry other names, port and
repair buffers that the hold repair sized up; they are not counted as hold
buffers.

========  ==============  =============  ==========  =================
Level     In the netlist  Logs inserted  Difference  Delay cells sized
========  ==============  =============  ==========  =================
slice A0  6537            6537           0           24
slice B0  6537            6537           0           24
top A0    21112           21116          -4          36
top B0    21112           21116          -4          36
========  ==============  =============  ==========  =================

The path of a buffer
--------------------

``scripts/hold_table.py`` runs the open timer twice on each level and
revision, in the functional and the shift mode, through
``scripts/hold_paths.tcl``. Each session reads the FF libraries of
``flow/platform.mk`` alone, the level's netlist with sign-off's FF
extraction, and the mode's constraints behind the built trees, as the flat
timing does. The top is timed flat, with the slice's netlist and its own FF
extraction in each of the six copies, so that a path from the top into a
slice ends at the slice's register.

The path of a buffer is the worst hold path through its output. The timer's
worst hold path to every endpoint is given to the buffers on it, and each is
checked against the worst hold slack at the buffer's output pin. Where they
differ the path is searched through that buffer alone (18 at the top, none
in the slice). Every path then matched its pin within 0.01 ps.

A buffer counts once. Its path is the worst shift-mode path through it where
that ends at an SI pin, and otherwise the worst functional path, or the shift
path where the buffer has no timed functional path (scan_en, untimed with
``scan_en`` held at 0). The path's startpoint then sets the group:

* scan shift, from a flop into the SI pin of a flop;
* RAM outputs, from a fakeregfile macro;
* input ports, from an input port of the level;
* the rest, from a flop into anything else.

So a buffer on a net shared by a scan path and a functional path goes with
the path of less hold slack. The chains of 37 slice buffers and 14 top
buffers drive an SI pin and other pins, and the table of notes shows where
they went.

Skew is the capture clock's arrival at the endpoint's clock pin (late)
minus the launch clock's arrival at the startpoint's clock pin (early), with
the 5% derates of the constraints and without the timer's credit for the
common part of the tree. For an input port the launch is the port itself,
whose minimum input delay of 0 stands against the clock's arrival at the
register nearest the mean (``at_mean_arrival``). Each distinct path counts
once in the figures, however many buffers of a chain it carries.

Results
-------

The tables come from ``build/hold_table/hold_table.rst``, which the script
writes with each buffer's path in ``build/hold_table/*_groups.tsv``.

========  ================================  =======  =====  ==========  ========  ======  =====
Level     Group                             Buffers  Paths  Mode        Skew min  Median  Max
========  ================================  =======  =====  ==========  ========  ======  =====
slice A0  scan shift, flop to neighbour SI  4322     3728   shift       12.4      23.7    36.8
slice A0  from RAM outputs                  0        0      func        -         -       -
slice A0  from input ports                  1839     1168   func/shift  18.5      26.8    37.0
slice A0  the rest                          376      375    func        -11.3     -4.4    30.6
slice B0  scan shift, flop to neighbour SI  4322     3728   shift       12.4      23.7    36.8
slice B0  from RAM outputs                  0        0      func        -         -       -
slice B0  from input ports                  1839     1168   func/shift  18.5      26.7    36.9
slice B0  the rest                          376      375    func        -11.2     -4.4    30.6
top A0    scan shift, flop to neighbour SI  18433    12258  shift       9.7       42.1    61.3
top A0    from RAM outputs                  0        0      func        -         -       -
top A0    from input ports                  2373     1037   func/shift  17.5      47.3    208.8
top A0    the rest                          306      281    func        33.5      44.3    53.4
top B0    scan shift, flop to neighbour SI  18433    12258  shift       9.7       42.1    61.3
top B0    from RAM outputs                  0        0      func        -         -       -
top B0    from input ports                  2373     1037   func/shift  17.5      47.8    208.8
top B0    the rest                          306      281    func        33.5      44.3    53.4
========  ================================  =======  =====  ==========  ========  ======  =====

Skew is in ps, capture minus launch clock arrival at FF, over the distinct
paths. The mode is the one whose constraints timed the paths.

The rest, by startpoint and endpoint:

========  ==================  =======
Level     Rest, start to end  Buffers
========  ==================  =======
slice A0  flop to RAM input   249
slice A0  flop to flop D      127
slice B0  flop to RAM input   249
slice B0  flop to flop D      127
top A0    flop to flop D      306
top B0    flop to flop D      306
========  ==================  =======

Buffers whose chain drives an SI pin and other pins, by the group that took
them:

========  =============================  =====  =======
Level     Note                           Group  Buffers
========  =============================  =====  =======
slice A0  chain feeds SI and other pins  rest   20
slice A0  chain feeds SI and other pins  scan   17
slice B0  chain feeds SI and other pins  rest   20
slice B0  chain feeds SI and other pins  scan   17
top A0    chain feeds SI and other pins  rest   7
top A0    chain feeds SI and other pins  scan   7
top B0    chain feeds SI and other pins  rest   7
top B0    chain feeds SI and other pins  scan   7
========  =============================  =====  =======

What the figures suggest
------------------------

Scan shift paths carry most of the hold buffers, 4,322 of 6,537 in the
slice and 18,433 of 21,112 at the top, where every one of them links two of
the top's own flops. On these paths the capture clock arrives after the
launch clock, by a median 23.7 ps in the slice and 42.1 ps at the top (37.7
to 47.6 ps for the middle 80% of the top's paths). A flop's output wired
straight to its neighbour's SI has almost no delay, so that skew, the hold
time and the 8 ps of uncertainty are all made up by buffers. Part of the skew
is the derates on the top's tree, 308 ps deep at FF
(``clock_clk_fast_insertion_ps 307.7``). The timer takes them back in the
slack for the part that launch and capture share, 28.2 ps on the worst path
of the release's flat shift timing at FF. The figures suggest that chains
whose neighbours sit on the same branch of the tree would need fewer
buffers. That was not tried.

The input ports come next, with a median skew of 26.8 ps in the slice and
47.3 ps at the top, because the port launches at the registers' mean arrival
and many port registers clock later than the mean. The top's maximum of
208.8 ps comes from 20 buffers on ``scan_en`` into APB registers on pclk.
This record first read the shift mode as timing ``scan_en`` against clk's
registers alone. That was wrong: sign-off's shift constraints launch
``scan_en`` from both clocks' means, and timed with them the path into
``u_regs.u_apb.command_entry[35]`` keeps 26.6 ps of hold through two of
these buffers, so they are needed (record of hold buffers of release 1.2).

No buffer's worst path starts at a RAM output. A one-off trace of the
slice's netlist, not kept in the project, found a single hold buffer with a
RAM output in its fan-in at all, and its worst path starts at a flop. At the
top the RAMs sit inside the slices behind registers. In the slice, 249 of the
rest stand on 248 paths from flops into the RAMs' write pins, whose skew is
negative (-11.3 to -1.4 ps, median -6.4 ps) because the RAM clocks lead the
registers (``clock_clk_fast_ram_lead_ps 22.7 26.2``). The slice's 127 buffers
from flop to flop D see 17.0 to 30.6 ps.

At FF the buffered paths keep a median hold slack of 22 to 39 ps by group in
the slice and 26 to 31 ps at the top, well above the repair's margins of
10 ps and 3 ps. Most buffers were therefore set by the slow corner, which
the flow repairs in the same session and which this table does not time. A0
and B0 hold the same buffers and give the same figures within 0.5 ps.

What was not checked
--------------------

SS and TT were not timed. The count of wires left without parasitics, which
the flat timing makes, was not made here. The skew keeps the derates'
pessimism on the shared part of the tree, which the timer takes back in the
slack (4.7 to 9.5 ps on the few slice paths looked at, 28.2 ps on the top's
worst shift path).

Release 1.2
-----------

The record of hold buffers of release 1.2 gives this table for release 1.2
beside release 1.1's, from the same script.
