Electromigration on the follow-pins beside the supply pads
==========================================================

``make check-em`` on the second-pass layout (``6_final.odb`` and sign-off's ir currents of runs/signoff.rst)
found 27 Metal1 follow-pins over half the LEF limit at 1.25 times the workload:

.. code-block:: text

   VSS  Metal1      148.6% of the limit, 0.327 mA across 0.44 um of wire, at (352.66, 2195.96) to (1523.18, 2196.4)
   Electromigration: FAIL (27 of 133000 grid shapes at 1.25 times the workload against half the LEF limits, worst 148.6% on VSS Metal1)

A follow-pin at 0.26 mA drops about 0.08 mV per um, so the current cannot run far along one. We took the
solver's segments behind the worst shapes from ``VSS.current.csv`` and ``VDD.current.csv``, and the pin
voltages from ``VSS.voltage.csv``, to find where it runs and whether the check counts it right.

Where the current runs
----------------------

On the worst follow-pin (VSS, y = 2196.18) the 0.2615 mA runs in five segments from x = 1487.45 to 1503.34,
the last 16 um before the core ring's via stack (x = 1503.2 to 1523.2). The last 7.7 um of these lie beyond
the core's edge, where the follow-pin is drawn out to the ring. Filler pins sit on three of the nodes, so Ohm's
law can be tried on the solver's own figures. A 2.4 um piece of the 0.44 um follow-pin is 0.736 ohm at
0.135 ohm per square.

.. list-table::
   :header-rows: 1

   * - nodes (x, um)
     - voltages (mV)
     - dV / R
     - listed current
   * - 1489.92 to 1492.32
     - 3.044, 2.852
     - 260.7 uA
     - 261.5 uA
   * - 1492.32 to 1494.72
     - 2.852, 2.659
     - 262.1 uA
     - 261.5 uA
   * - 1487.52 to 1490.40 (VSS, y = 2120.58)
     - 3.096, 2.912
     - 208.2 uA
     - 209.3 uA

So the current is the solver's, and the check reports it as listed. It is not drawn by the cells nearby. The
cells on both rows of this follow-pin draw 302 uA over the full 1,130 um, and those between the last VSS strap
(x = 1435 to 1445) and the ring draw 16.6 uA. The strap's via stack puts 131 uA into the follow-pin, and the
ring's via stack takes 261.5 uA out of it. All 27 shapes are the ends of follow-pins at the ring beside a
supply pad: the VSS ones at x = 1473 to 1503 on rows y = 2030 to 2264, around ``u_pad_vss_e1``, and the VDD
ones at x = 347 to 384 on rows y = 1912 to 2344, around ``u_pad_vdd_w1``.

The follow-pins carry supply between the outermost straps and the core ring because the TopMetal2 straps
mostly do not reach the ring. pdngen cuts each TopMetal2 strap that meets one of the ring's pad connections
back to the last TopMetal1 strap of its net:

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 straps
     - short of the west ring
     - short of the east ring
     - current through the ring's Metal1 via stacks (west, east)
   * - VDD
     - 28
     - 20
     - 18
     - 33.7 mA, 26.8 mA
   * - VSS
     - 28
     - 11
     - 10
     - 18.2 mA, 19.8 mA

Each net draws about 106 mA. Beside ``u_pad_vss_e1`` the nearest VSS strap that reaches the east ring is 145 um
away, and beside ``u_pad_vdd_w1`` the nearest VDD strap that reaches the west ring is 950 um away. The same
grid built without ``-connect_to_pads`` on the floorplan database (``2_3_scan.odb``, a scratch pdngen run, shapes
only) has all 28 straps of each net reaching both sides of the ring.

Halving the TopMetal1 pitch leaves this as it is. The current is driven by the voltage between the outermost
strap and the ring, not by the cells between two stacks.

The check
---------

For each shape the check sums the segments that overlap along its length. On all 1,585 follow-pins the sum at
the peak equals the largest single segment, so nothing was added twice where the figures above come from.
The sum did take in the solver's slanted stubs from pin nodes to the follow-pin nodes, 2,705 of which run more
along the follow-pin than across it. A stub's current enters the follow-pin at its node and is already in the
follow-pin's own segments. ``scripts/check_em.py`` now judges a slanted segment with an end off the grid on
its own and never adds it to its neighbours. ``tests/cases/em_pin_stub`` holds two follow-pins, one at 0.3 mA
and one at 0.15 mA beside a 0.1 mA stub, and ``make check-em-fails`` requires the new figures:

.. list-table::
   :header-rows: 1

   * - input
     - before the fix
     - after the fix
   * - ``tests/cases/em_pin_stub``
     - FAIL, 2 of 2, second follow-pin at 142.0%
     - FAIL, 1 of 2, second follow-pin at 85.2%
   * - ``tests/cases/em_overload``
     - FAIL, 1 of 3, 170.5%
     - FAIL, 1 of 3, 170.5%
   * - second-pass layout
     - FAIL, 27 of 133,000, worst 148.6% (VSS Metal1)
     - FAIL, 27 of 133,000, worst 148.6% (VSS Metal1)

On the second-pass layout the fix changes 55 via-metal shapes on TopMetal1 at the pad connections, by at most
2.6 points (11.3% to 8.8%), and no follow-pin.

The solver's network
--------------------

``NET.current.csv`` leaves out some of the solver's connections. At the node x = 1487.45 of the worst
follow-pin, 0.7 uA arrives along the follow-pin and 261.5 uA leaves. Between x = 1441 and 1487 the 0.26 mA
crosses the spans of five flip-flops with 0.11 mV of drop, where 46 um of the follow-pin alone would drop
3.7 mV. Over the whole VSS file the currents at the nodes leave at least 1.8 A unbalanced, while the cells
draw 106 mA. We read this as the solver carrying rail current through the cells' pin connections, which the
file does not list. The check therefore sees a follow-pin's current only where no pin bridges it (a
follow-pin's end beyond the core's edge is such a place), and it can read low under long cells. The solver's
follow-pin also conducts better than the drawn metal: a plain 0.44 um follow-pin over the 61 um from the
strap to the ring, between the same two voltages, would carry about 73 uA, not 261 uA (our estimate). The
check judges the solver's figures as they are.

Grid change
-----------

The follow-pins no longer reach the core ring (``-extend_to_core_ring`` dropped from the Metal1 follow-pins
in ``flow/grid.tcl``), so they take supply only from the straps' via stacks, and the ring is joined to the
core supply pads only. The TopMetal1 straps return to
10 um at 80 um pitch with two cuts per via level, since the pitch was not the cause. Via stacks that carried
most at 1.25 times the workload on the second pass:

.. list-table::
   :header-rows: 1

   * - stack
     - current
     - at 1.25 times
     - per Via1 cut with two cuts (limit 0.2 mA)
   * - ring, VSS, y = 2196.18
     - 261.5 uA
     - 0.327 mA
     - 0.164 mA
   * - outermost strap, VDD, x = 1475
     - 135.6 uA
     - 0.170 mA
     - 0.085 mA
   * - inner strap, VDD, x = 995
     - 117.5 uA
     - 0.147 mA
     - 0.073 mA

The solver lumps the 49 Via1 cuts of a ring stack into about 16 connections, and the one at the stack's
edge carries 82.3 uA. The check shares a via's current evenly over its cuts.

Not checked
-----------

Without the follow-pins at the ring, the current that they took between the ring and the straps (up to
34 mA on one side of VDD) must enter the core through the TopMetal2 straps, so the ring is now joined to the
eight core supply pads only, and the straps are no longer cut back at the other pads' joins. The same
pdngen run on the floorplan database then had 27 of 28 VDD straps reaching the west ring and 26 the east
ring (8 and 10 before), with one within 150 um of each supply pad, and ``check_power_grid`` found every
shape of both nets connected. Sign-off's IR run on the next layout decides the drop. The stub fix was
run on the second-pass data and the hand-made cases only. Ohm's law was tried on VSS follow-pins only,
because no pin sits on the nodes of the VDD ones outside the core. How much the unlisted pin connections hide
in other shapes was not measured.
