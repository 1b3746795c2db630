Directed cases of the unit changes
==================================

The four unit changes (enqueue pipeline, on-chip and eviction chase, DRAM
lane with its registered slot query, descriptor flag paths) each came with a
list of directed cases written from the plan. The cases run in ``make
sim-more`` as the runs chase_cases, dram_cases, enqueue_cases and
descriptor_cases, and the pending-list case also runs inside directed_4, one
of the twelve runs of design.json, so that sign-off's mutants see it. Every
case checks the egress cell by cell against the bench's model (cell identity,
sideband, order within a queue and the expected outcome of each packet) and
ends with the bench's drain, which checks FREE_CELLS, the drop counters,
REFUSALS and VOQ_STATUS.

Each case also aims at an event inside the block and fails when the event is
never seen ("did not reach its target"). tb/probes.sv counts the events under
defines that tb/run.sh sets when rtl/ has the signals (VQM_LINK_FOLLOW,
VQM_BANK_WRITE, VQM_GRANT_ROWS, VQM_SLOT_QUERY). Sign-off's bench build has no
defines, so it judges the port checks only.

The figures below come from ``make sim-more`` and ``make sim`` on commit
3c2bb75 (RTL of 3b293a2, with the link read change), run at a load average
of about 5, except where the text names 62b8dd2.

Placing cells in chosen banks
-----------------------------

Several targets need a packet's cells in one bank, so that the on-chip lane
reads one link macro in every cycle. With no bank read and every bank
holding free cells, a first cell is written to the bank named by start_bank
in its allocation cycle, and the next cells follow the rotation. send_packet
takes a bank, and the ingress then shows the first cell only in a cycle whose
allocation, two cycles later, starts at that bank. The plan says that the
start bank rotates each cycle, but not where it starts. The bench takes
start_bank as 0 in the cycle the ports open, as the enqueue does, so the
placement also works in sign-off's build without probes. Where the probes
are built, a probe checks that phase at every bank write. After reset, 2-cell
packets placed at banks 2, 4 and 6 and 3-cell packets at bank 6 fill banks 0
and 2 to 7 exactly, and the probe then reads free cells in bank 1 alone
(FREE_CELLS 256, found cells ``00000010``).

Results
-------

========================================  ==========================  ================================================  ========
Case of the lists                         Bench task (run)            Reach                                             Result
========================================  ==========================  ================================================  ========
Enqueue 3, free into a bank with no       free_into_empty_bank        205 frees into a bank with no found cell          pass
found cell                                (enqueue_cases)
Enqueue 4, pending list at 15 entries     pending_list_full           50 cycles at 15 entries with a push in the        pass
while the write stage pushes              (enqueue_cases,             write stage, the next cell stalled in each
                                          directed_4)
Enqueue 5, admission records under        records_under_div_sync      15 records across a stretched clk_half period;    pass
div_sync                                  (enqueue_cases)             160 admissions and 160 completions in order
Descriptor 4, DRAM grant with an          grant_at_eligibility        2 grants checked in the cycle of an eligibility   pass
eligibility update                        (descriptor_cases)          add, over 24 offsets
DRAM 4, grant taken as its bundle is      grant_at_release            1 take in the cycle of the release                pass
released                                  (dram_cases)
DRAM 5, release for a continuation with   release_for_continuation,   15 releases within three cycles after a           pass
no free slot                              continuation_without_slot   slot_done; 1 release for a continuation with no
                                          (dram_cases)                free slot, and one bundle fetched again
DRAM 6, refetch after 0, 1 and 30         refetch_inside_bundle       each bundle fetched again, lengths correct        pass
packets                                   (dram_cases)
DRAM 7, header marked under a held grant  grant_at_release            1 mark, lane started in the second cycle          pass
                                          (dram_cases)
RELEASE_TIME 0 with five queues on four   release_time_zero           the last packet of each queue never leaves        miss
slots                                     (release_time_zero)
Chase 1, lane read found in the hold      link_hold_one_bank          1 read of a retained cell whose link was held     pass
                                          (chase_cases)
Chase 1, follow read dropped as stale     stale_retained_after_reset  2 follow reads from retained cells' words left    pass
                                          (core_reset)                from before a core reset
Chase 1 and 4, replays in a crowded       link_replay,                no drop and no hold hit in link_replay, no drop   miss
buffer and before a last cell             replay_before_last          before a last cell
Write retire held back by a claim         retire_behind_claim         3 at a chase stop, 2 beside a fresh read, 45      pass
without a read (LL-11)                    (chase_cases)               during a credit wait
Chase 8 and 9, unlinked retained or last  retained_before_link,       never seen                                        miss
word held, owned start from it            owned_grant_after_idle
========================================  ==========================  ================================================  ========

``make sim-more`` ran 11 runs in 35.7 s: 9 pass, and chase_cases and
release_time_zero fail on the misses above and on nothing else. Per run:
chase_cases 10.9 s, dram_cases 5.8 s, enqueue_cases 2.2 s, descriptor_cases
6.1 s, release_time_zero 1.3 s. On 62b8dd2 it ran 8 of 11 in 83.6 s at a load
average of about 9, with dram_cases failing on DRAM 5.

Cases that differ from their list
---------------------------------

DRAM cases 4 and 5 ask for RELEASE_TIME 0. With more evicted queues than
returning slots, a bundle is then released in the first decision after its
packets are announced, about three clk_half cycles before a grant for it can
be checked, so no grant is ever accepted and the bundles are fetched again
and again (queue 33: 5 of 6 packets left, 30 fetches in 8,000 cycles). The
plan's release rules allow this, and the interface gives RELEASE_TIME no
minimum. release_time_zero keeps the case as a listed miss, and the DRAM
cases use RELEASE_TIME 4 to 32 clk_half cycles. Writing 0x400 back drains
every queue.

DRAM case 5 asks that no slot be released in the cycle of its last
slot_done. The DRAM read engine makes no decision in a cycle with
slot_done_valid, so the case counts releases within three cycles after one
and checks that no release takes a slot of the queue of the lane's packet or
held grant. Ten rounds of seven churning queues gave no release for a
continuation that finds no free slot, because the plan's cause, a grant on
slot_wait taking the spare slot, did not arise. The plan also keeps no spare
until a packet is first seen to run past the end of its bundle, so that
packet can find every slot taken. continuation_without_slot uses this. With
RELEASE_TIME 0xFFFF and no grant, one short packet each of queues 34 to 36
and then a 4096-byte packet of queue 33 take the four slots. The grant for
queue 33 starts its packet, whose next bundle finds no free slot, and the
engine releases another queue's bundle at once. The case checks at the
ports that exactly one bundle of queues 34 to 36 is fetched again, which
also holds without probes.

DRAM case 7 asks for at most one cycle of slot_wait after the header is
marked. slot_wait is high for the whole wait and stays high in both cycles
after the marking edge, because it is registered from an answer one cycle
older than the one the start uses. The plan gives the start (the second
cycle after the marking edge), which the probe checks, and the engine ignores
the slot_wait because the queue counts as staged from its fetch; the probe
checks that no fetch and no wait_need for the queue follow the mark.

Chase targets
-------------

A lane that holds an unlinked retained word or an unlinked last cell of an
owned queue, or starts an owned queue from an unlinked retained cell, needs a
grant for a packet whose link its own copy of the word does not show. A grant
is accepted only after the packet's step, one clk_half cycle after the link
request has entered the link store, and a read takes the youngest queued or
held write to its cell. The lane's copy is older than the link only if it
read the word before the link entered the store. It decides that word two
cycles after the read and, with no grant, writes the head back at the next
half_first cycle, while the link reaches the lane as a grant at least five
clk_half cycles after entering the store (step, status record, scheduler
step, grant register, check and FIFO push). These three targets cannot be
reached within the specification.

A follow read dropped as stale needs the lane to read a cell whose newest
write is still queued or held, from a macro word that the chase does not
stop at. A packet cell's link is written before its packet completes, so it
must stay queued through completion, grant and crossing, which link_replay
and replay_before_last have not arranged. stale_retained_after_reset uses a
retained cell instead, whose inter-packet link is written when the queue's
next packet completes. After a core reset
the retained cell of queue q is cell q of bank 0, and the macro still holds
that cell's word from before the reset. Cells 1 to 6 are first taken by
64-cell packets, so those words are not last words. After the reset banks 1
to 7 are filled by the placement above, queue 0's 160-cell packet fills bank
0, and while the lane reads it, which claims macro 0 in every cycle, the
first packets of queues 1 to 6 complete in banks 1 and 2. Their inter-packet
links to cells 1 to 6 wait in macro 0's queue and hold, and the grants after
queue 0's packet read two of those cells with fresh reads. The first version
waited for the fill packets from a stale mark, so packets of queues 8 to 15
were granted between queue 0's packet and the grants, and macro 0 retired
every link before the reads. The case adds 16,720 cycles to core_reset,
which took 1.6 s in ``make sim``. The check that the fill leaves 192 free cells was seen to
fail in a scratch copy expecting 191.

link_replay reaches neither its drop nor its hold hit. The hold hit was
reached on 62b8dd2, before the link read change (3b293a2). The bench of
b1f09b8 misses it as well on the current RTL, so the miss did not come with
this bench. Its cause was not investigated.

Pending list mutant
-------------------

Sign-off's mutants left the pending list's nearly_full held at 0 as a
survivor on the enqueue pipeline (rtl/vqm_enqueue_pending.sv line 76). With
that mutation applied by hand to a scratch copy, assertions off
(``+verilator+noassert``, as sign-off's mutants are built without them) and
no probes, directed_4 and enqueue_cases no longer finish: a push at 16
entries overwrites the head entry, the count ends one above the entries held,
the head then points at an empty entry that never leaves, and the enqueue
stalls for good. The first version of the case ran into the bench's
watchdog (200,000 cycles); with the bench of 62b8dd2 directed_4 fails at
once::

    ERROR cycle 56521: pending list full: the ingress stalled for 5000 cycles with 60 dropped packets to send

Sign-off's mutants check on 38eb2a2 drew this mutant again (number 8) and
directed_4 caught it (runs/bench_limits.rst).

Checks seen to fail
-------------------

Every new check was run once against a wrong expectation in a scratch copy
of the bench, not committed:

========================================  ========================================  ======================================
Check                                     Wrong expectation                         Seen
========================================  ========================================  ======================================
pending list: no take at 15 entries       the take required (condition inverted)    "a cell for the pending list was taken
with a push                                                                         with 15 entries while the write stage
                                                                                    pushed"
pending list: ingress finishes            within 50 cycles instead of 5,000         "the ingress stalled for 5000 cycles"
free into an empty bank: FREE_CELLS       at most 0 free cells                      "FREE_CELLS 22 with 2 cells left free
after the departure                                                                 and 20 freed"
descriptor 4: status dram field           3 instead of 2                            "VOQ_STATUS dram field 2 after one
                                                                                    grant for three staged packets"
descriptor 4: fourth grant refused        two refused records instead of one        "a fourth DRAM grant for three packets
                                                                                    gave 1 refused records"
descriptor 4 probe: grant with an         refusal required (condition inverted)     "DRAM grant to queue 34 refused in the
eligibility add is accepted                                                         cycle of its eligibility update"
DRAM 6: bundle fetched again              five fetches instead of one               "queue 40's bundle was never fetched
                                                                                    again"
DRAM 7 probe: start after the mark        first cycle instead of second             "queue 33 started 2 cycles after the
                                                                                    cycle its header was marked"
enqueue 5 probe: admissions in ingress    each length 32 bytes longer               "admission record for queue 48 length
order                                                                               64, the ingress gives queue 48 length
                                                                                    96"
enqueue 5: one admission and completion   161 admissions                            "160 admissions and 160 completions for
per packet                                                                          160 packets"
DRAM 5 probe: no release of the lane's    release of any other queue required       "slot 2 of queue 35 released while the
packet queue                                                                        DRAM lane is in a packet of that queue"
DRAM 5 probe: no release of the held      release of any other queue required       "slot 2 of queue 35 released while the
grant's queue                                                                       DRAM lane holds a grant for that queue"
DRAM 5: one bundle fetched again after    two bundles                               "1 bundles of queues 34 to 36 fetched
the continuation without a slot                                                     again"
stale retained cell: free cells after     191 instead of 192                        "FREE_CELLS 192 after the fill (banks
the fill                                                                            with free cells 00000001)"
========================================  ========================================  ======================================

The scratch runs were ``bash tb/run.sh "+test=enqueue_cases"
"+test=dram_cases" "+test=descriptor_cases"`` in two copies of the bench of
62b8dd2. Five checks were not seen to fail, because the bench prints at most
20 probe errors and earlier wrong expectations used them up, or because the
run stopped before them: DRAM 7's "no fetch" and "no wait_need" after the
mark, descriptor 4's "first grant accepted" and "three grants accepted", and
DRAM 6's status count of staged packets before the grants. The last two
rows were run on 3c2bb75's bench in a debug build (O0, one core,
``+test=core_reset`` and the DRAM 5 case alone). The probe of the start bank
phase, which the placement assumes, failed at once in the same build with
the assumed phase one bank ahead: "start_bank 0 in cycle 55, 0 cycles after
the ports opened, the bench's placement assumes 1".
