Run 16: layout of the new RTL
=============================

The RTL of run 15 (commit c233ee4, with the five unread inputs removed at
ebdac58) was taken through the whole flow for the first time, with the ECO
round of run 13 and the outline fixed at its RTL-freeze size. Three builds
were made from clean worktrees, each from synthesis or from the stage that
changed:

- A, commit 9bdb88b: the flow as it stood.
- B: A's tree stage, with the constraints read again on the global routes
  in the route stage, so that the port budgets' reference register is
  chosen on loaded clocks, as sign-off chooses it after its parasitics
  (commit de41fb4). Run 14 had found the port-register class of hold buffers
  to be the largest, padded against a reference chosen on an unloaded tree.
- C, commit de57853: B's route stage and a bound of 700 ps on the scan
  phase outputs in the functional constraints (below), from synthesis.

Shift setup
-----------

The ECO round's own timing, per mode and corner on extracted wires, found
shift setup at SS missed by 57.7 ps in A and 49.9 ps in B, on the path from
the phase counter to scan_phase[0]:

::

  u_test_clock.phase[0] CLK                  320.5 ps clock network delay
  u_test_clock.phase[0]/QN   DFFHQNx1          88.1
  rebuffer3394/Y             INVx2 (SLVT)      80.4
  load_slew21542/Y           BUFx2            178.8
  output21529/Y              BUFx3 (SLVT)      70.2
  scan_phase[0]                               840.4 ps arrival
  required (2500 - 2000 ps at the mean arrival)  790.5 ps, slack -49.9 ps

In shift the phase outputs are due 500 ps after the 400 MHz test clock's
edge, but the functional constraints bounded them to 1 ns from the clock
pin, and repair runs on the functional constraints only. The phase counter
sits at the north center and its pins on the west edge, and the path was
never buffered for the shorter budget. The functional bound is now 700 ps
from the clock pin (commit de57853), inside the shift budget at SS (about
750 ps after the pin), and C meets shift setup at SS with 178.5 ps.

Hold buffers
------------

Counted with ``scripts/hold_buffers.py`` on the routed stage and on the
final layout after the ECO round:

======================== ======== ======== ======== ======== ======== ========
end class                A route  A final  B route  B final  C route  C final
======================== ======== ======== ======== ======== ======== ========
port register            3,735    3,902    3,472    3,918    3,495    3,832
scan input               3,228    4,185    3,216    4,113    2,558    3,199
functional data          1,127    1,163    1,122    1,160    729      862
output port and gates    41       41       111      111      63       63
all                      8,131    9,291    7,921    9,302    6,845    7,956
share of cell area       5.62 %   6.28 %   5.45 %   6.24 %   4.80 %   5.46 %
======================== ======== ======== ======== ======== ======== ========

Reading the constraints again on the global routes took 210 buffers (263
at port registers) off the route stage of the same tree (A against B). The
ECO round then padded both layouts to the same count, mostly at scan
inputs, where every end within the 9 ps hold margin in any mode takes a
delay cell. So the route-stage change alone is not what reduced the final
count. C starts from a new synthesis and placement, and its final count of
7,956 (5.46 %) lies below run 12's 8,200 (5.73 % by the earlier count,
5.76 % with the ECO's test-mode pads), but the difference between C and B
mixes the placement with the change, and only one placement of each was
built.

The scan-input class follows the hops between clock gates, as run 14
found: in C, 5,722 hops between gates carry 3,188 hold buffers and 9,173
hops within a gate carry one.

Clock tree
----------

From the flow's clock report of each final layout (register sinks of clk):

============ ============ ============ ============ ============
layout       skew SS (ps) skew FF (ps) port regs SS port regs FF
============ ============ ============ ============ ============
run 12       48.9         34.1         21.1         15.7
A            40.5         37.3         19.4         18.2
B            42.1         39.8         19.7         18.9
C            45.9         30.4         22.2         19.7
============ ============ ============ ============ ============

Macro clock leads in C are 56.8 ps at FF at least, against the 45 ps needed.

Not checked
-----------

Sign-off ran on C only, in the final run that follows. A and B were judged
by the flow's own timing, which agrees with sign-off within a few ps (run
13), and by a subset of sign-off checks on B (placement, structure, grid,
crossings, macros, power, routing), which passed.
