RTL freeze, fixed outline and the first routed layout
=====================================================

The back end was first run to GDS at commit 541a398 on the outline from the plan's estimate. With the two pointer macros 40 µm apart they formed a 1.6 mm wall across the band, about 450 nets had to cross it on TopMetal1 where some 350 to 415 tracks were free, and global routing overflowed by 158 tracks. At 160 µm apart the overflow fell to 15 to 28 gcell edges, and the floorplan check still passed. Reset nets came out of placement as chains of over 30 repair buffers that missed their half-period bound by up to 2 ns, so they are rebuilt as trees of at most 8 loads after the clock tree. Sign-off's port buffer check had failed on 95 ports until the ports got buffers in the tree repair stage.

The RTL was then frozen. Placement and repair of the frozen RTL (``make pnr-place PNR_DIR=build/pnr_freeze`` at commit 541a398) measured 1,196,844 µm² of cells with scan flip-flops and repair buffers, so the 52% outline is a core of 3933.6 x 1311.66 µm and a die of 3948.96 x 1326.78 µm, fixed at commit 835583a. The whole flow then ran again on it in 3 minutes 45 seconds on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate outline, commit 541a398
     - frozen outline, commit 835583a
   * - die
     - 3953.76 x 1326.78 µm
     - 3948.96 x 1326.78 µm
   * - utilization after placement and repair
     - 51.9%
     - 51.7%
   * - placed WNS func, ideal clocks
     - +0.397 ns
     - +0.221 ns
   * - routed setup WNS slow (flow's own report)
     - +0.475 ns (sign-off)
     - +0.343 ns
   * - routed hold WNS fast (flow's own report)
     - +0.080 ns (sign-off)
     - +0.074 ns
   * - global route overflow
     - 15 edges
     - 32 edges
   * - detailed route DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - SRAM clock advance at slow
     - 0.820 to 0.908 ns
     - 0.945 to 0.965 ns at the tree
   * - register arrival spread at the tree
     - 139 ps
     - 127 ps
   * - instances (without fill)
     - 55,617
     - 55,197
   * - utilization after routing
     - 53.9%
     - 53.6%

Global routing still reports overflow on a few dozen gcell edges, on TopMetal1 over the pointer macros and Metal2 in the directory band. Every such edge still has free tracks, and detailed routing finishes with no marker, so the run went on, but the target of no overflow is missed. The register skew after routing read 249 ps on the first run against the 200 ps target of the project's clock check, because global routes speed up the far branches that the tree balanced on placement estimates.
