// Divided clocks, reset synchronizers and reset sequencer
//
// A 2-bit counter on clk_dpd drives two clock gates that give clk_half (every second
// edge) and clk_qtr (every fourth edge). The synchronized rst_n holds the counter
// cleared, then lets it run eight cycles with rst_sync still asserted, and releases
// rst_sync from one register in a phase-3 cycle, so clk_dpd, clk_half and clk_qtr leave
// reset at the same edge. In test mode both divided clocks are clk_dpd and both resets
// come straight from their pins. The AHB slave also gets the hresetn pin's level as sampled
// at each hclk edge.

module dpd_clock_reset (
  input  logic       clk_dpd,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] phase,
  output logic       rst_sync,
  output logic       alive,
  output logic       hrst,
  output logic       hresetn_level
);

  localparam logic [3:0] RUN_CYCLES = 4'd8;

  logic rst_n_synced;
  logic rst_n_stage_1;
  logic rst_n_stage_2;
  logic reset_held;
  logic [3:0] run_count;
  logic run_done;
  logic release_next;
  logic rst_sync_reg;
  logic hresetn_synced;
  logic hresetn_stage_1;
  logic hresetn_stage_2;

  // rst_n synchronizer
  dpd_reset_sync u_rst_sync (
    .clk         (clk_dpd),
    .reset_n_in  (rst_n),
    .reset_n_out (rst_n_synced)
  );

  // Two plain flops keep the asynchronous assertion away from synchronous-reset logic.
  always_ff @(posedge clk_dpd) begin
    rst_n_stage_1 <= rst_n_synced;
    rst_n_stage_2 <= rst_n_stage_1;
  end

  assign reset_held = ~rst_n_stage_2;

  // Divider
  always_ff @(posedge clk_dpd) begin
    if (reset_held) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  dpd_clock_gate u_half_gate (
    .clk         (clk_dpd),
    .enable      (phase[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  dpd_clock_gate u_qtr_gate (
    .clk         (clk_dpd),
    .enable      (phase == 2'd3),
    .test_enable (test_mode),
    .gated_clk   (clk_qtr)
  );

  // Reset sequencer
  always_ff @(posedge clk_dpd) begin
    if (reset_held) begin
      run_count <= 4'd0;
    end else if (!run_done) begin
      run_count <= run_count + 4'd1;
    end
  end

  assign run_done = run_count == RUN_CYCLES;

  // Release is loaded in a phase-2 cycle, so rst_sync is low from the next phase-3 cycle.
  always_comb begin
    if (reset_held) begin
      release_next = 1'b0;
    end else if (run_done && phase == 2'd2) begin
      release_next = 1'b1;
    end else begin
      release_next = ~rst_sync_reg;
    end
  end

  always_ff @(posedge clk_dpd) begin
    rst_sync_reg <= ~release_next;
    alive <= release_next;
  end

  assign rst_sync = test_mode ? ~rst_n : rst_sync_reg;

  // hresetn synchronizer
  dpd_reset_sync u_hrst_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .reset_n_out (hresetn_synced)
  );

  always_ff @(posedge hclk) begin
    hresetn_stage_1 <= hresetn_synced;
    hresetn_stage_2 <= hresetn_stage_1;
  end

  assign hrst = test_mode ? ~hresetn : ~hresetn_stage_2;

  // hresetn level for the AHB slave. AHB-Lite releases hresetn just after an hclk edge, so
  // this flop sees the release at the next edge, in time for a transfer started in that
  // cycle. Only the assertion is asynchronous, and whichever value a sample taken during it
  // settles to, the slave drops the transfer that it holds.
  always_ff @(posedge hclk) begin
    hresetn_level <= hresetn;
  end

`ifndef SYNTHESIS
  // Release rule, checked once the first synchronized reset has cleared the power-up state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk_dpd) begin
    if (reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk_dpd) disable iff (test_mode || !reset_seen)
    reset_held |=> rst_sync_reg && phase == 2'd0)
    else $error("rst_sync or the divider not held while rst_n is synchronized low");

  assert property (@(posedge clk_dpd) disable iff (test_mode || !reset_seen)
    $fell(rst_sync_reg) |-> phase == 2'd3)
    else $error("rst_sync released outside a phase-3 cycle");

  assert property (@(posedge clk_dpd) disable iff (test_mode || !reset_seen)
    $fell(rst_sync_reg) |-> !$past(reset_held, 1) && !$past(reset_held, 2)
      && !$past(reset_held, 3) && !$past(reset_held, 4) && !$past(reset_held, 5)
      && !$past(reset_held, 6) && !$past(reset_held, 7) && !$past(reset_held, 8))
    else $error("rst_sync released before the divider ran eight cycles");

  assert property (@(posedge clk_dpd) disable iff (test_mode || !reset_seen)
    $rose(rst_sync_reg) |-> $past(reset_held))
    else $error("rst_sync asserted without a synchronized rst_n");

  assert property (@(posedge clk_dpd) disable iff (test_mode || !reset_seen)
    alive == !rst_sync_reg)
    else $error("alive differs from the inverse of rst_sync");
`endif

endmodule
