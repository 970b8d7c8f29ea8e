Rebuild on a new machine, the insert slice (T21) and the partial port's match registers (T22)
==============================================================================================

The build folder of P8 and T20b was lost with the machine they ran on, and T20b's detailed
route with it. Both levels were built again by ``make`` from the committed files on eight
threads: the partition from synthesis towards its closing rounds and views, and the top, as
runs T21 and T22, from synthesis to global route. The top was placed, given its tree and routed
globally from the partition's clock-stage views (``TOP_BANK_VIEWS=early``), so that it could run
while the partition was routed; its figures are therefore not T20b's, which read P8's second
closing round's final views.

The partition, built again
--------------------------

Every stage gave the figures of its earlier build (``runs/rebuild_t17.rst`` and
``runs/p8_closing.rst``), the closing rounds included, whose stage hashes had been written by
hand in P8's series:

=====================  ==================================  ======
stage                  setup / TNS, hold (ps)              time
=====================  ==================================  ======
synthesis              20,771 cells, 4,835 flops           0.5 min
clock stage            --                                  7.0 min
global route           -16.4 / -379.8, -6.1; overflow 2    7.8 min
detailed route         0 violations                        54.5 min
ECO, extracted         -13.7 / -173.5, 0.0; 25,249 cells   53.2 min
first closing round    -8.5 / -51.8, -4.2                  52.5 min
second round (8_fix)   -3.9 / -15.8, 0.0; 25,311 cells     58.3 min
threshold swaps        0.0 / 0.0, 0.0; 27 swaps applied    about 5 min
(8_vt)
final                  25,311 cells, SLVT 12.7%            3.1 min
views                  SS, FF and TT, one session each     10.6 min
=====================  ==================================  ======

The final stage's own timing, on its extraction with two corners loaded, reads -9.4 ps of setup
(TNS -431.1 ps) and no hold miss; P8's final stage line was not kept, so there is nothing to
compare it with. The abstract from the final layout equals the clock-stage abstract line for
line, so the top's T21 and T22 were placed against the same outline and pins as a top on the
final views.

The whole sign-off run on the rebuilt layout (``signoff run signoff/gs_bank.toml -j 7 --record``,
27 minutes, on the files of 90b316c):

::

   SIGNOFF PASS gs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.004911 hold_slack_ns=9.5e-05 timed_endpoints=21938 ... power_mw=67.32

Setup (+4.9 ps), hold (+0.1 ps), cell area and power are P8's. The bench figures in
``runs/signoff.csv`` changed with the top's RTL (``load_cycles`` 6,626 for 6,634, 2.836 pairs a
cycle for 2.838), since the partition's bench runs the whole engine.

T21: the insert slice
---------------------

T20b's worst path at its global route ran from the DMA interface's ``word_slot`` in the south
band, through the word select of the held beat, 48 ps and 40 ps of wire and two repeaters, into
the hash table lane's ``entry_q`` on the west edge (-68.9 ps). The beat register feeds the load
bus of all four partitions and stands over the row; the hash table's memory stands on the west
edge. 2dae806 puts a register slice on the coordinate inserts: each selected word and its index
are registered in the DMA interface, and the slice takes a word whenever it is empty or the hash
table takes the word it holds, so inserts keep their rate of one a cycle. ``load_busy`` counts
the slice, so the sequencer leaves the insert phase only once the slice is empty. The bench
passed all twelve runs (``load_cycles`` 6,626, was 6,634; the rate and latency figures
unchanged), and the sign-off run ``--only lock,design,bench,coverage,mutants`` passed, with the
two earlier survivors (22 and 96).

========================  ====================  ====================
figure (flow, SS)         T20b (P8 8_fix)       T21 (P8 clock stage)
========================  ====================  ====================
synthesis                 38,992 cells          39,211 cells, 7,800
                                                flops
placement setup           0.0 ps                0.0 ps
clock stage setup / hold  -61.3 / -16.8 ps      -28.4 / -36.3 ps
                                                (TNS -1,039 / -2,115)
global route setup        -68.9 ps (-539)       -60.5 ps (-3,214)
global route hold         -14.5 ps (-68)        -4.6 ps (-9.1)
router overflow           0                     0 (densest edge 66%,
                                                M5 over u_bank3)
clock stage time          65.7 min              76.4 min
global route time         --                    22.8 min
========================  ====================  ====================

The floorplan check (``scripts/check_floorplan.tcl``, run directly with the clock-stage LEF
since the final views did not exist yet) passed all ten items on T21's placement.

The DMA path is gone from the worst list. What leads now, at both the clock stage and the
global route, is the partial port's bank selects: ``arr_part_mask`` and ``arr_part_index`` into
the ``first`` and ``second`` select registers and the ``a`` and ``b`` valids of each bank.

.. code-block:: text

   Startpoint: arr_part_mask[1] (input port clocked by clk_core)
   Endpoint: u_gather_scatter.u_scatter.g_bank[3].second[3]$_SDFFE_PP0P_
                         578.0 1199.7 v input external delay
   input15643 BUFx12f 19.0, _62435_ AND3x4 37.0, place14576 BUFx2 26.7, _64702_ AND2x4 21.0,
   _64703_ OR3x1 29.4, _64704_ NAND2x1 15.3, _64705_ AND2x2 20.8, _64736_ OA211x2 24.2
                              1412.6   data arrival time
                               -60.5   slack (VIOLATED)

Three things add up on this path (clock-stage report, where the arithmetic is plainest):

* The input budget counts from the reference register's late edge (591.3 ps with the 5%
  derate) and the capture's early edge, with no common path credited. On a tree of about
  560 ps that costs about 55 ps of the 311 ps that the 578 ps input delay leaves.
* The capture register stood about 26 ps before the mean (nominal), and another select
  register of the same class about 27 ps after it, which is where hold missed (-36.3 ps at the
  clock stage).
* The decode of each bank's first and second row, the enable and the reset took seven gates,
  about 210 ps, ahead of the register.

The select registers drive each bank's 256-bit AND-OR into the partition pins, whose worst
slack on T21's global-route database with the placement's wire estimate was 25.7 ps
(``u_bank3/sc_b_data``), 33.1 ps (``u_bank0/sc_a_data``) and over 44 ps elsewhere. Moving the
whole decode behind the register would have broken those paths.

The same estimate, across every endpoint, found the input-port classes below the select
registers: ``dma_dr_ready`` into the 256 drain data registers, ``arr_part_data`` into the
998 partial row registers, ``arr_tile_ready`` into the tile port registers, and
``arr_part_valid`` into ``arr_part_ready``. That estimate reads the placement's wires on a
routed database and is more pessimistic than the flow's global-route parasitics (the flow reads
-60.5 ps worst), so its figures are not quoted as results; it names the classes. Each is an
input with the 5% derate on about 560 ps of insertion on both clock paths: the insertion that
issue 16 §2.2 asks to shorten binds every array and DMA input, not only the selects.

T22: the partial port's match registers
---------------------------------------

070fdee forms only each bank's row match ahead of the register (the mask and a two-bit
compare, two gates from the pins) and registers it with the lanes; the first and second row
selects and the ``a`` and ``b`` valids are decoded behind the register from the registered
matches and one ``taken`` register (``accept`` and ``enable`` of the cycle before). These are
the same functions of the same beat as the registered selects and valids were, cycle by cycle:
the bench's twelve runs gave the same figures, and the sign-off run ``--only
lock,design,bench,coverage,mutants`` passed with the same two survivors. The top has 19 fewer
flops (7,781).

The decode now lies on the register-to-partition side, where T21 had 25.7 ps at its tightest
(``u_bank3/sc_b_data``) on the placement's wire estimate. At T22's global placement, before
repair, that side read -62.2 ps (``g_bank[3].match[0]`` into ``u_bank3``); the legal placement
read 0.0 ps after its repair.

========================  ====================  ====================
figure (flow, SS)         T21                   T22
========================  ====================  ====================
synthesis                 39,211 cells          39,069 cells, 7,781
                                                flops
placement setup           0.0 ps                0.0 ps
clock stage, before       -159.2 ps (-36,493),  -161.8 ps (-70,455),
repair                    hold -74.7 ps         hold -73.1 ps
clock stage setup / hold  -28.4 / -36.3 ps      -38.3 / -21.0 ps
                          (TNS -1,039 / -2,115) (TNS -6,127 / -379)
clock stage time          76.4 min              96.5 min
global route setup        -60.5 ps (-3,214)     -22.2 ps (-1,490)
global route hold         -4.6 ps (-9.1)        -30.6 ps (-354) at SS
router overflow           0                     1 gcell (no edge
                                                window over)
global route time         22.8 min              13.8 min
========================  ====================  ====================

Before repair the worst T22 path was the new register-to-partition side (``g_bank[3].match[0]``
into ``u_bank3``, -161.8 ps); after the clock stage's repair it is not among the ten worst.
Neither side of the partial selects is among the ten worst setup paths after the clock stage;
the worst hold path is still a partial port input (``arr_part_valid`` into ``part_valid``,
-21.0 ps; then ``arr_part_index[30]`` into a match register, -18.5 ps).

At T22's global route, after its repair, the worst setup paths are the new
register-to-partition side (``g_bank[0].match[0]`` into ``u_bank0``, -22.2 ps), then
``taken`` into ``arr_part_ready`` (-17.9 ps: the ``a`` valids now come from ``taken`` and the
matches through a gate, and feed the credit counter's debits, where the registered valids did
before) and the prefetch window (-17.3 ps). Hold is worst at SS on ``arr_part_valid`` into
``part_valid`` (-30.6 ps), then at FF on ``arr_part_index`` into the match registers (-19.7 and
-17.9 ps): the input side of the partial port now has setup room that hold repair can use, and
the window there is not yet closed.

The worst setup class at T22's clock stage is ``dma_dr_ready`` into the drain port's 256 data
registers (-38.3 ps at SS), one of the classes that the estimate on T21 had named:

.. code-block:: text

   355.0  958.1 v input external delay
   dma_dr_ready (in) 2.8, input15768 BUFx6f 19.1, wire17491 BUFx12f 21.2, wire17490 BUFx12f 39.3,
   _56422_ OR2x6 53.3, _56629_ AND2x4 33.2, place11582 BUFx16f 28.1 (18 loads),
   place11578 BUFx12f 168.9 (29 loads), _57516_ AO222x2 69.5
   1393.6 data arrival time, 1355.2 required (capture clock 510.8 ps after its edge), -38.3 ps

The ready input reaches the load enable of every data bit of the drain port register through
an OR and an AND and a 256-way buffer tree, and the reference register's edge is 603.1 ps
late. T22's own lines do not say why this class was not among T21's worst ten at the same
stage; the placement of the drain registers differs between the runs and was not compared.

What was not done
-----------------

* Neither T21 nor T22 was detail-routed: T21's global route missed by 60.5 ps, and T22's
  by 22.2 ps of setup and 30.6 ps of hold, with one gcell over; the session's time did not
  allow a detailed route (about 90 minutes) before its end. T20b's detailed route was lost with its machine, so the top's
  closing stage (``make top-close``, which now reads the partition's final views) has still
  never run.
* Neither run was placed on the partition's final views. They read the clock-stage views, whose
  abstract equals the final one, and whose clock latency is not the final one (T18 measured the
  final views' registers 15.8 ps earlier at SS on P6).
* The clock insertion (about 560 ps at SS, of which about 200 ps is delay padding on the taps
  to meet the partition's 299 ps of insertion behind its pins) was not changed. At 5% derate
  on both clock paths it costs every input about 55 ps of its window, and it is the common
  cause of the input classes above.
* The drain port's ready class needs its own change: a load enable that does not wait for
  ``dma_dr_ready`` through a 256-way tree (for example a registered ready with a skid entry).
  It was not made in this session.
