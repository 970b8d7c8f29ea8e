Routed partition and top, and the first whole sign-off runs (runs P4 and T4)
============================================================================

These runs took both levels from the RTL freeze through detailed route with ``make`` and the
stage scripts at the commits named below. Figures are at SS with the stage's parasitics (placement
estimate, global route or extraction), and hold at FF, unless a line says otherwise.

Partition placement (P4, commit 1a2ebf8)
----------------------------------------

Run P3's global route overflowed by 1,375 over and beside the input-row memory. The memory stood
flush with the north edge, between the accumulator columns, so the north 42 um of the partition
was cut in two, and 167 nets between scatter pins and registers on its two sides could cross it
only on M2 and M4, which the memory blocks. The placer also packed the cells at its density
target of 0.62 into the upper two thirds and left the lower corners empty.

Three changes went into P4:

* the memory sits 8 um below the north edge, so that a channel runs over it;
* the pins are placed a second time, from a placement that ignores them, over the cells that
  they connect to (``flow/pins_bank.tcl``);
* global placement runs at a density of 0.50, routability driven.

The placed partition met timing (WNS 0.0 ps, 22,481 cells, SLVT 11.6%) and every global route
of P4 below had no overflow, or one to three gcells after repair.

Partition clock tree (P4, commit c9c7465)
-----------------------------------------

The clock tree was tried five times on the same placement. Each row is a whole clock stage, and
the global route rows are the stage after it.

==========================================  ===============  ===============  ==============
tree                                        clock stage      global route     global route
                                            WNS / hold (ps)  WNS / hold (ps)  overflow
==========================================  ===============  ===============  ==============
P3's settings (leaves of 40 um)             -79.0 / 0.0      -75.4 / -4.7     0, 2 repaired
leaves of 20 um                             -69.7 / 0.0      -85.0 / -18.3    1
and hold repair held to setup (trial)       -3.3 / -1.3      not run          --
and tree wires buffered at 30 and 40 um     -9.9 / 0.0       -21.1 / -1.9     3
(trial)
and registers moved off branch nets         -7.6 / 0.0       -20.7 / -5.3     0
(chosen)
==========================================  ===============  ===============  ==============

With P3's settings, 144 register clock pins had an edge over 60 ps on the global-route
parasitics, up to 214 ps: one leaf drove registers above and below the input-row memory, 50 um
apart. With leaves of 20 um, the port registers of the scatter inputs were still 54 ps late at
SS, because a branch net drove twelve leaves over 85 um. Hold repair allowed to worsen setup had
put 80 ps HB4 cells at the start of the WCB merge adders, which set the -70 to -85 ps. The trials
ran the same scripts from a copy in a scratch folder.

The register move has a weakness that this record found after the run: it counts a leaf that
drives one of the tree builder's dummy loads (216 in P4) as a branch net, so it moved 1,338
registers, many of them from their own leaf to a neighbouring one. The tree was judged by its
global-route figures above, and the clock arrival at the registers on the global-route
parasitics was 255-368 ps at SS (mean 308.5 ps) and 151-219 ps at FF (mean 181.7 ps). The next
tree counts dummy loads as leaves' loads.

Partition detailed route and final stage (P4)
---------------------------------------------

The detailed route (8 threads) took 74 minutes: 13,093 violations after the first pass, 2,768
and 2,158 after the next two, 26 after the fourth, and 0 at the end, most of them M2
end-of-line keep-outs on the way. Run P3's route, from a global route that overflowed by 1,375,
still had 3,685 in its third pass after 75 minutes. The final stage extracted the layout and
read it at both corners:

==================  =======================================
figure              gs_bank, P4 final stage
==================  =======================================
setup WNS / TNS     -14.6 ps / -327.9 ps at SS
hold WNS / TNS      -8.2 ps / -12.8 ps at FF
cells               25,377, SLVT 12.8%
routing violations  0 (the router's own check)
==================  =======================================

The project's target script (``make bank-targets``) on the final database and parasitics read:
utilization 59.1% (target band 53-60%), SLVT 12.8%, eight chains of at most 605 flops, static IR drop of
0.81% on VDD and 0.77% on VSS against the partition's 1.0% share (57.6 mW at TT with the default
activity), and skew at the port registers of 109.1 ps at SS (260.6-369.7 ps, mean 317.9 ps) and
65.0 ps at FF, over the script's 60 ps. P3's globally routed partition read 27.3 and 14.1 ps.
The port skew came back with this session's clock tree, most likely through the register move
that the section above describes; the next tree is to be judged on this figure as well.

Partition sign-off, first whole run (P4)
----------------------------------------

``signoff run signoff/gs_bank.toml`` ran every check on P4's final database, netlist and GDS in
both modes (36 minutes, 6 jobs). Nine checks passed (lock, size, design, bench, coverage,
mutants, exceptions, constrained, sdc). Eight failed only because their rows in
``signoff/pending`` were broader than the misses (structure, crossings, placement, macros, grid,
antenna, corners, parasitics: nothing failed under them). The misses:

===========  ======================================================================================
check        P4 result
===========  ======================================================================================
gatesim      the final netlist fails the bench from all ones and seed 3 (data off in the first
             tile row), where the synthesised netlist passes; from seeds 1 and 2 both netlists stop
             at cycle one on RTL assertions of the top (``spare_bit_zero`` in the hash table,
             ``credit_counter.sv`` line 45), which hold before the reset synchronisers have
             settled
equiv, rtl   every register differs, because the configuration had no ``[[inserted]]`` scan entry
             and scan_en was left free; the memories' clock pins differ (see below)
power, ir    not measured: the workload fails on the final netlist (expected -101, read -102)
slack        setup -13.1 ps at SS (68 of 10,636 endpoints, the scatter row inputs), hold -8.2 ps
             at FF (3 endpoints, an input-row memory data pin)
clocks       port registers up to 53.4 ps from the mean at SS (limit 44.45 ps, 23 of 966 over);
             clock edge 95.3 ps at TT (limit 60 ps, 67 of 4,835 pins)
electrical   231 clock-gate test-enable pins with a 1.36 ns edge: scan_en was not repaired after
             the gate copies were added
routing      6,928 M2 and 1,260 M3/M4 minimum-area, and 3,972 corner-spacing markers; sign-off
             notes that the layout has no patch wire
drc          7,254 V1 enclosure, 897 M3 and 244 M2 corner spacing, 8 V1 spacing markers, and 7
             M2 wires of the database missing from the GDS
lvs          the same 7 M2 wires missing from the GDS
record       no ``runs/signoff.csv`` row yet
===========  ======================================================================================

The gate-level failure points to a flow fault that this run brought out: the clock stage hung
the memories' clock pins, and moved registers off branch nets, onto the nearest leaf of any tree,
and a leaf can sit under another clock gate. equiv's "memory clock pins differ" points the same
way. That this is the whole cause is not yet shown: P5's gate-level run is the test.

The assertions that stopped the runs from seeds 1 and 2 judged registers that the reset had not
yet reached. The bench now holds assertions off while it holds the power-on reset (commit
7c8d52e; the twelve bench runs pass). A gate-level run alone (``signoff run --only gatesim``)
then passed all twelve runs on the synthesised netlist from every start, and failed all twelve on
P4's final netlist from every start. The
stage now takes the nearest leaf below the net that the pin came from (commit c433ed0; P5's tree
moved 2 registers and hung 17 memory pins). The same commit frees scan_en for the clock stage's
enable repair, and writes the final database and DEF before extraction, which drops the
router's patch wires; whether the minimum-area and corner-spacing markers all come from the
missing patches is not yet known.

Top clock tree and global route (T4, commit c9c7465)
----------------------------------------------------

The top's partition clock pins now have a branch of their own (``flow/cts.tcl``). The first
branch repeated its wire every 60 um and reached the pins in 300 ps, with a 118 ps edge where
one buffer drove two pins; with a buffer every 150 um and one beside each pin it reached them in
256 ps. The top's register tree came to a mean of 436 ps at SS, and the partitions' registers
(pins plus the 288.5 ps mid-point of the partition view's clock tree paths) to 544 ps, so six
delay buffers went ahead of the register tree. In run T3 the tree builder had clocked the top's
registers from 374 to 780 ps.

==================  ===============================  ===============================
figure              T3                               T4
==================  ===============================  ===============================
clock stage         -487.8 ps, hold 0.0 (3,652       -174.0 ps, hold -135.0 ps (hold
                    hold cells)                      repair held to setup)
global route        -468.6 ps, hold -84.4 ps,        -168.7 ps, hold -139.7 ps,
                    overflow 964 (M6 876)            overflow 0
cells               43,065                           42,506
==================  ===============================  ===============================

M6 overflow went away with the via stacks held to three rows of cuts (``flow/pdn_top.tcl``).
The top's setup misses are the array inputs into the issue logic and ``arr_req_ready``, whose
capture registers are clocked up to 143 ps before the reference register of the input budget:
the register tree's gated branches stand far apart. Cloning the top's clock gates to 16 flops
was tried on the same placement (its reason to keep them whole, the partitions as macro sinks,
is gone) and gave -180.5 ps setup and -216.8 ps hold before repair; its repair was not
finished. Bank chains' scan ports cross the die to the west edge, and in the functional mode
their 0.3556 ns budget leaves too little for that wire (about 120 ps short on ``scan_out[35]``).

T4's detailed route was stopped at 60% of its first pass (11,139 violations) when the clock
stage fault above was found, since the top's memories had been hung the same way.

Partition rebuilt from its clock stage (P5, commit c433ed0)
------------------------------------------------------------

P5 ran the partition again from the clock stage with the fixes that P4's sign-off run called
for (leaves below the pin's own net, scan_en repaired after the gate copies, the final layout
written before extraction). The clock stage moved 2 registers and hung 17 memory clock pins on
leaves of their own clock's tree.

==================  ===================  ===================
figure              P4                   P5
==================  ===================  ===================
clock stage         -7.6 / 0.0 ps        -4.1 / 0.0 ps
global route        -20.7 / -5.3 ps,     -16.4 / -6.1 ps,
                    overflow 0           overflow 2
detailed route      74 min, 0            60 min, 0
                    violations           violations
final, extracted    -14.6 / -8.2 ps      -29.7 / -8.4 ps
cells               25,377               25,085
==================  ===================  ===================

Register clock arrival on P5's global-route parasitics was 251-367 ps at SS (mean 308.7 ps) and
148-218 ps at FF, about as P4's: the dummy loads that P4 took for branches did not set its
spread. P5's final setup is worse than P4's by 15 ps; its paths were not yet read when this
was written.

Sign-off on P5's final layout, checks equiv, slack, electrical and clocks only (``--only``, own
folder): equiv passes, so the final netlist is proved equal to the synthesised one with scan_en
held low (P4's was not). slack: setup -29.7 ps at SS (137 endpoints, the WCB stage registers
into the entries), hold -8.4 ps at FF (10 endpoints at accumulator memory data pins) and
-2.6 ps at SS. electrical: 27 clock-gate test-enable pins still have a 0.46 ns edge (limit
0.32 ns), against 231 at 1.36 ns in P4. The clocks check had not finished when this was
written. The gate-level bench, routing, DRC and LVS were not run on P5.
