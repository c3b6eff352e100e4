Release 1.2's change of the RTL: STATUS[15:12] ALIGN_ERR and the metal revision in ID
STATUS[15:12] becomes a write-1-to-clear flag a lane, set by the lane's registered align_err pulse and cleared
by rst_core_n, and ID reads 0xADCA0011. Applied with patch -p1 to a copy of rtl/ (make eco-copy), never to the
tree, whose RTL stays release 1.1's. Written with git diff between release 1.1's apb_regs.v and release 1.2's.

diff --git a/rtl/apb_regs.v b/rtl/apb_regs.v
index e8ec4f0..86bc26a 100644
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -40,7 +40,8 @@ module apb_regs (
     input      [31:0] image_rdata
 );
 
-    localparam [31:0] ID_VALUE = 32'hADCA0001;
+    // Bits [7:4] are the metal revision
+    localparam [31:0] ID_VALUE = 32'hADCA0011;
 
     // Synchronize the handshake levels
     reg  request;
@@ -162,6 +163,7 @@ module apb_regs (
     reg [31:0] drop_count;
     reg [31:0] window_count;
     reg [3:0]  align_err_seen;
+    reg [3:0]  align_err_flag;
 
     wire [2:0]  align_err_sum = {2'd0, align_err_seen[0]} + {2'd0, align_err_seen[1]} +
                                 {2'd0, align_err_seen[2]} + {2'd0, align_err_seen[3]};
@@ -192,7 +194,7 @@ module apb_regs (
 
     // Select the read value
     wire [31:0] ctrl_value = {23'd0, 1'b0, upd_step, 1'b0, upd_enable, trim_enable, dither_enable};
-    wire [31:0] status_value = {20'd0, out_valid, window, busy, init_done, trims_loaded, lane_aligned};
+    wire [31:0] status_value = {16'd0, align_err_flag, out_valid, window, busy, init_done, trims_loaded, lane_aligned};
     reg  [31:0] register_value;
 
     always @* begin
@@ -211,6 +213,18 @@ module apb_regs (
 
     wire core_image = core_addr[11] | core_addr[10];
 
+    // STATUS.ALIGN_ERR: bit n is set by lane n's pulse and cleared by a write of 1 from software. A pulse in the
+    // cycle of the clear sets the bit again.
+    wire       status_write = core_state == CORE_EXEC && !core_image && core_write && core_addr[5:2] == 4'd3;
+    wire [3:0] align_err_clear = status_write ? core_wdata[15:12] : 4'd0;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            align_err_flag <= 4'd0;
+        else
+            align_err_flag <= align_err_seen | (align_err_flag & ~align_err_clear);
+    end
+
     // Take a request only after the request level has been seen low since
     // reset, so a request left up from before a core reset is never served.
     // A request withdrawn while in service completes without an answer.
