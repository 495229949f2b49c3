P4: placement with the chains stitched
======================================

Commit 61432b6 added chain stitching to the placement stage, and commit 63ff4fd changed the table's address gates (see C1); this record gives the placement that the clock-tree runs of C1 started from, made with ``make place`` on commit 63ff4fd.

::

    place: 8661 flops swapped for scan flops
    scan: chain 0 has 541 registers
    ...
    scan: chain 15 has 542 registers
    scan: 8661 registers on 16 chains, 7 lockup latches
    worst slack max -5.59
    tns max -135.61

The stitching cuts the core into 16 bands of equal flop count after the first global placement, so the chains differ by one flop.
Within a band the ``cfg_clk``, ``uclk`` and ``fclk`` flops follow each other as three groups, so a chain changes tree at most twice, and seven latches were needed in all.
The timing-driven placement that follows sees the chain wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (no chains)
     - P4
   * - Worst fclk setup slack at SS
     - -5.97 ps
     - -5.59 ps
   * - TNS
     - -75 ps
     - -136 ps
   * - Chains
     - none
     - 16 of 541 or 542 flops, 7 lockup latches

``scripts/check_scan.tcl`` passes on this database: every scan flop on exactly one chain, every SE on ``scan_en``, a lockup latch clocked by the launching tree at each change of tree, and no chain ending on a synchronizer's first stage.
``signoff --early`` on it passed sdc, exceptions and taps, and failed constrained because ``scan_in`` and ``scan_out`` had no delay in the functional mode once they were connected; commit d11f629 constrains them against ``fclk``.
