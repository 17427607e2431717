Aurillac-VPR microarchitecture
==============================

This note fixes the units of Aurillac-VPR and the signals between them. The
ports and their rules are in the interface note. The RTL follows this note,
and a change to a unit boundary is made here first.

Conventions
-----------

- One clock tree from ``clk``. Every register sits behind a ``vpr_clock_gate``
  that carries its scan group ``GROUP`` (0 to 3). The gate passes the clock
  when ``scan_en ? shift_phase[GROUP] : enable``. Its test pin is tied low.
- Lane-sliced logic of lanes ``2g`` and ``2g+1`` is in group ``g``. Shared
  units split their registers by bit slice (bytes ``16g`` to ``16g+15`` of a
  512-bit bus in group ``g``) or by region, so that each group holds close to
  a quarter of the flops.
- All registers have synchronous reset or none. ``rst`` is the active-high
  output of the core reset synchronizer. Data registers have no reset.
- Every unit takes ``clk``, ``rst``, ``scan_en`` and ``shift_phase[3:0]``.
- ``adv`` is the pipeline advance. It is low for a whole cycle when a lane's
  return buffer is close to full. Every register from the read sequencer to
  the egress input, and the staging macros' read enables, update only when
  ``adv`` is high. Ingress, scoreboard, issue queue and the index collector do
  not depend on it.

Units
-----

================= ====== ==========================================================
module            copies function
================= ====== ==========================================================
aurillac_vpr      1      top: ports, reset synchronizers, wiring, result mux
vpr_ingress       8      lane port, two-entry skid buffer, staging write, index
                         narrowing, completion flags
vpr_scoreboard    1      completion bits per lane and slot, release counter, count
                         of operations whose sources each lane has taken
vpr_scheduler     1      16-entry queue, wakeup and select of the oldest waiting
                         operation, read sequencer for slides and reductions,
                         hand-over to the index unit for gathers and compress,
                         ordering of results, issue_done
vpr_stage_ram     8      read address register, vpr_sram_64x64, read register
vpr_index         1      index collector, two vpr_sram_128x64, mask-to-position,
                         bank address and conflict resolution, gather read commands
vpr_crossbar      1      element select from the eight bank words, result beat
                         assembly, byte enables for gathers and compress
vpr_rotator       1      byte rotator and beat merge for slides, slide1 insertion,
                         byte enables for slides
vpr_reduce_lane   RL     identity fill and first in-word step of one lane word
vpr_reduce_tree   1      cross-lane tree, accumulator, final combine
vpr_egress        8      return buffer (three entries), lane return port
vpr_regport       1      register port in clk_reg, request and acknowledge
                         synchronizers
vpr_regs          1      MODE, STATUS with the illegal issue flag (release 1.3),
                         counters, BIST control, held read data
vpr_mbist         1      March C- controller for the ten macros
vpr_test_clock    1      shift phase counter, register-domain clock mux
vpr_sram_64x64    8      wrapper of fakeregfile_64x64 with its clock gates, BIST
                         select and compare
vpr_sram_128x64   2      the same for fakeregfile_128x64
vpr_clock_gate    many   ICG with scan group select
vpr_clock_mux     1      clock mux cell wrapper
vpr_sync          some   two-flop synchronizer
vpr_reset_sync    2      asynchronous assert, synchronous release, scan bypass
================= ====== ==========================================================

``RL`` is the parameter ``REDUCE_LANES`` of aurillac_vpr, 4 or 8.

Pipeline
--------

Edges are counted from the acceptance of the final source beat of an
operation that finds the unit idle.

==== ======================================================================
edge event
==== ======================================================================
0    final beat in the lane's ingress register
1    beat written to the staging macro; completion bit and the lane's source
     count at the scoreboard
2    wakeup and select; first read command registered (``Q0``)
3    read address registered in each lane slice
4    macro samples the address
5    read data in the slice's read register
6    source transport register at the center (``S0``)
7    first datapath stage (rotator, crossbar or reduction lane)
8    datapath output; result transport register toward the lanes follows
9    result transport register
10   beat in the egress buffer; lane_out_valid high
==== ======================================================================

The datapath units may take more stages than shown, as long as the
interface latencies hold. Each unit states its latency from ``S0`` to its
result as a localparam, and the scheduler spaces operations from those.

Staging slots
-------------

- Slots are numbered by a running 8-bit sequence. An operation claims ``m``
  sequence numbers ``P`` to ``P+m-1``, and its register ``r < m`` lives in
  physical slot ``(P + r) % 16`` at macro address ``4 * slot + beat``.
- ``m`` is ``n`` for every operation except a slideup (issue_op 0), which
  claims only the registers that it reads. With ``q`` as in the read
  sequencer, it reads registers 0 to ``n - 1 - floor(q / 4)``, so ``m = n -
  floor(min(off, VLMAX) * SEW / 2048)``, and ``m`` is 0 when ``off >=
  VLMAX``. slide1up claims ``n``.
- The claim is counted one edge after issue, to keep the compare with VLMAX
  and the adder off the issue port's path. At issue the scheduler registers
  the offset in whole registers (issue_scalar[11:5] shifted right by ``3 -
  SEW``) and whether any bit above bit 11 is set. At the next edge it adds
  ``m`` to the claim counter and writes ``P`` and ``n - m`` into the entry.
  Only then does the entry reach the lane fetch ports and the candidate (the
  pointer ``posted``), so both always see the same ``P`` and ``m``.
- Each lane receives ``n - m`` with the operation (``fetch_drop``). Beats of
  registers 0 to ``m - 1`` wait for their slot as usual. Beats of registers
  ``m`` to ``n - 1`` are accepted without a slot, pass the skid buffer like
  the others and are never written, so they set no completion bit.
- The scoreboard counts released sequence numbers in ``R``. Releases happen
  in sequence order. Sequence ``k`` may be written when ``(k - R) mod 256 <
  16``.
- A slot is released at the read of its last beat, or, for a register of a
  slidedn below its first read, at grant. Gathers and compress release their
  whole group after their last read. Release clears the slot's completion
  bits in all lanes.
- Each lane raises ``src_end`` for one cycle after it accepts the final
  source beat of an operation, stored or dropped, and the scoreboard keeps a
  5-bit count of these pulses for each lane (``lane_ops``, with a wrap bit
  like the queue pointers). The count moves at the same edge as the
  completion bit of a beat that is written.
- An operation wakes when its ``m`` registers are writable and complete in
  all eight lanes, every lane count has passed its queue pointer, and, for a
  gather or compress, its index or mask beats are all written. Operations
  are granted strictly in issue order. Since every granted operation has all
  its sources in every lane, each lane count lies between the candidate and
  16 ahead of it, and a compare for inequality is enough.

Read sequencer for slides
-------------------------

Each read slot carries one staging read (the same address in all eight
lanes) or none, and one datapath token. Let ``ob = min(off, VLMAX) * SEW / 8``
be the offset in bytes, ``q = ob / 64`` and ``r = ob % 64``, and ``B = 4n``
the group's beats. slide1up and slide1dn use an offset of one element.

The rotator keeps two beat registers. ``C0`` holds the last beat loaded and
``C1`` the one before it. A token with ``load`` shifts them (``C1`` takes
``C0``, ``C0`` takes ``X``), where ``X`` is the beat that arrives with the
token. A slot without a read carries zero from the staging read register,
and a slidedn uses that zero for the bytes past the end of the group.

Both directions emit output beat ``d`` in slot ``d + 1``, one slot after the
read of the newest source beat that it needs:

========= ================================ ============ ================= ===========
direction read in slot ``k``               emit         window (upper,    byte offset
                                                        lower)
========= ================================ ============ ================= ===========
slideup   beat ``k - q`` if ``0 <= k - q`` beat         ``C0``, ``C1``    ``64 - r``
          and ``k < B``                    ``k - 1``
slidedn   beat ``q + k`` if ``q + k < B``  beat         ``X``, ``C0``     ``r``
                                           ``k - 1``
========= ================================ ============ ================= ===========

- Slots run from 0 to ``B``. Slot 0 is a prime (a read with no emit) and
  slot ``B`` only emits.
- A slideup with ``q >= 1`` has nothing to read in slot 0, so it starts at
  slot 1, whose token emits beat 0 with every byte disabled.
- A slideup emits from registers only and never uses ``X``. A slidedn's emit
  takes zero in place of ``X`` when the token has ``cur_zero``.
- A slideup's last read is in slot ``B - 1``, in register ``m - 1``. It
  releases that register's slot even when it is not beat 3.

The last slot of a slide and the prime of the next one share a cycle. We
merge them whenever the younger is granted in the cycle of the elder's last
slot, which is the normal case because its sources are complete long before.
The merged token has the elder's ``emit``, ``last`` and beat number with
``cur_zero`` set, and the younger's ``load``, ``first``, read and operation
fields. Its release count is the sum of both. The rotator emits with the elder's held
constants and the registers as they were, and loads the younger's beat at the
same edge. So every back-to-back slide of either direction and any size holds
the read port and the result bus for exactly ``B`` cycles.

The rotator holds the operation constants from the ``first`` token, together
with the shift amount. An emit on a ``first`` token belongs to the elder and
uses the constants held before it, unless it is beat 0. Beat 0 can only be
the own first emit of a slideup that starts at slot 1, because an elder's
last beat is at least beat 3. The window and the shift come from the held
constants alone, which keeps the token's own fields off the 512-bit select
lines. This is safe because the own first emit has no enabled byte.

The first emit is in slot 1, one edge behind the first read, so a slide's
first beat raises lane_out_valid at edge 11 of the pipeline table and is
taken at edge 12, the interface bound. A slideup with ``q >= 1`` emits in its
first slot and is one edge earlier. The scheduler spaces a
slide behind a reduction or gather by ``ROTATE_LATENCY + 1`` when the slide
starts with a prime, and by ``ROTATE_LATENCY`` otherwise.

Reductions read beats 0 to ``B-1`` in order, one a cycle with ``RL = 8`` and
one every two cycles with ``RL = 4``, with ``first`` and ``last`` tokens.

The reduction pipeline works element-wise on 64-bit words, so that no stage
holds more than one 64-bit add or compare:

==== ===============================================================
edge stage
==== ===============================================================
S0   beat in the source transport register
+1   reduction lanes: identity fill past vl, the two 32-bit halves of
     each word combined element by element
+2   cross-lane level 8 to 4 (with RL = 4, the upper half of the beat
     is held and passes the same levels a cycle later)
+3   level 4 to 2
+4   level 2 to 1
+5   accumulator; an operation's first beat takes the start value
     (element 0, identity elsewhere) in place of the running total
+6   fold of the low 32 bits to one element
+7   result register
==== ===============================================================

One adder serves every SEW: a spacer bit between bytes either passes the
carry or starts a new element, for sums and compares alike.

Gathers and compress
--------------------

- The index collector takes index beats from all eight ingress units at
  once. It writes one 128-bit row a cycle across both index macros (lanes'
  indices 8k to 8k+3 in macro 0 and 8k+4 to 8k+7 in macro 1 of row k). Row
  ``k`` holds the indices of destination elements ``8k`` to ``8k+7``, so an
  index beat of width ``e`` fills ``64 / e`` rows, taken from 8 lanes at 64
  bits, 4 at 32, 2 at 16 and 1 lane at 8 bits in each cycle. A mask beat
  fills four rows of 128 raw bits, two lanes a cycle.
- ``vpr_ingress`` narrows each index word to ``ix_word[127:0]``, index ``j``
  of the word at bits ``16j+15 .. 16j``, with the saturation of the interface
  note.
- At grant the scheduler hands the staging read port to ``vpr_index``
  (``gx_start``) with the slot base ``P % 16``. ``vpr_index`` then issues one
  read command a cycle to each bank (lane macro) with its own address, up to
  eight elements a cycle, and raises ``gx_last`` with its last command. The
  crossbar takes the bank words at ``S0`` and assembles the result beats.
- Compress turns its mask into element positions, eight mask bits a cycle,
  and feeds them to the same path as indices. Its byte enables follow the
  running count.
- A fill command completes the rest of a beat whose remaining elements are
  all disabled (past vl, outside the half, or past a compress count) without
  reads, so short operations still return their whole group quickly.
- ``vpr_bank_select`` decodes each element, compares bank addresses pairwise
  in a registered step and resolves conflicts; it holds the command register
  for ``gx_rd_*`` and ``xb_cmd``. A spare row register behind the decoded
  row keeps two rows waiting at grant, so the command stream has no bubble
  after ``gx_start`` and eight elements issue every cycle. ``vpr_mask_scan`` scans the mask and keeps
  a 16-entry position queue.
- The crossbar delays ``xb_cmd`` by four cycles to meet its data at ``S0``,
  then selects, aligns and assembles, with its result register three cycles
  after ``S0``.

``xb_cmd`` (88 bits) carries, in bits 15 to 0: valid, the operation's last
beat, beat end, fill, SEW (2), row position in the beat (3), vreg (5) and beat
(2). Element slot ``d`` (0 to 7) follows at bit ``16 + 9d``: deliver, keep,
enable, bank (3) and the element's position in the bank word (3).

Signals between units
---------------------

Ingress to index collector, one set a lane:

============= ===== ====================================================
signal        width meaning
============= ===== ====================================================
ix_valid      1     an index or mask beat waits at the head of the lane
ix_word       128   narrowed indices, or the raw mask word in bits 63:0
ix_mask       1     the beat is a mask beat
ix_ew         2     index width code
ix_pos        5     ``4 * (vreg - vs1) + beat``
ix_take       1     from the collector, in the cycle the beat's last row is
                    written: all lanes drop this beat
============= ===== ====================================================

Scheduler and index unit:

============== ===== =====================================================
signal         dir   meaning
============== ===== =====================================================
ix_next_valid  s->i  an operation waits for its index or mask load
ix_next_ptr    s->i  its queue entry (4 bits)
ix_next_op     s->i  op code, SEW, lmul, vl, gather base (bit 10 of scalar)
ix_accept      i->s  the collector takes that operation (a transfer at the edge
                     where ix_next_valid and ix_accept are both high)
ix_loaded      i->s  registered pulse: all its rows are written (with ix_loaded_ptr)
gx_start       s->i  grant: the index unit owns the read port; held inside
                     until the first adv edge, with the slot base
gx_rd_valid    i->s  per lane read enable of this cycle's command
gx_rd_addr     i->s  per lane macro address
gx_last        i->s  this is the operation's last read command
============== ===== =====================================================

Result bus into the egress, produced by the rotator, reduction tree or
crossbar and merged in the top by OR, since only one drives it at a time:

=============== ===== =============================================
signal          width meaning
=============== ===== =============================================
res_valid       1     a return beat
res_data        512   lane ``l`` in bits ``64l+63 .. 64l``
res_be          64    byte enables
res_vreg        5     destination register
res_beat        2     beat number
res_scalar      1     reduction result
res_last        1     the operation's last return beat
=============== ===== =============================================

Illegal issue flag
------------------

From release 1.3, u_regs decodes the issue port's fields in the cycle that
an operation is accepted (issue_valid and the scheduler's ready register
high) and sets ``illegal_issue`` at that edge for issue_op 7, for
vrgatherei16 at SEW 8 with eight registers, and for a non-reduction whose
issue_vd has a set bit below its group size. The register is on
``ctrl_clk``, the always-enabled gated clock of the control registers
(scan group 1), and takes the core reset like them. The STATUS read mux
returns it as bit 3, so a read performed at any later edge sees it. The
decode is a few gates on the issue port's inputs. In release 1.3's layout
it is built from spare cells (see the plan), so the set path starts at the
port pins and ends at the flag, and the flag reaches core_rdata[3] in the
next read.

Gates that open on a change
---------------------------

After release 1.3, the control banks that were clocked while their outputs
rested have a gate of their own. Its enable is the bank's load condition of
release 1.3 and a compare of the bank's next value with its present one, so
the bank takes an edge only when its value changes. A bank with a
synchronous reset also opens its gate while ``rst`` is high. Each register
therefore holds release 1.3's value in every cycle. Each new gate carries the
group of the gate that clocked the bank before, so the scan groups keep
their flops.

===================================== ====== ===== ==================== ===============================
bank                                  copies flops gate                 enable
===================================== ====== ===== ==================== ===============================
``g_lane[l].u_ingress.release_copy``  8      8     ``u_release_gate``   ``release_count`` differs
``g_lane[l].u_ingress.fetch_count``   8      5     ``u_fetch_gate``     ``rst`` or ``fetch_take``
``u_scheduler.g_fetch[l]`` fields     8      19    ``u_fields_gate``    the entry at the lane's pointer
                                                                        differs
``u_scheduler.g_param[g].arg_part``   4      16    ``u_gate``           ``param_load`` and a change
``u_rotator.g_first[g].enable_part``  4      16    ``u_gate_enable``    ``emit`` and a change
``u_rotator.g_first[g].insert_part``  4      16    ``u_gate_insert``    ``emit`` and a change
``u_rotator.g_first[g].pattern_part`` 4      16    ``u_gate_pattern``   ``emit`` and a change
``u_rotator.g_result[g].be_part``     4      16    ``u_gate_be``        ``rst``, or ``result_enable``
                                                                        and a change
``g_result[g].be_part``               4      16    ``u_be_gate``        ``adv``, ``res_valid`` and a
                                                                        change
``g_result[g].vreg_part``             4      5     ``u_vreg_gate``      ``adv``, ``res_valid`` and a
                                                                        change
``u_scoreboard.g_pair[g].g_lane[k]``  8      21    ``u_gate``           ``rst``, or an event of the
                                                                        pair and a change of the
                                                                        lane's bits or count
===================================== ====== ===== ==================== ===============================

- The scheduler's fetch fields are ``base_q``, ``index_regs_q``, ``drop_q``,
  ``lmul_q`` and ``mask_q``, and share one gate. ``valid_q`` stays on the
  lane's free-running gate.
- ``u_scheduler.g_param[g]`` already had a gate of its own, so only its
  enable gained the compare.
- The scoreboard's gate moved from the lane pair to each lane, and the
  pair's gate is gone. A lane's bits and count share one gate, because the
  count alone is five flops.
- ``u_regs.beats_count`` keeps its gate. A counter changes at every edge
  that its gate passes, so a compare would never close it.
- The compare lies on the gate's enable path, which must arrive ahead of
  the gate's clock rather than the flops'. The rotator's insert and enable
  gates are on the latest paths of the estimate that synthesis makes.

Macro wrappers
--------------

``vpr_sram_64x64`` and ``vpr_sram_128x64`` hold the macro and two clock
gates of its own, one for the read clock and one for the write clock. Each
opens only when its port is enabled (after the BIST select) and both are
closed in shift, because the macro spends its clock energy on every edge
whether a port is enabled or not. Functional ports: ``rd_en``, ``rd_addr``,
``rd_data``, ``wr_en``, ``wr_addr``, ``wr_data`` (whole-word writes). BIST
ports: ``bist_active`` selects the BIST inputs ``bist_rd_en``,
``bist_wr_en``, ``bist_addr``, ``bist_wdata``; ``bist_cmp`` and
``bist_expect`` (a solid background, one bit) compare the read data of the
previous BIST read, and ``bist_fail`` is a sticky flag cleared by
``bist_clear``. Read data appear one cycle after the read and hold until the
next read.
