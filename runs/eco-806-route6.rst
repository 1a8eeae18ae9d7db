ECO revision at 806 ps, release 1.2
===================================

Release 1.2 runs the ECO rounds of ``runs/eco-806-route4.rst`` on its own
frozen base, run route-6 (``runs/route-pass6.rst``), by ``make handoff``
at commit 87ddec2. The rounds' scripts choose every move, so the moves
differ from 1.1's. The clock tree, the pins, the floorplan, the macros and
the 42 spare groups stay as route-6 left them. The rounds ran twice: the
first revision failed sign-off's hold check at SS, and the second is the
released one (below).

Starting point
--------------

Extracted and timed at 806 ps, route-6 missed setup at 816 endpoints,
worst -27.9 ps, TNS -7,354 ps, with hold at FF +6.6 ps::

    -27.9 ps  u_probe.u_label_delay_21.stage[40]_reg/QN -> u_probe.u_bucket_delay.stage[17]_reg/D
    -25.6 ps  u_probe.bucket_way[1].raw_word_20[25]_reg/QN -> u_probe.bucket_way[1].held_entries[67]_reg/D
    -23.7 ps  u_source_walker.level[1].word[16]_reg/QN -> u_ram_s2.macro.u_macro/addr_in[7]

Round 1, Vt swaps
-----------------

In the released run round 1 swapped 4,158 cells to SLVT in five passes
and undid 64 for hold at SS or FF, which left one endpoint on the S2
address path::

    before: setup SS -27.9 ps (TNS -7353.6 ps), hold FF 6.6 ps, hold SS 10.7 ps
    pass 1: 4152 swapped, 64 undone for hold, setup SS -10.1 ps (TNS -17.6 ps), hold FF 5.0 ps, hold SS 6.8 ps
    pass 5: 0 swapped, 0 undone for hold, setup SS -7.5 ps (TNS -7.5 ps), hold FF 5.0 ps, hold SS 6.8 ps
    -7.5 ps  u_source_walker.level[1].word[16]_reg/QN -> u_ram_s2.macro.u_macro/addr_in[7]

Round 2, sizing, pin swaps and buffer removal
---------------------------------------------

Round 2 removed four buffers on that path and then sized and swapped
pins on the paths next in line::

    step 1: rebuffer11860 unbuffer at u_ram_s2.macro.u_macro/addr_in[7], -7.5 -> -1.5 ps
    step 2: rebuffer11674 unbuffer at u_ram_s2.macro.u_macro/addr_in[7], -1.5 -> 3.8 ps
    step 4: rebuffer11312 unbuffer at u_ram_s2.macro.u_macro/addr_in[7], 3.8 -> 7.3 ps
    step 5: place7648 unbuffer at u_ram_s2.macro.u_macro/addr_in[7], 7.3 -> 13.3 ps
    step 6: _30330_ resize XNOR2x1_ASAP7_75t_R at u_group_walker.first_word[10]_reg/D, 10.3 -> 22.1 ps
    after repair: setup SS 1.0 ps (TNS 0.0 ps), hold FF 5.0 ps
    4 cells resized, 4 buffers removed, 22 nets routed again

Routing of the changed nets took two passes to clear the corner-spacing
markers that the base lacks, with the held clock wires grown by their
rule's extra spacing::

    41569 nets held as special nets, 92 of them grown to their rule's spacing, 30 nets left to the router, 8 of them for a wire over a resized cell
    3 markers that the base does not have, 6 nets to route again
    0 markers that the base does not have, 0 nets to route again
    round 2: routed clean against the base's markers in 2 passes

The clock spacing check measured the 33 nets that went to the router
against every clock wire on their layers::

    M3      0.018        0.036       430   24379        9       0
    ok   9 pairs measured within each layer's largest spacing, 0 below their required spacing

Results
-------

======================================= ================ ================
figure                                  round 1          round 2
======================================= ================ ================
setup WNS at SS, 806 ps, round report   -7.5 ps          +0.5 ps
hold WNS at FF, round report            +5.0 ps          +5.0 ps
hold WNS at SS, round report            +6.8 ps          +6.8 ps
cells added against the previous round  0                0
cells removed                           0                4
cells moved                             0                1
cells changed in master                 4,158            4 (4,162 from
                                                         the base)
added plus moved, bound of 3%           0 of 1,213       1 of 1,213
clock nets changed from the base        0 of 911         0 of 911
SLVT share of cells                     19.91%           19.91%
equivalence to the frozen netlist       pass             pass
frozen check                            pass             pass
rerouted wires below clock spacing      none routed      0 in 9 pairs
layer and via R and C against the base  equal            equal
round time                              78 s at 4        113 s at 4,
                                        threads          routing 221 s
                                                         at 8
======================================= ================ ================

The counts come from ``checks/eco_changes.py`` on each round's DEF
against the previous round and the frozen base, the equivalence and
frozen rows from sign-off's ``equiv`` and ``frozen`` checks, and the R and
C row from ``checks/tech_rc.tcl``, each run on each round by ``make
eco-rounds``. No spare cell was moved, resized or rewired.

Sign-off
--------

The first full sign-off run of the revision, with ``--record``, failed
hold at SS on three scan paths, each from a flop that round 1 had swapped
to SLVT::

    FAIL  slack        34 of 36 items passed
        fail hold/func/SS: -0.001587 ns (at least 0), u_source_walker.level[3].word[44]_reg/QN to u_readback.north[1].held_word[12]_reg/SI; 3 of 11902 endpoints miss, by 0.002579 ns in all
        fail hold/shift/SS: -0.001587 ns (at least 0), ...

The rounds checked hold at FF alone. At SS the tree's delays, and with
them the skew that clock reconvergence pessimism leaves, are larger, and
the faster SLVT flop drove the next flop's scan input directly. We
stopped that run before it wrote any figure. Commit 3d4f3cf makes round 1
undo a swap that takes hold below its 5 ps margin at SS or FF, makes round
2 stop on a hold miss at either, and adds hold at SS to each round's timing
report. Round 1 then undid 64 swaps in place of 58, with the same setup
figures, and round 2 made the same moves.

``signoff run signoff/farad_mle.toml -D variant=eco -j 5 --record`` on the
released round 2 gave::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           drop/VDD 1.4221 % (at most 2), drop/VSS 1.4229 %
    PASS  mutants      28 of 30 caught, control 19 of 20
    figures: ... cell_area_um2=5788.4 ... power_mw=101.09 period_ns=0.806 setup_slack_ns=0.00048 hold_slack_ns=0.00503 ...
    SIGNOFF PASS farad_mle-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================== ==========================================
figure                             sign-off
================================== ==========================================
setup WNS, both modes, all corners +0.48 ps (SS, ``result_address[7]``)
hold WNS, both modes, all corners  +5.0 ps
clock-pin slew at TT, registers    42.7 ps, 0 of 5,996 pins over 60
port registers off the mean, SS    37.8 ps (at most 40.3)
static IR drop                     1.42% VDD, 1.42% VSS (estimate)
power in the workload              101.1 mW at TT (estimate)
================================== ==========================================

The project's own checks passed on the same database (``make checks``
with the ECO inputs): scan shift through all 16 chains, the reset
simulation on the netlist, SLVT share 19.91%, port registers at SS, TT
and FF, clock pins at TT of 42.7 ps on registers, 40.5 ps on clock gates
and 26.3 ps on macros, no cell without a load, the six Liberty views with
their supplies and their derated timing, and the spare census (42 groups,
756 spares as planned).

The same command with ``--release`` and its own ``--out``, at commit
f33cc56 with the bench's new ``error_interrupt`` test, gave::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS farad_mle-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Released hashes
---------------

SHA-256 of the ECO revision of release 1.2, from this build::

    9bc1640f40c39825dae95ffb6eb6426c7ea1c70fbc86c21ad7232520584b2c76  6_final.def
    03493e4da178142b5d3d20e7034128db2810381553a1c8fa6844b7a755acc3c2  6_final.v

A fresh clone of commit 3d4f3cf with an empty build folder rebuilt the
ECO revision by ``make handoff`` at 8 threads with the same two hashes.

Not checked
-----------

- The setup margin is +0.48 ps. The round's own report reads +0.5 ps on
  another endpoint of the same walker, so the two agree within 0.1 ps.
