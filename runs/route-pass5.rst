Fifth back-end pass
===================

Run route-5 is the base of release 1.2. It keeps the frozen RTL of commit
92b6c97, the floorplan, the macro placement and the power grid of route-4,
and adds the spare-cell stage between the power grid and placement. It was
built from an empty build folder by ``make handoff`` with the flow of
commit 49ab5b7 up to the post-route round. Its one remaining setup miss
was mended by the Vt stage of commit 9977119, which reads the post-route
database, and the finish, GDS and hand-off stages ran at commit 026c498.

Spare plan and stage
--------------------

``flow/spares.tcl`` read the power grid's database and wrote the plan
``build/flow/2_3_spares.csv`` with the database (68 s)::

    42 spare groups of 18 cells, 756 cells, pitch 25 um, reach 22 um
      grid 32, channel mouths 4, misses filled 6
      farthest row sample 21.4 um from a group

The six filled groups sit in the strips that the grid misses: three in
the column between W1 and the hash area (x = 198.7 um), one under W0 at
the probe logic, one at the mouth of the GR|W1 channel and one at the
mouth of the G4|G5 channel. The stage samples every fourth row. The
census, which measures every row, puts each kind within 22.2 um of every
free row point, and within 61.3 um when the pin channels' rows are
counted too (at the far end of a north channel).

Placement's ``check_setup`` listed the 42 spare flop clocks as unclocked
and went on::

    Warning: There are 42 unclocked register/latch pins.
      spare_g00_flop/CLK
      ...
    [INFO FLW-0021] 5974 flops swapped to scan flops, 16 synchronizer stages kept

The floorplan check at placement gave
``ok scan flops 6012 scan flops and clock gates on scan_en, 42 spare flops
off the chains``, the stitcher built the same 16 chains as route-4 (375 or
376 flops, and 339 on ``ctl_clk``), and the tree stage removed 9 of its
own delay buffers and no spare.

Early proof
-----------

Before the layout went on, sign-off's logic checks ran on the placed
database of CI's flow, with the spares in its netlist
(``-D odb=build/flow/3_place.odb --only equiv,rtl,structure,crossings,gatesim``)::

    PASS  equiv        6 of 6 items passed, 48 s
    PASS  crossings    10 of 10 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  gatesim      22 of 22 items passed, 524 s
    FAIL  structure    3 of 6 items passed, 34 s
            fail constant_output: 16 constant outputs ... scan_out[0], ...
            fail unread_input: 16 unread inputs ... scan_in[0], ...
            fail undriven: 5974 undriven nets and pins ... group_1[0]_reg.SI, ...

The three structure items are the chains, which are stitched after
placement. On the stitched database (``4_1_scan.odb``) the same checks
gave ``PASS structure 6 of 6`` and ``PASS equiv 6 of 6``, so the tied
spare gates and the spare flops need no ``[[allow]]`` entry. The early
run of CI on the placed database passed lock, placement, exceptions,
constrained (19 of 19) and sdc (21 of 21).

Scripts seen to fail
--------------------

Each flow script and own check that takes flops by master or buffers
without load passes over ``spare_*`` by name. Each was run once on a copy
of a route-5 database in which one spare was renamed out of ``spare_*``
(``renamed_g03_*``), or a cell of the same kind was added:

========================== ============================================================
script                     what it printed on the bad database
========================== ============================================================
``flow/place.tcl``         ``[ERROR FLW-0030] check_setup is not clean: renamed_g03_flop/CLK``
``flow/scan_stitch.tcl``   ``[ERROR FLW-0050] scan flop renamed_g03_flop is clocked from ''``
``flow/check_floorplan``   ``FAIL scan flops not scan or not enabled: renamed_g03_flop``
``remove_loadless``        removed a renamed spare buffer and an added loadless BUFx2,
                           kept all 755 spares; the proc before the spares stopped on
                           ``spare_g00_buf2`` with ODB-0362
``check-loadless``         ``renamed_g03_inv1``, ``renamed_g03_flop`` and an added
                           BUFx2 drive nothing
``check-scan``             ``scan flops on no chain: 1, for example renamed_g03_flop``
``check-clock``            ``renamed_g03_flop/CLK is reached by 0 clocks``
``check-clock-slew``       ``renamed_g03_flop/CLK registers no clock reaches it``
========================== ============================================================

``remove_loadless`` was taken from ``flow/cts.tcl`` at run time and run on
the scan database, since the stage itself takes half an hour. Before these
changes, the loadless check failed 672 spares, the scan check 42 spare
flops and the clock check the first spare clock, on the same databases.
The clock-slew check did not fail before: it counted the 42 tied clocks as
registers at 0 ps, and would have passed a non-spare register whose clock
no clock reaches. It now fails such a pin. On release 1.1 the amended
checks give the figures of the old ones.

``make check-spares-test`` fails the census on 15 bad copies of the spare
database and passes the good one and a used spare that is only rewired.

Stages
------

Route-5 against route-4, at 840 ps, from each stage's own report. Setup
is at SS and hold at FF, with extracted parasitics from detailed routing
on. Cells and areas are without taps and fill, and the route-5 figures
include the 756 spares (90 um2).

===================== =================== =================== =================== ===================
stage                 route-4 setup/hold  route-5 setup/hold  route-4 cells       route-5 cells
===================== =================== =================== =================== ===================
placement             -7.5 / n/a          -4.9 / n/a          33,656, 5,096 um2   34,429, 5,188 um2
clock tree            -28.4 / +8.8        -1.1 / +8.7         38,408, 5,557 um2   39,034, 5,637 um2
global route          -4.4 / +9.2         +1.2 / +7.8         39,043, 5,656 um2   39,793, 5,746 um2
detailed route        -15.4 / -2.6        +6.7 / -1.8         39,043              39,793
post-route round      +7.2 / +6.2         -4.1 / +6.8         39,328, 5,676 um2   40,143, 5,772 um2
Vt stage              (removed in 1.1)    +9.9 / +6.8         39,328              40,143
final                 +7.2 / +6.2         +9.9 / +6.8         39,328, 5,676 um2   40,143, 5,772 um2
===================== =================== =================== =================== ===================

Starting utilization is 52.0% in both, measured on the synthesized cells
before the spare stage. Final utilization is 55.2% for route-4 and 55.4%
for route-5, or 55.2% without the spares. The SLVT share is 10.3% of
cells (10.5% without the spares), against 10.1%. Global route had no
overflow and detailed route left 0 violations.

The register clock pins read worse after routing than in route-4: 41.3
ps worst at TT on the post-route extraction, against 26.6 ps, within the
60 ps limit. The cause was not traced.

Stage times at 8 threads: spares 68 s, placement 510 s, clock tree 2,011 s,
global route 1,159 s, detailed route 4,067 s (22.6 GB), post-route round
3,683 s (24.5 GB), Vt stage 108 s.

The Vt stage
------------

The post-route round repaired on its first extraction and routed every
signal net again. Its second extraction, which only checks, left one
endpoint short::

    round 1, extracted: setup SS 6.7 ps, hold FF -15.0 ps (with margins), slew misses 0, capacitance misses 0
    round 1, repair: 354 cells new or resized, 686 nets changed, every signal net routed again
    round 2, extracted: setup SS -4.1 ps, hold FF 6.8 ps (with margins), slew misses 0, capacitance misses 0

    -4.1  u_probe.u_label_delay_24.stage[41]_reg/QN -> u_probe.overflow_entry[10]_reg/D

The path has three hold buffers in series ahead of the capture flop, and
an INVx1 with 185 ps of slew at its output. Another post-route round
routes the whole block again (an hour) and can move the miss elsewhere.
The Vt stage of release 1.0 swaps cells to SLVT without moving a wire, so
it came back::

    before: setup SS -4.1 ps, hold FF 6.8 ps
    pass 1: 9 swapped, 0 undone for hold, setup SS 9.9 ps, hold FF 6.8 ps
    pass 2: 0 swapped, 0 undone for hold, setup SS 9.9 ps, hold FF 6.8 ps

It swapped the path's nine cells, the two flops and the three hold
buffers among them. No hold check at FF came within its 5 ps margin.

Released hashes
---------------

SHA-256 of the base revision of release 1.2, from this build::

    e9ec21b7cbd1e3d633763809aea8d9ed17aaf5b4ff2d2c1494f78f46b8c7b899  6_final.def
    99b77b69c9211ba2c53fe8c1a8ee65e24612381afb18645c2337b2c19bd24d43  6_final.v

Sign-off
--------

``signoff run signoff/farad_mle.toml -j 6 --record`` on route-5's final
database gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           drop/VDD 1.3793 % (at most 2), drop/VSS 1.3803 %
    PASS  mutants      28 of 30 caught, control 19 of 20
    figures: ... cell_area_um2=5771.7 ... power_mw=97.965 period_ns=0.84 setup_slack_ns=0.009922 hold_slack_ns=0.006838 ...
    SIGNOFF PASS farad_mle-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same command with ``--release`` (and its own ``--out``) then gave
``SIGNOFF PASS farad_mle-base: 29 passed``, with ``PASS lock 2 of 2`` and
``PASS record 21 of 21``.

The own checks all passed on it: the census (42 groups, 756 spares as
planned, each kind within 22.2 um), scan shift (16 chains, 42 spare flops
outside them), reset, SLVT share 10.35%, starting utilization 52.00%,
port registers (27.2 ps off the mean at SS for the response registers,
limit 42), clock-pin slew (41.3 ps registers, 43.1 ps gates, 27.3 ps
macros), loadless (0, 672 spares with open outputs left out) and the
Liberty views.

ECO rounds
----------

The ECO rounds on route-5 ran by make from the same build. Round 1 left
one endpoint at -4.8 ps at SS with hold at +5.0 ps. Round 2 met 806 ps by
four pin swaps, one buffer removal and one resize, but its routing of the
changed nets did not end::

    new marker: Corner Spacing between _05601_ and _09342_
    1 markers that the base does not have, 2 nets to route again
    new marker: Corner Spacing between _05601_ and source_addr\[20\]
    round 2: routing markers remain after 8 passes

Each pass moved the marker from one neighbour of ``_05601_`` to the
other. The ECO revision of 1.2 is therefore not built, and its record
``runs/eco-806-route5.rst`` is not written.

Not checked
-----------

- The ECO revision of 1.2, its sign-off runs and own checks, and the
  fresh-clone rebuild of release 1.2.
- The cause of the higher register clock-pin slew after routing.
