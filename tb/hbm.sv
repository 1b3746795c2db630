  typedef struct {
    logic [31:0] address;
    int beats;
    int tag;
    longint step;
  } command_t;

  typedef struct {
    int queue;
    logic [511:0] header;
  } expected_bundle_t;

  // 0 always ready, 1 ready 3 steps in 4, 2 ready 2 steps in 5, 3 long stalls
  int cmd_ready_mode = 0;
  int wr_ready_mode = 0;
  int hbm_stall_left[2] = '{0, 0};

  logic [31:0] dram_base = '0;
  logic [511:0] dram[logic [31:0]];
  int bundle_beats[logic [31:0]];
  int bundle_pending[logic [31:0]];
  logic [31:0] cell_bundle[longint];

  command_t write_commands[$];
  int write_beat = 0;
  bit wr_ready_seen = 1'b0;
  command_t read_commands[$];
  logic [511:0] read_data[4][32];
  bit tag_busy[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit read_active = 1'b0;
  command_t read_current;
  int read_beat = 0;

  longint hbm_steps = 0;
  longint hbm_last_activity = 0;
  longint wr_beats_total = 0;
  longint rd_beats_total = 0;
  int hbm_errors = 0;
  bit hbm_debug = 1'b0;
  initial hbm_debug = $test$plusargs("hbm_debug");

  // short bundles whose cell count the block may still keep, from their write
  // command until 64 cycles after their last cell left, so that a 32-beat
  // read is judged against the most the table could hold when it closed
  typedef struct {
    longint at;
    int value;
  } level_t;
  int live_short = 0;
  level_t short_history[$];
  longint short_leave_at[$];
  longint write_command_at[$];
  int short_allowance[logic [31:0]];
  bit short_live[logic [31:0]];
  int short_reads_long = 0;
  longint bundle_written_at[logic [31:0]];
  bit bundle_read[logic [31:0]];
  int refetches_since_mark[MAX_VOQ];
  longint read_command_at[MAX_VOQ];
  int read_command_index[MAX_VOQ];
  int read_command_tag[MAX_VOQ];

  // fetches of each bundle while a test counts them, and its cells that left
  // since its last fetch
  bit fetch_count_on = 1'b0;
  int fetch_count[logic [31:0]];
  int cells_since_fetch[logic [31:0]];
  int fetches_without_cell = 0;

  // queues of the read commands while a test watches the fetch order
  bit fetch_watch = 1'b0;
  int fetch_queues[$];

  // a queue has one bundle staged, plus the next bundle of a packet that is
  // leaving, and that next bundle is fetched ahead of any other queue's. The
  // DRAM read engine learns of a written or emptied bundle some cycles late,
  // and a read shows on the pins up to about 60 cycles after it was chosen,
  // hence the margins.
  localparam int WAIT_MARGIN = 128;
  localparam int CONTINUE_MARGIN = 48;
  localparam int CONTINUE_LIMIT = 200;
  longint continue_worst = 0;
  typedef struct {
    int queue;
    logic [31:0] bundle;
    longint at;
    int waiting;
  } early_fetch_t;
  longint command_shown = -1;
  int bundle_queue[logic [31:0]];
  logic [31:0] staged_list[MAX_VOQ][$];
  logic [31:0] unfetched[MAX_VOQ][$];
  longint emptied_at[MAX_VOQ];
  int continues_due = 0;
  logic [31:0] continue_bundle[MAX_VOQ];
  logic [31:0] continue_from[MAX_VOQ];
  longint continue_since[MAX_VOQ];
  early_fetch_t early_fetches[$];

  int write_index_next[MAX_VOQ];
  int stream_key[MAX_VOQ];
  int stream_next[MAX_VOQ];
  bit stream_open[MAX_VOQ];
  int stream_last_seq[MAX_VOQ];
  int bundles_since_mark[MAX_VOQ];
  expected_bundle_t expected_bundles[$];
  bit strict_bundles[MAX_VOQ];

  function automatic void hbm_error(string message);
    hbm_errors++;
    if (hbm_errors <= 20)
      fail(message);
  endfunction

  function automatic bit choose_hbm_ready(int which, int mode);
    case (mode)
      0: return 1'b1;
      1: return chance(75);
      2: return chance(40);
      default: begin
        if (hbm_stall_left[which] > 0) begin
          hbm_stall_left[which]--;
          return 1'b0;
        end
        if (chance(3))
          hbm_stall_left[which] = 4 + random_below(24);
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void hbm_reset();
    write_commands.delete();
    read_commands.delete();
    write_beat = 0;
    read_active = 1'b0;
    wr_ready_seen = 1'b0;
    for (int t = 0; t < 4; t++)
      tag_busy[t] = 1'b0;
    bundle_beats.delete();
    bundle_pending.delete();
    cell_bundle.delete();
    bundle_written_at.delete();
    bundle_read.delete();
    live_short = 0;
    short_history.delete();
    short_leave_at.delete();
    write_command_at.delete();
    short_allowance.delete();
    short_live.delete();
    bundle_queue.delete();
    early_fetches.delete();
    fetch_count.delete();
    cells_since_fetch.delete();
    command_shown = -1;
    continues_due = 0;
    for (int q = 0; q < MAX_VOQ; q++) begin
      continue_since[q] = -1;
      emptied_at[q] = -WAIT_MARGIN;
      staged_list[q].delete();
      unfetched[q].delete();
      write_index_next[q] = -1;
      stream_open[q] = 1'b0;
      stream_last_seq[q] = -1;
    end
  endfunction

  function automatic bit hbm_idle();
    return write_commands.size() == 0 && read_commands.size() == 0 && !read_active;
  endfunction

  // one call per clk_quarter cycle, in its first clk_core cycle
  function automatic void hbm_step();
    bit cmd_ready_now;
    bit wr_ready_now;

    hbm_steps++;
    if (!reset_acted)
      return;

    // the controller's channel is reset with the block and offers a stray
    // read beat that a closed port must not take, and it takes nothing until
    // the ports open, since a short rst_n can end before clk_quarter closes
    if (!core_running()) begin
      hbm_cmd_ready = 1'b1;
      hbm_wr_ready = 1'b1;
      hbm_rd_valid = rst_n !== 1'b1 && rst_low_count >= CLOSE_CYCLES;
      hbm_rd_data = {16{random32()}};
      hbm_rd_last = 1'b1;
      hbm_rd_tag = 2'(random32());
      return;
    end
    while (short_leave_at.size() > 0 && short_leave_at[0] <= cycle) begin
      void'(short_leave_at.pop_front());
      short_level(-1);
    end

    cmd_ready_now = choose_hbm_ready(0, cmd_ready_mode);
    wr_ready_now = choose_hbm_ready(1, wr_ready_mode);
    hbm_cmd_ready = cmd_ready_now;
    hbm_wr_ready = wr_ready_now;

    // the slot of the bundle being left may be the one its next bundle gets
    for (int q = 0; q < MAX_VOQ && continues_due > 0; q++)
      if (continue_since[q] >= 0 && bundle_pending[continue_from[q]] == 0 && cmd_ready_mode == 0 &&
          cycle > (emptied_at[q] > continue_since[q] ? emptied_at[q] : continue_since[q]) + CONTINUE_LIMIT) begin
        hbm_error($sformatf("queue %0d bundle %0d was not fetched within %0d cycles of a packet running past the bundle before it",
                            q, continue_bundle[q][15:11], CONTINUE_LIMIT));
        continue_ends(q);
      end

    // a read held behind a stalled command port was chosen long before it
    // showed, so the slot rules are judged only with the port always ready
    if (hbm_cmd_valid === 1'b1 && command_shown < 0) begin
      command_shown = cycle;
      if (hbm_cmd_write !== 1'b1 && cmd_ready_mode == 0)
        judge_fetch(hbm_cmd_addr);
    end
    if (hbm_cmd_valid === 1'b1 && cmd_ready_now) begin
      take_command(hbm_cmd_write === 1'b1, hbm_cmd_addr, hbm_cmd_tag);
      command_shown = -1;
    end

    if (write_commands.size() > 0 && write_beat > 0 && wr_ready_seen && hbm_wr_valid !== 1'b1)
      hbm_error("hbm_wr_valid fell inside a bundle while hbm_wr_ready was high");
    if (hbm_wr_valid === 1'b1 && wr_ready_now)
      take_beat(hbm_wr_data, hbm_wr_last === 1'b1);
    wr_ready_seen = wr_ready_now;

    // read returns, the first beat 40 clk_quarter cycles after its command
    if (!read_active && read_commands.size() > 0 && hbm_steps >= read_commands[0].step + HBM_LATENCY) begin
      read_current = read_commands.pop_front();
      read_active = 1'b1;
      read_beat = 0;
    end
    if (read_active) begin
      hbm_rd_valid = 1'b1;
      hbm_rd_data = read_data[read_current.tag][read_beat];
      hbm_rd_last = read_beat == read_current.beats - 1;
      hbm_rd_tag = 2'(read_current.tag);
      if (hbm_rd_ready === 1'b1) begin
        rd_beats_total++;
        hbm_last_activity = cycle;
        read_beat++;
        if (read_beat == read_current.beats) begin
          read_active = 1'b0;
          tag_busy[read_current.tag] = 1'b0;
        end
      end
    end else begin
      hbm_rd_valid = 1'b0;
      hbm_rd_data = {16{random32()}};
      hbm_rd_last = 1'(random32());
      hbm_rd_tag = 2'(random32());
    end
  endfunction

  function automatic void take_command(bit write, logic [31:0] address, logic [1:0] tag);
    command_t command;
    logic [31:0] bundle = {address[31:11], 11'd0};
    logic [31:0] offset = bundle - dram_base;
    int q;
    int index;

    hbm_last_activity = cycle;
    if (hbm_debug)
      note($sformatf("hbm write %b address %h beats %0d tag %0d, reads outstanding %0d, write beat %0d",
                     write, address, int'(address[10:6]) + 1, tag, read_commands.size() + read_active, write_beat));
    command.address = bundle;
    command.beats = int'(address[10:6]) + 1;
    command.tag = int'(tag);
    command.step = hbm_steps;
    if (address[5:0] != 6'd0)
      hbm_error($sformatf("hbm_cmd_addr %h has non-zero bits 5:0", address));
    if (bundle < dram_base || offset >= 32'h0080_0000) begin
      hbm_error($sformatf("hbm_cmd_addr %h lies outside the DRAM area at %h", address, dram_base));
      return;
    end
    q = int'(offset[22:16]);
    index = int'(offset[15:11]);
    if (!queue_valid(q)) begin
      hbm_error($sformatf("hbm_cmd_addr %h is in the region of queue %0d, CONFIG gives %0d queues", address, q, num_voq));
      return;
    end

    if (write) begin
      if (write_index_next[q] >= 0 && index != write_index_next[q])
        hbm_error($sformatf("queue %0d bundle written at index %0d, expected %0d", q, index, write_index_next[q]));
      write_index_next[q] = (index + 1) % 32;
      if (bundle_pending.exists(bundle) && bundle_pending[bundle] > 0)
        hbm_error($sformatf("queue %0d bundle %0d is overwritten with %0d of its cells still to leave",
                            q, index, bundle_pending[bundle]));
      bundle_beats.delete(bundle);
      bundle_read.delete(bundle);
      write_commands.push_back(command);
      write_command_at.push_back(cycle);
      if (write_command_at.size() > 3)
        void'(write_command_at.pop_front());
      // the bundle before may have closed ahead of this one and still wait for
      // its command, and a 32-beat write counts until its header shows 62 cells
      short_allowance[bundle] = short_peak(write_command_at[0]) + 1;
      short_live[bundle] = 1'b1;
      short_level(1);
    end else begin
      if (!bundle_beats.exists(bundle)) begin
        hbm_error($sformatf("read of queue %0d bundle %0d before its last write beat was taken", q, index));
        for (int b = 0; b < 32; b++)
          read_data[tag][b] = {16{random32()}};
      end else begin
        if (bundle_beats[bundle] != command.beats) begin
          if (command.beats != 32 || !short_allowance.exists(bundle))
            hbm_error($sformatf("read of queue %0d bundle %0d asks %0d beats, it was written with %0d",
                                q, index, command.beats, bundle_beats[bundle]));
          else if (short_allowance[bundle] < 8)
            hbm_error($sformatf("short bundle %0d of queue %0d (%0d beats) is read as 32 beats, but at most %0d other short bundles were kept when it closed",
                                index, q, bundle_beats[bundle], short_allowance[bundle]));
          else
            short_reads_long++;
        end
        for (int b = 0; b < 32; b++)
          read_data[tag][b] = dram.exists(bundle + b * 64) ? dram[bundle + b * 64] : {16{random32()}};
      end
      if (continue_since[q] >= 0 && continue_bundle[q] == bundle) begin
        if (cycle - continue_since[q] > continue_worst)
          continue_worst = cycle - continue_since[q];
        continue_ends(q);
      end
      if (fetch_watch)
        fetch_queues.push_back(q);
      read_command_at[q] = cycle;
      read_command_index[q] = index;
      read_command_tag[q] = int'(tag);
      if (fetch_count_on) begin
        if (fetch_count.exists(bundle)) begin
          if (cells_since_fetch[bundle] == 0)
            fetches_without_cell++;
          fetch_count[bundle]++;
        end else begin
          fetch_count[bundle] = 1;
        end
        cells_since_fetch[bundle] = 0;
      end
      if (bundle_read.exists(bundle)) begin
        refetches_since_mark[q]++;
        released_from(q, bundle);
      end else if (bundle_queue.exists(bundle)) begin
        foreach (unfetched[q][i])
          if (unfetched[q][i] == bundle) begin
            unfetched[q].delete(i);
            break;
          end
      end
      if (bundle_queue.exists(bundle) && bundle_pending[bundle] > 0)
        staged_list[q].push_back(bundle);
      bundle_read[bundle] = 1'b1;
      if (tag_busy[tag])
        hbm_error($sformatf("read with tag %0d while that tag's previous read is still returning", tag));
      tag_busy[tag] = 1'b1;
      read_commands.push_back(command);
    end
  endfunction

  function automatic void take_beat(logic [511:0] data, bit last);
    command_t command;
    hbm_last_activity = cycle;
    if (write_commands.size() == 0) begin
      hbm_error($sformatf("write beat with no write command taken before it (hbm_cmd_valid %b, hbm_cmd_write %b, hbm_cmd_ready %b)",
                          hbm_cmd_valid, hbm_cmd_write, hbm_cmd_ready));
      return;
    end
    command = write_commands[0];
    dram[command.address + write_beat * 64] = data;
    wr_beats_total++;
    if (last != (write_beat == command.beats - 1))
      hbm_error($sformatf("hbm_wr_last is %b on beat %0d of a %0d-beat bundle", last, write_beat, command.beats));
    write_beat++;
    if (write_beat == command.beats) begin
      check_bundle(command.address, command.beats);
      bundle_written_at[command.address] = cycle;
      if (command.beats == 32 && short_live.exists(command.address) && int'(dram[command.address][69:64]) == 62) begin
        short_live.delete(command.address);
        short_allowance.delete(command.address);
        short_level(-1);
      end
      bundle_beats[command.address] = command.beats;
      void'(write_commands.pop_front());
      write_beat = 0;
    end
  endfunction

  function automatic void check_bundle(logic [31:0] bundle, int beats);
    logic [511:0] header = dram[bundle];
    logic [31:0] offset = bundle - dram_base;
    int q = int'(offset[22:16]);
    int count = int'(header[69:64]);
    logic [61:0] mask = header[61:0];
    int starts = 0;
    int length_index = 0;
    bit matched = 1'b0;

    bundles_since_mark[q]++;
    bundle_queue[bundle] = q;
    unfetched[q].push_back(bundle);
    if (header[63:62] != 2'd0 || header[511] != 1'b0)
      hbm_error($sformatf("queue %0d bundle header has reserved bits set: %h", q, header));
    if (int'(header[510:504]) != q)
      hbm_error($sformatf("bundle at %h names queue %0d, its address queue %0d", bundle, header[510:504], q));
    if (count < 1 || count > 62) begin
      hbm_error($sformatf("queue %0d bundle header cell count %0d", q, count));
      return;
    end
    if (beats != 1 + (count + 1) / 2)
      hbm_error($sformatf("queue %0d bundle of %0d cells written as %0d beats", q, count, beats));
    for (int c = 0; c < 62; c++)
      if (mask[c]) begin
        starts++;
        if (c >= count)
          hbm_error($sformatf("queue %0d bundle first-cell mask bit %0d beyond its %0d cells", q, c, count));
      end
    for (int i = 0; i < 31; i++) begin
      int length = int'(header[70 + 14 * i +: 14]);
      if (i < starts && (length < 64 || length > 9216))
        hbm_error($sformatf("queue %0d bundle length entry %0d is %0d", q, i, length));
      if (i >= starts && length != 0)
        hbm_error($sformatf("queue %0d bundle unused length entry %0d is %0d", q, i, length));
    end

    for (int i = 0; i < expected_bundles.size(); i++)
      if (expected_bundles[i].queue == q) begin
        if (expected_bundles[i].header !== header)
          hbm_error($sformatf("queue %0d bundle header %h, the model gives %h", q, header, expected_bundles[i].header));
        expected_bundles.delete(i);
        matched = 1'b1;
        break;
      end
    if (!matched && strict_bundles[q])
      hbm_error($sformatf("queue %0d wrote a bundle that the model does not expect (header %h)", q, header));

    bundle_pending[bundle] = 0;
    for (int c = 0; c < count; c++) begin
      logic [255:0] data = dram[bundle + (1 + c / 2) * 64][256 * (c % 2) +: 256];
      int cq;
      int seq;
      int index;
      int key;
      int length;
      if (!cell_name(data, cq, seq, index) || !packet_length.exists(cq * KEY_QUEUE + seq)) begin
        hbm_error($sformatf("queue %0d bundle %0d cell %0d of %0d matches no cell sent: %s", q, offset[15:11], c, count, cell_story(data)));
        stream_open[q] = 1'b0;
        continue;
      end
      key = cq * KEY_QUEUE + seq;
      length = packet_length[key];
      if (packet_state[key] == P_DELIVERED || (egress_open && key == egress_key && index < egress_index))
        hbm_error($sformatf("%s cell %0d left on out_data before its bundle was written", key_text(key), index));
      if (cq != q)
        hbm_error($sformatf("queue %0d bundle holds a cell of %s", q, key_text(key)));
      if (mask[c]) begin
        if (index != 0)
          hbm_error($sformatf("queue %0d bundle cell %0d is marked first but is cell %0d of %s", q, c, index, key_text(key)));
        if (stream_open[q])
          hbm_error($sformatf("%s starts in a bundle before %s has ended", key_text(key), key_text(stream_key[q])));
        if (int'(header[70 + 14 * length_index +: 14]) != length)
          hbm_error($sformatf("bundle length entry %0d is %0d, %s has %0d bytes",
                              length_index, header[70 + 14 * length_index +: 14], key_text(key), length));
        length_index++;
        if (seq <= stream_last_seq[q])
          hbm_error($sformatf("%s is evicted after packet %0d of its queue", key_text(key), stream_last_seq[q]));
        if (packet_state[key] != P_COMPLETE)
          hbm_error($sformatf("%s is evicted in state %0d (complete, not yet left, expected)", key_text(key), packet_state[key]));
        if (packet_outcome[key] inside {O_LIMIT, O_BUFFER, O_REGION, O_FRAME})
          hbm_error($sformatf("%s should have been dropped but was evicted", key_text(key)));
        stream_last_seq[q] = seq;
      end else if (!stream_open[q] || key != stream_key[q] || index != stream_next[q]) begin
        hbm_error($sformatf("queue %0d bundle cell %0d (%s cell %0d) does not continue the packet before it",
                            q, c, key_text(key), index));
      end
      stream_key[q] = key;
      stream_next[q] = index + 1;
      stream_open[q] = index + 1 < cells_of(length);
      cell_bundle[longint'(key) * 512 + index] = bundle;
      bundle_pending[bundle]++;
    end
  endfunction

  // A refetch shows that the bundle was released. A release takes the
  // queue's newest staged bundle, so every bundle staged behind it was
  // released before it.
  function automatic void released_from(int queue, logic [31:0] bundle);
    for (int i = staged_list[queue].size() - 1; i >= 0; i--)
      if (bundle_written_at[staged_list[queue][i]] >= bundle_written_at[bundle])
        staged_list[queue].delete(i);
  endfunction

  // a bundle of the queue staged ahead of this one
  function automatic bit queue_staged(int queue, logic [31:0] bundle);
    foreach (staged_list[queue][i])
      if (bundle_written_at[staged_list[queue][i]] < bundle_written_at[bundle])
        return 1'b1;
    return 1'b0;
  endfunction

  // a queue other than this one whose written bundle has never been fetched
  // and which has had none staged for a while, or -1
  function automatic int queue_waiting(int except);
    for (int r = 0; r < MAX_VOQ; r++)
      if (r != except && staged_list[r].size() == 0 && unfetched[r].size() > 0 && emptied_at[r] <= cycle - WAIT_MARGIN &&
          bundle_written_at[unfetched[r][0]] <= cycle - WAIT_MARGIN)
        return r;
    return -1;
  endfunction

  // cells of a packet from an index on that lie in a bundle
  function automatic bit packet_reaches(int key, int from, logic [31:0] bundle);
    for (int i = from; i < cells_of(packet_length[key]); i++) begin
      longint cell_key = longint'(key) * 512 + i;
      if (cell_bundle.exists(cell_key) && cell_bundle[cell_key] == bundle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit packet_runs_into(int key, int from, logic [31:0] bundle);
    longint first = longint'(key) * 512;
    return cell_bundle.exists(first) && cell_bundle[first] != bundle && packet_reaches(key, from, bundle);
  endfunction

  function automatic void judge_fetch(logic [31:0] address);
    logic [31:0] bundle = {address[31:11], 11'd0};
    int q;
    int waiting;
    if (!bundle_queue.exists(bundle))
      return;
    q = bundle_queue[bundle];

    for (int r = 0; r < MAX_VOQ && continues_due > 0; r++)
      if (r != q && continue_since[r] >= 0 && cycle > continue_since[r] + CONTINUE_MARGIN) begin
        hbm_error($sformatf("queue %0d bundle %0d was fetched %0d cycles after a packet of queue %0d ran past its bundle, ahead of the next bundle %0d",
                            q, bundle[15:11], cycle - continue_since[r], r, continue_bundle[r][15:11]));
        continue_ends(r);
      end

    // the packet that justifies a second bundle may still be in the lane
    if (!queue_staged(q, bundle))
      return;
    waiting = queue_waiting(q);
    if (waiting < 0)
      return;
    if (egress_open && queue_of(egress_key) == q && packet_reaches(egress_key, egress_index, bundle))
      return;
    early_fetches.push_back('{q, bundle, cycle, waiting});
  endfunction

  // The lane announces a leaving packet with its first cell read, and the
  // packets ahead of it in the older bundle may show on out_data later, so
  // only a packet that reaches the fetched bundle decides.
  function automatic void early_fetch_resolve(int key);
    int q = queue_of(key);
    longint first = longint'(key) * 512;
    for (int i = early_fetches.size() - 1; i >= 0; i--)
      if (early_fetches[i].queue == q) begin
        logic [31:0] bundle = early_fetches[i].bundle;
        if (!packet_runs_into(key, 0, bundle)) begin
          if (cell_bundle.exists(first) && bundle_written_at[cell_bundle[first]] < bundle_written_at[bundle])
            continue;
          hbm_error($sformatf("queue %0d bundle %0d was fetched at cycle %0d as a second staged bundle while queue %0d waited for a slot, and no packet leaving into it",
                              q, bundle[15:11], early_fetches[i].at, early_fetches[i].waiting));
        end
        early_fetches.delete(i);
      end
  endfunction

  // a segment that runs past its bundle makes the next bundle due
  function automatic void segment_starts(int key, int index, logic [31:0] bundle);
    int q = queue_of(key);
    for (int i = index + 1; i < cells_of(packet_length[key]); i++) begin
      longint cell_key = longint'(key) * 512 + i;
      if (!cell_bundle.exists(cell_key))
        return;
      if (cell_bundle[cell_key] != bundle) begin
        if (!bundle_read.exists(cell_bundle[cell_key])) begin
          if (continue_since[q] < 0)
            continues_due++;
          continue_bundle[q] = cell_bundle[cell_key];
          continue_from[q] = bundle;
          continue_since[q] = cycle;
        end
        return;
      end
    end
  endfunction

  function automatic void continue_ends(int queue);
    continue_since[queue] = -1;
    continues_due--;
  endfunction

  function automatic void bundle_cell_left(logic [31:0] bundle);
    if (cells_since_fetch.exists(bundle))
      cells_since_fetch[bundle]++;
    if (bundle_pending.exists(bundle) && bundle_pending[bundle] > 0) begin
      bundle_pending[bundle]--;
      if (bundle_pending[bundle] == 0 && bundle_queue.exists(bundle)) begin
        emptied_at[bundle_queue[bundle]] = cycle;
        foreach (staged_list[bundle_queue[bundle]][i])
          if (staged_list[bundle_queue[bundle]][i] == bundle) begin
            staged_list[bundle_queue[bundle]].delete(i);
            break;
          end
      end
      if (bundle_pending[bundle] == 0 && short_live.exists(bundle)) begin
        short_live.delete(bundle);
        short_leave_at.push_back(cycle + 64);
      end
    end
  endfunction

  function automatic void short_level(int step);
    level_t entry;
    live_short += step;
    entry.at = cycle;
    entry.value = live_short;
    short_history.push_back(entry);
    while (short_history.size() > 1 && short_history[1].at < cycle - 20000)
      void'(short_history.pop_front());
  endfunction

  // the most short bundles kept at any time since a cycle
  function automatic int short_peak(longint since);
    int peak = 0;
    foreach (short_history[i])
      if (short_history[i].at >= since || (i + 1 < short_history.size() && short_history[i + 1].at > since) ||
          i + 1 == short_history.size())
        if (short_history[i].value > peak)
          peak = short_history[i].value;
    return peak;
  endfunction

  function automatic int bundles_unfinished();
    int count = 0;
    foreach (bundle_pending[b])
      if (bundle_pending[b] > 0)
        count++;
    return count;
  endfunction

  function automatic void expect_bundle(int queue, logic [511:0] header);
    expected_bundle_t entry;
    entry.queue = queue;
    entry.header = header;
    expected_bundles.push_back(entry);
    strict_bundles[queue] = 1'b1;
  endfunction
