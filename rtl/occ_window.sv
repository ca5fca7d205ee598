// Window memory of one frame. Each fill beat is caught in a register at the
// pins and counted by block row, strip and window row in the next cycle, and
// its two words are written into two of the three banks in the cycle after
// that. The word at column u and window row w lives in bank (u + w) mod 3 at
// address 16 p + (u mod 16), where p is the place of the group of three rows
// of w in that strip, so the three words of any read sit in different banks
// and a row reads in one cycle. Each group of a new strip takes the lowest
// place of its class (p mod 2 equals the group mod 2) that the strip before
// it in the same columns has released, and a table per pair of word columns
// keeps where every group went.
module occ_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        active_next,
  input  logic        frame_start_now,
  input  logic        frame_start_on_token,
  input  logic        frame_begin,
  input  logic [7:0]  strip_last,
  input  logic [6:0]  rows_last,

  // Fill stream
  input  logic        fill_valid,
  input  logic        fill_first,
  input  logic [63:0] fill_data,
  output logic        fill_ready,

  // Marker wait: this stream holds its marker, and all four streams do
  output logic        marker_held,
  input  logic        markers_ready,

  // Sequencer position, and where a token in this cycle moves it
  input  logic        token_issue,
  input  logic [6:0]  block_row,
  input  logic [7:0]  block_col,
  input  logic        frame_done,
  input  logic        token_next_row,
  input  logic        token_last,
  input  logic [4:0]  oldest_groups,
  input  logic [15:0] oldest_free,

  // Fill position {block row, strip, window row} of the beats counted so
  // far, the beat still being counted, and the whole frame accepted
  output logic [20:0] fill_count,
  output logic        fill_store,
  output logic        fill_complete,

  // Row read, in the decision cycle
  input  logic        read_issue,
  input  logic [3:0]  read_row_third,
  input  logic [3:0]  read_word,
  input  logic [1:0]  read_bank,
  input  logic [1:0]  read_byte,
  input  logic [1:0]  read_frac_x,
  input  logic [1:0]  read_frac_y,

  // Row bus
  output logic [95:0] bank_data,
  output logic [1:0]  word_bank,
  output logic [1:0]  byte_offset,
  output logic [1:0]  frac_x,
  output logic [1:0]  frac_y
);

  // Pin registers
  logic        accept;
  logic        taken;
  logic        beat_clk;
  logic        beat_first;
  logic [63:0] beat_data;

  // Fill position, one beat behind the pins
  logic        store;
  logic        waiting;
  logic        waiting_now;
  logic        wait_quiet;
  logic        wait_token;
  logic        marker_offered;
  logic        ready_wait_hold;
  logic        ready_wait_accept;
  logic [6:0]  fill_row;
  logic [7:0]  fill_strip;
  logic [5:0]  fill_line;
  logic [1:0]  strip_mod3;
  logic [1:0]  line_mod3;
  logic [3:0]  line_third;
  logic        last_line;
  logic        line_before_last;
  logic        at_last_strip;
  logic        at_last_row;
  logic        complete;
  logic        last_beat;
  logic        at_last_strip_step;
  logic        at_last_row_step;
  logic [6:0]  row_step;
  logic [7:0]  strip_step;
  logic [5:0]  line_step;
  logic [1:0]  strip_mod3_step;
  logic [1:0]  line_mod3_step;
  logic [3:0]  line_third_step;

  // Ready rule
  logic        row_below;
  logic        row_here;
  logic        row_before;
  logic        row_two_below;
  logic        row_after;
  logic        strip_open;
  logic        strip_edge;
  logic        strip_open_next;
  logic        strip_edge_next;
  logic        strip_first;
  logic        strip_first_next;
  logic [2:0]  group_free;
  logic        edge_hold;
  logic        edge_accept;
  logic        edge_cross_hold;
  logic        edge_cross_accept;
  logic        allow_hold;
  logic        allow_accept;
  logic        widen_same;
  logic        allow_cross_hold;
  logic        allow_cross_accept;
  logic        widen_cross;
  logic        open_same;
  logic        open_cross;
  logic        cross_hold;
  logic        cross_accept;
  logic        hold_quiet;
  logic        hold_token;
  logic        accept_quiet;
  logic        accept_token;
  logic        ready_hold;
  logic        ready_accept;

  // Group places, kept as p / 2. Entry i of the table is the pair of word
  // columns i on from the pair being filled.
  logic [7:0][15:0][2:0] places;
  logic [15:0][2:0]      fresh;
  logic [15:0]           fresh_select;
  logic [15:0]           fresh_clk;
  logic [2:0]            pair_base;
  logic                  strip_done;
  logic                  table_clk;
  logic                  strip_refill;
  logic                  group_start;
  logic                  group_clk;
  logic                  from_table;
  logic                  refill_held;
  logic [15:0]           group_open;
  logic [15:0]           group_taken;
  logic [15:0]           group_candidates;
  logic [7:0]            group_class;
  logic [2:0]            pick;
  logic [3:0]            pick_place;
  logic [3:0]            group_place;
  logic [3:0]            write_place;
  logic [7:0][2:0]       row_places;
  logic [2:0]            fresh_place;
  logic [2:0][2:0]       read_entry;
  logic [2:0][3:0]       read_place;
  logic [2:0][3:0]       read_column;

  // Write stage
  logic [2:0]       write_select;
  logic [2:0]       write_clk;
  logic [1:0]       write_bank;
  logic [1:0]       write_bank_second;
  logic [2:0]       write_enable;
  logic [2:0][7:0]  write_address;
  logic [2:0][31:0] write_data;

  // Read stages
  logic             address_clk;
  logic             read_enable;
  logic [2:0][7:0]  read_address;
  logic [2:0][31:0] read_data;
  logic             read_valid1;
  logic             read_valid2;
  logic [7:0]       read_side1;
  logic [7:0]       read_side2;
  logic [7:0]       read_side3;
  logic             data_clk;

  // Pin registers. The valid input goes no further than the transfer flag
  // and the ready register's select, because the pins sit on the north edge
  // and the counters may be a millimetre away.
  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (!active_next) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  occ_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= fill_first;
    beat_data <= fill_data;
  end

  // Marker wait. From each frame start the stream drops a transfer only
  // when it was offered without first in the cycle before, and the four
  // streams take their markers in one cycle once every one of them has held
  // its marker for a cycle, so that a reset never splits them across frames.
  assign store = taken & (~waiting | beat_first);
  assign waiting_now = waiting & ~store;
  assign marker_held = waiting_now & marker_offered;
  assign ready_wait_hold = (fill_valid & ~fill_first) | markers_ready;
  assign ready_wait_accept = markers_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_offered <= 1'b0;
    end else begin
      marker_offered <= fill_valid & ~fill_ready & fill_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (!active_next) begin
      waiting <= 1'b0;
    end else if (frame_start_now | (token_issue & frame_start_on_token)) begin
      waiting <= 1'b1;
    end else begin
      waiting <= waiting_now;
    end
  end
  assign last_beat = at_last_row & at_last_strip & last_line;

  // Position after the beat
  always_comb begin
    row_step = fill_row;
    strip_step = fill_strip;
    line_step = fill_line;
    strip_mod3_step = strip_mod3;
    line_mod3_step = line_mod3;
    line_third_step = line_third;
    at_last_strip_step = at_last_strip;
    at_last_row_step = at_last_row;
    if (last_line) begin
      line_step = '0;
      line_mod3_step = '0;
      line_third_step = '0;
      if (at_last_strip) begin
        strip_step = '0;
        strip_mod3_step = '0;
        row_step = fill_row + 7'd1;
        at_last_strip_step = 1'b0;
        at_last_row_step = (fill_row + 7'd1 == rows_last);
      end else begin
        strip_step = fill_strip + 8'd1;
        strip_mod3_step = (strip_mod3 == 2'd2) ? 2'd0 : strip_mod3 + 2'd1;
        at_last_strip_step = (fill_strip + 8'd1 == strip_last);
      end
    end else begin
      line_step = fill_line + 6'd1;
      if (line_mod3 == 2'd2) begin
        line_mod3_step = '0;
        line_third_step = line_third + 4'd1;
      end else begin
        line_mod3_step = line_mod3 + 2'd1;
      end
    end
  end

  // The counters restart in the frame's first cycle. No beat is in the pin
  // register then, because the frame start waits until every beat of the
  // frame was accepted two cycles earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_row <= '0;
      fill_strip <= '0;
      fill_line <= '0;
      strip_mod3 <= '0;
      line_mod3 <= '0;
      line_third <= '0;
      last_line <= 1'b0;
      line_before_last <= 1'b0;
      at_last_strip <= 1'b0;
      at_last_row <= 1'b0;
      complete <= 1'b0;
    end else if (!active_next) begin
      fill_row <= '0;
      fill_strip <= '0;
      fill_line <= '0;
      strip_mod3 <= '0;
      line_mod3 <= '0;
      line_third <= '0;
      last_line <= 1'b0;
      line_before_last <= 1'b0;
      at_last_strip <= 1'b0;
      at_last_row <= 1'b0;
      complete <= 1'b0;
    end else if (frame_begin) begin
      fill_row <= '0;
      fill_strip <= '0;
      fill_line <= '0;
      strip_mod3 <= '0;
      line_mod3 <= '0;
      line_third <= '0;
      last_line <= 1'b0;
      line_before_last <= 1'b0;
      at_last_strip <= 1'b0;
      at_last_row <= 1'b0;
      complete <= 1'b0;
    end else begin
      if (store) begin
        fill_row <= row_step;
        fill_strip <= strip_step;
        fill_line <= line_step;
        strip_mod3 <= strip_mod3_step;
        line_mod3 <= line_mod3_step;
        line_third <= line_third_step;
        last_line <= line_before_last;
        line_before_last <= (fill_line == 6'd45);
        at_last_strip <= at_last_strip_step;
        at_last_row <= at_last_row_step;
        complete <= complete | last_beat;
      end
    end
  end

  assign fill_count = {fill_row, fill_strip, fill_line};
  assign fill_store = store;
  assign fill_complete = complete | (store & last_beat);

  // Ready of the next cycle. Beats of earlier block rows always enter, and
  // in the sequencer's block row the strip of block c + 1 enters once block
  // c has sent its token, or earlier, three window rows at a time, into the
  // rows of its oldest strip here that its remaining candidates no longer
  // read. After the frame's last token every beat enters.
  // Beats of a later block row wait, because its first strips take the
  // window places that the row's last block still reads. A token only widens
  // the rule: by strip c + 8 within the row, and by the rest of the row and
  // the next row's first strips when it moves to the next row.
  assign row_below = (fill_row < block_row);
  assign row_here = (fill_row == block_row);
  assign row_before = (fill_row + 7'd1 == block_row);
  assign row_two_below = (fill_row + 7'd1 < block_row);
  assign row_after = (fill_row == block_row + 7'd1);
  assign strip_open = ({1'b0, fill_strip} < {1'b0, block_col} + 9'd8);
  assign strip_edge = ({1'b0, fill_strip} == {1'b0, block_col} + 9'd8);
  assign strip_open_next = ({1'b0, fill_strip} < {1'b0, block_col} + 9'd7);
  assign strip_edge_next = ({1'b0, fill_strip} == {1'b0, block_col} + 9'd7);
  assign strip_first = (fill_strip < 8'd8);
  assign strip_first_next = (fill_strip < 8'd7);

  // The strip of block c + 1 enters by groups of three window rows, as far
  // as the sequencer lets it. The next beat is the counted line plus the beat
  // in the pin register, plus this cycle's transfer for the accept outcome,
  // so its group is the counted one or the one after it, and in the next
  // strip it is group 0.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      group_free[k] = ({1'b0, line_third} + ((2'(line_mod3) + 2'(k) > 2'd2) ? 5'd1 : 5'd0)) < oldest_groups;
    end
  end
  assign edge_hold = store ? group_free[1] : group_free[0];
  assign edge_accept = store ? group_free[2] : group_free[1];
  assign edge_cross_hold = (oldest_groups != 5'd0);
  assign edge_cross_accept = (oldest_groups != 5'd0);

  // Next beat in the counted strip
  assign allow_hold = frame_done | row_below | (row_here & (strip_open | (strip_edge & edge_hold)));
  assign allow_accept = frame_done | row_below | (row_here & (strip_open | (strip_edge & edge_accept)));
  assign widen_same = token_last | (token_next_row ? (row_here | (row_after & strip_first)) : (row_here & strip_edge));
  assign open_same = ~complete;

  // Next beat in the strip after it, or in the next block row
  always_comb begin
    if (!at_last_strip) begin
      allow_cross_hold = frame_done | row_below | (row_here & (strip_open_next | (strip_edge_next & edge_cross_hold)));
      allow_cross_accept = frame_done | row_below | (row_here & (strip_open_next | (strip_edge_next & edge_cross_accept)));
      widen_cross = token_last | (token_next_row ? (row_here | (row_after & strip_first_next)) : (row_here & strip_edge_next));
    end else begin
      allow_cross_hold = frame_done | row_two_below | row_before;
      allow_cross_accept = allow_cross_hold;
      widen_cross = token_last | (token_next_row & (row_before | row_here));
    end
  end

  assign open_cross = ~(complete | (at_last_row & at_last_strip));

  // The next beat is the counted position plus the beat in the pin register
  // plus this cycle's transfer, so it lies at most two lines on and crosses
  // into the next strip from the last two lines only. All four outcomes of
  // the transfer and the token are worked out from registers, and the token
  // and then the valid input only select one.
  assign cross_hold = store & last_line;
  assign cross_accept = last_line | (store & line_before_last);
  assign wait_quiet = frame_start_now | waiting_now;
  assign wait_token = wait_quiet | frame_start_on_token;
  assign hold_quiet = wait_quiet ? ready_wait_hold : (cross_hold ? (open_cross & allow_cross_hold) : (open_same & allow_hold));
  assign hold_token = wait_token ? ready_wait_hold : (cross_hold ? (open_cross & (allow_cross_hold | widen_cross)) : (open_same & (allow_hold | widen_same)));
  assign accept_quiet = wait_quiet ? ready_wait_accept : (cross_accept ? (open_cross & allow_cross_accept) : (open_same & allow_accept));
  assign accept_token = wait_token ? ready_wait_accept : (cross_accept ? (open_cross & (allow_cross_accept | widen_cross)) : (open_same & (allow_accept | widen_same)));
  assign ready_hold = token_issue ? hold_token : hold_quiet;
  assign ready_accept = token_issue ? accept_token : accept_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else if (!active_next) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= accept ? ready_accept : ready_hold;
    end
  end

  // Place of each group of the counted strip. In a strip that starts as the
  // strip of the block after the sequencer's, the first beat of a group
  // picks the lowest group of its class in the strip before it that the
  // sequencer has released and that no earlier group of this strip took, and
  // takes its place. After the block's token every group counts as
  // released. No block reads the strip before any other strip, so the other
  // strips keep the plain order, and the table needs no reset.
  assign strip_refill = row_here & strip_edge;
  assign group_start = store & (line_mod3 == 2'd0);
  assign group_open = (fill_line == 6'd0) ? 16'hffff : ~group_taken;
  assign group_candidates = group_open & (strip_refill ? oldest_free : 16'hffff);
  assign from_table = (fill_line == 6'd0) ? strip_refill : refill_held;

  always_comb begin
    for (int rank = 0; rank < 8; rank++) begin
      group_class[rank] = group_candidates[{3'(rank), line_third[0]}];
    end
    pick = '0;
    for (int rank = 7; rank >= 0; rank--) begin
      if (group_class[rank]) begin
        pick = 3'(rank);
      end
    end
  end

  assign pick_place = from_table ? {places[0][{pick, line_third[0]}], line_third[0]} : line_third;
  assign write_place = group_start ? pick_place : group_place;

  occ_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_place <= pick_place;
    group_taken <= ((fill_line == 6'd0) ? 16'h0000 : group_taken) | (16'h0001 << {pick, line_third[0]});
    refill_held <= from_table;
  end

  // The new strip's places, until its last beat moves them into the table
  for (genvar group = 0; group < 16; group++) begin : g_fresh
    assign fresh_select[group] = group_start & (line_third == 4'(group));

    occ_clock_gate u_fresh_gate (
      .clk         (clk),
      .enable      (fresh_select[group]),
      .test_enable (scan_en),
      .gated_clk   (fresh_clk[group])
    );

    always_ff @(posedge fresh_clk[group]) begin
      fresh[group] <= pick_place[3:1];
    end
  end

  // At the last beat of a strip the table moves on by one pair, and the new
  // strip goes in last. The first beat of a block row's first strip sets the
  // base back to pair 0. No read of the new row needs a strip of the row
  // before, so which entry then serves which pair does not matter.
  assign strip_done = store & last_line;

  occ_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (strip_done),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    places <= {fresh, places[7:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_base <= '0;
    end else if (store & (fill_line == 6'd0) & (fill_strip == 8'd0)) begin
      pair_base <= '0;
    end else if (strip_done) begin
      pair_base <= pair_base + 3'd1;
    end
  end

  // Word 2s goes to bank (2s + w) mod 3 and word 2s + 1 to the bank after it
  always_comb begin
    case ({strip_mod3, line_mod3})
      4'b00_00: write_bank = 2'd0;
      4'b00_01: write_bank = 2'd1;
      4'b00_10: write_bank = 2'd2;
      4'b01_00: write_bank = 2'd2;
      4'b01_01: write_bank = 2'd0;
      4'b01_10: write_bank = 2'd1;
      4'b10_00: write_bank = 2'd1;
      4'b10_01: write_bank = 2'd2;
      default: write_bank = 2'd0;
    endcase
    write_bank_second = (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
  end

  // Write stage, registered in the cycle after the transfer so that the
  // banks write two cycles after it. A beat writes two of the three banks,
  // and each bank's registers load only when that bank is written.
  for (genvar b = 0; b < 3; b++) begin : g_write
    assign write_select[b] = store & ((write_bank == 2'(b)) | (write_bank_second == 2'(b)));

    occ_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_select[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[b])
    );

    always_ff @(posedge write_clk[b]) begin
      write_address[b] <= {write_place, fill_strip[2:0], (write_bank_second == 2'(b))};
      write_data[b] <= (write_bank_second == 2'(b)) ? beat_data[63:32] : beat_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_select;
    end
  end

  // Read address per bank. Bank b holds word (b - read_bank) mod 3 of the
  // read, and the word column wraps at 16.
  occ_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // Places of the read's group in every pair. The pair being filled holds
  // the strip before the counted one, which the sequencer's block may still
  // read, until the first beat of the counted strip is in, and then the
  // counted strip, but for the strip of the block after the sequencer's.
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      row_places[entry] = places[entry][read_row_third];
    end
    fresh_place = fresh[read_row_third];
    for (int b = 0; b < 3; b++) begin
      read_column[b] = read_word + 4'((3'(b) + 3'd3 - 3'(read_bank)) % 3'd3);
      read_entry[b] = read_column[b][3:1] - pair_base;
      if ((read_entry[b] == 3'd0) & (fill_line != 6'd0) & ~strip_refill) begin
        read_place[b] = {fresh_place, read_row_third[0]};
      end else begin
        read_place[b] = {row_places[read_entry[b]], read_row_third[0]};
      end
    end
  end

  always_ff @(posedge address_clk) begin
    for (int b = 0; b < 3; b++) begin
      read_address[b] <= {read_place[b], read_column[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_issue;
    end
  end

  occ_sram_256x32 u_bank0 (
    .clk                (clk),
    .test_enable        (scan_en),
    .write_clock_enable (write_enable[0]),
    .write_enable       (write_enable[0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .read_clock_enable  (read_enable),
    .read_enable        (read_enable),
    .read_address       (read_address[0]),
    .read_data          (read_data[0])
  );

  occ_sram_256x32 u_bank1 (
    .clk                (clk),
    .test_enable        (scan_en),
    .write_clock_enable (write_enable[1]),
    .write_enable       (write_enable[1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .read_clock_enable  (read_enable),
    .read_enable        (read_enable),
    .read_address       (read_address[1]),
    .read_data          (read_data[1])
  );

  occ_sram_256x32 u_bank2 (
    .clk                (clk),
    .test_enable        (scan_en),
    .write_clock_enable (write_enable[2]),
    .write_enable       (write_enable[2]),
    .write_address      (write_address[2]),
    .write_data         (write_data[2]),
    .read_clock_enable  (read_enable),
    .read_enable        (read_enable),
    .read_address       (read_address[2]),
    .read_data          (read_data[2])
  );

  // Row fields beside the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_side1 <= '0;
      read_side2 <= '0;
      read_side3 <= '0;
    end else begin
      read_valid1 <= read_issue;
      read_valid2 <= read_valid1;
      read_side1 <= {read_bank, read_byte, read_frac_x, read_frac_y};
      read_side2 <= read_side1;
      read_side3 <= read_side2;
    end
  end

  // Bank data register, loaded only after a read because the macro output
  // is not held between reads
  occ_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid2),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_data <= {read_data[2], read_data[1], read_data[0]};
  end

  assign {word_bank, byte_offset, frac_x, frac_y} = read_side3;

endmodule
