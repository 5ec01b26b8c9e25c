// Control registers, event counters and the main half of the register crossing.
module sch_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         crossing_rst_n,          // both resets, released on clk
  input  logic         scan_en,
  input  logic         request_toggle,
  input  logic [5:0]   transfer_address,
  input  logic         transfer_write,
  input  logic [31:0]  transfer_write_data,
  output logic         acknowledge_toggle,
  output logic [31:0]  response_data,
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

  localparam logic [31:0] IDENTIFICATION = 32'h5C4E_0001;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WINDOW
  } state_t;

  // CROSSING
  logic        request_seen;
  logic        request_taken;                   // request toggle of the last request taken
  logic        request_active;                  // taken from the crossing, not yet acknowledged
  logic        fabric_ready;                    // crossing out of reset, seen on clk
  logic        request_accept;
  logic        running;                         // low in reset and the cycle after
  state_t      state;
  logic        finish;

  // TRANSFER
  logic [5:0]  address;
  logic        write;
  logic [31:0] write_data;

  // DECODED TRANSFER
  logic        select_id;
  logic        select_status;
  logic        select_tick_div;
  logic        select_now;
  logic        select_miss_threshold;
  logic        select_scrub_interval;
  logic        select_default_latency;
  logic        select_lat_index;
  logic        select_lat_data;
  logic        select_die_index;
  logic        select_die_vt;
  logic        select_die_busy;
  logic        select_rate;
  logic        select_credit;
  logic [4:0]  select_counter;
  logic        select_parked;
  logic        select_heap_entries;
  logic [7:0]  rate_selected;
  logic [7:0]  credit_selected;

  // REGISTERS
  logic        register_write;
  logic        register_enable;
  logic        register_clock;
  logic        status_late;
  logic [31:0] counter [5];
  logic [4:0]  counter_event;
  logic [4:0]  counter_clear;
  logic        window_access;
  logic        window_done;
  logic [31:0] execute_read;
  logic [31:0] read_data;

  // REQUEST FROM THE FABRIC SIDE
  // Only acknowledge_toggle is cleared by the crossing reset. The request path
  // is cleared by rst_n alone and sees hresetn through fabric_ready. The
  // clearing of request_toggle by hresetn can be taken as a request one cycle
  // before fabric_ready falls, so the sequencer starts only while fabric_ready
  // is high.
  sch_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  sch_sync u_fabric_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (crossing_rst_n),
    .q     (fabric_ready)
  );

  // A request is only taken when the main domain is out of reset and the
  // sweep has ended, so a write can never be overwritten by the sweep.
  assign request_accept = (request_seen != request_taken) & !request_active & running & !sweep_busy & (state == IDLE);
  assign finish = ((state == EXECUTE) & !window_access) | ((state == WINDOW) & window_done);

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_ready) begin
      request_taken <= 1'b0;
      request_active <= 1'b0;
    end else if (request_accept) begin
      request_taken <= request_seen;
      request_active <= 1'b1;
    end else if (finish) begin
      request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish && request_active) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      address <= transfer_address;
      write <= transfer_write;
      write_data <= transfer_write_data;
    end
  end

  // SEQUENCE
  // A transfer that was cleared from the crossing by hresetn still runs to
  // its end here, since a window request must be held until it is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      state <= IDLE;
    end else begin
      running <= 1'b1;
      case (state)
        IDLE: begin
          if (request_active && fabric_ready) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (window_access) begin
            state <= WINDOW;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (window_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // DECODE
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      select_id <= (address == 6'd0);
      select_status <= (address == 6'd1);
      select_tick_div <= (address == 6'd2);
      select_now <= (address == 6'd3);
      select_miss_threshold <= (address == 6'd4);
      select_scrub_interval <= (address == 6'd5);
      select_default_latency <= (address == 6'd6);
      select_lat_index <= (address == 6'd8);
      select_lat_data <= (address == 6'd9);
      select_die_index <= (address == 6'd10);
      select_die_vt <= (address == 6'd11);
      select_die_busy <= (address == 6'd12);
      select_rate <= (address[5:4] == 2'd1);
      select_credit <= (address[5:4] == 2'd2);
      for (int i = 0; i < 5; i++) begin
        select_counter[i] <= (address == 6'd48 + 6'(i));
      end
      select_parked <= (address == 6'd53);
      select_heap_entries <= (address == 6'd54);
      rate_selected <= rate[8 * address[3:0] +: 8];
      credit_selected <= credit_count[8 * address[3:0] +: 8];
    end
  end

  // WRITES
  assign register_write = (state == EXECUTE) & write;
  assign register_enable = register_write | !rst_n;

  sch_clock_gate u_register_clock_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (!rst_n) begin
      tick_div <= 16'd80;
      miss_threshold <= 16'd0;
      scrub_interval <= 16'd4096;
      default_latency <= 16'd100;
      table_index <= 10'd0;
      die_index <= 7'd0;
      for (int c = 0; c < 16; c++) begin
        rate[8 * c +: 8] <= 8'd1;
      end
    end else if (register_write) begin
      if (select_tick_div) begin
        tick_div <= write_data[15:0];
      end
      if (select_miss_threshold) begin
        miss_threshold <= write_data[15:0];
      end
      if (select_scrub_interval) begin
        scrub_interval <= write_data[15:0];
      end
      if (select_default_latency) begin
        default_latency <= write_data[15:0];
      end
      if (select_lat_index) begin
        table_index <= write_data[9:0];
      end
      if (select_die_index) begin
        die_index <= write_data[6:0];
      end
      for (int c = 0; c < 16; c++) begin
        if (select_rate && (address[3:0] == 4'(c))) begin
          rate[8 * c +: 8] <= write_data[7:0];
        end
      end
    end
  end

  always_ff @(posedge register_clock) begin
    if (register_write) begin
      now_write_data <= write_data;
      credit_write_channel <= address[3:0];
      credit_write_data <= write_data[7:0];
      table_write_data <= write_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_write <= 1'b0;
      credit_write <= 1'b0;
    end else begin
      now_write <= register_write & select_now;
      credit_write <= register_write & select_credit;
    end
  end

  // STATUS
  // A late report in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_late <= 1'b0;
    end else begin
      status_late <= (status_late & !(register_write & select_status & write_data[1])) | late;
    end
  end

  // COUNTERS
  assign counter_event = {event_parked, event_completion, event_miss, event_dispatched, event_accepted};
  assign counter_clear = select_counter & {5{register_write}};

  // Each counter is two 16-bit halves. A flag kept beside the low half says
  // that it is all ones, so the carry into the high half comes from a flop and
  // neither half has more than a 16-bit increment in its path.
  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else if (counter_clear[i]) begin
        low <= {15'd0, counter_event[i]};
        high <= '0;
        low_full <= 1'b0;
      end else if (counter_event[i]) begin
        low <= low + 16'd1;
        low_full <= (low == 16'hFFFE);
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign counter[i] = {high, low};
  end

  // WINDOWS
  assign window_access = select_lat_data | ((select_die_vt | select_die_busy) & !write);
  assign window_done = (table_request & table_done) | (die_request & die_done);

  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && select_lat_data) begin
      table_write <= write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      die_request <= 1'b0;
    end else begin
      if ((state == EXECUTE) && select_lat_data) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
      if ((state == EXECUTE) && (select_die_vt || select_die_busy) && !write) begin
        die_request <= 1'b1;
      end else if (die_done) begin
        die_request <= 1'b0;
      end
    end
  end

  // READS
  // The selects are one-hot, so the read is a flat AND-OR rather than a priority chain.
  always_comb begin
    execute_read = '0;
    execute_read |= {32{select_id}} & IDENTIFICATION;
    execute_read |= {32{select_status}} & {30'd0, status_late, 1'b0};
    execute_read |= {32{select_tick_div}} & {16'd0, tick_div};
    execute_read |= {32{select_now}} & now;
    execute_read |= {32{select_miss_threshold}} & {16'd0, miss_threshold};
    execute_read |= {32{select_scrub_interval}} & {16'd0, scrub_interval};
    execute_read |= {32{select_default_latency}} & {16'd0, default_latency};
    execute_read |= {32{select_lat_index}} & {22'd0, table_index};
    execute_read |= {32{select_die_index}} & {25'd0, die_index};
    execute_read |= {32{select_rate}} & {24'd0, rate_selected};
    execute_read |= {32{select_credit}} & {24'd0, credit_selected};
    for (int i = 0; i < 5; i++) begin
      execute_read |= {32{select_counter[i]}} & counter[i];
    end
    execute_read |= {32{select_parked}} & {21'd0, parked_count};
    execute_read |= {32{select_heap_entries}} & {22'd0, heap_entries};
  end

  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && !write) begin
      read_data <= execute_read;
    end else if ((state == WINDOW) && table_request && table_done) begin
      read_data <= {16'd0, table_read_data};
    end else if ((state == WINDOW) && die_request && die_done) begin
      read_data <= select_die_vt ? die_vt : die_busy;
    end
  end

  assign response_data = read_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(table_request && die_request));
      assert (!(request_accept && (state != IDLE)));
    end
  end

endmodule
