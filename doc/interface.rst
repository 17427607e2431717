Aurillac-VPR interface
======================

Aurillac-VPR executes the lane-crossing vector operations of one core: slides,
gathers, compress and reductions. It takes operations from the vector issue
stage, collects their sources from the eight lanes, and returns the results to
the lanes. This note gives what is seen at the ports and registers, in enough
detail to verify the block from it.

Terms
-----

- A vector register holds 2048 bits, sent as four 512-bit beats. Lane ``l``
  carries bytes ``8l`` to ``8l+7`` of every beat, so byte ``b`` of register
  ``r`` in a group is lane ``(b / 8) % 8``, beat ``b / 64``.
- SEW is the element width (8, 16, 32 or 64 bits). A group has ``n`` = 1, 2, 4
  or 8 aligned registers. VLMAX is ``n * 2048 / SEW``.
- Element ``i`` of a group is the SEW-wide field at byte ``i * SEW / 8`` of
  the group, counting beat by beat and register by register.
- Every port is sampled on the rising edge of its clock. A transfer on a
  valid/ready port happens at an edge where both are high. On the issue and
  lane source ports the sender holds valid and the transfer's fields
  unchanged from the cycle it raises valid until the transfer.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ===========================================================
port            dir width function
=============== === ===== ===========================================================
clk             in  1     core clock, 1.0 GHz; the 400 MHz test clock in shift
rst_n           in  1     core reset, active low, asynchronous assertion
clk_reg         in  1     register port clock, 250 MHz, asynchronous to clk
rst_reg_n       in  1     register port reset, active low, asynchronous assertion
scan_mode       in  1     high in both test modes
scan_en         in  1     high in shift
scan_in         in  16    chain inputs, chain ``c`` in group ``c / 4``
scan_out        out 16    chain outputs
scan_phase      out 2     shift group that takes the next clk edge
=============== === ===== ===========================================================

In func, clk_reg may stop while no register access is in progress. The lane
and issue ports do not need it.

Issue port (clk)
~~~~~~~~~~~~~~~~

================ === ===== ============================================================
port             dir width function
================ === ===== ============================================================
issue_valid      in  1     an operation is offered
issue_ready      out 1     the unit accepts it at this edge
issue_op         in  4     operation code, below
issue_sew        in  2     SEW: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
issue_lmul       in  2     group size ``n``: 0 = 1, 1 = 2, 2 = 4, 3 = 8 registers
issue_vl         in  12    vector length, 0 to VLMAX
issue_vd         in  5     destination group, aligned to ``n`` (any register for a reduction)
issue_scalar     in  64    slide offset, slide1 value, reduction start value, gather base
issue_tag        in  6     returned on issue_done_tag
issue_done_valid out 1     one-cycle pulse: an operation has finished
issue_done_tag   out 6     the finished operation's tag
================ === ===== ============================================================

Lane source ports (clk), lane ``l`` at bits ``[w*l+w-1 : w*l]`` of each bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ============= ================================================
port          dir width         function
============= === ============= ================================================
lane_in_valid in  8 (1 a lane)  a source beat is offered
lane_in_ready out 8             the unit accepts it at this edge
lane_in_data  in  512 (64)      the lane's word of the beat
lane_in_ew    in  16 (2)        element width of the beat, coded as issue_sew
============= === ============= ================================================

Lane return ports (clk)
~~~~~~~~~~~~~~~~~~~~~~~

=============== === ============= ==============================================
port            dir width         function
=============== === ============= ==============================================
lane_out_valid  out 8 (1 a lane)  a return beat is offered
lane_out_ready  in  8             the lane takes it at this edge
lane_out_data   out 512 (64)      the lane's word of the beat
lane_out_vreg   out 40 (5)        destination register
lane_out_beat   out 16 (2)        beat number in the register
lane_out_be     out 64 (8)        byte enables; bit ``k`` enables byte ``k`` of the word
lane_out_scalar out 8             the beat is a reduction result
=============== === ============= ==============================================

Register port (clk_reg)
~~~~~~~~~~~~~~~~~~~~~~~

========= === ===== ===================================================
port      dir width function
========= === ===== ===================================================
reg_req   in  1     request, four-phase handshake
reg_ack   out 1     acknowledge
reg_write in  1     1 for a write, 0 for a read
reg_addr  in  6     word address
reg_wdata in  32    write data
reg_rdata out 32    read data, valid while reg_ack is high
========= === ===== ===================================================

All outputs except scan_out and scan_phase are driven straight from registers.

Operations
----------

================ ======== ===============================================
issue_op         name     result
================ ======== ===============================================
0                slideup  ``vd[i] = vs2[i - off]`` for ``off <= i < vl``
1                slidedn  ``vd[i] = vs2[i + off]`` if ``i + off < VLMAX``, else 0, for ``i < vl``
2                slide1up ``vd[0] = x``, ``vd[i] = vs2[i - 1]`` for ``0 < i < vl``
3                slide1dn ``vd[vl-1] = x``, ``vd[i] = vs2[i + 1]`` for ``i < vl - 1``
4                gather   ``vd[i] = idx < VLMAX ? vs2[idx] : 0``, ``idx = vs1[i]``
5                gatherei ``vd[i] = idx < VLMAX ? vs2[idx] : 0``, ``idx`` a 16-bit element of vs1
6                compress ``vd[k] = vs2[i_k]``, ``i_k`` the ``k``-th ``i < vl`` with mask bit ``i`` set
8 to 15          reduce   ``vd[0] = start op vs2[0] op ... op vs2[vl-1]``
7                         reserved, never issued
================ ======== ===============================================

- ``off`` is issue_scalar as an unsigned 64-bit number. ``x`` is
  issue_scalar[SEW-1:0].
- Bits of issue_scalar that an operation does not use are ignored: those
  above SEW-1 for ``x`` and ``start``, those above bit 11 for gathers, and
  all of it for compress.
- Reductions: 8 sum, 9 signed max, 10 unsigned max, 11 signed min, 12
  unsigned min, 13 and, 14 or, 15 xor. ``start`` is issue_scalar[SEW-1:0].
  Sums wrap at SEW bits.
- Gather indices are narrowed to 16 bits as they enter. An index of 32 or 64
  bits with any bit above bit 15 set becomes 0xFFFF, which is past every
  group's last element, so it returns 0. 8- and 16-bit indices are zero
  extended. vrgatherei16 takes 16-bit indices at every SEW.
- A gather holds at most 1024 indices. vrgather.vv at SEW 8 with eight
  registers is issued as two operations with issue_scalar[11:0] at 0 and at
  1024: the first returns destination registers ``vd`` to ``vd+3`` from index
  registers ``vs1`` to ``vs1+3``, the second ``vd+4`` to ``vd+7`` from
  ``vs1+4`` to ``vs1+7``. Both read the whole data group, and other
  operations may be issued between the two halves. For every other gather
  issue_scalar[11:0] is 0.
- Compress takes its mask from register vs1, bit ``i`` for element ``i``.

Byte enables
~~~~~~~~~~~~

A destination element is written only where its byte enables are high. The
rest of the destination group keeps its old value, since the old destination
is never a source.

=========== ======================================================
operation   element ``i`` enabled when
=========== ======================================================
slideup     ``off <= i < vl``
slidedn     ``i < vl``
slide1up    ``i < vl``
slide1dn    ``i < vl``
gather      ``i < vl``, and ``i`` in the operation's half
compress    ``i < popcount(mask[vl-1:0])``
reduce      ``i = 0`` and ``vl > 0``
=========== ======================================================

Bytes whose enable is low are driven as 0, except on a reduction's result
beat, which carries the result in all eight lanes.

Sources
-------

Each lane sends the sources of every operation completely and in issue
order. For one operation, a lane sends:

1. Index or mask beats: a gather's index registers,
   or a compress's mask register vs1. A gather's index group starts at vs1
   and has ``n`` registers for vrgather.vv (four for each half of the split
   case) and ``max(1, n * 16 / SEW)`` for vrgatherei16. lane_in_ew gives the
   index width (SEW for vrgather.vv, 16 bits for vrgatherei16) and is
   ignored on mask beats. Every beat of every index register is sent, even
   where the group is only partly used. vrgatherei16 at SEW 8 with eight
   registers is not a legal combination and is never issued.
2. Data beats of the group vs2 to vs2+n-1, with lane_in_ew equal to SEW.

Registers are sent in ascending order and the beats of a register from 0 to
3. The unit places every beat by its order within the operation, so the
port carries no register number, beat number or index flag, and the issue
port carries no source register numbers. A lane that sends out of this order
gets wrong results. A lane may send the first beat of an operation before that operation is
issued; the beat then waits with ready low. Beats of one register are
accepted only once the staging slot that will hold it is free, and index
beats only once the index memory is free. The beats of the registers that a
slideup never reads (registers ``m`` to ``n-1``, see Resources that requests
share) take no slot and are accepted once the operation is issued. Lanes are
independent: one lane may
run many beats ahead of another.

Returns
-------

An operation returns these beats, on all eight lanes at once, with
lane_out_vreg and lane_out_beat naming the destination:

=========== =====================================================================
operation   return beats
=========== =====================================================================
slides      ``4n``: registers ``vd`` to ``vd+n-1`` in ascending order, beats 0 to 3
gather      ``4n``, or ``2n`` for each half of the split case
compress    ``4n``
reduce      one beat, vreg ``vd``, beat 0, lane_out_scalar high on all eight lanes
=========== =====================================================================

The result of a reduction is zero-extended to 64 bits in every lane, and only
lane 0's low SEW/8 byte enables are high (none when vl is 0).

- Return beats leave in issue order, and a younger operation's beat never
  passes an elder's on any lane.
- Each lane has its own return buffer, so lanes drain independently. A beat
  is offered on a lane whatever the state of lane_out_ready, and the unit
  stops producing beats only when a lane's buffer fills. A lane may
  therefore wait for valid before it raises ready. An offered beat and its
  fields stay unchanged until the lane takes it.
- An operation retires at the edge that takes its last return beat on the
  last of the eight lanes. issue_done_valid pulses once for each operation,
  in issue order, in the cycle after that edge.

Latency
~~~~~~~

Measured from the edge that accepts the final source beat of an operation on
the last lane to send it, with the unit otherwise idle and every
lane_out_ready high:

=============================== =============================================
event                           at most
=============================== =============================================
first return beat of a slide    12 clk edges
first return beat of a gather   ``11 + 64 / SEW`` clk edges
last return beat of a gather    ``11 + B * 64 / SEW`` clk edges, ``B`` its return
                                beats (``4n``, or ``2n`` for each half)
first return beat of a compress ``12 + ceil(vl / 8)`` clk edges
reduction result                ``8n + 18`` clk edges (``4n + 18`` with
                                REDUCE_LANES = 8)
=============================== =============================================

A gather resolves up to eight elements a cycle, so each of its beats needs
``64 / SEW`` cycles of reads. A compress scans eight mask bits a cycle.

The gather bounds assume indices without bank conflicts. These follow from two internal budgets: the first staged read at most six
cycles after the final source beat, and the result of a reduction at every
lane at most twelve cycles after its last beat enters the reduction tree.
The plan derives both.

Throughput
~~~~~~~~~~

Slides, alone or back to back, read and return one 512-bit beat a cycle once
their sources are in. Reductions read one beat every two cycles, since the
unit is built with four reduction lanes (REDUCE_LANES = 4), and one beat a
cycle with REDUCE_LANES = 8.

The workload figure ``slide_group_cycles`` is the spacing of the first return
beats of back-to-back eight-register slides, ``(t_S - t_2) / (S - 2)`` rounded
up, where ``t_i`` is the cycle of slide ``i``'s first return beat. It is at
most 32, for slides in one direction and for mixed directions alike, as long
as each slide's sources are in by its turn.

This holds for slides of every offset, including slideups by more than half
of their group alternating with other slides. The figure
``slide_group_cycles_far`` is the same spacing for slideups by 494 elements
at SEW 32 with eight registers alternating with slidedns by one.

Resources that requests share
-----------------------------

=========================== =============================================================
resource                    outcome
=========================== =============================================================
staging slots (16, a ring)  Each operation takes the next ``n`` slots in issue order,
                            except a slideup (issue_op 0), which takes only the
                            ``m = n - floor(min(off, VLMAX) * SEW / 2048)`` slots of the
                            registers that it reads. The beats of its other registers are
                            accepted without waiting for a slot and dropped. A register's
                            beats wait until its slot is released by the previous holder.
                            A slot is released at its holder's last read of it, or at
                            grant for a register that the holder never reads, in ring
                            order. An operation wakes only once all beats of its group
                            have been accepted in all eight lanes.
index memory                Held by one gather or compress from its first index beat to
                            its last index read, or to its grant for a holder that reads
                            no index (vl 0, or the second half of a split gather with vl
                            at most 1024). The next holder's index beats wait with ready
                            low, and the data beats behind them on that lane wait too.
staging read port           One operation at a time, in issue order.
return order                Issue order, on every lane. A slide's beats never overtake a
                            reduction result issued before it.
issue queue (16 entries)    issue_ready is low while 16 operations are in the unit. When
                            only the full queue holds it low, it rises at the edge that
                            ends the oldest operation's issue_done_valid pulse.
=========================== =============================================================

After a write that clears MODE.issue_hold, issue_ready rises at the clk edge
after the write is performed. After a memory test it rises as Memory test
gives.

Registers
---------

Word addresses. Reads of unlisted addresses return 0 and writes to them are
ignored. Bits that a register does not list read as 0.

======= ============ ==== ===============================================================
address name         kind fields
======= ============ ==== ===============================================================
0x00    ID           RO   0x56505231
0x01    MODE         RW   [0] issue_hold: issue_ready is held low,
                          [1] serial: one operation at a time (from
                          release 1.1), [31:2] read as 0 and ignored on
                          write
0x02    STATUS       RO   [0] busy, [1] bist_pending, [2] bist_running,
                          [3] illegal_issue (from release 1.3),
                          [12:8] operations accepted and not yet retired
0x03    OPS          RO   operations finished since core reset, wraps at 2^32
0x04    BEATS        RO   return beats that have entered the return buffers since
                          core reset, wraps at 2^32
0x08    BIST_CTRL    RW   write [0] = 1 to request a memory test; reads [0] pending or running
0x09    BIST_STATUS  RO   [0] done, [1] pass, [25:16] fail flag of each macro
======= ============ ==== ===============================================================

- busy is high while any operation is in the unit or any return beat is
  buffered.
- MODE, BIST_CTRL, BIST_STATUS and the counters are in the core domain and
  are cleared by a core reset. BIST_STATUS is also cleared when a memory
  test starts.
- BIST fail flags: bit 16+l for lane ``l``'s staging memory, bits 24 and 25
  for the two index memories.

Illegal issue flag
~~~~~~~~~~~~~~~~~~

STATUS[3] (illegal_issue) records that the issue port has accepted an
operation that the issue stage must never send, so that bring-up can tell a
fault of the issue stage from one of the unit. It is set at the clk edge
where issue_valid and issue_ready are both high and the operation is one of
these:

- issue_op 7 (reserved).
- vrgatherei16 (issue_op 5) with issue_sew 0 (SEW 8) and issue_lmul 3
  (eight registers).
- Any operation other than a reduction (issue_op 0 to 7) whose issue_vd is
  not a multiple of its group size ``n``. For ``n`` = 2, 4 and 8 that is
  issue_vd[0], issue_vd[1:0] or issue_vd[2:0] not zero. Reductions (issue_op 8
  to 15) may name any register.

The flag stays set until a core reset. It is cleared at the first clk edge
with rst_n low, like the other core-domain registers, and reads 0 after the
core leaves reset until another such operation is accepted. A register-domain
reset and writes to any address leave it unchanged. A read of STATUS that the
core performs at a clk edge after the accepting edge returns 1, so every read
whose reg_req rises after that edge does. A read performed at the accepting
edge itself returns the old value.

What the unit does with such an operation is otherwise not specified: its
results, its return beats and the operations behind it may be wrong, and the
unit may stop. A core reset brings it back to normal operation. With legal
operations only, the flag stays 0 and the unit behaves as release 1.2, cycle
for cycle. In capture mode the flag is set as in functional mode, and in
shift mode it is one of the scan flops.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The requester raises reg_req with reg_write, reg_addr and reg_wdata stable,
and holds them until reg_ack rises. The unit performs the access once, then
raises reg_ack with reg_rdata valid. The requester drops reg_req, and the
unit then drops reg_ack. A new request may start once reg_ack is low.

Memory test
-----------

A write of 1 to BIST_CTRL[0] requests a March C- test of all ten macros.
issue_ready is low from the clk edge after the write is performed. Lane
ports keep accepting the sources of operations already issued, and the test
starts when the unit is idle. While it runs, lane_in_ready and issue_ready
are low. A write that finds the unit idle holds issue_ready low for 1,284
cycles. With operations in flight, issue_ready rises 1,284 edges after the
edge at which the last of them retires. The fail flags are set as faults are
found, and done and pass at the end. The memories' contents are lost. A
request while a test is pending or running is ignored.

Serial mode
-----------

MODE[1] (serial) is for bring-up, where a fault in the overlap of operations
must be isolated without losing the unit. Its reset value is 0, and with 0
the unit behaves exactly as without the bit, cycle for cycle. With 1 an
operation wakes only after every elder operation has retired (its
issue_done_valid has pulsed), so its first staged read follows the last
return beat of the elder. Results are the same
in both modes. Only the overlap of operations changes.

- Rule at the ports: an operation accepted at the issue port after reg_ack
  rises for a write that sets MODE[1] offers no return beat before the
  cycle after its elder's issue_done_valid pulse. The rule holds until
  reg_req rises for a write that clears the bit. The first staged read
  comes at least two clk edges after that pulse, so in practice the gap is
  a slide's latency or more.
- A write of MODE[1] governs every wakeup from the second clk edge after
  the core performs the write, which is before reg_ack rises for it.
- Setting the bit while operations are queued or in flight: an operation
  that woke before that edge goes on and may overlap its elder. Every
  operation that wakes later waits until all of its elders have retired.
- Clearing the bit while operations wait: from that edge the oldest waiting
  operation wakes as in the other mode, and overlap resumes.
- issue_ready, the lane source ports and the staging slots are not affected.
  Sources of queued operations keep arriving while an elder runs, until the
  staging ring is full.
- A core reset clears the bit, as it clears the rest of MODE.
- A memory test is requested and run as in the other mode. The bit keeps its
  value through the test.

Resets
------

============================ ====================================================
event                        behaviour
============================ ====================================================
rst_n low                    From the first clk edge with rst_n low, lane_in_ready,
                             issue_ready, lane_out_valid and issue_done_valid are low,
                             and all queued operations, buffered beats, MODE,
                             BIST_CTRL and the counters are dropped.
rst_n rising                 The core leaves reset at the second clk edge after rst_n
                             rises. issue_ready is high after the third edge, and
                             lane_in_ready from then on once the beat's operation is
                             issued. A transfer offered from the first cycle is held
                             by the sender and taken then. In the test modes, where
                             the synchronizers are bypassed, the core leaves reset at
                             the first clk edge after rst_n rises, and issue_ready is
                             high after that edge.
rst_reg_n low                rst_reg_n must be low across at least one clk_reg edge.
                             reg_ack is low from the first clk_reg edge. A request in
                             progress is dropped; the core completes or abandons its
                             side of the handshake without a second access.
rst_reg_n rising             reg_ack can rise from the third clk_reg edge after
                             rst_reg_n rises. A reg_req that is still high when
                             rst_reg_n rises is a new request, and is performed and
                             acknowledged once.
register access and rst_n    The core performs no access from the second clk edge with
                             rst_n low until it leaves reset, so a request that it has
                             not yet performed is acknowledged only after the core
                             leaves reset, and is then performed once. An access
                             performed before, the first edge with rst_n low included,
                             is acknowledged, during the reset too, and not repeated.
                             Its read data is held in a register that the core reset
                             does not clear.
============================ ====================================================

A reset of one domain alone clears that domain only. rst_n must stay low
for at least two clk edges: with a single edge low, the first operation
after the reset can return wrong data (seen in simulation of release 1.2
and 1.3).

Scan
----

Sixteen chains in four groups of four; chain ``c`` shifts on group ``c / 4``.
In shift mode (scan_mode and scan_en high) a 400 MHz test clock on clk
reaches group ``g`` on test clock cycles ``g, g+4, g+8`` and so on. The
phase counter is held at 0 while scan_en is low, so every load starts with
group 0, and scan_phase gives the group that takes the next clk edge. The
scan flops have only an inverted output, and some hops hold inverters, so a
chain's data leave it inverted or upright by the count of both. Chains 7
and 11 pass data upright and every other chain inverts (release 1.2 and
1.3). The chains hold 934 to 939 flops in release 1.2. Release 1.3 adds the
flag register to chain 5 (940 flops) with an inverter after it, so chain 5
still inverts, and a load takes 940 shift edges of its group. In
capture mode (scan_mode high, scan_en low) every register takes the clk
edge as in functional mode. In both test modes the register
port runs on clk, and clk_reg is not used: a register access in capture mode
is sampled and acknowledged on clk edges.
