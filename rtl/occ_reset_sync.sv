module occ_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_sync
);

  logic first_stage;
  logic release_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // The bypass is a kit cell so that synthesis keeps the test mux as one
  // cell on the reset net, where case analysis and the crossing check find it.
  sky130_fd_sc_hd__mux2_1 u_bypass (
      .A0(release_stage),
      .A1(rst_n),
      .S (scan_mode),
      .X (rst_n_sync)
  );

endmodule
