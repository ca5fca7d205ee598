// Window bank, writes on port 0 and reads on port 1
module occ_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] port0_data;
  logic        write_clk;
  logic        read_clk;

  // Port clocks
  // The macro draws its clock energy on every edge, selected or not, so each
  // port clock runs only in the cycles that can access it. The enables are
  // registers that are high in every cycle in which the port is selected.
  occ_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  occ_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_data),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
