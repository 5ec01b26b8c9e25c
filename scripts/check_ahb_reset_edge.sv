`timescale 1ps/1ps

module check_ahb_reset_edge_tb;

  localparam int          HCLK_PS = 2500;
  localparam int          CLK_HALF_PS = 625;
  localparam int          RESET_PS = 30000;       // over the 20 ns minimum
  localparam int          SETTLE_CYCLES = 4;      // hclk cycles for a reset edge to reach the fabric side
  localparam int          RECOVERY_CYCLES = 20;   // from the rise of rst_n to the reads that follow
  localparam int          WATCHDOG_CYCLES = 400;
  localparam logic [31:0] IDENTIFICATION = 32'h5C4E_0001;
  localparam logic [15:0] WRITTEN = 16'h0321;
  localparam int          TRANSFERS = 5;
  localparam int          HISTORY = 64;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF_PS) clk = !clk;

  // hclk starts 370 ps late, so that no edge of it meets one of clk.
  initial begin
    #370;
    forever #(HCLK_PS / 2) hclk = !hclk;
  end

  // PORTS
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] tick_div;

  // The slave is alone on the fabric, so HREADY is its own HREADYOUT.
  ahb_control_netlist dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hreadyout),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .tick_div  (tick_div)
  );

  // TRANSFERS
  // Read ID, write TICK_DIV and read it back, each placed on the bus while the
  // one before is in its data phase. Two reads after the main reset show that
  // the slave has recovered.
  bit          is_write [TRANSFERS] = '{0, 1, 0, 0, 0};
  logic [11:0] address [TRANSFERS] = '{12'h000, 12'h008, 12'h008, 12'h008, 12'h000};
  bit          recovery [TRANSFERS] = '{0, 0, 0, 1, 1};
  bit          completed [TRANSFERS];
  time         address_time [TRANSFERS];
  time         completion_time [TRANSFERS];
  int          completion_edge [TRANSFERS];
  logic        response [TRANSFERS];
  logic [31:0] read_value [TRANSFERS];

  string       run_label = "equal";
  string       scenario_label;
  int          faults = 0;
  int          scenarios = 0;
  int          hd_edge = -1;
  int          okay_count = 0;
  int          error_count = 0;

  task automatic fault(input string text);
    faults++;
    $display("FAIL %s, %s: %s", run_label, scenario_label, text);
  endtask

  function automatic string describe(input int index);
    if (is_write[index])
      return $sformatf("write of 0x%03h (transfer %0d)", address[index], index);
    return $sformatf("read of 0x%03h (transfer %0d)", address[index], index);
  endfunction

  // MAIN RESET EDGES
  time fall_time;
  time rise_time;
  time power_on_time;
  bit  fell;

  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      fall_time = $time;
      fell = 1'b1;
    end else
      rise_time = $time;
  end

  // TICK_DIV HISTORY
  time         history_time [HISTORY];
  logic [15:0] history_value [HISTORY];
  int          history_length;
  int          written_count;
  time         written_time;

  always @(tick_div) begin
    if (history_length < HISTORY) begin
      history_time[history_length] = $time;
      history_value[history_length] = tick_div;
      history_length++;
    end else
      fault("tick_div changed more often than its history holds");
    if (tick_div === WRITTEN) begin
      if (written_count == 0)
        written_time = $time;
      written_count++;
    end
  end

  // A read of TICK_DIV may return any value that the register held during its access.
  function automatic bit held_during(input logic [31:0] value, input time from, input time to);
    logic [15:0] current;
    current = 'x;
    for (int i = 0; i < history_length; i++) begin
      if (history_time[i] <= from)
        current = history_value[i];
      else if (history_time[i] <= to && value === {16'd0, history_value[i]})
        return 1'b1;
    end
    return value === {16'd0, current};
  endfunction

  // BUS
  // The master drives 100 ps after each edge. The monitor judges the values
  // sampled at the edge against AHB-Lite: a transfer ends on an edge with
  // hreadyout high, an ERROR is hresp high for two cycles with hreadyout low
  // in the first, and with no transfer in its data phase the slave answers
  // OKAY at once.
  task automatic run_bus(input time recovery_time);
    int  on_bus;
    int  in_data;
    int  next;
    int  edge_index;
    bit  done;
    logic last_ready;
    logic last_resp;
    logic ready;
    logic resp;

    on_bus = -1;
    in_data = -1;
    next = 0;
    edge_index = 0;
    last_ready = 1'b1;
    last_resp = 1'b0;
    done = 1'b0;
    while (!done && edge_index < WATCHDOG_CYCLES) begin
      if (on_bus < 0 && next < TRANSFERS && (!recovery[next] || $time >= recovery_time)) begin
        on_bus = next;
        next++;
      end
      #100;
      hsel = (on_bus >= 0);
      htrans = (on_bus >= 0) ? 2'b10 : 2'b00;
      haddr = (on_bus >= 0) ? address[on_bus] : 12'h000;
      hwrite = (on_bus >= 0) ? is_write[on_bus] : 1'b0;
      hwdata = (in_data >= 0 && is_write[in_data]) ? {16'd0, WRITTEN} : 32'd0;

      @(posedge hclk);
      edge_index++;
      ready = hreadyout;
      resp = hresp;
      if ((ready !== 1'b0 && ready !== 1'b1) || (resp !== 1'b0 && resp !== 1'b1))
        fault($sformatf("hreadyout %b, hresp %b at edge %0d", ready, resp, edge_index));
      if (in_data < 0 && !(ready === 1'b1 && resp === 1'b0))
        fault($sformatf("no transfer in its data phase, but hreadyout %b, hresp %b at edge %0d",
                        ready, resp, edge_index));
      if (in_data >= 0 && ready === 1'b1 && resp === 1'b1 && !(last_ready === 1'b0 && last_resp === 1'b1))
        fault($sformatf("ERROR without its first cycle (hreadyout low) at edge %0d, ending the %s", edge_index,
                        describe(in_data)));
      if (last_ready === 1'b0 && last_resp === 1'b1 && !(ready === 1'b1 && resp === 1'b1))
        fault($sformatf("the first cycle of an ERROR is followed by hreadyout %b, hresp %b at edge %0d",
                        ready, resp, edge_index));
      last_ready = ready;
      last_resp = resp;

      if (ready === 1'b1) begin
        if (in_data >= 0) begin
          completed[in_data] = 1'b1;
          completion_time[in_data] = $time;
          completion_edge[in_data] = edge_index;
          response[in_data] = resp;
          read_value[in_data] = hrdata;
        end
        in_data = on_bus;
        if (on_bus >= 0)
          address_time[on_bus] = $time;
        on_bus = -1;
      end
      done = (next == TRANSFERS) && (on_bus < 0) && (in_data < 0);
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // JUDGEMENT
  // The interface (Reset): an access started while the fabric side sees the
  // main domain in reset ends with ERROR and has no effect, and one that
  // completes with OKAY took effect exactly once. An access started later
  // than SETTLE_CYCLES after a rise, with rst_n high to its end, completes.
  task automatic judge();
    bit in_reset;
    bit up;
    for (int i = 0; i < TRANSFERS; i++) begin
      if (!completed[i]) begin
        fault({describe(i), " never completed"});
        continue;
      end
      in_reset = fell && address_time[i] >= fall_time + SETTLE_CYCLES * HCLK_PS && address_time[i] < rise_time;
      if (fell && fall_time <= completion_time[i])
        up = address_time[i] >= rise_time + SETTLE_CYCLES * HCLK_PS;
      else
        up = address_time[i] >= power_on_time + SETTLE_CYCLES * HCLK_PS;
      if (in_reset && response[i] !== 1'b1)
        fault({describe(i), " started with the main domain in reset, but ended OKAY"});
      if (up && response[i] !== 1'b0)
        fault({describe(i), " started with the main domain up, but ended with ERROR"});
      okay_count += (response[i] === 1'b0);
      error_count += (response[i] === 1'b1);
      if (response[i] === 1'b0) begin
        if (is_write[i]) begin
          if (written_count != 1)
            fault($sformatf("%s ended OKAY, but TICK_DIV took 0x%04h %0d times", describe(i), WRITTEN,
                            written_count));
          else if (written_time > completion_time[i])
            fault($sformatf("%s ended OKAY before TICK_DIV took 0x%04h", describe(i), WRITTEN));
        end else if (address[i] == 12'h000) begin
          if (read_value[i] !== IDENTIFICATION)
            fault($sformatf("%s ended OKAY with 0x%08h", describe(i), read_value[i]));
        end else if (!held_during(read_value[i], address_time[i], completion_time[i]))
          fault($sformatf("%s ended OKAY with 0x%08h, which TICK_DIV did not hold during the access",
                          describe(i), read_value[i]));
      end else if (is_write[i] && written_count != 0)
        fault($sformatf("%s ended with ERROR, but TICK_DIV took 0x%04h", describe(i), WRITTEN));
    end
  endtask

  // SCENARIO
  // Both resets from power-on, then the transfers. rst_n alone falls
  // offset_ps before hclk edge Hd + step and rises RESET_PS later. Hd is the
  // edge at which the first read's wait ends when nothing interferes.
  task automatic scenario(input bit with_fall, input int step, input int offset_ps);
    time base;
    int  fall_delay;                            // kept signed, since Icarus mixes int and time unsigned

    @(posedge hclk);
    #300;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_PS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int i = 0; i < TRANSFERS; i++)
      completed[i] = 1'b0;
    fell = 1'b0;
    power_on_time = rise_time;
    history_time[0] = $time;
    history_value[0] = tick_div;
    history_length = 1;
    written_count = 0;
    repeat (12) @(posedge hclk);

    base = $time;
    fall_delay = (hd_edge + step) * HCLK_PS - offset_ps;
    if (with_fall)
      fork
        begin
          #(fall_delay);
          rst_n = 1'b0;
          #(RESET_PS);
          rst_n = 1'b1;
        end
      join_none
    run_bus(base + (with_fall ? fall_delay + RESET_PS : hd_edge * HCLK_PS) + RECOVERY_CYCLES * HCLK_PS);
    wait (rst_n === 1'b1);
    if (with_fall && !(fell && fall_time == base + fall_delay))
      fault("rst_n did not fall at the planned time");
    judge();
    scenarios++;
  endtask

  // SWEEP
  // First the stimulus without a reset, which places Hd. Then rst_n falls
  // from 120 ps before to 20 ps after each of the edges Hd - 2 to Hd + 2, in
  // 5 ps steps, and once mid-cycle before Hd.
  initial begin
    int response_delay;
    int others_delay;
    string edge_name;
    void'($value$plusargs("run=%s", run_label));
    if (!$value$plusargs("response_delay=%d", response_delay))
      response_delay = 0;
    if (!$value$plusargs("others_delay=%d", others_delay))
      others_delay = 0;
    dut.response_delay = response_delay;
    dut.others_delay = others_delay;

    scenario_label = "no main reset";
    hd_edge = 0;
    scenario(1'b0, 0, 0);
    if (!completed[0]) begin
      $display("FAIL %s: the first read never completed, so Hd is unknown", run_label);
      $finish;
    end
    hd_edge = completion_edge[0] - 1;

    for (int step = -2; step <= 2; step++) begin
      if (step == 0)
        edge_name = "Hd";
      else if (step > 0)
        edge_name = $sformatf("Hd+%0d", step);
      else
        edge_name = $sformatf("Hd-%0d", -step);
      for (int offset = 120; offset >= -20; offset -= 5) begin
        if (offset >= 0)
          scenario_label = $sformatf("rst_n %0d ps before %s", offset, edge_name);
        else
          scenario_label = $sformatf("rst_n %0d ps after %s", -offset, edge_name);
        scenario(1'b1, step, offset);
      end
    end
    scenario_label = "rst_n half a cycle before Hd";
    scenario(1'b1, 0, HCLK_PS / 2);

    $display("AHB_EDGE %s: %0d scenarios, Hd at hclk edge %0d, response group %0d ps, others %0d ps, %0d OKAY, %0d ERROR, %0d fault(s)",
             run_label, scenarios, hd_edge, response_delay, others_delay, okay_count, error_count, faults);
    if (faults == 0)
      $display("AHB_EDGE PASS");
    $finish;
  end

endmodule

// CLOCK GATE CELL
// A latch that is open while CLK is low, ANDed with CLK.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
