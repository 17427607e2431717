Run 12: whole sign-off at the hand-off commit
=============================================

After run 10 the bench gained the fault run of run 11, and the project's
shift drop and four-state checks gained inputs that they must reject (a
block fed from one bump a rail drops 4.1% in shift against 3%, and an RTL
copy whose reg_ack lost its reset leaves reg_ack unknown in 17 samples).
No flow file changed, so the layout is that of run 10.

``make signoff`` ran in a fresh clone of commit 1c09672, with an empty build
folder and an empty HOME, in 53 minutes. This time the record check compared
the run with ``runs/signoff.csv`` from run 10::

  PASS  mutants      2 of 2 items passed
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS aurillac_vpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record came out equal to run 10's: the flow rebuilt the
same layout from the committed files (setup +27.1 ps at SS, hold +10.3 ps at
FF, 11,620.5 um2 of cells, 95.7 mW, 60,305 synthesized cells). The project's
own checks passed with the same figures as in run 10, and each bad input
failed as it must.

The checks that were not applicable: frozen (no ECO configuration), antenna
(the kit has no antenna rules), rebuilt and levels (no hardened block inside)
and faults (no project-specific fault is listed). The DRC deck ran on 60 of
the die's 297 windows, as the command samples them, and its 14 rule classes
that stock blocks also break were not judged. The macros are black boxes for
DRC and LVS.
