Run T16: shorter clock trunks and later tile port leaves
=======================================================

T16 is the top from synthesis at the RTL of c937b7f and the constraints of 502092d, run by
``make`` on eight threads in ``build/gs_engine``, with the clock stage of a74d4a8. It is the
first top run whose layout holds every RTL change made after T12.

What T15 showed
---------------

T15's worst path read the tile port register's clock at 494 ps against 573 ps at the input
budget's reference register, and the record took that for a register clocked 79 ps early. A
probe of T15's clock stage database (OpenROAD, ``5_cts.odb``, the slow and fast corners, clock
wires on M7 as in the stage) measured the arrivals the way the budget does, midway between the
early and the late edge:

.. code-block:: text

   PROBE clock_rc_M7 mean=537.4 arr_tile_data[118]$_SDFFCE_PP0P_/CLK=528.3 rb_address[28]$_SDFF_PP0_/CLK=537.7

The register stood 9 ps before the mean. The rest of the 79 ps is the 5% derate: the input
delay counts from the reference register's late edge, the capture register takes its early
edge, and no common clock path is credited against the reference pin. At about 540 ps of
insertion at SS that costs every input and output path about 54 ps, and about 35 ps of hold
at FF. The guess in the T15 record (gated registers moving the mean) was not the cause.

The same derate reading explains T14's hold misses at the array's partial inputs, but there
the taps also disagreed: in T14's global route the tap above the launch reference reached its
output at 254.5 ps at FF and the tap above the capture register at 361.4 ps, although both
were tuned to one arrival at SS. The first had a short trunk and a deep tree below it, the
second a long trunk whose 150 um wires (up to a 96 ps edge and 31.7 ps of wire at FF) barely
shrink at the fast corner, while buffers take about half their SS delay there.

Changes (a74d4a8)
-----------------

* Trunk and partition branch wires are repeated every 75 um instead of 150 um, so that every
  path from the clock port is mostly buffers.
* The leaves on which most registers capture ``arr_tile_ready`` (28 leaves, 325 registers
  found by a walk from the pin) are tuned 30 ps later than the others, inside the 44.45 ps by
  which a port register may stand from the mean.

Results
-------

==============  ===============  ===============  ===============
stage           T14              T15              T16
==============  ===============  ===============  ===============
placement       0.0              0.0              0.0
clock stage     -44.7 / -25.0    -48.3 / -25.3    -37.7 / -24.7
TNS             -12,428          -12,619          -5,378
global route    -103.3 / -45.2   --               -80.4 / -14.6
TNS             -25,608          --               -17,287
overflow        0                --               0
==============  ===============  ===============  ===============

Setup / hold in ps: setup at SS, hold the worst of SS and FF, as each stage's own report gives
them. The global route row is after its repair (437 hold cells, 58 buffers, 565 resized).

.. code-block:: text

   FLOW gs_engine taps tuned to 452.5 ps in 13 rounds with 123 delay buffers
   FLOW gs_engine leaves balanced in 5 rounds with 744 delay buffers, 28 set 30.0 ps later; 0 leaves did not move
   FLOW gs_engine partition branch: 2 pair buffers, 0 delay buffers in the branch, 5 ahead of the register tree
   FLOW gs_engine 5_cts wns_ps=-37.7 tns_ps=-5378.3
   FLOW gs_engine 5_cts hold_wns_ps=-24.7 hold_tns_ps=-149.4
   FLOW gs_engine 6_grt wns_ps=-80.4 tns_ps=-17286.8
   FLOW gs_engine 6_grt hold_wns_ps=-14.6 hold_tns_ps=-2217.6
   FLOW gs_engine router overflow 0 in 0 gcells

Hold at global route fell from -45.2 to -14.6 ps and its total from -17,425 to -2,218 ps.
The shorter steps cost insertion: the partition pins are reached at 296.5 ps against 254.8 ps
in T15, and the top's registers then wait behind five delay buffers for the partitions, at a
mean of 570 ps at SS.

What is left at global route:

* ``arr_part_valid`` into ``arr_part_ready`` (-80.4 ps). The capture register is clocked at
  570.6 ps (early edge) against the reference's 673.4 ps (late edge). Once the clock nets are
  routed, the port registers' leaves come out about 40 ps before the mean, which the placement
  estimate on M7 did not show.
* ``scan_in[33]`` into ``u_bank3`` (-68.7 ps): the partition's scan input needs 137 ps of
  setup by its view, after 340 ps of wire and buffers from the west edge.
* ``arr_tile_ready`` (-66.5 ps). A probe of the clock stage found the worst endpoint,
  ``arr_tile_index[38]``, on a leaf where tile port registers are a minority, so that leaf was
  not set later (559.7 ps against a mean of 569.3 ps at SS), while ``arr_tile_data[118]`` on a
  marked leaf stood at 596.0 ps.
* Partition outputs into the drain (``u_bank3`` to ``dma_dr_last``, -111.3 ps before repair).

Not done in T16, for a later clock stage: mark every leaf that holds a tile port register,
not only those where they are most; reach the partitions' pins faster so that the top's
registers need no delay buffers and the derate has less insertion to act on; and judge the
leaves on the routed clock wires' layers rather than on M7 alone.
