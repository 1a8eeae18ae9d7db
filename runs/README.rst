Runs
====

Each row is one run of the flow at ``ENTRIES_PER_BUCKET`` = 4, with setup
at SS (0.63 V, 100 C), 5% OCV, 10% on the macros and 25 ps uncertainty.
Up to placement the parasitics are estimated from placement and the clocks
are ideal. WNS and TNS are in ps. Hold, overflow and DRC are filled in from
the clock tree and routing on. Area is standard-cell area without taps, in
um2. The commit is the one whose RTL the run used; the records name the
scripts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - period
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - place-0
     - cf7baac
     - placement
     - 840
     - -267.4
     - -37,684
     - n/a
     - n/a
     - n/a
     - 4,809 (30,859 cells)
   * - place-1
     - 70316f4
     - placement
     - 840
     - -141.7
     - -1,730
     - n/a
     - n/a
     - n/a
     - 5,083 (33,625 cells)
   * - place-1
     - 70316f4
     - placement
     - 806
     - -175.7
     - -26,700
     - n/a
     - n/a
     - n/a
     - 5,083
   * - place-2
     - 160bfee
     - placement
     - 840
     - -114.4
     - -1,118
     - n/a
     - n/a
     - n/a
     - 5,080
   * - place-2
     - 160bfee
     - placement
     - 806
     - -148.4
     - not kept
     - n/a
     - n/a
     - n/a
     - 5,080
   * - place-3
     - 92b6c97
     - placement
     - 840
     - -4.8
     - -54
     - n/a
     - n/a
     - n/a
     - 5,072 (33,318 cells)
   * - place-3
     - 92b6c97
     - placement
     - 806
     - -38.8
     - -24,767
     - n/a
     - n/a
     - n/a
     - 5,072
   * - route-1
     - 92b6c97
     - GDS, sign-off
     - 840
     - -253.1 (-5.5 without scan_en)
     - -77,951
     - -16.4
     - 0
     - 0
     - 5,604 (38,617 cells)
   * - route-2
     - 92b6c97
     - GDS, sign-off
     - 840
     - +2.7
     - 0
     - -4.2
     - 0
     - 0
     - 5,671 (39,466 cells)
   * - route-2
     - 92b6c97
     - GDS
     - 806
     - -31.3
     - -5,996
     - -4.2
     - 0
     - 0
     - 5,671

   * - route-3
     - 92b6c97
     - GDS, sign-off
     - 840
     - +9.3
     - 0
     - +7.8
     - 0
     - 0
     - 5,757 (40,043 cells)
   * - route-3
     - 92b6c97
     - GDS
     - 806
     - -24.7
     - -6,099
     - +7.8
     - 0
     - 0
     - 5,757

   * - eco-1
     - 92b6c97
     - ECO round 1
     - 806
     - -18.7
     - -21.6
     - +5.1
     - n/a
     - 0
     - 5,757 (40,043 cells)
   * - eco-2
     - 92b6c97
     - ECO round 2, GDS, sign-off
     - 806
     - +12.8
     - 0
     - +4.7
     - n/a
     - 0
     - 5,757 (40,040 cells)

   * - route-4
     - 92b6c97
     - GDS, sign-off
     - 840
     - +7.2
     - 0
     - +6.2
     - 0
     - 0
     - 5,676 (39,328 cells)
   * - route-4
     - 92b6c97
     - GDS
     - 806
     - -26.8
     - -6,035
     - +6.2
     - 0
     - 0
     - 5,676

   * - route-5
     - 92b6c97
     - post-route round
     - 840
     - -4.1
     - -4.1
     - +6.8
     - 0
     - 0
     - 5,772 (40,143 cells, 756 spares)
   * - route-5
     - 92b6c97
     - Vt stage, GDS, sign-off
     - 840
     - +9.9
     - 0
     - +6.8
     - 0
     - 0
     - 5,772 (40,143 cells, 756 spares)
   * - eco-2 (route-5)
     - 92b6c97
     - ECO round 2, stopped in routing
     - 806
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 marker
     - n/a

   * - eco-1 (1.1)
     - 92b6c97
     - ECO round 1
     - 806
     - -10.4
     - -14.1
     - +5.0
     - n/a
     - 0
     - 5,676 (39,328 cells)
   * - eco-2 (1.1)
     - 92b6c97
     - ECO round 2, GDS, sign-off
     - 806
     - +0.7
     - 0
     - +5.0
     - n/a
     - 0
     - 5,676 (39,324 cells)

   * - route-6
     - 862e085
     - post-route round
     - 840
     - +3.7
     - 0
     - +7.7
     - 0
     - 0
     - 5,789 (40,454 cells, 756 spares)
   * - route-6
     - 862e085
     - Vt stage, GDS, sign-off
     - 840
     - +6.1
     - 0
     - +6.6
     - 0
     - 0
     - 5,789 (40,454 cells, 756 spares)
   * - eco-1 (1.2)
     - 862e085
     - ECO round 1
     - 806
     - -7.5
     - -7.5
     - +5.0
     - n/a
     - 0
     - 5,789 (40,454 cells)
   * - eco-2 (1.2)
     - 862e085
     - ECO round 2, GDS, sign-off
     - 806
     - +0.5
     - 0
     - +5.0
     - n/a
     - 0
     - 5,788 (40,450 cells)
   * - metal (1.3)
     - 862e085
     - metal edit on route-6, stopped in routing
     - 840
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 marker
     - n/a

Route-3's, route-4's and the ECO rounds' figures are the flow's own reports with
extracted parasitics; the sign-off figures are in their records. The row
eco-2 (1.1) is round 2 run again at commit ae1d8e3, with the via
resistance in its database; without it, at commit 0e67afc, the same cells
and wires read +5.5 and +4.7 ps. Release 1.0's eco-2 row reads its
database without via resistance, about 5 ps above sign-off's +7.3 ps. The ECO
rounds of release 1.0 start from route-3's database, and those of release
1.1 from route-4's, and each keeps its base netlist's logic.

Records of the runs that decided something:

- ``place-trial.rst``: the trial netlist through placement, the two RTL
  changes that it called for, and the timing of every walker stage at
  806 ps.
- ``route-pass1.rst``: the first pass to GDS and its full sign-off run.
- ``route-pass2.rst``: the second pass, with setup met at 840 ps.
- ``route-pass3.rst``: the third pass, rebuilt from an empty build folder,
  with the repair after routing and the Vt stage.
- ``eco-806.rst``: the two ECO rounds that take route-3 to 806 ps.
- ``route-pass4.rst``: the fourth pass, the base of release 1.1, with the
  corrected clock tree and post-route stages and without the Vt stage.
- ``eco-806-route4.rst``: the ECO rounds of release 1.1 on route-4.
- ``route-pass5.rst``: route-5, the first base of release 1.2 with spare
  cells, on the RTL before the error-notice change, and its ECO round 2
  that stopped in routing. It is not shipped.
- ``route-pass6.rst``: route-6, the base of release 1.2, on the RTL with
  the error-notice handshake.
- ``eco-806-route6.rst``: the ECO rounds of release 1.2 on route-6, with
  the first run's hold miss at SS.
- ``rpf-metal.rst``: the 1.3 metal edit on route-6's placed netlist, its
  logic checks against the patched netlist, the place of its D gates, and
  its routing on route-6 that stopped on one marker.
