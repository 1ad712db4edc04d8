// Tap sum, rounding, saturation and the DAC output register
//
// The tap products and the rounding constant are reduced to a sum and a carry word, added over
// the next two stages, then shifted by 14 and saturated to 16 bits. The DAC register shows
// zeros in every cycle without a sample.

module dpd_combiner #(
  parameter int TAPS = 3
) (
  input  logic               clk_dpd,
  input  logic               rst_sync,
  input  logic [TAPS*33-1:0] tap_product_i,
  input  logic [TAPS*33-1:0] tap_product_q,
  input  logic               product_valid,
  output logic [15:0]        dac_i,
  output logic [15:0]        dac_q,
  output logic               dac_valid
);

  localparam int SUM_WIDTH = 35;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << 13;

  // Sum stage 1: carry-save chain over the products and the rounding constant
  logic [SUM_WIDTH-1:0] terms_i [TAPS+1];
  logic [SUM_WIDTH-1:0] terms_q [TAPS+1];
  logic [SUM_WIDTH-1:0] chain_sum_i [TAPS-1];
  logic [SUM_WIDTH-1:0] chain_carry_i [TAPS-1];
  logic [SUM_WIDTH-1:0] chain_sum_q [TAPS-1];
  logic [SUM_WIDTH-1:0] chain_carry_q [TAPS-1];
  logic [SUM_WIDTH-1:0] reduced_sum_i;
  logic [SUM_WIDTH-1:0] reduced_carry_i;
  logic [SUM_WIDTH-1:0] reduced_sum_q;
  logic [SUM_WIDTH-1:0] reduced_carry_q;
  logic                 reduced_valid;

  for (genvar k = 0; k < TAPS; k++) begin : g_terms
    assign terms_i[k] = SUM_WIDTH'($signed(tap_product_i[33*k+32:33*k]));
    assign terms_q[k] = SUM_WIDTH'($signed(tap_product_q[33*k+32:33*k]));
  end

  assign terms_i[TAPS] = ROUNDING;
  assign terms_q[TAPS] = ROUNDING;

  dpd_carry_save_adder #(.WIDTH(SUM_WIDTH)) u_first_i (
    .a     (terms_i[0]),
    .b     (terms_i[1]),
    .c     (terms_i[2]),
    .sum   (chain_sum_i[0]),
    .carry (chain_carry_i[0])
  );

  dpd_carry_save_adder #(.WIDTH(SUM_WIDTH)) u_first_q (
    .a     (terms_q[0]),
    .b     (terms_q[1]),
    .c     (terms_q[2]),
    .sum   (chain_sum_q[0]),
    .carry (chain_carry_q[0])
  );

  for (genvar m = 1; m < TAPS - 1; m++) begin : g_chain
    dpd_carry_save_adder #(.WIDTH(SUM_WIDTH)) u_next_i (
      .a     (chain_sum_i[m-1]),
      .b     (chain_carry_i[m-1]),
      .c     (terms_i[m+2]),
      .sum   (chain_sum_i[m]),
      .carry (chain_carry_i[m])
    );

    dpd_carry_save_adder #(.WIDTH(SUM_WIDTH)) u_next_q (
      .a     (chain_sum_q[m-1]),
      .b     (chain_carry_q[m-1]),
      .c     (terms_q[m+2]),
      .sum   (chain_sum_q[m]),
      .carry (chain_carry_q[m])
    );
  end

  always_ff @(posedge clk_dpd) begin
    reduced_sum_i <= chain_sum_i[TAPS-2];
    reduced_carry_i <= chain_carry_i[TAPS-2];
    reduced_sum_q <= chain_sum_q[TAPS-2];
    reduced_carry_q <= chain_carry_q[TAPS-2];
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= product_valid;
    end
  end

  // Sum stage 2: carry-propagate add of the low half
  // The 35-bit add is split over two stages, so the high half and the saturation share the next one.
  localparam int LOW_WIDTH = 18;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH:0]    low_total_i;
  logic [LOW_WIDTH:0]    low_total_q;
  logic [HIGH_WIDTH-1:0] high_sum_i;
  logic [HIGH_WIDTH-1:0] high_carry_i;
  logic [HIGH_WIDTH-1:0] high_sum_q;
  logic [HIGH_WIDTH-1:0] high_carry_q;
  logic                  total_valid;

  always_ff @(posedge clk_dpd) begin
    low_total_i <= (LOW_WIDTH+1)'(reduced_sum_i[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(reduced_carry_i[LOW_WIDTH-1:0]);
    low_total_q <= (LOW_WIDTH+1)'(reduced_sum_q[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(reduced_carry_q[LOW_WIDTH-1:0]);
    high_sum_i <= reduced_sum_i[SUM_WIDTH-1:LOW_WIDTH];
    high_carry_i <= reduced_carry_i[SUM_WIDTH-1:LOW_WIDTH];
    high_sum_q <= reduced_sum_q[SUM_WIDTH-1:LOW_WIDTH];
    high_carry_q <= reduced_carry_q[SUM_WIDTH-1:LOW_WIDTH];
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= reduced_valid;
    end
  end

  // Sum stage 3: high half, rounding shift and saturation
  logic [HIGH_WIDTH-1:0] high_total_i;
  logic [HIGH_WIDTH-1:0] high_total_q;
  logic [SUM_WIDTH-1:0]  total_i;
  logic [SUM_WIDTH-1:0]  total_q;
  logic        overflow_i;
  logic        overflow_q;
  logic [15:0] limited_i;
  logic [15:0] limited_q;
  logic [15:0] output_i;
  logic [15:0] output_q;
  logic        output_valid;

  assign high_total_i = high_sum_i + high_carry_i + HIGH_WIDTH'(low_total_i[LOW_WIDTH]);
  assign high_total_q = high_sum_q + high_carry_q + HIGH_WIDTH'(low_total_q[LOW_WIDTH]);
  assign total_i = {high_total_i, low_total_i[LOW_WIDTH-1:0]};
  assign total_q = {high_total_q, low_total_q[LOW_WIDTH-1:0]};

  // total >>> 14 fits 16 bits exactly when bits 34 to 29 agree.
  assign overflow_i = (total_i[SUM_WIDTH-1:29] != '0) & (total_i[SUM_WIDTH-1:29] != '1);
  assign overflow_q = (total_q[SUM_WIDTH-1:29] != '0) & (total_q[SUM_WIDTH-1:29] != '1);
  assign limited_i = total_i[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;
  assign limited_q = total_q[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;

  always_ff @(posedge clk_dpd) begin
    output_i <= overflow_i ? limited_i : total_i[29:14];
    output_q <= overflow_q ? limited_q : total_q[29:14];
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= total_valid;
    end
  end

  // DAC output register
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      dac_i <= 16'h0000;
      dac_q <= 16'h0000;
      dac_valid <= 1'b0;
    end else begin
      dac_i <= output_valid ? output_i : 16'h0000;
      dac_q <= output_valid ? output_q : 16'h0000;
      dac_valid <= output_valid;
    end
  end

endmodule
