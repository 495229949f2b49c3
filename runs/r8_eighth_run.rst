R8: the frozen outline, and the clock tree split at the macros
==============================================================

Run R8 takes the RTL of commit 3b7f111 (R7's RTL with review fixes D5 and D6) through the flow of commit 751ffd3: unpadded placement at a target density of 0.62, the global route holding back more of M2 to M4 (commit 161f060), the tree's deepest levels split at the macros, and the core held at the outline frozen at the RTL freeze.

Outline
-------

The floorplan had sized the core from the cell area at each run, so the RTL changes after the freeze had grown it.
R8's first attempt read::

    floorplan: cells 8311 um2, macros 11908 um2, core 244.94 x 153.09 um

which gives a die of 249.26 x 157.41 um (39,236 um2), over the specification's goal of 37,700 um2 for the die area.
Runs R6 and R7 were sized the same way from their own netlists.
The core is now the frozen 239.76 x 149.85 um (die 37,497 um2), and the floorplan check holds the setting and the placed core to it::

    floorplan: cells 8311 um2, macros 11908 um2, core 239.76 x 149.85 um, utilization 56.3%
    check: MISS utilization at the floorplan 56.3% against 54.0% within 1.0, on the outline frozen at the RTL freeze

The utilization target of 54% held at the freeze (run P4, 54.0%) and is missed by 2.3 points on today's netlist, because the outline is frozen.
The north band above the two-port macros is 17.05 um high on the frozen core, against 20.29 um on the grown one.

Clock tree
----------

On the grown outline the fclk leaves spread from 372.0 to 462.3 ps after balancing, with a mean insertion of 385.2 ps.
The latest leaves hung from fifth-level buffers that drove leaves on both sides of a directory macro.
The untangling step had moved each such buffer below its macro, where no macro separates it from its loads, and the legalizer put it on the die's south edge::

    465.2 20 clkbuf_leaf_301_fclk_root_regs @131.868,48.87 < clkbuf_5_17_0_fclk_root_regs @157.518,2.16 < clkbuf_3_4_0_fclk_root_regs @135.918,72.9

(mean arrival of the leaf's registers in ps, register count, then each buffer up the tree with its position in um).
The tree stage now splits the nets of the tree's two deepest levels at the macros, as it already split the leaves.
Trial trees on R8's placement of the frozen outline, at five threads:

.. list-table::
   :header-rows: 1

   * - Levels split at the macros
     - fclk leaves before balancing (ps)
     - fclk mean insertion (ps)
     - Clock nets across a macro
   * - leaves only
     - 360.6 to 436.2
     - 377.7
     - 108
   * - leaves and the two deepest levels
     - 355.2 to 413.8
     - 378.0
     - 102
   * - leaves and every level
     - 352.9 to 529.3
     - not balanced
     - 69

Splitting the upper levels loads their long nets with more buffers, which delays every leaf below them.

Placement and the trees
-----------------------

On the frozen outline placement read +6.77 ps with no failing endpoint (estimate at 1.3), and the tree stage ended with the fclk leaves from 362.5 to 413.8 ps and mean insertions of 378.0 ps (fclk), 344.9 ps (uclk) and 350.9 ps (cfg_clk).
The repair sessions after the trees ended at +32.3 ps of setup at SS (451 hold buffers), -0.85 ps after the hold session at FF with SS loaded (1,208 hold buffers), and with hold met in the shift sessions at SS and FF (124 and 63 hold buffers).

First global route
------------------

.. list-table::
   :header-rows: 1

   * - Capacity held back
     - Overflow after 30 congestion iterations
     - Wire length (um)
   * - M2 45%, M3 35%, M4 25%, M5 20%, M6 15%, M7 10% (commit 161f060)
     - 2,217 (M6 1,682, M4 385, M2 110)
     - 1,248,643
   * - 15% on every layer (commit e5619ce)
     - 340 (M6 238, M4 91)
     - 1,193,617

Both routes ran on the same tree database; the second ran at four threads beside the first.
Holding back more of the lower layers only pushed wire onto M6, and the flow returned to 15%.
With the second route the estimate on its wires read::

    route: before repair
    worst slack max -1162.62

The worst path ran from ``u_dir_pipe.ec_syndrome[2][5]`` to ``u_dir_pipe.dec_found_without_owner[2]`` through two-pin nets of 25 um between the centre gap and the channel east of the innermost bank-1 macro, whose guides went round the macro's north end::

    _106773_ net _053159_ guides 133 : _106774_@131.382,60.75 _106773_@155.898,60.75
     1   40.5  659.5  488.6 2464.3 ^ _106773_/Y (AO21x1_ASAP7_75t_R)

The congestion map (``r8_congestion_m6.png``, M6 demand against tracks from the guides, white over capacity) shows M6 full over the inner macros of both banks and over the second and third macros of bank 0.
Only M6 runs east and west over a directory macro, whose obstructions cover M1 to M4, and the 84 um height of a macro holds about 1,310 M6 tracks before the straps.
Counted on the tree database, 1,172 signal nets had pins on both sides of the innermost macro of bank 0, level with it, and 1,080 across the innermost macro of bank 1 (42, 314 and 438 across the other three of bank 0).
The cause is the bank multiplexer: ``rd_word[way]`` selects between macro way/2 of bank 0, in the west half, and the same macro of bank 1, in the east half, so all 1,024 read bits of the eight macros meet at the centre, and the placer spread the directory pipeline over the centre gap and the inner channels (``r8_units.png``).

Not run on R8: the repair on the global-route wires (stopped in its first pass), the hold stages, the detailed route and every signoff check.

Fix
---

Commit 7fd74a0 pairs macro m of bank 0 with macro m of bank 1 face to face, so that the multiplexer of ways 2m and 2m+1 and their check encoders can stand in the pair's channel and 128 data bits leave each channel instead of 256.
This changes the floorplan of the specification, and run R9 takes it to the global route.
