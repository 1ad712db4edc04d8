// Update channel sender on clk_qtr, four-phase with level request and acknowledge
//
// The correlator's new delay and the generation it was measured against are held from
// one cycle before the request rises until the acknowledge has fallen. An update that
// arrives while the channel is busy is not sent.

module dpd_update_sender (
  input  logic        clk_qtr,
  input  logic        test_mode,
  input  logic        rst_sync,
  input  logic        acknowledge_sync,
  input  logic        update_valid,
  input  logic [10:0] new_delay,
  input  logic [dpd_map_pkg::GEN_BITS-1:0]  new_gen,
  output logic        update_request,
  output logic [10:0] update_delay,
  output logic [dpd_map_pkg::GEN_BITS-1:0]  update_gen
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RELEASE
  } update_state_t;

  update_state_t state;

  // Handshake
  always_ff @(posedge clk_qtr) begin
    if (rst_sync) begin
      state <= IDLE;
      update_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (update_valid) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= WAIT;
          update_request <= 1'b1;
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state <= RELEASE;
            update_request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Update fields, no reset
  always_ff @(posedge clk_qtr) begin
    if (state == IDLE && update_valid) begin
      update_delay <= new_delay;
      update_gen <= new_gen;
    end
  end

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

  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !update_request || (update_delay == $past(update_delay) && update_gen == $past(update_gen)))
    else $error("update fields changed while the request was up");
`endif

endmodule
