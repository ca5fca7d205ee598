// Best candidate, background errors and decision for each sub-block. As a
// candidate's sums arrive, its cost is compared with the best so far, and for
// the background slot the difference of its two errors is kept. The block's
// token then runs down a delay line that scales the thresholds by the
// texture, decides the labels and writes the record into the queue. The
// context that the record needs is captured with the token, because the next
// block's rows may already be arriving.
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
  logic [3:0][12:0] balance;
  logic background_tested;

  logic [17:0] texture_product;
  logic offset_clk;
  logic [11:0] texture_offset;

  logic [13:0] match_limit;
  logic signed [13:0] margin_limit;
  logic background_usable;
  logic signed [13:0] signed_balance;
  logic [3:0][1:0] decision;
  logic decision_clk;
  logic [3:0][1:0] decided;

  logic nothing_tested;
  logic [3:0][19:0] vector;

  logic unused_bits;
  assign unused_bits = ^{texture[4:0], texture_product[5:0]};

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
  // Only SADcn - SADpc is kept. An untested background stands for 4095 in
  // both errors, which passes neither one-sided test, so a flag replaces it.
  assign background_enable = candidate_done && candidate_background;

  occ_clock_gate u_background_gate (
      .clk        (clk),
      .enable     (background_enable),
      .test_enable(scan_en),
      .gated_clk  (background_clk)
  );

  always_ff @(posedge background_clk) begin
    for (int s = 0; s < 4; s++) begin
      balance[s] <= 13'(error_current_next[12*s+:12]) - 13'(error_previous_current[12*s+:12]);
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
  assign texture_product = texture[14:5] * context_gain;

  occ_clock_gate u_offset_gate (
      .clk        (clk),
      .enable     (token_delay[5]),
      .test_enable(scan_en),
      .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    texture_offset <= texture_product[17:6];
  end

  // Decision
  // Both limits are used unsaturated. A best cost never exceeds 8190 and an
  // error never exceeds 4095, so the saturated and plain sums compare alike.
  assign match_limit = 14'(context_match) + 14'(texture_offset);
  assign margin_limit = $signed(14'(context_margin) + 14'(texture_offset[11:1]));

  // A block that tested nothing may find the flag left by an abandoned block,
  // so the tested count gates it too.
  assign background_usable = background_tested && context_tested != 4'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      signed_balance = 14'($signed(balance[s]));
      if (14'(best_cost[s]) <= match_limit) begin
        decision[s] = NORMAL;
      end else if (background_usable && signed_balance > margin_limit) begin
        decision[s] = COVERING;
      end else if (background_usable && -signed_balance > margin_limit) begin
        decision[s] = UNCOVERING;
      end else begin
        decision[s] = NORMAL;
      end
    end
  end

  occ_clock_gate u_decision_gate (
      .clk        (clk),
      .enable     (token_delay[6]),
      .test_enable(scan_en),
      .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decided <= decision;
  end

  // Record
  // A block that tested nothing keeps the slot 0 vector as its best.
  assign nothing_tested = context_tested == 4'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (decided[s] != NORMAL) begin
        vector[s] = context_background;
      end else if (nothing_tested) begin
        vector[s] = context_slot0;
      end else begin
        vector[s] = best_vector[s];
      end
    end
  end

  assign record_write = token_delay[7];
  assign record = {7'd0, context_tested, context_frame_first, context_background, decided, decided, vector};

  assign busy = match_busy || token_delay != '0;

endmodule
