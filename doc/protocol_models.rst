Pottery-VQM protocol models
===========================

Two Murphi models check the queue protocol of the specification before and
beside the RTL. The tier model (model/murphi/tier.m) describes the two queue
tiers, the grants and the returning slots as messages between units. The
descriptor model (model/murphi/descriptor.m) describes the descriptor engine
cycle by cycle in clk_half, with both regfiles, the per-queue flip-flops, the
link words and the two units that take packets from a queue. Both are checked
with rumur, and ``make model`` runs model/murphi/run.sh, which builds each
verifier with at most 4 threads, stops any run after 300 s, and exits non-zero
when a check fails or cannot run. ``run.sh counterexamples`` also rebuilds
every counterexample below by clearing one rule switch, and fails if one of
them no longer appears. The models run outside CI.

Tier model
----------

Each unit is a set of rules that acts on the messages it receives. A unit
that finds a state it does not expect stops the check with an assertion.

=====================  ==========================================================
Unit                   Messages and events
=====================  ==========================================================
Ingress                admission at the first cell (limit, shared buffer, region
                       verdict), completion at the last cell
Descriptor engine      threshold crossing, return to ONCHIP, grant acceptance,
                       head ownership (request, write back)
Scheduler              a grant for any queue and lane at any time, pause of one
                       egress port for ever
On-chip lane           start of a granted packet (with head request or follow),
                       departure, head write back
DRAM lane              start of a granted packet, one cell at a time, slot
                       emptied
Eviction engine        head request, packet taken, bundle open, cells moved,
                       bundle closed, head write back
DRAM read engine       fetch of the oldest bundle, fetch of the next bundle of a
                       leaving packet, prefetch, release for a queue that needs
                       a slot or for another queue's leaving packet
=====================  ==========================================================

The scheduler is left free, so that every stale status is covered: a grant
that finds no eligible packet is refused and changes nothing. Grants are
accepted or refused when they reach the descriptor engine, and an accepted
grant binds the oldest unbound packet of its lane, as in the grant_in channel
of the unit channels document. A packet that the DRAM lane has started is no
longer eligible, although its first cell is still staged. The eviction threshold is a free choice at
every packet, which covers the packet, byte and age thresholds at once.

==================================  =====
Size                                Value
==================================  =====
queues                              2
packet length                       1 to 3 cells
bundle                              2 cells
DRAM region                         2 bundles per queue
returning slots                     2
outgoing slots                      1
grant FIFO depth, each lane         1
on-chip cells (retained excluded)   3
tail-drop limit                     4 cells per queue
==================================  =====

Every cell carries the rank of its packet among the queue's undelivered
packets and its index in the packet, so the egress checks data, order and
loss at each departure. The checks are:

* one owner of each queue's head, and one lane serving a queue at a time;
* every departing cell is the next cell of the queue's oldest packet, so cells
  leave in arrival order, without loss, duplication or interleaving;
* on-chip cells are counted once (free plus in use equals the buffer);
* no queue in state ONCHIP has a DRAM tier, an open bundle or a staged
  bundle;
* a bundle is fetched only after its write, and a released bundle is fetched
  again from the first cell of a packet;
* a DRAM grant finds its packet's bundle staged when it reaches the head of
  the DRAM FIFO;
* from every reached state a state can be reached in which the eviction
  engine is idle, the DRAM lane is between packets and every queue that is
  not paused is empty (a rumur liveness property).

Five covers make the check fail if a path is never reached: refusals in both
lanes, a packet crossing a bundle end, a prefetch and a release.

The tier model leaves out cell data and the link list (the descriptor model
has them), byte counts (a cell is the unit), tokens and rates, the time of a
release (any staged bundle of a queue without a DRAM grant may be released),
the withdrawal that makes an RTL release one step against the grant check, as
a release is in the model, the HBM write and read latency (a bundle is written when it closes and staged
when it is fetched) and the status records. The grant FIFO depth was cut from
2 to 1 to keep the run under five minutes. With depth 2 and 3 on-chip cells
the state space is 10.2 million states and the liveness proof does not finish
in the limit. Credits return when a lane starts a packet, so depth 1 still
queues a grant behind a packet in service.

Descriptor model
----------------

Each clk_half cycle runs in a fixed order. The on-chip lane acts, then the
eviction engine, then the two clk_core slots of the enqueue record, then the
clk_half edge. The steps before the edge write only their own channel
registers, except that a cell freed by a taker can be given to the enqueue in
the same cycle, which is the harder case for cell reuse.

===========================  =====================================================
Part                         Contents
===========================  =====================================================
Tail-side regfile            tail cell and enqueued total per queue, one read
                             (registered output) and one write per cycle
Head-side regfile            retained cell per queue, one read and one write per
                             cycle, one head request served per cycle, lane first
Flip-flops                   tail and head valid bits, head owner, on-chip complete
                             packets, eligibility one cycle after the link request
Admission pipeline           D0 read, D1 verdict with the open-packet forward,
                             completion write, inter-packet link request
Link store                   one link word per cell, visible to takers from the
                             cycle after the request
Enqueue                      up to two cells per record, packets of 2 or 3 cells,
                             drop at D1 with the cells written before the verdict
                             freed
Takers                       on-chip lane and eviction engine: head request and
                             response, take of one packet by its links, departure
                             report, head write back
===========================  =====================================================

==================================  =====
Size                                Value
==================================  =====
queues with cells and takers        1
queues that only pass the pipeline  1
cells of the full queue             5
packet length                       2 or 3 cells
tail-drop limit                     4 cells
takers                              2
==================================  =====

A packet of the passing queue is admitted, completed and written to the tail
side, and leaves on the next edge. It keeps no cells and no head, which keeps
the state space small while still putting a packet of another queue between
two packets of the full queue. Middle cells of a 3-cell packet carry no link
state and are not numbered.

After every edge the enqueued totals and the tail pointers equal a sequential
reference that applies admissions, completions and departures in the order
the engine processes them, and the verdict at D1 equals the reference's. The
model also checks that no regfile port is used twice in a cycle, that the
inter-packet link is written once, to the queue's current tail, while that
cell is allocated, that a taker follows the link to exactly the reference's
next packet, that no cell is freed twice, and that each queue keeps one
retained cell. Covers require a forward that replaces a stale read, a drop at
the limit, a completion and the next admission in one record, a retained cell
read before its link, and a head written back by the lane and then taken by
the eviction engine.

The descriptor model leaves out the DRAM tier (an evicted packet leaves both
tiers when its take is processed), thresholds, the age sweep and head arrival
times, grants and the scheduler port (a taker requests a head whenever its
queue has an eligible packet), and the shared buffer check (the enqueue stalls
when the queue's cells run out). It also leaves out the timing of link reads
(follow reads, delivered words and replays, see the specification, "Link
reads"). A read there returns the youngest write to its cell, as in the
model, and a word read ahead of a taker's decision changes no state until the
taker decides on it, so the rules the model checks are those of the
specification before the change and the model was not run again for it.

Results
-------

Each case from the second round of the design review (Pottery-VQM design
review, SR-1 to SR-6) was checked against the models, and five more faults
were found in rules that were missing or ambiguous. Every fault has a rule
switch in its model. With the switch cleared the counterexample comes back,
and with it set the model passes.

=====  ==========  ===================  ===================================  ==============================
Item   Model       Switch               Result with the rule                 Directed test
=====  ==========  ===================  ===================================  ==============================
SR-1   descriptor  retain_cell          pass                                 murphi_retained_cell.txt
SR-2   tier        reserve_slot         pass                                 murphi_slot_reserve.txt
SR-3   tier                             pass (safety only)
SR-4   tier        reserve_region       pass                                 murphi_region_reserve.txt
SR-5                                    not a protocol case
SR-6   descriptor                       link word checked, times not held
M-1    descriptor  complete_early       pass                                 murphi_completion_write.txt
M-2    descriptor  forward_open         pass                                 murphi_tail_forward.txt
M-3    tier        guard_release        pass                                 murphi_release_in_packet.txt
M-4    tier        release_newest       pass                                 murphi_release_order.txt
M-5    tier        hold_evicted         pass                                 murphi_return_while_owned.txt
=====  ==========  ===================  ===================================  ==============================

SR-1. With the head side holding the first waiting cell, a taker read the
link of a queue's only packet's last cell before the next packet completed,
freed the cell and kept a null pointer. The engine had not yet processed the
departure, still counted the packet and linked the next packet into the freed
cell, which the enqueue had already reused. With the retained cell of the
specification the link always goes to a cell that is still allocated, and no
taker reads it before the packet is eligible.

SR-2. A leaving packet's first bundle emptied while its next bundle was still
open in the eviction engine. The free slot went to another queue, as a first
fetch or a prefetch, whose packets held grants behind the leaving one. When
the next bundle was written no slot was free and none could be released, so
the DRAM lane stopped inside the packet. Holding the emptied slot for the
next bundle removes the deadlock.

SR-3. The drain rate of a lightly loaded evicted queue is not a state fault.
The rule that limits eviction to a backlog over a threshold was checked for
safety with the threshold left as a free choice at every packet.

SR-4. The engine started a 3-cell packet into the last free bundle of a
paused queue and could never open the next one, so it never became idle. With
the whole packet's bundles reserved first, the engine skips the queue.

SR-5 is a timing case of scan capture and has no protocol part.

SR-6. Arrival times are not held in the models. The descriptor model checks
that the link word that carries the next packet's arrival time is written
once, to the queue's tail, before any taker reads it. Rule 9 below is needed
for the error bound that the specification gives.

M-1. With every completion written in the D1 cycle of its record, a packet P1
that completed in the record of a packet P2 of another queue was written on
the edge that registered the regfile read of P3, the next packet of P1's
queue. At P3's D1 the open packet was P2, so no forward applied, and P3 was
admitted over the limit and linked to the tail before P1.

M-2. Without the forward, back-to-back packets of one queue failed when the
first one's completion and the second one's admission fell in one record.

M-3. A bundle whose queue had had no grant for RELEASE_TIME was released in
the middle of a leaving packet (out_ready held low), and was fetched again
from a cell inside the packet.

M-4. A queue's oldest staged bundle was released while its prefetched next
bundle stayed. The one-bundle-per-queue rule then never let the oldest bundle
be fetched again, and the queue's next packet never became eligible.

M-5. A queue that had just crossed a threshold met the return condition at
once (nothing in DRAM, open, in flight or staged), became ONCHIP while the
eviction engine owned its head, and the engine then moved a packet of an
ONCHIP queue into DRAM.

Rules the models add to the specification
-----------------------------------------

The models need these rules, which the specification does not state or
states differently. Each is a rule switch or a fixed choice in the models.

1. A completion that is not in its own admission record writes the tail side
   in the clk_half cycle its record arrives, and a completion in its own
   admission record writes it in D1. The alternative that also passes writes
   every completion in D1 and bypasses, at D1, the tail write of the previous
   cycle to the same queue, beside the forward of the open packet when its
   completion is in the same record (switches complete_early,
   forward_same_record and write_bypass; run descriptor_d1_bypass).
2. The forward of step 2 of the admission pipeline takes the values of the
   last admitted packet of the same queue, whose completion supplies the tail
   cell. A dropped packet does not replace it.
3. The limit compare uses the departed total before the departures of the
   same cycle, as the plan and the unit channels document state.
4. A grant is accepted or refused when it reaches the descriptor engine, and
   an accepted grant binds a packet, which is never evicted or released. A
   packet stops being eligible when the DRAM lane starts it. The DRAM lane
   never refuses a grant at the FIFO head, and the model checks that the
   grant's bundle is staged there.
5. A staged bundle is never released while the DRAM lane is inside a packet
   of its queue or while a DRAM grant of its queue is accepted and not
   started. A release is made for a queue that needs a slot or for another
   queue's leaving packet whose next bundle finds no free slot. The RTL keeps
   the rule by withdrawing the bundle's packets from the grant check before
   it frees the slot, and adds times that the model leaves free (the plan,
   "DRAM read and returning slots").
6. A release takes a queue's newest staged bundle first, so a queue never
   keeps a staged bundle without its oldest one.
7. A queue returns to ONCHIP only while the eviction engine does not own its
   head, and the return and the head grant are decided in one place.
8. The region check at admission counts bundles reserved for a packet in
   progress as used. The RTL counts only opened bundles, so a packet can be
   admitted to a region whose last bundles are reserved, and it then waits
   on-chip behind the DRAM tier.
9. The departure report of a taker follows the read of the last cell's link
   word by a fixed number of cycles, independent of out_ready. Otherwise the
   head arrival time loaded from the current time, when that link word was
   read before it was written, can be late by the whole egress stall.
10. Head write backs and head requests share the one head request per cycle,
    the on-chip lane first, and a channel that is not served holds its value.

Run times
---------

Run with rumur 2025.02.02, 4 threads and ``--pack-state off`` on the
project's 15-core machine while other jobs used about half of it. On an idle
machine the times were about 10% lower. ``run.sh`` takes about 6 minutes with
compilation, and ``run.sh counterexamples`` about 17 minutes. The tier and
tier_release_any rows come from the model with the release rule of the RTL
(run record "DRAM release rule"), run with 2 threads on two cores shared with
a Verilator build. The other tier counterexample runs were not made again
with that model, and their rows are from the model before it.

============================  ============  =======  ==========================================
Run                           States        Time     Result
============================  ============  =======  ==========================================
tier                          3,658,126     465 s    pass, liveness proved
descriptor                    13,143,323    53 s     pass
descriptor_d1_bypass          20,149,266    69 s     pass
descriptor_no_retained_cell   50,821        0 s      inter-packet link to a freed cell
descriptor_no_forward         103           0 s      totals differ from the reference
descriptor_late_completion    306           0 s      totals differ from the reference
tier_no_slot_reserve          2,846,353     85 s     liveness violated
tier_no_region_reserve        6,790,969     208 s    liveness violated
tier_release_any              22,728        1 s      DRAM grant without its bundle staged
tier_release_oldest           6,175,429     185 s    liveness violated
tier_return_while_owned       123           0 s      packet of an ONCHIP queue evicted
============================  ============  =======  ==========================================

The states of a counterexample run are those explored before the error. A
liveness counterexample is found only after the whole state space has been
explored, so it takes as long as the passing run.
