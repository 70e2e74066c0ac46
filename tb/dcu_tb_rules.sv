// Design rule checkers

// Shared state of the bound checkers
package dcu_rules_pkg;

  int        sideband_rows [string];
  int        data_banks [string];
  bit [63:0] rows_enabled [string];
  int        bridges;

  // Find text in an instance name
  function automatic int find(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Find the FIFO and the generate index in an instance name
  // Netlists keep the RTL path as one escaped name, so the name is searched
  // as text and both forms give the same FIFO.
  function automatic string fifo_of(string path, string block, output int index);
    int at;
    int stop;

    index = -1;
    at = find(path, "u_in_fifo.", 0);
    if (at < 0) begin
      return "";
    end
    stop = find(path, block, at);
    if (stop < 0) begin
      return "";
    end
    index = path.substr(stop + block.len(), path.len() - 1).atoi();
    return path.substr(0, at + 8);
  endfunction

endpackage

// Sideband row gate of an input FIFO
module dcu_rules_gate (
  input logic CLK,
  input logic ENA
);

  string fifo;
  int    row;

  initial begin
    fifo = dcu_rules_pkg::fifo_of($sformatf("%m"), "g_side[", row);
    if (fifo != "") begin
      dcu_rules_pkg::sideband_rows[fifo]++;
    end
  end

  always @(negedge CLK) begin
    if (fifo != "" && ENA === 1'b1) begin
      dcu_rules_pkg::rows_enabled[fifo][row] = 1'b1;
    end
  end

endmodule

// First data bank of an input FIFO
// A sideband row is loaded exactly when the data banks write that row, so
// every core edge compares the row gates raised with the bank's write port.
module dcu_rules_bank (
  input logic       wclk,
  input logic       wen_in,
  input logic [5:0] waddr_in
);

  string     fifo;
  int        bank;
  int        row;
  bit [63:0] expected;

  initial begin
    fifo = dcu_rules_pkg::fifo_of($sformatf("%m"), "g_bank[", bank);
    if (bank != 0) begin
      fifo = "";
    end
    if (fifo != "") begin
      dcu_rules_pkg::data_banks[fifo]++;
      dcu_rules_pkg::rows_enabled[fifo] = '0;
    end
  end

  always @(negedge wclk) begin
    if (fifo != "") begin
      row = wen_in === 1'b1 ? int'(waddr_in) : -1;
      expected = row < 0 ? 64'd0 : 64'd1 << row;
    end
  end

  always @(posedge wclk) begin
    if (fifo != "") begin
      if (dcu_rules_pkg::rows_enabled[fifo] != expected) begin
        dcu_tb.fail($sformatf("%s: sideband row gates %h raised while the data banks write %s", fifo,
                              dcu_rules_pkg::rows_enabled[fifo], row < 0 ? "nothing" : $sformatf("row %0d", row)));
      end
      dcu_rules_pkg::rows_enabled[fifo] = '0;
    end
  end

endmodule

// Held buses of a register bridge
// The checks start once each domain has been reset, because random starts
// leave the handshake in any state.
module dcu_rules_bridge (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        start,
  input logic        ring_req,
  input logic        request_write,
  input logic [7:0]  request_addr,
  input logic [31:0] request_wdata,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        take,
  input logic        reg_access,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [31:0] answer_rdata
);

  bit          ring_reset_seen;
  bit          core_reset_seen;
  logic [40:0] request_before;
  logic        start_before;
  logic [40:0] copy_before;
  logic [31:0] answer_before;
  logic        take_before;
  logic        access_before;

  initial begin
    dcu_rules_pkg::bridges++;
  end

  // Load the request only when the node hands one over, never with req high
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen = 1'b1;
    end else if (ring_reset_seen && {request_write, request_addr, request_wdata} !== request_before) begin
      if (!start_before || ring_req) begin
        dcu_tb.fail($sformatf("%m: held request went from %h to %h with start %b and req %b", request_before,
                              {request_write, request_addr, request_wdata}, start_before, ring_req));
      end
    end
    request_before = {request_write, request_addr, request_wdata};
    start_before = start;
  end

  // Change the core copy only on take, the answer only on an access
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen = 1'b1;
    end else if (core_reset_seen) begin
      if ({reg_write, reg_addr, reg_wdata} !== copy_before && !take_before) begin
        dcu_tb.fail($sformatf("%m: core copy went from %h to %h with no take", copy_before,
                              {reg_write, reg_addr, reg_wdata}));
      end
      if (answer_rdata !== answer_before && !access_before) begin
        dcu_tb.fail($sformatf("%m: held read data went from %h to %h with no access", answer_before, answer_rdata));
      end
    end
    copy_before = {reg_write, reg_addr, reg_wdata};
    answer_before = answer_rdata;
    take_before = take;
    access_before = reg_access;
  end

endmodule

// Checker count
// Every build holds the four FIFOs' gates and banks, which are kit cells
// and macros. The bridges are flattened away in the mutants' netlist, so
// their count is only reported.
module dcu_rules_count;

  initial begin
    #1;
    $display("rules: %0d input FIFOs, %0d register bridges", dcu_rules_pkg::sideband_rows.num(), dcu_rules_pkg::bridges);
    if (dcu_rules_pkg::sideband_rows.num() != 4 || dcu_rules_pkg::data_banks.num() != 4) begin
      dcu_tb.fail($sformatf("rules: found sideband rows in %0d FIFOs and first data banks in %0d, expected 4 and 4",
                            dcu_rules_pkg::sideband_rows.num(), dcu_rules_pkg::data_banks.num()));
    end
    foreach (dcu_rules_pkg::sideband_rows[fifo]) begin
      if (dcu_rules_pkg::sideband_rows[fifo] != 64 || !dcu_rules_pkg::data_banks.exists(fifo)) begin
        dcu_tb.fail($sformatf("rules: %s has %0d sideband row gates, expected 64 and a first data bank", fifo,
                              dcu_rules_pkg::sideband_rows[fifo]));
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R dcu_rules_gate u_rules_gate (.CLK(CLK), .ENA(ENA));
bind fakeregfile_64x64 dcu_rules_bank u_rules_bank (.wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in));
bind dcu_top dcu_rules_count u_rules_count ();
bind dcu_reg_bridge dcu_rules_bridge u_rules_bridge (.*);
