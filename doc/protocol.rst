Entry and block ownership protocol
==================================

Every reported fragment keeps its payload in blocks of its link's bank, and every event is tracked by one directory entry. Blocks pass between the ingress, the directory entry, the bank port and the free list, and entries pass between free, open and closed, under the rules below. The rules of the directory pipeline make each header, eviction and release act on an entry as if alone. Both sets of rules are checked by two Murphi models, which ``make model`` runs from ``model/``.

Entries
-------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 34 34

   * - state
     - live flag
     - closed bit
     - entered by
     - left by
   * - free
     - 0
     - any
     - reset, release
     - a header, which allocates it
   * - open
     - 1
     - 0
     - allocation
     - the header that sets the last bitmap bit, or an eviction
   * - closed
     - 1
     - 1
     - completion or eviction, which also queue it
     - release

Header outcomes are those of *Event builder interface*, section Event assembly. The other operations act as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - operation
     - entry found
     - effect
   * - eviction
     - open, age at the limit
     - closed bit set, entry queued with the evicted flag
   * - eviction
     - any other
     - none
   * - release
     - closed
     - live flag cleared, tag not written
   * - event read
     - closed
     - tag and both pointer words to the output stage

An entry is queued exactly once between allocation and release, so the 256-deep completion queue never overflows. A release or an event read that finds an entry not closed is a design error. Only the live flag is reset. The tag and pointer words of a free entry are never used for a decision, and the models leave them undefined so that any use fails the check.

Blocks
------

A block has one owner at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - owner
     - takes the block
     - gives it up
   * - free list
     - at reset, from the bank port, from the ingress after a drop
     - when the ingress allocates it
   * - ingress
     - allocation for a fragment the directory has not accepted
     - acceptance (to the entry), drop verdict (to the free list)
   * - entry
     - acceptance, or allocation for an accepted fragment
     - when the bank port reads it
   * - return path
     - the bank port's return
     - arrival at the free list

The header reserves a count of blocks for the declared length. The first block is allocated at once so that the header can carry it, and the others as the words reach them, so the reservation always covers the fragment. A fragment without room is reported with zero length and owns no block. Ownership passes to the entry in the compare cycle that accepts the header, not when the verdict reaches the ingress, and blocks allocated after that belong to the entry from the start. On a drop verdict the ingress stops writing the fragment, gives back the rest of its reservation, and returns the blocks it has allocated by walking its own link table.

The bank port returns a block only after its cursor has stepped past it, because the step reads the block's link table entry. A block whose successor is not yet allocated therefore stays with the bank port until the writer allocates one, which the reservation guarantees. The last block goes back after its last word. A truncated fragment owns only the blocks that hold its written words, at least its first. Its cursor stops at the written count and returns the block of the last written word there. It reads no link table entry beyond that block, because such entries are left from earlier fragments and may name blocks that other fragments own. The models leave out payload errors, so the testbench's ``errors`` run checks this case. The bank port also keeps a fragment's first block until it has seen the fragment complete, because the fragment status is looked up through that block, and the status is frozen from then on.

Directory pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - step
     - cycle
     - tag port
   * - issue
     - *n*
     - read, the address driven in the macro's access cycle
   * - read register
     - *n* + 1
     - free for another access
   * - compare
     - *n* + 2
     - none, the result is loaded into the result register
   * - write
     - *n* + 3 or later
     - write, only for an operation that changes the tag

The port is given to the output stage's event read first, then to a pending write, then to a new read. A new operation is issued two cycles after the one before it, except that a header or release may follow an aging check by one cycle while the compare stage is empty. Aging checks stay two cycles apart. An operation in the compare stage waits while the write before it is blocked by an event read, and nothing is issued behind it then.

With these rules a read can miss only the result compared just before it. The result register holds that word and its index until the next compare. An operation entering the compare stage takes the result register in place of its read register when its index matches the operation leaving the compare stage, or, with none there, the index held in the result register. The live flags are read in the compare cycle and updated at its end, so they need no forwarding.

The arbiter merges every pending header with the granted header's event ID into one operation. The compare stage decides each merged link on its own, and the pointer write mask covers only the links it accepted. Pointer fields are written from the header transport registers, which stay busy until that write. An operation that closes an entry pushes the completion queue with its tag write, so the event read comes after the write and the pointer words need no forwarding. The words of a closed entry do not change until its release.

Decisions
---------

These points were not fixed by the plan as first written and were settled while the models were written.

* Ownership passes to the entry at the accepting compare. The ingress learns of it later from the verdict and does nothing with its blocks on an accept.
* A header that arrives after its event was released allocates the entry again. The event ID then leaves twice, with disjoint arrival masks, and the second copy is normally evicted.
* An overflow fragment sets its link's bitmap bit like any other, so it can complete an event. The output stage reads nothing for it.
* Headers merged into one operation give the same outcomes as the same headers taken one at a time, so the message model takes them one at a time.
* The aging timeout is a free choice in both models, so an eviction can meet any other operation.
* The arbiter's order (releases, headers, aging checks, round-robin over links) is a free choice in the cycle model. Correctness does not depend on it.

Models
------

Both models use the smallest sizes at which requests collide on one entry.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - size
     - ``ownership.m``
     - ``pipeline.m``
     - design
   * - links
     - 2
     - 2
     - 8
   * - event IDs, all hashed to one entry
     - 2
     - 2
     - 2\ :sup:`24`
   * - directory entries
     - 1
     - 1, and aging checks of another
     - 256
   * - blocks per link
     - 2
     - 1
     - ``FRAG_BLOCKS``
   * - fragments sent per link
     - 2
     - 2
     - any

``ownership.m`` is the message model. Headers, verdicts, returned blocks and releases travel in FIFO channels, and every unit takes its next message in any interleaving with the others. It contains the ingress with its free list, reservation, allocation as the words arrive, link table and status table, the directory entry, the aging scan, the completion queue, and the output stage with its bank port cursor. A message that a state does not expect stops the run. It leaves out the pipeline timing, header merging, the bank schedule and read-ahead, payload errors, zero-length fragments, header errors and resets. A block's words are written and read as one step.

``pipeline.m`` is the cycle model of the directory. One rule advances every unit by one cycle. It contains the issue rules, the header transport registers with their busy flags, the issue, read register and compare stages, the result register used for forwarding, the live flag, the tag and pointer macros with the port rules, the completion queue push, the event read and the output stage's release. Aging checks of another entry take pipeline slots, may write, and overwrite the result register with another index, so the index compare is exercised. The ingress is reduced to one block per link and a header request, and the output stage streams one link a cycle after any number of stall cycles. It leaves out the link framing, the header transport wire, the bank ports, counters and resets.

.. list-table:: Checks
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - A checking owner per block is asserted at every hand-over, and an invariant requires the free list to hold exactly the blocks whose owner is the free list.
   * - no double return
     - A block reaching the free list must come from the return path or a drop.
   * - no double stream
     - A streamed block must be owned by the entry and be the next block of the accepted fragment.
   * - data
     - The bitmap and pointers that the output stage reads equal the accepted headers. In the cycle model every compare stage view also equals a reference entry that takes each operation whole, in pipeline order.
   * - order
     - Verdicts reach each ingress in header order. Blocks stream in allocation order and links in link order.
   * - deadlock
     - No reachable state is without a successor, and from every reachable state one can be reached in which all traffic has left and every block is free.
   * - reach
     - Cover properties for collisions, late and duplicate headers, merges, forwarding of each field, overflow, eviction and drops of fragments still arriving must each be hit.

Results
-------

Both models pass. The run below is ``make model`` with Rumur 2025.02.02 and 2 threads, the verifiers compiled by GCC 12 with ``-O2 -mcx16``. Times are those the verifiers report and include the liveness check, which takes half or more of each. Compiling a verifier adds 25 seconds for the message model and 7 for the cycle model.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 12 18

   * - model
     - states
     - rules fired
     - seconds
     - result
   * - ``ownership.m``
     - 3,940,936
     - 19,306,502
     - 127
     - no error
   * - ``pipeline.m``
     - 412,966
     - 2,208,445
     - 138
     - no error

The cycle model sends two fragments per link because three did not finish within 15 minutes. Its 3.0 million states took 289 seconds to explore, and the liveness check was still running at the time limit.

Counterexamples
---------------

Each rule below was missing or left open in the plan as first written, and the models found a counterexample without it. The fixed rules are in the sections above. ``make model`` also builds each variant in which one rule is put back to its first form, and requires it to fail with the message given. The verifier runs on two threads, so the trace it prints differs from run to run. Each row describes the traces seen.

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - variant
     - trace
     - message
   * - ``NEXT_BEFORE_FREE``
     - The bank port returns a block as soon as it has read it and looks up the successor when it needs it. A link sends a two-block fragment of an event that then completes or is evicted. The bank port reads the fragment's first block after the fragment is complete and returns it, the ingress puts it back on its free list, and the bank port then reads the link table entry of a block that the next allocation may rewrite.
     - link table read after the block went back to the free list
   * - ``FIRST_HELD``
     - The bank port returns the first block like any other. A link sends a two-block fragment of an event that completes or is evicted while the fragment still arrives. The bank port reads the first block before the fragment is complete and returns it. Its next status lookup goes through a block that is back on the free list, whose entry the next header on that link can take.
     - status entry belongs to another fragment
   * - ``WRITE_BEFORE_READ``
     - A new operation is issued whenever the issue slot allows, as in the plan's rule that one starts every two cycles at most. An operation that writes, a header that allocates the entry or an aging check that evicts one, is issued in cycle *n*. Another is issued in cycle *n* + 3, after an idle cycle or one cycle after an aging check, and reads the tag macro in the cycle in which the first one writes.
     - tag port read and write in one cycle
   * - ``ACCEPTED_MASK``
     - The pointer write mask covers every merged link. Link 0's header allocates the entry. Link 0 then sends a duplicate, reported with zero length because its only block is held, which is merged with link 1's header. The duplicate is dropped and link 1 completes the event, but the masked write replaces link 0's pointer with the duplicate's, so the event read returns a pointer that no accepted header gave.
     - pointer differs from the accepted header

Bench tests
-----------

Each counterexample has a case in the ``collide`` run. The window that a case aims at depends on timing inside the block, so each case sweeps a stall or a skew across it, and its checks hold for any timing. Every case checks the event stream against the reference model and checks that ``OVERFLOW`` equals the number of set bits in the header beats' overflow masks. At its end every filler event is completed on the other links, and once all events have left, a 4096-byte fragment on each link used is accepted without overflow, so no block was lost. Filler events and the events of a case are 64 or more IDs apart.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - stimulus
     - expected
   * - ``collide_return_reserve``
     - ``AGE_ENABLE`` 0. Link 0 sends 28 single-block fragments (128 bytes) of filler events, leaving 4 free blocks. Links 1 to 7 send 8-byte fragments of event A, then link 0 sends a 384-byte fragment of A, so A completes at its header and streams while its payload arrives. Link 0 follows at once with a 256-byte fragment of event B, whose blocks can only be those A gives back, and links 1 to 7 send B. The case is repeated with ``out_ready`` held low for 1 to 64 cycles from each beat of link 0's second block of A.
     - A leaves once with its payload intact and no ``out_err``. B leaves once, intact or with link 0 in its overflow mask.
   * - ``collide_status_reserve``
     - ``AGE_ENABLE`` 0. Filler fragments leave link 0 with 2 free blocks. Links 1 to 7 send event A, then link 0 sends a 256-byte fragment of A followed back to back by a 128-byte fragment of event B, and links 1 to 7 send B. ``out_ready`` is held low for 0 to 32 cycles from the first beat of link 0 in A.
     - A's link 0 payload leaves whole, 256 bytes with no ``out_err``, and carries none of B's data. B leaves once, intact or with link 0 in its overflow mask.
   * - ``collide_age_header_write``
     - ``AGE_TICK`` 0 and ``AGE_LIMIT`` 1, so the scan evicts, and writes, on almost every pass. Ten filler events stay open on link 0 only. For each skew *d* from 0 to 6 cycles, and with both cycle parities, link 1 ends its header of a new event *d* cycles after link 0 ends its header of that event, and links 2 to 7 follow.
     - Every event leaves once, complete or evicted. Every header is counted once, in one arrival mask or in ``DROP_LATE``, ``DROP_DUPLICATE`` or ``DROP_COLLISION``. The directory assertion ``a_port_single`` never fires.
   * - ``collide_duplicate_merge``
     - ``AGE_ENABLE`` 0. Link 0 sends a 64-byte fragment of event A. Its next fragment, a second 64-byte fragment of A with other data, ends its header in the same cycle as link 1's header of A. Links 2 to 7 then send A.
     - ``DROP_DUPLICATE`` is 1. A leaves once with link 0's first payload, never the duplicate's, and link 1's payload.
