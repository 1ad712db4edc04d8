// Control testbench of urmia_dpd: registers, errors, resets and crossings

module urmia_dpd_ctrl_tb;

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
    localparam logic [15:0] ADDR_OUT_CAPTURE = 16'h4000;
    localparam logic [15:0] ADDR_FB_CAPTURE = 16'h5000;
    localparam logic [15:0] ADDR_SUPPLY_CAPTURE = 16'h6000;
    localparam logic [31:0] ID_VALUE = 32'h5544_5044;

    // STATUS bits
    localparam int CAPTURE_BUSY = 0;
    localparam int CORRELATOR_BUSY = 1;
    localparam int CAPTURE_DONE = 2;
    localparam int UPDATE_SENT = 3;
    localparam int UPDATE_SKIPPED = 4;
    localparam int UPDATE_SATURATED = 5;
    localparam int UPDATE_DROPPED = 6;
    localparam int READY = 7;

    localparam int TAPS = 3;
    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] ERROR = 2'd1;
    localparam logic [1:0] ABORTED = 2'd2;
    localparam logic [1:0] NONSEQ = 2'b10;

    // Figures of the specification
    localparam int LATENCY = 32;
    localparam int ENV_LEAD = 24;
    localparam int RST_MIN_CYCLES = 16;
    localparam int HRST_MIN_CYCLES = 4;

    // A reset acts on the synchronous logic this many clock edges after its assertion
    localparam int RESET_LATENCY = 4;

    // Small samples stay in envelope bin 0, the only bin whose gains the bench loads
    localparam int SMALL_MAX = 5791;

    // Run control
    string test_name = "registers";
    int unsigned failures = 0;
    int unsigned seed = 1;
    real period_ns = 1.0;
    real hclk_ns = 5.01;
    real hresetn_rise_ns = 0.0;
    real hclk_start_ns = 0.37;
    real watchdog_us = 400.0;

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

    dpd_ahb_master ahb (
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(ahb_hsel),
        .haddr(ahb_haddr),
        .htrans(ahb_htrans),
        .hwrite(ahb_hwrite),
        .hsize(ahb_hsize),
        .hburst(ahb_hburst),
        .hprot(ahb_hprot),
        .hwdata(ahb_hwdata),
        .hready(ahb_hready),
        .hrdata(ahb_hrdata),
        .hreadyout(ahb_hreadyout),
        .hresp(ahb_hresp)
    );

    // Reporting
    function automatic void fail(string text);
        failures++;
        $error("%s (at %0t)", text, $realtime);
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

    // Record as software last wrote it, and reset values
    logic [1:0] rec_ctrl;
    logic rec_table_select;
    logic [10:0] rec_env_delay;
    logic [7:0] rec_loop_delay;
    logic [31:0] rec_corr_floor;
    logic [15:0] rec_coef [4];
    logic [11:0] rec_detrough [64];

    function automatic void record_reset();
        rec_ctrl = '0;
        rec_table_select = 1'b0;
        rec_env_delay = '0;
        rec_loop_delay = '0;
        rec_corr_floor = '0;
        rec_coef[0] = 16'h4000;
        for (int k = 1; k < 4; k++) begin
            rec_coef[k] = '0;
        end
        for (int i = 0; i < 64; i++) begin
            rec_detrough[i] = 12'(64 * i);
        end
    endfunction

    function automatic logic [31:0] record_mask(logic [15:0] addr);
        if (addr == ADDR_CTRL) return 32'h3;
        if (addr == ADDR_TABLE_SELECT) return 32'h1;
        if (addr == ADDR_ENV_DELAY) return 32'h7FF;
        if (addr == ADDR_LOOP_DELAY) return 32'hFF;
        if (addr == ADDR_CORR_FLOOR) return 32'hFFFF_FFFF;
        if (addr >= ADDR_FIR_COEF && addr < ADDR_FIR_COEF + 16) return 32'hFFFF;
        return 32'hFFF;
    endfunction

    function automatic logic [31:0] record_value(logic [15:0] addr);
        if (addr == ADDR_CTRL) return 32'(rec_ctrl);
        if (addr == ADDR_TABLE_SELECT) return 32'(rec_table_select);
        if (addr == ADDR_ENV_DELAY) return 32'(rec_env_delay);
        if (addr == ADDR_LOOP_DELAY) return 32'(rec_loop_delay);
        if (addr == ADDR_CORR_FLOOR) return rec_corr_floor;
        if (addr >= ADDR_FIR_COEF && addr < ADDR_FIR_COEF + 16) return 32'(rec_coef[(addr - ADDR_FIR_COEF) >> 2]);
        return 32'(rec_detrough[(addr - ADDR_DETROUGH) >> 2]);
    endfunction

    function automatic void record_store(logic [15:0] addr, logic [31:0] data);
        if (addr == ADDR_CTRL) rec_ctrl = data[1:0];
        else if (addr == ADDR_TABLE_SELECT) rec_table_select = data[0];
        else if (addr == ADDR_ENV_DELAY) rec_env_delay = data[10:0];
        else if (addr == ADDR_LOOP_DELAY) rec_loop_delay = data[7:0];
        else if (addr == ADDR_CORR_FLOOR) rec_corr_floor = data;
        else if (addr >= ADDR_FIR_COEF && addr < ADDR_FIR_COEF + 16) rec_coef[(addr - ADDR_FIR_COEF) >> 2] = data[15:0];
        else rec_detrough[(addr - ADDR_DETROUGH) >> 2] = data[11:0];
    endfunction

    // Every register of record, in one list
    logic [15:0] record_addresses [$];

    initial begin
        record_addresses = {ADDR_CTRL, ADDR_TABLE_SELECT, ADDR_ENV_DELAY, ADDR_LOOP_DELAY, ADDR_CORR_FLOOR};
        for (int k = 0; k < 4; k++) begin
            record_addresses.push_back(ADDR_FIR_COEF + 16'(4 * k));
        end
        for (int i = 0; i < 64; i++) begin
            record_addresses.push_back(ADDR_DETROUGH + 16'(4 * i));
        end
        record_reset();
    end

    // Tap gains of envelope bin 0 in each row, per copy
    int gain_i [2][TAPS][16];
    int gain_q [2][TAPS][16];
    bit gains_known [2] = '{1'b0, 1'b0};

    function automatic logic [15:0] table_address(int tap, int row, int bin);
        return ADDR_TABLE + 16'(tap * 'h800 + 4 * (32 * row + bin));
    endfunction

    // Configuration that the clk_dpd family uses, taken from the record when tx_ready rises
    int model_live = 0;
    int model_delay = 0;
    int model_coef [4];
    int model_detrough [64];

    function automatic void model_from_record();
        model_live = int'(rec_table_select);
        model_delay = int'(rec_env_delay);
        for (int k = 0; k < 4; k++) begin
            model_coef[k] = int'(signed'(rec_coef[k]));
        end
        for (int i = 0; i < 64; i++) begin
            model_detrough[i] = int'(rec_detrough[i]);
        end
    endfunction

    // Traffic and output checks

    longint cycle = 0;
    longint ready_cycle = -1;
    longint reset_fall_cycle = -1000;
    int rst_low_edges = 0;
    bit dpd_reset_acted = 1'b0;
    bit tx_ready_previous = 1'b0;

    // Stimulus settings
    int tx_valid_pct = 100;
    int tx_large_pct = 0;
    int fb_delay = 16;
    bit large_index_seen [64];

    // Tap history of accepted samples, newest first
    int history_i [TAPS];
    int history_q [TAPS];
    int history_bin [TAPS];

    // Samples of the open slot
    int slot_count = 0;
    longint slot_power = 0;
    longint slot_sample_cycle [2];
    int slot_i [2][TAPS];
    int slot_q [2][TAPS];
    int slot_bin [2][TAPS];

    // Supply path state and per-slot estimates
    int fir_u [4];
    int supply_held = 0;
    int slot_supply [128];
    bit slot_nonempty [128];
    longint latest_slot = -1;

    // Expected DAC words by cycle, one per copy
    bit due_set [256];
    longint due_cycle [256];
    bit due_known [256];
    int due_i [256][2];
    int due_q [256][2];

    // Check windows
    bit copy_lenient = 1'b0;
    int copy_target = 0;
    bit copy_switched = 1'b0;
    longint dac_hold_until = -1;
    bit env_enabled = 1'b1;
    longint env_resume_slot = -1000000;
    longint dac_checked = 0;
    longint env_checked = 0;

    // Feedback: the DAC output delayed by fb_delay cycles
    logic [15:0] dac_history_i [512];
    logic [15:0] dac_history_q [512];
    logic dac_history_valid [512];

    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic void clear_traffic_state();
        for (int k = 0; k < TAPS; k++) begin
            history_i[k] = 0;
            history_q[k] = 0;
            history_bin[k] = 0;
        end
        for (int k = 0; k < 4; k++) begin
            fir_u[k] = 0;
        end
        supply_held = 0;
        slot_count = 0;
        slot_power = 0;
        latest_slot = -1;
    endfunction

    function automatic int interpolate_gain(int low, int high, int fraction);
        return low + (((high - low) * fraction) >>> 8);
    endfunction

    // Expected DAC word of one sample for one copy
    function automatic void expected_output(int copy, int slot_index, int supply, output int out_i, output int out_q);
        int row;
        int fraction;
        longint sum_i;
        longint sum_q;
        row = supply >> 8;
        fraction = (row == 15) ? 0 : (supply & 255);
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < TAPS; k++) begin
            int g_i;
            int g_q;
            g_i = interpolate_gain(gain_i[copy][k][row], gain_i[copy][k][(row + 1) % 16], fraction);
            g_q = interpolate_gain(gain_q[copy][k][row], gain_q[copy][k][(row + 1) % 16], fraction);
            sum_i += longint'(slot_i[slot_index][k]) * g_i - longint'(slot_q[slot_index][k]) * g_q;
            sum_q += longint'(slot_i[slot_index][k]) * g_q + longint'(slot_q[slot_index][k]) * g_i;
        end
        out_i = sat16((sum_i + 8192) >>> 14);
        out_q = sat16((sum_q + 8192) >>> 14);
    endfunction

    // Supply estimate of a slot, then the DAC words of its samples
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

        for (int n = 0; n < slot_count; n++) begin
            int index;
            index = int'((slot_sample_cycle[n] + LATENCY) % 256);
            due_set[index] = 1'b1;
            due_cycle[index] = slot_sample_cycle[n] + LATENCY;
            due_known[index] = 1'b1;
            for (int k = 0; k < TAPS; k++) begin
                if (slot_bin[n][k] != 0) due_known[index] = 1'b0;
            end
            for (int copy = 0; copy < 2; copy++) begin
                expected_output(copy, n, supply_held, due_i[index][copy], due_q[index][copy]);
            end
        end
        slot_count = 0;
        slot_power = 0;
    endfunction

    function automatic void check_dac(longint c);
        int index;
        bit in_window;
        bit expected;
        index = int'(c % 256);
        expected = due_set[index] && due_cycle[index] == c;
        in_window = c >= reset_fall_cycle && c <= reset_fall_cycle + RESET_LATENCY;
        if (!dpd_reset_acted || c < dac_hold_until) begin
            due_set[index] = 1'b0;
            return;
        end
        if (expected) begin
            if (dac_valid !== 1'b1) begin
                if (!in_window) begin
                    fail($sformatf("dac_valid low in cycle %0d, expected the sample accepted in cycle %0d", c, c - LATENCY));
                end
            end else if (due_known[index]) begin
                int live;
                bit match_live;
                bit match_target;
                live = model_live;
                match_live = gains_known[live] && $signed(dac_i) == due_i[index][live] && $signed(dac_q) == due_q[index][live];
                match_target = gains_known[copy_target] && $signed(dac_i) == due_i[index][copy_target]
                               && $signed(dac_q) == due_q[index][copy_target];
                if (copy_lenient) begin
                    if (match_target && !match_live) begin
                        copy_switched = 1'b1;
                    end
                    if (gains_known[live] && gains_known[copy_target] && !(match_target || (match_live && !copy_switched))) begin
                        fail($sformatf("dac (%0d, %0d) in cycle %0d matches neither copy %0d (%0d, %0d) nor copy %0d (%0d, %0d)",
                                       $signed(dac_i), $signed(dac_q), c, live, due_i[index][live], due_q[index][live],
                                       copy_target, due_i[index][copy_target], due_q[index][copy_target]));
                    end
                end else if (gains_known[live] && !match_live) begin
                    fail($sformatf("dac (%0d, %0d) in cycle %0d, expected (%0d, %0d) from table copy %0d",
                                   $signed(dac_i), $signed(dac_q), c, due_i[index][live], due_q[index][live], live));
                end
                if (gains_known[live]) begin
                    dac_checked++;
                end
            end
            due_set[index] = 1'b0;
        end else if (!in_window && (dac_valid !== 1'b0 || dac_i !== '0 || dac_q !== '0)) begin
            fail($sformatf("dac (%0d, %0d, valid %b) in cycle %0d without an accepted sample", $signed(dac_i), $signed(dac_q),
                           dac_valid, c));
        end
    endfunction

    function automatic void next_sample(output logic [15:0] sample_i, output logic [15:0] sample_q);
        if (stream_range(0, 99) < tx_large_pct) begin
            int index;
            longint power;
            int amplitude;
            index = stream_range(0, 63);
            power = longint'(index) * 64'd33554432 + longint'(stream_range(0, 33554431));
            amplitude = int'($floor($sqrt(real'(power) / 2.0)));
            if (amplitude > 32767) amplitude = 32767;
            sample_i = 16'(stream_range(0, 1) == 1 ? -amplitude : amplitude);
            sample_q = 16'(stream_range(0, 1) == 1 ? -amplitude : amplitude);
        end else begin
            sample_i = 16'(stream_range(-SMALL_MAX, SMALL_MAX));
            sample_q = 16'(stream_range(-SMALL_MAX, SMALL_MAX));
        end
    endfunction

    always @(posedge clk_dpd) begin
        longint c;
        bit accepted;
        logic [15:0] sample_i;
        logic [15:0] sample_q;
        c = cycle;

        // Reset of the clk_dpd family
        if (!rst_n) begin
            if (rst_low_edges == 0) begin
                reset_fall_cycle = c;
                ready_cycle = -1;
                clear_traffic_state();
                for (int i = 0; i < 256; i++) begin
                    if (due_set[i] && due_cycle[i] > c + RESET_LATENCY) begin
                        due_set[i] = 1'b0;
                    end
                end
            end
            rst_low_edges++;
            if (rst_low_edges >= RESET_LATENCY) begin
                dpd_reset_acted = 1'b1;
            end
        end else begin
            rst_low_edges = 0;
        end

        // tx_ready rises once after each reset, in a phase-0 cycle, and falls only in reset
        if (dpd_reset_acted) begin
            if (tx_ready === 1'b1 && rst_low_edges > RESET_LATENCY) begin
                fail($sformatf("tx_ready high in cycle %0d, %0d cycles into rst_n", c, rst_low_edges));
            end
            if (tx_ready === 1'b1 && !tx_ready_previous && rst_low_edges == 0 && c > reset_fall_cycle + RESET_LATENCY) begin
                ready_cycle = c;
                clear_traffic_state();
                model_from_record();
            end
            if (tx_ready !== 1'b1 && tx_ready_previous && !(rst_low_edges > 0 && rst_low_edges <= RESET_LATENCY + 1)) begin
                fail($sformatf("tx_ready fell in cycle %0d without rst_n", c));
            end
        end
        tx_ready_previous = tx_ready === 1'b1;

        // Feedback history
        dac_history_i[c % 512] = dac_i;
        dac_history_q[c % 512] = dac_q;
        dac_history_valid[c % 512] = dac_valid;

        // Accepted sample joins the slot and the tap history
        accepted = tx_valid && tx_ready === 1'b1 && ready_cycle >= 0 && rst_low_edges == 0;
        if (accepted) begin
            longint power;
            int bin;
            power = longint'($signed(tx_i)) * $signed(tx_i) + longint'($signed(tx_q)) * $signed(tx_q);
            bin = (power >> 26) > 31 ? 31 : int'(power >> 26);
            if (power >= 64'd67108864) begin
                large_index_seen[(power >> 25) > 63 ? 63 : int'(power >> 25)] = 1'b1;
            end
            for (int k = TAPS - 1; k > 0; k--) begin
                history_i[k] = history_i[k - 1];
                history_q[k] = history_q[k - 1];
                history_bin[k] = history_bin[k - 1];
            end
            history_i[0] = $signed(tx_i);
            history_q[0] = $signed(tx_q);
            history_bin[0] = bin;
            if (slot_count < 2) begin
                slot_sample_cycle[slot_count] = c;
                for (int k = 0; k < TAPS; k++) begin
                    slot_i[slot_count][k] = history_i[k];
                    slot_q[slot_count][k] = history_q[k];
                    slot_bin[slot_count][k] = history_bin[k];
                end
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

        check_dac(c);

        // Next TX sample, held while it waits for tx_ready
        if (!(tx_valid && tx_ready !== 1'b1)) begin
            next_sample(sample_i, sample_q);
            tx_i <= sample_i;
            tx_q <= sample_q;
            tx_valid <= stream_range(0, 99) < tx_valid_pct;
        end

        // Feedback for the next cycle
        fb_i <= dac_history_i[(c + 1 - fb_delay) % 512];
        fb_q <= dac_history_q[(c + 1 - fb_delay) % 512];
        fb_valid <= dac_history_valid[(c + 1 - fb_delay) % 512];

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

    // After the first envelope mismatch, the delays that explain the next periods are printed
    int env_diagnose = 0;
    bit env_candidate [2048];

    always @(negedge env_clk) begin
        longint period_start;
        longint offset;
        period_start = cycle;
        if (dpd_reset_acted && env_enabled && !(rst_low_edges > 0 && rst_low_edges <= RESET_LATENCY)) begin
            if (ready_cycle < 0 || period_start < ready_cycle + ENV_LEAD) begin
                if (env_valid !== 1'b0 || env_data !== '0) begin
                    fail($sformatf("env (%0d, valid %b) in cycle %0d before the first sample after reset", env_data, env_valid,
                                   period_start));
                end
            end else begin
                offset = period_start - ready_cycle - ENV_LEAD;
                if (offset % 2 != 0) begin
                    fail($sformatf("env_clk rose in cycle %0d, an odd number of cycles after tx_ready rose in %0d",
                                   period_start, ready_cycle));
                end else if (offset / 2 >= env_resume_slot) begin
                    bit valid;
                    int expected;
                    env_expected(offset / 2, model_delay, expected, valid);
                    if (env_data !== 12'(expected) || env_valid !== valid) begin
                        fail($sformatf("env (%0d, valid %b) from cycle %0d, expected (%0d, valid %b) at delay %0d/64",
                                       env_data, env_valid, period_start, expected, valid, model_delay));
                        if (env_diagnose == 0) begin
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
                                if (env_candidate[d]) $display("envelope output matches delay %0d/64", d);
                            end
                            if (candidates == 0) $display("envelope output matches no delay");
                            env_diagnose = -1;
                        end
                    end
                    env_checked++;
                end
            end
        end
    end

    // Stop and restart the envelope check around a configuration change
    function automatic void env_hold();
        env_enabled = 1'b0;
    endfunction

    function automatic void env_resume();
        model_from_record();
        env_resume_slot = latest_slot + 40;
        env_enabled = 1'b1;
    endfunction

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

    task automatic expect_error(input logic write, input logic [2:0] size, input logic [15:0] addr, input string what);
        logic [31:0] data;
        logic [1:0] resp;
        // Bit 0 set, so that a CAPTURE write is a start and not the no-effect write of 0
        ahb.ahb_transfer(1'b1, NONSEQ, write, size, addr, 32'hA5A5_5A5B, data, resp);
        if (resp != ERROR) begin
            fail($sformatf("%s 0x%04h (hsize %0d, write %b): response %0d, expected ERROR", what, addr, size, write, resp));
        end
    endtask

    // STATUS reads clear update_dropped, so every read adds it to dropped_seen
    bit dropped_seen = 1'b0;

    task automatic read_status(output logic [31:0] status);
        read_okay(ADDR_STATUS, status);
        dropped_seen |= status[UPDATE_DROPPED];
    endtask

    task automatic write_record(input logic [15:0] addr, input logic [31:0] data);
        write_okay(addr, data);
        record_store(addr, data);
    endtask

    // Every register of record reads back as the record
    task automatic expect_record(input string when);
        foreach (record_addresses[n]) begin
            expect_read(record_addresses[n], record_value(record_addresses[n]), $sformatf("record %s", when));
        end
    endtask

    task automatic wait_ready(input string when);
        logic [31:0] status;
        realtime start;
        start = $realtime;
        status = '0;
        while (!status[READY] && $realtime - start < 20000.0) begin
            read_status(status);
        end
        if (!status[READY]) begin
            fail($sformatf("STATUS.ready still low 20 us after %s", when));
        end
        while (ready_cycle < 0 && $realtime - start < 22000.0) begin
            @(posedge clk_dpd);
        end
        if (ready_cycle < 0) begin
            fail($sformatf("tx_ready still low 22 us after %s", when));
        end
    endtask

    task automatic wait_ns(input real time_ns);
        #(time_ns);
    endtask

    task automatic pulse_rst_n(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_hresetn(input real length_ns);
        hresetn = 1'b0;
        #(length_ns);
        hresetn = 1'b1;
    endtask

    function automatic real rst_min_ns();
        return RST_MIN_CYCLES * period_ns + 0.001;
    endfunction

    function automatic real hrst_min_ns();
        return HRST_MIN_CYCLES * hclk_ns + 0.001;
    endfunction

    // Table select change with the copy check relaxed until it has taken effect
    task automatic set_table_select(input int value);
        copy_lenient = 1'b1;
        copy_switched = 1'b0;
        copy_target = value;
        write_record(ADDR_TABLE_SELECT, 32'(value));
        wait_ns(1000.0);
        model_live = value;
        copy_lenient = 1'b0;
    endtask

    // Gains of bin 0 in every row of both copies
    task automatic load_tables();
        int gains [2][TAPS][2];
        gains = '{'{'{16'h4000, 0}, '{16'h0800, 16'h0100}, '{16'h0200, -16'sh0100}},
                  '{'{16'h2000, 16'h0400}, '{16'h1000, 0}, '{-16'sh0400, 16'h0200}}};
        for (int step = 0; step < 2; step++) begin
            int copy;
            copy = 1 - int'(rec_table_select);
            for (int k = 0; k < TAPS; k++) begin
                for (int row = 0; row < 16; row++) begin
                    gain_i[copy][k][row] = gains[copy][k][0];
                    gain_q[copy][k][row] = gains[copy][k][1];
                    write_okay(table_address(k, row, 0), {16'(gains[copy][k][1]), 16'(gains[copy][k][0])});
                end
            end
            gains_known[copy] = 1'b1;
            set_table_select(copy);
        end
    endtask

    // Configuration batch: envelope check and copy check are relaxed around it
    logic [15:0] batch_addr [$];
    logic [31:0] batch_value [$];

    function automatic void batch_add(logic [15:0] addr, logic [31:0] value);
        batch_addr.push_back(addr);
        batch_value.push_back(value);
    endfunction

    task automatic batch_apply();
        env_hold();
        foreach (batch_addr[n]) begin
            if (batch_addr[n] == ADDR_TABLE_SELECT) begin
                copy_lenient = 1'b1;
                copy_switched = 1'b0;
                copy_target = int'(batch_value[n][0]);
            end
            write_record(batch_addr[n], batch_value[n]);
        end
        batch_addr.delete();
        batch_value.delete();
        wait_ns(1000.0);
        model_live = int'(rec_table_select);
        copy_lenient = 1'b0;
        env_resume();
    endtask

    task automatic configure_one(input logic [15:0] addr, input logic [31:0] value);
        batch_add(addr, value);
        batch_apply();
    endtask

    // A random configuration that keeps the supply estimate monotonic in the envelope
    task automatic random_configuration(input int table_select, input int env_delay, input logic [1:0] ctrl);
        int level;
        batch_add(ADDR_TABLE_SELECT, 32'(table_select));
        batch_add(ADDR_ENV_DELAY, 32'(env_delay));
        batch_add(ADDR_CTRL, 32'(ctrl));
        batch_add(ADDR_LOOP_DELAY, 32'(random_range(4, 200)));
        batch_add(ADDR_CORR_FLOOR, xorshift(test_random_state));
        batch_add(ADDR_FIR_COEF, 32'(random_range(16'h2000, 16'h4000)));
        for (int k = 1; k < 4; k++) begin
            batch_add(ADDR_FIR_COEF + 16'(4 * k), 32'(16'(random_range(-16'sh0600, 16'sh0600))));
        end
        level = random_range(0, 30);
        for (int i = 0; i < 64; i++) begin
            batch_add(ADDR_DETROUGH + 16'(4 * i), 32'(level));
            level += random_range(20, 63);
            if (level > 4095) level = 4095;
        end
        batch_apply();
    endtask

    // Power-up with both resets, in the order given
    task automatic power_up(input bit host_first);
        rst_n = 1'b0;
        hresetn = 1'b0;
        if (host_first) begin
            wait_ns(random_range(25, 60));
            hresetn = 1'b1;
            wait_ns(random_range(30, 200));
            rst_n = 1'b1;
        end else begin
            wait_ns(random_range(30, 80));
            rst_n = 1'b1;
            wait_ns(random_range(5, 200));
            hresetn = 1'b1;
        end
        wait_ready("power-up");
    endtask

    task automatic wait_pass_done(input string when, output logic [31:0] status);
        realtime start;
        start = $realtime;
        read_status(status);
        while ((status[CAPTURE_BUSY] || status[CORRELATOR_BUSY] || !status[CAPTURE_DONE]) && $realtime - start < 30000.0) begin
            read_status(status);
        end
        if (status[CAPTURE_BUSY] || status[CORRELATOR_BUSY] || !status[CAPTURE_DONE]) begin
            fail($sformatf("capture and correlator pass not done 30 us after %s (STATUS 0x%08h)", when, status));
        end
    endtask

    task automatic read_sums(output longint sums [8]);
        for (int l = 0; l < 8; l++) begin
            logic [31:0] low;
            logic [31:0] high;
            read_okay(ADDR_CORR_SUM + 16'(8 * l), low);
            read_okay(ADDR_CORR_SUM + 16'(8 * l + 4), high);
            if (high[31:16] != {16{high[15]}}) begin
                fail($sformatf("CORR_SUM lag %0d high word 0x%08h is not sign-extended", l - 4, high));
            end
            sums[l] = longint'({{16{high[15]}}, high[15:0], low});
        end
    endtask

    // Delay update that the specification derives from the eight sums
    function automatic void expected_update(longint sums [8], logic [31:0] floor, int delay, output bit send,
                                            output int new_delay, output bit saturated, output int peak);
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
        saturated = value < 0 || value > 2047;
        if (value < 0) value = 0;
        if (value > 2047) value = 2047;
        new_delay = int'(value);
    endfunction

    // Every register: reset values, access, sizes, unmapped addresses, idle and busy, wait states
    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] status;
        logic [1:0] resp;
        logic [15:0] unmapped [$];
        int id_first;
        int id_second;
        int id_third;
        logic [31:0] data_second;
        logic [31:0] data_third;

        power_up(1'b1);
        expect_read(ADDR_ID, ID_VALUE, "ID");
        expect_record("at reset");
        read_status(status);
        check_equal("STATUS after power-up", status[7:0], 32'h80);

        // Read and write of every register of record
        foreach (record_addresses[n]) begin
            logic [15:0] addr;
            logic [31:0] value;
            addr = record_addresses[n];
            if (addr == ADDR_TABLE_SELECT || addr == ADDR_CTRL) continue;
            env_hold();
            write_record(addr, 32'hFFFF_FFFF);
            expect_read(addr, record_mask(addr), "all ones");
            value = xorshift(test_random_state);
            write_record(addr, value);
            expect_read(addr, value & record_mask(addr), "random value");
        end
        write_record(ADDR_CTRL, 32'hFFFF_FFFC);
        expect_read(ADDR_CTRL, 32'h0, "CTRL reserved bits");
        write_record(ADDR_CTRL, 32'h3);
        expect_read(ADDR_CTRL, 32'h3, "CTRL");
        write_record(ADDR_CTRL, 32'h0);
        write_record(ADDR_TABLE_SELECT, 32'hFFFF_FFFE);
        expect_read(ADDR_TABLE_SELECT, 32'h0, "TABLE_SELECT reserved bits");
        record_reset();
        foreach (record_addresses[n]) begin
            write_record(record_addresses[n], record_value(record_addresses[n]));
        end
        wait_ns(1000.0);
        env_resume();
        load_tables();

        // Read-only registers, captures and unmapped addresses
        expect_error(1'b1, 3'd2, ADDR_ID, "write to ID");
        expect_error(1'b1, 3'd2, ADDR_STATUS, "write to STATUS");
        expect_error(1'b1, 3'd2, ADDR_CORR_SUM, "write to CORR_SUM");
        expect_error(1'b1, 3'd2, ADDR_CORR_SUM + 16'h3C, "write to CORR_SUM");
        expect_error(1'b1, 3'd2, ADDR_OUT_CAPTURE, "write to OUT_CAPTURE");
        expect_error(1'b1, 3'd2, ADDR_FB_CAPTURE + 16'h0FFC, "write to FB_CAPTURE");
        expect_error(1'b1, 3'd2, ADDR_SUPPLY_CAPTURE + 16'h0404, "write to SUPPLY_CAPTURE");
        expect_read(ADDR_ID, ID_VALUE, "ID after write");
        unmapped = {16'h0030, 16'h003C, 16'h0080, 16'h00FC, 16'h0200, 16'h1FFC, 16'h3800, 16'h3FFC, 16'h7000, 16'h8000,
                    16'hFFF8, 16'hFFFC};
        foreach (unmapped[n]) begin
            expect_error(1'b0, 3'd2, unmapped[n], "read of unmapped address");
            expect_error(1'b1, 3'd2, unmapped[n], "write to unmapped address");
        end
        expect_record("after unmapped writes");

        // Sub-word sizes and misaligned addresses
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            expect_error(1'b1, 3'(size), ADDR_LOOP_DELAY, "sized write");
            expect_error(1'b0, 3'(size), ADDR_LOOP_DELAY, "sized read");
            expect_error(1'b1, 3'(size), table_address(1, 3, 9), "sized table write");
        end
        for (int offset = 1; offset < 4; offset++) begin
            expect_error(1'b1, 3'd2, ADDR_CORR_FLOOR + 16'(offset), "misaligned write");
            expect_error(1'b0, 3'd2, ADDR_CORR_FLOOR + 16'(offset), "misaligned read");
            expect_error(1'b1, 3'd2, table_address(1, 3, 9) + 16'(offset), "misaligned table write");
        end
        expect_record("after sized and misaligned writes");

        // Idle and busy transfers and an unselected slave change nothing
        ahb.ahb_transfer(1'b1, 2'b00, 1'b1, 3'd2, ADDR_LOOP_DELAY, 32'h77, data, resp);
        check_equal("IDLE response", resp, OKAY);
        ahb.ahb_transfer(1'b1, 2'b01, 1'b1, 3'd2, ADDR_LOOP_DELAY, 32'h77, data, resp);
        check_equal("BUSY response", resp, OKAY);
        ahb.ahb_transfer(1'b0, NONSEQ, 1'b1, 3'd2, ADDR_LOOP_DELAY, 32'h77, data, resp);
        check_equal("unselected response", resp, OKAY);
        ahb.ahb_transfer(1'b1, 2'b00, 1'b1, 3'd0, 16'h0031, 32'h77, data, resp);
        check_equal("IDLE response with a bad size and address", resp, OKAY);
        expect_record("after idle, busy and unselected transfers");

        // Shadow table words: write, read back with wait states, and the copy swap
        for (int k = 0; k < TAPS; k++) begin
            logic [15:0] addrs [$];
            addrs = {table_address(k, 0, 31), table_address(k, 15, 31), table_address(k, 7, 17)};
            foreach (addrs[n]) begin
                logic [31:0] value;
                value = xorshift(test_random_state);
                write_okay(addrs[n], value);
                read_okay(addrs[n], data);
                check_equal($sformatf("shadow word 0x%04h", addrs[n]), data, value);
                if (ahb.last_wait == 0) begin
                    fail($sformatf("shadow read 0x%04h completed without a wait state", addrs[n]));
                end
            end
        end
        write_okay(table_address(2, 9, 5), 32'h1234_5678);
        expect_error(1'b1, 3'd0, table_address(2, 9, 5), "byte write to a table");
        expect_error(1'b1, 3'd1, table_address(2, 9, 5) + 16'd2, "halfword write to a table");
        expect_read(table_address(2, 9, 5), 32'h1234_5678, "table word after sub-word writes");
        set_table_select(1 - int'(rec_table_select));
        write_okay(table_address(2, 9, 5), 32'h0BAD_F00D);
        expect_read(table_address(2, 9, 5), 32'h0BAD_F00D, "other copy's word");
        set_table_select(1 - int'(rec_table_select));
        expect_read(table_address(2, 9, 5), 32'h1234_5678, "first copy's word after two swaps");

        // Pipelined transfers: a write, a read of the same register, then a table read
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_LOOP_DELAY, 32'h5A, id_first);
        ahb.ahb_post(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_LOOP_DELAY, 32'h0, id_second);
        ahb.ahb_post(1'b1, NONSEQ, 1'b0, 3'd2, table_address(2, 9, 5), 32'h0, id_third);
        ahb.ahb_collect(id_first, data, resp);
        check_equal("pipelined write response", resp, OKAY);
        record_store(ADDR_LOOP_DELAY, 32'h5A);
        ahb.ahb_collect(id_second, data_second, resp);
        check_equal("pipelined read response", resp, OKAY);
        check_equal("read after a pipelined write", data_second, 32'h5A);
        ahb.ahb_collect(id_third, data_third, resp);
        check_equal("pipelined table read response", resp, OKAY);
        check_equal("pipelined table read", data_third, 32'h1234_5678);

        // A table write, then at once an error, then a register read
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, table_address(0, 4, 6), 32'hCAFE_0001, id_first);
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_ID, 32'h0, id_second);
        ahb.ahb_post(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_ID, 32'h0, id_third);
        ahb.ahb_collect(id_first, data, resp);
        check_equal("table write before an error", resp, OKAY);
        ahb.ahb_collect(id_second, data, resp);
        check_equal("error between two transfers", resp, ERROR);
        ahb.ahb_collect(id_third, data, resp);
        check_equal("read after an error", resp, OKAY);
        check_equal("ID after an error", data, ID_VALUE);
        expect_read(table_address(0, 4, 6), 32'hCAFE_0001, "table word written before an error");

        // Capture windows read OKAY after a capture
        write_okay(ADDR_CAPTURE, 32'h1);
        wait_pass_done("a capture", status);
        read_okay(ADDR_SUPPLY_CAPTURE + 16'h0010, data);
        check_equal("supply capture upper bits", data[31:12], 0);
        read_okay(ADDR_OUT_CAPTURE + 16'h0FFC, data);
        read_okay(ADDR_FB_CAPTURE, data);
        expect_record("at the end");
        wait_ns(2000.0);
    endtask

    // ERROR responses: clk_dpd family in reset, captures in use, capture start while busy, tap window 3
    task automatic run_errors();
        logic [31:0] data;
        logic [31:0] status;
        logic [1:0] resp;
        bit seen_correlator;

        power_up(1'b1);
        load_tables();
        write_record(ADDR_LOOP_DELAY, 32'd16);
        fb_delay = 18;

        // Tap window 3 and sub-word table writes
        for (int n = 0; n < 4; n++) begin
            logic [15:0] addr;
            addr = table_address(3, random_range(0, 15), random_range(0, 31));
            expect_error(1'b0, 3'd2, addr, "read of tap window 3");
            expect_error(1'b1, 3'd2, addr, "write to tap window 3");
        end

        // clk_dpd family in reset
        rst_n = 1'b0;
        wait_ns(60.0);
        expect_error(1'b0, 3'd2, table_address(0, 1, 0), "table read in reset");
        expect_error(1'b1, 3'd2, table_address(1, 2, 3), "table write in reset");
        expect_error(1'b0, 3'd2, ADDR_OUT_CAPTURE + 16'h10, "OUT_CAPTURE read in reset");
        expect_error(1'b0, 3'd2, ADDR_FB_CAPTURE + 16'h10, "FB_CAPTURE read in reset");
        expect_error(1'b0, 3'd2, ADDR_SUPPLY_CAPTURE + 16'h10, "SUPPLY_CAPTURE read in reset");
        expect_error(1'b0, 3'd2, ADDR_CORR_SUM, "CORR_SUM read in reset");
        expect_error(1'b0, 3'd2, ADDR_CORR_SUM + 16'h2C, "CORR_SUM read in reset");
        expect_error(1'b1, 3'd2, ADDR_CAPTURE, "CAPTURE start in reset");

        // Read-only and unmapped addresses answer ERROR to a write in every state
        expect_error(1'b1, 3'd2, ADDR_ID, "write to ID in reset");
        expect_error(1'b1, 3'd2, ADDR_STATUS, "write to STATUS in reset");
        expect_error(1'b1, 3'd2, ADDR_CORR_SUM + 16'h18, "write to CORR_SUM in reset");
        expect_error(1'b1, 3'd2, ADDR_OUT_CAPTURE + 16'h14, "write to OUT_CAPTURE in reset");
        expect_error(1'b1, 3'd2, ADDR_FB_CAPTURE + 16'h0804, "write to FB_CAPTURE in reset");
        expect_error(1'b1, 3'd2, ADDR_SUPPLY_CAPTURE + 16'h0020, "write to SUPPLY_CAPTURE in reset");
        expect_error(1'b1, 3'd2, 16'h0030, "write to an unmapped address in reset");
        expect_error(1'b1, 3'd2, 16'h7004, "write to an unmapped address in reset");
        expect_read(ADDR_ID, ID_VALUE, "ID after a write in reset");
        read_status(status);
        check_equal("STATUS.ready in reset", status[READY], 0);
        write_record(ADDR_LOOP_DELAY, 32'd20);
        write_record(ADDR_ENV_DELAY, 32'd300);
        expect_read(ADDR_LOOP_DELAY, 32'd20, "record written in reset");
        expect_read(ADDR_ENV_DELAY, 32'd300, "record written in reset");
        expect_read(ADDR_TABLE_SELECT, 32'(rec_table_select), "record read in reset");
        wait_ns(500.0);
        rst_n = 1'b1;
        wait_ready("rst_n");
        expect_record("after rst_n");

        // Capture and correlator own the capture macros
        fb_delay = 22;
        write_record(ADDR_CTRL, 32'h1);
        read_status(status);
        check_equal("capture_done before the first capture", status[CAPTURE_DONE], 0);
        write_okay(ADDR_CAPTURE, 32'h1);
        expect_error(1'b0, 3'd2, ADDR_OUT_CAPTURE + 16'h20, "OUT_CAPTURE read during a capture");
        expect_error(1'b0, 3'd2, ADDR_FB_CAPTURE + 16'h24, "FB_CAPTURE read during a capture");
        expect_error(1'b0, 3'd2, ADDR_SUPPLY_CAPTURE + 16'h28, "SUPPLY_CAPTURE read during a capture");
        expect_error(1'b1, 3'd2, ADDR_CAPTURE, "CAPTURE start during a capture");
        read_status(status);
        check_equal("capture_busy during a capture", status[CAPTURE_BUSY], 1);
        check_equal("capture_done during a capture", status[CAPTURE_DONE], 0);
        seen_correlator = 1'b0;
        while (status[CAPTURE_BUSY] || status[CORRELATOR_BUSY]) begin
            read_status(status);
            if (status[CORRELATOR_BUSY] && !status[CAPTURE_BUSY] && !seen_correlator) begin
                seen_correlator = 1'b1;
                expect_error(1'b0, 3'd2, ADDR_OUT_CAPTURE + 16'h30, "OUT_CAPTURE read during a correlator pass");
                expect_error(1'b0, 3'd2, ADDR_FB_CAPTURE + 16'h34, "FB_CAPTURE read during a correlator pass");
                expect_error(1'b0, 3'd2, ADDR_SUPPLY_CAPTURE + 16'h38, "SUPPLY_CAPTURE read during a correlator pass");
                expect_error(1'b1, 3'd2, ADDR_CAPTURE, "CAPTURE start during a correlator pass");
            end
        end
        if (!seen_correlator) begin
            fail("no correlator pass seen after a capture with corr_enable set");
        end
        check_equal("capture_done after the pass", status[CAPTURE_DONE], 1);
        read_okay(ADDR_OUT_CAPTURE + 16'h30, data);
        read_okay(ADDR_FB_CAPTURE + 16'h34, data);
        read_okay(ADDR_SUPPLY_CAPTURE + 16'h38, data);
        read_okay(ADDR_CORR_SUM, data);

        // Without corr_enable the capture runs alone
        write_record(ADDR_CTRL, 32'h0);
        write_okay(ADDR_CAPTURE, 32'h1);
        read_status(status);
        check_equal("capture_done cleared by a new start", status[CAPTURE_DONE], 0);
        while (status[CAPTURE_BUSY] || status[CORRELATOR_BUSY]) begin
            if (status[CORRELATOR_BUSY]) begin
                fail("correlator ran with corr_enable clear");
                break;
            end
            read_status(status);
        end
        check_equal("capture_done after a capture", status[CAPTURE_DONE], 1);
        read_okay(ADDR_OUT_CAPTURE + 16'h40, data);

        // rst_n during a capture: the capture is dropped and the windows answer again after replay
        write_okay(ADDR_CAPTURE, 32'h1);
        wait_ns(300.0);
        pulse_rst_n(rst_min_ns());
        ahb.ahb_read(ADDR_OUT_CAPTURE, data, resp);
        if (resp == OKAY) begin
            fail("OUT_CAPTURE read OKAY in the first cycle after rst_n, before the clk_dpd family is configured");
        end
        wait_ready("rst_n during a capture");
        read_status(status);
        check_equal("capture_busy after rst_n", status[CAPTURE_BUSY], 0);
        check_equal("capture_done after rst_n stopped a capture", status[CAPTURE_DONE], 0);
        read_okay(ADDR_OUT_CAPTURE + 16'h40, data);
        wait_ns(1000.0);
    endtask

    // AHB traffic in the background: shadow words outside bin 0 and register reads
    bit background_run = 1'b0;
    int background_done = 0;

    task automatic background_traffic();
        logic [31:0] data;
        logic [1:0] resp;
        int n;
        n = 0;
        while (background_run) begin
            if (n % 2 == 0) begin
                ahb.ahb_write(table_address(n % TAPS, n % 16, 7 + n % 20), 32'(n) * 32'h0101_0101, resp);
            end else begin
                ahb.ahb_read(ADDR_LOOP_DELAY, data, resp);
                if (resp == OKAY && data != 32'(rec_loop_delay)) begin
                    fail($sformatf("LOOP_DELAY read 0x%0h during traffic, record 0x%0h", data, rec_loop_delay));
                end
            end
            if (resp == OKAY) begin
                background_done++;
            end
            n++;
        end
    endtask

    // Shadow write in flight at an rst_n assertion: the live copy stays intact
    task automatic shadow_write_at_reset(input real offset_ns, input bit host_side);
        logic [15:0] addr;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] data;
        logic [1:0] resp;
        int id;
        int shadow;
        shadow = 1 - int'(rec_table_select);
        addr = table_address(0, 1, 0);
        old_value = {16'(gain_q[shadow][0][1]), 16'(gain_i[shadow][0][1])};
        value = {16'h0000, 16'(random_range(16'h6000, 16'h7FFF))};
        @(posedge hclk);
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, addr, value, id);
        #(offset_ns);
        if (host_side) begin
            pulse_hresetn(hrst_min_ns());
        end else begin
            pulse_rst_n(rst_min_ns());
        end
        ahb.ahb_collect(id, data, resp);
        if (!host_side) begin
            wait_ready("rst_n with a shadow write in flight");
        end
        read_okay(addr, data);
        if (resp == OKAY && data != value) begin
            fail($sformatf("shadow write completed OKAY before the reset but reads 0x%08h, wrote 0x%08h", data, value));
        end else if (data != value && data != old_value) begin
            fail($sformatf("shadow word 0x%04h reads 0x%08h after a reset in flight, expected 0x%08h or 0x%08h", addr, data,
                           old_value, value));
        end
        gain_i[shadow][0][1] = int'($signed(data[15:0]));
        gain_q[shadow][0][1] = int'($signed(data[31:16]));
        expect_read(table_address(0, 0, 0), {16'(gain_q[shadow][0][0]), 16'(gain_i[shadow][0][0])},
                    "neighbouring shadow word after a reset");
    endtask

    // Words of one copy read back as the model holds them, through a swap
    task automatic verify_copy(input int copy);
        if (copy != 1 - int'(rec_table_select)) begin
            set_table_select(1 - copy);
        end
        for (int k = 0; k < TAPS; k++) begin
            for (int row = 0; row < 16; row++) begin
                expect_read(table_address(k, row, 0), {16'(gain_q[copy][k][row]), 16'(gain_i[copy][k][row])},
                            $sformatf("copy %0d tap %0d row %0d", copy, k, row));
            end
        end
    endtask

    // rst_n alone: mid-traffic, replay of every register, first-cycle accesses, case (b) and (c)
    task automatic run_reset_dpd();
        logic [31:0] data;
        logic [31:0] status;
        logic [1:0] resp;
        longint sums [8];
        int first_live;
        int ids [$];
        logic [15:0] train_addr [$];
        logic [31:0] train_value [$];
        realtime release_time;

        power_up(1'b1);
        tx_large_pct = 25;
        load_tables();
        random_configuration(1, random_range(0, 2047), 2'b01);
        write_record(ADDR_CORR_FLOOR, 32'h7FFF_FFFF);
        wait_ns(3000.0);

        // Mid-traffic, with AHB traffic in flight
        background_run = 1'b1;
        fork
            background_traffic();
        join_none
        wait_ns(random_range(200, 900) + 0.01 * random_range(0, 99));
        pulse_rst_n(rst_min_ns());
        background_run = 1'b0;
        wait_ready("rst_n in mid-traffic");
        if (background_done == 0) begin
            fail("no background AHB transfer completed");
        end
        expect_record("after rst_n in mid-traffic");
        for (int i = 0; i < 64; i++) begin
            large_index_seen[i] = 1'b0;
        end
        wait_ns(4000.0);
        for (int i = 2; i < 64; i++) begin
            if (!large_index_seen[i]) begin
                fail($sformatf("DETROUGH entry %0d was not reached by the stimulus after replay", i));
            end
        end
        if (env_checked == 0 || dac_checked == 0) begin
            fail("no envelope or DAC output checked");
        end

        // LOOP_DELAY, CTRL and CORR_FLOOR after replay, seen through a capture
        tx_large_pct = 0;
        fb_delay = int'(rec_loop_delay) + 2;
        wait_ns(500.0);
        write_okay(ADDR_CAPTURE, 32'h1);
        wait_pass_done("a capture after replay", status);
        check_equal("update_skipped with the replayed CORR_FLOOR", status[UPDATE_SKIPPED], 1);
        check_equal("update_sent with the replayed CTRL", status[UPDATE_SENT], 0);
        read_sums(sums);
        if (sums[5] <= sums[4] || sums[5] <= sums[6]) begin
            fail($sformatf("no correlation peak at lag +1 with the feedback 2 cycles late (sums %0d %0d %0d)", sums[4], sums[5],
                           sums[6]));
        end
        for (int n = 0; n < 8; n++) begin
            int entry;
            logic [31:0] out_word;
            logic [31:0] fb_word;
            entry = random_range(4, 1023);
            read_okay(ADDR_OUT_CAPTURE + 16'(4 * (entry - 2)), out_word);
            read_okay(ADDR_FB_CAPTURE + 16'(4 * entry), fb_word);
            check_equal($sformatf("feedback capture %0d against output capture %0d at the replayed LOOP_DELAY", entry, entry - 2),
                        fb_word, out_word);
        end

        // Case (b): rst_n at every fraction of a clk_dpd cycle with a shadow write in flight
        for (int n = 0; n < 10; n++) begin
            shadow_write_at_reset(random_range(0, 40) + 0.1 * n + 0.013, 1'b0);
        end
        wait_ns(1000.0);

        // First cycle after rst_n: a read, a register write, then shadow writes before replay ends (case c)
        first_live = int'(rec_table_select);
        for (int n = 0; n < 12; n++) begin
            int shadow;
            int k;
            int row;
            shadow = 1 - first_live;
            k = n % TAPS;
            row = n / TAPS;
            train_addr.push_back(table_address(k, row, 0));
            train_value.push_back({16'(random_range(-16'sh0400, 16'sh0400)), 16'(random_range(16'h3000, 16'h5000))});
        end
        rst_n = 1'b0;
        wait_ns(rst_min_ns() + random_range(0, 20));
        rst_n = 1'b1;
        release_time = $realtime;
        begin
            int id;
            ahb.ahb_post(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_ENV_DELAY, 32'h0, id);
            ids.push_back(id);
            ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_CORR_FLOOR, 32'h7FFF_FFF0, id);
            ids.push_back(id);
            foreach (train_addr[n]) begin
                ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, train_addr[n], train_value[n], id);
                ids.push_back(id);
            end
        end
        ahb.ahb_collect(ids[0], data, resp);
        $display("ENV_DELAY read after rst_n: response %0d at %0.1f ns after the release", resp, $realtime - release_time);
        check_equal("ENV_DELAY read in the first cycle after rst_n: response", resp, OKAY);
        check_equal("ENV_DELAY read in the first cycle after rst_n", data, rec_env_delay);
        ahb.ahb_collect(ids[1], data, resp);
        check_equal("CORR_FLOOR write in the second cycle after rst_n: response", resp, OKAY);
        record_store(ADDR_CORR_FLOOR, 32'h7FFF_FFF0);
        foreach (train_addr[n]) begin
            int shadow;
            int k;
            int row;
            shadow = 1 - first_live;
            k = n % TAPS;
            row = n / TAPS;
            ahb.ahb_collect(ids[n + 2], data, resp);
            $display("shadow write %0d after rst_n: response %0d at %0.1f ns after the release, %0d wait cycles", n, resp,
                     $realtime - release_time, ahb.last_wait);
            if (resp == OKAY) begin
                gain_i[shadow][k][row] = int'($signed(train_value[n][15:0]));
                gain_q[shadow][k][row] = int'($signed(train_value[n][31:16]));
            end else if (resp != ERROR) begin
                fail($sformatf("shadow write %0d after rst_n: response %0d", n, resp));
            end
        end
        wait_ready("rst_n followed by shadow writes");
        expect_record("after first-cycle accesses");
        foreach (train_addr[n]) begin
            int k;
            int row;
            k = n % TAPS;
            row = n / TAPS;
            expect_read(train_addr[n], {16'(gain_q[1 - first_live][k][row]), 16'(gain_i[1 - first_live][k][row])},
                        $sformatf("shadow word %0d written after rst_n", n));
        end
        wait_ns(1000.0);

        // The words went to the copy that the swap makes live
        set_table_select(1 - first_live);
        wait_ns(1000.0);
        verify_copy(first_live);
        wait_ns(1000.0);
    endtask

    // hresetn alone: traffic unchanged, record read back (case a), first-cycle access, wait states
    task automatic run_reset_host();
        logic [31:0] data;
        logic [1:0] resp;
        int ids [$];

        power_up(1'b0);
        tx_large_pct = 25;
        load_tables();
        random_configuration(1, 12 * 64, 2'b00);
        wait_ns(2000.0);

        for (int iteration = 0; iteration < 6; iteration++) begin
            background_run = 1'b1;
            fork
                background_traffic();
            join_none
            wait_ns(random_range(100, 600) + 0.01 * random_range(0, 99));
            hresetn = 1'b0;
            wait_ns(hrst_min_ns() + (iteration % 2) * random_range(0, 30));
            background_run = 1'b0;
            ids.delete();
            begin
                int id;
                ahb.ahb_post(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_TABLE_SELECT, 32'h0, id);
                ids.push_back(id);
                ahb.ahb_post(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_ENV_DELAY, 32'h0, id);
                ids.push_back(id);
            end
            hresetn = 1'b1;
            hresetn_rise_ns = $realtime;
            ahb.ahb_collect(ids[0], data, resp);
            check_equal("TABLE_SELECT read in the first cycle after hresetn: response", resp, OKAY);
            check_equal("TABLE_SELECT read in the first cycle after hresetn", data, 32'd1);
            // A readback of the record needs a crossing round trip per register, so this read cannot end
            // early. A transfer queued by the background traffic may be taken first and hold the bus
            // through the readback, so the time since hresetn rose is checked, not this read's wait states.
            if ($realtime - hresetn_rise_ns < 8.0 * hclk_ns) begin
                fail($sformatf("first read after hresetn ended %0.1f ns after the reset, before a readback of the record could",
                               $realtime - hresetn_rise_ns));
            end
            ahb.ahb_collect(ids[1], data, resp);
            check_equal("ENV_DELAY read after hresetn: response", resp, OKAY);
            check_equal("ENV_DELAY read after hresetn", data, 32'(12 * 64));
            expect_record("after hresetn");
            read_okay(ADDR_STATUS, data);
            check_equal("STATUS after hresetn", {data[READY], data[UPDATE_DROPPED]}, 2'b10);
        end

        // A second hresetn during readback
        hresetn = 1'b0;
        wait_ns(hrst_min_ns());
        hresetn = 1'b1;
        wait_ns(random_range(20, 200));
        pulse_hresetn(hrst_min_ns());
        expect_record("after hresetn during readback");

        // A register write in flight at hresetn ends as the old or the new value, and the record is true
        for (int iteration = 0; iteration < 6; iteration++) begin
            int id;
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [15:0] addr;
            addr = iteration % 2 == 0 ? ADDR_ENV_DELAY : ADDR_TABLE_SELECT;
            old_value = record_value(addr);
            new_value = addr == ADDR_ENV_DELAY ? 32'(random_range(0, 2047)) : 32'(!rec_table_select);
            env_hold();
            if (addr == ADDR_TABLE_SELECT) begin
                copy_lenient = 1'b1;
                copy_switched = 1'b0;
                copy_target = int'(new_value[0]);
            end
            @(posedge hclk);
            ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, addr, new_value, id);
            wait_ns(random_range(0, 60) + 0.1 * random_range(0, 9));
            pulse_hresetn(hrst_min_ns());
            ahb.ahb_collect(id, data, resp);
            read_okay(addr, data);
            if (data != old_value && data != new_value) begin
                fail($sformatf("0x%04h reads 0x%0h after hresetn during its write, expected 0x%0h or 0x%0h", addr, data,
                               old_value, new_value));
            end
            record_store(addr, data);
            if (addr == ADDR_TABLE_SELECT) begin
                copy_target = int'(data[0]);
                model_live = 1 - copy_target;
            end
            wait_ns(1000.0);
            model_live = int'(rec_table_select);
            copy_lenient = 1'b0;
            env_resume();
            expect_record("after hresetn during a register write");
            wait_ns(1500.0);
        end

        // Back to case (a), then a later rst_n replays what was read back
        batch_add(ADDR_TABLE_SELECT, 32'd1);
        batch_add(ADDR_ENV_DELAY, 32'(12 * 64));
        batch_apply();
        pulse_hresetn(hrst_min_ns());
        expect_read(ADDR_TABLE_SELECT, 32'd1, "TABLE_SELECT after hresetn");
        expect_read(ADDR_ENV_DELAY, 32'(12 * 64), "ENV_DELAY after hresetn");
        wait_ns(500.0);
        pulse_rst_n(rst_min_ns());
        wait_ready("rst_n after hresetn");
        expect_record("after rst_n that followed hresetn");
        wait_ns(3000.0);
    endtask

    // Both resets at their minimum length, alone and together, at random times
    task automatic run_reset_both();
        power_up(random_range(0, 1) == 1);
        tx_large_pct = 20;
        tx_valid_pct = 90;
        load_tables();
        for (int iteration = 0; iteration < 9; iteration++) begin
            int scenario;
            real offset_ns;
            scenario = iteration % 3;
            random_configuration(random_range(0, 1), random_range(0, 2047), 2'b00);
            wait_ns(random_range(300, 1500) + 0.001 * random_range(0, 999));
            if (scenario == 0) begin
                pulse_rst_n(rst_min_ns());
                wait_ready("rst_n alone");
            end else if (scenario == 1) begin
                pulse_hresetn(hrst_min_ns());
            end else begin
                // Overlapping pulses reset the record, and replay then sends the reset values
                offset_ns = 0.9 * (hrst_min_ns() + rst_min_ns()) * 0.001 * random_range(0, 1000);
                offset_ns = offset_ns - 0.9 * hrst_min_ns();
                record_reset();
                fork
                    begin
                        if (offset_ns < 0.0) #(-offset_ns);
                        pulse_rst_n(rst_min_ns());
                    end
                    begin
                        if (offset_ns > 0.0) #(offset_ns);
                        pulse_hresetn(hrst_min_ns());
                    end
                join
                wait_ready("both resets");
            end
            expect_record($sformatf("after reset scenario %0d", scenario));
            wait_ns(1500.0);
        end
    endtask

    // Sweep of the reset assertion across a register write, a shadow write and an update
    task automatic sweep_register(input bit host_side, input real offset_ns);
        logic [31:0] data;
        logic [1:0] resp;
        int id;
        int old_value;
        int new_value;
        old_value = int'(rec_table_select);
        new_value = 1 - old_value;
        copy_lenient = 1'b1;
        copy_switched = 1'b0;
        copy_target = new_value;
        @(posedge hclk);
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_TABLE_SELECT, 32'(new_value), id);
        #(offset_ns);
        if (host_side) begin
            pulse_hresetn(hrst_min_ns());
        end else begin
            pulse_rst_n(rst_min_ns());
        end
        ahb.ahb_collect(id, data, resp);
        if (!host_side && resp == OKAY) begin
            // Replay sends the record, which already holds the new value
            record_store(ADDR_TABLE_SELECT, 32'(new_value));
        end
        if (!host_side) begin
            wait_ready("rst_n in a register write");
        end
        read_okay(ADDR_TABLE_SELECT, data);
        if (!host_side && resp == OKAY && data != 32'(new_value)) begin
            fail($sformatf("TABLE_SELECT write completed OKAY before rst_n at %.3f ns but reads %0d", offset_ns, data));
        end else if (data > 1) begin
            fail($sformatf("TABLE_SELECT reads %0d", data));
        end
        record_store(ADDR_TABLE_SELECT, data);
        wait_ns(600.0);
        model_live = int'(data[0]);
        copy_lenient = 1'b0;
        wait_ns(400.0);
    endtask

    task automatic sweep_update(input bit host_side, input real offset_ns, input int base_delay);
        logic [31:0] data;
        logic [1:0] resp;
        int id;
        env_hold();
        @(posedge hclk);
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_CAPTURE, 32'h1, id);
        ahb.ahb_collect(id, data, resp);
        check_equal("CAPTURE start response", resp, OKAY);
        #(offset_ns);
        if (host_side) begin
            pulse_hresetn(hrst_min_ns());
        end else begin
            pulse_rst_n(rst_min_ns());
            wait_ready("rst_n in an update");
        end
        // After hresetn an update in flight lands only once the record has been read back
        wait_ns(host_side ? 8000.0 : 1500.0);
        read_okay(ADDR_ENV_DELAY, data);
        // The update moves the delay down by one sample, give or take the half-sample fit
        if (data != 32'(base_delay) && (int'(data) < base_delay - 64 - 32 || int'(data) > base_delay - 64 + 32)) begin
            fail($sformatf("ENV_DELAY reads %0d after a reset %.3f ns into an update from %0d", data, offset_ns, base_delay));
        end
        $display("%s at %0.2f ns into an update: ENV_DELAY %0d (t = %0t)", host_side ? "hresetn" : "rst_n", offset_ns, data,
                 $realtime);
        record_store(ADDR_ENV_DELAY, data);
        wait_ns(200.0);
        env_resume();
        wait_ns(800.0);
        expect_read(ADDR_ENV_DELAY, 32'(rec_env_delay), "ENV_DELAY 1 us after it was first read back");
        configure_one(ADDR_ENV_DELAY, 32'(base_delay));
    endtask

    task automatic run_reset_sweep();
        real step_ns;
        real window_ns;
        int base_delay;
        realtime update_time;
        logic [31:0] data;
        logic [1:0] resp;
        int id;
        step_ns = 3.1;
        window_ns = 100.0;
        void'($value$plusargs("sweep_step_ns=%f", step_ns));
        void'($value$plusargs("sweep_window_ns=%f", window_ns));

        power_up(1'b1);
        load_tables();
        tx_large_pct = 0;

        // Register write and shadow write
        for (int side = 0; side < 2; side++) begin
            for (real offset = 0.05; offset < window_ns; offset += step_ns) begin
                sweep_register(side == 1, offset);
            end
            for (real offset = 0.05; offset < window_ns; offset += step_ns) begin
                shadow_write_at_reset(offset, side == 1);
                wait_ns(300.0);
            end
        end
        verify_copy(0);
        verify_copy(1);

        // Update: find when it reaches the record, then sweep both resets across that moment
        base_delay = 1200;
        batch_add(ADDR_CTRL, 32'h3);
        batch_add(ADDR_LOOP_DELAY, 32'd20);
        batch_add(ADDR_CORR_FLOOR, 32'h0);
        batch_add(ADDR_ENV_DELAY, 32'(base_delay));
        batch_apply();
        fb_delay = 22;
        wait_ns(500.0);
        env_hold();
        @(posedge hclk);
        ahb.ahb_post(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_CAPTURE, 32'h1, id);
        ahb.ahb_collect(id, data, resp);
        update_time = $realtime;
        data = 32'(base_delay);
        while (data == 32'(base_delay) && $realtime - update_time < 20000.0) begin
            read_okay(ADDR_ENV_DELAY, data);
        end
        if (data == 32'(base_delay)) begin
            fail("no delay update reached ENV_DELAY within 20 us of a capture");
        end
        update_time = $realtime - update_time;
        $display("update reached ENV_DELAY %0.1f ns after the capture start, %0d -> %0d", update_time, base_delay, data);
        record_store(ADDR_ENV_DELAY, data);
        wait_ns(200.0);
        env_resume();
        wait_ns(800.0);
        configure_one(ADDR_ENV_DELAY, 32'(base_delay));
        for (int side = 0; side < 2; side++) begin
            for (real offset = update_time - 100.0; offset < update_time + 20.0; offset += step_ns) begin
                sweep_update(side == 1, offset, base_delay);
            end
        end
    endtask

    // A software ENV_DELAY write that meets an update in flight wins (R3), and saturation
    task automatic capture_and_update(input string when, output longint sums [8], output logic [31:0] status);
        write_okay(ADDR_CAPTURE, 32'h1);
        wait_pass_done(when, status);
        read_sums(sums);
    endtask

    task automatic run_update_race();
        logic [31:0] data;
        logic [31:0] status;
        longint sums [8];
        bit send;
        int new_delay;
        bit saturated;
        int peak;
        realtime start;
        int race_points;

        power_up(1'b1);
        load_tables();
        tx_large_pct = 0;
        batch_add(ADDR_CTRL, 32'h3);
        batch_add(ADDR_LOOP_DELAY, 32'd20);
        batch_add(ADDR_CORR_FLOOR, 32'h0);
        batch_add(ADDR_ENV_DELAY, 32'd640);
        batch_apply();
        fb_delay = 22;
        wait_ns(1000.0);

        // An update alone reaches the record, and the record is the delay in use
        env_hold();
        capture_and_update("the first capture", sums, status);
        expected_update(sums, rec_corr_floor, 640, send, new_delay, saturated, peak);
        if (!send || peak != 5) begin
            fail($sformatf("stimulus gave no update at lag +1 (peak index %0d, send %b)", peak, send));
        end
        start = $realtime;
        read_okay(ADDR_ENV_DELAY, data);
        while (data == 32'd640 && $realtime - start < 5000.0) begin
            read_okay(ADDR_ENV_DELAY, data);
        end
        check_equal("ENV_DELAY after an update", data, new_delay);
        read_status(status);
        check_equal("STATUS update bits after an update", {status[10:8], status[UPDATE_DROPPED:UPDATE_SENT]},
                    {3'(peak), 4'b0001});
        record_store(ADDR_ENV_DELAY, data);
        wait_ns(200.0);
        env_resume();
        wait_ns(1500.0);

        // rst_n replays the aligned delay, not the one software wrote
        pulse_rst_n(rst_min_ns());
        wait_ready("rst_n after an update");
        expect_read(ADDR_ENV_DELAY, 32'(new_delay), "ENV_DELAY replayed after an update");
        wait_ns(1500.0);

        // Software writes at points across the pass: the write always wins
        race_points = 10;
        for (int n = 0; n < race_points; n++) begin
            int written;
            bit busy_after_write;
            configure_one(ADDR_ENV_DELAY, 32'd640);
            env_hold();
            written = 900 + 7 * n;
            write_okay(ADDR_CAPTURE, 32'h1);
            if (n < race_points - 1) begin
                wait_ns(n * 350.0 + random_range(0, 50));
            end else begin
                read_status(status);
                while (status[CAPTURE_BUSY] || status[CORRELATOR_BUSY]) begin
                    read_status(status);
                end
            end
            write_okay(ADDR_ENV_DELAY, 32'(written));
            dropped_seen = 1'b0;
            read_status(status);
            busy_after_write = status[CAPTURE_BUSY] || status[CORRELATOR_BUSY];
            wait_pass_done("a race capture", status);
            wait_ns(2000.0);
            read_okay(ADDR_ENV_DELAY, data);
            check_equal($sformatf("ENV_DELAY after a write %0d into the pass", n), data, written);
            read_status(status);
            check_equal("update_sent in a race", status[UPDATE_SENT], 1);
            if (busy_after_write) begin
                check_equal($sformatf("update_dropped after write %0d during the pass", n), dropped_seen, 1);
            end
            read_status(status);
            check_equal("update_dropped after it was read", status[UPDATE_DROPPED], 0);
            record_store(ADDR_ENV_DELAY, 32'(written));
            env_resume();
            wait_ns(1500.0);
        end

        // Saturation at 0 and at 31 63/64
        configure_one(ADDR_ENV_DELAY, 32'd20);
        env_hold();
        capture_and_update("a capture from delay 20/64", sums, status);
        expected_update(sums, rec_corr_floor, 20, send, new_delay, saturated, peak);
        wait_ns(2000.0);
        read_status(status);
        check_equal("update_saturated at 0", status[UPDATE_SATURATED], saturated);
        expect_read(ADDR_ENV_DELAY, send ? 32'(new_delay) : 32'd20, "ENV_DELAY saturated at 0");
        if (!(send && saturated && new_delay == 0)) begin
            fail("stimulus did not drive the delay below 0");
        end
        record_store(ADDR_ENV_DELAY, 32'(new_delay));
        env_resume();
        wait_ns(1500.0);

        fb_delay = 18;
        configure_one(ADDR_ENV_DELAY, 32'd2030);
        env_hold();
        capture_and_update("a capture from delay 2030/64", sums, status);
        expected_update(sums, rec_corr_floor, 2030, send, new_delay, saturated, peak);
        wait_ns(2000.0);
        read_status(status);
        check_equal("update_saturated at 31 63/64", status[UPDATE_SATURATED], saturated);
        expect_read(ADDR_ENV_DELAY, send ? 32'(new_delay) : 32'd2030, "ENV_DELAY saturated at 31 63/64");
        if (!(send && saturated && new_delay == 2047)) begin
            fail("stimulus did not drive the delay above 31 63/64");
        end
        record_store(ADDR_ENV_DELAY, 32'(new_delay));
        env_resume();
        wait_ns(1500.0);

        // No update without update_enable, none under the floor
        batch_add(ADDR_CTRL, 32'h1);
        batch_add(ADDR_ENV_DELAY, 32'd1000);
        batch_apply();
        capture_and_update("a capture without update_enable", sums, status);
        wait_ns(2000.0);
        read_status(status);
        check_equal("update_sent without update_enable", status[UPDATE_SENT], 0);
        expect_read(ADDR_ENV_DELAY, 32'd1000, "ENV_DELAY without update_enable");
        batch_add(ADDR_CTRL, 32'h3);
        batch_add(ADDR_CORR_FLOOR, 32'hFFFF_FFFF);
        batch_apply();
        capture_and_update("a capture under the floor", sums, status);
        wait_ns(2000.0);
        read_status(status);
        check_equal("update bits under the floor", status[UPDATE_SATURATED:UPDATE_SENT], 3'b010);
        expect_read(ADDR_ENV_DELAY, 32'd1000, "ENV_DELAY under the floor");
        wait_ns(1000.0);
    endtask

    // Power-up with hresetn released while rst_n is low (case d), then the other order
    task automatic run_powerup();
        logic [31:0] data;
        logic [31:0] status;
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_ns(random_range(25, 60) + 0.001 * random_range(0, 999));
        hresetn = 1'b1;
        wait_ns(100.0);
        expect_record("with rst_n low at power-up");
        read_status(status);
        check_equal("STATUS.ready with rst_n low", status[READY], 0);
        expect_error(1'b0, 3'd2, table_address(0, 0, 0), "table read with rst_n low at power-up");
        expect_error(1'b1, 3'd2, ADDR_CAPTURE, "CAPTURE start with rst_n low at power-up");
        wait_ns(random_range(100, 400) + 0.001 * random_range(0, 999));
        rst_n = 1'b1;
        wait_ready("rst_n at power-up");
        expect_record("after power-up");
        wait_ns(2000.0);
        if (env_checked == 0) begin
            fail("envelope not checked after power-up");
        end

        // rst_n first, then hresetn, from a configured state
        load_tables();
        random_configuration(1, random_range(1, 2047), 2'b00);
        wait_ns(1000.0);
        rst_n = 1'b0;
        hresetn = 1'b0;
        record_reset();
        wait_ns(random_range(20, 60) + 0.001 * random_range(0, 999));
        rst_n = 1'b1;
        wait_ns(random_range(0, 300) + 0.001 * random_range(0, 999));
        hresetn = 1'b1;
        wait_ready("hresetn after rst_n");
        expect_record("after hresetn released last");
        wait_ns(2000.0);

        // hresetn released while rst_n is low, from a configured state
        random_configuration(0, random_range(1, 2047), 2'b00);
        wait_ns(1000.0);
        rst_n = 1'b0;
        hresetn = 1'b0;
        record_reset();
        wait_ns(hrst_min_ns() + 0.001 * random_range(0, 999));
        hresetn = 1'b1;
        wait_ns(random_range(0, 300) + 0.001 * random_range(0, 999));
        read_okay(ADDR_ENV_DELAY, data);
        check_equal("ENV_DELAY with rst_n low after both resets", data, 0);
        rst_n = 1'b1;
        wait_ready("rst_n released last");
        expect_record("after rst_n released last");
        wait_ns(2000.0);
    endtask

    // Run selection

    initial begin
        realtime start;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        watchdog_us = test_name == "reset_sweep" ? 4000.0 : 800.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("period_ns=%f", period_ns));
        test_random_state = test_random_state ^ (seed * 32'h9E37_79B9);
        stream_random_state = stream_random_state ^ (seed * 32'h85EB_CA6B);
        hclk_start_ns = 0.37 + 0.001 * random_range(0, 4000);

        fork
            forever #(period_ns / 2.0) clk_dpd = ~clk_dpd;
            begin
                #(hclk_start_ns);
                forever #(hclk_ns / 2.0) hclk = ~hclk;
            end
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        start = $realtime;
        case (test_name)
            "registers": run_registers();
            "errors": run_errors();
            "reset_dpd": run_reset_dpd();
            "reset_host": run_reset_host();
            "reset_both": run_reset_both();
            "reset_sweep": run_reset_sweep();
            "update_race": run_update_race();
            "powerup": run_powerup();
            default: fail($sformatf("unknown run %s", test_name));
        endcase

        $display("run %s: %0.1f us simulated, %0d DAC words and %0d envelope words checked, %0d AHB transfers",
                 test_name, ($realtime - start) / 1000.0, dac_checked, env_checked, ahb.transfers);
        if (failures == 0 && ahb.protocol_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
