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

Note that the interface specification asks for the six core ports to be 0 while the core reset
is asserted. Every port register has a synchronous reset behind ``reset_sync``, so a port is 0 from
the first rising ``clk_core`` edge after ``rst_core_n`` falls, and before that edge it keeps its
previous value, which is unknown after power-up. The check starts at that edge. The same holds for
``ring_out_valid`` and ``clk_ring``. The interface specification gives no reset value for the
partition ports, and the check holds ``sc_credit``, ``ga_data_valid`` and ``dr_valid`` to the same
rule as the top's ports.

Icarus prints "sorry: constant selects in always_* processes are not fully supported" 29 times,
for 19 lines of ``always_comb`` blocks in six files of rtl/top/. Such a block wakes on every bit
of the vector it selects from, which changes no result. The script counts these lines and fails
on any other "sorry" or error.

Results
~~~~~~~

To see the check fail, copy rtl/ to build/fourstate/bad_bank/rtl, delete ``dr_valid <= 1'b0;``
from the reset branch in bank/bank_drain.sv, and run
``FOURSTATE_RTL=build/fourstate/bad_bank/rtl scripts/fourstate.sh``. The last row of the table
deletes ``held_count <= '0;`` from the reset branch in top/tile_assembler.sv in the same way.

=======================================  ======  =======  ===================================================
run                                      result  checks   first failure or figures
=======================================  ======  =======  ===================================================
``gs_bank``                              pass    10,376   1,460 partials, 32 rows gathered and drained
``gs_engine``                            pass    421,001  last drain beat at core cycle 34,272,
                                                          ``STATUS`` 0x0102 (done)
``gs_bank``, ``dr_valid`` without reset  fail    10,376   cycle 2, the first edge with ``rst_n`` low:
                                                          ``dr_valid`` is x in reset
``gs_engine``, same RTL                  fail    497,651  core cycle 115, the first edge after the
                                                          partitions leave reset: ``dma_dr_valid`` unknown
``gs_engine``, no ``held_count`` reset   fail    497,601  core cycle 115: ``arr_tile_valid`` unknown, and the
                                                          design assertions at tile_assembler.sv lines 208
                                                          and 209 fire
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
