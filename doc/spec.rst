Gather-scatter engine specification
===================================

The gather-scatter engine feeds the systolic array of one NPU cluster with the sparse
convolutions of a lidar tile. For a 3x3x3 submanifold convolution it finds every pair of an
input voxel and an output voxel that the kernel joins, sorts the pairs into one batch for each
of the 27 kernel offsets, gathers the input feature rows of each batch into tiles for the
array, and adds the partial rows that the array returns into INT32 accumulators. When every
channel group has passed, it drains the accumulators to the L2 DMA.

The automotive perception SoC carries four engines, one for each NPU cluster. This document
covers one engine. The array lies to its north, the L2 DMA channel to its south, and the
configuration register ring enters from the west. The engine is built in ASAP7 as the top level
``gs_engine`` with four instances of one hardened partition, ``gs_bank`` (``u_bank0`` to
``u_bank3``, west to east). Each partition is one feature bank, and voxels interleave across the
banks by index.

What you see at the ports and in the registers, with every rule a testbench needs, is given in
the interface specification. The rest of the design is planned here.

Operation
---------

A tile passes through these phases, which the tile sequencer runs once ``START`` is written
over the ring:

=====  ===============================  ==================================================
phase  work                             units
=====  ===============================  ==================================================
1      clear                            hash table, accumulators
2      coordinate load                  DMA interface, hash table (insert)
3      count pass and prefix sums       rulebook builder, hash table (probe)
4      place pass of one run            rulebook builder, rulebook memories
5      feature load of one group        DMA interface, input-row memories
6      gather and scatter               issue logic, crossbars, tile assembler, banks
7      drain                            banks, drain mux, DMA interface
=====  ===============================  ==================================================

Phases 4 to 6 repeat. Runs are the outer loop and channel groups the inner one, so the
feature groups are loaded again for every run. Most tiles fit in one run. The rules for runs,
offsets, the order in which pairs are sent and the drain are in the interface specification.

The build (phases 3 and 4) takes most of the cycles of a tile because it probes the hash table
27 times for every voxel. The rate target therefore counts only the gather and scatter phases,
as the interface specification and the testbench define it.

Targets
-------

These are the targets of the statement of work. The specification's limits hold the ones that
sign-off reads, and the project's own scripts check the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - core clock ``clk_core``
     - 1.125 GHz (889 ps)
   * - ring clock ``clk_ring``
     - 250 MHz (4.0 ns), asynchronous to ``clk_core``
   * - scan shift
     - 200 MHz (5.0 ns) on both clock pins
   * - modes
     - ``func`` and ``shift``
   * - clock uncertainty
     - 25 ps for setup and 8 ps for hold, in both modes
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF
   * - on-chip variation
     - 5% on cells and nets
   * - array ports (``arr_*``)
     - 578 ps input delay and 578 ps output delay
   * - DMA ports (``dma_*``)
     - 355 ps input delay and 355 ps output delay
   * - ring ports (``ring_*``)
     - 2.0 ns input delay and 2.0 ns output delay
   * - port drive and load
     - ``BUFx4_ASAP7_75t_L`` driving every input, 5 fF on every output
   * - tile latency
     - at most 11 cycles from an array tile request to the tile at the north port
   * - partial latency
     - at most 9 cycles from a partial row at its port to the accumulator write in the farthest
       bank
   * - sustained rate
     - at least 2.5 pairs a cycle on the testbench's lidar workload, after replays
   * - outline
     - 2:1 rectangle, array on the north long edge, DMA on the south, ring on the west, fixed at
       RTL freeze
   * - utilization
     - 54% in the partitions
   * - channels
     - plain channels between partitions at most 12 um wide
   * - partition layers
     - M1 to M5
   * - top layers
     - signals up to M7, over the partitions too, and power on M8 and M9
   * - threshold voltage
     - SLVT at most 28% of the cells of each level, LVT unrestricted
   * - static IR drop
     - at most 3% per rail, split as 1.0% inside a partition and 2.0% at the top
   * - test
     - full scan and clock gating throughout
   * - scan chains
     - eight per partition and eight at the top, none over 1,200 flip-flops
   * - cells in sign-off
     - 42,000 per partition and 36,000 for the top's own logic (twice the estimates below)

The latency bounds are counted and measured as the interface specification, section Latency,
describes.

Units
-----

===========================  =========  ==============================================================
unit                         level      job
===========================  =========  ==============================================================
tile sequencer               top        phases, configuration copy, status
hash table                   top        insert, probe and clear on one 2048x39 memory
rulebook builder             top        count pass, prefix sums, place pass into four 256x128 memories
issue logic                  top        pair prefetch, bank selection, two replay slots, WCB credits
gather crossbar              top        4x4, 64 bits a lane, bank to tile row
scatter crossbar             top        four partial rows to four banks, two ports a bank
tile assembler               top        ``TILE_ENTRIES`` entries of tile data, indices, mask and offset
DMA interface                top        load requests, load steering, a register slice on the coordinate
                                        inserts, drain buffer and drain mux
ring node                    top        ring pass-through and configuration registers on ``clk_ring``
input rows                   partition  one 256x64 memory, written by the load, read by the gather
write-combining buffer       partition  ``WCB_ENTRIES`` entries of one output row each
scatter-add                  partition  read-modify-write of the accumulators with forwarding
accumulators                 partition  eight 128x64 two-port memories, four channel-pair slices by two
                                        row halves
===========================  =========  ==============================================================

The scatter crossbar and the gather crossbar have no register of their own. Every partition port
is registered at its pin inside the partition, and the top registers sit at the array and DMA
pins, so a crossbar is the wire and multiplexers between two registers.

Memories
--------

Every memory is a kit macro behind a project wrapper. The project writes its own simulation
model of each macro, because the kit's regfile model has the wrong ports.

======================  ==================  =====  =========  ==============  ==========
kit macro               wrapper             count  level      size (um)       power (mW)
======================  ==================  =====  =========  ==============  ==========
``fakeram7_2048x39``    ``sram_2048x39``    1      top        20.33 x 166.6   3.0
``fakeram_256x128``     ``sram_256x128``    4      top        16.72 x 84.0    2.5
``fakeram_256x64``      ``sram_256x64``     1      each bank  16.72 x 42.0    1.5
``fakeregfile_128x64``  ``rf_128x64``       8      each bank  8.36 x 33.6     1.2
======================  ==================  =====  =========  ==============  ==========

There are 41 macros in all (five at the top and nine in each bank). Their pins are on the left
edge in M4. The macro timing views are typical only, so macro paths carry a 10% derate and every
timing figure that rests on a macro path is an estimate. The macro pins need about 50 ps of hold time.

Sizes
-----

Cells
~~~~~

The statement estimated about 21,000 cells for each partition and 18,000 for the top's own
logic. The partition meets its estimate, with 20,771 cells after synthesis (runs P4 to P6, and
the RTL of 7ed40b7). The top's own logic synthesizes to 39,262 cells in run T19 (RTL of
bc9ba93) and 38,992 on the RTL of 7ed40b7, more than twice its estimate. The planned size is
therefore about 21,000 cells for each partition and 39,000 for the top's own logic, so that
the engine holds about 4 x 20,771 + 38,992 = 122,076 cells and 41 macros. Nothing in this
figure is padded and no function is cut to reach it.

The sign-off limits of 42,000 and 36,000 cells were set at twice the first estimates and are
locked with the specification's limits. Sign-off's size check counts the logic cells without
buffers and ties against 1.5 times the locked figure, so the top passes it with 34,843 cells
against 54,000 in T19 (34,593 on 7ed40b7), although its whole synthesized netlist is larger
than the 36,000 planned.

The flip-flops came out close to their plan (7,762 at the top against about 7,000, see
Flip-flops and scan chains). The estimate missed the logic behind the top's wide registers,
which it counted as little more than the flops themselves:

* The tile assembler holds six tiles of 305 bits beside the tile port register. It selects
  the oldest through an 8:1 multiplexer, and forms each port register bit's next value for both
  values of ``arr_tile_ready`` (see Port budgets). Together these are 3,437 multiplexer bits.
* The partial port's 1,092 enabled register bits load through a multiplexer, not a clock
  gate, since commit 088349a. Each of their 1,024 data bits fans out to up to eight bank port
  lanes in the scatter crossbar.
* The drain buffer holds five rows of 256 bits, into which every arriving row is written. The
  oldest is selected through an 8:1 multiplexer, and the bank that returns a row through a 4:1
  AND-OR in front of them.
* The scatter crossbar has no register, but it routes four rows of 256 data bits and an 8-bit
  row address to the eight bank ports as AND-OR selects (3,988 cells).
* The pair prefetch lines up up to four next pairs from four 128-bit rulebook words and forms
  the window's next state for every advance, which ``advance`` then selects.

The tables below break both levels down by module. ``scripts/cell_breakdown.py`` made them on
the RTL of 7ed40b7 (checkout 97b734f). It runs the flow's synthesis script for the flat count,
and ``scripts/cell_breakdown.tcl``, which follows the same steps and settings with every module
kept whole. Run it from the project's root:

.. code-block:: sh

   python3 scripts/cell_breakdown.py --work build/cell_breakdown

Cells are each module's own standard cells over all its instances, without those of its
submodules, and share is of the level's total. Flops with enable, multiplexer bits (in 2:1
equivalents) and adder and comparator bits are counted on the generic netlist before mapping.
Each flop with an enable maps to a flop and a multiplexer, because the kit's flops have none.
AND-OR selects such as the crossbars' are not counted as multiplexer bits.

Synthesized module by module, the levels hold 23,470 and 40,488 cells, 13% and 4% more than the
flat netlists' 20,771 and 38,992. Most of the difference is inverters, 1,936 in the partition
and 1,305 at the top. The kit's flops have an inverted output only, and where a register drives
a module port its inverter cannot merge into the logic of the next module. The shares are read
from the tables, and the flat count remains the level's size.

``gs_bank``:

======================  =========  ======  ======  =====  =================  =====================  ========  ======================
module                  instances  cells   share   flops  flops with enable  buffers and inverters  mux bits  adder and compare bits
======================  =========  ======  ======  =====  =================  =====================  ========  ======================
``bank_wcb``            1          12,994  55.4%   3,347  6                  2,571                  6,399     156
``bank_scatter_slice``  4          4,972   21.2%   1,024  0                  1,624                  256       0
``bank_adder``          24         3,648   15.5%   0      0                  240                    816       1,752
``bank_drain``          1          829     3.5%    266    0                  296                    0         0
``bank_input_rows``     1          462     2.0%    148    0                  148                    8         0
``bank_accumulators``   1          324     1.4%    0      0                  35                     281       0
``bank_scatter_add``    1          132     0.6%    33     0                  27                     8         24
``bank_clear``          1          47      0.2%    9      7                  11                     2         14
``clock_gate``          32         32      0.1%    0      0                  0                      0         0
``gs_bank``             1          30      0.1%    8      0                  20                     0         0
total                              23,470  100.0%  4,835  13                 4,972                  7,770     1,946
======================  =========  ======  ======  =====  =================  =====================  ========  ======================

``gs_engine`` (the partitions are black boxes):

====================  =========  ======  ======  =====  =================  =====================  ========  ======================
module                instances  cells   share   flops  flops with enable  buffers and inverters  mux bits  adder and compare bits
====================  =========  ======  ======  =====  =================  =====================  ========  ======================
``tile_assembler``    1          6,951   17.2%   2,348  0                  1,159                  3,437     90
``partial_port``      1          5,856   14.5%   1,093  1,092              2,531                  0         60
``drain_buffer``      1          5,338   13.2%   1,585  287                1,503                  2,601     89
``pair_prefetch``     1          4,867   12.0%   688    0                  836                    509       397
``scatter_crossbar``  1          3,988   9.8%    0      0                  820                    0         0
``rulebook_builder``  1          3,222   8.0%    642    242                513                    1,721     549
``hash_lane``         2          2,440   6.0%    366    364                520                    474       306
``dma_interface``     1          1,700   4.2%    299    283                494                    191       80
``hash_table``        1          1,447   3.6%    244    54                 246                    429       74
``issue_logic``       1          980     2.4%    114    0                  205                    88        99
``ready_select``      5          738     1.8%    0      0                  74                     332       0
``gather_crossbar``   1          624     1.5%    0      0                  112                    0         0
``replay_buffer``     1          560     1.4%    69     67                 130                    71        9
``status_crossing``   1          431     1.1%    94     89                 124                    5         51
``tile_sequencer``    1          426     1.1%    73     66                 149                    177       102
``ring_node``         1          315     0.8%    49     48                 79                     192       56
``gather_scatter``    1          188     0.5%    32     16                 38                     6         2
``config_crossing``   1          168     0.4%    44     36                 58                     5         6
``credit_counter``    1          144     0.4%    17     0                  16                     1         48
``gs_engine``         1          42      0.1%    10     0                  21                     4         0
``bit_sync``          4          24      0.1%    8      0                  8                      0         0
``reset_sync``        4          20      0.0%    8      0                  8                      0         0
``clock_gate``        19         19      0.0%    0      0                  0                      0         0
total                            40,488  100.0%  7,783  2,644              9,644                  10,243    2,018
====================  =========  ======  ======  =====  =================  =====================  ========  ======================

Write-combining entries
~~~~~~~~~~~~~~~~~~~~~~~

``WCB_ENTRIES`` moves the partition size more than anything else, because each entry holds a
whole output row (256 bits of data, an 8-bit row and a valid bit) with its row comparators and
merge adder inputs. It is a local parameter of the package ``gs_pkg`` and so has one value in
all four banks. The plan starts at 8, and 4 to 16 are allowed. The first synthesis run sets it
to the allowed value whose partition comes nearest 21,000 cells, and the run record of that
synthesis gives the measured count. The sustained rate is then measured with that value.

The credit policy was estimated before the RTL with uniformly random banks, an array latency
of 4 to 16 cycles and no merges:

===============  ====================
``WCB_ENTRIES``  pairs a cycle (estimate)
===============  ====================
4                1.76
8                2.86
16               2.89
===============  ====================

Note that 4 entries miss the rate target by this estimate. A value below 8 is therefore kept
only if the workload run measures at least 2.5 pairs a cycle with it.

Partition area
~~~~~~~~~~~~~~

Utilization is measured as sign-off measures it: standard cells, taps and macros together over
the core area. The height of about 140 um is set by the column of four accumulator macros
(134.4 um) with a strip for the north port registers. The width then brings the partition to
54%. With the first synthesis (about 3,170 um\ :sup:`2` of cells and 2,949 um\ :sup:`2` of
macros) that gives a partition of about 80 x 140 um, the plan's first estimate. The flow derives
the outline from the synthesized area at every run, and the outline is fixed at RTL freeze. The
floorplan document gives the figures of each run.

Measured against the area left beside the macros instead, 54% would give a partition only about
63 um wide and a north band too shallow for the scatter lanes, so that reading is not used.

Tiles in flight
~~~~~~~~~~~~~~~

The array may request a tile every cycle, and a tile leaves six cycles after its request. An
entry is freed by the tile beat at edge 6, and the registered ``arr_req_ready`` can show the free
entry only for the request at edge 7. The loop is therefore seven cycles long, and
``TILE_ENTRIES`` is 7 so that the request port stays open at the full rate. With six entries the
port takes six requests in seven cycles, and the reference model's rate on uniform banks falls
to 2.42 pairs a cycle. The gather path inside the banks cannot stall, so each entry is reserved
when its request is accepted.

Rulebook capacity
~~~~~~~~~~~~~~~~~

The four 256x128 memories hold 1,024 words of six pairs each, or 6,144 pairs. Every batch starts
on a new word, so each offset can leave up to five pair slots empty. A run with all 27 offsets
therefore holds at least 6,144 - 27 x 5 = 6,009 pairs. A tile with more pairs takes several
runs.

The hash table holds 2,048 entries for at most 1,024 voxels, so it is at most half full and a
linear probe reads about two entries on average.

Flip-flops and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight chains of at most 1,200 flip-flops give 9,600 places at each level. The top holds about
7,000 flip-flops by this count:

======================================================================  ===========
group                                                                   flip-flops
======================================================================  ===========
array port registers (tile 310, partial 1,069, request and readies 3)   1,382
DMA port registers (request 6, load 258, drain 258, ready and start 2)  524
ring port registers (``clk_ring``)                                      66
tile assembler entries (7 x 309)                                        2,163
drain buffer, issue logic, builder, sequencer, ring registers and       about 2,900
crossings (estimate)
total                                                                   about 7,000
======================================================================  ===========

Seven top chains are on ``clk_core`` and give 8,400 places. The eighth is on ``clk_ring``. If the
ring domain does not fill its chain, the chain continues on ``clk_core`` behind a lockup latch.

A partition holds about 950 port register flip-flops, 265 for each write-combining entry and
about 650 in the scatter-add pipeline and its control. That is about 3,700 flip-flops with 8
entries and about 5,800 with 16, well inside its 9,600 places. The chain report of the first
scan insertion replaces these estimates.

Port budgets
------------

The array's port logic is deep and its wire is long, so the array takes 65% of the cycle on
every array port. The time left inside the engine follows from the targets:

==========  ======  ==============  ===========  ====================
interface   period  outside delay   uncertainty  inside the engine
==========  ======  ==============  ===========  ====================
array       889 ps  578 ps          25 ps        889 - 578 - 25 = 286 ps
DMA         889 ps  355 ps          25 ps        889 - 355 - 25 = 509 ps
ring        4.0 ns  2.0 ns          25 ps        1.975 ns
==========  ======  ==============  ===========  ====================

These figures count from the mean clock arrival at the port registers, which is how sign-off
times port budgets (see Clocking). 286 ps leaves room for a pin buffer, a short wire and a
register, and for no logic, so every array and DMA port is registered at its pin and its
register is placed beside the pin. The DMA ports are registered the same way because their
data fans out to four banks and to the hash table.

The ready inputs are the exception. ``arr_tile_ready`` selects the next value of each tile port
register bit directly, and ``dma_dr_ready`` drives the load enable of the drain port register, because
a registered copy would arrive a cycle late and drop or repeat a beat. ``dma_rq_ready`` clears the
valid of the request port register in the same way, so a request is never offered twice. These
paths are:

==================  ======  ===============================================
input               budget  loads
==================  ======  ===============================================
``arr_tile_ready``  286 ps  309 field selects and the valid of the tile port register
``dma_dr_ready``    509 ps  258 enables of the drain port register
``dma_rq_ready``    509 ps  the request valid register
==================  ======  ===============================================

The 310 tile port register bits are 256 data, 40 index, 4 mask, 5 offset, 4 group and the valid.
The tile output pins are therefore grouped on the north edge with ``arr_tile_ready`` among them,
and the drain pins are grouped on the south edge around ``dma_dr_ready``. These port registers
take their enable through a multiplexer and not through a clock gate, because a clock gate needs
its enable before the edge at the gate, which comes earlier than the edge at the register. The
tile port register forms each bit's next value for both values of ``arr_tile_ready``, so the
ready pin reaches a buffer tree and one multiplexer at each bit. Run T18 missed setup by
99.4 ps at global route with a shared load enable, which put three gates between the pin and
the enable's buffer tree. The same holds for every other register that
``arr_tile_ready`` or ``arr_req_valid`` reaches: the request ready, the reservation count, the
held tiles' pointers and count, and the tile valid are formed for each state of those inputs,
which then select the result last.
For the same reason the held places behind both port registers (the tile assembler's held
tiles and the drain buffer's five entries) are written on every arrival, whether the ready
takes the row straight to the port register or not. Their clock gates then never wait for a
ready input. Run T12 missed setup by 121.6 ps from ``dma_dr_ready`` to the enables of the drain
buffer's gates, which earlier wrote only a row that the port register did not take.
The partial port's row registers take their enable through a multiplexer too, so that every
array port register hangs on a leaf of the register tree. Behind a clock gate they were
clocked 73 ps after the input budget's reference register at FF in run T12's final layout, and
62 ps before it at SS in a clock stage on T12's placement, so that hold cells on their inputs
cost the setup that was already short.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered at its pin, so each partition budget gives the partition a
small fixed share (pin buffer to register, or register to pin) and the top the rest of the cycle
for its crossbar and wire. One set of budgets holds for all four instances. It is derived from
the worst of the four placed contexts and kept in the constraints document.

The worst crossbar path is planned as follows. It runs from the output register of ``u_bank0``
to the tile port register at the east end of the north band, across the die.

====================================================  =======
item                                                  planned
====================================================  =======
clock skew from balanced launch to early capture      60 ps
clock to output and partition output pin              60 ps
repeated M6 wire across the die                       120 ps
crossbar multiplexer                                  40 ps
setup                                                 30 ps
uncertainty                                           25 ps
OCV on the clock and data paths                       20 ps
total                                                 355 ps of 889 ps
====================================================  =======

This margin is why the crossbars need no register of their own. The first routed run replaces
these figures.

Clocking
--------

Clocks
~~~~~~

==============  ==============  ==========================================  ===========
clock           reset           domain                                      scan chains
==============  ==============  ==========================================  ===========
``clk_core``    ``rst_core_n``  everything except the ring node             7 at the top,
                                                                            8 a bank
``clk_ring``    ``rst_ring_n``  the ring node and the ``ring_*`` ports      1 at the top
==============  ==============  ==========================================  ===========

In ``shift`` both clocks run at 200 MHz from the tester, ``scan_en`` is 1 and ``scan_mode`` is 1.
A chain changes clock only behind a lockup latch. The only crossings between the two clocks are
the configuration and status transfers, each a held register bank with a request toggle and an
acknowledge toggle through two-flop synchronizers (``bit_sync``). The interface specification,
section Configuration and status crossings, gives their protocol.

Clock tree
~~~~~~~~~~

A second review of the clock plan found a fault in counting the array budget from the clock at
the block's pin. The clock enters on the west edge, and the registers inside ``u_bank3`` lie more
than 500 um of wire away, which is about 130 ps at the plan's 120 ps per 460 um. If every
register were balanced to that tree and the array budget were counted from the pin, an array
output would keep only about 286 - 130 = 155 ps for the leaf buffers, the clock gate, clock to
output, the output buffer, the wire to the pin and OCV.

The tree is therefore planned this way.

* Port budgets count from the mean clock arrival at the port registers. This is the sign-off
  method, and the SoC balances the clocks of the array's and the DMA's port logic to that
  arrival, which the Liberty views carry as the clock insertion of each port arc.
* Every register and macro of a partition is balanced to one partition insertion target, and
  the top's registers away from the ports are balanced to the same target.
* The north array-port registers, and the tile assembler entries beside them, hang on a short
  early branch. The DMA port registers and the drain buffer in the south band are balanced to
  the same arrival, because sign-off holds every register on a port path close to one mean
  arrival per clock.
* Setup and hold between the early branch and the balanced tree are checked in flat timing
  across both levels.

======================================================================  =======
clock insertion from the ``clk_core`` pin of ``gs_engine``              planned
======================================================================  =======
top trunk to the ``clk_core`` pins of the four partitions                120 ps
partition tree, from its own ``clk_core`` pin to its farthest sink       70 ps
balanced sinks, partition tree included (partition insertion target)     190 ps
early branch at the array and DMA port registers                         130 ps
======================================================================  =======

The trunk is about 460 um of repeated wire from the west pin to the clock pin of ``u_bank3`` on
its south edge, which is 120 ps at the plan's wire delay. The partition tree covers up to 180 um
from its south pin (about 47 ps of wire) with one clock gate and one leaf buffer. The partition
is built first, and the top's tree then sees each partition's clock pin as a sink with the
partition's measured insertion behind it and delays the pins of ``u_bank0`` to ``u_bank2`` to
match ``u_bank3``. The balanced tree is accepted between 150 ps and 200 ps at the slow corner.
The early branch leaves the trunk at its root and reaches the middle of the north band and of
the south band before it spreads along them. It has no partition tree behind it, so it arrives
about 60 ps before the balanced sinks. All these figures are planned until the clock tree run
measures them.

The difference between the two branches moves time between paths. Paths from a balanced register
into an early one lose that time for setup. The worst are the gather path into the tile
assembler and the drain path into the drain buffer, and both are full-cycle paths with the
margin shown under Port budgets. Paths from an early register into a balanced one gain it for
setup and risk hold. These are the partial port register to each bank's scatter ports, the load
port register to each bank's load port and the request port register to the issue logic. Hold
buffers are expected on the shortest of these, and the flow's hold repair inserts them.

The top's register tree as the flow builds it (``flow/cts_top.tcl``) differs from this plan in
its structure, not its aims. The sinks on the ``clk_core`` net (registers, and copies of the
clock gates of at most 16 registers each) are split by place into groups of at most 256, each
within one band: the north band over the row of partitions, the south band below it, or the
rows between (west of the row and in its channels). Each group gets a tap buffer at its centre,
fed from the west pin by a repeated trunk that keeps out of the partitions, the tree builder
makes a tree below each tap, and the taps and then the leaves are tuned to one arrival by delay
buffers. The partitions' clock pins hang on a branch of their own, and delay buffers go into
that branch or ahead of the register tree until the partitions' registers, counted with their
insertion from the partition's view, meet the top's. The top is then routed globally, and the
taps and the partition branch are tuned again on the route's parasitics at SS and FF, since the
placement's estimate of the trunks put the routed taps of run T17 up to 164 ps apart. A tap whose sinks lay in both bands was copied by the
tree builder, and the copy clocked port registers straight from the tap; grouping within one
band removed the copies. Each memory's clock pin has a buffer of its own beside the pin, fed
from the net above the nearest leaf of its tree, because a memory pin hung on a leaf was
clocked 130 ps late behind its wire, and the hold cells that its inputs then needed cost setup.
The runs that measured the tree are in ``runs/``.

Clock gates
~~~~~~~~~~~

Every clock gate is the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_L``, with its ``SE`` pin
on ``scan_en``, so every gated clock runs in ``shift``. ``scan_en`` reaches nothing else. The gated
groups are the write-combining entries, the scatter-add pipeline stages, the registers at the
ends of the crossbars, the rulebook builder and the ring registers. The tile and drain port
registers are the exception, as described under Port budgets. A gate is enabled during reset
so that its registers take their synchronous reset.

Resets
~~~~~~

Each clock has its own asynchronous reset pin, ``rst_core_n`` and ``rst_ring_n``. A ``reset_sync``
wrapper asserts the domain's reset at once and releases it at the second rising edge of its
clock, and every other flip-flop has a synchronous reset, so every flip-flop can be a scan
flip-flop. The partitions take a registered copy of the core reset on ``rst_n``. While the logic
behind a port is in reset, the port accepts nothing. What a reset of one domain alone does to the
tile, the configuration and the status is given in the interface specification, section Resets.

Floorplan
---------

The die is a 2:1 rectangle, fixed at RTL freeze from the partitions at 54% utilization. The first
estimate was 460 x 230 um. At RTL freeze the partition is 86.832 x 141.48 um and the die
492.48 x 246.24 um (121,268 um\ :sup:`2`), from the floorplans of runs P3 and T3. The partition row and the west column set the width, the 2:1 rule sets
the height, and the height left above the row becomes the north band for the array buses.

======================  ==========================  ============================================
region                  extent (first estimate)     contents
======================  ==========================  ============================================
partition row           x 100 to 450 um,            ``u_bank0`` to ``u_bank3``, each about 80 x
                        y 20 to 160 um              140 um, with 10 um channels
north band              above the row, about 65 um  array port registers, scatter and gather
                        deep                        crossbar slices over their banks, issue logic
                                                    and tile assembler over the middle of the row
west column             x 0 to 100 um               hash macro on the west edge, rulebook builder,
                                                    rulebook macros in two stacks of two, ring
                                                    node in the south-west corner
south band              below the row, about 30 um  DMA port registers, load fan-out into each
                        deep                        bank's south edge, two-level drain mux
======================  ==========================  ============================================

The hash macro is mirrored so that its pins face east, toward the builder. The rulebook stacks
are 16.72 um wide and 168 um tall each.

Scatter lanes
~~~~~~~~~~~~~

The four scatter lanes carry 4 x 265 = 1,060 bits (a valid, an 8-bit row and 256 bits of data
each) and run east to west inside the north band on M4 and M6, not over the partitions. Over the
partitions each bank would have to tap the lanes through its north edge on M7. Over ``u_bank1``
and ``u_bank2`` that is 1,060 crossings in 75 um of edge, against 1,171 M7 tracks at the 64 nm
pitch, or 878 after the router's derate, before any power via. Inside the band each bank's slice
sends its 530 bits (two ports) straight down into the partition's north pins.

Routing congestion is judged by the worst small window, with a window along each partition's
north and south edges, and not by the total overflow, because a small total can hide one dense
window over a hard block ("Floorplan from data", DeepDataFlow, Earlgrey in G2, part 3).

Inside a partition
~~~~~~~~~~~~~~~~~~

The eight accumulator macros stand in two columns of four on the west and east edges, with their
pins facing inward, one column for each row half. Each channel-pair slice of the scatter-add
sits between its two macros. The input-row macro sits at the north edge near the gather pins.
The load and drain pins are on the south edge.

Pin sides
~~~~~~~~~

=========  ==============================================================================
edge       ``gs_engine`` pins
=========  ==============================================================================
north      every ``arr_*`` pin, spread above the partition row, the tile outputs grouped
           around ``arr_tile_ready``
south      every ``dma_*`` pin, the drain outputs grouped around ``dma_dr_ready``
west       ``ring_*``, ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``, ``scan_*``
=========  ==============================================================================

=========  ==============================================================================
edge       ``gs_bank`` pins
=========  ==============================================================================
north      ``sc_a_*``, ``sc_b_*``, ``sc_credit``, ``ga_*``
south      ``ld_*``, ``dr_*``, ``ctl_clear``, ``ctl_idle``, ``clk_core``, ``rst_n``, ``scan_en``
west       ``scan_in``, ``scan_out``
=========  ==============================================================================

The floorplan document gives the scripts that build this floorplan, the macro and pin placement
and the measured figures.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - level
     - grid
     - IR drop per rail
   * - partition
     - M1 and M2 rails and M5 straps, which also cross the macros' M4 pins. The M5 straps are the
       supply pins.
     - 1.0%
   * - top
     - M1 and M2 rails and M5 straps in the top's own areas, and an M8 and M9 mesh over the whole
       die, joined to the partitions' M5 straps through M6 and M7 vias.
     - 2.0%

The top is fed on M9 at a 50 um pitch for each rail, which is the SoC's bump grid over the
engine, so about nine by four bumps of each rail fall on the die. The drops of the two levels
add, so the 3% limit is split as above.

The macros alone draw:

==========================  =============================
level                       macro power
==========================  =============================
each partition              1.5 + 8 x 1.2 = 11.1 mW
four partitions             44.4 mW
top                         3.0 + 4 x 2.5 = 13.0 mW
engine                      57.4 mW
==========================  =============================

The power of the cells comes from the activity of the testbench's workload run.

Layers and long buses
---------------------

The partitions route in M1 to M5. The top routes signals up to M7, over the partitions too, and
M8 and M9 carry power. Every array bus is registered at its pins, and the crossbars have no
register. A repeated M6 wire across the die costs about 120 ps at the slow corner, so a port
register reaches the farthest partition's pin register within one cycle.

=============================  ===========  ====================================================
bus                            bits         route
=============================  ===========  ====================================================
partial rows to the banks      4 x 265      north band on M4 and M6, 530 bits down into each
                                            bank's north edge
gather rows to the tiles       4 x 65       from each bank's north edge into the north band, to
                                            the tile assembler
gather requests                4 x 9        issue logic to each bank's north edge
credits                        4 x 2        each bank's north edge to the issue logic
rulebook words                 4 x 128      west column to the issue logic over the middle of
                                            the row
coordinates                    256          south band to the hash table in the west column
feature rows                   4 x 73       south band into each bank's south edge
drain                          4 x 257      M6 over the south part of the row to the two-level
                                            drain mux in the south band
=============================  ===========  ====================================================

No feedthrough is planned. Note that a feedthrough in ``gs_bank`` would exist in all four
instances, used or not, because they share one layout. The full bus plan, with the layers,
repeaters and any pipeline stations of every top-level bus, comes with the first routed run.

Verification and sign-off
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - content
     - due
   * - interface specification
     - Every rule seen at the ports and in the registers.
     - before the RTL
   * - reference model
     - A Python model of a tile that gives the expected drain rows, the rulebook and the rate
       estimate with the credit loop in it (the reference model document).
     - before the RTL
   * - protocol models
     - Two Murphi models, one of the messages between the issue logic, the array and the banks
       and one of the bank pipeline cycle by cycle, run by ``make model`` (the protocol model
       document). Each counterexample becomes a testbench case.
     - before the RTL they cover
   * - testbench
     - Self-checking, written from the interface specification by an author other than the
       RTL's. It plays the array and the DMA, and its runs print the rate and the two latencies
       that the specification's limits bound (the verification plan).
     - with the RTL
   * - sign-off configurations
     - ``gs_bank`` and ``gs_engine`` in signoff/, each with the modes ``func`` and ``shift``.
     - written
   * - own scripts
     - Flat timing across both levels, scan shift through every chain, a four-state reset check
       in Icarus, utilization, channel widths, clock skew across both levels, SLVT share, scan
       chain limits, and the sum of the two levels' IR drops.
     - with the flow

When this specification was written, the interface specification and the sign-off
configurations existed, the models, the testbench and the flow were being written, and no flow
run had been made.

Sign-off times the top against the partition's Liberty view and counts only the top's own
registers in its skew, so the flat timing and skew scripts cover the paths that cross the
partition boundary. Every figure in this document is planned. Measured figures are in the run
records under runs/ and in the README. Timing and power figures that rest on the typical-only
macro views are estimates. The block is not signed off until one clean run passes sign-off at
both levels and the project's own scripts pass.

RTL freeze
----------

The RTL is frozen at the commit that declares the freeze in the README, with coverage of the
testbench at 100% of lines and 98.9% of branches in the partition and 99.3% and 98.3% in the
top (sign-off's coverage check), and coverage is in CI from then on. The outline is fixed with
it (section Floorplan). A later RTL change needs a reason from a timing, layout or sign-off
report, a review, or a failing test, and the commit that makes it names that reason.
