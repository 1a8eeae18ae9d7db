First back-end pass
===================

The placed netlist of run place-3 (RTL of commit 92b6c97) was taken through
scan stitching, clock trees, global and detailed routing, fill and GDS with
the back-end scripts that commit 80f05dd holds, before that commit's
constraint change. The full sign-off command then ran on the result. This
is run route-1 in the table.

Results
-------

Detailed routing ended with no violation, and global routing had no
overflow. From the flow's own reports (extracted parasitics):

======================================= ============ ============
figure                                  840 ps       806 ps
======================================= ============ ============
setup WNS, core_clk group, SS           -5.5 ps      -39.5 ps
setup WNS, all paths, SS                -253.1 ps    -273.5 ps
hold WNS, FF                            -16.4 ps     -16.4 ps
placed cells, with buffers              38,617
utilization after fill and repair       55.0%
SLVT share of cells                     9.0%
core_clk insertion delay, SS / FF       365 / 225 ps
request registers off the mean, SS      25.3 ps
======================================= ============ ============

The full sign-off run passed 25 checks, among them design, bench (ten
runs), coverage (100% of lines, 99.4% of branches), gatesim, equivalence
(``equiv`` and ``rtl``), crossings, structure, routing, DRC, LVS, grid,
IR drop (1.38%), power (98.4 mW in the workload, 90.6 mW of it in the
macros, an estimate from the typical-only macro views) and clocks. It
failed four:

- ``slack``: every setup miss above 6 ps ran from ``scan_en`` to SE pins::

      fail setup/func/SS: -0.25488 ns (at least 0), scan_en to
          u_table_port.u_ctl_port.stage_words[152]_reg/SE

  and three to eleven hold misses of up to 30 ps ran from ``scan_in`` pins
  to the first flop of a chain.
- ``electrical``: ten read-back register inputs behind the W macros had a
  slew of 0.352 ns against 0.32.
- ``mutants``: 25 of 30 caught (83.3%, at least 85%); control mutants 18
  of 20.
- ``record``: no row in ``runs/signoff.csv`` yet.

Diagnosis and fixes
-------------------

The functional constraints left ``scan_en`` free, timed at 40% of the core
period, so its 6,000-load tree had to reach the control-domain flops within
one core period. That is no functional path: ``scan_en`` is static in
operation and the shift mode times it at 10 ns. The setup repair stalled on
those endpoints and left real paths unrepaired after the clock tree. The
functional constraints now hold ``scan_en`` at 0, and the flow reads its own
file that frees it for hold repair on the shift paths while leaving its
setup untimed.

The project's four-state reset check found ``scan_out`` bits unknown after
reset on a stitched preview netlist, because a chain can end on a data flop
that no reset clears. The stitch now puts an AND gate with ``scan_en`` ahead
of each ``scan_out`` buffer, and the interface specification states that
``scan_out`` is 0 while ``scan_en`` is low.

The slew misses and the port hold misses are for the next pass's repair
settings. The surviving mutants call for better tests.
