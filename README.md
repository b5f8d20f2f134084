# Cannonball-ARE all-reduce engine

The engine is the in-network all-reduce block of one quadrant of a scale-up
switch. It takes chunks from up to 16 children on four ingress channels,
adds them or takes their maximum or minimum on INT32, FP32 or paired BF16
elements, and sends each result to the egress ports of its group. It is built
in ASAP7 for 1.2 GHz at the SS corner: six hardened reduction slices
(`reduce_slice`, nine SRAM macros each, 54 in all) under a top level
(`reduce_engine`), about 294,000 placed cells.

<img src="doc/images/engine_placed.png" width="320" alt="Placed top level with six slices and the north-east keep-out">

The picture is the placed top level (`build/reduce_engine/placed.png`, drawn by
`flow/picture.tcl`, scaled down). Ingress pins are on the west edge, egress on
the east edge below the keep-out, and APB, scan, reset and clock on the south.

## Status

The design is **not signed off**. It has been synthesized and placed at full
size at both levels, and no level has a clock tree, routing or GDS yet. The
figures below come from commit `f8f584e` and later commits that changed no
RTL or flow. `signoff/pending` lists every known miss.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | setup slack >= 0 | slice +31.3 ps, top +0.8 ps, placed with ideal clocks | runs 4 and 8 |
| Slot loop reserve for B0 | >= 120 ps | 213.4 ps | run 4 |
| Sustained rate | >= 0.975 x min(4, 0.75 x LANES) = 3.90 beats per cycle | 4.000 | bench `+test=workload` |
| Latency, last ingress beat to first egress beat | <= 14 cycles | 12 | bench `+test=latency` |
| Lanes per slice | 2 to 8, nearest 44,000 cells | 8 (30,831 cells synthesized) | run record r01 |
| SLVT share | <= 32% of cells | slice 12.3%, top 5.4% | `make check-slice`, `check-engine` |
| Slice utilization | 62% | 61.5% at synthesis, 69.0% placed | runs 4 |
| Channels between slices | <= 12 um | 10.8 um | `make check-engine` |
| Keep-out 60 x 60 um, north-east | no cells, no routing | placement blockage and obstructions on every layer | `make check-engine` |
| Spare cells | <= 3% of area, within 30 um | slice 0.57%, at most 22.4 um | `make check-slice` |
| Static IR drop | 1.0% slice, 1.5% top | not measured yet | none |
| Hold at FF | >= 0 | not measured yet (no clock tree) | none |
| Mutants caught | 85% of all, 70% of control | slice 29 of 30 and 20 of 20, engine 28 of 30 and 20 of 20 | `signoff --only mutants` |

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the
review table (`doc/design_review.rst`), the reference model (`model/`) and the
Murphi models of the slot protocol (`model/murphi/`), the whole RTL at full
size, the testbench (12 runs, all passing at both levels), the constraints by
mode, synthesis and placement at both levels with scan and spare cells, and
the checks run by CI.

Open: clock trees, routing, GDS and a whole sign-off run at each level;
coverage; a directed test of a slot release inside a chunk; IR drop; the project's own flat timing
script; and revision B0. RTL freeze has not been declared. The locked planned
sizes (88,000 cells for the slice and 66,000 for the top) are twice the
statement of work's estimates (44,000 and 33,000); the design is held to the
statement of work's figures in the documents, and this stands as a pending
row.

## Building and testing

You need the tools of `tools/README.rst` (synthesis, layout, simulation and
equivalence), OpenROAD and KLayout for pictures and merges, Verilator, Python
3 with pytest, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Model tests, the lane bench, lock, design, bench and mutants at both levels, both levels placed and checked, early sign-off, scan shift, equivalence and placed slack |
| `make check-slice`, `make check-engine` | Synthesize and place one level and hold it to the floorplan, scan, spare-cell and Vt targets |
| `make early-slice`, `make early-engine` | `signoff run --early` on the placed level |
| `make scan-slice`, `make equiv-slice` (and `-engine`) | Scan shift through every chain, and equivalence of the placed netlist with the RTL |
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
| `tools/` | Tool command lines, synthesis script, equivalence and scan rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Table of runs and run records |
