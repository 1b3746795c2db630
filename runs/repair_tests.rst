Repair tests
============

Six bench tests check the DRAM tier's progress at short RELEASE_TIME
values, the HBM write rate with several evicted queues, the ingress and
egress rates of a sustained line-rate workload, a core reset that meets
two departures of the on-chip lane, the time a staged bundle is kept
after the DRAM lane's last read of its queue, and the lanes' departures
under a div_sync pulse outside reset. They run in ``make sim-more`` as the
runs in the table below, outside design.json, whose twelve runs are
unchanged. Every run uses the bench's NUM_VOQ of 64, HBM reads that return
40 clk_quarter cycles after their command, hbm_cmd_ready and hbm_wr_ready
high and out_ready high. The scheduler model grants what the status records
allow, one grant per clk_half cycle, and keeps the grant rule of the
interface (Pottery-VQM interface, "Scheduler port"). Where a run asks for
the DRAM lane first, the model tries that lane before the on-chip lane in
every clk_half cycle, and otherwise it alternates between them.

=========================================  ================================================  ===============================================
Run                                        Input                                             Check
=========================================  ================================================  ===============================================
release_time_low, +release_time=0, 1, 2,   800 two-cell packets in DRAM for queues 0 to 7,   every DRAM packet leaves within 8,000 cycles of
94 and 1024                                then granted beside on-chip traffic               the first grant, and no bundle is fetched again
                                                                                             before one of its cells has left
hbm_write_rate                             two-cell packets at line rate to 4, then 8        a write beat in every clk_quarter cycle of a
                                           random queues, EVICT_PKTS 1                       2,000-cycle window (144.0 Gb/s)
line_rate                                  31 in 64 two-cell packets to four queues with a   in_ready never low with a cell waiting, and a
                                           DRAM backlog, the rest to 32 on-chip queues       cell out in every cycle of an 8,192-cycle window
                                                                                             (288.0 Gb/s each way)
reset_at_departure                         rst_n falls as the on-chip lane ends a 32-cell    no assertion fails, the ports are closed in
                                           packet with grants of two 64-byte packets held,   reset, and the first cell after the release is
                                           div_sync high for two cycles one cycle later      taken in the first open cycle
grant_after_last_read                      a five-cell DRAM packet read behind a 9,216-byte  the grant of the queue's next packet, 1 to 13
                                           on-chip packet, with every slot held and another  clk_half cycles after the lane's last read, is
                                           queue needing one, 68 rounds                      not refused and its bundle not fetched again
div_sync_departure                         a 56-cell packet and two 64-byte packets of       no assertion fails, every cell leaves with its
                                           other queues granted on one lane in successive    own packet's data and out_side, and each
                                           clk_half cycles, div_sync high for 1 to 3 cycles  queue's VOQ_STATUS reads 0 once it has emptied
                                           from each of the long packet's last 8 cells, 24
                                           rounds on each lane
=========================================  ================================================  ===============================================

DRAM tier drain
---------------

After reset the run writes EVICT_BYTES 0, EVICT_PKTS 1 and the RELEASE_TIME
of its plusarg. With no grant, 100 packets of 64 bytes go to each of queues
0 to 7 in turn, back to back, and every queue is evicted at its first
packet. Once the write channel has been idle for 256 cycles, EVICT_PKTS is
written to 0, so the eight queues stay EVICTED until they drain. The 800
packets then lie in 36 bundles. The scheduler model starts to grant on both
lanes, and on-chip traffic begins: 64-byte packets to queues 8 to 63 drawn
at random, each after two idle cycles, so one packet every four cycles. The
traffic stops when the last DRAM packet has left or the bound has passed,
and the bench's drain then checks every packet, the counters and
FREE_CELLS.

The scheduler model sends one grant per clk_half cycle and alternates the
lanes, and the on-chip traffic needs every second grant, so the DRAM lane
receives one grant each 4 clk_core cycles. The 800 DRAM packets need at
least 3,200 cycles. At the reset value of RELEASE_TIME (0x400) the same
input drains in 4,079 cycles with each of the 32 bundles not yet staged
fetched once. The bound of 8,000 cycles is 2.5 times the grant-limited time.

The tier makes progress only if a fetched bundle keeps its slot until a
grant of its queue has been accepted and that packet has started. Rule 5 of
Pottery-VQM protocol models ("Rules the models add to the specification")
keeps the slot from the grant's acceptance on, and the time from the fetch
until the grant arrives must be covered too. Every fetch of a bundle but its
last then lets at least one of its packets leave, so a bundle of n packets
is fetched at most n times once grants flow. The bench counts the fetches
of each bundle from the first grant, and every fetch of a bundle that finds
none of its cells gone at the egress since its previous fetch fails the
run. The first fetch of a bundle after the first grant is not judged,
because a bundle staged while no grant was sent may be released for another
queue without loss.

HBM write rate
--------------

After reset the run writes EVICT_PKTS 1 and EVICT_BYTES 0, leaves
EVICT_RATE and EVICT_BURST at their reset values (0x100, 0x20), and
draws four queues at random, whose VOQ_LIMIT it writes to 0xFFFFF. The
other queues carry no traffic, so their limits are left at reset. The
scheduler model grants the DRAM lane first. 64-byte packets go back to
back to the four queues, each to one of them at random. After 3,000 cycles
the bench counts write beats over 2,000 clk_quarter cycles, and the rate
is 144.0 Gb/s times the beats over 2,000. The traffic then stops, the
block drains, and the same is done with eight queues. Packets dropped for
lack of cells are expected, since the ingress offers twice what the write
channel takes.

Sustained line rate
-------------------

After reset the run writes EVICT_BYTES 0 and EVICT_PKTS 8, and VOQ_LIMIT
0xFFFFF for the 36 queues that carry traffic. With no grant, 500 packets
of 64 bytes go to each of queues 0, 8, 16 and 24, which are evicted, and
the run waits until the write channel has been idle for 256 cycles. The
scheduler model then grants the DRAM lane first, and 64-byte packets go
back to back: 31 of every 64, spread evenly, to one of the four queues at
random and the rest to one of queues 32 to 63 at random. After 6,000
cycles the bench counts over 8,192 cycles the cycles in which in_ready was
low with a cell shown, the cells in and the cells out. The check is the
requirement, 288 Gb/s each way. A run that reaches less stays in the list
as a miss, whatever figure the README gives.

Reset at a lane departure
-------------------------

The run writes EVICT_PKTS 4 and EVICT_BYTES 0, so eviction is on but none
of the three queues reaches its threshold. A 1024-byte packet of queue 38
and 64-byte packets of queues 34 and 12 are sent with their on-chip grants
held back, and the three grants are then sent one after the other. With
out_ready high the long packet's last cell shows on out_data 31 cycles
after its first, and rst_n falls from 12 cycles before that cycle to 3
cycles after it, one offset per round, which also takes the fall through
every divider phase. div_sync is high for two cycles from the cycle after
rst_n falls, and rst_n rises 26 cycles after div_sync falls. A 64-byte
packet of queue 45 waits at the ingress through the reset, and it must be
taken in the first cycle in_ready is high. The bench's reset checks hold
throughout: every output is low once its domain has closed, and the ports
open together on the fourth or fifth clk_quarter edge. After the status
sweep the registers are read back and the three queues must each deliver a
new packet. The assertions of the RTL are built into the bench, and a
failed one ends the run.

Results on the current RTL
--------------------------

The RTL is that of 6b6e8a4 throughout. The drain, write-rate and reset
figures come from ``tb/run.sh`` on the bench of ffa24d6, and ``make
sim-more`` on the bench of 7effc9b repeated them. The failing line of the
drain run at RELEASE_TIME 0 with its present check comes from b46f732, and
the line-rate figures from seeds 1 to 4 on 7effc9b. Every build and run
used two cores of a loaded machine, so the run times are wall clock and
vary by a factor of about two.

=========================================  ==========================================================  ========  ======
Run                                        Figures on the current RTL                                  Time (s)  Result
=========================================  ==========================================================  ========  ======
release_time_low +release_time=0           56 of 800 DRAM packets left in 8,000 cycles, 97 reads of    1.0-3.0   fail
                                           36 bundles, queue 0 bundle 0 fetched 12 times, 60 fetches
                                           with no cell gone since the one before, 40 refusals
release_time_low +release_time=1           72 of 800 left, 96 reads, at most 12 fetches of a bundle,   2.0-2.2   fail
                                           58 fetches with no cell gone, 47 refusals
release_time_low +release_time=2           81 of 800 left, 118 reads, at most 16 fetches of a bundle,  1.6-2.2   fail
                                           79 fetches with no cell gone, 76 refusals
release_time_low +release_time=94          66 of 800 left, 77 reads, at most 11 fetches of a bundle,   1.0-1.5   fail
                                           27 fetches with no cell gone, 10 refusals
release_time_low +release_time=1024        800 of 800 left in 4,079 cycles, 32 reads, no bundle        1.3-3.3   pass
                                           fetched twice, no refusal
hbm_write_rate                             141.0 Gb/s with 4 queues (1,958 beats in 2,000 cycles,      5.9-6.0   fail
                                           longest gap 23 cycles), 137.9 Gb/s with 8 (1,915 beats,
                                           longest gap 21)
line_rate                                  ingress 287.96 Gb/s (in_ready low with a cell waiting in 1  5.2-8.7   fail
                                           cycle), egress 270.35 Gb/s (502 cycles without a cell out)
reset_at_departure                         record_lost fails at 13,807 ns, in the round whose rst_n    1.1-2.8   fail
                                           falls 2 cycles before the long packet's last cell shows
=========================================  ==========================================================  ========  ======

The failing lines of the runs::

    release_time_low +release_time=0
    ERROR cycle 12972: RELEASE_TIME 0: 744 of 800 DRAM packets still had not left 8000 cycles after the grants began
    ERROR cycle 12972: RELEASE_TIME 0: 60 fetches of a bundle came with no cell of it gone since its fetch before, the most for one bundle 12 fetches (queue 0 bundle 0)
    release_time_low +release_time=94
    ERROR cycle 12972: RELEASE_TIME 94: 734 of 800 DRAM packets still had not left 8000 cycles after the grants began
    hbm_write_rate
    ERROR cycle 11803: 4 evicted queues: HBM write 141.0 Gb/s, 42 of 2000 clk_quarter cycles without a write beat, 144.0 required
    ERROR cycle 30987: 8 evicted queues: HBM write 137.9 Gb/s, 85 of 2000 clk_quarter cycles without a write beat, 144.0 required
    line_rate
    ERROR cycle 27468: ingress 287.96 Gb/s: in_ready was low with a cell waiting in 1 of 8192 cycles, 288.0 required
    ERROR cycle 27468: egress 270.35 Gb/s: 502 of 8192 cycles without a cell out, 288.0 required
    reset_at_departure
    [13807000] %Error: vqm_dequeue_onchip.sv:593: Assertion failed in vqm_tb.dut.u_dequeue.u_onchip.record_lost: 'assert' failed.

Seeds 2 to 4 of the line-rate run give ingress 287.86, 287.86 and 287.82
Gb/s (4, 4 and 5 stall cycles) and egress 272.00, 271.44 and 273.62 Gb/s.
In every seed the scheduler model sent a grant in each clk_half cycle in
which the status records allowed one. 234 to 289 clk_half cycles of the
window had no grant because the records allowed none, 201 to 258 of them
with credits in both lanes. A 64-byte packet is two cells, so these cycles
account for about as many cells as the egress lost (409 to 502). In 176 to
224 of the cycles without a cell out each lane had two or more grants sent
and not started. No on-chip queue was evicted as the window closed, and
FREE_CELLS stayed above 1,450. Over the window of seeds 1 and 2 the HBM
write rate was 136.1 and 135.7 Gb/s and the read rate 141.7 and 140.9
Gb/s, below the 144 Gb/s that the four queues' share needs with its
headers, so their cells gathered on-chip.

At RELEASE_TIME 1024 (0x400) the drain run passes on the current RTL, which
shows that the bound can be met. It is in the list beside the four failing
values. A run of a stuck DRAM tier ends after the bound without the bench's
drain, since nothing after it can be judged.

Not checked
-----------

* The drain runs use one read latency (40 clk_quarter cycles) and one
  input. Mixed workloads at RELEASE_TIME 94 with read latencies of 10 to
  100 clk_quarter cycles were not run.
* The progress check reads a bundle's departures at out_data. A refetch
  that reaches the HBM port before a cell read by the DRAM lane shows on
  out_data would count as a fetch without progress. With out_ready high the
  cell shows within a few cycles of its read, before a release and a new
  fetch can reach the port, and no such case was seen at RELEASE_TIME 1024.
* The write-rate run writes VOQ_LIMIT only for the queues that carry
  traffic, and EVICT_RATE 511 with EVICT_BURST 63 was not run.
* The line-rate run takes one seed a run. The ingress stalls are rare
  (none to four cycles in the window), so a passing ingress figure in one
  run does not show that the stall is gone.
* Lane grants are not visible at the ports. The line-rate run counts, for
  each lost egress cycle, the grants sent on each lane less the packets
  started from it, and a refused grant stays in that count. The run
  reports REFUSALS over the window beside it.
* The reset run reaches the assertion through port timing alone, with
  out_ready always high and no other traffic, at NUM_VOQ 64. On RTL with
  a different lane pipeline the 16 offsets may not bring two departures
  into one stretched clk_half period, so a pass there shows that no
  assertion failed, not that the case was reached.
* None of these runs is in design.json, so sign-off's bench, coverage and
  mutant checks do not run them.

Release rule targets and reset hold
-----------------------------------

On the RTL of 4fa5e9d, dram_cases missed three coverage targets that the
release rule of the DRAM read engine (Pottery-VQM interface, "Where requests
meet") no longer allows. A DRAM grant cannot be taken in the cycle its
bundle is released, because a release first withdraws the bundle and keeps
it when a grant turns up. The DRAM lane cannot hold a grant while its
queue's released bundle is fetched again and its header marked, because the
bundle is freed only with no grant of the queue checked, queued, held or in
service. A release can no longer follow the lane's slot_done within three
cycles for the lane's own queue, because it waits 16 clk_half cycles after
the lane's last read. Each target was replaced by the case the rule now
specifies at the same meeting point:

==========================================  ==========================================================  ======
Former target                               Target now                                                  Seen
==========================================  ==========================================================  ======
DRAM grant taken as its bundle is released  DRAM grant met a withdrawal, bundle kept                    4
header marked while the lane holds a grant  DRAM lane holds a grant while its queue's bundle is         3
for its queue                               withdrawn
release within three cycles after a         release within three clk_half cycles of its earliest time   13 and 1
slot_done                                   after the lane's last read
==========================================  ==========================================================  ======

The first two are reached by grant_at_withdrawal. Queues 33 to 36 each
hold two 64-byte packets in one staged bundle at RELEASE_TIME 1024, each
sends one packet, and queue 37 is then evicted and waits for a slot. Queue
33's bundle is released 16 + 1024 clk_half cycles after the lane's last read
of it, and a second grant of queue 33 is swept over that release in 16
rounds, from 16 cycles before to 14 cycles after it in steps of one clk_half
cycle. Early grants keep the bundle staged, four met the withdrawal, and the
last seven were refused because the withdrawn packets were no longer
counted. The third target is counted in both grant_at_withdrawal (13) and a
second round of continuation_without_slot (1), in which queues 34 to 36
each send one of two packets just before queue 33's continued packet, so
its release for the continuation waits 16 clk_half cycles after the read of
queue 34. The probe fails a release made fewer than 16 clk_half cycles
(16 + RELEASE_TIME for a waiting queue) after the lane's last read of the
queue, and a withdrawn slot freed while the lane holds a grant or a packet
of its queue.

grant_during_service comes from the tier model's counterexample (run
record "DRAM release rule"): a 1500-byte packet of queue 47 is the only
staged packet, and a second DRAM grant of the queue is sent 0, 16 and 36
cycles after the packet's first cell shows on out_data. Each time REFUSALS
rose by one and one record of queue 47 had refused set.

The interface now requires rst_n to stay low for at least 13 clk_core
cycles after the last div_sync pulse (Pottery-VQM interface, "Reset").
shortest_resets, rounds 2 and 3 of test_core_reset and the odd phases of
DR-8 held it for 9 or 12, and now hold it for 13.

=====================================  ====================================  ==========================================
Run (RTL of 4fa5e9d)                   Before (bench of 4fa5e9d)             After (bench of c767a84)
=====================================  ====================================  ==========================================
dram_cases                             fail, 3 targets never seen            pass, 211,170 cycles, 26.1 s
grant_during_service (in dram_cases)   not in the bench                      pass, 3 of 3 grants refused
make sim                               12 of 12 (earlier runs)               12 of 12 in 76.7 s: ingress 288.0, egress
                                                                             287.8, HBM write and read 144.0 Gb/s,
                                                                             grant latency 13 cycles
=====================================  ====================================  ==========================================

dram_cases needs 211,170 cycles with the sweep and the new case, so the
case raises its watchdog to 400,000 cycles. The after figures come from
``make sim`` and ``build/tb/obj/vqm_tb +test=dram_cases`` on the bench of
c767a84, on two cores of a loaded machine, so the times are wall clock. The other sim-more runs were not run again.

Not checked
~~~~~~~~~~~

* The new probe checks and the refusal check of grant_during_service were
  not seen to fail on a bad input. No mutant of the DRAM read engine was
  run.
* The withdrawal sweep uses one RELEASE_TIME and one read latency. Which
  of the 16 offsets met the withdrawal was not logged per round.
* grant_during_service shows the refusal, but the RTL's count is taken at
  acceptance, so a second grant is refused whether or not the lane has
  started. The case does not tell the two apart.

Line rate on the merged RTL
---------------------------

line_rate (seed 1) reads egress 261.39 Gb/s on the RTL of 4fa5e9d, with
757 of 8,192 cycles without a cell out, against 270.35 (502 cycles) on
6b6e8a4. The bench's window figures, and HBM commands from ``+hbm_debug``
counted over the same window:

=========================================================  ================  ================
Window figure (seed 1)                                     6b6e8a4           4fa5e9d
=========================================================  ================  ================
egress                                                     270.35 Gb/s       261.39 Gb/s
clk_half cycles without a grant, credits in both lanes     201 to 258 (1)    364
... of them with a grant allowed                           0                 0
HBM write / read (Gb/s)                                    136.1 / 141.7     143.2 / 141.3
read commands (beats) of the four held queues              not counted       66 (2,005)
read commands of on-chip queues 42 and 56, evicted         not counted       2 (22)
bundles read twice in the window                           not counted       0
refusals in the window                                     not counted       1
on-chip queues evicted as the window opened / closed       not counted / 0   2 / 0
FREE_CELLS before / after the window                       above 1,450       1,738 / 1,821
=========================================================  ================  ================

(1) seeds 1 to 4, from "Results on the current RTL".

The scheduler model sent a grant in every clk_half cycle in which the
records allowed one, so the loss lies in cycles where no queue of either
lane was eligible (364 clk_half cycles, about 728 cells against 757 lost).
The DRAM lane read no bundle twice and saw one refusal, so the release rule
neither refetched bundles nor wasted grants in this window.

The loss is in the HBM read channel. 25 of the window's 74 bundle writes
were short (9 to 30 beats), and the block keeps the cell count of only 8
short bundles at a time, so 42 of the 68 reads asked for 32 beats of a
bundle written with fewer. These reads carried 353 beats without cells,
17 % of the window's 2,027 read beats. The remaining 1,674 beats less 68
headers hold about 3,212 cells, against the 3,968 cells (31 in 64 of 8,192)
sent to the four held queues. The difference of 756 cells matches the 757
cycles without a cell out. The run reports 65 short bundles read as 32
beats over its whole length. The HBM write rate rose from 136.1 to 143.2
Gb/s, so the eviction engine now keeps pace with the held queues and closes
a bundle with whatever backlog the queue has, where before the cells
gathered on-chip and the bundles left full.

Short bundles come from the eviction engine's opening rule, which the
outgoing staging ring changed (commits e0a3d05, 916347c and 3022359,
merged with evict4). Which merged change, alone or together with another,
makes the window's bundles short was not traced: the branch RTLs were not
built and run here, and the time from a DRAM grant to its first cell was
not measured. The check was not changed.

Grant after a queue's last read
-------------------------------

A staged bundle must stay staged for 16 clk_half cycles after the later of
the status record that reports its packets and the DRAM lane's last read of
its queue, so that a scheduler which grants the queue's next packet within
that time finds it (Pottery-VQM interface, "Where requests meet"). On the
RTL of b5b806c the DRAM read engine could release such a bundle one clk_core
cycle after the lane's last read. The release floor was registered from the
slot's answer count as it stood before the edge at which the lane's read
reloaded the count, so a read that ended a stall of 16 clk_half cycles or
more left the floor set for one more cycle. a4f06e3 clears the floor in
every cycle that restarts the count.

grant_after_last_read builds that stall. With RELEASE_TIME 0xFFFF, packets
of 160 and 64 bytes (five and two cells) of one queue are staged in one
bundle and queues 34 to 36 stage one bundle each, so the four returning
slots are full. An on-chip packet of queue 40 is granted, and once its
first cell shows on out_data the five-cell packet and queues 34 to 36 are
granted on the DRAM lane. The lane reads four cells into the merge's DRAM
buffer and waits about 275 cycles for the on-chip packet to end. The grant
of the queue's second packet is sent 0 to 24 cycles after the first
packet's first cell shows on out_data, which the bench's probe of the
lane's reads puts 1 to 13 clk_half cycles after the lane's last read of the
queue. On-chip packets of 285 to 288 cells move the last read by one cycle
each.

Another queue must need a slot in the cycle after that read. In 52 rounds
queue 37 is written to DRAM before the grants and waits for a slot, and
RELEASE_TIME is written to 0 after them, so the grants hold the bundles of
queues 34 to 36 and only the five-cell packet's bundle can be released for
queue 37. The grant is swept in steps of 2 cycles. Each of these rounds
uses a queue of its own, because a refused grant makes the queue's next
fetch wait 4096 clk_half cycles (Pottery-VQM specification, "DRAM read and
returning slots", rule 5), which on the faulty RTL kept the round after a
failing one from reaching the case. In 16 more rounds queue 34 holds a
4096-byte packet that runs past its bundle with no slot free, at
RELEASE_TIME 0xFFFF and with queue 33, and the grant is sent 0, 8, 16 and
24 cycles after the first cell.

Each round checks that REFUSALS did not rise and that no status record of
the queue had refused set, that the queue's bundle was not fetched again
before its second packet left, and that every packet left, and the bench's
drain then checks the counters, FREE_CELLS and VOQ_STATUS. On RTL that has
the DRAM read engine's slot signals, the bench's existing probe also fails
a release made fewer than 16 clk_half cycles after the lane's last read of
the queue, and the run fails a round whose grant was registered 16 clk_half
cycles or more after that read, since the promise does not cover it.

On b5b806c every one of the 52 RELEASE_TIME 0 rounds released the bundle in
the cycle after the lane's last read (run with ``+slot_debug``). In 39 of
them the grant was refused, and in 35 the bundle was fetched again. In the
13 rounds with the earliest grants, 0 to 4 or 6 cycles after the first
cell, the grant reached the check before the withdrawal did and the bundle
was kept. In 4 more the bundle was kept but the grant was refused. The
first lines of the run on b5b806c::

    ERROR cycle 3174: slot 0 of queue 0 released 0 clk_half cycles after the lane's last read of the queue, at least 16 expected
    ERROR cycle 18334: grant after the last read, RELEASE_TIME 0 with queue 37 waiting, queue 3, on-chip packet of 288 cells, grant 6 cycles after the first cell: REFUSALS rose by 1 and 1 records of queue 3 had refused set, for a grant 4 clk_half cycles after the lane's last read
    ERROR cycle 23212: grant after the last read, RELEASE_TIME 0 with queue 37 waiting, queue 4, on-chip packet of 288 cells, grant 8 cycles after the first cell: the bundle of queue 4 was fetched again 1 times before its second packet left
    cycle 337810: grant after the last read: 68 rounds, 39 with a refusal, 35 with the bundle fetched again

The continuation rounds passed on both RTLs. They cannot meet the faulty
cycle, because the continuation is announced with the first read of queue
34's packet, which the lane makes after its last read of the other queue,
and the engine makes no release decision for five cycles after an
announcement. They check the same promise where the continuation's release
is decided at the end of the 16 clk_half cycles.

=====================================  ==============================================  ==============================================
Run                                    Before (RTL of b5b806c)                         After (RTL of a4f06e3)
=====================================  ==============================================  ==============================================
grant_after_last_read                  fail, 39 of 68 rounds refused and 35 fetched    pass, 68 rounds, no refusal, no bundle fetched
                                       again, 338,224 cycles, 29.9 s                   again, 337,715 cycles, 29.2 s
make sim-more                          not run                                         18 of 20 in 145.4 s, chase_cases (six
                                                                                       targets) and line_rate (egress 261.39 Gb/s)
                                                                                       fail as listed
=====================================  ==============================================  ==============================================

The bench of 5e0726e was built with the commands of ``tb/run.sh`` on the
RTL of b5b806c, in a copy of the tree that differs in rtl/vqm_dram_read.sv
alone, and with ``make sim-more`` on that of a4f06e3. Both used two to four
cores of a loaded machine, so the times are wall clock. In the same sim-more
run the release_time_low runs drain the DRAM tier in 4,127 to 4,223 cycles
with 33 reads at every RELEASE_TIME, and hbm_write_rate reads 144.0 Gb/s
with 4 and 8 queues.

Not checked
~~~~~~~~~~~

* The grants reach 13 clk_half cycles after the lane's last read. The last
  two clk_half cycles of the window were not swept, and no grant was sent
  at the edge of the window.
* The window is measured from the cycle in which the probe sees the lane's
  read. On RTL without those signals the rounds run and are judged at the
  ports, but the window itself is not checked.
* Every round uses one read latency (40 clk_quarter cycles), out_ready high
  and one stall of about 275 cycles. A stall just over 16 clk_half cycles,
  and RELEASE_TIME values other than 0 and 0xFFFF, were not run.
* The run is in ``make sim-more`` only, so sign-off's coverage and mutant
  checks do not run it.

A bundle kept at its withdrawal and released again
--------------------------------------------------

Sign-off's mutants check, which runs only the twelve runs of design.json,
left one mutant of the DRAM read engine alive on the RTL of 0202a17:
rtl/vqm_dram_read.sv line 1148, ``if (flushed && flushing[s])`` held at 0
in the update of a slot's eligible count. The slot then keeps its count at
the flush of a withdrawal. When a grant of the queue meets the withdrawal,
the bundle is kept and its packets are announced again, and the slot adds
them to the count it kept, so the count is doubled. A later withdrawal of
the same bundle removes too many packets on dram_eligible. No run of
design.json withdrew a kept bundle a second time.

release_after_kept, in directed_5 after release_race, reaches that second
withdrawal. With RELEASE_TIME 0xFFFF, queues 33 to 36 each stage three
64-byte packets in one bundle, and one packet of each is granted, queue 33
first. RELEASE_TIME is then written to 64 and queue 37 is evicted, so it
waits for a slot. The release of queue 33's bundle, the oldest in the
slots, comes 11 cycles after the HBM model takes the last beat of queue
37's bundle, so the scheduler model grants queue 33 12 cycles after that
beat (``KEPT_GRANT_DELAY``), which puts the grant inside the withdrawal.
Its bundle is kept, and its second packet leaves with no read command of
queue 33 since the grant. The other three bundles are released in turn for
the waiting queues, and the kept bundle, still staged with one packet, is
released again and freed. The case waits for the read command that fetches
it again. RELEASE_TIME then goes back to 0xFFFF, the holds are cleared, and
each of the five queues must deliver its three packets within 8,000
cycles. The bench's drain then checks the counters, REFUSALS against the
grants sent, FREE_CELLS and VOQ_STATUS.

The case is timed and judged at the pins, because sign-off builds the bench
from design.json without the defines of ``tb/run.sh``, and the probes of the
engine's slots are then left out. The first version of the case (281e643)
timed its grant from the probe's report of the release, and in sign-off's
bench it failed::

    ERROR cycle 49656: release after a kept bundle: no bundle was released for queue 37

Where the slot probes are built, the case also requires that the first
release is queue 33's, that the kept withdrawal is seen and that the kept
bundle is freed at a later withdrawal. With ``tb/run.sh`` it reports::

    cycle 30219: release after a kept bundle: release of queue 33 11 cycles after the write of queue 37, grant 12 cycles after it
    cycle 32278: release after a kept bundle: 'DRAM grant met a withdrawal, bundle kept' seen 1 times
    cycle 32278: release after a kept bundle: 'bundle kept for a grant at one withdrawal and freed at a later one' seen 1 times

The delay was swept with ``+kept_grant_delay=N`` (10 to 15) on that build.
The scheduler model sends a grant every two cycles, so the grants went out
10, 12, 14 and 16 cycles after the beat. At 12 and 14 directed_5 passes. At
10 the grant is kept and both events are seen, but the probe's check of the
first release fails, because it is made before the release. At 16 the grant
misses the withdrawal, queue 33 is fetched again at cycle 30,635 and its
second packet is not delivered within 3,000 cycles.

With the mutant, the RTL's arithmetic gives queue 33's slot a count of
four after the kept withdrawal, three once the granted packet has left,
where one packet is staged. The second withdrawal therefore takes the
staged-minus-granted count from 1 to -2, and the refetched bundle brings it
to -1, so every record of queue 33 shows zero DRAM-tier packets and its last
packet stays. The mutant was planted in a copy of the tree that differs in
that line alone (``if (1'b0)``). The bench was built with the commands of
``tb/run.sh`` with its defines left out, as sign-off builds it, and with them.

======================================  ==========================  ==========================  ==========================
Run                                     Bench without defines,      Bench without defines,      Bench of ``tb/run.sh``,
                                        RTL of 0202a17              mutant of line 1148         RTL of 0202a17
======================================  ==========================  ==========================  ==========================
directed_5, bench of 281e643            fail at cycle 49,656 in     not run                     pass, 108,801 cycles
                                        sign-off's bench
directed_5, this bench                  pass, 108,801 cycles        fail at cycle 38,739,       pass, both events seen
                                                                    queue 33's last packet      once
                                                                    never granted
======================================  ==========================  ==========================  ==========================

The no-define and mutant builds were made while the delay's default was
still open, and were run with ``+kept_grant_delay=12``, the default of this
bench. Sign-off's bench check was then run on this tree with
``signoff run signoff/vqm.toml -j 2 --only bench``, which builds the bench
from design.json with the default::

    PASS  bench        16 of 16 items passed, 138 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    run directed_5 ended at cycle 108801 with 0 errors

Its coverage and mutants checks were not run. The mutant's bench without
defines was built again from 3af0ecd, with the default, and its directed_5
fails at cycle 38,739 as before.

The case runs from cycle 28,499 to 32,278 of directed_5.

Not checked
~~~~~~~~~~~

* Without the slot probes a grant sent well before the release passes
  unnoticed, because queue 33's packets still leave with no refetch. With a
  delay of 0, directed_5 passed on the bench without defines both on the
  RTL of 0202a17 and on the mutant. The case therefore catches the mutant
  in sign-off's bench only while the release follows the beat by 11 cycles,
  and a change in the engine's timing will need a new sweep.
* The probe's check of the first release is made as soon as the grant is
  sent, so it holds only for a grant sent after the release.
* The status records of queue 33 during the kept withdrawal were not
  checked.
* The case uses one RELEASE_TIME (64), one read latency (40 clk_quarter
  cycles) and 64-byte packets. A kept bundle released again while the lane
  holds a grant of another queue, or for a continuation, was not run.
* ``make sim`` was not run again on this bench.

div_sync at a lane departure
----------------------------

The interface lets the chip pulse div_sync outside reset while the north and
south ports are idle (Pottery-VQM interface, "Where requests meet"), and sets
no limit on the west and east ports then. Every packet must still leave whole
with its own data and sideband, and VOQ_STATUS bits 11:1 must count the
queue's on-chip complete packets.

div_sync_departure clears CONTROL bit 0 and sends back to back a packet of
1,792 bytes (56 cells) to one queue and a 64-byte packet to each of two
others, first queues 24, 44 and 50. Once their status records have gone out,
the three are granted on the on-chip lane in successive clk_half cycles, and
after the records that return the credits sch_req_valid stays low. div_sync
rises in the cycle whose closing edge takes a given cell of the long packet
at the east port, found from out_data, and stays high for 1 to 3 cycles. The
cell is one of the last 8, so 24 rounds run, the first with a one-cycle pulse
at the last cell. A round fails if sch_req_valid, sch_gnt_valid,
hbm_cmd_valid, hbm_wr_valid or hbm_rd_valid is high in a cycle of the pulse.
Once the three packets have left and their records have settled, VOQ_STATUS
of each queue is read through the ring and must be 0. The egress checker
compares every cell's data and out_side, queue included, with the packet
sent. A queue whose status stays nonzero is not used again, and the run then
ends without the drain, which could not empty it.

A second set of 24 rounds does the same on the DRAM lane with CONTROL bit 0
set. The three queues are evicted at EVICT_PKTS 1 with RELEASE_TIME 0xFFFF,
and the grants are sent once all three bundles are staged and the HBM port
has been idle for 64 cycles. ``+departure_lane=0`` or ``1`` runs one set
alone. The assertions of the RTL are built into the bench, and a failed one
ends the run.

On the RTL of 4c7bfa4 the run fails in its first round. With the assertions
off (``+verilator+noassert``), 9 of the 24 on-chip rounds leave a queue's
VOQ_STATUS at 0x00000002, one on-chip packet, after the queue has emptied.
With pulses from cells 53 to 55 the stale count is the first short packet's,
and with pulses from cells 50 and 51 the long packet's. The DRAM rounds pass
every check of the bench with the assertions off, and fail only through the
RTL's own assertion.

=========================================  ==========================================================  ========  ======
Run (RTL of 4c7bfa4)                       Figures                                                     Time (s)  Result
=========================================  ==========================================================  ========  ======
div_sync_departure                         record_lost fails at 761 ns in the first round (queues      0.1       fail
                                           24, 44 and 50, one-cycle pulse at cell 55)
div_sync_departure +verilator+noassert     9 of 24 on-chip rounds fail (pulses of 1 to 3 cycles from   4.7       fail
                                           cell 55, 2 and 3 from 54, 3 from 53, 2 and 3 from 51, 3
                                           from 50), 0 of 24 DRAM rounds, 45,355 cycles
div_sync_departure +departure_lane=1       depart_record_lost fails at 5,946 ns in the fifth DRAM      0.9       fail
                                           round (queues 9, 10 and 11, two-cycle pulse from cell 54)
div_sync_departure +departure_lane=1       24 of 24 DRAM rounds pass, drain passes, 39,544 cycles      5.2       pass
+verilator+noassert
=========================================  ==========================================================  ========  ======

The failing lines::

    div_sync_departure
    [761000] %Error: vqm_dequeue_onchip.sv:595: Assertion failed in vqm_tb.dut.u_dequeue.u_onchip.record_lost: 'assert' failed.
    div_sync_departure +verilator+noassert
    ERROR cycle 1139: on-chip lane, queues 24, 44 and 50, 1-cycle div_sync pulse from cell 55: VOQ_STATUS of queue 44 reads 00000002 once the queue has emptied, 0 expected
    div_sync_departure +departure_lane=1
    [5946000] %Error: vqm_dequeue_dram.sv:382: Assertion failed in vqm_tb.dut.u_dequeue.u_dram.depart_record_lost: 'assert' failed.

The runs used ``tb/run.sh`` and the binary it built, on up to four cores of
a loaded machine, so the times are wall clock. On this bench ``make sim``
passes 12 of 12 in 58.3 s, and ``make sim-more`` passes 18 of 21 in 126.6 s,
its misses chase_cases, line_rate (egress 281.67 Gb/s) and
div_sync_departure.

On the RTL of ac63877, whose departures and head write-backs wait in record
queues (runs/div_sync_records.rst), the run passes with and without the
assertions, 24 of 24 rounds on each lane (6.5 s each), and ``make sim-more``
passes 19 of 21 in 169.3 s, its misses chase_cases and line_rate (egress
281.67 Gb/s) as before.

Not checked
~~~~~~~~~~~

* On the RTL of 4c7bfa4 the first assertion ends the run, and the later
  rounds and the DRAM set are judged only with the options above.
* A lost DRAM departure is seen only by the RTL's assertion. With the
  assertions off the status records and VOQ_STATUS came right in every
  DRAM round.
* The eviction engine's take and the DRAM read engine's region step keep
  events in the same way, but no pulse of this run meets them, since the
  HBM port is idle during every pulse.
* NUM_VOQ 128, out_ready low and other packet lengths were not run.

A kept withdrawal in slot 1
---------------------------

Sign-off's mutants check on 42a7de9 still reported the mutant of line
1148 alive, and its run of directed_5 drained release_after_kept at cycle
32,278, as the RTL does. The slot update is a loop over the four returning
slots, which Yosys unrolls, so each slot has its own condition, and mutant
106 holds only slot 1's at 0 (in sign-off's mutated netlist it gates the
AND of the clk_half tick, the flush pick and bit 1 of flushing). The engine
releases the lowest releasable slot first, and queue 33's bundle was
fetched into slot 0 (read tag 0), so the kept withdrawal never reached
slot 1. No RTL assertion was involved. A copy with all four slots planted
failed the earlier bench at the ports (cycle 38,739, queue 33's last packet
never granted) with no assertion message.

Since 258be37 the case runs a second round. Queue 34, still empty, gets a
DRAM grant, which is refused, and is then staged first, so its bundle sits
in slot 0 and may not be released for 4096 clk_half cycles. Queues 33, 35
and 36 follow into slots 1 to 3, and the bench fails the round unless
queue 33's read command has tag 1. In both rounds, once the kept bundle has
been fetched again, a record of queue 33 must report its one remaining
DRAM-tier packet (staged minus granted) within 2,000 cycles, while the
scheduler model still holds the queue. With the mutant the second
withdrawal takes three packets where one is staged, and every later record
reports zero.

Each copy of the tree differs from this branch in line 1148 alone
(``s != 1 &&`` added for slot 1, ``1'b0`` for all four slots). The bench
was built with the commands of ``tb/run.sh`` with its defines left out, and
run with ``+verilator+rand+reset+1`` added, as sign-off runs it.

=============================  ====================================  ============================
Build                          directed_5                            Ends at
=============================  ====================================  ============================
no defines, RTL of 66f26df     pass                                  cycle 113,441
no defines, slot 1 planted     fail at cycle 37,402: "release after  cycle 65,530 (drain timeout)
                               a kept bundle, slot 1: queue 33
                               reports 0 DRAM-tier packets after
                               its refetch, 1 left"
no defines, all slots planted  fail at cycle 32,638, the same        cycle 60,748 (drain timeout)
                               message for slot 0
``make sim``, RTL of 66f26df   pass, both slot events seen           cycle 113,441
                               twice, 12 of 12 runs in 76.8 s
=============================  ====================================  ============================

directed_5 grows from 108,801 to 113,441 cycles, and release_after_kept
now runs from cycle 28,499 to 37,233. The probes report the release of
queue 33 11 cycles after the write of queue 37 and the grant 12 cycles
after it in both rounds.

Not checked
~~~~~~~~~~~

* Sign-off's mutants check was not run on 258be37, and sign-off's own
  mutant binary was built with the earlier bench, so it could not be used.
* A kept withdrawal in slots 2 and 3 is not reached.
* ``make sim`` ran at a load average of 8 to 12 on two cores, where
  directed_5 took 15.2 s. Alone it took 9.8 to 10.9 s at a load of 8 to 9,
  against 9.5 s before at a load of 5.
