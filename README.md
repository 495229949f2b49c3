# Barcelos-HA home agent slice

`ha_slice` is the directory home agent for the lines of one DDR5 channel of a multi-socket server processor.
It keeps a sparse directory of which of up to 128 caching agents hold each line, orders the requests to each line, and sends snoops, memory commands and completions.
It is one flat ASAP7 block at 800 MHz with twelve SRAM macros: eight 256x128 directory macros in two banks, two 64x64 payload macros and two 32x46 parking macros.

![Placed slice, run P2](runs/place.png)

The picture is the placement of run P2 (see `runs/`): the directory banks in face-to-face pairs along the south edge, the payload and parking macros above them, and the transaction table and pipeline in the band under the mesh pins on the north edge.

**The design is not signed off.** It has been placed with timing inside the milestone's margin; scan stitching, the clock trees, routing and the rest of sign-off are open, and every open item stands in `signoff/pending`.

## Targets and results

Figures are from run P2 (commit 7acb439) for the layout and from the testbench through `signoff` for the rest; timing is at SS with 5% OCV and the uncertainties, after placement, with ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| fclk setup, func | 1.25 ns | worst slack -5 ps, TNS -63 ps (P3 on the final RTL: -6 ps, -75 ps) | P2, P3 |
| Setup, shift | 10 ns | worst slack +1,201 ps | P2 |
| Hold, every corner | 0 ps | SS only before repair: func +34 ps, shift -7 ps; TT and FF not yet run | P2 |
| Sustained throughput, `bench_requests_per_kcycle` | at least 600 | 612 | bench `test=workload`, TABLE_DEPTH 46 (D1) |
| First snoop, `bench_first_snoop_cycles` | at most 7 | 6 | bench `test=latency` |
| Table depth | 32 to 48 | 46 | D1 |
| Placed cells | about 50,000 | 67,040 without taps (over plan) | P2 |
| Starting utilization | 54% | 54.0% | P2 |
| Outline | 1.6:1, long side north | 239.76 x 149.85 um | P2 |
| SLVT share | at most 35% of cells | 17.5% at synthesis | P2 |
| Signal routing layers | M1 to M7 | M1 to M7 in the flow settings, checked | P2 |
| Constraints (uncertainty, port budgets, derates, crossings) | the specification's | `signoff --early`: sdc, constrained and exceptions pass | P1 database |
| Clock skew 80 ps, insertion 350 ps | | no clock tree yet | |
| Hold buffers under 10% of cell area | | no hold repair yet | |
| Static IR drop per rail | 3% | not routed yet | |

## Using it

You need the machine's tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for the models, and the sign-off command `signoff`, which judges every result.
The repository builds from its own checkout; `build/` holds every output and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, the four-state reset check, `signoff` lock, design, bench and mutants, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make bench` | the top-level testbench through `signoff` |
| `make unit` | the unit benches of the crossing, codec, memory and mesh input units |
| `make xcheck` | the four-state reset check in Icarus |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `make synth floorplan pdn place` | the physical flow, one checkpoint per stage |

## Documents

- `doc/specification.rst`: the specification, with the pipeline, memories, clocking, floorplan, power and the derivation of the sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers, normative for verification.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_check.rst`: the protocol and pipeline models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Status

- The RTL is complete at full size and the testbench has twelve runs. The runs that fail stand in `signoff/pending` with their cause; the bench is never weakened to pass.
- `make model` passes both Murphi models; what they leave out is in `doc/model_check.rst`.
- The flow reaches placement. `make ci` runs the unit tests, `signoff` lock, design and bench, the flow through placement with its own checks (each seen to fail on a bad input under `tests/cases/`), and `signoff --early` on the placed database.
- Mutants run in CI: 24 of 30 caught over all modules and 10 of 20 in control logic, under the bars of 85% and 70% (run M1); the survivors need better tests.
- Not yet done: scan stitching and the scan shift simulation, clock trees, routing, GDS and the hand-off views, coverage, and the whole `signoff` run. `make signoff` runs what exists and fails on the rest.
- Three cases of the second plan review (C5 to C7 in `doc/design_review.rst`) are open.
