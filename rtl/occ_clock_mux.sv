module occ_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk
);

  sky130_fd_sc_hd__mux2_4 u_mux (
      .A0(clk0),
      .A1(clk1),
      .S (select),
      .X (clk)
  );

endmodule
