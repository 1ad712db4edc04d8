// Four-state check that no output of urmia_dpd is unknown once its reset has acted

`timescale 1ns / 1ps

module urmia_dpd_xcheck_tb;

    logic clk_dpd = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [15:0] tx_i = 16'd0;
    logic [15:0] tx_q = 16'd0;
    logic tx_valid = 1'b0;
    logic tx_ready;
    logic [15:0] dac_i;
    logic [15:0] dac_q;
    logic dac_valid;
    logic [11:0] env_data;
    logic env_valid;
    logic env_clk;
    logic ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = 16'd0;
    logic [1:0] ahb_htrans = 2'b00;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic [31:0] ahb_hrdata;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic [7:0] scan_out;

    urmia_dpd dut (
        .clk_dpd(clk_dpd),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .tx_i(tx_i),
        .tx_q(tx_q),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .dac_i(dac_i),
        .dac_q(dac_q),
        .dac_valid(dac_valid),
        .env_data(env_data),
        .env_valid(env_valid),
        .env_clk(env_clk),
        .fb_i(16'd0),
        .fb_q(16'd0),
        .fb_valid(1'b0),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(3'd0),
        .ahb_hprot(4'b0011),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    always #0.5 clk_dpd = ~clk_dpd;
    always #2.505 hclk = ~hclk;

    // Checks, armed once the reset behind each group has acted
    bit dpd_armed = 1'b0;
    bit host_armed = 1'b0;
    bit data_armed = 1'b0;
    integer unknowns = 0;

    task report(input string name, input logic [31:0] value);
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
            $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    // Icarus 13 returns 1 from $isunknown of a concatenation even when every bit is known
    function automatic logic unknown(input logic [31:0] value);
        return (^value) === 1'bx;
    endfunction

    always @(negedge clk_dpd) begin
        if (dpd_armed && unknown({tx_ready, dac_valid})) report("tx_ready, dac_valid", {tx_ready, dac_valid});
        if (data_armed && unknown({env_valid, env_clk})) report("env_valid, env_clk", {env_valid, env_clk});
        if (data_armed && unknown(dac_i)) report("dac_i", dac_i);
        if (data_armed && unknown(dac_q)) report("dac_q", dac_q);
        if (data_armed && unknown(env_data)) report("env_data", env_data);
    end

    always @(negedge hclk) begin
        if (host_armed && unknown({ahb_hreadyout, ahb_hresp})) report("ahb_hreadyout, ahb_hresp", {ahb_hreadyout, ahb_hresp});
    end

    // Plain single transfers
    task ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                    output logic resp);
        integer waits;
        @(posedge hclk);
        #0.2;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = addr;
        waits = 0;
        @(posedge hclk);
        while (ahb_hreadyout !== 1'b1 && waits < 20000) begin
            waits = waits + 1;
            @(posedge hclk);
        end
        #0.2;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        @(posedge hclk);
        while (ahb_hreadyout !== 1'b1 && waits < 20000) begin
            waits = waits + 1;
            @(posedge hclk);
        end
        rdata = ahb_hrdata;
        resp = ahb_hresp;

        // HRDATA carries meaning only in read data phases, and every read here is of a register
        if (!write && unknown(rdata)) report("ahb_hrdata", rdata);
        if (waits >= 20000) begin
            $display("AHB transfer to 0x%h never completed", addr);
            unknowns = unknowns + 1;
        end
    endtask

    task wait_ready;
        logic [31:0] status;
        logic resp;
        integer polls;
        status = 32'd0;
        polls = 0;
        while (status[7] !== 1'b1 && polls < 2000) begin
            ahb_access(1'b0, 16'h001C, 32'd0, status, resp);
            polls = polls + 1;
        end
        if (status[7] !== 1'b1) begin
            $display("STATUS.ready never rose");
            unknowns = unknowns + 1;
        end
    endtask

    // Small samples keep to envelope bin 0 and table rows 0 and 1, the only words loaded
    always @(posedge clk_dpd) begin
        if (tx_valid) begin
            tx_i <= $urandom_range(0, 8000) - 4000;
            tx_q <= $urandom_range(0, 8000) - 4000;
        end
    end

    initial begin
        logic [31:0] data;
        logic resp;
        #10;
        dpd_armed = 1'b1;
        #20;
        host_armed = 1'b1;
        hresetn = 1'b1;
        #50;
        rst_n = 1'b1;
        #150;
        data_armed = 1'b1;
        wait_ready;

        // Gains for bin 0 of rows 0 and 1 in the shadow copy, then made live
        for (integer tap = 0; tap < 3; tap = tap + 1) begin
            for (integer row = 0; row < 2; row = row + 1) begin
                ahb_access(1'b1, 16'h2000 + tap * 16'h800 + row * 16'h80, 32'h0000_4000, data, resp);
            end
        end
        ahb_access(1'b1, 16'h0008, 32'd1, data, resp);
        ahb_access(1'b1, 16'h000C, 32'd200, data, resp);
        #200;
        tx_valid = 1'b1;
        #1000;

        // Each reset alone, at its minimum length
        rst_n = 1'b0;
        #16.2;
        rst_n = 1'b1;
        wait_ready;
        #500;
        hresetn = 1'b0;
        #20.1;
        hresetn = 1'b1;
        ahb_access(1'b0, 16'h0000, 32'd0, data, resp);
        ahb_access(1'b0, 16'h000C, 32'd0, data, resp);
        #1000;

        if (unknowns == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknown samples", unknowns);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
