// Bench state that the bench's cell models read

package rcf_tb_mode;

  // High while the bench holds scan_en and test_mode low with its checks on
  bit functional;

  // Clock gates whose gated clock ran with the enable low in functional mode
  int gate_errors;
  string first_gate_error;

endpackage
