module vqm #(
  parameter int NUM_VOQ = 64
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         div_sync,
  output logic [1:0]   div_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [39:0]  in_side,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [39:0]  out_side,

  output logic         hbm_cmd_valid,
  input  logic         hbm_cmd_ready,
  output logic         hbm_cmd_write,
  output logic [31:0]  hbm_cmd_addr,
  output logic [1:0]   hbm_cmd_tag,
  output logic         hbm_wr_valid,
  input  logic         hbm_wr_ready,
  output logic [511:0] hbm_wr_data,
  output logic         hbm_wr_last,
  input  logic         hbm_rd_valid,
  output logic         hbm_rd_ready,
  input  logic [511:0] hbm_rd_data,
  input  logic         hbm_rd_last,
  input  logic [1:0]   hbm_rd_tag,

  output logic         sch_req_valid,
  output logic [63:0]  sch_req,
  input  logic         sch_gnt_valid,
  input  logic [63:0]  sch_gnt,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out
);

  // clocks and resets
  logic clk_half;
  logic clk_quarter;
  logic ring_clk;
  logic half_tick;
  logic quarter_tick;
  logic core_reset;
  logic core_ports_open;
  logic half_reset;
  logic half_ports_open;
  logic quarter_reset;
  logic quarter_ports_open;
  logic ring_reset;
  logic ring_ports_open;

  // enqueue
  logic [7:0]   bank_write_valid;
  logic [7:0]   bank_write_index;
  logic [255:0] bank_write_data;
  logic         link_write_enq_a_valid;
  logic [10:0]  link_write_enq_a_cell;
  logic [31:0]  link_write_enq_a_word;
  logic         link_write_enq_b_valid;
  logic [10:0]  link_write_enq_b_cell;
  logic [31:0]  link_write_enq_b_word;
  logic         enq_record_valid;
  logic         enq_record_complete;
  logic [10:0]  enq_record_complete_cell;
  logic [4:0]   enq_record_complete_bytes;
  logic         enq_record_complete_own;
  logic         enq_record_admit;
  logic [6:0]   enq_record_queue;
  logic [13:0]  enq_record_length;
  logic [10:0]  enq_record_first_cell;
  logic         enq_record_no_buffer;
  logic         enq_record_bad_frame;
  logic         frame_error_valid;
  logic [1:0]   frame_error_count;
  logic [11:0]  free_cells_count;

  // link store
  logic [7:0]  link_full_mask;
  logic        link_full_retry;
  logic [7:0]  link_full_retry_mask;
  logic        lane_link_word_valid;
  logic [10:0] lane_link_word_cell;
  logic        lane_link_word_kind;
  logic [31:0] lane_link_word;
  logic        lane_link_word_short;
  logic        lane_link_made;
  logic        lane_link_open;
  logic        lane_link_drop;
  logic        evict_link_made;
  logic        evict_link_made_fresh;
  logic        evict_link_word_valid;
  logic [10:0] evict_link_word_cell;
  logic        evict_link_word_kind;
  logic [31:0] evict_link_word;

  // read crossbar
  logic            evict_bank_read_grant;
  logic [7:0]      bank_busy_mask;
  logic [7:0]      bank_read_valid;
  logic [7:0][7:0] bank_read_index;
  logic            lane_cell_valid;
  logic [255:0]    lane_cell_data;
  logic            evict_cell_valid;
  logic [255:0]    evict_cell_data;

  // descriptor engine
  logic               verdict_valid;
  logic               verdict_drop;
  logic               link_write_desc_valid;
  logic [10:0]        link_write_desc_cell;
  logic [31:0]        link_write_desc_word;
  logic               head_rsp_valid;
  logic [10:0]        head_rsp_cell;
  logic               head_rsp_evict_valid;
  logic [10:0]        head_rsp_evict_cell;
  logic               head_rsp_evict_refused;
  logic [NUM_VOQ-1:0] evict_ready_mask;
  logic               grant_accept_valid;
  logic               grant_accept_accepted;
  logic [NUM_VOQ-1:0] status_mark_mask;
  logic               status_query_evicted;
  logic [10:0]        status_query_onchip;
  logic [5:0]         status_query_dram;
  logic [6:0]         limit_query_queue;
  logic               voq_status_query_evicted;
  logic [10:0]        voq_status_query_packets;
  logic [5:0]         voq_status_query_bundles;
  logic               drop_limit_valid;
  logic               drop_buffer_valid;
  logic               drop_region_valid;

  // scheduler port
  logic       grant_in_valid;
  logic       grant_in_lane;
  logic [6:0] grant_in_queue;
  logic       onchip_grant_valid;
  logic [6:0] onchip_grant_queue;
  logic       onchip_grant_follow;
  logic       onchip_grant_next_valid;
  logic [6:0] onchip_grant_next_queue;
  logic       onchip_grant_next_follow;
  logic       dram_grant_valid;
  logic [6:0] dram_grant_queue;
  logic       dram_grant_next_valid;
  logic [6:0] dram_grant_next_queue;
  logic [6:0] status_query_queue;
  logic [7:0] dram_fifo_used;
  logic [7:0][6:0] dram_fifo_queue;
  logic       dram_check_valid;
  logic [6:0] dram_check_queue;
  logic       record_valid;
  logic [6:0] record_queue;
  logic       refusal_valid;
  logic       refusal_dram;
  logic [6:0] refusal_queue;
  logic       grant_error_valid;

  // dequeue
  logic        onchip_pop_valid;
  logic        dram_pop_valid;
  logic        head_req_valid;
  logic [6:0]  head_req_queue;
  logic        head_wb_valid;
  logic [6:0]  head_wb_queue;
  logic [10:0] head_wb_cell;
  logic        depart_onchip_valid;
  logic [6:0]  depart_onchip_queue;
  logic [13:0] depart_onchip_bytes;
  logic        depart_onchip_time_valid;
  logic [13:0] depart_onchip_time;
  logic        depart_dram_valid;
  logic [6:0]  depart_dram_queue;
  logic [13:0] depart_dram_bytes;
  logic        lane_link_read_valid;
  logic [10:0] lane_link_read_cell;
  logic        lane_link_read_kind;
  logic        lane_link_follow;
  logic        lane_link_cross;
  logic        lane_bank_read_valid;
  logic [10:0] lane_bank_read_cell;
  logic        free_lane_valid;
  logic [10:0] free_lane_cell;
  logic        slot_query_valid;
  logic [6:0]  slot_query_queue;
  logic        slot_hold_grant_valid;
  logic [6:0]  slot_hold_grant_queue;
  logic        slot_hold_packet_valid;
  logic [6:0]  slot_hold_packet_queue;
  logic [6:0]  slot_hold_take_queue;
  logic        slot_hold_grant_loaded;
  logic        slot_hold_packet_loaded;
  logic        slot_cell_read_valid;
  logic [1:0]  slot_cell_read_slot;
  logic [5:0]  slot_cell_read_cell;
  logic        slot_done_valid;
  logic [1:0]  slot_done_slot;
  logic [5:0]  slot_done_next_cell;
  logic        slot_done_started;
  logic        slot_continue_valid;
  logic [1:0]  slot_continue_slot;
  logic        slot_wait_valid;
  logic [6:0]  slot_wait_queue;

  // eviction engine
  logic         head_req_evict_valid;
  logic [6:0]   head_req_evict_queue;
  logic         head_wb_evict_valid;
  logic [6:0]   head_wb_evict_queue;
  logic [10:0]  head_wb_evict_cell;
  logic         evict_take_valid;
  logic [6:0]   evict_take_queue;
  logic [13:0]  evict_take_bytes;
  logic         evict_take_time_valid;
  logic [13:0]  evict_take_time;
  logic         evict_link_read_valid;
  logic [10:0]  evict_link_read_cell;
  logic         evict_link_read_kind;
  logic         evict_link_follow;
  logic         evict_bank_read_valid;
  logic [10:0]  evict_bank_read_cell;
  logic         free_evict_valid;
  logic [10:0]  free_evict_cell;
  logic [6:0]   region_query_queue;
  logic         bundle_open_valid;
  logic [6:0]   bundle_open_queue;
  logic         bundle_close_valid;
  logic [6:0]   bundle_close_queue;
  logic [5:0]   bundle_close_cells;
  logic [5:0]   bundle_close_index;
  logic         bundle_written_valid;
  logic [6:0]   bundle_written_queue;
  logic         write_bundle_valid;
  logic         write_bundle_slot;
  logic [31:11] write_bundle_addr;
  logic [4:0]   write_bundle_beats;
  logic [511:0] out_beat_data;

  // dram read
  logic [5:0]         region_query_free_bundles;
  logic [5:0]         region_query_index;
  logic               fetch_valid;
  logic [1:0]         fetch_slot;
  logic [31:11]       fetch_addr;
  logic [4:0]         fetch_beats;
  logic               slot_query_staged;
  logic [1:0]         slot_query_slot;
  logic [5:0]         slot_query_start_cell;
  logic [13:0]        slot_query_length;
  logic [13:0]        slot_query_next_length;
  logic [5:0]         slot_query_count;
  logic [3:0]         slot_state_live;
  logic [3:0][5:0]    slot_state_ready_cells;
  logic               slot_cell_valid;
  logic [255:0]       slot_cell_data;
  logic               dram_eligible_valid;
  logic [6:0]         dram_eligible_queue;
  logic [5:0]         dram_eligible_add;
  logic [5:0]         dram_eligible_remove;
  logic               region_step_valid;
  logic               region_step_write;
  logic [6:0]         region_step_write_queue;
  logic               region_step_read;
  logic [6:0]         region_step_read_queue;
  logic [NUM_VOQ-1:0] dram_idle_mask;

  // hbm port
  logic         write_done_valid;
  logic         write_done_slot;
  logic         out_beat_read_valid;
  logic         out_beat_read_slot;
  logic [6:0]   out_beat_read_addr;
  logic         ret_beat_valid;
  logic [1:0]   ret_beat_slot;
  logic [4:0]   ret_beat_beat;
  logic [511:0] ret_beat_data;
  logic         ret_beat_last;

  // register ring
  logic        access_request;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_write_data;

  // registers
  logic        access_ack;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;
  logic        evict_enable;
  logic [11:0] evict_pkts;
  logic [16:0] evict_bytes;
  logic [13:0] evict_age;
  logic [8:0]  evict_rate;
  logic [5:0]  evict_burst;
  logic [15:0] release_time;
  logic [8:0]  dram_base;
  logic [19:0] limit_query_limit;
  logic [6:0]  voq_status_query_queue;

  // banks
  logic [7:0][255:0] bank_read_data;

  assign scan_out = 16'd0;

  vqm_clocks u_clocks (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .div_sync      (div_sync),
    .test_mode     (test_mode),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .ring_clk      (ring_clk),
    .half_tick     (half_tick),
    .quarter_tick  (quarter_tick),
    .div_phase     (div_phase)
  );

  vqm_resets u_resets (
    .clk_core           (clk_core),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .half_tick          (half_tick),
    .quarter_tick       (quarter_tick),
    .core_reset         (core_reset),
    .core_ports_open    (core_ports_open),
    .half_reset         (half_reset),
    .half_ports_open    (half_ports_open),
    .quarter_reset      (quarter_reset),
    .quarter_ports_open (quarter_ports_open),
    .ring_reset         (ring_reset),
    .ring_ports_open    (ring_ports_open)
  );

  vqm_enqueue #(
    .NUM_VOQ (NUM_VOQ)
  ) u_enqueue (
    .clk                       (clk_core),
    .reset                     (core_reset),
    .ports_open                (core_ports_open),
    .half_tick                 (half_tick),
    .in_valid                  (in_valid),
    .in_ready                  (in_ready),
    .in_data                   (in_data),
    .in_side                   (in_side),
    .bank_busy_mask            (bank_busy_mask),
    .bank_write_valid          (bank_write_valid),
    .bank_write_index          (bank_write_index),
    .bank_write_data           (bank_write_data),
    .link_write_enq_a_valid    (link_write_enq_a_valid),
    .link_write_enq_a_cell     (link_write_enq_a_cell),
    .link_write_enq_a_word     (link_write_enq_a_word),
    .link_write_enq_b_valid    (link_write_enq_b_valid),
    .link_write_enq_b_cell     (link_write_enq_b_cell),
    .link_write_enq_b_word     (link_write_enq_b_word),
    .link_full_mask            (link_full_mask),
    .link_full_retry           (link_full_retry),
    .link_full_retry_mask      (link_full_retry_mask),
    .free_lane_valid           (free_lane_valid),
    .free_lane_cell            (free_lane_cell),
    .free_evict_valid          (free_evict_valid),
    .free_evict_cell           (free_evict_cell),
    .enq_record_valid          (enq_record_valid),
    .enq_record_complete       (enq_record_complete),
    .enq_record_complete_cell  (enq_record_complete_cell),
    .enq_record_complete_bytes (enq_record_complete_bytes),
    .enq_record_complete_own   (enq_record_complete_own),
    .enq_record_admit          (enq_record_admit),
    .enq_record_queue          (enq_record_queue),
    .enq_record_length         (enq_record_length),
    .enq_record_first_cell     (enq_record_first_cell),
    .enq_record_no_buffer      (enq_record_no_buffer),
    .enq_record_bad_frame      (enq_record_bad_frame),
    .verdict_valid             (verdict_valid),
    .verdict_drop              (verdict_drop),
    .frame_error_valid         (frame_error_valid),
    .frame_error_count         (frame_error_count),
    .free_cells_count          (free_cells_count)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    vqm_bank u_bank (
      .clk              (clk_core),
      .reset            (core_reset),
      .scan_enable      (scan_en),
      .bank_write_valid (bank_write_valid[b]),
      .bank_write_index (bank_write_index),
      .bank_write_data  (bank_write_data),
      .bank_read_valid  (bank_read_valid[b]),
      .bank_read_index  (bank_read_index[b]),
      .bank_read_data   (bank_read_data[b])
    );
  end

  vqm_link_store u_link_store (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .half_tick              (half_tick),
    .link_write_enq_a_valid (link_write_enq_a_valid),
    .link_write_enq_a_cell  (link_write_enq_a_cell),
    .link_write_enq_a_word  (link_write_enq_a_word),
    .link_write_enq_b_valid (link_write_enq_b_valid),
    .link_write_enq_b_cell  (link_write_enq_b_cell),
    .link_write_enq_b_word  (link_write_enq_b_word),
    .link_write_desc_valid  (link_write_desc_valid),
    .link_write_desc_cell   (link_write_desc_cell),
    .link_write_desc_word   (link_write_desc_word),
    .link_full_mask         (link_full_mask),
    .link_full_retry        (link_full_retry),
    .link_full_retry_mask   (link_full_retry_mask),
    .lane_link_read_valid   (lane_link_read_valid),
    .lane_link_read_cell    (lane_link_read_cell),
    .lane_link_read_kind    (lane_link_read_kind),
    .lane_link_follow       (lane_link_follow),
    .lane_link_cross        (lane_link_cross),
    .lane_link_word_valid   (lane_link_word_valid),
    .lane_link_word_cell    (lane_link_word_cell),
    .lane_link_word_kind    (lane_link_word_kind),
    .lane_link_word         (lane_link_word),
    .lane_link_word_short   (lane_link_word_short),
    .lane_link_made         (lane_link_made),
    .lane_link_open         (lane_link_open),
    .lane_link_drop         (lane_link_drop),
    .lane_bank_read_valid   (lane_bank_read_valid),
    .lane_bank_read_cell    (lane_bank_read_cell),
    .evict_link_read_valid  (evict_link_read_valid),
    .evict_link_read_cell   (evict_link_read_cell),
    .evict_link_read_kind   (evict_link_read_kind),
    .evict_link_follow      (evict_link_follow),
    .evict_link_made        (evict_link_made),
    .evict_link_made_fresh  (evict_link_made_fresh),
    .evict_link_word_valid  (evict_link_word_valid),
    .evict_link_word_cell   (evict_link_word_cell),
    .evict_link_word_kind   (evict_link_word_kind),
    .evict_link_word        (evict_link_word)
  );

  vqm_read_xbar u_read_xbar (
    .clk                   (clk_core),
    .reset                 (core_reset),
    .lane_bank_read_valid  (lane_bank_read_valid),
    .lane_bank_read_cell   (lane_bank_read_cell),
    .evict_bank_read_valid (evict_bank_read_valid),
    .evict_bank_read_cell  (evict_bank_read_cell),
    .evict_bank_read_grant (evict_bank_read_grant),
    .bank_busy_mask        (bank_busy_mask),
    .bank_read_valid       (bank_read_valid),
    .bank_read_index       (bank_read_index),
    .bank_read_data        (bank_read_data),
    .lane_cell_valid       (lane_cell_valid),
    .lane_cell_data        (lane_cell_data),
    .evict_cell_valid      (evict_cell_valid),
    .evict_cell_data       (evict_cell_data)
  );

  vqm_descriptor #(
    .NUM_VOQ (NUM_VOQ)
  ) u_descriptor (
    .clk                       (clk_half),
    .reset                     (half_reset),
    .enq_record_valid          (enq_record_valid),
    .enq_record_complete       (enq_record_complete),
    .enq_record_complete_cell  (enq_record_complete_cell),
    .enq_record_complete_bytes (enq_record_complete_bytes),
    .enq_record_complete_own   (enq_record_complete_own),
    .enq_record_admit          (enq_record_admit),
    .enq_record_queue          (enq_record_queue),
    .enq_record_length         (enq_record_length),
    .enq_record_first_cell     (enq_record_first_cell),
    .enq_record_no_buffer      (enq_record_no_buffer),
    .enq_record_bad_frame      (enq_record_bad_frame),
    .verdict_valid             (verdict_valid),
    .verdict_drop              (verdict_drop),
    .link_write_desc_valid     (link_write_desc_valid),
    .link_write_desc_cell      (link_write_desc_cell),
    .link_write_desc_word      (link_write_desc_word),
    .head_req_valid            (head_req_valid),
    .head_req_queue            (head_req_queue),
    .head_rsp_valid            (head_rsp_valid),
    .head_rsp_cell             (head_rsp_cell),
    .head_wb_valid             (head_wb_valid),
    .head_wb_queue             (head_wb_queue),
    .head_wb_cell              (head_wb_cell),
    .head_req_evict_valid      (head_req_evict_valid),
    .head_req_evict_queue      (head_req_evict_queue),
    .head_rsp_evict_valid      (head_rsp_evict_valid),
    .head_rsp_evict_cell       (head_rsp_evict_cell),
    .head_rsp_evict_refused    (head_rsp_evict_refused),
    .head_wb_evict_valid       (head_wb_evict_valid),
    .head_wb_evict_queue       (head_wb_evict_queue),
    .head_wb_evict_cell        (head_wb_evict_cell),
    .depart_onchip_valid       (depart_onchip_valid),
    .depart_onchip_queue       (depart_onchip_queue),
    .depart_onchip_bytes       (depart_onchip_bytes),
    .depart_onchip_time_valid  (depart_onchip_time_valid),
    .depart_onchip_time        (depart_onchip_time),
    .evict_take_valid          (evict_take_valid),
    .evict_take_queue          (evict_take_queue),
    .evict_take_bytes          (evict_take_bytes),
    .evict_take_time_valid     (evict_take_time_valid),
    .evict_take_time           (evict_take_time),
    .depart_dram_valid         (depart_dram_valid),
    .depart_dram_queue         (depart_dram_queue),
    .depart_dram_bytes         (depart_dram_bytes),
    .dram_eligible_valid       (dram_eligible_valid),
    .dram_eligible_queue       (dram_eligible_queue),
    .dram_eligible_add         (dram_eligible_add),
    .dram_eligible_remove      (dram_eligible_remove),
    .region_step_valid         (region_step_valid),
    .region_step_write         (region_step_write),
    .region_step_write_queue   (region_step_write_queue),
    .region_step_read          (region_step_read),
    .region_step_read_queue    (region_step_read_queue),
    .dram_idle_mask            (dram_idle_mask),
    .evict_ready_mask          (evict_ready_mask),
    .grant_in_valid            (grant_in_valid),
    .grant_in_lane             (grant_in_lane),
    .grant_in_queue            (grant_in_queue),
    .grant_accept_valid        (grant_accept_valid),
    .grant_accept_accepted     (grant_accept_accepted),
    .status_mark_mask          (status_mark_mask),
    .status_query_queue        (status_query_queue),
    .status_query_evicted      (status_query_evicted),
    .status_query_onchip       (status_query_onchip),
    .status_query_dram         (status_query_dram),
    .limit_query_queue         (limit_query_queue),
    .limit_query_limit         (limit_query_limit),
    .voq_status_query_queue    (voq_status_query_queue),
    .voq_status_query_evicted  (voq_status_query_evicted),
    .voq_status_query_packets  (voq_status_query_packets),
    .voq_status_query_bundles  (voq_status_query_bundles),
    .evict_enable              (evict_enable),
    .evict_pkts                (evict_pkts),
    .evict_bytes               (evict_bytes),
    .evict_age                 (evict_age),
    .drop_limit_valid          (drop_limit_valid),
    .drop_buffer_valid         (drop_buffer_valid),
    .drop_region_valid         (drop_region_valid)
  );

  vqm_sched_port #(
    .NUM_VOQ (NUM_VOQ)
  ) u_sched_port (
    .clk                      (clk_half),
    .reset                    (half_reset),
    .ports_open               (half_ports_open),
    .sch_req_valid            (sch_req_valid),
    .sch_req                  (sch_req),
    .sch_gnt_valid            (sch_gnt_valid),
    .sch_gnt                  (sch_gnt),
    .grant_in_valid           (grant_in_valid),
    .grant_in_lane            (grant_in_lane),
    .grant_in_queue           (grant_in_queue),
    .grant_accept_valid       (grant_accept_valid),
    .grant_accept_accepted    (grant_accept_accepted),
    .onchip_grant_valid       (onchip_grant_valid),
    .onchip_grant_queue       (onchip_grant_queue),
    .onchip_grant_follow      (onchip_grant_follow),
    .onchip_grant_next_valid  (onchip_grant_next_valid),
    .onchip_grant_next_queue  (onchip_grant_next_queue),
    .onchip_grant_next_follow (onchip_grant_next_follow),
    .onchip_pop_valid         (onchip_pop_valid),
    .dram_grant_valid         (dram_grant_valid),
    .dram_grant_queue         (dram_grant_queue),
    .dram_grant_next_valid    (dram_grant_next_valid),
    .dram_grant_next_queue    (dram_grant_next_queue),
    .dram_pop_valid           (dram_pop_valid),
    .dram_fifo_used           (dram_fifo_used),
    .dram_fifo_queue          (dram_fifo_queue),
    .dram_check_valid         (dram_check_valid),
    .dram_check_queue         (dram_check_queue),
    .record_valid             (record_valid),
    .record_queue             (record_queue),
    .status_mark_mask         (status_mark_mask),
    .status_query_queue       (status_query_queue),
    .status_query_evicted     (status_query_evicted),
    .status_query_onchip      (status_query_onchip),
    .status_query_dram        (status_query_dram),
    .refusal_valid            (refusal_valid),
    .refusal_dram             (refusal_dram),
    .refusal_queue            (refusal_queue),
    .grant_error_valid        (grant_error_valid)
  );

  vqm_dequeue u_dequeue (
    .clk                      (clk_core),
    .reset                    (core_reset),
    .ports_open               (core_ports_open),
    .half_tick                (half_tick),
    .quarter_tick             (quarter_tick),
    .out_valid                (out_valid),
    .out_ready                (out_ready),
    .out_data                 (out_data),
    .out_side                 (out_side),
    .onchip_grant_valid       (onchip_grant_valid),
    .onchip_grant_queue       (onchip_grant_queue),
    .onchip_grant_follow      (onchip_grant_follow),
    .onchip_grant_next_valid  (onchip_grant_next_valid),
    .onchip_grant_next_queue  (onchip_grant_next_queue),
    .onchip_grant_next_follow (onchip_grant_next_follow),
    .onchip_pop_valid         (onchip_pop_valid),
    .dram_grant_valid         (dram_grant_valid),
    .dram_grant_queue         (dram_grant_queue),
    .dram_grant_next_valid    (dram_grant_next_valid),
    .dram_grant_next_queue    (dram_grant_next_queue),
    .dram_pop_valid           (dram_pop_valid),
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
    .depart_dram_valid        (depart_dram_valid),
    .depart_dram_queue        (depart_dram_queue),
    .depart_dram_bytes        (depart_dram_bytes),
    .lane_link_read_valid     (lane_link_read_valid),
    .lane_link_read_cell      (lane_link_read_cell),
    .lane_link_read_kind      (lane_link_read_kind),
    .lane_link_follow         (lane_link_follow),
    .lane_link_cross          (lane_link_cross),
    .lane_link_word_valid     (lane_link_word_valid),
    .lane_link_word_cell      (lane_link_word_cell),
    .lane_link_word_kind      (lane_link_word_kind),
    .lane_link_word           (lane_link_word),
    .lane_link_word_short     (lane_link_word_short),
    .lane_link_made           (lane_link_made),
    .lane_link_open           (lane_link_open),
    .lane_link_drop           (lane_link_drop),
    .lane_bank_read_valid     (lane_bank_read_valid),
    .lane_cell_valid          (lane_cell_valid),
    .lane_cell_data           (lane_cell_data),
    .free_lane_valid          (free_lane_valid),
    .free_lane_cell           (free_lane_cell),
    .slot_query_valid         (slot_query_valid),
    .slot_query_queue         (slot_query_queue),
    .slot_query_staged        (slot_query_staged),
    .slot_query_slot          (slot_query_slot),
    .slot_query_start_cell    (slot_query_start_cell),
    .slot_query_length        (slot_query_length),
    .slot_query_next_length   (slot_query_next_length),
    .slot_query_count         (slot_query_count),
    .slot_state_live          (slot_state_live),
    .slot_state_ready_cells   (slot_state_ready_cells),
    .slot_hold_grant_valid    (slot_hold_grant_valid),
    .slot_hold_grant_queue    (slot_hold_grant_queue),
    .slot_hold_packet_valid   (slot_hold_packet_valid),
    .slot_hold_packet_queue   (slot_hold_packet_queue),
    .slot_hold_take_queue     (slot_hold_take_queue),
    .slot_hold_grant_loaded   (slot_hold_grant_loaded),
    .slot_hold_packet_loaded  (slot_hold_packet_loaded),
    .slot_cell_read_valid     (slot_cell_read_valid),
    .slot_cell_read_slot      (slot_cell_read_slot),
    .slot_cell_read_cell      (slot_cell_read_cell),
    .slot_cell_valid          (slot_cell_valid),
    .slot_cell_data           (slot_cell_data),
    .slot_done_valid          (slot_done_valid),
    .slot_done_slot           (slot_done_slot),
    .slot_done_next_cell      (slot_done_next_cell),
    .slot_done_started        (slot_done_started),
    .slot_continue_valid      (slot_continue_valid),
    .slot_continue_slot       (slot_continue_slot),
    .slot_wait_valid          (slot_wait_valid),
    .slot_wait_queue          (slot_wait_queue)
  );

  vqm_evict #(
    .NUM_VOQ (NUM_VOQ)
  ) u_evict (
    .clk                       (clk_core),
    .reset                     (core_reset),
    .half_tick                 (half_tick),
    .quarter_tick              (quarter_tick),
    .scan_enable               (scan_en),
    .evict_rate                (evict_rate),
    .evict_burst               (evict_burst),
    .dram_base                 (dram_base),
    .evict_ready_mask          (evict_ready_mask),
    .head_req_evict_valid      (head_req_evict_valid),
    .head_req_evict_queue      (head_req_evict_queue),
    .head_rsp_evict_valid      (head_rsp_evict_valid),
    .head_rsp_evict_cell       (head_rsp_evict_cell),
    .head_rsp_evict_refused    (head_rsp_evict_refused),
    .head_wb_evict_valid       (head_wb_evict_valid),
    .head_wb_evict_queue       (head_wb_evict_queue),
    .head_wb_evict_cell        (head_wb_evict_cell),
    .evict_take_valid          (evict_take_valid),
    .evict_take_queue          (evict_take_queue),
    .evict_take_bytes          (evict_take_bytes),
    .evict_take_time_valid     (evict_take_time_valid),
    .evict_take_time           (evict_take_time),
    .evict_link_read_valid     (evict_link_read_valid),
    .evict_link_read_cell      (evict_link_read_cell),
    .evict_link_read_kind      (evict_link_read_kind),
    .evict_link_follow         (evict_link_follow),
    .evict_link_made           (evict_link_made),
    .evict_link_made_fresh     (evict_link_made_fresh),
    .evict_link_word_valid     (evict_link_word_valid),
    .evict_link_word_cell      (evict_link_word_cell),
    .evict_link_word           (evict_link_word),
    .evict_bank_read_valid     (evict_bank_read_valid),
    .evict_bank_read_cell      (evict_bank_read_cell),
    .evict_bank_read_grant     (evict_bank_read_grant),
    .evict_cell_valid          (evict_cell_valid),
    .evict_cell_data           (evict_cell_data),
    .free_evict_valid          (free_evict_valid),
    .free_evict_cell           (free_evict_cell),
    .region_query_queue        (region_query_queue),
    .region_query_free_bundles (region_query_free_bundles),
    .region_query_index        (region_query_index),
    .bundle_open_valid         (bundle_open_valid),
    .bundle_open_queue         (bundle_open_queue),
    .bundle_close_valid        (bundle_close_valid),
    .bundle_close_queue        (bundle_close_queue),
    .bundle_close_cells        (bundle_close_cells),
    .bundle_close_index        (bundle_close_index),
    .bundle_written_valid      (bundle_written_valid),
    .bundle_written_queue      (bundle_written_queue),
    .write_bundle_valid        (write_bundle_valid),
    .write_bundle_slot         (write_bundle_slot),
    .write_bundle_addr         (write_bundle_addr),
    .write_bundle_beats        (write_bundle_beats),
    .write_done_valid          (write_done_valid),
    .write_done_slot           (write_done_slot),
    .out_beat_read_valid       (out_beat_read_valid),
    .out_beat_read_slot        (out_beat_read_slot),
    .out_beat_read_addr        (out_beat_read_addr),
    .out_beat_data             (out_beat_data)
  );

  vqm_dram_read #(
    .NUM_VOQ (NUM_VOQ)
  ) u_dram_read (
    .clk                       (clk_core),
    .reset                     (core_reset),
    .half_tick                 (half_tick),
    .quarter_tick              (quarter_tick),
    .scan_enable               (scan_en),
    .release_time              (release_time),
    .dram_base                 (dram_base),
    .region_query_queue        (region_query_queue),
    .region_query_free_bundles (region_query_free_bundles),
    .region_query_index        (region_query_index),
    .bundle_open_valid         (bundle_open_valid),
    .bundle_open_queue         (bundle_open_queue),
    .bundle_close_valid        (bundle_close_valid),
    .bundle_close_queue        (bundle_close_queue),
    .bundle_close_cells        (bundle_close_cells),
    .bundle_close_index        (bundle_close_index),
    .bundle_written_valid      (bundle_written_valid),
    .bundle_written_queue      (bundle_written_queue),
    .fetch_valid               (fetch_valid),
    .fetch_slot                (fetch_slot),
    .fetch_addr                (fetch_addr),
    .fetch_beats               (fetch_beats),
    .ret_beat_valid            (ret_beat_valid),
    .ret_beat_slot             (ret_beat_slot),
    .ret_beat_beat             (ret_beat_beat),
    .ret_beat_data             (ret_beat_data),
    .ret_beat_last             (ret_beat_last),
    .slot_query_valid          (slot_query_valid),
    .slot_query_queue          (slot_query_queue),
    .slot_query_staged         (slot_query_staged),
    .slot_query_slot           (slot_query_slot),
    .slot_query_start_cell     (slot_query_start_cell),
    .slot_query_length         (slot_query_length),
    .slot_query_next_length    (slot_query_next_length),
    .slot_query_count          (slot_query_count),
    .slot_state_live           (slot_state_live),
    .slot_state_ready_cells    (slot_state_ready_cells),
    .slot_hold_grant_valid     (slot_hold_grant_valid),
    .slot_hold_grant_queue     (slot_hold_grant_queue),
    .slot_hold_packet_valid    (slot_hold_packet_valid),
    .slot_hold_packet_queue    (slot_hold_packet_queue),
    .slot_hold_take_queue      (slot_hold_take_queue),
    .slot_hold_grant_loaded    (slot_hold_grant_loaded),
    .slot_hold_packet_loaded   (slot_hold_packet_loaded),
    .dram_fifo_used            (dram_fifo_used),
    .dram_fifo_queue           (dram_fifo_queue),
    .dram_check_valid          (dram_check_valid),
    .dram_check_queue          (dram_check_queue),
    .record_valid              (record_valid),
    .record_queue              (record_queue),
    .refusal_valid             (refusal_valid),
    .refusal_dram              (refusal_dram),
    .refusal_queue             (refusal_queue),
    .slot_cell_read_valid      (slot_cell_read_valid),
    .slot_cell_read_slot       (slot_cell_read_slot),
    .slot_cell_read_cell       (slot_cell_read_cell),
    .slot_cell_valid           (slot_cell_valid),
    .slot_cell_data            (slot_cell_data),
    .slot_done_valid           (slot_done_valid),
    .slot_done_slot            (slot_done_slot),
    .slot_done_next_cell       (slot_done_next_cell),
    .slot_done_started         (slot_done_started),
    .slot_continue_valid       (slot_continue_valid),
    .slot_continue_slot        (slot_continue_slot),
    .slot_wait_valid           (slot_wait_valid),
    .slot_wait_queue           (slot_wait_queue),
    .dram_eligible_valid       (dram_eligible_valid),
    .dram_eligible_queue       (dram_eligible_queue),
    .dram_eligible_add         (dram_eligible_add),
    .dram_eligible_remove      (dram_eligible_remove),
    .region_step_valid         (region_step_valid),
    .region_step_write         (region_step_write),
    .region_step_write_queue   (region_step_write_queue),
    .region_step_read          (region_step_read),
    .region_step_read_queue    (region_step_read_queue),
    .dram_idle_mask            (dram_idle_mask)
  );

  vqm_hbm_port u_hbm_port (
    .clk                 (clk_quarter),
    .reset               (quarter_reset),
    .ports_open          (quarter_ports_open),
    .hbm_cmd_valid       (hbm_cmd_valid),
    .hbm_cmd_ready       (hbm_cmd_ready),
    .hbm_cmd_write       (hbm_cmd_write),
    .hbm_cmd_addr        (hbm_cmd_addr),
    .hbm_cmd_tag         (hbm_cmd_tag),
    .hbm_wr_valid        (hbm_wr_valid),
    .hbm_wr_ready        (hbm_wr_ready),
    .hbm_wr_data         (hbm_wr_data),
    .hbm_wr_last         (hbm_wr_last),
    .hbm_rd_valid        (hbm_rd_valid),
    .hbm_rd_ready        (hbm_rd_ready),
    .hbm_rd_data         (hbm_rd_data),
    .hbm_rd_last         (hbm_rd_last),
    .hbm_rd_tag          (hbm_rd_tag),
    .write_bundle_valid  (write_bundle_valid),
    .write_bundle_slot   (write_bundle_slot),
    .write_bundle_addr   (write_bundle_addr),
    .write_bundle_beats  (write_bundle_beats),
    .write_done_valid    (write_done_valid),
    .write_done_slot     (write_done_slot),
    .out_beat_read_valid (out_beat_read_valid),
    .out_beat_read_slot  (out_beat_read_slot),
    .out_beat_read_addr  (out_beat_read_addr),
    .out_beat_data       (out_beat_data),
    .fetch_valid         (fetch_valid),
    .fetch_slot          (fetch_slot),
    .fetch_addr          (fetch_addr),
    .fetch_beats         (fetch_beats),
    .ret_beat_valid      (ret_beat_valid),
    .ret_beat_slot       (ret_beat_slot),
    .ret_beat_beat       (ret_beat_beat),
    .ret_beat_data       (ret_beat_data),
    .ret_beat_last       (ret_beat_last)
  );

  vqm_ring_node u_ring_node (
    .clk               (ring_clk),
    .reset             (ring_reset),
    .ports_open        (ring_ports_open),
    .core_reset        (half_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in           (ring_in),
    .ring_out_valid    (ring_out_valid),
    .ring_out          (ring_out),
    .access_request    (access_request),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data),
    .access_status     (access_status)
  );

  vqm_regs #(
    .NUM_VOQ (NUM_VOQ)
  ) u_regs (
    .clk                      (clk_half),
    .reset                    (half_reset),
    .access_request           (access_request),
    .access_address           (access_address),
    .access_write             (access_write),
    .access_write_data        (access_write_data),
    .access_ack               (access_ack),
    .access_read_data         (access_read_data),
    .access_status            (access_status),
    .evict_enable             (evict_enable),
    .evict_pkts               (evict_pkts),
    .evict_bytes              (evict_bytes),
    .evict_age                (evict_age),
    .evict_rate               (evict_rate),
    .evict_burst              (evict_burst),
    .release_time             (release_time),
    .dram_base                (dram_base),
    .limit_query_queue        (limit_query_queue),
    .limit_query_limit        (limit_query_limit),
    .voq_status_query_queue   (voq_status_query_queue),
    .voq_status_query_evicted (voq_status_query_evicted),
    .voq_status_query_packets (voq_status_query_packets),
    .voq_status_query_bundles (voq_status_query_bundles),
    .drop_limit_valid         (drop_limit_valid),
    .drop_buffer_valid        (drop_buffer_valid),
    .drop_region_valid        (drop_region_valid),
    .frame_error_valid        (frame_error_valid),
    .frame_error_count        (frame_error_count),
    .grant_error_valid        (grant_error_valid),
    .refusal_valid            (refusal_valid),
    .free_cells               (free_cells_count)
  );

endmodule
