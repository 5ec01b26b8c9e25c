// Admission of one die-state operation per cycle, dispatch first, then the longest waiting request.
module sch_predictor_admit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dispatch_request,
  input  logic [3:0] candidate,            // completion, intake, die window, scrub
  input  logic [3:0] blocked,
  output logic [3:0] select,               // before the dispatch is known
  output logic [3:0] admit
);

  logic [1:0] wait_count [4];
  logic [3:0] eligible;
  logic [3:0] tier_old;
  logic [3:0] tier_waited;
  logic [3:0] tier;

  assign eligible = candidate & ~blocked;

  // TIERS
  // A request that has lost twice goes ahead of one that has lost once, and both ahead of a new
  // one. Among those that lost twice the scrub and the die window, which are rare, go first, so
  // they cannot starve behind a steady stream of intakes and completions.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tier_old[i] = eligible[i] && wait_count[i][1];
      tier_waited[i] = eligible[i] && (wait_count[i] == 2'd1);
    end
  end

  assign tier = (tier_waited != 4'd0) ? tier_waited : eligible;

  always_comb begin
    select = 4'd0;
    if (tier_old[3]) begin
      select[3] = 1'b1;
    end else if (tier_old[2]) begin
      select[2] = 1'b1;
    end else if (tier_old[0]) begin
      select[0] = 1'b1;
    end else if (tier_old[1]) begin
      select[1] = 1'b1;
    end else if (tier[0]) begin
      select[0] = 1'b1;
    end else if (tier[1]) begin
      select[1] = 1'b1;
    end else if (tier[2]) begin
      select[2] = 1'b1;
    end else if (tier[3]) begin
      select[3] = 1'b1;
    end
  end

  assign admit = dispatch_request ? 4'd0 : select;

  // WAIT COUNTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || !candidate[i] || admit[i]) begin
        wait_count[i] <= 2'd0;
      end else if (wait_count[i] != 2'd3) begin
        wait_count[i] <= wait_count[i] + 2'd1;
      end
    end
  end

endmodule
