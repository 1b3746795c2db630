Dequeue repairs: records in a stretched clk_half period, egress hand-over
=========================================================================

The checks on the one-entry records to clk_half are now true of the design
during reset (commit f39b2ed). The egress target of 288.0 Gb/s in the
sustained workload with random queues was not reached. One change at the
dequeue merge was tried, committed as 0c7595d and withdrawn, and the section
"Remaining loss" names the hand-overs that still lose cycles.

Records lost in a stretched period
----------------------------------

The on-chip lane keeps its departure and its head write-back each in one
pending register until the next half_tick. A div_sync pulse keeps half_tick
low for three more core cycles, so a lane sending short packets can end two
packets inside one stretched clk_half period, and the second departure
overwrites the first. The chip pulses div_sync in every reset, also in
mid-traffic, and the reset then clears every count that the lost record would
have changed. record_lost nevertheless failed before the core domain was in
reset. The DRAM lane's departure (depart_record_lost), the eviction engine's
take (take_record_lost) and the DRAM read engine's region step
(region_step_lost) have the same one-entry record and the same hazard. The
pop records and the head request are made at most once per clk_half period,
and the enqueue's admission record stalls the ingress instead of losing an
event.

Fix. vqm_reset_sync has a seen output (any of its four stages set), and the
core one reaches the four checks as core_reset_seen. Each check holds unless
it is high. The first flop is included because a div_sync pulse that starts
in reset can stretch the period from the cycle after the one in which the
first flop has sampled rst_n low. Only checks read the new port, so
synthesis removes it. The plan's "Crossings between clk_core and clk_half"
gives the rule.

Test. reset_at_departure (make sim-more, from the testbench's author) lowers
rst_n at 16 offsets around the last cell of a 32-cell on-chip packet with
grants of two 64-byte packets held, and raises div_sync for two cycles one
cycle later. Its commit records record_lost failing at 13,807 ns (offset 10)
on the RTL before the fix, which was not rerun here. It passes on f39b2ed.
Stimulus of 60 resets in short-packet traffic, kept outside the repository,
never reached the overlap.

Egress in the sustained workload
--------------------------------

The workload of the report (four EVICTED queues with 500 packets each in
DRAM, then 64-byte packets back to back, 31 in 64 to one of the four at
random and the rest to one of 32 on-chip queues at random, DRAM lane granted
first, HBM reads in 40 clk_quarter cycles, out_ready high, 8,192 cycles
measured after 6,000) was run by stimulus kept outside the repository on a
bench built at -O0. Each lost cycle was classed by the cells around it on
out_data (D or O for the lane, F and L for a packet's first and last cell).

.. list-table:: Lost cycles on f39b2ed by class
   :header-rows: 1

   * - Class
     - Seed 1
     - Seed 2
     - Seed 3
   * - DF>DL, a DRAM packet across the lane's phase 2 gap
     - 13
     - 26
     - 22
   * - DL>DF, between DRAM packets
     - 6
     - 11
     - 9
   * - DL>OF, a DRAM packet before an on-chip one
     - 6
     - 12
     - 12
   * - OL>OF, on-chip packets of different queues
     - 22
     - 23
     - 26
   * - other
     - 0
     - 0
     - 1
   * - egress Gb/s
     - 286.35
     - 285.47
     - 285.54

At all lost cycles but two the on-chip lane held two or more grants (local
entries and FIFO) that it had not started, and at 25, 56 and 52 of them the
DRAM lane held two or more. In no cycle of any window did the DRAM lane hold a grant that it
could start and leave it unstarted.

Withdrawn change. Commit 0c7595d started a DRAM packet at the merge only
when its second cell would reach the merge in the next cycle, so that the
first cell waited in the DRAM buffer instead of holding the east port across
the phase 2 gap. The DF>DL class vanished and seeds 2 and 3 read 286.84 and
286.38 Gb/s, but seed 1 fell to 279.63 in a run of 116 clk_half cycles whose
records allowed no grant (10 and 14 on f39b2ed), and the bench's own workload
read HBM write and read 143.9 Gb/s against 144.0. The cause of either was not
traced, and the change was reverted.

Two other trials were dropped: asking for the on-chip lane's next head also
in a cycle that starts a grant lowered seed 1 to 282.62, and a DRAM buffer
of 8 entries overflowed the descriptor's four-entry queue of DRAM departures
(its assertion at vqm_descriptor.sv line 1189).

Remaining loss
--------------

* Between on-chip packets of different queues the on-chip lane loses one
  cycle of bank reads. Its link port makes one read per cycle, and the first
  cell of a queue's head packet is known only from the link word of the
  queue's retained cell, which the head response names. The read ahead
  already reads that word in the cycle after the last cell's follow read, so
  a two-cell packet of a new queue takes three port cycles, and the lane
  gives two thirds of the line rate. While the DRAM lane has no cell at the
  merge this shows on out_data (OL>OF). Removing it needs the next queue's
  first cell before the switch, from a read made while the lane waits for
  credits or from the descriptor's head record.
* The DRAM lane reads no cell in phase 2, so a two-cell packet begun in phase
  1 holds the east port for three cycles (DF>DL), and a DRAM packet that
  follows another one or precedes an on-chip packet arrives a cycle late when
  the gap falls between them (DL>DF, DL>OF). Its four egress credits cover its
  four-cycle round trip only while the east port takes every DRAM cell on
  arrival, so it cannot read ahead of the gap.

Checks
------

All figures are on the RTL of f39b2ed, which 9136cc8 keeps, with the
testbench author's runs merged (8be2b5f). The bench was built at -O0 from
the same sources, because two builds at -O2 did not finish in the time left.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - The 12 runs of design.json
     - 12 passed; ingress 288.0, egress 287.9, HBM write 144.0, read 144.0
       Gb/s, grant latency 13 cycles
   * - reset_at_departure
     - passed
   * - random seeds 7, 12 and 36 of sim-more
     - passed
   * - the other 14 runs of sim-more
     - not run on this RTL
   * - gate 1 (make floorplan and make timing-gate TIMING_DB=2_scan,
       NUM_CORES=2)
     - 0 endpoints below their margin, worst setup slack +227.6 ps against
       the margin of 222.2 ps

The random-queue workload and the reset stimulus are not in the repository,
and the workload was run on three seeds only. The failure of
reset_at_departure before the fix is taken from its commit and was not rerun.
