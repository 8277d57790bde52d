--- a/rtl/rsw_grade_100.sv
+++ b/rtl/rsw_grade_100.sv
@@ -6,5 +6,6 @@
   localparam int         TIMER_UNIT_CYCLES  = 16;      // 160 ns
   localparam bit         CLOCK_GATING       = 1'b0;    // register banks not clock gated
   localparam bit         REVISION_CELLS     = 1'b0;    // ID revision held in the read logic
+  localparam logic [7:0] ID_REVISION        = 8'h01;   // ID bits 7:0, release 1.1
 
 endpackage
--- a/rtl/rsw_grade_125.sv
+++ b/rtl/rsw_grade_125.sv
@@ -6,5 +6,6 @@
   localparam int         TIMER_UNIT_CYCLES  = 20;      // 160 ns
   localparam bit         CLOCK_GATING       = 1'b0;    // register banks not clock gated
   localparam bit         REVISION_CELLS     = 1'b0;    // ID revision held in the read logic
+  localparam logic [7:0] ID_REVISION        = 8'h01;   // ID bits 7:0, release 1.2
 
 endpackage
--- a/rtl/rsw_grade_compact.sv
+++ b/rtl/rsw_grade_compact.sv
@@ -6,5 +6,6 @@
   localparam int         TIMER_UNIT_CYCLES  = 16;      // 160 ns
   localparam bit         CLOCK_GATING       = 1'b1;    // register banks behind rsw_clock_gate
   localparam bit         REVISION_CELLS     = 1'b1;    // ID revision from rsw_revision tie cells
+  localparam logic [7:0] ID_REVISION        = 8'h02;   // ID bits 7:0, release 1.5, by metal-only ECO 1 on release 1.4
 
 endpackage
--- a/rtl/rsw_grade_lp.sv
+++ b/rtl/rsw_grade_lp.sv
@@ -6,5 +6,6 @@
   localparam int         TIMER_UNIT_CYCLES  = 16;      // 160 ns
   localparam bit         CLOCK_GATING       = 1'b1;    // register banks behind rsw_clock_gate
   localparam bit         REVISION_CELLS     = 1'b0;    // ID revision held in the read logic
+  localparam logic [7:0] ID_REVISION        = 8'h01;   // ID bits 7:0, release 1.3
 
 endpackage
--- a/rtl/rsw_regs.sv
+++ b/rtl/rsw_regs.sv
@@ -47,7 +47,8 @@
   input  logic [63:0]      slot_table_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_5701;
+  // The revision byte comes from the grade package.
+  localparam logic [31:0] ID_VALUE = {24'h52_5357, rsw_grade::ID_REVISION};
 
   typedef enum logic [1:0] {
     IDLE,
