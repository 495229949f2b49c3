C1: clock trees
===============

Five clock-tree runs were made on the placements of P3 and P4, each judged with ``scripts/check_clocks.tcl`` at SS on estimated wires (a register's arrival without derates; skew is the spread over a domain's registers).

First tree
----------

The tree builder alone, with BUFx4 to BUFx12f, gave a mean ``fclk`` insertion of 391 ps, over the 385 ps ceiling.
The worst clock path showed the root multiplexer as the cause::

     2   22.3  181.6  118.2  158.9 ^ u_fclk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

A BUFx16f now stands beside each multiplexer and drives the tree, which took the AO22 to about 55 ps.
A BUFx12f-only tree (380 ps) was kept over one of BUFx8 to BUFx16f with larger clusters (394 ps).

The same run showed the table's address gates failing their enable setup by 243 ps, because a gate's clock arrives about 170 ps ahead of its registers::

    -38.0 1439.7   clock uncertainty
    -85.0 1373.0   library setup time
          -243.6   slack (VIOLATED)      u_txn_table.g_address[5].u_clock_gate.u_icg/ENA

Commit 63ff4fd enables each of those gates from the entry's free bit, straight from a flop.

Balancing the leaves
--------------------

The builder balances levels, not the wire loads on them, so the ``fclk`` leaves spread over 73 ps.
Buffers are now added ahead of the early leaves until every leaf lies within 40 ps of the latest.
The first version measured with incremental timing and missed the delay that the new buffers added; the check then read 98 ps of skew.
It now measures at nominal delay with a full update after each pass.

Macro clocks
------------

Hanging a macro's clock pin on the input of a leaf buffer put its long clock wire behind a weak balance buffer (``clock_balance_46122518``: 54 fF, 180 ps slew), and restricting the macros to unbalanced leaves sent their wires up to 113 um (259 ps of skew).
Each macro now has a BUFx12f of its own beside it, fed from the input of the nearest leaf below its old net.

Result
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Mean insertion at SS
     - Skew at SS
     - Root pads
   * - ``fclk``
     - 355.9 ps
     - 43.0 ps
     - 0
   * - ``uclk``
     - 350.3 ps
     - 39.9 ps
     - 5
   * - ``cfg_clk``
     - 371.0 ps
     - 62.8 ps
     - 10

468 balance buffers were added to the ``fclk`` tree.
The sixteen macro clock pins arrive on average 21 ps after the ``fclk`` register mean (357 ps to 389 ps), not about 20 ps before it as the specification plans; hold repair makes up the difference at their inputs.
These figures are on estimated wires before repair; the routed figures are in the record of the routed run.
