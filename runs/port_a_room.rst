Port a room: link_full per macro and six-entry write queues
===========================================================

In the sustained line-rate case (after reset VOQ_LIMIT 0xFFFFF, EVICT_BYTES
0 and EVICT_PKTS 8, 500 packets to each of queues 0, 8, 16 and 24 with no
grant, then 64-byte packets back to back, 31 in 64 to one of those four and
the rest to one of queues 32 to 63, DRAM grants first, reads in 40
clk_quarter cycles, an 8,192-cycle window after 6,000 cycles) in_ready fell
with a cell waiting in up to 5 cycles of the window, with more than 1,000
cells free. Every stall was a later cell of a packet that the enqueue held
back because link_full was high.

Cause
-----

link_full stopped port a while any of the eight link write queues held three
or more entries. In the window every stall of the frozen RTL came from a
queue on another macro than port a's own. With that term taken to port a's
own macro, a longer window still lost cycles on the own macro: a run of
descriptor writes (inter-packet links) and port b writes to one macro whose
cells the on-chip lane was reading every other cycle kept that queue at three
entries for five cycles, since each retire was matched by a new write, and
port a waited for the whole run.

Fix
---

* link_full is a mask with a bit for each macro, set by that queue's
  five-entry flag, by a held write (every bit) and by a descriptor retry due
  on that macro. The enqueue ANDs it with its own registered one-hot of port
  a's macro, the bank of the previous cell (the bank write register while it
  is valid, else the last bank it held), so a queue on another macro never
  stops it and port a's cell no longer travels to the link store and back.
* Each write queue has six entries. Descriptor, port b and held writes find
  room below four entries, from the same registered four-entry flag as before
  (renamed shared_full), so the hold and the retry behave as they did and
  chase_cases still reaches its hold targets. Port a waits only at five
  entries. The queue keeps its tail and its occupied slots in registers, so
  the entry write enables and the bypass lookups start from registers.

New assertions: link_bank_wrong (the enqueue's bank select equals the macro
of previous_cell whenever port a is valid), shared_past_room (no write other
than port a's enters a queue at four entries), occupied_wrong (the occupied
slots agree with the count) and port_a_meets_retry (port a is never presented
on the macro of a descriptor retry due in the next cycle). port_a_past_full,
port_a_without_room, nearly_full_wrong and full_wrong were moved to the new
limits.

Figures
-------

in_ready low with a cell waiting, in the window. "Stimulus" is an
uncommitted copy of the bench with the case above (the bench's own random
source, seeds as given, -O0 build); line_rate is the bench's run of the same
case (``+test=line_rate``), whose scheduler model and traffic differ in detail.

.. list-table::
   :header-rows: 1

   * - Run
     - 6b6e8a4 (before)
     - cbe564e (link_full per macro)
     - 68ef298 and 67f4e25 (six entries)
   * - stimulus, seeds 1 to 8, 8,192 cycles
     - 1, 5, 3, 3, 0, 4, 2, 1
     - 0 each, also seeds 9 to 12
     - not run
   * - stimulus, 32,768 cycles
     - not run
     - 0, 5, 0, 0 (seeds 1 to 4)
     - 0, 0 (seeds 1, 2); seed 2 again on 67f4e25: 0
   * - line_rate, seeds 1 to 4
     - 0, 0, 0, 3
     - not run
     - 0, 0, 0, 0 (68ef298); 0 for seeds 1 and 4 on 17df126

The stall of seed 2 on cbe564e held port a for five cycles at cycle 50,853
while macro 5's queue stayed at three entries: the lane claimed macro 5 in
every other cycle and four descriptor writes in a row went to it. With six
entries the deepest queue in the 32,768-cycle windows held 4 entries (2
cycles). line_rate's egress (270 to 274 Gb/s) fails on every RTL and is not
changed here.

Gate 1 (``make floorplan NUM_CORES=2 && make timing-gate TIMING_DB=2_scan
NUM_CORES=2``):

.. list-table::
   :header-rows: 1

   * - Commit
     - worst slack
     - endpoints below the margin
     - worst family
   * - 68ef298
     - +185.3 ps
     - 128
     - queue.entry_word (descriptor cell through the modulo-6 tail), then
       evict_link_word and lane_link_word (modulo-6 lookup), and
       u_enqueue/bank_write_valid at +218.4 (previous_cell through the retry
       compare and the new select)
   * - 67f4e25
     - +181.0 ps
     - 11
     - u_enqueue/bank_write_valid, queue_head, queue_count, ready and
       u_link_store/a_push, launched from clk_half through the retry term
       inside the mask
   * - 17df126
     - +238.3 ps
     - 0
     - none below the margin

On 68ef298 the link macros' addr_in kept +247.9 ps and the queue flags
+271.4 ps.

Unchecked
---------

* The equivalence runs and the proof of the four-entry flag in the review
  of TG-1 to TG-3 were not repeated for the six-entry queue, and the Murphi
  models, which have no link write queues, were not run.
* ``make sim`` ran on the RTL of 67f4e25: 12 of 12 pass with ingress
  288.0, egress 287.9, HBM 144.0 and 144.0 Gb/s and a grant latency of 13
  cycles, in 73.6 s on the shared machine. 17df126 changes only how the
  same stop condition is split between the link store and the enqueue, and
  its ``make sim`` was not run. Its further runs and line_rate ran on an
  -O0 build of the bench.
* link_bank_wrong and occupied_wrong were seen to fail on planted RTL (the
  select without the bank write register, and occupied slots that a retire
  never clears).
* Mutants and coverage (``signoff run ... --only mutants,coverage``) were
  not run. No bench run fills a queue to six entries; directed_3 reaches
  five.
* The queues add 656 flops to the link store (two entries of 41 bits for
  each of the eight macros) and were not placed.
