// Mutant copy of urmia_dpd in lockstep with the bench's dut

module lockstep_compare (
    input logic        clk_dpd,
    input logic        rst_n,
    input logic        hclk,
    input logic        hresetn,
    input logic [15:0] tx_i,
    input logic [15:0] tx_q,
    input logic        tx_valid,
    input logic        tx_ready,
    input logic [15:0] dac_i,
    input logic [15:0] dac_q,
    input logic        dac_valid,
    input logic [11:0] env_data,
    input logic        env_valid,
    input logic        env_clk,
    input logic [15:0] fb_i,
    input logic [15:0] fb_q,
    input logic        fb_valid,
    input logic        ahb_hsel,
    input logic [15:0] ahb_haddr,
    input logic [1:0]  ahb_htrans,
    input logic        ahb_hwrite,
    input logic [2:0]  ahb_hsize,
    input logic [2:0]  ahb_hburst,
    input logic [3:0]  ahb_hprot,
    input logic [31:0] ahb_hwdata,
    input logic        ahb_hready,
    input logic [31:0] ahb_hrdata,
    input logic        ahb_hreadyout,
    input logic        ahb_hresp,
    input logic        test_mode,
    input logic        scan_en,
    input logic [7:0]  scan_in,
    input logic [7:0]  scan_out
);

    timeunit 1ns;
    timeprecision 1ps;

    // Outputs of the copy
    logic        copy_tx_ready;
    logic [15:0] copy_dac_i;
    logic [15:0] copy_dac_q;
    logic        copy_dac_valid;
    logic [11:0] copy_env_data;
    logic        copy_env_valid;
    logic        copy_env_clk;
    logic [31:0] copy_ahb_hrdata;
    logic        copy_ahb_hreadyout;
    logic        copy_ahb_hresp;
    logic [7:0]  copy_scan_out;

    mutant_urmia_dpd copy (
        .clk_dpd(clk_dpd),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .tx_i(tx_i),
        .tx_q(tx_q),
        .tx_valid(tx_valid),
        .tx_ready(copy_tx_ready),
        .dac_i(copy_dac_i),
        .dac_q(copy_dac_q),
        .dac_valid(copy_dac_valid),
        .env_data(copy_env_data),
        .env_valid(copy_env_valid),
        .env_clk(copy_env_clk),
        .fb_i(fb_i),
        .fb_q(fb_q),
        .fb_valid(fb_valid),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(ahb_hburst),
        .ahb_hprot(ahb_hprot),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(copy_ahb_hrdata),
        .ahb_hreadyout(copy_ahb_hreadyout),
        .ahb_hresp(copy_ahb_hresp),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(copy_scan_out)
    );

    // Counts
    longint unsigned dpd_cycles = 0;
    longint unsigned host_cycles = 0;
    longint unsigned env_cycles = 0;
    longint unsigned samples = 0;
    longint unsigned mismatches = 0;
    longint unsigned port_mismatches [string];
    string first_port = "none";

    always @(posedge clk_dpd) dpd_cycles++;
    always @(posedge hclk) host_cycles++;
    always @(posedge env_clk) env_cycles++;

    function automatic bit differs(string port, logic [31:0] original, logic [31:0] mutant);
        if (original === mutant) begin
            return 1'b0;
        end
        if (!port_mismatches.exists(port)) begin
            port_mismatches[port] = 0;
            $display("LOCKSTEP MISMATCH %s at %0.3f ns: original 0x%0h, mutant 0x%0h (clk_dpd cycle %0d, hclk cycle %0d)",
                     port, $realtime, original, mutant, dpd_cycles, host_cycles);
        end
        port_mismatches[port]++;
        if (first_port == "none") begin
            first_port = port;
        end
        return 1'b1;
    endfunction

    // Receiver's command fields, where the receiver mutants act
    localparam int RECEIVER_IDLE = 0;

    longint unsigned fields_idle = 0;
    longint unsigned fields_busy = 0;

    function automatic bit fields_differ();
        return dut.u_ctrl.u_receiver.command_write !== copy.u_ctrl.u_receiver.command_write
            || dut.u_ctrl.u_receiver.command_address !== copy.u_ctrl.u_receiver.command_address
            || dut.u_ctrl.u_receiver.command_data !== copy.u_ctrl.u_receiver.command_data
            || dut.u_ctrl.u_receiver.command_gen !== copy.u_ctrl.u_receiver.command_gen;
    endfunction

    function automatic void compare();
        bit any = 1'b0;
        samples++;
        any |= differs("tx_ready", 32'(tx_ready), 32'(copy_tx_ready));
        any |= differs("dac_i", 32'(dac_i), 32'(copy_dac_i));
        any |= differs("dac_q", 32'(dac_q), 32'(copy_dac_q));
        any |= differs("dac_valid", 32'(dac_valid), 32'(copy_dac_valid));
        any |= differs("env_data", 32'(env_data), 32'(copy_env_data));
        any |= differs("env_valid", 32'(env_valid), 32'(copy_env_valid));
        any |= differs("env_clk", 32'(env_clk), 32'(copy_env_clk));
        any |= differs("ahb_hrdata", ahb_hrdata, copy_ahb_hrdata);
        any |= differs("ahb_hreadyout", 32'(ahb_hreadyout), 32'(copy_ahb_hreadyout));
        any |= differs("ahb_hresp", 32'(ahb_hresp), 32'(copy_ahb_hresp));
        any |= differs("scan_out", 32'(scan_out), 32'(copy_scan_out));
        if (any) begin
            mismatches++;
        end
        if (fields_differ()) begin
            if (dut.u_ctrl.u_receiver.state == RECEIVER_IDLE) begin
                fields_idle++;
            end else begin
                fields_busy++;
            end
        end
    endfunction

    // Sample points
    //
    // Every output changes only at an edge of clk_dpd or hclk, so both copies are compared
    // a quarter period after each edge of either clock, where neither copy is mid-update.
    // The period is measured, because the scan run slows both clocks.
    realtime dpd_edge = 0.0;
    realtime dpd_half = 0.5;
    realtime host_edge = 0.0;
    realtime host_half = 2.5;

    always @(clk_dpd) begin
        realtime measured;
        realtime offset;
        measured = $realtime - dpd_edge;
        offset = (measured < dpd_half ? measured : dpd_half) / 2.0;
        dpd_half = measured;
        dpd_edge = $realtime;
        fork
            begin
                #(offset);
                compare();
            end
        join_none
    end

    always @(hclk) begin
        realtime measured;
        realtime offset;
        measured = $realtime - host_edge;
        offset = (measured < host_half ? measured : host_half) / 2.0;
        host_half = measured;
        host_edge = $realtime;
        fork
            begin
                #(offset);
                compare();
            end
        join_none
    end

    // Result
    final begin
        $display("LOCKSTEP SUMMARY clk_dpd_cycles=%0d hclk_cycles=%0d env_clk_cycles=%0d samples=%0d mismatches=%0d first=%s",
                 dpd_cycles, host_cycles, env_cycles, samples, mismatches, first_port);
        $display("LOCKSTEP FIELDS idle=%0d busy=%0d", fields_idle, fields_busy);
        foreach (port_mismatches[port]) begin
            $display("LOCKSTEP PORT %s mismatches=%0d", port, port_mismatches[port]);
        end
    end

endmodule

bind `LOCKSTEP_BENCH lockstep_compare lockstep (.*);
