// Configuration register set, the record on hclk and its copy on clk_qtr
//
// Both sides hold the same registers with the same write decode, read mux and reset
// values. The registers change only on writes, so they sit behind one clock gate that is
// enabled by a write or by the reset. The delay generation is written with ENV_DELAY and
// its value is chosen by the caller.

module dpd_config_registers
  import dpd_map_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [15:0]  write_address,
  input  logic [31:0]  write_data,
  input  logic [GEN_BITS-1:0]   write_gen,
  input  logic [15:0]  read_address,
  output logic [31:0]  read_data,
  output logic         corr_enable,
  output logic         update_enable,
  output logic         table_select,
  output logic [10:0]  env_delay,
  output logic [GEN_BITS-1:0]   delay_gen,
  output logic [7:0]   loop_delay,
  output logic [31:0]  corr_floor,
  output logic [63:0]  fir_coef,
  output logic [767:0] detrough
);

  logic gated_clk;
  logic [5:0] read_entry;
  logic [1:0] read_coef;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Single registers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      corr_enable <= 1'b0;
      update_enable <= 1'b0;
      table_select <= 1'b0;
      env_delay <= '0;
      delay_gen <= '0;
      loop_delay <= '0;
      corr_floor <= '0;
    end else if (write_enable) begin
      case (write_address)
        ADDRESS_CTRL: begin
          corr_enable <= write_data[0];
          update_enable <= write_data[1];
        end
        ADDRESS_TABLE_SELECT: begin
          table_select <= write_data[0];
        end
        ADDRESS_ENV_DELAY: begin
          env_delay <= write_data[10:0];
          delay_gen <= write_gen;
        end
        ADDRESS_LOOP_DELAY: begin
          loop_delay <= write_data[7:0];
        end
        ADDRESS_CORR_FLOOR: begin
          corr_floor <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Modulator model coefficients, unity in coefficient 0
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fir_coef <= 64'h0000_0000_0000_4000;
    end else if (write_enable && is_fir_coef(write_address)) begin
      for (int k = 0; k < 4; k++) begin
        if (write_address[3:2] == 2'(k)) begin
          fir_coef[16 * k +: 16] <= write_data[15:0];
        end
      end
    end
  end

  // Detrough table, entry i reset to 64 * i
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 64; i++) begin
        detrough[12 * i +: 12] <= 12'(64 * i);
      end
    end else if (write_enable && is_detrough(write_address)) begin
      for (int i = 0; i < 64; i++) begin
        if (write_address[7:2] == 6'(i)) begin
          detrough[12 * i +: 12] <= write_data[11:0];
        end
      end
    end
  end

  // Read mux
  assign read_entry = read_address[7:2];
  assign read_coef = read_address[3:2];

  always_comb begin
    read_data = '0;
    if (is_fir_coef(read_address)) begin
      for (int k = 0; k < 4; k++) begin
        if (read_coef == 2'(k)) begin
          read_data[15:0] = fir_coef[16 * k +: 16];
        end
      end
    end else if (is_detrough(read_address)) begin
      for (int i = 0; i < 64; i++) begin
        if (read_entry == 6'(i)) begin
          read_data[11:0] = detrough[12 * i +: 12];
        end
      end
    end else begin
      case (read_address)
        ADDRESS_CTRL: begin
          read_data[1:0] = {update_enable, corr_enable};
        end
        ADDRESS_TABLE_SELECT: begin
          read_data[0] = table_select;
        end
        ADDRESS_ENV_DELAY: begin
          read_data[10:0] = env_delay;
        end
        ADDRESS_LOOP_DELAY: begin
          read_data[7:0] = loop_delay;
        end
        ADDRESS_CORR_FLOOR: begin
          read_data = corr_floor;
        end
        ADDRESS_DELAY_GENERATION: begin
          read_data[GEN_BITS+10:0] = {delay_gen, env_delay};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
