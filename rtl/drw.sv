// Bukoba-DRW reference writer

module drw
  import drw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [19:0] in_hdr,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_addr,
  output logic [31:0] wr_data,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic core_rst_port_n;
  logic core_rst_n;
  logic apb_rst_port_n;
  logic apb_rst_n;

  logic    transfer_request;
  logic    transfer_ack;
  config_t regs;
  config_t cfg;
  logic    load_request;
  logic    loaded;

  coef_t [COEF_SETS-1:0] horizontal_coef;
  coef_t [COEF_SETS-1:0] vertical_coef;

  logic        idle;
  logic        run_accept;
  logic        last_beat;
  logic        take;
  logic        taken;
  logic        offer_first;
  logic [1:0]  offer_structure;
  logic [63:0] beat;

  logic       dispatch;
  logic [0:0] pass;
  row_token_t token;
  logic       token_edge_left;
  logic [1:0] structure;
  logic       pipeline_busy;

  logic [31:0] store_data;

  logic                  horizontal_busy;
  logic                  horizontal_valid;
  logic [0:0]            horizontal_pass;
  row_token_t            horizontal_token;
  logic [LANES-1:0][7:0] horizontal_result;

  logic [3:0][3:0][7:0] held;

  logic                  vertical_busy;
  logic                  vertical_valid;
  logic [0:0]            vertical_pass;
  logic [2:0]            vertical_output_row;
  logic [1:0]            vertical_group;
  logic [7:0]            vertical_prior_column;
  logic [7:0]            vertical_prior_row;
  logic                  vertical_prior_valid;
  logic [LANES-1:0][7:0] vertical_result;

  logic writer_busy;
  logic unused_scan;

  // LANES must divide a row's four window columns
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    drw_lanes_must_be_2_or_4 u_lanes_check ();
  end

  // resets
  drw_reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_port_n(core_rst_port_n),
    .rst_n(core_rst_n)
  );

  drw_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_pin_n(apb_presetn),
    .test_mode(test_mode),
    .rst_port_n(apb_rst_port_n),
    .rst_n(apb_rst_n)
  );

  // configuration registers and transfer
  drw_apb_regs u_apb_regs (
    .apb_pclk(apb_pclk),
    .apb_rst_port_n(apb_rst_port_n),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .transfer_request(transfer_request),
    .core_ready(core_rst_n),
    .transfer_ack(transfer_ack),
    .regs(regs)
  );

  drw_cfg_sync u_cfg_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_request(load_request),
    .transfer_ack(transfer_ack),
    .regs(regs),
    .transfer_request(transfer_request),
    .cfg(cfg),
    .loaded(loaded)
  );

  for (genvar s = 0; s < COEF_SETS; s++) begin : g_coef
    assign horizontal_coef[s] = cfg.coef[s].horizontal;
    assign vertical_coef[s] = cfg.coef[s].vertical;
  end

  // input stage and tracker
  drw_in_stage u_in_stage (
    .clk(clk),
    .rst_port_n(core_rst_port_n),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_ready(wr_ready),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_hdr(in_hdr),
    .idle(idle),
    .run_accept(run_accept),
    .last_beat(last_beat),
    .take(take),
    .taken(taken),
    .offer_first(offer_first),
    .offer_structure(offer_structure),
    .beat(beat)
  );

  assign pipeline_busy = horizontal_busy | vertical_busy | writer_busy;

  drw_tracker u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_ready(wr_ready),
    .width_mb_m1(cfg.width_mb_m1),
    .height_mb_m1(cfg.height_mb_m1),
    .load_request(load_request),
    .loaded(loaded),
    .take(take),
    .taken(taken),
    .offer_first(offer_first),
    .offer_structure(offer_structure),
    .idle(idle),
    .run_accept(run_accept),
    .last_beat(last_beat),
    .pipeline_busy(pipeline_busy),
    .dispatch(dispatch),
    .pass(pass),
    .token(token),
    .token_edge_left(token_edge_left),
    .structure(structure)
  );

  // horizontal stage
  drw_col_store u_col_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_ready(wr_ready),
    .write(dispatch & ~token.block.flush),
    .index({token.block.group, token.row}),
    .write_data(beat[63:32]),
    .read_data(store_data)
  );

  drw_hfilt u_hfilt (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_ready(wr_ready),
    .coef(horizontal_coef),
    .dispatch(dispatch),
    .pass(pass),
    .token(token),
    .token_edge_left(token_edge_left),
    .beat(beat),
    .store(store_data),
    .busy(horizontal_busy),
    .out_valid(horizontal_valid),
    .out_pass(horizontal_pass),
    .out_token(horizontal_token),
    .out_result(horizontal_result)
  );

  // edge-row banks
  drw_row_banks u_banks (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_ready(wr_ready),
    .in_valid(horizontal_valid),
    .in_pass(horizontal_pass),
    .in_row(horizontal_token.row),
    .in_column(horizontal_token.column),
    .in_group(horizontal_token.block.group),
    .in_extra(horizontal_token.extra),
    .in_flush(horizontal_token.block.flush),
    .in_result(horizontal_result),
    .held(held)
  );

  // vertical stage
  drw_vfilt u_vfilt (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_ready(wr_ready),
    .coef(vertical_coef),
    .in_valid(horizontal_valid),
    .in_pass(horizontal_pass),
    .in_row(horizontal_token.row),
    .in_block(horizontal_token.block),
    .in_result(horizontal_result),
    .held(held),
    .busy(vertical_busy),
    .out_valid(vertical_valid),
    .out_pass(vertical_pass),
    .out_output_row(vertical_output_row),
    .out_group(vertical_group),
    .out_prior_column(vertical_prior_column),
    .out_prior_row(vertical_prior_row),
    .out_prior_valid(vertical_prior_valid),
    .out_result(vertical_result)
  );

  // output stage
  drw_writer u_writer (
    .clk(clk),
    .rst_port_n(core_rst_port_n),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_ready(wr_ready),
    .luma_base(cfg.luma_base),
    .cb_base(cfg.cb_base),
    .cr_base(cfg.cr_base),
    .luma_pitch(cfg.luma_pitch),
    .chroma_pitch(cfg.chroma_pitch),
    .structure(structure),
    .idle(idle),
    .in_valid(vertical_valid),
    .in_pass(vertical_pass),
    .in_output_row(vertical_output_row),
    .in_group(vertical_group),
    .in_prior_column(vertical_prior_column),
    .in_prior_row(vertical_prior_row),
    .in_prior_valid(vertical_prior_valid),
    .in_result(vertical_result),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .busy(writer_busy)
  );

  // The flow stitches the scan chains.
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

endmodule
