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
     - ``test=reset_fclk+reset_access``, ``test=reset_min``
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
     - Each macro clock pin has a buffer of its own beside the macro, fed from the input of the nearest last-level buffer below its old net, so that it arrives about one buffer ahead of the registers around it. On estimated wires the pins arrive on average 21 ps after the register mean, not 20 ps before it, and hold repair added 2,270 buffers over both modes and corners (run C1, R1).
     - run C1, ``scripts/check_clocks.tcl`` (macro clock offset), ``scripts/check_cells.tcl`` (hold-buffer share)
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
     - ``test=reset_fclk+reset_access``
   * - S5
     - Clearing the enable bit during traffic discarded acknowledges and left lines busy for ever.
     - serious
     - Responses are discarded only between an ``fclk`` reset and the first enable after it. Clearing the bit later only holds back credits.
     - ``test=reset_fclk+reset_access``, ``test=starve``

The message and pipeline models are run by ``make model``.

Review of the changed plan
--------------------------

The protocol model showed that a SnpInval to an owner left the owner's data without a MemWr, so snoop opcode 3 became SnpFlush, sent only to the owner in a back-invalidation together with its MemWr.
The changed plan (specification, interface and model results) was reviewed again in the same way, against the requirements alone.
The protocol rows held under every race that was worked through; the findings below concern budgets, resets and liveness.
Rows marked open stand in the pending lists until the design changes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A new request takes an entry only while two are free, so at most ``TABLE_DEPTH`` - 1 entries work on a stream. At 42 entries and a 69 to 71 cycle lifetime the rate is 0.58 to 0.59 per cycle.
     - serious
     - The depth is set by measurement: 44 entries gave 585 requests per 1,000 cycles, 46 gave 612 and 48 gave 640, so ``TABLE_DEPTH`` is 46.
     - ``test=workload``
   * - C2
     - An ``fclk`` reset just after an access was acknowledged could complete it a second time, and the master would take the second acknowledge for its next access.
     - serious
     - The register port keeps an acknowledge already given across an ``fclk`` reset, and abandons only a request that is high and not yet acknowledged. The interface now says so.
     - unit test of the register port, ``test=reset_fclk+reset_access``, ``test=reset_min``
   * - C3
     - After an ``fclk`` reset with an empty queue, a cleared write pointer could cross before the ``uclk`` side is cleared and resend an old command.
     - serious
     - The ``uclk`` copy of ``rst_fclk_n`` asserts asynchronously, so the ``uclk`` side clears at its first edge, before a cleared pointer can pass its synchronizer. The interface now states that edge.
     - unit test of the command queue, ``test=reset_min``
   * - C4
     - Credit pulses and responses in the first cycles after an ``fclk`` reset can be lost, leaving the slice with fewer credits than the mesh stop has slots.
     - serious
     - The interface now requires the mesh stop to return credits and send responses from the fourth cycle after release; credits are counted during initialization.
     - ``test=reset_fclk+reset_access``, ``test=reset_min``
   * - C5
     - After one lost HEAD cycle, a stream that alternates banks falls into step with the directory writes and enters at two requests in three cycles.
     - serious
     - The request buffer presents the oldest request of the other bank when the ISSUE stage holds the bank of the oldest request. Requests of one bank, and so of one line, keep their arrival order, and the interface now states that order and the rate.
     - ``test=latency`` (48 reads behind a refused request: the first snoops of the last 40 spanned 58 cycles before the fix and 39 after), ``test=workload`` (614), unit test of the request buffer
   * - C6
     - A transaction that waits for a victim entry can lose every freed entry to replays that also need one. New requests can take one too, because the reserve counts only the retries parked in the table. With two misses waiting and two entries freed, a new request gets an entry one cycle after the first retry enters HEAD, and the second miss is retried again.
     - minor
     - A transaction counts as waiting from the ISSUE cycle that retries it until the one that passes it. A waiting transaction takes any free entry, while a new request or a first miss needs more free entries than transactions that wait. Waiting retries are fetched round robin.
     - ``test=victims`` (two misses waiting, two entries freed: the new request sent a snoop before the fix and none after)
   * - C7
     - A retry waiting for a way in a set whose eight lines are busy can be overtaken for ever by new requests that park on those lines.
     - minor
     - While a transaction waits for a way, HEAD holds every new request to its set, busy line or not, until it passes ISSUE. One set is held at a time, and the waiting transactions take it in turn.
     - ``test=victims`` (miss behind eight busy ways with new reads every 40 cycles: served after 1,168 cycles before the fix and 178 after), pipeline model (``pipeline_no_hold``)
   * - C8
     - An access that starts right after an ``fclk`` reset ends can be abandoned, which the interface did not allow.
     - minor
     - The interface now allows either outcome in the first four cycles after release, told apart by ``ACCESS_ABANDONED``.
     - ``test=reset_min``
   * - C9
     - The specification still described the back-invalidation with SnpInval to the owner.
     - minor
     - The specification now names SnpFlush to the owner and SnpInval to sharers.
     - ``test=victims``
   * - C10
     - The specification misstated the pipeline model's size, and the pairing of MemWr data with its command was open.
     - minor
     - The model's size is corrected. The memory controller pairs MemWr data by agent and line address and accepts data ahead of its command, as the interface now states.
     - ``test=victims``, ``test=collide``
   * - C11
     - The test plan did not name the SnpFlush cases, and the size table's flop column and the area derivation were inconsistent.
     - minor
     - The SnpFlush cases are named in the test plan; the sums are corrected.
     - ``test=victims``, ``test=collide``

Review of the timing and forward-progress changes
--------------------------------------------------

The changed plan, with the hand-over and the payload reader started from registers and the fixes for C5 to C7, was reviewed again in the same way.
Each finding was checked against the RTL. D1, D5 and D6 were faults of the RTL. D2, D3, D4 and D7 were faults of the text only, because the RTL already handled the case, and D8 and D10 were misstatements of the text. D9 was a gap in the model checking.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Reads to distinct lines with ``mc_cmd_ready`` low for 12 to 24 cycles. A reader kind waited while its own job was in stage 1, and the single holding register closed the direct path from ISSUE, so deferred MemRds left at one per two cycles, the backlog never drained, and the rate stayed at 500 requests per 1,000 cycles.
     - serious
     - The completion and memory kinds leave out of their pick the entry that they can launch, so each launches in consecutive cycles, and their units hold two fetched messages in turn.
     - ``test=workload`` (``mc_cmd_ready`` low for 100 cycles, then 1,000 cycles measured from 200 cycles after the release: 500 before the fix, 615 after, with 613 on the stream before it)
   * - D2
     - A park during a hand-over leaves the chain's head on a link that is not yet written, so a parked request is never replayed.
     - serious
     - No change to the RTL. A pop of a chain's last request empties the chain in the pop cycle, so a park then starts a new chain, and a park in the cycle before the pop writes its link before the head moves. The specification now gives each cycle and the reuse of the popped slot.
     - ``test=collide`` (a RdUnique parked in each reachable cycle around the hand-over, behind one and two parked requests: passes before and after, and fails with an orphaned request when the pop cycle is not seen)
   * - D3
     - The busy check was said to leave out a retiring entry, so a request could take a second entry for a line that is handed over.
     - minor
     - No change to the RTL, which leaves out only an entry that is freed. The specification now says so.
     - ``test=collide`` (request against a retiring transaction and park during a hand-over, offsets swept)
   * - D4
     - A replay enters HEAD and writes row A in the cycle in which ISSUE takes a victim entry, so one write is lost.
     - minor
     - No change to the RTL, which holds a replay as it holds an allocation while the transaction in ISSUE needs a victim entry. The specification now says so.
     - ``test=victims``, ``test=random`` (no directed test of that cycle)
   * - D5
     - The held set is released when the waiting transaction turns to waiting for a victim entry, and a new request can then take the way that it needed.
     - minor
     - The held set is released only when the transaction passes ISSUE, so it stays held while the transaction waits for a victim entry. The pipeline model holds the set through that wait as well. The case cannot be seen at the ports, so the directed test builds it from cycle timing: a later change to the pipeline's timing can let the test pass without building the case.
     - ``test=victims`` (a miss waits for a way, then for a victim entry with the table full, while a later miss to its set waits: the later miss was served 76 cycles ahead of it before the fix, and 50 cycles after it with the fix), ``make model-pipeline-three``
   * - D6
     - The hand-over picks the lowest ready entry, so a high entry can wait as long as lower entries keep retiring with parked requests.
     - minor
     - The pick is round robin, the lowest ready entry above the last hand-over first. The entries above it are a registered mask, and one search over the masked and the whole ready vector replaces the select of the wrap, so the ready vector meets one more AND with a flop and one more OR level. Synthesized alone at the slow corner, the path into the pick register keeps 507 ps of slack against 500 ps before (an estimate without wires, not the sign-off timing).
     - ``test=collide`` (four chains of 14 refused requests on low entries beside one request parked on the entry above them: 43 chain requests completed ahead of it before the fix, and 4 with the fix)
   * - D7
     - The retry kind was not said to leave out its own pick, so a waiting transaction could be fetched twice.
     - minor
     - No change to the RTL. The retry kind is not ready while its pick reads its row or is in stage 1, where the table marks the retry taken. The specification now says so.
     - ``test=victims``, ``test=starve``
   * - D8
     - The depth floor of 42 came from a 69-cycle lifetime, while the workload run measures about 73 and one entry is kept free.
     - minor
     - The floor is now 45 (0.6 x 73 plus the reserved entry), and 46 entries leave a margin of about 2%.
     - ``test=workload`` (613 at 46 entries)
   * - D9
     - The pipeline model has two entries and cannot reach a wait for a victim entry, which needs three.
     - minor
     - The pipeline model also runs with three entries and one parking slot, where a retry for a way reaches the wait for a victim entry. It passes with the set held through that wait, and it needs about 20 minutes, beyond the five-minute budget of ``make model``, so it is a target of its own.
     - ``make model-pipeline-three`` (8,626,525 states in 1,131 s on two threads)
   * - D10
     - The interface said that later requests wait behind a held or parking request, while a request of the other bank can pass, and that a request that waits alone loses at most one cycle, which does not hold behind older requests of its bank.
     - minor
     - The interface now names the same bank, and the latency text covers older requests of the bank.
     - ``test=latency``, ``test=collide`` (request rate by bank)

The ``test=`` entries are runs of the top-level testbench, named by their plusargs.
A later change to the architecture is reviewed the same way, and its cases are added here.

The floorplan change that pairs macro m of bank 0 with macro m of bank 1 was reviewed in the same way, by a reviewer given the requirements and the changed specification, who measured its cases on the placed databases of runs R8 and R9 at SS with the placement estimate and ideal clocks.
The function of the directory is unchanged, since the RTL already selected between macro m of the two banks and the hazard rules are stated per bank.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - On R9 the multiplexers stand in their channels, but the RD registers of the inner pairs and the later stages went to the centre gap, 1,076 nets left the channel of pair 1 against the 150 bits planned, and 863 and 747 nets lay across the innermost macros against 1,224 and 1,080 on R8. The command queue stood up to 90 um west of its pins, on R8 too.
     - serious
     - Open. Run R10 held each pair's 150 RD registers in its channel and the command queue's 600 cells in the centre gap through the timing-driven placement: the nets across the innermost macros fell only to 782 and 608 while those across the next ones rose, and the fclk mean insertion rose from 377.4 to 404.3 ps, so the holds were dropped. Without them, R9's first global route overflowed by 89 against 340 on R8.
     - runs R9 and R10 (``runs/``)
   * - F2
     - One ``rd_bank`` register drove the 512 multiplexers of all four pairs, with a buffer tree from x 30 to 213 um, and limited RD to +93.0 ps against +166.6 ps on R8.
     - moderate
     - Each pair has its own copy of the select register, loaded from the same address bit.
     - ``test=`` bench runs on the changed RTL, run R10
   * - F3
     - The wire from the channels to the centre moved from RD into EC, whose slack from the way registers fell from +221.0 ps to +113.8 ps.
     - moderate
     - No change yet, because EC keeps over 100 ps at placement. The spare seventh cycle that the pipeline keeps for splitting EC is the fallback.
     - run R10's timing after the route
   * - F4
     - The specification gave two cores, 230 x 144 um in its sizes and 239.76 um wide in its floorplan.
     - moderate
     - The sizes section now derives the frozen core once, with the utilization that today's netlist gives on it.
     - the floorplan check (core setting and placed core against the frozen outline)
   * - F5
     - Each pair registers 150 bits, with the state checks, not 142.
     - minor
     - The floorplan section counts 150.
     -
   * - F6
     - Flow comments still spoke of banks standing apart.
     - minor
     - The comments follow the paired row.
     -

Two weaknesses were found by reasoning. A directed test at the ports was then written for each from the specification's rules, and both tests failed on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 32 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A one-bit row B error on a MemRd or a CompEvict sent the messages through the payload reader, but was not counted (``ERR_STATUS`` read 0 and ``CE_COUNT`` stayed), because row B errors counted only for snoop jobs and the owner's MemWr.
     - minor
     - Row B is checked for every completion, memory and snoop job, and row A alone for a retry. Initialization clears row B, so that a row that no transaction wrote reads clean. The direct path is unchanged, and the first snoop stays at 6 cycles. A natural error in a row whose messages leave directly is still not read, because reading it would lengthen the first snoop.
     - ``test=errors``
   * - W2
     - HEAD's early row A write for a request that then parked used up an armed ``INJECT`` on a row that nothing reads, so the replay wrote a clean row and the error was never counted.
     - minor
     - Only the row A write of an allocation, a replay or a victim entry takes ``INJECT``, as the park queue does for parking rows.
     - ``test=errors``

The change that takes the clock gates off the transaction table's address registers was reviewed in the same way, by a reviewer given the requirements and the changed specification, who measured its cases on the hold-stage databases of runs R13 and R14 with the placement estimate.
The reviewer found the function unchanged: a free entry's address is never compared, matched or read out, HEAD never allocates in a cycle that takes a victim entry, every reader masks the unreset flops with the valid bits, and scan shift and capture load as behind the gate.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 32 19

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The free bit is the valid flop, which starts the block's worst setup paths (-140.2 ps on R4). Its 33 multiplexer selects across about 90 x 28 um add about 40 to 60 fF, and a what-if load on R13 cost about 8 ps a fF (30 fF took the worst slack from -133.8 to -220.5 ps).
     - serious
     - Each entry has a kept copy of the valid flop (``load_q``) that drives only its selects.
     - run R16's timing
   * - G2
     - No run shows that the change clears the detailed route's stall, and it adds about 1,100 cells net (1,518 multiplexers against 420 gate and tree cells) and 46 band-wide select nets to the same region.
     - moderate
     - The specification names run R16 as the measurement.
     - run R16
   * - G3
     - The power cost was not stated: about 1.4 mW on the workload, about 2% of R5's 69.6 mW, and about 0.05 points of static drop.
     - minor
     - Stated in the specification's clock gate text.
     -
   * - G4
     - The reason for taking the select from the free bit was lost.
     - minor
     - Restated: an allocate select would put the busy check's result on the tightest path.
     -
   * - G5
     - The cited run R14 had no record.
     - minor
     - ``runs/r14_fourteenth_run.rst``.
     -
   * - G6
     - The size figures leave out the new multiplexers.
     - minor
     - The size table was measured again on commit 12d5c53: the table counts 25,704 cells against 21,891, about three cells for each of the 1,518 multiplexers.
     - ``make cell-count``

The floorplan change that moves the payload and replay macros from the back-to-back joints of the directory row to a column at each side edge of the core (commit 53121eb) was reviewed in the same way, by a reviewer given the requirements and the changed specification, who compared the placed databases of run R18 (joints) and trial R20 (edges), which share one netlist, at SS with the placement estimate.
The reviewer found these paths sound at the edges: payload row A read to the reader's stage 1 (+184.8 ps, R18 +250.8 ps), row B read to stage 1 (+153.3 ps, R18 +221.4 ps), the row A write in HEAD (+83.4 ps), the east replay read into the replay register (+140.4 ps, R18 +216.2 ps), hold into the two-port macros (+37.9 ps), and macro clocks 12.8 to 19.8 ps ahead of the register mean.
The 121 west pins fit below the column, and the 16 chains still start and end there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The payload macros have no M7 straps of their own, and at the edges one rail's nearest core M7 strap lies 4 to 15 um away. OpenROAD's drop analysis on R20's placement, with the macros at signoff's load and bumps assumed 50 um apart, read 3.52% on VDD at macro A and 3.02% on VSS at macro B, against 1.81% and 1.47% on R18.
     - serious
     - The payload macros carry the replay macros' pair of M7 straps, tied to M6 and M8 (commit after 53121eb). With them, R23 read 3.76% and 3.12%, peaking at the park-queue macros in the top corners, and the top straps of G1 took that to 2.19% and 2.34%.
     - signoff's ir check on runs R23 and R24
   * - E2
     - The power grid section still rests on the drop study of R3's layout, with the macros at the joints.
     - moderate
     - The section gives the edge figures of R23 and R24 and the study on R23's final database.
     - signoff's ir check on run R24
   * - E3
     - The change rests on R20's first global route only, and R17 also routed globally without overflow and then stalled in the detailed route. The change also drops the row cut under the payload macros.
     - moderate
     - The specification says that R20's detailed route is the measure still to come. With no macro under the columns, no gap remains to cut.
     - R20's detailed route
   * - E4
     - The columns stand beyond the ends of the directory row, over the 10 um strips beside it, not above the row.
     - minor
     - Reworded.
     -
   * - E5
     - The specification put the command queue both in the centre gap and west of the old column. Its cells' mean x is 17 um on R18 and 32 um on R20, against the pins at 107 to 137 um.
     - minor
     - The floorplan section states that no region holds the queue and where the placer puts it, with review case F1.
     -
   * - E6
     - The west pin limit was a typed 84 um rather than a query.
     - minor
     - ``flow/pins.tcl`` takes it from the placed directory macros.
     - the floorplan check

The change of the top supply straps (M8 at 6.25 um for each rail, M8 and M9 2 um wide, commit 5808462) was reviewed in the same way, by a reviewer given the requirements and the changed specification, who drew the straps and the kit's via arrays in small layouts and ran the kit's DRC deck on them.
The strap widths, the 1.125 um gap between M8 straps of the two rails against the 1 um wide-metal rule, the cut counts for wide wires (175 V7 and 420 V8 cuts at a crossing) and the reach of both rails' M8 straps over every corner macro passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The kit's deck flags every V7 of the M7-to-M8 arrays on the horizontal 2 um M8 straps (V7.M8.AUX.2) and the V6 arrays centred in the 0.544 um M7 straps (V6.M7.AUX.2), which the reviewer took for classes beyond a stock block's.
     - serious as reported
     - No change. On R24's GDS the deck reports 16,722 V7.M8.AUX.2 and 3,151 V6.M7.AUX.2 markers, and signoff's drc check counts both classes among a stock block's (63,226 such markers in all) and passed. R23's grid, with 1.6 um M8 straps at 12.5 um, had the same classes (7,270 and 3,123 markers).
     - signoff drc on run R24
   * - G2
     - The slice takes the whole 3%, so nothing is left for the bump landing (V9 and the pad) or for a chip-level grid. Copies placed 244.08 um apart stand at another phase of the bump array in all but one copy, and those need a chip-level grid in series.
     - serious
     - Open. The specification and the integration notes state the bump positions that the analysis assumes and that a copy at another phase needs a grid of the chip's, whose drop comes out of the 3%. The slice's limit stays at the locked 3%; R24's 2.34% leaves 0.66 points, and a tighter share in the slice's signoff configuration has not been run.
     - README, open items
   * - G3
     - The section gave no bump offset, and said that the bumps sit on M8 and M9 straps, although a bump can land only on M9 and only every second M9 strap of a rail carries one. The corner drop follows the distance to the nearest bump, so another offset gives other figures.
     - moderate
     - The specification and the integration notes give the bump columns and rows that signoff's power sources use, and name M9 alone. The drop at other bump offsets has not been analysed.
     - signoff ir on run R24, at those sources
   * - G4
     - The heavier macro load is 54.44 mW, not 54.5 mW, and the 2.34% and 2.20% of the study were not marked as a study.
     - minor
     - Corrected to 54.4 mW. The table is introduced as the study on R23's database, and signoff's figure on R24 (2.34%, 2.19%) now follows it.
     -
   * - G5
     - The VDD-to-VSS offset of the M8 straps was not stated, and only 3.0 to 3.25 um meets both the spacing rule and the pitch.
     - minor
     - The section gives 3.125 um for M8 and 12.5 um for M9.
     -
   * - G6
     - A wide M9 wire needs at least two V9 cuts from above, which matters at each bump landing.
     - minor
     - The integration notes ask for at least two V9 cuts at each landing.
     -
   * - G7
     - The section still said that the drop with the macro straps had not been repeated on the edge layout, and called R3's study grid "this grid".
     - minor
     - Removed, and R3's study grid is named.
     -

The change that takes every flop's reset from a two-flop synchronized copy of its pin, marks register requests taken during an ``fclk`` reset as void, and leaves ``scan_en`` free in the shift constraints was reviewed in the same way, by a reviewer given the requirements and the changed specification and interface (at commit ef0a608, with the RTL of commit 4747e0f).
The reviewer ran zero-delay simulations of the register port, the register block and the reset synchronizers, and of the command queue, with ``fclk`` at 1.25 ns and ``cfg_clk`` at 10 ns.
A minimum-length ``rst_fclk_n`` with ``cfg_req`` swept from 50 ns before to 50 ns after the fall in 0.25 ns steps left no write in effect, and 648 sweeps of ``rst_uclk_n`` and ``rst_fclk_n`` over a ``uclk`` period lost, repeated or reordered no command.
The minimum-length table was recomputed and held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - A read whose acknowledge was in the ``cfg_clk`` synchronizer when ``rst_cfg_n`` fell was acknowledged at the next ``cfg_clk`` edge with read data 0 and no ``ACCESS_ABANDONED``, because the ``fclk`` copy had already cleared the read data while the ``cfg_clk`` half ran on for two edges.
     - serious
     - Fixed in commit 3a72f9e: ``cfg_ack`` and ``cfg_rdata`` also clear on the level copy of ``rst_cfg_n``, at the first ``cfg_clk`` edge after the pin falls.
     - unit bench ``cfg_port``, the ``cfg_ack`` check (fails on commit 4747e0f)
   * - H2
     - A void write is abandoned and sets ``ACCESS_ABANDONED``, and ``rst_fclk_n`` falls again before its acknowledge reaches ``cfg_clk``. The second reset clears ``ERR_STATUS``, the kept acknowledge then rises with read data 0, and nothing sets ``ACCESS_ABANDONED`` again, so the dropped write looks performed.
     - serious
     - Open. The same happens in the design before this change with any abandoned access. A fix would keep an abandoned flag beside the kept acknowledge and set ``ACCESS_ABANDONED`` again when the port leaves reset with it set.
     - README, open items
   * - H3
     - The interface said that an access not acknowledged when the reset asserted is abandoned, and that a given acknowledge is kept until the master drops ``cfg_req``. An access that the ``fclk`` half completed just before ``rst_fclk_n`` fell was acknowledged with its data during the reset, and a given acknowledge fell only after the release.
     - minor
     - The ``rst_fclk_n`` row now says when the reset takes effect inside, that such an acknowledge can still rise with its data up to three ``cfg_clk`` cycles after the pin falls, and when a given acknowledge falls. The integration notes ask software to repeat a write made around an ``fclk`` reset.
     - unit bench ``cfg_port``, finishing-edge section
   * - H4
     - A write presented to the registers just before ``rst_cfg_n`` took effect is performed, and, with ``cfg_req`` still high after the release, presented and performed again. A write-one-to-clear of ``ERR_STATUS`` can then erase an event that came in between, and a write of ``INJECT`` arms a second injection.
     - minor
     - Open in the design, as before this change. The ``rst_cfg_n`` row now states that such an access may have acted and is presented again.
     - README, open items
   * - H5
     - The Resets section named only ``mc_cmd_valid`` and the void mark as readers of a level copy, said that the crossing synchronizers carry no reset, and said that a ``uclk`` reset clears the output register, all unlike the RTL.
     - minor
     - Corrected to match the RTL.
     - ``make check-resets``
