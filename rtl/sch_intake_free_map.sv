// Free map of the 1,024 store entries with a precomputed next free index.
module sch_intake_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,            // takes next_index this cycle
  input  logic       free_valid,
  input  logic [9:0] free_index,
  output logic       next_valid,
  output logic [9:0] next_index
);

  logic [31:0] free [32];                 // one word of 32 entries per row
  logic [31:0] row_free;                  // row holds a free entry
  logic [31:0] free_next [32];

  logic        search_found;
  logic [4:0]  search_row;
  logic [31:0] search_bits;
  logic [31:0] search_mask;
  logic [31:0] masked_bits;
  logic [4:0]  search_column;
  logic        last_allocate;
  logic [9:0]  last_index;

  function automatic logic [4:0] lowest_one(input logic [31:0] bits);
    lowest_one = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_one = 5'(i);
      end
    end
  endfunction

  // MAP
  for (genvar r = 0; r < 32; r++) begin : g_row
    always_comb begin
      free_next[r] = free[r];
      if (allocate && next_index[9:5] == 5'(r)) begin
        free_next[r][next_index[4:0]] = 1'b0;
      end
      if (free_valid && free_index[9:5] == 5'(r)) begin
        free_next[r][free_index[4:0]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[r] <= '1;
        row_free[r] <= 1'b1;
      end else begin
        free[r] <= free_next[r];
        row_free[r] <= |free_next[r];
      end
    end
  end

  // SEARCH, ROW
  always_ff @(posedge clk) begin
    search_found <= |row_free;
    search_row <= lowest_one(row_free);
    search_bits <= free[lowest_one(row_free)];
  end

  // SEARCH, COLUMN
  // The row was read before the allocation of the cycle just ended, so that entry is masked.
  always_comb begin
    search_mask = '0;
    if (last_allocate && last_index[9:5] == search_row) begin
      search_mask[last_index[4:0]] = 1'b1;
    end
  end

  assign masked_bits = search_bits & ~search_mask;
  assign search_column = lowest_one(masked_bits);

  // An allocation in this cycle may have taken the index found from older rows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      last_allocate <= 1'b0;
    end else begin
      next_valid <= search_found && |masked_bits && !allocate;
      last_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    next_index <= {search_row, search_column};
    if (allocate) begin
      last_index <= next_index;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !next_valid))
        else $error("allocation without a free index");
      assert (!(allocate && !free[next_index[9:5]][next_index[4:0]]))
        else $error("allocation of a used entry %0d", next_index);
      assert (!(free_valid && free[free_index[9:5]][free_index[4:0]]))
        else $error("free of a free entry %0d", free_index);
    end
  end

endmodule
