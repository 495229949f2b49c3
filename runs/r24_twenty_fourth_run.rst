Run R24: top straps for the corner macros, and grid via stacks against signal wires
===================================================================================

R24 is ``make`` from an empty build at commit 5808462, eight threads, followed by the route stages of commit 0fcd6f1 and the ECO of commit 9e2056c.
It closes the two items that R23's signoff run left open: the static IR drop at the park-queue macros in the top corners, and one M4 spacing marker between a signal net and a power-grid via stack.

Static IR drop
--------------

R23's signoff read 3.76% on VSS at the west park-queue macro and 3.12% on VDD at the east one, against 3%.
The bumps are modelled 50 um apart for each rail, and the nearest VSS bump lies about 23 um east of the west macro and the nearest VDD bump about 17 um west of the east one, so each corner's current crossed that far on M8.
A study on R23's final database rebuilt only the supply grid and ran OpenROAD's drop analysis with signoff's layer resistances, instance power and feed points.
It reproduced 3.76% and 3.12% on the old grid, and read 2.34% and 2.20% with M8 at 6.25 um for each rail and both top layers at the kit's 2 um maximum width (the table is in *Specification of the home agent slice*, Power grid and IR drop).
Commit 5808462 puts that grid in ``flow/pdn.tcl``.
M8 and M9 carry no signals, so the placement, the trees and every repair before the detailed route came out as R23's.
All 79,617 instances of R24's placed database stand where R23's do, with the same masters, the repair logs after the trees are the same line for line, and the hold stages inserted the same buffers (92 and 593 at func FF, 48 at shift FF, 1 at shift TT).
The first global route's wire length moved from 920,068 to 920,063 um.

Signoff's drop check on R24's final database (``signoff run --only routing,ir``):

.. code-block:: text

   ir drop/VSS  2.1941 % (at most 3), 15.4 mV at u_park_queue.g_ram[0].u_ram.u_macro (5.2, 130.368)
   ir drop/VDD  2.3383 % (at most 3), 16.4 mV at u_park_queue.g_ram[1].u_ram.u_macro (238.858, 131.136)

Supply via stacks against signal wires
--------------------------------------

On R23 the detailed router ended with no violation, and signoff's routing check, which runs the router's checker afresh, found one marker pair on M4 between net ``_020794_`` and the M4 landing of the VDD via stack from the M2 rail to the M5 strap at x 153.85 um.
The same checker over R23's routed database found that pair and no other marker between a supply and a signal net.
Commit 0fcd6f1 adds the stage ``6_2_supply`` (``flow/supply_clear.tcl``) after the detailed route.
It runs the checker over the whole routed database, removes each grid via stack that a marker puts against a signal wire, and checks the removed stacks' surroundings again in a new session, because the checker keeps the database that it read first (in the same session the marker was still reported after the stack was gone).

.. list-table::
   :header-rows: 1

   * - Database
     - Markers between supply and signal
     - Stacks removed
     - Second step
   * - R23's ``6_2_route.odb``
     - 2 (spacing and end-of-line keep-out, at one place)
     - 1 (4 shapes)
     - passes
   * - R23's ``6_2_route.odb`` with the stack kept
     - 2
     - none
     - fails, 2 markers remain
   * - R24's ``6_2_route.odb``
     - 0
     - 0
     - passes

R24's detailed route took other paths than R23's (49,873 violations after the first pass against 49,525), because the denser M8 brought more M7-to-M8 vias into the router's view.
Its violations after each pass: 49,873, 12,514, 11,286, 946, 167, 70, 3 and 0 after pass 8, 52.8 minutes, 773,422 um of wire and 1,061,523 vias (R23: 13 passes, 49.5 minutes, 773,238 um).
Signoff's routing check on R24: 0 rule violations, 0 of 78,359 signal nets open, 0 shorts, no net above M7.

The ECO
-------

The ECO wrote 5 swaps at func SS and 1 at shift FF, where the hold slack read -2.93 ps before the swap and +2.96 ps after it on the extracted parasitics.
The shift FF swap was the first swap of a name with brackets, ``u_cmd_fifo.read_gray_q\[1\]$_SDFFE_PP0P_``, and ``flow/eco_apply.tcl`` stopped on it, because reading the line as a Tcl list dropped the escapes.
Commit 9e2056c splits the line on blanks, and the stage then made its swap with every routed wire kept (78,233 nets).
In the same ECO session, the setup figure after the hold swap read -6,043 ps in shift at FF, while the final report of the same database reads +2,910 ps; the cause was not looked into.

Final timing
------------

The flow's final reports, one session for each mode and corner with extracted parasitics (shift with ``scan_en`` free), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - R23 setup
     - R23 hold
     - R24 setup
     - R24 hold
   * - func SS
     - +23.46
     - +18.68
     - +23.97
     - +16.64
   * - func TT
     - +161.35
     - +15.13
     - +161.96
     - +13.03
   * - func FF
     - +227.31
     - +5.35
     - +228.05
     - +6.66
   * - shift SS
     - +1,682.29
     - +18.68
     - +1,678.75
     - +16.64
   * - shift TT
     - +2,515.00
     - +15.13
     - +2,509.23
     - +13.03
   * - shift FF
     - +2,915.96
     - +1.26
     - +2,909.99
     - +2.96

Signoff
-------

``make -j 3 THREAD_COUNT=5 signoff SIGNOFF_FLAGS=--record`` at commit 85d1993, whose views and empty pending list came from this run, rebuilt nothing (every stage's inputs were unchanged), ran every project check and then the signoff run, and ended with status 0:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 852 s
   PASS  routing      5 of 5 items passed, 1858 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  drc          3 of 3 items passed, 2110 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Signoff figure
     - R23 (``--record`` at 68f0b5b)
     - R24
   * - worst setup (func SS)
     - +23.457 ps
     - +23.974 ps
   * - worst hold (shift FF)
     - +1.255 ps
     - +2.959 ps
   * - static IR drop
     - 3.76% VSS, 3.12% VDD (open)
     - 2.19% VSS, 2.34% VDD
   * - routing markers
     - 2 at one place (open)
     - 0
   * - power at the workload
     - 72.679 mW
     - 72.680 mW
   * - wire length
     - 773,238 um
     - 773,422 um
   * - verdict
     - SIGNOFF OPEN (ir, routing)
     - SIGNOFF PASS

The project's own checks in the same target all passed: the unit tests, the four-state reset check, the models, the flow checks through placement, the layout, cell and clock checks with their failing cases, the timing-model check against flat timing at every corner in both modes, and the chain check and shift simulation on the final database.
The clock check read fclk 348.0 ps mean insertion with 56.5 ps skew at SS, and the cell check 2,472 hold buffers (2.39% of standard-cell area) and 7.65% SLVT cells.
Signoff notes that the macros' power and timing rest on the kit's typical-only views, so the drop and the paths through the macros are estimates.

R24 did not start from one commit.
Its stages through the detailed route ran at 5808462, the new stage after the route at 0fcd6f1, and the ECO and everything after it at 9e2056c.
Each later commit left the inputs of the stages that had already run unchanged, and make, which reruns a stage when the content of its inputs changes, reran none of them at 85d1993.
R23 and R24 show that the flow repeats at eight threads: from the same inputs they gave the same placement and the same repairs.
A whole ``make signoff`` from an empty build at one commit has not been run since these changes.

``signoff run signoff/ha_slice.toml --release`` at commit 740d958, on the same build, which adds the record check against the committed ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ha_slice: 30 passed; not applicable: frozen, antenna, levels, faults
