EVICT_ERR on the metal layers
=============================

These runs made release 1.4's change, ``EVICT_ERR`` in ``CTRL``, on a copy of release 1.3's routed database with the spare cells already in its base layers. The change is ``flow/evict_eco.tcl``, run by ``make evict-layout`` after the patched RTL is synthesized for the equivalence check. Each layout went on through the final stage, the GDS and its fill, and was judged by ``signoff run signoff/evb-evict.toml`` with its own ``--out``. The runs were made at commits cfdf3c1 to 9bfc84d on a release 1.3 build rebuilt from its commit (r36's layout). The testbench of release 1.4 was not yet in the patch for the first sign-off runs, so their bench, coverage, mutant and gate-level results are left out here.

Finding the base nets
---------------------

The script finds every base net it taps by a query from a named register and checks the net's fan-in before it connects anything. The first layout took the header beat's evicted bit, an ``sg13g2_a22oi_1`` that both contexts' ``evicted`` registers drive, as the flag of the event at the beat select. Its fan-in check failed: synthesis had merged ``beat_header`` into that cell, so the net holds the flag only on a header beat, and the last beat of an event with payload would have been judged by nothing. The change therefore selects the two contexts' flags itself with a spare ``sg13g2_mux2_1`` and a buffered copy of ``beat_sel``.

.. code-block:: text

   Error: evict_eco.tcl, 177 evicted flag at the beat select (_12710_) is not the expected function: its fan-in
   is u_output.beat_header u_output.beat_sel {u_output.g_context[0].evicted} {u_output.g_context[1].evicted}

Layers that the change keeps
----------------------------

The frozen table's ``layers`` are the layers that must stay as they were. A first configuration listed the layers that the change may use, and the frozen check failed on all ten of them. One net of the first layout also climbed to TopMetal1 (a ``TopVia1`` at 1549.58, 457.8 µm), the layer of the grid's straps.

Lowering the detailed router's top layer to Metal5 for the change made it route again every net that had wire on TopMetal1, and the layout did not close, so that setting was dropped:

.. code-block:: text

   [WARNING DRT-9675] 283 nets have wire above the top routing layer and are routed anew.
   [WARNING DRT-9910] 3193 violations are left after 4 rounds; this layout does not close.
   [ERROR RCX-0577] 245 faults of the layout; no parasitics are kept.

The global router instead gets no room on TopMetal1 for the change (a layer adjustment of 1.0), and the detailed router follows its guides. The change then leaves TopVia1 and TopMetal1 as they were, which the frozen check now holds. Metal1 cannot be kept: every new ``Via1`` on a cell pin draws its Metal1 landing, and the frozen check counted 22 of them.

Spare outputs under other wires
-------------------------------

The spare cells' outputs were open when release 1.3 was routed, so other wires may cross them. With the nearest spare of each kind, the router had to be left free to move five nets over the chosen outputs, one of them a gated clock net (``clknet_0__01179_``). The script now takes the nearest free spare whose output no Metal2 wire crosses within one track, the spares' own tie nets excepted. Only ``spare_g46_tie_1`` is then left free, and it keeps its wiring.

Slew of the long connections
----------------------------

In the first layout that the sign-off judged, the output term's NAND drove 430 µm to the next gate, and the selected-flag mux took a 600 µm branch of the beat select, behind an ``sg13g2_inv_1``. The sign-off's electrical check failed in every mode:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst spare_g20_nand2_1_0/B 1.412 ns (at most 1.04),
           spare_g47_nand2_1_0/Y 1.408 ns (at most 1.04)

Every connection whose load lies more than 450 µm from its driver now gets spare buffers. The first version took, for each stage, the free buffer nearest a point on the straight line, which sent the evicted flag 1,213 µm east and back through five stages and used eleven buffers. The buffer of each stage is now the free ``sg13g2_buf_4`` or ``_2`` within 450 µm that adds the least detour towards the load, and the output term is formed beside ``out_err``'s gate, where the beat select is. The two contexts' flags come to it from their registers, east of the output stage, through one buffer each, and ``EVICT_ERR`` from the control block through five.

Results
-------

The last layout (9bfc84d) uses 15 spare cells and changes 40 nets: 20 of the new logic, the outputs of 7 spare buffers and 13 tie nets that the spares leave. Every other net whose wires come within 50 µm of a changed net's pins, 12,306 of them, was held as special wiring while the router worked. The detailed route took 7 s with no marker and no antenna fault. Rebuilt from its stamps at a later commit, the layout's DEF came out the same.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first layout (cfdf3c1)
     - slew fixed (695a871)
     - last layout (9bfc84d)
   * - spare cells used
     - 12
     - 16
     - 15
   * - nets changed
     - 36
     - 43
     - 40
   * - nets left free over spare outputs
     - 5
     - 1 (a tie net)
     - 1 (a tie net)
   * - worst slew on a changed net at slow (flow's timer)
     - 1.41 ns
     - under 1.04 ns
     - under 1.04 ns
   * - setup slack through the change, slow
     - +3.00 ns
     - +3.16 ns
     - +3.08 ns
   * - hold slack through the change, fast
     - +0.244 ns
     - +0.244 ns
     - +0.226 ns

The sign-off of the last layout (``--out build/signoff/evict_try3``) passed frozen with 0 cells added, removed, resized or moved and 40 nets rerouted, equiv and rtl against the resynthesized patched RTL, structure, crossings, placement, grid, routing, antenna, parasitics, electrical, corners, slack, clocks, power, IR drop, DRC with the main rules on the GDS with its fill drawn again, and LVS. Its figures equal release 1.3's r36 within a few picoseconds: setup +0.833 ns at slow, hold +0.239 / +0.124 / +0.036 ns at slow, typical and fast (r36: +0.245 / +0.124 / +0.036), register skew 173 ps, power 37.23 mW, IR drop 4.76 mV. The worst path through the change at slow, in the flow's timer, runs from ``u_control.access_addr[11]`` through the ``CTRL`` decode and the read-back term (``spare_g60_a21oi_1_0``, 0.59 ns into a 336 µm wire, and ``spare_g42_inv_1_1``) into ``u_control.hs_rdata[1]``, with +3.08 ns of slack. The worst hold path through the change at fast starts at the new register and has +0.23 ns.

Base record
-----------

``eco/evb_base_layers.txt`` records the 11 base layers of release 1.3's GDS, written by ``make evict-base`` (``scripts/layer_record.py``, 80 to 90 s with four threads). Release 1.3 rebuilt from its commit with four threads gives the same record, byte for byte, as the build of r36's commit, whose layout had been routed with eight. A copy of the rebuilt GDS with the lowest, leftmost ``sg13g2_nand2_1`` moved by one site (0.48 µm, ``make evict-base-bad``) changes 4 of the 11 lines, and the sign-off's rebuilt check, run once against that record with a configuration of its own, fails:

.. code-block:: text

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail eco/evb_base_layers.txt: differs from build/evict/base/moved/evb_base_layers.txt

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - base layer
     - release 1.3
     - one cell moved by a site
   * - Activ.drawing, shapes
     - 742,911
     - 742,912
   * - GatPoly.drawing, shapes
     - 1,591,567
     - 1,591,567 (digest changed)
   * - Cont.drawing, shapes
     - 7,836,894
     - 7,836,893
   * - pSD.drawing, shapes
     - 44,141
     - 44,143

With the record of the rebuilt base the same check passes. NWell and prBoundary merge into the rows and the die outline, so they do not show such a move, which the four device layers do. ``make evict-masks-cases`` requires an empty mask list for release 1.3 against itself and Activ, Cont, GatPoly, Metal1 and pSD for the moved copy, and got both.

Testbench of release 1.4
------------------------

The testbench and reference model of release 1.4 are the testbench hunks of ``eco/evict_err.patch`` (merged at 4bac614). The twelve runs stay twelve and take 12.5 s in Verilator (release 1.3's bench: 12.45 s). ``make evict-function`` on the patched copy passed with line coverage 98.5% (1,238 of 1,257) and branch coverage 98.2% (492 of 501), and mutants 26 of 30 caught over all modules and 18 of 20 in the control logic. The survivors are release 1.3's six (r07). The draw held no mutant of the ``EVICT_ERR`` logic, so these were put into a copy of the patched RTL by hand and run in the simulator. The testbench caught each:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - mutant
     - caught by
   * - ``out_err`` takes the other context's evicted flag
     - ``aging``, ``collide``
   * - ``EVICT_ERR`` read live at the output, so a held beat changes
     - ``aging``
   * - ``out_err`` on beats that are not the last
     - ``aging``
   * - overflow taken as evicted
     - ``bank_full``
   * - the bit's effect delayed by 12 cycles
     - ``aging``
   * - reset value 1
     - ``registers``, ``resets``, ``mbist``
   * - no reset
     - ``registers``, ``resets``, ``mbist``
   * - written from write data bit 0
     - ``collide``, ``aging``, ``registers``, ``mbist``
   * - missing from the ``CTRL`` read value
     - ``collide``, ``aging``, ``bank_full``, ``registers``, ``resets``, ``mbist``
   * - cleared by the self-test
     - ``mbist``

A delay of 3 cycles in the bit's effect passes, because it still lands inside the window that the interface allows for a ``CTRL`` write. Against release 1.3's RTL the patched testbench fails six runs (``collide``, ``aging``, ``registers``, ``resets``, ``mbist``, ``bank_full``) on the new ``out_err`` and ``CTRL`` read-back checks, and passes the other six.
