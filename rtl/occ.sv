// Occlusion classifier top level. The front half (vector rows, candidate
// table, sequencer and the three windows) puts one row per frame per cycle on
// the row bus, and the back half (three lanes, match error, classifier and
// the output queue) turns each block's rows into one record. The core runs
// behind a root clock gate that stays open while the block is enabled or
// anything is still in the row pipeline. The output queue has a gate of its
// own on the ungated clock, so a record that waits for the interpolator
// after enable is cleared keeps only the queue clocked.
module occ #(
  parameter int CANDIDATES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         fill_prev_valid,
  input  logic         fill_prev_first,
  input  logic [63:0]  fill_prev_data,
  output logic         fill_prev_ready,
  input  logic         fill_cur_valid,
  input  logic         fill_cur_first,
  input  logic [63:0]  fill_cur_data,
  output logic         fill_cur_ready,
  input  logic         fill_next_valid,
  input  logic         fill_next_first,
  input  logic [63:0]  fill_next_data,
  output logic         fill_next_ready,

  input  logic         vec_valid,
  input  logic [31:0]  vec_data,
  output logic         vec_ready,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic cfg_clock;
  logic cfg_reset_n;
  logic core_reset_n;
  logic gated_clk;
  logic queue_clk;

  // Configuration crossing
  logic [52:0] config_word;
  logic        copy_start;
  logic        copy_busy;
  logic        resend;
  logic [8:0]  status_word;
  logic        shadow_enable;
  logic [3:0]  shadow_phase;
  logic [7:0]  shadow_columns;
  logic [6:0]  shadow_rows;
  logic [12:0] shadow_match;
  logic [11:0] shadow_margin;
  logic [7:0]  shadow_gain;

  // Root and queue gate enables
  logic core_active;
  logic core_active_next;
  logic status_active;
  logic queue_active;
  logic sequencer_busy;
  logic match_busy;
  logic classifier_busy;
  logic record_busy;

  // Frame control
  logic        active;
  logic        frame_start_now;
  logic        frame_start_on_token;
  logic        frame_begin;
  logic [3:0]  phase;
  logic [7:0]  columns;
  logic [7:0]  columns_last;
  logic [6:0]  rows_last;
  logic [7:0]  strip_last;
  logic [7:0]  frame_count;

  // Fill progress
  logic             token_issue;
  logic [6:0]       block_row;
  logic [7:0]       block_col;
  logic             frame_done;
  logic             token_next_row;
  logic             token_last;
  logic [2:0][4:0]  oldest_groups;
  logic [2:0][15:0] oldest_free;
  logic [2:0][20:0] fill_count;
  logic [2:0]       fill_store;
  logic [2:0]       fill_complete;

  // Marker wait
  logic [2:0]       fill_marker_held;
  logic             vec_marker_held;
  logic             markers_ready;

  // Neighborhood and candidate table
  logic                            neighborhood_complete;
  logic [8:0][30:0]                neighborhood;
  logic                            take;
  logic [CANDIDATES-1:0][19:0]     slot_vector;
  logic [CANDIDATES-1:0][2:0][5:0] slot_x;
  logic [CANDIDATES-1:0][2:0][5:0] slot_y;
  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_x;
  logic [CANDIDATES-1:0][2:0][1:0] slot_frac_y;
  logic [3:0]                      slot_total;
  logic [2:0]                      background_slot;
  logic [19:0]                     background_vector;

  // Row reads
  logic            read_issue;
  logic [2:0][3:0] read_row_third;
  logic [2:0][3:0] read_word;
  logic [2:0][1:0] read_bank;
  logic [2:0][1:0] read_byte;
  logic [2:0][1:0] read_frac_x;
  logic [2:0][1:0] read_frac_y;

  // Row bus
  logic             row_valid;
  logic [3:0]       row_index;
  logic             row_token;
  logic             row_block_start;
  logic             row_first_candidate;
  logic [19:0]      row_vector;
  logic             row_background;
  logic [2:0][95:0] bank_data;
  logic [2:0][1:0]  word_bank;
  logic [2:0][1:0]  byte_offset;
  logic [2:0][1:0]  frac_x;
  logic [2:0][1:0]  frac_y;
  logic [19:0]      block_background;
  logic [19:0]      block_slot0;
  logic [3:0]       block_tested;
  logic             block_frame_first;
  logic [12:0]      block_match;
  logic [11:0]      block_margin;
  logic [7:0]       block_gain;

  // Back half
  logic [2:0]       lane_valid;
  logic [2:0][63:0] lane_pixels;
  logic             candidate_done;
  logic [47:0]      error_previous_current;
  logic [47:0]      error_current_next;
  logic [14:0]      texture;
  logic             record_write;
  logic [127:0]     record;
  logic             record_taken;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Configuration clock, switched to the core clock for scan shift
  occ_clock_mux u_cfg_clock_mux (
    .clk0   (cfg_clk),
    .clk1   (core_clk),
    .select (scan_mode),
    .clk    (cfg_clock)
  );

  occ_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (cfg_reset_n)
  );

  occ_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  // Registers and crossing
  occ_registers #(
    .CANDIDATES (CANDIDATES)
  ) u_registers (
    .clk         (cfg_clock),
    .rst_n       (cfg_reset_n),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .config_word (config_word),
    .copy_start  (copy_start),
    .copy_busy   (copy_busy),
    .resend      (resend),
    .status_word (status_word)
  );

  occ_config_sync u_config_sync (
    .cfg_clk            (cfg_clock),
    .cfg_rst_n          (cfg_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .config_word        (config_word),
    .copy_start         (copy_start),
    .copy_busy          (copy_busy),
    .resend             (resend),
    .status_word        (status_word),
    .shadow_enable      (shadow_enable),
    .shadow_phase       (shadow_phase),
    .shadow_columns     (shadow_columns),
    .shadow_rows        (shadow_rows),
    .shadow_match       (shadow_match),
    .shadow_margin      (shadow_margin),
    .shadow_gain        (shadow_gain),
    .status_active      (status_active),
    .status_frame_count (frame_count)
  );

  // Root clock gate. The sequencer's run flag follows the shadow enable one
  // gated edge later, so it is kept in the enable to let that edge through
  // when the block is disabled with nothing in flight. Both gates stay open
  // in reset, so that the core's flops also see their reset on clock edges
  // in a two-state simulation, where a reset held from time 0 has no edge.
  assign core_active_next = shadow_enable | active | sequencer_busy | match_busy | classifier_busy;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_active <= 1'b1;
    end else begin
      core_active <= core_active_next;
    end
  end

  // Core active for STATUS: the same term, but 0 in reset, where the root
  // gate's enable is held high
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_active <= 1'b0;
    end else begin
      status_active <= core_active_next;
    end
  end

  occ_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Queue gate: open with the root gate, and while a record is written,
  // waits or has just been taken, so that the credit counts the take
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_active <= 1'b1;
    end else begin
      queue_active <= core_active_next | record_write | record_busy | record_taken;
    end
  end

  occ_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_active),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // All four streams hold their markers
  assign markers_ready = (&fill_marker_held) & vec_marker_held;

  // Front half
  occ_sequencer #(
    .CANDIDATES (CANDIDATES)
  ) u_sequencer (
    .clk                   (gated_clk),
    .queue_clk             (queue_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .shadow_enable         (shadow_enable),
    .shadow_phase          (shadow_phase),
    .shadow_columns        (shadow_columns),
    .shadow_rows           (shadow_rows),
    .shadow_match          (shadow_match),
    .shadow_margin         (shadow_margin),
    .shadow_gain           (shadow_gain),
    .active                (active),
    .frame_start_now       (frame_start_now),
    .frame_start_on_token  (frame_start_on_token),
    .frame_begin           (frame_begin),
    .phase                 (phase),
    .columns               (columns),
    .columns_last          (columns_last),
    .rows_last             (rows_last),
    .strip_last            (strip_last),
    .frame_count           (frame_count),
    .token_issue           (token_issue),
    .block_row             (block_row),
    .block_col             (block_col),
    .frame_done            (frame_done),
    .token_next_row        (token_next_row),
    .token_last            (token_last),
    .oldest_groups         (oldest_groups),
    .oldest_free           (oldest_free),
    .fill_count            (fill_count),
    .fill_store            (fill_store),
    .fill_complete         (fill_complete),
    .neighborhood_complete (neighborhood_complete),
    .take                  (take),
    .slot_vector           (slot_vector),
    .slot_x                (slot_x),
    .slot_y                (slot_y),
    .slot_frac_x           (slot_frac_x),
    .slot_frac_y           (slot_frac_y),
    .slot_total            (slot_total),
    .background_slot       (background_slot),
    .background_vector     (background_vector),
    .record_taken          (record_taken),
    .read_issue            (read_issue),
    .read_row_third        (read_row_third),
    .read_word             (read_word),
    .read_bank             (read_bank),
    .read_byte             (read_byte),
    .read_frac_x           (read_frac_x),
    .read_frac_y           (read_frac_y),
    .row_valid             (row_valid),
    .row_index             (row_index),
    .row_token             (row_token),
    .row_block_start       (row_block_start),
    .row_first_candidate   (row_first_candidate),
    .row_vector            (row_vector),
    .row_background        (row_background),
    .block_background      (block_background),
    .block_slot0           (block_slot0),
    .block_tested          (block_tested),
    .block_frame_first     (block_frame_first),
    .block_match           (block_match),
    .block_margin          (block_margin),
    .block_gain            (block_gain),
    .busy                  (sequencer_busy)
  );

  occ_vector_rows u_vector_rows (
    .clk                   (gated_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .active                (active),
    .active_next           (shadow_enable),
    .frame_start_now       (frame_start_now),
    .frame_start_on_token  (frame_start_on_token),
    .frame_begin           (frame_begin),
    .columns               (columns),
    .columns_last          (columns_last),
    .rows_last             (rows_last),
    .vec_valid             (vec_valid),
    .vec_data              (vec_data),
    .vec_ready             (vec_ready),
    .marker_held           (vec_marker_held),
    .markers_ready         (markers_ready),
    .token_issue           (token_issue),
    .take                  (take),
    .neighborhood_complete (neighborhood_complete),
    .neighborhood          (neighborhood)
  );

  occ_candidates #(
    .CANDIDATES (CANDIDATES)
  ) u_candidates (
    .clk               (gated_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .take              (take),
    .neighborhood      (neighborhood),
    .phase             (phase),
    .slot_vector       (slot_vector),
    .slot_x            (slot_x),
    .slot_y            (slot_y),
    .slot_frac_x       (slot_frac_x),
    .slot_frac_y       (slot_frac_y),
    .slot_total        (slot_total),
    .background_slot   (background_slot),
    .background_vector (background_vector)
  );

  occ_window u_window_prev (
    .clk                  (gated_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .active_next          (shadow_enable),
    .frame_start_now      (frame_start_now),
    .frame_start_on_token (frame_start_on_token),
    .frame_begin          (frame_begin),
    .strip_last           (strip_last),
    .rows_last            (rows_last),
    .fill_valid           (fill_prev_valid),
    .fill_first           (fill_prev_first),
    .fill_data            (fill_prev_data),
    .fill_ready           (fill_prev_ready),
    .marker_held          (fill_marker_held[0]),
    .markers_ready        (markers_ready),
    .token_issue          (token_issue),
    .block_row            (block_row),
    .block_col            (block_col),
    .frame_done           (frame_done),
    .token_next_row       (token_next_row),
    .token_last           (token_last),
    .oldest_groups        (oldest_groups[0]),
    .oldest_free          (oldest_free[0]),
    .fill_count           (fill_count[0]),
    .fill_store           (fill_store[0]),
    .fill_complete        (fill_complete[0]),
    .read_issue           (read_issue),
    .read_row_third       (read_row_third[0]),
    .read_word            (read_word[0]),
    .read_bank            (read_bank[0]),
    .read_byte            (read_byte[0]),
    .read_frac_x          (read_frac_x[0]),
    .read_frac_y          (read_frac_y[0]),
    .bank_data            (bank_data[0]),
    .word_bank            (word_bank[0]),
    .byte_offset          (byte_offset[0]),
    .frac_x               (frac_x[0]),
    .frac_y               (frac_y[0])
  );

  occ_window u_window_cur (
    .clk                  (gated_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .active_next          (shadow_enable),
    .frame_start_now      (frame_start_now),
    .frame_start_on_token (frame_start_on_token),
    .frame_begin          (frame_begin),
    .strip_last           (strip_last),
    .rows_last            (rows_last),
    .fill_valid           (fill_cur_valid),
    .fill_first           (fill_cur_first),
    .fill_data            (fill_cur_data),
    .fill_ready           (fill_cur_ready),
    .marker_held          (fill_marker_held[1]),
    .markers_ready        (markers_ready),
    .token_issue          (token_issue),
    .block_row            (block_row),
    .block_col            (block_col),
    .frame_done           (frame_done),
    .token_next_row       (token_next_row),
    .token_last           (token_last),
    .oldest_groups        (oldest_groups[1]),
    .oldest_free          (oldest_free[1]),
    .fill_count           (fill_count[1]),
    .fill_store           (fill_store[1]),
    .fill_complete        (fill_complete[1]),
    .read_issue           (read_issue),
    .read_row_third       (read_row_third[1]),
    .read_word            (read_word[1]),
    .read_bank            (read_bank[1]),
    .read_byte            (read_byte[1]),
    .read_frac_x          (read_frac_x[1]),
    .read_frac_y          (read_frac_y[1]),
    .bank_data            (bank_data[1]),
    .word_bank            (word_bank[1]),
    .byte_offset          (byte_offset[1]),
    .frac_x               (frac_x[1]),
    .frac_y               (frac_y[1])
  );

  occ_window u_window_next (
    .clk                  (gated_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .active_next          (shadow_enable),
    .frame_start_now      (frame_start_now),
    .frame_start_on_token (frame_start_on_token),
    .frame_begin          (frame_begin),
    .strip_last           (strip_last),
    .rows_last            (rows_last),
    .fill_valid           (fill_next_valid),
    .fill_first           (fill_next_first),
    .fill_data            (fill_next_data),
    .fill_ready           (fill_next_ready),
    .marker_held          (fill_marker_held[2]),
    .markers_ready        (markers_ready),
    .token_issue          (token_issue),
    .block_row            (block_row),
    .block_col            (block_col),
    .frame_done           (frame_done),
    .token_next_row       (token_next_row),
    .token_last           (token_last),
    .oldest_groups        (oldest_groups[2]),
    .oldest_free          (oldest_free[2]),
    .fill_count           (fill_count[2]),
    .fill_store           (fill_store[2]),
    .fill_complete        (fill_complete[2]),
    .read_issue           (read_issue),
    .read_row_third       (read_row_third[2]),
    .read_word            (read_word[2]),
    .read_bank            (read_bank[2]),
    .read_byte            (read_byte[2]),
    .read_frac_x          (read_frac_x[2]),
    .read_frac_y          (read_frac_y[2]),
    .bank_data            (bank_data[2]),
    .word_bank            (word_bank[2]),
    .byte_offset          (byte_offset[2]),
    .frac_x               (frac_x[2]),
    .frac_y               (frac_y[2])
  );

  // Back half
  occ_lane u_lane_prev (
    .clk         (gated_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .bank_data   (bank_data[0]),
    .word_bank   (word_bank[0]),
    .byte_offset (byte_offset[0]),
    .frac_x      (frac_x[0]),
    .frac_y      (frac_y[0]),
    .out_valid   (lane_valid[0]),
    .out_pixels  (lane_pixels[0])
  );

  occ_lane u_lane_cur (
    .clk         (gated_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .bank_data   (bank_data[1]),
    .word_bank   (word_bank[1]),
    .byte_offset (byte_offset[1]),
    .frac_x      (frac_x[1]),
    .frac_y      (frac_y[1]),
    .out_valid   (lane_valid[1]),
    .out_pixels  (lane_pixels[1])
  );

  occ_lane u_lane_next (
    .clk         (gated_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .bank_data   (bank_data[2]),
    .word_bank   (word_bank[2]),
    .byte_offset (byte_offset[2]),
    .frac_x      (frac_x[2]),
    .frac_y      (frac_y[2]),
    .out_valid   (lane_valid[2]),
    .out_pixels  (lane_pixels[2])
  );

  occ_match_error u_match_error (
    .clk                    (gated_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .row_valid              (row_valid),
    .row_index              (row_index),
    .row_first_candidate    (row_first_candidate),
    .previous_pixels        (lane_pixels[0]),
    .current_pixels         (lane_pixels[1]),
    .next_pixels            (lane_pixels[2]),
    .candidate_done         (candidate_done),
    .error_previous_current (error_previous_current),
    .error_current_next     (error_current_next),
    .texture                (texture),
    .busy                   (match_busy)
  );

  occ_classifier u_classifier (
    .clk                    (gated_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .row_valid              (row_valid),
    .row_index              (row_index),
    .row_token              (row_token),
    .row_first_candidate    (row_first_candidate),
    .row_vector             (row_vector),
    .row_background         (row_background),
    .block_background       (block_background),
    .block_slot0            (block_slot0),
    .block_tested           (block_tested),
    .block_frame_first      (block_frame_first),
    .block_match            (block_match),
    .block_margin           (block_margin),
    .block_gain             (block_gain),
    .candidate_done         (candidate_done),
    .error_previous_current (error_previous_current),
    .error_current_next     (error_current_next),
    .texture                (texture),
    .match_busy             (match_busy),
    .record_write           (record_write),
    .record                 (record),
    .busy                   (classifier_busy)
  );

  occ_record_out u_record_out (
    .clk          (queue_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .record_write (record_write),
    .record       (record),
    .rec_ready    (rec_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .busy         (record_busy)
  );

  // Record handshake, registered at the east pins for the sequencer's credit
  always_ff @(posedge queue_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_taken <= 1'b0;
    end else begin
      record_taken <= rec_valid & rec_ready;
    end
  end

endmodule
