Read-ahead store size
=====================

The output stage's read-ahead store was first sized at 32 words. A unit testbench of the output stage with behavioural bank ports, completion queue and directory ran all links at full rate with 2 KB fragments in the same event order on every link, for 40 events, at three store sizes.

.. list-table::
   :header-rows: 1

   * - store words
     - fragments reported as overflow
     - stalls on written words, second half
     - completion to last beat
   * - 32
     - 10
     - 1,551
     - grows without bound
   * - 40
     - 0
     - 140
     - 3,946 cycles at most
   * - 48
     - 0
     - 0
     - 3,847 cycles, constant

While link *k* streams a fragment of *W* words, bank *k* gives up one cycle in eight to its write slot, so about *W*/8 words must be read from other banks and held: 32 words at 2 KB. The store also holds the in-order words between request and beat, about eight at one beat a cycle, which the read engine keeps free. The minimum is therefore about 40, and 48 leaves margin.

The top-level testbench confirmed it: with 32 words the ``long`` run took 2,129 cycles per 2 KB event against 2,058 offered and one fragment overflowed, and ``bank_full`` failed; with 48 both passed. The cost is about 1,260 flip-flops (0.077 mm²). ``READ_AHEAD_WORDS`` was set to 48 at commit 622d9f5.
