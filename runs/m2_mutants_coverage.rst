M2: mutants and coverage after the new checks
=============================================

Both runs were made on commit 63ff4fd with the testbench changes of the next commit, with ``signoff run signoff/ha_slice.toml -j 4 --only coverage`` and ``--only mutants``.
The RTL was not changed for either.

::

    mutants   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
              control: 80 % (at least 70), 16 of 20 caught
    coverage  lines: 99.3 % (at least 90), 1135 of 1143 covered
              branches: 99.035 % (at least 90), 513 of 518 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - M1
     - M2
   * - Mutants caught, all modules
     - 24 of 30 (80%)
     - 28 of 30 (93%)
   * - Mutants caught, control logic
     - 10 of 20 (50%)
     - 16 of 20 (80%)
   * - Lines covered
     - 98.95%
     - 99.30%
   * - Branches covered
     - 98.46%
     - 99.03%
   * - Twelve runs added up
     - 6.7 s
     - 7.7 s to 9.4 s

The new checks, each written from the interface:

* ``test=latency``: a request that needs only a completion (Evict, WrBack, Upgrade from the only sharer or from an Owned owner with no sharers, reserved opcode) gets it in cycle 6.
* ``test=coarse``: Upgrades from the first and second of two sharers, a RdUnique to an OwnedCoarse line whose sharers all lie in one group, and a SharedCoarse line whose group holds a single present agent after a PRESENT change.
* ``test=errors``: ``DISCARD_COUNT`` saturates at 0xFFFF and clears on a write, an uncorrectable response is never counted as discarded, and one flipped sharer-pointer bit is corrected in each of the eight ways.
* ``test=starve``: a deferred CompEvict and a deferred SnpUnique from every table entry in turn.
* ``test=reset_fclk`` and ``test=reset_other``: every set reads Invalid after an ``fclk`` reset, and clearing the enable bit mid-traffic holds the credits back while accepted requests complete.

The reference model had null guards that Verilator's coverage build evaluated on a null handle; they are now separate statements, and no check changed.
Mutant 25 (the scan enable on a payload macro's write enable) is set aside by the tool, because the configuration holds ``scan_en`` at 0 for the inserted scan; without that rule the all-modules figure would be 27 of 30 (90%).

Survivors
---------

No check at the ports can see these as the interface stands, so each stays a survivor:

* 6, the parking queue's empty term for chain 39: a chain waits only behind a valid table entry, so the idle status is already low.
* 23, bit 5 of the directory-initialization counter inverted: all 256 sets are still written in 256 cycles, in another order.
* 96, the retry count in the victim reserve: HEAD only hands out entries earlier, and the order between different lines is free.
* 98, the write stage's set compare: the bank-write check still blocks every unsafe launch, so a same-set request only enters earlier.
* 102, the payload reader's snoop turn: only the order of a waiting and a new snoop job changes, and that order is free.
* 105, ``retry_fetch_q[22]``: the payload reader's own guard blocks a second fetch.

Uncovered lines are the saturation of ``CE_COUNT``, ``UE_COUNT`` and ``PROTOCOL_COUNT`` (about 65,000 more cycles each; the same logic is checked through ``DISCARD_COUNT``), the reset synchronizer's scan-mode path, and a victim with no holder to snoop.
Coverage and mutants now run in CI.
