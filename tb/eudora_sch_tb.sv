module eudora_sch_tb;

  // CLOCKS AND RESETS
  // Both resets start high and fall at time 0, so that every flop with an asynchronous reset
  // sees the falling edge and clears before the first clock edge, from whatever state it
  // powers up in (the runs that start from ones or from random state).
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_mode = 1'b0;

  real clk_period_ns = 1.25;
  real hclk_half_ns = 1.253;             // 2.506 ns, so the crossing phase drifts slowly
  real hclk_start_ns = 0.37;

  longint cycle = 0;                     // rising edges of clk
  longint hcycle = 0;                    // rising edges of hclk

  // DUT PORTS
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [127:0] cmd_data = '0;
  wire          miss_valid;
  logic         miss_ready = 1'b1;
  wire  [31:0]  miss_data;
  wire          disp_valid;
  logic         disp_ready = 1'b1;
  wire  [127:0] disp_data;
  logic [15:0]  credit_return = '0;
  logic         cpl_valid = 1'b0;
  wire          cpl_ready;
  logic [31:0]  cpl_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  wire          hready;
  logic [31:0]  hwdata = '0;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [15:0]  scan_out;

  assign hready = hreadyout;

  eudora_sch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_data     (miss_data),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .credit_return (credit_return),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // RESULT REPORTING
  int errors = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  longint watchdog_cycles = 400_000;
  string chain [$];                      // the test of +test= and those of +then=
  int chained = -1;                      // index of the running test, -1 between tests

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  `include "bench_time.svh"
  `include "bench_state.svh"
  `include "bench_ahb.svh"
  `include "bench_ports.svh"
  `include "bench_scoreboard.svh"
  `include "bench_resets.svh"
  `include "tests_traffic.svh"
  `include "tests_registers.svh"
  `include "tests_reset.svh"
  `include "tests_order.svh"
  `include "tests_die.svh"

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // A restart leaves the running copy to stop at its next step, so that a test of +then= can
  // start hclk at the phase that its seed gives.
  int hclk_epoch = 0;

  task automatic hclk_run(input int epoch);
    hclk = 1'b0;
    #(hclk_start_ns);
    forever begin
      #(hclk_half_ns);
      if (epoch != hclk_epoch)
        break;
      hclk = ~hclk;
    end
  endtask

  task automatic hclk_restart();
    hclk_epoch++;
    fork
      hclk_run(hclk_epoch);
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // WATCHDOG
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
    $finish;
  end

  // STATE BETWEEN TESTS
  // Knobs and records back at their power-on values. The test's power_on() clears the model
  // of the block.
  task automatic bench_defaults();
    cpl_auto = 1'b0;
    cpl_gap_percent = 0;
    cpl_scale_low = 70;
    cpl_scale_high = 140;
    cmd_gap_percent = 0;
    disp_stall_percent = 0;
    miss_stall_percent = 0;
    disp_hold = 1'b0;
    miss_hold = 1'b0;
    reader_channel = -1;
    reset_traffic_on = 1'b0;
    order_check_enable = 1'b1;
    cpl_model_on = 1'b0;
    for (int channel = 0; channel < 16; channel++) begin
      credit_auto[channel] = 1'b0;
      credit_seen_cycle[channel] = 0;
      channel_rises[channel] = 0;
      channel_last_rise[channel] = 0;
    end

    // Tags start again at 1, so the records by tag are cleared
    next_tag = 1;
    foreach (tag_used[tag])
      tag_used[tag] = 1'b0;
    dispatch_rise_cycle.delete();
    dispatch_order.delete();
    dispatch_prediction.delete();
    dispatch_deadline.delete();
    accept_cycle_of.delete();
    foreach (stall_history[i])
      stall_history[i] = 1'b0;
    last_completion_cycle = 0;
    accepted_total = 0;
    dispatched_total = 0;
    last_accept_cycle = 0;
  endtask

  // TEST SELECTION
  // +test= names the first test of a run and +then= the tests that follow it in turn, each
  // from power-on. A test of +then= written as name:seed draws from that seed and restarts hclk
  // at its phase on a falling edge of clk, so it sees the stimulus of a run of its own with
  // +seed= set so. Each test runs from an initial block of its own, so that the simulator's
  // code for one test stays one function of its own size.
  function automatic int test_index(input string name);
    case (name)
      "workload":        return 0;
      "random":          return 1;
      "latency":         return 2;
      "registers":       return 3;
      "reset":           return 4;
      "capacity":        return 5;
      "starved":         return 6;
      "parked_deadline": return 7;
      "deadlines":       return 8;
      "die_state":       return 9;
      "release_worst":   return 10;
      "random_starved":  return 11;
      "intake_order":    return 12;
      "scrub_order":     return 13;
      default:           return -1;
    endcase
  endfunction

  function automatic void seed_stimulus(input int unsigned value);
    seed = value;
    void'($urandom(seed));
    hclk_start_ns = 0.05 + real'($urandom_range(2400)) / 1000.0;
  endfunction

  task automatic start_next(input string entry);
    sb_final_checks();
    bench_defaults();
    @(negedge clk);
    test_name = entry;
    for (int i = 0; i < entry.len(); i++) begin
      if (entry[i] == ":") begin
        test_name = entry.substr(0, i - 1);
        seed_stimulus(entry.substr(i + 1, entry.len() - 1).atoi());
        hclk_restart();
      end
    end
  endtask

  initial begin
    string list;
    int start = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_stimulus(seed);
    fork
      hclk_run(0);
    join_none
    chain.push_back(test_name);
    if ($value$plusargs("then=%s", list))
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          chain.push_back(list.substr(start, i - 1));
          start = i + 1;
        end

    foreach (chain[i]) begin
      if (i > 0)
        start_next(chain[i]);
      chained = test_index(test_name);
      if (chained < 0)
        fail($sformatf("unknown test %s", test_name));
      wait (chained < 0);
    end

    sb_final_checks();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial forever begin wait (chained == 0); test_workload(); chained = -1; end
  initial forever begin wait (chained == 1); test_random(); chained = -1; end
  initial forever begin wait (chained == 2); test_latency(); chained = -1; end
  initial forever begin wait (chained == 3); test_registers(); chained = -1; end
  initial forever begin wait (chained == 4); test_reset(); chained = -1; end
  initial forever begin wait (chained == 5); test_capacity(); chained = -1; end
  initial forever begin wait (chained == 6); test_starved(); chained = -1; end
  initial forever begin wait (chained == 7); test_parked_deadline(); chained = -1; end
  initial forever begin wait (chained == 8); test_deadlines(); chained = -1; end
  initial forever begin wait (chained == 9); test_die_state(); chained = -1; end
  initial forever begin wait (chained == 10); test_release_worst(); chained = -1; end
  initial forever begin wait (chained == 11); test_random_starved(); chained = -1; end
  initial forever begin wait (chained == 12); test_intake_order(); chained = -1; end
  initial forever begin wait (chained == 13); test_scrub_order(); chained = -1; end

endmodule
