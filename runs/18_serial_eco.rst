Run 18: serial mode ECO on release 1.0
======================================

Release 1.1 adds MODE[1] (serial) as a functional ECO on the routed block
of release 1.0. This run rebuilt release 1.0 from its commit, built the ECO
three times, and ran the sign-off command on the third build with every
check but the lock, the bench checks and the record (``--only``). The RTL
is commit a2459a6, the ECO stage that of commit 27d9cdc and its fix
(commit a190bb3 renames nets).

Release 1.0 rebuilt
-------------------

Commit 17f7021 was taken into a folder of its own and built by its own
make, through the views of its ECO round, in 17 minutes 57 seconds. Every
stage's DEF was equal to run 17's, and the final DEF's checksum was the one
that run 17's sign-off recorded among its inputs::

  c0854c45747c890bef1407c9439aa9a724cb60880fee6bea44c41d8d7e2b32c5  build/aurillac_vpr/eco/final.def

``make release_1.0`` now compares that checksum after the rebuild and stops
when it differs (``tests/cases/README.rst`` gives its two bad inputs).

Builds of the ECO
-----------------

Build 1. The first round added the 18 cells of the plan and routed 46
nets again. Timing of every mode then found two things::

  ECO TIMING 1 func     slow           17.7       29.0   358.9 of 320          5
  ECO TIMING 1 capture  typical       470.4        6.6   268.4 of 320          0

The five pins over the slew limit were all on serial's inverted output,
which a SDFHx1 drives to the scheduler about 95 um west of MODE. The four
hold ends within the 9 ps margin were wdata_q[1]/D (6.6 ps, the new port
path) and addr_q[0], [1] and [3]/D (8.7 to 8.8 ps). addr_q shares the
register port's clock leaf with the new wdata_q[1], and that leaf was routed
again, which moved their clock a little. The second round stopped with
RSZ-3017: a delay cell in front of addr_q[0]/D was refused, because every
cell of release 1.0 was don't-touch for the whole round. Fixes: a BUFx4
beside serial drives the branch to the scheduler, and the delay cells are
placed before the start cells are marked, since a cell in front of a pin
changes no start cell.

Build 2. Two rounds, 19 cells and four delay cells, every mode and corner
within the margins. The sign-off command's netlist reader then refused the
layout: new nets had the names of new cells (eco_serial_drained, the
pointer compares and the scan hops). Fix: the nets take names of their own.

Build 3. The same edits and timing, in 3 minutes 55 seconds::

  ECO 47 nets to route again, 19 cells added
  ECO after round 1: 4 hold ends within 9.0 ps, slew within its margin, functional setup within its margin
  ECO 4 delay cells in front of 4 of 4 listed hold ends
  ECO 8 nets to route again, 4 cells added
  ECO after round 2: 0 hold ends within 9.0 ps, slew within its margin, functional setup within its margin

Sign-off of build 3
-------------------

``signoff run signoff/aurillac_vpr.toml --only`` with 23 checks, in 49
minutes, passed all that apply::

  PASS  frozen       7 of 7 items passed, 417 s
  PASS  equiv        6 of 6 items passed, 570 s
  PASS  rtl          6 of 6 items passed, 662 s
  PASS  slack        60 of 60 items passed, 818 s
  PASS  clocks       30 of 30 items passed, 2946 s
  SIGNOFF PARTIAL aurillac_vpr (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check kept ports, pins, pin order, outline, the placement of
every start cell and the clock tree, with the two new flops as the only
new sinks. Its figures: 23 cells added, none removed, resized or moved,
114 nets routed again (the 55 that the ECO cleared and neighbours that the
router moved while it finished them). The equivalence checks proved the
ECO netlist against the synthesized RTL of release 1.1 and against the RTL.

The wakeup path (``make wake_path``), functional mode at SS on extracted
wires:

================================ ============== ==========
worst setup slack                release 1.0    build 3
================================ ============== ==========
through the wakeup term          184.7 ps       184.6 ps
into cand_valid/D                272.4 ps       238.3 ps
================================ ============== ==========

The worst path into cand_valid is the reset's 1.0 ns bound from rst_n,
which now passes the new OA21 as well. The wakeup itself keeps its cycle
and its slack.

The other figures of the sign-off report stay close to run 17's. Setup at
SS is +28.8 ps in func (unchanged), skew 45.8 ps (45.7), drop 2.07% (VSS,
unchanged) and power 95.8 mW (unchanged). Hold at FF is +11.3 ps in every
mode, where run 17 had +10.5 ps in shift and +10.3 ps in capture: the
delay cells in front of addr_q lifted the register port's worst hold ends. The scan shift simulation of the ECO
netlist passed, with chain 6 at 939 flops and chain 15 at 935.

Not run here: the bench, coverage, mutants and gate-level checks (the
bench's serial checks were written at the same time), the project's
test-mode and hand-off checks, and the record. Run 19 runs all of them.
