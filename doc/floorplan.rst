Floorplan and flow
==================

The engine is built in two levels. The feature bank ``gs_bank`` is placed once as a hardened
partition, and the top ``gs_engine`` places four copies of it in a row beside its own logic and
macros. Both levels are built by the project's own Yosys and OpenROAD scripts in ``flow/``, one
script for each stage, and every stage writes a database that the next one reads.

Running the flow
----------------

You run the flow with make from the project's root, and each target first runs the stages it
needs. Both levels go through the same stages, named ``bank-STAGE`` for the partition and
``top-STAGE`` for the top, and each stage reads the output of the stage before it. The outputs
are in ``build/gs_bank`` and ``build/gs_engine``, the logs in ``build/LEVEL/logs`` and the
reports in ``build/LEVEL/reports``.

================  ======================================  ==========================================
stage             output                                  what the stage does
================  ======================================  ==========================================
``synth``         ``1_synth.v``                           Yosys synthesis, with the cell count line
``floorplan``     ``2_floorplan.odb``                     outline, macros, taps and pins
``scan-replace``  ``2_1_scan.odb``                        swaps every flop for its scan twin
                                                          (``reports/scan_replace.txt``)
``pdn``           ``3_pdn.odb``                           power grid
``global``        ``4_global.odb``                        global placement
``scan-stitch``   ``4_1_scan.odb``, ``4_1_scan.v``        stitches the chains along the global
                                                          placement (``reports/scan_chains.txt``)
``place``         ``4_place.odb``                         port buffers, repair and legalization at
                                                          the slow corner
``cts``           ``5_cts.odb``                           builds the clock tree on LVT buffers, then
                                                          repairs setup, and hold at the fast corner
``grt``           ``6_grt.odb``                           global route with the kit's derate, then
                                                          repair on the routed parasitics and a
                                                          second route from the start
``route``         ``7_route.odb``                         fills the rows, routes in detail and
                                                          repairs antennas; the top's script
                                                          (``route_top.tcl``) stops after twelve
                                                          passes and one antenna round
``eco``           ``8_eco.odb``                           repairs slew, setup and hold on the
                                                          extracted route and routes every signal
                                                          net again on the kept guides (partition)
``close``         ``8_close.odb``                         targeted edits for the last port-skew,
                                                          clock-edge and slack misses, then the
                                                          same route (partition, taken only with
                                                          ``BANK_ROUTED_STAGE=8_close``)
``final``         ``final.odb``, ``final.v``,             extracts the parasitics, times the design
                  ``final.def``, ``final.gds``,           on them, writes the netlist, DEF and SDC,
                  ``final.spef``, ``final.sdc``           and streams out the GDS through KLayout
                                                          (``scripts/def2gds.py``)
``abstract``      ``views/LEVEL.lef``,                    abstract and timing views from the final
                  ``views/LEVEL_SS.lib``, ``_FF.lib``,    layout and its extracted parasitics
                  ``_TT.lib``
``early-views``   ``views_5_cts/``                        the partition's views from ``5_cts.odb``
                                                          with estimated parasitics (partition
                                                          only)
================  ======================================  ==========================================

The top is floorplanned, placed, given its clock tree and routed with the partition's early
views (``TOP_BANK_VIEWS=early``, the default), so that it can be built while the partition is
routed, or with its final views (``TOP_BANK_VIEWS=final``). Its ``close`` and ``final`` stages always read the partition's final views (and ``final`` its GDS), and ``top-abstract`` writes the top's views with the
partition's Liberty view of the same corner. Each Liberty view is written in an OpenROAD session
of its own with one corner loaded, from the constraints without port drivers. The views are
written after the scan stitch, because the top needs the arcs from ``clk_core`` to the
partition's ``scan_out`` pins, and without them the top's ``scan_out[39:8]`` would be
unconstrained.

The top's global route runs without repair (``GRT_REPAIR=0`` in ``flow/flow.mk``), because the
misses that the top has after its clock tree (hold at the array inputs and the clock insertion)
are not ones that repair can reach (see the run record Clock trees, hold and global route, section
Top clock tree).

These targets are not stages of one level:

=====================  =========================================================================
target                 what it does
=====================  =========================================================================
``top-bumps``          regenerates ``signoff/gs_engine.bumps.toml``, the bump feed points of the
                       top's IR-drop check, from the top's grid in ``3_pdn.odb`` with
                       ``scripts/bump_sources.tcl``
``handoff``            copies the GDS, LEF, Liberty views for SS, FF and TT, netlist, SPEF and
                       SDC of each level into ``build/handoff/LEVEL``
``bank-check``         the floorplan and settings check on the placed partition (see Checks)
``top-check``          the same check on the placed top
``flow-ci``            the partition through placement, then ``bank-check``
``scan-shift``         the scan shift simulation of both levels (see the scan document)
``signoff-bank``       the partition's final layout and views, then its sign-off run into
                       ``build/signoff/gs_bank``
``signoff-top``        the top's final layout, then its sign-off run into
                       ``build/signoff/gs_engine``
``flat-timing``        flat timing of the partition and the top at SS and FF in the ``func`` and
                       ``shift`` modes, from the netlists and parasitics of the sign-off runs,
                       into ``build/flat_timing``
``bank-targets``       the targets that sign-off does not measure, from the partition's
                       ``final.odb`` and ``final.spef``, into its ``reports/targets.txt``
``top-targets``        the same for the top, with the partition's power taken from the report
                       of ``bank-targets`` for the top's IR drop
``targets``            ``bank-targets``, then ``top-targets`` even when the partition fails
``fourstate``          the four-state reset check (``scripts/fourstate.sh``)
``signoff``            rebuilds both levels, then runs ``signoff-bank``, ``signoff-top``,
                       ``flat-timing``, ``targets``, ``scan-shift`` and ``fourstate``
=====================  =========================================================================

``make signoff`` goes on after a failed step, so that every result is written, and fails at the
end if any step failed. ``top-bumps`` is not a stage and runs every time you call it.

A stage reruns only when the content of one of its inputs changed: its script, the common
settings, the RTL, the SDC files, the output of the stage before, or a parameter. The runner
``flow/stage.py`` hashes them and keeps the hash beside the stage's output, because the file
dates of a fresh checkout mean nothing. A stage whose inputs are unchanged prints its summary
lines again and stops. The top's stages from the floorplan to the route take the partition's
early views as inputs, so a changed partition clock tree reruns the top from its floorplan.

``THREADS`` sets ``set_thread_count`` in every OpenROAD stage and is one of the parameters of
those stages, so a run with another thread count reruns them. The default is 8, the count
that the figures in this document were made with; keep it, so that every stage repeats
exactly. The top's stages take ``TOP_THREADS`` instead, seven by default, so that they run
beside the partition's eight; its detailed route takes ``TOP_ROUTE_THREADS`` (14) and its
closing round ``TOP_CLOSE_THREADS`` (7). The recorded top, T24, was built by these defaults, on
the early views, and T23 with the same settings. The top's stages give another layout on
other thread counts or on the final views, which sign-off's record of the top does not
describe, and even with the same settings the top's figures moved between T23 and T24 (the run
record T24). ``BANK_JSON`` and ``TOP_JSON`` name the design files whose ``files`` list is
synthesized. ``BANK_DIR`` and ``TOP_DIR`` move the build, and ``BANK_FUNC_SDC`` replaces the
partition's functional SDC, which is how you try a changed constraint without touching the
committed one.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` and the cells and macros as black boxes from their
slow-corner (SS) Liberty. The models in ``rtl/macros`` are never synthesized. Flops map to the
LVT library only, and logic maps to LVT and SLVT. Adders use a Kogge-Stone carry network and
ABC maps for delay at the core period. The following cells are never used, because they have no
scan twin, are latches, or are too weak for the routing: ``DFFHQx4``, ``DFFLQx4``,
``DFFASRHQNx1``, ``DHLx*``, ``DLLx*``, ``SDF*``, ``ICG*``, ``*xp*`` and ``*x1p*``. The
asynchronous ``DFFASRHQNx1`` is mapped inside ``reset_sync`` alone, and synthesis stops if any
other module holds a flop with an asynchronous reset.

Flops keep the names of their registers (``splitnets`` and ``rename -wire`` before flop mapping),
so that equivalence proofs can match them. The summary line has the counts that the targets
need. ``logic_cells`` leaves out buffers and ties, as sign-off counts it.

::

   SYNTH gs_bank cells=20871 logic_cells=19043 buffers=1826 ties=2 flops=4716 slvt=3277 slvt_pct=15.7 macros=9

Partition
---------

Outline
~~~~~~~

The partition's height is set by its accumulator columns: four ``fakeregfile_128x64`` of
33.6 um make 134.4 um, and a strip of at least 5 um above them holds the north port registers.
Rounded up to 2.16 um (8 rows and 45 M4 tracks), the core is 140.4 um tall. Two rows of margin
north and south keep the edge rails inside the die, so the die is 141.48 um tall.

The width brings the cells, taps and macros to 54% of the core, which is how sign-off measures
utilization (cells, taps and macros over the core). Every flop is replaced by its scan twin right
after the floorplan, and the scan flop is 1.35 um wide against 1.08 um, so the floorplan counts
each flop at its scan twin's area. The taps are estimated as two endcaps a row and one tap every
50 um of row, because the taps alternate between rows. The floorplan stage prints these figures
(``make bank-floorplan``):

==================================  ==================
item                                value
==================================  ==================
standard cells, synthesized         3,169 um\ :sup:`2`
with 4,716 flops at scan width      3,513 um\ :sup:`2`
taps, estimated (placed)            57 (51) um\ :sup:`2`
macros (8 + 1)                      2,949 um\ :sup:`2`
core at 54%                         12,072 um\ :sup:`2`
width, 12,072 / 140.4               85.98 um
width on the 0.432 um step          86.400 um
utilization with the placed taps    53.7%
==================================  ==================

::

   FLOW gs_bank cells 3169 um2 as synthesized, 3513 um2 with 4716 flops at scan width
   FLOW gs_bank outline 86.400 x 140.400 um, standard cells 3513 um2, taps 57 um2 (estimate), macros 2949 um2, utilization 53.7%
   FLOW gs_bank utilization 53.7% with 1742 taps (51 um2) and scan flops

The 0.432 um step is a whole number of sites (0.054 um) and of M3 and M5 tracks, so that the
partition's pins stay on the top's tracks.

Macros
~~~~~~

The macros are found by their cell names, and the accumulators are sorted by instance name, so
that ``pair[m].u_lower`` and ``pair[m].u_upper`` make channel-pair slice m.

=====================  =============  ===========  ===============================================
macro                  place          orientation  reason
=====================  =============  ===========  ===============================================
``pair[m].u_lower``    west edge,     MY           pins face east, toward slice m
                       row m
``pair[m].u_upper``    east edge,     R0           pins face west, toward slice m
                       row m
``u_rows``             north edge,    R0           pins face the gather pins on its west side
                       centred
=====================  =============  ===========  ===============================================

Slice 0 is at the south edge, and each slice's scatter-add logic is placed between its two
macros by its connections. The columns stand flush with the core's west and east edges and with
its south edge, so that no short row lies beside a macro. Every macro origin is on the M4 pitch
(0.048 um), which puts its M4 pins on tracks.

Rows are cut 2 um beside each macro and 1 um above and below it. The 2 um keep-out on the pin
edge leaves room for pin access. ``TAPCELL_ASAP7_75t_L`` taps stand every 25 um in each row,
inside the kit's 30 um rule. The tap is the LVT copy of the kit's tap cell, since the flow reads
no RVT library, and it is the same layout.

Pins
~~~~

Pins are placed on M3 and M5 on the north and south edges and on M4 on the west edge, at least
two tracks apart.

=======  ===========================================  ======  ================================
edge     pins                                         count   range
=======  ===========================================  ======  ================================
north    ``sc_a_*``, ``sc_b_*``, ``sc_credit``        532     the whole edge beside ``u_rows``
north    ``ga_*``                                     74      a 12 um span west of ``u_rows``
south    ``ld_*``, ``dr_*``, ``ctl_*``,               344     between the two columns
         ``clk_core``, ``rst_n``, ``scan_en``
west     ``scan_in``, ``scan_out``                    16      above the west column
=======  ===========================================  ======  ================================

The 606 north pins need 58 um of edge at two M5 tracks each, most of the 68 um left
beside ``u_rows``. M3 doubles the slots, so that the pins can be spread.

Power grid
~~~~~~~~~~

``VDD`` and ``VSS`` follow the rows on M1 and M2 (0.018 um wide). M5 straps of 0.12 um, one pair
every 4.32 um, run over the whole partition, macros included, and are the partition's supply
pins. They cross the macros' M4 supply pins, and the macro grid places the M4 to M5 vias. The
flow checks each net with ``check_power_grid`` and stops if any instance has a supply pin that is
not on its net.

Top
---

Die
~~~

The partition row starts at x = 100 um, past the west column, and about 30 um above the south
edge (30.24 um, on the 2.16 um step). The south band was 19.44 um deep in run T2, where all four
drain buses met the drain buffer under ``u_bank1`` and the global route overflowed by 43 in one
window at that edge. The partitions stand 97.2 um apart, their 86.832 um width and 10 um rounded
up to the 0.432 um step, so the plain channels are 10.368 um wide. With 10 um of margin on the
east, the die is 2:1 (``make top-floorplan``, run T3):

=========================================  ===============
item                                       value
=========================================  ===============
partition at 54%, scan flops               86.832 x 141.48 um
row width, 3 x 97.2 + 86.832               378.432 um
die width, 100 + 378.432 + 10, rounded up  492.48 um
to 4.32 um
die height, half the width                 246.24 um
die area                                   121,268 um\ :sup:`2`
south band under the row                   30.24 um
north band over the row                    74.52 um
=========================================  ===============

The top's own cells, with every flop at its scan twin's area, take 5,602 um\ :sup:`2`, which is
9.0% of the core left beside its macros and the partitions.

The flow stops if the height cannot hold the row, the band below it and the 65 um north band, or
if a channel is wider than 12 um.

Macros and regions
~~~~~~~~~~~~~~~~~~

The hash macro ``fakeram7_2048x39`` stands on the west edge, its top at the core's top, mirrored
so that its pins face east. The rulebook builder then has 20 um, and the four
``fakeram_256x128`` stand in two stacks of two: the first (R0) faces the builder and the second
(MY) faces east, toward the issue logic west of the row. The ring node takes the south-west
corner below the hash macro. Rows are cut around the macros and the partitions as in the
partition.

Array pins are spread over the north edge above the row, DMA pins over the south edge above the
row, and the ring, clock, reset and scan pins over the west edge. The top places its pins on M7
on the north and south edges and on M6 on the west edge. As in the partition, the pins are
placed twice (``flow/pins_top.tcl``): first from the partitions and macros alone, then, after a
placement that ignores them, again on the same edges over the cells that they connect to, and
the cells are unplaced before the power grid. Placed once (run T8), ``arr_req_valid`` stood
200 um east of its port register; placed twice (run T9), the length of the I/O nets by half
perimeter fell from 352,118 um to 155,329 um.

Power grid
~~~~~~~~~~

The top has M1 and M2 rails and M5 straps of 0.12 um every 4.32 um in its own areas, and an M8
and M9 mesh over the whole die. The M8 straps are 1.7 um wide with one pair every 5.4 um. The M9
straps are 4.4 um wide with one pair every 10.8 um, and they are the top's supply pins. Straps
of a rail pair stand 1 um apart, the kit's spacing for wires of 1 um and wider, and M8 may be
at most 2 um wide. The top's own M5 straps reach M8 through via stacks of three rows of cuts.
Over each partition, the stacks from the partition's M5 straps through M6 and M7 fill the whole
width of the M8 strap. The via arrays from V5 to V7 use a cut pitch of 0.08 um and those on V8 one of 0.114 um,
because the default arrays break the deck's cut spacing there.

The grid is sized for the drop at the partitions, where each partition's current enters the top
through its M5 supply pins. With stacks of three rows everywhere and 1.6 um M9 straps, the top
of run T19 dropped 3.00% (``VDD``) and 3.36% (``VSS``) in sign-off against its 2.0%, and the
stacks and M9 carried half of it. With the full stacks and M9 straps of 3.2 um, the first grid
of run T20b dropped 1.64% and 1.99% at the same partition power, an estimate without the top's
own cells (run record Static IR drop at both levels, section Grid of run T20b), so ``VSS`` kept
only 0.01% of margin, and the M9 straps were widened to 4.4 um. The top's own stacks stay at three rows, because full stacks land M6 under
every M8 strap and block about 60% of the M6 tracks. That cost the top 876 overflows on M6 over
the rulebook memories in run T3, while over the partitions its wires use 0.6% of the M6 tracks
(T19).

Routing layers
~~~~~~~~~~~~~~

The partition routes signals on M2 to M5 and its clock on M4 and M5. The top routes signals on
M2 to M7, over the partitions on M6 and M7, and keeps M8 and M9 for power. The partition's
abstract blocks M1 to M5 over its whole area.

Placement
---------

Placement is timing driven at the slow corner with the functional SDC, and runs as two stages of
``flow/place.tcl`` (``PLACE_STEP=global`` and ``PLACE_STEP=legal``) with the scan stitch between
them. Global placement targets a density of 0.62 and writes ``4_global.odb``. The stitch orders
the chains along that placement. The second stage reads ``4_1_scan.odb``, the ports get
buffers, ``repair_design`` fixes slew, capacitance and fanout, and ``repair_timing`` repairs
setup. Cells are legalized, setup is repaired once more and
cells are legalized again. The repair uses the moves ``vt_swap,sizeup,swap,buffer,clone,split``
and leaves out buffer removal, so that every port keeps the buffer that sign-off expects at it.
Parasitics are estimated again after every step that adds buffers, because ``repair_timing``
found nothing to change on nets without them.

Global route
------------

Global route uses the kit's 25% derate on every routing layer and leaves out nets with more
than 1,000 pins, which are the clock nets until the tree is built. It runs five rounds of
congestion repair and keeps the result with its overflow. With 30 rounds the top had not
finished after 45 minutes, while five took about 8 minutes.

The router's congestion report (``reports/6_grt_congestion.rpt``) lists every gcell with
overflow, and the flow prints their sum. At the top, total overflow can hide one dense window
over a partition edge, so the flow also reports windows 10 um wide and 5 um deep along each
partition's north and south edges in ``reports/6_grt_windows.txt``. Each edge is split into
equal windows of at most 10 um (nine windows of 8.976 um on an 80.784 um edge). The report has
these columns:

===================  ==================================================================
column               meaning
===================  ==================================================================
``nets``             nets whose guides cross the edge on a vertical layer, or have a
                     guide in the window on a horizontal layer
``tracks``           the layer's tracks in the window after the 25% derate
``usage_pct``        nets over tracks
``router_overflow``  the sum of the router's overflow over the window's gcells
===================  ==================================================================

The summary names the window with the highest crossing usage on a vertical layer and the one
with the highest router overflow. On horizontal layers a guide in the window is not always a
track used, so their counts are an upper bound.

Measured figures
----------------

These figures come from ``make flow-ci THREADS=8`` (the partition through placement and
``bank-check``), then ``make top-place THREADS=8`` and ``make top-check``, on the RTL of this
checkout with scan inserted at both levels. Timing is at the slow corner with ideal clocks, and it
rests on the typical-only macro views and, at the top, on the partition's timing model, so every
slack here is an estimate.

==================================  ===================  ===================
figure                              ``gs_bank``          ``gs_engine``
==================================  ===================  ===================
cells after synthesis               20,871               36,281
logic cells (no buffers or ties)    19,043               32,391
flops                               4,716                7,729
scan flops                          4,716                7,721
SLVT share after synthesis          15.7%                10.3%
core                                86.4 x 140.4 um      488.16 x 243.0 um
utilization at the floorplan        53.7%
utilization, placed                 55.8%
cells after placement               23,430               40,341
SLVT share after placement          11.4%                2.7%
WNS / TNS after global placement    -111.4 / -27,255 ps  -103.1 / -12,608 ps
WNS / TNS after stitching           -117.5 / -30,400 ps  -286.6 / -14,071 ps
WNS / TNS after placement           -5.5 / -308 ps       -20.1 / -4,053 ps
scan chains (flops)                 8 (589 or 590)       8 (965 or 966)
==================================  ===================  ===================

Before scan was part of the flow, the same netlists placed at -8.6 / -552 ps (partition, 56.3%
on an outline 80.784 um wide) and -20.6 / -3,546 ps (top). The scan flops are slower, so global
placement starts further behind, and repair closes most of it. At the top, the worst paths after
stitching end at ``scan_out[2]`` and ``scan_out[0]`` (-286.6 ps), because the last flop of a
chain can lie far from the west edge and drives the port over an unbuffered wire until the port
buffers and ``repair_design`` are added.

The partition's worst path after placement runs from ``u_wcb.stage_base_a[6]`` to
``u_wcb.entry[7].data[31]`` (-5.5 ps). At the top, the worst paths run from ``arr_tile_ready``
into the ``arr_tile_data`` registers (-20.1 ps).

Global route was not run again with scan. Its figures from the last run without scan (total
router overflow 765 in the partition and 1,573 at the top) are out of date, and you get new ones
with ``make bank-grt top-grt``.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed level to the floorplan and scan targets and to
the flow's settings. You run it with ``make bank-check`` or ``make top-check``. Each item prints
PASS or FAIL, and the run fails on any FAIL that is not listed in ``signoff/pending`` under the
key ``floorplan_LEVEL_ITEM``.

=====================  ======================================================================
item                   passes when
=====================  ======================================================================
settings               the outline's utilization target is 54% and taps stand at most 30 um
                       apart
utilization            the partition's cells, taps and macros take 53% to 60% of its core
keepouts               no cell lies within 2 um beside or 1 um above or below a macro
pin_sides              every port is on the edge given under Pins
macro_orientation      each kit macro's pin edge faces at least 2 um of free core
channels               the top has four partitions and every channel is over 0 and at most
                       12 um wide
routing_layers         signal settings, pins and route guides reach M5 at most in the
                       partition and M7 at the top, and supplies M5 and M9
chains                 eight chains of the level's own flops, none over 1,200, and every
                       scan flop on one of them
=====================  ======================================================================

The chains are traced back from each ``scan_out``: through the driver of every net, through
buffers, inverters and lockup latches, and from each scan flop on through its ``SI`` pin, until a
``scan_in`` is reached. Repair buffers a flop's output for its functional loads, and a trace
forward from ``scan_in`` can follow such a buffer and count a chain short. At the top, the
outputs driven by a partition are left out, so that only the top's own eight chains are counted.

The flow itself stops on four faults, which ``make flow-ci`` shows on every landing: an
unconstrained endpoint or any other ``check_setup`` finding, an SDC name that matches nothing,
an illegal macro (overlap, off its grid, outside the die) and a supply pin that is not on its
net or a grid that ``check_power_grid`` finds open.
