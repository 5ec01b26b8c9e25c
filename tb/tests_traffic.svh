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
    watchdog_cycles = 40_000;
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
    watchdog_cycles = 120_000;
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
    watchdog_cycles = 60_000;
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
