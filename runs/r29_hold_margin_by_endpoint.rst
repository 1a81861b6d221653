Hold margin by endpoint
=======================

Hold repair kept one margin of 0.1 ns at every endpoint, set for the macros' ``A_DIN`` and ``A_BM`` pins, and release 1.1 (r27) ends with 1,941 hold buffers of 17,752 µm². This record measures how far the flow's hold slack lies from the sign-off's, endpoint by endpoint, on the release layout, sets the margin for the other endpoints from it, and builds the layout again with a margin by endpoint. Every run used 3 threads of the router. The correlation read the r27 build. The new layout started from the clock tree database of the current main build, and the tree repair of the unchanged flow on it gave r27's figures exactly.

Correlation
-----------

``scripts/hold_slacks.tcl`` writes the worst hold or removal slack of every endpoint (42,552 at each corner) in the flow's timer, opened as ``open_corners`` opens it. ``scripts/hold_correlation.py`` subtracts the sign-off's slack of the same endpoint, its worst over the func, shift and mbist modes, taken from the sign-off's timing facts of r27. The flow's timer ran on four kinds of wires:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - wires
     - database
     - as read by
   * - estimates
     - ``11_tree_repair.odb``
     - ``estimate_parasitics -placement``, as tree repair reads them
   * - global routes
     - ``13_antennas.odb``
     - ``global_route`` with the flow's layer adjustments, then ``estimate_parasitics -global_routing``
   * - flow extraction
     - ``final.odb``
     - ``read_routed_parasitics``, as the ECO reads them
   * - sign-off SPEF
     - ``final.odb``
     - ``read_spef`` of the sign-off's ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, both corners in one session, and each corner alone

Each table was written by the router with the stage environment of ``flow/flow.mk``, ``RESULTS_DIR`` at a folder that links the r27 databases, and ``HOLD_SOURCE`` (``tree``, ``global``, ``routed``, ``spef`` or ``alone`` with ``HOLD_CORNER``), ``HOLD_STAGE``, ``HOLD_TABLE`` and ``HOLD_SPEF_DIR`` set. The comparison ran as follows, with ``$R27`` the r27 build::

    python3 scripts/hold_correlation.py $R27/signoff/evb/timing tree=tree.tsv global=global.tsv \
      routed=routed.tsv spef=spef.tsv alone=alone_slow.tsv alone=alone_fast.tsv

The endpoints fall into three classes: the macros' ``A_DIN`` and ``A_BM`` pins (825), the macros' other inputs (984, address, enables and BIST pins) and all other endpoints (40,743, register ``D``, ``SCD`` and ``RESET_B`` pins, 610 clock gate enables and 122 output ports). The table gives the flow's slack minus the sign-off's, in ns, so a positive figure is a flow that reads hold too well.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 16 16

   * - wires
     - endpoints
     - fast, mean / p99
     - fast, worst
     - slow, mean / p99
     - slow, worst
   * - estimates
     - ``A_DIN``, ``A_BM``
     - −0.004 / 0.060
     - 0.099
     - −0.043 / 0.098
     - 0.226
   * - estimates
     - other macro inputs
     - 0.046 / 0.161
     - 0.232
     - 0.092 / 0.391
     - 0.563
   * - estimates
     - off the macros
     - 0.092 / 0.371
     - 0.529
     - 0.162 / 0.587
     - 1.177
   * - global routes
     - ``A_DIN``, ``A_BM``
     - 0.088 / 0.269
     - 0.297
     - 0.134 / 0.570
     - 0.637
   * - global routes
     - other macro inputs
     - 0.147 / 0.283
     - 0.302
     - 0.309 / 0.676
     - 0.725
   * - global routes
     - off the macros
     - 0.032 / 0.140
     - 0.270
     - 0.071 / 0.326
     - 0.607
   * - flow extraction
     - ``A_DIN``, ``A_BM``
     - 0.009 / 0.020
     - 0.027
     - 0.026 / 0.056
     - 0.074
   * - flow extraction
     - other macro inputs
     - 0.010 / 0.014
     - 0.016
     - 0.029 / 0.041
     - 0.048
   * - flow extraction
     - off the macros
     - 0.003 / 0.012
     - 0.022
     - 0.010 / 0.036
     - 0.069
   * - sign-off SPEF
     - every class
     - 0.000 / 0.001
     - 0.003
     - 0.000 / 0.002
     - 0.011

The 1st percentile lies between −0.26 and +0.02 ns on estimates and global routes, where later stages still add hold cells, and between −0.03 and +0.01 ns on routed wires. On the sign-off's SPEF files the flow's timer gives the sign-off's slack within 0.011 ns at every endpoint but the output ports, where the flow's merged constraints read 0.02 to 0.11 ns lower. Each corner timed alone gives the same slacks as both corners in one session, but for one port (``scan_out[0]``, 0.012 ns at fast). The differences above therefore come from the wires alone.

Hold is short at the fast corner, where 18,895 endpoints off the macros and 763 ``A_DIN`` and ``A_BM`` pins lie within 0.3 ns of failing at the sign-off. For those endpoints the flow's slack minus the sign-off's is, in ns:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - wires
     - endpoints
     - mean / p99
     - worst
   * - estimates
     - off the macros
     - 0.002 / 0.055
     - 0.529
   * - estimates
     - ``A_DIN``, ``A_BM``
     - −0.005 / 0.056
     - 0.078
   * - global routes
     - off the macros
     - 0.006 / 0.065
     - 0.171
   * - global routes
     - ``A_DIN``, ``A_BM``
     - 0.082 / 0.199
     - 0.297
   * - flow extraction
     - off the macros
     - 0.000 / 0.008
     - 0.014
   * - flow extraction
     - ``A_DIN``, ``A_BM``
     - 0.009 / 0.020
     - 0.027

The worst off the macros on estimates are five scan inputs in links 2 and 4, which lose 0.26 to 0.53 ns but read 0.40 to 0.82 ns at tree repair and keep 0.14 to 0.29 ns. On global routes the ``A_DIN`` and ``A_BM`` pins of each macro read hold 0.054 to 0.136 ns too well on average at fast. The clock ECO, which comes after those routes, moved the SRAM clock of six macros about 0.1 ns earlier at slow in r27 (``u_dir_ptr[1]`` from 1.152 to 1.033 ns), and those six read 0.075 to 0.136 ns too well, against 0.054 to 0.080 ns for the other six.

The sign-off's worst hold path is the same in every mode: ``u_dir_ptr[1].u_macro/A_DIN[29]`` at +0.080 ns at fast and +0.203 ns at slow. The flow read it at +0.101 ns after tree repair, +0.161 ns on global routes, +0.087 ns on its own extraction and +0.081 ns on the sign-off's SPEF file at fast. The next is ``u_ahb.hs_wdata[1]$_DFF_PP0_/SCD`` at +0.084 ns (+0.120, +0.108, +0.083 and +0.083 ns).

Margins
-------

Off the macros, 0.07 ns of hold margin covers the 99th percentile of what the fast corner loses from placement estimates (0.055 ns) and from global routes (0.065 ns) to the sign-off. The rest is left to the repair on global routes and to the ECO, which repairs every endpoint to 0.03 ns on extracted wires. That margin covers the flow's extraction at the fast corner, which reads hold at most 0.027 ns too well. The macros keep 0.1 ns, which covers the worst of their data pins on estimates (0.099 ns). Their other inputs keep it too, because they lose more than the data pins (up to 0.232 ns on ``A_BIST_DIN``).

Hold repair now runs twice at tree repair, in the repair on global routes and at the antenna repair. The first pass repairs to 0.1 ns while every endpoint off the macros is excluded by ``set_false_path -hold -to``, and the second repairs every endpoint to 0.07 ns. The endpoints are those that the timer finds at either corner, so clock gate enables and output ports are among them. The router has no ``reset_path``, so ``unset_path_exceptions -hold -to`` takes the exception back. On r27's tree repair database the exception left only the 3,618 macro endpoints of the two corners, and after it was taken back all 85,104 corner endpoints had the slack that they had before it, to the last digit. The stage counts the endpoints again after the lift and stops if their number differs.

Results
-------

Tree repair ran as ``flow/flow.mk`` runs it, with the environment of ``pnr_env`` and 3 threads, in a scratch folder holding a copy of the main build's ``10_clock_tree.odb``. The flow before the change gave r27's figures exactly. The hold cells are the instances named ``hold*`` in each database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after tree repair
     - one margin, 0.1 ns
     - by endpoint, 0.1 / 0.07 ns
   * - hold cells added by hold repair
     - 1,101
     - 622 (603 + 19)
   * - hold cells in the database
     - 1,176, 11,846 µm²
     - 697, 8,343 µm²
   * - setup WNS, slow / fast, ns
     - +0.562 / +2.420
     - +0.562 / +2.420
   * - hold WNS, slow / fast, ns
     - +0.167 / +0.100
     - +0.167 / +0.071
   * - utilization
     - 54.1%
     - 54.0%

The stages after it ran the same way, through the timing ECO and ``final.tcl``, and the sign-off's slack group ran on the result (``signoff run signoff/evb.toml --only slack -j 3``), which passed 60 of 60 items. The repair on global routes added 602 hold cells (490 in r27) and the ECO 298 (254), since more endpoints reach routing near 0.07 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed layout
     - r27
     - by endpoint
   * - hold cells
     - 1,941, 17,752 µm²
     - 1,623, 15,430 µm²
   * - cells, utilization
     - 1,303,799 µm², 54.1%
     - 1,300,571 µm², 54.0%
   * - sign-off hold, slow / typ / fast, ns
     - +0.203 / +0.128 / +0.080
     - +0.208 / +0.137 / +0.070
   * - sign-off setup, slow / typ / fast, ns
     - +0.628 / +1.945 / +2.663
     - +0.618 / +2.109 / +2.735
   * - endpoints under 0.1 ns of hold at fast, macros / others
     - 25 / 18
     - 14 / 55
   * - flow's timer after the ECO, setup at slow / hold at fast, ns
     - +0.614 / +0.083
     - +0.445 / +0.069
   * - register skew, clock check
     - 175 ps
     - 212 ps

The worst hold endpoint at the sign-off is now ``u_ahb.hs_wdata[6]$_DFF_PP0_/D``, +0.070 ns at fast. The worst setup path is now the directory's forwarding path from ``u_directory.compare_index[0]`` to ``u_directory.result_tag[47]``, +0.618 ns at slow, which read +0.954 ns in r27. The flow's timer reads it 0.17 ns lower, as it reads other wire-heavy paths. The path holds no hold cell, so its loss of 0.34 ns comes with the changed placement and routes.

``make check-clock`` on the new layout fails twice::

    FAIL  utilization 54.0% (cells 1300571 um2, macros 1486157 um2, core 5159546 um2), target 52% within 2 points
    FAIL  core_clk skew 212 ps over 13284 registers, under 200 ps

The 3,228 µm² saved fall short of the 3,800 µm² by which r27 missed the utilization bound. The skew is the clock ECO's, which kept the late leaf of ``u_directory.fetch_links[2]`` at 2.094 ns through its three rounds, while r27's layout ended at 175 ps. Hold cells do not touch the clock tree, so the miss follows from the changed routes, as in run r26. The new layout cannot be released until the skew is back under 200 ps.

Not run
-------

The global routes of the correlation were built anew on ``13_antennas.odb``, not taken from the flow's incremental session, which keeps them only in memory. The sign-off ran only its slack group on the new layout, so DRC, LVS, antennas, the electrical limits and the other timing checks were not run on it, nor were the scan, MBIST and power checks. Margins of 0.05 and 0.06 ns were not built. The tree repair comparison is of one layout each, and its effect on the routed layout is mixed with the routing changes that any netlist change brings.
