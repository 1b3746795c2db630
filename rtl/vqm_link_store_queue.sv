module vqm_link_store_queue (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [7:0]       push_index,
  input  logic [31:0]      push_word,
  input  logic             retire,
  output logic [2:0]       count,
  output logic             nearly_full,
  output logic             shared_full,
  output logic [7:0]       head_index,
  output logic [31:0]      head_word,
  input  logic [1:0][7:0]  lookup_index,
  output logic [1:0]       lookup_hit,
  output logic [1:0][31:0] lookup_word
);

  // Six entries, of which port a alone may take the last two, so that a
  // burst of descriptor and port b writes to one macro does not stop the
  // enqueue. Those writes find room below four entries and go to the hold
  // otherwise.
  localparam int DEPTH = 6;

  logic [DEPTH-1:0][7:0]  entry_index;
  logic [DEPTH-1:0][31:0] entry_word;
  logic [2:0]             head;
  logic [2:0]             filled;
  logic                   retired;
  logic [2:0]             first;
  logic [2:0]             tail;
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       queued;

  function automatic logic [2:0] after(input logic [2:0] slot);
    after = (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // The retire comes late in the cycle, with the lane's read, so it ends at
  // a register and the pointers take it one cycle later. head, filled and
  // occupied still count the entry retired in the previous cycle. The tail
  // moves with pushes alone and is a register of its own.
  assign first = retired ? after(head) : head;
  assign count = filled - 3'(retired);
  assign queued = occupied & ~(retired ? DEPTH'(1) << head : '0);
  assign head_index = entry_index[first];
  assign head_word = entry_word[first];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      filled <= 3'd0;
      occupied <= '0;
      retired <= 1'b0;
    end else begin
      head <= first;
      tail <= push ? after(tail) : tail;
      filled <= filled + 3'(push) - 3'(retired);
      occupied <= queued | (push ? DEPTH'(1) << tail : '0);
      retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_index[tail] <= push_index;
      entry_word[tail] <= push_word;
    end
  end

  // Five or more entries, registered from the count that the retire
  // selects, because link_full reaches the enqueue's allocation in the
  // same cycle.
  logic [2:0] count_pushed;

  assign count_pushed = count + 3'(push);

  always_ff @(posedge clk) begin
    if (reset) begin
      nearly_full <= 1'b0;
    end else if (retire) begin
      nearly_full <= count_pushed >= 3'd6;
    end else begin
      nearly_full <= count_pushed >= 3'd5;
    end
  end

  // Four or more entries, registered in the same way, because a descriptor
  // write that finds no room is retried and its retry also stops port a
  // through link_full.
  always_ff @(posedge clk) begin
    if (reset) begin
      shared_full <= 1'b0;
    end else if (retire) begin
      shared_full <= count_pushed >= 3'd5;
    end else begin
      shared_full <= count_pushed >= 3'd4;
    end
  end

  // An entry is live while no younger entry has its index, and it is looked
  // up only while it is queued. A push takes the mark from an older entry of
  // the same index, so a lookup needs no age order, and the retire needs no
  // mark of its own.
  logic [DEPTH-1:0] live;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && tail == 3'(slot)) begin
          live[slot] <= 1'b1;
        end else if (push && entry_index[slot] == push_index) begin
          live[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : lookups
    logic [DEPTH-1:0] slot_hit;

    always_comb begin
      lookup_word[p] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        slot_hit[slot] = live[slot] && queued[slot] && entry_index[slot] == lookup_index[p];
        lookup_word[p] |= slot_hit[slot] ? entry_word[slot] : '0;
      end
    end

    assign lookup_hit[p] = slot_hit != '0;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      retire_from_empty: assert (!retire || count != 3'd0);
      nearly_full_wrong: assert (nearly_full == (count >= 3'd5));
      full_wrong: assert (shared_full == (count >= 3'd4));
      queue_overflow: assert (!push || retire || count != 3'(DEPTH));
      occupied_wrong: assert ($countones(queued) == 32'(count));
      live_hits_twice: assert ($onehot0(lookups[0].slot_hit) && $onehot0(lookups[1].slot_hit));
    end
  end

endmodule
