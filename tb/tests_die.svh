  // DIE STATE

  task automatic expect_die(input int die, input bit [31:0] vt_expected,
                            input bit [31:0] bu_expected, input string what);
    bit [31:0] vt;
    bit [31:0] bu;
    read_die(die, vt, bu);
    if (vt != vt_expected || bu != bu_expected)
      fail($sformatf("%s: die %0d has vt %0d and busy-until %0d, %0d and %0d expected", what,
                     die, vt, bu, vt_expected, bu_expected));
  endtask

  task automatic expect_prediction(input int tag, input bit [31:0] expected, input string what);
    wait_dispatched(tag, 400, what);
    if (dispatch_prediction[tag] != expected)
      fail($sformatf("%s: tag %0d predicted %0d, %0d expected", what, tag,
                     dispatch_prediction[tag], expected));
  endtask

  // A completion of actual 0 on a die whose times are at most one table entry ahead of a
  // frozen now leaves both times at now.
  task automatic settle_die(input int die);
    cpl_queue.push_back(make_completion(die, 0, 0));
    wait_cycles(40);
  endtask

  // The six orders of an intake, a dispatch and a completion of one die
  function automatic bit order_allowed(input bit [31:0] vt_start, input bit [31:0] bu_start,
                                       input bit [31:0] now_value, input bit [31:0] intake,
                                       input bit [31:0] service, input bit [31:0] correction,
                                       input bit [31:0] prediction, input bit [31:0] vt_seen,
                                       input bit [31:0] bu_seen);
    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    foreach (orders[i]) begin
      bit [31:0] vt = vt_start;
      bit [31:0] bu = bu_start;
      bit [31:0] p = 0;
      for (int step = 0; step < 3; step++) begin
        case (orders[i][step])
          0: vt = smax(now_value, vt) + intake;
          1: begin
            p = smax(now_value, bu) + service;
            bu = p;
            vt = smax(vt, p);
          end
          default: begin
            bu = smax(now_value, bu + correction);
            vt = smax(now_value, vt + correction);
          end
        endcase
      end
      if (p == prediction && vt == vt_seen && bu == bu_seen)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_die_state();
    bit [31:0] vt;
    bit [31:0] bu;
    bit [127:0] d;
    int tag;
    watchdog_cycles = cycle + 160_000;
    power_on();

    // Intake and completion of die 5 in the same cycle
    set_time(65535, 900);
    settle_die(5);
    expect_die(5, 900, 900, "die 5 settled");
    d = make_command(5, 0, 0, 0, 100_000);
    send_command(d);
    expect_prediction(field_tag(d), 1000, "die 5 first read");
    wait_cycles(20);
    expect_die(5, 1000, 1000, "die 5 before the same-cycle pair");
    reg_write(ADDR_CREDIT, 0);
    @(negedge clk);
    d = make_command(5, 0, 0, 0, 100_000);
    send_command(d);
    cpl_queue.push_back(make_completion(5, 0, 60));
    wait_cycles(60);
    if (last_accept_cycle != last_completion_cycle)
      fail($sformatf("intake at cycle %0d and completion at %0d, not in one cycle",
                     last_accept_cycle, last_completion_cycle));
    expect_die(5, 1060, 960, "die 5 after intake +100 and completion -40");
    return_credits(0, 1);
    expect_prediction(field_tag(d), 1060, "die 5 parked read");
    reg_write(ADDR_CREDIT, 8);

    // A late erase completion is counted once, with the scrub running
    set_time(65535, 0);
    settle_die(17);
    reg_write(ADDR_SCRUB_INTERVAL, 8);
    set_latency(17, 6, 30_000);
    d = make_command(17, 2, 0, 0, 100_000);
    send_command(d);
    expect_prediction(field_tag(d), 30_000, "erase on an idle die");
    set_time(1, 0);
    while (now_low(cycle) < 49_700)
      @(posedge clk);
    cpl_queue.push_back(make_completion(17, 6, 50_000));
    wait_cycles(30);
    set_time(65535, 49_900);
    expect_die(17, 50_000, 50_000, "die 17 after the erase completion");
    d = make_command(17, 0, 0, 0, 100_000);
    send_command(d);
    expect_prediction(field_tag(d), 50_100, "read after the erase");

    // Intake, dispatch and completion of die 12 at relative offsets 0 to 8 cycles
    set_time(65535, 1000);
    reg_write(ADDR_SCRUB_INTERVAL, 4096);
    settle_die(12);
    reg_write(ADDR_CREDIT + 4, 0);
    d = make_command(12, 0, 0, 0, 1_000_000);
    send_command(d);
    tag = field_tag(d);
    wait_cycles(40);
    read_die(12, vt, bu);
    if (vt != 1100 || bu != 1000)
      fail($sformatf("die 12 starts at vt %0d and busy-until %0d, 1100 and 1000 expected", vt, bu));
    for (int k = 0; k < 81; k++) begin
      int intake_offset = k % 9;
      int completion_offset = k / 9;
      int actual = (k % 2) ? 130 : 60;
      bit [31:0] vt_seen;
      bit [31:0] bu_seen;
      bit [127:0] next = make_command(12, 0, 0, 0, 1_000_000);
      for (int step = 0; step < 9; step++) begin
        @(negedge clk);
        if (step == 0)
          return_credits(1, 1);
        if (step == intake_offset)
          send_command(next);
        if (step == completion_offset)
          cpl_queue.push_back(make_completion(12, 0, actual));
      end
      wait_dispatched(tag, 200, "die 12 parked read");
      wait_cycles(40);
      read_die(12, vt_seen, bu_seen);
      if (!order_allowed(vt, bu, 1000, 100, 100, 32'(actual - 100), dispatch_prediction[tag],
                         vt_seen, bu_seen))
        fail($sformatf("die 12, intake at +%0d, completion at +%0d: prediction %0d, vt %0d, busy-until %0d from vt %0d, busy-until %0d match no order",
                       intake_offset, completion_offset, dispatch_prediction[tag], vt_seen,
                       bu_seen, vt, bu));
      vt = vt_seen;
      bu = bu_seen;
      tag = field_tag(next);
    end
    return_credits(1, 1);
    wait_dispatched(tag, 200, "last die 12 read");
    reg_write(ADDR_CREDIT + 4, 8);

    // Stale times are scrubbed before they leave the serial window
    set_time(65535, 1000);
    settle_die(40);
    reg_write(ADDR_SCRUB_INTERVAL, 8);
    set_time(65535, 1000 + (1 << 30) + 5000);
    wait_cycles(2500);
    expect_die(40, 1000 + (1 << 30) + 5000, 1000 + (1 << 30) + 5000, "die 40 after one scrub round");
    expect_die(41, 1000 + (1 << 30) + 5000, 1000 + (1 << 30) + 5000, "die 41 after one scrub round");
    set_time(65535, 1000 + (1 << 31) + 10000);
    d = make_command(40, 0, 0, 0, 1000 + (1 << 31) + 10500);
    send_command(d);
    expect_prediction(field_tag(d), 1000 + (1 << 31) + 10100, "read on a scrubbed die");

    // Completion buffer
    reg_write(ADDR_SCRUB_INTERVAL, 4096);
    completion_buffer(96, 1000 + (1 << 31) + 12_000);
    wait_drained(400, "die state");
    check_counters();
  endtask

  // A lone completion is followed after 0 to 8 cycles by a pair, so that one pair arrives as
  // the predictor takes the lone entry. The burst gives each die its own positive correction on
  // a frozen time base, so a dropped or doubled entry shows in the die state.
  task automatic completion_buffer(input int first, input bit [31:0] now_value);
    longint start;
    longint accepted;
    set_time(65535, now_value);
    for (int die = first; die < first + 8; die++) begin
      settle_die(die);
      expect_die(die, now_value, now_value, "settled before the completion buffer");
    end

    // Zero corrections at every spacing
    cpl_model_start();
    for (int gap = 0; gap <= 8; gap++) begin
      cpl_queue.push_back(make_completion(first, 0, 100));
      repeat (gap + 1)
        @(negedge clk);
      cpl_queue.push_back(make_completion(first + 1, 0, 100));
      cpl_queue.push_back(make_completion(first + 2, 0, 100));
      repeat (16)
        @(negedge clk);
    end

    // Burst
    start = cycle;
    accepted = sb_count_completions;
    for (int k = 0; k < 8; k++)
      cpl_queue.push_back(make_completion(first + k, 0, 100 + 40 * (k + 1)));
    while (sb_count_completions < accepted + 8 && cycle < start + 200)
      @(posedge clk);
    if (sb_count_completions != accepted + 8)
      fail($sformatf("%0d of 8 burst completions accepted in 200 cycles",
                     sb_count_completions - accepted));
    wait_cycles(20);
    cpl_model_on = 1'b0;

    for (int k = 0; k < 8; k++)
      expect_die(first + k, now_value + 40 * (k + 1), now_value + 40 * (k + 1),
                 "after the completion burst");
  endtask

  // INTAKE AHEAD OF ITS OWN DISPATCH
  // A window read of die 107, a program and an erase of the die two cycles apart and a
  // completion of the die compete for the predictor, at hclk phases across one hclk period and
  // with the read 1 to 4 cycles ahead of the program. DIE_VT must come out of an order of the
  // five operations in which each intake comes ahead of its own dispatch.
  localparam int        INTAKE_DIE = 107;
  localparam bit [31:0] INTAKE_NOW = 32'h00ED_0900;
  localparam int        INTAKE_PHASES = 12;
  localparam int        INTAKE_SPACINGS = 4;

  // End states of the orders whose predictions and window read match those seen
  function automatic void intake_orders(input bit [31:0] vt_start, input bit [31:0] bu_start,
                                        input bit [31:0] now_value, input bit [31:0] service [2],
                                        input bit [31:0] correction, input bit [31:0] busy_read,
                                        input bit [31:0] prediction [2],
                                        output bit [31:0] vt_end [$], output bit [31:0] bu_end [$]);
    vt_end.delete();
    bu_end.delete();
    for (int code = 0; code < 3125; code++) begin
      int rest = code;
      bit [4:0] done = '0;
      bit valid = 1'b1;
      bit read_seen;
      bit [31:0] vt = vt_start;
      bit [31:0] bu = bu_start;
      bit [31:0] p [2] = '{0, 0};
      read_seen = (bu == busy_read);

      // Operations 0 and 1 are the intakes of A and B, 2 and 3 their dispatches, 4 the completion
      for (int step = 0; step < 5 && valid; step++) begin
        int operation = rest % 5;
        rest /= 5;
        if (done[operation] || (operation inside {2, 3} && !done[operation - 2])) begin
          valid = 1'b0;
        end else begin
          done[operation] = 1'b1;
          case (operation)
            0, 1: vt = smax(now_value, vt) + service[operation];
            2, 3: begin
              p[operation - 2] = smax(now_value, bu) + service[operation - 2];
              bu = p[operation - 2];
              vt = smax(vt, bu);
            end
            default: begin
              bu = smax(now_value, bu + correction);
              vt = smax(now_value, vt + correction);
            end
          endcase
          if (bu == busy_read)
            read_seen = 1'b1;
        end
      end
      if (valid && read_seen && p[0] == prediction[0] && p[1] == prediction[1]) begin
        vt_end.push_back(vt);
        bu_end.push_back(bu);
      end
    end
  endfunction

  task automatic intake_order_case(input real start_ns, input int spacing,
                                 output bit counted_twice);
    bit [127:0] a = make_command(INTAKE_DIE, 1, 0, 1, INTAKE_NOW + 100_000);
    bit [127:0] b = make_command(INTAKE_DIE, 2, 0, 3, INTAKE_NOW + 100_001);
    bit [31:0] service [2];
    bit [31:0] prediction [2];
    bit [31:0] vt_start;
    bit [31:0] bu_start;
    bit [31:0] busy_read;
    bit [31:0] vt_seen;
    bit [31:0] bu_seen;
    bit [31:0] vt_end [$];
    bit [31:0] bu_end [$];
    bit read_done = 1'b0;
    bit matched = 1'b0;
    int actual;
    longint address_cycle;
    string where = $sformatf("hclk start %.3f ns, read %0d cycles ahead", start_ns, spacing);
    counted_twice = 1'b0;

    // Die 107 idle, with vt and busy-until far behind now
    power_on();
    set_time(65535, INTAKE_NOW);
    set_latency(INTAKE_DIE, 4, 477);
    set_latency(INTAKE_DIE, 6, 522);
    set_latency(INTAKE_DIE, 3, 400);
    read_die(INTAKE_DIE, vt_start, bu_start);
    service[0] = 32'(sb_lat[INTAKE_DIE][field_class(a)]) + transfer_ticks(a);
    service[1] = 32'(sb_lat[INTAKE_DIE][field_class(b)]) + transfer_ticks(b);
    actual = int'(sb_lat[INTAKE_DIE][3]) - 130;

    // hclk restarts while the bus is idle, so only its phase to clk moves
    @(negedge clk);
    hclk_start_ns = start_ns;
    hclk_restart();
    repeat (4)
      @(posedge hclk);

    // Window read, then A, B and the completion at cycles 0, 2 and 4
    fork
      begin
        reg_read(ADDR_DIE_BUSY, busy_read);
        read_done = 1'b1;
      end
    join_none
    wait (hsel && htrans == 2'b10);
    address_cycle = cycle;
    if (spacing > 1) begin
      repeat (spacing - 1)
        @(posedge clk);
      @(negedge clk);
    end
    send_command(a);
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    send_command(b);
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    cpl_queue.push_back(make_completion(INTAKE_DIE, 3, actual));

    wait_dispatched(field_tag(a), 400, "intake order A");
    wait_dispatched(field_tag(b), 400, "intake order B");
    wait (read_done);
    wait_cycles(40);
    read_die(INTAKE_DIE, vt_seen, bu_seen);
    if (!dispatch_prediction.exists(field_tag(a)) || !dispatch_prediction.exists(field_tag(b)))
      return;

    if (accept_cycle_of[field_tag(a)] != address_cycle + spacing
        || accept_cycle_of[field_tag(b)] != accept_cycle_of[field_tag(a)] + 2
        || last_completion_cycle != accept_cycle_of[field_tag(a)] + 4)
      fail($sformatf("%s: read at cycle %0d, A, B and the completion at %0d, %0d and %0d, off the schedule",
                     where, address_cycle, accept_cycle_of[field_tag(a)],
                     accept_cycle_of[field_tag(b)], last_completion_cycle));

    prediction[0] = dispatch_prediction[field_tag(a)];
    prediction[1] = dispatch_prediction[field_tag(b)];
    intake_orders(vt_start, bu_start, INTAKE_NOW, service, 32'(actual) - 32'(sb_lat[INTAKE_DIE][3]),
                  busy_read, prediction, vt_end, bu_end);
    foreach (vt_end[i])
      if (vt_end[i] == vt_seen && bu_end[i] == bu_seen)
        matched = 1'b1;
    if (vt_end.size() == 0)
      fail($sformatf("%s: p_A 0x%08h, p_B 0x%08h and DIE_BUSY 0x%08h match no order of the operations",
                     where, prediction[0], prediction[1], busy_read));
    else if (!matched)
      fail($sformatf("%s: p_A 0x%08h, p_B 0x%08h, then DIE_VT 0x%08h and DIE_BUSY 0x%08h; with each intake ahead of its dispatch they read 0x%08h and 0x%08h",
                     where, prediction[0], prediction[1], vt_seen, bu_seen, vt_end[0], bu_end[0]));
    counted_twice = !matched && vt_end.size() > 0 && vt_seen == vt_end[0] + service[1];
  endtask

  task automatic test_intake_order();
    int twice = 0;
    watchdog_cycles = cycle + 80_000;
    for (int spacing = 1; spacing <= INTAKE_SPACINGS; spacing++)
      for (int phase = 0; phase < INTAKE_PHASES; phase++) begin
        bit counted_twice;
        intake_order_case(0.05 + 2.0 * hclk_half_ns * real'(phase) / real'(INTAKE_PHASES),
                          spacing, counted_twice);
        twice += int'(counted_twice);
      end
    note($sformatf("B counted twice in DIE_VT in %0d of %0d cases", twice,
                   INTAKE_SPACINGS * INTAKE_PHASES));
    wait_drained(400, "intake order");
  endtask

  // SCRUB ORDER
  // After a reset the scrub visits die 0 first and then the dies in rising order (interface,
  // Die state). The time base jumps before the first visit, so that every die holds a stale
  // time, and with a visit every SCRUB_ORDER_INTERVAL + 1 cycles the dies are read halfway
  // between the second visit and the third: dies 0 and 1 hold the new now, dies 2 and 127 still
  // hold the times that the reset's sweep wrote.
  localparam int SCRUB_ORDER_INTERVAL = 4000;

  task automatic test_scrub_order();
    bit [31:0] jump = 32'h4000_0000 + 32'd5000;
    bit [31:0] vt_2;
    bit [31:0] bu_2;
    bit [31:0] vt_127;
    bit [31:0] bu_127;
    longint sweep_end;
    longint visit_period = SCRUB_ORDER_INTERVAL + 1;
    watchdog_cycles = cycle + 40_000;
    power_on();
    sweep_end = cycle - 4;
    reg_write(ADDR_SCRUB_INTERVAL, SCRUB_ORDER_INTERVAL);
    read_die(2, vt_2, bu_2);
    read_die(127, vt_127, bu_127);
    set_time(65535, jump);
    if (cycle - sweep_end > SCRUB_ORDER_INTERVAL / 2)
      fail($sformatf("scrub order: the set-up ended %0d cycles after the sweep, after half an interval",
                     cycle - sweep_end));
    if (!stale_time(vt_2, jump) || !stale_time(bu_2, jump) || !stale_time(vt_127, jump)
        || !stale_time(bu_127, jump))
      fail($sformatf("scrub order: dies 2 and 127 hold %0d, %0d and %0d, %0d, not stale against %0d",
                     vt_2, bu_2, vt_127, bu_127, jump));
    while (cycle < sweep_end + 2 * visit_period + visit_period / 2)
      @(posedge clk);
    expect_die(0, jump, jump, "scrub order: die 0 after two visits");
    expect_die(1, jump, jump, "scrub order: die 1 after two visits");
    expect_die(2, vt_2, bu_2, "scrub order: die 2 after two visits");
    expect_die(127, vt_127, bu_127, "scrub order: die 127 after two visits");
    if (cycle >= sweep_end + 3 * visit_period)
      fail($sformatf("scrub order: the reads ended %0d cycles after the sweep, after the third visit",
                     cycle - sweep_end));
  endtask
