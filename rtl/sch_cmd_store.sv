// Command store of 1,024 entries in four banks of a low and a high 256x64 SRAM.
module sch_cmd_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        even,
  input  logic        write_valid,          // intake entry, written in its even cycle
  input  logic [9:0]  write_index,
  input  logic [95:0] write_data,
  input  logic        link_valid,           // parked-list link, written in its even cycle
  input  logic [9:0]  link_index,
  input  logic [9:0]  link_value,
  input  logic [31:0] link_upper,
  input  logic        read_valid,           // odd cycles only
  input  logic [9:0]  read_index,
  output logic [95:0] read_data,            // in the cycle after the read
  output logic [9:0]  read_link
);

  // Entry: low word descriptor[63:0], high word {22'b0, link, descriptor[95:64]}.
  logic        intake_write;
  logic        link_write;
  logic [63:0] low_read  [4];
  logic [63:0] high_read [4];
  logic [1:0]  read_bank;
  logic        forward_data;
  logic        forward_link;
  logic [63:0] low_word;
  logic [63:0] high_word;

  assign intake_write = write_valid && even;
  assign link_write = link_valid && even;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       intake_here;
    logic       link_here;
    logic       read_here;
    logic [7:0] address;
    logic [7:0] high_address;
    logic [63:0] high_write_data;

    assign intake_here = intake_write && write_index[9:8] == 2'(b);
    assign link_here = link_write && link_index[9:8] == 2'(b);
    assign read_here = read_valid && read_index[9:8] == 2'(b);
    assign address = intake_here ? write_index[7:0] : read_index[7:0];
    assign high_address = link_here ? link_index[7:0] : address;
    assign high_write_data = link_here ? {22'd0, link_value, link_upper} : {32'd0, write_data[95:64]};

    sch_sram_256x64 u_low (
      .clk        (clk),
      .enable     (intake_here || read_here),
      .write      (intake_here),
      .address    (address),
      .write_data (write_data[63:0]),
      .read_data  (low_read[b])
    );

    sch_sram_256x64 u_high (
      .clk        (clk),
      .enable     (intake_here || link_here || read_here),
      .write      (intake_here || link_here),
      .address    (high_address),
      .write_data (high_write_data),
      .read_data  (high_read[b])
    );

    // Port rule
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (32'(intake_here) + 32'(link_here) + 32'(read_here) <= 1)
          else $error("bank %0d: two users on one macro port", b);
      end
    end
  end

  // FORWARDING
  // A read in the odd cycle before an entry's or a link's write phase takes the waiting value.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_index[9:8];
      forward_data <= write_valid && write_index == read_index;
      forward_link <= link_valid && link_index == read_index;
    end
  end

  assign low_word = low_read[read_bank];
  assign high_word = high_read[read_bank];
  assign read_data = forward_data ? write_data : {high_word[31:0], low_word};
  assign read_link = forward_link ? link_value : high_word[41:32];

  // PHASES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && even))
        else $error("store read in an even cycle");
      assert (!(write_valid && link_valid && even))
        else $error("entry and link write in one cycle");
    end
  end

endmodule
