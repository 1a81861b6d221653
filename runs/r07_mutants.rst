Mutants and the testbench
=========================

The first mutant run (``signoff run --only lock,design,bench,coverage,mutants`` at commit 4ffa589) passed the bench and coverage and caught 23 of 30 mutants drawn over all modules, against 26 needed, and 17 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 331 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors were registers without a reset whose value no output depends on, the MBIST controller's wait counter, a clock pin inverted on one pointer macro, and the ingress's tracking of a link's two fragment contexts while two directory verdicts are outstanding. The testbench was given cases that the specification supports and that reach these paths: short fragments back to back on every link while all links contend for the directory, so that a link holds two headers awaiting verdicts and one is dropped; drops in both fragment contexts before a full bank; the exact self-test length, stops and restarts and status during and after the test; a core reset while the output reads every bank. The four cases of the protocol models went into ``collide``. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - draw
     - commit 4ffa589
     - commit 1c191ae
   * - all modules (26 needed)
     - 23 of 30
     - 26 of 30
   * - control logic (14 needed)
     - 17 of 20
     - 18 of 20
   * - twelve runs in the simulator
     - 19 s
     - 34 s

Four survivors remain in the all-modules draw: ``read_valid`` of a bank port and ``compare_kind`` of the directory without reset (each is loaded before any use), ``age_now`` without reset (ages are differences from the stamp and a reset frees every entry), and ``A_CLK`` inverted on ``u_dir_ptr[0]`` (its reads are never back to back, so a zero-delay simulation cannot see it). Two control survivors cannot be reached from the ports either: a verdict always arrives within two cycles of the directory taking the header, before the next fragment's first word.
