// Clock gate order checks

package drw_gate_record;

  // enables seen at each clock gate, by instance path below dut
  int unsigned enables[string];

  // Drop the bench's part of the path, the probe's own name and any escape,
  // so that the hierarchy and the flattened copy give the same name.
  function automatic string gate_name(string path);
    string name = "";
    int first = 0;
    int last = path.len();
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    for (int i = path.len() - 1; i > first; i--) begin
      if (path[i] == ".") begin
        last = i;
        break;
      end
    end
    for (int i = first; i < last; i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        name = {name, string'(path[i])};
      end
    end
    return name;
  endfunction

endpackage

module drw_gate_probe (
  input wire clock,
  input wire enable
);

  string name;

  // enter the gate before the first edge
  initial begin
    name = drw_gate_record::gate_name($sformatf("%m"));
    drw_gate_record::enables[name] = 0;
  end

  // count enables as the cell latches them
  always @(posedge clock) begin
    if (enable) begin
      drw_gate_record::enables[name] = drw_gate_record::enables[name] + 1;
    end
  end

endmodule

// A stage loads its valid on a running edge, and its data register's gate is
// enabled by the valid of the stage before on a running edge. So a gate fires
// only if the gate before it fired at or after its own last firing.
module drw_gate_check (
  input wire clk,
  input wire rst_n,
  input wire in_valid,
  input wire in_ready
);

  localparam string WINDOW_GATE = "u_hfilt.u_window_gate.u_cell";

  localparam string FILTERS[2] = '{"u_hfilt", "u_vfilt"};
  string upstream[$];
  string downstream[$];
  bit    credit[$];
  bit    watched[string];
  int unsigned seen[string];

  bit core_meta_q;
  bit core_port_q;
  bit core_q;
  bit resetting_q;
  bit took_q;

  longint cycle = 0;
  bit armed = 1'b0;
  bit taken = 1'b0;

  function automatic void link(string from, string to);
    upstream.push_back({from, ".u_cell"});
    downstream.push_back({to, ".u_cell"});
    credit.push_back(1'b0);
  endfunction

  // Read the count only where it exists, because a read of a missing key
  // would add it and hide the misnamed gate.
  function automatic bit fired(string name);
    int unsigned count;
    bit step;
    if (!drw_gate_record::enables.exists(name)) begin
      return 1'b0;
    end
    count = drw_gate_record::enables[name];
    step = (count != seen[name]);
    seen[name] = count;
    return step;
  endfunction

  // stage order
  initial begin
    // With two passes the window valid holds for both, so its gate fires
    // once for two of the next.
    if (drw_pkg::PASSES == 1) begin
      link("u_hfilt.u_window_gate", "u_hfilt.u_first_gate");
    end
    link("u_hfilt.u_first_gate", "u_hfilt.u_second_gate");
    link("u_hfilt.u_second_gate", "u_hfilt.u_third_gate");
    link("u_hfilt.u_third_gate", "u_vfilt.u_fill_rows_gate");
    link("u_vfilt.u_first_gate", "u_vfilt.u_second_gate");
    link("u_vfilt.u_second_gate", "u_vfilt.u_third_gate");
    link("u_vfilt.u_third_gate", "u_writer.u_request_gate");
    link("u_writer.u_request_gate", "u_writer.u_line_gate");
    link("u_writer.u_line_gate", "u_writer.u_address_gate");
    link("u_writer.u_address_gate", "u_writer.u_port_gate");
    foreach (FILTERS[f]) begin
      for (int l = 0; l < drw_pkg::LANES; l++) begin
        string lane = $sformatf("%s.g_lane[%0d].u_lane", FILTERS[f], l);
        link({lane, ".u_pair_gate"}, {lane, ".u_product_gate"});
        link({lane, ".u_product_gate"}, {lane, ".u_result_gate"});
      end
    end

    watched[WINDOW_GATE] = 1'b1;
    foreach (upstream[i]) begin
      watched[upstream[i]] = 1'b1;
      watched[downstream[i]] = 1'b1;
    end
  end

  // Mirror the core reset synchronizer, three flops on the pin. A flop with
  // the core reset holds its reset value at an edge after a low core_q.
  always @(posedge clk) begin
    core_meta_q <= rst_n;
    core_port_q <= core_meta_q;
    core_q <= core_port_q;
    resetting_q <= !core_q;
    took_q <= in_valid & in_ready;
    cycle <= cycle + 1;
  end

  // judge each edge once its gates have counted
  always @(negedge clk) begin
    bit step[string];
    foreach (watched[name]) begin
      step[name] = fired(name);
    end

    // start at the first reset, and check the names once
    if (cycle > 0 && resetting_q && !armed) begin
      armed = 1'b1;
      $display("gate check: armed at cycle %0d, %0d links over %0d clock gates", cycle, upstream.size(),
               drw_gate_record::enables.num());
      foreach (watched[name]) begin
        if (!drw_gate_record::enables.exists(name)) begin
          $error("gate check: no clock gate %s in the design", name);
        end
      end
    end

    if (armed && resetting_q) begin
      taken = 1'b0;
      foreach (credit[i]) begin
        credit[i] = 1'b0;
      end
    end else if (armed) begin
      // no row before a beat is taken
      if (step[WINDOW_GATE] && !taken) begin
        $error("gate check: cycle %0d: %s enabled with no beat taken since the core reset", cycle, WINDOW_GATE);
      end
      taken |= took_q;

      // no stage without the one before
      foreach (credit[i]) begin
        if (step[downstream[i]] && !credit[i]) begin
          $error("gate check: cycle %0d: %s enabled with no enable of %s since its last", cycle,
                 downstream[i], upstream[i]);
        end
        if (step[downstream[i]]) begin
          credit[i] = 1'b0;
        end
        if (step[upstream[i]]) begin
          credit[i] = 1'b1;
        end
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 drw_gate_probe u_gate_probe (.clock(CLK), .enable(GATE));
bind drw drw_gate_check u_gate_check (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_ready(in_ready));
