// Valid/ready stream checker

module rcf_stream_check #(
  parameter string NAME = "stream",
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               violations
);

  logic             pending;
  logic [WIDTH-1:0] held_payload;

  initial begin
    violations = 0;
    pending = 1'b0;
  end

  // Check that a stalled beat holds
  always @(posedge clk) begin
    if (enable !== 1'b1) begin
      pending <= 1'b0;
    end else begin
      if (pending && valid !== 1'b1) begin
        violations <= violations + 1;
        $display("BENCH ERROR at %t: %s valid dropped before the beat was taken", $realtime, NAME);
      end else if (pending && payload !== held_payload) begin
        violations <= violations + 1;
        $display("BENCH ERROR at %t: %s data changed while the beat was stalled, %h to %h",
                 $realtime, NAME, held_payload, payload);
      end
      pending <= (valid === 1'b1) && (ready !== 1'b1);
      held_payload <= payload;
    end
  end

endmodule
