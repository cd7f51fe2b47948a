// Reset X check of rcf_top

module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 100_000;
  localparam int RUN_CYCLES = 200;
  localparam logic [31:0] DESIGN_ID = 32'h5243_4631;

  logic         clk;
  logic         hclk;
  logic         tck;
  logic         rst_n;
  logic         hresetn;
  logic         trst_n;
  logic         ingest_valid;
  logic         ingest_ready;
  logic         ingest_first;
  logic [127:0] ingest_data;
  logic         result_valid;
  logic         result_ready;
  logic         result_last;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic         test_mode;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  logic         checking;
  int           errors;
  bit [7:0]     reported;

  // Leave result_data open because no reset defines it
  rcf_top u_dut (
    .result_data (),
    .*
  );

  // Run the clocks near their real periods
  initial begin
    clk = 1'b0;
    forever #370 clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1000 hclk = !hclk;
  end

  initial begin
    tck = 1'b0;
    forever #10000 tck = !tck;
  end

  task automatic flag(input int index, input string message);
    errors++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $error("xcheck: %s at %0t ps", message, $time);
    end
  endtask

  // Sample the outputs mid-cycle, clear of every clock edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ingest_ready))
        flag(0, "ingest_ready is X or Z");
      if ($isunknown(result_valid) || result_valid)
        flag(1, $sformatf("result_valid is %b with no tile sent", result_valid));
      if ($isunknown(result_last))
        flag(2, "result_last is X or Z");
      if ($isunknown(ahb_hreadyout))
        flag(3, "ahb_hreadyout is X or Z");
      if ($isunknown(ahb_hresp))
        flag(4, "ahb_hresp is X or Z");
      if ($isunknown(tap_tdo) || tap_tdo)
        flag(5, $sformatf("tap_tdo is %b outside the shift states", tap_tdo));
      if ($isunknown(scan_out) || scan_out != '0)
        flag(6, "scan_out is not low");
    end
  end

  // Read one register over AHB and check the response
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 40);
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      flag(7, $sformatf("read of 0x%03h ended with hreadyout %b hresp %b after %0d cycles",
                        address, ahb_hreadyout, ahb_hresp, waited));
    $display("xcheck: read 0x%03h = 0x%08h in %0d hclk cycles", address, data, waited);
  endtask

  initial begin
    logic [31:0] data;

    // Drive every input to a known value and hold the resets
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    ingest_valid = 1'b0;
    ingest_first = 1'b0;
    ingest_data = '0;
    result_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    errors = 0;
    reported = '0;
    $display("xcheck: inputs known, resets held for %0d ps", RESET_PS);
    #(RESET_PS);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t ps, checking outputs for %0d clk cycles", $time, RUN_CYCLES);

    // Read ID and STATUS once the core is out of reset
    repeat (40) @(posedge clk);
    ahb_read(16'h000, data);
    if (data !== DESIGN_ID)
      flag(7, $sformatf("ID reads 0x%08h", data));
    ahb_read(16'h004, data);
    if ($isunknown(data))
      flag(7, $sformatf("STATUS reads 0x%08h", data));

    repeat (RUN_CYCLES - 80) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $display("xcheck: ingest_ready %b result_valid %b result_last %b hreadyout %b hresp %b tdo %b",
             ingest_ready, result_valid, result_last, ahb_hreadyout, ahb_hresp, tap_tdo);
    if (errors == 0)
      $display("xcheck: PASS, no X or Z on the control outputs after reset");
    else
      $display("xcheck: FAIL, %0d failed samples", errors);
    $finish;
  end

endmodule
