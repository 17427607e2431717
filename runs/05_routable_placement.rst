Run 05: room for the router, and the first ECO rounds
=====================================================

Run 04's flow, with 0.10 of the tracks held back in global routing, went
through global routing on the committed RTL, but the router could not close
the layout. It stopped after six rounds with 1,065 violations, nearly all
between x = 190 and 220 um and up to y = 60 um, that is above and beside the
lane 4 and 5 macro pair::

  [WARNING DRT-9910] 1065 violations are left after 6 rounds; this call does
    not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room
    at the places above: a lower density or more padding, ...

The cells there were mostly unnamed multiplexer gates (AO32, OA332) of the
crossbar, with repair buffers among them. A further call of the router from
those wires still left 841. We compared two placements by a global route of
the placed database:

====================================================== =======================
placement                                               gcell edges over the
                                                        reduced capacity
====================================================== =======================
as in run 04                                            949 (959 tracks)
one site of padding right of every cell                 369
routability aim of 0.85, cells swell up to 4 times      863
====================================================== =======================

Global placement now counts one site of room right of every cell. The router
then left 81 violations after 2 minutes, and the setup slack at SS fell from
+16.6 to -33.2 ps, which the ECO round took back.

ECO round
---------

Sign-off's timing of the unpadded layout (run without an ECO round) showed
what the functional stages cannot see::

  fail hold/capture/SS: -0.065104 ns, scan_in[12] to
    u_scheduler.g_entry[15].base[4]$_DFF_P_/SI; 4 of 30540 endpoints miss
  fail port_buffers: 257 ports meet logic with no buffer or pad between
  fail slew/func/SS: 229 pins over; worst load_slew17253/A 0.5907 ns

The round now takes, in order:

- the hold misses of the shift and capture modes at SS and FF, timed in
  sessions of their own on the routed views, padded with BUFx2 cells in front
  of the end (a scan input always, any other end only where its functional
  setup slack covers twice the added delay and 100 ps);
- a buffer at every port;
- slew and load repair, setup and hold repair at both corners, the delay
  cells for hold ends that repair leaves, and slew and load repair again;
- up to four calls of the router, while its count still falls.

The first round with the scan inputs padded and the ports buffered gave::

  ECO 16 delay cells in front of 4 scan inputs that miss hold in a test mode
  [INFO RSZ-0027] Inserted 309 BUFx3_ASAP7_75t_SL input buffers.
  [INFO RSZ-0028] Inserted 715 BUFx3_ASAP7_75t_SL output buffers.
  ECO route round 2: 50 violations before, 13 after
  ECO route round 3: 13 violations before, 0 after

Sign-off timing of that round, with extracted wires and 5% OCV:

======================== ============ ============ ============
mode                      setup SS     hold SS      hold FF
======================== ============ ============ ============
func                      +1.2 ps      +18.8 ps     +4.4 ps
shift                     +138 ps      -20.5 ps     -10.9 ps
capture                   +217 ps      -13.0 ps     -10.9 ps
======================== ============ ============ ============

The misses left in the test modes are the register port's inputs into
u_regport.req_q and addr_q, and the core's read data into
u_regport.reg_rdata. In the test modes the register domain runs on clk
behind the clock mux, which the functional stages never time, so the second
round pads these ends too. Sixteen pins still broke the 320 ps slew limit at
SS (worst _089636_/B1, 602 ps), because timing repair ran after slew repair,
so slew repair now runs again at the end of the round.

================================ ========== ========== ==========
figure                            route      ECO 1      limit
================================ ========== ========== ==========
router violations                 81         0          0
setup WNS SS, flow (ps)           -33.2      -5.1
hold WNS FF, flow (ps)            2.3        10.7
hold buffers, share of cell area             6.52 %     8 %
SLVT, share of cells                         5.79 %     28 %
port registers from the mean, SS             35.4 ps    30 ps
================================ ========== ========== ==========

The flow's own clock report still fails one item: after routing the register
skew grew from 38.7 to 58.8 ps at SS, and one port register stands 35.4 ps
from the mean. All ten macros lead their registers by 51 to 67 ps at FF and
84 to 108 ps at SS.
