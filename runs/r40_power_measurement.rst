r40: Power of the base, and the RTL changes at placement
=========================================================

The base is commit 6b7537c, release 1.4's function in the RTL, routed in run r39. Its whole sign-off run (``signoff run signoff/evb.toml``) gave 37.289 mW in the sign-off's engine and failed only its record item, which compares the excepted endpoints with release 1.4's recorded figure (27,192 against 27,190). ``make network-report`` read that run. ``make placed-power`` then judged the base and each change on the repaired clock tree (stage ``11_tree_repair``), every layout built by ``make pnr-tree-repair`` at 4 layout threads from the same flow and settings, and each with the workload simulated on that stage's own netlist (``BENCH PASS``, 28,785 cycles).

The sign-off's power step can't judge a placed stage. Run on the base's ``11_tree_repair`` DEF through ``signoff/evb-placed.toml``, it simulated the workload and stopped at extraction with ``extraction found no routed net``. The changes are therefore compared in the router's engine at placement, and the sign-off's engine gives the routed release's figure alone (run r41).

Changes at placement
--------------------

.. list-table:: Workload power in the router's engine at ``11_tree_repair`` (mW)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - base
     - store, 2 groups
     - store, 4 groups
     - 4 groups and gates (kept)
     - 3 groups and gates
   * - register clock tree
     - 7.814
     - 7.448
     - 7.533
     - 6.707
     - 7.563
   * - clock gates
     - 1.241
     - 1.249
     - 1.253
     - 1.267
     - 1.270
   * - flip-flops
     - 10.569
     - 8.981
     - 8.478
     - 8.020
     - 8.178
   * - other buffers and inverters
     - 3.215
     - 2.804
     - 2.542
     - 2.570
     - 2.587
   * - logic
     - 1.078
     - 1.109
     - 1.072
     - 1.129
     - 1.045
   * - macros
     - 5.140
     - 5.140
     - 5.135
     - 5.136
     - 5.140
   * - total
     - 29.551
     - 27.189
     - 26.442
     - 25.291
     - 26.244
   * - flip-flop clock pins, data pins
     - 4.380, 4.426
     - 4.327, 2.929
     - 4.329, 2.319
     - 3.868, 2.320
     - 3.873, 2.502
   * - utilization, setup at slow
     - 53.5%, +0.484 ns
     - 53.6%, +0.746 ns
     - 53.7%, +0.781 ns
     - 53.9%, +0.708 ns
     - 53.8%, +0.780 ns

The store's entries see their D pins toggle 0.093 times a cycle a data bit with four groups, 0.187 with two and 0.383 in the base, and 0.032, 0.062 and 0.128 a tag bit. The four copies (256 data and 52 tag bits) are clocked in 18.7% of cycles and take the returned word's 0.383 toggles a cycle at their own D pins. With the write bus gone from 3,072 D pins, 458 fewer buffers drive it. Four groups save 0.75 mW more than two for 0.1% of utilization, so four are kept.

The clock gates of the second change cut the flip-flops' clock pins by 0.46 mW and draw 0.014 mW more in the gates. The register tree fell by 0.83 mW as well, but the three-group layout with the same gates has 3,910 tree cells against 3,661 and draws 0.86 mW more in its tree, so at placement the tree moves by that much from one layout to the next and its share of the saving is not attributed to the gates.

Timing at slow held or improved with each change, because the write bus no longer spans the store.

Function and cycles
-------------------

The twelve runs of the locked testbench on the RTL print the same summary and figures for the base and the kept changes: latency 14 cycles, the workload 785 beats a kcycle in 28,785 cycles, and in the ``long`` run's ``store_pace`` case the bound event leaves in 1,839 cycles with 46 without a beat, and the 2 KB events end 28,738 cycles apart, at most 2,064 between two. No cycle is added to the header path or to a bank read's return.

Macro accesses
--------------

A monitor of the directory's pipeline on the RTL counted 14,215 tag reads for operations and 672 for the output stage in the workload. 10,015 operations were aging checks, and 10 reads (0.07%) were compared against the forwarded result instead of the read tag. The banks' ``A_MEN`` is the sum of their reads and writes, 9.3% of cycles each, so no macro is enabled without an access, and the macros keep their enables.

Not done
--------

The sign-off's engine has no figure at placement, as above. The placed figures come from one layout per change, and the tree's spread between layouts is about 0.9 mW, larger than some single gates' saving, which is why the gates on single status bits were not tried.
