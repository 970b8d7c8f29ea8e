# Gather-scatter engine

`gs_engine` is the sparse-convolution gather-scatter engine of a lidar NPU cluster, built in
ASAP7 for 1.125 GHz. For each lidar tile it builds the rulebook of a 3x3x3 submanifold
convolution in a hash table, streams the input-output pairs to the systolic array as tiles of
input rows, and adds the partial rows that come back into INT32 accumulators, which the L2 DMA
then drains. The top holds the hash table, the rulebook builder, the issue logic with its
crossbars and the tile assembler, and five SRAM macros. Four instances of the hardened
partition `gs_bank` (`u_bank0` to `u_bank3`) each hold one feature bank with its
write-combining buffer, scatter-add and nine SRAM macros, 41 macros in all.

![Placed top: hash and rulebook macros on the west, the four partitions in a row, the top's logic in the north band](runs/gs_engine_place.png)

The engine is **not signed off**. Both levels are placed with their scan chains on their
designed floorplans, and the top has been routed globally. Clock trees, detailed routing, GDS
and the full sign-off runs are the next work, and `signoff/pending` lists what is open.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, workload tile | at least 2.5 pairs a cycle | 2.838 | testbench `+test=workload`, sign-off bench check, commit a8b363b |
| tile request to tile | at most 11 cycles | 6 | `+test=latency`, same run |
| partial to accumulator write | at most 9 cycles | 7 (6 for a lone partial) | `+test=latency`, same run |
| partition cells | about 21,000 (42,000 planned in sign-off) | 20,871 after synthesis, 23,430 placed | flow run P2, commit d71f218 |
| top cells, own logic | about 18,000 (36,000 planned in sign-off) | 36,281 after synthesis, 40,341 placed | flow run T2, commit d71f218 |
| `WCB_ENTRIES` | 4 to 16, nearest 21,000 cells | 8 (20,976 cells; 15,931 at 4, 31,211 at 16) | partition synthesis at three sizes, doc/model.rst |
| core clock, setup at SS | 889 ps, WNS not negative | placement: -5.5 ps (partition), -20.1 ps (top) | runs P2, T2 (ideal clocks, estimates) |
| partition utilization | 54% | 53.7% at the floorplan, 55.8% placed, with scan flops | run P2 |
| channels between partitions | at most 12 um | 10.368 um | run T2 |
| outline | 2:1 | 488.16 x 244.08 um die, partitions 86.4 x 141.48 um | run T2 |
| SLVT share | at most 28% per level | 11.4% (partition), 2.7% (top), placed | runs P2, T2 |
| top routing | no overflow | global route: 1,237 overflow, worst window 43 at the `u_bank1` south edge; WNS -88.6 ps | run T2 global route |
| scan chains | eight a level, at most 1,200 flops | 8 x 589-590 (partition), 8 x 965-966 (top), one lockup latch; shift check passes on all 8 and 40 chains | runs P2, T2, `scripts/scan_shift.sh` |
| static IR drop, hold at FF, DRC, LVS | 3% per rail shared 1.0/2.0%; no violation | not run yet | |

Figures that rest on the macros' typical-only timing views are estimates. The runs are
described in `runs/`.

## Running it

The tools are the installed ones: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the machine's sign-off command `signoff`, which the project needs and
does not contain. `make model` needs Rumur (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, model tests, testbench and mutants at both levels, the partition flow through placement with the floorplan check, and the early sign-off runs |
| `make bench` | all twelve testbench runs in Verilator |
| `make model` | the two Murphi protocol models and their planted faults |
| `make model-test` | the reference model's unit tests and the generated test cases |
| `make bank-place`, `make top-grt` | the flow of each level (doc/floorplan.rst) |
| `scripts/fourstate.sh` | the four-state reset check in Icarus |
| `scripts/scan_shift.sh` | the scan shift simulation through every chain |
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
