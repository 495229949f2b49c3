P2: placement within the margin
===============================

Run P2 took the RTL of commit 7acb439, at ``TABLE_DEPTH`` 46, through the same flow as P1 (synthesis, floorplan, power grid, placement, the checks through placement and the floorplan check).

Between P1 and P2 the synthesis script changed.
P1 used Yosys's built-in ``abc -D 1250``, which left the loops over the table entries as long chains of OR and AND gates.
P2 maps with the project's own delay-oriented ABC script (``flow/abc_delay.script``), whose rounds of sum-of-products balancing turn those chains into trees.
This cost about 7% more standard-cell area, and SLVT rose from 15% to 17.5% of cells, under the 35% limit.
The RTL also changed: the snoop engine searches the held and the offered job's target masks in parallel, and the way choice moved from DEC into EC, without any change at the ports.
The two changes were not run apart, so their shares of the gain are not known.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Synthesized cells
     - 56,797
     - 62,297
   * - Standard-cell area at synthesis (um2)
     - 7,096
     - 7,493
   * - Core (um)
     - 237.17 x 148.23
     - 239.76 x 149.85
   * - Instances after placement
     - 66,504 cells on rows, as counted by ``signoff --early``
     - 73,825 instances, of which 6,785 taps and 12 macros
   * - Worst fclk setup slack, func, SS (ps)
     - -712
     - -5
   * - Total negative slack, func (ps)
     - -1,696,918
     - -63
   * - Worst setup slack, shift (ps)
     - +2,174
     - +1,201
   * - Worst hold slack before repair, func / shift (ps)
     - +36 / not read
     - +34 / -7

The tool's lines for P2::

    worst slack max -4.99
    tns max -63.39
    Design area 21147 um^2 59% utilization.
    check: PASS signal pins on M1 to M7
    check: PASS 8642 scan flops, 0 plain flops outside synchronizers
    check: NOTE scan chains are not stitched yet, so chain count and balance are not checked
    check: floorplan check passed

The worst remaining paths are about 30 levels deep: ``u_txn_table.valid_q`` to ``u_park_queue.head_q`` (-5.0 ps) and ``u_payload_store.last_q`` to the replay and stage-1 address registers (about -3.5 ps).
The worst fclk slack of -5 ps is inside the milestone's margin of 5% of the period (-62 ps).
Without taps the placed count is 67,040 cells against the plan's 50,000: the transaction table is the largest unit, and the depth cannot go below 46 without missing the throughput goal (run D1).
Scan chains are not stitched yet, the clock trees are not built, and nothing is routed, so hold at the fast corner, skew, insertion delay and every routed figure are still open.

P3: the same flow on the final RTL of this milestone
----------------------------------------------------

A clean clone of commit ab345c1, which adds SnpFlush and the error-logging fixes to the RTL, ran ``.ci/run`` with an empty HOME (without the mutant check, which joined CI afterwards).
It passed, with exit code 0, in about 34 minutes, and its placement reported::

    worst slack max -5.97
    tns max -75.11
    worst slack min 40.06      (func)
    worst slack max 1995.62    (shift)
    worst slack min 5.09       (shift)
