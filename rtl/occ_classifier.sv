// Best candidate, background errors and decision for each sub-block. As a
// candidate's sums arrive, its cost is compared with the best so far, and for
// the background slot the size and sign of the difference of its two errors
// are kept. The block's token then runs down a delay line, along which the
// texture times the gain is formed as a carry-save pair, each threshold test
// is cut into partial sums for either carry in, and the partial results are
// chained as the record is written into the queue. The context that the
// record needs is captured with the token, because the next block's rows may
// already be arriving.
module occ_classifier (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         row_valid,
    input  logic [3:0]   row_index,
    input  logic         row_token,
    input  logic         row_first_candidate,
    input  logic [19:0]  row_vector,
    input  logic         row_background,
    input  logic [19:0]  block_background,
    input  logic [19:0]  block_slot0,
    input  logic [3:0]   block_tested,
    input  logic         block_frame_first,
    input  logic [12:0]  block_match,
    input  logic [11:0]  block_margin,
    input  logic [7:0]   block_gain,
    input  logic         candidate_done,
    input  logic [47:0]  error_previous_current,
    input  logic [47:0]  error_current_next,
    input  logic [14:0]  texture,
    input  logic         match_busy,
    output logic         record_write,
    output logic [127:0] record,
    output logic         busy
);

  // Decision codes, used for both the label and the fetch mode
  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] COVERING = 2'd1;
  localparam logic [1:0] UNCOVERING = 2'd2;

  typedef struct packed {
    logic [17:0] sum;
    logic [17:0] carry;
  } pair_t;

  // A threshold test is the sign of a 15-bit sum of four terms and a late
  // carry in. The terms are reduced to a carry-save pair, whose bits 4:0,
  // 9:5 and 14:10 are added apart for either carry into them, and the three
  // parts are chained in the next cycle.
  typedef struct packed {
    logic [1:0] low_carry;
    logic [1:0] middle_carry;
    logic [1:0] negative;
  } test_parts_t;

  // Three terms to a carry-save pair, with extra in the free bit 0 of the carry
  function automatic pair_t reduce_three(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c, input logic extra);
    pair_t pair;
    pair.sum = a ^ b ^ c;
    pair.carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), extra};
    return pair;
  endfunction

  function automatic test_parts_t test_parts(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c, input logic [14:0] d, input logic [1:0] extra);
    pair_t first;
    pair_t second;
    logic [5:0] low [2];
    logic [5:0] middle [2];
    logic [4:0] high [2];
    test_parts_t parts;
    first = reduce_three(18'(a), 18'(b), 18'(c), extra[0]);
    second = reduce_three(first.sum, first.carry, 18'(d), extra[1]);
    for (int k = 0; k < 2; k++) begin
      low[k] = {1'b0, second.sum[4:0]} + {1'b0, second.carry[4:0]} + 6'(k);
      middle[k] = {1'b0, second.sum[9:5]} + {1'b0, second.carry[9:5]} + 6'(k);
      high[k] = second.sum[14:10] + second.carry[14:10] + 5'(k);
      parts.low_carry[k] = low[k][5];
      parts.middle_carry[k] = middle[k][5];
      parts.negative[k] = high[k][4];
    end
    return parts;
  endfunction

  function automatic logic met(input test_parts_t parts, input logic carry_in);
    logic low_carry;
    logic middle_carry;
    low_carry = parts.low_carry[carry_in];
    middle_carry = parts.middle_carry[low_carry];
    return !parts.negative[middle_carry];
  endfunction

  logic [7:1] token_delay;

  logic context_clk;
  logic [19:0] context_background;
  logic [19:0] context_slot0;
  logic [3:0] context_tested;
  logic context_frame_first;
  logic [12:0] context_match;
  logic [11:0] context_margin;
  logic [7:0] context_gain;

  logic candidate_row;
  logic candidate_clk;
  logic [19:0] candidate_vector;
  logic candidate_background;
  logic candidate_first;

  logic [3:0][12:0] cost;
  logic [3:0] better;
  logic [3:0] best_enable;
  logic [3:0] best_clk;
  logic [3:0][12:0] best_cost;
  logic [3:0][19:0] best_vector;
  logic background_enable;
  logic background_clk;
  logic [3:0][11:0] balance_size;
  logic [3:0] balance_covering;
  logic background_tested;

  logic [9:0] texture_scaled;
  pair_t product;
  logic product_clk;
  logic [17:0] product_sum;
  logic [17:0] product_carry;

  test_parts_t [3:0] match_test;
  test_parts_t [3:0] margin_test;
  logic test_clk;
  logic carry_into_match;
  logic carry_into_margin;
  test_parts_t [3:0] match_parts;
  test_parts_t [3:0] margin_parts;

  logic background_usable;
  logic [3:0][1:0] decision;
  logic nothing_tested;
  logic [3:0][19:0] vector;

  logic unused_bits;
  assign unused_bits = ^texture[4:0];

  // Token delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[6:1], row_token};
    end
  end

  // Block context
  occ_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (row_token),
      .test_enable(scan_en),
      .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_background <= block_background;
    context_slot0 <= block_slot0;
    context_tested <= block_tested;
    context_frame_first <= block_frame_first;
    context_match <= block_match;
    context_margin <= block_margin;
    context_gain <= block_gain;
  end

  // Candidate, taken with its last row and held until its sums arrive
  assign candidate_row = row_valid && row_index == 4'd8;

  occ_clock_gate u_candidate_gate (
      .clk        (clk),
      .enable     (candidate_row),
      .test_enable(scan_en),
      .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_vector <= row_vector;
    candidate_background <= row_background;
    candidate_first <= row_first_candidate;
  end

  // Best candidate of each sub-block
  // The first candidate of a block always beats the starting cost of 8190,
  // because a cost is at most 8160, so it is taken without a compare.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cost[s] = 13'(error_previous_current[12*s+:12]) + 13'(error_current_next[12*s+:12]);
      better[s] = candidate_first || cost[s] < best_cost[s];
    end
  end

  assign best_enable = {4{candidate_done}} & better;

  for (genvar s = 0; s < 4; s++) begin : g_best
    logic [12:0] kept_cost;
    logic [19:0] kept_vector;

    occ_clock_gate u_best_gate (
        .clk        (clk),
        .enable     (best_enable[s]),
        .test_enable(scan_en),
        .gated_clk  (best_clk[s])
    );

    always_ff @(posedge best_clk[s]) begin
      kept_cost <= cost[s];
      kept_vector <= candidate_vector;
    end

    assign best_cost[s] = kept_cost;
    assign best_vector[s] = kept_vector;
  end

  // Background errors
  // |SADcn - SADpc| is kept as t = SADcn + ~SADpc, complemented unless
  // SADcn > SADpc, and the margin test adds the 1 that the larger case lacks.
  // An untested background stands for 4095 in both errors, which passes
  // neither one-sided test, so a flag replaces it.
  assign background_enable = candidate_done && candidate_background;

  occ_clock_gate u_background_gate (
      .clk        (clk),
      .enable     (background_enable),
      .test_enable(scan_en),
      .gated_clk  (background_clk)
  );

  always_ff @(posedge background_clk) begin
    logic [12:0] total;
    for (int s = 0; s < 4; s++) begin
      total = {1'b0, error_current_next[12*s+:12]} + {1'b0, ~error_previous_current[12*s+:12]};
      balance_covering[s] <= total[12];
      balance_size[s] <= total[11:0] ^ {12{~total[12]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background_tested <= 1'b0;
    end else if (candidate_done) begin
      background_tested <= candidate_background || (background_tested && !candidate_first);
    end
  end

  // Texture scaling, with the token five cycles down
  // The product of T >> 5 and the gain is left as a carry-save pair.
  assign texture_scaled = texture[14:5];

  always_comb begin
    logic [7:0][17:0] rows;
    pair_t first;
    pair_t second;
    pair_t third;
    pair_t fourth;
    pair_t fifth;
    for (int i = 0; i < 8; i++) begin
      rows[i] = context_gain[i] ? 18'(texture_scaled) << i : 18'd0;
    end
    first = reduce_three(rows[0], rows[1], rows[2], 1'b0);
    second = reduce_three(rows[3], rows[4], rows[5], 1'b0);
    third = reduce_three(first.sum, first.carry, second.sum, 1'b0);
    fourth = reduce_three(second.carry, rows[6], rows[7], 1'b0);
    fifth = reduce_three(third.sum, third.carry, fourth.sum, 1'b0);
    product = reduce_three(fifth.sum, fifth.carry, fourth.carry, 1'b0);
  end

  occ_clock_gate u_product_gate (
      .clk        (clk),
      .enable     (token_delay[5]),
      .test_enable(scan_en),
      .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product.sum;
    product_carry <= product.carry;
  end

  // Threshold tests, with the token six cycles down
  // With X the product, best <= MATCH + (X >> 6) is
  // MATCH + (S >> 6) + (C >> 6) + c6 - best >= 0, and
  // |b - a| > MARGIN + (X >> 7) is
  // |b - a| - MARGIN - (S >> 7) - (C >> 7) - c7 - 1 >= 0, where S and C are
  // the pair and c6, c7 the carries out of their low six and seven bits.
  // Both limits are used unsaturated: a best cost never exceeds 8190 and an
  // error never exceeds 4095, so the saturated and plain limits compare
  // alike.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      match_test[s] = test_parts(15'(context_match), 15'(product_sum[17:6]), 15'(product_carry[17:6]), ~15'(best_cost[s]), 2'b10);
      margin_test[s] = test_parts(15'(balance_size[s]), ~15'(context_margin), ~15'(product_sum[17:7]), ~15'(product_carry[17:7]), {1'b1, balance_covering[s]});
    end
  end

  occ_clock_gate u_test_gate (
      .clk        (clk),
      .enable     (token_delay[6]),
      .test_enable(scan_en),
      .gated_clk  (test_clk)
  );

  always_ff @(posedge test_clk) begin
    carry_into_match <= ({1'b0, product_sum[5:0]} + {1'b0, product_carry[5:0]}) > 7'd63;
    carry_into_margin <= ({1'b0, product_sum[6:0]} + {1'b0, product_carry[6:0]}) > 8'd127;
    match_parts <= match_test;
    margin_parts <= margin_test;
  end

  // Decision
  // A block that tested nothing may find the flag left by an abandoned block,
  // so the tested count gates it too.
  assign background_usable = background_tested && context_tested != 4'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (met(match_parts[s], carry_into_match)) begin
        decision[s] = NORMAL;
      end else if (background_usable && met(margin_parts[s], !carry_into_margin)) begin
        decision[s] = balance_covering[s] ? COVERING : UNCOVERING;
      end else begin
        decision[s] = NORMAL;
      end
    end
  end

  // Record
  // A block that tested nothing keeps the slot 0 vector as its best.
  assign nothing_tested = context_tested == 4'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (decision[s] != NORMAL) begin
        vector[s] = context_background;
      end else if (nothing_tested) begin
        vector[s] = context_slot0;
      end else begin
        vector[s] = best_vector[s];
      end
    end
  end

  assign record_write = token_delay[7];
  assign record = {7'd0, context_tested, context_frame_first, context_background, decision, decision, vector};

  assign busy = match_busy || token_delay != '0;

endmodule
