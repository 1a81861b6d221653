Metal-only trial of a spare buffer
==================================

The block carries 87 groups of spare cells, placed fixed and ``dont_touch`` at the repair stage with every input tied low and every output open. This run uses one of them on the routed layout, changing metal alone, to see whether a late change can be made that way and what the router does around it. It read a complete routed build with spare cells, whose ``final.odb`` holds 56,898 instances and 173,814 fill cells. The trial ran at commit 4529eda. Nothing of it goes into the release's layout, and ``make spare-trial`` is no prerequisite of ``make pnr-route`` or ``make signoff``.

Connection
----------

The spare ``sg13g2_buf_2`` of group g35, the group placed at the registers of ``u_control``, was put between a counter bit and one of its three loads. The load is an input of the read multiplexer, which has 5.8 ns of setup slack. The bit's own next-state logic and the scan path keep the register's direct drive.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - instance and pin
     - place (µm)
   * - register
     - ``u_control.g_counter[2].count[10]$_DFF_PP0_/Q``
     - 8.9 from the spare
   * - spare
     - ``spare_g35_buf_2_0`` (A from tie net ``spare_g35_tie_3``, X open)
     - 575.52, 642.60
   * - load
     - ``_31585_/B1`` (``sg13g2_a22oi_1``)
     - 591.36, 642.60

``flow/spare_trial.tcl`` opens a copy of the routed database, starts an incremental global route, moves the buffer's input from its tie net to the register's net, gives its output a new net ``spare_g35_buf_2_0_X`` to the load pin, destroys the wires of the three touched nets and ends the incremental global route. The spare and both spare nets keep their ``dont_touch`` mark, which is taken off for the reconnection only, because the database refuses to connect a pin of a ``dont_touch`` instance. Fillers, placement and diodes are left alone, so an antenna fault would be reported and not repaired. It ran with 4 threads as follows::

    NUM_CORES=4 make spare-trial SPARE_TRIAL_DIR=$TRIAL

Neighbours
----------

The first route, with nothing held, ended clean, but the router had also moved a neighbour. The net ``_08677_`` of the counter logic lost its Metal2 run at x = 576.48 µm (y 637.14 to 650.58 µm) and ran 1.44 µm further west, 0.31 µm longer. The sign-off's notes on closing (section "ECOs") report the same habit, against which neither wire type ``FIXED`` nor ``dont_touch`` helps, and suggest holding the other nets as special wires.

The script therefore holds the other nets within 50 µm of the edit's cells for the detailed route. Each net's shapes are copied as special wires, its own wire is detached, and after the route the special wires are removed and the original wire is attached again unchanged. This worked on the database itself, without going through DEF. With ``_08677_`` held as well, the router found no access point for the spare's output pin. The spare's outputs were open when the block was routed, so nothing kept the Metal2 tracks over them free, and this Metal2 run lay across the pin. The script now leaves free only a net with a Metal2 shape over the spare's output, and holds the rest (883 nets here). The router's first pass then left one Metal2 short, and its second pass cleared it by moving ``_08677_`` alone, in the same way as before. All other wires are now certain to be kept.

Results
-------

Timing is the flow's timer on the flow's extraction of each database, with the flow's constraints. The buffer costs the load's path 0.12 ns of setup slack at slow, and the worst slacks of the block did not move.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - routed build
     - trial
   * - instances, with fill
     - 230,712
     - 230,712
   * - ``u_control.g_counter[2].count[10]`` routed
     - 78.40 µm
     - 64.22 µm
   * - ``spare_g35_tie_3`` routed
     - 18.90 µm
     - 18.70 µm
   * - ``spare_g35_buf_2_0_X`` routed
     - \-
     - 17.30 µm
   * - wire added on the touched nets
     - \-
     - 2.92 µm
   * - other nets rerouted
     - \-
     - 1 (``_08677_``, 70.27 to 70.58 µm)
   * - router DRC markers, antenna violations
     - \-
     - 0, 0
   * - setup through ``_31585_/B1``, slow
     - +5.844 ns
     - +5.722 ns
   * - hold through ``_31585_/B1``, slow / fast
     - +1.272 / +0.436 ns
     - +1.381 / +0.482 ns
   * - setup WNS, slow / fast
     - +0.507 / +2.662 ns
     - +0.507 / +2.662 ns
   * - hold WNS, slow / fast
     - +0.191 / +0.034 ns
     - +0.191 / +0.034 ns
   * - run time of the trial stage
     - \-
     - 8 s

The trial's DEF was compared with the routed build's ``final.def`` by the sign-off's frozen check, in a trial configuration outside the repository that includes the block's limits, the four macros, the trial's DEF as ``files.def`` and this table::

    [frozen]
    start = "build/pnr/final.def"
    keep = ["base_layers", "pins", "outline"]

It passed in 77 s (``signoff run $TRIAL/frozen.toml --only frozen --out $TRIAL/signoff``)::

    PASS  frozen       3 of 3 items passed, 77 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The trial's own report counts the same four, the three touched nets and ``_08677_``. The equivalence checker proved the trial's netlist equal to the RTL (``make equiv`` with ``EQUIV_NETLIST`` at the trial's netlist and the build folder moved to the trial's).

Release layout
--------------

The trial ran again on the build of release 1.3 (run r36, 94 groups), where ``flow/spare_trial.tcl`` now takes the free ``sg13g2_buf_2`` nearest the counter register by query, here ``spare_g57_buf_2_0``. The router held 944 nets and left one free over the spare's output pin, which kept its wire. The frozen check passed with no cell added, removed, resized or moved and only the three touched nets rerouted::

    spare trial: spare_g57_buf_2_0 between u_control.g_counter[2].count[10] and _31585_/B1
    wire added: 66.18 um on touched nets
    other nets with changed wiring: 0, 0.00 um before, 0.00 um after
    router: 0 drc markers, 0 antenna violations
    slow: setup slack through _31585_/B1 6.134 ns before, 5.955 ns after
    PASS  frozen       3 of 3 items passed, 60 s
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

Not checked
-----------

No GDS was written for the trial, so the kit's DRC rules, LVS and the GDS metal fill were not run on it, and only the router's own DRC count stands for the rules. The sign-off's extraction, timing, electrical and power checks did not run on the trial's DEF, and the test modes were not timed apart from the flow's constraints.

The spare outputs are open when the block is routed, so wires can cross their pins, as here. A later change on a spare may then have to move a neighbour as well, which the frozen check counts among ``nets_rerouted`` but no check bounds.
