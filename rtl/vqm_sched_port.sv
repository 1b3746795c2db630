module vqm_sched_port #(
  parameter int NUM_VOQ = 64
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               ports_open,

  output logic               sch_req_valid,
  output logic [63:0]        sch_req,
  input  logic               sch_gnt_valid,
  // only the queue and the lane of a grant are defined
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        sch_gnt,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               grant_in_valid,
  output logic               grant_in_lane,
  output logic [6:0]         grant_in_queue,
  input  logic               grant_accept_valid,
  input  logic               grant_accept_accepted,

  output logic               onchip_grant_valid,
  output logic [6:0]         onchip_grant_queue,
  output logic               onchip_grant_follow,
  output logic               onchip_grant_next_valid,
  output logic [6:0]         onchip_grant_next_queue,
  output logic               onchip_grant_next_follow,
  input  logic               onchip_pop_valid,

  output logic               dram_grant_valid,
  output logic [6:0]         dram_grant_queue,
  output logic               dram_grant_next_valid,
  output logic [6:0]         dram_grant_next_queue,
  input  logic               dram_pop_valid,
  output logic [7:0]         dram_fifo_used,
  output logic [7:0][6:0]    dram_fifo_queue,
  output logic               dram_check_valid,
  output logic [6:0]         dram_check_queue,
  output logic               record_valid,
  output logic [6:0]         record_queue,

  input  logic [NUM_VOQ-1:0] status_mark_mask,
  output logic [6:0]         status_query_queue,
  input  logic               status_query_evicted,
  input  logic [10:0]        status_query_onchip,
  input  logic [5:0]         status_query_dram,

  output logic               refusal_valid,
  output logic               refusal_dram,
  output logic [6:0]         refusal_queue,
  output logic               grant_error_valid
);

  localparam int DEPTH = 8;
  localparam int GROUPS = 16;

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        index = 3'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (bits[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  // grant input register
  logic       grant_valid;
  logic       grant_lane;
  logic [6:0] grant_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= sch_gnt_valid && ports_open;
    end
    grant_lane <= sch_gnt[7];
    grant_queue <= sch_gnt[6:0];
  end

  // validation against the descriptor
  logic onchip_full;
  logic dram_full;
  logic grant_overflow;
  logic accepted;
  logic refused;

  assign grant_overflow = grant_valid && (grant_lane ? dram_full : onchip_full);
  assign grant_in_valid = grant_valid && !grant_overflow;
  assign grant_in_lane = grant_lane;
  assign grant_in_queue = grant_queue;
  assign accepted = grant_accept_valid && grant_accept_accepted;
  assign refused = grant_accept_valid && !grant_accept_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      refusal_valid <= 1'b0;
      grant_error_valid <= 1'b0;
    end else begin
      refusal_valid <= refused;
      grant_error_valid <= grant_overflow;
    end
    refusal_dram <= grant_lane;
    refusal_queue <= grant_queue;
  end

  // on-chip grant fifo, entry 0 at the head
  logic [DEPTH-1:0]      onchip_used;
  logic [DEPTH-1:0][7:0] onchip_entry;
  logic [DEPTH-1:0]      onchip_kept;
  logic [DEPTH-1:0][7:0] onchip_kept_entry;
  logic [DEPTH-1:0]      onchip_place;
  logic [6:0]            onchip_newest;
  logic                  onchip_pop;
  logic                  onchip_push;
  logic                  onchip_push_follow;

  assign onchip_full = onchip_used[DEPTH - 1];
  assign onchip_pop = onchip_pop_valid && onchip_used[0];
  assign onchip_push = accepted && !grant_lane;
  assign onchip_kept = onchip_pop ? onchip_used >> 1 : onchip_used;
  assign onchip_kept_entry = onchip_pop ? onchip_entry >> 8 : onchip_entry;
  assign onchip_place = onchip_kept ^ {onchip_kept[DEPTH-2:0], 1'b1};

  // a grant queued behind one of its own queue is reached while the lane still owns that head
  assign onchip_push_follow = onchip_kept[0] && onchip_newest == grant_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      onchip_used <= '0;
    end else begin
      onchip_used <= onchip_kept | (onchip_push ? onchip_place : '0);
    end
    for (int k = 0; k < DEPTH; k++) begin
      onchip_entry[k] <= onchip_push && onchip_place[k] ? {onchip_push_follow, grant_queue} : onchip_kept_entry[k];
    end
    if (onchip_push) begin
      onchip_newest <= grant_queue;
    end
  end

  assign onchip_grant_valid = onchip_used[0];
  assign onchip_grant_queue = onchip_entry[0][6:0];
  assign onchip_grant_follow = onchip_entry[0][7];
  assign onchip_grant_next_valid = onchip_used[1];
  assign onchip_grant_next_queue = onchip_entry[1][6:0];
  assign onchip_grant_next_follow = onchip_entry[1][7];

  // DRAM grant fifo
  logic [DEPTH-1:0]      dram_used;
  logic [DEPTH-1:0][6:0] dram_entry;
  logic [DEPTH-1:0]      dram_kept;
  logic [DEPTH-1:0][6:0] dram_kept_entry;
  logic [DEPTH-1:0]      dram_place;
  logic                  dram_pop;
  logic                  dram_push;

  assign dram_full = dram_used[DEPTH - 1];
  assign dram_pop = dram_pop_valid && dram_used[0];
  assign dram_push = accepted && grant_lane;
  assign dram_kept = dram_pop ? dram_used >> 1 : dram_used;
  assign dram_kept_entry = dram_pop ? dram_entry >> 7 : dram_entry;
  assign dram_place = dram_kept ^ {dram_kept[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      dram_used <= '0;
    end else begin
      dram_used <= dram_kept | (dram_push ? dram_place : '0);
    end
    for (int k = 0; k < DEPTH; k++) begin
      dram_entry[k] <= dram_push && dram_place[k] ? grant_queue : dram_kept_entry[k];
    end
  end

  assign dram_grant_valid = dram_used[0];
  assign dram_grant_queue = dram_entry[0];
  assign dram_grant_next_valid = dram_used[1];
  assign dram_grant_next_queue = dram_entry[1];

  // every DRAM grant accepted or being checked, for the read engine's release rule
  assign dram_fifo_used = dram_used;
  assign dram_fifo_queue = dram_entry;
  assign dram_check_valid = grant_valid && grant_lane;
  assign dram_check_queue = grant_queue;

  // credits to return, eight of each after reset
  logic       record_send;
  logic [3:0] onchip_credits;
  logic [3:0] dram_credits;
  logic [1:0] onchip_returned;
  logic [1:0] dram_returned;

  assign onchip_returned = 2'(onchip_pop) + 2'(refused && !grant_lane);
  assign dram_returned = 2'(dram_pop) + 2'(refused && grant_lane);

  always_ff @(posedge clk) begin
    if (reset) begin
      onchip_credits <= 4'd8;
      dram_credits <= 4'd8;
    end else begin
      onchip_credits <= (record_send ? 4'd0 : onchip_credits) + 4'(onchip_returned);
      dram_credits <= (record_send ? 4'd0 : dram_credits) + 4'(dram_returned);
    end
  end

  // marked queues, all of them after reset
  logic [NUM_VOQ-1:0] dirty;
  logic [NUM_VOQ-1:0] refused_mark;
  logic [127:0]       dirty_wide;
  logic [127:0]       refused_wide;
  logic [GROUPS-1:0]  group_any;
  logic [6:0]         last_pick;
  logic               pick_valid;
  logic [7:0]         members_after;
  logic [GROUPS-1:0]  groups_after;
  logic [3:0]         next_group;
  logic               pick_found;
  logic [6:0]         pick_next;

  assign dirty_wide = 128'(dirty);
  assign refused_wide = 128'(refused_mark);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |dirty_wide[g * 8 +: 8];
    end
  end

  // round robin in two levels: the rest of the last group, then the next marked group
  assign members_after = dirty_wide[last_pick[6:3] * 8 +: 8] & (8'hFE << last_pick[2:0]);
  assign groups_after = group_any & (16'hFFFE << last_pick[6:3]);
  assign next_group = |groups_after ? lowest_of_16(groups_after) : lowest_of_16(group_any);
  assign pick_found = |group_any;
  assign pick_next = |members_after ? {last_pick[6:3], lowest_of_8(members_after)}
    : {next_group, lowest_of_8(dirty_wide[next_group * 8 +: 8])};

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      last_pick <= 7'(NUM_VOQ - 1);
    end else begin
      pick_valid <= pick_found;
      if (pick_found) begin
        last_pick <= pick_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_VOQ; i++) begin
      if (reset) begin
        dirty[i] <= 1'b1;
        refused_mark[i] <= 1'b0;
      end else begin
        // the descriptor marks the queue of every checked grant, refused ones included
        dirty[i] <= (dirty[i] && !(pick_found && pick_next == 7'(i)))
          || status_mark_mask[i];
        if (refused && grant_queue == 7'(i)) begin
          refused_mark[i] <= 1'b1;
        end else if (pick_valid && last_pick == 7'(i)) begin
          refused_mark[i] <= 1'b0;
        end
      end
    end
  end

  // status record, where credits wait a cycle for a queue record to ride on
  logic req_valid;

  assign status_query_queue = last_pick;
  assign record_valid = pick_valid;
  assign record_queue = last_pick;
  assign record_send = pick_valid || ((onchip_credits != 4'd0 || dram_credits != 4'd0) && !pick_found);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= record_send;
    end
    if (pick_valid) begin
      sch_req <= {29'd0, 1'b1, refused_wide[last_pick], dram_credits, onchip_credits,
                  status_query_dram, status_query_onchip, status_query_evicted, last_pick};
    end else begin
      sch_req <= {31'd0, dram_credits, onchip_credits, 25'd0};
    end
  end

  assign sch_req_valid = req_valid && ports_open;

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(onchip_pop_valid && !onchip_used[0]));
      assert (!(dram_pop_valid && !dram_used[0]));
      assert (onchip_credits <= 4'd8 && dram_credits <= 4'd8);
    end
  end

endmodule
