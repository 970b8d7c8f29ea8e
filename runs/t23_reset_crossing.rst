Reset crossings on a new machine (T23)
======================================

The build folder was empty again, so the partition was built once more from the committed
files (``make bank-abstract THREADS=8``), and the top, as run T23, was built from synthesis to
global route on the RTL of 0b56531, the reset crossing change, with the partition's clock-stage
views (``make top-grt TOP_BANK_VIEWS=early TOP_THREADS=7 THREADS=8``). In the next session,
on the same machine and build folder, T23 was detail-routed, finished on the partition's final
views and signed off at both levels (below, Detailed route and sign-off).

Cause and fix
-------------

The other domain's reset copy reached the crossings' running logic through a combinational
OR, so an asynchronous assertion could reach two flops of one crossing at different edges.
The reset skew run (doc/verification.rst, Reset skew) shows it on 0f080bb: with the reset branch
of ``transfer_valid`` 100 ps late, a ring reset 50 ps before the capture edge starts a tile with
the previous transfer's ``START``::

   error at core cycle 433261: reset_skew attempt 12 of 36: ... 50 ps before core edge 12 after
   the write: load request of kind 0 at core cycle 433156, STATUS 0121, expected 0102

0b56531 resets each side of both crossings from a register of its own clock (the interface
specification, section Resets). On 0b56531 the skewed and the plain runs pass 36 of 36, the
twelve bench runs pass with unchanged figures, sign-off's lock, design, bench, coverage and
mutants pass (28 of 30, 19 of 20, survivors 19, 23 and 96), and the four-state check passes at
both levels. The crossings check of the top passes on T23's final layout (below).

The partition
-------------

Every stage repeated P8's figures (8_fix -3.9 / -15.8 ps, hold 0.0; 25,311 cells), and the
final abstract equals the clock-stage abstract. Stage times on eight threads: route 49.0,
ECO 57.0, closing rounds 57.6 and 54.2, threshold swaps 5.7, final 1.8, views 7.0 minutes. A
whole sign-off run of the partition on the new RTL (below) passes with the same figures.

T23
---

=====================  ==================================  =======
stage                  setup / TNS (ps), hold (ps)         time
=====================  ==================================  =======
synthesis              39,103 cells                        --
placement              0.0 / 0.0; 42,819 cells             20 min
clock stage            -32.0 / -935.1, -11.4               72.7 min
global route           -34.9 / -2,095.5, -12.8; 1 gcell    14.3 min
=====================  ==================================  =======

The one gcell over is on the north edge of ``u_bank1`` (x = 255.2 um). The worst setup paths at
global route::

   u_gather_scatter.slot_clear -> u_prefetch.head_word[10]      -34.9 ps  (SS)
   u_gather_scatter.slot_valid[1] -> u_prefetch.reserved[3]     -28.4 ps
   u_partial.g_bank[0].match[0] -> u_bank0                      -26.6 ps
   u_core_reset.reset_out_n -> sequencer_rst                    -18.5 ps

The worst path runs seventeen gates through the prefetch window's select, and a buffer with a
fan-out of 68 drives 64 ps of wire to the next one (198.7 ps of slew). T22 read -17.3 ps on the
same logic, so its placement moved with the new flops. The worst hold paths are the partial
port's inputs into the match registers (``arr_part_index[0]`` -12.8 ps). The reset crossing's
new registers are not among the misses.

Detailed route and sign-off
---------------------------

All figures here are from this session's runs on 34c525f and 3efb807, whose changes are to the
top's closing stage and the sign-off configuration only.

==========================  ===========================================================  =========
stage                       result                                                       time
==========================  ===========================================================  =========
detailed route              ``make top-route``, fourteen threads: 0 violations after      81.1 min
                            seven passes
final (P8's final views)    -41.0 / -851.1 ps, hold -14.1 / -168.4 ps; 48,987 cells,      8.1 min
                            3.9% SLVT
==========================  ===========================================================  =========

The route's stamp was removed once by a ``make top-close`` with other thread counts, which
started the route again; that run was stopped within a minute, before it wrote anything, and
the stamp was written again by ``flow/stage.py``'s own digest of the unchanged inputs.

The partition's whole sign-off run (``signoff run signoff/gs_bank.toml -j 7 --record``, 23 min)
gives ``SIGNOFF PASS gs_bank``: 28 checks, setup +4.9 ps, hold +0.1 ps, and every recorded
figure the same as before, so runs/signoff.csv's partition rows are unchanged. Its bench ran
the whole engine on 0b56531's RTL.

The top's whole sign-off run (``signoff run signoff/gs_engine.toml -j 8 --record``, 73 min, DRC
the longest) ran beside the partition's and ends ``SIGNOFF FAIL``: 21 checks pass (LVS,
equivalence, gate-level simulation, bench, coverage, mutants and the timing constraints
among them); crossings, routing, IR drop, DRC and clocks fail; slack, electrical and levels
stay open.

==========  ===============================================================================
check       T23
==========  ===============================================================================
slack       setup -41.0 ps at SS, from ``u_partial.g_bank[0].match[1]`` through the partial
            data select (a buffer with a fan-out of 51 and a 200 ps edge, then an OA222)
            into ``u_bank0/sc_b_data[10]``; 80 of 19,072 endpoints, 0.77 ns in all. Hold
            -17.6 / -19.0 / -21.6 ps at SS / TT / FF, ``arr_part_index[10]`` into the match
            registers, 70 endpoints at FF. T19 read -53.1 ps and -59.9 ps.
electrical  78 pins over at SS, 49 at TT, 91 at FF: the partition inputs over the views'
            0.15 ns limit (worst ``u_bank3/sc_a_data[240]`` 0.198 ns), and at FF
            ``_58651_/A1`` at 0.356 ns
clocks      passes: port registers within 35.2 ps of the mean at SS (limit 44.45 ps), clock
            edge 45.1 ps at TT; only T19's pending row failed
routing     passes: no open, short or rule violation; only T19's pending row failed
drc         248 markers of M6.W.2 (vertical M6 over 640 nm: the 1.65 um tall M6 landings of
            the partitions' via stacks under the 1.7 um M8 straps) and 82 of M9.W.5 (the
            4.4 um M9 straps over the 2 um maximum), on 250 of 1,250 windows. Both come from
            T20b's grid; no top before T23 was signed off on it.
crossings   4 of 6: synthesis merges ``ring_handshake_echo`` with the configuration sender's
            PAUSE state flop, ``u_config_crossing.send_state[0]``, whose D input is the same
            ``ring_handshake_rst``; the entry named the RTL register, which the netlist does
            not hold. With the entry naming the merged flop (3efb807), ``--only
            crossings,levels`` passes crossings 6 of 6.
ir, levels  the partition's run was being written while the top's began, so levels found no
            passing partition run, and power counted each partition at its Liberty power only
            (45.12 mW in all; the drop read 0.53% and 0.72%). Run again alone afterwards:
            levels passes, and ``--only power,ir`` counts each ``gs_bank`` at the 67.32 mW of
            its own run, 314.4 mW in all, with a drop of 1.94% (VDD, at ``u_bank2``) and
            1.65% (VSS, at ``u_bank1``) against 2%.
==========  ===============================================================================

runs/signoff.csv holds the whole run's top figures, except ``power_mw``: a run of the power
check alone with ``--record`` afterwards wrote 314.4 mW (T19's run had 316.8 mW).

The project's own checks on T23 with P8:

* ``make flat-timing``: func SS setup -18.3 ps (``u_hash_table.u_lane1.active_key`` into the
  hash table's memory), hold -22.6 ps; func FF setup +107.7 ps, hold -33.4 ps and -4,505.5 ps
  in all (the partial port's inputs into the match registers), -0.4 ps across the partition
  edges; shift hold -19.1 ps at SS. Flat setup reads 22.7 ps better than the level run, whose
  partition view is timed at a 150 ps input edge with derates (1e9ea65), and flat hold at FF
  11.8 ps worse.
* ``make targets``: every partition target passes. The top passes channels, SLVT (3.9%),
  scan chains (973 flops at most), port skew alone (35.2 ps at SS, 19.0 ps at FF) and IR
  (1.74% and 1.58% with its own bump array; the sums with the partition's 2.40% and 2.01%
  against 3%). Port skew across both levels fails: 96.3 ps at SS (``u_bank2``, 90 ends, the
  drain buffer's clock-gate copies) and 49.9 ps at FF.
* ``make budgets-check``: 128 of 3,860 partition ports break their budget at SS and 135 at FF
  (T19 with P6: 317 and 321). Late at SS: ``scan_in`` up to -133.0 ps, ``dr_valid`` up to
  -102.9 ps, ``sc_b_data`` -59.3 ps, ``sc_a_data`` -35.0 ps; early: ``dr_data``, ``sc_credit``
  and ``ga_data`` up to -26.5 ps at SS and -31.0 ps at FF against their 8 ps minimum.
* ``make scan-shift-final``: every chain shifts in both final netlists (8 chains of at most
  605 flops in the partition, 40 in the engine, the longest 973 flops; 13.5 min).
* ``make top-picture``: ``runs/gs_engine_t23_route.png``.

The closing round
-----------------

``make top-close`` had never run on a top. A trial of its first part on a copy of T23's global
route stopped at the first clock edit (ODB-0370 on ``clkbuf_3_4_0_clktap2_net_regs``): the
top's tree stage holds the clock cells as well as the clock nets. 34c525f frees them in a
session of its own (``flow/close_top_free.tcl``) ahead of the round. On T23's detailed route the
round then read -41.0 ps setup and -20.6 ps hold on its extraction, delayed one early leaf,
sized three drivers of slow nets, and repaired to 0.0 ps setup and -27.2 ps hold before its
route (261 cells new or changed, 492 nets). It then routed every net again on seven threads
beside the sign-off runs, to 0 router violations (143.2 min for the whole stage). On its new
extraction it reads -49.3 / -304.6 ps setup (``arr_part_mask[2]`` into the match registers;
T23's final read -41.0 / -735.5 ps on the same extraction method), hold -20.6 / -135.7 ps,
36 pins over the edge limits (97 before), port registers within 36.0 ps of the mean at SS,
and 49,230 cells. As in P8's rounds, routing every net again moved the slack that the repair
had met, so the round is not a closing step for the top as it stands. 8_close was not taken to
a final layout or signed off.

