  // RANDOM COMMANDS
  bit traffic_stop = 1'b0;
  bit reader_done = 1'b1;
  int reader_channel = -1;               // starved channel whose die windows the reader checks

  function automatic bit [31:0] bench_now();
    return now_high(cycle);
  endfunction

  // Deadlines: mostly near, some overdue and some beyond the clamp window
  function automatic bit [31:0] random_deadline();
    int pick = $urandom_range(99);
    bit [31:0] now_value = bench_now();
    if (pick < 70)
      return now_value + $urandom_range(4000);
    if (pick < 80)
      return now_value - $urandom_range(2_000_000, 1);
    if (pick < 90)
      return now_value + (1 << 20) - 100 + $urandom_range(3_000_000);
    return now_value + $urandom_range(20) - 10;
  endfunction

  function automatic bit [127:0] random_command(input int channel);
    int pick = $urandom_range(99);
    int operation = (pick < 60) ? 0 : (pick < 85) ? 1 : (pick < 95) ? 2 : 3;
    return make_command(channel * 8 + $urandom_range(7), operation, $urandom_range(1),
                        $urandom_range(20), random_deadline());
  endfunction

  function automatic int random_channel(input int first, input int last, input int skip);
    int channel;
    do
      channel = $urandom_range(last, first);
    while (channel == skip);
    return channel;
  endfunction

  // Register reads while traffic runs
  task automatic start_register_reader();
    reader_done = 1'b0;
    fork
      begin
        bit [31:0] data;
        while (!traffic_stop) begin
          reg_read(ADDR_CNT_ACCEPTED, data);
          reg_read(ADDR_CNT_DISPATCHED, data);
          reg_read(ADDR_STATUS, data);
          if (data[1])
            fail("STATUS.late set during normal traffic");
          reg_read(ADDR_HEAP_ENTRIES, data);
          reg_read(ADDR_PARKED, data);
          reg_read(ADDR_CNT_COMPLETIONS, data);
          if (reader_channel >= 0)
            check_idle_busy(reader_channel * 8 + $urandom_range(7));
          wait_cycles($urandom_range(40));
        end
        reader_done = 1'b1;
      end
    join_none
  endtask

  // A die whose channel has no credits has no dispatch and no completion, so its busy-until
  // holds still while the window read competes with the traffic for the predictor
  task automatic check_idle_busy(input int die);
    bit [31:0] vt;
    bit [31:0] bu;
    bit [31:0] low;
    bit [31:0] high;
    read_die(die, vt, bu);
    die_settle(die, low, high);
    if (!in_range(bu, low, high))
      fail($sformatf("DIE_BUSY of die %0d reads %0d under traffic, model %0d..%0d", die, bu,
                     low, high));
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (!reader_done)
      @(posedge clk);
  endtask

  // A channel left without credits holds parked commands only once the rest is drained
  task automatic drain_with_starved_channel(input int channel, input longint timeout);
    longint start = cycle;
    bit [31:0] data;
    while (outstanding.size() != outstanding_per_channel[channel] || cmd_queue.size() > 0
           || cmd_valid || disp_valid || miss_expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("other channels not drained while channel %0d starves", channel));
        break;
      end
    end
    wait_cycles(40);
    reg_expect(ADDR_PARKED, 32'(outstanding_per_channel[channel]), 32'h7FF);
    reg_expect(ADDR_HEAP_ENTRIES, 32'h0, 32'h3FF);
    note($sformatf("channel %0d holds %0d parked commands", channel,
                   outstanding_per_channel[channel]));
  endtask

  task automatic wait_completions_done(input longint timeout);
    longint start = cycle;
    while (die_service_count > 0 || cpl_queue.size() > 0 || cpl_valid) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail("completions still flowing");
        break;
      end
    end
    wait_cycles(ORDER_WINDOW + 8);
  endtask

  // WORKLOAD
  // One starved channel holds 40 parked commands while channels 1 to 15 run at the rate.
  task automatic test_workload();
    longint warmup = 3000;
    longint window = 8000;
    longint start_accepted;
    longint start_dispatched;
    longint inserts;
    longint dispatches;
    bit [31:0] data;
    watchdog_cycles = cycle + 40_000;
    power_on();
    set_time(1, 0);
    reg_write(ADDR_CREDIT + 0, 0);
    for (int channel = 1; channel < 16; channel++)
      credits_automatic(channel, 4, 24);
    cpl_auto = 1'b1;
    for (int i = 0; i < 40; i++)
      send_command(make_command(i % 8, 0, 0, 0, bench_now() + 50 + i));

    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) begin
          while (cmd_queue.size() < 16) begin
            int channel = random_channel(1, 15, 0);
            int pick = $urandom_range(99);
            int operation = (pick < 70) ? 0 : (pick < 92) ? 1 : 2;
            send_command(make_command(channel * 8 + $urandom_range(7), operation,
                                      $urandom_range(1), $urandom_range(15),
                                      bench_now() + 300 + $urandom_range(2700)));
          end
          @(posedge clk);
        end
      end
    join_none
    start_register_reader();

    wait_cycles(warmup);
    start_accepted = accepted_total;
    start_dispatched = dispatched_total;
    wait_cycles(window);
    inserts = accepted_total - start_accepted;
    dispatches = dispatched_total - start_dispatched;
    $display("FIGURE sustained_cycles %0d", window);
    $display("FIGURE sustained_dispatches %0d", dispatches);
    $display("FIGURE sustained_inserts %0d", inserts);
    if (dispatches * 4 < window)
      fail($sformatf("%0d dispatches in %0d cycles, below one every four", dispatches, window));
    if (inserts * 4 < window)
      fail($sformatf("%0d inserts in %0d cycles, below one every four", inserts, window));

    stop_traffic();
    drain_with_starved_channel(0, 12000);
    reg_read(ADDR_CNT_PARKED, data);
    if (data < 40)
      fail($sformatf("CNT_PARKED %0d, at least 40 expected", data));
    return_credits(0, 40);
    wait_drained(4000, "workload");
    wait_completions_done(40000);
    check_counters();
    reg_expect(ADDR_PARKED, 0, 32'h7FF);
    check_die_windows(8, 16);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int commands = 2500;
    int starved = (seed % 2 == 0) ? 9 : -1;
    int poor [3];
    bit [31:0] data;
    watchdog_cycles = cycle + 120_000;
    power_on();

    // Settings
    if (seed % 2 == 0)
      set_time(1, 32'hFFFF_FFFF - 15000);
    else
      set_time(3, 12345);
    reg_write(ADDR_MISS_THRESHOLD, $urandom_range(300));
    reg_write(ADDR_SCRUB_INTERVAL, 8);
    for (int channel = 0; channel < 16; channel++)
      reg_write(ADDR_RATE + 4 * channel, $urandom_range(4, 1));
    for (int i = 0; i < 24; i++)
      set_latency($urandom_range(127), $urandom_range(7), $urandom_range(400, 20));
    for (int i = 0; i < 3; i++)
      poor[i] = random_channel(0, 15, starved);
    for (int channel = 0; channel < 16; channel++) begin
      if (channel == starved) begin
        reg_write(ADDR_CREDIT + 4 * channel, 0);
      end else if (channel == poor[0] || channel == poor[1] || channel == poor[2]) begin
        reg_write(ADDR_CREDIT + 4 * channel, 2);
        credits_automatic(channel, 100, 600);
      end else begin
        reg_write(ADDR_CREDIT + 4 * channel, 64);
        credits_automatic(channel, 2, 30);
      end
    end
    cpl_auto = 1'b1;
    cpl_gap_percent = 30;
    cmd_gap_percent = $urandom_range(50, 10);
    disp_stall_percent = 25;
    miss_stall_percent = 30;
    traffic_stop = 1'b0;
    reader_channel = starved;
    start_register_reader();

    // Traffic, with the output held now and then so that the heap fills
    for (int i = 0; i < commands; i++) begin
      while (cmd_queue.size() > 4)
        @(posedge clk);
      send_command(random_command($urandom_range(15)));
      if (i % 500 == 250) begin
        disp_hold = 1'b1;
        wait_cycles(300);
        disp_hold = 1'b0;
      end
    end
    disp_stall_percent = 0;
    miss_stall_percent = 0;
    cmd_gap_percent = 0;
    stop_traffic();

    if (starved >= 0) begin
      drain_with_starved_channel(starved, 60000);
      return_credits(starved, outstanding_per_channel[starved]);
    end
    wait_drained(60000, "random");
    wait_completions_done(60000);
    check_counters();
    reg_expect(ADDR_STATUS, 0, 32'h2);
    check_die_windows(0, 128);
  endtask

  // LATENCY ON AN EMPTY BLOCK
  task automatic test_latency();
    int worst = 0;
    watchdog_cycles = cycle + 60_000;
    power_on();
    for (int channel = 0; channel < 16; channel++)
      credits_automatic(channel, 2, 10);
    for (int i = 0; i < 160; i++) begin
      bit [127:0] d;
      int tag;
      longint latency;
      wait_drained(200, "latency");
      wait_cycles(2 + (i * 37) % 83);
      @(negedge clk);
      d = make_command($urandom_range(127), $urandom_range(2), $urandom_range(1),
                       $urandom_range(8), bench_now() + 10000);
      tag = field_tag(d);
      send_command(d);
      wait_dispatched(tag, 200, "latency");
      latency = dispatch_rise_cycle[tag] - accept_cycle_of[tag];
      if (latency > worst)
        worst = int'(latency);
      if (latency > 12)
        fail($sformatf("tag %0d: disp_valid %0d cycles after the accept (cycle %0d)", tag,
                       latency, accept_cycle_of[tag]));
    end
    $display("FIGURE accept_to_dispatch_cycles %0d", worst);
    wait_drained(200, "latency");
    check_counters();
  endtask

  // RANDOM TRAFFIC WITH A STARVED CHANNEL
  task automatic send_traffic(input int count, input int starved, input int share);
    for (int i = 0; i < count; i++) begin
      while (cmd_queue.size() > 4)
        @(posedge clk);
      send_command(random_command(($urandom_range(99) < share) ? starved
                                                               : random_channel(0, 15, starved)));
    end
  endtask

  task automatic wait_sent();
    while (cmd_queue.size() > 0 || cmd_valid)
      @(posedge clk);
  endtask

  task automatic wait_next_dispatch(input int dispatched_before, input longint timeout, input string what,
                                    output int tag);
    longint start = cycle;
    tag = -1;
    while (dispatch_order.size() <= dispatched_before) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: no dispatch within %0d cycles", what, timeout));
        return;
      end
    end
    tag = dispatch_order[dispatched_before];
  endtask

  // List H, B with B the earliest key, at the tail or at the head, and N, earlier still,
  // popped around the re-entry of B. N becomes the record before B leaves, or it is appended
  // behind the list once B has left. Each credit releases exactly one command.
  task automatic sweep_record_leave(input int channel);
    for (int placement = 0; placement < 2; placement++) begin
      int early = 0;
      for (int offset = 0; offset <= 10; offset++) begin
        bit [31:0] base = bench_now() + 5000;
        bit [127:0] h = make_command(channel * 8 + 1, 0, 0, 0, base + 2000);
        bit [127:0] b = make_command(channel * 8 + 2, 0, 0, 0, base + 1000);
        bit [127:0] n = make_command(channel * 8 + 3, 0, 0, 0, base);
        int order [3];
        int dispatched_before;
        string seen;
        send_command((placement == 0) ? h : b);
        wait_cycles(30);
        send_command((placement == 0) ? b : h);
        wait_cycles(60);
        reg_expect(ADDR_PARKED, 2, 32'h7FF);
        @(negedge clk);
        send_command(n);
        wait_cycles(offset);
        for (int i = 0; i < 3; i++) begin
          dispatched_before = dispatch_order.size();
          return_credits(channel, 1);
          wait_next_dispatch(dispatched_before, 300, "record sweep", order[i]);
          wait_cycles(40);
          if (dispatch_order.size() != dispatched_before + 1)
            fail($sformatf("record sweep: %0d commands left on one credit",
                           dispatch_order.size() - dispatched_before));
        end
        seen = $sformatf("%s %s %s", (order[0] == field_tag(h)) ? "H" : (order[0] == field_tag(b)) ? "B" : "N",
                         (order[1] == field_tag(h)) ? "H" : (order[1] == field_tag(b)) ? "B" : "N",
                         (order[2] == field_tag(h)) ? "H" : (order[2] == field_tag(b)) ? "B" : "N");
        if (seen == ((placement == 0) ? "N H B" : "N B H"))
          early++;
        else if (seen != "B H N")
          fail($sformatf("record at the %s, offset %0d: left in the order %s",
                         (placement == 0) ? "tail" : "head", offset, seen));
      end
      note($sformatf("record at the %s: N became the record before B left at %0d of 11 offsets",
                     (placement == 0) ? "tail" : "head", early));
    end
  endtask

  // With every held command of a channel parked in a list that no release has used since it
  // was empty, the next credit releases the earliest key. Of equal keys any may leave, since
  // the heap pops them in either order.
  task automatic check_record_release(input int channel);
    int tags [$];
    bit [31:0] low [$];
    bit [31:0] high [$];
    int dispatched_before = dispatch_order.size();
    int tag;
    int found = -1;
    int earliest;
    foreach (outstanding[t]) begin
      if (outstanding[t].channel == channel) begin
        tags.push_back(t);
        low.push_back(outstanding[t].offset_low);
        high.push_back(outstanding[t].offset_high);
      end
    end
    if (tags.size() == 0)
      return;
    return_credits(channel, 1);
    wait_next_dispatch(dispatched_before, 2000, "record release", tag);
    if (tag < 0)
      return;
    foreach (tags[i])
      if (tags[i] == tag)
        found = i;
    if (found < 0) begin
      fail($sformatf("channel %0d: tag %0d left on the credit, not one of its %0d parked commands",
                     channel, tag, tags.size()));
      return;
    end
    earliest = found;
    foreach (tags[i])
      if (key_earlier(high[i], low[earliest]))
        earliest = i;
    if (earliest != found)
      fail($sformatf("channel %0d: first release is tag %0d (key %0d), parked tag %0d has the earlier key %0d",
                     channel, tag, low[found] & 32'h3F_FFFF, tags[earliest],
                     high[earliest] & 32'h3F_FFFF));
    else
      note($sformatf("channel %0d released the earliest of %0d parked commands", channel,
                     tags.size()));
  endtask

  // Credits in blocks of at most 64, each block returned once the last one is used up, so the
  // channel ends with none
  task automatic drain_starved(input int channel, input longint timeout);
    longint start = cycle;
    while (outstanding_per_channel[channel] > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("channel %0d not drained after %0d cycles", channel, timeout));
        dump_state(channel);
        return;
      end
      if (sb_credit[channel] == 0 && credit_manual[channel] == 0) begin
        int count = (outstanding_per_channel[channel] > 64) ? 64 : outstanding_per_channel[channel];
        return_credits(channel, count);
        wait_cycles(count + 4);
      end else begin
        @(posedge clk);
      end
    end
    wait_cycles(20);
    reg_expect(ADDR_CREDIT + 4 * channel, 0, 32'hFF);
  endtask

  task automatic test_random_starved();
    int starved = seed % 16;
    int poor [2];
    int stretches = 6;
    bit [5:0] settled = 6'b101011;
    bit [5:0] drained = 6'b110110;
    bit fresh = 1'b1;
    bit credits_done;
    watchdog_cycles = cycle + 200_000;
    power_on();

    // Settings
    set_time(1, 32'hFFFF_FFFF - 30_000 - $urandom_range(20_000));
    reg_write(ADDR_MISS_THRESHOLD, $urandom_range(300));
    reg_write(ADDR_SCRUB_INTERVAL, 8);
    for (int channel = 0; channel < 16; channel++)
      reg_write(ADDR_RATE + 4 * channel, $urandom_range(4, 1));
    for (int i = 0; i < 24; i++)
      set_latency($urandom_range(127), $urandom_range(7), $urandom_range(400, 20));
    reg_write(ADDR_CREDIT + 4 * starved, 0);

    sweep_record_leave(starved);

    // Credits
    poor[0] = random_channel(0, 15, starved);
    do
      poor[1] = random_channel(0, 15, starved);
    while (poor[1] == poor[0]);
    for (int channel = 0; channel < 16; channel++) begin
      if (channel == poor[0] || channel == poor[1]) begin
        reg_write(ADDR_CREDIT + 4 * channel, 2);
        credits_automatic(channel, 100, 600);
      end else if (channel != starved) begin
        reg_write(ADDR_CREDIT + 4 * channel, 64);
        credits_automatic(channel, 2, 30);
      end
    end
    note($sformatf("channel %0d starved, channels %0d and %0d short of credits", starved,
                   poor[0], poor[1]));
    cpl_auto = 1'b1;
    cpl_gap_percent = 30;
    cmd_gap_percent = $urandom_range(50, 10);
    disp_stall_percent = 25;
    miss_stall_percent = 30;
    traffic_stop = 1'b0;
    start_register_reader();

    // Stretches: traffic with the channel starved, then its credits back at random while
    // traffic goes on. A settled stretch lets every other channel drain first. A drained
    // stretch ends with the channel empty, so its next list starts with a fresh record.
    for (int stretch = 0; stretch < stretches; stretch++) begin
      int held;
      int credits;
      send_traffic(300, starved, 20);
      if (settled[stretch]) begin
        wait_sent();
        drain_with_starved_channel(starved, 40000);
        if (fresh)
          check_record_release(starved);
      end

      held = outstanding_per_channel[starved];
      credits = (held > 1) ? $urandom_range(held * 3 / 4, 1) : 0;
      credits_done = 1'b0;
      fork
        begin
          for (int i = 0; i < credits; i++) begin
            wait_cycles($urandom_range(300));
            return_credits(starved, 1);
          end
          credits_done = 1'b1;
        end
      join_none
      send_traffic(300, starved, 20);
      while (!credits_done)
        @(posedge clk);

      if (drained[stretch]) begin
        wait_sent();
        drain_starved(starved, 60000);
        fresh = 1'b1;
      end else begin
        longint start = cycle;
        while ((sb_credit[starved] > 0 || credit_manual[starved] > 0) && cycle - start < 20000)
          @(posedge clk);
        if (sb_credit[starved] > 0)
          fail($sformatf("channel %0d keeps %0d credits with %0d commands held", starved,
                         sb_credit[starved], outstanding_per_channel[starved]));
        fresh = 1'b0;
      end
    end
    disp_stall_percent = 0;
    miss_stall_percent = 0;
    cmd_gap_percent = 0;
    stop_traffic();

    wait_drained(60000, "random starved");
    wait_completions_done(60000);
    check_counters();
    reg_expect(ADDR_STATUS, 0, 32'h2);
    check_die_windows(0, 128);
  endtask
