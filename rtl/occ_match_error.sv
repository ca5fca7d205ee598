// Sub-block errors and block texture. Each interpolated row is turned into
// absolute differences, previous against current and current against next,
// summed in pairs, and added into the four sub-block sums of the candidate.
// The current rows of the block's first candidate also give the texture,
// from horizontal and vertical neighbor differences. The sums of a
// candidate are complete, and candidate_done is high, five cycles after its
// row 8 was on the row bus.
module occ_match_error (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        row_valid,
    input  logic [3:0]  row_index,
    input  logic        row_first_candidate,
    input  logic [63:0] previous_pixels,
    input  logic [63:0] current_pixels,
    input  logic [63:0] next_pixels,
    output logic        candidate_done,
    output logic [47:0] error_previous_current,
    output logic [47:0] error_current_next,
    output logic [14:0] texture,
    output logic        busy
);

  function automatic logic [7:0] difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  logic [3:1] delay_row;
  logic [3:1][3:0] delay_index;
  logic [3:1] delay_first;

  logic pixel_valid;
  logic texture_row;
  logic first_pixel_row;
  logic [3:0][8:0] pairs_previous_current;
  logic [3:0][8:0] pairs_current_next;
  logic [6:0][8:0] pairs_texture;
  logic [7:0] last_texture;
  logic [63:0] current_above;

  logic pair_clk;
  logic pair_valid;
  logic [3:0] pair_index;
  logic pair_first;
  logic [3:0][8:0] pair_previous_current;
  logic [3:0][8:0] pair_current_next;
  logic texture_pair_clk;
  logic [6:0][8:0] pair_texture;
  logic [7:0] pair_last_texture;

  logic [1:0][9:0] row_previous_current;
  logic [1:0][9:0] row_current_next;
  logic [11:0] row_texture;
  logic top_enable;
  logic bottom_enable;
  logic texture_enable;
  logic top_clk;
  logic bottom_clk;
  logic texture_clk;
  logic [1:0][11:0] top_previous_current;
  logic [1:0][11:0] top_current_next;
  logic [1:0][11:0] bottom_previous_current;
  logic [1:0][11:0] bottom_current_next;

  // Row control, matched to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_row <= '0;
    end else begin
      delay_row <= {delay_row[2:1], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_index <= {delay_index[2:1], row_index};
    delay_first <= {delay_first[2:1], row_first_candidate};
  end

  // Absolute differences
  assign pixel_valid = delay_row[3] && delay_index[3] != 4'd0;
  assign texture_row = pixel_valid && delay_first[3];
  assign first_pixel_row = delay_index[3] == 4'd1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pairs_previous_current[q] = difference(previous_pixels[16*q+:8], current_pixels[16*q+:8]) + difference(previous_pixels[16*q+8+:8], current_pixels[16*q+8+:8]);
      pairs_current_next[q] = difference(current_pixels[16*q+:8], next_pixels[16*q+:8]) + difference(current_pixels[16*q+8+:8], next_pixels[16*q+8+:8]);
    end
  end

  // Texture gradients, the horizontal one of column j paired with the
  // vertical one of the same column. Column 7 has only the vertical one, and
  // the first pixel row has no row above.
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      pairs_texture[j] = 9'(difference(current_pixels[8*j+8+:8], current_pixels[8*j+:8])) + (first_pixel_row ? 9'd0 : 9'(difference(current_pixels[8*j+:8], current_above[8*j+:8])));
    end
  end

  assign last_texture = first_pixel_row ? 8'd0 : difference(current_pixels[63:56], current_above[63:56]);

  // Pair registers
  occ_clock_gate u_pair_gate (
      .clk        (clk),
      .enable     (pixel_valid),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_index <= delay_index[3];
    pair_first <= delay_first[3];
    pair_previous_current <= pairs_previous_current;
    pair_current_next <= pairs_current_next;
  end

  occ_clock_gate u_texture_pair_gate (
      .clk        (clk),
      .enable     (texture_row),
      .test_enable(scan_en),
      .gated_clk  (texture_pair_clk)
  );

  always_ff @(posedge texture_pair_clk) begin
    pair_texture <= pairs_texture;
    pair_last_texture <= last_texture;
    current_above <= current_pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pixel_valid;
    end
  end

  // Row sums of each sub-block half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      row_previous_current[h] = pair_previous_current[2*h] + pair_previous_current[2*h+1];
      row_current_next[h] = pair_current_next[2*h] + pair_current_next[2*h+1];
    end
  end

  always_comb begin
    row_texture = 12'(pair_last_texture);
    for (int j = 0; j < 7; j++) begin
      row_texture = row_texture + 12'(pair_texture[j]);
    end
  end

  // Sub-block sums, rows 1 to 4 into the top pair and 5 to 8 into the bottom
  assign top_enable = pair_valid && pair_index <= 4'd4;
  assign bottom_enable = pair_valid && pair_index >= 4'd5;
  assign texture_enable = pair_valid && pair_first;

  occ_clock_gate u_top_gate (
      .clk        (clk),
      .enable     (top_enable),
      .test_enable(scan_en),
      .gated_clk  (top_clk)
  );

  occ_clock_gate u_bottom_gate (
      .clk        (clk),
      .enable     (bottom_enable),
      .test_enable(scan_en),
      .gated_clk  (bottom_clk)
  );

  occ_clock_gate u_texture_gate (
      .clk        (clk),
      .enable     (texture_enable),
      .test_enable(scan_en),
      .gated_clk  (texture_clk)
  );

  always_ff @(posedge top_clk) begin
    for (int h = 0; h < 2; h++) begin
      top_previous_current[h] <= (pair_index == 4'd1 ? 12'd0 : top_previous_current[h]) + 12'(row_previous_current[h]);
      top_current_next[h] <= (pair_index == 4'd1 ? 12'd0 : top_current_next[h]) + 12'(row_current_next[h]);
    end
  end

  always_ff @(posedge bottom_clk) begin
    for (int h = 0; h < 2; h++) begin
      bottom_previous_current[h] <= (pair_index == 4'd5 ? 12'd0 : bottom_previous_current[h]) + 12'(row_previous_current[h]);
      bottom_current_next[h] <= (pair_index == 4'd5 ? 12'd0 : bottom_current_next[h]) + 12'(row_current_next[h]);
    end
  end

  // The first row of the block's first candidate starts the texture afresh.
  always_ff @(posedge texture_clk) begin
    texture <= (pair_index == 4'd1 ? 15'd0 : texture) + 15'(row_texture);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_done <= 1'b0;
    end else begin
      candidate_done <= pair_valid && pair_index == 4'd8;
    end
  end

  assign error_previous_current = {bottom_previous_current, top_previous_current};
  assign error_current_next = {bottom_current_next, top_current_next};

  assign busy = |{delay_row, pair_valid, candidate_done};

endmodule
