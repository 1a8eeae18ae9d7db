Sixth back-end pass
===================

Run route-6 is the base of release 1.2. Its RTL is that of commit 862e085,
which changed how the error flag's rises reach IRQ_STATUS, so the netlist
was synthesized again and every stage ran from an empty build folder by
``make finish gds`` at commit 862e085. Floorplan, macro placement, power
grid, spare plan and flow settings are those of route-5.

Cause and fix
-------------

The control side set IRQ_STATUS bit 0 at a rise of the synchronized error
flag. A snapshot with clear drops the flag for one core cycle, or not at
all when an error is answered in the clear's own cycle, so with double-bit
errors going on across the clear the control side never saw another rise,
and no later error interrupted until software cleared the flag once more.
A flag that was up through a control reset had the same effect.

The core now raises an error notice at each rise of the flag, an error in
the cycle of a clear counting as one, and holds it until the control
side's synchronized copy of it comes back. Bit 0 is set at the rise of
the notice on the control side. A rise while a notice is up waits and
raises the next one. A four-phase notice was chosen over a toggle
because a core reset that clears a toggle would look like a rise, and two
rises one cycle apart would cancel. The cost is two core flops and two
synchronizers (four flops off the scan chains).

The existing bench passed on the new RTL before the layout started (15 of
15 runs, 92 s).

Early proof
-----------

Sign-off's logic checks on the stitched database
(``-D odb=build/flow/4_1_scan.odb --only equiv,rtl,structure,crossings,gatesim``)::

    PASS  structure    6 of 6 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  crossings    11 of 11 items passed, 40 s
    PASS  rtl          6 of 6 items passed, 524 s
    PASS  gatesim      22 of 22 items passed, 609 s

The crossings check counts 11 items against route-5's 10, with the two
new crossings listed in the configuration. Placement swapped 5,976 flops
to scan flops and kept 20 synchronizer stages off the chains (5,974 and
16 in route-5). The stitcher built 16 chains of 375 or 376 flops, and 339
on ``ctl_clk``.

Stages
------

Route-6 against route-5, at 840 ps, from each stage's own report. Setup is
at SS and hold at FF, with extracted parasitics from detailed routing on.
Cells include the 756 spares and leave out taps and fill.

===================== =================== =================== ============ ============
stage                 route-5 setup/hold  route-6 setup/hold  route-5      route-6
                                                              cells        cells
===================== =================== =================== ============ ============
synthesis             n/a                 n/a                 29,831       29,994
placement             -4.9 / n/a          -9.4 / n/a          34,429       34,604
clock tree            -1.1 / +8.7         +2.6 / +2.7         39,034       39,504
global route          +1.2 / +7.8         -13.0 / +10.0       39,793       40,227
detailed route        +6.7 / -1.8         +0.2 / -2.5         39,793       40,227
post-route round      -4.1 / +6.8         +3.7 / +7.7         40,143       40,454
Vt stage              +9.9 / +6.8         +6.1 / +6.6         40,143       40,454
final                 +9.9 / +6.8         +6.1 / +6.6         40,143       40,454
===================== =================== =================== ============ ============

The post-route round repaired once and routed every signal net again::

    round 1, extracted: setup SS 0.2 ps, hold FF -16.5 ps (with margins), slew misses 2, capacitance misses 0
    round 1, repair: 239 cells new or resized, 443 nets changed, every signal net routed again
    round 2, extracted: setup SS 3.7 ps, hold FF 7.7 ps (with margins), slew misses 0, capacitance misses 0

The Vt stage then swapped 32 cells on the probe's label-delay and bucket
paths to SLVT in one pass, for setup +6.1 ps and hold +6.6 ps. The stage
report of ``5_3_vt.odb`` first read +1.0 / +5.9, because
``flow/report.tcl`` estimated parasitics from placement for that stage and
extracted them for the others. With the stage added to the extracted ones
(commit b4843e5) it reads +6.1 / +6.6, as the stage itself does.

Global route had no overflow, and detailed route left 0 violations.
Final utilization is 55.4% (55.2% without the spares) and the SLVT share
is 9.6% of cells. The register clock pins read 45.1 ps worst at TT at the
clock tree stage, on placement estimates, and 42.7 ps on the final
extraction, against 41.3 ps in route-5 and 26.6 ps in route-4. The rise
over route-4 is therefore there before routing, in the tree itself. Its
cause in the tree was not traced.

Stage times at 8 threads on this machine: synthesis 37 s, placement 219 s,
clock tree 786 s, global route 485 s, detailed route 1,850 s (22.4 GB),
post-route round 1,860 s (24.8 GB), Vt stage 39 s, in all about 90
minutes. Route-5 took about 3.2 hours on another machine of the same kind
with the same thread count.

Released hashes
---------------

SHA-256 of the base revision of release 1.2, from this build::

    1b5fd036fe843e1ff0500bb25377fc3a0c98342241c9e1bf64c9e4a4ca4474a7  6_final.def
    480cdec41081b67198a967e68f239a4942359d32aa00a0f3685a8f69dc6f577d  6_final.v

A fresh clone of commit 3d4f3cf with an empty build folder rebuilt the
base by ``make handoff`` at 8 threads with the same two hashes.

Sign-off
--------

``signoff run signoff/farad_mle.toml -j 4 --record`` on route-6's final
database, at commit 87ddec2 with the files of this build, gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    11 of 11 items passed
    PASS  ir           drop/VDD 1.3806 % (at most 2), drop/VSS 1.3814 %
    PASS  coverage     lines 488 of 488, branches 174 of 174
    PASS  mutants      28 of 30 caught, control 19 of 20
    figures: ... synth_cells=29975 ... cell_area_um2=5788.6 ... power_mw=98.12 period_ns=0.84 setup_slack_ns=0.00609 hold_slack_ns=0.006583 ...
    SIGNOFF PASS farad_mle-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 28 minutes, mutants being the longest check. The bench was
that of commit 862e085 (15 of 15 items), since the test of the new
interrupt rule had not landed yet.

The same command with ``--release`` and its own ``--out``, at commit
f33cc56 with the bench's new ``error_interrupt`` test, gave::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     lines 488 of 488, branches 174 of 174
    PASS  mutants      29 of 30 caught, control 19 of 20
    PASS  record       21 of 21 items passed
    SIGNOFF PASS farad_mle-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw set aside two mutants by rule and drew others, so its
count differs from the record run's 28 of 30.
