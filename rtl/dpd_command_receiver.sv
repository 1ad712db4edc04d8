// Command channel receiver on clk_qtr
//
// The receiver takes the held command fields when the synchronized request rises and
// executes the command: configuration writes and reads, CONFIG_DONE, status and
// correlator sum reads, capture start, capture reads through the capture unit's read
// port, and shadow table accesses through the loader. The reply is registered one cycle
// before the acknowledge rises and is held until the request has fallen.

module dpd_command_receiver
  import dpd_map_pkg::*;
(
  input  logic         clk_qtr,
  input  logic         test_mode,
  input  logic         rst_sync,
  input  logic         request_sync,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_address,
  input  logic [31:0]  cmd_data,
  input  logic [GEN_BITS-1:0]   cmd_gen,
  output logic         cmd_acknowledge,
  output logic         reply_error,
  output logic [31:0]  reply_data,
  output logic         cfg_ready,
  output logic         config_write,
  output logic [15:0]  config_address,
  output logic [31:0]  config_data,
  output logic [GEN_BITS-1:0]   config_gen,
  input  logic [31:0]  config_read_data,
  output logic         loader_start,
  output logic         loader_write,
  input  logic         loader_done,
  input  logic [31:0]  loader_read_data,
  output logic         capture_start,
  output logic         ctrl_read,
  output logic [1:0]   ctrl_macro,
  output logic [7:0]   ctrl_address,
  input  logic         capture_busy,
  input  logic         capture_done,
  input  logic [127:0] capture_out_data,
  input  logic [127:0] capture_fb_data,
  input  logic [63:0]  capture_supply_data,
  input  logic         correlator_busy,
  input  logic [383:0] correlator_sums,
  input  logic         correlator_update_sent,
  input  logic         correlator_update_skipped,
  input  logic         correlator_update_saturated,
  input  logic [2:0]   correlator_peak_index
);

  localparam logic [1:0] CAPTURE_READ_CYCLES = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    SHADOW,
    CAPTURE_READ,
    REPLY,
    HOLD
  } receiver_state_t;

  receiver_state_t state;
  logic command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic [GEN_BITS-1:0] command_gen;
  logic [1:0] read_count;
  logic engine_busy;
  logic table_command;
  logic capture_read_command;
  logic capture_request;
  logic shadow_go;
  logic capture_read_go;
  logic reply_load;
  logic reply_error_next;
  logic [31:0] reply_data_next;
  logic [31:0] status_word;
  logic [47:0] sum;
  logic [127:0] sample_word;
  logic [31:0] sample_lane;
  logic [11:0] supply_lane;
  logic [31:0] capture_lane;

  // Command fields, no reset, taken when the synchronized request rises
  always_ff @(posedge clk_qtr) begin
    if (state == IDLE && request_sync) begin
      command_write <= cmd_write;
      command_address <= cmd_address;
      command_data <= cmd_data;
      command_gen <= cmd_gen;
    end
  end

  // Command decode
  assign engine_busy = capture_busy || correlator_busy || capture_start;
  assign table_command = is_table(command_address);
  assign capture_read_command = !command_write && is_capture(command_address);
  assign capture_request = command_write && command_address == ADDRESS_CAPTURE && command_data[0];

  // A command takes at least four clk_qtr cycles from its execution to the next, so no
  // shadow access starts within two periods of a TABLE_SELECT change (asserted in dpd_ctrl).
  assign shadow_go = state == EXECUTE && table_command && cfg_ready;
  assign capture_read_go = state == EXECUTE && capture_read_command && cfg_ready && !engine_busy;

  // Status word; bit 6 belongs to hclk
  assign status_word = {21'd0, correlator_peak_index, cfg_ready, 1'b0, correlator_update_saturated,
                        correlator_update_skipped, correlator_update_sent, capture_done,
                        correlator_busy, capture_busy};

  // Correlator sums, low word then sign-extended high bits
  always_comb begin
    sum = correlator_sums[47:0];
    for (int k = 1; k < 8; k++) begin
      if (command_address[5:3] == 3'(k)) begin
        sum = correlator_sums[48 * k +: 48];
      end
    end
  end

  // Capture lanes
  always_comb begin
    sample_word = command_address[12] ? capture_fb_data : capture_out_data;
    sample_lane = sample_word[31:0];
    supply_lane = capture_supply_data[11:0];
    for (int l = 1; l < 4; l++) begin
      if (command_address[3:2] == 2'(l)) begin
        sample_lane = sample_word[32 * l +: 32];
        supply_lane = capture_supply_data[16 * l +: 12];
      end
    end
    capture_lane = command_address[13] ? {20'd0, supply_lane} : sample_lane;
  end

  // Reply
  always_comb begin
    reply_load = 1'b0;
    reply_error_next = 1'b0;
    reply_data_next = config_read_data;
    if (state == EXECUTE && !shadow_go && !capture_read_go) begin
      reply_load = 1'b1;
      if (command_write) begin
        if (command_address == ADDRESS_CAPTURE) begin
          reply_error_next = capture_request && (!cfg_ready || engine_busy);
        end else begin
          reply_error_next = !is_record(command_address) && command_address != ADDRESS_CONFIG_DONE;
        end
      end else if (command_address == ADDRESS_STATUS) begin
        reply_data_next = status_word;
      end else if (is_corr_sum(command_address)) begin
        reply_error_next = !cfg_ready || correlator_busy;
        reply_data_next = command_address[2] ? {{16{sum[47]}}, sum[47:32]} : sum[31:0];
      end else begin
        reply_error_next = !is_record(command_address) && command_address != ADDRESS_DELAY_GENERATION;
      end
    end else if (state == SHADOW && loader_done) begin
      reply_load = 1'b1;
      reply_data_next = loader_read_data;
    end else if (state == CAPTURE_READ && read_count == CAPTURE_READ_CYCLES) begin
      reply_load = 1'b1;
      reply_data_next = capture_lane;
    end
  end

  // Reply fields, no reset, held while the acknowledge is up
  always_ff @(posedge clk_qtr) begin
    if (reply_load) begin
      reply_error <= reply_error_next;
      reply_data <= reply_data_next;
    end
  end

  // Handshake and execution
  always_ff @(posedge clk_qtr) begin
    if (rst_sync) begin
      state <= IDLE;
      cmd_acknowledge <= 1'b0;
      read_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (shadow_go) begin
            state <= SHADOW;
          end else if (capture_read_go) begin
            state <= CAPTURE_READ;
          end else if (reply_load) begin
            state <= REPLY;
          end
          read_count <= '0;
        end
        SHADOW: begin
          if (loader_done) begin
            state <= REPLY;
          end
        end
        CAPTURE_READ: begin
          read_count <= read_count + 2'd1;
          if (read_count == CAPTURE_READ_CYCLES) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          state <= HOLD;
          cmd_acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            cmd_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Configuration copy writes
  assign config_write = state == EXECUTE && command_write && is_record(command_address);
  assign config_address = command_address;
  assign config_data = command_data;
  assign config_gen = command_gen;

  // Ready after the replay
  always_ff @(posedge clk_qtr) begin
    if (rst_sync) begin
      cfg_ready <= 1'b0;
    end else if (state == EXECUTE && command_write && command_address == ADDRESS_CONFIG_DONE) begin
      cfg_ready <= 1'b1;
    end
  end

  assign loader_start = shadow_go;
  assign loader_write = command_write;

  // Capture start pulse
  always_ff @(posedge clk_qtr) begin
    if (rst_sync) begin
      capture_start <= 1'b0;
    end else begin
      capture_start <= state == EXECUTE && capture_request && cfg_ready && !engine_busy;
    end
  end

  // Capture read port, held for three clk_qtr edges so that either read latency is covered
  always_ff @(posedge clk_qtr) begin
    if (rst_sync) begin
      ctrl_read <= 1'b0;
    end else if (capture_read_go) begin
      ctrl_read <= 1'b1;
    end else if (state == CAPTURE_READ && read_count == CAPTURE_READ_CYCLES) begin
      ctrl_read <= 1'b0;
    end
  end

  assign ctrl_macro = command_address[13:12];
  assign ctrl_address = command_address[11:4];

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

  // Receiver rules
  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !cmd_acknowledge || (reply_error == $past(reply_error) && reply_data == $past(reply_data)))
    else $error("reply fields changed while the acknowledge was up");

  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !ctrl_read || (!capture_busy && !correlator_busy))
    else $error("capture read while the capture unit or the correlator owns the macros");
`endif

endmodule
