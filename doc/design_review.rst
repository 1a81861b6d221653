Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, working concrete cases through it. A second review of the plan added cases C1 to C5. Findings D1 to D4 were made while the units were specified and measured, and P1 to P4 by the protocol models of *Entry and block ownership protocol*. A review of the later changes (read-ahead store, ``out_link``, per-fragment error bits, zero fill of truncated fragments, MBIST fail bits, one-macro self-test) against the documents added V1 to V4, each with a directed test in the run named. The spare cells added in release 1.3 were reviewed in the same way, against the requirements and the plan's sections on test, floorplan, clocks and spare cells, and added S1 to S7. Every row below holds for the plan as first written. The fix is the one now in *Event builder specification* and *Event builder interface*, and the last column names the testbench run (``+test=NAME``) or the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 256-byte fragments on every link an event has 266 cycles for 257 beats. Each link's 32-word read burst meets 4 ingress writes, losing 16 cycles against 9 spare, so the banks fill and fragments are dropped.
     - high
     - Staggered write slots, writes never pre-empt reads, read-ahead of other banks in the current bank's slots through a read-ahead store.
     - ``long``
   * - R2
     - A write that takes the port during a 23-word burst shifts every later read while the bank select is already fixed, so one word goes out twice and the last is lost.
     - high
     - Write slots are fixed and known to the output stage, which never issues a read into a slot.
     - bank port assertions; ``long``, ``workload``
   * - R3
     - Eight headers of one event ending in one cycle are served one every two cycles, so the header beat leaves in cycle 24; three aligned headers already give 15.
     - high
     - The arbiter merges every waiting header of the same event ID into one operation with one masked pointer write per macro.
     - ``latency``
   * - R4
     - With a fresh shuffle per group the events in flight at the two ends of the throughput window differ by more than the margin, so a block keeping exact pace reads 780 to 790 beats per kcycle.
     - medium
     - One fixed shuffled order repeated for every group, and a window of exactly 24,192 cycles.
     - ``workload``
   * - R5
     - Aging re-evicts a queued entry, a late header completes an evicted entry, aging reads an entry in the slot after its completing header, and a release lands between a duplicate header's read and write. Each streams an event twice and frees its blocks twice.
     - high
     - Closed bit in the tag word, only open entries evicted, late and duplicate headers dropped, one read-compare-write pipeline with index compare and forwarding for all three operations.
     - protocol models; ``collide``, ``aging``
   * - R6
     - Gate-level runs start the SRAMs at random, so every entry looks live and all headers are dropped; after a core reset in mid-traffic entries point at blocks that the free lists hand out again.
     - high
     - 256 live flags in flip-flops cleared by core reset; SRAM contents count only where the flag is set.
     - ``resets``; gate-level runs from random and all-ones starts
   * - R7
     - The plain three-byte fold maps 0x007FFF and 0x008000 to one entry, dropping about one event in 8,191.
     - medium
     - Index ``id[7:0] ^ g(id[15:8]) ^ g(id[23:16])`` with ``g(x) = x ^ (x >> 1)``; IDs fewer than 64 apart never share an entry.
     - ``random``
   * - R8
     - MBIST entry and exit leave the core running, so ingress or aging can raise ``A_MEN`` next to an ``A_BIST_EN`` change, and free lists keep state that March C- has overwritten; ``fab_clk`` was missing from the mbist mode.
     - medium
     - ``mbist_en`` synchronized, datapath held in reset during the test with ``A_MEN`` low around ``A_BIST_EN`` changes, exit through a datapath reset, ``fab_clk`` declared in the mbist mode.
     - ``mbist`` with the SRAM wrappers' assertion; sign-off timing in mode ``mbist``
   * - R9
     - A 0.4 ns clock advance leaves hold on ``A_DIN`` and ``A_BM`` (1.05 ns slow, 0.41 ns fast) short by 0.31 ns at slow and 0.11 ns at fast on about 1,400 macro pins.
     - medium
     - Advance of 0.8 to 1.0 ns at slow, hold checked at both corners, remaining delay cells counted.
     - clock tree report and sign-off hold at slow and fast (first routed run)
   * - R10
     - At-speed MBIST on all twelve macros draws about 92 mW against a peak load near 50 mW.
     - medium
     - Three MBIST groups, at most four macros active at once.
     - MBIST power estimate from a gate-level MBIST run (first routed run)
   * - C1
     - With 1,024-byte fragments on even links and 32-byte on odd links, alternating per event, read-ahead of only the next link starts each long fragment with 4 words ahead instead of 16 and loses about 90 cycles per event pair against 18 spare, so the banks overflow.
     - high
     - Read-ahead continues across links and into the next event, through a shared store whose entries are tagged with event, link and word.
     - ``mixed``
   * - C2
     - Two events with different per-link lengths but the same total leave as identical beat sequences, because the stripped headers held the lengths, so the readout board cannot assign words to links.
     - high
     - Output ``out_link[2:0]`` gives the link of every payload word under the same 4.2 ns budget.
     - every run's scoreboard checks ``out_link``; ``random``
   * - C3
     - A payload error found long before the event completes was never stored, because the directory takes only headers, evictions and releases, so the event leaves with corrupt data and no error.
     - high
     - The ingress keeps an error bit per fragment in its status table; the bank port reports it with ``rd_err`` and ``out_err`` on the last beat is their OR, whenever the error was found.
     - ``errors``
   * - C4
     - A 2,048-byte fragment cut off after 8 bytes needs 255 padding writes in the 1.25 spare slots of each following fragment, about 8,570 cycles, while the bank fills with good fragments.
     - high
     - The status table keeps the written word count of a truncated fragment, and the bank port returns zeros for later words without reading or writing the bank.
     - ``errors``
   * - C5
     - The per-macro MBIST fail bits are cleared by the core reset that ends the test, and AHB accesses get ERROR during the test, so they can never be read.
     - medium
     - Fail bits are cleared only by ``core_rst_n`` and at the start of a test. The control block is not held by the test, so registers answer during and after it.
     - ``mbist`` (status readable during and after the test); a set fail bit kept after exit is shown by the gate-level MBIST run with a stuck bit (first routed run)
   * - D1
     - The 48-bit tag word cannot hold the 24-bit ID, bitmap, closed bit, age and error field and also the flags that the header beat carries.
     - low
     - The tag keeps ID bits 23 to 8 only. Bits 7 to 0 follow from the index, so the flags fit.
     - ``random``, ``workload`` (header beat fields)
   * - D2
     - With SRAM inputs driven from a register, address register and read register are two cycles apart, so the latency steps add one cycle for each SRAM read.
     - low
     - The directory drives its macros from the arbitration logic in the access cycle, and the macro's own input latch serves as the address register. The bank ports, whose requests cross a long wire, keep a request register and take one cycle more.
     - ``latency``
   * - D3
     - With fragments shorter than 6 bytes on all links and distinct events, eight headers arrive in 10 cycles and need 16 pipeline cycles, so headers back up.
     - low
     - Outside the requirement of 32 bytes or more. The ingress holds one header, and a header arriving while one is pending is discarded and counted in ``HEADER_ERROR``.
     - ``errors``
   * - D4
     - The project's power check on the netlist with its clock tree measured the workload at 28.1 mW and the three MBIST groups at 48.8, 48.8 and 32.1 mW. Four 512x64 banks at one operation a cycle draw about 35.5 mW of macro power alone, so grouping cannot keep the test below the workload, which the review of R10 had assumed at about 50 mW.
     - medium
     - The self-test runs one macro at a time, each at one operation a cycle over its own depth, so at most one macro is active.
     - ``check-power`` on the final netlist; ``mbist``
   * - P1
     - The message model found that a bank port which returns a block and reads the block's link entry afterwards reads an entry of a block the ingress may already have handed out again.
     - high
     - A block is returned only after the cursor has stepped past it.
     - protocol model variant that must fail; ``collide`` case ``collide_return_reserve``
   * - P2
     - The message model found that returning a fragment's first block before the fragment is seen complete lets its status lookup pass through a freed block.
     - high
     - The bank port holds the first block until it has seen the fragment complete.
     - ``collide`` case ``collide_status_reserve``
   * - P3
     - The cycle model found that "an operation every two cycles at most" still lets a read issue three cycles after a writing operation and meet its write on the single tag port.
     - high
     - A pending write takes the port before a new read.
     - protocol model variant that must fail; ``collide`` case ``collide_age_header_write``
   * - P4
     - The cycle model found that a pointer write masked for every merged header lets a dropped duplicate overwrite the accepted link's pointer.
     - high
     - The mask covers only the links that the compare stage accepted.
     - protocol model variant that must fail; ``collide`` case ``collide_duplicate_merge``
   * - V1
     - A fragment of three blocks is cut in its first block after a 4 KB fragment has chained the whole bank. If the bank port walks the link table past the written words, it frees blocks of the next fragment on the link, the next header takes them, and that event leaves with wrong payload and ``out_err`` clear.
     - high
     - A block is allocated only when its first word is written. The cursor stops at the written count and returns the block of the last written word there, and no block for later words.
     - ``errors`` case ``truncated_walk``
   * - V2
     - The store sizing budgets eight entries for in-order words, but at 2 KB a link's own words wait about 33 cycles each for their beats. With at most eight in-order entries each link streams at 7/8 of a beat a cycle, and full-rate 2 KB traffic overflows a bank at about the fourth event.
     - medium
     - One pool. The read at the cursor may book any free entry, other reads only while fewer than 40 entries hold words beyond the cursor's fragment. The sizing is given for the words a link holds from request to beat.
     - ``long`` case ``store_pace``
   * - V3
     - The error of a zero-word fragment could be read from bit 0 of its block field or from the status entry of that block. Status entries are never cleared, so a clean zero-length fragment after 16 faulty fragments on its link would leave with ``out_err`` set, and an error at the EOF position after a reset would be lost.
     - medium
     - Every report with zero words has a block field of 0 except bit 0, which is 0 for an overflow. The output stage takes the error from that bit only and opens no fragment of zero words.
     - ``errors`` case ``empty_error_source``
   * - V4
     - The self-test's effect on configuration and counters, the status after a stopped test and the start of a test were not defined. A test shorter than the run bit's rise cleared done and fail but left the per-macro bits of the test before.
     - medium
     - The hold resets the datapath only. ``MBIST_STATUS`` is defined bit by bit, and a test start clears bits 11:0 with done and fail, the controller masking the local bits until the run bit clears them (RTL change in ``evb_mbist``).
     - ``mbist`` (configuration kept, short pulse); ``check-mbist-status`` on the RTL with a stuck cell in bank 1
   * - S1
     - A used spare flip-flop's reset and scan enable taken from the nearest net of their trees, built from clusters of eight loads, give that net nine, over the kit's fanout limit of eight, and two spares that list the same leaf with seven sinks give it nine.
     - medium
     - The metal-only procedure takes reset, scan-enable and clock nets with fewer than eight loads and counts them again for each spare used, or drives the new pin from a spare buffer on a branch of its own.
     - the change's own sign-off (electrical check); spare-cell list gives each leaf's sinks
   * - S2
     - A spare hung 150 µm from a ``sg13g2_buf_2`` leaf adds about 17 fF, which makes that leaf's registers about 40 ps later and its slew about 48 ps slower at slow. With routed skew up to 0.18 ns, a late leaf can end near 220 ps.
     - medium
     - The procedure picks a leaf near the spare whose arrival leaves room in the 200 ps window and runs the clock check and the sign-off's clocks and slack checks on the changed layout. Metal-only changes cannot resize the tree, so a leaf without room is passed over.
     - the change's own clock check and sign-off
   * - S3
     - Picked by distance alone, a ``core_clk`` spare at the west end can join chain 15 of the ``fab_clk`` registers and fail hold in shift mode, and a configuration bit on the datapath reset is cleared by every self-test.
     - medium
     - The spare takes a leaf, a reset tree and a chain of its own register's clock domain and reset class (control registers on ``core_rst_n``'s tree, not the datapath reset). The list gives each leaf's clock.
     - the change's scan shift check and sign-off
   * - S4
     - The integration notes named one listed leaf, and the nearest leaf of every spare flip-flop is behind a clock gate, so a new enable bit would miss AHB writes made while that gate is off.
     - medium
     - The list gives the nearest leaf and the nearest leaf behind no gate. A register takes the ungated one unless it shares the gated registers' enable.
     - views read-back of the list (r36)
   * - S5
     - The procedure said the fill stays unchanged, but metal fill is drawn in the free area after the merge, so a new wire meets it.
     - medium
     - The fill cells and the cells stay unchanged. The metal fill is drawn again around the new wires when the changed layout is merged, and the Activ fill follows the unchanged cells.
     - sign-off's frozen check of the base layers (r33, r36); DRC of the changed GDS
   * - S6
     - The procedure ended at the frozen check and left out the RTL patch, the equivalence of the new registers, timing in every mode and corner, crossings and scan shift with the new chain length.
     - medium
     - The procedure names the whole change: patch in ``eco/``, the script on the routed database, its sign-off configuration with the ``[frozen]`` table, and the own checks.
     - the change's own sign-off run
   * - S7
     - The band's height and the distance measure were not stated, and the directory macros take grid points out of the middle row. Unused spare flip-flops stand outside the chains. A register at a new address needs about seven gates of decode, two or three groups.
     - low
     - The band, the measure (straight line, so a wire can be up to 1.4 times longer) and the checks that treat unused spares apart are stated. Extra groups cover the registers the grid misses. A new bit goes into an existing register where it can.
     - ``make check-spare-reach``, floorplan check (r36)

EVICT_ERR on the metal layers
-----------------------------

``EVICT_ERR`` of release 1.4 is the first change made on the metal layers alone. A review given only the requirements and the change's plan added E1 to E4, and a review given only the requirements and the specification's first text of the change added M1 to M12. The fix is the one now in *Event builder specification*, section EVICT_ERR on the metal layers, and in *Event builder interface*. The last column names the testbench run on the patched RTL (``+test=NAME``) and its check, or the layout run that covers the row. The make targets, the patch and the sign-off configurations that the rows name are release 1.4's and build from its commit, e2e183e.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The output term took an evicted flag that is not the sent event's own. While the output stage prepares the next event in the other context, the last beat of a complete event could carry that event's eviction, and an evicted event could leave without it.
     - high
     - The flag of the event whose last beat is formed, on both legs: the payload error and the evicted flag are each selected by the beat select.
     - ``aging``, complete and evicted events alternating in a stalled queue, ``out_err`` of each last beat, on the RTL and on the final netlist (the sign-off's gate-level runs); run r38 (equivalence)
   * - E2
     - The frozen check compared release 1.4 with release 1.3 rebuilt from its commit, so a rebuild that differed from the released masks would let a change to the base pass.
     - high
     - A committed record of release 1.3's base layers (a digest of each base layer of the GDS) is compared by the rebuilt check, which was shown once to fail on a base moved by one site.
     - ``make evict-base-bad`` and run r37 (the rebuilt check fails on a base with one cell moved by a site); run r38 (frozen, rebuilt)
   * - E3
     - The plan claimed that a board reading only ``out_err`` sees every incomplete event, but a complete event with an overflow fragment is not evicted and keeps ``out_err`` low.
     - medium
     - The claim is narrowed to evicted events. An overflow stays in the header beat's overflow mask.
     - ``bank_full``, overflow masks 08 and 28 and ``out_err`` low with ``EVICT_ERR`` set
   * - E4
     - The new register took the nearest leaf of the spare-cell list, which is behind a counter's clock gate, so a ``CTRL`` write made while that gate is off would be lost.
     - medium
     - The clock is found by query, ``AGE_ENABLE``'s leaf, and the script stops unless only buffers and inverters lie between it and ``core_clk``.
     - the layout script's walk to ``core_clk``; ``registers``, ``CTRL`` written while every counter's gate is closed, on the RTL and on the final netlist (the sign-off's gate-level runs); run r38 (clocks, slack)
   * - M1
     - The held nets were stated as those within 50 µm of the change's cells, while the bound of 36 counted nine free neighbours that this rule does not give, so the frozen check's bound did not follow from the rule.
     - medium
     - The held set is stated as the script builds it, every other net whose wiring comes within 50 µm of a changed net's pins. Spares with clear outputs leave no neighbour free, so the bound is the changed nets, now 40.
     - run r38 (frozen)
   * - M2
     - Only the long ``EVICT_ERR`` net's slew was estimated. The flags, the flag select and the read-back had no length, and the first layout had a 430 µm NAND output at 1.41 ns against the 1.04 ns limit.
     - medium
     - Spare buffers by the repeater rule, the routed length of every long segment, and no pin over 1.04 ns at slow on the layout.
     - the flow's max-slew report; run r38 (electrical)
   * - M3
     - The beat select's new load was named by place, not by a rule that the script can follow, and the fanout of the nets that gain a load was given for the register's nets alone.
     - low
     - The copy of the beat select with the fewest loads, never the register's own output. Every net that gains a load keeps eight or fewer, and the script stops otherwise.
     - the layout script's fanout check; run r38 (electrical)
   * - M4
     - The spare cells' pins and polarities were not given. The output term's input was an error select of unstated polarity, and the flags' order on the multiplexer depends on whether the select's copy is inverted.
     - medium
     - A table gives every spare used with its pins and the sense of its output. The flags are swapped on an inverted copy.
     - ``aging``, ``EVICT_ERR`` set and clear with and without payload errors; run r38 (equivalence)
   * - M5
     - The spares were chosen by hand, by group, so that no free neighbour was a clock, reset or scan-enable net, a rule that the script cannot repeat.
     - low
     - Each spare is the nearest of its kind to the centre of what it connects whose output no other wire crosses on Metal2 within one track, tie nets excepted.
     - the layout run's report (one tie net left free, its wiring unchanged); run r38 (frozen)
   * - M6
     - What a master sees during a fabric reset and in the first two ``fab_clk`` cycles after it was not stated. Release 1.3 behaves the same.
     - low
     - No transfer is taken. It completes with no wait state and OKAY, a write is ignored and a read returns 0. Transfers are taken from the third cycle, or the fourth when the release comes close to a rising edge.
     - ``resets``, ``hreadyout`` high and OKAY during the reset, and writes in the first cycle after it answered OKAY and either taken or ignored; read data during the reset is not checked
   * - M7
     - A fabric reset during a ``CTRL`` write applied it once or not at all, with no bound on when.
     - low
     - The write is applied at C6 when the request is still high at C4, never later than the second ``core_clk`` edge after ``fab_rst_n`` falls, and never torn.
     - ``resets``, a write in flight at the reset reads back old or new; the edge bound is not measured
   * - M8
     - The interface let a write take effect in the cycle in which it is taken, while the specification changes the register at C6, three cycles later.
     - medium
     - Both documents define it: once, at one ``core_clk`` edge (C6), at which clocked logic still sees the old value.
     - ``aging``, the model judges every last beat by the edge that loaded it; ``registers``, ``CTRL`` read back after each write
   * - M9
     - The ``CTRL``-write window let the value change at any edge inside it, and more than once, so a later beat could see an older value.
     - low
     - The value changes once, at one ``core_clk`` edge inside the window.
     - ``aging``, last beats held and loaded on each edge from before the write to after it, the model failing a change after a judged beat
   * - M10
     - A completing (eighth) header against an eviction had no stated ``out_err``.
     - low
     - The event is complete, with bit 48 clear and no eviction term.
     - ``collide`` case ``collide_age_header_write``, with ``EVICT_ERR`` clear, and the scoreboard's check of bit 48 and ``out_err`` in every run; no case races them with ``EVICT_ERR`` set
   * - M11
     - Self-test entry and exit were given as a hold and as the same number of cycles, with no count.
     - low
     - The counts from the RTL: the hold from the fourth ``core_clk`` edge counted from the first that samples ``mbist_en`` high, the release at the ninth counted from the first that samples it low.
     - ``mbist``, the same links received after every exit; the counts themselves are not checked
   * - M12
     - The metal-only premise was stated but tied to no check.
     - medium
     - The sign-off's frozen check (cells, places, base layers, pins, outline) and the committed record of release 1.3's base layers, compared by its rebuilt check.
     - run r38 (frozen, rebuilt)

Power recovery in the RTL
-------------------------

Release 1.5 recovers power in the RTL on a base whose RTL carries release 1.4's function. One review of the plan found W1 to W5. A review given only the requirements and the specification's power section found L1 to L8. The fix is the one now in *Event builder specification*, section Power, and the last column names the run or check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The locked testbench alone judged function. ``CTRL`` holds its value in every workload cycle, so it could go behind a gate, and a gate enable registered to meet the gate's early clock would move the write from C6 to C7 while the testbench, which allows about three cycles in the bit's effect, and the netlist-to-RTL equivalence both pass.
     - high
     - Release 1.5's RTL is proved equivalent to release 1.4's RTL with each new gate taken as a hold, and the points that differ by design are listed with their reason. ``CTRL`` is not gated.
     - ``make equiv-base`` (runs r41 and r42)
   * - W2
     - A hold or registered enable on the header path makes ``latency_cycles`` 15 against 14, and the plan's latency table left no spare cycle.
     - medium
     - No change adds a cycle to the header path, a bank read's return or a ``CTRL`` write's effect. The store's group copies take the place of the register after the bank-select OR, and their enables come from registers.
     - ``latency`` (14 cycles) and ``long`` case ``store_pace``, equal to the base's in every figure (run r40)
   * - W3
     - Holding the store's write bus in idle cycles saves almost nothing, because an entry is written in about 76% of cycles and every entry sees every write.
     - medium
     - The write data and tag reach each group of 12 entries through a copy that loads only before a write to its group.
     - run r40: entry D-pin toggles 0.383 to 0.093 a data bit per cycle, flip-flop data pins 4.426 to 2.319 mW at placement
   * - W4
     - A change worth about 1% can't be judged on a routed layout, whose power moves by about 2% with layout and clock-ECO differences alone, and the sign-off's engine can't split clock from data pins.
     - medium
     - Each change is judged at placement against the base synthesized and placed by the same flow, by class and by flip-flop pin in the router's engine. The sign-off's engine stops at extraction on a placed stage, so it judges the routed release alone.
     - ``make placed-power``, run r40; routed release in both engines, runs r41 and r42
   * - W5
     - An enable or hold that closes only when the value would not change anyway is invisible at the ports, so a mutant that holds it open survives every stimulus.
     - medium
     - Each new gate and hold has an assertion beside it in the RTL, checked in every testbench run.
     - ``make check-assertions-bad``: each of the eight assertions fires with its enable forced wrong, in seven runs of which six still pass the testbench
   * - L1
     - The two engines disagree on the flip-flops (10.541 against 18.214 mW) while every other class agrees within 4%, the levers were measured in one engine only, and the pin split leaves 0.63 mW of the flip-flops unnamed.
     - high
     - The router's engine judges at placement and the sign-off's gives the release's figure, both given by class for the routed release. The 0.63 mW is the flip-flops' switching and leakage power. The difference is the sign-off's engine adding the flip-flops' unconditional internal-power groups on top of their conditional ones, which counts a D pin about twice and a clock pin 1.5 times (*Integration notes*, section Power, run r19), so a saving on the D pins shows more in the sign-off's figure.
     - runs r41 and r42, both engines by class on the routed release
   * - L2
     - The store's copies load the bank-select OR four times, and their enable needs the group of the next free entry before the edge, which would start at ``out_ready`` if a beat's free counted.
     - high
     - The enable is the lowest group with an entry neither valid nor being written, from registers alone (``entry_valid``, ``free_next`` and the read pipeline's valid bits), and a beat's free counts a cycle later, as before.
     - ``make gate-report`` (run r42): the copies' enables +2.175 ns or more at slow; sign-off timing at every corner
   * - L3
     - The counter-event gate's enable rides on the long event wires, and the self-test gates' enables compare the broadcast command, so both meet the gate's early clock with no figure given.
     - medium
     - Both are timed as clock-gating checks with the same margin as any register path.
     - ``make gate-report``: event gate +3.846 ns, self-test gates +2.596 ns or more at slow in func; the sign-off's timing in mbist
   * - L4
     - Gates are open during reset, so during MBIST's hold every datapath gate is open, and the levers save nothing in the mbist and shift modes.
     - medium
     - None in the RTL: the rule is release 1.0's. MBIST power per macro window is checked against the workload's.
     - ``make check-power`` (runs r41 and r42)
   * - L5
     - Nothing shows that the workload is the peak load, and the grid's margin at 1.25 times the workload is thin.
     - medium
     - The workload run stays the power workload of every release. The grid reports scale it by 1.25 as before.
     - ``make power-reports`` (runs r41 and r42); the peak-load question is not taken further
   * - L6
     - Keeping the function and cycle timing can't be checked by a self-checking testbench that allows slack in a counter's latency.
     - medium
     - Equivalence with the base's RTL, and the twelve testbench runs compared with the base's figure for figure. The MBIST and scan-shift runs on the final netlist run as before.
     - ``make equiv-base``; run r40; ``make check-mbist`` and ``make check-scan`` (runs r41 and r42)
   * - L7
     - Cost figures are missing: gates, flip-flops, area, utilization against the outline and chain balance.
     - low
     - The release's before-and-after table gives them.
     - README, release 1.5; run r42
   * - L8
     - "Tag" names both the store entries' tags and the directory's tag macro, "hold" is undefined, and the levers table is credited to the base's run.
     - low
     - The specification says store entry tag, defines the group copy as the hold, and names run r40 for the changes at placement.
     - none (document)
