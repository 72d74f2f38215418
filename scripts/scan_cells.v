// Scan simulation models

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

// The macro's read register is on no chain, so its output is held at the
// bench's word for the pattern, turned by a key from the instance name. The
// word is then the same for one macro in both netlists and differs between
// macros. Writes and reads are not modelled. The inputs at a capture edge go
// to the bench, which compares them between the netlists.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  logic [31:0] key = '0;
  string       path = "";
  string       full = "";
  int          dots = 0;
  bit          reference_side = 1'b0;

  // hash the path below the netlist's instance
  initial begin
    full = $sformatf("%m");
    for (int i = 0; i < full.len(); i++) begin
      if (dots >= 2) begin
        key = key * 32'd31 + 32'(full[i]);
        path = {path, full.substr(i, i)};
      end
      if (full[i] == ".") begin
        dots++;
        if (dots == 2) reference_side = full.substr(0, i) == "scan_tb.reference.";
      end
    end
  end

  assign A_DOUT = scan_tb.memory_word ^ key;

  // report the inputs at a capture edge
  always @(posedge A_CLK) begin
    if (!scan_tb.scan_en) begin
      scan_tb.memory_access(reference_side, path, {A_DLY, A_BIST_EN, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM});
    end
  end

endmodule

// Flop of the reference netlist, whose state the bench loads directly
module scan_reference_flop (
  input  CLK,
  input  D,
  input  RESET_B,
  input  LOAD,
  input  VALUE,
  output Q,
  output STATE,
  output IN_RESET
);

  reg state;

  always @(posedge CLK or negedge RESET_B or posedge LOAD) begin
    if (LOAD) state <= VALUE;
    else if (!RESET_B) state <= 1'b0;
    else state <= D;
  end

  assign Q = state;
  assign STATE = state;
  assign IN_RESET = !RESET_B;

endmodule

// Reference flop outside the chains, whose output net follows the scan netlist's flop
module scan_reference_unused (
  input CLK,
  input D,
  input Q,
  input RESET_B
);
endmodule
