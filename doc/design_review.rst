Design review of the home agent slice
=====================================

The plan was reviewed against the requirements, before any design work, by reviewers who had no part in it and who worked concrete cases through it step by step.
Findings R1 to R14 come from that review, and S1 to S5 from a second review of the fixed plan, done the same way.
Every finding was accepted, and its fix is part of *Specification of the home agent slice*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A RdUnique to a SharedCoarse line sends its MemRd in ISSUE. The requester holds unique data at about cycle 73 while SnpInval messages still leave until about cycle 132.
     - serious
     - The MemRd, a SnpUnique to the owner, or a CompUpgrade leaves only after every invalidation response is in.
     - message model, ``test=coarse``, ``test=starve``
   * - R2
     - With the directory full, misses to different sets take every entry. Each then waits in DEC for a victim entry, and nothing retires.
     - serious
     - Way flops in each entry. A new request gets an entry only while more are free than transactions waiting for a victim entry. Retries go ahead of new requests.
     - pipeline model, ``test=victims``
   * - R3
     - The table held only line addresses, so a miss could pick a way that another transaction in the set had just written. Payload row B needed 91 bits.
     - serious
     - Way flops written in DEC. The victim's line goes into its back-invalidation entry's address flops, and row B holds only the 64-bit entry.
     - pipeline model, ``test=victims``
   * - R4
     - Agent 9's Upgrade to a SharedCoarse line finds group 1 set again by other agents after 9 was invalidated, and completes without data.
     - serious
     - Upgrades to SharedCoarse entries and from unlisted agents are served as RdUnique. S1 refines this for the owner of an OwnedCoarse entry.
     - message model, ``test=coarse``
   * - R5
     - The goal of 0.5 requests per cycle was below the required 0.6, and a depth chosen by cell count alone could be 32 entries (0.43 per cycle).
     - serious
     - The round trip runs from the queue write to the acknowledge. The goal is 600 requests per 1,000 cycles and ``TABLE_DEPTH`` is at least 42.
     - ``test=workload``
   * - R6
     - With the directory write four cycles after HEAD, a stream that alternates banks meets its own write every fifth request and enters at 0.8 per cycle.
     - minor
     - The write is in WR, five cycles after HEAD, and the set compare reaches WR.
     - ``test=latency``
   * - R7
     - After an ``fclk`` reset in mid-traffic, an old read's acknowledge retires a reused entry, the new directory forgets lines that agents hold, and 11 credits at the mesh stop face 8 slots.
     - serious
     - No request credit until initialization is done and software sets the enable bit, after agents have dropped the lines and old traffic is answered. Responses are discarded and counted until then. ``rst_fclk_n`` also resets the mesh stop's ends.
     - ``test=reset_fclk``, ``test=reset_min``
   * - R8
     - A ``cfg_clk`` reset while a directory read is queued lets the old acknowledge complete the next access, so that write is lost.
     - serious
     - A synchronized copy of ``rst_cfg_n`` resets the ``fclk`` half of the register port, which cancels the queued access and drops its acknowledge. The minimum length covers the return of the acknowledge.
     - ``test=reset_other``, ``test=reset_min``
   * - R9
     - In a system of 100 agents, a RdUnique to a coarse line snoops absent agents 100 to 103. Their responses never come, and the line stays busy until the parking space fills.
     - serious
     - The ``PRESENT`` mask of 128 agents filters coarse snoops and sets the number of responses expected.
     - ``test=coarse``
   * - R10
     - Eight directory macros with pins facing outward need six channels and the centre gap, 247.8 um against a 230 um core.
     - serious
     - Face-to-face pairs share four channels, about 220 um in all.
     - floorplan run and CI floorplan check
   * - R11
     - A macro clock 80 ps late needs about eight hold buffers on each of the 1,024 directory write-data pins, the whole hold-buffer budget.
     - serious
     - Macro clock pins are balanced to arrive about 20 ps before the registers that drive them.
     - clock-tree run, hold-buffer share after routing
   * - R12
     - A RdShared to an Exclusive line ends Shared or Owned depending on a response that arrives after WR. Writing Shared lets a later read take stale memory.
     - serious
     - A SnpShared always leaves the owner Owned, and a clean owner's Evict leaves the sharers Shared.
     - message model, ``test=collide``
   * - R13
     - Models with two agents and two lines never fill a set or overflow the pointers, so they would pass with R2 and R4 open.
     - serious
     - The message model has three agents and one sharer pointer. The pipeline model has two one-way sets, four lines, two entries and one parking slot.
     - ``make model``
   * - R14
     - At 48 entries about 8,100 flops do not fit 16 chains of 500, and the mesh budget of 440 ps left out the 38 ps setup uncertainty.
     - minor
     - Sixteen chains balanced within 5%, about 510 flops each. The budget is 400 ps.
     - CI scan check, scan shift simulation, signoff timing
   * - S1
     - An Upgrade from the owner of an OwnedCoarse line, served as RdUnique, reads stale memory and gives the owner old data.
     - serious
     - An Upgrade from the owner pointer is a true Upgrade in Owned and OwnedCoarse.
     - ``test=coarse``
   * - S2
     - A retry that fails every cycle keeps same-set replays out of HEAD while they hold the ways it needs. This livelock passes a deadlock check.
     - serious
     - Replays have priority over retries.
     - pipeline model progress check, ``test=victims``
   * - S3
     - The victim reserve ignored replays, which inherit entries and may need victims, so every entry could end up waiting for a victim entry.
     - serious
     - A new request also needs at least two free entries.
     - pipeline model, ``test=victims``
   * - S4
     - A register write caught by an ``fclk`` reset was executed after it and could enable the slice too early.
     - serious
     - The access is completed without effect and sets ``ACCESS_ABANDONED``. A new access is accepted only after the ``fclk`` half has seen the request low.
     - ``test=reset_fclk``
   * - S5
     - Clearing the enable bit during traffic discarded acknowledges and left lines busy for ever.
     - serious
     - Responses are discarded only between an ``fclk`` reset and the first enable after it. Clearing the bit later only holds back credits.
     - ``test=reset_fclk``, ``test=starve``

The message and pipeline models are run by ``make model``.
The ``test=`` entries are runs of the top-level testbench, named by their plusargs.
A later change to the architecture is reviewed the same way, and its cases are added to this table.
