  typedef struct {
    int queue;
    int length;
    int gap;
    int key;
    int flaw;
    int parity;
    int bank;
  } packet_t;

  // start_bank of the current cycle is (cycle + bank_phase_offset) % 8. The
  // enqueue's start_bank is 0 in the cycle the ports open and rotates each
  // cycle, which is not in the specification, so a probe checks it where the
  // probes are built.
  int bank_phase_offset = -1;

  // sideband flaws: 1 no first mark on cell 0, 2 a first mark on cell 1, 3 no
  // last mark, 4 a wrong byte count on the last cell, 5 a last mark on cell 0,
  // 6 a wrong byte count on cell 0, 7 and 8 first marks on cells 3 to 5 and 3
  // to 6. Random traffic draws only the first six.
  localparam int FLAWS = 6;

  // cycles from the first cell's showing on in_valid to its allocation
  localparam int BANK_PHASE_LEAD = 2;

  packet_t ingress_queue[$];
  packet_t ingress_packet;
  bit ingress_active = 1'b0;
  bit ingress_waiting = 1'b0;
  bit ingress_resume = 1'b1;
  int ingress_cell = 0;
  int ingress_cells = 0;
  int ingress_gap = 0;
  longint ingress_accepted = 0;
  longint ingress_last_first_cycle = 0;
  bit ingress_hold = 1'b0;
  bit ingress_framed = 1'b0;
  longint ingress_stalls = 0;

  function automatic bit flawed(int flaw, int cells, int index);
    case (flaw)
      1, 5, 6: return index == 0;
      2: return index == 1;
      3, 4: return index == cells - 1;
      7: return index >= 3 && index <= 5;
      8: return index >= 3 && index <= 6;
      default: return 1'b0;
    endcase
  endfunction

  // cells that FRAME_ERRORS counts for a packet
  function automatic int frame_errors_of(int queue, int length, int flaw);
    bit bad = length < 64 || length > 9216 || !queue_valid(queue);
    int count = bad ? 1 : 0;
    for (int i = 0; i < cells_of(length); i++)
      if (flawed(flaw, cells_of(length), i) && !(bad && i == 0))
        count++;
    return count;
  endfunction

  // a packet to send, with idle cycles before it and its expected outcome
  // parity 0 or 1 shows the first cell only in a cycle with a div_phase of that parity
  // bank >= 0 shows the first cell only in a cycle whose allocation starts at that bank
  function automatic int send_packet(int queue, int length, int gap = 0, byte outcome = O_ANY, int flaw = 0,
                                     int parity = -1, int bank = -1);
    packet_t packet;
    if (flaw inside {2, 5, 6} && cells_of(length) < 2)
      flaw = 3;
    packet.queue = queue;
    packet.length = length;
    packet.gap = gap;
    packet.flaw = flaw;
    packet.parity = parity;
    packet.bank = bank;
    packet.key = queue * KEY_QUEUE + next_seq[queue];
    next_seq[queue]++;
    packet_length[packet.key] = length;
    packet_state[packet.key] = P_QUEUED;
    packet_bad[packet.key] = length < 64 || length > 9216 || !queue_valid(queue);
    packet_flaw[packet.key] = frame_errors_of(queue, length, flaw);
    packet_outcome[packet.key] = packet_bad[packet.key] ? O_FRAME : outcome;
    ingress_queue.push_back(packet);
    return packet.key;
  endfunction

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !ingress_active && !ingress_waiting;
  endfunction

  function automatic void ingress_step();
    logic [39:0] side;
    int key;

    bank_phase_offset = ports_open ? int'((8 - open_cycle % 8) % 8) : -1;
    if (!ingress_active && !ingress_waiting && ingress_queue.size() > 0) begin
      ingress_packet = ingress_queue.pop_front();
      ingress_gap = ingress_packet.gap;
      ingress_waiting = 1'b1;
    end
    if (ingress_waiting) begin
      if (ingress_gap > 0) begin
        ingress_gap--;
      end else if ((ingress_packet.parity < 0 || int'(phase_now[0]) == ingress_packet.parity) &&
                   (ingress_packet.bank < 0 || bank_phase_offset < 0 ||
                    (cycle + bank_phase_offset + BANK_PHASE_LEAD) % 8 == ingress_packet.bank)) begin
        ingress_waiting = 1'b0;
        ingress_active = 1'b1;
        ingress_cell = 0;
        ingress_cells = cells_of(ingress_packet.length);
      end
    end

    if (!ingress_active || ingress_hold) begin
      in_valid = 1'b0;
      in_data = {8{random32()}};
      in_side = {random32(), 8'(random32())};
      return;
    end

    key = ingress_packet.key;
    side = side_of(ingress_packet.queue, ingress_packet.length, ingress_cell);
    if (flawed(ingress_packet.flaw, ingress_cells, ingress_cell))
      case (ingress_packet.flaw)
        1: side[7] = 1'b0;
        2, 7, 8: side[7] = 1'b1;
        3: side[8] = 1'b0;
        5: side[8] = 1'b1;
        default: side[13:9] = side[13:9] ^ 5'd1;
      endcase
    side[39:28] = 12'(random32());
    in_valid = 1'b1;
    in_data = cell_data(ingress_packet.queue, seq_of(key), ingress_cell);
    in_side = side;

    // in_ready of this cycle decides the transfer at the coming edge
    if (in_ready !== 1'b1 && core_running())
      ingress_stalls++;
    if (reset_acted && in_ready === 1'b1) begin
      ingress_accepted++;
      // the enqueue discards cells after a reset until the first first mark,
      // and counts none of them in FRAME_ERRORS
      if (ingress_cell == 0 && !ingress_framed && side[7] !== 1'b1) begin
        packet_state[key] = P_LOST;
        packet_flaw[key] = 0;
      end
      if (side[7] === 1'b1)
        ingress_framed = 1'b1;
      if (ingress_cell == 0) begin
        if (packet_state[key] == P_QUEUED)
          packet_state[key] = P_STARTED;
        ingress_last_first_cycle = cycle + 1;
        segment_add(key);
      end
      if (ingress_cell == ingress_cells - 1) begin
        if (packet_state[key] == P_STARTED)
          packet_state[key] = P_COMPLETE;
        ingress_active = 1'b0;
      end
      ingress_cell++;
    end
  endfunction

  // a packet cut by the reset is resumed mid-packet or given up
  function automatic void ingress_release();
    ingress_framed = 1'b0;
    if (ingress_active && ingress_cell > 0 && !ingress_resume)
      ingress_active = 1'b0;
  endfunction
