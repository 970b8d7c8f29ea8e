Reset crossings on a new machine (T23)
======================================

The build folder was empty again, so the partition was built once more from the committed
files (``make bank-abstract THREADS=8``), and the top, as run T23, was built from synthesis to
global route on the RTL of 0b56531, the reset crossing change, with the partition's clock-stage
views (``make top-grt TOP_BANK_VIEWS=early TOP_THREADS=7 THREADS=8``). T23 was not
detail-routed.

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
both levels. The crossings check of the top needs a final top database and did not run.

The partition
-------------

Every stage repeated P8's figures (8_fix -3.9 / -15.8 ps, hold 0.0; 25,311 cells), and the
final abstract equals the clock-stage abstract. Stage times on eight threads: route 49.0,
ECO 57.0, closing rounds 57.6 and 54.2, threshold swaps 5.7, final 1.8, views 7.0 minutes. A
whole sign-off run of the partition on the new RTL was started at the end of the session and
did not finish before it landed, so runs/signoff.csv keeps the run on 90b316c.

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

Not done
--------

T23 was not detail-routed, closed or signed off, flat timing and the top's own targets were not
run, and no layout picture was made (the picture script needs routed wires).
