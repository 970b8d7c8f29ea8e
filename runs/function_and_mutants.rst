Testbench and mutants on the first full RTL
===========================================

Workload build time
-------------------

The reference model's first build estimate for the workload tile was 12.1 million cycles,
against about 110,000 in the plan. The planned hash put the low bits of ``x``, ``y`` and ``z`` on
overlapping slot bits, so an insert read 61 slots on average and a lookup 228. With ``y``
bit-reversed in the hash the same tile builds in 0.39 million cycles by the model and 343,878
in the RTL. The testbench's workload run, which missed its deadline in the count pass before,
then passed, and all twelve runs took 19.8 s of simulation.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_pairs_per_cycle=2.838 bench_build_cycles=3.4388e+05 bench_tile_latency_cycles=6 bench_partial_latency_cycles=7

That is ``signoff run signoff/gs_engine.toml --only lock,design,bench`` at commit de398f1. The
partition's configuration, which tests ``gs_bank`` where it stands in the engine testbench,
gave the same figures.

The Yosys view
--------------

The first mutant run stopped before drawing a mutant, because the RTL as Yosys reads it failed
the smoke run:

::

   error run: with no mutant on, run test=smoke of gs_engine_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: tile row 1 index 483 is not a voxel

Two writes to part-selects with a variable base (``rulebook_builder`` and ``pair_prefetch``)
reach Verilator from Yosys as selects with a negative base, which Verilator returns whole as
unknown. Both writes now go through constant part-selects chosen by comparing the index, and
the smoke run passes on the Yosys view (commit 8490a6c).

Mutant scores
-------------

=====================  ===========  ============  =============================================
run                    all (bar 26  control (bar  survivors
                       of 30)       14 of 20)
=====================  ===========  ============  =============================================
``gs_bank``, 8490a6c   24 of 30     16 of 20      merges of port a into a middle entry, a
                                                  port-b merge beside port a's row, a negative
                                                  port-b merge sum, an early ``ctl_idle``, and
                                                  six that no port shows
``gs_bank``, 9c48b01   28 of 30     17 of 20      read enables, a clear address bit, a lone
                                                  port-b bypass, one slice's reset
``gs_engine``,         25 of 30     19 of 20      hash walker queue, a WCB adder bit, clear
8490a6c                                           address bit, a ring address constant, a
                                                  clock gate enable, a place-pass state match
``gs_engine``,         26 of 30     19 of 20      the same less the ring address constant
9c48b01
=====================  ===========  ============  =============================================

The runs at 8490a6c are ``signoff run ... --only mutants`` on the testbench of that commit. The
testbench of 9c48b01 checks both latencies exactly (6 cycles, 7 for the second partial of a
bank, and 7 for the two write-combining cases that the bank rules give), fills one bank's
write-combining buffer with bursts of same-row beats with negative sums, puts the row being
merged into at each of the eight buffer places, and writes ``GROUPS`` alone after a held start.
Its runs take 24.7 s of simulation. The top passes with no margin, so a change of the RTL that
moves the draw can fail it. The survivors left, with the reason each cannot be seen at the
ports, are in the verification plan.
