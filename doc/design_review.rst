Design review
=============

The plan was reviewed from the statement of work and the plan alone, in two rounds, by readers
who had no part in it. Each row below is a fault that was shown with a concrete case, the
change made to the plan, and the test or run that covers it now. A run named ``+test=NAME`` is
a run of the engine's testbench (see the verification plan). A row whose cover is not built yet
says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partial that bypassed an empty buffer or merged never returned its credit. After eight
       light-traffic partials to one bank the credits were gone and the stream stopped.
     - serious
     - One credit returns for each partial that no longer needs an entry (bypassed, merged or
       drained), 0 to 3 a cycle on ``sc_credit``.
     - ``+test=lone``; message model (deadlock)
   * - R2
     - Credits taken at issue came back only after the array, a loop of 14 cycles or more, which
       capped the rate at 2.29 pairs a cycle.
     - serious
     - Buffer space is reserved at the partial port and ``arr_part_ready`` comes from a register
       fed by the credit counts. The loop is about five cycles.
     - ``+test=workload`` (``FIGURE pairs_per_cycle``); rate estimate of the reference model
   * - R3
     - Four stream pairs in one input bank with empty replay slots: one was taken, two parked
       and one lost.
     - serious
     - The stream advances only past pairs that were taken or parked.
     - ``+test=conflict``; message model (no pair lost or repeated)
   * - R4
     - The scatter-add forwarded from two stages only, so two partials to one row four cycles
       apart lost the first sum. A partial merged into a leaving entry was lost too.
     - serious
     - Every result between read and write, and the row written at the read edge, is forwarded,
       youngest first. An entry stops matching in the cycle it is chosen to drain.
     - ``+test=same_row``; bank pipeline model
   * - R5
     - Eight tiles in flight against a two-entry skid buffer, and a ready registered at the pin,
       dropped or repeated beats. The drain had the same fault.
     - serious
     - One tile entry for each tile in flight, reserved at the request. ``arr_tile_ready`` and
       ``dma_dr_ready`` drive their port registers' enables directly.
     - ``+test=backpressure``; sign-off timing of the two ready pins (not run yet)
   * - R6
     - A tile of 7,168 pairs needed two runs, and the second run gathered from the wrong group
       or waited for a load that was never sent.
     - serious
     - Runs are the outer loop and channel groups the inner one, and each load is requested on
       the DMA request channel.
     - ``+test=overflow``
   * - R7
     - Status crossed to the ring on a toggle without acknowledge, and two updates one core
       cycle apart left the ring with a stale status.
     - serious
     - Both crossings use a request and acknowledge handshake, and the core holds the newest
       status until the previous transfer is acknowledged.
     - ``+test=ring``; sign-off crossings (not run yet)
   * - R8
     - After a lone reset of either domain, what the core saw depended on whether an even or odd
       number of writes had come before.
     - serious
     - Four-phase handshakes that either reset clears on both sides, and one fresh transfer after
       each reset. The outcomes are stated in the interface specification.
     - ``+test=reset_core``, ``+test=reset_ring``
   * - R9
     - The scatter lanes over the partitions needed 1,060 M7 crossings of one partition's north
       edge against 878 usable tracks, while the total overflow looked small.
     - serious
     - The lanes run in a north band, and each bank's slice drops its 530 bits straight into the
       partition's north pins.
     - top global route with overflow per window along each partition edge
   * - R10
     - With a wire station, the second partial of a bank reached its write at the bound, and the
       tile was counted one edge early.
     - minor
     - No register stage in the crossbars. Tile 6 cycles, partial 6 (7 for the second partial of
       a bank).
     - ``+test=latency``
   * - R11
     - The partial-latency test checked only the first drain beat.
     - minor
     - The latency is measured on the beat of the partial's own row, from the drain start rule.
     - ``+test=latency``
   * - R12
     - The rate figure did not state its window, and counting the build gave about 0.5.
     - minor
     - The rate counts the gather-scatter phases only. Build and load cycles are printed beside it.
     - ``+test=workload``
   * - R13
     - Wire stations and oversized buffers gave about 10,700 top flip-flops against 9,600 places
       in eight chains.
     - minor
     - No stations, buffers sized to their loops, and a ring chain may continue on ``clk_core``
       behind a lockup latch.
     - chain report at the first scan insertion (not run yet)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The array was never told the input channel group of a tile, so a second group's rows were
       multiplied by the first group's weights.
     - serious
     - ``arr_tile_group`` carries the group with every tile. The testbench's array model takes its
       weights from array-port signals only.
     - ``+test=faces`` (two groups on the same indices)
   * - S2
     - The drain could read and clear a row before its last partial was written, because the top
       saw a stale ``ctl_idle``.
     - serious
     - The stream side reports the phase done only three edges after the last partial reached a
       bank, and the drain starts only with every bank's registered ``ctl_idle`` high.
     - ``+test=latency`` (the beat holds the partial)
   * - S3
     - After a core reset alone, old array and DMA transfers entered the next tile.
     - serious
     - ``rst_core_n`` is the cluster's core reset, shared by the array's and the DMA channel's port
       logic, which drop their outstanding transfers with it. The interface specification says so.
     - ``+test=reset_core``
   * - S4
     - A neighbour probe wrapped at the tile face (0 - 1 = 511) and found a false pair.
     - serious
     - A neighbour outside 0 to 511 on any axis is a miss, in both passes.
     - ``+test=faces``; reference model unit test
   * - S5
     - After a ring reset alone, the ring node waited for the core to acknowledge its defaults and
       the core waited for a start, so no tile could start again.
     - serious
     - The core captures and acknowledges every transfer into a pending copy at once and applies
       it at the next tile start. Writes during a transfer go out in the next one.
     - ``+test=reset_ring``
   * - S6
     - The array output budget of 286 ps leaves out the clock insertion delay to the far bank, so
       a balanced tree leaves about 155 ps for the rest of the path.
     - serious
     - Port budgets count from the mean clock arrival at the port registers. The clock plan sets
       a partition insertion target and an early branch for the north port registers.
     - clock tree run (not run yet)
Found by the reference model
----------------------------

These two changes to the plan came from the reference model's rate and build estimates, not
from a review round.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Six tile entries cap requests at six in seven cycles, because the entry freed by the tile
       beat shows on the registered ``arr_req_ready`` one edge later. The uniform rate fell to 2.42.
     - serious
     - Seven tile entries.
     - rate estimate of the reference model; ``+test=workload``
   * - M2
     - The planned hash put the low bits of ``x``, ``y`` and ``z`` on overlapping slot bits, so the
       workload's build took 12 million cycles.
     - minor
     - The bits of ``y`` are reversed in the hash, which brings the build to 0.39 million cycles.
     - reference model build estimate; ``+test=workload`` (``FIGURE build_cycles``)
