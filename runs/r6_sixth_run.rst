R6: the RTL timing cuts and the reworked repair, to the detailed route
=======================================================================

Run R6 takes the RTL of commit 1e7b2e0 (the timing cuts of the table, parking queue, payload reader and directory pipeline, and the fixes for review findings C5 to C7) through the flow of commit 038c00c, with the route repair and hold stages of commit c1cf38e (``make FLOW_DIR=build/flow6 THREAD_COUNT=8 build/flow6/6_1_hold.odb``, then the detailed route at 12 threads).
The hold sessions after the global route ran with a margin of 20 ps, the value in the makefile when the run started; the committed value is 25 ps.
The RTL does not yet have the payload reader fix of review case D1 (commit 5800298), so R6 judges timing and the flow, not the final design.

A run of the same flow on R5's RTL, R6a, was stopped in its first hold session after the global route, which had not ended after 37 minutes on the global-route estimate; that stage now uses the placement estimate.

Two first attempts of R6 were stopped and the flow fixed before the run above:

- The tree stage padded every leaf toward the latest one, which was at 461 ps, and the fclk mean insertion reached 430.6 ps against 350 ps within 10%. It now balances toward the 90th percentile of the leaves (commit 336b151): fclk mean 371.1 ps, leaves 361 to 395 ps up to that percentile.
- The shift-mode hold session at FF with SS loaded took the functional setup at SS from +29.2 ps to -59.9 ps, by padding the mesh and response inputs for the SS corner's shift-mode hold. Shift sessions now load one corner, and two-corner functional sessions read the port budgets through the constraints' reference pins (commit 038c00c).

Stages
------

The setup figures are at SS. The placement estimate scales the layers by 1.3 and the global-route estimate by 1.1, the factors at which each matched extraction on R5's routed netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - R5
     - R6
   * - synthesis
     - 61,823 cells, 19,491.8 um2
     - 66,040 cells, 20,264.8 um2
   * - placement (estimate at 1.3)
     - -67.4 ps, TNS -24.0 ns
     - +10.6 ps, TNS 0
   * - after setup repair after the trees
     - -57.8 ps
     - +29.8 ps
   * - end of the tree stage, after hold repair (estimate at 1.3)
     - -112.4 ps, TNS -59.9 ns
     - +29.2 ps, TNS 0
   * - global route, overflow
     - 19
     - 42
   * - after repair on the global-route wires (estimate at 1.2 for R5, 1.1 for R6)
     - -191.2 ps, TNS -105.4 ns
     - +24.4 ps, TNS 0
   * - hold buffers after the trees, then after the global route
     - 1,767, none
     - 2,251, then 2,967 (2,959 of them at FF)

The repair on the global-route wires started from -768 ps on that estimate, with slew misses on long routes, and added 1,856 buffers in 835 nets.
In the hold session at FF, with SS loaded beside it, the placement estimate read -31.7 ps of setup at SS on the repaired netlist (TNS -72 ps) both before and after the 2,959 hold buffers, so the hold repair took no setup slack there.
The two estimates disagree by 56 ps on this netlist; extraction of the routed database will tell which one holds.

Scan stitching made 16 chains of 599 or 600 registers (9,590 in all, against 8,661 planned at 46 entries), since the timing cuts added registers.

Detailed route
--------------

The detailed route started at 09:41 at 12 threads and converged far more slowly than R4's:

.. list-table::
   :header-rows: 1

   * - Optimization iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - R4, violations
     - 88,037
     - 30,296
     - 26,544
     - 7,159
     - 3,477
     - 2,103
     - 1,604
     - 1,397
   * - R6, violations
     - 107,478
     - 42,037
     - 37,972
     - 16,482
     - 12,863
     - 10,905
     - 9,741
     - 9,201

The router's report after iteration 5 puts 9,900 of its 10,905 violations (end-of-line keep-outs, shorts and spacing on M2 to M4) in the band from x = 40 to 100 um and y = 120 to 150 um, along the north edge west of the middle, above the first parking macro.
That band holds the mesh input, the request buffer and the table's address registers: 8,797 of the 81,821 cells of the database before the route, 10.8%, with 601 of its 5,219 hold buffers, so the hold buffers are not denser there than elsewhere.
The global route's congestion report lists 14 overflowing places, 6 of them in that band (5 at x = 60 to 80 um, y = 135 to 150 um) 7 of the other 8 between and beside the west payload and parking macros, and one in the directory band; R5 had 3, all at x = 60 to 80 um, y = 150 um. What in that band crowds M2 to M4 was not yet read.
The router's log shows 9,741 violations after iteration 6 and 8,554 after iteration 8 (15 minutes for that iteration), when the route was stopped with the session; R6 has no routed database.

Not run: the ECO, final, and every signoff check on R6.
