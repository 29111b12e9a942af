diff -ru a/rtl/pg_core.sv b/rtl/pg_core.sv
--- a/rtl/pg_core.sv
+++ b/rtl/pg_core.sv
@@ -59,6 +59,8 @@
     logic         link_overflow_event;
     logic         table_overflow;
     logic         overflow_event;
+    logic         mute;
+    logic         playback_stopped;
 
     logic         queue_available;
     logic [2:0]   queue_channel;
@@ -263,9 +265,11 @@
         .uis(uis),
         .showing(showing),
         .overflow_event(overflow_event),
+        .mute(mute),
         .clk_ser(clk_ser),
         .ser_data(ser_data_functional),
-        .ser_valid(ser_valid)
+        .ser_valid(ser_valid),
+        .playback_stopped(playback_stopped)
     );
 
     // Scan outputs on the low serializer pins. The flow ties each scan_out
@@ -319,6 +323,7 @@
         .clk_core(clk_core),
         .rst_core_reg_n(rst_core_reg_n),
         .datapath_reset(datapath_reset),
+        .mute(mute),
         .irq(irq),
         .header_error_event(header_error_event),
         .overflow_event(overflow_event),
@@ -329,7 +334,8 @@
         .bist_pass(bist_pass),
         .bist_fail(bist_fail),
         .restart_seen(restart_seen),
-        .link_ready(core_sees_link_ready)
+        .link_ready(core_sees_link_ready),
+        .playback_stopped(playback_stopped)
     );
 
     pg_mbist u_mbist (
diff -ru a/rtl/pg_out_packer.sv b/rtl/pg_out_packer.sv
--- a/rtl/pg_out_packer.sv
+++ b/rtl/pg_out_packer.sv
@@ -7,9 +7,11 @@
     input  logic [15:0] uis,
     input  logic [7:0]  showing,
     input  logic        overflow_event,
+    input  logic        mute,
     input  logic        clk_ser,
     output logic [31:0] ser_data,
-    output logic        ser_valid
+    output logic        ser_valid,
+    output logic        playback_stopped
 );
 
     import pg_pkg::*;
@@ -19,7 +21,6 @@
     logic [31:0] word;
     logic        word_valid;
     logic [31:0] word_next;
-    logic        playback_stopped;
     logic        stop_word;
 
     // Place each channel's four UIs in its nibble, earliest first
@@ -53,14 +54,14 @@
         end
     end
 
-    // Take the stop with the word, a core edge before the divided clock
-    // samples both, so that the output registers never see it change on
-    // their own edge
+    // Take the stop or the mute with the word, a core edge before the
+    // divided clock samples both, so that the output registers never see it
+    // change on their own edge
     always_ff @(posedge clk_core or negedge rst_n) begin
         if (!rst_n) begin
             stop_word <= 1'b0;
         end else if (ser_phase) begin
-            stop_word <= playback_stopped | overflow_event;
+            stop_word <= playback_stopped | overflow_event | mute;
         end
     end
 
diff -ru a/rtl/pg_register_file.sv b/rtl/pg_register_file.sv
--- a/rtl/pg_register_file.sv
+++ b/rtl/pg_register_file.sv
@@ -11,6 +11,7 @@
     output logic        read_ack_toggle,
     output logic [15:0] read_data,
     output logic        datapath_reset,
+    output logic        mute,
     output logic        irq,
     input  logic        header_error_event,
     input  logic        overflow_event,
@@ -21,7 +22,8 @@
     input  logic        bist_pass,
     input  logic [8:0]  bist_fail,
     input  logic        restart_seen,
-    input  logic        link_ready
+    input  logic        link_ready,
+    input  logic        playback_stopped
 );
 
     localparam logic [6:0] ADDRESS_ID                = 7'h00;
@@ -43,6 +45,7 @@
     logic        read_pending;
 
     logic        control;
+    logic        mute_q;
     logic [3:0]  status;
     logic [3:0]  irq_enable;
     logic [7:0]  underrun_channels;
@@ -96,6 +99,7 @@
     always_ff @(posedge clk_core or negedge rst_core_reg_n) begin
         if (!rst_core_reg_n) begin
             control           <= 1'b0;
+            mute_q            <= 1'b0;
             irq_enable        <= 4'hF;
             status            <= 4'h0;
             underrun_channels <= 8'h00;
@@ -104,6 +108,7 @@
         end else begin
             if (write_strobe && write_address == ADDRESS_CONTROL) begin
                 control <= write_data[0];
+                mute_q  <= write_data[1];
             end
             if (write_strobe && write_address == ADDRESS_IRQ_ENABLE) begin
                 irq_enable <= write_data[3:0];
@@ -116,6 +121,7 @@
     end
 
     assign datapath_reset = control;
+    assign mute           = mute_q;
     assign irq            = irq_q;
 
     // Underrun counters, two UIs per underrun cycle
@@ -141,13 +147,13 @@
         read_value = 16'h0000;
         case (read_address)
             ADDRESS_ID:                read_value = CHIP_ID;
-            ADDRESS_CONTROL:           read_value = {15'h0000, control};
+            ADDRESS_CONTROL:           read_value = {14'h0000, mute_q, control};
             ADDRESS_STATUS:            read_value = {12'h000, status};
             ADDRESS_IRQ_ENABLE:        read_value = {12'h000, irq_enable};
             ADDRESS_UNDERRUN_CHANNELS: read_value = {8'h00, underrun_channels};
             ADDRESS_CHANNEL_ACTIVE:    read_value = {8'h00, channel_active};
             ADDRESS_BIST_RESULT:       read_value = {bist_done, bist_pass, 5'b00000, bist_fail};
-            ADDRESS_LINK_STATE:        read_value = {14'h0000, link_ready, restart_seen};
+            ADDRESS_LINK_STATE:        read_value = {13'h0000, playback_stopped, link_ready, restart_seen};
             default: begin
                 if (read_address[6:3] == ADDRESS_FILL[6:3]) begin
                     read_value = {7'h00, fill_word[read_address[2:0]]};
diff -ru a/rtl/pg_spi_regs.sv b/rtl/pg_spi_regs.sv
--- a/rtl/pg_spi_regs.sv
+++ b/rtl/pg_spi_regs.sv
@@ -10,6 +10,7 @@
     input  logic        clk_core,
     input  logic        rst_core_reg_n,
     output logic        datapath_reset,
+    output logic        mute,
     output logic        irq,
     input  logic        header_error_event,
     input  logic        overflow_event,
@@ -20,7 +21,8 @@
     input  logic        bist_pass,
     input  logic [8:0]  bist_fail,
     input  logic        restart_seen,
-    input  logic        link_ready
+    input  logic        link_ready,
+    input  logic        playback_stopped
 );
 
     logic        write_toggle;
@@ -58,6 +60,7 @@
         .read_ack_toggle(read_ack_toggle),
         .read_data(read_data),
         .datapath_reset(datapath_reset),
+        .mute(mute),
         .irq(irq),
         .header_error_event(header_error_event),
         .overflow_event(overflow_event),
@@ -68,7 +71,8 @@
         .bist_pass(bist_pass),
         .bist_fail(bist_fail),
         .restart_seen(restart_seen),
-        .link_ready(link_ready)
+        .link_ready(link_ready),
+        .playback_stopped(playback_stopped)
     );
 
 endmodule
