// TAP unit test

`timescale 1ns / 1ps

module tb_tap;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tap_rst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_request;
  logic bist_running = 1'b0;
  logic bist_done = 1'b0;
  logic bist_failed = 1'b0;
  int   errors = 0;
  string inject = "";

  always #10 tck = !tck;

  rcf_reset_sync u_rst_tap (.clk(tck), .async_rst_n(trst_n), .test_mode(1'b0), .sync_rst_n(tap_rst_n));

  rcf_tap u_tap (
    .tck (tck), .tap_rst_n (tap_rst_n), .tap_tms (tms), .tap_tdi (tdi), .tap_tdo (tdo),
    .bist_request (bist_request), .bist_running (bist_running), .bist_done (bist_done),
    .bist_failed (bist_failed)
  );

  // Drive on the falling edge, sample on the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) clock(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5) clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  // Go from Run-Test/Idle through Shift-IR and back
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], captured[i]);
    end
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  // Go from Run-Test/Idle through Shift-DR and back
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], data_out[i]);
    end
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic check(input logic [63:0] value, input logic [63:0] expected, input string what);
    if (value !== expected) begin
      $display("FAIL: %s: 0x%0h, expected 0x%0h", what, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [3:0] captured;
    logic [63:0] data;
    logic [3:0] idcode_instruction;

    void'($value$plusargs("inject=%s", inject));
    idcode_instruction = inject == "ir" ? 4'b0011 : 4'b0001;
    $display("tb_tap: start (inject '%s')", inject);

    #45;
    trst_n = 1'b1;
    reset_by_tms();

    $display("tb_tap: IDCODE after reset");
    shift_dr(32, 64'd0, data);
    check(data[31:0], 32'h15243001, "IDCODE selected by Test-Logic-Reset");

    $display("tb_tap: instruction capture and IDCODE by code");
    shift_ir(4'b1111, captured);
    check(captured, 4'b0001, "IR capture");
    shift_ir(idcode_instruction, captured);
    shift_dr(32, 64'd0, data);
    check(data[31:0], 32'h15243001, "IDCODE by code");

    $display("tb_tap: BYPASS by 1111 and by unused codes");
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8) begin
        continue;
      end
      shift_ir(4'(code), captured);
      shift_dr(40, 64'h00000055_A5C3F00F, data);
      check(data[39:0], {39'h55_A5C3F00F, 1'b0}, $sformatf("BYPASS with code %04b", code));
    end

    $display("tb_tap: MBIST register");
    shift_ir(4'b1000, captured);
    shift_dr(8, 64'h01, data);
    check(data[7:0], 8'h00, "MBIST capture after reset");
    idle(1);
    if (bist_request !== 1'b1) begin
      $display("FAIL: MBIST request not set by Update-DR");
      errors++;
    end
    bist_running = 1'b1;
    bist_done = 1'b1;
    bist_failed = 1'b1;
    idle(4);
    shift_dr(8, 64'h00, data);
    check(data[7:0], 8'h0F, "MBIST capture with status");
    idle(1);
    check(bist_request, 1'b0, "MBIST request cleared by Update-DR");
    shift_dr(8, 64'h01, data);
    trst_n = 1'b0;
    #45;
    trst_n = 1'b1;
    check(bist_request, 1'b0, "trst_n clears the request");
    reset_by_tms();
    shift_dr(32, 64'd0, data);
    check(data[31:0], 32'h15243001, "IDCODE after trst_n");

    if (errors != 0) begin
      $fatal(1, "tb_tap: FAIL (%0d errors)", errors);
    end
    $display("tb_tap: PASS");
    $finish;
  end

endmodule
