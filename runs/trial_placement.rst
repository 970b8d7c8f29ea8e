Trial placement at both levels (runs P1 and T1)
===============================================

The partition and the top were taken from the full RTL through synthesis, floorplan, power
grid, placement and global route with ``make bank-grt top-grt THREADS=4`` at commit b789ea2.
Scan flops were not yet swapped in, and no clock tree was built.

Partition (P1)
--------------

Synthesis gave 20,871 cells (19,043 without buffers and ties), 4,716 flops and an SLVT share of
15.7%, falling to 11.2% after placement. The core of 80.784 x 140.4 um holds cells, taps and the
nine macros at 53.9%.

::

   FLOW gs_bank 4_global wns_ps=-76.6 tns_ps=-16588.2
   FLOW gs_bank 4_place wns_ps=-8.6 tns_ps=-552.0

The ten worst paths after placement all end in the write-combining buffer's entries:
``u_wcb.stage_base_b`` through the merge adder's carry chain into ``u_wcb.entry[].data``
(855.6 ps of arrival against 864 ps). The placer's repair took 68 ps of the 77 ps found after
global placement. At global route the worst slack reads -53.8 ps on the same paths and the
router reports 765 overflow, which has not been looked into yet.

Top (T1)
--------

Synthesis gave 36,281 cells for the top's own logic, twice the plan's estimate of 18,000. The
largest parts are the tile assembler, the scatter crossbar, the pair prefetch and the DMA
interface. The RTL authors estimate that about 6,000 of the cells at both levels are
synchronous resets on wide data registers, which the plan gives every flop.

::

   FLOW gs_engine 4_place wns_ps=-20.6 tns_ps=-3546.0
   FLOW gs_engine 5_grt wns_ps=-108.2 tns_ps=-21745.7
   FLOW gs_engine router overflow 1573 in 1019 gcells
   FLOW gs_engine worst router overflow 50 in the window u_bank1 south edge at x=245.1 um

After placement the worst paths run from ``arr_tile_ready`` into the tile reservation count
(-20.6 ps) and from the partitions' reset register into ``u_bank3`` (-19.0 ps). At global route
the worst path is the scatter lane to the farthest bank:

::

   u_gather_scatter.part_valid/QN             100.7
   OR2x2 select, fanout 15, slew 280 ps        357.9
   wire to place7985                           499.4
   ...
   u_bank3/sc_a_data[248]                      919.7   required 811.6   slack -108.2

The crossbar select is decoded after the partial port register and then drives every lane's
AND-OR mux across the die from one gate. The fix that follows is to decode each bank's select
one-hot into registers of its own at the port, placed above their bank, so that no decoded
select crosses the die. The partition reset register also needs one copy for each bank.

The window report shows what the total hides. No north edge has more than 20 M7 crossings in a
window, so the scatter lanes stay in the north band as planned. The overflow sits in the
19.44 um south band and over ``u_bank1``, where the four 256-bit drain buses meet the load
fan-out: 213 nets on 78 M4 tracks in the 10 um window at x = 227.1 um. A deeper south band, or a
drain mux split between the two halves of the row, is the next change to judge at global route.

What was not run
----------------

Clock trees, hold at either corner, detailed routing, DRC, LVS, IR drop and the flat timing
across both levels were not run.
