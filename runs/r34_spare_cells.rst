Spare cells in the base layers
==============================

Release 1.2 held no spare cells, so a late functional change would have needed new base layers. This run adds groups of spare cells to the layout at the repair stage (``flow/spare_cells.tcl``, commits 9a543f1 to 369bcb3) and takes three layouts to GDS from the release 1.2 flow with them in: the spare flip-flops' clock pins on the register tree, the same pins tied, and the final placement reach. Each layout ran the whole flow to GDS with ``make pnr-route`` and ``make wire-margin``.

Placement
---------

A group holds one ``sg13g2_sdfrbpq_1``, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, and four ``sg13g2_tielo`` for its 28 inputs, 17 cells and 206.8 µm² in two abutted rows. The stage finds the logic band between the bank rows from the banks' positions, lays a staggered grid of groups over it, adds a group at the centre of the registers of each of 13 units, and then adds a group beside the register farthest from every group until none is beyond the reach. Each group takes the nearest free two-row spot whose row segments hold it, in the channels too.

A first layout with two flip-flops a group held 111 groups (2.7% of the cell area), so a group now holds one flip-flop, and the grid's outer rows stand 40 µm inside the band's edges, where the bank ports' registers line the macros. With a reach of 150 µm this gave 87 groups, 17,995 µm², and the routed layout kept every register within 149.4 µm of a group (``make check-spare-reach``), 0.6 µm inside the check's bound. The placement reach is therefore 145 µm, which gives 94 groups and 19,443 µm² (1.62% of the planned cell area of 1,196,844 µm² and about 1.5% of the routed cells).

Clock pins
----------

In the first layout each spare flip-flop's clock pin joined the root net of the clock of its nearest register (84 on ``core_clk``, 3 on ``fab_clk``), so that the tree builder would give it a leaf. The tree builder refuses a dont_touch sink, so the flip-flops carried no dont_touch. The scattered sinks made the tree deeper and the clock ECO busier.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, flow's timer at slow
     - release 1.2 (r31)
     - clock pins on the tree
     - clock pins tied
   * - register mean arrival before the clock ECO
     - 1.922 ns
     - 2.088 ns
     - 1.957 ns
   * - register skew before the clock ECO
     - 0.292 ns
     - 0.584 ns
     - 0.555 ns
   * - lines of clock ECO changes
     - 811
     - 1,196
     - \-
   * - setup slack after the timing ECO
     - +0.983 ns
     - +0.600 ns
     - +0.507 ns
   * - cell area routed
     - 1,262,313 µm² (53.3%)
     - 1,293,869 µm² (53.9%)
     - 1,281,366 µm² (53.6%)

The tree is 0.13 ns deeper with the spare sinks on it, so the clock pins are now tied low like every other spare input, and the flip-flops carry dont_touch too. The skew before the clock ECO rose with either layout, so that rise comes from the new placement and not from the spare sinks. The clock ECO brought it to 0.172 ns in the first layout but left 0.268 ns in the second, which run r35 traces to the ECO's last round.

A tied clock pin is an unclocked register pin to the timer. The sign-off accepts it: an early sign-off of the repaired placement passed its ``constrained`` check with 26 of 26 items, and ``--only logic`` on the routed layout passed size, structure, equivalence, crossings and the RTL match. The flow's own constraint check (``check_constrained`` in ``flow/common.tcl``) failed at detailed placement on the 87 spare clock pins. It now allows unclocked pins only where they are the clock pins of ``spare_*`` instances, and it still fails when the clock pin of a real register is disconnected, which was tried on the same database.

Findings
--------

- The setup slack after the timing ECO fell from +0.983 ns to +0.507 ns in the tied layout, on the directory's forwarding path (``u_directory.compare_index[0]`` to ``result_tag[43]``), and with 10% more wire capacitance to +0.158 ns. The spare groups change the placement, and the new worst path is one that r23 and r26 had already found sensitive to wire. That path and the output store are treated in runs r32 and r35.
- Not run on these layouts: the whole sign-off, the own checks other than the reach, and the DRC decks.
