  // REGISTERS
  task automatic expect_error(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] data);
    bit [31:0] unused;
    ahb_result_t result;
    ahb_transfer(write, address, data, size, unused, result);
    if (result != AHB_ERROR)
      fail($sformatf("%s of 0x%03h with hsize %0d ended with %s, ERROR expected",
                     write ? "write" : "read", address, size, result.name()));
  endtask

  task automatic expect_read_write(input bit [11:0] address, input bit [31:0] mask);
    bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
    foreach (patterns[i]) begin
      reg_write(address, patterns[i] & mask);
      reg_expect(address, patterns[i] & mask, mask);
    end
  endtask

  task automatic check_now_read();
    bit [31:0] data;
    longint start = cycle;
    reg_read(ADDR_NOW, data);
    if (!in_range(data, now_low(start), now_high(cycle)))
      fail($sformatf("NOW reads %0d, model %0d..%0d", data, now_low(start), now_high(cycle)));
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] unmapped [8] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h0DC, 12'h100, 12'h400,
                                12'hFFC};
    watchdog_cycles = cycle + 60_000;
    power_on();
    for (int channel = 0; channel < 16; channel++)
      credits_automatic(channel, 2, 10);

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 0, 32'h3);
    reg_expect(ADDR_TICK_DIV, 80, 32'hFFFF);
    check_now_read();
    reg_expect(ADDR_MISS_THRESHOLD, 0, 32'hFFFF);
    reg_expect(ADDR_SCRUB_INTERVAL, 4096, 32'hFFFF);
    reg_expect(ADDR_DEFAULT_LATENCY, 100, 32'hFFFF);
    reg_expect(ADDR_LAT_INDEX, 0, 32'h3FF);
    reg_expect(ADDR_LAT_DATA, 100, 32'hFFFF);
    reg_expect(ADDR_DIE_INDEX, 0, 32'h7F);
    for (int channel = 0; channel < 16; channel++) begin
      reg_expect(ADDR_RATE + 4 * channel, 1, 32'hFF);
      reg_expect(ADDR_CREDIT + 4 * channel, 8, 32'hFF);
    end
    check_counters();
    reg_expect(ADDR_CNT_PARKED, 0);
    reg_expect(ADDR_PARKED, 0, 32'h7FF);
    check_die_windows(0, 4);
    check_die_windows(124, 4);

    // Read and write
    expect_read_write(ADDR_MISS_THRESHOLD, 32'hFFFF);
    expect_read_write(ADDR_SCRUB_INTERVAL, 32'hFFFF);
    expect_read_write(ADDR_DEFAULT_LATENCY, 32'hFFFF);
    expect_read_write(ADDR_DIE_INDEX, 32'h7F);
    expect_read_write(ADDR_LAT_INDEX, 32'h3FF);
    for (int channel = 0; channel < 16; channel += 5) begin
      expect_read_write(ADDR_RATE + 4 * channel, 32'hFF);
      expect_read_write(ADDR_CREDIT + 4 * channel, 32'hFF);
      reg_write(ADDR_RATE + 4 * channel, 1);
      reg_write(ADDR_CREDIT + 4 * channel, 8);
    end
    reg_write(ADDR_SCRUB_INTERVAL, 4096);
    reg_write(ADDR_MISS_THRESHOLD, 0);

    // Credit returns saturate at 255
    reg_write(ADDR_CREDIT + 4 * 6, 253);
    return_credits(6, 4);
    wait_cycles(10);
    reg_expect(ADDR_CREDIT + 4 * 6, 255, 32'hFF);
    reg_write(ADDR_CREDIT + 4 * 6, 8);

    set_time(80, 32'h1234_5678);
    reg_expect(ADDR_TICK_DIV, 80, 32'hFFFF);
    check_now_read();
    set_time(80, 0);

    // Table window, two entries apart and back
    set_latency(3, 5, 16'hBEEF);
    set_latency(99, 2, 16'h1234);
    reg_write(ADDR_LAT_INDEX, {7'd3, 3'd5});
    reg_expect(ADDR_LAT_DATA, 16'hBEEF, 32'hFFFF);
    reg_write(ADDR_LAT_INDEX, {7'd3, 3'd4});
    reg_expect(ADDR_LAT_DATA, 100, 32'hFFFF);
    reg_write(ADDR_LAT_INDEX, {7'd99, 3'd2});
    reg_expect(ADDR_LAT_DATA, 16'h1234, 32'hFFFF);
    set_latency(3, 5, 100);
    set_latency(99, 2, 100);

    // Read-only registers ignore writes with OKAY
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_PARKED, 32'h55);
    reg_expect(ADDR_PARKED, 0, 32'h7FF);
    reg_write(ADDR_HEAP_ENTRIES, 32'h55);
    reg_expect(ADDR_HEAP_ENTRIES, 0, 32'h3FF);
    reg_write(ADDR_DIE_INDEX, 7);
    reg_write(ADDR_DIE_BUSY, 32'h7777_0000);
    reg_write(ADDR_DIE_VT, 32'h7777_0000);
    check_die_windows(7, 1);

    // ERROR: unmapped, unaligned and not a word; none has an effect
    reg_write(ADDR_MISS_THRESHOLD, 16'h0123);
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, 0);
      expect_error(1'b1, unmapped[i], 3'd2, 32'hFFFF_FFFF);
    end
    expect_error(1'b1, ADDR_MISS_THRESHOLD + 1, 3'd2, 32'h0000_0FFF);
    expect_error(1'b1, ADDR_MISS_THRESHOLD + 2, 3'd2, 32'h0000_0FFF);
    expect_error(1'b0, ADDR_ID + 3, 3'd2, 0);
    expect_error(1'b1, ADDR_MISS_THRESHOLD, 3'd0, 32'h0000_0FFF);
    expect_error(1'b1, ADDR_MISS_THRESHOLD, 3'd1, 32'h0000_0FFF);
    expect_error(1'b1, ADDR_MISS_THRESHOLD, 3'd3, 32'h0000_0FFF);
    expect_error(1'b0, ADDR_ID, 3'd1, 0);
    expect_error(1'b0, ADDR_ID, 3'd0, 0);
    expect_error(1'b1, ADDR_CREDIT + 2, 3'd1, 32'h0);
    reg_expect(ADDR_MISS_THRESHOLD, 16'h0123, 32'hFFFF);
    reg_expect(ADDR_CREDIT, 8, 32'hFF);
    reg_write(ADDR_MISS_THRESHOLD, 0);

    // Counters and their write-clear
    cpl_auto = 1'b1;
    for (int i = 0; i < 12; i++)
      send_command(make_command(i * 9, i % 3, 0, i, (i < 5) ? 32'h0 : 32'h0010_0000));
    wait_drained(2000, "counters");
    wait_completions_done(40000);
    check_counters();
    reg_read(ADDR_CNT_MISSES, data);
    if (data != 5)
      fail($sformatf("CNT_MISSES %0d, 5 expected", data));
    reg_write(ADDR_CNT_ACCEPTED, 32'hFFFF_FFFF);
    reg_write(ADDR_CNT_DISPATCHED, 32'h1);
    reg_write(ADDR_CNT_MISSES, 32'h0);
    reg_write(ADDR_CNT_COMPLETIONS, 32'h8000_0000);
    check_counters();
    send_command(make_command(1, 0, 0, 0, 32'h0010_0000));
    wait_drained(200, "counters");
    check_counters();

    // CNT_PARKED counts appends to a parked list
    reg_write(ADDR_CREDIT + 4 * 2, 0);
    send_command(make_command(16, 0, 0, 0, 32'h0010_0000));
    send_command(make_command(17, 0, 0, 0, 32'h0010_0000));
    wait_cycles(60);
    reg_expect(ADDR_PARKED, 2, 32'h7FF);
    reg_expect(ADDR_CNT_PARKED, 2);
    reg_write(ADDR_CNT_PARKED, 0);
    reg_expect(ADDR_CNT_PARKED, 0);
    return_credits(2, 2);
    wait_drained(200, "parked");
    reg_expect(ADDR_PARKED, 0, 32'h7FF);

    // STATUS.late: a root key held for more than 2^20 ticks, then write-1-to-clear
    order_check_enable = 1'b0;
    disp_hold = 1'b1;
    for (int i = 0; i < 8; i++)
      send_command(make_command(40 + i, 0, 0, 0, bench_now() + 100 + i));
    wait_cycles(60);
    reg_expect(ADDR_STATUS, 0, 32'h2);
    set_time(80, bench_now() + (1 << 20) + 1000);
    wait_cycles(60);
    reg_expect(ADDR_STATUS, 2, 32'h2);
    disp_hold = 1'b0;
    wait_drained(400, "late");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 2, 32'h2);
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 0, 32'h2);
    order_check_enable = 1'b1;
    check_counters();
  endtask
