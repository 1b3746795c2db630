  // packet states
  localparam byte P_QUEUED = 0;
  localparam byte P_STARTED = 1;
  localparam byte P_COMPLETE = 2;
  localparam byte P_DELIVERED = 3;
  localparam byte P_LOST = 4;
  localparam byte P_DROPPED = 5;

  // expected outcomes, as written by the reference model
  localparam byte O_ANY = 0;
  localparam byte O_DELIVER = 1;
  localparam byte O_LIMIT = 2;
  localparam byte O_BUFFER = 3;
  localparam byte O_REGION = 4;
  localparam byte O_FRAME = 5;

  localparam int KEY_QUEUE = 1 << 20;

  // register addresses
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_CONTROL = 16'h0004;
  localparam logic [15:0] R_CONFIG = 16'h0008;
  localparam logic [15:0] R_EVICT_PKTS = 16'h0010;
  localparam logic [15:0] R_EVICT_BYTES = 16'h0014;
  localparam logic [15:0] R_EVICT_AGE = 16'h0018;
  localparam logic [15:0] R_EVICT_RATE = 16'h001C;
  localparam logic [15:0] R_EVICT_BURST = 16'h0020;
  localparam logic [15:0] R_RELEASE_TIME = 16'h0024;
  localparam logic [15:0] R_DRAM_BASE = 16'h0028;
  localparam logic [15:0] R_DROP_LIMIT = 16'h0040;
  localparam logic [15:0] R_DROP_BUFFER = 16'h0044;
  localparam logic [15:0] R_DROP_REGION = 16'h0048;
  localparam logic [15:0] R_FRAME_ERRORS = 16'h004C;
  localparam logic [15:0] R_GRANT_ERRORS = 16'h0050;
  localparam logic [15:0] R_REFUSALS = 16'h0054;
  localparam logic [15:0] R_FREE_CELLS = 16'h0060;
  localparam logic [15:0] R_VOQ_LIMIT = 16'h1000;
  localparam logic [15:0] R_VOQ_STATUS = 16'h2000;

  logic [31:0] rng_state = 32'h1;
  logic [31:0] salt = 32'h0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (close_worst > 0)
      $display("ports closed at most %0d cycles after rst_n fell", close_worst);
    if (release_count > 0)
      $display("ports opened %0d times after rst_n, %0d of them on the fifth clk_quarter edge",
               release_count, release_late);
    $display("%0d cells in, %0d cells out, %0d beats written and %0d read, %0d register accesses",
             ingress_accepted, egress_cells, wr_beats_total, rd_beats_total, ring_accesses);
    if (continue_worst > 0)
      $display("next bundles of leaving packets were fetched at most %0d cycles after their segment started", continue_worst);
    if (short_reads_long > 0)
      $display("%0d short bundles were read as 32 beats", short_reads_long);
    $display("run %s ended at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // xorshift, so that a seed gives the same run on every simulator
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // the enqueue's own count, also for lengths out of range
  function automatic int cells_of(int length);
    return length <= 32 ? 1 : (length + 31) / 32;
  endfunction

  function automatic int free_at_reset();
    return 2048 - num_voq;
  endfunction

  function automatic bit queue_valid(int queue);
    return queue >= 0 && queue < num_voq;
  endfunction

  function automatic int queue_of(int key);
    return key / KEY_QUEUE;
  endfunction

  function automatic int seq_of(int key);
    return key % KEY_QUEUE;
  endfunction

  // a cell carries its queue, packet and index, and its other bits follow
  // from them, so any cell seen at a port can be traced
  function automatic logic [255:0] cell_data(int queue, int seq, int index);
    logic [255:0] data;
    logic [31:0] base;
    logic [6:0] q7 = queue[6:0];
    logic [8:0] i9 = index[8:0];
    logic [19:0] s20 = seq[19:0];
    base = salt ^ (queue * 32'h9E37_79B1) ^ (seq * 32'h85EB_CA77) ^ (index * 32'hC2B2_AE3D);
    data[31:0] = {1'b1, q7, 3'b101, i9, salt[11:0]};
    data[63:32] = {salt[23:12], s20};
    for (int k = 2; k < 8; k++)
      data[32 * k +: 32] = mix32(base + k * 32'h27D4_EB2F);
    return data;
  endfunction

  function automatic bit cell_name(logic [255:0] data, output int queue, output int seq, output int index);
    queue = int'(data[30:24]);
    index = int'(data[20:12]);
    seq = int'(data[51:32]);
    return data === cell_data(queue, seq, index);
  endfunction

  // what an unknown cell looks like: the cell it names and the words that differ
  function automatic string cell_story(logic [255:0] data);
    int queue = int'(data[30:24]);
    int index = int'(data[20:12]);
    int seq = int'(data[51:32]);
    logic [255:0] named = cell_data(queue, seq, index);
    string words = "";
    string sent = "never sent";
    if (packet_length.exists(queue * KEY_QUEUE + seq))
      sent = "sent";
    for (int k = 0; k < 8; k++)
      if (data[32 * k +: 32] !== named[32 * k +: 32])
        words = {words, $sformatf(" %0d", k)};
    if (words == "")
      words = " none";
    return $sformatf("it names queue %0d packet %0d cell %0d (%s), words%s differ from that cell",
                     queue, seq, index, sent, words);
  endfunction

  function automatic logic [39:0] side_of(int queue, int length, int index);
    int n = cells_of(length);
    logic [39:0] side = '0;
    logic [13:0] length14 = length[13:0];
    int last_bytes = length - 32 * (n - 1);
    side[6:0] = queue[6:0];
    side[7] = index == 0;
    side[8] = index == n - 1;
    side[13:9] = (index == n - 1) ? 5'(last_bytes - 1) : 5'd31;
    side[27:14] = (index == 0) ? length14 : 14'd0;
    return side;
  endfunction

  // packet table, keyed by queue * KEY_QUEUE + sequence number
  int packet_length[int];
  byte packet_state[int];
  byte packet_outcome[int];
  bit packet_bad[int];
  int packet_flaw[int];
  int next_seq[MAX_VOQ];
  int last_delivered[MAX_VOQ];

  function automatic string key_text(int key);
    return $sformatf("queue %0d packet %0d", queue_of(key), seq_of(key));
  endfunction

  // clear every array here, since a gate-level run may fill the bench's
  // own variables with ones
  function automatic void clear_state();
    for (int q = 0; q < MAX_VOQ; q++) begin
      next_seq[q] = 0;
      last_delivered[q] = -1;
      refetches_since_mark[q] = 0;
      read_command_at[q] = -1;
      read_command_index[q] = -1;
      read_command_tag[q] = -1;
      last_read_cycle[q] = -1;
      touched[q] = 1'b0;
      started_packets[q] = 0;
      delivered_since_mark[q] = 0;
      cells_since_mark[q] = 0;
      packets_since_mark[q] = 0;
      first_packet_cells[q] = 0;
      second_start_since_mark[q] = 0;
      first_cell_since_mark[q] = -1;
      last_cell_since_mark[q] = -1;
      write_index_next[q] = -1;
      continue_since[q] = -1;
      staged_list[q].delete();
      emptied_at[q] = -WAIT_MARGIN;
      stream_key[q] = 0;
      stream_next[q] = 0;
      stream_open[q] = 1'b0;
      stream_last_seq[q] = -1;
      bundles_since_mark[q] = 0;
      strict_bundles[q] = 1'b0;
      record_evicted[q] = 1'b0;
      record_onchip[q] = 0;
      record_dram[q] = 0;
      sent_onchip[q] = 0;
      sent_dram[q] = 0;
      hold_onchip[q] = 1'b0;
      hold_dram[q] = 1'b0;
      grants_booked[q] = 0;
      limit_written[q] = 1'b0;
      record_edge_of[q] = -100;
      mark_due[q] = -1;
      for (int l = 0; l < 2; l++) begin
        recent_grant_edge[q][l][0] = -100;
        recent_grant_edge[q][l][1] = -100;
      end
    end
    for (int i = 0; i < 7; i++)
      counter_base[i] = '0;
  endfunction
