Revision 1: restart flag in TB_STATUS and revision field in ID
diff --git a/rtl/tia_tile.v b/rtl/tia_tile.v
index b9605eb..905545b 100644
--- a/rtl/tia_tile.v
+++ b/rtl/tia_tile.v
@@ -230,6 +230,7 @@ module tia_tile (
     wire [47:0] count;
     wire        running;
     wire        released;
+    wire        restart;
     wire [47:0] start_count;
     wire [15:0] release_count;
 
@@ -243,6 +244,7 @@ module tia_tile (
         .count             (count),
         .running           (running),
         .released          (released),
+        .restart           (restart),
         .partition_count   (channel_count),
         .partition_release (channel_release)
     );
@@ -342,6 +344,7 @@ module tia_tile (
         .count               (count),
         .running             (running),
         .released            (released),
+        .restart             (restart),
         .start_count         (start_count),
         .release_count       (release_count),
         .skew_enable         (skew_enable),
diff --git a/rtl/tile_csr.v b/rtl/tile_csr.v
index 2907178..09ccedf 100644
--- a/rtl/tile_csr.v
+++ b/rtl/tile_csr.v
@@ -17,6 +17,7 @@ module tile_csr #(
     input  wire [47:0]  count,
     input  wire         running,
     input  wire         released,
+    input  wire         restart,
     output wire [47:0]  start_count,
     output reg  [15:0]  release_count,
 
@@ -52,12 +53,14 @@ module tile_csr #(
     localparam [7:0] ADDR_TB_STATUS      = 8'h06;
     localparam [7:0] ADDR_SKEW_CONTROL   = 8'h08;
 
-    localparam [31:0] IDENTITY = 32'h71A0_0000 | TRANSITIONS;
+    localparam [7:0]  REVISION = 8'h01;
+    localparam [31:0] IDENTITY = 32'h71A0_0000 | (REVISION << 8) | TRANSITIONS;
 
     reg  [31:0] start_low;
     reg  [15:0] start_high;
     reg  [15:0] now_high;
     reg         waiting;
+    reg         restarted;
 
     // Decode the word address
     wire       tile_space    = access_addr[15:8] == 8'h00;
@@ -87,6 +90,7 @@ module tile_csr #(
     wire start_high_write = local_write & (tile_register == ADDR_TB_START_HIGH);
     wire skew_write       = local_write & (tile_register == ADDR_SKEW_CONTROL);
     wire now_latch        = local_read & (tile_register == ADDR_TB_NOW_LOW);
+    wire restarted_clear  = local_write & (tile_register == ADDR_TB_STATUS) & access_wdata[2];
 
     wire release_clock;
     wire start_low_clock;
@@ -169,6 +173,16 @@ module tile_csr #(
         end
     end
 
+    // Hold the restart flag until a write of 1 clears it
+    // A restart at the edge of a clearing write wins, so no restart goes unseen.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            restarted <= 1'b0;
+        end else begin
+            restarted <= restart | (restarted & ~restarted_clear);
+        end
+    end
+
     // Latch the high count with a read of the low count
     always @(posedge now_clock or negedge rst_n) begin
         if (!rst_n) begin
@@ -189,7 +203,7 @@ module tile_csr #(
             ADDR_TB_START_HIGH: local_data = {16'd0, start_count[47:32]};
             ADDR_TB_NOW_LOW:    local_data = count[31:0];
             ADDR_TB_NOW_HIGH:   local_data = {16'd0, now_high};
-            ADDR_TB_STATUS:     local_data = {30'd0, released, running};
+            ADDR_TB_STATUS:     local_data = {29'd0, restarted, released, running};
             ADDR_SKEW_CONTROL:  local_data = {12'd0, skew_shift, 6'd0, skew_reference, 2'd0, skew_selected,
                                               3'd0, skew_enable};
             default:            local_data = 32'd0;
diff --git a/rtl/time_base.v b/rtl/time_base.v
index d93192f..91aa7d7 100644
--- a/rtl/time_base.v
+++ b/rtl/time_base.v
@@ -10,6 +10,7 @@ module time_base (
     output reg  [47:0]  count,
     output reg          running,
     output reg          released,
+    output wire         restart,
     output reg  [191:0] partition_count,
     output reg  [3:0]   partition_release
 );
@@ -35,6 +36,8 @@ module time_base (
     wire start       = sync_sample & ~sync_previous;
     wire first_start = start & ~running;
 
+    assign restart = start & running;
+
     // Load the start count or count up
     wire count_enable = start | running;
     wire count_clock;
