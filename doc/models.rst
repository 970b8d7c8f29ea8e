Protocol models
===============

The replay, credit and scatter-add rules of the engine are checked in two Murphi models with
the Rumur model checker. The message model (``formal/messages.m``) holds the issue logic, the
array and the banks as processes that exchange tile requests, tiles, partial beats and credits,
with any delay between them. The bank pipeline model (``formal/bank_pipeline.m``) holds one
bank's write-combining buffer and scatter-add edge by edge, with the top's credit count and
``arr_part_ready`` register in front of it. Both follow the interface specification
(``doc/interface.rst``). Where that document leaves a choice open, the models fix it, and the
rules below are then part of the design.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run the models from the top of the
repository:

.. code-block:: sh

   apt-get install -y rumur     # once
   make model                   # same as make -C formal

``make model`` generates each verifier into ``build/formal/``, compiles it with
``cc -O2 -mcx16 -pthread``, and runs it with 2 threads and a limit of 300 s. It then runs the
six fault variants, each of which must fail with its own error. Every step prints one line:

.. code-block:: text

   messages: PASS, 1922751 states, 5127367 rules fired, 86 s
   bank_pipeline: PASS, 253122 states, 888873 rules fired, 16 s
   messages_fault1: PASS, the fault is found: invariant "every pair is in exactly one place" failed (...)
   ...
   formal: PASS

The run fails if ``rumur``, ``cc`` or ``timeout`` is missing, if a verifier does not build, if
a model reports an error or leaves a cover property unhit, if a model runs past 300 s, or if a
fault variant passes or fails with an error other than its own. You can run one part alone with
``make -C formal messages``, ``make -C formal bank_pipeline`` or ``make -C formal faults``, and
change the limit with ``make -C formal LIMIT=600``. Each verifier's full output, with the counterexample trace
of a failing run, is in ``build/formal/NAME.log``.

Message model
-------------

The model plays one gather-scatter phase of one channel group. The rulebook stream is chosen
freely as it is fetched: every pair takes any input bank, output bank, output row and offset,
with the offsets not decreasing along the stream. Every step of every unit is a separate rule,
so any step can wait any number of cycles behind the others. When every pair has been added,
the model starts the next tile from the reset state.

=====================  ==============================  =============================================
part                   engine                          model
=====================  ==============================  =============================================
banks                  4                               3 (a symmetric type)
tile rows, lanes       4                               3, so 3 pairs in one output bank collide
stream window          the next pairs held, at most 4  next 4 pairs
replay slots           2                               2
pairs in the stream    6,144 at most                   4, output rows 2 a bank, offsets 2
tile entries           ``TILE_ENTRIES``                2
tiles the array holds  any                             2, returned in any order
credits, WCB entries   ``WCB_ENTRIES``                 3 a bank
=====================  ==============================  =============================================

Each pair is followed by its number through the stream, a replay slot, a tile entry, the array,
the scatter lanes and a write-combining entry until it is added. The properties are:

==============================================  ===================================================
property                                        meaning
==============================================  ===================================================
every pair is in exactly one place              no pair is lost or sent twice (ownership)
a partial added twice, or to a row that         error in the step that adds it (data)
expects none
a finished tile has every partial added once    at the end every pair is added, every row has its
                                                count, every bank has all its credits
tiles keep the issue rules                      one offset, distinct input banks, at most two
                                                pairs for one output bank, at least one pair
credits and entries balance                     for every bank, credits at the top, credits on
                                                ``sc_credit``, partials in flight and entries in
                                                use add up to the entry count
credit count below zero, above entry count      error in the step that moves the credit
partial finds no free entry                     error in the bank step (a message the state does
                                                not expect)
beat carries three partials for one bank        error in the partial port step
tile request answered without a pair            error in the selection step
selection takes no pair                         error in the selection step
the partial port is open while every bank is    ``arr_part_ready`` is high whenever no bank holds
quiet                                           anything
a request is accepted while pairs wait and no   ``arr_req_ready`` is high whenever pairs remain and
tile is being answered                          no selection is waiting
deadlock                                        Rumur's check: some step is always possible
==============================================  ===================================================

Deadlock freedom also gives progress. Every step except the start of the next tile moves a pair
or a credit forward, and the selection step always takes a pair, so no cycle of steps can avoid
finishing the tile. A state from which the tile cannot finish would therefore have no step and
would be reported as a deadlock. The two port invariants state the same for the two ready
signals directly.

The model leaves out the data of the rows, the gather datapath, all latencies, the runs and
channel groups, resets, the drain phase and the rulebook builder. It makes the bank's buffer
steps atomic. Their cycle-level order is in the bank pipeline model.

Bank pipeline model
-------------------

The model is one bank and the top's credit count for it, stepped one clock edge at a time. At
every edge the top may send nothing, one partial on port ``a`` or ``b``, or two partials, to
either row, while ``arr_part_ready`` is high and fewer than 8 partials have been sent. Sending
nothing also stands for the other banks holding ``arr_part_ready`` low. Data is a count of
partials, so a row's accumulator must equal the number of partials sent to it.

==================  =====  ===========================================================
register            edge   content
==================  =====  ===========================================================
partial port        0      partials of the accepted beat for this bank, credits taken
bank input          1      ``sc_a``, ``sc_b`` port registers
read address        2      bypassed partial or the oldest entry, with its count
read stage          3      accumulator read, forwarding tag
read data           4      read value, tag
sum                 5      read or forwarded value plus the partial
written             6      row and sum written at this edge
written before      7      row and sum written at the previous edge
``sc_credit``       2      credits returned by the bank for the cycle before
credit count        3      count after the beat and the returned credits
``arr_part_ready``  3      credit count at least 2
==================  =====  ===========================================================

The buffer holds 6 entries, each with its row, its count, whether it takes merges, and its age.
Six is the smallest count at which a partial merges into an entry that is already held. With
fewer credits the ready rule closes the port before a third beat can meet a held entry of its
row. The memory holds 2 rows.

==============================================  ===================================================
property                                        meaning
==============================================  ===================================================
every partial is added exactly once             when the bank is idle, each row equals the partials
                                                sent to it
row sum above partials sent                     error at the add (a double count)
forwarding source lost                          error at the add if the tagged stage no longer
                                                holds the row
credits and entries balance                     credits, ``sc_credit``, partials in the two port
                                                registers and entries in use add up to 6
no two entries of one row take merges           at most one entry a row accepts merges
entries stay in age order without gaps          the oldest entry is always the one that drains
partial finds no free entry                     error in the buffer step
the bank can always become idle                 Rumur liveness: from every state an idle state can
                                                be reached
same row read 1 to 5 cycles apart               cover: each distance occurs (R4)
a partial merges into a held entry              cover
two entries hold one row                        cover (port ``b`` with port ``a``'s row)
==============================================  ===================================================

The model leaves out the data width, the eight channels and the four memories of a row half
(one memory of 2 rows stands for them), the drain and clear (the drain only starts when the bank
is idle), the gather and the load. It merges a partial into its entry in the cycle of arrival.
A buffer datapath that lands merges later must still hand the read address register the full
sum of an entry.

Rules of the design
-------------------

These rules were open in the interface specification and are fixed by the models. The RTL must
follow them.

Issue logic:

1. The stream is looked at in order. The first stream pair that is neither taken nor parked,
   including a pair of another offset, ends the look at the stream for that cycle. No later
   stream pair is taken past it.
2. A replay slot emptied by a pair taken in a cycle can take a parked pair in the same cycle.
3. Pairs in the replay slots are older than stream pairs. Of two slot pairs, the one parked
   first is older, and of two parked in one cycle, the one earlier in the stream.
4. ``arr_req_ready`` is registered and is high only if a tile entry is free and the pairs not
   yet issued (stream and replay slots) outnumber four times the accepted requests still
   waiting for their selection, the request accepted at this edge included. Otherwise a second
   request accepted while the first is being selected can find no pair.
5. The tile assembler sends tiles in request order. The array may return partial beats in any
   order.

Credits:

6. The top takes one credit for each valid row of an accepted partial beat, at the edge after
   the beat is accepted. At each edge ``arr_part_ready`` is set if every bank's credit count
   after the edge is at least 2, or at least 4 if the edge accepts a beat.
7. ``sc_credit`` is registered in the bank and counts the partials of the cycle that went to
   the read address register, the partials merged, and the entry drained (0 to 3). The top adds
   it at the next edge.
8. ``WCB_ENTRIES`` must be at least 3. With 2 the port takes a beat only when every credit is
   back, so no partial ever merges.

Bank:

9. When the buffer is empty at the start of a cycle, the first valid port (``a``, then ``b``)
   goes to the read address register. With both valid, port ``b`` takes an entry that accepts
   merges, also when it has port ``a``'s row.
10. When the buffer is not empty, its oldest entry goes to the read address register and does
    not match in that cycle. Port ``a`` merges into a staying entry of its row that accepts
    merges, or takes a new entry. Port ``b`` does the same, except that a port ``b`` partial
    with port ``a``'s row never merges and takes an entry that never accepts merges. New
    entries are ordered ``a`` before ``b``.
11. Of the partials of one beat for one bank, the one on the lower tile row goes on port ``a``
    and the other on port ``b``. A lone partial goes on port ``a``, and the bank takes it on
    either port.
12. At the read edge the row being read is compared with the read stage, the read data stage
    and the sum register (the row written at that edge), and the youngest match is recorded.
    At the add a match of the read stage takes the sum register, of the read data stage the
    row written at the previous edge, and of the sum register the row written two edges
    before. Two registers of written row and sum are needed. A read at the edge that writes
    the same row is taken to return the old value, and forwarding makes the result correct
    either way.

Results
-------

The figures come from ``make model`` with 2 threads on the 15-core build machine, which other
jobs use at the same time, so the times vary with its load.

=======================  ===========  ============  ========  ======================================
model                    states       rules fired   time (s)  result
=======================  ===========  ============  ========  ======================================
``messages``             1,922,751    5,127,367     86        no error, 3 covers hit
``bank_pipeline``        253,122      888,873       16        no error, liveness holds, 8 covers hit
=======================  ===========  ============  ========  ======================================

Each fault variant is the model with its constant ``FAULT`` set. Fault runs are made without
symmetry reduction so that their traces name the real banks and rows.

=======================  =================================================  ========================================================
variant                  fault                                              error found
=======================  =================================================  ========================================================
``messages`` 1           stream advances past a pair that found no slot     invariant "every pair is in exactly one place" failed
``messages`` 2           no credit for a bypassed or merged partial         invariant "credits and entries balance" failed
``messages`` 3           ``arr_part_ready`` ignores the beat being          credit count below zero
                         accepted
``messages`` 4           ``arr_req_ready`` ignores requests waiting for     tile request answered without a pair
                         their selection
``bank_pipeline`` 1      the row written at the edge of the read is not     invariant "every partial is added exactly once" failed
                         forwarded
``bank_pipeline`` 2      a partial may merge into the leaving entry         invariant "every partial is added exactly once" failed
=======================  =================================================  ========================================================

With the invariants of ``messages`` 2 removed, the same fault is reported by Rumur's deadlock
check: credits run out while the stream still holds pairs and no step remains.

Counterexamples and bench cases
-------------------------------

Each counterexample below is written as a testbench case at the engine's ports. Edges are
numbered from the first transfer of the case. Voxel coordinates are chosen so that the rulebook
is known without running the builder: a voxel with no neighbour in the tile gives only its
centre pair (offset 13, ``{i, i}``), and a voxel that repeats an earlier coordinate is dropped
and drains as zero.

**Four pairs in one input bank** (``messages`` 1, design review R3). Configure ``VOXELS`` = 20
with voxels 0, 4, 8, 12 and 16 at (0,0,0), (10,0,0), (20,0,0), (30,0,0) and (40,0,0), and every
other voxel a copy of voxel 0's coordinate. The stream is five centre pairs, all in input and
output bank 0. Hold ``arr_req_valid`` and ``arr_tile_ready`` high and return each partial beat
8 cycles after its tile. The engine must send exactly five tiles, each with mask ``0001`` and
offset 13, whose indices are 0, 4, 8, 12 and 16 once each. In the model the first selection
took one pair, parked two and left the fourth at the head of the stream. The fault dropped it.
The drain must give rows 0, 4, 8, 12 and 16 their products and every other row zero.

**Lone partials to one bank** (``messages`` 2, design review R1). Use the same construction with
``VOXELS`` = 48 (voxels 0, 4, ..., 44 at x = 0, 10, ..., 110). The 12 tiles have one pair each,
all in bank 0. Return each partial beat alone, 10 cycles after the previous one. Each partial
goes straight to the scatter-add and its credit is back three edges after its beat, so
``arr_part_ready`` must stay high through the whole phase and every beat must be accepted in
the cycle it is offered. With the fault, credits ran out after 7 lone partials and the port
closed for good. Check all 12 rows in the drain.

**Back-to-back beats for one bank** (``messages`` 3). Build tiles with two pairs for output bank
0 each. Place output voxels 8j (bank 0) at (10j, 0, 0) for j = 0 to 7, and input voxels 8j+1
(bank 1) for even j and 8j+2 (bank 2) for odd j at (10j+1, 0, 0). Every other voxel copies voxel
0 (``VOXELS`` = 64). The batch of offset 14 (dx = +1) then holds eight pairs from banks 1 and 2
into bank 0, and most of its tiles carry two of them. Hold every partial beat at the array until
all tiles of offset 14 are held, then offer those beats on every cycle. During the run, count
for each bank the partials driven on ``sc_a_valid`` and ``sc_b_valid`` of ``u_bankK`` minus the
credits on its ``sc_credit``. The count must never exceed ``WCB_ENTRIES``, ``arr_part_ready``
must be low for at least one cycle, and the drain must give every row its sum. When every
offered beat carries two partials for one bank, the timing of the bank model with 8 entries
accepts beats at edges 0, 1, 2 and 3 and then at every second edge. In the model the fault
accepted a third beat of two partials with one credit left.

**Requests at the end of the stream** (``messages`` 4). Configure ``VOXELS`` = 6 with voxels 0,
1, 4 and 5 at (0,0,0), (10,0,0), (20,0,0) and (30,0,0), and voxels 2 and 3 copies of voxel 0.
The stream is four centre pairs, two in bank 0 and two in bank 1, which make two tiles of two
pairs in any hash order. Hold ``arr_req_valid`` high for the whole gather phase. The engine must
accept exactly two requests, answer each with mask ``0011``, and never answer with mask
``0000``. By rule 4, a request accepted at edge *t* is followed by ``arr_req_ready`` low at
*t* + 1, and the second request can be accepted at *t* + 2 at the earliest. In the model the
fault accepted a third request while the second selection was pending, and that request found
no pair.

**Same row three cycles apart** (``bank_pipeline`` 1, design review R4). Configure ``VOXELS``
= 2 with voxel 0 at (0,0,0) and voxel 1 at (1,0,0). The tile of offset 13 holds ``{0, 0}`` and
``{1, 1}``, and the tile of offset 14 holds ``{1, 0}``, so both carry one partial for row 0 of
bank 0. Return the offset-13 beat at edge 0 and the offset-14 beat at edge 3. Both partials go
straight to the scatter-add, the second is read at edge 6, the edge that writes the first, and
it must take the first sum by forwarding. Row 0 must hold the sum of both. Run the same with the
second beat at edges 1, 2, 4 and 5. The model showed the gaps 1 to 5 correct in the design and
only gap 3 failing with the fault.

**Merge against the leaving entry** (``bank_pipeline`` 2, design review R4). Configure
``VOXELS`` = 8 with voxel 0 at (0,0,0), voxel 1 at (1,0,0), voxel 4 at (10,0,0) and voxel 6
at (11,0,0), and the other voxels copies of voxel 0. The tile of offset 14 holds ``{1, 0}``
and ``{6, 4}``, two partials for bank 0. Let R be the output index on its higher row and X the
other. Accept the offset-14 beat at edge 0, so that X goes on port ``a`` and R on port ``b``,
and at edge 1 the beat of the centre tile that holds ``{R, R}``, its only partial for bank 0.
X goes straight to the scatter-add and R takes an entry at edge 2, which leaves in the next
cycle while the second R partial arrives. The second must take a new entry, and row R must end
with both partials. The model showed this case correct in the design and failing with the
fault.
