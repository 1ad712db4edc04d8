// Command channel sender on hclk, four-phase with level request and acknowledge
//
// A start loads the command fields, and the request rises in the next cycle so that the
// fields are settled before the request crosses. The reply is taken when the synchronized
// acknowledge rises, and the sender is idle again once the acknowledge has fallen. When
// the clk_dpd family goes out of service the request is dropped at once.

module dpd_command_sender (
  input  logic        hclk,
  input  logic        test_mode,
  input  logic        hrst,
  input  logic        alive_ok,
  input  logic        acknowledge_sync,
  input  logic        start,
  input  logic        start_write,
  input  logic [15:0] start_address,
  input  logic [31:0] start_data,
  input  logic [dpd_map_pkg::GEN_BITS-1:0]  start_gen,
  output logic        idle,
  output logic        done,
  output logic        aborted,
  output logic        cmd_request,
  output logic        cmd_write,
  output logic [15:0] cmd_address,
  output logic [31:0] cmd_data,
  output logic [dpd_map_pkg::GEN_BITS-1:0]  cmd_gen
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RELEASE
  } sender_state_t;

  sender_state_t state;

  assign idle = state == IDLE;
  assign done = state == WAIT && alive_ok && acknowledge_sync;
  assign aborted = (state == ISSUE || state == WAIT) && !alive_ok;

  // Handshake
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= IDLE;
      cmd_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (alive_ok) begin
            state <= WAIT;
            cmd_request <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (!alive_ok) begin
            state <= IDLE;
            cmd_request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= RELEASE;
            cmd_request <= 1'b0;
          end
        end
        default: begin
          if (!alive_ok || !acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Command fields, no reset: they must stay as launched while the other side reads them
  always_ff @(posedge hclk) begin
    if (state == IDLE && start) begin
      cmd_write <= start_write;
      cmd_address <= start_address;
      cmd_data <= start_data;
      cmd_gen <= start_gen;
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

  // Fields held while the request is up
  assert property (@(posedge hclk) disable iff (test_mode || hrst || !reset_seen)
    !cmd_request || (cmd_write == $past(cmd_write) && cmd_address == $past(cmd_address)
      && cmd_data == $past(cmd_data) && cmd_gen == $past(cmd_gen)))
    else $error("command fields changed while the request was up");

  assert property (@(posedge hclk) disable iff (test_mode || hrst || !reset_seen)
    !start || idle)
    else $error("command started while the sender was busy");
`endif

endmodule
