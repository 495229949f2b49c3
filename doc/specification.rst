Specification of the home agent slice
=====================================

``ha_slice`` is the home agent for the lines of one DDR5 channel.
Each socket has twelve slices, one for each channel, and each slice keeps coherence for its channel's lines across up to 128 caching agents in all sockets.
The slice keeps a sparse directory of which agents hold each line, orders the requests to each line, and sends snoops, memory commands and completions.
Line data does not pass through it, because the memory controller sends read data straight to the requester and agents forward data to each other.

The slice is one flat block in ASAP7 at 800 MHz, with about 50,000 placed cells and twelve SRAM macros.
It is the unit that the chip places twelve times, and it is closed flat because a partition boundary would cut the busy check, the tightest loop in the design.

What you see at the ports and registers, the message formats, the transaction rules and the outcome of each collision are in *Interface of the home agent slice*, which is normative.
This document explains how the slice meets that interface, and derives its sizes and margins.
Figures that no run has measured yet are marked as planned, with the run that will measure them.

Pipeline
--------

A request is on the mesh pins in cycle 0.
It passes through seven stages, one cycle each, and the slice accepts one request per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - The mesh input register captures the request. It goes on to HEAD in the next cycle, or waits in the request buffer.
   * - 1
     - HEAD
     - Choose one candidate. Compare its line with all valid table entries (busy check), its set with the sets in RD, EC, DEC, ISSUE and WR, and its bank with the bank that WR writes. Park it on a busy line's replay chain, or allocate a table entry and write the entry's address flops. Launch the directory read.
   * - 2
     - RD
     - Read the bank's four macros, select the bank, recompute the check bits of the eight ways, and register the ways with their syndromes.
   * - 3
     - EC
     - Correct the eight ways and compare the eight tags. Find the hit way and the free and victim candidates, and work out for every way the snoops that a hit on it would send.
   * - 4
     - DEC
     - Pick the target way, select the hit entry and its snoops, decide the other messages, and build the new entry and the first snoop job. Select the victim and the other way of the row. Report the directory's errors to the register block.
   * - 5
     - ISSUE
     - Write the way into the entry's flops, encode the row for WR, and put the first snoop into the snoop output register, the memory command into the ``uclk`` queue, or the completion into its output register.
   * - 6
     - WR, OUT
     - Write the 128-bit macro row that holds the way. The first snoop is on the mesh pins.

The stages after HEAD never stall.
All hold-ups are resolved in HEAD, so each later stage is one cycle behind the one before it, and the set and bank compares can rely on fixed positions.

Work is spread over the stages so that the decisions in EC and DEC start from registers.
RD computes the syndromes, whether each stored state is valid as read and with each of its bits corrected, and for each group of eight agents whether ``PRESENT`` marks agents other than the requester in it.
EC works out for every way what DEC needs of a hit on it: whether the requester is its owner or a sharer, whether the hit grants to the owner or walks the holders, and whether a walk from it, with or without the owner, finds anyone.
DEC selects these results and the entry of the hit way from registers, and picks the target way there, so that the table's answer about the ways in flight, which arrives late in EC, only reaches a register.
The walk test reads ``PRESENT`` in RD, two cycles before DEC builds the walk's targets from it, so a write of ``PRESENT`` reaches the test first.
This matters only while requests are in flight, and software writes ``PRESENT`` before it sets the enable bit.

HEAD
~~~~

HEAD chooses among five sources, in this order of priority.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - Order
     - Source
     - Notes
   * - 1
     - Directory initialization
     - After a reset of ``fclk``, 256 cycles that write an Invalid row to the same row of all eight macros. Nothing else enters until it is done.
   * - 2
     - Replay
     - The oldest request parked on an entry that has just retired. It takes over the entry.
   * - 3
     - Retry
     - A transaction that found no usable way, or no free entry for its victim, and kept its entry.
   * - 4
     - Register-port directory read
     - A write of ``DIR_READ``. It reads one way and allocates nothing.
   * - 5
     - New request
     - The request that the request buffer presents, which is the oldest one of its bank (see Request buffer).

Replays go ahead of retries because a retry waits for ways that the replays hold.
The line of a retiring entry stays busy through the hand-over, so its way stays in flight until the last parked request for that line has been served.
If retries went first, a retry that failed every cycle could keep those replays out of HEAD for ever while they hold the ways it needs.
That is a livelock, which a check for deadlock alone does not find.
Retries in turn go ahead of new requests, so that a transaction that already holds an entry is finished before more entries are handed out.

A candidate passes HEAD unless one of these holds:

* its set is in RD, EC, DEC, ISSUE or WR, or WR writes its bank in this cycle, and it is not a new request that parks,
* it is a new request to a busy line and the parking space is full,
* it is a new request to a free line and the victim reserve (below) refuses it an entry,
* it is a new request to the set that is held for a transaction waiting for a way (see Victims and retries).

A new request that parks neither reads nor writes the directory, so the set and bank compares do not hold it.
A candidate that is held by the set or bank compare waits one cycle, and HEAD issues nothing in that cycle.
A new request that is refused stays in the request buffer, which presents it again in the next cycle unless the rule below lets the other bank go first.

The busy check and the allocation are in one stage.
HEAD compares the new request's line with the address flops of all valid entries, and on a match appends the request to that entry's replay chain.
Otherwise it allocates an entry and writes its address flops at the end of the cycle, so the request in the next cycle already sees them.
This loop of a ``TABLE_DEPTH``-way, 33-bit compare, a priority pick and the write of one entry is the tightest path in the slice.

The set compare covers RD to WR for two reasons.
A macro row holds two ways and the fakeram has no write mask, so WR writes back the partner way as read in RD, and a second transaction on the same set would overwrite it with a stale copy.
The set compare also hides the victim line from HEAD until DEC has written the victim's address into its back-invalidation entry (see Victims and retries), since the victim lies in the same set.

HEAD launches the read from its register in each cycle in which WR does not write that bank.
A read whose candidate does not enter is dropped in RD, so neither the busy check nor the compares stand in front of the macro pins.
Payload row A is written the same way, before the busy check settles, so a request that parks leaves a write in the row of a free entry, which that entry's next allocation overwrites.
That write does not use up an armed ``INJECT``, which is taken only by the row A write of an allocation, a replay or a victim entry.

Request buffer
~~~~~~~~~~~~~~

The request buffer holds the requests that HEAD has not yet taken, up to eight, in eight clock-gated slots.
Each request that arrives is written into a free slot, whether or not HEAD takes it in that cycle, so that the late take decision stays off the clock gate enables.
An age matrix records which of the waiting requests arrived first.
For each bank a front register holds a copy of the oldest waiting request of that bank, and is refilled from the next one of that bank when HEAD takes it.

The buffer presents one request to HEAD in each cycle.
When no request waits, it presents the request in the mesh input register, which then enters HEAD in cycle 1.
Otherwise it presents one of the two front registers, chosen in the previous cycle and held in a register, so that the busy check starts from flops through a single three-way selector.
With both front registers full, the choice is the older one, unless the ISSUE stage holds a transaction of its bank.
That transaction is in WR in the next cycle and may write the bank, so the other bank's front goes first.
Requests of one bank, and therefore requests for one line, enter HEAD in the order in which they arrived.
A request can enter ahead of older requests of the other bank.
The choice looks at the ISSUE stage alone, so a request is also passed when the transaction in ISSUE writes no row in the end, which loses no cycle.

Directory write and bank timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

WR writes the row once, five cycles after HEAD, with the state that the line will have when its transaction ends.
Later requests to the line wait behind the transaction, so nothing can see the early state.
The write has priority over a HEAD read of the same bank.

The distance of five cycles is odd, so a stream that alternates banks does not meet a write in its own bank and enters at one request per cycle.
With the write four cycles after HEAD, such a stream met its own write every fifth request and entered at 0.8 per cycle.
A HEAD cycle that writes no row (a register-port read, a refused request, a replay of a request that misses, or a set conflict) shifts the stream against the writes.
In strict arrival order the stream could then meet a write in its own bank in every third cycle and stay at two requests in three cycles until the buffer emptied.
The request buffer therefore lets the other bank's oldest request go first in such a cycle (see Request buffer).
A stream that alternates banks then enters at one request per cycle while requests of both banks wait, and a request that waits alone can lose one cycle to a write in its bank.
A stream in one bank enters at one request every two cycles, because each request reads and writes the same single-port bank.
Requests to one set enter six cycles apart.

Cycle 0 to the first snoop on the pins is six cycles, and the memory command enters the ``uclk`` queue in cycle 5.
The requirement allows seven cycles.
The spare cycle is held for splitting EC into two stages, which has not been needed because RD computes the syndromes and DEC selects the hit entry from registered ways.
``FIGURE first_snoop_cycles`` from ``test=latency`` measures the latency.

Issue
~~~~~

ISSUE hands the first message of a transaction to its output unit in the same cycle if the unit can take it.
Otherwise the message is marked pending in the transaction's entry, and the payload reader fetches it later (see Message paths).
The reader takes pending messages round robin over the entries, so the messages of different transactions on one channel do not leave in the order in which the transactions reached ISSUE.

The completion unit and the memory command unit each hold up to two fetched messages in two holding registers, which are loaded and sent in turn.
A message from ISSUE takes its unit whenever both registers are empty, no fetched message is being loaded, and the unit holds a credit or, for the memory queue, a free word.
A new message can therefore overtake pending ones, but only until the reader has fetched the next of them, because a fetched message closes the direct path until it has been sent.
The reader fetches one message per cycle for each unit, so a backlog that built up while ``mc_cmd_ready`` was low or credits were short drains faster than new messages arrive, and the direct path opens again.

The snoop engine holds one job at a time and sends one snoop per cycle while it holds a credit.
For a pending job, the snoop sequencer reads the transaction's payload row B, decodes it again and walks its pointers, or walks the agents of its coarse groups that ``PRESENT`` marks present.
A new job from ISSUE and the jobs pending in the table take the free engine in turn:

* A turn flag is set when a new job takes the engine while a snoop job is pending, and it is cleared when the reader launches a pending snoop job.
* A new job takes the engine in ISSUE if the engine is idle, the reader is not bringing a snoop job to it, and either no snoop job is pending or the turn flag is clear. Otherwise the new job is marked pending.
* The reader launches a pending snoop job when the engine is idle and no new job takes it in that cycle, unless a completion or memory job goes first. The job reaches the engine three cycles after its launch.

While snoop jobs are pending and a new one reaches ISSUE in every cycle, the snoops of new and pending jobs therefore leave alternately.
A new job can thus send its snoops before a job that reached ISSUE earlier and is still pending, such as a SnpUnique grant that waited for its invalidations.

A grant that must follow invalidations (the MemRd, the SnpUnique to the owner, or the CompUpgrade) joins its channel only after the transaction's response counter reaches zero.
A transaction that is waiting for responses therefore does not hold up other transactions on that channel.

Responses
~~~~~~~~~

``mesh_rsp`` is registered in IN and corrected with the (32,26) code in the next cycle.
Its index selects the table entry, whose response counter counts down, or whose acknowledge flag is cleared.
A response that arrives while the slice has not been enabled since an ``fclk`` reset is discarded and counted.

Transaction table
-----------------

The table has ``TABLE_DEPTH`` entries.
The requirement accepts 32 to 48, and the throughput goal below raises the floor to 45 by Little's law.
Measured on the workload run, 44 entries give 585 requests per 1,000 cycles and 46 give 612, because the victim reserve keeps one entry free and an entry lives about 73 cycles, so ``TABLE_DEPTH`` is 46 (run D1 in ``runs/``).

Each entry is held in flops.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Field
     - Bits
     - Use
   * - Valid, kind
     - 2
     - the entry is in use, and whether it serves a request or a back-invalidation
   * - Line address
     - 33
     - compared with every new request in HEAD
   * - Way
     - 3
     - written in DEC, so that victim choice can skip the ways in flight
   * - Response counter
     - 8
     - snoop responses still expected, up to 128 for the back-invalidation of a line that every agent holds
   * - Message flags
     - 5
     - snoops, memory command, completion or grant pending, acknowledge expected
   * - Retry flags
     - 2
     - waiting for a way, waiting for a victim entry
   * - Replay chain
     - 13
     - head and tail slot in the parking space, chain not empty

The request's other fields go to payload row A, and the directory entry that the transaction read goes to payload row B.
An entry's address register loads only while the entry is free.

Lifetime and hand-over
~~~~~~~~~~~~~~~~~~~~~~

An entry retires when the messages that it needs have left, all snoop responses have arrived and, for a read or an Upgrade, the requester's acknowledge has arrived.
If its replay chain is empty, the entry is freed.
Otherwise the oldest parked request takes it over and enters HEAD as a replay, and the line stays busy throughout, so requests to one line are served in the order in which they arrived.
The busy check leaves out an entry that is freed in the same cycle, which is an entry that retires with an empty chain.
An entry that retires with requests parked stays in the check, because its line stays busy through the hand-over.
A request for the line of a freed entry then allocates a new entry and reads a directory row that already holds the retiring transaction's final state, which gives the outcome that the interface states: it is served after that transaction.

The hand-over takes three cycles, because the pick of the entry and the correction of the replay row each get a cycle of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Hand-over
   * - r
     - The entry retires with requests parked on it. One such entry is picked into a register, round robin: the lowest ready entry above the one handed over last, else the lowest ready entry.
   * - r + 1
     - The hand-over starts if no replay is being read or waits for HEAD. The entry's line address and the head of its chain are read through the registered pick, and the replay macro reads the head slot.
   * - r + 2
     - The row is corrected into the replay register.
   * - r + 3
     - The replay is offered to HEAD.

A replay therefore reaches HEAD two cycles later than a hand-over in the retiring cycle would allow, and a new hand-over can start every third cycle at most.
Because the entry stays busy, the extra cycles change no outcome, only the latency of a request that waited on a busy line.

The round-robin pick keeps a high entry from waiting while lower entries keep retiring with requests parked.
Entries whose chains refill within one round of hand-overs would otherwise be served again and again ahead of it.
The entries above the last hand-over are kept as a mask in a register, written from the registered pick.
One lowest-entry search runs over the ready vector masked by it, placed below the whole ready vector, and the two halves of its result are ORed into the pick register.
The ready vector therefore meets only an AND with a flop ahead of the search, which is one level deeper for twice the width, and no select waits for an OR of the upper entries.

Replay chains
~~~~~~~~~~~~~

The parking space holds 64 requests in the two replay macros.
Each slot has a 6-bit link to the next slot in its chain, and free slots form a list of their own.
A parked request keeps everything but its line address, which is the line of the entry it waits on.
Before a replay reaches HEAD, its row is read from the replay macro and corrected into the replay register, so no decoder stands between the macro and HEAD or payload row A.

A park sets the chain's tail and, on an empty chain, its head in the cycle in which it happens, and writes the link from the old tail one cycle later.
A hand-over likewise moves the chain's head one cycle after the pop, from the replay register, but only when the popped slot was not the chain's tail.
A pop that takes the last request empties the chain in the pop cycle, so a park on that entry in the same cycle or later starts a new chain and sets the head itself.
Neither delay is visible, for these reasons:

* A park in the cycle before the pop has already moved the tail, so the pop does not take the chain for a single request, and the link from the popped slot is written at the end of the pop cycle, in time for the head move.
* A park in the pop cycle or the next links from a tail that is not the popped slot, or starts a new chain.
* No park happens in the two cycles after that, while the replay is corrected and offered, because HEAD takes the replay first.
* The next hand-over of the entry starts only after its replay has passed ISSUE, long after the head has moved.

The popped slot is free from the cycle after the pop, and a park may take it then.
Its row was read in the pop cycle and its link is read by the head move in the next cycle, while a new link from it is written three cycles after the pop at the earliest, so neither read sees the new use.
The busy check's one-hot match selects the entry to park on, so no index is encoded and decoded on that path.
An error in a parking row is counted, and logged, in the cycle after the replay enters HEAD.

Victims and retries
~~~~~~~~~~~~~~~~~~~

A read or Upgrade that misses in a full set needs a victim.
EC picks the first invalid or uncorrectable way, else the lowest valid way whose line has no transaction in flight, skipping the ways that entries of the same bank and set hold in their way flops.
ISSUE then allocates a second entry for the victim's back-invalidation, taking the highest free entry while HEAD takes the lowest; HEAD allocates nothing and takes no replay in a cycle in which the transaction in ISSUE needs a victim entry, because both write through the row A port. Parks and retries still proceed, since they write no row A.
That entry's address flops hold the victim's line and its payload row B holds the victim's directory entry, so the victim line is busy from the next cycle until its back-invalidation ends.

A transaction that finds all eight ways in flight, or finds no free entry for its victim, keeps its entry and is retried.
A transaction waiting for a way is offered to HEAD again after any entry retires, and one waiting for a victim entry after any entry is freed.
In both cases the payload reader fetches the retries round robin over the entries.

A transaction waits from the ISSUE cycle in which it is retried until the ISSUE cycle in which it passes, and the table counts such transactions.
HEAD gives a new request an entry only while at least two entries are free and more entries are free than transactions that wait.
In ISSUE, a transaction that waits takes any free entry for its victim.
Any other transaction, such as a new request or a replay that misses in a full set, takes one only while more entries are free than transactions that wait, and otherwise starts to wait itself.
A freed entry is therefore kept for the transactions that wait, and because their retries are fetched round robin, each of them gets one within as many freed entries as there are waiting transactions.
A retry enters HEAD four cycles before it reaches ISSUE, and the stages in between never stall, so a four-stage shift register of the retries that HEAD took tells whether the transaction in ISSUE waits.

The count of free entries is one cycle late, so an entry freed in the previous cycle is not yet counted as free, while an entry taken in the previous cycle by HEAD or by ISSUE is already taken off.
Two free entries are seen at once from the free flags.

The two-free condition is needed because a replay inherits an entry and may then need a victim entry too.
Without it, all entries could end up holding a transaction that waits for a victim entry, and nothing could retire.
The pipeline model checks the two-free condition: without it the table hangs (see Verification). At the model's two entries no transaction ever waits for a victim entry, so only its three-entry variant exercises the count.

A transaction that waits for a way can be overtaken for ever if new requests keep parking on the busy lines of its set, because each hand-over keeps the line's way in flight.
HEAD therefore holds every new request to the set of one transaction that waits for a way, busy line or not, until that transaction passes ISSUE.
A transaction that finds a way but no entry for its victim keeps the hold while it waits for the entry, because a new miss to the set could otherwise take that way as its own victim.
The held set and the transaction's index are registers beside the table, loaded from ISSUE when a transaction starts to wait for a way and no set is held, so the check is a 9-bit compare against a register.
The busy lines of the set then drain, since their parked requests are finite, and the transaction finds a way when one of them retires.
When transactions in several sets wait for ways, the one that next fails in ISSUE after the set is released takes the hold, and the round-robin retries give each of them its turn.
New requests behind a held request wait too.

Message paths
~~~~~~~~~~~~~

The first message of a transaction leaves from ISSUE by a fast path that uses the request's fields from the pipeline registers.
Every later message (the rest of a snoop walk, the grant after the invalidations, a memory command or completion that found its unit busy) is deferred.
Each entry then holds a job state, and a payload reader fetches row A, row B and the line address for one job per cycle, in the order completion, memory command, snoop, retry, round robin over the entries within each kind.
Each kind looks for its next entry above the one it served last and from the bottom of the table at the same time, and the chosen entry is selected one-hot, so that the table reads out its line address and job state without decoding an index.
The event counters of the register block compute each step ahead from their own value, so that a late event only selects the step.
A transaction whose payload row took an error injected through ``INJECT`` sends its first messages through the payload reader too, so that the error is read back, corrected and counted.
The snoop engine works on one 128-bit target mask, lowest agent first, one snoop per cycle while a credit is held; it searches the held job's and the offered job's masks in parallel and selects afterwards.
It also decides for each of the two jobs apart whether targets are left, so that the late acceptance of an offer from ISSUE only selects, and a job loaded by the reader, which only arrives at an idle engine in a cycle without an offer, is taken ahead of both.
The snoop to the owner of a victim carries SnpFlush, chosen per target; every other target of the job gets the job's opcode.
A grant waits until the walk is done and the transaction's response count is zero.

The reader works in three stages.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Launch
     - Choose the kind and its entry, and read both payload rows.
   * - Stage 1
     - Mark the job taken in the table, read the line address and the job's details there through the registered one-hot select, correct both rows, and load a completion, a memory command or the retry register.
   * - Stage 2
     - Build the snoop targets from the corrected row B and load the snoop engine.

A completion, memory or snoop job leaves the table only through the reader, so each of these kinds picks its entry one cycle ahead, leaving out the entry that its own stage 1 takes in that cycle.
A job is therefore launched at the earliest in the cycle after it becomes pending.
The table marks a job taken only in stage 1, so the completion and memory kinds also leave out of their pick the entry that they can launch in that cycle, whenever the kind is ready.
Each of these two kinds can then launch in consecutive cycles without taking one job twice, and its unit accepts the launch while the message in stage 1 leaves one of its two holding registers free.
The snoop kind waits while its own job is in stage 1 or stage 2, because the engine holds one job.
A retry can lose its readiness when the last free entry is taken, so the retry kind picks in the cycle itself and reads its row in the next cycle, in which no other kind launches.
The retry kind is not ready while its pick reads its row, while it is in stage 1, or while the retry register is full, and stage 1 marks the retry taken, so a waiting transaction is fetched once for each retry.
The register-full condition alone already excludes a second fetch, because an entry's taken mark is set and cleared at the same edges as the register holds it, so the mutation tests cannot catch a fault in that mark (run M4).
The hand-over has an address read port of its own, so the reader never waits for it.
Payload row errors are counted, and logged, in the cycle after stage 1.
Both rows are checked for every completion, memory and snoop job, whether or not its message uses row B, and row A alone for a retry, because a transaction that is retried writes no row B.

Directory writes
~~~~~~~~~~~~~~~~

WR writes the macro row only when the transaction has a target way.
The other way of the row is written back from its corrected value, which scrubs a corrected error, or as Invalid if it was uncorrectable.
Each entry keeps its way in its flops whenever its line is in the directory, whether or not it writes the row.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Use
     - Macro
     - Count
     - Organization
   * - Directory
     - ``fakeram_256x128``, single port
     - 8
     - Two banks of four macros, chosen by line address bit 0. Row r holds set r (address bits 8:1). Macro m of a bank holds ways 2m and 2m+1, each a 64-bit code word.
   * - Transaction payload
     - ``fakeregfile_64x64``, two port
     - 2
     - One row per table entry. Macro A holds the request's bits 38:0 with their 7 check bits in bits 45:0. Macro B holds the 64-bit directory entry that the transaction read, still encoded.
   * - Replay queue
     - ``fakeregfile_32x46``, two port
     - 2
     - 32 parking slots each, 64 in all. A row holds a request's bits 38:0 and 7 check bits.

The directory tracks 4,096 lines (2 banks, 256 sets, 8 ways).
An entry holds a 24-bit tag (line address bits 32:9), the state, an owner pointer, a count of sharer pointers, and 21 bits that hold three sharer pointers or, after overflow, a 16-bit vector with one bit for each group of eight agents.
The field layout is in *Interface of the home agent slice*, section Error protection.

The fakeram write has no mask, so WR writes the whole 128-bit row, with the partner way as read in RD.
Initialization writes zeros, which is the code word of an Invalid entry.
It also writes zeros to every row of payload macro B, because a miss that takes a victim entry writes its row B into the victim's entry, and its own memory command can then fetch a row that no transaction has written.
The kit's behavioural model of the fakeram ORs a write into the old contents, and its two-port models have ports that differ from the LEF, so the project writes its own macro models for simulation.
The kit gives each macro one typical timing view, so timing figures through the macros are estimates, and signoff derates those instances by 10%.

All macros are disabled while ``scan_en`` is high, so that shifting neither writes it nor toggles its outputs.

Error protection
~~~~~~~~~~~~~~~~

Directory entries, payload rows, parking rows and responses carry Hsiao SEC-DED codes.
A Hsiao code has distinct odd-weight columns in its parity-check matrix, which gives a minimum distance of four, and it takes the lightest columns first to keep the matrix sparse, as set out in *A Universal, Low-Delay, SEC-DEC-TAEC Code for State Register Protection*, section II.C (Hsiao code).

All the matrices are built the same way.
The check bits take the columns of weight one.
Data bit i takes the i-th column of weight three, then of weight five, then of weight seven, each weight in ascending order of the column read as a binary number with check bit 0 as its least significant bit.
Check bit j is the exclusive OR of the data bits whose column has bit j set, and the code word places the check bits above the data bits.
A nonzero syndrome equal to a column is corrected, and any other nonzero syndrome is uncorrectable.

The (64,57) and (32,26) codes use all odd-weight columns, so each check bit covers the same number of data bits.
The (46,39) code takes all 35 columns of weight three and the first four of weight five, so its check bits cover 15 to 19 data bits.
This departs from the balanced rows that the reference recommends, but 18 and 19 inputs need the same five levels of two-input XOR, so the decoder is no slower.

The equations below were generated by ``scripts/hsiao_table.py`` from the construction above.
Run the script to regenerate them, and run it with ``--check`` on this document to confirm that they are unchanged.

.. Generated by scripts/hsiao_table.py. Run it again rather than edit these tables.

.. list-table:: Directory entry and payload row B, (64,57)
   :header-rows: 1
   :widths: 12 76 12

   * - Check bit
     - Data bits
     - Count
   * - 0 (code bit 57)
     - 0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30, 35, 36, 37, 38, 39, 41, 42, 43, 44, 46, 47, 48, 50, 51, 53, 56
     - 31
   * - 1 (code bit 58)
     - 0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31, 35, 36, 37, 38, 40, 41, 42, 43, 45, 46, 47, 49, 50, 52, 54, 56
     - 31
   * - 2 (code bit 59)
     - 0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28, 32, 35, 36, 37, 39, 40, 41, 42, 44, 45, 46, 48, 49, 51, 52, 55, 56
     - 31
   * - 3 (code bit 60)
     - 1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29, 33, 35, 36, 38, 39, 40, 41, 43, 44, 45, 47, 48, 49, 53, 54, 55, 56
     - 31
   * - 4 (code bit 61)
     - 4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29, 34, 35, 37, 38, 39, 40, 42, 43, 44, 45, 50, 51, 52, 53, 54, 55, 56
     - 31
   * - 5 (code bit 62)
     - 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 36, 37, 38, 39, 40, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56
     - 31
   * - 6 (code bit 63)
     - 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56
     - 31

.. list-table:: Payload row A and parking row, (46,39)
   :header-rows: 1
   :widths: 12 76 12

   * - Check bit
     - Data bits
     - Count
   * - 0 (code bit 39)
     - 0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30, 35, 36, 37, 38
     - 19
   * - 1 (code bit 40)
     - 0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31, 35, 36, 37, 38
     - 19
   * - 2 (code bit 41)
     - 0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28, 32, 35, 36, 37
     - 18
   * - 3 (code bit 42)
     - 1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29, 33, 35, 36, 38
     - 18
   * - 4 (code bit 43)
     - 4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29, 34, 35, 37, 38
     - 18
   * - 5 (code bit 44)
     - 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 36, 37, 38
     - 18
   * - 6 (code bit 45)
     - 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34
     - 15

.. list-table:: Response, (32,26)
   :header-rows: 1
   :widths: 12 76 12

   * - Check bit
     - Data bits
     - Count
   * - 0 (code bit 26)
     - 0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23, 24
     - 15
   * - 1 (code bit 27)
     - 0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23, 25
     - 15
   * - 2 (code bit 28)
     - 0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22, 24, 25
     - 15
   * - 3 (code bit 29)
     - 1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23, 24, 25
     - 15
   * - 4 (code bit 30)
     - 4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23, 24, 25
     - 15
   * - 5 (code bit 31)
     - 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23, 24, 25
     - 15

Syndrome bit j is check bit j of the stored word XOR the same equation over the stored data bits.
The (64,57) and (32,26) codes take every odd-weight column, so every syndrome of odd weight is a column, and their decoders tell a correctable error by the parity of the code word.

The directory's XOR trees are split from the corrections.
RD recomputes the check bits of the eight ways behind the bank multiplexer and registers the syndromes beside the ways, and EC corrects each way from its registered syndrome.
The snoop sequencer runs a whole decoder of its own on payload row B.
The errors that EC finds reach the register block from registers, so a directory error is counted and logged at the end of DEC, one cycle after EC.
When several ways are in error, the log names the lowest one whose syndrome is not zero or whose stored state is not valid.

Protocol
--------

The directory states, the requests, snoops, completions and memory commands, and the full table of transitions are in *Interface of the home agent slice*, sections Directory states and Transactions.
In short, a line is Invalid, Exclusive to one owner, Shared by sharers, or Owned by an owner that may hold dirty data alongside sharers.
The Shared and Owned states have coarse forms, entered when a fourth sharer overflows the three pointers.
The decisions below are the ones that the slice's structure forced, and each closes a failing case from the design review.

SnpShared leaves the owner Owned
  A RdShared to an Exclusive line snoops the owner, which may be in E or M, and only its response tells which.
  The directory is written once, in WR, before that response returns, so it cannot wait for it.
  A SnpShared therefore always leaves the owner as the Owned holder, which may be clean.
  Its later Evict is legal and leaves the sharers Shared.
  The cost is that a clean owner, rather than memory, supplies later readers.

Grants follow invalidations
  Where a request must invalidate other holders, the message that grants data or ownership (the MemRd, the SnpUnique to the owner, or the CompUpgrade) leaves only after every invalidation response is in.
  Without this, a RdUnique to a coarse line could hand unique data to the requester while the last of up to 127 SnpInval messages was still queued, and two agents would hold the line at once.

A true Upgrade for the owner of a coarse entry
  The owner pointer stays exact in OwnedCoarse, and memory may be stale there.
  An Upgrade from the owner of an Owned or OwnedCoarse entry is therefore a true Upgrade, answered by CompUpgrade after the invalidations.
  Serving it as RdUnique would read memory and give the owner stale data.

Other Upgrades served as RdUnique
  An Upgrade from an agent that the entry does not list, and every Upgrade to a SharedCoarse entry, is served as RdUnique, so the requester receives data.
  A group bit cannot show that the requester still holds the line, since another agent of the group may have set it again after the requester was invalidated.
  The same rule settles an Upgrade that crosses an invalidation.

Back-invalidation flushes the owner
  A victim's sharers get SnpInval, and its owner, where it has one, gets SnpFlush together with a MemWr that names it.
  The directory cannot tell E from M, so the owner always sends its line to the memory controller, clean or dirty.
  A plain SnpInval never moves data, so an owner that is invalidated for an Upgrade hands its possibly dirty data to the upgrading sharer, which already holds it.
  The memory controller keeps commands to one line in order, so a later MemRd of the victim line returns the written data.

CompError for requests that break the rules
  A reserved opcode, or a RdShared or RdUnique from an agent that the entry already lists, is refused with CompError.
  The directory is left as it was, because serving such a request would list one agent twice, and ``PROTOCOL`` is set for software.

The protocol is model-checked before its RTL is written (see Verification).
The decisions taken while writing the models, and each counterexample, are recorded in *Model checking*, and each counterexample also becomes a testbench case.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Clock
     - Source
     - Period
     - Relation
   * - ``fclk``
     - socket fabric distribution
     - 1.25 ns
     - main clock, all mesh ports
   * - ``uclk``
     - memory controller, DDR5-5600 clock divided by 4
     - 1.4286 ns
     - asynchronous, ``mc_`` ports
   * - ``cfg_clk``
     - management network
     - 10 ns
     - asynchronous, register port
   * - ``scan_clk``
     - tester
     - 10 ns
     - scan shift only

``uclk`` arrives as a clock port from the memory controller, already divided, so the slice holds no divider and times the ``mc_`` port against the same clock that the controller uses.

Modes
~~~~~

Each of the three functional trees has a multiplexer at its root, behind the ``clock_mux`` wrapper, selected by ``scan_mode``.
In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0.
In the ``shift`` mode both are 1, and all three trees run from ``scan_clk``.
The crossings and the chain hops between trees are then paths within one clock, and their hold is timed.
The ``shift`` constraints hold ``scan_mode`` at 1 and leave ``scan_en`` free, timed as a tester input like the other ports.
Holding ``scan_en`` at 1 would leave untimed every flop behind a clock gate (the request slots and front registers of the mesh input and the command-queue words), because the timing analysis passes no clock edge through a clock gate whose test enable is held at 1.
The kit's scan flop keeps checks on both its functional and its scan input whatever ``scan_en`` is, so both are timed on ``scan_clk``, which also covers capture cycles.
The tester holds the three resets released in ``shift``, so the reset synchronizers take no release edge in that mode.

Crossings
~~~~~~~~~

There are four crossings.
Each is bounded by ``set_max_delay -ignore_clock_latency`` of 1.25 ns with ``set_false_path -hold`` in the ``func`` mode, and not by clock groups.
Synchronizers are two flops behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Crossing
     - Direction
     - Structure
   * - Memory command queue
     - ``fclk`` to ``uclk``, pointer back
     - Eight 64-bit words in ``fclk`` flops. The 4-bit write pointer crosses in Gray code to ``uclk``, and the read pointer crosses back in Gray code to ``fclk``. The ``uclk`` side reads the word at its read pointer into the output register.
   * - Register request
     - ``cfg_clk`` to ``fclk``
     - Four-phase handshake. ``cfg_req`` is synchronized, and ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held by the requester while it is high. The ``cfg_clk`` half registers them, with the request's void mark, at the edge at which it takes the request.
   * - Acknowledge and read data
     - ``fclk`` to ``cfg_clk``
     - The acknowledge level is synchronized, and the read data is held while it is high.
   * - Interrupt
     - ``fclk`` to ``cfg_clk``
     - The error level is synchronized into the ``cfg_irq`` output register.

The bound of 1.25 ns is one ``fclk`` period, the shortest time between two steps of either Gray pointer, so a capture cannot mix two steps.
A queue word is written at the same edge as the pointer step that publishes it, and the pointer needs at least two ``uclk`` edges to reach the read side, so the word has settled long before it is read.
The held buses of the register port are stable for at least two cycles of the receiving clock before they are used.

The reset copies (``rst_fclk_n`` into ``uclk`` and ``cfg_clk``, and ``rst_cfg_n`` into ``fclk``) enter synchronizers of their own.

Resets
~~~~~~

Each reset pin may be asserted and released at any time.
It reaches the logic of each clock through a two-flop synchronizer on that clock, bypassed in ``scan_mode``, and every flop takes this registered copy.
A reset therefore reaches all flops of a clock at one edge, within three cycles of that clock after the pin falls, and leaves them at the second edge after the pin rises.
A reset that reached some flops at one edge and the rest at the next would leave the state that it keeps inconsistent, such as a queue pointer advanced without its word, or an acknowledge with only part of its read data.
All flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one.

The outputs that signal a transfer must stop at once, and take a level copy as well, from a synchronizer that uses the kit's flop with an asynchronous clear and so asserts at once.
``mc_cmd_valid`` clears at the first ``uclk`` edge after ``rst_uclk_n`` or ``rst_fclk_n`` falls, ``mesh_snp_valid``, ``mesh_cmp_valid`` and ``mesh_req_credit`` at the first ``fclk`` edge after ``rst_fclk_n`` falls, and ``cfg_ack`` and ``cfg_rdata`` at the first ``cfg_clk`` edge after ``rst_cfg_n`` falls.
The ``cfg_clk`` half of the register port also registers the level of ``rst_fclk_n`` once, to mark the requests that it takes during an ``fclk`` reset (see below).
No other flop reads a level copy, and only flops that it clears read these outputs.
``make check-resets`` checks this on the RTL.
The synchronizers on the crossings are cleared by the registered copy of their own clock's reset, both stages together, and the minimum lengths below allow for the cycles that they then take to pass the other side's state again.

Each reset acts alone as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``rst_fclk_n``
     - The table, the parking space, the pipeline, the request buffer, the credit counters and all registers, then the directory by initialization. The ``uclk`` side of the command queue through its synchronized copy.
     - Nothing in the slice. A register access in progress is completed without effect after the reset.
   * - ``rst_uclk_n``
     - ``mc_cmd_valid``, so the port is idle. The word in the output register is kept and sent again after the release.
     - The queue words, both pointers and the write-pointer synchronizer, so queued commands resume in order.
   * - ``rst_cfg_n``
     - The ``cfg_clk`` half of the register port, and through a synchronized copy the ``fclk`` half, which cancels a queued access and drops its acknowledge.
     - All registers, since they are in the ``fclk`` domain.

Each minimum length is chosen so that the reset is complete when the pin is released.
By then the flops that the reset controls hold their reset values, and the synchronizers that carry state out of those flops hold the new values.
The lengths count cycles of running clocks, so the clocks that a reset reaches must run while it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Reset
     - Longest chain after assertion
     - Needed
     - Minimum
   * - ``rst_fclk_n``
     - The ``cfg_clk`` level copy is registered at the first ``cfg_clk`` edge (10 ns). A request that the ``cfg_clk`` half takes at that edge is not marked, and reaches the ``fclk`` half before the ``fclk`` half leaves reset only if the reset lasts one more ``fclk`` cycle (1.25 ns). In parallel, the ``uclk`` copy clears the ``uclk`` side within three ``uclk`` cycles (4.29 ns), the cleared read pointer then passes the ``fclk`` side's synchronizer in three ``fclk`` edges (3.75 ns), and the ``fclk`` flops clear within three cycles.
     - 11.25 ns
     - 16 ``fclk`` cycles, 20 ns, and one ``cfg_clk`` period plus 1.25 ns if that is longer
   * - ``rst_uclk_n``
     - ``mc_cmd_valid`` clears at the first ``uclk`` edge through the level copy, and the queue stops loading its output register within three ``uclk`` cycles through the registered copy. No crossing has to flush, since the pointers are kept.
     - 3 ``uclk`` cycles, 4.29 ns
     - 8 ``uclk`` cycles, 11.4 ns
   * - ``rst_cfg_n``
     - The ``cfg_clk`` half, with its acknowledge synchronizer, clears within three ``cfg_clk`` cycles (30 ns). The ``fclk`` copy drops the acknowledge earlier, within three ``fclk`` cycles (3.75 ns).
     - 30 ns
     - 4 ``cfg_clk`` cycles, 40 ns

The ``rst_fclk_n`` minimum leaves 8.75 ns of margin at 100 MHz on ``cfg_clk``, and its 20 ns hold with a ``uclk`` period of up to 4 ns (250 MHz) and a ``cfg_clk`` period of up to 18.75 ns. A slower ``cfg_clk``, down to 30 MHz, sets the minimum at one of its periods plus 1.25 ns.
The ``rst_uclk_n`` minimum is more than twice what the slice needs.
The ``rst_cfg_n`` minimum leaves 10 ns.
If you drive all three resets from one source with all clocks running at their highest frequencies, 40 ns meets all three minimums.

After ``rst_fclk_n`` is released, the slice initializes the directory in 256 cycles and returns its first request credit only when software has set the enable bit.
After ``rst_uclk_n`` is released, the synchronizer takes two edges and the output register reloads at the third, so ``mc_cmd_valid`` rises no earlier than the third ``uclk`` cycle.
After ``rst_cfg_n`` is released, the ``cfg_clk`` half picks up a request that is already high once its synchronizer has released, since the four-phase handshake holds the request until it is acknowledged.

A register access caught by an ``fclk`` reset is completed without effect, with read data 0, and sets ``ACCESS_ABANDONED``, so a write caught by the reset cannot enable the slice early.
When the ``fclk`` half of the register port leaves reset, it abandons a request that it has already seen and not acknowledged.
A request may also reach it later, because the ``cfg_clk`` half takes a request only at its next edge, which can fall after the release.
The ``cfg_clk`` half therefore marks a request void when it takes it while its registered copy of ``rst_fclk_n`` is set, from the first ``cfg_clk`` edge after the pin falls to the third edge after the pin rises, or the fourth if the release meets the synchronizer's aperture.
The ``fclk`` half completes a void request without effect in the same way.
Every access that starts while ``rst_fclk_n`` is asserted is abandoned, and one that starts within four ``cfg_clk`` cycles after the release may be abandoned too.
The ``fclk`` logic enters reset only with its registered copy, so an access that the ``fclk`` half completes within three ``fclk`` cycles after the pin falls is acknowledged normally, and a write that it performed is then cleared with the other registers.
Responses are discarded only between an ``fclk`` reset and the first setting of the enable bit after it.
Clearing the enable bit later only holds back request credits, and transactions already accepted complete normally.

Sizes and margins
-----------------

Mesh ports
~~~~~~~~~~

Port delays count from the mean clock arrival at the slice's registers.
That stands for the mesh stop's own flops, since both trees have the same 350 ps insertion delay.
The mesh stop uses 812 ps of each 1,250 ps cycle for its route and arbitration, which leaves 438 ps inside the slice, or 400 ps after the 38 ps setup uncertainty.
That must hold the wire from the north edge, the flop's setup time and the clock's offset from the mean, so each mesh input goes into a flop next to its pin and each mesh output comes from one, with at most a buffer between.

Data from the mesh stop may change 60 ps after the edge.
At the fast corner a pin-to-flop path of one buffer is much shorter than that, so the hold margin is 60 ps less the flop's hold time, the 8 ps hold uncertainty, and how late the flop's clock is against the mean.
The clock-tree run therefore keeps the mesh input flops no later than the mean, and adds delay in front of a flop only where the fast corner needs it, which the 400 ps of setup room can pay for.
On the way out, the mesh stop needs 20 ps of hold, so an output flop's clock-to-output delay and wire must reach 28 ps (the hold and the 8 ps uncertainty) plus however early its clock arrives against the mean.
The output flops therefore sit no earlier than the mean.

Memory controller and register ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``uclk`` the controller uses 570 ps each way, which leaves 1,428.6 - 570 - 43 = 815.6 ps inside.
``mc_cmd_ready`` can therefore drive the queue's read decision directly, and ``mc_cmd_valid`` and ``mc_cmd_data`` come from the output register.

The register port has half of the 10 ns ``cfg_clk`` period each way, so 4,957 ps inside after the 43 ps uncertainty, and its inputs go straight into the handshake register.

Throughput
~~~~~~~~~~

By Little's law, the sustained request rate is the number of table entries divided by the time each spends in the slice.
For a read that needs one memory read, that time runs from the allocation in HEAD to the requester's acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - ``uclk`` cycles
     - ``fclk`` cycles
   * - Queue crossing to the memory controller
     - 3 to 4
     - 3.4 to 4.6
   * - Testbench memory model, command to data
     - 52
     - 59.4
   * - Round trip, queue write to acknowledge on ``mesh_rsp``
     -
     - about 64
   * - HEAD to queue write, and the acknowledge register
     -
     - about 5
   * - Entry lifetime
     -
     - about 69

The workload run measures a lifetime of about 73 cycles, four more than this estimate.
At 0.6 requests per cycle, 0.6 x 73 = 43.8 entries are busy, and the victim reserve keeps one more entry free, so ``TABLE_DEPTH`` must be at least 45.
Forty entries would give 39 / 73 = 0.53 requests per cycle.
At 46 entries the margin over the goal is about 2% (612 measured).
The goal is 600 requests per 1,000 ``fclk`` cycles on a stream of reads to distinct lines that fit the directory's free ways.
``FIGURE requests_per_kcycle`` from ``test=workload`` measures it: 612 at 46 entries (run D1).

``TABLE_DEPTH`` is 46 (run D1): 45 is the least that the throughput derivation above allows, and 46 keeps a margin of about 2%.
The planned rule, the depth that brings the placed count nearest 50,000 but not below 45, would give 45, because the slice places over 50,000 cells at any depth from 45 up (below); 46 was kept for the margin.
The table takes 3,255 flops and 25,704 cells at 46 entries, about 71 flops and 560 cells an entry with its shared logic (hierarchical synthesis of commit 12d5c53).

Cells and area
~~~~~~~~~~~~~~

The counts by unit below are measured on a hierarchical synthesis of the RTL of commit 12d5c53 (``make cell-count``, which prints this table through ``scripts/unit_counts.py``), beside the plan's budget for 40 entries.
Each module is synthesized on its own there, so no logic is shared across a module boundary; the flat synthesis that the flow uses merges such logic and gives 72,711 cells in all, 9,795 of them flops (run R16, commit 8e571c8, the same RTL).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Flops, planned
     - Cells, planned
     - Flops
     - Cells
   * - Mesh input, request buffer, response register
     - 700
     - 2,500
     - 978
     - 3,111
   * - HEAD stage
     - in the table
     - in the table
     - 0
     - 498
   * - Transaction table (address compare, state, counters, chains, schedulers)
     - 3,000
     - 14,000
     - 3,255
     - 25,704
   * - Directory pipeline (stages, decoders, tag compares, victim choice, encoder, initialization)
     - 1,600
     - 12,000
     - 2,104
     - 21,483
   * - Replay queue control and codec
     - 500
     - 2,500
     - 1,245
     - 8,367
   * - Snoop, completion and memory command issue
     - 400
     - 4,000
     - 512
     - 4,772
   * - Memory command crossing and ``uclk`` side
     - 620
     - 2,000
     - 610
     - 1,758
   * - Register port and registers
     - 500
     - 2,500
     - 645
     - 4,794
   * - Payload codec and wrappers
     - 200
     - 1,500
     - 487
     - 7,217
   * - Clock multiplexers, reset synchronizers, top level
     -
     -
     - 10
     - 78
   * - Total synthesized (the twelve macros counted as cells)
     - 7,520
     - 41,000
     - 9,846
     - 77,782

The size is over the plan's 41,000 synthesized cells for four reasons that the module counts show.

* The table has 46 entries, not 40, at about 560 cells an entry rather than the planned 350; about 83 of them are the load multiplexers of the entry's 33 address bits (three cells a bit, below).
* The directory pipeline carries eight SECDED decoders of 314 cells and ten encoders of 186 cells (4,372 cells), and 2,104 flops against 1,600 planned.
* The replay queue takes 1,245 flops and 8,367 cells against 500 and 2,500 planned; its codec is 624 of those cells, so the rest is its control, which keeps state for each of the 46 table entries.
* The payload store carries four decoders or classifiers and three encoders (1,568 cells) beside its reader, 7,217 cells against 1,500 planned.

The flow then adds cells.
On run R8 (commit 58cb2f1) 61,580 standard cells enter placement, after synthesis's buffers are removed, and placement adds 6,139: 5,720 repair buffers, 298 port buffers, 76 wire buffers, 41 scan cells and 4 dummy loads, for 67,703 placed cells before the clock trees.
The placed count therefore passes 50,000 before any clock-tree or hold cell; the trees, the repairs after them and the hold buffers add the rest (see the record of run R8).

At 46 entries there are 9,728 scan flops on the chains (run R8), and 9,781 on run R25's final database.
With the other cells the standard cells take 8,311 um2 at synthesis (run R8's floorplan), against the planned 6,000 um2.

The macro areas come from the kit's LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 30

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8
     - 11,235.84
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 2
     - 468.16
   * - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - 2
     - 204.29
   * - Total
     -
     - 12
     - 11,908.29

The plan sized the core at 54% starting utilization from its estimate of 6,000 um2 of standard cells.
At the RTL freeze the first synthesis gave 7,490 um2 of standard cells, and (7,490 + 11,908) / 0.54 = 35,922 um2 of core, a 1.6:1 rectangle that the floorplan run rounded to whole sites (0.054 um) and rows (0.27 um).
That core, 239.76 um wide (north and south) by 149.85 um high, is the outline frozen at the freeze, with a die of 244.08 um by 154.17 um (37,630 um2) against the goal of at most 37,700 um2.
The RTL changes after the freeze raised the standard cells to 8,311 um2 at synthesis (run R8), which fills the same core to 56.3%.

Floorplan
---------

The floorplan follows the data flow from the mesh at the north edge, through the table and the directory pipeline, to the macros and the memory controller at the south edge.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Interface
     - Edge
     - Pins
   * - Mesh channels, ``fclk``, ``rst_fclk_n``
     - north
     - 209
   * - Memory command port, ``uclk``, ``rst_uclk_n``
     - south, centre
     - 68
   * - Register port, ``cfg_clk``, ``rst_cfg_n``
     - west
     - 86
   * - Scan, ``scan_clk``
     - west
     - 35

The directory macros stand in one row along the south edge, flush with the core, upright.
Their pins are on one long side, on M4, so the row is four face-to-face pairs (MY, a channel 14 um wide, R0), and each channel serves the pins of two macros.
Pair m, counted from the west, holds macro m of bank 0 (MY) and macro m of bank 1 (R0), which store ways 2m and 2m+1 of the two banks.
Two pairs stand back to back on each side of the centre gap.
Eight macros (133.76 um), four channels (56 um) and a centre gap of 30 um take 219.76 um of the 239.76 um core.
Placing the pins outward instead would need six channels, 247.8 um in all, which does not fit.

The macros' address, enable and clock pins are at their north ends, next to HEAD.
Read data leaves low on the pin side, and write data enters in the middle of the side.
The bank multiplexer of ways 2m and 2m+1 and their check encoders stand in pair m's channel, between the two macros that feed them, and register the selected ways there, so that 150 registered bits (128 data bits, 14 syndrome bits and 8 state checks) leave each channel rather than the 256 read bits of its two macros (planned; run R9 measures the placement).
With bank 0 in the west half and bank 1 in the east half, as first planned, every read bit had to reach a multiplexer at the centre.
On run R8 that placed 1,172 nets across the innermost macro of bank 0, level with it, where only M6 runs east and west over the macro (about 1,310 tracks over its 84 um before the straps), and the first global route overflowed there.
A channel carries 532 signal pins of two macros, against about 900 vertical tracks on M3, M5 and M7 before the straps, and routing also crosses the macros on M5 to M7, since their obstructions cover M1 to M4.

The centre gap is meant to hold the memory command queue and the ``uclk`` logic under the ``mc_`` pins, but no region holds them there, and the placer puts the queue's cells near the west edge (mean x 17 um on R18 and 32 um on trial R20, against the pins at x 107 um to 137 um); review case F1 records the trial that held it and why it was dropped.
The band above the macros, about 60 um high, holds the mesh registers along the north edge, the transaction table in the centre, and the eight decoders and the later directory stages over the centre.
The payload and replay macros stand in a column at each side edge of the core, flush with it, over the 10 um strip beyond each end of the directory row (the payload macro 6 um above the row's top, the replay macro 2 um above the payload macro), with their pins turned toward the table.
Over the back-to-back joints of the directory row, where they stood until run R19, each column was a wall below M5 from the directory row to the north strip, and the logic that settled west of the west column (the mesh input, the command queue, the register port) crossed it on M6 and through the gaps above and below the macros.
On R18's global route 2,111 nets crossed the west column and the route overflowed by 48 there, and on R16 the 2 um gap under the west payload macro held the detailed route's last violations.
With the columns at the edges, trial R20's first global route had no overflow and 921,364 um of wire, against 1,066,263 um on R18 with the same netlist; its detailed route is the measure still to come, since R17 also routed globally without overflow and then stalled in the detailed route.
The register port and scan pins stand on the west edge below the column, between the core's bottom and the top of the directory row.
The register port logic and its synchronizers are at the west edge.
Soft blockages keep the channel mouths open for routing.
Signal routing uses M1 to M7.
The floorplan run places the macros by script, by query on its master, and the CI floorplan check holds the outline, utilization, keep-outs, pin sides and macro orientation to this section.

Power grid and IR drop
----------------------

Rails are on M1 and M2.
Straps on M5 and M6 run over the core and over the macros, whose supply pins are M4 stripes.
The two-port macros are only 6 um to 8 um wide, so the core's M5 pitch of 5.4 um crossed their stripes with one or two straps of each rail, and their current reached the grid through 11 to 38 vias, against over 300 for a directory macro.
In run R2 the static drop peaked at these four macros (5.7%), while the worst standard cell saw 2.4%.
They therefore carry M5 straps of their own at a pitch of 1.08 um, which gives each of them four to five times as many vias to M4 and to M6.
The block's supply pins are straps on M8 and M9, 2 um wide, which is the kit's maximum width on both layers.
M9 runs at a pitch of 25 um for each rail, and M8, which carries no signals, at 6.25 um, with the VSS straps 12.5 um (M9) and 3.125 um (M8) from the VDD straps.
Sparse M7 straps (0.544 um at a pitch of 25 um) join M6 to M8.
The chip feeds every second M9 strap of each rail at bumps assumed 50 um apart, VDD bumps at x 18.66 um plus multiples of 50 um from the die's lower left corner and VSS bumps 12.5 um east of them, in rows at y 25, 75 and 125 um, which the signoff configuration gives as the power sources.

The static drop must stay within 3% of the supply on each rail at the workload's power, counting 2.0 mW for each directory macro and 0.6 mW for each two-port macro, 18.4 mW for the twelve.
The standard-cell power comes from the workload run on the final netlist, and signoff's IR-drop check gives the drop.
Note that signoff adds those macro figures to the power that the kit's Liberty already gives each macro (2.29 mW for a directory macro and 4.43 mW for a two-port macro, whose two clock pins each draw 2.15 mW at 800 MHz).
Its analysis therefore loads the macros with 4.3 mW and 5.0 mW, 54.4 mW for the twelve, against the 18.4 mW above, and the grid is sized to meet 3% under that heavier load.

In run R3, with the M8 straps at 25 um, the drop still peaked at the parking macros (4.05% on VDD, 3.69% on VSS), where their 5 mW crossed 7 um to 13 um of M6 from the nearest core M7 strap.
Each parking macro therefore carries a pair of M7 straps of its own, tied to M6 below and to the M8 straps above, at the cost of about 23 M7 tracks over 11 um to 15 um per macro.
At the core's side edges each payload macro has one rail's nearest core M7 strap 4 um to 15 um away, and a drop study on trial R20's placement (macros at signoff's load, bumps assumed 50 um apart) read 3.52% on VDD at payload macro A and 3.02% on VSS at macro B, against 1.81% and 1.47% with the macros at the joints (run R18), so the payload macros carry the same pair of M7 straps.
In a study with OpenROAD's drop analysis on R3's layout and power, with the macro straps above in place of R3's grid (M8 at 12.5 um, 1.6 um wide), the drop was 2.44% on VDD and 2.15% on VSS under signoff's load, and 1.1% and 1.0% with the macros at the figures above. The same study reproduced signoff's figures on R3 within 0.02 points.

With the park-queue macros at the corners (run R23, M8 at 12.5 um, both top layers 1.6 um wide) signoff read 3.76% on VSS at the west macro and 3.12% on VDD at the east one.
The nearest VSS bump lies 23 um east of the west macro and the nearest VDD bump 17 um west of the east one, so each corner's current crosses that far on M8 before it reaches a bump.
A study on R23's final database, with only the supply grid rebuilt and OpenROAD's drop analysis given signoff's layer resistances, instance power and feed points, reproduced 3.76% and 3.12% with the old grid and read the following.

============================================  =========  =========
Top straps                                     VDD drop   VSS drop
============================================  =========  =========
M8 12.5 um, M8 and M9 1.6 um (R23)             3.12%      3.76%
M9 4 um wide (over the kit's maximum)          2.85%      3.15%
M8 6.25 um, 1.6 um wide                        2.97%      2.56%
M8 6.25 um, M8 and M9 1.8 um wide              2.50%      2.32%
M8 6.25 um, M8 and M9 2 um wide                2.34%      2.20%
============================================  =========  =========

The grid takes the last row, because M8 and M9 carry no signals and the straps' vias land on the M7 straps, so the routing is unchanged.
Signoff's drop check on run R25, with this grid, read 2.33% on VDD at the east park-queue macro and 2.20% on VSS at the west one, with 72.7 mW of power at the workload (R24: 2.34% and 2.19%).

In a hierarchy the drops of the levels add, so the limit is shared between them.
The slice takes the whole 3%, because its analysis starts at the bumps, which sit on its own M9 straps, so no chip-level grid lies in series with it.
That holds only for a copy placed so that the chip's bumps land on its straps at the positions above. A copy at another phase of the bump array (copies 244.08 um apart shift by 19.08 um against the 25 um strap pitch) needs a chip-level grid in series, and the bump landing itself (V9 and the pad) is the chip's.
No share of the 3% is yet set aside for them, so the slice's limit stays at 3% until the chip gives its drop; R25's 2.33% leaves 0.67 points.
If the chip instead feeds the slice through a grid of its own, that grid's drop adds to the slice's, and the slice's share must be tightened by the same amount (see *Integration notes for the home agent slice*).

Clock trees
-----------

Each tree is built from its port, with ``set_wire_rc -clock`` taken from M5 or above.
Its mean insertion delay is 350 ps at the slow corner, within 10% (315 ps to 385 ps), to match the neighbours, and its skew is at most 80 ps at every corner.
The small ``uclk`` and ``cfg_clk`` trees are padded at the root to reach 350 ps.

The macros' clock pins are sinks of the ``fclk`` tree, balanced to arrive no later than the registers that drive them, about 20 ps early.
Each macro input needs 50 ps of hold in the kit's Liberty.
With the macro clocks anywhere in the 80 ps skew window, a late macro clock would need about eight hold buffers on each of the 1,024 directory write-data pins, nearly the whole hold-buffer budget.
Arriving early also gives the RD stage 20 ps more.

The clock gates use the kit's ICG cell behind a ``clock_gate`` wrapper, with the test enable on ``scan_en``.
They gate the request buffer slots and front registers, and the queue words.
A gate's clock arrives ahead of its registers by the part of the tree below it, so its enable must settle that much earlier.
The table's address registers have no clock gate.
An entry's 33 address bits are placed bit by bit beside the compares across about 100 um of the table's band, so the tree builder hung a tree of six to twelve buffers under each entry's gate, and the branch buffers of all 46 trees stood at the same few points (45 of them in one 10 um square on run R14), where the detailed route stalled.
Each entry's address register therefore loads through a multiplexer enabled by the entry's free bit: every free entry loads the address write bus, and only the entry allocated in that cycle keeps the value.
The select is the free bit rather than the decoded allocate, because an allocate select would put the busy check's result on the tightest path.
It comes from a kept copy of the valid flop (``load_q``), one for each entry, because the valid flop starts the allocation paths and the 33 selects of an entry, spread across the band, would load it with about 40 fF.
The change costs about 1.4 mW on the workload (1,518 flops clocked while their entries are busy, about 2% of the 69.6 mW of run R5) and adds 1,518 multiplexers, which synthesis maps to about three cells each (an inverter on the flop's inverted output, a NOR2 and an AO21), so that the table grew from 21,891 to 25,704 cells in the size table above (3,813 cells, with the 46 kept valid copies); whether it clears the detailed route's stall is measured by run R16.

The clock-tree stage builds the three trees with the macro clock pins taken off, and then makes five changes.
A BUFx16f beside each root multiplexer drives the tree, because the AO22 alone is slow on the long wire to the first tree buffer.
The tree is then kept off the macros.
The macros block M1 to M4, so a clock net with pins on both sides of a macro, level with it, must cross on M6 or go round the macro's end.
A leaf cluster that a macro splits gets a second last-level buffer for the far side, and each tree buffer that a macro separates from its loads is moved to their side.
Buffers are added ahead of the early last-level buffers until every leaf lies within 24 ps below the 90th percentile of the tree's leaves, because the tree builder balances levels but not the wire loads on them. A leaf whose driver also feeds further branches first gets a strong buffer of its own beside that driver. Balancing toward the 90th percentile rather than the latest leaf keeps a few late leaves from raising the whole tree's insertion delay.
Each macro clock pin gets a buffer of its own, fed from the input of the nearest last-level buffer, and the feed moves one level up the tree until the macro's clock arrives at least 10 ps ahead of the register mean.
Finally each root is padded until its mean insertion delay reaches 350 ps.
``scripts/check_clocks.tcl`` measures insertion, skew and the macro clock offset per domain, one corner per session.

Placement, the trees and timing repair estimate each wire from the platform's resistance and capacitance per layer.
On run R2's routed database those values gave a worst setup slack of -59 ps at the slow corner, against -212 ps from the extracted parasitics of the same netlist, so repair stopped about 150 ps short.
The flow therefore scales every layer's resistance and capacitance by 1.3 in the estimates after placement and by 1.1 on the global-route wires (``flow/wire_rc.tcl``).
Both factors were measured on run R5's routed netlist, whose extracted worst setup slack was -140.2 ps: the placement estimate read -140.4 ps at 1.3, and the global-route estimate -136.6 ps at 1.1 against -191.3 ps at 1.2.
Clock wires are estimated as M5 scaled by 1.2, the factor at which the estimated clock arrivals of R2's database matched the extracted ones within 3 ps.

Global routing routes the clock nets twice.
Signal nets fill M6 over the directory macros, the only free horizontal layer across them, and in the router's congestion passes the clock nets went round the macros' north ends, up to 80 ps slower on one net.
The clock nets are therefore routed again on their own after the full route, and only their guides are replaced.
Timing repair on the global-route wires is a stage of its own and ends with the same clock-only route.

Hold is repaired in both modes at every corner before the detailed route, one session for each mode and corner: after the trees on the placement estimate, and again on the global-route wires with a margin of 20 ps.
On run R5 the extracted hold slack at FF of the endpoints that failed signoff read up to 19.4 ps worse than the global-route estimate.
Each session at FF or TT loads the SS corner as well, so that no hold buffer takes setup slack there; the port budgets then count from each corner's own mean clock arrival through the reference pins of the constraints.
On R5, hold repair at FF with that corner alone took the setup slack at SS from -57.8 ps to -112.4 ps.

The routed database then goes through a timing ECO that swaps threshold flavours only (``flow/eco.tcl``): toward SLVT for setup at SS and for any net over its slew limit, and toward RVT on failing hold paths where setup allows it.
The kit's flavours of a cell share its footprint and pin shapes, so no wire changes and no net is routed again; the ECO checks this before it writes its database.
An incremental detailed route of changed nets stopped on pins without an access point (DRT-1231) on flops that the change had not touched, on runs R2, R4 and R5, which is why the ECO adds no cell.
On R5 the swaps took signoff's worst setup slack from -140.2 ps to -81.1 ps and its total from 62.35 ns to 3.73 ns.

Scan
----

Scan uses mux-D scan flops (SDFH) with synchronous functional resets.
There are 16 chains, on ``scan_in`` and ``scan_out`` at the west edge, balanced within 5%, with 608 flops each at 46 entries on run R8 (9,728 flops) and 611 or 612 on run R25 (9,781 flops).
Chains are stitched by location after global placement.
The core is cut into 16 bands of equal flop count, one chain each, and within its band a chain takes the ``cfg_clk`` flops, then the ``uclk`` flops, then the ``fclk`` flops, each group running east along the band's upper half and back west along its lower half.
A lockup latch (DLLx1, open while the launching clock is low) stands wherever a chain passes from one clock tree to another, nine on run R8.
Because SDFH has only an inverted output, data inverts at every flop of a chain.
``scripts/check_scan.tcl`` traces every chain in the database, and ``scripts/scan_shift.sh`` shifts a pattern through all of them on the written netlist.
The reset synchronizers' flops with an asynchronous clear and the first stages of the reset and crossing synchronizers are the only flops outside the chains (10 and 16 flops on run R25).
All macros are disabled while ``scan_en`` is high.

In ``shift`` the three trees hang from one ``scan_clk`` net, so their insertions differ by the route from the ``scan_clk`` port to each root multiplexer.
The lockup latches absorb this on chain hops, and the functional crossings take hold buffers from the same budget if they need them.

Timing targets
--------------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow, typical (0.70 V) and fast (0.77 V) corners, all with 5% on-chip variation early and late.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Value
     - Checked by
   * - Setup uncertainty
     - 38 ps on ``fclk``, 43 ps on ``uclk``, ``cfg_clk`` and ``scan_clk``
     - signoff timing
   * - Hold uncertainty
     - 8 ps
     - signoff timing
   * - Mesh input and output delay
     - 812 ps, minimum input delay 60 ps, hold at the mesh stop 20 ps
     - signoff timing
   * - Memory controller input and output delay
     - 570 ps on ``uclk``
     - signoff timing
   * - Register port input and output delay
     - 5 ns, half the ``cfg_clk`` period
     - signoff timing
   * - Crossing bound
     - 1.25 ns
     - signoff timing
   * - Clock insertion delay
     - 350 ps at SS, within 10%
     - ``scripts/check_clocks.tcl``
   * - Clock skew in each domain
     - 80 ps
     - ``scripts/check_clocks.tcl``
   * - Hold buffers
     - under 10% of standard-cell area
     - ``scripts/check_cells.tcl``
   * - SLVT cells
     - at most 35% of cells, LVT unrestricted
     - ``scripts/check_cells.tcl``
   * - Routing layers
     - M1 to M7 for signals
     - signoff routing, ``scripts/check_layers.tcl``, CI floorplan check
   * - Static IR drop
     - 3% of the supply on each rail
     - signoff IR drop
   * - Outline
     - 1.6:1, long side north, 54% starting utilization
     - CI floorplan check
   * - Throughput
     - at least 600 requests per 1,000 ``fclk`` cycles
     - signoff goals, ``test=workload``
   * - Mesh request to first snoop
     - at most 7 ``fclk`` cycles
     - signoff goals, ``test=latency``

The measured figures are in the README's table of targets, with the run that gave each.

Verification
------------

The top-level testbench is self-checking.
It carries its own reference model of the directory and the transaction rules, written from *Interface of the home agent slice* alone and independently of the RTL, and it predicts each snoop, memory command, completion and register value.
Its memory model accepts commands and returns data 52 ``uclk`` cycles later, and its agents follow the interface's agent rules and acknowledge at once.
Each run is selected by a plusarg, which can name several tests joined by ``+`` that run in that order.
Only ``test=workload`` prints ``requests_per_kcycle`` and only ``test=latency`` prints ``first_snoop_cycles``, because signoff takes a figure from the workload run before any other.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Sustained reads to distinct lines, which print ``FIGURE requests_per_kcycle``. The stream then goes on with ``mc_cmd_ready`` low for 100 cycles, and the 1,000 cycles that start 200 cycles after the release must again take at least 600 requests (``FIGURE requests_per_kcycle_after_stall``). Mixed traffic for power follows.
   * - ``test=latency``
     - Uncontended requests, and streams that alternate banks or stay in one bank. Prints ``FIGURE first_snoop_cycles`` and checks the entry rates. Two requests to one set in consecutive cycles, after a refused request that writes no row and after an Evict, must complete six cycles apart. A stream of 48 reads that alternates banks behind a refused request must send its last 40 first snoops in 40 consecutive cycles.
   * - ``test=collide``
     - Every row of the collision table in the interface, including WrBack, Evict and Upgrade crossing snoops, RdShared to E and M lines followed by a read and the owner's eviction, an Upgrade from a sharer of a dirty Owned line, and a coarse SnpInval that reaches an agent whose CompWrBack is still on its way. A walk of three SnpInval is followed by a new SnpShared grant in every cycle, and after the walk the snoops sent straight from ISSUE and the pending ones must alternate. A RdUnique is sent at each offset from 2 to 29 cycles behind a transaction with one or two requests parked on it, so that it parks in each reachable cycle around the hand-over. Four chains of 14 parked requests on low entries retire beside one request parked on a higher entry, which must complete before the 13th chain request.
   * - ``test=victims``
     - A full directory with misses to many sets, misses in a full set with another way in flight, same-set replays behind a retry, a full table, and the back-invalidation of a dirty owned line (SnpFlush with its MemWr) followed by a read of that line. The victim reserve is checked with three and with two misses waiting for a victim entry, and two freed entries must go to them while a new request waits. A miss behind eight busy ways, in an upper table entry, must be served within 500 cycles while new reads of those eight lines keep arriving every 40 cycles. A miss that waited for a way and then finds no entry for its victim must be served before a later miss to its set.
   * - ``test=coarse``
     - Overflow to the coarse states, RdUnique and Upgrades to coarse lines, an Upgrade from the owner of an OwnedCoarse line, and a partial ``PRESENT`` mask. A RdUnique to an OwnedCoarse line whose owner is the only present agent of its marked group must send the SnpUnique to the owner in cycle 6.
   * - ``test=starve``
     - Snoop and completion credits withheld, ``mc_cmd_ready`` low, the parking space full, and the enable bit cleared during traffic. A back-invalidation in the last table entry, whose walk waits while the snoop engine holds a snoop without a credit, must complete when the credits return. Three requests parked on a back-invalidation replay in its entry, and the last, a RdUnique to an Owned line with a sharer, must send its SnpUnique from that entry exactly once. A back-invalidation whose owner answers late holds the last entry while a second one takes the entry below it and completes; with a SnpShared holding the snoop engine and reads that memory does not take in every lower entry, a RdShared of an Exclusive line then takes that freed victim entry, and its SnpShared, sent from that entry through the payload reader, must reach the owner alone and leave the line Owned.
   * - ``test=errors``
     - Injected single and double errors in each protected memory and in responses, protocol errors and credit overflow. Requests that are answered from ISSUE alone (MemRd, CompEvict, MemWr with CompWrBack, CompUpgrade, CompError and SnpShared) must send their first message in cycle 6 when no error is armed, a MemRd within six ``uclk`` periods after that on ``mc_cmd_data``. With one bit of row A flipped through ``INJECT``, each must set ``PAYLOAD_CE`` alone and raise ``CE_COUNT``, and so must a MemRd and a CompEvict with one bit of row B. With two bits of row A, a MemRd must set ``PAYLOAD_UE``, log the syndrome and carry the tag as read. A read that parks behind a slow snoop response while ``INJECT`` is armed for row A must leave it armed until its replay writes row A, and the error must then be counted, as corrected for one bit and as uncorrectable and logged for two, with the snoop carrying the tag as read.
   * - ``test=reset_fclk+reset_access``
     - An ``fclk`` reset in mid-traffic, with late acknowledges and a register write caught by the reset, and a request in the first cycle after it. Then, from an idle slice, resets of minimum length with an ID read or a ``CTRL`` write of 1 raised at points 0.5 ns apart across the last ``cfg_clk`` cycle of the reset, and at four earlier points. Each access must return 0 and set ``ACCESS_ABANDONED``, ``CTRL`` must read 0, and no request credit may follow the initialization. An ID read raised up to four ``cfg_clk`` cycles after the release may be performed or abandoned, as ``ACCESS_ABANDONED`` shows, and a later one must be performed.
   * - ``test=reset_other``
     - ``uclk`` and ``cfg_clk`` resets alone in mid-traffic, including during a queued directory read, each followed by an access in its first cycle.
   * - ``test=reset_min``
     - Each reset at its minimum length, alone and together, from a random state, and in each cycle of a transfer between clocks.
   * - ``test=random``
     - Random traffic on few lines and sets, with random credit and ready stalls.

Two Murphi models, run by ``make model``, check ownership, data, order and deadlock.
The message model has three agents, one home, two lines and one sharer pointer, so that the coarse states are reached, and a message that a state does not expect is an error.
The pipeline model follows the pipeline cycle by cycle, with the table, the replay chains and only the stalls above, at two one-way sets, four lines, two table entries and two parking slots (the least at which the retry case is reached), so that victims, retries and the victim reserve are reached.
A wait for a victim entry needs three entries, which ``make model-pipeline-three`` checks with one parking slot, outside ``make model`` because it runs for about 20 minutes.
Their results, their limits and what their writer had to decide are in *Model checking*.

The sign-off is ``signoff run`` on the slice's configuration.
CI runs its ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks, the flow through placement with its constraint, floorplan and scan-chain checks, and ``--early`` on the placed database.
``make model`` and the full ``make signoff`` run outside CI.
The project's own scripts cover a scan shift simulation through all chains, a four-state simulation in which no control output is unknown after reset, the floorplan and scan-chain checks, clock insertion, skew and macro clock offset, the hold-buffer and SLVT shares, the outline, the routing layers, and this document's Hsiao tables.
Each of them is seen to fail on a bad input kept in ``tests/cases``.
