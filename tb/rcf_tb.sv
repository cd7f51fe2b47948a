// Dervock-RCF top-level testbench

module rcf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] REG_ID          = 16'h000;
  localparam logic [15:0] REG_STATUS      = 16'h004;
  localparam logic [15:0] REG_TILE_COUNT  = 16'h008;
  localparam logic [15:0] REG_ERR_COUNT   = 16'h00C;
  localparam logic [15:0] REG_PARAM_B     = 16'h010;
  localparam logic [15:0] REG_PARAM_S     = 16'h014;
  localparam logic [15:0] REG_PARAM_G     = 16'h018;
  localparam logic [15:0] REG_PARAM_O     = 16'h01C;
  localparam logic [15:0] REG_LAMBDA      = 16'h020;
  localparam logic [15:0] REG_EPS_O       = 16'h030;
  localparam logic [15:0] REG_TABLE_CTRL  = 16'h034;
  localparam logic [15:0] REG_COEF0       = 16'h040;
  localparam logic [15:0] REG_TABLE_WRITE = 16'h070;
  localparam logic [15:0] REG_TABLE_READ  = 16'h074;
  localparam logic [15:0] REG_LOAD_CYCLES = 16'h080;
  localparam logic [15:0] REG_ITER_CYCLES = 16'h084;
  localparam logic [15:0] REG_TILE_CYCLES = 16'h088;

  localparam logic [31:0] ID_VALUE     = 32'h5243_4631;
  localparam logic [31:0] IDCODE_VALUE = 32'h1524_3001;
  localparam logic [31:0] FP32_ONE     = 32'h3F80_0000;

  // STATUS bits
  localparam int STATUS_IN_FLIGHT   = 0;
  localparam int STATUS_TABLE_VALID = 1;
  localparam int STATUS_BIST_RUN    = 2;
  localparam int STATUS_BIST_DONE   = 3;
  localparam int STATUS_BIST_FAIL   = 4;

  // Record flags in beat 1
  localparam int FLAG_PIVOT_B   = 51;
  localparam int FLAG_PIVOT_S   = 52;
  localparam int FLAG_CLAMP     = 55;
  localparam int FLAG_SATURATED = 56;
  localparam int FLAG_TABLE_BAD = 57;
  localparam int FLAG_RESTART   = 58;

  // Cycle and reset limits
  localparam int BEATS            = 3136;
  localparam int LOAD_LIMIT       = 3200;
  localparam int ITERATION_LIMIT  = 2300;
  localparam int TILE_LIMIT       = 12400;
  localparam int SWEEP_MIN_CYCLES = 32 * 64;
  localparam int SOLVE_RESET_CYCLES = 60;
  localparam int AHB_WAIT_LIMIT   = 10;
  localparam real RESET_CORE_NS   = 16.0;
  localparam real RESET_AHB_NS    = 16.0;
  localparam real RESET_TAP_NS    = 40.0;

  // Exact cycle counts, as differences of cycle numbers
  localparam int ITERATION_CYCLES    = 2255;
  localparam int RUN_CYCLES          = 9034;
  localparam int FOURTH_SWEEP_CYCLES = 6791;
  localparam int RECORD_SWEEP_CYCLES = 3;

  // Bench sizes
  localparam int SLOTS       = 5;
  localparam int TABLE_LINES = 256 * 13 + 1;
  localparam int RECORDS     = 32;
  localparam int OPS         = 32;
  localparam int AHB_TIMEOUT = 64;
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam logic [127:0] MISSING_BEAT = {4{32'hBADC_0FFE}};
  localparam logic [31:0]  MISSING_WORD = 32'hBADC_0FFE;

  // Record kinds
  localparam int CHECK_EXACT  = 0;
  localparam int CHECK_FIELDS = 1;

  // AHB transfer types
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Result ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MANUAL = 3;

  // Design ports
  logic           clk;
  logic           hclk;
  logic           tck;
  logic           rst_n;
  logic           hresetn;
  logic           trst_n;
  logic           ingest_valid;
  logic           ingest_ready;
  logic           ingest_first;
  logic [127:0]   ingest_data;
  logic           result_valid;
  logic           result_ready;
  logic           result_last;
  logic [127:0]   result_data;
  logic           ahb_hsel;
  logic [15:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [2:0]     ahb_hburst;
  logic [3:0]     ahb_hprot;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;
  logic           tap_tms;
  logic           tap_tdi;
  logic           tap_tdo;
  logic           scan_en;
  logic           test_mode;
  logic [143:0]   scan_in;
  logic [143:0]   scan_out;

  rcf_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .tck           (tck),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .trst_n        (trst_n),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (ingest_ready),
    .ingest_first  (ingest_first),
    .ingest_data   (ingest_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_last   (result_last),
    .result_data   (result_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string    test_name;
  string    cases_dir;
  int       seed;
  int       watchdog_us;
  real      clk_period_ns;
  bit       options_ready;

  // Bench state
  int       error_count;
  string    first_error;
  longint   cycle;
  bit       checks_on;
  bit       core_reset_window;
  bit       ingest_abort;
  int       reset_edges;
  int       ready_mode;
  int       ready_low_left;
  logic [31:0] random_state;
  int       ingest_violations;
  int       result_violations;
  bit       ahb_wait_check;

  // Case data
  logic [127:0] stream_mem [SLOTS * BEATS];
  logic [31:0]  config_mem [SLOTS * 9];
  logic [127:0] expect_beat0 [SLOTS];
  logic [127:0] expect_beat1 [SLOTS];
  string        case_name [SLOTS];
  logic [127:0] file_stream [BEATS];
  logic [31:0]  file_config [9];
  logic [127:0] file_expect [2];
  logic [31:0]  file_table [TABLE_LINES];

  // Kernel table as the bench wrote it
  logic [31:0]  table_coef [256 * 12];
  bit           table_known [256];
  bit           table_pending [256];

  // Expected records, oldest first
  logic [127:0] exp_beat0 [RECORDS];
  logic [127:0] exp_beat1 [RECORDS];
  logic [127:0] exp_mask0 [RECORDS];
  logic [127:0] exp_mask1 [RECORDS];
  string        exp_name [RECORDS];
  longint       exp_first_cycle [RECORDS];
  longint       exp_last_cycle [RECORDS];
  int           exp_head;
  int           exp_tail;

  // Received records
  logic [127:0] rec_beat0 [RECORDS];
  logic [127:0] rec_beat1 [RECORDS];
  longint       rec_tile_cycles [RECORDS];
  int           rec_count;
  int           rec_seq;
  bit           rec_beat0_taken;
  bit           rec_valid_seen;
  longint       rec_valid_cycle;
  longint       rec_taken_cycle;
  longint       rec_iteration [RECORDS];
  logic [127:0] rec_partial;

  // Tile driver progress
  int           tiles_started;
  bit           tile_request;
  realtime      ingest_drive_time;
  int           tile_slot;
  int           tile_first;
  int           tile_count;
  bit           tile_gaps;
  int           tile_kind;
  logic [127:0] tile_flags;
  int           tiles_sent;
  int           beats_accepted;
  longint       tile_load_cycles [RECORDS];
  longint       last_beat_cycle;

  // AHB transfer list
  logic         op_write [OPS];
  logic [15:0]  op_addr [OPS];
  logic [31:0]  op_wdata [OPS];
  logic [2:0]   op_size [OPS];
  logic [1:0]   op_trans [OPS];
  logic [31:0]  op_rdata [OPS];
  logic         op_resp [OPS];
  bit           op_done [OPS];
  bit           ahb_data_phase;
  bit           ahb_aborted;
  bit           ahb_busy;
  bit           ahb_request;
  bit           ahb_request_immediate;
  int           ahb_request_count;

  // X reporting
  bit [8:0]     x_reported;

  // Mode flag for the clock-gate cell model's check
  always @(checks_on, scan_en, test_mode)
    rcf_tb_mode::functional = checks_on && scan_en === 1'b0 && test_mode === 1'b0;

  // Reporting

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("BENCH ERROR at %t: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endtask

  task automatic check_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s is %h, expected %h", what, actual, expected));
  endtask

  function automatic logic [31:0] next_random(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (range == 0) ? random_state : random_state % range;
  endfunction

  // FP32 helpers

  function automatic bit fp32_finite(input logic [31:0] bits);
    return bits[30:23] != 8'hFF;
  endfunction

  function automatic bit fp32_nan(input logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 23'd0;
  endfunction

  function automatic real fp32_to_real(input logic [31:0] bits);
    logic [63:0] double_bits;
    real value;
    if (bits[30:23] == 8'd0) begin
      value = bits[22:0] * (2.0 ** -149);
      return bits[31] ? -value : value;
    end
    double_bits = {bits[31], 3'b000, bits[30:23], bits[22:0], 29'd0};
    double_bits[62:52] = {3'b000, bits[30:23]} + 11'd896;
    return $bitstoreal(double_bits);
  endfunction

  function automatic real round_even(input real value);
    real lower;
    real fraction;
    lower = $floor(value);
    fraction = value - lower;
    if (fraction > 0.5)
      return lower + 1.0;
    if (fraction < 0.5)
      return lower;
    return ($floor(lower / 2.0) * 2.0 == lower) ? lower : lower + 1.0;
  endfunction

  // Lane value of b or g after the write-back, as a real
  function automatic real lane_value(input logic [31:0] bits, input real scale);
    real scaled;
    if (fp32_nan(bits))
      return 0.0;
    if (!fp32_finite(bits))
      return bits[31] ? -131072.0 / scale : 131071.0 / scale;
    scaled = round_even(fp32_to_real(bits) * scale);
    if (scaled > 131071.0)
      scaled = 131071.0;
    if (scaled < -131072.0)
      scaled = -131072.0;
    return scaled / scale;
  endfunction

  // Table step of s as the lanes use it
  function automatic real table_step(input logic [31:0] bits);
    real step;
    if (fp32_nan(bits))
      return 0.0;
    if (!fp32_finite(bits))
      return bits[31] ? 0.0 : 255.0;
    step = round_even(fp32_to_real(bits));
    if (step < 0.0)
      step = 0.0;
    if (step > 255.0)
      step = 255.0;
    return step;
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    wait (options_ready);
    #0.113;
    forever begin
      #(clk_period_ns * 0.5) clk = 1'b1;
      #(clk_period_ns * 0.5) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.537;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.31;
    forever begin
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The bench is the only AHB master, so HREADY is the slave's own
  always_comb
    ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // Checks on every cycle

  rcf_stream_check #(.NAME("ingest"), .WIDTH(129)) u_ingest_check (
    .clk        (clk),
    .enable     (checks_on && !core_reset_window && !ingest_abort),
    .valid      (ingest_valid),
    .ready      (ingest_ready),
    .payload    ({ingest_first, ingest_data}),
    .violations (ingest_violations)
  );

  rcf_stream_check #(.NAME("result"), .WIDTH(129)) u_result_check (
    .clk        (clk),
    .enable     (checks_on && !core_reset_window),
    .valid      (result_valid),
    .ready      (result_ready),
    .payload    ({result_last, result_data}),
    .violations (result_violations)
  );

  task automatic check_known(input int index, input string name, input bit unknown);
    if (unknown && !x_reported[index]) begin
      x_reported[index] = 1'b1;
      fail($sformatf("%s is unknown after reset", name));
    end
  endtask

  // Look for X or Z on every output
  always @(posedge clk) begin
    if (checks_on) begin
      check_known(0, "ingest_ready", $isunknown(ingest_ready));
      check_known(1, "result_valid", $isunknown(result_valid));
      check_known(2, "result_last", $isunknown(result_last));
      check_known(3, "result_data", $isunknown(result_data));
      check_known(4, "ahb_hreadyout", $isunknown(ahb_hreadyout));
      check_known(5, "ahb_hresp", $isunknown(ahb_hresp));
      check_known(6, "ahb_hrdata", $isunknown(ahb_hrdata));
      check_known(7, "tap_tdo", $isunknown(tap_tdo));
      // The stitched netlist drives scan_out from each chain's last flop,
      // so only an unknown value is an error there.
      check_known(8, "scan_out", $isunknown(scan_out));
    end
  end

  // Hold both streams quiet during a core reset, from the first edge
  // that the reset has reached the registers
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (core_reset_window && reset_edges >= 2) begin
      if (ingest_ready === 1'b1)
        fail("ingest_ready high during core reset");
      if (result_valid === 1'b1)
        fail("result_valid high during core reset");
    end
  end

  // Record monitor

  task automatic flush_records();
    exp_head = exp_tail;
    rec_beat0_taken = 1'b0;
    rec_valid_seen = 1'b0;
    rec_seq = 0;
    rec_taken_cycle = -1_000_000;
  endtask

  task automatic push_record(input int slot, input int kind, input logic [127:0] flags,
                             input longint first_cycle, input longint last_cycle);
    logic [127:0] beat1;
    int index;
    index = exp_tail % RECORDS;
    beat1 = expect_beat1[slot] | flags;
    exp_beat0[index] = expect_beat0[slot];
    exp_beat1[index] = beat1;
    exp_name[index] = case_name[slot];
    exp_first_cycle[index] = first_cycle;
    exp_last_cycle[index] = last_cycle;
    if (kind == CHECK_EXACT) begin
      exp_mask0[index] = {128{1'b1}};
      exp_mask1[index] = {128{1'b1}};
    end else begin
      // Check sequence, iteration count, table and restart flags, zero bits
      exp_mask0[index] = 128'd0;
      exp_mask1[index] = {{69{1'b1}}, 2'b11, 6'd0, 3'b111, 16'hFFFF, 32'd0};
      exp_beat1[index] = {69'd0, flags[58:57], 6'd0, 3'd4, 16'd0, 32'd0};
    end
    exp_tail++;
  endtask

  // Check the cycles from the tile's last beat to its record
  // The fourth sweep waits while the previous record's beat 1 is held, and
  // the fourth iteration grows by that wait. rec_valid_cycle is the edge that
  // raises result_valid, so the first cycle with it high is one later.
  task automatic check_run_cycles(input string name, input longint last_cycle);
    longint wait_cycles;
    longint run_cycles;
    wait_cycles = rec_taken_cycle + RECORD_SWEEP_CYCLES - (last_cycle + FOURTH_SWEEP_CYCLES);
    if (wait_cycles < 0)
      wait_cycles = 0;
    run_cycles = rec_valid_cycle + 1 - last_cycle;
    if (run_cycles != RUN_CYCLES + wait_cycles)
      fail($sformatf("%s: %0d cycles from the last beat to result_valid, the specification gives %0d",
                     name, run_cycles, RUN_CYCLES + wait_cycles));
    rec_iteration[rec_count % RECORDS] = ITERATION_CYCLES + wait_cycles;
  endtask

  task automatic compare_record(input logic [127:0] beat0, input logic [127:0] beat1);
    int index;
    logic [127:0] want0;
    logic [127:0] want1;
    if (exp_head == exp_tail) begin
      fail($sformatf("record with no tile behind it: %h %h", beat1, beat0));
      return;
    end
    index = exp_head % RECORDS;
    want0 = exp_beat0[index];
    want1 = exp_beat1[index];
    want1[47:32] = rec_seq[15:0];
    if (((beat0 ^ want0) & exp_mask0[index]) !== 128'd0)
      fail($sformatf("%s record beat 0 is %h, expected %h", exp_name[index], beat0, want0));
    if (((beat1 ^ want1) & exp_mask1[index]) !== 128'd0)
      fail($sformatf("%s record beat 1 is %h, expected %h", exp_name[index], beat1, want1));
    rec_tile_cycles[rec_count % RECORDS] = rec_valid_cycle - exp_first_cycle[index];
    check_run_cycles(exp_name[index], exp_last_cycle[index]);
    rec_beat0[rec_count % RECORDS] = beat0;
    rec_beat1[rec_count % RECORDS] = beat1;
    $display("[%t] %s: record %0d (%s, sequence %0d) b=%h s=%h g=%h o=%h flags=%h",
             $realtime, test_name, rec_count, exp_name[index], beat1[47:32],
             beat0[31:0], beat0[63:32], beat0[95:64], beat0[127:96], beat1[58:48]);
    exp_head++;
    rec_count++;
    rec_seq++;
  endtask

  // Take record beats from the port
  always @(posedge clk) begin
    if (checks_on && !core_reset_window) begin
      if (result_valid === 1'b1 && !rec_beat0_taken && !rec_valid_seen) begin
        rec_valid_seen = 1'b1;
        rec_valid_cycle = cycle - 1;
      end
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (!rec_beat0_taken) begin
          if (result_last !== 1'b0)
            fail("result_last set on record beat 0");
          rec_partial = result_data;
          rec_beat0_taken = 1'b1;
        end else begin
          if (result_last !== 1'b1)
            fail("result_last not set on record beat 1");
          compare_record(rec_partial, result_data);
          rec_taken_cycle = cycle;
          rec_beat0_taken = 1'b0;
          rec_valid_seen = 1'b0;
        end
      end
    end
  end

  // Drive result_ready
  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: result_ready <= 1'b1;
      READY_LOW: result_ready <= 1'b0;
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          result_ready <= 1'b0;
        end else if (next_random(100) < 20) begin
          ready_low_left = 1 + next_random(24);
          result_ready <= 1'b0;
        end else begin
          result_ready <= 1'b1;
        end
      end
      default: ;
    endcase
  end

  task automatic wait_records(input int count, input int max_cycles);
    int waited;
    waited = 0;
    while (rec_count < count && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (rec_count < count)
      fail($sformatf("record %0d did not arrive within %0d cycles", rec_count, max_cycles));
  endtask

  // Test cases

  task automatic load_case(input int slot, input string name);
    string path;
    int line;
    int rows;
    int step;
    bit clash;
    int errors_before;
    errors_before = error_count;
    case_name[slot] = name;

    // Read the stream
    for (int i = 0; i < BEATS; i++)
      file_stream[i] = MISSING_BEAT;
    path = $sformatf("%s/%s/stream.memh", cases_dir, name);
    $readmemh(path, file_stream);
    for (int i = 0; i < BEATS; i++) begin
      if ($isunknown(file_stream[i]) || file_stream[i] === MISSING_BEAT) begin
        fail($sformatf("%s: line %0d missing or unreadable", path, i + 1));
        break;
      end
      stream_mem[slot * BEATS + i] = file_stream[i];
    end

    // Read the start registers
    for (int i = 0; i < 9; i++)
      file_config[i] = MISSING_WORD;
    path = $sformatf("%s/%s/config.memh", cases_dir, name);
    $readmemh(path, file_config);
    for (int i = 0; i < 9; i++) begin
      if ($isunknown(file_config[i]) || file_config[i] === MISSING_WORD)
        fail($sformatf("%s: line %0d missing or unreadable", path, i + 1));
      config_mem[slot * 9 + i] = file_config[i];
    end

    // Read the expected record
    file_expect[0] = MISSING_BEAT;
    file_expect[1] = MISSING_BEAT;
    path = $sformatf("%s/%s/expect.memh", cases_dir, name);
    $readmemh(path, file_expect);
    for (int i = 0; i < 2; i++)
      if ($isunknown(file_expect[i]) || file_expect[i] === MISSING_BEAT)
        fail($sformatf("%s: line %0d missing or unreadable", path, i + 1));
    if (file_expect[1][47:32] !== 16'd0)
      fail($sformatf("%s: sequence field is not zero", path));
    expect_beat0[slot] = file_expect[0];
    expect_beat1[slot] = file_expect[1];

    // Read the table rows and merge them
    for (int i = 0; i < TABLE_LINES; i++)
      file_table[i] = 32'hFFFF_FFFF;
    path = $sformatf("%s/%s/table.memh", cases_dir, name);
    $readmemh(path, file_table);
    line = 0;
    rows = 0;
    while (line + 13 <= TABLE_LINES && file_table[line] !== 32'hFFFF_FFFF) begin
      if ($isunknown(file_table[line]) || file_table[line] > 32'd255) begin
        fail($sformatf("%s: bad table step %h on line %0d", path, file_table[line], line + 1));
        break;
      end
      step = file_table[line];
      clash = 1'b0;
      for (int c = 0; c < 12; c++) begin
        if (table_known[step] && table_coef[step * 12 + c] !== file_table[line + 1 + c])
          clash = 1'b1;
        table_coef[step * 12 + c] = file_table[line + 1 + c];
      end
      if (clash)
        fail($sformatf("%s: table step %0d differs from a case loaded before", path, step));
      table_known[step] = 1'b1;
      table_pending[step] = 1'b1;
      line += 13;
      rows++;
    end
    if (rows == 0)
      fail($sformatf("%s: no table rows", path));
    if (error_count > errors_before)
      finish_bench();
    note($sformatf("case %s in slot %0d, %0d table rows", name, slot, rows));
  endtask

  // AHB master

  task automatic ahb_drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_haddr = op_addr[index];
    ahb_htrans = op_trans[index];
    ahb_hwrite = op_write[index];
    ahb_hsize = op_size[index];
    ahb_hburst = (op_trans[index] == TRANS_BUSY) ? 3'b001 : 3'b000;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
  endtask

  task automatic ahb_set(input int index, input logic write, input logic [15:0] addr,
                         input logic [31:0] data, input logic [2:0] size, input logic [1:0] trans);
    op_write[index] = write;
    op_addr[index] = addr;
    op_wdata[index] = data;
    op_size[index] = size;
    op_trans[index] = trans;
  endtask

  // Run transfers 0 to count-1 back to back, each address phase in the
  // previous transfer's last data cycle. Outputs change a skew after the
  // edge, so that no simulator sees them race the slave's flops.
  task automatic ahb_run(input int count, input bit immediate);
    int address_index;
    int data_index;
    int waits;
    int stalled;
    bit error_first;
    bit ready;
    bit resp;
    logic [31:0] rdata;
    for (int i = 0; i < count; i++)
      op_done[i] = 1'b0;
    address_index = 0;
    data_index = -1;
    waits = 0;
    stalled = 0;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    ahb_busy = 1'b1;
    if (!immediate) begin
      @(posedge hclk);
      #(DRIVE_SKEW_NS);
    end
    ahb_drive_address(0);
    forever begin
      @(posedge hclk);

      // Abandon the transfers in an AHB reset
      if (hresetn !== 1'b1) begin
        #(DRIVE_SKEW_NS);
        ahb_drive_idle();
        ahb_data_phase = 1'b0;
        ahb_aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
      ready = (ahb_hreadyout === 1'b1);
      resp = (ahb_hresp === 1'b1);
      rdata = ahb_hrdata;

      // Check the two-cycle ERROR response
      if (data_index >= 0) begin
        if (!ready && resp) begin
          if (error_first)
            fail($sformatf("ERROR response to %h holds HREADYOUT low for more than one cycle", op_addr[data_index]));
          error_first = 1'b1;
        end else if (!ready && error_first) begin
          fail($sformatf("ERROR response to %h not completed in its second cycle", op_addr[data_index]));
          error_first = 1'b0;
        end else if (ready && resp && !error_first) begin
          fail($sformatf("one-cycle ERROR response to %h", op_addr[data_index]));
        end else if (ready && !resp && error_first) begin
          fail($sformatf("ERROR response to %h ended with OKAY", op_addr[data_index]));
        end
      end

      if (ready) begin
        // Complete the data phase
        if (data_index >= 0) begin
          op_resp[data_index] = resp;
          op_rdata[data_index] = rdata;
          op_done[data_index] = 1'b1;
          if (op_trans[data_index] != TRANS_NONSEQ && (waits != 0 || resp))
            fail($sformatf("%s transfer at %h did not get a zero-wait OKAY",
                           op_trans[data_index] == TRANS_IDLE ? "IDLE" : "BUSY", op_addr[data_index]));
          if (op_trans[data_index] == TRANS_NONSEQ && !resp && ahb_wait_check && waits > AHB_WAIT_LIMIT)
            fail($sformatf("access to %h took %0d wait cycles", op_addr[data_index], waits));
        end

        // Move the next address phase into its data phase
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
          waits = 0;
          error_first = 1'b0;
          ahb_data_phase = 1'b1;
          #(DRIVE_SKEW_NS);
          ahb_hwdata = op_write[data_index] ? op_wdata[data_index] : 32'h0;
          if (address_index < count)
            ahb_drive_address(address_index);
          else
            ahb_drive_idle();
        end else begin
          ahb_data_phase = 1'b0;
          ahb_busy = 1'b0;
          return;
        end
      end else begin
        waits++;
        stalled++;
        if (stalled > AHB_TIMEOUT) begin
          fail($sformatf("AHB bus hang: no HREADYOUT for %0d cycles at %h", AHB_TIMEOUT, op_addr[data_index < 0 ? 0 : data_index]));
          #(DRIVE_SKEW_NS);
          ahb_drive_idle();
          ahb_data_phase = 1'b0;
          ahb_aborted = 1'b1;
          ahb_busy = 1'b0;
          return;
        end
      end
    end
  endtask

  // Every transfer goes through one master process
  always begin
    wait (ahb_request);
    ahb_run(ahb_request_count, ahb_request_immediate);
    ahb_request = 1'b0;
    ahb_request_immediate = 1'b0;
  end

  task automatic ahb_transfer(input int count);
    ahb_request_count = count;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic resp);
    ahb_set(0, 1'b1, addr, data, 3'd2, TRANS_NONSEQ);
    ahb_transfer(1);
    resp = op_done[0] ? op_resp[0] : 1'bx;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic resp);
    ahb_set(0, 1'b0, addr, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_transfer(1);
    resp = op_done[0] ? op_resp[0] : 1'bx;
    data = op_rdata[0];
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic resp;
    ahb_write(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("write of %h to %h got response %b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic resp;
    ahb_read(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("read of %h got response %b", addr, resp));
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    check_equal($sformatf("register %h", addr), data, expected);
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size);
    ahb_set(0, write, addr, data, size, TRANS_NONSEQ);
    ahb_transfer(1);
    if (!op_done[0] || op_resp[0] !== 1'b1)
      fail($sformatf("%s of %h with size %0d did not get ERROR", write ? "write" : "read", addr, size));
  endtask

  task automatic write_config(input int slot);
    for (int i = 0; i < 9; i++)
      reg_write(REG_PARAM_B + 16'(4 * i), config_mem[slot * 9 + i]);
  endtask

  task automatic check_config(input int slot);
    for (int i = 0; i < 9; i++)
      reg_check(REG_PARAM_B + 16'(4 * i), config_mem[slot * 9 + i]);
  endtask

  // Write every pending table row, then mark the table valid
  task automatic write_table();
    int rows;
    rows = 0;
    for (int step = 0; step < 256; step++) begin
      if (table_pending[step]) begin
        for (int c = 0; c < 12; c++)
          reg_write(REG_COEF0 + 16'(4 * c), table_coef[step * 12 + c]);
        reg_write(REG_TABLE_WRITE, 32'(step));
        table_pending[step] = 1'b0;
        rows++;
      end
    end
    reg_write(REG_TABLE_CTRL, 32'd1);
    note($sformatf("%0d table rows written, table valid", rows));
  endtask

  task automatic mark_table_pending();
    for (int step = 0; step < 256; step++)
      table_pending[step] = table_known[step];
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // TAP

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tap_tms = tms_value;
    tap_tdi = tdi_value;
    @(posedge tck);
    tdo_value = tap_tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // Go to Run-Test/Idle through Test-Logic-Reset
  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift the instruction from Run-Test/Idle and return to it
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic out_bit;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift a data register from Run-Test/Idle; stop_after < length leaves
  // the TAP in Shift-DR after that many bits
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out, input int stop_after);
    logic out_bit;
    data_out = 64'd0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      if (i == stop_after)
        return;
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift the instruction (ir = 1) or a data register from Run-Test/Idle,
  // leaving Shift through Exit1 into Pause after pause_after bits and
  // resuming from Exit2, then return to Run-Test/Idle
  task automatic tap_shift_paused(input bit ir, input int length, input logic [63:0] data_in,
                                  output logic [63:0] data_out, input int pause_after);
    logic out_bit;
    data_out = 64'd0;
    tap_move(1'b1);
    if (ir)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == pause_after - 1 && i != length - 1) begin
        repeat (3) tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] data_out;
    tap_shift_dr(32, 64'd0, data_out, 64);
    check_equal($sformatf("IDCODE %s", when), data_out[31:0], IDCODE_VALUE);
  endtask

  // Write the MBIST request bit and return the captured status
  task automatic tap_mbist(input bit request, output logic [7:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_shift_ir(4'b1000, captured);
    check_equal("IR capture", {28'd0, captured}, 32'h1);
    tap_shift_dr(8, {63'd0, request}, data_out, 64);
    status = data_out[7:0];
  endtask

  // Keep TMS high while the TAP's own synchronizer releases the reset
  task automatic pulse_trst();
    tap_tms = 1'b1;
    trst_n = 1'b0;
    #(RESET_TAP_NS);
    trst_n = 1'b1;
    repeat (3) tap_move(1'b1);
  endtask

  // Tile driver

  // Send beats first to first+count-1 of a slot's stream; a whole tile
  // queues its expected record with the given kind and extra flags
  task automatic drive_tile(input int slot, input int first, input int count, input bit gaps,
                            input int kind, input logic [127:0] flags);
    int beat;
    bit accepted;
    int waited;
    longint first_cycle;
    beat = first;
    first_cycle = 0;
    beats_accepted = 0;

    // Change inputs a skew after an edge, straight on from the last tile
    if ($realtime != ingest_drive_time) begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
    end
    while (beat < first + count) begin
      if (gaps && beat > first && next_random(100) < 25) begin
        ingest_valid = 1'b0;
        ingest_first = 1'b0;
        repeat (1 + next_random(6)) @(posedge clk);
        #(DRIVE_SKEW_NS);
      end
      ingest_valid = 1'b1;
      ingest_first = (beat == 0);
      ingest_data = stream_mem[slot * BEATS + beat];
      accepted = 1'b0;
      waited = 0;
      while (!accepted) begin
        @(posedge clk);
        accepted = (ingest_ready === 1'b1);
        #(DRIVE_SKEW_NS);
        waited++;
        if (ingest_abort) begin
          ingest_valid = 1'b0;
          ingest_first = 1'b0;
          ingest_drive_time = $realtime;
          note($sformatf("%s: tile dropped after %0d beats", case_name[slot], beats_accepted));
          return;
        end
        if (!accepted && waited > 2 * TILE_LIMIT) begin
          fail($sformatf("%s: beat %0d not accepted within %0d cycles", case_name[slot], beat, waited));
          ingest_valid = 1'b0;
          ingest_first = 1'b0;
          ingest_drive_time = $realtime;
          return;
        end
      end
      if (beat == first) begin
        first_cycle = cycle - 1;
        if (beat == 0)
          tiles_started++;
      end
      beat++;
      beats_accepted++;
      last_beat_cycle = cycle - 1;
    end
    ingest_valid = 1'b0;
    ingest_first = 1'b0;
    ingest_drive_time = $realtime;
    if (first == 0 && count == BEATS) begin
      tile_load_cycles[tiles_sent % RECORDS] = last_beat_cycle - first_cycle;
      note($sformatf("%s: tile %0d loaded in %0d cycles", case_name[slot], tiles_sent, last_beat_cycle - first_cycle));
      push_record(slot, kind, flags, first_cycle, last_beat_cycle);
      tiles_sent++;
    end
  endtask

  // Every tile goes through one driver process
  always begin
    wait (tile_request);
    drive_tile(tile_slot, tile_first, tile_count, tile_gaps, tile_kind, tile_flags);
    tile_request = 1'b0;
  end

  task automatic send_tile(input int slot, input int first, input int count, input bit gaps,
                           input int kind, input logic [127:0] flags);
    tile_slot = slot;
    tile_first = first;
    tile_count = count;
    tile_gaps = gaps;
    tile_kind = kind;
    tile_flags = flags;
    tile_request = 1'b1;
    wait (!tile_request);
  endtask

  task automatic send_full(input int slot);
    send_tile(slot, 0, BEATS, 1'b0, CHECK_EXACT, 128'd0);
  endtask

  task automatic wait_beats(input int count);
    while (beats_accepted < count)
      @(posedge clk);
  endtask

  task automatic wait_started(input int count);
    while (tiles_started < count)
      @(posedge clk);
  endtask

  // Resets

  task automatic pulse_core_reset(input real length_ns);
    core_reset_window = 1'b1;
    ingest_abort = 1'b1;
    rst_n = 1'b0;
    flush_records();
    #(length_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_reset_window = 1'b0;
    ingest_abort = 1'b0;
  endtask

  // Release the AHB reset and wait the two edges of its synchronizer, so
  // that the next address phase falls in the slave's first cycle out of reset
  task automatic release_ahb_reset();
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    #(DRIVE_SKEW_NS);
  endtask

  // Drop the master's transfer as an AHB reset would, with garbage on
  // HWDATA so that a phantom write shows in the registers
  task automatic assert_ahb_reset();
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0BAD_DA7A;
  endtask

  // Pulse the AHB reset with the bus idle, release it just after a rising
  // hclk edge (H0), and start a transfer with its address phase at the
  // edge-th rising edge after the release
  task automatic access_after_ahb_reset(input int edge_number, input logic write, input logic [15:0] addr,
                                        input logic [31:0] data, output logic [31:0] rdata, output logic resp);
    @(posedge hclk);
    #(DRIVE_SKEW_NS);
    assert_ahb_reset();
    #(RESET_AHB_NS);
    hresetn = 1'b1;
    repeat (edge_number - 1) @(posedge hclk);
    if (edge_number > 1)
      #(DRIVE_SKEW_NS);
    ahb_request_immediate = 1'b1;
    rdata = 32'd0;
    if (write)
      ahb_write(addr, data, resp);
    else
      ahb_read(addr, rdata, resp);
  endtask

  task automatic drive_idle_inputs();
    ingest_valid = 1'b0;
    ingest_first = 1'b0;
    ingest_data = 128'd0;
    result_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'd0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 144'd0;
  endtask

  // Release all resets and start the checks
  task automatic power_on_reset(input bit minimum, input real start_ns);
    #(start_ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(minimum ? RESET_CORE_NS : 100.0);
        rst_n = 1'b1;
      end
      begin
        #(minimum ? RESET_AHB_NS : 100.0);
        hresetn = 1'b1;
      end
      begin
        #(minimum ? RESET_TAP_NS : 100.0);
        trst_n = 1'b1;
      end
    join
    repeat (6) @(posedge hclk);
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    note("out of reset");
  endtask

  // Common checks

  task automatic check_counts(input int tiles, input int errors);
    logic [31:0] iteration_register;
    longint expected;
    reg_check(REG_TILE_COUNT, 32'(tiles));
    reg_check(REG_ERR_COUNT, 32'(errors));

    // Compare the last record's longest iteration
    if (tiles > 0 && rec_count > 0) begin
      expected = rec_iteration[(rec_count - 1) % RECORDS];
      reg_read(REG_ITER_CYCLES, iteration_register);
      if (longint'(iteration_register) != expected)
        fail($sformatf("ITER_CYCLES is %0d, the specification gives %0d", iteration_register, expected));
      else
        note($sformatf("ITER_CYCLES %0d as specified", iteration_register));
    end
  endtask

  task automatic check_finite(input int record);
    logic [127:0] beat0;
    logic [127:0] beat1;
    beat0 = rec_beat0[record % RECORDS];
    beat1 = rec_beat1[record % RECORDS];
    for (int i = 0; i < 4; i++)
      if (!fp32_finite(beat0[32 * i +: 32]))
        fail($sformatf("record %0d parameter %0d is not finite: %h", record, i, beat0[32 * i +: 32]));
    if (!fp32_finite(beat1[31:0]))
      fail($sformatf("record %0d residual energy is not finite: %h", record, beat1[31:0]));
  endtask

  task automatic check_flag(input int record, input int bit_index, input string name);
    if (rec_beat1[record % RECORDS][bit_index] !== 1'b1)
      fail($sformatf("record %0d: %s flag not set", record, name));
  endtask

  // Runs

  task automatic run_virus();
    logic [31:0] load_register;
    logic [31:0] iteration_register;
    logic [31:0] tile_register;
    longint load_port;
    longint tile_port;
    load_case(0, "virus");
    write_table();
    write_config(0);

    // Send the workload tile at full rate
    send_full(0);
    wait_records(1, 2 * TILE_LIMIT);
    check_counts(1, 0);

    // Measure at the ports and read the counters
    load_port = tile_load_cycles[0];
    tile_port = rec_tile_cycles[0];
    reg_read(REG_LOAD_CYCLES, load_register);
    reg_read(REG_ITER_CYCLES, iteration_register);
    reg_read(REG_TILE_CYCLES, tile_register);
    $display("FIGURE load_cycles %0d", load_port);
    $display("FIGURE iteration_cycles %0d", iteration_register);
    $display("FIGURE tile_cycles %0d", tile_port);
    note($sformatf("LOAD_CYCLES %0d, TILE_CYCLES %0d, ITER_CYCLES %0d", load_register, tile_register, iteration_register));

    // Allow one cycle either way, because it is open
    // whether a count includes its end cycles
    if (longint'(load_register) < load_port - 1 || longint'(load_register) > load_port + 1)
      fail($sformatf("LOAD_CYCLES %0d against %0d at the ports", load_register, load_port));
    if (longint'(tile_register) < tile_port - 1 || longint'(tile_register) > tile_port + 1)
      fail($sformatf("TILE_CYCLES %0d against %0d at the ports", tile_register, tile_port));
    if (load_port > longint'(LOAD_LIMIT))
      fail($sformatf("load took %0d cycles, limit %0d", load_port, LOAD_LIMIT));
    if (iteration_register > ITERATION_LIMIT || iteration_register < SWEEP_MIN_CYCLES)
      fail($sformatf("longest iteration took %0d cycles, expected %0d to %0d", iteration_register,
                     SWEEP_MIN_CYCLES, ITERATION_LIMIT));
    if (tile_port > longint'(TILE_LIMIT))
      fail($sformatf("tile took %0d cycles, limit %0d", tile_port, TILE_LIMIT));
    if (4 * longint'(iteration_register) > tile_port)
      fail("four longest iterations exceed the tile");
  endtask

  task automatic run_random();
    load_case(0, "random1");
    load_case(1, "random2");
    load_case(2, "random3");
    write_table();
    write_config(0);

    // Send three tiles back to back, each one's start values during the load before
    fork
      begin
        send_full(0);
        send_full(1);
        send_full(2);
      end
      begin
        wait_started(1);
        write_config(1);
        wait_started(2);
        write_config(2);
      end
    join
    wait_records(3, 2 * TILE_LIMIT);
    check_counts(3, 0);
  endtask

  task automatic run_backpressure();
    int waited;
    load_case(0, "random1");
    load_case(1, "random2");
    write_table();
    write_config(0);

    // Hold the first record across both beats while the next tile loads
    ready_mode = READY_LOW;
    fork
      begin
        send_tile(0, 0, BEATS, 1'b1, CHECK_EXACT, 128'd0);
        send_tile(1, 0, BEATS, 1'b1, CHECK_EXACT, 128'd0);
      end
      begin
        wait_started(1);
        write_config(1);
        wait (result_valid === 1'b1);
        note("first record waiting, result_ready held low");
        waited = 0;
        while ((tiles_started < 2 || beats_accepted < 1500) && waited < 3 * LOAD_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        if (tiles_started < 2 || beats_accepted < 1500)
          fail($sformatf("next tile has %0d beats accepted while the record waits", tiles_started < 2 ? 0 : beats_accepted));
        repeat (200) @(posedge clk);
        if (rec_count != 0)
          fail("record taken while result_ready was low");
        note("result_ready released to random stalls");
        ready_mode = READY_RANDOM;
      end
    join
    wait_records(2, 2 * TILE_LIMIT);
    ready_mode = READY_HIGH;
    check_counts(2, 0);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic resp;
    logic [31:0] pattern;
    logic [15:0] addr;
    int first_step;

    // Check reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'd0);
    check_counts(0, 0);
    reg_check(REG_PARAM_B, 32'd0);
    reg_check(REG_PARAM_S, 32'd0);
    reg_check(REG_PARAM_G, FP32_ONE);
    for (int i = 3; i < 9; i++)
      reg_check(REG_PARAM_B + 16'(4 * i), 32'd0);
    reg_check(REG_TABLE_CTRL, 32'd0);
    for (int c = 0; c < 12; c++)
      reg_check(REG_COEF0 + 16'(4 * c), 32'd0);
    reg_check(REG_TABLE_WRITE, 32'd0);
    reg_check(REG_TABLE_READ, 32'd0);
    reg_check(REG_LOAD_CYCLES, 32'd0);
    reg_check(REG_ITER_CYCLES, 32'd0);
    reg_check(REG_TILE_CYCLES, 32'd0);
    note("reset values checked");

    // Write and read back the start registers
    for (int i = 0; i < 9; i++) begin
      pattern = 32'hA5C3_0F96 ^ (32'h0101_0101 * i);
      reg_write(REG_PARAM_B + 16'(4 * i), pattern);
      reg_check(REG_PARAM_B + 16'(4 * i), pattern);
      reg_write(REG_PARAM_B + 16'(4 * i), ~pattern);
      reg_check(REG_PARAM_B + 16'(4 * i), ~pattern);
    end
    reg_write(REG_TABLE_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_TABLE_CTRL, 32'd1);
    reg_check(REG_STATUS, 32'd1 << STATUS_TABLE_VALID);
    reg_write(REG_TABLE_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_TABLE_CTRL, 32'd0);
    reg_write(REG_COEF0, 32'h0010_0000);
    reg_check(REG_COEF0, 32'hFFF0_0000);
    reg_write(REG_COEF0 + 16'd4, 32'hFFE0_1234);
    reg_check(REG_COEF0 + 16'd4, 32'h0000_1234);
    reg_write(REG_COEF0 + 16'd44, 32'h000F_FFFF);
    reg_check(REG_COEF0 + 16'd44, 32'h000F_FFFF);
    reg_check(REG_COEF0, 32'hFFF0_0000);
    note("read/write registers checked");

    // Write the read-only registers
    for (int i = 0; i < 7; i++) begin
      addr = (i < 4) ? 16'(4 * i) : REG_LOAD_CYCLES + 16'(4 * (i - 4));
      ahb_write(addr, 32'h5A5A_F00D, resp);
      if (resp !== 1'b0)
        fail($sformatf("write to read-only %h got response %b", addr, resp));
    end
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'd0);
    check_counts(0, 0);
    reg_check(REG_LOAD_CYCLES, 32'd0);
    reg_check(REG_ITER_CYCLES, 32'd0);
    reg_check(REG_TILE_CYCLES, 32'd0);
    note("read-only registers checked");

    // Access addresses outside the map and other sizes
    reg_write(REG_PARAM_B, 32'h1234_5678);
    expect_error(1'b0, 16'h038, 32'd0, 3'd2);
    expect_error(1'b1, 16'h03C, 32'hFFFF_FFFF, 3'd2);
    expect_error(1'b0, 16'h078, 32'd0, 3'd2);
    expect_error(1'b1, 16'h07C, 32'hFFFF_FFFF, 3'd2);
    expect_error(1'b0, 16'h08C, 32'd0, 3'd2);
    expect_error(1'b1, 16'h090, 32'hFFFF_FFFF, 3'd2);
    expect_error(1'b1, 16'h110, 32'hFFFF_FFFF, 3'd2);
    expect_error(1'b0, 16'hFFFC, 32'd0, 3'd2);
    expect_error(1'b0, REG_PARAM_B, 32'd0, 3'd0);
    expect_error(1'b0, REG_PARAM_B, 32'd0, 3'd1);
    expect_error(1'b0, REG_ID, 32'd0, 3'd3);
    expect_error(1'b1, REG_PARAM_B, 32'hDEAD_BEEF, 3'd1);
    expect_error(1'b1, REG_PARAM_B, 32'hDEAD_BEEF, 3'd0);
    expect_error(1'b1, REG_PARAM_B, 32'hDEAD_BEEF, 3'd3);
    reg_check(REG_PARAM_B, 32'h1234_5678);
    note("ERROR responses checked");

    // Mix IDLE, BUSY and back-to-back transfers
    ahb_set(0, 1'b1, REG_PARAM_S, 32'h4120_0000, 3'd2, TRANS_NONSEQ);
    ahb_set(1, 1'b0, REG_PARAM_S, 32'd0, 3'd2, TRANS_IDLE);
    ahb_set(2, 1'b1, REG_PARAM_O, 32'hC000_0000, 3'd2, TRANS_NONSEQ);
    ahb_set(3, 1'b0, REG_PARAM_S, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_set(4, 1'b0, REG_PARAM_O, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_set(5, 1'b0, REG_ID, 32'd0, 3'd2, TRANS_BUSY);
    ahb_set(6, 1'b0, 16'h038, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_set(7, 1'b0, REG_ID, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_set(8, 1'b1, REG_LAMBDA, 32'h3DCC_CCCD, 3'd2, TRANS_NONSEQ);
    ahb_set(9, 1'b0, REG_LAMBDA, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_transfer(10);
    for (int i = 0; i < 10; i++)
      if (!op_done[i])
        fail($sformatf("back-to-back transfer %0d did not complete", i));
    if (op_resp[0] !== 1'b0 || op_resp[2] !== 1'b0 || op_resp[3] !== 1'b0 || op_resp[4] !== 1'b0
        || op_resp[7] !== 1'b0 || op_resp[8] !== 1'b0 || op_resp[9] !== 1'b0)
      fail("back-to-back transfer got ERROR");
    if (op_resp[6] !== 1'b1)
      fail("back-to-back access to 038 did not get ERROR");
    check_equal("PARAM_S after back-to-back write", op_rdata[3], 32'h4120_0000);
    check_equal("PARAM_O after back-to-back write", op_rdata[4], 32'hC000_0000);
    check_equal("ID after ERROR", op_rdata[7], ID_VALUE);
    check_equal("LAMBDA after back-to-back write", op_rdata[9], 32'h3DCC_CCCD);
    note("IDLE, BUSY and back-to-back transfers checked");

    // Round-trip two table steps through the staging words
    for (int c = 0; c < 12; c++)
      reg_write(REG_COEF0 + 16'(4 * c), 32'h0010_0000 + 32'(c * 4099));
    reg_write(REG_TABLE_WRITE, 32'hFFFF_FF5A);
    for (int c = 0; c < 12; c++)
      reg_write(REG_COEF0 + 16'(4 * c), 32'h000A_5A50 - 32'(c * 771));
    reg_write(REG_TABLE_WRITE, 32'h0000_0133);
    for (int c = 0; c < 12; c++)
      reg_write(REG_COEF0 + 16'(4 * c), 32'd0);
    reg_write(REG_TABLE_READ, 32'h0000_015A);
    for (int c = 0; c < 12; c++)
      reg_check(REG_COEF0 + 16'(4 * c), 32'hFFF0_0000 + 32'(c * 4099));
    reg_write(REG_TABLE_READ, 32'h0000_FF33);
    for (int c = 0; c < 12; c++)
      reg_check(REG_COEF0 + 16'(4 * c), 32'h000A_5A50 - 32'(c * 771));
    note("table round trip checked");

    // Load both configurations and the table
    load_case(0, "config_a");
    load_case(1, "config_b");
    if (stream_mem[0] !== stream_mem[BEATS] || stream_mem[BEATS - 1] !== stream_mem[2 * BEATS - 1])
      fail("config_a and config_b do not share one stream");
    first_step = 0;
    while (first_step < 255 && !table_known[first_step])
      first_step++;
    write_table();
    write_config(0);

    // Change the start registers during the first tile's load
    fork
      send_full(0);
      begin
        wait_beats(400);
        status_read(data);
        if (data[STATUS_IN_FLIGHT] !== 1'b1)
          fail("STATUS does not show the tile in flight");
        write_config(1);
        check_config(1);
        for (int c = 0; c < 12; c++)
          reg_write(REG_COEF0 + 16'(4 * c), 32'h0015_5555);
        expect_error(1'b1, REG_TABLE_WRITE, 32'(first_step), 3'd2);
        expect_error(1'b1, REG_TABLE_READ, 32'(first_step), 3'd2);
        reg_check(REG_COEF0, 32'hFFF5_5555);
        note("start registers changed and table access refused during the load");
      end
    join

    // Refuse table access while the tile iterates
    repeat (50) @(posedge clk);
    expect_error(1'b1, REG_TABLE_WRITE, 32'(first_step), 3'd2);
    expect_error(1'b1, REG_TABLE_READ, 32'(first_step), 3'd2);
    send_full(1);
    wait_records(2, 2 * TILE_LIMIT);
    check_counts(2, 0);
  endtask

  // Poll STATUS until a bit reaches a value
  task automatic wait_status(input int bit_index, input logic value, input int max_polls, output logic [31:0] status);
    int polls;
    polls = 0;
    status_read(status);
    while (status[bit_index] !== value && polls < max_polls) begin
      status_read(status);
      polls++;
    end
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d did not reach %b, STATUS %h", bit_index, value, status));
  endtask

  task automatic run_bist();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [7:0] mbist;
    logic [31:0] status;
    int polls;
    int started;
    int records;
    string fault_name;
    int fault_ns;

    // Check the TAP
    tap_reset_by_tms();
    tap_check_idcode("after reset");
    tap_shift_ir(4'b1111, captured);
    check_equal("IR capture", {28'd0, captured}, 32'h1);
    tap_shift_dr(17, 64'h1_2C5A, data_out, 64);
    check_equal("BYPASS output", data_out[31:0], {15'd0, 16'h2C5A, 1'b0});
    tap_shift_ir(4'b0101, captured);
    tap_shift_dr(9, 64'h1A5, data_out, 64);
    check_equal("unused instruction output", data_out[31:0], {22'd0, 9'h0A5, 1'b0});
    tap_reset_by_tms();
    tap_check_idcode("after Test-Logic-Reset");
    tap_shift_ir(4'b1111, captured);
    pulse_trst();
    tap_move(1'b0);
    tap_check_idcode("after trst_n");

    // Release trst_n just after a falling tck edge with TMS high, and scan
    // IDCODE from the first rising edge on, with no extra edge in
    // Test-Logic-Reset
    tap_shift_ir(4'b1111, captured);
    @(negedge tck);
    #(DRIVE_SKEW_NS);
    tap_tms = 1'b1;
    trst_n = 1'b0;
    #(RESET_TAP_NS);
    trst_n = 1'b1;
    @(posedge tck);
    tap_move(1'b0);
    tap_check_idcode("from the first tck edge after trst_n");

    // Pause in Pause-IR and Pause-DR and resume shifting after Exit2
    tap_shift_paused(1'b1, 4, 64'h1, data_out, 2);
    check_equal("IR capture across Pause-IR", data_out[31:0], 32'h1);
    tap_shift_paused(1'b0, 32, 64'h0, data_out, 13);
    check_equal("IDCODE across Pause-DR", data_out[31:0], IDCODE_VALUE);
    tap_shift_paused(1'b1, 4, 64'hF, data_out, 1);
    check_equal("IR capture across Pause-IR before BYPASS", data_out[31:0], 32'h1);
    tap_shift_paused(1'b0, 17, 64'h1_A5C3, data_out, 7);
    check_equal("BYPASS output across Pause-DR", data_out[31:0], {15'd0, 16'hA5C3, 1'b0});
    tap_shift_paused(1'b1, 4, 64'h8, data_out, 3);
    tap_shift_paused(1'b0, 8, 64'h0, data_out, 4);
    check_equal("MBIST capture across Pause-DR", data_out[31:0], 32'h0);
    tap_reset_by_tms();
    tap_check_idcode("after the paused shifts");
    note("TAP checked");

    // Run BIST while idle and offer a tile once it runs
    load_case(0, "random2");
    write_table();
    write_config(0);
    tap_mbist(1'b1, mbist);
    check_equal("MBIST capture before the run", {24'd0, mbist}, 32'h0);
    polls = 0;
    status_read(status);
    while (status[STATUS_BIST_RUN] !== 1'b1 && status[STATUS_BIST_DONE] !== 1'b1 && polls < 200) begin
      status_read(status);
      polls++;
    end
    if (status[STATUS_BIST_RUN] !== 1'b1)
      fail($sformatf("BIST not seen running while idle, STATUS %h", status));
    fork
      send_tile(0, 0, BEATS, 1'b0, CHECK_FIELDS, 128'd1 << FLAG_TABLE_BAD);
      begin
        expect_error(1'b1, REG_TABLE_WRITE, 32'd3, 3'd2);
        expect_error(1'b1, REG_TABLE_READ, 32'd3, 3'd2);
        tap_mbist(1'b1, mbist);
        if (mbist[3:0] !== 4'b0011)
          fail($sformatf("MBIST capture while running is %h", mbist));
        polls = 0;
        while (status[STATUS_BIST_DONE] !== 1'b1 && polls < 5000) begin
          started = tiles_started;
          status_read(status);
          if (status[STATUS_BIST_RUN] === 1'b1 && started != 0) begin
            fail("tile accepted while BIST runs");
            break;
          end
          polls++;
        end
        if (status[STATUS_BIST_FAIL] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b1)
          fail($sformatf("BIST while idle ended with STATUS %h", status));
        if (status[STATUS_TABLE_VALID] !== 1'b0)
          fail("BIST did not clear table valid");
        reg_check(REG_TABLE_CTRL, 32'd0);
        tap_mbist(1'b0, mbist);
        if (mbist[3:0] !== 4'b0101)
          fail($sformatf("MBIST capture after the run is %h", mbist));
        note($sformatf("BIST while idle done, STATUS %h", status));
      end
    join
    wait_records(1, 2 * TILE_LIMIT);

    // Request BIST during a tile and hold its record
    mark_table_pending();
    write_table();
    write_config(0);
    ready_mode = READY_LOW;
    fork
      send_full(0);
      begin
        wait_beats(1000);
        tap_mbist(1'b1, mbist);
        note("BIST requested during the load");
        while (rec_count < 2) begin
          status_read(status);
          records = rec_count;
          if (status[STATUS_BIST_RUN] === 1'b1 && records < 2)
            fail("BIST started before the record left");
          if (status[STATUS_BIST_DONE] !== 1'b1 && records < 2)
            fail("BIST done cleared before the deferred run started");
          if (result_valid === 1'b1 && ready_mode == READY_LOW) begin
            repeat (400) @(posedge clk);
            ready_mode = READY_HIGH;
          end
        end
        wait_status(STATUS_BIST_DONE, 1'b0, 2000, status);
        wait_status(STATUS_BIST_DONE, 1'b1, 2000, status);
        if (status[STATUS_BIST_FAIL] !== 1'b0)
          fail($sformatf("deferred BIST failed, STATUS %h", status));
        note($sformatf("deferred BIST done, STATUS %h", status));
      end
    join
    wait_records(2, 2 * TILE_LIMIT);
    check_counts(2, 0);

    // Run BIST once more after the named SRAM turns faulty
    // The SRAM models read bit 0 of word 200 as 0 in that instance from
    // +sram_fault_ns on, which March C- finds in its second element.
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      if (!$value$plusargs("sram_fault_ns=%d", fault_ns))
        fault_ns = 0;
      if ($realtime > fault_ns) begin
        fail($sformatf("the SRAM fault came at %0d ns, before the good-memory runs ended", fault_ns));
        return;
      end
      #(fault_ns - $realtime);
      tap_mbist(1'b0, mbist);
      tap_mbist(1'b1, mbist);
      wait_status(STATUS_BIST_RUN, 1'b1, 200, status);
      wait_status(STATUS_BIST_DONE, 1'b1, 5000, status);
      tap_mbist(1'b0, mbist);
      if (status[STATUS_BIST_FAIL] !== 1'b1 || status[STATUS_BIST_RUN] !== 1'b0)
        fail($sformatf("BIST with a fault in %s ended with STATUS %h", fault_name, status));
      else if (mbist[3:0] !== 4'b1101)
        fail($sformatf("MBIST capture after the failed run is %h", mbist));
      else
        note($sformatf("BIST found the fault in %s, STATUS %h", fault_name, status));
    end
  endtask

  // Issue a write or read and pulse a reset in its data phase
  task automatic access_with_core_reset(input logic write, input logic [15:0] addr, input logic [31:0] data);
    fork
      begin
        ahb_set(0, write, addr, data, 3'd2, TRANS_NONSEQ);
        ahb_transfer(1);
        if (!op_done[0] || op_resp[0] !== 1'b1)
          fail($sformatf("access to %h waiting at the core reset did not end with ERROR", addr));
        else
          note($sformatf("access to %h waiting at the core reset ended with ERROR", addr));
      end
      begin
        wait (ahb_data_phase);
        #0.3;
        pulse_core_reset(RESET_CORE_NS);
      end
    join
  endtask

  // Write PARAM_B offset_ns after rst_n falls, or before it when negative.
  // From -8 ns the write is still waiting when the reset arrives, so it ends
  // with ERROR, and the reset leaves the register at its reset value.
  task automatic write_across_core_reset(input real offset_ns, input logic [31:0] value);
    logic resp;
    @(posedge clk);
    #(DRIVE_SKEW_NS);
    fork
      begin
        if (offset_ns > 0.0)
          #(offset_ns);
        ahb_write(REG_PARAM_B, value, resp);
        if (resp !== 1'b1)
          fail($sformatf("write %0.1f ns from the core reset got response %b", offset_ns, resp));
      end
      begin
        if (offset_ns < 0.0)
          #(-offset_ns);
        pulse_core_reset(RESET_CORE_NS);
      end
    join
    repeat (40) @(posedge hclk);
    reg_check(REG_PARAM_B, 32'd0);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic resp;
    load_case(0, "random1");
    ahb_wait_check = 1'b0;

    // Meet the core reset in every phase of the slave
    for (int step = 0; step < 9; step++)
      write_across_core_reset(-8.0 + 2.3 * step, 32'h3F80_0000 + 32'(step));
    note("writes across the core reset checked");
    write_table();
    write_config(0);

    // Reset the core during a load with a write waiting
    fork
      send_full(0);
      begin
        wait_beats(1200);
        access_with_core_reset(1'b1, REG_PARAM_B, 32'h4049_0FDB);
      end
      begin
        wait (rst_n === 1'b0);
        repeat (2) @(posedge clk);
        ingest_abort = 1'b0;
        ready_mode = READY_LOW;
        send_tile(0, 0, BEATS, 1'b0, CHECK_FIELDS, 128'd1 << FLAG_TABLE_BAD);
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        if (ahb_busy) begin
          fail("access waiting at the core reset still open at its release");
          wait (!ahb_busy);
        end
        ahb_request_immediate = 1'b1;
        ahb_write(REG_PARAM_S, 32'h4120_0000, resp);
        note($sformatf("write in the first cycle after the core reset got response %b", resp));
        repeat (40) @(posedge hclk);
        reg_check(REG_PARAM_B, 32'd0);
        reg_read(REG_PARAM_S, data);
        if (!(resp === 1'b0 && data === 32'h4120_0000) && !(resp === 1'b1 && data === 32'd0))
          fail($sformatf("PARAM_S %h after a write with response %b", data, resp));
        reg_check(REG_STATUS, 32'd1 << STATUS_IN_FLIGHT);
        check_counts(0, 0);
      end
    join
    note("tile sent in the first cycle after the core reset loaded");

    // Take beat 0 of its record and hold beat 1
    wait (result_valid === 1'b1);
    ready_mode = READY_MANUAL;
    @(posedge clk);
    #(DRIVE_SKEW_NS);
    result_ready = 1'b1;
    @(posedge clk);
    #(DRIVE_SKEW_NS);
    result_ready = 1'b0;
    repeat (3) @(posedge clk);
    if (result_valid !== 1'b1 || result_last !== 1'b1)
      fail("record beat 1 not waiting");
    else begin
      note($sformatf("record beat 1 waiting: %h", result_data));
      if (result_data[47:32] !== 16'd0 || result_data[50:48] !== 3'd4 || result_data[FLAG_TABLE_BAD] !== 1'b1
          || result_data[FLAG_RESTART] !== 1'b0 || result_data[127:59] !== 69'd0)
        fail($sformatf("record after the core reset has beat 1 %h", result_data));
    end
    repeat (50) @(posedge clk);

    // Reset the core with the record waiting and a read waiting
    access_with_core_reset(1'b0, REG_PARAM_G, 32'd0);
    ready_mode = READY_HIGH;
    repeat (200) @(posedge clk);
    if (rec_count != 0)
      fail("record reappeared after the core reset");
    reg_check(REG_PARAM_G, FP32_ONE);
    check_counts(0, 0);
    reg_check(REG_STATUS, 32'd0);

    // Reset the core in the tile's last solve, after its fourth sweep
    mark_table_pending();
    write_table();
    write_config(0);
    send_full(0);
    wait (ingest_ready === 1'b0);
    wait (ingest_ready === 1'b1);
    repeat (SOLVE_RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    note("core reset in the last solve");
    pulse_core_reset(RESET_CORE_NS);
    repeat (400) @(posedge clk);
    if (rec_count != 0)
      fail("record of a tile reset in its last solve appeared");
    check_counts(0, 0);
    reg_check(REG_STATUS, 32'd0);

    // Send a tile that must match the model
    ahb_wait_check = 1'b1;
    mark_table_pending();
    write_table();
    write_config(0);
    send_full(0);
    wait_records(1, 2 * TILE_LIMIT);
    check_counts(1, 0);
  endtask

  task automatic run_reset_ahb();
    logic [31:0] data;
    logic resp;
    logic [31:0] old_b;
    logic [31:0] old_lambda;
    logic [31:0] new_lambda;
    load_case(0, "random2");
    write_table();
    write_config(0);
    old_b = config_mem[0];

    fork
      send_full(0);
      begin
        // Reset the AHB side during a write
        wait_beats(600);
        fork
          begin
            ahb_write(REG_PARAM_B, 32'h3E80_0000, resp);
            if (!ahb_aborted)
              fail("write was not caught by the AHB reset");
          end
          begin
            wait (ahb_data_phase);
            @(posedge hclk);
            #0.4;
            assert_ahb_reset();
            #(RESET_AHB_NS);
            release_ahb_reset();
          end
        join
        ahb_request_immediate = 1'b1;
        ahb_read(REG_ID, data, resp);
        if (resp !== 1'b0 || data !== ID_VALUE)
          fail($sformatf("read in the first cycle after the AHB reset got %h with response %b", data, resp));
        reg_read(REG_PARAM_B, data);
        if (data !== old_b && data !== 32'h3E80_0000)
          fail($sformatf("PARAM_B is %h after the AHB reset, neither %h nor %h", data, old_b, 32'h3E80_0000));
        for (int i = 1; i < 9; i++)
          reg_check(REG_PARAM_B + 16'(4 * i), config_mem[i]);
        note($sformatf("AHB reset during a write: PARAM_B %h", data));
        old_b = data;

        // Reset the AHB side during a read after the load
        wait (tiles_sent == 1);
        repeat (300) @(posedge clk);
        fork
          begin
            ahb_read(REG_PARAM_G, data, resp);
            if (!ahb_aborted)
              fail("read was not caught by the AHB reset");
          end
          begin
            wait (ahb_data_phase);
            @(posedge hclk);
            #0.4;
            assert_ahb_reset();
            #(RESET_AHB_NS);
            release_ahb_reset();
          end
        join
        ahb_request_immediate = 1'b1;
        ahb_write(REG_EPS_O, 32'h3A83_126F, resp);
        if (resp !== 1'b0)
          fail($sformatf("write in the first cycle after the AHB reset got response %b", resp));
        reg_check(REG_EPS_O, 32'h3A83_126F);
        reg_check(REG_PARAM_B, old_b);
        for (int i = 1; i < 8; i++)
          reg_check(REG_PARAM_B + 16'(4 * i), config_mem[i]);
        status_read(data);
        if (data[STATUS_IN_FLIGHT] !== 1'b1 || data[STATUS_TABLE_VALID] !== 1'b1)
          fail($sformatf("STATUS %h after the AHB reset", data));
        note("AHB reset during a read checked");
      end
    join
    wait_records(1, 2 * TILE_LIMIT);

    // Write LAMBDA and read ID at the first and second hclk edge after the
    // AHB reset. An OKAY write must land and an OKAY read return ID.
    reg_read(REG_LAMBDA, old_lambda);
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      new_lambda = (edge_number == 1) ? 32'h3DCC_CCCD : 32'h3E4C_CCCD;
      access_after_ahb_reset(edge_number, 1'b1, REG_LAMBDA, new_lambda, data, resp);
      reg_read(REG_LAMBDA, data);
      if (resp === 1'b0 && data !== new_lambda)
        fail($sformatf("write of LAMBDA at hclk edge %0d after hresetn got OKAY, LAMBDA is %h, expected %h",
                       edge_number, data, new_lambda));
      else if (resp === 1'b1 && data !== old_lambda)
        fail($sformatf("write of LAMBDA at hclk edge %0d after hresetn got ERROR, LAMBDA is %h, expected %h",
                       edge_number, data, old_lambda));
      else if (resp !== 1'b0 && resp !== 1'b1)
        fail($sformatf("write of LAMBDA at hclk edge %0d after hresetn did not complete", edge_number));
      note($sformatf("write of LAMBDA at hclk edge %0d after hresetn: response %b, LAMBDA %h", edge_number, resp, data));
      old_lambda = data;
    end
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      access_after_ahb_reset(edge_number, 1'b0, REG_ID, 32'd0, data, resp);
      if (resp === 1'b0 && data !== ID_VALUE)
        fail($sformatf("read of ID at hclk edge %0d after hresetn got OKAY with %h", edge_number, data));
      else if (resp !== 1'b0 && resp !== 1'b1)
        fail($sformatf("read of ID at hclk edge %0d after hresetn did not complete", edge_number));
      note($sformatf("read of ID at hclk edge %0d after hresetn: response %b, data %h", edge_number, resp, data));
    end
    check_counts(1, 0);
  endtask

  task automatic run_reset_all();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [7:0] mbist;
    logic [31:0] status;
    load_case(0, "random3");

    // Check reset values and the TAP
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'd0);
    check_counts(0, 0);
    reg_check(REG_PARAM_G, FP32_ONE);
    reg_check(REG_TABLE_CTRL, 32'd0);
    tap_move(1'b0);
    tap_check_idcode("after all resets");

    // Request BIST during a tile, then drop it with trst_n in a scan
    write_table();
    write_config(0);
    fork
      send_full(0);
      begin
        wait_beats(800);
        tap_mbist(1'b1, mbist);
        check_equal("MBIST capture before the request", {24'd0, mbist}, 32'h0);
        tap_shift_ir(4'b1000, captured);
        tap_shift_dr(8, 64'h1, data_out, 3);
        note("trst_n in the middle of a scan");
        pulse_trst();
        tap_move(1'b0);
        tap_check_idcode("after trst_n in a scan");
        tap_shift_ir(4'b1111, captured);
        check_equal("IR capture after trst_n", {28'd0, captured}, 32'h1);
      end
    join
    wait_records(1, 2 * TILE_LIMIT);
    repeat (3000) @(posedge clk);
    status_read(status);
    if (status[STATUS_BIST_RUN] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("BIST ran after trst_n dropped its request, STATUS %h", status));
    check_counts(1, 0);
  endtask

  task automatic run_singular();
    logic [127:0] beat0;
    load_case(0, "blank_edge");
    load_case(1, "flat_ref");
    load_case(2, "unsharp");
    write_table();
    write_config(0);
    fork
      begin
        send_full(0);
        send_full(1);
        send_full(2);
      end
      begin
        wait_started(1);
        write_config(1);
        wait_started(2);
        write_config(2);
      end
    join
    wait_records(3, 2 * TILE_LIMIT);

    // Check blank_edge: b unchanged from its lane value
    check_finite(0);
    check_flag(0, FLAG_PIVOT_B, "pivot b");
    beat0 = rec_beat0[0];
    if (fp32_to_real(beat0[31:0]) != lane_value(config_mem[0], 4096.0))
      fail($sformatf("blank_edge b is %h, start %h", beat0[31:0], config_mem[0]));

    // Check flat_ref: s unchanged from its table step
    check_finite(1);
    check_flag(1, FLAG_PIVOT_S, "pivot s");
    beat0 = rec_beat0[1];
    if (fp32_to_real(beat0[63:32]) != table_step(config_mem[9 + 1]))
      fail($sformatf("flat_ref s is %h, start %h", beat0[63:32], config_mem[9 + 1]));

    // Check unsharp: s held on its table step by the NaN floor
    check_flag(2, FLAG_PIVOT_S, "pivot s");
    beat0 = rec_beat0[2];
    if (fp32_to_real(beat0[63:32]) != table_step(config_mem[2 * 9 + 1]))
      fail($sformatf("unsharp s is %h, start %h", beat0[63:32], config_mem[2 * 9 + 1]));
    check_counts(3, 0);
  endtask

  task automatic run_width();
    real width;
    load_case(0, "width_between");
    load_case(1, "width_beyond");
    write_table();
    write_config(0);
    fork
      begin
        send_full(0);
        send_full(1);
      end
      begin
        wait_started(1);
        write_config(1);
      end
    join
    wait_records(2, 2 * TILE_LIMIT);

    // Check that the width settled between the steps
    width = fp32_to_real(rec_beat0[0][63:32]);
    if (width < 10.3 || width > 10.5)
      fail($sformatf("width_between s is %f, expected near 10.4", width));
    check_finite(0);

    // Check the clamp at the table end
    check_equal("width_beyond s", rec_beat0[1][63:32], 32'h437F_0000);
    check_flag(1, FLAG_CLAMP, "clamp");
    check_finite(1);
    check_counts(2, 0);
  endtask

  task automatic run_restart();
    logic [31:0] data;
    load_case(0, "random1");
    load_case(1, "random2");
    load_case(2, "random3");
    write_table();
    write_config(1);

    // Break a tile with a second first beat
    fork
      begin
        send_tile(0, 0, 1571, 1'b0, CHECK_EXACT, 128'd0);
        note("second ingest_first after 1571 beats");
        send_tile(1, 0, BEATS, 1'b0, CHECK_EXACT, 128'd1 << FLAG_RESTART);
        send_full(2);
      end
      begin
        wait_started(2);
        reg_check(REG_ERR_COUNT, 32'd1);
        write_config(2);
      end
    join
    wait_records(2, 3 * TILE_LIMIT);
    if (tile_load_cycles[1] > longint'(LOAD_LIMIT))
      fail($sformatf("full-rate load took %0d cycles", tile_load_cycles[1]));
    check_counts(2, 1);

    // Send a stray beat with no tile open
    send_tile(0, 7, 1, 1'b0, CHECK_EXACT, 128'd0);
    repeat (50) @(posedge clk);
    check_counts(2, 2);
    reg_read(REG_STATUS, data);
    if (data[STATUS_IN_FLIGHT] !== 1'b0)
      fail("stray beat opened a tile");
  endtask

  task automatic run_params();
    real gain;
    real lane_limit;
    load_case(0, "gain_beyond");
    load_case(1, "nan_start");
    load_case(2, "seed_round");
    load_case(3, "huge_damping");
    load_case(4, "inf_damping");
    write_table();
    write_config(0);
    fork
      begin
        for (int slot = 0; slot < 5; slot++)
          send_full(slot);
      end
      begin
        wait_started(1);
        write_config(1);

        // Pulse the AHB reset in the second sweep
        wait (tiles_sent == 1);
        repeat (3300) @(posedge clk);
        note("AHB reset in the second sweep");
        assert_ahb_reset();
        #(RESET_AHB_NS);
        release_ahb_reset();
        check_config(1);
        wait_started(2);
        write_config(2);
        wait_started(3);
        write_config(3);
        wait_started(4);
        write_config(4);
      end
    join
    wait_records(5, 2 * TILE_LIMIT);

    // Check the gain beyond the lanes' range
    lane_limit = 131071.0 / 4096.0;
    gain = fp32_to_real(rec_beat0[0][95:64]);
    if (gain < lane_limit + 0.25 || gain > lane_limit + 0.75)
      fail($sformatf("gain_beyond g is %f, expected about %f", gain, lane_limit + 0.5));
    check_flag(0, FLAG_SATURATED, "saturation");
    check_finite(0);

    // Check the NaN start
    check_flag(1, FLAG_SATURATED, "saturation");
    check_finite(1);

    // Check the damping beyond 2^112 with a NaN floor of s
    check_flag(3, FLAG_PIVOT_S, "pivot s");
    check_finite(3);

    // Check that infinite damping leaves the start values unchanged
    check_finite(4);
    if (fp32_to_real(rec_beat0[4][31:0]) != lane_value(config_mem[4 * 9], 4096.0)
        || fp32_to_real(rec_beat0[4][63:32]) != table_step(config_mem[4 * 9 + 1])
        || fp32_to_real(rec_beat0[4][95:64]) != lane_value(config_mem[4 * 9 + 2], 4096.0)
        || fp32_to_real(rec_beat0[4][127:96]) != lane_value(config_mem[4 * 9 + 3], 256.0))
      fail($sformatf("inf_damping moved from its start values: %h", rec_beat0[4]));
    check_counts(5, 0);
  endtask

  // Main

  task automatic finish_bench();
    int total;
    repeat (20) @(posedge clk);
    if (rcf_tb_mode::gate_errors > 0)
      fail($sformatf("%0d clock gates ran with their enable low in functional mode, first %s",
                     rcf_tb_mode::gate_errors, rcf_tb_mode::first_gate_error));
    if (exp_head != exp_tail)
      fail($sformatf("%0d expected records never arrived", exp_tail - exp_head));
    total = error_count + ingest_violations + result_violations;
    $display("[%t] %s: %0d records, %0d errors, %0d stream violations", $realtime, test_name,
             rec_count, error_count, ingest_violations + result_violations);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (error_count > 0)
        $display("first error: %s", first_error);
      $display("BENCH FAIL");
      $fatal(1, "%s failed", test_name);
    end
  endtask

  initial begin
    // Drive every input from time 0
    options_ready = 1'b0;
    checks_on = 1'b0;
    core_reset_window = 1'b0;
    ingest_abort = 1'b0;
    reset_edges = 0;
    ready_mode = READY_HIGH;
    ready_low_left = 0;
    ahb_wait_check = 1'b1;
    ahb_data_phase = 1'b0;
    ahb_busy = 1'b0;
    ahb_request = 1'b0;
    ahb_request_immediate = 1'b0;
    tile_request = 1'b0;
    ingest_drive_time = -1.0;
    error_count = 0;
    cycle = 0;
    exp_head = 0;
    exp_tail = 0;
    rec_count = 0;
    rec_seq = 0;
    rec_beat0_taken = 1'b0;
    rec_valid_seen = 1'b0;
    rec_taken_cycle = -1_000_000;
    tiles_started = 0;
    tiles_sent = 0;
    beats_accepted = 0;
    x_reported = '0;
    for (int step = 0; step < 256; step++) begin
      table_known[step] = 1'b0;
      table_pending[step] = 1'b0;
    end
    drive_idle_inputs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "virus";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 400;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.7407;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 32'd0)
      random_state = 32'h1;
    rst_n = (test_name == "reset_all");
    hresetn = (test_name == "reset_all");
    trst_n = (test_name == "reset_all");
    options_ready = 1'b1;
    $timeformat(-9, 3, " ns", 12);
    $display("[%t] %s: seed %0d, clk period %f ns, cases in %s", $realtime, test_name, seed, clk_period_ns, cases_dir);

    // Reset from a random start state or from time 0
    if (test_name == "reset_all") begin
      #(2.0 + (seed % 7) * 0.731);
      $display("[%t] %s: start state ingest_ready=%b result_valid=%b result_data=%h ahb_hreadyout=%b",
               $realtime, test_name, ingest_ready, result_valid, result_data, ahb_hreadyout);
      power_on_reset(1'b1, 0.0);
    end else begin
      power_on_reset(1'b0, 0.0);
    end

    case (test_name)
      "virus": run_virus();
      "random": run_random();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      "bist": run_bist();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_all": run_reset_all();
      "singular": run_singular();
      "width": run_width();
      "restart": run_restart();
      "params": run_params();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Stop a run that hangs
  initial begin
    wait (options_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
