// Latency tables, die state and the one update pipeline shared by every die-state writer.
module sch_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  now,
  input  logic [15:0]  default_latency,
  input  logic [15:0]  scrub_interval,
  input  logic [127:0] rate,
  output logic         sweep_busy,
  input  logic         intake_request,
  input  logic [6:0]   intake_die,
  input  logic [2:0]   intake_class,
  input  logic [7:0]   intake_size,
  output logic         intake_grant,
  input  logic         dispatch_request,
  input  logic [6:0]   dispatch_die,
  input  logic [2:0]   dispatch_class,
  input  logic [7:0]   dispatch_size,
  output logic         dispatch_done,
  output logic [31:0]  dispatch_prediction,
  input  logic         completion_request,
  input  logic [6:0]   completion_die,
  input  logic [2:0]   completion_class,
  input  logic [21:0]  completion_actual,
  output logic         completion_grant,
  input  logic         table_request,
  input  logic         table_write,
  input  logic [9:0]   table_index,
  input  logic [15:0]  table_write_data,
  output logic         table_done,
  output logic [15:0]  table_read_data,
  input  logic         die_request,
  input  logic [6:0]   die_index,
  output logic         die_done,
  output logic [31:0]  die_vt,
  output logic [31:0]  die_busy
);

  localparam int COMPLETION = 0;
  localparam int INTAKE = 1;
  localparam int WINDOW = 2;
  localparam int SCRUB = 3;

  // SWEEP
  logic [7:0]  sweep_count;
  logic [15:0] sweep_default;
  logic [15:0] sweep_entry;
  logic        sweep_write;
  logic        sweep_state_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_count <= 8'd0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // The default is taken in the first sweep cycle and held, so a later register write cannot split the tables.
  always_ff @(posedge clk) begin
    if (sweep_busy && sweep_count == 8'd0) begin
      sweep_default <= default_latency;
    end
  end

  assign sweep_entry = (sweep_count == 8'd0) ? default_latency : sweep_default;
  assign sweep_write = sweep_busy && rst_n;
  assign sweep_state_write = sweep_write && sweep_count[7];

  // SCRUB TIMER
  logic [15:0] scrub_limit;
  logic [15:0] scrub_timer;
  logic        scrub_fire;
  logic        scrub_pending;
  logic [6:0]  scrub_die;

  assign scrub_limit = (scrub_interval < 16'd8) ? 16'd8 : scrub_interval;
  // The timer stops while a visit waits, so no visit is skipped under a full load.
  assign scrub_fire = !sweep_busy && !scrub_pending && (scrub_timer >= scrub_limit - 16'd1);

  // ADMISSION STATE
  logic [3:0]  candidate;
  logic [3:0]  blocked;
  logic [3:0]  select;
  logic [3:0]  admit;
  logic        admit_any;
  logic [6:0]  selected_die;
  logic [6:0]  entering_die;

  // PIPELINE STATE
  logic        update_valid;
  logic        update_dispatch;
  logic        update_intake;
  logic        update_completion;
  logic        update_window;
  logic        update_scrub;
  logic        update_copy_a;
  logic [6:0]  update_die;
  logic [31:0] update_now;
  logic [7:0]  update_size;
  logic [7:0]  update_rate;
  logic [1:0]  update_entry;
  logic [31:0] update_addend;
  logic        update_forward_write;
  logic        update_forward_written;
  logic [31:0] current_vt;
  logic [31:0] current_bu;
  logic [31:0] next_vt;
  logic [31:0] next_bu;
  logic [31:0] prediction;

  logic        write_valid;
  logic        write_dispatch;
  logic [6:0]  write_die;
  logic [31:0] write_vt;
  logic [31:0] write_bu;
  logic [31:0] write_vt_final;
  logic [31:0] write_since_vt;
  logic [63:0] write_word;
  logic [6:0]  written_die;
  logic [63:0] written_word;

  logic        pipe_clock;
  logic        table_clock;

  // MEMORY PORTS
  logic        latency_a_enable;
  logic        latency_a_write;
  logic [7:0]  latency_a_address;
  logic [63:0] latency_a_write_data;
  logic [63:0] latency_a_word;
  logic        latency_b_enable;
  logic        latency_b_write;
  logic [7:0]  latency_b_address;
  logic [63:0] latency_b_write_data;
  logic [63:0] latency_b_word;
  logic        other_b_enable;
  logic        other_b_write;
  logic [7:0]  other_b_address;
  logic [63:0] other_b_write_data;
  logic        state_a_read;
  logic [6:0]  state_a_address;
  logic [63:0] state_a_word;
  logic        state_b_read;
  logic [6:0]  state_b_address;
  logic [63:0] state_b_word;
  logic        state_write;
  logic [6:0]  state_write_address;
  logic [63:0] state_write_data;

  // TABLE WINDOW STATE
  logic        table_read_want;
  logic        table_arrive;
  logic        table_pending_a;
  logic        table_pending_b;
  logic        table_write_a;
  logic        table_write_b;
  logic [63:0] table_word;
  logic [63:0] table_merged;
  logic [15:0] table_entry;

  // INTAKE SLOT
  // The intake reads its latency word one cycle ahead of admission, so latency plus transfer
  // is ready when the update stage needs it.
  logic        intake_read;
  logic        intake_arrive;
  logic        intake_held;
  logic [6:0]  intake_slot_die;
  logic [1:0]  intake_slot_entry;
  logic [15:0] intake_transfer;
  logic [16:0] intake_addend;
  logic [16:0] intake_sum;
  logic [15:0] intake_latency;
  logic [7:0]  intake_rate;

  assign intake_read = intake_request && !intake_grant && !intake_arrive && !intake_held
                       && !table_pending_a && !sweep_busy;
  assign intake_rate = rate[8*intake_die[6:3] +: 8];
  assign intake_latency = latency_a_word[16*intake_slot_entry +: 16];
  assign intake_sum = intake_arrive ? ({1'b0, intake_latency} + {1'b0, intake_transfer}) : intake_addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_arrive <= 1'b0;
      intake_held <= 1'b0;
      intake_grant <= 1'b0;
    end else begin
      intake_arrive <= intake_read;
      intake_held <= (intake_arrive || intake_held) && !admit[INTAKE];
      intake_grant <= admit[INTAKE];
    end
  end

  always_ff @(posedge table_clock) begin
    if (intake_read) begin
      intake_slot_die <= intake_die;
      intake_slot_entry <= intake_class[1:0];
      intake_transfer <= intake_size * intake_rate;
    end
    if (intake_arrive) begin
      intake_addend <= intake_sum;
    end
  end

  // COMPLETION SLOT
  // Same scheme on copy B, where a dispatch may take the port and the read is then repeated.
  logic        completion_read_want;
  logic        completion_read;
  logic        completion_arrive;
  logic        completion_held;
  logic [6:0]  completion_slot_die;
  logic [1:0]  completion_slot_entry;
  logic [21:0] completion_slot_actual;
  logic [22:0] completion_adjust;
  logic [22:0] completion_sum;
  logic [15:0] completion_latency;

  assign completion_read_want = completion_request && !completion_grant && !completion_arrive
                                && !completion_held && !sweep_busy;
  assign completion_read = completion_read_want && !table_read_want && !table_pending_b && !dispatch_request;
  assign completion_latency = latency_b_word[16*completion_slot_entry +: 16];
  assign completion_sum = completion_arrive ? ({1'b0, completion_slot_actual} - {7'd0, completion_latency})
                                            : completion_adjust;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_arrive <= 1'b0;
      completion_held <= 1'b0;
      completion_grant <= 1'b0;
    end else begin
      completion_arrive <= completion_read;
      completion_held <= (completion_arrive || completion_held) && !admit[COMPLETION];
      completion_grant <= admit[COMPLETION];
    end
  end

  always_ff @(posedge table_clock) begin
    if (completion_read_want) begin
      completion_slot_die <= completion_die;
      completion_slot_entry <= completion_class[1:0];
      completion_slot_actual <= completion_actual;
    end
    if (completion_arrive) begin
      completion_adjust <= completion_sum;
    end
  end

  // TABLE WINDOW
  // A write reads the word from copy B, merges the entry and writes both copies, each in the
  // first cycle its port is free. The window starts only after the sweep.
  assign table_read_want = table_request && !table_done && !table_arrive && !table_pending_a
                           && !table_pending_b && !sweep_busy;
  assign table_write_a = table_pending_a;
  assign table_write_b = table_pending_b && !dispatch_request;
  assign table_entry = latency_b_word[16*table_index[1:0] +: 16];

  // One mux per entry rather than a part-select with a variable base as the target, which the
  // synthesis reader turns into a shift with a negative offset that simulates as zero.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      table_merged[16*entry +: 16] = (table_index[1:0] == 2'(entry)) ? table_write_data : latency_b_word[16*entry +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_arrive <= 1'b0;
      table_pending_a <= 1'b0;
      table_pending_b <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_arrive <= table_read_want && !dispatch_request;
      table_pending_a <= (table_arrive && table_write) || (table_pending_a && !table_write_a);
      table_pending_b <= (table_arrive && table_write) || (table_pending_b && !table_write_b);
      table_done <= (table_arrive && !table_write)
                    || ((table_pending_a || table_pending_b)
                        && (!table_pending_a || table_write_a) && (!table_pending_b || table_write_b));
    end
  end

  always_ff @(posedge table_clock) begin
    if (table_arrive) begin
      table_read_data <= table_entry;
      table_word <= table_merged;
    end
  end

  // TABLE CLOCK
  sch_clock_gate u_table_clock_gate (
    .clk         (clk),
    .enable      (intake_read || intake_arrive || completion_read_want || completion_arrive || table_arrive),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  // LATENCY COPY A
  // Users by priority: sweep, table window write, intake read.
  always_comb begin
    latency_a_enable = 1'b1;
    latency_a_write = 1'b1;
    latency_a_address = {intake_die, intake_class[2]};
    latency_a_write_data = table_word;
    if (sweep_write) begin
      latency_a_address = sweep_count;
      latency_a_write_data = {4{sweep_entry}};
    end else if (table_write_a) begin
      latency_a_address = table_index[9:2];
    end else begin
      latency_a_write = 1'b0;
      latency_a_enable = intake_read;
    end
  end

  sch_sram_256x64 u_latency_a (
    .clk        (clk),
    .enable     (latency_a_enable),
    .write      (latency_a_write),
    .address    (latency_a_address),
    .write_data (latency_a_write_data),
    .read_data  (latency_a_word)
  );

  // LATENCY COPY B
  // Users by priority: dispatch, sweep, table window read, table window write, completion read.
  // The dispatch arrives late in the cycle, so it is muxed in last and takes the port from any
  // other user, which then retries in the next cycle. Dispatches are at least two cycles apart.
  always_comb begin
    other_b_enable = 1'b1;
    other_b_write = 1'b0;
    other_b_address = {completion_die, completion_class[2]};
    other_b_write_data = table_word;
    if (sweep_write) begin
      other_b_write = 1'b1;
      other_b_address = sweep_count;
      other_b_write_data = {4{sweep_entry}};
    end else if (table_read_want) begin
      other_b_address = table_index[9:2];
    end else if (table_pending_b) begin
      other_b_write = 1'b1;
      other_b_address = table_index[9:2];
    end else begin
      other_b_enable = completion_read_want;
    end
  end

  assign latency_b_enable = dispatch_request || other_b_enable;
  assign latency_b_write = other_b_write && !dispatch_request;
  assign latency_b_address = dispatch_request ? {dispatch_die, dispatch_class[2]} : other_b_address;
  assign latency_b_write_data = other_b_write_data;

  sch_sram_256x64 u_latency_b (
    .clk        (clk),
    .enable     (latency_b_enable),
    .write      (latency_b_write),
    .address    (latency_b_address),
    .write_data (latency_b_write_data),
    .read_data  (latency_b_word)
  );

  // ADMISSION
  // An operation on the die of the dispatch in the update stage waits one cycle, because the
  // dispatch finishes vt in the write stage.
  logic window_busy;

  assign candidate[COMPLETION] = completion_arrive || completion_held;
  assign candidate[INTAKE] = intake_arrive || intake_held;
  assign candidate[WINDOW] = die_request && !window_busy && !die_done && !sweep_busy;
  assign candidate[SCRUB] = scrub_pending;

  assign blocked[COMPLETION] = update_valid && update_dispatch && (completion_slot_die == update_die);
  assign blocked[INTAKE] = update_valid && update_dispatch && (intake_slot_die == update_die);
  assign blocked[WINDOW] = update_valid && update_dispatch && (die_index == update_die);
  assign blocked[SCRUB] = update_valid && update_dispatch && (scrub_die == update_die);

  sch_predictor_admit u_admit (
    .clk              (clk),
    .rst_n            (rst_n),
    .dispatch_request (dispatch_request),
    .candidate        (candidate),
    .blocked          (blocked),
    .select           (select),
    .admit            (admit)
  );

  assign admit_any = dispatch_request || (select != 4'd0);

  always_comb begin
    selected_die = scrub_die;
    if (select[COMPLETION]) begin
      selected_die = completion_slot_die;
    end else if (select[INTAKE]) begin
      selected_die = intake_slot_die;
    end else if (select[WINDOW]) begin
      selected_die = die_index;
    end
  end

  assign entering_die = dispatch_request ? dispatch_die : selected_die;

  // DIE-STATE READS
  // Copy A serves the intake and the scrub, copy B the dispatch, completion and die window.
  // A copy A read that loses to a dispatch is simply repeated.
  assign state_a_read = select[INTAKE] || select[SCRUB];
  assign state_a_address = select[INTAKE] ? intake_slot_die : scrub_die;
  assign state_b_read = dispatch_request || select[COMPLETION] || select[WINDOW];
  assign state_b_address = dispatch_request ? dispatch_die : (select[COMPLETION] ? completion_slot_die : die_index);

  sch_rf_128x64 u_state_a (
    .clk           (clk),
    .read_enable   (state_a_read),
    .read_address  (state_a_address),
    .read_data     (state_a_word),
    .write_enable  (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    ({64{1'b1}})
  );

  sch_rf_128x64 u_state_b (
    .clk           (clk),
    .read_enable   (state_b_read),
    .read_address  (state_b_address),
    .read_data     (state_b_word),
    .write_enable  (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    ({64{1'b1}})
  );

  // PIPELINE CLOCK
  sch_clock_gate u_pipe_clock_gate (
    .clk         (clk),
    .enable      (admit_any || update_valid || write_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  // UPDATE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_dispatch <= 1'b0;
      update_intake <= 1'b0;
      update_completion <= 1'b0;
      update_window <= 1'b0;
      update_scrub <= 1'b0;
    end else begin
      update_valid <= admit_any;
      update_dispatch <= dispatch_request;
      update_intake <= admit[INTAKE];
      update_completion <= admit[COMPLETION];
      update_window <= admit[WINDOW];
      update_scrub <= admit[SCRUB];
    end
  end

  // The forwarding selects are compared here, a cycle early, to keep them out of the loop.
  always_ff @(posedge pipe_clock) begin
    update_die <= entering_die;
    update_copy_a <= !dispatch_request && (select[INTAKE] || select[SCRUB]);
    update_now <= now;
    update_size <= dispatch_size;
    update_rate <= rate[8*dispatch_die[6:3] +: 8];
    update_entry <= dispatch_class[1:0];
    update_addend <= select[INTAKE] ? {15'd0, intake_sum} : {{9{completion_sum[22]}}, completion_sum};
    update_forward_write <= update_valid && !update_window && (update_die == entering_die);
    update_forward_written <= write_valid && (write_die == entering_die);
  end

  // UPDATE STAGE
  sch_predictor_update u_update (
    .dispatch        (update_dispatch),
    .intake          (update_intake),
    .completion      (update_completion),
    .scrub           (update_scrub),
    .now             (update_now),
    .copy_a          (update_copy_a),
    .state_a         (state_a_word),
    .state_b         (state_b_word),
    .forward_write   (update_forward_write),
    .write_word      ({write_bu, write_vt}),
    .forward_written (update_forward_written),
    .written_word    (written_word),
    .latency_word    (latency_b_word),
    .latency_entry   (update_entry),
    .size            (update_size),
    .rate            (update_rate),
    .addend          (update_addend),
    .current_vt      (current_vt),
    .current_bu      (current_bu),
    .next_vt         (next_vt),
    .next_bu         (next_bu),
    .prediction      (prediction)
  );

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid && !update_window;
    end
  end

  always_ff @(posedge pipe_clock) begin
    write_dispatch <= update_dispatch;
    write_die <= update_die;
    write_vt <= next_vt;
    write_bu <= next_bu;
    written_die <= write_die;
    written_word <= write_word;
  end

  // vt = max(vt, p) of a dispatch is taken here, out of the loop.
  assign write_since_vt = write_bu - write_vt;
  assign write_vt_final = (write_dispatch && !write_since_vt[31]) ? write_bu : write_vt;
  assign write_word = {write_bu, write_vt_final};

  assign state_write = sweep_state_write || write_valid;
  assign state_write_address = sweep_state_write ? sweep_count[6:0] : write_die;
  assign state_write_data = sweep_state_write ? {now, now} : write_word;

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_done <= 1'b0;
      die_done <= 1'b0;
      window_busy <= 1'b0;
    end else begin
      dispatch_done <= update_valid && update_dispatch;
      die_done <= update_valid && update_window;
      window_busy <= (window_busy || admit[WINDOW]) && !(update_valid && update_window);
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (update_dispatch) begin
      dispatch_prediction <= prediction;
    end
    if (update_window) begin
      die_vt <= current_vt;
      die_busy <= current_bu;
    end
  end

  // SCRUB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_timer <= 16'd0;
      scrub_pending <= 1'b0;
      scrub_die <= 7'd0;
    end else begin
      if (scrub_fire) begin
        scrub_timer <= 16'd0;
      end else if (!sweep_busy && !scrub_pending) begin
        scrub_timer <= scrub_timer + 16'd1;
      end
      scrub_pending <= scrub_fire || (scrub_pending && !admit[SCRUB]);
      if (admit[SCRUB]) begin
        scrub_die <= scrub_die + 7'd1;
      end
    end
  end

  // PORT AND PIPELINE RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dispatch_request && update_valid && update_dispatch))
        else $error("dispatch requests in two consecutive cycles");
      assert (!(dispatch_request && sweep_busy))
        else $error("dispatch request during the sweep");
      assert (!(update_valid && update_forward_write && write_dispatch))
        else $error("update forwarded from a dispatch whose vt is not final");
      assert (({1'b0, admit} & ({1'b0, admit} - 5'd1)) == 5'd0 && !(dispatch_request && admit != 4'd0))
        else $error("two die-state operations admitted in one cycle");
      assert (!(sweep_state_write && write_valid))
        else $error("die-state write during the sweep");
      assert (!(sweep_write && (intake_read || completion_read || table_arrive || table_pending_a || table_pending_b)))
        else $error("latency table used during the sweep");
    end
  end

endmodule
