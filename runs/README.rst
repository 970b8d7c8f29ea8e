Run records
===========

Each run that decided something has a record in this folder. The table gives the stage it
reached and its main figures. Slacks are at the SS corner with 5% OCV and 25 ps of setup
uncertainty, with ideal clocks before the clock tree, and rest on the macros' typical-only
views, so they are estimates.

=====  ========  ==========  =============  ========  =========  ====  ========  ===  ======================
run    commit    level       stage reached  WNS (ps)  TNS (ps)   hold  overflow  DRC  area
=====  ========  ==========  =============  ========  =========  ====  ========  ===  ======================
P1     b789ea2   gs_bank     placement      -8.6      -552       --    --        --   80.784 x 141.48 um,
                                                                                        53.9% at floorplan
P1     b789ea2   gs_bank     global route   -53.8     -7,766     --    765       --   56.3% placed
T1     b789ea2   gs_engine   placement      -20.6     -3,546     --    --        --   466.56 x 233.28 um
T1     b789ea2   gs_engine   global route   -108.2    -21,746    --    1,573     --   channels 10.368 um
P2     d71f218   gs_bank     placement      -5.5      -308       --    --        --   86.4 x 141.48 um,
                                                                                        53.7% at floorplan,
                                                                                        55.8% placed, scan in
T2     d71f218   gs_engine   placement      -20.1     -4,053     --    --        --   488.16 x 244.08 um,
                                                                                        scan in
T2     d71f218   gs_engine   global route   -88.6     -27,528    --    1,237     --   worst window 43,
                                                                                        u_bank1 south edge
=====  ========  ==========  =============  ========  =========  ====  ========  ===  ======================

Hold, DRC and IR drop wait for the clock tree and detailed routing, which have not run.

Records:

* ``function_and_mutants.rst``: the first testbench and mutant runs, the hash change and the
  Yosys view that disagreed with the RTL.
* ``trial_placement.rst``: runs P1 and T1.
* ``scan_in_flow.rst``: runs P2 and T2, with scan flops sized into the floorplan.

Pictures: ``gs_bank_place.png`` and ``gs_engine_place.png`` are the placed databases of runs P2
and T2, drawn by ``scripts/layout_picture.py``.
