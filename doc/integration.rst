Integration notes
=================

``evb`` is a hard block for the readout hub's long channel between the link deserializers and the output serializer. It is delivered as GDS, LEF, Liberty views at the slow, typical and fast corners, a netlist, SPEF and SDC by mode, with the IR-drop and current-density reports that assume the tap positions below.

Placement in the chip
---------------------

The outline is a 3:1 rectangle with its long side east to west, a die of 3948.96 x 1326.78 µm, fixed at RTL freeze. The links enter on the north edge in link order, link 0 at the west end, on TopMetal1 above their bank columns. ``core_clk`` enters at the north centre. The output beats leave at the south centre. AHB-Lite, ``fab_clk``, the resets and the test ports are on the west edge. The block routes on Metal1 to TopMetal1, and TopMetal2 over it is the chip's.

Supply
------

The chip's VDD and VSS trunks run lengthwise on TopMetal2 at mid-height, and each must drop five taps, at x = (2k+1)/10 of the block's width for k = 0 to 4. The block's supply pins are 10 x 20 µm TopMetal1 shapes at those positions, VDD 7 µm west and VSS 7 µm east of each, so each net's tap must land on its own pin. The IR-drop limit of 2% per rail at 1.25 times the peak-load power is the block's own share; the chip's trunks add their drop on top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - requirement
   * - ``core_clk``
     - 120 MHz; 25 MHz in scan shift
   * - ``fab_clk``
     - 100 MHz, asynchronous to ``core_clk``; 25 MHz in scan shift
   * - ``core_rst_n``, ``fab_rst_n``
     - asynchronous assertion, any width; each releases through its own synchronizer, and each domain may be reset alone
   * - ``mbist_en``
     - asynchronous, synchronized inside; hold it high until ``mbist_done`` rises (at most 52,000 ``core_clk`` cycles)
   * - ``test_mode``, ``scan_en``
     - static in functional use (0); in scan test the reset pins drive the flip-flops directly

The input budgets assume the chip's drivers launch from the same clock tree root, with delays counted from the mean clock arrival at the block's registers (*Event builder interface*, section Ports). Chain 15 of the scan chains is timed against ``fab_clk``, chains 0 to 14 against ``core_clk``.

Test
----

Full scan has 16 chains, chain 15 holding the ``fab_clk`` registers. The memory self-test runs from ``mbist_en`` alone and needs no AHB access. Its result is on ``mbist_done`` and ``mbist_fail`` and, per macro, in ``MBIST_STATUS``, which keeps it after ``mbist_en`` falls.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/pnr/views/``, and ``make views-check`` reads them back against the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``evb.gds``
     - the merged layout with filler cells and with Activ and Metal1 to TopMetal1 fill (datatype 22), top cell ``evb``, as the sign-off reads it
   * - ``evb.lef``
     - abstract of the die, with every signal pin on its layer and edge as placed, VDD and VSS as the ten TopMetal1 pins under the taps, and obstructions on Metal1 to TopMetal1
   * - ``evb_slow.lib``, ``evb_typ.lib``, ``evb_fast.lib``
     - timing models in functional mode at 1.08 V and 125 °C, 1.20 V and 25 °C, and 1.32 V and −40 °C (SRAMs at −55 °C)
   * - ``evb.v``, ``evb_pg.v``
     - the routed netlist without fill cells, without and with supply connections
   * - ``evb_slow.spef``, ``evb_typ.spef``, ``evb_fast.spef``
     - extracted wires with 1.12, 1.0 and 0.88 times the nominal capacitance, the sign-off's corners
   * - ``evb_func.sdc``, ``evb_shift.sdc``, ``evb_mbist.sdc``
     - constraints of each mode in one file, with the reason for each exception

The fill is drawn in the GDS alone, so the SPEF and the timing models leave out its coupling. It keeps 0.42 µm from the block's own shapes on Metal1 to Metal5, 3 µm on TopMetal1 and 1.1 µm from cells on Activ, and the same from the die edge. TopMetal2 and its fill belong to the chip, which must bring that layer to its density.

The abstract's obstructions are the block's wiring, grown until neighbouring shapes merge. Around each pin they are cut back by the spacing of the pin's layer, so that the pin can be reached on its own layer and the supply pins from TopMetal2.

Each timing model is written in a session of its own, with one corner's cell and SRAM views and that corner's SPEF, from the functional constraints without the ports' driving cell, which would otherwise be counted into every arc. Setup and hold at the inputs keep the block's 5% on-chip variation, because the top can't derate a check. Clock-to-output delays and the clock tree paths are given without it, so that the top's own derates apply to them. Clock uncertainty is left to the top. ``test_mode``, ``scan_en`` and ``mbist_en`` are held by case analysis and have no arcs, nor have the AHB inputs that the block ignores. The models carry none of the bounds that the constraints set with ``set_max_delay``. No port arc crosses clocks, so the bounds between the two clocks change no arc. The reset pins are another matter. ``core_rst_n`` and ``fab_rst_n`` get ordinary setup arcs, which at the slow corner let ``core_rst_n`` arrive 5.9 ns later than the block's own bound of half a ``core_clk`` period, so the top must keep that bound on both pins itself, as ``evb_func.sdc`` gives it.

The SDC files give the port budgets against the clock ports. The block's own constraints count them from the mean clock arrival at its registers, which in the routed block at the slow corner is 1.866 ns after ``core_clk`` and 0.713 ns after ``fab_clk``. The boundary lines (an ``sg13g2_buf_4`` driver and 10 fF) stand for the neighbours in the channel and can be replaced by the top's own cells.

.. list-table:: Read-back
   :header-rows: 1
   :widths: 20 80

   * - view
     - checked against
   * - abstract
     - the design's ports and placed pin shapes, the pin table of the specification, the supply taps, and the pins' clearance from obstructions
   * - timing models
     - the flat block in the timer at the slow corner, within 0.01 ns at link, ``out_ready`` and AHB inputs and at beat and AHB outputs, and clock-to-output falling from slow to fast
   * - GDS
     - one top cell ``evb`` and one label per port, on a pin shape of the port's layer
   * - SDC
     - read against ``evb.v`` with every warning an error, the mode's clocks and case analysis
