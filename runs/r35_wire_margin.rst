Wire margin of the block with spare cells
=========================================

Run r32 moved the output store next to the output register and brought the loss for 10% more wire capacitance to 0.013 ns, on a layout without spare cells. With the spare cells in (run r34) and without r32's region, the block lost 0.349 ns again, on the directory's forwarding path. This run looks at which paths lose most, tries two fixes in the repair, and takes the chosen one to GDS together with r32's region and the spare cells. Every figure is the flow's timer on the flow's extraction at the slow corner. The wire-margin lines are ``make wire-margin``, with the sign-off's functional constraints.

Sensitive paths
---------------

On the spare layout of r34 the 3,000 worst setup endpoints at nominal capacitance were timed again with 10% more. Loss above 0.3 ns is common, on the directory's tag result, the output register, the store's bank state and the tag macro's address:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - endpoint
     - slack 1.00
     - slack 1.10
     - loss
   * - ``u_directory.result_tag[43]``
     - +0.507
     - +0.158
     - 0.349
   * - ``u_directory.result_tag[41]``
     - +0.704
     - +0.376
     - 0.328
   * - ``u_output.out_data[0]``
     - +1.238
     - +0.909
     - 0.329
   * - ``u_output.g_bank[2].words[3]``
     - +1.540
     - +1.167
     - 0.373
   * - ``u_dir_tag.u_macro/A_ADDR[5]``
     - +1.868
     - +1.510
     - 0.358

The worst path runs from ``u_directory.compare_index[0]`` through the forward compare to ``result_tag[43]``. Three of its stages are small cells on long nets: an ``sg13g2_inv_1`` driving 0.12 pF at 0.66 ns slew, an ``sg13g2_a22oi_1`` at 0.77 ns and an ``sg13g2_a21oi_1`` at 0.57 ns. They lose 0.06, 0.08 and 0.04 ns of the path's 0.349 ns. Such stages stay because repair stops once a path has its margin, and the design's slew limit of 1.04 ns lets a small cell drive a long net. 2,684 nets have a driver slew above 0.35 ns at slow, 957 above 0.45 ns and 311 above 0.55 ns.

Fixes tried
-----------

Each ran the whole flow to GDS on the layout of r34 (87 groups), with ``make wire-margin`` after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout
     - setup 1.00 / 1.10
     - loss
     - cell area routed
   * - r34, spare cells alone
     - +0.507 / +0.158
     - 0.349
     - 1,281,366 µm² (53.6%)
   * - flow slew limit 0.52 ns
     - +1.201 / +1.202
     - \-0.001
     - 1,323,436 µm² (54.5%)
   * - flow slew limit 0.70 ns
     - +0.939 / +0.810
     - 0.129
     - 1,300,195 µm² (54.0%)
   * - wire-margin rounds in the timing ECO, 94 groups
     - +0.718 / +0.651
     - 0.067
     - 1,289,676 µm² (53.8%)

A slew limit in the flow's constraints only, below the sign-off's, makes repair size up every small driver of a long net. It works, but it costs area all over the block, where most such nets have slack to spare, and the routed utilization then reaches or passes the clock check's bound of 54%. The timing ECO instead times the extracted wires with 10% more capacitance after its first round, and where setup at slow loses more than 0.12 ns there, repairs setup on those wires up to the plain wires' worst slack less 0.12 ns, in up to three rounds. Only the paths that set the loss are touched. On the 94-group layout no round was needed, because that placement left the directory path with slack.

Result
------

The release candidate holds the spare cells (94 groups), r32's store region and wire-length bound, and the ECO's wire-margin rounds. Its ECO needed one round: the loss was 0.137 ns before it and 0.083 ns after it in the flow's constraints, and ``make wire-margin`` reads +0.816 ns and +0.689 ns, a loss of 0.127 ns, against the aim of 0.15 ns. The cells routed take 1,281,280 µm² (53.6%), the same as without the rounds.

The clock ECO ended at 0.268 ns of register skew on r34's layout with tied clock pins and at 0.245 ns on r32's third layout (release 1.2: 0.177 ns), because routing after its third and last round moved leaves that no round measured again. It now goes on, up to five rounds, until a routed result keeps the skew within 0.18 ns and every SRAM advance within 0.8 to 1.0 ns. On the release candidate the routed results read 0.194, 0.199 and 0.169 ns, so it stopped after the third round, with the same layout as before the change.

Not run here: the sign-off, the fill's capacitance and the own checks. The release run gives them.
