// Four-state check that no control output of occ is unknown after reset
`timescale 1ns/1ps

module occ_xcheck_tb;

  localparam real CORE_PERIOD_NS = 11.695;
  localparam real CFG_PERIOD_NS = 37.037;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int COLUMNS = 2;
  localparam int ROWS = 2;
  localparam int BEATS = ROWS * (COLUMNS + 7) * 48;
  localparam int RECORDS = ROWS * COLUMNS;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 100;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h18;
  localparam logic [7:0] ADDR_IDENTITY = 8'h1C;

  // Clocks run from time zero, everything else starts unknown
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(7.123);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [2:0]   fill_valid;
  logic [2:0]   fill_first;
  logic [63:0]  fill_data [3];
  logic         vec_valid;
  logic [31:0]  vec_data;
  logic         rec_ready;
  logic         csr_req;
  logic         csr_we;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;

  wire          fill_prev_ready;
  wire          fill_cur_ready;
  wire          fill_next_ready;
  wire          vec_ready;
  wire          rec_valid;
  wire [127:0]  rec_data;
  wire          csr_ack;
  wire [31:0]   csr_rdata;
  wire [7:0]    scan_out;
  wire [2:0]    fill_ready = {fill_next_ready, fill_cur_ready, fill_prev_ready};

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

  // Unknown outputs, counted per cycle and port
  localparam int PORTS = 5;
  localparam string PORT_NAMES [PORTS] = '{"fill_*_ready", "vec_ready", "rec_valid", "scan_out", "csr_ack"};

  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  int core_cycles = 0;
  int cfg_cycles = 0;
  int unknown_cycles [PORTS] = '{0, 0, 0, 0, 0};
  int last_unknown [PORTS] = '{-1, -1, -1, -1, -1};
  string last_value [PORTS];
  int control_unknown = 0;
  int data_unknown = 0;
  int reports = 0;
  int run_faults = 0;

  task automatic note_unknown(input int port, input int cycle, input string value);
    if (reports < 10) $display("xcheck: %s is %s in cycle %0d after reset", PORT_NAMES[port], value, cycle);
    reports++;
    control_unknown++;
    unknown_cycles[port]++;
    last_unknown[port] = cycle;
    last_value[port] = value;
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      if ($isunknown(fill_ready)) note_unknown(0, core_cycles, $sformatf("%b", fill_ready));
      if ($isunknown(vec_ready)) note_unknown(1, core_cycles, $sformatf("%b", vec_ready));
      if ($isunknown(rec_valid)) note_unknown(2, core_cycles, $sformatf("%b", rec_valid));
      if ($isunknown(scan_out)) note_unknown(3, core_cycles, $sformatf("%b", scan_out));
      if ($isunknown(rec_data)) data_unknown++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_cycles++;
      if ($isunknown(csr_ack)) note_unknown(4, cfg_cycles, $sformatf("%b", csr_ack));
      if ($isunknown(csr_rdata)) data_unknown++;
    end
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
    csr_we <= 1'bx;
    csr_addr <= 8'hxx;
    csr_wdata <= 32'hxxxxxxxx;
    if (waited >= 50) begin
      $display("xcheck: no acknowledge at address 0x%02h", address);
      run_faults++;
    end
  endtask

  // Streams: every ready comes from a register, so the value seen at the
  // falling edge is the one that the next rising edge takes. Transfer 0 of
  // each stream has no first bit and is dropped in the run's first cycle;
  // the frame follows it, marker first.
  bit streaming = 1'b0;
  bit fill_hold [3] = '{0, 0, 0};
  int fill_sent [3] = '{0, 0, 0};
  int vec_sent = 0;
  int records_taken = 0;

  always @(negedge core_clk) begin
    logic [2:0] fill_ready_now;
    logic vec_ready_now;
    logic rec_valid_now;
    if (streaming) begin
      fill_ready_now = fill_ready;
      vec_ready_now = vec_ready;
      rec_valid_now = rec_valid;
      #0.1;

      for (int f = 0; f < 3; f++) begin
        if (!fill_hold[f]) begin
          if (fill_sent[f] <= BEATS && (fill_sent[f] == 0 || $urandom % 4 != 0)) begin
            fill_valid[f] = 1'b1;
            fill_first[f] = (fill_sent[f] == 1);
            fill_data[f] = {$urandom, $urandom};
          end else begin
            fill_valid[f] = 1'b0;
            fill_first[f] = 1'bx;
            fill_data[f] = 64'hxxxxxxxx_xxxxxxxx;
          end
        end
        if (fill_valid[f] === 1'b1 && fill_ready_now[f] === 1'b1) begin
          fill_sent[f]++;
          fill_hold[f] = 1'b0;
        end else begin
          fill_hold[f] = (fill_valid[f] === 1'b1);
        end
      end

      if (vec_sent <= RECORDS) begin
        vec_valid = 1'b1;
        vec_data = {1'b0, vec_sent == 1, 10'd100, 10'(4 * vec_sent), 10'(-2 * vec_sent)};
      end else begin
        vec_valid = 1'b0;
        vec_data = 32'hxxxxxxxx;
      end
      if (vec_valid === 1'b1 && vec_ready_now === 1'b1) vec_sent++;

      rec_ready = ($urandom % 3 != 0);
      if (rec_valid_now === 1'b1 && rec_ready === 1'b1) records_taken++;
    end
  end

  // Sequence
  logic [31:0] read_data;
  int waited;

  initial begin
    repeat (3) @(negedge core_clk);

    // Both resets with the clocks running
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    fill_valid = 3'b000;
    vec_valid = 1'b0;
    rec_ready = 1'b0;
    csr_req = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join
    repeat (20) @(negedge core_clk);

    // Idle reads, then a small frame with enable set
    csr_access(1'b0, ADDR_IDENTITY, 32'h0, read_data);
    $display("xcheck: IDENTITY 0x%08h", read_data);
    csr_access(1'b1, ADDR_GEOMETRY, 32'((ROWS << 8) | COLUMNS), read_data);
    streaming = 1'b1;
    csr_access(1'b1, ADDR_CONTROL, 32'h1, read_data);

    waited = 0;
    while (!(fill_sent[0] > 0 && fill_sent[1] > 0 && fill_sent[2] > 0 && vec_sent > 0) && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 400) begin
      $display("xcheck: the core did not start after enable");
      run_faults++;
    end

    waited = 0;
    while ((records_taken < RECORDS || fill_sent.sum() < 3 * (BEATS + 1)) && waited < TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    $display("xcheck: %0d of %0d records taken, fill beats %0d %0d %0d, vectors %0d", records_taken, RECORDS,
             fill_sent[0], fill_sent[1], fill_sent[2], vec_sent);
    csr_access(1'b0, ADDR_STATUS, 32'h0, read_data);
    $display("xcheck: STATUS 0x%08h", read_data);

    // Each reset alone, checked throughout, with the core enabled
    streaming = 1'b0;
    #0.1;
    fill_valid = 3'b000;
    vec_valid = 1'b0;
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;

    // A transfer without first on every stream: the new run drops them
    fill_valid = 3'b111;
    fill_first = 3'b000;
    vec_valid = 1'b1;
    vec_data = 32'h0000_0001;
    waited = 0;
    while (!(fill_ready === 3'b111 && vec_ready === 1'b1) && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    #0.1;
    fill_valid = 3'b000;
    vec_valid = 1'b0;
    if (waited >= 100) begin
      $display("xcheck: the core did not restart after its reset");
      run_faults++;
    end
    @(negedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    csr_access(1'b0, ADDR_STATUS, 32'h0, read_data);
    $display("xcheck: STATUS 0x%08h after both resets alone", read_data);

    // Enable cleared while the core waits for the next frame
    csr_access(1'b1, ADDR_CONTROL, 32'h0, read_data);
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    if (fill_ready !== 3'b000 || vec_ready !== 1'b0) begin
      $display("xcheck: a ready output is not low with enable cleared");
      run_faults++;
    end

    for (int port = 0; port < PORTS; port++) begin
      if (unknown_cycles[port] != 0)
        $display("xcheck: %s unknown in %0d cycles, the last in cycle %0d after reset (%s)", PORT_NAMES[port],
                 unknown_cycles[port], last_unknown[port], last_value[port]);
    end
    $display("xcheck: data outputs unknown in %0d cycles (not judged)", data_unknown);

    if (control_unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d core and %0d cfg_clk cycles after reset",
               control_unknown, core_cycles, cfg_cycles);
      $error("unknown control outputs");
    end else if (records_taken < RECORDS || run_faults != 0) begin
      $display("XCHECK FAIL: %0d of %0d records left the block, %0d other faults of the run", records_taken,
               RECORDS, run_faults);
      $error("short run");
    end else begin
      $display("XCHECK PASS: 0 unknown control outputs in %0d core and %0d cfg_clk cycles after reset, %0d records",
               core_cycles, cfg_cycles, records_taken);
    end
    $finish;
  end

endmodule
