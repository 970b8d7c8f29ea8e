The partition's ECO round P6 and the top's pins placed again (runs P6, T9)
=========================================================================

Figures are at SS with the stage's parasitics and hold at FF unless a line says otherwise; the
sign-off figures are the sign-off command's.

P6: the partition's ECO round, saved before its extraction
-----------------------------------------------------------

``make bank-abstract`` at commit 24fa7e5 ran the ECO stage (``flow/eco.tcl``, margins 5 ps
for setup and 8 ps for hold) on P5's detailed route, then the final stage and the views. The
ECO changed the same 248 cells and 379 nets as P6a, 17 clock drivers took a larger size, and the
repair's estimate read 0.0 ps for setup and hold. All signal wires were removed and routed again:
13,604 violations after the first pass, then 2,523, 1,987, 98 and 22, and 2 for several passes,
before 0. The stage took 74.7 minutes. Extracted, the result reads WNS -13.7 ps (TNS -173.5 ps)
and no hold miss; 25,249 cells, SLVT 12.3%.

Whole sign-off run (``signoff run signoff/gs_bank.toml -j 6 --record``) on P6's final layout:
23 checks pass, among them routing, gatesim, DRC, LVS, IR, power and equiv. The routing check
passed; it is listed as failed only because ``signoff/pending`` still held a row for it from
P6a, which is now removed. Open:

* slack: setup -12.5 ps at SS (36 endpoints, by 157.5 ps in all), hold -0.3 ps at SS
  (``sc_a_data[86]``). The worst setup path is ``ld_data[62]`` into its port register, 114 ps of
  data path: the input budget counts from a register clocked at 315 ps (late-derated), and the
  port register is clocked at 240 ps (early-derated), so about 50 ps of the miss is clock skew
  between port registers, the same fault as the clocks check's.
* clocks: port registers up to 52.5 ps from the mean at SS (limit 44.45 ps, 13 of 966, worst
  ``u_wcb.a_data[138]``); clock edges up to 74.7 ps at TT (limit 60 ps, 14 of 4,835 pins, on
  leaves already driven by BUFx16f).
* electrical: 4 data pins with an edge up to 0.349 ns at SS (limit 0.32 ns, worst ``_32040_/A``).

Where the late port registers are, read on P6's final database and extraction at SS by a
throw-away script (not committed): the latest are the scatter-lane registers
``u_wcb.a_data[136..139]`` and ``b_data[136..139]`` at 360 to 370 ps (mean of all registers
315 ps), on ``clknet_leaf_35_clk_core_regs``, which also carries the clock pin of
``u_accumulators.pair[3].u_upper.u_macro`` 40 um to the south (382 ps there). Its neighbours
``leaf_33`` and ``leaf_34`` (20 registers each) are at 359 to 362 ps too, while ``leaf_36`` is at
303 ps: the branch above those three leaves is late as a whole. A first try of moving late
leaves onto an earlier net of the same gating domain (throw-away script, on P6's final database
with placement estimates for the clock wires, not committed) moved 13 leaf drivers whose
registers were over 30 ps after the mean: 3 came earlier (by up to 28 ps) and 10 later (by up to
27 ps), because each move loads its new net and adds up to 28 um of wire. Such moves need a
check after each one and a way back, which the next round's ECO is to have.

``make bank-targets`` on P6: utilization and chains pass (8 chains of at most 605 flops); the
project's port-skew script reads 110.0 ps at SS and 71.6 ps at FF between the earliest and latest
of 953 port registers (its limit 60 ps), and its IR script 1.20% on VDD (its limit 1.0%).

The scan shift check on P6a's and on P6's final netlist (``scripts/scan_shift.sh gs_bank``
with ``BANK_NETLIST`` set to it) passed on all 8 chains; ``make scan-shift-final`` now runs the same
check on both levels' final netlists.

T9: the top's pins placed again over their cells
-------------------------------------------------

T8's worst path started at ``arr_req_valid``, whose pin the floorplan had placed at
x = 316 um on the north edge, while its port register sat at x = 111 um: 103.5 ps in the input
wire, a BUFx16f, and 47 ps more of wire before the first gate. The floorplan places the top's
pins before any cell is placed, so the pins only followed the partitions and macros. The
partition has placed its pins a second time after a placement that ignores them since P4;
``flow/floorplan_top.tcl`` now does the same (``flow/pins_top.tcl``): the pins are placed, a
placement that ignores them runs, the pins are placed again on the same edges over their cells,
and the cells are unplaced again (they are off the rows, and the power grid's connectivity check
reads them; the first try left them placed and the grid stage failed with PSM-0069). The I/O
nets' length by half perimeter went from 352,118 um to 155,329 um.

T9 was run by ``make`` at commit b975f8a from the floorplan:

====================  ==========  ==========  ===============================================
stage                 WNS (ps)    hold (ps)   notes
====================  ==========  ==========  ===============================================
global placement      -161.5      --          TNS -1,301 ps
placement             -94.4       --          TNS -576 ps; the worst ten are functional-mode
                                              paths from chain ends in u_bank2 and u_bank3 to
                                              ``scan_out``; the array inputs left the list
clock tree, before    -161.1      -103.4      taps tuned to 469.0 ps in 15 rounds (124 delay
repair                                        buffers), leaves in 8 rounds (732 buffers)
clock tree            -156.6      -7.7        45,654 cells
global route, before  -147.1      -36.4
repair
global route          -126.4      -26.0       TNS -16,473 ps (T8 -33,682 ps); 47,108 cells,
                                              SLVT 4.5%; no overflow; densest edge on
                                              u_bank3's north edge, M5, 76.7%
====================  ==========  ==========  ===============================================

At global route the worst setup paths run from ``arr_part_index`` and ``arr_part_mask`` into the
scatter lanes' bank selects (``u_scatter.g_bank[k].first``/``second``, ``sc_b_valid``): five to
six gates after the input buffer, against about 260 ps that the 578 ps budget leaves. The
specification's plan registers every array port at its pin; ``partial_port`` decodes these two
inputs into each bank's select registers first, and those registers sit over their own banks,
up to 300 um apart, while each index bit feeds all four. The fix is to register the inputs at
the pin and decode a cycle later, with the row data taking the same extra stage (about 1,024
more flops, and one more cycle of partial-to-accumulator latency against the two in hand). Moving
the select registers beside the pins instead would lengthen their paths through the crossbar
slices into the partitions' scatter inputs, which have budgets of their own. Neither is made in
this run. The
functional-mode ``scan_out`` paths from u_bank2 and u_bank3 follow (-110.0 ps at
``scan_out[34]``). The worst hold misses are ``arr_part_data`` inputs into the partial rows
(-26.0 ps, 1,329 hold buffers inserted, "unable to repair all hold checks within margin").

The clock stage again held copies of two tap buffers although the clock nets and the cells
that drive them were held (``setDoNotTouch``) before its repairs: ``clone_1_clktap8`` drives 30
and ``clone_1_clktap15`` 9 of the DMA load-data port registers in the south band straight from
the tap, ahead of their leaves. T10 (below) showed where they come from.

T9's detailed route
-------------------

``make top-route`` on T9's global route, alone on the machine with 12 threads: 22,644
violations after the first pass (35 minutes, against about 55 minutes for T7's first pass at 8
threads), then 3,757, 2,833, 163 and 33 after the fifth; from the sixth pass on it stayed
between 26 and 42, at up to 30 GB, most passes taking one to two minutes and every fourth or
so nine to ten. After 20 passes (26 violations, about 2 h 25 min in) it was stopped: at that pace its
64 passes would have ended past this session, and the clock stage had changed (no cloning), so
that the top runs again from its clock tree in any case. T9 has no detailed route.

T10: the copied tap buffers
---------------------------

T10 (make at commit 2bb2d60, from T9's placement) ran the clock stage with setup repair
without its clone move, on the reading that the repair had copied the taps. The repair then
cloned nothing (T9's had cloned 43 cells), and the clock stage read WNS -156.7 ps, TNS
-25,409 ps (T9: -156.6 ps, -18,022 ps) and hold -7.7 ps at FF, but ``clone_1_clktap8`` and
``clone_1_clktap15`` were there as before. Their source is the tree builder: before it builds
a tree it copies the driver of each root net whose sinks form groups far apart and moves the
copies to the groups, unless that driver is fixed in place (OpenROAD's ``TritonCTS``,
``cloneClockGaters``). Tap 8 and tap 15 each hold registers in the north band and DMA load-data
registers in the south band.

T11, a trial by hand with ``flow/cts_top.tcl`` changed to hold the taps fixed while the tree
builder runs (6 threads, in a folder of its own, on T9's placement): the taps were tuned to
444.9 ps in 12 rounds with 100 delay buffers (T9: 469.0 ps, 15 rounds, 124), but after the tree
and its tuning the stage read WNS -213.2 ps, TNS -71,639 ps and hold -314.5 ps before repair
(T10: -161.1 ps, -25,294 ps, -103.4 ps). The worst hold misses are between neighbouring
``arr_tile_data`` port registers on the scan path, about 300 ps apart in clock: without the
copies, a tap that holds registers in both bands has both groups under one tree. The trial was
stopped there and the script went back to T9's (comments aside): the taps stay free until
their groups are drawn by band, so that no tap holds registers in both the north and the south
band.

T10's global route (make, with repair; its clock stage differs from the committed script only
in the repair's clone move) read WNS -141.3 ps (``scan_out[34]``, then the builder's and the hash
table's paths into their macros), TNS -27,641 ps and hold -36.8 ps at FF, with no overflow
(47,235 cells): worse than T9 on each figure, so the clone move stays in the repair.
