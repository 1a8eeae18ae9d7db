ECO revision at 806 ps, release 1.1
===================================

Release 1.1 runs the ECO rounds of ``runs/eco-806.rst`` on its own frozen
base, run route-4 (``runs/route-pass4.rst``), by ``make eco-finish`` at
commit 0c2b7cb, with round 2 run again at commit 0e67afc and, with the
same cells and wires, at commit ae1d8e3 (see "Via resistance in round 2's
database" below). The rounds'
scripts choose every move, so the moves differ from 1.0's. The clock
tree, the pins, the floorplan and the macros stay as route-4 left them.

Starting point
--------------

Extracted and timed at 806 ps, route-4 missed setup at 667 endpoints,
worst -26.8 ps, TNS -6,035 ps, with hold at FF +6.2 ps::

    -26.8 ps  u_probe.bucket_way[1].raw_word_20[13]_reg/QN -> u_probe.bucket_way[1].held_entries[65]_reg/D
    -26.6 ps  u_source_walker.level[5].word[5]_reg/QN -> u_source_walker.level[6].read_best[6]_reg/D
    -26.6 ps  u_source_walker.level[2].word[16]_reg/QN -> u_ram_s3.macro.u_macro/addr_in[7]
    -25.9 ps  u_ram_g4.macro.u_macro/rd_out[1] -> u_group_walker.level[4].word[7]_reg/D

These are the same four path groups as in 1.0.

Round 1, Vt swaps
-----------------

Round 1 swapped 3,594 cells to SLVT in four passes and undid 34 for hold,
which left two endpoints on the S3 address path::

    pass 1: 3564 swapped, 34 undone for hold, setup SS -10.4 ps (TNS -14.1 ps), hold FF 5.0 ps
    pass 4: 0 swapped, 0 undone for hold, setup SS -10.4 ps (TNS -14.1 ps), hold FF 5.0 ps
    -10.4 ps  u_source_walker.level[2].word[16]_reg/QN -> u_ram_s3.macro.u_macro/addr_in[7]
     -3.7 ps  u_source_walker.level[2].word[16]_reg/QN -> u_ram_s3.macro.u_macro/addr_in[6]

Round 2, sizing, pin swaps and buffer removal
---------------------------------------------

The first run of round 2 stopped before routing::

    held_nets: clock net clknet_2_3__leaf_u_group_walker.level\[2\].node_clock has a wire over a resized cell

A resized cell's M1 and M2 nets are routed again, and ``held_nets.py``
refuses a clock wire over such a cell, because the clock wire would have
to move too. In 1.0 no chosen cell sat under one. Route-4's tree puts its
leaf wires elsewhere, and one of the four cells that the round chose lay
under a leaf net's M1 or M2 wire. Commit 0e67afc lists a box around every
clock wire on M1 and M2 of the previous round's DEF
(``held_nets.py clock-boxes``), and round 2 no longer moves or resizes a
cell within 2 um across, or a row above or below, one of those boxes,
since legalizing a larger cell can shift it that far. That leaves 55,390
instances alone, fill and taps included, and the round still met the
period::

    step 1: rebuffer15557 unbuffer at u_ram_s3.macro.u_macro/addr_in[7], -10.4 -> 1.8 ps
    step 2: _37967_ resize NOR3x2_ASAP7_75t_SL at u_ram_s3.macro.u_macro/addr_in[7], 1.8 -> 3.7 ps
    step 9: _47090_ resize AO21x2_ASAP7_75t_R at u_readback.bucket_data[22]_reg/D, 10.3 -> 80.8 ps
    after repair: setup SS 5.0 ps (TNS 0.0 ps), hold FF 5.0 ps
    3 cells resized, 4 buffers removed, 23 nets routed again

The held clock wires were grown by their rule's extra spacing in the
router's copy of the DEF, so that new wires keep the non-default rule's
spacing from them. Routing took three passes to clear the corner-spacing
markers that the base lacks::

    41112 nets held as special nets, 93 of them grown to their rule's spacing, 31 nets left to the router, 8 of them for a wire over a resized cell
    4 markers that the base does not have, 6 nets to route again
    1 markers that the base does not have, 2 nets to route again
    0 markers that the base does not have, 0 nets to route again

The clock spacing check then measured the 36 nets that went to the router
against every clock wire on their layers::

    M2      0.018        0.036       865   32977       13       0
    M3      0.018        0.036       845   24140       21       0
    M4      0.024        0.048       282    5117       14       0
    ok   48 pairs measured within each layer's largest spacing, 0 below their required spacing

Results
-------

======================================= ================ ================
figure                                  round 1          round 2
======================================= ================ ================
setup WNS at SS, 806 ps, round report   -10.4 ps         +0.7 ps
hold WNS at FF, round report            +5.0 ps          +5.0 ps
cells added against the previous round  0                0
cells removed                           0                4
cells moved                             0                1
cells changed in master                 3,560            3 (3,563 from
                                                         the base)
added plus moved, bound of 3%           0 of 1,179       1 of 1,179
clock nets changed from the base        0 of 910         0 of 910
SLVT share of cells                     19.14%           19.13%
equivalence to the frozen netlist       pass             pass
frozen check                            pass             pass
rerouted wires below clock spacing      none routed      0 in 48 pairs
layer and via R and C against the base  equal            equal
round time at 4 threads                 143 s            173 s, routing
                                                         753 s at 8
======================================= ================ ================

The counts come from ``checks/eco_changes.py`` on each round's DEF
against the previous round and the frozen base, the equivalence and
frozen rows from sign-off's ``equiv`` and ``frozen`` checks, and the R and
C row from ``checks/tech_rc.tcl``, each run on each round by ``make
eco-rounds``. The round-2 figures are those of the run at commit ae1d8e3;
the run at commit 0e67afc wrote the same DEF and netlist, byte for byte,
and its report read +5.5 ps of setup and +4.7 ps of hold without via
resistance.

Sign-off
--------

The full sign-off run of the ECO revision on round 2, with the files of
commit 0e67afc, ``-D variant=eco`` and ``--record``, gave::

    SIGNOFF PASS farad_mle-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================== ==========================================
figure                             sign-off
================================== ==========================================
setup WNS, both modes, all corners +0.7 ps (SS, ``u_ram_s3`` ``addr_in[7]``)
hold WNS, both modes, all corners  +5.0 ps (FF)
clock-pin slew at TT, registers    23.9 ps, 0 of 5,990 pins over 60
port registers off the mean, SS    34.8 ps (at most 40.3)
data slew, capacitance             no pin over the limits
static IR drop                     1.42% VDD, 1.42% VSS (estimate)
power in the workload              101.0 mW at TT (estimate)
frozen and equivalence             0 changes, all registers and outputs equal
================================== ==========================================

A second full run with ``--release`` at commit fb9644f, after the figures
were recorded, gave::

    SIGNOFF PASS farad_mle-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst setup path is the S3 address path that the round mended. The
round's own report reads +0.7 ps on it at commit ae1d8e3, as sign-off
does. The project's own checks pass on the database of that commit
(``make checks`` with the ECO inputs): scan shift through all 16 chains,
the reset simulation on the netlist, SLVT share 19.13%, port registers at
SS, TT and FF (mean ``core_clk`` arrival 367.9 ps at SS, port registers
within 34.8 ps of it), clock pins at TT of 23.9 ps on registers, 42.2 ps
on clock gates and 27.2 ps on macros, no cell without a load, and the six
Liberty views with VDD and VSS as pg_pins.

Via resistance in round 2's database
------------------------------------

On the database of commit 0e67afc the own clock-slew check read the worst
register clock pin as 20.5 ps, where sign-off read 23.9 ps, and the own
checks read the gate and macro pins 3 and 2 ps below the base's, on a
clock tree that the round had not changed. At one register the driver's
output slew was the same and the wire delay was not::

    base   15.90   6.04  318.66 ^ u_probe.overflow_bank[0].held_entries[13]_reg/CLK
    ECO    15.77   3.26  308.47 ^ u_probe.overflow_bank[0].held_entries[13]_reg/CLK

The net's wires are the same in both DEFs and its total capacitance in
both SPEFs is 3.30 fF, but the ECO SPEF has 37 resistors on it against 50
in the base's, 617 ohm in all against 1,600: the 17.2 ohm vias are
missing. The databases' technologies differ::

    base   V1 CUT R=17.2   M2 ROUTING R=0.8321598021010015 ...
    ECO    V1 CUT R=0.0    M2 ROUTING R=0.0 ...

Round 2 builds its database from the joined DEF (``flow/eco/load.tcl``),
and a database read from the LEF and a DEF has no layer or via
resistance. The base's stages set them from the platform's figures,
extraction reads the via resistance from the database, and sign-off sets
its own cut resistance before it extracts. So sign-off's figures were
right, and everything that the flow extracted from round 2's database was
not: round 2's own timing report (+5.5 ps against sign-off's +0.7), the
ECO revision's hand-off SPEF and its Liberty views, and the own clock
checks. Round 2's repair itself read round 1's SPEF, which has the via
resistance. Release 1.0's round 2 used the same script, and its report
read 5.5 ps above its sign-off as well (``runs/eco-806.rst``).

Commit ae1d8e3 sources the platform's RC figures and the PDN stage's M8
and M9 values in ``load.tcl``, as the base's stages do, and adds
``checks/tech_rc.tcl``, which compares every layer's resistance and
capacitance with the frozen base's. Each ECO round now runs it, and
``make eco-test`` sees it fail on the floorplan's database::

    floorplan: 20 layers compared (8 vias with resistance in the reference), 17 differ

Round 2's database of commit 0e67afc failed it in the same way. Round 2
then ran again: the same DEF and netlist, byte for byte, 0 differing
layers, and these figures:

======================================= ================ ================
figure                                  commit 0e67afc   commit ae1d8e3
======================================= ================ ================
round 2 report, setup at SS             +5.5 ps          +0.7 ps
round 2 report, hold at FF              +4.7 ps          +5.0 ps
own clock pins at TT, registers         20.5 ps          23.9 ps
own clock pins at TT, gates             39.3 ps          42.2 ps
own clock pins at TT, macros            25.4 ps          27.2 ps
own mean ``core_clk`` arrival at SS     360.3 ps         367.9 ps
own port registers off the mean at SS   31.2 ps          34.8 ps
``func`` view at SS, clock to output    503.0 ps         514.8 ps
``func`` view at FF, clock to output    301.0 ps         312.7 ps
======================================= ================ ================

Clock to output is the first entry of the rising table from ``clk`` to
``rsp_valid`` in the hand-off Liberty view. The new figures agree with sign-off's (23.9 ps, a mean of 367.9 ps and
34.8 ps), and the ECO views' clock-to-output now equals the base's to
within 0.01 ps on that output. The views of commit 0e67afc showed the
chip an output about 12 ps earlier than it comes, and their SDC chose the
port budgets' reference register from a mean arrival 7.6 ps below
sign-off's (``u_readback.readback_word[77]_reg`` for ``core_clk``, now
``u_table_port.u_core_cmd.stage_word[193]_reg``).

Not checked
-----------

- Release 1.0's ECO views were not extracted again, so their error was
  not measured.

- The exclusion around clock wires is wider than needed. It was not
  narrowed, since round 2 met the period with it.
- The grown clock wires keep new wires more than the rule's spacing away
  on M4 to M7, where a grown wire passes the LEF's wide-metal width and
  takes the wide spacing. The cost in routing room was not measured.
