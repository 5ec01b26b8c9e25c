// Free-slot counts of the subtrees under one heap level.
module sch_heap_counts #(
  parameter  int LEVEL = 1,
  localparam int WIDTH = 10 - LEVEL,
  localparam int PAIR_BITS = (LEVEL > 1) ? LEVEL - 1 : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 update,
  input  logic                 pop,          // a delete frees a slot, an insert takes one
  input  logic [LEVEL-1:0]     node,
  input  logic [WIDTH-1:0]     node_slots,   // count of node, read one stage earlier
  input  logic [PAIR_BITS-1:0] pair,
  output logic [2*WIDTH-1:0]   pair_slots,   // right child in the upper half
  output logic [1:0]           pair_empty,
  output logic [1:0]           pair_room
);

  localparam int NODES = 2 ** LEVEL;

  logic [NODES-1:0][WIDTH-1:0] free_slots;
  logic [WIDTH-1:0]            next_slots;

  // NODE UPDATE
  assign next_slots = pop ? node_slots + 1'b1 : node_slots - 1'b1;

  // An empty subtree has all ones, so the counts reset to all ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
    end else begin
      for (int i = 0; i < NODES; i++) begin
        if (update && node == LEVEL'(i)) begin
          free_slots[i] <= next_slots;
        end
      end
    end
  end

  // PAIR READ
  if (LEVEL == 1) begin : g_root_children
    assign pair_slots = free_slots;
  end else begin : g_pairs
    logic [NODES/2-1:0][2*WIDTH-1:0] pairs;

    assign pairs = free_slots;
    assign pair_slots = pairs[pair];
  end

  // SIBLING FLAGS
  assign pair_empty = {&pair_slots[2*WIDTH-1:WIDTH], &pair_slots[WIDTH-1:0]};
  assign pair_room = {|pair_slots[2*WIDTH-1:WIDTH], |pair_slots[WIDTH-1:0]};

endmodule
