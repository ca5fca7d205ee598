// Self-checking top-level testbench of occ, driven by the case files of tests/cases
`timescale 1ns/1ps

module occ_tb;

  // Case file layout, shared with tests/cases/generate.py
  localparam logic [31:0] FORMAT_TAG = 32'h0CC0_0002;
  localparam int EV_WRITE = 1;
  localparam int EV_READ = 2;
  localparam int EV_CORE_RESET = 3;
  localparam int EV_CFG_RESET = 4;
  localparam int EV_ARM = 5;
  localparam logic [31:0] BEFORE_FIRST = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_WRITE = 32'hFFFF_FFFF;
  localparam int PROBE_HELD = 1;
  localparam int PROBE_AFTER = 2;
  localparam int CHUNK_RAW = 2;
  localparam int SEGMENT_WORDS = 20;
  localparam logic [31:0] NOT_COUNTED = 32'hFFFF_FFFF;
  localparam int MANIFEST_HEADER = 25;
  localparam int PAN_FIGURES = 4;
  localparam int FAR_FIGURES = 14;
  localparam int FIELD_SATURATED = 2;
  localparam int FIELD_ALTERNATING = 3;
  localparam int FIELD_LATE = 4;
  localparam int FIELD_WINDOW_A = 5;
  localparam int FIELD_WINDOW_B = 6;
  localparam int FIELD_WINDOW_A_TOP = 7;
  localparam int FIELD_WINDOW_B_TOP = 8;
  localparam int FRAME_ROWS = 128;

  localparam int PICTURE_DEPTH = 1 << 16;
  localparam int RAW_DEPTH = 1 << 12;
  localparam int CHUNK_DEPTH = 1 << 10;
  localparam int VECTOR_DEPTH = 1 << 14;
  localparam int CYCLE_DEPTH = 1 << 18;
  localparam int RECORD_DEPTH = 1 << 14;
  localparam int EVENT_DEPTH = 1 << 9;
  localparam int MANIFEST_DEPTH = 2048;
  localparam int FRAME_IDS = 8192;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_PHASE = 8'h04;
  localparam logic [7:0] ADDR_IDENTITY = 8'h1C;

  localparam int RECORD_LATENCY = 11;
  localparam real SHORT_RESET_NS = 2.0;
  // interface, "Resets": cycle 0 at most this many core_clk cycles after a core reset's release
  localparam real RESET_START_CYCLES = 40.0;
  localparam int CLEAR_LATENCY = 60;
  localparam int START_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;

  // Clocks and resets
  real core_period_ns = 11.695;
  real cfg_period_ns = 37.037;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 11.695;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The configuration clock starts at an odd phase to the core clock. Test mode stops it.
  bit cfg_clock_on = 1'b1;

  initial begin
    #(7.123);
    forever #(cfg_period_ns / 2.0) cfg_clk = cfg_clock_on ? ~cfg_clk : 1'b0;
  end

  // Ports
  logic [3:0] source_valid;
  logic [64:0] source_word [4];
  logic rec_ready_drive;
  logic csr_req;
  logic csr_we;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire fill_prev_ready;
  wire fill_cur_ready;
  wire fill_next_ready;
  wire vec_ready;
  wire rec_valid;
  wire [127:0] rec_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;
  wire [3:0] ready = {vec_ready, fill_next_ready, fill_cur_ready, fill_prev_ready};

  occ dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .fill_prev_valid (source_valid[0]),
    .fill_prev_first (source_word[0][64]),
    .fill_prev_data  (source_word[0][63:0]),
    .fill_prev_ready (fill_prev_ready),
    .fill_cur_valid  (source_valid[1]),
    .fill_cur_first  (source_word[1][64]),
    .fill_cur_data   (source_word[1][63:0]),
    .fill_cur_ready  (fill_cur_ready),
    .fill_next_valid (source_valid[2]),
    .fill_next_first (source_word[2][64]),
    .fill_next_data  (source_word[2][63:0]),
    .fill_next_ready (fill_next_ready),
    .vec_valid       (source_valid[3]),
    .vec_data        (source_word[3][31:0]),
    .vec_ready       (vec_ready),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready_drive),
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

  // Case memories
  logic [31:0] manifest [0:MANIFEST_DEPTH-1];
  logic [63:0] picture_memory [0:PICTURE_DEPTH-1];
  logic [64:0] raw_memory [0:RAW_DEPTH-1];
  logic [159:0] chunk_memory [0:CHUNK_DEPTH-1];
  logic [31:0] vector_memory [0:VECTOR_DEPTH-1];
  logic [19:0] cycle_memory [0:CYCLE_DEPTH-1];
  logic [255:0] record_memory [0:RECORD_DEPTH-1];
  logic [191:0] steady_memory [0:RECORD_DEPTH-1];
  logic [127:0] alternate_memory [0:RECORD_DEPTH-1];
  logic [255:0] event_memory [0:EVENT_DEPTH-1];

  string test_name;
  string case_dir;
  int seed;
  int revision;
  int candidates;
  int segment_count;
  int event_count;
  bit has_alternates;
  bit has_figure;
  bit has_test_mode;
  bit has_steady;
  string case_name;

  // Run state
  int errors = 0;
  int segment_errors = 0;
  bit keep_going = 1'b0;
  int segment = -1;
  int cycle = 0;
  bit armed = 1'b0;
  int armed_cycles = 0;
  bit reset_armed = 1'b0;
  realtime reset_released;
  bit finished = 1'b0;
  bit checks_on = 1'b0;
  bit loaded = 1'b0;
  realtime deadline;
  int frames_checked = 0;
  int next_event = 0;
  int reset_hold = 0;
  logic [31:0] reset_flags;
  logic [31:0] reset_probe;
  int cycles_compared = 0;
  int records_compared = 0;
  int records_in_segment;
  int minimum_records;
  int taken_records;
  int segment_cycles;
  int segment_exact;
  int segment_end;
  int record_base;
  int record_next;
  bit head_offered;
  int previous_take;
  bit ready_stopped;
  bit records_stopped;
  int figure_first_take;
  int figure_last_take;
  int figure_frame_take;
  int pan_first_take [PAN_FIGURES];
  int pan_last_take [PAN_FIGURES];
  string pan_names [PAN_FIGURES] = '{"row_cycles_pan_right", "row_cycles_pan_left", "row_cycles_pan_3",
                                     "row_cycles_pan_4"};
  int far_count = 0;
  int far_case_first = 0;
  int worst_row;
  int frame_worst_row = -1;
  bit row_figures = 1'b0;
  logic [31:0] far_code [FAR_FIGURES];
  int far_first_record [FAR_FIGURES];
  int far_last_record [FAR_FIGURES];
  int far_first_take [FAR_FIGURES];
  int far_last_take [FAR_FIGURES];
  bit frame_seen [FRAME_IDS];
  bit frame_new [FRAME_IDS];
  bit frame_old [FRAME_IDS];

  // Steady segment: no cycle lines, every source offers and rec_ready is high in every cycle. The
  // port lines are folded into a CRC-32 from the take before, and each take compares it with the
  // model's.
  bit steady;
  logic [31:0] port_crc;
  int frame_columns;
  int frame_rows;
  int row_take [FRAME_ROWS];

  // Sources
  int source_index [4];
  int source_total [4];
  int chunk_now [3];
  int chunk_offset [3];
  int chunk_end [3];
  int vector_base;
  logic [3:0] previous_valid;
  logic [3:0] previous_ready;

  // Register port
  typedef struct packed {
    logic [31:0] kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
  } csr_op_t;

  csr_op_t csr_queue [$];
  bit csr_busy = 1'b0;
  logic [31:0] last_read [64];

  function automatic int segment_word(input int index, input int word);
    return manifest[MANIFEST_HEADER + SEGMENT_WORDS * index + word];
  endfunction

  task automatic fail(input string message);
    errors++;
    segment_errors++;
    if (errors <= ERROR_LIMIT || keep_going) $display("MISMATCH segment %0d cycle %0d: %s", segment, cycle, message);
    if (errors == ERROR_LIMIT && !keep_going) $display("further mismatches are not printed");
  endtask

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Fill beat k of a chunk, expanded from its picture with the edges replicated
  function automatic logic [64:0] chunk_beat(input int chunk, input int k);
    logic [159:0] entry;
    logic [63:0] data;
    int base;
    int width;
    int height;
    int beat;
    int row_beats;
    int block_row;
    int strip;
    int window_row;
    int y;
    int x;
    int tile;
    entry = chunk_memory[chunk];
    base = int'(entry[127:96]);
    if (int'(entry[143:128]) == CHUNK_RAW) return raw_memory[base + k];
    tile = int'(entry[159:144]);
    width = int'(entry[95:80]);
    height = int'(entry[79:64]);
    beat = int'(entry[63:32]) + k;
    row_beats = 48 * (width + 7);
    block_row = beat / row_beats;
    strip = (beat % row_beats) / 48;
    window_row = beat % 48;
    y = clamp(8 * block_row - 20 + window_row, 0, 8 * height - 1);
    // a tiled picture repeats its rows down the frame
    if (tile != 0) y = y % tile;
    for (int i = 0; i < 8; i++) begin
      x = clamp(8 * strip - 28 + i, 0, 8 * width - 1);
      data[8*i +: 8] = picture_memory[base + y * width + x / 8][8*(x % 8) +: 8];
    end
    return {beat == 0, data};
  endfunction

  function automatic logic [64:0] source_data(input int stream);
    if (stream == 3) return {33'd0, vector_memory[vector_base + source_index[3]]};
    return chunk_beat(chunk_now[stream], chunk_offset[stream]);
  endfunction

  // The transfer that a segment's source offers first, without first set
  function automatic logic [64:0] lead_data(input int index, input int stream);
    logic [31:0] span;
    if (index >= segment_count) return 65'h0;
    if (stream == 3) return {33'd0, vector_memory[segment_word(index, 7)]};
    span = segment_word(index, 9 + stream);
    return chunk_beat(int'(span[31:16]), 0);
  endfunction

  // Case loading
  task automatic load_case(input string folder);
    logic [31:0] identity;
    bit ok;
    string base_dir;
    csr_access(1'b0, ADDR_IDENTITY, 32'h0, 1'b0, identity, ok);
    revision = int'(identity[15:8]);
    candidates = int'(identity[7:0]);
    if (identity[31:16] !== 16'h0CC0) fail($sformatf("IDENTITY reads %h", identity));

    base_dir = $sformatf("tests/cases/%s", folder);
    case_dir = base_dir;
    manifest[0] = 32'h0;
    $readmemh({case_dir, "/run.hex"}, manifest);
    if (manifest[0] !== FORMAT_TAG) begin
      $display("BENCH FAIL: no case files in %s", case_dir);
      $fatal(1, "case files missing");
    end
    if (manifest[1] == 1) begin
      // a revision whose cases equal an earlier one's reads that folder
      if (revision >= 1 && revision <= int'(manifest[3]))
        case_dir = $sformatf("%s/rev%0d", base_dir, manifest[3 + revision]);
      else
        case_dir = $sformatf("%s/rev%0d", base_dir, revision);
      manifest[0] = 32'h0;
      $readmemh({case_dir, "/run.hex"}, manifest);
      if (manifest[0] !== FORMAT_TAG) begin
        $display("BENCH FAIL: no case files for revision %0d in %s", revision, base_dir);
        $fatal(1, "case files missing");
      end
    end
    if (manifest[2] != candidates) begin
      $display("BENCH FAIL: the cases are for %0d candidates, the design has %0d", manifest[2], candidates);
      $fatal(1, "case files do not fit the design");
    end

    $readmemh({case_dir, "/pictures.hex"}, picture_memory);
    $readmemh({case_dir, "/raw.hex"}, raw_memory);
    $readmemh({case_dir, "/chunks.hex"}, chunk_memory);
    $readmemh({case_dir, "/vectors.hex"}, vector_memory);
    $readmemh({case_dir, "/cycles.hex"}, cycle_memory);
    $readmemh({case_dir, "/records.hex"}, record_memory);
    $readmemh({case_dir, "/events.hex"}, event_memory);
    segment_count = manifest[4];
    event_count = manifest[5];
    has_alternates = manifest[8][0];
    has_figure = manifest[8][1];
    has_test_mode = manifest[8][2];
    has_steady = manifest[8][3];
    if (has_steady) $readmemh({case_dir, "/steady.hex"}, steady_memory);

    // far-field figures, three words each after the segments, kept over the cases of the run
    far_case_first = far_count;
    if (far_count + int'(manifest[15][15:8]) > FAR_FIGURES) begin
      $display("BENCH FAIL: %0d far-field figures, the bench holds %0d", far_count + int'(manifest[15][15:8]),
               FAR_FIGURES);
      $fatal(1, "case files do not fit the bench");
    end
    for (int far = 0; far < int'(manifest[15][15:8]); far++) begin
      far_code[far_count] = manifest[MANIFEST_HEADER + SEGMENT_WORDS * segment_count + 3 * far];
      far_first_record[far_count] = int'(manifest[MANIFEST_HEADER + SEGMENT_WORDS * segment_count + 3 * far + 1]);
      far_last_record[far_count] = int'(manifest[MANIFEST_HEADER + SEGMENT_WORDS * segment_count + 3 * far + 2]);
      far_count++;
    end
    if (has_alternates) $readmemh({case_dir, "/alternates.hex"}, alternate_memory);
    $display("run %s, revision %0d, %0d candidates, %0d segments, %0d events, cases in %s",
             test_name, revision, candidates, segment_count, event_count, case_dir);
    deadline = $realtime + (real'(manifest[12]) + 20000.0) * core_period_ns * 1.2 * 1ns;
  endtask

  // Cases that a run plays after its own, each from a reset of both domains
  function automatic string further_case(input string test, input int index);
    case (test)
      "workload": begin
        if ($test$plusargs("first_case_only")) return "";
        if (index == 0) return "far_fields";
        if (index == 1) return "window_fields";
      end
      "frame_saturated": if (index == 0) return "frame_alternating";
      "frame_window_a": begin
        if (index == 0) return "frame_window_b";
        if (index == 1) return "frame_window_b_top";
      end
      "frame_edges": if (index == 0) return "credit_wait";
      "neighbors": if (index == 0) return "margins";
      "long_frames": begin
        if (index == 0) return "frame_count";
        if (index == 1) return "ring_limit";
      end
      default: ;
    endcase
    return "";
  endfunction

  // Segment start at cycle 0
  task automatic start_segment();
    segment++;
    cycle = 0;
    armed = 1'b0;
    segment_cycles = segment_word(segment, 1);
    segment_exact = segment_word(segment, 2);
    segment_end = segment_word(segment, 3);
    record_base = segment_word(segment, 4);
    records_in_segment = segment_word(segment, 5);
    minimum_records = segment_word(segment, 6);
    taken_records = segment_word(segment, 13);
    vector_base = segment_word(segment, 7);
    source_total[3] = segment_word(segment, 8);
    steady = (segment_word(segment, 14) & 1) != 0;
    frame_columns = (segment_word(segment, 14) >> 8) & 255;
    frame_rows = (segment_word(segment, 14) >> 16) & 127;
    port_crc = 32'hFFFF_FFFF;
    for (int row = 0; row < FRAME_ROWS; row++) row_take[row] = -1;
    for (int stream = 0; stream < 3; stream++) begin
      logic [31:0] span;
      span = segment_word(segment, 9 + stream);
      chunk_now[stream] = int'(span[31:16]);
      chunk_end[stream] = int'(span[31:16]) + int'(span[15:0]);
      chunk_offset[stream] = 0;
      source_total[stream] = 0;
      for (int chunk = chunk_now[stream]; chunk < chunk_end[stream]; chunk++)
        source_total[stream] += int'(chunk_memory[chunk][31:0]);
    end
    // Each source has held its first transfer since before cycle 0
    for (int stream = 0; stream < 4; stream++) begin
      source_index[stream] = 0;
      previous_valid[stream] = source_total[stream] > 0;
    end
    previous_ready = 4'b0;
    record_next = record_base;
    head_offered = 1'b0;
    previous_take = -1;
    ready_stopped = 1'b0;
    records_stopped = 1'b0;
    $display("segment %0d starts at %0t: %0d cycles, %0d records", segment, $time, segment_cycles,
             records_in_segment);
  endtask

  task automatic advance_source(input int stream);
    source_index[stream]++;
    if (stream < 3) begin
      chunk_offset[stream]++;
      if (chunk_offset[stream] == int'(chunk_memory[chunk_now[stream]][31:0])) begin
        chunk_now[stream]++;
        chunk_offset[stream] = 0;
      end
    end
  endtask

  // Events of the current segment and cycle
  task automatic fire_events();
    logic [255:0] entry;
    csr_op_t op;
    while (next_event < event_count) begin
      entry = event_memory[next_event];
      if (entry[255:224] != (segment < 0 ? BEFORE_FIRST : 32'(segment))) break;
      if (int'(entry[223:192]) != cycle) break;
      next_event++;
      op.kind = entry[191:160];
      op.a = entry[159:128];
      op.b = entry[127:96];
      op.c = entry[95:64];
      op.d = entry[63:32];
      op.e = entry[31:0];
      case (op.kind)
        EV_WRITE, EV_READ, EV_CFG_RESET: csr_queue.push_back(op);
        EV_CORE_RESET: begin
          core_rst_n = 1'b0;
          reset_hold = int'(op.a);
          reset_flags = op.b;
          reset_probe = op.c;
          $display("core reset asserted at %0t", $time);
          // A hold of 0 is a pulse shorter than a clock period, between two edges of core_clk. The
          // release and its flags then follow at the next falling edge as usual.
          if (reset_hold == 0) begin
            reset_hold = 1;
            fork
              begin
                #(SHORT_RESET_NS * 1ns) core_rst_n = 1'b1;
                reset_released = $realtime;
              end
            join_none
          end
        end
        EV_ARM: begin
          armed = 1'b1;
          armed_cycles = 0;
          reset_armed = 1'b0;
        end
        default: fail($sformatf("unknown event kind %0d", op.kind));
      endcase
    end
  endtask

  task automatic release_core_reset();
    csr_op_t op;
    if (reset_hold == 0) return;
    reset_hold--;
    if (reset_hold != 0) return;
    if (core_rst_n !== 1'b1) reset_released = $realtime;
    core_rst_n = 1'b1;
    $display("core reset released at %0t", $time);
    if (reset_flags[0]) begin
      op = '{kind: EV_READ, a: ADDR_CONTROL, b: reset_probe, c: 32'hFFFF_FFFF, d: 0, e: 0};
      csr_queue.push_front(op);
    end
    if (reset_flags[1]) begin
      armed = 1'b1;
      armed_cycles = 0;
      reset_armed = 1'b1;
    end
  endtask

  // One core cycle between two segments, or before the first
  task automatic idle_cycle(output bit started);
    real after_release;
    started = 1'b0;
    if (armed && ready === 4'b1111) begin
      // this falling edge lies half a cycle into cycle 0
      after_release = ($realtime - reset_released) / (core_period_ns * 1ns) - 0.5;
      if (reset_armed && after_release > RESET_START_CYCLES)
        fail($sformatf("cycle 0 came %0.1f cycles after the core reset's release", after_release));
      reset_armed = 1'b0;
      if (segment + 1 >= segment_count) begin
        fail("a new run started after the last segment");
      end else begin
        start_segment();
        started = 1'b1;
      end
      return;
    end
    if (ready !== 4'b0000) fail($sformatf("ready %b while the core is idle", ready));
    if (rec_valid !== 1'b0) fail("rec_valid while the core is idle");
    if (rec_data !== 128'h0) fail("rec_data not zero while rec_valid is low");
    if (armed) begin
      armed_cycles++;
      if (armed_cycles == START_TIMEOUT) fail("the core did not start a run");
    end
    if (segment >= 0 && !armed && cycle > segment_end && segment + 1 < segment_count)
      fail("no new run started before the end of the segment");

    // A reader and an estimator that hold the next run's first transfers, which have no first
    // bit. Nothing may be taken, and in the new run's cycle 0 every stream drops its own.
    source_valid = 4'b1111;
    for (int stream = 0; stream < 4; stream++) source_word[stream] = lead_data(segment + 1, stream);
    rec_ready_drive = 1'b1;
  endtask

  // CRC-32 of zlib, one port line of three bytes at a time
  function automatic logic [31:0] fold_line(input logic [31:0] crc, input logic [23:0] line);
    for (int bit_index = 0; bit_index < 24; bit_index++)
      crc = (crc[0] ^ line[bit_index]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  // One core cycle of a segment, compared with the model
  task automatic active_cycle();
    logic [19:0] line;
    logic [191:0] entry;
    logic [3:0] valid_now;
    logic [3:0] accepted;
    logic [3:0] offer;
    logic [3:0] expected_ready;
    logic [3:0] expected_valid;
    logic expected_rec_valid;
    logic [255:0] head;
    logic [127:0] alternate;
    bit exact;
    bit taken;
    int frame_id;
    int bound;

    exact = cycle < segment_exact;
    line = steady ? 20'h0001F : cycle_memory[segment_word(segment, 0) + cycle];
    offer = line[3:0];
    expected_ready = line[11:8];
    expected_valid = line[15:12];
    expected_rec_valid = line[16];

    // sources: valid while data remain, held until taken
    accepted = previous_valid & previous_ready;
    for (int stream = 0; stream < 4; stream++)
      if (accepted[stream]) advance_source(stream);
    for (int stream = 0; stream < 4; stream++) begin
      valid_now[stream] = source_index[stream] < source_total[stream]
                          && ((previous_valid[stream] && !accepted[stream]) || offer[stream]);
      source_word[stream] = valid_now[stream] ? source_data(stream) : 65'h0;
    end
    source_valid = valid_now;
    rec_ready_drive = line[4];

    // ready outputs
    if (steady) begin
      port_crc = fold_line(port_crc, {7'd0, rec_valid, valid_now, ready, 3'd0, rec_ready_drive, offer});
    end else if (exact) begin
      if (ready !== expected_ready) fail($sformatf("ready %b, model %b", ready, expected_ready));
      if (valid_now !== expected_valid)
        fail($sformatf("sources offer %b, the model's sources %b", valid_now, expected_valid));
    end else begin
      // after a clear: the model's readies until they all fall, then none
      if (ready_stopped) begin
        if (ready !== 4'b0000) fail($sformatf("ready %b after the readies fell", ready));
      end else if (ready === 4'b0000 && expected_ready !== 4'b0000) begin
        ready_stopped = 1'b1;
      end else if (ready !== expected_ready) begin
        fail($sformatf("ready %b, model %b", ready, expected_ready));
      end
      if (!ready_stopped && cycle >= segment_exact + CLEAR_LATENCY && ready !== 4'b0000)
        fail("readies still high after the clear");
    end

    // output record
    if (rec_valid === 1'b1 && record_next < record_base + records_in_segment && !records_stopped) begin
      if (steady) begin
        // a steady record is taken 11 cycles after its token
        entry = steady_memory[record_next];
        head = {16'(64 * segment), 16'h0, entry[191:160] - 32'd11, entry[191:160], entry[191:160], entry[127:0]};
      end else begin
        head = record_memory[record_next];
      end
      alternate = has_alternates ? alternate_memory[record_next] : head[127:0];
      frame_id = int'(head[255:240]);
      if (!steady && !expected_rec_valid) fail("rec_valid high, model low");
      if (!head_offered) begin
        // the queue rule: 11 cycles after the token, or once the record ahead has gone
        bound = int'(head[223:192]) + RECORD_LATENCY;
        if (previous_take + 1 > bound) bound = previous_take + 1;
        if (keep_going && cycle > bound)
          fail($sformatf("record %0d offered in cycle %0d, later than cycle %0d", record_next - record_base, cycle, bound));
        else
          assert (cycle <= bound)
          else $error("record %0d offered in cycle %0d, later than cycle %0d", record_next - record_base, cycle, bound);
        head_offered = 1'b1;
      end
      frame_seen[frame_id] = 1'b1;
      if (rec_data !== head[127:0]) frame_new[frame_id] = 1'b0;
      if (rec_data !== alternate) frame_old[frame_id] = 1'b0;
      if (rec_data !== head[127:0] && rec_data !== alternate)
        fail($sformatf("rec_data %h, model %h", rec_data, head[127:0]));
      taken = rec_ready_drive;
      if (taken) begin
        if (cycle != int'(head[159:128]))
          fail($sformatf("record %0d taken in cycle %0d, model %0d", record_next - record_base, cycle,
                         int'(head[159:128])));
        if (record_next == manifest[9]) figure_first_take = cycle;
        if (record_next == manifest[10]) figure_last_take = cycle;
        if (record_next == manifest[13]) figure_frame_take = cycle;
        for (int pan = 0; pan < PAN_FIGURES; pan++) begin
          if (record_next == manifest[16 + 2 * pan]) pan_first_take[pan] = cycle;
          if (record_next == manifest[17 + 2 * pan]) pan_last_take[pan] = cycle;
        end
        for (int far = far_case_first; far < far_count; far++) begin
          if (record_next == far_first_record[far]) far_first_take[far] = cycle;
          if (record_next == far_last_record[far]) far_last_take[far] = cycle;
        end
        if (steady) begin
          if (~port_crc !== entry[159:128])
            fail($sformatf("ports differ from the model's in cycles %0d to %0d", previous_take + 1, cycle));
          port_crc = 32'hFFFF_FFFF;
          if ((record_next - record_base) % frame_columns == frame_columns - 1)
            row_take[(record_next - record_base) / frame_columns] = cycle;
        end
        records_compared++;
        record_next++;
        head_offered = 1'b0;
        previous_take = cycle;
      end
    end else if (rec_valid === 1'b1) begin
      fail("a record beyond the model's");
    end else begin
      if (rec_valid !== 1'b0) fail("rec_valid unknown");
      if (rec_data !== 128'h0) fail("rec_data not zero while rec_valid is low");
      if (!steady && expected_rec_valid) begin
        if (exact || head_offered) fail("rec_valid low, model high");
        else records_stopped = 1'b1;
      end
    end

    cycles_compared++;
    previous_valid = valid_now;
    previous_ready = ready;
  endtask

  task automatic end_segment();
    int delivered;
    int handed;
    logic [31:0] expected;
    delivered = record_next - record_base;

    // the next segment's sources take up where these stopped
    for (int stream = 0; stream < 4; stream++) begin
      expected = segment_word(segment, 16 + stream);
      handed = source_index[stream] + int'(previous_valid[stream] & previous_ready[stream]);
      if (expected != NOT_COUNTED && handed != int'(expected))
        fail($sformatf("stream %0d took %0d transfers in the segment, model %0d", stream, handed, expected));
    end
    if (delivered < minimum_records)
      fail($sformatf("%0d records delivered, at least %0d expected", delivered, minimum_records));
    if (segment_exact == segment_cycles && delivered != taken_records)
      fail($sformatf("%0d records delivered, model %0d", delivered, taken_records));
    if (steady) begin
      if (~port_crc !== segment_word(segment, 15))
        fail($sformatf("ports differ from the model's in cycles %0d to %0d", previous_take + 1, cycle));
      if (delivered == records_in_segment) report_frame();
    end
    $display("segment %0d: %0d of %0d records taken by cycle %0d, %0d mismatches", segment, delivered,
             taken_records, segment_cycles, segment_errors);
    segment_errors = 0;
  endtask

  // Both resets together, then the core reset alone for 8 more core cycles
  task automatic reset_both(input int pulses);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (4) @(negedge cfg_clk);
      if (pulse < pulses - 1) begin
        cfg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) @(negedge cfg_clk);
      end
    end
    checks_on = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
  endtask

  // One case folder, from its first event to its last segment's end
  task automatic play_case(input string folder);
    int limit_cycles;
    bit started;
    segment = -1;
    cycle = 0;
    armed = 1'b0;
    next_event = 0;
    reset_hold = 0;
    for (int id = 0; id < FRAME_IDS; id++) begin
      frame_seen[id] = 1'b0;
      frame_new[id] = 1'b1;
      frame_old[id] = 1'b1;
    end
    case_name = folder;
    load_case(folder);
    loaded = 1'b1;
    limit_cycles = manifest[12];

    forever begin
      @(negedge core_clk);
      release_core_reset();
      fire_events();
      #0.1;
      if (segment == segment_count - 1 && cycle >= segment_end && cycle >= segment_cycles) break;
      started = 1'b0;
      if (!(segment >= 0 && cycle < segment_cycles)) idle_cycle(started);
      if (started || (segment >= 0 && cycle < segment_cycles)) begin
        active_cycle();
        if (cycle == segment_cycles - 1) end_segment();
      end
      if (errors >= ERROR_LIMIT && !keep_going) break;
      limit_cycles--;
      if (limit_cycles == 0) begin
        fail("watchdog: the run took longer than its case allows");
        break;
      end
      cycle++;
    end

    // let the register port finish its queue
    for (int wait_cycles = 0; wait_cycles < 400 && (csr_queue.size() != 0 || csr_busy); wait_cycles++)
      @(negedge core_clk);
    if (csr_queue.size() != 0 || csr_busy) fail("register accesses left over");
    if (next_event != event_count && errors < ERROR_LIMIT)
      fail($sformatf("%0d events never fired", event_count - next_event));
    check_frames();
    source_valid = 4'b0;
    for (int stream = 0; stream < 4; stream++) source_word[stream] = 65'h0;
  endtask

  // Main sequence
  initial begin : main
    string folder;
    source_valid = 4'b0;
    for (int stream = 0; stream < 4; stream++) source_word[stream] = 65'h0;
    rec_ready_drive = 1'b0;
    figure_first_take = -1;
    figure_last_take = -1;
    figure_frame_take = -1;
    for (int pan = 0; pan < PAN_FIGURES; pan++) begin
      pan_first_take[pan] = -1;
      pan_last_take[pan] = -1;
    end
    for (int far = 0; far < FAR_FIGURES; far++) begin
      far_first_take[far] = -1;
      far_last_take[far] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Diagnosis only: carry on past the mismatch limit, so that every segment and figure is seen
    keep_going = $test$plusargs("keep_going");

    // Reset twice from an unknown start. The second assertion gives the synchronized resets a
    // falling edge, which flops with an asynchronous reset need when a start left them low.
    #1;
    reset_both(2);
    folder = test_name;
    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("%s_seed%0d", folder, seed);
    play_case(folder);
    if (has_test_mode && errors == 0) test_mode();
    if (has_figure && (errors == 0 || keep_going)) report_figures();

    for (int index = 0; further_case(test_name, index) != ""; index++) begin
      if (errors >= ERROR_LIMIT && !keep_going) break;
      reset_both(1);
      play_case(further_case(test_name, index));
    end
    if (row_figures && (errors == 0 || keep_going)) report_row_cycles();
    finish_run();
  end

  // Frames that may see either register set must match one of them whole
  task automatic check_frames();
    for (int id = 0; id < FRAME_IDS; id++) begin
      if (!frame_seen[id]) continue;
      frames_checked++;
      if (!has_alternates) continue;
      if (!frame_new[id] && !frame_old[id])
        fail($sformatf("frame %0d matches neither register set", id));
      else if (frame_new[id] != frame_old[id])
        $display("frame %0d used the %s values", id, frame_new[id] ? "new" : "old");
    end
  endtask

  task automatic report_figures();
    int row_cycles;

    // scene frame
    row_cycles = (figure_last_take - figure_first_take) / manifest[11];
    worst_row = row_cycles;
    row_figures = 1'b1;
    $display("FIGURE row_cycles_scene %0d", row_cycles);
    $display("FIGURE cycles %0d", figure_frame_take + 1);
    if (row_cycles > int'(manifest[14])) fail($sformatf("a row takes %0d cycles, budget %0d", row_cycles, manifest[14]));

    // steady pans, one block row each, against the same budget
    for (int pan = 0; pan < int'(manifest[15][7:0]); pan++) begin
      row_cycles = pan_last_take[pan] - pan_first_take[pan];
      $display("FIGURE %s %0d", pan_names[pan], row_cycles);
      if (pan_first_take[pan] < 0 || pan_last_take[pan] < 0)
        fail($sformatf("no takes for %s", pan_names[pan]));
      else if (row_cycles > int'(manifest[14]))
        fail($sformatf("a pan row takes %0d cycles, budget %0d", row_cycles, manifest[14]));
    end
  endtask

  // Whole frame of a steady segment: cycle 0 to the take of its last record, and the worst row
  // whose blocks have all three neighbor rows, each held to its budget
  task automatic report_frame();
    int frame_cycles;
    int row_cycles;
    int worst;
    int worst_index;
    frame_cycles = row_take[frame_rows - 1] + 1;
    worst = 0;
    worst_index = 0;
    for (int row = 1; row < frame_rows - 1; row++) begin
      row_cycles = row_take[row] - row_take[row - 1];
      if (row_cycles > worst) begin
        worst = row_cycles;
        worst_index = row;
      end
    end
    $display("FIGURE %s_cycles %0d", case_name, frame_cycles);
    $display("FIGURE %s_row_cycles %0d", case_name, worst);
    if (frame_cycles > int'(manifest[24]))
      fail($sformatf("the frame takes %0d cycles, budget %0d", frame_cycles, manifest[24]));
    if (worst > int'(manifest[14]))
      fail($sformatf("block row %0d takes %0d cycles, budget %0d", worst_index, worst, manifest[14]));
    if (worst > frame_worst_row) frame_worst_row = worst;
  endtask

  function automatic string far_name(input logic [31:0] code);
    case (int'(code[15:8]))
      FIELD_SATURATED: return "row_cycles_saturated";
      FIELD_ALTERNATING: return "row_cycles_alternating";
      FIELD_LATE: return "row_cycles_late";
      FIELD_WINDOW_A: return $sformatf("row_cycles_window_a_row%0d", code[7:0]);
      FIELD_WINDOW_B: return $sformatf("row_cycles_window_b_row%0d", code[7:0]);
      FIELD_WINDOW_A_TOP: return $sformatf("row_cycles_window_a_top_row%0d", code[7:0]);
      FIELD_WINDOW_B_TOP: return $sformatf("row_cycles_window_b_top_row%0d", code[7:0]);
      default: return $sformatf("row_cycles_far%0d", code[7:0]);
    endcase
  endfunction

  // A far-field row over the budget does not fail the run, because a failing workload run would
  // stop the gate-level, coverage and mutant checks. The sign-off goal on row_cycles judges it.
  task automatic report_row_cycles();
    int row_cycles;
    for (int far = 0; far < far_count; far++) begin
      if (far_first_take[far] < 0 || far_last_take[far] < 0) begin
        fail($sformatf("no takes for %s", far_name(far_code[far])));
        continue;
      end
      row_cycles = far_last_take[far] - far_first_take[far];
      $display("FIGURE %s %0d", far_name(far_code[far]), row_cycles);
      if (row_cycles > worst_row) worst_row = row_cycles;
    end
    if (frame_worst_row > worst_row) worst_row = frame_worst_row;
    $display("FIGURE row_cycles %0d", worst_row);
  endtask

  task automatic finish_run();
    $display("compared %0d cycles and %0d records in %0d frames", cycles_compared, records_compared,
             frames_checked);
    finished = 1'b1;
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Test mode with both resets asserted: the bypassed synchronizers hold every port quiet.
  task automatic test_mode();
    source_valid = 4'b0000;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    @(negedge core_clk);
    scan_mode = 1'b1;
    for (int step = 0; step < 24; step++) begin
      @(negedge core_clk);
      scan_en = step[0];
      scan_in = 8'($urandom());
      #0.1;
      if (ready !== 4'b0000 || rec_valid !== 1'b0 || csr_ack !== 1'b0)
        fail("a port is active in test mode during both resets");
    end
    scan_en = 1'b0;
    scan_in = 8'h00;

    // The register side must now run on core_clk, so it answers with cfg_clk stopped
    cfg_clock_on = 1'b0;
    repeat (4) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    test_mode_access(1'b0, ADDR_IDENTITY, 32'h0, {16'h0CC0, 8'(revision), 8'(candidates)});
    test_mode_access(1'b1, ADDR_PHASE, 32'h5, 32'h0);
    test_mode_access(1'b0, ADDR_PHASE, 32'h0, 32'h5);
    cfg_rst_n = 1'b0;
    @(negedge core_clk);
    scan_mode = 1'b0;
    cfg_clock_on = 1'b1;
    repeat (4) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      #0.1;
      if (ready !== 4'b0000 || rec_valid !== 1'b0) fail("the core started without enable after test mode");
    end
    $display("test mode: ports quiet in both resets, register port on core_clk");
  endtask

  // One access in test mode, on core_clk: acknowledged in the next cycle and for that cycle only
  task automatic test_mode_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                  input logic [31:0] expected);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    @(negedge core_clk);
    if (csr_ack !== 1'b1) fail($sformatf("no acknowledge on core_clk in test mode for address %h", address));
    else if (csr_rdata !== expected)
      fail($sformatf("address %h reads %h in test mode, expected %h", address, csr_rdata, expected));
    csr_release();
    @(negedge core_clk);
    if (csr_ack !== 1'b0) fail("csr_ack longer than one cycle in test mode");
  endtask

  // Register port driver
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input bit continued, output logic [31:0] read_data, output bit ok);
    int waited;
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 40);
    ok = csr_ack === 1'b1;
    read_data = csr_rdata;
    if (!ok) fail($sformatf("no acknowledge for address %h", address));
    else if (waited != (continued ? 2 : 1))
      fail($sformatf("acknowledge for address %h after %0d cycles", address, waited));
    if (ok && write && read_data !== 32'h0) fail("csr_rdata not zero for a write");
  endtask

  task automatic csr_release();
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 8'h0;
    csr_wdata = 32'h0;
  endtask

  task automatic cfg_reset(input csr_op_t op);
    logic [31:0] read_data;
    bit ok;
    bit acknowledged;
    int edges;
    if (op.a != NO_WRITE) begin
      csr_access(1'b1, op.a[7:0], op.b, 1'b0, read_data, ok);
      csr_release();
    end
    #(op.c * 1ps);
    cfg_rst_n = 1'b0;
    $display("configuration reset asserted at %0t", $time);
    if (op.e == PROBE_HELD) begin
      csr_req = 1'b1;
      csr_we = 1'b0;
      csr_addr = ADDR_PHASE;
    end
    repeat (int'(op.d)) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    if (op.e == PROBE_AFTER) begin
      csr_req = 1'b1;
      csr_we = 1'b0;
      csr_addr = ADDR_PHASE;
    end
    if (op.e == PROBE_HELD || op.e == PROBE_AFTER) begin
      acknowledged = 1'b0;
      edges = 0;
      while (!acknowledged && edges < 12) begin
        @(negedge cfg_clk);
        edges++;
        if (csr_ack === 1'b1) begin
          acknowledged = 1'b1;
          if (edges <= 2) fail($sformatf("csr_ack %0d cycles after the configuration reset", edges));
          if (csr_rdata !== 32'h8) fail($sformatf("PHASE reads %h after the configuration reset", csr_rdata));
        end
      end
      if (!acknowledged) fail("request across the configuration reset never acknowledged");
      csr_release();
    end else begin
      repeat (3) @(negedge cfg_clk);
    end
  endtask

  // Expected value, the other value (flag bit 0) or the last value of the address that passed (flag
  // bit 2)
  function automatic bit read_matches(input csr_op_t op, input logic [31:0] data);
    if ((data & op.c) === (op.b & op.c)) return 1'b1;
    if (op.e[0] && (data & op.c) === (op.d & op.c)) return 1'b1;
    return op.e[2] && (data & op.c) === (last_read[op.a[7:2]] & op.c);
  endfunction

  // An access may keep the request high into the next one, a write or a read
  function automatic bit chained_next();
    return csr_queue.size() != 0 && (csr_queue[0].kind == EV_WRITE || csr_queue[0].kind == EV_READ);
  endfunction

  initial begin : register_port
    csr_op_t op;
    logic [31:0] read_data;
    bit ok;
    bit keep;
    csr_release();
    forever begin
      @(negedge cfg_clk);
      keep = 1'b0;
      while (csr_queue.size() != 0) begin
        op = csr_queue.pop_front();
        csr_busy = 1'b1;
        case (op.kind)
          EV_WRITE: begin
            csr_access(1'b1, op.a[7:0], op.b, keep, read_data, ok);
            keep = op.d[0] && chained_next();
          end
          EV_READ: begin
            csr_access(1'b0, op.a[7:0], 32'h0, keep, read_data, ok);
            if (ok && read_matches(op, read_data))
              last_read[op.a[7:2]] = read_data;
            else if (ok)
              fail($sformatf("address %h reads %h, expected %h under mask %h", op.a[7:0], read_data, op.b, op.c));
            keep = op.e[1] && chained_next();
          end
          EV_CFG_RESET: begin
            cfg_reset(op);
            keep = 1'b0;
          end
          default: fail("unknown register operation");
        endcase
        if (!keep) begin
          csr_release();
          break;
        end
      end
      csr_busy = csr_queue.size() != 0;
    end
  end

  // Protocol checks
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                   rec_valid && !rec_ready_drive |=> rec_valid && $stable(rec_data))
  else $error("rec_valid fell or rec_data changed before the record was taken");

  assert property (@(posedge core_clk) disable iff (!checks_on) !rec_valid |-> rec_data == 128'h0)
  else $error("rec_data not zero while rec_valid is low");

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   !core_rst_n |-> ready == 4'b0000 && !rec_valid)
  else $error("a port offers or accepts a transfer during the core reset");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) !cfg_rst_n |-> !csr_ack)
  else $error("csr_ack during the configuration reset");

  assert property (@(posedge cfg_clk) disable iff (!checks_on || !cfg_rst_n) csr_ack |=> !csr_ack)
  else $error("csr_ack longer than one cycle");

  assert property (@(posedge cfg_clk) disable iff (!checks_on || !cfg_rst_n) csr_ack |-> $past(csr_req))
  else $error("csr_ack without a request");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) !csr_ack |-> csr_rdata == 32'h0)
  else $error("csr_rdata not zero without csr_ack");

  // Watchdog on simulated time, in case the core clock loop itself stops
  initial begin : watchdog
    wait (loaded);
    while (!finished && $realtime < deadline) #(1us);
    if (!finished) begin
      $display("BENCH FAIL: watchdog at %0t", $time);
      $fatal(1, "watchdog");
    end
  end

endmodule
