// Top-level testbench of the predistorter, checked against the reference model

module urmia_dpd_tb;

    import dpd_model_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TAPS = 3;
    localparam int HISTORY = 1 << 20;
    localparam real RUN_LIMIT_NS = 900000.0;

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
    localparam logic [15:0] ADDR_OUT_CAPTURE = 16'h4000;
    localparam logic [15:0] ADDR_FB_CAPTURE = 16'h5000;
    localparam logic [15:0] ADDR_SUPPLY_CAPTURE = 16'h6000;
    localparam logic [1:0] RESP_OKAY = 2'd0;
    localparam logic [1:0] RESP_ERROR = 2'd1;

    // STATUS bits
    localparam int STATUS_CAPTURE_BUSY = 0;
    localparam int STATUS_CORRELATOR_BUSY = 1;
    localparam int STATUS_CAPTURE_DONE = 2;
    localparam int STATUS_UPDATE_SENT = 3;
    localparam int STATUS_UPDATE_SKIPPED = 4;
    localparam int STATUS_UPDATE_SATURATED = 5;
    localparam int STATUS_READY = 7;

    // Sample and feedback sources
    localparam int STREAM_IDLE = 0;
    localparam int STREAM_RANDOM = 1;
    localparam int STREAM_PULSE = 2;
    localparam int STREAM_FULL_SCALE = 3;
    localparam int STREAM_EXTREME = 4;
    localparam int STREAM_SMALL = 5;
    localparam int FEEDBACK_ZERO = 0;
    localparam int FEEDBACK_RANDOM = 1;
    localparam int FEEDBACK_PA = 2;
    localparam int FEEDBACK_FULL_SCALE = 3;

    // Table contents
    localparam int TABLE_RANDOM = 0;
    localparam int TABLE_EXTREME = 1;
    localparam int TABLE_UNITY = 2;

    // Correlator stimulus with a constant first sample and a peak every 16 slots
    localparam int PULSE_PERIOD = 16;
    localparam logic signed [15:0] PULSE_BASE = 16'sd4096;
    localparam logic signed [15:0] PULSE_PEAK = 16'sd32767;
    localparam longint PA_UNITY_SUPPLY = 32;

    // Ports
    logic clk_dpd;
    logic rst_n;
    logic hclk;
    logic hresetn;
    logic [15:0] tx_i;
    logic [15:0] tx_q;
    logic tx_valid;
    logic tx_ready;
    logic [15:0] dac_i;
    logic [15:0] dac_q;
    logic dac_valid;
    logic [11:0] env_data;
    logic env_valid;
    logic env_clk;
    logic [15:0] fb_i;
    logic [15:0] fb_q;
    logic fb_valid;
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
    logic test_mode;
    logic scan_en;
    logic [7:0] scan_in;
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

    dpd_ahb_master u_ahb (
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

    // Run state
    string test_name;
    int seed;
    real period_ns;
    int errors;
    int checks [string];
    longint cycle;
    longint c0;
    bit started;
    bit reset_released;

    // Models
    dpd_table_model tables;
    dpd_datapath_model datapath;
    dpd_supply_model supply;
    dpd_env_model envelope;

    // Cycle histories
    logic [31:0] expected_dac [HISTORY];
    logic [31:0] seen_dac [HISTORY];
    logic [31:0] driven_feedback [HISTORY];
    logic [11:0] seen_env [HISTORY];

    // Register record as written by the bench
    bit table_select;
    logic [10:0] env_delay_now;
    logic [10:0] env_delay_alt;
    bit env_alt_active;

    // DAC scoreboard
    typedef struct {
        longint cycle;
        logic [31:0] out0;
        logic [31:0] out1;
        bit unknown0;
        bit unknown1;
    } dac_item_t;
    dac_item_t dac_queue [$];
    bit live_copy;
    bit swap_pending;
    bit swap_copy;
    longint swap_write_cycle;
    longint swap_deadline;
    int swaps_seen;
    longint swap_sample_cycle;

    // Envelope checks held while a correlator update is unknown
    typedef struct {
        int period;
        logic [11:0] data;
        bit valid;
    } env_item_t;
    env_item_t env_deferred [$];
    bit env_hold;
    logic [11:0] env_first_data;
    bit env_first_valid;
    realtime last_env_clk_edge;

    // Reset of the clk_dpd family in mid-run
    bit mid_run_reset;
    int reset_cycles;
    realtime reset_quiet_time;
    realtime release_time;
    logic [11:0] env_last_data;
    logic env_last_valid;
    realtime env_last_time;

    // Registers of record, as the bench wrote them or the correlator updated them
    logic [31:0] expected_record [logic [15:0]];
    logic [15:0] record_addresses [$];

    // Stimulus
    typedef struct {
        bit valid;
        logic [15:0] i;
        logic [15:0] q;
    } tx_item_t;
    tx_item_t tx_queue [$];
    int stream_mode;
    int slot_stream;
    int pattern_weight [4];
    int feedback_mode;
    int pa_loop_delay;
    int pa_offset;
    int slot_pattern;

    // Slot accumulation
    int slot_count;
    logic [15:0] slot_i [2];
    logic [15:0] slot_q [2];
    longint slot_cycle [2];

    // Figures
    longint first_accept_cycle;
    longint first_dac_cycle;
    longint accepted_samples;
    realtime window_first_time;
    realtime window_last_time;
    longint window_samples;
    bit window_open;
    longint last_sum_magnitude;
    real time_scale;

    // Mismatch reporting
    function automatic void mismatch(string text);
        errors++;
        $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
        $error("%s", text);
    endfunction

    function automatic void count(string name);
        if (checks.exists(name)) begin
            checks[name]++;
        end else begin
            checks[name] = 1;
        end
    endfunction

    function automatic longint checks_of(string name);
        return checks.exists(name) ? longint'(checks[name]) : 64'd0;
    endfunction

    function automatic void check_value(string name, longint got, longint expected);
        count("model self-check");
        if (got != expected) begin
            mismatch($sformatf("model self-check %s: got %0d, expected %0d", name, got, expected));
        end
    endfunction

    // Unit self-checks of the model on known values
    task automatic model_self_check();
        detrough_table_t default_table;
        detrough_table_t falling_table;
        fir_line_t line;
        fir_coef_t coef;
        corr_sums_t sums;
        corr_decision_t decision;
        logic [11:0] sup [CAPTURE_SAMPLES];
        logic [31:0] out [CAPTURE_SAMPLES];
        logic [31:0] feedback [CAPTURE_SAMPLES];
        longint pi;
        longint pq;
        logic [11:0] value;
        bit valid;
        bit unknown;
        logic [31:0] word;
        dpd_table_model check_tables;
        dpd_datapath_model check_datapath;
        dpd_supply_model check_supply;
        dpd_env_model check_env;

        // Squared envelope, bin, saturation
        check_value("power of -32768,-32768", squared_envelope(16'sh8000, 16'sh8000), 64'd2147483648);
        check_value("power of 32767,32767", squared_envelope(16'sd32767, 16'sd32767), 64'd2147352578);
        check_value("power of 3,-4", squared_envelope(16'sd3, -16'sd4), 25);
        check_value("bin of 2^31", envelope_bin(32'h8000_0000), 31);
        check_value("bin below 2^26", envelope_bin(32'h03FF_FFFF), 0);
        check_value("bin of 2^26", envelope_bin(32'h0400_0000), 1);
        check_value("bin of 2^31-1", envelope_bin(32'h7FFF_FFFF), 31);
        check_value("saturate high", saturate16(40000), 32767);
        check_value("saturate low", saturate16(-40000), -32768);
        check_value("saturate pass", saturate16(-5), -5);

        // Decimation
        check_value("pair keeps larger second", decimate(2, 5, 9), 9);
        check_value("pair keeps larger first", decimate(2, 9, 5), 9);
        check_value("lone sample", decimate(1, 5, 32'hFFFF_FFFF), 5);

        // Detrough
        for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
            default_table[i] = 12'(64 * i);
            falling_table[i] = 12'(4095 - 64 * i);
        end
        check_value("detrough index of 2^31", detrough_index(32'h8000_0000), 63);
        check_value("detrough fraction of 2^31", detrough_fraction(32'h8000_0000), 0);
        check_value("entry 63 uses fraction 0", detrough(squared_envelope(16'sd32767, 16'sd32767), default_table), 4032);
        check_value("detrough midway", detrough((32'd8 << 25) + (32'd128 << 17), default_table), 544);
        check_value("detrough falling midway", detrough(32'd128 << 17, falling_table), 4063);
        check_value("detrough falling floor", detrough(32'd1 << 17, falling_table), 4094);

        // Modulator model overshoot and undershoot
        coef[0] = 16'sh5000;
        coef[1] = 16'shF000;
        coef[2] = '0;
        coef[3] = '0;
        line[0] = 12'd4095;
        line[1] = 12'd1000;
        line[2] = '0;
        line[3] = '0;
        check_value("overshoot before clamp", fir_unclamped(line, coef), 4869);
        check_value("overshoot clamps at 4095", fir_output(line, coef), 4095);
        line[0] = 12'd0;
        line[1] = 12'd4095;
        check_value("undershoot clamps at 0", fir_output(line, coef), 0);
        coef[0] = 16'sh4000;
        coef[1] = '0;
        line[0] = 12'd1234;
        check_value("unity coefficient", fir_output(line, coef), 1234);
        coef[0] = 16'sh2000;
        line[0] = 12'd3;
        check_value("half rounds up", fir_output(line, coef), 2);

        // Supply row and fraction
        check_value("row of 4095", supply_row(12'd4095), 15);
        check_value("fraction 0 at row 15", supply_fraction(12'd4095), 0);
        check_value("row of 0x3A7", supply_row(12'h3A7), 3);
        check_value("fraction of 0x3A7", supply_fraction(12'h3A7), 8'hA7);

        // Bank addressing, with the wrap at row 15
        check_value("even address row 4", even_bank_address(4, 5'd7), 71);
        check_value("odd address row 4", odd_bank_address(4, 5'd7), 71);
        check_value("odd address row 5", odd_bank_address(5, 5'd7), 71);
        check_value("even address row 5", even_bank_address(5, 5'd7), 103);
        check_value("odd address row 15", odd_bank_address(15, 5'd9), 233);
        check_value("even address wraps at row 15", even_bank_address(15, 5'd9), 9);
        check_value("table window address", table_window_address(2, 3, 5), 16'h3194);

        // Row interpolation
        check_value("gain midway", interpolate_gain(16'sh4000, 16'shC000, 128), 0);
        check_value("gain across the range", interpolate_gain(16'sh8000, 16'sh7FFF, 255), 32511);
        check_value("gain fraction 0", interpolate_gain(16'sh1234, 16'sh7FFF, 0), 16'sh1234);
        check_value("gain floor", interpolate_gain(16'sd0, -16'sd1, 1), -1);

        // Complex multiply, rounding and saturation
        complex_multiply(16'sh8000, 16'sh8000, 16'sh8000, 16'sh8000, pi, pq);
        check_value("product I at full scale", pi, 0);
        check_value("product Q at full scale", pq, 64'sd2147483648);
        complex_multiply(16'sd3, -16'sd2, 16'sd5, 16'sd7, pi, pq);
        check_value("product I", pi, 29);
        check_value("product Q", pq, 11);
        check_value("round half up", round_saturate(8192), 1);
        check_value("round below half", round_saturate(8191), 0);
        check_value("round negative half", round_saturate(-8192), 0);
        check_value("round below negative half", round_saturate(-8193), -1);
        check_value("round saturates high", round_saturate(64'sd1 << 40), 32767);
        check_value("round saturates low", round_saturate(-(64'sd1 << 40)), -32768);

        // Envelope interpolation at the last positions
        check_value("envelope midway", env_interpolate(12'd1000, 12'd2000, 32), 1500);
        check_value("envelope fraction 63", env_interpolate(12'd4095, 12'd0, 63), 63);
        check_value("envelope fraction 0", env_interpolate(12'd17, 12'd4000, 0), 17);

        // Capture index rules
        check_value("supply entry 0", supply_capture_tx_cycle(1000, 0), 968);
        check_value("supply entry 4 meets output 0", supply_capture_tx_cycle(1000, 4) + LATENCY, output_capture_cycle(1000, 0));
        check_value("feedback sample", feedback_capture_cycle(1000, 3, 42), 1053);

        // Correlator error terms
        check_value("power16 full scale", power16(32'h8000_8000), 32768);
        check_value("error saturates high", corr_error(32'h8000_8000, 32'h0), 32767);
        check_value("error saturates low", corr_error(32'h0, 32'h8000_8000), -32768);

        // Correlator sums: one error term at j = 6 picks supply entry 10 - l
        for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
            sup[n] = '0;
            out[n] = '0;
            feedback[n] = '0;
        end
        sup[10] = 12'd7;
        sup[8] = 12'd3;
        sup[14] = 12'd4095;
        feedback[12] = 32'h0000_0100;
        sums = corr_sums(sup, out, feedback);
        check_value("sum at lag 0", sums[4], 7);
        check_value("sum at lag 2", sums[6], 3);
        check_value("sum at lag -4", sums[0], 4095);
        check_value("sum at lag 1", sums[5], 0);
        for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
            sup[n] = 12'd4095;
            feedback[n] = 32'h8000_8000;
        end
        sums = corr_sums(sup, out, feedback);
        check_value("full-scale sum", sums[0], 64'sd512 * 4095 * 32767);

        // Peak rule, fraction and saturation
        for (int l = 0; l < LAGS; l++) begin
            sums[l] = 100;
        end
        decision = corr_decide(sums, 32'd0, 11'd384);
        check_value("equal sums pick lag -4", decision.peak, -4);
        check_value("equal sums skip", decision.skipped, 1);
        sums[7] = 200;
        decision = corr_decide(sums, 32'd0, 11'd384);
        check_value("edge peak lag", decision.peak, 3);
        check_value("edge peak fraction", decision.frac64, 0);
        check_value("edge peak delay", decision.new_delay, 192);
        for (int l = 0; l < LAGS; l++) begin
            sums[l] = 0;
        end
        sums[3] = 20;
        sums[4] = 30;
        sums[5] = 10;
        decision = corr_decide(sums, 32'd0, 11'd384);
        check_value("inner peak lag", decision.peak, 0);
        check_value("inner peak fraction", decision.frac64, -10);
        check_value("inner peak delay", decision.new_delay, 394);
        sums[3] = 10;
        sums[5] = 20;
        decision = corr_decide(sums, 32'd0, 11'd384);
        check_value("mirrored fraction", decision.frac64, 10);
        sums[3] = 50;
        sums[4] = 300;
        sums[5] = 50;
        decision = corr_decide(sums, 32'd0, 11'd384);
        check_value("symmetric peak keeps delay", decision.new_delay, 384);
        decision = corr_decide(sums, 32'd1, 11'd384);
        check_value("floor skips", decision.skipped, 1);
        sums[4] = 64'sd65537;
        decision = corr_decide(sums, 32'd1, 11'd384);
        check_value("above floor updates", decision.skipped, 0);
        sums[4] = 300;
        sums[5] = 300;
        decision = corr_decide(sums, 32'd0, 11'd384);
        check_value("flat top skips", decision.skipped, 1);
        for (int l = 0; l < LAGS; l++) begin
            sums[l] = 0;
        end
        sums[6] = 1000;
        decision = corr_decide(sums, 32'd0, 11'd64);
        check_value("low end saturates", decision.new_delay, 0);
        check_value("low end flag", decision.saturated, 1);
        sums[6] = 0;
        sums[1] = 1000;
        decision = corr_decide(sums, 32'd0, 11'd1984);
        check_value("high end saturates", decision.new_delay, 2047);
        check_value("high end flag", decision.saturated, 1);
        sums[1] = 0;
        sums[3] = 1000;
        sums[4] = 999;
        decision = corr_decide(sums, 32'd0, 11'd640);
        check_value("fraction just under half", decision.frac64, 31);

        // Table lookup at row 15 uses row 15 alone
        check_tables = new();
        check_tables.write(0, 1, 15, 3, 32'h1111_2222);
        word = check_tables.lookup(0, 1, 5'd3, 12'd4095, unknown);
        check_value("row 15 word", word, 32'h1111_2222);
        check_value("row 15 needs no row 0", unknown, 0);
        check_tables.write(0, 1, 4, 3, {16'sd100, 16'sd1000});
        check_tables.write(0, 1, 5, 3, {16'sd300, -16'sd1000});
        word = check_tables.lookup(0, 1, 5'd3, 12'h480, unknown);
        check_value("row 4 to 5 gain I", $signed(word[15:0]), 0);
        check_value("row 4 to 5 gain Q", $signed(word[31:16]), 200);
        word = check_tables.lookup(0, 1, 5'd3, 12'h380, unknown);
        check_value("unloaded row flagged", unknown, 1);

        // Tap history counts accepted samples
        check_datapath = new(3);
        check_tables.write(0, 1, 0, 0, 32'h0000_4000);
        check_tables.write(0, 1, 1, 0, 32'h0000_4000);
        check_datapath.accept(16'sd5, -16'sd6);
        check_datapath.accept(16'sd7, 16'sd8);
        word = check_datapath.predistort(check_tables, 0, 12'd0, unknown);
        check_value("tap 1 gives the previous sample", word, {-16'sd6, 16'sd5});

        // Supply model holds in an empty slot
        check_supply = new();
        check_supply.slot(2, 32'd8 << 25, 32'd9 << 25, value, valid);
        check_value("slot estimate", value, 576);
        check_supply.slot(0, 0, 0, value, valid);
        check_value("empty slot holds", value, 576);
        check_value("empty slot invalid", valid, 0);

        // Envelope line with the largest delay, 31 + 63/64
        check_env = new();
        for (int k = 0; k < 60; k++) begin
            check_env.push(12'(k * 50), 1'b1);
        end
        check_env.expected(12 + 31 + 20, 11'd2047, value, valid);
        check_value("largest delay", value, 950);
        check_env.expected(5, 11'd0, value, valid);
        check_value("before the first slot", valid, 0);
    endtask

    // Clocks
    initial begin
        clk_dpd = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        time_scale = period_ns < 1.0 ? 1.0 : period_ns;
        forever begin
            #(period_ns / 2.0);
            clk_dpd = ~clk_dpd;
        end
    end

    initial begin
        hclk = 1'b0;
        #1.3;
        forever begin
            #2.5;
            hclk = ~hclk;
        end
    end

    initial begin
        cycle = -1;
    end

    always @(posedge clk_dpd) begin
        cycle = cycle + 1;
    end

    always @(posedge env_clk) begin
        last_env_clk_edge = $realtime;
    end

    // Stimulus for one cycle
    function automatic logic [15:0] random_component(int style);
        int pick;
        pick = $urandom_range(0, 9);
        if (style == STREAM_EXTREME) begin
            case (pick)
                0, 1: return 16'h7FFF;
                2, 3: return 16'h8000;
                4: return 16'h8001;
                5: return 16'h0000;
                default: return 16'($urandom);
            endcase
        end
        if (style == STREAM_SMALL) begin
            return 16'($urandom_range(0, 16382) - 8191);
        end
        if (pick < 5) begin
            return 16'($urandom);
        end
        return 16'($signed(16'($urandom)) >>> $urandom_range(1, 8));
    endfunction

    task automatic next_sample(int slot, bit first, output tx_item_t item);
        item.valid = 1'b0;
        item.i = '0;
        item.q = '0;
        if (tx_queue.size() > 0) begin
            item = tx_queue.pop_front();
            return;
        end
        if (first) begin
            slot_stream = stream_mode;
        end
        case (slot_stream)
            STREAM_RANDOM, STREAM_EXTREME, STREAM_SMALL: begin
                if (first) begin
                    int total;
                    int pick;
                    total = pattern_weight[0] + pattern_weight[1] + pattern_weight[2] + pattern_weight[3];
                    pick = $urandom_range(0, total - 1);
                    slot_pattern = 0;
                    while (pick >= pattern_weight[slot_pattern]) begin
                        pick -= pattern_weight[slot_pattern];
                        slot_pattern++;
                    end
                end
                item.valid = first ? (slot_pattern == 0 || slot_pattern == 1) : (slot_pattern == 0 || slot_pattern == 2);
                item.i = random_component(slot_stream);
                item.q = random_component(slot_stream);
            end
            STREAM_PULSE: begin
                item.valid = 1'b1;
                if (first) begin
                    item.i = PULSE_BASE;
                end else if (slot % PULSE_PERIOD == 0) begin
                    item.i = PULSE_PEAK;
                end
            end
            STREAM_FULL_SCALE: begin
                item.valid = 1'b1;
                if (first) begin
                    item.i = $urandom_range(0, 7) == 0 ? 16'h8000 : 16'h0000;
                    item.q = item.i;
                end else begin
                    item.i = $urandom_range(0, 1) ? 16'h8000 : 16'd24576;
                    item.q = item.i;
                end
            end
            default: begin
            end
        endcase
    endtask

    // Power amplifier with a gain of 1 + (V - 32) / 2048, V being the envelope after the modulator delay.
    // The gain is unity at the pulse train's low supply of 32, so that no error term of the correlator is negative.
    function automatic logic [31:0] pa_output(logic [31:0] dac_word, logic [11:0] supply_voltage);
        longint gain;
        longint yi;
        longint yq;
        gain = longint'({1'b0, supply_voltage}) - PA_UNITY_SUPPLY;
        yi = longint'($signed(dac_word[15:0]));
        yq = longint'($signed(dac_word[31:16]));
        return {saturate16(yq + ((yq * gain) >>> 11)), saturate16(yi + ((yi * gain) >>> 11))};
    endfunction

    function automatic logic [31:0] next_feedback(longint n);
        case (feedback_mode)
            FEEDBACK_RANDOM: begin
                return $urandom;
            end
            FEEDBACK_PA: begin
                longint dac_cycle;
                longint env_cycle;
                dac_cycle = n - pa_loop_delay;
                env_cycle = dac_cycle + pa_offset;
                if (dac_cycle < 0 || env_cycle < 0 || env_cycle > n) begin
                    return '0;
                end
                return pa_output(seen_dac[dac_cycle], seen_env[env_cycle]);
            end
            FEEDBACK_FULL_SCALE: begin
                case ($urandom_range(0, 15))
                    0: return 32'h0000_0000;
                    1: return $urandom;
                    default: return 32'h8000_8000;
                endcase
            end
            default: begin
                return '0;
            end
        endcase
    endfunction

    // Envelope check against the delay in use, or a new delay that is on its way
    function automatic void env_compare(int period, logic [11:0] data, bit valid);
        logic [11:0] expected_data;
        bit expected_valid;
        logic [11:0] alt_data;
        bit alt_valid;
        envelope.expected(period, env_delay_now, expected_data, expected_valid);
        count("envelope periods");
        if (env_delay_now == 11'd2047) begin
            count("envelope at the largest delay");
        end
        if (data === expected_data && valid === expected_valid) begin
            return;
        end
        if (env_alt_active) begin
            envelope.expected(period, env_delay_alt, alt_data, alt_valid);
            if (data === alt_data && valid === alt_valid) begin
                env_delay_now = env_delay_alt;
                env_alt_active = 1'b0;
                return;
            end
        end
        mismatch($sformatf("envelope period %0d (delay %0d/64): got %0d valid %b, expected %0d valid %b",
                           period, env_delay_now, data, valid, expected_data, expected_valid));
    endfunction

    function automatic void env_release();
        while (env_deferred.size() > 0) begin
            env_item_t item;
            item = env_deferred.pop_front();
            env_compare(item.period, item.data, item.valid);
        end
        env_hold = 1'b0;
    endfunction

    // DAC output check for one cycle
    function automatic void dac_check(longint n);
        logic [31:0] got;
        bit expect_valid;
        got = {dac_q, dac_i};
        while (dac_queue.size() > 0 && dac_queue[0].cycle + LATENCY < n) begin
            mismatch($sformatf("no DAC output for the sample accepted in cycle %0d", dac_queue[0].cycle));
            void'(dac_queue.pop_front());
        end
        expect_valid = dac_queue.size() > 0 && dac_queue[0].cycle + LATENCY == n;
        if (dac_valid !== expect_valid) begin
            mismatch($sformatf("dac_valid %b, expected %b", dac_valid, expect_valid));
        end
        if (!expect_valid) begin
            expected_dac[n] = '0;
            if (dac_valid !== 1'b1 && got !== 32'h0) begin
                mismatch($sformatf("DAC output 0x%08h without a sample", got));
            end
            return;
        end
        begin
            dac_item_t item;
            logic [31:0] expected_live;
            logic [31:0] expected_other;
            bit unknown_live;
            item = dac_queue.pop_front();
            expected_live = live_copy ? item.out1 : item.out0;
            expected_other = live_copy ? item.out0 : item.out1;
            unknown_live = live_copy ? item.unknown1 : item.unknown0;
            count("DAC samples");
            if (swap_pending && got === expected_other && got !== expected_live) begin
                if (item.cycle < swap_write_cycle) begin
                    mismatch($sformatf("table copy %0d live for the sample of cycle %0d, before TABLE_SELECT was written",
                                       swap_copy, item.cycle));
                end
                live_copy = swap_copy;
                swap_pending = 1'b0;
                swaps_seen++;
                swap_sample_cycle = item.cycle;
                expected_live = expected_other;
                unknown_live = live_copy ? item.unknown1 : item.unknown0;
                count("table swaps");
            end else if (swap_pending && item.cycle > swap_deadline && got === expected_live && got !== expected_other) begin
                mismatch($sformatf("table copy %0d still live for the sample of cycle %0d after TABLE_SELECT = %0d",
                                   live_copy, item.cycle, swap_copy));
                swap_pending = 1'b0;
            end
            if (unknown_live) begin
                mismatch($sformatf("bench sent a sample in cycle %0d that reads a table word it never loaded", item.cycle));
            end
            if (got !== expected_live) begin
                mismatch($sformatf("DAC for the sample of cycle %0d: got I %0d Q %0d, expected I %0d Q %0d (copy %0d)",
                                   item.cycle, $signed(got[15:0]), $signed(got[31:16]), $signed(expected_live[15:0]),
                                   $signed(expected_live[31:16]), live_copy));
            end
            if (expected_live[15:0] == 16'h7FFF || expected_live[31:16] == 16'h7FFF) begin
                count("DAC at positive full scale");
            end
            if (expected_live[15:0] == 16'h8000 || expected_live[31:16] == 16'h8000) begin
                count("DAC at negative full scale");
            end
            expected_dac[n] = expected_live;
        end
    endfunction

    // Supply path and tap sums of one slot
    function automatic void slot_end(int slot);
        logic [31:0] power [2];
        logic [11:0] estimate;
        bit estimate_valid;
        for (int k = 0; k < slot_count; k++) begin
            power[k] = squared_envelope(slot_i[k], slot_q[k]);
            if (envelope_bin(power[k]) == 31) begin
                count("bin 31");
            end
            if (slot_i[k] == 16'h8000 && slot_q[k] == 16'h8000) begin
                count("most negative sample");
            end
        end
        if (slot_count == 0) begin
            power[0] = '0;
            count("empty slots");
        end
        if (slot_count == 1) begin
            power[1] = '0;
            count(slot_cycle[0] == c0 + 2 * slot ? "lone first samples" : "lone second samples");
        end
        if (slot_count > 0 && detrough_index(decimate(slot_count, power[0], power[1])) == 63) begin
            count("detrough entry 63");
        end
        supply.slot(slot_count, power[0], power[1], estimate, estimate_valid);
        if (slot_count > 0 && supply.last_unclamped > 4095) begin
            count("modulator model clamped high");
        end
        if (slot_count > 0 && supply.last_unclamped < 0) begin
            count("modulator model clamped low");
        end
        if (supply_row(estimate) == 15 && slot_count > 0) begin
            count("row 15");
        end
        if (envelope.slots() != slot) begin
            mismatch($sformatf("bench slot count %0d at slot %0d", envelope.slots(), slot));
        end
        envelope.push(estimate, estimate_valid);
        for (int k = 0; k < slot_count; k++) begin
            dac_item_t item;
            datapath.accept(slot_i[k], slot_q[k]);
            item.cycle = slot_cycle[k];
            item.out0 = datapath.predistort(tables, 0, estimate, item.unknown0);
            item.out1 = datapath.predistort(tables, 1, estimate, item.unknown1);
            dac_queue.push_back(item);
        end
        slot_count = 0;
    endfunction

    // Monitors and drivers, once per cycle in the middle of it
    always @(negedge clk_dpd) begin
        longint n;
        n = cycle;
        if (n < 0 || n >= HISTORY) begin
            if (n >= HISTORY) begin
                mismatch("run longer than the bench's history");
                $finish;
            end
        end else if (!rst_n) begin
            tx_valid = 1'b0;
            fb_valid = 1'b0;

            // Four cycles into a reset the outputs are quiet, env_clk stops low and the envelope holds
            reset_cycles++;
            if (mid_run_reset && reset_cycles == 5) begin
                reset_quiet_time = $realtime;
            end

            // The envelope is launched by env_clk, so before env_clk stops it may change only at an edge
            if (mid_run_reset && last_env_clk_edge <= env_last_time
                && (env_data !== env_last_data || env_valid !== env_last_valid)) begin
                mismatch($sformatf("envelope output changed in reset with no env_clk edge, %0d cycles into rst_n: %0d valid %b, was %0d valid %b",
                                   reset_cycles, env_data, env_valid, env_last_data, env_last_valid));
            end
            if (mid_run_reset && reset_cycles > 5) begin
                count("cycles checked in reset");
                if (tx_ready !== 1'b0 || dac_valid !== 1'b0 || {dac_q, dac_i} !== 32'h0) begin
                    mismatch($sformatf("%0d cycles into rst_n: tx_ready %b, dac_valid %b, DAC 0x%08h", reset_cycles, tx_ready,
                                       dac_valid, {dac_q, dac_i}));
                end
                if (last_env_clk_edge > reset_quiet_time) begin
                    mismatch($sformatf("env_clk rose %0d cycles into rst_n", reset_cycles));
                end
            end
        end else begin
            reset_cycles = 0;
            seen_dac[n] = {dac_q, dac_i};
            seen_env[n] = env_data;
            driven_feedback[n] = '0;
            expected_dac[n] = '0;

            if (!started && reset_released) begin
                if (dac_valid !== 1'b0 || {dac_q, dac_i} !== 32'h0) begin
                    mismatch($sformatf("DAC output valid %b data 0x%08h before the first ready cycle", dac_valid,
                                       {dac_q, dac_i}));
                end
                if (mid_run_reset && last_env_clk_edge > release_time && (env_valid !== 1'b0 || env_data !== 12'h0)) begin
                    mismatch($sformatf("envelope output %0d valid %b after the first env_clk pulse out of rst_n", env_data,
                                       env_valid));
                end
                if (tx_ready === 1'b1) begin
                    started = 1'b1;
                    c0 = n;
                end else if (tx_ready !== 1'b0) begin
                    mismatch("tx_ready unknown after reset");
                end
            end

            if (started) begin
                longint relative;
                int slot;
                bit first;
                tx_item_t item;
                logic [31:0] feedback;
                relative = n - c0;
                slot = int'(relative >>> 1);
                first = relative[0] == 1'b0;

                if (tx_ready !== 1'b1) begin
                    mismatch("tx_ready fell in operation");
                end
                if ($isunknown({dac_valid, env_valid, env_data})) begin
                    mismatch("unknown DAC valid or envelope output");
                end
                if (scan_out !== 8'h00) begin
                    mismatch($sformatf("scan_out 0x%02h with scan_en low", scan_out));
                end

                // DAC output
                dac_check(n);
                if (dac_valid === 1'b1 && first_dac_cycle < 0) begin
                    first_dac_cycle = n;
                end

                // Envelope output and its clock
                if (first) begin
                    if (last_env_clk_edge < $realtime - period_ns || last_env_clk_edge > $realtime) begin
                        mismatch("env_clk did not rise at the start of the clk_half period");
                    end
                    env_first_data = env_data;
                    env_first_valid = env_valid;
                    if (env_hold) begin
                        env_item_t deferred;
                        deferred.period = slot;
                        deferred.data = env_data;
                        deferred.valid = env_valid;
                        env_deferred.push_back(deferred);
                    end else begin
                        env_compare(slot, env_data, env_valid);
                    end
                end else begin
                    if (last_env_clk_edge > $realtime - period_ns) begin
                        mismatch("env_clk rose in the second cycle of a clk_half period");
                    end
                    if (env_data !== env_first_data || env_valid !== env_first_valid) begin
                        mismatch("envelope output changed inside a clk_half period");
                    end
                end

                // Samples
                next_sample(slot, first, item);
                tx_valid = item.valid;
                tx_i = item.i;
                tx_q = item.q;
                if (first) begin
                    slot_count = 0;
                end
                if (item.valid) begin
                    slot_i[slot_count] = item.i;
                    slot_q[slot_count] = item.q;
                    slot_cycle[slot_count] = n;
                    slot_count++;
                    accepted_samples++;
                    if (first_accept_cycle < 0) begin
                        first_accept_cycle = n;
                    end
                    if (window_open) begin
                        if (window_samples == 0) begin
                            window_first_time = $realtime;
                        end
                        window_last_time = $realtime;
                        window_samples++;
                    end
                end
                if (!first) begin
                    slot_end(slot);
                end

                // Feedback
                feedback = next_feedback(n);
                fb_i = feedback[15:0];
                fb_q = feedback[31:16];
                fb_valid = feedback_mode == FEEDBACK_RANDOM ? 1'($urandom) : feedback_mode != FEEDBACK_ZERO;
                driven_feedback[n] = feedback;
            end else begin
                tx_valid = 1'b0;
                fb_i = '0;
                fb_q = '0;
                fb_valid = 1'b0;
            end
        end
        env_last_data = env_data;
        env_last_valid = env_valid;
        env_last_time = $realtime;
    end

    // Registers of record: reset values and the bits that each one keeps
    function automatic logic [31:0] record_mask(logic [15:0] address);
        case (address)
            ADDR_CTRL: return 32'h0000_0003;
            ADDR_TABLE_SELECT: return 32'h0000_0001;
            ADDR_ENV_DELAY: return 32'h0000_07FF;
            ADDR_LOOP_DELAY: return 32'h0000_00FF;
            ADDR_CORR_FLOOR: return 32'hFFFF_FFFF;
            default: return address < ADDR_DETROUGH ? 32'h0000_FFFF : 32'h0000_0FFF;
        endcase
    endfunction

    function automatic void record_reset();
        record_addresses = {ADDR_CTRL, ADDR_TABLE_SELECT, ADDR_ENV_DELAY, ADDR_LOOP_DELAY, ADDR_CORR_FLOOR};
        for (int k = 0; k < FIR_TAPS; k++) begin
            record_addresses.push_back(ADDR_FIR_COEF + 16'(4 * k));
        end
        for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
            record_addresses.push_back(ADDR_DETROUGH + 16'(4 * i));
        end
        foreach (record_addresses[n]) begin
            expected_record[record_addresses[n]] = '0;
        end
        expected_record[ADDR_FIR_COEF] = 32'h0000_4000;
        for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
            expected_record[ADDR_DETROUGH + 16'(4 * i)] = 32'(64 * i);
        end
    endfunction

    function automatic void record_store(logic [15:0] address, logic [31:0] data);
        if (expected_record.exists(address)) begin
            expected_record[address] = data & record_mask(address);
        end
    endfunction

    // AHB-Lite access
    task automatic reg_write(logic [15:0] address, logic [31:0] data);
        logic [1:0] resp;
        u_ahb.ahb_write(address, data, resp);
        count("AHB writes");
        if (resp != RESP_OKAY) begin
            mismatch($sformatf("write of 0x%08h to 0x%04h got response %0d", data, address, resp));
        end else begin
            record_store(address, data);
        end
    endtask

    task automatic reg_read(logic [15:0] address, output logic [31:0] data);
        logic [1:0] resp;
        u_ahb.ahb_read(address, data, resp);
        count("AHB reads");
        if (resp != RESP_OKAY) begin
            mismatch($sformatf("read of 0x%04h got response %0d", address, resp));
        end
    endtask

    task automatic expect_error(bit write, logic [15:0] address);
        logic [1:0] resp;
        logic [31:0] data;
        if (write) begin
            u_ahb.ahb_write(address, 32'h0, resp);
        end else begin
            u_ahb.ahb_read(address, data, resp);
        end
        count("ERROR responses");
        if (resp != RESP_ERROR) begin
            mismatch($sformatf("%s of 0x%04h got response %0d, expected ERROR", write ? "write" : "read", address, resp));
        end
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge clk_dpd);
    endtask

    // Every register of record reads back as written, or as the last correlator update left ENV_DELAY
    task automatic check_record(string when);
        foreach (record_addresses[n]) begin
            logic [31:0] data;
            reg_read(record_addresses[n], data);
            count("record read-backs");
            if (data !== expected_record[record_addresses[n]]) begin
                mismatch($sformatf("register 0x%04h reads 0x%08h %s, expected 0x%08h", record_addresses[n], data, when,
                                   expected_record[record_addresses[n]]));
            end
        end
    endtask

    // Traffic control
    task automatic quiesce();
        stream_mode = STREAM_IDLE;
        while (tx_queue.size() > 0) begin
            @(negedge clk_dpd);
        end
        wait_cycles(2 * LATENCY + 2 * (ENV_ADVANCE_SLOTS + ENV_POSITIONS) + 8);
    endtask

    task automatic set_patterns(int both, int first_only, int second_only, int none);
        pattern_weight[0] = both;
        pattern_weight[1] = first_only;
        pattern_weight[2] = second_only;
        pattern_weight[3] = none;
    endtask

    task automatic push_sample(bit valid, logic [15:0] i, logic [15:0] q);
        tx_item_t item;
        item.valid = valid;
        item.i = i;
        item.q = q;
        tx_queue.push_back(item);
    endtask

    task automatic wait_tx_queue();
        while (tx_queue.size() > 0) begin
            @(negedge clk_dpd);
        end
    endtask

    // Configuration, written only while the pipeline is idle unless noted
    task automatic write_env_delay(logic [10:0] value);
        env_delay_alt = value;
        env_alt_active = value != env_delay_now;
        reg_write(ADDR_ENV_DELAY, 32'(value));
        wait_cycles(300);
        env_delay_now = value;
        env_alt_active = 1'b0;
    endtask

    task automatic write_fir(logic signed [15:0] c0_value, logic signed [15:0] c1_value, logic signed [15:0] c2_value,
                             logic signed [15:0] c3_value);
        fir_coef_t coef;
        coef[0] = c0_value;
        coef[1] = c1_value;
        coef[2] = c2_value;
        coef[3] = c3_value;
        for (int k = 0; k < FIR_TAPS; k++) begin
            reg_write(ADDR_FIR_COEF + 16'(4 * k), 32'(unsigned'(coef[k])));
            supply.coef[k] = coef[k];
        end
        wait_cycles(300);
    endtask

    task automatic write_detrough(int entry, logic [11:0] value);
        reg_write(ADDR_DETROUGH + 16'(4 * entry), 32'(value));
        supply.detrough_table[entry] = value;
    endtask

    function automatic logic [31:0] table_word(int style, int tap);
        logic signed [15:0] gain_i;
        logic signed [15:0] gain_q;
        case (style)
            TABLE_UNITY: begin
                gain_i = tap == 0 ? 16'sh4000 : 16'sh0000;
                gain_q = '0;
            end
            TABLE_EXTREME: begin
                gain_i = 16'(random_component(STREAM_EXTREME));
                gain_q = 16'(random_component(STREAM_EXTREME));
            end
            default: begin
                if (tap == 0) begin
                    gain_i = 16'sh4000 + 16'($signed(16'($urandom)) >>> 2);
                    gain_q = 16'($signed(16'($urandom)) >>> 2);
                end else begin
                    gain_i = 16'($signed(16'($urandom)) >>> 3);
                    gain_q = 16'($signed(16'($urandom)) >>> 3);
                end
            end
        endcase
        return {gain_q, gain_i};
    endfunction

    // Load the shadow copy, for the rows and bins in the masks
    task automatic load_tables(int style, logic [15:0] row_mask, logic [31:0] bin_mask);
        int copy;
        copy = 1 - int'(table_select);
        for (int t = 0; t < TAPS; t++) begin
            for (int r = 0; r < ROWS; r++) begin
                for (int b = 0; b < BINS; b++) begin
                    if (row_mask[r] && bin_mask[b]) begin
                        logic [31:0] data;
                        data = table_word(style, t);
                        reg_write(table_window_address(t, r, b), data);
                        tables.write(copy, t, r, b, data);
                    end
                end
            end
        end
    endtask

    task automatic check_table_word(int tap, int row, int bin);
        logic [31:0] data;
        int copy;
        copy = 1 - int'(table_select);
        reg_read(table_window_address(tap, row, bin), data);
        count("table read-backs");
        if (data !== tables.read(copy, tap, row, bin)) begin
            mismatch($sformatf("table read tap %0d row %0d bin %0d: got 0x%08h, expected 0x%08h (copy %0d)", tap, row, bin,
                               data, tables.read(copy, tap, row, bin), copy));
        end
    endtask

    // Swap copies, which under traffic must show on one sample for every tap
    task automatic write_table_select(bit value, bit traffic);
        swap_copy = value;
        swap_write_cycle = cycle;

        // No deadline until the write has completed
        swap_deadline = cycle + 1000000;
        swap_pending = value != live_copy;
        reg_write(ADDR_TABLE_SELECT, 32'(value));
        table_select = value;
        swap_deadline = cycle + 200;
        if (!traffic) begin
            wait_cycles(200);
            live_copy = value;
            swap_pending = 1'b0;
            return;
        end
        while (swap_pending && cycle < swap_deadline + 4 * LATENCY) begin
            @(negedge clk_dpd);
        end
        if (swap_pending) begin
            mismatch($sformatf("TABLE_SELECT = %0d never took effect at the DAC output", value));
            swap_pending = 1'b0;
            live_copy = value;
        end
        wait_cycles(2 * LATENCY);
    endtask

    // Reset and wait for the replay to end
    task automatic reset_and_start();
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_cycles(20);
        repeat (6) @(posedge hclk);

        // The hclk side leaves reset first and must refuse a write to ID while the clk_dpd family is in reset
        hresetn = 1'b1;
        expect_error(1'b1, ADDR_ID);
        @(negedge clk_dpd);
        rst_n = 1'b1;
        @(negedge clk_dpd);
        reset_released = 1'b1;
        while (!started) begin
            @(negedge clk_dpd);
            if ($realtime > 20000.0 * time_scale) begin
                mismatch("tx_ready never rose after reset");
                return;
            end
        end
    endtask

    // rst_n in mid-run. The models restart from their reset state, while the tables, the record and the
    // live copy stay as they are.
    task automatic family_reset_begin();
        rst_n = 1'b0;
        started = 1'b0;
        reset_released = 1'b0;
        mid_run_reset = 1'b1;
        dac_queue.delete();
        slot_count = 0;
        datapath.reset();
        supply.reset();
        envelope.reset();
        env_deferred.delete();
        env_hold = 1'b0;
        swap_pending = 1'b0;
    endtask

    // The STATUS reads wait through the replay, so the replay runs while a read is pending
    task automatic family_reset_end();
        logic [31:0] status;
        realtime start;
        rst_n = 1'b1;
        release_time = $realtime;
        @(negedge clk_dpd);
        reset_released = 1'b1;
        wait_status(STATUS_READY, 1'b1, 20000.0, status);
        start = $realtime;
        while (!started) begin
            @(negedge clk_dpd);
            if ($realtime - start > 2000.0 * time_scale) begin
                mismatch("tx_ready did not rise after STATUS.ready");
                return;
            end
        end
        count("resets in mid-run");
    endtask

    // hresetn alone. A read whose address phase comes in the first cycle after the release waits for the
    // readback and returns the record.
    task automatic host_reset(logic [15:0] address, output logic [31:0] data);
        logic [1:0] resp;
        logic [31:0] status;
        int id;
        u_ahb.ahb_wait_idle();
        @(posedge hclk);
        #1.0;
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        #1.0;
        u_ahb.ahb_post(1'b1, 2'b10, 1'b0, 3'd2, address, 32'h0, id);
        hresetn = 1'b1;
        u_ahb.ahb_collect(id, data, resp);
        count("hresetn pulses");
        if (resp != RESP_OKAY) begin
            mismatch($sformatf("read of 0x%04h in the first cycle after hresetn got response %0d", address, resp));
        end
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_READY] !== 1'b1 || status[6] !== 1'b0) begin
            mismatch($sformatf("STATUS 0x%08h after hresetn, expected ready and no dropped update", status));
        end
    endtask

    task automatic wait_status(int bit_index, bit value, realtime limit_ns, output logic [31:0] status);
        realtime start;
        start = $realtime;
        forever begin
            reg_read(ADDR_STATUS, status);
            if (status[bit_index] == value) begin
                return;
            end
            if ($realtime - start > limit_ns * time_scale) begin
                mismatch($sformatf("STATUS bit %0d did not become %0d within %0.0f ns (0x%08h)", bit_index, value, limit_ns,
                                   status));
                return;
            end
        end
    endtask

    // Capture windows
    task automatic start_capture(output longint first, output longint last);
        logic [31:0] status;
        first = cycle;
        reg_write(ADDR_CAPTURE, 32'h1);
        last = cycle;
        reg_read(ADDR_STATUS, status);
        count("capture starts");
        if (status[STATUS_CAPTURE_BUSY] !== 1'b1 || status[STATUS_CAPTURE_DONE] !== 1'b0) begin
            mismatch($sformatf("STATUS 0x%08h just after a capture start, expected busy and not done", status));
        end
    endtask

    function automatic logic [11:0] predicted_supply(longint t0, int entry);
        return envelope.slot_value(int'((supply_capture_tx_cycle(t0, entry) - c0) >>> 1));
    endfunction

    function automatic corr_sums_t predicted_sums(longint t0, int loop_delay);
        logic [11:0] sup [CAPTURE_SAMPLES];
        logic [31:0] out [CAPTURE_SAMPLES];
        logic [31:0] feedback [CAPTURE_SAMPLES];
        for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
            sup[n] = predicted_supply(t0, n);
            out[n] = expected_dac[output_capture_cycle(t0, n)];
            feedback[n] = driven_feedback[feedback_capture_cycle(t0, n, loop_delay)];
        end
        return corr_sums(sup, out, feedback);
    endfunction

    // Read capture entries and find the one start cycle that explains all of them
    task automatic check_capture(longint first, longint last, int loop_delay, bit full);
        int indices [$];
        logic [31:0] got_out [$];
        logic [31:0] got_fb [$];
        logic [31:0] got_supply [$];
        longint fits [$];
        int best_errors;
        longint best_t0;
        if (full) begin
            for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
                indices.push_back(n);
            end
        end else begin
            for (int n = 0; n < 24; n++) begin
                indices.push_back(n);
                indices.push_back(CAPTURE_SAMPLES - 24 + n);
                indices.push_back($urandom_range(24, CAPTURE_SAMPLES - 25));
            end
        end
        foreach (indices[k]) begin
            logic [31:0] data;
            reg_read(ADDR_OUT_CAPTURE + 16'(4 * indices[k]), data);
            got_out.push_back(data);
            reg_read(ADDR_FB_CAPTURE + 16'(4 * indices[k]), data);
            got_fb.push_back(data);
            reg_read(ADDR_SUPPLY_CAPTURE + 16'(4 * indices[k]), data);
            got_supply.push_back(data);
        end
        best_errors = 1 << 30;
        best_t0 = first;
        for (longint t0 = first; t0 <= last + 64; t0++) begin
            int wrong;
            if (((t0 - c0) & 3) != 0) begin
                continue;
            end
            wrong = 0;
            foreach (indices[k]) begin
                int n;
                n = indices[k];
                if (got_out[k] !== expected_dac[output_capture_cycle(t0, n)]) begin
                    wrong++;
                end
                if (got_fb[k] !== driven_feedback[feedback_capture_cycle(t0, n, loop_delay)]) begin
                    wrong++;
                end
                if (got_supply[k] !== 32'(predicted_supply(t0, n))) begin
                    wrong++;
                end
            end
            if (wrong == 0) begin
                fits.push_back(t0);
            end
            if (wrong < best_errors) begin
                best_errors = wrong;
                best_t0 = t0;
            end
        end
        count("capture windows");
        if (fits.size() == 1) begin
            count("capture entries");
            $display("capture with LOOP_DELAY %0d: start cycle t0 = write end + (%0d), %0d entries of each capture match",
                     loop_delay, fits[0] - last, indices.size());
            return;
        end
        if (fits.size() > 1) begin
            mismatch($sformatf("capture with LOOP_DELAY %0d fits %0d start cycles; the bench's data do not decide",
                               loop_delay, fits.size()));
            return;
        end
        foreach (indices[k]) begin
            int n;
            n = indices[k];
            if (got_out[k] !== expected_dac[output_capture_cycle(best_t0, n)]) begin
                mismatch($sformatf("OUT_CAPTURE[%0d] = 0x%08h, expected 0x%08h (best start t0 = write end + (%0d))", n,
                                   got_out[k], expected_dac[output_capture_cycle(best_t0, n)], best_t0 - last));
                return;
            end
            if (got_fb[k] !== driven_feedback[feedback_capture_cycle(best_t0, n, loop_delay)]) begin
                mismatch($sformatf("FB_CAPTURE[%0d] = 0x%08h, expected 0x%08h (LOOP_DELAY %0d, best t0 = write end + (%0d))", n,
                                   got_fb[k], driven_feedback[feedback_capture_cycle(best_t0, n, loop_delay)], loop_delay,
                                   best_t0 - last));
                return;
            end
            if (got_supply[k] !== 32'(predicted_supply(best_t0, n))) begin
                mismatch($sformatf("SUPPLY_CAPTURE[%0d] = 0x%08h, expected 0x%03h (best t0 = write end + (%0d))", n,
                                   got_supply[k], predicted_supply(best_t0, n), best_t0 - last));
                return;
            end
        end
    endtask

    // One capture and correlator pass against the model, giving the delay read back
    task automatic correlator_pass(int loop_delay, logic [31:0] corr_floor, bit update_enable, output corr_decision_t result,
                                   output logic [10:0] delay_after);
        longint first;
        longint last;
        logic [31:0] status;
        logic [31:0] low_word;
        logic [31:0] high_word;
        corr_sums_t got;
        longint fits [$];
        corr_decision_t decision;
        logic [10:0] delay_before;
        logic [31:0] record;
        realtime start;
        bit updated;
        logic [10:0] expected_delay;

        delay_before = env_delay_now;
        env_hold = 1'b1;
        start_capture(first, last);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 6000.0, status);
        #(2100.0 * time_scale);
        wait_status(STATUS_CORRELATOR_BUSY, 1'b0, 6000.0, status);
        for (int l = 0; l < LAGS; l++) begin
            reg_read(ADDR_CORR_SUM + 16'(8 * l), low_word);
            reg_read(ADDR_CORR_SUM + 16'(8 * l + 4), high_word);
            got[l] = longint'(signed'({high_word[15:0], low_word}));
            if (high_word[31:16] !== {16{high_word[15]}}) begin
                mismatch($sformatf("CORR_SUM lag %0d high word 0x%08h is not sign-extended", l - 4, high_word));
            end
        end

        // Start cycle from the sums
        for (longint t0 = first; t0 <= last + 64; t0++) begin
            corr_sums_t expected;
            bit same;
            if (((t0 - c0) & 3) != 0) begin
                continue;
            end
            expected = predicted_sums(t0, loop_delay);
            same = 1'b1;
            for (int l = 0; l < LAGS; l++) begin
                if (expected[l] != got[l]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                fits.push_back(t0);
            end
        end
        count("correlator passes");
        if (fits.size() == 0) begin
            corr_sums_t expected;
            expected = predicted_sums(last + 4 - ((last - c0) & 3), loop_delay);
            mismatch($sformatf("CORR_SUM %0d %0d %0d %0d %0d %0d %0d %0d fits no start cycle; at the first one after the write the model gives %0d %0d %0d %0d %0d %0d %0d %0d",
                               got[0], got[1], got[2], got[3], got[4], got[5], got[6], got[7], expected[0], expected[1],
                               expected[2], expected[3], expected[4], expected[5], expected[6], expected[7]));
            decision = corr_decide(got, corr_floor, delay_before);
        end else begin
            count("correlator sums");
            decision = corr_decide(got, corr_floor, delay_before);
        end
        last_sum_magnitude = 0;
        for (int l = 0; l < LAGS; l++) begin
            if (got[l] > last_sum_magnitude || -got[l] > last_sum_magnitude) begin
                last_sum_magnitude = got[l] < 0 ? -got[l] : got[l];
            end
        end
        result = decision;

        // Status of the pass, read again once the update has landed
        begin
            logic [31:0] expected_status;
            if (update_enable && !decision.skipped) begin
                start = $realtime;
                while (!(status[STATUS_UPDATE_SENT] === 1'b1) && $realtime - start < 2000.0 * time_scale) begin
                    reg_read(ADDR_STATUS, status);
                end
            end
            expected_status = '0;
            expected_status[STATUS_CAPTURE_DONE] = 1'b1;
            expected_status[STATUS_UPDATE_SENT] = update_enable && !decision.skipped;
            expected_status[STATUS_UPDATE_SKIPPED] = decision.skipped;
            expected_status[STATUS_UPDATE_SATURATED] = decision.saturated;
            expected_status[STATUS_READY] = 1'b1;
            expected_status[10:8] = 3'(decision.peak + 4);
            if ((status & 32'h0000_07BF) !== expected_status) begin
                mismatch($sformatf("STATUS 0x%08h after the pass, expected 0x%08h (bit 6 not compared)", status,
                                   expected_status));
            end
        end

        // Delay written back to the record and to the envelope output
        updated = update_enable && !decision.skipped;
        expected_delay = updated ? 11'(decision.new_delay) : delay_before;
        if (updated) begin
            env_delay_alt = expected_delay;
            env_alt_active = env_delay_alt != env_delay_now;
        end
        env_release();
        start = $realtime;
        forever begin
            reg_read(ADDR_ENV_DELAY, record);
            if (!updated || record[10:0] == expected_delay || $realtime - start > 3000.0 * time_scale) begin
                break;
            end
        end
        if (!updated) begin
            #(1000.0 * time_scale);
            reg_read(ADDR_ENV_DELAY, record);
        end
        delay_after = record[10:0];
        if (record !== 32'(expected_delay)) begin
            mismatch($sformatf("ENV_DELAY 0x%08h after the pass, expected %0d/64", record, expected_delay));
        end
        expected_record[ADDR_ENV_DELAY] = 32'(expected_delay);
        wait_cycles(300);
        if (env_alt_active) begin
            env_delay_now = env_delay_alt;
            env_alt_active = 1'b0;
        end
        wait_cycles(pa_loop_delay + 200);
        $display("correlator pass: delay %0d/64 -> %0d/64, peak %0d, fraction %0d/64, skipped %0d, saturated %0d", delay_before,
                 delay_after, decision.peak, decision.frac64, decision.skipped, decision.saturated);
        $display("correlator sums: %0d %0d %0d %0d %0d %0d %0d %0d", got[0], got[1], got[2], got[3], got[4], got[5], got[6],
                 got[7]);
    endtask

    // Runs
    task automatic run_workload();
        load_tables(TABLE_RANDOM, 16'hFFFF, 32'hFFFF_FFFF);
        write_table_select(1'b1, 1'b0);
        write_env_delay(11'd337);
        first_accept_cycle = -1;
        first_dac_cycle = -1;
        set_patterns(1, 0, 0, 0);
        window_open = 1'b1;
        stream_mode = STREAM_RANDOM;
        wait_cycles(6000);
        stream_mode = STREAM_IDLE;
        window_open = 1'b0;
        quiesce();
        $display("FIGURE traffic_start_ns %0.1f", window_first_time);
        $display("FIGURE traffic_end_ns %0.1f", window_last_time);
        if (window_samples < 5000) begin
            mismatch($sformatf("only %0d samples accepted in the sustained window", window_samples));
        end else begin
            real throughput;
            longint latency;
            throughput = real'(window_samples - 1) / (window_last_time - window_first_time) * 1000.0;
            latency = first_dac_cycle - first_accept_cycle;
            $display("FIGURE throughput_msps %0.2f", throughput);
            $display("FIGURE latency_cycles %0d", latency);
            count("figures");
            if (throughput < 983.04) begin
                mismatch($sformatf("throughput %0.2f MS/s is below the specification's 983.04", throughput));
            end
            if (latency != LATENCY || latency > 44) begin
                mismatch($sformatf("latency %0d cycles, expected %0d and at most 44", latency, LATENCY));
            end
        end
    endtask

    task automatic run_tables();
        load_tables(TABLE_RANDOM, 16'hFFFF, 32'hFFFF_FFFF);
        for (int k = 0; k < 48; k++) begin
            check_table_word($urandom_range(0, TAPS - 1), $urandom_range(0, ROWS - 1), $urandom_range(0, BINS - 1));
        end
        check_table_word(0, 0, 0);
        check_table_word(TAPS - 1, ROWS - 1, BINS - 1);
        write_table_select(1'b1, 1'b0);
        load_tables(TABLE_RANDOM, 16'hFFFF, 32'hFFFF_FFFF);
        for (int k = 0; k < 48; k++) begin
            check_table_word($urandom_range(0, TAPS - 1), $urandom_range(0, ROWS - 1), $urandom_range(0, BINS - 1));
        end
        expect_error(1'b1, table_window_address(TAPS, 0, 0));
        expect_error(1'b0, table_window_address(TAPS, 3, 7));

        // Swaps and shadow writes under traffic
        set_patterns(6, 1, 1, 1);
        stream_mode = STREAM_RANDOM;
        wait_cycles(200);
        for (int swap = 0; swap < 4; swap++) begin
            write_table_select(!table_select, 1'b1);
            $display("swap to copy %0d seen from the sample of cycle %0d, %0d cycles after the write began", live_copy,
                     swap_sample_cycle, swap_sample_cycle - swap_write_cycle);
            for (int k = 0; k < 24; k++) begin
                int t;
                int r;
                int b;
                logic [31:0] data;
                t = $urandom_range(0, TAPS - 1);
                r = $urandom_range(0, ROWS - 1);
                b = $urandom_range(0, BINS - 1);
                data = table_word(TABLE_RANDOM, t);
                reg_write(table_window_address(t, r, b), data);
                tables.write(1 - int'(table_select), t, r, b, data);
                check_table_word(t, r, b);
            end
            wait_cycles(100);
        end
        quiesce();
        if (swaps_seen != 4) begin
            mismatch($sformatf("%0d of 4 table swaps seen at the DAC output", swaps_seen));
        end
    endtask

    task automatic run_limits();
        for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
            logic [11:0] value;
            case ($urandom_range(0, 3))
                0: value = 12'd0;
                1: value = 12'd4095;
                default: value = 12'($urandom);
            endcase
            write_detrough(i, value);
        end
        write_detrough(62, 12'd0);
        write_detrough(63, 12'd4095);
        load_tables(TABLE_EXTREME, 16'hFFFF, 32'hFFFF_FFFF);
        write_table_select(1'b1, 1'b0);
        wait_cycles(300);

        // Full-scale and most-negative samples
        set_patterns(5, 1, 1, 1);
        stream_mode = STREAM_EXTREME;
        wait_cycles(1500);
        quiesce();

        // Largest envelope delay
        write_env_delay(11'd2047);
        stream_mode = STREAM_EXTREME;
        wait_cycles(800);
        quiesce();
        write_env_delay(11'd63);
        stream_mode = STREAM_EXTREME;
        wait_cycles(300);
        quiesce();
        write_env_delay(11'd0);

        // Overshooting modulator model on a step from 1000 to 4095, then an undershoot to 0
        write_detrough(0, 12'd0);
        write_detrough(2, 12'd1000);
        write_fir(16'sh5000, 16'shF000, 16'sh0000, 16'sh0000);
        for (int k = 0; k < 8; k++) begin
            push_sample(1'b1, 16'd8192, 16'd0);
            push_sample(1'b1, 16'd8192, 16'd0);
        end
        for (int k = 0; k < 8; k++) begin
            push_sample(1'b1, 16'h8000, 16'h8000);
            push_sample(1'b0, 16'h0, 16'h0);
        end
        for (int k = 0; k < 8; k++) begin
            push_sample(1'b0, 16'h0, 16'h0);
            push_sample(1'b1, 16'h0, 16'h0);
        end
        wait_tx_queue();
        quiesce();

        // Signed coefficients on random extreme traffic
        write_fir(16'shC000, 16'sh7FFF, 16'sh8000, 16'sh6000);
        stream_mode = STREAM_EXTREME;
        wait_cycles(800);
        quiesce();

        if (checks_of("modulator model clamped high") == 0 || checks_of("modulator model clamped low") == 0 ||
            checks_of("bin 31") == 0 || checks_of("detrough entry 63") == 0 || checks_of("row 15") == 0 ||
            checks_of("DAC at positive full scale") == 0 || checks_of("DAC at negative full scale") == 0 ||
            checks_of("most negative sample") == 0 || checks_of("envelope at the largest delay") == 0) begin
            mismatch("the limits run missed one of its cases");
        end
    endtask

    task automatic run_gaps();
        load_tables(TABLE_RANDOM, 16'hFFFF, 32'hFFFF_FFFF);
        write_table_select(1'b1, 1'b0);
        write_env_delay(11'd100);

        // Lone samples in either cycle of a slot, and empty slots
        set_patterns(2, 3, 3, 2);
        stream_mode = STREAM_RANDOM;
        wait_cycles(1500);
        stream_mode = STREAM_IDLE;
        wait_cycles(90);
        set_patterns(1, 0, 0, 6);
        stream_mode = STREAM_RANDOM;
        wait_cycles(800);
        stream_mode = STREAM_IDLE;

        // Gaps by cycle, not by slot
        for (int k = 0; k < 1500; k++) begin
            push_sample($urandom_range(0, 3) != 0, 16'($urandom), 16'($urandom >> $urandom_range(0, 8)));
        end
        wait_tx_queue();
        quiesce();
        if (checks_of("lone first samples") == 0 || checks_of("lone second samples") == 0 ||
            checks_of("empty slots") < 100) begin
            mismatch("the gaps run missed lone or empty slots");
        end
    endtask

    task automatic run_capture();
        int loop_delays [4];
        loop_delays[0] = 0;
        loop_delays[1] = 5;
        loop_delays[2] = 42;
        loop_delays[3] = 255;
        for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
            write_detrough(i, 12'($urandom));
        end
        load_tables(TABLE_RANDOM, 16'hFFFF, 32'h0000_0003);
        write_table_select(1'b1, 1'b0);
        reg_write(ADDR_CTRL, 32'h0);
        feedback_mode = FEEDBACK_RANDOM;
        set_patterns(5, 1, 1, 2);
        reg_write(ADDR_LOOP_DELAY, 32'(loop_delays[0]));
        for (int k = 0; k < 4; k++) begin
            longint first;
            longint last;
            logic [31:0] status;
            stream_mode = STREAM_SMALL;
            wait_cycles(200);
            start_capture(first, last);

            // The next capture's LOOP_DELAY is written while this one runs, and must not move its feedback
            reg_write(ADDR_LOOP_DELAY, 32'(loop_delays[(k + 1) % 4]));
            reg_read(ADDR_STATUS, status);
            count("LOOP_DELAY writes during a capture");
            if (status[STATUS_CAPTURE_BUSY] !== 1'b1) begin
                mismatch($sformatf("capture no longer busy after the LOOP_DELAY write (STATUS 0x%08h)", status));
            end
            wait_status(STATUS_CAPTURE_DONE, 1'b1, 4000.0, status);
            stream_mode = STREAM_IDLE;
            check_capture(first, last, loop_delays[k], k == 0);
        end
        quiesce();
    endtask

    // Loop with known delays from the DAC to the PA, through the modulator, and back to the feedback port
    task automatic set_loop(int dac_to_pa, int modulator, int loop_delay);
        pa_loop_delay = loop_delay;
        pa_offset = dac_to_pa - modulator;
        reg_write(ADDR_LOOP_DELAY, 32'(loop_delay));
    endtask

    function automatic int target_delay64(int dac_to_pa, int modulator);
        return 64 * (4 + (dac_to_pa - modulator) / 2);
    endfunction

    task automatic correlator_setup();
        load_tables(TABLE_UNITY, 16'h0183, 32'h0000_8001);
        write_table_select(1'b1, 1'b0);
        reg_write(ADDR_CTRL, 32'h3);
        reg_write(ADDR_CORR_FLOOR, 32'd16);
        feedback_mode = FEEDBACK_PA;
        stream_mode = STREAM_PULSE;
    endtask

    task automatic expect_delay(string what, logic [10:0] got, int expected);
        count("loop outcomes");
        if (int'(got) != expected) begin
            mismatch($sformatf("%s: ENV_DELAY %0d/64, expected %0d/64", what, got, expected));
        end
    endtask

    task automatic run_correlator();
        corr_decision_t result;
        logic [10:0] delay;
        int target;
        correlator_setup();

        // Loop delay of 40 cycles with the aligned envelope delay at 6 samples
        set_loop(10, 6, 40);
        target = target_delay64(10, 6);
        write_env_delay(11'(target + 3 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("from 3 samples late", delay, target);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("hold when aligned", delay, target);
        write_env_delay(11'(target - 3 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("from 3 samples early", delay, target);

        write_env_delay(11'(target - 4 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("from 4 samples early, at the edge lag", delay, target);

        // Fractional starts on either side, several passes each
        for (int start = 0; start < 4; start++) begin
            int offset;
            offset = start < 2 ? 64 + 40 : 64 + 29;
            write_env_delay(11'(start[0] ? target - offset : target + offset));
            wait_cycles(400);
            for (int pass = 0; pass < 12; pass++) begin
                logic [10:0] previous;
                previous = env_delay_now;
                correlator_pass(40, 32'd16, 1'b1, result, delay);
                if (delay == previous) begin
                    break;
                end
            end
            count("loop outcomes");

            // The floor of the fraction leaves a dead band of a few 1/64 around the aligned delay
            if (!(delay >= target - 8 && delay <= target + 8)) begin
                mismatch($sformatf("from a fractional start the delay ended at %0d/64, not within 8/64 of %0d/64", delay,
                                   target));
            end
        end

        // Idle capture and 5-sample misalignments must not move the delay
        write_env_delay(11'(target));
        stream_mode = STREAM_IDLE;
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("idle capture", delay, target);
        if (!result.skipped) begin
            mismatch("idle capture did not skip the update");
        end
        stream_mode = STREAM_PULSE;
        write_env_delay(11'(target + 5 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("5 samples late", delay, target + 5 * 64);
        write_env_delay(11'(target - 5 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("5 samples early", delay, target - 5 * 64);

        // Floor and update enable
        write_env_delay(11'(target + 2 * 64));
        reg_write(ADDR_CORR_FLOOR, 32'h0000_1000);
        wait_cycles(400);
        correlator_pass(40, 32'h0000_1000, 1'b1, result, delay);
        expect_delay("below the floor", delay, target + 2 * 64);
        reg_write(ADDR_CORR_FLOOR, 32'd16);
        reg_write(ADDR_CTRL, 32'h1);
        correlator_pass(40, 32'd16, 1'b0, result, delay);
        expect_delay("updates disabled", delay, target + 2 * 64);
        reg_write(ADDR_CTRL, 32'h3);
    endtask

    task automatic run_correlator_limits();
        corr_decision_t result;
        logic [10:0] delay;
        logic [31:0] data;
        logic [31:0] status;
        logic [1:0] resp;
        longint first;
        longint last;

        // Full-scale supply and feedback
        write_detrough(63, 12'd4095);
        load_tables(TABLE_UNITY, 16'h8200, 32'h8004_0001);
        write_table_select(1'b1, 1'b0);
        reg_write(ADDR_CTRL, 32'h3);
        reg_write(ADDR_CORR_FLOOR, 32'd0);
        set_loop(0, 0, 17);
        feedback_mode = FEEDBACK_FULL_SCALE;
        stream_mode = STREAM_FULL_SCALE;
        write_env_delay(11'd640);
        wait_cycles(400);
        correlator_pass(17, 32'd0, 1'b1, result, delay);
        count("full-scale sums");
        if (last_sum_magnitude < (64'sd1 << 35)) begin
            mismatch($sformatf("full-scale pass reached only %0d, below 2^35", last_sum_magnitude));
        end

        // Capture read while the correlator owns the macros
        reg_write(ADDR_CTRL, 32'h1);
        start_capture(first, last);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 6000.0, status);
        u_ahb.ahb_read(ADDR_OUT_CAPTURE + 16'h10, data, resp);
        reg_read(ADDR_STATUS, status);
        count("capture reads during a pass");
        if (status[STATUS_CORRELATOR_BUSY] && resp != RESP_ERROR) begin
            mismatch($sformatf("capture read during a correlator pass got response %0d, expected ERROR", resp));
        end
        if (!status[STATUS_CORRELATOR_BUSY]) begin
            mismatch("correlator pass ended before the capture read could meet it");
        end
        #(3000.0 * time_scale);
        wait_status(STATUS_CORRELATOR_BUSY, 1'b0, 6000.0, status);
        quiesce();
        write_detrough(63, 12'd4032);
        reg_write(ADDR_CORR_FLOOR, 32'd16);
        reg_write(ADDR_CTRL, 32'h0);
        load_tables(TABLE_UNITY, 16'h0183, 32'h8004_8001);
        write_table_select(1'b0, 1'b0);
        reg_write(ADDR_CTRL, 32'h3);

        // Both ends of the delay range
        feedback_mode = FEEDBACK_PA;
        stream_mode = STREAM_PULSE;
        set_loop(2, 12, 32);
        write_env_delay(11'd64);
        wait_cycles(400);
        correlator_pass(32, 32'd16, 1'b1, result, delay);
        expect_delay("below the range", delay, 0);
        if (!result.saturated) begin
            mismatch("low end of the delay range did not saturate in the model");
        end
        set_loop(62, 4, 100);
        write_env_delay(11'd1984);
        wait_cycles(400);
        correlator_pass(100, 32'd16, 1'b1, result, delay);
        expect_delay("above the range", delay, 2047);
        if (!result.saturated) begin
            mismatch("high end of the delay range did not saturate in the model");
        end
    endtask

    // rst_n falls offset_ns after an ENV_DELAY write's address phase. The hclk side sees the reset within
    // 16 cycles, so the write ends in ERROR unless it was answered by then, and either answer ends within
    // its response cycles after that (two hclk cycles for OKAY, three for ERROR). Either way the record
    // keeps the new value and the replay delivers it. A write cut in its first nanosecond cannot have
    // crossed to a family that is in reset 4 cycles later, so it must end in ERROR.
    task automatic cut_by_reset(real offset_ns);
        logic [31:0] data;
        logic [31:0] status;
        logic [1:0] resp;
        logic [10:0] written_delay;
        realtime fall_time;
        realtime done_time;
        bit done;
        int id;
        written_delay = 11'($urandom_range(0, 2047));
        u_ahb.ahb_wait_idle();
        u_ahb.ahb_post(1'b1, 2'b10, 1'b1, 3'd2, ADDR_ENV_DELAY, 32'(written_delay), id);
        @(posedge hclk);
        @(posedge hclk);
        #(offset_ns);
        env_delay_alt = written_delay;
        env_alt_active = written_delay != env_delay_now;
        fall_time = $realtime;
        family_reset_begin();
        done = 1'b0;
        fork
            begin
                u_ahb.ahb_collect(id, data, resp);
                done_time = $realtime;
                done = 1'b1;
            end
        join_none
        wait_cycles(40);
        count("accesses cut by rst_n");
        if (!done) begin
            mismatch($sformatf("ENV_DELAY write cut by rst_n at +%0.1f ns still waits 40 cycles into the reset", offset_ns));
        end else if (resp == RESP_OKAY && offset_ns < 1.0) begin
            mismatch($sformatf("ENV_DELAY write cut by rst_n at +%0.1f ns ended OKAY", offset_ns));
        end else if (resp == RESP_OKAY && done_time > fall_time + 16.0 * period_ns + 10.0) begin
            mismatch($sformatf("ENV_DELAY write cut by rst_n at +%0.1f ns ended OKAY %0.1f ns after rst_n fell", offset_ns,
                               done_time - fall_time));
        end else if (resp == RESP_ERROR && done_time > fall_time + 16.0 * period_ns + 15.0) begin
            mismatch($sformatf("ENV_DELAY write cut by rst_n at +%0.1f ns ended in ERROR %0.1f ns after rst_n fell",
                               offset_ns, done_time - fall_time));
        end else if (resp != RESP_OKAY && resp != RESP_ERROR) begin
            mismatch($sformatf("ENV_DELAY write cut by rst_n at +%0.1f ns got response %0d", offset_ns, resp));
        end
        if (done) begin
            $display("rst_n at +%0.1f ns into an ENV_DELAY write: response %0d, %0.1f ns after rst_n fell", offset_ns, resp,
                     done_time - fall_time);
        end
        expected_record[ADDR_ENV_DELAY] = 32'(written_delay);

        // Answers while the family is in reset
        expect_error(1'b0, table_window_address(1, 5, 9));
        expect_error(1'b1, table_window_address(2, 7, 30));
        expect_error(1'b0, ADDR_CORR_SUM + 16'h8);
        expect_error(1'b0, ADDR_OUT_CAPTURE + 16'h40);
        reg_read(ADDR_STATUS, status);
        if (status !== 32'h0) begin
            mismatch($sformatf("STATUS 0x%08h in reset, expected 0", status));
        end
        reg_read(ADDR_ENV_DELAY, data);
        if (data !== 32'(written_delay)) begin
            mismatch($sformatf("ENV_DELAY reads %0d in reset, expected the written %0d", data, written_delay));
        end
        env_delay_now = written_delay;
        env_alt_active = 1'b0;
        family_reset_end();
    endtask

    // rst_n alone in mid-traffic, with an ENV_DELAY write waiting on the crossing
    task automatic run_reset_dpd();
        localparam int LOOP = 45;
        logic [31:0] data;
        logic [31:0] status;
        longint first;
        longint last;
        int nonzero_sums;

        // LOOP_DELAY has bit 5 set and is followed by writes of other registers, here and in the replay
        for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
            write_detrough(i, 12'($urandom));
        end
        write_fir(16'sh3000 + 16'($urandom_range(0, 4095)), 16'($signed(16'($urandom)) >>> 3),
                  16'($signed(16'($urandom)) >>> 4), 16'($signed(16'($urandom)) >>> 5));
        load_tables(TABLE_RANDOM, 16'hFFFF, 32'hFFFF_FFFF);
        write_table_select(1'b1, 1'b0);
        write_env_delay(11'($urandom_range(64, 2047)));
        reg_write(ADDR_LOOP_DELAY, 32'(LOOP));
        reg_write(ADDR_CORR_FLOOR, $urandom);
        reg_write(ADDR_CTRL, 32'h1);
        feedback_mode = FEEDBACK_RANDOM;
        set_patterns(5, 1, 1, 1);
        stream_mode = STREAM_RANDOM;
        wait_cycles(200);

        // A capture and pass leave STATUS and CORR_SUM for the reset to clear
        start_capture(first, last);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 6000.0, status);
        wait_status(STATUS_CORRELATOR_BUSY, 1'b0, 6000.0, status);
        check_capture(first, last, LOOP, 1'b0);
        nonzero_sums = 0;
        for (int w = 0; w < 2 * LAGS; w++) begin
            reg_read(ADDR_CORR_SUM + 16'(4 * w), data);
            nonzero_sums += int'(data != 32'h0);
        end
        if (nonzero_sums == 0) begin
            mismatch("the pass before the reset left every CORR_SUM word at 0");
        end

        // rst_n at several points of an ENV_DELAY write on the crossing
        for (int k = 0; k < 5; k++) begin
            cut_by_reset(0.5 + 6.1 * k);

            // The first replay restores the configuration, and its reset cleared STATUS and CORR_SUM
            if (k == 0) begin
                reg_read(ADDR_STATUS, status);
                if ((status & 32'h0000_07BF) !== 32'h0000_0080) begin
                    mismatch($sformatf("STATUS 0x%08h after the replay, expected ready alone (bit 6 not compared)", status));
                end
                for (int w = 0; w < 2 * LAGS; w++) begin
                    reg_read(ADDR_CORR_SUM + 16'(4 * w), data);
                    if (data !== 32'h0) begin
                        mismatch($sformatf("CORR_SUM word %0d reads 0x%08h after rst_n", w, data));
                    end
                end
                check_record("after the replay");
            end
            wait_cycles(300);
        end

        // Capture at the LOOP_DELAY that the replays wrote before CORR_FLOOR, FIR_COEF and DETROUGH
        start_capture(first, last);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 6000.0, status);
        wait_status(STATUS_CORRELATOR_BUSY, 1'b0, 6000.0, status);
        check_capture(first, last, LOOP, 1'b0);
    endtask

    // hresetn alone between correlator passes: traffic runs on, the record is read back with the
    // generation of ENV_DELAY, and the next update is applied
    task automatic run_reset_host();
        corr_decision_t result;
        logic [10:0] delay;
        logic [31:0] data;
        int target;
        correlator_setup();
        set_loop(10, 6, 40);
        target = target_delay64(10, 6);
        write_env_delay(11'(target + 3 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("from 3 samples late", delay, target);

        host_reset(ADDR_ENV_DELAY, data);
        if (data !== 32'(target)) begin
            mismatch($sformatf("ENV_DELAY reads %0d after hresetn, expected %0d", data, target));
        end
        check_record("after hresetn");

        write_env_delay(11'(target - 2 * 64));
        wait_cycles(400);
        correlator_pass(40, 32'd16, 1'b1, result, delay);
        expect_delay("after hresetn, from 2 samples early", delay, target);
        host_reset(ADDR_TABLE_SELECT, data);
        if (data !== 32'h1) begin
            mismatch($sformatf("TABLE_SELECT reads %0d after hresetn, expected 1", data));
        end
        wait_cycles(500);
    endtask

    // Watchdog
    initial begin
        #1;
        #(RUN_LIMIT_NS * time_scale);
        $display("MISMATCH: watchdog at %0.0f ns in run %s", RUN_LIMIT_NS, test_name);
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // Main sequence
    initial begin
        errors = 0;
        started = 1'b0;
        reset_released = 1'b0;
        c0 = 0;
        table_select = 1'b0;
        live_copy = 1'b0;
        swap_pending = 1'b0;
        swap_copy = 1'b0;
        swaps_seen = 0;
        swap_write_cycle = 0;
        swap_deadline = 0;
        swap_sample_cycle = 0;
        env_delay_now = '0;
        env_delay_alt = '0;
        env_alt_active = 1'b0;
        env_hold = 1'b0;
        env_first_data = '0;
        env_first_valid = 1'b0;
        last_env_clk_edge = 0;
        mid_run_reset = 1'b0;
        reset_cycles = 0;
        reset_quiet_time = 0;
        release_time = 0;
        env_last_data = '0;
        env_last_valid = 1'b0;
        env_last_time = 0;
        record_reset();
        stream_mode = STREAM_IDLE;
        slot_stream = STREAM_IDLE;
        feedback_mode = FEEDBACK_ZERO;
        pa_loop_delay = 0;
        pa_offset = 0;
        slot_pattern = 0;
        slot_count = 0;
        set_patterns(1, 0, 0, 0);
        first_accept_cycle = -1;
        first_dac_cycle = -1;
        accepted_samples = 0;
        window_samples = 0;
        window_open = 1'b0;
        window_first_time = 0;
        window_last_time = 0;
        last_sum_magnitude = 0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        tx_valid = 1'b0;
        tx_i = '0;
        tx_q = '0;
        fb_i = '0;
        fb_q = '0;
        fb_valid = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        for (int n = 0; n < HISTORY; n++) begin
            expected_dac[n] = '0;
            seen_dac[n] = '0;
            driven_feedback[n] = '0;
            seen_env[n] = '0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        tables = new();
        datapath = new(TAPS);
        supply = new();
        envelope = new();

        model_self_check();
        reset_and_start();
        if (started) begin
            logic [31:0] id;
            reg_read(ADDR_ID, id);
            if (id !== 32'h5544_5044) begin
                mismatch($sformatf("ID 0x%08h", id));
            end
            case (test_name)
                "workload": run_workload();
                "tables": run_tables();
                "limits": run_limits();
                "gaps": run_gaps();
                "capture": run_capture();
                "correlator": run_correlator();
                "correlator_limits": run_correlator_limits();
                "reset_dpd": run_reset_dpd();
                "reset_host": run_reset_host();
                default: mismatch($sformatf("unknown test %s", test_name));
            endcase
            quiesce();
            check_record("at the end of the run");
            if (dac_queue.size() != 0) begin
                mismatch($sformatf("%0d samples never reached the DAC output", dac_queue.size()));
            end
            if (env_deferred.size() != 0 || env_hold) begin
                mismatch("envelope checks left unchecked");
            end
        end

        foreach (checks[name]) begin
            $display("checked %-32s %0d", name, checks[name]);
        end
        if (checks_of("DAC samples") == 0) begin
            mismatch("no DAC sample was checked");
        end
        if (checks_of("envelope periods") == 0) begin
            mismatch("no envelope period was checked");
        end
        $display("run %s seed %0d: %0d accepted samples, %0d mismatches, %0.0f ns", test_name, seed, accepted_samples,
                 errors, $realtime);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
