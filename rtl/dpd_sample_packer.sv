// Packs four 32-bit samples, one per clk_dpd cycle, into a capture word per clk_qtr period

module dpd_sample_packer (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic [31:0]  sample,
  output logic [127:0] hold
);

  logic [95:0] word;

  // Lanes 0 to 2 by phase
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (phase == 2'(lane)) begin
        word[32*lane +: 32] <= sample;
      end
    end
  end

  // The macro writes this register at the clk_qtr edge four cycles after it loads, so the
  // path to the macro is a 4-cycle multicycle path qualified by the phase-3 load.
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      hold <= {sample, word};
    end
  end

`ifndef SYNTHESIS
  // The gated clock can first run long after power-up, and on its first edge $past holds
  // no sample of this clock, so the check starts from its second edge. Scan shift loads the
  // register in every cycle, so the check is off in test mode.
  logic clock_seen;

  initial begin
    clock_seen = 1'b0;
  end

  always @(posedge clk) begin
    clock_seen <= 1'b1;
  end

  hold_loads_in_phase_3 : assert property (
    @(posedge clk) disable iff (test_mode || !clock_seen)
    !$stable(hold) |-> $past(phase) == 2'd3
  ) else $error("capture holding register loaded outside phase 3");
`endif

endmodule
