diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -20,6 +20,7 @@
     "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]"
     "+test=workload +seed=10"
     "+test=traffic +seed=11"
+    "+test=hold_input_time,hold_input_time_slice3,hold_input_time_guard +seed=21"
 )
 
 rtl=(rtl/top/adige_top_pkg.sv $(ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv | grep -v adige_top_pkg.sv))
