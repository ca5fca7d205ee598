// Block and row sequencer. It starts each frame, takes each block's
// neighborhood, waits the eight setup cycles while the candidate table is
// built, and then decides every cycle whether the next row goes out to the
// three windows or holds. A row goes out when every frame has accepted more
// beats than the read needs, counted up to two cycles back, and the block's
// last row, which carries its token, also needs a credit of the output
// queue. The fill comparisons are made a cycle early for both outcomes, so
// the decision itself is a select and a few gates.
module occ_sequencer #(
  parameter int CANDIDATES = 8
) (
  input  logic                            clk,
  input  logic                            queue_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Shadow registers
  input  logic                            shadow_enable,
  input  logic [3:0]                      shadow_phase,
  input  logic [7:0]                      shadow_columns,
  input  logic [6:0]                      shadow_rows,
  input  logic [12:0]                     shadow_match,
  input  logic [11:0]                     shadow_margin,
  input  logic [7:0]                      shadow_gain,

  // Run and frame
  output logic                            active,
  output logic                            frame_start_now,
  output logic                            frame_start_on_token,
  output logic                            frame_begin,
  output logic [3:0]                      phase,
  output logic [7:0]                      columns,
  output logic [7:0]                      columns_last,
  output logic [6:0]                      rows_last,
  output logic [7:0]                      strip_last,
  output logic [7:0]                      frame_count,

  // Fill progress
  output logic                            token_issue,
  output logic [6:0]                      block_row,
  output logic [7:0]                      block_col,
  output logic                            frame_done,
  output logic                            token_next_row,
  output logic                            token_last,
  output logic [2:0][4:0]                 oldest_groups,
  output logic [2:0][15:0]                oldest_free,
  input  logic [2:0][20:0]                fill_count,
  input  logic [2:0]                      fill_store,
  input  logic [2:0]                      fill_complete,

  // Neighborhood
  input  logic                            neighborhood_complete,
  output logic                            take,

  // Candidate table
  input  logic [CANDIDATES-1:0][19:0]     slot_vector,
  input  logic [CANDIDATES-1:0][2:0][5:0] slot_x,
  input  logic [CANDIDATES-1:0][2:0][5:0] slot_y,
  input  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x,
  input  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y,
  input  logic [3:0]                      slot_total,
  input  logic [2:0]                      background_slot,
  input  logic [19:0]                     background_vector,

  // Output queue, a record taken in the cycle before
  input  logic                            record_taken,

  // Row reads, in the decision cycle
  output logic                            read_issue,
  output logic [2:0][3:0]                 read_row_third,
  output logic [2:0][3:0]                 read_word,
  output logic [2:0][1:0]                 read_bank,
  output logic [2:0][1:0]                 read_byte,
  output logic [2:0][1:0]                 read_frac_x,
  output logic [2:0][1:0]                 read_frac_y,

  // Row bus
  output logic                            row_valid,
  output logic [3:0]                      row_index,
  output logic                            row_token,
  output logic                            row_block_start,
  output logic                            row_first_candidate,
  output logic [19:0]                     row_vector,
  output logic                            row_background,
  output logic [19:0]                     block_background,
  output logic [19:0]                     block_slot0,
  output logic [3:0]                      block_tested,
  output logic                            block_frame_first,
  output logic [12:0]                     block_match,
  output logic [11:0]                     block_margin,
  output logic [7:0]                      block_gain,

  // A row or token in the register stages before the row bus
  output logic                            busy
);

  localparam logic [1:0] FRAME_END = 2'd0;
  localparam logic [1:0] BLOCK_WAIT = 2'd1;
  localparam logic [1:0] SETUP = 2'd2;
  localparam logic [1:0] ROWS = 2'd3;

  function automatic logic [1:0] mod3(input logic [5:0] value);
    return 2'(value % 6'd3);
  endfunction

  // Frame and block
  logic [1:0]  state;
  logic [2:0]  setup_count;
  logic [1:0]  col_mod3;
  logic        last_col;
  logic        last_block;
  logic        setup_last;
  logic [7:0]  columns_clamped;
  logic [6:0]  rows_clamped;

  // Working registers of the frame
  logic        working_clk;
  logic [12:0] match_threshold;
  logic [11:0] occlusion_margin;
  logic [7:0]  texture_gain;

  // Stepping registers: the current candidate and its row per frame
  logic            stepping_clk;
  logic            stepping_enable;
  logic            cand_has_next;
  logic [2:0]      cand_slot;
  logic [3:0]      cand_row;
  logic            cand_first;
  logic [19:0]     cand_vector;
  logic            cand_background;
  logic [2:0][7:0] need_strip;
  logic [2:0][5:0] need_row;
  logic [2:0][3:0] row_third;
  logic [2:0][1:0] row_mod3;
  logic [2:0][1:0] bank;
  logic [2:0][3:0] word;
  logic [2:0][1:0] byte_offset;
  logic [2:0][1:0] frac_x;
  logic [2:0][1:0] frac_y;

  // Candidate to load, prepared ahead
  logic            load_first;
  logic            load_candidate;
  logic [2:0]      prepare_slot;
  logic            select_enable;
  logic            select_clk;
  logic [2:0]      select_slot;
  logic            select_has_next;
  logic [19:0]     select_vector;
  logic [2:0][5:0] select_x;
  logic [2:0][5:0] select_y;
  logic [2:0][1:0] select_frac_x;
  logic [2:0][1:0] select_frac_y;
  logic            prepare_enable;
  logic            prepare_clk;
  logic [2:0]      load_slot;
  logic            load_has_next;
  logic [19:0]     load_vector;
  logic [2:0][7:0] load_strip;
  logic [2:0][5:0] load_row;
  logic [2:0][3:0] load_third;
  logic [2:0][1:0] load_mod3;
  logic [2:0][1:0] load_bank;
  logic [2:0][3:0] load_word;
  logic [2:0][1:0] load_byte;
  logic [2:0][1:0] load_frac_x;
  logic [2:0][1:0] load_frac_y;

  // Fill comparisons for the next cycle, for a hold and for a step
  logic [2:0][13:0] need_hold;
  logic [2:0][13:0] need_step;
  logic [2:0]       fill_hold;
  logic [2:0]       fill_step;
  logic             fills_hold;
  logic             fills_step;
  logic             step_last;

  // Oldest strip, per slot and frame, the slots still to be tested, and the
  // groups of three window rows there that they still need
  logic [CANDIDATES-1:0][2:0]       reads_oldest;
  logic [CANDIDATES-1:0][2:0][15:0] slot_groups;
  logic [CANDIDATES-1:0]            load_later;
  logic [2:0][15:0]                 load_groups;
  logic [CANDIDATES-1:0]            cand_later;
  logic [2:0][15:0]                 cand_groups;
  logic [2:0][15:0]                 needed_groups;
  logic [2:0][1:0][3:0]             class_free;
  logic [2:0][4:0]                  free_count;
  logic                             oldest_open;
  logic [2:0][4:0]                  oldest_count;

  // Decision
  logic        in_rows;
  logic        row_end;
  logic        fills_ok;
  logic        last_row;
  logic [1:0]  credit;
  logic        credit_ok;
  logic        issue_ready;
  logic        token_ready;
  logic        frame_start;

  // Register stages before the row bus
  logic        s1_clk;
  logic        s1_valid;
  logic        s1_token;
  logic [3:0]  s1_index;
  logic        s1_block_start;
  logic        s1_first;
  logic [19:0] s1_vector;
  logic        s1_background;
  logic        s2_clk;
  logic        s2_valid;
  logic        s2_token;
  logic [3:0]  s2_index;
  logic        s2_block_start;
  logic        s2_first;
  logic [19:0] s2_vector;
  logic        s2_background;
  logic        s3_clk;
  logic        block_clk;

  // Geometry outside the supported range is clamped so that the streams
  // and the sequencer keep moving.
  always_comb begin
    columns_clamped = shadow_columns;
    if (shadow_columns < 8'd2) begin
      columns_clamped = 8'd2;
    end else if (shadow_columns > 8'd170) begin
      columns_clamped = 8'd170;
    end
    rows_clamped = shadow_rows;
    if (shadow_rows < 7'd2) begin
      rows_clamped = 7'd2;
    end else if (shadow_rows > 7'd96) begin
      rows_clamped = 7'd96;
    end
  end

  // Neighborhood taken in setup cycle 0
  assign take = active & (state == BLOCK_WAIT) & neighborhood_complete;

  // Hold or advance. The credit counts the records taken up to two cycles
  // back, and a record taken in the last cycle adds one more. Everything but
  // the fill select comes from registers, and the select is the last gate
  // before the decision, which has to reach the windows' ready registers at
  // the north pins in the same cycle.
  assign credit_ok = (credit != 2'd0) | record_taken;
  assign issue_ready = in_rows & (~last_row | credit_ok);
  assign token_ready = in_rows & last_row & credit_ok;
  assign fills_ok = step_last ? fills_step : fills_hold;
  assign read_issue = fills_ok & issue_ready;
  assign token_issue = fills_ok & token_ready;

  // The next cycle is a frame start: at the start of a run, or once the
  // frame's last token has gone out and every fill stream had the frame
  // before this cycle. The stream units get the term that waits for this
  // cycle's token apart, so that the token stays their last select.
  assign frame_start_now = shadow_enable & (~active | ((state == FRAME_END) & (&fill_complete)));
  assign frame_start_on_token = shadow_enable & last_block & (&fill_complete);
  assign frame_start = frame_start_now | (token_issue & frame_start_on_token);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_start;
    end
  end

  // Block position for the fill streams, and where a token moves it
  assign frame_done = (state == FRAME_END);
  assign token_next_row = last_col & ~last_block;
  assign token_last = last_block;

  // Frame, block and setup state. The last column and last block flags
  // follow the block position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      state <= FRAME_END;
      in_rows <= 1'b0;
      block_row <= '0;
      block_col <= '0;
      col_mod3 <= '0;
      last_col <= 1'b0;
      last_block <= 1'b0;
    end else begin
      active <= shadow_enable;
      if (!shadow_enable) begin
        state <= FRAME_END;
        in_rows <= 1'b0;
        block_row <= '0;
        block_col <= '0;
        col_mod3 <= '0;
        last_col <= 1'b0;
        last_block <= 1'b0;
      end else if (frame_start) begin
        state <= BLOCK_WAIT;
        in_rows <= 1'b0;
        block_row <= '0;
        block_col <= '0;
        col_mod3 <= '0;
        last_col <= 1'b0;
        last_block <= 1'b0;
      end else if (take) begin
        state <= SETUP;
      end else if (state == SETUP) begin
        if (setup_count == 3'd7) begin
          state <= ROWS;
          in_rows <= 1'b1;
        end
      end else if (token_issue) begin
        in_rows <= 1'b0;
        if (last_block) begin
          state <= FRAME_END;
          block_row <= '0;
          block_col <= '0;
          col_mod3 <= '0;
          last_col <= 1'b0;
          last_block <= 1'b0;
        end else begin
          state <= BLOCK_WAIT;
          if (last_col) begin
            block_row <= block_row + 7'd1;
            block_col <= '0;
            col_mod3 <= '0;
            last_col <= 1'b0;
          end else begin
            block_col <= block_col + 8'd1;
            col_mod3 <= (col_mod3 == 2'd0) ? 2'd2 : col_mod3 - 2'd1;
            last_col <= (block_col + 8'd1 == columns_last);
            last_block <= (block_col + 8'd1 == columns_last) & (block_row == rows_last);
          end
        end
      end
    end
  end

  // Setup cycles 1 to 7 after the take. The count is written on every path
  // in a block of its own, because two exclusive branches of the state chain
  // gave the equivalence reference an x on a select that no state reaches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_count <= 3'd1;
      setup_last <= 1'b0;
    end else begin
      setup_count <= (state == SETUP) ? setup_count + 3'd1 : 3'd1;
      setup_last <= shadow_enable & (state == SETUP) & (setup_count == 3'd6);
    end
  end

  // Working registers, loaded at each frame start
  occ_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd8;
      columns <= 8'd170;
      columns_last <= 8'd169;
      rows_last <= 7'd95;
      strip_last <= 8'd176;
      match_threshold <= 13'd600;
      occlusion_margin <= 12'd300;
      texture_gain <= 8'd32;
    end else begin
      phase <= shadow_phase;
      columns <= columns_clamped;
      columns_last <= columns_clamped - 8'd1;
      rows_last <= rows_clamped - 7'd1;
      strip_last <= columns_clamped + 8'd6;
      match_threshold <= shadow_match;
      occlusion_margin <= shadow_margin;
      texture_gain <= shadow_gain;
    end
  end

  // Candidate to load next, prepared ahead in two steps (the slot's table
  // entry, then its read position): slot 0 during setup, else the slot
  // after the current one. Strip c + ((x / 4) + 2) / 2 is the highest strip
  // that a read at window column x touches.
  assign load_first = setup_last;
  assign load_candidate = load_first | row_end;
  assign select_enable = (state == SETUP) | (cand_row == 4'd0);
  assign prepare_enable = (state == SETUP) | (cand_row <= 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_slot <= '0;
    end else if (take) begin
      prepare_slot <= '0;
    end else if (stepping_enable & load_candidate) begin
      prepare_slot <= load_slot + 3'd1;
    end
  end

  occ_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_slot <= prepare_slot;
    select_has_next <= ({1'b0, prepare_slot} + 4'd1 < slot_total);
    select_vector <= slot_vector[prepare_slot];
    select_x <= slot_x[prepare_slot];
    select_y <= slot_y[prepare_slot];
    select_frac_x <= slot_frac_x[prepare_slot];
    select_frac_y <= slot_frac_y[prepare_slot];
  end

  occ_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (prepare_enable),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_slot <= '0;
      load_has_next <= 1'b0;
      load_vector <= '0;
      load_strip <= '0;
      load_row <= '0;
      load_third <= '0;
      load_mod3 <= '0;
      load_bank <= '0;
      load_word <= '0;
      load_byte <= '0;
      load_frac_x <= '0;
      load_frac_y <= '0;
    end else begin
      load_slot <= select_slot;
      load_has_next <= select_has_next;
      load_vector <= select_vector;
      load_frac_x <= select_frac_x;
      load_frac_y <= select_frac_y;
      for (int frame = 0; frame < 3; frame++) begin
        load_strip[frame] <= block_col + 8'(select_x[frame][5:3]) + 8'd1;
        load_row[frame] <= select_y[frame];
        load_third[frame] <= 4'(select_y[frame] / 6'd3);
        load_mod3[frame] <= mod3(select_y[frame]);
        load_word[frame] <= {block_col[2:0], 1'b0} + select_x[frame][5:2];
        load_bank[frame] <= mod3(6'(col_mod3) + 6'(mod3(6'(select_x[frame][5:2]))) + 6'(mod3(select_y[frame])));
        load_byte[frame] <= select_x[frame][1:0];
      end
    end
  end

  // Stepping registers change only on a step or a load
  assign stepping_enable = read_issue | load_first;

  occ_clock_gate u_stepping_gate (
    .clk         (clk),
    .enable      (stepping_enable),
    .test_enable (scan_en),
    .gated_clk   (stepping_clk)
  );

  always_ff @(posedge stepping_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_has_next <= 1'b0;
      cand_slot <= '0;
      cand_row <= '0;
      row_end <= 1'b0;
      last_row <= 1'b0;
      cand_first <= 1'b0;
      cand_vector <= '0;
      cand_background <= 1'b0;
      need_strip <= '0;
      need_row <= '0;
      row_third <= '0;
      row_mod3 <= '0;
      bank <= '0;
      word <= '0;
      byte_offset <= '0;
      frac_x <= '0;
      frac_y <= '0;
      cand_groups <= '0;
      cand_later <= '0;
    end else if (load_candidate) begin
      cand_has_next <= load_has_next;
      cand_slot <= load_slot;
      cand_row <= '0;
      row_end <= 1'b0;
      last_row <= 1'b0;
      cand_first <= load_first;
      cand_vector <= load_vector;
      cand_background <= (load_slot == background_slot);
      need_strip <= load_strip;
      need_row <= load_row;
      row_third <= load_third;
      row_mod3 <= load_mod3;
      bank <= load_bank;
      word <= load_word;
      byte_offset <= load_byte;
      frac_x <= load_frac_x;
      frac_y <= load_frac_y;
      cand_groups <= load_groups;
      cand_later <= load_later;
    end else begin
      cand_row <= cand_row + 4'd1;
      row_end <= (cand_row == 4'd7);
      last_row <= (cand_row == 4'd7) & ~cand_has_next;
      for (int frame = 0; frame < 3; frame++) begin
        need_row[frame] <= need_row[frame] + 6'd1;
        bank[frame] <= (bank[frame] == 2'd2) ? 2'd0 : bank[frame] + 2'd1;
        if (row_mod3[frame] == 2'd2) begin
          row_mod3[frame] <= 2'd0;
          row_third[frame] <= row_third[frame] + 4'd1;
        end else begin
          row_mod3[frame] <= row_mod3[frame] + 2'd1;
        end
      end
    end
  end

  // Fill comparisons for the next cycle. The windows' counts and the beats
  // in their pin registers give the beats accepted before this cycle, which
  // is the count that the next cycle's rule looks at (up to two cycles before
  // it), so both outcomes can be compared now.
  always_comb begin
    for (int frame = 0; frame < 3; frame++) begin
      if (load_first) begin
        need_hold[frame] = {load_strip[frame], load_row[frame]};
      end else begin
        need_hold[frame] = {need_strip[frame], need_row[frame]};
      end
      if (row_end) begin
        need_step[frame] = {load_strip[frame], load_row[frame]};
      end else begin
        need_step[frame] = {need_strip[frame], need_row[frame] + 6'd1};
      end
    end
  end

  always_comb begin
    for (int frame = 0; frame < 3; frame++) begin
      fill_hold[frame] = fill_store[frame] ? (fill_count[frame] >= {block_row, need_hold[frame]}) : (fill_count[frame] > {block_row, need_hold[frame]});
      fill_step[frame] = fill_store[frame] ? (fill_count[frame] >= {block_row, need_step[frame]}) : (fill_count[frame] > {block_row, need_step[frame]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fills_hold <= 1'b0;
      fills_step <= 1'b0;
      step_last <= 1'b0;
    end else begin
      fills_hold <= &fill_hold;
      fills_step <= &fill_step;
      step_last <= read_issue;
    end
  end

  // Oldest strip released by groups of three rows. A slot from the current
  // one on that reads window columns 0 to 7 of a frame needs the groups of
  // that strip that its nine rows touch, the current slot only those from
  // the group of the row that it reads next. Every other group may take a
  // group of the strip for the next block of its own class (even or odd), in
  // any order, because the window keeps the place of each group. The
  // new strip may enter up to its first group whose class has no such group
  // left, which is the count sent. The count and the mask are registered and
  // cleared by a token, so a window sees them one cycle late and only for
  // the block that set them. Which slots come after the current one, and the
  // groups of the current one, are kept with the stepping registers. The
  // groups of the later slots are worked out from the table in the cycle,
  // because the last pair is placed in the cycle of the first load.
  function automatic logic [15:0] span(input logic [5:0] first);
    logic [15:0] groups;
    for (int group = 0; group < 16; group++) begin
      groups[group] = (first <= 6'(3 * group + 2)) & (7'(first) + 7'd8 >= 7'(3 * group));
    end
    return groups;
  endfunction

  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      load_later[slot] = (3'(slot) > load_slot) & (4'(slot) < slot_total);
      for (int frame = 0; frame < 3; frame++) begin
        reads_oldest[slot][frame] = (slot_x[slot][frame][5:3] == 3'd0);
        slot_groups[slot][frame] = reads_oldest[slot][frame] ? span(slot_y[slot][frame]) : 16'h0000;
      end
    end
    for (int frame = 0; frame < 3; frame++) begin
      load_groups[frame] = slot_groups[load_slot][frame];
      needed_groups[frame] = cand_groups[frame] & (16'hffff << row_third[frame]);
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        needed_groups[frame] = needed_groups[frame] | (cand_later[slot] ? slot_groups[slot][frame] : 16'h0000);
      end
      free_count[frame] = 5'd16;
      for (int kind = 0; kind < 2; kind++) begin
        class_free[frame][kind] = 4'd8;
        for (int group = kind; group < 16; group += 2) begin
          class_free[frame][kind] = class_free[frame][kind] - 4'(needed_groups[frame][group]);
        end
        if ({class_free[frame][kind], 1'(kind)} < free_count[frame]) begin
          free_count[frame] = {class_free[frame][kind], 1'(kind)};
        end
      end
    end
  end

  // The token reaches one flop here, because it closes the hold-or-advance loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_open <= 1'b0;
      oldest_count <= '0;
      oldest_free <= '0;
    end else begin
      oldest_open <= in_rows & ~token_issue;
      oldest_count <= free_count;
      for (int frame = 0; frame < 3; frame++) begin
        oldest_free[frame] <= ~needed_groups[frame];
      end
    end
  end

  assign oldest_groups = oldest_open ? oldest_count : '0;

  // Reads go to the windows in the decision cycle
  assign read_row_third = row_third;
  assign read_word = word;
  assign read_bank = bank;
  assign read_byte = byte_offset;
  assign read_frac_x = frac_x;
  assign read_frac_y = frac_y;

  // Output credit and frame count run on across runs, because records whose
  // token has gone out are still delivered after enable falls. The credit
  // runs on the queue's clock, which stays on while a record waits after the
  // root gate has closed.
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 2'd2;
    end else begin
      credit <= credit - 2'(token_issue) + 2'(record_taken);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (token_issue & last_block) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // Block fields, held from the token to the next token
  occ_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (token_issue),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_background <= '0;
      block_slot0 <= '0;
      block_tested <= '0;
      block_frame_first <= 1'b0;
      block_match <= '0;
      block_margin <= '0;
      block_gain <= '0;
    end else begin
      block_background <= background_vector;
      block_slot0 <= slot_vector[0];
      block_tested <= slot_total;
      block_frame_first <= (block_row == '0) & (block_col == '0);
      block_match <= match_threshold;
      block_margin <= occlusion_margin;
      block_gain <= texture_gain;
    end
  end

  // Row bus register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_token <= 1'b0;
      s2_valid <= 1'b0;
      s2_token <= 1'b0;
      row_valid <= 1'b0;
      row_token <= 1'b0;
    end else begin
      s1_valid <= read_issue;
      s1_token <= token_issue;
      s2_valid <= s1_valid;
      s2_token <= s1_token;
      row_valid <= s2_valid;
      row_token <= s2_token;
    end
  end

  occ_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_index <= cand_row;
    s1_block_start <= cand_first & (cand_row == '0);
    s1_first <= cand_first;
    s1_vector <= cand_vector;
    s1_background <= cand_background;
  end

  occ_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_index <= s1_index;
    s2_block_start <= s1_block_start;
    s2_first <= s1_first;
    s2_vector <= s1_vector;
    s2_background <= s1_background;
  end

  occ_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
      row_block_start <= 1'b0;
      row_first_candidate <= 1'b0;
      row_vector <= '0;
      row_background <= 1'b0;
    end else begin
      row_index <= s2_index;
      row_block_start <= s2_block_start;
      row_first_candidate <= s2_first;
      row_vector <= s2_vector;
      row_background <= s2_background;
    end
  end

  assign busy = s1_valid | s1_token | s2_valid | s2_token | row_valid | row_token;

endmodule
