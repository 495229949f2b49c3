Runs R20 to R22: open hold nets, and the fclk branch beside the centre gap
==========================================================================

Run R20: its detailed route to the end
--------------------------------------

Trial R20 (record ``r16_sixteenth_run.rst``) was started again at its detailed route from its hold-stage database, at six threads.
Its violations after each pass: 49,147, 12,779, 10,978, 1,087, 236, 98, 65, 65, 19, 15, 9, 4, 4 and then 1 (one M3 short) from pass 14 to the cap of 30 passes, 76.7 minutes in all (R16: 381 after five passes, 2 from pass 21 to 48).
The stage then stopped on its unrouted-net check, as R18 had, and kept ``6_2_route_open.odb``:

.. code-block:: text

   [WARNING ODB-0232] Net net19401 is not routed.
   ...
   Error: detail_route.tcl, 22 route: nets are left unrouted, database kept as 6_2_route_open.odb

All 407 open nets are output nets of hold buffers, and none of them has a global-route guide.
The hold stages started the incremental global route only after ``repair_timing -hold``, so that it rerouted only the nets of cells that the detailed placement then moved; a hold buffer that stayed where the repair put it kept an output net without guides, and the detailed router leaves such a net open.
R18's hold-stage database has 433 such nets, which explains its stop too.
Commit 9afbf18 starts the incremental global route before the hold repair, and ``flow/guide_check.tcl`` stops the hold stages and the detailed route on any signal net without a guide.
That check fails on R20's ``6_1_hold.odb`` (407 nets) and on R18's (433), and passes on R20's ``6_1_grt.odb``.

Run R21: edge columns with M7 straps over the payload macros
------------------------------------------------------------

R21 is ``make signoff`` from an empty build at commit fbaf8ce, eight threads: R20's floorplan (commit 53121eb) with the payload macros' M7 strap pair (f7ee738).
Its first pass stopped in its detailed route, on the cause found on R20; the run was stopped there and resumed from its hold stages at commit 9afbf18, whose only change is the order of the incremental global route in the hold stages and the guide check.
The stages before them are R20's to the wire, but for the power grid: placement +3.80 ps, first global route 921,435 um without overflow, setup on the global-route wires -14.48 ps before repair and +29.57 ps after.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
   * - hold buffers (func FF, func TT, shift SS, shift FF, shift TT)
     - 723, 0, 6, 16, 0 (745)
   * - func setup at SS after the hold stages (placement estimate)
     - +17.05 ps (R18: -46.89 ps)
   * - every signal net with a guide (``flow/guide_check.tcl``)
     - yes, after each hold stage and before the detailed route
   * - detailed route, violations after each pass
     - 49,700, 12,608, 10,976, 1,097, 250, 137, 89, 49, 49, 8, 5, 5, 0
   * - detailed route, time and wire
     - 13 passes, 61.5 min at eight threads, 774,323 um
   * - ECO swaps (every mode and corner)
     - none: no failing endpoint in any ECO session

The final timing, extracted (``flow/final_report.tcl``, one mode and corner per session, SDC with reference pins):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func SS
     - +34.63 ps
     - +17.80 ps
   * - func TT
     - +185.07 ps
     - +14.74 ps
   * - func FF
     - +244.90 ps
     - +5.65 ps
   * - shift SS
     - +1,772.65 ps
     - -15.24 ps
   * - shift TT
     - +2,582.42 ps
     - -0.56 ps
   * - shift FF
     - +2,958.12 ps
     - +1.16 ps

The functional mode meets setup and hold at every corner; the first detailed route of any run to end with no violation.
The shift misses are hold from ``scan_en`` to the SE pins of the command queue's registers, straight from the port's input buffer:

.. code-block:: text

                        396.6  396.6   clock network delay (propagated)
                          0.0  396.6 v input external delay
       1    1.0   15.9    2.0  398.6 v scan_en (in)
      33   33.3   48.7   39.5  438.1 v input417/Y (BUFx12_ASAP7_75t_R)
                 102.3   27.0  465.1 v u_cmd_fifo.g_word[4].value_q[12]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                        465.4  465.4   clock network delay (propagated)
                               -15.2   slack (VIOLATED)

The hold stages and the ECO saw this path at +19.0 ps.
They moved every port delay by the registers' mean clock arrival (430.9 ps in shift at SS), while the SDC, once the trees are built, counts a port delay from one reference register's arrival, its early arrival (396.0 ps) for -min delays and its late one (465.7 ps) for -max delays.
Commit e764c50 moves the port delays that way; on R21's final database the flow's worst slacks from the mesh and mc inputs and to the mesh, mc and cfg outputs in func at SS then equal the reference-pin timing to 0.01 ps, and the SE path reads -15.8 ps.

R21's signoff run
~~~~~~~~~~~~~~~~~

The whole ``make signoff`` target on R21 (its views at three jobs of five threads) ended in SIGNOFF FAIL with 23 checks passed; the signoff run's timing passed in every mode at every corner:

.. code-block:: text

   setup/func/SS   pass  0.03463 ns (at least 0), u_mesh_in.present_q[1]$_SDFF_PP0_/QN to u_mesh_in.g_bank[1].value_q[21]$_DFFE_PP_/D
   hold/func/FF    pass  0.005654 ns (at least 0), u_txn_table.valid_q[26]$_SDFFE_PP0P_/QN to u_txn_table.load_q[38]$_SDFFE_PP1P_/SI
   hold/shift/FF   pass  0.000327 ns (at least 0), mesh_req_data[31] to u_mesh_in.input_data_q[31]$_DFF_P_/D
   pending/*       fail  nothing fails under the pending row ha_slice:slack: remove the row

The signoff run times shift mode with ``scan_en`` as the SDC holds it, so it does not time the ``scan_en`` hold paths that the flow's final report, which frees ``scan_en``, found at -15.24 ps.
The checks that failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - routing, lvs, parasitics
     - 7 of 78,548 nets open, for example ``_023163_ (_080246_/D on M1 at 133.785 129.771 um does not reach place11703/A)``
     - The ECO's two setup swaps (``_080246_`` and ``place11190`` to SLVT) reported to the incremental global router, which dropped the routed wires of all seven nets of the two cells; commit 339e108 (next section)
   * - ir
     - VSS 3.7583% (at most 3) at the west park-queue macro (5.2, 130.4) um, VDD 3.1153% at the east one (238.9, 131.1) um
     - The supply is fed over the M9 block pins; at 25 um pitch, VSS's nearest M9 strap lies 8 to 14 um from the west macro and VDD's 7 to 13 um from the east one. Open
   * - rebuilt
     - the committed abstract differs, and 6 timing models are committed against 12 built
     - the committed views are R4's, before the early models; to be committed from a passing run
   * - record
     - 9 of 18 figures off ``runs/signoff.csv``, which holds R4's
     - to be written from a passing run
   * - slack
     - only the pending row, which nothing fails under
     - the row goes once a run passes

The project's checks in the same target: ``model`` failed because rumur was not installed on the machine (``.ci/run`` installs it; it is now installed), and ``layout-checks`` failed on fclk skew, 81.3 ps at SS and 80.5 ps at TT against 80 ps, which commit c34196a addresses.

Trial R22: the fclk branch beside the centre gap
------------------------------------------------

On R20 and R21, 41 of the 581 last-level fclk buffers, in the centre gap, arrived at 420 to 456 ps on the tree stage's placement estimate, through a third-level buffer at (154.9, 2.2) um, below directory macro 0.2, while its driver stood at (133.2, 96.9) um.
The tree stage moves a buffer that a macro cuts off from some of its loads to the side of the macro that cuts off the fewest, then to the one with the least wire to its loads; below the macro and above it both cut off none, and below was nearer the loads.
Commit c34196a adds the path from the buffer's driver to that length (the driver's distance once for every load), so such a buffer now goes to the side nearer its driver.
Trial R22 ran R21's placement through the changed tree stage and on to the first passes of its detailed route, at six threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - fclk leaves after balancing (placement estimate)
     - 350.1 to 455.1 ps, 90th percentile 383.9 ps
     - 344.3 to 398.9 ps, 90th percentile 382.0 ps
   * - fclk mean insertion; balance buffers
     - 366.9 ps; 18
     - 365.1 ps; 68
   * - clock nets that a macro still cuts, after the moves
     - 2
     - 1
   * - first global route, wire length
     - 921,435 um
     - 913,472 um
   * - setup on the global-route wires, before and after repair
     - -14.48, +29.57 ps
     - -4.78, +22.59 ps
   * - detailed route after two passes
     - 49,700, 12,608
     - 49,135, 11,837

Its detailed route was stopped after two passes, once R21's signoff had shown the port-budget and ECO faults below; R23 takes its tree.

Run R23: port budgets from the reference register, and the ECO in two sessions
------------------------------------------------------------------------------

R23 starts from R22's tree-stage database (R21's synthesis, floorplan, grid and placement) at eight threads, at commit e764c50 to its detailed route and 339e108 from the ECO on (the two commits change nothing before the ECO but its script).
Commit e764c50 moves each port delay in the flow's single-corner sessions by the reference register's late (for -max) or early (for -min) clock arrival, as the SDC does once the trees are built; commit 339e108 finds the ECO's swaps in one session and makes them in a second one without the global router (``flow/eco_apply.tcl``), which stops if any routed net loses its wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R23
   * - setup on the global-route wires, before and after repair
     - -14.48, +29.57 ps
     - -3.00, +28.72 ps
   * - first global route, wire length
     - 921,435 um
     - 920,068 um
   * - hold buffers (func FF, func TT, shift SS, shift FF, shift TT)
     - 723, 0, 6, 16, 0
     - 685, 0, 0, 49, 0
   * - detailed route, violations after each pass
     - 49,700 ... 5, 5, 0 (13 passes, 61.5 min)
     - 49,525, 12,319, 11,010, 846, 164, 46, 34, 33, 33, 4, 2, 2, 0 (13 passes, 49.5 min)
   * - routed wire
     - 774,323 um
     - 773,238 um
   * - ECO swaps; routed wires kept
     - 2 (seven nets lost their wires)
     - 6 at func SS, none elsewhere; every wire of 78,233 nets kept

A hold buffer of the shift FF session now stands on ``scan_en`` ahead of its input buffer; on the hold-stage database at shift SS the path to the command queue's SE pin reads +86.8 ps.
The flow's final timing, extracted, one mode and corner per session, ``scan_en`` freed in shift:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - R21 setup, hold
     - R23 setup, hold
   * - func SS
     - +34.63, +17.80 ps
     - +23.46, +18.68 ps
   * - func TT
     - +185.07, +14.74 ps
     - +161.35, +15.13 ps
   * - func FF
     - +244.90, +5.65 ps
     - +227.31, +5.35 ps
   * - shift SS
     - +1,772.65, -15.24 ps
     - +1,682.29, +18.68 ps
   * - shift TT
     - +2,582.42, -0.56 ps
     - +2,515.00, +15.13 ps
   * - shift FF
     - +2,958.12, +1.16 ps
     - +2,915.96, +1.26 ps

R23's whole ``make signoff`` (the views at three jobs of five threads) passed every project check and ended in SIGNOFF FAIL with 25 checks passed, LVS and parasitics among them, and every routed wire kept by the ECO:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1780 s
           fail drop/VSS: 3.7584 % (at most 3), 26.3 mV at u_park_queue.g_ram[0].u_ram.u_macro (5.2, 130.368)
           fail drop/VDD: 3.1156 % (at most 3), 21.8 mV at u_park_queue.g_ram[1].u_ram.u_macro (238.858, 131.136)
   FAIL  routing      4 of 6 items passed, 1839 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and _020794_ at 153.904 150.369 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and _020794_ at 153.904 150.369 um
   figures: ... setup_slack_ns=0.023457 hold_slack_ns=0.001255 ... power_mw=72.679 ... wire_length_um=7.7324e+05
   SIGNOFF FAIL ha_slice (not signed off): 25 passed; failed: routing, ir, slack, rebuilt, record

The slack check failed only on the pending row of an item that no longer fails, and rebuilt and record on the committed views and figures, which were R4's; the commit after the run takes the views and the pending list from R23, and ``runs/signoff.csv`` is written by a ``signoff run --record`` on the same build.
The IR drop follows the distance from each corner macro to the nearest bump of the rail: the bumps are modelled 50 um apart for each rail (``scripts/power_sources.tcl``), with VSS columns at x = 31.2 um and on and VDD columns up to x = 218.7 um, about 23 um from the west macro and 17 um from the east one.
A denser M9 alone would not move those bumps, and PDNSim on the placed database, with its own source model, read the same 1.43% and 2.04% with the M9 straps at 25 and at 12.5 um pitch, so it cannot judge a grid change here; no grid change has been run.
The M4 violation lies near the north edge of the core: the VDD shape is the M4 landing of the grid's via stack from the M2 rail to the M5 strap at x 153.85 um (153.792 to 153.912 by 150.367 to 150.413 um, read from R23's final database after the run); why the detailed router passed it was not read.
The bench's mutants left ``txn_table.sv:356`` (``retry_fetch_q[22]`` stuck at 0) alive besides ``dir_init.sv:14``.

After that commit (68f0b5b), ``signoff run --record`` on R23's build wrote ``runs/signoff.csv`` and ended:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1940 s
   OPEN  routing      4 of 6 items passed, 2119 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ha_slice (not signed off): 27 passed; open: routing, ir; not applicable: frozen, antenna, levels, faults, record
