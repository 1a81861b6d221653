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
