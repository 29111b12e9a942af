diff -ruN a/tb/pg_chip_extra_tb.sv b/tb/pg_chip_extra_tb.sv
--- a/tb/pg_chip_extra_tb.sv
+++ b/tb/pg_chip_extra_tb.sv
@@ -885,7 +885,7 @@
         send_burst(4, 800, random_step(), 0);
         wait_sent();
         wait_core(2000);
-        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after a restart frame while stopped");
+        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after a restart frame while stopped, STOPPED set");
         check_credits(8'h10);
 
         progress("STATUS.OVERFLOW cleared; a datapath reset with a flood ends the stop");
