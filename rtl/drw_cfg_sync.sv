// Configuration transfer, core side

module drw_cfg_sync (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load_request,
  input  logic              transfer_ack,
  input  drw_pkg::config_t  regs,
  output logic              transfer_request,
  output drw_pkg::config_t  cfg,
  output logic              loaded
);

  logic             ack_sync;
  logic             request_q;
  logic             release_q;
  logic             load_enable;
  logic             cfg_clock;
  drw_pkg::config_t cfg_q;

  // The acknowledge synchronizer has no core reset, so that right after a
  // core reset it still shows an acknowledge left from an interrupted transfer.
  drw_sync2 u_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(transfer_ack),
    .q(ack_sync)
  );

  // A request starts only while the acknowledge is low, so the first high
  // cycle of ack_sync during a request is its rising edge.
  assign load_enable = request_q & ack_sync;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
    end else if (load_enable) begin
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else if (release_q && !ack_sync) begin
      release_q <= 1'b0;
    end else if (load_request && !request_q && !release_q && !ack_sync) begin
      request_q <= 1'b1;
    end
  end

  // Clock the core copy only on a load, since it holds its value between transfers
  drw_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(load_enable),
    .test_enable(scan_en),
    .gclk(cfg_clock)
  );

  // load the core copy
  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_q <= '0;
    end else begin
      cfg_q <= regs;
    end
  end

  assign transfer_request = request_q;
  assign cfg = cfg_q;

  // Drive loaded from the state, not a register, so that a tracker holding
  // load_request until loaded drops it at the edge where this unit goes idle.
  assign loaded = release_q & ~ack_sync;

endmodule
