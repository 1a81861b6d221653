Output path and wire capacitance
================================

With every wire capacitance 10% higher, setup at slow fell by 0.358 ns on release 1.2 (r31, ``make wire-margin``: +0.983 to +0.625 ns), on the path from ``u_output.beat_link[1]`` through the read-ahead store's tag compare and its AND-OR select into ``u_output.out_data[42]``. This record traces that loss to the store's placement and to the wire-length bound of repair, and builds three layouts with both changed. Each layout ran ``make pnr-route`` and ``make wire-margin`` in a build copied from r31's, at 8 threads, about 9 minutes each. The RTL is unchanged.

Cause
-----

The store has 48 entries of a 13-bit tag and 64 bits of data (3,072 data and 624 tag flip-flops, 48 clock gates). Each ``match[k]`` drives 64 ``sg13g2_a22oi_1`` of its entry, and each output bit ORs 48 entries. In r31 the store lay between x = 1,462 and 3,443 µm: the tag flip-flops, the compare and the valid logic west of the output register (x 1,462 to 2,110 µm), the data east of it (x 2,165 to 3,443 µm, median 2,952 µm), while ``out_data`` stood at x 1,920 to 2,191 µm by the beat ports. Every match net ran east and every output bit's OR tree ran back. The 49 buffer trees that drive the select's match inputs were 3,835 µm long in the median routed, and the worst path's nets added up to about 5,080 µm:

.. code-block:: text

   _27769_/X          sg13g2_or4_2     (1943, 321)  hpwl  427 um  routed  448 um
   rebuffer4700/X     sg13g2_buf_1     (2204, 329)  hpwl  263 um  routed  275 um
   max_length31939/X  sg13g2_buf_2     (2465, 329)  hpwl 1023 um  routed 1159 um  191 fF  0.611 ns slew
   rebuffer4698/Y     sg13g2_inv_1     (3228, 276)  hpwl  183 um  routed  189 um
   _27815_/X          sg13g2_or4_2     (3289, 439)  hpwl  445 um  routed  449 um
   rebuffer6109/X     sg13g2_buf_2     (2884, 397)  hpwl  453 um  routed  466 um
   rebuffer6238/X     sg13g2_buf_2     (2428, 393)  hpwl  462 um  routed  472 um

Nothing in the netlist holds the data flip-flops near the output register. Each one's output is a two-pin net into an OR tree that can stand anywhere between its leaves and its root, and its input is one of 64 write nets with 48 loads each from ``select_data``. The placer therefore put them where the band between the south bank row and the directory's south macros had room, east of the queue macro, and drew ``select_data`` after them (median x 2,444 µm). The timing-driven placement saw a worst slack of +0.53 ns and weighted no net of this path. Release 1.1, rebuilt through placement in r31, placed the store the same way (data x 2,174 to 3,468 µm).

The 0.358 ns is spread over the path's 18 stages, up to 45 ps a stage, the most on the match net's buffers and on the ``sg13g2_nand4_1`` that drives 182 µm. The path itself lost 0.11 ns at nominal capacitance in the routed ECO (+1.093 ns before it, +0.983 ns after). Repair there bounds wires at 1,392 µm, but the router reports the repeater length as 2,024 µm on the project's wire table of r28 (1,392 µm on the platform's). The ECO cut the 1,434 µm match net behind ``rebuffer4700`` with ``max_length31939`` (``sg13g2_buf_2``) and resized ``rebuffer4700`` from ``sg13g2_buf_4`` to ``sg13g2_buf_1``.

Release 1.1's layout (r27) had the same sensitivity on these paths: ``out_data[43]`` fell from +1.234 to +0.919 ns and ``u_directory.result_tag[47]`` from +0.787 to +0.493 ns. Its block figure of 0.147 ns came from a port path from ``out_ready``, which was the worst at nominal capacitance (+0.614 ns) and hardly moved, and which release 1.2 improved.

Fix
---

- Global placement holds the store in a region at the south centre, which is removed after global placement so that later buffers and legalization are free. The region's members are the cells that ``store_instances`` names (the store, ``out_*``, ``beat_*``, ``select_data`` and ``stage_tag``) and the unnamed logic that lies between them, found as the intersection of their forward and backward combinational cones (8,569 cells, 304,939 µm²). The placer keeps every other cell out of a region, whatever its type, so that logic must be members too. The region is the band between the south bank row and the south macros of the directory, centred on the beat ports and as wide as ``store_density`` needs, and the channel under it between the two banks that flank the ports. All of it is found from the floorplan. At 0.68 the band runs from x = 1,041.5 to 2,907.9 µm and y = 218.9 to 441.2 µm, and the channel from x = 1,894.6 to 2,053.6 µm.
- ``max_wire_length`` is 2,024 µm, the router's repeater length on the project's wire table.

.. list-table:: layouts with both changes
   :header-rows: 1
   :widths: 12 18 70

   * - layout
     - ``store_density``
     - result
   * - 1
     - 0.70
     - +1.014 / +0.999 ns at 1.00 / 1.10 times, worst at both a macro read into ``g_link[3].u_bank_port.read_word``. Hold at fast −0.024 ns. The ECO's incremental routing took the clock net into ``clkbuf_leaf_2__00748_`` over ``u_dir_ptr[0]`` again with 114 fF more, and that leaf's delay rose from 0.098 to 0.198 ns at fast, on a scan path into ``u_directory.compare_links[2]``. Rejected.
   * - 2
     - 0.66
     - +0.954 / +0.703 ns (−0.251), worst ``u_output.context_err[0]`` from ``u_output.beat_sel``, a control path split by the region. Hold +0.042 ns at fast. Rejected.
   * - 3
     - 0.68
     - +0.985 / +0.972 ns (−0.013), worst at both a macro read into ``g_link[3].u_bank_port.read_word[54]``. Hold +0.027 ns at fast. Adopted.

Layout 3's summary::

    margin 1.00 func  setup slow   0.985  hold slow   0.099  hold fast   0.027
    margin 1.10 func  setup slow   0.972  hold slow   0.144  hold fast   0.035
    margin 1.00 shift setup slow  16.613  hold slow   0.099  hold fast   0.027
    margin 1.10 shift setup slow  16.536  hold slow   0.144  hold fast   0.035

Before and after
----------------

.. list-table:: r31 against layout 3
   :header-rows: 1

   * - figure
     - r31
     - r32
   * - store, bounding box of its named cells
     - x 1,462 to 3,443, y 76 to 688 µm
     - x 1,037 to 2,896, y 19 to 439 µm
   * - data flip-flops, x range and median
     - 2,165 to 3,443, 2,952 µm
     - 1,496 to 2,896, 2,140 µm
   * - ``out_data`` register
     - x 1,920 to 2,191, y 91 to 423 µm
     - x 1,895 to 2,282, y 8 to 348 µm
   * - match trees (49), routed length median / largest
     - 3,835 / 5,453 µm
     - 2,920 / 4,096 µm
   * - buffers in the match trees, of them one-drive, of them 8- or 16-drive
     - 750, 542, 15
     - 750, 467, 67
   * - worst ``out_data`` path at 1.00 / 1.10 times
     - +0.983 / +0.625 ns, 18 stages, 8 of them repair cells
     - +1.593 / +1.341 ns, 22 stages, 10 of them repair cells
   * - setup at slow, func, 1.00 / 1.10 times (``make wire-margin``)
     - +0.983 / +0.625 ns (−0.358)
     - +0.985 / +0.972 ns (−0.013)
   * - hold at slow / fast, 1.00 times
     - +0.065 / +0.032 ns
     - +0.099 / +0.027 ns
   * - cells after placement and repair, utilization
     - 1,192,986 µm², 51.9%
     - 1,196,657 µm², 52.0%
   * - cells routed (fill excluded), utilization
     - 55,276, 1,262,313 µm², 53.3%
     - 54,147, 1,254,964 µm², 53.1%

The worst ``out_data`` path of layout 3 still runs from the compare at the west end of the band (x 1,100 µm) to an entry at x 2,870 µm and back to the register, 4,300 µm of wire, and loses 0.252 ns on its own with 10% more capacitance. It stands 0.37 ns above the block's worst even then: its long OR-tree nets are driven by ``sg13g2_buf_8``, where r31 had ``sg13g2_buf_2``, and no ECO cut splits its match net.

Open
----

- The two changes were not built one without the other, so their shares of the gain are not measured. The placement estimates with 10% more capacitance read the ``out_data`` paths losing 0.23 to 0.35 ns in every placement tried, with the region and without it (0.29 ns on r31's).
- The band is 222 µm high, so the store still spans 1.9 mm, and the placer put the tag compare at one end of it in every layout. A store that keeps its own margin, with no help from the paths around it, needs the lookup a cycle earlier: registering the 48-bit match vector puts the compare and the AND-OR select in cycles of their own. That changes the store's latency and was not made.
- In the flow's merged constraints, the recovery check from ``test_mode`` through the reset select into ``u_directory.bist_cmd[4]`` reads +0.77 ns (+0.40 ns in layout 1, above +0.98 ns in r31), because the routed ECO buffers reset nets for slew. The modes' constraints read that endpoint's recovery at +16.61 ns in shift, and the worst recovery in func at +3.29 ns.
- The sign-off, ``make fill-capacitance`` and the own checks were not run on layout 3.
