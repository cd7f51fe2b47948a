// Fit partition

module rcf_fit #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic         wr_capture,
  input  logic [5:0]   wr_row,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_busy,
  input  logic         coef_valid,
  input  logic [251:0] coef_data,
  input  logic         param_valid,
  input  logic [17:0]  param_b,
  input  logic [17:0]  param_g,
  input  logic [17:0]  param_o,
  input  logic         sweep_start,
  output logic         sweep_busy,
  output logic         acc_valid,
  output logic [47:0]  acc_data,
  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  logic [8:0]       bank_write;
  logic [8:0][7:0]  bank_write_addr;
  logic [8:0][31:0] bank_write_data;
  logic [8:0]       bank_read;
  logic [8:0][7:0]  bank_read_addr;
  logic [8:0][31:0] bank_rdata;
  logic             capture_write;
  logic [7:0]       capture_write_addr;
  logic [127:0]     capture_write_data;
  logic             capture_read;
  logic [7:0]       capture_read_addr;
  logic [127:0]     capture_rdata;

  logic         coef_load;
  logic [251:0] coef;
  logic         param_load;
  logic [17:0]  bias;
  logic [17:0]  gain;
  logic [17:0]  offset;
  logic         fetch_start;
  logic         readout_start;
  logic         lane_enable;
  logic         in_reset;

  logic                            acc_clear;
  logic                            pix_valid;
  logic                            pix_last;
  logic [LANES-1:0][4:0][4:0][7:0] win_ref;
  logic [LANES-1:0][4:0][4:0][7:0] win_edge;
  logic [LANES-1:0][7:0]           cap;

  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0][13:0][47:0]  lane_acc;

  logic         reset_n;

  logic         bist_select;
  logic         bist_request;
  logic         bist_clk;
  logic         bist_busy;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [31:0]  bist_wdata_narrow;
  logic [127:0] bist_wdata_wide;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register the reset at the pin
  // The top budgets rst_n like every other input of the partition, with
  // time for one register setup only, so it feeds no logic directly.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Write port
  rcf_write_port u_write_port (
    .clk                (clk),
    .rst_n              (reset_n),
    .wr_valid           (wr_valid),
    .wr_capture         (wr_capture),
    .wr_row             (wr_row),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_busy            (wr_busy),
    .bank_write         (bank_write),
    .bank_write_addr    (bank_write_addr),
    .bank_write_data    (bank_write_data),
    .capture_write      (capture_write),
    .capture_write_addr (capture_write_addr),
    .capture_write_data (capture_write_data)
  );

  // Memories
  rcf_bank_array u_banks (
    .clk                (clk),
    .bank_write         (bank_write),
    .bank_write_addr    (bank_write_addr),
    .bank_write_data    (bank_write_data),
    .bank_read          (bank_read),
    .bank_read_addr     (bank_read_addr),
    .bank_rdata         (bank_rdata),
    .capture_write      (capture_write),
    .capture_write_addr (capture_write_addr),
    .capture_write_data (capture_write_data),
    .capture_read       (capture_read),
    .capture_read_addr  (capture_read_addr),
    .capture_rdata      (capture_rdata),
    .bist_sel           (bist_select),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata_narrow  (bist_wdata_narrow),
    .bist_wdata_wide    (bist_wdata_wide)
  );

  // Window
  rcf_window #(
    .LANES (LANES)
  ) u_window (
    .clk               (clk),
    .rst_n             (reset_n),
    .start             (fetch_start),
    .bank_read         (bank_read),
    .bank_read_addr    (bank_read_addr),
    .bank_rdata        (bank_rdata),
    .capture_read      (capture_read),
    .capture_read_addr (capture_read_addr),
    .capture_rdata     (capture_rdata),
    .acc_clear         (acc_clear),
    .pix_valid         (pix_valid),
    .pix_last          (pix_last),
    .win_ref           (win_ref),
    .win_edge          (win_edge),
    .cap               (cap)
  );

  // Sweep control
  rcf_sweep_ctrl u_sweep_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data),
    .param_valid   (param_valid),
    .param_b       (param_b),
    .param_g       (param_g),
    .param_o       (param_o),
    .coef_load     (coef_load),
    .coef          (coef),
    .param_load    (param_load),
    .bias          (bias),
    .gain          (gain),
    .offset        (offset),
    .fetch_start   (fetch_start),
    .pix_last      (pix_last),
    .lanes_busy    (|lane_busy),
    .readout_start (readout_start),
    .sum_valid     (acc_valid),
    .lane_enable   (lane_enable),
    .in_reset      (in_reset)
  );

  // Lanes, each behind its own clock gate
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;

    rcf_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rcf_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (reset_n),
      .coef_load  (coef_load),
      .coef_data  (coef),
      .param_load (param_load),
      .param_b    (bias),
      .param_g    (gain),
      .param_o    (offset),
      .acc_clear  (acc_clear),
      .pix_valid  (pix_valid),
      .win_ref    (win_ref[l]),
      .win_edge   (win_edge[l]),
      .cap        (cap[l]),
      .busy       (lane_busy[l]),
      .acc        (lane_acc[l])
    );
  end

  // Lane sum, registered at its outputs
  rcf_lane_sum #(
    .LANES (LANES)
  ) u_lane_sum (
    .clk           (clk),
    .rst_n         (reset_n),
    .readout_start (readout_start),
    .lane_acc      (lane_acc),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data)
  );

  // BIST input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_select <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      bist_select <= bist_sel;
      bist_request <= bist_start;
    end
  end

  rcf_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (in_reset | bist_request | bist_busy),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  rcf_mbist #(
    .NARROW (9),
    .WIDE   (1)
  ) u_mbist (
    .clk               (bist_clk),
    .rst_n             (reset_n),
    .start             (bist_request),
    .busy              (bist_busy),
    .done              (bist_done),
    .fail              (bist_fail),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata_narrow (bist_wdata_narrow),
    .bist_wdata_wide   (bist_wdata_wide),
    .rdata_narrow      (bank_rdata),
    .rdata_wide        (capture_rdata)
  );

endmodule
