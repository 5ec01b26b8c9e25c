// Forwarding and arithmetic of the die-state update stage.
module sch_predictor_update (
  input  logic        dispatch,
  input  logic        intake,
  input  logic        completion,
  input  logic        scrub,
  input  logic [31:0] now,
  input  logic        copy_a,               // the operation read die-state copy A
  input  logic [63:0] state_a,
  input  logic [63:0] state_b,
  input  logic        forward_write,        // newest: the operation in the write stage
  input  logic [63:0] write_word,
  input  logic        forward_written,      // the operation written on the last edge
  input  logic [63:0] written_word,
  input  logic [63:0] latency_word,
  input  logic [1:0]  latency_entry,
  input  logic [7:0]  size,
  input  logic [7:0]  rate,
  input  logic [31:0] addend,               // intake: latency plus transfer; completion: correction
  output logic [31:0] current_vt,
  output logic [31:0] current_bu,
  output logic [31:0] next_vt,
  output logic [31:0] next_bu,
  output logic [31:0] prediction
);

  logic [63:0] state_word;
  logic [31:0] vt_since_now;
  logic [31:0] bu_since_now;
  logic [31:0] vt_plus_addend;
  logic [31:0] bu_plus_addend;
  logic [31:0] now_plus_addend;
  logic [31:0] addend_since_now;
  logic [31:0] vt_corrected_since_now;
  logic [31:0] bu_corrected_since_now;
  logic [15:0] latency;
  logic [15:0] transfer;
  logic [31:0] bu_save_sum;
  logic [31:0] bu_save_carry;
  logic [31:0] now_save_sum;
  logic [31:0] now_save_carry;
  logic [31:0] bu_plus_dispatch;
  logic [31:0] now_plus_dispatch;
  logic [31:0] vt_age;
  logic [31:0] bu_age;
  logic        vt_stale;
  logic        bu_stale;

  // FORWARDING
  // The selects come from flops, so the mux adds two gate levels to the loop.
  always_comb begin
    if (forward_write) begin
      state_word = write_word;
    end else if (forward_written) begin
      state_word = written_word;
    end else if (copy_a) begin
      state_word = state_a;
    end else begin
      state_word = state_b;
    end
  end

  assign current_vt = state_word[31:0];
  assign current_bu = state_word[63:32];

  // SERIAL ORDER AGAINST NOW
  // Bit 31 of (time - now) is low when the time is later than or equal to now.
  sch_predictor_add u_vt_since_now (.a(current_vt), .b(~now), .carry_in(1'b1), .sum(vt_since_now));
  sch_predictor_add u_bu_since_now (.a(current_bu), .b(~now), .carry_in(1'b1), .sum(bu_since_now));

  // INTAKE AND COMPLETION
  // max(now, t) + a is built as max(now + a, t + a), so the compare runs beside the add.
  // A completion compares t + c with now through t + (c - now), also beside the add.
  assign now_plus_addend = now + addend;
  assign addend_since_now = addend - now;

  sch_predictor_add u_vt_plus_addend (.a(current_vt), .b(addend), .carry_in(1'b0), .sum(vt_plus_addend));
  sch_predictor_add u_bu_plus_addend (.a(current_bu), .b(addend), .carry_in(1'b0), .sum(bu_plus_addend));
  sch_predictor_add u_vt_corrected (.a(current_vt), .b(addend_since_now), .carry_in(1'b0), .sum(vt_corrected_since_now));
  sch_predictor_add u_bu_corrected (.a(current_bu), .b(addend_since_now), .carry_in(1'b0), .sum(bu_corrected_since_now));

  // DISPATCH
  assign latency = latency_word[16*latency_entry +: 16];
  assign transfer = size * rate;

  // Latency and transfer join the base in one carry-save row each, so one prefix adder follows
  // the latency read instead of two adders in series.
  assign bu_save_sum = current_bu ^ {16'd0, latency} ^ {16'd0, transfer};
  assign bu_save_carry = {(current_bu[30:0] & {15'd0, latency[15:0]}) | (current_bu[30:0] & {15'd0, transfer[15:0]})
                          | ({15'd0, latency[15:0]} & {15'd0, transfer[15:0]}), 1'b0};
  assign now_save_sum = now ^ {16'd0, latency} ^ {16'd0, transfer};
  assign now_save_carry = {(now[30:0] & {15'd0, latency[15:0]}) | (now[30:0] & {15'd0, transfer[15:0]})
                           | ({15'd0, latency[15:0]} & {15'd0, transfer[15:0]}), 1'b0};

  sch_predictor_add u_bu_plus_dispatch (.a(bu_save_sum), .b(bu_save_carry), .carry_in(1'b0), .sum(bu_plus_dispatch));
  sch_predictor_add u_now_plus_dispatch (.a(now_save_sum), .b(now_save_carry), .carry_in(1'b0), .sum(now_plus_dispatch));
  assign prediction = bu_since_now[31] ? now_plus_dispatch : bu_plus_dispatch;

  // SCRUB
  sch_predictor_add u_vt_age (.a(now), .b(~current_vt), .carry_in(1'b1), .sum(vt_age));
  sch_predictor_add u_bu_age (.a(now), .b(~current_bu), .carry_in(1'b1), .sum(bu_age));
  assign vt_stale = vt_age[31] ^ vt_age[30];
  assign bu_stale = bu_age[31] ^ bu_age[30];

  // RESULT
  // The dispatch leaves vt to the write stage, which takes max(vt, prediction) there.
  always_comb begin
    next_vt = current_vt;
    next_bu = current_bu;
    if (intake) begin
      next_vt = vt_since_now[31] ? now_plus_addend : vt_plus_addend;
    end
    if (completion) begin
      next_vt = vt_corrected_since_now[31] ? now : vt_plus_addend;
      next_bu = bu_corrected_since_now[31] ? now : bu_plus_addend;
    end
    if (dispatch) begin
      next_bu = prediction;
    end
    if (scrub) begin
      next_vt = vt_stale ? now : current_vt;
      next_bu = bu_stale ? now : current_bu;
    end
  end

endmodule
