// March C- memory BIST

module rcf_mbist #(
  parameter int NARROW = 9,
  parameter int WIDE = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,
  output logic                                 busy,
  output logic                                 done,
  output logic                                 fail,
  output logic                                 bist_ce,
  output logic                                 bist_we,
  output logic [7:0]                           bist_addr,
  output logic [31:0]                          bist_wdata_narrow,
  output logic [127:0]                         bist_wdata_wide,
  input  logic [(NARROW>0?NARROW:1)-1:0][31:0] rdata_narrow,
  input  logic [WIDE-1:0][127:0]               rdata_wide
);

  localparam int MACROS = NARROW + WIDE;

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;

  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       element_down;
  logic       element_end;
  logic       march_end;

  logic       wdata_bit;
  logic       pin_check;
  logic       pin_expect;
  logic       pin_last;
  logic       data_check;
  logic       data_expect;
  logic       data_last;
  logic [MACROS-1:0] mismatch;
  logic       mismatch_last;

  // Decode the current operation
  always_comb begin
    element_down = (element == 3'd3) | (element == 3'd4);
    op_read = running & (element != 3'd0) & ~write_phase;
    op_write = running & ((element == 3'd0) | write_phase);
    op_data = (element == 3'd2) | (element == 3'd4);
    if (write_phase) begin
      op_data = (element == 3'd1) | (element == 3'd3);
    end
    element_end = element_down ? (address == 8'd0) : (address == 8'd255);
    march_end = running & (element == 3'd5) & element_end;
  end

  // Step through addresses and elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      if ((element != 3'd0) & (element != 3'd5) & ~write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            running <= 1'b0;
          end
        end else if (element_down) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      pin_check <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      bist_ce <= op_read | op_write;
      bist_we <= op_write;
      pin_check <= op_read;
      pin_last <= march_end;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    wdata_bit <= op_data;
    pin_expect <= op_data;
  end

  assign bist_wdata_narrow = {32{wdata_bit}};
  assign bist_wdata_wide = {128{wdata_bit}};

  // Compare the read words one cycle after the macro edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_check <= 1'b0;
      data_last <= 1'b0;
      mismatch <= '0;
      mismatch_last <= 1'b0;
    end else begin
      data_check <= pin_check;
      data_last <= pin_last;
      mismatch_last <= data_last;
      for (int m = 0; m < NARROW; m++) begin
        mismatch[m] <= data_check & (rdata_narrow[m] != {32{data_expect}});
      end
      for (int m = 0; m < WIDE; m++) begin
        mismatch[NARROW + m] <= data_check & (rdata_wide[m] != {128{data_expect}});
      end
    end
  end

  always_ff @(posedge clk) begin
    data_expect <= pin_expect;
  end

  // Report until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (busy) begin
      fail <= fail | (|mismatch);
      if (mismatch_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
