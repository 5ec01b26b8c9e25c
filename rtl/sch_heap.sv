// Deadline min-heap of 1,023 keys, one level per pipeline stage.
module sch_heap #(
  parameter int HEAP_FLOP_LEVELS = 6            // 5 or 6, levels below it in flops
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        even,
  input  logic [21:0] now_offset,
  input  logic        insert_valid,
  input  logic [31:0] insert_key,               // {deadline offset, store index}
  input  logic        insert_hold,              // slot given to a re-entry that unlinks
  output logic        insert_taken,
  input  logic        pop_request,
  output logic        pop_taken,
  output logic [31:0] pop_key,
  output logic [9:0]  entries,
  output logic        late
);

  localparam int LEVELS = 10;

  // PIPELINE STATE
  // Node indices are numbered within their level, low LEVEL bits used.
  logic        stage_valid    [1:LEVELS-1];
  logic        stage_pop      [1:LEVELS-1];
  logic [8:0]  stage_node     [1:LEVELS-1];
  logic [31:0] stage_key      [1:LEVELS-1];
  logic        stage_empty    [1:LEVELS-1];    // an insert's node is empty

  logic        advance_valid  [0:LEVELS-2];
  logic        advance_pop    [0:LEVELS-2];
  logic [8:0]  advance_node   [0:LEVELS-2];
  logic [31:0] advance_key    [0:LEVELS-2];
  logic        advance_empty  [0:LEVELS-2];
  logic [8:0]  advance_slots  [0:LEVELS-2];
  logic [31:0] advance_node_key [0:LEVELS-2];

  logic        level_clock    [0:LEVELS-1];
  logic        level_enable   [0:LEVELS-1];
  logic        level_write    [1:LEVELS-1];
  logic [31:0] level_key      [1:LEVELS-1];
  logic [63:0] pair_keys      [1:LEVELS-1];
  logic [1:0]  pair_empty     [1:LEVELS-1];
  logic [1:0]  pair_room      [1:LEVELS-1];
  logic [8:0]  left_slots     [1:LEVELS-1];
  logic [8:0]  right_slots    [1:LEVELS-1];

  // ROOT STATE
  logic        running;                         // low in the first cycle after reset
  logic        reset_seen;                      // assertions only
  logic        checking;
  logic [31:0] root_key;
  logic        pop_last;
  logic        heap_empty;
  logic        heap_full;
  logic        insert_ready;
  logic        pop_ready;
  logic        root_active;
  logic        root_write;
  logic [31:0] root_next;
  logic        root_descend;
  logic        root_right;
  logic [21:0] late_difference;

  // ARBITRATION
  // When both kinds are ready, the kind not taken last time goes first.
  assign heap_empty = (entries == 10'd0);
  assign heap_full = &entries;
  assign insert_ready = running && even && insert_valid && !heap_full && !insert_hold;
  assign pop_ready = running && even && pop_request && !heap_empty;
  assign insert_taken = insert_ready && !(pop_ready && !pop_last);
  assign pop_taken = pop_ready && !(insert_ready && pop_last);
  assign root_active = insert_taken || pop_taken;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // Simulation can start every flop at a random value, so checks wait for a reset.
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = running && reset_seen;

  // ROOT STAGE
  // Every level clock also runs in reset, because the counts and entries have synchronous resets.
  assign level_enable[0] = root_active || !rst_n;

  sch_clock_gate u_root_clock_gate (
    .clk         (clk),
    .enable      (level_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (level_clock[0])
  );

  sch_heap_select u_root_select (
    .pop           (pop_taken),
    .carried_key   (insert_key),
    .node_key      (root_key),
    .node_empty    (heap_empty),
    .child_keys    (pair_keys[1]),
    .child_empty   (pair_empty[1]),
    .child_room    (pair_room[1]),
    .write_enable  (root_write),
    .write_key     (root_next),
    .descend       (root_descend),
    .descend_right (root_right),
    .descend_key   (advance_key[0])
  );

  assign advance_valid[0] = root_active && root_descend;
  assign advance_pop[0] = pop_taken;
  assign advance_node[0] = {8'd0, root_right};
  assign advance_empty[0] = root_right ? pair_empty[1][1] : pair_empty[1][0];
  assign advance_slots[0] = root_right ? right_slots[1] : left_slots[1];
  assign advance_node_key[0] = root_right ? pair_keys[1][63:32] : pair_keys[1][31:0];

  // The root key has no reset, since it is read only while entries is not zero.
  always_ff @(posedge level_clock[0]) begin
    if (root_write) begin
      root_key <= root_next;
    end
  end

  always_ff @(posedge level_clock[0]) begin
    if (!rst_n) begin
      entries <= 10'd0;
      pop_last <= 1'b0;
    end else begin
      entries <= pop_taken ? entries - 10'd1 : entries + 10'd1;
      pop_last <= pop_taken;
    end
  end

  assign pop_key = root_key;

  // LATE FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= !heap_empty && (late_difference[21:20] == 2'b01);
    end
  end

  assign late_difference = now_offset - root_key[31:10];

  // LEVELS 1 TO 9
  for (genvar L = 1; L < LEVELS; L++) begin : g_level
    localparam int WIDTH = 10 - L;              // bits of a free-slot count
    localparam int PAIR_BITS = (L > 1) ? L - 1 : 1;

    logic [L-1:0] node;
    logic [31:0]  node_key;
    logic         select_write;
    logic         select_descend;
    logic         select_right;
    logic [31:0]  select_key;
    logic [31:0]  advance_key_level;
    logic [63:0]  child_keys;
    logic [1:0]   child_empty;
    logic [1:0]   child_room;

    assign node = stage_node[L][L-1:0];

    // Stage registers
    logic             valid_register;
    logic             pop_register;
    logic [L-1:0]     node_register;
    logic [31:0]      key_register;
    logic             empty_register;
    logic [WIDTH-1:0] slots_register;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_register <= 1'b0;
      end else begin
        valid_register <= advance_valid[L-1];
      end
    end

    // Loaded on the clock of the level above, which runs whenever an operation leaves it.
    always_ff @(posedge level_clock[L-1]) begin
      pop_register <= advance_pop[L-1];
      node_register <= advance_node[L-1][L-1:0];
      key_register <= advance_key[L-1];
      empty_register <= advance_empty[L-1];
      slots_register <= advance_slots[L-1][WIDTH-1:0];
    end

    assign stage_valid[L] = valid_register;
    assign stage_pop[L] = pop_register;
    assign stage_node[L] = 9'(node_register);
    assign stage_key[L] = key_register;
    assign stage_empty[L] = empty_register;

    assign level_enable[L] = stage_valid[L] || !rst_n;

    sch_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (level_enable[L]),
      .test_enable (scan_en),
      .gated_clk   (level_clock[L])
    );

    // Free-slot counts
    // A count is read with its sibling's one stage early and carried to the stage that updates it.
    logic [PAIR_BITS-1:0] count_pair;
    logic [2*WIDTH-1:0]      count_pairs;

    if (L == 1) begin : g_root_count_pair
      assign count_pair = 1'b0;
    end else begin : g_count_pair
      assign count_pair = stage_node[L-1][L-2:0];
    end

    sch_heap_counts #(.LEVEL(L)) u_counts (
      .clk        (level_clock[L]),
      .rst_n      (rst_n),
      .update     (stage_valid[L]),
      .pop        (stage_pop[L]),
      .node       (node),
      .node_slots (slots_register),
      .pair       (count_pair),
      .pair_slots (count_pairs),
      .pair_empty (pair_empty[L]),
      .pair_room  (pair_room[L])
    );

    assign left_slots[L] = 9'(count_pairs[WIDTH-1:0]);
    assign right_slots[L] = 9'(count_pairs[2*WIDTH-1:WIDTH]);

    // Keys
    // A flop level is read by the stage above, and an insert carries its node's key down.
    // A macro level is read one cycle earlier, by an insert one level up or by a delete two levels up.
    if (L < HEAP_FLOP_LEVELS) begin : g_flops
      logic [PAIR_BITS-1:0] read_pair;
      logic [31:0]             node_key_register;

      if (L == 1) begin : g_root_pair
        assign read_pair = 1'b0;
      end else begin : g_pair
        assign read_pair = stage_node[L-1][L-2:0];
      end

      sch_heap_flop_level #(.LEVEL(L)) u_keys (
        .clk          (level_clock[L]),
        .write_enable (level_write[L]),
        .write_node   (node),
        .write_key    (level_key[L]),
        .read_pair    (read_pair),
        .read_keys    (pair_keys[L])
      );

      always_ff @(posedge level_clock[L-1]) begin
        node_key_register <= advance_node_key[L-1];
      end

      assign node_key = node_key_register;
    end else begin : g_macros
      logic         delete_read;
      logic         insert_read;
      logic         read_enable;
      logic [L-2:0] read_pair;

      assign delete_read = stage_valid[L-2] && stage_pop[L-2];
      assign insert_read = stage_valid[L-1] && !stage_pop[L-1] && !stage_empty[L-1];
      assign read_enable = (delete_read && advance_valid[L-2]) || insert_read;
      assign read_pair = delete_read ? advance_node[L-2][L-2:0] : stage_node[L-1][L-2:0];

      sch_heap_macro_level #(.LEVEL(L)) u_keys (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_pair    (read_pair),
        .read_keys    (pair_keys[L]),
        .write_enable (level_write[L]),
        .write_node   (node),
        .write_key    (level_key[L])
      );

      assign node_key = node[0] ? pair_keys[L][63:32] : pair_keys[L][31:0];

      // Port rule
      // The only read allowed on the edge of a write to its word is a delete's, two levels behind the writer.
      always_ff @(posedge clk) begin
        if (checking && read_enable && level_write[L] && read_pair == node[L-1:1]) begin
          assert (delete_read && stage_valid[L])
            else $error("level %0d: macro word read and written by operations other than the forwarded pair", L);
        end
      end
    end

    // Compare and select
    if (L < LEVELS - 1) begin : g_children
      assign child_keys = pair_keys[L+1];
      assign child_empty = pair_empty[L+1];
      assign child_room = pair_room[L+1];
    end else begin : g_leaves
      assign child_keys = 64'd0;
      assign child_empty = 2'b11;
      assign child_room = 2'b00;
    end

    sch_heap_select u_select (
      .pop           (stage_pop[L]),
      .carried_key   (stage_key[L]),
      .node_key      (node_key),
      .node_empty    (stage_empty[L]),
      .child_keys    (child_keys),
      .child_empty   (child_empty),
      .child_room    (child_room),
      .write_enable  (select_write),
      .write_key     (select_key),
      .descend       (select_descend),
      .descend_right (select_right),
      .descend_key   (advance_key_level)
    );

    assign level_write[L] = stage_valid[L] && select_write;
    assign level_key[L] = select_key;

    if (L < LEVELS - 1) begin : g_advance
      assign advance_valid[L] = stage_valid[L] && select_descend;
      assign advance_pop[L] = stage_pop[L];
      assign advance_node[L] = 9'({node, select_right});
      assign advance_key[L] = advance_key_level;
      assign advance_empty[L] = select_right ? child_empty[1] : child_empty[0];
      assign advance_slots[L] = select_right ? right_slots[L+1] : left_slots[L+1];
      assign advance_node_key[L] = select_right ? child_keys[63:32] : child_keys[31:0];
    end

    // Insert steering
    always_ff @(posedge clk) begin
      if (checking && stage_valid[L] && !stage_pop[L] && !stage_empty[L]) begin
        assert (child_room != 2'b00)
          else $error("level %0d: insert at an occupied node with no room below", L);
      end
    end

    // Count range
    always_ff @(posedge clk) begin
      if (checking && stage_valid[L]) begin
        assert (stage_pop[L] ? !(&slots_register) : (|slots_register))
          else $error("level %0d: free-slot count of node %0d would wrap", L, node);
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(insert_taken && heap_full))
        else $error("insert into a full heap");
      assert (!(pop_taken && heap_empty))
        else $error("pop of an empty heap");
      assert (!root_active || even)
        else $error("operation entered the root in an odd cycle");
      assert (!(root_active && stage_valid[1]))
        else $error("two operations at level 0 and 1");
      for (int i = 1; i < LEVELS - 1; i++) begin
        assert (!(stage_valid[i] && stage_valid[i+1]))
          else $error("two operations at adjacent levels %0d and %0d", i, i + 1);
      end
    end
  end

endmodule
