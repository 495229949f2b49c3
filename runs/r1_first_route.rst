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
