// Free-slot counts of the subtrees under one heap level.
module sch_heap_counts #(
  parameter  int LEVEL = 1,
  localparam int PAIR_BITS = (LEVEL > 1) ? LEVEL - 1 : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 update,
  input  logic                 pop,          // a delete frees a slot, an insert takes one
  input  logic [LEVEL-1:0]     node,
  input  logic [PAIR_BITS-1:0] pair,
  output logic [1:0]           pair_empty,
  output logic [1:0]           pair_room
);

  localparam int NODES = 2 ** LEVEL;
  localparam int WIDTH = 10 - LEVEL;

  logic [NODES-1:0][WIDTH-1:0] free_slots;
  logic [WIDTH-1:0]            node_slots;
  logic [WIDTH-1:0]            next_slots;
  logic [NODES-1:0]            empty_flags;
  logic [NODES-1:0]            room_flags;

  // NODE UPDATE
  assign node_slots = free_slots[node];
  assign next_slots = pop ? node_slots + 1'b1 : node_slots - 1'b1;

  // An empty subtree has all ones, so the counts reset to all ones.
  always_ff @(posedge clk or negedge rst_n) begin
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

  // SIBLING FLAGS
  always_comb begin
    for (int i = 0; i < NODES; i++) begin
      empty_flags[i] = &free_slots[i];
      room_flags[i] = |free_slots[i];
    end
  end

  if (LEVEL == 1) begin : g_root_children
    assign pair_empty = empty_flags;
    assign pair_room = room_flags;
  end else begin : g_pairs
    logic [NODES/2-1:0][1:0] empty_pairs;
    logic [NODES/2-1:0][1:0] room_pairs;

    assign empty_pairs = empty_flags;
    assign room_pairs = room_flags;
    assign pair_empty = empty_pairs[pair];
    assign pair_room = room_pairs[pair];
  end

endmodule
