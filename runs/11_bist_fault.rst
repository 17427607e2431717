Run 11: memory test with a stuck read bit
=========================================

Two mutants of the memory wrappers survived every run so far, because the
bench only ever met healthy memory models. One keeps a fail flag from ever
rising (64x64 wrapper), and the other keeps the flag's clock gate shut on a
reset or a clear, so that a set flag survives a core reset (128x64 wrapper).

The macro models now take ``+sram_stuck_bit=N``, which holds read data bit N
at 1 in every macro. The new bench run ``+test=bist_fault
+sram_stuck_bit=37`` runs three memory tests. Each must end with done, no
pass and all ten fail flags set. BIST_STATUS must read zero after a core
reset between the first two tests, and again once the third has started.
The register notes now state both clears. The sign-off bench takes at most
twelve runs, so the second random draw moved into the random run, which
draws from seed N and then N + 1.

The run was seen to fail on two broken copies of the wrappers (a flag that
never rises, and a flag gate that a reset does not open) and without the
fault plusarg. ``signoff run signoff/aurillac_vpr.toml --only
design,bench,coverage,mutants,gatesim --record`` on commit 21e657a with the
layout of run 10::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared

============================= ========== ==========
figure                        run 10     run 11
============================= ========== ==========
lines covered                 99.7 %     100 %
branches covered              98.7 %     99.0 %
mutants caught, all           28 of 30   29 of 30
mutants caught, control       17 of 20   18 of 20
============================= ========== ==========

The bench figures in ``runs/signoff.csv`` did not change. The three
survivors are the scheduler's redundant act_none term, the reset value of
ix_owner_valid, and bit 29 of the OPS counter.
