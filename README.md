# Barcelos-HA home agent slice

`ha_slice` is the directory home agent for the lines of one DDR5 channel of a multi-socket server processor.
It keeps a sparse directory of which of up to 128 caching agents hold each line, orders the requests to each line, and sends snoops, memory commands and completions.
It is one flat ASAP7 block at 800 MHz with twelve SRAM macros: eight 256x128 directory macros in two banks, two 64x64 payload macros and two 32x46 parking macros.

![Standard cells of run R25 by unit](runs/r25_units.png)

The picture shows run R25's final database, drawn by `make unit-image` (`flow/unit_dump.tcl`, `flow/unit_image.py`), with the die, the twelve macros outlined and named and the standard cells coloured by unit. Requests enter from the mesh pins on the north edge into the mesh input (west) and the transaction table under them, the directory pipeline runs down between the eight directory macros (labelled DIR bank.macro) along the south edge, the payload and parking macros stand in columns at the west and east edges, and memory commands leave at the south edge. `runs/layout.png` is the routed layout of the same run, drawn by `flow/layout_image.py` from its GDS with M2 to M9 in colour.

**The design is signed off: SIGNOFF PASS on run R26.** R26 is `make signoff` as given below, at commit 89e0c6d, from a new checkout with an empty build: it built the design to GDS and its views, ran every project check (all passed) and then the signoff run, which passed 30 checks (the record check among them, 19 of 19 against `runs/signoff.csv`): setup +14.655 ps at func SS, hold +0.138 ps at FF over both modes and all corners, shift timed with `scan_en` free (setup +2,049.4 ps at SS), static IR drop 2.33% on VDD and 2.20% on VSS, no routing marker, clean DRC and LVS, and the bench, coverage, mutants, gate-level simulation, equivalence and rtl checks (`runs/r26_twenty_sixth_run.rst`). R26's RTL, constraints and flow are R25's, and its views and layout pictures are byte for byte R25's. There is no pending list, because nothing fails. Release 1.1 (tag `v1.1`) is R25's design: `make signoff` at commit b839ee4 on R25's build, with `--record`, passed 29 checks (`runs/r25_twenty_fifth_run.rst`), and `signoff run --release` at commit d6673cc on the same build gave SIGNOFF PASS with the release bars, 30 checks passed (the record check among them, 19 of 19 against `runs/signoff.csv`). Release 1.0 (below) is R24's.

## Since release 1.1

- `make signoff` on a new machine exited with 2 although its signoff run passed, because rumur is not installed there and the model step failed. `make tools` installs rumur and jq from Debian's packages where they are missing (it needs root and `apt-get`, and otherwise stops with the package to install), and `make signoff` and `make model` run it first.
- The starve run has a new case: a request takes a freed back-invalidation entry and sends its grant snoop through the payload reader (specification, Verification). No test reached that case before, so a design that left the entry's victim flag set at its release passed every bench run; on a copy of `txn_table.sv` without that clear the starve run now fails (run by hand, seeds 1 to 7). The RTL is unchanged.
- Run R26 is the first whole `make signoff` from an empty build at one commit.

## Since release 1.0

Three faults of the signed-off design were mended in one new layout, run R25 (`runs/r25_twenty_fifth_run.rst`).

- A register access that started in the last `cfg_clk` cycle of an `fclk` reset was performed, because the `cfg_clk` half took it only after the release. The `cfg_clk` half now registers a level copy of `rst_fclk_n` once and marks a request that it takes during the reset as void, and the `fclk` half completes it without effect, with read data 0, setting `ACCESS_ABANDONED`. An access that starts within four `cfg_clk` cycles after the release may now be abandoned (interface, Resets), and the start-up sequence keeps the first access out of that window.
- Every reset went into the logic as an asynchronously asserted level, so state that a reset keeps (the command queue's pointers, word and holding register, the register port's acknowledge and read data, the access fields under `rst_cfg_n`) could split at the edge where the pin fell. Every flop now takes a two-flop synchronized copy of its reset, and the level copies clear only the outputs that signal a transfer. `make check-resets` checks this on the RTL.
- The shift constraints held `scan_en` at 1, which left every flop behind a clock gate untimed in signoff's shift timing. They now time `scan_en` as a tester input.

The unit benches, a new top-level test (`reset_access`, in the run `test=reset_fclk+reset_access`) and `make check-resets` each fail on the RTL before the mend. The queue-word crossing's reason in the constraints and the signoff configuration now says that the word and its pointer step change at the same edge. A review of the change (cases H1 to H5 in `doc/design_review.rst`) found one more fault, mended (H1), and one serious and one minor case that stay open (H2, H4, below).

What stays open after R25:

- H2, serious: when `rst_fclk_n` asserts again while the acknowledge of an abandoned access is still crossing to `cfg_clk`, the second reset clears `ERR_STATUS`, and the kept acknowledge then returns read data 0 without `ACCESS_ABANDONED`, so a dropped write looks performed. The design before this change does the same. It was found by review simulation and is not mended, because this change was limited to the three faults above.
- H4, minor: a write that the register block has already been given when `rst_cfg_n` takes effect is performed, and performed again after the release if the master still holds `cfg_req`. The interface now states it.
- The flops that read a level copy (`mc_cmd_valid`, `mesh_snp_valid`, `mesh_cmp_valid`, `mesh_req_credit`, `cfg_ack`, `cfg_rdata` and the register port's registered copy of `rst_fclk_n`) sample an asynchronous level and can go metastable at the edge where the pin falls, as every flop could before. This is not simulated.
- An access that starts up to four `cfg_clk` cycles after the `fclk` release may now be abandoned (it was four `fclk` cycles), and with `cfg_clk` slower than 53 MHz the `rst_fclk_n` minimum grows from 16 `fclk` cycles to one `cfg_clk` period plus 1.25 ns (34.6 ns at 30 MHz). No bench runs `cfg_clk` below 100 MHz.
- The new `reset_access` test and the unit tests of the racing edges are zero-delay simulations, with `fclk` and `cfg_clk` locked 8:1 in the top-level bench.
- R25's stages ran at several commits: synthesis to the supply stage at 3a72f9e, synthesis again at 19f28b9 after the bench's test list in its inputs changed (the same netlist, so no later stage ran again), and the ECO and final stages at 7dc87dd; `make signoff` at b839ee4 rebuilt nothing. R26, a whole `make signoff` from an empty build at 89e0c6d, built the same views and pictures.
- The items that release 1.0 left open (below) other than the single-commit run stay open; R25 and R26 use 2.33% of the 3% IR-drop limit.

## Release 1.0

Release 1.0 is tagged `v1.0`. It contains the RTL, the testbench, the constraints, the flow to GDS and the hand-off views (`views/`: the LEF abstract and a late and an early timing model for `func` and `shift` at SS, TT and FF), with the specification, the interface and the integration notes. Its design is run R24's: `make signoff` at commit 85d1993 on R24's build gave SIGNOFF PASS, and `signoff run --release` at commit 740d958 on the same build gave SIGNOFF PASS with the release bars, 30 checks passed (the record check among them, against `runs/signoff.csv`). The commits after 85d1993 change only documents, records and run figures, so no stage's inputs differ.

What stays open in 1.0:

- No whole `make signoff` from an empty build at one commit has been run since the changes of R24 (R24's stages ran at three commits, each leaving the earlier stages' inputs unchanged).
- The IR-drop limit is not yet shared with the chip: the slice uses 2.34% of the 3%, and a copy that the chip's bumps do not reach at the assumed positions needs a chip-level grid (review case G2).
- The starting utilization is 57.3% against 54%, because the core stays at the frozen outline (listed below).
- Review cases F1 and F3 (the command queue's place and the EC wire) stay open, and a natural error in a payload row on the direct message path is not read (below).
- Two mutants survive, both equivalent at the ports (below).

## RTL freeze

The RTL is frozen at commit 63ff4fd.
Later RTL changes need a reason from a report, a review or a failing test, written in the commit message.
The 54% starting utilization and the 1.6:1 shape gave, at the freeze, a core of 239.76 x 149.85 um and a die of 244.08 x 154.17 um (37,630 um2; signoff measured 37,629.8 on run R4), resting on 19,398 um2 of cells at synthesis: 7,490 um2 of standard cells and 11,908 um2 of macros. That outline is frozen, and the floorplan keeps it whatever the RTL adds.

## Targets and results

Timing is at SS with 5% OCV and the specification's uncertainties, on the routed and extracted layout unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| fclk setup, func | 1.25 ns | signoff: +14.655 ps at SS, +149.21 ps at TT, +218.8 ps at FF over 52,195 timed endpoints (R4 had -140.9 ps at SS with 1,337 failing endpoints) | R25 |
| Setup, shift | 10 ns | signoff: +2,049.4 ps at SS, with `scan_en` timed and the flops behind clock gates included (R24's +4,213 ps left them out) | R25 |
| Hold, func and shift at SS, TT and FF | 0 ps | signoff: func +21.196, +10.695, +0.138 ps and shift +21.196, +10.695, +0.138 ps at SS, TT, FF | R25 |
| Hold buffers | under 10% of cell area | 2,501 buffers, 2.41% of standard-cell area (cell check on the final database) | R25 |
| Clock insertion at SS | 350 ps within 10% | own check on the final database: fclk 359.2 ps, uclk 330.9 ps (308.2 ps before the ECO's root-pad swaps), cfg_clk 353.5 ps | R25 |
| Clock skew per domain | at most 80 ps | own check on the final database: fclk 71.0, 66.9, 68.5 ps at SS, TT, FF; uclk 48.1, 27.4, 18.0 ps; cfg_clk 56.4, 24.8, 12.3 ps | R25 |
| Scan chains | 16, balanced within 5% | 16 chains of 611 or 612 flops (9,781), 8 lockup latches; chain check and shift simulation pass on the final database | R25 |
| Sustained throughput, `bench_requests_per_kcycle` | at least 600 | 613, and 615 over the 1,000 cycles that start 200 cycles after `mc_cmd_ready` rises again after 100 cycles of memory back-pressure (signoff bench) | R25 |
| First snoop, `bench_first_snoop_cycles` | at most 7 | 6 (signoff bench) | R25 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20); survivors below | R25, M4 |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.9% of branches | R25 |
| Table depth | 32 to 48 | 46 | D1 |
| Placed cells | about 50,000 | 77,273 standard cells in the final database, from 72,797 synthesized (over plan; the specification's size table gives the reasons) | R25 |
| Starting utilization, outline | 54%, 1.6:1 long side north | 54.0% at the RTL freeze (P4); 57.3% at the floorplan on today's netlist, because the core stays at the frozen 239.76 x 149.85 um (miss, listed); 62.6% of the core in the final database | P4, R25 |
| SLVT share | at most 35% of cells | 7.49% | R25 |
| Signal routing layers | M1 to M7 | M2 to M7 used, 0 router violations after twelve passes, 794 mm of wire; signoff routing: 0 violations, 0 opens, 0 shorts | R25 |
| Constraints | the specification's | signoff sdc 25 of 25, exceptions 3 of 3, constrained 19 of 19 | R25 |
| Crossings and structure | listed schemes | signoff crossings 12 of 12, structure 7 of 7 on the final netlist | R25 |
| Static IR drop per rail | 3% | 2.33% VDD at the east park-queue macro, 2.20% VSS at the west one | R25 |
| Macro clock arrival | about 20 ps before the registers | 22.9 to 73.8 ps before the fclk register mean at SS, 50.1 ps on average (typical macro views, an estimate) | R25 |
| Whole signoff | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed: `make signoff` at commit 89e0c6d from an empty build, exit 0; 29 checks in R25's `make signoff` with `--record` at b839ee4 | R26, R25 |

## Using it

You need the machine's tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for the models, jq, and the sign-off command `signoff`, which judges every result. rumur is not on a new machine of this kind: `make tools` installs rumur and jq from Debian's packages where they are missing, and `make signoff` and `make model` run it first. Without root or `apt-get` it stops with the package to install, and `make model` then fails.
The repository builds from its own checkout; `build/` holds every output and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, the four-state reset check, the reset level check with its failing case, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its constraint, floorplan and scan-chain checks (each with its failing case), and `signoff --early` on the placed database |
| `make signoff` | the whole design to GDS, the hand-off views and the final timing, every own check, then `signoff run` on everything; fails if any step fails |
| `make bench` | the top-level testbench through `signoff` |
| `make unit`, `make xcheck` | the unit benches, and the four-state reset check in Icarus |
| `make check-resets` | the structural reset check on the RTL: the asynchronous level of a reset may clear a register but never decides state that the reset keeps (`RESET_RTL_ROOT` reads the RTL of another checkout) |
| `make tools` | installs rumur and jq from Debian's packages where the machine lacks them (needs root) |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `make synth floorplan pdn place cts route final gds` | the physical flow, one checkpoint per stage |
| `make final-timing views layout-image` | timing per mode and corner, the LEF abstract and timing models, and the layout picture |
| `make check-scan scan-shift layout-checks` | the chain check, the scan shift simulation and the layout checks (`SCAN_ODB`, `CHECK_ODB` pick the database) |
| `make check-views` | each timing model against the flat timing of its database, port by port (`check-views-test` shows it failing on an altered arc) |
| `make congestion-map` | pictures of M4 and M6 demand from the global-route guides (`CONGESTION_ODB` picks the database) |
| `make unit-image unit-counts` | the standard cells coloured by unit, and the cell counts by unit and by the flow step that added them (`UNIT_ODB` picks the database) |
| `make cell-count` | flops and cells by unit from a hierarchical synthesis, as in the specification's size table |

`.ci/run` runs `make ci`. From a clean clone of commit 3639b85, with an empty HOME and an empty `build/`, it passed in 1,547 s with nothing else running on the machine. From a clean clone of commit 5e521f7, with an empty HOME and an empty `build/`, it passed in 1,054 s (17.6 minutes) with nothing else running on the machine; on 63bd6f4, with a whole `signoff run -j 8` beside it, it took 1,273 s. In the run on 63bd6f4 the mutants took 972 s, coverage 414 s and the bench 380 s, run side by side by `signoff run -j 6`.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, memories, clocking, floorplan, power and the derivation of the sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers, normative for verification.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_check.rst`: the protocol and pipeline models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Status

- The RTL was frozen at commit 63ff4fd and has since been changed for timing and for review findings, each change with its reason in its commit message; the testbench has twelve runs, all passing on the RTL and on the synthesized and final netlists of R4, and catches the mutants and covers the RTL above the bars (runs M3 and R4). Its checks of same-set spacing, the victim reserve and the snoop turns rest on the specification, which now describes the turn rule and the reserve as built.
- `make model` passes both Murphi models; what they leave out is in `doc/model_check.rst`.
- The flow runs from synthesis through scan stitching, clock trees, repair per mode and corner, global and detailed routing, fill, extraction, GDS and the views. Run R1 is the first pass to GDS; its record in `runs/` says which stages were run by hand and with which settings.
- Setup repair after the trees and on the global-route wires runs with OpenSTA's clock reconvergence pessimism removal off, because with it each move took about 6 s and `repair_design` stalled.
- The routed trees of R1 were slow where clock nets crossed the directory macros (`runs/c2_clock_routes.rst`). The tree stage now splits leaf clusters at the macros and moves buffers to their loads, and global routing routes the clock nets again on their own. The macros' clocks now arrive ahead of the register mean.
- Commit 06aee10 keeps every RTL register's name through synthesis, for signoff's rtl check, and moves the functional budget of the idle scan inputs. Runs R3 and R4 start from it, and the rtl check passed on R4's final netlist.
- Placement, the trees and every repair scale the platform's wire resistance and capacitance: 1.3 after placement and 1.1 on global-route wires, the factors at which each estimate matched extraction on R5's routed netlist, and 1.2 on clock wires (`flow/wire_rc.tcl`, `runs/r5_closure_classes.rst`).
- Commit 2e81bbf, after the RTL freeze, makes the reader launch and the event counters shallower with the same behaviour in every cycle; its reason (R2's report lines) and measurements are in its commit message.
- The timing ECO (`make eco`, `flow/eco.tcl`) is in the chain to the final database. Its func SS session first swaps the root pads of a small tree toward RVT while the tree's extracted mean insertion lies below 320 ps (three of uclk's four pads on R25, 308.2 to 330.9 ps), then swaps cells toward SLVT for setup and slew, and then swaps the hold delay cells of each path that still fails, one at a time, toward SLVT (five on R25, whose `mesh_rsp_data` inputs each ran through three RVT delay cells). It swaps threshold flavours only and checks that no cell moved and no net changed, because an incremental detailed route on this block stopped on pins without an access point (DRT-1231) on R2, R4 and R5. Hold is therefore repaired before the detailed route, in both modes at every corner (`flow/route_hold.tcl`).
- Between the detailed route and the ECO, `flow/supply_clear.tcl` runs the router's own checker over the routed database and removes each grid via stack (M2 rail to M5 strap) that a marker puts against a signal wire, then checks the removed stacks' surroundings again in a new session. On R23 the router had ended with no violation, yet a signal wire end on M4 stood too close to such a stack's M4 landing. The step stops on a marker that lies at no stack or that stays; on R23's routed database it removed that one stack, and on the same database with the stack kept its second step failed with the two markers.
- Hold sessions at FF and TT in the functional mode load SS beside them, so that no hold buffer takes setup there; on R5 the FF session alone cost 55 ps of setup at SS. The kit's FF Liberty of the SIMPLE group differs in its XOR and half-adder arcs from the SS one (STA-1111 warnings), so in those sessions the FF timing of those cells is not exact; signoff and the final reports time each corner alone.
- Own checks, each seen to fail on a bad input in `tests/cases/` or in its `-test` target (the synchronizer fault of the scan check now follows repair buffers on a chain's tail): the four-state reset check, the reset level check (`make check-resets`, on a copy of the RTL whose command queue loads on the level again), the constraint check, the floorplan check, the scan-chain check, the scan shift simulation, the cell check (hold-buffer and SLVT shares, outline), the routing-layer check and the clock check.
- The constraint check takes an endpoint that OpenSTA's `check_setup` lists as unconstrained as timed when `report_checks` finds a path to it with a finite slack. The five reset synchronizer first stages are such endpoints, bounded only by the 1,250 ps `set_max_delay` from the reset pins; signoff's constrained check names the three reset pins as timed by `set_max_delay` alone. Its bad case writes a report of its own, because in R25's first `make signoff` it ran beside the real check and overwrote its report.
- The reset level check (`scripts/check_resets.tcl`, `scripts/check_resets.py`) elaborates the RTL in Yosys and judges every register, clock gate and macro input that a reset's asynchronous level reaches: cleared by it, a register stage of it, or a finding. A register that the level does not clear but that reads one it clears is a finding unless `scripts/check_resets.allow` gives the pair with its reason (nine pairs, the command queue and the register port reading their own handshake outputs). It does not tell clock domains apart and reads arrays as registers.
- C5 to C7 of the second plan review are fixed, each with a directed test. The review of those changes and of the timing cuts (D1 to D10 in `doc/design_review.rst`) found the payload reader's throughput lock after memory back-pressure (D1, fixed and tested). D5 (the set hold released when a waiting transaction turns to wait for a victim entry) and D6 (fixed-priority hand-over pick) are fixed, each with a directed test in the victims and collision runs that fails on the RTL before the fix. For D9 the pipeline model passes at three entries and one parking slot (`make model-pipeline-three`, 1,131 s, outside `make model`). These two RTL changes have passed the twelve bench runs, the unit tests, coverage and the mutants, but not yet a gate-level simulation or a routed flow run.
- Three mutants of the current draw survive. `reset_sync.sv:39` is described below. Two are equivalent at the ports: `dir_init.sv:14` (the initialization counter visits all 256 sets in another order, argued by hand) and `txn_table.sv:356` (`retry_fetch_q[22]` stuck at 0). An entry's retry fetch flag is set at the edge that loads the retry register with that entry and cleared at the edge at which HEAD takes it, and the payload reader's retry kind waits while that register is full, so the flag changes nothing. An induction in Yosys over the table and the payload store, run outside the repository and not by signoff, proves it for those two units with their other inputs free (`runs/m4_retry_fetch_flag.rst`). signoff now proves `park_queue.sv:83` equivalent itself. The other survivors of the previous draw are caught by the owner-alone coarse cases and the starve-bench cases of the last table entry.
- The core is held at the outline frozen at the RTL freeze (239.76 x 149.85 um, die 37,630 um2 against the goal of 37,700 um2). The RTL changes after the freeze fill it to 56.3% at the floorplan, against the 54% starting utilization; the floorplan check reports that as a miss and fails on any other core setting.
- The tree stage splits the nets of the leaves and of the tree's two deepest levels at the macros, so that no buffer there drives registers on both sides of a macro (`runs/r8_eighth_run.rst`).
- Holding the RD registers in their channels (run R10) raised the fclk mean insertion to 404.3 ps and was dropped. Screening the whole table band (run R11) raised the first global route's overflow; screening only its north-west corner (x 40 to 82, y 118 to 152 um, to 80% during global placement) took that corner from 71% to 53% of its area and the first global route's overflow from 267 to 112 on the same netlist (R12 against R13), and is in the flow. On R14 the stall moved just east of the screened corner, with the stacked clock buffers.
- A hold-back of 35% on M2 to M4 over the table band in global routing (run R15, on R14's database) made the router count more M2 to M4 resources, not fewer (GRT-0113 warnings), and was dropped.
- The functional hold session at FF puts most of its buffers on scan-chain hops: on R9, 5,178 of the 5,372 endpoints under its 25 ps margin were scan inputs, and it put 5,258 buffers in the densest bins (`runs/r9_ninth_run.rst`). The hold stages now give chain hops a margin of 15 ps of their own (chosen, not yet measured against extraction, since no run since has a routed database); R14 added 866 hold buffers after the global route, and 2,911 in all (2.88% of standard-cell area). The timing ECO may swap a hop's launching flop to RVT where its setup allows, since a hop has no other cell to slow.
- A natural error in a payload row whose messages leave directly from the request is not read, because reading the row on that path would lengthen the uncontended first snoop (6 of 7 cycles). Injected errors on both rows are read back and counted on every path (`test=errors`, review cases W1 and W2 in `doc/design_review.rst`).
- The timing models (`make views`) are written by the project's own writer from the flat timing, as a late and an early Liberty file for each mode and corner, and compared with the flat timing of the same database by `make check-views`, which `make signoff` runs. On R25's final database and SPEF the check passes at every corner in both modes, every port within 0.5 ps of the flat timing (each model took 6 to 7 minutes to write at three threads, four side by side). *Integration notes for the home agent slice* (Timing models, Checking the timing models) describes the pair and gives the figures.
- In R25's `make signoff`, every project check passed: the unit tests, the four-state reset check, the reset level check and its failing case, the models, the constraint, floorplan, scan, layout and clock checks with their failing cases, the model check and its failing case, the timing models against flat timing, and the scan checks and shift simulation on the final database. Its mutant run left `txn_table.sv:356` and `dir_init.sv:14` alive, the two survivors above, and drew a new one, `reset_sync.sv:39` (the scan-mode reset inverted). The top-level bench runs only in the functional mode and cannot see it; the unit bench `clocking` fails on a copy of `reset_sync.sv` with that mutation (run by hand, since signoff's mutant run does not run the unit benches).
- There is no pending list (`signoff/pending`), because nothing fails in R25's signoff run. The model check above is the project's own, not a signoff check, so it is listed here.
