// Scan shift through every chain of the occ netlist
`timescale 1ns/1ps

module occ_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int DEPTH = 4096;
  localparam int MARGIN = 200;

  logic core_clk = 1'b0;
  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire fill_prev_ready;
  wire fill_cur_ready;
  wire fill_next_ready;
  wire vec_ready;
  wire rec_valid;
  wire [127:0] rec_data;
  wire csr_ack;
  wire [31:0] csr_rdata;

  // Shift mode: reset synchronizers bypassed with both resets high, every
  // clock gate open through its test enable, cfg_clk switched out
  occ dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .cfg_clk         (1'b0),
    .cfg_rst_n       (1'b1),
    .fill_prev_valid (1'b0),
    .fill_prev_first (1'b0),
    .fill_prev_data  (64'h0),
    .fill_prev_ready (fill_prev_ready),
    .fill_cur_valid  (1'b0),
    .fill_cur_first  (1'b0),
    .fill_cur_data   (64'h0),
    .fill_cur_ready  (fill_cur_ready),
    .fill_next_valid (1'b0),
    .fill_next_first (1'b0),
    .fill_next_data  (64'h0),
    .fill_next_ready (fill_next_ready),
    .vec_valid       (1'b0),
    .vec_data        (32'h0),
    .vec_ready       (vec_ready),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (1'b0),
    .csr_req         (1'b0),
    .csr_we          (1'b0),
    .csr_addr        (8'h0),
    .csr_wdata       (32'h0),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int cycles;

  // Shifts after which every sample from cycle delay on equals the input
  // that many cycles earlier, optionally inverted
  function automatic bit shifted_by(input int chain, input int delay, input bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  bit inverted;

  function automatic int measured_length(input int chain);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (shifted_by(chain, delay, polarity[0])) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  int longest;
  int failures;
  int measured;
  int given;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        length[chain] = given;
      end else begin
        $display("scan: no length given for chain %0d", chain);
        length[chain] = -1;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench depth of %0d cycles", longest, DEPTH);
      $error("chain too long");
      $finish;
    end

    // A sample is taken at each falling edge before the next bit is driven,
    // so a bit sent in cycle k shows in cycle k + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      #1;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && shifted_by(chain, length[chain], 1'b0)
          && !shifted_by(chain, length[chain] - 1, 1'b0) && !shifted_by(chain, length[chain] + 1, 1'b0)) begin
        $display("scan: chain %0d shifts through %0d flops as the report gives", chain, length[chain]);
      end else begin
        failures++;
        measured = measured_length(chain);
        if (measured < 0)
          $display("scan: chain %0d does not pass the pattern (report: %0d flops)", chain, length[chain]);
        else
          $display("scan: chain %0d shifts through %0d flops%s, the report gives %0d", chain, measured,
                   inverted ? " inverted" : "", length[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d of %0d chains shift through their report lengths (%0d cycles)", CHAINS, CHAINS,
               cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift through their report lengths", failures, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
