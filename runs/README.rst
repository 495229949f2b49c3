Runs
====

Each row is one run of the flow or of a study that decided something.
Timing is at the SS corner with 5% OCV and the specification's uncertainties, in ps.
Hold is the worst hold slack at SS after placement, before any hold repair.
The record of each run is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS fclk (func)
     - TNS (func)
     - WNS (shift)
     - Hold (func)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - before 13b4b5e
     - global and detailed placement
     - -712
     - -1,696,918
     - +2,174
     - +36
     - not routed
     - not routed
     - 19,201 with macros at the floorplan; 21,065 placed
     - ``p1_first_placement.rst``
   * - P2
     - 7acb439
     - global and detailed placement
     - -5
     - -63
     - +1,201
     - +34 (shift -7)
     - not routed
     - not routed
     - 19,528 with macros at synthesis; 21,147 placed
     - ``p2_placement_closed.rst``
   * - P3
     - ab345c1
     - global and detailed placement, from a clean clone through make ci
     - -6
     - -75
     - +1,996
     - +40 (shift +5)
     - not routed
     - not routed
     - 
     - ``p2_placement_closed.rst`` (last section)
   * - D1
     - 13b4b5e
     - testbench only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``d1_table_depth.rst``
   * - M1
     - ab345c1
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``m1_mutants.rst``
   * - M2
     - 63ff4fd
     - mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``m2_mutants_coverage.rst``
   * - P4
     - 63ff4fd
     - global and detailed placement with the chains stitched
     - -6
     - -136
     - +2,417
     - +30 (shift +9)
     - not routed
     - not routed
     - 
     - ``p4_scan_stitched.rst``
   * - C1
     - 63ff4fd to d11f629
     - clock trees, five runs
     - -62 before repair
     - -4,025 before repair
     - 
     - 
     - not routed
     - not routed
     - 
     - ``c1_clock_trees.rst``
   * - R1
     - 61432b6 to 1ed3c6c, stages after the tree by hand
     - trees, repair per mode and corner, routing, fill, extraction, GDS
     - -1,039 routed (-68 on estimated wires, -797 on global-route wires)
     - -746,462 routed
     - +1,996 routed
     - -178 routed (SS), -180 (FF)
     - 0 after global routing
     - 0 router violations
     - 21,667 with macros after repair
     - ``r1_first_route.rst``
   * - P5
     - a0a6b3a and the next commit
     - synthesis with whole bus ports, global and detailed placement
     - -4
     - -30
     - 
     - 
     - not routed
     - not routed
     - 19,486 with macros at synthesis
     - ``p5_whole_ports.rst``
   * - C2
     - dfe8685 (trials before it)
     - clock nets on routed and global-route wires, four trials on P5's placement
     - -553 to -701 on global-route wires, before repair, no derate
     - 
     - 
     - 
     - 18 (second trial)
     - not routed
     - 
     - ``c2_clock_routes.rst``
   * - R2
     - dfe8685 to ba320ed
     - trees, repair per mode and corner, global route with repair, detailed route
     - -129 on global-route wires after repair (-694 before)
     - -75,124 on global-route wires
     - +2,272 on estimated wires
     - +9 on global-route wires (SS)
     - 31
     - see the record
     - 22,056 with macros after repair
     - ``r2_second_route.rst``
   * - M3
     - 2e81bbf and the next commit
     - mutants only
     - 
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - ``m3_mutants.rst``
   * - R3
     - 06aee10 to 963a0d4
     - scaled wire estimates, two-port macro straps; trees, repair, global route with repair, detailed route
     - -200 on global-route wires after repair (-1,143 before)
     - -278,910 on global-route wires
     - +1,879 on estimated wires
     - +13 on global-route wires (SS)
     - 31
     - see the record
     - 22,506 with macros after repair
     - ``r3_third_route.rst``
   * - R4
     - 2e81bbf
     - R3's flow on the shallower RTL, detailed route, final, views, whole signoff
     - -140.9 extracted (-202 on global-route wires after repair)
     - -62,843 extracted
     - +4,241 extracted
     - -10.3 extracted at FF (+1.7 at SS)
     - 0
     - 0 router violations, drc pass
     - 22,070 with macros, final
     - ``r4_fourth_route.rst``
   * - R5
     - 0c70fa6
     - R4 with the denser M8 and the parking macros' M7 straps, detailed route, final, signoff power, ir, routing and slack
     - -140.2 extracted (-191 on global-route wires after repair)
     - -105,450 on global-route wires
     - +2,117 on estimated wires
     - +10 on estimated wires (SS)
     - 19
     - 0 router violations
     - 
     - ``r4_fourth_route.rst`` (last section)
   * - E1
     - 0acec6e to c06bf94
     - timing ECO on R5's routed database: sizing with an incremental route (stopped on DRT-1231), then threshold swaps only, final, signoff slack and electrical
     - -81.1 extracted (R5: -140.2)
     - -3,729 extracted
     - +4,074 extracted
     - -9.8 extracted at FF
     - 
     - 
     - 
     - ``e1_threshold_eco.rst``
   * - R6a
     - d1ab7e4
     - R5's RTL with the flow of d1ab7e4, through the repair on the global-route wires; stopped in its first hold session
     - -101.2 on global-route wires after repair (estimate at 1.1)
     - -28,461 on global-route wires
     - 
     - 
     - 
     - not routed
     - 
     - ``r6_sixth_run.rst``
   * - R6
     - 1e7b2e0 (RTL), c1cf38e (flow)
     - RTL timing cuts and C5 to C7 fixes; tree balance at the 90th percentile, hold at every corner before the route; detailed route started
     - +24.4 on global-route wires after repair (+10.6 after placement)
     - 0 on global-route wires
     - +2,056 on estimated wires
     - +19.7 at FF after the hold sessions, estimated
     - 42
     - not routed: 8,554 violations after eight iterations, stopped
     - 22,754 with macros before the route
     - ``r6_sixth_run.rst``
   * - R7
     - 12c8b5e
     - every cell padded by one site in global placement, at density 0.68; stopped after the first global route
     - +25.0 at the end of the tree stage (+45.4 after placement)
     - 0 at the end of the tree stage
     - 
     - 
     - 375
     - not routed
     - 22,172 with macros after the trees
     - ``r7_seventh_run.rst``

   * - R8
     - 3b7f111 (RTL), e5619ce (flow)
     - the core held at the frozen outline (it had grown to 244.94 x 153.09 um), the tree's two deepest levels split at the macros; stopped in the repair on the global-route wires
     - -1,162.6 on global-route wires before repair (+32.3 after the first repair after the trees, +6.8 after placement)
     - 
     - 
     - 
     - 340 with 15% held back (2,217 with more of M2 to M4 held back)
     - not routed
     - 
     - ``r8_eighth_run.rst``
   * - R9
     - 3b7f111 (RTL), 7fd74a0 (flow)
     - directory macro m of both banks paired face to face; detailed route started
     - +13.9 on global-route wires after repair (-746.4 before; +10.5 after placement); -28.7 after the hold session at FF
     - 0 on global-route wires before the hold sessions
     - +1,429 after the hold sessions, estimated
     - +24.9 at FF after the hold sessions, estimated
     - 89
     - 
     - 
     - ``r9_ninth_run.rst``
   * - R10
     - def955c (RTL), 31c948a (flow)
     - R9 with a bank select per pair, and RD registers and command queue held in place during placement; stopped after the trees
     - +45.5 after placement
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - ``r10_tenth_run.rst``
   * - R11
     - def955c (RTL), 1728188 (flow)
     - R9's flow with the table's band screened to 80% during global placement, and a bank select per pair; first global route
     - +34.4 after the first repair after the trees (+3.1 after placement)
     - 0 after the first repair after the trees
     - 
     - 
     - 196
     - not routed
     - 
     - ``r11_eleventh_run.rst``
   * - R12
     - def955c (RTL), 73ee4f8 (flow)
     - chain hops held to 15 ps of hold margin after the global route; detailed route stopped after two passes (22,233 violations)
     - +19.9 on global-route wires after repair (-209.1 before; -0.6 after placement)
     - 0 on global-route wires before the hold sessions
     - 
     - +15.0 at FF after the hold sessions, estimated
     - 267
     - 22,233 after two passes, stopped
     - 
     - ``r12_twelfth_run.rst``
   * - R13
     - def955c (RTL), 73ee4f8 (flow)
     - R12 with the table band's north-west corner screened to 80% during global placement; detailed route
     - +4.2 on global-route wires after repair (-432.6 before; +25.8 after placement)
     - 0 on global-route wires before the hold sessions
     - 
     - +15.0 at FF after the hold sessions, estimated
     - 112
     - 249 after seventeen passes, 1,545 after the eighteenth, unfinished
     - 
     - ``r12_twelfth_run.rst``
   * - R14
     - 6318beb (RTL and flow; 6a53b1e from the detailed route on)
     - ``make signoff`` from an empty build: W1 and W2 fixes, hop margin, screened corner; detailed route stalled
     - +25.4 on global-route wires after repair (-106.8 before; +46.4 after placement); +25.2 after the hold stages on the placement estimate
     - 0 on global-route wires
     - 
     - +15.0 at FF after the hold stages, estimated
     - 0
     - 801 after fifteen passes, unfinished
     - 22,424 (standard cells 10,317.5 and macros)
     - ``r14_fourteenth_run.rst``
   * - R15
     - 155ffc7 (flow), R14's database
     - R14 from its trees with a hold-back of 35% on M2 to M4 over the table band; stopped after the first global route
     - 
     - 
     - 
     - 
     - 384
     - not routed
     - 
     - ``r14_fourteenth_run.rst``
   * - R16
     - 8e571c8
     - load enables in place of the table's 46 address clock gates; detailed route stopped in pass 48
     - +14.1 on global-route wires after repair (-142.4 before; +14.0 after placement); +1.7 after the hold stages on the placement estimate
     - 0 on global-route wires
     - 
     - +15.0 at FF after the hold stages, estimated
     - 3
     - 2 after 21 to 48 passes; stopped in pass 48, no routed database
     - 22,594 (standard cells 10,686.2 and macros)
     - ``r16_sixteenth_run.rst``
   * - R17
     - 6ed573f
     - R16 with the payload macros 6 um above the directory row; detailed route stopped after pass 5
     - +25.3 on global-route wires after repair (-514.3 before); -95.5 after the hold stages on the placement estimate
     - -10,046 after the hold stages, estimated
     -
     -
     - 0
     - 897 after five passes, 685 of them in the gap under the west payload macro
     - 22,870 (64% utilization)
     - ``r16_sixteenth_run.rst``
   * - R18
     - e44c73a
     - R17 with the rows cut out of the gap under the payload macros; detailed route started with overflow, capped at 30 passes
     - +23.0 on global-route wires after repair (-633.0 before; +42.2 after placement); -46.9 after the hold stages on the placement estimate
     -
     -
     -
     - 48
     - 1 after sixteen to thirty passes, then stopped on an open net without a database
     - 22,843 (64% utilization)
     - ``r16_sixteenth_run.rst``
   * - R19
     - e44c73a with the mesh pins between the macro columns (not committed)
     - R18's netlist to the first global route; trial, dropped
     - +18.7 on global-route wires after repair (-311.5 before; +39.8 after placement)
     -
     -
     -
     - 214
     - not routed
     -
     - ``r16_sixteenth_run.rst``
   * - R20
     - 53121eb (floorplan), R18's netlist; trial
     - macro columns at the side edges; detailed route started
     - +28.0 on global-route wires after repair (-14.7 before; +3.8 after placement)
     -
     -
     -
     - 0
     - 1 after fourteen to thirty passes, then stopped on 407 hold-buffer nets without guides
     -
     - ``r16_sixteenth_run.rst``, ``r21_twenty_first_run.rst``
   * - R21
     - fbaf8ce, from the hold stages 9afbf18
     - make signoff from an empty build: GDS, views, signoff
     - +34.6 routed and extracted (-14.5 and +29.6 on global-route wires before and after repair)
     - 0
     - +1,772.7
     - +17.8 at SS, +5.7 at FF (extracted); shift -15.2 at SS on scan_en in the flow's report
     - 0
     - 0 after thirteen passes; signoff: 7 nets open after the ECO
     - 22,654 (63% utilization, hold stages)
     - ``r21_twenty_first_run.rst``
   * - R22
     - c34196a (tree stage), R21's placement; trial
     - the tree's buffer moves weigh the path from the driver; stopped in the detailed route
     - +22.6 on global-route wires after repair (-4.8 before)
     -
     -
     -
     - 0
     - 11,837 after two passes, stopped
     - 22,622 (63% utilization, hold stages)
     - ``r21_twenty_first_run.rst``
   * - R23
     - e764c50, from the ECO 339e108; R22's tree
     - port budgets from the reference register, ECO in two sessions; GDS, views, signoff
     - +23.5 routed and extracted (-3.0 and +28.7 on global-route wires before and after repair)
     - 0
     - +1,682.3
     - +18.7 at SS, +5.4 at FF (extracted)
     - 0
     - 0 after thirteen passes; signoff: one M4 spacing violation; SIGNOFF OPEN (ir, routing)
     -
     - ``r21_twenty_first_run.rst``
   * - M4
     - 31ca9d8
     - mutants only
     -
     -
     -
     -
     - not routed
     - not routed
     -
     - ``m4_retry_fetch_flag.rst``
   * - R24
     - 5808462, from the route 0fcd6f1, from the ECO 9e2056c
     - M8 at 6.25 um and 2 um top straps, grid via stacks against signal wires removed; GDS, views, signoff
     - +24.0 routed and extracted (-3.0 and +28.7 on global-route wires before and after repair)
     - 0
     - +1,678.8
     - +16.6 at SS, +6.7 at FF (extracted)
     - 0
     - 0 after eight passes; signoff routing clean, IR drop 2.34% VDD and 2.19% VSS; SIGNOFF PASS
     -
     - ``r24_twenty_fourth_run.rst``
   * - R25
     - 3a72f9e, from the ECO 7dc87dd
     - registered reset copies, void register requests, shift constraints with ``scan_en`` free; delay-cell and root-pad ECO; GDS, views, signoff
     - +14.7 routed and extracted (+8.9 and +24.1 on global-route wires before and after repair)
     - 0
     - +2,049.4 (``scan_en`` timed)
     - +21.2 at SS, +0.1 at FF (extracted)
     - 0
     - 0 after twelve passes; signoff routing clean, IR drop 2.33% VDD and 2.20% VSS; SIGNOFF PASS
     -
     - ``r25_twenty_fifth_run.rst``
   * - R26
     - 89e0c6d
     - the whole ``make signoff`` from an empty build at one commit; R25's design, new starve bench case, ``make tools``
     - +14.7 routed and extracted
     - 0
     - +2,049.4 (``scan_en`` timed)
     - +21.2 at SS, +0.1 at FF (extracted)
     - 0
     - 0 after twelve passes; signoff routing clean, IR drop 2.33% VDD and 2.20% VSS; SIGNOFF PASS
     -
     - ``r26_twenty_sixth_run.rst``
