Model checking
==============

The coherence rules of the slice and the pipeline that applies them are checked in two Murphi models before the RTL is written.
The models are in ``model/`` and are checked with rumur (Debian package ``rumur``).
You run both with ``make model``, which builds each checker with 4 threads, compiles it with ``cc -O2 -mcx16`` and runs it for at most 300 s.
Scratch output goes to ``build/model/``.
The CI does not run the models.

Every run of ``make model`` also checks one variant of each model per rule that the model found necessary.
A variant has one rule switch set to false and must fail with the message listed below, so each check is seen to fail on a known bad input.

Message model
-------------

``model/messages.m`` has three caching agents, the home, two lines and a directory of one way with one sharer pointer.
A second sharer therefore turns Shared and Owned into their coarse forms.
Agents 0 and 1 form coarse group 0 and agent 2 forms group 1.
Because the directory has one way, a read of one line back-invalidates the other.

Every message travels on its own unordered channel between agents, home and memory controller.
The home runs one transaction per line and keeps the requests to a busy line in arrival order.
The agents follow the agent rules of the interface, including the kept copy while a WrBack or Evict is pending.
Any message that a state does not expect stops the run with an error.
The data of a line is tracked as a flag per copy that a write clears in every other copy, which checks the same property as a data value at a fraction of the states.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - At most one agent in E or M, and then no other agent holds the line
     - invariant ``single writer``
   * - Every readable copy is current, and every read returns current data
     - invariant ``every copy holds the latest value``, assertion on data arrival
   * - Memory is current while the directory says so
     - invariant ``memory is current where the directory says so``
   * - An idle line's entry covers every agent that holds the line
     - invariant ``directory covers every holder``
   * - Write data always has a MemWr that names its sender
     - invariant ``write data has its MemWr``
   * - Every state with pending work has a rule that moves it
     - invariant ``pending work can move``

Progress is checked as the last row, not with rumur's liveness property, because the liveness check of ten million states did not finish in 300 s.
The row excludes a stuck state but not a cycle in which one request is passed over forever.
Requests to one line are served in arrival order, so such a cycle needs an unfair home, which the model does not contain.

The run reaches the coarse states, back-invalidation of an OwnedCoarse line, a request waiting behind a back-invalidation, a WrBack crossing SnpShared, an Evict crossing SnpUnique, an Upgrade crossing SnpInval and a WrBack answered with CompStale.
Each of these is a ``cover`` that fails the run if it is never reached.

Pipeline model
--------------

``model/pipeline.m`` runs HEAD, RD, EC, DEC, ISSUE and WR one fclk cycle per rule, with two table entries, two replay slots, a one-request credit buffer, and two one-way sets (line l in set l mod 2) in one bank.
Messages are left out.
A transaction leaves the pipeline at ISSUE and then ends in any later cycle, and a back-invalidation ends the same way.
A request is a read, which needs a way, or a drop (WrBack or Evict), which frees the way on a hit and takes none on a miss.
Directory initialization and register-port reads are left out, since they only take HEAD slots.

HEAD takes, in this order, a replay, a retry, then the oldest new request.
It chooses once per cycle, and a chosen request whose set is in RD to WR, or which meets a WR write of its bank, waits, so that nothing else enters in that cycle.
A new request that parks on a busy line does not wait for these compares.
A new request to the set of a transaction that waits for a way waits at HEAD until that transaction has a way, including while it waits for a victim entry after the way has freed.
An entry keeps its way flops from DEC until it retires and across a hand-over.
DEC takes a victim entry before HEAD counts free entries in the same cycle.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - At most one transaction per line
     - invariant ``no two transactions for one line``
   * - No way held by two entries, no hit on a way held by another entry
     - invariant and assertion
   * - A victim line has no transaction
     - assertion in DEC
   * - A new request never passes a parked request of its line
     - assertion in HEAD
   * - Every parked request belongs to a live entry
     - invariant ``a parked request belongs to a live entry``
   * - Everything can drain from every state
     - liveness ``everything drains``
   * - A waiting retry is passed by at most two operations of its set (one per replay slot)
     - assertion ``retry overtaken too often``

The last check stands for eventual service of the retry, because a livelock would keep passing it without ever stopping the pipeline.
The run reaches a retry behind a way whose entry has a parked request, a replay that wins over that retry, a request parking on a back-invalidation, a request parking as its entry retires, and a back-invalidation with a parked request while the other entry is free and a new request waits.

The allocation rule is kept as written (at least two entries free and more free than transactions that wait, counted from the DEC cycle that retries them to the DEC cycle that passes them).
A victim entry goes to a transaction that does not wait only while more entries are free than transactions that wait.
At two entries the rule lets a new request allocate only into an empty table, and the second entry is taken by victims and replays, which is where the cases above occur.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 10,047,774
     - 206 s
     - No error found
   * - ``messages_no_flush``
     - 8,526
     - 0 s
     - ``write data has its MemWr`` failed
   * - ``messages_early_grant``
     - 16,125
     - 0 s
     - ``single writer`` failed
   * - ``pipeline``
     - 475,065
     - 61 s
     - No error found
   * - ``pipeline_no_reserve``
     - 2,436,493
     - 235 s
     - ``everything drains`` violated
   * - ``pipeline_no_bypass``
     - 1,026
     - 0 s
     - ``a parked request belongs to a live entry`` failed
   * - ``pipeline_no_hold``
     - 404,559
     - 6 s
     - ``retry overtaken too often``
   * - ``pipeline_three``
     - 8,626,525
     - 1,131 s
     - No error found

The pipeline rows are from ``make model-pipeline MODEL_THREADS=2`` and ``make model-pipeline-three MODEL_THREADS=2``, with two threads instead of four.

``make model-pipeline-three`` runs the pipeline model with three entries and one parking slot, and one takeover allowed per waiting retry to match the slot.
At three entries a retry that waited for a way can find the way free but no entry for its victim, which two entries never reach, and the cover ``a retry for a way waits for a victim entry`` fails the run if that case is missing.
Most of the run is the proof of ``everything drains``, after 320 s of exploring the states, and the cover was hit 990,360 times.
It needs about 20 minutes, beyond the five-minute budget of ``make model``, so it is a target of its own with a time-out of 1,800 s, and the CI does not run it.
With the set held only while a transaction waits for the way itself, as before D5 of *Design review of the home agent slice* was fixed, the same size also passed, in 8,305,741 states and 1,066 s.
The message model has not changed since its rows were taken.

Counterexamples
---------------

Each case below is given as a sequence that a testbench can replay.

SnpInval to an owner without a MemWr (fault in the rules, fixed by SnpFlush)
   Agent 1 reads line X and holds it in E.
   Agent 0 sends RdShared, so agent 1 gets SnpShared and the entry becomes Owned(1, 0).
   Agent 0 sends Upgrade, and the slice sends SnpInval to agent 1.
   By the agent rules, agent 1 sends its line to the memory controller, but no MemWr names it.
   The same happens when a coarse invalidation reaches an agent whose WrBack or Evict has completed at the slice while its completion is still in flight.
   That agent answers from its kept copy as an owner and sends data for which no MemWr exists, or sends it twice.
   The smallest fix uses snoop opcode 3 as SnpFlush, which invalidates and sends the line to the memory controller for the MemWr that names the target.
   The slice sends SnpFlush only to the owner of a back-invalidated line, together with that MemWr.
   Every SnpInval then only invalidates, and a pending WrBack's data is sent on CompWrBack whatever snoops arrived meanwhile.
   The model passes with this fix (``FLUSH_SNOOP``).
   The interface's snoop opcodes and agent rules must be changed to match before the RTL is written.

Grant before the invalidations (R1 of the design review)
   Agent 0 reads line X (E), agent 1 sends RdShared (Owned(0, 1)), agent 0 sends Upgrade.
   If CompUpgrade leaves with the SnpInval to agent 1, agent 0 writes while agent 1 still holds the line in S.
   With the rule that the grant waits for every invalidation response, the model passes.

Table hang without the two-free rule (R2 of the design review)
   The directory holds a line in each set.
   A read misses, takes a victim entry and back-invalidates the set's line, and a read of that victim line parks on the back-invalidation.
   When the first read ends, a read of a line in the other set takes the freed entry and misses against a valid line.
   The back-invalidation ends, and its parked read takes over the entry and misses in turn.
   Both entries now hold reads that wait for a victim entry, and no entry is in flight.
   With at least two entries free for every new allocation, the model drains from every state.

Park in the cycle that the entry retires
   A read of line X is in flight and its transaction ends in the cycle in which a second read of X parks on its entry.
   If retirement looks only at the chain as it stood at the start of the cycle, the entry is freed and the parked read is never replayed.
   The rule is that the retiring entry hands over to a request that parks in the same cycle.
   The model passes with it (``PARK_BYPASS``).

New requests parking ahead of a waiting retry (C7 of the design review)
   A request that parks on a busy line does not wait for the set compare, so new requests for the lines of a retrying request's set can park while that retry waits or is in RD to DEC.
   Their replays then keep taking the ways ahead of the retry, and the model finds the retry passed more often than there are replay slots.
   The rule is that HEAD holds every new request to the set of a transaction that waits for a way, from the cycle in which it fails until it has a way, and then the retry is passed at most once per replay slot.
   The model passes with it (``HOLD_WAITING_SET``).

Decisions
---------

These points were not fixed by the interface or the plan and were decided to write the models.

* Write data is matched to its MemWr by transaction index, modeled as a queue per agent and line.
* The memory controller keeps commands to one line in order, and the slice starts a transaction that needs a memory command only while the command queue has room.
* An Upgrade from the owner of an Exclusive entry is unreachable under the agent rules (its row in the transaction table never fires).
* HEAD chooses once per cycle, and a chosen request that waits blocks HEAD for that cycle.
* A request that parks on a busy line does not wait for the set compare, new requests to the set of a transaction that waits for a way wait at HEAD, and a retiring entry hands over to a request that parks in the same cycle.
* An entry keeps its way flops across a hand-over, so the way stays in flight between two transactions of one line.
* A way named by an entry's way flops is neither filled nor chosen as a victim, even when it is invalid.
* DEC allocates a victim entry ahead of HEAD in the same cycle.

What the models leave out
-------------------------

* In the message model, requests enter the home's queue when they are sent, and only agent 2 uses the second line.
  Each agent has one request outstanding in total.
  These cuts brought the run from over 150 million states, unfinished after 900 s, to ten million.
  Because a request cannot stay in the network while later requests for its line are served, the model does not reach R4 of the design review (an Upgrade that arrives after its group bit has been set again), and the rule that serves every Upgrade to a coarse entry as RdUnique is not checked by it.
  R4 is left to the testbench run that the design review names.
* The message model has no snoop or completion credits, so starved channels appear only as late messages.
* In the two-entry pipeline model, a request never waits for a victim entry, because the allocation rule prevents it.
  The three-entry variant reaches that wait, but only with one parking slot and outside ``make model``.
* The pipeline model has one bank, so the request buffer's choice between the oldest requests of two banks is not modeled.
* At two entries at most one transaction waits for a way, so holding the set of every waiting transaction, as the model does, is the same as the slice's single held set.
  At three entries two transactions can wait for ways in different sets, and the model holds both sets while the slice holds one, so the hand-off of the single hold between sets is not checked.
* Directory initialization, register-port reads, errors and the uclk crossing are not modeled.
