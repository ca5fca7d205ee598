// Sub-block errors and block texture. The first stage takes the absolute
// differences of each interpolated row, previous against current and current
// against next, and reduces three of the four in each sub-block half to a
// carry-save pair, which the second stage adds with the fourth into the four
// sub-block sums of the candidate. The current rows of the block's first
// candidate give the texture the same way, from horizontal and vertical
// neighbor differences. The sums of a candidate are complete, and
// candidate_done is high, five cycles after its row 8 was on the row bus.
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

  // An absolute difference |a - b| is kept as x + extra, where x is
  // t = a + ~b when a > b and ~t otherwise, and extra is 1 when a > b. The
  // extra bits are added in with the sums, so no difference needs a second
  // carry chain.
  typedef struct packed {
    logic [7:0] x;
    logic       extra;
  } difference_t;

  typedef struct packed {
    logic [15:0] sum;
    logic [15:0] carry;
  } pair_t;

  // Sum of a carry-save pair in 4-bit blocks, each block's result chosen by
  // the carry into it
  function automatic logic [11:0] add_blocks(input logic [11:0] a, input logic [11:0] b, input logic carry_in);
    logic [11:0] total;
    logic carry;
    logic [4:0] plain;
    logic [4:0] raised;
    carry = carry_in;
    for (int k = 0; k < 3; k++) begin
      plain = {1'b0, a[4*k+:4]} + {1'b0, b[4*k+:4]};
      raised = {1'b0, a[4*k+:4]} + {1'b0, b[4*k+:4]} + 5'd1;
      {carry, total[4*k+:4]} = carry ? raised : plain;
    end
    return total;
  endfunction

  // Three terms to a carry-save pair, with extra in the free bit 0 of the carry
  function automatic pair_t reduce_three(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c, input logic extra);
    pair_t pair;
    pair.sum = a ^ b ^ c;
    pair.carry = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), extra};
    return pair;
  endfunction

  // t is added in two nibbles, the upper one for either carry out of the
  // lower, so a difference takes one 4-bit carry chain and a choice.
  function automatic difference_t difference(input logic [7:0] a, input logic [7:0] b);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_raised;
    logic [7:0] total;
    difference_t result;
    low = {1'b0, a[3:0]} + {1'b0, ~b[3:0]};
    high = {1'b0, a[7:4]} + {1'b0, ~b[7:4]};
    high_raised = {1'b0, a[7:4]} + {1'b0, ~b[7:4]} + 5'd1;
    {result.extra, total[7:4]} = low[4] ? high_raised : high;
    total[3:0] = low[3:0];
    result.x = total ^ {8{~result.extra}};
    return result;
  endfunction

  logic [3:1] delay_row;
  logic [3:1][3:0] delay_index;
  logic [3:1] delay_first;

  logic pixel_valid;
  logic texture_row;
  logic first_pixel_row;
  difference_t [1:0][7:0] differences;
  difference_t [14:0] gradients;
  pair_t [1:0][1:0] halves;
  pair_t [4:0] first_level;
  pair_t [2:0] second_level;
  logic [63:0] current_above;

  logic pair_clk;
  logic pair_valid;
  logic [3:0] pair_index;
  logic pair_first;
  logic [1:0][1:0][7:0] pair_sum;
  logic [1:0][1:0][8:0] pair_carry;
  logic [1:0][1:0][7:0] pair_fourth;
  logic [1:0][1:0][2:0] pair_extra;
  logic texture_pair_clk;
  logic [6:0][11:0] pair_texture;
  logic [6:0] pair_texture_extra;

  logic [1:0][1:0][11:0] top_sums;
  logic [1:0][1:0][11:0] bottom_sums;
  logic [14:0] texture_sum;
  logic top_clear;
  logic bottom_clear;
  logic texture_clear;
  logic top_enable;
  logic bottom_enable;
  logic texture_enable;
  logic top_clk;
  logic bottom_clk;
  logic texture_clk;
  logic [1:0][1:0][11:0] top;
  logic [1:0][1:0][11:0] bottom;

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

  assign pixel_valid = delay_row[3] && delay_index[3] != 4'd0;
  assign texture_row = pixel_valid && delay_first[3];
  assign first_pixel_row = delay_index[3] == 4'd1;

  // Absolute differences, previous-current in [0] and current-next in [1]
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      differences[0][j] = difference(previous_pixels[8*j+:8], current_pixels[8*j+:8]);
      differences[1][j] = difference(current_pixels[8*j+:8], next_pixels[8*j+:8]);
    end
  end

  // Three differences of each sub-block half to a carry-save pair, with the
  // fourth and three extra bits left for the next stage
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int h = 0; h < 2; h++) begin
        halves[e][h] = reduce_three({8'd0, differences[e][4*h].x}, {8'd0, differences[e][4*h+1].x}, {8'd0, differences[e][4*h+2].x}, differences[e][4*h].extra);
      end
    end
  end

  // Texture gradients, horizontal ones in 6:0 and vertical ones in 14:7. The
  // first pixel row has no row above.
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      gradients[j] = difference(current_pixels[8*j+8+:8], current_pixels[8*j+:8]);
    end
    for (int j = 0; j < 8; j++) begin
      gradients[7+j] = first_pixel_row ? '0 : difference(current_pixels[8*j+:8], current_above[8*j+:8]);
    end
  end

  // Fifteen gradients to seven terms, with eight of their extra bits
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      first_level[g] = reduce_three({8'd0, gradients[3*g].x}, {8'd0, gradients[3*g+1].x}, {8'd0, gradients[3*g+2].x}, gradients[g].extra);
    end
    second_level[0] = reduce_three(first_level[0].sum, first_level[0].carry, first_level[1].sum, gradients[5].extra);
    second_level[1] = reduce_three(first_level[1].carry, first_level[2].sum, first_level[2].carry, gradients[6].extra);
    second_level[2] = reduce_three(first_level[3].sum, first_level[3].carry, first_level[4].sum, gradients[7].extra);
  end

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
    for (int e = 0; e < 2; e++) begin
      for (int h = 0; h < 2; h++) begin
        pair_sum[e][h] <= halves[e][h].sum[7:0];
        pair_carry[e][h] <= halves[e][h].carry[8:0];
        pair_fourth[e][h] <= differences[e][4*h+3].x;
        pair_extra[e][h] <= {differences[e][4*h+3].extra, differences[e][4*h+2].extra, differences[e][4*h+1].extra};
      end
    end
  end

  occ_clock_gate u_texture_pair_gate (
      .clk        (clk),
      .enable     (texture_row),
      .test_enable(scan_en),
      .gated_clk  (texture_pair_clk)
  );

  always_ff @(posedge texture_pair_clk) begin
    for (int g = 0; g < 3; g++) begin
      pair_texture[2*g] <= second_level[g].sum[11:0];
      pair_texture[2*g+1] <= second_level[g].carry[11:0];
    end
    pair_texture[6] <= first_level[4].carry[11:0];
    for (int g = 0; g < 7; g++) begin
      pair_texture_extra[g] <= gradients[8+g].extra;
    end
    current_above <= current_pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pixel_valid;
    end
  end

  // Group sums, the pair, the fourth difference and the extra bits added to
  // the running sum
  always_comb begin
    pair_t merged;
    for (int e = 0; e < 2; e++) begin
      for (int h = 0; h < 2; h++) begin
        merged = reduce_three({4'd0, top[e][h]}, {8'd0, pair_sum[e][h]}, {7'd0, pair_carry[e][h]}, pair_extra[e][h][0]);
        merged = reduce_three(merged.sum, merged.carry, {8'd0, pair_fourth[e][h]}, pair_extra[e][h][1]);
        top_sums[e][h] = add_blocks(merged.sum[11:0], merged.carry[11:0], pair_extra[e][h][2]);
        merged = reduce_three({4'd0, bottom[e][h]}, {8'd0, pair_sum[e][h]}, {7'd0, pair_carry[e][h]}, pair_extra[e][h][0]);
        merged = reduce_three(merged.sum, merged.carry, {8'd0, pair_fourth[e][h]}, pair_extra[e][h][1]);
        bottom_sums[e][h] = add_blocks(merged.sum[11:0], merged.carry[11:0], pair_extra[e][h][2]);
      end
    end
  end

  // Texture sum
  always_comb begin
    pair_t [1:0] third_level;
    pair_t [1:0] fourth_level;
    pair_t fifth_level;
    pair_t sixth_level;
    third_level[0] = reduce_three({1'b0, texture}, {4'd0, pair_texture[0]}, {4'd0, pair_texture[1]}, pair_texture_extra[0]);
    third_level[1] = reduce_three({4'd0, pair_texture[2]}, {4'd0, pair_texture[3]}, {4'd0, pair_texture[4]}, pair_texture_extra[1]);
    fourth_level[0] = reduce_three(third_level[0].sum, third_level[0].carry, third_level[1].sum, pair_texture_extra[2]);
    fourth_level[1] = reduce_three(third_level[1].carry, {4'd0, pair_texture[5]}, {4'd0, pair_texture[6]}, pair_texture_extra[3]);
    fifth_level = reduce_three(fourth_level[0].sum, fourth_level[0].carry, fourth_level[1].sum, pair_texture_extra[4]);
    sixth_level = reduce_three(fifth_level.sum, fifth_level.carry, fourth_level[1].carry, pair_texture_extra[5]);
    texture_sum = sixth_level.sum[14:0] + sixth_level.carry[14:0] + 15'(pair_texture_extra[6]);
  end

  // Sub-block sums, rows 1 to 4 into the top pair and 5 to 8 into the bottom
  // A sum is cleared while the first row of its group is in the first stage,
  // so the adders need no start term. Its last value has been read by then,
  // because the classifier takes the sums in the cycle after row 8 leaves
  // the second stage, and the next candidate's row 1 reaches the first stage
  // in that cycle at the earliest. Clearing and adding never meet, because
  // row 0 runs between candidates.
  assign top_clear = pixel_valid && first_pixel_row;
  assign bottom_clear = pixel_valid && delay_index[3] == 4'd5;
  assign texture_clear = texture_row && first_pixel_row;
  assign top_enable = (pair_valid && pair_index <= 4'd4) || top_clear;
  assign bottom_enable = (pair_valid && pair_index >= 4'd5) || bottom_clear;
  assign texture_enable = (pair_valid && pair_first) || texture_clear;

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
    top <= top_clear ? '0 : top_sums;
  end

  always_ff @(posedge bottom_clk) begin
    bottom <= bottom_clear ? '0 : bottom_sums;
  end

  always_ff @(posedge texture_clk) begin
    texture <= texture_clear ? '0 : texture_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_done <= 1'b0;
    end else begin
      candidate_done <= pair_valid && pair_index == 4'd8;
    end
  end

  assign error_previous_current = {bottom[0], top[0]};
  assign error_current_next = {bottom[1], top[1]};

  assign busy = |{delay_row, pair_valid, candidate_done};

endmodule
