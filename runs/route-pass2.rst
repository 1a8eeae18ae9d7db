Second back-end pass
====================

Run route-2 rebuilt the block from the floorplan with the constraint change
of commit 80f05dd (``scan_en`` held at 0 in the functional mode, and a flow
file that frees it for hold repair), the ``scan_out`` gates in the stitch,
and the scan-input hold margin of commit b360513. The scripts were edited
while the run went on, so commit b360513 matches them closely but not
exactly; a rebuild from it is the test of that. The RTL is the frozen
92b6c97. The full sign-off command then ran on the result.

Results
-------

======================================= ============ ============
figure                                  route-1      route-2
======================================= ============ ============
setup WNS at SS, 840 ps (sign-off)      -254.9 ps    +2.7 ps
setup WNS at SS, 806 ps (flow report)   -273.5 ps    -31.3 ps
hold WNS at FF (sign-off)               -16.9 ps     -4.2 ps
hold endpoints missing at FF            11           4
data slew misses at SS / FF             10 / 0       78 / 109
clock-pin slew at TT (limit 60 ps)      passed       117.7 ps
detailed route violations               0            0
placed cells                            38,617       39,466
SLVT share of cells                     9.0%         10.3%
port-register spread, SS                27.4 ps      39.2 ps
sign-off checks passed                  25           24
======================================= ============ ============

Setup now passes in both modes at SS, TT and FF. The worst stages at 840 ps
after extraction are the probe's correction (+2.7 ps), the node decode
(+4.0 ps) and the read-and-correct stage (+10.8 ps). The project's own
checks pass on this netlist and database: scan shift through all 16 chains
(440 cycles, 5,974 flops), the four-state reset simulation on the RTL and
on the netlist, SLVT share 10.28%, starting utilization 52.00%, and the
port registers within 42 ps of the mean at SS, TT and FF with the
extracted parasitics.

Still open
----------

- Hold: four endpoints at FF miss by up to 4.2 ps, from the request
  register to the S0 enable pin. The macro enable pins need more hold
  margin in the repair.
- Data slew: 78 to 109 pins over 0.32 ns, worst 0.362 ns at FF. The flow
  repairs slew at global route but not after detailed routing.
- Clock slew: nine flops behind one clock gate see 117.7 ps at TT. The
  tree builder left that gated branch unbuffered.
- Mutants: 25 of 30 caught, as in route-1, since the bench did not change.

Each of these is a change to the flow's repair steps or to the tests, not
to the RTL, and a scripted ECO on the routed database is the next step.
The flow changes of commit cf85b63 aim at the first three and have not
been run through routing.

The last full sign-off run on this database, at commit 26b701b with
``--record``, gave SIGNOFF OPEN: 24 checks passed and the four above are
on the pending list. An earlier run with a later draft of the testbench
failed gate simulation in the register-map run (the bench drove 128 valid
slots in a row on both netlists), so that draft was set aside.
