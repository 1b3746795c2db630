DRAM lane: registered slot query
================================

The DRAM lane missed the timing gate's margin on commit e4b056b (``make
timing-gate TIMING_DB=2_scan``, no wire, synthesis of fb79c2b): 120
endpoints of u_dequeue/u_dram kept less than 222.2 ps, worst
continue_due at -45.7 ps. The worst path started at a returning slot's
queue register in the DRAM read engine, compared it with the lane's query,
selected the answer and ran through the lane's start, read and
continuation logic, 876.1 ps of the 888.9 ps period::

    u_dram_read/slot_queue[7]$_DFFE_PP_/CLK          0.0
    u_dram_read/_34199_/Y (AO21x1)                 469.1   answer select
    u_dequeue/_21443_/Y (BUFx3)                    560.8   start
    u_dequeue/u_dram.continue_due$_SDFF_PP0_/D     876.1   slack -45.7

Fix
---

The DRAM read engine registers the answer (commit 8387416, the plan's
section "DRAM lane and slot query"). The lane names its queue from
registers and the DRAM FIFO outputs and decides in the next cycle on the
registered answer and on the slots' live bits and ready counts. Within two
cycles of its own slot_done the lane starts the next packet of the same
queue in the same bundle from its own registers, with the length from the
answer's next length, so it no longer spends a cycle after each packet.
Releases exclude the held grant's queue and the packet's queue up to its
last slot_done (slot_hold).

Two further commits took out what the gate still found. b9606b7 decodes
the query's source a cycle ahead, so the queue reaches the engine's
compare through one AND-OR, and makes the cell checks of the held segment
and of the answered slot side by side, with start selecting between them
late. 258b708 keeps each slot's live bit as a register of the engine (the
lane's start had waited for the AND of busy, flushing and emptied, 161 ps
into the path) and loads the lane's slot_cell_read and slot_done fields
only with their events. Synthesis had merged slot_done_slot with the
lane's slot register, which has the same next state, and its buffer tree
put u_dram_read/eligible at +203.9 ps.

Timing without wire
-------------------

``flock /var/cache/locks/synth make floorplan NUM_CORES=4`` and ``make
timing-gate TIMING_DB=2_scan NUM_CORES=4`` on each commit. The table gives
the slack of the worst endpoint of each family in ps, and the number of
endpoints of each unit below the margin of 222.2 ps. "met" means that no
endpoint of the family is below the margin. The 258b708 column, which
meets the margin everywhere, and e4b056b's u_dram_read figure are the
worst endpoints from ``find_timing_paths`` on the same scan databases.

.. list-table::
   :header-rows: 1

   * - Family
     - e4b056b
     - 8387416
     - b9606b7
     - 258b708
   * - u_dequeue/u_dram.continue_due
     - -45.7
     - met
     - met
     - 230.4
   * - u_dequeue/u_dram.left
     - -2.7
     - 178.9
     - 202.4
     - 261.5
   * - u_dequeue/u_dram.credits
     - 21.5
     - 183.2
     - 218.0
     - 293.0
   * - u_dequeue/u_dram.slot_query_queue
     - 21.9
     - no register
     - no register
     - no register
   * - u_dequeue/u_dram.position
     - 32.5
     - 182.9
     - 217.8
     - 295.0
   * - u_dequeue/u_dram.active
     - 41.9
     - 184.0
     - met
     - 280.0
   * - u_dequeue/u_dram.depart_bytes
     - 29.2
     - 192.9
     - 215.9
     - 261.7
   * - u_dram_read/slot_query_* (answer registers)
     - no register
     - 216.1
     - met
     - 229.8
   * - u_dram_read/eligible
     - met
     - met
     - 203.9
     - 293.2
   * - u_dequeue/u_dram endpoints below the margin
     - 120
     - 41
     - 14
     - 0
   * - u_dram_read endpoints below the margin
     - 0 (worst 281.9)
     - 39
     - 1
     - 0

On 258b708 the gate reads::

    1121 endpoints below their margin: clk_half to clk_core 723, clk_core to clk_core 398
    failing below each band (ps): -200: 1, -100: 40, -44: 108, 0: 4
       -200.6     32  u_link_store/macros[*].queue.live[*]$_SDFFE_PP0P_/D

and no endpoint of u_dequeue/u_dram or u_dram_read is among them. Other
units moved with each synthesis, although their RTL is unchanged.
u_link_store kept 170, 170, 173 and 167 endpoints below the margin,
worst -133.6, -122.6, -172.5 and -200.6 ps (the eviction chase);
u_evict 326, 407, 422 and 53 (worst 37.5, 28.6, 5.1 and -26.2 ps);
u_enqueue 763, 894, 827 and 887 (worst 15.2, 39.7, 50.6 and 21.9 ps),
most of the rise on clk_half to clk_core paths into u_enqueue/cell_data
and pending; u_dequeue/u_onchip 27, 26, 31 and 14 (worst 66.4, 68.6,
59.7 and 78.4 ps), on e4b056b, 8387416, b9606b7 and 258b708. The whole
netlist had 1,406, 1,577, 1,468 and 1,121 endpoints below the margin.
Synthesis gave 163,611, 164,416, 164,780 and 164,733 cells.

Bench
-----

``bash tb/run.sh`` passes all 12 runs on every commit above, and
test=random with seeds 3, 5, 11, 23, 42, 99, 123 and 2024 passes on
8387416 (3, 42 and 2024 on 258b708). The workload's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - e4b056b
     - 8387416 to 258b708
   * - ingress_gbps
     - 288.0
     - 287.9
   * - egress_gbps
     - 287.8
     - 287.6
   * - dram_write_gbps
     - 144.0
     - 144.0
   * - dram_read_gbps
     - 144.0
     - 144.0
   * - grant_latency_cycles
     - 13
     - 13
   * - cells in, cells out of 8,192
     - 8,191, 8,187
     - 8,190, 8,180
   * - clk_half cycles without a grant, both lanes with credits
     - 3
     - 6

The egress figure is worse by 0.2 Gb/s, 7 cells of the window. The DRAM
lane no longer limits it: it now reads three cells in four cycles across
packets of one queue, where it read two. Of the 12 cycles lost in the
window, a copy of the RTL with prints in the merge, the lane and the
scheduler model found 9 in which neither lane had a cell to send and 3
in which a DRAM packet held the east port while its second cell waited
behind the lane's phase 2 gap. The scheduler model was allowed no grant
in 6 clk_half cycles of the window (3 on e4b056b), and in each of them
the descriptor engine held 15 to 18 staged DRAM packets of one queue
whose status record had not yet gone out. On e4b056b the DRAM FIFO held
two or more grants in 79% of the window's cycles and the lane was idle
without a grant in 22; with the registered query the FIFO held two or
more in 9% and the lane was idle without a grant in 295, so the lane's
backlog no longer covers the cycles without a grant. Three variants of 8387416 read 287.6 as well: releases held back
for one queue as before, the header decoded in three stages as before,
and no forward. The figure therefore follows the lane's lower backlog
and the status records' lag, not one of the choices above.

Mutants and coverage
--------------------

``signoff run signoff/vqm.toml --only mutants,coverage -j 2`` on 8387416
and again on 258b708: coverage 99.33% of lines and 99.15% of branches (2,533
of 2,550 lines and 1,059 of 1,068 branches on 258b708), mutants 29 of 30 and
19 of 20 in control, both times. The two survivors are the ones the README
names (half_reset in half_ports_open, the read-step queue's write enable).
In the changed units one line is not covered, rtl/vqm_dram_read.sv's
release for a continuation that finds no free slot, which the bench did
not reach.

Not checked
-----------

Placement, the clock tree and the route were not run on these netlists,
and no placed timing is given here. The directed cases that the changed
lane and engine need (a forward after packets of different lengths and
after a continuation, a grant taken as its bundle is released, a refetch
from inside a bundle) are not in the bench; they are described for the
bench's authors outside this record.

Egress and the status records
-----------------------------

The workload's egress was traced on commit 0c81a1f with a scratch copy of
the bench that prints, in every cycle of the window, the status records, the
grants, the DRAM eligibility records, the DRAM lane's takes, starts and reads,
the cells on out_data, the scheduler model's view of the four DRAM queues
(last record and grants sent since) and the descriptor's staged-minus-granted
count of each. The copy was not committed. The workload has no random
choice, and seeds 1 to 8 give the same figures.

The window has 8,192 cells in and 8,190 out, 2,111 on-chip and 1,983 DRAM
grants, and two clk_half cycles without a grant while both lanes held
credits. In each of them the scheduler model had sent every packet that the
last records allowed. Queue 16's last record reported 7 packets and the
descriptor held 16 more, staged one per beat since that record::

    T 19657 ph2 dirty26 dfifo2 ofifo0 dready 0 0 16 0 rec 0 10 7 0 sent 0 10 7 0 REC q61 ... TAKE q8 START q16
    T 19663 ph0 dirty27 dfifo1 ofifo2 dready 0 0 17 0 rec 0 0 7 0 sent 0 0 7 0 REC q8 dram0 ...
    T 19665 ph2 dirty30 dfifo0 ofifo2 dready 0 0 18 0 rec 0 0 17 0 sent 0 0 1 0 REC q16 dram17 ...

(dready: the descriptor's count for queues 0, 8, 16 and 24; rec and sent:
the scheduler model's last record and grants sent for them; dirty: queues
marked at the scheduler port.) Queue 16's record went out at cycle 19597 and
again at 19665, 34 records later. Over the window the four DRAM queues got a
record every 34 clk_half cycles (median, 27 to 171), reporting a median of 6
to 8 packets (0 to 18), while 13 to 31 queues were marked (21 on average).
The DRAM lane takes about 17 packets of one queue in 34 clk_half cycles,
since the scheduler model alternates the lanes.

The two cells are lost about 340 cycles later, when the lanes' backlog has
run out: at cycles 20343 and 20346, at the end of ten cycles in which the
DRAM FIFO was empty (queue 24's 13 reported packets had all been granted
while the descriptor held 13 more), and the on-chip lane, serving a
different queue for every packet, could not fill the port alone.

The DRAM lane has no settle cycle after a packet. Of its 1,983 starts in the
window, 1,735 came in the cycle after the last read of the previous packet
(1,274 of them forwards in the same bundle), and each of the other 248
followed the take of its grant in the same or the previous cycle, so the lane
waited for a grant, not for its own state. The lane read in phases 0, 1 and
3 (1,947, 1,300 and 719 reads) and never held the east port across the phase
2 gap in a cycle that lost a cell. The plan now states this limit and its
cost ("Throughput and latency budgets"). No RTL was changed for it.

.. list-table::
   :header-rows: 1

   * - Figure (test=workload, window of 8,192 cycles)
     - 3b293a2
     - 0c81a1f
   * - egress_gbps, cells out
     - 287.9, 8,190
     - 287.9, 8,190
   * - clk_half cycles without a grant, both lanes with credits
     - 2
     - 2
   * - DRAM record interval, median (clk_half cycles)
     - not traced
     - 34
   * - packets in a DRAM record, median
     - not traced
     - 6 to 8

Reaching 288 needs the status records to keep up with the DRAM tier, which
is a change of the scheduler port's record order or of the point at which
staged packets are reported. Neither was made or reviewed here. Reporting a
bundle's packets at its header would let the lane run at the arrival front,
where a two-cell packet that starts at an odd cell holds the east port across
the beat gap, so that choice needs the review's concrete cases before its RTL.
