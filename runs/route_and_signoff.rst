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
