// Two-entry output queue. The head entry drives rec_data and the second
// entry moves up when the head is taken. The sequencer's credit keeps the
// queue from overflowing, so a write always finds room.
module occ_record_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         record_write,
    input  logic [127:0] record,
    input  logic         rec_ready,
    output logic         rec_valid,
    output logic [127:0] rec_data,
    output logic         busy
);

  // Bits 127:121 of a record are always zero, so they are not stored.
  localparam int STORED = 121;

  logic head_valid;
  logic tail_valid;
  logic [STORED-1:0] head;
  logic [STORED-1:0] tail;
  logic take;
  logic head_enable;
  logic tail_enable;
  logic head_clk;
  logic tail_clk;

  logic unused_bits;
  assign unused_bits = ^record[127:STORED];

  assign take = head_valid && rec_ready;

  // Occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= record_write || tail_valid || (head_valid && !take);
      tail_valid <= head_valid && (take ? tail_valid && record_write : tail_valid || record_write);
    end
  end

  // Entries
  assign head_enable = (record_write && (!head_valid || take)) || (take && tail_valid);
  assign tail_enable = record_write && head_valid && (!take || tail_valid);

  occ_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_enable),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
  );

  occ_clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (tail_enable),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : record[STORED-1:0];
  end

  always_ff @(posedge tail_clk) begin
    tail <= record[STORED-1:0];
  end

  // Outputs, with rec_data held at zero while the queue is empty
  assign rec_valid = head_valid;
  assign rec_data = {{(128 - STORED) {1'b0}}, head_valid ? head : {STORED{1'b0}}};
  assign busy = head_valid;

endmodule
