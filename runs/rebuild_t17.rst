Rebuild from the committed files, and run T17 to GDS and sign-off
===================================================================

The build folder of T16 was lost with the machine it ran on, before T16's detailed route
ended. Both levels were built again by ``make`` from the committed files of 1051ffb: the
partition from synthesis on eight threads, and the top, as run T17, from synthesis on eight
threads (fourteen for its detailed route). T17 was placed, given its tree and routed from the
partition's clock-stage views (``TOP_BANK_VIEWS=early``), so that the top could run while the
partition was routed; its final stage and sign-off read the partition's final views. T16 had
read the final views throughout, so T17 is not T16 made again.

The partition, built again
--------------------------

Every stage of the partition gave P6's figures again, so the committed flow rebuilds P6.

=====================  ==================================  ======
stage                  setup / TNS, hold (ps)              time
=====================  ==================================  ======
placement              0.0 / 0.0                           7.1 min
clock stage            -4.1 / -15.4, 0.0                   7.8 min
global route           -16.4 / -379.8, -6.1; overflow 2    10.0 min
detailed route         0 violations                        67.3 min
ECO, before repair     -29.7 / -889.1, -8.4                --
ECO, extracted         -13.7 / -173.5, 0.0                 69.2 min
final                  -13.7 / -173.5, 0.0; 25,249 cells   2.2 min
=====================  ==================================  ======

Its whole sign-off run (``signoff run signoff/gs_bank.toml -j 2``, run beside the top's
detailed route, 2 h 1 min, without ``--record``) passed 24 checks. Slack, clocks and
electrical are open with P6's figures (setup -12.5 ps, hold -0.3 ps at SS). Gatesim failed,
which P6's own run in ``runs/top_pins_and_route.rst`` had passed. All 24 of its items fail
the same way: the bench, run on the partition's netlists inside the top's RTL and started
from Verilator's random register values (``+verilator+rand+reset+2``, seed 2), finds the
top's ``part_ready``, ``tile_valid``, ``rq_valid`` and ``dr_valid`` active at core cycle 1 of
the core reset. The top's RTL has changed since P6's run: the reset synchronizers' test
bypass, the drain buffer, the partial port rows and the ready select. The top's own sign-off
gatesim (its netlist) passed all 24 items. The cause was not traced in this run, and
``signoff/pending`` lists the miss.

``make targets`` (P6 and T17 final layouts): partition utilization 59.1%, SLVT 12.3%,
8 chains of at most 605 flops, port skew 110.0 ps at SS and 71.6 ps at FF (over the
script's 60 ps), IR 1.20% (VDD, over 1.0%) and 0.98% (VSS). These are P6's figures.

T17: the top
------------

=====================  =============================================  ======
stage                  figures (ps)                                    time
=====================  =============================================  ======
global placement       -73.5 / -7,265.5                               18.6 min
placement              0.0 / 0.0                                      2.9 min
clock stage            -48.3 / -12,095.6, hold -20.2                  35.7 min
global route           -49.9 / -13,443.4, hold -57.2 / -24,015.1;     28.7 min
                       overflow 0; 47,292 cells; SLVT 3.8%
detailed route         2 violations after twelve passes; peak         70.9 min
                       31.6 GB
final, extracted       -18.1 / -1,091.2, hold -108.9 / -56,839.2      7.2 min
=====================  =============================================  ======

.. code-block:: text

   FLOW gs_engine taps tuned to 462.3 ps in 14 rounds with 127 delay buffers
   FLOW gs_engine leaves balanced in 5 rounds with 763 delay buffers, 28 set 30.0 ps later; 0 leaves did not move
   FLOW gs_engine partition branch: registers 595.9 ps, partition registers 596.7 ps (pins 297.7 + insertion 299.0), gap -0.8 ps
   FLOW gs_engine partition branch: 2 pair buffers, 0 delay buffers in the branch, 6 ahead of the register tree
   FLOW gs_engine detailed route violations 2
   FLOW gs_engine 8_final wns_ps=-18.1 tns_ps=-1091.2
   FLOW gs_engine 8_final hold_wns_ps=-108.9 hold_tns_ps=-56839.2

Setup at global route (-49.9 ps) and in the final stage (-18.1 ps) is the best of any top run
so far. The detailed route's 2 violations are M4 spacing at the rulebook builder's memories
(x 44.3 and 79.7 um, y 161.7 um). T12 had those 2 and 24 more at the partitions' edges. The
strap halo of 6295eab has cleared those 24.

Hold is T17's fault. At global route the repair put in 6 hold buffers and stopped
(RSZ-0064), leaving -57.2 ps at SS and 1,075 D pins under zero. The final stage reads
-108.9 ps. Three probes of ``6_grt.odb`` (OpenROAD, by hand, not part of the flow) looked for
the cause:

* ``repair_timing -hold -hold_margin 5``, run twice. The first call visited 1,187 endpoints
  and kept 1 buffer, and the second kept none. Each insertion was rolled back.
* The hold endpoints: 1,024 of the 1,075 are the partial port's row registers
  (``u_partial.g_row[*].data``), each behind its own enable multiplexer (fanout 1), with 72
  to 79 ps of setup slack against 45 to 48 ps of hold miss. 28 are the scatter lanes' bank
  selects.
* A trial hold buffer (HB4xp67) in front of each such D pin that had 45 ps of setup slack:
  835 buffers took hold from -57.2 to -45.8 ps and its total from -24.0 to -4.6 ns, but
  setup went from -49.9 to -86.8 ps. 622 pins were left with no setup slack for a second
  buffer. Buffers in the paths cannot close this window, so the trial was not taken.

The cause is in the clock. The tap tuning balanced every tap to 462.3 ps at SS on the
placement's estimate of M7 wires. In the final layout, at SS, the tap above the input budget's
reference register (``clktap20``, a short trunk and nine delay buffers) reaches its output at
445.8 ps. The tap above the scatter lanes' selects (``clktap9``, a long trunk of five
repeaters) reaches its output at 610.0 ps. The partial rows' tap (``clktap14``) stood
110 ps after ``clktap20`` at FF already at global route. Buffers lose about half their delay
at FF and routed wires do not, and the trunks are routed on layers slower than the estimate,
so one SS tuning does not hold across corners or once the trunks are routed. T14's record found
the same disagreement (``runs/top_trunks.rst``). The 75 um repeater step of a74d4a8 narrowed
it in T16 (hold -14.6 ps at global route) but does not remove it. The project's script reads
106.3 ps at SS and 95.7 ps at FF between the earliest and latest of the top's port registers.

Next for the top's clock, not done: tune the taps at both corners, with trunk delay made of
repeaters rather than delay buffers at the near taps; tune them again after global route on
the routed parasitics; and set the partition branch's delay from the final views.

T17's sign-off run
------------------

``signoff run signoff/gs_engine.toml -j 12 --record`` on T17's final layout, the first whole
run on the RTL changed after T12 (c937b7f).

.. code-block:: text

   SIGNOFF FAIL gs_engine (not signed off): 21 passed; failed: structure, drc, lvs, record;
   open: routing, slack, clocks, electrical, levels

Structure, DRC, LVS and record fail only on their pending rows, because nothing fails under
them any more: ``scan_mode`` is read, DRC is clean on the 250 windows drawn (56 min), there is
no short, and the run was recorded (``runs/signoff.csv``). Those four rows are removed. What
is open:

* slack (33 of 42): setup -55.4 ps at SS (``arr_tile_ready`` into ``arr_tile_index[28]``, 447
  endpoints); hold -79.1 ps at SS, -71.4 ps at TT and -67.9 ps at FF (``arr_part_index[20]``
  into the scatter lanes' bank selects, 1,269 endpoints at FF); shift setup -303.3 ps at SS
  (``rst_core_n`` to ``bank_reset_n[3]``, 86 endpoints).
* clocks (11 of 16): port registers up to 56.7 ps from the mean (limit 44.45 ps; 345 of 2,008
  at SS, worst ``u_partial.g_row[2].data[82]``), clock edge 63.3 ps at TT at 7 pins
  (``ld_data[68]``).
* electrical (7 of 13): 197 pins over 0.32 ns at SS, 120 at TT and 137 at FF (worst the tile
  assembler's clock-gate copies' SE pins, 0.41 to 0.44 ns).
* routing (5 of 6): the router's 2 M4 spacing violations.
* levels: the partition has no passing run.

Passing: size, design, placement, bench, grid, coverage, equiv, crossings, parasitics,
corners, macros, gatesim, power, mutants, ir, exceptions, constrained, sdc, rtl, goals.

The shift setup miss is new. In shift, ``scan_mode`` selects ``rst_core_n`` around the reset
synchronizers, and the port has to reach the partition reset register of ``u_bank3``, at the
east end, within the shift mode's 889 ps bound. In the functional mode the case analysis holds
that path off, so placement and repair never saw it.

Not run on T17: flat timing (``make flat-timing``), the scan shift on the final netlists and
the four-state check. The session had to land, and those stand at T12's figures.
