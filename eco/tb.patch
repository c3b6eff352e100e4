Release 1.2's testbench cases for STATUS.ALIGN_ERR and the new ID
Adds the ALIGN_ERR set, hold, clear and reset cases to the latency run and the new ID and STATUS write cases
to the apb run, with their description in the testbench's notes. Applied with patch -p1 to a copy of tb/
(make eco-copy) together with eco/rtl.patch; the tree's testbench stays release 1.1's. Written with diff -u
between release 1.1's files and release 1.2's.

--- a/tb/adccal_tb.sv
+++ b/tb/adccal_tb.sv
@@ -8,6 +8,7 @@
     localparam int  MAX_REPORTS = 20;
     localparam int  MOVE_GAP = 1;
     localparam int  APB_TIMEOUT = 3000;
+    localparam longint PCLK_PERIOD_FS = 10000000;
     localparam int  MATCH_TOLERANCE = 600;
     localparam real LATENCY_LIMIT = 24.0;
 
@@ -43,7 +44,7 @@
     localparam logic [11:0] ADDR_WIN_CNT = 12'h020;
     localparam logic [11:0] ADDR_IMAGE = 12'h400;
 
-    localparam logic [31:0] ID_VALUE = 32'hADCA0001;
+    localparam logic [31:0] ID_VALUE = 32'hADCA0011;
     localparam logic [31:0] CTRL_RESET = 32'h00000017;
     localparam logic [31:0] WIN_LEN_RESET = 32'h00020000;
 
@@ -124,6 +125,7 @@
     longint      lane_edges [4];
     longint      lane_presented [4];
     longint      lane_captured [4];
+    longint      lane_present_fs [4];
     int          lane_skew [4];
     int          mode_before;
     int          mode_after;
@@ -141,6 +143,7 @@
     // Output checker
     longint      core_cycle;
     realtime     core_edge_time;
+    longint      core_edge_fs;
     bit          locked;
     bit          last_valid;
     int          gap_cycles;
@@ -174,7 +177,11 @@
     longint      resume_cycle;
     longint      marker_fault_frame;
     longint      marker_steady_frame;
+    logic [3:0]  steady_lanes;
+    longint      steady_previous_frame;
+    logic [3:0]  steady_previous_lanes;
     int          align_err_expected;
+    logic [3:0]  align_flags_expected;
     int          buffer_count;
     logic [111:0] buffer_dout [32];
     longint      buffer_word [32];
@@ -301,6 +308,7 @@
     always @(posedge clk_core) begin
         core_cycle = core_cycle + 1;
         core_edge_time = $realtime;
+        core_edge_fs = now_fs();
     end
 
     // Output sampling, half a cycle after the presenting edge
@@ -338,6 +346,14 @@
         $display("%0.3f ns: %s", $realtime, text);
     endfunction
 
+    // Inside a larger expression $realtime comes rounded to whole nanoseconds in Verilator 5.046, so take it into
+    // a variable first
+    function automatic longint now_fs();
+        realtime now;
+        now = $realtime;
+        return longint'(now * 1.0e6);
+    endfunction
+
     function automatic int unsigned random32();
         random_state = random_state ^ (random_state << 13);
         random_state = random_state ^ (random_state >> 17);
@@ -585,13 +601,16 @@
         return marker;
     endfunction
 
-    // Lane 0's marker of frame G+1 one entry early, with no tick move, so the order check acts at regular ticks
+    // The marker of frame G+1 one entry early on the steady lanes, with no tick move, so the order check acts at
+    // regular ticks
     function automatic bit marker_steady_fault(int n, longint q, bit marker);
         longint g;
         g = marker_steady_frame;
-        if (n == 0 && q == 16 * g + 15)
+        if (!steady_lanes[n])
+            return marker;
+        if (q == 16 * g + 15)
             return 1'b1;
-        if (n == 0 && q == 16 * g + 16)
+        if (q == 16 * g + 16)
             return 1'b0;
         return marker;
     endfunction
@@ -613,6 +632,7 @@
         if (marker_steady_frame > 0)
             adc_frame[n] = marker_steady_fault(n, q, adc_frame[n]);
         lane_presented[n] = q;
+        lane_present_fs[n] = now_fs();
     endfunction
 
     // Move a lane's next edge toward its phase target, by at most half a core cycle per edge, and in the
@@ -872,13 +892,16 @@
         return best;
     endfunction
 
-    // Lane 0 reads the frame after an early marker one entry early, and the frame after it with a stale history
+    // A lane reads the frame after an early marker one entry early, and the frame after it with a stale history.
+    // The steady fault before the last one still counts, because its frames may not have been checked yet.
     function automatic bit lane_skipped(longint w, int n);
-        if (n != 0)
-            return 1'b0;
-        if (marker_fault_frame > 0 && w / 32 >= marker_fault_frame + 1 && w / 32 <= marker_fault_frame + 2)
+        if (n == 0 && marker_fault_frame > 0 && w / 32 >= marker_fault_frame + 1 && w / 32 <= marker_fault_frame + 2)
+            return 1'b1;
+        if (steady_lanes[n] && marker_steady_frame > 0 && w / 32 >= marker_steady_frame + 1
+            && w / 32 <= marker_steady_frame + 2)
             return 1'b1;
-        return marker_steady_frame > 0 && w / 32 >= marker_steady_frame + 1 && w / 32 <= marker_steady_frame + 2;
+        return steady_previous_lanes[n] && steady_previous_frame > 0 && w / 32 >= steady_previous_frame + 1
+            && w / 32 <= steady_previous_frame + 2;
     endfunction
 
     // Fields of lane n in word i that match neither trim set g nor zero trims; only loose words may take zero trims
@@ -1646,6 +1669,8 @@
             moves_hidden = 0;
             replacements_seen = 0;
             skip_expected = 0;
+            align_err_expected = 0;
+            align_flags_expected = 4'b0000;
         end
     endfunction
 
@@ -1779,14 +1804,18 @@
         if (moves_seen != 2)
             fail($sformatf("%0d late tick moves for two markers in the guard cycle, expected 2", moves_seen));
         reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "lanes aligned after the misplaced markers");
+        align_flags_expected = 4'b0001;
+        expect_align_flags("STATUS.ALIGN_ERR after the misplaced markers, which put only lane 0 out of order");
         wait_frames(4, 4 * 40, "traffic after the misplaced markers");
 
+        // Clear lane 0's bit, so that the early marker must set it again
+        write_status(32'h00001000, "clear of lane 0's ALIGN_ERR bit");
+
         // An early marker raises align_err at the next regular tick, and again at the one after it, because
         // lane 0 has then read its frame one entry early and the following marker is not the next entry
-        marker_steady_frame = lane_presented[1] / 16 + 3;
+        start_steady_fault(4'b0001, lane_presented[1] / 16 + 3);
         phase($sformatf("lane 0 marker one entry early at the regular tick of frame %0d", marker_steady_frame + 1));
         wait_frames(8, 8 * 40, "traffic around the early marker");
-        align_err_expected = 4;
         reg_read(ADDR_ALIGN_ERR_CNT, value);
         phase($sformatf("ALIGN_ERR_CNT %0d after the early marker at a regular tick, %0d late moves", value, moves_seen));
         if (value != 32'(align_err_expected))
@@ -1795,7 +1824,252 @@
         if (moves_seen != 2)
             fail($sformatf("%0d late tick moves after an early marker, which must not move the tick", moves_seen));
         reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "lanes aligned after the early marker");
+        align_flags_expected = 4'b0001;
+        expect_align_flags("STATUS.ALIGN_ERR after lane 0's early marker");
         wait_frames(4, 4 * 40, "traffic after the early marker");
+
+        run_align_flags();
+    endtask
+
+    // STATUS.ALIGN_ERR
+
+    task automatic expect_align_flags(input string what);
+        reg_expect(ADDR_STATUS, 32'hFFFFF000, {16'h0, align_flags_expected, 12'h0}, what);
+    endtask
+
+    // Write STATUS, then check that exactly the ALIGN_ERR bits written 1 have cleared and the other bits stand
+    task automatic write_status(input logic [31:0] data, input string what);
+        logic [31:0] old_value;
+        logic [31:0] new_value;
+        reg_read(ADDR_STATUS, old_value);
+        if (old_value[31:12] != {16'h0, align_flags_expected})
+            fail($sformatf("%s: STATUS reads %h before the write, expected ALIGN_ERR %b", what, old_value, align_flags_expected));
+        reg_write(ADDR_STATUS, data);
+        align_flags_expected = align_flags_expected & ~data[15:12];
+        reg_read(ADDR_STATUS, new_value);
+        phase($sformatf("%s: STATUS %h, write of %h, then %h", what, old_value, data, new_value));
+        if (new_value[31:12] != {16'h0, align_flags_expected} || (new_value & 32'h000009FF) != (old_value & 32'h000009FF))
+            fail($sformatf("%s: STATUS reads %h after the write of %h, was %h, expected ALIGN_ERR %b",
+                           what, new_value, data, old_value, align_flags_expected));
+    endtask
+
+    // First frame for a steady fault: no lane has presented its early marker yet, and the last fault is over
+    function automatic longint next_fault_frame();
+        longint newest;
+        newest = 0;
+        /* verilator unroll_disable */
+        for (int n = 0; n < 4; n++)
+            if (lane_presented[n] > newest)
+                newest = lane_presented[n];
+        if (marker_steady_frame > 0 && newest / 16 < marker_steady_frame)
+            return marker_steady_frame + 3;
+        return newest / 16 + 3;
+    endfunction
+
+    // Each steady fault raises two align_err pulses on each of its lanes
+    function automatic void start_steady_fault(logic [3:0] lanes, longint frame);
+        steady_previous_frame = marker_steady_frame;
+        steady_previous_lanes = steady_lanes;
+        marker_steady_frame = frame;
+        steady_lanes = lanes;
+        align_err_expected = align_err_expected + 2 * $countones(lanes);
+    endfunction
+
+    // Raise align_err on the given lanes and check the count and the bits
+    task automatic steady_fault_pulses(input logic [3:0] lanes, input string what);
+        start_steady_fault(lanes, next_fault_frame());
+        align_flags_expected = align_flags_expected | lanes;
+        phase($sformatf("%s: lanes %b with the marker one entry early at the regular tick of frame %0d",
+                        what, lanes, marker_steady_frame + 1));
+        wait_frames(8, 8 * 40, what);
+        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'(align_err_expected), $sformatf("ALIGN_ERR_CNT after %s", what));
+        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, $sformatf("lanes aligned after %s", what));
+        expect_align_flags($sformatf("STATUS.ALIGN_ERR after %s", what));
+    endtask
+
+    // Core cycle in which the core executes an access that apb_access starts after the PCLK edge at edge_fs, or
+    // -1 where the request would rise on a core edge. The request rises two PCLK edges later, the core takes it
+    // through two flops and executes it in the cycle after.
+    function automatic longint execute_cycle(longint edge_fs);
+        longint since;
+        since = edge_fs + 2 * PCLK_PERIOD_FS - core_edge_fs;
+        if (since % (2 * core_half_fs) == 0)
+            return -1;
+        return core_cycle + since / (2 * core_half_fs) + 3;
+    endfunction
+
+    // Start a steady fault on lane n and an access that the core executes offset cycles after the core cycle in
+    // which the lane presents the marker of frame G+2. The bench cannot reach the lane's align_err, and only the
+    // PCLK edge that starts an access sets its execute cycle, so it looks ahead for an edge whose execute cycle
+    // lies a whole number of frames after the first free fault frame, and puts the fault at that frame.
+    task automatic placed_access(input int n, input int offset, input bit write, input logic [11:0] addr,
+                                 input logic [31:0] wdata, output logic [31:0] rdata);
+        longint first_frame;
+        longint start_fs;
+        longint marker_fs;
+        longint marker_cycle;
+        longint cycle;
+        longint distance;
+        int edges;
+        bit error;
+        int waits;
+        bit aborted;
+
+        // Let the acknowledge of the last access fall in PCLK, so that the request rises at the expected edge
+        repeat (3) @(posedge pclk);
+        start_fs = now_fs();
+        first_frame = next_fault_frame();
+        marker_fs = lane_present_fs[n] + (16 * (first_frame + 2) - lane_presented[n]) * 4 * core_half_fs;
+        marker_cycle = core_cycle + (marker_fs - core_edge_fs) / (2 * core_half_fs);
+        distance = -1;
+        /* verilator unroll_disable */
+        for (edges = 0; edges < 320; edges++) begin
+            cycle = execute_cycle(start_fs + longint'(edges) * PCLK_PERIOD_FS);
+            distance = cycle - longint'(offset) - marker_cycle;
+            if (cycle >= 0 && distance >= 0 && distance % 32 == 0)
+                break;
+        end
+        if (edges == 320) begin
+            fail($sformatf("no PCLK edge within 320 places an access %0d core cycles after lane %0d's marker", offset, n));
+            rdata = 32'h0;
+            return;
+        end
+        start_steady_fault(4'b0001 << n, first_frame + distance / 32);
+        align_flags_expected[n] = 1'b1;
+        repeat (edges) @(posedge pclk);
+        apb_access(write, addr, wdata, rdata, error, waits, aborted);
+        if (error || aborted)
+            fail($sformatf("placed APB access to 0x%03h: pslverr %0d, aborted %0d", addr, error, aborted));
+    endtask
+
+    // Find the offset of the second pulse of a steady fault, the last at which a read of ALIGN_ERR_CNT does not
+    // count it. An offset outside the search range fails the reads that confirm it on every lane.
+    task automatic find_second_pulse(input int n, output int offset);
+        logic [31:0] count;
+        int low;
+        int high;
+        int middle;
+        low = -8;
+        high = 56;
+        while (high - low > 1) begin
+            middle = (low + high) / 2;
+            placed_access(n, middle, 1'b0, ADDR_ALIGN_ERR_CNT, 32'h0, count);
+            phase($sformatf("ALIGN_ERR_CNT read at offset %0d counts %0d of the fault's pulses", middle,
+                            int'(count) - (align_err_expected - 2)));
+            if (count == 32'(align_err_expected))
+                high = middle;
+            else
+                low = middle;
+        end
+        offset = low;
+    endtask
+
+    // Reads in the cycle of the second pulse and in the cycle after it confirm the offset on lane n. Then lane n's
+    // bit is cleared one cycle before the pulse, in its cycle and one cycle after it. A clear acts at the end of
+    // its execute cycle, so the bit must stay set unless the pulse came in an earlier cycle.
+    task automatic clear_against_pulse(input int n, input int second);
+        logic [31:0] value;
+        string where;
+        placed_access(n, second, 1'b0, ADDR_ALIGN_ERR_CNT, 32'h0, value);
+        if (value != 32'(align_err_expected - 1))
+            fail($sformatf("lane %0d: ALIGN_ERR_CNT read in the cycle of the second pulse counts %0d of the fault's pulses, expected 1",
+                           n, int'(value) - (align_err_expected - 2)));
+        placed_access(n, second + 1, 1'b0, ADDR_ALIGN_ERR_CNT, 32'h0, value);
+        if (value != 32'(align_err_expected))
+            fail($sformatf("lane %0d: ALIGN_ERR_CNT read in the cycle after the second pulse counts %0d of the fault's pulses, expected 2",
+                           n, int'(value) - (align_err_expected - 2)));
+        /* verilator unroll_disable */
+        for (int shift = -1; shift <= 1; shift++) begin
+            placed_access(n, second + shift, 1'b1, ADDR_STATUS, 32'h00001000 << n, value);
+            if (shift > 0)
+                align_flags_expected[n] = 1'b0;
+            if (shift < 0)
+                where = "one cycle after the clear";
+            else if (shift == 0)
+                where = "in the cycle of the clear";
+            else
+                where = "one cycle before the clear";
+            reg_read(ADDR_STATUS, value);
+            phase($sformatf("lane %0d: pulse %s, STATUS %h", n, where, value));
+            if (value[31:12] != {16'h0, align_flags_expected})
+                fail($sformatf("lane %0d: STATUS reads %h with the pulse %s, expected ALIGN_ERR %b", n, value, where,
+                               align_flags_expected));
+        end
+    endtask
+
+    // STATUS.ALIGN_ERR cases, after the misplaced markers
+    task automatic run_align_flags();
+        logic [31:0] value;
+        bit error;
+        int waits;
+        bit aborted;
+        int old_resumes;
+        int moves_before;
+        int second;
+
+        phase("latency: writes that must leave a set ALIGN_ERR bit");
+        write_status(32'h00000000, "write of 0 to STATUS");
+        write_status(32'hFFFF0FFF, "write of 1 to every other bit of STATUS");
+
+        // Write bits 15:12 of other registers, and of the IMAGE half at STATUS's offset (0x40C)
+        reg_write(ADDR_CTRL, 32'h0000F013);
+        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h00000013, "CTRL after a write with bits 15:12 set");
+        reg_write(ADDR_WIN_LEN, 32'h0002F000);
+        reg_expect(ADDR_WIN_LEN, 32'hFFFFFFFF, 32'h0002F000, "WIN_LEN read back");
+        reg_write(ADDR_WIN_LEN, WIN_LEN_RESET);
+        reg_write(ADDR_DROP_CNT, 32'hFFFFFFFF);
+        image_write(1, 48'hF000_FFFFF000);
+        reg_expect(ADDR_IMAGE + 12'hC, 32'hFFFFFFFF, 32'h0000F000, "IMAGE word 1 high half");
+        image_write(1, 48'h0);
+        expect_align_flags("STATUS.ALIGN_ERR after writes of bits 15:12 to CTRL, WIN_LEN, DROP_CNT and IMAGE");
+
+        phase("latency: each lane's ALIGN_ERR bit alone");
+        write_status(32'h0000F000, "clear of every ALIGN_ERR bit");
+        /* verilator unroll_disable */
+        for (int n = 1; n < 4; n++) begin
+            steady_fault_pulses(4'b0001 << n, $sformatf("lane %0d's early marker", n));
+            write_status(32'h00001000 << n, $sformatf("clear of lane %0d's ALIGN_ERR bit", n));
+        end
+
+        phase("latency: two lanes at once");
+        steady_fault_pulses(4'b1010, "early markers of lanes 1 and 3 in one frame");
+        write_status(32'h00002000, "clear of lane 1's bit with lane 3's set");
+        steady_fault_pulses(4'b0101, "early markers of lanes 0 and 2 in one frame");
+        write_status(32'h00000000, "write of 0 with three bits set");
+        steady_fault_pulses(4'b0010, "lane 1's early marker with the other bits set");
+        write_status(32'h00000000, "write of 0 with every bit set");
+
+        // Read STATUS with PWDATA all ones, which a read must ignore
+        apb_access(1'b0, ADDR_STATUS, 32'hFFFFFFFF, value, error, waits, aborted);
+        if (error || aborted || value[31:12] != {16'h0, align_flags_expected})
+            fail($sformatf("STATUS read with PWDATA all ones: %h, pslverr %0d, aborted %0d", value, error, aborted));
+        expect_align_flags("STATUS.ALIGN_ERR after a read with PWDATA all ones");
+
+        phase("latency: rst_core_n with every ALIGN_ERR bit set");
+        old_resumes = resumes;
+        core_reset_pulse(32);
+        reg_read_retry(ADDR_STATUS, value);
+        if (value[31:12] != 20'h0)
+            fail($sformatf("STATUS reads %h right after rst_core_n, ALIGN_ERR must be 0", value));
+        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'h0, "ALIGN_ERR_CNT after rst_core_n");
+        reg_write(ADDR_CTRL, 32'h13);
+        wait_resume(old_resumes, 4000, "output after rst_core_n");
+        reg_expect(ADDR_STATUS, 32'hFFFFF00F, 32'h0000000F, "every lane aligned and no ALIGN_ERR bit after rst_core_n");
+
+        phase("latency: clears one cycle before, in and one cycle after an align_err pulse");
+        moves_before = moves_seen;
+
+        // Find the pulse with reads, then confirm it and clear against it on every lane
+        find_second_pulse(0, second);
+        phase($sformatf("the last read that does not count the second pulse executes %0d cycles after the marker", second));
+        /* verilator unroll_disable */
+        for (int n = 0; n < 4; n++)
+            clear_against_pulse(n, second);
+        reg_expect(ADDR_ALIGN_ERR_CNT, 32'hFFFFFFFF, 32'(align_err_expected), "ALIGN_ERR_CNT after the placed accesses");
+        reg_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F, "lanes aligned after the placed accesses");
+        if (moves_seen != moves_before)
+            fail($sformatf("%0d late tick moves during the steady faults, which must not move the tick", moves_seen - moves_before));
+        wait_frames(4, 4 * 40, "traffic after the placed accesses");
     endtask
 
     // Put every lane's edge just before a core edge, so that the tick is placed with the latest lane at margin 1
@@ -2656,7 +2930,7 @@
         reg_expect(ADDR_WIN_CNT, 32'hFFFFFFFF, 32'h0, "WIN_CNT reset value");
         reg_expect(ADDR_IMAGE + 12'h10, 32'hFFFFFFFF, 32'h0, "IMAGE after reset");
         wait_frames(2, 4000, "first output after reset");
-        reg_expect(ADDR_STATUS, 32'h00000DFF, 32'h000009FF, "STATUS in operation");
+        reg_expect(ADDR_STATUS, 32'hFFFFFDFF, 32'h000009FF, "STATUS in operation");
 
         phase("apb: read and write");
         reg_write(ADDR_CTRL, 32'h000000F3);
@@ -2689,11 +2963,14 @@
         apb_access(1'b1, ADDR_STATUS, 32'h0, rdata, error, waits, aborted);
         if (error || aborted)
             fail("write to STATUS gave pslverr");
+        apb_access(1'b1, ADDR_STATUS, 32'hFFFFFFFF, rdata, error, waits, aborted);
+        if (error || aborted)
+            fail("write of all ones to STATUS gave pslverr");
         reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
         /* verilator unroll_disable */
         for (int i = 1; i < 6; i++)
             reg_expect(read_only[i], 32'hFFFFFFFF, 32'h0, "counter after a write");
-        reg_expect(ADDR_STATUS, 32'h00000DFF, 32'h000009FF, "STATUS after a write");
+        reg_expect(ADDR_STATUS, 32'hFFFFFDFF, 32'h000009FF, "STATUS after a write");
 
         phase("apb: unmapped addresses");
         unmapped[0] = 12'h024;
@@ -3156,7 +3433,7 @@
         reg_read(ADDR_SKIP_CNT, value);
         if (value != skip_expected)
             fail($sformatf("SKIP_CNT %0d, the output withheld %0d samples (%0d samples missing)", value, skip_expected, samples_missed));
-        reg_expect(ADDR_STATUS, 32'h000009FF, 32'h000009FF, "STATUS at the end");
+        reg_expect(ADDR_STATUS, 32'hFFFFF9FF, {16'h0, align_flags_expected, 12'h9FF}, "STATUS at the end");
         if (frames_ok == 0)
             fail("no output frame was checked");
         /* verilator unroll_disable */
@@ -3221,6 +3498,7 @@
         first_failure = "";
         core_cycle = 0;
         core_edge_time = 0.0;
+        core_edge_fs = 0;
         locked = 1'b0;
         last_valid = 1'b0;
         gap_cycles = 0;
@@ -3248,9 +3526,13 @@
         discriminate_armed = 1'b0;
         marker_fault_frame = -1;
         marker_steady_frame = -1;
+        steady_lanes = 4'b0001;
+        steady_previous_frame = -1;
+        steady_previous_lanes = 4'b0000;
         trim_loss_open = 1'b0;
         trimless_fields = 0;
         align_err_expected = 0;
+        align_flags_expected = 4'b0000;
         resumes = 0;
         resume_cycle = 0;
         buffer_count = 0;
@@ -3276,6 +3558,7 @@
             lane_edges[n] = -1;
             lane_presented[n] = -1;
             lane_captured[n] = -1;
+            lane_present_fs[n] = 0;
             lane_skew[n] = 0;
             fresh[n] = 1'b1;
             latency_max[n] = -1.0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,15 +49,17 @@
 dither must run on through it.
 
 At the end of every run the bench reads the counters: ``ALIGN_ERR_CNT`` must
-equal the alignment errors that the run provokes (4 in ``latency``, 0 in the
-others), ``TICK_MOVE_CNT`` must equal the late moves and pull-ins seen on
+equal the alignment errors that the run provokes after its last core reset
+(only ``latency`` provokes any), ``TICK_MOVE_CNT`` must equal the late moves and pull-ins seen on
 ``dout`` and the moves that the ``reset_lane`` run counts while
 ``dout_valid`` is low, and ``SKIP_CNT`` must equal eight samples for every
 cycle that a pull-in held ``dout_valid`` low. The bench takes every tick
 that resumes the output at an earlier frame start as a pull-in, because a
 re-placement at the decision is made only for a waiting lane, while
 ``dout_valid`` is low anyway. ``STATUS`` must show every lane aligned and loaded, the
-initialisation done and the output valid.
+initialisation done and the output valid, and its ALIGN_ERR bits must match
+the bench's record of them (see ALIGN_ERR bits), which is 0 at the end of
+every run.
 
 Runs
 ----
@@ -76,7 +78,7 @@
      - Sustained sine traffic, the model's trim image written through ``IMAGE`` and applied by ``CTRL.RELOAD`` with updates off. Every field of every word is checked against the sample index driven. Prints ``samples_per_cycle``, which must be 8.
      - S2
    * - ``+test=latency``
-     - No skew, one phase on every lane. Prints each lane's latency, which must be equal on all lanes and at most 24. Then misplaced markers (see below) move the tick twice and put lane 0 out of order at both moved ticks, and ``ALIGN_ERR_CNT`` must read 2. A later marker one entry early puts lane 0 out of order at two regular ticks, and ``ALIGN_ERR_CNT`` must then read 4. There must be two late moves in all, and every lane must stay aligned. The latency figures are taken before the faults.
+     - No skew, one phase on every lane. Prints each lane's latency, which must be equal on all lanes and at most 24. Then misplaced markers (see below) move the tick twice and put lane 0 out of order at both moved ticks, and ``ALIGN_ERR_CNT`` must read 2. A later marker one entry early puts lane 0 out of order at two regular ticks, and ``ALIGN_ERR_CNT`` must then read 4. There must be two late moves in all, and every lane must stay aligned. Each fault must set lane 0's ALIGN_ERR bit alone. Then the ``STATUS.ALIGN_ERR`` cases (see ALIGN_ERR bits): writes that must leave the bits, early markers on each lane alone and on two lanes at once, ``rst_core_n`` with every bit set, and clears one cycle before, in and one cycle after a pulse on every lane. The latency figures are taken before the faults.
      - R3, R4, R9
    * - ``+test=skew``
      - Lanes at -2, 0, 0 and +2 lane cycles with every edge 5 ps before a CLK_CORE edge, so the tick is placed at margins (1, 9). For 64 frames at rest, lanes 0 and 3 take their edges to either side of the window at random. The tick must move late exactly once, to (2, 10), and never be re-placed, and ``dout_valid`` must drop only for that move. Then a common drift 3.5 core cycles later. The latency differences must equal the skew on every word, each late move must be a one-cycle gap with no sample lost, and the number of moves must fit the drift. Prints ``skew_latency_laneN``.
@@ -100,7 +102,7 @@
      - As above, with other register contents and phases.
      - R5, R6, R7
    * - ``+test=apb``
-     - Reset values, read and write, unused bits, read-only registers, unmapped addresses, byte offsets, ``IMAGE`` read back, an ``IMAGE`` read while a reload keeps the engine busy, and ``DITHER_EN`` low.
+     - Reset values (``ID`` ``0xADCA0011``, ``STATUS`` 0), read and write, unused bits, read-only registers (``STATUS`` written with 0 and with all ones, without ``apb_pslverr`` and with no ALIGN_ERR bit set), unmapped addresses, byte offsets, ``IMAGE`` read back, an ``IMAGE`` read while a reload keeps the engine busy, and ``DITHER_EN`` low.
      - R7
    * - ``+test=window``
      - ``WIN_LEN`` 513 and ``UPD_STEP`` 2 for 32 windows, so the window swap meets every feed slot. Every reached bank word must move the image by the sign-sign rule, slice 0 must agree on every lane, and ``DROP_CNT`` must show about 64 feed words per drain. Then ``WIN_LEN`` 10 with updates off: over 256 windows with no ``IMAGE`` access ``WIN_CNT`` must count one window per 65 core cycles, within 1.5 windows, because each swap waits until the drain's last clear is written. Then 40 ``IMAGE`` reads: windows must keep closing while the reads are served (at least one per 256 core cycles, at most one per 64), and the image must not change. Then the bypass sweep (see Bypass at the window swap): in each of 16 measured windows lane 0's slice 0 words of bits 5 and 9 must move by exactly one step.
@@ -257,6 +259,77 @@
 the next one, because lane 0 read frame G+1 one entry early. Each raises
 ``align_err``, and lane 0's fields of frames G+1 and G+2 are not checked.
 
+ALIGN_ERR bits
+--------------
+
+The ``latency`` run checks ``STATUS.ALIGN_ERR`` with the early marker of the
+previous section, moved to any lane or pair of lanes. Such a steady fault
+raises two ``align_err`` pulses on each of its lanes, at the regular ticks of
+frames G+1 and G+2, and moves no tick. Those lanes' fields of frames G+1 and
+G+2 are not checked. The bench keeps its own record of the four bits and
+compares ``STATUS`` with it after every step, bits 31:16 included. A core
+reset clears the record and the expected ``ALIGN_ERR_CNT``.
+
+After the misplaced markers only lane 0's bit may be set. The run clears it,
+repeats lane 0's early marker, and then checks the following in order:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - case
+     - what the bench requires
+   * - write of 0, then of ``0xFFFF0FFF``
+     - no bit changes, bits 11:0 stay, no ``apb_pslverr``
+   * - bits 15:12 written to ``CTRL``, ``WIN_LEN``, ``DROP_CNT`` and the ``IMAGE`` half at ``0x40C``
+     - no bit changes
+   * - early marker on lane 1, 2 or 3 alone
+     - only that lane's bit is set, and a write of 1 to it clears it
+   * - early markers on lanes 1 and 3
+     - both bits set, then a write of ``0x2000`` clears lane 1's bit and leaves lane 3's
+   * - early markers on lanes 0 and 2, then on lane 1
+     - every bit set, and a write of 0 and a read with ``apb_pwdata`` all ones leave them
+   * - ``rst_core_n`` for 32 core cycles
+     - ``STATUS[31:12]`` and ``ALIGN_ERR_CNT`` read 0 right after it
+
+The last case needs a clear whose execute cycle in the core meets a pulse.
+The bench cannot reach ``align_err`` inside ``dut``, so it places the clearing
+write instead. The core executes an access three core cycles after the PCLK
+edge at which the request rises, and every clock edge is known to the
+femtosecond, so the bench can tell the execute cycle of an access that it
+starts after any PCLK edge. The lane presents each marker at a known core
+cycle, and the second pulse follows the marker of frame G+2 by a fixed number of
+cycles. Only the PCLK edge sets an access's execute cycle, and the fault frame
+moves the marker in steps of 32 cycles, so for each access the bench looks
+ahead up to 320 PCLK edges for one whose execute cycle lies at the wanted
+offset from the marker of a free fault frame, and puts the fault at that
+frame.
+
+The offset of the second pulse is found with reads of ``ALIGN_ERR_CNT``. The
+count and the bits take the same registered pulse at the same core edge, so
+the last offset at which a read does not count the pulse yet is the one at
+which a clear executes in the pulse's cycle. A binary search between -8 and
+56 cycles finds it (9 on the current RTL). Then on every lane a read at that
+offset must count one pulse of the fault and a read one cycle later both, and
+the lane's bit is cleared at three offsets:
+
+=============  ==========================  ========================
+offset         pulse                       bit after the clear
+=============  ==========================  ========================
+one less       one cycle after the clear   set
+the same       in the cycle of the clear   set
+one more       one cycle before the clear  clear
+=============  ==========================  ========================
+
+Other bits must stay as the record has them, and the steady faults must not
+move the tick. Most of the run's simulated time (about 43 us in all) is spent
+waiting for a PCLK edge that fits.
+
+On the RTL in which every write to ``STATUS`` clears all four bits, the run
+fails at the first write of 0. On the RTL in which the clear wins over a
+pulse in its cycle, it fails only at the clears in the cycle of the pulse,
+once on each lane.
+
 Lane reset during a reload
 --------------------------
 
