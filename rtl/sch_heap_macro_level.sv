// Keys of one macro-resident heap level, one sibling pair per word.
module sch_heap_macro_level #(
  parameter int LEVEL = 6
) (
  input  logic               clk,
  input  logic               read_enable,
  input  logic [LEVEL-2:0]   read_pair,
  output logic [63:0]        read_keys,     // in the cycle after read_enable, right child in [63:32]
  input  logic               write_enable,
  input  logic [LEVEL-1:0]   write_node,
  input  logic [31:0]        write_key
);

  logic [LEVEL-2:0] write_pair;
  logic [63:0]      write_data;
  logic [63:0]      write_mask;
  logic [63:0]      macro_keys;
  logic             same_word;
  logic             forward_left;
  logic             forward_right;
  logic [31:0]      forward_key;

  // WRITE PORT
  assign write_pair = write_node[LEVEL-1:1];
  assign write_data = {write_key, write_key};
  assign write_mask = write_node[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // FORWARDING
  // A read on the edge of a write to the same word gets the old word from the macro,
  // so the half being written is held here and replaces the macro's half. The flags
  // have no reset because read_keys is used only in the cycle after a read.
  assign same_word = write_enable && (read_pair == write_pair);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      forward_left <= same_word && !write_node[0];
      forward_right <= same_word && write_node[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable && same_word) begin
      forward_key <= write_key;
    end
  end

  assign read_keys[31:0] = forward_left ? forward_key : macro_keys[31:0];
  assign read_keys[63:32] = forward_right ? forward_key : macro_keys[63:32];

  // MACROS
  if (LEVEL <= 7) begin : g_rf_64
    sch_rf_64x64 u_rf (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (6'(read_pair)),
      .read_data     (macro_keys),
      .write_enable  (write_enable),
      .write_address (6'(write_pair)),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end else if (LEVEL == 8) begin : g_rf_128
    sch_rf_128x64 u_rf (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_pair),
      .read_data     (macro_keys),
      .write_enable  (write_enable),
      .write_address (write_pair),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end else begin : g_rf_128_split
    logic        read_high;
    logic [63:0] low_keys;
    logic [63:0] high_keys;

    // Bank by the top word-address bit
    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_high <= read_pair[7];
      end
    end

    assign macro_keys = read_high ? high_keys : low_keys;

    sch_rf_128x64 u_rf_low (
      .clk           (clk),
      .read_enable   (read_enable && !read_pair[7]),
      .read_address  (read_pair[6:0]),
      .read_data     (low_keys),
      .write_enable  (write_enable && !write_pair[7]),
      .write_address (write_pair[6:0]),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    sch_rf_128x64 u_rf_high (
      .clk           (clk),
      .read_enable   (read_enable && read_pair[7]),
      .read_address  (read_pair[6:0]),
      .read_data     (high_keys),
      .write_enable  (write_enable && write_pair[7]),
      .write_address (write_pair[6:0]),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
