// Sweep window

module rcf_window #(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  output logic [8:0]                        bank_read,
  output logic [8:0][7:0]                   bank_read_addr,
  input  logic [8:0][31:0]                  bank_rdata,
  output logic                              capture_read,
  output logic [7:0]                        capture_read_addr,
  input  logic [127:0]                      capture_rdata,
  output logic                              acc_clear,
  output logic                              pix_valid,
  output logic                              pix_last,
  output logic [LANES-1:0][4:0][4:0][7:0]   win_ref,
  output logic [LANES-1:0][4:0][4:0][7:0]   win_edge,
  output logic [LANES-1:0][7:0]             cap
);

  localparam int WIDTH = LANES + 4;

  // Fetch counters
  logic       run;
  logic       skip;
  logic [5:0] word;
  logic [5:0] row;
  logic [3:0] row_mod;
  logic [1:0] row_div;
  logic       fetch;
  logic       phantom;

  logic [8:0]      read_request;
  logic [8:0][7:0] read_address;

  // Pin stage
  logic       pin_fetch;
  logic       pin_word0;
  logic       pin_word1;
  logic       pin_group;
  logic       pin_first;
  logic       pin_phantom;
  logic [3:0] pin_row_mod;

  // Read data stage
  logic       data_fetch;
  logic       data_word0;
  logic       data_word1;
  logic       data_group;
  logic       data_first;
  logic       data_phantom;
  logic [3:0] data_row_mod;

  // Second step of a word, one lane
  logic       late_fetch;
  logic       late_word0;
  logic       late_first;
  logic       late_phantom;

  logic [4:0][31:0]             rotated;
  logic [4:0][1:0][15:0]        hold;
  logic [4:0][WIDTH-1:0][15:0]  window;
  logic [4:0][WIDTH-1:0][15:0]  window_next;
  logic [127:0]                 cap_buffer;

  logic step_repeat;
  logic step_fill;
  logic step_read;
  logic step_hold;
  logic step_valid;
  logic step_last;
  logic step_group;

  // Fetch one word a cycle, or every other cycle with one lane
  // Row 32 is fetched for word 0 only and reads nothing. Its steps repeat the
  // last column and so complete row 31, as word 0 of a real row does.
  assign fetch = start | (run & ~skip);
  assign phantom = row[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      skip <= 1'b0;
      word <= '0;
      row <= '0;
      row_mod <= '0;
      row_div <= '0;
    end else begin
      skip <= (LANES == 1) & fetch;
      if (start) begin
        run <= 1'b1;
      end
      if (fetch) begin
        if (phantom) begin
          run <= 1'b0;
          word <= '0;
          row <= '0;
          row_mod <= '0;
          row_div <= '0;
        end else begin
          word <= word + 6'd1;
          if (word == 6'd63) begin
            row <= row + 6'd1;
            if (row_mod == 4'd8) begin
              row_mod <= 4'd0;
              row_div <= row_div + 2'd1;
            end else begin
              row_mod <= row_mod + 4'd1;
            end
          end
        end
      end
    end
  end

  // Address the five banks of rows row..row+4
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      logic [3:0] offset;
      logic       wrapped;
      wrapped = 4'(b) < row_mod;
      offset = wrapped ? 4'(b + 9) - row_mod : 4'(b) - row_mod;
      read_request[b] = fetch & ~phantom & (offset < 4'd5);
      read_address[b] = {row_div + 2'(wrapped), word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_addr <= read_address;
  end

  // Pin stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_fetch <= 1'b0;
      capture_read <= 1'b0;
      acc_clear <= 1'b0;
    end else begin
      pin_fetch <= fetch;
      capture_read <= fetch & ~phantom & (word[2:0] == 3'd1);
      acc_clear <= pin_fetch & pin_word1 & pin_first;
    end
  end

  always_ff @(posedge clk) begin
    pin_word0 <= (word == 6'd0);
    pin_word1 <= (word == 6'd1);
    pin_group <= (word[2:0] == 3'd1);
    pin_first <= (row == 6'd0);
    pin_phantom <= phantom;
    pin_row_mod <= row_mod;
    capture_read_addr <= {row[4:0], word[5:3]};
  end

  // Read data stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_fetch <= 1'b0;
      late_fetch <= 1'b0;
    end else begin
      data_fetch <= pin_fetch;
      late_fetch <= (LANES == 1) & data_fetch;
    end
  end

  always_ff @(posedge clk) begin
    data_word0 <= pin_word0;
    data_word1 <= pin_word1;
    data_group <= pin_group;
    data_first <= pin_first;
    data_phantom <= pin_phantom;
    data_row_mod <= pin_row_mod;
    late_word0 <= data_word0;
    late_first <= data_first;
    late_phantom <= data_phantom;
  end

  // Rotate the nine banks onto the five window rows
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic [4:0] bank;
      bank = 5'(data_row_mod) + 5'(i);
      if (bank >= 5'd9) begin
        bank = bank - 5'd9;
      end
      rotated[i] = '0;
      for (int b = 0; b < 9; b++) begin
        rotated[i] = rotated[i] | ({32{bank == 5'(b)}} & bank_rdata[b]);
      end
    end
  end

  // Classify this cycle's window step
  always_comb begin
    step_repeat = (data_fetch & data_word0 & ~data_first) | (late_fetch & late_word0 & ~late_first);
    step_fill = data_fetch & data_word1;
    step_read = data_fetch & ~data_word0 & ~data_word1;
    step_hold = late_fetch & ~late_word0;
    step_valid = step_repeat | step_fill | step_read | step_hold;
    step_group = data_fetch & data_group;
    if (LANES == 1) begin
      step_last = late_fetch & late_phantom;
    end else begin
      step_last = data_fetch & data_phantom;
    end
  end

  // Form the next window
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < WIDTH - LANES; j++) begin
        window_next[i][j] = window[i][j + LANES];
      end
      for (int k = 0; k < LANES; k++) begin
        if (step_repeat) begin
          window_next[i][WIDTH - LANES + k] = window[i][WIDTH - 1];
        end else if (step_hold) begin
          window_next[i][WIDTH - LANES + k] = hold[i][1];
        end else begin
          window_next[i][WIDTH - LANES + k] = rotated[i][16 * k +: 16];
        end
      end
      // Start a row with column 0 repeated
      if (step_fill) begin
        window_next[i][0] = hold[i][0];
        window_next[i][1] = hold[i][0];
        window_next[i][2] = hold[i][0];
        window_next[i][3] = hold[i][1];
      end
    end
  end

  // Update the window and buffers every cycle
  // A fill step rewrites every column, so whatever was shifted in while no
  // step was valid never reaches a lane. With one lane the hold register keeps
  // its word over the cycle without a read, because rd_out is not held then.
  always_ff @(posedge clk) begin
    window <= window_next;
    if (data_fetch | (LANES == 2)) begin
      hold <= rotated;
    end
    for (int l = 0; l < LANES; l++) begin
      cap[l] <= step_group ? capture_rdata[8 * l +: 8] : cap_buffer[8 * l +: 8];
    end
    cap_buffer <= (step_group ? capture_rdata : cap_buffer) >> (8 * LANES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
    end else begin
      pix_valid <= step_valid;
      pix_last <= step_last;
    end
  end

  // Lane l sees columns l..l+4 of the window
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          win_ref[l][i][j] = window[i][l + j][7:0];
          win_edge[l][i][j] = window[i][l + j][15:8];
        end
      end
    end
  end

endmodule
