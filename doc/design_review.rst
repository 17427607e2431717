Aurillac-VPR design review
==========================

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through the plan and reported only faults
they could show. Each fault below is fixed in the plan and the interface
note, or the reason for no fix is given, with the test or run that covers
it. Bench runs are named by their plusargs (``test=slides`` and so on).

First review
------------

==== ======== ================================================================ ============================================================ ==========================================
id   severity failing case                                                     fix                                                          covered by
==== ======== ================================================================ ============================================================ ==========================================
R1   serious  Staging in two fixed halves: one-register slides A, B, C on       The 16 slots form a ring, each operation takes the next n     test=workload, test=slides,
              halves 0, 1, 0 leave the read port idle two cycles in ten.      slots in issue order.                                         test=reductions (one beat a cycle)
R2   serious  vrgatherei16 with the data group first: index beat last, 14     Index or mask group first, data group last. The index front  test=gathers latency figures; RTL assertion
              to 18 cycles to the first staged read against 6.                 end runs ahead of the wakeup.                                 on the six-cycle first read
R3   serious  One-register reduction then a slide: a slide beat and the        Returns leave in issue order; the sequencer spaces a          test=reductions (reduction then slide to
              scalar meet at the return ports and one is lost.                 younger operation; buffers absorb beats in flight.            the same vd, random ready)
R4   serious  vrgather.vv at SEW 32 with index 0x00010002 cut to 2 returns   Indices saturate to 0xFFFF on entry, which returns 0.         test=gathers, model tests
              vs2[2] instead of 0.
R5   minor    Halves shared addresses 0 to 31.                                 Superseded by the ring, address 4 x slot + beat.              test=slides, test=workload
R6   minor    Slide-down by seven registers: never-read slots released at     Never-read slots are released in ring order at grant or       test=slides (offsets past whole registers)
              once clear their completion bits before the wakeup.              after the last read; wakeup needs the whole group.
R7   serious  Group gates with the test pin on scan_en pass every edge in      Leaf gates, test pin tied low, enable = shift_phase[g] in     scan shift simulation on the final netlist
              shift; a scanned phase counter stops.                            shift; the phase counter is not scanned.                     (pulse count per group); sign-off shift mode
R8   serious  SEW 8 indices: one bus cycle gives position 0 of eight rows.    Rows are written in element order, one row a cycle, from 1,  test=gathers at every SEW and vrgatherei16
                                                                               2, 4 or 8 lanes by index width.                               at every data SEW
R9   serious  Back-to-back gathers overwrite index rows still unread.         The index memory has one owner; the next load waits for its  test=gathers (back-to-back gathers, gather
                                                                               last index read.                                              then compress)
R10  minor    Groups within 1% allow chains 2.2% apart.                        Largest group at most 1.5% over the smallest; chain lengths  group count after synthesis, chain check
                                                                               checked after stitching.                                      after stitching
R11  minor    Ready after rst_n only after the synchronizer; acknowledge       Ready's delay is stated; a transfer offered in the first     test=reset_core
              crossing a core reset.                                           cycle is held and taken; read data held unreset.
R12  serious  2.5 to 4 W/mm2 over a 50 um bump array scales to 2.9 to 4.6%     Pad-footprint bumps, widest M8/M9 straps, idle clocks gated, drop estimate at placement, sign-off ir
              drop against 3%.                                                 bump map in the integration notes.
R13  serious  Group gates at the root lose common clock path: about 30 ps     Leaf gating keeps one trunk; stage budget taken as 750 ps.  placed timing at SS, sign-off slack
              of OCV on paths between groups.
R14  minor    60 ps early macro clock at SS is 33 ps at FF, 2 ps of hold.      At least 45 ps early at FF, macro clocks hung on the tree    clock offset report at SS and FF, sign-off
                                                                               after it is built.                                            hold at FF
==== ======== ================================================================ ============================================================ ==========================================

Second review
-------------

==== ======== ================================================================ ============================================================ ==========================================
id   severity failing case                                                     fix                                                          covered by
==== ======== ================================================================ ============================================================ ==========================================
S1   serious  A lane that raises lane_out_ready only after valid hangs a       The pipeline stalls on return buffer occupancy, never on     test=lazy
              unit that stalls on ready alone.                                 ready alone; the first beat always reaches an empty buffer.
S2   serious  Byte enables from vl alone overwrite elements below a slide-up  Byte enables per operation: low below the offset for          test=slides, test=gathers (compress),
              offset, past a compress count, and on a reduction with vl 0.    slideup, past the packed count for compress, all low for a   test=reductions, model tests
                                                                               reduction with vl 0.
S3   serious  The phase counter keeps its phase across capture, so a load     Counter held at 0 while scan_en is low; scan_phase output    scan shift simulation on the final netlist
              starts on another group and the chains load one place off.      gives the group of the next edge.
S4   serious  vrgatherei16 at SEW 64 puts two return lanes in a row: two      Rows in element order (row k = elements 8k to 8k+7) from the test=gathers (vrgatherei16 at SEW 64 and
              elements a cycle.                                                lanes that hold them; no reorder buffer is needed.           the gather latency figure)
S5   serious  Whole-group slot claims hold back-to-back eight-register        A register's beats are accepted when its own slot is free;   test=workload (FIGURE slide_group_cycles)
              slides to 34 cycles.                                             slots are released per register at the last read.
S6   serious  A short core reset repeats an acknowledged register access and  The core's acknowledge is kept through rst_n and cleared only test=reset_core
              changes its read data.                                           when the synchronized request falls.
==== ======== ================================================================ ============================================================ ==========================================
