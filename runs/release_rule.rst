DRAM release rule
=================

The DRAM tier stopped making progress at RELEASE_TIME 0 to 2 and thrashed at
larger values when more evicted queues waited than there were returning
slots. This record gives the cause, the change to the DRAM read engine's
release decision, and the runs on the changed RTL.

Cause
-----

The engine's releasable[s] left out only a slot whose queue the DRAM lane
held on slot_hold. A fully staged bundle could therefore be released while a
DRAM grant of its queue waited in the DRAM FIFO, which the tier model's rule
forbids, and as soon as its packets were staged, before the status record
that reported them had been sent and the scheduler had answered. With the
record-to-grant round trip longer than RELEASE_TIME every bundle went before
its grant arrived. A released bundle whose grant was already in the FIFO then
held the lane on slot_wait, and the engine released another queue's bundle at
once to fetch it again, which passed the loss on to that queue.

Change
------

A staged bundle is releasable only when its packets are announced, no DRAM
grant of its queue is being checked, waits in the DRAM FIFO, is held or is in
service, a status record of its queue has been built from a count that
includes its packets, and 16 clk_half cycles have passed since that record or
the lane's last read of the queue. RELEASE_TIME counts after those 16 cycles.
A bundle fetched for a queue whose DRAM grant was refused since its previous
fetch also waits 4096 clk_half cycles. A release withdraws the bundle's
packets from the grant check first and frees the slot two clk_half edges
after the withdrawal reaches the descriptor, only if no grant of the queue
has appeared. Otherwise the bundle stays and is announced again. A
continuation with no free slot takes only a releasable bundle and otherwise
waits for its own slot. The scheduler port passes the DRAM FIFO entries, the
grant being checked, the queue of each status record and each refusal to the
engine.

Results
-------

Bench runs are those of ``make sim`` and ``make sim-more`` with the bench of
ffa24d6 merged, on the RTL of bf7b695 (``bash tb/run.sh`` with every run of
both lists). The figures before the change are those of the bench's commit
message, run on the RTL of 6b6e8a4, and the listed misses of
runs/directed_cases.rst. They were not run again here.

=======================================  ===============================  ===============================
Run                                      Before (6b6e8a4)                 After (bf7b695)
=======================================  ===============================  ===============================
release_time_low, RELEASE_TIME 0         56 of 800 packets in 8,000       800 of 800 in 4,047 cycles,
                                         cycles, a bundle fetched 12      33 reads, no bundle fetched
                                         times                            twice
release_time_low, RELEASE_TIME 1         72 of 800                        800 of 800 in 4,047, 33 reads
release_time_low, RELEASE_TIME 2         81 of 800                        800 of 800 in 4,047, 33 reads
release_time_low, RELEASE_TIME 94        66 of 800                        800 of 800 in 4,015, 32 reads
release_time_zero                        miss                             pass
make sim                                 12 of 12                         12 of 12, ingress 288.0, egress
                                                                          287.9, HBM write and read 144.0,
                                                                          grant latency 13
make sim-more, its 11 runs before the    9 of 11 (chase_cases,            9 of 11 (chase_cases,
bench merge                              release_time_zero)               dram_cases)
tier model                               5,677,777 states, pass           3,658,126 states, pass
=======================================  ===============================  ===============================

The run at RELEASE_TIME 0 reported::

  RELEASE_TIME 0: 800 of 800 DRAM packets left in 4047 cycles; 36 bundles,
  33 reads, 0 bundles fetched more than once, at most 1 times (queue 0
  bundle 1); 0 fetches found no cell gone since the one before; 2 refusals

chase_cases fails on its six listed targets and on nothing else. dram_cases
now misses three coverage targets: a DRAM grant taken in the cycle its bundle
is released and a header marked while the lane holds a grant for its queue,
which the rule makes unreachable, and a release within three cycles after a
slot_done, which its churn no longer reaches because a release now waits 16
clk_half cycles after the queue's last read. Of the bench's new runs,
hbm_write_rate (141.0 and 137.9 Gb/s) and reset_at_departure (record_lost)
fail as they do on 6b6e8a4. They belong to other repairs.

The first tier model run with the DRAM lane's new assertion failed in 5,454
states. After the lane started a queue's only packet, a second grant was
accepted for it, because the model counted a staged first cell as eligible
until it was sent. The RTL's count is taken by the grant at acceptance, so
the model was corrected, and the counterexample is a case for the bench: a
second DRAM grant for a queue whose only staged packet is in service must be
refused. With guard_release cleared, the model now stops at the new
assertion in 22,728 states.

Gate 1
------

``make floorplan NUM_CORES=2 && make timing-gate TIMING_DB=2_scan NUM_CORES=2``
on bf7b695 failed. Synthesis took 2,401 s (172,261 cells, 5.74E+04 um2), and
seven endpoints keep less than their margin of 222.2 ps, all in the enqueue::

  210.8  222.2  clk_core  clk_core  u_enqueue/bank_write_valid[0]$_SDFF_PP0_/D
  210.8  222.2  clk_core  clk_core  u_enqueue/bank_write_valid[4]$_SDFF_PP0_/D
  210.8  222.2  clk_core  clk_core  u_enqueue/bank_write_valid[2]$_SDFF_PP0_/D
  211.7  222.2  clk_core  clk_core  u_enqueue/queue_head[1]$_SDFFE_PP0P_/D
  217.1  222.2  clk_core  clk_core  u_enqueue/queue_head[2]$_SDFFE_PP0P_/D
  218.8  222.2  clk_core  clk_core  u_enqueue/queue_count[0]$_SDFF_PP0_/D
  220.1  222.2  clk_core  clk_core  u_enqueue/ready$_SDFF_PP1_/D

The worst path runs from bank_write_valid[0] through the enqueue's write
decode and the link store's compare back into the enqueue, 629.4 ps, with no
cell of the DRAM read engine or the scheduler port on it. Neither the enqueue
nor the link store changed. That family kept its margin on the synthesis of
975c4d0 (design review, TG-3). On this database the worst endpoints of the
changed units are:

=====================  ==========================================  ========
Unit                   Endpoint                                    Slack
=====================  ==========================================  ========
DRAM read engine       u_dram_read/continue_written                +262.5
Release choice         u_dram_read/pick_pointer[0]                 +296.1
Scheduler port         u_sched_port/onchip_entry[29] (clk_half)    +406.6
=====================  ==========================================  ========

The same gate script on a floorplan database of main's RTL (unchanged since
975c4d0), synthesized the same day with the same constraints, finds no
endpoint below its margin and a worst slack of +223.6 ps. The enqueue and
link store modules of the two netlists differ although their RTL is the same,
so the change moves that family through synthesis. The gate stands failed on
bf7b695, and no change to move the family back was tried.

Gate 1 on the integrated netlist
--------------------------------

On the scan database of the integrated RTL (4fa5e9d) gate 1 failed with 15
endpoints, all in the release logic of the DRAM read engine::

  185.8  222.2  clk_core  clk_core  u_dram_read/eligible[11]$_SDFF_PP0_/D
  199.3  222.2  clk_half  clk_core  u_dram_read/rerun_queue[4]$_DFFE_PP_/D
  206.9  222.2  clk_core  clk_core  u_dram_read/continue_written$_DFF_P_/D

Three paths were too deep. The eligible counts decoded the rotating flush
pick into a slot number, compared it with each slot and only then added the
flushed count (flush_rotate to eligible, 648.7 ps). The release choice
compared idle_time with RELEASE_TIME, which comes from a clk_half register,
in the cycle of the release (a 16-bit compare of about 290 ps ahead of
do_release, which loads rerun_queue, withdraw_slot and withdraw_forced).
The continuation compare shared the queue lookup with the commit, so it
began at commit_valid and its fanout to the 64-way select.

The flush pick is now one-hot per slot, and each slot forms both of its
eligible sums before the pick selects one. expired[s] is a register loaded
from the idle time that the same edge leaves, so it equals the compare
exactly and only a write of RELEASE_TIME shows one core cycle later. The
continuation has a lookup of its own. No release moves by a cycle, so the
rule above is unchanged. The bench runs gave the same figures on both RTLs.

``make floorplan NUM_CORES=4 && make timing-gate TIMING_DB=2_scan NUM_CORES=4``
on e5e09df passes with no endpoint below its margin. Synthesis took about 18
minutes (5.80E+04 um2). The worst endpoint is u_dram_read/slot_query_count[5] at
+233.5 ps, a path that did not change.

==================================  =================  =================
Endpoint                            Before (4fa5e9d)   After (e5e09df)
==================================  =================  =================
u_dram_read/eligible[11]            +185.8             +352.6
u_dram_read/eligible[17]            +196.5             +354.2
u_dram_read/rerun_queue[4]          +199.3             +410.4
u_dram_read/continue_written        +206.9             +349.9
u_dram_read/continue_match          +212.2             +364.2
u_dram_read/withdraw_slot[0]        +212.7             +392.8
u_dram_read/withdraw_forced         +217.0             +450.0
u_dram_read/expired[3] (new)        none               +259.6
Endpoints below 222.2 ps            15                 0
release_time_low, RELEASE_TIME 0    4,223 cycles,      4,223 cycles,
                                    33 reads           33 reads
release_time_low, RELEASE_TIME 94   4,127, 33 reads    4,127, 33 reads
release_time_zero                   pass               pass
hbm_write_rate                      144.0 and 144.0    144.0 and 144.0
dram_cases                          miss at cycle      miss at cycle
                                    30670              30670
==================================  =================  =================

The bench runs of the after column were made on 466cbc6, which differs from
e5e09df only in the order of the 6-bit additions of one eligible sum.
``make sim`` on e5e09df passes 12 of 12 with ingress 288.0, egress 287.8, HBM
write and read 144.0 and grant latency 13, the figures of the integrated RTL.
dram_cases fails on both RTLs with the same first message ('DRAM grant taken
as its bundle is released' never seen), one of the three targets listed
above.

What went unchecked
-------------------

* The issue's input at NUM_VOQ 128, since the bench is built at 64.
* A scheduler slower than 16 clk_half cycles. Its bound (a bundle kept 4096
  cycles after a refusal) is argued, not run.
* How often a withdrawal ended with the bundle kept, and the release for a
  waiting grant, which the assertion release_past_grant shows was never
  reached in the runs above.
* The tier model's counterexample runs other than tier_release_any, the
  four-state simulation, mutants and coverage.
* Gate 1 passing on bf7b695: it failed on the enqueue endpoints above.
* Gate 1 at NUM_CORES 2 on e5e09df, which was run at NUM_CORES 4 only.
* make sim-more and the tier model on e5e09df.
