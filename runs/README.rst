Run records
===========

Each run that decided something has a record in this folder. The table gives the stage it
reached and its main figures. Slacks are at the SS corner with 5% OCV and 25 ps of setup
uncertainty, with ideal clocks before the clock tree, and rest on the macros' typical-only
views, so they are estimates.

=====  ========  ==========  =============  ========  =========  ====  ========  =====  ======================
run    commit    level       stage reached  WNS (ps)  TNS (ps)   hold  overflow  DRC    area
=====  ========  ==========  =============  ========  =========  ====  ========  =====  ======================
P1     b789ea2   gs_bank     placement      -8.6      -552       --    --        --     80.784 x 141.48 um,
                                                                                          53.9% at floorplan
P1     b789ea2   gs_bank     global route   -53.8     -7,766     --    765       --     56.3% placed
T1     b789ea2   gs_engine   placement      -20.6     -3,546     --    --        --     466.56 x 233.28 um
T1     b789ea2   gs_engine   global route   -108.2    -21,746    --    1,573     --     channels 10.368 um
P2     d71f218   gs_bank     placement      -5.5      -308       --    --        --     86.4 x 141.48 um,
                                                                                          53.7% at floorplan,
                                                                                          55.8% placed, scan in
T2     d71f218   gs_engine   placement      -20.1     -4,053     --    --        --     488.16 x 244.08 um,
                                                                                          scan in
T2     d71f218   gs_engine   global route   -88.6     -27,528    --    1,237     --     worst window 43,
                                                                                          u_bank1 south edge
P3     1ce2b1b   gs_bank     placement      0.0       0          --    --        --     86.832 x 141.48 um
P3     1ce2b1b   gs_bank     clock tree     -11.3     -118       0.0   --        --     734 hold cells
P3     1ce2b1b   gs_bank     global route   -68.8     -826       -11   1,375     --     58.7% utilization
T3     1ce2b1b   gs_engine   placement      -157.4    -1,247     --    --        --     492.48 x 246.24 um,
                                                                                          30 um south band
T3     1ce2b1b   gs_engine   clock tree     -487.8    -104,115   0.0   --        --     3,652 hold cells
T3     1ce2b1b   gs_engine   global route   -468.6    -112,452   -84   964       --     no repair
P4     c9c7465   gs_bank     placement      0.0       0          --    --        --     pins placed again,
                                                                                          density 0.50
P4     c9c7465   gs_bank     clock tree     -7.6      -24        0.0   --        --     leaves of 20 um
P4     c9c7465   gs_bank     global route   -20.7     -490       -5.3  0         --
P4     c9c7465   gs_bank     final          -14.6     -328       -8.2  --        0      59.1% utilization,
                                                                                          extracted
P4     c9c7465   gs_bank     sign-off       -13.1     -310       -8.2  --        8,403  9 checks pass; gate-
                                                                                          level bench fails
P5     c433ed0   gs_bank     final          -29.7     -889       -8.4  2         --     equiv passes
T4     c9c7465   gs_engine   clock tree     -174.0    -33,832    -135  --        --     partition branch
T4     c9c7465   gs_engine   global route   -168.7    -64,273    -140  0         --     no repair
P5     c433ed0   gs_bank     sign-off       -29.7     -889       -8.4  --        --     17 checks pass; slack,
                                                                                          clocks, electrical open
T5     c433ed0   gs_engine   global route   -287.7    -72,100    -42   0         --     no repair; registers
                                                                                          600 to 900 ps at SS
P6a    b887284   gs_bank     ECO            -13.7     -174       0.0   --        0      first ECO round; later
                                                                                          lost its patch wires
T6     --        gs_engine   global route   -212.3    -47,328    -51   0         --     taps; registers 400
                                                                                          to 650 ps
T7     1a1fabd   gs_engine   global route   -218.5    -25,255    -94   0         --     a stopped leaf-tuning
                                                                                          try; route killed
                                                                                          (out of memory)
T8     b887284   gs_engine   clock tree     -161.8    -21,765    -61   --        --     taps and leaves;
                                                                                          registers 500 to 600
T8     b887284   gs_engine   global route   -192.9    -33,682    -50   0         --     array inputs worst;
                                                                                          not detail-routed
P6     24fa7e5   gs_bank     ECO            -13.7     -174       0.0   --        0      P6a's round saved
                                                                                          before extraction
P6     24fa7e5   gs_bank     sign-off       -12.5     -158       -0.3  --        --     23 checks pass; slack,
                                                                                          clocks, electrical open
T9     b975f8a   gs_engine   placement      -94.4     -576       --    --        --     pins placed again
                                                                                          over their cells
T9     b975f8a   gs_engine   clock tree     -156.6    -18,022    -7.7  --        --     45,654 cells
T9     b975f8a   gs_engine   global route   -126.4    -16,473    -26   0         --     array index inputs
                                                                                          worst
T9     211a556   gs_engine   detailed       --        --         --    --        26     stopped after 20
                             route                                                        passes
T10    2bb2d60   gs_engine   clock tree     -156.7    -25,409    -7.7  --        --     repair without its
                                                                                          clone move
T10    2bb2d60   gs_engine   global route   -141.3    -27,641    -37   0         --     worse than T9
T11    --        gs_engine   clock tree,    -213.2    -71,639    -315  --        --     trial: taps fixed
                             before repair                                                during the tree
T12    dc213bf   gs_engine   clock tree     -149.1    -15,650    -7.2  --        --     taps by band, no
                                                                                          copied tap
T12    dc213bf   gs_engine   global route   -148.8    -25,570    -17   0         --     scan_out, drain
                                                                                          enables worst
T12    370a1b5   gs_engine   detailed       --        --         --    --        26     twelve passes, 127.7
                             route                                                        min on 14 threads
T12    9f32f1a   gs_engine   final          -151.6    -19,111    -25   --        --     extracted; GDS;
                                                                                          46,580 cells
T12    9f32f1a   gs_engine   sign-off       -121.6    -27,760    -20   --        11     21 checks pass;
                                                                                          DRC on 250 of 1,250
                                                                                          windows
T13a   6295eab   gs_engine   clock tree     -35.0     -7,961     -2.8  --        --     trial on T12's
                                                                                          placement: memory
                                                                                          clock buffers
T13    0fc2a16   gs_engine   placement      -0.2      -0.2       --    --        --     clock stage stopped
                                                                                          (RSZ-3006)
T14    79e29d6   gs_engine   placement      0.0       0.0        --    --        --     ready pins moved
T14    79e29d6   gs_engine   clock tree     -44.7     -12,428    -25   --        --     arr_tile_ready worst
T14    79e29d6   gs_engine   global route   -103.3    -25,608    -45   0         --     not detail-routed
T15    c937b7f   gs_engine   placement      0.0       0.0        --    --        --     ready select
T15    c937b7f   gs_engine   clock tree     -48.3     -12,619    -25   --        --     tile port registers
                                                                                          79 ps early
P7a    --        gs_bank     sign-off       -10.7     --         -21   --        --     trial ECO, not
                                                                                          committed; hold
                                                                                          worse; 0 router
                                                                                          violations
T16    a74d4a8   gs_engine   placement      0.0       0.0        --    --        --     RTL of c937b7f
T16    a74d4a8   gs_engine   clock tree     -37.7     -5,378     -25   --        --     75 um trunk steps,
                                                                                          tile leaves later
T16    a74d4a8   gs_engine   global route   -80.4     -17,287    -15   0         --     arr_part_valid
                                                                                          worst
P6     1051ffb   gs_bank     ECO            -13.7     -174       0.0   --        0      built again from
                                                                                          the committed files
P6     1051ffb   gs_bank     sign-off       -12.5     -158       -0.3  --        --     24 checks pass;
                                                                                          gatesim fails
T17    1051ffb   gs_engine   placement      0.0       0.0        --    --        --     partition's clock-
                                                                                          stage views
T17    1051ffb   gs_engine   clock tree     -48.3     -12,096    -20   --        --
T17    1051ffb   gs_engine   global route   -49.9     -13,443    -57   0         --     hold repair stopped
T17    1051ffb   gs_engine   detailed       --        --         --    --        2      70.9 min on 14
                             route                                                        threads
T17    1051ffb   gs_engine   final          -18.1     -1,091     -109  --        --     extracted; GDS
T17    1051ffb   gs_engine   sign-off       -303.3    --         -79   --        0      21 checks pass;
                                                                                          shift reset path
P6     4fa5af9   gs_bank     sign-off       -12.5     -158       -0.3  --        --     23 checks pass;
                                                                                          gatesim passes
T18    c98ad2c   gs_engine   clock tree     -82.4     -24,781    -50   --        --     taps retuned on the
                                                                                          global route
T18    c98ad2c   gs_engine   global route   -99.4     -27,362    -47   1         --     not routed
T19    bc9ba93   gs_engine   placement      0.0       0.0        --    --        --     per-bit ready select,
                                                                                          P6's final views
T19    bc9ba93   gs_engine   clock tree     -69.9     -3,746     -41   --        --     49,152 cells
T19    bc9ba93   gs_engine   global route   -96.9     -1,874     -37   0         --     scan_in[36] worst
T19    bc9ba93   gs_engine   detailed       --        --         --    --        2      87.2 min on 14
                             route                                                        threads
T19    bc9ba93   gs_engine   final          -71.6     -6,726     -45   --        --     extracted; GDS
T19    bc9ba93   gs_engine   sign-off       -53.1     -2,058     -60   --        --     shift setup passes;
                                                                                          ir fails
P7     9b52754   gs_bank     closing        -6.2      -20        -7.5  --        0      trial: port skew
                             round                                                        mended, hold worse
P8     ef3cfd7   gs_bank     closing        -8.5      -52        -4.2  --        0      slow pins mended;
                             round                                                        second round stopped
T20a   3fccebf   gs_engine   placement      0.0       0.0        --    --        --     clock port in the
                                                                                          middle channel; P7's
                                                                                          views
T20a   3fccebf   gs_engine   clock tree     -60.2     -1,447     -32   --        --     insertion 548 ps
T20a   3fccebf   gs_engine   global route   -45.1     -450       -11   2         --     not routed
P8     f77420b   gs_bank     second round   -3.9      -16        0.0   --        0      sizing and swaps
                                                                                          only (8_fix)
P8     9948602   gs_bank     third round    -14.0     -23        -1.1  --        0      12 ps margin, full
                                                                                          reroute (8_fix2)
P8     3ab424c   gs_bank     threshold      0.0       0.0        0.0   --        --     27 swaps, no route
                             swaps                                                        (8_vt)
T20b   9948602   gs_engine   placement      0.0       0.0        --    --        --     P8 8_fix views; new
                                                                                          grid
T20b   9948602   gs_engine   clock tree     -61.3     -670       -17   --        --     own scan pins moved
T20b   9948602   gs_engine   global route   -68.9     -539       -15   0         --     u_dma into the hash
                                                                                          table worst
P8     90b316c   gs_bank     sign-off       +4.9      --         +0.1  --        --     built again on a new
                                                                                          machine; SIGNOFF PASS
T21    2dae806   gs_engine   clock tree     -28.4     -1,039     -36   --        --     insert slice; P8
                                                                                          clock-stage views
T21    2dae806   gs_engine   global route   -60.5     -3,214     -4.6  0         --     partial selects from
                                                                                          arr_part_mask worst
T22    070fdee   gs_engine   clock tree     -38.3     -6,127     -21   --        --     match registers;
                                                                                          dma_dr_ready worst
T22    070fdee   gs_engine   global route   -22.2     -1,490     -31   1         --     match into u_bank0
                                                                                          worst
T23    0b56531   gs_engine   clock tree     -32.0     -935       -11   --        --     reset crossings; P8
                                                                                          clock-stage views
T23    0b56531   gs_engine   global route   -34.9     -2,096     -13   1         --     prefetch select worst
T23    0b56531   gs_engine   final          -41.0     -851       -14   --        --     detailed route, 0
                                                                                          router violations
T23    0b56531   gs_engine   sign-off       -41.0     -770       -22   --        330    match registers into
                                                                                          u_bank0; DRC: grid
T23    0b56531   gs_engine   closing round  -49.3     -305       -21   --        --     make top-close; every
                                                                                          net routed again
P8     0b56531   gs_bank     sign-off       +4.9      --         +0.1  --        --     whole engine bench on
                                                                                          the new RTL; PASS
T24    de1692f   gs_engine   clock tree     -34.1     -861       -12   --        --     T23's inputs, built by
                                                                                          the flow's defaults
T24    de1692f   gs_engine   global route   -31.7     -385       -13   1         --     same gcell as T23
T24    de1692f   gs_engine   final          -52.6     -3,817     -16   --        --     0 router violations
T24    de1692f   gs_engine   sign-off       -52.6     -2,759     -22   --        328    match registers into
                                                                                          u_bank0; OPEN, all
                                                                                          pending
P8     de1692f   gs_bank     sign-off       +4.9      --         +0.1  --        --     built again beside
                                                                                          T24; PASS
=====  ========  ==========  =============  ========  =========  ====  ========  =====  ======================

P3 and T3 were run stage by stage with the flow's scripts at the commit given, the top's clock
tree and routes from the partition's clock-tree views; their detailed routes were stopped. P4 and
T4 were run by ``make`` at the commit given (the partition's sign-off row is the sign-off
command's run on P4's final layout, with its DRC marker count). T4's detailed route was stopped.
P6, T9, T10 and T12 were run by ``make`` at the commit given, with the default of eight threads
(twelve for T9's detailed route, fourteen for T12's; T12's clock stage and global route ran with the script that dc213bf then committed unchanged); T11 is a trial by hand with a changed clock stage script
that was not committed (``runs/top_pins_and_route.rst``). P5 to P6a and T5 to T8 were run by ``make`` at the commit given, except the clock stages of T7
and T8, which were run by hand with the committed script and taken as the stage's result
(``runs/taps_and_eco.rst`` says how, and why T7's came from a stopped try). T6 (no commit) ran with a
working state of ``flow/cts_top.tcl`` that 1a1fabd extended (taps without leaf tuning), and P6a
with the ECO script that b887284 commits (comments aside), before that commit. The P5 and P6a rows
give sign-off's slack; P6a's ECO row is the stage's own extracted figure. Hold is rounded to the
ps where the column is narrow; ``runs/taps_and_eco.rst`` has the tenths.
T13 and T14 were run by ``make`` from synthesis on eight threads. T13's floorplan ran with the
pin script of 0fc2a16, before 6295eab moved the ready pins, and its clock stage with the first
form of 79e29d6's edge repair, which stopped it. T14's stages ran with the scripts of 79e29d6 and
the RTL of 088349a, and its constraints were those of 0fc2a16 (``scan_out`` with no functional
budget; 502092d later set 10%). T15 was run by ``make top-cts`` from synthesis at c937b7f in a
folder of its own (``TOP_DIR``); its legal placement and clock stage read the constraints of
502092d. T13a is a clock stage by hand, and P7a an ECO round by hand with
a script that was not committed (``runs/top_memory_clocks.rst``). T16 was run by ``make`` from
synthesis in ``build/gs_engine`` on eight threads (fourteen for its detailed route), with the
scripts of a74d4a8 and the partition's P6 views; its build folder was lost before its detailed
route ended. P6 was then built again by ``make`` from the committed files of 1051ffb, with the
same figures, and T17 run by ``make TOP_BANK_VIEWS=early`` from synthesis to its final stage,
at the same commit, with the partition's clock-stage views (``runs/rebuild_t17.rst``). T17's
sign-off row gives the worst setup of both modes (the shift mode's reset path; -55.4 ps in
the functional mode) and its hold at SS.
P8's machine was replaced before T20b's detailed route ended. P8 was built again by ``make``
from the committed files on eight threads and signed off again, and T21 and T22 were run by
``make TOP_BANK_VIEWS=early`` from synthesis on eight threads (``runs/t21_insert_slice.rst``).

Records:

* ``function_and_mutants.rst``: the first testbench and mutant runs, the hash change and the
  Yosys view that disagreed with the RTL.
* ``trial_placement.rst``: runs P1 and T1.
* ``scan_in_flow.rst``: runs P2 and T2, with scan flops sized into the floorplan.
* ``clock_tree.rst``: runs P3 and T3, the clock trees, hold repair and global route.
* ``route_and_signoff.rst``: runs P4 and T4, the partition routed to GDS and its first whole
  sign-off run, the top's partition clock branch and global route.
* ``taps_and_eco.rst``: the whole sign-off run on P5, the partition's ECO stage (P6a, P6), and
  the top's register tree on taps (T5 to T8).
* ``top_pins_and_route.rst``: P6's whole sign-off run, the top's pins placed again over their
  cells (T9) through global route, with its detailed route, and the copied tap buffers (T10,
  T11).

* ``top_bands_and_signoff.rst``: the top's taps grouped by band, its bounded detailed route,
  first GDS and whole sign-off run, flat timing and targets (T12).
* ``top_memory_clocks.rst``: the hold cells behind T12's setup misses, the memories' clock
  buffers, the RTL changes after T12, runs T13 to T15 through the clock stage or global route,
  and a trial second ECO round on the partition (P7a).
* ``rebuild_t17.rst``: P6 built again from the committed files, and T17, the top with every
  RTL change after T12, to GDS and a whole sign-off run; the hold window at the array's
  partial inputs and the taps that disagree once routed.
* ``top_retune.rst``: the partition's gatesim at power-on and its second rebuild, and T18,
  whose taps are tuned again on the global route at both corners, to global route.
* ``t19_ready_select.rst``: T19, the top with the tile port's per-bit ready select, to GDS, a
  whole sign-off run and flat timing, and P7, a trial closing round on the partition.
* ``top_trunks.rst``: what T15's tile port path really showed (the derate, not the tree),
  and T16, the top with every RTL change after T12, from synthesis to sign-off.
* ``flat_vs_levels.rst``: flat timing against the levels' runs, pin by pin on two partitions.
* ``ir_drop.rst``: the top's IR drop, the partition power that each run counted, and the grid
  trials.
* ``t20_clock_port.rst``: T20a, the clock port in the middle channel and the partition scan
  pins over their partitions, to global route.
* ``p8_closing.rst``: P8, the partition's closing rounds on the routed database and its whole
  sign-off run.
* ``t20b_route.rst``: T20b, the top's own scan pins beside their chains and the wider grid, to
  global route.
* ``t23_reset_crossing.rst``: the reset crossing change and its skew run; P8 built again and
  signed off on the new RTL; T23 from synthesis to its whole sign-off run, flat timing and
  targets.
* ``t24_clean_build.rst``: the flow's defaults made those of T23, and T24, the top built by
  them from an empty build folder, to its whole sign-off run, flat timing and targets.
* ``t21_insert_slice.rst``: P8 built again on a new machine and signed off again; T21, the
  insert slice, and T22, the partial port's match registers, from synthesis.

Pictures: ``gs_engine_t24_route.png`` is T24's final top (``make top-picture``), and
``gs_engine_t23_route.png`` T23's.
``gs_engine_t19_route.png`` is T19's final top, drawn the same way. ``gs_engine_t17_route.png`` is T17's final top (``final.def``, with the partition's
abstract). ``gs_engine_t14_grt.png`` is T14's top after global route, and ``gs_engine_route.png`` is T12's final top (``final.def``, with the partition's
abstract), drawn by the same script. ``gs_bank_place.png`` and ``gs_engine_place.png`` are the globally routed databases
of runs P3 and T3, drawn by ``scripts/layout_picture.py``. ``gs_bank_route.png`` is P5's final partition.
