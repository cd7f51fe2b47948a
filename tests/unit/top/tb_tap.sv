// TAP unit test

`timescale 1ns / 1ps

module tb_tap;

  // Status sweep: the change starts SWEEP_FIRST_NS to SWEEP_FIRST_NS +
  // (SWEEP_STEPS - 1) * SWEEP_STEP_NS before the Capture-DR edge, which is
  // CAPTURE_NS after the sweep's reference edge
  localparam real CLK_NS = 0.7407;
  localparam real SKEW_NS = 0.5;
  localparam real SWEEP_FIRST_NS = 0.3;
  localparam real SWEEP_STEP_NS = 0.5;
  localparam int  SWEEP_STEPS = 240;
  localparam real CAPTURE_NS = 140.0;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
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

  rcf_tap u_tap (
    .tck (tck), .trst_n (trst_n), .tap_tms (tms), .tap_tdi (tdi), .tap_tdo (tdo),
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

  // Change each status bit after its own delay
  task automatic change_status(input logic [2:0] new_status, input real running_ns, input real done_ns,
                               input real failed_ns);
    fork
      begin
        #(running_ns);
        bist_running = new_status[0];
      end
      begin
        #(done_ns);
        bist_done = new_status[1];
      end
      begin
        #(failed_ns);
        bist_failed = new_status[2];
      end
    join
  endtask

  // Sweep a status change across the tck edges before a Capture-DR of MBIST.
  // Every capture that shows done must show failed, since both runs fail.
  task automatic sweep_status(input string name, input logic [2:0] old_status, input logic [2:0] new_status,
                              input real running_ns, input real done_ns, input real failed_ns);
    logic [63:0] data;
    logic [2:0] status;
    real lead;
    int old_done;
    int new_done;
    int torn;
    old_done = 0;
    new_done = 0;
    torn = 0;
    for (int n = 0; n < SWEEP_STEPS; n++) begin
      lead = SWEEP_FIRST_NS + n * SWEEP_STEP_NS;
      {bist_failed, bist_done, bist_running} = old_status;
      idle(6);
      fork
        begin
          idle(4);
          shift_dr(8, 64'd0, data);
        end
        begin
          #(CAPTURE_NS - lead);
          change_status(new_status, running_ns, done_ns, failed_ns);
        end
      join
      status = data[3:1];
      if (status[1] && !status[2]) begin
        torn++;
        if (torn <= 5) begin
          $display("FAIL: %s: change %0.1f ns before Capture-DR, MBIST captured 0x%02h, done without failed",
                   name, lead, data[7:0]);
        end
      end
      if (status[1] == old_status[1]) begin
        old_done++;
      end else begin
        new_done++;
      end
    end
    $display("tb_tap: %s: %0d captures, %0d with done as before, %0d as after, %0d with done but not failed",
             name, SWEEP_STEPS, old_done, new_done, torn);
    errors += torn;
    if (old_done == 0 || new_done == 0) begin
      $display("FAIL: %s: the sweep did not reach both sides of the change", name);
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

    // Skew the status bits around the tck edges
    $display("tb_tap: BIST status sweeps");
    shift_ir(4'b1000, captured);
    sweep_status("end of a failing run", 3'b001, 3'b110, CLK_NS, 0.0, SKEW_NS);
    sweep_status("start of a run after a failing run", 3'b110, 3'b001, 0.0, SKEW_NS, 0.0);

    if (errors != 0) begin
      $fatal(1, "tb_tap: FAIL (%0d errors)", errors);
    end
    $display("tb_tap: PASS");
    $finish;
  end

endmodule
