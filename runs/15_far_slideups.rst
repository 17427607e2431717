Run 15: far slide-ups at 32 cycles a group
==========================================

The locked limits now ask for ``bench_slide_group_cycles_far`` of at most 32,
the spacing of first return beats in a train of slideups by 494 elements at
SEW 32 with eight registers, alternating with slidedns by one. The RTL of run
12 gave 34, and the ``smoke_far`` unit bench kept it as a listed miss.

Cause
-----

A slideup by ``q`` beats reads source beats 0 to ``4n - 1 - q`` in the last
slots of its window and never reads its top ``floor(q / 4)`` registers. It
still claimed all ``n`` staging slots at issue, and slots are released in
sequence order, so none of its eight slots came free before its last read,
at the end of its window. The slide two places behind it reuses those slots,
so its lanes held their sources with ready low until then, and its 32 source
cycles began only at the end of the far slideup's window.

Attempts
--------

The first attempt, in an earlier session, mapped a far slideup's registers
to its slots in reverse order. It was built, measured and dropped, and its
figures were not kept.

The second attempt (commit c233ee4) goes at the cause: a slideup claims only
the ``m = n - floor(min(off, VLMAX) * SEW / 2048)`` registers that it reads.
The lanes still send all ``n`` registers, and the beats of the others are
accepted without a slot and dropped. An operation wakes only when every lane
has taken all of its beats, counted per lane at the same edge as a
completion bit. The offset in whole registers is registered at issue and the
claim is counted one edge later, which keeps the compare with VLMAX and the
adder off the issue port's path. The change was reviewed before it was built
(third review in the design review). The reviewer's one serious finding, a
one-cycle bubble where a slidedn's prime follows a slideup, does not occur,
since every slide's last slot only emits. The plan had left that out, and
now states it.

The second attempt met the limit, so no third was made.

Results
-------

Bench figures from ``make sim`` with seed 1 over the twelve runs of
design.json, before (RTL of commit ebdac58) and after (commit c233ee4), both
with the bench of commit 0f313a6:

=========================================== ========= =========
figure                                      before    after
=========================================== ========= =========
slide_group_cycles_far                      34 (fail) 32
slide_group_cycles_mixed_8                  33 (fail) 32
slide_group_cycles (workload)               32        32
slide_group_cycles_1, _2, _4                4, 8, 16  4, 8, 16
first_return_cycles                         12        12
gather_first_return_cycles                  11        11
compress_first_return_cycles                11        11
reduce_result_cycles                        14        14
cycles of the random run                    21,610    21,427
cycles of the workload run                  590       591
cycles of the latency run                   2,016     2,030
=========================================== ========= =========

The workload and latency runs take one and fourteen cycles more in total,
because an entry reaches the lanes one edge after issue. No latency of the
interface note changes, and the first staged read is still asserted within
six cycles in every run.

The unit benches (``python3 tb/unit/run.py --threads 4``) pass, ``smoke_far``
included. Its exact check now excuses only a pair whose younger slide's
sources came at the lanes' own rate, one beat a cycle after the elder's. On
the RTL before the change it still fails, with 4 of its 22 pairs held back
by the unit (33 to 36 cycles), and on the RTL after it passes with none.

``signoff run signoff/aurillac_vpr.toml --only
lock,design,bench,coverage,mutants`` on commit 0f313a6::

  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        16 of 16 items passed, 84 s
  PASS  coverage     3 of 3 items passed, 91 s
  PASS  mutants      2 of 2 items passed, 286 s

with ``bench_slide_group_cycles_far=32``, lines 100%, branches 99.0%, and
mutants caught 90% of all (27 of 30) and 95% of control (19 of 20). The
survivors are the top bit of a queue entry's count of dropped registers,
the reset value of one completion bit, the scheduler's act_none term and
the reset value of ix_owner_valid.

Synthesis grew by 1,460 cells and 243 registers, from 61,228 cells and
14,735 registers on commit ebdac58 to 62,688 cells and 14,978 registers
(both counts include the ten macros).

Not checked
-----------

Timing and layout of the new RTL are judged in the runs that follow, not
here.
