ECO revision at 806 ps
======================

This is the record of release 1.0. The rounds of release 1.1 on route-4
are in ``eco-806-route4.rst``.

The ECO revision takes the frozen base, run route-3 (the database that
``doc/plan.rst`` declares at netlist freeze), from 840 ps to 806 ps. Each
round is a script under ``flow/eco/`` that ``make eco-rounds`` runs on the
database of the round before, into ``build/eco/``. The clock tree, the
pins, the floorplan and the macros stay as they were.

Starting point
--------------

Extracted and timed at 806 ps with the flow's constraints, the frozen base
missed setup at 677 endpoints, worst -24.7 ps, TNS -6,099 ps. Hold at FF
was +7.8 ps. The failing endpoints fall into four groups:

================================================ ========= ============
path                                             endpoints worst
================================================ ========= ============
probe ECC correction (raw word to held entries)  379       -24.4 ps
trie and result reads (macro data to ECC check)  217       -24.7 ps
walker node decode (node word to best match)     38        -21.9 ps
walker next address (node word to macro address) 33        -23.5 ps
other                                            10
================================================ ========= ============

The first two groups run through chains of RVT ``XNOR2x2`` and ``XOR2x2``
cells of 50 to 60 ps each. The walkers' next address is the deepest logic
in the block (about 30 cells from the node word to the macro address), and
its macros are clocked 80 ps ahead of the node registers, which the frozen
tree keeps.

Round 1, Vt swaps
-----------------

``flow/eco/round_1.tcl`` swaps to SLVT every cell on the four worst paths
of each endpoint within 10 ps of failing, registers included but clock
buffers and clock gates left alone, and undoes a swap that takes a hold
check at FF below 5 ps. ASAP7's flavours share one footprint and one pin
layout, so no cell moves and no wire changes. Six passes made 3,678 swaps
and undid 47 for hold, keeping 3,631::

    pass 1: 3570 swapped, 47 undone for hold, setup SS -18.7 ps (TNS -49.1 ps), hold FF 5.1 ps
    pass 4: 18 swapped, 0 undone for hold, setup SS -18.7 ps (TNS -21.6 ps), hold FF 5.1 ps
    pass 6: 0 swapped, 0 undone for hold, setup SS -18.7 ps (TNS -21.6 ps), hold FF 5.1 ps

Two endpoints were left, both on paths that were SLVT from end to end::

    -18.7 ps  u_source_walker.level[2].word[16]_reg/QN -> u_ram_s3.macro.u_macro/addr_in[7]
     -2.9 ps  u_group_walker.level[3].word[1]_reg/QN -> u_group_walker.level[4].read_best[6]_reg/D

Round 2, sizing, pin swaps and buffer removal
---------------------------------------------

The resizer's own moves stopped on the frozen base (RSZ-0074), since its
global-route guides do not reach every pin of some nets. Sizing alone,
where it ran, gained 3 ps. ``flow/eco/round_2.tcl`` therefore tries its
moves itself on the extracted parasitics. On the worst path of each
endpoint within 12 ps of failing, it tries every other drive of each cell,
every swap of the critical input with a like pin, and the removal of each
buffer, and keeps the move that gains most at that endpoint without losing
total negative slack. A net whose pins change keeps its extracted wire
capacitance as a lumped load. A 12 ps target leaves room for the 5 ps by
which sign-off read the S3 address path below the flow's own figure in a
first try at 5 ps. Eighteen moves were kept, among them::

    step 1: _48567_ resize XNOR2x1_ASAP7_75t_SL at u_ram_s3.macro.u_macro/addr_in[7], -18.7 -> 2.5 ps
    step 2: hold15812 unbuffer at u_group_walker.level[4].read_best[6]_reg/D, -2.9 -> 15.7 ps
    step 3: rebuffer15662 unbuffer at u_ram_s3.macro.u_macro/addr_in[7], 2.5 -> 5.1 ps
    step 4: _37923_ resize AND3x2_ASAP7_75t_SL at u_ram_s3.macro.u_macro/addr_in[7], 5.1 -> 9.3 ps
    step 6: _37972_ swap A2 A1 at u_ram_s3.macro.u_macro/addr_in[7], 9.3 -> 11.7 ps

In ASAP7 the ``XNOR2x2`` is slower than the ``XNOR2x1`` on a light load,
and eight of the twelve resizes take an ``XNOR2x2`` down to ``x1``. The
three removed buffers include two hold buffers on paths that keep more
than 15 ps of hold at FF without them.

Routing the block again, as the base's repair round does, rewired 97 of
the 905 clock nets near the new wires, and holding the clock nets alone as
special nets left a scan pin without an access point (DRT-1231). The round
therefore routes only its own nets, with every other net held as a special
net whose shapes the router avoids (``flow/eco/held_nets.py``,
``route.tcl``, ``load.tcl``, driven by ``route.sh``). The router checks
neither a held wire against the new pin shapes of a resized cell (in ASAP7
the ``XNOR2x1`` has its pins on M2) nor corner spacing to held shapes, which
a first try showed as 11 corner-spacing markers in sign-off. So every net
with an M1 or M2 wire over a resized cell is routed too, and after each
pass the router's checker (``drt::check_drc``) looks at the rerouted areas
in the round's database and in the frozen base's. The nets of every marker
that the base lacks are routed again, for at most eight passes.

The moves took 103 s and the routing 754 s, in three passes::

    41236 nets held as special nets, 67 nets left to the router, 23 of them for a wire over a resized cell
    9 markers that the base does not have, 16 nets to route again
    4 markers that the base does not have, 8 nets to route again
    0 markers that the base does not have, 0 nets to route again

All 13 markers were corner spacing on M2 or M3. The first pass's report
counts the 44 nets that the round rewired, and not the 23 that it added.

Results
-------

Each round's figures come from its make rules (``make eco-round-N``), with
the round's database extracted and timed at 806 ps with the flow's
constraints:

============================== =========== =========== ===========
figure                         frozen base round 1     round 2
============================== =========== =========== ===========
setup WNS at SS                -24.7 ps    -18.7 ps    +12.8 ps
setup TNS at SS                -6,099 ps   -21.6 ps    0
endpoints failing setup        677         2           0
hold WNS at FF                 +7.8 ps     +5.1 ps     +4.7 ps
cells added                                0           0
cells removed                              0           3
cells moved                                0           5
cells changed in master                    3,631       12
SLVT share                     10.09%      19.15%      19.15%
clock nets changed                         0 of 905    0 of 905
sign-off equiv and frozen                  pass        pass
============================== =========== =========== ===========

Against the frozen base, round 2 has 0 cells added, 3 removed, 5 moved and
3,643 changed in master, and sign-off's frozen check counts 82 nets
rerouted. The bound is 1,201 cells added or moved in a round (3% of the
base's 40,043). The five moved cells are resized cells that the legalizer
shifted by up to 0.8 um.

Sign-off
--------

The full sign-off run of the ECO revision (``-D variant=eco``, flow at
commit 61a60b6) gave SIGNOFF PASS with 29 checks passed, recorded with
``--record``. Its main figures:

=============================== ==================================
figure                          ECO revision at 806 ps
=============================== ==================================
setup at SS, func               +7.3 ps (S3 address, as above)
hold at FF                      +5.1 ps
port registers at SS            37.0 ps from the mean (limit 40.3)
clock-pin slew at TT            24.6 ps
static IR drop                  1.42% (estimate)
power at TT                     101.7 mW (estimate)
bench workload                  1 lookup per cycle, 26 cycles
frozen check                    0 added, 3 removed, 5 moved,
                                3,643 resized, 82 nets rerouted
=============================== ==================================

Sign-off reads the S3 address path about 5 ps below the flow's own timing
(+7.3 against +12.8 ps), as in the first try at a 5 ps target, where it
read +1.7 ps against +6.8 ps. The first try also failed the routing and DRC
checks on 11 corner-spacing markers, which the checker passes now catch.

Release 1.1 found the cause of the 5 ps (``runs/eco-806-route4.rst``,
"Via resistance in round 2's database"): round 2's database is built from
a DEF and had no via resistance, so the flow's extraction of it left the
vias out, while sign-off sets its own. The ECO revision's hand-off SPEF and
Liberty views of this release were extracted from that database too. They
were not extracted again, so their error in this release was not measured.
