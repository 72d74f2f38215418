// Scan shift and capture testbench

`timescale 1ns/1ps

module scan_tb #(
  parameter int FLOPS = 1
);

  localparam int CHAINS = 12;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_REPORTS = 20;
  localparam int MAX_PROFILES = 8;
  localparam int TURNS = 64;
  localparam real PERIOD = 40.0;

  // inputs shared by both netlists
  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic [19:0] in_hdr = '0;
  logic        wr_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] memory_word = '0;

  // outputs of the scan netlist
  logic [11:0] scan_out;
  logic        in_ready;
  logic        wr_valid;
  logic [31:0] wr_addr;
  logic [31:0] wr_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // the reference netlist
  logic [11:0]      reference_scan_out;
  logic             reference_in_ready;
  logic             reference_wr_valid;
  logic [31:0]      reference_wr_addr;
  logic [31:0]      reference_wr_data;
  logic [31:0]      reference_apb_prdata;
  logic             reference_apb_pready;
  logic             reference_apb_pslverr;
  logic             reference_load = 1'b0;
  logic [FLOPS-1:0] reference_value = '0;
  logic [FLOPS-1:0] reference_state;
  logic [FLOPS-1:0] reference_in_reset;

  int length [CHAINS];
  bit invert [CHAINS];
  bit on_apb [CHAINS];
  int offset [CHAINS];
  bit parity [FLOPS];
  bit [8*MAX_PROFILES-1:0] weight [FLOPS];
  int cycles;
  int longest;
  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  bit loaded [CHAINS][MAX_CYCLES];
  bit expected [CHAINS][MAX_CYCLES];
  bit fell [FLOPS];
  bit rose [FLOPS];
  int failures = 0;
  int wrong_flops = 0;
  int wrong_outputs = 0;
  int wrong_accesses = 0;
  int clocked = 0;
  int enabled = 0;
  int writes = 0;

  // register offsets for the biased accesses
  localparam logic [11:0] REGISTERS [20] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
    12'h060, 12'h064, 12'h068, 12'h06C
  };

  // SRAM inputs at the capture edge: DLY, BIST_EN, MEN, WEN, REN, ADDR, DIN, BM
  typedef logic [76:0] access_t;
  access_t accesses [2][string];

  function automatic void memory_access(bit reference_side, string path, access_t inputs);
    accesses[reference_side][path] = inputs;
  endfunction

  // Compare what each macro would take: the address only when it is enabled,
  // and the data and mask only when it writes
  function automatic bit same_access(access_t first, access_t second);
    if (first[76:72] != second[76:72]) return 1'b0;
    if (first[74] && first[71:64] != second[71:64]) return 1'b0;
    if (first[74] && first[73] && first[63:0] != second[63:0]) return 1'b0;
    return 1'b1;
  endfunction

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

  drw_reference reference (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(reference_in_ready),
    .in_data(in_data),
    .in_hdr(in_hdr),
    .wr_valid(reference_wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(reference_wr_addr),
    .wr_data(reference_wr_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(reference_apb_prdata),
    .apb_pready(reference_apb_pready),
    .apb_pslverr(reference_apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(reference_scan_out),
    .reference_load(reference_load),
    .reference_value(reference_value),
    .reference_state(reference_state),
    .reference_in_reset(reference_in_reset)
  );

  // One cycle at 25 MHz: inputs change with both clocks low, clk rises a
  // quarter period in and apb_pclk a quarter period after clk
  task automatic cycle();
    #(PERIOD / 4) clk = 1'b1;
    #(PERIOD / 4) apb_pclk = 1'b1;
    #(PERIOD / 4) clk = 1'b0;
    #(PERIOD / 4) apb_pclk = 1'b0;
  endtask

  // Shift every chain, sampling scan_out before each edge
  task automatic shift(input int count);
    for (int c = 0; c < count; c++) begin
      for (int n = 0; n < CHAINS; n++) begin
        observed[n][c] = scan_out[n];
        scan_in[n] = pattern[n][c];
      end
      cycle();
    end
  endtask

  // Count mismatches of a chain's output against its input delayed by some cycles
  function automatic int mismatches(int n, int delay);
    int count = 0;
    for (int c = delay; c < cycles; c++) begin
      if (observed[n][c] != (pattern[n][c - delay] ^ invert[n])) count++;
    end
    return count;
  endfunction

  function automatic string outputs(bit reference_side);
    if (reference_side) begin
      return $sformatf("in_ready %b wr_valid %b wr_addr %h wr_data %h apb_prdata %h apb_pready %b apb_pslverr %b",
                       reference_in_ready, reference_wr_valid, reference_wr_addr, reference_wr_data,
                       reference_apb_prdata, reference_apb_pready, reference_apb_pslverr);
    end
    return $sformatf("in_ready %b wr_valid %b wr_addr %h wr_data %h apb_prdata %h apb_pready %b apb_pslverr %b",
                     in_ready, wr_valid, wr_addr, wr_data, apb_prdata, apb_pready, apb_pslverr);
  endfunction

  // Compare the unloaded bits of the last capture with the reference
  function automatic int unload_check(int number);
    int wrong = 0;
    for (int n = 0; n < CHAINS; n++) begin
      for (int c = 0; c < length[n]; c++) begin
        int position;
        bit captured;
        position = length[n] - 1 - c;
        captured = observed[n][c] ^ invert[n] ^ parity[offset[n] + position];
        if (captured != expected[n][position]) begin
          wrong++;
          if (wrong_flops + wrong < MAX_REPORTS) begin
            $display("scan_tb: FAIL pattern %0d chain %0d flop %0d captured %0b, the reference %0b",
                     number, n, position, captured, expected[n][position]);
          end
        end
      end
    end
    return wrong;
  endfunction

  initial begin
    int patterns;
    int profiles;
    int checked;
    int both;
    int handle;
    string parity_file;
    string weight_file;
    string coverage_file;

    // chain lengths, inversions and domains from the netlist
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", n), invert[n]) ||
          !$value$plusargs($sformatf("apb%0d=%%d", n), on_apb[n])) begin
        $display("scan_tb: FAIL, chain %0d has no length, inversion or domain given", n);
        $finish;
      end
      if (length[n] < 1) length[n] = 1;
      if (length[n] > longest) longest = length[n];
      offset[n] = n == 0 ? 0 : offset[n - 1] + length[n - 1];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_tb: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("parity=%s", parity_file)) begin
      $display("scan_tb: FAIL, no +parity=FILE given");
      $finish;
    end
    $readmemb(parity_file, parity);
    if (!$value$plusargs("weights=%s", weight_file) || !$value$plusargs("profiles=%d", profiles) ||
        !$value$plusargs("coverage=%s", coverage_file) || profiles < 1 || profiles > MAX_PROFILES) begin
      $display("scan_tb: FAIL, no +weights=FILE, +profiles=1 to %0d or +coverage=FILE given", MAX_PROFILES);
      $finish;
    end
    $readmemh(weight_file, weight);
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 2 * profiles * TURNS;

    // Give every chain its own random pattern
    for (int n = 0; n < CHAINS; n++) begin
      for (int c = 0; c < cycles; c++) pattern[n][c] = 1'($urandom);
    end
    $display("scan_tb: shifting %0d cycles on every chain, test_mode = 1, scan_en = 1", cycles);
    shift(cycles);

    // Each scan_out must repeat its scan_in exactly its chain's length later
    for (int n = 0; n < CHAINS; n++) begin
      int wrong;
      int found;
      string domain;
      domain = on_apb[n] ? "apb_pclk" : "clk";
      wrong = mismatches(n, length[n]);
      checked = cycles - length[n];
      if (wrong == 0) begin
        $display("scan_tb: chain %0d on %s, %0d flops, %0d bits out with a delay of %0d cycles",
                 n, domain, length[n], checked, length[n]);
      end else begin
        found = 0;
        for (int delay = 1; delay < cycles - 8 && found == 0; delay++) begin
          if (mismatches(n, delay) == 0) found = delay;
        end
        failures++;
        if (found != 0) begin
          $display("scan_tb: FAIL chain %0d shifts with a delay of %0d cycles, the netlist has %0d flops",
                   n, found, length[n]);
        end else begin
          $display("scan_tb: FAIL chain %0d, %0d of %0d bits wrong at a delay of %0d cycles, and no delay fits",
                   n, wrong, checked, length[n]);
        end
      end
    end
    if (failures == 0) $display("scan_tb: %0d chains shifted", CHAINS);
    else $display("scan_tb: FAIL, %0d of %0d chains did not shift", failures, CHAINS);

    // Capture: load a random state, take one edge of each clock with scan_en
    // low and compare what unloads with the reference netlist from the same state
    $display("scan_tb: capturing %0d patterns of %0d flops against the reference netlist, every second one biased",
             patterns, FLOPS);
    $display("scan_tb: the biased patterns take %0d weight profiles in turn", profiles);
    for (int number = 0; number <= patterns; number++) begin
      string reset_name;
      int changed;
      bit biased;
      int profile;
      bit [15:0] turn;
      string kind;

      // Choose each flop's state and the bits that put it there. Odd patterns
      // load each flop with its chance of a 1 in one profile, to reach enables
      // and counts that uniform states seldom give. A weight with bit 7 set
      // loads instead bit [3:0] of the profile's turn, inverted by bit 6, so
      // that successive turns step through every row and both polarities.
      // With bit 5 also set it loads whether the turn modulo 16 is above
      // [3:0], which puts a counter just below each of its carries in turn.
      biased = number % 2 == 1;
      profile = (number / 2) % profiles;
      turn = (number / 2) / profiles;
      kind = biased ? $sformatf(", profile %0d turn %0d", profile, turn) : "";
      for (int n = 0; n < CHAINS; n++) begin
        for (int position = 0; position < length[n]; position++) begin
          bit [7:0] chance;
          chance = weight[offset[n] + position][8 * profile +: 8];
          if (!biased) loaded[n][position] = 1'($urandom);
          else if (chance[7] && chance[5]) loaded[n][position] = turn[3:0] > chance[3:0];
          else if (chance[7]) loaded[n][position] = turn[chance[3:0]] ^ chance[6];
          else loaded[n][position] = $urandom_range(99, 0) < 32'(chance);
        end
        for (int c = 0; c < longest; c++) begin
          int position;
          position = longest - 1 - c;
          if (position < length[n]) pattern[n][c] = loaded[n][position] ^ parity[offset[n] + position];
          else pattern[n][c] = 1'($urandom);
        end
      end

      // load this pattern while the last one unloads
      shift(longest);
      if (number > 0) begin
        int wrong;
        wrong = unload_check(number - 1);
        wrong_flops += wrong;
        $display("scan_tb: pattern %0d unloaded, %0d of %0d flops differ from the reference", number - 1, wrong,
                 FLOPS);
      end
      if (number == patterns) break;

      // load the reference with the same state
      for (int n = 0; n < CHAINS; n++) begin
        for (int position = 0; position < length[n]; position++) begin
          reference_value[offset[n] + position] = loaded[n][position];
        end
      end
      reference_load = 1'b1;
      #1 reference_load = 1'b0;

      // Drive random inputs. Every eighth pattern holds one reset pin low
      // through the capture, which test_mode passes straight to the flops.
      scan_en = 1'b0;
      {in_valid, wr_ready, apb_psel, apb_penable, apb_pwrite} = 5'($urandom);
      in_data = {$urandom, $urandom};
      in_hdr = 20'($urandom);
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      memory_word = $urandom;

      // A biased pattern runs the pipeline and accesses the next register in
      // turn, in the access phase of a write or the setup phase of a read.
      // Write data is mostly ones, to raise most bits of a register loaded
      // with zeros. It offers a picture's first beat half of the time.
      if (biased) begin
        wr_ready = 1'b1;
        apb_psel = 1'b1;
        apb_penable = 1'($urandom);
        apb_pwrite = apb_penable;
        apb_pwdata = $urandom | $urandom | $urandom;
        apb_paddr = REGISTERS[(number / 2) % 20];
        if (1'($urandom)) in_hdr = {1'b1, 2'($urandom), 17'd0};
      end

      reset_name = "";
      if (number % 8 == 4) begin
        rst_n = 1'b0;
        reset_name = ", rst_n low";
      end
      if (number % 8 == 6) begin
        apb_presetn = 1'b0;
        reset_name = ", apb_presetn low";
      end
      #1;

      // outputs before the capture edge
      if (outputs(1'b0) != outputs(1'b1)) begin
        wrong_outputs++;
        $display("scan_tb: FAIL pattern %0d outputs before capture: %s", number, outputs(1'b0));
        $display("scan_tb: FAIL pattern %0d the reference gives:     %s", number, outputs(1'b1));
      end

      // capture, and count the flops that the edge changed
      accesses[0].delete();
      accesses[1].delete();
      cycle();
      foreach (accesses[0][path]) begin
        clocked++;
        enabled += int'(accesses[0][path][74]);
        writes += int'(accesses[0][path][74] & accesses[0][path][73]);
        if (!accesses[1].exists(path) || !same_access(accesses[0][path], accesses[1][path])) begin
          wrong_accesses++;
          $display("scan_tb: FAIL pattern %0d SRAM %s takes %h, the reference %h", number, path, accesses[0][path],
                   accesses[1].exists(path) ? accesses[1][path] : 'x);
        end
      end
      foreach (accesses[1][path]) begin
        if (!accesses[0].exists(path)) begin
          wrong_accesses++;
          $display("scan_tb: FAIL pattern %0d SRAM %s is clocked only in the reference", number, path);
        end
      end
      // Count a change only in a flop whose reset pin was high, so that a
      // captured 0 is the flop's own data and not its reset.
      changed = 0;
      for (int n = 0; n < CHAINS; n++) begin
        for (int position = 0; position < length[n]; position++) begin
          int k;
          k = offset[n] + position;
          expected[n][position] = reference_state[k];
          if (expected[n][position] != loaded[n][position] && !reference_in_reset[k]) begin
            changed++;
            if (expected[n][position]) rose[k] = 1'b1;
            else fell[k] = 1'b1;
          end
        end
      end
      rst_n = 1'b1;
      apb_presetn = 1'b1;
      scan_en = 1'b1;
      $display("scan_tb: pattern %0d captured%s%s, %0d flops changed, %0d SRAMs clocked", number, kind, reset_name,
               changed, accesses[0].num());
    end

    // Write which flops captured a 0 over a 1 and a 1 over a 0, for the
    // per-chain figures. A capture that changes nothing would pass without
    // testing anything.
    checked = 0;
    both = 0;
    handle = $fopen(coverage_file, "w");
    for (int k = 0; k < FLOPS; k++) begin
      $fdisplay(handle, "%0d%0d", fell[k], rose[k]);
      checked += int'(fell[k] | rose[k]);
      both += int'(fell[k] & rose[k]);
    end
    $fclose(handle);
    $display("scan_tb: %0d of %0d flops changed in at least one capture, %0d captured both 0 and 1", checked, FLOPS,
             both);
    $display("scan_tb: SRAM inputs compared at %0d capture edges, %0d enabled, %0d of them writes", clocked, enabled,
             writes);
    if (checked == 0) begin
      failures++;
      $display("scan_tb: FAIL, no capture changed any flop");
    end

    if (wrong_flops == 0 && wrong_outputs == 0 && wrong_accesses == 0) begin
      $display("scan_tb: %0d patterns captured and unloaded as the reference computes", patterns);
    end else begin
      failures++;
      $display("scan_tb: FAIL, %0d flop values, %0d output sets and %0d SRAM accesses differ from the reference",
               wrong_flops, wrong_outputs, wrong_accesses);
    end

    if (failures == 0) $display("scan_tb: pass, shift and capture");
    else $display("scan_tb: FAIL, shift or capture");
    $finish;
  end

endmodule
