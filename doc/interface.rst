Farad-MLE interface
===================

Farad-MLE has a request port on the west edge, a response port on the east
edge, both on ``core_clk``, and a control port on the north edge on
``ctl_clk``. The two clocks are asynchronous. Scan pins are on the south
edge.

Ports
-----

================== ===== ====== ========== =========================================
port               dir   width  clock      meaning
================== ===== ====== ========== =========================================
``clk``            in    1                 core clock (SDC clock ``core_clk``)
``rst_n``          in    1      async      core reset, active low
``ctl_clk``        in    1                 control clock (SDC clock ``ctl_clk``)
``ctl_rst_n``      in    1      async      control reset, active low
``req_valid``      in    1      core_clk   a request is on the bus this cycle
``req_source``     in    32     core_clk   source address
``req_group``      in    32     core_clk   group address
``req_iif``        in    10     core_clk   ingress interface
``req_tag``        in    16     core_clk   returned with the response
``rsp_valid``      out   1      core_clk   a response is on the bus this cycle
``rsp_tag``        out   16     core_clk   the request's tag
``rsp_rlp``        out   16     core_clk   replication-list pointer
``rsp_class``      out   2      core_clk   0 miss, 1 (S,G) hit, 2 (\*,G) hit, 3 error
``rsp_action``     out   2      core_clk   0 pass, 1 drop, 2 punt
``ctl_req``        in    1      ctl_clk    access request
``ctl_write``      in    1      ctl_clk    1 write, 0 read
``ctl_addr``       in    8      ctl_clk    register number
``ctl_wdata``      in    32     ctl_clk    write data
``ctl_ack``        out   1      ctl_clk    access done, one cycle
``ctl_rdata``      out   32     ctl_clk    read data, valid with ``ctl_ack``
``ctl_irq``        out   1      ctl_clk    interrupt, level
``scan_en``        in    1                 scan shift enable
``scan_mode``      in    1                 test mode, bypasses the reset synchronizers
``scan_in``        in    16                chain inputs (15 core, bit 15 control)
``scan_out``       out   16                chain outputs, 0 while ``scan_en`` is low
================== ===== ====== ========== =========================================

Every output is driven by a register. ``rsp_tag``, ``rsp_rlp``,
``rsp_class`` and ``rsp_action`` are 0 in every cycle in which ``rsp_valid``
is low, and ``ctl_rdata`` is 0 in every cycle in which ``ctl_ack`` is low.

Request and response
--------------------

The bus has no backpressure. A request is taken in every cycle in which
``req_valid`` is high. Its response appears exactly 26 cycles later: a
request sampled at the rising edge that ends cycle 0 has ``rsp_valid`` high
in cycle 26. The parser leaves at least one cycle in 128 with ``req_valid``
low, and table commands use those slots.

After ``rst_n`` rises, counting rising edges of ``clk`` as 1, 2, 3 and so on,
every request sampled at edge 4 or later is accepted. Requests sampled at
edges 1 to 3 may be dropped, and requests sampled while ``rst_n`` is low are
dropped. Responses due in the first three cycles after ``rst_n`` falls may or
may not appear, and no later response appears for a request accepted before
the reset.

With ``scan_mode`` high and ``scan_en`` low the block works as in functional
mode, except that ``rst_n`` reaches the core without its synchronizer. Every
request sampled at edge 1 or later is then accepted, and a request sampled
while ``rst_n`` is low may or may not be answered. Responses in flight at the
fall follow the rule above.

The response's class, pointer and action follow the winner order and the
RPF rule of the specification. The RPF rule compares ``req_iif`` with the
winner's interface. In the 1.3 revisions an entry whose interface is 1023
passes every ``req_iif`` and never punts for RPF, while releases 1.0 to 1.2
pass it only for a ``req_iif`` of 1023. Software that needs a strict check
on interface 1023 must not use it as an RPF interface from 1.3 on.

Control port
------------

The master raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and
``ctl_wdata`` and holds them until it samples ``ctl_ack`` high. The port
samples the request at a rising edge, and when it serves it, ``ctl_ack`` is
high for exactly the next cycle, with ``ctl_rdata`` for a read. A write takes
effect at that same edge. The port serves nothing in a cycle in which
``ctl_ack`` is high, so a master that keeps ``ctl_req`` high starts its next
access in the cycle after ``ctl_ack``. An access that the port holds off
simply waits, with ``ctl_req`` high, until it is served.

The port holds off:

- every access while ``ctl_rst_n`` is asserted or its synchronizer has not
  released it (edges 1 to 3 after it rises). The assertion passes the same
  synchronizer, so an access sampled at the first two edges after
  ``ctl_rst_n`` falls may still be served, even when the second of them
  comes after ``ctl_rst_n`` rises;
- writes to the staging and command registers while the busy flag is set or
  the core is in reset;
- reads of the read-back and snapshot registers while the busy flag is set
  or the core is in reset.

Register map
------------

Addresses are register numbers. Unlisted addresses read 0 and ignore writes,
and are always served. Bits outside a register's named fields read 0.

====== ================= ===== ========= ============================================
addr   name              type  reset     content
====== ================= ===== ========= ============================================
0x00   STAGE_DATA0       RW    none      staging data bits 31:0
...    ...
0x07   STAGE_DATA7       RW    none      staging data bits 255:224
0x08   STAGE_ADDR        RW    none      [7:0] word address, [12:8] table number
0x09   STAGE_INJECT      RW    none      [7:0] bit A, [8] flip A, [23:16] bit B, [24] flip B
0x0A   COMMAND           RW    0         [1:0] op, [2] clear (snapshot only), [5:4]
                                         miss action
0x0B   STATUS            RO    see text  [0] busy, [1] done, [2] aborted, [3] core in
                                         reset, [4] error flag, [5] request, [6]
                                         acknowledge, [7] abort, [8] core active
0x0C   IRQ_ENABLE        RW    0         [0] error flag, [1] command end
0x0D   IRQ_STATUS        RW1C  0         [0] error flag seen, [1] command ended
0x10   READBACK0         RO    none      read-back code word bits 31:0
...    ...
0x17   READBACK7         RO    none      read-back code word bits 255:224
0x18   SEC_COUNT         RO    none      [15:0] single-bit counter at the snapshot
0x19   DED_COUNT         RO    none      [15:0] double-bit counter at the snapshot
0x1A   ERROR_SNAPSHOT    RO    none      [0] error flag, [2:1] miss action, at the snapshot
0x1F   ID                RO    constant  0x464D4C45
====== ================= ===== ========= ============================================

STATUS resets to busy set and every other control-side bit clear. Writing
COMMAND clears done and aborted. After a control reset with the core idle,
busy clears at the fifth ``ctl_clk`` edge after ``ctl_rst_n`` rises. Bits 3,
4, 6, 7 and 8 are the core's signals after their synchronizers. ``ctl_irq`` is
high while any bit of IRQ_STATUS is set together with its enable bit.
IRQ_STATUS bit 0 is set at each rise of the core's error flag, an error in
the same cycle as a clear counting as one. Each rise reaches the control
side as a notice that the core holds until the control side's copy of it
comes back, a round trip of at most six ``ctl_clk`` periods and seven core
cycles. Rises closer together than that set it for the first, and once more
for the rest when the round trip ends. A control reset clears it. A rise less
than a round trip and three ``ctl_clk`` periods before ``ctl_rst_n`` rises
may set it again after the reset, and a flag that rose earlier sets it
again only at its next rise. A rise less than a round trip and three
``ctl_clk`` periods before ``rst_n`` falls may set nothing, since the reset
also clears the flag. Bit 1 is set when a command ends (done or
aborted).

Table numbers
~~~~~~~~~~~~~

====== ======= ========== ============================================
number bank    macro      staging data used
====== ======= ========== ============================================
0      S0      256x32     bits 25:0
1-6    S1-S6   256x64     bits 56:0
7      SR      256x64     bits 56:0
8      G0      256x32     bits 25:0
9-13   G1-G5   256x64     bits 56:0
14     GR      256x64     bits 56:0
15     W0      256x256    bits 246:0
16     W1      256x256    bits 246:0
17     O0      256x128    bits 119:0
18     O1      256x128    bits 119:0
====== ======= ========== ============================================

Table numbers 19 to 31 are not banks: a write or read-back to them goes
through the handshake and changes nothing. The read-back register then holds
0.

Commands
~~~~~~~~

Writing COMMAND starts a command and sets the busy flag. The op field
selects it.

== ============== ==========================================================
op name           action
== ============== ==========================================================
0  write          encode the staging data for the table's word width, flip
                  the injection bits (two flips of one bit cancel, and an
                  index at or beyond the table's code-word width flips
                  nothing), and write the code word at the staging address
                  in an idle request slot
1  read-back      read the code word at the staging address, raw (stored
                  inversions and any errors included), into READBACK0 to 7,
                  zero-extended to 256 bits
2  snapshot       copy the counters, the error flag and the miss action into
                  SEC_COUNT, DED_COUNT and ERROR_SNAPSHOT; with clear set,
                  then clear the counters and the error flag
3  miss action    set the core's miss action to field [5:4] (0 pass, 1 drop,
                  2 punt; 3 is stored as 2, punt)
== ============== ==========================================================

A command ends when the core acknowledges (STATUS done) or aborts (STATUS
aborted), and the busy flag clears once the core side is idle again. A write
or read-back takes the first idle request slot sampled at ``clk`` edge 5 or
later after the ``ctl_clk`` edge that serves COMMAND, counting the first
``clk`` edge after it as 1 (edge 6 where the request's synchronizer resolves
a cycle late). A snapshot and a miss-action command wait for no slot.
Software polls STATUS until busy is clear, or waits for the command-end
interrupt.

Where requests meet
-------------------

================================================================ ==========================================
case                                                             outcome
================================================================ ==========================================
lookup before the command's slot, any bank                       sees the old word
lookup after the command's slot, any bank                        sees the new word
read-back against lookups                                        reads the word as the slot finds it
miss-action command against lookups                              a response takes the miss action in force
                                                                 when it is formed, so every response after
                                                                 the command ends has the new action, and
                                                                 none goes back to the old one
two commands back to back                                        the second is held off until the first
                                                                 has ended and the core is idle
staging or command write during busy                             held off, served when busy clears
read of READBACK or snapshot registers during busy               held off, served when busy clears
read of control-side registers during busy                       served
any access during the control reset                              held off
command, READBACK or snapshot access during core reset           held off, served after the core's reset
                                                                 state is seen released
command served during a core reset that STATUS does not yet show aborted, or carried out with STATUS done;
                                                                 never half written
command in flight at a control reset                             carried out or not, never half written.
                                                                 STATUS done and aborted stay clear for it,
                                                                 and IRQ_STATUS bit 1 is not set. Busy
                                                                 holds off the next command until the core
                                                                 is idle
command in flight at a core reset                                aborted, or done if the core acknowledged
                                                                 first; the word is written or not, never
                                                                 half written
request sampled at edges 1 to 3 after rst_n rises                may be dropped
request sampled at edge 4 after rst_n rises                      accepted, with its response 26 cycles on
control access sampled at edge 4 after ctl_rst_n rises           served as usual
error flag against a snapshot with clear                         an error in the same cycle as the clear is
                                                                 counted after it (the order is fixed: copy,
                                                                 clear, then count)
================================================================ ==========================================
