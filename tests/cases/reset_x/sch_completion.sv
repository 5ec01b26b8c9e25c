// Completion skid buffer, with count left out of the reset (a bad input for the reset X check).
module sch_completion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_busy,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [31:0] cpl_data,
  output logic        completion_request,
  output logic [6:0]  completion_die,
  output logic [2:0]  completion_class,
  output logic [21:0] completion_actual,
  input  logic        completion_grant,
  output logic        completion_event
);

  logic [31:0] entry_head;
  logic [31:0] entry_tail;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        push_to_head;
  logic        ready_kept;
  logic        ready_added;

  // HANDSHAKE
  assign push = cpl_valid && cpl_ready;
  assign pop = completion_grant;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign push_to_head = (count == 2'd0) || (count == 2'd1 && pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_event <= 1'b0;
    end else begin
      completion_event <= push;
    end
    count <= count_next;
  end

  // cpl_valid only selects between the two prepared outcomes
  assign ready_kept = !sweep_busy && !(count == 2'd2 && !pop);
  assign ready_added = !sweep_busy && !(count == 2'd1 && !pop) && !(count == 2'd2 && pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= push ? ready_added : ready_kept;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (pop) begin
      entry_head <= entry_tail;
    end
    if (push && push_to_head) begin
      entry_head <= cpl_data;
    end
    if (push && !push_to_head) begin
      entry_tail <= cpl_data;
    end
  end

  // REQUEST
  assign completion_request = (count != 2'd0);
  assign completion_actual = entry_head[21:0];
  assign completion_class = entry_head[24:22];
  assign completion_die = entry_head[31:25];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == 2'd0))
        else $error("completion grant without a request");
      assert (!(push && count == 2'd2))
        else $error("completion accepted into a full buffer");
    end
  end

endmodule
