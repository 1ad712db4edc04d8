// clk_qtr side of the control
//
// The configuration registers that the clk_dpd family uses are held here as a copy of the
// hclk record, written only by commands from the hclk side and all cleared by rst_sync.
// cfg_ready rises with the CONFIG_DONE command that ends a replay. Shadow table accesses
// go through the loader, capture reads through the capture unit's read port, and the
// correlator's delay updates go back to hclk over the update channel.

module dpd_ctrl #(
  parameter int TAPS = 3
) (
  input  logic               clk_qtr,
  input  logic               test_mode,
  input  logic               rst_sync,
  input  logic               scan_en,
  input  logic               cmd_request,
  output logic               cmd_acknowledge,
  input  logic               cmd_write,
  input  logic [15:0]        cmd_address,
  input  logic [31:0]        cmd_data,
  input  logic [dpd_map_pkg::GEN_BITS-1:0]         cmd_gen,
  output logic               reply_error,
  output logic [31:0]        reply_data,
  output logic               update_request,
  input  logic               update_acknowledge,
  output logic [10:0]        update_delay,
  output logic [dpd_map_pkg::GEN_BITS-1:0]         update_gen,
  output logic               cfg_ready,
  output logic               cfg_table_select,
  output logic [10:0]        cfg_env_delay,
  output logic [dpd_map_pkg::GEN_BITS-1:0]         cfg_delay_gen,
  output logic [7:0]         cfg_loop_delay,
  output logic [31:0]        cfg_corr_floor,
  output logic               cfg_corr_enable,
  output logic               cfg_update_enable,
  output logic [63:0]        cfg_fir_coef,
  output logic [767:0]       cfg_detrough,
  output logic               shadow_valid,
  output logic               shadow_write,
  output logic [1:0]         shadow_tap,
  output logic               shadow_parity,
  output logic               shadow_copy,
  output logic [7:0]         shadow_address,
  output logic [31:0]        shadow_data,
  input  logic [TAPS*32-1:0] shadow_read_data,
  output logic               capture_start,
  output logic               ctrl_read,
  output logic [1:0]         ctrl_macro,
  output logic [7:0]         ctrl_address,
  input  logic               capture_busy,
  input  logic               capture_done,
  input  logic [127:0]       capture_out_data,
  input  logic [127:0]       capture_fb_data,
  input  logic [63:0]        capture_supply_data,
  input  logic               correlator_busy,
  input  logic [383:0]       correlator_sums,
  input  logic               correlator_update_valid,
  input  logic [10:0]        correlator_update_delay,
  input  logic [dpd_map_pkg::GEN_BITS-1:0]         correlator_update_gen,
  input  logic               correlator_update_sent,
  input  logic               correlator_update_skipped,
  input  logic               correlator_update_saturated,
  input  logic [2:0]         correlator_peak_index
);

  logic request_sync;
  logic acknowledge_sync;
  logic config_write;
  logic [15:0] config_address;
  logic [31:0] config_data;
  logic [dpd_map_pkg::GEN_BITS-1:0] config_gen;
  logic [31:0] config_read_data;
  logic loader_start;
  logic loader_write;
  logic loader_done;
  logic [31:0] loader_read_data;

  // Synchronizers
  dpd_sync_bit u_request_sync (
    .clk      (clk_qtr),
    .reset    (rst_sync),
    .data_in  (cmd_request),
    .data_out (request_sync)
  );

  dpd_sync_bit u_acknowledge_sync (
    .clk      (clk_qtr),
    .reset    (rst_sync),
    .data_in  (update_acknowledge),
    .data_out (acknowledge_sync)
  );

  dpd_command_receiver u_receiver (
    .test_mode (test_mode),
    .clk_qtr                     (clk_qtr),
    .rst_sync                    (rst_sync),
    .request_sync                (request_sync),
    .cmd_write                   (cmd_write),
    .cmd_address                 (cmd_address),
    .cmd_data                    (cmd_data),
    .cmd_gen                     (cmd_gen),
    .cmd_acknowledge             (cmd_acknowledge),
    .reply_error                 (reply_error),
    .reply_data                  (reply_data),
    .cfg_ready                   (cfg_ready),
    .config_write                (config_write),
    .config_address              (config_address),
    .config_data                 (config_data),
    .config_gen                  (config_gen),
    .config_read_data            (config_read_data),
    .loader_start                (loader_start),
    .loader_write                (loader_write),
    .loader_done                 (loader_done),
    .loader_read_data            (loader_read_data),
    .capture_start               (capture_start),
    .ctrl_read                   (ctrl_read),
    .ctrl_macro                  (ctrl_macro),
    .ctrl_address                (ctrl_address),
    .capture_busy                (capture_busy),
    .capture_done                (capture_done),
    .capture_out_data            (capture_out_data),
    .capture_fb_data             (capture_fb_data),
    .capture_supply_data         (capture_supply_data),
    .correlator_busy             (correlator_busy),
    .correlator_sums             (correlator_sums),
    .correlator_update_sent      (correlator_update_sent),
    .correlator_update_skipped   (correlator_update_skipped),
    .correlator_update_saturated (correlator_update_saturated),
    .correlator_peak_index       (correlator_peak_index)
  );

  // Configuration copy for the clk_dpd family
  dpd_config_registers u_copy (
    .clk           (clk_qtr),
    .reset         (rst_sync),
    .scan_en       (scan_en),
    .write_enable  (config_write),
    .write_address (config_address),
    .write_data    (config_data),
    .write_gen     (config_gen),
    .read_address  (config_address),
    .read_data     (config_read_data),
    .corr_enable   (cfg_corr_enable),
    .update_enable (cfg_update_enable),
    .table_select  (cfg_table_select),
    .env_delay     (cfg_env_delay),
    .delay_gen     (cfg_delay_gen),
    .loop_delay    (cfg_loop_delay),
    .corr_floor    (cfg_corr_floor),
    .fir_coef      (cfg_fir_coef),
    .detrough      (cfg_detrough)
  );

  // Shadow bus address: tap, row parity and the bank word {row / 2, bin}
  dpd_loader #(
    .TAPS (TAPS)
  ) u_loader (
    .test_mode (test_mode),
    .clk_qtr          (clk_qtr),
    .rst_sync         (rst_sync),
    .scan_en          (scan_en),
    .start            (loader_start),
    .start_write      (loader_write),
    .start_tap        (config_address[12:11]),
    .start_parity     (config_address[7]),
    .start_copy       (!cfg_table_select),
    .start_address    ({config_address[10:8], config_address[6:2]}),
    .start_data       (config_data),
    .shadow_read_data (shadow_read_data),
    .shadow_valid     (shadow_valid),
    .shadow_write     (shadow_write),
    .shadow_tap       (shadow_tap),
    .shadow_parity    (shadow_parity),
    .shadow_copy      (shadow_copy),
    .shadow_address   (shadow_address),
    .shadow_data      (shadow_data),
    .done             (loader_done),
    .read_data        (loader_read_data)
  );

  dpd_update_sender u_update_sender (
    .test_mode (test_mode),
    .clk_qtr          (clk_qtr),
    .rst_sync         (rst_sync),
    .acknowledge_sync (acknowledge_sync),
    .update_valid     (correlator_update_valid),
    .new_delay        (correlator_update_delay),
    .new_gen          (correlator_update_gen),
    .update_request   (update_request),
    .update_delay     (update_delay),
    .update_gen       (update_gen)
  );

`ifndef SYNTHESIS
  // Checked only once the first reset has cleared the power-up state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk_qtr) begin
    if (rst_sync) begin
      reset_seen <= 1'b1;
    end
  end

  // Shadow copy rules
  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !shadow_valid || shadow_copy != cfg_table_select)
    else $error("shadow access to the live copy");

  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !(shadow_valid && !$past(shadow_valid))
      || (cfg_table_select == $past(cfg_table_select, 1) && cfg_table_select == $past(cfg_table_select, 2)))
    else $error("shadow access within two clk_qtr periods of a TABLE_SELECT change");

  // A pass takes over the macros at the edge that ends its capture
  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    $fell(capture_busy) |-> correlator_busy == $past(cfg_corr_enable))
    else $error("capture and correlator pass not back to back");
`endif

endmodule
