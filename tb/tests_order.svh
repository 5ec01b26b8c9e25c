  // ORDER, CREDITS AND CAPACITY

  task automatic wait_dispatched(input int tag, input longint timeout, input string what);
    longint start = cycle;
    while (outstanding.exists(tag) || tag_in_queue(tag)) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: tag %0d not dispatched after %0d cycles", what, tag, timeout));
        if (outstanding.exists(tag)) begin
          note($sformatf("tag %0d die %0d deadline %0d accepted at cycle %0d", tag,
                         field_die(outstanding[tag].data), field_deadline(outstanding[tag].data),
                         outstanding[tag].accepted));
          dump_state(outstanding[tag].channel);
        end
        return;
      end
    end
  endtask

  function automatic bit tag_in_queue(input int tag);
    foreach (cmd_queue[i])
      if (field_tag(cmd_queue[i]) == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int position_of(input int tag);
    foreach (dispatch_order[i])
      if (dispatch_order[i] == tag)
        return i;
    return -1;
  endfunction

  // CAPACITY
  // Four late commands fill the warning queue with miss_ready low, so pops stop on an empty
  // heap. Of 1,024 more commands, 1,023 are taken and the last waits at the port. The first
  // round clamps every key to the same offset. The second gives each key its own offset in a
  // shuffled order, so every node down to the leaves holds a key that must come out in its
  // turn, and every channel has credits for the whole round so the dispatch order is the pop
  // order.
  task automatic test_capacity();
    int tags [1024];
    int rank [1024];
    int expected_order [1024];
    longint accepted_before;
    longint dispatched_before;
    longint round_start;
    int first;
    bit [31:0] base;
    watchdog_cycles = cycle + 40_000;
    power_on();
    set_time(80, 1000);
    for (int round = 0; round < 2; round++) begin
      round_start = cycle;
      if (round == 1) begin
        for (int channel = 0; channel < 16; channel++)
          reg_write(ADDR_CREDIT + 4 * channel, 255);
        reg_write(ADDR_CNT_PARKED, 0);
      end
      dispatched_before = sb_count_dispatched;
      miss_hold = 1'b1;
      for (int i = 0; i < 4; i++)
        send_command(make_command(i * 8, 0, 0, 0, 32'h0));
      while (sb_count_dispatched < dispatched_before + 4 && cycle < round_start + 10_000)
        @(posedge clk);
      wait_cycles(30);
      if (miss_expected.size() != 4)
        fail($sformatf("%0d warnings owed, 4 expected", miss_expected.size()));

      // Ranks 0 to 1,022 shuffled, and the last rank for the command that waits
      for (int i = 0; i < 1023; i++)
        rank[i] = i;
      for (int i = 1022; i > 0; i--) begin
        int j = $urandom_range(i);
        int swap = rank[i];
        rank[i] = rank[j];
        rank[j] = swap;
      end
      rank[1023] = 1023;

      first = dispatch_order.size();
      accepted_before = accepted_total;
      base = bench_now() + 3000;
      for (int i = 0; i < 1024; i++) begin
        bit [31:0] deadline = (round == 0) ? 32'h0100_0000 + i : base + 32'(400 * rank[i]);
        bit [127:0] d = make_command(i % 128, i % 3, i % 2, i % 5, deadline);
        tags[i] = field_tag(d);
        expected_order[rank[i]] = tags[i];
        send_command(d);
      end
      while (accepted_total - accepted_before < 1023 && cycle < round_start + 20_000)
        @(posedge clk);
      wait_cycles(2000);
      if (accepted_total - accepted_before != 1023)
        fail($sformatf("%0d commands taken with the heap stopped, 1023 expected",
                       accepted_total - accepted_before));
      if (cmd_ready)
        fail("cmd_ready high with 1,023 keys held");
      if (!cmd_valid || field_tag(cmd_data) != tags[1023])
        fail("the 1,024th command is not waiting at the port");
      if (sb_count_dispatched != dispatched_before + 4)
        fail($sformatf("%0d dispatches while the warning queue was full",
                       sb_count_dispatched - dispatched_before - 4));
      reg_expect(ADDR_HEAP_ENTRIES, 1023, 32'h3FF);
      // The waiting command of the first round is taken once pops resume
      reg_expect(ADDR_CNT_ACCEPTED, 1027 + 1028 * round);

      miss_hold = 1'b0;
      for (int channel = 0; channel < 16; channel++)
        credits_automatic(channel, 2, 20);
      wait_drained(12000, "capacity");
      foreach (tags[i])
        if (position_of(tags[i]) < 0)
          fail($sformatf("tag %0d never dispatched", tags[i]));
      if (round == 1) begin
        reg_expect(ADDR_CNT_PARKED, 0);
        for (int i = 0; i < 1024 && first + i < dispatch_order.size(); i++) begin
          if (dispatch_order[first + i] != expected_order[i]) begin
            fail($sformatf("full heap: dispatch %0d is tag %0d, tag %0d (rank %0d) expected",
                           i, dispatch_order[first + i], expected_order[i], i));
            break;
          end
        end
      end
      check_counters();
    end
  endtask

  // STARVED CHANNEL
  // Channel 0 holds the 40 earliest deadlines without credits while channels 1 to 15 keep
  // flowing; its commands leave in pop order when credits come back, each predicted at
  // its own dispatch.
  task automatic test_starved();
    int starved_tags [40];
    int others = 300;
    int first_other;
    bit [31:0] data;
    watchdog_cycles = cycle + 60_000;
    power_on();
    set_time(4, 0);
    reg_write(ADDR_CREDIT, 0);
    for (int channel = 1; channel < 16; channel++)
      credits_automatic(channel, 10, 40);
    for (int i = 0; i < 40; i++) begin
      bit [127:0] d = make_command(i % 8, 0, 0, 0, bench_now() + 100 + i);
      starved_tags[i] = field_tag(d);
      send_command(d);
    end
    first_other = dispatch_order.size();
    for (int i = 0; i < others; i++)
      send_command(make_command(8 + $urandom_range(119), $urandom_range(2), 0, 0,
                                bench_now() + 4000 + i));
    drain_with_starved_channel(0, 20000);
    if (dispatch_order.size() - first_other != others)
      fail($sformatf("%0d of %0d commands of channels 1 to 15 dispatched",
                     dispatch_order.size() - first_other, others));
    reg_expect(ADDR_CNT_PARKED, 40);

    // Time passes, so each prediction at release is later than at the pop
    wait_cycles(3000);
    first_other = dispatch_order.size();
    for (int i = 0; i < 40; i++) begin
      return_credits(0, 1);
      wait_cycles(3);
    end
    wait_drained(2000, "starved");
    for (int i = 0; i < 40; i++)
      if (dispatch_order[first_other + i] != starved_tags[i])
        fail($sformatf("channel 0 released tag %0d as number %0d, tag %0d expected",
                       dispatch_order[first_other + i], i, starved_tags[i]));
    reg_expect(ADDR_PARKED, 0, 32'h7FF);

    // Parked X and a new Y of the same channel popped as the credit returns
    credit_auto[3] = 1'b0;
    wait_cycles(60);
    set_time(65535, 1000);
    reg_write(ADDR_CREDIT + 4 * 3, 0);
    for (int offset = 0; offset <= 10; offset++) begin
      bit [127:0] x = make_command(24 + offset % 8, 0, 0, 0, 32'd5000);
      bit [127:0] y = make_command(24 + (offset + 3) % 8, 0, 0, 0, 32'd6000);
      send_command(x);
      wait_cycles(60);
      reg_expect(ADDR_PARKED, 1, 32'h7FF);
      @(negedge clk);
      send_command(y);
      wait_cycles(offset);
      return_credits(3, 1);
      wait_dispatched(field_tag(x), 200, "parked X");
      wait_cycles(40);
      if (!outstanding.exists(field_tag(y)))
        fail($sformatf("credit return at offset %0d: Y left with the single credit", offset));
      return_credits(3, 1);
      wait_dispatched(field_tag(y), 200, "Y");
      if (position_of(field_tag(y)) < position_of(field_tag(x)))
        fail($sformatf("credit return at offset %0d: Y (deadline 6000) left before parked X (deadline 5000)",
                       offset));
    end
    wait_drained(1000, "parked order");
    check_counters();
  endtask

  // EARLIER DEADLINE ACCEPTED AFTER A COMMAND WAS PARKED
  // Deadline order asks U to leave first; the parked list keeps pop order.
  task automatic test_parked_deadline();
    watchdog_cycles = cycle + 20_000;
    power_on();
    set_time(65535, 1000);
    reg_write(ADDR_CREDIT + 4 * 3, 0);
    for (int round = 0; round < 4; round++) begin
      bit [127:0] x = make_command(24 + round, 0, 0, 0, 32'd5000);
      bit [127:0] u = make_command(28 + round, 0, 0, 0, 32'd4000);
      send_command(x);
      wait_cycles(60);
      send_command(u);
      wait_cycles(60);
      reg_expect(ADDR_PARKED, 2, 32'h7FF);
      return_credits(3, 2);
      wait_dispatched(field_tag(x), 200, "X");
      wait_dispatched(field_tag(u), 200, "U");
      if (position_of(field_tag(u)) > position_of(field_tag(x)))
        fail($sformatf("round %0d: U (deadline 4000) left after X (deadline 5000), which was parked first",
                       round));
    end
    wait_drained(1000, "parked deadline");
  endtask

  // OVERDUE AND FAR DEADLINES
  // The output is held while the mix is accepted, then the order must follow the clamped keys.
  task automatic test_deadlines();
    bit [31:0] now_value;
    int mix [$];
    int first;
    int rounds = 6;
    watchdog_cycles = cycle + 40_000;
    power_on();
    set_time(80, 2_000_000);
    for (int channel = 0; channel < 16; channel++)
      credits_automatic(channel, 2, 10);
    for (int round = 0; round < rounds; round++) begin
      int order [$];
      disp_hold = 1'b1;
      for (int i = 0; i < 8; i++)
        send_command(make_command(i, 0, 0, 0, bench_now() + 10));
      while (!disp_valid)
        @(posedge clk);
      wait_cycles(60);
      first = dispatch_order.size();
      now_value = bench_now();
      mix.delete();
      for (int i = 0; i < 24; i++) begin
        bit [31:0] deadline;
        bit [127:0] d;
        case (i % 8)
          0: deadline = now_value - 1_570_000 - $urandom_range(1000);
          1: deadline = now_value + 790_000 + $urandom_range(1000);
          2: deadline = now_value + 5_000_000 + $urandom_range(1000);
          3: deadline = now_value + (1 << 20) + $urandom_range(100);
          4: deadline = now_value - 32'h7FFF_FF00;
          5: deadline = now_value + 32'h7FFF_FF00;
          default: deadline = now_value + $urandom_range(3000) - 200;
        endcase
        d = make_command(16 + $urandom_range(111), $urandom_range(2), 0, 0, deadline);
        mix.push_back(field_tag(d));
        send_command(d);
      end
      while (cmd_queue.size() > 0 || cmd_valid)
        @(posedge clk);
      wait_cycles(100);
      disp_hold = 1'b0;
      wait_drained(2000, "deadlines");

      // The mix leaves in clamped key order; 8 ticks cover the time it took to accept it
      for (int i = first; i < dispatch_order.size(); i++)
        foreach (mix[j])
          if (mix[j] == dispatch_order[i])
            order.push_back(dispatch_order[i]);
      if (order.size() != mix.size())
        fail($sformatf("round %0d: %0d of %0d commands dispatched", round, order.size(),
                       mix.size()));
      for (int i = 0; i + 1 < order.size(); i++) begin
        bit [31:0] key_a = key_offset(dispatch_deadline[order[i]], now_value);
        bit [31:0] key_b = key_offset(dispatch_deadline[order[i + 1]], now_value);
        if ($signed(key_a - key_b) > 8)
          fail($sformatf("round %0d: tag %0d (key now + %0d) left before tag %0d (key now + %0d)",
                         round, order[i], $signed(key_a - now_value), order[i + 1],
                         $signed(key_b - now_value)));
      end
    end
    reg_expect(ADDR_STATUS, 0, 32'h2);
    check_counters();
  endtask

  // LONGEST PARKED LIST
  // Channel 6 is starved while the store fills with its commands, parked one at a time so that
  // the pop order is the accept order, with the deadlines shuffled. The first credit releases
  // the earliest key, later credits the head. Traffic for the channel then keeps the list full
  // while it drains. Next, every channel has parked commands and credits, and channel 6 gets
  // its credit after all the others. Last, each channel in turn goes through the record cases.
  localparam int RELEASE_QUIET_CYCLES = 8;     // credit to disp_valid, no other channel eligible
  localparam int RELEASE_LOADED_CYCLES = 54;   // every other channel eligible

  task automatic release_one(input int channel, output int delay);
    int dispatched_before = dispatch_order.size();
    longint start = cycle;
    int tag;
    delay = -1;
    return_credits(channel, 1);
    while (dispatch_order.size() == dispatched_before && cycle - start < 5000)
      @(posedge clk);
    if (dispatch_order.size() == dispatched_before) begin
      fail($sformatf("channel %0d: no release within 5000 cycles of its credit", channel));
      dump_state(channel);
      return;
    end
    tag = dispatch_order[dispatched_before];
    delay = int'(dispatch_rise_cycle[tag] - credit_seen_cycle[channel]);
    wait_cycles(40);
    if (dispatch_order.size() != dispatched_before + 1)
      fail($sformatf("channel %0d: %0d commands left on one credit", channel,
                     dispatch_order.size() - dispatched_before));
    if (delay < 0 || delay > RELEASE_QUIET_CYCLES)
      fail($sformatf("channel %0d: tag %0d left %0d cycles after its credit on a quiet block",
                     channel, tag, delay));
  endtask

  task automatic test_release_worst();
    int channel = 6;
    int rank [1024];
    int at;
    int delay;
    int worst = 0;
    int early;
    int records = 0;
    longint window = 4000;
    longint start_dispatched;
    longint dispatches;
    bit [127:0] waiting;
    bit [31:0] base;
    watchdog_cycles = cycle + 80_000;
    power_on();
    set_time(1, 100_000);
    reg_write(ADDR_CREDIT + 4 * channel, 0);
    list_model_on[channel] = 1'b1;

    // A list of one
    send_command(make_command(channel * 8, 0, 0, 0, bench_now() + 50_000));
    wait_cycles(60);
    reg_expect(ADDR_PARKED, 1, 32'h7FF);
    release_one(channel, delay);
    note($sformatf("a list of one is released %0d cycles after its credit", delay));

    // Ranks shuffled, the earliest away from head and tail
    for (int i = 0; i < 1024; i++)
      rank[i] = i;
    for (int i = 1023; i > 0; i--) begin
      int j = $urandom_range(i);
      int swap = rank[i];
      rank[i] = rank[j];
      rank[j] = swap;
    end
    at = $urandom_range(923, 100);
    foreach (rank[i]) begin
      if (rank[i] == 0) begin
        rank[i] = rank[at];
        rank[at] = 0;
        break;
      end
    end

    // Fill the store. Each command is popped and parked within 12 cycles of its accept, before
    // the next one is eligible.
    base = bench_now() + 200_000;
    for (int i = 0; i < 1024; i++) begin
      send_command(make_command(channel * 8 + i % 8, i % 3, i % 2, i % 5,
                                base + 32'(16 * rank[i])));
      while (cmd_queue.size() > 0)
        @(posedge clk);
      wait_cycles(12);
    end
    waiting = make_command(channel * 8, 0, 0, 0, base - 1000);
    send_command(waiting);
    wait_cycles(200);
    if (cmd_ready)
      fail("cmd_ready high with 1,024 commands parked");
    if (!cmd_valid || field_tag(cmd_data) != field_tag(waiting))
      fail("the 1,025th command is not waiting at the port");
    reg_expect(ADDR_PARKED, 1024, 32'h7FF);
    reg_expect(ADDR_HEAP_ENTRIES, 0, 32'h3FF);
    reg_expect(ADDR_CNT_PARKED, 1025);
    note($sformatf("1,024 parked, the earliest key at position %0d", at));

    // The record leaves first
    release_one(channel, delay);
    $display("FIGURE release_worst_cycles %0d", delay);

    // The waiting command, earliest of all, is appended since the record is used
    wait_cycles(60);
    reg_expect(ADDR_PARKED, 1024, 32'h7FF);
    for (int i = 0; i < 5; i++)
      release_one(channel, delay);

    // Traffic for the channel while its credits come back. Rising deadlines keep the pop
    // order equal to the accept order.
    credits_automatic(channel, 2, 10);
    return_credits(channel, 8);
    traffic_stop = 1'b0;
    fork
      begin
        int i = 0;
        while (!traffic_stop) begin
          while (cmd_queue.size() < 2) begin
            send_command(make_command(channel * 8 + i % 8, 0, 0, 0,
                                      base + 100_000 + 32'(i)));
            i++;
          end
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(200);
    start_dispatched = dispatched_total;
    wait_cycles(window);
    dispatches = dispatched_total - start_dispatched;
    traffic_stop = 1'b1;
    $display("FIGURE release_traffic_dispatches %0d", dispatches);
    if (dispatches * 4 < window)
      fail($sformatf("%0d dispatches in %0d cycles from a full list with traffic, below one every four",
                     dispatches, window));

    // The rest is dropped by a reset. The commands still queued at the port enter after it.
    credit_auto[channel] = 1'b0;
    wait_cycles(40);
    @(negedge clk);
    power_on();
    reg_expect(ADDR_PARKED, 0, 32'h7FF);
    wait_drained(2000, "after the reset");
    set_time(1, 100_000);

    // Every channel eligible: four parked on each, credits for the others first
    for (int other = 0; other < 16; other++)
      reg_write(ADDR_CREDIT + 4 * other, 0);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(8);
      for (int other = 0; other < 16; other++)
        send_command(make_command(other * 8 + round, 0, 0, 0, bench_now() + 10_000));
    end
    wait_sent();
    wait_cycles(100);
    reg_expect(ADDR_PARKED, 64, 32'h7FF);
    for (int round = 0; round < 4; round++) begin
      longint rises_before = channel_rises[channel];
      longint start = cycle;
      for (int other = 0; other < 16; other++)
        if (other != channel)
          return_credits(other, 1);
      wait_cycles(2);
      return_credits(channel, 1);
      while (channel_rises[channel] == rises_before && cycle - start < 2000)
        @(posedge clk);
      delay = int'(channel_last_rise[channel] - credit_seen_cycle[channel]);
      if (delay > worst)
        worst = delay;
      if (channel_rises[channel] == rises_before || delay > RELEASE_LOADED_CYCLES)
        fail($sformatf("round %0d: channel %0d left %0d cycles after its credit, with every channel eligible",
                       round, channel, delay));
      while ((outstanding.size() != 48 - 16 * round || disp_valid) && cycle - start < 2000)
        @(posedge clk);
      wait_cycles(20);
    end
    $display("FIGURE release_loaded_cycles %0d", worst);
    wait_drained(2000, "every channel eligible");

    // Record cases on every channel, each without credits
    for (int other = 0; other < 16; other++) begin
      record_compare(other);
      record_tail_release(other);
      record_leave_park(other, early);
      records += early;
    end
    note($sformatf("leave and park: N became the record in %0d of 176 cases", records));
    wait_drained(2000, "record cases");
    check_counters();
  endtask

  // RECORD CASES
  task automatic park_one(input bit [127:0] d);
    send_command(d);
    while (cmd_queue.size() > 0)
      @(posedge clk);
    wait_cycles(12);
  endtask

  // Later keys parked behind the record must not move it. With keys 5000, 4000, 4500 and 4200
  // the first release is the 4000 one, and the rest leave in pop order.
  task automatic record_compare(input int channel);
    bit [31:0] base = bench_now() + 20_000;
    int delay;
    list_model_on[channel] = 1'b1;
    park_one(make_command(channel * 8 + 0, 0, 0, 0, base + 1000));
    park_one(make_command(channel * 8 + 1, 0, 0, 0, base));
    park_one(make_command(channel * 8 + 2, 0, 0, 0, base + 500));
    park_one(make_command(channel * 8 + 3, 0, 0, 0, base + 200));
    repeat (4)
      release_one(channel, delay);
    list_model_on[channel] = 1'b0;
  endtask

  // The record leaves from the tail, so the tail goes back to its predecessor. The next park
  // writes the link into the predecessor's high word, which must keep the predecessor's own
  // bits 95:64. The two commands get complementary flash addresses so that a mix-up shows in
  // the predecessor's dispatched word.
  task automatic record_tail_release(input int channel);
    bit [31:0] base = bench_now() + 20_000;
    bit [127:0] predecessor = make_command(channel * 8 + 4, 0, 0, 0, base + 1000);
    bit [127:0] record = make_command(channel * 8 + 5, 0, 0, 0, base);
    int delay;
    record[95:66] = ~predecessor[95:66];
    list_model_on[channel] = 1'b1;
    park_one(predecessor);
    park_one(record);
    release_one(channel, delay);
    park_one(make_command(channel * 8 + 6, 0, 0, 0, base + 500));
    release_one(channel, delay);
    release_one(channel, delay);
    list_model_on[channel] = 1'b0;
  endtask

  // H and then B parked, B the record behind the head. N, earlier still, is popped while the
  // credit comes back at offsets 0 to 10, so that at some offsets N parks in the cycle in which
  // B leaves. N is then only appended, and H must still link past B to N. The list model stays
  // off, since the order depends on the race.
  task automatic record_leave_park(input int channel, output int early);
    early = 0;
    for (int offset = 0; offset <= 10; offset++) begin
      bit [31:0] base = bench_now() + 20_000;
      bit [127:0] h = make_command(channel * 8 + 1, 0, 0, 0, base + 2000);
      bit [127:0] b = make_command(channel * 8 + 2, 0, 0, 0, base + 1000);
      bit [127:0] n = make_command(channel * 8 + 3, 0, 0, 0, base);
      int dispatched_before;
      int first;
      longint start;
      string seen = "";
      park_one(h);
      park_one(b);
      @(negedge clk);
      send_command(n);
      wait_cycles(offset);
      dispatched_before = dispatch_order.size();
      return_credits(channel, 1);
      wait_next_dispatch(dispatched_before, 200, "leave and park", first);
      return_credits(channel, 2);
      start = cycle;
      while (dispatch_order.size() < dispatched_before + 3 && cycle - start < 200)
        @(posedge clk);
      wait_cycles(20);
      for (int i = dispatched_before; i < dispatch_order.size(); i++)
        seen = $sformatf("%s%s", seen, (dispatch_order[i] == field_tag(h)) ? "H" :
                                       (dispatch_order[i] == field_tag(b)) ? "B" :
                                       (dispatch_order[i] == field_tag(n)) ? "N" : "?");
      if (seen == "NHB")
        early++;
      else if (seen != "BHN")
        fail($sformatf("channel %0d, offset %0d: left in the order %s, NHB or BHN expected",
                       channel, offset, seen));
      if (outstanding_per_channel[channel] != 0) begin
        fail($sformatf("channel %0d, offset %0d: %0d commands still held", channel, offset,
                       outstanding_per_channel[channel]));
        return;
      end
    end
  endtask
