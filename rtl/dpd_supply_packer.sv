// Packs four 12-bit supply estimates, one per slot, into a capture word per two clk_qtr periods

module dpd_supply_packer (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [1:0]  phase,
  input  logic        second_period,
  input  logic [11:0] supply,
  output logic [47:0] hold
);

  logic [47:0] word;

  // One lane per slot, taken in the slot's first cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (phase == {lane[0], 1'b0} && second_period == lane[1]) begin
        word[12*lane +: 12] <= supply;
      end
    end
  end

  // Loaded in phase 3 of the second period and written by the macro at the next clk_qtr
  // edge, so the path to the macro is a 4-cycle multicycle path like the sample packers'.
  always_ff @(posedge clk) begin
    if (phase == 2'd3 && second_period) begin
      hold <= word;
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
  ) else $error("supply holding register loaded outside phase 3");
`endif

endmodule
