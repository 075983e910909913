.. ============================================================================
.. backend.rst : beam tracker, profile accumulator and report
.. ============================================================================

==============================================================
beam_tracker, profile_accum and report unit datasheet
==============================================================

1 Function
==========

The back end turns lane results into reported beams. beam_tracker takes one
lane result at a time, keeps the state of all 2,048 beams in the beam table,
adds the profiles of beams that hold a slot, ages the beams at every burst
end and reassigns the 128 slots at every report boundary. profile_accum holds
the 128 profiles in four SRAMs and applies updates, clears and reads to them.
report walks the slots at each report boundary, computes the moments, mean
delay and RMS spread of each profile and sends the AXI4-Stream beats.

Both SRAM-backed stores use one read-modify-write loop, module rmw_loop:
four macros in profile_accum and one in beam_table, which beam_tracker
instantiates. Table 1.1 lists the modules.

.. table:: Table 1.1 Modules

   ===============  =============  ==============================================
   Module           Parent         Function
   ===============  =============  ==============================================
   rmw_loop         beam_table,    read-modify-write loop, bypass or finish
                    profile_accum  stage, reset sweep, macros
   beam_table       beam_tracker   beam entry operations on the loop
   bin_scaler       beam_tracker   one lane bin to a bin word {E, M}
   beam_tracker     ssbm           result engine, sweep, slots, origins
   profile_accum    ssbm           add, clear, read and read-and-clear of words
   report_moments   report         two passes over a profile, M0, M1, M2
   report_variance  report_arith   V = M0 M2 - M1^2
   report_isqrt     report_arith   isqrt(V 2^32)
   report_divider   report_arith   22-bit quotients
   report_arith     report         mean and spread from the moments
   report           ssbm           walk, beats, snapshot and counters
   ===============  =============  ==============================================

2 Ports between the units
=========================

The ports that the rest of the top drives are given in the interface
specification and the design specification. Table 2.1 lists the signals
added between the three units. Every data field is driven from a register.
update_ready and readout_ready come from the accumulator's arbiter in the
same cycle as the request. The operand of an update is not taken with the
request. The accumulator reads update_data in the second and third cycles
after the grant, its compare and modify cycles, so the tracker's staging
register serves as the operand store. beam_tracker and profile_accum also
take scan_en, which goes to the test pins of their clock gates.

.. table:: Table 2.1 Back-end signals

   ==================  =====  =============  ======================================
   Signal              Width  From           Meaning
   ==================  =====  =============  ======================================
   update_valid        1      beam_tracker   add or clear one profile word
   update_clear        1      beam_tracker   1 clears, 0 adds update_data
   update_slot         7      beam_tracker   slot
   update_word         3      beam_tracker   word, bins 8w to 8w+7
   update_data         256    beam_tracker   eight bin words, bin 8w+j at bit 32j,
                                             of the add granted two and three
                                             cycles before
   update_ready        1      profile_accum  the request is taken this cycle
   readout_valid       1      report         read one profile word
   readout_keep        1      report         1 reads, 0 reads and clears
   readout_slot        7      report         slot
   readout_word        3      report         word
   readout_ready       1      profile_accum  the read is taken this cycle
   readout_data_valid  1      profile_accum  one-cycle pulse, data returned
   readout_data        256    profile_accum  held until the next read returns
   lock_valid          1      report         updates of lock_slot are held
   lock_slot           7      report         slot being walked
   walk_start          1      beam_tracker   one-cycle pulse, a walk begins
   walk_ready          1      report         the report can begin a walk
   slot_request        1      report         one-cycle pulse for slot_index
   slot_index          7      report         slot asked for
   slot_reply          1      beam_tracker   one-cycle pulse, slot fields valid
   slot_holds          1      beam_tracker   the slot holds a beam
   slot_beam           11     beam_tracker   {carrier, cell slot, SSB index}
   slot_nid            10     beam_tracker   active N_ID of the beam's cell
   slot_rsrp           10     beam_tracker   filtered RSRP
   slot_noise          10     beam_tracker   noise of the last added result
   slot_origin         8      beam_tracker   origin of the cell during the period
   walk_done           1      report         one-cycle pulse, last read taken
   ==================  =====  =============  ======================================

3 Read-modify-write loop
========================

3.1 Timing
----------

Every access to a profile word or a beam-table word is one pass of a fixed
loop. An access is granted in cycle 0 and its macro inputs are loaded into
flops at the end of that cycle. The beam table's loop writes back in cycle 4
and forwards its results through a bypass. The profile loop (parameter
``FINISH_STAGE``) takes one more cycle for the add of section 5, writes back
in cycle 5 and has no bypass. Table 3.1 gives the cycles of both.

.. table:: Table 3.1 Loop cycles of an access granted in cycle 0

   =====  ====================================  ====================================
   Cycle  Beam table                            Profiles
   =====  ====================================  ====================================
   1      read: read request at the macro,      read: as in the beam table
          inputs straight from flops
   2      compare: read data registered in the  compare: the access's word selected
          wrapper, the address compared with    from the unregistered macro outputs
          the accesses in modify and write,     and registered once, the bases of
          the source of the old value           the add ordered
          registered one-hot
   3      modify: one-hot select of the old     modify: the smaller mantissa of the
          value, the operation, result          add aligned
          registered as the write data
   4      write: write data at the macro, the   finish: the add summed and
          same register the first bypass        normalized, result registered as
          source                                the write data
   5      last: the written word held in the    write: write data at the macro
          last-written register, the second
          bypass source
   =====  ====================================  ====================================

The diagram below shows three accesses to one word of the beam table. A and
B are granted in consecutive cycles. C would be granted in cycle 3, where
the macro is busy with the write of A, so it is held to cycle 4.

::

   cycle        0     1       2        3        4        5        6        7
   A            grant read    compare  modify   write    last
   B                  grant   read     compare  modify   write    last
                                       B <- A (write data)
   C (held)                            held     grant    read     compare  modify
                                                         (A in memory, B in write data)

In the beam table's loop the modify cycle holds only the one-hot select and
the operation. The bypass select and the operation decode are registered in
the compare cycle and copied once for every 8 bits of the word, so that none
drives more than 8 loads. In the profile loop the add decode is registered
once for each bin, and the finish cycle returns zero without an add, so the
write data is zero during the reset sweep and for a clear without a mask.

3.2 Bypass and holds
--------------------

The old value that an access sees in the beam table's modify cycle is the
youngest of the following, in this order.

1. The write data register, when the access one cycle ahead is to the same
   word (distance 1).
2. The last-written register, when the access two cycles ahead is to the
   same word (distance 2).
3. The registered read data of the access's own macro.

A single-port macro cannot read and write in one cycle. A request whose
macro will be written in the cycle of its read is held, which is the case
exactly when the access in the beam table's modify stage, or in the profile
loop's finish stage, targets the same macro. On one macro an access
therefore never follows another at distance 3 in the beam table, or 4 in
the profiles, and is granted one cycle later. Four immediate assertions in
the beam table's loop check that no read is granted at a write-back and that
the registered select matches the youngest older access to the same word.

The profile loop has no bypass. profile_accum holds an access to a word
that is in the read, compare or modify stage, so a second access to one
word is granted at distance 5 or more and reads the word that the first
wrote back. Two immediate assertions check that no read is granted at a
write-back and that no access is granted while its word is in flight.

Each user names, by a mask and value on the tag, the operations that do
not use the old word and those that leave it unchanged (parameters
``NO_READ_MASK``, ``NO_READ_VALUE``, ``KEEP_MASK``, ``KEEP_VALUE``). The
loop then enables the macro for no read or no write-back in those cycles.
The profiles name the clear as needing no read and the plain read as
keeping its word. The beam table names an operation with none of the
merge, set-slot, age and clear flags as keeping its word; its clears still
read, because the table returns the old word of every operation. The beam
table's bypass still forwards every result, and the hold of an access that
meets a write-back to its macro is decided as before, so the loop's timing
at its ports does not change. Over the workload the beam table's enabled
cycles fell from 35,527 to 20,068 (run baseline_r1).

3.3 Operations
--------------

Table 3.2 gives the operations of the profile accumulator. Each bin is a
bin word of section 5.2.

.. table:: Table 3.2 Profile operations

   ==============  ==========  =================================================
   Operation       Requester   New word and return
   ==============  ==========  =================================================
   update          tracker     each bin old + update_data, the add of
                               section 5.3
   clear           tracker     zero
   read            report      unchanged, old value returned
   read-and-clear  report      zero, old value returned
   ==============  ==========  =================================================

3.4 Outcome of two accesses
---------------------------

Two accesses to one word always take effect in grant order: the second sees
the word exactly as the first left it, whatever their distance. Table 3.3
gives the outcome for every pair of update (U), clear (C) and read-and-clear
(R), with w the word before the first access, a and b the operands, and + the
add of section 5.3 (w + a + b is (w + a) + b). In the profiles a second
access at distance 1 to 4 is held to 5, and in the beam table distance 3 on
one macro is held to 4, so the outcome is the same at every distance.

.. table:: Table 3.3 Same-word pairs

   ======  ========  ==================  ==================  ==================
   First   Second    First returns       Second returns      Word after
   ======  ========  ==================  ==================  ==================
   U a     U b                                               w + a + b
   U a     C                                                 0
   U a     R                             w + a               0
   C       U b                                               b
   C       C                                                 0
   C       R                             0                   0
   R       U b       w                                       b
   R       C         w                                       0
   R       R         w                   0                   0
   ======  ========  ==================  ==================  ==================

For two different words of one macro the results are those of the two
accesses alone, and only the grant of the second changes: at distance 3 in
the beam table, or 4 in the profiles, it is held one cycle. An add in the
cycle after an add's grant is held one cycle, whatever its word
(section 5.3). Accesses to different macros never wait for each other.
The read operation behaves as read-and-clear without the clear. In the beam
table the same rule holds for its own operations (section 4.1).

3.5 Arbitration
---------------

profile_accum grants one access per cycle. A read from the report goes
first, and an update or clear from the tracker is granted when the report
has no request or when the report's read is held (section 3.2). An update of
the slot in lock_slot is held while lock_valid is high, unless it continues
a result's add that began before the lock. Inside the tracker the clears of
an owner change go before the updates of results.

A result adds words 0 to 7 of its slot in order. The accumulator marks the
add from the grant of word 0 to the grant of word 7, and an add of another
slot also ends the mark. While a marked add and the lock name one slot, the
remaining words of the add are granted and the report's reads of that slot
wait for word 7. A profile that races the walk therefore falls whole into
one report period, the walk's or the next.

The beam table grants one access per cycle in the fixed order cell clear,
burst sweep, slot engine, result engine.

3.6 Reset sweep
---------------

After the unit's reset register is released, each loop writes zeros to
addresses 0 to 255 of all its macros, one a cycle, for 256 cycles. No
request is granted meanwhile: update_ready and readout_ready are low and
res_ready stays low.

4 Beam tracker
==============

4.1 Beam entry
--------------

A beam is {carrier, cell slot, SSB index}, 11 bits, with SSB index
{burst_pos, hyp}. Beam b is entry b[2:0] of word b[10:3]. Table 4.1 gives
the entry. The filter is applied with the candidate value, so that the
burst sweep needs no arithmetic.

.. table:: Table 4.1 Beam entry

   =====  ==========  =====================================================
   Bits   Field       Meaning
   =====  ==========  =====================================================
   31:22  filtered    filtered RSRP y (log)
   21:12  candidate   largest y + (x - y) / 2^filter_shift of this burst,
                      or x when known is 0, over the detected results,
                      each with its own filter_shift
   11:9   run         bursts in a row seen, up to 7
   8      seen        seen in the current burst
   7      known       y holds a value (the beam has been seen before)
   6:0    slot        last slot assigned to the beam
   =====  ==========  =====================================================

The candidate is exact because y only changes at the burst sweep. When
every result of the burst has the same filter_shift, the filter is
non-decreasing in x, so the largest value belongs to the burst RSRP x. The
beam holds a slot when that slot is valid and its owner is the beam. A slot
number left in the entry after the beam lost the slot is never trusted.

Table 4.2 gives the beam-table operations.

.. table:: Table 4.2 Beam-table operations

   ========  ===============  ===============================================
   Name      Requester        Effect
   ========  ===============  ===============================================
   read      result, slot     word unchanged, old word returned
   merge     result           entry: seen = 1, candidate = its largest value
   set slot  slot engine      entry: slot field written
   age       burst sweep      every entry as section 4.3
   clear     cell clear       word zero
   ========  ===============  ===============================================

4.2 Results
-----------

The tracker takes one result at a time, round robin over the lanes, and
holds res_ready low on the other lane. profile_done pulses once for every
result header taken. The det_threshold and filter_shift inputs carry the
settings of the result being taken, those in force at the first beat of its
carrier-port. The top level takes them from the lane of the last transfer,
which holds them from the result's header to its last beat. A result is
handled in this order.

1. The cell (carrier x 8 + cell slot) must be enabled with the result's
   N_ID, and rsrp must be at least noise + det_threshold. Otherwise its
   eight bin beats are taken and dropped. A result of an enabled cell with
   its N_ID that has first_valid, detected or not, marks the cell as seen
   in the period.
2. The beam's entry is read. The candidate is y + ((rsrp - y) >> filter_shift)
   with an arithmetic shift, or rsrp when known is 0, and is merged into the
   entry. The cell check is repeated when the merge is issued.
3. The slot in the entry is looked up in the slot table. When it is valid,
   open and owned by the beam, the slot's noise becomes the result's noise
   and each of the eight bin beats becomes one update of the slot's words 0
   to 7, or, for a result measured with another origin than its report's,
   the aligned add of section 4.5 is made.
4. With first_valid, origin + first_bin lowers the cell's earliest path of
   the period.

Each bin is encoded serially, one a cycle, into a bin word (section 5.2),
and lands in its 32-bit part of the staging register, which has one clock
gate for each bin. A result that adds takes about 180 cycles from its header
to its last update, and one that does not about 21 with its beats. In run
profile_rmw on the RTL a header at frame position 176 had word 0 granted at
200 and word 7 at 354, 178 cycles.

New results are not taken from a burst_done pulse until the burst sweep has
finished, so that no result of the next burst is counted in the old one.

4.3 Burst sweep
---------------

After burst_done, once the result in progress has merged and the marking
pass (section 4.6) is not running, the sweep ages all 256 words. It does not
wait for the slot search.
Each entry becomes as follows.

- seen: filtered = candidate, known = 1, run = min(run + 1, 7)
- not seen: run = 0
- in both cases seen = 0

A beam is confirmed while run is at least confirm_count and not 0, so
confirm_count 0 acts as 1. The sweep takes
511 cycles (reads and writes share the one macro port). A burst_done is a
report boundary when report_period bursts (0 counts as 1) or more have ended
since the last boundary, the last boundary's walk has ended (walk_done) and
the slot engine is not in the search that follows it. The decision is taken
in the cycle of burst_done, together with the origin move, and a burst_done
that is not a boundary leaves the burst count at its last value.

4.4 Slot table
--------------

The slot table holds in flops, for each of the 128 slots, valid, the
owner's beam and the noise of the owner's last detected result that was
added. valid is reset. A slot is open unless it is the slot of the owner
change in progress, so one flag and the change's target stand for the open
bits. One read port is shared by the result engine, which goes first, and
the slot engine. It returns the entry two cycles after the access is
accepted.

Owner and noise are written through one write port. Each slot entry has
its own clock gate, enabled by a one-hot register that is loaded one cycle
ahead together with the write data. An owner change writes the new owner
and noise 0. A result that adds writes its beam as the owner with its
noise. An owner change is therefore held while a result is between its slot
lookup and its noise write, so the two writes never meet and a noise write
never brings back an owner that the lookup did not see. The write data is
copied once for every 16 slots.

4.5 Report boundary and walk service
------------------------------------

At a boundary the slot engine first marks the slots to be freed (section
4.6). Then, when the report can begin, the tracker pulses walk_start. The
origins have already moved at the burst end that closed the period (section
4.8). For every
slot_request it replies with the slot's fields. For a slot that holds a
beam, slot_rsrp is the filtered RSRP read from the beam table at that time,
slot_nid the cell's active N_ID and slot_origin the cell's origin in force
during the period. Results, sweeps and cell clears go on during the walk.

The walk is open from the boundary to walk_done. The tracker keeps the last
slot_index asked for and whether the slot engine's lookup of it has been
accepted. At its decision a result to slot s is before the walk when s is
above that slot, or is that slot and its lookup has not been accepted, and
after the walk when s is below it, its lookup has been accepted or no walk
is open. A result before the walk adds at once when its origin equals the
cell's origin kept for the walk, and one after the walk when it equals the
cell's origin in force. The walk's lookup of a slot waits while a result
to that slot is between its slot lookup and the grant of its word 0, so an
add judged before the walk is granted before the slot is locked (section
3.5), and one judged after it is held by the lock or comes after it.

Any other result that adds is aligned. It first claims the slot with an
update of word 0 that adds zero. The claim opens the add sequence of
section 5.4 when the slot is not locked, so the whole add then falls into
the walk's report, and otherwise it waits for the lock to end. At the
claim's grant the result is after the walk when no walk is open, s is below
the last slot asked for, or s is that slot and the report's lock has been
seen on it (lock_valid with lock_slot). The shift is d = origin - o, o being
the cell's origin kept for the walk before the walk and the one in force
after it, with d = 8 q + r and r from 0 to 7. Slot word w (0 to 7) then
takes bins 8 - r to 7 of lane beat w - q - 1 in its bins 0 to r - 1 and bins
0 to 7 - r of beat w - q in its bins r to 7, and a beat outside 0 to 7
gives zeros. The beats are taken in order and those that no word uses are
dropped. All eight words are updated, so the sequence ends at word 7. An
aligned add takes about 40 cycles longer than a plain one.

4.6 Slot reassignment
---------------------

The reassignment has two parts.

1. At the boundary, after the sweep of the period's last burst and before
   walk_start, the marking pass reads the beam entry of every valid slot's
   owner and marks the slot when the owner is not confirmed. Sweeps wait for
   the pass, which takes three cycles for an empty slot and about eight for
   a held one (about 400 to 1,000 cycles). The marked slots are freed
   together in the cycle after walk_done, so the frees follow the state of
   the boundary that the walk reported, however long the walk was stalled.
2. After walk_done the beams are taken in beam order. Each beam-table read
   keeps the entry's filtered RSRP, run and slot, and the word's eight
   entries with a run above 0, and the search then reads only those
   entries, since no other beam can be confirmed. A confirmed
   beam that does not hold a slot takes the lowest free slot. When no slot is free, the weakest holder
   is found by a sequential search over the slots, one beam-table read and
   one compare for each holder, lowest slot first on equal RSRP. The beam
   takes that slot only when its filtered RSRP exceeds the holder's by more
   than margin. The weakest holder is searched again after every change of
   the table.

A beam whose cell has a clear pending or received one after its entry was
read is not taken. Without a displacement the reads end 1,281 cycles after
walk_done, plus about 8 for each beam with a run above 0 and about 14 for
each slot given (1,281 to 2,649 cycles in the extra cases), and each search
for the weakest holder adds 1,500 to 2,500. A burst that ends during the
search is swept at once, and results wait only for that sweep. The search
reads each entry in the state in which it finds it, and a weakest-holder
search during which a sweep runs starts again (weakest_stale). The next
walk_start also waits only for the reads.

A slot that the search gives stays closed to results (its slot_waiting bit)
until the search pace has passed the owner's beam index b (carrier x 512 +
cell slot x 64 + SSB index). The pace counts one beam every five cycles
from walk_done, so the slot opens about 5 (b + 1) cycles after walk_done,
no earlier than a search that read every beam would have given it. A
result's slot lookup sees the slot closed while its bit is set and the
pace has not passed b. The bits are cleared at the next walk_done, where
the pace starts again, so a slot still closed then opens there.

4.7 Owner change
----------------

A slot changes owner in these steps.

1. The slot table entry gets the new owner with open = 0. From this cycle no
   result of the old owner passes the ownership check, and no result of the
   new owner is added.
2. The new owner's entry gets the slot number.
3. The engine waits until the result engine has no result between its slot
   lookup and its last update. Those updates have then all been granted.
4. The slot's eight words are cleared through the loop, after every update
   granted before them.
5. open is set.

Late results of the old owner are therefore never added to the new owner's
profile. The unit check of section 7 sends results of the old owner through
the change.

4.8 Cell changes and origins
----------------------------

A cell_changed pulse queues the cell for a clear. Cells are cleared one at a
time, lowest first. Every slot owned by a beam of the cell is freed in one
cycle, then the cell's eight beam-table words are cleared. The pulse also
sets the cell's origin to 0 and drops its earliest path and its seen flag.
This happens on a change of the cell's enable as well as of its N_ID.

cell_origin is a signed bin count per cell, 0 after reset. In the cycle of
the burst_done that closes a report period every cell with an earliest path
in the period takes it as its origin, saturated to -128 to 127. A cell
without one that was seen in the period (section 4.2) adds 64 to its origin
modulo 256, so 127 becomes -65. Its paths then lie in the tail, where the
noise reading hides them, and the step brings them into the span. The other
origins stay. The previous origins are kept for the walk in a register
bank behind one clock gate. The lanes are idle at burst_done, so every result of the period has
passed its first-path update, and the scheduler issues no job in that cycle,
so the next period's first job carries the new origin. A result whose origin
differs from that of the report holding its add is aligned to it (section
4.5).

5 Profile accumulator
=====================

5.1 Words
---------

Slot s word w (bins 8w to 8w+7) is macro s[6:5], address {s[4:0], w}, and
bin 8w+j sits in bits [32j+31:32j]. Only the operation travels with an
access. The returned word of a read is the word registered in its compare
cycle, loaded into a return register behind a clock gate and held until the
next read returns. readout_data_valid pulses four cycles after the grant.

5.2 Bin word
------------

A profile bin is a 32-bit word {E, M} in units of 2^12 LSB^2 of Y. Table 5.1
gives its fields.

.. table:: Table 5.1 Bin word

   =====  =====  ==========================================================
   Bits   Field  Meaning
   =====  =====  ==========================================================
   31:26  E      exponent, 0 to 63
   25:0   M      mantissa, value M 2^(max(E, 1) - 1) units
   =====  =====  ==========================================================

E = 0 holds a value below 2^25 exactly, with M[25] = 0, and every word with
E of 1 or more has M[25] = 1. An unsigned compare of two words therefore
orders their values, and a value below 2^25 units is the plain integer.

bin_scaler encodes the lane's bin m (16 bits) and bin_exp e as follows, one
bin a cycle, in three stages (inputs, leading one of m with the shift and E,
one 16-to-26-bit shift).

1. v = floor(m 2^e / 2^12).
2. A v below 2^25 gives {0, v}.
3. Otherwise, with k = floor(log2 v), E = k - 24 and M = floor(v / 2^(E - 1)),
   which keeps the 26 leading bits of v.

An E above 63 would give {63, 2^26 - 1}. v is below 2^67, so E stays at 42
or below.

5.3 Add
-------

The accumulator adds two words a and b over the compare, modify and finish
cycles of the loop, as Table 5.2 gives. Each word has the base
max(E, 1), and a is the word with the larger base (either when they are
equal).

.. table:: Table 5.2 Add of two bin words

   =======  ==============================================================
   Cycle    Work
   =======  ==============================================================
   compare  The bases of the old word, taken from the macro outputs, and
            of the operand are compared. Their difference and order are
            registered, with four copies of the order.
   modify   M_a and M_b >> (base_a - base_b), 0 for a shift of 26 or
            more, are registered with base = base_a.
   finish   S is the sum of the two. An S of 2^26 or more is halved
            (floor) and base rises by one. The word is {0, S} when base
            is 1 and S is below 2^25, otherwise {base, S}, and a base above
            63 gives {63, 2^26 - 1}.
   =======  ==============================================================

The bits of b below the step of a are lost, so a sum keeps 26 significant
bits and is exact below 2^26 units. Adds to one word take effect in grant
order, and above 2^26 units the result depends on that order. A word holds
up to about 2^88 units and a lane bin is below 2^67, so a bin would need
2^21 adds of the largest lane bin to saturate.

update_data holds the operand in the compare and modify cycles of its add,
two and three cycles after the grant. The tracker writes the first bin of
its next beat into the staging register four cycles after a grant at the
earliest, so the operand is stable when it is read. The cycles of two adds
in a row would overlap, so an add is not granted in the cycle after an
add's grant. Clears and reads may be.

6 Report
========

6.1 Walk
--------

At walk_start the report latches rel_threshold and toggles snap_req_tgl. It
then asks for slots 0 to 127 in order. A slot that holds a beam is handed to
the moment stage, which reads its profile twice.

1. The first pass reads words 7 to 0 without clearing and finds the peak.
2. The second pass reads and clears words 7 to 0 and forms the sums.

lock_valid holds every update of the slot from the first read to the last,
so both passes see the same profile. A result's add that began before the
lock finishes first (section 3.5). The next read of a pass is issued while
bin 4 of the current word is taken, which keeps each word in the return
register for its eight bins. walk_done is pulsed once the last read of the
walk has been granted.

The moment stage, the arithmetic and the beat output work on three slots at
once. A slot that holds a beam takes about 210 cycles. A walk of 128 such
slots took 27,025 cycles in the unit check with random stalls on both sides.

6.2 Moments
-----------

The first pass keeps the largest word P by unsigned compare, and the
threshold is M_P >> rel_threshold. The second pass takes each bin {E, M} on
the scale of the peak, as f = M >> (max(E_P, 1) - max(E, 1)), 0 for a shift
of 26 or more, in one pipeline stage of its own. f is below 2^26, the peak
gives M_P, and while P is below 2^26 units f is the bin itself. Bins are
taken from 63 down to 0, and a bin counts when f is at least the threshold.
Three running sums replace the products.

- S = S + f[n]
- A = A + S (the S of the step before), for the 64 bins
- B = B + A (the A of the step before), for the 64 bins and one empty step

After the pass M0 = S, M1 = A and M2 = 2B - M1, since B = sum n (n + 1) / 2
f[n]. M0 is below 2^32, M1 below 2^37 and M2 below 2^43, on ports of 38, 43
and 49 bits. Each sum is split into a 24-bit low half and a high half that
runs one cycle behind on the registered carry.

6.3 Mean and spread
-------------------

Table 6.1 gives the arithmetic. Every adder is 33 bits or less, with
registered carries between the halves of wider values. When M0 is 0 both
results are 0 and the beam's beat A has empty set.

.. table:: Table 6.1 Report arithmetic

   ====================  ======================  ====================  ======
   Step                  Method                  Width                 Cycles
   ====================  ======================  ====================  ======
   V = M0 M2 - M1^2      shift and add of        96-bit accumulator    47
                         M2, -M1 or M2 - M1 per  in three 32-bit
                         bit pair, limbs skewed  limbs, V < 2^86
                         by a cycle each
   floor(M1 2^16 / M0)   restoring division,     39-bit remainder      44
                         two cycles a bit        in two halves
   isqrt(V 2^32)         digit recurrence, two   62-bit remainder      118
                         cycles a bit            in two halves
   floor(root / M0)      restoring division      as above              44
   ====================  ======================  ====================  ======

The division of M1 runs beside the variance. Both quotients fit 22 bits
because M1 <= 63 M0 and the spread is less than 32 bins. floor(root / M0)
equals the interface's floor(isqrt(V 2^32) / M0) exactly.

The mean delay field is floor(M1 2^16 / M0) + (origin - 8) 2^16 with the
origin of section 4.5.

6.4 Beats, snapshot and counters
--------------------------------

The beam beats and the status beat are those of the interface
specification. The output registers load the next beat when rpt_tvalid is
low or rpt_tready is high, and a beat does not change while it waits. A
status beat still waiting goes before the beams of the next walk.

snap_ack_tgl is taken through a two-stage sync_cell. When it equals
snap_req_tgl, snap_received and snap_dropped, which the rx side holds
stable, are registered together with the core's drop, profile and
saturation counters. The status beat follows once every beam of the walk
has been sent and the snapshot has arrived.

7 Verification
==============

The unit checks stand in tb/unit/backend and run in Verilator with run.sh,
which prints a pass and fail count. Table 7.1 lists them. ``make
unit-backend`` runs them in CI and in sign-off, and passes only when all
five print their PASS line and no failure.

.. table:: Table 7.1 Unit checks

   ================  ==============================================================
   Check             Content
   ================  ==============================================================
   tb_profile_pairs  every pair of update, clear, read-and-clear and read at
                     distances 1 to 4, on one word and on two words of one
                     macro, against the add of Table 5.2 in grant order;
                     operands of small, plain, near-2^25, any-exponent and
                     near-top words, each presented in its compare and
                     modify cycles; 2,000 random accesses on a few words of
                     all four macros; the slot lock; no request taken
                     during the reset sweep
   tb_beam_pairs     every pair of merge, clear and read at distances 1 to 4,
                     on one word and on the next word; 3,000 random
                     accesses of all five operations on four words
   tb_bin_scaler     15,360 bins over every exponent against the encode of
                     section 5.2, and the one-hot bin select of each. At
                     each exponent the mantissas 0 to 15 and the smallest
                     and largest of each leading-one position come first,
                     then 200 random ones.
   tb_report         four walks, 254 profiles of bin words of every exponent
                     from report_vectors.py, which computes section 6.2 of
                     the interface in Python and asserts that the running
                     sums of section 6.2 agree, with bins at the threshold
                     and one step below it at large exponents; random
                     stalls on the reads and on rpt_tready, beats held
                     while stalled, latched rel_threshold, status counters
                     with the saturation count driven past its limit
   tb_backend_slots  tracker, accumulator and report together: a beam takes
                     slot 0, loses it unconfirmed, and a second beam takes it
                     while 24 results of the old owner arrive through the
                     change; the next report holds the new owner's results
                     alone. Then 128 holders fill the slots, a beam within
                     margin leaves them, and a stronger one displaces the
                     weakest holder.
   ================  ==============================================================

tb/bins holds one more accumulator check, tb_profile_format, which
``make unit-bins`` runs in Verilator. It adds operands from the encode of
section 5.2 (tb/bins/format.svh) and runs every pair of add, clear,
read-and-clear and read at distances 1 to 6, on one word and on the next
word, then 4,000 random accesses. Every return is compared with the add of
section 5.3 in grant order, and no word may be granted within 5 cycles of
its last access.

Each check was seen to fail on a changed design. tb_profile_pairs fails
when a sum past the top word is not saturated, tb_report with a strict
threshold compare, and tb_bin_scaler on 485 bins with bit 2 of the mantissa
left out of the leading-one search (those of 2^25 units or more whose
mantissa leads with that bit). ``make mutant-tests`` runs the last. The
checks were seen to fail, in the forms they had before the bin word,
without the second bypass source (the assertion fires), without the
write-back hold, with a wrong square-root trial, without the ownership
check, without the owner-change clear and with the bin select taken one
stage early.

Not covered by these checks: more than one pending cell clear at once,
burst ends while a walk is open (they make no boundary), results that race
a walk under another origin, results that meet the burst sweep from
both lanes under stall, and results of one beam and burst with different
filter_shift values.

8 Size and timing
=================

Each unit was synthesized alone for the ASAP7 LVT SS libraries at 678 ps,
with 100 ps input and output delays. The figures are estimates with ideal
clocks and fan-out wires, before any repair, and rest on the macros'
typical views.

.. table:: Table 8.1 Synthesis of each unit alone

   =============  =====  =========  ===========  =====================================
   Unit           Cells  Registers  Worst slack  Worst stage
   =============  =====  =========  ===========  =====================================
   beam_tracker   16142  6118       -1.4 ps      aligned add: lane beat of the step
                                                 to the result engine's state
   profile_accum  6223   1666       -80.0 ps     loop modify cycle: swap and
                                                 alignment shift of the add
   report         5849   1854       -11.6 ps     divider remainder half
   =============  =====  =========  ===========  =====================================

The back end comes to 28,214 cells. The tracker holds 249 clock gates and
the accumulator one for the returned word. The slot table is still the
largest part of the tracker: 2,688 gated flops for owner and noise, 128
reset valid bits, 128 slot_waiting bits and a 23-bit, 128-way read port.

Synthesis's estimate of the layout rates the tracker as met at 678 ps with
1 ps to spare. The modify cycle misses by 80.0 ps in this count, which times every net at
its full fan-out: the order of the bases steers 26 bits of swap in each bin
before the alignment shift. Synthesis's estimate of the layout, with those
nets buffered, rates the accumulator as met at 678 ps with 0 ps to spare.
