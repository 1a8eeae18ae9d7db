Design review
=============

The architecture was reviewed against the requirements before any design
work, and a second reading of the plan later added four cases. The plan for
late changes (spare cells in release 1.2, a metal-only change in 1.3) had a
review of its own. Each row
gives the failing case in short, its severity, the fix now in the
specification and RTL, and the testbench run (``+test=NAME``) or flow run
that covers it. Runs are listed in ``runs/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A short control reset drops the request while the core still holds
       command N. Command N+1 raises the request again and takes N's
       acknowledge, so N+1 is never written. A short core reset after N's
       acknowledge makes the core run N again, which ends N+1 the same way.
     - serious
     - Busy flag set by a command and by the control reset, cleared only
       with the request, acknowledge, abort and core-active levels all low.
       A request still up after a core reset is aborted, not repeated.
     - ``ctl_reset`` and ``core_reset_handshake``: each reset alone in
       each of the four handshake phases, a second command to another word
       at once, both words read back.
   * - 2
     - With every slot idle, the token takes the slot right after the
       staging load and S0 writes one cycle after the load, on ``wd_in``
       pins timed as two cycles.
     - serious
     - Ready flag one cycle after the load, token only in a slot seen
       while ready is set, so the first write edge is three edges after the
       load. The stability rule is an assertion in ``mle_core_cmd``.
     - ``update`` (first table load with every slot idle); the assertion
       is active in every run.
   * - 3
     - The eight source read-and-correct stages are in series, so a
       placed miss there cannot be fixed with the latency reserve.
     - serious
     - The stage closes as one cycle. SLVT is allowed in the syndrome
       trees, and the syndrome register may move into the decode cycle.
     - Placed slow-corner timing of the read and decode stages at 806 ps,
       by stage, in the placement run record.
   * - 4
     - An all-ones or all-zeros word is a valid code word.
     - minor
     - Check bits 0 and 1 stored inverted, so both decode as double-bit
       errors.
     - ``ecc``: all-zeros and all-ones stored words and an unwritten
       reachable word give error and punt.
   * - 5
     - Reads of core-domain registers are acknowledged during a core
       reset.
     - minor
     - No ``ctl_ack`` for commands, read-back or snapshot registers while
       the core is in reset.
     - ``core_reset``: such a read during the reset and at once after it.
   * - 6
     - One read-back register cannot capture all 1,664 ``rd_out`` pins in
       one cycle.
     - minor
     - Registered read-back bus, one register per macro pair, carried
       east.
     - ``ecc`` read-back of every table kind; placed timing.
   * - 7
     - W0 cannot follow the north mirroring rule and keep its data pins at
       mid-height.
     - minor
     - W0 unmirrored, W1 mirrored, each way's hash next to its own address
       pins.
     - Floorplan check in CI (macro orientation).
   * - 8
     - A 12-bit label wastes four bits, and 3,000 distinct groups cannot
       be loaded into 256 result words.
     - minor
     - 8-bit labels, 44-bit entries; the table builder rejects a set that
       does not fit.
     - ``workload`` (full-size table set); builder self-check.
   * - 9
     - Back-to-back macro pairs lengthen six level-to-level steps.
     - minor
     - Those steps budgeted separately, node registers in the middle band
       below the pair.
     - Placed timing by stage.
   * - 10
     - 320 x 160 um is 50.2% utilization, not 52%, and the width is
       tight.
     - minor
     - Core sized from the first synthesis at 52%.
     - Floorplan check in CI (utilization).
   * - 11
     - Hold buffers on 1,664 write-data pins would add about 8,300 cells.
     - minor
     - Hold from the staging register to ``wd_in`` is false, proved by the
       stability assertion of finding 2.
     - The assertion in every run; cell count at placement.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - After a control reset, write B raises the request while the core
       still waits for a slot for write A. A's acknowledge ends B, which is
       never written.
     - serious
     - The core-active level crosses to the control side, and busy clears
       only when it is low too. The synchronizer flops are not reset, so
       they are valid at once after the control reset.
     - ``ctl_reset``: A held waiting for a slot, two-cycle control reset,
       B issued at the first access served, B read back.
   * - 13
     - A read-back register or an error counter is read while the core
       changes it, mixing old and new bits.
     - serious
     - Read-back and snapshot registers are held off while busy. Counters
       and the error flag cross only through the snapshot command, which
       copies them into registers that change only under a later command.
     - ``regmap`` and ``ecc``: read during busy waits; counters through
       the snapshot command.
   * - 14
     - The first cycle in which a request is accepted after ``rst_n``
       rises is not defined.
     - serious
     - A request sampled at the fourth rising edge after ``rst_n`` rises,
       or later, is accepted. The same rule holds for the control port,
       where staging and command writes also wait for busy to clear.
     - ``core_reset`` and ``ctl_reset``: an access at exactly edge 4.
   * - 15
     - A double-bit error in a source word of a lookup whose group misses
       could give miss or error, depending on the reading.
     - minor
     - The specification lists the condition under which each bank is
       read. Both walkers read for every group in 224/4, and an error in
       any word read overrides a miss.
     - ``ecc``: a double-bit error in S0 for a group in 224/4 with no
       group result, and for a group outside 224/4.

Review of the late-change plan
------------------------------

The rows below are the findings that release 1.2 covers. Finding L5 (the
planted faults of the 1.3 condition) belongs to release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The hand-off views come from ``write_timing_model``, which sets the
       SDC's derates aside and keeps the late clock-to-output of each arc,
       so a chip that times the block from them does not see the derated
       interface timing of sign-off (about 26 ps on the 515 ps clock to
       ``rsp_valid`` at SS).
     - serious
     - Measure each view against a derated report of the same path and
       bring it within 1 ps where the views can carry it, the SS view late
       and the FF view early. The integration notes say which view serves
       which check.
     - ``make check-liberty`` compares each view with the derated report,
       and failed on a view of release 1.1.
   * - L2
     - The tree stage removes every buffer that drives nothing, so it would
       delete every spare buffer or stop on a don't-touch one (ODB-0362). A
       don't-touch spare flop stops the tree builder (ODB-0370).
     - serious
     - Spare gates are don't-touch and spare flops fixed but free. The
       buffer removal passes over ``spare_*`` by name.
     - Runs route-5 and route-6 through the tree stage, with the spare
       census after it on the final databases. The old removal stopped with ODB-0362 on
       a spare buffer when run on the spare database.
   * - L3
     - A spare flop with its clock tied low stops placement's
       ``check_setup -no_clock``, the floorplan check's scan section, the
       chain stitcher and the clock and clock-slew checks.
     - serious
     - Each of them knows the spares by name and still fails on any other
       unclocked or unenabled flop.
     - Each script failed once on a database with a spare flop renamed
       out of ``spare_*`` (``runs/route-pass5.rst``), and CI passes with
       the spares in.
   * - L4
     - A metal-only change that is compared only with a rebuild of 1.2
       passes even if the rebuild has drifted from the taped-out release.
     - serious
     - The 1.2 records give the SHA-256 of both revisions' ``6_final.def``
       and ``6_final.v``. The 1.3 stage compares the rebuilt files with
       them and stops before any edit when they differ.
     - The hashes of the shipped 1.2 in ``runs/route-pass6.rst`` and
       ``runs/eco-806-route6.rst``. The 1.3 stage checks its copies of the
       files against hashes taken when it copies them, and does not yet
       compare them with these.
