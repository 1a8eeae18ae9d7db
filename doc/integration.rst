Integration notes
=================

Farad-MLE is delivered as one hard block with its own clock tree and power
grid. The chip places one instance per 800G ingress pipe, four in all, and
each instance holds its own copy of the tables. The port list, the control
registers and the ordering rules are in the interface specification.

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
                          delays, and without the input driving cells
``farad_mle.v``           the final Verilog netlist with scan inserted
``farad_mle.spef``        extracted parasitics of the routed block (ASAP7 has
                          one set of extraction rules for every corner)
``farad_mle_MODE.sdc``    the sign-off constraints of each mode, flat, at the
                          revision's period
``SHA256SUMS``            hashes of the views above
========================= ====================================================

Clocks and resets
-----------------

- ``clk`` (``core_clk``) runs at 840 ps in the base revision and 806 ps in
  the ECO revision. Its pin is on the north edge near the centre. The block
  has its own balanced tree to every flop, clock gate and macro clock pin.
- ``ctl_clk`` runs at 5 ns and is asynchronous to ``clk``. Every crossing
  inside the block is synchronized, so the chip needs no relation between
  the two.
- ``rst_n`` and ``ctl_rst_n`` are asynchronous, active low, and pass a
  two-flop synchronizer each. Either may be applied alone. A request is
  accepted from the fourth ``clk`` edge after ``rst_n`` rises, and a
  control access from the fourth ``ctl_clk`` edge after ``ctl_rst_n``
  rises.
- In test mode ``scan_mode`` bypasses both reset synchronizers and
  ``scan_en`` selects the scan inputs. Both clocks then run at 10 ns, and
  ``scan_en`` is timed as an input with the shift mode's port budget.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers, so the chip's clock tree must deliver ``clk`` to the pin with the
same latency that it gives the chip's own flops at the parser and the
replication stage.

============= ======== ================================ ==========================
ports         edge     budget                           registers
============= ======== ================================ ==========================
``req_*``     west     input delay 40% of the period    input register, no logic
``rsp_*``     east     output delay 45% of the period   output register, no logic
``ctl_*``     north    2.0 ns in and out at 5 ns        control port registers
``scan_*``    south    shift mode, 10 ns
============= ======== ================================ ==========================

Every input is characterized with a ``BUFx2_ASAP7_75t_L`` driver and every
output with a 4 fF load.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS), at a 21.6 um pitch,
where the chip's bump array feeds it. M8 and M9 belong to the grid, so chip
signals may cross the block on M8 and M9 only between the straps, and
signals inside the block use M1 to M7. The static IR-drop limit of 2% per
rail is used by the block alone, since it is one flat level.

Scan
----

The block has 15 ``clk`` chains on ``scan_in[14:0]`` and ``scan_out[14:0]``
and one ``ctl_clk`` chain on ``scan_in[15]`` and ``scan_out[15]``. Chains
never cross clock domains. Every flop is a scan flop except the
synchronizer stages. ASAP7's scan flop has only an inverted output, so each
chain inverts at every flop; the ATPG setup must count the inversions.

Macros
------

The block contains 19 fakeram macros (2 x 256x32, 13 x 256x64,
2 x 256x256, 2 x 256x128). Their timing rests on the kit's typical-only
model, derated by 10%, so every macro figure is an estimate.
