Pottery-VQM unit channels
=========================

The units of vqm talk through the channels below. An event channel is a valid
bit with a payload, named <channel>_valid and <channel>_<field> at both ends.
Levels, masks, queries and returned link words carry no valid bit, and the
tables say so. The top (rtl/vqm.sv) connects the channels by name, except
where a row gives a different name at one end. Queue fields are 7 bits wide
for every NUM_VOQ, cell fields 11 bits, times 14 bits.

Channel timing
--------------

Four single-cycle tick signals in clk_core mark the divider phase. vqm_clocks
gives half_tick and quarter_tick, which are also the enables of the dividing
gates. Each unit that needs half_first or quarter_first registers its own copy
from the tick, so that no single register fans out to every unit and the
synthesis, which keeps the units, cannot merge the copies again. All four are
registers, so they reach the logic early in the cycle.

===============  ==============================================================
Signal           High in the clk_core cycle
===============  ==============================================================
half_tick        that ends with a clk_half edge (the clk_half gate's enable)
half_first       that follows a clk_half edge (half_tick registered in the unit)
quarter_tick     that ends with a clk_quarter edge
quarter_first    that follows a clk_quarter edge (quarter_tick registered in the unit)
===============  ==============================================================

Three kinds of channel cross between clk_core and a divided clock. None needs
a multicycle exception.

* Core to divided (C2H, C2Q): the core unit writes the channel's registers
  only in a cycle with half_tick (quarter_tick) and holds them until the next
  such cycle, so each value is sampled by exactly one divided-clock edge. A
  row may name the half_first cycle instead, which also gives one edge.
* Divided to core (H2C, Q2C): the payload is a divided-clock register, or a
  macro output read with one, so it holds for the whole divided period. The
  core unit takes an event from it only in a cycle with half_first
  (quarter_first), unless the row says otherwise.
* Level (LVL): a state bit or vector that the reader samples whenever it
  needs it. A level never carries an event.

Channels within one clock (CORE, HALF) are ordinary registered or
combinational connections, as the table says. The register access between
clk_ring and clk_half (HS) is a four-phase handshake through vqm_sync.

Every unit with a chip port takes ports_open of its own domain from
vqm_resets (core_ports_open for the enqueue and the dequeue, half_ports_open
for the scheduler port, quarter_ports_open for the HBM port, ring_ports_open
for the ring node). The bank, the eviction engine and the DRAM read engine
take scan_enable (top port scan_en) for their clock gates.

Enqueue, link store, banks and crossbar
---------------------------------------

=================  ==========  ==========  ====  ==============================================================
Channel            From        To          Kind  Fields and meaning
=================  ==========  ==========  ====  ==============================================================
bank_write         enqueue     bank[b]     CORE  valid[7:0] (bit b to bank b), index[7:0], data[255:0]; registers in the enqueue, applied to the macro in the cycle they are valid; the bank has no write register of its own
bank_read          xbar        bank[b]     CORE  valid[7:0], index[7:0][7:0]; combinational from the registered lane and eviction reads; registered in the bank (its read register)
bank_read_data     bank[b]     xbar        CORE  [7:0][255:0], no valid; macro output, two cycles after bank_read
bank_busy          xbar        enqueue     CORE  mask[7:0] (bank_busy_mask), no valid; decoded from the registers of the lane's read and of the eviction engine's request, without the grant, which gives bank_read_valid because a refused request names the lane's bank, so it names the banks read in the cycle the enqueue's registered write is applied
lane_bank_read     link store  xbar        CORE  cell; registered in the link store with the lane's link read of a packet cell (the specification, "Link reads"); the dequeue counts its egress credits from lane_bank_read_valid; data returns on lane_cell exactly 4 cycles later
evict_bank_read    evict       xbar        CORE  valid and cell are registers in the eviction engine; granted (evict_bank_read_grant, combinational) unless the lane reads the same bank; data returns on evict_cell exactly 4 cycles after a granted read; no read is made in a phase 2 cycle, after a cycle in which a cell is held (its write moved onto phase 2 by a div_sync restart), or after two cycles without half_tick
lane_cell          xbar        dequeue     CORE  data[255:0]
evict_cell         xbar        evict       CORE  data[255:0]
link_write_enq_a   enqueue     link store  CORE  cell, word[31:0]; the previous cell's word, combinational from the allocation of the next cell of the packet; registered in the link store, so it enters its macro's queue one cycle later; never valid with port b, and never while link_full stops it
link_write_enq_b   enqueue     link store  CORE  cell, word[31:0]; the last cell's own word (next zero, linked clear), from a register one cycle after the last cell; registered again in the link store like port a; never refused, and placed in the hold instead of its macro's queue when the hold is not empty, the queue holds 4 or more entries or a descriptor retry writes the same macro in that cycle
link_write_desc    descriptor  link store  H2C   cell, word[31:0]; the inter-packet link; tried in the half_first cycle behind an enqueue write to the same macro, tried again in the half_tick cycle ahead of the enqueue, and placed in the hold if its queue is still full; goes straight to the hold while the hold is not empty; never dropped
link_full          link store  enqueue     CORE  mask[7:0] (link_full_mask), retry, retry_mask[7:0], no valid; stops port a only; a macro's mask bit is high while its write queue holds five or more of its six entries or the hold holds a write; retry is high in a half_first cycle whose descriptor write is retried in the next cycle, and retry_mask names that write's macro, so that the registered port a write never meets the retry; the enqueue applies the bits of its previous cell's bank, which it takes from its own registers; each queue's five-entry and four-entry flags are registers, and the retry term reads the four-entry flag of the descriptor write's macro only
lane_link_read     dequeue     link store  CORE  cell, kind (0 retained cell, 1 packet cell); a fresh read; a few gates from registers of the lane, the delivered word's valid, kind and bits 12:11, lane_link_word_short, lane_link_open and head_rsp (the specification, "Dequeue"); never denied; with lane_link_follow (follow from the newest word, never with a fresh read; a few gates further) and lane_link_cross (follow past a packet's last cell; registers)
lane_link_word     link store  dequeue     CORE  cell, kind, word[31:0]; registers, bypass applied; the word of a read delivered in the second cycle after it, in read order, a dropped follow read delivering nothing; with lane_link_word_short (a register, the word's bits 31:18 are 64 or less, which on a first cell means a packet of two cells) and three levels from registers, lane_link_made (a follow read was made in the previous cycle), lane_link_open (the delivered word's next cell has not been read) and lane_link_drop (the follow read of the previous cycle is dropped as stale and its bank read taken back)
evict_link_read    evict       link store  CORE  cell, kind; a fresh read, asked for until it is made; registers; with the level evict_link_follow from registers; the read is not made while the lane claims the same macro (the specification, "Link reads") or while that macro's write queue holds a write, and the engine learns of each read made one cycle later (evict_link_made, evict_link_made_fresh, registers); no combinational grant
evict_link_word    link store  evict       CORE  cell, kind, word[31:0]; registers, bypass applied, delivered as on lane_link_word
free_lane          dequeue     enqueue     CORE  cell; a freed cell
free_evict         evict       enqueue     CORE  cell; a freed cell, which also holds back the enqueue's drop frees in that cycle
=================  ==========  ==========  ====  ==============================================================

Link writes that cannot enter their macro's queue wait in the link store's
hold, which is described in doc/plan.rst, "Link store".

Descriptor engine and scheduler port
------------------------------------

=================  ==========  ==========  ====  ==============================================================
Channel            From        To          Kind  Fields and meaning
=================  ==========  ==========  ====  ==============================================================
enq_record         enqueue     descriptor  C2H   complete, complete_cell, complete_bytes[4:0], complete_own (the completion is of this record's admission), admit, queue, length[13:0], first_cell, no_buffer, bad_frame; valid when complete or admit is set; at most one admission and one completion; first_cell and complete_cell are 0 when that cell was not written; written in the half_first cycle, with the events of the write stage since the previous half_first cycle, one clk_core cycle after each cell was taken
verdict            descriptor  enqueue     H2C   drop; one per admission, in admission order, one clk_half cycle after the record is captured
grant_in           sched port  descriptor  HALF  lane, queue; from the grant input register, withheld when the lane's FIFO is full
grant_accept       descriptor  sched port  HALF  valid (echoes grant_in_valid), accepted; combinational; an accepted grant enters its FIFO at the next edge, a refused one returns its credit and sets the queue's refused bit; a grant for a queue number of NUM_VOQ or more is refused and marks none
onchip_grant       sched port  dequeue     H2C   queue, follow, next_valid, next_queue, next_follow; the first two entries of the on-chip FIFO; follow is set on an entry pushed behind an entry of the same queue
onchip_pop         dequeue     sched port  C2H   the lane took an entry (the head, or next_* while its previous pop is not yet applied); at most one per clk_half cycle; returns one on-chip credit
dram_grant         sched port  dequeue     H2C   queue, next_valid, next_queue; the first two entries of the DRAM FIFO
dram_pop           dequeue     sched port  C2H   as onchip_pop, for the DRAM FIFO
status_mark        descriptor  sched port  HALF  mask[NUM_VOQ-1:0] (status_mark_mask), no valid; queues whose status changed in this cycle, and the queue of every grant checked in it
status_query       sched port  descriptor  HALF  queue -> evicted, onchip[10:0], dram[5:0]; combinational, no valid
head_req           dequeue     descriptor  C2H   queue; the lane asks for ownership of a queue's head; up to two outstanding, answered in request order
head_rsp           descriptor  dequeue     H2C   cell; one clk_half cycle after the request is taken; valid is a clk_half register, cell is the regfile output through one 2:1 mux with a registered select
head_req_evict     evict       descriptor  C2H   queue; at most one outstanding; served only in a cycle without a lane request
head_rsp_evict     descriptor  evict       H2C   cell, refused; refused unless the queue is EVICTED, eviction is enabled, it has a complete on-chip packet, no on-chip grant is outstanding and its head is unowned
head_wb            dequeue     descriptor  C2H   queue, cell; the lane writes back the retained cell and gives up ownership
head_wb_evict      evict       descriptor  C2H   queue, cell; after the last take of an ownership
depart_onchip      dequeue     descriptor  C2H   queue, bytes[13:0], time_valid, time; an on-chip packet has left (after its last cell)
evict_take         evict       descriptor  C2H   queue, bytes[13:0], time_valid, time; an on-chip packet has been moved into a bundle; only for a queue whose head the engine owns
depart_dram        dequeue     descriptor  C2H   queue, bytes[13:0]; a DRAM-tier packet has left; reported in east-port order with depart_onchip, at most four records behind
dram_eligible      dram read   descriptor  C2H   queue, add[5:0], remove[5:0]; add counts packets whose first cell is staged, and again the packets of a bundle kept after its withdrawal; remove counts the announced packets not yet started of a bundle being withdrawn
region_step        dram read   descriptor  C2H   write, write_queue, read, read_queue; write when a bundle of write_queue opens, read when the oldest bundle of read_queue has had all its cells leave; both may be set in one record, but no read follows a record with a write
dram_idle          dram read   descriptor  LVL   mask[NUM_VOQ-1:0] (dram_idle_mask); the queue has no bundle from bundle_open until its cells have left; registered, two cycles behind the bundle state
evict_ready        descriptor  evict       LVL   mask[NUM_VOQ-1:0] (evict_ready_mask); EVICTED, eviction enabled, a complete on-chip packet, no on-chip grant outstanding, head not owned by the lane, and backlog at or above a threshold
=================  ==========  ==========  ====  ==============================================================

The C2H channels from the dequeue, the eviction engine and the DRAM read
engine may all be valid in one record. The limit compare of an admission uses
the departed byte total from before every departure of the same clk_half
cycle, so a departure in that cycle counts only for later admissions. The
departed totals take one update per clk_half cycle, on-chip first, and up to
four DRAM departures wait for their turn. At most one head request is
served per clk_half cycle, and the eviction engine's request waits while the
lane asks.

Slots of the DRAM read engine can empty in consecutive clk_core cycles. Their
read steps wait in a four-entry queue in the engine and leave one per record,
oldest first. The gap after a write is needed because the descriptor engine
applies a write before the read of the same record and holds that read for one
clk_half cycle.

Eviction, DRAM read and HBM port
--------------------------------

=================  ==========  ==========  ====  ==============================================================
Channel            From        To          Kind  Fields and meaning
=================  ==========  ==========  ====  ==============================================================
region_query       evict       dram read   CORE  queue -> free_bundles[5:0], index[5:0] (the queue's next bundle index, modulo 64); registered, so the answer is for the queue presented two cycles earlier; no valid
bundle_open        evict       dram read   CORE  queue; a bundle of the queue has been opened
bundle_close       evict       dram read   CORE  queue, index[5:0], cells[5:0]; the open bundle is complete in the outgoing staging
write_bundle       evict       hbm port    C2Q   slot (1 bit), addr[31:11], beats[4:0] (beat count minus one); a bundle ready to write; can be loaded into the command register at the edge that samples it, when its slot is the next to write
write_done         hbm port    evict       Q2C   slot; the last beat was accepted
bundle_written     evict       dram read   CORE  queue; forwarded write_done
out_beat_read      hbm port    evict       Q2C   valid, slot (1 bit), addr[6:0]; raised from the edge that loads the bundle's command, and held until the beat is taken; addr counts every beat taken and its low six bits address the two outgoing macros, which are read in each phase 2 cycle and hold their output through phase 3; the engine writes a beat only while it lies less than 64 beats ahead of addr, and hands a slot's next bundle over once slot names the other slot
out_beat           evict       hbm port    C2Q   data[511:0] (out_beat_data), no valid; straight from the two outgoing macros, registered into hbm_wr_data at the clk_quarter edge
fetch              dram read   hbm port    C2Q   slot[1:0], addr[31:11], beats[4:0] (beat count minus one, 31 for a short bundle missing from the short-bundle table)
ret_beat           hbm port    dram read   Q2C   slot[1:0], beat[4:0], data[511:0], last; taken in the quarter_first cycle and written in the phase 3 cycle of the same clk_quarter period; the header beat is decoded into registers, not written
slot_query         dequeue     dram read   CORE  valid, queue -> staged, slot[1:0], start_cell[5:0], length[13:0] (of the packet at start_cell), next_length[13:0] (of the packet after it), count[5:0] (cells in the bundle); valid and queue are combinational from registers of the lane and the DRAM FIFO outputs (the packet's queue while the lane waits to resume it, else the held grant's queue, else the FIFO entry taken next); the answer is registered in the engine at the next edge from the slot registers of the query cycle, for the queue's oldest bundle that is staged, decoded and not being withdrawn
slot_state         dram read   dequeue     LVL   live[3:0] (busy, not withdrawn, not emptied), ready_cells[3:0][5:0] (cells written); engine registers, no valid; the lane checks live for the answered slot when it starts and compares its reads with ready_cells of the slot it reads
slot_hold          dequeue     dram read   LVL   grant_valid, grant_queue, packet_valid, packet_queue; lane registers; the engine releases no bundle of a valid queue; packet_valid is high from the cycle after a start to the cycle of the packet's last slot_done; with take_queue (the FIFO entry that a take would load, combinational from the FIFO outputs and the lane's pop register), grant_loaded and packet_loaded (registers, a take or a start at the last edge), from which the engine registers its compares a cycle ahead
slot_cell_read     dequeue     dram read   CORE  slot[1:0], cell[5:0]; never in a phase 3 cycle; the first read of a segment is registered in the cycle the lane finds its slot; data returns on slot_cell exactly 2 cycles later
slot_cell          dram read   dequeue     CORE  data[255:0]
slot_done          dequeue     dram read   CORE  slot[1:0], next_cell[5:0], started; the lane stops using the slot because the bundle emptied or the packet ended; started when the segment began with the packet's first cell
slot_continue      dequeue     dram read   CORE  slot[1:0]; the packet in this slot runs past the end of its bundle, so its next bundle is fetched before any other; sent with the packet's first cell read, or when the lane resumes the packet in a bundle it also runs past
slot_wait          dequeue     dram read   LVL   queue; valid while the DRAM lane holds a grant for a queue with no staged bundle
dram_fifo          sched port  dram read   H2C   used[7:0], queue[7:0][6:0], check_valid, check_queue; every entry of the DRAM FIFO, and the DRAM grant of the grant input register that is checked in this clk_half cycle; registers, no valid; the engine registers their compare with each slot's queue at every clk_core edge
record             sched port  dram read   H2C   valid, queue; a status record of the queue is built in this clk_half cycle (the port's pick registers); taken in the last clk_core cycle of the clk_half cycle
refusal            sched port  dram read   H2C   valid, dram, queue; a grant of the queue was refused in the last clk_half cycle, dram when it was for the DRAM lane; registers, the same event that REFUSALS counts
=================  ==========  ==========  ====  ==============================================================

Register file
-------------

vqm_regs runs at clk_half and drives the global settings as levels:
evict_enable, evict_pkts[11:0], evict_bytes[16:0] and evict_age[13:0] to the
descriptor, evict_rate[8:0] and evict_burst[5:0] to the eviction engine,
release_time[15:0] to the DRAM read engine, and dram_base[8:0] to both.

=================  ==========  ==========  ====  ==============================================================
Channel            From        To          Kind  Fields and meaning
=================  ==========  ==========  ====  ==============================================================
access             ring node   regs        HS    request (level), address[15:0], write, write_data[31:0]; request is reset by the ring reset, the others are clk_ring registers without reset, loaded only while no access is open
access (answer)    regs        ring node   HS    ack (level), read_data[31:0], status[1:0] (0 done, 1 in reset, 2 no register); ack rises after the access and falls after the synchronized request falls
limit_query        descriptor  regs        HALF  queue -> limit[19:0]; combinational, no valid; 0 for a queue number of NUM_VOQ or more
voq_status_query   regs        descriptor  HALF  queue -> evicted, packets[10:0], bundles[5:0]; combinational, no valid
drop_limit         descriptor  regs        HALF  valid only; one per counted drop
drop_buffer        descriptor  regs        HALF  valid only
drop_region        descriptor  regs        HALF  valid only
refusal            sched port  regs        HALF  valid only
grant_error        sched port  regs        HALF  valid only
frame_error        enqueue     regs        C2H   count[1:0]; bad cells framed in one clk_half period (0 to 2, saturating at 3 if div_sync stretches the period)
free_cells         enqueue     regs        LVL   count[11:0] (free_cells_count at the enqueue, free_cells at the regs); a register written on half_tick only
core_reset         resets      ring node   LVL   half_reset, synchronized into clk_ring in the ring node
=================  ==========  ==========  ====  ==============================================================

Resets
------

vqm_resets holds one vqm_reset_sync for each domain. The synchronizer's
ports are the same in every domain.

=============  =====  ==============================================================
Port           Dir    Meaning
=============  =====  ==============================================================
close_release  in     lets the close stage clear once the second flop has cleared
reset_release  in     lets the logic reset stage clear once the close stage has cleared
close          out    close stage, which closes the domain's ports
reset          out    logic reset stage
busy           out    second flop or close stage set (the reset has been seen and not yet released); the first flop is left out because it may be metastable
=============  =====  ==============================================================

The clk_half close stage takes ~busy of the clk_quarter synchronizer as its
close_release, and the clk_core close stage the same signal in a phase 2
cycle. Both logic reset stages take quarter_tick as reset_release. The
clk_quarter and clk_ring synchronizers release on their own, and the busy
outputs of the clk_half, clk_core and clk_ring synchronizers are unused.
test_mode forces close, reset and busy low.
