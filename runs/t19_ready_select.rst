The tile port's ready selects last (T19)
========================================

T19 is the top built from synthesis on the RTL of bc9ba93 with the flow scripts of c98ad2c,
on eight threads (the detailed route on fourteen), placed, given its tree and routed from the
partition's final views of P6. T18 had used the partition's clock-stage views.

The change
----------

At T18's global route every setup miss started at ``arr_tile_ready``: 310 endpoints at up to
-99.4 ps, nearly all of the -27.4 ns total. The ready pin reached the 310 enables of the tile
port register through a shared load enable, and synthesis put three gates (AND2, AO21, AND2)
between the pin and the enable's buffer tree. In bc9ba93 every bit of the tile port register
forms its next value for both values of the ready, and a select in a module of its own (which
synthesis maps apart) picks one. The pin now drives a buffer tree into an AND2 and an AO21 at
each bit. Sign-off's design, bench, coverage and mutants checks passed on the change (run with
``--only`` beside T19's placement).

=========================  ===================================================  =========
stage                      figures (ps)                                         time
=========================  ===================================================  =========
placement                  0.0 / 0.0; 42,104 cells, SLVT 2.9%                   --
clock stage, tree          -147.5 / -31,449.9, hold -78.1 / -62,251.4           --
clock stage, repaired      -69.9 / -3,746.3, hold -40.5 / -6,691.4;             75.2 min
                           49,152 cells, SLVT 3.6%
global route, before       -61.6 / -2,232.8, hold -39.1 / -11,918.1             --
repair
global route               -96.9 / -1,874.4, hold -36.8 / -13,206.6;            18.0 min
                           no overflow; 49,320 cells, SLVT 3.7%
=========================  ===================================================  =========

The clock stage and the global route read the global route's parasitics. Against T18 at
global route (-99.4 / -27,362.2 ps, hold -46.7 / -8,964.4 ps) the setup total fell by a factor
of 15 and hold by 10 ps, while the hold total rose. The taps were tuned to 447.8 ps on the
placement's estimate and retuned to 667.4 ps at SS and 424.0 ps at FF on the global route
with 31 delay buffers, and the partition branch stood 0.6 ps (SS) and -4.5 ps (FF) from the
registers.

What is left at the global route
--------------------------------

Setup:

- ``scan_in[36]`` into ``u_bank3``'s ``scan_in[4]``, -96.9 ps, a single net. The scan pins
  stand on the west edge, and the functional mode times the partition's scan inputs against
  its port budget. The feed-through crosses about 400 um through five BUFx12f repeaters whose
  wires reach 152 to 239 ps edges, so the wire alone takes about 190 ps. The net read -61.6 ps
  before the repair, and the incremental global route after it lengthened the wire.
- ``arr_tile_ready`` into the request ready register ``arr_req_ready``, -54.0 ps, through six
  gates (the tile taken, the room test and the ready's own select), and into the reservation
  count, the held tiles' count and pointers, -45.8 ps and less. These registers still take the
  ready inside their logic. bfd0a65 and 7ed40b7 (after T19) select them last as well.
- The tile port bits themselves, -41 ps and less.

Hold: the array's partial inputs (``arr_part_data``, ``arr_part_index``) into their port
registers, -36.8 ps at FF and 1,455 endpoints. The input delay counts from the register
nearest the mean, clocked early at 385.6 ps at FF, and the capture registers below
``clktap15`` are clocked late at 475.8 ps: the taps were tuned to one mean at both corners,
but the leaves below them only at SS on the placement's estimate, and the port registers stand
up to 47 ps after the mean at FF. The hold repair of the global route inserted one buffer
(RSZ-0064).

T19 was routed nonetheless, since the issue's first pass asks for a whole sign-off run on the
changed RTL and every miss above is either a single net or the hold of the partial inputs,
which no repair after the global route reaches.

Detailed route, final and sign-off
----------------------------------

The detailed route took 87.2 min on fourteen threads (peak about 30 GB) and left the same 2
M4 spacing violations as T17, where ``read_data[0]`` of the builder's upper memories
(``g_memory[0]``, ``g_memory[2]``) leaves the pin at y = 161.664 um, the edge at which the
stacked memories abut. The final stage read -71.6 / -6,725.7 ps and hold -45.2 /
-13,263.5 ps on its extraction, with 49,320 cells and 3.7% SLVT.

``signoff run signoff/gs_engine.toml -j 8 --record`` on T19 (1 h 37 min, DRC the longest at
97 min) ends SIGNOFF FAIL: 23 checks pass, DRC and LVS among them, IR drop fails (it had no
pending row), and slack, clocks, electrical, routing and levels stay open on their rows:

=========================  ===========================================  ===========================
check                      T19                                          T17
=========================  ===========================================  ===========================
setup, func SS             -53.1 ps (``scan_in[36]`` into ``u_bank3``),  -55.4 ps (``arr_tile_ready``),
                           181 endpoints, 2.06 ns in all                447 endpoints
setup, shift SS            passes                                       -303.3 ps (reset pins)
hold, SS / TT / FF         -59.9 / -51.8 / -50.2 ps (``arr_part_index``  -79.1 / -71.4 / -67.9 ps
                           into the scatter lanes' bank selects); 1,346
                           endpoints at FF
electrical                 9 pins at SS, 8 at TT, 24 at FF (up to       197, 120 and 137 pins
                           0.338 ns; the tile assembler's gate copies'
                           test enables)
clocks                     port registers up to 57.7 ps from the mean   56.7 ps (345 at SS);
                           at SS (56 of 2,009), 45.1 ps at TT (4);      63.3 ps at 7 pins
                           clock edge 60.08 ps at TT at 1 pin
ir                         fails: 3.00% (VDD) and 3.36% (VSS) against   passed
                           2%, at ``u_bank3`` and ``u_bank1``; 317 mW
                           in all, each partition at the 67.27 mW of
                           its own run (P6)
=========================  ===========================================  ===========================

The IR check passed in T17's run. T19's grid and bumps are T17's, and the top's own power is
about the same (47.9 mW), so the difference lies in the partitions' power that the check
takes from their own run. Which power T17's run used for them was not recorded, and the cause
was not settled in this session.

Flat timing (``make flat-timing``, sign-off's netlists and parasitics of T19 and P6):

==========  ==================  ================  ============================================
corner      setup (ps)          hold (ps)         across the partition edges
==========  ==================  ================  ============================================
SS, func    -123.3 / -6,306.9   -43.6 / -425.2    setup -123.3 (``scan_in[36]`` into the first
                                                  flop of ``u_bank3``'s chain), hold -7.5
SS, shift   +2,281.2            -42.5 / -360.2    hold -7.5
FF, func    +35.2               -40.1 / -13,479.8 hold -25.3
FF, shift   +2,439.6            -39.5 / -12,953.5 hold -25.3
==========  ==================  ================  ============================================

Flat timing reads the scan feed-through 70 ps worse than the top's sign-off, which times it
against the partition's view of ``scan_in``. The shift mode's hold, -412.9 ps in T12, is now
the partial inputs' miss as in the functional mode.

The partition's closing round (P7, trial)
-----------------------------------------

P6's whole run misses by little: port registers up to 52.5 ps from the mean (13 of 966), the
clock edge at 14 pins, setup -12.5 ps at the load and scatter inputs, hold -0.3 ps and four slow
data pins. ``flow/eco_close.tcl`` (stage ``bank-close``, 9b52754) reads P6's ``8_eco.odb``,
extracts it and edits the routed database in place:

- A BUFx4 ahead of each leaf whose port registers stand over 38 ps before the mean, or are all
  early and miss setup with hold to spare (leaves 0, 3, 19, 20 and 22).
- The next size for the drivers of the late leaves 32 to 35 and the repeater above them.
- A second driver for each leaf whose register clock pins see an edge over 58 ps at SS (12
  leaves, eight of them the write-combining entries' gated leaves), taking the sinks on one
  side of the widest gap, each driver at the centre of its own sinks.
- Slew, setup (3 ps margin) and hold (6 ps) repair, the rest of the cells locked, and every
  signal net routed again on the kept guides as the ECO stage does.

Destroying only the 240 changed nets' wires did not converge (1,534,291 violations after the
first pass), as in P6's first ECO try. The full route reached 0 violations (58.7 min on eight
threads, 17.8 GB). ``signoff run signoff/gs_bank.toml --only slack,clocks,electrical,routing``
on P7's final layout:

==========  ==================================================  ===========================
check       P7                                                  P6
==========  ==================================================  ===========================
clocks      passes (the pending row would have to go)           52.5 ps at 13 ports; edge
                                                                74.7 ps at 14 pins
slack       setup -6.2 ps (5 endpoints, inside the               setup -12.5 ps, hold
            write-combining entries), hold -7.5 ps at FF        -0.3 ps
            (an entry's scan path) and -0.4 ps at TT
electrical  4 pins, up to 0.344 ns (``_32040_/A``)               4 pins, up to 0.349 ns
routing     passes                                               passes
==========  ==================================================  ===========================

The edge splits and the delayed leaf 20 move internal registers of the entries, which the
repair saw only without the new wires, and hold there is now worse than P6's. The stage stays
out of the default flow (``BANK_ROUTED_STAGE=8_close`` takes it) until its hold and the four
slow pins are mended and a whole run judges it. The rest of P7's checks were not run.
