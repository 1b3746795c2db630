Pottery-VQM interface
=====================

This document gives what is seen at the ports and registers of vqm, in enough
detail to verify the block from it. Queue behaviour is specified in the plan
(doc/plan.rst). Times are in clk_core cycles unless stated.

Ports
-----

=================  =====  ======  ============  =========  ====================================
Port               Dir    Width   Clock         Edge       Meaning
=================  =====  ======  ============  =========  ====================================
clk_core           in     1                     south      core clock, 1.125 GHz
clk_ring           in     1                     south      register ring clock, 250 MHz
rst_n              in     1       async         south      reset of clk_core, clk_half, clk_quarter, active low
ring_rst_n         in     1       async         south      reset of clk_ring, active low
div_sync           in     1       clk_core      south      realigns the phase counter
div_phase          out    2       clk_core      south      phase of the current cycle
test_mode          in     1       static        south      shift and capture: dividers open, resets held off
scan_en            in     1       clk_core      south      scan shift enable
scan_in            in     16      clk_core      south      scan chain inputs (bit 15 on clk_ring in function)
scan_out           out    16      clk_core      south      scan chain outputs (low until stitched; bit 15 on clk_ring in function)
in_valid           in     1       clk_core      west       ingress cell valid
in_ready           out    1       clk_core      west       ingress cell accepted when both high
in_data            in     256     clk_core      west       cell data
in_side            in     40      clk_core      west       cell sideband
out_valid          out    1       clk_core      east       egress cell valid
out_ready          in     1       clk_core      east       egress cell taken when both high
out_data           out    256     clk_core      east       cell data
out_side           out    40      clk_core      east       cell sideband
hbm_cmd_valid      out    1       clk_quarter   north      command valid
hbm_cmd_ready      in     1       clk_quarter   north      command accepted when both high
hbm_cmd_write      out    1       clk_quarter   north      1 write, 0 read
hbm_cmd_addr       out    32      clk_quarter   north      bundle address and beat count
hbm_cmd_tag        out    2       clk_quarter   north      slot of the command
hbm_wr_valid       out    1       clk_quarter   north      write beat valid
hbm_wr_ready       in     1       clk_quarter   north      write beat accepted when both high
hbm_wr_data        out    512     clk_quarter   north      write beat
hbm_wr_last        out    1       clk_quarter   north      last beat of a write
hbm_rd_valid       in     1       clk_quarter   north      read beat valid
hbm_rd_ready       out    1       clk_quarter   north      read beat accepted when both high
hbm_rd_data        in     512     clk_quarter   north      read beat
hbm_rd_last        in     1       clk_quarter   north      last beat of a read
hbm_rd_tag         in     2       clk_quarter   north      tag of the read command
sch_req_valid      out    1       clk_half      south      status record valid
sch_req            out    64      clk_half      south      status record
sch_gnt_valid      in     1       clk_half      south      grant valid
sch_gnt            in     64      clk_half      south      grant
ring_in_valid      in     1       clk_ring      south      ring byte valid
ring_in            in     8       clk_ring      south      ring byte
ring_out_valid     out    1       clk_ring      south      ring byte valid
ring_out           out    8       clk_ring      south      ring byte
=================  =====  ======  ============  =========  ====================================

Input and output delays are 400 ps on the west, east and clocking ports
against clk_core, 1780 ps on the north ports against clk_quarter, 890 ps on
the scheduler ports against clk_half and 2 ns on the ring ports against
clk_ring. The north and south ports are timed against the divided clocks as
they arrive at the block's registers, and div_phase tells chip integration
which clk_core edge is a clk_half or clk_quarter edge: a clk_half edge ends a
cycle with an odd phase and a clk_quarter edge ends a cycle with phase 3.

Sideband
--------

in_side and out_side have one format. Bits 39 to 28 are ignored at in_side and
zero at out_side.

=======  =========  ==================================================
Bits     Field      Meaning
=======  =========  ==================================================
6:0      queue      VOQ number, below NUM_VOQ
7        first      first cell of a packet
8        last       last cell of a packet
13:9     bytes      bytes in this cell minus one
27:14    length     packet length in bytes, 64 to 9216, on the first cell (zero on others)
=======  =========  ==================================================

A packet of L bytes has ceil(L / 32) cells, all of 32 bytes except the last.
Its cells arrive back to back on the ingress (possibly with idle cycles
between them), never interleaved with another packet's. The enqueue frames
packets by its own count, max(1, ceil(L / 32)) cells from the length on the
first cell, and uses the sideband marks and byte counts only to count framing
errors (FRAME_ERRORS in "Registers"). out_data carries the cell data
unchanged. out_side carries the packet's queue on every cell and its length on
the first cell (zero on others), and the marks and byte counts of the
enqueue's count, which equal the ingress fields for a well-framed packet.

Link word
---------

Each cell has one 32-bit link word in the link macro of its bank.

=======  ==========================================================
Bits     Field
=======  ==========================================================
10:0     next cell address
11       first mark on a first cell, linked flag on a last cell
12       last mark
17:13    bytes in the cell minus one
31:18    first cell: packet length; last cell: arrival time of the queue's next packet; other cells: zero
=======  ==========================================================

Bundle header
-------------

Beat 0 of a bundle.

=========  =======================================================
Bits       Field
=========  =======================================================
61:0       first-cell mask, bit c set when cell c starts a packet
63:62      zero
69:64      cell count, 1 to 62
503:70     length of the i-th packet starting in the bundle at bits 70 + 14i, i from 0 to 30, in cell order; unused entries zero
510:504    queue
511        zero
=========  =======================================================

HBM port
--------

All north signals are registered in clk_quarter. A command is taken when
hbm_cmd_valid and hbm_cmd_ready are both high at a clk_quarter edge.
hbm_cmd_addr gives the bundle's byte address in bits 31:11 (a 2 KB aligned
address), the number of beats minus one in bits 10:6, and zero in bits 5:0. A
bundle of n cells has 1 + ceil(n / 2) beats.

A write command's beats follow on hbm_wr_data in command order, one beat per
clk_quarter cycle while hbm_wr_ready is high, with hbm_wr_last on the last
beat. The first beat of a write is presented no earlier than the clk_quarter
cycle that follows the edge at which its command is taken. When the beats of
earlier writes have all been accepted, it is presented in exactly that cycle.
The command of the next write can be sent while the current write's beats are
still going, so the beats of consecutive writes run back to back.
hbm_wr_valid never falls inside a bundle unless hbm_wr_ready is low or the
ports close (see "Reset").

A read command asks for the bundle's exact beat count when the block has kept
the bundle's cell count, which holds for every full bundle and for up to 64
short bundles at a time. Any other short bundle is read as 32 beats (bits 10:6
equal to 31), and the beats past its end carry no cells.

A read command's tag is the returning slot that receives it (0 to 3). Its
beats return on hbm_rd_data with the same tag, in address order, the last
marked by hbm_rd_last. The beats of one read are contiguous, and reads may
return in any order. hbm_rd_ready equals the clk_quarter ports-open signal,
because a read is sent only into a reserved slot.

The HBM controller keeps commands to one address in the order sent, and a
read is sent only after its bundle's last write beat has been accepted. rst_n
also resets the slice's HBM channel, so nothing outstanding survives it.

Scheduler port
--------------

A status record is sent with sch_req_valid, at most one per clk_half cycle.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
6:0      queue         queue whose status follows
7        evicted       queue is EVICTED
18:8     onchip        complete on-chip packets minus outstanding on-chip grants, zero while the queue is EVICTED
24:19    dram          staged minus granted DRAM-tier packets, zero when that count is not positive, when an on-chip grant is outstanding or when the on-chip lane owns the head, and 63 when it is larger
28:25    credits0      on-chip lane grant credits returned with this record (0 to 8)
32:29    credits1      DRAM lane grant credits returned with this record (0 to 8)
33       refused       a grant for this queue was refused since its last record
34       status        the queue fields are valid (0: the record carries only credits)
63:35    zero
=======  ============  ======================================================

The eligible counts are absolute. A queue is marked for a record by any of
these events:

* a packet completes into the queue while it is ONCHIP;
* an on-chip packet of the queue departs;
* its DRAM-tier eligibility changes (packets staged or released);
* a grant for the queue is accepted or refused;
* the on-chip lane writes the queue's head back;
* the queue changes tier (ONCHIP to EVICTED or back).

Marked queues are served round robin, one record per clk_half cycle. Credits
returned since the last record ride on the next record. A record that carries
only credits (status 0) is sent only when credits are waiting and no queue is
marked. Reset marks every queue, so after the core domain leaves reset the
port sends a record for every queue in queue order, and the first is for
queue 0 and carries eight credits for each lane. The scheduler starts with no
credits after rst_n. sch_req_valid is gated by the clk_half ports-open signal
after its register.

A grant is received with sch_gnt_valid. Bits 6:0 give the queue and bit 7 the
lane (0 on-chip, 1 DRAM). Other bits are ignored. A grant for a queue number
of NUM_VOQ or more is refused and marks no queue. A grant asks for one whole
packet and uses one credit of its lane. The grant is checked when it enters
the lane's FIFO (doc/plan.rst, "Lanes, grants and ordering"), in the clk_half
cycle after the edge that registers it. A refused grant is counted in
REFUSALS, its credit is returned and its queue's next record has refused set.
An accepted grant is never refused later, and its credit is returned when the
lane takes it from the FIFO, which can be before the previous packet has
left. A grant that finds its lane's FIFO holding 8 entries is counted in
GRANT_ERRORS and dropped without a credit and without marking its queue, even
when the lane takes an entry in the same cycle. The scheduler grants a lane of
a queue only while its last reported count for that lane exceeds the grants it
has sent since that record. Every record of a queue that appears on sch_req 2
clk_half cycles or more after the edge that registers a grant for the queue
counts that grant, so the grants registered at a record's edge or one clk_half
cycle before it count as sent since that record.

Register ring
-------------

The ring carries 7-byte frames in clk_ring. A frame's bytes are sent on
consecutive cycles with ring_in_valid high, first byte first. Frames may follow
one another without an idle cycle. Every idle input cycle, also during the ring
reset, realigns the node, which counts 7-byte frames from there.

=====  ===========================================================
Byte   Content
=====  ===========================================================
0      type (bits 7:6), status (bits 5:4), hop count (bits 3:0)
1, 2   register address, bits 15:8 then 7:0
3..6   data, bits 31:24 first
=====  ===========================================================

Types are 1 (read request), 2 (write request) and 3 (response). A request
whose hop count is zero is for this node, and the node takes it off the ring.
Every other frame passes. A request with a non-zero hop count leaves with the
count less one, and responses and other frames leave unchanged. The first
byte of a passing frame appears on ring_out 8 clk_ring cycles after the edge
that samples it on ring_in.

The node answers a request for it with one response, of hop count 0 and the
request's address, once the access is done. The status is 0 (done), 1 (core
domain in reset) or 2 (no register at the address). A write response carries
the written data whatever its status. A read response carries the read data
with status 0 and zero with status 1 or 2. The response is sent only after 7
consecutive input cycles with no passing byte, the last of them idle, so its 7
bytes never meet a passing frame. The core domain counts as in reset while the
clk_half logic reset, synchronized into clk_ring, is high.

The ring master keeps at most one request outstanding to this node. A request
for this node that arrives while an access is still open (from the last byte
of a request for this node until the last byte of its response) is dropped
without a response. A frame cut by the ring reset is dropped, because after
the reset the node takes no byte before an idle input cycle, and a frame can
start on the fifth clk_ring edge after ring_rst_n rises. ring_out_valid is
gated by the clk_ring ports-open signal after its register, so it falls in
the cycle the clk_ring ports close, also in the middle of a frame.

Registers
---------

Registers are 32 bits wide at byte addresses. Writes to read-only registers
and unused bits are ignored, and such a write is answered with status 0.
Unused bits read as zero. Register values and counters reset with rst_n.
Counters wrap.

The register file captures an access in the clk_half cycle after the
synchronized request rises, performs it in the next cycle, and then raises
the acknowledge. A request that is already high when the clk_half domain
leaves reset is answered with status 1 and is not applied.

=======================  ====  ============  =========================================================
Address                  Type  Reset         Register
=======================  ====  ============  =========================================================
0x0000                   RO    0x56514D01    ID
0x0004                   RW    0x1           CONTROL: bit 0 enables eviction
0x0008                   RO    NUM_VOQ       CONFIG (7:0), the number of queues the block was built with
0x0010                   RW    0             EVICT_PKTS (11:0), on-chip complete packets, 0 disables
0x0014                   RW    0x4000        EVICT_BYTES (16:0), on-chip bytes, 0 disables
0x0018                   RW    0             EVICT_AGE (13:0), in units of 1.024 us, 0 disables
0x001C                   RW    0x100         EVICT_RATE (8:0), tokens per clk_quarter cycle times 256
0x0020                   RW    0x20          EVICT_BURST (5:0), token bucket depth in beats
0x0024                   RW    0x400         RELEASE_TIME (15:0), clk_half cycles a staged bundle waits before it can be released for a waiting queue, counted from 16 clk_half cycles after the later of the status record that reports its packets and the DRAM lane's last read of its queue. A bundle in which no packet starts counts from the cycle it is fully staged. A packet that continues into its next bundle and finds no free slot releases a bundle without this wait (see "Where requests meet")
0x0028                   RW    0             DRAM_BASE (31:23), base of the slice's DRAM area, written only while every queue's VOQ_STATUS bits 17:12 are zero
0x0040                   RO    0             DROP_LIMIT, packets dropped at the tail-drop limit
0x0044                   RO    0             DROP_BUFFER, packets dropped for lack of cells
0x0048                   RO    0             DROP_REGION, packets dropped for a full DRAM region
0x004C                   RO    0             FRAME_ERRORS, cells with bad framing
0x0050                   RO    0             GRANT_ERRORS, grants with a full FIFO
0x0054                   RO    0             REFUSALS, grants refused
0x0060                   RO    2048-NUM_VOQ  FREE_CELLS (11:0), cells in the free maps, 2048 - NUM_VOQ after reset, updated once per clk_half cycle
0x1000 + 4q              RW    0x18000       VOQ_LIMIT (19:0) of queue q, bytes in both tiers
0x2000 + 4q              RO    0             VOQ_STATUS of queue q: bit 0 evicted, bits 11:1 on-chip complete packets, bits 17:12 DRAM bundles opened and not yet emptied (0 to 32)
=======================  ====  ============  =========================================================

Addresses 0x1000 + 4q and 0x2000 + 4q with q of NUM_VOQ or more, addresses
that are not a multiple of 4, and every other address answer with status 2.
Admission uses a limit of 0 for a queue number of NUM_VOQ or more, whose
packet is dropped as a bad frame in any case.

DROP_LIMIT, DROP_BUFFER and DROP_REGION count every dropped packet once, by
the first reason that holds in this order: the tail-drop limit, the free
cells, the DRAM region. A packet discarded for a bad length or queue number
is counted in none of them.

FRAME_ERRORS counts cells against the enqueue's own count, in which a packet
has max(1, ceil(length / 32)) cells from the length on its first cell. A cell
adds one when its first mark, last mark or byte count disagrees with the count,
or when it is a first cell by the count and has a length outside 64 to 9216 or
a queue number of NUM_VOQ or more. The cells discarded after reset before the
first cell with a first mark are not counted. The counter advances by 0 to 2
in one clk_half cycle.

Reset
-----

rst_n resets the clk_core, clk_half and clk_quarter domains and ring_rst_n the
clk_ring domain. Both are asynchronous at the pins and pass through a
synchronizer in each domain. The chip pulses div_sync during every reset, and
rst_n must stay low for at least 13 clk_core cycles after div_sync falls.
div_sync may pulse at any time while rst_n is low, and after rst_n rises until
the ports open. The minimum hold counts from the last pulse before rst_n
rises.

The three domains leave reset together on one clk_quarter edge, which is a
phase 0 edge, even if div_sync pulses during the release. This is the fourth
clk_quarter edge after rst_n rises, or the fifth when rst_n rises close to an
edge. The ports of every domain open in the first cycle after its logic
leaves reset.

On assertion each domain enters reset through its own synchronizer, so the
core domain enters reset a few cycles after rst_n falls and the clk_quarter
domain last. The clk_quarter domain closes its ports on the third clk_quarter
edge that samples rst_n low. Each domain closes its ports one cycle of its own
clock before its logic enters reset. While the ports are closed, in_ready,
out_valid, hbm_cmd_valid, hbm_wr_valid, hbm_rd_ready and sch_req_valid are
low, and grants and read returns are ignored. These outputs are gated after
their registers, so they fall in the very cycle the ports close, also in the
middle of a packet, a bundle or a handshake.

While test_mode is high every domain is out of reset and its ports are open.

Where requests meet
-------------------

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
Admission and departure of one queue in one     The admission compares against the departed total before that
clk_half cycle                                  departure, so it can drop a packet that fits after it.
Completion of a packet into a queue whose last  The packet is linked to the queue's retained cell and becomes
packet is leaving                               eligible after the link is written. The lane takes it from the
                                                retained cell, reading the link word again if it read it before
                                                the link.
Grant to the on-chip lane and eviction of one   The first processed wins. A grant is refused at FIFO entry while
queue                                           the queue is EVICTED or the eviction engine owns its head. Once an
                                                on-chip grant is accepted, the eviction engine takes no packet of
                                                the queue until every granted packet has left.
Grant to a queue with no eligible packet in     Refused at FIFO entry: the credit returns, REFUSALS counts it and
that lane                                       the queue's status is sent again with refused set.
Grant arriving with the lane's FIFO full        Dropped and counted in GRANT_ERRORS, without a credit, even when
                                                the lane takes an entry in the same cycle.
DRAM grant and the release of its queue's       Never meet. A release first withdraws the bundle's packets from
staged bundle                                   the grant check, and frees the slot only if no DRAM grant of the
                                                queue is then being checked, in the DRAM FIFO, held by the DRAM
                                                lane or in service. Otherwise the bundle stays and its packets
                                                are reported again. A grant checked after the withdrawal does
                                                not count the bundle's packets.
Staged bundle of a queue that the scheduler     Releasable once its packets have been reported in a status record,
does not grant                                  no DRAM grant of its queue is checked, waiting, held or in service,
                                                and 16 clk_half cycles have passed since the later of that record
                                                and the DRAM lane's last read of the queue. A release for a
                                                waiting queue also needs RELEASE_TIME beyond the 16, and after a
                                                refused DRAM grant of the queue the next bundle fetched waits
                                                4096 beyond the 16 whatever RELEASE_TIME is. A packet that
                                                continues into its next bundle and finds no free slot takes a
                                                releasable bundle without RELEASE_TIME. A scheduler that grants
                                                within 16 clk_half cycles of the record, or of the last packet
                                                of the queue, finds the bundle staged.
Write and read of one bank in one cycle         Never happens: the enqueue writes a bank that is not read.
Two reads of one bank or link macro             The on-chip lane goes first, the eviction engine waits a cycle. At
                                                a link macro the engine also waits in a cycle in which the lane
                                                claims the macro without reading it (its fresh read, the arriving
                                                word of a live read stage, or a follow from an open word names
                                                the macro).
Write and read of one link macro                The read goes first, the write waits in its queue or hold, and the
                                                read takes the youngest write to its cell queued or held by the
                                                end of the read cycle. A write queued later is not seen by it.
Follow read made from a word whose write is     The follow read is dropped, and the chase reads the right cell
still queued or held                            from the delivered word one cycle later.
On-chip lane, eviction engine and enqueue on    The lane reads, the eviction engine's read is denied and made
one link macro in one cycle                     again in a later cycle, and the enqueue's registered write enters
                                                the macro's queue and retires in the first cycle the lane does
                                                not claim the macro. When the queue already holds 4 or more
                                                entries, a port b write goes to the hold instead and enters the
                                                queue in hold order once a retire has left room, and a port a
                                                write takes one of the two entries that only port a uses.
HBM beat and cell access of one staging macro   An outgoing beat uses the phase 2 cycle and a returning beat the
                                                phase 3 cycle. Cell accesses use the other three cycles, also
                                                when div_sync restarts the phase.
Two admissions or completions in one clk_half   The second waits for the next record and the ingress stalls
cycle (one-cell packets with a bad length)      meanwhile, so in_ready can fall.
Register write and an admission or threshold    The new value is used from the clk_half cycle after the write, and
compare in the same cycle                       the order within that cycle is free. A RELEASE_TIME write reaches
                                                the release decision one clk_core cycle later.
div_sync during traffic                         The divided clocks stretch. The chip must raise it only while the
                                                north and south ports are idle, or as "Reset" allows.
rst_n alone                                     Every queue empties and every cell is freed. The domains enter
                                                reset at different times, see "Reset". The scheduler port resends
                                                every queue's status and full credits after release.
ring_rst_n alone                                Traffic and register values are unaffected. A write in progress is
                                                applied whole or not at all, and its response may be lost. A frame
                                                cut by the reset is dropped.
Register access during rst_n                    Answered with status 1, without an access, also when its request
                                                is still high as the core domain leaves reset.
Request for this node while an access is open   Dropped without a response.
==============================================  ==================================================================
