Releases 1.3 and 1.4 from a clean checkout
==========================================

Run r38 built and signed off release 1.3 and then release 1.4 from a clean clone of commit e2e183e, with ``build`` a link to an empty cache folder, by ``make signoff SIGNOFF_FLAGS=--record``. Release 1.3's layout took about 8 minutes to GDS, and release 1.4's change about 2 minutes on a copy of its routed database.

Release 1.3
-----------

The rebuilt release 1.3 has r36's layout: its DEF equals r36's apart from the writer's comment line, and its netlist is the same file. Its sign-off passed with 29 checks, and ``--record`` left ``runs/signoff.csv`` unchanged. Every own check passed on its layout and failed on its bad input, and the views' read-back passed. The release bars of the same build (``signoff run signoff/evb.toml --release``) compared its figures with the record:

.. code-block:: text

   SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.4
-----------

``make evict-signoff`` applied ``eco/evict_err.patch`` to a copy, synthesized it (38,407 cells), made the change (``flow/evict_eco.tcl``), wrote release 1.4's final database, GDS with its fill, views and pictures, the record of release 1.3's base layers and the mask list, and ran the sign-off of ``signoff/evb-evict.toml``. The change's layout equals the last one of r37 (the same DEF).

Its first sign-off run was killed by the kernel's out-of-memory handler after 604 s, while the release bars of release 1.3 and the extra DRC rules of release 1.4 ran beside it on the same machine (``Out of memory: Killed process ... (python3) ... anon-rss:8358380kB``). ``make signoff`` then ran release 1.4's own checks and ended with status 2. ``make evict-signoff SIGNOFF_FLAGS=--record`` ran release 1.4's sign-off again in the same build, with only the extra DRC rules beside it, and then its own checks, their failing cases and the views' read-back, and ended with status 0. Nothing was rebuilt in between.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 159 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS evb-evict: 31 passed; not applicable: levels, faults, record
   scan shift: all 16 chains pass
   ok    core_clk skew 168 ps over 13285 registers, under 200 ps
   check_views_spares: all checks passed
   views: 687 checks passed, 0 failed

Release 1.4's own checks all passed: scan shift through every chain (chain 0 now 887 flip-flops), four-state reset on the patched RTL and the final netlist, gate-level MBIST, MBIST status, the clock check with the new register (skew 168 ps, SRAM advance 0.885 to 0.933 ns), MBIST power (24.9 mW at most per window), current density (Metal1 40% of the share, vias 11%), and the spare cells' reach. Each failed on its bad input. The views' read-back passed 687 checks, one more than release 1.3's, for the 15 spare cells listed as used.

After it, on the same build, ``signoff run signoff/evb-evict.toml --release`` compared release 1.4 with its new record, ``signoff run signoff/evb-evict.toml -D rules=all --only lock,drc`` ran the kit's extra DRC rules (3,216 s), and ``signoff run signoff/evb-evict-density.toml --only lock,drc`` ran the density rules. ``make evict-power-reports`` and ``make evict-network-report NETWORK_RUN=r38`` ran on the same build at commit ba5dee1, whose only change to them is that the reports take the sign-off's power figure by the layout's own path (8434223).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3216 s       (extra rules)
   power: router 29.689 mW, sign-off 37.229 mW; the grid carries 46.536 mW, 1.25 times the signoff figure

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS evb-evict: 32 passed; not applicable: levels, faults                 (release bars)
   OPEN  drc          3 of 4 items passed, 764 s                                      (density variant)
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb
           [open: the chip's, as for release 1.3 ...]

The density variant leaves only TM2.c, the chip's TopMetal2, open in ``signoff/pending``, as for release 1.3 in r36. The network report of release 1.4 counts the same cells by class as release 1.3's, the used spare flip-flop among the spare cells and its clock pin among the 13,285 register clock pins (13,284 in release 1.3).

Masks
-----

``make evict-masks`` compared the two releases' GDS layer by layer:

.. code-block:: text

   12 of 41 layers differ
   masks: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

Metal2 to Metal5 differ in their drawing and fill datatypes, the vias in their drawing. Metal1 does not differ: the new Via1 cuts land inside the cells' Metal1 pins. The base layers' record written from the rebuilt release 1.3 equals ``eco/evb_base_layers.txt``, which the rebuilt check judged.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (sign-off unless named)
     - release 1.3 (r36, r38)
     - release 1.4 (r38)
   * - setup slack at slow, func and mbist
     - +0.833 ns
     - +0.833 ns
   * - setup slack at fast, func
     - +2.707 ns
     - +2.707 ns
   * - setup slack at slow, shift
     - +16.547 ns
     - +16.537 ns
   * - hold slack at slow, typical, fast
     - +0.245, +0.124, +0.036 ns
     - +0.239, +0.124, +0.036 ns
   * - worst slack through the change, flow's timer
     - \-
     - +3.084 ns setup at slow (``access_addr[11]`` to ``hs_rdata[1]``), +0.226 ns hold at fast
   * - register skew, sign-off and own check
     - 173, 169 ps
     - 173, 168 ps
   * - clock slew at typical
     - 127 ps
     - 127 ps
   * - power, sign-off's engine and router's
     - 37.22, 29.68 mW
     - 37.23, 29.69 mW
   * - IR drop, sign-off and own grid report
     - 4.76, 7.01 mV
     - 4.76, 7.01 mV
   * - cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0
   * - nets rerouted
     - \-
     - 40 (bound 40)
   * - DRC markers, main and extra rules
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean

The worst setup path through the change, from the flow's report of the change:

.. code-block:: text

   Startpoint: u_control.access_addr[11]$_DFF_PP0_
   Endpoint: u_control.hs_rdata[1]$_DFF_PP0_
        1    0.04    0.61    0.59    6.28 ^ spare_g60_a21oi_1_0/Y (sg13g2_a21oi_1)
        1    0.02    0.26    0.36    6.63 v spare_g42_inv_1_1/Y (sg13g2_inv_1)
                                     3.08   slack (MET)

``runs/evict_change.png`` and ``runs/evict_change_zoom.png`` are r38's pictures of the change (``make evict-picture``), and ``runs/evb_routed.png`` release 1.4's routed design.
