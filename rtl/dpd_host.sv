// hclk side of the control
//
// The record of every configuration register lives here and answers AHB reads directly.
// Everything that needs the clk_qtr side goes over the command channel, whose request and
// acknowledge are levels synchronized by dpd_sync_bit, with fields that are held while
// the level is up. The update channel from the correlator works the same way in the
// other direction.

module dpd_host #(
  parameter int TAPS = 3
) (
  input  logic        hclk,
  input  logic        test_mode,
  input  logic        hrst,
  input  logic        hresetn_level,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        cmd_request,
  input  logic        cmd_acknowledge,
  output logic        cmd_write,
  output logic [15:0] cmd_address,
  output logic [31:0] cmd_data,
  output logic [dpd_map_pkg::GEN_BITS-1:0]  cmd_gen,
  input  logic        reply_error,
  input  logic [31:0] reply_data,
  input  logic        update_request,
  output logic        update_acknowledge,
  input  logic [10:0] update_delay,
  input  logic [dpd_map_pkg::GEN_BITS-1:0]  update_gen,
  input  logic        alive,
  input  logic        cfg_ready
);

  logic alive_sync;
  logic cfg_ready_sync;
  logic acknowledge_sync;
  logic update_request_sync;
  logic alive_ok;
  logic access_valid;
  logic access_write;
  logic access_word;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic access_done;
  logic access_error;
  logic [31:0] access_rdata;
  logic record_write_enable;
  logic [15:0] record_write_address;
  logic [31:0] record_write_data;
  logic [dpd_map_pkg::GEN_BITS-1:0] record_write_gen;
  logic [15:0] record_read_address;
  logic record_reset;
  logic [31:0] record_read_data;
  logic [dpd_map_pkg::GEN_BITS-1:0] record_gen;
  logic sender_start;
  logic sender_write;
  logic [15:0] sender_address;
  logic [31:0] sender_data;
  logic [dpd_map_pkg::GEN_BITS-1:0] sender_gen;
  logic sender_idle;
  logic sender_done;
  logic sender_aborted;

  // Synchronizers
  dpd_sync_bit u_alive_sync (
    .clk      (hclk),
    .reset    (hrst),
    .data_in  (alive),
    .data_out (alive_sync)
  );

  dpd_sync_bit u_cfg_ready_sync (
    .clk      (hclk),
    .reset    (hrst),
    .data_in  (cfg_ready),
    .data_out (cfg_ready_sync)
  );

  dpd_sync_bit u_acknowledge_sync (
    .clk      (hclk),
    .reset    (hrst),
    .data_in  (cmd_acknowledge),
    .data_out (acknowledge_sync)
  );

  dpd_sync_bit u_update_request_sync (
    .clk      (hclk),
    .reset    (hrst),
    .data_in  (update_request),
    .data_out (update_request_sync)
  );

  dpd_ahb_slave u_slave (
    .hclk           (hclk),
    .hrst           (hrst),
    .hresetn_level  (hresetn_level),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  dpd_host_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .test_mode (test_mode),
    .hclk                 (hclk),
    .hrst                 (hrst),
    .alive_sync           (alive_sync),
    .cfg_ready_sync       (cfg_ready_sync),
    .acknowledge_sync     (acknowledge_sync),
    .update_request_sync  (update_request_sync),
    .alive_ok             (alive_ok),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_word          (access_word),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .record_write_enable  (record_write_enable),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .record_write_gen     (record_write_gen),
    .record_read_address  (record_read_address),
    .record_reset         (record_reset),
    .record_read_data     (record_read_data),
    .record_gen           (record_gen),
    .sender_start         (sender_start),
    .sender_write         (sender_write),
    .sender_address       (sender_address),
    .sender_data          (sender_data),
    .sender_gen           (sender_gen),
    .sender_idle          (sender_idle),
    .sender_done          (sender_done),
    .sender_aborted       (sender_aborted),
    .reply_error          (reply_error),
    .reply_data           (reply_data),
    .update_delay         (update_delay),
    .update_gen           (update_gen),
    .update_acknowledge   (update_acknowledge)
  );

  // Record of the configuration, read only through its read port
  /* verilator lint_off PINCONNECTEMPTY */
  dpd_config_registers u_record (
    .clk           (hclk),
    .reset         (hrst || record_reset),
    .scan_en       (scan_en),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .write_gen     (record_write_gen),
    .read_address  (record_read_address),
    .read_data     (record_read_data),
    .corr_enable   (),
    .update_enable (),
    .table_select  (),
    .env_delay     (),
    .delay_gen     (record_gen),
    .loop_delay    (),
    .corr_floor    (),
    .fir_coef      (),
    .detrough      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dpd_command_sender u_sender (
    .test_mode (test_mode),
    .hclk             (hclk),
    .hrst             (hrst),
    .alive_ok         (alive_ok),
    .acknowledge_sync (acknowledge_sync),
    .start            (sender_start),
    .start_write      (sender_write),
    .start_address    (sender_address),
    .start_data       (sender_data),
    .start_gen        (sender_gen),
    .idle             (sender_idle),
    .done             (sender_done),
    .aborted          (sender_aborted),
    .cmd_request      (cmd_request),
    .cmd_write        (cmd_write),
    .cmd_address      (cmd_address),
    .cmd_data         (cmd_data),
    .cmd_gen          (cmd_gen)
  );

endmodule
