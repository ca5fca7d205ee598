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
 
@@ -174,8 +189,10 @@
   logic                 offset_enable;
   logic                 offset_clk;
   logic [1:0][35:0]     offset_x;
+  logic [1:0][35:0]     offset_x_next;
+  logic [1:0][35:0]     offset_y_next;
+  logic [1:0]           place_ok_next;
   logic [1:0][35:0]     offset_y;
-  logic [PAIRS-1:0]     place_step;
   logic                 projection_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -474,13 +491,28 @@
     .gated_clk   (offset_clk)
   );
 
-  always_ff @(posedge offset_clk) begin
+  // Whether a unit's reads stay in the window is registered with its
+  // offsets, so that the sequencer's choice of a block's first candidate in
+  // setup cycle 7 starts from registers
+  always_comb begin
     for (int unit = 0; unit < 2; unit++) begin
-      offset_x[unit] <= offsets(scaled_vector[unit][9:0], scaled_x[unit], 6'd28);
-      offset_y[unit] <= offsets(scaled_vector[unit][19:10], scaled_y[unit], 6'd20);
+      offset_x_next[unit] = offsets(scaled_vector[unit][9:0], scaled_x[unit], 6'd28);
+      offset_y_next[unit] = offsets(scaled_vector[unit][19:10], scaled_y[unit], 6'd20);
+      place_ok_next[unit] = 1'b1;
+      for (int frame = 0; frame < 3; frame++) begin
+        if (outside(offset_x_next[unit][frame * 12 +: 12], 6'd55) || outside(offset_y_next[unit][frame * 12 +: 12], 6'd39)) begin
+          place_ok_next[unit] = 1'b0;
+        end
+      end
     end
   end
 
+  always_ff @(posedge offset_clk) begin
+    offset_x <= offset_x_next;
+    offset_y <= offset_y_next;
+    place_ok <= place_ok_next;
+  end
+
   for (genvar pair = 0; pair < PAIRS; pair++) begin : g_place_step
     assign place_step[pair] = step[4 + pair];
   end
@@ -504,6 +536,31 @@
           end
         end
       end
+    end
+  end
+
+  // Each unit's placement as it falls, for the sequencer, which takes a
+  // block's first candidate from it when its slot is placed in setup cycle
+  // 7. Inside the window the clamp changes nothing, so these carry the
+  // offsets unclamped.
+  always_comb begin
+    for (int unit = 0; unit < 2; unit++) begin
+      for (int frame = 0; frame < 3; frame++) begin
+        {place_x[unit][frame], place_frac_x[unit][frame]} = offset_x[unit][frame * 12 +: 8];
+        {place_y[unit][frame], place_frac_y[unit][frame]} = offset_y[unit][frame * 12 +: 8];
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
@@ -98,10 +107,39 @@
   localparam logic [1:0] SETUP = 2'd2;
   localparam logic [1:0] ROWS = 2'd3;
 
+  // Slots 0 to 3 are placed by the end of setup cycle 5, slots 4 and 5 at
+  // the end of cycle 6, and slots 6 and 7 at the end of cycle 7
+  localparam int MID_SLOT = 4;
+  localparam int LATE_SLOT = 6;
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
@@ -137,6 +175,46 @@
   logic [2:0][1:0] frac_x;
   logic [2:0][1:0] frac_y;
 
+  // Slots inside the window
+  logic [3:0]      tested_count;
+  logic [CANDIDATES-1:0] inside_next;
+  logic [CANDIDATES-1:0] inside_first;
+  logic [1:0]      late_inside;
+  logic            none_first;
+  logic            rows_read;
+  logic            token_alone;
+
+  // A block's first candidate, taken in setup cycle 7 past the load stage
+  logic [1:0]      first_way;
+  logic [1:0]      way_next;
+  logic [2:0]      first_pick;
+  logic [4:0][2:0] way_slot;
+  logic [4:0][19:0] way_vector;
+  logic [4:0][2:0][5:0] way_x;
+  logic [4:0][2:0][5:0] way_y;
+  logic [4:0][2:0][1:0] way_frac_x;
+  logic [4:0][2:0][1:0] way_frac_y;
+  logic [4:0][2:0][7:0] way_strip;
+  logic [4:0][2:0][3:0] way_third;
+  logic [4:0][2:0][1:0] way_mod3;
+  logic [4:0][2:0][1:0] way_bank;
+  logic [4:0][2:0][3:0] way_word;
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
@@ -236,7 +314,7 @@
   // before the decision, which has to reach the windows' ready registers at
   // the north pins in the same cycle.
   assign credit_ok = (credit != 2'd0) | record_taken;
-  assign issue_ready = in_rows & (~last_row | credit_ok);
+  assign issue_ready = rows_read & (~last_row | credit_ok);
   assign token_ready = in_rows & last_row & credit_ok;
   assign fills_ok = step_last ? fills_step : fills_hold;
   assign read_issue = fills_ok & issue_ready;
@@ -270,6 +348,7 @@
       active <= 1'b0;
       state <= FRAME_END;
       in_rows <= 1'b0;
+      rows_read <= 1'b0;
       block_row <= '0;
       block_col <= '0;
       col_mod3 <= '0;
@@ -280,6 +359,7 @@
       if (!shadow_enable) begin
         state <= FRAME_END;
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         block_row <= '0;
         block_col <= '0;
         col_mod3 <= '0;
@@ -288,6 +368,7 @@
       end else if (frame_start) begin
         state <= BLOCK_WAIT;
         in_rows <= 1'b0;
+        rows_read <= 1'b0;
         block_row <= '0;
         block_col <= '0;
         col_mod3 <= '0;
@@ -299,9 +380,11 @@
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
@@ -370,10 +453,41 @@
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
+  // In setup cycle 7 slots 0 to 5 are in the table, and slots 6 and 7 stand
+  // on the projection's output registers, which hold their placement until
+  // the next take. Their flags are taken from there, apart from the
+  // placement's step.
+  always_comb begin
+    inside_first = slot_inside;
+    for (int unit = 0; unit < 2; unit++) begin
+      late_inside[unit] = 1'b0;
+      if (LATE_SLOT + unit < CANDIDATES) begin
+        late_inside[unit] = place_ok[unit] & (4'(LATE_SLOT + unit) < slot_total);
+        inside_first[LATE_SLOT + unit] = late_inside[unit];
+      end
+    end
+  end
+
+  assign none_first = ~|inside_first;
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
@@ -385,7 +499,9 @@
     end else if (take) begin
       prepare_slot <= '0;
     end else if (stepping_enable & load_candidate) begin
-      prepare_slot <= load_slot + 3'd1;
+      prepare_slot <= next_slot(inside_next, {1'b0, load_first ? first_slot : load_slot} + 4'd1);
+    end else if (state == SETUP) begin
+      prepare_slot <= next_slot(inside_next, 4'd0);
     end
   end
 
@@ -398,7 +514,7 @@
 
   always_ff @(posedge select_clk) begin
     select_slot <= prepare_slot;
-    select_has_next <= ({1'b0, prepare_slot} + 4'd1 < slot_total);
+    select_has_next <= any_above(slot_inside, prepare_slot);
     select_vector <= slot_vector[prepare_slot];
     select_x <= slot_x[prepare_slot];
     select_y <= slot_y[prepare_slot];
@@ -445,6 +561,87 @@
     end
   end
 
+  // A block's first candidate, prepared as the load stage prepares the
+  // others, for each place that it can come from, and the flags choose among
+  // the results, so that the arithmetic starts from registers and the flags
+  // reach only the last selects: the select stage, which took a first slot
+  // among slots 0 to 3 at the end of setup cycle 6; slots 4 and 5 from the
+  // table; and slots 6 and 7 from the projection's placement.
+  always_comb begin
+    way_slot[0] = select_slot;
+    way_vector[0] = select_vector;
+    way_x[0] = select_x;
+    way_y[0] = select_y;
+    way_frac_x[0] = select_frac_x;
+    way_frac_y[0] = select_frac_y;
+    for (int unit = 0; unit < 2; unit++) begin
+      way_slot[1 + unit] = 3'(MID_SLOT + unit);
+      way_vector[1 + unit] = slot_vector[MID_SLOT + unit];
+      way_x[1 + unit] = slot_x[MID_SLOT + unit];
+      way_y[1 + unit] = slot_y[MID_SLOT + unit];
+      way_frac_x[1 + unit] = slot_frac_x[MID_SLOT + unit];
+      way_frac_y[1 + unit] = slot_frac_y[MID_SLOT + unit];
+    end
+    // Slot 6, and slot 7 or the last slot when no slot is inside, whose
+    // entry is never read
+    way_slot[3] = 3'(CANDIDATES - 1 < LATE_SLOT ? CANDIDATES - 1 : LATE_SLOT);
+    way_vector[3] = slot_vector[CANDIDATES - 1 < LATE_SLOT ? CANDIDATES - 1 : LATE_SLOT];
+    way_x[3] = place_x[0];
+    way_y[3] = place_y[0];
+    way_frac_x[3] = place_frac_x[0];
+    way_frac_y[3] = place_frac_y[0];
+    way_slot[4] = 3'(CANDIDATES - 1);
+    way_vector[4] = slot_vector[CANDIDATES - 1];
+    way_x[4] = place_x[LATE_SLOT + 1 < CANDIDATES];
+    way_y[4] = place_y[LATE_SLOT + 1 < CANDIDATES];
+    way_frac_x[4] = place_frac_x[LATE_SLOT + 1 < CANDIDATES];
+    way_frac_y[4] = place_frac_y[LATE_SLOT + 1 < CANDIDATES];
+    for (int way = 0; way < 5; way++) begin
+      for (int frame = 0; frame < 3; frame++) begin
+        way_strip[way][frame] = block_col + 8'(way_x[way][frame][5:3]) + 8'd1;
+        way_third[way][frame] = 4'(way_y[way][frame] / 6'd3);
+        way_mod3[way][frame] = mod3(way_y[way][frame]);
+        way_word[way][frame] = {block_col[2:0], 1'b0} + way_x[way][frame][5:2];
+        way_bank[way][frame] = mod3(6'(col_mod3) + 6'(mod3(6'(way_x[way][frame][5:2]))) + 6'(mod3(way_y[way][frame])));
+      end
+    end
+  end
+
+  // The way is chosen a cycle ahead, in setup cycle 6, from the flags as the
+  // table holds them after that cycle, and between slots 6 and 7 by the
+  // projection's registered window test, so that every select of setup
+  // cycle 7 comes from a register
+  always_comb begin
+    if (|inside_next[MID_SLOT - 1:0]) begin
+      way_next = 2'd0;
+    end else if (inside_next[MID_SLOT]) begin
+      way_next = 2'd1;
+    end else if (inside_next[MID_SLOT + 1]) begin
+      way_next = 2'd2;
+    end else begin
+      way_next = 2'd3;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    first_way <= way_next;
+  end
+
+  assign first_pick = (first_way == 2'd3) ? (late_inside[0] ? 3'd3 : 3'd4) : {1'b0, first_way};
+
+  assign first_slot = way_slot[first_pick];
+  assign first_vector = way_vector[first_pick];
+  assign first_y = way_y[first_pick];
+  assign first_x = way_x[first_pick];
+  assign first_frac_x = way_frac_x[first_pick];
+  assign first_frac_y = way_frac_y[first_pick];
+  assign first_strip = way_strip[first_pick];
+  assign first_third = way_third[first_pick];
+  assign first_mod3 = way_mod3[first_pick];
+  assign first_word = way_word[first_pick];
+  assign first_bank = way_bank[first_pick];
+  assign first_has_next = any_above(inside_first, first_slot);
+
   // Stepping registers change only on a step or a load
   assign stepping_enable = read_issue | load_first;
 
@@ -474,13 +671,33 @@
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
@@ -515,11 +732,7 @@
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
@@ -535,25 +748,39 @@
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
@@ -624,7 +851,7 @@
     end else begin
       block_background <= background_vector;
       block_slot0 <= slot_vector[0];
-      block_tested <= slot_total;
+      block_tested <= tested_count;
       block_frame_first <= (block_row == '0) & (block_col == '0);
       block_match <= match_threshold;
       block_margin <= occlusion_margin;
