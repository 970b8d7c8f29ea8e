The top built by the flow's defaults (T24)
==========================================

T23 was placed, given its tree and routed on the partition's clock-stage views, with the top's
stages on seven threads (``TOP_BANK_VIEWS=early TOP_THREADS=7``). Those were not the flow's
defaults: until de1692f, ``make`` placed the top on the partition's final views with the top's
stages on the partition's eight threads. A clean checkout's ``make signoff`` therefore built
another top than the one that runs/signoff.csv and signoff/pending describe. A sign-off run of
such a build on 2ee1855, reported against the project, read -78.3 ps of setup and -47.1 ps of
hold, a clock edge of 89.7 ps at TT (``u_hash_table.u_lane0.hit_pair[3]``, 40 of 7,786 clock
pins over 60 ps) and port skew of 49.7 ps at SS (28 of 1,983 port registers over 44.45 ps).
That build was not made here; its figures are as reported.

de1692f makes the early views and seven threads the defaults. T24 is the top built by those
defaults from an empty build folder, on a new machine, on the RTL of 0b56531 (the same RTL,
scripts and constraints as T23), with the partition P8 built again beside it. All figures below
are from this session's runs.

How it was built
----------------

``make -j3 top-final`` with no variable set, so THREADS 8, TOP_THREADS 7, TOP_ROUTE_THREADS
14 and TOP_BANK_VIEWS early. The top's detailed route, running beside the partition's second
closing round, was stopped by the kernel's out-of-memory killer 33 minutes in (31.6 GB
resident). It was started again alone by ``make top-route``, with the partition's last stages
(threshold swaps, final, views) beside it in a make whose processes the kernel was told to kill
first; it then peaked at about 31 GB and finished. A serial ``make signoff`` runs the stages one
at a time and does not meet this.

The partition
-------------

The partition's stages gave P8's recorded figures wherever the records hold them: 25,311 cells
after the closing rounds, 8_fix -3.9 / -15.8 ps with hold 0.0, port registers at SS worst
+43.5 ps. Its whole sign-off run (``signoff run signoff/gs_bank.toml -j 4``, beside the top's
detailed route) gives ``SIGNOFF PASS gs_bank``: 29 checks passed, the
record check among them with every figure within its bound.

T24 against T23
---------------

The top's scripts, constraints and RTL are T23's, but its figures are not:

=====================  ====================================  ====================================
stage                  T24 (setup / TNS in ps, hold in ps)   T23
=====================  ====================================  ====================================
synthesis              39,103 cells                          39,103 cells
placement              0.0 / 0.0; 42,819 cells               0.0 / 0.0; 42,819 cells
clock stage            -34.1 / -860.6, -11.5                 -32.0 / -935.1, -11.4
global route           -31.7 / -384.7, -13.0; 1 gcell over   -34.9 / -2,095.5, -12.8; 1 gcell
                       (north edge of ``u_bank1``)           over (the same place)
detailed route         0 violations, 42.8 min                0 violations, 81.1 min
final (P8's views)     -52.6 / -3,817.4, -15.5; 49,218       -41.0 / -851.1, -14.1; 48,987 cells
                       cells, 4.0% SLVT                      3.9% SLVT
=====================  ====================================  ====================================

The partition, built by the same runner, repeats its recorded figures; the top does not, from its clock
stage on. The cause was not found. Placement agrees in its cell count and slack, and the
flow's scripts, constraints and RTL are T23's; the partition's clock-stage views come from a
partition build that gave P8's figures, but they were not compared file by file with T23's,
which are gone with that machine.
The top's layout is therefore not repeatable across machines, and its slack moves by about
12 ps between builds; this is listed in the README.

Sign-off
--------

``signoff run signoff/gs_engine.toml -j 8 --record`` on T24, after the partition's run had
ended:

* Passed: lock, size, placement, design, structure, crossings, grid, equiv, bench, coverage,
  parasitics, corners, macros, LVS, power, IR, exceptions, clocks (16 of 16), constrained,
  sdc, gatesim, routing, rtl and mutants (survivors 19, 23 and 96, as on T23).
* Clocks pass on T24: port skew 36.6 ps at SS against 44.45 ps (``u_gather_scatter.taken_seen``),
  and a clock edge of 55.0 ps at TT against 60 ps (``u_prefetch.g_word[0].data[20]``; 45.1 ps on
  T23). The two clock items that the report against 2ee1855 failed pass here, the edge by 5 ps.
* IR drop 1.94% (VDD) and 1.65% (VSS) against 2%, power 314.4 mW, as on T23; coverage 99.3% of
  lines and 97.8% of branches; mutants 28 of 30 and 19 of 20.
* Open (signoff/pending): slack, setup -52.6 ps at SS (333 endpoints, 2.76 ns in all; the
  partial port's match registers through the partial data select into ``u_bank0``) and hold
  -21.8 ps at FF (``arr_part_index`` into the match registers, 93 endpoints); electrical,
  14 pins at SS, 6 at TT and 20 at FF; DRC, 248 markers of M6.W.2 and 80 of M9.W.5 on 250 of 1,250 windows (T23: 248
  and 82), from the top's grid as on T23.
* ``--record`` wrote T24's figures into runs/signoff.csv in place of T23's.

The verdict: ``SIGNOFF OPEN gs_engine (not signed off): 26 passed; open: drc, slack,
electrical``. Every failed item is on the pending list.

The project's own checks on T24 with P8
---------------------------------------

* ``make flat-timing``: func SS setup -34.3 ps (the match registers into ``u_bank0``'s write
  buffer), hold -26.8 ps; func FF setup +107.9 ps, hold -37.1 ps (``arr_part_index[10]`` into
  the match registers), -1.2 ps across the partition edges; shift hold -23.6 ps at SS and
  -31.3 ps at FF.
* ``make targets``: every partition target passes (port skew 39.1 ps at SS, IR 0.66% and
  0.43%). The top's own port skew passes (36.6 ps at SS, 24.4 ps at FF), and so do its
  channels, SLVT share (4.0%) and scan chains (8, at most 973 flops). Port skew across the levels
  fails: 98.6 ps at SS (``u_bank2``, the drain buffer's clock-gate copies) and 52.3 ps at FF.
  The project's IR script reads 1.74% and 1.58%, and the sums 2.40% and 2.01% against 3%.
* ``make budgets-check``: 200 of 3,860 partition ports break their budget at SS and 193 at FF
  (T23: 128 and 135).

Not run on T24: ``make views``, ``make scan-shift``, ``make scan-shift-final`` and
``fourstate``, which ``make signoff`` also runs, and the top's closing round.

The picture runs/gs_engine_t24_route.png is T24's final top (``make top-picture``).
