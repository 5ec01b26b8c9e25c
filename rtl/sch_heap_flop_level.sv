// Keys of one flop-resident heap level, read as sibling pairs.
module sch_heap_flop_level #(
  parameter  int LEVEL = 1,
  localparam int PAIR_BITS = (LEVEL > 1) ? LEVEL - 1 : 1
) (
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [LEVEL-1:0]     write_node,
  input  logic [31:0]          write_key,
  input  logic [PAIR_BITS-1:0] read_pair,
  output logic [63:0]          read_keys     // right child in [63:32]
);

  localparam int NODES = 2 ** LEVEL;

  logic [NODES-1:0][31:0] keys;

  // WRITE
  always_ff @(posedge clk) begin
    for (int i = 0; i < NODES; i++) begin
      if (write_enable && write_node == LEVEL'(i)) begin
        keys[i] <= write_key;
      end
    end
  end

  // PAIR READ
  if (LEVEL == 1) begin : g_root_children
    assign read_keys = keys;
  end else begin : g_pairs
    logic [NODES/2-1:0][63:0] pairs;

    assign pairs = keys;
    assign read_keys = pairs[read_pair];
  end

endmodule
