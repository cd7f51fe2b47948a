// Scan flush driver and checker

`timescale 1ns/1ps

module scan_flush_check #(
  parameter int                   CHAINS  = 1,
  parameter int                   LONGEST = 1,
  parameter int                   TAIL    = 16,
  parameter int                   PERIOD  = 10,
  parameter logic [CHAINS*16-1:0] LENGTHS = '0,
  parameter logic [CHAINS-1:0]    PARITY  = '0
) (
  output logic              shift_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam logic [3:0] PATTERN = 4'b1100;
  localparam int         STEPS   = LONGEST + CHAINS - 1 + TAIL;
  localparam int         SHOWN   = 20;

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int shown;
  int failed;

  // Start each chain's pattern one step after the previous chain's
  // A chain that reaches another chain's output then shows up, even where
  // both have the same length and parity.
  function automatic logic stream(int chain, int step);
    if (step < chain)
      return 1'b0;
    return PATTERN[(step - chain) % 4];
  endfunction

  function automatic logic expected(int chain, int step);
    int length;
    length = int'(LENGTHS[16*chain +: 16]);
    if (step < length)
      return PARITY[chain];
    return stream(chain, step - length) ^ PARITY[chain];
  endfunction

  task automatic pulse();
    #(PERIOD / 2.0) shift_clock = 1'b1;
    #(PERIOD / 2.0) shift_clock = 1'b0;
  endtask

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    shown = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Clear every chain with zeros
    $display("scan_flush: clearing %0d chains for %0d cycles", CHAINS, LONGEST);
    for (int cycle = 0; cycle < LONGEST; cycle++)
      pulse();

    // Shift 0011 and compare each output before the next edge
    $display("scan_flush: shifting 0011 for %0d cycles", STEPS);
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, step);
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compared[chain]++;
        if (scan_out[chain] !== expected(chain, step)) begin
          mismatches[chain]++;
          if (shown < SHOWN) begin
            $display("scan_flush: mismatch on chain %0d at step %0d: scan_out %b, expected %b",
                     chain, step, scan_out[chain], expected(chain, step));
            shown++;
          end
        end
      end
      #1.0;
      shift_clock = 1'b1;
      #(PERIOD / 2.0) shift_clock = 1'b0;
      if (step % 100 == 99)
        $display("scan_flush: step %0d of %0d at %0.0f ns", step + 1, STEPS, $realtime);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d length %0d parity %0d compared %0d mismatches %0d",
               chain, LENGTHS[16*chain +: 16], PARITY[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("scan_flush: PASS chains %0d cycles %0d", CHAINS, LONGEST + STEPS);
    end else begin
      $display("scan_flush: FAIL chains %0d cycles %0d failed %0d", CHAINS, LONGEST + STEPS, failed);
      $error("scan_flush: %0d chains failed the flush", failed);
    end
    $finish;
  end

endmodule
