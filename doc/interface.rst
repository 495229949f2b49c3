Interface of the home agent slice
=================================

This document describes what you see at the ports and registers of ``ha_slice``.
It is written so that a testbench can be built from it alone.
Every number that verification needs is given here once.
The pipeline, the memories and the derivations behind the figures are in the specification.

The slice is the home of the lines of one DDR5 channel.
Requests for those lines arrive from the mesh stop, and the slice keeps a directory of which caching agents hold each line.
It sends snoops to the holders, memory commands to the memory controller and completions to the requesters.
It never carries line data: data moves between the memory controller and the agents, or from agent to agent, under the slice's direction.

Ports
-----

All mesh ports are on ``fclk``, the memory command port is on ``uclk`` and the register port is on ``cfg_clk``.
Every mesh input is captured by a flip-flop without logic in front of it, and every mesh output and ``mc_`` output comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fclk``
     - in
     - 1
     - 
     - fabric clock, 800 MHz
   * - ``uclk``
     - in
     - 1
     - 
     - memory controller clock, 250 MHz to 700 MHz, asynchronous to ``fclk``
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register port clock, 30 MHz to 100 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - 
     - tester clock, 100 MHz, used only in scan shift
   * - ``rst_fclk_n``, ``rst_uclk_n``, ``rst_cfg_n``
     - in
     - 1 each
     - 
     - resets, active low, asynchronous, synchronized inside
   * - ``mesh_req_valid``, ``mesh_req_data``
     - in
     - 1, 72
     - fclk
     - request, one per cycle at most, credited
   * - ``mesh_req_credit``
     - out
     - 1
     - fclk
     - one pulse for each request buffer slot that is freed
   * - ``mesh_rsp_valid``, ``mesh_rsp_data``
     - in
     - 1, 32
     - fclk
     - snoop response or acknowledge, always accepted
   * - ``mesh_snp_valid``, ``mesh_snp_data``
     - out
     - 1, 64
     - fclk
     - snoop, one per cycle at most
   * - ``mesh_snp_credit``
     - in
     - 1
     - fclk
     - one pulse for each freed snoop buffer slot at the mesh stop
   * - ``mesh_cmp_valid``, ``mesh_cmp_data``
     - out
     - 1, 32
     - fclk
     - completion
   * - ``mesh_cmp_credit``
     - in
     - 1
     - fclk
     - one pulse for each freed completion buffer slot at the mesh stop
   * - ``mc_cmd_valid``, ``mc_cmd_data``
     - out
     - 1, 64
     - uclk
     - memory command
   * - ``mc_cmd_ready``
     - in
     - 1
     - uclk
     - the memory controller takes the command when valid and ready are both high
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - cfg_clk
     - register access request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - register access acknowledge and read data
   * - ``cfg_irq``
     - out
     - 1
     - cfg_clk
     - level, high while an error status bit is set and unmasked
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - 
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - scan chains

In functional operation ``scan_mode`` and ``scan_en`` must be held at 0.

Channels
--------

Request channel
~~~~~~~~~~~~~~~

The mesh stop sends a request by holding ``mesh_req_valid`` high for one cycle with the flit on ``mesh_req_data``.
It may send only while it holds a credit, and each request uses one.
The slice has eight request buffer slots.
After a reset of ``fclk`` the mesh stop holds no credit, and the slice returns eight credits, one per cycle, as soon as directory initialization is done and the enable bit is set.
Afterwards each slot that the slice frees returns one credit.
While the enable bit is clear, freed credits are held back and returned, one per cycle, once the bit is set again.
A request that arrives while all eight slots are full breaks the credit rule: it is dropped, and error bit ``REQ_OVERFLOW`` is set.

Response channel
~~~~~~~~~~~~~~~~

A response is accepted in every cycle in which ``mesh_rsp_valid`` is high, from the fourth ``fclk`` cycle after ``rst_fclk_n`` is released, where cycle 1 begins at the first rising edge of ``fclk`` after the release.
There is no flow control.

Snoop and completion channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice sends a snoop or a completion only while it holds a credit for that channel.
It holds none after a reset of ``fclk``.
The mesh stop returns its buffer depth in pulses on ``mesh_snp_credit`` and ``mesh_cmp_credit`` after the reset, starting no earlier than the fourth ``fclk`` cycle after ``rst_fclk_n`` is released (counted as for responses), and one pulse for each slot that it frees later.
Pulses are counted during directory initialization.
The slice counts up to 31 credits per channel; a pulse beyond that sets ``CREDIT_OVERFLOW``.

Memory command channel
~~~~~~~~~~~~~~~~~~~~~~

A command is transferred at each rising edge of ``uclk`` at which ``mc_cmd_valid`` and ``mc_cmd_ready`` are both high, including the edge at which a reset of ``uclk`` takes effect.
``mc_cmd_valid`` stays high until its command is transferred, and ``mc_cmd_data`` holds its value while ``mc_cmd_valid`` is high and ``mc_cmd_ready`` is low, except across a reset (see Resets).
Commands reach the memory controller in the order in which the slice issued them.

Message formats
---------------

Bit 0 is the least significant bit of each bus.
A line address is the 33-bit line number within the channel (512 GiB of 64-byte lines).

Request (``mesh_req_data``, 72 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``opcode``
     - 0 RdShared, 1 RdUnique, 2 Upgrade, 3 WrBack, 4 Evict, 5 to 7 reserved
   * - 9:3
     - ``agent``
     - requesting caching agent, 0 to 127
   * - 17:10
     - ``tag``
     - requester's tag, returned in the messages that answer the request
   * - 21:18
     - ``qos``
     - priority class, passed to the memory command
   * - 22
     - ``nt``
     - no-allocate hint, passed to the memory command
   * - 23
     - ``trace``
     - debug trace flag, copied into every snoop, completion and memory command of the transaction
   * - 32:24
     - ``partid``
     - partition number, counted by the request monitor
   * - 38:33
     - ``pmg``
     - performance monitoring group, counted by the request monitor
   * - 71:39
     - ``address``
     - line address

Bits 38:0 are the request without its line address.
Line address bit 0 selects the directory bank, bits 8:1 the set, and bits 32:9 are the tag kept in the directory.

Response (``mesh_rsp_data``, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response is a 26-bit message protected by a (32,26) SEC-DED code of the kind described under Error protection.
Bits 25:0 hold the message and bits 31:26 its six check bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``kind``
     - 0 snoop response, 1 acknowledge
   * - 6:1
     - ``index``
     - transaction index taken from the snoop, memory command or completion
   * - 13:7
     - ``agent``
     - responding agent
   * - 21:14
     - ``tag``
     - requester's tag, taken from the message being answered
   * - 23:22
     - ``state``
     - snoop response: the responder's state afterwards, 0 I, 1 S, 2 O (owner); 3 is never sent. Acknowledge: 0
   * - 24
     - ``forwarded``
     - snoop response: the responder sent the line to the requester
   * - 25
     - ``dirty``
     - snoop response: the data that the responder sent was dirty

A response with a correctable error is corrected and used, and sets ``RSP_CE``; before the first enable it is then discarded and counted in ``DISCARD_COUNT`` as well.
A response with an uncorrectable error is dropped, sets ``RSP_UE`` and counts in ``UE_COUNT``, also before the first enable, and is never counted in ``DISCARD_COUNT``.

Snoop (``mesh_snp_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``opcode``
     - 0 SnpShared (forward the line to the requester and keep it as owner), 1 SnpUnique (forward the line to the requester and invalidate), 2 SnpInval (invalidate), 3 SnpFlush (invalidate and send the line to the memory controller)
   * - 8:2
     - ``target``
     - snooped agent
   * - 15:9
     - ``requester``
     - agent that receives forwarded data, the request's agent in every snoop of a transaction
   * - 23:16
     - ``tag``
     - requester's tag, sent with forwarded data, the request's tag in every snoop of a transaction
   * - 29:24
     - ``index``
     - transaction index, returned in the snoop response and with forwarded data
   * - 30
     - ``trace``
     - the request's trace flag
   * - 63:31
     - ``address``
     - line address

Completion (``mesh_cmp_data``, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``opcode``
     - 0 CompUpgrade, 1 CompWrBack, 2 CompStale, 3 CompEvict, 4 CompError, 5 to 7 never sent
   * - 9:3
     - ``agent``
     - requester
   * - 17:10
     - ``tag``
     - requester's tag
   * - 23:18
     - ``index``
     - index of the entry that served the request, in every completion, CompError included, and returned in the acknowledge of an Upgrade
   * - 24
     - ``trace``
     - the request's trace flag
   * - 31:25
     - ``home``
     - value of register ``HOME_ID``

CompUpgrade grants an Upgrade without data.
CompWrBack tells the agent that its written-back data goes to memory. It may leave before its MemWr has entered the memory command queue, and the line stays busy until the MemWr has entered.
CompStale tells the agent to discard the data of a WrBack, because it was no longer the owner.
CompEvict completes an Evict.
CompError completes a request that the slice refuses (see Protocol errors).

Memory command (``mc_cmd_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``opcode``
     - 0 MemRd, 1 MemWr, 2 and 3 never sent
   * - 8:2
     - ``agent``
     - MemRd: the agent that receives the data. MemWr: the agent that sends the data
   * - 16:9
     - ``tag``
     - tag of the request that caused the command
   * - 22:17
     - ``index``
     - transaction index, sent with read data and returned in the requester's acknowledge
   * - 24:23
     - ``grant``
     - MemRd: state granted with the data, 0 Shared, 1 Exclusive. MemWr: 0
   * - 28:25
     - ``qos``
     - the request's priority class
   * - 29
     - ``nt``
     - the request's no-allocate hint
   * - 30
     - ``trace``
     - the request's trace flag
   * - 63:31
     - ``address``
     - line address

The memory controller returns MemRd data directly to the agent, with the tag and index.
For a MemWr the memory controller takes the line from the named agent.
It keeps commands to one line in order, so a MemRd that follows a MemWr of the same line returns the written data.
It pairs the data of a MemWr with its command by agent and line address, and accepts the data before the command, because the agent may send it as soon as it receives CompWrBack or SnpFlush.

Agent rules
-----------

The slice relies on these rules, which every caching agent follows.

* An agent that holds a line sends no RdShared or RdUnique for it; it sends Upgrade to write a line that it holds in S or O.
* An agent has at most one request outstanding for a line, from sending it until its completion, its data or, for an Evict or WrBack, its completion.
* An agent never drops a line silently. A clean line leaves with Evict, a dirty one with WrBack.
* Until the completion of its WrBack or Evict arrives, the agent keeps the line's data and answers snoops for it as if it still held the line in its previous state.
* An agent answers every snoop with exactly one snoop response. SnpShared leaves it in O, SnpUnique, SnpInval and SnpFlush in I. An agent that receives SnpFlush sends its line, clean or dirty, to the memory controller for the MemWr that names it. SnpInval never moves data.
* An agent acknowledges every line that it receives (from memory or forwarded) and every CompUpgrade, with the index that came with it.
* An Upgrade is answered either by CompUpgrade or by data, after which the agent holds the line unique and dirty.

Directory states
----------------

.. list-table::
   :header-rows: 1

   * - State
     - Holders
     - Memory
   * - Invalid
     - none
     - up to date
   * - Exclusive
     - the owner, in E or M
     - may be stale
   * - Shared
     - one to three sharers, listed by pointer
     - up to date
   * - SharedCoarse
     - sharers, by group of eight agents
     - up to date
   * - Owned
     - the owner, in O, and zero to three sharers by pointer
     - may be stale
   * - OwnedCoarse
     - the owner, in O, and sharers by group
     - may be stale

A fourth sharer turns a precise state into its coarse form, in which group g stands for agents 8g to 8g+7.
A coarse state never returns to a precise one except through Invalid or Exclusive.

Transactions
------------

R is the requester.
"Listed" means named by the owner pointer or a sharer pointer; in a coarse entry only the owner pointer is exact.
The invalidation snoops of a coarse entry go to every agent of its groups that register ``PRESENT`` marks present, other than R and the owner.
Where a row sends invalidations and a grant, the grant (MemRd, SnpUnique to the owner, or CompUpgrade) leaves only after every invalidation response has arrived.

.. list-table::
   :header-rows: 1

   * - Request
     - Directory state
     - Messages
     - New state
   * - RdShared
     - Invalid
     - MemRd(R, Exclusive)
     - Exclusive(R)
   * - RdShared
     - Exclusive(O)
     - SnpShared(O)
     - Owned(O, R)
   * - RdShared
     - Shared or SharedCoarse
     - MemRd(R, Shared)
     - R added to the sharers
   * - RdShared
     - Owned or OwnedCoarse
     - SnpShared(O)
     - R added to the sharers
   * - RdUnique
     - Invalid
     - MemRd(R, Exclusive)
     - Exclusive(R)
   * - RdUnique
     - Exclusive(O)
     - SnpUnique(O)
     - Exclusive(R)
   * - RdUnique
     - Shared or SharedCoarse
     - SnpInval to each other sharer, then MemRd(R, Exclusive)
     - Exclusive(R)
   * - RdUnique
     - Owned or OwnedCoarse
     - SnpInval to each other sharer, then SnpUnique(O)
     - Exclusive(R)
   * - Upgrade from a listed sharer or from the owner of an Owned or OwnedCoarse entry
     - Shared, Owned, OwnedCoarse
     - SnpInval to every other holder, then CompUpgrade
     - Exclusive(R)
   * - Upgrade from the owner of an Exclusive entry
     - Exclusive(R)
     - CompUpgrade
     - Exclusive(R)
   * - Upgrade from any other agent, and every Upgrade to a SharedCoarse entry
     - any
     - served as RdUnique
     - Exclusive(R)
   * - WrBack from the owner
     - Exclusive, Owned, OwnedCoarse
     - MemWr(R) and CompWrBack
     - Invalid, or the sharers in Shared or SharedCoarse
   * - WrBack from any other agent
     - any
     - CompStale
     - unchanged
   * - Evict from the owner
     - Exclusive, Owned, OwnedCoarse
     - CompEvict
     - Invalid, or the sharers in Shared or SharedCoarse
   * - Evict from a listed sharer
     - Shared, Owned
     - CompEvict
     - R removed; a Shared entry with no sharer left becomes Invalid
   * - Evict from any other agent
     - any
     - CompEvict
     - unchanged

A SnpShared to an owner always leaves it the Owned holder, because the slice writes the line's final state before the snoop response returns.
An Owned owner may be clean, so its Evict is legal and leaves the sharers Shared.
An Upgrade to an Owned entry from a sharer takes ownership of the owner's possibly dirty data, which the sharer already holds.

A transaction ends (retires) when every snoop, memory command and completion that it needs has been sent, every snoop response has arrived, and, for a read or an Upgrade, the requester's acknowledge has arrived.
WrBack and Evict end when their MemWr and completion have been sent.

Victims and back-invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set holds eight ways.
A read or Upgrade that misses in a set uses an invalid way if there is one.
Otherwise it evicts a victim, which is any valid way whose line has no transaction in flight; which one is not specified.
The victim's holders are invalidated by a back-invalidation: SnpInval to every sharer and, where the victim has an owner, SnpFlush to the owner with a MemWr naming it.
For a coarse victim it snoops every present agent of the victim's groups, the miss's requester included, and the owner with SnpFlush only.
Its snoops carry the miss's agent as requester and the miss's tag and trace, and its MemWr the miss's tag, qos, nt and trace.
Until every response of the back-invalidation has arrived, the victim line counts as busy, and requests for it wait.
A WrBack or Evict that misses in the directory allocates no way and is answered with CompStale or CompEvict.
A request that finds all eight ways of its set in flight waits and is tried again.

Protocol errors
~~~~~~~~~~~~~~~

The slice refuses a request with a reserved opcode, and a RdShared or RdUnique from an agent that the entry lists, with CompError, leaves the directory as it was, and sets ``PROTOCOL``.
A response whose index names no transaction, or a transaction that expects no more responses of that kind, is dropped and sets ``PROTOCOL``.

Ordering and collisions
-----------------------

Requests to one bank (line address bit 0) enter in the order in which they arrived at ``mesh_req_data``.
A request may enter ahead of older requests to the other bank.
Requests for one line are therefore served in arrival order, each after the previous one has ended.
Requests for different lines may end in any order.
The table lists the outcome wherever requests meet on one line or one resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests for one line, back to back
     - The second waits until the first has ended, then is served against the state that the first left.
   * - Requests for one set, different lines
     - Both are served; the second may enter one or more cycles later, and they may end in either order.
   * - Requests for one bank in consecutive cycles
     - One bank sustains one request every two cycles on average. Requests that alternate banks enter one per cycle while requests of both banks wait (see Latency).
   * - WrBack crossing a snoop for the same line
     - The snoop is answered from the agent's kept data. The WrBack is served afterwards: if the agent is still owner (it got SnpShared), MemWr and CompWrBack; otherwise CompStale.
   * - Evict crossing a snoop
     - The snoop is answered. The Evict then finds the agent listed (SnpShared) or not listed (SnpUnique, SnpInval) and ends with CompEvict.
   * - Upgrade crossing an invalidation
     - The invalidation is answered with state I. The Upgrade then finds R not listed and is served as RdUnique, so R receives data.
   * - Back-invalidation of a line that a request then asks for
     - The request waits until the back-invalidation has ended, then misses and is served from Invalid.
   * - A request for a line whose transaction ends in that same cycle
     - The request is served after that transaction, as if it had arrived one cycle earlier.
   * - Transaction table full
     - New requests wait in the request buffer; credits are not returned until a slot frees.
   * - Requests waiting for a victim entry when entries are freed
     - The freed entries go to the waiting requests first. A new request, or a request that needs a victim entry for the first time, gets an entry only while more entries are free than requests wait to be tried again.
   * - A request for a set in which a transaction waits for one of the eight ways
     - The request may wait at the head until that transaction has a way, whether its line is busy or not. Later requests of the same bank wait behind it, and a later request of the other bank can enter ahead of it in a cycle in which the directory writes the waiting request's bank.
   * - Parking space (64 requests waiting on busy lines) full
     - A request that would wait on a busy line stays at the head. Later requests of the same bank wait behind it, and a later request of the other bank can enter ahead of it in a cycle in which the directory writes the waiting request's bank.
   * - No snoop or completion credit
     - The message waits; other transactions' messages wait behind it on that channel.
   * - ``mc_cmd_ready`` low
     - Commands wait in an eight-entry queue; when it is full, transactions that need a memory command wait. After ``mc_cmd_ready`` rises again, the waiting commands leave at up to one per cycle and the request rate returns to the sustained rate.
   * - A register-port directory read during traffic
     - Takes one HEAD slot, ahead of new requests and behind waiting and retried ones.

Latency
-------

When nothing contends, a request on ``mesh_req_data`` in cycle 0 gives its first snoop on ``mesh_snp_data`` in cycle 6, and its memory command is written into the ``uclk`` queue in cycle 5.
A request whose completion needs no snoop gives that completion on ``mesh_cmp_data`` in cycle 6.
The slice accepts one request per cycle from a stream that alternates banks while requests of both banks wait.
A cycle taken by other work (a set conflict, a register-port read, a replay, or a request that writes no directory row) delays the stream but does not lower its rate afterwards.
A request with no older request of its bank waiting can lose one cycle to a directory write in its bank.
Behind older requests of its bank, it also waits for them, and because one bank takes one request every two cycles on average, it can lose about one cycle for each of them.

Registers
---------

Register addresses are word addresses on ``cfg_addr``; every register is 32 bits.
An access is a four-phase handshake.
The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and holds all four until ``cfg_ack`` rises.
It then drops ``cfg_req``, the slice drops ``cfg_ack``, and the next request may start once ``cfg_ack`` is low.
Registers are served during directory initialization; a ``DIR_READ`` waits until initialization has ended.
Unlisted addresses read as 0 and ignore writes, and so do the bits outside the listed fields.
An access completes when ``cfg_ack`` rises; ``cfg_rdata`` is valid while ``cfg_ack`` is high.
All registers are in the ``fclk`` domain and are reset by ``rst_fclk_n`` alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48410100
     - identification
   * - 0x001
     - ``CAPS``
     - RO
     - 
     - [7:0] table depth, [15:8] parking slots (64), [19:16] ways (8), [23:20] banks (2)
   * - 0x002
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x003
     - ``STATUS``
     - RO
     - 
     - [0] initialization done, [1] enabled since reset (responses are no longer discarded), [2] idle (no transaction, no waiting request; memory commands still waiting in the ``uclk`` queue are not counted)
   * - 0x004
     - ``HOME_ID``
     - RW
     - 0
     - [6:0] value sent in completions
   * - 0x008 to 0x00B
     - ``PRESENT0`` to ``PRESENT3``
     - RW
     - 0xFFFFFFFF
     - agents 32n to 32n+31 present in the system; a snoop walk in flight when it is written may use the old or the new value
   * - 0x010
     - ``ERR_STATUS``
     - W1C
     - 0
     - see below
   * - 0x011
     - ``ERR_MASK``
     - RW
     - 0
     - a 1 lets the matching status bit raise ``cfg_irq``
   * - 0x012
     - ``ERR_LOG``
     - RO
     - 0
     - first uncorrectable error since ``ERR_STATUS`` bits 1, 3, 5 and 7 were last all clear, kept until an uncorrectable error finds them all clear: [1:0] memory (0 directory, 1 payload, 2 parking, 3 response), [2] bank, [10:3] set or row, [13:11] way, [20:14] syndrome, [31] valid
   * - 0x013
     - ``CE_COUNT``
     - RW
     - 0
     - corrected errors, saturating at 0xFFFF; a write clears it
   * - 0x014
     - ``UE_COUNT``
     - RW
     - 0
     - uncorrectable errors, as above
   * - 0x015
     - ``DISCARD_COUNT``
     - RW
     - 0
     - responses discarded while not yet enabled, as above
   * - 0x016
     - ``PROTOCOL_COUNT``
     - RW
     - 0
     - requests and responses refused, as above
   * - 0x018
     - ``MON_FILTER``
     - RW
     - 0
     - [8:0] partid, [14:9] pmg, [15] match pmg too, [16] enable
   * - 0x019
     - ``MON_COUNT``
     - RW
     - 0
     - requests taken from the request buffer with a matching partid (and pmg), refused ones included, wrapping; a write clears it
   * - 0x01A
     - ``REQ_COUNT``
     - RW
     - 0
     - requests taken from the request buffer, refused ones included (a request dropped for ``REQ_OVERFLOW`` is not taken), wrapping; a write clears it
   * - 0x020
     - ``INJECT``
     - RW
     - 0
     - [0] armed, [2:1] target (0 directory, 1 payload row A, 2 payload row B, 3 parking row), [8:3] first bit, [14:9] second bit, [15] flip both bits
   * - 0x030
     - ``DIR_SELECT``
     - RW
     - 0
     - [0] bank, [8:1] set, [11:9] way
   * - 0x031
     - ``DIR_READ``
     - WO
     - 
     - a write reads the selected entry; its acknowledge returns once the entry is in ``DIR_DATA_LO`` and ``DIR_DATA_HI``
   * - 0x032, 0x033
     - ``DIR_DATA_LO``, ``DIR_DATA_HI``
     - RO
     - 0
     - the entry's stored 64-bit code word, bits 31:0 and 63:32, as read before correction

``ERR_STATUS`` bits: [0] ``DIR_CE``, [1] ``DIR_UE``, [2] ``PAYLOAD_CE``, [3] ``PAYLOAD_UE``, [4] ``PARK_CE``, [5] ``PARK_UE``, [6] ``RSP_CE``, [7] ``RSP_UE``, [8] ``PROTOCOL``, [9] ``REQ_OVERFLOW``, [10] ``RSP_DISCARDED``, [11] ``ACCESS_ABANDONED``, [12] ``CREDIT_OVERFLOW``.
``cfg_irq`` is high while any bit of ``ERR_STATUS`` and ``ERR_MASK`` is set in both, a few ``cfg_clk`` cycles after the fact.
In ``ERR_LOG``, a payload row gives the table index in [10:3] and the syndrome of the uncorrectable row, row A's if both are, and a parking row gives the slot in [10:3]. Bits [2] and [13:11] are 0 for both and for a response, and [10:3] is 0 for a response.

Writing ``INJECT`` with bit 0 set arms it.
The next write of the target memory inverts the chosen bit (or both bits) of the 64-bit code word that it writes (46-bit for payload row A and a parking row, whose bits 46 to 63 flip nothing), and bit 0 clears.
Equal bit numbers with bit 15 set flip one bit.
For the directory, the word is the entry that the write updates.

Error protection
----------------

Directory entries, payload rows, parking rows and responses are protected by Hsiao SEC-DED codes, whose parity-check matrix has only odd-weight columns.
The check bits are the columns of weight one.
Data bit i takes the i-th column of weight three, then of weight five, then of weight seven, each group in ascending order of the column's value read as a binary number with check bit 0 as the least significant bit.
Check bit j is the exclusive OR of the data bits whose column has bit j set.
The code word is the check bits above the data bits.
A nonzero syndrome equal to a column is corrected; any other nonzero syndrome is uncorrectable.

.. list-table::
   :header-rows: 1

   * - Use
     - Code
     - Data bits
   * - Directory entry
     - (64,57)
     - [23:0] tag, [26:24] state (0 Invalid, 1 Exclusive, 2 Shared, 3 SharedCoarse, 4 Owned, 5 OwnedCoarse), [33:27] owner, [35:34] number of sharer pointers, [56:36] sharer pointers 0 to 2 at [42:36], [49:43], [56:50], or the coarse vector at [51:36] with [56:52] zero
   * - Payload row A, parking row
     - (46,39)
     - the request's bits 38:0
   * - Response
     - (32,26)
     - the response message

Each read of a directory set that enters the pipeline (a request, a replay, a retry or a ``DIR_READ``) counts at most one corrected and one uncorrectable error, for any of the set's eight ways.
A directory way whose entry is uncorrectable, or holds state 6 or 7, is taken as Invalid for that access, and the error is logged.
Its holders are then no longer tracked, which software must treat as a fatal error.
A payload or parking row with an uncorrectable error is used as read, and logged.

Resets
------

You may assert and release each reset at any time.
Inside, each clock's logic enters reset within three cycles of that clock after the pin falls and leaves it at the second edge after the pin rises, through a synchronizer of its own.
In scan mode the synchronizers are bypassed.
No port accepts a transfer while the logic behind it is in reset or initializing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_fclk_n``
     - 16 ``fclk`` cycles (20 ns), and one ``cfg_clk`` period plus 1.25 ns if that is longer (34.6 ns at 30 MHz)
     - Clears the transaction table, the parking queue, the pipeline, the request buffer, the credit counters and every register. Empties the memory command queue, whose ``uclk`` side is reset through a synchronized copy, so ``mc_cmd_valid`` falls at the first rising edge of ``uclk`` after ``rst_fclk_n`` asserts, and no command left in the queue is sent again. After release the slice initializes the directory to Invalid in 256 cycles. Responses are discarded and counted in ``DISCARD_COUNT`` until the enable bit is first set. A register access that the slice had not completed when the reset took effect inside, or that starts while the reset is asserted, is completed after the release without effect, with read data 0, and sets ``ACCESS_ABANDONED``. The reset takes effect within three ``fclk`` cycles after the pin falls. An access counts as acknowledged once the ``fclk`` half has sent its acknowledge, which reaches ``cfg_ack`` up to three ``cfg_clk`` cycles later; such an access completes normally, and the reset clears what a write wrote, as it clears every register. An acknowledge already given stays high until the master drops ``cfg_req``, and if the master drops it during the reset, ``cfg_ack`` falls after the release. An access that starts within four ``cfg_clk`` cycles after the release may be performed or abandoned, and ``ACCESS_ABANDONED`` tells which. Later accesses are performed normally.
   * - ``rst_uclk_n``
     - 8 ``uclk`` cycles (11.4 ns)
     - Forces ``mc_cmd_valid`` low. Queued commands are kept and resume, in order and without loss or repetition, when ``uclk`` leaves reset.
   * - ``rst_cfg_n``
     - 4 ``cfg_clk`` cycles (40 ns)
     - Abandons a register access and drops ``cfg_ack`` at the first ``cfg_clk`` edge after the pin falls. A queued access that has not completed is cancelled, so the first access after the reset cannot take an old acknowledge. The registers keep their values, but an access that the slice presented to them just before the reset took effect inside may already have acted, and if the master still holds ``cfg_req`` after the release the access is presented again. A write that the ``fclk`` half has already performed keeps its effect, so software that repeats it writes it twice.

Resets that overlap act as each would alone; the longest minimum length applies to the last one released.

The mesh stop's ends of the four north channels must be reset by ``rst_fclk_n`` too, so that credits and flits restart together.
After a reset of ``fclk`` alone, software sets the enable bit only once every agent has dropped this channel's lines and every old read and snoop has been answered, because the new directory knows none of them.
Clearing the enable bit later only holds back request credits; accepted requests and their responses complete normally.

Start-up
--------

After reset, software waits for ``STATUS`` bit 0, writes ``HOME_ID``, ``PRESENT0`` to ``PRESENT3`` and ``ERR_MASK`` as the system needs, then sets ``CTRL`` bit 0.
The slice then returns its eight request credits.
