Release 1.3 metal edit on the placed netlist
============================================

The 1.3 wildcard is a metal-only change on the spare cells of release 1.2
(``doc/plan.rst``, release 1.3 in metal). Its routed base was not built yet,
so we made the netlist edit on route-6's placed and scan-stitched database
(``4_1_scan.odb`` with its spare plan) by ``make rpf-metal-early
RPF_EARLY_INPUT=... RPF_EARLY_PLAN=...``, after ``make rpf-copy rpf-synth``
had built the patched netlist.

Edit and census
---------------

``eco/rpf/metal.tcl`` took 5.3 s and 0.43 GB::

  21 spares used, 67 nets touched, 9 tie nets cut

The census, with the 21 used spares named, passed. The nearest tied OR4,
NOR3 and NOR2 moved from 22.2 um to 39.5 um of the probe area at (251, 52).

Logic checks
------------

Sign-off of variant ``base-rpf`` read the edited database as the final
layout, against ``build/rpf/1_synth.v``. The early run (84 s) passed
placement, sdc, constrained and exceptions, and runs no logic check, so
equiv, rtl, structure and crossings ran with ``--only`` (115 s, 2.2 GB). The
same four checks on the unedited database show that the change is real.

============ ================================ =================================
check        edited database                  unedited database
============ ================================ =================================
structure    PASS, 6 of 6                     PASS, 6 of 6
crossings    PASS, 11 of 11                   PASS, 11 of 11
equiv        PASS, 6 of 6                     FAIL, 5 of 6
rtl          PASS, 6 of 6                     FAIL, 4 of 6
============ ================================ =================================

The edited database::

  pass registers: 5996 of 5996 registers' next states proved equal to the synthesised netlist

The unedited one::

  fail registers: 23 of 5960 registers' next states differ from the synthesised netlist:
    u_response.rsp_action[0]_reg, u_response.rsp_action[1]_reg, u_source_walker.level[6].key_delay[1][0]_reg, ...

Of the 23, only the two ``rsp_action`` flops differ (``differs`` in the
check's points). The other 21 are unmatched: the patched synthesis names 40
flops of ``u_source_walker.level[6].key_delay`` differently from route-6's
netlist (``key_delay[10][0]`` for ``key_delay[0][10]``). The check matched
them on the edited database, and left them and the flops that they feed
unmatched once the two response flops failed.

Timing of the D gates
---------------------

The reset path into ``rsp_action[0]`` runs through the new gate on its D
input. With the two D gates in g26, beside the gates that drive the D nets,
it kept 8.5 ps at 840 ps, so they went to g33, beside the flops. Placement
parasitics, ideal clocks, setup at SS:

======================== ============ ============ ============ ============
``rsp_action`` D slack   [0] at 840   [1] at 840   [0] at 806   [1] at 806
======================== ============ ============ ============ ============
before the edit          +75.8        +103.6       +41.8        +69.6
D gates in g26           +8.5         +25.1        -25.5        -8.9
D gates in g33           +18.6        +44.1        -15.4        +10.1
======================== ============ ============ ============ ============

The worst path through the new logic has 250 ps at 840 ps. The 806 ps
revision may miss at ``rsp_action[0]`` once routed.

Routing step
------------

The edit with ``RPF_ROUTE=1`` ran on the same placed database (7 s) and
wrote the DEF, guides and net list. ``flow/eco/route.sh metal`` then routed
the 67 nets with 35,757 held, with no violation in 67 s, and spliced them.
The load step stopped, as it must on a database whose other nets have no
wires::

  [ERROR FLW-0140] round_metal has nets without wires

On the routed base
-------------------

``make rpf-base`` then ran on route-6's final database, copied and checked
by hash. The edit used the same 21 spares and touched 67 nets, and
``flow/eco/route.sh`` routed them with every other net held. Each pass
left corner-spacing markers that the base lacks, and one of them stayed
from pass 2 to pass 6, on M3 between the rerouted ``_00227_``
(``star_found_n``, the register output that ``spare_g23_nor2`` reads) and
a clock net that may not move::

    14 markers that the base does not have, 20 nets to route again
    4 markers that the base does not have, 23 nets to route again
    2 markers that the base does not have, 24 nets to route again
    2 markers that the base does not have, 25 nets to route again
    new marker: Corner Spacing between _00227_ and clknet_4_0_0_u_probe.overflow_bank\[1\].raw_clk
    1 markers that the base does not have, 25 nets to route again

The marker is 18 by 2 nm at (245.07, 39.21) um. We stopped the run at
pass 7, and ``make rpf-eco`` after its first pass, since the two routers
took 24 GB between them and a fresh-clone build of release 1.2 needed the
memory. The router destroys and routes again the whole of each touched net,
so the existing wire of ``star_found_n`` moves too. Routing only the new
branch, or tapping the register output elsewhere, are the next steps.

Not run: the finish, GDS and sign-off of either 1.3 revision, and any
timing with a built clock tree or extracted parasitics.
