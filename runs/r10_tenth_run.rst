R10: RD registers and the command queue held in place
=====================================================

Run R10 takes the RTL of commit def955c, which gives each directory pair its own bank select (review case F2), through the flow of commit 31c948a at eight threads.
That flow held each pair's 150 RD registers (``ec_word``, ``ec_syndrome`` and ``ec_state_ok`` of ways 2m and 2m+1) in the pair's channel, and the command queue's 600 cells in the centre gap, through the timing-driven global placement, and released them before legalization (review case F1).
It was stopped at the end of the tree stage.

The first attempt clamped every held cell onto the edge of its box, and repair_design then stopped on::

    [CRITICAL RSZ-2008] buffering pin input417/Y: wire step options empty

so the second attempt scaled each group's spread into its box.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - placement, worst setup slack (estimate at 1.3)
     - +10.52 ps
     - +45.45 ps
   * - nets across the second and third macros
     - 401 and 394
     - 476 and 474
   * - nets across the two innermost macros
     - 811 and 750
     - 782 and 608
   * - fclk leaves after balancing
     - 358.4 to 414.0 ps
     - 391.8 to 484.2 ps
   * - fclk mean insertion
     - 377.4 ps
     - 404.3 ps

Holding the registers moved the wire from RD into EC without cutting the nets across the row, and the tree stage ended 27 ps over R9 and 19 ps over the 385 ps ceiling on the mean insertion.
The holds were dropped (commit 460856f); the per-pair bank select stays.
Not run: the repairs after the trees, the global route and everything after it.
