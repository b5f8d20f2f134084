# Cannonball-ARE all-reduce engine

The engine is the in-network all-reduce block of one quadrant of a scale-up
switch. It takes chunks from up to 16 children on four ingress channels,
adds them or takes their maximum or minimum on INT32, FP32 or paired BF16
elements, and sends each result to the egress ports of its group. It is built
in ASAP7 for 1.2 GHz at the SS corner: six hardened reduction slices
(`reduce_slice`, nine SRAM macros each, 54 in all) under a top level
(`reduce_engine`), about 334,000 routed cells.

<img src="doc/images/engine_routed.png" width="320" alt="Routed top level with six slices and the north-east keep-out">

The picture is the routed top level (`build/reduce_engine/routed.png`, drawn
by `flow/picture.tcl`, scaled down). Ingress pins are on the west edge, egress
on the east edge below the keep-out, and APB, scan, reset and clock on the
south.

## Status

The design is **not signed off**. Both levels are routed to GDS with no
router violation. The slice's whole sign-off run ends SIGNOFF PASS; the top's
result is given below and in `runs/r04_first_route.rst`. RTL freeze is
declared at commit `244bb6f`: from there on an RTL change needs a reason
from a report, a review finding or a failing test. The figures below come
from commit `244bb6f` and later commits that change no RTL or layout
script (runs 15 and 18 of `runs/runs.rst`). `signoff/pending` lists every
known miss.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | setup slack >= 0 | slice +20.0 ps (sign-off), top +7.1 ps, flat +11.3 ps | runs 15 and 18, `make flat-timing` |
| Hold at FF | >= 0 | slice +6.9 ps (sign-off), top +10.5 ps, flat +7.8 ps | runs 15 and 18, `make flat-timing` |
| Slot loop reserve for B0 | >= 120 ps | 168.4 ps | run 15 |
| Sustained rate | >= 0.975 x min(4, 0.75 x LANES) = 3.90 beats per cycle | 4.000 | bench `+test=workload` |
| Latency, last ingress beat to first egress beat | <= 14 cycles | 12 | bench `+test=latency` |
| Lanes per slice | 2 to 8, nearest 44,000 cells | 8 (30,822 cells synthesized) | run record r01 |
| SLVT share | <= 32% of cells | slice 5.2%, top 5.7% | `make check-routed` |
| Slice utilization | 62% | 61.5% at synthesis, 74.0% routed | `make check-routed` |
| Channels between slices | <= 12 um | 10.8 um | `make check-routed` |
| Keep-out 60 x 60 um, north-east | no cells, no routing | placement blockage and obstructions on every layer | `make check-routed` |
| Spare cells | <= 3% of area, within 30 um | slice 0.51%, 22.5 um; top 1.38%, 23.6 um | `make check-routed` |
| Static IR drop | 1.0% slice, 1.5% top, 2.5% together | slice within 1.0% (sign-off); top: see the pending list | sign-off, `make check-ir-share` |
| RAM clock lead | 50 to 70 ps early at SS | 64.8 to 67.2 ps | `make check-clocks` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice and engine pass | `signoff --only mutants` |

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the
review table (`doc/design_review.rst`), the reference model (`model/`) and the
Murphi models of the slot protocol (`model/murphi/`), the whole RTL at full
size, the testbench (12 runs, all passing at both levels, with the directed
cases of a slot release inside a chunk in the `errors` run), coverage, the
constraints by mode, synthesis, scan, clock trees, routing, the ECO stage and
GDS at both levels, the slice's sign-off, flat timing, the project's own
target checks, and CI through detailed routing.

Open: the top's sign-off items in `signoff/pending`, and revision B0. The
locked planned sizes (88,000 cells for the slice and 66,000 for the top) are
twice the statement of work's estimates (44,000 and 33,000); this stands as a
pending row. The top's own cells (53,067 synthesized, 95,660 routed with
4,366 hold buffers from the ECO) exceed both the statement of work's 33,000
and the plan's 40,000.

## Building and testing

You need the tools of `tools/README.rst` (synthesis, layout, simulation and
equivalence), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Model tests, the lane bench, lock, design, bench, coverage and mutants at both levels, both levels routed and checked, early sign-off, scan shift and equivalence of the routed netlists, and routed slack against the pending list |
| `make signoff` | Both levels to GDS, the whole sign-off of the slice and then the top, flat timing and the target checks |
| `make route-slice`, `make route-engine` | One level to GDS, with its LEF and timing views for the slice |
| `make flat-timing` | Flat timing of the top with the six slices as netlists, both modes at SS and FF |
| `make check-routed`, `make check-clocks`, `make check-ir-share` | Floorplan, spare-cell and Vt checks of the routed levels, clock lead, and the IR share of each level |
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
| `runs/` | Table of runs, run records and the sign-off record |
