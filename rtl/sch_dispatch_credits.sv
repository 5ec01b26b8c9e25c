// Credit counters of the 16 channels.
module sch_dispatch_credits (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  credit_return,
  input  logic         credit_write,
  input  logic [3:0]   credit_write_channel,
  input  logic [7:0]   credit_write_data,
  input  logic         take,
  input  logic [3:0]   take_channel,
  output logic [127:0] credit_count,
  output logic [15:0]  nonzero,
  output logic [15:0]  nonzero_next           // no take counted
);

  logic [7:0]  count      [16];
  logic [7:0]  count_next [16];
  logic [15:0] returned;

  // Returns are registered at the port and counted a cycle later, to keep the input off the
  // re-entry choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic written;
    logic taken;

    assign written = credit_write && credit_write_channel == 4'(c);
    assign taken = take && take_channel == 4'(c);

    // A register write wins over a return or a take in the same cycle.
    always_comb begin
      count_next[c] = count[c];
      if (written) begin
        count_next[c] = credit_write_data;
      end else if (returned[c] && !taken) begin
        if (count[c] != 8'hFF) begin
          count_next[c] = count[c] + 8'd1;
        end
      end else if (taken && !returned[c]) begin
        if (count[c] != 8'h00) begin
          count_next[c] = count[c] - 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[c] <= 8'd8;
      end else begin
        count[c] <= count_next[c];
      end
    end

    assign credit_count[8*c +: 8] = count[c];
    assign nonzero[c] = |count[c];

    // Takes come only in even cycles, and the next count is used only by the odd-cycle re-entry
    // choice, so the take is left out. That keeps the store read data of P2 out of the choice.
    assign nonzero_next[c] = written ? |credit_write_data : (|count[c] || returned[c]);

    always_ff @(posedge clk) begin
      if (rst_n && taken && !written) begin
        assert (count[c] != 8'h00 || returned[c])
          else $error("channel %0d: credit taken at zero", c);
      end
    end
  end

endmodule
