RAM clock gating, slice output budgets and hand-off constraints of release 1.3
==============================================================================

Release 1.2 missed its power target and gave away most of the top's setup
margin. Sign-off put 72.9 mW of the slice's 83.65 mW in its nine RAMs, and the
top's setup at SS fell from +34.9 ps to +4.8 ps when one slice output left
55 ps later within the slice's flat 300 ps budget. This record gives the
measurement behind the RAM clock gates, the runs that built them, the
derivation of the slice's output budgets, the top's setup, the flat timing's
hold at the top's ports, the hand-off constraints and CI's time.

RAM clock power
---------------

The macros' Liberty charges 1.345 pJ on every rising and falling edge of
``rclk`` and ``wclk``, whatever the enables (``fakeregfile_128x64.lib``,
``internal_power`` of ``rclk``)::

  rise_power(fakeregfile_128x64_energy_template_clkslew) {
      values ("1.345, 1.345")

Release 1.2's sign-off power report gives every macro 6.463 mW of internal
power, four edges a cycle at 1.2 GHz (``power/instances.tsv``)::

  u_buffer.g_bank[0].g_ram[0].u_ram.u_macro  fakeregfile_128x64  0.006463445723056793  ...  0.00660051079466939
  u_match.u_ram.u_macro                      fakeregfile_64x64   0.006457343697547913  ...  0.006586394272744656

The cycles with an access were counted on sign-off's own activity of that
run, the engine testbench's ``workload`` run on the final netlist, slice 0,
2045.4 ns or 2,455 cycles (``activity/activity.tcl``, toggles a second and
share of high time)::

  u_buffer.g_bank[0].g_ram[0].u_ram.u_macro.ren_in  {5.00639e+08 0.208767}
  u_buffer.g_bank[0].g_ram[0].u_ram.u_macro.wen_in  {4.69349e+08 0.195719}
  u_match.u_ram.u_macro.ren_in                      {2.5032e+08 0.104383}
  u_match.u_ram.u_macro.wen_in                      {2.5032e+08 0.104383}

The enables come from registers, so their share of high time is their share
of cycles: 512 reads and 480 writes in each buffer RAM, and 256 of each in
the match RAM. The eight buffer RAMs carry the same counts, because a chunk's
beats alternate between the banks. A gated pin costs 2 x 1.345 pJ for each
cycle with its access:

==========================  =========  ============  =============
Pins                        Cycles     Free-running  Gated
==========================  =========  ============  =============
Buffer RAM, each            512 + 480  6.456 mW      1.305 mW
Match RAM                   256 + 256  6.456 mW      0.673 mW
Slice                                  58.1 mW       11.1 mW
==========================  =========  ============  =============

The derived slice power with gated RAM clocks is therefore 83.65 - 47.0 =
36.6 mW, and the engine's about 244 mW if every slice sees the same load.
The specification's section RAM clocks gives the derivation.

The first routed slice with the gates (run 57) measured 37.15 mW in
``signoff run --only slack,electrical,power,ir,size,clocks``, against the
derived 36.6 mW. Its activity shows each gated pin toggling exactly once a
cycle with its access (``rclk`` of a buffer RAM at 5.006e+08 toggles a second,
half the share of high time of ``ren_in``), and each buffer RAM's internal
power is 1.317 mW, of which 1.305 mW are the clock pins. The 0.5 mW over the
derivation are the gates (4 uW each) and the layout's other changes: the
macros' leakage of 1.16 mW and their 13.5 mW of fixed power are the same in
both releases.

RTL
---

The RAM wrappers clock each port through a clock gate of their own, enabled
by the port's enable with ``scan_en`` as the test enable. The buffer RAMs of
a bank share their enables, but each macro gets its own pair of gates,
because the four RAMs of a bank stand in four columns across the slice. A
concurrent assertion in each wrapper checks every edge of a gated clock
against its enable or ``scan_en`` (design review row G6).

The function at every port is unchanged, and the locked testbench ran
unchanged. ``signoff run --only lock,design,bench,coverage,mutants`` on the
gated RTL with the assertions (commit 05404a1):

==============  =========================================  ==========================================
Check           reduce_slice                               reduce_engine
==============  =========================================  ==========================================
bench           15 of 15                                   16 of 16
coverage        lines 100.0%, branches 99.3%               passed
mutants         29 of 30 caught, 20 of 20 in control;      all caught or proved equal; control too
                mutant 33 caught by the slice bench
                (``drops``, seed 2)
==============  =========================================  ==========================================

Sign-off set mutants 11 and 12 of the slice's draw and 20 and 99 of the
engine's aside by rule and drew others, since each changes only a RAM's
idle pins or scan mode (a gate's test enable stuck at 0, ``~scan_en`` in a
write enable stuck at 1).

The unit test ``make ram-gate-test`` (``tests/ram_gate``) runs each wrapper
on about 5,100 cycles of random reads, writes, idle stretches and scan bursts.
It checks that a clock pin sees no edge in a cycle without its access, one
rising edge at ``clk``'s in a cycle with one, that ``read_data`` holds in a
cycle without a read, and that scan writes nothing. The same test on a
scratch copy of each wrapper with the read gate, then the write gate, tied
open fails in every cycle without that access (2,912 and 4,076 cycles of
``ram_128x64``), and on the wrappers' assertions. CI runs it.

Clock structure
---------------

The tree script finds every RAM clock pin's gate by tracing the pin back
through buffers, and fails on a RAM clock pin on the clock port's net. The
runs that decided the structure:

===  ==================================================================  =============================================
Run  Failure or figure                                                   Cause and fix
===  ==================================================================  =============================================
52   Clock tree stage: RAM lead -23.2 to -20.4 ps at SS, ``CTS-0915``    A macro clock pin loads 25 fF (its Liberty is
     slews of 388 ps at the macro pins                                   in pF), and an ``ICGx1`` drives it with
                                                                         330 ps of slew. A buffer went behind each
                                                                         gate.
53   Scan order stage: chain 1 ends at ``bfloat_add_2``, but             Repair had put inverter pairs between a QN
     ``scan_out[1]`` is fed from another net                             and the next scan input. The chain walk now
                                                                         passes inverters.
54   Global route: 1 gcell 1 track over on M3 at (49.6, 60.4) um,        The gates and buffers stood at the macro's
     2.7 um west of a buffer RAM column's pins                           pins. They now stand 5 um out from the edge.
55   Clock tree stage: lead 66.3 to 71.5 ps with no chain                The chain could only add delay. The tree's
                                                                         root size is chosen as well.
56   Clock tree stage: lead 42.7 to 47.4 ps at best                      The gate and its buffer added 83 ps. Each
                                                                         gate is swapped to ``ICGx5_ASAP7_75t_R``,
                                                                         which drives the pin alone.
57   Routed slice: setup +23.7 ps at SS, hold +10.5 and +8.1 ps, RAM     Root ``BUFx8`` behind two ``BUFx2``, tuned on
     lead 59.3 to 61.6 ps at SS and 29.4 to 32.3 ps at FF                the match RAM's read clock (review row G2)
===  ==================================================================  =============================================

The gates' enables are timed in both modes at both corners by the routed
report (``ram_gate_enable_*``). In run 57 the tightest was a buffer RAM's
read gate at SS, +113.0 ps, from the input buffer's head select through ten
cells. Its capture side shows the gate's clock 145 ps ahead of the registers'
mean at SS and the gate's setup (``routed_ram_gates_func.rpt``)::

   13.4  846.4 ^ clk (in)
   36.9  883.4 ^ ram_clock_delay_1/Y (BUFx2_ASAP7_75t_R)
   22.4  905.7 ^ ram_clock_delay_2/Y (BUFx2_ASAP7_75t_R)
   38.6  944.3 ^ ram_clock_root/Y (BUFx8_ASAP7_75t_R)
   71.1 1015.4 ^ clkbuf_leaf_1_ram_clock/Y (BUFx8_ASAP7_75t_R)
    1.0 1016.4 ^ u_buffer.g_bank[0].g_ram[3].u_ram.u_read_gate.u_cell/CLK (ICGx5_ASAP7_75t_R)
  -25.0  991.4   clock uncertainty
  -81.4  910.0   library setup time
        113.0   slack (MET)

Hold at the gates was +243.4 ps at SS and +115.0 ps at FF, and in shift mode
setup had over 9 ns. The tree report of the RAM tree, one leaf level below
the root with the chain ahead of it, shows no gate that the builder could
not balance (skew 4.5 ps at the gates). The lead moves with the corner as a
share of the registers' insertion: 60 ps of 329 ps at SS is 31 ps of 172 ps
at FF, as in release 1.2 (22 to 25 ps of 152 ps).

Output budgets
--------------

``scripts/output_budgets.tcl`` measures every slice output bit in the flat
timing at SS: its arrival at its driver inside the slice, the latest arrival
there that meets every register that it reaches, and the load that the
driver sees. On release 1.2's flat timing, in both revisions, the top took
up to 513.8 ps of a result bit's cycle and loaded the outputs with up to
32 fF, where the slice's constraints gave 300 ps and 4 fF. The specification
(section Slice port budgets) derives the budgets: each interface's largest
part plus 20 ps, rounded up to 5 ps, and its largest load. The review's row
G4 set the errors' load from B0's ``err_repeated_child``.

The worst flat path of release 1.2 began at ``u_slice5/out_payload[58]``,
whose QN drove the output inverter and the next flop's scan input, and three
inverters and a ``BUFx2`` followed it to the pin (439 ps from the slice's mean
clock, 156 ps over the new budget). With the load in the constraints, repair
sizes the port buffer for the top's wire, and the output registers move
toward their pins. The chain link on a QN is no longer on the critical
outputs' paths: in run 57 every result bit left its driver at least 54.3 ps
before its budget, feedthrough 67.7 ps, multicast 79.7 ps, errors 154.9 ps
and link credit 133.2 ps, measured in the flat timing of run 59.

Rebuilt against the faster slice views, the top spent the time that they
left it. In run 59 its part reached 560.1 ps for results, 554.3 for
feedthrough, 631.2 for multicast, 389.4 for errors and 512.5 for link
credit, all over the budgets that release 1.2 gave, while the flat timing
met with +18.6 ps. A budget derived from a built top therefore binds the
slice only, and ``make flat-timing`` reports the top's part without judging
it. Deriving the budgets again from this top would ask up to 655 ps of the
slice's multicast cycle, which its 273 ps would not meet, and the next top
would take the slack again.

A run with 10 ps of margin (run 60) gave the same slice area within 9 um2, so
the 20 ps of the review's row G3 stayed.

Area
----

The slice's cell area rose from 5,822.5 to 5,921.8 um2 (+1.7%) in run 57, and
to 5,930.4 um2 in run 60, against the target of at most 1% above. By kind
(``scripts/count_cells.py``, release 1.2 against run 57): repair 153.9 to
238.5 um2, of which remapped logic in the lanes and the completion unit's
payload went from 35.4 to 114.8 um2; clock tree 92.6 to 111.6 um2; the 18
``ICGx5`` gates 5.8 um2. After the tree, before repair, the slice missed
setup by 78.9 ps where release 1.2 met with +6.1 ps: the read gates' enables
by up to 143.8 ps, and the completion unit's ``out_payload`` registers, which
placement had pulled toward their pins, by up to 69.3 ps on their inputs.

Top setup
---------

With release 1.2's repair margins the rebuilt top met setup with +4.7 ps at
SS (run 58), and the flat timing with +6.2 ps. The worst path no longer
starts in a slice. It runs inside ingress channel 3, from
``input_fields[0]`` to its gated entry register ``g_entry[0].stored[330]``,
whose clock arrives 81 ps before the launching register's::

  630.3 ^ g_ingress[3].u_channel.input_fields[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
  ...
 1382.9 v g_ingress[3].u_channel.g_entry[0].stored[330]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  548.9 1381.9   clock network delay (propagated)
           6.2   slack (MET)

The top's repair behind the tree and the ECO now repair setup to 15 ps. That
gave +8.0 ps at the top and +18.6 ps flat (run 59), and +14.8 ps at the top
and +15.2 ps flat on the candidate (run 68), with 13,238.1 um2 of cells
(+0.65%).

Revision B0 on the new A0
-------------------------

B0's slice stage stopped at its tap check on the new A0 (run 62)::

  Error: b0_route.tcl, 18 keep driver u_match._2627_ does not take tag_equal

The new synthesis had renamed the match unit's nets, so the A0 flow had
also held the wrong drivers. ``scripts/map_taps.py`` finds each tap of the
old list in the new netlist by the registers that reach it and that it
reaches, then by its master. It found 31 of 33 on the first two rules and
named the failures; the child decodes, which share their sources and ends,
were told apart by their truth tables. The new synthesis builds
OP_MISMATCH's D as the inverse of an OR5 that takes the type compare
itself, where release 1.2's took its complement into an AND5, so the change
adds an inverter after its NOR3 in that sense (20 spare gates and 1 flop).

On that A0 (run 63) B0 left the slot loop 95.5 ps (run 65), under its
120 ps. The change took 105.5 ps, against 65 to 71 ps on release 1.1's
layouts::

   829.1 ^ u_match._1954_/Y (AO32x1_ASAP7_75t_SL)      tag_equal, four loads
   912.7 ^ spare_22_19/Y (AO22x1_ASAP7_75t_R)           the new keep
           95.5   slack (MET)

A0's repair now keeps 230 ps on the loop behind the tree, where it kept
190 ps. The candidate's A0 loop has 252.3 ps and B0's 149.5 ps (runs 67
and 69).

The same run 63 had setup +10.2 ps in the slice, at result outputs whose
register drove a long scan link beside its port inverter::

  104.7  456.4 v u_completion.out_payload[115]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   7.4 fF
   24.8  481.2 ^ _5219_/Y (INVx1_ASAP7_75t_L)
   95.6  576.8 ^ rebuffer866/Y (BUFx3_ASAP7_75t_R)

The scan order stage now drives an output register's link through a
``BUFx2`` beside it where the link reaches over 5 um, which took 34 links
off their registers' port paths. The slice's setup came back to +17.2 ps
(run 67).

Flat timing at the top's ports
------------------------------

Read in the flat netlist, the engine's constraints took the mean clock
arrival over the slices' 50,000 registers too, whose arrivals at FF lie up
to 27 ps before the top's. The top's input ports then counted from a
register 20 to 40 ps earlier than in the top's own sign-off, and the flat
hold at the egress ports read -2.0 ps at FF in run 58 and -2.9 ps at SS in
run 59, where the top alone read +4.6 and +7.1 ps::

  285.2  input external delay                       (flat mean's register at FF)
  338.9  g_egress[3].u_port.output_beat[110]$_DFFE_PP_/CLK
   -2.0  slack (VIOLATED)

The flat sessions now read the top's constraints as they are handed off,
with each port delay's reference register resolved on the routed top alone
at each corner, as chip integration reads them. On the candidate the flat
timing met with setup +15.2 ps at SS and hold +22.0 ps at SS and +6.2 ps
at FF, within 0.4 ps of the top alone at three of the four figures.

The flat timing's load check then failed on five bits of the candidate: the
top laid out again put 28.9 fF on ``u_slice3/mc_request`` and 17.9 fF on
``u_slice2/in_credit`` (26 and 16 fF in the constraints), and B0's top
25.0 fF on ``u_slice5/err_repeated_child`` (23 fF). Each interface's load is
now its largest of both tops and both revisions plus 10% (commit 4570c32).

The new loads changed the slice's synthesis, which renamed the match unit's
nets again, and B0's stage stopped at its tap check a second time (run 73).
``scripts/map_taps.py`` found all 32 nets from the previous list, and the
child decodes were checked by their truth tables. This synthesis builds
OP_MISMATCH's D as an AND5 of the type compare's complement again, so the
change's sense setting went back (commit 5d7f955). Any later change of the
slice's synthesis will rename the taps once more.

Runs 71 and 72 were laid out by the project checks themselves: ``make
scan-slice`` and ``make scan-engine`` rebuild the levels that they read, and
the checks were started before commit 4570c32 and reached those steps after
it. A ``signoff run`` of ``reduce_slice`` on run 67 was under way at the
time. Its checks up to ``power`` (1,003 s) had read run 67's files and
passed, with setup +19.5 ps, hold +8.5 ps, 37.11 mW and 5,929.6 um2 of
cells; its later checks read the rebuilt slice, so its verdict is not used.
A ``signoff run --only slack,electrical,power,ir,size,clocks`` of the engine
started on the same files was stopped.

Hand-off constraints
--------------------

``make handoff`` writes each level's constraints for each mode and timing
corner from a session of the open timer that reads the routed netlist and
extraction at that corner alone, then the level's own constraints behind the
built tree, and writes them back with ``write_sdc``. Every port delay then
names its reference register's clock pin, and the files read from the
hand-off folder with the kit's Liberty alone. ``make handoff-sdc-check``
times each revision, level, mode and corner twice from the hand-off folder,
with the level's own constraints and with the hand-off file, and fails on a
figure that differs by more than 1 ps. On release 1.2's build folder all 16
pairs agreed to 0.001 ps (``handoff/check/judge.log``), for example::

  A0 reduce_engine func slow: setup 4.774 / 4.774, hold 20.511 / 20.511
  A0 reduce_engine func fast: setup 188.154 / 188.154, hold 7.310 / 7.310

In such a session the sign-off installation's procedure cannot tell a macro
from a register, so it counts the RAMs' clock pins and, at the top, the
slices' into the mean. The reference register can then differ from the one
that sign-off picks, and port slacks by up to 2.7 ps (B0's top at SS on
release 1.2). A session that read the routed DEF with its LEFs picked
sign-off's register, but broke the 1 ps comparison with the level's own
constraints in a plain session by 1.98 ps, so the plain session's files
stand, and the integration notes say so.

The present candidate
---------------------

Runs 74 to 77 (commit 5d7f955) are the present candidate. The slice met
setup with +19.6 ps and hold with +8.3 ps at SS and +10.1 ps at FF in the
flow's routed report, with 5,895.1 um2 of cells (+1.25%), RAM leads of 53.8
to 59.9 ps at SS, the gates' enables at +61.6 ps, 32 link buffers and the
slot loop at 244.3 ps (B0: 137.9 ps, 19 spare gates and a flop). The top met
setup with only +5.3 ps, and its cells grew to 13,567.4 um2 (+3.2%), where
run 68 on the previous slice had +14.8 ps and 13,238.1 um2. Its hold buffers
rose from 6,487 to 11,613, 9,702 of them off the scan links and the slices'
pins against 5,065 in release 1.2, and its repair cells from about 1,000 to
1,148 um2. The cause was not found in this session.

``make flat-timing`` on the candidate met timing (setup +6.8 ps at SS, hold
+6.0 ps at FF and +25.2 ps at SS) and every output budget and load, with at
least 55.0 ps of room inside the slice. Its input check failed on three
feedthrough bits of slice 1, which the stronger output buffers of slice 0
now reach earlier than the 29 ps budget::

  FAIL fast u_slice1/ft_in_data[97] (feedthrough): 27.638 ps, under the budget of 29 ps of line 56,
       launched by u_slice0/u_completion.out_payload[97]$_DFF_P_

Sign-off and project checks of the present candidate
----------------------------------------------------

``signoff run signoff/reduce_slice.toml`` on run 74, without the release
bars::

  figures: ... cell_area_um2=5895.1 ... power_mw=37.186 period_ns=0.833 setup_slack_ns=0.02022 hold_slack_ns=0.007002 ...
  SIGNOFF PASS reduce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its static drop was 0.550% of the supply against the slice's 0.85% share
(0.830% in release 1.2), and its routed utilization 72.5%.

Its ``record`` check wrote the figures to a copy of ``runs/signoff.csv``,
which was not committed, since release 1.2's figures stay there until
release 1.3's run. ``signoff run --only slack,electrical,power,ir,size,clocks``
of the top on run 75 passed size, electrical, slack, power and ir; its clocks
check had not ended when this record was written.

The project checks on runs 74 to 77, one after another at four threads:

====================================  ======  ===========================================================
Check                                 Result  Figures or cause
====================================  ======  ===========================================================
``make flat-timing``                  FAIL    timing and outputs pass; 3 feedthrough inputs under 29 ps
``make flat-timing-b0``               FAIL    the same 3 inputs (27.6 to 28.9 ps)
``make check-clocks``, ``-b0``        PASS    RAM lead 53.8 to 59.9 ps at SS
``make check-routed``, ``-b0``        PASS    spares 0.61% and 1.90%, SLVT 8.7% and 8.0%
``make b0-check-slice``               PASS    XOR clean below M1, 19 spare gates and 1 flop
``make b0-check-engine``              PASS    XOR clean below M1, 5 spare gates
``make scan-slice``, ``scan-engine``  PASS    every chain shifts, both revisions
``make equiv-slice``                  PASS    equivalent
``make equiv-engine``                 FAIL    not equivalent at ``u_slice2.in_valid``
``make b0-equiv-slice``               FAIL    inconclusive, no relation found between the registers
``make b0-equiv-engine``              FAIL    not equivalent at ``u_slice2.in_valid``
====================================  ======  ===========================================================

The top's equivalence failure was traced by stage. The synthesized netlist
and the databases after detailed placement and after the clock tree are
equivalent to the RTL; the database after the scan order stage and every
later one are not. The check named the first differing point
``u_slice2.in_valid`` and, as its suspect, the register that drives it
(``g_dispatch[2].u_arbiter.link_valid``), which it took to hold the
complement of the RTL's register.

The scan order stage's netlist differs from the clock tree stage's in the
scan inputs, in the inputs of the five ``scan_out`` buffers and in 41
removed link buffers, and every other pin of every cell is driven by the
same pin in both, as a comparison of the two written netlists showed. With
every scan input of the final netlist tied to 0 the verdict stays the same.
Putting the five ``scan_out``
buffers' inputs back on the registers that ended the chains at the clock
tree stage did change it: that netlist proved equivalent. The two netlists differ
only in which register's QN also drives a buffer toward a ``scan_out`` port
that the check removes, so the difference that the check reported is not
in the function; why the chain's last register sways its proof was not found.
The scan order stage now keeps each chain's last flop at its end (commit
349f136). On that build (runs 78 to 81) both tops and the A0 slice proved
equivalent, and B0's slice ended inconclusive, with no relation found
between the registers (exit 2).

B0's slice stays inconclusive after its 900 s budget, with 2,907 points
unpaired around the match RAM's write enable, where release 1.2's proof
passed in 98 s. It uses A0's synthesis stages as hints on B0's patched
match unit. The cause was not found, so B0's slice is not shown equal to
its RTL, and CI's ``b0-equiv-slice`` step fails on it. ``signoff run
signoff/reduce_slice_b0.toml --only gatesim`` on run 80 passed 24 of 24
items, with B0's bench on its netlists, so the bench finds no fault in the
patched slice, which is no proof. A second proof with the hints of B0's own
synthesis in place of A0's ended the same way after 574 s.

Runs 78 to 81 met setup with +22.6 ps in the slice and +14.1 ps at the top
in the flow's routed reports, and hold with +9.8 ps and +6.2 ps. The top
came back to 13,407.1 um2 (+1.94%) with 10,189 hold buffers; the engine
holds 25,441 in all. The slice has 5,896.7 um2, RAM leads of 54.9 to
61.9 ps at SS, the gates' enables at +70.6 ps, and B0's loop reserve is
145.6 ps with 19 spare gates and a flop (8 at the top). No sign-off ran on
runs 78 to 81.

CI
--

CI's step times on a clean clone of commit 1610058 with an empty HOME, three
steps side by side on four cores each, 1,822 s in all:

==================  ======  ==================  ======  ==================  ======
Step                Time    Step                Time    Step                Time
==================  ======  ==================  ======  ==================  ======
function-slice       710 s  function-engine      695 s  function-engine-b0   655 s
function-slice-b0    592 s  route-engine         585 s  route-slice          391 s
early-engine         209 s  b0-engine            202 s  b0-equiv-engine      168 s
equiv-engine         158 s  b0-check-engine      111 s  early-slice          102 s
b0-slice             101 s  b0-equiv-slice        98 s  check-engine          96 s
scan-engine           36 s  b0-check-slice        32 s  slack                 29 s
check-slice           26 s  scan-slice            22 s  equiv-slice           18 s
lane-bench            15 s  model-tests            4 s  b0-rtl                 0 s
==================  ======  ==================  ======  ==================  ======

The steps add up to 5,055 s. The four function steps take 2,652 s, over
half, and the layout chain from the slice through the top to B0's top and
its checks about 1,350 s. The function steps of the slice compile the engine
bench and the slice bench for the bench, coverage and mutants, and each
compile took minutes of the step. Three steps on four cores each left three
of the 15 cores idle, and a fourth step side by side made CI slower
(2,252 s), as the layouts then shared the cores.

The function steps now run on five cores, which fills the machine with
three steps side by side, and the placed-level checks of the check steps are
left out, because the routed level's checks test the same rules on the
final layout. Every check that the requirements ask of CI stays.

``bash .ci/run`` on a clean clone of commit 349f136 with an empty HOME ended
``24 passed, 1 failed, 0 not run, in 1637 s`` (27 min 17 s), while the layout
of runs 78 to 81 ran beside it on four threads for its first 20 minutes. The
failed step is ``b0-equiv-slice`` (inconclusive, above). Steps by time, with
their span from CI's start:

==================  ======  ==============  ==================  ======  ==============
Step                Time    Span            Step                Time    Span
==================  ======  ==============  ==================  ======  ==============
route-engine        636 s   539 to 1175 s   early-slice         97 s    368 to 465 s
function-engine     601 s   0 to 601 s      b0-slice            89 s    601 to 690 s
b0-equiv-slice      583 s   701 to 1284 s   check-engine        62 s    1447 to 1509 s
function-engine-b0  534 s   656 to 1190 s   scan-engine         38 s    1190 to 1228 s
function-slice      367 s   1 to 368 s      b0-check-slice      37 s    1175 to 1212 s
function-slice-b0   330 s   326 to 656 s    slack               26 s    1212 to 1238 s
route-slice         326 s   0 to 326 s      check-slice         20 s    499 to 519 s
early-engine        237 s   1238 to 1475 s  scan-slice          18 s    465 to 483 s
b0-engine           224 s   1228 to 1452 s  equiv-slice         16 s    483 to 499 s
b0-equiv-engine     185 s   1452 to 1637 s  lane-bench          13 s    519 to 532 s
equiv-engine        163 s   1284 to 1447 s  model-tests         7 s     532 to 539 s
b0-check-engine     118 s   1475 to 1593 s  b0-rtl, ram-gate    1 s     0 to 532 s
==================  ======  ==============  ==================  ======  ==============

The slice's function steps fell from 710 and 592 s to 367 and 330 s on five
cores, the engine's from 695 and 655 s to 601 and 534 s, and the check steps
from 26 and 96 s to 20 and 62 s. The top's layout waited 213 s for a free
slot after the slice's, and the chain from the slice's layout to B0's top
ended at 1,637 s. ``b0-equiv-slice`` took 583 s to its inconclusive end,
where it took 98 s when it passed.
