Run R25: resets through registered copies, void register requests, shift timing with scan_en free
===================================================================================================

R25 is ``make`` from an empty build at commit 3a72f9e, eight threads, with the ECO stages and the final stage of commit 7dc87dd.
It lays out three changes to the signed-off design of R24 once, and signs the result off again with the whole ``make signoff``.

Faults
------

A register access that started late in an ``fclk`` reset was performed.
The ``cfg_clk`` half of the register port takes a request only at its next edge, which can fall after the release, and by then the ``fclk`` half had left its RESTART state and took the request as new.
On the RTL of commit f31ea9c the unit bench performed 68 of 184 requests raised in the last ``cfg_clk`` cycle of a 20 ns reset, and the top-level bench's new ``reset_access`` test read the ID and found CTRL written for every request raised 0.5 to 8.5 ns before the release.
The ``cfg_clk`` half now registers a level copy of ``rst_fclk_n`` once and marks a request that it takes while that copy is set as void, and the ``fclk`` half completes a void request without effect (commit efcaeae).

Every reset went straight into the logic as the level of a synchronizer that asserts at once, so at the edge where the pin fell, each flop decided alone whether it saw the reset.
State that a reset keeps could then split: the command queue's read pointer could advance without its word, and the register port could take an acknowledge with part of its read data.
Every flop now takes a two-flop synchronized copy of its pin.
The level copies clear only the outputs that signal a transfer (``mc_cmd_valid``, the mesh valid and credit outputs, ``cfg_ack`` and ``cfg_rdata``, commits efcaeae, 4747e0f and 3a72f9e).
``make check-resets`` shows that no other register reads a level copy: on f31ea9c it names 559 registers, clock gates and macro inputs, and on this RTL none outside its allow list.

The shift constraints held ``scan_en`` at 1, and the timing analysis passes no clock edge through a clock gate whose test enable is held, so signoff's shift timing left out the flops behind the clock gates.
``constraints/shift.sdc`` now leaves ``scan_en`` free as a tester input.
The flow had always freed it for its own repairs and reports, so this changes what signoff times, not what the flow builds.

Route
-----

The first global route had no overflow (937,671 um).
The detailed route ended with no violation after twelve passes in 58.6 minutes: 49,873, 13,038, 11,137, 1,271, 322, 136, 74, 51, 22, 22, 14 and 0 violations.
It used 793,629 um of wire and 1,068,602 vias (R24: eight passes, 52.8 minutes, 773,422 um).
The supply stage found no marker between a supply and a signal wire.

The ECO
-------

The first ECO left func SS setup at -14.86 ps on five ``mesh_rsp_data`` inputs into ``u_rsp_in.input_data_q``.
Each of these paths runs through three HB4xp67 RVT delay cells, which the route-stage hold repair had put in, and which the ECO's setup swap keeps, because the resizer would take a buffer of another footprint for them.
At func FF the same paths had 130 ps of hold slack.

.. code-block:: text

   Startpoint: mesh_rsp_data[30] (input port clocked by fclk)
   Endpoint: u_rsp_in.input_data_q[30]$_DFF_P_
     812.0 1188.9 v input external delay
     106.1 1297.0 v hold20967/Y (HB4xp67_ASAP7_75t_R)
     111.7 1408.8 v hold20091/Y (HB4xp67_ASAP7_75t_R)
     114.7 1523.5 v hold18552/Y (HB4xp67_ASAP7_75t_R)
      24.1 1547.8 v input402/Y (BUFx2_ASAP7_75t_SL)
     -14.9   slack (VIOLATED)

Commit aeaf333 lets the func SS session take the next faster flavour of one delay cell at a time along each path that still fails, until its endpoint meets, and the hold sessions after it time the result.
Its first version read the path properties after a swap had changed the timing graph, and OpenSTA aborted; commit 4101bbd reads the paths first.
The session then swapped 5 delay cells to LVT, and func SS read +14.66 ps.

The first ``make signoff`` on that database stopped on two project checks.
The clock check read ``uclk``'s mean insertion at SS as 308.2 ps against the window of 315 to 385 ps, although the tree stage had padded it to 353.4 ps on the placement estimate with four BUFx4 LVT root pads.
Commit 7dc87dd lets the func SS session swap a small tree's root pads toward RVT, one at a time, until its mean insertion is 320 ps; it swapped three of ``uclk``'s four, and the clock check then read 330.9 ps.
The constraint check on the placed database failed too, because OpenSTA's ``check_setup`` lists the D pins of the five new reset synchronizer first stages as unconstrained, although ``report_checks`` times them against the 1,250 ps ``set_max_delay`` from the reset pins (slack +1,199.52 ps at ``u_fclk_reset``) and signoff's constrained check names them as timed by that bound.
Commit 33f5e78 lets the check take such an endpoint as timed when a path to it has a finite slack, and its unconstrained-output case still fails; commit abe25ec (the bad case's own report name) keeps that case from overwriting the real check's report when both run side by side.
With the pads, the ECO wrote 27 swaps at func SS and 4 at func FF, with every routed wire kept.

Final timing
------------

The flow's final reports, one session for each mode and corner with extracted parasitics, worst slack in ps.
Shift now has ``scan_en`` free in the committed constraints, as the flow's reports always had.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - R24 setup
     - R24 hold
     - R25 setup
     - R25 hold
   * - func SS
     - +23.97
     - +16.64
     - +14.66
     - +21.20
   * - func TT
     - +161.96
     - +13.03
     - +149.21
     - +10.70
   * - func FF
     - +228.05
     - +6.66
     - +218.80
     - +0.14
   * - shift SS
     - +1,678.75
     - +16.64
     - +2,049.39
     - +21.20
   * - shift TT
     - +2,509.23
     - +13.03
     - +2,831.08
     - +10.70
   * - shift FF
     - +2,909.99
     - +2.96
     - +3,219.78
     - +0.14

Signoff
-------

``make -j 3 THREAD_COUNT=5 signoff SIGNOFF_FLAGS=--record`` at commit b839ee4, whose views came from this run, rebuilt nothing, ran every project check (all passed, the shift simulation of 868 cycles through the 16 chains of the final netlist among them) and then the signoff run:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 84 s
   PASS  bench        18 of 18 items passed, 1140 s
   PASS  slack        39 of 39 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 1853 s
   PASS  mutants      2 of 2 items passed, 2007 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Signoff figure
     - R24
     - R25
   * - worst setup (func SS)
     - +23.974 ps
     - +14.655 ps, ``mesh_rsp_data[30]`` to ``u_rsp_in.input_data_q[30]``
   * - worst setup (shift SS)
     - +4,213 ps, without the flops behind clock gates
     - +2,049.4 ps, ``scan_en`` to an SE pin
   * - worst hold
     - +2.959 ps (shift FF)
     - +0.138 ps (func and shift FF)
   * - static IR drop
     - 2.19% VSS, 2.34% VDD
     - 2.20% VSS, 2.33% VDD
   * - timed endpoints
     - 42,340
     - 52,195
   * - power at the workload (TT)
     - 72.68 mW
     - 72.71 mW
   * - mutants
     - 29 of 30, control 19 of 20
     - 28 of 30, control 19 of 20

The mutant run drew survivor 19 of the new RTL, ``reset_sync.sv:39`` with the scan-mode reset inverted, beside the two survivors of the earlier draws (``dir_init.sv:14`` and ``txn_table.sv:356``).
The top-level bench runs only in the functional mode, so it cannot see it; the unit bench ``clocking`` fails on a copy of ``reset_sync.sv`` with that mutation (scan reset not passed, functional reset seen in scan mode), run by hand, because signoff's mutant run does not run the unit benches.

What was not checked
--------------------

No gate-level run of the new ``reset_access`` test outside signoff's own gatesim was made.
Metastability is not simulated: the racing edge of a level copy is argued in the specification, and the unit and top-level benches only show the zero-delay outcomes.

Release
-------

``signoff run signoff/ha_slice.toml --release -j 8`` at commit d6673cc on R25's build, whose later commits changed only documents, gave SIGNOFF PASS with 30 checks passed, the record check 19 of 19 against ``runs/signoff.csv``.
Release 1.1 is tagged on the commit that records it.
