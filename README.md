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

Release 1.1 is commit `914d7ce`. Both revisions, A0 and the metal-only B0,
are signed off at every level: one `make signoff SIGNOFF_RELEASE=1` in a
fresh clone of that commit with an empty build folder ended with all four
configurations SIGNOFF PASS under the release bars and every project check
passing (`signoff: 0 parts failed`, 2 h 44 min, record r18). The commits
after it change only documents, but for commit `04a0011`, which adds a slice
testbench as an extra bench of both slice configurations (see Open). A
release run does not count an extra bench, so the verdicts below stand for
it too, but no whole sign-off has run on it. What is signed off:

| Configuration | Verdict | Run |
|---|---|---|
| `reduce_slice` (A0 slice) | SIGNOFF PASS with the release bars, 29 checks | commit `914d7ce`, clean |
| `reduce_engine` (A0 top) | SIGNOFF PASS with the release bars, 30 checks | commit `914d7ce`, clean |
| `reduce_slice_b0` (B0 slice) | SIGNOFF PASS with the release bars, 30 checks with `frozen` | commit `914d7ce`, clean |
| `reduce_engine_b0` (B0 top) | SIGNOFF PASS with the release bars, 31 checks with `frozen` and `levels` | commit `914d7ce`, clean |

The static drop is shared from the slice's measured figure, 0.85% in the
slice and 1.65% at the top (specification, section Power), and sign-off
judges each level against its share. `make check-ir-share` adds both levels'
sign-off figures by rail within 2.5%. The project's own checks in the same
run were flat timing, clocks, IR share, floorplan and Vt, scan shift,
equivalence, and B0's XOR and spare count, the last two also failing as
they should on their bad inputs. The layouts of A0 come from the flow of
commit `0928e12` (runs 21 and 30 of `runs/runs.rst`) and B0's from its stage
on them (runs 31 and 32); the clean build reproduced every `final.def` byte
for byte. RTL freeze stands at commit `244bb6f`; B0's changes are patches in
`eco/` that make applies to a copy. Figures are in `runs/signoff.csv`, which
every configuration's `record` check found unchanged, with excerpts in
records r14 (A0), r16 (B0's top) and r18 (this release's run).
`signoff/pending` is empty. Release 1.0 (commit `7bfeb18`, record r17) had
both tops open on their VDD drop alone, under the earlier shares of 1.0%
and 1.5%.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | setup slack >= 0 | A0: slice +20.2 ps, top +34.9 ps, flat +13.5 ps; B0: slice +20.2 ps, top +21.8 ps, flat +13.5 ps | sign-off of runs 21, 30, 31 and 32 (again in release 1.1's run), `make flat-timing`, `make flat-timing-b0` |
| Hold at FF | >= 0 | A0: slice +4.5 ps, top +4.6 ps, flat +4.6 ps; B0: slice +4.5 ps, top +4.6 ps, flat +4.6 ps | sign-off of runs 21, 30, 31 and 32 (again in release 1.1's run), `make flat-timing`, `make flat-timing-b0` |
| Slot loop reserve for B0 | >= 120 ps | 213.1 ps in A0, 141.7 ps with B0's change | runs 21 and 31 |
| Sustained rate | >= 0.975 x min(4, 0.75 x LANES) = 3.90 beats per cycle | 4.000 | bench `+test=workload` |
| Latency, last ingress beat to first egress beat | <= 14 cycles | 12 | bench `+test=latency` |
| Lanes per slice | 2 to 8 | 8 (30,822 cells synthesized, the planned size) | run record r01 |
| SLVT share | <= 32% of cells | slice 4.7%, top 7.8% | `make check-routed` |
| Slice utilization | 62% synthesis utilization | 61.5% at synthesis; 74.3% routed utilization, 66.5% row utilization (names as in the specification) | floorplan log, `make check-routed` |
| Outline | slice <= 12,140 um2, top <= 134,100 um2 | 12,135 and 134,080 um2 | sign-off goals |
| Channels between slices | <= 12 um | 10.8 um | `make check-routed` |
| Keep-out 60 x 60 um, north-east | no cells, no routing | placement blockage and obstructions on every layer | `make check-routed` |
| Spare cells | <= 3% of area, within 30 um | slice 0.59%, 24.5 um; top 1.81%, 23.4 um; B0's free spares 0.55% and 1.80%, at the same distances | `make check-routed`, `make check-routed-b0` |
| B0 spare gates | <= 30 per instance | change 1: 19 gates and 1 flop a slice; change 2: 5 gates at the top | `make b0-check-slice`, `make b0-check-engine` |
| B0 layout XOR below M1 | no difference | none at either level | `make b0-check-slice`, `make b0-check-engine` |
| Static IR drop | 0.85% slice, 1.65% top, 2.5% together | slice 0.830% VDD, 0.838% VSS; top 1.630% VDD, 1.331% VSS; together 2.460% VDD, 2.168% VSS; the same in B0 | sign-off, `make check-ir-share`, `make check-ir-share-b0` |
| RAM clock lead | 50 to 70 ps early at SS | 62.4 to 63.9 ps | `make check-clocks` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | A0 slice 29 of 30 (survivor 33, see Open) and 20 of 20; A0 top 30 of 30 and 20 of 20; B0 slice and top 30 of 30 and 20 of 20 | sign-off `mutants` in release 1.1's run |

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`,
with the built outlines, the planned sizes from synthesis and the
utilization figures by name), the review table (`doc/design_review.rst`),
the reference model and the Murphi models of the slot protocol, the whole
RTL at full size, the testbench (12 runs a level, with core resets while
slices drop chunks, and a count of the cycles that the rate check beside a
held result measured), the constraints by mode
with every exception counted and explained (record r13), synthesis, scan,
clock trees, routing, the ECO stage timed from sign-off's extraction (record
r07), both levels' GDS, flat timing, the project's own target checks, and
CI. Revision B0 at both levels: the patches, the metal-only stage on A0's
routed databases, the layout XOR and spare count (each also run on a bad
input that must fail), equivalence with the patched RTL, scan shift through
every chain, flat timing, the configurations with `[frozen]`, the hand-off
views of both revisions (`make handoff`) and the spare-cell note
(`doc/spare_cells.rst`). CI runs B0's benches and B0's stage at both levels
with its checks, and took 21 min 50 s on a clean clone of commit `914d7ce`
with an empty HOME (24 of 24 steps), against its aim of 30 minutes. The
hold buffers of both levels are counted by the path each sits on, with the
clock skew of each group at FF, in record r19: scan shift paths carry 4,322
of the slice's 6,537 and 18,433 of the top's 21,112.

Open:
- Mutant 33 of the slice's draw survives in the release run: the match
  unit's drop-error register block left out of reset. It shows only at the
  slice's own ports, where an error output can be high in the first cycle of
  the slice's reset while a drop is under way. The engine bench cannot check
  the slice instances' ports, because sign-off's design check fails a bench
  that reaches inside the design (`bench/inside`). Commit `04a0011` adds
  `tb/reduce_slice_tb.sv`, with the slice as the design under test, as an
  extra bench of both slice configurations. It checks the interface
  specification's reset behaviour on every edge of its eight runs. With it,
  `signoff run --only lock,design,bench,coverage,mutants` at that commit
  caught 30 of 30 in the A0 slice's draw, mutant 33 in run `drops +seed=1`,
  and 30 of 30 in B0's, with 20 of 20 in control for both. Sign-off does not
  count an extra bench at a release, so a release run still reads 29 of 30
  for the A0 slice. The extra bench took the slice's bench check from 96 s
  to 455 s in that run. CI was not run on that commit, so its time there is
  not measured.
- One branch stays uncovered at both levels (`slice_input_buffer.sv`, the
  part count's increment), which only a slice of fewer than eight lanes
  reaches.
- Both IR shares have little margin: the slice's VSS drop is 0.838% of its
  0.85%, the top's VDD drop 1.630% of its 1.65%, and VDD adds to 2.460% of
  2.5%. A change that raises a slice's power or its local drop must be
  checked against the sum.
- The engine bench's count of resets that met a drop and its rate-check
  count are judged at the engine's ports: a drop counts as under way for 14
  cycles after its beat entered, and a held result as waiting while it is
  expected at egress 0 and port 0 is not ready, whether it waits in the
  slice or in the port's FIFO.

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
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` (a clean clone of commit 914d7ce with an empty HOME passed 24 of 24 steps in 21 min 50 s) |
| `make ci` | Model and check-script tests, the lane bench, lock, design, bench, coverage and mutants at both levels and in both revisions, both levels routed and checked, early sign-off, scan shift and equivalence of the routed netlists, routed slack against the pending list, and B0's stage with its checks; each step waits for the steps it reads, three at a time |
| `make signoff` | Both revisions at both levels to GDS, the whole sign-off of the four configurations (slices first), then flat timing, clocks, IR share, floorplan and Vt, scan shift, equivalence, and B0's XOR and spare count. `SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_RELEASE=1` applies the release bars to each configuration without a pending row |
| `make route-slice`, `make route-engine` | One level to GDS, with its LEF and timing views for the slice |
| `make flat-timing` | Flat timing of the top with the six slices as netlists, both modes at SS and FF |
| `make check-routed`, `make check-clocks`, `make check-ir-share` | Floorplan, spare-cell and Vt checks of the routed levels, clock lead, and both levels' sign-off drops added by rail within 2.5% |
| `make b0-rtl`, `make b0-slice`, `make b0-check-slice`, `make b0-equiv-slice`, `make b0-scan-slice` (and `-engine`) | Revision B0: the patched sources, each level's metal-only ECO on A0's routed database, its layout XOR and spare count, its equivalence with the patched RTL, and the scan shift of its netlist |
| `make flat-timing-b0`, `make check-clocks-b0`, `make check-ir-share-b0`, `make check-routed-b0` | B0's flat timing and target checks |
| `make handoff` | The hand-off views of both revisions at both levels in `build/handoff` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, manifest); see `doc/integration.rst` |
| `make scan-slice`, `make equiv-slice` (and `-engine`) | Scan shift through every chain, and equivalence of the routed netlist with the RTL |
| `make model` | The Murphi models of the slot protocol (not in CI, about four minutes) |
| `make hold-table` | Hold buffers of both levels and revisions by the path each sits on, with the clock skew of each group at FF, from a build folder that a whole sign-off has run on (`HOLD_BUILD`, record r19) |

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
