// Stripe bank array

module rcf_bank_array (
  input  logic             clk,
  input  logic [8:0]       bank_write,
  input  logic [8:0][7:0]  bank_write_addr,
  input  logic [8:0][31:0] bank_write_data,
  input  logic [8:0]       bank_read,
  input  logic [8:0][7:0]  bank_read_addr,
  output logic [8:0][31:0] bank_rdata,
  input  logic             capture_write,
  input  logic [7:0]       capture_write_addr,
  input  logic [127:0]     capture_write_data,
  input  logic             capture_read,
  input  logic [7:0]       capture_read_addr,
  output logic [127:0]     capture_rdata,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_wdata_narrow,
  input  logic [127:0]     bist_wdata_wide
);

  logic [8:0]       pin_ce;
  logic [8:0][7:0]  pin_addr;

  logic       capture_ce;
  logic [7:0] capture_addr;

  // Select the bank pins, writes first
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      pin_ce[b] = bank_write[b] | bank_read[b];
      pin_addr[b] = bank_write[b] ? bank_write_addr[b] : bank_read_addr[b];
    end
  end

  // Select the captured macro's source
  assign capture_ce = capture_write | capture_read;
  assign capture_addr = capture_write ? capture_write_addr : capture_read_addr;

  // Reference and edge banks
  rcf_sram_256x32 u_bank0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[0]),
    .we         (bank_write[0]),
    .addr       (pin_addr[0]),
    .wdata      (bank_write_data[0]),
    .rdata      (bank_rdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[1]),
    .we         (bank_write[1]),
    .addr       (pin_addr[1]),
    .wdata      (bank_write_data[1]),
    .rdata      (bank_rdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank2 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[2]),
    .we         (bank_write[2]),
    .addr       (pin_addr[2]),
    .wdata      (bank_write_data[2]),
    .rdata      (bank_rdata[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank3 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[3]),
    .we         (bank_write[3]),
    .addr       (pin_addr[3]),
    .wdata      (bank_write_data[3]),
    .rdata      (bank_rdata[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank4 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[4]),
    .we         (bank_write[4]),
    .addr       (pin_addr[4]),
    .wdata      (bank_write_data[4]),
    .rdata      (bank_rdata[4]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank5 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[5]),
    .we         (bank_write[5]),
    .addr       (pin_addr[5]),
    .wdata      (bank_write_data[5]),
    .rdata      (bank_rdata[5]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank6 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[6]),
    .we         (bank_write[6]),
    .addr       (pin_addr[6]),
    .wdata      (bank_write_data[6]),
    .rdata      (bank_rdata[6]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank7 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[7]),
    .we         (bank_write[7]),
    .addr       (pin_addr[7]),
    .wdata      (bank_write_data[7]),
    .rdata      (bank_rdata[7]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  rcf_sram_256x32 u_bank8 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (pin_ce[8]),
    .we         (bank_write[8]),
    .addr       (pin_addr[8]),
    .wdata      (bank_write_data[8]),
    .rdata      (bank_rdata[8]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  // Captured pixels
  rcf_sram_256x128 u_capture (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (capture_ce),
    .we         (capture_write),
    .addr       (capture_addr),
    .wdata      (capture_write_data),
    .rdata      (capture_rdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_wide)
  );

endmodule
