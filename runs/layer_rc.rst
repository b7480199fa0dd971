Wire parasitics for the flow's estimates
========================================

Why
---

The second pass met timing at global route (setup -0.065 ns at the slow corner) and missed it by 3.20 ns at
sign-off (runs/signoff.rst). The routes were not the cause: over all 80,580 routed signal nets the detailed
routes stay within their global-route guides, and the worst path's nets (an ``o21ai_1`` driving 196 fF, a
second one 204 fF, about 1,000 um each, around an SRAM) were that long at global route too. The flow's
estimates were: they took the platform's wire parasitics, which a sign-off extraction of the same layout does
not bear out.

What was run
------------

``openroad -no_init -exit -python scripts/fit_layer_rc.py SPEF ODB`` on sign-off's typical-corner SPEF of the
second-pass layout and that layout's database (the run of runs/signoff.rst). For each of 77,826 signal nets
without the wide rule, the script takes the net's total capacitance and the sum of its resistors from the SPEF
and its routed length on each layer and its via count from the database, and solves for the figures per micron
and per via by least squares. Its output:

.. code-block:: text

   77826 nets
   Metal2  0.1538 fF per um  0.438 ohm per um
   Metal3  0.1781 fF per um  0.441 ohm per um
   Metal4  0.1784 fF per um  0.439 ohm per um
   Metal5  0.1969 fF per um  0.441 ohm per um
   via     0.0902 fF each  20.087 ohm each
   capacitance: extracted 1101.8 pF, fit 1115.2 pF
   wire 6111783 um, 686895 vias, one via every 8.90 um

Against the platform's values (its ``setRC.tcl``):

.. list-table::
   :header-rows: 1

   * - layer
     - platform fF/um
     - fit fF/um
     - platform ohm/um
     - fit ohm/um
   * - Metal2
     - 0.169
     - 0.154
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.178
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.178
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.197
     - 0.68
     - 0.44
   * - via
     - not set
     - 0.090 fF
     - 2 ohm
     - 20 ohm

The platform puts Metal5, which carries the long east-west nets over the SRAMs, at under half its extracted
capacitance, and every via at a tenth of the technology LEF's 20 ohm.

What changed
------------

``flow/layer_rc.tcl`` sets the fitted values after the platform's, for every stage from the floorplan on.
Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so does the flow. Before
global routing a net is its Steiner tree, so the wire figures there take in the fit's via every 8.9 um
(0.188 fF/um, 2.69 ohm/um). The flow's own extraction for the timing ECO (``flow/extract.tcl``) writes a copy
of its SPEF for each corner with the same scaling.

A check of the effect on the second pass's placed database, clock-tree stage only (``flow/cts.tcl`` run on it
in a scratch folder, not committed as a run): before repair the flow now reads setup -3.985 ns on 1,686
endpoints where it read -0.1 ns with the platform's values, close to sign-off's -3.20 ns on the routed layout.
