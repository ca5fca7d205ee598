// Register file on the configuration clock. An access starts when csr_req is
// high and csr_ack is low, and csr_ack and csr_rdata answer it from flops in
// the next cycle. Every write to a rw register marks a copy pending, as does a
// resend request from the core, and the copy starts as soon as the crossing
// is idle.
module occ_registers #(
    parameter int          CANDIDATES = 8,
    parameter logic [7:0]  REVISION   = 8'd1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        csr_req,
    input  logic        csr_we,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    output logic [52:0] config_word,
    output logic        copy_start,
    input  logic        copy_busy,
    input  logic        resend,
    input  logic [8:0]  status_word
);

  // Word addresses
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] PHASE = 6'h01;
  localparam logic [5:0] GEOMETRY = 6'h02;
  localparam logic [5:0] MATCH_THRESHOLD = 6'h03;
  localparam logic [5:0] OCCLUSION_MARGIN = 6'h04;
  localparam logic [5:0] TEXTURE_GAIN = 6'h05;
  localparam logic [5:0] STATUS = 6'h06;
  localparam logic [5:0] IDENTITY = 6'h07;

  localparam logic [15:0] IDENTITY_CODE = 16'h0CC0;

  logic [5:0] word_address;
  logic access;
  logic write;
  logic config_write;
  logic [15:0] read_value;
  logic [15:0] read_data;
  logic identity_read;

  logic enable;
  logic [3:0] phase;
  logic [7:0] columns;
  logic [6:0] rows;
  logic [12:0] match_threshold;
  logic [11:0] occlusion_margin;
  logic [7:0] texture_gain;
  logic copy_pending;

  // Bits the map ignores
  logic unused_bits;
  assign unused_bits = ^{csr_addr[1:0], csr_wdata[31:15]};

  // Access decode
  assign word_address = csr_addr[7:2];
  assign access = csr_req && !csr_ack;
  assign write = access && csr_we;
  assign config_write = write && word_address <= TEXTURE_GAIN;

  // Read/write fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      phase <= 4'd8;
      columns <= 8'd170;
      rows <= 7'd96;
      match_threshold <= 13'd600;
      occlusion_margin <= 12'd300;
      texture_gain <= 8'd32;
    end else if (write) begin
      case (word_address)
        CONTROL: enable <= csr_wdata[0];
        PHASE: phase <= csr_wdata[3:0];
        GEOMETRY: begin
          columns <= csr_wdata[7:0];
          rows <= csr_wdata[14:8];
        end
        MATCH_THRESHOLD: match_threshold <= csr_wdata[12:0];
        OCCLUSION_MARGIN: occlusion_margin <= csr_wdata[11:0];
        TEXTURE_GAIN: texture_gain <= csr_wdata[7:0];
        default: ;
      endcase
    end
  end

  assign config_word = {texture_gain, occlusion_margin, match_threshold, rows, columns, phase, enable};

  // Copy request
  // A resend only marks a copy while none is in flight, so the copy that
  // answers it is not followed by a second one while the request ripples back.
  assign copy_start = copy_pending && !copy_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else if (config_write) begin
      copy_pending <= 1'b1;
    end else if (copy_start) begin
      copy_pending <= 1'b0;
    end else if (resend && !copy_busy) begin
      copy_pending <= 1'b1;
    end
  end

  // Read mux
  always_comb begin
    case (word_address)
      CONTROL: read_value = {15'd0, enable};
      PHASE: read_value = {12'd0, phase};
      GEOMETRY: read_value = {1'b0, rows, columns};
      MATCH_THRESHOLD: read_value = {3'd0, match_threshold};
      OCCLUSION_MARGIN: read_value = {4'd0, occlusion_margin};
      TEXTURE_GAIN: read_value = {8'd0, texture_gain};
      STATUS: read_value = {status_word[8:1], 6'd0, status_word[0], copy_pending};
      IDENTITY: read_value = {REVISION, 8'(CANDIDATES)};
      default: read_value = 16'd0;
    endcase
  end

  // Acknowledge and read data
  // Only IDENTITY has bits in the upper half, and they are a constant, so one
  // flop marks an IDENTITY read instead of sixteen mostly constant ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      read_data <= 16'd0;
      identity_read <= 1'b0;
    end else begin
      csr_ack <= access;
      read_data <= (access && !csr_we) ? read_value : 16'd0;
      identity_read <= access && !csr_we && word_address == IDENTITY;
    end
  end

  assign csr_rdata = {identity_read ? IDENTITY_CODE : 16'd0, read_data};

endmodule
