// TX input register, squared envelope and envelope bin
//
// The accepted sample is registered once at the port. Its squared envelope is built in three
// stages (nibble products, compression, final add) and leaves for the supply path four cycles
// after acceptance. The envelope bin follows one cycle later.

module dpd_input (
  input  logic        clk_dpd,
  input  logic        rst_sync,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  input  logic        tx_ready,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_valid,
  output logic [31:0] power,
  output logic        power_valid,
  output logic [4:0]  bin
);

  // Input register
  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= tx_valid & tx_ready;
    end
  end

  always_ff @(posedge clk_dpd) begin
    sample_i <= tx_i;
    sample_q <= tx_q;
  end

  // Square stage 1: sample times each of its own nibbles
  logic signed [4:0]  nibble_i [4];
  logic signed [4:0]  nibble_q [4];
  logic signed [19:0] square_part_i [4];
  logic signed [19:0] square_part_q [4];
  logic               square_valid;

  for (genvar j = 0; j < 4; j++) begin : g_nibble
    if (j == 3) begin : g_signed
      assign nibble_i[j] = {sample_i[15], sample_i[15:12]};
      assign nibble_q[j] = {sample_q[15], sample_q[15:12]};
    end else begin : g_unsigned
      assign nibble_i[j] = {1'b0, sample_i[4*j+3:4*j]};
      assign nibble_q[j] = {1'b0, sample_q[4*j+3:4*j]};
    end

    always_ff @(posedge clk_dpd) begin
      square_part_i[j] <= 20'($signed(sample_i)) * 20'(nibble_i[j]);
      square_part_q[j] <= 20'($signed(sample_q)) * 20'(nibble_q[j]);
    end
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_valid;
    end
  end

  // Square stage 2: compression
  logic [31:0] terms [8];
  logic [31:0] compressed_sum;
  logic [31:0] compressed_carry;
  logic [31:0] reduced_sum;
  logic [31:0] reduced_carry;
  logic        reduced_valid;

  for (genvar j = 0; j < 4; j++) begin : g_terms
    assign terms[j] = 32'(square_part_i[j]) <<< (4 * j);
    assign terms[j+4] = 32'(square_part_q[j]) <<< (4 * j);
  end

  dpd_compressor_8to2 #(.WIDTH(32)) u_compress (
    .term  (terms),
    .sum   (compressed_sum),
    .carry (compressed_carry)
  );

  always_ff @(posedge clk_dpd) begin
    reduced_sum <= compressed_sum;
    reduced_carry <= compressed_carry;
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= square_valid;
    end
  end

  // Square stage 3: power register
  always_ff @(posedge clk_dpd) begin
    power <= reduced_sum + reduced_carry;
  end

  always_ff @(posedge clk_dpd) begin
    if (rst_sync) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= reduced_valid;
    end
  end

  // Envelope bin, saturated at 31 (only 2^31 sets bit 31)
  always_ff @(posedge clk_dpd) begin
    bin <= power[31] ? 5'd31 : power[30:26];
  end

endmodule
