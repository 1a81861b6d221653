Early sign-off and the technology views
=======================================

The first early sign-off (``make early``) on the scan-stitched placement at commit 306aa57 stopped before any check ran::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The layout had been made with the kit's own technology LEF, whose Metal5 to TopMetal1 generate rule is called ``viaTop1Array``. The sign-off reads the flow platform's technology LEF, which calls the same rule ``viagen56`` and sets a TopMetal1 track pitch of 2.28 µm against the kit's 3.28 µm. The three SRAM LEFs that both folders hold are identical.

The layout now reads the platform's technology and cell LEFs, the same views as the sign-off, and uses its TopMetal1 tracks (commit d5edd26). The rerun took about two minutes:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - sdc
     - error, DEF unreadable
     - pass, 30 of 30
   * - constrained
     - error
     - pass, 26 of 26
   * - exceptions
     - error
     - pass, 3 of 3
   * - placement
     - error
     - not applicable in an early run (no taps on this kit)
