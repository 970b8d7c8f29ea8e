# Gather-scatter engine

`gs_engine` is the sparse-convolution gather-scatter engine of a lidar NPU cluster, built in
ASAP7 for 1.125 GHz. For each lidar tile it builds the rulebook of a 3x3x3 submanifold
convolution in a hash table, streams the input-output pairs to the systolic array as tiles of
input rows, and adds the partial rows that come back into INT32 accumulators, which the L2 DMA
then drains. The top holds the hash table, the rulebook builder, the issue logic with its
crossbars and the tile assembler, and five SRAM macros. Four instances of the hardened
partition `gs_bank` (`u_bank0` to `u_bank3`) each hold one feature bank with its
write-combining buffer, scatter-add and nine SRAM macros, 41 macros in all.

![Routed top of run T24: the hash table and rulebook memories on the west, the four partitions in a row as outlines, the top's own cells (green) and signal wires by layer in the north and south bands](runs/gs_engine_t24_route.png)

![Routed partition of run P5: accumulator columns west and east, the input-row memory below the north edge](runs/gs_bank_route.png)

The partition `gs_bank` **is signed off**; the top `gs_engine`, and with it the engine, **is
not**. The partition's run P8 (`runs/p8_closing.rst`) takes its ECO round through three closing
rounds on the routed database, the last of which swaps the threshold voltage of 27 cells and
keeps every wire. Built again by `make` from the committed files, every stage with its earlier
figures, its whole sign-off run on the present RTL gives `SIGNOFF PASS gs_bank` (28 checks,
setup +4.9 ps, hold +0.1 ps, port skew 43.5 ps, IR drop 0.66%; `runs/t23_reset_crossing.rst`).
The top's run T24, on the RTL of 0b56531 (each side of both crossings reset from a register
of its own clock), is built by `make` with the flow's defaults from an empty build folder: it is
placed, given its tree and detail-routed on P8's clock-stage views on seven threads, as T23 was,
and finished on P8's final views and GDS (`runs/t24_clean_build.rst`). Its whole sign-off run
passes 26 checks, clocks, IR drop (1.94% and 1.65% against 2%), LVS and gate-level simulation
among them, and fails only on its pending rows: slack (setup -52.6 ps, hold -21.8 ps at FF: the
partial port's match registers into the partitions, and its inputs into them), electrical
(partition inputs over the views' 0.15 ns edge, and top cells over 0.32 ns) and DRC (the top
grid's M6 landings and M9 straps over the kit's maximum widths). Flat timing across both levels
on T24 with P8 reads -34.3 ps setup at SS and -37.1 ps hold at FF. The top's closing round
(`make top-close`) ran once, on T23, and left setup at -49.3 ps after its route.
The RTL is frozen (below), and `signoff/pending` lists what is open.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, workload tile | at least 2.5 pairs a cycle | 2.836 | testbench `+test=workload` and sign-off bench check, commit 0b56531 (both levels' whole runs on T24 and P8) |
| tile request to tile | at most 11 cycles | 6 | `+test=latency`, same run |
| partial to accumulator write | at most 9 cycles | 7 (6 for a lone partial) | `+test=latency`, same run |
| coverage | 90% of lines and branches | 100% and 99.0% (partition), 99.3% and 97.8% (top) | sign-off coverage check, commit 0b56531 (whole runs on P8 and T24) |
| mutants | 85% of 30 and 70% of 20 | 27/30 and 18/20 (partition), 28/30 and 19/20 (top) | sign-off mutants check, commit 0b56531 (whole runs on P8 and T24) |
| partition cells | about 21,000 (42,000 planned in sign-off) | 20,771 after synthesis, 22,481 placed, 25,311 after the closing rounds | runs P4, P8 (sign-off, 3ab424c) |
| top cells, own logic | about 18,000 in the statement, 39,000 in the corrected plan (doc/spec.rst, Cells); 36,000 in sign-off | 39,103 after synthesis, 42,819 placed, 49,218 routed (T24); 34,675 in sign-off's size check, buffers and ties aside | run T24 |
| core clock, setup at SS | 889 ps, WNS not negative | partition +4.9 ps (P8 sign-off on 0b56531); top -52.6 ps (the match registers through the partial data select into `u_bank0`, 333 endpoints); flat -34.3 ps (the same registers into `u_bank0`'s write buffer) | sign-off slack check on P8 and T24 (extracted); `make flat-timing` on both |
| hold at FF | not negative | partition +1.4 ps at FF and +0.1 ps at SS (P8 sign-off); top -21.8 ps at FF, -17.7 ps at SS (`arr_part_index` into the match registers, 93 endpoints at FF); flat -37.1 ps at FF (-1.2 ps across the partition edges) | sign-off slack check on P8 and T24; `make flat-timing` |
| partition utilization | 54% | 53.7% at the floorplan, 59.1% routed | runs P6 and P8 (sign-off) |
| channels between partitions | at most 12 um | 10.368 um | run T3 |
| outline | 2:1, fixed at RTL freeze | die 492.48 x 246.24 um (121,268 um2), partitions 86.832 x 141.48 um | runs P3, T3 floorplans |
| SLVT share | at most 28% per level | 12.7% (partition, P8), 4.0% (top, T24) | `make targets` on P8 and T24 |
| skew at port registers | within 5% of the period of the mean | partition: 43.5 ps from the mean at SS in sign-off (limit 44.45 ps), 39.1 ps against the budget's reference in `make bank-targets`; top: 36.6 ps from the mean at SS and clock edge 55.0 ps at TT against 60 ps (sign-off's clocks check passes on T24); across both levels in the four contexts 98.6 ps at SS and 52.3 ps at FF (`make port-skew-levels`, fails) | sign-off clocks check on P8 and T24; `make targets` on T24 with P8 |
| routing | no overflow, no DRC | partition: 0 router violations, sign-off's routing, DRC and LVS checks pass (P8); top: one gcell over at global route, 0 router violations after the detailed route, sign-off's routing and LVS checks pass, DRC fails (328 markers of two maximum-width rules in the top's grid) | sign-off runs on P8 and T24 |
| scan chains | eight a level, at most 1,200 flops | 8 x 604-605 (partition), 8 x at most 973 flops (top, T23), one lockup latch; the shift check passes on all 8 and 40 chains in both final netlists of P8 and T23 | `make targets`, `make scan-shift-final` on P8 and T23 |
| static IR drop, DRC, LVS | 3% per rail shared 1.0/2.0%; no violation | partition: sign-off's IR (0.66%), DRC and LVS checks pass on P8, and the project's script reads 0.66% and 0.43% against its 1.0%; top: sign-off's IR check reads 1.94% (VDD) and 1.65% (VSS) against 2% with each partition at its own run's 67.32 mW, the project's script 1.74% and 1.58%, and the sums 2.40% and 2.01% against 3%; sign-off's DRC finds M6.W.2 (248) and M9.W.5 (80) on 250 of 1,250 windows; LVS passes | sign-off runs on P8 and T24; `make targets` on T24 with P8 |

Figures that rest on the macros' typical-only timing views are estimates. The runs are
described in `runs/`, and `runs/clock_tree.rst` gives the clock tree and hold work.

The main open faults:

- Top, slack: the partial port binds on both sides of its match registers. Setup -52.6 ps from
  the match registers through the partial data select into `u_bank0` (333 endpoints); hold
  -21.8 ps at FF from `arr_part_index` into those registers (T24 sign-off,
  `runs/t24_clean_build.rst`; T23 read -41.0 ps and -21.6 ps). The top's closing round
  (`make top-close`) on T23 repaired setup to 0.0 ps ahead of its route, but after routing every
  net again it read -49.3 ps (-304.6 ps in all, against -735.5 ps before) and hold -20.6 ps; it
  was not taken to a final layout.
- Top, electrical: 14 pins at SS (20 at FF) over their edge limit: partition inputs over the
  partition views' 0.15 ns, and top cells over 0.32 ns; nothing repairs after the detailed
  route.
- Top, DRC: the grid's M9 straps (4.4 um) break the kit's 2 um maximum width, and the partitions'
  via stacks, which fill the 1.7 um M8 straps, leave M6 landings taller than its 640 nm
  maximum. Mending them changes the grid and so the top's run from its power grid stage.
- Across the levels: port registers stand up to 98.6 ps from the budgets' reference registers
  at SS (`make port-skew-levels`), and 200 of 3,860 partition ports break their budget at SS in
  T24's contexts (`make budgets-check`).

The design assertions of both levels start only once their unit's reset copy has been sampled
high at two edges in a row, and stay off while it is high or unknown, so they no longer fire from
random starts (doc/verification.rst, Design assertions).

Weaknesses found and not yet mended:

- The partition's hold at SS passes by 0.1 ps (`sc_a_data[194]`), and flat timing has read
  hold inside a partition 4 to 6 ps worse than the partition's own run.
- The partition's closing rounds route every net again; only the last, threshold-swap round
  keeps the wires. The stage hashes of the earlier rounds were written by hand once in P8's
  series (runs/p8_closing.rst); the clean build on a new machine ran those rounds again and
  repeated their figures (runs/t21_insert_slice.rst).
- The project's own IR sum uses a 10 x 5 bump array of its own, not sign-off's bump points.
- The top's closing round (`make top-close`) routes every net again, which moved T23's repaired
  setup from 0.0 ps to -49.3 ps; a round that keeps the wires, as the partition's last, has not
  been written for the top.
- The top's layout does not repeat across builds. T24 was built from the same RTL, scripts
  and constraints as T23, on a partition built again to P8's figures, and its placement agrees, but from its clock stage on
  its figures differ (final setup -52.6 ps against -41.0 ps, clock edge at TT 55.0 ps against
  45.1 ps); the cause is not known. The partition repeats its recorded figures. A clock item that passes by a
  few picoseconds on one build can therefore fail on another (`runs/t24_clean_build.rst`).
- A top built on the partition's final views with eight threads (the flow's defaults before
  de1692f) failed sign-off's clock edge (89.7 ps at TT against 60 ps) and port skew (49.7 ps at
  SS against 44.45 ps), as reported against 2ee1855. That build was not made here, its clock
  misses were not traced, and nothing in the flow repairs a clock edge on the top after its
  tree stage except the closing round.
- `make -j` can run the top's detailed route (about 31 GB) beside the partition's closing
  rounds; on 48 GB this ran out of memory once (T24). A serial `make signoff` does not.
- The top's sign-off reads the partition's run under `build/signoff/gs_bank`: started while that
  run was being written, its levels and power checks found no partition run and counted the
  partitions at their Liberty power only (T23; both run again alone afterwards).
- The floorplan check reads the placement, before the top's own scan pins move beside their
  chains, so it does not check their final places.
- The top's mutants check leaves three survivors that no port can tell apart (mutants 19, 23
  and 96 on 0b56531, doc/verification.rst, Mutants); for 19 this rests on reasoning across the
  two clocks, not on a proof.
- The reset skew run skews only the reset branch of `transfer_valid` in the configuration
  crossing; the other crossing flops and the status crossing are not skewed by any run.

## RTL freeze

The RTL is frozen from commit 5838bd5 (RTL last changed in 549997d, testbench in 5838bd5), with
coverage in CI. The outline is fixed with it: the partition is 86.832 x 141.48 um at 54%
utilization and the die 492.48 x 246.24 um (runs P3 and T3). A later RTL change needs a reason
from a report, a review or a failing test. These are the changes since the freeze:

| commit | change | reason |
|---|---|---|
| 0fc2a16 | the drain buffer writes every arriving row, so its entries' clock gates no longer wait for `dma_dr_ready` | T12 sign-off: setup -121.6 ps from `dma_dr_ready` to those gates' enables |
| 0fc2a16 | `scan_mode` bypasses the reset synchronizers | T12 sign-off: structure fails on `scan_mode`, read by no logic |
| 088349a | the partial port's row registers load through an enable multiplexer, not a clock gate | T12 sign-off: setup -38.5 ps at `arr_part_data`, whose registers behind the gate took up to two hold cells an input |
| bc9ba93 | `arr_tile_ready` selects each tile port register bit's next value, formed for both values of the ready, in place of a shared load enable | T18 global route: setup -99.4 ps from `arr_tile_ready` through three gates into the enable's buffer tree (310 endpoints, -27.4 ns TNS) |
| bfd0a65 | `arr_req_valid` and `arr_tile_ready` select the request ready and the reservation count last, among values formed for each of their states | T19 clock stage: setup -69.9 ps into the ready register, six gates behind `arr_tile_ready`; -49.1 ps into the reservation count |
| 7ed40b7 | `arr_tile_ready` selects the held tiles' pointers, their count and the port valid last | T19 global route: setup -45.8 ps into the count and the write pointer, with the ready inside their enables |
| 2dae806 | the DMA interface passes each coordinate word through a register slice on its way to the hash table (one cycle more per insert, same rate) | T20b global route: setup -68.9 ps from `u_dma.word_slot` through the word select and 88 ps of wire into the hash lane's `entry_q` |
| 070fdee | the partial port registers each bank's row matches, two gates behind the pins, and decodes the first and second row selects and the valids behind the register (the same outputs cycle by cycle) | T21 global route: setup -60.5 ps from `arr_part_mask` through seven gates into the select registers |
| 0b56531 | each side of both crossings sees its handshake reset at an edge of its own clock: the core reset's ring copy passes two `clk_ring` flops, the core side is reset by a registered copy of the ring side's handshake reset through two `clk_core` flops, the held banks are not reset, and after a core reset the core takes no configuration transfer until the ring side's reset has risen and fallen | the reset skew run (doc/verification.rst, Reset skew) on 0f080bb: a ring reset 50 ps before the capture edge, with the capture flag's reset branch 100 ps late, starts a tile with the previous transfer's `START` (a kind-0 load request, STATUS 0x0121) |

The testbench, coverage and mutants pass after each (sign-off `--only lock,design,bench,coverage,mutants`).

## Running it

The tools are the installed ones: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the machine's sign-off command `signoff`, which the project needs and
does not contain. `make model` needs Rumur (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, model tests, testbench and mutants at both levels, the reset skew run, the partition flow through placement with the floorplan check, and the early sign-off runs |
| `make bench` | all twelve testbench runs in Verilator |
| `make skew` | the reset skew run on the configuration crossing, skewed and as written (doc/verification.rst, Reset skew) |
| `make model` | the two Murphi protocol models and their planted faults |
| `make model-test` | the reference model's unit tests and the generated test cases |
| `make bank-final`, `make top-final` | the flow of each level to its GDS (doc/floorplan.rst; eight threads for the partition and seven for the top by default, the top on the partition's clock-stage views) |
| `make signoff` | both levels from a clean checkout, both sign-off runs and the project's own checks |
| `make flat-timing`, `make targets` | flat timing across both levels, and the targets that sign-off does not measure (with `make port-skew-levels`, the port registers of both levels against the budgets' reference registers) |
| `make views` | the hand-off views of both levels in `build/views` (doc/integration.rst) |
| `make budgets-check`, `make bus-plan` | the partition budgets in the top's four placed contexts, and the bus plan's tables from the routed top (doc/budgets.rst, doc/bus_plan.rst) |
| `make bank-close`, `make bank-fix`, `make bank-vt`, `make top-close` | the closing rounds on the routed databases (the partition's end in `8_vt`, its default; `TOP_ROUTED_STAGE=8_close` takes the top's) |
| `make top-picture` | the picture of the routed top with its own cells and wires |
| `scripts/fourstate.sh` | the four-state reset check in Icarus |
| `make scan-shift`, `make scan-shift-final` | the scan shift simulation (`scripts/scan_shift.sh`) through every chain of both levels, on the stitched and on the final netlists |
| `signoff run signoff/gs_bank.toml` | sign-off of the partition (then `signoff/gs_engine.toml`) |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before
you run the flow, because its databases are large.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers and package, `bank/` the partition, `top/` the top, `macros/` simulation models of the kit's memories |
| `tb/` | the engine testbench, the four-state check and the scan shift bench |
| `model/` | the reference model and the rate estimate |
| `formal/` | the Murphi models |
| `tests/cases/` | the lidar-like workload and directed tiles, with their generator |
| `flow/`, `constraints/` | the Yosys and OpenROAD flow and the SDC files by mode |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, interface, verification plan, floorplan, constraints and design review |
| `runs/` | run records and layout pictures |
