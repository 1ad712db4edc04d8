// Supply estimate from the squared envelope
//
// Each clk_half slot keeps the larger squared envelope of its accepted samples. The
// detrough table maps it to a 12-bit supply command with linear interpolation between its
// 64 entries, and a 4-tap FIR models the tracking modulator, saturated to 0..4095. An
// empty slot leaves the FIR line and its output as they were.

module dpd_supply (
  input  logic         clk_dpd,
  input  logic         clk_half,
  input  logic         rst_sync,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  power,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         power_valid,
  input  logic [767:0] cfg_detrough,
  input  logic [63:0]  cfg_fir_coef,
  output logic [11:0]  supply_est,
  output logic         supply_valid
);

  logic [14:0] previous_power;
  logic        previous_valid;
  logic [14:0] first_power;
  logic [14:0] second_power;
  logic [14:0] decimated;
  logic        decimated_valid;

  logic [11:0] table_entry [64];
  logic [5:0]  index;
  logic [5:0]  index_above;
  logic [7:0]  fraction;
  logic [11:0] entry_low;
  logic [11:0] entry_high;
  logic [7:0]  entry_fraction;
  logic        entry_valid;
  logic signed [12:0] entry_step;
  logic [11:0] step_base;
  logic signed [12:0] step_scaled;
  logic        step_valid;
  logic [11:0] detrough;
  logic        detrough_valid;

  logic signed [15:0] coef [4];
  logic [11:0] history [3];
  logic signed [28:0] product [4];
  logic        product_valid;
  logic signed [16:0] fir_shifted;
  logic        fir_shifted_valid;

  // Bits dropped by the shifts and by results known to fit
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] step_product;
  logic signed [13:0] detrough_sum;
  logic signed [30:0] fir_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Only P >> 17 reaches the detrough, and the shift keeps the order of the two powers.
  // The slot's decimation edge sees the previous cycle's power from this register.
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      previous_power <= 15'd0;
      previous_valid <= 1'b0;
    end else begin
      previous_power <= power[31:17];
      previous_valid <= power_valid;
    end
  end

  // Decimation
  assign first_power = previous_valid ? previous_power : 15'd0;
  assign second_power = power_valid ? power[31:17] : 15'd0;

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      decimated <= 15'd0;
      decimated_valid <= 1'b0;
    end else begin
      decimated <= (first_power > second_power) ? first_power : second_power;
      decimated_valid <= previous_valid | power_valid;
    end
  end

  // Detrough lookup
  for (genvar i = 0; i < 64; i++) begin : g_entry
    assign table_entry[i] = cfg_detrough[12*i +: 12];
  end

  always_comb begin
    if (decimated[14] || decimated[13:8] == 6'd63) begin
      index = 6'd63;
      fraction = 8'd0;
    end else begin
      index = decimated[13:8];
      fraction = decimated[7:0];
    end
  end

  // Entry 63 has fraction 0, so the wrapped upper entry is never weighted.
  assign index_above = index + 6'd1;

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      entry_low <= 12'd0;
      entry_high <= 12'd0;
      entry_fraction <= 8'd0;
      entry_valid <= 1'b0;
    end else begin
      entry_low <= table_entry[index];
      entry_high <= table_entry[index_above];
      entry_fraction <= fraction;
      entry_valid <= decimated_valid;
    end
  end

  // Detrough step times fraction
  assign entry_step = $signed({1'b0, entry_high}) - $signed({1'b0, entry_low});
  assign step_product = entry_step * $signed({1'b0, entry_fraction});

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      step_base <= 12'd0;
      step_scaled <= 13'sd0;
      step_valid <= 1'b0;
    end else begin
      step_base <= entry_low;
      step_scaled <= step_product[20:8];
      step_valid <= entry_valid;
    end
  end

  // Detrough output
  assign detrough_sum = $signed({2'b00, step_base}) + 14'(step_scaled);

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      detrough <= 12'd0;
      detrough_valid <= 1'b0;
    end else begin
      detrough <= detrough_sum[11:0];
      detrough_valid <= step_valid;
    end
  end

  // FIR line and products, held in an empty slot, so the sum and output hold too
  for (genvar k = 0; k < 4; k++) begin : g_coef
    assign coef[k] = cfg_fir_coef[16*k +: 16];
  end

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      history[0] <= 12'd0;
      history[1] <= 12'd0;
      history[2] <= 12'd0;
      product[0] <= 29'sd0;
      product[1] <= 29'sd0;
      product[2] <= 29'sd0;
      product[3] <= 29'sd0;
      product_valid <= 1'b0;
    end else begin
      if (detrough_valid) begin
        history[0] <= detrough;
        history[1] <= history[0];
        history[2] <= history[1];
        product[0] <= coef[0] * $signed({1'b0, detrough});
        product[1] <= coef[1] * $signed({1'b0, history[0]});
        product[2] <= coef[2] * $signed({1'b0, history[1]});
        product[3] <= coef[3] * $signed({1'b0, history[2]});
      end
      product_valid <= detrough_valid;
    end
  end

  // FIR sum with rounding
  assign fir_sum = 31'(product[0]) + 31'(product[1]) + 31'(product[2]) + 31'(product[3]) + 31'sd8192;

  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      fir_shifted <= 17'sd0;
      fir_shifted_valid <= 1'b0;
    end else begin
      fir_shifted <= fir_sum[30:14];
      fir_shifted_valid <= product_valid;
    end
  end

  // Saturation to the supply range
  always_ff @(posedge clk_half) begin
    if (rst_sync) begin
      supply_est <= 12'd0;
      supply_valid <= 1'b0;
    end else begin
      if (fir_shifted < 17'sd0) begin
        supply_est <= 12'd0;
      end else if (fir_shifted > 17'sd4095) begin
        supply_est <= 12'd4095;
      end else begin
        supply_est <= fir_shifted[11:0];
      end
      supply_valid <= fir_shifted_valid;
    end
  end

endmodule
