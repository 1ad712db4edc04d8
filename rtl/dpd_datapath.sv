// clk_dpd data path around the taps: input, sample line, tap history, supply row and output
//
// An accepted sample waits in a register line until its slot's supply estimate reaches clk_dpd,
// 19 cycles after acceptance. The tap history then shifts in accepted samples only, and every tap
// gets its delayed sample and bin together with the common row, fraction and live table select.
// Tap products return TAP_DEPTH cycles later and leave on dac_* 32 cycles after acceptance.

module dpd_datapath #(
  parameter int TAPS = 3
) (
  input  logic               clk_dpd,
  input  logic               rst_sync,
  input  logic [1:0]         phase,
  input  logic [15:0]        tx_i,
  input  logic [15:0]        tx_q,
  input  logic               tx_valid,
  output logic               tx_ready,
  input  logic [15:0]        fb_i,
  input  logic [15:0]        fb_q,
  input  logic               fb_valid,
  input  logic               cfg_ready,
  input  logic               cfg_table_select,
  input  logic [11:0]        supply_est,
  output logic [31:0]        power,
  output logic               power_valid,
  output logic [TAPS*16-1:0] tap_sample_i,
  output logic [TAPS*16-1:0] tap_sample_q,
  output logic [TAPS*5-1:0]  tap_bin,
  output logic [3:0]         tap_row,
  output logic [7:0]         tap_frac,
  output logic               tap_select,
  input  logic [TAPS*33-1:0] tap_product_i,
  input  logic [TAPS*33-1:0] tap_product_q,
  output logic [15:0]        dac_i,
  output logic [15:0]        dac_q,
  output logic               dac_valid,
  output logic [15:0]        capture_dac_i,
  output logic [15:0]        capture_dac_q,
  output logic [11:0]        capture_supply,
  output logic [15:0]        fb_sample_i,
  output logic [15:0]        fb_sample_q
);

  // Stage numbers count cycles after acceptance
  localparam int HISTORY_STAGE = 20;
  localparam int TAP_DEPTH = 8;
  localparam int PRODUCT_STAGE = HISTORY_STAGE + TAP_DEPTH;
  localparam int DAC_STAGE = 32;
  localparam int BIN_STAGE = 5;

  // TX ready, first raised for a phase-0 cycle so that slots pair samples from phase 0 or 2
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= cfg_ready & (tx_ready | (phase == 2'd3));
    end
  end

  // Input register, power and bin
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_valid;
  logic [4:0]  input_bin;

  dpd_input u_input (
    .clk_dpd      (clk_dpd),
    .rst_sync     (rst_sync),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .sample_i     (input_i),
    .sample_q     (input_q),
    .sample_valid (input_valid),
    .power        (power),
    .power_valid  (power_valid),
    .bin          (input_bin)
  );

  // Sample, bin and valid lines
  logic [31:0] sample_line [2:HISTORY_STAGE-1];
  logic [4:0]  bin_line [BIN_STAGE+1:HISTORY_STAGE-1];
  logic        valid_line [2:PRODUCT_STAGE];

  always_ff @(posedge clk_dpd) begin
    sample_line[2] <= {input_q, input_i};
    for (int stage = 3; stage < HISTORY_STAGE; stage++) begin
      sample_line[stage] <= sample_line[stage-1];
    end
  end

  always_ff @(posedge clk_dpd) begin
    bin_line[BIN_STAGE+1] <= input_bin;
    for (int stage = BIN_STAGE + 2; stage < HISTORY_STAGE; stage++) begin
      bin_line[stage] <= bin_line[stage-1];
    end
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      for (int stage = 2; stage <= PRODUCT_STAGE; stage++) begin
        valid_line[stage] <= 1'b0;
      end
    end else begin
      valid_line[2] <= input_valid;
      for (int stage = 3; stage <= PRODUCT_STAGE; stage++) begin
        valid_line[stage] <= valid_line[stage-1];
      end
    end
  end

  // Tap history, shifted by accepted samples only
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      tap_sample_i <= '0;
      tap_sample_q <= '0;
      tap_bin <= '0;
    end else if (valid_line[HISTORY_STAGE-1]) begin
      tap_sample_i <= {tap_sample_i[TAPS*16-17:0], sample_line[HISTORY_STAGE-1][15:0]};
      tap_sample_q <= {tap_sample_q[TAPS*16-17:0], sample_line[HISTORY_STAGE-1][31:16]};
      tap_bin <= {tap_bin[TAPS*5-6:0], bin_line[HISTORY_STAGE-1]};
    end
  end

  // Supply register
  logic [11:0] supply;

  // Loaded every cycle: the edge after a clk_half edge takes the new estimate over a
  // single-cycle path, and the next edge, which meets the following clk_half edge, takes the
  // same value again, so the estimate is held for both samples of the slot.
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      supply <= 12'd0;
    end else begin
      supply <= supply_est;
    end
  end

  // Row, fraction and live select
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      tap_row <= 4'd0;
      tap_frac <= 8'd0;
      tap_select <= 1'b0;
    end else begin
      tap_row <= supply[11:8];
      tap_frac <= (supply[11:8] == 4'd15) ? 8'd0 : supply[7:0];
      tap_select <= cfg_table_select;
    end
  end

  // Supply estimate carried to the DAC stage
  logic [11:0] supply_line [HISTORY_STAGE:DAC_STAGE];

  always_ff @(posedge clk_dpd) begin
    supply_line[HISTORY_STAGE] <= supply;
    for (int stage = HISTORY_STAGE + 1; stage <= DAC_STAGE; stage++) begin
      supply_line[stage] <= supply_line[stage-1];
    end
  end

  assign capture_supply = supply_line[DAC_STAGE];

  // Tap sum, rounding and DAC register
  dpd_combiner #(.TAPS(TAPS)) u_combiner (
    .clk_dpd       (clk_dpd),
    .rst_sync      (rst_sync),
    .tap_product_i (tap_product_i),
    .tap_product_q (tap_product_q),
    .product_valid (valid_line[PRODUCT_STAGE]),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid)
  );

  assign capture_dac_i = dac_i;
  assign capture_dac_q = dac_q;

  // Feedback input register
  // fb_valid is registered like every input but recorded nowhere, since the captures take
  // every cycle, so synthesis removes this flop.
  /* verilator lint_off UNUSEDSIGNAL */
  logic fb_valid_registered;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_dpd) begin
    fb_sample_i <= fb_i;
    fb_sample_q <= fb_q;
    fb_valid_registered <= fb_valid;
  end

endmodule
