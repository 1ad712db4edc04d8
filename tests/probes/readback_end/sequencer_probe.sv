// Probe of the host sequencer for tests/probes/readback_end/run.sh: prints each change of the
// service state and of alive_ok, and each cycle of record_reset, with the simulation time.
// It is bound into dpd_host_sequencer and reads only that module's own signals.
module sequencer_probe (
  input logic       hclk,
  input logic [2:0] state,
  input logic       alive_ok,
  input logic       record_reset,
  input logic [6:0] step
);
  logic [2:0] last_state;
  logic last_alive;
  always @(posedge hclk) begin
    if (state !== last_state) begin
      $display("PROBE %0t state %0d %0d step %0d", $time, last_state, state, step);
    end
    if (alive_ok !== last_alive) begin
      $display("PROBE %0t alive_ok %b %b state %0d", $time, last_alive, alive_ok, state);
    end
    if (record_reset === 1'b1) begin
      $display("PROBE %0t record_reset state %0d step %0d", $time, state, step);
    end
    last_state <= state;
    last_alive <= alive_ok;
  end
endmodule

bind dpd_host_sequencer sequencer_probe u_sequencer_probe (
  .hclk(hclk), .state(state), .alive_ok(alive_ok), .record_reset(record_reset), .step(step)
);
