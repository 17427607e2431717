Aurillac-VPR design review
==========================

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through the plan and reported only faults
they could show. Each fault below is fixed in the plan and the interface
note, or the reason for no fix is given, with the test or run that covers
it. Bench runs are named by their plusargs (``test=slides`` and so on).

First review
------------

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
R1   serious  Staging in two fixed halves: one-register slides A, B, C The 16 slots form a ring, each operation takes the next  test=workload, test=slides,
              on halves 0, 1, 0 leave the read port idle two cycles in n slots in issue order.                                  test=reductions (one beat a cycle)
              ten.
R2   serious  vrgatherei16 with the data group first: index beat last, Index or mask group first, data group last. The index    test=gathers latency figures; RTL
              14 to 18 cycles to the first staged read against 6.      front end runs ahead of the wakeup.                      assertion on the six-cycle first read
R3   serious  One-register reduction then a slide: a slide beat and    Returns leave in issue order; the sequencer spaces a     test=reductions (reduction then slide to
              the scalar meet at the return ports and one is lost.     younger operation; buffers absorb beats in flight.       the same vd, random ready)
R4   serious  vrgather.vv at SEW 32 with index 0x00010002 cut to 2     Indices saturate to 0xFFFF on entry, which returns 0.    test=gathers, model tests
              returns vs2[2] instead of 0.
R5   minor    Halves shared addresses 0 to 31.                         Superseded by the ring, address 4 x slot + beat.         test=slides, test=workload
R6   minor    Slide-down by seven registers: never-read slots released Never-read slots are released in ring order at grant or  test=slides (offsets past whole
              at once clear their completion bits before the wakeup.   after the last read; wakeup needs the whole group.       registers)
R7   serious  Group gates with the test pin on scan_en pass every edge Leaf gates, test pin tied low, enable = shift_phase[g]   scan shift simulation on the final
              in shift; a scanned phase counter stops.                 in shift; the phase counter is not scanned.              netlist (pulse count per group);
                                                                                                                                sign-off shift mode
R8   serious  SEW 8 indices: one bus cycle gives position 0 of eight   Rows are written in element order, one row a cycle, from test=gathers at every SEW and
              rows.                                                    1, 2, 4 or 8 lanes by index width.                       vrgatherei16 at every data SEW
R9   serious  Back-to-back gathers overwrite index rows still unread.  The index memory has one owner; the next load waits for  test=gathers (back-to-back gathers,
                                                                       its last index read.                                     gather then compress)
R10  minor    Groups within 1% allow chains 2.2% apart.                Largest group at most 1.5% over the smallest; chain      group count after synthesis, chain check
                                                                       lengths checked after stitching.                         after stitching
R11  minor    Ready after rst_n only after the synchronizer;           Ready's delay is stated; a transfer offered in the first test=reset_core
              acknowledge crossing a core reset.                       cycle is held and taken; read data held unreset.
R12  serious  2.5 to 4 W/mm2 over a 50 um bump array scales to 2.9 to  Pad-footprint bumps, widest M8/M9 straps, idle clocks    drop estimate at placement, sign-off ir
              4.6% drop against 3%.                                    gated, bump map in the integration notes.
R13  serious  Group gates at the root lose common clock path: about 30 Leaf gating keeps one trunk; stage budget taken as 750   placed timing at SS, sign-off slack
              ps of OCV on paths between groups.                       ps.
R14  minor    60 ps early macro clock at SS is 33 ps at FF, 2 ps of    At least 45 ps early at FF, macro clocks hung on the     clock offset report at SS and FF,
              hold.                                                    tree after it is built.                                  sign-off hold at FF
==== ======== ======================================================== ======================================================== ========================================

Second review
-------------

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
S1   serious  A lane that raises lane_out_ready only after valid hangs The pipeline stalls on return buffer occupancy, never on test=lazy
              a unit that stalls on ready alone.                       ready alone; the first beat always reaches an empty
                                                                       buffer.
S2   serious  Byte enables from vl alone overwrite elements below a    Byte enables per operation: low below the offset for     test=slides, test=gathers (compress),
              slide-up offset, past a compress count, and on a         slideup, past the packed count for compress, all low for test=reductions, model tests
              reduction with vl 0.                                     a reduction with vl 0.
S3   serious  The phase counter keeps its phase across capture, so a   Counter held at 0 while scan_en is low; scan_phase       scan shift simulation on the final
              load starts on another group and the chains load one     output gives the group of the next edge.                 netlist
              place off.
S4   serious  vrgatherei16 at SEW 64 puts two return lanes in a row:   Rows in element order (row k = elements 8k to 8k+7) from test=gathers (vrgatherei16 at SEW 64 and
              two elements a cycle.                                    the lanes that hold them; no reorder buffer is needed.   the gather latency figure)
S5   serious  Whole-group slot claims hold back-to-back eight-register A register's beats are accepted when its own slot is     test=workload (FIGURE
              slides to 34 cycles.                                     free; slots are released per register at the last read.  slide_group_cycles)
S6   serious  A short core reset repeats an acknowledged register      The core's acknowledge is kept through rst_n and cleared test=reset_core
              access and changes its read data.                        only when the synchronized request falls.
==== ======== ======================================================== ======================================================== ========================================

Third review
------------

The change to the staging ring that lets a slideup claim only the registers
that it reads was reviewed before it was built, by one reviewer who had only
the interface note, the plan and the change. The reviewer worked far and near
slides back to back, a gather, a compress and a reduction behind a far
slideup, a core reset in the middle of a train of them, and lanes far apart,
with a cycle model of the ring written from those documents.

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
T1   serious  Far slideups (494 elements at SEW 32) alternating with   No fix needed in the design: every slide's last slot     test=slides (FIGURE
              slidedns by one: the slidedn's prime cannot share the    only emits, and a slideup by a beat or more starts       slide_group_cycles_far 32, mixed trains
              slideup's last slot, which reads, so the train runs at   without a prime. The plan's sentence on the prime was    at 4n), smoke_far unit bench
              33.                                                      incomplete and now states both.
T2   minor    The claim rule applied to slide1up with x = 512 drops    The rule names issue_op 0 (slideup) alone; slide1up      test=slides (slide1up behind a far
              the whole group.                                         claims its whole group.                                  slideup)
T3   minor    The Sources section still says every register's beats    Sources states that the beats of never-read registers    test=slides (lanes far apart across a
              wait for a free slot.                                    take no slot and are accepted once the operation is      far slideup)
                                                                       issued.
T4   minor    The five unread inputs still stand in the port tables.   Removed from the tables and the Sources text (see T6).   design check of sign-off
T5   minor    The plan's wake rule ("whole group written") never wakes The plan's data flow and staging ring sections state     test=slides, test=gathers (wake rule
              a far slideup whose upper registers are dropped.         that an operation wakes when all lanes have sent its     checked on every return beat of every
                                                                       group and its stored registers are written.              run)
T6   minor    issue_vs1, issue_vs2, lane_in_vreg, lane_in_beat and     Removed from the interface. The unit places every beat   design check of sign-off (no unread
              lane_in_index enter the block (76 pins) and reach no     by its order, so the tags could only feed a consistency  input allowed for them)
              logic.                                                   check, which would tell the lanes nothing that they do
                                                                       not hold already and would cost the pins and a compare
                                                                       in each lane.
==== ======== ======================================================== ======================================================== ========================================
