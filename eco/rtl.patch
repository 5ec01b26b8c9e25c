--- a/rtl/eudora_sch.sv
+++ b/rtl/eudora_sch.sv
@@ -96,6 +96,7 @@
   logic [7:0]  dispatch_size;
   logic        dispatch_done;
   logic [31:0] dispatch_prediction;
+  logic [16:0] dispatch_suspend_resume;
   logic        completion_request;
   logic [6:0]  completion_die;
   logic [2:0]  completion_class;
@@ -112,6 +113,7 @@
   logic        die_done;
   logic [31:0] die_vt;
   logic [31:0] die_busy;
+  logic        die_flag;
 
   // EVENTS
   logic        event_accepted;
@@ -204,6 +206,7 @@
     .dispatch_size       (dispatch_size),
     .dispatch_done       (dispatch_done),
     .dispatch_prediction (dispatch_prediction),
+    .dispatch_suspend_resume (dispatch_suspend_resume),
     .completion_request  (completion_request),
     .completion_die      (completion_die),
     .completion_class    (completion_class),
@@ -219,7 +222,8 @@
     .die_index           (die_index),
     .die_done            (die_done),
     .die_vt              (die_vt),
-    .die_busy            (die_busy)
+    .die_busy            (die_busy),
+    .die_flag            (die_flag)
   );
 
   sch_completion u_completion (
@@ -260,6 +264,7 @@
     .dispatch_size        (dispatch_size),
     .dispatch_done        (dispatch_done),
     .dispatch_prediction  (dispatch_prediction),
+    .dispatch_suspend_resume (dispatch_suspend_resume),
     .disp_valid           (disp_valid),
     .disp_ready           (disp_ready),
     .disp_data            (disp_data),
@@ -339,7 +344,8 @@
     .die_index            (die_index),
     .die_done             (die_done),
     .die_vt               (die_vt),
-    .die_busy             (die_busy)
+    .die_busy             (die_busy),
+    .die_flag             (die_flag)
   );
 
 endmodule
--- a/rtl/sch_ahb.sv
+++ b/rtl/sch_ahb.sv
@@ -79,7 +79,7 @@
     if (address[7:2] <= 6'd6) begin
       mapped = 1'b1;
     end
-    if (address[7:2] >= 6'd8 && address[7:2] <= 6'd12) begin
+    if (address[7:2] >= 6'd8 && address[7:2] <= 6'd13) begin
       mapped = 1'b1;
     end
     if (address[7:2] >= 6'd16 && address[7:2] <= 6'd54) begin
--- a/rtl/sch_control.sv
+++ b/rtl/sch_control.sv
@@ -48,7 +48,8 @@
   output logic [6:0]   die_index,
   input  logic         die_done,
   input  logic [31:0]  die_vt,
-  input  logic [31:0]  die_busy
+  input  logic [31:0]  die_busy,
+  input  logic         die_flag
 );
 
   logic        either_reset_n;
@@ -161,7 +162,8 @@
     .die_index            (die_index),
     .die_done             (die_done),
     .die_vt               (die_vt),
-    .die_busy             (die_busy)
+    .die_busy             (die_busy),
+    .die_flag             (die_flag)
   );
 
 endmodule
--- a/rtl/sch_dispatch.sv
+++ b/rtl/sch_dispatch.sv
@@ -22,6 +22,7 @@
   output logic [7:0]   dispatch_size,
   input  logic         dispatch_done,
   input  logic [31:0]  dispatch_prediction,
+  input  logic [16:0]  dispatch_suspend_resume,
   output logic         disp_valid,
   input  logic         disp_ready,
   output logic [127:0] disp_data,
@@ -267,6 +268,11 @@
   logic        held_valid;
   logic [95:0] held_data;
   logic [9:0]  held_index;
+  logic [31:0] prediction;
+  logic [31:0] suspension;
+  logic [31:0] deadline;
+  logic [31:0] lateness_sum;
+  logic [31:0] lateness_carry;
   logic [31:0] lateness;
 
   always_ff @(posedge clk) begin
@@ -284,7 +290,17 @@
     end
   end
 
-  assign lateness = dispatch_prediction - held_data[31:0];
+  // SUSPENDED READ
+  assign suspension = {15'd0, dispatch_suspend_resume};
+  assign deadline = held_data[31:0];
+  assign prediction = dispatch_prediction + suspension;
+
+  // The lateness takes prediction, suspension and the inverted deadline through one carry-save
+  // row, so its subtract runs beside the add above. The +1 of the subtract fills carry bit 0.
+  assign lateness_sum = dispatch_prediction ^ suspension ^ ~deadline;
+  assign lateness_carry = {(dispatch_prediction[30:0] & suspension[30:0]) | (dispatch_prediction[30:0] & ~deadline[30:0])
+                           | (suspension[30:0] & ~deadline[30:0]), 1'b1};
+  assign lateness = lateness_sum + lateness_carry;
 
   // P5 OUTPUT
   logic       output_push;
@@ -297,7 +313,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .push      (output_push),
-    .push_data ({held_index, dispatch_prediction, held_data}),
+    .push_data ({held_index, prediction, held_data}),
     .pop       (dispatched),
     .out_valid (disp_valid),
     .out_data  ({output_index, disp_data}),
@@ -406,6 +422,10 @@
       end
       assert (!(dispatch_done && !output_push))
         else $error("prediction without a command in P4");
+      assert (!(dispatch_done && dispatch_suspend_resume != 17'd0 && held_data[56:55] != 2'd0))
+        else $error("suspend and resume on a dispatch other than a read");
+      assert (!(output_push && lateness != prediction - deadline))
+        else $error("lateness row differs from prediction - deadline");
       assert (!(start && !even))
         else $error("pop or re-entry in an odd cycle");
       assert (!(dispatch_request && !even))
--- a/rtl/sch_predictor.sv
+++ b/rtl/sch_predictor.sv
@@ -1,4 +1,4 @@
-// Latency tables, die state and the one update pipeline shared by every die-state writer.
+// Latency tables, die state, program flags and the update pipeline shared by every die-state writer.
 module sch_predictor (
   input  logic         clk,
   input  logic         rst_n,
@@ -19,6 +19,7 @@
   input  logic [7:0]   dispatch_size,
   output logic         dispatch_done,
   output logic [31:0]  dispatch_prediction,
+  output logic [16:0]  dispatch_suspend_resume,
   input  logic         completion_request,
   input  logic [6:0]   completion_die,
   input  logic [2:0]   completion_class,
@@ -34,7 +35,8 @@
   input  logic [6:0]   die_index,
   output logic         die_done,
   output logic [31:0]  die_vt,
-  output logic [31:0]  die_busy
+  output logic [31:0]  die_busy,
+  output logic         die_flag
 );
 
   localparam int COMPLETION = 0;
@@ -105,6 +107,8 @@
   logic [7:0]  update_size;
   logic [7:0]  update_rate;
   logic [1:0]  update_entry;
+  logic        update_read;
+  logic        update_program;
   logic [31:0] update_addend;
   logic        update_forward_write;
   logic        update_forward_written;
@@ -113,13 +117,24 @@
   logic [31:0] next_vt;
   logic [31:0] next_bu;
   logic [31:0] prediction;
+  logic        starts;
+  logic [16:0] suspend_resume;
+  logic        flag;
+  logic        suspended;
 
   logic        write_valid;
   logic        write_dispatch;
   logic [6:0]  write_die;
   logic [31:0] write_vt;
   logic [31:0] write_bu;
+  logic        write_suspended;
+  logic        write_program_start;
+  logic [16:0] write_suspend_resume;
+  logic [31:0] write_addend;
+  logic [31:0] write_bu_final;
   logic [31:0] write_vt_final;
+  logic [31:0] write_since_sum;
+  logic [31:0] write_since_carry;
   logic [31:0] write_since_vt;
   logic [63:0] write_word;
   logic [6:0]  written_die;
@@ -215,6 +230,7 @@
   logic        completion_held;
   logic [6:0]  completion_slot_die;
   logic [1:0]  completion_slot_entry;
+  logic        completion_slot_program;
   logic [21:0] completion_slot_actual;
   logic [22:0] completion_adjust;
   logic [22:0] completion_sum;
@@ -243,6 +259,7 @@
     if (completion_read_want) begin
       completion_slot_die <= completion_die;
       completion_slot_entry <= completion_class[1:0];
+      completion_slot_program <= completion_class[2:1] == 2'b10;
       completion_slot_actual <= completion_actual;
     end
     if (completion_arrive) begin
@@ -467,14 +484,46 @@
     update_size <= dispatch_size;
     update_rate <= rate[8*dispatch_die[6:3] +: 8];
     update_entry <= dispatch_class[1:0];
+    update_read <= dispatch_class[2:1] == 2'b00;
+    update_program <= dispatch_request ? (dispatch_class[2:1] == 2'b10) : completion_slot_program;
     update_addend <= select[INTAKE] ? {15'd0, intake_sum} : {{9{completion_sum[22]}}, completion_sum};
     update_forward_write <= update_valid && !update_window && (update_die == entering_die);
     update_forward_written <= write_valid && (write_die == entering_die);
   end
 
+  // PROGRAM FLAGS
+  // The flags are clocked by clk, because the pipeline clock gate is closed during reset. A
+  // program sets its flag at the end of W from one registered start bit, and a program
+  // completion clears its flag at the end of U. The two can fall in one cycle on two dies.
+  logic [127:0] program_flag;
+  logic         program_flag_set;
+  logic         program_flag_clear;
+
+  assign program_flag_set = write_valid && write_program_start;
+  assign program_flag_clear = update_valid && update_completion && update_program;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      program_flag <= '0;
+    end else begin
+      for (int die = 0; die < 128; die++) begin
+        if (program_flag_set && write_die == 7'(die)) begin
+          program_flag[die] <= 1'b1;
+        end else if (program_flag_clear && update_die == 7'(die)) begin
+          program_flag[die] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // FLAG READ
+  assign flag = program_flag[update_die];
+  assign suspended = update_dispatch && update_read && flag;
+
   // UPDATE STAGE
   sch_predictor_update u_update (
     .dispatch        (update_dispatch),
+    .suspended       (suspended),
     .intake          (update_intake),
     .completion      (update_completion),
     .scrub           (update_scrub),
@@ -495,7 +544,9 @@
     .current_bu      (current_bu),
     .next_vt         (next_vt),
     .next_bu         (next_bu),
-    .prediction      (prediction)
+    .prediction      (prediction),
+    .starts          (starts),
+    .suspend_resume  (suspend_resume)
   );
 
   // WRITE STAGE
@@ -510,22 +561,36 @@
   always_ff @(posedge pipe_clock) begin
     write_dispatch <= update_dispatch;
     write_die <= update_die;
+    write_suspended <= suspended;
+    write_program_start <= update_dispatch && update_program && starts;
+    write_suspend_resume <= suspend_resume;
     write_vt <= next_vt;
     write_bu <= next_bu;
     written_die <= write_die;
     written_word <= write_word;
   end
 
-  // vt = max(vt, p) of a dispatch is taken here, out of the loop.
-  assign write_since_vt = write_bu - write_vt;
-  assign write_vt_final = (write_dispatch && !write_since_vt[31]) ? write_bu : write_vt;
-  assign write_word = {write_bu, write_vt_final};
+  // A suspended read adds the suspend and resume entries to bu here, and vt = max(vt, bu) of
+  // a dispatch follows, both out of the loop. bu + SR - vt takes one carry-save row, so the
+  // compare runs beside the add.
+  assign write_addend = write_suspended ? {15'd0, write_suspend_resume} : 32'd0;
+  assign write_since_sum = write_bu ^ write_addend ^ ~write_vt;
+  assign write_since_carry = {(write_bu[30:0] & write_addend[30:0]) | (write_bu[30:0] & ~write_vt[30:0])
+                              | (write_addend[30:0] & ~write_vt[30:0]), 1'b0};
+
+  sch_predictor_add u_write_bu (.a(write_bu), .b(write_addend), .carry_in(1'b0), .sum(write_bu_final));
+  sch_predictor_add u_write_since_vt (.a(write_since_sum), .b(write_since_carry), .carry_in(1'b1), .sum(write_since_vt));
+
+  assign write_vt_final = (write_dispatch && !write_since_vt[31]) ? write_bu_final : write_vt;
+  assign write_word = {write_bu_final, write_vt_final};
 
   assign state_write = sweep_state_write || write_valid;
   assign state_write_address = sweep_state_write ? sweep_count[6:0] : write_die;
   assign state_write_data = sweep_state_write ? {now, now} : write_word;
 
   // RESULTS
+  assign dispatch_suspend_resume = write_suspended ? write_suspend_resume : 17'd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dispatch_done <= 1'b0;
@@ -545,6 +610,7 @@
     if (update_window) begin
       die_vt <= current_vt;
       die_busy <= current_bu;
+      die_flag <= flag;
     end
   end
 
@@ -582,6 +648,10 @@
         else $error("die-state write during the sweep");
       assert (!(sweep_write && (intake_read || completion_read || table_arrive || table_pending_a || table_pending_b)))
         else $error("latency table used during the sweep");
+      assert (!(sweep_busy && (program_flag != '0 || program_flag_set || program_flag_clear)))
+        else $error("program flag set or written during the sweep");
+      assert (!(program_flag_set && program_flag_clear && write_die == update_die))
+        else $error("program flag set and cleared on one die in one cycle");
     end
   end
 
--- a/rtl/sch_predictor_update.sv
+++ b/rtl/sch_predictor_update.sv
@@ -1,6 +1,7 @@
 // Forwarding and arithmetic of the die-state update stage.
 module sch_predictor_update (
   input  logic        dispatch,
+  input  logic        suspended,            // a read dispatched while its die's flag is set
   input  logic        intake,
   input  logic        completion,
   input  logic        scrub,
@@ -21,7 +22,9 @@
   output logic [31:0] current_bu,
   output logic [31:0] next_vt,
   output logic [31:0] next_bu,
-  output logic [31:0] prediction
+  output logic [31:0] prediction,
+  output logic        starts,               // bu is not later than now
+  output logic [16:0] suspend_resume
 );
 
   logic [63:0] state_word;
@@ -40,6 +43,7 @@
   logic [31:0] now_save_sum;
   logic [31:0] now_save_carry;
   logic [31:0] bu_plus_dispatch;
+  logic [31:0] busy_dispatch;
   logic [31:0] now_plus_dispatch;
   logic [31:0] vt_age;
   logic [31:0] bu_age;
@@ -94,7 +98,16 @@
 
   sch_predictor_add u_bu_plus_dispatch (.a(bu_save_sum), .b(bu_save_carry), .carry_in(1'b0), .sum(bu_plus_dispatch));
   sch_predictor_add u_now_plus_dispatch (.a(now_save_sum), .b(now_save_carry), .carry_in(1'b0), .sum(now_plus_dispatch));
-  assign prediction = bu_since_now[31] ? now_plus_dispatch : bu_plus_dispatch;
+  assign busy_dispatch = bu_since_now[31] ? now_plus_dispatch : bu_plus_dispatch;
+
+  // SUSPENDED READ
+  // The read interrupts the program, so its prediction takes the now sum whatever bu is. The
+  // suspend and resume entries stay out of this stage's adders and are added in W.
+  assign prediction = (suspended || bu_since_now[31]) ? now_plus_dispatch : bu_plus_dispatch;
+  assign suspend_resume = {1'b0, latency_word[47:32]} + {1'b0, latency_word[63:48]};
+
+  // A program starts at once when max(now, bu) takes now, or when bu equals now.
+  assign starts = bu_since_now[31] || (current_bu == now);
 
   // SCRUB
   sch_predictor_add u_vt_age (.a(now), .b(~current_vt), .carry_in(1'b1), .sum(vt_age));
@@ -103,7 +116,7 @@
   assign bu_stale = bu_age[31] ^ bu_age[30];
 
   // RESULT
-  // The dispatch leaves vt to the write stage, which takes max(vt, prediction) there.
+  // The dispatch leaves vt to the write stage, which takes max(vt, bu) there.
   always_comb begin
     next_vt = current_vt;
     next_bu = current_bu;
@@ -115,7 +128,7 @@
       next_bu = bu_corrected_since_now[31] ? now : bu_plus_addend;
     end
     if (dispatch) begin
-      next_bu = prediction;
+      next_bu = busy_dispatch;
     end
     if (scrub) begin
       next_vt = vt_stale ? now : current_vt;
--- a/rtl/sch_regs.sv
+++ b/rtl/sch_regs.sv
@@ -41,7 +41,8 @@
   output logic [6:0]   die_index,
   input  logic         die_done,
   input  logic [31:0]  die_vt,
-  input  logic [31:0]  die_busy
+  input  logic [31:0]  die_busy,
+  input  logic         die_flag
 );
 
   localparam logic [31:0] IDENTIFICATION = 32'h5C4E_0001;
@@ -80,6 +81,7 @@
   logic        select_die_index;
   logic        select_die_vt;
   logic        select_die_busy;
+  logic        select_die_flag;
   logic        select_rate;
   logic        select_credit;
   logic [4:0]  select_counter;
@@ -98,6 +100,8 @@
   logic [4:0]  counter_clear;
   logic        window_access;
   logic        window_done;
+  logic        die_read;
+  logic [31:0] die_read_data;
   logic [31:0] execute_read;
   logic [31:0] read_data;
 
@@ -200,6 +204,7 @@
       select_die_index <= (address == 6'd10);
       select_die_vt <= (address == 6'd11);
       select_die_busy <= (address == 6'd12);
+      select_die_flag <= (address == 6'd13);
       select_rate <= (address[5:4] == 2'd1);
       select_credit <= (address[5:4] == 2'd2);
       for (int i = 0; i < 5; i++) begin
@@ -324,7 +329,8 @@
   end
 
   // WINDOWS
-  assign window_access = select_lat_data | ((select_die_vt | select_die_busy) & !write);
+  assign die_read = select_die_vt | select_die_busy | select_die_flag;
+  assign window_access = select_lat_data | (die_read & !write);
   assign window_done = (table_request & table_done) | (die_request & die_done);
 
   always_ff @(posedge clk) begin
@@ -343,7 +349,7 @@
       end else if (table_done) begin
         table_request <= 1'b0;
       end
-      if ((state == EXECUTE) && (select_die_vt || select_die_busy) && !write) begin
+      if ((state == EXECUTE) && die_read && !write) begin
         die_request <= 1'b1;
       end else if (die_done) begin
         die_request <= 1'b0;
@@ -352,6 +358,8 @@
   end
 
   // READS
+  assign die_read_data = ({32{select_die_vt}} & die_vt) | ({32{select_die_busy}} & die_busy) | {31'd0, select_die_flag & die_flag};
+
   // The selects are one-hot, so the read is a flat AND-OR rather than a priority chain.
   always_comb begin
     execute_read = '0;
@@ -379,7 +387,7 @@
     end else if ((state == WINDOW) && table_request && table_done) begin
       read_data <= {16'd0, table_read_data};
     end else if ((state == WINDOW) && die_request && die_done) begin
-      read_data <= select_die_vt ? die_vt : die_busy;
+      read_data <= die_read_data;
     end
   end
 
@@ -390,6 +398,7 @@
     if (rst_n) begin
       assert (!(table_request && die_request));
       assert (!(request_accept && (state != IDLE)));
+      assert (!(die_request && (32'(select_die_vt) + 32'(select_die_busy) + 32'(select_die_flag) != 32'd1)));
     end
   end
 
