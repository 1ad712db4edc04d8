// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic        clk_dpd;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic        tx_valid;
  logic        tx_ready;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_valid;
  logic [11:0] env_data;
  logic        env_valid;
  logic        env_clk;
  logic [15:0] fb_i;
  logic [15:0] fb_q;
  logic        fb_valid;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  urmia_dpd dut (.*);

  // Both clocks shift at 10 ns, in phase
  initial begin
    clk_dpd = 1'b0;
    forever #(PERIOD / 2) clk_dpd = ~clk_dpd;
  end

  assign hclk = clk_dpd;

  // Chain lengths in flops, from the stitching record
  int length [CHAINS];
  int longest;
  int check_cycles;
  int seed;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]) || length[i] <= 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", i);
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 2 * longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // Shift: a new bit at each falling edge, scan_out compared at the falling edge after
  // each rising edge. SDFH has only QN, so a chain of odd length returns its input inverted.
  bit shifted [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int cycle;

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    tx_i = '0;
    tx_q = '0;
    tx_valid = 1'b0;
    fb_i = '0;
    fb_q = '0;
    fb_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    #1;
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      compared[i] = 0;
      shifted[i].push_back(1'($urandom));
      scan_in[i] = shifted[i][0];
    end

    for (cycle = 0; cycle < longest - 1 + check_cycles; cycle++) begin
      @(negedge clk_dpd);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] - 1 && compared[i] < check_cycles) begin
          automatic bit expected = shifted[i][cycle - length[i] + 1] ^ 1'(length[i] % 2);
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 5) begin
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", i, scan_out[i], cycle + 1,
                expected);
            end
            mismatches[i]++;
          end
        end
        shifted[i].push_back(1'($urandom));
        scan_in[i] = shifted[i][cycle + 1];
      end
    end

    // scan_out is gated by scan_en
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) begin
      $display("scan_out %b with scan_en low", scan_out);
      mismatches[0]++;
    end

    begin
      automatic int failed = 0;
      for (int i = 0; i < CHAINS; i++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", i, length[i], compared[i],
          mismatches[i]);
        if (mismatches[i] != 0 || compared[i] != check_cycles) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("SCAN FAIL: %0d chains", failed);
        $fatal(1);
      end
      $display("SCAN PASS: %0d chains, %0d bits each", CHAINS, check_cycles);
      $finish;
    end
  end

endmodule
