Wire values against the sign-off's extraction
=============================================

The flow's timer read the release 1.1 layout up to 0.168 ns below the sign-off, and its estimates before routing rest on the platform's wire table, which was fitted to other designs. This run compares both with the sign-off's extraction of the r27 layout and sets them from it. ``make wire-fit WIRE_FIT_BUILD=<r27 build>`` ran on commit a6d1f50 and read the r27 build without changing it, in 1.5 minutes with three one-thread jobs at a time. No layout was built.

Every case is timed by the flow's timer in the functional mode (``constraints/evb_func.sdc`` through the flow's ``read_constraints``), setup at slow and hold at slow and fast. The endpoints are the sign-off's 20 worst of each kind, from its own endpoint list. On the sign-off's SPEF the flow's timer gives the sign-off's slack within 1 ps for hold and within 0.012 ns for setup on paths from registers. It reads the 16 port paths from ``out_ready`` among the setup endpoints 0.043 ns higher, because the flow's constraints count the port budget from one register near the mean clock arrival (run r27). Differences below are therefore taken from the flow's timer on the sign-off's SPEF, so that they compare wire values alone. With ``constraints/evb_flow.sdc`` in place of the functional constraints the differences of the routed extraction came out the same (run by hand).

Routed extraction
-----------------

Release 1.1 already extracted with the LEF's cut resistances, and the flow's SPEF carries the sign-off's total resistance within 0.4%. The rest of the gap is the router's current engine, which puts 3.2% more capacitance on the layout (671.5 against 650.3 pF nominal), mostly on TopMetal1 and the cuts. ``write_corner_parasitics`` now sources a hook file that make names, and the hook selects the router's older engine, which reads 0.4% above the sign-off. In a stage's session, with the libraries and the new wire table loaded, the hook gives the same SPEF, but for its date, as the older engine in the fill-capacitance script.

.. list-table:: flow's timer against its reading on the sign-off's SPEF, the sign-off's 20 worst endpoints, ns
   :header-rows: 1

   * - endpoints
     - flow as it ran, mean / largest
     - older engine, mean / largest
   * - setup at slow
     - −0.056 / −0.168
     - −0.017 / −0.056
   * - setup at slow, paths from registers
     - −0.054 / −0.168
     - +0.001 / −0.056
   * - hold at slow
     - +0.024 / +0.033
     - −0.002 / −0.017
   * - hold at fast
     - +0.004 / +0.014
     - −0.000 / −0.003
   * - worst setup at slow / hold at slow / hold at fast
     - +0.614 / +0.220 / +0.083
     - +0.681 / +0.204 / +0.081

The sign-off's SPEF gives +0.671 / +0.203 / +0.081. The largest difference left is the directory's forwarding path::

    endpoint                                   sign-off   signoff      flow calibrated
    u_output.u_beat_gate.u_cell/GATE              0.628     0.671     0.614      0.681
    u_directory.result_tag[47]$_DFF_PP0_/D        0.954     0.955     0.787      0.898

It runs through some 30 stages of short nets, and the older engine still puts about 70 aF more than the sign-off on each Via1 cut (0.72 against 0.95 fF on ``_01694_``). Scaling each net of the older engine's SPEF by a per-cut fit of that excess brought the largest setup difference to 0.020 ns (0.049 ns on paths from registers), but the fit was made on the layout it was checked on and would need the SPEF rewritten, so it is not in the flow.

Wire values for estimates
-------------------------

The fit takes the sign-off's typical SPEF against the routed length of each net by layer in ``final.def``, and against the same nets' global-route length by layer, which the estimate itself gives on ``final.odb`` when every layer but one is set to nothing.

.. list-table:: per micron, resistance in ohm and capacitance in aF
   :header-rows: 1

   * - layer
     - routed µm
     - R platform
     - R fitted
     - C platform
     - C fitted, routed length with cut and pin terms
     - C fitted, routed length alone
     - C fitted, global-route length
   * - Metal2
     - 930,093
     - 2.535
     - 0.452
     - 169.1
     - 136.1
     - 100.7
     - 132.4
   * - Metal3
     - 1,487,753
     - 1.543
     - 0.447
     - 182.8
     - 185.0
     - 191.0
     - 159.9
   * - Metal4
     - 827,480
     - 0.631
     - 0.443
     - 166.5
     - 113.3
     - 119.6
     - 132.6
   * - Metal5
     - 1,242,813
     - 0.684
     - 0.441
     - 85.7
     - 131.9
     - 138.8
     - 141.3
   * - TopMetal1
     - 78,737
     - none
     - 0.013 (LEF)
     - none (LEF, about 110)
     - 120.2
     - 139.4
     - 169.8

The platform's resistances are 1.4 to 5.6 times the sign-off's, and its table has no TopMetal1 line, so estimates took that layer from the LEF. The capacitance fits are not unique, since cuts and pins grow with length, and global routing puts 37% less wire on TopMetal1 than the router does, which the global-route fit makes up in its TopMetal1 value. A table with every fitted value read the worst paths 0.17 to 0.19 ns below the sign-off on average at global route, about 0.1 ns or more below the platform's table. Nets of 100 µm and more on the 200 worst setup paths of each group read 12% higher in that table's estimate than in the sign-off, where all nets of that length read within 0.2%, and on those nets alone the global-route fit gives 118 aF/µm on Metal3 and 126 on Metal5.

``flow/wire_values.tcl`` therefore takes the fitted resistances, TopMetal1 at 0.013 ohm (the LEF's sheet resistance over its width) and 120 aF per micron, and keeps the platform's capacitance for Metal2 to Metal5. Placement estimates take 1.10 ohm and 160 aF per micron of Steiner length for signal nets (platform 2.07 and 173), fitted on nets of 300 µm and more for resistance, and 2.54 ohm and 125 aF for clock nets. The per-corner factors stay. The cut resistances are the LEF's.

.. list-table:: estimate against the flow's timer on the sign-off's SPEF, the sign-off's 20 worst endpoints, mean / largest, ns
   :header-rows: 1

   * - estimate, endpoints
     - platform's table
     - fitted table
     - project's table
   * - global route (12_global_route), setup at slow
     - −0.082 / −0.236
     - −0.191 / −0.424
     - −0.079 / −0.214
   * - global route, setup at slow, paths from registers
     - −0.008 / +0.358
     - −0.172 / −0.444
     - +0.006 / +0.430
   * - global route, hold at slow
     - +0.132 / +0.224
     - +0.056 / +0.145
     - +0.069 / +0.184
   * - global route, hold at fast
     - +0.042 / +0.131
     - +0.010 / +0.044
     - +0.014 / +0.054
   * - placement on the routed netlist, setup at slow
     - −0.109 / −0.586
     - +0.009 / −0.194
     - +0.035 / −0.205
   * - placement on the routed netlist, setup at slow, paths from registers
     - −0.419 / −1.078
     - −0.126 / −0.615
     - −0.144 / −0.629
   * - placement on the routed netlist, hold at slow / fast
     - +0.058 / +0.030
     - +0.042 / +0.016
     - +0.010 / +0.014

At global route the project's table halves the hold difference and leaves setup as it was. The same estimate on the routed netlist (``final.odb``, which keeps its global routes) gives the same picture: setup −0.109 to −0.097 ns and hold at slow +0.223 to +0.159 ns. Single endpoints still scatter by up to 0.43 ns, which no table by layer removes. Placement estimates on the routed netlist move from 0.42 ns below the sign-off on register paths to 0.14 ns below.

Not run
-------

No layout was built with the older engine or the new table. The stages' repair margins were set with the platform's table, and the placement estimate now reads register paths 0.28 ns less pessimistic, so the first layout must be compared with r27 for its repair buffers and its setup after routing. The global-route stage is timed on its own netlist, which the antenna repair and both ECOs changed afterwards, so part of its difference is theirs. The fit comes from one layout. The power reports still extract with the router's current engine and the platform's table. The fill is left out, as before.
