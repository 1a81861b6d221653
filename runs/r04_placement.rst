Placement at 16 blocks per link
===============================

The flow ran from synthesis to detailed placement (``make pnr-place``) on commit 4ffa589 with ``FRAG_BLOCKS`` at 16, on the outline derived from the plan's estimate (die 3953.76 x 1326.78 µm). Timing is at the slow corner (1.08 V, 125 C) with ideal clocks and estimated wires, scan flip-flops, clock gates, 5% OCV and 0.25 ns setup uncertainty in.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 blocks (commit d5edd26)
     - 16 blocks (commit 4ffa589)
   * - synthesized instances
     - 46,324
     - 38,007
   * - placed instances
     - not recorded
     - 48,701 (13,343 scan flip-flops, 7,375 buffers, 610 clock gates, 12 macros)
   * - utilization
     - 56.2%
     - 51.9%
   * - WNS func
     - +0.414 ns
     - +0.420 ns
   * - WNS shift
     - +16.234 ns
     - +16.265 ns
   * - WNS mbist
     - +0.414 ns
     - +0.420 ns
   * - TNS, every mode
     - 0
     - 0

Every mode meets its period at placement, well inside the allowance of -0.42 ns. The most critical functional path at synthesis runs from the control block's access address register into its 32-bit counters (0.07 ns to spare by synthesis's own estimate), and after placement the worst paths are the SRAM read data into the bank ports' read registers, which the clock tree's macro advance is meant to relieve. About 3,200 of the buffers form the ``scan_en`` tree, which reaches all 13,343 scan flip-flops with a fanout of 8 or less.

The floorplan check passed on the placed database: macro rows, orientations and halos, pin edges and link order, ten supply pins under the chip's taps, nothing above TopMetal1, and 16 chains with 884 to 885 flip-flops on each ``core_clk`` chain and the ``fab_clk`` flip-flops on chain 15.

Not run: clock tree, routing and the fast corner, so hold is not judged here.
