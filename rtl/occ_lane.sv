// One frame's lane. The three bank words of a read are put in window order,
// the nine pixels from the window column on are picked and interpolated
// across, and each row is then interpolated down against the row before it.
// Rows move one stage a cycle, so row i leaves as block row i-1 three cycles
// after it was on the row bus.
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

  // Rounded two-tap filter, (a (4 - f) + b f + 2) >> 2. The product terms
  // are formed as a + (f[0] ? b : a) + 2 (f[1] ? b : a), which needs no
  // multiplier.
  function automatic logic [7:0] interpolate(input logic [7:0] a, input logic [7:0] b, input logic [1:0] fraction);
    return 8'(({2'd0, a} + {2'd0, fraction[0] ? b : a} + {1'd0, fraction[1] ? b : a, 1'b0} + 10'd2) >> 2);
  endfunction

  logic [95:0] words;
  logic [71:0] selected;

  logic select_clk;
  logic [71:0] pixels;
  logic [1:0] select_frac_x;
  logic [1:0] select_frac_y;
  logic select_valid;
  logic select_output;

  logic [63:0] across;
  logic across_clk;
  logic [63:0] across_row;
  logic [63:0] across_above;
  logic [1:0] across_frac_y;
  logic across_valid;
  logic across_output;

  logic [63:0] down;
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

  occ_clock_gate u_select_gate (
      .clk        (clk),
      .enable     (row_valid),
      .test_enable(scan_en),
      .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    pixels <= selected;
    select_frac_x <= frac_x;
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

  // Horizontal step
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      across[8*j+:8] = interpolate(pixels[8*j+:8], pixels[8*j+8+:8], select_frac_x);
    end
  end

  occ_clock_gate u_across_gate (
      .clk        (clk),
      .enable     (select_valid),
      .test_enable(scan_en),
      .gated_clk  (across_clk)
  );

  // The row before stays beside the new one for the vertical step.
  always_ff @(posedge across_clk) begin
    across_row <= across;
    across_above <= across_row;
    across_frac_y <= select_frac_y;
    across_output <= select_output;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      across_valid <= 1'b0;
    end else begin
      across_valid <= select_valid;
    end
  end

  // Vertical step
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      down[8*j+:8] = interpolate(across_above[8*j+:8], across_row[8*j+:8], across_frac_y);
    end
  end

  assign down_enable = across_valid && across_output;

  occ_clock_gate u_down_gate (
      .clk        (clk),
      .enable     (down_enable),
      .test_enable(scan_en),
      .gated_clk  (down_clk)
  );

  always_ff @(posedge down_clk) begin
    out_pixels <= down;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= down_enable;
    end
  end

endmodule
