# Cannonball-ARE all-reduce engine

The engine is the in-network all-reduce block of one quadrant of a scale-up
switch. It takes chunks from up to 16 children on four ingress channels,
adds them or takes their maximum or minimum on INT32, FP32 or paired BF16
elements, and sends each result to the egress ports of its group. It is built
in ASAP7 for 1.2 GHz at the SS corner: six hardened reduction slices
(`reduce_slice`, nine SRAM macros each, 54 in all) under a top level
(`reduce_engine`), 336,400 routed cells without taps, fill and decap.

<img src="doc/images/engine_routed.png" width="320" alt="Routed top level with six slices and the north-east keep-out">

The picture is the routed top level (`build/reduce_engine/routed.png`, drawn
by `flow/picture.tcl`, scaled down). Ingress pins are on the west edge, egress
on the east edge below the keep-out, and APB, scan, reset and clock on the
south. `doc/images/slice_routed.png` is the routed slice, drawn the same way,
with its buffer RAM columns against the north edge and the link band below.

## Status

Release 1.0 is this commit. It holds both revisions, A0 and the metal-only
B0, at both levels. Its figures come from one `make signoff
SIGNOFF_RELEASE=1 SIGNOFF_FLAGS=--record` in a fresh clone of commit
`2e83177` with an empty build folder (record r17); the commits after it
change only documents. What is signed off:

| Configuration | Verdict | Run |
|---|---|---|
| `reduce_slice` (A0 slice) | SIGNOFF PASS with the release bars, 29 checks | commit `2e83177`, clean |
| `reduce_slice_b0` (B0 slice) | SIGNOFF PASS with the release bars, 30 checks with `frozen` | commit `2e83177`, clean |
| `reduce_engine` (A0 top) | SIGNOFF OPEN, 28 checks pass, ir open on a `tool:` row | commit `2e83177`, clean, recorded |
| `reduce_engine_b0` (B0 top) | SIGNOFF OPEN, 29 checks pass with `frozen`, ir open on the same `tool:` row | commit `2e83177`, clean, recorded |

The two tops are **not signed off**, and `signoff run --release` cannot pass
on them while their drop on VDD stays a tool row (see Open below). The
project's stand-in check of that drop passes for both revisions. The
project's own checks in the same run all passed (`signoff: 0 parts failed`,
2 h 45 min in all): flat timing, clocks, IR share, floorplan and Vt, scan
shift, equivalence, and B0's XOR and spare count, the last two also failing
as they should on their bad inputs. The layouts of A0 come from the flow of
commit `0928e12` (runs 21 and 30 of `runs/runs.rst`) and B0's from its stage
on them (runs 31 and 32); the clean build reproduced every `final.def` byte
for byte. RTL freeze stands at commit `244bb6f`; B0's changes are patches in
`eco/` that make applies to a copy. Figures are in `runs/signoff.csv`, with
excerpts in records r14 (A0), r16 (B0's top) and r17 (this release's run).
`signoff/pending` lists every known miss.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | setup slack >= 0 | A0: slice +20.2 ps, top +34.9 ps, flat +13.5 ps; B0: slice +20.2 ps, top +21.8 ps, flat +13.5 ps | sign-off of runs 21, 30, 31 and 32 (again in the release run), `make flat-timing`, `make flat-timing-b0` |
| Hold at FF | >= 0 | A0: slice +4.5 ps, top +4.6 ps, flat +4.6 ps; B0: slice +4.5 ps, top +4.6 ps, flat +4.6 ps | sign-off of runs 21, 30, 31 and 32 (again in the release run), `make flat-timing`, `make flat-timing-b0` |
| Slot loop reserve for B0 | >= 120 ps | 213.1 ps in A0, 141.7 ps with B0's change | runs 21 and 31 |
| Sustained rate | >= 0.975 x min(4, 0.75 x LANES) = 3.90 beats per cycle | 4.000 | bench `+test=workload` |
| Latency, last ingress beat to first egress beat | <= 14 cycles | 12 | bench `+test=latency` |
| Lanes per slice | 2 to 8 | 8 (30,822 cells synthesized, the planned size) | run record r01 |
| SLVT share | <= 32% of cells | slice 4.7%, top 7.8% | `make check-routed` |
| Slice utilization | 62% synthesis utilization | 61.5% at synthesis; 74.3% routed utilization, 66.5% row utilization (names as in the specification) | floorplan log, `make check-routed` |
| Outline | slice <= 12,140 um2, top <= 134,100 um2 | 12,135 and 134,080 um2 | sign-off goals |
| Channels between slices | <= 12 um | 10.8 um | `make check-routed` |
| Keep-out 60 x 60 um, north-east | no cells, no routing | placement blockage and obstructions on every layer | `make check-routed` |
| Spare cells | <= 3% of area, within 30 um | slice 0.59%, 24.5 um; top 1.81%, 23.4 um | `make check-routed` |
| B0 spare gates | <= 30 per instance | change 1: 19 gates and 1 flop a slice; change 2: 5 gates at the top | `make b0-check-slice`, `make b0-check-engine` |
| B0 layout XOR below M1 | no difference | none at either level | `make b0-check-slice`, `make b0-check-engine` |
| Static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice 0.83% VDD, 0.84% VSS (sign-off); top VSS 1.33% (sign-off), VDD 1.63% by sign-off (tool row) and 0.32% by the stand-in; together 1.15% VDD, 2.17% VSS; the same in B0 | sign-off, `make check-ir-share`, `make check-ir-share-b0` |
| RAM clock lead | 50 to 70 ps early at SS | 62.4 to 63.9 ps | `make check-clocks` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30 (one survivor that no legal reset shows, record r17) and 20 of 20; top 30 of 30 and 20 of 20; B0 the same, slice 30 of 30 | sign-off `mutants` |

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`,
with the built outlines, the planned sizes from synthesis and the
utilization figures by name), the review table (`doc/design_review.rst`),
the reference model and the Murphi models of the slot protocol, the whole
RTL at full size, the testbench (12 runs a level), the constraints by mode
with every exception counted and explained (record r13), synthesis, scan,
clock trees, routing, the ECO stage timed from sign-off's extraction (record
r07), both levels' GDS, flat timing, the project's own target checks, and
CI. Revision B0 at both levels: the patches, the metal-only stage on A0's
routed databases, the layout XOR and spare count (each also run on a bad
input that must fail), equivalence with the patched RTL, scan shift through
every chain, flat timing, the configurations with `[frozen]`, the hand-off
views of both revisions (`make handoff`) and the spare-cell note
(`doc/spare_cells.rst`). CI runs B0's benches and B0's stage at both levels
with its checks.

Open:
- The tops' static drop on VDD, in A0 and B0 alike: sign-off reads 1.63%
  against 1.5% because it draws each slice's 83.6 mW at the slice's centre
  column, and its profile puts the whole drop in the 2.5 to 2.9 um of M6
  between that column and the nearest M7 sources. `scripts/ir_spread.py`,
  with each slice's current spread over its M6 straps, reads 0.32% (record
  r11). The items are `tool:` rows in `signoff/pending`; sign-off 1.6d read
  the same 1.63% again in this release's run.
- One mutant of the slice's draw survives: the match unit's drop-error
  register block left out of reset. It differs for one cycle at the start
  of a reset, while the top's event registers are still in reset, so no
  test at the engine's ports can show it (record r17). It stays below the
  bar, and no test claims to catch it.
- One branch stays uncovered at both levels (`slice_input_buffer.sv`, the
  part count's increment), which only a slice of fewer than eight lanes
  reaches.
- CI takes a little over the 30 minutes it aims at: `bash .ci/run` on a
  clean clone of commit `0046d22` with an empty HOME passed 24 of 24 steps
  in 1,862 s, and CI of the landing of commit `da73aea` passed in 2,160 s.

Routed cells by kind, before and after the changes of runs 19 to 30 at the
top: run 18 had 95,660 cells without taps, fill and decap, with 4,366 hold
buffers from its ECO; run 30 has 90,736, with 21,112 hold buffers of which
its ECO added 10. The specification's table of routed cells by kind gives
every kind at both levels (`scripts/count_cells.py`).

## Building and testing

You need the tools of `tools/README.rst` (synthesis, layout, simulation and
equivalence), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` (a clean clone of commit 0046d22 with an empty HOME passed 24 of 24 steps in 31 min 2 s) |
| `make ci` | Model tests, the lane bench, lock, design, bench, coverage and mutants at both levels, both levels routed and checked, early sign-off, scan shift and equivalence of the routed netlists, and routed slack against the pending list |
| `make signoff` | Both revisions at both levels to GDS, the whole sign-off of the four configurations (slices first), then flat timing, clocks, IR share, floorplan and Vt, scan shift, equivalence, and B0's XOR and spare count. `SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_RELEASE=1` applies the release bars to each configuration without a pending row |
| `make route-slice`, `make route-engine` | One level to GDS, with its LEF and timing views for the slice |
| `make flat-timing` | Flat timing of the top with the six slices as netlists, both modes at SS and FF |
| `make check-routed`, `make check-clocks`, `make check-ir-share` | Floorplan, spare-cell and Vt checks of the routed levels, clock lead, and the IR share of each level (with the top's stand-in, `scripts/ir_spread.py`) |
| `make b0-rtl`, `make b0-slice`, `make b0-check-slice`, `make b0-equiv-slice`, `make b0-scan-slice` (and `-engine`) | Revision B0: the patched sources, each level's metal-only ECO on A0's routed database, its layout XOR and spare count, its equivalence with the patched RTL, and the scan shift of its netlist |
| `make flat-timing-b0`, `make check-clocks-b0`, `make check-ir-share-b0`, `make check-routed-b0` | B0's flat timing and target checks |
| `make handoff` | The hand-off views of both revisions at both levels in `build/handoff` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, manifest); see `doc/integration.rst` |
| `make scan-slice`, `make equiv-slice` (and `-engine`) | Scan shift through every chain, and equivalence of the routed netlist with the RTL |
| `make model` | The Murphi models of the slot protocol (not in CI, about four minutes) |

Every stage writes into `build/`, which may be a link to a cache folder, and
is redone only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers, slice and top |
| `models/` | Simulation models of the RAM macros and the clock-gate cell |
| `tb/` | Engine testbench, its case generator and the four-state check |
| `tests/` | Unit benches, generated cases, model tests, scan-shift bench |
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
