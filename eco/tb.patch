diff -ruN a/tb/urmia_dpd_ctrl_tb.sv b/tb/urmia_dpd_ctrl_tb.sv
--- a/tb/urmia_dpd_ctrl_tb.sv
+++ b/tb/urmia_dpd_ctrl_tb.sv
@@ -32,6 +32,7 @@
     localparam int UPDATE_SATURATED = 5;
     localparam int UPDATE_DROPPED = 6;
     localparam int READY = 7;
+    localparam int OUTPUT_CLIPPED = 11;
 
     localparam int TAPS = 3;
     localparam logic [1:0] OKAY = 2'd0;
@@ -963,7 +964,7 @@
         expect_read(ADDR_ID, ID_VALUE, "ID");
         expect_record("at reset");
         read_status(status);
-        check_equal("STATUS after power-up", status[7:0], 32'h80);
+        check_equal("STATUS after power-up", {status[OUTPUT_CLIPPED], status[7:0]}, 9'h080);
 
         // Read and write of every register of record
         foreach (record_addresses[n]) begin
@@ -1212,6 +1213,7 @@
         read_status(status);
         check_equal("capture_busy after rst_n", status[CAPTURE_BUSY], 0);
         check_equal("capture_done after rst_n stopped a capture", status[CAPTURE_DONE], 0);
+        check_equal("output_clipped after rst_n stopped a capture", status[OUTPUT_CLIPPED], 0);
         read_okay(ADDR_OUT_CAPTURE + 16'h40, data);
         wait_ns(1000.0);
     endtask
diff -ruN a/tb/urmia_dpd_tb.sv b/tb/urmia_dpd_tb.sv
--- a/tb/urmia_dpd_tb.sv
+++ b/tb/urmia_dpd_tb.sv
@@ -37,6 +37,7 @@
     localparam int STATUS_UPDATE_SKIPPED = 4;
     localparam int STATUS_UPDATE_SATURATED = 5;
     localparam int STATUS_READY = 7;
+    localparam int STATUS_OUTPUT_CLIPPED = 11;
 
     // Sample and feedback sources
     localparam int STREAM_IDLE = 0;
@@ -54,6 +55,21 @@
     localparam int TABLE_RANDOM = 0;
     localparam int TABLE_EXTREME = 1;
     localparam int TABLE_UNITY = 2;
+    localparam int TABLE_CLIP = 3;
+
+    // Sample kinds that the clipping runs place in given cycles. Tap 0 of TABLE_CLIP is {2, 0x7FFF}
+    // (Q, I) and taps 1 and 2 are 0, so the first four kinds clamp and the last four land exactly on
+    // full scale without a clamp. The model checks each one as it is sent.
+    localparam int CLAMP_I_HIGH = 0;
+    localparam int CLAMP_I_LOW = 1;
+    localparam int CLAMP_Q_HIGH = 2;
+    localparam int CLAMP_BOTH = 3;
+    localparam int FULL_I_HIGH = 4;
+    localparam int FULL_I_LOW = 5;
+    localparam int FULL_Q_HIGH = 6;
+    localparam int FULL_Q_LOW = 7;
+    localparam int CLAMPED = CLAMP_I_HIGH;
+    localparam int FULL_SCALE = FULL_I_HIGH;
 
     // Correlator stimulus with a constant first sample and a peak every 16 slots
     localparam int PULSE_PERIOD = 16;
@@ -171,6 +187,7 @@
     logic [31:0] seen_dac [HISTORY];
     logic [31:0] driven_feedback [HISTORY];
     logic [11:0] seen_env [HISTORY];
+    bit expected_clamp [HISTORY];
 
     // Register record as written by the bench
     bit table_select;
@@ -185,6 +202,8 @@
         logic [31:0] out1;
         bit unknown0;
         bit unknown1;
+        bit clamped0;
+        bit clamped1;
     } dac_item_t;
     dac_item_t dac_queue [$];
     bit live_copy;
@@ -235,6 +254,11 @@
     int pa_offset;
     int slot_pattern;
 
+    // Samples that the clipping runs place, by the cycle in which each is sent, and the start cycle
+    // of the last capture checked
+    int sample_plan [longint];
+    longint capture_t0;
+
     // Slot accumulation
     int slot_count;
     logic [15:0] slot_i [2];
@@ -385,6 +409,10 @@
         check_value("round below negative half", round_saturate(-8193), -1);
         check_value("round saturates high", round_saturate(64'sd1 << 40), 32767);
         check_value("round saturates low", round_saturate(-(64'sd1 << 40)), -32768);
+        check_value("rounds to 32767 unclamped", round_clamps(64'sd32767 * 16384 + 8191), 0);
+        check_value("rounds to 32768 clamped", round_clamps(64'sd32767 * 16384 + 8192), 1);
+        check_value("rounds to -32768 unclamped", round_clamps(-64'sd32768 * 16384 - 8192), 0);
+        check_value("rounds to -32769 clamped", round_clamps(-64'sd32768 * 16384 - 8193), 1);
 
         // Envelope interpolation at the last positions
         check_value("envelope midway", env_interpolate(12'd1000, 12'd2000, 32), 1500);
@@ -628,6 +656,9 @@
             default: begin
             end
         endcase
+        if (sample_plan.exists(cycle)) begin
+            item = planned_sample(sample_plan[cycle]);
+        end
     endtask
 
     // Power amplifier with a gain of 1 + (V - 32) / 2048, V being the envelope after the modulator delay.
@@ -720,6 +751,7 @@
         end
         if (!expect_valid) begin
             expected_dac[n] = '0;
+            expected_clamp[n] = 1'b0;
             if (dac_valid !== 1'b1 && got !== 32'h0) begin
                 mismatch($sformatf("DAC output 0x%08h without a sample", got));
             end
@@ -767,6 +799,10 @@
                 count("DAC at negative full scale");
             end
             expected_dac[n] = expected_live;
+            expected_clamp[n] = live_copy ? item.clamped1 : item.clamped0;
+            if (expected_clamp[n]) begin
+                count("clamped DAC samples");
+            end
         end
     endfunction
 
@@ -814,7 +850,13 @@
             datapath.accept(slot_i[k], slot_q[k]);
             item.cycle = slot_cycle[k];
             item.out0 = datapath.predistort(tables, 0, estimate, item.unknown0);
+            item.clamped0 = datapath.clamped;
             item.out1 = datapath.predistort(tables, 1, estimate, item.unknown1);
+            item.clamped1 = datapath.clamped;
+            if (sample_plan.exists(item.cycle)) begin
+                planned_check(sample_plan[item.cycle], live_copy ? item.out1 : item.out0,
+                              live_copy ? item.clamped1 : item.clamped0);
+            end
             dac_queue.push_back(item);
         end
         slot_count = 0;
@@ -861,6 +903,7 @@
             seen_env[n] = env_data;
             driven_feedback[n] = '0;
             expected_dac[n] = '0;
+            expected_clamp[n] = 1'b0;
 
             if (!started && reset_released) begin
                 if (dac_valid !== 1'b0 || {dac_q, dac_i} !== 32'h0) begin
@@ -1135,6 +1178,10 @@
                 gain_i = 16'(random_component(STREAM_EXTREME));
                 gain_q = 16'(random_component(STREAM_EXTREME));
             end
+            TABLE_CLIP: begin
+                gain_i = tap == 0 ? 16'sh7FFF : 16'sh0000;
+                gain_q = tap == 0 ? 16'sd2 : 16'sh0000;
+            end
             default: begin
                 if (tap == 0) begin
                     gain_i = 16'sh4000 + 16'($signed(16'($urandom)) >>> 2);
@@ -1345,6 +1392,7 @@
         longint fits [$];
         int best_errors;
         longint best_t0;
+        capture_t0 = -1;
         if (full) begin
             for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
                 indices.push_back(n);
@@ -1396,6 +1444,7 @@
         end
         count("capture windows");
         if (fits.size() == 1) begin
+            capture_t0 = fits[0];
             count("capture entries");
             $display("capture with LOOP_DELAY %0d: start cycle t0 = write end + (%0d), %0d entries of each capture match",
                      loop_delay, fits[0] - last, indices.size());
@@ -1514,7 +1563,8 @@
             expected_status[STATUS_UPDATE_SATURATED] = decision.saturated;
             expected_status[STATUS_READY] = 1'b1;
             expected_status[10:8] = 3'(decision.peak + 4);
-            if ((status & 32'h0000_07BF) !== expected_status) begin
+            expected_status[STATUS_OUTPUT_CLIPPED] = clipped_of_starts(fits, first, last);
+            if ((status & 32'h0000_0FBF) !== expected_status) begin
                 mismatch($sformatf("STATUS 0x%08h after the pass, expected 0x%08h (bit 6 not compared)", status,
                                    expected_status));
             end
@@ -2061,7 +2111,7 @@
             // The first replay restores the configuration, and its reset cleared STATUS and CORR_SUM
             if (k == 0) begin
                 reg_read(ADDR_STATUS, status);
-                if ((status & 32'h0000_07BF) !== 32'h0000_0080) begin
+                if ((status & 32'h0000_0FBF) !== 32'h0000_0080) begin
                     mismatch($sformatf("STATUS 0x%08h after the replay, expected ready alone (bit 6 not compared)", status));
                 end
                 for (int w = 0; w < 2 * LAGS; w++) begin
@@ -2114,6 +2164,624 @@
         wait_cycles(500);
     endtask
 
+    // Output clipping flag
+
+    // STATUS reads of one capture, by the cycles in which each read began and ended
+    typedef struct {
+        longint first;
+        longint last;
+        logic [31:0] value;
+    } status_read_t;
+    status_read_t status_reads [$];
+
+    // CAPTURE writes of the clipping runs
+    longint capture_offset;
+    longint clip_call;
+    string clip_case;
+    longint clip_first;
+    longint clip_last;
+    int clip_reads_before;
+    int clip_reads_after;
+
+    function automatic tx_item_t planned_sample(int kind);
+        tx_item_t item;
+        item.valid = 1'b1;
+        case (kind)
+            CLAMP_I_HIGH: begin
+                item.i = 16'sd16385;
+                item.q = 16'sd0;
+            end
+            CLAMP_I_LOW: begin
+                item.i = -16'sd16385;
+                item.q = 16'sd0;
+            end
+            CLAMP_Q_HIGH: begin
+                item.i = 16'sd0;
+                item.q = 16'sd16385;
+            end
+            CLAMP_BOTH: begin
+                item.i = -16'sd20000;
+                item.q = 16'sd20000;
+            end
+            FULL_I_HIGH: begin
+                item.i = 16'sd16384;
+                item.q = 16'sd0;
+            end
+            FULL_I_LOW: begin
+                item.i = -16'sd16384;
+                item.q = 16'sd8192;
+            end
+            FULL_Q_HIGH: begin
+                item.i = 16'sd0;
+                item.q = 16'sd16384;
+            end
+            default: begin
+                item.i = -16'sd8192;
+                item.q = -16'sd16384;
+            end
+        endcase
+        return item;
+    endfunction
+
+    function automatic void planned_check(int kind, logic [31:0] word, bit clamped);
+        logic [15:0] value;
+        logic [15:0] target;
+        if (kind < FULL_SCALE) begin
+            count("planned clamps");
+            if (!clamped) begin
+                mismatch($sformatf("planned clamp of kind %0d gives I %0d Q %0d without a clamp in the model", kind,
+                                   $signed(word[15:0]), $signed(word[31:16])));
+            end
+            return;
+        end
+        value = kind == FULL_I_HIGH || kind == FULL_I_LOW ? word[15:0] : word[31:16];
+        target = kind == FULL_I_HIGH || kind == FULL_Q_HIGH ? 16'h7FFF : 16'h8000;
+        count("planned full-scale samples");
+        if (clamped || value !== target) begin
+            mismatch($sformatf("planned full-scale sample of kind %0d gives 0x%04h, clamped %0d, in the model", kind, value,
+                               clamped));
+        end
+    endfunction
+
+    // Plans name the DAC cycle, and the sample is sent LATENCY cycles before it
+    function automatic void plan_sample(longint dac_cycle, int kind);
+        if (dac_cycle - LATENCY <= cycle) begin
+            mismatch($sformatf("sample for DAC cycle %0d planned too late", dac_cycle));
+        end
+        sample_plan[dac_cycle - LATENCY] = kind;
+    endfunction
+
+    function automatic void plan_samples(longint first_dac, longint last_dac, int step, int group);
+        int k;
+        k = 0;
+        for (longint c = first_dac; c <= last_dac; c += step) begin
+            plan_sample(c, group + k % 4);
+            k++;
+        end
+    endfunction
+
+    // Every CAPTURE write begins in phase 0 of clk_qtr and, unless told otherwise, in phase 0 of hclk
+    // (5 cycles), so t0 follows the write by the offset that the first capture of the run measures.
+    function automatic longint clip_call_cycle(int hclk_phase = 0);
+        longint call;
+        call = cycle + 400;
+        while (((call - c0) & 3) != 0 || call % 5 != hclk_phase) begin
+            call++;
+        end
+        return call;
+    endfunction
+
+    function automatic int recorded_clamps(longint t0);
+        int total;
+        total = 0;
+        for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
+            total += int'(expected_clamp[output_capture_cycle(t0, n)]);
+        end
+        return total;
+    endfunction
+
+    function automatic longint first_recorded_clamp(longint t0);
+        for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
+            if (expected_clamp[output_capture_cycle(t0, n)]) begin
+                return output_capture_cycle(t0, n);
+            end
+        end
+        return -1;
+    endfunction
+
+    // Flag of a capture from the model, over every start cycle that its data allow
+    function automatic bit clipped_of_starts(longint fits [$], longint first, longint last);
+        longint starts [$];
+        bit flag;
+        starts = fits;
+        if (starts.size() == 0) begin
+            for (longint t0 = first; t0 <= last + 64; t0++) begin
+                if (((t0 - c0) & 3) == 0) begin
+                    starts.push_back(t0);
+                end
+            end
+        end
+        flag = recorded_clamps(starts[0]) > 0;
+        foreach (starts[k]) begin
+            if ((recorded_clamps(starts[k]) > 0) != flag) begin
+                mismatch("output_clipped of this capture differs between the start cycles that its data allow");
+                break;
+            end
+        end
+        return flag;
+    endfunction
+
+    function automatic void expect_clamp(longint dac_cycle, string where);
+        count("clamps beside the recorded cycles");
+        if (!expected_clamp[dac_cycle]) begin
+            mismatch($sformatf("no clamped sample on the DAC in %s as planned", where));
+        end
+    endfunction
+
+    task automatic read_status_logged(output logic [31:0] status);
+        status_read_t entry;
+        entry.first = cycle;
+        reg_read(ADDR_STATUS, status);
+        entry.last = cycle;
+        entry.value = status;
+        status_reads.push_back(entry);
+    endtask
+
+    // A read that ends before the first recorded clamp must show 0, and one that begins 8 cycles or
+    // more after it must show 1. Reads in between may show either.
+    function automatic void check_flag_reads(longint t0);
+        longint clamp;
+        clamp = first_recorded_clamp(t0);
+        clip_reads_before = 0;
+        clip_reads_after = 0;
+        foreach (status_reads[k]) begin
+            status_read_t entry;
+            bit got;
+            entry = status_reads[k];
+            got = entry.value[STATUS_OUTPUT_CLIPPED];
+            if (entry.value[STATUS_CAPTURE_BUSY] === entry.value[STATUS_CAPTURE_DONE]) begin
+                mismatch($sformatf("STATUS 0x%08h in cycles t0 + %0d to t0 + %0d shows neither capture_busy nor capture_done",
+                                   entry.value, entry.first - t0, entry.last - t0));
+            end
+            if (clamp < 0 || entry.last < clamp) begin
+                clip_reads_before++;
+                count("output_clipped reads before a recorded clamp");
+                if (got !== 1'b0) begin
+                    mismatch($sformatf("STATUS 0x%08h in cycles t0 + %0d to t0 + %0d shows output_clipped before any recorded clamp",
+                                       entry.value, entry.first - t0, entry.last - t0));
+                end
+            end else if (entry.first >= clamp + 8) begin
+                clip_reads_after++;
+                count("output_clipped reads after a recorded clamp");
+                if (got !== 1'b1) begin
+                    mismatch($sformatf("STATUS 0x%08h in cycles t0 + %0d to t0 + %0d lacks output_clipped after the clamp recorded in t0 + %0d",
+                                       entry.value, entry.first - t0, entry.last - t0, clamp - t0));
+                end
+            end
+        end
+    endfunction
+
+    // Reads that straddle the capture end, for the log
+    function automatic string end_reads(longint t0);
+        int last_busy;
+        last_busy = -1;
+        foreach (status_reads[k]) begin
+            if (status_reads[k].value[STATUS_CAPTURE_BUSY] === 1'b1) begin
+                last_busy = k;
+            end
+        end
+        if (last_busy < 0 || last_busy + 1 >= status_reads.size()) begin
+            return "no read straddles the end";
+        end
+        count("reads at a capture end");
+        return $sformatf("last busy read t0 + %0d to %0d shows %0d, first done read t0 + %0d to %0d shows %0d",
+                         status_reads[last_busy].first - t0, status_reads[last_busy].last - t0,
+                         status_reads[last_busy].value[STATUS_OUTPUT_CLIPPED], status_reads[last_busy + 1].first - t0,
+                         status_reads[last_busy + 1].last - t0, status_reads[last_busy + 1].value[STATUS_OUTPUT_CLIPPED]);
+    endfunction
+
+    task automatic clip_begin(longint call, string what);
+        logic [31:0] status;
+        if (cycle >= call) begin
+            mismatch($sformatf("CAPTURE write planned for cycle %0d, now %0d", call, cycle));
+        end
+        while (cycle < call) begin
+            @(negedge clk_dpd);
+        end
+        status_reads.delete();
+        clip_case = what;
+        clip_call = call;
+        clip_first = cycle;
+        reg_write(ADDR_CAPTURE, 32'h1);
+        clip_last = cycle;
+        count("capture starts");
+        read_status_logged(status);
+        if (status[STATUS_CAPTURE_BUSY] !== 1'b1 || status[STATUS_CAPTURE_DONE] !== 1'b0) begin
+            mismatch($sformatf("STATUS 0x%08h just after a capture start, expected busy and not done", status));
+        end
+    endtask
+
+    // Polls to the end of the capture and its pass, finds t0 from the data, and checks the flag in
+    // every read against the model
+    task automatic clip_finish(longint planned, bit intended);
+        logic [31:0] status;
+        realtime start;
+        longint t0;
+        longint clamp;
+        start = $realtime;
+        do begin
+            read_status_logged(status);
+        end while (!(status[STATUS_CAPTURE_DONE] === 1'b1 && status[STATUS_CORRELATOR_BUSY] === 1'b0)
+                   && $realtime - start < 8000.0 * time_scale);
+        if (status[STATUS_CAPTURE_DONE] !== 1'b1 || status[STATUS_CORRELATOR_BUSY] !== 1'b0) begin
+            mismatch($sformatf("capture and pass not done 8 us after the write (STATUS 0x%08h)", status));
+        end
+        check_capture(clip_first, clip_last, int'(expected_record[ADDR_LOOP_DELAY]), 1'b0);
+        t0 = capture_t0;
+        if (t0 < 0) begin
+            mismatch("no single start cycle fits the capture, so its output_clipped is not checked");
+            return;
+        end
+        if (planned >= 0 && t0 != planned) begin
+            mismatch($sformatf("capture started in t0 = write + %0d, planned write + %0d, so its planned samples missed their cycles",
+                               t0 - clip_call, planned - clip_call));
+        end
+        count("output_clipped captures");
+        if ((recorded_clamps(t0) > 0) != intended) begin
+            mismatch($sformatf("the model gives %0d recorded clamps where the run intends output_clipped %0d",
+                               recorded_clamps(t0), intended));
+        end
+        check_flag_reads(t0);
+        clamp = first_recorded_clamp(t0);
+        $display("output_clipped capture, %s: t0 = write + %0d, %0d recorded clamps, first %s, %0d reads before it and %0d after; %s",
+                 clip_case, t0 - clip_call, recorded_clamps(t0), clamp < 0 ? "none" : $sformatf("t0 + %0d", clamp - t0),
+                 clip_reads_before, clip_reads_after, end_reads(t0));
+    endtask
+
+    task automatic clip_capture(longint call, longint planned, bit intended, string what);
+        clip_begin(call, what);
+        clip_finish(planned, intended);
+    endtask
+
+    task automatic clip_setup();
+        load_tables(TABLE_CLIP, 16'hFFFF, 32'hFFFF_FFFF);
+        write_table_select(1'b1, 1'b0);
+        feedback_mode = FEEDBACK_RANDOM;
+        set_patterns(5, 1, 1, 1);
+        stream_mode = STREAM_SMALL;
+        wait_cycles(200);
+    endtask
+
+    // First capture of a run: full scale without a clamp all around the window, on both polarities of I
+    // and Q. Its start gives the offset from the write to t0.
+    task automatic clip_calibrate();
+        longint call;
+        int full [4];
+        call = clip_call_cycle();
+        plan_samples(call - 200, call + 1600, 5, FULL_SCALE);
+        clip_capture(call, -1, 1'b0, "full scale without a clamp");
+        capture_offset = capture_t0 - call;
+        for (int k = 0; k < 4; k++) begin
+            full[k] = 0;
+        end
+        for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
+            logic [31:0] word;
+            word = expected_dac[output_capture_cycle(capture_t0, n)];
+            full[0] += int'(word[15:0] == 16'h7FFF);
+            full[1] += int'(word[15:0] == 16'h8000);
+            full[2] += int'(word[31:16] == 16'h7FFF);
+            full[3] += int'(word[31:16] == 16'h8000);
+        end
+        $display("unclamped full-scale samples recorded: I %0d and %0d, Q %0d and %0d", full[0], full[1], full[2], full[3]);
+        if (capture_t0 < 0 || full[0] == 0 || full[1] == 0 || full[2] == 0 || full[3] == 0) begin
+            mismatch("the first capture did not record full scale on both polarities of I and Q");
+        end
+    endtask
+
+    // STATUS while no capture runs and clamped samples pass the DAC
+    task automatic idle_reads(realtime span_ns, bit done, bit flag);
+        logic [31:0] status;
+        longint from;
+        realtime start;
+        int clamps;
+        from = cycle;
+        start = $realtime;
+        while ($realtime - start < span_ns * time_scale) begin
+            reg_read(ADDR_STATUS, status);
+            count("STATUS reads with no capture running");
+            if (status[STATUS_CAPTURE_BUSY] !== 1'b0 || status[STATUS_CAPTURE_DONE] !== done
+                || status[STATUS_OUTPUT_CLIPPED] !== flag) begin
+                mismatch($sformatf("STATUS 0x%08h with no capture running, expected capture_done %0d and output_clipped %0d",
+                                   status, done, flag));
+            end
+        end
+        clamps = 0;
+        for (longint c = from; c < cycle; c++) begin
+            clamps += int'(expected_clamp[c]);
+        end
+        if (clamps == 0) begin
+            mismatch("no clamped sample reached the DAC while no capture ran");
+        end
+        $display("output_clipped with no capture running: %0d clamped samples on the DAC in cycles %0d to %0d", clamps, from,
+                 cycle);
+    endtask
+
+    task automatic wait_flag_in_capture();
+        logic [31:0] status;
+        realtime start;
+        start = $realtime;
+        do begin
+            read_status_logged(status);
+        end while (!(status[STATUS_OUTPUT_CLIPPED] === 1'b1 && status[STATUS_CAPTURE_BUSY] === 1'b1)
+                   && $realtime - start < 1500.0 * time_scale);
+        if (status[STATUS_OUTPUT_CLIPPED] !== 1'b1 || status[STATUS_CAPTURE_BUSY] !== 1'b1) begin
+            mismatch($sformatf("output_clipped not seen while the capture runs (STATUS 0x%08h)", status));
+        end
+    endtask
+
+    task automatic wait_capture_end();
+        logic [31:0] status;
+        realtime start;
+        start = $realtime;
+        do begin
+            read_status_logged(status);
+        end while (status[STATUS_CAPTURE_DONE] !== 1'b1 && $realtime - start < 4000.0 * time_scale);
+        if (status[STATUS_CAPTURE_DONE] !== 1'b1 || status[STATUS_CORRELATOR_BUSY] !== 1'b1) begin
+            mismatch($sformatf("STATUS 0x%08h after the capture, expected capture_done and a pass running", status));
+        end
+    endtask
+
+    // A refused start must not restart the capture or start one after a pass
+    task automatic capture_refused(string when);
+        logic [31:0] status;
+        logic [1:0] resp;
+        u_ahb.ahb_write(ADDR_CAPTURE, 32'h1, resp);
+        count("CAPTURE starts refused");
+        if (resp != RESP_ERROR) begin
+            mismatch($sformatf("CAPTURE write of 1 %s got response %0d, expected ERROR", when, resp));
+        end
+        read_status_logged(status);
+        if (status[STATUS_CAPTURE_BUSY] === 1'b0 && status[STATUS_CORRELATOR_BUSY] === 1'b0) begin
+            mismatch($sformatf("STATUS 0x%08h right after the CAPTURE write refused %s: the capture or pass ended too soon to test it",
+                               status, when));
+        end
+    endtask
+
+    // hresetn alone, with a STATUS read in the first cycle after it
+    task automatic clip_host_reset(bit flag, string when);
+        status_read_t entry;
+        logic [31:0] status;
+        entry.first = cycle;
+        host_reset(ADDR_STATUS, status);
+        entry.last = cycle;
+        entry.value = status;
+        status_reads.push_back(entry);
+        count("output_clipped across hresetn");
+        if (status[STATUS_OUTPUT_CLIPPED] !== flag) begin
+            mismatch($sformatf("STATUS 0x%08h in the first read after hresetn %s, expected output_clipped %0d", status, when,
+                               flag));
+        end
+        $display("output_clipped across hresetn %s: STATUS 0x%08h in the first read after it", when, status);
+    endtask
+
+    // rst_n alone in mid-capture, once the flag is set
+    task automatic clip_family_reset(int length, bit read_in_reset);
+        logic [31:0] status;
+        wait_flag_in_capture();
+        sample_plan.delete();
+        family_reset_begin();
+        wait_cycles(length);
+        if (read_in_reset) begin
+            reg_read(ADDR_STATUS, status);
+            if (status !== 32'h0) begin
+                mismatch($sformatf("STATUS 0x%08h in reset, expected 0", status));
+            end
+        end
+        family_reset_end();
+        reg_read(ADDR_STATUS, status);
+        count("output_clipped across rst_n");
+        if ((status & 32'h0000_0FBF) !== 32'h0000_0080) begin
+            mismatch($sformatf("STATUS 0x%08h after rst_n in mid-capture and the replay, expected ready alone (bit 6 not compared)",
+                               status));
+        end
+        $display("output_clipped across rst_n, %s: STATUS 0x%08h after the replay", clip_case, status);
+    endtask
+
+    // Clamps just inside and just outside the recorded cycles t0 + 8 to t0 + 1031, and reads across the end
+    task automatic run_clip_window();
+        longint call;
+        longint t0;
+        clip_setup();
+        clip_calibrate();
+
+        // Clamp in t0 + 7, full scale without a clamp in t0 + 8 and t0 + 9
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 7, CLAMP_I_HIGH);
+        plan_sample(t0 + 8, FULL_I_HIGH);
+        plan_sample(t0 + 9, FULL_Q_LOW);
+        clip_capture(call, t0, 1'b0, "clamp in t0 + 7");
+        expect_clamp(t0 + 7, "t0 + 7");
+
+        // Clamp in t0 + 8 alone
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 8, CLAMP_Q_HIGH);
+        clip_capture(call, t0, 1'b1, "clamp in t0 + 8");
+
+        // Clamp in t0 + 1031 alone
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 1030, FULL_I_LOW);
+        plan_sample(t0 + 1031, CLAMP_I_LOW);
+        clip_capture(call, t0, 1'b1, "clamp in t0 + 1031");
+
+        // Clamp in t0 + 1032, full scale without a clamp in t0 + 1030 and t0 + 1031
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 1030, FULL_Q_HIGH);
+        plan_sample(t0 + 1031, FULL_I_HIGH);
+        plan_sample(t0 + 1032, CLAMP_BOTH);
+        clip_capture(call, t0, 1'b0, "clamp in t0 + 1032");
+        expect_clamp(t0 + 1032, "t0 + 1032");
+
+        // Back-to-back reads across the capture end, begun 5 ns apart. Reads begin on hclk edges and
+        // sample STATUS on clk_qtr edges, so with one hclk phase every fifth clk_qtr edge is never
+        // sampled, and the writes go through all five phases to move it. The offset to t0 differs
+        // between phases, so the clamps here keep clear of the window's ends, and clamps run on past
+        // the capture end in every capture.
+        for (int k = 0; k < 20; k++) begin
+            string placed;
+            bit recorded;
+            call = clip_call_cycle(k / 4);
+            recorded = (k % 4 + k / 4) % 2 == 0;
+            if (recorded) begin
+                plan_samples(call + 400, call + 500, 9, CLAMPED);
+                placed = "clamps in the window";
+            end else begin
+                plan_samples(call - 150, call - 10, 3, CLAMPED);
+                placed = "clamps outside the window";
+            end
+            plan_samples(call + 1100, call + 2500, 3, CLAMPED);
+            clip_begin(call, $sformatf("reads across the end from write + %0d, hclk phase %0d, %s",
+                                       capture_offset + 2010 + 5 * (k % 4), k / 4, placed));
+            while (cycle < call + capture_offset + 2010 + 5 * (k % 4)) begin
+                @(negedge clk_dpd);
+            end
+            clip_finish(-1, recorded);
+        end
+    endtask
+
+    // Clamps with no capture running, capture starts, and CAPTURE writes refused during a capture or pass
+    task automatic run_clip_events();
+        longint call;
+        longint t0;
+        clip_setup();
+
+        // Clamps before the first capture since reset
+        plan_samples(cycle + 100, cycle + 2600, 3, CLAMPED);
+        idle_reads(3000.0, 1'b0, 1'b0);
+        clip_calibrate();
+
+        // Clamps after a capture that left the flag at 0
+        plan_samples(cycle + 100, cycle + 2600, 3, CLAMPED);
+        idle_reads(3000.0, 1'b1, 1'b0);
+
+        // Clamps spread over the window set the flag
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_samples(t0 + 8, t0 + 1031, 61, CLAMPED);
+        clip_capture(call, t0, 1'b1, "clamps over the window");
+
+        // The next start clears it, and this capture's first recorded clamp comes late
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 900, CLAMP_I_HIGH);
+        clip_capture(call, t0, 1'b1, "start with the flag set, first clamp in t0 + 900");
+        if (clip_reads_before == 0) begin
+            mismatch("no STATUS read of the capture ended before its first recorded clamp");
+        end
+
+        // A start with clamps only outside the recorded cycles leaves it at 0
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_samples(t0 - 150, t0 + 7, 3, CLAMPED);
+        plan_samples(t0 + 1032, t0 + 2400, 3, CLAMPED);
+        clip_capture(call, t0, 1'b0, "clamps outside the window after a set flag");
+
+        // Refused during a capture that has set the flag; t0 shows that the capture was not restarted
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 24, CLAMP_BOTH);
+        clip_begin(call, "CAPTURE refused in mid-capture");
+        wait_flag_in_capture();
+        capture_refused("during a capture");
+        clip_finish(t0, 1'b1);
+
+        // Refused during a pass, with the flag at 1 and no clamp after the capture
+        reg_write(ADDR_CTRL, 32'h1);
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 500, CLAMP_I_LOW);
+        clip_begin(call, "CAPTURE refused in a pass, flag 1");
+        wait_capture_end();
+        capture_refused("during a correlator pass");
+        clip_finish(t0, 1'b1);
+
+        // Refused during a pass, with the flag at 0 and clamps on the DAC through the pass
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_samples(t0 + 1032, t0 + 5000, 3, CLAMPED);
+        clip_begin(call, "CAPTURE refused in a pass, flag 0, clamps through the pass");
+        wait_capture_end();
+        capture_refused("during a correlator pass");
+        clip_finish(t0, 1'b0);
+        reg_write(ADDR_CTRL, 32'h0);
+    endtask
+
+    // hresetn alone keeps the flag, rst_n alone in mid-capture clears it until a later capture sets it
+    task automatic run_clip_resets();
+        longint call;
+        longint t0;
+        clip_setup();
+        clip_calibrate();
+
+        // hresetn after a capture that set the flag
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_samples(t0 + 8, t0 + 1031, 97, CLAMPED);
+        clip_capture(call, t0, 1'b1, "clamps over the window, then hresetn");
+        clip_host_reset(1'b1, "after a capture that set it");
+
+        // hresetn in mid-capture, once the flag is set
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 30, CLAMP_I_LOW);
+        clip_begin(call, "hresetn in mid-capture");
+        wait_flag_in_capture();
+        clip_host_reset(1'b1, "in mid-capture");
+        clip_finish(t0, 1'b1);
+
+        // hresetn after a capture that left the flag at 0, with clamps on either side of its window
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_samples(t0 - 150, t0 + 7, 3, CLAMPED);
+        plan_samples(t0 + 1032, t0 + 2400, 3, CLAMPED);
+        clip_capture(call, t0, 1'b0, "clamps outside the window, then hresetn");
+        clip_host_reset(1'b0, "after a capture that left it at 0");
+
+        // rst_n at its minimum length in mid-capture, then clamps with no capture
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 12, CLAMP_Q_HIGH);
+        plan_samples(t0 + 100, t0 + 1031, 50, CLAMPED);
+        clip_begin(call, "rst_n of 16 cycles in mid-capture");
+        clip_family_reset(16, 1'b0);
+        plan_samples(cycle + 100, cycle + 2600, 3, CLAMPED);
+        idle_reads(3000.0, 1'b0, 1'b0);
+
+        // rst_n of 40 cycles in mid-capture, with STATUS read in reset
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 40, CLAMP_BOTH);
+        clip_begin(call, "rst_n of 40 cycles in mid-capture");
+        clip_family_reset(40, 1'b1);
+
+        // The flag stays 0 until a later capture records a clamp
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_samples(t0 - 150, t0 + 7, 3, CLAMPED);
+        plan_samples(t0 + 1032, t0 + 2400, 3, CLAMPED);
+        clip_capture(call, t0, 1'b0, "clamps outside the window after rst_n");
+        call = clip_call_cycle();
+        t0 = call + capture_offset;
+        plan_sample(t0 + 700, CLAMP_I_HIGH);
+        clip_capture(call, t0, 1'b1, "first clamp in t0 + 700 after rst_n");
+        if (clip_reads_before == 0) begin
+            mismatch("no STATUS read of the capture after rst_n ended before its first recorded clamp");
+        end
+    endtask
+
     // Watchdog
     initial begin
         #1;
@@ -2185,6 +2853,7 @@
             seen_dac[n] = '0;
             driven_feedback[n] = '0;
             seen_env[n] = '0;
+            expected_clamp[n] = 1'b0;
         end
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
@@ -2216,6 +2885,9 @@
                 "correlator_limits": run_correlator_limits();
                 "reset_dpd": run_reset_dpd();
                 "reset_host": run_reset_host();
+                "clip_window": run_clip_window();
+                "clip_events": run_clip_events();
+                "clip_resets": run_clip_resets();
                 default: mismatch($sformatf("unknown test %s", test_name));
             endcase
             quiesce();
