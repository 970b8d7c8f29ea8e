Run T12: the top's taps by band, its detailed route, GDS and sign-off
=====================================================================

T12 is ``make top-route`` and then ``make top-final`` at commit 370a1b5, from T9's placement
(the stages up to placement were up to date, so make ran the clock stage, global route and
detailed route again), with eight threads and fourteen for the detailed route.

The clock stage (commit dc213bf)
--------------------------------

Runs T9 and T10 kept two copies of tap buffers (``clone_1_clktap8``, ``clone_1_clktap15``) that
clocked 39 DMA load-data port registers straight from their taps; the tree builder copies a
root net's driver when that net's sinks form groups far apart, and taps 8 and 15 held sinks in
both the north and the south band (``top_pins_and_route.rst``). ``flow/cts_top.tcl`` now splits
the register clock's sinks by band before it groups them by place:

.. code-block:: text

   FLOW gs_engine north band: 1164 tap sinks
   FLOW gs_engine middle band: 839 tap sinks
   FLOW gs_engine south band: 696 tap sinks
   FLOW gs_engine 16 register taps of at most 256 sinks, 20 trunk nets
   FLOW gs_engine taps tuned to 438.1 ps in 12 rounds with 98 delay buffers
   FLOW gs_engine leaves balanced in 5 rounds with 796 delay buffers; 0 leaves did not move
   FLOW gs_engine 5_cts wns_ps=-149.1 tns_ps=-15649.8
   FLOW gs_engine 5_cts hold_wns_ps=-7.2 hold_tns_ps=-289.0

No tap was copied (no ``clone_*_clktap*`` cell in the stage's log or reports). Against T9's
clock stage the taps came out 31 ps earlier with 26 fewer delay buffers, and WNS, TNS and hold
were each a little better (T9: -156.6 ps, -18,022 ps, -7.7 ps at FF). The stage took 28.9
minutes.

Global route
------------

.. code-block:: text

   FLOW gs_engine 6_grt_routed wns_ps=-133.4 tns_ps=-16554.5
   FLOW gs_engine 6_grt_routed hold_wns_ps=-40.3 hold_tns_ps=-14166.1
   FLOW gs_engine 6_grt wns_ps=-148.8 tns_ps=-25569.9
   FLOW gs_engine 6_grt hold_wns_ps=-17.3 hold_tns_ps=-2467.7
   FLOW gs_engine grt cells=46580 slvt=2244 slvt_pct=4.8
   FLOW gs_engine router overflow 0 in 0 gcells
   FLOW gs_engine densest edge crossing u_bank3 north edge at x=401.3 um, M5: 117 nets on 150 tracks, usage 78.0%

No overflow in any window. The repair at global route (hold, then setup) took hold from -40.3
to -17.3 ps at FF, and setup from -133.4 to -148.8 ps: worse than T9's -126.4 ps on setup and
better on hold (T9: -26.0 ps). The worst endpoints have changed: T9's worst, the array's
``arr_part_index`` and ``arr_part_mask`` into the scatter lanes' bank selects, are no longer in
the ten worst. They are now

* ``scan_out[34]``, ``[32]`` and ``[29]`` from the chain ends in ``u_bank3`` and ``u_bank2``,
  across the die to the west edge in the functional mode's 0.3556 ns output budget (-148.8 ps,
  T9 -110.0 ps);
* the rulebook builder's state register into its memory macro ``u_builder.g_memory[0]``
  (-109.2 ps);
* ``dma_dr_ready`` into the enables of the drain buffer's clock gate copies
  (``u_dma.u_drain.g_entry[1].u_clock_gate.u_icg_leaf10`` to ``15``, -106.9 to -109.0 ps):
  the specification lets this input reach its port registers' enables directly, and the clock
  stage's copies of the gate spread those enables over the gate's leaves.

The worst hold misses at FF are, as in T9, ``arr_part_data`` inputs into the partial rows
(``u_gather_scatter.u_partial.g_row[1].data[158]``, -17.3 ps).

With no overflow and the detailed route bounded (below), T12 went on to detailed routing with
these misses, so that the top has a layout and a sign-off run; they stand in signoff/pending.

Detailed route
--------------

``flow/route_top.tcl`` (commit 370a1b5) is the top's own copy of the route script, bounded to
twelve passes and one antenna round, because T9 held at 26 to 42 violations from its eighth pass
to its twenty-third. On fourteen threads T12's passes left 22,122, 3,848, 2,821, 180, 44, 31 and
then 26 violations from the sixth pass to the last; the router took 2 h 2 min (peak 30.3 GB)
and the stage 127.7 minutes. The antenna check found no violation, so no antenna round ran.

.. code-block:: text

   Viol/Layer          M4     M5     M6
   Metal Spacing        2     15      0
   Short                0      8      1
   FLOW gs_engine detailed route violations 26

The route report (``7_route_drc.rpt``) places 22 of the 26 on the partitions' edges, at
y = 30.13 to 30.20 um (the row's south edge is at 30.24 um) and y = 171.75 to 171.88 um (its
north edge at 171.72 um), between a partition port net (``sc_a_data``, ``sc_b_data``,
``ld_data``, ``dr_data``, ``bank_idle``) and ``VDD`` or ``VSS`` on M5: the wires that reach the
partitions' pins run too close to the supply shapes at their edges. Two more are on M4 between
the rulebook builder's memory macros and their neighbours' read data, and two are between
signal nets. They are the same kind and layers as T9's 26, so they come from the floorplan and
grid and not from the router's passes; the fix belongs to the top's grid or pin access at the
partitions' edges and is not made in this run.

Final stage and GDS
-------------------

The first ``make top-final`` stopped before writing anything:

.. code-block:: text

   FLOW-ERROR 5604 supply pins unconnected, first: clktap0_r1/VDD clktap0_r1/VSS clktap0/VDD ...
   FLOW-ERROR unconnected supply pins

The clock stage holds its tree's cells (``setDoNotTouch``) against the later repairs, and
``global_connect`` passes over a held instance: 3,279 instances of the routed top were held, and
5,604 of their supply pins had no net (the cells' rails touch the rows' rails in the layout; the
database's connections were missing). A session on ``7_route.odb`` that released the holds and ran ``global_connect`` connected
``clktap0``. ``flow/final.tcl`` now releases every hold first (commit 9f32f1a). Make then ran
the partition's final stage and views again with that script: its ``final.odb`` and
``final.v`` came out byte for byte as before (same MD5), so P6's sign-off run stands for them.
The top's final stage took 8.7 minutes:

.. code-block:: text

   FLOW gs_engine supplies connected
   FLOW gs_engine 8_final wns_ps=-151.6 tns_ps=-19111.2
   FLOW gs_engine 8_final hold_wns_ps=-25.0 hold_tns_ps=-3054.4
   FLOW gs_engine final cells=46580 slvt=2244 slvt_pct=4.8
   def2gds: wrote build/gs_engine/final.gds with 191 cells, 34 via cells, 0 errors

The stage's own figures use one extraction for both corners, so sign-off's (below) stand. The
worst hold at FF here is ``arr_part_index[31]`` into ``sc_a_valid[0]`` (-25.0 ps).
``make top-abstract`` wrote the top's LEF and its Liberty views, one corner a session.
``runs/gs_engine_route.png`` is drawn from this stage's DEF.

The scan shift check on the final netlists
------------------------------------------

``make scan-shift-final`` (21.2 minutes) shifted all 8 chains of the partition's final netlist
(longest 605 flops, 733 cycles) and all 40 chains of the top's with its four partitions
(longest 970 flops, 1,098 cycles) in Icarus:

.. code-block:: text

   SCAN gs_engine: simulated in 1088 s
   SCAN SHIFT PASSED: gs_bank gs_engine

Targets that sign-off does not measure
--------------------------------------

``make top-targets`` on the top's final database and SPEF:

.. code-block:: text

   TARGET gs_engine channels 10.368um >0,<=12um PASS
   TARGET gs_engine slvt 4.8% <=28% PASS
   TARGET gs_engine scan_chains 8 =8 PASS
   TARGET gs_engine scan_chain_length 970 <=1200 PASS
   TARGET gs_engine port_skew_SS 60.3ps <=60ps FAIL
   TARGET gs_engine port_skew_FF 45.4ps <=60ps PASS
   TARGET gs_engine ir_VDD 2.23% <=2.0% FAIL
   TARGET gs_engine ir_sum_VDD 3.43% <=3.0% FAIL
   TARGET gs_engine ir_VSS 2.62% <=2.0% FAIL
   TARGET gs_engine ir_sum_VSS 3.60% <=3.0% FAIL

The port skew counts the top's own 1,643 ``clk_core`` port registers (insertion 565.9 to 626.2
ps at SS, mean 603.4 ps); the partitions' port registers are inside their views. The IR script
takes 311.8 mW at TT (the top's cells 67.8 mW with the default activity, macros 13.0 mW, the
four partitions 231.1 mW from the partition's own figure) over 10 x 5 bumps a rail on M9, and
adds the partition's own drop from P6 (1.20% and 0.98%); sign-off's IR check, with its own
activity and sources, passes.

Flat timing
-----------

``make flat-timing`` (four ``sta`` sessions, one a corner and mode, 4 threads; 147,617 cells
with the four partitions linked from P6's final netlist, each level on sign-off's extracted
parasitics of its own final layout):

.. code-block:: text

   FLAT SS func setup_wns_ps=-146.7 setup_tns_ps=-57353.3 hold_wns_ps=3.8 hold_tns_ps=0.0 cross_setup_wns_ps=-117.1 cross_hold_wns_ps=3.8
   FLAT SS shift setup_wns_ps=264.4 setup_tns_ps=0.0 hold_wns_ps=-412.9 hold_tns_ps=-7295.9 cross_setup_wns_ps=2342.3 cross_hold_wns_ps=3.8
   FLAT FF func setup_wns_ps=40.7 setup_tns_ps=0.0 hold_wns_ps=-24.2 hold_tns_ps=-774.6 cross_setup_wns_ps=76.1 cross_hold_wns_ps=-24.2
   FLAT FF shift setup_wns_ps=490.4 setup_tns_ps=0.0 hold_wns_ps=-260.4 hold_tns_ps=-5415.2 cross_setup_wns_ps=2539.8 cross_hold_wns_ps=-24.2

The worst setup path is the top's own (``dma_dr_ready`` into
``u_dma.u_drain.g_entry[1].u_clock_gate.u_icg_leaf14``, -146.7 ps), and the worst across the
partition edges -117.1 ps. The worst hold in the functional mode crosses an edge: the top's
``ld_data[172]`` port register into ``u_bank2/u_input_rows.load_data[44]`` (-24.2 ps at FF),
which the top's sign-off run, reading the partition's Liberty view, does not show. The top's
clock stage balances its tree to the partition's insertion from the views of the partition's
clock stage (299.0 ps), not from its final views; this path has not been traced further, and it
stands open. In shift the configuration crossing's request misses hold
by up to 412.9 ps, as in sign-off.

Hand-off views
--------------

``make top-abstract`` (7.6 minutes, one session a corner) and then ``make handoff`` wrote both
levels' GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC to ``build/handoff``: the
partition's from P6, the top's from T12.

The top's whole sign-off run
----------------------------

``make signoff-top SIGNOFF_JOBS=12`` on T12's final layout, with the partition's P6 views; the
run took about 88 minutes, DRC finishing last at 5,035 s, and ``signoff/pending``
then still held one row for the whole top, which matches no check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 166 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  electrical   7 of 13 items passed, 626 s
           fail slew/func/SS: 381 pins over; worst _32350_/Y 0.4691 ns (at most 0.32), ...
   FAIL  slack        33 of 42 items passed, 632 s
           fail setup/func/SS: -0.12157 ns (at least 0), dma_dr_ready to u_dma.u_drain.g_entry[1].u_clock_gate.u_icg_leaf14/ENA; 948 of 19117 endpoints miss, by 27.76 ns in all
           fail output_setup/func/SS: -0.13783 ns (at least 0), u_bank3/scan_out[0] to scan_out[32]; 17 of 650 endpoints miss, by 0.6676 ns in all
           fail hold/func/FF: -0.019774 ns (at least 0), arr_part_index[31] to sc_a_valid[0]$_SDFF_PP0_/D; 270 of 19116 endpoints miss, by 1.789 ns in all
           fail hold/shift/SS: -0.41286 ns (at least 0), u_config_crossing.request$_SDFFE_PP0P_/QN to u_config_crossing.u_request_sync.first_stage$_SDFF_PP0_/D; 24 of 19117 endpoints miss, by 7.308 ns in all
   FAIL  lvs          6 of 7 items passed, 2013 s
           fail shorts: 3 shorts: VDD to net7677 to sc_b_data[631], VSS to bank_idle[0] to bank_idle[2] to dr_data[220], net7664 to sc_b_data[21]
   PASS  ir           2 of 2 items passed, 2061 s
   FAIL  clocks       14 of 16 items passed, 3482 s
           fail slew/func/TT: 105.89 ps (at most 60), ld_data[67]$_DFFE_PP_/CLK; 11 of 7763 pins over
   FAIL  routing      4 of 10 items passed, 3622 s
   FAIL  drc          3 of 6 items passed, 5035 s
           fail rule/M3.S.6: 1 ...; fail rule/M5.AUX.3: 8 ...; fail rule/M5.S.1: 2 ...
           note: the deck ran on 250 of the die's 1250 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail gs_bank: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gs_engine (not signed off): 21 passed; failed: structure, routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The 21 checks that pass include lock, size, design, placement, the RTL bench (16 items),
coverage, grid, equivalence, crossings, parasitics, corners, macros, power, the gate-level
bench (24 items), mutants (26 of 30 and 19 of 20 killed, as before), IR drop, exceptions,
constrained, SDC, RTL and goals. ``signoff/pending`` now has a row for each failed check with
its figure; the run was not made with ``--record``. What each miss needs next:

* routing, DRC and LVS: the partition port wires and the supply shapes on M5 at the partitions'
  north and south edges; the top's grid or the pin access there is to change, since two routes
  of the same placement (T9, T12) left the same 26.
* slack: a register stage for ``dma_dr_ready`` ahead of the drain buffer's gate enables or
  those gates kept whole next to the pin, and a register stage at the array's partial inputs
  (``arr_part_index``, ``arr_part_mask``, ``arr_part_data``), both RTL changes; the ``scan_out``
  ports' functional budget against chain ends 300 um away; the configuration crossing's hold
  in shift.
* electrical and clocks: a repair of edges after the detailed route, as the partition's ECO
  stage does; the top has none yet.
* structure: ``scan_mode`` is declared and read by nothing.
* levels: a passing run of the partition on the GDS that the top reads.
