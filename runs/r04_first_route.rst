First route and sign-off at both levels
=======================================

Both levels were taken from placement through the clock tree, repair at the
slow and fast corners, global and detailed routing, extraction and the GDS
merge, and each was given a whole sign-off run. Timing below is from the
flow's own extraction at the end of each level (``figure`` lines of
``logs/15_final.log``) unless a sign-off run is named.

Slice
-----

The slice routed with no violation at the first try (run 9). The RAM clocks
are on a tree of their own, behind a chain of two ``BUFx4`` beside the
register tree's root, and lead the registers by 57 to 61 ps at SS. The first
whole sign-off of the slice (run 9's layout) failed three checks:

::

  FAIL  gatesim      20 of 24 items passed
        fail final/test=scan,seed=4,verilator+rand+reset+2: fails from seed1, seed2, seed3, ones:
        %Error: dispatch_arbiter.sv:169: Assertion failed in reduce_engine_tb.dut.g_dispatch[0].u_arbiter
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.2253 % (at most 1), 8.58 mV at u_match.u_ram.u_macro (5.26, 55.776)
        fail drop/VSS: 1.1417 % (at most 1), 7.99 mV at u_match.u_ram.u_macro (5.26, 55.776)
  ERROR record       0 of 1 items passed

The gate-level runs simulate the slice's netlist inside the top's RTL, from
random and all-ones start states. The top's assertions were held off only
by their unit's reset, so they fired at 0 ns before the first reset, and
during the scan test, where shifting leaves the credit counters in any
state. Every RTL unit with assertions now holds them off from power-up and
from any cycle with ``scan_en`` high until its reset is next asserted. The
code is outside synthesis (``ifndef SYNTHESIS``), so the netlists do not
change.

Sign-off takes each RAM's 1.5 mW at one point at its centre. With the core
grid's M5 columns 5.4 um apart, the drop at the match RAM was 1.23% against
the slice's share of 1.0%. M5 columns at 2.7 um over the whole slice took
vertical tracks from the routing between the RAM columns and global routing
overflowed one gcell by one track. The RAMs' own grid now carries M5
columns at 2.7 um over each RAM, and the core's columns stay at 5.4 um.

``record`` fails until a run with ``--record`` writes its row into
``runs/signoff.csv``.

Top
---

The first detailed route of the top left 220 violations after three calls,
all at the east edge of the west column of slices (x = 163.8 um)::

  violation type: Short
        srcs: net:_11121_ net:VSS
        bbox = (163.8080, 158.2720) - (163.8590, 158.3040) on Layer M6

The top's M6 supply rows in the channel between the columns ended 80 nm
from the slices' east edge. Their offsets differ from the slices', so some
rows lay at the height of a slice's M6 link pin, and the router had no room
for its first wire and via. The top's grid now stops 0.6 um short of each
slice on every side.

With the new grid, placement moved and the tree repair missed setup by
93.9 ps on the egress ports' output clock gates (``egress*_ready`` to
``u_output_gate/ENA``). A clock gate's enable is timed against the gate's
own clock, which arrives 275 ps before the registers it feeds, and the port
budget counts from the registers' mean arrival. The output register's gate
now opens whenever a beat waits, and ``port_ready`` selects between the new
beat and the held one on the data path.

The next run placed the multicast allocator across the whole south strip and
missed by 664 ps after placement::

  The worst path runs from u_alloc.head_group[14]$_DFFE_PP_/CLK to
  u_alloc.head_group[14]$_DFFE_PP_/D, with slack -864.403.

The path runs from a request queue's head through the egress table's 64-way
read multiplexer, whose 512 registers sat beside the APB block in the
south-west, into the pick and back into the queue head. The allocator now
reads the egress table as each request arrives and queues the entry with the
request, so the table is outside the pick loop. The interface specification
says when egress reads a group entry. The top then routed with no violation
(run 12).

Top, second pass
----------------

The top's first sign-off checks on run 16 (a partial run without drc,
gatesim and mutants) failed structure, crossings, electrical and slack::

  fail constant_output: 109 constant outputs not listed under [[allow]]
  fail port_buffers: 26 ports meet logic with no buffer or pad between: apb_prdata[10], ...
  fail setup/func/SS: -0.34486 ns (at least 0), scan_in[23] to u_slice5/scan_in[3]
  fail setup/shift/SS: -6.382 ns (at least 0), scan_en to g_dispatch[1].u_arbiter.link_data[34]$_DFF_P_/SE
  fail removal/shift/SS: -0.062811 ns (at least 0), rst_n to u_reset.u_sync.first_stage$_DFF_PN0_/RESETN

The constants and unread inputs are the header's reserved bits and the
register bits that no field defines, and are now listed with their
reason. The crossings between pclk and clk are described for sign-off.
Outputs driven by logic get a port buffer. The handshake bounds between
the clocks started at every path launched by a clock, ports included, so
scan_en's input delay against pclk fell under a bound of one core period;
the bounds now start at registers. The functional mode leaves the scan
ports' setup to the shift mode, and the shift mode bounds the resets to
one shift period and leaves their removal to the synchronizers.

Sign-off read the top's static drop (run 13's layout) as 2.30% on VDD and
1.59% on VSS against the 1.5% share, at the slices' centres. Each slice
draws about 84 mW through its M6 straps, and the top's M7 columns were
10.8 um apart. They now run at 5.4 um.

The project's spare-cell check failed at the top: 1,288 repair buffers in
the channel between the columns were up to 128 um from a spare, because
the spare clusters kept out of the channels' soft blockages. Spare
clusters may now stand there (171 clusters against 126).

Run 17 then routed with no violation, but hold at SS on the extracted
wires was -2.1 ps, on a scan path between two egress FIFO entries whose
clocks arrive 96 ps apart. The top now has an ECO stage on the routed
database (``flow/route_eco.tcl``), which repairs on the extracted wires,
routes the changed nets and fails on any violation it leaves. It inserted
4,366 hold buffers, far more than the one miss needs, because the routed
repair's own extraction reads hold more pessimistically than the SPEF that
the final stage and sign-off time (the same layout read -55 ps of setup
through the tool's extraction alone and +7.2 ps through the SPEF). Run 18
holds +26.9 ps at SS and +10.5 ps at FF, with setup at +7.1 ps.

Figures
-------

====================  ======================  ======================
Figure                reduce_slice (run 15)   reduce_engine (run 18)
====================  ======================  ======================
Setup WNS at SS       +14.4 ps                +7.1 ps
Hold WNS at FF        +7.6 ps                 +10.5 ps
Hold WNS at SS        +22.5 ps                +26.9 ps
Slot loop             168.4 ps                n/a
Overflow              0                       0
Router violations     0                       0
Cells                 39,719                  95,660
Cell area             5,982 um2               14,251 um2
Clock insertion, SS   298 ps                  581 ps
Clock skew, SS        19.1 ps                 36.9 ps
RAM clock lead, SS    64.8 to 67.2 ps         n/a
====================  ======================  ======================

Sign-off of the slice (``signoff run signoff/reduce_slice.toml --record``
on run 15) ended SIGNOFF PASS, 27 checks passed, with setup +20.0 ps and
hold +6.9 ps, and the drop within 1.0% on both rails.

Flat timing (``make flat-timing``, run 18 with run 15's slice) passes in
both modes at both corners: functional setup +11.3 ps at SS (+4.2 ps on the
top alone), hold +20.4 ps at SS and +7.8 ps at FF (2.7 ps worse than the
top alone at FF), shift setup +502 ps. Flat, the RAM clocks lead the mean
of all the engine's registers by 57.9 to 81.4 ps at SS, since the top's
registers arrive later than the slices'; inside each slice the lead is
64.8 to 67.2 ps. ``make check-clocks`` and ``make check-routed`` pass at
both levels.

Sign-off of the top
-------------------

The whole sign-off of the top (``signoff run signoff/reduce_engine.toml
--record`` on run 18, with run 15's slice) was started at commit
``a0ea725``. These checks had ended when this record was written::

  PASS  size, placement, structure, design, bench, coverage, grid, macros,
        equiv, rtl, parasitics, corners, gatesim (24 of 24), power, lvs,
        mutants, routing, drc
  FAIL  crossings    8 of 9 items passed
        fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[23] (asynchronous) to u_slice5.scan_in[3] (clk)
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 14 ports meet logic with no buffer or pad between: egress0_ready, ..., ingress0_valid and 9 more
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.009727 ns (at least 0), ingress0_payload[122] to g_ingress[0].u_channel.input_payload[122]$_DFF_P_/D
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.6296 % (at most 1.5), 11.4 mV at u_slice0 (108.648, 87.837)

The scan inputs became asynchronous in the functional mode once their setup
was left to the shift mode; they are now listed as a static crossing, and a
run of ``--only crossings`` on the same layout passes (10 of 10). The other
three stand in ``signoff/pending``:

- The port buffers of 14 inputs were removed by timing repair behind the
  tree or in the ECO, which may remove cells that the flow put in. They
  should be kept with ``set_dont_touch`` once inserted.
- The ECO's hold buffers at the input ports took the setup of one input
  path to -9.7 ps, which the ECO's own extraction read as met. The ECO
  should be timed from the SPEF, as the final stage is.
- Sign-off takes each slice's 84 mW at the slice's centre. With the M7
  columns at 5.4 um the drop on VDD fell from 2.30% to 1.63%, and VSS
  passes.

The run then passed clocks, sdc, constrained, exceptions, levels and goals,
and ended ``SIGNOFF FAIL reduce_engine (not signed off): 25 passed; failed:
crossings, ir, slack, electrical``, with setup -9.7 ps and hold +9.7 ps.
Its figures are recorded in ``runs/signoff.csv``.
