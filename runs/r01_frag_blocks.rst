Trial synthesis and the blocks per link
=======================================

The first synthesis of the whole RTL was run at commit 15a6e97 with each allowed value of ``FRAG_BLOCKS`` (``make synth FRAG_BLOCKS=N``, slow corner, functional constraints). The package default was 32 as planned.

.. list-table::
   :header-rows: 1

   * - FRAG_BLOCKS
     - instances
     - flip-flops
     - clock gates
     - cell area without macros
   * - 16
     - 38,052
     - 13,343
     - 610
     - 0.904 mm²
   * - 32
     - 46,231
     - 16,031
     - 866
     - 1.088 mm²
   * - 64
     - 61,958
     - 21,535
     - 1,378
     - 1.461 mm²

The planned size is about 31,000 instances, and 16 blocks per link comes nearest. At 32 the ingress units held 976 flip-flops a link, 544 of them in the per-block status table, and the output stage 4,762, most of them the 48-word read-ahead store. At 64 the count reaches the 62,000 ceiling before scan, clock tree and repair. Neither the table nor the store can shrink without losing a stated function, so the instance count stays above the plan.

With ``FRAG_BLOCKS`` at 16 a block is 256 bytes and a bank holds 16 open fragments of up to 256 bytes. All twelve testbench runs were repeated at 16 with seeds 1, 2 and 3 on commit 4ffa589 in the simulator (36 runs): every run passed, the workload gave 785 beats per kcycle with no drop in each seed, and the largest latency was 13 cycles. The package was set to 16.

Not checked in this run: timing at 16 blocks, which the placement record gives.
