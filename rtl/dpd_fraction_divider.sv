// Restoring divider for the parabolic fraction, one quotient bit per cycle
//
// The quotient is floor(32 * numerator / denominator). The correlator starts it only at a strict
// inner peak, where the numerator |C(p-1) - C(p+1)| is below the denominator 2C(p) - C(p-1) -
// C(p+1), so five bits hold every quotient and the result never reaches the clamp at 32.

module dpd_fraction_divider (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_sync,
  input  logic        start,
  input  logic [48:0] numerator,
  input  logic [48:0] denominator,
  output logic        busy,
  output logic [4:0]  quotient
);

  logic [48:0] remainder;
  logic [48:0] divisor;
  logic [2:0]  steps_left;
  logic [49:0] doubled;
  logic [49:0] difference;

  // The remainder stays below the divisor, so a 50-bit difference keeps its sign.
  assign doubled = {remainder, 1'b0};
  assign difference = doubled - {1'b0, divisor};

  assign busy = steps_left != 3'd0;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= 3'd5;
    end else if (busy) begin
      steps_left <= steps_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      divisor <= denominator;
    end else if (busy) begin
      quotient <= {quotient[3:0], ~difference[49]};
      remainder <= difference[49] ? doubled[48:0] : difference[48:0];
    end
  end

`ifndef SYNTHESIS
  // Checked only once the first reset has cleared the power-up state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_sync) begin
      reset_seen <= 1'b1;
    end
  end

  numerator_below_denominator : assert property (
    @(posedge clk) disable iff (test_mode || rst_sync || !reset_seen)
    start |-> numerator < denominator
  ) else $error("fraction divider started with numerator %0d >= denominator %0d", numerator, denominator);
`endif

endmodule
