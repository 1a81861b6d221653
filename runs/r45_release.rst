r44 and r45: Release 1.6
========================

Release 1.6 mends two reset faults of the AHB-Lite crossing (commit c05a6bf) and takes the layout of r43's last trial. ``make signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8`` ran twice, each on a clean checkout with an empty build folder: r44 on commit a79f2e0 and r45 on commit 60acdf7, which mends the scan shift check. The flow and RTL of both are the same, and so are their routed DEFs, equal to the working build's in which the kit's extra DRC rules and the density variant ran.

The faults
----------

The testbench's ``resets`` run gained two sweeps (commit a5da67a). On release 1.5's RTL:

.. code-block:: text

   ERROR cycle 10480: read of 100 with core reset 43.5 ns after its address phase answered 0 with 00000000, expected 00000003 or ERROR
   resets: core reset swept across 73 core register reads: 33 held value, 27 ERROR
   ERROR cycle 16543: STATUS read in cycle 3 after a fabric reset in core reset answered 0 after 0 wait states with 00000001
   ERROR cycle 16616: CTRL access in cycle 3 after a fabric reset in core reset answered 1 after 3 wait states, expected ERROR after 1

Thirteen of the 73 reads ended OKAY with 0: the core reset cleared ``u_control.hs_rdata`` while the fabric side's two-flop synchronizers still showed the acknowledge and ``core_ready``. The read-data register now has no reset and loads only in a read, and its assertion ``a_rdata_held`` holds through reset (with the reset put back, it fires in the same run). ``u_ahb.u_core_ready_sync`` reset to 1, so after a fabric reset it showed the core ready for two cycles before the 0 of a core in reset arrived; its pair now has no reset and follows the core through a fabric reset. After the mend the run reads ``46 held value, 27 ERROR`` and passes, and so do the other eleven runs.

Scan shift check
----------------

r44 gave **SIGNOFF PASS** with 29 checks, and every own check passed but scan shift:

.. code-block:: text

   ERROR: tb/evb_scan_tb.sv:47: chain 0: core_clk shift cycle 241: scan_out x, expected 0
   chain  0  core_clk  length  902   966 bits  32 faults
   chain 15  fab_clk   length   72   136 bits  2 faults

The bench expected each flop's reset value before its pattern arrived, and the 32 read-data bits and the two core-ready stages have none. Its broken-chain case failed for the same reason, on chains 0 and 15 as well as 3, 4 and 7. ``scripts/scan_unreset.tcl`` now traces the chains in the routed layout, through the hold repair's delay cells, names the registers whose reset pin a tie cell holds, and passes their positions to the bench, which accepts any value there and judges every other bit as before. The floorplan check's chain tracing moved into the same shared file, and its report on the stitched layout is unchanged. In r45:

.. code-block:: text

   chain 0 position 242: u_control.hs_rdata[29]$_DFF_P_ has no reset
   chain 15 position 50: u_ahb.u_core_ready_sync.meta$_DFF_P_ has no reset
   scan shift: all 16 chains pass
   scan shift rejects the broken chains as expected

Sign-off
--------

r45 gives **SIGNOFF PASS** with 29 checks (the record renewed by the run), and the release bars on the same build (``signoff run signoff/evb.toml --release``) pass 30 with that record. Every own check and failing case passes, and the views' read-back passes its 687 checks. The whole target took 46 minutes, beside other runs.

.. code-block:: text

   SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   figures: power_mw=31.296 setup_slack_ns=0.93955 hold_slack_ns=0.033261 utilisation_pct=53.999 cell_area_um2=1.29995e+06
   scan shift: all 16 chains pass
   views: 687 checks passed, 0 failed

The kit's extra DRC rules (``signoff run signoff/evb.toml -D rules=all --only lock,drc``) passed in 3,152 s, and the density variant (``signoff run signoff/evb-density.toml --only lock,drc``) left only TM2.c open, the chip's, as in earlier releases. Both read the GDS of the working build, whose routed DEF equals r44's and r45's. On r45's build, ``make wire-margin gate-report power-reports``, ``make network-report NETWORK_RUN=r45`` and ``make fill-capacitance FILL_CAP_BUILD=build`` ran afterwards without redoing any layout stage. ``.ci/run`` on a clean checkout of 60acdf7 with an empty HOME passed in 865 s.

``make equiv-base`` proves release 1.5's RTL (commit 3b42318) against release 1.4's, both steps passing, and its failing cases fail. With the flow's extraction and 10% more wire capacitance, the slew of ``_41069_/A`` reads 1.080 ns against the bound of 1.04 ns; the sign-off's extraction with the same margin reads 1.027 ns, and the sign-off judges slew without a margin.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r42, release 1.5 (3b42318)
     - r45, release 1.6 (60acdf7)
   * - power, sign-off's and router's engines
     - 30.758, 25.777 mW
     - 31.296, 26.337 mW
   * - cells after synthesis; placed
     - 38,875; 57,410
     - 38,569; 57,066
   * - cell area, utilization
     - 1,298,466 µm², 53.970%
     - 1,299,952 µm², 53.999%
   * - setup at slow, func; fast; shift at slow
     - +1.003, +2.879, +16.832 ns
     - +0.940, +2.777, +16.715 ns
   * - hold at slow, typical, fast
     - +0.179, +0.112, +0.032 ns
     - +0.087, +0.063, +0.033 ns
   * - setup at slow with 10% more wire capacitance
     - +1.040 to +0.922 ns (0.118 ns)
     - +0.981 to +0.859 ns (0.122 ns)
   * - fill's cost to setup at slow, floating and grounded
     - none, 0.018 ns
     - 0.046, 0.054 ns
   * - register skew, sign-off and own check; clock slew at typical
     - 175, 176 ps; 119 ps
     - 197, 168 ps; 118 ps
   * - SRAM clock advance at slow
     - 0.883 to 0.925 ns
     - 0.855 to 0.891 ns
   * - static IR drop, sign-off and own grid report
     - 4.02, 6.21 mV
     - 4.00, 5.33 mV
   * - DC current density, Metal1 and vias (own check)
     - 42%, 13%
     - 35%, 10%
   * - MBIST power, worst macro window
     - 25.3 mW
     - 26.0 mW
   * - new clock gates' worst enable slack at slow
     - +2.175 ns
     - +2.296 ns

The power rose by 1.7% in the sign-off's engine and 2.2% in the router's with the layout alone, within the spread of about 2% that layout and clock-ECO differences gave release 1.3; the RTL change adds 34 tie connections and no switching logic.

Not run or not judged here: release 1.6's RTL has no register-by-register equivalence with release 1.5's (``make equiv-base`` proves release 1.5's RTL against release 1.4's), and the sweep of the core reset is a zero-delay simulation that cannot reach a reset edge within a cell delay of the acknowledge's clock edge.
