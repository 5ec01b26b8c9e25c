  // SCOREBOARD
  bit [31:0] miss_expected [$];          // warnings owed by dispatched commands
  bit [31:0] miss_early [$];             // warnings seen ahead of their command
  longint    main_release_cycle = -1_000_000;
  bit        stall_history [4096];
  longint    dispatch_rise_cycle [int];
  longint    dispatch_order [$];         // tags in the order of their rise
  bit [31:0] dispatch_prediction [int];  // by tag, kept for directed checks
  bit [31:0] dispatch_deadline [int];
  longint    accept_cycle_of [int];
  longint    last_completion_cycle = 0;
  string     die_history [128][$];       // recent events per die, printed with a mismatch

  function automatic void die_event(input int die, input string text);
    die_history[die].push_back($sformatf("cycle %0d %s", cycle, text));
    if (die_history[die].size() > 6)
      void'(die_history[die].pop_front());
  endfunction

  function automatic bit [31:0] transfer_ticks(input bit [127:0] d);
    return 32'(16'(field_size(d) * int'(sb_rate[field_channel(d)])));
  endfunction

  // Latency entry of a read made in cycle read, as a range while a LAT_DATA write is in flight
  function automatic void latency_range(input int die, input int latency_class,
                                        input longint read, output bit [31:0] low,
                                        output bit [31:0] high);
    bit [31:0] other = 32'(sb_lat_other[die][latency_class]);
    low = 32'(sb_lat[die][latency_class]);
    high = low;
    if (read <= sb_lat_other_until[die][latency_class]) begin
      if (other < low)
        low = other;
      else
        high = other;
    end
  endfunction

  function automatic void service_range(input bit [127:0] d, input longint read,
                                        output bit [31:0] low, output bit [31:0] high);
    latency_range(field_die(d), field_class(d), read, low, high);
    low += transfer_ticks(d);
    high += transfer_ticks(d);
  endfunction

  // Die state

  function automatic void apply_completion(input completion_t c, inout bit [31:0] low,
                                           inout bit [31:0] high);
    low = smax(c.now_low, low + c.correction_low);
    high = smax(c.now_high, high + c.correction_high);
  endfunction

  // Applies the completions that are too old to follow a new operation, and merges the
  // candidates that have applied the same completions.
  function automatic void die_normalize(input int die, input longint now_cycle);
    busy_candidate_t merged [$];
    int smallest;
    foreach (die_candidates[die][i]) begin
      busy_candidate_t c = die_candidates[die][i];
      while (c.applied < die_completions[die].size()
             && die_completions[die][c.applied].seen < now_cycle - ORDER_WINDOW) begin
        apply_completion(die_completions[die][c.applied], c.low, c.high);
        c.applied++;
      end
      die_candidates[die][i] = c;
    end
    foreach (die_candidates[die][i]) begin
      bit found = 1'b0;
      foreach (merged[j]) begin
        if (merged[j].applied == die_candidates[die][i].applied) begin
          merged[j].low = smin(merged[j].low, die_candidates[die][i].low);
          merged[j].high = smax(merged[j].high, die_candidates[die][i].high);
          found = 1'b1;
        end
      end
      if (!found)
        merged.push_back(die_candidates[die][i]);
    end
    smallest = die_completions[die].size();
    foreach (merged[j])
      if (merged[j].applied < smallest)
        smallest = merged[j].applied;
    repeat (smallest)
      void'(die_completions[die].pop_front());
    foreach (merged[j])
      merged[j].applied -= smallest;
    die_candidates[die] = merged;
  endfunction

  function automatic void die_settle(input int die, output bit [31:0] low, output bit [31:0] high);
    die_normalize(die, 64'h3FFF_FFFF_FFFF_FFFF);
    low = die_candidates[die][0].low;
    high = die_candidates[die][0].high;
  endfunction

  function automatic void vt_touch(input int die, input longint effective);
    longint distance = effective - vt_last_op[die];
    if (distance <= ORDER_WINDOW && distance >= -ORDER_WINDOW)
      vt_unsure[die] = 1'b1;
    vt_last_op[die] = effective;
  endfunction

  function automatic void die_sweep(input bit [31:0] low, input bit [31:0] high);
    busy_candidate_t c;
    c.low = low;
    c.high = high;
    c.applied = 0;
    for (int die = 0; die < 128; die++) begin
      die_completions[die].delete();
      die_candidates[die].delete();
      die_candidates[die].push_back(c);
      vt_low[die] = low;
      vt_high[die] = high;
      vt_unsure[die] = 1'b0;
      vt_last_op[die] = -1000;
      die_history[die].delete();
    end
  endfunction

  // The scrub sets a stale time to now at its next visit. Tests wait a full scrub round
  // after a jump of the time base before they use the dies again.
  function automatic void sb_scrub_after_jump();
    longint interval = (sb_scrub_interval < 8) ? 8 : sb_scrub_interval;
    bit [31:0] scrub_low = now_low(cycle);
    bit [31:0] scrub_high = now_high(cycle + 128 * interval + 64);
    for (int die = 0; die < 128; die++) begin
      bit [31:0] low;
      bit [31:0] high;
      die_settle(die, low, high);
      if (stale_time(low, scrub_low) || stale_time(high, scrub_low)) begin
        die_candidates[die][0].low = scrub_low;
        die_candidates[die][0].high = scrub_high;
      end
      if (stale_time(vt_low[die], scrub_low) || stale_time(vt_high[die], scrub_low)) begin
        vt_low[die] = scrub_low;
        vt_high[die] = scrub_high;
      end
    end
  endfunction

  // Dispatch prediction: any now of the six cycles before the rise, and any order of the
  // completions that reached the block within ORDER_WINDOW cycles before it. Cycles in which
  // the output was stalled are not counted, because a predicted command waits in the
  // pipeline behind a held output.
  function automatic void check_prediction(input bit [127:0] d, input bit [31:0] prediction,
                                           input longint rise);
    int die = field_die(d);
    longint window_start = moving_cycles_before(rise, 7);
    bit [31:0] low_now = now_low(window_start);
    bit [31:0] high_now = now_high(rise);
    busy_candidate_t next [$];
    bit [31:0] shown_low;
    bit [31:0] shown_high;
    bit [31:0] service;
    bit [31:0] service_high;
    service_range(d, window_start, service, service_high);
    die_normalize(die, window_start + 7);
    foreach (die_candidates[die][i]) begin
      bit [31:0] low = die_candidates[die][i].low;
      bit [31:0] high = die_candidates[die][i].high;
      int applied = die_candidates[die][i].applied;
      forever begin
        bit [31:0] expect_low = smax(low_now, low) + service;
        bit [31:0] expect_high = smax(high_now, high) + service_high;
        if (i == 0) begin
          shown_low = expect_low;
          shown_high = expect_high;
        end
        if (in_range(prediction, expect_low, expect_high)) begin
          bit known = 1'b0;
          foreach (next[j])
            if (next[j].applied == applied)
              known = 1'b1;
          if (!known)
            next.push_back('{prediction, prediction, applied});
        end
        if (applied >= die_completions[die].size())
          break;
        apply_completion(die_completions[die][applied], low, high);
        applied++;
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("tag %0d die %0d: prediction %0d, expected %0d..%0d (now %0d..%0d, service %0d, %0d recent completions)",
                     field_tag(d), die, prediction, shown_low, shown_high, low_now, high_now,
                     service, die_completions[die].size()));
      foreach (die_history[die][i])
        note($sformatf("die %0d history: %s", die, die_history[die][i]));
      next.push_back('{prediction, prediction, die_completions[die].size()});
    end
    die_candidates[die] = next;
    die_event(die, $sformatf("dispatch tag %0d predicted %0d, service %0d", field_tag(d),
                             prediction, service));
    vt_low[die] = smax(vt_low[die], prediction);
    vt_high[die] = smax(vt_high[die], prediction);
    vt_touch(die, window_start + 4);
  endfunction

  // Order

  // Start of a window of count cycles before a rise, not counting the cycles in which the
  // output or the warning queue was stalled, since the pipeline holds its commands then.
  function automatic longint moving_cycles_before(input longint rise, input int count);
    longint t = rise;
    int moving = 0;
    while (moving < count && t > rise - 4000) begin
      t--;
      if (!stall_history[t % 4096])
        moving++;
    end
    return t;
  endfunction

  // Earliest cycle in which a command whose disp_valid rose at rise can have been popped,
  // with a margin for parked commands re-entering ahead of it
  function automatic longint pop_lower_bound(input longint rise);
    return moving_cycles_before(rise, 6) - 4;
  endfunction

  function automatic void check_order(input int tag, input longint rise);
    outstanding_t x = outstanding[tag];
    longint earliest_pop = pop_lower_bound(rise);
    foreach (outstanding[other]) begin
      outstanding_t y = outstanding[other];
      if (other == tag)
        continue;
      if (!later32(x.offset_low, y.offset_high))
        continue;
      if (y.channel == x.channel) begin
        if (y.accepted + 24 <= x.accepted)
          fail($sformatf("channel %0d: tag %0d (key %0d) left ahead of tag %0d (key %0d), accepted %0d cycles earlier",
                         x.channel, tag, x.offset_low, other, y.offset_high,
                         x.accepted - y.accepted));
      end else if (!channel_dirty[x.channel] && !channel_dirty[y.channel]
                   && y.accepted + 24 <= earliest_pop) begin
        fail($sformatf("tag %0d (channel %0d, key %0d) left ahead of eligible tag %0d (channel %0d, key %0d, accepted cycle %0d)",
                       tag, x.channel, x.offset_low, other, y.channel, y.offset_high,
                       y.accepted));
      end
    end
  endfunction

  // Parked lists

  // Key a earlier than key b, as the heap compares its 22-bit offsets
  function automatic bit key_earlier(input bit [31:0] a, input bit [31:0] b);
    bit [21:0] distance = b[21:0] - a[21:0];
    return distance != 0 && !distance[21];
  endfunction

  function automatic void list_clear();
    for (int channel = 0; channel < 16; channel++) begin
      list_model_on[channel] = 1'b0;
      list_tags[channel].delete();
      list_record[channel] = RECORD_EMPTY;
    end
  endfunction

  function automatic void list_park(input int channel, input int tag);
    int record = list_record[channel];
    if (list_tags[channel].size() == 0) begin
      list_record[channel] = tag;
    end else if (record >= 0) begin
      // Nested, because Verilator reads outstanding[record] even when record < 0, and the read
      // adds an entry under a negative tag
      if (key_earlier(outstanding[tag].offset_high, outstanding[record].offset_low))
        list_record[channel] = tag;
    end
    list_tags[channel].push_back(tag);
  endfunction

  function automatic int list_next(input int channel);
    if (list_tags[channel].size() == 0)
      return -1;
    if (list_record[channel] >= 0)
      return list_record[channel];
    return list_tags[channel][0];
  endfunction

  function automatic void list_leave(input int channel, input int tag);
    foreach (list_tags[channel][i]) begin
      if (list_tags[channel][i] == tag) begin
        list_tags[channel].delete(i);
        break;
      end
    end
    list_record[channel] = (list_tags[channel].size() > 0) ? RECORD_USED : RECORD_EMPTY;
  endfunction

  function automatic void list_check_release(input int channel, input int tag);
    int expected = list_next(channel);
    if (tag != expected)
      fail($sformatf("channel %0d released tag %0d (deadline %0d), the model releases tag %0d (deadline %0d%s)",
                     channel, tag, field_deadline(outstanding[tag].data), expected,
                     (expected >= 0) ? field_deadline(outstanding[expected].data) : 0,
                     (expected == list_record[channel]) ? ", the record" : ", the head"));
    list_leave(channel, tag);
  endfunction

  // Port events

  function automatic void sb_accept(input bit [127:0] d, input longint accepted);
    int tag = field_tag(d);
    int die = field_die(d);
    outstanding_t o;
    bit [31:0] low_now = now_low(accepted);
    bit [31:0] high_now = now_high(accepted + 6);
    bit [31:0] service;
    bit [31:0] service_high;
    service_range(d, accepted, service, service_high);
    if (outstanding.exists(tag))
      fail($sformatf("bench reused tag %0d", tag));
    o.data = d;
    o.accepted = accepted;
    o.offset_low = key_offset(field_deadline(d), low_now);
    o.offset_high = key_offset(field_deadline(d), high_now);
    o.channel = field_channel(d);
    outstanding[tag] = o;
    accept_cycle_of[tag] = accepted;
    outstanding_per_channel[o.channel]++;
    if (list_model_on[o.channel])
      list_park(o.channel, tag);
    sb_count_accepted++;
    vt_low[die] = smax(low_now, vt_low[die]) + service;
    vt_high[die] = smax(high_now, vt_high[die]) + service_high;
    vt_touch(die, accepted + 3);
  endfunction

  function automatic void sb_dispatch_rise(input bit [127:0] d, input longint rise);
    int tag = field_tag(d);
    outstanding_t o;
    bit [31:0] prediction = d[127:96];
    int lateness;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("dispatch of tag %0d, which is not held by the block", tag));
      return;
    end
    o = outstanding[tag];
    if (d[95:0] != o.data[95:0])
      fail($sformatf("tag %0d: dispatched bits 95:0 %h differ from the accepted %h",
                     tag, d[95:0], o.data[95:0]));
    if (sb_credit[o.channel] < 1)
      fail($sformatf("tag %0d dispatched on channel %0d without a credit", tag, o.channel));
    check_prediction(o.data, prediction, rise);
    if (order_check_enable)
      check_order(tag, rise);
    if (list_model_on[o.channel])
      list_check_release(o.channel, tag);
    dispatch_rise_cycle[tag] = rise;
    dispatch_prediction[tag] = prediction;
    dispatch_deadline[tag] = field_deadline(o.data);
    dispatch_order.push_back(tag);
    channel_rises[o.channel]++;
    channel_last_rise[o.channel] = rise;

    lateness = $signed(prediction - field_deadline(o.data));
    if (lateness > int'(sb_miss_threshold)) begin
      bit [31:0] warning = {field_tag(o.data), (lateness > 65535) ? 16'hFFFF : 16'(lateness)};
      sb_count_misses++;
      if (miss_early.size() > 0) begin
        bit [31:0] seen = miss_early.pop_front();
        if (seen != warning)
          fail($sformatf("miss warning 0x%08h seen, 0x%08h expected for tag %0d", seen,
                         warning, tag));
      end else begin
        miss_expected.push_back(warning);
      end
    end
  endfunction

  function automatic void sb_dispatch_taken(input bit [127:0] d);
    int tag = field_tag(d);
    outstanding_t o;
    if (!outstanding.exists(tag))
      return;
    o = outstanding[tag];
    outstanding.delete(tag);
    outstanding_per_channel[o.channel]--;
    sb_credit[o.channel]--;
    sb_count_dispatched++;
    tag_used[tag] = 1'b0;
    ports_on_dispatch(o.data);
  endfunction

  function automatic void sb_miss_taken(input bit [31:0] warning);
    if (miss_expected.size() > 0) begin
      bit [31:0] owed = miss_expected.pop_front();
      if (owed != warning)
        fail($sformatf("miss warning 0x%08h seen, 0x%08h expected", warning, owed));
    end else begin
      miss_early.push_back(warning);
      if (miss_early.size() > 6)
        fail($sformatf("miss warning 0x%08h without a late dispatch", warning));
    end
  endfunction

  function automatic void sb_completion(input bit [31:0] data, input longint seen);
    int die = int'(data[31:25]);
    int latency_class = int'(data[24:22]);
    completion_t c;
    bit [31:0] latency_low;
    bit [31:0] latency_high;
    latency_range(die, latency_class, seen, latency_low, latency_high);
    c.correction_low = 32'(data[21:0]) - latency_high;
    c.correction_high = 32'(data[21:0]) - latency_low;
    c.now_low = now_low(seen);
    c.now_high = now_high(seen + 10);
    c.seen = seen;
    die_completions[die].push_back(c);
    die_event(die, $sformatf("completion class %0d actual %0d, correction %0d, now %0d..%0d",
                             latency_class, data[21:0], $signed(c.correction_low), c.now_low,
                             c.now_high));
    vt_low[die] = smax(c.now_low, vt_low[die] + c.correction_low);
    vt_high[die] = smax(c.now_high, vt_high[die] + c.correction_high);
    vt_touch(die, seen + 3);
    sb_count_completions++;
    last_completion_cycle = seen;
  endfunction

  // Main reset: everything held in the block is lost, registers return to reset values
  function automatic void sb_main_reset();
    foreach (outstanding[tag])
      tag_used[tag] = 1'b0;
    outstanding.delete();
    miss_expected.delete();
    miss_early.delete();
    for (int channel = 0; channel < 16; channel++) begin
      outstanding_per_channel[channel] = 0;
      sb_credit[channel] = 8;
      sb_rate[channel] = 1;
      channel_dirty[channel] = 1'b0;
    end
    sb_miss_threshold = 0;
    sb_scrub_interval = 4096;
    sb_default_latency = 100;
    sb_lat_index = 0;
    sb_die_index = 0;
    tick_div_register = 80;
    for (int die = 0; die < 128; die++)
      for (int k = 0; k < 8; k++) begin
        sb_lat[die][k] = 100;
        sb_lat_other_until[die][k] = -1;
      end
    sb_count_accepted = 0;
    sb_count_dispatched = 0;
    sb_count_misses = 0;
    sb_count_completions = 0;
    list_clear();
    ports_reset();
  endfunction

  // Main release at clk cycle released: now restarts at 0 and the sweep sets every die
  function automatic void sb_main_release(input longint released);
    time_restart(0, released, released + 4);
    time_previous = time_segment;
    die_sweep(0, now_high(released + 400));
    main_release_cycle = released;
  endfunction

  // MONITOR
  bit         disp_previous_valid = 1'b0;
  bit         disp_previous_taken = 1'b0;
  bit [127:0] disp_previous_data;
  bit         miss_previous_valid = 1'b0;
  bit         miss_previous_taken = 1'b0;
  bit [31:0]  miss_previous_data;
  longint     accepted_total = 0;
  longint     dispatched_total = 0;
  longint     last_accept_cycle = 0;

  always @(posedge clk) begin
    stall_history[cycle % 4096] <= (disp_valid && !disp_ready) || (miss_valid && !miss_ready);

    if (!rst_n && !scan_mode) begin
      if ((cmd_ready || cpl_ready || disp_valid || miss_valid) && cycle > 1)
        fail("a port is active while rst_n is low");
      disp_previous_valid <= 1'b0;
      miss_previous_valid <= 1'b0;
    end else begin
      if (cycle < main_release_cycle + 256 && (cmd_ready || cpl_ready))
        fail($sformatf("cmd_ready or cpl_ready high %0d cycles after rst_n rose, inside the sweep",
                       cycle - main_release_cycle));

      // Dispatch port
      if (disp_valid) begin
        if (disp_previous_valid && !disp_previous_taken) begin
          if (disp_data != disp_previous_data)
            fail("disp_data changed while disp_valid was held");
        end else begin
          sb_dispatch_rise(disp_data, cycle);
        end
        if (disp_ready) begin
          sb_dispatch_taken(disp_data);
          dispatched_total++;
        end
      end else if (disp_previous_valid && !disp_previous_taken) begin
        fail("disp_valid fell before its transfer");
      end
      disp_previous_valid <= disp_valid;
      disp_previous_taken <= disp_valid && disp_ready;
      disp_previous_data <= disp_data;

      // Miss warning port
      if (miss_valid) begin
        if (miss_previous_valid && !miss_previous_taken && miss_data != miss_previous_data)
          fail("miss_data changed while miss_valid was held");
        if (miss_ready)
          sb_miss_taken(miss_data);
      end else if (miss_previous_valid && !miss_previous_taken) begin
        fail("miss_valid fell before its transfer");
      end
      miss_previous_valid <= miss_valid;
      miss_previous_taken <= miss_valid && miss_ready;
      miss_previous_data <= miss_data;

      // Intake and completions
      if (cmd_valid && cmd_ready) begin
        sb_accept(cmd_data, cycle);
        accepted_total++;
        last_accept_cycle = cycle;
      end
      if (cpl_valid && cpl_ready)
        sb_completion(cpl_data, cycle);

      // Credits
      for (int channel = 0; channel < 16; channel++) begin
        if (credit_return[channel])
          credit_seen_cycle[channel] = cycle;
        if (credit_return[channel] && sb_credit[channel] < 255)
          sb_credit[channel]++;
        if (sb_credit[channel] <= 4)
          channel_dirty[channel] = 1'b1;
        else if (outstanding_per_channel[channel] == 0)
          channel_dirty[channel] = 1'b0;
      end
    end
  end

  // COMPLETION BUFFER MODEL
  // On a quiet block the predictor starts a slot read in the first cycle that finds an entry
  // and no read in flight, and takes the entry two cycles later, so cpl_ready follows from the
  // accepts alone. Any other predictor user delays the slot, so the model is switched on only
  // with the buffer empty and no command, window access or table access in the block.
  bit       cpl_model_on = 1'b0;
  int       cpl_model_held = 0;
  bit [1:0] cpl_model_reads = '0;        // slot reads one and two cycles ago

  task automatic cpl_model_start();
    @(negedge clk);
    cpl_model_held = 0;
    cpl_model_reads = '0;
    cpl_model_on = 1'b1;
  endtask

  always @(posedge clk) begin
    bit taken;
    bit granted;
    bit read;
    if (cpl_model_on && rst_n) begin
      taken = cpl_valid && cpl_ready;
      granted = cpl_model_reads[1];
      read = cpl_model_held != 0 && cpl_model_reads == 2'b00;
      if (cpl_ready != (cpl_model_held < 2))
        fail($sformatf("cpl_ready %0d with %0d completions in the two-entry buffer", cpl_ready,
                       cpl_model_held));
      cpl_model_held = cpl_model_held + int'(taken) - int'(granted);
      cpl_model_reads = {cpl_model_reads[0], read};
    end
  end

  // HELPERS FOR TESTS
  function automatic bit block_idle();
    return outstanding.size() == 0 && cmd_queue.size() == 0 && !cmd_valid
           && miss_expected.size() == 0 && miss_early.size() == 0 && !disp_valid && !miss_valid;
  endfunction

  task automatic wait_drained(input longint timeout, input string what);
    longint start = cycle;
    while (!block_idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d held, %0d queued, %0d warnings owed)",
                       what, timeout, outstanding.size(), cmd_queue.size(), miss_expected.size()));
        foreach (outstanding[tag]) begin
          note($sformatf("held: tag %0d die %0d deadline %0d accepted at cycle %0d", tag,
                         field_die(outstanding[tag].data), field_deadline(outstanding[tag].data),
                         outstanding[tag].accepted));
          dump_state(outstanding[tag].channel);
          break;
        end
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Block state as the registers show it, printed when something is stuck
  task automatic dump_state(input int channel);
    bit [31:0] heap;
    bit [31:0] parked;
    bit [31:0] credit;
    bit [31:0] accepted;
    bit [31:0] dispatched;
    reg_read(ADDR_HEAP_ENTRIES, heap);
    reg_read(ADDR_PARKED, parked);
    reg_read(ADDR_CREDIT + 4 * channel, credit);
    reg_read(ADDR_CNT_ACCEPTED, accepted);
    reg_read(ADDR_CNT_DISPATCHED, dispatched);
    note($sformatf("HEAP_ENTRIES %0d, PARKED %0d, CREDIT[%0d] %0d, CNT_ACCEPTED %0d, CNT_DISPATCHED %0d",
                   heap[9:0], parked[10:0], channel, credit[7:0], accepted, dispatched));
  endtask

  // Counters against the events the bench saw
  task automatic check_counters();
    reg_expect(ADDR_CNT_ACCEPTED, 32'(sb_count_accepted));
    reg_expect(ADDR_CNT_DISPATCHED, 32'(sb_count_dispatched));
    reg_expect(ADDR_CNT_MISSES, 32'(sb_count_misses));
    reg_expect(ADDR_CNT_COMPLETIONS, 32'(sb_count_completions));
    reg_expect(ADDR_HEAP_ENTRIES, 32'(0), 32'h3FF);
  endtask

  // Die windows against the model, on a quiet block
  task automatic check_die_windows(input int first, input int count);
    for (int die = first; die < first + count; die++) begin
      bit [31:0] vt;
      bit [31:0] bu;
      bit [31:0] low;
      bit [31:0] high;
      read_die(die, vt, bu);
      die_settle(die, low, high);
      if (!in_range(bu, low, high))
        fail($sformatf("DIE_BUSY of die %0d reads %0d, model %0d..%0d", die, bu, low, high));
      if (!vt_unsure[die] && !in_range(vt, vt_low[die], vt_high[die]))
        fail($sformatf("DIE_VT of die %0d reads %0d, model %0d..%0d", die, vt, vt_low[die],
                       vt_high[die]));
    end
  endtask

  task automatic sb_final_checks();
    if (miss_expected.size() > 0)
      fail($sformatf("%0d miss warnings never came out", miss_expected.size()));
    if (miss_early.size() > 0)
      fail($sformatf("%0d miss warnings without a late dispatch", miss_early.size()));
    if (outstanding.size() > 0)
      fail($sformatf("%0d accepted commands never dispatched", outstanding.size()));
  endtask
