Verification
============

The engine is verified at its ports by one self-checking testbench, ``gs_engine_tb``. It is
written from the interface specification alone: it plays the systolic array, the L2 DMA channel
and the register ring master, and it computes the expected accumulators with a reference of its
own. It never looks inside ``dut``, so the same runs serve the RTL and the netlists. Each run
prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first fault, and a
mismatch names the row, channel, expected and actual value.

Testbench
---------

=========================  ==================  ==============================================================
file                       unit                job
=========================  ==================  ==============================================================
tb/gs_tb_pkg.sv            ``gs_tb_pkg``       weight and feature formulas, hash home slot, the tile and its
                                               reference results, the port record of the running tile
tb/reference.sv            ``reference``       pairs, runs, expected accumulators, stream facts and table reads
                                               of a tile, computed from the coordinates alone
tb/array_model.sv          ``array_model``     tile requests, tile checks, partial beats after 4 to 16 cycles,
                                               held back, spaced or in bursts
tb/dma_model.sv            ``dma_model``       load requests and beats, ``dma_dr_start``, drain checks
tb/ring_master.sv          ``ring_master``     ring words, the node's one-cycle answer, register access
tb/gs_engine_tb.sv         ``gs_engine_tb``    clocks, resets, port rules, the twelve runs, figures
tb/run_bench.sh                                builds with Verilator into build/bench/ and runs the list
tb/skew/run_skew.sh                            runs ``reset_skew`` on a crossing whose capture flag sees its
                                               reset late (see Reset skew)
=========================  ==================  ==============================================================

Compile the package first and the top last. The bench reads tests/cases/workload_coords.hex and
tests/cases/workload_expected.hex and writes no file.

The array model computes every partial from array-port signals only. With ``k`` =
``arr_tile_offset`` and ``g`` = ``arr_tile_group``, the weight is
``W(k, g, co, ci) = ((7k + 11g + 5co + 3ci) mod 13) - 6`` and output channel ``co`` of row ``j``
is the sum over ``ci`` of ``W`` times signed input channel ``ci`` of tile row ``j``. Two tiles of
``same_row`` use wide weights, ``W`` times 2\ :sup:`16` + 1, so that a partial keeps its low 16
bits and reaches up to bit 28. The reference uses the same weights. The beat carries
the tile's own index and mask, with one exception in ``same_row`` (see Runs). The DMA model
answers each request with the beats of the interface specification, the coordinates from the
tile list and the features
``feature(g, i, c) = ((37i + 17g + 11c + 5) mod 251) - 125``. Words and rows beyond ``VOXELS``
carry random data, which the engine must ignore.

The reference looks up the 27 neighbours of every voxel that owns its coordinate (the first
voxel of a repeated coordinate), treats a neighbour outside 0 to 511 as a miss, and sums the
weighted features over all offsets and groups. It also cuts the offsets into runs of at most
1,024 words, rebuilds the hash table with the specified home slot and linear probing, and counts
the table reads that the specified count and place passes make. For the workload its rows agree
with tests/cases/workload_expected.hex, which the workload run checks before it starts.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Every tile row is a pair of the tile's offset whose data is the input voxel's feature row of
  the tile's group. The mask is ``0001``, ``0011``, ``0111`` or ``1111``, unused rows are zero, the
  rows use distinct input banks and at most two rows share an output bank.
* No pair is sent twice. At the end of the tile every pair of every group has been sent and
  returned, and every tile beat answers an accepted request.
* Requests come in the order coordinates, then groups 0 to ``GROUPS-1`` for every run.
* Every drain row equals the reference, in index order, with ``dma_dr_last`` on the last row only,
  and no drain beat comes before ``dma_dr_start``.
* ``STATUS``, ``RUNS``, ``PAIRS`` and ``TILES`` read as expected after the tile.
* A tile, request or drain beat stays in place until it is taken.
* From the first ``clk_core`` edge after ``rst_core_n`` falls, ``arr_req_ready``,
  ``arr_part_ready``, ``dma_ld_ready``, ``arr_tile_valid``, ``dma_rq_valid`` and ``dma_dr_valid``
  are 0. From the first ``clk_ring`` edge after ``rst_ring_n`` falls, and until the synchronizer
  releases the ring reset, ``ring_out_valid`` is 0.
* Every ring word leaves exactly one ``clk_ring`` cycle after it arrives, with the hop counted
  down, the write acknowledged or the read answered, and no other word appears.
* A partial beat waits at most 20,000 cycles, a load beat as long.
* Once ``dma_dr_start`` has been sampled in a tile, the last feature load has ended and every
  partial has been returned, the first drain beat is offered within 200 cycles. The run stops
  at once when it is not.

Each tile gets a deadline of four cycles for every table read of the specified build, 64
cycles for every pair of every group and 50,000 more. Only a hang or a gross slowdown trips it.
The run then stops, prints its progress and reads ``STATUS`` to name the phase it stopped in.

Running the bench
-----------------

From the repository root::

    tb/run_bench.sh                  # every run
    tb/run_bench.sh latency faces    # some runs

The script builds as the sign-off command does (``--binary --timing``, ``--timescale 1ns/1ps``,
``-O1``, four build threads, override them with ``BENCH_JOBS``), runs each entry with
``+period_ns=0.889`` last, and prints one line per run with its time and figures. A build takes
about one minute. Logs are in build/bench/run.NAME.log. ``BENCH_DESIGN`` replaces the RTL file
list and ``BENCH_BUILD`` the build folder. The kit clock gate ``ICGx1_ASAP7_75t_L`` gets a
behavioural model in the build folder, because the sign-off command takes that cell from its
Liberty.

The sign-off configuration lists the twelve runs as plusargs ``+test=NAME``, with ``+seed=N``
optional (default 1).

Runs
----

Runs that need more than one tile start the next one only when the bench has armed the DMA
model for it, so a tile that the engine starts on its own is seen as a load request that nobody
takes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 46 12

   * - run
     - tile and traffic
     - checks beyond those of every run
     - covers
   * - ``smoke``
     - 16 voxels in a 3x3x2 box, 1 group
     - register values after reset and after the tile
     -
   * - ``workload``
     - the lidar tile of tests/cases, 974 voxels, 2 groups; array latency 4 to 16 cycles, every ready high
     - prints ``pairs_per_cycle``, ``build_cycles``, ``load_cycles`` and ``cycles``
     - R2, R12
   * - ``latency``
     - 12 voxels, 1 group, four tiles: one request at a time and a late ``dma_dr_start``, then one beat held back and returned last (one partial for bank 3, two for bank 3, one for bank 0). Then 8 voxels with two bank-0 outputs, eleven tiles: a late ``dma_dr_start``, two partials for bank 0 held back, and two or three held beats returned back to back (see Figures). Every tile gives ``dma_dr_start`` for one cycle only
     - prints ``tile_latency_cycles`` and ``partial_latency_cycles``; every tile latency is exactly 6; the partial latencies are exactly 6 and 7 in bank 3 and in bank 0, and exactly 7 for a partial that meets a leaving entry or merges behind the head, at each of the eight places of the buffer
     - R4, R10, R11, S2
   * - ``conflict``
     - 27-voxel cube all in input bank 0, 81 lone voxels, 2 groups
     - the stream holds 249 windows of four pairs in one bank and 26 batch boundaries; ``PAIRS`` and sums
     - R3
   * - ``same_row``
     - 27-voxel cube, 2 groups, wide weights; the array collects up to 24 beats and returns them with gaps of 1 to 5 cycles, a beat that shares a row with the last one first. Then a 27-voxel cube whose only bank-0 voxels are the centre and the two faces along x, 4 groups; the array holds each phase and returns it in bursts (see below). Then the same tile for bank 2, with wide weights
     - partials to one output row 1, 2, 3, 4 and 5 cycles apart, each seen at least three times; in each burst tile at least 12 bursts and 6 beats with one output index on both rows of the bank
     - R4
   * - ``lone``
     - four 18-voxel clusters, cluster b all in bank b, 1 group; one tile in flight, 20 idle cycles between
     - ``arr_part_ready`` high within 32 cycles of every beat; at least 150 tiles
     - R1
   * - ``backpressure``
     - 160 voxels at random in an 8x8x6 box, 2 groups; ``arr_tile_ready`` and ``dma_dr_ready`` high 40% of cycles, ``dma_rq_ready`` 50%, load beats offered 70%
     - tiles, requests and drain beats held in place
     - R5
   * - ``overflow``
     - 315-voxel 5x7x9 box, 2 groups
     - 6,175 pairs in two runs, ``RUNS`` = 2, every group loaded again for the second run
     - R6
   * - ``ring``
     - register defaults and read-back, read-only and unknown addresses, words for later nodes, eight reads back to back; ``VOXELS`` and ``GROUPS`` written as 0; two ``START`` writes and a ``VOXELS`` write during the tile, then a lone ``GROUPS`` write 32 ring cycles later
     - ``STATUS`` polled through two tiles: phases move forward, busy matches the phase, the last 20 polls read 0x0102; the first tile has one voxel in one group; exactly one more tile runs, with the later ``VOXELS`` and ``GROUPS``
     - R7
   * - ``reset_core``
     - core reset in the coordinate load after 3 ring writes and in gather-scatter after 6, two cycles after a partial beat for bank 0, a ring write in the first ring cycle after each, then a whole tile
     - ``STATUS`` returns to 0x0100 and ``TILES`` to 0; no port moves until ``START``; the last tile uses the ``VOXELS`` written after the reset
     - R8, S3
   * - ``reset_ring``
     - ring reset in gather-scatter after 3 writes and again after 2 more; after the second, ``START`` in the first ring cycle and two writes
     - a word sent during the reset is dropped; ``VOXELS`` reads 0x0400 in the first ring cycle after it; the running tile keeps its copy and the next one takes the default ``GROUPS``; the held ``START`` runs a third tile with the two later writes
     - R8, S5
   * - ``faces``
     - voxels on all six faces and four corners, one repeated coordinate, 3 groups, two extra beats in each load. Then a 16 x 2 sheet of 32 voxels on the face z = 0 at x = 0 and y = 0, 1 group
     - 33 pairs, nothing pairs across a face or corner; the repeated voxel drains zero; each group has its own weights. The sheet's count pass finds no pair below the face and reads the table only for the offsets within the sheet, so the table walk fills the entry queue of the hash table
     - S1, S4

The burst tile of ``same_row`` fills the write-combining buffer of bank 0. Its voxels 0, 4 and 8
are the centre and the two x faces of a 3x3x3 cube (indices 12 to 28 of bank 0 copy the centre),
so about a fifth of its tiles carry two partials for bank 0, either voxels 0 and 4 or voxels 8
and 0. The array holds every beat of a phase until no tile has come for 48 cycles. It then
sends four beats with the same two bank-0 rows back to back into idle banks, waits 16 cycles,
and repeats. Once no four such beats are left, it sends the rest back to back. By the bank rules
of the interface specification, the second beat of a burst leaves two entries, the third merges
its port-b partial into the entry behind the head, and the fourth merges its port-a partial. In
every second burst the fourth beat carries the output index of the third beat's port-a row on
both of its bank-0 rows, so both partials meet that row's merging entry in one cycle. The
interface specification allows two rows of one beat with one output index, and both must be
added. Because the engine takes the index from the beat alone, the model moves that row's
partial from the expected sums of its own voxel to those of the voxel named. This is the only
beat in the bench that does not carry its tile's index. The weight and feature formulas give
channel 3 both signs, so the merges cover negative sums and carries into the upper bits.

The third tile of ``same_row`` is the same cube with voxels 2, 6 and 10 as the centre and the
two x faces and indices 14 to 30 copying the centre, so that the bursts go into bank 2. Its wide
weights give merged sums that carry from bit 23 into the upper blocks of the merge adders.

Figures
~~~~~~~

The workload run measures its rate at the ports. A gather-scatter phase starts at the first
tile request accepted after a feature load ends, and ends at the last partial beat of a tile
of that phase. ``pairs_per_cycle`` is the number of partial rows returned in all phases over the
sum of their lengths in cycles (both ends counted). ``build_cycles`` counts from the end of the
coordinate load to the first feature request, and from the last partial of a run to the first
request of the next run. ``load_cycles`` counts every load from its request to its last beat.
``cycles`` counts the whole tile from the coordinate request to the last drain beat.

The latency run counts edges at the ports. With one request in flight and ``arr_tile_ready``
high, ``tile_latency_cycles`` is the largest distance from an accepted request to its accepted
tile, and every such distance must be 6. For the partial latency, the first tile of each voxel
set gives ``dma_dr_start`` only when every partial has long been written, which gives ``S`` and
``T0`` for every row. In the later tiles ``dma_dr_start`` is high for one cycle during the
coordinate load, so the drain begins only if the engine remembers it. The array
returns the other beats at least 8 cycles apart, so that each meets idle banks, and holds back
the beats below until every other beat has been back for 64 cycles. It then returns them back to
back, the last at ``P``. The drain beat of the row named comes at ``T``, and the last
accumulator write is at ``W = T - (T0 - S) - 1``.

=============================================  ============  ====  ===================================
held beats, in the order returned              row           W-P   case
=============================================  ============  ====  ===================================
offset 16 (voxel 11)                           11            6     one partial for bank 3
offset 14 (voxels 3 and 7)                     7             7     second partial for bank 3
offset 10 (voxel 8)                            8             6     one partial for bank 0
offset 14 (X and R)                            R             7     second partial for bank 0
offset 14, centre beat with R                  R             7     R arrives as its entry leaves
offset 14, offset 16, centre beat with R       R             7     R merges behind the head
=============================================  ============  ====  ===================================

The first four are the values of the interface specification, section Latency, and
``partial_latency_cycles`` is the largest of them. The 8-voxel set has voxels 0 and 4 (X and R,
rows 0 and 1 of bank 0) with neighbours along +x and +y, and its other voxels copy voxel 0. R is
the one whose hash slot comes later, so it is on the higher tile row. The last two values follow
from the bank rules of the interface specification. When R arrives alone, its entry is chosen to
drain in that cycle, so the partial takes an entry of its own, which drains one cycle later. In
the last case the second beat leaves R's second partial in an entry behind X's, and the lone R
merges into it, so that entry drains in the cycle after the merge. A bank that merges into the
leaving entry writes one edge early, and one that fails to merge behind the head one edge late.
The last case runs in eight tiles in a row. Each takes three entries of bank 0 and every other
beat bypasses the buffer, so R's entry is at each of the eight places of the buffer once.

Results
-------

The runs below were made with ``tb/run_bench.sh`` on the working tree after commit b789ea2, and
the ``same_row`` and ``faces`` rows with the same script after commit 97b734f, with the tiles
added there. Times are wall-clock seconds of one run on this machine, which other jobs share.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - run
     - result
     - seconds
     - figures and notes
   * - ``smoke``
     - pass
     - 0.68
     - tile done at core cycle 34,070
   * - ``workload``
     - pass
     - 6.78
     - ``pairs_per_cycle`` 2.838, ``build_cycles`` 343,878, ``load_cycles`` 6,634, ``cycles`` 355,620
   * - ``latency``
     - pass
     - 3.40
     - 15 tiles; ``tile_latency_cycles`` 6 over 19 tiles, ``partial_latency_cycles`` 7 (6 and 7 in bank 3 and in bank 0), 7 for the leaving entry and in all eight tiles with R merged behind the head
   * - ``conflict``
     - pass
     - 0.85
     - 712 tiles for 848 pairs
   * - ``same_row``
     - pass
     - 2.18
     - 56, 53, 73, 58 and 69 partials to one row 1 to 5 cycles apart; bank-0 and bank-2 burst tiles, each with 20 bursts and 10 same-index beats
   * - ``lone``
     - pass
     - 0.94
     - 265 tiles of 784 pairs
   * - ``backpressure``
     - pass
     - 0.92
     - 608 tiles of 1,650 pairs
   * - ``overflow``
     - pass
     - 1.11
     - two runs, 4,118 tiles of 12,350 pairs
   * - ``ring``
     - pass
     - 0.42
     - 1,209 ``STATUS`` polls, two tile starts seen, the second tile with 2 voxels in 2 groups
   * - ``reset_core``
     - pass
     - 1.42
     - resets at core cycles 2,217 and 36,999, last tile checked
   * - ``reset_ring``
     - pass
     - 1.42
     - resets at core cycles 36,534 and 63,182, three tiles checked
   * - ``faces``
     - pass
     - 0.69
     - 33 pairs, one repeated voxel; the sheet on z = 0 with 184 pairs

The sign-off command (``signoff run signoff/gs_engine.toml --only design,bench``) passes all
twelve runs and reports ``rtl_simulation_s`` = 24.7 s against the limit of 40 s. The latency
run grew from 0.7 s to about 3 s and ``same_row`` from 0.7 s to about 1.4 s with the new
cases. With the bank-2 burst tile and the sheet of ``faces``, the same check on the working tree
after commit 97b734f (``--only lock,design,bench``) passes all twelve runs and reports
``rtl_simulation_s`` = 30.1 s, while a layout run shared the machine.

Checking the checks
~~~~~~~~~~~~~~~~~~~

Before the RTL existed, the bench was run against a behavioural stand-in of the engine, kept in
build/bench/ and not in the repository, with one fault switched on at a time. Every fault failed
at least the run meant for it. Without a fault every run passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fault
     - run that fails
     - first report
   * - neighbours wrap across a tile face
     - ``faces``
     - tile row 0 output 12 has no pair at offset 0
   * - ``arr_tile_group`` stuck at 0
     - ``faces`` and seven more
     - tile row 0 (output 10 offset 4 group 0 input 11) channel 0 expected 36 actual 53
   * - a stream pair is dropped when no replay slot is free
     - ``conflict`` and all but ``ring``
     - drain row 0 channel 0 expected 16 actual 0
   * - a bypassed partial keeps its credit
     - ``lone`` and four more
     - arr_part_ready low for 32 cycles under light traffic
   * - a partial is lost when its row is written again within three cycles
     - ``same_row`` and nine more
     - drain row 0 channel 0 expected -182 actual 284
   * - a tile beat moves on without ``arr_tile_ready``
     - ``backpressure``
     - tile beat changed or withdrawn before arr_tile_ready
   * - the second run skips the later groups
     - ``overflow``
     - drain row 0 channel 0 expected 1668 actual 1652
   * - ``done`` never reaches the ring
     - all
     - STATUS reads 0100, expected 0102
   * - the ring side keeps its handshake over a core reset
     - ``reset_core``
     - engine active without a tile: rq_valid 1
   * - a ring reset keeps ``VOXELS``
     - ``ring``, ``reset_ring``
     - VOXELS reads 0060 in the first ring cycle after the reset
   * - every accumulator write four cycles late
     - ``latency``
     - partial latency 10 and 11, bound 9
   * - one drain bit flipped
     - all but ``ring``
     - drain row 5 channel 0 expected -157 actual -158

Mutants
~~~~~~~

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. The figures below come from these commands::

    signoff run signoff/gs_bank.toml -j 4 --only bench,mutants
    signoff run signoff/gs_engine.toml -j 4 --only mutants

At the partition the check runs the engine bench with the mutants in ``u_bank0`` only, so every
partition case above is aimed at bank 0. The table gives the partition draws that survived the
bench before these cases were added, and what answers them.

.. list-table::
   :header-rows: 1
   :widths: 8 38 12 42

   * - mutant
     - change
     - now
     - answer
   * - 1
     - port b merges into the entry of the row that port a carries in the same cycle
     - caught
     - ``same_row``, beats with one output index on both bank-0 rows
   * - 15, 29
     - port a never merges into entry 2 (15) or entry 3 (29)
     - caught
     - ``latency``, R merged behind the head at every place of the buffer: the write comes one edge late
   * - 26
     - bit 30 of the held sum inverted in the upper carry path of the port-b merge adder, channel 3
     - caught
     - ``same_row``, port-b merges of negative sums in the bursts
   * - 103 (control)
     - ``ctl_idle`` rises while a sum is in the read data stage
     - caught
     - ``latency``, one partial for bank 0: the drain starts two edges early (4 instead of 6)
   * - 8, 99 (control)
     - accumulator read enable stuck at 1
     - survives
     - the extra reads change no stored row, and their data is never loaded
   * - 20
     - bit 4 of the clear address flips every idle cycle
     - survives
     - the address is used only while the clear writes, and a clear starts from 0
   * - 98 (control)
     - a lone partial on port b never bypasses the empty buffer
     - survives
     - the top puts a lone partial on port a, so port b never carries one alone
   * - 106 (control)
     - one scatter-add slice is not reset
     - survives
     - every register of the slice is loaded before it is used after a reset, so nothing stale reaches a write or the drain. ``reset_core`` resets the engine two cycles after a beat for bank 0 and checks the next tile

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - all, first
     - all, now
     - control, first
     - control, now
   * - ``gs_bank``
     - 24 of 30
     - 27 of 30
     - 16 of 20
     - 18 of 20
   * - ``gs_engine``
     - 25 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20

The first figures of ``gs_bank`` come from the bench before these cases, those of ``gs_engine``
from the bench with the partition cases but without the ``GROUPS`` write of ``ring``. At the top
level, mutant 25 made a ``GROUPS`` write start no configuration transfer, so a
``START`` held during a tile ran the next tile with the old ``GROUPS``. The ``ring`` run now
writes ``GROUPS`` alone after its held ``START`` and runs the second tile with two groups.

A later draw at the top, on the RTL with the registered partition resets, left mutant 102
(control), which held ``drain_seen`` of the tile sequencer at its reset value. The engine then
forgot a ``dma_dr_start`` sampled before the last gather phase had ended, and waited in phase 7
for another. The bench held ``dma_dr_start`` high until the drain, which hid the fault. The
``latency`` run now gives ``dma_dr_start`` for one cycle only, in the coordinate load of every
held-beat tile, and every run checks that the drain begins once the start has been sampled and
every partial has returned. The partition figures under "now" come from that draw, and the top's
from the latest draw below. The partition draw moved with the same RTL, and the new partition
survivor, mutant 23, never resets the drain
registers of the bank. These registers follow ``dr_req`` and the read data in every cycle, so
they are flushed during the reset, and only the bank's ``dr_data`` keeps an old row that no
``dr_valid`` marks.

The latest draw at the top, on the RTL with the reset flags of the design assertions (see Design
assertions), was run twice with ``signoff run signoff/gs_engine.toml -j 2 --only mutants`` on
the working tree after commit 97b734f, before and after the sheet of ``faces`` and the bank-2
burst tile of ``same_row`` were added. Both runs drew the same mutants. Mutant 9 is set aside by
rule, and mutants 24 and 100 are proved equivalent. The first run gave 27 of 30 and 19 of 20, with
the four survivors below, and the second gives 29 of 30 and 19 of 20. The partition's check
(``--only bench,mutants``) on the same tree gives 27 of 30 and 18 of 20, the figures above, with
survivors of the kinds in the partition table (read enable stuck at 1 as mutants 9 and 102, the clear
address as 24, the lone port-b partial as 99, and 23).

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 46

   * - mutant
     - change
     - now
     - answer
   * - 7
     - the hash table walker counts a read as in flight only from its second cycle, so it can read one slot beyond the space left in the entry queue
     - caught
     - ``faces``, the sheet on the face z = 0. Its count pass reads the table only for offsets within the sheet, so the walk fills the queue, the extra read overwrites an entry, and ``PAIRS`` reads 0x00b6 against 0x00b8
   * - 13
     - bit 3 of the carry-in sum of bits 27 to 24 stuck at 1 in the port-a merge adder of bank 2, channel 3
     - caught
     - ``same_row``, the bank-2 burst tile, whose merged sums with wide weights carry from bit 23 into bits 24 to 27
   * - 22
     - bit 3 of the clear address of bank 1 inverted
     - equivalent
     - the clear still writes each of the 128 rows once (8, 1, 10, 3 and so on) and ends after the same 128 writes. The tile sequencer leaves its clear phase only when every bank is idle, and no read or write of the accumulators overlaps a clear (``clear_alone`` and ``drain_alone`` check this), so the order of the writes cannot be seen at the ports
   * - 96 (control)
     - the builder loads ``search_offset_a`` with the first offset in every state but the launch, and holds it there
     - equivalent
     - the hash table reads ``search_offset_a`` only with ``search_start``, in the cycle after the launch. The pick state sets the first offset at least two cycles before the launch, so both designs hold the same value in that cycle

The draw on the RTL of the reset crossing mend (commit 0b56531, ``signoff run
signoff/gs_engine.toml -j 3 --only lock,design,bench,coverage,mutants``) gives 28 of 30 and 19 of
20. Mutants 9 and 100 are proved equivalent, and 96 survives as above. Mutant 23 is the clear
address bit that was 22 above. The new survivor, mutant 19, holds ``!core_handshake_rst`` in the
load enable of the status crossing's ``hold_status`` at 0, so the core loads the held status
also in the cycles of its handshake reset. The core side's handshake reset rises only after the
ring side's, and falls after it, and in between the ring side takes no request. The first capture
after the reset loads the word again, so no port can tell the mutant apart. This rests on that
reasoning, not on a proof, because the check did not decide it across the two clocks.

Each new case was also seen to fail on a copy of the RTL in /tmp with the fault made by hand,
built with ``BENCH_DESIGN`` and ``BENCH_BUILD``. A bank fault was put in ``u_bank0`` only,
through a parameter of that copy. The same copy with mutant 106 passes ``reset_core``, as the
table above expects. Mutants 7 and 13 of the latest draw were seen to fail in the mutant check's
own build, rebuilt with the new bench and run with ``+signoff_mutant=N`` as the command file beside
each mutant's log gives, and to pass with no mutant selected.

=====================================================  ============  ==========================================================================
fault                                                  run           first report
=====================================================  ============  ==========================================================================
mutant 1                                               ``same_row``  drain row 0 channel 0 expected -9549 actual -9174
mutant 26                                              ``same_row``  drain row 4 channel 3 expected -426 actual -1073742250
mutant 15 (entry 2) or 29 (entry 3)                    ``latency``   partial latency 8 for a partial merged into an entry behind the head, specified 7
port a merges into the leaving entry                   ``latency``   partial latency 6 for a partial whose row leaves the buffer as it arrives, specified 7
mutant 103                                             ``latency``   partial latency 4 for one partial for bank 0, specified 6
mutant 25                                              ``ring``      drain row 0 channel 0 expected 609 actual 541
mutant 102 at the top (``drain_seen`` held in reset)   ``latency``   drain not begun 200 cycles after the last partial, dma_dr_start sampled at 13679
mutant 7 at the top (walker read in flight)            ``faces``     PAIRS reads 00b6, expected 00b8
mutant 13 at the top (bank-2 merge adder)              ``same_row``  drain row 2 channel 3 expected -327881611 actual -193663883
=====================================================  ============  ==========================================================================

What is not covered
~~~~~~~~~~~~~~~~~~~

* The partial latency rests on the rule that the drain starts a fixed number of cycles after the
  last ``ctl_idle`` rises. An engine that broke that rule would give a wrong ``W``.
* A merge into a leaving entry, or a missed merge, changes no sum, only the cycle of a write. The
  bench sees it only in the latency run, where the write cycle is exact. The merge behind the
  head is met at all eight places of the buffer, the leaving entry at one.
* The top never sends a lone partial on port b, so the bank's handling of one is not driven.
* Only the bank-2 burst tile of ``same_row`` merges partials with wide weights, so the carries
  into bits 24 to 27 of the merge adders of banks 0, 1 and 3 are met only with negative sums.
* A ``START`` written before the ring node sees a core reset released is dropped. When that
  happens depends on the synchronizers, so the bench writes ``START`` only once ``STATUS`` reads
  0x0100 again.
* ``VOXELS`` above 1,024 and ``GROUPS`` above 16 are not run, because a 1,024-voxel tile costs too
  much time, and the read-back value of such writes is not checked.
* Loads with fewer beats than needed, ``TILES`` wrapping at 2\ :sup:`16`, and both resets at once
  are not driven.
* Scan mode is held off. Verilator has two states, so the checks for unknown outputs take effect
  only in the four-state check below.
* The rates and latencies come from seed 1 only.

Reset skew
----------

A reset copy that asserts asynchronously can reach two flops of a running domain at different
edges, which no zero-delay simulation shows. ``tb/skew/run_skew.sh`` therefore builds the bench
once with a skewed configuration crossing and once with the crossing as written, and runs
``+test=reset_skew`` on each. It reads ``config_crossing`` with Yosys (``proc`` only), gives the
input cone of ``transfer_valid`` its own copy of ``core_handshake_rst``, 100 ps late
(``SKEW_DELAY_PS``), and writes the module back. ``tb/skew/skew_cone.py`` finds the cone from
the flop and the port names alone, so the same script serves every version of the crossing.
Give another RTL folder as the argument, for example an export of an older commit.

The run is not among the twelve of the sign-off configuration. It uses the ports only. Each of
its 36 attempts runs an 8-voxel ``START`` tile to its end, writes ``VOXELS``, and drops
``rst_ring_n`` 50 ps before one of the 18 core edges that follow the write (four ring cycles),
with the write once in each half of a core period. It then checks that no load request appears,
``STATUS`` reads 0x0102 and ``TILES`` is unchanged. The script ends non-zero if either build
fails a run.

==========================================  ==========  ==================================================================
RTL                                         crossing    result
==========================================  ==========  ==================================================================
0f080bb, before the reset crossing mend     skewed      attempts 12 and 30 fail: load request of kind 0, STATUS 0x0121
0f080bb                                     as written  pass, 36 of 36
0b56531                                     skewed      pass, 36 of 36
0b56531                                     as written  pass, 36 of 36
==========================================  ==========  ==================================================================

The skewed build of 0f080bb with a 0 ps delay passes, so the failure comes from the delay and
not from the Yosys round trip. A spurious tile is not counted in ``TILES`` here, because the
DMA model never serves its coordinate load, so the run shows it as the load request and the busy
``STATUS``. Only the cone of ``transfer_valid`` is skewed. The other crossing flops, the status
crossing and the core reset's ring copy are not skewed by this run.

Design assertions
-----------------

The RTL checks its own invariants with 37 assertions in 13 units of both levels, 10 concurrent
ones (``assert property``) and 27 immediate ones in clocked blocks. Verilator runs both kinds.
Icarus, in the four-state check below, runs the immediate ones only. The sign-off command fails
every bench run that prints a failed assertion.

Each unit takes its reset from a register copy one or two stages behind the reset pins (see the
interface specification, section Resets). Such a copy starts at a random value in a two-state
simulation and at X in Icarus, so it can read low in the first cycles of a run, before any reset
has reached the state under check. Each unit with assertions therefore keeps a flag,
``reset_seen``, which is set once its reset copy has been sampled high at two edges in a row.
The unit's checks are off until then, and off while the reset copy is high or unknown. One high
sample is not enough, because a partition unit's copy is two registers behind the pin. It can
start high and read low at the second edge while other units still hold their start values.
Once the flag is set, ``reset_known`` checks that the reset copy stays known. The testbench
leaves the assertions on from time zero.

The flag, its process and the assertions stand inside ``ifndef SYNTHESIS``. Where immediate
assertions sit in a clocked block, the block and its ``if (!rst)`` stay outside, so Yosys, which
reads the RTL with ``SYNTHESIS`` defined and drops assertions, reads exactly the code it read
before. The synthesis script flow/synth.tcl writes the same netlist, byte for byte, for both
levels with and without the flags, and the sign-off design check passes, because every such
region holds an assertion.

The partition's gate-level check runs the engine bench with the top in RTL from random starts,
where the top's assertions fired until the bench switched them off around power-on. Without the
flags and the switch, ``smoke`` on the RTL from random starts (``+verilator+rand+reset+2``, seeds
1 to 8) fires 14 assertions (``spare_bit_zero``, ``credit_range``, ``clear_alone`` and 11 more)
at the first or second core edge. With the flags, the twelve runs pass on the RTL from zeros,
from random starts with seeds 1 to 3 and from all ones, with no assertion firing.

To see a check fire, copy rtl/, tb/ and tests/ to a folder of your own, make the change in the
copy, and run tb/run_bench.sh there with ``BENCH_BUILD`` in the same folder, or run
``FOURSTATE_RTL=copy/rtl scripts/fourstate.sh``. For the inverted expressions the bench binary
runs with ``+verilator+error+limit+1000000``, so that every assertion reports and the run goes
on. The results below come from the working tree after commit 97b734f.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - assertion
     - how it was broken
     - run
     - message
   * - ``spare_bit_zero``
     - the lanes write entries with bit 38 set (``return_write_data`` in hash_lane.sv starts with ``2'b11`` in place of ``2'b01``)
     - ``smoke``
     - ``[2093000] %Error: hash_table.sv:347: Assertion failed in gs_engine_tb.dut.u_hash_table.spare_bit_zero``
   * - ``lane1_reads_only``
     - a probe that finds an empty slot writes it in search mode too (``insert_mode`` left out of ``insert_write`` in hash_lane.sv)
     - ``smoke``
     - ``[2115000] %Error: hash_table.sv:351: Assertion failed in gs_engine_tb.dut.u_hash_table.lane1_reads_only``
   * - ``credit_range``
     - the credit counters reset to ``WCB_ENTRIES + 1``
     - ``smoke``
     - ``[12000] %Error: credit_counter.sv:64: Assertion failed in gs_engine_tb.dut.u_gather_scatter.u_credit.g_bank[0].credit_range``
   * - all 37
     - the checked expression of each inverted
     - ``smoke``, from zeros and from a random start (seed 1)
     - all 37 fire, each first at the first core edge after its unit's reset copy falls (printed as ``[12000]`` in the top and ``[13000]`` in the partition), and none earlier; for example ``[12000] %Error: hash_lane.sv:276: Assertion failed in gs_engine_tb.dut.u_hash_table.u_lane0.return_owned``
   * - the 27 immediate ones
     - the same inversion
     - four-state check
     - all 27 fire at 101,790 ps, the core edge at which both domains are out of reset (core cycle 114); the run ends with ``fourstate: gs_engine FAIL``
   * - ``reset_known``, all 13 units
     - every reset copy in gs_engine.sv takes an unknown term (``| 1'bx`` on the six unit copies, ``& 1'bx`` on the four partition copies)
     - four-state check
     - ``reset_known`` fires in all 13 units and no other assertion does, at 101,790 ps in the top's units and 102,679 ps in the partition's; for example ``ERROR: .../rtl/top/hash_table.sv:339``

Four-state reset check
----------------------

The four-state check runs the RTL of ``gs_bank`` and ``gs_engine`` in Icarus Verilog, where every
flip-flop and memory word starts unknown (X), and shows that no control output is unknown once
the reset has reached the logic behind it. Run it from the repository root::

    scripts/fourstate.sh

It needs ``iverilog`` and ``vvp`` (Icarus 13) on the path and writes its builds and logs to
build/fourstate/. It compiles with ``-g2012 -gsupported-assertions``, prints its progress, and
exits non-zero when a tool is missing, a level fails to compile, a design assertion fires or a
check fails. Icarus has no cell library, so the clock gate ``ICGx1_ASAP7_75t_L`` comes from
tb/fourstate/icg_cell.v, a behavioural model with a latch that is open while ``CLK`` is low.
``FOURSTATE_RTL`` points the script at another copy of the rtl/ tree.

Both testbenches hold every input at its idle value (valids 0, readies 1, data 0, ``scan_en`` and
``scan_mode`` 0) until the reset is released and the idle cycles have passed. Outputs are sampled
at the falling edge of their own clock.

========================================  =================================================================
level                                     sequence
========================================  =================================================================
``gs_engine``                             Both reset pins fall between the first two ``clk_core`` edges,
                                          so the asynchronous assertion is used with every flop unknown.
                                          They are held for 24 ``clk_ring`` cycles, ``rst_ring_n`` rises
                                          first and ``rst_core_n`` five core cycles later. After 600 idle
                                          cycles the ring writes ``VOXELS`` = 8, ``GROUPS`` = 1 and
                                          ``START`` (op 0, hop 0). The testbench answers each load request
                                          (eight voxels on a 2x2x2 cube), returns one partial beat for every
                                          tile and holds ``dma_dr_start`` high. The run ends 200 cycles after
                                          the last drain beat, or 40,000 cycles after ``START``, and reads
                                          ``STATUS``.
``gs_bank``                               ``rst_n`` starts unknown and is driven low after the first edge
                                          for 20 cycles. After 400 idle cycles the testbench pulses
                                          ``ctl_clear``, loads 32 rows and gathers them, sends random
                                          partials on both ports for 1,500 cycles within the credits, and
                                          drains the 32 rows.
========================================  =================================================================

The core reset window runs from the first ``clk_core`` edge with ``rst_core_n`` low to the
third edge after it rises, and the ring reset window from the first ``clk_ring`` edge with
``rst_ring_n`` low to the second edge after it rises. The bank reset window holds every edge that
samples ``rst_n`` low. Each window after reset starts at the last edge of its reset window and
lasts to the end of the run. The checks are:

===================  ==========================================================  ======
window               ports                                                       rule
===================  ==========================================================  ======
core reset           ``arr_req_ready``, ``arr_part_ready``, ``dma_ld_ready``,    0
                     ``arr_tile_valid``, ``dma_rq_valid``, ``dma_dr_valid``
ring reset           ``ring_out_valid``                                          0
core, after reset    ``arr_req_ready``, ``arr_tile_valid``, ``arr_part_ready``,  0 or 1
                     ``dma_rq_valid``, ``dma_ld_ready``, ``dma_dr_valid``,
                     ``dma_dr_last``, ``arr_tile_mask``, ``arr_tile_offset``,
                     ``arr_tile_group``, ``dma_rq_kind``, ``dma_rq_group``
core, after reset    ``arr_tile_data`` and ``arr_tile_index`` while              0 or 1
                     ``arr_tile_valid`` is 1, ``dma_dr_data`` while
                     ``dma_dr_valid`` is 1
ring, after reset    ``ring_out_valid``, and ``ring_out_data`` while it is 1     0 or 1
bank reset           ``sc_credit``, ``ga_data_valid``, ``dr_valid``              0
bank, from reset on  ``sc_credit``, ``ga_data_valid``, ``dr_valid``,             0 or 1
                     ``ctl_idle``, and ``ga_data`` and ``dr_data`` while their
                     valid is 1
===================  ==========================================================  ======

The windows follow the reset rules of the interface specification: ``reset_sync`` releases a
domain at the second edge after its pin rises, and the core logic waits one more edge for the
partitions' registered copy. Data outputs outside their valid, and ``scan_out``, are counted and
printed but never fail the run. So that the start cannot pass without doing anything, the engine
run also fails when the ring does not acknowledge the three writes or no load request follows
``START``. The bank run fails when a gather or drain returns fewer than 32 rows, when the credits do
not all come back, or when ``ctl_idle`` stays low for 400 cycles after the clear or the scatter.

Every port register has a synchronous reset behind ``reset_sync``, so a port is 0 from the first
rising ``clk_core`` edge after ``rst_core_n`` falls, as the interface specification states, and
before that edge it keeps its previous value, which is unknown after power-up. The check starts at
that edge. The same holds for ``ring_out_valid`` and ``clk_ring``. The interface specification
gives no reset value for the partition ports, and the check holds ``sc_credit``, ``ga_data_valid``
and ``dr_valid`` to the same rule as the top's ports.

Icarus prints "sorry: constant selects in always_* processes are not fully supported" 22 times,
for 16 lines of ``always_comb`` blocks in six files of rtl/top/ (working tree after commit
97b734f). Such a block wakes on every bit of the vector it selects from, which changes no result.
The script counts these lines and fails on any other "sorry" or error.

Results
~~~~~~~

To see the check fail, copy rtl/ to build/fourstate/bad_bank/rtl, delete ``dr_valid <= 1'b0;``
from the reset branch in bank/bank_drain.sv, and run
``FOURSTATE_RTL=build/fourstate/bad_bank/rtl scripts/fourstate.sh``. The last row of the table
keeps ``held_count`` out of the reset in top/tile_assembler.sv in the same way: in reset, the
count bits of ``state_ready`` and ``state_wait`` take ``count_ready`` and ``count_wait`` in place
of zero. The figures come from the working tree after commit 97b734f.

=======================================  ======  =======  ===================================================
run                                      result  checks   first failure or figures
=======================================  ======  =======  ===================================================
``gs_bank``                              pass    10,369   1,460 partials, 32 rows gathered and drained
``gs_engine``                            pass    421,003  last drain beat at core cycle 34,270,
                                                          ``STATUS`` 0x0102 (done)
``gs_bank``, ``dr_valid`` without reset  fail    10,369   cycle 3: ``dr_valid`` is x in reset
``gs_engine``, same RTL                  fail    497,653  core cycle 115, the first edge after the
                                                          partitions leave reset: ``dma_dr_valid`` unknown
``gs_engine``, no ``held_count`` reset   fail    497,579  core cycle 115: ``arr_tile_valid`` unknown;
                                                          ``held_write`` fires from 101,790 ps,
                                                          ``taken_reserved`` and ``mask_packed`` from
                                                          102,679 ps
=======================================  ======  =======  ===================================================

The check does not cover these cases:

* A flip-flop that its own next-state logic clears under the idle inputs passes without a reset.
  With the reset of ``dma_rq_valid`` deleted the engine still passes, because the first edge with
  ``dma_rq_ready`` high clears it.
* Each reset alone, a reset in mid-traffic, and scan shift are left to the testbench's reset runs
  and the scan shift simulation.
* The run uses one small tile (one rulebook run, one channel group), so the paths for several runs
  and groups start from a known state but are not exercised here.
* The netlists are not simulated in four states.
