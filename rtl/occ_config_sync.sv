// Configuration and status crossings between cfg_clk and the ungated
// core_clk. Each direction is a four-phase handshake whose data waits in a
// holding register without reset, loaded when the request is raised, so a
// reset on the sending side can withdraw a request but never change data that
// is being copied. The receiver copies the holding register in one edge.
module occ_config_sync (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [52:0] config_word,
    input  logic        copy_start,
    output logic        copy_busy,
    output logic        resend,
    output logic [8:0]  status_word,
    output logic        shadow_enable,
    output logic [3:0]  shadow_phase,
    output logic [7:0]  shadow_columns,
    output logic [6:0]  shadow_rows,
    output logic [12:0] shadow_match,
    output logic [11:0] shadow_margin,
    output logic [7:0]  shadow_gain,
    input  logic        status_active,
    input  logic [7:0]  status_frame_count
);

  // Register reset values, in config_word order
  localparam logic [52:0] CONFIG_RESET = {8'd32, 12'd300, 13'd600, 7'd96, 8'd170, 4'd8, 1'b0};

  logic config_request;
  logic [52:0] config_holding;
  logic config_request_core;
  logic config_acknowledge;
  logic config_acknowledge_cfg;
  logic config_load;
  logic config_armed;
  logic [52:0] shadow;
  logic resend_request;

  logic [8:0] status_value;
  logic [8:0] status_holding;
  logic status_request;
  logic status_armed;
  logic status_stale;
  logic status_busy;
  logic status_send;
  logic status_request_cfg;
  logic status_acknowledge;
  logic status_acknowledge_core;
  logic status_load;
  logic status_refresh;
  logic status_refresh_core;

  // Configuration request, cfg side
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      config_request <= 1'b0;
    end else if (copy_start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_cfg) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (copy_start) begin
      config_holding <= config_word;
    end
  end

  assign copy_busy = config_request || config_acknowledge_cfg;

  occ_sync u_config_request_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (config_request),
      .q    (config_request_core)
  );

  // Shadow copy, core side. The first copy after a core reset is answered
  // without being taken, because its holding register may have been loaded
  // before or during the reset; the resend request stays up, so the register
  // side sends its values again, loaded after the release.
  assign config_load = config_request_core && !config_acknowledge && config_armed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_armed <= 1'b0;
    end else if (config_request_core) begin
      config_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_core;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow <= CONFIG_RESET;
    end else if (config_load) begin
      shadow <= config_holding;
    end
  end

  assign {shadow_gain, shadow_margin, shadow_match, shadow_rows, shadow_columns, shadow_phase, shadow_enable} = shadow;

  // The resend request resets high, so the core asks for the register values
  // from its reset on until the first copy that lands after it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resend_request <= 1'b1;
    end else if (config_load) begin
      resend_request <= 1'b0;
    end
  end

  occ_sync u_config_acknowledge_sync (
      .clk  (cfg_clk),
      .rst_n(cfg_rst_n),
      .d    (config_acknowledge),
      .q    (config_acknowledge_cfg)
  );

  occ_sync u_resend_sync (
      .clk  (cfg_clk),
      .rst_n(cfg_rst_n),
      .d    (resend_request),
      .q    (resend)
  );

  // Status request, core side
  // A core reset marks the status stale and a configuration reset asks for it
  // through status_refresh, so STATUS is sent again after either reset even if
  // the values match the last ones sent. After a core reset no request is
  // raised and the holding register keeps its value until the first shadow
  // copy after the release has landed. That copy comes after a whole round
  // trip of the configuration handshake begun after the release, so by then
  // the register side has answered and dropped any status request from before
  // the reset, and the acknowledge synchronizer shows its true level.
  assign status_value = {status_frame_count, status_active};
  assign status_busy = status_request || status_acknowledge_core;
  assign status_send = status_armed && !status_busy && (status_stale || status_refresh_core || status_value != status_holding);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_armed <= 1'b0;
    end else if (config_load) begin
      status_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= status_send | (status_request & ~status_acknowledge_core);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_stale <= 1'b1;
    end else if (status_send) begin
      status_stale <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_send) begin
      status_holding <= status_value;
    end
  end

  occ_sync u_status_request_sync (
      .clk  (cfg_clk),
      .rst_n(cfg_rst_n),
      .d    (status_request),
      .q    (status_request_cfg)
  );

  // Status copy, cfg side
  assign status_load = status_request_cfg && !status_acknowledge;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_cfg;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status_word <= 9'd0;
    end else if (status_load) begin
      status_word <= status_holding;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status_refresh <= 1'b1;
    end else if (status_load) begin
      status_refresh <= 1'b0;
    end
  end

  occ_sync u_status_acknowledge_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (status_acknowledge),
      .q    (status_acknowledge_core)
  );

  occ_sync u_status_refresh_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (status_refresh),
      .q    (status_refresh_core)
  );

endmodule
