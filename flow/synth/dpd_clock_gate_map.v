// dpd_clock_gate onto the kit's integrated clock gate, keeping the instance's own name

module dpd_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  `DPD_CLOCK_GATE_CELL _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
