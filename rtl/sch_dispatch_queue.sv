// First-in first-out queue whose head entry drives its port straight from flops.
module sch_dispatch_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,           // head taken at the port
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [DEPTH-1:0] valid;
  logic             head_valid;
  logic [DEPTH-1:1] rest_valid;
  logic [WIDTH-1:0] data [DEPTH];
  logic [DEPTH:0]   shifted_valid;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] valid_next;

  // SHIFT AND FILL
  // Entries stay packed from the head, so a push lands behind the last valid entry.
  assign shifted_valid = pop ? {2'b00, valid[DEPTH-1:1]} : {1'b0, valid};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push && !shifted_valid[0];
      end else begin
        load[i] = push && !shifted_valid[i] && shifted_valid[i-1];
      end
      valid_next[i] = shifted_valid[i] || load[i];
    end
  end

  // Head valid drives the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= valid_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_valid <= '0;
    end else begin
      rest_valid <= valid_next[DEPTH-1:1];
    end
  end

  assign valid = {rest_valid, head_valid};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        data[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        data[i] <= data[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign out_valid = valid[0];
  assign out_data = data[0];

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + ($clog2(DEPTH+1))'(valid[i]);
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && shifted_valid[DEPTH-1]))
        else $error("push into a full queue");
      assert (!(pop && !valid[0]))
        else $error("pop of an empty queue");
    end
  end

endmodule
