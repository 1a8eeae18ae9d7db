Integration notes
=================

Farad-MLE is one flat hard block, ``farad_mle``, with its clock trees,
power grid and 19 fakeram macros. The chip places one instance in each of
its four 800G ingress pipes, and each instance holds its own copy of the
tables. Requests enter on the west edge and responses leave on the east
edge, both on ``clk``. Tables are loaded through a register port on the
north edge on ``ctl_clk``. The port list, the register map and the ordering
rules are in the interface specification.

Two revisions of the same frozen netlist are delivered. The base revision
is signed off at 840 ps (1.19 GHz). The ECO revision takes that netlist to
806 ps (1.24 GHz) by timing-ECO rounds of Vt swaps, sizing and buffering.
A chip clocked at 1.24 GHz instantiates the ECO revision, and a chip
clocked at 1.19 GHz instantiates the base revision. Timed at 806 ps by
the flow's report after its last stage, run route-6 misses setup by
27.9 ps at SS, so the base does not serve the faster chip.

These notes describe release 1.2. Base figures below come from run
route-6, the routed base database (RTL of commit 862e085), and from its
sign-off run with ``--record``, which gave SIGNOFF PASS. Figures of the ECO
revision come from its own sign-off run with ``--record`` on round 2
(``runs/eco-806-route6.rst``). Where a figure comes from an earlier
release, the text names its run. Power and IR-drop figures rest on the
typical-only fakeram model and are estimates.

Changes from release 1.1
------------------------

Release 1.2 keeps 1.1's function at the request and response ports,
latency, pin order, floorplan, macro placement, power grid and port
budgets. Its netlist is a new freeze on new RTL, and its views must not be
mixed with 1.1's. For the chip, the changes are:

- IRQ_STATUS bit 0 is set at each rise of the core's error flag, an error
  in the cycle of a snapshot with clear counting as one, so an
  interrupt-driven handler is interrupted again by the next double-bit
  error (interface specification, Register map). In 1.1 a flag that was
  cleared while errors went on never set the bit again.
- The die is 297.324 um wide, 0.162 um more than in 1.1, because the
  starting utilization sizes the core from the synthesized area. The east
  pins move out with the edge, and every other pin keeps its place.
- 42 groups of spare cells stand in the base layers (Spare cells below).
- The Liberty views carry sign-off's derated interface timing (Liberty
  timing below). The 1.1 views left the derates out.
- The base's mean ``core_clk`` arrival at SS is 368.5 ps, against 367.9
  ps in 1.1. The chip's clock balance must use the figures below.

Changes from release 1.0
------------------------

Release 1.1 keeps 1.0's RTL, function, latency, pins, footprint,
floorplan, macro placement, power grid and port budgets, so it replaces
1.0 in place. Its netlist is a new freeze, and its views must not be
mixed with 1.0's. For the chip, the changes are:

- Every clock pin of the block is at most 60 ps at TT, clock gates and
  macros included (42.2 ps worst in the base, against 106.3 ps in 1.0).
- The tree has no dummy loads and no buffer without a load, so the
  netlist carries 562 fewer cells that drive nothing.
- The base's mean ``core_clk`` arrival at SS is 367.9 ps, against 367.1
  ps in 1.0. The chip's clock balance must use the figures below.
- Each Liberty view declares VDD and VSS as power and ground pins with a
  voltage map, in place of plain inputs.
- The ECO revision's SPEF and Liberty views include the via resistance.
  Release 1.0's ECO views, and those of commit 496f181, were extracted
  from a database without it. In 496f181's views the clock to
  ``rsp_valid`` was 11.7 ps shorter at SS and at FF than in the present
  ones, and their SDC named the reference register of the port budgets
  from the mean ``core_clk`` arrival on the same parasitics, 360.3 ps at
  SS against sign-off's 367.9 ps. 1.0's ECO views were not measured
  again. Use neither.

Revisions
---------

The two revisions are interchangeable in the floorplan. The ECO keeps the
function, the 26-cycle latency, the pins, the footprint, the floorplan, the
macro placement, the power grid and the clock tree. Sign-off's equivalence
and frozen checks hold each ECO round to the frozen netlist and database.

================================ ================================ ================================
item                             base                             ECO
================================ ================================ ================================
core clock period                840 ps                           806 ps
request and response budgets     40% in and 45% out of 840 ps     the same shares of 806 ps
pins, footprint, abstract LEF    297.324 x 152.28 um die          identical
cell masters                     route-6 netlist                  4,162 cells changed in master,
                                                                  4 removed, none added
Liberty, netlist, SPEF, GDS      from route-6                     from the last ECO round
SDC                              func at 840 ps, shift            func at 806 ps, shift
================================ ================================ ================================

Each ECO round may add or move at most 3% of the base's standard cells,
which is 1,213 of route-6's 40,454 cells. The views of one revision
belong together and are not mixed with those of the other, because the
timing models differ with the changed cell masters.

Views
-----

``make handoff`` writes the views of the base revision into
``build/flow/handoff/`` and those of the ECO revision into
``build/eco/handoff/``:

========================= ====================================================
view                      content
========================= ====================================================
``farad_mle.gds``         the routed block, streamed with the platform's layer
                          map, with the cells kept as instances
``farad_mle.lef``         abstract of the routed block, pins and obstructions
``farad_mle_MODE_*.lib``  one timing model for each mode (``func``,
                          ``shift``) and corner (SS, TT, FF), each written in
                          its own session so that the fast view keeps fast
                          delays, without the input driving cells, and with
                          the sign-off derates in its arcs (Liberty timing
                          below)
``farad_mle.v``           the final Verilog netlist with scan inserted
``farad_mle.spef``        extracted parasitics of the routed block (ASAP7 has
                          one set of extraction rules for every corner)
``farad_mle_MODE.sdc``    the sign-off constraints of each mode, flat, at the
                          revision's period
``SHA256SUMS``            hashes of the views above
========================= ====================================================

Each Liberty view declares VDD and VSS as pg_pins (primary power and
primary ground) and maps them with ``voltage_map`` to the supply of its
corner, which is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, as in the ASAP7
flop libraries of that corner. Every signal pin and bus names VDD as its
related power pin and VSS as its related ground pin. OpenROAD writes the
supplies as plain input pins, as the views of release 1.0 still had them, so
the hand-off rewrites each view after it is written and leaves its timing
arcs as they are.

We check the views of each revision with ``make check-liberty``. It reads
every ``farad_mle_*.lib`` of the hand-off folder with OpenSTA's
``read_liberty`` and fails unless all six views load, VDD and VSS are power
and ground pins rather than signal pins, and the signal pins match the
Pins section below by name, direction and width. It also reads the voltage
map and the related pins from the text of each view. Then, for each mode and
corner, it compares the view's timing with OpenSTA's reports on the
database, the SPEF and the mode's constraints, as described under Liberty
timing.

Since the abstract obstructs all layers over the footprint, chip signals
are routed around the block, and the chip connects to it only at the
signal pins and the M9 supply straps.

Liberty timing
--------------

Each Liberty view is written by OpenSTA's ``write_timing_model`` from the
routed database, the hand-off SPEF and the mode's sign-off constraints,
with ``set_driving_cell`` left out because the tool would count the driving
cell into every arc. The tool does not carry the constraints' derates. Its
``MakeTimingModel::saveSdc`` swaps the port delays, the port loads, the
derating factors and the clock insertions out to a backup ``Sdc`` for as
long as the model is built (``Sdc::swapDeratingFactors(sdc_, sdc_backup_)``).
Each clock-to-output arc then gets one delay, the late one, since
``min_max_`` is ``MinMax::max()`` and ``findClkedOutputPaths`` takes
``delays.value(output_rf, min_max_) - clk_edge->time()``. We confirmed this
on the base's func SS view: written with the derates in force and again
after ``unset_timing_derate`` in the same session, the two views are
identical, and both equal the release 1.1 view apart from its supply pins.
``write_timing_model`` has no option for derates, only ``-scene``,
``-library_name`` and ``-cell_name``.

The release 1.1 tables also count the constraints' 4 fF output load twice.
The load is in place when the constraints first time the design (the port
budgets need the clock arrivals), so it enters OpenSTA's reduced parasitics,
and a load that is set aside or changed later does not rebuild them. The
table therefore starts from the loaded arrival, and a chip adds its own load
on top. Without derates, the 142 clock-to-output tables of the 1.1 func SS
view read 8.4 to 11.3 ps above the report at 4 fF, which is why the 1.1
clock-to-output figures below are short of the derated report by less than
5%.

From release 1.2 the hand-off session measures every arc again after
``write_timing_model``, with the derates in force, and writes the figures
into the view:

- A setup or hold arc gets the derated figure, taken as the tool takes it.
  That is the data delay from the port (late for setup, early for hold),
  less or plus the latency of the capturing clock (early for setup, late for
  hold), plus the library setup or hold time, worst over every register that
  the input reaches. With the derates removed, this measurement gives the
  tool's own figures within 0.001 ps for all 742 check figures of the func SS
  view.
- A clock-to-output table is moved so that it gives the derated arrival at
  the port at the constraints' load, and it is scaled about that load by the
  derate of the port's last stage (the output buffer and its net, 1.05 late
  and 0.95 early). A timer adds the pin's capacitance in the view (the
  block's own wire on the net) to the chip's load, so the table is read at
  4 fF plus that capacitance. The combinational arcs of the shift mode, from
  ``scan_en`` to ``scan_out``, are treated the same way.
- The transition tables, the pin capacitances and the clock-tree-path arcs
  of ``clk`` and ``ctl_clk`` stay as the tool writes them. Derates act on
  delays and not on slews, and the clock-tree-path arcs give the nominal
  insertion delay.
- A check arc that the constraints do not time stays as written and is
  listed in the hand-off log. In the shift views this is the hold from
  ``scan_en`` to the ``ctl_clk`` registers, which the constraints leave to
  the crossing bound.

A Liberty arc has one delay table, which a timer uses for the late and the
early path alike, so each view carries one side of the clock-to-output. The
views of the corners in ``HANDOFF_EARLY_CORNERS`` (FF) carry the early one
and the others the late one. The setup and hold arcs are separate arcs, so
every view carries both at its own corner.

====== ===================== ================= ==========================================
view   setup and hold arcs   clock-to-output   serves at the chip
====== ===================== ================= ==========================================
SS     derated at SS         late at SS        setup through every port, and hold on
                                               paths into the block, at SS
TT     derated at TT         late at TT        the same at TT
FF     derated at FF         early at FF       hold through every port, and setup on
                                               paths into the block, at FF
====== ===================== ================= ==========================================

We treat TT like SS, because the chip's hold on paths from the block's
outputs is signed off with the FF view, and a typical analysis is read for
setup and power.

The chip must:

- apply no derate of its own to the block's arcs, since they already carry
  sign-off's 5% on cells and nets and 10% on the macros. In OpenSTA a
  derate of exactly 1 on the instance (``set_timing_derate -cell_delay
  -early 1.0`` and ``-late 1.0`` on it) replaces the chip's own, and no
  ``-cell_check`` derate may reach the block's setup and hold arcs. The
  chip's derates on its own cells and nets stay.
- add its own clock uncertainty, which the arcs leave out as before.
- take hold on paths that start at a block output from the FF view, or read
  the FF view as the early library (``read_liberty -min``) beside the SS
  view (``-max``). We checked on a netlist with one instance of the block
  that OpenSTA then takes the early arrival from the one and the late from
  the other. At SS or TT alone such a hold check sees the late
  clock-to-output, which on ``rsp_valid`` is 66.6 ps after sign-off's
  early figure at SS.
- time the block with a propagated clock. Read by OpenSTA on a netlist
  with one instance of the block, the base's func SS view, written from
  route-4's files, gave the rise of ``rsp_valid`` 537.247 ps after ``clk``
  at 4 fF, the derated report's figure. With an ideal clock OpenSTA subtracts the clock-tree-path arc
  (400.6 ps) and gives 136.6 ps.

The setup and hold arcs are scalars taken at a 0 ps transition on the input,
and the clock-to-output at a 0 ps transition on ``clk``, as in sign-off's
constraints without the driving cells. The transition that the chip's driver
gives at the pin changes the block's first stage, which the views do not
model.

``make check-liberty`` compares, for each mode and corner, every ``rsp_*``
clock-to-output at the constraints' load plus the pin capacitance with the
worst path's data arrival in OpenSTA's report on the database, the SPEF and
the mode's constraints (without the driving cells), and the setup and hold
of every ``req_*`` input, rising and falling, with the worst path's data
delay, capture latency and library time. A figure more than 1 ps from the
report fails the check (exit 1), on the side of the clock-to-output that the
view carries. The other side is listed for ``rsp_valid``. A missing file, a
missing table or a value that does not parse stops the check with exit 2.
``make check-liberty-test`` writes the func SS view as ``write_timing_model``
leaves it, which is what release 1.1 handed off, and shows the check failing
on it and passing on the hand-off view in the same session.

The derates were first folded in on the release 1.1 databases and SPEF
files (route-4 and ECO round 2), with the check of commit 9dab54b and the
hand-off scripts of commits cac1bc1 to 2e786e6, and the table below
compares the 1.1 views with those reports. The view that ``make
check-liberty-test`` writes without the derates is byte for byte the
release 1.1 func SS view once its supplies are rewritten. Each figure is
the view's value less the report's, in ps, rising and falling. The four
views of a corner (base and ECO, func and shift) agreed within 0.01 ps,
because the ECO changed no cell on these paths and the shift mode times
them alike.

The release 1.1 views, on the side of the clock-to-output that each view
now carries:

====== ========================= ================= ================= =====================
corner ``rsp_valid``             ``req_valid``     ``req_valid``     worst over the ports
       clock-to-output           setup             hold              (clock-to-output,
                                                                     setup, hold)
====== ========================= ================= ================= =====================
SS     late, -14.4 / -15.8       -30.4 / -31.2     -23.2 / -23.2     16.3, 31.2, 26.9
TT     late, -11.9 / -12.4       -22.9 / -23.5     -17.0 / -17.0     12.8, 23.5, 19.5
FF     early, +29.2 / +29.0      -18.7 / -19.2     -13.5 / -13.5     29.6, 19.2, 15.4
====== ========================= ================= ================= =====================

On route-6 and its ECO round 2, ``make check-liberty`` finds each of
these figures within 0.001 ps of the report in every view, for all 37
``rsp_*`` outputs and all 91 ``req_*`` inputs. The reports themselves
(route-6, func) are:

====== ========================= ========================= ================= =================
corner ``rsp_valid`` late        ``rsp_valid`` early       ``req_valid``     ``req_valid``
       clock-to-output           clock-to-output           setup             hold
====== ========================= ========================= ================= =================
SS     549.170 / 547.682         482.556 / 481.314         -12.557 / 17.651  249.714 / 256.310
TT     409.221 / 409.108         359.746 / 359.738         -18.871 / -3.815  195.126 / 201.644
FF     329.875 / 330.314         290.167 / 290.583         -23.113 / -13.921 164.443 / 172.740
====== ========================= ========================= ================= =================

The side of the clock-to-output that a view does not carry stays apart from
the report by the difference of the two columns: the SS views are 66.6 /
66.4 ps late on the early side, the TT views 49.5 / 49.4 ps, and the FF
views 39.7 / 39.7 ps early on the late side. This is the weakness that
remains, and the chip must follow the rules above for hold from the outputs.
We tried to carry both sides in the hand-off. ``write_timing_model`` has no
option for it. A second ``rising_edge`` group with the early table in the
same view does not serve, because OpenSTA's Liberty reader keeps one timing
group for each pin pair and role, and it timed both sides with the same
table. A second view per corner that carries the other side, read with
``read_liberty -min`` beside the first with ``-max``, does give both in
OpenSTA on the netlist with one instance, but the hand-off does not write
such views.

The clock-to-output tables are exact at 4 fF and hold within 1 ps of the
report from 1.44 to 11.52 fF on every ``rsp_*`` output. We measured this on
the base's func SS and FF views written from route-4's files, with the SPEF read again after each change
of load so that the reduced parasitics follow it. Outside that range the view
is early against the report, because the tables scale the output buffer's
own delay and leave out the resistance of the block's wire to the pin:

====== ====================== ====================== =========================
load   SS, ``rsp_valid``      FF, ``rsp_valid``      worst output (SS, FF),
       rise / fall            rise / fall            ``rsp_rlp[11]`` rise
====== ====================== ====================== =========================
1.44   +0.16 / +0.14          +0.14 / +0.13          +0.31, +0.27
2.88   +0.06 / +0.04          +0.05 / +0.04          +0.11, +0.10
4.00   0.00 / 0.00            0.00 / 0.00            0.00, 0.00
8.00   -0.21 / -0.19          -0.20 / -0.20          -0.43, -0.37
11.52  -0.40 / -0.36          -0.36 / -0.34          -0.80, -0.68
16.00  -0.63 / -0.55          -0.58 / -0.52          -1.26, -1.08
23.04  -1.00 / -0.84          -0.91 / -0.80          -1.99, -1.68
====== ====================== ====================== =========================

A chip that loads an output with more than 11.5 fF must add the difference
above to the block's clock-to-output on the late side, or time that path on
the block's netlist and SPEF.

Pins
----

The table gives the pins of route-6's routed DEF (PINS section). They
are those of release 1.0 and 1.1, except that the east pins sit on the
edge of the wider die (x = 297.282 um).
Coordinates are pin centres in um from the lower-left corner of the
297.324 x 152.28 um die. Signal pins are 0.024 um wide and 0.084 um deep
on a 0.096 um pitch, except ``clk``, which is 0.5 um deep. The buses of
one group are interleaved along its extent, and the abstract LEF gives the
order.

=========== ======================================== ========= ====== ===== ==============================
group       ports                                    pins      edge   layer extent
=========== ======================================== ========= ====== ===== ==============================
request     ``req_valid``, ``req_source``,           91 in     west   M4    y 71.820 to 80.460
            ``req_group``, ``req_iif``, ``req_tag``
response    ``rsp_valid``, ``rsp_tag``, ``rsp_rlp``, 37 out    east   M4    y 74.412 to 77.868
            ``rsp_class``, ``rsp_action``
control     ``ctl_clk``, ``ctl_rst_n``, ``ctl_req``, 44 in,    north  M5    x 177.708 to 185.196
            ``ctl_write``, ``ctl_addr``,             34 out
            ``ctl_wdata``, ``ctl_ack``,
            ``ctl_rdata``, ``ctl_irq``
core reset  ``rst_n``                                1 in      north  M5    x 185.100, among the control
                                                                            pins
core clock  ``clk``                                  1 in      north  M5    x 190.956
scan        ``scan_en``, ``scan_mode``, ``scan_in``, 18 in,    south  M5    x 194.316 to 197.484
            ``scan_out``                             16 out
supply      ``VDD``, ``VSS``                         14 straps top    M9    x 4.56 to 290.96,
                                                     each                   y 2.151 to 150.129
=========== ======================================== ========= ====== ===== ==============================

Inputs are characterized with a ``BUFx2_ASAP7_75t_L`` driver and
outputs with a 4 fF load.

Clocks
------

=========== =========== ================= ================= ===========
clock       pin         base              ECO               shift mode
=========== =========== ================= ================= ===========
core_clk    ``clk``     840 ps (1.19 GHz) 806 ps (1.24 GHz) 10 ns
ctl_clk     ``ctl_clk`` 5 ns (200 MHz)    5 ns (200 MHz)    10 ns
=========== =========== ================= ================= ===========

The two clocks are asynchronous. Each crossing inside the block passes a
two-flop synchronizer or is held stable under a synchronized handshake, so
the chip needs no phase or frequency relation between them. The control
side does assume that the core takes a command request within one
``ctl_clk`` cycle, which takes about three core cycles. ``ctl_clk`` must
therefore stay well below the core clock's frequency, as it does at 5 ns.

Each clock has a balanced tree in the block. The port budgets below
count from the mean clock arrival at the block's registers, so the chip
must balance ``clk`` and ``ctl_clk`` to the block's pins earlier than to
its own flops by these insertion delays. The figures are the own port
register check's on route-6 (``make check-clock``, hand-off SPEF):

=========== ========== ========== ==========
clock       SS         TT         FF
=========== ========== ========== ==========
core_clk    368.5 ps   278.0 ps   226.3 ps
ctl_clk     118.0 ps   86.4 ps    68.2 ps
=========== ========== ========== ==========

All 148 port registers of ``core_clk`` are within 37.8 ps of the mean at
SS, against the limit of 42 ps at 840 ps and 40.3 ps at 806 ps. The ECO
revision keeps the clock tree, and the same check on it gives the same
mean and the same 37.8 ps.

Resets
------

``rst_n`` and ``ctl_rst_n`` are active low and may be applied
asynchronously. Each passes a two-flop reset synchronizer, and both
assertion and release are synchronized, because the ASAP7 scan flops have
no asynchronous reset. The constraints time each pin as launched by its own
clock at the mean arrival, with one period from the pin to the first
synchronizer stage. We recommend driving each pin from a register on its
clock, so that the edge counts below are exact.

As in the interface specification, we count the rising edges of a clock
after its reset pin rises as 1, 2, 3 and so on. We follow its rules:

- A request sampled at ``clk`` edge 4 or later after ``rst_n`` rises
  is accepted. Requests sampled at edges 1 to 3 may be dropped, so the
  parser starts at edge 4. Requests sampled while ``rst_n`` is low are
  dropped.
- Responses due in the first three cycles after ``rst_n`` falls may or may
  not appear, and no later response appears for a request accepted before
  the reset.
- A control access sampled at ``ctl_clk`` edge 4 or later after
  ``ctl_rst_n`` rises is served, except that staging and command writes
  still wait for the busy flag. An access that is held off waits with
  ``ctl_req`` high, so none is lost.

In the RTL, when the first synchronizer stage sees the pin high at edge
1, the core leaves reset after edge 2 and already takes requests sampled
at edge 2. The control port opens one edge after its synchronizer
releases, and serves from edge 4. A pin that rises too close to edge 1 is
seen one edge later. The core then takes requests from edge 3, still
within the rule, but the control port serves from edge 5 and busy clears
at edge 6. A master that holds ``ctl_req`` until ``ctl_ack`` loses nothing,
and a ``ctl_rst_n`` driven from a ``ctl_clk`` register keeps edge 4.

Either domain may be reset alone, while the other keeps running:

=================== ============================================ ============================================
                    core reset alone (``rst_n``)                 control reset alone (``ctl_rst_n``)
=================== ============================================ ============================================
lookups             in flight are cancelled as above, new        go on unchanged
                    requests are ignored while it is asserted
tables              kept                                         kept
cleared             pipeline, command token, ready flag, error   request to the core, STATUS done and
                    counters, sticky error flag, core half of    aborted, IRQ_ENABLE, IRQ_STATUS and
                    the handshake, miss action (reset to drop)   ``ctl_irq``, COMMAND (reads 0)
kept                read-back and snapshot registers             staging data, address and injection
                                                                 registers
command in flight   aborted if its request is still up (STATUS   carried out or not, and never half
                    aborted), and software issues it again. The  written. Busy holds off the next command
                    word is written or not, never half written.  until the core is idle.
control port        commands, staging writes and READBACK and    held off around the reset, as above
                    snapshot reads held off until the core's
                    reset is seen released, other registers
                    served
=================== ============================================ ============================================

Port timing
-----------

The budget is the share of the period that the chip may use outside the
block. It counts from the mean clock arrival at the block's registers, and
the SDC of each mode sets it with the register nearest that mean as the
reference pin. Hold is timed with 0 ps outside the block at all ports.
The table gives the functional mode.

================================= ========== =============================== ===============================
ports                             clock      base, 840 ps                    ECO, 806 ps
================================= ========== =============================== ===============================
``req_*``                         core_clk   336 ps in (40%)                 322 ps in (40%)
``rsp_*``                         core_clk   378 ps out (45%)                363 ps out (45%)
``scan_in[14:0]``,                core_clk   336 ps in, 378 ps out           322 ps in, 363 ps out
``scan_out[14:0]``
``ctl_req``, ``ctl_write``,       ctl_clk    2000 ps in                      2000 ps in
``ctl_addr``, ``ctl_wdata``
``ctl_ack``, ``ctl_rdata``,       ctl_clk    2000 ps out                     2000 ps out
``ctl_irq``
``scan_in[15]``, ``scan_out[15]`` ctl_clk    2000 ps in, 2250 ps out         2000 ps in, 2250 ps out
``rst_n``, ``ctl_rst_n``          own clock  0 ps in, one period from the    same
                                             pin to the synchronizer
``scan_en``, ``scan_mode``        none       held at 0                       held at 0
================================= ========== =============================== ===============================

In the shift mode both clocks run at 10 ns. The specification asks for at
least 20% of the period at all ports there. The shift SDC gives 4000 ps in
(``req_*``, ``scan_in``, ``scan_en``), 4500 ps out (``rsp_*``,
``scan_out``) and 2000 ps in and out on the control port. The shift mode
is the same in both revisions.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps joined to the macros' M4
supply pins, M7 straps and an M8 and M9 mesh. The block's supply pins are
its M9 straps. They run north to south over the full core height, 1.6 um
wide with 1.6 um between a VSS strap and its VDD neighbour, at a 21.6 um
pitch. The 14 VSS straps are centred at x = 5.36 + 21.6k um and the 14 VDD
straps at x = 8.56 + 21.6k um (k = 0 to 13). M8 carries the same widths and
pitch east to west below them. The chip's bump array must feed each strap
along its length, because the block's drop figure assumes ideal supplies on
all 28 strap shapes.

The sign-off run of route-6 gives a static drop of 1.381% on VDD (9.66
mV) and 1.381% on VSS (9.67 mV) at TT and 0.7 V, both worst at the S5
macro. The specification's limit is 2% per rail for the chip as a
whole, and the drops of the chip's grid and of the block add. The block
uses 69% of that budget, so the chip's grid from the bumps to the M9
straps must drop at most 0.62% per rail (4.3 mV at 0.7 V). The ECO
revision's sign-off run gives 1.42% per rail, and the chip's share
is then 2% less that figure.

The macro power is an assumption, taken from the power section of the
specification's sign-off limits, in which each macro reads in every cycle
at 1.24 GHz.

================= ======= ============ ==========
macro             count   each         total
================= ======= ============ ==========
256x256           2       3.0 mW       6.0 mW
256x128           2       2.0 mW       4.0 mW
256x64            13      1.2 mW       15.6 mW
256x32            2       0.8 mW       1.6 mW
all               19                   27.2 mW
================= ======= ============ ==========

Sign-off adds these figures unscaled to each macro instance at both
periods, so they are conservative for the base. With them, the sign-off
run of route-6 gives 98.1 mW at TT on the testbench's sustained workload at
840 ps. The ECO revision's sign-off run gives
101.1 mW on the same workload at 806 ps.

Scan
----

All flops are scan flops (``SDFHx1``) except the 20 synchronizer stages
and the spare flops. Chains stay inside one clock domain. The chains below
were traced and shifted by route-6's scan shift check, 5,976 scan flops in
all. The ECO keeps the logic of the frozen netlist, which sign-off's frozen
check holds, and with it the chains.

=========================== =========== ============= =============================
chains                      clock       flops each    ``scan_out`` after the fill
=========================== =========== ============= =============================
0 to 4, 6 to 12             core_clk    376           the bits as shifted in
5, 13, 14                   core_clk    375           the bits inverted
15                          ctl_clk     339           the bits inverted
=========================== =========== ============= =============================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. ``SDFHx1`` has only
the inverted output ``QN``, which drives the next flop's scan input, so
every flop inverts. The k-th flop from ``scan_in`` holds the shifted bit
inverted k - 1 times, and a chain of odd length inverts at ``scan_out``.
The ATPG setup must count these inversions.

The test protocol is:

- ``scan_mode`` is held at 1 for shift and capture. It hands ``rst_n`` and
  ``ctl_rst_n`` straight to the logic, bypassing their synchronizers, so
  the tester holds both high except when it tests the resets.
- Shift runs with ``scan_en`` at 1 and both clocks at 10 ns. ``scan_en`` is
  also the test enable of the clock gates, so the gated flops shift. A
  load or unload takes 376 shifts, the length of the longest chain.
- Capture runs with ``scan_en`` at 0, one or more clock pulses, and the
  clock gates following their functional enables.
- ``scan_out`` is held at 0 while ``scan_en`` is low, so the first bit of an
  unload appears once ``scan_en`` is back at 1.
- The synchronizer stages and the macros are not on the chains, so the ATPG
  setup must treat them as unscanned.
- Paths between the two domains have a maximum delay but no hold check in
  the shift constraints, so a capture should pulse one clock at a time.

In the functional mode ``scan_mode`` and ``scan_en`` must be held at 0.
With ``scan_mode`` at 1 and ``scan_en`` at 0 the block works as in the
functional mode, except that the reset synchronizers are bypassed. A
request sampled at ``clk`` edge 1 after ``rst_n`` rises is then accepted,
and the control port serves from ``ctl_clk`` edge 2.

Spare cells
-----------

From release 1.2 both revisions hold 42 spare groups in their base
layers, so that a later logic change can be made in metal and vias alone.
A group has one each of INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1,
NAND3x1, AND4x1, NOR3x1, OR4x1, AOI21x1, OAI21x1, XOR2x1, XNOR2x1, AO22x1
and SDFHx1, all LVT, with its own TIELOx1 and TIEHIx1. The NAND and AND
inputs are tied to the group's tie-high net (``spare_gNN_high``) and all
other inputs, the flop's clock, data, scan input and scan enable among
them, to its tie-low net (``spare_gNN_low``). Outputs are open, and no
spare is on a scan chain or a clock net, so the spares add leakage only.
A spare is named ``spare_gNN_KIND``. The gates and ties are don't-touch
in the database. The flop is fixed but not don't-touch, because the tree
builder stops on a don't-touch flop.

The groups stand on a 25 um grid over every standard-cell region, at the
mouths of the trie pin channels, and in the narrow strips between macros.
Every point of a free row is within 22.2 um of a spare of each kind. The
ECO rounds leave every spare where and as it is, so the table holds for
both revisions. A metal change that uses a spare flop must also give it a
clock, which means a change to the clock tree. The ``make check-spares``
census holds each revision to this table.

.. include:: spare_groups.rst
