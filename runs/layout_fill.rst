Layout fill for the kit's density rules
=======================================

Why
---

Sign-off's DRC of the clean-checkout layout (runs/clean_signoff.rst) found 33 density markers: Activ at 29.6%
of the die against a minimum of 35% (AFil.g), Activ under 25% in five 800 um windows (AFil.g2), Metal2 at
33.8% against 35% (M2.j), and Metal2 to Metal5 under 25% in 26 windows (M2Fil.h 12, M3Fil.h 7, M4Fil.h 5,
M5Fil.h 2). The stream then had no Activ fill at all, only what the cells and the rows' fill cells bring, and the
low Activ windows were the top and bottom of the die, where the SRAM columns and the pad ring take most of a
window. The low metal windows lie over the rows in the middle of the core, where drawn Metal2 to Metal4 cover
15 to 19%. The kit's fill script places squares that need a clear 1.84 um square on a fixed grid, and it added
only 0.1 to 2% between the routes.

Fix
---

``flow/layout_fill.py`` runs after the kit's metal fill and replaces the GatPoly-only tiles:

- Activ and GatPoly in tiles of 5.8 x 4.2 um around the cells' outlines (Activ:filler 4.6 x 3.0 um under two
  GatPoly:filler stripes), 5 um inside the seal ring. No cell is flattened.
- Metal2 to Metal5 strips along each layer's routing direction, widest first (4.9 down to 1.0 um), in every
  100 um square still under 30%, 0.42 um from drawn metal and from other fill and clear of pads and macros that
  use the layer.

The script took 2 minutes 17 seconds on 4 processors, after the kit's 5 minutes. Its placements do not depend
on the number of processes (one process gave the same placements in 20 minutes).

Result
------

The kit's density deck (``density.drc``, 4 threads, 18 minutes) on the clean-checkout layout of 781c3c8,
streamed again with the new fill, found no marker. Global densities from its log:

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
     - limit
   * - Activ
     - 29.6%
     - 38.5%
     - 35 to 55%
   * - GatPoly
     - 20.6%
     - 17.0%
     - at least 15%
   * - Metal1
     - 39.7%
     - 39.7%
     - 35 to 60%
   * - Metal2
     - 33.8%
     - 38.9%
     - 35 to 60%
   * - Metal3 / Metal4 / Metal5
     - 41.5 / 42.7 / 44.2%
     - 46.9 / 47.2 / 47.6%
     - 35 to 60%

The lowest 800 um windows, measured on the deck's grid by a script that reproduces the deck's earlier failing
values, went from 22.0% to 30.3% on Activ and from 15.6% to 29.5% on Metal2 (Metal3 to Metal5 31.0 to 32.9%),
and the highest windows are 43.9% (Activ) and 52.9% (metal), under the 65% maximum.

The kit's main deck and its maximal deck ran on two clips of 300 x 300 um, one in the core at (450, 950) um and
one across the seal ring, the corner cell and pads at the die's origin, before and after the new fill. The main
deck's counts did not change (503 and 697, the clips' cut shapes). The maximal deck found 28 new markers in the
core clip and 3 in the corner clip (GFil.b, GFil.j, M2Fil.a1 to M4Fil.a1), every one on a fill cell that the
clip cut at its border. No AFil, metal fill spacing or seal ring rule fired on the uncut fill.

Not done
--------

Full-chip DRC and LVS of a layout with this fill wait for the next sign-off run. GatPoly now stands 2 points over
its minimum and the Metal2 windows 4.5 points over theirs. The kit's rule file lists 2.0 um width and 0.6 um
spacing for metal fill, which no deck checks; the strips follow the maximal deck's 1.0 and 0.42 um, as the kit's
own squares do. The kit's metal fill still goes inside pads and SRAMs where a layer leaves room, as before.
