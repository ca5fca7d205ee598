Second revision of occ: a candidate whose read leaves the window is skipped

--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -116,6 +116,13 @@
   logic [CANDIDATES-1:0][2:0][5:0] slot_y;
   logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x;
   logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y;
+  logic [CANDIDATES-1:0]           slot_inside;
+  logic [(CANDIDATES+1)/2-1:0]     place_step;
+  logic [1:0]                      place_ok;
+  logic [1:0][2:0][5:0]            place_x;
+  logic [1:0][2:0][5:0]            place_y;
+  logic [1:0][2:0][1:0]            place_frac_x;
+  logic [1:0][2:0][1:0]            place_frac_y;
   logic [3:0]                      slot_total;
   logic [2:0]                      background_slot;
   logic [19:0]                     background_vector;
@@ -310,6 +317,13 @@
     .slot_y                (slot_y),
     .slot_frac_x           (slot_frac_x),
     .slot_frac_y           (slot_frac_y),
+    .slot_inside           (slot_inside),
+    .place_step            (place_step),
+    .place_ok              (place_ok),
+    .place_x               (place_x),
+    .place_y               (place_y),
+    .place_frac_x          (place_frac_x),
+    .place_frac_y          (place_frac_y),
     .slot_total            (slot_total),
     .background_slot       (background_slot),
     .background_vector     (background_vector),
@@ -375,6 +389,13 @@
     .slot_y            (slot_y),
     .slot_frac_x       (slot_frac_x),
     .slot_frac_y       (slot_frac_y),
+    .slot_inside       (slot_inside),
+    .place_step        (place_step),
+    .place_ok          (place_ok),
+    .place_x           (place_x),
+    .place_y           (place_y),
+    .place_frac_x      (place_frac_x),
+    .place_frac_y      (place_frac_y),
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
@@ -21,6 +22,13 @@
   output logic [CANDIDATES-1:0][2:0][5:0] slot_y,
   output logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x,
   output logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y,
+  output logic [CANDIDATES-1:0]           slot_inside,
+  output logic [(CANDIDATES+1)/2-1:0]     place_step,
+  output logic [1:0]                      place_ok,
+  output logic [1:0][2:0][5:0]            place_x,
+  output logic [1:0][2:0][5:0]            place_y,
+  output logic [1:0][2:0][1:0]            place_frac_x,
+  output logic [1:0][2:0][1:0]            place_frac_y,
   output logic [3:0]                      slot_total,
   output logic [2:0]                      background_slot,
   output logic [19:0]                     background_vector
@@ -104,6 +112,13 @@
     return result;
   endfunction
 
+  // A read that would leave the window
+  function automatic logic outside(input logic [11:0] offset, input logic [5:0] limit);
+    logic signed [9:0] position;
+    position = $signed(offset[11:2]);
+    return position < 10'sd0 || position > $signed({4'b0, limit});
+  endfunction
+
   // step[n] is high in setup cycle n
   logic [PAIRS + 3:1] step;
 
@@ -175,7 +190,6 @@
   logic                 offset_clk;
   logic [1:0][35:0]     offset_x;
   logic [1:0][35:0]     offset_y;
-  logic [PAIRS-1:0]     place_step;
   logic                 projection_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -504,6 +518,35 @@
           end
         end
       end
+    end
+  end
+
+  // Each unit's placement as it falls, and whether its reads stay in the
+  // window, for the sequencer, which takes a block's first candidate from
+  // them when its slot is placed in setup cycle 7. Inside the window the
+  // clamp changes nothing, so these carry the offsets unclamped.
+  always_comb begin
+    for (int unit = 0; unit < 2; unit++) begin
+      place_ok[unit] = 1'b1;
+      for (int frame = 0; frame < 3; frame++) begin
+        {place_x[unit][frame], place_frac_x[unit][frame]} = offset_x[unit][frame * 12 +: 8];
+        {place_y[unit][frame], place_frac_y[unit][frame]} = offset_y[unit][frame * 12 +: 8];
+        if (outside(offset_x[unit][frame * 12 +: 12], 6'd55) || outside(offset_y[unit][frame * 12 +: 12], 6'd39)) begin
+          place_ok[unit] = 1'b0;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge projection_clk) begin
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      if (place_step[pair]) begin
+        for (int unit = 0; unit < 2; unit++) begin
+          if (2 * pair + unit < CANDIDATES) begin
+            slot_inside[2 * pair + unit] <= place_ok[unit] & (4'(2 * pair + unit) < slot_total);
+          end
+        end
+      end
     end
   end
 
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
@@ -5,7 +5,9 @@
 // beats than the read needs, counted up to two cycles back, and the block's
 // last row, which carries its token, also needs a credit of the output
 // queue. The fill comparisons are made a cycle early for both outcomes, so
-// the decision itself is a select and a few gates.
+// the decision itself is a select and a few gates. Slots outside the window
+// are never loaded: each candidate is followed by the next slot inside, and
+// a block with none sends its token alone.
 module occ_sequencer #(
   parameter int CANDIDATES = 8
 ) (
@@ -57,6 +59,13 @@
   input  logic [CANDIDATES-1:0][2:0][5:0] slot_y,
   input  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x,
   input  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y,
+  input  logic [CANDIDATES-1:0]           slot_inside,
+  input  logic [(CANDIDATES+1)/2-1:0]     place_step,
+  input  logic [1:0]                      place_ok,
+  input  logic [1:0][2:0][5:0]            place_x,
+  input  logic [1:0][2:0][5:0]            place_y,
+  input  logic [1:0][2:0][1:0]            place_frac_x,
+  input  logic [1:0][2:0][1:0]            place_frac_y,
   input  logic [3:0]                      slot_total,
   input  logic [2:0]                      background_slot,
   input  logic [19:0]                     background_vector,
@@ -98,10 +107,37 @@
   localparam logic [1:0] SETUP = 2'd2;
   localparam logic [1:0] ROWS = 2'd3;
 
+  // First slot of the pair that the projection places last
+  localparam int LAST_PAIR = 2 * ((CANDIDATES + 1) / 2 - 1);
+
   function automatic logic [1:0] mod3(input logic [5:0] value);
     return 2'(value % 6'd3);
   endfunction
 
+  // Lowest marked slot from a given one on
+  function automatic logic [2:0] next_slot(input logic [CANDIDATES-1:0] marked, input logic [3:0] from);
+    logic [2:0] slot;
+    slot = '0;
+    for (int k = CANDIDATES - 1; k >= 0; k--) begin
+      if (marked[k] && 4'(k) >= from) begin
+        slot = 3'(k);
+      end
+    end
+    return slot;
+  endfunction
+
+  // Any marked slot above a given one
+  function automatic logic any_above(input logic [CANDIDATES-1:0] marked, input logic [2:0] above);
+    logic found;
+    found = 1'b0;
+    for (int k = 0; k < CANDIDATES; k++) begin
+      if (marked[k] && 3'(k) > above) begin
+        found = 1'b1;
+      end
+    end
+    return found;
+  endfunction
+
   // Frame and block
   logic [1:0]  state;
   logic [2:0]  setup_count;
@@ -137,6 +173,44 @@
   logic [2:0][1:0] frac_x;
   logic [2:0][1:0] frac_y;
 
+  // Slots inside the window
+  logic [3:0]      tested_count;
+  logic [CANDIDATES-1:0] inside_next;
+  logic [CANDIDATES-1:0] inside_first;
+  logic [1:0]      late_inside;
+  logic            late_unit;
+  logic [2:0]      late_slot;
+  logic            early_inside;
+  logic            none_first;
+  logic            rows_read;
+  logic            token_alone;
+
+  // The table entry of the slot to prepare, which the select stage takes
+  // and a block's first candidate reads as well; kept as one net each, so
+  // that both share one set of selects
+  (* keep *) logic [19:0]     table_vector;
+  (* keep *) logic [2:0][5:0] table_x;
+  (* keep *) logic [2:0][5:0] table_y;
+  (* keep *) logic [2:0][1:0] table_frac_x;
+  (* keep *) logic [2:0][1:0] table_frac_y;
+
+  // A block's first candidate, taken in setup cycle 7 past the load stage
+  logic [2:0]      first_slot;
+  logic            first_has_next;
+  logic [19:0]     first_vector;
+  logic [2:0][5:0] first_x;
+  logic [2:0][5:0] first_y;
+  logic [2:0][1:0] first_frac_x;
+  logic [2:0][1:0] first_frac_y;
+  logic [2:0][7:0] first_strip;
+  logic [2:0][3:0] first_third;
+  logic [2:0][1:0] first_mod3;
+  logic [2:0][1:0] first_bank;
+  logic [2:0][3:0] first_word;
+  logic [2:0][13:0] need_first;
+  logic [2:0]      fill_first;
+  logic            fills_first;
+
   // Candidate to load, prepared ahead
   logic            load_first;
   logic            load_candidate;
@@ -236,7 +310,7 @@
   // before the decision, which has to reach the windows' ready registers at
   // the north pins in the same cycle.
   assign credit_ok = (credit != 2'd0) | record_taken;
-  assign issue_ready = in_rows & (~last_row | credit_ok);
+  assign issue_ready = rows_read & (~last_row | credit_ok);
   assign token_ready = in_rows & last_row & credit_ok;
   assign fills_ok = step_last ? fills_step : fills_hold;
   assign read_issue = fills_ok & issue_ready;
@@ -270,6 +344,7 @@
       active <= 1'b0;
       state <= FRAME_END;
       in_rows <= 1'b0;
+      rows_read <= 1'b0;
       block_row <= '0;
       block_col <= '0;
       col_mod3 <= '0;
@@ -280,6 +355,7 @@
       if (!shadow_enable) begin
         state <= FRAME_END;
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         block_row <= '0;
         block_col <= '0;
         col_mod3 <= '0;
@@ -288,6 +364,7 @@
       end else if (frame_start) begin
         state <= BLOCK_WAIT;
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         block_row <= '0;
         block_col <= '0;
         col_mod3 <= '0;
@@ -299,9 +376,11 @@
         if (setup_count == 3'd7) begin
           state <= ROWS;
           in_rows <= 1'b1;
+          rows_read <= ~none_first;
         end
       end else if (token_issue) begin
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         if (last_block) begin
           state <= FRAME_END;
           block_row <= '0;
@@ -370,10 +449,44 @@
     end
   end
 
+  // Slots inside the window. A slot's flag comes with its table entry, and
+  // the flags as the table holds them after this cycle count a slot from the
+  // cycle in which it is placed.
+  always_comb begin
+    tested_count = '0;
+    for (int slot = 0; slot < CANDIDATES; slot++) begin
+      tested_count = tested_count + 4'(slot_inside[slot]);
+      inside_next[slot] = place_step[slot / 2] ? (place_ok[slot % 2] & (4'(slot) < slot_total)) : slot_inside[slot];
+    end
+  end
+
+  // In setup cycle 7 the slots before the last pair are in the table, and the
+  // last pair's placement stands on the projection's output registers, which
+  // hold it from the cycle before to the next take. The flags of a block's
+  // first candidate are taken from there, apart from the placement's step.
+  always_comb begin
+    inside_first = slot_inside;
+    for (int unit = 0; unit < 2; unit++) begin
+      late_inside[unit] = 1'b0;
+      if (LAST_PAIR + unit < CANDIDATES) begin
+        late_inside[unit] = place_ok[unit] & (4'(LAST_PAIR + unit) < slot_total);
+        inside_first[LAST_PAIR + unit] = late_inside[unit];
+      end
+    end
+  end
+
+  assign early_inside = |slot_inside[LAST_PAIR - 1:0];
+  assign late_slot = late_inside[0] ? 3'(LAST_PAIR) : 3'(CANDIDATES - 1);
+  assign late_unit = ~late_inside[0] & (LAST_PAIR + 1 < CANDIDATES);
+  assign none_first = ~early_inside & ~|late_inside;
+
   // Candidate to load next, prepared ahead in two steps (the slot's table
-  // entry, then its read position): slot 0 during setup, else the slot
-  // after the current one. Strip c + ((x / 4) + 2) / 2 is the highest strip
-  // that a read at window column x touches.
+  // entry, then its read position): the slot inside after the current one.
+  // In setup the slot to prepare follows the first slot inside as the slots
+  // are placed. A block's first candidate passes the load stage in setup
+  // cycle 7: from the table if its slot was placed before, else from the
+  // projection's placement of the last pair. Strip c + ((x / 4) + 2) / 2 is
+  // the highest strip that a read at window column x touches.
   assign load_first = setup_last;
   assign load_candidate = load_first | row_end;
   assign select_enable = (state == SETUP) | (cand_row == 4'd0);
@@ -385,7 +498,9 @@
     end else if (take) begin
       prepare_slot <= '0;
     end else if (stepping_enable & load_candidate) begin
-      prepare_slot <= load_slot + 3'd1;
+      prepare_slot <= next_slot(inside_next, {1'b0, load_first ? first_slot : load_slot} + 4'd1);
+    end else if (state == SETUP) begin
+      prepare_slot <= next_slot(inside_next, 4'd0);
     end
   end
 
@@ -396,14 +511,20 @@
     .gated_clk   (select_clk)
   );
 
+  assign table_vector = slot_vector[prepare_slot];
+  assign table_x = slot_x[prepare_slot];
+  assign table_y = slot_y[prepare_slot];
+  assign table_frac_x = slot_frac_x[prepare_slot];
+  assign table_frac_y = slot_frac_y[prepare_slot];
+
   always_ff @(posedge select_clk) begin
     select_slot <= prepare_slot;
-    select_has_next <= ({1'b0, prepare_slot} + 4'd1 < slot_total);
-    select_vector <= slot_vector[prepare_slot];
-    select_x <= slot_x[prepare_slot];
-    select_y <= slot_y[prepare_slot];
-    select_frac_x <= slot_frac_x[prepare_slot];
-    select_frac_y <= slot_frac_y[prepare_slot];
+    select_has_next <= any_above(slot_inside, prepare_slot);
+    select_vector <= table_vector;
+    select_x <= table_x;
+    select_y <= table_y;
+    select_frac_x <= table_frac_x;
+    select_frac_y <= table_frac_y;
   end
 
   occ_clock_gate u_prepare_gate (
@@ -445,6 +566,34 @@
     end
   end
 
+  // A block's first candidate, prepared as the load stage prepares the
+  // others
+  always_comb begin
+    if (early_inside) begin
+      first_slot = prepare_slot;
+      first_vector = table_vector;
+      first_x = table_x;
+      first_y = table_y;
+      first_frac_x = table_frac_x;
+      first_frac_y = table_frac_y;
+    end else begin
+      first_slot = late_slot;
+      first_vector = slot_vector[late_slot];
+      first_x = place_x[late_unit];
+      first_y = place_y[late_unit];
+      first_frac_x = place_frac_x[late_unit];
+      first_frac_y = place_frac_y[late_unit];
+    end
+    first_has_next = any_above(inside_first, first_slot);
+    for (int frame = 0; frame < 3; frame++) begin
+      first_strip[frame] = block_col + 8'(first_x[frame][5:3]) + 8'd1;
+      first_third[frame] = 4'(first_y[frame] / 6'd3);
+      first_mod3[frame] = mod3(first_y[frame]);
+      first_word[frame] = {block_col[2:0], 1'b0} + first_x[frame][5:2];
+      first_bank[frame] = mod3(6'(col_mod3) + 6'(mod3(6'(first_x[frame][5:2]))) + 6'(mod3(first_y[frame])));
+    end
+  end
+
   // Stepping registers change only on a step or a load
   assign stepping_enable = read_issue | load_first;
 
@@ -474,13 +623,33 @@
       byte_offset <= '0;
       frac_x <= '0;
       frac_y <= '0;
+    end else if (load_first) begin
+      cand_has_next <= first_has_next;
+      cand_slot <= first_slot;
+      cand_row <= '0;
+      row_end <= 1'b0;
+      last_row <= none_first;
+      cand_first <= 1'b1;
+      cand_vector <= first_vector;
+      cand_background <= (first_slot == background_slot);
+      need_strip <= first_strip;
+      need_row <= first_y;
+      row_third <= first_third;
+      row_mod3 <= first_mod3;
+      bank <= first_bank;
+      word <= first_word;
+      for (int frame = 0; frame < 3; frame++) begin
+        byte_offset[frame] <= first_x[frame][1:0];
+      end
+      frac_x <= first_frac_x;
+      frac_y <= first_frac_y;
     end else if (load_candidate) begin
       cand_has_next <= load_has_next;
       cand_slot <= load_slot;
       cand_row <= '0;
       row_end <= 1'b0;
       last_row <= 1'b0;
-      cand_first <= load_first;
+      cand_first <= 1'b0;
       cand_vector <= load_vector;
       cand_background <= (load_slot == background_slot);
       need_strip <= load_strip;
@@ -515,11 +684,7 @@
   // it), so both outcomes can be compared now.
   always_comb begin
     for (int frame = 0; frame < 3; frame++) begin
-      if (load_first) begin
-        need_hold[frame] = {load_strip[frame], load_row[frame]};
-      end else begin
-        need_hold[frame] = {need_strip[frame], need_row[frame]};
-      end
+      need_hold[frame] = {need_strip[frame], need_row[frame]};
       if (row_end) begin
         need_step[frame] = {load_strip[frame], load_row[frame]};
       end else begin
@@ -535,25 +700,39 @@
     end
   end
 
+  // A block's first candidate is compared as it passes the load stage
+  always_comb begin
+    for (int frame = 0; frame < 3; frame++) begin
+      need_first[frame] = {first_strip[frame], first_y[frame]};
+      fill_first[frame] = fill_store[frame] ? (fill_count[frame] >= {block_row, need_first[frame]}) : (fill_count[frame] > {block_row, need_first[frame]});
+    end
+  end
+
+  assign fills_first = &fill_first;
+
+  // A block without a slot inside the window has no read to wait for
+  assign token_alone = load_first ? none_first : (in_rows & ~rows_read);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fills_hold <= 1'b0;
       fills_step <= 1'b0;
       step_last <= 1'b0;
     end else begin
-      fills_hold <= &fill_hold;
+      fills_hold <= (load_first ? fills_first : &fill_hold) | token_alone;
       fills_step <= &fill_step;
       step_last <= read_issue;
     end
   end
 
-  // Oldest strip released. Once no slot from the current one on reads
-  // window columns 0 to 7 of a frame, the strip for the next block may take
-  // their places there. The flag is registered and cleared by a token, so a
-  // window sees it one cycle late and only for the block that set it.
+  // Oldest strip released. Once no slot inside the window from the current
+  // one on reads window columns 0 to 7 of a frame, the strip for the next
+  // block may take their places there. The flag is registered and cleared by
+  // a token, so a window sees it one cycle late and only for the block that
+  // set it.
   always_comb begin
     for (int slot = 0; slot < CANDIDATES; slot++) begin
-      remaining[slot] = (3'(slot) >= cand_slot) & (4'(slot) < slot_total);
+      remaining[slot] = (3'(slot) >= cand_slot) & slot_inside[slot];
       for (int frame = 0; frame < 3; frame++) begin
         reads_oldest[slot][frame] = (slot_x[slot][frame][5:3] == 3'd0);
       end
@@ -624,7 +803,7 @@
     end else begin
       block_background <= background_vector;
       block_slot0 <= slot_vector[0];
-      block_tested <= slot_total;
+      block_tested <= tested_count;
       block_frame_first <= (block_row == '0) & (block_col == '0);
       block_match <= match_threshold;
       block_margin <= occlusion_margin;
