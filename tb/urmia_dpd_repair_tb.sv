// Testbench of urmia_dpd for the hclk reset window, CORR_SUM during a pass, the ENV_DELAY generation, rst_n during a readback and scan mode

module urmia_dpd_repair_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Register map
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_TABLE_SELECT = 16'h0008;
    localparam logic [15:0] ADDR_ENV_DELAY = 16'h000C;
    localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0010;
    localparam logic [15:0] ADDR_CORR_FLOOR = 16'h0014;
    localparam logic [15:0] ADDR_CAPTURE = 16'h0018;
    localparam logic [15:0] ADDR_STATUS = 16'h001C;
    localparam logic [15:0] ADDR_FIR_COEF = 16'h0020;
    localparam logic [15:0] ADDR_CORR_SUM = 16'h0040;
    localparam logic [15:0] ADDR_DETROUGH = 16'h0100;
    localparam logic [15:0] ADDR_TABLE = 16'h2000;
    localparam logic [31:0] ID_VALUE = 32'h5544_5044;

    // STATUS bits
    localparam int CAPTURE_BUSY = 0;
    localparam int CORRELATOR_BUSY = 1;
    localparam int CAPTURE_DONE = 2;
    localparam int UPDATE_SENT = 3;
    localparam int UPDATE_DROPPED = 6;
    localparam int READY = 7;

    localparam int TAPS = 3;
    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] ERROR = 2'd1;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] IDLE = 2'b00;

    // Figures of the specification
    localparam int ENV_LEAD = 24;
    localparam int HRST_MIN_CYCLES = 4;

    // A reset acts on the synchronous logic this many clock edges after its assertion
    localparam int RESET_LATENCY = 4;

    // Small samples stay in envelope bin 0, the only bin whose gains the bench loads
    localparam int SMALL_MAX = 5791;

    // A readback of the record is one crossing round trip per register, so no access after
    // hresetn can complete within this many hclk cycles of the rise
    localparam int READBACK_MIN_CYCLES = 8;

    // Run control
    string test_name = "first_cycle";
    int unsigned failures = 0;
    int unsigned seed = 1;
    real period_ns = 1.0;
    real hclk_ns = 5.01;
    real hclk_start_ns = 0.37;
    real watchdog_us = 200.0;

    // Ports
    logic clk_dpd = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [15:0] tx_i = '0;
    logic [15:0] tx_q = '0;
    logic tx_valid = 1'b0;
    logic tx_ready;
    logic [15:0] dac_i;
    logic [15:0] dac_q;
    logic dac_valid;
    logic [11:0] env_data;
    logic env_valid;
    logic env_clk;
    logic [15:0] fb_i = '0;
    logic [15:0] fb_q = '0;
    logic fb_valid = 1'b0;
    logic ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0] ahb_htrans;
    logic ahb_hwrite;
    logic [2:0] ahb_hsize;
    logic [2:0] ahb_hburst;
    logic [3:0] ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic ahb_hready;
    logic [31:0] ahb_hrdata;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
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
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Bus master, and a direct driver for the cycles around hresetn that the master leaves idle.
    // While the direct driver owns the bus the master is kept out of reset and its checks are
    // off, and the bench checks the slave's responses itself.
    logic master_hresetn;
    logic master_hsel;
    logic [15:0] master_haddr;
    logic [1:0] master_htrans;
    logic master_hwrite;
    logic [2:0] master_hsize;
    logic [31:0] master_hwdata;
    logic master_hready;
    logic direct = 1'b0;
    logic direct_hsel = 1'b0;
    logic [15:0] direct_haddr = '0;
    logic [1:0] direct_htrans = IDLE;
    logic direct_hwrite = 1'b0;
    logic [31:0] direct_hwdata = '0;

    assign master_hresetn = hresetn || direct;
    assign ahb_hsel = direct ? direct_hsel : master_hsel;
    assign ahb_haddr = direct ? direct_haddr : master_haddr;
    assign ahb_htrans = direct ? direct_htrans : master_htrans;
    assign ahb_hwrite = direct ? direct_hwrite : master_hwrite;
    assign ahb_hsize = direct ? 3'd2 : master_hsize;
    assign ahb_hwdata = direct ? direct_hwdata : master_hwdata;
    assign ahb_hready = ahb_hreadyout;

    dpd_ahb_master ahb (
        .hclk(hclk),
        .hresetn(master_hresetn),
        .hsel(master_hsel),
        .haddr(master_haddr),
        .htrans(master_htrans),
        .hwrite(master_hwrite),
        .hsize(master_hsize),
        .hburst(ahb_hburst),
        .hprot(ahb_hprot),
        .hwdata(master_hwdata),
        .hready(master_hready),
        .hrdata(ahb_hrdata),
        .hreadyout(ahb_hreadyout),
        .hresp(ahb_hresp)
    );

    // Reporting
    longint cycle = 0;

    function automatic void fail(string text);
        failures++;
        $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
        $error("%s", text);
    endfunction

    function automatic void check_equal(string what, longint actual, longint expected);
        if (actual != expected) begin
            fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
        end
    endfunction

    // Random numbers, one generator for tests and one for the sample stream
    logic [31:0] test_random_state = 32'h2545_F491;
    logic [31:0] stream_random_state = 32'h9E37_79B9;

    function automatic logic [31:0] xorshift(inout logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(xorshift(test_random_state) % 32'(high - low + 1));
    endfunction

    function automatic int stream_range(int low, int high);
        return low + int'(xorshift(stream_random_state) % 32'(high - low + 1));
    endfunction

    // ENV_DELAY as software last wrote it. DETROUGH and FIR_COEF keep their reset values.
    logic [10:0] rec_env_delay = '0;

    // Configuration that the clk_dpd family uses
    int model_delay = 0;
    int model_coef [4] = '{16'h4000, 0, 0, 0};
    int model_detrough [64];

    initial begin
        for (int i = 0; i < 64; i++) begin
            model_detrough[i] = 64 * i;
        end
    end

    // Traffic model of the supply path, as far as the envelope output needs it

    bit model_on = 1'b1;
    longint ready_cycle = -1;
    longint reset_fall_cycle = -1000;
    int rst_low_edges = 0;
    bit dpd_reset_acted = 1'b0;
    bit tx_ready_previous = 1'b0;
    int fb_delay = 16;

    int slot_count = 0;
    longint slot_power = 0;
    int fir_u [4] = '{0, 0, 0, 0};
    int supply_held = 0;
    int slot_supply [128];
    bit slot_nonempty [128];
    longint latest_slot = -1;

    bit env_enabled = 1'b1;
    longint env_resume_slot = -1000000;
    longint env_checked = 0;

    // Feedback: the DAC output delayed by fb_delay cycles
    logic [15:0] dac_history_i [512];
    logic [15:0] dac_history_q [512];
    logic dac_history_valid [512];

    initial begin
        for (int n = 0; n < 128; n++) begin
            slot_supply[n] = 0;
            slot_nonempty[n] = 1'b0;
        end
        for (int n = 0; n < 512; n++) begin
            dac_history_i[n] = '0;
            dac_history_q[n] = '0;
            dac_history_valid[n] = 1'b0;
        end
    end

    function automatic void clear_traffic_state();
        for (int k = 0; k < 4; k++) begin
            fir_u[k] = 0;
        end
        supply_held = 0;
        slot_count = 0;
        slot_power = 0;
        latest_slot = -1;
    endfunction

    // Supply estimate of a closed slot
    function automatic void close_slot(longint slot);
        if (slot_count > 0) begin
            int index;
            int fraction;
            int next;
            int detrough_value;
            longint acc;
            index = int'(slot_power >> 25);
            if (index > 63) index = 63;
            fraction = (index == 63) ? 0 : int'((slot_power >> 17) & 255);
            next = (index == 63) ? model_detrough[63] : model_detrough[index + 1];
            detrough_value = model_detrough[index] + (((next - model_detrough[index]) * fraction) >>> 8);
            for (int k = 3; k > 0; k--) begin
                fir_u[k] = fir_u[k - 1];
            end
            fir_u[0] = detrough_value;
            acc = 8192;
            for (int k = 0; k < 4; k++) begin
                acc += longint'(model_coef[k]) * fir_u[k];
            end
            acc = acc >>> 14;
            if (acc < 0) acc = 0;
            if (acc > 4095) acc = 4095;
            supply_held = int'(acc);
        end
        slot_supply[slot % 128] = supply_held;
        slot_nonempty[slot % 128] = slot_count > 0;
        latest_slot = slot;
        slot_count = 0;
        slot_power = 0;
    endfunction

    always @(posedge clk_dpd) begin
        longint c;
        bit accepted;
        c = cycle;

        if (model_on) begin
            // Reset of the clk_dpd family
            if (!rst_n) begin
                if (rst_low_edges == 0) begin
                    reset_fall_cycle = c;
                    ready_cycle = -1;
                    clear_traffic_state();
                end
                rst_low_edges++;
                if (rst_low_edges >= RESET_LATENCY) begin
                    dpd_reset_acted = 1'b1;
                end
            end else begin
                rst_low_edges = 0;
            end

            // tx_ready rises once after each reset, in a phase-0 cycle
            if (dpd_reset_acted) begin
                if (tx_ready === 1'b1 && !tx_ready_previous && rst_low_edges == 0 && c > reset_fall_cycle + RESET_LATENCY) begin
                    ready_cycle = c;
                    clear_traffic_state();
                end
                if (tx_ready !== 1'b1 && tx_ready_previous && !(rst_low_edges > 0 && rst_low_edges <= RESET_LATENCY + 1)) begin
                    fail($sformatf("tx_ready fell in cycle %0d without rst_n", c));
                end
            end
            tx_ready_previous = tx_ready === 1'b1;

            dac_history_i[c % 512] = dac_i;
            dac_history_q[c % 512] = dac_q;
            dac_history_valid[c % 512] = dac_valid;

            // Accepted sample joins the slot
            accepted = tx_valid && tx_ready === 1'b1 && ready_cycle >= 0 && rst_low_edges == 0;
            if (accepted) begin
                longint power;
                power = longint'($signed(tx_i)) * $signed(tx_i) + longint'($signed(tx_q)) * $signed(tx_q);
                if (slot_count < 2) begin
                    slot_count++;
                end else begin
                    fail("three samples in one slot");
                end
                if (power > slot_power) begin
                    slot_power = power;
                end
            end
            if (ready_cycle >= 0 && c > ready_cycle && (c - ready_cycle) % 2 == 1) begin
                close_slot((c - ready_cycle) / 2);
            end

            // Next TX sample, held while it waits for tx_ready
            if (!(tx_valid && tx_ready !== 1'b1)) begin
                tx_i <= 16'(stream_range(-SMALL_MAX, SMALL_MAX));
                tx_q <= 16'(stream_range(-SMALL_MAX, SMALL_MAX));
                tx_valid <= 1'b1;
            end

            // Feedback for the next cycle
            fb_i <= dac_history_i[(c + 1 - fb_delay) % 512];
            fb_q <= dac_history_q[(c + 1 - fb_delay) % 512];
            fb_valid <= dac_history_valid[(c + 1 - fb_delay) % 512];
        end

        cycle = c + 1;
    end

    // Envelope output, sampled once per clk_half period after env_clk rises
    function automatic void slot_value(longint slot, output int value, output bit valid);
        if (slot < 0) begin
            value = 0;
            valid = 1'b0;
        end else begin
            if (slot > latest_slot || slot < latest_slot - 100) begin
                fail($sformatf("envelope model has no slot %0d (latest %0d)", slot, latest_slot));
            end
            value = slot_supply[slot % 128];
            valid = slot_nonempty[slot % 128];
        end
    endfunction

    function automatic void env_expected(longint period, int delay, output int expected, output bit valid);
        int newer;
        int older;
        bit older_valid;
        slot_value(period - (delay >> 6), newer, valid);
        slot_value(period - (delay >> 6) - 1, older, older_valid);
        expected = newer + (((older - newer) * (delay & 63)) >>> 6);
    endfunction

    // The first envelope mismatch after a resume prints the delays that explain the next periods
    int env_diagnose = 0;
    bit env_candidate [2048];

    always @(negedge env_clk) begin
        longint period_start;
        longint offset;
        period_start = cycle;
        if (model_on && dpd_reset_acted && env_enabled && ready_cycle >= 0 && rst_low_edges == 0
            && period_start >= ready_cycle + ENV_LEAD) begin
            offset = period_start - ready_cycle - ENV_LEAD;
            if (offset % 2 != 0) begin
                fail($sformatf("env_clk rose in cycle %0d, an odd number of cycles after tx_ready rose in %0d", period_start,
                               ready_cycle));
            end else if (offset / 2 >= env_resume_slot) begin
                bit valid;
                int expected;
                env_expected(offset / 2, model_delay, expected, valid);
                if (env_data !== 12'(expected) || env_valid !== valid) begin
                    if (env_diagnose == 0) begin
                        fail($sformatf("env (%0d, valid %b) from cycle %0d, expected (%0d, valid %b) at delay 0x%0h",
                                       env_data, env_valid, period_start, expected, valid, model_delay));
                        env_diagnose = 24;
                        for (int d = 0; d < 2048; d++) begin
                            env_candidate[d] = 1'b1;
                        end
                    end
                end
                if (env_diagnose > 0) begin
                    int candidates;
                    candidates = 0;
                    for (int d = 0; d < 2048; d++) begin
                        int value;
                        bit value_valid;
                        if (env_candidate[d]) begin
                            env_expected(offset / 2, d, value, value_valid);
                            env_candidate[d] = env_data === 12'(value) && env_valid === value_valid;
                            candidates += int'(env_candidate[d]);
                        end
                    end
                    env_diagnose--;
                    if (env_diagnose == 0) begin
                        for (int d = 0; d < 2048; d++) begin
                            if (env_candidate[d]) $display("envelope output matches delay 0x%0h", d);
                        end
                        if (candidates == 0) $display("envelope output matches no delay");
                        env_diagnose = -1;
                    end
                end
                env_checked++;
            end
        end
    end

    // Stop and restart the envelope check around a delay change
    function automatic void env_hold();
        env_enabled = 1'b0;
    endfunction

    function automatic void env_resume();
        model_delay = int'(rec_env_delay);
        env_resume_slot = latest_slot + 40;
        env_diagnose = 0;
        env_enabled = 1'b1;
    endfunction

    // Envelope periods checked at the record's delay over the next time_ns
    task automatic expect_delay_in_use(input string when, input real time_ns);
        longint checked_before;
        env_resume();
        checked_before = env_checked;
        #(time_ns);
        if (env_checked - checked_before < 100) begin
            fail($sformatf("only %0d envelope periods checked at delay 0x%0h %s", env_checked - checked_before, rec_env_delay, when));
        end
    endtask

    // AHB access helpers

    task automatic write_okay(input logic [15:0] addr, input logic [31:0] data);
        logic [1:0] resp;
        ahb.ahb_write(addr, data, resp);
        if (resp != OKAY) begin
            fail($sformatf("write 0x%04h = 0x%08h: response %0d, expected OKAY", addr, data, resp));
        end
    endtask

    task automatic read_okay(input logic [15:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        ahb.ahb_read(addr, data, resp);
        if (resp != OKAY) begin
            fail($sformatf("read 0x%04h: response %0d, expected OKAY", addr, resp));
        end
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_okay(addr, data);
        check_equal($sformatf("%s (0x%04h)", what, addr), data, expected);
    endtask

    // STATUS reads clear update_dropped, so every read adds it to dropped_seen
    bit dropped_seen = 1'b0;

    task automatic read_status(output logic [31:0] status);
        read_okay(ADDR_STATUS, status);
        dropped_seen |= status[UPDATE_DROPPED];
    endtask

    task automatic write_env_delay(input logic [10:0] value);
        write_okay(ADDR_ENV_DELAY, 32'(value));
        rec_env_delay = value;
    endtask

    task automatic wait_ready(input string when, input real limit_ns);
        logic [31:0] status;
        realtime start;
        start = $realtime;
        status = '0;
        while (!status[READY] && $realtime - start < limit_ns) begin
            read_status(status);
        end
        if (!status[READY]) begin
            fail($sformatf("STATUS.ready still low %0.0f ns after %s", limit_ns, when));
        end
        while (tx_ready !== 1'b1 && $realtime - start < limit_ns + 2000.0) begin
            @(posedge clk_dpd);
        end
        if (tx_ready !== 1'b1) begin
            fail($sformatf("tx_ready still low %0.0f ns after %s", limit_ns + 2000.0, when));
        end
    endtask

    // Power-up with both resets, hresetn released first
    task automatic power_up();
        rst_n = 1'b0;
        hresetn = 1'b0;
        #(random_range(25, 60));
        hresetn = 1'b1;
        #(random_range(30, 200));
        rst_n = 1'b1;
        wait_ready("power-up", 20000.0);
    endtask

    function automatic logic [15:0] table_address(int tap, int row, int bin);
        return ADDR_TABLE + 16'(tap * 'h800 + 4 * (32 * row + bin));
    endfunction

    // Gains of bin 0 in every row of copy 1, which is then made live
    task automatic load_tables();
        int gains [TAPS][2];
        gains = '{'{16'h2000, 16'h0400}, '{16'h1000, 0}, '{-16'sh0400, 16'h0200}};
        for (int k = 0; k < TAPS; k++) begin
            for (int row = 0; row < 16; row++) begin
                write_okay(table_address(k, row, 0), {16'(gains[k][1]), 16'(gains[k][0])});
            end
        end
        write_okay(ADDR_TABLE_SELECT, 32'd1);
    endtask

    task automatic wait_pass_done(input string when, output logic [31:0] status);
        realtime start;
        start = $realtime;
        read_status(status);
        while ((status[CAPTURE_BUSY] || status[CORRELATOR_BUSY] || !status[CAPTURE_DONE]) && $realtime - start < 20000.0) begin
            read_status(status);
        end
        if (status[CAPTURE_BUSY] || status[CORRELATOR_BUSY] || !status[CAPTURE_DONE]) begin
            fail($sformatf("capture and correlator pass not done 20 us after %s (STATUS 0x%08h)", when, status));
        end
    endtask

    task automatic read_sums(output longint sums [8]);
        for (int l = 0; l < 8; l++) begin
            logic [31:0] low;
            logic [31:0] high;
            read_okay(ADDR_CORR_SUM + 16'(8 * l), low);
            read_okay(ADDR_CORR_SUM + 16'(8 * l + 4), high);
            sums[l] = longint'({{16{high[15]}}, high[15:0], low});
        end
    endtask

    // Delay update that the specification derives from the eight sums
    function automatic void expected_update(longint sums [8], logic [31:0] floor, int delay, output bit send,
                                            output int new_delay, output int peak);
        longint floor_value;
        longint value;
        bit strict;
        int frac;
        peak = 0;
        for (int l = 1; l < 8; l++) begin
            if (sums[l] > sums[peak]) peak = l;
        end
        floor_value = longint'({16'h0, floor, 16'h0});
        strict = 1'b1;
        if (peak > 0 && !(sums[peak] > sums[peak - 1])) strict = 1'b0;
        if (peak < 7 && !(sums[peak] > sums[peak + 1])) strict = 1'b0;
        send = sums[peak] > floor_value && strict;
        frac = 0;
        if (peak >= 1 && peak <= 6) begin
            longint numerator;
            longint denominator;
            longint magnitude;
            longint q;
            numerator = sums[peak - 1] - sums[peak + 1];
            denominator = 2 * (2 * sums[peak] - sums[peak - 1] - sums[peak + 1]);
            magnitude = numerator < 0 ? -numerator : numerator;
            q = denominator > 0 ? (64 * magnitude) / denominator : 0;
            if (q > 32) q = 32;
            frac = numerator > 0 ? -int'(q) : int'(q);
        end
        value = longint'(delay) - (64 * (peak - 4) + frac);
        if (value < 0) value = 0;
        if (value > 2047) value = 2047;
        new_delay = int'(value);
    endfunction

    // Direct bus driver

    // Hand the bus to the direct driver once the master is idle
    task automatic direct_take();
        ahb.ahb_wait_idle();
        @(posedge hclk);
        #(0.3);
        direct_hsel = 1'b0;
        direct_htrans = IDLE;
        direct_hwrite = 1'b0;
        ahb.checks_armed = 1'b0;
        direct = 1'b1;
    endtask

    // Back to the master, a little after an edge with the bus idle
    task automatic direct_release();
        @(posedge hclk);
        #(0.3);
        direct = 1'b0;
        ahb.checks_armed = 1'b1;
    endtask

    function automatic void direct_address(logic write, logic [15:0] addr);
        direct_hsel = 1'b1;
        direct_htrans = NONSEQ;
        direct_hwrite = write;
        direct_haddr = addr;
    endfunction

    function automatic void direct_idle();
        direct_hsel = 1'b0;
        direct_htrans = IDLE;
        direct_hwrite = 1'b0;
    endfunction

    // One transfer whose address phase starts just after the hclk edge E0 at which hresetn has
    // been low for the minimum length. hresetn rises 0.1 ns after E0, the address phase 0.1 ns
    // later. The response, the wait states and the time from the rise to the end are returned.
    task automatic transfer_after_host_reset(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                             output logic [1:0] resp, output logic [31:0] rdata, output int waits,
                                             output real after_rise_ns);
        realtime rise;
        int address_cycles;
        direct_take();
        @(posedge hclk);
        #(0.1);
        hresetn = 1'b0;
        repeat (HRST_MIN_CYCLES) @(posedge hclk);
        #(0.1);
        hresetn = 1'b1;
        rise = $realtime;
        #(0.1);
        direct_address(write, addr);

        // Address phase ends at the first edge with HREADY high
        address_cycles = 0;
        @(posedge hclk);
        while (ahb_hreadyout !== 1'b1 && address_cycles < 5000) begin
            address_cycles++;
            @(posedge hclk);
        end
        if (address_cycles != 0) begin
            fail($sformatf("address phase of 0x%04h held for %0d cycles after hresetn rose", addr, address_cycles));
        end
        #(0.2);
        direct_idle();
        direct_hwdata = wdata;

        // Data phase
        waits = 0;
        resp = 2'd3;
        rdata = '0;
        while (waits < 5000) begin
            @(posedge hclk);
            if (ahb_hreadyout === 1'b1) begin
                resp = ahb_hresp === 1'b1 ? ERROR : OKAY;
                rdata = ahb_hrdata;
                break;
            end
            waits++;
        end
        after_rise_ns = $realtime - rise;
        if (resp == 2'd3) begin
            fail($sformatf("transfer 0x%04h after hresetn not answered in %0d cycles", addr, waits));
        end
        direct_release();
    endtask

    // Runs

    // A transfer in the first hclk cycle after hresetn rises is held until the readback has
    // ended and then served: an ENV_DELAY write, an ENV_DELAY read and a CAPTURE write of 1
    task automatic run_first_cycle();
        logic [1:0] resp;
        logic [31:0] rdata;
        logic [31:0] status;
        logic [31:0] record;
        int waits;
        real after_rise_ns;
        string access;
        access = "all";
        void'($value$plusargs("access=%s", access));

        power_up();
        env_hold();
        write_env_delay(11'h200);
        expect_delay_in_use("before the first hresetn", 1500.0);
        read_status(status);
        check_equal("STATUS before the first-cycle transfers", status[7:0], 32'h80);

        if (access == "all" || access == "write") begin
            env_hold();
            transfer_after_host_reset(1'b1, ADDR_ENV_DELAY, 32'h201, resp, rdata, waits, after_rise_ns);
            $display("ENV_DELAY write of 0x201 in the first cycle after hresetn: response %0d, %0d wait states, %0.1f ns after the rise",
                     resp, waits, after_rise_ns);
            check_equal("ENV_DELAY write in the first cycle after hresetn: response", resp, OKAY);
            rec_env_delay = 11'h201;
            expect_read(ADDR_ENV_DELAY, 32'h201, "ENV_DELAY after a write in the first cycle after hresetn");
            expect_delay_in_use("after a write in the first cycle after hresetn", 1500.0);
            if (after_rise_ns < READBACK_MIN_CYCLES * hclk_ns) begin
                fail($sformatf("ENV_DELAY write in the first cycle after hresetn ended %0.1f ns after the rise, before a readback could",
                               after_rise_ns));
            end
        end

        if (access == "all" || access == "read") begin
            read_okay(ADDR_ENV_DELAY, record);
            transfer_after_host_reset(1'b0, ADDR_ENV_DELAY, 32'h0, resp, rdata, waits, after_rise_ns);
            $display("ENV_DELAY read in the first cycle after hresetn: response %0d, data 0x%0h, %0d wait states, %0.1f ns after the rise",
                     resp, rdata, waits, after_rise_ns);
            check_equal("ENV_DELAY read in the first cycle after hresetn: response", resp, OKAY);
            check_equal("ENV_DELAY read in the first cycle after hresetn", rdata, record);
            expect_read(ADDR_ENV_DELAY, record, "ENV_DELAY after the first-cycle read");
            if (after_rise_ns < READBACK_MIN_CYCLES * hclk_ns) begin
                fail($sformatf("ENV_DELAY read in the first cycle after hresetn ended %0.1f ns after the rise, before a readback could",
                               after_rise_ns));
            end
        end

        if (access == "all" || access == "capture") begin
            realtime start;
            transfer_after_host_reset(1'b1, ADDR_CAPTURE, 32'h1, resp, rdata, waits, after_rise_ns);
            $display("CAPTURE write of 1 in the first cycle after hresetn: response %0d, %0d wait states, %0.1f ns after the rise",
                     resp, waits, after_rise_ns);
            check_equal("CAPTURE write in the first cycle after hresetn: response", resp, OKAY);
            start = $realtime;
            read_status(status);
            while (!status[CAPTURE_BUSY] && !status[CAPTURE_DONE] && $realtime - start < 4000.0) begin
                read_status(status);
            end
            if (!status[CAPTURE_BUSY] && !status[CAPTURE_DONE]) begin
                fail($sformatf("CAPTURE write of 1 in the first cycle after hresetn started no capture (STATUS 0x%03h)", status));
            end
            while (status[CAPTURE_BUSY] && $realtime - start < 6000.0) begin
                read_status(status);
            end
            check_equal("capture_done after the first-cycle capture", status[CAPTURE_DONE], 1);
            if (after_rise_ns < READBACK_MIN_CYCLES * hclk_ns) begin
                fail($sformatf("CAPTURE write in the first cycle after hresetn ended %0.1f ns after the rise, before a readback could",
                               after_rise_ns));
            end
        end
    endtask

    // Transfers presented while hresetn is low, after the hclk registers were cleared: the
    // slave answers every cycle with HREADYOUT high and OKAY and takes none of them
    int reset_bad_cycles = 0;
    bit reset_reported = 1'b0;

    function automatic void check_reset_cycle(string when);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            if (!reset_reported) begin
                reset_reported = 1'b1;
                fail($sformatf("hresetn low, %s: hreadyout %b, hresp %b, expected 1 and OKAY", when, ahb_hreadyout, ahb_hresp));
            end
            reset_bad_cycles++;
        end
    endfunction

    task automatic run_reset_low();
        logic [31:0] status;
        int schedule_write [$];
        logic [15:0] schedule_addr [$];
        logic [31:0] schedule_data [$];
        int presented;
        string previous;
        logic [31:0] pending_data;
        bit pending_write;

        power_up();
        env_hold();
        write_env_delay(11'h200);
        expect_delay_in_use("before hresetn", 1000.0);

        // -1 is an idle cycle
        schedule_write = {0, -1, -1, -1, -1, -1, 1, 1, 0, 0, 1, -1, -1, -1, 1, -1, -1, -1, -1};
        schedule_addr = {ADDR_ENV_DELAY, 0, 0, 0, 0, 0, ADDR_ENV_DELAY, ADDR_CAPTURE, ADDR_STATUS, ADDR_ID,
                         table_address(0, 3, 0), 0, 0, 0, ADDR_CTRL, 0, 0, 0, 0};
        schedule_data = {32'h0, 0, 0, 0, 0, 0, 32'h3FF, 32'h1, 32'h0, 32'h0, 32'h1234_5678, 0, 0, 0, 32'h3, 0, 0, 0, 0};

        // The hclk registers are cleared by the third edge in reset
        presented = 0;
        direct_take();
        @(posedge hclk);
        #(0.1);
        hresetn = 1'b0;
        for (int edge_count = 1; edge_count <= 8; edge_count++) begin
            @(posedge hclk);
            if (edge_count >= 2) begin
                check_reset_cycle($sformatf("edge %0d after the fall, bus idle", edge_count));
            end
        end

        previous = "idle cycle";
        pending_write = 1'b0;
        pending_data = '0;
        for (int n = 0; n <= schedule_write.size(); n++) begin
            #(0.2);
            if (pending_write) begin
                direct_hwdata = pending_data;
            end
            pending_write = 1'b0;
            if (n < schedule_write.size() && schedule_write[n] >= 0) begin
                direct_address(schedule_write[n] == 1, schedule_addr[n]);
                presented++;
                pending_write = schedule_write[n] == 1;
                pending_data = schedule_data[n];
            end else begin
                direct_idle();
            end
            @(posedge hclk);
            check_reset_cycle($sformatf("cycle %0d of the transfers, after a %s", n, previous));
            previous = "idle cycle";
            if (n < schedule_write.size() && schedule_write[n] == 1) begin
                previous = $sformatf("write of 0x%04h", schedule_addr[n]);
            end else if (n < schedule_write.size() && schedule_write[n] == 0) begin
                previous = $sformatf("read of 0x%04h", schedule_addr[n]);
            end
        end

        // Idle bus across the release
        repeat (2) begin
            @(posedge hclk);
            check_reset_cycle("idle cycle before the release");
        end
        $display("hresetn low: %0d transfers presented over %0d cycles, %0d cycles without HREADYOUT high and OKAY",
                 presented, schedule_write.size() + 1, reset_bad_cycles);
        #(0.1);
        hresetn = 1'b1;
        direct_release();

        // Nothing that was presented in reset took effect
        expect_read(ADDR_ENV_DELAY, 32'h200, "ENV_DELAY after a write presented while hresetn was low");
        expect_read(ADDR_CTRL, 32'h0, "CTRL after a write presented while hresetn was low");
        read_status(status);
        check_equal("capture bits after a CAPTURE write presented while hresetn was low",
                    {status[CAPTURE_DONE], status[CAPTURE_BUSY]}, 2'b00);
        expect_delay_in_use("after hresetn", 1000.0);

        // A write presented right after the first edge in reset is not taken either
        reset_reported = 1'b0;
        direct_take();
        @(posedge hclk);
        #(0.1);
        hresetn = 1'b0;
        @(posedge hclk);
        #(0.2);
        direct_address(1'b1, ADDR_ENV_DELAY);
        @(posedge hclk);
        check_reset_cycle("edge 2 after the fall, with a write of 0x000c presented");
        #(0.2);
        direct_idle();
        direct_hwdata = 32'h3FF;
        for (int edge_count = 3; edge_count <= 6; edge_count++) begin
            @(posedge hclk);
            check_reset_cycle($sformatf("edge %0d after the fall, after a write of 0x000c presented at edge 2", edge_count));
        end
        #(0.1);
        hresetn = 1'b1;
        direct_release();
        expect_read(ADDR_ENV_DELAY, 32'h200, "ENV_DELAY after a write presented right after hresetn fell");
        $display("hresetn low: %0d cycles in all without HREADYOUT high and OKAY", reset_bad_cycles);
    endtask

    // CORR_SUM reads while STATUS shows correlator_busy get ERROR
    task automatic run_corr_sum_busy();
        logic [31:0] status;
        logic [31:0] data;
        logic [1:0] resp;
        longint sums [8];
        longint again [8];
        int inside_count;
        int okay_count;
        int word;

        power_up();
        load_tables();
        write_okay(ADDR_LOOP_DELAY, 32'd20);
        fb_delay = 22;
        write_okay(ADDR_CTRL, 32'h1);
        #(1000.0);

        write_okay(ADDR_CAPTURE, 32'h1);
        read_status(status);
        while (!status[CORRELATOR_BUSY] && !(status[CAPTURE_DONE] && !status[CAPTURE_BUSY])) begin
            read_status(status);
        end
        if (!status[CORRELATOR_BUSY]) begin
            fail($sformatf("no correlator pass seen after a capture with corr_enable set (STATUS 0x%03h)", status));
        end

        // A read counts when STATUS shows the pass both before and after it. Lag 0 low word first.
        inside_count = 0;
        okay_count = 0;
        word = 8;
        while (status[CORRELATOR_BUSY]) begin
            logic [15:0] addr;
            addr = ADDR_CORR_SUM + 16'(4 * word);
            ahb.ahb_read(addr, data, resp);
            read_status(status);
            if (status[CORRELATOR_BUSY]) begin
                inside_count++;
                if (resp != ERROR) begin
                    okay_count++;
                    if (okay_count <= 4) begin
                        fail($sformatf("CORR_SUM read of 0x%04h during a correlator pass: response %0d with 0x%08h, expected ERROR",
                                       addr, resp, data));
                    end
                end
            end
            word = (word + 1) % 16;
        end
        $display("CORR_SUM during the pass: %0d reads between two STATUS reads with correlator_busy, %0d not ERROR",
                 inside_count, okay_count);
        if (inside_count < 4) begin
            fail($sformatf("only %0d CORR_SUM reads fell inside the pass", inside_count));
        end

        // After the pass every word reads OKAY and holds
        wait_pass_done("the capture", status);
        read_sums(sums);
        read_sums(again);
        for (int l = 0; l < 8; l++) begin
            check_equal($sformatf("CORR_SUM lag %0d read twice after the pass", l - 4), again[l], sums[l]);
        end
    endtask

    // ENV_DELAY written 'count' times during a capture whose pass sends an update: the last write
    // wins, the update is dropped with STATUS.update_dropped set, and the delay in use is the last value
    task automatic generation_case(input int count, input int base);
        logic [31:0] status;
        logic [31:0] data;
        longint sums [8];
        bit send;
        int new_delay;
        int peak;
        bit busy_after_writes;
        realtime start;
        realtime writes_ns;
        logic [10:0] last;
        last = 11'h263;

        env_hold();
        write_env_delay(11'(base));
        #(500.0);
        read_status(status);
        dropped_seen = 1'b0;

        write_okay(ADDR_CAPTURE, 32'h1);
        start = $realtime;
        for (int n = 1; n <= count; n++) begin
            write_env_delay(n == count ? last : 11'(base + 64 + n));
        end
        writes_ns = $realtime - start;
        read_status(status);
        busy_after_writes = status[CAPTURE_BUSY] || status[CORRELATOR_BUSY];
        if (!busy_after_writes) begin
            fail($sformatf("%0d ENV_DELAY writes took %0.0f ns and outlasted the capture and its pass", count, writes_ns));
        end

        wait_pass_done($sformatf("%0d ENV_DELAY writes", count), status);
        check_equal($sformatf("update_sent after %0d ENV_DELAY writes", count), status[UPDATE_SENT], 1);
        read_sums(sums);
        expected_update(sums, 32'h0, base, send, new_delay, peak);
        if (!send || peak < 1 || peak > 6 || new_delay == int'(last)) begin
            fail($sformatf("stimulus gave no usable update (peak index %0d, send %b, new delay 0x%0h)", peak, send, new_delay));
        end

        // The update reaches the hclk side within a few crossings of the pass's end
        #(1500.0);
        read_status(status);
        read_okay(ADDR_ENV_DELAY, data);
        $display("%0d ENV_DELAY writes in %0.0f ns during the capture, last 0x%0h: ENV_DELAY 0x%0h, update 0x%0h from lag %0d, update_dropped %b",
                 count, writes_ns, last, data, new_delay, peak - 4, dropped_seen);
        check_equal($sformatf("ENV_DELAY after %0d writes during a capture whose pass sent 0x%0h", count, new_delay), data,
                    32'(last));
        check_equal($sformatf("update_dropped after %0d ENV_DELAY writes during a capture", count), dropped_seen, 1);
        expect_delay_in_use($sformatf("after %0d ENV_DELAY writes during a capture", count), 1200.0);
        expect_read(ADDR_ENV_DELAY, 32'(last), $sformatf("ENV_DELAY after %0d writes, once the envelope was checked", count));
    endtask

    task automatic run_generation();
        string counts;
        int values [$];
        int number;
        counts = "16";
        void'($value$plusargs("writes=%s", counts));
        number = 0;
        for (int n = 0; n <= counts.len(); n++) begin
            if (n == counts.len() || counts.getc(n) == 8'h2C) begin
                values.push_back(number);
                number = 0;
            end else if (counts.getc(n) >= 8'h30 && counts.getc(n) <= 8'h39) begin
                number = 10 * number + int'(counts.getc(n) - 8'h30);
            end else begin
                fail($sformatf("+writes=%s is not a list of counts", counts));
            end
        end

        power_up();
        load_tables();
        write_okay(ADDR_CTRL, 32'h3);
        write_okay(ADDR_LOOP_DELAY, 32'd20);
        write_okay(ADDR_CORR_FLOOR, 32'h0);
        fb_delay = 22;
        #(500.0);
        foreach (values[n]) begin
            generation_case(values[n], 32'h200);
        end
    endtask

    // rst_n during the readback that follows hresetn. A STATUS read presented in the first cycle
    // after hresetn rises waits in the readback, and rst_n falls a chosen number of hclk cycles
    // after the rise. The record must then be back at its reset values when the replay ends.
    localparam logic [10:0] SERVICE_ENV_DELAY = 11'h41d;
    localparam logic [31:0] SERVICE_LOOP_DELAY = 32'd37;
    localparam logic [31:0] SERVICE_CORR_FLOOR = 32'h0003_1C40;
    localparam int SERVICE_COEF [4] = '{16'h3000, 16'h0C00, -1024, 16'h0400};

    function automatic int service_detrough(int i);
        return 48 * i + 40;
    endfunction

    function automatic logic [31:0] record_value(logic [15:0] addr, bit service);
        int i;
        if (addr >= ADDR_DETROUGH) begin
            i = int'(addr - ADDR_DETROUGH) / 4;
            return service ? 32'(service_detrough(i)) : 32'(64 * i);
        end
        if (addr >= ADDR_FIR_COEF) begin
            i = int'(addr - ADDR_FIR_COEF) / 4;
            return service ? {16'h0, 16'(SERVICE_COEF[i])} : (i == 0 ? 32'h4000 : 32'h0);
        end
        if (!service) return 32'h0;
        case (addr)
            ADDR_CTRL: return 32'h2;
            ADDR_TABLE_SELECT: return 32'h1;
            ADDR_ENV_DELAY: return 32'(SERVICE_ENV_DELAY);
            ADDR_LOOP_DELAY: return SERVICE_LOOP_DELAY;
            default: return SERVICE_CORR_FLOOR;
        endcase
    endfunction

    function automatic string record_name(logic [15:0] addr);
        if (addr >= ADDR_DETROUGH) return $sformatf("DETROUGH[%0d]", (addr - ADDR_DETROUGH) / 4);
        if (addr >= ADDR_FIR_COEF) return $sformatf("FIR_COEF%0d", (addr - ADDR_FIR_COEF) / 4);
        case (addr)
            ADDR_CTRL: return "CTRL";
            ADDR_TABLE_SELECT: return "TABLE_SELECT";
            ADDR_ENV_DELAY: return "ENV_DELAY";
            ADDR_LOOP_DELAY: return "LOOP_DELAY";
            default: return "CORR_FLOOR";
        endcase
    endfunction

    // Every record register read over AHB, against the service values or the reset values
    task automatic check_record(input bit service, input string when, output int wrong);
        logic [15:0] addresses [$];
        string expectation;
        addresses = {ADDR_CTRL, ADDR_TABLE_SELECT, ADDR_ENV_DELAY, ADDR_LOOP_DELAY, ADDR_CORR_FLOOR};
        for (int k = 0; k < 4; k++) begin
            addresses.push_back(ADDR_FIR_COEF + 16'(4 * k));
        end
        for (int i = 0; i < 64; i++) begin
            addresses.push_back(ADDR_DETROUGH + 16'(4 * i));
        end
        expectation = service ? "configured value" : "reset value";
        wrong = 0;
        foreach (addresses[n]) begin
            logic [31:0] data;
            logic [31:0] expected;
            read_okay(addresses[n], data);
            expected = record_value(addresses[n], service);
            if (data !== expected) begin
                wrong++;
                if (wrong <= 12) begin
                    fail($sformatf("%s %s: got 0x%0h, expected 0x%0h (%s)", record_name(addresses[n]), when, data, expected,
                                   expectation));
                end
            end
        end
        if (wrong > 12) begin
            fail($sformatf("%0d of %0d record registers wrong %s, each against its %s, the first 12 shown", wrong, addresses.size(),
                           when, expectation));
        end
    endtask

    // In service on copy 1 with every other record register away from its reset value
    task automatic configure_service();
        env_hold();
        load_tables();
        write_okay(ADDR_CTRL, 32'h2);
        write_env_delay(SERVICE_ENV_DELAY);
        write_okay(ADDR_LOOP_DELAY, SERVICE_LOOP_DELAY);
        write_okay(ADDR_CORR_FLOOR, SERVICE_CORR_FLOOR);
        for (int k = 0; k < 4; k++) begin
            write_okay(ADDR_FIR_COEF + 16'(4 * k), {16'h0, 16'(SERVICE_COEF[k])});
            model_coef[k] = SERVICE_COEF[k];
        end
        for (int i = 0; i < 64; i++) begin
            write_okay(ADDR_DETROUGH + 16'(4 * i), 32'(service_detrough(i)));
            model_detrough[i] = service_detrough(i);
        end
        expect_delay_in_use("with the service record", 1500.0);
    endtask

    // hresetn for its minimum length with a STATUS read in the first cycle after the rise. With
    // fall_cycles >= 0, rst_n falls 0.3 ns after the hclk edge that many cycles after the rise,
    // for the minimum length of rst_n. Times are from the rise of hresetn.
    task automatic status_read_across_resets(input int fall_cycles, output logic [1:0] resp, output logic [31:0] data,
                                             output real end_ns, output real fall_ns);
        int waits;
        real low_ns;
        fall_ns = -1.0;
        low_ns = 16.0 * period_ns;
        if (3.0 * hclk_ns > low_ns) begin
            low_ns = 3.0 * hclk_ns;
        end
        env_hold();
        fork
            transfer_after_host_reset(1'b0, ADDR_STATUS, 32'h0, resp, data, waits, end_ns);
            if (fall_cycles >= 0) begin
                realtime rise;
                @(posedge hresetn);
                rise = $realtime;
                repeat (fall_cycles) @(posedge hclk);
                #(0.3);
                fall_ns = $realtime - rise;
                rst_n = 1'b0;
                #(low_ns);
                rst_n = 1'b1;
            end
        join
    endtask

    task automatic run_rst_readback();
        string points;
        int falls [$];
        logic [1:0] resp;
        logic [31:0] data;
        real end_ns;
        real fall_ns;
        int readback_cycles;
        int wrong;
        points = "20,127,80%";
        void'($value$plusargs("fall=%s", points));

        power_up();

        // Readback alone, which also sets the length that the percentages refer to
        configure_service();
        status_read_across_resets(-1, resp, data, end_ns, fall_ns);
        readback_cycles = int'(end_ns / hclk_ns);
        $display("STATUS read in the first cycle after hresetn alone: response %0d, data 0x%0h, %0.1f ns (%0d hclk cycles) after the rise",
                 resp, data, end_ns, readback_cycles);
        check_equal("STATUS read in the first cycle after hresetn alone: response", resp, OKAY);
        check_equal("STATUS read in the first cycle after hresetn alone", data, 32'h80);
        check_record(1'b1, "after hresetn alone", wrong);
        expect_delay_in_use("after hresetn alone", 1500.0);

        // Fall points: hclk cycles after the rise, or a percentage of the readback. The wait measured
        // above includes the STATUS read's own crossing after the readback, so a point close to 100%
        // can fall after the readback has ended, where the record is kept.
        begin
            int number;
            bit percent;
            number = 0;
            percent = 1'b0;
            for (int n = 0; n <= points.len(); n++) begin
                if (n == points.len() || points.getc(n) == 8'h2C) begin
                    falls.push_back(percent ? readback_cycles * number / 100 : number);
                    number = 0;
                    percent = 1'b0;
                end else if (points.getc(n) == 8'h25 && !percent) begin
                    percent = 1'b1;
                end else if (points.getc(n) >= 8'h30 && points.getc(n) <= 8'h39 && !percent) begin
                    number = 10 * number + int'(points.getc(n) - 8'h30);
                end else begin
                    fail($sformatf("+fall=%s is not a list of cycle counts and percentages", points));
                end
            end
        end

        foreach (falls[n]) begin
            int cycles;
            string when;
            cycles = falls[n];
            when = $sformatf("after rst_n fell %0d hclk cycles into the readback", cycles);
            configure_service();
            status_read_across_resets(cycles, resp, data, end_ns, fall_ns);
            $display("rst_n fell %0.1f ns (%0d hclk cycles) after hresetn rose: STATUS read response %0d, data 0x%0h, ended %0.1f ns after the rise",
                     fall_ns, cycles, resp, data, end_ns);
            if (end_ns <= fall_ns) begin
                fail($sformatf("STATUS read ended %0.1f ns after hresetn rose, before rst_n fell at %0.1f ns, so the readback was over",
                               end_ns, fall_ns));
            end
            if (resp == OKAY) begin
                check_equal($sformatf("STATUS bits other than ready, read waiting when rst_n fell %0d cycles into the readback", cycles),
                            data & ~32'h80, 0);
            end else if (resp != ERROR) begin
                fail($sformatf("STATUS read waiting when rst_n fell %0d cycles into the readback: response %0d", cycles, resp));
            end

            // Replay of the reset record
            wait_ready(when, 20000.0);
            check_record(1'b0, when, wrong);
            $display("%s: %0d of 73 record registers off their reset values", when, wrong);
            rec_env_delay = '0;
            model_coef = '{16'h4000, 0, 0, 0};
            for (int i = 0; i < 64; i++) begin
                model_detrough[i] = 64 * i;
            end
            expect_delay_in_use(when, 1500.0);
        end
    endtask

    // Scan mode: test_mode 1 from power-up with 10 ns clocks, both resets, then bursts of 50
    // cycles with scan_en high. The RTL's assertions stop the run if one fires. On a netlist,
    // which has none, the run checks that the resets after the bursts leave every control
    // output defined and idle and that the block comes back to service.
    task automatic control_outputs_idle(input string when);
        if ($isunknown({tx_ready, dac_valid, env_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
            fail($sformatf("control output unknown %s: tx_ready %b, dac_valid %b, env_valid %b, hreadyout %b, hresp %b, scan_out %b",
                           when, tx_ready, dac_valid, env_valid, ahb_hreadyout, ahb_hresp, scan_out));
        end
        if (dac_valid !== 1'b0 || dac_i !== '0 || dac_q !== '0) begin
            fail($sformatf("DAC output (%h, %h, valid %b) %s without a sample", dac_i, dac_q, dac_valid, when));
        end
        if (env_valid !== 1'b0) begin
            fail($sformatf("env_valid %b %s without a sample", env_valid, when));
        end
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            fail($sformatf("hreadyout %b, hresp %b %s with the bus idle", ahb_hreadyout, ahb_hresp, when));
        end
        if (scan_out !== 8'd0) begin
            fail($sformatf("scan_out 0x%02h %s with scan_en low", scan_out, when));
        end
    endtask

    // Alternating samples in envelope bins 0 and 1 with the supply in row 0
    bit scan_traffic = 1'b0;
    bit scan_toggle = 1'b0;

    always @(posedge clk_dpd) begin
        if (!model_on) begin
            scan_toggle <= !scan_toggle;
            tx_i <= scan_traffic ? (scan_toggle ? 16'sd6500 : 16'sd100) : 16'sd0;
            tx_q <= scan_traffic ? (scan_toggle ? -16'sd6500 : 16'sd100) : 16'sd0;
            tx_valid <= scan_traffic;
        end
    end

    task automatic scan_resets(input string when);
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (RESET_LATENCY + 2) @(posedge clk_dpd);
        #(0.3 * period_ns);
        control_outputs_idle($sformatf("in the resets %s", when));
        #(14 * period_ns);
        rst_n = 1'b1;
        hresetn = 1'b1;
    endtask

    task automatic run_scan();
        logic [31:0] data;
        model_on = 1'b0;
        test_mode = 1'b1;

        scan_resets("at power-up");
        wait_ready("the resets in test mode", 30000.0);
        expect_read(ADDR_ID, ID_VALUE, "ID in test mode");

        // Copy 1 made live, with words that differ by row and bin. The last TABLE write leaves the
        // tiles' shadow bus on copy 1, so the read-back mux shows a live bank that the traffic reads.
        for (int k = 0; k < TAPS; k++) begin
            for (int row = 0; row < 2; row++) begin
                for (int bin = 0; bin < 2; bin++) begin
                    write_okay(table_address(k, row, bin), {16'(16'h0100 * (k + 1) + 16'(row)), 16'(16'h3000 + 16'h0400 * bin)});
                end
            end
        end
        write_okay(ADDR_TABLE_SELECT, 32'd1);
        scan_traffic = 1'b1;
        write_okay(ADDR_CAPTURE, 32'h1);
        repeat (20) @(posedge clk_dpd);

        // Scan bursts with random chain inputs. Each has a TABLE write that reaches the tiles during
        // it, one hclk cycle later in each burst, so that the shadow bus changes in every phase.
        direct_take();
        for (int burst = 0; burst < 4; burst++) begin
            @(posedge clk_dpd);
            #(0.3 * period_ns);
            scan_en = 1'b1;
            fork
                begin
                    repeat (burst + 1) @(posedge hclk);
                    #(0.2);
                    direct_address(1'b1, table_address(1, 5, 9 + burst));
                    @(posedge hclk);
                    #(0.2);
                    direct_idle();
                    direct_hwdata = 32'h1234_5678 + 32'(burst);
                end
            join_none
            for (int n = 0; n < 50; n++) begin
                scan_in = 8'(random_range(0, 255));
                @(posedge clk_dpd);
                #(0.3 * period_ns);
            end
            scan_en = 1'b0;
            scan_in = '0;

            // The write is not judged, since on a netlist the burst has shifted the slave's state
            for (int n = 0; n < 200 && ahb_hreadyout !== 1'b1; n++) begin
                @(posedge hclk);
            end
            repeat (4) @(posedge hclk);
        end
        scan_traffic = 1'b0;
        $display("scan_en high for 4 bursts of 50 clk_dpd cycles in test mode, with traffic, a capture and TABLE writes");

        // Resets after the burst, then service again. The master takes the bus back in reset.
        repeat (4) @(posedge clk_dpd);
        fork
            scan_resets("after the scan burst");
            begin
                #(0.1);
                direct = 1'b0;
            end
        join
        for (int n = 0; n < 8; n++) begin
            @(posedge clk_dpd);
            #(0.3 * period_ns);
            control_outputs_idle($sformatf("%0d clk_dpd cycles after the resets that followed the scan burst", n + 1));
        end
        expect_read(ADDR_ID, ID_VALUE, "ID after the scan burst and the resets");
        wait_ready("the resets that followed the scan burst", 30000.0);
        read_okay(ADDR_ENV_DELAY, data);
        check_equal("ENV_DELAY after the scan burst and the resets", data, 0);
        read_okay(ADDR_TABLE_SELECT, data);
        check_equal("TABLE_SELECT after the scan burst and the resets", data, 0);
        repeat (20) @(posedge clk_dpd);
        #(0.3 * period_ns);
        if ($isunknown({tx_ready, dac_valid, env_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
            fail("control output unknown in service after the scan burst");
        end
    endtask

    // Run selection

    initial begin
        realtime start;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        test_random_state = test_random_state ^ (seed * 32'h9E37_79B9);
        stream_random_state = stream_random_state ^ (seed * 32'h85EB_CA6B);
        hclk_start_ns = 0.37 + 0.001 * random_range(0, 4000);
        if (test_name == "scan") begin
            period_ns = 10.0;
            hclk_ns = 10.0;
            hclk_start_ns = 0.1 * random_range(5, 95);
            watchdog_us = 400.0;
        end
        if (test_name == "rst_readback") begin
            hclk_ns = 5.0;
        end
        void'($value$plusargs("watchdog_us=%f", watchdog_us));

        fork
            forever #(period_ns / 2.0) clk_dpd = ~clk_dpd;
            begin
                #(hclk_start_ns);
                forever #(hclk_ns / 2.0) hclk = ~hclk;
            end
            begin
                #(watchdog_us * 1000.0);
                $display("MISMATCH: watchdog at %0.0f us in run %s", watchdog_us, test_name);
                $error("watchdog");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        start = $realtime;
        case (test_name)
            "first_cycle": run_first_cycle();
            "reset_low": run_reset_low();
            "corr_sum_busy": run_corr_sum_busy();
            "generation": run_generation();
            "rst_readback": run_rst_readback();
            "scan": run_scan();
            default: fail($sformatf("unknown run %s", test_name));
        endcase

        $display("run %s seed %0d: %0.2f us simulated, %0d clk_dpd cycles, %0d envelope periods checked, %0d AHB transfers",
                 test_name, seed, ($realtime - start) / 1000.0, cycle, env_checked, ahb.transfers);
        if (failures == 0 && ahb.protocol_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
