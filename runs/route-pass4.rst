Fourth back-end pass
====================

Run route-4 is the base of release 1.1. It keeps the frozen RTL of commit
92b6c97, the floorplan, the macro placement and the power grid of route-3,
and changes the clock tree stage and the post-route stage. It was built
from an empty build folder by ``make gds`` with the flow of commit a69727d
(the scripts of be0106a), and its finish and GDS stages were run again at
commit 0c2b7cb, which removed the Vt stage. Synthesis gave route-3's
netlist byte for byte (SHA-256 821a1938).

Release 1.0 rebuilt
-------------------

The released flow (commit 133b2a8) was run again from an empty build
folder by ``make finish``. Its ``6_final.def`` is byte-identical to
route-3's (SHA-256 4fe8d336), so the checks below were seen to fail on the
released database. Stage times at 8 threads: clock tree 413 s, global
route 500 s, detailed route 1,753 s (22.1 GB), post-route round 1,873 s
(24.5 GB).

Clock pins and loadless cells
-----------------------------

``make check-clock-slew`` on that database, with the extracted SPEF of the
6_final report::

    registers     5990 pins, worst   24.6 ps at u_readback.bucket_data[154]_reg/CLK, 0 over 60 ps
    clock gates     38 pins, worst  106.3 ps at u_readback.u_bucket_gate.u_icg/CLK, 5 over 60 ps
    macros          19 pins, worst   27.2 ps at u_ram_s4.macro.u_macro/clk, 0 over 60 ps
    u_readback.u_bucket_gate.u_icg/CLK   clock gates  106.3 ps   5 loads, 191.8 um box, from clkbuf_leaf_4_clk
    u_readback.south[0].u_gate.u_icg/CLK clock gates  103.8 ps  14 loads, 166.4 um box, from clkbuf_1_0_0_clk
    FAIL

Every pin over the limit is a clock gate whose input the branch balance
had moved up the tree. Four hang on ``clkbuf_1_0_0_clk``, a trunk net of
14 loads over 166 um, and one on a leaf net of 191 um.

``make check-loadless`` fails on 562 cells: 556 dummy loads that the tree
builder hangs on its leaves (``clkload*``), and the six buffers named in
the README. The balance's moves leave the six: a gate or macro buffer that
is moved one level up leaves its old driver with no load when it was the
only one (``delaybuf_*_core_clk`` from the tree builder, ``clkbuf_leaf_7_clk``),
and a macro branch delayed in one round and moved up in the next leaves its
own delay buffer.

The tree stage is being changed to build without dummy loads
(``-dont_use_dummy_load``), to remove a buffer that a move leaves without
load, and to give a gate or macro input over 45 ps at TT a repeater beside
it that then takes the branch's place in the balance. A first trial of
that stage stopped in the second balance round, because ``insert_buffer``
appends a number to the name that it is given and the repeater was then
looked up by its bare name. The repeater is now found as the pin's new
driver.

The tree stage of the corrected flow (``make cts`` at commit 4713343's
scripts, with the scan database rebuilt on the same netlist) balanced in six
rounds, the last with nothing to move::

    round 1: free flops at 418.0 ps, 12 branches delayed, 17 moved up, 10 pins repeated
    round 2: free flops at 418.0 ps, 4 branches delayed, 18 moved up, 3 pins repeated
    round 4: free flops at 418.0 ps, 2 branches delayed, 4 moved up, 1 pins repeated
    round 6: free flops at 418.0 ps, 0 branches delayed, 0 moved up, 0 pins repeated

It removed four buffers that moves had left without load
(``delaybuf_0_core_clk``, ``delaybuf_10_core_clk`` and two macro delay
buffers). On placement estimates, the own checks on ``4_cts.odb`` give:

=============================== ================ ================
figure at the tree stage        1.0              1.1 trial
=============================== ================ ================
gate and macro clock pins, TT   101.5 ps, 6 over 40.5 ps, 0 over
register clock pins, TT         25.1 ps          20.8 ps
cells that drive nothing        562              0
setup WNS at SS, 840 ps         not kept         -28.4 ps
hold WNS at FF                  not kept         +8.8 ps
=============================== ================ ================

The one setup miss is a scan shift path inside one chain
(``u_source_walker.level[2].word[16]_reg/QN`` to ``word[17]_reg/SI``),
which the flow's SDC times at the core clock. The global-route stage
(``make build/flow/5_1_grt.odb``, same scripts) closed it::

    5_1_grt at 840 ps, parasitics estimated from global routing
      setup SS  WNS    -4.4 ps  TNS      -6.8 ps
      hold  FF  WNS     9.2 ps  TNS       0.0 ps
      clock-pin slew TT  worst 28.6 ps, 0 of 6009 pins over 60 ps (registers)
      clock-pin slew TT  worst 43.5 ps, 0 of 57 pins over 60 ps (gates and macros)
      global route overflow in 0 gcells

The two setup misses left there are the S3 address path
(``u_source_walker.level[2].word[16]_reg`` to ``u_ram_s3`` ``addr_in[7]``)
and a result address register, which the post-route and Vt stages
repaired in route-3. Detailed routing was not started, so the clock-pin
figures after routing, on which the release is judged, have not been
measured.

Post-route figure
-----------------

Route-3's post-route stage read -1.8 ps of setup where the reports and
sign-off read -9.7 ps. On 1.0's ``5_2_post`` database with its own SPEF,
reading the SDC before the SPEF and after it both gave -9.7 ps, with the
same worst endpoint (``u_probe.overflow_entry[18]_reg/D``). The
references that the SDC computes differ with the order
(``u_source_walker.level[6].word[10]_reg`` against
``u_readback.south[3].held_valid_reg``), but the port paths have slack to
spare, so neither the references nor the output load made the difference.
The cause is ``set_port_hold_margin``, which puts 50 ps of hold
uncertainty on the first flops of the scan chains. A pin's uncertainty
replaces the clock's in both checks, so those flops lost their 25 ps of
setup uncertainty::

    u_probe.overflow_entry[18]_reg/D   1194.72   1204.39    -9.67 (VIOLATED)   before the margin
    u_probe.overflow_entry[18]_reg/D   1219.72   1204.39    15.33 (MET)        after it

The procedure now sets the 25 ps of setup uncertainty on the same pins,
and the stage then reads -9.7 ps on that database, as the report does.
The clock tree and global route stages use the same procedure, so their
setup repair also missed these endpoints in 1.0. The post-route and Vt
stages now read the SPEF before the SDC, as the reports and sign-off do.
Whether the Vt stage is still needed is decided on route-4.


Route-4
-------

The tree stage of the run gave the same figures as the trial above, and
global route the same as well (``4_cts.txt``, ``5_1_grt.txt``). Detailed
routing ended with no violation, and the routed block's extracted figures
were::

    5_route at 840 ps, parasitics extracted
      setup SS  WNS   -15.4 ps  TNS     -23.2 ps
      hold  FF  WNS    -2.6 ps  TNS      -5.6 ps
      clock-pin slew TT  worst 26.6 ps, 0 of 6009 pins over 60 ps (registers)
      clock-pin slew TT  worst 42.2 ps, 0 of 57 pins over 60 ps (gates and macros)
      detailed route violations 0

The post-route round now reads what the report reads. It repaired 4 slew
misses, setup and hold with 6 buffers, 36 resizes and 279 hold buffers,
routed every signal net again with no violation, and its own check of the
result agreed with the stage report::

    round 1, extracted: setup SS -15.4 ps, hold FF -11.2 ps (with margins), slew misses 4, capacitance misses 0
    round 1, repair: 320 cells new or resized, 569 nets changed, every signal net routed again
    round 2, extracted: setup SS 7.2 ps, hold FF 6.2 ps (with margins), slew misses 0, capacitance misses 0

    5_2_post at 840 ps, parasitics extracted
      setup SS  WNS     7.2 ps  TNS       0.0 ps
      hold  FF  WNS     6.2 ps  TNS       0.0 ps

The Vt stage then had nothing to do::

    before: setup SS 7.2 ps, hold FF 6.2 ps
    pass 1: 0 swapped, 0 undone for hold, setup SS 7.2 ps, hold FF 6.2 ps
    cells swapped to SLVT: 0

In route-3 it mended the paths that the post-route round missed because it
timed them without their setup uncertainty. With that corrected, the stage
is no longer needed, so commit 0c2b7cb removed it and the finish stage now
reads ``5_2_post.odb``. The finish stage run again on that database wrote
a ``6_final.def`` and ``6_final.v`` byte-identical to those written through
the Vt stage (SHA-256 1dbba1e6 and c60e34f8).

Stage times at 8 threads on this machine: clock tree 1,629 s, global route
1,984 s, detailed route 3,387 s (22.5 GB), post-route round 3,662 s
(24.8 GB). The rebuild of 1.0 above ran on another machine, so the times
are not compared. The clock tree stage now times three corners in its
balance rounds, and global route repaired setup on 974 endpoints within
its margin, which took most of that stage.

Before and after
----------------

Route-3's column is the 1.0 release (its records, and the own checks on its
rebuilt final database above). Route-4's figures come from its final stage
report, from the own checks on the final database with the hand-off SPEF
(``make checks``), and from the sign-off run with ``--record`` at commit
0c2b7cb, which gave::

    SIGNOFF PASS farad_mle-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ===================== =====================
figure                              route-3 (1.0)         route-4 (1.1)
=================================== ===================== =====================
setup WNS at SS, 840 ps, sign-off   +9.3 ps               +7.2 ps
setup WNS at SS, 806 ps, report     -24.7 ps              -26.8 ps
hold WNS at FF, sign-off            +7.8 ps               +6.2 ps
hold WNS at SS, sign-off            not kept              +16.8 ps
data slew, capacitance              no pin over           no pin over
clock-pin slew at TT, registers     24.6 ps               23.6 ps
clock-pin slew at TT, clock gates   106.3 ps, 5 over 60   42.2 ps, 0 over
clock-pin slew at TT, macros        27.2 ps               27.2 ps
port registers off the mean, SS     37.1 ps (at most 42)  34.8 ps
cells that drive nothing            562                   0
post-route stage's own setup figure -1.8 ps (report -9.7) +7.2 ps (report +7.2)
cells, routed                       40,043                39,328
SLVT share of cells                 10.1%                 10.09%
cell area, sign-off                 5,757.3 um2           5,676.4 um2
wire length, sign-off               380,590 um            380,364 um
static IR drop, VDD and VSS         1.38%, 1.38%          1.38%, 1.38%
power in the workload, TT           98.7 mW               98.1 mW
detailed route violations           0                     0
mutants, coverage                   28 of 30, 19 of 20,   the same
                                    100% and 100%
=================================== ===================== =====================

Power and IR drop rest on the fakeram typical-only model and are
estimates. Of the 715 fewer cells, 562 are the dummy loads and loadless
buffers that the tree stage no longer leaves. The rest come from the
repair stages, which met a different tree.

A second full run with ``--release`` at commit 9b8535d, after the figures
were recorded, gave::

    SIGNOFF PASS farad_mle-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks pass on the final database: scan shift through
all 16 chains (440 cycles, 5,974 scan flops), the four-state reset
simulation on the RTL and the netlist, SLVT share 10.09%, starting
utilization 52.00%, the port registers at SS, TT and FF, every clock pin
under 60 ps at TT, no cell without a load, and the six Liberty views with
VDD and VSS as pg_pins.

Fresh-clone rebuild
-------------------

A fresh clone of commit ae1d8e3, with an empty build folder, sharing the
machine in its first two hours with an ECO rebuild, a sign-off run and a
CI run of the working build, rebuilt route-4 and its ECO rounds by
``make signoff`` at 8 threads. Its ``6_final.def`` (SHA-256 1dbba1e6...)
and ``6_final.v`` (c60e34f8...) equal route-4's, byte for byte, and the
post-route stage read the same two rounds::

    round 1, extracted: setup SS -15.4 ps, hold FF -11.2 ps (with margins), slew misses 4, capacitance misses 0
    round 2, extracted: setup SS 7.2 ps, hold FF 6.2 ps (with margins), slew misses 0, capacitance misses 0

Stage times in that run: placement 326 s, clock tree 1,352 s, global
route 1,271 s, detailed route 3,586 s (22.6 GB), post-route round 1
3,525 s (24.5 GB), ECO rounds 167 s and 163 s with 675 s of routing, and
4.1 hours for the whole target. Sign-off with ``--release`` on that
clone gave::

    SIGNOFF PASS farad_mle-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check within 2% of ``runs/signoff.csv`` (21 of 21
figures). The lock check finds no locked limits in the clone's folder.

Not checked
-----------

- The tree stage's repeaters were placed by ``insert_buffer`` beside each
  slow pin, and the balance then moved them like any branch. Their effect
  on the tree's insertion delay (367.9 ps mean at SS, against 367.1 ps in
  1.0) was not studied further.
