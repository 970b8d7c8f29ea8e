Taps tuned on the global route, and the partition's gatesim at power-on (P6 again, T18)
=========================================================================================

The build folder was lost again with the machine. The partition was built once more by
``make`` from the committed files of e91d5f2 (eight threads, 2 h 10 min to its views) and gave
P6's figures at every stage, and its sign-off run used the bench of 4fa5af9. The top was run
as T18 from synthesis with the scripts of c98ad2c, on eight threads, placed and given its tree
from the partition's clock-stage views (``TOP_BANK_VIEWS=early``) as T17 was.

The partition's gatesim
-----------------------

The partition's sign-off gatesim failed all 24 items in T17's rebuild. The bench holds
``rst_core_n`` low from time zero, so a two-state simulator sees no falling edge, and the
top's reset synchronizers (asynchronous clear, synchronous release) keep their random start
values up to the first clock edge. With Verilator's seed 2 the core synchronizer started
released, the port registers loaded from random state on the first edge, and the bench found
``part_ready``, ``tile_valid``, ``rq_valid`` and ``dr_valid`` active at core cycle 1. In
silicon the synchronizers clear as soon as the pin is low. P6's own run had passed only
because the same seed gave the synchronizer another start value before the top's RTL changes
renamed its net. The top's own gatesim passes because the sign-off cell models give
asynchronous-clear flops a power-on event.

The bench now starts with both resets high and asserts them 50 ps after time zero, before the
first clock edge (4fa5af9). The check itself is unchanged. A change to the RTL that took the
pin straight into the port registers' resets was also tried in a copy and passed, but it adds
an asynchronous path into synchronous logic, and was not taken.

=================================================  ===================================
run                                                result
=================================================  ===================================
partition gatesim, synthesized netlist, before     0 of 12 tests at seed 2
partition gatesim, synthesized netlist, after      12 of 12 tests, 48 of 48 runs
top lock, design and bench after the change        pass (2.838 pairs a cycle)
partition whole run, P6 rebuilt, ``--record``      23 pass; gatesim 24 of 25, the 25th
                                                   its pending row, now removed
=================================================  ===================================

The partition's run (``signoff run signoff/gs_bank.toml -j 2 --record``, 1 h 28 min beside
the top's clock stage) leaves slack, clocks and electrical open with P6's figures: setup
-12.5 ps and hold -0.3 ps at SS, port registers 52.5 ps from the mean at 13 of 966, the clock
edge 74.7 ps at TT at 14 pins, and 4 data pins at up to 0.349 ns. The partition's final
views put its registers 15.8 ps (SS) and 12.6 ps (FF) earlier than the clock-stage views that
T18's tree was balanced to: the mid-points of their clock tree paths are 283.2 and 176.2 ps,
against 299.0 and 188.8 ps.

The top's taps on the global route
----------------------------------

T17 tuned its 24 register taps to one arrival at SS on the placement's estimate of M7 wires,
and its routed taps stood up to 164 ps apart. T18's clock stage keeps that tuning and then
routes the top globally (``flow/cts_top.tcl``). In each round, every tap that is early at
both corners (by more than 12 ps at SS and 6 ps at FF) gets one more delay buffer ahead of its
input, and the incremental global route takes it in. The targets are the latest tap's mean at
each corner at the start. The partition branch is then checked at both corners with the
partition views' insertion for each corner.

.. code-block:: text

   FLOW gs_engine taps tuned to 462.3 ps in 14 rounds with 127 delay buffers
   FLOW gs_engine taps on the global route, round 0 (SS/FF ps): clktap0=639/399 clktap1=624/390 ... clktap16=598/362 ...
   FLOW gs_engine taps on the global route, round 3 (SS/FF ps): clktap0=663/413 clktap1=669/417 ... clktap16=665/403 ...
   FLOW gs_engine taps retuned to 673.6 ps at SS and 436.5 ps at FF with 31 delay buffers
   FLOW gs_engine partition branch on the global route, SS: registers 670.5 ps, partition registers 662.6 ps, gap 7.9 ps
   FLOW gs_engine partition branch on the global route, FF: registers 417.9 ps, partition registers 422.4 ps, gap -4.5 ps

On the global route every tap arrives about 200 ps later than on the placement's estimate,
and before the retune they spread over 76 ps at SS (598 to 674 ps) and 75 ps at FF. After
it, they lie between 662 and 683 ps at SS and between 403 and 437 ps at FF. The residue at FF
is in taps 16 to 18, which reach the SS target while still 22 to 33 ps early at FF. A delay
buffer adds about twice as much at SS as at FF, so buffers alone cannot close both corners
there.

The repairs of the clock stage now read the global route too, since on the placement's
estimate the retuned taps would stand apart by their delay buffers. Three tries of the
stage stopped at the first repair with EST-0104 (inconsistent parasitics state). A probe on
the partition's clock-stage database found the cause: after an incremental round of the
global route with cells added through odb, an estimate on the route alone leaves those nets
marked, and the repair refuses to start. An estimate on the placement first clears them.

=========================  ==================================================  =========
stage                      figures (ps)                                        time
=========================  ==================================================  =========
clock stage, tree          -116.9 / -42,971.5, hold -97.5 / -68,515.9          --
clock stage, repaired      -82.4 / -24,781.1, hold -49.5 / -5,151.7;           72.6 min
                           46,918 cells, SLVT 3.4%
global route, before       -73.1 / -21,367.8, hold -61.5 / -10,833.9           --
repair
global route               -99.4 / -27,362.2, hold -46.7 / -8,964.4;           19.8 min
                           overflow 1 (no edge window); 47,312 cells;
                           SLVT 4.0%
=========================  ==================================================  =========

All rows are on the global route's parasitics. The hold repair on the global route is slow:
in the clock stage it ran for about half an hour on one thread over 2,509 endpoints.

Against T17 at global route (-49.9 / -13,443.4 ps, hold -57.2 / -24,015.1 ps, no overflow),
hold improved by 10.5 ps and its total by a factor of 2.7, but setup is 49.5 ps worse. T18
was therefore not routed.

The setup miss is the tile port again. ``arr_tile_ready``'s input delay counts from
``u_tile.g_held[0].tile[271]``, a register behind a clock gate, whose late clock arrives at
708.0 ps, and the tile port register ``arr_tile_data[170]`` that captures the ready is clocked
early at 640.8 ps. Without the derate the two are close: a probe of ``6_grt.odb`` on the
global route (by hand, not part of the flow) reads the 256 ``arr_tile_data`` registers at a
mean of 689.7 ps at SS (435.3 ps at FF), 17 ps after the mean of all 7,636 registers, which
lie between 659.6 and 686.9 ps from the tenth to the ninetieth percentile. So the 67 ps
between reference and capture is almost all the 5% derate on the unshared tree, as for hold
below, and the 296 ps from the ready pin through its select to the 325 enables then misses by
99.4 ps. T18's retune raised every tap to the latest one's arrival, which deepened the tree
and made this worse than in T17.

What limits hold now
--------------------

After the clock stage's repair the worst hold path is ``arr_part_index[10]`` into the scatter
lanes' bank select ``g_bank[2].second[1]``, -49.5 ps at SS on the global route. The input
delay counts from the reference register ``u_prefetch.window[91]`` below ``clktap1``, whose
early clock arrives at 627.7 ps; the select below ``clktap9`` is clocked late at 727.6 ps.
The two share only the port and the six delay buffers ahead of the register tree (about
150 ps). Below that, over 500 ps of each path is its own, and the 5% derate on both
sides takes some 50 ps of the 100 ps between them, while the taps' means differ by about
20 ps. Tuning the taps closer cannot remove this part. A shallower tree can: T18's registers
are clocked at about 670 ps at SS, and up to ten stages of a tap's trunk are delay buffers
that exist only to match the latest tap (ten on ``clktap1``, seven on ``clktap9``). Faster far trunks, rather than slower near ones, would
lower the insertion and the derate with it.

Next
----

Both of T18's misses at global route come from the depth of the top's tree (about 670 ps at
SS), of which some 520 ps is not shared between a port's reference register and its capture
registers. The taps balance well on the global route, so the next step is a tree whose taps
share more of their path. In the placement-based tuning one tap (``clktap23``, 474 registers)
set the target at 462 ps, against 416 ps for the next latest, and the three taps nearest the
port (``clktap16`` to ``clktap18``, 157 to 193 ps) each took 270 to 315 ps of delay
buffers. Every tap has a trunk of its own from the port, so none of that padding is shared,
and the derate is charged on all of it. Trunks that branch from common segments, with the
padding ahead of the branch points, would leave less of each path unshared than any change to
a single tap. The leaves below each tap are still
balanced on the placement's estimate (at the tree, the ``ld_data`` port registers hung on a
repair buffer that drove 15 registers through 29 ps of wire).

Also run
--------

``scripts/fourstate.sh`` on the RTL of 4fa5af9: ``FOURSTATE PASS``, both levels. Not run on
T18: detailed route, final stage, sign-off, flat timing, scan shift on the final netlists and
``make targets``.
