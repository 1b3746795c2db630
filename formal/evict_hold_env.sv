module evict_hold_env (
  input  logic               clk,
  input  logic               reset,
  input  logic               div_sync,
  input  logic               scan_enable,
  input  logic [8:0]         evict_rate,
  input  logic [5:0]         evict_burst,
  input  logic [8:0]         dram_base,
  input  logic [63:0]        evict_ready_mask,
  input  logic               head_rsp_evict_valid,
  input  logic [10:0]        head_rsp_evict_cell,
  input  logic               head_rsp_evict_refused,
  input  logic               evict_link_made,
  input  logic               evict_link_made_fresh,
  input  logic               evict_link_word_valid,
  input  logic [10:0]        evict_link_word_cell,
  input  logic [31:0]        evict_link_word,
  input  logic               evict_bank_read_grant,
  input  logic [255:0]       evict_cell_data,
  input  logic [5:0]         region_query_free_bundles,
  input  logic [5:0]         region_query_index,
  input  logic               write_done_valid,
  input  logic               write_done_slot,
  input  logic               out_beat_read_valid,
  input  logic               out_beat_read_slot,
  input  logic [6:0]         out_beat_read_addr
);

  logic       half_tick;
  logic       quarter_tick;
  logic       evict_bank_read_valid;
  logic [4:1] granted;

  logic       first = 1'b1;

  // reset in the first cycle, free after it
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  vqm_clocks u_clocks (
    .clk_core     (clk),
    .clk_ring     (clk),
    .div_sync     (div_sync),
    .test_mode    (1'b0),
    .clk_half     (),
    .clk_quarter  (),
    .ring_clk     (),
    .half_tick    (half_tick),
    .quarter_tick (quarter_tick),
    .div_phase    ()
  );

  // the bank returns a granted read's cell four cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= '0;
    end else begin
      granted <= {granted[3:1], evict_bank_read_valid && evict_bank_read_grant};
    end
  end

  // an arriving cell in a phase 2 cycle, which the engine must hold
  logic phase_two;

  always_ff @(posedge clk) begin
    phase_two <= half_tick && !quarter_tick;
  end

  always_comb begin
    if (!reset) begin
      cover (granted[4] && phase_two);
    end
  end

  // a held cell is written within five cycles
  logic [2:0] held_age;

  always_ff @(posedge clk) begin
    if (reset || !u_evict.held_valid) begin
      held_age <= 3'd0;
    end else if (held_age != 3'd7) begin
      held_age <= held_age + 3'd1;
    end
  end

  always_comb begin
    if (!reset) begin
      held_too_long: assert (held_age < 3'd5);
    end
  end

  vqm_evict #(.NUM_VOQ(64)) u_evict (
    .clk                       (clk),
    .reset                     (reset),
    .half_tick                 (half_tick),
    .quarter_tick              (quarter_tick),
    .scan_enable               (scan_enable),
    .evict_rate                (evict_rate),
    .evict_burst               (evict_burst),
    .dram_base                 (dram_base),
    .evict_ready_mask          (evict_ready_mask),
    .head_req_evict_valid      (),
    .head_req_evict_queue      (),
    .head_rsp_evict_valid      (head_rsp_evict_valid),
    .head_rsp_evict_cell       (head_rsp_evict_cell),
    .head_rsp_evict_refused    (head_rsp_evict_refused),
    .head_wb_evict_valid       (),
    .head_wb_evict_queue       (),
    .head_wb_evict_cell        (),
    .evict_take_valid          (),
    .evict_take_queue          (),
    .evict_take_bytes          (),
    .evict_take_time_valid     (),
    .evict_take_time           (),
    .evict_link_read_valid     (),
    .evict_link_read_cell      (),
    .evict_link_read_kind      (),
    .evict_link_follow         (),
    .evict_link_made           (evict_link_made),
    .evict_link_made_fresh     (evict_link_made_fresh),
    .evict_link_word_valid     (evict_link_word_valid),
    .evict_link_word_cell      (evict_link_word_cell),
    .evict_link_word           (evict_link_word),
    .evict_bank_read_valid     (evict_bank_read_valid),
    .evict_bank_read_cell      (),
    .evict_bank_read_grant     (evict_bank_read_grant),
    .evict_cell_valid          (granted[4]),
    .evict_cell_data           (evict_cell_data),
    .free_evict_valid          (),
    .free_evict_cell           (),
    .region_query_queue        (),
    .region_query_free_bundles (region_query_free_bundles),
    .region_query_index        (region_query_index),
    .bundle_open_valid         (),
    .bundle_open_queue         (),
    .bundle_close_valid        (),
    .bundle_close_queue        (),
    .bundle_close_index        (),
    .bundle_close_cells        (),
    .bundle_written_valid      (),
    .bundle_written_queue      (),
    .write_bundle_valid        (),
    .write_bundle_slot         (),
    .write_bundle_addr         (),
    .write_bundle_beats        (),
    .write_done_valid          (write_done_valid),
    .write_done_slot           (write_done_slot),
    .out_beat_read_valid       (out_beat_read_valid),
    .out_beat_read_slot        (out_beat_read_slot),
    .out_beat_read_addr        (out_beat_read_addr),
    .out_beat_data             ()
  );

endmodule
