module eudora_sch_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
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

  initial begin
    #(hclk_start_ns);
    forever begin
      #(hclk_half_ns) hclk = ~hclk;
    end
  end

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

  // TEST SELECTION
  // Each test runs from an initial block of its own, so that the simulator's code for one
  // test stays one function of its own size.
  bit selected = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_start_ns = 0.05 + real'($urandom_range(2400)) / 1000.0;
    selected = 1'b1;
    if (!(test_name inside {"workload", "random", "latency", "registers", "reset", "capacity",
                            "starved", "parked_deadline", "deadlines", "die_state",
                            "release_worst", "random_starved"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_test();
    end
  end

  task automatic finish_test();
    sb_final_checks();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin wait (selected); if (test_name == "workload") begin test_workload(); finish_test(); end end
  initial begin wait (selected); if (test_name == "random") begin test_random(); finish_test(); end end
  initial begin wait (selected); if (test_name == "latency") begin test_latency(); finish_test(); end end
  initial begin wait (selected); if (test_name == "registers") begin test_registers(); finish_test(); end end
  initial begin wait (selected); if (test_name == "reset") begin test_reset(); finish_test(); end end
  initial begin wait (selected); if (test_name == "capacity") begin test_capacity(); finish_test(); end end
  initial begin wait (selected); if (test_name == "starved") begin test_starved(); finish_test(); end end
  initial begin wait (selected); if (test_name == "parked_deadline") begin test_parked_deadline(); finish_test(); end end
  initial begin wait (selected); if (test_name == "deadlines") begin test_deadlines(); finish_test(); end end
  initial begin wait (selected); if (test_name == "die_state") begin test_die_state(); finish_test(); end end
  initial begin wait (selected); if (test_name == "release_worst") begin test_release_worst(); finish_test(); end end
  initial begin wait (selected); if (test_name == "random_starved") begin test_random_starved(); finish_test(); end end

endmodule
