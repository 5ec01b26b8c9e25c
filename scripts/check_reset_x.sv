`timescale 1ns/1ps

module check_reset_x_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real RESET_NS = 40.0;
  localparam int IDLE_CYCLES = 600;            // the sweep takes 256

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;

  // hclk starts 0.37 ns late, so that no edge of it meets one of clk.
  initial begin
    #0.37;
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // INPUTS
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         miss_ready = 1'b1;
  logic         disp_ready = 1'b1;
  logic [15:0]  credit_return = '0;
  logic         cpl_valid = 1'b0;
  logic [31:0]  cpl_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // OUTPUTS
  wire          cmd_ready;
  wire          miss_valid;
  wire [31:0]   miss_data;
  wire          disp_valid;
  wire [127:0]  disp_data;
  wire          cpl_ready;
  wire [31:0]   hrdata;
  wire          hreadyout;
  wire          hresp;
  wire [15:0]   scan_out;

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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PHASES
  // checking rises once both resets have been low long enough for every
  // synchronizer to assert, and stays high to the end.
  logic    checking = 1'b0;
  logic    released = 1'b0;
  int      cycles_after_release = 0;
  int      samples = 0;
  int      faults = 0;
  int      reads = 0;
  bit      reported[64];

  always @(posedge clk)
    if (released)
      cycles_after_release <= cycles_after_release + 1;

  function automatic string phase();
    if (!released)
      return "with both resets low";
    return $sformatf("%0d clk cycles after rst_n rose", cycles_after_release);
  endfunction

  // Each output is reported once, at its first unknown sample.
  task automatic expect_known(input int slot, input string name, input logic [127:0] value,
                              input int width);
    logic [127:0] mask;
    string shown;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if ($isunknown(value & mask) && !reported[slot]) begin
      reported[slot] = 1'b1;
      faults++;
      if (width == 1)
        shown = $sformatf("%b", value[0]);
      else begin
        shown = $sformatf("%h", value & mask);
        shown = $sformatf("%0d'h%s", width, shown.substr(32 - (width + 3) / 4, 31));
      end
      $display("FAIL %s is %s at %0.3f ns, %s", name, shown, $realtime, phase());
    end
  endtask

  // CONTROL OUTPUTS
  // Sampled mid-cycle on both clocks. Data outputs count only while their
  // valid is high, and hrdata where a read completes.
  task automatic sample();
    if (!checking)
      return;
    samples++;
    expect_known(0, "cmd_ready", cmd_ready, 1);
    expect_known(1, "cpl_ready", cpl_ready, 1);
    expect_known(2, "disp_valid", disp_valid, 1);
    expect_known(3, "miss_valid", miss_valid, 1);
    expect_known(4, "hreadyout", hreadyout, 1);
    expect_known(5, "hresp", hresp, 1);
    expect_known(6, "scan_out", scan_out, 16);
    if (disp_valid === 1'b1)
      expect_known(7, "disp_data", disp_data, 128);
    if (miss_valid === 1'b1)
      expect_known(8, "miss_data", miss_data, 32);
  endtask

  always @(negedge clk) sample();
  always @(negedge hclk) sample();

  // REGISTER READS
  // One word read at a time, as the fabric master does it.
  task automatic read_register(input logic [11:0] address);
    int waited;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 2000);
    if (hreadyout !== 1'b1) begin
      faults++;
      $display("FAIL read of 0x%03h never completed (hreadyout %b)", address, hreadyout);
    end else if (hresp !== 1'b0) begin
      faults++;
      $display("FAIL read of 0x%03h ended with hresp %b", address, hresp);
    end else begin
      reads++;
      expect_known(9 + address / 4, $sformatf("hrdata (read of 0x%03h)", address), hrdata, 32);
    end
  endtask

  // SEQUENCE
  // Both resets fall between clock edges. hresetn rises first and rst_n a
  // little later, one of the two orders that the interface allows.
  initial begin
    #3.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS / 2);
    checking = 1'b1;
    #(RESET_NS / 2);
    hresetn = 1'b1;
    #1.1;
    rst_n = 1'b1;
    released = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    for (int address = 'h000; address <= 'h030; address += 4)
      if (address != 'h01C)
        read_register(address);
    for (int address = 'h040; address <= 'h0D8; address += 4)
      read_register(address);
    repeat (8) @(posedge clk);

    if (samples < IDLE_CYCLES) begin
      faults++;
      $display("FAIL only %0d samples were taken", samples);
    end
    $display("RESET_X %0d samples, %0d clk cycles after release, %0d register reads, %0d fault(s)",
             samples, cycles_after_release, reads, faults);
    if (faults == 0)
      $display("RESET_X PASS");
    $finish;
  end

endmodule

// CLOCK GATE CELL
// The kit's Verilog models cover the RVT cells alone, so the LVT clock gate
// is modelled here as a latch that is open while CLK is low, ANDed with CLK.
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
