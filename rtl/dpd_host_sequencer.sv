// Host sequencer on hclk
//
// After hresetn the sequencer holds every access until it knows the state of the clk_dpd
// family. If that family is configured it reads the record back from the clk_qtr copy,
// and if it has just left reset it replays the record, TABLE_SELECT first and CONFIG_DONE
// last. A readback that the family's reset cuts short clears the record, which is then
// replayed with its reset values. In service, accesses that need the clk_qtr side go over the command channel one
// at a time, and an update from the correlator is applied only if its generation is the
// record's, so a software write of ENV_DELAY made after the capture started wins.

module dpd_host_sequencer
  import dpd_map_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic        hclk,
  input  logic        test_mode,
  input  logic        hrst,
  input  logic        alive_sync,
  input  logic        cfg_ready_sync,
  input  logic        acknowledge_sync,
  input  logic        update_request_sync,
  output logic        alive_ok,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_word,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        record_write_enable,
  output logic [15:0] record_write_address,
  output logic [31:0] record_write_data,
  output logic [GEN_BITS-1:0]  record_write_gen,
  output logic [15:0] record_read_address,
  output logic        record_reset,
  input  logic [31:0] record_read_data,
  input  logic [GEN_BITS-1:0]  record_gen,
  output logic        sender_start,
  output logic        sender_write,
  output logic [15:0] sender_address,
  output logic [31:0] sender_data,
  output logic [GEN_BITS-1:0]  sender_gen,
  input  logic        sender_idle,
  input  logic        sender_done,
  input  logic        sender_aborted,
  input  logic        reply_error,
  input  logic [31:0] reply_data,
  input  logic [10:0] update_delay,
  input  logic [GEN_BITS-1:0]  update_gen,
  output logic        update_acknowledge
);

  // Long enough for a command caught by hresetn to be acknowledged and released
  localparam logic [3:0] START_CYCLES = 4'd15;
  localparam logic [2:0] ALIVE_CYCLES = 3'd4;
  localparam logic [6:0] LAST_READBACK_STEP = 7'd72;
  localparam logic [6:0] LAST_REPLAY_STEP = 7'd73;

  typedef enum logic [2:0] {
    START,
    OFFLINE,
    REPLAY,
    READBACK,
    READY
  } host_state_t;

  host_state_t state;
  logic [3:0] start_count;
  logic [2:0] alive_count;
  logic [6:0] step;
  logic [15:0] step_address;
  logic access_active;
  logic update_dropped;
  logic held;
  logic tap_present;
  logic writable;
  logic readable;
  logic bad;
  logic local_read;
  logic capture_local;
  logic record_write;
  logic status_read;
  logic offline_access;
  logic access_take;
  logic update_seen;
  logic update_take;
  logic update_match;
  logic [31:0] status_word;

  // Alive qualification. The acknowledge and the update request are trusted only after
  // alive has been high for four cycles, so that their synchronizers show the values that
  // the reset of the clk_dpd family left behind.
  always_ff @(posedge hclk) begin
    if (hrst || !alive_sync) begin
      alive_count <= '0;
    end else if (alive_count != ALIVE_CYCLES) begin
      alive_count <= alive_count + 3'd1;
    end
  end

  assign alive_ok = alive_sync && alive_count == ALIVE_CYCLES;

  // Replay and readback order
  always_comb begin
    if (step == 7'd0) begin
      step_address = ADDRESS_TABLE_SELECT;
    end else if (step == 7'd1) begin
      step_address = ADDRESS_CTRL;
    end else if (step == 7'd2) begin
      step_address = ADDRESS_ENV_DELAY;
    end else if (step == 7'd3) begin
      step_address = ADDRESS_LOOP_DELAY;
    end else if (step == 7'd4) begin
      step_address = ADDRESS_CORR_FLOOR;
    end else if (step < 7'd9) begin
      step_address = 16'h0020 + {7'd0, step - 7'd5, 2'd0};
    end else if (step <= LAST_READBACK_STEP) begin
      step_address = 16'h0100 + {7'd0, step - 7'd9, 2'd0};
    end else begin
      step_address = ADDRESS_CONFIG_DONE;
    end
  end

  // Access decode
  assign tap_present = 32'(access_address[12:11]) < TAPS;
  assign writable = is_record(access_address)
                 || access_address == ADDRESS_CAPTURE
                 || (is_table(access_address) && tap_present);
  assign readable = is_record(access_address)
                 || access_address == ADDRESS_ID
                 || access_address == ADDRESS_STATUS
                 || is_corr_sum(access_address)
                 || access_address == ADDRESS_CAPTURE
                 || (is_table(access_address) && tap_present)
                 || is_capture(access_address);
  assign bad = !access_word || (access_write ? !writable : !readable);
  assign local_read = !access_write && (is_record(access_address) || access_address == ADDRESS_ID);
  assign capture_local = access_address == ADDRESS_CAPTURE && !(access_write && access_wdata[0]);
  assign record_write = access_write && is_record(access_address);
  assign status_read = !access_write && access_address == ADDRESS_STATUS;

  assign held = state == START || state == REPLAY || state == READBACK;
  assign offline_access = access_valid && !access_active && !held
                       && (bad || local_read || capture_local || state == OFFLINE);

  // Update receiver
  assign update_seen = update_request_sync && alive_ok;
  assign update_take = state == READY && update_seen && !update_acknowledge && sender_idle;
  assign update_match = update_gen == record_gen;

  // Accesses that use the command channel
  assign access_take = state == READY && access_valid && !access_active && sender_idle && !update_take
                    && !bad && !local_read && !capture_local;

  // Service state
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= START;
      start_count <= '0;
      step <= '0;
    end else begin
      case (state)
        START: begin
          if (start_count != START_CYCLES) begin
            start_count <= start_count + 4'd1;
          end else if (!alive_ok) begin
            state <= OFFLINE;
          end else if (!acknowledge_sync && cfg_ready_sync) begin
            state <= READBACK;
          end else if (!acknowledge_sync) begin
            state <= REPLAY;
          end
          step <= '0;
        end
        OFFLINE: begin
          if (alive_ok && !acknowledge_sync && cfg_ready_sync) begin
            state <= READBACK;
          end else if (alive_ok && !acknowledge_sync) begin
            state <= REPLAY;
          end
          step <= '0;
        end
        REPLAY: begin
          if (!alive_ok) begin
            state <= OFFLINE;
          end else if (sender_done) begin
            step <= step + 7'd1;
            if (step == LAST_REPLAY_STEP) begin
              state <= READY;
            end
          end
        end
        READBACK: begin
          if (!alive_ok) begin
            state <= OFFLINE;
          end else if (sender_done) begin
            step <= step + 7'd1;
            if (step == LAST_READBACK_STEP) begin
              state <= READY;
            end
          end
        end
        default: begin
          if (!alive_ok) begin
            state <= OFFLINE;
          end
        end
      endcase
    end
  end

  // Access on the command channel
  always_ff @(posedge hclk) begin
    if (hrst) begin
      access_active <= 1'b0;
    end else if (access_take) begin
      access_active <= 1'b1;
    end else if (sender_done || sender_aborted) begin
      access_active <= 1'b0;
    end
  end

  // Command to send
  always_comb begin
    sender_start = 1'b0;
    sender_write = 1'b1;
    sender_address = step_address;
    sender_data = record_read_data;
    sender_gen = record_gen;
    if (state == REPLAY) begin
      sender_start = sender_idle && alive_ok;
    end else if (state == READBACK) begin
      sender_start = sender_idle && alive_ok;
      sender_write = 1'b0;
      if (step_address == ADDRESS_ENV_DELAY) begin
        sender_address = ADDRESS_DELAY_GENERATION;
      end
    end else if (update_take) begin
      sender_start = update_match;
      sender_address = ADDRESS_ENV_DELAY;
      sender_data = {21'd0, update_delay};
      sender_gen = record_gen + GEN_BITS'(1);
    end else begin
      sender_start = access_take;
      sender_write = access_write;
      sender_address = access_address;
      sender_data = access_wdata;
      if (access_write && access_address == ADDRESS_ENV_DELAY) begin
        sender_gen = record_gen + GEN_BITS'(1);
      end
    end
  end

  // Record writes
  always_comb begin
    record_write_enable = 1'b0;
    record_write_address = access_address;
    record_write_data = access_wdata;
    record_write_gen = record_gen + GEN_BITS'(1);
    if (state == READBACK) begin
      record_write_enable = sender_done;
      record_write_address = step_address;
      record_write_data = reply_data;
      record_write_gen = reply_data[11 +: GEN_BITS];
    end else if (update_take) begin
      record_write_enable = update_match;
      record_write_address = ADDRESS_ENV_DELAY;
      record_write_data = {21'd0, update_delay};
    end else if (record_write) begin
      record_write_enable = access_take || (offline_access && !bad && state == OFFLINE);
    end
  end

  assign record_read_address = state == REPLAY ? step_address : access_address;

  // The words read back so far came from a configuration that the family has just lost
  assign record_reset = state == READBACK && !alive_ok;

  // Update acknowledge
  always_ff @(posedge hclk) begin
    if (hrst) begin
      update_acknowledge <= 1'b0;
    end else if (update_take) begin
      update_acknowledge <= 1'b1;
    end else if (!update_request_sync || !alive_ok) begin
      update_acknowledge <= 1'b0;
    end
  end

  // STATUS: ready and the sticky drop flag come from hclk while out of service
  assign status_word = state == READY ? {reply_data[31:7], update_dropped, reply_data[5:0]}
                                      : {25'd0, update_dropped, 6'd0};

  // Access response
  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = record_read_data;
    if (offline_access) begin
      access_done = 1'b1;
      if (bad) begin
        access_error = 1'b1;
      end else if (access_address == ADDRESS_ID) begin
        access_rdata = ID_VALUE;
      end else if (status_read) begin
        access_rdata = status_word;
      end else if (capture_local) begin
        access_rdata = '0;
      end else if (!local_read && !record_write) begin
        access_error = 1'b1;
      end
    end else if (access_active && (sender_done || sender_aborted)) begin
      access_done = 1'b1;
      access_error = sender_aborted || reply_error;
      access_rdata = status_read ? status_word : reply_data;
    end
  end

  // Sticky drop flag, cleared by a STATUS read; a drop in the same cycle stays
  always_ff @(posedge hclk) begin
    if (hrst) begin
      update_dropped <= 1'b0;
    end else if (update_take && !update_match) begin
      update_dropped <= 1'b1;
    end else if (access_done && !access_error && status_read) begin
      update_dropped <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Checked only once the first reset has cleared the power-up state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge hclk) begin
    if (hrst) begin
      reset_seen <= 1'b1;
    end
  end

  // Service rules
  assert property (@(posedge hclk) disable iff (test_mode || hrst || !reset_seen)
    !(state == START || state == REPLAY || state == READBACK) || !access_done)
    else $error("access answered during start, replay or readback");

  assert property (@(posedge hclk) disable iff (test_mode || hrst || !reset_seen)
    !sender_start || alive_ok || state == READY)
    else $error("command started while the clk_dpd family was out of service");

  assert property (@(posedge hclk) disable iff (test_mode || hrst || !reset_seen)
    !(access_done && !access_error && is_table(access_address)) || state == READY)
    else $error("table access answered OKAY out of service");
`endif

endmodule
