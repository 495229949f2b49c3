Run R26: the whole make signoff from an empty build at one commit
=================================================================

R26 is ``make signoff`` as the README gives it (no ``-j``, ``JOBS=8``, the flow's default of eight threads) at commit 89e0c6d, in a new checkout with an empty build, on a machine on which rumur had been installed by ``make tools`` earlier in the same session.
The RTL, constraints and flow scripts are those of R25; the commits since R25's build add the bench case below and ``make tools``, and change documents.
A first attempt at commit 01e83d0 was stopped after its hold repair stage, to start again at the commit with ``make tools``; nothing of it is used here.

Why this run
------------

``make signoff`` from a clean checkout of 01e83d0 exited with 2 on a new machine although its signoff run printed SIGNOFF PASS.
On a new machine of this kind rumur is not installed, and ``make model``, one of the project checks inside ``make signoff``, stops with "rumur is not installed" (seen here on this session's new machine before rumur was installed).
``make tools`` (``scripts/install_tools.sh``) now installs rumur and jq from Debian's packages where they are missing, and ``make signoff`` and ``make model`` run it first.
Run as user ``nobody`` with rumur missing, it stopped with the package to install, exit 1; run as root, it installed rumur in 4 s.
In R26 it found rumur already installed and did nothing.

The bench case
--------------

With the clear of ``victim_q`` at the release of a table entry removed (``txn_table.sv``, the ``free_now`` branch), every bench run passed, because no test had a request take a freed back-invalidation entry and send its grant snoop through the payload reader: a victim takes the highest free entry, a request the lowest, and a request needs two free entries.
The starve run now ends with that case (``victim_entry_reuse``): a back-invalidation whose owner answers late holds the last entry while a second one takes the entry below it and completes; a SnpShared without a credit then holds the snoop engine, reads that memory does not take fill every lower entry, and a RdShared of an Exclusive line takes the freed victim entry.
The test checks the entry index of both back-invalidations and of the SnpShared, that the SnpShared is the only snoop of the line, and that the line ends Owned.
On a copy of the RTL with that clear removed, built by hand with the bench's own Verilator command, the starve run fails at seeds 1 to 7: the SnpShared is never sent and the request does not finish in 40,000 cycles.
On the RTL the twelve bench runs pass, and the starve run passes at seeds 1 to 7.

Flow
----

Stage times from the log dates: synthesis to placement 05:41 to 05:51, clock trees and repair to 06:01, global route and hold repair to 06:16, detailed route 50.8 minutes to 07:09, supply, ECO and final stages to 07:25, final timing to 07:32, the twelve timing models to 08:17.
Global route: no overflow, 937,671 um.
Detailed route: 50,239, 13,038, 11,137, 1,271, 322, 136, 74, 51, 22, 22, 14 and 0 violations, 793,629 um of wire, 1,068,602 vias.
The ECO wrote 27 swaps at func SS, among them 3 of ``uclk``'s root pads toward RVT and 6 drivers of nets over the slew limit and 5 delay cells toward SLVT, 4 hold swaps at func FF, and none in the other sessions.

The final reports match R25's in every mode and corner (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - setup
     - hold
   * - func SS
     - +14.66
     - +21.20
   * - func TT
     - +149.21
     - +10.70
   * - func FF
     - +218.80
     - +0.14
   * - shift SS
     - +2,049.39
     - +21.20
   * - shift TT
     - +2,831.08
     - +10.70
   * - shift FF
     - +3,219.78
     - +0.14

The LEF abstract and the twelve timing models that R26 wrote are byte for byte the files in ``views/`` (written from R25), and its layout picture and unit picture are byte for byte ``runs/layout.png`` and ``runs/r25_units.png``, so none of them was committed again.
R25's GDS was not at hand to compare, since its build was on the machine before this one.

Project checks
--------------

Every project check inside ``make signoff`` passed: the unit benches (16 of 16), the four-state reset check (13 of 13, on the Yosys netlist, because Icarus cannot read the RTL), the reset level check and its failing case, the seven models (each variant failing as it must), the chain check on the placed database and its six faults, the cell, layer and clock checks on the final database with their failing cases, the timing models against flat timing and the altered-arc case, and the chain check and shift simulation on the final database.
The clock check read mean insertion at SS of 359.2 ps (fclk), 330.9 ps (uclk) and 353.5 ps (cfg_clk), skew 71.0, 48.1 and 56.4 ps.

Signoff
-------

The signoff run inside ``make signoff`` (``signoff run -j 8``, each tool at the flow's eight threads, so the machine was oversubscribed and the run took 3,386 s):

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  coverage     3 of 3 items passed, 1760 s
   PASS  bench        18 of 18 items passed, 2238 s
   PASS  slack        39 of 39 items passed, 2514 s
   PASS  ir           2 of 2 items passed, 2557 s
   PASS  gatesim      24 of 24 items passed, 2852 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  mutants      2 of 2 items passed, 3145 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ha_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are R25's: setup +14.655 ps, hold +0.138 ps, 52,195 timed endpoints, power 72.711 mW, 793,629 um of wire, throughput 613 and 615 requests per 1,000 cycles, first snoop in cycle 6.
The record check compared them with ``runs/signoff.csv`` (from R25) and passed 19 of 19.
Coverage: 98.3% of lines, 97.9% of branches. Mutants: 28 of 30, control 19 of 20, with the same three survivors as R25 (``reset_sync.sv:39``, ``dir_init.sv:14``, ``txn_table.sv:356``).
``make signoff`` exited with 0.

What was not checked
--------------------

``make signoff`` was not run on a machine without rumur after the change; the install was run by hand on this machine (``make tools``) before R26, and the refusal as user ``nobody``.
The new bench case ran on the gate-level netlists only inside signoff's gatesim.
