module vqm_dequeue_onchip #(
  parameter int CREDITS = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        half_tick,
  input  logic        half_first,

  input  logic        onchip_grant_valid,
  input  logic [6:0]  onchip_grant_queue,
  input  logic        onchip_grant_follow,
  input  logic        onchip_grant_next_valid,
  input  logic [6:0]  onchip_grant_next_queue,
  input  logic        onchip_grant_next_follow,
  output logic        onchip_pop_valid,

  output logic        head_req_valid,
  output logic [6:0]  head_req_queue,
  input  logic        head_rsp_valid,
  input  logic [10:0] head_rsp_cell,
  output logic        head_wb_valid,
  output logic [6:0]  head_wb_queue,
  output logic [10:0] head_wb_cell,
  output logic        depart_onchip_valid,
  output logic [6:0]  depart_onchip_queue,
  output logic [13:0] depart_onchip_bytes,
  output logic        depart_onchip_time_valid,
  output logic [13:0] depart_onchip_time,

  output logic        lane_link_read_valid,
  output logic [10:0] lane_link_read_cell,
  input  logic [31:0] lane_link_word,
  output logic        lane_bank_read_valid,
  output logic [10:0] lane_bank_read_cell,
  input  logic        lane_cell_valid,
  output logic        free_lane_valid,
  output logic [10:0] free_lane_cell,

  output logic        side_valid,
  output logic [27:0] side,
  input  logic        credit_return
);

  localparam logic RETAINED = 1'b0;
  localparam logic CELL = 1'b1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // held grants, oldest first
  logic [1:0]       grant_valid;
  logic [1:0][6:0]  grant_queue;
  logic [1:0]       grant_asked;
  logic [1:0]       grant_ready;
  logic [1:0][10:0] grant_cell;

  // owned head
  logic        own_valid;
  logic [6:0]  own_queue;
  logic [10:0] retained;
  logic        retained_linked;
  logic [10:0] retained_next;

  // chase state
  logic        link_valid;
  logic        link_kind;
  logic        link_first;
  logic [10:0] link_cell;
  logic        hold_valid;
  logic        hold_kind;
  logic        hold_first;
  logic [10:0] hold_cell;
  logic [13:0] packet_covered;
  logic [13:0] packet_length;
  logic [CREDIT_BITS-1:0] credits;

  logic [10:0] word_next;
  logic        word_linked;
  logic [4:0]  word_bytes;
  logic [13:0] word_top;

  assign word_next = lane_link_word[10:0];
  assign word_linked = lane_link_word[11];
  assign word_bytes = lane_link_word[17:13];
  assign word_top = lane_link_word[31:18];

  logic idle;
  logic grant_owned;
  logic grant_headed;
  logic response_now;
  logic word_retained;
  logic word_cell;
  logic cell_last;

  assign idle = !link_valid && !hold_valid;
  assign grant_owned = grant_valid[0] && own_valid && grant_queue[0] == own_queue;
  assign grant_headed = grant_valid[0] && grant_ready[0];
  // answers come back in request order, so the oldest asking entry takes one
  assign response_now = half_first && head_rsp_valid && grant_asked[0];
  assign word_retained = link_valid && link_kind == RETAINED;
  assign word_cell = link_valid && link_kind == CELL;
  assign cell_last = word_cell && !link_first && packet_covered >= packet_length;

  // next read of the chase
  logic        want_valid;
  logic        want_kind;
  logic        want_first;
  logic [10:0] want_cell;
  logic        hold_now;
  logic        hold_now_kind;
  logic [10:0] hold_now_cell;
  logic        start_grant;
  logic        switch_owner;
  logic [10:0] switch_cell;
  logic        free_now;
  logic [10:0] free_now_cell;

  always_comb begin
    want_valid = 1'b0;
    want_kind = CELL;
    want_first = 1'b0;
    want_cell = word_next;
    hold_now = 1'b0;
    hold_now_kind = RETAINED;
    hold_now_cell = link_cell;
    start_grant = 1'b0;
    switch_owner = 1'b0;
    switch_cell = grant_cell[0];
    free_now = 1'b0;
    free_now_cell = link_cell;
    if (word_retained) begin
      if (word_linked) begin
        want_valid = 1'b1;
        want_first = 1'b1;
        free_now = 1'b1;
      end else begin
        hold_now = 1'b1;
      end
    end else if (word_cell && !cell_last) begin
      want_valid = 1'b1;
      free_now = 1'b1;
    end else if (word_cell) begin
      if (grant_owned) begin
        start_grant = 1'b1;
        if (word_linked) begin
          want_valid = 1'b1;
          want_first = 1'b1;
          free_now = 1'b1;
        end else begin
          hold_now = 1'b1;
        end
      end else if (grant_headed) begin
        // the next queue's retained cell is read in the cycle the last word arrives
        start_grant = 1'b1;
        switch_owner = 1'b1;
        want_valid = 1'b1;
        want_kind = RETAINED;
        want_cell = grant_cell[0];
      end
    end else if (hold_valid) begin
      want_valid = 1'b1;
      want_kind = hold_kind;
      want_first = hold_first;
      want_cell = hold_cell;
    end else if (grant_owned) begin
      start_grant = 1'b1;
      want_valid = 1'b1;
      if (retained_linked) begin
        want_first = 1'b1;
        want_cell = retained_next;
        free_now = 1'b1;
        free_now_cell = retained;
      end else begin
        want_kind = RETAINED;
        want_cell = retained;
      end
    end else if (grant_headed || response_now) begin
      start_grant = 1'b1;
      switch_owner = 1'b1;
      switch_cell = grant_headed ? grant_cell[0] : head_rsp_cell;
      want_valid = 1'b1;
      want_kind = RETAINED;
      want_cell = switch_cell;
    end
  end

  logic read_now;
  logic read_cell_now;

  assign read_now = want_valid && (want_kind == RETAINED || credits != '0);
  assign read_cell_now = read_now && want_kind == CELL;
  assign lane_link_read_valid = read_now;
  assign lane_link_read_cell = want_cell;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      hold_valid <= 1'b0;
      lane_bank_read_valid <= 1'b0;
      free_lane_valid <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      link_valid <= read_now;
      hold_valid <= hold_now || (want_valid && !read_now);
      lane_bank_read_valid <= read_cell_now;
      free_lane_valid <= free_now;
      credits <= credits - CREDIT_BITS'(read_cell_now) + CREDIT_BITS'(credit_return);
    end
    link_kind <= want_kind;
    link_first <= want_first;
    link_cell <= want_cell;
    lane_bank_read_cell <= want_cell;
    free_lane_cell <= free_now_cell;
    if (hold_now) begin
      hold_kind <= hold_now_kind;
      hold_first <= 1'b0;
      hold_cell <= hold_now_cell;
    end else begin
      hold_kind <= want_kind;
      hold_first <= want_first;
      hold_cell <= want_cell;
    end
  end

  // packet progress, as the bytes covered once the next cell is read, so the
  // length goes from the link word into a register without arithmetic
  always_ff @(posedge clk) begin
    if (word_cell && link_first) begin
      packet_covered <= 14'd64;
      packet_length <= word_top;
    end else if (word_cell) begin
      packet_covered <= packet_covered + 14'd32;
    end
  end

  // ownership of the head
  logic empty_writeback;
  logic grant_room;
  logic take;
  logic pop_in_flight;
  logic effective_valid;
  logic [6:0] effective_queue;
  logic effective_follow;
  logic [6:0] last_taken;

  // a pop written at the last clk_half edge is not yet seen by the port, so its head is one entry stale
  assign pop_in_flight = onchip_pop_valid;
  assign effective_valid = pop_in_flight ? onchip_grant_next_valid : onchip_grant_valid;
  assign effective_queue = pop_in_flight ? onchip_grant_next_queue : onchip_grant_queue;
  assign effective_follow = pop_in_flight ? onchip_grant_next_follow : onchip_grant_follow;
  assign empty_writeback = half_first && idle && !grant_valid[0] && !effective_valid && own_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_valid <= 1'b0;
    end else if (switch_owner) begin
      own_valid <= 1'b1;
    end else if (empty_writeback) begin
      own_valid <= 1'b0;
    end
    if (switch_owner) begin
      own_queue <= grant_queue[0];
      retained <= switch_cell;
      retained_linked <= 1'b0;
    end else if (cell_last) begin
      retained <= link_cell;
      retained_linked <= word_linked;
      retained_next <= word_next;
    end else if (start_grant) begin
      retained_linked <= 1'b0;
    end
  end

  // local grant queue
  logic            response_later;
  logic [1:0]      request_want;
  logic            request_now;
  logic            request_second;
  logic [1:0]      kept_valid;
  logic [1:0][6:0] kept_queue;
  logic [1:0]      kept_asked;
  logic [1:0]      kept_ready;
  logic [1:0][10:0] kept_cell;

  assign response_later = half_first && head_rsp_valid && !grant_asked[0] && grant_asked[1];

  // A queue the lane owns, or one asked for by the older entry, is not asked
  // for, since the head-side regfile does not hold its retained cell.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      request_want[k] = grant_valid[k] && !grant_asked[k] && !grant_ready[k]
        && !(own_valid && grant_queue[k] == own_queue) && !(k == 1 && grant_queue[1] == grant_queue[0]);
    end
  end

  assign request_now = half_tick && !start_grant && request_want != 2'd0;
  assign request_second = !request_want[0];

  always_comb begin
    kept_valid = grant_valid;
    kept_queue = grant_queue;
    kept_asked = grant_asked;
    kept_ready = grant_ready;
    kept_cell = grant_cell;
    if (request_now) begin
      kept_asked[request_second] = 1'b1;
    end
    if (response_now) begin
      kept_asked[0] = 1'b0;
      kept_ready[0] = 1'b1;
      kept_cell[0] = head_rsp_cell;
    end
    if (response_later) begin
      kept_asked[1] = 1'b0;
      kept_ready[1] = 1'b1;
      kept_cell[1] = head_rsp_cell;
    end
    if (start_grant) begin
      kept_valid = {1'b0, kept_valid[1]};
      kept_queue = {7'd0, kept_queue[1]};
      kept_asked = {1'b0, kept_asked[1]};
      kept_ready = {1'b0, kept_ready[1]};
      kept_cell = {11'd0, kept_cell[1]};
    end
  end

  assign grant_room = !kept_valid[1];
  assign take = half_first && effective_valid && grant_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 2'd0;
      grant_asked <= 2'd0;
      grant_ready <= 2'd0;
    end else begin
      grant_valid <= kept_valid;
      grant_asked <= kept_asked;
      grant_ready <= kept_ready;
      if (take) begin
        grant_valid[kept_valid[0]] <= 1'b1;
        grant_asked[kept_valid[0]] <= 1'b0;
        grant_ready[kept_valid[0]] <= 1'b0;
      end
    end
    grant_queue <= kept_queue;
    grant_cell <= kept_cell;
    if (take) begin
      grant_queue[kept_valid[0]] <= effective_queue;
      last_taken <= effective_queue;
    end
  end

  // records to the clk_half side
  logic       pop_pending;
  logic       depart_pending;
  logic [6:0] depart_queue;
  logic [13:0] depart_bytes;
  logic       depart_time_valid;
  logic [13:0] depart_time;
  logic       wb_pending;
  logic [6:0] wb_queue;
  logic [10:0] wb_cell;
  logic       wb_now;

  assign wb_now = (switch_owner && own_valid) || empty_writeback;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_pending <= 1'b0;
      depart_pending <= 1'b0;
      wb_pending <= 1'b0;
      onchip_pop_valid <= 1'b0;
      head_req_valid <= 1'b0;
      head_wb_valid <= 1'b0;
      depart_onchip_valid <= 1'b0;
    end else begin
      if (take) begin
        pop_pending <= 1'b1;
      end else if (half_tick) begin
        pop_pending <= 1'b0;
      end
      if (cell_last) begin
        depart_pending <= 1'b1;
      end else if (half_tick) begin
        depart_pending <= 1'b0;
      end
      if (wb_now) begin
        wb_pending <= 1'b1;
      end else if (half_tick) begin
        wb_pending <= 1'b0;
      end
      if (half_tick) begin
        onchip_pop_valid <= pop_pending;
        head_req_valid <= request_now;
        head_wb_valid <= wb_pending;
        depart_onchip_valid <= depart_pending;
      end
    end
    if (cell_last) begin
      depart_queue <= own_queue;
      depart_bytes <= packet_length;
      depart_time_valid <= word_linked;
      depart_time <= word_top;
    end
    if (wb_now) begin
      wb_queue <= own_queue;
      wb_cell <= cell_last ? link_cell : retained;
    end
    if (half_tick) begin
      head_req_queue <= grant_queue[request_second];
      head_wb_queue <= wb_queue;
      head_wb_cell <= wb_cell;
      depart_onchip_queue <= depart_queue;
      depart_onchip_bytes <= depart_bytes;
      depart_onchip_time_valid <= depart_time_valid;
      depart_onchip_time <= depart_time;
    end
  end

  // sideband, four cycles behind the word
  logic [4:1]       side_stage_valid;
  logic [4:1][27:0] side_stage;
  logic [27:0]      word_side;

  assign word_side = {link_first ? word_top : 14'd0, word_bytes, cell_last, link_first, own_queue};

  always_ff @(posedge clk) begin
    if (reset) begin
      side_stage_valid <= '0;
    end else begin
      side_stage_valid <= {side_stage_valid[3:1], word_cell};
    end
    side_stage <= {side_stage[3:1], word_side};
  end

  assign side_valid = side_stage_valid[4];
  assign side = side_stage[4];

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      cell_misaligned: assert (lane_cell_valid == side_stage_valid[4]);
      last_mark_mismatch: assert (!word_cell || lane_link_word[12] == cell_last);
      first_mark_missing: assert (!(word_cell && link_first && !lane_link_word[11]));
      follow_after_other_queue: assert (!(take && effective_follow && last_taken != effective_queue));
      record_lost: assert (!((cell_last && depart_pending && !half_tick) || (wb_now && wb_pending && !half_tick)));
      credit_overflow: assert (credits <= CREDIT_BITS'(CREDITS));
    end
  end

endmodule
