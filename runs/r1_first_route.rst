R1: first pass to GDS
=====================

Run R1 takes the placement of P4 and the clock trees of C1 through timing repair, global and detailed routing, fill, extraction and GDS.
Its stages after the tree were run by hand, one after the other, with the commands of ``flow/flow.mk``, because the functional SDC gained the scan-port delays (commit d11f629) after the placement and the tree were built, and ``make`` would have started again from placement.
The scan-port delays change no cell of those two stages.

Repair after the trees
----------------------

Setup repair after the trees was first run with the port budgets read through reference pins and both corners loaded, and made no visible progress in 25 minutes.
A probe with ``-verbose`` showed 20 moves in two minutes, with or without the reference pins, and 1,220 moves in two minutes with clock reconvergence pessimism removal off.
The flow now moves each port delay by its clock's mean arrival at the one corner loaded (the same worst slack as the reference pins, -61.96 ps), and repairs setup without the reconvergence credit.
R1 itself was repaired for hold only; the functional setup repair came after its first session.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup before
     - Worst hold before
     - Hold buffers
     - Worst hold after
   * - func, SS
     - -61.96 ps
     - -19.28 ps
     - 276
     - +0.58 ps
   * - func, FF
     - +3.13 ps
     - -30.84 ps
     - 1,850
     - +9.34 ps
   * - shift, SS
     - +2,410 ps
     - -73.46 ps
     - 122
     - +10.50 ps
   * - shift, FF
     - +3,527 ps
     - -8.24 ps
     - 22
     - +10.00 ps

After the four sessions the standard cells take 21,667 um2 with the macros, 61% of the core.
Functional setup at SS on estimated wires is -67.6 ps, with a TNS of -35.5 ns over all endpoints.

Global routing
--------------

With a quarter of every layer held back, the router was still removing overflow after 16 extra iterations and 15 minutes, and was stopped.
With 15% held back it ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              757237        313461           41.40%             0 /  0 /  0
    M3              962091        390362           40.57%             0 /  0 /  0
    M4              757494        270561           35.72%             0 /  0 /  0
    M5              886753        252293           28.45%             0 /  0 /  0
    M6              697096        252476           36.22%             0 /  0 /  0
    M7              757674         91046           12.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1078620 um

On the global-route wires the timer read the worst setup slack at -796.5 ps and hold at -160.7 ps.
The worst path launched from a register whose clock arrived at 632.6 ps against a capture at 373.0 ps, so the estimate of the clock wires is as much at fault as the data path.
``repair_design`` on those wires had not finished its first pass in ten minutes, and R1 was routed without the repairs of this stage (``REPAIR_AT_ROUTE=0``).
The first global-route session also ended in a Tcl error at its placement check before it wrote its database; the stage now writes first.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 49 minutes on 8 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 54317.      (first pass)
    [INFO DRT-0199]   Number of violations = 825.        (fourth optimization iteration)
    [INFO DRT-0199]   Number of violations = 0.          (21st stubborn tiles iteration)
    Total wire length = 916866 um.
    Total number of vias = 1060841.

Fill, extraction (the kit's one set of rules) and the GDS stream followed in two minutes, and the picture in ``layout.png`` is drawn from that GDS.

Timing from the extracted parasitics (``flow/final_report.tcl``, one mode and corner per session):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Setup TNS
     - Worst hold
   * - func, SS
     - -1,039 ps
     - -746 ns
     - -178 ps
   * - func, FF
     - -149 ps
     - -2.1 ns
     - -180 ps
   * - shift, SS
     - +1,996 ps
     - 0
     - -178 ps
   * - shift, FF
     - +2,994 ps
     - 0
     - -180 ps

The routed slice is far from closed, as the global-route estimate foretold.
The worst setup path launches from a register whose clock arrives at 632 ps against a capture at 373 ps, so the routed clock trees are far more skewed than the estimate of run C1 (43 ps).
The worst hold paths are scan hops and scan inputs (``scan_in[2]`` to ``u_cfg_port.cfg_rdata[8]``, ``u_dir_pipe.dec_address[11]/SI``): the kit's scan flop keeps its SI checks with ``scan_en`` held low, and the crossing bound from ``fclk`` catches ``scan_in`` at the chain heads on ``cfg_clk``.
The next run must first build the trees on the routed wires' terms (clock wires estimated from a routed sample, balance buffers placed where the tree needs them rather than at each leaf), repair setup and hold on global-route wires with the reconvergence credit off, and give the scan inputs a bound of their own.
The chain check passes on the final database.

Signoff on R1
-------------

Signoff was run in parts, each with its own folder (``--only timing``, ``layout``, ``decks``, ``logic``, ``function,project``), on the GDS and final database of R1.
These passed: placement, macros, grid, routing, antenna (the kit has no antenna rules), drc (the deck ran on 80 of the die's 400 windows, as the tool samples them), lvs (metal and vias traced to the cells' pins; the kit has no LVS deck), size, structure, equiv (compared with ``scan_en`` at 0), crossings (after one name was dropped from the list), corners, parasitics, sdc, constrained, exceptions, lock, design, bench, coverage, mutants, goals and rebuilt.
The figures it gave: ``die_area_um2`` 37,497, ``core_area_um2`` 35,799, ``cell_area_um2`` 9,561, 917 mm of wire.

::

    fail setup/func/SS: -1.0394 ns ... 3433 of 18785 endpoints miss, by 746.5 ns in all
    fail hold/func/FF: -0.18005 ns, u_dir_pipe.ec_word[6][55] to u_dir_pipe.dec_entry[6][55]/D; 701 of 18774 endpoints miss
    fail slew/func/SS: 3298 pins over; worst _100460_/A1 1.426 ns (at most 0.32)
    fail slew/func/TT: 229.82 ps (at most 60), u_dir_pipe.dec_entry[1][2]/CLK; 30 of 8689 pins over
    error run: the final netlist lacks the RTL's ports mesh_req_data, mesh_rsp_data, ...

gatesim and power could not run because synthesis had split the bus ports bit by bit; synthesis now keeps them whole.
The own checks on the final database: the chain check and the scan shift simulation pass (99 s); hold buffers are 2.42% of standard-cell area and SLVT 11.8% of cells; signals stay on M1 to M7; the clock check fails with a routed ``fclk`` mean of 444 ps and 242 ps of skew, and ``uclk`` at 502 ps.
