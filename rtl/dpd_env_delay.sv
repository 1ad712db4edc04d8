// Envelope output delay
//
// A 33-position line of supply estimates advances every clk_half cycle, empty slots
// included. The output takes the position given by the integer delay and interpolates
// toward the next older position by the 1/64 fraction.

module dpd_env_delay (
  input  logic        clk_half,
  input  logic        rst_sync,
  input  logic [11:0] supply_est,
  input  logic        supply_valid,
  input  logic [10:0] cfg_env_delay,
  output logic [11:0] env_data,
  output logic        env_valid
);

  localparam int POSITIONS = 33;

  logic [11:0] line_data [POSITIONS];
  logic [POSITIONS-1:0] line_valid;
  logic [5:0] delay_newer;
  logic [5:0] delay_older;
  logic [11:0] newer;
  logic [11:0] older;
  logic [5:0] selected_frac;
  logic selected_valid;
  logic signed [12:0] step;

  // Bits dropped by the shift and by a result known to fit
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] step_product;
  logic signed [13:0] interpolated;
  /* verilator lint_on UNUSEDSIGNAL */

  // Delay line
  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      for (int i = 0; i < POSITIONS; i++) begin
        line_data[i] <= 12'd0;
      end
      line_valid <= '0;
    end else begin
      line_data[0] <= supply_est;
      for (int i = 1; i < POSITIONS; i++) begin
        line_data[i] <= line_data[i-1];
      end
      line_valid <= {line_valid[POSITIONS-2:0], supply_valid};
    end
  end

  // Position select
  assign delay_newer = {1'b0, cfg_env_delay[10:6]};
  assign delay_older = delay_newer + 6'd1;

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      newer <= 12'd0;
      older <= 12'd0;
      selected_frac <= 6'd0;
      selected_valid <= 1'b0;
    end else begin
      newer <= line_data[delay_newer];
      older <= line_data[delay_older];
      selected_frac <= cfg_env_delay[5:0];
      selected_valid <= line_valid[delay_newer];
    end
  end

  // Fractional interpolation
  assign step = $signed({1'b0, older}) - $signed({1'b0, newer});
  assign step_product = step * $signed({1'b0, selected_frac});
  assign interpolated = $signed({2'b00, newer}) + $signed(step_product[19:6]);

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      env_data <= 12'd0;
      env_valid <= 1'b0;
    end else begin
      env_data <= interpolated[11:0];
      env_valid <= selected_valid;
    end
  end

endmodule
