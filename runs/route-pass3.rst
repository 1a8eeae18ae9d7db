Third back-end pass
===================

Run route-3 rebuilt the block from an empty build folder on the committed
flow, with the fixes of the three timing classes that route-2 left open,
a new repair stage after detailed routing and the shift-mode timing of
``scan_en``. The RTL is the frozen 92b6c97. Synthesis gave the same
netlist as route-2's, byte for byte (SHA-256 821a1938), so the scripts of
commit b360513 reproduce it.

The run was driven by ``make handoff`` at commits af76952 to 55dc4e7. Two
commits landed while it ran. Commit 4292006 added a count to the stage
report before the routing reports were written. Commit 1ca6475 changed
the post-route stage after its first attempt stopped, and the stage was
run again on the same routed database. A bench run added to
``design.json`` made the synthesis stamp stale, so synthesis through the
clock tree ran a second time from the same scripts and gave the same
netlist and the same stage figures. Commit 55dc4e7 narrows that stamp to
what synthesis reads.

Causes and fixes
----------------

Hold at FF. In route-2, ``request_valid_1_reg`` reached the ``ce_in`` pin
of ``u_ram_s0`` through four gates in 97 ps at FF. The macro's clock
arrived 43 ps after the register's, since the branch balance had put a
delay buffer ahead of the macro's own clock buffer, and the macro asks for
50 ps of hold::

    0.2035 ^ request_valid_1_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.3002 v u_ram_s0.macro.u_macro/ce_in (fakeram7_256x32)
    0.2467 ^ u_ram_s0.macro.u_macro/clk (fakeram7_256x32)
    0.0500    0.3044   library hold time
             -0.0042   slack (VIOLATED)

Hold had been repaired on the global route's estimate only, and the
extracted wires took the last 4 ps. The new stage ``5_2_post`` extracts
the routed block and repairs hold, setup and slew on those parasitics,
with the placed cells locked, and then routes the block again. The 25 ps
of extra hold uncertainty on every macro clock pin (commit cf85b63) is
withdrawn, so hold buffers go only where extraction shows a miss.

Data slew. All 78 to 109 pins over 0.32 ns were on two nets, each the
select of a 64-bit word multiplexer in the read-back path, with 64
``OA211x2`` and 64 ``NAND2x1`` loads (``net8096``, 129 loads, and
``net8007``, 127 loads). Their drivers switched in 16 ps, but the loads
saw 0.36 ns at the end of a 15 fF chain of thin wire. Placement now
splits every net above 32 loads into a buffer tree along its loads, so
the tree exists before routing.

Clock-pin slew at TT. The nine flops behind ``u_group_walker.hold[1]``
hung on two leaf buffers that stood 55 to 58 um away from them, and one
leaf spread its flops over 48 um. The tree stage now splits every leaf
whose flops span more than 40 um into groups, each driven by a copy of the
leaf buffer at its centre, and moves a leaf buffer that stands far from its
flops into their middle. In route-3 this split or moved 11 leaves. Every
stage report from the clock tree on gives the clock-pin slew at TT.

Mutants. Four of the five survivors are killed by new tests (see the
README), and the stricter hold-off check is back.

Scan timing. ``scan_en`` is no longer held in the shift mode, so its
paths to the SE pins and the clock-gate test pins, the capture paths and
the reset bypass are timed at the 10 ns test clock.

Results
-------

The flow's own figures, with extracted parasitics after routing (setup at
SS, hold at FF, clock-pin slew at TT). The post-route round took 50
minutes, almost all of it detailed routing:

======================================= ========== ========== ========== ==========
figure                                  route-2    route-3    after      after
                                        final      routed     5_2_post   5_3_vt
======================================= ========== ========== ========== ==========
setup WNS at SS, 840 ps                 +2.7 ps    -6.6 ps    -9.7 ps    +9.3 ps
setup WNS at SS, 806 ps                 -31.3 ps   -40.6 ps   -43.7 ps   -24.7 ps
hold WNS at FF                          -4.2 ps    -12.4 ps   +8.0 ps    +7.8 ps
data slew misses                        109        4          0          0
clock-pin slew at TT, registers         117.7 ps   27.2 ps    27.2 ps    27.2 ps
detailed route violations               0          0          0          0
cells                                   39,466     39,729     40,043     40,043
SLVT share of cells                     10.3%      10.1%      10.0%      10.1%
hold buffers on ``wd_in`` nets          0          0          0          0
======================================= ========== ========== ========== ==========

The route-2 column is sign-off's where sign-off measured it. The post-route
round added 7 buffers for slew, 307 hold buffers and 9 Vt swaps, and it
routed the block again with no violation. Its own check of the result read
-1.8 ps of setup where the stage report read -9.7 ps. The round reads the
constraints before the parasitics, and the report, like sign-off, reads
them after, so the report's figure is the one that counts. The three paths
that then missed had RVT cells and hold buffers on them, and the Vt stage
mended them with 28 swaps.

By stage at 840 ps after ``5_3_vt`` (``5_3_vt_timing_840.txt``), the
read-and-correct stage of design review finding 3 closes unsplit:

================================ ========== ==========
stage                            840 ps     806 ps
================================ ========== ==========
trie read and correct            +9.3 ps    -24.7 ps
node decode to next address      +10.5 ps   -23.5 ps
node decode to node registers    +12.1 ps   -21.9 ps
probe to overflow address        +31.6 ps   -2.4 ps
probe and response registers     +9.6 ps    -24.4 ps
request ports                    +68.9 ps   +48.5 ps
================================ ========== ==========

At 806 ps the worst path misses by 24.7 ps, with 6,099 ps of total
negative slack at SS. That is where the timing ECO starts.

Sign-off
--------

The full sign-off command on this database, at commit 5900bd6 with an
empty pending list and ``--record``, gave::

    SIGNOFF PASS farad_mle-base: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

A second full run at commit 4fdfe7b, after the configuration moved its
files and period into variant files, gave SIGNOFF PASS with 29 checks
passed, the record check among them. Its main figures
(``runs/signoff.csv``):

=================================== ==========================================
figure                              sign-off
=================================== ==========================================
setup WNS, both modes, all corners  +9.3 ps (SS)
hold WNS, both modes, all corners   +7.8 ps (FF)
clock-pin slew at TT                24.6 ps, 0 of 5,990 pins over 60
port registers off the mean, SS     37.1 ps (at most 42)
data slew, capacitance              no pin over the limits
static IR drop                      1.38% VDD, 1.38% VSS (estimate)
power in the workload               98.7 mW at TT (estimate)
mutants                             28 of 30 all, 19 of 20 control
coverage                            100% lines, 100% branches
=================================== ==========================================

The project's own checks pass on the same database: scan shift through all
16 chains (440 cycles, 5,974 scan flops), the four-state reset simulation
on the RTL and the netlist, SLVT share 10.09%, starting utilization 52.00%,
and the port registers within their limits at SS, TT and FF.

Still open
----------

- The post-route round routes the whole block again, which costs 50
  minutes. Routing only the changed nets stopped on DRT-1231. A round
  that holds the untouched wires would make a second round affordable.
- The post-route round reads the constraints before the parasitics, so its
  own check of the result is not the one that counts.
- The tree stage names a split leaf's buffer and net alike, and the finish
  stage renames the net. The tree stage was left as it is, so that it keeps
  this run's database.
- Five clock pins of clock gates or macros see more than 60 ps of slew at
  TT, the worst 106.3 ps (flow report). Sign-off holds only the register
  clock pins to 60 ps.
