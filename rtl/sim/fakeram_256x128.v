// 256x128 SRAM simulation model

// Writes replace the word, and a read in the same cycle returns the old word.
// The output holds while the chip enable is low.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];
  reg         fault;
  integer     fault_ns;

  // Count fault times in ns, whatever the default unit
  timeunit 1ns;
  timeprecision 1ps;

  // Find a stuck-at-0 fault for the BIST test
  // With +sram_fault=NAME, bit 0 of word 200 reads as 0 from +sram_fault_ns
  // on (default 0) in every instance whose path, without escapes and
  // spaces, holds NAME.
  initial begin : find_fault
    string wanted;
    string path;
    string own;
    fault = 1'b0;
    if (!$value$plusargs("sram_fault_ns=%d", fault_ns))
      fault_ns = 0;
    if ($value$plusargs("sram_fault=%s", wanted)) begin
      path = $sformatf("%m");
      own = "";
      for (int i = 0; i < path.len(); i++) begin
        if (path[i] != "\\" && path[i] != " ")
          own = {own, path.substr(i, i)};
      end
      for (int i = 0; i + wanted.len() <= own.len(); i++) begin
        if (own.substr(i, i + wanted.len() - 1) == wanted)
          fault = 1'b1;
      end
      if (fault)
        $display("%m: bit 0 of word 200 stuck at 0 from %0d ns", fault_ns);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (fault && $realtime >= fault_ns && addr_in == 8'd200) ? (mem[addr_in] & ~128'd1) : mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
