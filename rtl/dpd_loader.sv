// Table loader on clk_qtr, driving the shadow bus for one word access at a time
//
// The loader raises the bus with its fields and holds it for two clk_qtr periods. Each
// tile takes the bus in phase 2 of the first period, accesses its shadow macro in phase 3
// and registers the read word in the following phase 0, so the loader takes the selected
// tap's read word at the edge that ends the second period.

module dpd_loader #(
  parameter int TAPS = 3
) (
  input  logic               clk_qtr,
  input  logic               test_mode,
  input  logic               rst_sync,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_write,
  input  logic [1:0]         start_tap,
  input  logic               start_parity,
  input  logic               start_copy,
  input  logic [7:0]         start_address,
  input  logic [31:0]        start_data,
  input  logic [TAPS*32-1:0] shadow_read_data,
  output logic               shadow_valid,
  output logic               shadow_write,
  output logic [1:0]         shadow_tap,
  output logic               shadow_parity,
  output logic               shadow_copy,
  output logic [7:0]         shadow_address,
  output logic [31:0]        shadow_data,
  output logic               done,
  output logic [31:0]        read_data
);

  logic gated_clk;
  logic second_period;
  logic [31:0] tap_read_data;

  dpd_clock_gate u_gate (
    .clk         (clk_qtr),
    .enable      (start | shadow_valid | done | rst_sync),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bus hold
  always_ff @(posedge gated_clk) begin
    if (rst_sync) begin
      shadow_valid <= 1'b0;
      second_period <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (shadow_valid) begin
        second_period <= 1'b1;
        if (second_period) begin
          shadow_valid <= 1'b0;
          second_period <= 1'b0;
          done <= 1'b1;
        end
      end else if (start) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  // Bus fields
  always_ff @(posedge gated_clk) begin
    if (start && !shadow_valid) begin
      shadow_write <= start_write;
      shadow_tap <= start_tap;
      shadow_parity <= start_parity;
      shadow_copy <= start_copy;
      shadow_address <= start_address;
      shadow_data <= start_data;
    end
  end

  // Read word of the addressed tap
  always_comb begin
    tap_read_data = shadow_read_data[31:0];
    for (int k = 1; k < TAPS; k++) begin
      if (32'(shadow_tap) == k) begin
        tap_read_data = shadow_read_data[32 * k +: 32];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (shadow_valid && second_period) begin
      read_data <= tap_read_data;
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

  // Bus rules
  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !(shadow_valid && !$past(shadow_valid)) || $past(start))
    else $error("shadow bus raised without a start");

  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !($past(shadow_valid) && !$past(shadow_valid, 2)) || shadow_valid)
    else $error("shadow bus held for less than two clk_qtr periods");

  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !(shadow_valid && $past(shadow_valid)) || (shadow_write == $past(shadow_write)
      && shadow_tap == $past(shadow_tap) && shadow_parity == $past(shadow_parity)
      && shadow_copy == $past(shadow_copy) && shadow_address == $past(shadow_address)
      && shadow_data == $past(shadow_data)))
    else $error("shadow bus fields changed while the bus was held");

  assert property (@(posedge clk_qtr) disable iff (test_mode || rst_sync || !reset_seen)
    !start || (!shadow_valid && !done))
    else $error("loader started while busy");
`endif

endmodule
