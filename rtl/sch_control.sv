// Control unit: reset synchronizers, AHB-Lite slave, register crossing and registers.
module sch_control (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  output logic         main_rst_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [15:0]  tick_div,
  output logic         now_write,
  output logic [31:0]  now_write_data,
  output logic [15:0]  miss_threshold,
  output logic [15:0]  scrub_interval,
  output logic [15:0]  default_latency,
  output logic [127:0] rate,
  output logic         credit_write,
  output logic [3:0]   credit_write_channel,
  output logic [7:0]   credit_write_data,
  input  logic [31:0]  now,
  input  logic [127:0] credit_count,
  input  logic         sweep_busy,
  input  logic         late,
  input  logic [9:0]   heap_entries,
  input  logic [10:0]  parked_count,
  input  logic         event_accepted,
  input  logic         event_dispatched,
  input  logic         event_miss,
  input  logic         event_completion,
  input  logic         event_parked,
  output logic         table_request,
  output logic         table_write,
  output logic [9:0]   table_index,
  output logic [15:0]  table_write_data,
  input  logic         table_done,
  input  logic [15:0]  table_read_data,
  output logic         die_request,
  output logic [6:0]   die_index,
  input  logic         die_done,
  input  logic [31:0]  die_vt,
  input  logic [31:0]  die_busy
);

  logic        either_reset_n;
  logic        fabric_rst_n;
  logic        fabric_crossing_rst_n;
  logic        main_crossing_rst_n;
  logic        request_toggle;
  logic [5:0]  transfer_address;
  logic        transfer_write;
  logic [31:0] transfer_write_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;

  // RESETS
  // Both toggles of the crossing are cleared by either reset, each released on its own clock.
  assign either_reset_n = rst_n & hresetn;

  sch_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (main_rst_n)
  );

  sch_reset_sync u_main_crossing_reset (
    .clk        (clk),
    .rst_n      (either_reset_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (main_crossing_rst_n)
  );

  sch_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_n)
  );

  sch_reset_sync u_fabric_crossing_reset (
    .clk        (hclk),
    .rst_n      (either_reset_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_crossing_rst_n)
  );

  // FABRIC SIDE
  sch_ahb u_ahb (
    .hclk                (hclk),
    .fabric_rst_n        (fabric_rst_n),
    .crossing_rst_n      (fabric_crossing_rst_n),
    .main_reset_n        (rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .request_toggle      (request_toggle),
    .transfer_address    (transfer_address),
    .transfer_write      (transfer_write),
    .transfer_write_data (transfer_write_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_data       (response_data)
  );

  // MAIN SIDE
  sch_regs u_regs (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .crossing_rst_n       (main_crossing_rst_n),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle),
    .transfer_address     (transfer_address),
    .transfer_write       (transfer_write),
    .transfer_write_data  (transfer_write_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .tick_div             (tick_div),
    .now_write            (now_write),
    .now_write_data       (now_write_data),
    .miss_threshold       (miss_threshold),
    .scrub_interval       (scrub_interval),
    .default_latency      (default_latency),
    .rate                 (rate),
    .credit_write         (credit_write),
    .credit_write_channel (credit_write_channel),
    .credit_write_data    (credit_write_data),
    .now                  (now),
    .credit_count         (credit_count),
    .sweep_busy           (sweep_busy),
    .late                 (late),
    .heap_entries         (heap_entries),
    .parked_count         (parked_count),
    .event_accepted       (event_accepted),
    .event_dispatched     (event_dispatched),
    .event_miss           (event_miss),
    .event_completion     (event_completion),
    .event_parked         (event_parked),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .die_request          (die_request),
    .die_index            (die_index),
    .die_done             (die_done),
    .die_vt               (die_vt),
    .die_busy             (die_busy)
  );

endmodule
