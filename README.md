# Cannonball-ARE all-reduce engine

The engine is the in-network all-reduce block of one quadrant of a scale-up
switch. It takes chunks from up to 16 children on four ingress channels,
adds them or takes their maximum or minimum on INT32, FP32 or paired BF16
elements, and sends each result to the egress ports of its group. It is built
in ASAP7 for 1.2 GHz at the SS corner: six hardened reduction slices
(`reduce_slice`, nine SRAM macros each, 54 in all) under a top level
(`reduce_engine`), 298,431 routed cells without taps, fill and decap.

<img src="doc/images/engine_routed.png" width="320" alt="Routed top level with six slices and the north-east keep-out">

The picture is the routed top level (`build/reduce_engine/routed.png`, drawn
by `flow/picture.tcl`, scaled down). Ingress pins are on the west edge, egress
on the east edge below the keep-out, and APB, scan, reset and clock on the
south. `doc/images/slice_routed.png` is the routed slice, drawn the same way,
with its buffer RAM columns against the north edge and the link band below.

## Status

Release 1.2 is commit `7e98ab5`, signed off at every level and in both
revisions. `make -j4 signoff SIGNOFF_RELEASE=1` ran in a fresh clone of it
with an empty build folder and ended `signoff: 0 parts failed` (3 h 2 min,
24 min of it the layouts). Each
configuration ran with the release bars, and every `record` check found the
figures of `runs/signoff.csv`:

| Configuration | Verdict at `7e98ab5` |
|---|---|
| `reduce_slice` (A0 slice) | SIGNOFF PASS, 29 checks |
| `reduce_engine` (A0 top) | SIGNOFF PASS, 30 checks |
| `reduce_slice_b0` (B0 slice) | SIGNOFF PASS, 30 checks with `frozen` |
| `reduce_engine_b0` (B0 top) | SIGNOFF PASS, 31 checks with `frozen` |

The project's checks in the same run passed: flat timing of both revisions,
clocks, IR share, floorplan, spares and Vt, scan shift, four equivalence
proofs, and B0's layout XOR and spare count. Commits after `7e98ab5` change
only documents and records, and leave the Makefile as it was there. Release 1.1
is commit `914d7ce` and stays buildable from it. Record r20 gives the runs,
the changes and the report excerpts.

Figures of release 1.2 are from that run and the record runs of
`runs/signoff.csv`, on A0's runs 44 and 50 and B0's runs 45 and 51 of
`runs/runs.rst`. Release 1.2 removes 37,342 (62%) of the engine's hold
buffers at their causes: scan chains ordered by clock leaf after the tree,
one set of shift constraints for the flow and sign-off, minimum input
budgets at the slice's ports, and hold margins from the correlation with
sign-off's extraction (record r20).

| Target | Limit | Release 1.1 | Release 1.2, A0 | Release 1.2, B0 |
|---|---|---|---|---|
| Hold buffers in the engine (6 slices and the top) | at most 30,000 | 60,334 | 22,992 | 22,992 |
| Hold buffers, slice: scan, ports, RAM, rest | | 4,322, 1,839, 0, 376 | 449, 1,649, 0, 475 | 449, 1,649, 0, 475 |
| Hold buffers, top: scan, ports, RAM, rest | | 18,433, 2,373, 0, 306 | 2,543, 3,647, 0, 1,364 | 2,543, 3,646, 0, 1,365 |
| `cell_area_um2`, slice and top | lower | 6,102.8 and 13,944.3 | 5,822.5 and 13,152.5 | 5,822.5 and 13,152.5 |
| `power_mw`, slice and top | lower | 83.64 and 526.7 | 83.65 and 526.7 | 83.65 and 526.7 |
| Setup at SS, slice, top and flat | >= 0 | +20.2, +34.9, +13.5 ps | +18.8, +4.8, +7.9 ps | +18.8, +4.8, +7.9 ps |
| Hold at FF, slice, top and flat | >= 0 | +4.5, +4.6, +4.6 ps | +8.3, +7.3, +7.3 ps | +8.3, +7.3, +7.3 ps |
| Hold at SS, slice, top and flat | >= 0 | +24.7, +18.7, n/a | +11.0, +20.5, +15.3 ps | +10.2, +20.5, +14.3 ps |
| Slot loop reserve with B0 | >= 120 ps | 141.7 ps | 203.8 ps without the change | 124.4 ps |
| Static IR, both levels by rail | 2.5%, slice 0.85%, top 1.65% | VDD 2.460%, VSS 2.168% | slice 0.830% VDD, 0.821% VSS; top 1.630% VDD, 1.331% VSS; together 2.460% VDD, 2.152% VSS | the same as A0 |
| Slice routed utilization | report | 74.3% | 71.9% | 71.9% |
| Sustained rate | >= 3.90 beats per cycle | 4.000 | 4.000 | 4.000 |
| Latency, last ingress beat to first egress beat | <= 14 cycles | 12 | 12 | 12 |
| SLVT share | <= 32% of cells | slice 4.7%, top 7.8% | slice 7.0%, top 9.9% | slice 7.0%, top 9.9% |
| Outline | slice <= 12,140 um2, top <= 134,100 um2 | 12,135 and 134,080 um2 | unchanged | unchanged |
| Channels between slices, keep-out | <= 12 um, 60 x 60 um clear | 10.8 um, clear | unchanged | unchanged |
| Spare cells | <= 3% of area, within 30 um | slice 0.59%, 24.5 um; top 1.81%, 23.4 um | slice 0.62%, 24.5 um; top 1.91%, 23.4 um | free spares: slice 0.58%, top 1.91%, same distances |
| B0 spare gates | <= 30 per instance | 19 and 1 flop a slice, 5 at the top | | 19 and 1 flop a slice, 8 at the top |
| B0 layout XOR below M1 | no difference | none | | none at either level |
| RAM clock lead | 50 to 70 ps early at SS | 62.4 to 63.9 ps | 62.0 to 63.5 ps | 62.0 to 63.5 ps |
| Coverage | 90% of lines and branches | passes | 100% of lines; 141 of 142 branches in the slice, 327 of 328 at the top | 100% of lines; 141 of 142 branches in the slice, 327 of 328 at the top |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, top 30 of 30 | slice 29 of 30 (survivor 33), top 30 of 30; 20 of 20 in control at both | slice 30 of 30, top 30 of 30; 20 of 20 in control at both |

Hold buffers are the `hold<N>` cells of each level's netlist, by the path
each sits on (`make hold-table`). Setup, hold, power, area and IR are
sign-off's; flat timing is `make flat-timing`.

Open, each a listed miss of release 1.2 (record r20):
- Power did not fall at either level (slice 83.65 mW against 83.64 mW, top
  526.7 mW against 526.7 mW). The RAMs take 72.9 mW of the slice's 83.65 mW,
  the removed buffers sat on paths that the workload barely toggles, and the
  doubled scan links load the flops' outputs.
- The top's setup margin fell from +34.9 ps to +4.8 ps at SS. Its worst paths
  start at slice outputs that now leave 55 ps later, which the slice's own
  300 ps output budget allows.
- The top's input ports keep 3,647 hold buffers: the capture side was not
  changed.
- The chains' links between leaves are not oriented from the later leaf to
  the earlier one (review row H3), and their wire doubled (slice 10.4 to
  23.2 mm, top 36.4 to 86.4 mm).
- Mutant 33 of the slice's draw is caught only by the slice bench
  (`tb/reduce_slice_tb.sv`), which a release run does not count.
- One branch stays uncovered at both levels (`slice_input_buffer.sv`, the
  part count's increment), which only a slice of fewer than eight lanes
  reaches.
- The engine bench judges a drop under way and a held result at the
  engine's ports, not at the slices'.
- CI takes 1,822 s on this machine, 22 s over its 30-minute aim. Its
  steps share the cores, and a fourth step side by side made it slower.

## Building and testing

You need the tools of `tools/README.rst` (synthesis, layout, simulation and
equivalence), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` (on a clean clone of commit `1610058` with an empty HOME it passed in 1,822 s, 30 min 22 s, three steps side by side; four side by side took 2,252 s on commit `985bfaf`) |
| `make ci` | Model and check-script tests, the lane bench, lock, design, bench, coverage and mutants at both levels and in both revisions, both levels routed and checked, early sign-off, scan shift and equivalence of the routed netlists, routed slack against the pending list, and B0's stage with its checks; each step waits for the steps it reads, three at a time |
| `make signoff` | Both revisions at both levels to GDS, the whole sign-off of the four configurations (slices first), then flat timing, clocks, IR share, floorplan and Vt, scan shift, equivalence, and B0's XOR and spare count. `SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_RELEASE=1` applies the release bars to each configuration without a pending row |
| `make route-slice`, `make route-engine` | One level to GDS, with its LEF and timing views for the slice |
| `make flat-timing` | Flat timing of the top with the six slices as netlists, both modes at SS and FF, and every slice input's earliest arrival against the slice's minimum input delays |
| `make check-routed`, `make check-clocks`, `make check-ir-share` | Floorplan, spare-cell and Vt checks of the routed levels, clock lead, and both levels' sign-off drops added by rail within 2.5% |
| `make b0-rtl`, `make b0-slice`, `make b0-check-slice`, `make b0-equiv-slice`, `make b0-scan-slice` (and `-engine`) | Revision B0: the patched sources, each level's metal-only ECO on A0's routed database, its layout XOR and spare count, its equivalence with the patched RTL, and the scan shift of its netlist |
| `make flat-timing-b0`, `make check-clocks-b0`, `make check-ir-share-b0`, `make check-routed-b0` | B0's flat timing and target checks |
| `make handoff` | The hand-off views of both revisions at both levels in `build/handoff` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, manifest); see `doc/integration.rst` |
| `make scan-slice`, `make equiv-slice` (and `-engine`) | Scan shift through every chain, and equivalence of the routed netlist with the RTL |
| `make model` | The Murphi models of the slot protocol (not in CI, about four minutes) |
| `make hold-table` | Hold buffers of both levels and revisions by the path each sits on, with the clock skew of each group at FF, from a build folder that a whole sign-off has run on (`HOLD_BUILD`, record r19) |
| `make hold-correlation`, `make link-slack` | Each stage's hold estimate against sign-off's extraction endpoint by endpoint, and the hold slack of a direct scan link on one clock leaf, on a routed build (record r20) |

Every stage writes into `build/`, which may be a link to a cache folder, and
is redone only when the content of its inputs changes.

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
