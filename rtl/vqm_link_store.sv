module vqm_link_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        half_tick,

  input  logic        link_write_enq_a_valid,
  input  logic [10:0] link_write_enq_a_cell,
  input  logic [31:0] link_write_enq_a_word,
  input  logic        link_write_enq_b_valid,
  input  logic [10:0] link_write_enq_b_cell,
  input  logic [31:0] link_write_enq_b_word,
  input  logic        link_write_desc_valid,
  input  logic [10:0] link_write_desc_cell,
  input  logic [31:0] link_write_desc_word,
  output logic [7:0]  link_full_mask,
  output logic        link_full_retry,
  output logic [7:0]  link_full_retry_mask,

  input  logic        lane_link_read_valid,
  input  logic [10:0] lane_link_read_cell,
  input  logic        lane_link_read_kind,
  input  logic        lane_link_follow,
  input  logic        lane_link_cross,
  output logic        lane_link_made,
  output logic        lane_link_word_valid,
  output logic [10:0] lane_link_word_cell,
  output logic        lane_link_word_kind,
  output logic [31:0] lane_link_word,
  output logic        lane_link_word_short,
  output logic        lane_link_open,
  output logic        lane_link_drop,
  output logic        lane_bank_read_valid,
  output logic [10:0] lane_bank_read_cell,

  input  logic        evict_link_read_valid,
  input  logic [10:0] evict_link_read_cell,
  input  logic        evict_link_read_kind,
  input  logic        evict_link_follow,
  output logic        evict_link_made,
  output logic        evict_link_made_fresh,
  output logic        evict_link_word_valid,
  output logic [10:0] evict_link_word_cell,
  output logic        evict_link_word_kind,
  output logic [31:0] evict_link_word
);

  localparam int HOLD_DEPTH = 6;
  localparam logic CELL = 1'b1;

  // Each port has a read stage, whose word leaves its macro in this cycle,
  // and a delivered word, registered with the bypass applied. A follow read
  // takes its cell from the port's newest word: the stage's word straight
  // from the macro, or the delivered word while its next cell is unread.
  logic [1:0]       stage_valid;
  logic [1:0][2:0]  stage_macro;
  logic [1:0][7:0]  stage_select;
  logic [1:0][7:0]  lookup_index;
  logic [1:0]       stage_kind;
  logic [1:0]       stage_fresh;
  logic [1:0]       stage_from_raw;
  logic [1:0]       stage_stopped;
  logic [1:0]       delivered_valid;
  logic [1:0][10:0] delivered_cell;
  logic [1:0]       delivered_kind;
  logic [1:0][31:0] delivered_word;
  logic [1:0]       delivered_stale;
  logic [1:0]       open_kept;

  logic [1:0]       read_valid;
  logic [1:0][10:0] read_cell;
  logic [1:0]       read_kind;
  logic [1:0]       follow;
  logic [1:0]       crossing;

  assign read_valid = {evict_link_read_valid, lane_link_read_valid};
  assign read_cell = {evict_link_read_cell, lane_link_read_cell};
  assign read_kind = {evict_link_read_kind, lane_link_read_kind};
  assign follow = {evict_link_follow, lane_link_follow};
  assign crossing = {1'b1, lane_link_cross};

  logic [7:0][31:0] macro_word;
  logic [1:0][7:0]  stage_names;
  logic [1:0]       bypass;
  logic [1:0][31:0] bypass_word;
  logic [1:0]       stage_dropped;
  logic [1:0]       stage_live;
  logic [1:0]       open;
  logic [1:0]       open_stop;
  logic [1:0][31:0] raw_word;
  logic [1:0]       newest_stop;
  logic [1:0]       want;
  logic [1:0][10:0] want_cell;
  logic [1:0][7:0]  want_macro;
  logic [1:0]       want_kind;

  vqm_link_store_select word_select (
    .macro_word   (macro_word),
    .stage_select (stage_select),
    .stage_word   (raw_word),
    .stage_names  (stage_names)
  );

  // A follow read is made from the newest word without waiting for its
  // flags. It is dropped in the next cycle when its word was stale, which
  // the registered compare finds, or when the chase stops at that word. The
  // delivered word, with the bypass applied, is then followed instead.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      stage_dropped[p] = (stage_from_raw[p] & delivered_stale[p]) | stage_stopped[p];
      stage_live[p] = stage_valid[p] & ~stage_dropped[p];
      open[p] = (delivered_valid[p] & (~stage_valid[p] | (stage_from_raw[p] & stage_dropped[p])))
              | (open_kept[p] & ~stage_valid[p]);
      open_stop[p] = delivered_word[p][12]
                   & (~delivered_word[p][11] | (delivered_kind[p] == CELL & ~crossing[p]));
      newest_stop[p] = stage_live[p] ? raw_word[p][12] & (~raw_word[p][11] | (stage_kind[p] == CELL & ~crossing[p]))
                                     : open_stop[p];
      // a reader never asks for a fresh read and a follow read together, so
      // the fresh read does not gate the follow read's macro select
      want[p] = read_valid[p] | (follow[p] & (stage_live[p] | (open[p] & ~open_stop[p])));
      want_macro[p] = (read_valid[p] ? 8'd1 << read_cell[p][10:8] : 8'd0)
                    | (follow[p] & stage_live[p] ? stage_names[p] : 8'd0)
                    | (follow[p] & ~stage_live[p] ? 8'd1 << delivered_word[p][10:8] : 8'd0);
      if (read_valid[p]) begin
        want_cell[p] = read_cell[p];
        want_kind[p] = read_kind[p];
      end else if (stage_live[p]) begin
        want_cell[p] = raw_word[p][10:0];
        want_kind[p] = CELL;
      end else begin
        want_cell[p] = delivered_word[p][10:0];
        want_kind[p] = CELL;
      end
    end
  end

  // read ports
  logic [7:0][2:0]  queue_count;
  logic [7:0]       queue_nearly_full;
  logic [7:0]       queue_busy;
  logic [7:0]       queue_room;
  logic [7:0]       queue_shared_full;
  logic [7:0]       lane_read;
  logic [7:0]       lane_claim;
  logic [7:0]       evict_want;
  logic [1:0]       made;

  // The macro pins and the retires take the lane's claim, which leaves the
  // lane's follow request out of the read stage's term. A macro that the
  // arriving word names is claimed even when the lane does not follow, which
  // costs a retire or an engine read in that cycle and keeps the request out
  // of the macro loop.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lane_claim[m] = (read_valid[0] & read_cell[0][10:8] == 3'(m))
                    | (stage_live[0] & stage_names[0][m])
                    | (follow[0] & ~stage_live[0] & open[0] & ~open_stop[0] & delivered_word[0][10:8] == 3'(m));
    end
  end

  // The eviction engine waits while its macro's queue holds a write, so
  // that the queue retires before link_full stops the enqueue, and only the
  // lane's claim holds a retire back.
  assign lane_read = want[0] ? want_macro[0] : 8'd0;
  assign evict_want = want[1] ? want_macro[1] & ~queue_busy : 8'd0;

  // The lane's bank read register loads only with a bank read, so that it
  // stays apart from the read stage and its load.
  logic lane_bank_read_now;

  assign lane_bank_read_now = want[0] & want_kind[0] == CELL & (read_valid[0] | ~newest_stop[0]);
  assign made = {(evict_want & ~lane_claim) != 8'd0, want[0]};

  // Writes that cannot enter their macro's queue wait in the hold, oldest
  // first, and are never refused. While the hold is not empty, new
  // descriptor and port b writes join it, so every write keeps its order.
  logic [HOLD_DEPTH-1:0]       hold_valid;
  logic [HOLD_DEPTH-1:0][10:0] hold_cell;
  logic [HOLD_DEPTH-1:0][31:0] hold_word;
  logic                        held;
  logic [2:0]                  held_macro;

  assign held = hold_valid[0];
  assign held_macro = hold_cell[0][10:8];

  // The enqueue's writes are registered here and enter their queues one
  // cycle after the enqueue presents them, so the allocation that makes them
  // ends at these registers. No reader asks for such a word that early,
  // because a packet's links are read only after it is complete.
  logic        a_valid;
  logic [10:0] a_cell;
  logic [31:0] a_word;
  logic        b_valid;
  logic [10:0] b_cell;
  logic [31:0] b_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= link_write_enq_a_valid;
      b_valid <= link_write_enq_b_valid;
    end
    a_cell <= link_write_enq_a_cell;
    a_word <= link_write_enq_a_word;
    b_cell <= link_write_enq_b_cell;
    b_word <= link_write_enq_b_word;
  end

  // write sources
  logic       desc_arrive;
  logic       desc_retry;
  logic       desc_try;
  logic       desc_retry_next;
  logic [2:0] desc_macro;
  logic [2:0] a_macro;
  logic [2:0] b_macro;
  logic       a_push;
  logic       b_push;
  logic       desc_push;
  logic       hold_pop;
  logic       b_wait;
  logic       desc_wait;

  // divider phase
  logic half_first;

  always_ff @(posedge clk) begin
    half_first <= half_tick;
  end

  // The descriptor's word stays on its channel for the whole clk_half cycle.
  // It gives way to the enqueue in the first core cycle and goes first in the
  // second, where only a full queue sends it to the hold.
  assign desc_arrive = link_write_desc_valid & half_first;
  assign desc_try = (desc_arrive | desc_retry) & ~held;
  assign desc_macro = link_write_desc_cell[10:8];
  assign a_macro = a_cell[10:8];
  assign b_macro = b_cell[10:8];

  // port a always has room, since link_full stops it otherwise
  assign a_push = a_valid;
  assign b_push = b_valid & ~held & queue_room[b_macro]
                & ~(desc_retry & (b_macro == desc_macro));
  assign desc_push = desc_try & queue_room[desc_macro]
                   & ~(desc_arrive & a_push & (a_macro == desc_macro))
                   & ~(desc_arrive & b_push & (b_macro == desc_macro));
  assign hold_pop = held & queue_room[held_macro] & ~(a_push & (a_macro == held_macro));
  assign b_wait = b_valid & ~b_push;
  assign desc_wait = ((desc_arrive & held) | desc_retry) & ~desc_push;

  // Equal to desc_arrive & ~held & ~desc_push, but read from the descriptor
  // macro's own flag, so that port b's room select stays out of link_full.
  assign desc_retry_next = desc_arrive & ~held
                         & (queue_shared_full[desc_macro]
                            | (a_valid & (a_macro == desc_macro))
                            | (b_valid & ~desc_retry & (b_macro == desc_macro)));

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_retry <= 1'b0;
    end else begin
      desc_retry <= desc_retry_next;
    end
  end

  logic [7:0]  enq_index;
  logic [31:0] enq_word;
  logic [7:0]  desc_index;
  logic [31:0] desc_word;

  assign enq_index = a_valid ? a_cell[7:0] : b_cell[7:0];
  assign enq_word = a_valid ? a_word : b_word;
  assign desc_index = held ? hold_cell[0][7:0] : link_write_desc_cell[7:0];
  assign desc_word = held ? hold_word[0] : link_write_desc_word;

  always_ff @(posedge clk) begin
    logic [HOLD_DEPTH-1:0]       kept_valid;
    logic [HOLD_DEPTH-1:0][10:0] kept_cell;
    logic [HOLD_DEPTH-1:0][31:0] kept_word;
    logic                        b_placed;
    logic                        desc_placed;
    kept_valid = hold_valid;
    kept_cell = hold_cell;
    kept_word = hold_word;
    if (hold_pop) begin
      kept_valid = hold_valid >> 1;
      kept_cell = hold_cell >> 11;
      kept_word = hold_word >> 32;
    end
    b_placed = !b_wait;
    desc_placed = !desc_wait;
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      if (!kept_valid[k] && !b_placed) begin
        kept_valid[k] = 1'b1;
        kept_cell[k] = b_cell;
        kept_word[k] = b_word;
        b_placed = 1'b1;
      end else if (!kept_valid[k] && !desc_placed) begin
        kept_valid[k] = 1'b1;
        kept_cell[k] = link_write_desc_cell;
        kept_word[k] = link_write_desc_word;
        desc_placed = 1'b1;
      end
    end
    if (reset) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= kept_valid;
    end
    hold_cell <= kept_cell;
    hold_word <= kept_word;
  end

  // Port a waits while its own macro's queue is nearly full, while anything
  // is held, and when a descriptor retry is due to write its macro in the
  // next cycle, where the registered port a write lands. The enqueue picks
  // the bits of its previous cell's bank with its own registers, and the
  // retry, which comes last, enters at its final gate. A held write stops
  // port a for every macro, so that the enqueue stops completing packets and
  // the hold takes at most the descriptor writes already on their way.
  assign link_full_mask = queue_nearly_full | {8{held}};
  assign link_full_retry = desc_retry_next;
  assign link_full_retry_mask = 8'd1 << desc_macro;

  // queues and macros
  logic [7:0]       lane_hit;
  logic [7:0][31:0] lane_hit_word;
  logic [7:0]       evict_hit;
  logic [7:0][31:0] evict_hit_word;

  for (genvar m = 0; m < 8; m++) begin : macros
    logic             enq_here;
    logic             desc_here;
    logic             retire;
    logic [7:0]       head_index;
    logic [31:0]      head_word;
    logic [7:0]       address;
    logic [1:0]       hit;
    logic [1:0][31:0] hit_word;

    assign enq_here = (a_push & (a_macro == 3'(m))) | (b_push & (b_macro == 3'(m)));
    assign desc_here = (desc_push & (desc_macro == 3'(m))) | (hold_pop & (held_macro == 3'(m)));
    assign retire = ~lane_claim[m] & queue_busy[m];
    assign queue_busy[m] = queue_count[m] != 3'd0;
    assign queue_room[m] = ~queue_shared_full[m];

    vqm_link_store_queue queue (
      .clk          (clk),
      .reset        (reset),
      .push         (enq_here | desc_here),
      .push_index   (enq_here ? enq_index : desc_index),
      .push_word    (enq_here ? enq_word : desc_word),
      .retire       (retire),
      .count        (queue_count[m]),
      .nearly_full  (queue_nearly_full[m]),
      .shared_full  (queue_shared_full[m]),
      .head_index   (head_index),
      .head_word    (head_word),
      .lookup_index (lookup_index),
      .lookup_hit   (hit),
      .lookup_word  (hit_word)
    );

    assign lane_hit[m] = hit[0];
    assign lane_hit_word[m] = hit_word[0];
    assign evict_hit[m] = hit[1];
    assign evict_hit_word[m] = hit_word[1];

    // The eviction engine reads only a macro whose queue is empty, so the
    // queue's own state picks between its head and the engine's address.
    always_comb begin
      if (lane_claim[m]) begin
        address = want_cell[0][7:0];
      end else if (queue_busy[m]) begin
        address = head_index;
      end else begin
        address = want_cell[1][7:0];
      end
    end

    vqm_sram_256x32 link_macro (
      .clk   (clk),
      .ce    (lane_claim[m] | evict_want[m] | queue_busy[m]),
      .we    (retire),
      .addr  (address),
      .wdata (head_word),
      .rdata (macro_word[m])
    );

    always_ff @(posedge clk) begin
      if (!reset) begin
        shared_past_room: assert (!(desc_here || (b_push && b_macro == 3'(m))) || queue_count[m] <= 3'd3);
      end
    end
  end

  // read stages
  // queued words are compared in the cycle after the read, so a write queued
  // in the read cycle is seen as well
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 2'd0;
      lane_bank_read_valid <= 1'b0;
    end else begin
      stage_valid <= made;
      lane_bank_read_valid <= lane_bank_read_now;
    end
    for (int p = 0; p < 2; p++) begin
      stage_macro[p] <= want_cell[p][10:8];
      stage_select[p] <= want_macro[p];
      lookup_index[p] <= want_cell[p][7:0];
      stage_kind[p] <= want_kind[p];
      stage_fresh[p] <= read_valid[p];
      stage_from_raw[p] <= ~read_valid[p] & stage_live[p];
      stage_stopped[p] <= ~read_valid[p] & newest_stop[p];
    end
    if (lane_bank_read_now) begin
      lane_bank_read_cell <= want_cell[0];
    end
  end

  // The lane's bank read goes with its read of a packet cell, except a
  // follow read at which the chase stops. The one made with a follow read
  // of a stale word is taken back by the lane.
  assign lane_link_made = stage_valid[0] & ~stage_fresh[0];
  assign lane_link_open = open[0];
  assign lane_link_drop = stage_valid[0] & stage_from_raw[0] & delivered_stale[0] & ~stage_stopped[0];
  assign evict_link_made = stage_valid[1];
  assign evict_link_made_fresh = stage_valid[1] & stage_fresh[1];

  // held writes are younger than anything queued
  logic [1:0]       held_hit;
  logic [1:0][31:0] held_word;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [10:0] stage_cell;
      stage_cell = {stage_macro[p], lookup_index[p]};
      held_hit[p] = 1'b0;
      held_word[p] = hold_word[0];
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        if (hold_valid[k] && hold_cell[k] == stage_cell) begin
          held_hit[p] = 1'b1;
          held_word[p] = hold_word[k];
        end
      end
    end
  end

  assign bypass[0] = held_hit[0] | lane_hit[stage_macro[0]];
  assign bypass[1] = held_hit[1] | evict_hit[stage_macro[1]];
  assign bypass_word[0] = held_hit[0] ? held_word[0] : lane_hit_word[stage_macro[0]];
  assign bypass_word[1] = held_hit[1] ? held_word[1] : evict_hit_word[stage_macro[1]];

  // delivered words
  // The lane also gets the length compare of a first cell's word, which it
  // needs early in the cycle the word is delivered.
  logic [31:0] lane_word_next;

  assign lane_word_next = bypass[0] ? bypass_word[0] : raw_word[0];

  always_ff @(posedge clk) begin
    if (stage_live[0]) begin
      lane_link_word_short <= lane_word_next[31:18] <= 14'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delivered_valid <= 2'd0;
      open_kept <= 2'd0;
    end else begin
      delivered_valid <= stage_live;
      open_kept <= open & ~stage_live;
    end
    for (int p = 0; p < 2; p++) begin
      delivered_stale[p] <= bypass[p];
      if (stage_live[p]) begin
        delivered_cell[p] <= {stage_macro[p], lookup_index[p]};
        delivered_kind[p] <= stage_kind[p];
        delivered_word[p] <= bypass[p] ? bypass_word[p] : raw_word[p];
      end
    end
  end

  assign lane_link_word_valid = delivered_valid[0];
  assign lane_link_word_cell = delivered_cell[0];
  assign lane_link_word_kind = delivered_kind[0];
  assign lane_link_word = delivered_word[0];
  assign evict_link_word_valid = delivered_valid[1];
  assign evict_link_word_cell = delivered_cell[1];
  assign evict_link_word_kind = delivered_kind[1];
  assign evict_link_word = delivered_word[1];

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      port_a_past_full: assert (!link_write_enq_a_valid || queue_count[link_write_enq_a_cell[10:8]] <= 3'd4);
      port_a_without_room: assert (!a_valid || queue_count[a_macro] <= 3'd5);
      ports_together: assert (!(a_valid && b_valid));
      port_a_while_held: assert (!(link_write_enq_a_valid && held));
      port_a_meets_retry: assert (!(link_write_enq_a_valid && desc_retry_next && link_write_enq_a_cell[10:8] == desc_macro));
      retry_next_wrong: assert (desc_retry_next == (desc_arrive && !held && !desc_push));
      hold_overflow: assert (!(hold_valid[HOLD_DEPTH - 1] && !hold_pop && (b_wait || desc_wait)));
      fresh_with_follow: assert (!(read_valid[0] && follow[0]) && !(read_valid[1] && follow[1]));
      hold_overflow_two: assert (!(hold_valid[HOLD_DEPTH - 2] && !hold_pop && b_wait && desc_wait));
      read_without_claim: assert ((lane_read & ~lane_claim) == 8'd0);
    end
  end

endmodule
