// One tap of the memory model: gain lookup, supply-row interpolation and complex multiply.
//
// Even supply rows sit in the even bank and odd rows in the odd bank, so rows r and r+1 are read
// in the same cycle. Each bank has two copies. The live copy, chosen by the select that travels
// with the sample, is read every cycle, and the table loader reaches the other copy over the
// shadow bus once per clk_qtr period. The product leaves TAP_DEPTH = 8 cycles after the inputs.

module dpd_tap #(
  parameter int TAP_INDEX = 0
) (
  input  logic        clk_dpd,
  input  logic        test_mode,
  input  logic        rst_sync,
  input  logic [1:0]  phase,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [4:0]  bin,
  input  logic [3:0]  row,
  input  logic [7:0]  frac,
  input  logic        select,
  input  logic        shadow_valid,
  input  logic        shadow_write,
  input  logic [1:0]  shadow_tap,
  input  logic        shadow_parity,
  input  logic        shadow_copy,
  input  logic [7:0]  shadow_address,
  input  logic [31:0] shadow_data,
  input  logic        scan_en,
  output logic [32:0] product_i,
  output logic [32:0] product_q,
  output logic [31:0] shadow_read_data
);

  localparam logic [1:0] TAP_ID = 2'(TAP_INDEX);

  // Shadow bus register
  logic        bus_load;
  logic        bus_clock;
  logic        bus_valid;
  logic        bus_write;
  logic [1:0]  bus_tap;
  logic        bus_parity;
  logic        bus_copy;
  logic [7:0]  bus_address;
  logic [31:0] bus_data;

  // The loader launches the bus at a clk_qtr edge and holds it, so loading only in phase 2
  // gives these registers three clk_dpd cycles of setup (a multicycle path in the SDC).
  assign bus_load = phase == 2'd2;

  dpd_clock_gate u_bus_gate (
    .clk         (clk_dpd),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      bus_valid <= 1'b0;
    end else if (bus_load) begin
      bus_valid <= shadow_valid;
    end
  end

  always_ff @(posedge bus_clock) begin
    bus_write <= shadow_write;
    bus_tap <= shadow_tap;
    bus_parity <= shadow_parity;
    bus_copy <= shadow_copy;
    bus_address <= shadow_address;
    bus_data <= shadow_data;
  end

  // Shadow access in phase 3
  logic       bus_hit;
  logic       access;
  logic [3:0] access_ram;
  logic [3:0] live_ram;
  logic [3:0] write_ram;
  logic [3:0] enable_ram;

  assign bus_hit = bus_valid & (bus_tap == TAP_ID);
  assign access = bus_hit & (phase == 2'd3);
  assign access_ram[0] = access & ~bus_parity & ~bus_copy;
  assign access_ram[1] = access & ~bus_parity & bus_copy;
  assign access_ram[2] = access & bus_parity & ~bus_copy;
  assign access_ram[3] = access & bus_parity & bus_copy;
  assign live_ram = {select, ~select, select, ~select};
  assign write_ram = access_ram & {4{bus_write}};
  assign enable_ram = live_ram | access_ram;

  // Live read addresses
  logic [2:0] even_pair;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  // Row 15 wraps the even bank to row 0, whose word is weighted by a zero fraction.
  assign even_pair = row[3:1] + {2'b00, row[0]};
  assign even_address = {even_pair, bin};
  assign odd_address = {row[3:1], bin};

  // Table macros
  logic [31:0] even0_data;
  logic [31:0] even1_data;
  logic [31:0] odd0_data;
  logic [31:0] odd1_data;

  dpd_ram_256x32 u_ram_even0 (
    .clk          (clk_dpd),
    .chip_enable  (enable_ram[0]),
    .write_enable (write_ram[0]),
    .address      (live_ram[0] ? even_address : bus_address),
    .write_data   (bus_data),
    .read_data    (even0_data)
  );

  dpd_ram_256x32 u_ram_even1 (
    .clk          (clk_dpd),
    .chip_enable  (enable_ram[1]),
    .write_enable (write_ram[1]),
    .address      (live_ram[1] ? even_address : bus_address),
    .write_data   (bus_data),
    .read_data    (even1_data)
  );

  dpd_ram_256x32 u_ram_odd0 (
    .clk          (clk_dpd),
    .chip_enable  (enable_ram[2]),
    .write_enable (write_ram[2]),
    .address      (live_ram[2] ? odd_address : bus_address),
    .write_data   (bus_data),
    .read_data    (odd0_data)
  );

  dpd_ram_256x32 u_ram_odd1 (
    .clk          (clk_dpd),
    .chip_enable  (enable_ram[3]),
    .write_enable (write_ram[3]),
    .address      (live_ram[3] ? odd_address : bus_address),
    .write_data   (bus_data),
    .read_data    (odd1_data)
  );

  // Shadow read register, loaded in the phase 0 after the access
  logic        read_back_load;
  logic        read_back_clock;
  logic [31:0] shadow_word;

  assign read_back_load = bus_hit & (phase == 2'd0);

  dpd_clock_gate u_read_back_gate (
    .clk         (clk_dpd),
    .enable      (read_back_load),
    .test_enable (scan_en),
    .gated_clk   (read_back_clock)
  );

  always_comb begin
    case ({bus_parity, bus_copy})
      2'b00:   shadow_word = even0_data;
      2'b01:   shadow_word = even1_data;
      2'b10:   shadow_word = odd0_data;
      default: shadow_word = odd1_data;
    endcase
  end

  always_ff @(posedge read_back_clock) begin
    shadow_read_data <= shadow_word;
  end

  // Carried with the table read
  logic               read_select;
  logic               read_parity;
  logic [7:0]         read_frac;
  logic signed [15:0] read_sample_i;
  logic signed [15:0] read_sample_q;

  always_ff @(posedge clk_dpd) begin
    read_select <= select;
    read_parity <= row[0];
    read_frac <= frac;
    read_sample_i <= sample_i;
    read_sample_q <= sample_q;
  end

  // Bank-swap mux into the read register
  logic [31:0]        even_word;
  logic [31:0]        odd_word;
  logic [31:0]        row_word;
  logic [31:0]        next_word;
  logic [7:0]         table_frac;
  logic signed [15:0] table_sample_i;
  logic signed [15:0] table_sample_q;

  assign even_word = read_select ? even1_data : even0_data;
  assign odd_word = read_select ? odd1_data : odd0_data;

  always_ff @(posedge clk_dpd) begin
    row_word <= read_parity ? odd_word : even_word;
    next_word <= read_parity ? even_word : odd_word;
    table_frac <= read_frac;
    table_sample_i <= read_sample_i;
    table_sample_q <= read_sample_q;
  end

  // Interpolation stage 1: row difference
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic [7:0]         weight;
  logic signed [15:0] delta_sample_i;
  logic signed [15:0] delta_sample_q;
  logic signed [16:0] delta_sample_q_negated;

  always_ff @(posedge clk_dpd) begin
    difference_i <= 17'($signed(next_word[15:0])) - 17'($signed(row_word[15:0]));
    difference_q <= 17'($signed(next_word[31:16])) - 17'($signed(row_word[31:16]));
    base_i <= row_word[15:0];
    base_q <= row_word[31:16];
    weight <= table_frac;
    delta_sample_i <= table_sample_i;
    delta_sample_q <= table_sample_q;
    delta_sample_q_negated <= -17'(table_sample_q);
  end

  // Interpolation stage 2: difference times each fraction nibble
  logic signed [20:0] part_low_i;
  logic signed [20:0] part_high_i;
  logic signed [20:0] part_low_q;
  logic signed [20:0] part_high_q;
  logic signed [15:0] part_base_i;
  logic signed [15:0] part_base_q;
  logic signed [15:0] part_sample_i;
  logic signed [15:0] part_sample_q;
  logic signed [16:0] part_sample_q_negated;

  always_ff @(posedge clk_dpd) begin
    part_low_i <= 21'(difference_i) * 21'($signed({1'b0, weight[3:0]}));
    part_high_i <= 21'(difference_i) * 21'($signed({1'b0, weight[7:4]}));
    part_low_q <= 21'(difference_q) * 21'($signed({1'b0, weight[3:0]}));
    part_high_q <= 21'(difference_q) * 21'($signed({1'b0, weight[7:4]}));
    part_base_i <= base_i;
    part_base_q <= base_q;
    part_sample_i <= delta_sample_i;
    part_sample_q <= delta_sample_q;
    part_sample_q_negated <= delta_sample_q_negated;
  end

  // Interpolation stage 3: gain = (256 * base + difference * frac) >>> 8
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [15:0] gain_sample_i;
  logic signed [15:0] gain_sample_q;
  logic signed [16:0] gain_sample_q_negated;

  // The sum lies within 256 times the gain range, so 24 bits hold it exactly.
  assign scaled_i = (24'(part_base_i) <<< 8) + 24'(part_low_i) + (24'(part_high_i) <<< 4);
  assign scaled_q = (24'(part_base_q) <<< 8) + 24'(part_low_q) + (24'(part_high_q) <<< 4);

  always_ff @(posedge clk_dpd) begin
    gain_i <= scaled_i[23:8];
    gain_q <= scaled_q[23:8];
    gain_sample_i <= part_sample_i;
    gain_sample_q <= part_sample_q;
    gain_sample_q_negated <= part_sample_q_negated;
  end

  // Multiply stage 1: sample times each gain nibble
  logic signed [4:0]  nibble_i [4];
  logic signed [4:0]  nibble_q [4];
  logic signed [19:0] ii_part [4];
  logic signed [19:0] qq_part [4];
  logic signed [19:0] iq_part [4];
  logic signed [19:0] qi_part [4];

  // The low three nibbles are unsigned and the top one carries the sign, so that
  // x * g = sum of x * nibble[j] * 16^j exactly.
  for (genvar j = 0; j < 4; j++) begin : g_nibble
    if (j == 3) begin : g_signed
      assign nibble_i[j] = {gain_i[15], gain_i[15:12]};
      assign nibble_q[j] = {gain_q[15], gain_q[15:12]};
    end else begin : g_unsigned
      assign nibble_i[j] = {1'b0, gain_i[4*j+3:4*j]};
      assign nibble_q[j] = {1'b0, gain_q[4*j+3:4*j]};
    end

    always_ff @(posedge clk_dpd) begin
      ii_part[j] <= 20'(gain_sample_i) * 20'(nibble_i[j]);
      qq_part[j] <= 20'(gain_sample_q_negated) * 20'(nibble_q[j]);
      iq_part[j] <= 20'(gain_sample_i) * 20'(nibble_q[j]);
      qi_part[j] <= 20'(gain_sample_q) * 20'(nibble_i[j]);
    end
  end

  // Multiply stage 2: eight weighted parts to sum and carry
  logic [32:0] terms_i [8];
  logic [32:0] terms_q [8];
  logic [32:0] compressed_sum_i;
  logic [32:0] compressed_carry_i;
  logic [32:0] compressed_sum_q;
  logic [32:0] compressed_carry_q;
  logic [32:0] reduced_sum_i;
  logic [32:0] reduced_carry_i;
  logic [32:0] reduced_sum_q;
  logic [32:0] reduced_carry_q;

  for (genvar j = 0; j < 4; j++) begin : g_terms
    assign terms_i[j] = 33'(ii_part[j]) <<< (4 * j);
    assign terms_i[j+4] = 33'(qq_part[j]) <<< (4 * j);
    assign terms_q[j] = 33'(iq_part[j]) <<< (4 * j);
    assign terms_q[j+4] = 33'(qi_part[j]) <<< (4 * j);
  end

  dpd_compressor_8to2 #(.WIDTH(33)) u_compress_i (
    .term  (terms_i),
    .sum   (compressed_sum_i),
    .carry (compressed_carry_i)
  );

  dpd_compressor_8to2 #(.WIDTH(33)) u_compress_q (
    .term  (terms_q),
    .sum   (compressed_sum_q),
    .carry (compressed_carry_q)
  );

  always_ff @(posedge clk_dpd) begin
    reduced_sum_i <= compressed_sum_i;
    reduced_carry_i <= compressed_carry_i;
    reduced_sum_q <= compressed_sum_q;
    reduced_carry_q <= compressed_carry_q;
  end

  // Multiply stage 3: product registers
  always_ff @(posedge clk_dpd) begin
    product_i <= reduced_sum_i + reduced_carry_i;
    product_q <= reduced_sum_q + reduced_carry_q;
  end

`ifndef SYNTHESIS
  // Checked only once the first reset has cleared the power-up state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk_dpd) begin
    if (rst_sync) begin
      reset_seen <= 1'b1;
    end
  end

  // Phase checks of the multicycle paths and of the live copy. They hold in functional mode
  // only, since scan shift loads every register in every cycle.
  bus_loads_in_phase_2 : assert property (
    @(posedge clk_dpd) disable iff (test_mode || rst_sync || !reset_seen)
    !$stable({bus_valid, bus_write, bus_tap, bus_parity, bus_copy, bus_address, bus_data})
      |-> $past(phase) == 2'd2
  ) else $error("shadow bus register loaded outside phase 2");

  read_back_loads_in_phase_0 : assert property (
    @(posedge clk_dpd) disable iff (test_mode || rst_sync || !reset_seen)
    !$stable(shadow_read_data) |-> $past(phase) == 2'd0
  ) else $error("shadow read register loaded outside phase 0");

  live_copy_never_written : assert property (
    @(posedge clk_dpd) disable iff (test_mode || rst_sync || !reset_seen)
    (write_ram & live_ram) == 4'b0000
  ) else $error("shadow write to the live copy of tap %0d", TAP_INDEX);

  shadow_access_avoids_live_copy : assert property (
    @(posedge clk_dpd) disable iff (test_mode || rst_sync || !reset_seen)
    access |-> bus_copy != select
  ) else $error("shadow access to the live copy of tap %0d", TAP_INDEX);
`endif

endmodule
