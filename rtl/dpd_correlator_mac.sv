// One lag of the correlator: supply times gain error, summed over a pass

module dpd_correlator_mac (
  input  logic               clk,
  input  logic               rst_sync,
  input  logic               clear,
  input  logic               accumulate,
  input  logic        [11:0] supply,
  input  logic signed [15:0] error,
  output logic signed [47:0] sum
);

  logic signed [27:0] product;

  always_ff @(posedge clk) begin
    product <= $signed({1'b0, supply}) * error;
  end

  always_ff @(posedge clk) begin
    if (rst_sync || clear) begin
      sum <= '0;
    end else if (accumulate) begin
      sum <= sum + 48'(product);
    end
  end

endmodule
