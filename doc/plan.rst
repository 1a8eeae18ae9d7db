Farad-MLE specification
=======================

Farad-MLE looks up a multicast route for every packet of one 800G ingress
pipe. Each request carries a 32-bit source, a 32-bit group, a 10-bit ingress
interface (iif) and a 16-bit tag. Two compressed multibit tries reduce the
source and the group to an 8-bit source label and an 8-bit group label. A
two-way hash table keyed on the label pair gives the (S,G) entry, with one
dependent overflow probe and a fallback to the group's (\*,G) entry. The
response returns the replication-list pointer (RLP), the hit class and the
action (pass, drop or punt) after the reverse-path-forwarding (RPF) check.

The block is one flat level, ``farad_mle``, in ASAP7 with 19 fakeram macros.
It accepts one lookup in every ``core_clk`` cycle and answers each one exactly
26 cycles later. Tables are loaded through a register port on ``ctl_clk``.
Ports, registers and the ordering rules seen at them are in the interface
specification (``doc/interface.rst``).

Targets
-------

=========================== ===========================================
item                        target
=========================== ===========================================
core clock                  840 ps base, 806 ps after the timing ECO
control clock               5 ns, asynchronous to the core clock
scan shift                  10 ns on both clocks
corner for setup            SS, 0.63 V, 100 C; hold also at FF
uncertainty                 25 ps setup, 10 ps hold
throughput                  one lookup per core cycle
latency                     fixed, at most 32 core cycles (26 built)
outline                     2:1 rectangle, 52% starting utilization
routing                     signals M1 to M7, grid on M8 and M9
SLVT share                  at most 32% of cells (base aim under 15%)
static IR drop              2% per rail
=========================== ===========================================

Lookup
------

Source walker
~~~~~~~~~~~~~

The source walker has a 256-word first level (S0), indexed by
``source[31:24]``, six stride-4 trie levels (S1 to S6) that take
``source[23:0]`` four bits at a time, most significant first, and a result
bank (SR). S0 holds every prefix of length 0 to 8 by expansion. The node at
level k covers prefix lengths 8+4(k-1) to 8+4(k-1)+3 in its internal bitmap.
A prefix of length 8 is held in S0 only, so internal bitmap bit 0 of an S1
node is never set by the table builder; the hardware decodes it like any
other bit. In S6 the child bitmap holds the prefixes of length 32, since
there is no level below.

Group walker
~~~~~~~~~~~~

The group walker has the same structure below the fixed 224/4. A group whose
top four bits are not ``1110`` is a miss and reads no bank of either walker.
G0 is indexed by ``group[27:20]`` and holds the group prefixes of length 4 to
12. Five levels (G1 to G5) take ``group[19:0]``. In G5 the child bitmap holds
the prefixes of length 32. The result bank (GR) gives the group label and the
group's (\*,G) entry.

First-level word (S0, G0), 26 data bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ===================== ===========================================
bits    field                 meaning
======= ===================== ===========================================
0       ``child_valid``       a level-1 node exists for this index
8:1     ``child_ptr``         its word address in S1 (G1)
9       ``result_valid``      a prefix of length up to 8 (12) matches
17:10   ``result_ptr``        its word address in SR (GR)
25:18   reserved              written as 0, ignored
======= ===================== ===========================================

Trie node word (S1 to S6, G1 to G5), 57 data bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ===================== ===========================================
bits    field                 meaning
======= ===================== ===========================================
14:0    ``internal``          prefixes of relative length 0 to 3
30:15   ``child``             children; in S6 and G5 the length-4 prefixes
38:31   ``child_base``        word address of the first child; in S6 and
                              G5 of the first length-4 result
46:39   ``result_base``       word address of the first result
56:47   reserved              written as 0, ignored
======= ===================== ===========================================

Let ``key`` be the node's 4-bit chunk of the address. A prefix of relative
length l (0 to 3) whose value is the top l bits of its chunk, v, sits at
internal bit ``p = 2**l - 1 + v``. So bit 0 is length 0, bits 1 and 2 are
length 1, bits 3 to 6 length 2 and bits 7 to 14 length 3.

A node decodes in one cycle:

- Child: the child exists when ``child[key]`` is set, at word
  ``child_base + popcount(child[key-1:0])`` of the next level.
- Internal match: the longest l whose bit ``2**l - 1 + (key >> (4-l))`` is
  set. Its result is at ``result_base + popcount(internal[p-1:0])``. The
  length-as-mask method serves here: the masks of the matching prefixes are
  ORed and the result selects the longest one (A Longest Prefix Match Search
  Engine for Multi-Gigabit IP Processing, section III.A).
- Last level: where ``child[key]`` is set, the length-4 prefix matches and
  wins over any internal match. Its result is at
  ``child_base + popcount(child[key-1:0])``, so the last level decodes with
  the same two parallel adds as the others. The table builder places the
  length-4 results right after the internal ones.

Sums are modulo 256. The table builder never lets a node's children or
results wrap. The walker keeps the deepest match found. When a node has no
child for the key, the later levels are idle for that lookup and the best
match stands.

Result words (SR, GR), 57 data bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ===================== ===========================================
bits    field                 meaning
======= ===================== ===========================================
7:0     ``label``             source label (SR) or group label (GR)
8       ``star_valid``        GR only: the group has a (\*,G) entry
18:9    ``star_iif``          GR only: its RPF interface (1023 as in ``iif``)
34:19   ``star_rlp``          GR only: its replication-list pointer
35      ``star_rpf_punt``     GR only: punt, not drop, when RPF fails
56:36   reserved              written as 0 (SR: bits 56:8)
======= ===================== ===========================================

(S,G) entry, 44 bits
~~~~~~~~~~~~~~~~~~~~

======= ===================== ===========================================
bits    field                 meaning
======= ===================== ===========================================
0       ``valid``             entry in use
8:1     ``source_label``
16:9    ``group_label``
26:17   ``iif``               RPF interface; from 1.3, 1023 accepts every interface
42:27   ``rlp``               replication-list pointer
43      ``rpf_punt``          punt, not drop, when RPF fails
======= ===================== ===========================================

Bucket word (W0, W1), 247 data bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry e (0 to ``ENTRIES_PER_BUCKET``-1) is at bits ``44e+43 : 44e``. Bit 176
is the overflow pointer's valid bit and bits 184:177 its word address in the
way's own overflow bank (W0 to O0, W1 to O1). Entry slots above
``ENTRIES_PER_BUCKET`` and bits 246:185 are reserved and written as 0.

Overflow word (O0, O1), 120 data bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry 0 is at bits 43:0 and entry 1 at bits 87:44. Bits 119:88 are reserved.

Hash functions
~~~~~~~~~~~~~~

With ``s`` the source label and ``g`` the group label (8 bits each, ``rotl``
a left rotation within 8 bits):

- way 0 bucket: ``h0 = s ^ rotl(g, 1)``
- way 1 bucket: ``h1 = rotl(s, 3) ^ rotl(g, 6) ^ {s[3:0], g[7:4]}``

Winner order and response
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry matches when it is valid and both labels are equal. The winner is
the first match in this order: way 0 entries 0 up, way 1 entries 0 up, O0
entries 0 and 1, O1 entries 0 and 1. The overflow banks are read only when
neither way matches, each where its way's overflow pointer is valid.

======================================= ============ ======================
case                                    class        action
======================================= ============ ======================
a double-bit error in any word read     error (3)    punt
group outside 224/4                     miss (0)     miss action
no group result                         miss (0)     miss action
an (S,G) entry wins                     (S,G) (1)    RPF rule
no (S,G) match, group has (\*,G)         (\*,G) (2)    RPF rule
no (S,G) match, no (\*,G)                miss (0)     miss action
======================================= ============ ======================

The RPF rule passes (0) when ``req_iif`` equals the winner's interface, and
otherwise drops (1), or punts (2) where the winner's punt bit is set. With no
source result there is no source label, the buckets are not read, and the
(\*,G) rule applies.

From release 1.3, a winner whose interface is all ones (1023) accepts every
ingress interface. The rule then passes whatever ``req_iif`` is, and the
winner's punt bit never acts, so the control plane can turn the check off
for one route. This holds for an (S,G) winner from a bucket way or an
overflow bank and for a (\*,G) winner alike. Class, pointer, the error and
miss cases, the latency and the throughput are unchanged, and a double-bit
error still gives error and punt. An interface numbered 1023 can no longer
be a strict RPF interface. Releases 1.0 to 1.2 compare 1023 like any other
value. The 1.3 revisions carry the change in metal alone, on the spare
cells of 1.2, and their RTL is the frozen RTL with the patch in ``eco/``.
``rsp_rlp`` is the winner's pointer for both hit classes and 0 for miss and
error. The miss action is a core register, set by command and reset to drop.

Release 1.3 in metal
^^^^^^^^^^^^^^^^^^^^

The wildcard is added beside the 1.2 compare, which stays as it is. Pass is
action 0 and the response register clears ``rsp_action`` on reset and on an
idle cycle, so the D input of each ``rsp_action`` flop can simply be forced
to 0 when

``wild = !walk_ded & !probe_ded & (bucket_hit ? &bucket_entry[9:0] : overflow_hit ? &overflow_entry[9:0] : star_found & &star_entry[9:0])``

With no double-bit error and a winner of interface 1023 the patched RTL
passes, and in every other case the D input keeps its 1.2 value, so an
error still punts. The terms are read from the registers that feed the
response unit, since register names survive every stage of the flow while
the compare's inner nets do not.

=============================== =========================================
term                            register
=============================== =========================================
``bucket_hit``                  ``u_probe.u_bucket_delay.stage[111]``
``bucket_entry[9:0]``           ``u_probe.u_bucket_delay.stage[93:84]``
``overflow_hit``                ``u_probe.overflow_hit``
``overflow_entry[9:0]``         ``u_probe.overflow_entry[9:0]``
``star_found``                  ``u_result_delay.stage[209]``
``star_entry[9:0]``             ``u_result_delay.stage[191:182]``
``walk_ded``                    ``u_result_delay.stage[180]``
``probe_ded``                   ``u_probe.probe_ded``
=============================== =========================================

The stage numbers follow the packing of each delay line, and ``make
rpf-taps`` proves on the frozen RTL that each register is the response
unit's input. The flops have only QN, so every term arrives inverted and
each all-ones test is an OR and NOR tree. Where repair has buffered a
register output, the edit reads the buffered copy nearest its spare.

The change takes 21 spare gates in five groups:

========= ======================================= ==============================
group     spares                                  function
========= ======================================= ==============================
g23       or4, nor3, nor2, and4                   star winner is a wildcard
g37       or4, nor2, nor3                         bucket bits 0 to 4, star bits
                                                  6 to 8
g25       or4, nor3, nor2, and4, inv1, nand3,     overflow winner, bucket
          aoi21, oai21                            winner, winner select
g26       or4, nor2, nor3, nand3                  bucket bits 5 to 9, overflow
                                                  bits 6 and 7 with the hit,
                                                  ``wild`` with both errors
g33       ao22, and4                              the two D inputs
========= ======================================= ==============================

The new nets are named ``rpf_*`` by what they carry (``rpf_star_wild``,
``rpf_winner_wild``, ``rpf_action_kept``, ``rpf_action_d0``). The logic has
35 inputs. Only the OR4, NOR3 and NOR2 of a group take the inverted
register outputs directly, which is 9 inputs a group less one for each OR4
that feeds a NOR. The 30 interface bits with ``star_found`` and
``overflow_hit`` fill exactly those gates of four groups, and the select, the
error term and the two D gates add the rest. We
use the four groups nearest the probe's output registers (g23 about 10 um
from them, g25, g26 and g37 20 to 25 um) and put the two D gates in g33,
12 um from the ``rsp_action`` flops. The reset path into ``rsp_action[0]``
runs through its gate, and the gate loses least there:

======================== ============ ============ ============ ============
``rsp_action`` D slack   [0] at 840   [1] at 840   [0] at 806   [1] at 806
======================== ============ ============ ============ ============
1.2                      +75.8        +103.6       +41.8        +69.6
1.3, D gates in g33      +18.6        +44.1        -15.4        +10.1
1.3, D gates in g26      +8.5         +25.1        -25.5        -8.9
======================== ============ ============ ============ ============

These are placement figures in ps (route-6's netlist, ideal clocks), and the
new logic itself has 250 ps of slack at 840 ps. The 806 ps revision is
therefore at risk at ``rsp_action[0]`` and is judged on its routed
database.

The edit clears don't-touch on the used spares. It clears it on a tie net
only while cutting that net's pins and then sets it again, since the net
still ties its group's other spares. The census then holds every other
spare as it was. After the change the nearest tied OR4, NOR3 and NOR2 is
39.5 um from the probe area, where it was 22.2 um, so a later change there
reaches farther.

The edit touches 67 nets: the 21 new ones, 35 register outputs, the two
old D nets and nine tie nets. ``make rpf-base`` and ``make rpf-eco`` copy the
1.2 database into ``build/rpf-base/frozen`` (``build/rpf-eco/frozen``) with
its hashes, make the edit inside an incremental global route, and route
only the touched nets with every other net held, as the ECO rounds do. Fill
must then find no gap, and the final views are written as the base flow
writes them. The targets then run the census, the cell count (no standard
cell may be added, removed, moved or resized) and the clock spacing, and
``make rpf-base-signoff`` runs the sign-off. ``make rpf-metal-early`` makes
the same edit on a placed database and runs the early and logic checks on
it (``runs/rpf-metal.rst``).

Banks read by a lookup
~~~~~~~~~~~~~~~~~~~~~~

A macro is enabled only when the lookup needs its word. The rules below
decide which words a lookup reads, and so which errors it sees.

- S0 and G0: every valid request whose group is in 224/4.
- S1 to S6, G1 to G5: when the previous level read without a double-bit
  error and has a child for the key.
- SR, GR: when the walk ended with a match and no double-bit error.
- W0 and W1, together: when both walkers gave a label with no double-bit
  error in any word read so far.
- O0 (O1): when neither way matches, no bucket word has a double-bit error,
  and way 0's (way 1's) overflow pointer is valid.

The two walkers run side by side, so a source word can be read for a lookup
whose group later misses. A double-bit error in any word read makes the
class error, ahead of every other outcome. A level that reads with a
double-bit error ends its walk. A single-bit error is corrected and the
lookup goes on as if the word had been read clean.

Error counting
~~~~~~~~~~~~~~

At the response, a lookup with any double-bit error adds one to the
double-bit counter and sets the sticky error flag. A lookup with a corrected
error and no double-bit error adds one to the single-bit counter. Both
counters are 16 bits and saturate. They are read through the snapshot
command (interface specification, commands).

Error-correcting code
---------------------

Every word is an extended Hamming code word with the data in the low bits.

============ ============= ============ ============ =================
bank kind    macro         data bits k  check bits   code word
============ ============= ============ ============ =================
first level  256x32        26           6            32
trie, result 256x64        57           7            64
overflow     256x128       120          8            128
bucket       256x256       247          9            256
============ ============= ============ ============ =================

With r check bits, data bit i takes the i-th Hamming position (counting from
1) that is not a power of two: 3, 5, 6, 7, 9 and so on. Check bit j, for j
below r-1, is the XOR of the data bits whose position has bit j set, and is
stored at bit k+j. The overall parity bit, stored at bit k+r-1, is the XOR of
all data bits and the first r-1 check bits. Check bits 0 and 1 are stored
inverted. So an all-zeros or all-ones word decodes as a double-bit error.

The decoder undoes the inversion and computes the syndrome s (the stored
check bits XOR those recomputed) and the parity p of the whole word.

- s = 0 and p = 0: no error.
- p = 1: a single-bit error at position s, corrected (s = 0 is the parity
  bit, a power of two is a check bit).
- s nonzero and p = 0: a double-bit error. The data is passed on uncorrected
  and not used.

Pipeline
--------

Cycle 0 is the cycle in which a request is on the pins. A macro samples its
address at the end of the cycle that computes it, and its data is corrected
in the next cycle.

======== ============================= ========================== =================================
cycle    source walker                 group walker               probe and response
======== ============================= ========================== =================================
0        input register                input register
1        S0 address                    G0 address
2        S0 read, correct              G0 read, correct
2k+1     Sk-1 decode, Sk address       Gk-1 decode, Gk address
2k+2     Sk read, correct              Gk read, correct
13       S5 decode, S6 address         G5 decode, best match
                                       registered
14       S6 read, correct              GR address
15       S6 decode, best match         GR read, correct
         registered
16       SR address                    group label held
17       SR read, correct              group label held
18                                                                hash, W0 and W1 address
19                                                                bucket words registered raw
20                                                                256-bit correction
21                                                                compares, overflow address
22                                                                overflow words registered raw
23                                                                128-bit correction
24                                                                overflow compares
25                                                                final select, RPF, response register
26                                                                response on the pins
======== ============================= ========================== =================================

Every bank is read at exactly one cycle of a lookup's life, so one lookup
per cycle never meets another at a macro. The latency is 26 cycles. Seven
cycles of the 32-cycle bound were held in reserve for the decode and probe
stages until RTL freeze. One of them is spent between the last level's
decode and the result bank address: that decode ranks two popcounts and
then picks the deepest match, and it missed 840 ps by 142 ps at placement
while the other levels' decodes came within 40 ps at 806 ps. Six cycles of
reserve remain.

The read-and-correct stage repeats eight times in series in the source
walker. Splitting it would add eight cycles and break the bound, so it must
close as one cycle. SLVT is allowed in its syndrome trees, and the syndrome
register may move from the read cycle into the decode cycle where placed
timing asks for it.

Table writes
------------

Software writes the staging registers and then the command register over the
control port. A command crosses to the core by a four-phase handshake: a
request from the control side, and from the core either an acknowledge or an
abort, each through a two-flop synchronizer. Each rise of the sticky error
flag, an error in the cycle of a clear included, raises an error notice that
crosses by a handshake of its own: the control side sets IRQ_STATUS bit 0 at
the notice's rise and returns its synchronized copy, and the core drops the
notice when that copy comes back. A rise while a notice is up waits and
raises the next one. The staging fields are held
stable while the request is up and cross as qualified data. The SEC-DED
encoders sit on that crossing. The core takes the request, loads the encoded
word (with the error-injection mask applied) into the core staging register,
and sets the ready flag one cycle later. It then takes the first idle request
slot (``req_valid`` low) seen while the ready flag is set, and sends a token
down the pipeline in that slot. At the target bank's address cycle the token
writes the staging word, or reads the word raw for a read-back.

A read-back word travels east in a registered bus, one register per macro
pair, to the read-back register. Only one command is in flight, so the bus
carries no tag. The core acknowledges once the token has left the pipeline.

Staging multicycle path
~~~~~~~~~~~~~~~~~~~~~~~

The staging register loads at edge L. The ready flag is set at edge L+1, so
the earliest slot is sampled at edge L+2 and the earliest write edge is L+3.
The staging register is not loaded again until the token has left the
pipeline. So the staging word is stable from two edges before to one edge
after every macro write edge, and the path from the core staging register to
the 1,664 ``wd_in`` pins and to the address multiplexers is a two-cycle
multicycle path with its hold check false. An assertion in the staging RTL
checks exactly this rule in every simulation. Address, chip-enable and
write-enable pins keep single-cycle timing and their hold buffers.

Resets
------

Resets are synchronous, because ASAP7 scan flops have no asynchronous reset.
Each pin passes a two-flop reset synchronizer, which ``scan_mode`` bypasses.
The reset state of each domain is synchronized into the other.

Core reset alone
~~~~~~~~~~~~~~~~

- The pipeline, the token, the ready flag, the counters, the sticky error
  flag, the miss action and the core half of the handshake are cleared.
  Lookups in flight give no response. Table contents are kept.
- The core ignores ``req_valid`` while its reset is asserted. Counting the
  rising edges of ``clk`` after ``rst_n`` rises as 1, 2, 3 and so on, a
  request sampled at edge 4 or later is accepted. Requests sampled at edges 1
  to 3 may be lost. The parser starts at edge 4.
- Responses that were due in the first three cycles after ``rst_n`` falls
  may or may not appear. After that, no response appears until the requests
  accepted after the reset.
- A request that the core sees up when its reset ends is answered with an
  abort, not carried out, and the status shows the command as aborted. A
  command cut by a core reset may or may not have written its word.
  Software issues it again.
- The read-back and snapshot registers are not reset, so a control read
  never sees them change under a core reset.

Control reset alone
~~~~~~~~~~~~~~~~~~~

- The request to the core drops. The staging data, address and injection
  registers are not reset.
- The busy flag is set, and it clears only when the synchronized core side
  shows neither acknowledge, abort nor core activity, with the request low.
  The core activity level is high from taking a request until the core is
  idle again. So a command that the core has taken completes with the data
  that it captured, and its acknowledge can never end a later command.
- A command in flight at a control reset may or may not be carried out. It
  is never half written.
- The control port holds off accesses around its own reset with the edge
  counts of the interface specification (control port), and staging and
  command writes then wait for the busy flag as well.

Clocks, scan and gating
-----------------------

``core_clk`` enters at the north edge near the centre and drives one
balanced tree to the flops, the clock gates and all 19 macro clock pins,
with the macros balanced against the flops. ``ctl_clk`` has its own tree.
Clock gates are ICG cells behind a wrapper, on the node, bucket, overflow,
staging and read-back registers, with ``scan_en`` on the test enable. Every
flop is a scan flop except the synchronizer stages. The core has 15 chains
and the control domain one, so no chain crosses domains, and no chain ends
on a synchronizer's first stage. In ``shift`` both clocks run at 10 ns with
``scan_mode`` at 1. ``scan_en`` is timed there as an input with the port
budget, so the shift paths, the capture paths (the reset bypass among them)
and the change between the two are all checked. In ``func`` it is held at 0.

Flops and clock buffers are LVT. SLVT is used only where a path needs it.

Floorplan
---------

The core is a 2:1 rectangle at 52% starting utilization, counting macros and
synthesized standard cells. Macro area is 18,226 um2 (2 x 8.36 x 42,
13 x 16.72 x 42, 2 x 33.25 x 84 and 2 x 16.72 x 84).

- Source walker macros line the north edge and group walker macros the
  south edge, west to east in pipeline order. Walker logic and the request
  pipeline run west to east in the middle band.
- Macros face each other in pairs across a shared pin channel (S0|S1,
  S2|S3, S4|S5, S6|SR, and G0|G1, G2|G3, G4|G5, then GR). North macros are
  mirrored so that their pins face the middle band.
- W0 (north) and W1 (south) face each other across a channel with their
  data pins near mid-height. W0 is not mirrored and W1 is. O0 and O1 follow
  as a second facing pair. The 84 um macros of the two rows never overlap
  in x.
- Response logic and its output registers sit in the north-east corner by
  the east edge. Control logic and staging sit in the middle band near the
  north control pins.

Signals use M1 to M7 and the grid owns M8 and M9. The grid has M1 and M2
rails, M5 and M6 straps joined to the macros' M4 supply pins, and an M8 and
M9 mesh.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers hold spare cells, so that a logic change
after tapeout can be made in metal and vias alone. The spares are placed in
a stage of their own (``flow/spares.tcl``) after the power grid and before
placement, at fixed places, so the placer, the tree, every repair and the
timing-ECO rounds work around them.

A group holds 16 gates and a flop that cover the usual late fixes, with its
own tie cells. All are LVT, the flavour of the logic's usual cells.

=========================== ==================================== =====
kind                        cell                                 count
=========================== ==================================== =====
inverter                    INVx1, INVx2                         2
buffer                      BUFx2, BUFx4                         2
2-input NAND and NOR        NAND2x1, NOR2x1                      2
3- and 4-input              NAND3x1, AND4x1, NOR3x1, OR4x1       4
and-or-invert               AOI21x1, OAI21x1                     2
XOR and XNOR                XOR2x1, XNOR2x1                      2
2-input mux (AO22 form)     AO22x1                               1
scan flop                   SDFHx1                               1
tie cells                   TIELOx1, TIEHIx1                     2
=========================== ==================================== =====

Every input is tied in its group: the NAND and AND inputs to the tie-high
cell and all others, the flop's clock, data, scan input and scan enable
among them, to the tie-low cell. Each tie net then has 9 or 32 loads.
Every output is open, and no spare is on a scan chain or a clock net. A
spare is named ``spare_gNN_KIND`` and its tie nets ``spare_gNN_low`` and
``spare_gNN_high``, so that the flow, the checks and a later ECO find them
by name. The gates, ties and tie nets are don't-touch. The flop is fixed
but not don't-touch, because a don't-touch flop stops the tree builder
(ODB-0370), and the spare census holds it in place instead.

The groups stand on a regular grid of 25 um pitch, offset by half a pitch
from the core's lower-left corner, which is within the 30 um bound and
leaves every point of an open band within 18 um (half the diagonal) of a
group. A grid point on a free row gets a group. A point in a soft-blocked
trie pin channel sends one group to that channel's mouth on the middle
band instead, so the channels stay free for wires and hold buffers. A
point on a macro gets none. The narrow strips between macros (the columns
beside W1, W0, O0 and O1, and the east strip beyond O1) can fall between
grid points, so the stage then samples the free rows and gives a group to
the sample farthest from every group, until every sample lies within
22 um of one. A region that the grid misses gets its groups this way.

On the frozen floorplan this gives 42 groups: 32 on the grid, 4 at
channel mouths and 6 in the strips. They cover the middle band, the hash,
probe and response area in the east and the control area in the north.
That is 756 cells and 90 um2 of cell area, 1.9% of the 39,328 cells of
route-4 and 0.2 points of utilization. Each group fits in two adjacent
rows and at most 8 um of width. The spare census (``make check-spares``)
measures every free row and finds each kind within 22.2 um of every row
point, since the stage samples only every fourth row.

RTL freeze
----------

The RTL is frozen at commit 92b6c97. The last changes before it came from
placed timing: the node decode with ranks formed for every key value, one
reserve cycle ahead of the result bank address, and the last level's child
base as the address of its length-4 results (``runs/place-trial.rst``).
From freeze on, an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI.

At 52% starting utilization the synthesized netlist of the frozen RTL
(29,831 cells, 4,304 um2 of standard cells with 18,226 um2 of macros) gives
a core of 292.84 x 147.96 um (43,329 um2) and a die of 297.16 x 152.28 um
(45,252 um2), with a 2.16 um margin. The die area is the outline goal from
freeze on.

The requirements estimate about 50,000 cells. We correct that estimate to
the measured size at ``ENTRIES_PER_BUCKET`` = 4, the largest accepted value:
29,831 synthesized and 39,466 placed cells in run route-2. Nothing was
padded and nothing was cut to move the count toward the estimate.

Netlist freeze
--------------

Release 1.2 is frozen on the route-6 database, built from an empty build
folder by ``make`` at commit 862e085 (``runs/route-pass6.rst``).
Its RTL is that of commit 862e085, which changed how the error flag's rises
reach IRQ_STATUS, so the netlist is synthesized again. It adds the spare
cells of the floorplan section. Route-5, the 1.2 base before that RTL
change, is recorded in ``runs/route-pass5.rst`` and is not shipped.

Release 1.1 is frozen on the route-4 database, built from an empty build
folder by the flow of commit be0106a and finished by that of commit
0c2b7cb, which removed the Vt stage and wrote the same final DEF
(``runs/route-pass4.rst``). It is signed off at commit 9b8535d. Its RTL
is the frozen 92b6c97, as in 1.0. The clock tree stage changed, so the
base netlist differs from 1.0's in its clock buffers and in what the
repair stages then added, and the ECO rounds of 1.1 start from this
database.

Release 1.0, the released freeze before it, is the route-3 database,
built by the flow of commit 5900bd6 and signed off at commit 3ed4760. It
stays as it was shipped, at commit 133b2a8.

Each freeze's database and netlist are the frozen base of that release's
timing ECO. The ECO keeps the function,
the 26-cycle latency, the pins, the floorplan, the macro placement and the
clock tree, and changes only sizes, Vt flavours, buffering, pin swaps and
local moves, at most 3% of the base's standard cells added or moved in a
round.
