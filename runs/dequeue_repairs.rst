Dequeue repairs: records in a stretched clk_half period, DRAM packet start at the merge
======================================================================================

Two changes to the dequeue and its neighbours. The first makes the checks on
the one-entry records to clk_half true of the design during reset (commit
f39b2ed). The second starts a DRAM packet at the merge only when its first two
cells can leave back to back. The egress target of 288.0 Gb/s in the
sustained workload with random queues was not reached, and the section
"Remaining loss" names the hand-over that still loses cycles.

Records lost in a stretched period
----------------------------------

The on-chip lane keeps its departure and its head write-back each in one
pending register until the next half_tick. A div_sync pulse keeps half_tick
low for three more core cycles, so a lane sending 64-byte packets can end two
packets inside one stretched clk_half period, and the second departure
overwrites the first. The chip pulses div_sync in every reset, also in
mid-traffic, and the reset then clears every count that the lost record would
have changed. record_lost nevertheless failed before the core domain was in
reset. The DRAM lane's departure (depart_record_lost), the eviction engine's
take (take_record_lost) and the DRAM read engine's region step
(region_step_lost) have the same one-entry record and the same hazard. The
pop records and the head request are made only once per clk_half period, and
the enqueue's record stalls the ingress instead of losing an event.

Fix. vqm_reset_sync has a seen output (any of its four stages set), and the
core one reaches the four checks as core_reset_seen. Each check holds unless
it is high. The first flop is included because a div_sync pulse that starts
in reset can stretch the period from the cycle after the one in which the
first flop has sampled rst_n low, and only checks read the signal. The plan's
"Crossings between clk_core and clk_half" gives the rule. Only checks read the new port, so synthesis
removes it.

Test. Stimulus kept outside the repository ran 60 resets in traffic of
mostly short packets, with div_sync one or two cycles after rst_n and
out_ready high in 3 of 4 cycles, on NUM_VOQ 64. A monitor of the old check
conditions found no overlap in any of them, so the failing case was not
reproduced here and the change is not seen to fail before the fix. The
committed test is left to the testbench's author.

DRAM packet start at the merge
------------------------------

The item workload (four EVICTED queues with 500 packets each in DRAM, then
64-byte packets back to back, 31 in 64 to one of the four at random and the
rest to one of 32 on-chip queues at random, DRAM lane granted first, HBM
reads in 40 clk_quarter cycles, out_ready high, 8,192 cycles measured after
6,000) was run by stimulus kept outside the repository on a bench built at
-O0. Each lost cycle was classed by the cells around it on out_data (D or O
for the lane, F and L for a packet's first and last cell).

On f39b2ed the largest class was a DRAM packet holding the east port between
its first and last cell (DF>DL): the lane reads no cell in a phase 2 cycle,
so a two-cell packet begun in phase 1 sends its second cell two cycles after
its first. The merge passed packets in the order their first cells arrived,
so the port waited although other packets were ready.

Fix. The DRAM lane gives the merge its second side register's valid
(side_next_valid), a cell that reaches the merge in the next cycle. A DRAM
packet joins the merge's order only when its second cell is due next cycle,
or with its first cell when that is also its last, and its first cell waits
in the DRAM buffer meanwhile. A packet of the same queue from the on-chip
lane cannot be granted before the DRAM packet's last cell has been read, so
the deferral cannot let it pass. The grant-to-first-cell limit is unaffected,
because on-chip starts are unchanged.

.. list-table:: Item workload, egress Gb/s (lost cycles in the window)
   :header-rows: 1

   * - Bench seed
     - f39b2ed
     - with the deferral
   * - 1
     - 286.35 (47)
     - 279.63 (238)
   * - 2
     - 285.47 (72)
     - 286.84 (33)
   * - 3
     - 285.54 (70)
     - 286.38 (46)

.. list-table:: Lost cycles by class
   :header-rows: 1

   * - Class
     - f39b2ed, seeds 1, 2, 3
     - deferral, seeds 2, 3
   * - DF>DL, DRAM packet across the phase 2 gap
     - 13, 26, 22
     - 0, 0
   * - DL>DF, between DRAM packets
     - 6, 11, 9
     - 16, 13
   * - DL>OF, DRAM packet before an on-chip one
     - 6, 12, 12
     - 6, 4
   * - OL>OF, between on-chip packets of different queues
     - 22, 23, 26
     - 11, 29
   * - other
     - 0, 0, 1
     - 0, 0

Seed 1 with the deferral lost most of its cycles in 116 clk_half cycles in
which the scheduler model had credits in both lanes and no queue whose
records allowed a grant (10 and 14 such cycles on f39b2ed), and in 238 lost
cycles no grant was held by either lane in only 3. The cause of that run of
empty records was not traced, and the change may have moved the workload into
it.

Remaining loss
--------------

Every lost cycle of seeds 2 and 3 with the deferral fell at a packet boundary,
and at all but one of them the on-chip lane held two or more grants.

* Between on-chip packets of different queues the on-chip lane loses one
  cycle of bank reads. Its link port makes one read per cycle, and the first
  cell of a queue's head packet is known only from the link word of the
  queue's retained cell, which the head response names. The read ahead
  already reads that word in the cycle after the last cell's follow read, so
  a two-cell packet of a new queue takes three port cycles. While the DRAM
  lane has no cell at the merge this shows on out_data. Removing it needs the
  next queue's first cell before the switch, from a second read or from the
  descriptor's head record, which was not done.
* After a DRAM packet the DRAM lane's next cell is late by the phase 2 gap or
  by its egress credits. Its four credits cover its four-cycle round trip only
  while the east port takes every DRAM cell on arrival. The lane added no
  cycle of its own in any window (no cycle with a held grant that it could
  start and did not).

Making the request of the on-chip lane's next head in a cycle that starts a
grant (it is skipped today) was tried and lowered seed 1 to 282.62, and a
DRAM buffer of 8 entries stopped the descriptor's four-entry DRAM departure
queue (assertion at vqm_descriptor.sv line 1189). Neither is in the tree.

Checks
------

The figures of make sim and sim-more on the final commit, and gate 1, are in
the table below. The item workload and the reset stimulus are not in the
repository, and the item workload was run on three seeds only.
