module vqm_evict #(
  parameter int NUM_VOQ = 64
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               half_tick,
  input  logic               quarter_tick,
  input  logic               scan_enable,

  input  logic [8:0]         evict_rate,
  input  logic [5:0]         evict_burst,
  input  logic [8:0]         dram_base,
  input  logic [NUM_VOQ-1:0] evict_ready_mask,

  output logic               head_req_evict_valid,
  output logic [6:0]         head_req_evict_queue,
  input  logic               head_rsp_evict_valid,
  input  logic [10:0]        head_rsp_evict_cell,
  input  logic               head_rsp_evict_refused,
  output logic               head_wb_evict_valid,
  output logic [6:0]         head_wb_evict_queue,
  output logic [10:0]        head_wb_evict_cell,
  output logic               evict_take_valid,
  output logic [6:0]         evict_take_queue,
  output logic [13:0]        evict_take_bytes,
  output logic               evict_take_time_valid,
  output logic [13:0]        evict_take_time,

  output logic               evict_link_read_valid,
  output logic [10:0]        evict_link_read_cell,
  output logic               evict_link_read_kind,
  output logic               evict_link_follow,
  input  logic               evict_link_made,
  input  logic               evict_link_made_fresh,
  input  logic               evict_link_word_valid,
  input  logic [10:0]        evict_link_word_cell,
  input  logic [31:0]        evict_link_word,
  output logic               evict_bank_read_valid,
  output logic [10:0]        evict_bank_read_cell,
  input  logic               evict_bank_read_grant,
  input  logic               evict_cell_valid,
  input  logic [255:0]       evict_cell_data,
  output logic               free_evict_valid,
  output logic [10:0]        free_evict_cell,

  output logic [6:0]         region_query_queue,
  input  logic [5:0]         region_query_free_bundles,
  input  logic [5:0]         region_query_index,
  output logic               bundle_open_valid,
  output logic [6:0]         bundle_open_queue,
  output logic               bundle_close_valid,
  output logic [6:0]         bundle_close_queue,
  output logic [5:0]         bundle_close_index,
  output logic [5:0]         bundle_close_cells,
  output logic               bundle_written_valid,
  output logic [6:0]         bundle_written_queue,

  output logic               write_bundle_valid,
  output logic               write_bundle_slot,
  output logic [31:11]       write_bundle_addr,
  output logic [4:0]         write_bundle_beats,
  input  logic               write_done_valid,
  input  logic               write_done_slot,
  input  logic               out_beat_read_valid,
  input  logic               out_beat_read_slot,
  input  logic [6:0]         out_beat_read_addr,
  output logic [511:0]       out_beat_data
);

  typedef enum logic [2:0] {
    SCAN,
    ASK,
    WAIT,
    OWN,
    RELEASE
  } mode_t;

  localparam int QUEUE_BITS = $clog2(NUM_VOQ);
  localparam logic RETAINED = 1'b0;
  localparam logic CELL = 1'b1;

  // divider phase
  logic half_first;
  logic quarter_first;
  logic phase_two;
  logic phase_two_next;

  assign phase_two_next = half_tick && !quarter_tick;

  always_ff @(posedge clk) begin
    half_first <= half_tick;
    quarter_first <= quarter_tick;
    phase_two <= phase_two_next;
  end

  // queue choice
  mode_t      mode;
  logic [6:0] own_queue;
  logic [6:0] pick_pointer;
  logic       pick_valid;
  logic [6:0] pick_queue;
  logic       hold_scan;
  logic       accept_pick;

  vqm_evict_pick #(.NUM_VOQ(NUM_VOQ)) u_pick (
    .clk        (clk),
    .reset      (reset),
    .request    (evict_ready_mask),
    .pointer    (pick_pointer),
    .pick_valid (pick_valid),
    .pick_queue (pick_queue)
  );

  assign accept_pick = mode == SCAN && !hold_scan && pick_valid && evict_ready_mask[pick_queue[QUEUE_BITS-1:0]];
  assign region_query_queue = own_queue;

  // token bucket, in 1/256 of a beat
  logic [13:0] tokens;
  logic        token_ok;

  assign token_ok = tokens[13:8] != 6'd0;

  // chase state
  // The chase reads ahead of the decision: the link store follows each word
  // itself, every delivered word goes into the word queue, and the engine
  // decides on the oldest queued word from registers, so the decision stays
  // off the loop of the link read. Words read past the point where the chase
  // ends are dropped with the queue.
  localparam int WORD_DEPTH = 5;

  logic                        chase_live;
  logic                        queued_valid;
  logic [10:0]                 queued_cell;
  logic [2:0]                  word_count;
  logic [WORD_DEPTH-1:0][10:0] word_cell;
  logic [WORD_DEPTH-1:0][31:0] word_link;
  logic                        head_kind;
  logic                        head_first;
  logic                        head_committed;

  logic        src_valid;
  logic [31:0] src_word;
  logic [10:0] src_cell;
  logic        src_kind;
  logic        src_first;
  logic        src_linked;
  logic [13:0] src_length;

  assign src_valid = word_count != 3'd0;
  assign src_word = word_link[0];
  assign src_cell = word_cell[0];
  assign src_kind = head_kind;
  assign src_first = head_first;
  assign src_linked = src_word[11];
  assign src_length = src_word[31:18];

  // open bundle
  logic        open_valid;
  logic        open_slot;
  logic [6:0]  open_base;
  logic [6:0]  next_base;
  logic [6:0]  cell_addr;
  logic [5:0]  open_cells;
  logic [5:0]  open_room;
  logic [5:0]  own_index;
  logic [5:0]  own_free;
  logic [10:0] capacity;
  logic        ready_queue;
  logic [13:0] packet_covered;
  logic [13:0] packet_length;
  logic [10:0] retained;
  logic        retained_free;
  logic [10:0] retained_free_cell;

  // bank reads waiting for a grant
  logic [1:0]       bank_count;
  logic [1:0][10:0] bank_cell;
  logic [1:0][6:0]  bank_addr;
  logic [1:0]       bank_odd;
  logic [1:0]       bank_free;

  // The first cell of a packet is decided from its queued word. The region
  // budget is kept in cells (room in the open bundle plus 62 for each free
  // bundle), and the packet's length in bytes is compared with 32 bytes for
  // each of them, so that no cell count is worked out on the way. While the
  // queue is over a threshold and the region has room for the longest
  // packet, the first cell is taken in the cycle its word reaches the head
  // of the word queue; otherwise the decision is made in the next cycle.
  logic decide_take;
  logic take_any;
  logic head_waited;

  assign decide_take = 16'(src_length) <= {capacity, 5'd0}
                    && (ready_queue || (open_valid && src_length <= 14'({open_room, 5'd0})));

  logic is_retained;
  logic is_decide;
  logic is_cell;
  logic commit_now;
  logic decline;
  logic cell_ready;
  logic push_ok;
  logic push_now;
  logic push_last;
  logic reread;
  logic finish_now;
  logic src_done;
  logic room_ok;

  // A take waits for its record in one register. In a clk_half period that
  // div_sync stretches, the next packet's last cell, or the second read of a
  // last word, waits for the record to leave.
  logic take_pending;
  logic take_due;
  logic take_hold;

  assign take_hold = take_pending && !half_tick;
  assign is_retained = src_valid && src_kind == RETAINED && !(take_hold && take_due);
  assign is_decide = src_valid && src_kind == CELL && src_first && !head_committed;
  assign is_cell = src_valid && src_kind == CELL && (!src_first || head_committed);
  assign take_any = ready_queue && capacity >= 11'd288;
  assign commit_now = is_decide && (head_waited || take_any) && decide_take && !retained_free;
  assign decline = is_decide && (head_waited || take_any) && !decide_take;
  assign cell_ready = is_cell || commit_now;
  assign push_ok = open_valid && open_cells != 6'd62 && (open_cells[0] || token_ok) && bank_count != 2'd2 && room_ok
                && !(take_hold && !src_first && packet_covered >= packet_length);
  assign push_now = cell_ready && push_ok;
  assign push_last = push_now && !commit_now && !src_first && packet_covered >= packet_length;
  // A packet's last word may have been read ahead, before the next packet was
  // linked to it. Its cell becomes the retained cell, and its word is read
  // again as a retained cell's word, which ends the chase if still unlinked.
  assign reread = push_last && !src_linked;
  assign finish_now = (is_retained && !src_linked) || decline;
  assign src_done = is_retained || decline || push_now;

  // link read
  // A fresh read of a retained cell starts an ownership or reads a last word
  // again, and is asked for until the link store reports it made. Otherwise
  // the link store follows while the word queue has room for every word on
  // its way, counting the reads made in the last two cycles and none leaving.
  logic read_room;
  logic made_before;
  logic start_own;

  assign read_room = word_count + 3'(evict_link_made) + 3'(made_before) <= 3'(WORD_DEPTH - 1);
  assign evict_link_read_valid = chase_live && queued_valid && !evict_link_made_fresh;
  assign evict_link_read_cell = queued_cell;
  assign evict_link_read_kind = RETAINED;
  assign evict_link_follow = chase_live && (!queued_valid || evict_link_made_fresh) && read_room;

  assign start_own = mode == WAIT && half_first && head_rsp_evict_valid && !head_rsp_evict_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      chase_live <= 1'b0;
      queued_valid <= 1'b0;
      made_before <= 1'b0;
    end else begin
      chase_live <= start_own || (chase_live && !finish_now);
      queued_valid <= start_own || reread || (queued_valid && !evict_link_made_fresh);
      made_before <= evict_link_made;
    end
    if (start_own) begin
      queued_cell <= head_rsp_evict_cell;
    end else if (reread) begin
      queued_cell <= src_cell;
    end
  end

  // word queue
  // Words delivered while a fresh read waits, and in the cycle it is
  // reported made, belong to the chase before it.
  logic word_push;

  assign word_push = chase_live && evict_link_word_valid && !queued_valid;

  always_ff @(posedge clk) begin
    logic [WORD_DEPTH-1:0][10:0] kept_cell;
    logic [WORD_DEPTH-1:0][31:0] kept_link;
    logic [2:0]                  kept_count;
    kept_cell = word_cell;
    kept_link = word_link;
    kept_count = word_count;
    if (src_done) begin
      kept_cell = word_cell >> 11;
      kept_link = word_link >> 32;
      kept_count = word_count - 3'd1;
    end
    if (word_push) begin
      kept_cell[kept_count] = evict_link_word_cell;
      kept_link[kept_count] = evict_link_word;
      kept_count = kept_count + 3'd1;
    end
    if (reset || finish_now || start_own || reread) begin
      word_count <= 3'd0;
    end else begin
      word_count <= kept_count;
    end
    word_cell <= kept_cell;
    word_link <= kept_link;
  end

  // The first word of an ownership is the retained cell's; the word after the
  // retained cell or after a packet's last cell is a first cell.
  always_ff @(posedge clk) begin
    if (start_own || reread) begin
      head_kind <= RETAINED;
      head_first <= 1'b0;
    end else if (src_done) begin
      head_kind <= CELL;
      head_first <= is_retained || push_last;
    end
    head_waited <= is_decide && !src_done && !finish_now && !reread;
    if (start_own || src_done) begin
      head_committed <= 1'b0;
    end else if (commit_now) begin
      head_committed <= 1'b1;
    end
  end

  // bundle open and close
  logic       header_pending;
  logic       next_slot;
  logic [1:0] write_waiting;
  logic       open_early;
  logic       unwritten_low;
  logic       cell_wants;
  logic       do_close;
  logic       do_open;

  assign cell_wants = is_cell || commit_now;
  assign do_close = open_valid && ((cell_wants && open_cells == 6'd62) || finish_now);
  assign do_open = cell_wants && !open_valid && !header_pending && !write_waiting[next_slot] && (open_early || unwritten_low) && token_ok;

  // header registers of the open bundle
  logic [61:0]       header_mask;
  logic [30:0][13:0] header_lengths;
  logic [4:0]        header_packets;
  logic              header_slot;
  logic [6:0]        header_base;
  logic [5:0]        header_cells;
  logic [6:0]        header_queue;
  logic [511:0]      header_beat;

  assign header_beat = {1'b0, header_queue, 434'(header_lengths), header_cells, 2'd0, header_mask};

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      next_slot <= 1'b0;
    end else if (do_open) begin
      open_valid <= 1'b1;
      next_slot <= !next_slot;
    end else if (do_close) begin
      open_valid <= 1'b0;
    end
    if (do_open) begin
      open_room <= 6'd62;
    end else if (do_close) begin
      open_room <= 6'd0;
    end else if (push_now) begin
      open_room <= open_room - 6'd1;
    end
    if (do_open) begin
      open_base <= next_base;
      cell_addr <= next_base + 7'd1;
    end else if (push_now && open_cells[0]) begin
      cell_addr <= cell_addr + 7'd1;
    end
    if (do_open) begin
      open_slot <= next_slot;
      open_cells <= 6'd0;
      header_mask <= '0;
      header_lengths <= '0;
      header_packets <= 5'd0;
    end else if (push_now) begin
      open_cells <= open_cells + 6'd1;
      if (src_first) begin
        header_mask[open_cells] <= 1'b1;
        header_lengths[header_packets] <= src_length;
        header_packets <= header_packets + 5'd1;
      end
    end
    if (do_close) begin
      header_slot <= open_slot;
      header_base <= open_base;
      header_cells <= open_cells + 6'(push_now);
      header_queue <= own_queue;
    end
  end

  // packet progress, as the bytes covered once the next cell is pushed, and
  // the retained cell
  always_ff @(posedge clk) begin
    if (commit_now) begin
      packet_covered <= push_now ? 14'd64 : 14'd32;
      packet_length <= src_length;
    end else if (push_now) begin
      packet_covered <= packet_covered + 14'd32;
    end
    if (start_own) begin
      retained <= head_rsp_evict_cell;
    end else if (push_last) begin
      retained <= src_cell;
    end
  end

  // region budget, taken with the head
  always_ff @(posedge clk) begin
    ready_queue <= evict_ready_mask[own_queue[QUEUE_BITS-1:0]];
    if (start_own) begin
      own_free <= region_query_free_bundles;
      own_index <= region_query_index;
      capacity <= 11'({region_query_free_bundles, 6'd0} - {5'd0, region_query_free_bundles, 1'b0});
    end else begin
      if (do_open) begin
        own_free <= own_free - 6'd1;
        own_index <= own_index + 6'd1;
      end
      if (push_now) begin
        capacity <= capacity - 11'd1;
      end
    end
  end

  // tokens
  // The clamp limits are registered, so the add, the compare and the spend
  // run side by side and the late spend decision only selects.
  logic        token_spend;
  logic [13:0] token_cap;
  logic [14:0] token_add_limit;
  logic [13:0] token_added;
  logic        token_over;
  logic [13:0] token_kept;
  logic [13:0] token_spent;

  always_ff @(posedge clk) begin
    token_cap <= {evict_burst, 8'd0};
    token_add_limit <= 15'({evict_burst, 8'd0}) - 15'(evict_rate);
  end

  assign token_spend = do_open || (push_now && !open_cells[0]);
  assign token_added = tokens + 14'(evict_rate);
  assign token_over = quarter_tick ? (token_add_limit[14] || 15'(tokens) > token_add_limit) : tokens > token_cap;
  assign token_kept = token_over ? token_cap : (quarter_tick ? token_added : tokens);
  assign token_spent = token_kept[13:8] != 6'd0 ? token_kept - 14'd256 : 14'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      tokens <= 14'd0;
    end else begin
      tokens <= token_spend ? token_spent : token_kept;
    end
  end

  // bank read queue
  logic       bank_pop;
  logic       bank_pop_free;
  logic [1:0] retained_queued;

  assign evict_bank_read_cell = bank_cell[0];
  assign bank_pop = evict_bank_read_valid && evict_bank_read_grant;
  assign bank_pop_free = bank_pop && bank_free[0];

  // The last cell of a packet is kept, so its entry frees nothing. When the
  // next packet commits while that read still waits, the entry is marked to
  // free the cell once its read is granted.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      retained_queued[k] = commit_now && 2'(k) < bank_count && !bank_free[k] && !(k == 0 && bank_pop);
    end
  end

  // The read request is a register, because the enqueue reads it in the
  // same cycle to keep its write off the banks being read.
  logic [1:0] bank_count_next;
  logic       read_pause;

  assign bank_count_next = bank_count + 2'(push_now) - 2'(bank_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_count <= 2'd0;
      evict_bank_read_valid <= 1'b0;
    end else begin
      bank_count <= bank_count_next;
      evict_bank_read_valid <= bank_count_next != 2'd0 && !phase_two_next && !read_pause;
    end
    for (int k = 0; k < 2; k++) begin
      logic [1:0] place;
      place = bank_count - 2'(bank_pop);
      if (push_now && place == 2'(k)) begin
        bank_cell[k] <= src_cell;
        bank_addr[k] <= cell_addr;
        bank_odd[k] <= open_cells[0];
        bank_free[k] <= !push_last;
      end else if (bank_pop && k == 0) begin
        bank_cell[0] <= bank_cell[1];
        bank_addr[0] <= bank_addr[1];
        bank_odd[0] <= bank_odd[1];
        bank_free[0] <= bank_free[1] || retained_queued[1];
      end else if (retained_queued[k]) begin
        bank_free[k] <= 1'b1;
      end
    end
  end

  // A cell is freed only once its bank read is granted, because the enqueue
  // can write a freed cell again two cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_evict_valid <= 1'b0;
      retained_free <= 1'b0;
    end else begin
      free_evict_valid <= bank_pop_free || retained_free;
      if (commit_now && retained_queued == 2'd0) begin
        retained_free <= 1'b1;
      end else if (!bank_pop_free) begin
        retained_free <= 1'b0;
      end
    end
    if (commit_now) begin
      retained_free_cell <= retained;
    end
    free_evict_cell <= bank_pop_free ? bank_cell[0] : retained_free_cell;
  end

  // cell writes land four cycles after the granted read
  logic [4:1]      write_valid;
  logic [4:1][6:0] write_addr;
  logic [4:1]      write_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[3:1], bank_pop};
    end
    write_addr <= {write_addr[3:1], bank_addr[0]};
    write_odd <= {write_odd[3:1], bank_odd[0]};
  end

  // held cell write
  // A div_sync pulse between a read and its write can restart the phase and
  // move the write onto a phase 2 cycle. That cell is held and written in the
  // next cycle that is neither phase 2 nor taken by an arriving cell. Reads
  // pause while a cell is held, and for one cycle after two cycles without
  // half_tick, which only a restart gives. Without that pause, pulses three
  // cycles apart can bring a second cell onto phase 2 while one is held.
  logic         cell_arrive;
  logic         hold_load;
  logic         held_valid;
  logic [6:0]   held_addr;
  logic         held_odd;
  logic [255:0] held_data;

  assign cell_arrive = write_valid[4] && evict_cell_valid;
  assign hold_load = cell_arrive && phase_two;
  assign read_pause = held_valid || (!half_tick && !half_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (hold_load) begin
      held_valid <= 1'b1;
    end else if (!phase_two && !cell_arrive) begin
      held_valid <= 1'b0;
    end
    if (hold_load) begin
      held_addr <= write_addr[4];
      held_odd <= write_odd[4];
      held_data <= evict_cell_data;
    end
  end

  // the header is written once every cell of its bundle is in the macros
  logic       header_write;
  logic [1:0] settle;

  assign header_write = header_pending && bank_count == 2'd0 && write_valid == 4'd0 && !held_valid && !phase_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      settle <= 2'd0;
    end else begin
      if (do_close) begin
        header_pending <= 1'b1;
      end else if (header_write) begin
        header_pending <= 1'b0;
      end
      if (header_write) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // A new owner reads its region through the query, so a queue whose last
  // bundle_close has not yet reached the DRAM read engine is not taken.
  // Other queues are, so that the next owner is ready when a slot frees.
  assign hold_scan = (header_pending || settle != 2'd0) && pick_queue == header_queue;

  // outgoing bundles
  // The two outgoing macros form a ring of 64 beat addresses, and each
  // bundle starts where the one before it ends, so the HBM port reads at a
  // running address. A cell is written only while its beat lies less than
  // 64 beats ahead of the port's read address. The port keeps two bundles
  // in alternate slots, and a slot's next bundle is handed over once the
  // port has taken the last beat of the one before.
  logic [1:0][6:0] slot_queue;
  logic [1:0][5:0] slot_index;
  logic [1:0][5:0] slot_cells;
  logic            send_slot;
  logic            hand_over;
  logic [1:0]      slot_sent;
  logic [1:0]      slot_reading;
  logic [1:0]      slot_finish;
  logic [1:0]      done_due;
  logic [1:0][6:0] sent_queue;
  logic [1:0][6:0] done_queue;

  assign hand_over = quarter_tick && write_waiting[send_slot] && !slot_sent[send_slot];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_finish[s] = slot_reading[s] && out_beat_read_slot != 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_base <= 7'd0;
      write_waiting <= 2'd0;
      slot_sent <= 2'd0;
      slot_reading <= 2'd0;
      done_due <= 2'd0;
      send_slot <= 1'b0;
      bundle_open_valid <= 1'b0;
      bundle_close_valid <= 1'b0;
      bundle_written_valid <= 1'b0;
      write_bundle_valid <= 1'b0;
    end else begin
      if (header_write) begin
        next_base <= header_base + 7'd1 + 7'((header_cells + 6'd1) >> 1);
      end
      for (int s = 0; s < 2; s++) begin
        if (header_write && header_slot == 1'(s)) begin
          write_waiting[s] <= 1'b1;
        end else if (hand_over && send_slot == 1'(s)) begin
          write_waiting[s] <= 1'b0;
        end
        if (hand_over && send_slot == 1'(s)) begin
          slot_sent[s] <= 1'b1;
        end else if (slot_finish[s]) begin
          slot_sent[s] <= 1'b0;
        end
        if (slot_finish[s]) begin
          slot_reading[s] <= 1'b0;
        end else if (slot_sent[s] && out_beat_read_slot == 1'(s)) begin
          slot_reading[s] <= 1'b1;
        end
        if (slot_finish[s]) begin
          done_due[s] <= 1'b1;
        end else if (quarter_first && write_done_valid && write_done_slot == 1'(s)) begin
          done_due[s] <= 1'b0;
        end
      end
      if (quarter_tick) begin
        write_bundle_valid <= hand_over;
      end
      if (hand_over) begin
        send_slot <= !send_slot;
      end
      bundle_open_valid <= do_open;
      bundle_close_valid <= header_write;
      bundle_written_valid <= quarter_first && write_done_valid;
    end
    if (do_open) begin
      slot_queue[next_slot] <= own_queue;
      slot_index[next_slot] <= own_index;
    end
    if (header_write) begin
      slot_cells[header_slot] <= header_cells;
    end
    for (int s = 0; s < 2; s++) begin
      if (hand_over && send_slot == 1'(s)) begin
        sent_queue[s] <= slot_queue[s];
      end
      if (slot_finish[s]) begin
        done_queue[s] <= sent_queue[s];
      end
    end
    if (quarter_tick) begin
      write_bundle_slot <= send_slot;
      write_bundle_addr <= {dram_base, slot_queue[send_slot], slot_index[send_slot][4:0]};
      write_bundle_beats <= 5'((slot_cells[send_slot] + 6'd1) >> 1);
    end
    bundle_open_queue <= own_queue;
    bundle_close_queue <= header_queue;
    bundle_close_index <= slot_index[header_slot];
    bundle_close_cells <= header_cells;
    bundle_written_queue <= done_queue[write_done_slot];
  end

  // The room is registered for the cell after the current one, or for the
  // first cell of the next bundle while none is open.
  logic [6:0] room_addr;
  logic [6:0] room_ahead;

  assign room_addr = open_valid ? cell_addr + 7'(open_cells[0]) : next_base + 7'd1;
  assign room_ahead = room_addr - out_beat_read_addr;

  always_ff @(posedge clk) begin
    room_ok <= !room_ahead[6];
  end

  // A bundle opens once at most one closed bundle waits for its write, so
  // packets are not taken into bundles long before the port needs them.
  // Behind a short bundle it opens while two wait and at most 28 closed
  // beats remain for the port, which leaves the time a full bundle takes to
  // pack. The DRAM read engine counts at most three bundles of a queue
  // between bundle_close and bundle_written.
  logic [2:0] unwritten;
  logic [6:0] staged_beats;

  assign unwritten = 3'(write_waiting[0]) + 3'(write_waiting[1]) + 3'(slot_sent[0]) + 3'(slot_sent[1])
                   + 3'(done_due[0]) + 3'(done_due[1]);
  assign unwritten_low = unwritten <= 3'd1;
  assign staged_beats = next_base - out_beat_read_addr;

  always_ff @(posedge clk) begin
    open_early <= !header_pending && unwritten <= 3'd2 && staged_beats <= 7'd28;
  end

  // staging macros: even cells in the low half, odd cells in the high half
  logic            beat_read;
  logic [1:0]      cell_write;
  logic [1:0]      macro_ce;
  logic [1:0]      macro_we;
  logic [1:0][5:0] macro_addr;
  logic [1:0][255:0] macro_wdata;
  logic [1:0][255:0] macro_rdata;
  logic [6:0]      store_addr;

  assign store_addr = cell_arrive ? write_addr[4] : held_addr;

  // beats are read in phase 2 and held through phase 3 for the clk_quarter edge
  assign beat_read = phase_two && out_beat_read_valid;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      cell_write[m] = !phase_two && (cell_arrive ? write_odd[4] == 1'(m) : held_valid && held_odd == 1'(m));
      macro_ce[m] = beat_read || header_write || cell_write[m];
      macro_we[m] = header_write || cell_write[m];
      if (beat_read) begin
        macro_addr[m] = out_beat_read_addr[5:0];
      end else if (header_write) begin
        macro_addr[m] = header_base[5:0];
      end else begin
        macro_addr[m] = store_addr[5:0];
      end
      if (header_write) begin
        macro_wdata[m] = header_beat[m * 256 +: 256];
      end else if (cell_arrive) begin
        macro_wdata[m] = evict_cell_data;
      end else begin
        macro_wdata[m] = held_data;
      end
    end
  end

  for (genvar S = 0; S < 2; S++) begin : g_out
    logic gated_clk;

    vqm_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (macro_ce[S]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    vqm_sram_64x256 u_out_stage (
      .clk   (gated_clk),
      .ce    (macro_ce[S]),
      .we    (macro_we[S]),
      .addr  (macro_addr[S]),
      .wdata (macro_wdata[S]),
      .rdata (macro_rdata[S])
    );
  end

  assign out_beat_data = {macro_rdata[1], macro_rdata[0]};

  // ownership
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= SCAN;
      pick_pointer <= 7'd0;
      head_req_evict_valid <= 1'b0;
      head_wb_evict_valid <= 1'b0;
    end else begin
      case (mode)
        SCAN: begin
          if (accept_pick) begin
            mode <= ASK;
            pick_pointer <= pick_queue == 7'(NUM_VOQ - 1) ? 7'd0 : pick_queue + 7'd1;
          end
        end
        ASK: begin
          if (half_tick) begin
            mode <= WAIT;
          end
        end
        WAIT: begin
          if (half_first && head_rsp_evict_valid) begin
            mode <= head_rsp_evict_refused ? SCAN : OWN;
          end
        end
        OWN: begin
          if (finish_now) begin
            mode <= RELEASE;
          end
        end
        RELEASE: begin
          if (half_tick) begin
            mode <= SCAN;
          end
        end
        default: begin
          mode <= SCAN;
        end
      endcase
      if (half_tick) begin
        head_req_evict_valid <= mode == ASK;
        head_wb_evict_valid <= mode == RELEASE;
      end
    end
    if (accept_pick) begin
      own_queue <= pick_queue;
    end
    if (half_tick) begin
      head_req_evict_queue <= own_queue;
      head_wb_evict_queue <= own_queue;
      head_wb_evict_cell <= retained;
    end
  end

  // take records, at most one per clk_half cycle since a packet has two cells
  // A take whose last word was read before its link waits for the word's
  // second read and reports the arrival time from it, so that the time is
  // not older than the look-ahead.
  logic        take_now;
  logic [6:0]  take_queue;
  logic [13:0] take_bytes;
  logic        take_time_valid;
  logic [13:0] take_time;

  assign take_now = (push_last && src_linked) || (take_due && is_retained);

  always_ff @(posedge clk) begin
    if (reset) begin
      take_due <= 1'b0;
      take_pending <= 1'b0;
      evict_take_valid <= 1'b0;
    end else begin
      if (reread) begin
        take_due <= 1'b1;
      end else if (is_retained) begin
        take_due <= 1'b0;
      end
      if (take_now) begin
        take_pending <= 1'b1;
      end else if (half_tick) begin
        take_pending <= 1'b0;
      end
      if (half_tick) begin
        evict_take_valid <= take_pending;
      end
    end
    if (push_last) begin
      take_queue <= own_queue;
      take_bytes <= packet_length;
    end
    if (take_now) begin
      take_time_valid <= src_linked;
      take_time <= src_word[31:18];
    end
    if (half_tick) begin
      evict_take_queue <= take_queue;
      evict_take_bytes <= take_bytes;
      evict_take_time_valid <= take_time_valid;
      evict_take_time <= take_time;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      cell_write_misaligned: assert (evict_cell_valid == write_valid[4]);
      take_record_lost: assert (!(take_now && take_hold));
      take_overtaken: assert (!(push_last && take_due));
      word_queue_overflow: assert (!(word_push && !src_done && word_count == 3'(WORD_DEPTH)));
      kept_cell_twice: assert (!(bank_count == 2'd2 && !bank_free[0] && !bank_free[1]));
      open_beyond_region: assert (!(do_open && own_free == 6'd0));
      write_in_beat_cycle: assert (!(phase_two && (header_write || cell_write != 2'd0)));
      held_write_overflow: assert (!(hold_load && held_valid));
      beat_overwritten: assert (!(cell_write != 2'd0 && 7'(store_addr - out_beat_read_addr) >= 7'd64));
      header_overwritten: assert (!(header_write && 7'(header_base - out_beat_read_addr) >= 7'd64));
      done_without_bundle: assert (!(quarter_first && write_done_valid && !done_due[write_done_slot]));
      finish_before_done: assert (!(slot_finish != 2'd0 && (slot_finish & done_due) != 2'd0));
      unwritten_over_three: assert (!(unwritten > 3'd3));
    end
  end

endmodule
