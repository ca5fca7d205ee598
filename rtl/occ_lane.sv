// One frame's lane puts the three bank words of a read in window order, picks
// the nine pixels from the window column on, and reduces the terms of the
// horizontal filter to a carry-save pair. The next stage adds the pair and
// picks the vertical taps from the new row and the row before, and the last
// stage reduces and adds those. No stage holds more than one carry chain of
// seven bits, because the lanes' wires to the banks and to the error unit are
// long. Row i leaves as block row i-1 three cycles after it was on the row
// bus.
module occ_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        row_valid,
    input  logic [3:0]  row_index,
    input  logic [95:0] bank_data,
    input  logic [1:0]  word_bank,
    input  logic [1:0]  byte_offset,
    input  logic [1:0]  frac_x,
    input  logic [1:0]  frac_y,
    output logic        out_valid,
    output logic [63:0] out_pixels
);

  // The rounded two-tap filter (a (4 - f) + b f + 2) >> 2 is
  // (a + (f[0] ? b : a) + 2 (f[1] ? b : a) + 2) >> 2. Its terms are reduced
  // to bits 8:2 of a carry-save pair and the carry that bits 1:0 and the
  // rounding 2 pass into bit 2, which is sum[1] | carry[1].
  typedef struct packed {
    logic [6:0] sum;
    logic [6:0] carry;
    logic       round;
  } terms_t;

  function automatic terms_t reduce_terms(input logic [7:0] base, input logic [7:0] tap_once, input logic [7:0] tap_twice);
    logic [8:0] first;
    logic [8:0] second;
    logic [8:0] third;
    logic [8:1] sum;
    logic [8:1] carry;
    terms_t terms;
    first = {1'b0, base};
    second = {1'b0, tap_once};
    third = {tap_twice, 1'b0};
    sum = first[8:1] ^ second[8:1] ^ third[8:1];
    carry = (first[7:0] & second[7:0]) | (first[7:0] & third[7:0]) | (second[7:0] & third[7:0]);
    terms.sum = sum[8:2];
    terms.carry = carry[8:2];
    terms.round = sum[1] | carry[1];
    return terms;
  endfunction

  function automatic logic [7:0] add_terms(input terms_t terms);
    return {1'b0, terms.sum} + {1'b0, terms.carry} + {7'd0, terms.round};
  endfunction

  logic [95:0] words;
  logic [71:0] selected;

  logic select_clk;
  terms_t [7:0] across_terms;
  logic [1:0] select_frac_y;
  logic select_valid;
  logic select_output;

  logic [63:0] across;
  logic across_clk;
  logic [63:0] across_row;
  logic [63:0] above_row;
  logic [63:0] tap_once;
  logic [63:0] tap_twice;
  logic [1:0]  across_frac_y;
  logic across_valid;
  logic across_output;

  logic down_enable;
  logic down_clk;

  // Word order
  always_comb begin
    case (word_bank)
      2'd1: words = {bank_data[31:0], bank_data[95:64], bank_data[63:32]};
      2'd2: words = {bank_data[63:32], bank_data[31:0], bank_data[95:64]};
      default: words = bank_data;
    endcase
  end

  // Nine pixels from the window column
  assign selected = words[8*byte_offset+:72];

  // Entry stage, horizontal terms
  occ_clock_gate u_select_gate (
      .clk        (clk),
      .enable     (row_valid),
      .test_enable(scan_en),
      .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int j = 0; j < 8; j++) begin
      across_terms[j] <= reduce_terms(selected[8*j+:8], frac_x[0] ? selected[8*j+8+:8] : selected[8*j+:8], frac_x[1] ? selected[8*j+8+:8] : selected[8*j+:8]);
    end
    select_frac_y <= frac_y;
    select_output <= row_index != 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= row_valid;
    end
  end

  // Horizontal sums, and the vertical taps from this row and the row before
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      across[8*j+:8] = add_terms(across_terms[j]);
    end
  end

  occ_clock_gate u_across_gate (
      .clk        (clk),
      .enable     (select_valid),
      .test_enable(scan_en),
      .gated_clk  (across_clk)
  );

  // Each vertical tap is the new row or the row before, so only the
  // fraction is kept and the taps are picked after the registers.
  always_ff @(posedge across_clk) begin
    across_row <= across;
    above_row <= across_row;
    across_frac_y <= select_frac_y;
    across_output <= select_output;
  end

  assign tap_once = across_frac_y[0] ? across_row : above_row;
  assign tap_twice = across_frac_y[1] ? across_row : above_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      across_valid <= 1'b0;
    end else begin
      across_valid <= select_valid;
    end
  end

  // Vertical sums
  assign down_enable = across_valid && across_output;

  occ_clock_gate u_down_gate (
      .clk        (clk),
      .enable     (down_enable),
      .test_enable(scan_en),
      .gated_clk  (down_clk)
  );

  always_ff @(posedge down_clk) begin
    for (int j = 0; j < 8; j++) begin
      out_pixels[8*j+:8] <= add_terms(reduce_terms(above_row[8*j+:8], tap_once[8*j+:8], tap_twice[8*j+:8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= down_enable;
    end
  end

endmodule
