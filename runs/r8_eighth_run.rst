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
