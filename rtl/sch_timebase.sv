// Time base of the main clock domain and the even-cycle flag.
module sch_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_div,
  input  logic        now_write,
  input  logic [31:0] now_write_data,
  output logic [31:0] now,
  output logic        even
);

  logic [15:0] divider_count;
  logic [15:0] tick_limit;
  logic        tick;

  // DIVIDER
  // A count at or above the limit also ends the tick, so lowering TICK_DIV never waits for a wrap.
  assign tick_limit = (tick_div == 16'd0) ? 16'd1 : tick_div;
  assign tick = (divider_count >= tick_limit - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_count <= 16'd0;
      now <= 32'd0;
    end else if (now_write) begin
      divider_count <= 16'd0;
      now <= now_write_data;
    end else if (tick) begin
      divider_count <= 16'd0;
      now <= now + 32'd1;
    end else begin
      divider_count <= divider_count + 16'd1;
    end
  end

  // EVEN CYCLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even <= 1'b1;
    end else begin
      even <= !even;
    end
  end

endmodule
