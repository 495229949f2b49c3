Integration notes for the home agent slice
==========================================

``ha_slice`` is the directory home agent for one DDR5 channel, and you place it twelve times in each socket, once for each channel.
Each copy sits between its mesh stop, on its north edge, and its channel's memory controller, on its south edge.
The register port and the scan chains enter from the west.
The slice carries no line data, so its only wide paths are the mesh flits, the memory commands and the register port.

The port list, the message formats and the registers are in *Interface of the home agent slice*.
Sizes, budgets and the floorplan are derived in *Specification of the home agent slice*.
Every figure names the run that measured it.

Outline and pins
----------------

The die is 244.08 um (north and south) by 154.17 um, 37,630 um2, with the core of 239.76 x 149.85 um inset 2.16 um on every side.
Place each copy with its north edge toward its mesh stop and its south edge toward its memory controller.
The pin positions below are measured on run R25's final database by ``scripts/pin_summary.tcl``, in um along the edge from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Interface
     - Edge
     - Clock
     - Pins
     - Span along the edge (um)
   * - Request, response, snoop and completion channels (``mesh_``)
     - north
     - ``fclk``
     - 207
     - 11.05 to 219.76
   * - ``fclk``, ``rst_fclk_n``
     - north
     -
     - 2
     - 120.20 and 120.11
   * - Memory command port (``mc_``)
     - south
     - ``uclk``
     - 66
     - 107.05 to 113.48
   * - ``uclk``, ``rst_uclk_n``
     - south
     -
     - 2
     - 113.10 and 112.14
   * - Register port (``cfg_``)
     - west
     - ``cfg_clk``
     - 84
     - 75.18 to 86.03
   * - ``cfg_clk``, ``rst_cfg_n``
     - west
     -
     - 2
     - 85.45 and 85.36
   * - Scan chains (``scan_in``, ``scan_out``)
     - west
     - ``scan_clk``
     - 32
     - 9.32 to 86.12
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - west
     -
     - 3
     - 85.84, 82.67 and 50.70

Each mesh input goes into a flop next to its pin, and each mesh and ``mc_`` output comes from a flop.
Signal routing inside the slice stays on M1 to M7.
M8 and M9 carry its supply straps, so plan chip-level signal routes around the slice rather than over it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Clock
     - Source
     - Frequency
     - Insertion delay to match
   * - ``fclk``
     - socket fabric clock distribution
     - 800 MHz
     - 350 ps at SS, within 10%
   * - ``uclk``
     - the channel's memory controller, DDR5-5600 clock divided by 4
     - 700 MHz
     - 350 ps at SS, within 10%
   * - ``cfg_clk``
     - management network
     - 100 MHz
     - 350 ps at SS, within 10%
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift only

The port budgets assume that the neighbours' flops are clocked at the same moment as the slice's registers.
Drive each clock port so that the mean arrival at the slice's registers, 350 ps after the port, matches the arrival at the flops of the mesh stop, the memory controller or the register network on the other side.
Each tree's skew is at most 80 ps at every corner.
On run R25's final database, with extracted parasitics, the trees give the following (the project's clock check, one corner at a time; the macros have a typical view only, so their clock pins are timed at typical delay at every corner).
Skew is the spread of the registers' arrivals in one domain, and the macro offset is the mean arrival at the 16 macro clock pins against the fclk register mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - fclk mean (skew)
     - uclk mean (skew)
     - cfg_clk mean (skew)
     - Macro clock offset
   * - SS
     - 359.2 ps (71.0 ps)
     - 330.9 ps (48.1 ps)
     - 353.5 ps (56.4 ps)
     - -50.1 ps
   * - TT
     - 263.2 ps (66.9 ps)
     - 238.8 ps (27.4 ps)
     - 259.0 ps (24.8 ps)
     - -37.1 ps
   * - FF
     - 211.3 ps (68.5 ps)
     - 188.3 ps (18.0 ps)
     - 204.7 ps (12.3 ps)
     - -30.2 ps

The macro offsets rest on the kit's typical-only SRAM models, so they are estimates.

``uclk`` must reach the slice as the memory controller's divided clock, not as the DDR clock, because the slice holds no divider.
``scan_clk`` drives all three trees in scan shift, through a multiplexer at each tree's root.
In functional operation the slice ignores ``scan_in``, but its scan flops still time it against ``fclk``, so hold it or let it change only in the window given under Port budgets.

Port budgets
------------

Each port is timed against the clock of its interface, with the time that the neighbour takes outside the slice given as an input or output delay.
These delays do not count from the edge at the clock pin.
The constraints name one register of each domain as the reference (``-reference_pin``), the one whose clock arrives nearest the domain's mean at every corner, and the timer adds that register's clock arrival to every delay of the domain.
The budgets therefore follow the slice's clock insertion at each corner.
On run R25 the ``fclk`` delays count from close to the register mean in the table above, 359.2 ps at SS and 211.3 ps at FF.
Before the trees are built the constraints leave the reference out, and the delays count from the ideal edge.

The neighbour's figures are taken at the slice's pins, from or to the edge at the neighbour's own flops, and include the chip-level wire.
They hold while those flops are clocked together with the slice's register mean, as asked under Clocks.
If the neighbour's flops are clocked later than that mean, the difference comes off its launch budget into the slice and off the hold margin at its own inputs, and eases the other two figures by the same amount.
An earlier clock does the reverse.

The slice's own part is the period less the delay outside and the setup uncertainty (38 ps on ``fclk``, 43 ps on ``uclk``, ``cfg_clk`` and ``scan_clk``).
Hold is checked with 8 ps of uncertainty in every domain.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 18 9 11 11 19 32

   * - Interface
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Slice's part
     - Neighbour's part
   * - Mesh channels (``mesh_``)
     - ``fclk``
     - 812 / 60 ps
     - 812 / -20 ps
     - 400 ps each way. Outputs change no earlier than 28 ps after the edge.
     - The mesh stop's outputs reach the slice's pins between 60 ps and 812 ps after its edge. From each slice output it has 812 ps to its flop's setup, and may need up to 20 ps of hold at the pin.
   * - Memory command port (``mc_``)
     - ``uclk``
     - 570 / 0 ps
     - 570 / 0 ps
     - 815.6 ps each way. Outputs change no earlier than 8 ps after the edge.
     - The controller's outputs reach the slice's pins no later than 570 ps after its edge and may change at the edge. From each slice output it has 570 ps to its flop's setup, and its wire from the pin must cover its flop's hold time.
   * - Register port (``cfg_``)
     - ``cfg_clk``
     - 5,000 / 0 ps
     - 5,000 / 0 ps
     - 4,957 ps each way. Outputs change no earlier than 8 ps after the edge.
     - As for the memory controller, with 5,000 ps, half the period.
   * - ``scan_in``
     - ``fclk``
     - 200 / 60 ps
     -
     - 1,012 ps
     - The test controller holds each ``scan_in``, or changes it between 60 ps and 200 ps after the ``fclk`` edge.
   * - ``scan_out``
     - ``fclk``
     -
     - 812 / -20 ps
     - 400 ps. Outputs change no earlier than 28 ps after the edge.
     - As for a mesh output. Each ``scan_out`` follows the last flop of its chain, an ``fclk`` flop, and toggles with it.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     -
     - untimed
     -
     - ``scan_mode`` and ``scan_en`` are held at 0 by the constraints.
     - Hold ``scan_mode`` and ``scan_en`` at 0.
   * - Resets (``rst_fclk_n``, ``rst_uclk_n``, ``rst_cfg_n``)
     -
     - none
     -
     - 1,250 ps from the pin to its synchronizers, without a hold check.
     - Assert and release at any time, for at least the minimum lengths under Resets.

.. list-table:: Scan shift mode (``shift``)
   :header-rows: 1
   :widths: 18 9 11 11 19 32

   * - Interface
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Slice's part
     - Neighbour's part
   * - Every other input, ``scan_in`` and the functional inputs included
     - ``scan_clk``
     - 5,000 / 0 ps
     -
     - 4,957 ps
     - The tester changes each input between the ``scan_clk`` edge and 5,000 ps after it.
   * - Every output, ``scan_out`` and the functional outputs included
     - ``scan_clk``
     -
     - 5,000 / 0 ps
     - 4,957 ps. Outputs change no earlier than 8 ps after the edge.
     - The tester samples each output in the second half of the cycle, up to the next edge.
   * - ``scan_en``
     - ``scan_clk``
     - 5,000 / 0 ps
     -
     - 4,957 ps
     - As for the other inputs. The shift constraints hold it at 1, and the final timing and the timing models free it, so that its change between shift and capture is timed.
   * - ``scan_mode``
     -
     - held at 1
     -
     -
     - Hold at 1 through shift and capture.
   * - Resets
     -
     - held at 1
     -
     -
     - Hold released (high) through shift and capture.
   * - ``fclk``, ``uclk``, ``cfg_clk``
     -
     - untimed
     -
     -
     - Not selected at the root multiplexers.

In shift the three trees run from ``scan_clk``, so its reference register is the one nearest the mean of all three.
The mesh figures are derived in *Specification of the home agent slice*, section Mesh ports, and the memory and register port figures in its section Memory controller and register ports.
The minimum delays of 0 ps on the ``mc_`` and ``cfg_`` ports, and the ``scan_in`` window, are the constraints' own and are not derived there.

Resets
------

The three resets are active low.
You may assert them asynchronously and release them at any time, because each is synchronized inside.
Each must be held for its minimum length, counted in cycles of clocks that are running.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - Clocks that must run during it
   * - ``rst_fclk_n``
     - 16 ``fclk`` cycles (20 ns), and one ``cfg_clk`` period plus 1.25 ns if that is longer
     - ``fclk``, ``uclk`` and ``cfg_clk``
   * - ``rst_uclk_n``
     - 8 ``uclk`` cycles (11.4 ns)
     - ``uclk``
   * - ``rst_cfg_n``
     - 4 ``cfg_clk`` cycles (40 ns)
     - ``cfg_clk`` and ``fclk``

If you drive all three from one source with all clocks running at their highest frequencies, 40 ns meets all three minimums.
Drive each reset free of glitches.
A pulse shorter than its minimum, and in particular one shorter than a clock period, can reach the synchronizer of one clock and miss that of another, and then leave the command queue's two sides out of step.

You must also apply ``rst_fclk_n`` to the mesh stop's ends of the four north channels.
The slice's credit counters and request buffer restart empty after an ``fclk`` reset, so the mesh stop's credits and flits in flight must restart with them.
If the mesh stop kept its credits, it could send more requests than the slice has buffer slots.

Start-up
--------

Bring the slice up in this order.

#. Hold ``scan_mode`` and ``scan_en`` at 0.
#. Start ``fclk``, ``uclk`` and ``cfg_clk``.
#. Assert the three resets, and ``rst_fclk_n`` at the mesh stop's ends, for at least their minimum lengths, then release them in any order.
#. Start the first register access no earlier than four ``cfg_clk`` cycles after ``rst_fclk_n`` is released, because an access that starts earlier may be abandoned (see the interface, Resets).
#. The slice initializes its directory in 256 ``fclk`` cycles. The mesh stop returns its snoop and completion buffer depths as credit pulses.
#. Software waits for ``STATUS`` bit 0, writes ``HOME_ID``, ``PRESENT0`` to ``PRESENT3`` and ``ERR_MASK`` as the system needs, and then sets ``CTRL`` bit 0.
#. The slice returns its eight request credits, one per cycle, and traffic can start.

After an fclk reset alone
-------------------------

A reset of ``fclk`` alone empties the directory while agents may still hold the channel's lines and old reads and snoops may still be in flight.
The slice holds back its request credits until software sets the enable bit again.
Until then it discards all responses and counts them in ``DISCARD_COUNT``.

Before it sets the bit, software must make sure that every agent has dropped this channel's lines and that every old read and snoop has been answered.
Otherwise a late acknowledge could retire a new transaction that reuses an entry, and the directory would miss holders that it never saw.
How the agents drop their lines without this home is a matter for the system, outside the slice.

A register access that was in progress when the reset came is completed without effect, with read data 0, and sets ``ACCESS_ABANDONED``.
Software should repeat it.
An access whose acknowledge comes within three ``cfg_clk`` cycles after the reset asserted may instead return its read data normally, and a write that it made has then been cleared by the reset, so software should repeat any write that it made around an ``fclk`` reset.

Resets of ``uclk`` or ``cfg_clk`` alone need no action from software.
Queued memory commands resume after a ``uclk`` reset, and the registers keep their values through a ``cfg_clk`` reset.

What the slice assumes of its neighbours
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Assumption
   * - Mesh stop
     - Flops at its ends of the four north channels, reset by ``rst_fclk_n``. It uses 812 ps of each ``fclk`` cycle on each side, its outputs change no earlier than 60 ps after the edge, and its inputs need no more than 20 ps of hold. It sends at most one request per cycle and only while it holds a credit. After an ``fclk`` reset it holds no request credit and returns at most 31 snoop and 31 completion credits.
   * - Mesh stop, throughput
     - Eight request credits sustain the goal of 0.6 requests per cycle if the credit loop, from a request on ``mesh_req_data`` to the next request that uses its returned credit, takes at most 13 cycles. The slice pulses ``mesh_req_credit`` three cycles after the request when HEAD takes it at once (request in cycle 0, pulse in cycle 3), and about four on average on the workload, so the goal holds while the mesh stop uses a returned credit within 9 cycles of its pulse. One request per cycle would need the whole loop within 8 cycles.
   * - Memory controller
     - It uses 570 ps of each ``uclk`` cycle on each side. It takes a command when ``mc_cmd_valid`` and ``mc_cmd_ready`` are both high, keeps commands to one line in order, sends MemRd data straight to the named agent with its tag and index, and takes MemWr data from the named agent.
   * - Management network
     - It uses half of each ``cfg_clk`` cycle on each side. It holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` steady while ``cfg_req`` is high, keeps ``cfg_req`` high until ``cfg_ack`` rises, and raises it again only after ``cfg_ack`` has fallen. It treats ``cfg_irq`` as a level.
   * - Tester
     - It drives ``scan_clk`` at up to 100 MHz and runs the chains as described under Scan test.
   * - Caching agents
     - They follow the agent rules in *Interface of the home agent slice*, section Agent rules.

Scan test
---------

The slice's flops are mux-D scan flops (SDFH) on 16 chains, from ``scan_in[n]`` to ``scan_out[n]`` on the west edge.
The chains are stitched by location after placement.
Each takes one band of the core and runs through the band's ``cfg_clk`` flops, then its ``uclk`` flops, then its ``fclk`` flops, so every chain ends on an ``fclk`` flop (*Specification of the home agent slice*, section Scan).
On run R25's final database 26 flops stay off the chains: the 10 flops with an asynchronous clear of the five level-copy reset synchronizers, and the first stages of the five registered-copy reset synchronizers and of the 11 crossing synchronizer bits, which are kept plain so that they feed only their second stage.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 26 30

   * - Phase
     - ``scan_mode``
     - ``scan_en``
     - Clock
     - Resets
   * - Functional
     - 0
     - 0
     - ``fclk``, ``uclk``, ``cfg_clk``
     - as under Resets
   * - Shift
     - 1
     - 1
     - ``scan_clk``, up to 100 MHz
     - held high
   * - Capture
     - 1
     - 0
     - ``scan_clk``, up to 100 MHz
     - held high

``scan_mode`` selects ``scan_clk`` at the root multiplexer of each of the three trees and bypasses the reset synchronizers.
``scan_en`` switches every scan flop to its scan input, opens every clock gate and disables every macro.
In capture the flops take their functional inputs on ``scan_clk``.
The kit's scan flop keeps its checks on both inputs whatever ``scan_en`` is, so the shift constraints time capture at 100 MHz too (*Specification of the home agent slice*, section Modes).
The shift constraints hold ``scan_mode`` at 1 and the resets released, and time ``scan_en`` as a tester input, so the flops behind the clock gates are timed in shift like every other flop.
Drive and sample the ports within the shift budgets under Port budgets.

The chain check (``make check-scan SCAN_ODB=build/flow/6_final.odb``) traces every chain from its ``scan_in`` through each flop and latch to its ``scan_out``.
On run R25's final database it passed and found the chains below, 9,781 scan flops in all, every one on a chain and every SE pin on ``scan_en``.
The chains are balanced within 1 flop, against a limit of 5%.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 18 24

   * - Chains
     - Flops each
     - Trees, in chain order
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 8, 10, 11, 13, 14
     - 611
     - ``fclk``
     - none
     - inverted
   * - 9, 12, 15
     - 612
     - ``fclk``
     - none
     - not inverted
   * - 2
     - 611
     - ``cfg_clk``, ``fclk``
     - 1
     - inverted
   * - 3
     - 612
     - ``cfg_clk``, ``uclk``, ``fclk``
     - 2
     - not inverted
   * - 4
     - 611
     - ``cfg_clk``, ``uclk``, ``fclk``
     - 2
     - inverted
   * - 5, 7
     - 611
     - ``uclk``, ``fclk``
     - 1 each
     - inverted
   * - 6
     - 612
     - ``uclk``, ``fclk``
     - 1
     - not inverted

A lockup latch (DLLx1) stands wherever a chain passes from one tree to the next, eight on run R25.
It is clocked by the tree that the chain leaves and is open while that clock is low, so it holds the bit through the next tree's edge whatever the skew between the trees.
In shift that skew is the difference in the route from the ``scan_clk`` pin to each root multiplexer.
The latch passes its bit within the same cycle, so loading a chain takes as many ``scan_clk`` cycles as it has flops, 612 on run R25 (6.12 us at 100 MHz).

SDFH has only an inverted output, so the bit inverts at every flop, and the chain check found no other inversion on any chain.
Counted from 1 at ``scan_in``, flop k holds the bit that entered at ``scan_in`` inverted k - 1 times, and ``scan_out`` gives it inverted once for every flop of the chain.
The 611-flop chains therefore invert from end to end, and the 612-flop chains do not.

The shift simulation (``make scan-shift``) shifted 868 cycles of random data through all 16 chains of run R25's final netlist and read every bit back, in ``make signoff``.

Power
-----

The slice's supply pins are straps on M8 (6.25 um pitch for each rail) and M9 (25 um pitch), 2 um wide, over rails on M1 and M2, straps on M5 and M6, and sparse M7 straps.
Its static IR-drop analysis feeds each rail at bumps 50 um apart over the slice, landing on those straps.
The drop must stay within 3% of the supply on each rail at the workload's power, with 2.0 mW for each directory macro and 0.6 mW for each two-port macro (18.4 mW for the twelve macros).

The slice takes the whole 3%, because no chip-level grid lies between those bumps and its straps.
If you feed the slice through a grid of your own, or space the bumps more widely, your drop adds to the slice's.
Give the slice team the drop at its pins, and the slice's limit is then tightened by that amount in its sign-off configuration, so that the two levels together stay within 3%.

On run R25's final database, signoff's static drop at the workload's power is 2.33% on VDD, at the east park-queue macro, and 2.20% on VSS, at the west one.
The drop was analysed with a bump of each rail every 50 um, VDD bumps on the M9 straps at x 18.66, 68.66, 118.66, 168.66 and 218.66 um and VSS bumps at x 31.16, 81.16, 131.16, 181.16 and 231.16 um, in rows at y 25, 75 and 125 um, each fed at three points 6 um apart along its strap.
Place the chip's bumps of each rail over these straps at that pitch or closer, with at least two V9 cuts at each landing, as the kit's rule for a wide M9 wire asks.
A copy placed at another phase of the bump array (copies 244.08 um apart shift by 19.08 um against the 25 um strap pitch) needs a grid of yours between the bumps and its straps, and that grid's drop comes out of the 3%.
The workload's power and the macro loads are estimates, because the macros' power comes from the kit's typical-only models.

Timing closure
--------------

On run R25's final database, the flow's final report of each mode and corner, one session each with extracted parasitics and the committed constraints, gives these worst slacks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - ``func``
     - +14.66 ps
     - +149.21 ps
     - +218.80 ps
     - +21.20 ps
     - +10.70 ps
     - +0.14 ps
   * - ``shift``
     - +2,049.39 ps
     - +2,831.08 ps
     - +3,219.78 ps
     - +21.20 ps
     - +10.70 ps
     - +0.14 ps

The hold repair before the detailed route added 2,501 buffers, 255.3 um2 or 2.41% of the standard-cell area (the project's cell check on R25's final database).
Check hold at the chip level with the early models below, or flat with the slice's netlist and parasitics.

Views handed over
-----------------

The Makefile builds these views from the routed database (``make gds views final-timing``).
The LEF abstract and the timing models are also committed under ``views/``, and signoff checks that the committed copies equal the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``build/flow/6_final.gds``, the slice's layout. The kit's fakeram macros have no layout, so the GDS holds only references to them.
   * - LEF
     - ``views/ha_slice.lef``, the abstract, with signal pins on their edges, supply pins on M8 and M9, and obstructions up to M7.
   * - Liberty
     - ``views/ha_slice_MODE_CORNER.lib`` and ``views/ha_slice_MODE_CORNER_min.lib``, a late and an early timing model for each mode (``func`` and ``shift``) at each corner (SS, TT and FF). Read them as a pair, described below.
   * - Netlist
     - ``build/flow/6_final.v``, the final Verilog netlist, with the scan chains.
   * - SPEF
     - ``build/flow/6_final.spef``, parasitics extracted from the final layout with the kit's one set of rules.
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, which read ``constraints/common.sdc``.
   * - Routed database
     - ``build/flow/6_final.odb``, the OpenROAD database that the views come from.

The timing through the macros rests on the kit's single typical view of each macro, so the Liberty arcs that pass through a macro are estimates.

Timing models
~~~~~~~~~~~~~

``flow/views.tcl`` loads the database with only its own corner, reads the mode's constraints without the port drivers, propagates the clocks, and reads the parasitics.
``flow/write_model.tcl`` then measures each port on the flat block in that session and writes the pair of models.
Read both files of a mode and corner, the late one for setup and the early one for hold:

.. code-block:: tcl

   read_liberty -max views/ha_slice_func_SS.lib
   read_liberty -min views/ha_slice_func_SS_min.lib

The two files hold the same cell ``ha_slice`` with the same pins and arcs, and differ only in the clock-to-output delays and output transitions.
One Liberty arc holds one delay, and OpenSTA keeps only the first of two arcs between the same pins, so a single file cannot give an output both its late and its early arrival.
If you read the late file alone, the early arrival at each output comes out later than the block's own, and hold at the next level is optimistic.

The library header (units, thresholds, supply voltage and operating conditions) is copied from the kit's standard-cell library of the same corner.
The cell's area is the die area, and buses are written as bus groups.
Each arc is taken from the worst path through its port, for a rising and a falling port separately, with the flat timing's derates:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Arc
     - Value
     - Index
   * - ``setup_rising``, ``hold_rising`` on an input, to the capture clock's pin
     - Setup: the data delay from the port, minus the capture clock's latency, plus the register's setup time. Hold: the latency, minus the data delay, plus the hold time.
     - Input transition 0 (the constraints' own), 25 and 75 ps
   * - ``rising_edge`` on an output, from the launching clock's pin
     - The arrival at the port after the clock edge, through the clock tree, the register, the logic and the output wire, divided by 1.05 in the late file and by 0.95 in the early file. The transition is the port's.
     - Output load 2, 5, 10 (the constraints' own), 20 and 40 fF
   * - Input pin capacitance
     - The pin and wire capacitance of the port's net.
     -

The next level applies the derates of ``constraints/common.sdc`` to the model's delay arcs but not to its setup and hold arcs.
The setup and hold values therefore carry the derates already, and the delays are divided by them so that the derated arrival equals the block's.
Each figure contains the slice's own clock tree, so the models carry no clock-tree-path arcs, and the latency of your tree up to the clock pin is added as for any cell.

The tables are measured on the flat block with ``set_input_transition`` and ``set_load`` on the timed ports.
The parasitics are read again after each change of load, because OpenSTA times a load set after them as if it were not there.
The writer then restores the constraints' values, measures the ports again and stops if any figure has moved by more than 0.001 ps.
At the constraints' own load and transition the tables hold the flat figures, and between the index points the next level interpolates.
Beyond 40 fF or 75 ps it extrapolates, so keep the loads and input transitions of the slice's ports within the index.

Ports without a timed path get a pin without an arc, and the writer lists them by reason:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Mode
     - Reason
     - Ports
   * - ``func``
     - clock pin
     - ``fclk``, ``uclk``, ``cfg_clk``
   * - ``func``
     - untimed
     - ``scan_clk``, ``scan_mode`` and ``scan_en`` (held by the constraints), ``mc_cmd_data[1]`` and ``mc_cmd_data[24]`` (constant)
   * - ``func``
     - exception
     - ``rst_fclk_n``, ``rst_uclk_n``, ``rst_cfg_n`` (bounded like crossings), ``scan_in[2]`` to ``scan_in[7]`` (first register on ``cfg_clk`` or ``uclk``, under an ``fclk`` crossing bound)
   * - ``shift``
     - clock pin
     - ``scan_clk``
   * - ``shift``
     - untimed
     - ``fclk``, ``uclk``, ``cfg_clk`` (not selected), ``rst_fclk_n``, ``rst_uclk_n``, ``rst_cfg_n`` and ``scan_mode`` (held by the constraints), ``mc_cmd_data[1]`` and ``mc_cmd_data[24]``

That is 3 clock pins, 5 untimed and 9 exception ports in ``func`` and 1 clock pin and 9 untimed ports in ``shift``, the same at every corner.
No port is left out as asynchronous, because the resets are bounded as crossings in ``func`` and held in ``shift``.
Every other port has both its arcs: 381 ports in ``func`` and 388 in ``shift``.
On R16's hold-stage database each model takes about six minutes with four threads, most of it in the input sweeps.

Checking the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` compares each timing model with the flat timing of the same database, SPEF, constraints and corner.
For each mode and corner, an OpenROAD session times the flat block without port drivers, as the views are written.
An OpenSTA session then links the late and the early model into a wrapper with the block's ports, with the same clocks, port loads and derates and with propagated clocks, as the next level times it.
Both sessions take the same figures from the worst path through each listed port:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Figure
     - Port
     - Meaning
   * - setup, hold
     - input
     - The margin that a setup or hold arc of the model stands for: the data delay from the port against the capture clock's latency, plus the register's own setup or hold time. Clock uncertainty is not included.
   * - late, early
     - output
     - The arrival at the port after the launching clock edge, for the latest and for the earliest path.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Ports checked
   * - func
     - ``mesh_req_valid``, ``mesh_req_data[0]``, ``mesh_req_data[71]``, ``mesh_rsp_valid``, ``mesh_rsp_data[0]``, ``mesh_rsp_data[31]``, ``mesh_snp_credit``, ``mesh_req_credit``, ``mesh_snp_valid``, ``mesh_snp_data[63]``, ``mesh_cmp_valid``, ``mesh_cmp_data[0]``, ``mc_cmd_ready``, ``mc_cmd_valid``, ``mc_cmd_data[0]``, ``mc_cmd_data[63]``, ``cfg_req``, ``cfg_write``, ``cfg_addr[15]``, ``cfg_wdata[0]``, ``cfg_ack``, ``cfg_rdata[31]``, ``cfg_irq``, ``scan_in[0]``, ``scan_in[15]``, ``scan_out[0]``, ``scan_out[15]``
   * - shift
     - ``scan_in[0]``, ``scan_in[5]``, ``scan_in[15]``, ``scan_out[0]``, ``scan_out[5]``, ``scan_out[15]``

Every figure must come from the same launch and capture clock on both sides and agree within 0.5 ps.
The model's figures are flat figures that the writer stores and the reader reads back, so only rounding may part them.
The Liberty file holds five decimals of a picosecond, and the check records three.
On the stand-in below, the largest difference between the two sides was 0.001 ps.
The tolerance of 0.5 ps lies far above that rounding and far below the smallest margin in the constraints, the 8 ps of hold uncertainty.

A missing file of either model, a line of the flat figures that does not parse, a port that the model lacks, a port that is untimed on either side and a path that ends at a timing exception all fail the check.
``make check-views-test`` shows that the comparison passes a model against its own figures and fails a copy whose setup arc of ``mesh_req_data[0]`` is raised by 10 ps.

For models written from a database that has no SPEF yet, ``VIEW_ODB`` names the database and ``VIEW_PLACEMENT_ESTIMATE=1`` times it on the placement estimate instead.
``make views`` waits for the routed database, so run the views script directly for such a stand-in, one session at a time:

.. code-block:: sh

   MODE=func CORNER=SS VIEW_DIR=build/models VIEW_ODB=build/flow/6_1_hold.odb VIEW_PLACEMENT_ESTIMATE=1 \
     openroad -no_init -exit flow/views.tcl
   make check-views VIEW_DIR=build/models VIEW_ODB=build/flow/6_1_hold.odb VIEW_PLACEMENT_ESTIMATE=1

On run R16's hold-stage database, on the placement estimate, the check gives:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - Mode
     - Corner
     - Result
     - Ports checked
     - Largest difference between flat and model
   * - ``func``
     - SS
     - PASS
     - 27
     - 0.001 ps (``mesh_snp_credit`` setup)
   * - ``func``
     - TT
     - PASS
     - 27
     - below 0.001 ps
   * - ``func``
     - FF
     - PASS
     - 27
     - below 0.001 ps
   * - ``shift``
     - SS
     - PASS
     - 6
     - below 0.001 ps
   * - ``shift``
     - TT
     - PASS
     - 6
     - below 0.001 ps
   * - ``shift``
     - FF
     - PASS
     - 6
     - below 0.001 ps

``make check-views-test`` passed on the ``func`` SS pair, and failed the copy with the raised arc on ``mesh_req_data[0]`` alone (+10.0 ps), as it must.
These are stand-in results on estimated parasitics.

On run R25's final database with its SPEF, in ``make signoff``, the check passed at every corner in both modes, 27 ports in ``func`` and 6 in ``shift``, with no difference above the 0.1 ps that its printout shows.
A few of its lines in ``func`` at SS, in ps:

.. code-block:: text

   check: PASS mesh_req_data[0]   input  fclk/rise    setup flat -12.8, model -12.8 (+0.0); hold flat 154.4, model 154.4 (+0.0)
   check: PASS mesh_snp_valid     output fclk/rise    late flat 547.6, model 547.6 (+0.0); early flat 456.2, model 456.2 (+0.0)
   check: PASS mc_cmd_data[0]     output uclk/rise    late flat 548.6, model 548.6 (+0.0); early flat 468.5, model 468.5 (+0.0)
   check: PASS cfg_wdata[0]       input  cfg_clk/rise setup flat -122.4, model -122.4 (+0.0); hold flat 229.6, model 229.6 (+0.0)
   check: PASS cfg_rdata[31]      output cfg_clk/rise late flat 522.8, model 522.8 (+0.0); early flat 445.3, model 445.3 (+0.0)
   check: PASS scan_in[0]         input  fclk/rise    setup flat 10.7, model 10.7 (+0.0); hold flat 131.1, model 131.1 (+0.0)

Note that an input's setup figure is its arc's setup time at the port, so a negative figure means that the data may arrive after the clock edge at the port.

OpenSTA's own model writer (``write_timing_model``), used before, failed this check at every corner in both modes.
It left the 5% OCV out of the input arcs (22 to 43 ps of setup margin at SS), kept one clock-to-output figure for late and early (early arrival up to 29 ps late at SS), and left out the output wire (late arrival up to 17 ps early).
The writer above takes every figure from the flat timing instead, and the early file gives the outputs their early arrival.

The check covers only the listed ports and, for each, the worst path and its capture clock, at the constraints' own load and transition.
It does not compare the other table points, output transitions, pin capacitances or the abstract.
