  // RESETS
  localparam int RESET_MAIN = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  bit reset_traffic_on = 1'b0;

  // Random traffic that runs across the resets
  task automatic start_reset_traffic();
    reset_traffic_on = 1'b1;
    fork
      begin
        while (reset_traffic_on) begin
          if (cmd_queue.size() < 3 && $urandom_range(99) < 30)
            send_command(random_command($urandom_range(15)));
          @(posedge clk);
        end
      end
    join_none
  endtask

  function automatic string reset_kind_name(input int kind);
    return (kind == RESET_MAIN) ? "rst_n" : (kind == RESET_FABRIC) ? "hresetn" : "both resets";
  endfunction

  // One write of TARGET with a reset asserted point hclk cycles after its address phase,
  // phase_ns after a clk edge, held for the minimum length. TARGET is the die window index,
  // which no prediction uses, so the traffic does not depend on the outcome.
  task automatic reset_iteration(input int kind, input int point, input real phase_ns,
                                 input int index);
    localparam bit [11:0] TARGET = ADDR_DIE_INDEX;
    bit main = (kind != RESET_FABRIC);
    bit fabric = (kind != RESET_MAIN);
    bit [31:0] value_before = 32'(index % 32);
    bit [31:0] value = 32'(32 + index % 32);
    bit [31:0] value_after = 32'(64 + index % 32);
    bit [31:0] default_latency = 32'(16'(16'h0200 + index));
    bit [31:0] entry_value = 32'(16'(16'h0300 + index));
    bit [9:0]  entry = 10'((index * 37) % 1024);
    bit [31:0] rdata;
    bit [31:0] first_data;
    bit [31:0] data;
    ahb_result_t result;
    ahb_result_t result_during = AHB_OKAY;
    ahb_result_t result_first = AHB_OKAY;
    bit        tried_during = 1'b0;
    realtime   asserted_at;
    realtime   cut_end_time;
    longint    released_cycle;
    longint    first_end_cycle;
    bit        release_fabric_first = index[0];

    reg_write(TARGET, value_before);
    repeat ($urandom_range(12))
      send_command(random_command($urandom_range(15)));
    wait_cycles($urandom_range(30));

    fork
      begin
        ahb_transfer(1'b1, TARGET, value, 3'd2, rdata, result);
        cut_end_time = ahb_end_time;
      end
      begin
        @(posedge hclk);
        repeat (point)
          @(posedge hclk);
        @(posedge clk);
        #(phase_ns);
        asserted_at = $realtime;
        assert_resets(main, fabric);
        fork
          #(RESET_MIN_NS);
          begin
            // An access started while the fabric side sees the main domain in reset
            if (kind == RESET_MAIN) begin
              #(2.0);
              if (!ahb_busy) begin
                tried_during = 1'b1;
                ahb_transfer(1'b1, TARGET, 32'h55, 3'd2, data, result_during);
              end
            end
          end
        join
        if (kind == RESET_BOTH && release_fabric_first) begin
          hresetn = 1'b1;
          #(3.3);
          release_resets(1'b1, 1'b0);
        end else if (kind == RESET_BOTH) begin
          rst_n = 1'b1;
          #(3.3);
          hresetn = 1'b1;
          @(posedge clk);
          sb_main_release(cycle);
        end else begin
          release_resets(main, fabric);
        end
        released_cycle = cycle;

        // First access the slave can take: it leaves hresetn on the second hclk edge after
        // the rise, and this address phase is sampled on the edge after that
        if (fabric)
          @(posedge hclk);
        ahb_transfer(1'b0, TARGET, 32'h0, 3'd2, first_data, result_first);
        first_end_cycle = ahb_end_cycle;
      end
    join

    // The write cut by the reset
    // An acknowledge on its way can still end the write with OKAY until crossing_ready falls,
    // two hclk edges after rst_n, and the master sees the response on the edge after that.
    if (kind == RESET_MAIN && result == AHB_OKAY && cut_end_time > asserted_at + 6.0 * hclk_half_ns + 0.1)
      fail($sformatf("%s at hclk cycle %0d: write waiting for the clk side ended with OKAY %.2f ns after the fall",
                     reset_kind_name(kind), point, cut_end_time - asserted_at));
    if (kind == RESET_MAIN && tried_during && result_during != AHB_ERROR)
      fail($sformatf("access during rst_n ended with %s, ERROR expected", result_during.name()));
    if (kind != RESET_MAIN && result == AHB_ERROR)
      fail($sformatf("%s at hclk cycle %0d: write ended with ERROR", reset_kind_name(kind),
                     point));

    // The read in the first cycle after the release
    if (main) begin
      if (result_first == AHB_OKAY && first_end_cycle < released_cycle + 256)
        fail($sformatf("%s at hclk cycle %0d: access after the release completed %0d cycles later, inside the sweep",
                       reset_kind_name(kind), point, first_end_cycle - released_cycle));
      if (result_first == AHB_OKAY && first_data[6:0] != 0)
        fail($sformatf("%s at hclk cycle %0d: DIE_INDEX reads %0d after the reset, 0 expected",
                       reset_kind_name(kind), point, first_data[6:0]));
    end else begin
      if (result_first != AHB_OKAY)
        fail($sformatf("hresetn at hclk cycle %0d: first access after the release ended with %s",
                       point, result_first.name()));
      else if (first_data[6:0] != value && first_data[6:0] != value_before)
        fail($sformatf("hresetn at hclk cycle %0d: DIE_INDEX reads %0d, %0d or %0d expected",
                       point, first_data[6:0], value_before, value));
      else if (result == AHB_OKAY && first_data[6:0] != value)
        fail($sformatf("hresetn at hclk cycle %0d: write ended with OKAY but did not take effect",
                       point));
      reg_read(TARGET, data);
      if (data[6:0] != first_data[6:0])
        fail($sformatf("hresetn at hclk cycle %0d: DIE_INDEX reads %0d, then %0d", point,
                       first_data[6:0], data[6:0]));
    end

    // Writes during the sweep wait for its end and are kept
    if (main) begin
      reg_write(ADDR_DEFAULT_LATENCY, default_latency);
      reg_write(ADDR_LAT_INDEX, entry);
      reg_write(ADDR_LAT_DATA, entry_value);
      if (ahb_end_cycle < released_cycle + 256)
        fail("table write completed inside the sweep");
      wait_sweep_end();
      reg_expect(TARGET, 0, 32'h7F);
      reg_expect(ADDR_DEFAULT_LATENCY, default_latency, 32'hFFFF);
      reg_expect(ADDR_LAT_DATA, entry_value, 32'hFFFF);
      reg_write(ADDR_LAT_INDEX, entry ^ 10'h155);
      reg_expect(ADDR_LAT_DATA, 100, 32'hFFFF);
      reg_expect(ADDR_TICK_DIV, 80, 32'hFFFF);
      set_latency(int'(entry[9:3]), int'(entry[2:0]), 100);
      reg_write(ADDR_DEFAULT_LATENCY, 100);
    end

    // No late copy of the cut write lands after a new one
    reg_write(TARGET, value_after);
    wait_cycles(20);
    reg_expect(TARGET, value_after, 32'h7F);
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  task automatic test_reset();
    int access_cycles;
    bit [31:0] data;
    real phases [4] = '{0.11, 0.43, 0.77, 1.06};
    int index = 0;
    watchdog_cycles = cycle + 200_000;
    power_on();

    // Length of one access, in hclk cycles
    begin
      longint start = hcycle;
      reg_write(ADDR_DIE_INDEX, 0);
      access_cycles = int'(hcycle - start);
      note($sformatf("a register write takes %0d hclk cycles", access_cycles));
    end

    cpl_auto = 1'b1;
    disp_stall_percent = 20;
    miss_stall_percent = 20;
    for (int channel = 0; channel < 16; channel++)
      credits_automatic(channel, 4, 40);
    start_reset_traffic();

    for (int kind = 0; kind < 3; kind++) begin
      for (int point = 0; point <= access_cycles + 2; point++) begin
        for (int k = 0; k < 2; k++) begin
          reset_iteration(kind, point, phases[(point + 2 * k + kind) % 4], index);
          index++;
        end
      end
    end

    reset_traffic_on = 1'b0;
    disp_stall_percent = 0;
    miss_stall_percent = 0;
    wait_drained(20000, "reset");
    scan_mode_hold();
  endtask

  // Both resets pulsed with scan_mode high leave the block running. The slave still sees the
  // level of rst_n through its own synchronizer, so the bus stays idle until that has cleared.
  task automatic scan_mode_hold();
    longint low_cycles = 0;
    reg_write(ADDR_MISS_THRESHOLD, 32'h0321);
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2 * 16) begin
      @(posedge clk);
      if (!cmd_ready || !cpl_ready)
        low_cycles++;
    end
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (4)
      @(posedge hclk);
    @(negedge clk);
    scan_mode = 1'b0;
    if (low_cycles > 0)
      fail($sformatf("cmd_ready or cpl_ready low in %0d cycles of a reset held off by scan_mode",
                     low_cycles));
    reg_expect(ADDR_MISS_THRESHOLD, 32'h0321, 32'hFFFF);
    check_now_read();
    check_counters();
    reg_write(ADDR_MISS_THRESHOLD, 0);
    send_command(random_command($urandom_range(15)));
    wait_drained(400, "after scan_mode");
  endtask
