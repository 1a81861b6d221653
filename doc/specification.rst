Event builder specification
===========================

The event builder ``evb`` concentrates eight front-end links into one event stream. Each link carries 8b/10b-decoded bytes at 120 MHz. Fragments of one event arrive on the eight links in any order and at any distance apart. The block keeps each payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and starts an event on the output as soon as the last of its eight headers has been seen. It is built in IHP SG13G2 at 120 MHz with twelve SRAM macros, placed flat. The planned size is about 38,000 instances. The first estimate was 31,000, but trial synthesis at 16 blocks per link, the smallest setting, gave 38,052, because the per-block status tables and the read-ahead store cannot shrink without losing a stated function (run r01). The ports, registers and visible behaviour are given in *Event builder interface*. This document is the implementation plan: units, memories, pipeline, clocks, modes, floorplan and power grid.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - module
     - function
   * - link ingress (8)
     - ``evb_ingress``
     - link input register, framing, header capture and hash, word assembly, block reservation and allocation, write holding register, free list, block link table and fragment status table of its link
   * - bank port (8)
     - ``evb_bank_port``
     - write slot and read cursor of one fragment bank, registered SRAM inputs, read data register, block release, MBIST pins and compare
   * - directory
     - ``evb_directory``
     - header arbitration and merging, the read-compare-write pipeline for headers, evictions and releases, live flags, drop decisions, completion detect, the pointer macros and the output stage's event read
   * - completion queue
     - ``evb_completion``
     - FIFO of completed and evicted entries in the 256x16 macro, with a bypass when empty
   * - output stage
     - ``evb_output``
     - event read, header beat, read schedule over the banks, read-ahead store, bank select, output register, entry release
   * - aging scan
     - ``evb_aging``
     - age counter and tick, scan index, eviction check requests
   * - control
     - ``evb_ahb``, ``evb_control``
     - AHB-Lite slave and fabric registers on ``fab_clk``; handshake crossing; configuration, counters and MBIST status on ``core_clk``
   * - MBIST
     - ``evb_mbist``
     - March C- controller for all twelve macros, one at a time, core hold during the test
   * - wrappers
     - ``evb_sram_*``, ``evb_clock_gate``, ``evb_sync``, ``evb_reset_sync``
     - SRAM macros, ``sg13g2_slgcp_1`` clock gate, two-flop synchronizer, reset synchronizer with test bypass

The package ``evb_pkg`` holds the sizes. ``FRAG_BLOCKS`` sets the blocks per link and may be 16, 32 or 64. Trial synthesis gave 38,052 instances at 16, 46,231 at 32 and 61,958 at 64 against the first estimate of 31,000, so it is 16, and a block is 512/``FRAG_BLOCKS`` = 32 words (256 bytes). A bank then holds 16 open fragments of up to 256 bytes, or two of 2 KB, which every throughput run keeps within. ``READ_AHEAD_WORDS`` sets the read-ahead store. Bank depth, the directory and the throughput do not depend on either.

Every register group with a common enable (free list, link table, status table, holding and read-ahead registers, header and word registers, counters) is clocked through an ``evb_clock_gate`` whose test enable is ``scan_en``. Synthesis may gate more registers where a satisfiability check shows a common enable.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - instance
     - macro
     - contents
   * - ``u_bank[0..7]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - payload words of one link, in blocks
   * - ``u_dir_tag``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - tag word of each directory entry
   * - ``u_dir_ptr[0..1]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - first block (6 bits, low) and length in words (10 bits, high) of links 0 to 3 and 4 to 7, 16 bits a link, link 4\ *m*\ +\ *n* in bits 16\ *n*\ +15 to 16\ *n* of macro *m*
   * - ``u_cq``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - completion queue: entry index in bits 7:0, evicted flag in bit 8

Every macro is single-ported and reads 4.99 to 6.42 ns after its clock at the slow corner, so its output is captured in a register beside its pins and no logic follows it in that cycle. The wrapper ties ``A_DLY`` to 1, clocks ``A_BIST_CLK`` with ``A_CLK``, and sets ``A_BIST_BM`` to all ones. Read data stays on ``A_DOUT`` until the next read.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - event ID bits 23 to 8
   * - 23:16
     - arrival bitmap
   * - 24
     - closed
   * - 31:25
     - age stamp
   * - 39:32
     - overflow mask
   * - 47:40
     - OR of the flags bytes

The tag keeps only the upper 16 bits of the event ID. Bits 7 to 0 follow from the index and the upper bits, ``id[7:0] = index ^ g(id[15:8]) ^ g(id[23:16])``, so two IDs with the same index and the same upper bits are equal.

Ingress
-------

The ingress registers its link's byte, ``k`` and ``err`` in the first cycle, then frames, captures the header and assembles words. Framing follows *Event builder interface*, section Link framing. When the last header byte has been registered it computes the index and the word count, ceil(length/8), and reserves ceil(words/``BLOCK_WORDS``) blocks. The first block is allocated at once, so that the header can report it. Each later block is allocated when its first word is complete and is chained in the link table. A fragment without room, or longer than 4096 bytes, is reported with zero words and ``hdr_overflow`` and its payload is discarded. A fragment of zero declared length is reported one cycle after its EOF position, with zero words and bit 0 of ``hdr_block`` set when that position held a payload error, so that the output stage can report it. In every report with zero words the other bits of ``hdr_block`` are 0, and bit 0 is 0 for an overflow fragment. An overflow fragment's payload is skipped unread, like bytes outside a fragment.

The header request crosses to the directory as a toggle handshake, because the wire is long and is registered at both ends. The ingress places the fields and inverts ``hdr_req``. The directory inverts ``hdr_done`` when it takes the request into an operation, and the request is pending while the two differ. The ingress holds one header while it waits. A header that completes while one is still pending, or while two verdicts are outstanding, is discarded and counted as a header error. At full rate and 32-byte fragments a header waits at most 16 cycles, far less than the 42-cycle fragment. ``hdr_done`` and the verdicts are registered where they arrive. The room check is made one cycle before the last header byte, so a block returned in that cycle counts for the next header. A SOF or EOF character flagged by ``link_err`` is taken as an error, not as a SOF or EOF.

For every header it takes, the directory returns one verdict, in order: ``res_valid`` with ``res_drop`` set for a duplicate, late or colliding header. On a drop the ingress stops writing that fragment if it is still arriving, returns its allocated blocks and reserved count, and forgets it. A dropped fragment is still framed, so its payload errors are counted.

Word assembly fills a 64-bit register, byte *j* into bits 8\ *j*\ +7 to 8\ *j*. A complete word moves to the one-word holding register (``wr_valid``, ``wr_addr``, ``wr_data``), which the bank port writes in the link's slot and acknowledges with ``wr_taken``. A link delivers one word in eight cycles and has one slot in eight, so a full word always finds the holding register free. A short last word can complete one to seven cycles after the word before it, and then waits in the assembly register. A fragment can therefore finish up to about 16 cycles after its last byte, after the next fragment's header has been reported, so the ingress keeps two fragment contexts (first block, words written, error).

The fragment status table holds, for each block that starts a fragment, an error bit and the count of words written. It is written once, when the fragment completes, and a lookup of a fragment still open comes from its context. A fragment is complete once its EOF position has been checked, or a payload error has ended it, and every word it keeps is in the bank, so its error bit is final when it reports complete. A truncated fragment keeps the count of words it actually wrote, returns its unused reservation, and never allocates the blocks after the faulty word. With a written count *N* it holds max(1, ceil(*N*/32)) blocks, because a block is allocated only when its first word is written. The bank port reads the status by first block (``status_block``) and the link table by block (``chain_block``, ``chain_next``), both combinationally. The free list is a bitmap, so a release from the bank port and a release after a drop can land in one cycle.

.. list-table:: Ingress to bank port
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - from
     - meaning
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - ingress
     - holding register full, with its bank address and word
   * - ``wr_taken``
     - bank port
     - the word was written in this cycle's slot
   * - ``chain_block``, ``chain_next``
     - both
     - link table lookup: the block after ``chain_block``
   * - ``free_valid``, ``free_block``
     - bank port
     - return one block to the free list
   * - ``status_block``; ``status_complete``, ``status_err``, ``status_words``
     - both
     - status of the fragment that starts at ``status_block``

Bank schedule
-------------

A macro samples its inputs at its clock edge at the end of the cycle in which they are driven (the access cycle). That edge comes 0.8 to 1.0 ns early, which the logic driving the inputs must allow for, and the read register captures ``A_DOUT`` at the end of the next cycle. A free-running count modulo 8, kept in lock-step in every bank port and in the output stage from the same reset, gives each bank its write slot: bank *i* writes in the access cycles in which the count equals *i*, and only then. The slot is reserved whether or not a word is waiting. The output stage never schedules a read that would reach bank *i*'s SRAM in that slot, so no write ever displaces a read in flight.

The output stage opens one fragment at a time on each bank port (``rd_open`` with its first block and declared words) and then requests words one at a time (``rd_req``). A bank port has at most one open fragment. Each request reads the next word at the bank port's cursor, which walks the block chain. Requests cross to the bank port through a register at each end. A request on ``rd_req`` in cycle *t* drives the macro's inputs in cycle *t* + 1 (the access cycle), the word is captured in the bank port's read register at the end of cycle *t* + 2, and it is on ``rd_data`` (gated by its valid flag, 0 otherwise) in cycle *t* + 3. The output stage never issues a request whose access cycle is the bank's write slot. A word at or beyond the fragment's written count after a truncation is not read: the bank port returns 0 for it in the same cycle it would have returned data. A block is returned to the ingress (``free_valid``, ``free_block``) when the cursor steps past it, since its link entry is read at that step, and the last block at the fragment's last word. The first block is kept until ``rd_complete`` has been seen, so that its status entry cannot pass to a new fragment while this one still reads it. For a truncated fragment with written count *N* the cursor stops at word *N*. It does not step through the link table for the words from *N* on, because the entries beyond the written blocks are stale, and it returns no block for them. The block that holds word *N* − 1 (the first block when *N* is 0) is returned at the request of word *N*. The output stage never opens a fragment of zero words. The count is 0 in the first cycle after reset, and ``wr_taken`` is high in the write's access cycle. The holding register drives the macro's data and write-enable pins directly, and only the address passes the write and read mux.

``rd_avail`` tells the output stage how many words of the open fragment may be requested in total. While the fragment is still arriving it is the written count, but never the last declared word. Once the fragment is complete it is the declared count. Holding back the last word means that ``rd_err``, which is valid with ``rd_complete``, is final before the event's last beat, so ``out_err`` can report an error found late in the fragment. After ``rd_open`` the three signals are 0 for one cycle and valid from the second. A fragment of zero words takes its error only from bit 0 of its block field, never from a bank port, so a status entry left by an earlier fragment cannot reach ``out_err``.

.. list-table:: Output stage to bank port
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``rd_open``, ``rd_open_block``, ``rd_open_words``
     - output
     - open a fragment (one-cycle pulse)
   * - ``rd_req``
     - output
     - read the next word (one-cycle pulse)
   * - ``rd_avail``, ``rd_complete``, ``rd_err``
     - bank port
     - words that may be requested, fragment complete, payload error; registered, so they lag by a cycle
   * - ``rd_data``
     - bank port
     - read data register AND its valid flag; the output stage ORs the eight buses

Output stage
------------

Reads and beats are decoupled. Every word of the output stream, the header beat included, has a stream position. The read engine issues at most one bank read per cycle and keeps a cursor on the oldest word not yet read. In a cycle in which that word's bank is in its write slot, or its word is not yet written, it reads ahead instead: the oldest unread word of any other bank, in the current event or the next. The read-ahead store has ``READ_AHEAD_WORDS`` entries, each tagged with its event, link and word index, and holds returned words until their beat is due, so a read ahead may lie any distance ahead of the beats. Beats leave in order at one a cycle while each bank gives up one cycle in eight. Reading ahead across any number of links and into the next event keeps pace when fragment lengths differ from link to link. With 1 KB fragments on the even links and 32 bytes on the odd ones, swapped from one event to the next, the lag from an event's last input byte to its last beat does not grow at full rate. The store is one pool. An entry is booked when its read is issued and freed when its beat is transferred. A read of the cursor's word may book any free entry. Any other read books an entry only while fewer than ``READ_AHEAD_WORDS`` − 8 entries hold words of fragments beyond the cursor's fragment. Words of the cursor's fragment and of fragments the cursor has passed always drain as beats, so the read at the cursor never waits for an entry and the store cannot deadlock.

While a link of *W* words streams, its bank gives up *W*/8 cycles to its write slot, so about *W*/8 + 1 of its words must be read ahead while the link before it is sent. At 2 KB that is about 33 words. They are sent first when the link starts, and the words the cursor reads meanwhile wait about 33 cycles each for their beats, so a link's own words fill most of the store as well. With 48 entries an event whose seven 2 KB fragments end together and whose eighth, of 0 or 8 bytes, ends 100 cycles later leaves with 46 or 47 cycles without a beat, counted in total between its header beat and its last beat, and at most 48, and 2 KB events on every link at full rate keep pace with no overflow. With 32 entries the 2 KB run fell behind by 71 cycles an event.

The output stage pops an entry from the completion queue, reads its tag and pointer words from the directory (``info_req``), forms the header beat, and opens the fragments as their banks become free. It holds two event contexts, the event being sent and the next one, and has one release outstanding at a time. A fragment is opened once every word of the previous fragment on its bank has been requested, the older event's first, and ``rd_err`` is sampled with ``rd_complete`` when a fragment's last word is requested. The bank port shows ``rd_avail``, ``rd_complete`` and ``rd_err`` of a newly opened fragment within three cycles of ``rd_open``. It prepares the next event while streaming the current one, so that a ready event starts in the cycle after the end of a previous event of two beats or more. Queued events of a header beat alone leave one every 4 or 5 cycles. The eight ``rd_data`` buses meet in a distributed AND-OR mux, each bank port gating its own data, and go straight into a register of the output stage with no other logic in that cycle. The output register holds the beat while ``out_ready`` is low. After the last beat is transferred the stage sends a release for the entry (``rel_req``, held until ``rel_ack``).

``out_err`` is loaded with the beat as ``final_beat & (context_err[beat_sel] | (evict_err & context_evicted[beat_sel]))``. ``beat_sel`` names the context whose beats are being formed, so the evicted flag is the one popped from the completion queue with that event, never that of the next event in the other context. ``evict_err`` is ``EVICT_ERR`` of ``CTRL`` from the control block. The output register is clocked only in a cycle in which a beat advances, so ``out_err`` keeps the value it was loaded with while ``out_ready`` holds the beat. Release 1.3 loads ``final_beat & context_err[beat_sel]``.

Directory
---------

Headers, evictions and releases all pass through one read-compare-write pipeline on the tag macro. An operation takes four steps: arbitration, which drives the macro in its access cycle, SRAM read into the read register, compare and merge, and write. A read and a write share the single port, which is given to the output stage's event read first, then to a pending write, then to a new read. A new operation starts two cycles after the one before it. The exception is a header or release, which may start one cycle after an aging check when nothing is in the compare stage, so that the aging scan never delays a header. Aging checks stay two cycles apart. With this rule only the last compared result can be missing from the macro, so that result register is the only forwarding source: each operation compares its index with it and takes the forwarded word in place of the SRAM data. Tag compare, bitmap merge and the forward mux sit in one cycle after the read register. A blocked write stalls the compare stage.

The arbiter takes releases first, then headers, then aging checks. It picks a link round-robin and takes every pending header with the same event ID in the same operation, ORing their bitmap bits and writing their pointer fields with one masked write to each pointer macro. The mask covers the accepted links only, and a dropped header writes nothing. Verdicts and counter pulses leave the cycle after the compare. A link's next header waits in its transport register until the previous one's pointer write. An operation that completes or evicts an entry pushes the index and the evicted flag into the completion queue in the cycle of its tag write. A release clears the live flag without writing the tag. Acknowledges of aging checks and releases are one-cycle pulses in the cycle after the request is taken. The age stamp is ``age_now`` at the compare.

The ownership rules of entries and blocks, the hazards of this pipeline and the models that check them are in *Entry and block ownership protocol*. Each entry has a live flag in one of 256 flip-flops that reset clears, so the SRAM contents never need clearing and mean nothing while the flag is low. An entry is open from allocation, closed when it completes or is evicted, and free again when the release passes the pipeline. Only open entries are evicted.

The output stage reads an entry's tag and both pointer words with ``info_req``. That read has priority over the pipeline, which stalls for its cycle, and the data is on ``info_tag`` and ``info_ptr`` with ``info_valid`` two cycles after the request. A closed entry's words do not change until its release, and the write that closes an entry reaches the SRAM before the entry can be popped from the queue.

Latency
-------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - link input register
     - 1
   * - header field capture and hash
     - 1
   * - transport to the directory arbiter
     - 1
   * - arbitration and directory address register
     - 1
   * - directory read into its read register
     - 1
   * - tag compare, bitmap merge, completion detect
     - 1
   * - completion queue bypass into the output stage
     - 1
   * - pointer and length read (address, read register)
     - 2
   * - queue pop and event read request register
     - 1
   * - header beat formation
     - 1
   * - output register
     - 1
   * - total
     - 12, with 2 in reserve

A zero-length fragment is reported one cycle after its header ends, so its header is not merged with a normal header of the same event that ends in the same cycle. The normal header is arbitrated three cycles after its last byte, and the zero-length one waits for the two-cycle operation spacing, so the header beat comes 14 cycles after the last header byte. That case uses both reserve cycles.

Three paths are long by nature and are registered stages from the start: SRAM read data into its read register, with the macro clock advanced and the register at the pins; the bank select mux; and directory forwarding. Header transport, block release, read requests to the bank ports and the MBIST broadcast each get a register at both ends of their long wire.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 8.333 ns
     - everything except the AHB-Lite slave
   * - ``fab_clk``
     - 10.0 ns
     - AHB-Lite slave, fabric registers and its side of the handshake

Each reset pin has its own ``evb_reset_sync``. ``core_rst_n`` resets control and the MBIST fail bits through one, and the datapath through a second one whose input is also held low by the MBIST controller. In ``test_mode`` every reset comes straight from its pin.

The clock tree is built for the macros as well as the registers. The twelve SRAM clock pins hang on a branch of their own, from its own root buffer beside the ``core_clk`` pin, which arrives 0.8 to 1.0 ns before the mean register arrival at the slow corner. The macros' read data, up to 6.42 ns after their clock at the slow corner, then has a cycle plus the advance to reach its read register. At the inputs the 1.05 ns hold time of ``A_DIN`` and ``A_BM`` ends 0.05 to 0.25 ns after the launching register's clock edge, which its clock-to-output of about 0.4 ns covers. The advance shrinks to about 0.4 ns at the fast corner, so hold into the macros is checked and repaired at both corners. Before routing, hold is repaired to 0.1 ns of slack at every macro input and to 0.07 ns at every other endpoint. Off the macros, 99% of the endpoints within 0.3 ns of failing lose at most 0.065 ns at the fast corner between global routes and the sign-off, while the macro inputs lose more, because the clock ECO moves the SRAM branch after those routes (run r29). The register tree aims at a clock slew of 0.15 ns at the slow corner. The sign-off bounds the registers' clock slew at 150 ps at the typical corner, where this library's edges are 1.54 times as fast as at slow, so the aim (about 97 ps at typical) lies a third inside the bound and leaves room for routing and the clock ECO. The leaves are ``sg13g2_buf_2`` and ``sg13g2_buf_4``, which drive their eight registers within that aim, so that the larger buffers stand only higher in the tree, where their loads need them. The SRAM branch is built of buffers alone. Register skew is held under 200 ps at the slow corner, a fortieth of the period, so that it costs setup and hold no more than the uncertainty already allows for. The tree builder balances on placement estimates, and routing spreads the leaves again, so a clock ECO on the routed database measures every leaf's registers and the SRAM branch with extracted wires, delays early leaves, speeds up late ones, aims the SRAM branch at 0.9 ns by delaying early macros and speeding up late ones, and routes the changed nets again. A timing ECO follows on the same database. The clock ECO makes no change that takes a register's clock slew past 0.185 ns at slow, the sign-off's 150 ps scaled to the slow corner less 20% for the difference between the two extractions and the fill. Routing after each round moves the leaves again, so the clock ECO goes on, up to five rounds, until a routed result keeps the register skew within 0.18 ns and every SRAM advance within its window (run r35). The timing ECO's first round repairs slew with a 10% margin, setup to 0.16 ns of slack at the slow corner and hold to 30 ps at both corners, at the endpoints that miss it alone. The setup margin stands for the GDS fill, which extraction does not see: measured with the fill drawn, it adds 8.8 to 9.8% to the wire capacitance and costs release 1.3's worst path, the port path from ``out_ready`` to the beat clock gate, 0.136 ns at the slow corner when it floats, as drawn, and 0.154 ns if it were grounded (run r36). The block must keep setup at slow within 0.15 ns of its value when every wire has 10% more capacitance. The timing ECO therefore times the extracted wires raised by 10% after its first round, and where setup at slow loses more than 0.12 ns there, it repairs setup on those wires up to the plain wires' worst slack less 0.12 ns, in up to three rounds (run r35). The loss is taken over the paths that the modes time. The reset pins, ``mbist_en``, ``scan_en`` and ``test_mode`` are bounded in the layout's constraints instead, and their paths, which set the layout's worst slack without being timed so in any mode, are left out. The repair only resizes cells, because the loss comes from small drivers on long nets and the utilization bound leaves no room for buffers (run r42). Rerouted nets can come out longer than estimated, so up to three more rounds repair slew and hold again on the extracted result, until no slew, capacitance or fanout limit is broken.

Data nets are held to a maximum transition of 1.04 ns, an eighth of the functional period, in every mode, and the SRAM inputs to their Liberty limit of 0.595 ns, so that no stage's delay rests on an unbuffered detour round the macros. Repair buffers every net longer than 2,024 µm, the repeater length that the router finds for this library on the project's wire table, below which a bound makes wires slower, and the slew limit buffers the long nets of weak drivers. A bound of 400 µm, met with one-drive buffers, made the slow corner lose 0.316 ns of setup for 10% more wire capacitance (runs r24, r26), and a bound of 1,392 µm, the repeater length on the platform's wire values, cut the output store's match nets with one-drive buffers (run r32). The flow's extraction uses the sign-off's rules, the technology LEF's via resistances and the router's older extraction engine, which reads TopMetal1 and the vias as the sign-off does. Estimates before routing take the project's wire table: resistance of every layer and the capacitance of TopMetal1 are fitted to the sign-off's extraction, and Metal2 to Metal5 keep the platform's capacitance (run r28).

Register skew is the latest less the earliest clock arrival among the registers of one clock, SRAM macros left out. Each arrival is that of the active edge at the register's clock pin, midway between its early and late arrival, at the slow corner with extracted wires. The project's clock check measures it on the flow's extraction. The sign-off's ``clock_skew_ns`` figure is the same spread on the sign-off's own extraction, and it is the greatest over every mode and corner. It is reported without a limit. On the release 1.0 layout the two read 170 and 227 ps (run r20), when the flow's extraction took the platform's via resistances (2 Ω a cut on Via1 to Via4, against the LEF's 20 Ω); both take the LEF's values since. Neither is the timer's clock skew report, which pairs the launch and capture pins of timed paths and adds the clock uncertainty, the derates and the SRAM branch's advance.

The AHB-Lite slave crosses to ``core_clk`` with a four-phase handshake: request level, address, write flag and data held stable, synchronized request, core access, acknowledge level with read data held stable, synchronized acknowledge. A fabric reset drops the request at once. The core side completes the access it has taken and lowers its acknowledge once the request is low, so the crossing drains on its own. After its own reset the core side takes a request only after it has seen the request low, so a request left over from before the reset is never taken. The fabric side synchronizes ``core_rst_n`` into ``core_ready``, and answers a core register access with ERROR while ``core_ready`` is low or falls before the acknowledge.

.. list-table:: Crossing details
   :header-rows: 1
   :widths: 30 70

   * - item
     - behaviour
   * - address split
     - 0x000 to 0x0FC are fabric registers, answered with no wait state, unmapped words reading 0; every address from 0x100 up crosses to the core
   * - write data
     - bits 15:0 cross, because no core register is wider
   * - ``core_ready``
     - four flip-flops: the first pair is cleared at once by ``core_rst_n``, which catches a reset shorter than a ``fab_clk`` cycle, and the second delays the release until the core side is out of reset and has seen the request low; it rises 3 to 4 ``fab_clk`` edges after the release. The second pair has no reset and is clocked through a fabric reset, so from the first transfer taken after a fabric reset ``core_ready`` is 1 while the core runs and 0 while it is in reset
   * - fabric side
     - raises the request in the first data-phase cycle once the synchronized acknowledge is low; that synchronizer resets to 1, so after a fabric reset the first access waits until an abandoned crossing has drained; ERROR wins when ``core_ready`` falls in the cycle the acknowledge arrives. The core side's read data has no reset and changes only in a read, so a read that a core reset meets before ``core_ready`` falls ends OKAY with the value read
   * - core side
     - its request synchronizer resets to 1, so only a real low sample arms it; a read is performed in the cycle after the capture, and a write two cycles after it and only if the request is still high, so a write is whole even when a fabric reset clears the held address and data
   * - counters
     - event pulses are registered where they arrive and the eight-link sums once more, so a counter counts an event two or three cycles after it

A core register write passes the edges below. F are ``fab_clk`` edges, C are ``core_clk`` edges, and a synchronizer's first stage samples at C1 and A1.

.. list-table:: Core register write
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - F0
     - address phase sampled: address and write flag held, ``hreadyout`` low (state START)
   * - F1
     - request raised and write data held, at the next edge while the acknowledge synchronizer reads low, later while an earlier crossing drains (state REQUEST)
   * - C1
     - first ``core_clk`` edge that samples the request high
   * - C2
     - synchronized request high
   * - C3
     - request taken, address, flag and data captured (state HELD)
   * - C4, C5
     - two waiting cycles (states CONFIRM, then COMMIT)
   * - C6
     - register written if the request is still high, acknowledge raised (state ACKED)
   * - A1
     - first ``fab_clk`` edge that samples the acknowledge high
   * - A2
     - synchronized acknowledge high
   * - A3
     - request dropped, ``hreadyout`` high (state IDLE)
   * - A4
     - data phase ends

C1 is the first ``core_clk`` edge after F1, or the one after it when the first stage resolves late, and A1 is likewise the first or second ``fab_clk`` edge after C6. A register therefore changes five ``core_clk`` cycles after C1, 51.7 to 60.0 ns after F0 (68.3 ns with a late resolution), and more than three ``fab_clk`` cycles before A4. The data phase ends at F9, after 8 wait states, and at F10 or F11 when a synchronizer resolves late. A read is performed and acknowledged at C4, in the cycle after the capture, so its data phase ends after 6 or 7 wait states. A write takes effect once, at C6. The core side writes a register only in state COMMIT and leaves that state at the same edge, so every field of ``CTRL`` changes at C6 and at no other edge. A beat loaded at C6 or earlier takes the old ``EVICT_ERR``, one loaded at C7 or later the new. F0 < C6 < A4 gives the window stated in *Event builder interface*, section Registers.

A fabric reset drops the request at once. The write is applied at C6 only if the synchronized request is still high in COMMIT, which it is when the request was still high at C4. A reset before C4 therefore cancels the write, and one after it lets the write complete at C6, no more than two ``core_clk`` edges after ``fab_rst_n`` falls. A reset that clears the held address and data before their capture at C3 has dropped the request before C4, so a write is never applied torn.


.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - both at their functional periods
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - both clock ports at 40 ns
   * - ``mbist``
     - ``mbist_en`` 1, ``test_mode`` 0, ``scan_en`` 0
     - ``core_clk`` 8.333 ns, ``fab_clk`` 10 ns

Test
----

Full scan uses mux-D flip-flops swapped in after the floorplan and stitched by location after a first global placement into 16 chains. Chain 15 holds the ``fab_clk`` registers and chains 0 to 14 share the ``core_clk`` registers to within 5%. No chain ends on a synchronizer's first stage, and ``scan_en`` has its own buffer tree. That tree and the reset trees are built after the clock tree from spatial clusters of at most eight loads, level by level from the loads up. Before them, the nets of the tie cells that synthesis shares across the die, which placement and repair buffer like signals, are taken apart, and their loads get a tie cell for each spatial cluster of at most eight. ``scan_en`` has only to settle within half the 40 ns shift period, so its tree starts from ``sg13g2_buf_1``, ``_2`` and ``_4`` by level. The reset trees must meet their recovery checks within half a core period at the slow corner and start from ``sg13g2_buf_2``, ``_4`` and ``_8``. Repair then sizes up what is late.

``mbist_en`` is synchronized into ``core_clk``. While it is high the datapath is held in reset, and ``evb_mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) at one operation a cycle on one macro at a time, banks 0 to 7, then the tag macro, pointer macros 0 and 1 and the queue macro, each over its own depth. One 512x64 bank at one operation a cycle draws about 9 mW, while four at once drew 35.5 mW of macro power, more than the whole workload (*Design review*, D4). ``A_BIST_EN`` of a macro rises at least two cycles after the datapath reset is asserted and falls at least two cycles before it is released, so ``A_MEN`` is low from one cycle before ``A_BIST_EN`` rises until one cycle after it falls. The command's run bit rises three cycles after the hold and stays high from macro to macro, because its rise is what clears the local fail bits. Each macro ends with an eight-cycle drain for the last compares. A test takes 8 x 5,120 operations on the banks and 4 x 2,560 on the others, and ``mbist_done`` rises 51,301 ``core_clk`` cycles after the first edge at which the synchronizer samples ``mbist_en`` high. When ``mbist_en`` is already high as a core reset ends, that is the third edge after the release. If ``mbist_en`` falls during a test the test stops with done and fail low, a new rise starts it again from the beginning, and ``mbist_en`` high when the core reset ends starts a test. A test starts in the first ``core_clk`` cycle in which the synchronized ``mbist_en`` is high. The hold resets the datapath only, so configuration and counters keep their values. The clock gates of the AHB-Lite slave, of the control block except its read data, of the MBIST controller, of the self-test pipelines of the directory and the completion queue, of the bank ports' self-test enable, run, compare and fail registers (not their command registers), of the output stage's beat state and of the read-ahead store's groups are enabled during reset, so that their registers load their reset values in a simulation that starts with the reset already low. The other gates have no reset term, and their registers are cleared by the asynchronous reset alone.

The controller broadcasts one command (``mbist_cmd``: run, macro index, memory enable, write, read, address, data) registered at both ends. Each macro's local port, in the bank ports, the directory and the completion queue, drives its macro's BIST pins from that register when the index selects it, compares the word it reads with the command's data bit replicated, and keeps a sticky fail bit. A read issued in cycle *t* is compared in cycle *t* + 2. The fail bits are cleared by ``core_rst_n`` and when a test starts, never by the datapath hold, so they can be read after the test. The local bits are cleared by the run bit's rise, which a short ``mbist_en`` pulse may never reach, so the controller masks them in ``MBIST_STATUS`` from the test start until that rise. Done and fail are set together when the last macro's drain ends, fail as the OR of the per-macro bits.

Floorplan
---------

The block sits in a long channel between the link deserializers to the north and the output serializer to the south, so the outline is a 3:1 rectangle with its long side east to west. The core area is the macro area plus the cell area over the utilization target of 52%. Before RTL freeze the cell area was the plan's estimate of 1.2 mm² (scan flip-flops and repair buffers included), which with 1.486 mm² of macros gave a core of 3938 x 1312 µm. The RTL is frozen. At the freeze, placement and repair measured 1,196,844 µm² of cells, so the outline is fixed at a core of 3933.6 x 1311.66 µm (5.160 mm²) and a die of 3948.96 x 1326.78 µm (5.239 mm²). A later RTL change needs a reason from a report, a review finding or a failing test.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 25 75

   * - macros
     - place
   * - ``u_bank[2j]``
     - column *j* (a quarter of the length) of the north row, on the north core edge, orientation R0, pins facing south
   * - ``u_bank[2j+1]``
     - column *j* of the south row, on the south core edge, mirrored (MX), pins facing north
   * - ``u_dir_ptr[0..1]``, ``u_dir_tag``, ``u_cq``
     - a cluster at the centre of the band between the rows, the pointer macros above the tag and queue macros with the directory logic between their pin edges

Each bank column holds one bank in each row, so the logic of a link pair lies in the band between them. The channels between columns are at least 100 µm wide, and every macro has a halo of 20 µm. The ingress and bank port of each link lie along their bank's pin edge, the directory in the centre, the output stage at the south centre over the middle channel of the south row, and the control block and MBIST controller at the west end. Soft blockages at the channels' mouths are available if global routing shows congestion there. During global placement the output store, its lookup and output registers and the logic between them are held in a region of the band next to the beat ports and the channel below it, because nothing in the netlist keeps the store's data registers near the output register, and the placer had spread them over 2 mm of the band (run r32). The region's area is the cells' area over a density of 0.68. It is removed after global placement, so that repair and legalization are free.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 18 60

   * - ports
     - edge
     - layer and order
   * - ``link_*``
     - north
     - TopMetal1, in link order from the west, each link's byte, ``k`` and ``err`` above its bank column, between the grid's straps
   * - ``core_clk``
     - north centre
     - Metal4
   * - ``out_*``, ``out_ready``
     - south centre
     - Metal4, 1.92 µm pitch
   * - ``ahb_*``, ``fab_clk``, resets, test and scan ports
     - west
     - Metal3, 4.2 µm pitch

Metal1 to Metal4 are blocked over the macros, so every bus that crosses a macro shares Metal5 and TopMetal1 with the grid. TopMetal2 belongs to the chip, and signals route from Metal2 to TopMetal1.

Spare cells
-----------

The base layers carry spare cells, so that a late change to the control registers, a counter or a unit's control logic can be made on the metal layers alone. Such a change needs a register or two, an enable or decode term, an inversion, a select, a compare or count bit, and now and then a buffer to drive a longer net. Each group holds that set, with a flip-flop of the registers' own kind.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - register, the scan flip-flop with asynchronous reset that the design's registers use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - enables, decodes and their inverse
   * - ``sg13g2_inv_1``
     - 2
     - inversion
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``sg13g2_mux2_1``
     - 1
     - select
   * - ``sg13g2_xor2_1``
     - 1
     - compare or count bit
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - drive of a longer or heavier net
   * - ``sg13g2_tielo``
     - 4
     - hold the group's 28 inputs, at most eight each, the kit's fanout limit

A group has 17 cells and 206.8 µm² in two abutted rows. The groups are placed after the first global placement and before repair, legal, fixed and marked dont_touch, so no repair, resizing or buffer removal touches them. They stand on a staggered grid over the logic band between the bank rows' halos, from y = 218.9 to 1106.4 µm: five rows 201.9 µm apart, the outer ones 40 µm inside the band's edges where the bank ports' registers line the macros, with points 262 µm apart along each row and offset by half a step from row to row. With rows *h* apart and points 2\ *a* apart, no point of the band is more than (*a*\ ² + *h*\ ²)/2\ *h* from a group, and the grid is the coarsest that keeps this within the placement reach *r*. The registers of each unit named below get a further group at their centre, which makes the groups denser where the registers and control logic are: ``u_ahb`` and ``u_control`` at the west end, ``u_directory`` and ``u_completion`` at the centre, ``u_output``, and each link's ingress beside its bank. Any register still beyond *r* then gets a group beside it, in the channels between the banks too. *r* is 145 µm, 5 µm inside the 150 µm that the routed layout must keep, because detailed placement, repair and the ECOs still move registers. Distances are straight lines between a register's centre and its group's centre, so a wire to a spare can be up to 1.4 times as long. The directory macros take grid points out of the middle row, and the groups at the directory's registers and beside the farthest registers cover them. The groups take about 1.5% of the routed block's cell area.

Every input is tied low through the group's tie cells and every output is left open. The flip-flop's clock pin is tied as well, so it draws no clock power and the register tree is built as it would be without it. On the tree, the scattered spare sinks made it 0.13 ns deeper (run r34). Its reset pin is tied low, which holds its output at 0 in every simulation, and its data, scan data and scan enable are tied. A change that uses a spare flip-flop takes its clock from a nearby leaf of the register tree with fewer than eight sinks, so that it arrives with that leaf's other registers, within the 200 ps of register skew. The hand-off's spare-cell list names the nearest such leaf for each spare flip-flop and the nearest one behind no clock gate. Its reset is taken from the nearest net of the reset tree of its domain, and its scan enable from the nearest net of the scan-enable tree. It joins the chain of its nearest chained register of the same clock, after that register, so that the change keeps full scan and the chain report gives the new chain length. Every net that gains a load keeps eight loads at most. Until then the spare flip-flops stand outside the chains with their scan enable tied. The floorplan check counts them apart, and the flow's constraint check allows their tied clock pins, which the sign-off's constrained check accepts (run r34).

EVICT_ERR on the metal layers
-----------------------------

Release 1.4 adds ``EVICT_ERR`` (bit 1 of ``CTRL``) on release 1.3's base layers. The readout firmware reads only ``out_err`` of each event, and an event closed by the aging scan, with links missing, was marked only in bit 48 of its header beat. With the bit set, the last beat of an evicted event carries ``out_err`` as well (*Event builder interface*, section Event output). The RTL change is a patch to ``evb_control``, ``evb_output`` and ``evb``, applied to a copy of the release's RTL. The layout change is a script on a copy of release 1.3's routed database, which maps the new logic onto 15 spare cells of that layout. No cell is added, removed, resized or moved, and the ports, outline, pins and base layers stay as they are. From the base of release 1.5 on, the change is part of the RTL and testbench themselves, and the patch, the layout script and the base-layer record described here are built from release 1.4's commit (e2e183e).

That premise is checked in two ways. The sign-off's frozen check compares the cells and their places, the base layers, the pins and the outline of release 1.4 with release 1.3 rebuilt from its commit. A rebuild could itself differ from the released masks, so a record of release 1.3's base layers, a digest of each base layer of its GDS written by a make target, is committed with the change, and the sign-off's rebuilt check compares the rebuild with that record.

Function
^^^^^^^^

The script finds every net of release 1.3 that the change uses by query on the routed database, and checks the fan-in of each decoded net (the registers and ports behind it) before it connects anything. It stops on any mismatch.

.. list-table:: Nets of release 1.3 that the change uses
   :header-rows: 1
   :widths: 24 54 22

   * - signal
     - found as
     - net
   * - ``CTRL`` write enable
     - the term that pairs with write data bit 0 in the next state of ``AGE_ENABLE``, with a fan-in of the access address, the access state and the synchronized request
     - ``_23477_``
   * - ``CTRL`` read decode
     - the term that pairs with ``AGE_ENABLE`` in the read-back of bit 0, with a fan-in of the access address alone
     - ``net5005``
   * - write data bit 1
     - output of the access data register
     - ``u_control.access_wdata[1]``
   * - bit 1's read value
     - D of the read data register ``hs_rdata[1]``
     - ``net6152``
   * - inverted payload error
     - the input of ``out_err``'s NOR that is not the inverted last-beat flag, an ``a22oi`` output that is low when the beat's context has a payload error
     - ``_25334_``
   * - evicted flags
     - outputs of the two contexts' evicted registers
     - ``u_output.g_context[0].evicted``, ``[1].evicted``
   * - beat select
     - the copy of the beat-select register's output with the fewest loads among the buffers and inverters that repeat it
     - ``net12661``, inverted, one load
   * - clock, reset, scan enable, scan data
     - the nets on ``AGE_ENABLE``'s pins CLK, RESET_B and SCE, and its output
     - ``clknet_leaf_207_core_clk``, ``reset_tree18438``, ``scan_enable_tree23873``, ``_00013_``

``EVICT_ERR`` is a spare flip-flop with a data select that holds its value or takes write data bit 1 while the ``CTRL`` write enable is set. That enable also writes ``AGE_ENABLE``, so both fields change at C6. The read value of bit 1 becomes the old value OR (read decode AND ``EVICT_ERR``), through an ``a21oi`` and an inverter ahead of the read data register. Every other address reads bit 1 as before.

In release 1.3 the next state of ``out_err`` is the NOR of the inverted last-beat flag and the inverted payload error. The change replaces the inverted payload error at that NOR pin by NOT(payload error OR (``EVICT_ERR`` AND evicted)), formed as NAND(inverted payload error, NAND(``EVICT_ERR``, evicted)) followed by an inverter. The NOR then gives the patch's ``final_beat & (context_err[beat_sel] | (evict_err & context_evicted[beat_sel]))``. Both legs take the event whose last beat is formed, the payload error as the ``a22oi`` selects it for the beat's context and the evicted flag through a copy of the same beat select. The release 1.3 netlist merges the header beat's evicted bit with the beat-header select, so no net carries the flag alone, and a spare multiplexer selects it from the two contexts' flag registers. The register's own beat-select output is left alone, because it starts the output bank select. The copy chosen is an inverter's output, so the flags are swapped on A0 and A1.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 22 14 40 24

   * - cell
     - kind
     - inputs
     - output
   * - ``spare_g60_sdfrbpq_1_0``
     - ``sdfrbpq_1``
     - D from the data select, CLK, RESET_B and SCE from ``AGE_ENABLE``'s nets, SCD from ``AGE_ENABLE``'s output
     - Q is ``EVICT_ERR``, 0 at reset, and the scan data of ``u_control.age_limit[0]``
   * - ``spare_g60_mux2_1_0``
     - ``mux2_1``
     - A0 ``EVICT_ERR``, A1 write data bit 1, S the ``CTRL`` write enable
     - X, next state of ``EVICT_ERR``
   * - ``spare_g60_a21oi_1_0``
     - ``a21oi_1``
     - A1 read decode, A2 ``EVICT_ERR``, B1 bit 1's old read value
     - Y, low when bit 1 reads 1
   * - ``spare_g42_inv_1_1``
     - ``inv_1``
     - A from the ``a21oi``
     - Y into D of ``hs_rdata[1]``
   * - ``spare_g20_mux2_1_0``
     - ``mux2_1``
     - A0 context 1's evicted flag, A1 context 0's, both through a buffer of g21, S the inverted beat select
     - X, evicted flag of the beat's context
   * - ``spare_g20_nand2_1_0``
     - ``nand2_1``
     - A ``EVICT_ERR`` through five buffers, B the evicted flag
     - Y, low for an evicted event while ``EVICT_ERR`` is set
   * - ``spare_g20_nand2_1_1``
     - ``nand2_1``
     - A inverted payload error, B from ``spare_g20_nand2_1_0``
     - Y, payload error OR (``EVICT_ERR`` AND evicted)
   * - ``spare_g20_inv_1_1``
     - ``inv_1``
     - A from ``spare_g20_nand2_1_1``
     - Y into the NOR's pin in place of the inverted payload error
   * - ``spare_g21_buf_2_0``, ``spare_g21_buf_4_0``
     - ``buf_2``, ``buf_4``
     - context 1's and context 0's evicted flags
     - X, the repeated flags
   * - ``spare_g27_buf_4_0``, ``spare_g24_buf_4_0``, ``spare_g29_buf_2_0``, ``spare_g39_buf_4_0``, ``spare_g46_buf_4_0``
     - ``buf_4``, ``buf_2``
     - ``EVICT_ERR``, then each buffer's predecessor, in that order
     - X, the last into ``spare_g20_nand2_1_0``

Clock, reset and scan
^^^^^^^^^^^^^^^^^^^^^

The register takes ``AGE_ENABLE``'s clock leaf. The script walks from it to ``core_clk`` and stops if any cell on the way is not a buffer or an inverter, so no clock gate drives the leaf. A gated leaf, a counter's for instance, would lose a ``CTRL`` write made while its gate is off. The reset is ``AGE_ENABLE``'s reset net, whose fan-in must hold the core reset synchronizer and not the datapath reset, which the self-test asserts. The scan enable is ``AGE_ENABLE``'s net. The register follows ``AGE_ENABLE`` in chain 0, and ``u_control.age_limit[0]``, which followed it, now takes its scan data from ``EVICT_ERR``, so chain 0 grows from 886 to 887 flip-flops and the ``core_clk`` chains spread by 0.2%. The new paths are single-cycle ``core_clk`` paths, and the register is written from the core side of the handshake, so the change adds neither a crossing nor a timing exception.

Every net that gains a load keeps eight loads or fewer, and the script stops otherwise. The reset and scan-enable nets go from seven loads to eight, the clock leaf from four to five and the beat select's copy from one to two.

Placement and repeaters
^^^^^^^^^^^^^^^^^^^^^^^

Each cell is the free spare of its kind nearest to the centre of what it connects, by Manhattan distance between cell origins. A spare counts as free while its output is open, and only spares whose output pin no other net crosses on Metal2 within one track (0.48 µm) are taken, because the router needs access to that pin and would move the crossing wire. Tie nets of the spare groups are excepted. The register is taken at the centre of ``AGE_ENABLE``, the write data register and the write enable's driver, with its data select beside it. The ``a21oi`` is taken at the centre of the read data register, its old next state, the read decode and the new register, and its inverter beside the read data register. The four cells of the output term are taken beside ``out_err``'s NOR.

A connection whose load lies more than 1.5 repeater spans of 300 µm (450 µm) from its driver gets spare buffers. From the driver on, each stage is the free ``sg13g2_buf_4`` or ``sg13g2_buf_2`` within 450 µm that comes closer to the load and adds the least detour, a quarter of its step counted in its favour. This took one buffer on each evicted flag (691 and 700 µm from register to multiplexer) and five on ``EVICT_ERR`` (1,497 µm from the control block to the output term). The beat select's copy lies 231 µm from the multiplexer and needs none.

.. list-table:: Long segments (routed length of each net, at its driver)
   :header-rows: 1
   :widths: 40 60

   * - connection
     - segments, µm
   * - ``EVICT_ERR`` to ``spare_g20_nand2_1_0``
     - register 441.7 (with its local loads), g27 362.4, g24 176.8, g29 305.6, g39 293.0, g46 369.4
   * - context 0's flag to A1
     - flag register 459.4 (with its old loads), g21 ``buf_4`` 279.8
   * - context 1's flag to A0
     - flag register 448.6 (with its old loads), g21 ``buf_2`` 276.1
   * - read-back term to its inverter, inverter to ``hs_rdata[1]``
     - ``a21oi`` 336.6, inverter 151.1
   * - output term to ``out_err``'s NOR
     - inverter 133.6

No pin is over the 1.04 ns slew limit at the slow corner on this layout. The flow's timer reports no max-slew violator after the change, and the worst path through the change shows 0.61 ns at the ``a21oi``'s output. The sign-off's electrical check of release 1.4 passes in every mode and corner (run r38).

Routing and the rerouted nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Only the changed nets are routed. Every other net whose routed wiring comes within 50 µm of the box around a changed net's pins is held during the route, made special so that the router leaves it alone, and restored afterwards (12,306 nets). A net with a Metal2 shape within one track of a used spare's output would stay free, because the router must reach that pin. With clear outputs chosen, the only such net is a tie net of g46, which kept its wiring. TopMetal1 carries the grid's straps and gets no global-routing room, so the change's wires stay on Metal2 to Metal5 and the frozen check keeps TopVia1 and TopMetal1. The new Via1 landings on the spare pins change the Metal1 mask, though. Cells, fill and diodes stay as they are, so antenna faults are reported and not repaired. The router left no DRC marker and no antenna fault.

.. list-table:: Nets changed
   :header-rows: 1
   :widths: 22 64 14

   * - part
     - nets
     - count
   * - register
     - clock leaf, reset, scan enable, scan data from ``AGE_ENABLE``, data from the select, ``EVICT_ERR``
     - 6
   * - data select
     - ``CTRL`` write enable, write data bit 1
     - 2
   * - read-back
     - read decode, bit 1's old read value, outputs of the ``a21oi`` and its inverter
     - 4
   * - output term
     - both evicted flags, the beat select's copy, the multiplexer's output, the inverted payload error, both NAND outputs, the inverter's output
     - 8
   * - repeaters
     - outputs of the seven buffers
     - 7
   * - tie nets
     - the tie nets that the used spares leave: three of g60, three of g20, one each of g42, g21, g27, g24, g29, g39 and g46
     - 13
   * - total
     -
     - 40

No other net is rerouted, and the frozen check allows at most these 40. A layout that takes other spares recounts the bound in the same way before it is run.

.. list-table:: Slack in the flow's timer on its own extraction, ns
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - block setup at slow
     - +0.707
     - +0.696
   * - block hold at slow
     - +0.238
     - +0.232
   * - block hold at fast
     - +0.033
     - +0.033
   * - setup at slow through the change
     -
     - +3.084
   * - hold at slow and fast through the change
     -
     - +0.762, +0.226

The worst setup path through the change runs from the access address into ``hs_rdata[1]`` through the read-back term, and the worst hold path from ``EVICT_ERR`` into the scan data of ``u_control.age_limit[0]``.

Power
-----

The workload's power is given at the typical corner (1.20 V, 25 °C) on the locked testbench's ``workload`` run, 28,788 cycles of ``core_clk``, simulated on the netlist of the layout stage that is judged. Two engines read it. The router's engine gives each cell's internal, switching and leakage power and can silence one group of flip-flop pins at a time. The sign-off's engine gives one internal figure per instance and runs only on a routed layout, since its power step extracts the routed wires and stops with no routed net. A change is therefore judged at placement (the repaired clock tree, before global routing) in the router's engine, by class and by flip-flop pin, and the routed layout gives the release's figure in both engines.

Release 1.4's function, routed (run r40)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Workload power of the base by class (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - router, placed
     - router, routed
     - sign-off, routed
   * - register clock tree
     - 7.814
     - 7.793
     - 7.792
   * - SRAM branch
     - 0.410
     - 0.413
     - 0.413
   * - clock gates (610)
     - 1.241
     - 1.241
     - 1.285
   * - flip-flops (13,357)
     - 10.569
     - 10.541
     - 18.214
   * - other buffers and inverters
     - 3.215
     - 3.240
     - 3.243
   * - hold buffers
     - 0.081
     - 0.129
     - 0.129
   * - logic
     - 1.078
     - 1.042
     - 1.069
   * - macros
     - 5.140
     - 5.137
     - 5.143
   * - total
     - 29.551
     - 29.538
     - 37.289

Flip-flops draw the largest share. In the router's engine their internal power is 9.91 mW, of which the clock pins draw 4.39 mW, the data pins 4.43 mW, the outputs 0.39 mW and the scan and reset pins 0.70 mW, and their output switching and leakage add 0.63 mW. The sign-off's engine reads 18.21 mW for the same cells, 7.7 mW more, all of it in its one internal figure per instance, which it does not split by pin. Every other class agrees within 4% between the engines. Wire switching of the register tree is 4.42 mW of its 7.79 mW.

Of the 13,357 flip-flops, 12,206 sit behind a clock gate. The waste is in two places:

- The read-ahead store's 3,072 data bits are clocked in 1.6% of cycles, but their D pins toggle 0.383 times a cycle, because every returned word reaches all 48 entries. With the 624 bits of the store entry tags they take 1,257 of the 1,830 D-pin toggles a cycle of the whole block.
- 893 flip-flops are clocked every cycle while their outputs toggle in fewer than a tenth of the cycles. The larger groups are the store's ``entry_valid`` and ``free_next`` (96 bits, rewritten on three writes in four cycles), the control block's arriving counter events and their sums (82 bits, 0.047 toggles a cycle or none), the self-test pipelines of the directory, the completion queue and the bank ports (106 bits, none in function), and per-link status bits of one to eight bits each.

Other buses into many flip-flops carry little: the ingress block tables' word and chain entries see 0.009 and 0.018 toggles a cycle at 1,824 D pins, and the completion engine's write entry 1.1 toggles a cycle in all. ``rx_byte`` reaches the seven lanes of its link at 0.457 toggles a cycle, but every lane is written in turn, so a copy per lane would be the lane register itself.

Every macro is enabled only for an access. A bank's ``A_MEN`` is high in 18.7% of cycles, its reads and writes 9.3% each, and every word read leaves as a beat. The tag macro is enabled in 64.0% of cycles: reads 51.7%, of which 70% are the aging scan's checks, and writes 12.3%. Of its reads, 10 in the run (0.07%) are compared against the forwarded result instead. The pointer macros are enabled in 10% of cycles and the queue macro in 0.6%. The macros therefore keep their enables.

Power recovery in the RTL
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 keeps the function, the ports and the cycle timing of release 1.4 and takes two levers.

.. list-table:: Levers, at placement in the router's engine (mW, run r40 on the changed RTL)
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - waste it reaches
     - workload power after it
   * - none (release 1.4's function)
     -
     - 29.551
   * - store write data and tag held per group of 12 entries
     - the store's D pins and the write bus's wires
     - 26.442 (two groups: 27.189)
   * - clock gates on the counter events, their sums and the self-test pipelines
     - clock pins and register tree of 188 always-clocked bits
     - 25.291

The store's entries take their write data and tag from one of four group copies, each a register of 77 bits behind its own clock gate, which holds the last word written into its group. A copy loads the returned word only in the cycle before one of its group's entries is written, so an entry's D pins change only with writes to its own group. The group of the next write is that of the lowest entry neither valid nor being written, which ``free_next`` takes at the same edge. The copy's enable is that group and the read pipeline's valid bit of the returning word, both from registers, and a beat's free counts a cycle later, as before. The copies take the place of the 77-bit register after the bank-select OR, so no cycle is added to a bank read's return, and the OR alone stays before them. Nothing else reads the copies. Four groups cost 231 flip-flops and four clock gates and gave 0.75 mW more than two groups at 0.1% more utilization.

The control block registers each counter event where its wire arrives and sums the drop and error pulses a cycle ahead. Both groups are zero between events, so each is clocked only while an event arrives or one is still held. The self-test pipelines of the directory and the completion queue copy the command every cycle. Their gate opens only when one of their registers would change, which is never in function, and each bank port's self-test registers are clocked during a test and while they still change after it.

Each new gate has ``scan_en`` as its test enable and is enabled during reset. Each gate and hold has an assertion beside it in the RTL that runs in every testbench run: a copy loads only for a write to its own group, stays still otherwise and holds the returned word when one of its entries is written, and every other new gate opens only when a register behind it changes. The testbench's ports cannot show an enable that is too wide, so each assertion is shown firing with its enable forced wrong (``make check-assertions-bad``).

The store's ``entry_valid`` and ``free_next`` stay clocked every cycle, because they change on three writes in four cycles. Single status bits of the links and the directory would each need a gate of their own, which draws about as much as it saves.

Power grid
----------

The chip's VDD and VSS trunks run lengthwise on TopMetal2 at mid-height and each drops five taps, at x = (2k+1)/10 of the die width for k = 0 to 4. The block's supply pins are 10 x 20 µm TopMetal1 shapes under those taps, VDD 7 µm west and VSS 7 µm east of each tap position, and those ten points are the sign-off's power sources. The chip must drop each net's tap on its own pin.

.. list-table:: Grid
   :header-rows: 1
   :widths: 22 20 58

   * - layer
     - direction
     - straps
   * - Metal1
     - east-west
     - cell rails, 0.44 µm, each joined to every TopMetal1 strap it crosses by a stack four cuts wide
   * - Metal5
     - east-west
     - 2.5 µm straps, VDD and VSS 26.46 µm apart, pitch 60.48 µm, midway between cell rails so that the rails' via stacks are not blocked
   * - TopMetal1
     - north-south
     - 10 µm straps in VDD and VSS pairs 4 µm apart, 20 pairs over the die width, with one more pair 30 µm inside each end of the core
   * - Metal5 over macros
     - east-west
     - 2 µm stripes every 20 µm crossing each macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, with a 5 µm halo

The widths follow from the peak load. The plan's estimate is 50 mW at 1.2 V, so 1.25 times that is 52 mA a rail, 10.4 mA a tap. Metal5 spreads a tap's current east and west and TopMetal1 north and south. The densest current is about 0.5 mA/µm in a TopMetal1 strap next to a tap, against the technology's 10.5 mA/µm, so current density sets no width, and each layer gives about 10% of its tracks to the grid, leaving TopMetal1 tracks between the pairs for the link inputs that cross the north row. The static drop allowed is 2% of 1.2 V, 24 mV a rail, at 1.25 times the peak-load power, or 1.6% at the workload's own power. The sign-off's drop and the project's current-density check at the workload's power replace this estimate once the layout is routed. A rail carries under 0.1 mA, and four cuts a level take 1.6 mA, so the stacks stay narrow and leave the upright Metal2 and Metal4 tracks under the straps to signals.

The GDS gets fill on Activ and Metal1 to TopMetal1 after the merge, in the free area of each layer at the kit's fill widths and spacings, so that every layer the block draws on meets the kit's density rules. TopMetal2 is left to the chip.

The block's sign-off runs the kit's main DRC rules on the filled GDS, the extra rules at each release, and LVS. The density rules are judged over global windows and include TopMetal2, which is the chip's layer, so they run on the same GDS in a configuration variant of their own (``evb-density``, ``make signoff-density``) at each release. Every density rule passes there except the global TopMetal2 density (TM2.c, 25%), which stands open as the chip's, because the block draws nothing on that layer.
