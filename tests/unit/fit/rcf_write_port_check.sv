// Write-port checks

// These checks sit in the unit bench, bound to every write port, because a
// gate-level run from a random start state has no reset behind it at the
// first edges and would fire them on that state.
module rcf_write_port_check (
  input logic            clk,
  input logic            rst_n,
  input logic            bank_beat,
  input logic [1:0]      slot_free,
  input logic [1:0]      slot_active,
  input logic [1:0][8:0] slot_bank,
  input logic [5:0]      beat_row
);

  // Check for lost beats and bank collisions
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(bank_beat === 1'b1 && slot_free === 2'b00))
        else $error("write port dropped a beat for stripe row %0d", beat_row);
      assert (!(slot_active === 2'b11 && (slot_bank[0] & slot_bank[1]) !== 9'd0))
        else $error("write port slots collide on one bank");
    end
  end

endmodule

bind rcf_write_port rcf_write_port_check u_check (.*);
