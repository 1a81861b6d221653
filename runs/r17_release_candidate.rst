Release candidate and the wire-capacitance margin
=================================================

``make signoff DRC_RULES=all SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 8b50ded, the closure layout of r15 with the fill fixed in r14. The flow and the views took 15 minutes on 8 layout threads. Every sign-off check but ``drc`` gave the same result and the same figures as r15: setup +0.366 ns at slow, hold +0.055 ns at fast, power 39.36 mW, IR drop 0.28%.

The DRC check ran the main, density and extra rules together in 8,964 seconds, beside other runs, and left TM2.c alone. The 95 fill-spacing markers that the extra rules found on r15's GDS (r14) are gone with the fixed fill::

    OPEN  drc          3 of 4 items passed, 8964 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb [open: tool: ...]
    SIGNOFF OPEN evb (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The own checks and the views' read-back, 62 checks before the abstract's antenna checks were added, passed as in r15. The whole run took 193 minutes.

The sign-off command's release bars (``signoff run --release`` with the density rules, on the same build) gave SIGNOFF FAIL on TM2.c alone. A release accepts no open item, so the ``tool:`` row in ``signoff/pending`` does not count there. The run's record check compared 19 figures with ``runs/signoff.csv`` of r15 and passed. At a release of over 10,000 cells the command leaves the extra rules out::

    FAIL  drc          3 of 4 items passed, 3639 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL evb (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Wire-capacitance margin
-----------------------

The fill is drawn in the GDS only, so the extracted wires leave out its capacitance. ``make wire-margin`` times the routed database in each mode with every extracted capacitance raised by a margin on top of the corner's own factor. On the candidate's layout the worst setup path lost about 50 ps for each 1% of added wire capacitance:

.. list-table:: func mode, flow's timer, ns
   :header-rows: 1

   * - wire capacitance
     - setup at slow
     - hold at slow
     - hold at fast
   * - as extracted
     - +0.172
     - +0.237
     - +0.079
   * - +3%
     - +0.017
     - +0.244
     - +0.080
   * - +5%
     - −0.087
     - +0.248
     - +0.080
   * - +10%
     - −0.345
     - +0.258
     - +0.081

The mbist mode gave the same figures and the shift mode lost 85 ps of its +16.48 ns. The flow's timer reads this path 0.194 ns below the sign-off (+0.172 against +0.366 ns), mainly because its extraction gives the long net about 7% more capacitance (135 against 126 fF at slow).

The path runs from ``u_directory.hdr_done[4]`` into the address of the directory tag macro. An ``sg13g2_nand4_1`` drives 901 µm of wire to the next gate, which stands 360 µm away, because the route detours around the macros. The sign-off reads 2.06 ns of delay and a slew of 2.25 ns on that stage, within the library's limit. The net looked short at placement, so repair did not buffer it, and the timing ECO, which kept no setup margin, left a path that met timing alone.

The timing ECO now keeps 0.5 ns of setup slack in the flow's timer (``eco_setup_margin`` in the flow settings). From the same clock-ECO database it added 98 instances and routed 410 nets again with no DRC marker or antenna fault, as many as with no margin:

.. list-table:: func mode, flow's timer after the timing ECO, ns
   :header-rows: 1

   * - wire capacitance
     - setup at slow, margin 0
     - setup at slow, margin 0.5 ns
   * - as extracted
     - +0.172
     - +0.513
   * - +5%
     - −0.087
     - +0.270
   * - +10%
     - −0.345
     - +0.027

Hold stayed at +0.235 ns at slow and +0.079 ns at fast. The release run, r18, signs off the layout with this margin.

Not checked here: the fill's real capacitance, which needs an extraction that reads the fill. The margin run bounds its effect and does not measure it.
