Integration notes
=================

``evb`` is a hard block for the readout hub's long channel between the link deserializers and the output serializer. It is delivered as GDS, LEF, Liberty timing models by mode at the slow, typical and fast corners, a netlist, SPEF and SDC by mode, with the IR-drop and current-density reports that assume the tap positions below.

Placement in the chip
---------------------

The outline is a 3:1 rectangle with its long side east to west, a die of 3948.96 x 1326.78 µm, fixed at RTL freeze. The core is inset 7.68 µm at the ends and 7.56 µm along the long edges. The eight fragment banks stand in two rows along the long edges, and the directory, pointer and queue macros at the centre. The east edge has no pins.

.. list-table:: Pins by edge (centres in µm from the die's lower left corner, routed layout of run r13)
   :header-rows: 1
   :widths: 12 38 14 36

   * - edge
     - ports
     - layer
     - position
   * - north
     - ``link_data``, ``link_k``, ``link_err`` (80)
     - TopMetal1
     - x = 234.0 to 3715.6, link 0 at the west end, each link's ten pins above its bank
   * - north
     - ``core_clk``
     - Metal4
     - x = 1974.7
   * - south
     - ``out_data``, ``out_valid``, ``out_last``, ``out_err``, ``out_link``, ``out_ready`` (71)
     - Metal4
     - x = 1907.5 to 2041.9
   * - west
     - ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, AHB-Lite (94)
     - Metal3
     - y = 541.8 to 940.8
   * - west
     - ``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``, ``mbist_fail``, ``scan_in``, ``scan_out`` (37)
     - Metal3
     - y = 386.4 to 537.6
   * - top
     - VDD, VSS (five pins each)
     - TopMetal1
     - y = 663.39, see Supply

The block routes signals on Metal1 to TopMetal1. Metal1 to Metal4 are blocked over the macros. Its grid uses Metal1 rails, Metal5 straps lengthwise, TopMetal1 strap pairs across at a twentieth of the width, and Metal5 stripes over the macros. The links cross the north bank row on TopMetal1. TopMetal2 over the whole block is free for the chip, which needs it for the supply trunks and their taps. The GDS holds fill on Activ and Metal1 to TopMetal1, none on TopMetal2. The chip must bring TopMetal2 over the block to the kit's global density of 25% (rule TM2.c) with its trunks and fill. The block's density run (``make signoff-density``) passes every other density rule and lists TM2.c as the chip's.

Supply
------

The chip's VDD and VSS trunks run lengthwise on TopMetal2 at mid-height, and each must drop five taps, at x = (2k+1)/10 of the block's width for k = 0 to 4. The block's supply pins are 10 x 20 µm TopMetal1 shapes at those positions, VDD 7 µm west and VSS 7 µm east of each, so each net's tap must land on its own pin. The IR-drop limit of 2% per rail at 1.25 times the peak-load power is the block's own share; the chip's trunks add their drop on top.

Power
-----

The block's static IR drop and the DC current density of its grid are computed by ``make power-reports`` on the routed layout of release 1.6 at 1.25 times the peak-load power (run r45). The grid of each rail is fed only at its five taps, each taken as a 10 µm square source on TopMetal1 at the positions below, at 1.20 V for VDD and 0 V for VSS. The grid's wires and vias have the technology LEF's sheet and via resistances.

The peak load is the testbench's ``workload`` run. All eight links send 32-byte fragments at full rate, 672 events in 5,376 fragments, the output is never stalled and the aging scan runs throughout. The activity of every net comes from a gate-level simulation of the routed netlist over the whole run of 28,785 ``core_clk`` cycles (239.9 µs). With the typical corner's Liberty (1.20 V, 25 °C) the router's power engine gives 26.34 mW and the sign-off's gives 31.30 mW, against 29.68 and 37.22 mW for release 1.3 and 1.4, whose figures the chip's grid was first planned with. The grid carries 1.25 times the larger figure, 39.12 mW, with every cell's power in the router scaled by 1.49, so 7.63 mW of it is drawn by the SRAMs. The spare cells draw only their leakage, 0.23 µW. The sign-off's figure is read from the report of a whole sign-off run of the same layout, and ``make power-reports`` stops without it.

.. list-table:: Taps and their currents at 39.12 mW
   :header-rows: 1

   * - rail
     - layer
     - x (µm)
     - y (µm)
     - current (mA)
   * - VDD
     - TopMetal1
     - 387.90
     - 663.39
     - 4.68
   * - VDD
     - TopMetal1
     - 1177.70
     - 663.39
     - 7.98
   * - VDD
     - TopMetal1
     - 1967.50
     - 663.39
     - 8.60
   * - VDD
     - TopMetal1
     - 2757.30
     - 663.39
     - 7.14
   * - VDD
     - TopMetal1
     - 3547.10
     - 663.39
     - 4.19
   * - VSS
     - TopMetal1
     - 401.90
     - 663.39
     - 4.73
   * - VSS
     - TopMetal1
     - 1191.70
     - 663.39
     - 8.02
   * - VSS
     - TopMetal1
     - 1981.50
     - 663.39
     - 8.69
   * - VSS
     - TopMetal1
     - 2771.30
     - 663.39
     - 7.10
   * - VSS
     - TopMetal1
     - 3561.10
     - 663.39
     - 4.07

Each rail carries 32.60 mA in all. The worst drop of both rails is at the output register's Metal1 supply pins in the channel by the south edge, where the output store's region puts it, about 640 µm south of the third tap.

.. list-table:: Static IR drop at 39.12 mW, limit 2% (24 mV)
   :header-rows: 1

   * - rail
     - worst drop (mV)
     - worst drop (%)
     - mean drop (mV)
     - place (x, y in µm, Metal1)
   * - VDD
     - 5.29
     - 0.44
     - 1.83
     - 1902.77, 25.97
   * - VSS
     - 5.33
     - 0.44
     - 1.81
     - 1902.66, 29.94

The current density of every strap and via layer is judged against 70% of the technology LEF's ``DCCURRENTDENSITY``. Metal2 to Metal4 carry only the via stacks and the SRAM pins, so they have no strap of their own.

.. list-table:: Worst DC current density at 39.12 mW
   :header-rows: 1

   * - layer
     - place (x, y in µm)
     - current (mA)
     - width or cuts
     - density
     - LEF limit
     - share of 70%
   * - Metal1
     - 2178.95, 884.52 (VSS)
     - 0.090
     - 0.44 µm
     - 0.203 mA/µm
     - 1.0 mA/µm
     - 29%
   * - Metal5
     - 1973.67, 576.16 (VSS)
     - 0.336
     - 2.0 µm
     - 0.168 mA/µm
     - 2.0 mA/µm
     - 12%
   * - TopMetal1
     - 1981.50, 657.72 (VSS)
     - 5.38
     - 10.0 µm
     - 0.538 mA/µm
     - 15 mA/µm
     - 5%
   * - Via1 to Via4
     - 1967.50, 608.58 (VDD)
     - 0.137
     - 4 cuts
     - 0.034 mA/cut
     - 0.4 mA/cut
     - 12%
   * - TopVia1
     - 1967.08, 608.58 (VDD)
     - 0.102
     - 4 cuts
     - 0.026 mA/cut
     - 1.4 mA/cut
     - 3%

Every figure in this section is an estimate, because the SRAMs' Liberty gives their power at the typical corner only. The two engines differ in the scan flip-flops alone (run r19). Most input pins of the kit's flip-flops have a state-dependent internal-power group and a copy of it without a condition. The sign-off's engine adds the copy at full weight on top of the conditional groups, which counts the D pin about twice and the clock pin 1.5 times, while the router's engine applies it only to the states that no condition covers. A circuit simulation of one flip-flop supports the router's reading, so the grid figures above are the higher of the two estimates. On the release 1.0 layout, the grid loaded with the sign-off's own power of each cell gave a lower drop and Metal1 share than the uniform scaling (run r19), because the scaling also raises the clock buffers and the SRAMs.

``make power-reports`` writes the drop, the current density, the router's power of every cell and a table of both engines' power by cell class into ``build/pnr/power/``. It takes the sign-off's report from ``build/signoff/evb``, and ``SIGNOFF_RUN`` names another run folder of the same layout.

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

The resets need no order. At power-up both are asserted with the clocks running, and either may be released first. The fabric registers answer once ``fab_rst_n`` is released, and ``STATUS.core_ready`` reads 1 once the core side is out of reset. Core registers and the links are used only after that (*Event builder interface*, section Resets and modes).

The input budgets assume the chip's drivers launch from the same clock tree root, with delays counted from the mean clock arrival at the block's registers.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - mode
     - budget
   * - ``link_data``, ``link_k``, ``link_err``
     - all
     - input delay 3.3 ns against ``core_clk``
   * - ``out_ready``
     - all
     - input delay 4.2 ns against ``core_clk``
   * - ``out_data``, ``out_valid``, ``out_last``, ``out_err``, ``out_link``
     - all
     - output delay 4.2 ns against ``core_clk``
   * - ``ahb_*``
     - all
     - input and output delay 5.0 ns against ``fab_clk``
   * - ``scan_in``, ``scan_out``
     - shift
     - input and output delay up to 25% of the 40 ns shift period, against ``core_clk`` (chains 0 to 14) or ``fab_clk`` (chain 15)
   * - ``mbist_done``, ``mbist_fail``
     - mbist
     - output delay up to half a ``core_clk`` period
   * - ``core_rst_n``, ``fab_rst_n``, ``mbist_en``
     - all
     - asynchronous, bounded inside the block to half a ``core_clk`` period (4.167 ns, 20 ns in scan shift), ``fab_rst_n`` included, which the timing models carry

The block's clock tree has an insertion delay of about 1.99 ns from ``core_clk`` and 0.68 ns from ``fab_clk`` at the slow corner (run r36). Its SRAM macros are clocked on a branch of their own, 0.8 to 1.0 ns ahead of the registers at the slow corner (0.885 to 0.933 ns in run r36), so that their read data has time to reach the registers at the macro pins. The chip sees none of this at the ports except through the timing models.

Test
----

Full scan has 16 chains of mux-D flip-flops, stitched by location. Chains 0 to 14 hold the 13,516 ``core_clk`` flip-flops, 901 or 902 each, and chain 15 the 72 ``fab_clk`` flip-flops (run r45). A scan test sets ``test_mode`` and ``scan_en`` high and clocks both clock ports at 25 MHz, so a shift of the longest chain takes 902 cycles (36.1 µs). ``scan_en`` is also the clock gates' test enable, and ``test_mode`` takes the resets from the reset pins. The 34 registers without a reset, the core side's read data of the AHB-Lite crossing (chain 0) and the second pair of the core-ready synchronizer (chain 15), hold an unknown value until a shift fills them.

The memory self-test runs from ``mbist_en`` alone and needs no AHB access:

1. Raise ``mbist_en``. The datapath is held in reset, and the test runs March C- on the twelve macros one at a time, banks 0 to 7, the tag macro, pointer macros 0 and 1, then the queue macro.
2. Wait for ``mbist_done``, 51,301 ``core_clk`` cycles after the first edge at which the synchronizer samples ``mbist_en`` high (428 µs at 120 MHz, at most 52,000 cycles).
3. Read ``mbist_fail``, and over AHB-Lite ``MBIST_STATUS`` for the failing macro (*Event builder interface*, section Registers). The result stays there after ``mbist_en`` falls, until the next test starts or ``core_rst_n`` is asserted.
4. Lower ``mbist_en``. The datapath leaves reset as after ``core_rst_n``, and configuration registers and counters keep their values.

Because one macro runs at a time, the self-test draws less than the peak load (26.0 mW at most while a bank is tested, against 31.30 mW for the workload, in the sign-off's engine, run r45).

Spare cells
-----------

The base layers carry 94 groups of spare cells for changes on the metal layers alone (*Event builder specification*, section Spare cells). Each group has a scan flip-flop, two-input NAND and NOR gates, inverters, an AND-OR and an OR-AND gate, a two-input multiplexer, an XOR gate, two buffers and its tie cells. The groups stand on a grid over the logic band between the bank rows, with more at the registers of the control block, the directory, the output stage and each link's ingress, and every register of the routed layout lies within 150 µm of a group in a straight line (143.5 µm in run r36). The hand-off's ``evb_spare_cells.csv`` lists every spare cell with its cell, location, orientation and group, read from the final database. For each spare flip-flop it also gives the nearest register-tree leaf with fewer than eight sinks and the nearest such leaf behind no clock gate, each with its clock, its sinks and its distance.

A change after the base is frozen is an ECO of its own. The released RTL and scripts stay as they are, so that make rebuilds the base database. In release 1.4 (commit e2e183e, whose make targets this section names) the RTL and testbench change was a patch in ``eco/`` that make applied to a copy, the ECO is a script on the routed database, and its sign-off configuration holds the same limits with a ``[frozen]`` table that keeps the base layers, the pins and the outline. Within it, the spare cells are used as follows:

1. Take the spare cells from the list, as near the logic they join as possible. A new bit goes into an existing register where it can, because a register at a new address needs about seven gates of decode, two or three groups.
2. On a copy of the routed database, move each spare input from its tie net to its new net and connect the outputs. A spare flip-flop takes a clock leaf, a reset net and a scan chain of its own register's clock domain and reset class. Its clock comes from the listed leaf behind no gate, or from the gated one where the new register shares that gate's enable, and only from a leaf whose arrival leaves room in the 200 ps skew window. Its reset comes from the reset tree of its class, so a configuration bit takes the one of ``core_rst_n`` and not the datapath reset, which the self-test asserts. Its scan enable comes from the scan-enable tree, and its scan data joins the chain of its nearest chained register of the same clock. Every net that gains a load must keep eight loads at most, so the sinks are counted again for each spare used, and a spare buffer can start a branch of its own.
3. Route the changed nets by the router's incremental global and detailed routing, with the wires of the other nets near the change held as they are (``make spare-trial`` holds those within 50 µm).
4. Check with the sign-off's frozen check that no cell, fill cell included, was added, removed, resized or moved. The metal fill is drawn again around the new wires when the changed layout is merged, and the Activ fill, which follows the cells, comes out the same.
5. Run the change's whole sign-off and the own checks: equivalence with the patched RTL, timing, clocks and electrical limits in every mode and corner, crossings, and the scan shift with the new chain length.

A trial of steps 2 to 4, a spare buffer put between a counter register and one of its loads, routed with no DRC marker or antenna fault and left the base layers unchanged (runs r33 and r36). No GDS was written for the trial. Because the spare outputs were open when the block was routed, other wires may pass over their pins, and the router may have to move one or two of them to reach a pin.

Base layers and masks
---------------------

A change on the metal layers alone may redraw Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2 in every datatype, fill and pins included. Every other layer of the GDS is a base layer and must stay as released. Cont is a base layer, because it is drawn only inside the cells and the router's lowest cut is Via1. The cells' own Metal1 is not, because it lies on the Metal1 mask, which the change redraws. The cells' places are held by their device layers instead. Every cell, fill cells included, draws Activ, Cont and pSD, every one but the antenna diode also GatPoly, and a logic cell moved by one site (0.48 µm) changes all four. NWell and prBoundary merge into the rows and the die outline, so they do not show such a move. The Activ fill follows the cell outlines alone and is a base layer too.

Release 1.3's base layers are recorded in ``eco/evb_base_layers.txt``, one line per GDS layer and datatype with its name from the kit's layer properties, its shape count and a SHA-256 digest. Each layer of the top cell is flattened and merged, and the digest covers the merged polygons and the texts in sorted order, in database units of 1 nm. The shape count is the number of merged polygons and texts. Equal masks give equal lines whatever the hierarchy, the cell order or the header dates of the GDS. ``make evict-base`` writes the same record from the rebuilt release 1.3 into ``build/evict/base/``, and the change's sign-off compares the two files with its rebuilt check. ``make evict-base-commit`` copies the built record over the committed one, which is done only for a new base.

``make evict-masks`` lists the masks to remake. It records every layer of release 1.3's and release 1.4's GDS (``MASKS_BEFORE`` and ``MASKS_AFTER``) and writes each layer whose lines differ, with its shape counts before and after, to ``build/evict/masks/evb_masks.rpt``. With four threads the base record of release 1.3 takes about 80 s and the record of every layer about 2 minutes.

Both have failing cases. ``make evict-base-bad`` moves one ``sg13g2_nand2_1`` of the rebuilt base by one site, and its record must differ from the committed one on Activ, Cont, GatPoly and pSD alone. ``make evict-masks-cases`` requires an empty list for release 1.3 against itself, and Activ, Cont, GatPoly, Metal1 and pSD for the moved copy.

Release 1.4
-----------

Release 1.4 adds ``EVICT_ERR`` (bit 1 of ``CTRL``), so that the last beat of an evicted event carries ``out_err`` while the bit is set (*Event builder interface*, sections Event output and Registers). It is made on release 1.3's base layers alone, with release 1.3's spare cells, by ``flow/evict_eco.tcl`` on a copy of release 1.3's routed database (*Event builder specification*, section EVICT_ERR on the metal layers). The ports, pins, outline and supply pins are unchanged, and the chip takes release 1.4's views in place of release 1.3's.

The masks to remake are the eight layers whose shapes differ between the two releases' GDS (``make evict-masks``, run r38). The metal fill is drawn again around the new wires on Metal2 to Metal5. Every base layer is unchanged, as are Metal1, TopVia1, TopMetal1 and TopMetal2. The new wires land on the cells' pins through Via1, whose Metal1 enclosures lie inside the pins' Metal1, so the Metal1 mask keeps its shapes.

.. list-table:: Masks to remake for release 1.4 (shape counts after merging)
   :header-rows: 1
   :widths: 30 14 28 28

   * - layer
     - GDS
     - release 1.3
     - release 1.4
   * - Via1
     - 19/0
     - 1,893,342
     - 1,893,357
   * - Metal2, drawing and fill
     - 10/0, 10/22
     - 583,587 and 214,823
     - 583,606 and 214,786
   * - Via2
     - 29/0
     - 1,227,563
     - 1,227,587
   * - Metal3, drawing and fill
     - 30/0, 30/22
     - 117,669 and 186,769
     - 117,711 and 186,765
   * - Via3
     - 49/0
     - 835,736
     - 835,779
   * - Metal4, drawing and fill
     - 50/0, 50/22
     - 38,377 and 248,223
     - 38,415 and 248,283
   * - Via4
     - 66/0
     - 347,762
     - 347,793
   * - Metal5, drawing and fill
     - 67/0, 67/22
     - 19,131 and 282,677
     - 19,145 and 282,526

The change uses 15 spare cells of 9 groups, which ``evb_spare_cells.csv`` of release 1.4 lists with the net each one drives (column ``used_by``). It changes 40 nets: 20 of its logic, the outputs of 7 spare buffers on its long connections, and 13 tie nets that the used spares leave. No other net is rerouted.

.. list-table:: Spare cells used by release 1.4
   :header-rows: 1
   :widths: 32 68

   * - spare cell
     - use
   * - ``spare_g60_sdfrbpq_1_0``
     - the ``EVICT_ERR`` register, on ``AGE_ENABLE``'s clock leaf, core reset and scan enable, after ``AGE_ENABLE`` in scan chain 0
   * - ``spare_g60_mux2_1_0``
     - the register's data select, write data bit 1 on the ``CTRL`` write
   * - ``spare_g60_a21oi_1_0``, ``spare_g42_inv_1_1``
     - bit 1 of the ``CTRL`` read-back
   * - ``spare_g20_mux2_1_0``
     - the evicted flag of the event at the beat select
   * - ``spare_g20_nand2_1_0``, ``spare_g20_nand2_1_1``, ``spare_g20_inv_1_1``
     - the error term of the last beat, into ``out_err``'s gate
   * - ``spare_g27_buf_4_0``, ``spare_g24_buf_4_0``, ``spare_g29_buf_2_0``, ``spare_g39_buf_4_0``, ``spare_g46_buf_4_0``
     - repeaters of ``EVICT_ERR`` from the control block to the output stage, 1,497 µm
   * - ``spare_g21_buf_4_0``, ``spare_g21_buf_2_0``
     - repeaters of the two contexts' evicted flags, 691 and 700 µm

After the change 138 spare cells, tie cells included, remain in the nine groups used, and the other 85 groups are untouched. Scan chain 0 holds 887 flip-flops in release 1.4, so a shift of the longest chain takes 887 cycles (35.5 µs).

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
   * - ``evb_MODE_CORNER.lib``
     - timing models (library ``evb_MODE_CORNER``, cell ``evb``), one for each mode (``func``, ``shift``, ``mbist``) and corner: ``slow`` at 1.08 V and 125 °C, ``typ`` at 1.20 V and 25 °C, ``fast`` at 1.32 V and −40 °C (SRAMs at −55 °C)
   * - ``evb.v``, ``evb_pg.v``
     - the routed netlist without fill cells, without and with supply connections
   * - ``evb_slow.spef``, ``evb_typ.spef``, ``evb_fast.spef``
     - extracted wires with 1.12, 1.0 and 0.88 times the nominal capacitance, the sign-off's corners
   * - ``evb_func.sdc``, ``evb_shift.sdc``, ``evb_mbist.sdc``
     - constraints of each mode in one file, with the reason for each exception

The fill is drawn in the GDS alone, so the SPEF and the timing models leave out its coupling. It keeps 0.42 µm from the block's own shapes on Metal1 to Metal5, 3 µm on TopMetal1 and 1.1 µm from cells on Activ, and the same from the die edge. TopMetal2 and its fill belong to the chip, which must bring that layer to its density.

The abstract's obstructions are the block's wiring, grown until neighbouring shapes merge. Around each pin they are cut back by the spacing of the pin's layer, so that the pin can be reached on its own layer and the supply pins from TopMetal2.

Each signal pin carries the antenna data of its net inside the block, so that the chip's router can judge and repair the wire it brings to the pin. An input gives the gate area it reaches, an output its driver's diffusion area, and both give their metal area inside the block and the largest cumulative ratio reached there. The 71 inputs on which the block's antenna repair placed a diode also give that diode's diffusion area. The 29 inputs that the block ignores reach no gate and give no gate area.

Each mode has its own timing models, which the chip times with the SDC of the same mode. One model for every mode cannot hold the bound on the reset pins, because a Liberty check counts from the clock edge that it checks, and the bound is half a ``core_clk`` period, 4.167 ns in the functional and MBIST modes but 20 ns in scan shift. A recovery arc that keeps the functional bound would let the release of ``core_rst_n`` come 34.9 ns after a shift clock edge at slow, where the block allows 16.5 ns, and one that keeps the shift bound would fail every functional release. Every other arc agrees across the modes within 1 ps at each corner (run r22), and the functional and MBIST models differ only in their library names.

Each model is written in a session of its own, with one corner's cell and SRAM views and that corner's SPEF, from the mode's constraints without the ports' driving cell, which would otherwise be counted into every arc. With several corners loaded, a fast model would take the slow corner's clock-to-output and hide hold misses at the top. Setup and hold at the inputs keep the block's 5% on-chip variation, because the top can't derate a check. Clock-to-output delays and the clock tree paths are given without it, so that the top's own derates apply to them. Clock uncertainty is left to the top. ``test_mode`` and ``scan_en`` are held by case analysis in every mode and have no arcs, nor has ``mbist_en`` outside scan shift, nor have the AHB inputs that the block ignores. No port arc crosses clocks, so the bounds between the two clocks change no arc.

The block bounds the path from ``core_rst_n``, ``fab_rst_n`` and ``mbist_en`` to their first stages with ``set_max_delay -ignore_clock_latency`` of half a ``core_clk`` period, from a zero input delay on the pin's own clock, and takes no hold relation from them. The router's model writer drops this bound and gives the pins ordinary setup arcs, which at slow let ``core_rst_n`` arrive 5.9 ns later than the bound allows (21.7 ns in scan shift). The writer cannot give recovery or removal arcs, so the written Liberty is post-processed. Each model session measures the bound after writing the model, and a script of the flow then replaces the pins' arcs in the file with the arcs below, as tables over the pin's input transition from 0 to 2.5 ns. The assertion of a reset stays asynchronous and has no arc.

.. list-table:: Arcs of the bounded pins
   :header-rows: 1
   :widths: 30 30 40

   * - pin
     - arc, against the pin's clock
     - value
   * - ``core_rst_n`` (``core_clk``), ``fab_rst_n`` (``fab_clk``), the release
     - ``recovery_rising``
     - the clock period less the latest release after a rising edge at the pin that the bound allows
   * - the same
     - ``removal_rising``
     - the shortest path from the pin to a first stage, negated, so that no first stage sees the release before the edge
   * - ``mbist_en`` in scan shift, both edges
     - ``setup_rising``, ``hold_rising``
     - the same two values

With these arcs the chip's timing keeps the block's bound, and the top no longer has to set it by hand. They hold as written with propagated clocks at the top. With ideal clocks the router moves every check of a model by the block's clock tree path, 0.88 to 1.92 ns at slow, and the bound's window with it.

.. list-table:: Reset arcs at zero input transition (ns, run r22)
   :header-rows: 1

   * - modes
     - corner
     - ``core_rst_n`` recovery
     - ``core_rst_n`` removal
     - ``fab_rst_n`` recovery
     - ``fab_rst_n`` removal
   * - func, mbist
     - slow
     - 5.076
     - −0.341
     - 6.497
     - −0.247
   * - func, mbist
     - typ
     - 4.719
     - −0.217
     - 6.236
     - −0.154
   * - func, mbist
     - fast
     - 4.527
     - −0.148
     - 6.097
     - −0.104
   * - shift
     - slow
     - 23.492
     - −0.315
     - 21.469
     - −0.247
   * - shift
     - typ
     - 22.150
     - −0.201
     - 20.900
     - −0.154
   * - shift
     - fast
     - 21.411
     - −0.138
     - 20.583
     - −0.104

At slow in the functional mode the release of ``core_rst_n`` may thus reach the pin up to 3.257 ns after a ``core_clk`` edge and that of ``fab_rst_n`` up to 3.503 ns after a ``fab_clk`` edge. In scan shift ``mbist_en`` has setup arcs of 20.625 ns (rise) and 20.612 ns (fall) and hold arcs of −0.214 and −0.199 ns at slow.

The SDC files give the port budgets against the clock ports. The block's own constraints count them from the mean clock arrival at its registers, which in the routed block at the slow corner is 1.993 ns after ``core_clk`` and 0.679 ns after ``fab_clk`` (run r36). The boundary lines (an ``sg13g2_buf_4`` driver and 10 fF) stand for the neighbours in the channel and can be replaced by the top's own cells.

.. list-table:: Read-back
   :header-rows: 1
   :widths: 20 80

   * - view
     - checked against
   * - abstract
     - the design's ports and placed pin shapes, the pin table of the specification, the supply taps, the pins' clearance from obstructions, and a gate area at every input that reaches a gate and a diffusion area at every output
   * - timing models
     - each model against the flat block in its mode and at its corner, within 0.01 ns at link, ``out_ready``, AHB and scan inputs, at beat, AHB, scan and ``mbist_done`` outputs and at the bounded pins' arcs; each mode's three models at a top that holds the block, with propagated clocks; and the nine side by side, with the same pins, the bounded pins' arcs within the bound, and clock-to-output falling and the latest release rising from slow to fast
   * - GDS
     - one top cell ``evb`` and one label per port, on a pin shape of the port's layer
   * - SDC
     - read against ``evb.v`` with every warning an error, the mode's clocks and case analysis

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - TopMetal2 density
     - The kit's global TopMetal2 density (TM2.c, 25%) reads 0% on the block, which draws nothing on TopMetal2, and stands open in the block's density run as the chip's. The chip's trunks and fill must bring that layer to its density.
   * - fill coupling
     - The fill is in the GDS only. The SPEF and the timing models leave out its capacitance, which the sign-off's extraction does not read from the database either. Measured on the release 1.3 layout, it adds 8.8% (floating) to 9.8% (grounded) to the wire capacitance, and setup at slow reads +0.673 and +0.655 ns with it in the flow's timer on the sign-off's extraction, against +0.809 ns without it (run r36, ``make fill-capacitance``). The worst path is the port path from ``out_ready`` to the output stage's beat clock gate.
   * - removal at the reset pins
     - The removal arcs of the reset pins are the early side of the block's bound, not a check that the block times. The block takes no hold relation from the reset pins, in scan shift too, where ``test_mode`` takes them to every register.
   * - power engines
     - The sign-off's engine reads the workload at 31.30 mW and the router's at 26.34 mW (release 1.6, run r45; 37.22 and 29.68 mW for release 1.3, run r36), because it counts the scan flip-flops' unconditional internal-power groups on top of their conditional ones (run r19). The router's figure is the better reading, but the grid reports use 1.25 times the larger figure until the sign-off's reading is settled (see Power).
