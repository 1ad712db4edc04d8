// Urmia-DPD, supply-aware envelope-tracking digital predistorter for one transmit chain
//
// Samples pass the input stage, TAPS table taps and the output stage on clk_dpd. The supply
// estimate runs on clk_half, captures, correlator and configuration on clk_qtr, and the AHB
// slave with the register record on hclk. Both divided clocks are gated from clk_dpd in
// u_clock_reset.

module urmia_dpd #(
  parameter int TAPS = 3
) (
  input  logic        clk_dpd,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  output logic        tx_ready,

  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        dac_valid,

  output logic [11:0] env_data,
  output logic        env_valid,
  output logic        env_clk,

  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Burst type and protection are ignored, every beat is a single access.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched by the flow, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] phase;
  logic       rst_sync;
  logic       alive;
  logic       hrst;
  logic       hresetn_level;

  // Configuration
  logic         cfg_ready;
  logic         cfg_table_select;
  logic [10:0]  cfg_env_delay;
  logic [dpd_map_pkg::GEN_BITS-1:0]   cfg_delay_gen;
  logic [7:0]   cfg_loop_delay;
  logic [31:0]  cfg_corr_floor;
  logic         cfg_corr_enable;
  logic         cfg_update_enable;
  logic [63:0]  cfg_fir_coef;
  logic [767:0] cfg_detrough;

  // Data path and taps
  logic [31:0]        power;
  logic               power_valid;
  logic [TAPS*16-1:0] tap_sample_i;
  logic [TAPS*16-1:0] tap_sample_q;
  logic [TAPS*5-1:0]  tap_bin;
  logic [3:0]         tap_row;
  logic [7:0]         tap_frac;
  logic               tap_select;
  logic [TAPS*33-1:0] tap_product_i;
  logic [TAPS*33-1:0] tap_product_q;
  logic [TAPS*32-1:0] tap_read_data;

  // Shadow bus
  logic        shadow_valid;
  logic        shadow_write;
  logic [1:0]  shadow_tap;
  logic        shadow_parity;
  logic        shadow_copy;
  logic [7:0]  shadow_address;
  logic [31:0] shadow_data;

  // Supply
  logic [11:0] supply_est;
  logic        supply_valid;

  // Captures
  logic [15:0]  capture_dac_i;
  logic [15:0]  capture_dac_q;
  logic [11:0]  capture_supply;
  logic [15:0]  fb_sample_i;
  logic [15:0]  fb_sample_q;
  logic         capture_start;
  logic         capture_busy;
  logic         capture_done;
  logic         ctrl_read;
  logic [1:0]   ctrl_macro;
  logic [7:0]   ctrl_address;
  logic         capture_end;
  logic         corr_read;
  logic [7:0]   corr_address;
  logic [7:0]   corr_supply_address;
  logic [127:0] out_read_data;
  logic [127:0] fb_read_data;
  logic [63:0]  supply_read_data;

  // Correlator
  logic         corr_start;
  logic         corr_busy;
  logic [383:0] corr_sums;
  logic         corr_update_valid;
  logic [10:0]  corr_update_delay;
  logic [dpd_map_pkg::GEN_BITS-1:0]   corr_update_gen;
  logic         corr_update_sent;
  logic         corr_update_skipped;
  logic         corr_update_saturated;
  logic [2:0]   corr_peak_index;

  // Crossing between hclk and clk_qtr
  logic        cmd_request;
  logic        cmd_acknowledge;
  logic        cmd_write;
  logic [15:0] cmd_address;
  logic [31:0] cmd_data;
  logic [dpd_map_pkg::GEN_BITS-1:0]  cmd_gen;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        update_request;
  logic        update_acknowledge;
  logic [10:0] update_delay;
  logic [dpd_map_pkg::GEN_BITS-1:0]  update_gen;

  dpd_clock_reset u_clock_reset (
    .clk_dpd    (clk_dpd),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .phase      (phase),
    .rst_sync   (rst_sync),
    .alive      (alive),
    .hrst       (hrst),
    .hresetn_level (hresetn_level)
  );

  dpd_datapath #(
    .TAPS (TAPS)
  ) u_datapath (
    .clk_dpd          (clk_dpd),
    .rst_sync         (rst_sync),
    .phase            (phase),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .fb_i             (fb_i),
    .fb_q             (fb_q),
    .fb_valid         (fb_valid),
    .cfg_ready        (cfg_ready),
    .cfg_table_select (cfg_table_select),
    .supply_est       (supply_est),
    .power            (power),
    .power_valid      (power_valid),
    .tap_sample_i     (tap_sample_i),
    .tap_sample_q     (tap_sample_q),
    .tap_bin          (tap_bin),
    .tap_row          (tap_row),
    .tap_frac         (tap_frac),
    .tap_select       (tap_select),
    .tap_product_i    (tap_product_i),
    .tap_product_q    (tap_product_q),
    .dac_i            (dac_i),
    .dac_q            (dac_q),
    .dac_valid        (dac_valid),
    .capture_dac_i    (capture_dac_i),
    .capture_dac_q    (capture_dac_q),
    .capture_supply   (capture_supply),
    .fb_sample_i      (fb_sample_i),
    .fb_sample_q      (fb_sample_q)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    dpd_tap #(
      .TAP_INDEX (k)
    ) u_tap (
      .test_mode (test_mode),
      .clk_dpd          (clk_dpd),
      .rst_sync         (rst_sync),
      .phase            (phase),
      .sample_i         (tap_sample_i[16*k +: 16]),
      .sample_q         (tap_sample_q[16*k +: 16]),
      .bin              (tap_bin[5*k +: 5]),
      .row              (tap_row),
      .frac             (tap_frac),
      .select           (tap_select),
      .shadow_valid     (shadow_valid),
      .shadow_write     (shadow_write),
      .shadow_tap       (shadow_tap),
      .shadow_parity    (shadow_parity),
      .shadow_copy      (shadow_copy),
      .shadow_address   (shadow_address),
      .shadow_data      (shadow_data),
      .scan_en          (scan_en),
      .product_i        (tap_product_i[33*k +: 33]),
      .product_q        (tap_product_q[33*k +: 33]),
      .shadow_read_data (tap_read_data[32*k +: 32])
    );
  end

  dpd_supply u_supply (
    .clk_dpd      (clk_dpd),
    .clk_half     (clk_half),
    .rst_sync     (rst_sync),
    .power        (power),
    .power_valid  (power_valid),
    .cfg_detrough (cfg_detrough),
    .cfg_fir_coef (cfg_fir_coef),
    .supply_est   (supply_est),
    .supply_valid (supply_valid)
  );

  dpd_env_delay u_env (
    .clk_half      (clk_half),
    .rst_sync      (rst_sync),
    .supply_est    (supply_est),
    .supply_valid  (supply_valid),
    .cfg_env_delay (cfg_env_delay),
    .env_data      (env_data),
    .env_valid     (env_valid)
  );

  dpd_capture u_capture (
    .test_mode (test_mode),
    .clk_dpd             (clk_dpd),
    .clk_qtr             (clk_qtr),
    .rst_sync            (rst_sync),
    .phase               (phase),
    .scan_en             (scan_en),
    .capture_dac_i       (capture_dac_i),
    .capture_dac_q       (capture_dac_q),
    .capture_supply      (capture_supply),
    .fb_sample_i         (fb_sample_i),
    .fb_sample_q         (fb_sample_q),
    .cfg_loop_delay      (cfg_loop_delay),
    .capture_start       (capture_start),
    .ctrl_read           (ctrl_read),
    .ctrl_macro          (ctrl_macro),
    .ctrl_address        (ctrl_address),
    .corr_read           (corr_read),
    .corr_address        (corr_address),
    .corr_supply_address (corr_supply_address),
    .capture_busy        (capture_busy),
    .capture_done        (capture_done),
    .capture_end         (capture_end),
    .out_read_data       (out_read_data),
    .fb_read_data        (fb_read_data),
    .supply_read_data    (supply_read_data)
  );

  dpd_correlator u_correlator (
    .test_mode (test_mode),
    .clk_qtr               (clk_qtr),
    .rst_sync              (rst_sync),
    .scan_en               (scan_en),
    .capture_start         (capture_start),
    .corr_start            (corr_start),
    .cfg_update_enable     (cfg_update_enable),
    .cfg_corr_floor        (cfg_corr_floor),
    .cfg_env_delay         (cfg_env_delay),
    .cfg_delay_gen         (cfg_delay_gen),
    .out_read_data         (out_read_data),
    .fb_read_data          (fb_read_data),
    .supply_read_data      (supply_read_data),
    .corr_read             (corr_read),
    .corr_address          (corr_address),
    .corr_supply_address   (corr_supply_address),
    .corr_busy             (corr_busy),
    .corr_sums             (corr_sums),
    .corr_update_valid     (corr_update_valid),
    .corr_update_delay     (corr_update_delay),
    .corr_update_gen       (corr_update_gen),
    .corr_update_sent      (corr_update_sent),
    .corr_update_skipped   (corr_update_skipped),
    .corr_update_saturated (corr_update_saturated),
    .corr_peak_index       (corr_peak_index)
  );

  // The pass starts at the edge that ends the capture, so one of the two is always busy.
  assign corr_start = capture_end & cfg_corr_enable;

  dpd_ctrl #(
    .TAPS (TAPS)
  ) u_ctrl (
    .test_mode (test_mode),
    .clk_qtr                     (clk_qtr),
    .rst_sync                    (rst_sync),
    .scan_en                     (scan_en),
    .cmd_request                 (cmd_request),
    .cmd_acknowledge             (cmd_acknowledge),
    .cmd_write                   (cmd_write),
    .cmd_address                 (cmd_address),
    .cmd_data                    (cmd_data),
    .cmd_gen                     (cmd_gen),
    .reply_error                 (reply_error),
    .reply_data                  (reply_data),
    .update_request              (update_request),
    .update_acknowledge          (update_acknowledge),
    .update_delay                (update_delay),
    .update_gen                  (update_gen),
    .cfg_ready                   (cfg_ready),
    .cfg_table_select            (cfg_table_select),
    .cfg_env_delay               (cfg_env_delay),
    .cfg_delay_gen               (cfg_delay_gen),
    .cfg_loop_delay              (cfg_loop_delay),
    .cfg_corr_floor              (cfg_corr_floor),
    .cfg_corr_enable             (cfg_corr_enable),
    .cfg_update_enable           (cfg_update_enable),
    .cfg_fir_coef                (cfg_fir_coef),
    .cfg_detrough                (cfg_detrough),
    .shadow_valid                (shadow_valid),
    .shadow_write                (shadow_write),
    .shadow_tap                  (shadow_tap),
    .shadow_parity               (shadow_parity),
    .shadow_copy                 (shadow_copy),
    .shadow_address              (shadow_address),
    .shadow_data                 (shadow_data),
    .shadow_read_data            (tap_read_data),
    .capture_start               (capture_start),
    .ctrl_read                   (ctrl_read),
    .ctrl_macro                  (ctrl_macro),
    .ctrl_address                (ctrl_address),
    .capture_busy                (capture_busy),
    .capture_done                (capture_done),
    .capture_out_data            (out_read_data),
    .capture_fb_data             (fb_read_data),
    .capture_supply_data         (supply_read_data),
    .correlator_busy             (corr_busy),
    .correlator_sums             (corr_sums),
    .correlator_update_valid     (corr_update_valid),
    .correlator_update_delay     (corr_update_delay),
    .correlator_update_gen       (corr_update_gen),
    .correlator_update_sent      (corr_update_sent),
    .correlator_update_skipped   (corr_update_skipped),
    .correlator_update_saturated (corr_update_saturated),
    .correlator_peak_index       (corr_peak_index)
  );

  dpd_host #(
    .TAPS (TAPS)
  ) u_host (
    .test_mode (test_mode),
    .hclk               (hclk),
    .hrst               (hrst),
    .hresetn_level      (hresetn_level),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .cmd_request        (cmd_request),
    .cmd_acknowledge    (cmd_acknowledge),
    .cmd_write          (cmd_write),
    .cmd_address        (cmd_address),
    .cmd_data           (cmd_data),
    .cmd_gen            (cmd_gen),
    .reply_error        (reply_error),
    .reply_data         (reply_data),
    .update_request     (update_request),
    .update_acknowledge (update_acknowledge),
    .update_delay       (update_delay),
    .update_gen         (update_gen),
    .alive              (alive),
    .cfg_ready          (cfg_ready)
  );

  // Envelope clock forwarded with its data
  assign env_clk = clk_half;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

endmodule
