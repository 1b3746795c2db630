module vqm_dequeue (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_open,
  input  logic         half_tick,
  input  logic         quarter_tick,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [39:0]  out_side,

  input  logic         onchip_grant_valid,
  input  logic [6:0]   onchip_grant_queue,
  input  logic         onchip_grant_follow,
  input  logic         onchip_grant_next_valid,
  input  logic [6:0]   onchip_grant_next_queue,
  input  logic         onchip_grant_next_follow,
  output logic         onchip_pop_valid,
  input  logic         dram_grant_valid,
  input  logic [6:0]   dram_grant_queue,
  input  logic         dram_grant_next_valid,
  input  logic [6:0]   dram_grant_next_queue,
  output logic         dram_pop_valid,

  output logic         head_req_valid,
  output logic [6:0]   head_req_queue,
  input  logic         head_rsp_valid,
  input  logic [10:0]  head_rsp_cell,
  output logic         head_wb_valid,
  output logic [6:0]   head_wb_queue,
  output logic [10:0]  head_wb_cell,
  output logic         depart_onchip_valid,
  output logic [6:0]   depart_onchip_queue,
  output logic [13:0]  depart_onchip_bytes,
  output logic         depart_onchip_time_valid,
  output logic [13:0]  depart_onchip_time,
  output logic         depart_dram_valid,
  output logic [6:0]   depart_dram_queue,
  output logic [13:0]  depart_dram_bytes,

  output logic         lane_link_read_valid,
  output logic [10:0]  lane_link_read_cell,
  input  logic [31:0]  lane_link_word,
  output logic         lane_bank_read_valid,
  output logic [10:0]  lane_bank_read_cell,
  input  logic         lane_cell_valid,
  input  logic [255:0] lane_cell_data,
  output logic         free_lane_valid,
  output logic [10:0]  free_lane_cell,

  output logic         slot_query_valid,
  output logic [6:0]   slot_query_queue,
  input  logic         slot_query_staged,
  input  logic [1:0]   slot_query_slot,
  input  logic [5:0]   slot_query_start_cell,
  input  logic [13:0]  slot_query_length,
  input  logic [5:0]   slot_query_count,
  input  logic [5:0]   slot_query_ready_cells,
  output logic         slot_cell_read_valid,
  output logic [1:0]   slot_cell_read_slot,
  output logic [5:0]   slot_cell_read_cell,
  input  logic         slot_cell_valid,
  input  logic [255:0] slot_cell_data,
  output logic         slot_done_valid,
  output logic [1:0]   slot_done_slot,
  output logic [5:0]   slot_done_next_cell,
  output logic         slot_done_started,
  output logic         slot_continue_valid,
  output logic [1:0]   slot_continue_slot,
  output logic         slot_wait_valid,
  output logic [6:0]   slot_wait_queue
);

  // divider phase
  logic half_first;
  logic quarter_first;

  always_ff @(posedge clk) begin
    half_first <= half_tick;
    quarter_first <= quarter_tick;
  end

  logic        onchip_side_valid;
  logic [27:0] onchip_side;
  logic        onchip_credit;
  logic        dram_side_valid;
  logic [27:0] dram_side;
  logic        dram_credit;

  vqm_dequeue_onchip u_onchip (
    .clk                      (clk),
    .reset                    (reset),
    .half_tick                (half_tick),
    .half_first               (half_first),
    .onchip_grant_valid       (onchip_grant_valid),
    .onchip_grant_queue       (onchip_grant_queue),
    .onchip_grant_follow      (onchip_grant_follow),
    .onchip_grant_next_valid  (onchip_grant_next_valid),
    .onchip_grant_next_queue  (onchip_grant_next_queue),
    .onchip_grant_next_follow (onchip_grant_next_follow),
    .onchip_pop_valid         (onchip_pop_valid),
    .head_req_valid           (head_req_valid),
    .head_req_queue           (head_req_queue),
    .head_rsp_valid           (head_rsp_valid),
    .head_rsp_cell            (head_rsp_cell),
    .head_wb_valid            (head_wb_valid),
    .head_wb_queue            (head_wb_queue),
    .head_wb_cell             (head_wb_cell),
    .depart_onchip_valid      (depart_onchip_valid),
    .depart_onchip_queue      (depart_onchip_queue),
    .depart_onchip_bytes      (depart_onchip_bytes),
    .depart_onchip_time_valid (depart_onchip_time_valid),
    .depart_onchip_time       (depart_onchip_time),
    .lane_link_read_valid     (lane_link_read_valid),
    .lane_link_read_cell      (lane_link_read_cell),
    .lane_link_word           (lane_link_word),
    .lane_bank_read_valid     (lane_bank_read_valid),
    .lane_bank_read_cell      (lane_bank_read_cell),
    .lane_cell_valid          (lane_cell_valid),
    .free_lane_valid          (free_lane_valid),
    .free_lane_cell           (free_lane_cell),
    .side_valid               (onchip_side_valid),
    .side                     (onchip_side),
    .credit_return            (onchip_credit)
  );

  vqm_dequeue_dram u_dram (
    .clk                    (clk),
    .reset                  (reset),
    .half_tick              (half_tick),
    .half_first             (half_first),
    .quarter_first          (quarter_first),
    .dram_grant_valid       (dram_grant_valid),
    .dram_grant_queue       (dram_grant_queue),
    .dram_grant_next_valid  (dram_grant_next_valid),
    .dram_grant_next_queue  (dram_grant_next_queue),
    .dram_pop_valid         (dram_pop_valid),
    .depart_dram_valid      (depart_dram_valid),
    .depart_dram_queue      (depart_dram_queue),
    .depart_dram_bytes      (depart_dram_bytes),
    .slot_query_valid       (slot_query_valid),
    .slot_query_queue       (slot_query_queue),
    .slot_query_staged      (slot_query_staged),
    .slot_query_slot        (slot_query_slot),
    .slot_query_start_cell  (slot_query_start_cell),
    .slot_query_length      (slot_query_length),
    .slot_query_count       (slot_query_count),
    .slot_query_ready_cells (slot_query_ready_cells),
    .slot_cell_read_valid   (slot_cell_read_valid),
    .slot_cell_read_slot    (slot_cell_read_slot),
    .slot_cell_read_cell    (slot_cell_read_cell),
    .slot_cell_valid        (slot_cell_valid),
    .slot_done_valid        (slot_done_valid),
    .slot_done_slot         (slot_done_slot),
    .slot_done_next_cell    (slot_done_next_cell),
    .slot_done_started      (slot_done_started),
    .slot_continue_valid    (slot_continue_valid),
    .slot_continue_slot     (slot_continue_slot),
    .slot_wait_valid        (slot_wait_valid),
    .slot_wait_queue        (slot_wait_queue),
    .side_valid             (dram_side_valid),
    .side                   (dram_side),
    .credit_return          (dram_credit)
  );

  vqm_dequeue_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .ports_open    (ports_open),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_side      (out_side),
    .onchip_valid  (onchip_side_valid),
    .onchip_data   (lane_cell_data),
    .onchip_side   (onchip_side),
    .onchip_credit (onchip_credit),
    .dram_valid    (dram_side_valid),
    .dram_data     (slot_cell_data),
    .dram_side     (dram_side),
    .dram_credit   (dram_credit)
  );

endmodule
