P1: first placement of the full-size slice
==========================================

The first pass of the flow took the RTL as it stood before commit 13b4b5e, at ``TABLE_DEPTH`` 44, through synthesis, floorplan, power grid and placement with scan flops, clock gates, the 5% derates and the uncertainties in place.

Synthesis gave 56,797 cells, of which 8,491 flip-flops and 60 clock gates, and 7,096 um2 of standard cells against the plan's 6,000.
The floorplan sized the core at 54.1% for cells and macros: 237.17 x 148.23 um, 1.6:1 with the long side north.
After placement the design held 66,504 instances with taps, and the tool reported::

    worst slack max -712.28
    tns max -1696917.75
    Design area 21065 um^2 60% utilization.

The shift mode met setup with 2,174 ps to spare, and ``signoff run --early`` on the placed database passed lock, placement (taps), constrained, exceptions and sdc::

    PASS  constrained  19 of 19 items passed, 354 s
    PASS  exceptions   3 of 3 items passed, 354 s
    PASS  sdc          25 of 25 items passed, 355 s

Cause
-----

The worst fclk paths end at the parking queue's replay address and the payload store's stage-1 address registers, 58 logic levels deep.
The worst one starts at the snoop issue unit's busy flag and runs through a chain of about twenty OR gates, then a chain of AND gates, before a wide multiplexer of entry addresses::

    0.0    u_snoop_issue.busy_q/CLK
    198.9  OR5x1 ... (first of the OR chain)
    929.1  INVx2 (end of the OR chain)
    1300.0 OA21x2 (end of the AND chain)
    1895.5 u_park_queue.replay_address[18]/D

The chains are the synthesized form of loops over the 44 table entries that look for the first entry with a pending action and then select its address, in the same cycle as the decision that uses it.

Fix
---

The chains come from the mapping as much as from the RTL: Yosys's built-in ABC script for delay kept the loops as ripple chains.
Run P2 maps with a delay-oriented ABC script of the project's own, together with a shorter snoop target search in the RTL, and reaches -5 ps.
Registering the entry search a cycle earlier remains the way to gain more margin if routing needs it.
