Testbench run time and the failure from a random start
======================================================

The twelve runs took 35.1 s of the 40 s that the plan allows, so a slower machine could time out, and one ``collide`` run had once failed in the simulator's assertion mode for no reason found.

Run time
--------

A profile of the sign-off's own ``mbist`` build put a quarter of the time in the simulator's active-region evaluation and a fifth in its trigger evaluation. The scoreboard, the reference model and the stimulus were each under 0.2%. A bench cut down to the design, its clocks and reset ran the same cycles in almost the same time, so the time lay in how the design was scheduled. The core clock's half period was read from ``+period_ns`` at run time, and with a delay that is not a constant the simulator evaluated most of the design's registers in its active region (1,755 register blocks against 17). The half periods are now constants, and ``+period_ns`` is still read and must match them. The build options are the sign-off's (one thread, -O1); builds at -O2 and with four threads were tried on the side and were slower.

CPU seconds of each run, from the sign-off's run logs (``rtl_simulation_s`` is their sum):

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 20 15

   * - run
     - cycles
     - before (c5aaafe's parent)
     - after, with the review's cases
     - cycles after
   * - workload
     - 28,784
     - 3.69
     - 1.98
     - 28,784
   * - latency
     - 3,201
     - 0.31
     - 0.18
     - 3,808
   * - random
     - 18,592
     - 1.84
     - 1.03
     - 18,592
   * - collide
     - 70,434
     - 7.72
     - 3.78
     - 70,434
   * - aging
     - 7,037
     - 0.72
     - 0.40
     - 7,037
   * - errors
     - 7,037
     - 0.76
     - 1.32
     - 24,672
   * - bank_full
     - 21,677
     - 2.12
     - 1.18
     - 21,677
   * - long
     - 17,097
     - 1.77
     - 3.24
     - 56,287
   * - mixed
     - 9,870
     - 0.89
     - 0.86
     - 9,870
   * - registers
     - 5,506
     - 0.63
     - 0.43
     - 5,506
   * - resets
     - 6,641
     - 0.67
     - 0.37
     - 6,641
   * - mbist
     - 135,332
     - 13.98
     - 6.45
     - 135,723
   * - total
     - 331,208
     - 35.1
     - 21.2
     - 388,524

The later column also carries the directed cases of review findings V1 to V4 (r12), which added 57,000 cycles. Without the clock change those cases alone would have taken the bench to 40.5 s.

Failure from a random start
---------------------------

The ``collide`` failure was reproduced by starting the simulator from random register contents (``+verilator+rand+reset+2``, seeds 1 to 24): 11 of 24 seeds failed, in every run, with assertions in the SRAM wrappers, the bank port and the ingress, and with wrong counters. All-zero and all-one starts passed, and so did the other simulator's four-state runs.

It was not a race between a gated clock and its data. The clock-gate model, the SRAM model and wrappers and the bench's clocking were read for a clock and data changing in one step, blocking assignments and clocks from registers, and none was found. Every asynchronous reset reaches the registers through a synchronizer. A synchronizer output that starts at 0 never falls, so the simulator, which runs an asynchronous reset branch only on the reset's edge, never reset the registers whose clock gate stayed closed during reset (42 of the 52 gate instances have no reset term in their enable). Silicon resets them, since the flip-flops' reset is level-sensitive. The bench now holds ``test_mode`` high for the first 2 ps and drops both reset pins at 1 ps, so the pins reach every register directly and fall before the first clock edge.

After the change 323 of 324 runs passed (the 24 random starts, all zeros, all ones and bench seeds 2 to 13, in both simulators). The one that failed, ``collide`` with ``+seed=12`` (``DROP_COLLISION reads 53, expected 54``), fails the same way before the change and in both simulators, so it follows from its stimulus, not from the start state. It was traced to the reference model. Event 9f5b00's header on link 0 ended at cycle 2318 while the link's previous header, the last of eight event IDs served round-robin, still waited for the directory, so the ingress discarded it as a header error, which is the interface's rule. The model had taken the interface's note that this needs fragments shorter than 6 bytes as a bound, and counted the header as a collision. That note left out the three cycles from a header's end to the arbiter and the registered handshake; the previous fragment here was 7 bytes, and 8 bytes is enough in the worst case. The model now accepts either outcome for a header that ends before the link's previous header can have been issued, and the interface's note gives 32 bytes on several links, and 8 bytes while no event leaves. ``collide`` then passed with seeds 1 to 30 (seeds 12 and 24 had failed) and the other eleven runs with seeds 1 to 5. The cost is weaker checking in the crowded bursts: the model's exact drop verdicts in ``collide`` fell from about 120 to 67, and the counters there are held to ranges.

Left as they are: the RTL's clock gates without a reset term and the SRAM wrappers' assertions without ``disable iff`` (the RTL is frozen and silicon is reset correctly). A change of the clock period in the design description now also needs the bench's constants.
