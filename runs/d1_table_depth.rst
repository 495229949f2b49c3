D1: table depth
===============

The specification sets ``TABLE_DEPTH`` to the depth that brings the placed cell count nearest 50,000, but no lower than the depth at which the workload reaches 600 requests per 1,000 cycles.
The first synthesis at 44 entries already gave 56,797 cells (run P1), so the cell count cannot come down to 50,000 at any legal depth, and the throughput sets the depth.

The workload run of the testbench (``+test=workload``) was run through ``signoff run --only bench`` at three depths, on the RTL of commit 13b4b5e with only the parameter's default changed.

.. list-table::
   :header-rows: 1

   * - ``TABLE_DEPTH``
     - ``bench_requests_per_kcycle``
   * - 44
     - 585
   * - 46
     - 612
   * - 48
     - 640

Each entry adds about 13 requests per 1,000 cycles, which fits Little's law with an entry lifetime of about 73 fclk cycles and one entry always kept free by the victim reserve: (46 - 1) / 612 x 1,000 = 73.5 cycles.
46 is the smallest depth that meets the goal, with 2% to spare, so ``TABLE_DEPTH`` is 46.
Depth 45 was not run.
