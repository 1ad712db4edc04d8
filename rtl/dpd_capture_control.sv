// Capture sequencer on clk_qtr: start, macro writes, busy and done.
//
// The start pulse is taken at a clk_qtr edge, and the cycle after it is clk_qtr cycle 0 of the
// capture (clk_dpd cycle t0 in its first phase). Each packer completes a word at a clk_qtr edge,
// and the sequencer writes it at the next one: output words in cycles 3 to 258, feedback words
// floor(L/4) + 1 cycles later, and supply words in every second cycle from 2 to 512. The capture
// ends after the last supply word.

module dpd_capture_control (
  input  logic       clk,
  input  logic       rst_sync,
  input  logic       capture_start,
  input  logic [7:0] cfg_loop_delay,
  output logic       capture_busy,
  output logic       capture_done,
  output logic       capture_end,
  output logic       second_period,
  output logic [1:0] feedback_select,
  output logic       output_write,
  output logic [7:0] output_address,
  output logic       feedback_write,
  output logic [7:0] feedback_address,
  output logic       supply_write,
  output logic [7:0] supply_address
);

  logic [9:0] count;
  logic [6:0] feedback_begin;

  assign second_period = count[0];

  // Busy, done and write enables
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      capture_end <= 1'b0;
      output_write <= 1'b0;
      feedback_write <= 1'b0;
      supply_write <= 1'b0;
    end else if (capture_start) begin
      capture_busy <= 1'b1;
      capture_done <= 1'b0;
      capture_end <= 1'b0;
      output_write <= 1'b0;
      feedback_write <= 1'b0;
      supply_write <= 1'b0;
    end else if (capture_busy) begin
      if (count == 10'd2) begin
        output_write <= 1'b1;
      end else if (output_write && output_address == 8'd255) begin
        output_write <= 1'b0;
      end

      if (count == {3'b000, feedback_begin}) begin
        feedback_write <= 1'b1;
      end else if (feedback_write && feedback_address == 8'd255) begin
        feedback_write <= 1'b0;
      end

      supply_write <= count[0] & ~count[9];

      if (supply_write && supply_address == 8'd255) begin
        capture_end <= 1'b1;
      end

      if (capture_end) begin
        capture_busy <= 1'b0;
        capture_done <= 1'b1;
        capture_end <= 1'b0;
      end
    end
  end

  // Cycle count, addresses and loop delay
  always_ff @(posedge clk) begin
    if (capture_start) begin
      count <= '0;
      feedback_select <= cfg_loop_delay[1:0];
      feedback_begin <= {1'b0, cfg_loop_delay[7:2]} + 7'd3;
      output_address <= '0;
      feedback_address <= '0;
      supply_address <= '0;
    end else begin
      count <= count + 10'd1;
      if (output_write) begin
        output_address <= output_address + 8'd1;
      end
      if (feedback_write) begin
        feedback_address <= feedback_address + 8'd1;
      end
      if (supply_write) begin
        supply_address <= supply_address + 8'd1;
      end
    end
  end

endmodule
