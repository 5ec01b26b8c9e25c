// Parked lists of the 16 channels, linked through the command store.
module sch_dispatch_lists (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        even,
  input  logic        park,
  input  logic [3:0]  park_channel,
  input  logic [9:0]  park_index,
  input  logic [21:0] park_key,             // deadline offset the command was popped with
  input  logic [31:0] park_upper,           // descriptor bits 95:64 of the parked command
  input  logic        leave,
  input  logic [3:0]  leave_channel,
  input  logic        arrive,
  input  logic [3:0]  arrive_channel,
  input  logic [9:0]  arrive_index,
  input  logic        arrive_unlink,        // the record left from behind the head
  input  logic [9:0]  arrive_link,
  input  logic [3:0]  select_channel,
  output logic [9:0]  select_index,
  output logic        select_unlink,
  output logic [15:0] empty,
  output logic [15:0] in_transit,           // command left, its list not yet updated
  output logic        link_valid,
  output logic [9:0]  link_index,
  output logic [9:0]  link_value,
  output logic [31:0] link_upper,
  output logic [10:0] parked_count
);

  logic [9:0]  head       [16];
  logic [9:0]  tail       [16];
  logic [31:0] tail_upper [16];

  // Records and their predecessors
  logic [15:0] record_set;                 // no release since the list was empty
  logic [9:0]  record_index      [16];
  logic [21:0] record_key        [16];
  logic [15:0] predecessor_valid;          // the record is not the head
  logic [9:0]  predecessor_index [16];
  logic [31:0] predecessor_upper [16];

  logic [9:0]  leave_index [16];
  logic        unlinked;
  logic        unlinked_tail;

  assign unlinked = arrive && arrive_unlink;
  assign unlinked_tail = tail[arrive_channel] == arrive_index;

  // CHANNELS
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic        parked;
    logic        left;
    logic        arrived;
    logic        single;
    logic [21:0] difference;
    logic        earlier;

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
    // forwarded link two cycles later, like any other head. A record that left from behind the
    // head takes the tail back to its predecessor only if nothing was parked behind it since.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[c] <= '0;
        tail[c] <= '0;
      end else begin
        if (arrived && !arrive_unlink) begin
          head[c] <= arrive_link;
        end else if (parked && empty[c]) begin
          head[c] <= park_index;
        end
        if (parked) begin
          tail[c] <= park_index;
        end else if (arrived && arrive_unlink && unlinked_tail) begin
          tail[c] <= predecessor_index[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (parked) begin
        tail_upper[c] <= park_upper;
      end else if (arrived && arrive_unlink && unlinked_tail) begin
        tail_upper[c] <= predecessor_upper[c];
      end
    end

    // Record
    // A 22-bit serial compare as in the heap, made for every channel from flops so that the
    // channel decoded from the store data only enables the update. Ties keep the older record.
    assign difference = record_key[c] - park_key;
    assign earlier = !difference[21] && |difference;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_set[c] <= 1'b0;
      end else begin
        if (left) begin
          record_set[c] <= 1'b0;
        end else if (parked && empty[c]) begin
          record_set[c] <= 1'b1;
        end
      end
    end

    // A park in the cycle of a leave only appends, since the record is used from that cycle on.
    always_ff @(posedge clk) begin
      if (parked && empty[c]) begin
        record_index[c] <= park_index;
        record_key[c] <= park_key;
        predecessor_valid[c] <= 1'b0;
      end else if (parked && record_set[c] && !left && earlier) begin
        record_index[c] <= park_index;
        record_key[c] <= park_key;
        predecessor_valid[c] <= 1'b1;
        predecessor_index[c] <= tail[c];
        predecessor_upper[c] <= tail_upper[c];
      end
    end

    assign leave_index[c] = record_set[c] ? record_index[c] : head[c];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(parked && arrived))
          else $error("channel %0d: park and arrival in one cycle", c);
        assert (!(left && (empty[c] || in_transit[c])))
          else $error("channel %0d: head left an empty or moving list", c);
        assert (!(parked && empty[c] && in_transit[c]))
          else $error("channel %0d: park behind a head in transit", c);
        assert (!(record_set[c] && (empty[c] || in_transit[c])))
          else $error("channel %0d: record set on an empty or moving list", c);
        assert (!(record_set[c] && predecessor_valid[c] == (record_index[c] == head[c])))
          else $error("channel %0d: record and head disagree on the predecessor", c);
        assert (!(record_set[c] && predecessor_valid[c] && predecessor_index[c] == record_index[c]))
          else $error("channel %0d: record is its own predecessor", c);
        assert (!(left && record_set[c] && predecessor_valid[c] && single))
          else $error("channel %0d: record left from behind the head of a single entry", c);
        assert (!(arrived && arrive_unlink == (arrive_index == head[c])))
          else $error("channel %0d: arrival of index %0d does not match the head", c, arrive_index);
      end
    end
  end

  assign select_index = leave_index[select_channel];
  assign select_unlink = record_set[select_channel] && predecessor_valid[select_channel];

  // LINK WRITE
  // Loaded on the edge after the park, or after the arrival of a record that left from behind
  // the head, and written in the next even cycle. The two never share a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (even) begin
      link_valid <= (park && !empty[park_channel]) || unlinked;
    end
  end

  always_ff @(posedge clk) begin
    if (even && park) begin
      link_index <= tail[park_channel];
      link_value <= park_index;
      link_upper <= tail_upper[park_channel];
    end else if (even && unlinked) begin
      link_index <= predecessor_index[arrive_channel];
      link_value <= arrive_link;
      link_upper <= predecessor_upper[arrive_channel];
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
      assert (!(park && unlinked))
        else $error("park and unlink in one slot");
    end
  end

endmodule
