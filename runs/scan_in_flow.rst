Scan in the flow (runs P2 and T2)
=================================

Runs P1 and T1 sized the partition from plain flops, and swapping in scan flops later would have
added about 11% of cell area. A trial in a scratch folder placed the partition at 60% after the
swap, at the limit of the floorplan check. The flow now replaces every flop with its scan twin
right after the floorplan, stitches eight chains a level by location after global placement,
and sizes the partition with each flop counted at its scan twin's area.

::

   FLOW gs_bank outline 86.400 x 140.400 um, standard cells 3513 um2, taps 57 um2 (estimate), macros 2949 um2, utilization 53.7%
   FLOW gs_bank 4_1_scan wns_ps=-117.5 tns_ps=-30399.7
   FLOW gs_bank 4_place wns_ps=-5.5 tns_ps=-307.5
   FLOW gs_engine 4_place wns_ps=-20.1 tns_ps=-4053.4

Those lines come from ``make flow-ci THREADS=8`` and ``make top-place THREADS=8`` at commit
d71f218. The stitched chains are 8 of 589 and 590 flops in the partition and 8 of 965 and 966 at
the top, where chain 7 starts on ``clk_ring`` and continues on ``clk_core`` behind one lockup
latch. The eight flops of the four reset synchronizers stay out of the chains, because no scan
flop has an asynchronous reset. ``scripts/scan_shift.sh`` shifted a pattern through all 8 chains
of the partition and all 40 of the top (the top's own 8 and the banks' 32) and passed.

============================  ==========  ==========
figure                        P1          P2
============================  ==========  ==========
partition width               80.784 um   86.4 um
utilization, placed           56.3%       55.8%
partition WNS, placed         -8.6 ps     -5.5 ps
top die                       466.56 um   488.16 um
top WNS, placed               -20.6 ps    -20.1 ps
============================  ==========  ==========

The top's worst paths after placement are the same as in run T1: ``arr_tile_ready`` into the
tile reservation count, and the partitions' reset register into ``u_bank3``. The picture shows
why the scatter lanes to ``u_bank3`` are long: the placer gathers the top's logic in the west
half of the north band, and no crossbar slice sits above ``u_bank2`` or ``u_bank3``. Per-bank
select registers placed above their banks, held there by a region, are the fix to try next.

The top's global route on the wider die (``make top-grt THREADS=4``, same commit) reads:

::

   FLOW gs_engine 5_grt wns_ps=-88.6 tns_ps=-27528.3
   FLOW gs_engine router overflow 1237 in 771 gcells
   FLOW gs_engine worst router overflow 43 in the window u_bank1 south edge at x=254.4 um

The overflow fell from 1,573 to 1,237 on the wider die, but the worst
window is still the south edge of ``u_bank1``, where the drain and load buses meet. The partition
was not routed globally again. Shift-mode timing, hold and the clock trees were not run.
