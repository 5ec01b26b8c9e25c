// Eudora-SCH, the deadline-ordered command scheduler.
module eudora_sch #(
  parameter int HEAP_FLOP_LEVELS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [31:0]  miss_data,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [127:0] disp_data,
  input  logic [15:0]  credit_return,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data,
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
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // TIME AND RESET
  logic        main_rst_n;
  logic [31:0] now;
  logic        even;

  // REGISTERS
  logic [15:0]  tick_div;
  logic         now_write;
  logic [31:0]  now_write_data;
  logic [15:0]  miss_threshold;
  logic [15:0]  scrub_interval;
  logic [15:0]  default_latency;
  logic [127:0] rate;
  logic         credit_write;
  logic [3:0]   credit_write_channel;
  logic [7:0]   credit_write_data;
  logic [127:0] credit_count;
  logic         sweep_busy;

  // HEAP
  logic        insert_valid;
  logic [31:0] insert_key;
  logic        insert_taken;
  logic        insert_hold;
  logic        pop_request;
  logic        pop_hold;
  logic        pop_taken;
  logic [31:0] pop_key;
  logic [9:0]  heap_entries;
  logic        late;

  // STORE
  logic        store_write_valid;
  logic [9:0]  store_write_index;
  logic [95:0] store_write_data;
  logic        store_link_valid;
  logic [9:0]  store_link_index;
  logic [9:0]  store_link_value;
  logic [31:0] store_link_upper;
  logic        store_read_valid;
  logic [9:0]  store_read_index;
  logic [95:0] store_read_data;
  logic [9:0]  store_read_link;
  logic        free_valid;
  logic [9:0]  free_index;

  // PREDICTOR
  logic        intake_request;
  logic [6:0]  intake_die;
  logic [2:0]  intake_class;
  logic [7:0]  intake_size;
  logic        intake_grant;
  logic        dispatch_request;
  logic [6:0]  dispatch_die;
  logic [2:0]  dispatch_class;
  logic [7:0]  dispatch_size;
  logic        dispatch_done;
  logic [31:0] dispatch_prediction;
  logic        completion_request;
  logic [6:0]  completion_die;
  logic [2:0]  completion_class;
  logic [21:0] completion_actual;
  logic        completion_grant;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_index;
  logic [15:0] table_write_data;
  logic        table_done;
  logic [15:0] table_read_data;
  logic        die_request;
  logic [6:0]  die_index;
  logic        die_done;
  logic [31:0] die_vt;
  logic [31:0] die_busy;

  // EVENTS
  logic        event_accepted;
  logic        event_dispatched;
  logic        event_miss;
  logic        event_completion;
  logic        event_parked;
  logic [10:0] parked_count;

  sch_intake u_intake (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .even              (even),
    .sweep_busy        (sweep_busy),
    .now               (now),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .intake_request    (intake_request),
    .intake_die        (intake_die),
    .intake_class      (intake_class),
    .intake_size       (intake_size),
    .intake_grant      (intake_grant),
    .pop_hold          (pop_hold),
    .insert_valid      (insert_valid),
    .insert_key        (insert_key),
    .insert_taken      (insert_taken),
    .pop_taken         (pop_taken),
    .store_write_valid (store_write_valid),
    .store_write_index (store_write_index),
    .store_write_data  (store_write_data),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .event_accepted    (event_accepted)
  );

  sch_cmd_store u_cmd_store (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .even        (even),
    .write_valid (store_write_valid),
    .write_index (store_write_index),
    .write_data  (store_write_data),
    .link_valid  (store_link_valid),
    .link_index  (store_link_index),
    .link_value  (store_link_value),
    .link_upper  (store_link_upper),
    .read_valid  (store_read_valid),
    .read_index  (store_read_index),
    .read_data   (store_read_data),
    .read_link   (store_read_link)
  );

  sch_heap #(
    .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
  ) u_heap (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .even         (even),
    .now_offset   (now[21:0]),
    .insert_valid (insert_valid),
    .insert_key   (insert_key),
    .insert_taken (insert_taken),
    .insert_hold  (insert_hold),
    .pop_request  (pop_request),
    .pop_taken    (pop_taken),
    .pop_key      (pop_key),
    .entries      (heap_entries),
    .late         (late)
  );

  sch_predictor u_predictor (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .now                 (now),
    .default_latency     (default_latency),
    .scrub_interval      (scrub_interval),
    .rate                (rate),
    .sweep_busy          (sweep_busy),
    .intake_request      (intake_request),
    .intake_die          (intake_die),
    .intake_class        (intake_class),
    .intake_size         (intake_size),
    .intake_grant        (intake_grant),
    .dispatch_request    (dispatch_request),
    .dispatch_die        (dispatch_die),
    .dispatch_class      (dispatch_class),
    .dispatch_size       (dispatch_size),
    .dispatch_done       (dispatch_done),
    .dispatch_prediction (dispatch_prediction),
    .completion_request  (completion_request),
    .completion_die      (completion_die),
    .completion_class    (completion_class),
    .completion_actual   (completion_actual),
    .completion_grant    (completion_grant),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .die_request         (die_request),
    .die_index           (die_index),
    .die_done            (die_done),
    .die_vt              (die_vt),
    .die_busy            (die_busy)
  );

  sch_completion u_completion (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .sweep_busy         (sweep_busy),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .completion_request (completion_request),
    .completion_die     (completion_die),
    .completion_class   (completion_class),
    .completion_actual  (completion_actual),
    .completion_grant   (completion_grant),
    .completion_event   (event_completion)
  );

  sch_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .even                 (even),
    .pop_request          (pop_request),
    .insert_hold          (insert_hold),
    .pop_hold             (pop_hold),
    .pop_taken            (pop_taken),
    .pop_key              (pop_key),
    .store_read_valid     (store_read_valid),
    .store_read_index     (store_read_index),
    .store_read_data      (store_read_data),
    .store_read_link      (store_read_link),
    .store_link_valid     (store_link_valid),
    .store_link_index     (store_link_index),
    .store_link_value     (store_link_value),
    .store_link_upper     (store_link_upper),
    .dispatch_request     (dispatch_request),
    .dispatch_die         (dispatch_die),
    .dispatch_class       (dispatch_class),
    .dispatch_size        (dispatch_size),
    .dispatch_done        (dispatch_done),
    .dispatch_prediction  (dispatch_prediction),
    .disp_valid           (disp_valid),
    .disp_ready           (disp_ready),
    .disp_data            (disp_data),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_data            (miss_data),
    .credit_return        (credit_return),
    .credit_write         (credit_write),
    .credit_write_channel (credit_write_channel),
    .credit_write_data    (credit_write_data),
    .credit_count         (credit_count),
    .miss_threshold       (miss_threshold),
    .free_valid           (free_valid),
    .free_index           (free_index),
    .event_dispatched     (event_dispatched),
    .event_miss           (event_miss),
    .event_parked         (event_parked),
    .parked_count         (parked_count)
  );

  sch_timebase u_timebase (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .tick_div       (tick_div),
    .now_write      (now_write),
    .now_write_data (now_write_data),
    .now            (now),
    .even           (even)
  );

  sch_control u_control (
    .clk                  (clk),
    .hclk                 (hclk),
    .rst_n                (rst_n),
    .hresetn              (hresetn),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .main_rst_n           (main_rst_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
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
