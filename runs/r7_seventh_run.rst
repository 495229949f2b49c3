R7: padded placement against the table's routing hot spot
=========================================================

Run R7 takes the RTL of commit 12c8b5e (R6's RTL with the payload reader fix of review case D1) through the flow of the same commit, to the first global route.
It tests one fix for R6's stalled detailed route: every cell padded by one site on each side in global placement.
R7 was stopped after the first global route, because the overflow rose from 42 to 375.

Cause
-----

R6's detailed route stalled at 8,554 violations after eight iterations, 90% of them in the band x = 40 to 100 um, y = 120 to 150 um.
The nets named most often in the router's report are the table's address compare buses, for example::

    net14054 drv=place14055/Y(BUFx2_ASAP7_75t_L) loads=14 bbox=(55.1,123.5)-(99.4,137.3)
       _081080_/A1(OA22x2_ASAP7_75t_R) _081054_/A1(OA22x2_ASAP7_75t_R) ...
    net11505 drv=place11506/Y(BUFx6f_ASAP7_75t_L) loads=31 bbox=(71.6,117.8)-(95.2,139.8)
       _081664_/B1(OAI22x1_ASAP7_75t_R) _070049_/B(XNOR2x2_ASAP7_75t_R) ...

The violations are shorts and end-of-line spacing on M2 to M4.
In 10 um bins the cells there fill 60 to 65% of the area after placement and 67 to 90% after the trees, the route repair and the hold buffers, against 55 to 62% in the rest of the north band.
The placer's congestion estimate did not see the spot.
With routability-driven placement on R6's database the top 0.5% of its tiles read 0.93 of capacity, under the target of 1.01, and at targets of 0.85 and 0.80 it inflated 0.64 um2 of cells before giving up (GPL-0054, no improvement in three iterations).

Fix tried
---------

Global placement padded every cell by one site on each side (utilization of the free area 51.6% padded, against 43.0% unpadded).

* At the specification's target density of 0.62 (R7's first attempt), placement read -106.5 ps on one parking-queue path and the fclk leaves spread from 387.5 to 544.6 ps (90th percentile 481.8 ps), against 344.3 to 461.0 ps on R6, which would have broken the 385 ps bound on the mean insertion delay.
  Moving the clock multiplexers to their clock pins left those figures unchanged to the tenth of a picosecond, so that change was dropped.
* At a target density of 0.68, chosen to leave the cells about as dense as on run R5, placement read +45.4 ps with no failing endpoint, the fclk leaves spread from 360.9 to 439.5 ps, and the tree stage ended at +25.0 ps with a mean fclk insertion of 379.6 ps and 1,502 hold buffers (R6: 2,251).

The tree stage also stopped twice on flow faults that the new placement exposed, both fixed (commits ca429fc and 12c8b5e): a leaf net driven directly by a clock multiplexer had no single input to pad, and the tree builder's delay buffers between the root and the register tree hid every leaf from the search for the macro clock buffers.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - synthesis
     - 66,040 cells, 20,264.8 um2
     - 66,841 cells, 20,347.8 um2
   * - placement, worst setup slack (estimate at 1.3)
     - +10.6 ps
     - +45.4 ps
   * - end of the tree stage
     - +29.2 ps
     - +25.0 ps
   * - first global route, overflow
     - 42
     - 375 (M6 265, M4 85, M2 22)
   * - first global route, wire length
     - 1,147,362 um
     - 1,232,658 um

The overflow lies at x = 40 to 80 um over the whole height, 303 of 304 counted overflows horizontal, most of it on M6 over the first payload macro and the second and third directory macros of bank 0.
The unit picture of R7's global-route database shows why: with the padded cells the table fills the whole north band, and the mesh input, the memory command queue and the register port are pushed south-west beside the macros, so that their buses cross the west macros to reach the table and the memory pins in the centre gap.
Padding spreads the units, not only the cells inside the hot spot, and costs more wire than it frees.

Not run: the repair on the global-route wires (stopped in its first minutes), the hold stages, the detailed route and every signoff check.
The flow returns to unpadded placement at 0.62, and the next run, R8, holds back more of M2 to M4 in the global route instead (commit 161f060).

The pictures ``r7_units.png`` (standard cells by unit, ``make unit-image`` on ``6_1_guides.odb``) and ``r7_congestion_m6.png`` (M6 guides against tracks, ``make congestion-map``) were drawn from R7's first global route.
