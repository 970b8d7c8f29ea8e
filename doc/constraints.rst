Constraints
===========

The engine is timed in two modes, functional (``func``) and scan shift (``shift``), at each of
its two levels. Each level has one SDC file for each mode, which creates the clocks and sets the
mode, and one file of derates and port delays that both modes read. The partition keeps its port
budgets in a file of their own, so that they can be replaced in one place.

====================================  =======================================================
file                                  contents
====================================  =======================================================
``constraints/gs_engine.func.sdc``    top clocks, functional case analysis, crossing and reset
                                      exceptions
``constraints/gs_engine.shift.sdc``   top tester clocks, shift case analysis
``constraints/gs_engine.ports.sdc``   top derates, drivers, loads and port delays
``constraints/gs_bank.func.sdc``      partition clock, functional case analysis
``constraints/gs_bank.shift.sdc``     partition tester clock, shift case analysis
``constraints/gs_bank.ports.sdc``     partition derates, drivers, loads and port delays
``constraints/gs_bank.budgets.sdc``   partition port budgets and port groups
====================================  =======================================================

The files are read from the project's root, because they source each other by relative path.
Times are in ps and loads in fF, which are the units of the ASAP7 Liberty files. Each mode
file first sources ``/opt/signoff/sdc.tcl``, for the port budget commands described below.

Clocks and modes
----------------

================  =========  ==================================  ===========
clock             port       ``func``                            ``shift``
================  =========  ==================================  ===========
``clk_core``      top and    889 ps                              5000 ps
                  partition
``clk_ring``      top        4000 ps, asynchronous to clk_core   5000 ps
================  =========  ==================================  ===========

Both modes have 25 ps of setup and 8 ps of hold uncertainty on every clock. In ``func``,
``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and in ``shift`` both are held at 1.
The partition has no ``scan_mode`` port, so it sets only ``scan_en``.

In ``shift`` both clocks come from the tester with the same edges, so they are timed as one
domain. A chain that changes clock behind a lockup latch is then timed like any other chain
link. The one exception in that mode removes the hold check from ``clk_ring`` to the ``D`` pins
of ``clk_core`` registers. With ``scan_en`` high every scan flop loads its scan
input, so the crossings' functional paths capture nothing in shift. The ring clock's tree is
about 400 ps shorter than the core clock's, and run T12 read -412.9 ps of hold on those paths.
The chain's own crossing enters a scan input behind its lockup latch and keeps its check.
Capture across the two clocks is not timed in either mode, so the tester must pulse them apart
in a capture cycle.

Note that OpenSTA passes no clock through an ``ICGx1_ASAP7_75t_L`` whose ``SE`` pin is held at 1.
The registers behind clock gates are therefore untimed when you load a ``shift`` SDC into
OpenROAD. The flow places and repairs in ``func`` only, and sign-off times both modes.

On-chip variation
-----------------

Every cell and net delay is derated by 5% (0.95 early, 1.05 late). The kit macros have only a
typical Liberty view, so their cell arcs are derated by 10% (0.90 early, 1.10 late) by
``set_timing_derate`` on their library cells. Figures that rest on these macro views are
estimates.

Top ports
---------

Every external input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. The
port delays count from the mean clock arrival at the registers. You get this by the words that
``at_mean_arrival`` returns, which are ``-clock`` alone before the clock tree is built and add a
``-reference_pin`` after it. The SDC must therefore be read again after clock tree synthesis,
once ``clock_tree_built`` is set to 1. The outside delay is the ``-max`` value, and every ``-min``
value is 0.

==================  ==========  ===========  =================================
ports               clock       outside      left inside the engine
==================  ==========  ===========  =================================
``arr_*``           clk_core    578 ps       889 - 578 - 25 = 286 ps
``dma_*``           clk_core    355 ps       889 - 355 - 25 = 509 ps
``ring_*``          clk_ring    2000 ps      4000 - 2000 - 25 = 1975 ps
``scan_in``         clk_core    40% of the   ``func`` 508 ps, ``shift`` 2975 ps
                                period
``scan_out``        clk_core    ``func``     ``func`` 775 ps, ``shift`` 2975 ps
                                10%,
                                ``shift``
                                40%
``rst_core_n``,     clk_core,   0 ps         bounded by an exception
``rst_ring_n``      clk_ring
``scan_en``,        clk_core    0 ps         held by case analysis
``scan_mode``
==================  ==========  ===========  =================================

The scan ports get 40% of the mode's core period (356 ps in ``func``, 2000 ps in ``shift``), so
that the last flop of a chain can drive its pin through a buffer at either period. The scan
outputs are read only while shifting, so in ``func`` only 10% of the period is left outside,
which keeps them within a cycle. With 40% in ``func``, run T12 missed setup by 137.8 ps at 17
``scan_out`` pins, whose chains end in ``u_bank2`` and ``u_bank3``, more than 200 um from the
west edge. Sign-off does not accept an output budget of 0.

Partition budgets
-----------------

Every partition port is registered at its pin inside ``gs_bank``, so the partition needs only a
pin buffer and a short wire on each side of its port registers. The budget is therefore the
part of the period that lies outside the partition. The values are derived from the four placed
contexts of the top and are the same for the four instances (see the document Partition port
budgets). You change them only in ``constraints/gs_bank.budgets.sdc``, and the matching
``[[timing.port]]`` entries of ``signoff/gs_bank.toml`` carry the same figures in ns.

===========================  =========  =======  ===============================
ports                        edge       outside  inside (period - outside - 25)
===========================  =========  =======  ===============================
``sc_a_*``, ``sc_b_*``,      north      680 ps   184 ps
``ga_valid``, ``ga_row``
``sc_credit``,               north      640 ps   224 ps
``ga_data_valid``,
``ga_data``
``ld_*``, ``dr_req``,        south      670 ps   194 ps
``dr_row``, ``ctl_clear``,
``scan_en``
``dr_valid``, ``dr_data``,   south      590 ps   274 ps
``ctl_idle``
``rst_n``                    south      600 ps   264 ps
``scan_in``, ``scan_out``    west       40%      ``func`` 508 ps, ``shift`` 2975 ps
===========================  =========  =======  ===============================

The core reset reaches only the partition's own reset registers, one for each unit, which then
drive the synchronous resets and the clock gates' enables inside the partition. Its inside share
is therefore a buffer and a wire, and the top keeps 600 ps for its register next to each
partition and the wire.

The partition's timing views for the top are written from these constraints without the port
drivers. ``write_timing_model`` would otherwise count the driving cell into every arc of the
model (about 25 ps). The ports SDC skips ``set_driving_cell`` when the Tcl variable
``timing_model_views`` is 1, and the flow sets it only for the views.

Exceptions
----------

Every exception is in the top's ``func`` file, with its reason in a comment right above it.
There are no clock groups and no false paths that remove a setup check.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - exception
     - reason
   * - ``set_max_delay 889 -ignore_clock_latency`` from ``clk_ring`` to ``clk_core``
     - Configuration crosses as a held register bank behind a request toggle with a two-flop
       synchronizer. One core period lets a held word settle before its toggle leaves the
       synchronizer.
   * - ``set_false_path -hold`` from ``clk_ring`` to ``clk_core``
     - The two clocks are asynchronous, so no hold relation exists between them.
   * - ``set_max_delay 889 -ignore_clock_latency`` from ``clk_core`` to ``clk_ring``
     - Status and the acknowledge toggle return the same way and get the same bound.
   * - ``set_false_path -hold`` from ``clk_core`` to ``clk_ring``
     - As above.
   * - ``set_max_delay 889 -ignore_clock_latency`` from ``rst_core_n`` and ``rst_ring_n``
       (``func``)
     - Each reset input reaches only reset synchronizers, one in each domain, which take its
       release on two edges of their own clock. One core period bounds the wire.
   * - ``set_max_delay 5000 -ignore_clock_latency`` from ``rst_core_n`` and ``rst_ring_n``
       (``shift``)
     - With ``scan_mode`` high the synchronizers are bypassed and the pins reach the reset
       registers of every unit. The tester drives them on its own 5 ns cycle and holds them
       inactive through the shift, so one tester period bounds the wire.
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_ring_n``
     - An asynchronous input has no hold relation to either clock.

Checking the constraints
------------------------

The flow reads every SDC with each OpenSTA warning turned into an error, so a ``get_ports`` or
``get_lib_cells`` that matches nothing stops the run. Before placement the flow runs
``check_setup`` and stops on any unconstrained endpoint, unclocked register, missing port delay,
combinational loop or generated clock fault. The report is
``build/LEVEL/reports/4_place_check_setup.txt``.

Once a level is placed, you can hold its SDC files to the specification's limits in every mode
and corner with the sign-off command's early run:

.. code-block:: sh

   signoff run signoff/gs_bank.toml --early build/gs_bank/4_place.odb

On the placed partition this run passes the lock, the taps, the exceptions and the constrained
items. Its ``sdc`` item fails until the partition's configuration gives each port group above a
``[[timing.port]]`` entry with its budget, driver and load. The top's early run on its
synthesized netlist passes the exceptions and constrained items, and its ``sdc`` item waits in
the same way for entries for the scan, clock and reset ports and for the ``shift`` mode.
