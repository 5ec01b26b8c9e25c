// Parked lists of the 16 channels, linked through the command store.
module sch_dispatch_lists (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        even,
  input  logic        park,
  input  logic [3:0]  park_channel,
  input  logic [9:0]  park_index,
  input  logic [31:0] park_upper,           // descriptor bits 95:64 of the parked command
  input  logic        leave,
  input  logic [3:0]  leave_channel,
  input  logic        arrive,
  input  logic [3:0]  arrive_channel,
  input  logic [9:0]  arrive_link,
  input  logic [3:0]  select_channel,
  output logic [9:0]  select_head,
  output logic [15:0] empty,
  output logic [15:0] in_transit,           // head left, its successor not yet read
  output logic        link_valid,
  output logic [9:0]  link_index,
  output logic [9:0]  link_value,
  output logic [31:0] link_upper,
  output logic [10:0] parked_count
);

  logic [9:0]  head       [16];
  logic [9:0]  tail       [16];
  logic [31:0] tail_upper [16];

  // CHANNELS
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic parked;
    logic left;
    logic arrived;
    logic single;

    assign parked = park && park_channel == 4'(c);
    assign left = leave && leave_channel == 4'(c);
    assign arrived = arrive && arrive_channel == 4'(c);
    assign single = head[c] == tail[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        empty[c] <= 1'b1;
        in_transit[c] <= 1'b0;
      end else begin
        if (parked) begin
          empty[c] <= 1'b0;
        end else if (left && single) begin
          empty[c] <= 1'b1;
        end
        if (left) begin
          in_transit[c] <= 1'b1;
        end else if (arrived) begin
          in_transit[c] <= 1'b0;
        end
      end
    end

    // The head that leaves with a command parked behind it in the same cycle is replaced by the
    // forwarded link two cycles later, like any other head.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[c] <= '0;
        tail[c] <= '0;
      end else begin
        if (arrived) begin
          head[c] <= arrive_link;
        end else if (parked && empty[c]) begin
          head[c] <= park_index;
        end
        if (parked) begin
          tail[c] <= park_index;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (parked) begin
        tail_upper[c] <= park_upper;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(parked && arrived))
          else $error("channel %0d: park and arrival in one cycle", c);
        assert (!(left && (empty[c] || in_transit[c])))
          else $error("channel %0d: head left an empty or moving list", c);
        assert (!(parked && empty[c] && in_transit[c]))
          else $error("channel %0d: park behind a head in transit", c);
      end
    end
  end

  assign select_head = head[select_channel];

  // LINK WRITE
  // Loaded on the edge after the park and written in the next even cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (even) begin
      link_valid <= park && !empty[park_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (even && park) begin
      link_index <= tail[park_channel];
      link_value <= park_index;
      link_upper <= tail_upper[park_channel];
    end
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_count <= '0;
    end else begin
      parked_count <= parked_count + 11'(park) - 11'(leave);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((park || leave || arrive) && !even))
        else $error("list operation in an odd cycle");
    end
  end

endmodule
