Scan
====

Both levels of the engine are full scan. Every flip-flop outside the reset synchronizers becomes
a mux-scan flop (``SDFHx1`` to ``SDFHx3``, the twins of the ``DFFHQNx1`` to ``DFFHQNx3`` that synthesis
maps to), and every clock gate is an ``ICGx1`` whose test enable ``SE`` is ``scan_en``. Each level
has eight chains of at most 1,200 flops. The partition's chains run from its own
``scan_in[7:0]`` to ``scan_out[7:0]``, which the top wires to bits ``8k+15:8k+8`` of its scan
ports for ``u_bank<k>``. The top's own chains use bits 7:0.

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 200 MHz from the tester
with the same edges. A chain changes clock only behind a lockup latch.

Chains
------

These figures come from the stitch reports of ``make flow-ci THREADS=8`` and
``make top-place THREADS=8``, which insert scan as stages of the flow. Every chain is balanced to
within one flop of the others on its level.

=============  ==========  ======  ==================================  =======  ========
level          scan flops  chains  chain lengths                       lockups  excluded
=============  ==========  ======  ==================================  =======  ========
``gs_bank``    4,716       8       589 (chains 0 to 3), 590 (4 to 7)   0        0
``gs_engine``  7,721       8       965 (chains 0 to 6), 966 (7)        1        8
=============  ==========  ======  ==================================  =======  ========

The top's chains:

======  ==============================================  ======  =========
chain   clocks                                          length  inverting
======  ==============================================  ======  =========
0 to 6  ``clk_core``                                    965     yes
7       122 on ``clk_ring``, lockup latch, 844 on       966     no
        ``clk_core``
======  ==============================================  ======  =========

Chain 7 always starts with the ``clk_ring`` flops. The ring domain holds far fewer flops than a
chain, so the chain continues on ``clk_core`` behind the lockup latch ``scan_lockup_7``. The
complete list, with each chain's first and last flop and its estimated wire, is written to
``build/LEVEL/reports/scan_chains.txt`` at every run, and the lengths above are taken from it.

Inversion
~~~~~~~~~

``SDFH`` has only an inverted output, and the chain runs from ``QN`` to the next ``SI``. Each
flop therefore inverts the bit it passes on, and a chain of an odd number of flops delivers the
complement of what you shifted in. The lockup latch does not invert. The column ``inverting`` of
the report gives the parity of each chain, and a pattern generator must apply it. The functional
path keeps its polarity, because ``SDFH`` and ``DFFHQN`` both drive ``QN`` from ``D``.

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

No scan flop of the kit has an asynchronous reset, so the six flops inside the three
``reset_sync`` wrappers of the top keep their ``DFFASRHQNx1`` and stay out of the chains:

=============================  ========================================
wrapper                        flops
=============================  ========================================
``u_core_reset``               ``first_stage``, ``reset_out_n``
``u_core_reset_ring``          ``first_stage``, ``reset_out_n``
``u_ring_reset``               ``first_stage``, ``reset_out_n``
=============================  ========================================

With ``rst_core_n`` and ``rst_ring_n`` held high, their outputs are high two edges after the
clocks start and do not disturb the shift. The partition has no flop with an asynchronous reset.

Insertion in the flow
---------------------

Scan is inserted by two OpenROAD scripts that work on the database, at both levels, as stages
of the implementation flow. The stages run in this order:

#. floorplan (``2_floorplan.odb``)
#. scan replacement (``2_1_scan.odb``)
#. power grid (``3_pdn.odb``)
#. global placement (``4_global.odb``)
#. scan stitching (``4_1_scan.odb``, ``4_1_scan.v``)
#. port buffers, repair and legalization (``4_place.odb``)

==========================  ====================  ==============================================
script                      reads                 writes
==========================  ====================  ==============================================
``flow/scan_replace.tcl``   ``2_floorplan.odb``   ``2_1_scan.odb``, ``reports/scan_replace.txt``
``flow/scan_stitch.tcl``    ``4_global.odb``      ``4_1_scan.odb``, ``4_1_scan.v``,
                                                  ``reports/scan_chains.txt``
==========================  ====================  ==============================================

The make targets in ``flow/scan.mk`` are ``bank-scan-replace``, ``bank-scan-stitch``,
``top-scan-replace``, ``top-scan-stitch`` and ``scan-shift``, and ``flow/flow.mk`` includes them,
so that ``make bank-place`` and ``make top-place`` insert scan on the way. The partition is
stitched before its views are written, because the top needs a timing arc from ``clk_core`` to
each ``scan_out`` of the partition. Without one, the top's ``scan_out[39:8]`` are unconstrained
endpoints.

Replacement
~~~~~~~~~~~

``scan_replace.tcl`` swaps each ``DFFHQNx<n>`` for ``SDFHx<n>`` of the same threshold voltage.
OpenROAD cannot swap a master for one with more pins, so the script creates the scan flop,
moves the connections over, removes the old flop and gives the new one its name. Register names
therefore stay as synthesis wrote them, which equivalence checking needs. ``SE`` goes to
``scan_en``. Until stitching, ``SI`` is tied to the flop's own ``QN``, so that placement sees no
unconstrained endpoint. The script stops on any other sequential cell, and on an asynchronous
flop outside a reset synchronizer.

The swap grows each flop from 1.08 um to 1.35 um wide, which adds 344 um\ :sup:`2` (11%) to the
partition's 3,169 um\ :sup:`2` of cells. The floorplan therefore counts every flop at its scan
twin's area, so that the partition stays at 54% utilization (see Floorplan and flow, section
Outline). Before that, a trial placement with scan on the outline sized without it came to 60%.

Stitching
~~~~~~~~~

``scan_stitch.tcl`` runs on the globally placed database, so that the chains follow the
placement. It finds the clock of every scan flop by tracing ``CLK`` back through clock gates and
buffers to a clock port, and checks that every ``SE`` reaches ``scan_en``. Then:

#. The flops of each clock are ordered along a Hilbert curve over the core, which starts in the
   south-west corner. Neighbours on the curve are neighbours on the die, so no chain wire is
   long.
#. The ``clk_core`` flops are cut into equal runs along the curve, one for each chain. A
   ``clk_ring`` chain that is shorter than the others takes the missing flops from the end of
   the ``clk_core`` curve nearer its last flop, behind a lockup latch.
#. The runs are matched to the chains by height, so that the southernmost run gets the
   southernmost ``scan_in`` pin.
#. Each synchronizer's second stage is moved right behind its first stage (flops named
   ``*first_stage*``), so that a first stage feeds its second stage and nothing else and no
   chain ends on it. The report lists the four pairs of the top.
#. ``SI`` of each flop is connected to the previous ``QN``, the first flop to ``scan_in``, and
   the last flop to the buffer that drives ``scan_out``. A tie cell left without a load is
   removed.
#. Every chain is traced back from its pins, and the script stops unless each chain has exactly
   its planned flops and every scan flop is on a chain.

The script stops if a chain would exceed 1,200 flops, if a clock has no planned chain, or if a
synchronizer's first stage does not feed exactly one flop.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one clock to another, the stitch inserts a ``DLLx1_ASAP7_75t_L``
named ``scan_lockup_<chain>``. Its ``D`` is the last flop of the first clock and its ``CLK`` is
that flop's clock. The latch is open while that clock is low, so it holds the bit through the
rising edge and the flop on the next clock takes the previous bit whatever the skew between the
two trees. The latch adds no shift cycle. The top has one, in chain 7.

Shift check
-----------

``scripts/scan_shift.sh`` shifts a pattern through every chain of both levels in Icarus, on the
stitched netlists that the stitch wrote from the database. You run it from the project's root:

.. code-block:: sh

   make scan-shift
   scripts/scan_shift.sh gs_bank      # one level
   BANK_DIR=build/try/gs_bank TOP_DIR=build/try/gs_engine scripts/scan_shift.sh   # another build

The cells are simulated with the kit's own Verilog models, read at run time from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit ships RVT models only, so the script maps
the LVT and SLVT cell names of a copy of the netlist onto them, since the flavours share their
function. The macros use the project's models in ``rtl/macros``. The top is simulated with its
four partitions, so the top's run covers all 40 chains and the wiring of the partitions' scan
pins.

The kit's models switch in zero time, and a flop behind a clock gate sees its edge a few delta
cycles after its neighbour on the ungated clock. Without a delay it would take the neighbour's
new bit, and chains appeared shorter by up to 17 flops. ``tb/scan/scan_flops.v`` therefore wraps
the kit's ``SDFH`` models with a clock-to-output delay of 20 ps.

The testbench holds ``scan_en`` and ``scan_mode`` at 1 and the resets inactive, and runs both
clocks at 200 MHz. It drives a different random sequence into each chain for the longest chain
plus 128 cycles, and checks every output bit after exactly the chain's length, with the chain's
inversion applied. A chain passes when at least 64 bits were checked and none was wrong. On a
failure the testbench searches for the input and the length that the output does follow, and
prints them. The script exits with status 1 if a chain fails, and also if a tool, a netlist, a
chain report or a cell model is missing, or if the simulation stops or runs over 30 minutes.

Results
~~~~~~~

The check was run on the chains of the tables above, with the netlists that the flow's stitch
stages wrote. The partition's run is ``scripts/scan_shift.sh gs_bank``. The top's run,
``scripts/scan_shift.sh gs_engine``, simulates the top with its four partitions:

=============  ======  ============  ==========================  ================
level          chains  shift cycles  result                      run time
=============  ======  ============  ==========================  ================
``gs_bank``    8       718           every chain passes          1.4 min
``gs_engine``  40      1,094         every chain passes          12.8 min
=============  ======  ============  ==========================  ================

::

   SCAN chain 7 PASS: 966 flops, not inverting, 129 bits checked, first known output after 966 edges
   SCAN SHIFT PASS: 40 chains

Each output carried its first known bit after exactly as many edges as its chain has flops, and
every later bit matched. Shift timing has not been run yet. Each ``QN`` drives the next ``SI``
directly, so the flow's hold repair in the ``shift`` mode will add buffers on many of these
connections.

To see the check fail, two scan inputs were swapped in a scratch copy of the partition's
netlist, ``SI`` of the 101st flop of chain 2 with ``SI`` of the 301st flop of chain 5. The run
reported::

   SCAN chain 2 FAIL: 130 of 130 bits wrong for 589 flops, inverting
   SCAN chain 2: scan_out follows no scan_in within 654 flops
   SCAN chain 5 FAIL: 69 of 129 bits wrong for 590 flops, not inverting
   SCAN chain 5: scan_out follows scan_in of chain 2 through 390 flops, not inverting
   SCAN SHIFT FAIL: 2 of 8 chains

and the script exited with status 1. Chain 5 now holds the first 100 flops of chain 2 and the
last 290 of chain 5. Chain 2 became 789 flops long, beyond the window of the search.

Sign-off configuration
----------------------

The RTL already has the scan ports, with ``scan_out`` tied low and ``scan_in`` unread, and the
chains are added in the layout. Each level's configuration therefore lists them as inserted, so
that equivalence compares the functional mode and gate-level simulation holds the scan enable
low:

.. code-block:: toml

   # signoff/gs_bank.toml
   [[inserted]]
   hold = { scan_en = 0 }
   ports = ["scan_in*", "scan_out*"]
   stage = "layout"
   reason = "scan flops are swapped in after the floorplan and stitched after global placement"

   # signoff/gs_engine.toml
   [[inserted]]
   hold = { scan_en = 0, scan_mode = 0 }
   ports = ["scan_in*", "scan_out*"]
   stage = "layout"
   reason = "scan flops are swapped in after the floorplan and stitched after global placement"

   [[allow]]
   what = "latch"
   names = ["scan_lockup_*"]
   reason = "lockup latch where scan chain 7 passes from clk_ring to clk_core"

In ``shift`` the two clocks are in phase, and the only path between them is chain 7 through its
lockup latch. If the crossings check reports it, the top needs an entry for the shift mode alone:

.. code-block:: toml

   [[crossing]]
   scheme = "other"
   modes = ["shift"]
   from = ["scan_lockup_7"]
   reason = "scan chain 7 passes from clk_ring to clk_core through a lockup latch, both clocks from the tester"

Sign-off does not trace the chains, so the shift check above stands for them.
