Pottery-VQM design review
=========================

The plan was reviewed against the requirements in two rounds. The first round
(DR-1 to DR-16) read ordinary operation, limits and mode changes, and budgets.
The second round (SR-1 to SR-6) worked further cases through the plan. Each
row gives the failing case, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (tb/vqm_tb.sv), and directed cases by their vector file in
tests/cases/.
Later changes to the architecture are reviewed the same way, and their rows
follow the protocol model findings.

First round
-----------

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
DR-1   An evicted queue of mixed 64 and 1500 byte     serious   Bundle header with first-cell mask, packet      test=directed_1 (dr01_mixed_lengths)
       packets returns from DRAM without packet                 lengths and cell count
       boundaries
DR-2   Three 47-cell packets in an evicted queue      serious   Eviction takes complete packets, carries a      test=directed_1 (dr02_stranded_packet),
       whose traffic stops leave 13 cells stranded              started packet to its end, closes a short       Murphi tier model
                                                                bundle when no packet is left
DR-3   Back-to-back grants to one queue wait 17 to    serious   The on-chip lane owns the head of the queue it  test=directed_2 (dr03_line_rate) with the
       19 cycles for the head                                   serves and continues from its own retained      grant latency assertion
                                                                cell
DR-4   Admission and dequeue need two                 serious   One owner per regfile, departure totals and     test=directed_2 (dr04_enqueue_dequeue),
       read-modify-writes of one regfile per cycle              shared fields in flip-flops                     Murphi descriptor model
DR-5   A granted packet is evicted after its queue    serious   A packet holding a grant is never evicted, a    test=directed_2 (dr05_grant_race)
       crosses a threshold                                      grant without an eligible packet is refused
DR-6   Four returning slots do not cover the read     minor     Budget stated as HBM read latency plus grant    test=workload (dram_read_gbps)
       latency with the grant round trip                        round trip within 80 clk_quarter cycles
DR-7   rst_n with reads outstanding leaves the HBM    serious   rst_n also resets the slice's HBM channel and   test=directed_3, test=core_reset
       controller and scheduler out of step                     scheduler state, status resent after release
DR-8   A port accepts a transfer at the reset edge    serious   Ports close one cycle before the logic enters   test=directed_3 (reset at every phase)
                                                                reset, enqueue discards to a first cell
DR-9   ring_rst_n during a write applies a wrong      serious   Only the handshake request resets, the node     test=directed_4, test=ring_reset
       value                                                    waits for the acknowledge to fall
DR-10  Ungranted queues hold all four returning       serious   Slots are a cache with one bundle per queue,    test=directed_5 (dr10_paused_ports)
       slots                                                    round robin and release after RELEASE_TIME
DR-11  Whole bundles never move a small backlog       serious   Short bundles when no further packet is         test=directed_1 (dr11_small_backlog)
                                                                on-chip
DR-12  div_sync outside reset is ignored              minor     div_sync realigns at any time by holding the    test=directed_4 (div_sync at each phase)
                                                                dividing gates closed
DR-13  A read passes the write of the same bundle     minor     Fetch only after the write's last beat is       test=directed_1 (dr13_evict_and_grant),
                                                                accepted, controller keeps address order        HBM model check in every run
DR-14  Early macro clocks cannot meet macro hold at   serious   One delay cell per register-driven macro        hold repair at FF in run p64-4 (+2.8 ps,
       FF                                                       input, macro clocks on the register tree        placement parasitics); sign-off not run
DR-15  Returning staging forces 512 wires across      minor     Low beat half in a west-pair macro, high half   congestion map of run p64-4: overflow over
       the north band                                           in an east-pair macro                           one west-pair macro, still open
DR-16  The standard-cell estimate was low             minor     Estimate raised, outline set from the first     utilization check at floorplan
                                                                synthesis
=====  =============================================  ========  ==============================================  ==========================================

Second round
------------

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
SR-1   A packet that completes as its queue empties   serious   Every queue keeps a retained cell, whose link   test=directed_5 (second_review),
       is linked to a cell already read, and a                  word is always written before a taker reads     test=murphi, Murphi tier and descriptor
       stale head is written back                               it, and a linked flag on last cells             models
SR-2   A long packet loses its staging slot and the   serious   The slot that a leaving packet empties is       test=directed_5 (second_review),
       DRAM lane deadlocks                                      reserved for its next bundle                    Murphi tier model
SR-3   An evicted queue with light traffic writes     serious   Eviction takes packets only while the backlog   test=directed_5 (second_review)
       one short bundle per packet and never drains             is at a threshold, free slots prefetch the
                                                                next bundle of a staged queue
SR-4   One queue with a nearly full region stops      serious   Region space for the whole packet is checked    test=directed_5 (full_region,
       eviction for all queues                                  before the packet is taken, else the queue is   second_review)
                                                                skipped
SR-5   Scan capture between ring and core registers   serious   A capture mode (test_mode 1, scan_en 0) times   capture mode in signoff/vqm.toml; hold
       has no hold check                                        ring and core registers on one clk_core tree    not yet closed (no clock tree built)
SR-6   The age of a new head packet is unknown        serious   The next packet's arrival time is stored in     test=directed_5 (second_review)
       after a departure                                        the previous packet's last link word
=====  =============================================  ========  ==============================================  ==========================================

Protocol model findings
-----------------------

The Murphi models (doc/protocol_models.rst) found five further cases in the
plan as first written. Each counterexample is replayed by the bench. M-6 is a
case in which the RTL did not keep the rule of M-3, found on the bench.

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
M-1    Packets to queues q, r, q with every           serious   Completions are written in D1 and the previous  test=murphi (murphi_completion_write),
       completion written one cycle late: the third             cycle's tail write is bypassed                  descriptor model
       packet is admitted over its limit and linked
       to a stale tail
M-2    Without the forward, a completion and the      serious   Forward of the last admitted packet of the      test=murphi (murphi_tail_forward)
       next admission of one queue in one clk_half              same queue, with its completion's tail cell
       cycle lose the first packet's update
M-3    RELEASE_TIME releases a staged bundle in the   serious   No release while the DRAM lane is inside a      test=murphi (murphi_release_in_packet)
       middle of a leaving packet                               packet of the queue or a DRAM grant of it is
                                                                waiting
M-4    Releasing a queue's oldest staged bundle       serious   A release takes the queue's newest staged       test=murphi (murphi_release_order)
       while its next stays deadlocks the queue                 bundle
M-5    A queue that has just crossed a threshold      serious   A queue returns on-chip only while the          test=murphi (murphi_return_while_owned)
       returns on-chip while the eviction engine                eviction engine does not own its head
       owns its head
M-6    With RELEASE_TIME 0 to 2 and more evicted      serious   A release withdraws the bundle's packets first  test=release_time_zero and
       queues than returning slots, every staged                and frees the slot only if no grant of its      release_time_low at RELEASE_TIME 0, 1, 2
       bundle is released before a grant for it is              queue is checked, queued, held or in service.   and 94 (sim-more); assertion
       checked, and a bundle released with its grant            A bundle is releasable only after the record    release_past_grant in every run; tier
       in the DRAM FIFO makes the engine release                that reports it, 16 clk_half cycles after that  model rerun
       another at once, so no DRAM packet leaves.               record or the queue's last read, and 4096
       The RTL kept M-3's rule only for a grant the             after a refused grant of its queue
       lane holds
=====  =============================================  ========  ==============================================  ==========================================

Review of the long-loop changes
-------------------------------

Four changes that break up long single-cycle paths were written into the
specification before their RTL and reviewed there: link reads that follow
inside the link store behind a registered bypass compare, the enqueue pipeline
with its write stage and found free cells, the registered slot query of the
DRAM lane, and the descriptor's per-queue flags with the limit read one cycle
ahead. Each was worked through cycle by cycle with its own tables and only the
stalls and bypasses it states. Timing figures come from the scan database of
commit e4b056b without wire. The enqueue and DRAM lane changes gave no fault
beyond the path named in LL-6. Their cases included back-to-back and
alternating 64-byte packets, the record and verdict races, the found-cell
search against frees, the lane's own slot_done against the registered answer,
releases against slot_hold, and each reset in mid-traffic. All four changes
were amended after the first reading and read again, which gave LL-7 and LL-8.
The fixes below are proposals not yet in the specification, except where a row
names the commit that made the fix. Runs named as planned have not been made;
the others name the run or bench case that covers the row on the merged RTL.

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
LL-1   The chase loop keeps the link store's word     serious   The lane's claim drives the macro pins and the  make timing-gate on cad9f43
       select (128 ps), read decode and write-queue             retire, the queues take a retire one cycle      (runs/link_loop.rst): link macro to
       retire (327 ps to the queue's live bits)                 later from a register, and the lane's request   addr_in +261.5 ps, queue registers
       after the macro output, 455 ps against 371               comes from registers one cycle ahead            +245.8 ps and above; the whole gate
       ps, so the queue registers miss the                      (specification commit 1637919, RTL cad9f43);    misses by 0.3 ps on u_dram_read,
       quarter-period margin without wire by 84 ps              the first part was in amendment 9cce39b         outside the loop
       with no follow logic at all and by about 175
       ps with it
LL-2   The on-chip lane reads the next queue's        serious   No read is held for a credit, and the early     chase_cases in make sim-more: the early
       retained cell while the last cell's read is              read is made only when the word before the      read held under back-pressure passes; the
       held for an egress credit, or replayed after             last cell is not open (amendment 9cce39b)       replay on the word before the last never
       a bypass hit on the cell before it, so the                                                               reaches its target (listed miss)
       last cell's word is lost or two reads wait in
       one hold
LL-3   At EVICT_RATE 1 the eviction engine's          minor     The take is reported at the decision on the     chase_cases: the take of a re-read last
       read-ahead holds an unlinked last word for               second read of the last word, with its arrival  word is reached once with its time valid;
       about two tokens, so a take loads a head                 time (amendment 9cce39b)                        the head age against the model is not
       arrival time about 2,000 cycles late, more                                                               checked
       than the one age unit the specification
       allows
LL-4   The VOQ_LIMIT read now starts at the           serious   The limit stays a read in D1 with the record's  make timing-gate on the merged RTL: no
       enqueue's record register and ends at a                  registered queue, within clk_half, as before    descriptor endpoint below its margin
       clk_half register, a crossing timed in one               the change (descriptor change, commit 46c9e29)  (runs/timing_gate.rst); the change has not
       core period (about 834 ps), while the read                                                               been placed
       and back took about 900 ps on run p64-12's
       placement
LL-5   VOQ_LIMIT of 4000 (or 0) and a 9216-byte       minor     Withdrawn with LL-4: the compare keeps the      descriptor_cases: VOQ_LIMIT 0, 63 and 4000
       packet: the limit minus the length wraps in              byte count add against VOQ_LIMIT                against 64 and 9,216-byte packets pass
       20 bits and the packet is admitted over its
       limit
LL-6   link_full reaches the enqueue's previous-cell  minor     Port a's previous cell comes from the write     make timing-gate on the merged RTL: no
       register with +210.3 ps without wire, 11.9 ps            stage, so the register no longer waits for the  enqueue endpoint below its margin
       short of the margin, and the enqueue change              stall (enqueue change, amendment 59e6bc3)       (runs/timing_gate.rst)
       keeps that path
LL-7   As the chase amendment's channel table reads,  minor     The RTL of the chase change (commit bc11650)    assertion that no two fresh reads of the
       the eviction engine's fresh read is a                    masks the request with the made report of its   eviction port name one cell in consecutive
       register asked for until its made report,                own cycle, and the channel table is to say so   cycles (planned)
       which comes one cycle later, so the read is
       made again and the retained cell's word is
       delivered twice
LL-8   Figures in the chase amendment (ingress cells  minor     The run record lands with the figures, or they  runs/chase_loop.rst
       lost at a denial of 2 entries, +154.9, +192.2            are marked as planned
       and -15.4 ps of its first trial) cite a run
       record that is not on its branch
LL-9   The handover's fresh read and the read         serious   head_rsp_cell reaches the lane's read cell      make timing-gate on cad9f43: head-side
       ahead take their cell from the head-side                 through one last 2:1 mux with a registered      regfile to the link macro pins +237.1 ps;
       regfile output, which reaches the link                   select, so no cycle is added (commit cad9f43);  grant_latency_cycles 13 and egress
       macros' ce_in at -45.7 ps against the                    on the step without it the gate read +212.2 ps  287.9 Gb/s in test=workload
       margin once the lane's decision leaves                   on 32 addr_in endpoints
       the loop
LL-10  The loop that the change keeps, macro          serious   Measured before the RTL landed, on a synthesis  make timing-gate on cad9f43: link macro
       output to addr_in through select, decode,                of the link store and lane alone at each step;  to addr_in +261.5 ps, to ce_in +284.5 ps
       claim and address mux, was 14.2 ps short                 the kept select module took the macro path      (runs/link_loop.rst, "Steps" and "Gate
       of the margin on the merged netlist and                  from +200.3 to +286.3 ps there                  results")
       the change gave no figure for it
LL-11  The interface's table of meeting requests      minor     Both rows name the lane's claim and its three   interface, "Where requests meet";
       still said that a write retires, and the                 terms, and the bench's probe of an engine read  chase_cases (retire_behind_claim): a
       engine is denied, only where the lane reads              denied by the lane counts claims (38eb2a2)      retire held back by each kind of claim
                                                                                                                without a read
=====  =============================================  ========  ==============================================  ==========================================

Timing gate findings
--------------------

These rows come from ``make timing-gate TIMING_DB=2_scan`` on a synthesis of
the RTL named in each row. Each fix is in the specification and the RTL of the
commit named. TG-1 to TG-3 were not read through before their RTL landed.
They were reviewed afterwards on the RTL of c6e4aed (see below the table),
and row TG-R1 is that review's finding.

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
TG-1   u_dram_read/step_release_group[0] and [2]      minor     The engine compares the held queues one cycle   assertions grant_hold_stale and
       keep +221.9 ps against +222.2 ps on the                  ahead, against both values each can take at     packet_hold_stale in every bench run,
       synthesis of cad9f43: the lane's held grant              the edge, and the lane's registered take and    grant_hold_stale seen to fail on a plant
       queue reaches the engine through an inverter,            start select the result (commit 0c81a1f)        that ignores the take; make timing-gate
       the 7-bit compare with each slot's queue, the                                                            (runs/link_loop.rst, "Gate 1")
       release choice and its ring step decode
TG-2   17 endpoints through link_full keep            minor     Each queue keeps a four-entry flag in a         assertion full_wrong in every bench run,
       +134.3 ps and more on the synthesis of                   register beside its three-entry flag, loaded    seen to fail in directed_3 on a flag that
       0c81a1f: the room of each queue, which the               from the count that the retire selects, and     ignores the retire and on one set an entry
       descriptor write's retry and so link_full                the room is its inverse                         early; only directed_3 fills a queue to
       follow, is decoded from a count that                                                                     four entries (20 cycles); make
       subtracts the registered retire                                                                          timing-gate (runs/link_loop.rst)
TG-3   Five u_enqueue/bank_write_valid endpoints      minor     The retry term reads the four-entry flag of     assertion retry_next_wrong in every bench
       keep +208.7 ps on the synthesis of 07201ae:              the descriptor write's macro and compares the   run, seen to fail in 9 of the 12 runs on a
       link_full's retry term followed the                      macros of the registered port a and port b      plant without the port b term; make
       descriptor write's push, which waits for                 writes with it, and equals the old term in      timing-gate (runs/link_loop.rst, "Gate
       port b's push and so for the room of port                every cycle                                     1")
       b's macro (port b's cell to link_full in
       398.3 ps)
TG-R1  The lane's claim, an engine read and a port    minor     The row of doc/interface.rst, "Where requests   assertions case_outcome and case_next,
       b write meet on one link macro whose queue               meet", gives the hold at 4 entries. No RTL      proven on the link store of c6e4aed
       holds 4 entries. The interface's table says              change, since the RTL follows the plan          (runs/gate1_review.rst); no bench run
       the write enters the queue, but it goes to                                                               reaches the case
       the hold, as the plan's "Link store" says,
       before and after TG-2
=====  =============================================  ========  ==============================================  ==========================================

The review of TG-1 to TG-3 worked the cases below through the changed RTL
of c6e4aed, cycle by cycle, against the plan and doc/interface.rst. Each
link write queue of c6e4aed held four entries with link_full set from
three, and the counts in the cases are of that queue. Repair SW-1 later
gave the queues six entries. Each
changed unit was also proven equivalent to its RTL before the change (yosys
equiv_make, equiv_simple and equiv_induct, with every input free), and the
link store's four-entry flag was proven equal to its count from reset under
the rule that port a is never presented while link_full is high
(runs/gate1_review.rst). Apart from TG-R1, every case matched the
specification. The Murphi models were not run again, because they model
neither the link write queues nor the time of a release, and no rule that
they check changed.

.. list-table::
   :header-rows: 1

   * - Case
     - What the changed RTL does
     - Bench runs that reach it (c6e4aed)
   * - Back-to-back packets of one queue from one bundle
     - The forward start loads the packet's queue from the held grant, and
       packet_loaded selects the compare with the held grant's queue, so the
       slot stays held across the start edge
     - workload and 16 other runs (5,096 forward starts)
   * - A queue that empties as a packet arrives
     - The inter-packet link is tried, retried or held as before the changes,
       and the lane's read takes the youngest write queued or held. An emptied
       slot is never releasable, so the engine's compare does not decide it
     - retries in 22 runs, reads from the queue or hold in 14
   * - A replay that meets a write to the same cell
     - TG-2 and TG-3 change neither the bypass nor the cycle in which a write
       is queued or held, so the replay reads the same word as before
     - none, a listed miss of chase_cases; equivalence only
   * - Lane, engine and enqueue on one link macro, queue at 3 entries
     - Port a's registered write enters (4 entries) and sets the four-entry
       flag at the edge. The engine's read is denied, and the first cycle
       without a claim retires the oldest write and clears the flag at its
       edge
     - directed_3 (5 cycles with a claim); never with an engine read as well
   * - The same at 4 entries
     - Port a cannot be present, since link_full is high from 3 entries.
       Port b's write goes to the hold and enters the queue once a retire
       leaves room (TG-R1)
     - none; proven on the link store
   * - Descriptor write retried while its queue is full, as a retire frees
       an entry
     - Room comes from the registered flag, so the half_first try finds none
       and the retry term stops port a for that macro as before. The flag
       clears at the edge, and the retry enters the queue in the half_tick
       cycle
     - directed_3 (3 cases); a retry sent to the hold, in directed_3 and
       chase_cases
   * - Take and start of the DRAM lane in the cycle of a slot release
     - The release uses the compares of the held grant and packet as they
       stand before the edge. A bundle of the queue being taken can be
       released, and the lane keeps that grant (the plan's slot query table).
       From the next cycle the loaded bits select the taken and started queues
     - dram_cases (one release of the queue taken); a release with a start,
       or in the cycle after a take or start, by equivalence only
   * - rst_n in mid-chase and with a write queue full
     - The core domain enters reset first. The write queues, both flags, the
       hold, the retry and the lane's loaded bits clear, and descriptor writes
       sent before the clk_half reset are dropped with the queues. The hold
       compares have no reset and are read only after a take or start. Every
       domain leaves reset on a phase 0 edge with the flags clear
     - core_reset and directed_3 (22 entries with a queue busy, 10 in a
       chase); a queue at 3 or 4 entries at reset by the proofs only
   * - clk_half and clk_quarter domain resets
     - These follow rst_n and enter reset after the core domain. None of the
       changed registers is on them. The engine's taken-queue compare samples
       the DRAM FIFO outputs (clk_half) in every core cycle, and its result is
       used only after a take, which is made in a half_first cycle
     - power-on in every run, 33 resets in directed_3

Rate findings
-------------

These rows come from bench runs that measure a rate named in the
requirements. Each fix is in the specification and the RTL of the commits
named.

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
RF-1   4 or 8 evicted queues, 64-byte packets at      serious   The outgoing macros form a 64-beat ring, each   hbm_write_rate in make sim-more (2,000
       line rate, EVICT_PKTS 1: HBM write 137.7 to              bundle after the one before. A cell is written  beats in 2,000 clk_quarter cycles with 4
       142.9 Gb/s. A bundle opened only into an                 while its beat is under 64 beats ahead of the   and with 8 queues); assertions
       outgoing slot freed by write_done, so a                  port's read address, a slot's next bundle is    beat_overwritten, header_overwritten,
       bundle closed short was written before the               handed over once the port has left the slot,    done_without_bundle, finish_before_done
       next full bundle could be packed                         and a bundle opens early only behind a short    and unwritten_over_three in every bench
                                                                one (916347c, 3022359)                          run
RF-2   line_rate (four queues with about 16 bundles   serious   The table has 64 entries. The slot that         line_rate in make sim-more (no short
       each in DRAM, 31 in 64 packets to them at                reads a bundle found in it keeps the entry's    bundle read as 32 beats, egress 281.7
       random): egress 261.4 Gb/s. One bundle in                number and frees the entry when it empties      Gb/s, still a listed miss); the bench
       three closed short, the DRAM read engine kept            (c184054)                                       checks the beat count of every other
       the cell count of only 8 short bundles, and                                                              read against the bundle's write
       353 of 2,027 read beats in the window carried
       no cell
SW-1   in_ready falls with a cell waiting in 1 to 5   minor     link_full carries a mask of the queues at five  assertions link_bank_wrong,
       cycles of an 8,192-cycle window, about 1,000             or more entries, and the enqueue applies the    port_a_past_full, shared_past_room,
       cells free, each time for a later cell of a              bit of its previous cell's bank from its own    nearly_full_wrong and full_wrong in every
       packet: link_full stopped port a while any of            registers. Each write queue has six entries,    bench run; link_bank_wrong and
       the eight write queues held three entries,               of which descriptor, port b and held writes     shared_past_room seen to fail on plants;
       and a run of descriptor and port b writes to             take four                                       chase_cases keeps its hold targets
       one macro that the lane claims every other                                                               (runs/port_a_room.rst)
       cycle kept that macro's own queue at three
=====  =============================================  ========  ==============================================  ==========================================

Bench findings
--------------

These rows come from bench stimulus on the RTL before the fix named in each
row.

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
BF-1   rst_n falls in mid-traffic and div_sync is     minor     Departures and head write-backs wait in record  test=reset_at_departure in make
       high for two cycles one cycle later: two                 queues, and their checks hold in reset too      sim-more (16 offsets of rst_n around the
       on-chip departures meet in one stretched                 (BF-2)                                          last cell of a long on-chip packet)
       clk_half period and record_lost fails before
       the core domain is in reset
BF-2   div_sync pulses for 1 to 3 cycles outside      serious   Departures, head write-backs and write steps    test=div_sync_departure in make sim-more
       reset at one of the last 8 cells of a long               wait in record queues that send one record per  (pulses of 1 to 3 cycles at each of the
       on-chip packet with grants of two 64-byte                half_tick. A head request waits while a         long packet's last 8 cells); record_lost
       packets held: a departure and a head                     write-back is queued behind the one leaving,    in each record queue, take_record_lost and
       write-back are overwritten, VOQ_STATUS keeps             and the eviction engine holds a packet's last   read_step_lost in every bench run
       a packet for good, and a later packet leaves             cell while its previous take waits in a
       with another queue's sideband                            stretched period (plan, "Crossings between
                                                                clk_core and clk_half")
=====  =============================================  ========  ==============================================  ==========================================

Review of the repairs
---------------------

These rows come from cases worked by hand through the RTL of 56fb5c0 for the
repairs M-6, RF-1, SW-1 and BF-1 and the gate 1 change to the DRAM read
engine. No bench run, proof or model run was made for them. RR-4 is a fault of
the RTL, and the other rows are faults of the documents.

=====  =============================================  ========  ==============================================  ==========================================
Item   Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  ==========================================
RR-1   RELEASE_TIME is written from 0x400 to 0xFFFF   minor     The interface's row for a register write and a  none; worked from the RTL of 56fb5c0 only
       while a fully staged bundle has idled 0x500              compare says that RELEASE_TIME reaches the
       clk_half cycles past its 16. The register                release decision one clk_core cycle later. The
       loads at a clk_half edge, but expired was                registered compare is the gate 1 repair, so
       registered at that edge from the old value,              the RTL stays
       so a pick in the first clk_core cycle after
       the edge still releases the bundle. The
       interface's row for a register write and a
       compare says the new value is used from the
       clk_half cycle after the write
RR-2   RELEASE_TIME 0xFFFF, four slots busy before    minor     The RELEASE_TIME row names the wait for a       none; worked from the RTL of 56fb5c0 only
       the spare is first kept, and a packet of                 waiting queue, the continuation's release
       another queue runs into its next bundle. A               without it and the count of a bundle in which
       bundle with no grant of its queue is released            no packet starts. The row on a queue that the
       for the continuation 16 clk_half cycles after            scheduler does not grant names the
       its record, as the plan's "DRAM read and                 continuation, and the plan's rule 3 the
       returning slots" says. The RELEASE_TIME row              bundle in which no packet starts
       of the register table says every release for
       another queue waits RELEASE_TIME, and neither
       it nor the row on a queue that the scheduler
       does not grant gives the case, nor the start
       of the count for a bundle in which no packet
       starts (no record, counted from the cycle it
       is fully staged)
RR-3   The worked cases of TG-1 to TG-3 above still   minor     The text before those cases gives c6e4aed's     assertions port_a_past_full and
       say that port a cannot be present at a queue             four-entry queue and points to SW-1 for the     port_a_without_room hold the new limits
       of 4 entries because link_full is high from              six-entry queue
       3. Since SW-1 a macro's bit is set from 5
       entries, and port a writes at 4 and 5 entries
       into the two entries that only it uses
RR-4   A DRAM packet P1 of 5 cells waits behind an    minor     floor_met is cleared in every cycle that        grant_after_last_read (make sim-more):
       on-chip packet of 33 or more cells, so the               restarts the count (assigned, lane_touch, not   39 of 68 rounds refused on b5b806c, none
       DRAM lane reads 4 cells and stalls 16                    full, not announced), as expired is (a4f06e3).  on a4f06e3 (runs/repair_tests.rst)
       clk_half cycles or more with 4 credits out,              The refused grant returns its credit and no
       and answer_wait of the slot that holds the               data is lost, but the next bundle of the queue
       queue's next packet P2 reaches 0. The last               is then kept 4096 clk_half cycles
       read of P1 reloads answer_wait, but floor_met
       is registered from the old 0, and the packet
       hold ends with slot_done, so the slot is
       releasable in the next clk_core cycle. A
       continuation without a free slot, or a pick
       at RELEASE_TIME 0 (expired restarts at
       RELEASE_TIME == 0), releases it one cycle
       after the queue's last read instead of 16
       clk_half cycles later, and a grant of P2
       checked after the withdrawal is refused
       although the interface promises the bundle
       for 16 clk_half cycles
=====  =============================================  ========  ==============================================  ==========================================
