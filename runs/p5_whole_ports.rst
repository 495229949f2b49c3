P5: placement with whole bus ports
==================================

Run R1 showed that gatesim and power cannot bind a netlist whose bus ports are split bit by bit.
Synthesis now splits only internal nets, and the chain stitching finds a port bit by either name.
This run rebuilt synthesis and placement on that change in a folder of its own (``FLOW_DIR=build/flow2 make place``) to confirm that the CI flow still holds.

::

    synth: 61722 cells, chip area 19486.3 um2
    scan: 8661 registers on 16 chains, 7 lockup latches
    worst slack max -3.87
    tns max -30.09

On this database the chain check, its failing cases, the floorplan check and its failing case, the constraint check's failing cases and ``signoff --early`` (lock, placement, constrained 19 of 19, sdc 25 of 25, exceptions 3 of 3) all pass.
The netlist now declares its ports as buses.
No later stage was run on it.
