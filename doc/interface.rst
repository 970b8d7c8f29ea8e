Gather-scatter engine interface
===============================

The engine builds the rulebook of a 3x3x3 submanifold sparse convolution for one lidar tile,
streams the rulebook's input-output pairs to the systolic array as tiles of input rows, and
adds the partial rows that the array returns into INT32 accumulators. This document gives what
you see at the ports of ``gs_engine`` and ``gs_bank`` and in the configuration registers, with
every rule that a testbench needs. All cycle counts are in ``clk_core`` and are counted from the
edge that samples a transfer at a port.

Normal operation
----------------

You configure a tile over the register ring and write ``START``. The engine then runs these
phases without further help:

1. It clears the hash table and the accumulators.
2. It sends one load request of kind 0 and inserts the coordinates that the DMA returns.
3. It counts the rulebook pairs of every offset and divides the offsets into runs.
4. For each run, it places the run's pairs into the rulebook memory. Then, for each channel
   group ``g`` from 0 to ``GROUPS-1``, it sends a load request of kind 1 for group ``g``,
   loads the input rows, and streams every pair of the run to the array.
5. It drains the accumulators to the DMA once ``dma_dr_start`` has been seen and every partial
   has been written.

The tile ends with the last drain beat. The status registers then report the tile as done.

Parameters and formats
----------------------

======================  =======  ===================================================
name                    value    meaning
======================  =======  ===================================================
``WCB_ENTRIES``         8        write-combining entries in each bank (4 to 16)
``TILE_ENTRIES``        7        tiles in flight between request and tile beat
``MAX_VOXELS``          1024     voxels in a tile
``RULEBOOK_WORDS``      1024     words in the four rulebook memories together
======================  =======  ===================================================

``WCB_ENTRIES`` and ``TILE_ENTRIES`` are local parameters of the package ``gs_pkg``, so both
levels use one value and no instance overrides a parameter.

Voxel ``i`` (0 to ``VOXELS-1``) lives in bank ``i[1:0]`` at row ``i[9:2]``.

A coordinate is three unsigned 9-bit fields. A coordinate word is 32 bits wide:

=========  =========
bits       field
=========  =========
8:0        x
17:9       y
26:18      z
31:27      zero
=========  =========

A feature row is eight signed INT8 channels, channel ``c`` in bits ``8c+7:8c``. A partial row
and an accumulator row are eight INT32 channels, channel ``c`` in bits ``32c+31:32c``. The
accumulators add with wraparound modulo 2\ :sup:`32`.

Offsets
~~~~~~~

Offset ``k`` (0 to 26) is ``k = 9(dz+1) + 3(dy+1) + (dx+1)`` with ``dx``, ``dy`` and ``dz``
each -1, 0 or 1, so ``k = 13`` is the centre. For an output voxel ``o`` at ``(x, y, z)``, the
input voxel of offset ``k`` is the voxel at ``(x+dx, y+dy, z+dz)``. The pair is then
``{in_index, out_index}``. A neighbour with any coordinate below 0 or above 511 lies outside
the tile and is a miss, so no pair ever wraps around a tile face.

Hash table
~~~~~~~~~~

An entry is ``{valid, index[9:0], z[8:0], y[8:0], x[8:0]}`` in bits 37:0 of a 2048-word memory.
Bit 38 is always zero. The home slot of a coordinate is::

    h = (x ^ (reverse9(y) << 2) ^ (z << 4) ^ (z >> 7)) & 0x7ff

where ``reverse9(y)`` is ``y`` with its nine bits in reverse order (bit 0 becomes bit 8). The
reversal costs only wiring and spreads a compact tile over the whole table, and probing is linear, slot ``(h + n) mod 2048`` for ``n = 0, 1, ...``. An insert stops at the
first empty slot or at the first slot that holds the same coordinate. In the second case the
voxel is a duplicate and is dropped: the first voxel with that coordinate owns it, and the
duplicate's accumulator row receives nothing and drains as zero. A lookup stops at a match
(hit) or at an empty slot (miss).

Rulebook
~~~~~~~~

The count pass walks the slots 0 to 2047 in order and, for each valid entry, looks up the 27
neighbours in offset order. It counts the hits of each offset, ``count[k]``. The batch of
offset ``k`` takes ``words[k] = ceil(count[k] / 6)`` words.

The offsets are cut into runs in offset order. A run starts at the first offset not yet
placed and takes each following offset while the words of the run stay at or below 1,024.
Most tiles have one run. An offset with no pairs takes no words. The number of runs is
reported in ``RUNS``.

The place pass of a run handles the run's offsets in order. For each offset with at least one
pair it walks the slots 0 to 2047 again and appends one pair for every valid entry whose neighbour at that offset is a
hit. Pairs fill words from pair slot 0 up. Every batch starts on a new word. A rulebook word
is:

===========  =====================================================
bits         field
===========  =====================================================
119:0        six pair slots, slot ``p`` in bits ``20p+19:20p``
122:120      number of valid pairs, 1 to 6
127:123      offset ``k``
===========  =====================================================

A pair is ``{in_index[9:0], out_index[9:0]}``, the input index in the upper ten bits. Unused
pair slots are zero. Word ``w`` of a run is stored in rulebook memory ``w[1:0]`` at address
``w[9:2]``, and the stream of a run is its words in address order, pairs in slot order.

Issue rules
~~~~~~~~~~~

The issue logic answers each accepted tile request with one tile of one to four pairs of one
offset. In the cycle after the request is accepted it looks first at the two replay slots, oldest
first, and then at the next pairs of the stream that the prefetch holds, at most four. How many it
holds in a cycle is free. The tile's offset is the offset of the first pair looked at. A pair of
another offset is not considered in that cycle. A pair is taken when its input bank
(``in_index[1:0]``) is not yet used in the tile, because each input row memory reads one row a
cycle, and when its output bank (``out_index[1:0]``) holds fewer than two pairs of the tile. A
stream pair that is not taken is parked in a free replay slot. The stream advances only past pairs
that were taken or parked, so a pair for which no slot is free stays at the head of the stream, and
no later pair of the stream is looked at in that cycle. A pair looked at after the tile has four
rows is not taken, so it is parked while a replay slot is free. No pair is lost or sent twice.

Rows of a tile are filled from row 0 up in the order the pairs were taken, so
``arr_tile_mask`` is ``0001``, ``0011``, ``0111`` or ``1111``. Unused rows carry zero data and
index.

Top-level ports
---------------

==============================  ===  =====  =========================================================
port                            dir  width  meaning
==============================  ===  =====  =========================================================
``clk_core``                    in   1      core clock, 1.125 GHz
``clk_ring``                    in   1      ring clock, 250 MHz or slower, at any phase and ratio
                                            to ``clk_core``
``rst_core_n``                  in   1      core reset, asynchronous assert, low active
``rst_ring_n``                  in   1      ring reset, asynchronous assert, low active
``scan_en``, ``scan_mode``      in   1      scan shift enable and scan test mode
``scan_in``, ``scan_out``       in,  40     bits 7:0 the top's chains, bits 8k+15:8k+8 bank k's
                                out
``arr_req_valid``               in   1      the array requests one tile
``arr_req_ready``               out  1      the engine accepts a request
``arr_tile_valid``              out  1      a tile is offered
``arr_tile_ready``              in   1      the array takes the tile
``arr_tile_data``               out  256    four input rows, row ``j`` in bits ``64j+63:64j``
``arr_tile_index``              out  40     output index of row ``j`` in bits ``10j+9:10j``
``arr_tile_mask``               out  4      row ``j`` is valid
``arr_tile_offset``             out  5      offset ``k`` of every row of the tile
``arr_tile_group``              out  4      input channel group of the tile
``arr_part_valid``              in   1      the array offers the partial rows of one tile
``arr_part_ready``              out  1      the engine accepts partial rows
``arr_part_data``               in   1024   four partial rows, row ``j`` in bits ``256j+255:256j``
``arr_part_index``              in   40     output index of row ``j``
``arr_part_mask``               in   4      row ``j`` is valid
``dma_rq_valid``                out  1      a load request is offered
``dma_rq_ready``                in   1      the DMA takes the request
``dma_rq_kind``                 out  1      0 for coordinates, 1 for one feature group
``dma_rq_group``                out  4      the feature group of a kind-1 request
``dma_ld_valid``                in   1      a load beat is offered
``dma_ld_ready``                out  1      the engine takes the load beat
``dma_ld_last``                 in   1      the last beat of the load
``dma_ld_data``                 in   256    load beat
``dma_dr_start``                in   1      the DMA is ready for the drain of this tile
``dma_dr_valid``                out  1      a drain beat is offered
``dma_dr_ready``                in   1      the DMA takes the drain beat
``dma_dr_last``                 out  1      the last drain beat of the tile
``dma_dr_data``                 out  256    one accumulator row
``ring_in_valid``               in   1      a ring word arrives
``ring_in_data``                in   32     ring word
``ring_out_valid``              out  1      a ring word leaves
``ring_out_data``               out  32     ring word
==============================  ===  =====  =========================================================

Every transfer on a valid/ready pair happens at an edge where both are high. A valid, once
raised, stays high with its data unchanged until the transfer. Every array and DMA port is
registered at the pin. ``arr_tile_ready``, ``dma_dr_ready`` and ``dma_rq_ready`` drive the load
enables of their port registers directly, so a tile or drain beat that is not taken stays in place and the next
one follows in the cycle after a transfer.

Array interface
~~~~~~~~~~~~~~~

``arr_req_ready`` is high while a tile entry is free, a gather phase is running and at least one
pair is ready to issue, so every accepted request receives a tile with at least one row. The
array must return exactly one partial beat for every tile, with the tile's ``arr_tile_mask``, in
any order relative to other tiles. The index of a valid row may name any output row, but at most
two valid rows of one beat may name one bank. The engine adds every valid row into the
accumulator row that the row's own index names, whatever tile it came from. The partial of row
``j`` is the array's product of input row ``j`` with its weights for ``arr_tile_offset`` and
``arr_tile_group``. The engine needs no other signal from the array to know the group.

``arr_part_ready`` comes from a register. At each edge ``arr_part_ready`` is set if every bank's
credit count after the edge is at least 2, or at least 4 if the edge accepts a beat. The count
takes the rows of a beat at the edge after the beat is accepted. A partial row ``j`` with
``mask[j]`` low is ignored. Two rows of one beat may carry the same output index, and both are
added.

DMA interface
~~~~~~~~~~~~~

The engine sends one load request for each load phase and holds ``dma_rq_valid`` until it is
taken. The DMA answers with load beats, the last one marked by ``dma_ld_last``. The engine
accepts load beats only while a load phase is waiting for them.

* A coordinate load (kind 0) carries eight coordinate words a beat, word ``s`` in bits
  ``32s+31:32s`` for voxel ``8b+s`` of beat ``b``. It takes ``ceil(VOXELS/8)`` beats. Words for
  voxels at or above ``VOXELS`` are ignored.
* A feature load (kind 1) carries four feature rows a beat, row ``j`` in bits ``64j+63:64j`` for
  voxel ``4b+j`` of beat ``b``, so row ``j`` goes to bank ``j`` at row address ``b``. It takes
  ``ceil(VOXELS/4)`` beats.

In both cases a load ends at the beat marked ``dma_ld_last``. A load with more beats than
needed has the extra data ignored. A load with fewer leaves the missing voxels without
coordinates (kind 0) or with the rows of the previous group (kind 1).

The drain sends the accumulator rows of voxels 0 to ``VOXELS-1`` in index order, one row a
beat, and marks the last with ``dma_dr_last``. Each row is cleared as it is read. The drain
begins after both of these have happened:

* ``dma_dr_start`` has been sampled high in this tile, and
* the last gather phase has ended, every partial has been accepted, and every bank reports
  ``ctl_idle``.

A ``dma_dr_start`` sampled at or after the edge at which the tile leaves phase 0, which comes
before its kind-0 request, is remembered. One sampled earlier, also during the previous tile's
drain, is not.

Because the drain starts from the registered ``ctl_idle`` of every bank, it never reads a row
before the row's last write. ``ctl_idle`` of a bank rises at the edge after the bank's last
accumulator write. The drain therefore starts the same number of cycles after that edge as it
does after the edge that samples ``dma_dr_start`` when the banks are already idle. The
testbench measures the partial latency from this rule (see Latency).

Register ring
~~~~~~~~~~~~~

The ring carries 32-bit words on ``clk_ring``, at most one a cycle, without back-pressure. The
node registers every word, so a word leaves one ``clk_ring`` cycle after it arrives.

=========  ==========  ===============================================================
bits       field       meaning
=========  ==========  ===============================================================
31:30      ``op``      0 write, 1 read, 2 read response, 3 write acknowledge
29:24      ``hop``     nodes still to pass before the target
23:16      ``addr``    register address
15:0       ``data``    write data or read data
=========  ==========  ===============================================================

A write or read whose ``hop`` is not zero leaves with ``hop - 1``. A write with ``hop`` zero is
applied and leaves as a write acknowledge with the same hop, address and data. A read with
``hop`` zero leaves as a read response with the same hop and address and the register's value in
``data``. Responses and acknowledges pass unchanged. A write to a read-only or unknown address
changes nothing and is still acknowledged. A read of an unknown address returns zero.

=========  ===========  ======  =======  =========================================================
address    name         access  reset    meaning
=========  ===========  ======  =======  =========================================================
0x00       ``CTRL``     W       0        bit 0 ``START``: request a tile start; reads as zero
0x01       ``VOXELS``   RW      0x0400   bits 10:0, voxels in the tile, 1 to 1024
0x02       ``GROUPS``   RW      0x0001   bits 4:0, input channel groups, 1 to 16
0x10       ``STATUS``   R       0        bit 0 busy (the phase is not 0), bit 1 done, bits 7:4
                                         phase, bit 8 configured
0x11       ``RUNS``     R       0        bits 4:0, rulebook runs of the running tile from the
                                         end of its count pass, otherwise of the last tile
0x12       ``PAIRS``    R       0        bits 14:0, rulebook pairs of the running tile from the
                                         end of its count pass, otherwise of the last tile
0x13       ``TILES``    R       0        tiles finished since the core reset, modulo 2\ :sup:`16`
=========  ===========  ======  =======  =========================================================

``VOXELS`` values above 1024 are taken as 1024 and 0 as 1. ``GROUPS`` values above 16 are taken
as 16 and 0 as 1. A read returns the bits written, and the clamp is applied when a tile starts.
The ``STATUS`` phase codes are 0 idle, 1 clear, 2 coordinate load, 3 count, 4 place, 5 feature
load, 6 gather-scatter, 7 wait for drain, 8 drain. ``done`` is set when the last drain beat is
sent and cleared at the next tile start. ``configured`` is set once the core holds a
configuration transfer received after its reset.

Configuration and status crossings
----------------------------------

The configuration crosses from ``clk_ring`` to ``clk_core`` as one transfer of
``{START, VOXELS, GROUPS}``, held on the ring side during a four-phase handshake (request up,
acknowledge up, request down, acknowledge down), each handshake line through a two-flop
synchronizer. The ring node starts a transfer after every register write, once the previous
handshake has completed. Writes that arrive during a handshake are kept in the registers and go
out in the next transfer, so no write is lost and the last value written always arrives. A
write that reaches the node within 9 ``clk_ring`` cycles after a ``START`` write can go out with
the ``START``, so write the next tile's ``VOXELS`` and ``GROUPS`` after that.

The core captures every transfer into a pending copy and acknowledges it at once, busy or
not. A transfer with ``START`` set starts a tile if the core is idle. If a tile is running, the
start is held (one deep, later starts merge into it) and the next tile begins when the running
tile ends. At a tile start the pending copy becomes the tile's own copy, which nothing changes
until the tile ends.

Status crosses back the same way. The core keeps the newest status in a register and sends it
as soon as the previous status handshake has completed, so the ring registers always end with
the final status.

Resets
------

Each clock has its own reset. A ``reset_sync`` wrapper asserts the domain's reset at once and
releases it at the second rising edge of its clock after the pin rises. Every other flip-flop
has a synchronous reset. The partitions take a registered copy of the core reset, and each
partition registers it once more for each of its units, so a partition's outputs are 0 from the
second edge that samples ``rst_n`` low, and the partition leaves reset one edge after ``rst_n``
rises, at the edge after which the top's ports become ready. The copy for each unit keeps the reset's buffer tree inside the
cycle, ahead of the clock gates, which take the reset in their enables.

From the first ``clk_core`` edge after ``rst_core_n`` falls, and until the reset has been
released inside the partitions, ``arr_req_ready``, ``arr_part_ready`` and ``dma_ld_ready`` are 0
and ``arr_tile_valid``, ``dma_rq_valid`` and ``dma_dr_valid`` are 0. From the first ``clk_ring``
edge after ``rst_ring_n`` falls, and until the synchronizer releases the ring reset,
``ring_out_valid`` is 0 and arriving words are dropped.

The handshake logic of both crossings is reset by either reset, and every flop of a crossing
sees its reset at an edge of its own clock. The ring side is reset by the ring reset, or by
the core reset's ring copy after two ``clk_ring`` flops. The core side is reset by a
``clk_ring`` register of the ring side's reset, after two ``clk_core`` flops, so it stops after
the ring side and leaves reset after it. The held register banks are not reset, since the other side reads
them only under the request. After a core reset the core takes no configuration transfer until
it has seen the ring side's handshake reset rise and fall, so a transfer raised before the ring
node saw the core reset is never taken. A crossing therefore never holds half a handshake
across a reset, and a transfer is taken whole or not at all.

In scan test mode (``scan_mode`` at 1) the synchronizers are bypassed. Each synchronized reset
then follows its pin directly, because the synchronizers' flops have an asynchronous reset and
are not in any scan chain. The tester controls the reset logic through ``rst_core_n`` and
``rst_ring_n``, and holds both inactive while it shifts. In functional operation ``scan_mode``
must be 0.

=======================  ==============================================================================
event                    outcome
=======================  ==============================================================================
core reset alone         The running tile is abandoned, the held start is dropped and the status is
                         reset (``TILES`` to 0). A ``START`` written before the ring node sees the
                         core reset released is dropped. The ring node then sends its current
                         registers once without ``START``. The core accepts no start until it has
                         received that transfer. The array and the DMA channel share ``rst_core_n``
                         with the engine and drop their outstanding requests and beats with it, so no
                         transfer from before the reset reaches the next tile.
ring reset alone         The ring registers return to their defaults and the ring node sends them once
                         without ``START``. The core takes them into its pending copy, so a running
                         tile finishes with its own copy and a later start uses the defaults unless
                         they are written again. A start already held in the core is kept. It runs
                         with the defaults if the running tile ends after the core has taken them,
                         and otherwise with the pending copy from before the reset. The core sends
                         its status again after the reset.
=======================  ==============================================================================

A port accepts a transfer in the first cycle after its domain's reset ends: a ring word in the
first ``clk_ring`` cycle, and a ``START`` written then is carried by the first transfer.

Latency
-------

Without contention (ready signals high, no replays, empty write-combining buffers):

================================================  ======  =====================================
path                                              cycles  bound
================================================  ======  =====================================
tile request accepted to tile beat accepted         6     at most 11
partial beat accepted to accumulator write          6     at most 9 (7 for the second partial of
                                                          a bank in one beat)
================================================  ======  =====================================

The tile latency is measured at the ports. The partial latency ``W - P`` is measured from the
drain rule above. The testbench accepts a partial beat for the farthest bank at edge ``P`` after
``dma_dr_start`` has been given, and sees the drain beat of that row at edge ``T``. In a run
with idle banks it sees ``dma_dr_start`` sampled at ``S`` and the same beat at ``T0``. The
write edge is then ``W = T - (T0 - S) - 1``.

Partition ports
---------------

Every partition port is registered inside the partition at the pin.

===================================  ===  ======  ====================================================
port                                 dir  width   meaning
===================================  ===  ======  ====================================================
``clk_core``                         in   1       core clock
``rst_n``                            in   1       registered copy of the core reset, low active
``scan_en``                          in   1       scan shift enable, test enable of the clock gates
``scan_in``, ``scan_out``            in,  8       the bank's eight chains
                                     out
``sc_a_valid``, ``sc_a_row``,        in   1, 8,   partial for this bank on port a: row address and
``sc_a_data``                             256     eight INT32 channels
``sc_b_valid``, ``sc_b_row``,        in   1, 8,   partial on port b
``sc_b_data``                             256
``sc_credit``                        out  2       partials that no longer need an entry, 0 to 3
``ga_valid``, ``ga_row``             in   1, 8    read input row ``ga_row``
``ga_data_valid``, ``ga_data``       out  1, 64   the row read, two cycles after ``ga_valid``
``ld_valid``, ``ld_row``,            in   1, 8,   write input row ``ld_row``
``ld_data``                               64
``dr_req``, ``dr_row``               in   1, 8    read and clear accumulator row ``dr_row``
``dr_valid``, ``dr_data``            out  1, 256  the row read, three cycles after ``dr_req``
``ctl_clear``                        in   1       clear every accumulator row
``ctl_idle``                         out  1       nothing is held or in flight and no clear runs
===================================  ===  ======  ====================================================

A bank row ``r`` is held in the four accumulator memories of half ``r[7]`` at address ``r[6:0]``,
memory ``m`` of the half holding channels ``2m`` and ``2m+1``.

Inside the bank a partial enters its port register at edge 1. With the write-combining buffer
empty, a partial goes straight to the read address register at edge 2, the accumulators are
read at edge 3, the read data is registered at edge 4, the sum is registered at edge 5 and
written at edge 6. When both ports carry a partial, port a goes first and port b is held in an
entry and drained one cycle later. Otherwise a partial whose row is already held in an entry
that accepts merges is added into that entry (merged), and any other partial takes a free
entry. A port-b partial with the same row as port a in the same cycle takes an entry of its
own that accepts no merge, so every row has at most one entry that merges. The buffer drains one entry a
cycle, oldest first. An entry stops matching in the cycle in which it is chosen for the
scatter-add, so nothing merges into a leaving entry. Every result between its read and its write,
and the row written at the edge of the read, is compared with the row being read, and the
youngest match is forwarded, so partials to one row any number of cycles apart are all added.

``sc_credit`` returns one credit for each partial that no longer needs an entry: a partial that
went straight to the read address register, a partial merged into an entry, or an entry drained.
The top starts each bank with ``WCB_ENTRIES`` credits and takes one for each valid row of an
accepted partial beat.

``ctl_clear`` clears the 256 rows in 128 cycles, both halves at once. A drain read and a scatter
read never meet, because the top drains a bank only while it is idle. A load and a gather never
meet either, because loads and gathers belong to different phases. If both arrive in one cycle,
the load is written, and the gather returns the old contents of the loaded row instead of the
row it named.

Rules a testbench checks
------------------------

The outcome of requests that meet on one address or resource:

==========================================  =====================================================
case                                        outcome
==========================================  =====================================================
two partials to one row in one beat         both are added, order free
partials to one row 1 to 5 cycles apart     both are added
a partial merged into an entry as it        the partial is added exactly once (the entry stops
leaves                                      matching first, so it takes another entry)
drain against scatter-add                   never together: the drain waits for ``ctl_idle``
load against gather                         never together (phases); the load wins
replays at a batch boundary                 a replayed pair goes in a tile of its own offset
rulebook overflow                           runs are the outer loop and groups the inner one,
                                            and every pair of every run is added once a group
two tile requests in one cycle              not possible (one request port)
``START`` while a tile runs                 held and run after the tile ends
==========================================  =====================================================
