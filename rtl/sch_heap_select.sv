// Compare and select at one heap node on the path of an insert or a delete.
module sch_heap_select (
  input  logic        pop,              // the hole of a delete, else an insert
  input  logic [31:0] carried_key,
  input  logic [31:0] node_key,
  input  logic        node_empty,
  input  logic [63:0] child_keys,       // right child in [63:32]
  input  logic [1:0]  child_empty,
  input  logic [1:0]  child_room,
  output logic        write_enable,
  output logic [31:0] write_key,
  output logic        descend,
  output logic        descend_right,
  output logic [31:0] descend_key
);

  logic [21:0] carried_difference;
  logic [21:0] child_difference;
  logic        carried_first;
  logic        right_first;
  logic        take_right;
  logic        children_empty;
  logic [31:0] insert_key;
  logic [31:0] winner_key;

  // SERIAL COMPARES
  // A key comes first when bit 21 of its offset minus the other offset is set.
  assign carried_difference = carried_key[31:10] - node_key[31:10];
  assign carried_first = carried_difference[21];

  assign child_difference = child_keys[63:42] - child_keys[31:10];
  assign right_first = child_difference[21];

  // INSERT
  assign insert_key = (node_empty || carried_first) ? carried_key : node_key;
  assign descend_key = carried_first ? node_key : carried_key;

  // DELETE
  assign children_empty = &child_empty;
  assign take_right = child_empty[0] || (!child_empty[1] && right_first);
  assign winner_key = take_right ? child_keys[63:32] : child_keys[31:0];

  // RESULT
  assign write_enable = pop ? !children_empty : 1'b1;
  assign write_key = pop ? winner_key : insert_key;
  assign descend = pop ? !children_empty : !node_empty;
  assign descend_right = pop ? take_right : !child_room[0];

endmodule
