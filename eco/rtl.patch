diff -ru a/rtl/pg_core.sv b/rtl/pg_core.sv
--- a/rtl/pg_core.sv
+++ b/rtl/pg_core.sv
@@ -262,6 +262,7 @@
         .ser_phase(ser_phase),
         .uis(uis),
         .showing(showing),
+        .overflow_event(overflow_event),
         .clk_ser(clk_ser),
         .ser_data(ser_data_functional),
         .ser_valid(ser_valid)
diff -ru a/rtl/pg_out_packer.sv b/rtl/pg_out_packer.sv
--- a/rtl/pg_out_packer.sv
+++ b/rtl/pg_out_packer.sv
@@ -6,6 +6,7 @@
     input  logic        ser_phase,
     input  logic [15:0] uis,
     input  logic [7:0]  showing,
+    input  logic        overflow_event,
     input  logic        clk_ser,
     output logic [31:0] ser_data,
     output logic        ser_valid
@@ -18,6 +19,8 @@
     logic [31:0] word;
     logic        word_valid;
     logic [31:0] word_next;
+    logic        playback_stopped;
+    logic        stop_word;
 
     // Place each channel's four UIs in its nibble, earliest first
     for (genvar c = 0; c < CHANNELS; c++) begin : g_nibble
@@ -41,11 +44,34 @@
         end
     end
 
-    // Output registers on the divided clock
+    // Stop playback at an overflow until the datapath reset
+    always_ff @(posedge clk_core or negedge rst_n) begin
+        if (!rst_n) begin
+            playback_stopped <= 1'b0;
+        end else if (overflow_event) begin
+            playback_stopped <= 1'b1;
+        end
+    end
+
+    // Take the stop with the word, a core edge before the divided clock
+    // samples both, so that the output registers never see it change on
+    // their own edge
+    always_ff @(posedge clk_core or negedge rst_n) begin
+        if (!rst_n) begin
+            stop_word <= 1'b0;
+        end else if (ser_phase) begin
+            stop_word <= playback_stopped | overflow_event;
+        end
+    end
+
+    // Output registers on the divided clock, zero once stopped
     always_ff @(posedge clk_ser or negedge rst_n) begin
         if (!rst_n) begin
             ser_data  <= '0;
             ser_valid <= 1'b0;
+        end else if (stop_word) begin
+            ser_data  <= '0;
+            ser_valid <= 1'b0;
         end else begin
             ser_data  <= word;
             ser_valid <= word_valid;
