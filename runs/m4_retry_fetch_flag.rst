M4: the retry fetch flag survivor
=================================

The mutant run of R23 left mutant 105 of the control draw alive, ``rtl/txn_table.sv:356: u_txn_table.retry_fetch_q[22] stuck at 0``.
It is the flag that M2 and M3 list as mutants 105 and 106 at earlier line numbers, and it is equivalent at the ports, so no test can catch it.
The RTL and the testbench were not changed.

Why nothing at the ports changes
--------------------------------

The flag is read only by the entry's ``retry_ready``, and ``retry_ready`` is read only by the payload reader's retry kind.
The retry kind is ready only while the retry register is empty, no retry is in stage 1 and no picked retry reads its row.
Its round-robin pointer and its pick register load only in a cycle in which it is chosen.
The flag of an entry is set at the clock edge that loads the retry register with that entry, and cleared at the edge at which HEAD takes the retry from the register, because HEAD's take is the table's retry start for the register's index.
The mutant therefore raises ``retry_ready`` only in cycles in which the retry register is full, and in those cycles the reader ignores it.

A retry of entry 22, picked in cycle c and taken by HEAD in cycle T:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Payload reader
     - Retry register
     - Flag, RTL
     - Flag, mutant
     - Retry kind ready
   * - c
     - the retry kind picks entry 22
     - empty
     - 0
     - 0
     - yes
   * - c + 1
     - the pick reads row A, and no other kind launches
     - empty
     - 0
     - 0
     - no, its pick reads its row
   * - c + 2
     - stage 1 marks the retry taken and loads the register
     - empty, loaded at the edge
     - 0, set at the edge
     - 0
     - no, a retry is in stage 1
   * - c + 3 to T
     - other kinds launch as usual
     - entry 22
     - 1
     - 0
     - no, the register is full
   * - T
     - HEAD takes the retry, which clears the entry's retry and its flag
     - emptied at the edge
     - cleared at the edge
     - 0
     - no, the register is full
   * - T + 1
     - entry 22 no longer waits
     - empty
     - 0
     - 0
     - for other entries only

A retry issued before its fetch completes, a second fetch of one retry, or a change of order would each need the retry kind to be ready while the register is full.
*Specification of the home agent slice* (Message paths) names the flag as the guard against a second fetch, and does not state that the retry kind also waits while the retry register is full.

What was run
------------

All of it ran on commit 31ca9d8 with at most four processes.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench JOBS=4``
     - lock 2 of 2, design 14 of 14, bench 18 of 18 items, 426 s
   * - The bench built by Verilator against a copy of the table outside the repository whose ``retry_ready`` of entry 22 reads the flag as 0
     - all twelve runs end in BENCH PASS, and a hash of every output port at each edge of its clock is the same as on the RTL in every run
   * - The same build, counting in ``test=random``
     - 23 retry fetches of entry 22, its flag high in 70 cycles, in each of which the entry is otherwise ready and the retry register holds entry 22
   * - Induction in Yosys (``sat -tempinduct``) over the table and the payload store, outside the repository, for the RTL alone
     - a set flag means that the retry register is full and holds that entry, proved at induction length 3
   * - The same, with a second payload store fed the mutant's ``retry_ready``
     - its registers, macro pins and outputs equal the first one's in every cycle, proved at induction length 3
   * - The second check with ``retry_ready`` of entry 22 forced to 1
     - fails in the base case, in the cycle after reset
   * - ``signoff run signoff/ha_slice.toml -j 4 --only mutants``
     - PASS in 759 s, the draw unchanged

In both inductions every other input of the table and the payload store is free, HEAD may take the retry only while the register is full (as its priority select requires), and the base case starts from zeros with reset in the first cycle.
The macros' read data is left free but is the same for both payload stores, which holds because their macro pins are proved equal.
Neither induction is part of the repository or of signoff's own check, which did not settle the mutant.

::

    PASS  mutants      2 of 2 items passed, 759 s
            note: survivor 22 (all): rtl/dir_init.sv:14: u_dir_init.count_q[5] inverted (Yosys's $dff, pin Q, bit 5 of 9)
            note: survivor 105 (control): rtl/txn_table.sv:356: u_txn_table.retry_fetch_q[22] stuck at 0
    all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - M3
     - M4
   * - Mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Survivors
     - 7, 23 and 106
     - 22 and 105

``park_queue.sv:83``, argued by hand before, is now among the four that signoff proves equivalent.
Coverage and the gate-level check were not run.
