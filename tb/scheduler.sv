  // last record of each queue, and grants sent since it
  bit record_evicted[MAX_VOQ];
  int record_onchip[MAX_VOQ];
  int record_dram[MAX_VOQ];
  int sent_onchip[MAX_VOQ];
  int sent_dram[MAX_VOQ];
  longint last_record_cycle = 0;
  int busy_queues = 0;

  int credits[2] = '{0, 0};
  int sweep_next = -1;
  bit sweep_pending = 1'b0;
  int sweep_end = -1;

  // grant policy
  bit [15:0] pause_mask = '0;
  bit hold_onchip[MAX_VOQ];
  bit hold_dram[MAX_VOQ];
  bit hold_soft = 1'b0;
  bit lane_enable[2] = '{1'b1, 1'b1};
  int grant_percent = 100;
  int rr_queue[2] = '{0, 0};
  int rr_lane = 0;
  bit dram_first = 1'b0;

  // grants at the pins, booked at the clk_half edge that registers them
  int grants_booked[MAX_VOQ];
  longint lane_grants[2] = '{0, 0};
  longint idle_steps[4] = '{0, 0, 0, 0};
  longint missed_steps = 0;
  longint last_grant_edge = 0;
  bit grant_is_probe = 1'b0;
  bit grant_without_credit = 1'b0;
  int scheduler_errors = 0;

  // a record registered at edge R is built in the clk_half cycle before R,
  // so it does not yet count grants registered at R - 2 or R
  longint recent_grant_edge[MAX_VOQ][2][2];
  longint record_edge_of[MAX_VOQ];
  longint mark_due[MAX_VOQ];
  int refused_records = 0;
  int refused_of[MAX_VOQ];

  // one grant on request, outside the policy
  bit force_pending = 1'b0;
  int force_queue = 0;
  int force_lane = 0;
  bit force_without_credit = 1'b0;
  longint force_not_before = 0;
  bit stray_grant = 1'b0;

  // grant latency is judged for an on-chip grant sent while both lanes hold
  // all their credits, no grant went out for 48 cycles and out_data has been
  // idle for 32 with out_ready high. It counts clk_core edges from the
  // clk_half edge that registers the grant to the cycle in which the queue's
  // first cell shows on out_data.
  bit probe_enable = 1'b1;
  bit probe_pending = 1'b0;
  bit probe_booked = 1'b0;
  bit probe_seen = 1'b0;
  int probe_queue = 0;
  longint probe_edge = 0;
  int probe_count = 0;
  int probe_worst = -1;
  int probe_min_idle = 32;
  bit probe_debug = 1'b0;
  initial probe_debug = $test$plusargs("probe_debug");

  function automatic void scheduler_error(string message);
    scheduler_errors++;
    if (scheduler_errors <= 20)
      fail(message);
  endfunction

  function automatic void scheduler_reset();
    credits[0] = 0;
    credits[1] = 0;
    sweep_next = -1;
    sweep_pending = 1'b0;
    probe_pending = 1'b0;
    force_pending = 1'b0;
    for (int q = 0; q < MAX_VOQ; q++) begin
      record_evicted[q] = 1'b0;
      record_onchip[q] = 0;
      record_dram[q] = 0;
      sent_onchip[q] = 0;
      sent_dram[q] = 0;
      mark_due[q] = -1;
      record_edge_of[q] = -100;
      for (int l = 0; l < 2; l++) begin
        recent_grant_edge[q][l][0] = -100;
        recent_grant_edge[q][l][1] = -100;
      end
    end
    busy_queues = 0;
  endfunction

  function automatic void scheduler_release();
    scheduler_reset();
    sweep_next = 0;
    sweep_pending = 1'b1;
    sweep_end = -1;
    for (int q = 0; q < MAX_VOQ; q++)
      grants_booked[q] = 0;
  endfunction

  // the sweep ends when a record breaks the queue order, and its length is
  // judged once CONFIG has been read
  function automatic void sweep_done(int reached);
    sweep_pending = 1'b0;
    sweep_end = reached;
    sweep_next = -1;
    sweep_judge();
  endfunction

  function automatic void config_read(int value);
    num_voq = value;
    if (sweep_pending && sweep_next >= num_voq)
      sweep_done(sweep_next);
    sweep_judge();
  endfunction

  function automatic void sweep_judge();
    if (sweep_end < 0 || num_voq == 0)
      return;
    if (sweep_end != num_voq)
      scheduler_error($sformatf("the status sweep after reset covered queues 0 to %0d, CONFIG gives %0d queues",
                                sweep_end - 1, num_voq));
    sweep_end = -1;
  endfunction

  function automatic bit queue_busy(int q);
    return record_evicted[q] || record_onchip[q] != 0 || record_dram[q] != 0;
  endfunction

  function automatic int in_flight(int q, int lane, longint registered);
    int count = 0;
    for (int i = 0; i < 2; i++)
      if (recent_grant_edge[q][lane][i] >= registered - 2)
        count++;
    return count;
  endfunction

  function automatic bit mark_waiting(longint registered, output int queue);
    for (int q = 0; q < MAX_VOQ; q++)
      if (mark_due[q] >= 0 && registered >= mark_due[q] + 4) begin
        queue = q;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // a record registered at the clk_half edge that started this cycle
  function automatic void take_record(logic [63:0] record);
    int q = int'(record[6:0]);
    int c0 = int'(record[28:25]);
    int c1 = int'(record[32:29]);
    longint registered = cycle;
    bit was_busy;
    int marked;

    last_record_cycle = cycle;
    if (record[63:35] != 0)
      scheduler_error($sformatf("status record bits 63:35 are not zero: %h", record));
    if (c0 > 8 || c1 > 8)
      scheduler_error($sformatf("status record returns %0d and %0d credits", c0, c1));
    credits[0] += c0;
    credits[1] += c1;
    if (credits[0] > 8 || credits[1] > 8)
      scheduler_error($sformatf("credits rose to %0d and %0d, above the eight of each lane", credits[0], credits[1]));

    // after a core reset every queue's status comes first, in queue order
    if (sweep_pending) begin
      if (record[34] === 1'b1 && q == sweep_next && (num_voq == 0 || q < num_voq)) begin
        if (sweep_next == 0 && (c0 != 8 || c1 != 8))
          scheduler_error($sformatf("first record after reset returns %0d and %0d credits, not 8 and 8", c0, c1));
        sweep_next++;
        if (sweep_next == (num_voq == 0 ? MAX_VOQ : num_voq))
          sweep_done(sweep_next);
      end else begin
        if (sweep_next == 0 || (num_voq != 0 && sweep_next < num_voq))
          scheduler_error($sformatf("record for queue %0d (status bit %b) while the reset sweep expected queue %0d",
                                    q, record[34], sweep_next));
        sweep_done(sweep_next);
      end
    end

    if (!record[34]) begin
      if (c0 == 0 && c1 == 0)
        scheduler_error("a credits-only record returns no credit");
      if (record[33])
        scheduler_error("a credits-only record has refused set");
      if (mark_waiting(registered, marked))
        scheduler_error($sformatf("a credits-only record went out while queue %0d was marked by a grant at cycle %0d",
                                  marked, mark_due[marked]));
      return;
    end

    if (num_voq != 0 && q >= num_voq) begin
      scheduler_error($sformatf("status record for queue %0d, CONFIG gives %0d queues", q, num_voq));
      return;
    end
    if (record[33]) begin
      bit checked = 1'b0;
      refused_records++;
      refused_of[q]++;
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < 2; i++)
          if (recent_grant_edge[q][l][i] <= registered - 2 && recent_grant_edge[q][l][i] >= record_edge_of[q] - 4)
            checked = 1'b1;
      if (!checked)
        scheduler_error($sformatf("record for queue %0d has refused set, but no grant for it was checked since its last record",
                                  q));
    end
    if (mark_due[q] >= 0 && registered >= mark_due[q] + 2)
      mark_due[q] = -1;
    record_edge_of[q] = registered;

    was_busy = queue_busy(q);
    record_evicted[q] = record[7];
    record_onchip[q] = int'(record[18:8]);
    record_dram[q] = int'(record[24:19]);
    sent_onchip[q] = in_flight(q, 0, registered);
    sent_dram[q] = in_flight(q, 1, registered);
    if (record[7] && record_onchip[q] != 0)
      scheduler_error($sformatf("queue %0d is reported evicted with %0d on-chip eligible packets", q, record_onchip[q]));
    if (!record[7] && record_dram[q] != 0)
      scheduler_error($sformatf("queue %0d is reported on-chip with %0d DRAM-tier eligible packets", q, record_dram[q]));
    if (was_busy && !queue_busy(q))
      busy_queues--;
    if (!was_busy && queue_busy(q))
      busy_queues++;
    if (record[33] && probe_pending && probe_queue == q)
      probe_pending = 1'b0;
  endfunction

  // a lane returns its credit when it takes the grant, before the cells
  // show, so it counts as idle only well after the last grant
  function automatic bit probe_ready();
    return probe_enable && credits[0] == 8 && credits[1] == 8 && !egress_open && out_ready_mode == 0 &&
           cycle - last_egress_cycle >= probe_min_idle && cycle - last_grant_edge >= 3 * GRANT_LATENCY_LIMIT &&
           core_running() && !sweep_pending;
  endfunction

  function automatic int eligible(int lane, int q);
    if (lane == 0)
      return record_onchip[q] - sent_onchip[q];
    return record_dram[q] - sent_dram[q];
  endfunction

  function automatic bit held(int lane, int q);
    return (lane == 0 && hold_onchip[q]) || (lane == 1 && hold_dram[q]);
  endfunction

  // round robin over lanes and queues, with held queues last when holds are soft
  function automatic bit choose_grant(output int lane, output int q);
    for (int pass = 0; pass < (hold_soft ? 2 : 1); pass++)
      for (int l = 0; l < 2; l++) begin
        lane = dram_first ? 1 - l : (rr_lane + l) % 2;
        if (!lane_enable[lane] || credits[lane] == 0)
          continue;
        for (int i = 0; i < num_voq; i++) begin
          q = (rr_queue[lane] + i) % num_voq;
          if (pause_mask[q / 8] || held(lane, q) != (pass == 1))
            continue;
          if (probe_pending && (lane == 1 || q == probe_queue))
            continue;
          if (eligible(lane, q) > 0)
            return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  // a grant that the status allows in a lane with credit, holds aside
  function automatic bit any_eligible();
    for (int l = 0; l < 2; l++)
      if (lane_enable[l] && credits[l] > 0)
        for (int q = 0; q < num_voq; q++)
          if (eligible(l, q) > 0)
            return 1'b1;
    return 1'b0;
  endfunction

  // one grant for each clk_half cycle at most
  function automatic void scheduler_step();
    int lane;
    int q;
    bit found = 1'b0;
    bit idle;

    if (core_running() && sch_req_valid === 1'b1)
      take_record(sch_req);
    idle = probe_ready();

    sch_gnt_valid = 1'b0;
    sch_gnt = {random32(), random32()};
    grant_is_probe = 1'b0;
    grant_without_credit = 1'b0;

    if (stray_grant && !core_running() && reset_acted) begin
      // a grant while the ports are closed must be ignored
      sch_gnt_valid = 1'b1;
      sch_gnt[7:0] = {1'(random32()), 7'(random_below(num_voq > 0 ? num_voq : 64))};
      return;
    end
    if (!core_running() || num_voq == 0)
      return;

    if (probe_pending && probe_booked && cycle - probe_edge > 600) begin
      scheduler_error($sformatf("on-chip grant to queue %0d was neither served nor refused in 600 cycles", probe_queue));
      probe_pending = 1'b0;
    end

    if (force_pending && cycle >= force_not_before) begin
      if (credits[force_lane] > 0 || force_without_credit) begin
        lane = force_lane;
        q = force_queue;
        found = 1'b1;
        force_pending = 1'b0;
        grant_without_credit = force_without_credit;
        if (!force_without_credit)
          credits[lane]--;
      end
    end

    if (!found && chance(grant_percent)) begin
      found = choose_grant(lane, q);
      if (found) begin
        rr_queue[lane] = (q + 1) % num_voq;
        rr_lane = 1 - lane;
        credits[lane]--;
      end
    end

    if (!found) begin
      idle_steps[(credits[0] > 0 ? 1 : 0) + (credits[1] > 0 ? 2 : 0)]++;
      if (grant_percent == 100 && !force_pending && !probe_pending && pause_mask == '0 && any_eligible())
        missed_steps++;
      return;
    end
    if (lane == 0)
      sent_onchip[q]++;
    else
      sent_dram[q]++;
    sch_gnt_valid = 1'b1;
    sch_gnt[6:0] = q[6:0];
    sch_gnt[7] = lane[0];
    if (lane == 0 && !probe_pending && idle) begin
      grant_is_probe = 1'b1;
      probe_pending = 1'b1;
      probe_booked = 1'b0;
      probe_seen = 1'b0;
      probe_queue = q;
    end
  endfunction

  // the clk_half edge at the end of this cycle registers the grant on the pins
  function automatic void scheduler_edge();
    int q;
    int lane;
    longint registered = cycle + 1;
    if (sch_gnt_valid !== 1'b1 || !core_running())
      return;
    q = int'(sch_gnt[6:0]);
    lane = int'(sch_gnt[7]);
    grants_booked[q]++;
    lane_grants[lane]++;
    last_grant_edge = registered;
    recent_grant_edge[q][lane][1] = recent_grant_edge[q][lane][0];
    recent_grant_edge[q][lane][0] = registered;
    if (mark_due[q] < 0 && !grant_without_credit)
      mark_due[q] = registered;
    segment_grants++;
    if (grant_is_probe) begin
      probe_booked = 1'b1;
      probe_edge = registered;
    end
  endfunction

  // latency from the registering edge to the cycle the first cell shows on out_data
  function automatic void probe_look(logic [255:0] data, logic [39:0] side);
    int latency;
    if (!probe_pending || !probe_booked || probe_seen)
      return;
    if (side[7] !== 1'b1 || int'(side[6:0]) != probe_queue)
      return;
    probe_seen = 1'b1;
    latency = int'(cycle - probe_edge);
    probe_count++;
    if (probe_debug)
      note($sformatf("probe queue %0d latency %0d", probe_queue, latency));
    if (latency > probe_worst)
      probe_worst = latency;
    if (latency > GRANT_LATENCY_LIMIT)
      scheduler_error($sformatf("on-chip grant to idle queue %0d: first cell %0d cycles after the registering edge, limit %0d",
                                probe_queue, latency, GRANT_LATENCY_LIMIT));
  endfunction

  function automatic void probe_resolved(int queue);
    if (probe_pending && probe_booked && queue == probe_queue)
      probe_pending = 1'b0;
  endfunction

  task automatic grant_once(int queue, int lane, bit without_credit = 1'b0, longint not_before = 0);
    force_queue = queue;
    force_lane = lane;
    force_without_credit = without_credit;
    force_not_before = not_before;
    force_pending = 1'b1;
    while (force_pending)
      @(posedge clk_core);
  endtask

  function automatic void pause_ports(bit [15:0] mask);
    pause_mask = mask;
  endfunction

  function automatic void clear_holds();
    for (int q = 0; q < MAX_VOQ; q++) begin
      hold_onchip[q] = 1'b0;
      hold_dram[q] = 1'b0;
    end
  endfunction
