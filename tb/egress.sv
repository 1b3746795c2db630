  // out_ready patterns: 0 always, 1 ready 3 cycles in 4, 2 ready 1 cycle in 3, 3 long stalls, 4 never
  int out_ready_mode = 0;
  bit out_valid_seen = 1'b0;
  bit out_taken_seen = 1'b0;
  logic [255:0] out_data_seen = '0;
  logic [39:0] out_side_seen = '0;
  int stall_left = 0;

  bit egress_open = 1'b0;
  int egress_key = 0;
  int egress_index = 0;
  longint egress_cells = 0;
  longint lane_started[2] = '{0, 0};
  longint last_egress_cycle = 0;
  int started_packets[MAX_VOQ];
  int delivered_since_mark[MAX_VOQ];
  int cells_since_mark[MAX_VOQ];
  int packets_since_mark[MAX_VOQ];
  int first_packet_cells[MAX_VOQ];
  longint second_start_since_mark[MAX_VOQ];
  int egress_errors = 0;
  longint packet_start_at[int];
  longint packet_end_at[int];
  logic [31:0] egress_bundle = '0;

  // longest wait of a watched queue's packet at a bundle boundary, from the
  // later of its previous cell and the write of its next bundle
  int gap_queue = -1;
  longint gap_worst = 0;
  longint gap_last_cycle = 0;
  logic [31:0] gap_last_bundle = '0;

  function automatic bit choose_out_ready();
    case (out_ready_mode)
      0: return 1'b1;
      1: return chance(75);
      2: return chance(33);
      4: return 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (chance(2))
          stall_left = 10 + random_below(60);
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void egress_error(string message);
    egress_errors++;
    if (egress_errors <= 20)
      fail(message);
  endfunction

  function automatic void egress_step();
    bit ready;

    // data holds until taken
    if (core_running() && out_valid_seen && !out_taken_seen) begin
      if (out_valid !== 1'b1)
        egress_error("out_valid fell before out_ready took the cell");
      else if (out_data !== out_data_seen || out_side !== out_side_seen)
        egress_error("out_data or out_side changed before out_ready took the cell");
    end

    ready = choose_out_ready();
    out_ready = ready;
    if (reset_acted && out_valid === 1'b1) begin
      last_egress_cycle = cycle;
      probe_look(out_data, out_side);
      if (ready)
        take_cell(out_data, out_side);
    end
    out_valid_seen = out_valid === 1'b1;
    out_taken_seen = (out_valid === 1'b1) && ready;
    out_data_seen = out_data;
    out_side_seen = out_side;
  endfunction

  function automatic void take_cell(logic [255:0] data, logic [39:0] side);
    int queue;
    int seq;
    int index;
    int key;
    int length;
    logic [39:0] side_expected;
    longint cell_key;

    egress_cells++;
    if (!cell_name(data, queue, seq, index) || !packet_length.exists(queue * KEY_QUEUE + seq)) begin
      egress_error($sformatf("out_data carries a cell that was never sent: side %h, %s", side, cell_story(data)));
      egress_open = 1'b0;
      return;
    end
    key = queue * KEY_QUEUE + seq;
    length = packet_length[key];
    cells_since_mark[queue]++;
    if (first_cell_since_mark[queue] < 0)
      first_cell_since_mark[queue] = cycle;
    last_cell_since_mark[queue] = cycle;
    side_expected = side_of(queue, length, index);
    if (side !== side_expected)
      egress_error($sformatf("%s cell %0d: out_side %h, expected %h", key_text(key), index, side, side_expected));
    if (index >= cells_of(length))
      egress_error($sformatf("%s: cell %0d beyond the packet's end", key_text(key), index));

    if (egress_open) begin
      if (key != egress_key || index != egress_index) begin
        egress_error($sformatf("%s cell %0d on out_data while %s cell %0d was due",
                               key_text(key), index, key_text(egress_key), egress_index));
        if (index != 0) begin
          egress_open = 1'b0;
          return;
        end
        egress_open = 1'b0;
      end
    end
    if (!egress_open) begin
      if (index != 0) begin
        egress_error($sformatf("%s cell %0d on out_data without its first cell", key_text(key), index));
        return;
      end
      packet_starts(key);
    end

    cell_key = longint'(key) * 512 + index;
    if (queue == gap_queue && cell_bundle.exists(cell_key)) begin
      logic [31:0] bundle = cell_bundle[cell_key];
      if (index > 0 && bundle != gap_last_bundle && bundle_written_at.exists(bundle)) begin
        longint from = bundle_written_at[bundle] > gap_last_cycle ? bundle_written_at[bundle] : gap_last_cycle;
        if (cycle - from > gap_worst)
          gap_worst = cycle - from;
      end
      gap_last_bundle = bundle;
      gap_last_cycle = cycle;
    end
    if (cell_bundle.exists(cell_key)) begin
      if (index == 0 || cell_bundle[cell_key] != egress_bundle)
        segment_starts(key, index, cell_bundle[cell_key]);
      egress_bundle = cell_bundle[cell_key];
      bundle_cell_left(cell_bundle[cell_key]);
      cell_bundle.delete(cell_key);
    end
    egress_key = key;
    egress_index = index + 1;
    egress_open = index + 1 < cells_of(length);
    if (!egress_open)
      packet_end_at[key] = cycle;
    if (!egress_open && packet_state[key] == P_COMPLETE) begin
      packet_state[key] = P_DELIVERED;
      delivered_since_mark[queue]++;
    end
  endfunction

  function automatic void packet_starts(int key);
    int queue = queue_of(key);
    int seq = seq_of(key);
    byte state = packet_state[key];

    case (state)
      P_COMPLETE: ;
      P_LOST: egress_error($sformatf("%s, lost with a reset, left after the reset", key_text(key)));
      P_DELIVERED: egress_error($sformatf("%s left twice", key_text(key)));
      P_DROPPED: egress_error($sformatf("%s left after a later packet of its queue or after it was counted dropped", key_text(key)));
      default: egress_error($sformatf("%s left before its last cell was taken at the ingress", key_text(key)));
    endcase
    if (packet_outcome[key] inside {O_LIMIT, O_BUFFER, O_REGION, O_FRAME})
      egress_error($sformatf("%s should have been dropped (outcome %0d) but left", key_text(key), packet_outcome[key]));
    if (seq <= last_delivered[queue] && state != P_DELIVERED)
      egress_error($sformatf("%s left after packet %0d of its queue", key_text(key), last_delivered[queue]));

    // packets passed over were dropped at admission
    for (int s = last_delivered[queue] + 1; s < seq; s++) begin
      int passed = queue * KEY_QUEUE + s;
      if (packet_state.exists(passed) && packet_state[passed] inside {P_STARTED, P_COMPLETE}) begin
        packet_state[passed] = P_DROPPED;
        if (packet_outcome[passed] == O_DELIVER)
          egress_error($sformatf("%s should have left but %s left first", key_text(passed), key_text(key)));
      end
    end
    if (seq > last_delivered[queue])
      last_delivered[queue] = seq;

    packets_since_mark[queue]++;
    if (packets_since_mark[queue] == 1)
      first_packet_cells[queue] = cells_of(packet_length[key]);
    if (packets_since_mark[queue] == 2)
      second_start_since_mark[queue] = cycle;
    started_packets[queue]++;
    if (cell_bundle.exists(longint'(key) * 512))
      lane_started[1]++;
    else
      lane_started[0]++;
    segment_started++;
    packet_start_at[key] = cycle;
    early_fetch_resolve(key);
    if (started_packets[queue] > grants_booked[queue])
      egress_error($sformatf("%s left without a grant (%0d packets, %0d grants since reset)",
                             key_text(key), started_packets[queue], grants_booked[queue]));
    probe_resolved(queue);
  endfunction

  function automatic void egress_release();
    egress_open = 1'b0;
    out_valid_seen = 1'b0;
    out_taken_seen = 1'b0;
    for (int q = 0; q < MAX_VOQ; q++)
      started_packets[q] = 0;
  endfunction
