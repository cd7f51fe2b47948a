// Solver testbench

`timescale 1ns / 1ps

module tb_rcf_solver;

  localparam int MAX_WORDS = 1 << 20;
  localparam int PREP_LIMIT = 15;
  localparam int SOLVE_LIMIT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic               tile_start = 1'b0;
  logic [31:0]        start_b;
  logic [31:0]        start_s;
  logic [31:0]        start_g;
  logic [31:0]        start_o;
  logic [31:0]        lambda;
  logic [31:0]        eps_b;
  logic [31:0]        eps_s;
  logic [31:0]        eps_g;
  logic [31:0]        eps_o;
  logic               prep_start = 1'b0;
  logic               prep_done;
  logic [7:0]         step;
  logic signed [17:0] lane_b;
  logic signed [17:0] lane_g;
  logic signed [17:0] lane_o;
  logic               acc_valid = 1'b0;
  logic [3:0][47:0]   acc_data;
  logic               solve_done;
  logic [31:0]        param_b;
  logic [31:0]        param_s;
  logic [31:0]        param_g;
  logic [31:0]        param_o;
  logic [31:0]        residual;
  logic [3:0]         pivot_flags;
  logic               clamp_flag;
  logic               sat_flag;

  rcf_solver dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tile_start  (tile_start),
    .start_b     (start_b),
    .start_s     (start_s),
    .start_g     (start_g),
    .start_o     (start_o),
    .lambda      (lambda),
    .eps_b       (eps_b),
    .eps_s       (eps_s),
    .eps_g       (eps_g),
    .eps_o       (eps_o),
    .prep_start  (prep_start),
    .prep_done   (prep_done),
    .step        (step),
    .lane_b      (lane_b),
    .lane_g      (lane_g),
    .lane_o      (lane_o),
    .acc_valid   (acc_valid),
    .acc_data    (acc_data),
    .solve_done  (solve_done),
    .param_b     (param_b),
    .param_s     (param_s),
    .param_g     (param_g),
    .param_o     (param_o),
    .residual    (residual),
    .pivot_flags (pivot_flags),
    .clamp_flag  (clamp_flag),
    .sat_flag    (sat_flag)
  );

  logic [31:0] words [MAX_WORDS];
  int position = 0;
  int errors = 0;
  int checks = 0;
  int prep_worst = 0;
  int solve_worst = 0;
  int solve_best = 1 << 30;

  function automatic logic [31:0] next_word();
    next_word = words[position];
    position++;
  endfunction

  task automatic expect_equal(input string name, input int tile, input int iteration,
                              input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH tile %0d iteration %0d %s: got %h expected %h",
                 tile, iteration, name, got, expected);
      end
    end
  endtask

  // drive inputs away from the clock edge
  task automatic wait_cycle();
    @(posedge clk);
    #0.2;
  endtask

  initial begin
    int tiles;
    int cycles;
    int gap;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] flags;

    $readmemh("vectors.hex", words);
    tiles = int'(words[0]);
    position = 1;
    $display("solver test: %0d tiles", tiles);

    // reset
    repeat (4) wait_cycle();
    rst_n = 1'b1;
    wait_cycle();

    for (int tile = 0; tile < tiles; tile++) begin
      // start the tile, then hold garbage on the settings
      start_b = next_word();
      start_s = next_word();
      start_g = next_word();
      start_o = next_word();
      lambda = next_word();
      eps_b = next_word();
      eps_s = next_word();
      eps_g = next_word();
      eps_o = next_word();
      tile_start = 1'b1;
      wait_cycle();
      tile_start = 1'b0;
      {start_b, start_s, start_g, start_o} = {4{32'hDEAD_BEEF}};
      {lambda, eps_b, eps_s, eps_g, eps_o} = {5{32'h7F80_0001}};

      for (int iteration = 0; iteration < 4; iteration++) begin
        // convert the parameters
        gap = $urandom_range(0, 3);
        repeat (gap) wait_cycle();
        prep_start = 1'b1;
        wait_cycle();
        prep_start = 1'b0;
        cycles = 1;
        while (!prep_done) begin
          wait_cycle();
          cycles++;
          if (cycles > 100) begin
            $display("FAIL: no prep_done");
            $finish;
          end
        end
        if (cycles > prep_worst) prep_worst = cycles;

        // sweep time, then the sums in index order
        gap = $urandom_range(2, 40);
        repeat (gap) wait_cycle();
        for (int index = 0; index < 14; index++) begin
          for (int part = 0; part < 4; part++) begin
            high = next_word();
            low = next_word();
            acc_data[part] = {high[15:0], low};
          end
          acc_valid = 1'b1;
          wait_cycle();
        end
        acc_valid = 1'b0;
        acc_data = 'x;

        // check the lane values
        expect_equal("step", tile, iteration, {24'd0, step}, next_word());
        expect_equal("lane_b", tile, iteration, {14'd0, lane_b}, next_word());
        expect_equal("lane_g", tile, iteration, {14'd0, lane_g}, next_word());
        expect_equal("lane_o", tile, iteration, {14'd0, lane_o}, next_word());

        // wait for the solve
        cycles = 0;
        while (!solve_done) begin
          wait_cycle();
          cycles++;
          if (cycles > 1000) begin
            $display("FAIL: no solve_done");
            $finish;
          end
        end
        if (cycles > solve_worst) solve_worst = cycles;
        if (cycles < solve_best) solve_best = cycles;
        wait_cycle();

        // check the parameters and flags
        expect_equal("param_b", tile, iteration, param_b, next_word());
        expect_equal("param_s", tile, iteration, param_s, next_word());
        expect_equal("param_g", tile, iteration, param_g, next_word());
        expect_equal("param_o", tile, iteration, param_o, next_word());
        expect_equal("residual", tile, iteration, residual, next_word());
        flags = next_word();
        expect_equal("flags", tile, iteration, {26'd0, sat_flag, clamp_flag, pivot_flags}, flags);
      end
      if (tile % 50 == 49) begin
        $display("  %0d tiles done, %0d mismatches", tile + 1, errors);
      end
    end

    $display("prep_done after prep_start: at most %0d cycles (limit %0d)", prep_worst, PREP_LIMIT);
    $display("solve_done after the last acc_valid: %0d to %0d cycles (limit %0d)",
             solve_best, solve_worst, SOLVE_LIMIT);
    if (prep_worst > PREP_LIMIT || solve_worst > SOLVE_LIMIT) begin
      errors++;
      $display("MISMATCH cycle budget exceeded");
    end
    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
