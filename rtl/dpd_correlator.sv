// Eight-lag correlator of the supply estimate against the gain error.
//
// After a capture the correlator streams the three captures once, one term per clk_qtr cycle.
// Term j is the error e[j] between the feedback and output envelopes of sample 2j, multiplied by
// each of the supply entries j+1 to j+8, which a window shifts past the eight accumulators. A scan
// then picks the peak lag, tests it against the floor and its neighbours, fits a parabolic fraction
// at inner lags, and sends the new envelope delay with the generation taken at capture start.

module dpd_correlator (
  input  logic         clk_qtr,
  input  logic         test_mode,
  input  logic         rst_sync,
  input  logic         scan_en,
  input  logic         capture_start,
  input  logic         corr_start,
  input  logic         cfg_update_enable,
  input  logic [31:0]  cfg_corr_floor,
  input  logic [10:0]  cfg_env_delay,
  input  logic [dpd_map_pkg::GEN_BITS-1:0]   cfg_delay_gen,
  // Only samples 4w and 4w+2 of each word enter the correlation.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] out_read_data,
  input  logic [127:0] fb_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  supply_read_data,
  output logic         corr_read,
  output logic [7:0]   corr_address,
  output logic [7:0]   corr_supply_address,
  output logic         corr_busy,
  output logic [383:0] corr_sums,
  output logic         corr_update_valid,
  output logic [10:0]  corr_update_delay,
  output logic [dpd_map_pkg::GEN_BITS-1:0]   corr_update_gen,
  output logic         corr_update_sent,
  output logic         corr_update_skipped,
  output logic         corr_update_saturated,
  output logic [2:0]   corr_peak_index
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    PEAK,
    TEST,
    DIVIDE,
    FINISH,
    REPORT
  } state_t;

  state_t state;
  logic   clock;

  assign corr_busy = state != IDLE;

  dpd_clock_gate u_clock_gate (
    .clk         (clk_qtr),
    .enable      (rst_sync | capture_start | corr_start | corr_busy),
    .test_enable (scan_en),
    .gated_clk   (clock)
  );

  // Delay and generation at capture start
  logic [10:0] delay_snapshot;

  always_ff @(posedge clock) begin
    if (rst_sync) begin
      delay_snapshot <= '0;
      corr_update_gen <= '0;
    end else if (capture_start) begin
      delay_snapshot <= cfg_env_delay;
      corr_update_gen <= cfg_delay_gen;
    end
  end

  // Supply entry t is read in stream cycle t and sample 2j in cycle j + 7, which brings e[j]
  // to the multipliers together with supply entries j+1 to j+8 in the window.
  logic [9:0] stream_count;
  logic       sample_active;
  logic [8:0] sample_count;
  logic [4:0] sample_valid;
  logic [2:0] scan_index;

  assign corr_read = state == READ;
  assign corr_address = sample_count[8:1];
  assign corr_supply_address = stream_count[9:2];

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      stream_count <= '0;
      sample_count <= '0;
      scan_index <= '0;
    end else begin
      stream_count <= stream_count + 10'd1;
      if (sample_active) begin
        sample_count <= sample_count + 9'd1;
      end
      if (state == PEAK) begin
        scan_index <= scan_index + 3'd1;
      end
    end
  end

  // Sample and supply lanes
  logic               sample_lane;
  logic [1:0]         supply_lane;
  logic signed [15:0] output_i;
  logic signed [15:0] output_q;
  logic signed [15:0] feedback_i;
  logic signed [15:0] feedback_q;
  logic [11:0]        supply_entry;

  always_ff @(posedge clock) begin
    sample_lane <= sample_count[0];
    supply_lane <= stream_count[1:0];
  end

  always_ff @(posedge clock) begin
    output_i <= sample_lane ? out_read_data[79:64] : out_read_data[15:0];
    output_q <= sample_lane ? out_read_data[95:80] : out_read_data[31:16];
    feedback_i <= sample_lane ? fb_read_data[79:64] : fb_read_data[15:0];
    feedback_q <= sample_lane ? fb_read_data[95:80] : fb_read_data[31:16];
    supply_entry <= supply_read_data[16*supply_lane +: 12];
  end

  // Squared envelopes, top 16 bits
  logic signed [31:0] output_i_square;
  logic signed [31:0] output_q_square;
  logic signed [31:0] feedback_i_square;
  logic signed [31:0] feedback_q_square;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        output_power;
  logic [31:0]        feedback_power;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        output_p16;
  logic [15:0]        feedback_p16;

  assign output_i_square = output_i * output_i;
  assign output_q_square = output_q * output_q;
  assign feedback_i_square = feedback_i * feedback_i;
  assign feedback_q_square = feedback_q * feedback_q;
  assign output_power = output_i_square + output_q_square;
  assign feedback_power = feedback_i_square + feedback_q_square;

  always_ff @(posedge clock) begin
    output_p16 <= output_power[31:16];
    feedback_p16 <= feedback_power[31:16];
  end

  // Gain error, saturated to 16 bits
  // Both envelopes lie in 0 to 32768, so only +32768 needs the clamp.
  logic signed [16:0] power_difference;
  logic signed [15:0] error;

  assign power_difference = $signed({1'b0, feedback_p16}) - $signed({1'b0, output_p16});

  always_ff @(posedge clock) begin
    if (power_difference > 17'sd32767) begin
      error <= 16'sd32767;
    end else begin
      error <= power_difference[15:0];
    end
  end

  // Supply window, entry j+8-m for the accumulator of lag m-4
  logic [11:0] window [8];

  always_ff @(posedge clock) begin
    window[0] <= supply_entry;
    for (int m = 1; m < 8; m++) begin
      window[m] <= window[m-1];
    end
  end

  // Accumulators
  for (genvar m = 0; m < 8; m++) begin : g_lag
    dpd_correlator_mac u_mac (
      .clk        (clock),
      .rst_sync   (rst_sync),
      .clear      (corr_start),
      .accumulate (sample_valid[4]),
      .supply     (window[m]),
      .error      (error),
      .sum        (corr_sums[48*m +: 48])
    );
  end

  // Peak scan, lowest lag on a tie
  logic signed [47:0] scan_sum;
  logic signed [47:0] best;
  logic [2:0]         peak;

  assign scan_sum = corr_sums[48*scan_index +: 48];

  always_ff @(posedge clock) begin
    if (state == PEAK && (scan_index == 3'd0 || scan_sum > best)) begin
      best <= scan_sum;
      peak <= scan_index;
    end
  end

  // Floor, neighbour test and fraction terms
  logic [2:0]         left_index;
  logic [2:0]         right_index;
  logic signed [47:0] left_sum;
  logic signed [47:0] right_sum;
  logic               above_floor;
  logic               peak_passed;
  logic               inner_peak;
  logic signed [48:0] numerator;
  logic [48:0]        numerator_magnitude;
  logic [48:0]        curvature;
  logic               divide_start;
  logic               divider_busy;
  logic [4:0]         quotient;
  logic               passed;
  logic               inner;
  logic               numerator_positive;

  assign left_index = peak - 3'd1;
  assign right_index = peak + 3'd1;
  assign left_sum = corr_sums[48*left_index +: 48];
  assign right_sum = corr_sums[48*right_index +: 48];

  assign above_floor = $signed({best[47], best}) > $signed({1'b0, cfg_corr_floor, 16'h0000});
  assign inner_peak = peak != 3'd0 && peak != 3'd7;
  assign peak_passed = above_floor
                     && (peak == 3'd0 || best > left_sum)
                     && (peak == 3'd7 || best > right_sum);

  assign numerator = left_sum - right_sum;
  assign numerator_magnitude = numerator[48] ? 49'(-numerator) : 49'(numerator);
  assign curvature = 49'(2 * best - left_sum - right_sum);
  assign divide_start = state == TEST && peak_passed && inner_peak;

  always_ff @(posedge clock) begin
    if (state == TEST) begin
      passed <= peak_passed;
      inner <= inner_peak;
      numerator_positive <= numerator > 0;
    end
  end

  dpd_fraction_divider u_divider (
    .test_mode (test_mode),
    .clk         (clock),
    .rst_sync    (rst_sync),
    .start       (divide_start),
    .numerator   (numerator_magnitude),
    .denominator (curvature),
    .busy        (divider_busy),
    .quotient    (quotient)
  );

  // New delay in 1/64 samples, saturated to the register's range
  logic signed [6:0]  fraction;
  logic signed [13:0] new_position;
  logic               out_of_range;
  logic [10:0]        new_delay;

  always_comb begin
    if (!inner) begin
      fraction = 7'sd0;
    end else if (numerator_positive) begin
      fraction = -$signed({2'b00, quotient});
    end else begin
      fraction = $signed({2'b00, quotient});
    end
  end

  assign new_position = $signed({3'b000, delay_snapshot}) + 14'sd256
                      - $signed({5'b00000, peak, 6'b000000}) - 14'(fraction);
  assign out_of_range = new_position < 14'sd0 || new_position > 14'sd2047;

  always_comb begin
    if (new_position < 14'sd0) begin
      new_delay = 11'd0;
    end else if (new_position > 14'sd2047) begin
      new_delay = 11'd2047;
    end else begin
      new_delay = new_position[10:0];
    end
  end

  // Pass sequence and results
  always_ff @(posedge clock) begin
    if (rst_sync) begin
      state <= IDLE;
      sample_active <= 1'b0;
      sample_valid <= '0;
      corr_update_valid <= 1'b0;
      corr_update_delay <= '0;
      corr_update_sent <= 1'b0;
      corr_update_skipped <= 1'b0;
      corr_update_saturated <= 1'b0;
      corr_peak_index <= '0;
    end else begin
      sample_valid <= {sample_valid[3:0], sample_active};
      corr_update_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (corr_start) begin
            state <= READ;
          end
        end

        READ: begin
          if (stream_count == 10'd6) begin
            sample_active <= 1'b1;
          end else if (sample_count == 9'd511) begin
            sample_active <= 1'b0;
          end
          if (stream_count == 10'd519) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (sample_valid == 5'b00000) begin
            state <= PEAK;
          end
        end

        PEAK: begin
          if (scan_index == 3'd7) begin
            state <= TEST;
          end
        end

        TEST: begin
          if (divide_start) begin
            state <= DIVIDE;
          end else begin
            state <= FINISH;
          end
        end

        DIVIDE: begin
          if (!divider_busy) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= REPORT;
          corr_update_valid <= passed & cfg_update_enable;
          corr_update_delay <= new_delay;
          corr_update_sent <= passed & cfg_update_enable;
          corr_update_skipped <= ~passed;
          corr_update_saturated <= passed & out_of_range;
          corr_peak_index <= peak;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
