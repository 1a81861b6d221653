Event builder interface
=======================

The event builder ``evb`` receives fragments on eight links, one byte per link per ``core_clk`` cycle, and sends every event as a header beat followed by the payload words of links 0 to 7 in order. This document gives what is seen at the ports and in the registers, with the outcome wherever two requests can meet on one resource. Timing budgets are those of the constraints and are repeated here for integration. It describes the block from release 1.4 on, whose RTL carries ``EVICT_ERR`` (bit 1 of ``CTRL``) from the base of release 1.5 on. Release 1.3 lacks that bit and is otherwise the same.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - datapath clock, 120 MHz (8.333 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, asserted low asynchronously, released through a two-stage synchronizer
   * - ``link_data[63:0]``
     - in
     - core
     - link *i* byte in bits 8\ *i*\ +7 to 8\ *i*
   * - ``link_k[7:0]``
     - in
     - core
     - link *i* byte is a control character
   * - ``link_err[7:0]``
     - in
     - core
     - link *i* decoder reported a code or disparity error on this byte
   * - ``out_data[63:0]``
     - out
     - core
     - beat data
   * - ``out_valid``
     - out
     - core
     - beat present
   * - ``out_last``
     - out
     - core
     - last beat of an event
   * - ``out_err``
     - out
     - core
     - payload error in the event, or an evicted event while ``EVICT_ERR`` is set; valid with ``out_last``, 0 on every other beat
   * - ``out_link[2:0]``
     - out
     - core
     - link of a payload word, 0 on the header beat
   * - ``out_ready``
     - in
     - core
     - sink accepts the beat
   * - ``fab_clk``
     - in
     -
     - AHB-Lite clock, 100 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - async
     - fabric reset, asserted asynchronously, released through a synchronizer
   * - ``ahb_*``
     - in/out
     - fab
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``test_mode``
     - in
     - static
     - scan test: resets come straight from the reset pins
   * - ``scan_en``
     - in
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - core, fab
     - scan chains 0 to 15; chain 15 holds the ``fab_clk`` registers
   * - ``mbist_en``
     - in
     - async
     - run the memory self-test
   * - ``mbist_done``, ``mbist_fail``
     - out
     - core
     - self-test finished, and a macro failed

.. list-table:: Port timing budgets (against the clock's mean arrival at the registers)
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``link_data``, ``link_k``, ``link_err``
     - ``core_clk``
     - input delay 3.3 ns
   * - ``out_ready``
     - ``core_clk``
     - input delay 4.2 ns
   * - ``out_data``, ``out_valid``, ``out_last``, ``out_err``, ``out_link``
     - ``core_clk``
     - output delay 4.2 ns
   * - ``ahb_*``
     - ``fab_clk``
     - 5.0 ns input and output delay

Link framing
------------

A fragment is a start-of-fragment character, an eight-byte header, the payload and an end-of-fragment character. Idle is sent between fragments. At full rate fragments follow back to back, so a fragment with *P* payload bytes occupies *P* + 10 cycles.

.. list-table:: Control characters (``link_k`` = 1)
   :header-rows: 1

   * - character
     - byte
     - meaning
   * - K27.7
     - 0xFB
     - start of fragment (SOF)
   * - K29.7
     - 0xFD
     - end of fragment (EOF)
   * - K28.5
     - 0xBC
     - idle

.. list-table:: Fragment header, in link order
   :header-rows: 1

   * - byte
     - field
   * - 0
     - event ID bits 23 to 16
   * - 1
     - event ID bits 15 to 8
   * - 2
     - event ID bits 7 to 0
   * - 3
     - flags
   * - 4
     - payload length in bytes, bits 15 to 8
   * - 5
     - payload length in bytes, bits 7 to 0
   * - 6, 7
     - reserved, sent as 0 and ignored

The payload is stored as 64-bit words. Payload byte 8\ *w* + *j* is bits 8\ *j*\ +7 to 8\ *j* of word *w*, so the first byte is the least significant. A fragment of *L* bytes has ceil(*L*/8) words, and the unused bytes of its last word are 0. The largest fragment is 4096 bytes (one bank). Bytes outside a fragment that are not SOF are ignored.

Errors in a fragment
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - outcome
   * - ``link_err``, or any control character, on a header byte
     - header error: the fragment is discarded and never reported; a SOF starts a new fragment at once
   * - declared length over 4096 bytes, or more blocks than the bank has free
     - overflow: the fragment is reported with zero length and its bit in the header beat's error mask; its payload is discarded
   * - ``link_err`` on a payload byte, any control character before the declared length (EOF included), or a SOF in the payload
     - payload error: the fragment is truncated at the word that holds the faulty byte; that word and all later words read as 0; a SOF starts a new fragment
   * - a data byte, a control character other than EOF, or ``link_err`` where the EOF is due
     - payload error: every declared word is kept; bytes up to the next EOF or SOF are discarded; a SOF starts a new fragment
   * - a header completes while the link's previous header still waits for the directory
     - header error: the new fragment is discarded, its payload is skipped unread, and errors in it are not counted. At full rate no header is lost while every fragment is 32 bytes or more, or while every fragment is 9 bytes or more and no event leaves.

A truncated fragment is still streamed at its declared length, so a reported fragment always completes. A payload error sets ``out_err`` on the event's last beat, whenever it was found, also for a fragment of zero declared length. It never changes the header beat's data, though ``out_err`` can be set on the header beat when that beat is also the last. The payload of an overflow fragment is skipped unread, like bytes outside a fragment, so errors in it are neither counted nor reported.

Event assembly
--------------

The directory has 256 entries, indexed by ``id[7:0] ^ g(id[15:8]) ^ g(id[23:16])`` with ``g(x) = x ^ (x >> 1)``. IDs fewer than 64 apart never share an entry. An entry is free, open from its first header until all eight links have reported or it is evicted, then closed until the output stage has sent the event and released it.

.. list-table:: Outcome of a reported header
   :header-rows: 1
   :widths: 35 65

   * - entry state
     - outcome
   * - free
     - allocated, open, with this link's bit set
   * - open, same ID, link bit clear
     - merged; the event completes when the eighth bit is set
   * - open, same ID, link bit set
     - duplicate: dropped and counted in ``DROP_DUPLICATE``
   * - closed, same ID
     - late: dropped and counted in ``DROP_LATE``
   * - open or closed, another ID
     - collision: dropped and counted in ``DROP_COLLISION``

A dropped header's payload is discarded. An overflow fragment is reported like any other and counts as its link's arrival.

Requests that meet on one entry
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Headers, evictions by the aging scan and releases by the output stage are applied to an entry one at a time, each seeing the result of the one before. Headers whose last bytes are on ``link_data`` at most one cycle apart arrive together, and so do any requests that wait for the directory at the same time, as when a release, an aging check or the output stage's event read holds a header. The order between requests that arrive together is free, and each possible order gives one of the outcomes below. Otherwise the earlier request is applied first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - headers of one event ending in the same cycle on several links
     - merged into one operation; the latency bound applies to them. A zero-length fragment is reported a cycle after its header ends, so its header takes a later operation, and the event still leaves within the bound
   * - two headers with different IDs for one free entry
     - one allocates the entry, the other is a collision; which one is free
   * - header and eviction of the same open entry
     - either the header merges and the eviction follows, or the eviction closes the entry and the header is late. When the header is the eighth, merging completes the event and closes the entry, so the eviction leaves it alone. The event then leaves complete, with bit 48 clear and no eviction term in ``out_err``
   * - header and release of the same closed entry
     - either the header is late, or the release frees the entry and the header allocates it as a new event

Aging
^^^^^

An open entry is stamped with the age counter when it is allocated. The age counter advances once every ``AGE_TICK`` + 1 cycles and wraps at 128. The aging scan visits the entries in index order in free pipeline slots. When ``AGE_ENABLE`` is set, an open entry whose age, the counter minus its stamp modulo 128, is ``AGE_LIMIT`` or more is evicted: closed and queued for output with the evicted bit set. An entry is never evicted before ``AGE_LIMIT`` ticks, and is evicted within ``AGE_LIMIT`` + 1 ticks plus one scan pass, which takes at most 512 cycles when no headers arrive. The stamp is compared modulo 128, so a scan pass must take less than 128 − ``AGE_LIMIT`` ticks.

Event output
------------

Events leave in the order in which they complete or are evicted. Each event is one header beat and then the payload words of every reported link, link 0 first, each link's words in order. ``out_last`` marks the last beat, which is the header beat for an event with no payload. The interface follows the usual valid/ready rules: a beat is transferred in a cycle with ``out_valid`` and ``out_ready`` high, and ``out_valid`` and all outputs stay unchanged while ``out_ready`` is low.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - event ID
   * - 31:24
     - OR of the flags bytes of the reported fragments
   * - 39:32
     - arrival mask: bit *i* set if link *i* reported
   * - 47:40
     - overflow mask: bit *i* set if link *i*'s fragment was reported with zero length for lack of room
   * - 48
     - evicted by the aging scan; links missing from the arrival mask send nothing
   * - 63:49
     - 0

``out_err`` is set on the last beat of an event that has a payload error, as given in Errors in a fragment. While ``EVICT_ERR`` is set it is also set on the last beat of an evicted event, which is the header beat when no reported link sends a payload word. A readout board that reads only ``out_err`` then sees every evicted event as well as every payload error. The flag is that of the event whose last beat is sent, never that of the next event, which the block may already be preparing. An event that completes with an overflow fragment is not evicted. Its overflow is reported in the header beat's overflow mask alone, and ``out_err`` stays low unless another of its fragments had a payload error. In release 1.3 ``out_err`` reports payload errors only.

A beat's ``out_err`` is fixed when the beat is loaded into the output register, from ``EVICT_ERR`` as it is at that ``core_clk`` edge. It does not change while the beat waits for ``out_ready``, even when ``EVICT_ERR`` is written meanwhile.

A ``CTRL`` write changes ``EVICT_ERR`` once, at one ``core_clk`` edge inside the window given in Registers. A last beat loaded at that edge still takes the old value. The outcome for a last beat therefore depends on the cycle in which it is first shown with ``out_valid`` high.

.. list-table:: Last beat against a ``CTRL`` write
   :header-rows: 1
   :widths: 60 40

   * - last beat first shown
     - ``out_err`` from ``EVICT_ERR``
   * - at or before the edge that samples the write's address phase
     - old value
   * - after the edge that ends the write's data phase
     - new value
   * - between the two
     - either, fixed for that beat

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

Latency is counted from the cycle in which the last byte of an event's last header is on ``link_data`` to the cycle in which its header beat is first on ``out_data`` with ``out_valid`` high. Without contention it is 14 cycles or fewer, also for headers of one event that end in the same cycle or one cycle apart. With all links at full rate and fragments of 32 bytes or more, the output keeps pace at up to one beat per cycle and nothing is dropped, as long as open fragments fit each bank and no live events share an entry.

Registers
---------

Every access is a 32-bit access to the word at ``haddr[11:2]``. ``hsize``, ``hburst`` and ``hprot`` are ignored. IDLE and BUSY transfers get a zero-wait OKAY. Fabric registers answer with no wait state. A core register access crosses to ``core_clk``. From an idle crossing a read ends after 6 or 7 wait states and a write after 8, and synchronizers that resolve late add up to two. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x45564201
     - block identifier, fabric side
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``core_ready``: the core side is out of reset; fabric side
   * - 0x100
     - ``CTRL``
     - RW
     - 0x1
     - configuration, in the table below
   * - 0x104
     - ``AGE_TICK``
     - RW
     - 0x3FF
     - bits 15:0, cycles per age tick minus one; a write below the running count ends the current tick at once
   * - 0x108
     - ``AGE_LIMIT``
     - RW
     - 0x40
     - bits 6:0, age in ticks at which an open entry is evicted
   * - 0x10C
     - ``COUNTER_CLEAR``
     - WO
     -
     - any write clears every counter; reads 0
   * - 0x110
     - ``EVENTS_OUT``
     - RO
     - 0
     - events whose last beat was transferred
   * - 0x114
     - ``EVENTS_EVICTED``
     - RO
     - 0
     - events closed by the aging scan
   * - 0x118
     - ``DROP_COLLISION``
     - RO
     - 0
     - headers dropped for an entry held by another event
   * - 0x11C
     - ``DROP_LATE``
     - RO
     - 0
     - headers dropped for a closed entry of the same event
   * - 0x120
     - ``DROP_DUPLICATE``
     - RO
     - 0
     - headers dropped for a link that had already reported
   * - 0x124
     - ``OVERFLOW``
     - RO
     - 0
     - fragments reported with zero length for lack of room
   * - 0x128
     - ``PAYLOAD_ERROR``
     - RO
     - 0
     - fragments that ended in a payload error
   * - 0x12C
     - ``HEADER_ERROR``
     - RO
     - 0
     - fragments discarded before their header was complete
   * - 0x140 + 4\ *i*
     - ``FRAGMENTS[i]``
     - RO
     - 0
     - headers reported to the directory by link *i*
   * - 0x160
     - ``MBIST_STATUS``
     - RO
     - 0
     - self-test result, in the table below

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 10 18 10 62

   * - bits
     - field
     - reset
     - behaviour
   * - 0
     - ``AGE_ENABLE``
     - 1
     - the aging scan evicts open entries (see Aging)
   * - 1
     - ``EVICT_ERR``
     - 0
     - ``out_err`` is also set on the last beat of an evicted event (see Event output); reads 0 and ignores writes in release 1.3
   * - 31:2
     -
     - 0
     - read 0, writes ignored

Both fields are set to their reset values by ``core_rst_n`` alone. A fabric reset and the self-test leave them as they are, and a read of ``CTRL`` returns both.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - behaviour
   * - 11:0
     - per-macro fail
     - banks 0 to 7, tag, pointer 0, pointer 1, completion queue; set when a read of that macro miscompares, read live during a test and kept after it
   * - 16
     - done
     - set when the last macro has been tested
   * - 17
     - fail
     - set with done, as the OR of bits 11:0, and 0 while a test runs
   * - 18
     - running
     - a test is running

A test starts in the first ``core_clk`` cycle in which the synchronized ``mbist_en`` is high. Bits 11:0, 16 and 17 are cleared in that cycle, also when ``mbist_en`` falls again before the first macro is tested. A test stopped by ``mbist_en`` leaves done and fail at 0 and keeps bits 11:0. ``mbist_done`` and ``mbist_fail`` follow bits 16 and 17. ``core_rst_n`` clears the register.

Core registers are 0x100 and up. Counters are 32 bits and wrap. When several units count the same event class in one cycle the counter advances by their number. A clear and an increment in the same cycle leave the counter at the number of increments, so no event is lost. A read returns the counter as it was in the ``core_clk`` cycle in which the request was taken.

A write to a core register takes effect once, at one ``core_clk`` edge. That edge comes strictly after the ``fab_clk`` edge that samples the write's address phase and strictly before the ``fab_clk`` edge that ends its data phase (``hreadyout`` high). Logic clocked at that edge sees the old value, and from the next edge on the new one. Every field of the register changes at the same edge. A clear of the counters takes effect in the same way.

Resets and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - behaviour
   * - ``core_rst_n`` low
     - ``out_valid`` low, links ignored, directory, free lists, queue and core registers at reset values. An AHB access to a core register gets an ERROR response (two cycles, ``hreadyout`` low in the first). Fabric registers answer normally, with ``core_ready`` 0.
   * - ``core_rst_n`` released
     - The core registers answer once ``core_ready`` reads 1, at most 4 ``fab_clk`` cycles plus 3 ``core_clk`` cycles after the release; an access before that gets ERROR. Links are ignored until the next SOF: a SOF on ``link_data`` in the fourth cycle after the release or later starts a fragment, and one before may or may not. A fragment in progress at the reset is never received in part.
   * - ``fab_rst_n`` low
     - Core traffic and counters continue, and the configuration registers keep their values. ``hreadyout`` is 1 and ``hresp`` OKAY. No transfer is taken, so a write is ignored and a read returns 0, also at a fabric register. A core register write in flight is applied once or not at all, and a register it changes does so no later than the second ``core_clk`` edge after ``fab_rst_n`` falls. A read in flight is abandoned.
   * - ``fab_rst_n`` released
     - A transfer whose address phase is in the first or second ``fab_clk`` cycle after the release is not taken, as during the reset. It completes with no wait state and OKAY. From the third cycle on (the fourth when the release comes close to a rising edge) a transfer is taken and completes normally, with extra wait states while an abandoned crossing drains.
   * - ``mbist_en`` high
     - The datapath is held in reset as by ``core_rst_n``, from the fourth ``core_clk`` edge counted from the first that samples ``mbist_en`` high. Configuration registers and counters keep their values, and register accesses are answered normally. The self-test runs on the twelve macros one at a time (banks 0 to 7, the tag macro, pointer macros 0 and 1, then the queue macro), and ``mbist_done`` rises within 52,000 cycles. ``mbist_fail`` is valid with ``mbist_done``.
   * - ``mbist_en`` low
     - The datapath leaves reset as after ``core_rst_n``, at the ninth ``core_clk`` edge counted from the first that samples ``mbist_en`` low, whether the test had finished or was stopped. ``mbist_done``, ``mbist_fail`` and the per-macro fail bits keep their values until the next self-test starts or ``core_rst_n`` is asserted, so they can be read over AHB-Lite after the test. A stopped test leaves ``mbist_done`` and ``mbist_fail`` low.

A scan test sets ``test_mode`` and ``scan_en`` and clocks both clock ports at 25 MHz. Chains 0 to 14 hold the ``core_clk`` registers and chain 15 the ``fab_clk`` registers.
