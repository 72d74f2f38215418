// Frame-store writer

module drw_writer
  import drw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_port_n,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wr_ready,
  input  logic [31:2]           luma_base,
  input  logic [31:2]           cb_base,
  input  logic [31:2]           cr_base,
  input  logic [15:2]           luma_pitch,
  input  logic [15:2]           chroma_pitch,
  input  logic [1:0]            structure,
  input  logic                  idle,
  input  logic                  in_valid,
  input  logic [0:0]            in_pass,
  input  logic [2:0]            in_output_row,
  input  logic [1:0]            in_group,
  input  logic [7:0]            in_prior_column,
  input  logic [7:0]            in_prior_row,
  input  logic                  in_prior_valid,
  input  logic [LANES-1:0][7:0] in_result,
  output logic                  wr_valid,
  output logic [31:0]           wr_addr,
  output logic [31:0]           wr_data,
  output logic                  busy
);

  (* keep *) logic wr_ready_east_q;
  logic run;

  logic [3:0][7:0]        entry;
  logic [3:0][4:0][23:0]  slots;
  logic [23:0]            head;
  logic                   complete;

  logic        top;
  logic        field;
  logic [15:0] luma_triple_q;
  logic [15:0] chroma_triple_q;
  logic [16:0] lower_start_q;

  logic [3:0][31:2] plane_base;
  logic [3:0][31:2] slot_base;
  logic [3:0]       slot_started;
  logic [3:0]       slot_odd;
  logic             prior_odd;
  logic             first;
  logic             advance;
  logic             unused_prior_row;
  logic [15:2]      pitch;
  logic [15:0]      triple;
  logic [15:0]      multiple;
  logic [19:0]      addend;
  logic             carry;

  logic        request_clock;
  logic        request_valid_q;
  logic [31:0] request_data_q;
  logic [7:0]  request_word_q;
  logic [3:0]  request_slot_q;
  logic [16:0] request_multiple_q;
  logic [19:0] request_addend_q;
  logic        request_carry_q;

  logic [31:2] selected_base;
  logic [31:2] base_next;

  logic        line_clock;
  logic        line_valid_q;
  logic [31:0] line_data_q;
  logic [31:2] line_base_q;
  logic [17:0] line_offset_q;

  logic        address_clock;
  logic        address_valid_q;
  logic [31:0] address_data_q;
  logic [31:20] address_high_q;
  logic        address_carry_q;
  logic [19:2] address_low_q;

  logic        port_clock;
  logic        wr_valid_q;
  logic [31:2] wr_addr_q;
  logic [31:0] wr_data_q;

  // sample wr_ready directly, kept apart from the other copies
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready_east_q <= 1'b0;
    end else begin
      wr_ready_east_q <= wr_ready;
    end
  end

  assign run = wr_ready_east_q;

  // window columns 1 to 3, gathered over the passes
  assign entry[0] = in_result[0];
  if (PASSES > 1) begin : g_partial
    logic                  partial_clock;
    logic [LANES-1:1][7:0] partial_q;

    drw_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid & run & (in_pass != 1'(LAST_PASS))),
      .test_enable(scan_en),
      .gclk(partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      partial_q <= in_result[LANES-1:1];
    end

    for (genvar c = 1; c < 4; c++) begin : g_column
      if (c < LANES) begin : g_early
        assign entry[c] = partial_q[c];
      end else begin : g_late
        assign entry[c] = in_result[c - LANES];
      end
    end
  end else begin : g_whole
    assign entry[3:1] = in_result[3:1];
  end

  // Each slot keeps the first three samples of its group's pending words,
  // one entry per output row. The entries shift once per output row, so the
  // oldest entry belongs to the row that window column 0 completes.
  for (genvar g = 0; g < 4; g++) begin : g_slot
    logic             slot_clock;
    logic [4:0][23:0] slot_q;

    drw_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid & run & (in_pass == 1'(LAST_PASS)) & (in_group == 2'(g))),
      .test_enable(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      for (int e = 0; e < 4; e++) begin
        slot_q[e] <= slot_q[e + 1];
      end
      slot_q[4] <= entry[3:1];
    end

    assign slots[g] = slot_q;
  end

  // complete a word with window column 0
  always_comb begin
    case (in_group)
      GROUP_LUMA_LOWER: head = slots[1][0];
      GROUP_CB: head = slots[2][0];
      GROUP_CR: head = slots[3][0];
      default: head = slots[0][0];
    endcase
  end

  assign complete = in_valid & (in_pass == 1'b0) & in_prior_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      line_valid_q <= 1'b0;
      address_valid_q <= 1'b0;
    end else if (run) begin
      request_valid_q <= complete;
      line_valid_q <= request_valid_q;
      address_valid_q <= line_valid_q;
    end
  end

  // picture structure
  assign top = (structure == STRUCT_TOP);
  assign field = (structure == STRUCT_TOP) | (structure == STRUCT_BOTTOM);

  // These follow the configuration one cycle late. A request reaches them
  // tens of cycles after a configuration load at the earliest.
  always_ff @(posedge clk) begin
    luma_triple_q <= {1'b0, luma_pitch, 1'b0} + 16'(luma_pitch);
    chroma_triple_q <= {1'b0, chroma_pitch, 1'b0} + 16'(chroma_pitch);
    lower_start_q <= (17'(luma_pitch) << (2 + field)) - (17'(luma_pitch) << top);
  end

  // plane of each slot
  assign plane_base[GROUP_LUMA_UPPER] = luma_base;
  assign plane_base[GROUP_LUMA_LOWER] = luma_base;
  assign plane_base[GROUP_CB] = cb_base;
  assign plane_base[GROUP_CR] = cr_base;

  // A slot's requests move to the next macroblock row one row at a time, so
  // the lowest bit of the prior macroblock row tells when to advance.
  assign prior_odd = in_group[1] ? in_prior_row[0] : in_prior_row[1];
  assign first = ~slot_started[in_group];
  assign advance = prior_odd ^ slot_odd[in_group];
  assign unused_prior_row = ^in_prior_row[7:2];

  // Each slot keeps the word address of word 0 on the line above its
  // current block row. It takes the plane's base as its first request in a
  // picture enters the request stage, which the line stage then moves to the
  // slot's first row.
  for (genvar g = 0; g < 4; g++) begin : g_row
    logic        started_q;
    logic        odd_q;
    logic        first_load;
    logic        line_load;
    logic        base_clock;
    logic [31:2] base_q;

    // The tracker is idle throughout a core reset, so this clear also acts
    // as the reset of both flags.
    always_ff @(posedge clk) begin
      if (idle) begin
        started_q <= 1'b0;
        odd_q <= 1'b0;
      end else if (complete & run & (in_group == 2'(g))) begin
        started_q <= 1'b1;
        odd_q <= prior_odd;
      end
    end

    assign first_load = complete & run & (in_group == 2'(g)) & ~started_q;
    assign line_load = request_valid_q & run & request_slot_q[g];

    drw_clock_gate u_gate (
      .clk(clk),
      .enable(first_load | line_load),
      .test_enable(scan_en),
      .gclk(base_clock)
    );

    always_ff @(posedge base_clock) begin
      base_q <= started_q ? base_next : plane_base[g];
    end

    assign slot_started[g] = started_q;
    assign slot_odd[g] = odd_q;
    assign slot_base[g] = base_q;
  end

  // output row times the line pitch
  assign pitch = in_group[1] ? chroma_pitch : luma_pitch;
  assign triple = in_group[1] ? chroma_triple_q : luma_triple_q;

  always_comb begin
    case (in_output_row)
      3'd0: multiple = 16'd0;
      3'd1: multiple = 16'(pitch);
      3'd2: multiple = {1'b0, pitch, 1'b0};
      3'd3: multiple = triple;
      default: multiple = {pitch, 2'b00};
    endcase
  end

  // The first request moves the slot from the plane's base to the picture
  // line above line 0, or to line 3 for the lower luma half. Later requests
  // add one macroblock row of lines when the row changes. The addend is
  // signed, and the carry completes the negation of the first case.
  always_comb begin
    addend = 20'd0;
    carry = 1'b0;
    if (first) begin
      if (in_group == GROUP_LUMA_LOWER) begin
        addend = 20'(lower_start_q);
      end else begin
        addend = ~(20'(pitch) << top);
        carry = 1'b1;
      end
    end else if (advance) begin
      addend = 20'(pitch) << (in_group[1] ? 2 + field : 3 + field);
    end
  end

  drw_clock_gate u_request_gate (
    .clk(clk),
    .enable(complete & run),
    .test_enable(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_data_q <= {entry[0], head};
    request_word_q <= in_prior_column;
    for (int g = 0; g < 4; g++) begin
      request_slot_q[g] <= (in_group == 2'(g));
    end
    request_multiple_q <= 17'(multiple) << field;
    request_addend_q <= addend;
    request_carry_q <= carry;
  end

  // move the slot's row base
  always_comb begin
    selected_base = '0;
    for (int g = 0; g < 4; g++) begin
      selected_base = selected_base | (slot_base[g] & {30{request_slot_q[g]}});
    end
  end

  assign base_next = selected_base
                   + {{10{request_addend_q[19]}}, request_addend_q}
                   + 30'(request_carry_q);

  drw_clock_gate u_line_gate (
    .clk(clk),
    .enable(request_valid_q & run),
    .test_enable(scan_en),
    .gclk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data_q <= request_data_q;
    line_base_q <= base_next;
    line_offset_q <= 18'(request_multiple_q) + 18'(request_word_q);
  end

  drw_clock_gate u_address_gate (
    .clk(clk),
    .enable(line_valid_q & run),
    .test_enable(scan_en),
    .gclk(address_clock)
  );

  // Add the offset to the low 18 bits here and the carry to the upper 12 in
  // the port stage, to keep one carry chain out of each.
  always_ff @(posedge address_clock) begin
    address_data_q <= line_data_q;
    {address_carry_q, address_low_q} <= 19'(line_base_q[19:2]) + 19'(line_offset_q);
    address_high_q <= line_base_q[31:20];
  end

  // The request register drops wr_valid on a stall instead of holding it,
  // because the queue takes the requests of the two cycles after wr_ready falls.
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= address_valid_q & run;
    end
  end

  drw_clock_gate u_port_gate (
    .clk(clk),
    .enable(address_valid_q & run),
    .test_enable(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else begin
      wr_addr_q <= {address_high_q + 12'(address_carry_q), address_low_q};
      wr_data_q <= address_data_q;
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_addr = {wr_addr_q, 2'b00};
  assign wr_data = wr_data_q;
  assign busy = request_valid_q | line_valid_q | address_valid_q | wr_valid_q;

endmodule
