The top's register taps and the partition's ECO (runs P6, T5 to T7)
===================================================================

These runs started from the layouts of runs P5 and T5 (commit c433ed0). Figures are at SS with
the stage's parasitics and hold at FF, unless a line says otherwise. Register arrivals are the
mid-points of the early and late clock latency at SS on the placement estimate with the clock
wires set to the top clock layer, read by a throw-away script that groups the registers by
module (not committed); the sign-off figures are the sign-off command's.

Whole sign-off run on P5
------------------------

``signoff run signoff/gs_bank.toml --record`` on P5's final layout: 17 checks passed, among them
gatesim, rtl, routing, power, IR, DRC and LVS, which had failed on P4 (the clock stage fault and
the lost patch wires, both fixed in c433ed0). Open were slack (setup -29.7 ps, hold -8.4 ps at
FF), electrical (27 clock-gate test-enable pins at 0.46 ns against 0.32 ns) and clocks (port
registers up to 70.0 ps after the mean at SS, limit 44.45 ps, 30 of 966; clock edges up to
80.2 ps at TT, limit 60 ps, 47 of 4,835 pins). Its figures are in ``runs/signoff.csv``.

The partition's ECO stage (P6)
------------------------------

``flow/eco.tcl`` works on the routed database with the extraction that the final stage uses:

* clock drivers whose pins see an edge over 75 ps at SS take the next size of their kind (clock
  gates are barred from the resizer, so their masters are swapped in place);
* ``repair_design`` with the test controls free, then setup and hold repair;
* only new and changed cells are legalised; every other cell is locked;
* the detailed route is made again on the updated global route, and the result is extracted.

The first try removed only the wires of the 390 nets that changed. The router then took every
net's guide and laid new wires over the kept ones: 957,289 violations at 70% of its first pass.
It was stopped, and the stage now removes every signal wire and keeps the guides.

==============================  ==========  ==========  =========================================
P6 round                        setup (ps)  hold (ps)   notes
==============================  ==========  ==========  =========================================
P5 final (start)                -29.7       -8.4        137 setup endpoints, 10 hold
first, margins 5/8 (P6a)        -13.7       0.0         248 cells changed, 17 clock drivers
                                                        larger; 0 route violations; the estimate
                                                        after repair was +1.8 ps
second, setup margin 20         --          --          stopped for the third
third, and 15% slew margin      --          --          incremental route stopped, GRT-0232
fourth, and congestion allowed  -128.8      -131.6      detours of up to 135 ps on data nets
P6 (the first's margins, saved  --          --          the same 248 cells changed; its route was
before its extraction)                                  stopped at the session's end, 2 violations
                                                        left after many passes
==============================  ==========  ==========  =========================================

Sign-off's slack, electrical and clocks checks (``--only``) on P6a's final layout:
setup -12.5 ps (36 endpoints, the load and scatter inputs), hold -0.3 ps at SS (1 input), four
data pins at up to 0.349 ns against 0.32 ns (the test-enable pins passed), port registers up to
52.5 ps from the mean at SS (13 of 966, from 30) and clock edges up to 74.7 ps at TT (14 pins,
from 47). The pins still over are on leaves whose driver is already the largest buffer
(BUFx16f) and whose edge is set by the wire: 78 ps at SS and 75 ps at TT on a leaf of nine
registers. Larger sizes cannot mend those; the leaf would have to be split.

The detailed route made again reads about 15 ps worse than the repair's estimate on the changed
nets, so the setup margin was raised to 20 ps and ``repair_design`` given 15% slew and load
margins. Those rounds changed 521 cells (642 resized). The incremental global route then stopped
on the partition's congested gcells (GRT-0232), and allowed to leave congestion it detoured data
nets by up to 135 ps (a single-load net of 36.6 fF and a 407 ps edge at the register). The
stage went back to the first round's margins.

A whole sign-off run on P6a found 6,824 M2, 561 M3 and 716 M4 minimum-area markers in its
routing check: the ECO had saved its database after its closing extraction, which drops the
router's patch wires, as the final stage had before c433ed0. It now saves first, and P6 is the
first round made again with that order.

The top's clock tree (T5 to T7)
-------------------------------

T5 (make, commit c433ed0) had a tree from the tree builder with the partitions off it and their
own branch. Its global route without repair read WNS -287.7 ps and hold -41.9 ps, and the
registers were clocked from about 600 to 900 ps at SS (mean 700 ps). The worst path ran from
``arr_req_valid``, whose budget counts from the register at the mean, into ``arr_req_ready``,
clocked 200 ps before it.

The tree builder lays its H over the whole die. Its nodes fell on the partitions and were
legalised into the channel at x = 187 um, and the leaf for the registers beside the clock port
(the hash table, the sequencer and the status crossing, at x 0 to 50 um) hung 250 um away behind
ten wire repeaters: those registers were the latest (750 to 890 ps). Three trials on T5's
placement changed nothing: clock gates cloned to 16 flops like the partition's (600 to 890 ps),
and ``-balance_levels``, ``-obstruction_aware`` or ``-no_obstruction_aware`` (latency 348 to
946 ps in each).

``flow/cts_top.tcl`` (the partition keeps ``flow/cts.tcl``) builds the register tree from taps:

* the sinks on the clock port's net (registers and clock-gate copies) are split by place into 16
  groups of at most 256, each with a tap buffer at the sink nearest its centre;
* each tap is fed from the port by a trunk, repeated every 150 um, that runs up the west edge and
  along the rows outside the partitions, or above the partitions and down a channel;
* the tree builder builds a tree below each tap and each clock gate only;
* the taps are tuned to one mean arrival by delay buffers (143 to 413 ps before, 396 to 417 ps
  after, 79 buffers), then the leaves (since T7, below), then the partition branch as before.

T6 (make, taps only): registers from 400 to 650 ps at SS, most between 500 and 600 (mean
543 ps). Within a tap, registers behind clock gates were about 80 ps later than free ones, and
the worst non-scan path again counted from a gated register at the mean into a free one.

Leaf tuning (``flow/cts_top.tcl`` since 1a1fabd): each leaf net earlier than the 80th percentile
of the leaf means by more than 10 ps gets a BUFx4 ahead of its driver, round by round, to a
target fixed at the start; nets that also drive tree buffers or gates count as branches.

T7 is a first try of leaf tuning whose target rose each round and which delayed branch nets too,
so that their leaves moved as well (3,458 leaf buffers, 49,755 cells; registers: 7,083 of 7,636
between 550 and 600 ps at SS, 230 between 650 and 700). It was meant to be
stopped, but ``pkill -f`` on the run's folder name matched only its shell (the folder is passed
in the environment), so it ran on beside the corrected tries and wrote into the same folder
and log. Its clock stage finished first and was taken as the top's clock stage by mistake,
under a stamp that named the corrected script. Its global route (below, with repair) and its
detailed route came from that tree; the detailed route was killed by the kernel's
out-of-memory killer 60 minutes in (28 GB, at 90% of its first pass, 18,348 violations), while
the partition's ECO and final stages ran beside it. Its stamps were removed.

T7's setup repair also cloned a tap buffer and split its loads (``clone_1_clktap11``: 24 loads,
a 230 ps edge at clock gates 77 ps of wire away), and the partial-row registers behind it were
late: the array's ``arr_part_data`` inputs missed hold by up to 94 ps at global route. Since T8
the clock network is kept out of the repairs once the tree is built.

T8 (``flow/cts_top.tcl`` with the corrected leaf tuning and the clock network held, run by hand
with that script on T6's placement and taken as the stage's result by the stage runner with a
copy command, so that its stamp is the one that ``make`` computes): 759 leaf buffers in 5 rounds;
6,784 of 7,636 registers between 550 and 600 ps at SS, 807 between 500 and 550, 45 outside
(mean 562 ps).

=====  ===============  ===============  ===============  ===============  =======
run    clock stage      clock stage      global route     global route     cells
       before repair    after repair     before repair    after repair     after
       WNS / hold (ps)  WNS / hold (ps)  WNS / hold (ps)  WNS / hold (ps)  the tree
=====  ===============  ===============  ===============  ===============  =======
T5     -222.5 / -176.8  -181.9 / -71.4   -287.7 / -41.9   not repaired     45,564
T6     -181.4 / -107.3  -178.3 / -31.3   -210.2 / -85.9   -212.3 / -50.5   45,632
T7     -180.7 / -164.7  -161.0 / -40.4   -167.5 / -94.8   -218.5 / -93.8   49,755
T8     -163.6 / -93.1   -161.8 / -61.3   -188.1 / -108.0  -192.9 / -49.7   46,099
=====  ===============  ===============  ===============  ===============  =======

All global routes had no overflow.

T8's global route (make, with repair, 47,636 cells, SLVT 5.3%, no overflow) is the top's best
so far. Its worst setup paths are the array inputs: ``arr_req_valid`` into ``arr_req_ready``
(-192.9 ps) and ``arr_part_mask[1]`` (-173.3 ps), whose 578 ps external delay leaves about 260 ps
for logic that takes about 300; its worst hold misses are ``arr_part_data`` inputs into the
partial rows (-49.7 ps), behind the cloned tap buffer below. In T8 the clock stage's setup repair
still cloned 31 instances, ``clone_1_clktap11`` among them: holding the clock nets did not stop
the cloning, so ``flow/cts_top.tcl`` now holds the cells that drive them too. That change was run
through part of the clock stage only (T9, by hand in a folder of its own), which was stopped at
the session's end before its repairs had finished: its tree, taps and leaves were the same as
T8's (the change acts only from the repairs on).

In T6 and T7 the worst setup paths run from the chains' last flops in ``u_bank3`` to the top's
``scan_out`` ports in the functional mode (-161 to -181 ps): the functional budget of the scan
ports (0.3556 ns) leaves too little for the partition's clock-to-output and a wire across the die.
The worst paths that are not scan are the array inputs (``arr_req_valid`` and ``arr_tile_ready``
into ``arr_req_ready`` and the 256 ``arr_tile_data`` enables), at -131 to -143 ps at the clock
stage of T6.

T6's make process was stopped once T7's tree looked better. Its global route had just been
saved, and its detailed route had started; that route ran on without a log for 37 minutes until
it was found and killed.
