// Candidate table of one block, built in the seven cycles after the sequencer
// takes the neighborhood. Duplicate vectors are removed in candidate order
// (center first), each kept slot gets its count of strong records and their
// error sum, the background slot is chosen, and every slot is projected into
// the three frames at the frame's phase by two pipelined units, a pair of
// slots a cycle. The table holds until the next take, which comes only after
// the block's token.
module occ_candidates #(
  parameter int CANDIDATES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            take,
  input  logic [8:0][30:0]                neighborhood,
  input  logic [3:0]                      phase,

  output logic [CANDIDATES-1:0][19:0]     slot_vector,
  output logic [CANDIDATES-1:0][2:0][5:0] slot_x,
  output logic [CANDIDATES-1:0][2:0][5:0] slot_y,
  output logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x,
  output logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y,
  output logic [3:0]                      slot_total,
  output logic [2:0]                      background_slot,
  output logic [19:0]                     background_vector
);

  localparam int PAIRS = (CANDIDATES + 1) / 2;

  // Carry-save step: three addends to a sum and a carry word
  function automatic logic [27:0] carry_save(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Sum of two words with the carry chain cut at bit 7. The upper half is
  // formed for both carries into it, because a 14-bit ripple chain of the
  // smallest cells does not fit the cycle at the slow corner after placement.
  function automatic logic [13:0] add_split(input logic [13:0] a, input logic [13:0] b);
    logic [7:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low = {1'b0, a[6:0]} + {1'b0, b[6:0]};
    high = a[13:7] + b[13:7];
    high_carry = a[13:7] + b[13:7] + 7'd1;
    return {low[7] ? high_carry : high, low[6:0]};
  endfunction

  // Phase step of one vector component, (p v + 8) >> 4. The product fits in
  // 14 bits, since |v| <= 512 and p <= 15.
  function automatic logic [10:0] scale(input logic [9:0] component, input logic [3:0] phase_value);
    logic [3:0][13:0] term;
    logic [27:0]      first;
    logic [27:0]      second;
    logic [27:0]      third;
    logic [13:0]      total;
    for (int k = 0; k < 4; k++) begin
      term[k] = phase_value[k] ? (14'($signed(component)) << k) : 14'd0;
    end
    first = carry_save(term[0], term[1], term[2]);
    second = carry_save(first[13:0], first[27:14], term[3]);
    third = carry_save(second[13:0], second[27:14], 14'd8);
    total = add_split(third[13:0], third[27:14]);
    return 11'($signed(total) >>> 4);
  endfunction

  // Offsets of one component into the previous, current and next frames,
  // in quarter pixels from the window origin: 4 center + offset, per frame
  function automatic logic [35:0] offsets(
    input logic [9:0]  component,
    input logic [10:0] scaled,
    input logic [5:0]  center
  );
    logic signed [11:0] value;
    logic signed [11:0] step_value;
    logic signed [11:0] origin;
    logic [35:0]        result;
    value = {{2{component[9]}}, component};
    step_value = {scaled[10], scaled};
    origin = $signed({4'b0, center, 2'b0});
    result[0 +: 12] = origin - value - step_value;
    result[12 +: 12] = origin - step_value;
    result[24 +: 12] = origin + value - step_value;
    return result;
  endfunction

  // Window position clamped to 0..limit, and the fraction: {position, fraction}
  function automatic logic [7:0] place(input logic [11:0] offset, input logic [5:0] limit);
    logic signed [9:0] position;
    logic [7:0]        result;
    position = $signed(offset[11:2]);
    if (position < 10'sd0) begin
      result[7:2] = '0;
    end else if (position > $signed({4'b0, limit})) begin
      result[7:2] = limit;
    end else begin
      result[7:2] = position[5:0];
    end
    result[1:0] = offset[1:0];
    return result;
  endfunction

  // step[n] is high in setup cycle n
  logic [PAIRS + 3:1] step;

  // Taken records, and the frame's phase for each product
  logic                 record_clk;
  logic [8:0][30:0]     record;
  logic [1:0][1:0][3:0] block_phase;

  // Duplicate removal and the strong records of each vector
  logic [8:0][8:0]  same;
  logic [8:0]       distinct;
  logic [8:0][8:0]  member;
  logic [8:0]       distinct_q;
  logic [8:0][8:0]  member_q;

  // Per-record statistics, used for the records that open a slot
  logic                 stats_clk;
  logic [8:0][3:0]      slot_index;
  logic [8:0][3:0]      record_count;
  logic [8:0][13:0]     record_sum;
  logic [8:0][13:0]     record_carry;
  logic [8:0][8:0][13:0] term;
  logic [11:0][13:0]    tree;
  logic [3:0]           distinct_total;
  logic [8:0][3:0]      slot_index_q;
  logic [8:0][3:0]      record_count_q;
  logic [8:0][13:0]     record_sum_q;
  logic [8:0][13:0]     record_carry_q;
  logic [3:0]           distinct_total_q;

  // Slots. A slot's key orders the background choice: valid, then more
  // strong records, then a smaller error sum.
  logic                        slot_clk;
  logic [CANDIDATES-1:0][19:0] slot_vector_next;
  logic [CANDIDATES-1:0][18:0] slot_key_next;
  logic [8:0][13:0]            record_error;
  logic                        error_clk;
  logic [8:0][13:0]            record_error_q;
  logic                        key_clk;
  logic [CANDIDATES-1:0][18:0] slot_key;

  // Background
  logic             round1_clk;
  logic             round2_clk;
  logic             background_clk;
  logic [7:0][18:0] key;
  logic [7:0][19:0] key_vector;
  logic [3:0][2:0]  round1;
  logic [3:0][2:0]  round1_q;
  logic [1:0][2:0]  round2;
  logic [1:0][2:0]  round2_q;
  logic [3:0][18:0] round1_key;
  logic [3:0][18:0] round1_key_q;
  logic [1:0][18:0] round2_key;
  logic [1:0][18:0] round2_key_q;
  logic [2:0]       winner;

  // Projection units: inputs, phase products, offsets, positions
  logic                 input_enable;
  logic                 input_clk;
  logic [1:0][19:0]     input_vector;
  logic [1:0][19:0]     input_next;
  logic                 scale_enable;
  logic                 scale_clk;
  logic [1:0][19:0]     scaled_vector;
  logic [1:0][10:0]     scaled_x;
  logic [1:0][10:0]     scaled_y;
  logic                 offset_enable;
  logic                 offset_clk;
  logic [1:0][35:0]     offset_x;
  logic [1:0][35:0]     offset_y;
  logic [PAIRS-1:0]     place_step;
  logic                 projection_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[PAIRS + 2:1], take};
    end
  end

  // Setup cycle 0: the take
  occ_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // The phase holds for the whole frame. Each of the four products gets a
  // copy taken with the records, so that a phase bit drives only the
  // fourteen gates of one product. A single copy needed a buffer tree in
  // layout that cost about 2 ns on the scale stage.
  always_ff @(posedge record_clk) begin
    record <= neighborhood;
    block_phase <= {4{phase}};
  end

  // Equal vectors, first occurrences and strong members of the
  // neighborhood, registered with the take
  always_comb begin
    same = '0;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        if (i != j) begin
          same[i][j] = (neighborhood[i][19:0] == neighborhood[j][19:0]);
        end
        member[i][j] = (i == j || same[i][j]) && !neighborhood[j][30];
      end
    end
    for (int i = 0; i < 9; i++) begin
      distinct[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        if (same[i][j]) begin
          distinct[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge record_clk) begin
    distinct_q <= distinct;
    member_q <= member;
  end

  // Setup cycle 1: slot numbers, strong counts and error sums, the sums
  // through a carry-save tree that is resolved in the next cycle
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      slot_index[i] = '0;
      record_count[i] = '0;
      for (int j = 0; j < i; j++) begin
        slot_index[i] = slot_index[i] + 4'(distinct_q[j]);
      end
      for (int j = 0; j < 9; j++) begin
        record_count[i] = record_count[i] + 4'(member_q[i][j]);
        term[i][j] = member_q[i][j] ? 14'(record[j][29:20]) : 14'd0;
      end
      {tree[1], tree[0]} = carry_save(term[i][0], term[i][1], term[i][2]);
      {tree[3], tree[2]} = carry_save(term[i][3], term[i][4], term[i][5]);
      {tree[5], tree[4]} = carry_save(term[i][6], term[i][7], term[i][8]);
      {tree[7], tree[6]} = carry_save(tree[0], tree[1], tree[2]);
      {tree[9], tree[8]} = carry_save(tree[3], tree[4], tree[5]);
      {tree[11], tree[10]} = carry_save(tree[6], tree[7], tree[8]);
      {record_carry[i], record_sum[i]} = carry_save(tree[10], tree[11], tree[9]);
    end
    distinct_total = slot_index[8] + 4'(distinct_q[8]);
  end

  occ_clock_gate u_stats_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    slot_index_q <= slot_index;
    record_count_q <= record_count;
    record_sum_q <= record_sum;
    record_carry_q <= record_carry;
    distinct_total_q <= distinct_total;
  end

  // Setup cycle 2: compaction of the vectors into the kept slots, and the
  // error sums resolved
  always_comb begin
    slot_vector_next = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int i = 0; i < 9; i++) begin
        if (distinct_q[i] && slot_index_q[i] == 4'(k)) begin
          slot_vector_next[k] = record[i][19:0];
        end
      end
    end
    for (int i = 0; i < 9; i++) begin
      record_error[i] = add_split(record_sum_q[i], record_carry_q[i]);
    end
  end

  occ_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    record_error_q <= record_error;
  end

  // Setup cycle 3: keys of the kept slots
  always_comb begin
    slot_key_next = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int i = 0; i < 9; i++) begin
        if (distinct_q[i] && slot_index_q[i] == 4'(k)) begin
          slot_key_next[k] = {1'b1, record_count_q[i], ~record_error_q[i]};
        end
      end
    end
  end

  occ_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_key <= '0;
    end else begin
      slot_key <= slot_key_next;
    end
  end

  occ_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_vector <= '0;
      slot_total <= 4'd1;
    end else begin
      slot_vector <= slot_vector_next;
      slot_total <= (distinct_total_q > 4'(CANDIDATES)) ? 4'(CANDIDATES) : distinct_total_q;
    end
  end

  // Setup cycles 4 to 6: background tournament, one round a cycle, each
  // round keeping the winners' keys. A tie keeps the lower slot.
  always_comb begin
    key = '0;
    key_vector = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      key[k] = slot_key[k];
      key_vector[k] = slot_vector[k];
    end
    for (int k = 0; k < 4; k++) begin
      if (key[2 * k] >= key[2 * k + 1]) begin
        round1[k] = 3'(2 * k);
        round1_key[k] = key[2 * k];
      end else begin
        round1[k] = 3'(2 * k + 1);
        round1_key[k] = key[2 * k + 1];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (round1_key_q[2 * k] >= round1_key_q[2 * k + 1]) begin
        round2[k] = round1_q[2 * k];
        round2_key[k] = round1_key_q[2 * k];
      end else begin
        round2[k] = round1_q[2 * k + 1];
        round2_key[k] = round1_key_q[2 * k + 1];
      end
    end
    winner = (round2_key_q[0] >= round2_key_q[1]) ? round2_q[0] : round2_q[1];
  end

  occ_clock_gate u_round1_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (round1_clk)
  );

  always_ff @(posedge round1_clk) begin
    round1_q <= round1;
    round1_key_q <= round1_key;
  end

  occ_clock_gate u_round2_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (round2_clk)
  );

  always_ff @(posedge round2_clk) begin
    round2_q <= round2;
    round2_key_q <= round2_key;
  end

  occ_clock_gate u_background_gate (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk or negedge rst_n) begin
    if (!rst_n) begin
      background_slot <= '0;
      background_vector <= '0;
    end else begin
      background_slot <= winner;
      background_vector <= key_vector[winner];
    end
  end

  // Projection: pair p of slots enters the units in cycle 1 + p, and is
  // scaled, offset and placed in the three cycles after. Pair 0 is the center
  // and the first record that differs from it, pair 1 comes from the
  // compaction and the others from the slots.
  always_comb begin
    input_next[0] = record[0][19:0];
    input_next[1] = record[0][19:0];
    for (int i = 8; i >= 1; i--) begin
      if (distinct_q[i]) begin
        input_next[1] = record[i][19:0];
      end
    end
    if (step[2]) begin
      input_next[0] = slot_vector_next[(CANDIDATES > 2) ? 2 : 0];
      input_next[1] = slot_vector_next[(CANDIDATES > 3) ? 3 : 0];
    end
    if (step[3]) begin
      input_next[0] = slot_vector[(CANDIDATES > 4) ? 4 : 0];
      input_next[1] = slot_vector[(CANDIDATES > 5) ? 5 : 0];
    end
    if (step[4]) begin
      input_next[0] = slot_vector[(CANDIDATES > 6) ? 6 : 0];
      input_next[1] = slot_vector[(CANDIDATES > 7) ? 7 : 0];
    end
  end

  assign input_enable = |step[PAIRS:1];
  assign scale_enable = |step[PAIRS + 1:2];
  assign offset_enable = |step[PAIRS + 2:3];

  occ_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_vector <= input_next;
  end

  occ_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      scaled_vector[unit] <= input_vector[unit];
      scaled_x[unit] <= scale(input_vector[unit][9:0], block_phase[unit][0]);
      scaled_y[unit] <= scale(input_vector[unit][19:10], block_phase[unit][1]);
    end
  end

  occ_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_enable),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      offset_x[unit] <= offsets(scaled_vector[unit][9:0], scaled_x[unit], 6'd28);
      offset_y[unit] <= offsets(scaled_vector[unit][19:10], scaled_y[unit], 6'd20);
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_place_step
    assign place_step[pair] = step[4 + pair];
  end

  occ_clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (|place_step),
    .test_enable (scan_en),
    .gated_clk   (projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (place_step[pair]) begin
        for (int unit = 0; unit < 2; unit++) begin
          if (2 * pair + unit < CANDIDATES) begin
            for (int frame = 0; frame < 3; frame++) begin
              {slot_x[2 * pair + unit][frame], slot_frac_x[2 * pair + unit][frame]} <= place(offset_x[unit][frame * 12 +: 12], 6'd55);
              {slot_y[2 * pair + unit][frame], slot_frac_y[2 * pair + unit][frame]} <= place(offset_y[unit][frame * 12 +: 12], 6'd39);
            end
          end
        end
      end
    end
  end

endmodule
