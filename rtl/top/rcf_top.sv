// Calibration fitter top level

module rcf_top (
  input  logic         clk,
  input  logic         hclk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         trst_n,

  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic         ingest_first,
  input  logic [127:0] ingest_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [127:0] result_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [143:0] scan_in,
  output logic [143:0] scan_out
);

  logic             core_rst_n;

  logic [3:0]       wr_valid;
  logic [3:0]       wr_capture;
  logic [3:0][5:0]  wr_row;
  logic [3:0][7:0]  wr_addr;
  logic [3:0][127:0] wr_data;
  logic [3:0]       wr_busy;
  logic [3:0]       sweep_busy;
  logic [3:0]       acc_valid;
  logic [3:0][47:0] acc_data;
  logic [3:0]       fit_bist_done;
  logic [3:0]       fit_bist_fail;

  logic             coef_valid;
  logic [251:0]     coef_data;
  logic             param_valid;
  logic [17:0]      param_b;
  logic [17:0]      param_g;
  logic [17:0]      param_o;
  logic             sweep_start;

  logic [8:0][31:0] config_words;
  logic [8:0][31:0] tile_config;
  logic             table_valid;
  logic             tile_restart;
  logic             tile_table_invalid;
  logic             tile_begin;
  logic             tile_end;
  logic             load_done;
  logic             tile_error;
  logic             ingest_busy;
  logic             last_sweep_done;

  logic             tile_start;
  logic             prep_start;
  logic             prep_done;
  logic [7:0]       step;
  logic signed [17:0] lane_b;
  logic signed [17:0] lane_g;
  logic signed [17:0] lane_o;
  logic             solve_done;
  logic [31:0]      solved_b;
  logic [31:0]      solved_s;
  logic [31:0]      solved_g;
  logic [31:0]      solved_o;
  logic [31:0]      residual;
  logic [3:0]       pivot_flags;
  logic             clamp_flag;
  logic             sat_flag;

  logic             table_read;
  logic [7:0]       table_step;
  logic             lane_valid;
  logic [17:0]      lane_b_out;
  logic [17:0]      lane_g_out;
  logic [17:0]      lane_o_out;
  logic             sweep_go;
  logic             coef_ready;
  logic             host_rdata_valid;
  logic [251:0]     table_data;

  logic             host_valid;
  logic             host_write;
  logic [7:0]       host_step;
  logic [251:0]     host_wdata;
  logic             table_busy;

  logic             record_load;
  logic [15:0]      sequence_number;
  logic             record_restart;
  logic             record_table_invalid;
  logic             record_sent;

  logic             access_valid;
  logic             access_write;
  logic [13:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic             access_error;
  logic [31:0]      access_rdata;

  logic             tap_request;
  logic             bist_select;
  logic             bist_start;
  logic             bist_hold;
  logic             bist_running;
  logic             bist_done;
  logic             bist_failed;
  logic             bist_clear_table;
  logic             tile_in_flight;
  logic [31:0]      load_cycles;
  logic [31:0]      iter_cycles;
  logic [31:0]      tile_cycles;

  logic             bist_clk;
  logic             bist_clock_enable;
  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_fail;
  logic             mbist_ce;
  logic             mbist_we;
  logic [7:0]       mbist_addr;
  logic [31:0]      mbist_wdata_narrow;
  logic [127:0]     mbist_wdata_wide;
  logic [1:0][127:0] mbist_rdata_wide;
  logic             unused_inputs;

  // Core reset
  // hresetn and trst_n need no synchronizer. AHB-Lite releases hresetn just
  // after a rising hclk edge, so the slave takes it as a synchronous reset
  // and answers from the next edge, and the TAP takes trst_n as an
  // asynchronous reset, as IEEE 1149.1 asks.
  rcf_reset_sync u_rst_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // Ingest
  rcf_ingest u_ingest (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ingest_valid       (ingest_valid),
    .ingest_first       (ingest_first),
    .ingest_data        (ingest_data),
    .ingest_ready       (ingest_ready),
    .wr_valid           (wr_valid),
    .wr_capture         (wr_capture),
    .wr_row             (wr_row),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_busy            (wr_busy),
    .bist_hold          (bist_hold),
    .last_sweep_done    (last_sweep_done),
    .table_valid        (table_valid),
    .config_words       (config_words),
    .tile_config        (tile_config),
    .tile_restart       (tile_restart),
    .tile_table_invalid (tile_table_invalid),
    .tile_begin         (tile_begin),
    .tile_end           (tile_end),
    .load_done          (load_done),
    .tile_error         (tile_error),
    .ingest_busy        (ingest_busy)
  );

  // Fit partitions
  rcf_fit u_fit0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (wr_valid[0]),
    .wr_capture  (wr_capture[0]),
    .wr_row      (wr_row[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data[0]),
    .wr_busy     (wr_busy[0]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .param_valid (param_valid),
    .param_b     (param_b),
    .param_g     (param_g),
    .param_o     (param_o),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy[0]),
    .acc_valid   (acc_valid[0]),
    .acc_data    (acc_data[0]),
    .bist_sel    (bist_select),
    .bist_start  (bist_start),
    .bist_done   (fit_bist_done[0]),
    .bist_fail   (fit_bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:0]),
    .scan_out    (scan_out[31:0])
  );

  rcf_fit u_fit1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (wr_valid[1]),
    .wr_capture  (wr_capture[1]),
    .wr_row      (wr_row[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data[1]),
    .wr_busy     (wr_busy[1]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .param_valid (param_valid),
    .param_b     (param_b),
    .param_g     (param_g),
    .param_o     (param_o),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy[1]),
    .acc_valid   (acc_valid[1]),
    .acc_data    (acc_data[1]),
    .bist_sel    (bist_select),
    .bist_start  (bist_start),
    .bist_done   (fit_bist_done[1]),
    .bist_fail   (fit_bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:32]),
    .scan_out    (scan_out[63:32])
  );

  rcf_fit u_fit2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (wr_valid[2]),
    .wr_capture  (wr_capture[2]),
    .wr_row      (wr_row[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data[2]),
    .wr_busy     (wr_busy[2]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .param_valid (param_valid),
    .param_b     (param_b),
    .param_g     (param_g),
    .param_o     (param_o),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy[2]),
    .acc_valid   (acc_valid[2]),
    .acc_data    (acc_data[2]),
    .bist_sel    (bist_select),
    .bist_start  (bist_start),
    .bist_done   (fit_bist_done[2]),
    .bist_fail   (fit_bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[95:64]),
    .scan_out    (scan_out[95:64])
  );

  rcf_fit u_fit3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (wr_valid[3]),
    .wr_capture  (wr_capture[3]),
    .wr_row      (wr_row[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data[3]),
    .wr_busy     (wr_busy[3]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .param_valid (param_valid),
    .param_b     (param_b),
    .param_g     (param_g),
    .param_o     (param_o),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy[3]),
    .acc_valid   (acc_valid[3]),
    .acc_data    (acc_data[3]),
    .bist_sel    (bist_select),
    .bist_start  (bist_start),
    .bist_done   (fit_bist_done[3]),
    .bist_fail   (fit_bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[127:96]),
    .scan_out    (scan_out[127:96])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[143:128] = 16'd0;

  // Ignored pins and outputs that the partitions repeat in lockstep
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[143:128], acc_valid[3:1],
                           mbist_busy, mbist_wdata_narrow};

  // Solver
  rcf_solver u_solver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_start  (tile_start),
    .start_b     (tile_config[0]),
    .start_s     (tile_config[1]),
    .start_g     (tile_config[2]),
    .start_o     (tile_config[3]),
    .lambda      (tile_config[4]),
    .eps_b       (tile_config[5]),
    .eps_s       (tile_config[6]),
    .eps_g       (tile_config[7]),
    .eps_o       (tile_config[8]),
    .prep_start  (prep_start),
    .prep_done   (prep_done),
    .step        (step),
    .lane_b      (lane_b),
    .lane_g      (lane_g),
    .lane_o      (lane_o),
    .acc_valid   (acc_valid[0]),
    .acc_data    (acc_data),
    .solve_done  (solve_done),
    .param_b     (solved_b),
    .param_s     (solved_s),
    .param_g     (solved_g),
    .param_o     (solved_o),
    .residual    (residual),
    .pivot_flags (pivot_flags),
    .clamp_flag  (clamp_flag),
    .sat_flag    (sat_flag)
  );

  // Sequencer
  rcf_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .tile_begin           (tile_begin),
    .tile_end             (tile_end),
    .load_done            (load_done),
    .ingest_busy          (ingest_busy),
    .ingest_ready         (ingest_ready),
    .tile_restart         (tile_restart),
    .tile_table_invalid   (tile_table_invalid),
    .last_sweep_done      (last_sweep_done),
    .tile_start           (tile_start),
    .prep_start           (prep_start),
    .prep_done            (prep_done),
    .step                 (step),
    .lane_b               (lane_b),
    .lane_g               (lane_g),
    .lane_o               (lane_o),
    .solve_done           (solve_done),
    .table_read           (table_read),
    .table_step           (table_step),
    .lane_valid           (lane_valid),
    .lane_b_out           (lane_b_out),
    .lane_g_out           (lane_g_out),
    .lane_o_out           (lane_o_out),
    .sweep_go             (sweep_go),
    .wr_busy              (wr_busy),
    .sweep_busy           (sweep_busy),
    .acc_valid            (acc_valid[0]),
    .record_load          (record_load),
    .sequence_number      (sequence_number),
    .record_restart       (record_restart),
    .record_table_invalid (record_table_invalid),
    .record_waiting       (result_valid),
    .tap_request          (tap_request),
    .trst_n               (trst_n),
    .table_busy           (table_busy),
    .bist_select          (bist_select),
    .bist_start           (bist_start),
    .fit_bist_done        (fit_bist_done),
    .fit_bist_fail        (fit_bist_fail),
    .top_bist_done        (mbist_done),
    .top_bist_fail        (mbist_fail),
    .bist_hold            (bist_hold),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_failed          (bist_failed),
    .bist_clear_table     (bist_clear_table),
    .tile_in_flight       (tile_in_flight),
    .load_cycles          (load_cycles),
    .iter_cycles          (iter_cycles),
    .tile_cycles          (tile_cycles)
  );

  // Kernel table
  rcf_kernel_table u_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_select      (bist_select),
    .read_valid       (table_read),
    .read_step        (table_step),
    .host_valid       (host_valid),
    .host_write       (host_write),
    .host_step        (host_step),
    .host_wdata       (host_wdata),
    .coef_ready       (coef_ready),
    .host_rdata_valid (host_rdata_valid),
    .table_data       (table_data),
    .bist_ce          (mbist_ce),
    .bist_we          (mbist_we),
    .bist_addr        (mbist_addr),
    .bist_wdata       (mbist_wdata_wide),
    .bist_rdata       (mbist_rdata_wide)
  );

  // Coefficient broadcast
  rcf_coef_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .coef_ready  (coef_ready),
    .table_data  (table_data),
    .lane_valid  (lane_valid),
    .lane_b      (lane_b_out),
    .lane_g      (lane_g_out),
    .lane_o      (lane_o_out),
    .sweep_go    (sweep_go),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .param_valid (param_valid),
    .param_b     (param_b),
    .param_g     (param_g),
    .param_o     (param_o),
    .sweep_start (sweep_start)
  );

  // Results
  rcf_results u_results (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .record_load     (record_load),
    .param_b         (solved_b),
    .param_s         (solved_s),
    .param_g         (solved_g),
    .param_o         (solved_o),
    .residual        (residual),
    .sequence_number (sequence_number),
    .pivot_flags     (pivot_flags),
    .clamp_flag      (clamp_flag),
    .sat_flag        (sat_flag),
    .table_invalid   (record_table_invalid),
    .restart_flag    (record_restart),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_last     (result_last),
    .result_data     (result_data),
    .record_sent     (record_sent)
  );

  // AHB slave
  rcf_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  // Registers
  rcf_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .tile_in_flight    (tile_in_flight),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_failed       (bist_failed),
    .bist_clear_table  (bist_clear_table),
    .record_sent       (record_sent),
    .tile_error        (tile_error),
    .load_cycles       (load_cycles),
    .iter_cycles       (iter_cycles),
    .tile_cycles       (tile_cycles),
    .config_words      (config_words),
    .table_valid       (table_valid),
    .table_access      (host_valid),
    .table_write       (host_write),
    .table_step        (host_step),
    .table_wdata       (host_wdata),
    .table_rdata_valid (host_rdata_valid),
    .table_rdata       (table_data),
    .table_busy        (table_busy)
  );

  // TAP
  rcf_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .bist_request (tap_request),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_failed  (bist_failed)
  );

  // Table BIST engine on its own gated clock
  assign bist_clock_enable = bist_running || !core_rst_n;

  rcf_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  rcf_mbist #(
    .NARROW (0),
    .WIDE   (2)
  ) u_mbist (
    .clk               (bist_clk),
    .rst_n             (core_rst_n),
    .start             (bist_start),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .bist_ce           (mbist_ce),
    .bist_we           (mbist_we),
    .bist_addr         (mbist_addr),
    .bist_wdata_narrow (mbist_wdata_narrow),
    .bist_wdata_wide   (mbist_wdata_wide),
    .rdata_narrow      ('0),
    .rdata_wide        (mbist_rdata_wide)
  );

endmodule
