Release 1.5 window banks of rtl/, written by diff -ruN a/rtl b/rtl in a work copy; the Makefile applies it
after eco/power_gating.patch to the narrow revisions' copy of rtl/, and the dual change on top of that copy.

Each window bank is built from two fakeram7_256x32 at the same address, select and write: the low four pixels of
a 64-bit word in u_ram_lo and the high four in u_ram_hi. u_fetch, its aligner and the schedules do not change.

diff -ruN a/rtl/imd_ram_bank.sv b/rtl/imd_ram_bank.sv
--- a/rtl/imd_ram_bank.sv
+++ b/rtl/imd_ram_bank.sv
@@ -1,4 +1,5 @@
-// Window bank: one 256x64 single-port SRAM
+// Window bank: two 256x32 single-port SRAMs at one address, the low four pixels of each word in u_ram_lo and the
+// high four in u_ram_hi, with the same select and write on both
 module imd_ram_bank (
   input  logic        clk,
   input  logic        select,
@@ -8,13 +9,22 @@
   output logic [63:0] read_data
 );
 
-  fakeram_256x64 u_ram (
+  fakeram7_256x32 u_ram_lo (
     .clk     (clk),
     .ce_in   (select),
     .we_in   (write),
     .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+    .wd_in   (write_data[31:0]),
+    .rd_out  (read_data[31:0])
+  );
+
+  fakeram7_256x32 u_ram_hi (
+    .clk     (clk),
+    .ce_in   (select),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data[63:32]),
+    .rd_out  (read_data[63:32])
   );
 
 endmodule
