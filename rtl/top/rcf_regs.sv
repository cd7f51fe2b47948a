// Control and status registers

module rcf_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [13:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  input  logic              tile_in_flight,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_failed,
  input  logic              bist_clear_table,
  input  logic              record_sent,
  input  logic              tile_error,
  input  logic [31:0]       load_cycles,
  input  logic [31:0]       iter_cycles,
  input  logic [31:0]       tile_cycles,

  output logic [8:0][31:0]  config_words,
  output logic              table_valid,

  output logic              table_access,
  output logic              table_write,
  output logic [7:0]        table_step,
  output logic [251:0]      table_wdata,
  input  logic              table_rdata_valid,
  input  logic [251:0]      table_rdata,
  output logic              table_busy
);

  localparam logic [31:0] ID_VALUE = 32'h52434631;

  localparam logic [13:0] ADDR_ID = 14'h00;
  localparam logic [13:0] ADDR_STATUS = 14'h01;
  localparam logic [13:0] ADDR_TILE_COUNT = 14'h02;
  localparam logic [13:0] ADDR_ERR_COUNT = 14'h03;
  localparam logic [13:0] ADDR_PARAM_B = 14'h04;
  localparam logic [13:0] ADDR_EPS_O = 14'h0C;
  localparam logic [13:0] ADDR_TABLE_CTRL = 14'h0D;
  localparam logic [13:0] ADDR_COEF0 = 14'h10;
  localparam logic [13:0] ADDR_COEF11 = 14'h1B;
  localparam logic [13:0] ADDR_TABLE_WRITE = 14'h1C;
  localparam logic [13:0] ADDR_TABLE_READ = 14'h1D;
  localparam logic [13:0] ADDR_LOAD_CYCLES = 14'h20;
  localparam logic [13:0] ADDR_ITER_CYCLES = 14'h21;
  localparam logic [13:0] ADDR_TILE_CYCLES = 14'h22;

  localparam logic [8:0][31:0] CONFIG_RESET = {
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h3F800000, 32'h00000000, 32'h00000000
  };

  logic [11:0][20:0] coef;
  logic [31:0] tile_count;
  logic [31:0] err_count;
  logic        in_map;
  logic        is_config;
  logic        is_coef;
  logic        is_table_op;
  logic [3:0]  config_index;
  logic [3:0]  coef_index;
  logic [31:0] read_value;
  logic        table_wait;

  // Decode the address
  assign is_config = access_addr >= ADDR_PARAM_B && access_addr <= ADDR_EPS_O;
  assign is_coef = access_addr >= ADDR_COEF0 && access_addr <= ADDR_COEF11;
  assign is_table_op = access_addr == ADDR_TABLE_WRITE || access_addr == ADDR_TABLE_READ;
  assign in_map = access_addr <= ADDR_TABLE_CTRL || is_coef || is_table_op ||
                  (access_addr >= ADDR_LOAD_CYCLES && access_addr <= ADDR_TILE_CYCLES);
  assign config_index = 4'(access_addr - ADDR_PARAM_B);
  assign coef_index = 4'(access_addr - ADDR_COEF0);

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    if (is_config) begin
      read_value = config_words[config_index];
    end else if (is_coef) begin
      read_value = {{11{coef[coef_index][20]}}, coef[coef_index]};
    end else begin
      case (access_addr)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_STATUS:      read_value = {27'd0, bist_failed, bist_done, bist_running, table_valid, tile_in_flight};
        ADDR_TILE_COUNT:  read_value = tile_count;
        ADDR_ERR_COUNT:   read_value = err_count;
        ADDR_TABLE_CTRL:  read_value = {31'd0, table_valid};
        ADDR_LOAD_CYCLES: read_value = load_cycles;
        ADDR_ITER_CYCLES: read_value = iter_cycles;
        ADDR_TILE_CYCLES: read_value = tile_cycles;
        default:          read_value = 32'd0;
      endcase
    end
  end

  // Handle accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= 32'd0;
      config_words <= CONFIG_RESET;
      table_valid <= 1'b0;
      coef <= '0;
      table_access <= 1'b0;
      table_write <= 1'b0;
      table_step <= 8'd0;
      table_wait <= 1'b0;
    end else begin
      access_done <= 1'b0;
      table_access <= 1'b0;

      if (access_valid) begin
        access_rdata <= access_write ? 32'd0 : read_value;
        access_error <= 1'b0;
        access_done <= 1'b1;

        if (!in_map) begin
          access_error <= 1'b1;
        end else if (access_write && is_table_op && (tile_in_flight || bist_running)) begin
          access_error <= 1'b1;
        end else if (access_write && is_table_op) begin
          // Answer table operations after the macro access
          access_done <= 1'b0;
          table_access <= 1'b1;
          table_write <= access_addr == ADDR_TABLE_WRITE;
          table_step <= access_wdata[7:0];
          table_wait <= 1'b1;
        end else if (access_write && is_config) begin
          config_words[config_index] <= access_wdata;
        end else if (access_write && is_coef) begin
          coef[coef_index] <= access_wdata[20:0];
        end else if (access_write && access_addr == ADDR_TABLE_CTRL) begin
          table_valid <= access_wdata[0];
        end
      end

      // Finish a table operation
      if (table_wait && table_write && !table_access) begin
        table_wait <= 1'b0;
        access_done <= 1'b1;
      end
      if (table_wait && table_rdata_valid) begin
        table_wait <= 1'b0;
        access_done <= 1'b1;
        for (int c = 0; c < 6; c++) begin
          coef[c] <= table_rdata[21*c +: 21];
          coef[c + 6] <= table_rdata[126 + 21*c +: 21];
        end
      end

      if (bist_clear_table) begin
        table_valid <= 1'b0;
      end
    end
  end

  // Pack the staging words into the table layout
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      table_wdata[21*c +: 21] = coef[c];
      table_wdata[126 + 21*c +: 21] = coef[c + 6];
    end
  end

  assign table_busy = table_wait;

  // Count records and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= 32'd0;
      err_count <= 32'd0;
    end else begin
      if (record_sent) begin
        tile_count <= tile_count + 32'd1;
      end
      if (tile_error && err_count != 32'hFFFFFFFF) begin
        err_count <= err_count + 32'd1;
      end
    end
  end

endmodule
