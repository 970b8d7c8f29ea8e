Gather-scatter engine integration notes
=======================================

You place four copies of ``gs_engine`` in the SoC, one beside each NPU cluster. Each copy is a
hard block that contains its own four ``gs_bank`` partitions, so the SoC sees one layout, one
netlist and one timing model. The cluster's systolic array meets the engine on its north long
edge, the cluster's L2 DMA channel on its south edge, and the register ring, the clocks, the
resets and the scan pins enter on its west edge. The specification gives the plan of the block,
and the interface specification gives every rule at its ports.

The block is not signed off yet. See Status at the end of this document. The top's figures
below come from run T19 (``gs_engine``, die 492.48 x 246.24 um) and the partition's from run P6
(``gs_bank``, 86.832 x 141.48 um), the layouts of the last whole sign-off runs.

Hand-off views
--------------

``make views`` builds every view of both levels from a clean checkout with the installed tools
and copies them into ``build/views/gs_engine`` and ``build/views/gs_bank`` (``VIEWS_DIR`` moves
them). The SoC needs the views of ``gs_engine``. The views of ``gs_bank`` are handed off too,
because flat timing and any ECO of the engine read them. ``LEVEL`` below is ``gs_engine`` or
``gs_bank``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - file
     - what it is
     - how it is made
   * - ``LEVEL.gds``
     - the layout, at the top with the partitions merged in
     - the final stage's DEF streamed out through KLayout with the cells' and the partition's
       GDS (``scripts/def2gds.py``)
   * - ``LEVEL.lef``
     - the abstract, with the signal pins and the supply straps as pins and every used layer
       blocked
     - ``write_abstract_lef`` on the final layout
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing model of the functional mode at each corner
     - ``write_timing_model`` on the final layout with its extracted parasitics, one OpenROAD
       session for each corner (``flow/abstract.tcl``)
   * - ``LEVEL.v``
     - the routed netlist without filler cells, at the top with the partitions as instances of
       ``gs_bank``
     - the final stage
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the extracted parasitics of each corner, at the top of its own nets only
     - the final stage's extraction with the kit's rules, copied once for each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode with propagated clocks, and each port budget tied to the
       register nearest the mean clock arrival
     - ``write_sdc`` after the constraints are read on the routed design with its tree, the
       functional mode in the final stage and scan shift in a session of the same kind

The kit's memory macros have no layout, so they are empty cells in the GDS. The kit's
extraction rules hold a single process corner, and sign-off also times every corner on one
extraction. The three SPEF files of a level are therefore the same parasitics, named for their
corners so that a timer that loads one file a corner finds them. ``make views`` stops with
``FLOW-ERROR`` if the rule file ever holds more than one corner, because each corner would then
need an extraction of its own.

Each Liberty view is written in an OpenROAD session of its own with one corner loaded, from the
constraints without port drivers. With several corners loaded, every view would take the slow
clock-to-output, and a driving cell on the ports would be counted into every arc. The
partition's views carry its clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk_core``, from which the top's timing takes the arrival at
the partition's registers. The macros have typical timing views only, so every arc that passes a
macro is an estimate at the SS and FF corners.

On P6's final database, the session that writes the shift SDC writes a functional SDC identical
to the final stage's. T19's build has no ``gs_engine`` LEF or Liberty yet, because its views
stage has not run.

Pins
----

``scripts/pin_table.tcl`` prints these tables from a final database. Each row is a port group
on one side and one layer, with its span along the edge (pin centres) and the smallest and
largest distance between neighbouring pins of the group. The scan buses are cut into slices of
eight bits, one for each level's chains. Run it from the project's root:

.. code-block:: sh

   ODB=build/gs_engine/final.odb openroad -no_init -no_splash -exit scripts/pin_table.tcl
   ODB=build/gs_bank/final.odb OUT=build/pins_bank.rst openroad -no_init -no_splash -exit scripts/pin_table.tcl

``OUT`` writes the table to a file as well. The script stops with ``PINS-ERROR`` when the
database cannot be read, a port has no placed shape, or the database has no signal or supply
port. A later top run moves the scan pins next to their partitions and moves the clock pin, so
you regenerate the top's table from that run's final database rather than edit it by hand.

Top, run T19 (coordinates from the die's lower-left corner):

===================  ==========  =====  =====  ====================  ===============
group                pins        side   layer  span (um)             pitch (um)
===================  ==========  =====  =====  ====================  ===============
``scan_in[7:0]``     8           west   M6     y 59.728 to 66.384    0.128 to 5.888
``scan_in[39:32]``   8           west   M6     y 60.368 to 79.056    0.128 to 9.088
``scan_out[23:16]``  8           west   M6     y 60.496 to 65.360    0.128 to 1.536
``scan_out[7:0]``    8           west   M6     y 60.752 to 66.000    0.128 to 1.152
``scan_out[39:32]``  8           west   M6     y 60.880 to 65.872    0.128 to 1.024
``scan_out[15:8]``   8           west   M6     y 61.136 to 65.488    0.128 to 1.280
``scan_in[15:8]``    8           west   M6     y 61.392 to 77.264    0.256 to 4.352
``scan_out[31:24]``  8           west   M6     y 62.032 to 65.232    0.128 to 1.024
``scan_mode``        1           west   M6     y 63.056              -
``scan_en``          1           west   M6     y 66.512              -
``clk_core``         1           west   M6     y 66.640              -
``clk_ring``         1           west   M6     y 66.768              -
``ring_out_data``    32          west   M6     y 66.896 to 77.776    0.128 to 1.920
``scan_in[31:24]``   8           west   M6     y 67.408 to 78.800    0.128 to 7.296
``ring_in_data``     32          west   M6     y 67.536 to 78.160    0.128 to 1.024
``ring_in_valid``    1           west   M6     y 68.944              -
``rst_core_n``       1           west   M6     y 69.584              -
``scan_in[23:16]``   8           west   M6     y 72.912 to 78.544    0.128 to 1.536
``rst_ring_n``       1           west   M6     y 73.552              -
``ring_out_valid``   1           west   M6     y 73.808              -
``arr_req_valid``    1           north  M7     x 100.176             -
``arr_req_ready``    1           north  M7     x 100.304             -
``arr_tile_index``   40          north  M7     x 148.176 to 161.872  0.128 to 1.152
``arr_tile_mask``    4           north  M7     x 154.576 to 158.288  1.024 to 1.664
``arr_tile_offset``  5           north  M7     x 156.368 to 158.032  0.128 to 0.640
``arr_tile_group``   4           north  M7     x 159.696 to 161.488  0.128 to 1.536
``arr_tile_data``    256         north  M7     x 161.744 to 238.032  0.128 to 8.192
``arr_tile_valid``   1           north  M7     x 162.768             -
``arr_part_valid``   1           north  M7     x 163.280             -
``arr_part_ready``   1           north  M7     x 163.792             -
``arr_tile_ready``   1           north  M7     x 191.824             -
``arr_part_data``    1024        north  M7     x 220.752 to 370.640  0.128 to 1.920
``arr_part_index``   40          north  M7     x 246.736 to 261.456  0.128 to 1.792
``arr_part_mask``    4           north  M7     x 254.032 to 256.080  0.256 to 1.024
``dma_ld_data``      256         south  M7     x 127.312 to 431.312  0.128 to 77.184
``dma_dr_start``     1           south  M7     x 189.904             -
``dma_rq_kind``      1           south  M7     x 191.696             -
``dma_rq_group``     4           south  M7     x 192.080 to 193.744  0.384 to 0.640
``dma_ld_last``      1           south  M7     x 192.208             -
``dma_ld_valid``     1           south  M7     x 192.336             -
``dma_dr_last``      1           south  M7     x 193.488             -
``dma_rq_ready``     1           south  M7     x 194.000             -
``dma_dr_data``      256         south  M7     x 194.128 to 353.232  0.128 to 58.624
``dma_dr_valid``     1           south  M7     x 194.256             -
``dma_rq_valid``     1           south  M7     x 194.384             -
``dma_dr_ready``     1           south  M7     x 299.088             -
``dma_ld_ready``     1           south  M7     x 428.496             -
``VSS``              46 stripes  core   M9     x 2.000 to 488.000    10.800
``VDD``              46 stripes  core   M9     x 4.400 to 490.400    10.800
===================  ==========  =====  =====  ====================  ===============

Partition, run P6, as each instance's own pins (the top places ``u_bank0`` to ``u_bank3`` in a
row, so the north and south groups face the top's north and south bands):

=================  ==========  =====  =====  ====================  ===============
group              pins        side   layer  span (um)             pitch (um)
=================  ==========  =====  =====  ====================  ===============
``scan_out[7:0]``  8           west   M4     y 136.860 to 137.532  0.096
``scan_in[7:0]``   8           west   M4     y 140.028 to 140.700  0.096
``sc_b_data``      143         north  M3     x 6.237 to 65.133     0.072 to 7.920
``sc_a_data``      149         north  M3     x 7.389 to 65.205     0.072 to 7.920
``sc_b_row``       7           north  M3     x 8.541 to 13.797     0.072 to 2.952
``sc_a_row``       4           north  M3     x 11.133 to 12.861    0.144 to 1.008
``sc_a_data``      107         north  M5     x 12.060 to 62.076    0.096 to 16.416
``sc_b_data``      113         north  M5     x 12.252 to 61.884    0.096 to 16.512
``sc_a_row``       4           north  M5     x 13.020 to 15.996    0.096 to 1.824
``sc_b_row``       1           north  M5     x 14.652              -
``sc_b_valid``     1           north  M5     x 14.748              -
``sc_a_valid``     1           north  M5     x 15.516              -
``sc_credit``      2           north  M5     x 18.972 to 19.932    0.960
``ga_data``        64          north  M3     x 25.677 to 30.861    0.072 to 0.288
``ga_row``         8           north  M3     x 26.109 to 30.933    0.072 to 1.368
``ga_valid``       1           north  M3     x 28.125              -
``ga_data_valid``  1           north  M3     x 30.645              -
``clk_core``       1           south  M3     x 12.429              -
``dr_row``         8           south  M5     x 12.444 to 13.212    0.096 to 0.192
``scan_en``        1           south  M3     x 12.501              -
``dr_req``         1           south  M5     x 12.732              -
``ctl_idle``       1           south  M5     x 13.308              -
``ctl_clear``      1           south  M5     x 13.404              -
``ld_data``        39          south  M5     x 29.340 to 33.372    0.096 to 0.480
``ld_data``        25          south  M3     x 32.877 to 40.509    0.072 to 1.440
``ld_row``         8           south  M3     x 33.021 to 39.717    0.072 to 3.960
``ld_valid``       1           south  M3     x 39.645              -
``rst_n``          1           south  M3     x 40.869              -
``dr_data``        156         south  M5     x 58.332 to 74.364    0.096 to 0.480
``dr_data``        100         south  M3     x 59.013 to 74.421    0.072 to 1.512
``dr_valid``       1           south  M3     x 65.133              -
``VSS``            20 stripes  core   M5     x 1.080 to 83.160     4.320
``VDD``            20 stripes  core   M5     x 1.272 to 83.352     4.320
=================  ==========  =====  =====  ====================  ===============

The supply rows count the stripes that run across the die. The supply pins also hold small via
landings along the stripes (2,574 shapes at the top, 156 in the partition), which the script
leaves out.

Clocks
------

Both clock pins are on the west edge in T19. The insertion below is each register's clock
latency from the pin, midway between its early and late arrival, as sign-off times it on the
routed layout with the extracted parasitics. The mean is the arrival from which every port budget counts, so
it is the insertion that your clock tree must match at the logic on the other side of the
array and DMA ports.

=============  ============  =====  ======  ==================  ========
level          clock         sinks  corner  earliest to latest  mean
=============  ============  =====  ======  ==================  ========
top, T19       ``clk_core``  7,636  SS      580.2 to 689.3 ps   631.7 ps
top, T19       ``clk_core``  7,636  TT      440.8 to 525.6 ps   480.5 ps
top, T19       ``clk_core``  7,636  FF      361.5 to 434.6 ps   395.4 ps
top, T19       ``clk_ring``  127    SS      111.6 to 141.6 ps   120.2 ps
top, T19       ``clk_ring``  127    FF      65.7 to 76.5 ps     70.7 ps
partition, P6  ``clk_core``  4,835  SS      243.9 to 357.0 ps   294.2 ps
partition, P6  ``clk_core``  4,835  FF      144.5 to 211.8 ps   173.5 ps
=============  ============  =====  ======  ==================  ========

The top's sinks are its own registers and latches. The partitions' registers are reached through
the partition's own insertion, and the top's tree delays the clock pin of each partition so that
they arrive with the top's registers. The registers on port paths must lie within 5% of the
period (44.45 ps) of the mean at every corner. They lie up to 57.7 ps from it at SS in T19 and
up to 52.5 ps in P6, which stays open in sign-off's clocks check at both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - what the SoC provides
   * - ``clk_core``
     - The cluster's core clock at 889 ps. The array's and the DMA channel's port logic must be
       clocked from the same tree, with its arrival balanced to the mean above.
   * - ``clk_ring``
     - The ring clock at 4.0 ns, asynchronous to ``clk_core``. Every node of the ring runs on it.
   * - ``scan_en``, ``scan_mode``
     - From the SoC's test controller. Both are 0 in functional operation. In scan shift both
       are 1, and both clock pins run at 200 MHz from the tester with the same edges.

Resets
------

Each clock has its own asynchronous reset pin, low active. The engine synchronizes the release
of each reset to its own clock, so you may assert and release a reset at any time, and the
pin's wire is bounded by one core period (5 ns in scan shift). The ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - behaviour at the ports
   * - ``rst_core_n`` asserted
     - From the first ``clk_core`` edge after ``rst_core_n`` falls, and until the reset has
       been released inside the partitions, ``arr_req_ready``, ``arr_part_ready`` and
       ``dma_ld_ready`` are 0, and ``arr_tile_valid``, ``dma_rq_valid`` and ``dma_dr_valid``
       are 0.
   * - ``rst_core_n`` released
     - The synchronizer releases the core reset at the second rising edge of ``clk_core`` after
       the pin rises, and the partitions leave reset a few edges later (the interface
       specification, section Resets, gives them). The array and DMA ports accept a transfer
       from the first cycle after the release inside the partitions.
   * - ``rst_ring_n`` asserted
     - From the first ``clk_ring`` edge after ``rst_ring_n`` falls, and until the synchronizer
       releases the ring reset, ``ring_out_valid`` is 0 and arriving words are dropped.
   * - ``rst_ring_n`` released
     - The synchronizer releases the ring reset at the second rising edge of ``clk_ring`` after
       the pin rises, and the ring port takes a word in the first ``clk_ring`` cycle after that.

Your ``rst_core_n`` must also reset the array's and the DMA channel's port logic, so that they
drop their outstanding requests and beats with the engine and no transfer from before the reset
reaches the next tile. What a reset of one domain alone does to the tile, the configuration and
the status is given in the interface specification, section Resets. In scan test mode
(``scan_mode`` at 1) the synchronizers are bypassed, each reset then follows its pin, and the
tester holds both inactive while it shifts.

Port budgets
------------

Every budget counts from the mean clock arrival at the engine's registers (see Clocks), not from
the ``clk_core`` pin. An input budget is the time that your logic may take from that clock edge
to the engine's pin, and an output budget is the time from the engine's pin to your capture
register, its setup included. The engine meets the rest of the cycle less 25 ps of uncertainty.
Every ``-min`` delay is 0, so your data must not change at an engine input before that clock
edge, and your capture register at an engine output must need no hold time after it. The engine
was timed with ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output. A larger load
on an output needs a buffer on your side.

==================================  ============  ============  ============  ===============
ports                               clock         your budget,  your budget,  the engine's
                                                  ``func``      ``shift``     part, ``func``
==================================  ============  ============  ============  ===============
``arr_*``                           ``clk_core``  578 ps        578 ps        286 ps
``dma_*``                           ``clk_core``  355 ps        355 ps        509 ps
``ring_*``                          ``clk_ring``  2.0 ns        2.0 ns        1.975 ns
``scan_in``                         ``clk_core``  356 ps        2.0 ns        508 ps
``scan_out``                        ``clk_core``  88.9 ps       2.0 ns        775 ps
``rst_core_n``, ``rst_ring_n``      none          asynchronous  asynchronous  889 ps from the
                                                                              pin
==================================  ============  ============  ============  ===============

In ``shift`` the clocks run at 5.0 ns, so the engine's part is 2.975 ns on the scan ports, and
the reset pins' wires are bounded by 5 ns.

``scan_en`` and ``scan_mode`` are held constant in each mode. ``scan_in[7]`` starts chain 7 on
the ring clock, so its budget counts from ``clk_ring``. The scan outputs are read only while
shifting, which is why the functional budget leaves the tester only 10% of the period. Every
array and DMA output comes straight from a register, and every input except three goes straight
into one. The ready inputs ``arr_tile_ready``, ``dma_dr_ready``
and ``dma_rq_ready`` select the next values of their port registers inside the engine's part of
the cycle. No path passes through the engine without a register, so your budgets and the
engine's never chain across it.

Power
-----

The engine has one supply and one ground, ``VDD`` and ``VSS``. Its pins are vertical M9 stripes
at a pitch of 10.8 um for each rail. From run T20b on they are 4.4 um wide and 1 um apart
within a pair (flow/pdn_top.tcl gives their offsets). The table under Pins is T19's, whose
stripes were 1.6 um wide and 2.4 um apart. The SoC's bumps over the engine feed the stripes from above, and sign-off's IR check of
the top assumes this bump pattern:

=======  ======================  =====================================  =====
rail     bump                    centres (um from the die's lower-left  bumps
                                 corner)
=======  ======================  =====================================  =====
``VDD``  16 x 16 um pad, 50 um   x = 25, 75, ... 475, y = 25, 75, ...   50
         pitch                   225
``VSS``  16 x 16 um pad, 50 um   x = 50, 100, ... 450, y = 25, 75, ...  45
         pitch                   225
=======  ======================  =====================================  =====

The current of each bump enters every M9 stripe of its rail that runs under the pad. The
project's own sum of the two levels (``make targets``) assumes a slightly different array of the
same pitch: 10 x 5 bumps of 20 um for each rail, centred on the die, with the ``VSS`` bumps
25 um from the ``VDD`` bumps in both x and y.

The drop in the package and the bumps is outside the engine's limit. Inside, the static drop is
at most 3% of the supply on each rail, split between the levels:

===========  =====  =======================================================================
level        share  measured (``VDD``, ``VSS``)
===========  =====  =======================================================================
partition    1.0%   0.91% and 0.96% in P6, sign-off's IR check passes
top          2.0%   3.00% and 3.36% in T19, open; 1.64% and 1.99% estimated on T20b's first
                    grid (3.2 um M9) without the top's own cells
both         3.0%   3.53% and 4.07% for T19 with P6 (``make targets``)
===========  =====  =======================================================================

Each level counts the power of the testbench's workload run in its own sign-off run, with the
macro powers of the specification (section Power) added. Each partition draws 67.27 mW (P6), so
the top's drop at the partitions depends mostly on the partitions' power.

Register ring
-------------

Each engine is one node of the daisy-chained register ring, with ``ring_in_valid``,
``ring_in_data``, ``ring_out_valid`` and ``ring_out_data`` on the west edge. A node forwards every
word one ``clk_ring`` cycle after it arrives and has no back-pressure. A read or a write carries
a hop count, the number of nodes still to pass before its target. Each node that is not the
target lowers the count by one, and the node that sees zero applies the word and sends back a
response or an acknowledge, which the remaining nodes pass unchanged. To reach the engine that
is the ``n``-th node after the ring master, counting from 0, the master sends the word with hop
``n``.

The answer returns to the master after passing every node of the ring. The word format and the
register map are in the interface specification, section Register ring. The wire between two
neighbouring nodes, with its repeaters, must fit the ring port budgets under Port budgets.

Scan chains
-----------

The engine has 40 mux-scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's own
chains, and bits ``8k+15:8k+8`` are the chains of ``u_bank<k>``. In scan shift, ``scan_en`` and
``scan_mode`` are 1. The kit's scan flops have an inverted output only, so a chain with an odd
number of flops delivers the complement of what you shift in, and your pattern generator must
apply the inversion below.

===========================  ======================================  ======  =========
chains                       clock                                   flops   inverting
===========================  ======================================  ======  =========
top 0 to 4 and 6 (T19)       ``clk_core``                            969     yes
top 5 (T19)                  ``clk_core``                            970     no
top 7 (T19)                  122 on ``clk_ring``, lockup latch       970     no
                             ``scan_lockup_7``, 848 on ``clk_core``
each partition, 0 to 4 (P6)  ``clk_core``                            604     no
each partition, 5 to 7 (P6)  ``clk_core``                            605     yes
===========================  ======================================  ======  =========

The longest chain has 970 flops, so one load takes 970 shift cycles. The chain lengths come from
each level's stitch report. The scan shift simulation of T19's final netlist, with the
partition's final netlist in its four instances, passes through all 40 chains with these lengths
and inversions. The eight flops of the four reset synchronizers are on no chain. The scan
document gives how the chains are built and checked.

Status
------

The block is not signed off yet. It is signed off when one run of ``make signoff`` from a clean
checkout gives SIGNOFF PASS at both levels and the project's own scripts pass. Until then every
miss stands in signoff/pending with its figure, and the views you receive come from the best
routed database. The README gives the targets against the measured results of that database.
