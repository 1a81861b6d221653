Every DRC rule
==============

The whole sign-offs up to r13 ran the kit's main rules only. ``signoff run --only drc -D rules=all`` (the extra rules and the density rules as well) ran on the GDS of r08 in 7,071 s on a loaded machine.

The extra rules found nothing. The density rules failed on every layer, because the layout had filler cells in the rows but no metal or active fill:

::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Fix
---

``flow/fill.py`` runs after the GDS merge and draws fill tiles (datatype 22) in the top cell, on each layer's free area: Activ in 5, 2.5 and 1 µm squares 1.1 µm clear of every cell outline, Metal1 to Metal5 in 2.5 to 1.2 µm and 3 to 1.5 µm squares 0.42 µm clear of drawn shapes, TopMetal1 in 5 µm squares 3 µm clear, each at the kit's fill widths and spacings. The SRAMs get no fill on Metal1 to Metal4 or Activ, and Metal5 and TopMetal1 fill over them keeps clear of the grid's stripes. GatPoly needs none. Layers are found by name in the kit's layer properties and macros by cell name. The fill step takes about 3.5 minutes. The fill is in the GDS alone, as the sign-off allows, so the database, the extraction and the timing views do not see it.

Result
------

Global densities from the kit's density deck on the layout of r10, before and after fill (the deck writes only failing windows):

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - layer
     - rule, minimum
     - before, %
     - after, %
     - 800 µm windows under 25%, before and after
   * - Activ
     - AFil.g, 35
     - 31.6
     - 36.7
     - none, none
   * - Metal1
     - M1.j, 35
     - 25.8
     - 43.0
     - 7, none
   * - Metal2
     - M2.j, 35
     - 14.7
     - 39.9
     - 27, none
   * - Metal3
     - M3.j, 35
     - 17.6
     - 40.3
     - 27, none
   * - Metal4
     - M4.j, 35
     - 16.9
     - 45.2
     - 27, none
   * - Metal5
     - M5.j, 35
     - 15.5
     - 48.3
     - 27, none
   * - TopMetal1
     - TM1.c, 25
     - 12.8
     - 34.4
     - \-
   * - TopMetal2
     - TM2.c, 25
     - 0
     - 0
     - \-

With fill, the main rules and density (``-D rules=density``) leave one marker, TM2.c, and LVS stays clean (13 of 13 items, 0 opens, 0 shorts). The requirements give TopMetal2 to the chip, and the block draws nothing on it, so TM2.c cannot be met by the block. It stands in ``signoff/pending`` with a ``tool:`` reason, since the sign-off judges it although ``routing.top_layer`` is TopMetal1, and the floorplan check's test that nothing lies above TopMetal1 stands in. Activ has the least margin (36.7%), because filler cells cover the rows and only the macro halos and the core margin are free.

Not checked: the fill's coupling to signal wires. Between 4% and 8% of the wire edge length on each layer has fill within 0.5 µm, which is estimated at 3% to 5% more wire capacitance on average, up to about 0.05 to 0.1 ns on a long path. The sign-off's setup slack on r13 is +0.366 ns.

Every rule on the closure layout
--------------------------------

``signoff run --only drc -D rules=all`` then ran on the GDS of the closure run r15 (commit 984b78e), beside its whole sign-off. The extra rules found the fill's own tile spacing broken in 95 places, which the main and density rules do not check::

    M2Fil.b   Min. Metal2:filler space = 0.42      60
    M3Fil.b   Min. Metal3:filler space = 0.42      27
    M4Fil.b   Min. Metal4:filler space = 0.42       6
    TM1Fil.b  Min. TopMetal1:filler space = 3.00    2

The pairs were 0.36 µm apart, between tiles of different patterns or of neighbouring polygons of the free area. The fill script now drops both tiles of every pair closer than the kit's spacing and stops if one remains (commit 313ebda). On the closure layout it dropped 113, 46, 10 and 2 tiles on those four layers and none on the others, which changes no density by more than 0.01 points. The main and density rules were run again on the fixed GDS (``signoff run --only drc -D rules=density``, 2,067 s) and left TM2.c alone::

    OPEN  drc          3 of 4 items passed, 2067 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb [open: tool: ...]

The extra rules were not rerun, because they take two hours, so the release run is the first to check them on the fixed fill. LVS was not rerun either; the change only removes fill tiles. Apart from the fill spacing, the extra rules found nothing on the closure layout, as on r08's.
