.. ============================================================================
.. lane_sched.rst : lane scheduler unit specification
.. ============================================================================

=========================
lane_sched unit datasheet
=========================

1 Function
==========

lane_sched turns each READY half of the RE buffer into one job for every
enabled cell of the half's carrier, hands the jobs to the measurement lanes,
and releases the half once every job on it has finished phase B. It also marks
the end of each SS burst for the beam tracker before the first job of the next
burst.

2 Ports
=======

Table 2.1 lists the ports. L is the parameter LANES.

.. table:: Table 2.1 Ports

   ==============  ===  ==========  ============================================
   Port            Dir  Width       Meaning
   ==============  ===  ==========  ============================================
   cp_assign       in   1           the RE buffer assigned half assign_half
   assign_half     in   1           the half assigned
   cell_en         in   32          cell enables, index carrier x 8 + cell
   cell_nid        in   32 x 10     N_ID of each cell
   cell_origin     in   32 x 8      delay origin of each cell
   settings        in   23          det_threshold, filter_shift and
                                    first_threshold of the active set
   cp_ready        in   1           half cp_ready_half became READY
   half_hdr        in   2 x 9       header of each half
   half_shift      in   2 x 3 x 5   shifts of each half
   half_writing    in   2           each half is being written
   half_release    out  1           one-cycle pulse, free half release_half
   job_valid       out  L           a job is offered to that lane, one-hot
   job_ready       in   L           the lane can take a job
   job             out  job_t       the job, shared by all lanes
   job_settings    out  23          the settings of the job's half
   b_done          in   L           a lane finished phase B of a job
   b_done_half     in   L           the half of that job
   lane_busy       in   L           the lane holds a job or unsent results
   job_expected    out  1           jobs of the running burst are on their way
                                    (section 5.1)
   burst_done      out  1           one-cycle pulse, end of a burst
   ==============  ===  ==========  ============================================

All outputs are registered, job_settings through a two-way multiplexer
selected by the job's half.

3 Cell lists
============

In the cycle of cp_assign the unit copies the enables and N_IDs of the eight
cells of the half's carrier (taken from half_hdr, which the RE buffer loads
with the assignment) into that half's list, with the count of enabled cells,
and copies the settings into that half's set. The list and set of a half
that is still queued are never overwritten. job_settings gives the set of
the half of the job on offer, which stays queued until the job has finished
phase B, and the lane takes it with the job. The delay
origin is not copied. It is read from cell_origin when the job is issued.

The RE buffer assigns the half at the carrier-port's first RE, which leaves
the transform 27 cycles after the last sample of symbol 1. A carrier-port
keeps the configuration in force at its first beat for the following reasons.

- A configuration is applied at a carrier-port boundary, the first beat of a
  carrier-port's symbol 1, and the parser signals the boundary before the
  carrier-port's cp_start. The assignment follows cp_start, so a
  configuration applied at the carrier-port's own boundary is included.
- The next boundary is the first beat of the next carrier-port. At most one
  carrier-port starts in any 1.9 us (2,802 cycles), and the assignment comes
  about 950 cycles after cp_start at even pacing and earlier in a burst.
  Whatever the pacing, the next carrier-port can start only after this one's
  256 beats of symbols 2 and 3, at least 512 cycles after the last sample of
  symbol 1, so the copy always precedes it.
- A carrier-port broken before the next boundary takes no list, because its
  half is freed or it never had one.

The settings copied with the list are therefore those of the carrier-port's
first beat, as section 4.1 of the interface specification requires, however
late its jobs are issued and its results judged.

4 Queue and issue
=================

4.1 Order
---------

Halves are queued in the order of cp_ready. A half whose list has no enabled
cell is not queued and is released in the next cycle. The head is the oldest
queued half that still has cells to issue. When the head has issued all its
jobs, the next half becomes head while the old one waits for its completions.

4.2 Jobs
--------

The head issues one job for each enabled cell in increasing cell order. A job
is issued when no job is on offer and some lane has job_ready. It goes to the
lowest such lane. Table 4.1 gives the job fields. They are registered at issue
and held until the transfer.

.. table:: Table 4.1 Job fields

   ===============  ================================================
   Field            Source
   ===============  ================================================
   half             the head half
   hdr              half_hdr of that half
   cell_index       the cell, 0 to 7
   n_id             the copied N_ID
   origin           cell_origin[carrier x 8 + cell] at issue
   shift1 to 3      half_shift of that half
   ===============  ================================================

job_valid is held for the chosen lane until job_valid and job_ready are both
high, which is the transfer. A lane must keep job_ready high until it takes
the offered job. The next job can be issued in the cycle after a transfer, so
a job is issued every second cycle when lanes are waiting.

4.3 Release
-----------

Each queued half counts b_done pulses that name it, up to two in a cycle. The
half is released (half_release with release_half, one cycle) when it has
issued all its jobs and its count equals its number of enabled cells. At most
one half is released a cycle, half 0 first. The release pulse leaves one cycle
after the condition is met.

5 Burst ends
============

The unit keeps the parity of the last carrier-port whose jobs it started.
Before the first job of a head half whose parity differs, it waits until no
job is on offer, no lane has taken a job for two cycles and lane_busy is low
for every lane, so that the tracker has taken every result of the old burst.
It then sends burst_done for one cycle and issues the half's first job in the
next cycle at the earliest. The first carrier-port after reset sends no
burst_done. A half without enabled cells does not count as started and does
not change the kept parity.

5.1 Jobs on their way
---------------------

job_expected tells the lanes that jobs will come without a burst end, so
that a lane keeps its frame waiting for them (lane unit datasheet, section
9). A half counts when its parity equals the kept parity, or no parity is
kept yet, and either of the following holds:

- it is being written (half_writing, or cp_ready naming it in this cycle)
  and its carrier has an enabled cell,
- it is queued with jobs still to issue.

job_expected is the OR over the two halves, registered, and it is low
while a half of a new burst is queued with jobs left. A half of a new burst
does not count, and nothing counts while one is queued, because its burst
end needs every lane idle, and a lane that waited for a job would never
become idle. cp_ready covers the
cycle in which a half has left WRITING and has not yet joined the queue.
A half whose carrier-port is aborted leaves WRITING, and job_expected
falls.

6 Rate
======

A lane takes a job every 512 cycles. With two lanes, eight cells of one
carrier-port take 4 x 512 = 2,048 cycles of lane time, and with one lane five
cells take 2,560, both within the 2,802 cycles between carrier-ports. Issue
adds two cycles per job at most. The scheduler holds at most two halves, which
is all the RE buffer has.

With one lane, five cells and evenly paced carrier-ports at 1.9 us, the
even_pacing run of the top-level bench gives the following times from a
carrier-port's cp_start. Its half is assigned after 953 cycles, is READY after
3,078 and is released after 5,625 (5,766 in release 1.2.1, whose first job
waited for its frame position). The next-but-one carrier-port takes its
first RE after 6,556 cycles, so the half is free with 931 cycles to spare.
A half taken at cp_start would have been needed again after 5,604.

7 Outcomes of meeting requests
==============================

Table 7.1 gives the outcome of events in one cycle.

.. table:: Table 7.1 Events in one cycle

   ====================================  =======================================
   Events                                Outcome
   ====================================  =======================================
   cp_ready of one half and release of   both take effect, the other half
   the other                             becomes the older one
   b_done of two lanes for one half      both are counted
   job transfer and a new issue          the new job is issued a cycle later
   two lanes with job_ready              the lower lane gets the job
   ====================================  =======================================

8 Reset
=======

rst_n is registered once in the unit. Reset empties the queue, drops any job
on offer, clears the counts and forgets the last parity, so the next
carrier-port sends no burst_done. Cell lists are not reset.
