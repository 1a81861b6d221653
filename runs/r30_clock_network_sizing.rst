Clock network and repair cells sized for their bounds
=====================================================

Release 1.1 (r27) passed the sign-off command but missed the clock check's bound on routed utilization by 3,800 µm² of cells, and its clock buffers drew a quarter of the block's power. This record covers the layouts that sized the register clock tree, the reset trees and the scan-enable tree for the bounds that they must meet, and that brought in the hold margin by endpoint (r29) and the calibrated extraction (r28). Every layout ran with ``make`` in a build of its own on 8 layout threads, from the r27 checkout with the changes named below, and was judged at tree repair or, where the table says so, routed with ``make pnr-route`` and ``make check-clock``. Stages 1 to 11 take about 1.5 minutes and a layout to GDS about 10. The release run that followed is r31.

Cause of r26's setup loss
-------------------------

In r26 a register tree built for a clock slew of 0.12 ns at slow read −0.249 ns of setup after tree repair, against +0.562 ns with the builder's own aim of 84 ps, and it was rejected as slower clock edges slowing every flip-flop. Layout A below repeats it exactly. Its failing paths are not register paths. They are the recovery checks of the reset pins under the half-period bound from ``core_rst_n`` (the ``asynchronous`` path group), and they end in link 6, 3.1 mm east of the reset source::

     0.70 ^ _33847_/X (sg13g2_mux2_2)                    x = 34 um
     0.84 ^ load_slew33632/X (sg13g2_buf_8)
     ...   fourteen more sg13g2_buf_16, 130 to 500 um apart
     2.77 ^ load_slew34069/X (sg13g2_buf_16)             x = 3,090 um
     4.14 ^ g_link[6].u_ingress.wr_data[52]$_DFF_PP0_/RESET_B
          -0.17   slack (VIOLATED)

Repair had laid the top of that reset tree as a chain of sixteen repeaters, which timing repair can't shorten. The register paths lost as well: the best of them fell from +0.61 to +0.14 ns. On the 190 register endpoints among the 300 worst, the clock arrived 0.021 ns later at the launching register and 0.019 ns later at the capturing one, on average, against the r27 flow's tree, and the data arrived 0.218 ns later. On the worst path the clock moved by +0.006 and −0.002 ns and the data by +0.586 ns: the same gates, with one repair buffer a size smaller and more wire on two nets. Once the reset paths missed, tree repair's setup repair ran over the whole design, and it trades the slack above its 0.3 ns margin for area, which is where the register paths ended (+0.368 ns on the worst). The slower clock edges cost the flip-flops little. With the same tree and reset trees built as below, layout C met +0.668 ns at tree repair.

The fix is at the reset trees. Their nodes now start from ``sg13g2_buf_2``, ``_4`` and ``_8`` by level instead of ``sg13g2_buf_8`` at every level, and repair sizes up what is late. No layout since has shown a repeater chain of that length.

Layouts
-------

Figures at tree repair, in the flow's timer on placement estimates, unless marked routed. Tree area is the register tree's ``clkbuf_*`` cells, without the SRAM branch; total is every cell but fill and macros.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 10 10 10 10

   * - layout
     - change
     - tree cells, µm²
     - hold buffers, µm²
     - reset trees, µm²
     - setup ns
     - total µm²
   * - r27
     - release 1.1's flow
     - 3,431, 62,219
     - 1,176, 11,846
     - 32,561
     - +0.562
     - 1,288,102
   * - A
     - slew aim 0.12 ns at slow
     - 2,969, 47,463
     - 927, 8,740
     - 30,449
     - −0.249
     - \-
   * - B
     - builder's aim, leaves ``sg13g2_buf_2`` and ``_4`` only
     - 4,739, 55,383
     - 1,180, 12,222
     - 36,528
     - +0.620
     - \-
   * - C
     - A, reset nodes by level
     - 2,969, 47,463
     - 924, 8,747
     - 36,047
     - +0.668
     - 1,280,591
   * - D
     - C, slew aim 0.15 ns
     - 3,152, 46,661
     - 1,190, 10,235
     - 27,534
     - +0.293
     - 1,263,601
   * - E
     - D, leaves ``sg13g2_buf_2`` and ``_4`` only
     - 3,914, 43,315
     - 1,062, 13,042
     - 28,116
     - +0.287
     - 1,266,898
   * - F
     - E, scan-enable tree rebuilt, its bound half the shift period; routed
     - 3,786, 42,130
     - 1,063, 12,254
     - 27,573
     - +0.542
     - 1,267,772; routed 1,296,224 (53.9%)
   * - G
     - F, the wire table and extraction of r28
     - \-
     - 941, 8,608
     - 27,109
     - +0.886
     - 1,251,187
   * - H
     - G, hold margin by endpoint (r29), ECO setup margin 0.15 ns; routed
     - 3,892, 43,366
     - 537, 5,118
     - 26,728
     - +0.900
     - 1,247,309; routed 1,269,383 (53.4%)
   * - I
     - H, the ECO's hold repair mends only the endpoints that miss; routed
     - 3,892, 43,366
     - 537, 5,118
     - 26,728
     - +0.900
     - 1,247,309; routed 1,262,313 (53.3%)
   * - J
     - I, the tree built from ``sg13g2_buf_1`` to ``_8`` alone, without ``_16`` and inverters; routed from c609515 after r31
     - 3,514, 39,743
     - 786, 10,674
     - 26,334
     - +0.826
     - 1,249,392; routed 1,267,745 (53.4%)

Layout B, with small leaves and the builder's slew aim, needed 3,447 leaves and up to 15 levels, because a ``sg13g2_buf_2`` meets 84 ps only for fewer sinks. The small leaves pay only with a slower aim (E). Between D and E the tree lost 3,300 µm² and gained 760 cells: most leaves are now a ``sg13g2_buf_2`` for up to eight registers, and 93 of E's 2,918 leaves are an ``sg13g2_buf_8`` or ``_16``, against 473 of 2,182 in D. On placement estimates with the default activity, the clock group's power fell from 14.3 to 12.0 mW between r27's flow and E, 7.5 to 5.6 mW of it internal. The tree's depth stays at 9 to 13 levels, since the band is 3.9 mm long.

The scan-enable net had left placement as 2,844 buffers and inverters in up to 21 levels (24,583 µm² in r27), sized for half a core period, which the flow's constraints gave ``scan_en`` like the asynchronous inputs. The sign-off holds ``scan_en`` by case analysis in every mode, and a scan test only needs it settled within the shift clock, so the flow now bounds it at half the 40 ns shift period and builds its tree after the clock tree from spatial clusters of eight, in ``sg13g2_buf_1``, ``_2`` and ``_4`` by level. The scan stitching stage's own tree code never found more than eight loads on the port's net, because placement had already buffered it, and is gone.

In G the builder put an inverter at a leaf of the SRAM branch, which the clock ECO's walk of that branch refuses, and the stage stopped. The SRAM branch is now built from a buffer list. In H the timing ECO's hold repair inserted 902 buffers for three endpoints under its 30 ps margin: the router's hold repair pads every endpoint that meets the margin narrowly, and the hold margin by endpoint leaves many endpoints between 30 and 70 ps. A hook in ``tools/`` now limits that repair to the endpoints that miss, and the ECO inserted 5. With the calibrated extraction the flow reads hold at fast within 3 ps of the sign-off (r28), which the ECO's 30 ps covers.

An aim set through ``set_max_transition -clock_path`` instead of the builder's own option was capped at twice the library's pace (115 ps) and gave 4,720 tree cells of 53,534 µm²; the layout was stopped at detailed routing and the aim passed through a hook instead.

Layout J tried to take the register tree below a third of release 1.1's area by leaving the largest cells out. At tree repair the tree was 8% smaller than I's, but its register arrivals spread over 0.509 ns after routing (I: 0.36 ns), and the tree grew by 760 cells, net, through the clock ECO (I: 283) to bring skew to 176 ps. The routed tree held 4,274 cells of 50,185 µm² by name, against I's 4,175 of 47,445, setup in the flow's timer fell to +0.657 ns and the hold buffers rose to 1,124 of 13,145 µm². J was rejected, and I stands as the release.

Routed layout I
---------------

``make check-clock`` passed every check: utilization 53.3% (1,262,313 µm² of cells), register skew 177 ps, every SRAM macro 0.880 to 0.924 ns ahead of the registers, port registers within 56 ps of the mean arrival. The flow's timer read +0.983 ns of setup at slow and +0.032 ns of hold at fast after the timing ECO, and 1,135 hold buffers of 9,765 µm². The clock ECO added 283 cells to the register tree (47,445 µm² routed, by name). Layout I is the design of the release run r31.

Not run
-------

The sign-off command did not run on layouts A to I; r31 runs it on the release. Each figure comes from one layout at 8 threads. Clock slew aims between 0.12 and 0.15 ns, and above 0.15 ns, were not tried.
