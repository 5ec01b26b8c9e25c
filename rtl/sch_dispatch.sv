// Dispatch: pops and re-entries, store read, credits, parked lists, output and miss queues.
module sch_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         even,
  output logic         pop_request,
  output logic         insert_hold,
  input  logic         pop_hold,
  input  logic         pop_taken,
  input  logic [31:0]  pop_key,
  output logic         store_read_valid,
  output logic [9:0]   store_read_index,
  input  logic [95:0]  store_read_data,
  input  logic [9:0]   store_read_link,
  output logic         store_link_valid,
  output logic [9:0]   store_link_index,
  output logic [9:0]   store_link_value,
  output logic [31:0]  store_link_upper,
  output logic         dispatch_request,
  output logic [6:0]   dispatch_die,
  output logic [2:0]   dispatch_class,
  output logic [7:0]   dispatch_size,
  input  logic         dispatch_done,
  input  logic [31:0]  dispatch_prediction,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [127:0] disp_data,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [31:0]  miss_data,
  input  logic [15:0]  credit_return,
  input  logic         credit_write,
  input  logic [3:0]   credit_write_channel,
  input  logic [7:0]   credit_write_data,
  output logic [127:0] credit_count,
  input  logic [15:0]  miss_threshold,
  output logic         free_valid,
  output logic [9:0]   free_index,
  output logic         event_dispatched,
  output logic         event_miss,
  output logic         event_parked,
  output logic [10:0]  parked_count
);

  localparam int OUTPUT_DEPTH = 3;
  localparam int MISS_DEPTH = 4;

  logic        start;
  logic        park;
  logic        go;
  logic        dispatched;
  logic        missed;
  logic        warning;
  logic [15:0] credit_nonzero;
  logic [15:0] credit_nonzero_next;
  logic [15:0] list_empty;
  logic [15:0] list_in_transit;
  logic [15:0] open;
  logic [15:0] eligible;
  logic [3:0]  chosen_channel;
  logic [9:0]  chosen_index;
  logic        chosen_unlink;
  logic        judge_valid;

  // RESERVATIONS
  // Every command from P0 on holds one place in the output queue and one in the miss queue,
  // so pops stop before either could overflow. A place is given back a cycle after its
  // handshake, from flops, so that disp_ready and miss_ready reach only the queue heads.
  logic [1:0] output_reserved;
  logic [1:0] output_reserved_next;
  logic [2:0] miss_reserved;
  logic [2:0] miss_reserved_next;
  logic       room;
  logic       dispatched_before;
  logic       missed_before;

  assign dispatched = disp_valid && disp_ready;
  assign missed = miss_valid && miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_before <= 1'b0;
      missed_before <= 1'b0;
    end else begin
      dispatched_before <= dispatched;
      missed_before <= missed;
    end
  end

  assign output_reserved_next = output_reserved + 2'(start) - 2'(park) - 2'(dispatched_before);
  assign miss_reserved_next = miss_reserved + 3'(start) - 3'(park) - 3'(judge_valid && !warning) - 3'(missed_before);
  assign room = output_reserved_next < 2'(OUTPUT_DEPTH) && miss_reserved_next < 3'(MISS_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_reserved <= '0;
      miss_reserved <= '0;
    end else begin
      output_reserved <= output_reserved_next;
      miss_reserved <= miss_reserved_next;
    end
  end

  // P0 DECISION
  // Made in the odd cycle for the even cycle that follows. A channel with a credit and a parked
  // command re-enters ahead of any pop, in round-robin order between channels. No pop is
  // requested while the intake raises pop_hold.
  logic [3:0] round_robin;
  logic       reentry_start;
  logic [3:0] reentry_channel;
  logic [9:0] reentry_index;
  logic       reentry_unlink;

  assign eligible = ~list_empty & ~list_in_transit & credit_nonzero_next;

  always_comb begin
    chosen_channel = round_robin;
    for (int i = 15; i >= 0; i--) begin
      if (eligible[4'(round_robin + 4'(i))]) begin
        chosen_channel = round_robin + 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_request <= 1'b0;
      reentry_start <= 1'b0;
      round_robin <= '0;
    end else begin
      pop_request <= !even && room && !(|eligible) && !pop_hold;
      reentry_start <= !even && room && |eligible;
      if (!even && room && |eligible) begin
        round_robin <= chosen_channel + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!even) begin
      reentry_channel <= chosen_channel;
      reentry_index <= chosen_index;
      reentry_unlink <= chosen_unlink;
    end
  end

  // A record that leaves from behind the head rewrites its predecessor's link in the slot's
  // write cycle, so the slot must not take an insert, whose entry is written in that cycle too.
  assign insert_hold = reentry_start && reentry_unlink;

  assign start = pop_taken || reentry_start;

  // P1 STORE READ
  logic        p1_valid;
  logic        p1_reentry;
  logic        p1_unlink;
  logic [9:0]  p1_index;
  logic [21:0] p1_key;
  logic [3:0]  p1_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      p1_reentry <= reentry_start;
      p1_unlink <= reentry_start && reentry_unlink;
      p1_index <= reentry_start ? reentry_index : pop_key[9:0];
      p1_key <= pop_key[31:10];
      p1_channel <= reentry_channel;
    end
  end

  assign store_read_valid = p1_valid;
  assign store_read_index = p1_index;

  // P2 CREDIT DECISION
  // A new pop goes ahead only on a channel with a credit and nothing parked or moving, so it
  // never takes a credit ahead of a parked command.
  logic        p2_valid;
  logic        p2_reentry;
  logic        p2_unlink;
  logic [9:0]  p2_index;
  logic [21:0] p2_key;
  logic [3:0]  p2_channel;
  logic [3:0]  channel;
  logic [1:0]  operation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_reentry <= p1_reentry;
      p2_unlink <= p1_unlink;
      p2_index <= p1_index;
      p2_key <= p1_key;
      p2_channel <= p1_channel;
    end
  end

  assign channel = store_read_data[54:51];
  assign open = credit_nonzero & list_empty & ~list_in_transit;
  assign go = p2_reentry || open[channel];
  assign park = p2_valid && !go;
  assign operation = store_read_data[56:55];

  assign dispatch_request = p2_valid && go;
  assign dispatch_die = store_read_data[54:48];
  assign dispatch_class = {operation[1] ^ operation[0], operation[1], store_read_data[57]};
  assign dispatch_size = store_read_data[65:58];

  sch_dispatch_credits u_credits (
    .clk                  (clk),
    .rst_n                (rst_n),
    .credit_return        (credit_return),
    .credit_write         (credit_write),
    .credit_write_channel (credit_write_channel),
    .credit_write_data    (credit_write_data),
    .take                 (dispatch_request),
    .take_channel         (channel),
    .credit_count         (credit_count),
    .nonzero              (credit_nonzero),
    .nonzero_next         (credit_nonzero_next)
  );

  sch_dispatch_lists u_lists (
    .clk            (clk),
    .rst_n          (rst_n),
    .even           (even),
    .park           (park),
    .park_channel   (channel),
    .park_index     (p2_index),
    .park_key       (p2_key),
    .park_upper     (store_read_data[95:64]),
    .leave          (reentry_start),
    .leave_channel  (reentry_channel),
    .arrive         (p2_valid && p2_reentry),
    .arrive_channel (p2_channel),
    .arrive_index   (p2_index),
    .arrive_unlink  (p2_unlink),
    .arrive_link    (store_read_link),
    .select_channel (chosen_channel),
    .select_index   (chosen_index),
    .select_unlink  (chosen_unlink),
    .empty          (list_empty),
    .in_transit     (list_in_transit),
    .link_valid     (store_link_valid),
    .link_index     (store_link_index),
    .link_value     (store_link_value),
    .link_upper     (store_link_upper),
    .parked_count   (parked_count)
  );

  // P3 AND P4 PREDICTION
  // Commands are two cycles apart, so one register holds a command through P3 and P4.
  logic        held_valid;
  logic [95:0] held_data;
  logic [9:0]  held_index;
  logic [31:0] lateness;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (even) begin
      held_valid <= dispatch_request;
    end
  end

  always_ff @(posedge clk) begin
    if (even && dispatch_request) begin
      held_data <= store_read_data;
      held_index <= p2_index;
    end
  end

  assign lateness = dispatch_prediction - held_data[31:0];

  // P5 OUTPUT
  logic       output_push;
  logic [1:0] output_count;
  logic [9:0] output_index;

  assign output_push = held_valid && even;

  sch_dispatch_queue #(.WIDTH(138), .DEPTH(OUTPUT_DEPTH)) u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (output_push),
    .push_data ({held_index, dispatch_prediction, held_data}),
    .pop       (dispatched),
    .out_valid (disp_valid),
    .out_data  ({output_index, disp_data}),
    .count     (output_count)
  );

  // The store entry is freed a cycle after the handshake.
  assign free_valid = dispatched_before;

  always_ff @(posedge clk) begin
    free_index <= output_index;
  end

  // MISS WARNING
  // The lateness is registered at P4 and judged at P5, a cycle after the command is offered.
  logic [31:0] judge_lateness;
  logic [15:0] judge_tag;
  logic [15:0] saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= output_push;
    end
  end

  always_ff @(posedge clk) begin
    if (output_push) begin
      judge_lateness <= lateness;
      judge_tag <= held_data[47:32];
    end
  end

  // Signed lateness above the unsigned threshold
  assign warning = judge_valid && !judge_lateness[31] && (|judge_lateness[30:16] || judge_lateness[15:0] > miss_threshold);
  assign saturated = |judge_lateness[30:16] ? 16'hFFFF : judge_lateness[15:0];

  sch_dispatch_queue #(.WIDTH(32), .DEPTH(MISS_DEPTH)) u_miss_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (warning),
    .push_data ({judge_tag, saturated}),
    .pop       (missed),
    .out_valid (miss_valid),
    .out_data  (miss_data),
    .count     ()
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_dispatched <= 1'b0;
      event_miss <= 1'b0;
      event_parked <= 1'b0;
    end else begin
      event_dispatched <= dispatched;
      event_miss <= warning;
      event_parked <= park;
    end
  end

  // LATENCY CHECK
  // Pop is the P0 cycle of a pop or a re-entry, dispatch the first cycle of disp_valid for the
  // command. The pipeline to the output queue is fixed at four cycles, and a command pushed into
  // an empty queue is offered in the next cycle, so pop to dispatch is 5 cycles without contention.
  logic [15:0] cycle;
  logic [15:0] p1_stamp;
  logic [15:0] p2_stamp;
  logic [15:0] held_stamp;
  logic        pushed_to_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      pushed_to_head <= 1'b0;
    end else begin
      cycle <= cycle + 16'd1;
      pushed_to_head <= output_push && (output_count == 2'd0 || (output_count == 2'd1 && dispatched));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      p1_stamp <= cycle;
    end
    if (p1_valid) begin
      p2_stamp <= p1_stamp;
    end
    if (even && dispatch_request) begin
      held_stamp <= p2_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (output_push) begin
        assert (cycle - held_stamp == 16'd4)
          else $error("pop to output queue took %0d cycles", cycle - held_stamp);
        assert (dispatch_done)
          else $error("no prediction in P4");
      end
      if (pushed_to_head) begin
        assert (disp_valid)
          else $error("pop to dispatch above 6 cycles");
      end
      assert (!(dispatch_done && !output_push))
        else $error("prediction without a command in P4");
      assert (!(start && !even))
        else $error("pop or re-entry in an odd cycle");
      assert (!(dispatch_request && !even))
        else $error("credit taken in an odd cycle");
      assert (!(p2_valid && p2_reentry && channel != p2_channel))
        else $error("re-entered command on another channel");
      assert (!(pop_taken && reentry_start))
        else $error("pop and re-entry in one slot");
    end
  end

endmodule
