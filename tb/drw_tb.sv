// Bukoba-DRW top-level testbench

module drw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import drw_tb_model::*;

  // sample and drive points around each rising edge, in ns
  localparam real PRE_GUARD = 0.1;
  localparam real POST_GUARD = 0.1;
  localparam real DRIVE_DELAY = 1.0;
  localparam real EDGE_KEEP_OUT = 0.6;

  // APB clock, asynchronous to clk, with a phase that never lines up
  localparam real APB_PERIOD = 20.0;
  localparam real APB_START = 3.1416;
  localparam real CLK_START = 1.37;

  localparam int PROGRESS_LIMIT = 4000;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  // expected outcome of a register write
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_REFUSED = 1;

  // stall triggers
  localparam int AT_ROW = 0;
  localparam int AFTER_LAST_BEAT = 1;

  // reference vectors in tests/cases
  localparam int CASE_COUNT = 8;
  localparam string CASE_NAMES[CASE_COUNT] = '{"frame_1x1", "frame_1x4", "frame_2x2", "frame_3x2", "frame_5x1",
                                                "top_3x2", "bottom_2x3", "wide_128x1"};
  localparam int PITCH_CASE_COUNT = 3;
  localparam string PITCH_CASE_NAMES[PITCH_CASE_COUNT] = '{"pitch_frame_3x3", "pitch_top_2x3", "pitch_bottom_4x2"};
  localparam int MAX_CASE_BEATS = 65536;
  localparam int MAX_CASE_WRITES = 32768;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic [19:0] in_hdr = '0;
  logic wr_valid;
  logic wr_ready = 1'b1;
  logic [31:0] wr_addr;
  logic [31:0] wr_data;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  drw dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_hdr(in_hdr),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "frames";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period = 7.2727;
  random_source rng = new(1);
  int picture_count = 0;
  picture all_pictures[$];

  // edge times, for the change checks and the reset placement
  real clk_edge_time = -100.0;
  real apb_edge_time = -100.0;

  // reset pin history in ns
  real core_fall_time = 0.0;
  real core_rise_time = -1.0;
  real apb_fall_time = 0.0;
  real apb_rise_time = -1.0;
  int apb_reset_epoch = 0;
  int core_reset_count = 0;
  int apb_reset_count = 0;

  // cycle counts and judging, from the pre-edge samples
  longint cycle = 0;
  longint apb_cycle = 0;
  bit core_judging = 1'b0;
  bit apb_judging = 1'b0;
  longint stall_last_low = -100;

  // report an error, and stop when there are too many
  function void fail(string message);
    reporter::fail(message, cycle);
  endfunction

  // clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period));
    #(CLK_START);
    forever begin
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin : apb_clock
    #(APB_START);
    forever begin
      apb_edge_time = $realtime;
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // =====================================================================
  // core domain
  // =====================================================================

  bit core_post_valid = 1'b0;
  bit core_pin_was_high = 1'b1;
  longint core_fall_cycle = NEVER;
  longint core_rise_cycle = NEVER;
  bit core_window = 1'b0;

  // pre-edge samples of the current cycle
  bit s_rst_n;
  bit s_in_valid;
  bit s_in_ready;
  bit s_wr_valid;
  bit s_wr_ready;
  bit [31:0] s_wr_addr;
  bit [31:0] s_wr_data;

  // post-edge samples of the outputs
  bit p_in_ready;
  bit p_wr_valid;
  bit [31:0] p_wr_addr;
  bit [31:0] p_wr_data;

  // wr_ready of the two cycles before
  bit ready_before_1 = 1'b1;
  bit ready_before_2 = 1'b1;

  // decoder
  picture decoder_queue[$];
  picture decoder_picture = null;
  int decoder_beat = 0;
  int decoder_gap = 0;
  bit decoder_jump = 1'b0;
  longint last_discard_cycle = -10;
  longint offered_since = 0;
  int discards = 0;
  longint beats_taken = 0;

  // what was offered in the cycle before
  localparam int OFFER_NONE = 0;
  localparam int OFFER_TAKEN = 1;
  localparam int OFFER_FIRST = 2;
  localparam int OFFER_OTHER = 3;
  int last_offer = OFFER_NONE;
  bit last_first_ready = 1'b0;
  bit idle_ready_reported = 1'b0;

  // write queue
  picture board_picture = null;
  longint requests = 0;
  longint last_progress_cycle = 0;
  int loads_count = 0;

  // stalls
  int stall_left = 0;
  int stall_kind[$];
  int stall_when[$];
  int stall_length[$];
  longint stall_allowed_cycle = 0;
  int stall_spacing = 12;
  int after_last_countdown = -1;
  int random_stall_percent = 0;
  int random_stall_longest = 1;
  int stalls_started = 0;

  // workload measurement
  picture measured_picture = null;
  longint row_one_cycle = 0;
  longint row_two_cycle = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;

  initial begin : core_loop
    forever begin
      @(posedge clk);
      #(POST_GUARD);
      core_post_sample();
      #(DRIVE_DELAY - POST_GUARD);
      core_drive();
      #(clk_period - DRIVE_DELAY - PRE_GUARD);
      core_cycle();
    end
  end

  // a picture is between its first and its last beat
  function bit picture_running();
    if (decoder_picture == null)
      return 1'b0;
    return decoder_picture.started && !decoder_picture.abandoned;
  endfunction

  function void core_post_sample();
    p_in_ready = in_ready;
    p_wr_valid = wr_valid;
    p_wr_addr = wr_addr;
    p_wr_data = wr_data;
    core_post_valid = core_judging;
  endfunction

  // outputs change only at clk edges
  always @(in_ready or wr_valid or wr_addr or wr_data)
    if (core_judging && $realtime - clk_edge_time > PRE_GUARD / 2.0)
      fail($sformatf("a write-port or in_ready output changed %0.3f ns after a clk edge", $realtime - clk_edge_time));

  always @(apb_prdata or apb_pready or apb_pslverr)
    if (apb_judging && $realtime - apb_edge_time > PRE_GUARD / 2.0)
      fail($sformatf("an APB output changed %0.3f ns after an apb_pclk edge", $realtime - apb_edge_time));

  function void core_cycle();
    bit data_window;
    cycle++;
    s_rst_n = rst_n;
    s_in_valid = in_valid;
    s_in_ready = in_ready;
    s_wr_valid = wr_valid;
    s_wr_ready = wr_ready;
    s_wr_addr = wr_addr;
    s_wr_data = wr_data;

    // follow the reset pin
    if (!s_rst_n && core_pin_was_high) begin
      core_fall_cycle = cycle;
      core_rise_cycle = NEVER;
    end
    if (s_rst_n && !core_pin_was_high)
      core_rise_cycle = cycle;
    core_pin_was_high = s_rst_n;
    core_window = cycle >= core_fall_cycle + 2 && cycle <= core_rise_cycle + 2;
    data_window = cycle >= core_fall_cycle + 3 && cycle <= core_rise_cycle + 2;
    if (core_window && !core_judging) begin
      core_judging = 1'b1;
      $display("%0.3f ns: core reset has acted, checking the clk ports from cycle %0d", $realtime, cycle);
    end
    if (!core_judging) begin
      ready_before_2 = ready_before_1;
      ready_before_1 = s_wr_ready;
      return;
    end

    // stable between edges
    if (core_post_valid) begin
      if (p_in_ready != s_in_ready)
        fail("in_ready changed between clk edges");
      if (p_wr_valid != s_wr_valid)
        fail("wr_valid changed between clk edges");
      if (p_wr_addr != s_wr_addr)
        fail("wr_addr changed between clk edges");
      if (p_wr_data != s_wr_data)
        fail("wr_data changed between clk edges");
    end

    // core reset
    if (core_window) begin
      if (s_in_ready)
        fail($sformatf("in_ready high %0d cycles after rst_n fell", cycle - core_fall_cycle));
      if (s_wr_valid)
        fail($sformatf("wr_valid high %0d cycles after rst_n fell", cycle - core_fall_cycle));
    end
    if (data_window && (s_wr_addr != 0 || s_wr_data != 0))
      fail($sformatf("wr_addr %h, wr_data %h not cleared %0d cycles after rst_n fell", s_wr_addr, s_wr_data,
                     cycle - core_fall_cycle));
    if (cycle == core_fall_cycle + 2)
      core_reset_acted();

    // write-port rule
    if (s_wr_valid && !ready_before_1 && !ready_before_2)
      fail($sformatf("request %h at %h came with wr_ready low in both cycles before", s_wr_data, s_wr_addr));
    if (s_in_ready && !ready_before_1)
      fail("in_ready high in the cycle after a cycle with wr_ready low");

    // between pictures in_ready may only rise for a beat offered in the cycle before
    if (s_in_ready && !core_window && !picture_running() && !(last_offer == OFFER_OTHER ||
        (last_offer == OFFER_FIRST && last_first_ready)) && !idle_ready_reported) begin
      fail("in_ready high between pictures, with no beat in the cycle before that the block may take");
      idle_ready_reported = 1'b1;
    end

    if (s_wr_valid && !core_window)
      take_request(s_wr_addr, s_wr_data);
    last_offer = OFFER_NONE;
    if (s_in_valid && s_in_ready)
      last_offer = OFFER_TAKEN;
    else if (s_in_valid && decoder_picture != null) begin
      last_offer = decoder_beat == 0 ? OFFER_FIRST : OFFER_OTHER;
      last_first_ready = decoder_picture.committed && board_picture == null;
    end
    if (s_in_valid && s_in_ready)
      take_beat();
    else if (s_in_valid && decoder_picture != null && decoder_picture.abandoned && !core_window &&
             cycle > core_rise_cycle + 8 && cycle - offered_since > 6 && ready_before_1 && ready_before_2 &&
             cycle - stall_last_low > 3)
      fail("a beat of an abandoned picture waits more than six cycles to be discarded");

    after_last_stalls();

    // nothing moves although work is pending
    if (decoder_picture == null && board_picture == null)
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > PROGRESS_LIMIT && stall_left == 0) begin
      fail($sformatf("no beat taken and no request for %0d cycles", PROGRESS_LIMIT));
      report_pending();
      $display("BENCH FAIL");
      $finish;
    end

    ready_before_2 = ready_before_1;
    ready_before_1 = s_wr_ready;
  endfunction

  // inputs for the next cycle
  function void core_drive();
    // decoder
    if (decoder_jump) begin
      decoder_jump = 1'b0;
      if (decoder_picture != null && decoder_picture.abandoned) begin
        $display("%0.3f ns: decoder drops the rest of picture %0d", $realtime, decoder_picture.id);
        decoder_picture.sent = 1'b1;
        decoder_picture = null;
      end
    end
    if (decoder_picture == null && decoder_queue.size() > 0) begin
      decoder_picture = decoder_queue.pop_front();
      decoder_beat = 0;
      decoder_gap = decoder_picture.gap_before[0];
      offered_since = cycle + decoder_gap + 1;
    end
    if (decoder_picture != null && decoder_gap == 0) begin
      {in_hdr, in_data} = decoder_picture.beat(decoder_beat);
      in_valid = 1'b1;
    end else begin
      if (decoder_gap > 0)
        decoder_gap--;
      in_valid = 1'b0;
      in_hdr = 20'(rng.next());
      in_data = {rng.next(), rng.next()};
    end

    // write queue
    if (stall_left == 0 && random_stall_percent > 0 && rng.chance(random_stall_percent))
      start_stall(rng.range(1, random_stall_longest));
    if (stall_left > 0) begin
      wr_ready = 1'b0;
      stall_left--;
      stall_last_low = cycle + 1;
      if (stall_left == 0)
        stall_allowed_cycle = cycle + 1 + stall_spacing;
    end else
      wr_ready = 1'b1;
  endfunction

  function void start_stall(int length);
    stall_left = length;
    stalls_started++;
  endfunction

  // a beat was taken at the edge that ends this cycle
  function void take_beat();
    picture p;
    int index;
    int row;
    p = decoder_picture;
    if (p == null) begin
      fail("in_ready and in_valid high with no beat offered");
      return;
    end
    index = decoder_beat;
    row = index % 8;
    last_progress_cycle = cycle;
    beats_taken++;
    if (p.abandoned) begin
      if (last_discard_cycle == cycle - 1)
        fail("beats of an abandoned picture discarded in two successive cycles");
      last_discard_cycle = cycle;
      discards++;
    end else begin
      if (index == 0)
        picture_started(p);
      p.beats_taken++;
      if (p == measured_picture) begin
        if (index == 0)
          first_beat_cycle = cycle;
        if (index == 48 * p.width)
          row_one_cycle = cycle;
        if (index == 96 * p.width)
          row_two_cycle = cycle;
        if (index == p.beats() - 1)
          last_beat_cycle = cycle;
      end
    end

    // stall at a row of a block
    if (stall_left == 0 && stall_kind.size() > 0 && stall_kind[0] == AT_ROW && stall_when[0] == row &&
        cycle >= stall_allowed_cycle) begin
      start_stall(stall_length[0]);
      void'(stall_kind.pop_front());
      void'(stall_when.pop_front());
      void'(stall_length.pop_front());
    end

    decoder_beat++;
    offered_since = cycle + 1;
    if (decoder_beat == p.beats()) begin
      p.sent = 1'b1;
      decoder_picture = null;
      if (!p.abandoned && stall_kind.size() > 0 && stall_kind[0] == AFTER_LAST_BEAT)
        after_last_countdown = stall_when[0];
    end else begin
      decoder_gap = p.gap_before[decoder_beat];
      offered_since = cycle + 1 + decoder_gap;
    end
  endfunction

  // stall a set number of cycles after a picture's last beat
  function void after_last_stalls();
    if (after_last_countdown < 0)
      return;
    if (after_last_countdown > 0) begin
      after_last_countdown--;
      return;
    end
    after_last_countdown = -1;
    start_stall(stall_length[0]);
    void'(stall_kind.pop_front());
    void'(stall_when.pop_front());
    void'(stall_length.pop_front());
  endfunction

  function void picture_started(picture p);
    if (!p.committed)
      fail($sformatf("picture %0d: the first beat was taken before the registers were committed", p.id));
    if (board_picture != null) begin
      fail($sformatf("picture %0d started while picture %0d still misses %0d words", p.id, board_picture.id,
                     board_picture.remaining));
      board_picture.abandoned = 1'b1;
    end
    board_picture = p;
    idle_ready_reported = 1'b0;
    p.started = 1'b1;
    p.start_cycle = cycle;
    loads_count++;
    $display("%0.3f ns: picture %0d started (%s, %0d blocks, %0d words)", $realtime, p.id, p.name, p.blocks(),
             p.expected.num());
  endfunction

  // a request was transferred at the edge that ends this cycle
  function void take_request(bit [31:0] address, bit [31:0] data);
    picture p;
    p = board_picture;
    requests++;
    last_progress_cycle = cycle;
    if (p == null) begin
      fail($sformatf("request %h at %h with no picture in progress", data, address));
      return;
    end
    if (!p.expected.exists(address)) begin
      fail($sformatf("picture %0d: request %h at %h, an address outside the picture", p.id, data, address));
      return;
    end
    if (p.written.exists(address)) begin
      fail($sformatf("picture %0d: %h (%s) written twice", p.id, address, p.place(address)));
      return;
    end
    p.written[address] = 1'b1;
    p.remaining--;
    if (p.expected[address] != data)
      fail($sformatf("picture %0d: %h (%s) expected %h, got %h", p.id, address, p.place(address),
                     p.expected[address], data));
    if (p.remaining == 0) begin
      p.done = 1'b1;
      p.done_cycle = cycle;
      board_picture = null;
      $display("%0.3f ns: picture %0d done, %0d words in %0d cycles, %0d errors so far", $realtime, p.id,
               p.expected.num(), cycle - p.start_cycle, reporter::errors);
    end
  endfunction

  // the core reset has reached the ports
  function void core_reset_acted();
    if (decoder_picture != null && decoder_picture.started && !decoder_picture.abandoned)
      $display("%0.3f ns: the decoder goes on with picture %0d (beat %0d of %0d)", $realtime, decoder_picture.id,
               decoder_beat, decoder_picture.beats());
    if (board_picture != null) begin
      $display("%0.3f ns: picture %0d abandoned by the core reset with %0d of %0d words written", $realtime,
               board_picture.id, board_picture.expected.num() - board_picture.remaining,
               board_picture.expected.num());
      board_picture.abandoned = 1'b1;
      board_picture = null;
    end
    if (decoder_picture != null && decoder_picture.started)
      decoder_picture.abandoned = 1'b1;
  endfunction

  function void report_pending();
    foreach (all_pictures[i]) begin
      picture p;
      p = all_pictures[i];
      if (!p.done && !p.abandoned) begin
        int shown;
        shown = 0;
        $display("picture %0d (%s): committed %0d, started %0d, %0d of %0d beats taken, %0d of %0d words missing",
                 p.id, p.name, p.committed, p.started, p.beats_taken, p.beats(), p.remaining, p.expected.num());
        foreach (p.expected[address]) begin
          if (p.started && !p.written.exists(address) && shown < 4) begin
            $display("  missing %h (%s), expected %h", address, p.place(address), p.expected[address]);
            shown++;
          end
        end
      end
    end
  endfunction

  // =====================================================================
  // APB domain
  // =====================================================================

  bit apb_post_valid = 1'b0;
  bit apb_pin_was_high = 1'b1;
  longint apb_fall_cycle = NEVER;
  longint apb_rise_cycle = NEVER;

  bit s_pready;
  bit s_pslverr;
  bit [31:0] s_prdata;
  bit p_pready;
  bit p_pslverr;
  bit [31:0] p_prdata;

  // requester: slot 0 for software, slot 1 for the access right after a reset
  int apb_state = 0;
  int apb_slot = 0;
  int apb_waits = 0;
  bit apb_hold_in_reset = 1'b0;
  int apb_next_ticket = 0;
  int apb_serving = 0;
  bit apb_pending[2] = '{0, 0};
  bit apb_done[2] = '{0, 0};
  bit apb_request_write[2];
  bit [11:0] apb_request_address[2];
  bit [31:0] apb_request_data[2];
  bit [31:0] apb_result_data[2];
  bit apb_result_error[2];
  int apb_result_waits[2];
  bit apb_result_aborted[2];
  int waited_writes = 0;

  initial begin : apb_loop
    forever begin
      @(posedge apb_pclk);
      #(POST_GUARD);
      apb_post_sample();
      #(DRIVE_DELAY - POST_GUARD);
      apb_drive();
      #(APB_PERIOD - DRIVE_DELAY - PRE_GUARD);
      apb_sample();
    end
  end

  function void apb_post_sample();
    p_pready = apb_pready;
    p_pslverr = apb_pslverr;
    p_prdata = apb_prdata;
    apb_post_valid = apb_judging;
  endfunction

  function void apb_sample();
    bit window;
    bit data_window;
    apb_cycle++;
    s_pready = apb_pready;
    s_pslverr = apb_pslverr;
    s_prdata = apb_prdata;

    // follow the reset pin
    if (!apb_presetn && apb_pin_was_high) begin
      apb_fall_cycle = apb_cycle;
      apb_rise_cycle = NEVER;
    end
    if (apb_presetn && !apb_pin_was_high)
      apb_rise_cycle = apb_cycle;
    apb_pin_was_high = apb_presetn;
    window = apb_cycle >= apb_fall_cycle + 2 && apb_cycle <= apb_rise_cycle + 2;
    data_window = apb_cycle >= apb_fall_cycle + 3 && apb_cycle <= apb_rise_cycle + 2;
    if (window && !apb_judging) begin
      apb_judging = 1'b1;
      $display("%0.3f ns: APB reset has acted, checking the APB ports from cycle %0d", $realtime, apb_cycle);
    end
    if (!apb_judging)
      return;

    // stable between edges
    if (apb_post_valid) begin
      if (p_pready != s_pready)
        fail("apb_pready changed between apb_pclk edges");
      if (p_pslverr != s_pslverr)
        fail("apb_pslverr changed between apb_pclk edges");
      if (p_prdata != s_prdata)
        fail("apb_prdata changed between apb_pclk edges");
    end

    // APB reset
    if (window && (s_pready || s_pslverr))
      fail($sformatf("apb_pready %0d, apb_pslverr %0d %0d cycles after apb_presetn fell", s_pready, s_pslverr,
                     apb_cycle - apb_fall_cycle));
    if (data_window && s_prdata != 0)
      fail($sformatf("apb_prdata %h not cleared %0d cycles after apb_presetn fell", s_prdata,
                     apb_cycle - apb_fall_cycle));

    // access phase
    if (apb_state == 2) begin
      if (s_pready) begin
        apb_result_data[apb_slot] = s_prdata;
        apb_result_error[apb_slot] = s_pslverr;
        apb_result_waits[apb_slot] = apb_waits;
        apb_result_aborted[apb_slot] = 1'b0;
        apb_done[apb_slot] = 1'b1;
        apb_state = 0;
        if ($test$plusargs("trace_apb"))
          $display("%0.3f ns: APB %s %h data %h error %0d waits %0d", $realtime,
                   apb_request_write[apb_slot] ? "write" : "read ", apb_request_address[apb_slot],
                   apb_request_write[apb_slot] ? apb_request_data[apb_slot] : s_prdata, s_pslverr, apb_waits);
        if (!apb_request_write[apb_slot] && s_pslverr && s_prdata != 0)
          fail($sformatf("refused read of %h returned %h", apb_request_address[apb_slot], s_prdata));
      end else
        apb_waits++;
    end
  endfunction

  function void apb_drive();
    int slot;

    // a requester in reset drops its access and whatever waits, unless it is told to hold on
    if (!apb_presetn && !apb_hold_in_reset) begin
      if (apb_state != 0) begin
        apb_result_aborted[apb_slot] = 1'b1;
        apb_done[apb_slot] = 1'b1;
        apb_state = 0;
      end
      for (int i = 0; i < 2; i++) begin
        if (apb_pending[i]) begin
          apb_pending[i] = 1'b0;
          apb_result_aborted[i] = 1'b1;
          apb_done[i] = 1'b1;
        end
      end
    end

    case (apb_state)
      0: begin
        slot = apb_pending[1] ? 1 : apb_pending[0] ? 0 : -1;
        if (slot >= 0 && (apb_presetn || apb_hold_in_reset)) begin
          apb_slot = slot;
          apb_pending[slot] = 1'b0;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_request_write[slot];
          apb_paddr = apb_request_address[slot];
          apb_pwdata = apb_request_write[slot] ? apb_request_data[slot] : rng.next();
          apb_waits = 0;
          apb_state = 1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = rng.chance(50);
          apb_paddr = 12'(rng.next());
          apb_pwdata = rng.next();
        end
      end
      1: begin
        apb_penable = 1'b1;
        apb_state = 2;
      end
      default: ;
    endcase
  endfunction

  task automatic apb_request(input int slot, input bit write, input bit [11:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit error, output int waits, output bit aborted);
    apb_request_write[slot] = write;
    apb_request_address[slot] = address;
    apb_request_data[slot] = data;
    apb_done[slot] = 1'b0;
    apb_pending[slot] = 1'b1;
    while (!apb_done[slot])
      @(posedge apb_pclk);
    read_data = apb_result_data[slot];
    error = apb_result_error[slot];
    waits = apb_result_waits[slot];
    aborted = apb_result_aborted[slot];
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int waits, output bit aborted);
    int ticket;
    ticket = apb_next_ticket;
    apb_next_ticket++;
    while (apb_serving != ticket)
      @(posedge apb_pclk);
    apb_request(0, write, address, data, read_data, error, waits, aborted);
    apb_serving++;
  endtask

  // =====================================================================
  // register software
  // =====================================================================

  bit [31:0] shadow[CONFIG_WORDS] = '{default: 0};
  int core_ready_low_reads = 0;
  int core_ready_high_reads = 0;

  // an address with the ignored low bits set at random
  function bit [11:0] scatter(bit [11:0] offset);
    return offset | 12'(rng.range(0, 3));
  endfunction

  task automatic reg_write(input bit [11:0] offset, input bit [31:0] value, input int expectation,
                           output bit accepted, output bit aborted);
    bit [31:0] read_data;
    bit error;
    int waits;
    int index;
    apb_access(1'b1, scatter(offset), value, read_data, error, waits, aborted);
    accepted = 1'b0;
    if (aborted)
      return;
    accepted = !error;
    index = config_index(offset);
    if (offset == drw_pkg::REG_CTRL) begin
      if (error)
        fail("a write to CTRL was refused");
    end else if (index < 0) begin
      if (!error)
        fail($sformatf("a write to %h completed without apb_pslverr", offset));
    end else begin
      if (expectation == EXPECT_OK && error)
        fail($sformatf("a write of %h to %h was refused", value, offset));
      if (expectation == EXPECT_REFUSED && !error)
        fail($sformatf("a write of %h to %h with COMMIT set was taken", value, offset));
      if (waits > 0 && error)
        fail($sformatf("a write to %h waited %0d cycles for a transfer and was then refused", offset, waits));
      if (!error)
        shadow[index] = value & config_mask(index);
    end
  endtask

  task automatic reg_read(input bit [11:0] offset, output bit [31:0] value, output bit aborted);
    bit error;
    int waits;
    int index;
    apb_access(1'b0, scatter(offset), rng.next(), value, error, waits, aborted);
    if (aborted)
      return;
    index = config_index(offset);
    if (offset == drw_pkg::REG_CTRL) begin
      if (error || value[31:1] != 0)
        fail($sformatf("CTRL read %h, error %0d", value, error));
    end else if (offset == drw_pkg::REG_STATUS) begin
      if (error || (value & ~32'h0000_ff03) != 0)
        fail($sformatf("STATUS read %h, error %0d", value, error));
      check_core_ready(value[0]);
    end else if (index < 0) begin
      if (!error)
        fail($sformatf("a read of %h completed without apb_pslverr", offset));
    end else begin
      if (error)
        fail($sformatf("a read of %h was refused", offset));
      else if (value != shadow[index] && apb_presetn)
        fail($sformatf("register %h reads %h, expected %h", offset, value, shadow[index]));
    end
  endtask

  // CORE_READY: 0 once a core reset has crossed, 1 once its end has
  function void check_core_ready(bit ready);
    real now;
    now = $realtime;
    if (!rst_n && core_fall_time > core_rise_time && now - core_fall_time >= 2 * clk_period + 4 * APB_PERIOD) begin
      core_ready_low_reads++;
      if (ready)
        fail($sformatf("STATUS.CORE_READY reads 1 %0.1f ns into a core reset", now - core_fall_time));
    end
    if (rst_n && now - core_rise_time >= 4 * clk_period + 5 * APB_PERIOD &&
        now - apb_rise_time >= 6 * APB_PERIOD) begin
      if (now - core_rise_time < 4 * clk_period + 12 * APB_PERIOD)
        core_ready_high_reads++;
      if (!ready)
        fail($sformatf("STATUS.CORE_READY reads 0 %0.1f ns after the core reset ended", now - core_rise_time));
    end
  endfunction

  task automatic read_status(output bit [31:0] value, output bit aborted);
    reg_read(drw_pkg::REG_STATUS, value, aborted);
  endtask

  // poll STATUS until COMMIT is clear
  task automatic wait_commit_clear();
    bit [31:0] status;
    bit aborted;
    forever begin
      read_status(status, aborted);
      if (!aborted && !status[1])
        return;
      repeat (3)
        @(posedge apb_pclk);
    end
  endtask

  // the transfer for this picture cannot start yet
  function bit transfer_impossible(picture p);
    if (decoder_picture == p || decoder_picture == null)
      return 1'b0;
    if (decoder_picture.sent)
      return 1'b0;
    return decoder_picture.beats() - decoder_beat > 16;
  endfunction

  // write the registers that change, then COMMIT
  task automatic program_picture(picture p);
    bit accepted;
    bit aborted;
    int epoch;
    forever begin
      wait_commit_clear();
      while (!apb_presetn)
        @(posedge apb_pclk);
      epoch = apb_reset_epoch;
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        if (((shadow[i] ^ p.config_words[i]) & config_mask(i)) != 0) begin
          bit [31:0] value;
          value = p.config_words[i] | (rng.next() & ~config_mask(i));
          reg_write(config_offset(i), value, EXPECT_OK, accepted, aborted);
        end
      end
      if (epoch == apb_reset_epoch) begin
        int core_resets;
        core_resets = core_reset_count;
        p.programs++;
        reg_write(drw_pkg::REG_CTRL, 32'h1 | (rng.next() & 32'hffff_fffe), EXPECT_OK, accepted, aborted);
        if (!aborted && (epoch == apb_reset_epoch || !transfer_impossible(p))) begin
          p.committed = 1'b1;
          p.commit_epoch = epoch;
          p.commit_core_resets = core_resets;
          return;
        end
      end
    end
  endtask

  // program a picture, and again if an APB reset takes its commit away
  task automatic software_picture(picture p);
    bit [31:0] status;
    bit aborted;
    int epoch;
    program_picture(p);
    while (!p.started) begin
      if (apb_reset_epoch != p.commit_epoch) begin
        epoch = apb_reset_epoch;
        while (!apb_presetn)
          @(posedge apb_pclk);

        // a transfer in progress holds this read until it completes
        read_status(status, aborted);
        repeat (4)
          @(posedge clk);
        if (!p.started && epoch == apb_reset_epoch && !aborted) begin
          $display("%0.3f ns: programming picture %0d again after the APB reset", $realtime, p.id);
          program_picture(p);
        end
      end else if (core_reset_count != p.commit_core_resets) begin
        int core_resets;
        core_resets = core_reset_count;

        // a core reset may have cut the transfer short, with COMMIT already cleared
        while (!rst_n)
          @(posedge apb_pclk);
        repeat (8)
          @(posedge apb_pclk);
        read_status(status, aborted);
        repeat (4)
          @(posedge clk);
        if (core_resets == core_reset_count && !aborted) begin
          if (!p.started && !status[1]) begin
            $display("%0.3f ns: committing picture %0d again after the core reset", $realtime, p.id);
            program_picture(p);
          end else
            p.commit_core_resets = core_resets;
        end
      end else
        @(posedge apb_pclk);
    end
  endtask

  // read every register and compare with what was written
  task automatic read_all_registers();
    bit [31:0] value;
    bit aborted;
    reg_read(drw_pkg::REG_CTRL, value, aborted);
    read_status(value, aborted);
    for (int i = 0; i < CONFIG_WORDS; i++)
      reg_read(config_offset(i), value, aborted);
  endtask

  // LOADS at a quiet time
  task automatic check_loads();
    bit [31:0] status;
    bit aborted;
    read_status(status, aborted);
    if (status[15:8] != 8'(loads_count))
      fail($sformatf("STATUS.LOADS reads %0d after %0d transfers", status[15:8], loads_count));
  endtask

  // =====================================================================
  // resets
  // =====================================================================

  // move off the edges of a clock
  task automatic leave_edge(input bit core);
    real phase;
    real period;
    period = core ? clk_period : APB_PERIOD;
    phase = $realtime - (core ? clk_edge_time : apb_edge_time);
    if (phase < EDGE_KEEP_OUT)
      #(EDGE_KEEP_OUT - phase + 0.05);
    else if (phase > period - EDGE_KEEP_OUT)
      #(period - phase + EDGE_KEEP_OUT + 0.05);
  endtask

  // a core reset is unsafe while a picture's first beat waits for its transfer
  function bit first_beat_near();
    if (decoder_picture == null)
      return decoder_queue.size() > 0;
    return decoder_beat == 0 && !decoder_picture.started && decoder_gap <= 8;
  endfunction

  task automatic core_reset_pulse(input real low_ns, input bit anywhere);
    while (first_beat_near() && !anywhere)
      @(posedge clk);
    #(0.01 * rng.range(60, int'(clk_period * 100.0) - 60));
    leave_edge(1'b1);
    core_reset_count++;
    $display("%0.3f ns: core reset %0d asserted for %0.2f ns", $realtime, core_reset_count, low_ns);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    #(low_ns);
    leave_edge(1'b1);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    $display("%0.3f ns: core reset %0d released", $realtime, core_reset_count);

    // offer a beat in the first cycle after the reset
    if (decoder_picture != null)
      decoder_gap = 0;
  endtask

  // the access in the first cycle after an APB reset
  task automatic first_access_after_reset();
    bit [31:0] value;
    bit error;
    int waits;
    bit aborted;
    apb_request(1, 1'b0, scatter(drw_pkg::REG_STATUS), rng.next(), value, error, waits, aborted);
    if (aborted)
      return;
    if (error || (value & ~32'h1) != 0)
      fail($sformatf("STATUS read %h (error %0d) right after the APB reset, expected only CORE_READY", value, error));
    check_core_ready(value[0]);
    $display("%0.3f ns: first access after the APB reset waited %0d cycles", $realtime, waits);
  endtask

  task automatic apb_reset_pulse(input real low_ns);
    leave_edge(1'b0);
    apb_reset_count++;
    apb_reset_epoch++;
    $display("%0.3f ns: APB reset %0d asserted for %0.2f ns", $realtime, apb_reset_count, low_ns);
    apb_presetn = 1'b0;
    apb_fall_time = $realtime;

    // a commit that no transfer can have taken is lost
    foreach (all_pictures[i])
      if (all_pictures[i].committed && !all_pictures[i].started && transfer_impossible(all_pictures[i]))
        all_pictures[i].committed = 1'b0;

    #(low_ns);
    leave_edge(1'b0);
    apb_presetn = 1'b1;
    apb_rise_time = $realtime;
    foreach (shadow[i])
      shadow[i] = 0;
    loads_count = 0;
    $display("%0.3f ns: APB reset %0d released", $realtime, apb_reset_count);
    if (!apb_hold_in_reset)
      fork
        first_access_after_reset();
      join_none
  endtask

  // =====================================================================
  // pictures
  // =====================================================================

  function bit [31:0] random_coefficients(bit wild);
    return rng.coefficients(wild);
  endfunction

  function void random_config(picture p, bit wild);
    p.random_config(rng, wild);
  endfunction

  function void fill_samples(picture p, int style);
    p.fill_samples(rng, style);
  endfunction

  function picture new_picture(int width, int height, int structure);
    picture p;
    picture_count++;
    p = new(picture_count, width, height, structure);
    fill_samples(p, rng.range(0, 2));
    random_config(p, rng.chance(20));
    return p;
  endfunction

  // compute the expected writes and hand the picture to the decoder
  function void queue_picture(picture p);
    if (p.expected.num() == 0)
      p.compute();
    if (p.aliased != 0)
      fail($sformatf("picture %0d: %0d words share an address, the bench set it up wrong", p.id, p.aliased));
    all_pictures.push_back(p);
    decoder_queue.push_back(p);
  endfunction

  task automatic software_sequence(picture list[$]);
    foreach (list[i]) begin
      if (i > 0)
        while (!list[i - 1].started)
          @(posedge apb_pclk);
      software_picture(list[i]);
    end
  endtask

  task automatic wait_finished(picture list[$]);
    foreach (list[i])
      while (!list[i].done && !list[i].abandoned)
        @(posedge clk);
  endtask

  // =====================================================================
  // register software and reset driver
  // =====================================================================

  // Each kind of work runs in one process, so that the simulator builds its code once.
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int RAW_WRITE = 2;
  localparam int PROGRAM = 3;
  localparam int PROGRAM_ONLY = 4;
  localparam int SEQUENCE = 5;
  localparam int READ_ALL = 6;
  localparam int CHECK_LOADS = 7;
  localparam int CORE_RESET = 8;
  localparam int APB_RESET = 9;

  operation software_queue[$];
  operation reset_queue[$];

  initial begin : software
    operation work;
    forever begin
      while (software_queue.size() == 0)
        @(posedge apb_pclk);
      work = software_queue.pop_front();
      case (work.kind)
        READ: reg_read(work.offset, work.read_data, work.aborted);
        WRITE: reg_write(work.offset, work.value, work.expectation, work.accepted, work.aborted);
        RAW_WRITE:
          apb_access(1'b1, scatter(work.offset), work.value, work.read_data, work.error, work.waits, work.aborted);
        PROGRAM: program_picture(work.target);
        PROGRAM_ONLY: program_picture_without_commit(work.target);
        SEQUENCE: software_sequence(work.list);
        READ_ALL: read_all_registers();
        CHECK_LOADS: check_loads();
        default: fail("unknown software request");
      endcase
      work.done = 1'b1;
    end
  end

  initial begin : reset_driver
    operation work;
    forever begin
      while (reset_queue.size() == 0)
        @(posedge clk);
      work = reset_queue.pop_front();
      if (work.kind == CORE_RESET)
        core_reset_pulse(work.low_ns, work.expectation == 1);
      else
        apb_reset_pulse(work.low_ns);
      work.done = 1'b1;
    end
  end

  // STATUS reads all the time, for CORE_READY
  bit polling = 1'b0;

  initial begin : status_poller
    bit [31:0] value;
    bit aborted;
    forever begin
      while (!polling)
        @(posedge apb_pclk);
      read_status(value, aborted);
      repeat (rng.range(0, 2))
        @(posedge apb_pclk);
    end
  end

  task automatic complete(operation work);
    while (!work.done)
      @(posedge clk);
  endtask

  function operation post(int kind, bit [11:0] offset = 0, bit [31:0] value = 0, int expectation = EXPECT_OK);
    operation work;
    work = new(kind);
    work.offset = offset;
    work.value = value;
    work.expectation = expectation;
    software_queue.push_back(work);
    return work;
  endfunction

  function operation post_picture(int kind, picture p);
    operation work;
    work = new(kind);
    work.target = p;
    work.list.push_back(p);
    software_queue.push_back(work);
    return work;
  endfunction

  function operation post_sequence(picture list[$]);
    operation work;
    work = new(SEQUENCE);
    work.list = list;
    software_queue.push_back(work);
    return work;
  endfunction

  function operation post_reset(int kind, real low_ns, bit anywhere = 1'b0);
    operation work;
    work = new(kind);
    work.low_ns = low_ns;
    work.expectation = anywhere;
    reset_queue.push_back(work);
    return work;
  endfunction

  task automatic write_register(bit [11:0] offset, bit [31:0] value, int expectation);
    complete(post(WRITE, offset, value, expectation));
  endtask

  task automatic read_register(bit [11:0] offset, output bit [31:0] value);
    operation work;
    work = post(READ, offset);
    complete(work);
    value = work.read_data;
  endtask

  task automatic core_reset(real low_ns);
    complete(post_reset(CORE_RESET, low_ns));
  endtask

  task automatic apb_reset(real low_ns);
    complete(post_reset(APB_RESET, low_ns));
  endtask

  // queue, program and wait
  task automatic play(picture list[$]);
    foreach (list[i])
      queue_picture(list[i]);
    complete(post_sequence(list));
    wait_finished(list);
  endtask

  // =====================================================================
  // reference cases
  // =====================================================================

  bit [31:0] case_config[CONFIG_WORDS];
  bit [31:0] case_count[2];
  bit [83:0] case_beats[MAX_CASE_BEATS];
  bit [63:0] case_writes[MAX_CASE_WRITES];

  // a picture from tests/cases, with the model's writes as the expectation
  function picture load_case(string name, output int mismatches);
    picture p;
    string folder;
    int width;
    int height;
    int written;
    int shown;
    bit [31:0] model[bit [31:0]];
    folder = {case_root, "/", name};
    case_count[0] = 0;
    case_count[1] = 0;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/count.hex"}, case_count);
    width = int'(case_config[0][6:0]) + 1;
    height = int'(case_config[0][22:16]) + 1;
    mismatches = 0;
    if (case_count[0] != 48 * width * height || case_count[1] != 24 * width * height ||
        case_count[0] > MAX_CASE_BEATS || case_count[1] > MAX_CASE_WRITES) begin
      fail($sformatf("case %s: %0d beats and %0d writes do not fit a %0dx%0d picture", name, case_count[0],
                     case_count[1], width, height));
      mismatches = 1;
      return null;
    end
    $readmemh({folder, "/beats.hex"}, case_beats, 0, case_count[0] - 1);
    $readmemh({folder, "/writes.hex"}, case_writes, 0, case_count[1] - 1);

    picture_count++;
    p = new(picture_count, width, height, int'(case_beats[0][82:81]));
    p.name = {name, " (", p.name, ")"};
    foreach (case_config[i])
      p.config_words[i] = case_config[i];
    p.case_beats = new[case_count[0]];

    // samples from the beats, which must come in the legal order
    for (int i = 0; i < case_count[0]; i++) begin
      int plane;
      int x;
      int y;
      bit [19:0] header;
      p.case_beats[i] = case_beats[i];
      header = case_beats[i][83:64];
      if (header[2:0] != 3'((i / 8) % 6) || header[9:3] != 7'((i / 48) % width) ||
          header[16:10] != 7'((i / 48) / width) || header[19] != (i % 8 == 0) || header[18:17] != p.structure) begin
        fail($sformatf("case %s: beat %0d has header %h out of the legal order", name, i, header));
        mismatches++;
        return p;
      end
      p.beat_place(i, plane, x, y);
      for (int c = 0; c < 8; c++)
        p.set_sample(plane, x + c, y, case_beats[i][8 * c +: 8]);
    end

    // own model against the reference writes
    p.compute();
    model = p.expected;
    p.expected.delete();
    shown = 0;
    for (int i = 0; i < case_count[1]; i++) begin
      bit [31:0] address;
      bit [31:0] data;
      {address, data} = case_writes[i];
      if (i > 0 && address <= case_writes[i - 1][63:32]) begin
        fail($sformatf("case %s: writes.hex is not sorted by address at line %0d", name, i + 2));
        mismatches++;
      end
      p.expected[address] = data;
      if (!model.exists(address) || model[address] != data) begin
        mismatches++;
        if (shown < 5) begin
          shown++;
          fail($sformatf("case %s: reference writes %h at %h (%s), bench model %s", name, data, address,
                         p.place(address), model.exists(address) ? $sformatf("%h", model[address]) : "none"));
        end
      end
    end
    written = p.expected.num();
    if (model.num() != written) begin
      mismatches++;
      fail($sformatf("case %s: bench model has %0d words, reference %0d", name, model.num(), written));
    end
    p.remaining = written;
    return p;
  endfunction

  // =====================================================================
  // runs
  // =====================================================================

  // reset both sides and wait until the block can take a picture
  task automatic bring_up();
    bit [31:0] value;
    repeat (6)
      @(posedge apb_pclk);
    #(0.01 * rng.range(100, 1800));
    leave_edge(1'b0);
    apb_presetn = 1'b1;
    apb_rise_time = $realtime;
    repeat (rng.range(1, 4))
      @(posedge clk);
    #(0.01 * rng.range(100, 600));
    leave_edge(1'b1);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    repeat (10)
      @(posedge apb_pclk);
    read_register(drw_pkg::REG_STATUS, value);
    if (value[0] != 1'b1)
      fail("STATUS.CORE_READY is 0 after both resets ended");
  endtask

  // reference cases through the block
  task automatic run_cases();
    picture list[$];
    string only;
    int mismatches;
    int total;
    only = "";
    total = 0;
    void'($value$plusargs("case=%s", only));
    for (int i = 0; i < CASE_COUNT; i++) begin
      picture p;
      if (only != "" && only != CASE_NAMES[i])
        continue;
      p = load_case(CASE_NAMES[i], mismatches);
      total += mismatches;
      if (mismatches == 0)
        $display("case %s: bench model matches the reference writes", CASE_NAMES[i]);
      else
        $display("case %s: bench model differs from the reference writes in %0d words", CASE_NAMES[i], mismatches);
      if (p != null)
        list.push_back(p);
    end
    if ($test$plusargs("model_only")) begin
      $display("model check only, %0d mismatches", total);
      return;
    end

    // idle gaps on some cases
    foreach (list[i])
      if (i % 3 == 2)
        foreach (list[i].gap_before[k])
          list[i].gap_before[k] = rng.chance(10) ? rng.range(1, 5) : 0;
    bring_up();
    play(list);
  endtask

  // sizes, structures and edges, back to back with different bases and sets
  task automatic run_frames();
    picture list[$];
    picture p;
    bring_up();

    // smallest, first after reset
    list.push_back(new_picture(1, 1, FRAME));

    // narrow and tall, wide and short
    list.push_back(new_picture(1, 40, TOP_FIELD));
    list.push_back(new_picture(24, 1, FRAME));
    list.push_back(new_picture(1, 128, FRAME));

    // reserved structure, taken as a frame
    list.push_back(new_picture(3, 3, RESERVED_STRUCTURE));

    // addresses that wrap past 2^32
    p = new_picture(5, 4, BOTTOM_FIELD);
    p.config_words[1] = 32'h0 - ((p.config_words[4] * 64) & 32'hffff_fff0);
    p.config_words[2] = p.config_words[1] + p.config_words[4] * 64;
    p.config_words[3] = p.config_words[2] + p.config_words[5] * 32;
    list.push_back(p);

    // extremes of data and coefficients
    p = new_picture(2, 2, FRAME);
    fill_samples(p, 2);
    random_config(p, 1'b1);
    p.config_words[6] = 32'h0080_7f80;
    p.config_words[7] = 32'h007f_807f;
    list.push_back(p);
    p = new_picture(4, 3, TOP_FIELD);
    p.config_words[8] = 32'h0040_0000;
    p.config_words[9] = 32'h0080_8080;
    list.push_back(p);
    list.push_back(new_picture(6, 2, BOTTOM_FIELD));
    list.push_back(new_picture(2, 5, FRAME));
    play(list);
  endtask

  // 2,048 samples in every plane, and one macroblock right after
  task automatic run_wide();
    picture list[$];
    bring_up();
    list.push_back(new_picture(128, 2, FRAME));
    list.push_back(new_picture(1, 1, BOTTOM_FIELD));
    list.push_back(new_picture(128, 1, TOP_FIELD));
    list.push_back(new_picture(1, 1, FRAME));
    play(list);
  endtask

  // stalls of every length at every row of a block, and after the last beat
  task automatic run_stalls();
    picture list[$];
    int lengths[$];
    int order[$];
    bring_up();
    for (int length = 1; length <= 16; length++)
      lengths.push_back(length);
    lengths.push_back(24);
    lengths.push_back(48);
    lengths.push_back(150);
    for (int i = 0; i < lengths.size() * 8; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      stall_kind.push_back(AT_ROW);
      stall_when.push_back(order[i] % 8);
      stall_length.push_back(lengths[order[i] / 8]);
    end
    list.push_back(new_picture(16, 3, FRAME));
    list.push_back(new_picture(9, 3, TOP_FIELD));
    list.push_back(new_picture(7, 2, BOTTOM_FIELD));
    play(list);
    if (stall_kind.size() > 0)
      fail($sformatf("%0d row stalls were never placed", stall_kind.size()));
    $display("%0.3f ns: %0d stalls placed at every row of a block", $realtime, stalls_started);

    // stalls through the flush blocks and the drain
    list.delete();
    for (int i = 0; i < 14; i++) begin
      stall_kind.push_back(AFTER_LAST_BEAT);
      stall_when.push_back(4 * i);
      stall_length.push_back(rng.range(1, 14));
      list.push_back(new_picture(rng.range(1, 3), rng.range(1, 2), rng.range(0, 2)));
    end
    play(list);

    // random stalls, then wr_ready toggling
    list.delete();
    list.push_back(new_picture(6, 2, TOP_FIELD));
    random_stall_percent = 6;
    random_stall_longest = 20;
    stall_spacing = 0;
    play(list);
    list.delete();
    list.push_back(new_picture(4, 2, BOTTOM_FIELD));
    random_stall_percent = 50;
    random_stall_longest = 2;
    play(list);
    random_stall_percent = 0;
  endtask

  // idle gaps of every length at every beat of a block
  task automatic run_gaps();
    picture list[$];
    picture p;
    int gaps[$];
    int order[$];
    bring_up();
    for (int gap = 1; gap <= 14; gap++)
      gaps.push_back(gap);
    gaps.push_back(20);
    gaps.push_back(60);
    for (int i = 0; i < gaps.size() * 8; i++)
      order.push_back(i);
    order.shuffle();
    p = new_picture(8, 3, FRAME);
    foreach (order[i])
      p.gap_before[8 * i + order[i] % 8] = gaps[order[i] / 8];
    list.push_back(p);

    // random gaps with random stalls
    p = new_picture(5, 3, TOP_FIELD);
    foreach (p.gap_before[i])
      p.gap_before[i] = rng.chance(30) ? rng.range(1, 6) : 0;
    list.push_back(p);

    // gaps before the first beat of a picture
    for (int i = 0; i < 4; i++) begin
      p = new_picture(rng.range(1, 2), 1, rng.range(0, 2));
      p.gap_before[0] = 3 * i + 1;
      foreach (p.gap_before[k])
        if (k > 0)
          p.gap_before[k] = rng.chance(15) ? rng.range(1, 3) : 0;
      list.push_back(p);
    end
    fork
      begin
        while (!list[1].started)
          @(posedge clk);
        random_stall_percent = 4;
        random_stall_longest = 9;
        stall_spacing = 0;
      end
    join_none
    play(list);
    random_stall_percent = 0;
  endtask

  // pitches up to 0xfffc in every structure, with addresses that wrap past 2^32
  task automatic run_pitches();
    picture list[$];
    picture p;
    int mismatches;

    // reference cases, checked against the bench's model first
    for (int i = 0; i < PITCH_CASE_COUNT; i++) begin
      p = load_case(PITCH_CASE_NAMES[i], mismatches);
      if (mismatches == 0)
        $display("case %s: bench model matches the reference writes", PITCH_CASE_NAMES[i]);
      else
        $display("case %s: bench model differs from the reference writes in %0d words", PITCH_CASE_NAMES[i],
                 mismatches);
      if (p != null)
        list.push_back(p);
    end
    bring_up();

    // both pitches at the top of their fields
    for (int structure = 0; structure < 3; structure++) begin
      p = new_picture(2, 3, structure);
      p.wrap_config(rng, 32'h0000_fffc, 32'h0000_fffc);
      list.push_back(p);
    end

    // random pitches over the whole field
    for (int i = 0; i < 9; i++) begin
      int width;
      width = rng.range(1, 4);
      p = new_picture(width, rng.range(1, 3), i % 3);
      p.wrap_config(rng, 32'(4 * rng.range(2 * width, 16383)), 32'(4 * rng.range(width, 16383)));
      list.push_back(p);
    end

    // a full-width row
    p = new_picture(128, 1, TOP_FIELD);
    p.wrap_config(rng, 32'(4 * rng.range(12288, 16383)), 32'(4 * rng.range(12288, 16383)));
    list.push_back(p);

    foreach (list[i])
      $display("picture %0d (%s): pitches %h and %h, bases %h, %h and %h", list[i].id, list[i].name,
               list[i].config_words[4], list[i].config_words[5], list[i].config_words[1], list[i].config_words[2],
               list[i].config_words[3]);
    play(list);
  endtask

  // wait until a picture has taken some beats
  task automatic wait_beats(picture p, int count);
    while (!p.started || p.beats_taken < count)
      @(posedge clk);
  endtask

  // core reset alone, at random times in mid-traffic
  task automatic run_core_reset();
    picture list[$];
    picture p;
    bring_up();
    polling = 1'b1;

    // in the middle of a block; the decoder sends the rest
    list.push_back(new_picture(6, 3, FRAME));
    list.push_back(new_picture(4, 2, TOP_FIELD));
    fork
      play(list);
      begin
        wait_beats(list[0], rng.range(200, 500) / 8 * 8 + rng.range(2, 5));
        core_reset(clk_period * rng.range(3, 20) + 0.37);
      end
    join
    if (!list[0].abandoned)
      fail("the first picture of the core reset run was not abandoned");

    // in the first macroblock, so that row 0 of Y1 to Cr of macroblock 0, 0 must be discarded afterwards
    list.delete();
    list.push_back(new_picture(2, 1, FRAME));
    list.push_back(new_picture(1, 2, BOTTOM_FIELD));
    fork
      play(list);
      begin
        wait_beats(list[0], rng.range(1, 12));
        core_reset(clk_period * rng.range(3, 10) + 0.47);
      end
    join
    if (!list[0].abandoned)
      fail("the picture reset in its first macroblock was not abandoned");

    // the decoder moves to the next picture in the first cycle after the reset
    list.delete();
    list.push_back(new_picture(5, 2, BOTTOM_FIELD));
    list.push_back(new_picture(3, 1, TOP_FIELD));
    fork
      play(list);
      begin
        wait_beats(list[0], rng.range(30, 400));
        core_reset(clk_period * rng.range(3, 12) + 0.61);
        decoder_jump = 1'b1;
      end
    join

    // in the drain, with the next picture held back
    list.delete();
    list.push_back(new_picture(4, 2, FRAME));
    p = new_picture(2, 2, FRAME);
    p.gap_before[0] = 200;
    list.push_back(p);
    fork
      play(list);
      begin
        while (!list[0].sent)
          @(posedge clk);
        repeat (rng.range(2, 30))
          @(posedge clk);
        core_reset(clk_period * rng.range(3, 8) + 0.23);
      end
    join

    // during a long stall
    list.delete();
    list.push_back(new_picture(3, 3, TOP_FIELD));
    list.push_back(new_picture(2, 1, FRAME));
    fork
      play(list);
      begin
        wait_beats(list[0], rng.range(100, 300));
        start_stall(40);
        repeat (rng.range(2, 30))
          @(posedge clk);
        core_reset(clk_period * rng.range(3, 8) + 0.44);
      end
    join

    // while idle, with a picture offered in the first cycle after
    repeat (30)
      @(posedge clk);
    list.delete();
    list.push_back(new_picture(1, 1, FRAME));
    fork
      complete(post_sequence(list));
      begin
        core_reset(clk_period * 40 + 0.52);
        queue_picture(list[0]);
      end
    join
    wait_finished(list);

    // two more at random times
    list.delete();
    list.push_back(new_picture(8, 2, FRAME));
    list.push_back(new_picture(3, 2, BOTTOM_FIELD));
    list.push_back(new_picture(2, 2, FRAME));
    fork
      play(list);
      begin
        wait_beats(list[0], rng.range(10, 700));
        core_reset(clk_period * rng.range(3, 25) + 0.71);
        wait_beats(list[1], rng.range(10, 250));
        core_reset(clk_period * rng.range(3, 25) + 0.19);
      end
    join

    // across the commit and the transfer, where software must commit again
    for (int step = 0; step < 10; step++) begin
      real offset;
      list.delete();
      p = new_picture(1, 1, step % 3);
      list.push_back(p);
      queue_picture(p);
      complete(post_picture(PROGRAM_ONLY, p));
      while (decoder_picture != p || (board_picture != null && board_picture != p))
        @(posedge clk);
      repeat (12)
        @(posedge clk);
      offset = 19.7 * step + 0.43;
      fork
        complete(post_sequence(list));
        begin
          #(offset);
          complete(post_reset(CORE_RESET, clk_period * rng.range(8, 14) + 0.5, 1'b1));
        end
      join
      wait_finished(list);
      if (p.abandoned)
        $display("%0.3f ns: core reset step %0d, %0.2f ns after the commit was requested, took the picture", $realtime,
                 step, offset);
      else
        $display("%0.3f ns: core reset step %0d, %0.2f ns after the commit was requested, %0d commits", $realtime,
                 step, offset, p.programs);
    end
    polling = 1'b0;
    if (core_ready_low_reads == 0 || core_ready_high_reads == 0)
      fail($sformatf("CORE_READY was read %0d times in a core reset and %0d times just after", core_ready_low_reads,
                     core_ready_high_reads));
  endtask

  // APB reset alone, in mid-traffic and across the transfer window
  task automatic run_apb_reset();
    picture list[$];
    int sweep_again;
    sweep_again = 0;
    bring_up();
    polling = 1'b1;

    // during a picture: it finishes, and the next one waits for a new commit
    list.push_back(new_picture(6, 2, FRAME));
    list.push_back(new_picture(3, 2, TOP_FIELD));
    list.push_back(new_picture(2, 1, FRAME));
    fork
      play(list);
      begin
        while (!list[1].committed)
          @(posedge apb_pclk);
        wait_beats(list[0], 250);
        apb_reset(APB_PERIOD * rng.range(3, 8) + 0.29);
        wait_beats(list[1], rng.range(20, 200));
        apb_reset(APB_PERIOD * rng.range(3, 8) + 0.83);
      end
    join

    // reads held through the reset, which must wait until it ends
    list.delete();
    list.push_back(new_picture(4, 2, BOTTOM_FIELD));
    fork
      play(list);
      begin
        wait_beats(list[0], 20);
        apb_hold_in_reset = 1'b1;
        for (int i = 0; i < 6; i++) begin
          repeat (rng.range(4, 12))
            @(posedge apb_pclk);
          #(0.01 * rng.range(0, 1999));
          apb_reset(APB_PERIOD * rng.range(2, 5) + 0.45);
        end
        apb_hold_in_reset = 1'b0;
      end
    join
    polling = 1'b0;

    // sweep the reset across the commit and the transfer
    for (int step = 0; step < 26; step++) begin
      picture p;
      real offset;
      list.delete();
      p = new_picture(1, 1, step % 3);
      list.push_back(p);
      queue_picture(p);
      complete(post_picture(PROGRAM_ONLY, p));
      while (decoder_picture != p || (board_picture != null && board_picture != p))
        @(posedge clk);
      repeat (12)
        @(posedge clk);
      offset = 8.1 * step + 0.37;
      fork
        complete(post_sequence(list));
        begin
          #(offset);
          apb_reset(APB_PERIOD * rng.range(2, 4) + 0.5);
        end
      join
      wait_finished(list);
      $display("%0.3f ns: sweep step %0d, reset %0.2f ns after the commit was requested, %0d commits", $realtime, step,
               offset, p.programs);
      if (p.programs > 1)
        sweep_again++;
    end
    if (sweep_again == 0 || sweep_again == 26)
      fail($sformatf("the APB reset sweep took the commit away in %0d of 26 steps", sweep_again));

    // Commit first and offer the first beat at each of the 11 phases of clk against apb_pclk, with the reset
    // pin falling one to three clk edges after the offer, so that at every phase some step meets the
    // acknowledge of the transfer. The picture must still use the committed values.
    sweep_again = 0;
    for (int step = 0; step < 33; step++) begin
      picture p;
      bit [31:0] status;
      list.delete();
      p = new_picture(1, 1, step % 3);
      list.push_back(p);
      complete(post_picture(PROGRAM, p));
      @(posedge apb_pclk);
      repeat (step % 11 + 1)
        @(posedge clk);
      queue_picture(p);
      repeat (step / 11)
        @(posedge clk);
      #(DRIVE_DELAY);
      apb_reset(APB_PERIOD * rng.range(2, 4) + 0.5);

      // commit again if the reset came before the transfer
      read_register(drw_pkg::REG_STATUS, status);
      repeat (4)
        @(posedge clk);
      if (!p.started) begin
        complete(post_picture(PROGRAM, p));
        sweep_again++;
      end
      wait_finished(list);
      $display("%0.3f ns: acknowledge sweep step %0d, phase %0d, reset %0d clk edges after the offer, %0d commits",
               $realtime, step, step % 11, step / 11 + 1, p.programs);
    end
    $display("%0.3f ns: acknowledge sweep, the reset took the commit away in %0d of 33 steps", $realtime,
             sweep_again);
    if (sweep_again == 33)
      fail("no reset of the acknowledge sweep met a transfer");
  endtask

  // registers: reset values, masks, refusals, waits and LOADS
  task automatic run_config();
    picture list[$];
    picture p;
    bit [31:0] value;
    bit [11:0] unlisted[$];
    bring_up();

    // reset values
    complete(post(READ_ALL));

    // unlisted offsets and STATUS are refused, reads return 0
    unlisted = '{12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h070, 12'h074,
                 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unlisted[i]) begin
      read_register(unlisted[i], value);
      write_register(unlisted[i], rng.next(), EXPECT_REFUSED);
    end
    write_register(drw_pkg::REG_STATUS, 32'hffff_ffff, EXPECT_REFUSED);
    complete(post(READ_ALL));

    // unused bits read as 0
    for (int i = 0; i < CONFIG_WORDS; i++)
      write_register(config_offset(i), 32'hffff_ffff, EXPECT_OK);
    complete(post(READ_ALL));
    for (int i = 0; i < CONFIG_WORDS; i++)
      write_register(config_offset(i), rng.next(), EXPECT_OK);
    complete(post(READ_ALL));
    write_register(drw_pkg::REG_CTRL, 32'hffff_fffe, EXPECT_OK);
    read_register(drw_pkg::REG_CTRL, value);
    if (value != 0)
      fail("writing 0 to CTRL.COMMIT set it");

    // a commit with no picture stays, and refuses every configuration write
    p = new_picture(2, 1, FRAME);
    list.push_back(p);
    p.compute();
    complete(post_picture(PROGRAM, p));
    for (int i = 0; i < CONFIG_WORDS; i++)
      write_register(config_offset(i), rng.next(), EXPECT_REFUSED);
    write_register(drw_pkg::REG_CTRL, 32'h0, EXPECT_OK);
    read_register(drw_pkg::REG_CTRL, value);
    if (value != 1)
      fail($sformatf("CTRL reads %h with a commit pending", value));
    read_register(drw_pkg::REG_STATUS, value);
    if (value[2:0] != 3'b011 || value[15:8] != 0)
      fail($sformatf("STATUS reads %h with a commit pending and no transfer yet", value));
    complete(post(READ_ALL));
    queue_picture(p);
    wait_finished(list);
    complete(post(CHECK_LOADS));

    // a picture that waits for COMMIT
    list.delete();
    p = new_picture(1, 2, TOP_FIELD);
    list.push_back(p);
    queue_picture(p);
    repeat (150)
      @(posedge clk);
    if (p.started)
      fail("a picture started without a commit");
    complete(post_sequence(list));
    wait_finished(list);
    complete(post(CHECK_LOADS));

    // configuration writes that meet the transfer wait, then succeed
    for (int step = 0; step < 8; step++) begin
      operation work;
      int index;
      list.delete();
      p = new_picture(1, 1, step % 3);
      list.push_back(p);
      queue_picture(p);
      complete(post_picture(PROGRAM_ONLY, p));
      while (decoder_picture != p || (board_picture != null && board_picture != p))
        @(posedge clk);
      repeat (12)
        @(posedge clk);
      write_register(drw_pkg::REG_CTRL, 32'h1, EXPECT_OK);
      p.committed = 1'b1;
      repeat (step % 4)
        @(posedge apb_pclk);
      index = 6 + step % 12;
      work = post(RAW_WRITE, config_offset(index), random_coefficients(1'b0));
      complete(work);
      if (work.waits > 0) begin
        waited_writes++;
        if (work.error)
          fail($sformatf("a write that waited %0d cycles for the transfer was refused", work.waits));
      end
      if (!work.error)
        shadow[index] = work.value & config_mask(index);
      $display("%0.3f ns: a write %0d apb_pclk cycles after COMMIT waited %0d cycles, apb_pslverr %0d", $realtime,
               step % 4, work.waits, work.error);
      wait_finished(list);
      complete(post(READ_ALL));
      complete(post(CHECK_LOADS));
    end
    if (waited_writes == 0)
      fail("no configuration write met a transfer");

    // LOADS counts past 256
    list.delete();
    for (int i = 0; i < 250; i++) begin
      p = new_picture(1, 1, FRAME);
      if (i > 0)
        p.config_words = list[i - 1].config_words;
      p.config_words[1] = 32'h0010_0000 + 32'(i * 1024);
      list.push_back(p);
    end
    play(list);
    complete(post(CHECK_LOADS));
    complete(post(READ_ALL));

    // STATUS during and just after a core reset, which keeps the registers
    polling = 1'b1;
    core_reset(clk_period * 40 + 0.61);
    repeat (30)
      @(posedge apb_pclk);
    polling = 1'b0;
    if (core_ready_low_reads == 0 || core_ready_high_reads == 0)
      fail($sformatf("CORE_READY was read %0d times in a core reset and %0d times just after", core_ready_low_reads,
                     core_ready_high_reads));
    complete(post(CHECK_LOADS));
    complete(post(READ_ALL));
  endtask

  task automatic program_picture_without_commit(picture p);
    bit accepted;
    bit aborted;
    wait_commit_clear();
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (((shadow[i] ^ p.config_words[i]) & config_mask(i)) != 0)
        reg_write(config_offset(i), p.config_words[i], EXPECT_OK, accepted, aborted);
  endtask

  // sustained workload: 1,920 samples, three macroblock rows, wr_ready high
  task automatic run_workload();
    picture list[$];
    real block_cycles;
    int span;
    bring_up();
    list.push_back(new_picture(120, 3, FRAME));
    measured_picture = list[0];
    play(list);
    block_cycles = real'(row_two_cycle - row_one_cycle) / (6.0 * 120.0);
    span = int'(last_beat_cycle - first_beat_cycle);
    $display("FIGURE lanes %0d", drw_pkg::LANES);
    $display("FIGURE block_cycles %0.4f", block_cycles);
    if (span != (list[0].beats() - 1) * 4 / drw_pkg::LANES)
      fail($sformatf("the picture's beats took %0d cycles, expected %0d at one beat every %0d cycles", span,
                     (list[0].beats() - 1) * 4 / drw_pkg::LANES, 4 / drw_pkg::LANES));
  endtask

  // random sizes, structures, sets, gaps and stalls, and each reset alone
  task automatic run_random(bit with_resets);
    picture list[$];
    int count;
    bring_up();
    count = with_resets ? 10 : 12;
    for (int i = 0; i < count; i++) begin
      picture p;
      int width;
      int height;
      width = rng.chance(10) ? 128 : rng.chance(20) ? 1 : rng.range(1, 20);
      height = width > 32 ? 1 : width > 8 ? rng.range(1, 3) : rng.range(1, 6);
      p = new_picture(width, height, rng.range(0, 3));
      if (rng.chance(40))
        foreach (p.gap_before[k])
          p.gap_before[k] = rng.chance(20) ? rng.range(1, 8) : 0;
      list.push_back(p);
    end
    random_stall_percent = 3;
    random_stall_longest = 16;
    stall_spacing = 0;
    polling = with_resets;
    fork
      play(list);
      if (with_resets) begin
        for (int i = 0; i < count; i++) begin
          if (i % 3 == 1) begin
            while (!list[i].started)
              @(posedge clk);
            repeat (rng.range(1, 8 * list[i].blocks()))
              @(posedge clk);
            if (!list[i].sent)
              core_reset(clk_period * rng.range(3, 20) + 0.3);
          end
          if (i % 3 == 2) begin
            while (!list[i].started)
              @(posedge clk);
            repeat (rng.range(1, 4 * list[i].blocks()))
              @(posedge clk);
            apb_reset(APB_PERIOD * rng.range(3, 6) + 0.7);
          end
        end
      end
    join
    polling = 1'b0;
    random_stall_percent = 0;
  endtask

  // =====================================================================
  // main
  // =====================================================================

  initial begin : watchdog
    real limit;
    limit = 3.0e6;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    report_pending();
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng = new(seed);
    $display("run %s, seed %0d, clk %0.4f ns, apb_pclk %0.1f ns, LANES %0d", test_name, seed, clk_period,
             APB_PERIOD, drw_pkg::LANES);

    case (test_name)
      "cases": run_cases();
      "frames": run_frames();
      "wide": run_wide();
      "pitches": run_pitches();
      "stalls": run_stalls();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "config": run_config();
      "workload": run_workload();
      "random": run_random(1'b0);
      "random_resets": run_random(1'b1);
      default: fail({"unknown test ", test_name});
    endcase

    // every picture finished, nothing left over
    repeat (20)
      @(posedge clk);
    foreach (all_pictures[i])
      if (!all_pictures[i].done && !all_pictures[i].abandoned)
        fail($sformatf("picture %0d never finished", all_pictures[i].id));
    report_pending();
    $display("run %s: %0d pictures, %0d beats (%0d discarded), %0d requests, %0d stalls, %0d core and %0d APB resets,",
             test_name, all_pictures.size(), beats_taken, discards, requests, stalls_started, core_reset_count,
             apb_reset_count);
    $display("run %s: %0d errors", test_name, reporter::errors);
    if (reporter::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
