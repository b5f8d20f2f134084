# Cannonball-ARE all-reduce engine

The engine is the in-network all-reduce block of one quadrant of a scale-up
switch. It takes chunks from up to 16 children on four ingress channels,
adds them or takes their maximum or minimum on INT32, FP32 or paired BF16
elements, and sends each result to the egress ports of its group. It is built
in ASAP7 for 1.2 GHz at the SS corner: six hardened reduction slices
(`reduce_slice`, nine SRAM macros each, 54 in all) under a top level
(`reduce_engine`), 304,554 routed cells without taps, fill and decap.

<img src="doc/images/engine_routed.png" width="320" alt="Routed top level with six slices and the north-east keep-out">

The picture is the routed top level (`build/reduce_engine/routed.png`, drawn
by `flow/picture.tcl`, scaled down). Ingress pins are on the west edge, egress
on the east edge below the keep-out, and APB, scan, reset and clock on the
south. `doc/images/slice_routed.png` is the routed slice, drawn the same way,
with its buffer RAM columns against the north edge and the link band below.

## Status

Release 1.4 is commit `b76b13a`, signed off at every level and in both
revisions: `make -j4 signoff SIGNOFF_RELEASE=1` in a fresh clone with an
empty build folder ended `signoff: 0 parts failed`, with SIGNOFF PASS for
`reduce_slice`, `reduce_engine`, `reduce_slice_b0` and `reduce_engine_b0`
and every project check passed (record r24). Its layouts are runs 86 and 89
to 91 of `runs/runs.rst` (commit `759893d`), which the release run rebuilt
with the same DEF and netlist at every level and revision. Nothing is
pending in `signoff/pending`. The commits after `b76b13a` on main change
only the README, the integration notes and the run records. Cell area
misses its target at both levels, as listed below.

Releases 1.3 (`2fcffeb`, record r22) and 1.2 (`7e98ab5`, record r20) were
signed off the same way and stay buildable from their commits. In release
1.3, a `SLOT_RELEASE` write can hold the APB bus while its slice cannot take
a link word (record r23).

Changes in release 1.4 (records r23 and r24):

- A `GROUP_CTRL` or `SLOT_RELEASE` write ends within six `pclk` cycles
  whatever the traffic. Each dispatch arbiter holds the releases that wait
  for its slice's link, one bit a slot, and sends them at the next boundary
  between chunks, ahead of any new chunk. `make apb-wait-test` checks the
  bound and the releases' effect in both revisions, and the locked engine
  testbench's `errors` run checks the bound for writes made while a chunk
  idles.
- The top's routed ECO takes hold buffers off the paths under its setup
  margin where hold can spare them, and pads the slice inputs that flat
  timing finds under the slices' minimum input delays.
- The interface specification, the specification and the integration notes
  state what the engine does where they were wrong or left it open.

Release 1.3's changes are given in records r21 and r22.

Targets of release 1.3 (runs 78, 84, 80 and 85, commit `c094ea0`) and of
release 1.4 (runs 86 and 89 to 91, commit `759893d`). Sign-off figures are
those that sign-off recorded, release 1.3's in record r22 and release 1.4's
in `runs/signoff.csv` and record r24, flat timing is `make flat-timing`, and
the rest are the flow's routed reports:

| Target | Limit | Release 1.2 | Release 1.3 | Release 1.4 |
|---|---|---|---|---|
| `power_mw`, slice | at most 60 | 83.65 | 37.16 (derived 36.6, record r21) | 37.16 |
| `power_mw`, top (the engine) | at most 400 | 526.7 | 248.5 | 248.4 |
| Setup at SS, top and flat | at least +15 and +10 ps | +4.8 and +7.9 ps | +18.7 and +17.9 ps (B0: +18.9 and +17.1 ps) | +20.1 and +20.0 ps (B0: +19.7 and +20.9 ps) |
| Setup at SS, slice | at least 0 | +18.8 ps | +23.4 ps | +23.4 ps |
| Hold at FF and SS, every level and flat | at least 0 | +7.3 ps at least | slice +9.8 ps, top +7.8 ps, flat +5.0 ps at SS (B0 +4.8 ps) | slice +9.8 ps, top +8.9 ps, flat +8.9 ps at FF (B0: top +8.9 ps, flat +8.9 ps) |
| Hold buffers in the engine | at most 30,000 | 22,992 | 25,441 (top 10,189) | 21,390 (top 6,138) |
| `cell_area_um2`, slice and top | at most 1% above | 5,822.5 and 13,152.3 | 5,896.7 (+1.27%) and 13,407.1 (+1.94%), missed | 5,896.7 (+1.27%) and 13,501.1 (+2.65%), missed |
| RAM clock lead at SS, at the macro pins | 50 to 70 ps | 62.0 to 63.5 ps | 54.9 to 61.9 ps at all 18 pins | 54.9 to 61.9 ps |
| Slot loop reserve with B0 | at least 120 ps | 124.4 ps | 145.6 ps | 145.6 ps |
| Static IR, slice | within 0.85% | 0.838% | 0.486% on VSS (0.405% on VDD), both revisions | 0.486% on VSS (0.405% on VDD), both revisions |
| Static IR, sum by rail | at most 2.5% | 2.460% | VDD 1.129%, VSS 1.077% (top 0.724% and 0.591%), both revisions | VDD 1.129%, VSS 1.123% (top 0.724% and 0.636%), both revisions |
| B0 spare gates | at most 30 an instance | 19 and 1 flop a slice, 8 at the top | 19 and 1 flop a slice, 8 at the top | 19 and 1 flop a slice, 10 at the top |
| CI on a clean clone | under 30 minutes | 1,822 s | 1,710 s, all 25 steps passed (commit `29349a9`, with the release run beside it) | 1,591 s, all 26 steps passed (commit `b76b13a`, with the slice's and top's sign-off beside it) |

Power figures rest on the RAMs' typical-only Liberty and the fixed 1.5 mW a
RAM, so they are estimates.

Open in release 1.4:
- No hold table was made of release 1.3's layouts. Release 1.4's,
  `runs/hold_table_759893d.rst` (`make hold-table` on runs 86 and 89 to 91),
  maps 6,137 hold buffers at the top against release 1.2's 7,554, 3,240 of
  them on paths from the input ports.
- Cell area stays over 1% above release 1.2's at both levels after three
  attempts (records r21 and r22). Release 1.4's top is 94 um2 larger than
  release 1.3's, where the dispatch arbiters' 390 release flops alone take
  114 um2 in synthesis.
- The test of bounded APB writes leaves out releases across a reset, aborts
  and short chunks, other phases between the clocks, and FP data (record
  r23).
- The top's input ports keep their hold buffers, the crossings between
  leaves are not oriented (review row H3), one branch of
  `slice_input_buffer.sv` stays uncovered, and the engine bench judges drops
  at the engine's ports only (all from release 1.2).
- The equivalence check proved the top only once each scan chain kept its
  last flop; a netlist that differed only in which register also drove a
  `scan_out` buffer was reported different, and why was not found.
- B0's slice cannot be proved against its patched RTL in one step; the two
  steps through B0's own synthesis pass in seconds (record r22).
- B0's slice taps are net names of the synthesized slice, and every change
  of its synthesis renames them; `scripts/map_taps.py` finds them again.
- A top laid out again on faster slice views spends their slack, so its
  part of a slice output can exceed the budget that an earlier top gave. The
  budgets bind the slice only.
- The hand-off constraints' reference registers can differ from sign-off's,
  because a plain timer session counts the macros into the mean; on the
  layouts of release 1.4 every hand-off session gave its level's own slack
  to 0.001 ps (record r23).

## Building and testing

You need the tools of `tools/README.rst` (synthesis, layout, simulation and
equivalence), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` (on a clean clone of commit `b76b13a` with an empty HOME all 26 steps passed in 1,591 s, three steps side by side, with the B0 slice's and the top's sign-off beside it; record r24) |
| `make ci` | Model and check-script tests, the lane bench, the RAM gate and APB wait tests, lock, design, bench, coverage and mutants at both levels and in both revisions, both levels routed and checked, early sign-off, scan shift and equivalence of the routed netlists, routed slack against the pending list, and B0's stage with its checks; each step waits for the steps it reads, three at a time |
| `make signoff` | Both revisions at both levels to GDS, the whole sign-off of the four configurations (slices first), then flat timing, clocks, IR share, floorplan and Vt, scan shift, equivalence, and B0's XOR and spare count. `SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_RELEASE=1` applies the release bars to each configuration without a pending row |
| `make route-slice`, `make route-engine` | One level to GDS, with its LEF and timing views for the slice |
| `make flat-timing` | Flat timing of the top with the six slices as netlists and the top's hand-off constraints, both modes at SS and FF, every slice input's earliest arrival against the slice's minimum input delays, and every slice output against its maximum output delay and load |
| `make check-routed`, `make check-clocks`, `make check-ir-share` | Floorplan, spare-cell and Vt checks of the routed levels, clock lead, and both levels' sign-off drops added by rail within 2.5% |
| `make b0-rtl`, `make b0-slice`, `make b0-check-slice`, `make b0-equiv-slice`, `make b0-scan-slice` (and `-engine`) | Revision B0: the patched sources, each level's metal-only ECO on A0's routed database, its layout XOR and spare count, its equivalence with the patched RTL, and the scan shift of its netlist |
| `make flat-timing-b0`, `make check-clocks-b0`, `make check-ir-share-b0`, `make check-routed-b0` | B0's flat timing and target checks |
| `make handoff` | The hand-off views of both revisions at both levels in `build/handoff` (GDS, LEF, Liberty by corner, netlist, SPEF, self-contained SDC by mode and corner, manifest); see `doc/integration.rst` |
| `make handoff-sdc-check` | Each revision, level, mode and corner timed from the hand-off folder with the level's own constraints and with the hand-off SDC, failing on a difference over 1 ps (about 45 minutes) |
| `make ram-gate-test` | The RAM wrappers' clock gates: no edge on a clock pin without its access, read data held, and the same test failing with either gate left open |
| `make apb-wait-test` | APB accesses in both revisions while slices are held by an idle chunk or a full egress port, each within 6 `pclk` cycles, and the releases written then taking effect at the ports (record r23) |
| `make scan-slice`, `make equiv-slice` (and `-engine`) | Scan shift through every chain, and equivalence of the routed netlist with the RTL |
| `make model` | The Murphi models of the slot protocol (not in CI, about four minutes) |
| `make hold-table` | Hold buffers of both levels and revisions by the path each sits on, with the clock skew of each group at FF, from a build folder that a whole sign-off has run on (`HOLD_BUILD`, record r19) |
| `make hold-correlation`, `make link-slack` | Each stage's hold estimate against sign-off's extraction endpoint by endpoint, and the hold slack of a direct scan link on one clock leaf, on a routed build (record r20) |

Every stage writes into `build/`, which may be a link to a cache folder, and
is redone only when the content of its inputs changes.

Two diagnostics of revision B0 stay in the tree outside the build and CI,
and are run by hand as their records show: `eco/b0_slice_timing.tcl`, the
timing trial of B0's repeated-child drop on A0's slice, at commit `29312f5`
(record r06), and `scripts/b0_next_state.py`, which evaluates B0's changed
next-state functions on the final netlist, at commit `4230d18` (record r22).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers, slice and top |
| `models/` | Simulation models of the RAM macros and the clock-gate cell |
| `tb/` | Engine testbench, its case generator, the slice testbench and the four-state check |
| `tests/` | Unit benches, generated cases, model and check-script tests, scan-shift bench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages and settings by level |
| `tools/` | Tool command lines, synthesis script, hooks, equivalence and scan rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, integration notes, review table |
| `eco/` | Revision B0: RTL and bench patches, the metal-only ECO scripts, its make include |
| `runs/` | Table of runs, run records and the sign-off record |
