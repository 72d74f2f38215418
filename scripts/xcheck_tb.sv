// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.2727;
  localparam real APB_PERIOD = 20.0;
  localparam int CONFIG_WORDS = 18;
  localparam int MAX_BEATS = 48;
  localparam int MAX_WRITES = 24;
  localparam int MAX_REPORTS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic [19:0] in_hdr = '0;
  logic        wr_valid;
  logic        wr_ready = 1'b1;
  logic [31:0] wr_addr;
  logic [31:0] wr_data;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] counts [2];
  logic [83:0] beats [MAX_BEATS];
  logic [63:0] writes [MAX_WRITES];
  bit          seen [MAX_WRITES];

  // edges of each clock since its reset pin last fell and since it last rose
  int core_edges = 0;
  int core_rise_edges = 0;
  int apb_edges = 0;
  int apb_rise_edges = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int unknowns = 0;
  int errors = 0;
  int requests = 0;
  int wrong_requests = 0;
  int beats_taken = 0;

  drw dut (.*);

  // Start both clocks at once, with no fixed phase between them
  initial begin
    #1.37;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #3.1416;
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2) apb_pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  function automatic bit known(input logic [31:0] value);
    return !$isunknown(value);
  endfunction

  task automatic report_unknown(input string what, input string value);
    unknowns++;
    if (unknowns + errors <= MAX_REPORTS) $display("xcheck: FAIL at %0.3f ns, %s is %s", $realtime, what, value);
  endtask

  task automatic report_error(input string what);
    errors++;
    if (unknowns + errors <= MAX_REPORTS) $display("xcheck: FAIL at %0.3f ns, %s", $realtime, what);
  endtask

  // Count edges from each reset's assertion and release
  always @(negedge rst_n) core_edges = 0;
  always @(posedge rst_n) core_rise_edges = 0;
  always @(negedge apb_presetn) apb_edges = 0;
  always @(posedge apb_presetn) apb_rise_edges = 0;

  // Judge the core ports from the second edge after rst_n falls. They must be
  // low from there to the third edge after it rises, and the write port must
  // be 0 from the third edge after it falls.
  always @(posedge clk) begin
    bit in_window;
    bit port_window;
    core_edges++;
    core_rise_edges++;
    #0.1;
    in_window = rst_n === 1'b0 || core_rise_edges <= 2;
    port_window = (rst_n === 1'b0 && core_edges >= 3) || (rst_n === 1'b1 && core_rise_edges <= 2);
    if (core_edges >= 2) begin
      core_checked++;
      if (!known(in_ready)) report_unknown("in_ready", $sformatf("%b", in_ready));
      if (!known(wr_valid)) report_unknown("wr_valid", $sformatf("%b", wr_valid));
      if (!known(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (wr_valid === 1'b1) begin
        if (!known(wr_addr)) report_unknown("wr_addr with wr_valid high", $sformatf("%b", wr_addr));
        if (!known(wr_data)) report_unknown("wr_data with wr_valid high", $sformatf("%b", wr_data));
      end
      if (in_window && in_ready !== 1'b0) report_error("in_ready is not low around a core reset");
      if (in_window && wr_valid !== 1'b0) report_error("wr_valid is not low around a core reset");
      if (port_window && (wr_addr !== 32'd0 || wr_data !== 32'd0)) begin
        report_error($sformatf("wr_addr %h and wr_data %h are not 0 in a core reset", wr_addr, wr_data));
      end
    end
  end

  // Judge the APB ports in the same way
  always @(posedge apb_pclk) begin
    bit in_window;
    bit data_window;
    apb_edges++;
    apb_rise_edges++;
    #0.1;
    in_window = apb_presetn === 1'b0 || apb_rise_edges <= 2;
    data_window = (apb_presetn === 1'b0 && apb_edges >= 3) || (apb_presetn === 1'b1 && apb_rise_edges <= 2);
    if (apb_edges >= 2) begin
      apb_checked++;
      if (!known(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if (!known(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (!known(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (in_window && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
        report_error("apb_pready or apb_pslverr is not low around an APB reset");
      end
      if (data_window && apb_prdata !== 32'd0) report_error($sformatf("apb_prdata is %h in an APB reset", apb_prdata));
    end
  end

  // Each request must be a word of the picture that has not been written yet
  always @(posedge clk) begin
    if (wr_valid === 1'b1) begin
      int found;
      found = -1;
      for (int i = 0; i < counts[1]; i++) begin
        if (writes[i] === {wr_addr, wr_data}) found = i;
      end
      requests++;
      if (found < 0) begin
        wrong_requests++;
        $display("xcheck: FAIL request %h at %h is not in the picture", wr_data, wr_addr);
      end else if (seen[found]) begin
        wrong_requests++;
        $display("xcheck: FAIL request %h at %h is written twice in one picture", wr_data, wr_addr);
      end else begin
        seen[found] = 1'b1;
      end
    end
  end

  // count the beats that the block takes
  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) beats_taken++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge apb_pclk) #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk) #1.0;
    apb_penable = 1'b1;

    // The access completes at the first edge that finds apb_pready high
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (!write && !known(apb_prdata)) report_unknown("apb_prdata as a read completes", $sformatf("%b", apb_prdata));
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [11:0] config_address(int i);
    return i < 6 ? 12'h008 + 12'(4 * i) : 12'h040 + 12'(4 * (i - 6));
  endfunction

  // bits that a configuration register keeps
  function automatic logic [31:0] config_mask(int i);
    if (i == 0) return 32'h007f_007f;
    if (i < 4) return 32'hffff_fffc;
    if (i < 6) return 32'h0000_fffc;
    return 32'h00ff_ffff;
  endfunction

  task automatic program_picture;
    logic [31:0] status;
    for (int i = 0; i < CONFIG_WORDS; i++) apb_access(1'b1, config_address(i), config_words[i], status);
    commit();
  endtask

  task automatic commit;
    logic [31:0] status;
    apb_access(1'b1, 12'h000, 32'd1, status);
    apb_access(1'b0, 12'h004, 32'd0, status);
    $display("xcheck: registers committed, STATUS reads %h", status);
  endtask

  // Read every register and compare it with the programmed values, or with 0
  task automatic check_registers(input bit cleared, input string when);
    logic [31:0] value;
    logic [31:0] expected;
    int wrong;
    wrong = 0;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      apb_access(1'b0, config_address(i), 32'd0, value);
      expected = cleared ? 32'd0 : config_words[i] & config_mask(i);
      if (value !== expected) begin
        wrong++;
        report_error($sformatf("register %h reads %h %s, expected %h", config_address(i), value, when, expected));
      end
    end
    apb_access(1'b0, 12'h000, 32'd0, value);
    if (value !== 32'd0) begin
      wrong++;
      report_error($sformatf("CTRL reads %h %s", value, when));
    end
    apb_access(1'b0, 12'h004, 32'd0, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || (cleared && value[15:8] !== 8'd0)) begin
      wrong++;
      report_error($sformatf("STATUS reads %h %s", value, when));
    end
    $display("xcheck: %0d registers read %s, %0d wrong, STATUS %h", CONFIG_WORDS + 2, when, wrong, value);
  endtask

  // Offer beats from first to last, each until it is taken
  task automatic send_beats(input int first, input int last);
    for (int i = first; i < last; i++) begin
      in_valid = 1'b1;
      {in_hdr, in_data} = beats[i];
      do @(posedge clk); while (in_ready !== 1'b1);
      #1.0;
    end
    in_valid = 1'b0;
  endtask

  task automatic start_picture;
    requests = 0;
    for (int i = 0; i < MAX_WRITES; i++) seen[i] = 1'b0;
  endtask

  // Wait for every request of the picture
  task automatic drain(input string what);
    fork : wait_requests
      wait (requests == counts[1]);
      #20000 report_error($sformatf("%0d of %0d write requests after 20 us %s", requests, counts[1], what));
    join_any
    disable wait_requests;
    repeat (20) @(posedge clk);
    $display("xcheck: %0d of %0d requests %s", requests, counts[1], what);
    if (requests != counts[1]) report_error($sformatf("%0d requests for %0d words %s", requests, counts[1], what));
  endtask

  // Core reset in mid-picture, either while the beats arrive or while the
  // requests go out. A beat waits in the first cycle after the reset, the rest
  // of the picture or the next picture's first, and the queue stalls in that
  // cycle too. The picture is then sent again after a new commit.
  task automatic core_reset_in_picture(input bit in_drain);
    logic [31:0] status;
    int taken;
    string when;
    when = in_drain ? "while the requests go out" : "while the beats arrive";
    $display("xcheck: core reset in mid-picture, %s", when);
    start_picture();
    taken = beats_taken;
    fork
      program_picture();
      send_beats(0, counts[0]);
      begin
        if (in_drain) wait (requests == counts[1] / 2);
        else wait (beats_taken == taken + counts[0] / 2);
        @(posedge clk) #2.5 rst_n = 1'b0;
        $display("xcheck: rst_n low at %0.3f ns after %0d beats and %0d requests", $realtime, beats_taken - taken,
                 requests);

        // CORE_READY must read 0 within four apb_pclk cycles
        repeat (4) @(posedge apb_pclk);
        apb_access(1'b0, 12'h004, 32'd0, status);
        if (status[0] !== 1'b0) report_error($sformatf("STATUS reads %h in a core reset", status));
        @(posedge clk) #2.5 rst_n = 1'b1;
        wr_ready = 1'b0;
        if (in_drain) begin
          in_valid = 1'b1;
          {in_hdr, in_data} = beats[0];
        end
        $display("xcheck: rst_n high at %0.3f ns, a beat offered and wr_ready low in the next cycle", $realtime);
        repeat (3) @(posedge clk);
        #1.0 wr_ready = 1'b1;
      end
    join
    $display("xcheck: %0d requests of the abandoned picture", requests);
    start_picture();
    fork
      commit();
      send_beats(0, counts[0]);
    join
    drain("in the picture after the core reset");
  endtask

  initial begin
    string folder;
    logic [31:0] status;
    int taken;
    if (!$value$plusargs("case=%s", folder)) begin
      $display("xcheck: FAIL, no +case=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] > MAX_BEATS || counts[1] > MAX_WRITES) begin
      $display("xcheck: FAIL, %s is not a picture of at most %0d beats", folder, MAX_BEATS);
      $finish;
    end
    $readmemh({folder, "/beats.hex"}, beats, 0, counts[0] - 1);
    $readmemh({folder, "/writes.hex"}, writes, 0, counts[1] - 1);
    $display("xcheck: %s, %0d beats and %0d writes, every register starts unknown", folder, counts[0], counts[1]);

    // Assert both resets with both clocks running, then release them between edges
    #(12 * CLK_PERIOD + 2.5) rst_n = 1'b1;
    #(3 * APB_PERIOD + 4.1) apb_presetn = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Run one picture, with the registers programmed while its first beat waits
    start_picture();
    fork
      program_picture();
      send_beats(0, counts[0]);
    join
    drain("in the first picture");
    apb_access(1'b0, 12'h004, 32'd0, status);
    $display("xcheck: STATUS reads %h after the picture", status);

    // Reset each domain alone while idle, with an access in the first cycle after the APB reset
    @(posedge clk) #2.5 rst_n = 1'b0;
    #(6 * CLK_PERIOD) rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check_registers(1'b0, "after a core reset while idle");
    @(posedge apb_pclk) #4.1 apb_presetn = 1'b0;
    #(4 * APB_PERIOD) apb_presetn = 1'b1;
    apb_access(1'b0, 12'h004, 32'd0, status);
    $display("xcheck: STATUS reads %h after an APB reset alone", status);
    check_registers(1'b1, "after an APB reset while idle");

    core_reset_in_picture(1'b0);
    core_reset_in_picture(1'b1);

    // APB reset in mid-picture, with an access in the first cycle after it.
    // The core finishes the picture, and the next one waits for a commit.
    $display("xcheck: APB reset in mid-picture");
    start_picture();
    taken = beats_taken;
    fork
      program_picture();
      send_beats(0, counts[0]);
      begin
        wait (beats_taken == taken + counts[0] / 2);
        @(posedge apb_pclk) #4.1 apb_presetn = 1'b0;
        $display("xcheck: apb_presetn low at %0.3f ns after %0d beats", $realtime, beats_taken - taken);
        #(4 * APB_PERIOD) apb_presetn = 1'b1;
        apb_access(1'b0, 12'h008, 32'd0, status);
        if (status !== 32'd0) begin
          report_error($sformatf("PIC_SIZE reads %h in the first access after an APB reset", status));
        end
      end
    join
    drain("in the picture across the APB reset");
    check_registers(1'b1, "after an APB reset in mid-picture");
    start_picture();
    taken = beats_taken;
    fork
      send_beats(0, counts[0]);
      begin
        repeat (200) @(posedge clk);
        if (beats_taken != taken) report_error("the picture after an APB reset started without a commit");
        else $display("xcheck: the next picture waits 200 cycles for a commit");
        program_picture();
      end
    join
    drain("in the picture after the APB reset");

    $display("xcheck: %0d clk and %0d apb_pclk edges checked, %0d unknowns, %0d other errors, %0d wrong requests",
             core_checked, apb_checked, unknowns, errors, wrong_requests);
    if (unknowns == 0 && errors == 0 && wrong_requests == 0) $display("xcheck: pass");
    else $display("xcheck: FAIL");
    $finish;
  end

endmodule
