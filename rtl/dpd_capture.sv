// Captures of the DAC output, the feedback input and the supply estimate.
//
// Three packers on a gated clk_dpd collect four samples to a word, and the sequencer on a gated
// clk_qtr writes each word into its macro at the clk_qtr edge after the packer completes it. The
// feedback first passes a register line of 3 - (L mod 4) cycles, which, with the input register,
// puts each feedback word on a clk_qtr boundary floor(L/4) + 1 periods after the output word.
// Outside a capture the macros serve reads, the correlator's ahead of the control unit's.

module dpd_capture (
  input  logic         clk_dpd,
  input  logic         test_mode,
  input  logic         clk_qtr,
  input  logic         rst_sync,
  input  logic [1:0]   phase,
  input  logic         scan_en,
  input  logic [15:0]  capture_dac_i,
  input  logic [15:0]  capture_dac_q,
  input  logic [11:0]  capture_supply,
  input  logic [15:0]  fb_sample_i,
  input  logic [15:0]  fb_sample_q,
  input  logic [7:0]   cfg_loop_delay,
  input  logic         capture_start,
  input  logic         ctrl_read,
  input  logic [1:0]   ctrl_macro,
  input  logic [7:0]   ctrl_address,
  input  logic         corr_read,
  input  logic [7:0]   corr_address,
  input  logic [7:0]   corr_supply_address,
  output logic         capture_busy,
  output logic         capture_done,
  output logic         capture_end,
  output logic [127:0] out_read_data,
  output logic [127:0] fb_read_data,
  output logic [63:0]  supply_read_data
);

  localparam logic [1:0] MACRO_OUTPUT = 2'd0;
  localparam logic [1:0] MACRO_FEEDBACK = 2'd1;
  localparam logic [1:0] MACRO_SUPPLY = 2'd2;

  // Clock gates
  logic control_clock;
  logic packer_clock;

  dpd_clock_gate u_control_gate (
    .clk         (clk_qtr),
    .enable      (rst_sync | capture_start | capture_busy),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  dpd_clock_gate u_packer_gate (
    .clk         (clk_dpd),
    .enable      (capture_busy),
    .test_enable (scan_en),
    .gated_clk   (packer_clock)
  );

  // Sequencer
  logic       second_period;
  logic [1:0] feedback_select;
  logic       output_write;
  logic [7:0] output_address;
  logic       feedback_write;
  logic [7:0] feedback_address;
  logic       supply_write;
  logic [7:0] supply_address;

  dpd_capture_control u_control (
    .clk              (control_clock),
    .rst_sync         (rst_sync),
    .capture_start    (capture_start),
    .cfg_loop_delay   (cfg_loop_delay),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done),
    .capture_end      (capture_end),
    .second_period    (second_period),
    .feedback_select  (feedback_select),
    .output_write     (output_write),
    .output_address   (output_address),
    .feedback_write   (feedback_write),
    .feedback_address (feedback_address),
    .supply_write     (supply_write),
    .supply_address   (supply_address)
  );

  // Feedback register line
  logic [31:0] feedback_line [3];
  logic [31:0] feedback_aligned;

  always_ff @(posedge packer_clock) begin
    feedback_line[0] <= {fb_sample_q, fb_sample_i};
    feedback_line[1] <= feedback_line[0];
    feedback_line[2] <= feedback_line[1];
  end

  always_comb begin
    case (feedback_select)
      2'd3: feedback_aligned = {fb_sample_q, fb_sample_i};
      2'd2: feedback_aligned = feedback_line[0];
      2'd1: feedback_aligned = feedback_line[1];
      default: feedback_aligned = feedback_line[2];
    endcase
  end

  // Packers
  logic [127:0] output_hold;
  logic [127:0] feedback_hold;
  logic [47:0]  supply_hold;

  dpd_sample_packer u_output_packer (
    .test_mode (test_mode),
    .clk    (packer_clock),
    .phase  (phase),
    .sample ({capture_dac_q, capture_dac_i}),
    .hold   (output_hold)
  );

  dpd_sample_packer u_feedback_packer (
    .test_mode (test_mode),
    .clk    (packer_clock),
    .phase  (phase),
    .sample (feedback_aligned),
    .hold   (feedback_hold)
  );

  dpd_supply_packer u_supply_packer (
    .test_mode (test_mode),
    .clk           (packer_clock),
    .phase         (phase),
    .second_period (second_period),
    .supply        (capture_supply),
    .hold          (supply_hold)
  );

  // Macro ports: capture writes, then correlator reads, then control reads
  logic       output_enable;
  logic [7:0] output_ram_address;
  logic       feedback_enable;
  logic [7:0] feedback_ram_address;
  logic       supply_enable;
  logic [7:0] supply_ram_address;

  always_comb begin
    output_enable = output_write | corr_read | (ctrl_read & (ctrl_macro == MACRO_OUTPUT));
    feedback_enable = feedback_write | corr_read | (ctrl_read & (ctrl_macro == MACRO_FEEDBACK));
    supply_enable = supply_write | corr_read | (ctrl_read & (ctrl_macro == MACRO_SUPPLY));

    if (output_write) begin
      output_ram_address = output_address;
    end else if (corr_read) begin
      output_ram_address = corr_address;
    end else begin
      output_ram_address = ctrl_address;
    end

    if (feedback_write) begin
      feedback_ram_address = feedback_address;
    end else if (corr_read) begin
      feedback_ram_address = corr_address;
    end else begin
      feedback_ram_address = ctrl_address;
    end

    if (supply_write) begin
      supply_ram_address = supply_address;
    end else if (corr_read) begin
      supply_ram_address = corr_supply_address;
    end else begin
      supply_ram_address = ctrl_address;
    end
  end

  // Capture macros
  dpd_ram_256x128 u_ram_out (
    .clk          (clk_qtr),
    .chip_enable  (output_enable),
    .write_enable (output_write),
    .address      (output_ram_address),
    .write_data   (output_hold),
    .read_data    (out_read_data)
  );

  dpd_ram_256x128 u_ram_fb (
    .clk          (clk_qtr),
    .chip_enable  (feedback_enable),
    .write_enable (feedback_write),
    .address      (feedback_ram_address),
    .write_data   (feedback_hold),
    .read_data    (fb_read_data)
  );

  // Supply lanes are 16 bits wide with the top four bits zero.
  dpd_ram_256x64 u_ram_supply (
    .clk          (clk_qtr),
    .chip_enable  (supply_enable),
    .write_enable (supply_write),
    .address      (supply_ram_address),
    .write_data   ({4'h0, supply_hold[47:36], 4'h0, supply_hold[35:24],
                    4'h0, supply_hold[23:12], 4'h0, supply_hold[11:0]}),
    .read_data    (supply_read_data)
  );

endmodule
