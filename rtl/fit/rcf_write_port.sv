// Stripe write port

module rcf_write_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_valid,
  input  logic             wr_capture,
  input  logic [5:0]       wr_row,
  input  logic [7:0]       wr_addr,
  input  logic [127:0]     wr_data,
  output logic             wr_busy,
  output logic [8:0]       bank_write,
  output logic [8:0][7:0]  bank_write_addr,
  output logic [8:0][31:0] bank_write_data,
  output logic             capture_write,
  output logic [7:0]       capture_write_addr,
  output logic [127:0]     capture_write_data
);

  logic         beat_valid;
  logic         beat_capture;
  logic [5:0]   beat_row;
  logic [7:0]   beat_addr;
  logic [127:0] beat_data;

  logic [1:0]   beat_block;
  logic [8:0]   beat_bank;
  logic         bank_beat;

  logic [1:0]        slot_active;
  logic [1:0][8:0]   slot_bank;
  logic [1:0][7:0]   slot_addr;
  logic [1:0][1:0]   slot_count;
  logic [1:0][127:0] slot_data;

  logic [1:0] slot_free;
  logic [1:0] slot_load;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_capture <= wr_capture;
    beat_row <= wr_row;
    beat_addr <= wr_addr;
    beat_data <= wr_data;
  end

  // Split stripe row into block and bank
  always_comb begin
    logic [5:0] row_in_block;
    beat_block = 2'd0;
    if (beat_row >= 6'd9) begin
      beat_block = 2'd1;
    end
    if (beat_row >= 6'd18) begin
      beat_block = 2'd2;
    end
    if (beat_row >= 6'd27) begin
      beat_block = 2'd3;
    end
    row_in_block = beat_row - 6'(9 * beat_block);
    beat_bank = 9'b1 << row_in_block;
  end

  // Captured beats go straight to the macro
  assign capture_write = beat_valid & beat_capture;
  assign capture_write_addr = beat_addr;
  assign capture_write_data = beat_data;

  // Allocate a slot, freeing one on its last word
  assign bank_beat = beat_valid & ~beat_capture;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = ~slot_active[s] | (slot_count[s] == 2'd3);
    end
    slot_load[0] = bank_beat & slot_free[0];
    slot_load[1] = bank_beat & ~slot_free[0] & slot_free[1];
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 2'b00;
      slot_count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_load[s]) begin
          slot_active[s] <= 1'b1;
          slot_count[s] <= 2'd0;
        end else if (slot_active[s]) begin
          slot_active[s] <= (slot_count[s] != 2'd3);
          slot_count[s] <= slot_count[s] + 2'd1;
        end
      end
    end
  end

  // Slot word address and data, low word first
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_load[s]) begin
        slot_bank[s] <= beat_bank;
        slot_addr[s] <= {beat_block, beat_addr[3:0], 2'b00};
        slot_data[s] <= beat_data;
      end else if (slot_active[s]) begin
        slot_addr[s] <= slot_addr[s] + 8'd1;
        slot_data[s] <= slot_data[s] >> 32;
      end
    end
  end

  // Route slots to bank requests
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      logic from_slot1;
      from_slot1 = slot_active[1] & slot_bank[1][b];
      bank_write[b] = (slot_active[0] & slot_bank[0][b]) | from_slot1;
      bank_write_addr[b] = from_slot1 ? slot_addr[1] : slot_addr[0];
      bank_write_data[b] = from_slot1 ? slot_data[1][31:0] : slot_data[0][31:0];
    end
  end

  // Busy from the cycle after a beat until its last word has reached its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_busy <= 1'b0;
    end else begin
      wr_busy <= wr_valid | beat_valid | (|slot_active);
    end
  end

endmodule
