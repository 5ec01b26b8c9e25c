// Command intake: skid buffer, admission, store allocation, deadline clamp and heap key.
module sch_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         even,
  input  logic         sweep_busy,
  input  logic [31:0]  now,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         intake_request,
  output logic [6:0]   intake_die,
  output logic [2:0]   intake_class,
  output logic [7:0]   intake_size,
  input  logic         intake_grant,
  output logic         pop_hold,
  output logic         insert_valid,
  output logic [31:0]  insert_key,
  input  logic         insert_taken,
  input  logic         pop_taken,
  output logic         store_write_valid,
  output logic [9:0]   store_write_index,
  output logic [95:0]  store_write_data,
  input  logic         free_valid,
  input  logic [9:0]   free_index,
  output logic         event_accepted
);

  localparam int HEAP_KEYS = 1023;
  localparam int STORE_ENTRIES = 1024;

  // SKID BUFFER
  // Entry 0 is always the head, so the pipeline reads it straight from flops.
  logic        accept;
  logic        advance;
  logic        skid_valid [2];
  logic [95:0] skid_data  [2];
  logic        skid_valid_next [2];

  assign accept = cmd_valid && cmd_ready;

  always_comb begin
    skid_valid_next[0] = skid_valid[0];
    skid_valid_next[1] = skid_valid[1];
    if (advance) begin
      skid_valid_next[0] = skid_valid[1] || accept;
      skid_valid_next[1] = skid_valid[1] && accept;
    end else if (accept) begin
      skid_valid_next[0] = 1'b1;
      skid_valid_next[1] = skid_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
    end else begin
      skid_valid[0] <= skid_valid_next[0];
      skid_valid[1] <= skid_valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      skid_data[0] <= skid_valid[1] ? skid_data[1] : cmd_data[95:0];
    end else if (accept && !skid_valid[0]) begin
      skid_data[0] <= cmd_data[95:0];
    end
    if (accept) begin
      skid_data[1] <= cmd_data[95:0];
    end
  end

  // ADMISSION
  // Keys claimed counts every accepted command until its pop, so it is the heap's entries plus
  // the keys still on their way to it. Both outcomes of the handshake are prepared from flops,
  // and cmd_valid only selects one in the last mux before each register.
  logic        started;
  logic [9:0]  keys_claimed;
  logic [9:0]  keys_kept;
  logic [9:0]  keys_added;
  logic [10:0] entries_used;
  logic [10:0] entries_kept;
  logic [10:0] entries_added;
  logic        skid_full_kept;
  logic        skid_full_added;
  logic        ready_kept;
  logic        ready_added;

  assign keys_kept = keys_claimed - 10'(pop_taken);
  assign keys_added = keys_kept + 10'd1;
  assign entries_kept = entries_used - 11'(free_valid);
  assign entries_added = entries_kept + 11'd1;
  assign skid_full_kept = skid_valid[1] && !advance;
  assign skid_full_added = advance ? skid_valid[1] : skid_valid[0];

  assign ready_kept = started && !sweep_busy && !skid_full_kept
                      && keys_kept < 10'(HEAP_KEYS) && entries_kept < 11'(STORE_ENTRIES);
  assign ready_added = started && !sweep_busy && !skid_full_added
                       && keys_added < 10'(HEAP_KEYS) && entries_added < 11'(STORE_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      keys_claimed <= '0;
      entries_used <= '0;
    end else begin
      started <= 1'b1;
      keys_claimed <= accept ? keys_added : keys_kept;
      entries_used <= accept ? entries_added : entries_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= accept ? ready_added : ready_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted <= 1'b0;
    end else begin
      event_accepted <= accept;
    end
  end

  // ALLOCATION
  logic       next_valid;
  logic [9:0] next_index;

  sch_intake_free_map u_free_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .allocate   (advance),
    .free_valid (free_valid),
    .free_index (free_index),
    .next_valid (next_valid),
    .next_index (next_index)
  );

  // DECODE AND CLAMP
  // The offset is the deadline clamped into [now, now + 2^20 - 1], taken modulo 2^22.
  logic [31:0] deadline;
  logic [31:0] distance;
  logic        overdue;
  logic        far;
  logic [21:0] far_offset;
  logic [21:0] offset;

  assign deadline = skid_data[0][31:0];
  assign distance = deadline - now;
  assign overdue = distance[31];
  assign far = !distance[31] && |distance[30:20];
  assign far_offset = now[21:0] + 22'h0F_FFFF;
  assign offset = overdue ? now[21:0] : (far ? far_offset : deadline[21:0]);

  // PREDICTOR REQUEST
  // A request is loaded as its command enters entry 0, or when the request before it is granted,
  // and the head moves on only after its own. Requests therefore go one at a time and in command
  // order. The load is prepared with and without an accept, as cmd_ready is.
  logic        head_from_skid;
  logic [95:0] head_next;
  logic [1:0]  operation;
  logic [2:0]  command_class;
  logic        request_free;
  logic        request_load_kept;
  logic        request_load_added;
  logic        request_load;
  logic        head_requested;
  logic        key_owes;
  logic        heap_owes;

  assign request_free = !intake_request || intake_grant;
  assign request_load_kept = request_free && (advance ? skid_valid[1] : (skid_valid[0] && !head_requested));
  assign request_load_added = request_free && (advance || !head_requested);
  assign request_load = accept ? request_load_added : request_load_kept;

  // The head after this edge. Operation codes 0 read, 1 program, 2 erase, 3 reserved map to
  // class pairs 0, 2, 3, 1.
  assign head_from_skid = advance ? skid_valid[1] : skid_valid[0];
  assign head_next = head_from_skid ? (advance ? skid_data[1] : skid_data[0]) : cmd_data[95:0];
  assign operation = head_next[56:55];
  assign command_class = {operation[1] ^ operation[0], operation[1], head_next[57]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_request <= 1'b0;
      head_requested <= 1'b0;
    end else begin
      intake_request <= request_load || (intake_request && !intake_grant);
      head_requested <= request_load || (head_requested && !advance);
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      intake_die <= head_next[54:48];
      intake_class <= command_class;
      intake_size <= head_next[65:58];
    end
  end

  // POP HOLD
  // The heap can take a key before its intake is granted. Pops are held while it is there,
  // because the command's dispatch would reach the die state ahead of its own intake and count
  // it twice in vt.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_owes <= 1'b0;
      heap_owes <= 1'b0;
    end else begin
      key_owes <= advance ? intake_request && !intake_grant : key_owes && !intake_grant && !insert_taken;
      heap_owes <= (heap_owes || (key_owes && insert_taken)) && !intake_grant;
    end
  end

  assign pop_hold = heap_owes && !intake_grant;

  // KEY STAGE
  logic        key_valid;
  logic [95:0] key_data;

  assign advance = skid_valid[0] && next_valid && (!key_valid || insert_taken) && head_requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else if (advance) begin
      key_valid <= 1'b1;
    end else if (insert_taken) begin
      key_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      insert_key <= {offset, next_index};
      key_data <= skid_data[0];
    end
  end

  assign insert_valid = key_valid;

  // STORE WRITE
  // The entry is written in the fourth cycle after its insert, the even cycle that its heap slot
  // owns. It shifts on even edges through two registers, and the store forwards it to a read in
  // the cycle before.
  logic        write_early_valid;
  logic [9:0]  write_early_index;
  logic [95:0] write_early_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_early_valid <= 1'b0;
      store_write_valid <= 1'b0;
    end else if (even) begin
      write_early_valid <= insert_taken;
      store_write_valid <= write_early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (even && insert_taken) begin
      write_early_index <= insert_key[9:0];
      write_early_data <= key_data;
    end
    if (even && write_early_valid) begin
      store_write_index <= write_early_index;
      store_write_data <= write_early_data;
    end
  end

  // LATENCY CHECK
  // Accept is the cycle of the handshake, eligible the cycle after insert_taken. A command that
  // found the pipeline empty and lost no even cycle to a pop must be eligible within 5 cycles.
  logic [15:0] cycle;
  logic [15:0] skid_stamp [2];
  logic [15:0] key_stamp;
  logic        key_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      skid_stamp[0] <= skid_valid[1] ? skid_stamp[1] : cycle;
    end else if (accept && !skid_valid[0]) begin
      skid_stamp[0] <= cycle;
    end
    if (accept) begin
      skid_stamp[1] <= cycle;
    end
    if (advance) begin
      key_stamp <= skid_stamp[0];
      key_clean <= cycle - skid_stamp[0] == 16'd1;
    end else if (key_valid && even && !insert_taken) begin
      key_clean <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && insert_taken && key_clean) begin
      assert (cycle + 16'd1 - key_stamp <= 16'd5)
        else $error("accept to eligible took %0d cycles", cycle + 16'd1 - key_stamp);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && skid_valid[1] && !advance))
        else $error("accept into a full skid buffer");
      assert (!(insert_taken && !key_valid))
        else $error("insert taken without a key");
      assert (!(pop_taken && heap_owes))
        else $error("pop while a key in the heap waits for its intake");
      assert (!(key_owes && heap_owes) && !((key_owes || heap_owes) && !intake_request))
        else $error("intake owed by two commands or without a request");
    end
  end

endmodule
