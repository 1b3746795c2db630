Record order: DRAM eligibility ahead of the round robin
=======================================================

The line_rate run of ``make sim-more`` reads 283.01 Gb/s egress on f2d2858
and loses 142 cycles of its window. Most of them fall in stretches in which
the DRAM lane holds no grant while the descriptor engine holds staged DRAM
packets that no status record has reported yet. In a change that serves a
queue marked by a change of its DRAM-tier eligibility ahead of the
scheduler port's round robin, the same run reads 285.89 Gb/s. The bench's
sustained workload loses more with it, 287.6 Gb/s against 288.0 and HBM
read 143.8 against 144.0, which puts sign-off's goal items
bench_egress_gbps and bench_dram_read_gbps (signoff/vqm.limits.toml) below
their minimum. The change is therefore kept out of the RTL, as
runs/record_order.patch against f2d2858 (RTL and documents, applied with
``git apply`` to a copy). Sign-off was not run on it.

Where the cycles went
---------------------

A scratch monitor in a copy of the bench (not committed) sampled the merge,
both lanes, the DRAM read engine's slots, the descriptor's staged minus
granted count of queues 0, 8, 16 and 24 and the scheduler model's view of
them in every cycle. Each cycle of the window without a cell out was classed
from the merge's state in the cycle before it and from each lane's state in
the cycle whose read or word would have reached the merge then (three cycles
earlier). The monitor counts the same 142 cycles as the run. The build was
at -O0 and gives the same figures as tb/run.sh's build for seed 1.

.. list-table:: Lost cycles on f2d2858, line_rate
   :header-rows: 1

   * - Class
     - Seed 1
     - Seed 2
     - Seed 3
   * - DRAM lane without a grant, staged DRAM packets not yet reported 12
       cycles before; the on-chip lane in a queue switch (or, in a few, with
       a read but no cell word, a head response pending or no grant)
     - 77
     - 65
     - 56
   * - DRAM lane without a grant and nothing staged ungranted
     - 5
     - 4
     - 3
   * - a DRAM packet across the lane's phase 2 gap
     - 30
     - 22
     - 26
   * - no packet at the merge, a DRAM start moved by the phase 2 gap, the
       on-chip lane in a queue switch, waiting for a head response or
       without a grant
     - 30
     - 24
     - 27
   * - total, egress
     - 142, 283.01 Gb/s
     - 115, 283.96
     - 112, 284.06

Outside the class of a DRAM packet across the gap, the on-chip lane had no
cell either in every lost cycle. With 64-byte packets of a new queue each
time, it spends one cycle in three on the retained cell's link read, so
alone it gives two thirds of the line rate, and a stretch without a DRAM
grant loses one cycle in three.

Cause
-----

A DRAM queue's bundle is staged one packet per beat, and each staged packet
reaches the descriptor engine as an eligibility record
(rtl/vqm_dram_read.sv line 468) whose row marks the queue at the scheduler
port (rtl/vqm_descriptor.sv lines 713 and 1150). On f2d2858 the port served
marked queues round robin, one record per clk_half cycle
(rtl/vqm_sched_port.sv lines 243 to 271), and with the 32 on-chip queues
marked by every completion, grant and departure, a DRAM queue's record
waited behind them. The scheduler may grant only what a queue's last record
reported, so the DRAM FIFO ran empty while packets sat staged. On seed 1
queue 16's eligibility rose by one packet every four cycles from cycle
20525. The scheduler model sent two grants for it at 20537 and 20539 and the
next at 20589, after the queue's next record, and meanwhile the window lost
10 cycles. The plan's section "Throughput and latency budgets" names this
limit, measured on the sustained workload (runs/dram_lane.rst).

Change
------

In runs/record_order.patch the descriptor engine drives status_mark_dram_mask, the row of the
eligibility record it applies (the same row it already ors into
status_mark_mask). The scheduler port keeps a second mark vector from it,
and a queue so marked goes ahead of the round robin, lowest number first,
in at most every other record. The round robin keeps a pointer of its own,
which such a record does not move, so it reaches every marked queue as
before. Picking a queue clears both of its marks. The patch also gives
the order in doc/interface.rst ("Scheduler port"), doc/units.rst and
doc/plan.rst ("Scheduler port").

A variant without the every-other limit gave the same line_rate figures on
seeds 1 to 3, since a beat, and so an eligibility change, comes at most
every other clk_half cycle.

The cost was not synthesized. By count it is NUM_VOQ + 8 flip-flops (the
mark vector, the round robin pointer, the turn bit) and about as many gates
again for the marks' next state, group ors and a first-set encoder over the
mark vector, roughly 330 cells at NUM_VOQ 64. The pick gains one 2:1 mux
after the round robin's own pick, in the clk_half domain. No new loop: the
new mask comes from the descriptor's registered eligibility record, and the
port registers it.

Results
-------

==================================  ==============  ==============  ==============
line_rate (-O0 build with monitor)  seed 1          seed 2          seed 3
==================================  ==============  ==============  ==============
f2d2858                             283.01 (142)    283.96 (115)    284.06 (112)
with the patch                      285.89 (60)     284.91 (88)     285.96 (58)
==================================  ==============  ==============  ==============

(egress Gb/s, cycles lost in brackets). On seed 1 the read channel carries
142.4 Gb/s against 139.2, and the lost cycles are:

.. list-table:: Lost cycles with the change, line_rate seed 1
   :header-rows: 1

   * - Class
     - Cycles
   * - DRAM lane without a grant, staged packets not yet reported 12 cycles
       before (record and grant latency at the arrival front)
     - 44
   * - DRAM lane without a grant and nothing staged ungranted
     - 16
   * - a DRAM packet across the phase 2 gap
     - 0

The phase 2 class is gone on seed 1 and down to 2 on seeds 2 and 3. What
is left are cycles in which the DRAM lane waits for the record and grant of
packets staged just before, or has nothing staged at all, while the on-chip
lane switches queues.

Checks
------

tb/run.sh on a copy with the patch applied (its -O2 build, 4 jobs):

.. list-table::
   :header-rows: 1

   * - Run
     - f2d2858
     - with the patch
   * - the 12 runs of design.json
     - not rerun here
     - 12 passed, 46.4 s of runs
   * - workload: egress, cells out of 8,192
     - 288.0, 8,191 (-O0 build with the monitor)
     - 287.6, 8,180
   * - workload: HBM write, read (Gb/s)
     - 143.9, 144.0 (same build)
     - 143.9, 143.8 (2,045 of 2,048 beats read)
   * - workload: grant latency (cycles)
     - 13
     - 13
   * - line_rate seeds 1, 2, 3 (egress Gb/s)
     - 283.01 (tb/run.sh), 283.96, 284.06 (-O0)
     - 285.89, 284.91, 285.96
   * - ``make sim-more``
     - not rerun here
     - 21 of 23 passed in 115.1 s of runs; the misses are the listed
       chase_cases and line_rate, and chase_cases prints the same seven
       unreached targets as f2d2858 does (-O0 build); release_time_low
       drains in 3,583 cycles at 0 to 2, 3,439 at 94 and 3,519 at 1024,
       with 33 reads each (not compared with f2d2858), and hbm_write_rate
       reads 144.0 with 4 and 8 queues

The monitor finds all 12 lost cycles of the workload's window with the DRAM
lane holding no grant and the on-chip lane without a cell, 7 of them in a
queue switch. The workload's scheduler model alternates the lanes, so while
both have reported packets the DRAM lane gets a grant every other clk_half
cycle, about the 31 packets in 64 that its queues need, and a DRAM turn that
finds nothing reported goes to the on-chip lane. Batched records probably
kept a pool of reported DRAM packets for those turns, and early records
leave it near empty; the pool was not traced. Two limits on the early
record, tried in -O0 builds of a scratch copy, gave back most or part of
the line_rate gain and still lost cells in the workload:

.. list-table::
   :header-rows: 1

   * - Early record only while the DRAM FIFO holds
     - line_rate seed 1
     - workload egress
   * - any number of grants (the patch)
     - 285.89
     - 287.6
   * - fewer than two
     - 285.61
     - 287.7
   * - none
     - 283.99
     - 287.8

Keeping both figures needs the port to send the early record only when the
scheduler's reported packets of the queue are nearly spent, that is the last
record's count less the grants accepted since it, which the port does not
keep. That was not built.

Not run
-------

* NUM_VOQ 128: tb/run.sh builds the bench at the RTL's default of 64.
* Synthesis, the timing gate and the layout, so the cell count and timing
  above are estimates.
* ``make formal`` and every sign-off check, coverage and mutants among
  them.
* The workload at other window starts, and line_rate seeds beyond 3.
