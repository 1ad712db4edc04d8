// Bit-exact reference model of the predistorter, its supply path, envelope output, captures and correlator

package dpd_model_pkg;

    // Sizes
    localparam int MAX_TAPS = 4;
    localparam int ROWS = 16;
    localparam int BINS = 32;
    localparam int BANK_WORDS = 256;
    localparam int DETROUGH_ENTRIES = 64;
    localparam int FIR_TAPS = 4;
    localparam int ENV_POSITIONS = 33;
    localparam int CAPTURE_SAMPLES = 1024;
    localparam int CORR_TERMS = 512;
    localparam int LAGS = 8;
    localparam int LAG_MIN = -4;

    // Timing at the ports, in clk_dpd cycles
    localparam int LATENCY = 32;
    localparam int ENV_ADVANCE_SLOTS = 12;
    localparam int CAPTURE_OUTPUT_OFFSET = 8;

    typedef logic [11:0] detrough_table_t [DETROUGH_ENTRIES];
    typedef logic signed [15:0] fir_coef_t [FIR_TAPS];
    typedef logic [11:0] fir_line_t [FIR_TAPS];
    typedef longint corr_sums_t [LAGS];

    typedef struct {
        int peak;
        int frac64;
        int new_delay;
        bit skipped;
        bit saturated;
    } corr_decision_t;

    // Squared envelope and bin
    function automatic logic [31:0] squared_envelope(logic signed [15:0] i, logic signed [15:0] q);
        longint ii;
        longint qq;
        ii = longint'(i);
        qq = longint'(q);
        return 32'(ii * ii + qq * qq);
    endfunction

    function automatic logic [4:0] envelope_bin(logic [31:0] power);
        logic [31:0] bin;
        bin = power >> 26;
        if (bin > 31) begin
            bin = 31;
        end
        return bin[4:0];
    endfunction

    function automatic logic signed [15:0] saturate16(longint value);
        if (value > 32767) begin
            return 16'sd32767;
        end
        if (value < -32768) begin
            return 16'sh8000;
        end
        return 16'(value);
    endfunction

    // Decimation of one slot
    function automatic logic [31:0] decimate(int count, logic [31:0] power_first, logic [31:0] power_second);
        if (count == 2 && power_second > power_first) begin
            return power_second;
        end
        return power_first;
    endfunction

    // Detrough with interpolation
    function automatic int detrough_index(logic [31:0] power);
        longint index;
        index = longint'(power) >> 25;
        if (index > 63) begin
            index = 63;
        end
        return int'(index);
    endfunction

    function automatic int detrough_fraction(logic [31:0] power);
        if (detrough_index(power) == 63) begin
            return 0;
        end
        return int'((power >> 17) & 32'd255);
    endfunction

    function automatic logic [11:0] detrough(logic [31:0] power, detrough_table_t table_entry);
        int index;
        int fraction;
        int low;
        int high;
        index = detrough_index(power);
        fraction = detrough_fraction(power);
        low = int'(table_entry[index]);
        high = (index == 63) ? low : int'(table_entry[index + 1]);
        return 12'(low + (((high - low) * fraction) >>> 8));
    endfunction

    // Modulator model
    function automatic longint fir_unclamped(fir_line_t u, fir_coef_t coef);
        longint sum;
        sum = 64'sd8192;
        for (int k = 0; k < FIR_TAPS; k++) begin
            sum += longint'(coef[k]) * longint'({1'b0, u[k]});
        end
        return sum >>> 14;
    endfunction

    function automatic logic [11:0] fir_output(fir_line_t u, fir_coef_t coef);
        longint value;
        value = fir_unclamped(u, coef);
        if (value < 0) begin
            return 12'd0;
        end
        if (value > 4095) begin
            return 12'd4095;
        end
        return 12'(value);
    endfunction

    // Supply row and fraction
    function automatic int supply_row(logic [11:0] supply);
        return int'(supply[11:8]);
    endfunction

    function automatic int supply_fraction(logic [11:0] supply);
        if (supply[11:8] == 4'd15) begin
            return 0;
        end
        return int'(supply[7:0]);
    endfunction

    // Table addressing
    function automatic logic [7:0] even_bank_address(int row, logic [4:0] bin);
        int even_row;
        even_row = row[0] ? row + 1 : row;
        return 8'((even_row >> 1) * BINS + int'(bin));
    endfunction

    function automatic logic [7:0] odd_bank_address(int row, logic [4:0] bin);
        int odd_row;
        odd_row = row[0] ? row : row + 1;
        return 8'((odd_row >> 1) * BINS + int'(bin));
    endfunction

    function automatic logic [15:0] table_window_address(int tap, int row, int bin);
        return 16'(32'h2000 + 32'h800 * tap + 4 * (BINS * row + bin));
    endfunction

    // Row interpolation of one gain component
    function automatic logic signed [15:0] interpolate_gain(logic signed [15:0] gain_low, logic signed [15:0] gain_high,
                                                           int fraction);
        int difference;
        int product;
        difference = int'(gain_high) - int'(gain_low);
        product = difference * fraction;
        return 16'(int'(gain_low) + (product >>> 8));
    endfunction

    // Complex multiply, rounding and saturation
    function automatic void complex_multiply(input logic signed [15:0] xi, input logic signed [15:0] xq,
                                             input logic signed [15:0] gi, input logic signed [15:0] gq,
                                             output longint pi, output longint pq);
        pi = longint'(xi) * longint'(gi) - longint'(xq) * longint'(gq);
        pq = longint'(xi) * longint'(gq) + longint'(xq) * longint'(gi);
    endfunction

    function automatic logic signed [15:0] round_saturate(longint sum);
        return saturate16((sum + 64'sd8192) >>> 14);
    endfunction

    // Envelope delay interpolation
    function automatic logic [11:0] env_interpolate(logic [11:0] newer, logic [11:0] older, int fraction);
        int difference;
        difference = int'(older) - int'(newer);
        return 12'(int'(newer) + ((difference * fraction) >>> 6));
    endfunction

    // Capture index rules, in absolute clk_dpd cycles
    function automatic longint supply_capture_tx_cycle(longint t0, int entry);
        return t0 + 2 * entry - LATENCY;
    endfunction

    function automatic longint output_capture_cycle(longint t0, int sample);
        return t0 + CAPTURE_OUTPUT_OFFSET + sample;
    endfunction

    function automatic longint feedback_capture_cycle(longint t0, int sample, int loop_delay);
        return t0 + CAPTURE_OUTPUT_OFFSET + sample + loop_delay;
    endfunction

    // Correlator
    function automatic int power16(logic [31:0] word);
        return int'(squared_envelope(word[15:0], word[31:16]) >> 16);
    endfunction

    function automatic int corr_error(logic [31:0] feedback, logic [31:0] out);
        return int'(saturate16(longint'(power16(feedback)) - longint'(power16(out))));
    endfunction

    function automatic longint wrap48(longint value);
        logic [47:0] bits;
        bits = value[47:0];
        return longint'(signed'(bits));
    endfunction

    function automatic corr_sums_t corr_sums(logic [11:0] supply [CAPTURE_SAMPLES], logic [31:0] out [CAPTURE_SAMPLES],
                                             logic [31:0] feedback [CAPTURE_SAMPLES]);
        corr_sums_t sums;
        int error [CORR_TERMS];
        for (int j = 0; j < CORR_TERMS; j++) begin
            error[j] = corr_error(feedback[2 * j], out[2 * j]);
        end
        for (int l = 0; l < LAGS; l++) begin
            int lag;
            longint sum;
            lag = l + LAG_MIN;
            sum = 0;
            for (int j = 0; j < CORR_TERMS; j++) begin
                sum = wrap48(sum + longint'({1'b0, supply[j + 4 - lag]}) * longint'(error[j]));
            end
            sums[l] = sum;
        end
        return sums;
    endfunction

    function automatic corr_decision_t corr_decide(corr_sums_t sums, logic [31:0] corr_floor, logic [10:0] delay);
        corr_decision_t decision;
        int best;
        longint floor48;
        longint peak_sum;
        bit strict;
        best = 0;
        for (int l = 1; l < LAGS; l++) begin
            if (sums[l] > sums[best]) begin
                best = l;
            end
        end
        decision.peak = best + LAG_MIN;
        decision.frac64 = 0;
        decision.new_delay = int'(delay);
        decision.saturated = 1'b0;

        // Floor and strict peak
        floor48 = longint'({16'h0000, corr_floor, 16'h0000});
        peak_sum = sums[best];
        strict = 1'b1;
        if (best > 0 && !(peak_sum > sums[best - 1])) begin
            strict = 1'b0;
        end
        if (best < LAGS - 1 && !(peak_sum > sums[best + 1])) begin
            strict = 1'b0;
        end
        decision.skipped = !(peak_sum > floor48 && strict);
        if (decision.skipped) begin
            return decision;
        end

        // Parabolic fraction at the inner lags
        if (best > 0 && best < LAGS - 1) begin
            longint numerator;
            longint denominator;
            longint quotient;
            numerator = sums[best - 1] - sums[best + 1];
            denominator = 2 * (2 * peak_sum - sums[best - 1] - sums[best + 1]);
            quotient = (64 * (numerator < 0 ? -numerator : numerator)) / denominator;
            if (quotient > 32) begin
                quotient = 32;
            end
            if (numerator > 0) begin
                decision.frac64 = -int'(quotient);
            end else if (numerator < 0) begin
                decision.frac64 = int'(quotient);
            end
        end

        // New delay with saturation
        decision.new_delay = int'(delay) - (64 * decision.peak + decision.frac64);
        if (decision.new_delay < 0) begin
            decision.new_delay = 0;
            decision.saturated = 1'b1;
        end else if (decision.new_delay > 2047) begin
            decision.new_delay = 2047;
            decision.saturated = 1'b1;
        end
        return decision;
    endfunction

    // Both copies of every tap's even and odd banks
    class dpd_table_model;
        logic [31:0] word [2][MAX_TAPS][2][BANK_WORDS];
        bit known [2][MAX_TAPS][2][BANK_WORDS];

        function new();
            for (int c = 0; c < 2; c++) begin
                for (int t = 0; t < MAX_TAPS; t++) begin
                    for (int p = 0; p < 2; p++) begin
                        for (int a = 0; a < BANK_WORDS; a++) begin
                            word[c][t][p][a] = '0;
                            known[c][t][p][a] = 1'b0;
                        end
                    end
                end
            end
        endfunction

        function void write(int copy, int tap, int row, int bin, logic [31:0] data);
            int address;
            address = (row >> 1) * BINS + bin;
            word[copy][tap][row & 1][address] = data;
            known[copy][tap][row & 1][address] = 1'b1;
        endfunction

        function logic [31:0] read(int copy, int tap, int row, int bin);
            return word[copy][tap][row & 1][(row >> 1) * BINS + bin];
        endfunction

        function bit is_known(int copy, int tap, int row, int bin);
            return known[copy][tap][row & 1][(row >> 1) * BINS + bin];
        endfunction

        // Interpolated gain {Q, I} of one tap, flagging a used word that was never loaded
        function logic [31:0] lookup(int copy, int tap, logic [4:0] bin, logic [11:0] supply, output bit unknown);
            int row;
            int fraction;
            logic [7:0] even_address;
            logic [7:0] odd_address;
            logic [31:0] even_word;
            logic [31:0] odd_word;
            logic [31:0] word_low;
            logic [31:0] word_high;
            logic signed [15:0] gain_i;
            logic signed [15:0] gain_q;
            row = supply_row(supply);
            fraction = supply_fraction(supply);
            even_address = even_bank_address(row, bin);
            odd_address = odd_bank_address(row, bin);
            even_word = word[copy][tap][0][even_address];
            odd_word = word[copy][tap][1][odd_address];
            word_low = row[0] ? odd_word : even_word;
            word_high = row[0] ? even_word : odd_word;
            unknown = row[0] ? !known[copy][tap][1][odd_address] : !known[copy][tap][0][even_address];
            if (fraction != 0 && (row[0] ? !known[copy][tap][0][even_address] : !known[copy][tap][1][odd_address])) begin
                unknown = 1'b1;
            end
            gain_i = interpolate_gain(word_low[15:0], word_high[15:0], fraction);
            gain_q = interpolate_gain(word_low[31:16], word_high[31:16], fraction);
            return {gain_q, gain_i};
        endfunction
    endclass

    // Tap history over accepted samples and the tap sum
    class dpd_datapath_model;
        int taps;
        logic signed [15:0] history_i [MAX_TAPS];
        logic signed [15:0] history_q [MAX_TAPS];
        logic [4:0] history_bin [MAX_TAPS];

        function new(int tap_count);
            taps = tap_count;
            reset();
        endfunction

        function void reset();
            for (int k = 0; k < MAX_TAPS; k++) begin
                history_i[k] = '0;
                history_q[k] = '0;
                history_bin[k] = '0;
            end
        endfunction

        function void accept(logic signed [15:0] xi, logic signed [15:0] xq);
            for (int k = MAX_TAPS - 1; k > 0; k--) begin
                history_i[k] = history_i[k - 1];
                history_q[k] = history_q[k - 1];
                history_bin[k] = history_bin[k - 1];
            end
            history_i[0] = xi;
            history_q[0] = xq;
            history_bin[0] = envelope_bin(squared_envelope(xi, xq));
        endfunction

        // Output of the newest accepted sample with supply estimate s, from one table copy
        function logic [31:0] predistort(dpd_table_model tables, int copy, logic [11:0] supply, output bit unknown);
            longint sum_i;
            longint sum_q;
            sum_i = 0;
            sum_q = 0;
            unknown = 1'b0;
            for (int k = 0; k < taps; k++) begin
                logic [31:0] gain;
                bit tap_unknown;
                longint pi;
                longint pq;
                gain = tables.lookup(copy, k, history_bin[k], supply, tap_unknown);
                if (tap_unknown && (history_i[k] != 0 || history_q[k] != 0)) begin
                    unknown = 1'b1;
                end
                complex_multiply(history_i[k], history_q[k], gain[15:0], gain[31:16], pi, pq);
                sum_i += pi;
                sum_q += pq;
            end
            return {round_saturate(sum_q), round_saturate(sum_i)};
        endfunction
    endclass

    // Decimator, detrough and modulator model, one call per slot
    class dpd_supply_model;
        detrough_table_t detrough_table;
        fir_coef_t coef;
        fir_line_t line;
        logic [11:0] estimate;
        longint last_unclamped;

        function new();
            set_defaults();
            reset();
        endfunction

        function void set_defaults();
            for (int i = 0; i < DETROUGH_ENTRIES; i++) begin
                detrough_table[i] = 12'(64 * i);
            end
            coef[0] = 16'sh4000;
            coef[1] = '0;
            coef[2] = '0;
            coef[3] = '0;
        endfunction

        function void reset();
            for (int k = 0; k < FIR_TAPS; k++) begin
                line[k] = '0;
            end
            estimate = '0;
            last_unclamped = 0;
        endfunction

        function void slot(int count, logic [31:0] power_first, logic [31:0] power_second, output logic [11:0] supply,
                           output bit valid);
            if (count == 0) begin
                supply = estimate;
                valid = 1'b0;
                return;
            end
            for (int k = FIR_TAPS - 1; k > 0; k--) begin
                line[k] = line[k - 1];
            end
            line[0] = detrough(decimate(count, power_first, power_second), detrough_table);
            last_unclamped = fir_unclamped(line, coef);
            estimate = fir_output(line, coef);
            supply = estimate;
            valid = 1'b1;
        endfunction
    endclass

    // Slot history of the estimate, read through the envelope delay line
    class dpd_env_model;
        logic [11:0] value [$];
        bit valid [$];

        function void reset();
            value.delete();
            valid.delete();
        endfunction

        function void push(logic [11:0] supply, bit supply_valid);
            value.push_back(supply);
            valid.push_back(supply_valid);
        endfunction

        function int slots();
            return value.size();
        endfunction

        function logic [11:0] slot_value(int slot);
            if (slot < 0 || slot >= value.size()) begin
                return '0;
            end
            return value[slot];
        endfunction

        function bit slot_valid(int slot);
            if (slot < 0 || slot >= valid.size()) begin
                return 1'b0;
            end
            return valid[slot];
        endfunction

        // Envelope output in the clk_half period that begins at slot boundary number period
        function void expected(int period, logic [10:0] delay, output logic [11:0] data, output bit data_valid);
            int newest;
            newest = period - ENV_ADVANCE_SLOTS - int'(delay[10:6]);
            data = env_interpolate(slot_value(newest), slot_value(newest - 1), int'(delay[5:0]));
            data_valid = slot_valid(newest);
        endfunction
    endclass

endpackage
