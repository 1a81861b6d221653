Review of the later architecture changes
========================================

The read-ahead store shared across links and events, ``out_link``, the per-fragment error bits, the zero fill of truncated fragments, the MBIST fail bits and the one-macro self-test came after the design's review. They were reviewed the same way: one reviewer who had written none of them got the requirements, the specification and the interface only, worked concrete cases through them, and reported four faults (V1 to V4 in *Design review*). Each got a directed case, written from the documents and the review's case, in the run it belongs to. Each case was also run on a scratch copy of the RTL with the faulty reading built in, and failed there.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 20 20

   * - id
     - finding
     - directed case
     - RTL before
     - fix
   * - V1
     - a truncated fragment's zero fill walks stale link entries and frees other fragments' blocks
     - ``errors``, ``truncated_walk``
     - pass
     - documents only
   * - V2
     - the store's booking rule decides whether 2 KB traffic keeps pace
     - ``long``, ``store_pace``
     - pass, 46 of 48 idle cycles allowed
     - documents only; the RTL's rule stated
   * - V3
     - a zero-word fragment's error has two sources, one of them stale
     - ``errors``, ``empty_error_source``
     - pass
     - documents only
   * - V4
     - the self-test's effect on registers and ``MBIST_STATUS`` after a stopped test or a short pulse
     - ``mbist`` and ``make check-mbist-status``
     - fail: ``160 reads 00000002 after a 3-cycle mbist_en pulse, expected 00000000``
     - RTL: per-macro bits masked from the test start (bd0f2c4)

On the faulty readings the cases failed as expected::

    ERROR cycle 16869: truncated_walk: OVERFLOW increase for two blocks on bank 2 is 0, expected 1
    ERROR cycle 22044: store_pace: 229 cycles without a beat in event 000200, at most 48
    ERROR cycle 57516: store_pace: OVERFLOW increase is 11, expected 0

V2 named two readings of the store's rule. The RTL implements a third, in which a read beyond the cursor's fragment needs fewer than 40 entries holding such words. It keeps pace and cannot deadlock, so the RTL was left as it is and the specification now states its rule. The margins are thin: 46 idle cycles against 48 in the bank-bound case, and 2,064 cycles an event against the pace check's 2,066 at 2 KB.

The review's "checked and sound" list included a zero-length and a normal header of one event ending in the same cycle, which uses both reserve cycles of the latency budget. The ``latency`` run now includes it, and its figure is 14 cycles, the limit, where it was 13.

The reference model counted a payload error inside an overflow fragment, which the interface says is neither counted nor reported, and was corrected. The review also asked for a bound assertion in bank port 2 and for the V1 case in the ownership model. Neither was added: the sign-off forbids the bench from reaching inside the design, and the ownership model leaves out payload errors, which *Entry and block ownership protocol* now says.

The whole bench and coverage passed after the change (``signoff run --only lock,design,bench,coverage``, commit c5aaafe): lines 98.2%, branches 98.0%. Mutants were not run here.
