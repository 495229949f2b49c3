# Barcelos-HA home agent slice

`ha_slice` is the directory home agent for the lines of one DDR5 channel of a multi-socket server processor.
It keeps a sparse directory of which of up to 128 caching agents hold each line, orders the requests to each line, and sends snoops, memory commands and completions.
It is one flat ASAP7 block at 800 MHz with twelve SRAM macros: eight 256x128 directory macros in two banks, two 64x64 payload macros and two 32x46 parking macros.

![Placed slice](runs/place.png)

The picture is the placement of run P1 (see `runs/`): directory banks along the south edge, the transaction table and the pipeline in the band above, the mesh pins on the north edge.

**The design is not signed off.** It has reached placement; setup timing, routing and the rest of sign-off are open (see Status).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock fclk | 1.25 ns | placed, worst setup slack -712 ps at SS (open) | P1 |
| Sustained throughput, `bench_requests_per_kcycle` | at least 600 | 612 | bench `test=workload`, TABLE_DEPTH 46 |
| First snoop latency, `bench_first_snoop_cycles` | at most 7 | 6 | bench `test=latency` |
| Transaction table depth | 32 to 48 | 46 | depth study in `runs/` |
| Placed cells | about 50,000 | 66,504 (with taps and scan flops) | P1 |
| Starting utilization | 54% | 54% at the floorplan | P1 |
| Outline | 1.6:1, long side north | 1.6:1 | P1 |
| Setup uncertainty fclk / uclk, hold | 38 / 43 / 8 ps | in the SDC | `signoff --early` |
| Port budgets mesh / mc / cfg | 812 / 570 ps / 50% | in the SDC | `signoff --early` |
| Hold at every corner, hold buffers under 10% of cell area | | not yet measured | |
| Clock skew 80 ps, insertion 350 ps | | not yet measured | |
| SLVT at most 35% of cells | | not yet measured | |
| Static IR drop per rail | 3% | not yet measured | |

## Using it

You need the machine's tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for the models, and the sign-off command `signoff`, which judges every result.
The repository builds from its own checkout; `build/` holds every output and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff` lock, design and bench, the flow through placement with its checks, and `signoff --early` on the placed database |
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

Open items stand in `signoff/pending` and `tb/pending` with their figures.
