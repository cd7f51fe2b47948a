// Kernel table

module rcf_kernel_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_select,

  input  logic              read_valid,
  input  logic [7:0]        read_step,

  input  logic              host_valid,
  input  logic              host_write,
  input  logic [7:0]        host_step,
  input  logic [251:0]      host_wdata,

  output logic              coef_ready,
  output logic              host_rdata_valid,
  output logic [251:0]      table_data,

  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic [127:0]      bist_wdata,
  output logic [1:0][127:0] bist_rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] kernel_wdata;
  logic [127:0] derivative_wdata;
  logic [127:0] kernel_rdata;
  logic [127:0] derivative_rdata;
  logic         read_pending;
  logic         host_pending;

  // Select the port
  assign macro_ce = read_valid || host_valid;
  assign macro_we = host_valid && host_write;
  assign macro_addr = read_valid ? read_step : host_step;
  assign kernel_wdata = {2'b00, host_wdata[125:0]};
  assign derivative_wdata = {2'b00, host_wdata[251:126]};

  rcf_sram_256x128 u_table_k (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (kernel_wdata),
    .rdata      (kernel_rdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  rcf_sram_256x128 u_table_kd (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (derivative_wdata),
    .rdata      (derivative_rdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata[0] = kernel_rdata;
  assign bist_rdata[1] = derivative_rdata;

  // Register the output at the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      host_pending <= 1'b0;
      coef_ready <= 1'b0;
      host_rdata_valid <= 1'b0;
    end else begin
      read_pending <= read_valid;
      host_pending <= host_valid && !host_write && !read_valid;
      coef_ready <= read_pending;
      host_rdata_valid <= host_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending || host_pending) begin
      table_data <= {derivative_rdata[125:0], kernel_rdata[125:0]};
    end
  end

endmodule
