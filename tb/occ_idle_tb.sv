// Idle run of occ for power, as in game mode: a small frame runs until a
// record waits for an interpolator that holds rec_ready low, enable is
// cleared, and both clocks run with the record still waiting
`timescale 1ns/1ps

module occ_idle_tb;

  localparam real CORE_PERIOD_NS = 11.695;
  localparam real CFG_PERIOD_NS = 37.037;
  localparam int RESET_CYCLES = 8;
  localparam int START_CYCLES = 400;
  localparam int DRAIN_CYCLES = 200;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h18;

  // Frames of 2 x 2 blocks: (2 + 7) strips of 48 beats a block row
  localparam int FRAME_BEATS = 2 * 9 * 48;
  localparam int FRAME_RECORDS = 4;
  localparam int RECORD_CYCLES = 4000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(7.123);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [2:0]   fill_valid = '0;
  logic [2:0]   fill_first = '0;
  logic [63:0]  fill_data [3] = '{64'h0, 64'h0, 64'h0};
  logic         vec_valid = 1'b0;
  logic [31:0]  vec_data = '0;
  logic         rec_ready = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          fill_prev_ready;
  wire          fill_cur_ready;
  wire          fill_next_ready;
  wire          vec_ready;
  wire          rec_valid;
  wire [127:0]  rec_data;
  wire          csr_ack;
  wire [31:0]   csr_rdata;
  wire [7:0]    scan_out;
  wire [3:0]    ready = {vec_ready, fill_next_ready, fill_cur_ready, fill_prev_ready};

  occ dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .fill_prev_valid (fill_valid[0]),
    .fill_prev_first (fill_first[0]),
    .fill_prev_data  (fill_data[0]),
    .fill_prev_ready (fill_prev_ready),
    .fill_cur_valid  (fill_valid[1]),
    .fill_cur_first  (fill_first[1]),
    .fill_cur_data   (fill_data[1]),
    .fill_cur_ready  (fill_cur_ready),
    .fill_next_valid (fill_valid[2]),
    .fill_next_first (fill_first[2]),
    .fill_next_data  (fill_data[2]),
    .fill_next_ready (fill_next_ready),
    .vec_valid       (vec_valid),
    .vec_data        (vec_data),
    .vec_ready       (vec_ready),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int faults = 0;

  // Sources. Transfer 0 of each stream has no first bit and is dropped at
  // cycle 0; after it every frame begins with its marker. Each source holds
  // what it offers until it is taken.
  int fill_index [3] = '{0, 0, 0};
  int vec_index = 0;
  bit sources_on = 1'b0;

  always @(posedge core_clk) begin
    for (int stream = 0; stream < 3; stream++)
      if (fill_valid[stream] && ready[stream]) fill_index[stream]++;
    if (vec_valid && vec_ready) vec_index++;
  end

  always @(negedge core_clk) begin
    for (int stream = 0; stream < 3; stream++) begin
      fill_valid[stream] <= sources_on;
      fill_first[stream] <= fill_index[stream] > 0 && (fill_index[stream] - 1) % FRAME_BEATS == 0;
      fill_data[stream] <= {32'(fill_index[stream] * 2654435761), 32'(fill_index[stream] * 40503 + stream)};
    end
    vec_valid <= sources_on;
    vec_data <= {1'b0, vec_index > 0 && (vec_index - 1) % FRAME_RECORDS == 0, 10'd100, 10'(vec_index % 3), 10'(vec_index % 5)};
  end

  // Register access: request at a falling edge, drop it in the acknowledge cycle
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 50);
    read_data = csr_rdata;
    csr_req <= 1'b0;
    csr_we <= 1'b0;
    csr_addr <= '0;
    csr_wdata <= '0;
    if (waited >= 50) begin
      $display("idle: no acknowledge at address 0x%02h", address);
      faults++;
    end
  endtask

  logic [31:0] read_data;
  real idle_from_ns;
  int idle_cycles;
  int waited;

  initial begin
    if (!$value$plusargs("idle_from_ns=%f", idle_from_ns)) idle_from_ns = 20000.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 20000;

    // Both resets with the clocks running
    repeat (3) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // Enable until the core runs and a record waits, then clear it and let
    // the pipeline drain with the record still offered
    sources_on = 1'b1;
    csr_access(1'b1, ADDR_GEOMETRY, 32'h0202, read_data);
    csr_access(1'b1, ADDR_CONTROL, 32'h1, read_data);
    waited = 0;
    while (ready !== 4'b1111 && waited < START_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= START_CYCLES) begin
      $display("idle: the core did not start after enable");
      faults++;
    end
    waited = 0;
    while (rec_valid !== 1'b1 && waited < RECORD_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= RECORD_CYCLES) begin
      $display("idle: no record came out");
      faults++;
    end
    csr_access(1'b1, ADDR_CONTROL, 32'h0, read_data);
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    csr_access(1'b0, ADDR_STATUS, 32'h0, read_data);
    $display("idle: STATUS 0x%08h after enable was cleared", read_data);
    if (read_data[1] !== 1'b0) begin
      $display("idle: the core is still active");
      faults++;
    end

    // The activity window starts at a fixed time, given to the simulator too
    if ($realtime > idle_from_ns * 1ns) begin
      $display("idle: setup ran until %0.1f ns, past the window start at %0.1f ns", $realtime / 1ns, idle_from_ns);
      faults++;
    end
    #(idle_from_ns * 1ns - $realtime);
    $display("idle: window from %0.1f ns for %0d core cycles", $realtime / 1ns, idle_cycles);
    repeat (idle_cycles) @(negedge core_clk);
    if (ready !== 4'b0000 || rec_valid !== 1'b1) begin
      $display("idle: ready %b and rec_valid %b at the end of the window, with a record waiting", ready, rec_valid);
      faults++;
    end

    // The waiting records leave once each, and the queue is then empty
    rec_ready <= 1'b1;
    waited = 0;
    repeat (8) begin
      @(posedge core_clk);
      if (rec_valid === 1'b1) waited++;
    end
    @(negedge core_clk);
    if (waited < 1 || waited > 2 || rec_valid !== 1'b0) begin
      $display("idle: %0d records taken after the window, rec_valid %b", waited, rec_valid);
      faults++;
    end

    if (faults != 0) begin
      $display("IDLE FAIL: %0d faults", faults);
      $error("idle run failed");
    end else begin
      $display("IDLE PASS: %0d core cycles with enable low", idle_cycles);
    end
    $finish;
  end

endmodule
