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

Fifth review: release 1.2 base-layer respin
--------------------------------------------

The plan of release 1.2 (spare cells, decoupling cells and a clock
non-default rule in a new layout of release 1.1's RTL) was reviewed before
anything was built, by one reviewer who had only the requirements, the plan
and run 19's record. The reviewer read the flow scripts, the project's
checks and the sign-off configuration, recomputed the plan's figures from
the kit's LEF, Liberty and KLayout deck and from run 17's and run 19's
layouts, and tried two tool behaviours in small sessions (fill removal on
decap cells, and the timer's setup check on a flop with a tied clock). No
flow was run. The reviewer also found the spare arithmetic, the switching
charge, sign-off's view of the spares, the static and shift drop and the
worst setup path sound against the plan.

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
V1   serious  The floorplan placed the pins afresh with the pin        The floorplan places every pin from a table of release   check_floorplan in CI; frozen pins and
              placer, whose result follows the netlist. On release     1.1's pins (layer, centre, size), written from its       pin_order in run 20 and the release run
              1.1's RTL the floorplan DEF of run 19's build and        layout by scripts/pin_table.py. The CI floorplan check
              release 1.1's layout differ in 1,068 of 1,419 pins, by   compares the floorplan's pins with the table; it finds
              up to 27.07 um (reg_wdata[1]), and the order differs on  the 1,068 moves in run 19's floorplan DEF.
              every edge, so the frozen pins and pin order checks
              fail.
V2   serious  Every ECO round starts with remove_fillers, which        Decaps are placed locked, and the ECO round removes only decap counts of run 20 (route stage
              deletes each CORE SPACER instance that is not locked.    the fill cells by name. The run record gives the decap   against the released DEF)
              The kit's DECAP cells are CORE SPACER, so the first      count of the route stage and of the released layout.
              round would delete every decap and put only fill back.
V3   minor    With decaps kept, new ECO cells find room only in every  No decaps in the rows within 10 um of the south edge.    legalization of run 20's ECO round;
              third row. Run 17's ECO round added 2,169 cells; in 12                                                            router violations 0
              of 33 stretches of 10 um along the south edge (lane
              ports) they took more sites than the third rows hold,
              1,166 sites short in all.
V4   serious  The 56 spare SDFHx1 flops, with tied clock and out of    Both checks, and the scan group count, leave out flops   check_floorplan in CI; make testmode in
              the chains, fail the floorplan check (scan flops on no   with the spare prefix only after checking that CLK, D,   run 20 and the release run
              chain) and the scan shift simulation (flops behind no    SE and SI are on a tie cell's net, and fail a spare flop
              group clock gate), so CI and make signoff stop.          on a chain or with a live input. Each was shown to fail
                                                                       on such copies.
V5   serious  Twice the width is not a legal width on M4 to M7. The    The rule keeps the least width and takes twice the       sign-off drc and routing of the release
              technology LEF's width table allows 0.024, 0.120, 0.216  spacing, which costs three tracks on the grid and keeps  run; make beyond_signoff before and
              um on M4 and M5 and 0.032, 0.160, 0.288 um on M6 and M7, every neighbour an empty track away. The plan no longer  after
              and the kit's deck flags any piece of an even multiple   claims an insertion delay gain. (A first build with
              (M4.W.3 to M7.W.3), which stock blocks don't break, so   three times the spacing set after the tree took 13,734
              drc would fail.                                          hold buffers, 8.95% of cell area; the tree builder's own
                                                                       rule, set while it balances, took 9,387, run 20.)
V6   serious  The rule's nets (every clock net that drives no register The rule stays on every upper-level net, the trunks      global route congestion of run 20
              or macro clock pin) are 769 nets and 21.2 mm in run 19's behind the gates too, since those carry most of the      against run 17's; router violations 0
              layout, 48% of the clock wire, not a tenth. The trunks   crosstalk bound's clock part (lane 7's gated trunks).
              behind the group gates cross the wire-bound strip: 65    The plan states the cost, and the global route's
              passages through run 17's 240 congested gcells, about    congestion over the strip is judged before detailed
              130 tracks more at three tracks a net.                   routing.
V7   minor    The rule speeds the registers' behind-gate trunks and    With spacing only, the gain is a few ps. The routed      final clock report (CLOCK REPORT PASS)
              not a macro's own gated net. By an Elmore estimate the   clock report fails a lead at FF under 45 ps, and the ECO and sign-off hold at FF of run 20 and
              staging macros' registers gain 4 to 10 ps more than      round mends hold at the macro inputs, which sign-off     the release run
              their macro, which takes lane 4's lead at FF from 58.9   times at FF.
              to about 49 ps against the 45 ps least.
V8   minor    The grid of columns at 20 to 300 um and rows at 10 to 70 Clusters stand at the centres of an 8 by 4 grid over the spare check (make backend_checks) of run
              um does not put every site within 30 um: the north-east  core (W/16 + kW/8, H/8 + kH/4), every site within 30.3   20 and the release run
              corner is 33.4 um from the cluster at (300, 70), and in  um of a grid point. Only the column that touches the
              the thinned columns the farthest site is 41.0 um away,   strip (221.9 um) is thinned. The spare check measures
              at (191.0, 0.0).                                         every row site against the placed clusters and allows 45
                                                                       um.
V9   minor    The plan leaves spares out of every target share, but    Both checks leave out cells with the spare prefix and    make backend_checks of run 20 and the
              the SLVT and hold buffer checks left out only taps, fill say so in their output.                                  release run
              and decaps, so 476 spare and tie cells lower both
              shares, the wrong way for a limit.
==== ======== ======================================================== ======================================================== ========================================

Fourth review: serial mode by ECO
---------------------------------

MODE[1] (serial) and the plan to add it as an ECO on release 1.0's routed
block were reviewed before anything was built, by one reviewer who had only
the requirements, the interface note, the plan, the RTL change and release
1.0's netlist. The reviewer ran the change in the simulator with an own
bench (mode set and cleared under traffic with a slow lane, a core reset
and a memory test in serial mode, mixed traffic with four seeds), traced the
scan chains of the netlist and timed the candidate's paths on run 17's
layout.

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
U1   serious  Mode set under traffic with lane 7 ready 10% of the      The rule is stated at the ports: it binds operations     test=vectors (port rule assertion, mode
              time: the write is done at edge 109, reg_ack by 140, a   accepted after reg_ack of the write that sets the bit,   set and cleared in the train)
              younger slide granted before it returns at 213, ahead of until reg_req of the write that clears it.
              its elder's done at 225. The rule as first written
              ("operations that start later") can't be seen at the
              ports.
U2   minor    Mode cleared while an operation waits: it is granted at  The note gives one cycle for both: the second clk edge   test=vectors (overlap resumes after the
              W+2, where the note said the next edge.                  after the write is performed.                            clear)
U3   serious  No bench run sets MODE[1]: an RTL copy without the       The vectors, regs_bist and reset_core runs set and clear test=vectors, test=regs_bist,
              serial term passes every run.                            it and check the port rule on every operation in the     test=reset_core; mutants of sign-off
                                                                       window. The copy without the term is the rule's failing
                                                                       input.
U4   serious  The unit bench of vpr_regs writes all ones to MODE and   The unit bench expects 0x3 and checks the new output.    make test (unit bench regs)
              expects 0x1, so it fails. Software that wrote all ones   The register table marks bit 1 as new in release 1.1
              on release 1.0 now sets serial mode.                     and bits 31 to 2 as ignored, and the integration notes
                                                                       say so.
U5   serious  The RTL is changed in place, so the checkout's own flow  Release 1.0's RTL, scripts and configuration stay as     make signoff from a clean checkout (run
              builds release 1.1; the requirements ask that the frozen they are in its commit, which make takes into a folder   18): release 1.0 rebuilt and compared,
              design's files stay as they are so that make rebuilds    of its own and builds unchanged. The change is one RTL   then the ECO and its frozen check
              its database.                                            commit, and release 1.1's configuration holds the
                                                                       frozen table with release 1.0 as its start.
U6   minor    The plan compares the rebuilt start with a DEF checksum  The checksum is in run 17's sign-off report (the inputs  make release_1.0 (fails on a different
              that no run record holds.                                of report.json). The make rule compares it, and the run  DEF), run 18
                                                                       records give it.
U7   serious  serial ahead of issue_hold lands in chain 5, already the serial goes into chain 6 (938 flops, group 1) through a  scan shift simulation and chain count on
              longest (939): loads grow to 940 edges, and chains 5 and flop 10 um from issue_hold, and wdata_q[1] into chain 15 the ECO netlist, integration notes
              15 change polarity, so a tester program of release 1.0   ahead of wdata_q[0]. An inverter on each new hop keeps
              misreads them.                                           every chain's polarity, and the longest chain stays at
                                                                       939.
U8   minor    Repair in later rounds may resize, move or remove cells  In later rounds every cell of release 1.0 is             frozen check of sign-off (placement,
              of release 1.0, which the frozen placement forbids.      don't-touch for repair, so only new cells are padded,    clock tree)
                                                                       buffered or sized.
U9   minor    reg_wdata[1] stays on the unread-input list, and has no  Taken off the list. The ECO adds the port's buffer;      structure and electrical checks of
              port buffer in release 1.0.                              hold pads come from the repair round.                    sign-off, hold at FF
==== ======== ======================================================== ======================================================== ========================================

The reviewer found the serial term itself sound: no candidate woke while an
elder was in flight in any run, the bit cleared with a core reset and held
through a register-domain reset and a memory test, no deadlock arose with a
full staging ring or a held index memory, and the grant to cand_valid path
had 314.8 ps of setup slack at SS on run 17's layout.

Sixth review: release 1.3 metal-only ECO
----------------------------------------

The plan of release 1.3 (STATUS[3] and the register port's hold, built
from release 1.2's spare cells with new wires only) was reviewed by one
reviewer who had no part in it, with the requirements, run 21's record,
the spare-cell map, the RTL patch, the ECO's edit table and stage, and its
sign-off configuration. The review came after run 22's eight ECO builds,
not before the first of them, and read the layout of build 7. The reviewer
evaluated the routed netlist with the kit's Liberty functions over all
32,768 combinations of the flag's inputs (no mismatch against the
interface note), traced the reset, ready, STATUS decode and chain nets,
timed both layouts in every mode at SS and FF with and without port
drivers, and compared the two DEFs net by net. No sign-off check was run.
The mapping, the read path across the clk_reg crossing, both resets, the
flop's clock and scan group (clk_shift1, 1.6 ps from issue_hold, no lockup
latch), the tie nets of the three clusters, the frozen table and the plan's
mask statement were found sound.

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
S1   serious  Nothing tests the flag: the bench patch that the make    The bench patch (eco/tb_status.patch) sets the flag by   bench of aurillac_vpr-status on RTL and
              rule and eco/design.json name did not exist, so the      each case at the corners of SEW and group size, checks   netlists in run 23 and in CI; the four
              ECO's configuration had no bench, coverage or mutants    the legal neighbours, reads it at and after the          faults of that configuration
              for the new logic, and make eco_sources stopped.         accepting edge and across both resets, and reads STATUS
                                                                       at the end of every run. Four RTL copies without a term
                                                                       or the clear are faults of the configuration.
S2   medium   issue_op[3] missed hold at FF without a port driver: the op3 passes an XNOR (B on the tie net) and an AND4 with   the model check's issue input table (run
              path through NOR2, NAND2, AO21 and INV to the flag read  valid and ready, one stage more, and since run 23 also   23)
              -0.5 ps in func and capture and -1.6 ps in shift         its input buffer of release 1.2.
              (release 1.2: +28.4 ps), because the flag's leaf takes
              the clock 26.5 ps after the reference register.
S3   medium   The issue port's input loads grew where the decode taps  Kept at first, since the port nets were the only nets of sign-off's electrical check and the
              the port nets (issue_lmul[0] 7.85 to 18.13 fF in the     those fields within M2 to M5 near the clusters.          integration notes' pin table (run 23)
              func SS view, issue_valid 1.79 to 7.78 fF), and some     Sign-off's electrical check then failed the ECO's layout
              existing paths lost margin (issue_valid to a queue       (run 23): a port may meet only buffers and inverters.
              entry's clock gate 54.5 to 28.1 ps at SS).               The decode now takes the outputs of release 1.2's input
                                                                       buffers, and lmul0 and vd2 from their ports through a
                                                                       spare buffer and a spare inverter. The other ports'
                                                                       loads equal release 1.2's, and issue_valid to the
                                                                       queue's clock gate has 53.7 ps at SS.
S4   medium   reg_addr[3] was padded in cluster 19, 62 um east of its  reg_addr[3] is padded by an AND4 with joined inputs in   the worst path through each changed net,
              flop: 150 um of new wire, and its shift setup at SS fell cluster 11, about 20 um from the flop.                   shift at SS (run 23)
              from 253.9 to 35.7 ps, likely the block's worst in
              shift.
S5   medium   The interface note said that odd chains invert except    The scan section gives the rule as measured: chains 7    scan shift simulation of run 23
              chains 6 and 15, but in release 1.2 and 1.3 chains 7 and and 11 pass data upright, every other chain inverts, and
              11 pass data upright and every other chain inverts, and  chain 5 holds the flag and 940 flops.
              chain 5 now holds 940 flops.
S6   minor    The plan said that a net which only gains a pin keeps    The plan says that a changed net within M2 to M5 may be  the mask count of run 23
              its wire, but issue_lmul[0] lost 17.6 of its 31.9 um and routed again there, and only a net with wire above M5
              issue_vd[2] 28.0 of 29.0 um.                             keeps its wire and gets a branch.
S7   minor    The plan counted seven register inputs missing hold;     Six.                                                     the model check's register input table
              release 1.2 had six (reg_addr[4] met it by 0.04 ps).                                                              on release 1.2 (run 23)
S8   minor    The integration notes had nothing on release 1.3.        A release 1.3 section: the register field, masks, pins,  the integration notes at the release
                                                                       spare map, port loads and the views.                     commit
==== ======== ======================================================== ======================================================== ========================================

Seventh review: release 1.4 power and area recovery
---------------------------------------------------

The plan of release 1.4 (five measures against release 1.3's power
breakdown) was reviewed before the first build, by one reviewer who had no
part in it, with the requirements, the locked limits, run 23's record and
the breakdown. The reviewer read the RTL of the gated units, the macro
wrappers and model, the flow's tree, route and ECO scripts and the flow
changes of the first build, and nothing was built, simulated or timed.
The macro model (no read without ren_in), the BIST and staging sequences
under separate read and write clocks, the enables of P1 and the staging
saving against the Liberty were found sound.

==== ======== ======================================================== ======================================================== ========================================
id   severity failing case                                             fix                                                      covered by
==== ======== ======================================================== ======================================================== ========================================
R1   major    P1: the flow detaches, places and hangs one gate a       Each clock pin's gate is detached, placed beside its pin the CTS and final clock reports (20 lead
              macro, so with rclk and wclk on gates of their own the   and hung on the trunk on its own, and the clock report   rows), sign-off hold at FF at the macro
              second pin's gate would stay in the tree with no lead,   gives the lead of every one of the 20 pins.              inputs, before P1 is taken
              about -40 ps of hold at FF on each of its inputs (up to
              712 ends).
R2   major    P4: cand_mask shares its gate with cand_writable and     Every new gate's enable is the bank's next value         make equiv-release-1.3 register by
              cand_loaded, which must reload while the candidate       differing from its present one (D against Q), so no      register, test=slides and the workload
              waits. An enable on the candidate's fields would stop a  register takes a value other than release 1.3's in any   run (32 cycles a group)
              train of slides.                                         cycle. Banks whose neighbours share the gate keep it.
R3   major    P4: fetch fields gated on a pointer move keep an entry's As R2: the D against Q enable reloads on any change of   make equiv-release-1.3, the locked bench
              stale base when the entry is posted after the lane       q_*[ptr], whatever moved it.                             from reset, gatesim
              reached it, as at the first operation after reset.
R4   major    P4: an insert or pattern part gated to slide1 emits      As R2: the clearing edges change Q and so open the gate. make equiv-release-1.3, test=slides and
              keeps insert_q after a slide1down, and a byte-enable                                                              test=gathers
              part that skips its clearing edge leaves lanes writing
              bytes they must not.
R5   major    P4: most banks span lanes or slices in all four scan     One gate per bank instance, a vpr_clock_gate with the    make count after synthesis, the scan
              groups, so one gate a bank would move flops between      group of the flops' present gate, so no flop changes     shift simulation, shift timing at sign-
              groups (base_q behind a group 0 gate: 1.0175 against     group.                                                   off
              1.015).
R6   major    P2: without the route stage's hold repair, the ECO       The route stage keeps its hold repair, with the delay    hold buffers by class and master after
              round's first step pads the deferred ends with BUFx2 in  cells and a 0 ps margin. The ECO pads take the smallest  route and after the ECO, in the run
              12 ps steps before any delay cell is used.               delay cell that covers each end, and HB4xp67 for each 33 record of the first build
                                                                       ps beyond.
R7   major    P3: smaller buffers below the gates move each gate's     Build A takes P3 and build B keeps release 1.3's buffer  func setup at SS after the tree and at
              clock pin earlier, which takes slack from every port     list, on the same flow. P3 is kept only if the port-to-  sign-off, worst paths by name, in builds
              path into a gate enable, among them the worst path       enable paths keep their slack.                           A and B
              (lane_out_ready[3] into an egress gate, +17.6 ps).
R8   medium   P3: the tree with smaller buffers is not aimed at sign-  Judged after the tree on builds A and B by the clock     the CTS and final clock reports, sign-
              off's clock slew (60 ps at TT), the 30 ps port register  report (slew, port registers, macro leads, skew) and the off clocks
              window or the 45 ps macro lead, and a longer tree adds   hold buffers by class.
              hold.
R9   medium   P5: power recovery to +25 ps on placement estimates is   Recovery runs only in the ECO round on extracted wires,  sign-off setup at SS in all modes
              restored later only to 0 or 2 ps, so paths can end under and the round's last setup repair aims at 20 ps at SS.   against +17.6, +99.2 and +212.3 ps
              release 1.3's worst.
R10  medium   P2: the platform bars the delay cells for pin access,    The first build routes them and is judged on router      sign-off routing and drc on the first
              and no routed trial has shown the router and DRC clean   violations and DRC before any other measure is added.    routed build
              with them.
R11  medium   P2: hold repair left to the ECO round moves thousands of As R6: the route stage keeps its hold repair, so the ECO the ECO's cell count and router rounds
              cells into a routed layout whose decaps fill two rows in round takes only what extraction moves.                  in the log, router violations 0
              three.
R12  medium   P4: the idle-edge figure overstates the saving (0.79 mW  The estimate is 0.4 to 0.6 mW, and bits_q, ops_q and the the breakdown's bank rows on the first
              in the breakdown, a ceiling), bits_q changes on most     two-flop ew registers are left out.                      routed build with P4
              clocked edges, and each gate costs about 1.5 uW with its
              comparator.
R13  medium   P4: register correspondence cannot prove enables that    Only D against Q enables are used, which correspondence  make equiv-release-1.3 and its refuted
              rest on a reachable-state invariant.                     proves cycle by cycle.                                   copy
R14  medium   P4: an enable taken from a lane port (fetch_count on     The D against Q enable of fetch_count follows its D      worst paths at SS, sign-off port skew
              fetch_take) makes a second path of the worst path's      cone. Its slack at SS is read by name after the tree,
              shape.                                                   and the bank is dropped if it binds.
R15  medium   P4: new leaves add scan hops and short paths between     Counted on the first build with P4 by the clock report's the clock report's hop table, hold
              gates, both hold costs at FF (0.59 hold buffers a hop    hop table and the hold classes.                          buffers by class
              between gates in run 14).
R16  medium   P1: both macro gates must stay closed in shift and stay  Each new gate takes !scan_en with its BIST-selected      the scan shift simulation, the BIST
              raw ICGs that synthesis keeps.                           enable, and the synthesis pattern names both.            bench runs, the shift drop
R17  medium   P4: release_copy has no reset, so a gate that opens only Its enable is D against Q or the reset, so it loads in   the four-state reset check, gatesim,
              on a release strobe leaves it unknown after reset.       reset as today.                                          test=reset_core
R18  medium   The plan did not say how a new layout meets hold at the  The ECO round times every mode at SS and FF with         the model check's register and issue
              register and issue inputs without a port driver. Release constraints that leave those ports undriven, and pads    tables on the release layout
              1.2's flow left reg_write at -10.0 ps.                   what they find (write_q reads -14.7 ps in shift at SS so
                                                                       on release 1.2's layout).
R19  medium   The measures are short of the 4.7 mW that the target     The stitch gate by gate is the next hold measure once    the run record of each build, the
              needs (2 to 3.5 mW, estimate), and the largest hold      the delay cells' effect is known. What three attempts    breakdown and hold by class
              lever, chains stitched gate by gate, is deferred.        miss stays open with its best figure.
R20  medium   Builds can't be judged at placement for P1 and P4 with   make power_estimate plays the workload's port waveforms  the flow estimate against sign-off's
              the placement report's vectorless 0.2 activity.          through a stage's netlist. It matches sign-off's clock-  power on each routed build
                                                                       tree figure (7.18 against 7.10 mW on run 23's layout)
                                                                       but reads data activity low (combinational 2.6 against
                                                                       5.6 mW), so routed builds are judged with sign-off's
                                                                       power.
R21  minor    P1 saves nothing toward the standard-cell target, and    Said in the plan. The staging saving (about 4.2 mW)      macro_power_mw
              the index macros' half is not exercised by the workload  matches the Liberty.
              (0.26 mW).
R22  minor    P3's per-buffer figure included the net that the buffer  The settings give the internal power alone (5.8 against  the breakdown's clock-tree class
              drives.                                                  2.0 uW).
R23  minor    Some of the plan's counts differ from the breakdown (142 Corrected in the plan.                                   hold buffers by master in the run record
              hold cells are hold_pad_eco pads, not BUFx2 or BUFx4).
R24  minor    New enable terms are new mutant sites in control logic.  The mutants check runs on the P4 RTL, and survivors get  signoff --only mutants on the P4 RTL
                                                                       unit benches.
R25  minor    No figure for the drop of the new layout.                The measures lower the current and move no supply, so    sign-off ir and the shift drop on the
                                                                       the drop is expected under release 1.3's 2.00%.          release layout
==== ======== ======================================================== ======================================================== ========================================
