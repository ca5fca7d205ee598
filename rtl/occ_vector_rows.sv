// Vector record stream, the 512-entry ring and the neighborhood fetch. Each
// record is caught in a register at the pins and written in the next cycle,
// in arrival order at its frame index modulo 512. The fetch reads the 3x3
// neighborhood of the target block one record a cycle, each read waiting
// until its record has arrived, and holds it until the sequencer takes it.
// Within a block row only the new right column is read.
module occ_vector_rows (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             active,
  input  logic             active_next,
  input  logic             frame_start_now,
  input  logic             frame_start_on_token,
  input  logic             frame_begin,
  input  logic [7:0]       columns,
  input  logic [7:0]       columns_last,
  input  logic [6:0]       rows_last,

  input  logic             vec_valid,
  input  logic [31:0]      vec_data,
  output logic             vec_ready,

  // Marker wait: this stream holds its marker, and all four streams do
  output logic             marker_held,
  input  logic             markers_ready,

  input  logic             token_issue,
  input  logic             take,
  output logic             neighborhood_complete,
  output logic [8:0][30:0] neighborhood
);

  // Pin registers
  logic        accept;
  logic        taken;
  logic        record_clk;
  logic [31:0] record;

  // Stream, one record behind the pins
  logic        store;
  logic        waiting;
  logic        waiting_now;
  logic        count_enable;
  logic        count_clk;
  logic [13:0] count;
  logic [13:0] count_plus;
  logic [13:0] count_now;
  logic [13:0] count_after;
  logic [6:0]  count_row;
  logic [7:0]  count_col;
  logic        count_last;
  logic        count_second_last;
  logic        full;
  logic        full_now;
  logic        last_now;
  logic        limit_step;
  logic        limit_row;
  logic        room_hold;
  logic        room_accept;
  logic        records_hold;
  logic        records_accept;
  logic        wait_mode;
  logic        marker_offered;
  logic        ready_hold;
  logic        ready_accept;

  // Fetch target and the records that its reads need
  logic            fetch_on;
  logic            target_enable;
  logic            target_clk;
  logic [6:0]      target_row;
  logic [7:0]      target_col;
  logic            last_col;
  logic            last_row;
  logic            next_last_col;
  logic [13:0]     base_cur;
  logic [13:0]     base_next;
  logic [13:0]     base_after;
  logic [2:0][13:0] column_record;
  logic [1:0]      column_step;
  logic            stepped_clk;
  logic [2:0][13:0] column_stepped;
  logic [14:0]     room_limit;
  logic [14:0]     row_limit;
  logic [13:0]     base_after_q;

  // Reads
  logic        read_pair;
  logic [2:0]  read_index;
  logic [2:0]  read_total;
  logic [1:0]  read_row;
  logic [13:0] read_record;
  logic [13:0] record_after_read;
  logic        read_issue;
  logic [2:0]  read_tag;
  logic        address_clk;
  logic        read_valid1;
  logic [2:0]  read_tag1;
  logic [8:0]  read_address;
  logic        read_valid2;
  logic [2:0]  read_tag2;
  logic [31:0] read_data;
  logic [30:0] read_record_data;

  // Neighborhood by column and row
  logic                  held_clk;
  logic [2:0][2:0][30:0] held;

  // Pin registers. The valid input goes no further than the transfer flag
  // and the ready register's select.
  assign accept = vec_valid & vec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (!active_next) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  occ_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (vec_ready),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= vec_data;
  end

  // A transfer is kept once the stream has taken its marker. count holds
  // the records kept before the pin register's, and count_now adds that one,
  // which gives the records accepted before this cycle.
  assign store = taken & (~waiting | record[30]);
  assign waiting_now = waiting & ~store;

  // Marker wait, as in the windows: a record without first is dropped only
  // once it was seen offered in the cycle before, and the marker waits for
  // the three fill streams' markers.
  assign marker_held = waiting_now & marker_offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_offered <= 1'b0;
    end else begin
      marker_offered <= vec_valid & ~vec_ready & vec_data[30];
    end
  end
  assign count_now = store ? count_plus : count;
  assign count_after = store ? count_plus + 14'd1 : count_plus;

  // Room in the ring, for both outcomes of this cycle's transfer and of a
  // take, which moves the limit on by one within a row and to the new row's
  // limit at a row change.
  assign limit_step = take & ~last_col & (target_row != '0);
  assign limit_row = take & last_col;

  always_comb begin
    if (limit_row) begin
      room_hold = ({1'b0, count_now} < row_limit);
      room_accept = ({1'b0, count_after} < row_limit);
    end else if (limit_step) begin
      room_hold = ({1'b0, count_now} <= room_limit);
      room_accept = ({1'b0, count_after} <= room_limit);
    end else begin
      room_hold = ({1'b0, count_now} < room_limit);
      room_accept = ({1'b0, count_after} < room_limit);
    end
  end

  // End of the frame. The count is also kept as block row and column, so
  // that the frame's last record and the one before it are found by
  // comparing with the geometry, and full_now and last_now tell whether the
  // records accepted before this cycle are all of the frame or one short.
  assign count_last = (count_row == rows_last) & (count_col == columns_last);
  assign count_second_last = (count_row == rows_last) & (count_col + 8'd1 == columns_last);
  assign full_now = full | (store & count_last);
  assign last_now = store ? count_second_last : count_last;
  assign records_hold = ~full_now;
  assign records_accept = ~(full_now | last_now);
  assign wait_mode = frame_start_now | (token_issue & frame_start_on_token) | waiting_now;
  assign ready_hold = wait_mode ? ((vec_valid & ~vec_data[30]) | markers_ready) : (records_hold & room_hold);
  assign ready_accept = wait_mode ? markers_ready : (records_accept & room_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      vec_ready <= 1'b0;
    end else if (!active_next) begin
      waiting <= 1'b0;
      vec_ready <= 1'b0;
    end else begin
      waiting <= (frame_start_now | (token_issue & frame_start_on_token)) | waiting_now;
      vec_ready <= accept ? ready_accept : ready_hold;
    end
  end

  // Record count, clocked only when it can change
  assign count_enable = ~active_next | frame_begin | store;

  occ_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      count_plus <= 14'd1;
      count_row <= '0;
      count_col <= '0;
      full <= 1'b0;
    end else if (!active_next || frame_begin) begin
      count <= '0;
      count_plus <= 14'd1;
      count_row <= '0;
      count_col <= '0;
      full <= 1'b0;
    end else if (store) begin
      count <= count_plus;
      count_plus <= count_plus + 14'd1;
      if (count_col == columns_last) begin
        count_row <= count_row + 7'd1;
        count_col <= '0;
      end else begin
        count_col <= count_col + 8'd1;
      end
      full <= full | count_last;
    end
  end

  // Ring write, in the cycle after the transfer, straight from the pin
  // register. The write select is not a register, so the port clock runs
  // in every cycle after a transfer (taken), which covers every store.
  occ_sram_512x32 u_ring (
    .clk                (clk),
    .test_enable        (scan_en),
    .write_clock_enable (taken),
    .write_enable       (store),
    .write_address      (count[8:0]),
    .write_data         (record),
    .read_clock_enable  (read_valid1),
    .read_enable        (read_valid1),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  // Fetch order: rows r - 1, r and r + 1 of column 0 and then of column 1
  // for the first block of a row, otherwise of column c + 1. The column
  // records hold the rows' records of that column (column 0 in the first
  // case), and a take within the row moves them on by the column step.
  assign read_total = read_pair ? 3'd6 : 3'd3;
  assign read_row = (read_index >= 3'd3) ? 2'(read_index - 3'd3) : read_index[1:0];
  assign read_issue = active & fetch_on & (read_index < read_total) & (count_now > read_record);
  assign read_tag = {~(read_pair & (read_index < 3'd3)), read_row};

  always_comb begin
    case (read_index)
      3'd0: record_after_read = column_record[1];
      3'd1: record_after_read = column_record[2];
      3'd2: record_after_read = column_record[0] + 14'd1;
      3'd3: record_after_read = column_record[1] + 14'd1;
      default: record_after_read = column_record[2] + 14'd1;
    endcase
    if (read_pair) begin
      column_step = next_last_col ? 2'd1 : 2'd2;
    end else begin
      column_step = next_last_col ? 2'd0 : 2'd1;
    end
  end

  // Column records after a take within the row, ready well before the take
  // because the target holds for a whole block
  occ_clock_gate u_stepped_gate (
    .clk         (clk),
    .enable      (read_index == '0),
    .test_enable (scan_en),
    .gated_clk   (stepped_clk)
  );

  always_ff @(posedge stepped_clk) begin
    for (int row = 0; row < 3; row++) begin
      column_stepped[row] <= column_record[row] + 14'(column_step);
    end
    base_after_q <= base_after;
  end

  assign base_after = (target_row + 7'd1 < rows_last) ? base_next + 14'(columns) : base_next;

  // Room limit: 512 past the oldest record still needed, which is record
  // (r - 1, c) for a target in row r. Every block of row 1 reads row 0 again,
  // so while the target is in row 0 the oldest is the frame's first record.
  // The row limit is the limit of the next row's first block.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      read_index <= '0;
      read_record <= '0;
    end else if (!active_next) begin
      fetch_on <= 1'b0;
      read_index <= '0;
    end else if (frame_begin) begin
      fetch_on <= 1'b1;
      read_index <= '0;
      read_record <= '0;
    end else if (take) begin
      read_index <= '0;
      if (!last_col) begin
        read_record <= column_stepped[0];
      end else if (!last_row) begin
        read_record <= base_cur;
      end else begin
        fetch_on <= 1'b0;
      end
    end else if (read_issue) begin
      read_index <= read_index + 3'd1;
      read_record <= record_after_read;
    end
  end

  // Fetch target, clocked only at a frame start or a take
  assign target_enable = active_next & (frame_begin | take);

  occ_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_enable),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_row <= '0;
      target_col <= '0;
      last_col <= 1'b0;
      last_row <= 1'b0;
      next_last_col <= 1'b0;
      base_cur <= '0;
      base_next <= '0;
      column_record <= '0;
      room_limit <= 15'd512;
      row_limit <= 15'd512;
      read_pair <= 1'b1;
    end else if (frame_begin) begin
      target_row <= '0;
      target_col <= '0;
      last_col <= 1'b0;
      last_row <= 1'b0;
      next_last_col <= (columns == 8'd2);
      base_cur <= '0;
      base_next <= 14'(columns);
      column_record[0] <= '0;
      column_record[1] <= '0;
      column_record[2] <= 14'(columns);
      room_limit <= 15'd512;
      row_limit <= 15'd512;
      read_pair <= 1'b1;
    end else if (!last_col) begin
      target_col <= target_col + 8'd1;
      read_pair <= 1'b0;
      if (target_row != '0) begin
        room_limit <= room_limit + 15'd1;
      end
      last_col <= next_last_col;
      next_last_col <= (target_col + 8'd2 == columns_last);
      column_record <= column_stepped;
    end else if (!last_row) begin
      target_row <= target_row + 7'd1;
      target_col <= '0;
      read_pair <= 1'b1;
      last_col <= 1'b0;
      last_row <= (target_row + 7'd1 == rows_last);
      next_last_col <= (columns_last == 8'd1);
      base_cur <= base_next;
      base_next <= base_after_q;
      column_record[0] <= base_cur;
      column_record[1] <= base_next;
      column_record[2] <= base_after_q;
      room_limit <= row_limit;
      row_limit <= {1'b0, base_next} + 15'd512;
    end
  end

  // Ring reads: address registered, captured by the macro one cycle later,
  // data registered into the neighborhood the cycle after that
  occ_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= read_record[8:0];
    read_tag1 <= read_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_tag2 <= '0;
    end else begin
      read_valid1 <= read_issue;
      read_valid2 <= read_valid1;
      read_tag2 <= read_tag1;
    end
  end

  assign neighborhood_complete = fetch_on & (read_index == read_total) & ~read_valid1 & ~read_valid2;

  // Neighborhood, first-of-frame bit dropped. A take moves the columns
  // left, and the reads then fill the right column.
  assign read_record_data = {read_data[31], read_data[29:0]};

  occ_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take | read_valid2),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (take) begin
      held[0] <= held[1];
      held[1] <= held[2];
    end else if (read_tag2[2]) begin
      held[2][read_tag2[1:0]] <= read_record_data;
    end else begin
      held[0][read_tag2[1:0]] <= read_record_data;
      held[1][read_tag2[1:0]] <= read_record_data;
    end
  end

  // Candidate order: center, left, right, up, down, then the corners
  assign neighborhood[0] = held[1][1];
  assign neighborhood[1] = held[0][1];
  assign neighborhood[2] = held[2][1];
  assign neighborhood[3] = held[1][0];
  assign neighborhood[4] = held[1][2];
  assign neighborhood[5] = held[0][0];
  assign neighborhood[6] = held[2][0];
  assign neighborhood[7] = held[0][2];
  assign neighborhood[8] = held[2][2];

endmodule
