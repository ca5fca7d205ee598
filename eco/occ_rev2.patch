Second revision of occ: a candidate whose read leaves the window is skipped

--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -118,6 +118,8 @@
   logic [CANDIDATES-1:0][2:0][5:0] slot_y;
   logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x;
   logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y;
+  logic [CANDIDATES-1:0]           slot_inside;
+  logic [CANDIDATES-1:0]           inside_next;
   logic [3:0]                      slot_total;
   logic [2:0]                      background_slot;
   logic [19:0]                     background_vector;
@@ -323,6 +325,8 @@
     .slot_y                (slot_y),
     .slot_frac_x           (slot_frac_x),
     .slot_frac_y           (slot_frac_y),
+    .slot_inside           (slot_inside),
+    .inside_next           (inside_next),
     .slot_total            (slot_total),
     .background_slot       (background_slot),
     .background_vector     (background_vector),
@@ -388,6 +392,8 @@
     .slot_y            (slot_y),
     .slot_frac_x       (slot_frac_x),
     .slot_frac_y       (slot_frac_y),
+    .slot_inside       (slot_inside),
+    .inside_next       (inside_next),
     .slot_total        (slot_total),
     .background_slot   (background_slot),
     .background_vector (background_vector)
--- a/rtl/occ_candidates.sv
+++ b/rtl/occ_candidates.sv
@@ -3,8 +3,9 @@
 // (center first), each kept slot gets its count of strong records and their
 // error sum, the background slot is chosen, and every slot is projected into
 // the three frames at the frame's phase by two pipelined units, a pair of
-// slots a cycle. The table holds until the next take, which comes only after
-// the block's token.
+// slots a cycle. A slot is flagged as inside when its reads stay in the
+// window in all three frames, because a slot outside is skipped. The table
+// holds until the next take, which comes only after the block's token.
 module occ_candidates #(
   parameter int CANDIDATES = 8
 ) (
@@ -21,6 +22,8 @@
   output logic [CANDIDATES-1:0][2:0][5:0] slot_y,
   output logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x,
   output logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y,
+  output logic [CANDIDATES-1:0]           slot_inside,
+  output logic [CANDIDATES-1:0]           inside_next,
   output logic [3:0]                      slot_total,
   output logic [2:0]                      background_slot,
   output logic [19:0]                     background_vector
@@ -104,6 +107,13 @@
     return result;
   endfunction
 
+  // A read that stays in the window
+  function automatic logic in_window(input logic [11:0] offset, input logic [5:0] limit);
+    logic signed [9:0] position;
+    position = $signed(offset[11:2]);
+    return position >= 10'sd0 && position <= $signed({4'b0, limit});
+  endfunction
+
   // step[n] is high in setup cycle n
   logic [PAIRS + 3:1] step;
 
@@ -176,6 +186,7 @@
   logic [1:0][35:0]     offset_x;
   logic [1:0][35:0]     offset_y;
   logic [PAIRS-1:0]     place_step;
+  logic [1:0]           unit_inside;
   logic                 projection_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -507,4 +518,28 @@
     end
   end
 
+  // Window flags, as the table will hold them after this cycle
+  always_comb begin
+    for (int unit = 0; unit < 2; unit++) begin
+      unit_inside[unit] = 1'b1;
+      for (int frame = 0; frame < 3; frame++) begin
+        if (!in_window(offset_x[unit][frame * 12 +: 12], 6'd55) || !in_window(offset_y[unit][frame * 12 +: 12], 6'd39)) begin
+          unit_inside[unit] = 1'b0;
+        end
+      end
+    end
+    inside_next = slot_inside;
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      for (int unit = 0; unit < 2; unit++) begin
+        if (2 * pair + unit < CANDIDATES && place_step[pair]) begin
+          inside_next[2 * pair + unit] = unit_inside[unit] & (4'(2 * pair + unit) < slot_total);
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge projection_clk) begin
+    slot_inside <= inside_next;
+  end
+
 endmodule
--- a/rtl/occ_registers.sv
+++ b/rtl/occ_registers.sv
@@ -5,7 +5,7 @@
 // is idle.
 module occ_registers #(
     parameter int          CANDIDATES = 8,
-    parameter logic [7:0]  REVISION   = 8'd1
+    parameter logic [7:0]  REVISION   = 8'd2
 ) (
     input  logic        clk,
     input  logic        rst_n,
--- a/rtl/occ_sequencer.sv
+++ b/rtl/occ_sequencer.sv
@@ -5,7 +5,10 @@
 // beats than the read needs, counted up to two cycles back, and the block's
 // last row, which carries its token, also needs a credit of the output
 // queue. The fill comparisons are made a cycle early for both outcomes, so
-// the decision itself is a select and a few gates.
+// the decision itself is a select and a few gates. Slots outside the window
+// are never loaded: each candidate is followed by the next slot inside, the
+// block's first rows wait until its first slot inside has passed the two
+// prepare stages, and a block with none sends its token alone.
 module occ_sequencer #(
   parameter int CANDIDATES = 8
 ) (
@@ -58,6 +61,8 @@
   input  logic [CANDIDATES-1:0][2:0][5:0] slot_y,
   input  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x,
   input  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y,
+  input  logic [CANDIDATES-1:0]           slot_inside,
+  input  logic [CANDIDATES-1:0]           inside_next,
   input  logic [3:0]                      slot_total,
   input  logic [2:0]                      background_slot,
   input  logic [19:0]                     background_vector,
@@ -103,9 +108,33 @@
     return 2'(value % 6'd3);
   endfunction
 
+  // Lowest flagged slot from a given one on
+  function automatic logic [2:0] next_slot(input logic [CANDIDATES-1:0] flags, input logic [3:0] from);
+    logic [2:0] slot;
+    slot = '0;
+    for (int k = CANDIDATES - 1; k >= 0; k--) begin
+      if (flags[k] && 4'(k) >= from) begin
+        slot = 3'(k);
+      end
+    end
+    return slot;
+  endfunction
+
+  // Any flagged slot above a given one
+  function automatic logic any_above(input logic [CANDIDATES-1:0] flags, input logic [2:0] above);
+    logic found;
+    found = 1'b0;
+    for (int k = 0; k < CANDIDATES; k++) begin
+      if (flags[k] && 3'(k) > above) begin
+        found = 1'b1;
+      end
+    end
+    return found;
+  endfunction
+
   // Frame and block
   logic [1:0]  state;
-  logic [2:0]  setup_count;
+  logic [3:0]  setup_count;
   logic [1:0]  col_mod3;
   logic        last_col;
   logic        last_block;
@@ -138,6 +167,12 @@
   logic [2:0][1:0] frac_x;
   logic [2:0][1:0] frac_y;
 
+  // Slots inside the window
+  logic [3:0]      tested_count;
+  logic            none_inside;
+  logic            rows_read;
+  logic            token_alone;
+
   // Candidate to load, prepared ahead
   logic            load_first;
   logic            load_candidate;
@@ -246,8 +281,8 @@
   // before the decision, which has to reach the windows' ready registers at
   // the north pins in the same cycle.
   assign credit_ok = (credit != 2'd0) | record_taken;
-  assign issue_ready = in_rows & (~last_row | credit_ok);
-  assign token_ready = in_rows & last_row & credit_ok;
+  assign issue_ready = rows_read & (~last_row | credit_ok);
+  assign token_ready = in_rows & (last_row | ~rows_read) & credit_ok;
   assign fills_ok = step_last ? fills_step : fills_hold;
   assign read_issue = fills_ok & issue_ready;
   assign token_issue = fills_ok & token_ready;
@@ -280,6 +315,7 @@
       active <= 1'b0;
       state <= FRAME_END;
       in_rows <= 1'b0;
+      rows_read <= 1'b0;
       block_row <= '0;
       block_col <= '0;
       col_mod3 <= '0;
@@ -290,6 +326,7 @@
       if (!shadow_enable) begin
         state <= FRAME_END;
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         block_row <= '0;
         block_col <= '0;
         col_mod3 <= '0;
@@ -298,6 +335,7 @@
       end else if (frame_start) begin
         state <= BLOCK_WAIT;
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         block_row <= '0;
         block_col <= '0;
         col_mod3 <= '0;
@@ -306,12 +344,14 @@
       end else if (take) begin
         state <= SETUP;
       end else if (state == SETUP) begin
-        if (setup_count == 3'd7) begin
+        if (setup_last | ((setup_count == 4'd7) & none_inside)) begin
           state <= ROWS;
           in_rows <= 1'b1;
+          rows_read <= setup_last;
         end
       end else if (token_issue) begin
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         if (last_block) begin
           state <= FRAME_END;
           block_row <= '0;
@@ -337,16 +377,19 @@
     end
   end
 
-  // Setup cycles 1 to 7 after the take. The count is written on every path
+  // Setup cycles 1 to 10 after the take. The count is written on every path
   // in a block of its own, because two exclusive branches of the state chain
   // gave the equivalence reference an x on a select that no state reaches.
+  // Slots 2k and 2k + 1 are placed in setup cycle 4 + k, so the block's first
+  // slot inside reaches the load stage at the end of cycle 6 + k, and its
+  // flag confirms it there.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      setup_count <= 3'd1;
+      setup_count <= 4'd1;
       setup_last <= 1'b0;
     end else begin
-      setup_count <= (state == SETUP) ? setup_count + 3'd1 : 3'd1;
-      setup_last <= shadow_enable & (state == SETUP) & (setup_count == 3'd6);
+      setup_count <= (state == SETUP) ? setup_count + 4'd1 : 4'd1;
+      setup_last <= shadow_enable & (state == SETUP) & (setup_count == 4'd6 + 4'(select_slot[2:1])) & slot_inside[select_slot];
     end
   end
 
@@ -380,10 +423,24 @@
     end
   end
 
+  // Slots inside the window. In the last setup cycle the flags of the last
+  // pair are still on their way to the table, so the flags as the table
+  // holds them after the cycle are read.
+  always_comb begin
+    tested_count = '0;
+    for (int slot = 0; slot < CANDIDATES; slot++) begin
+      tested_count = tested_count + 4'(slot_inside[slot]);
+    end
+  end
+
+  assign none_inside = ~|inside_next;
+
   // Candidate to load next, prepared ahead in two steps (the slot's table
-  // entry, then its read position): slot 0 during setup, else the slot
-  // after the current one. Strip c + ((x / 4) + 2) / 2 is the highest strip
-  // that a read at window column x touches.
+  // entry, then its read position): the slot inside after the current one.
+  // In setup the slot to prepare is the first slot inside among those placed,
+  // and it stays there once found, because later slots are placed above it.
+  // Strip c + ((x / 4) + 2) / 2 is the highest strip that a read at window
+  // column x touches.
   assign load_first = setup_last;
   assign load_candidate = load_first | row_end;
   assign select_enable = (state == SETUP) | (cand_row == 4'd0);
@@ -395,7 +452,9 @@
     end else if (take) begin
       prepare_slot <= '0;
     end else if (stepping_enable & load_candidate) begin
-      prepare_slot <= load_slot + 3'd1;
+      prepare_slot <= next_slot(inside_next, {1'b0, load_slot} + 4'd1);
+    end else if (state == SETUP) begin
+      prepare_slot <= next_slot(inside_next, 4'd0);
     end
   end
 
@@ -408,7 +467,7 @@
 
   always_ff @(posedge select_clk) begin
     select_slot <= prepare_slot;
-    select_has_next <= ({1'b0, prepare_slot} + 4'd1 < slot_total);
+    select_has_next <= any_above(slot_inside, prepare_slot);
     select_vector <= slot_vector[prepare_slot];
     select_x <= slot_x[prepare_slot];
     select_y <= slot_y[prepare_slot];
@@ -487,7 +546,7 @@
       cand_groups <= '0;
       cand_later <= '0;
     end else if (load_candidate) begin
-      cand_has_next <= load_has_next;
+      cand_has_next <= load_first ? any_above(inside_next, load_slot) : load_has_next;
       cand_slot <= load_slot;
       cand_row <= '0;
       row_end <= 1'b0;
@@ -549,31 +608,37 @@
     end
   end
 
+  // A block without a slot inside has no read to wait for
+  assign token_alone = ((state == SETUP) & (setup_count == 4'd7) & none_inside) | (in_rows & ~rows_read);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fills_hold <= 1'b0;
       fills_step <= 1'b0;
       step_last <= 1'b0;
     end else begin
-      fills_hold <= &fill_hold;
+      fills_hold <= (&fill_hold) | token_alone;
       fills_step <= &fill_step;
       step_last <= read_issue;
     end
   end
 
-  // Oldest strip released by groups of three rows. A slot from the current
-  // one on that reads window columns 0 to 7 of a frame needs the groups of
-  // that strip that its nine rows touch, the current slot only those from
-  // the group of the row that it reads next. Every other group may take a
-  // group of the strip for the next block of its own class (even or odd), in
-  // any order, because the window keeps the place of each group. The
-  // new strip may enter up to its first group whose class has no such group
-  // left, which is the count sent. The count and the mask are registered and
-  // cleared by a token, so a window sees them one cycle late and only for
-  // the block that set them. Which slots come after the current one, and the
-  // groups of the current one, are kept with the stepping registers. The
-  // groups of the later slots are worked out from the table in the cycle,
-  // because the last pair is placed in the cycle of the first load.
+  // Oldest strip released by groups of three rows. A slot inside from the
+  // current one on that reads window columns 0 to 7 of a frame needs the
+  // groups of that strip that its nine rows touch, the current slot only
+  // those from the group of the row that it reads next. A block without a
+  // slot inside loads no candidate, so its stepping registers still hold the
+  // last load of the block before, and it needs no group. Every other group
+  // may take a group of the strip for the next block of its own class (even
+  // or odd), in any order, because the window keeps the place of each group.
+  // The new strip may enter up to its first group whose class has no such
+  // group left, which is the count sent. The count and the mask are
+  // registered and cleared by a token, so a window sees them one cycle late
+  // and only for the block that set them. Which slots come after the current
+  // one, and the groups of the current one, are kept with the stepping
+  // registers. The groups of the later slots are worked out from the table
+  // in the cycle, because the last pair is placed in the cycle of the first
+  // load.
   function automatic logic [15:0] span(input logic [5:0] first);
     logic [15:0] groups;
     for (int group = 0; group < 16; group++) begin
@@ -584,7 +649,7 @@
 
   always_comb begin
     for (int slot = 0; slot < CANDIDATES; slot++) begin
-      load_later[slot] = (3'(slot) > load_slot) & (4'(slot) < slot_total);
+      load_later[slot] = (3'(slot) > load_slot) & inside_next[slot];
       for (int frame = 0; frame < 3; frame++) begin
         reads_oldest[slot][frame] = (slot_x[slot][frame][5:3] == 3'd0);
         slot_groups[slot][frame] = reads_oldest[slot][frame] ? span(slot_y[slot][frame]) : 16'h0000;
@@ -596,6 +661,9 @@
       for (int slot = 0; slot < CANDIDATES; slot++) begin
         needed_groups[frame] = needed_groups[frame] | (cand_later[slot] ? slot_groups[slot][frame] : 16'h0000);
       end
+      if (!rows_read) begin
+        needed_groups[frame] = '0;
+      end
       free_count[frame] = 5'd16;
       for (int kind = 0; kind < 2; kind++) begin
         class_free[frame][kind] = 4'd8;
@@ -674,7 +742,7 @@
     end else begin
       block_background <= background_vector;
       block_slot0 <= slot_vector[0];
-      block_tested <= slot_total;
+      block_tested <= tested_count;
       block_frame_first <= (block_row == '0) & (block_col == '0);
       block_match <= match_threshold;
       block_margin <= occlusion_margin;
