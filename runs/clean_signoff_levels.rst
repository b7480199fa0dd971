Both levels signed off by one make signoff from a clean checkout
================================================================

What was run
------------

``make signoff`` on a fresh clone of commit 98ddb8e in an empty build folder, with the Makefile's defaults,
started 2026-12-23 03:44:28 UTC. From that commit on, ``make signoff`` builds release 1.0's layout to GDS from
its frozen files and runs its part (``make signoff-base``: ``signoff run signoff/hopt_chip.toml --record``, our
own checks beside it, then electromigration and the supply maps), then builds ECO 1 on that layout and runs its
part (``make eco1-signoff``: ``signoff run signoff/hopt_chip_eco1.toml --record``, our own checks of the ECO
layout beside it, then electromigration). It fails if either part fails, and the ECO's part runs when the
base's fails. A CI run (``.ci/run`` on a clean clone of the same commit, empty home folder, processors 9 to 14)
shared the machine for its first 16 minutes, and nothing else ran.

The clone had no locked copy of the limits beside it, so sign-off's ``lock`` check had nothing to compare
there (N/A at both levels). ``signoff lock`` in the project's own checkout, at a commit whose locked files
(``rtl/``, ``flow/``, ``constraints/`` and the two limits files) equal those of 98ddb8e, gave ``LOCK PASS`` (61
files).

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - end (UTC)
     - time
   * - synthesis, pad ring, floorplan, scan, grid and placement
     - 03:53:31
     - 9 min
   * - clock trees and global route
     - 04:03:40
     - 10 min
   * - detailed route and antenna repair (``5_3_route.odb``)
     - 04:52:13
     - 49 min
   * - first, second and third ECO rounds, each on the round before's extraction
     - 05:52:06
     - 60 min (24, 18 and 17)
   * - final database, seal ring, stream and fill: release 1.0's GDS
     - 06:01:58
     - 10 min; 2 h 17 min 30 s from the start
   * - release 1.0's part: sign-off, our own checks, electromigration, supply maps
     - 06:49:10
     - 47 min 10 s
   * - ECO 1's logic stage, extraction, timing repair, patched synthesis, stream and fill: release 1.1's GDS
     - 07:17:14
     - 28 min
   * - release 1.1's part: sign-off, our own checks and views, electromigration
     - 08:04:05
     - 46 min 51 s
   * - whole command, exit status 0
     - 08:04:05
     - 4 h 19 min 37 s

Release 1.0
-----------

Every database of release 1.0 that the run wrote equals the signed-off one: the final database has the
SHA-256 that the release record names (``6_final.odb`` ee4497320bce), and so does the synthesised netlist
(``1_synth.v`` 41748ec2046b, the same as the earlier build's). The GDS differs from release 1.0's stream
(c33918fc39af against d6cb234cd988 here) only in the dates that a GDS file carries: read record by record,
both files have 19,171,110 records, and the only ones that differ are the library header (``BGNLIB``, 1
record) and the structure headers (``BGNSTR``, 503), which hold the time of writing.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 269 s
   PASS  gatesim      14 of 14 items passed, 671 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 978 s
   PASS  rtl          6 of 6 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1808 s
   PASS  lvs          27 of 27 items passed, 2779 s
   SIGNOFF PASS hopt_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   Electromigration: PASS (122614 grid shapes at 1.25 times the workload against half the LEF limits, worst 85.7% on VSS Metal1)

Setup +0.145 ns at the slow corner; hold +0.022 (fast), +0.078 (typical) and +0.123 ns (slow); power 199.6 mW;
IR drop 1.27% (15.2 mV); DRC 0; coverage 99.15% of lines and 97.63% of branches; mutants 28 of 30 and 19 of
20; 137,835 cells synthesised and 84,847 placed. The run rewrote the rows of ``hopt_chip`` in runs/signoff.csv
with the same content, and redrew runs/routed.png and doc/pinout.rst the same byte for byte. Our own checks
passed: four-state start-up on the RTL and the netlist, utilization 52.7%, clock trunk (8 nets at twice
minimum width or more), scan shift through 16 chains, pinout, scan order (13,562 scan flops), memory BIST on
the final netlist (53.2 us from start to ``BIST_DONE``) with its failing case, core latency 4 cycles, and the
views.

Release 1.1
-----------

The ECO's stages started from the database that this run had just rebuilt, and every database that they wrote
equals the one that release 1.1 was signed off on: the logic stage's ``eco1_1_logic.odb`` 607158c69f3c and the
final ``6_final.odb`` 0d3eff66346f, the figures of runs/eco1.rst and runs/release_1_1.rst. The synthesis of the
patched RTL (``build/eco1/flow/1_synth.v`` c1c1147eeba6) equals the earlier build's. ``eco/eco1_nets.py``
found the same nets (the inverted PLM term on ``u_core/_117766_`` and the eight ``accepted_c2`` bits). The GDS
(aab1a9da2135 against 9fa868763362) differs again only in its 1 library and 504 structure headers, out of
19,172,702 records each.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 257 s
   PASS  slack        39 of 39 items passed, 338 s
   PASS  frozen       6 of 6 items passed, 521 s
   PASS  gatesim      16 of 16 items passed, 866 s
   PASS  rtl          6 of 6 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  lvs          27 of 27 items passed, 2774 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hopt_chip_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   Electromigration: PASS (122614 grid shapes at 1.25 times the workload against half the LEF limits, worst 85.7% on VSS Metal1)

The ECO's goals: 7 cells added, none removed, resized or moved, 55 nets rerouted (at most 59). Setup +0.145 ns
at the slow corner; hold +0.022 (fast), +0.078 (typical) and +0.123 ns (slow); power 199.6 mW; IR drop 1.27%
(15.2 mV); DRC 0; 13 of 13 bench items; coverage 99.15% and 97.63%; mutants 28 of 30 and 19 of 20; 138,255
cells synthesised from the patched RTL and 84,854 placed. The run rewrote the rows of ``hopt_chip_eco1`` in
runs/signoff.csv with the same content. Our own checks of the ECO layout passed: four-state start-up,
utilization 52.7%, clock trunk, scan shift and order, memory BIST on the final netlist (53.2 us) and its
failing case, pinout tables equal to release 1.0's, the logic check of the PLM term and its failing case on
release 1.0's netlist, core latency on the patched copy, and the views.

Both levels thus pass sign-off from one command on a clean checkout, with the figures of their signed-off runs
(runs/seventh_pass.rst, runs/eco1.rst), and the clone's working tree was unchanged after the run: the records,
pictures and pinout that the run writes came out the same as those committed.

What was not run
----------------

The release bars (``--release``) were not run on this run's layouts; they had passed on the same databases
(runs/release_1_0.rst, runs/release_1_1.rst). The kit's extra DRC rules stay out, as the configuration leaves
them out for a design of over 10,000 cells.
