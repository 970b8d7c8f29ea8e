Reference model
===============

The reference model computes, for one tile, what the engine must deliver at its ports: the
hash table, the rulebook words of every run, the ``RUNS`` and ``PAIRS`` status figures and the
drain rows. It follows the interface specification bit for bit and knows nothing about cycles.
A second script estimates the gather-scatter rate and the build cycles from the same rulebook,
and a generator writes the test tiles that the testbench reads. Everything is Python 3 with the
standard library only.

=================================  ===========================================================
file                               contents
=================================  ===========================================================
``model/gs_model.py``              hash table, count pass, runs, place pass, stream, array
                                   and feature conventions, accumulation, drain rows
``model/rate.py``                  cycle estimate of the issue logic, array and credit loop,
                                   and the build and load cycles
``model/test_model.py``            unit tests of both
``tests/cases/gen_workload.py``    the test tiles and their expected drain rows
=================================  ===========================================================

Running it
----------

Run these from the repository root:

.. code-block:: sh

   python3 -m unittest model.test_model        # about 15 s
   python3 tests/cases/gen_workload.py         # rewrites tests/cases/*.hex and *.txt
   python3 -m model.rate --tile-entries 6 7    # about 25 s

The unit tests regenerate every tile into ``build/model/cases`` and fail if a committed file in
``tests/cases`` differs, so you must rerun the generator and commit its output whenever you
change the model or the generator.

What the model holds
--------------------

``gs_model.Tile(coords)`` takes the coordinates of voxels 0 to ``VOXELS-1`` and builds the tile
in the order the engine does. Voxels are inserted in index order, so the first of two equal
coordinates owns the entry and the later one is a duplicate whose row drains as zero. The count
pass visits the valid slots in slot order and probes the 27 offsets. A neighbour outside 0 to
511 on any axis is a miss without a hash access. The offsets are cut into runs of at most 1,024
words, and the place pass of each run walks the slots once for every offset of the run, packing
six pairs a word with each batch on a new word.

==========================  ==================================================================
call                        result
==========================  ==================================================================
``tile.run_words[r]``       the 128-bit words of run ``r`` in stream order
``tile.memories(r)``        the four rulebook memory images, word ``w`` at memory ``w[1:0]``,
                            address ``w[9:2]``
``tile.stream(r)``          the pairs ``(k, in_index, out_index)`` of run ``r`` in stream order
``tile.status()``           ``RUNS`` and ``PAIRS``
``tile.table.entry_word``   the 39-bit hash entry of a slot
``accumulate(tile, g)``     accumulator rows after every run and ``g`` groups
``drain_hex(tile, g)``      the drain beats as 64-digit hex, rows 0 to ``VOXELS-1``
==========================  ==================================================================

Testbench conventions
---------------------

The array and the DMA are played by the testbench, so their data is a convention of the tests
and not a rule of the engine. The testbench's array computes each partial row from the tile's
offset ``k``, the group ``g`` it was asked for and the input row, and its DMA model sends the
feature rows below.

=====================  ==========================================================================
quantity               definition
=====================  ==========================================================================
weight                 ``W(k, g, co, ci) = ((7k + 11g + 5co + 3ci) mod 13) - 6``
feature                ``f(g, i, c) = ((37i + 17g + 11c + 5) mod 251) - 125``, signed INT8 of
                       voxel ``i``, channel ``c``, group ``g``
partial                channel ``co`` is the sum over ``ci`` of ``W(k, g, co, ci) * f(g, i, ci)``,
                       INT32 with wraparound
accumulator row        sum of the partials of every pair with that output index, every run and
                       every group, modulo 2\ :sup:`32`
=====================  ==========================================================================

A feature beat of group ``g`` carries rows for voxels ``4b`` to ``4b+3``. Rows past
``VOXELS-1`` in the last beat are never read, so their content does not matter.

Test tiles
----------

``tests/cases/gen_workload.py`` writes three files for each tile. Every file starts with a
``//`` line that names the generator.

* ``NAME_coords.hex`` holds one coordinate word ``{5'b0, z, y, x}`` a line, in index order,
  for ``$readmemh``.
* ``NAME_config.txt`` holds ``VOXELS``, ``GROUPS``, ``RUNS`` and ``PAIRS``, one
  ``name value`` line each, in decimal.
* ``NAME_expected.hex`` holds the drain beats of voxels 0 to ``VOXELS-1``, one 256-bit value a
  line, channel ``c`` in bits ``32c+31:32c``.

============  ======  ======  ======  ====  ==============================================
tile          voxels  groups  pairs   runs  purpose
============  ======  ======  ======  ====  ==============================================
workload      974     2       5,816   1     lidar-like tile for the rate and activity run
faces         16      1       28      1     voxels on opposite faces and corners, so a pair
                                            that wraps around a face would show
overflow      315     2       6,175   2     smallest dense box that needs two runs
                                            (1,001 and 32 words)
duplicates    8       1       13      1     repeated coordinates, three rows drain as zero
============  ======  ======  ======  ====  ==============================================

The workload is one lidar sweep in a tile of 0.2 m voxels. The sensor sits about 1.75 m above
a gently sloped ground near the middle of the tile. Three downward beams see the ground as
rings, and a finer set of beams, fired only towards the objects, samples a wall, a van seen
from behind and two poles as surfaces. Each hit gets a range noise of 0.02 m (one standard
deviation) and is quantized to a voxel. Only the first hit of each voxel in firing order is
kept, so voxel indices follow the sweep. About 620 voxels lie on the ground rings and about
350 on the objects. Of all voxels, 93% have 3 to 12 neighbours, and the mean is 5.0, so the
rulebook fits in one run (981 words). The sweep is seeded, and the same command always writes
the same files.

The overflow box is 5 by 7 by 9 voxels. It is the box with the fewest voxels whose batches
need more than 1,024 words. The first run holds offsets 0 to 25 and the second offset 26 only.

Rate estimate
-------------

``model/rate.py`` plays one gather-scatter phase edge by edge with the rules and latencies of
the specification:

* the array requests every cycle it may, takes every tile at once and returns its partial beat
  4 to 16 cycles later (uniformly drawn), oldest due beat first,
* a request is answered by a tile chosen at once by the issue rules with two replay slots, and
  the tile beat is taken 6 edges after the request,
* ``arr_req_ready`` is a register that is high while fewer than ``TILE_ENTRIES`` tiles are in
  flight and a pair is waiting in the replay slots or the prefetch queue,
* the prefetch queue holds 16 pairs and reads one rulebook word a cycle, with two cycles of read
  latency,
* a partial reaches its bank's buffer decision two edges after the partial port, and the
  credits returned there reach the top's count two edges later, so a bypassed partial's credit
  can admit a beat five edges after its own,
* each bank drains one entry a cycle, lets a partial bypass an empty buffer, holds port b for a
  cycle when both ports carry a partial, and merges into entries that are not leaving.

The rate of a tile is the pairs of all its gather-scatter phases divided by the cycles of those
phases, each phase counted from the edge of its first tile request to the edge of its last
partial beat. The uniform case keeps the workload's batches but draws every input and output
index at random. Each figure is the mean of eight seeds of the array latency.

============  ===========  ========  =======
TILE_ENTRIES  WCB_ENTRIES  workload  uniform
============  ===========  ========  =======
6             4            1.41      1.29
6             8            2.53      2.42
6             12           2.53      2.42
6             16           2.53      2.42
7             4            1.41      1.29
7             8            2.84      2.67
7             12           2.94      2.82
7             16           2.94      2.82
============  ===========  ========  =======

These figures come from ``python3 -m model.rate --tile-entries 6 7``. With six tile entries
the request rate, not the write-combining buffer, sets the limit above four entries. An entry
is freed by the tile beat at edge 6, and the registered ``arr_req_ready`` can show that only
for edge 7, so at most six requests are accepted in seven cycles. The design therefore has
seven tile entries. With four buffer entries the credit loop holds the rate near 1.4 pairs a
cycle whatever the number of tile entries. Eight buffer entries give 2.84 on the workload and
2.67 on uniform banks, both above the 2.5 pairs a cycle that the specification asks for.

Build and load cycles
---------------------

These phases lie outside the rate window. The estimate counts one hash access a cycle: an
insert costs one read for every slot it visits and one write, a lookup one read for every slot
it visits, and the walks one read a slot. The place pass walks the slots once for each offset
that has pairs. Rulebook writes go to other memories and cost nothing extra, and loads and the
drain take one beat a cycle.

================  ==========  ========  =========
phase             workload    faces     overflow
================  ==========  ========  =========
clear             2,048       2,048     2,048
coordinate load   3,660       32        630
count pass        166,477     2,352     10,553
place pass        219,725     14,430    63,801
feature loads     488         4         316
drain             974         16        315
total             393,372     18,882    77,663
================  ==========  ========  =========

These figures come from ``python3 -m model.rate`` with ``--coords`` naming each tile's
coordinate file. A first hash without the bit reversal of ``y`` put the low bits of ``x``, ``y``
and ``z`` on overlapping slot bits. The workload's voxels span 69 by 76 by 17 cells, so they
fell on a small set of home slots, an insert read 61 slots on average and a lookup 228, and the
workload's build took 12.1 million cycles. Reversing ``y`` spreads the same tile over the whole
table and brings the build to 0.39 million cycles.
