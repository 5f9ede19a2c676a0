--- a/design.json
+++ b/design.json
@@ -1,31 +1,31 @@
 {
   "top": "dru",
   "files": [
-    "rtl/dru_pkg.sv",
-    "rtl/dru_sync.sv",
-    "rtl/dru_reset_sync.sv",
-    "rtl/dru_clock_gate.sv",
-    "rtl/dru_clock_mux.sv",
-    "rtl/dru_cdc_handshake.sv",
-    "rtl/dru_sram_256x128.sv",
-    "rtl/dru_sram_256x64.sv",
-    "rtl/dru_ingress.sv",
-    "rtl/dru_window.sv",
-    "rtl/dru_check.sv",
-    "rtl/dru_classify.sv",
-    "rtl/dru_front.sv",
-    "rtl/dru_fwd_sweep.sv",
-    "rtl/dru_macro_arbiter.sv",
-    "rtl/dru_line_buffer.sv",
-    "rtl/dru_run_tables.sv",
-    "rtl/dru_bwd_sweep.sv",
-    "rtl/dru_output.sv",
-    "rtl/dru_schedule.sv",
-    "rtl/dru_back.sv",
-    "rtl/dru_apb_regs.sv",
-    "rtl/dru_tap.sv",
-    "rtl/dru_mbist.sv",
-    "rtl/dru.sv"
+    "build/rev2/src/rtl/dru_pkg.sv",
+    "build/rev2/src/rtl/dru_sync.sv",
+    "build/rev2/src/rtl/dru_reset_sync.sv",
+    "build/rev2/src/rtl/dru_clock_gate.sv",
+    "build/rev2/src/rtl/dru_clock_mux.sv",
+    "build/rev2/src/rtl/dru_cdc_handshake.sv",
+    "build/rev2/src/rtl/dru_sram_256x128.sv",
+    "build/rev2/src/rtl/dru_sram_256x64.sv",
+    "build/rev2/src/rtl/dru_ingress.sv",
+    "build/rev2/src/rtl/dru_window.sv",
+    "build/rev2/src/rtl/dru_check.sv",
+    "build/rev2/src/rtl/dru_classify.sv",
+    "build/rev2/src/rtl/dru_front.sv",
+    "build/rev2/src/rtl/dru_fwd_sweep.sv",
+    "build/rev2/src/rtl/dru_macro_arbiter.sv",
+    "build/rev2/src/rtl/dru_line_buffer.sv",
+    "build/rev2/src/rtl/dru_run_tables.sv",
+    "build/rev2/src/rtl/dru_bwd_sweep.sv",
+    "build/rev2/src/rtl/dru_output.sv",
+    "build/rev2/src/rtl/dru_schedule.sv",
+    "build/rev2/src/rtl/dru_back.sv",
+    "build/rev2/src/rtl/dru_apb_regs.sv",
+    "build/rev2/src/rtl/dru_tap.sv",
+    "build/rev2/src/rtl/dru_mbist.sv",
+    "build/rev2/src/rtl/dru.sv"
   ],
   "inc": [],
   "clocks": [
@@ -65,32 +65,32 @@
   "bench": {
     "top": "dru_tb",
     "files": [
-      "tb/models/fakeram_256x128.v",
-      "tb/models/fakeram_256x64.v",
-      "tb/dru_tb.sv"
+      "build/rev2/src/tb/models/fakeram_256x128.v",
+      "build/rev2/src/tb/models/fakeram_256x64.v",
+      "build/rev2/src/tb/dru_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/rev2/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=spacing",
-      "+test=line_ends",
-      "+test=limits",
-      "+test=protocol",
-      "+test=lt_change",
-      "+test=bist_pass",
-      "+test=bist_fault +sram_fault_inst=u_sram_rt1_odd +sram_fault_addr=77 +sram_fault_bit=5 +sram_fault_value=1",
-      "+test=bist_fault +sram_fault_inst=u_sram_lb0_even +sram_fault_addr=200 +sram_fault_bit=100 +sram_fault_value=0",
-      "+test=resets",
-      "+test=handshakes",
-      "+test=apb"
+      "+test=workload +cases=build/rev2/src/tests/cases",
+      "+test=spacing +cases=build/rev2/src/tests/cases",
+      "+test=line_ends +cases=build/rev2/src/tests/cases",
+      "+test=limits +cases=build/rev2/src/tests/cases",
+      "+test=protocol +cases=build/rev2/src/tests/cases",
+      "+test=lt_change +cases=build/rev2/src/tests/cases",
+      "+test=bist_pass +cases=build/rev2/src/tests/cases",
+      "+test=bist_fault +sram_fault_inst=u_sram_rt1_odd +sram_fault_addr=77 +sram_fault_bit=5 +sram_fault_value=1 +cases=build/rev2/src/tests/cases",
+      "+test=bist_fault +sram_fault_inst=u_sram_lb0_even +sram_fault_addr=200 +sram_fault_bit=100 +sram_fault_value=0 +cases=build/rev2/src/tests/cases",
+      "+test=resets +cases=build/rev2/src/tests/cases",
+      "+test=handshakes +cases=build/rev2/src/tests/cases",
+      "+test=apb +cases=build/rev2/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/dru_model.py",
+  "model": "build/rev2/src/model/dru_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64"
--- a/model/dru_model.py
+++ b/model/dru_model.py
@@ -93,6 +93,8 @@
             if self.occlusion:
                 return min(self.left, self.right)
             return ((self.left + self.right) & 0x1FFF) >> 1
+        if not self.occlusion:
+            return None
         if self.left is not None:
             return self.left
         return self.right
--- a/rtl/dru.sv
+++ b/rtl/dru.sv
@@ -1,6 +1,6 @@
 module dru #(
   parameter int          LANES = 2,
-  parameter logic [31:0] IDCODE = 32'h0D4A_7001
+  parameter logic [31:0] IDCODE = 32'h1D4A_7001
 ) (
   input  logic                clk,
   input  logic                rst_n,
--- a/rtl/dru_apb_regs.sv
+++ b/rtl/dru_apb_regs.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h014;
   localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h018;
   localparam logic [11:0] ADDR_ACTIVE_LINE_TIME = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4452_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4452_5502;
   localparam logic [15:0] LINE_TIME_MIN = 16'd2048;
 
   logic [15:0] line_time;
--- a/rtl/dru_output.sv
+++ b/rtl/dru_output.sv
@@ -144,23 +144,30 @@
   function automatic fill_t fill_of(input logic [63:0] record);
     logic [11:0] left;
     logic [11:0] right;
+    logic left_valid;
+    logic right_valid;
     logic [12:0] sum;
     fill_t result;
     left = record[37:26];
     right = record[50:39];
     sum = {1'b0, left} + {1'b0, right};
+
+    // a mismatch run with one candidate is left unfilled
+    left_valid = record[38] & (record[51] | ~record[25]);
+    right_valid = record[51] & (record[38] | ~record[25]);
+
     result.run_start = record[11:0];
     result.run_end = record[23:12];
     result.fill_class = record[25:24];
-    if (record[38] & record[51]) begin
+    if (left_valid & right_valid) begin
       if (record[25:24] == 2'd1) begin
         result.fill = (left < right) ? left : right;
       end else begin
         result.fill = sum[12:1];
       end
-    end else if (record[38]) begin
+    end else if (left_valid) begin
       result.fill = left;
-    end else if (record[51]) begin
+    end else if (right_valid) begin
       result.fill = right;
     end else begin
       result.fill_class = 2'd3;
--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -10,8 +10,8 @@
   localparam real TCK_PERIOD_NS = 20.0;
   localparam real RESET_NS = 200.0;
 
-  localparam logic [31:0] ID_VALUE = 32'h4452_5501;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0D4A_7001;
+  localparam logic [31:0] ID_VALUE = 32'h4452_5502;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1D4A_7001;
 
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -1479,6 +1479,7 @@
 
   task automatic test_case_run(input string name);
     run_case(name);
+    if (name == "line_ends") run_case("one_sided");
   endtask
 
   // bist
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -47,7 +47,7 @@
     assert result.classes[100:110] == [1] * 10
     assert result.disps[100:110] == [10] * 10
     assert (result.classes[110], result.disps[110]) == (0, 30)
-    assert (result.classes[0], result.disps[0]) == (2, 10)
+    assert (result.classes[0], result.disps[0]) == (3, 0)
 
 
 def test_fill_rules():
@@ -56,7 +56,9 @@
     assert Run(0, 0, False, 4095, 4094).fill() == 4094
     assert Run(0, 0, False, 4095, 4095).fill() == 4095
     assert Run(0, 0, True, None, 7).fill() == 7
-    assert Run(0, 0, False, 9, None).fill() == 9
+    assert Run(0, 0, True, 9, None).fill() == 9
+    assert Run(0, 0, False, None, 7).fill() is None
+    assert Run(0, 0, False, 9, None).fill() is None
     assert Run(0, 0, False, None, None).fill() is None
 
 
@@ -87,7 +89,7 @@
         result = refine_line(left, right, [0] * 8, 0, island)
         assert len(result.runs) == count, (island, result.runs)
     result = refine_line(left, right, [0] * 8, 0, 3)
-    assert result.classes[:5] == [2, 2, 2, 2, 0]
+    assert result.classes[:5] == [3, 3, 3, 3, 0]
 
 
 def test_boundary_breaks_run():
@@ -97,8 +99,8 @@
     result = refine_line(left, right, boundary, 0, 15)
     spans = [(run.start, run.end, run.left, run.right) for run in result.runs]
     assert spans == [(0, 0, None, 2), (3, 3, 3, 5)]
-    assert result.classes == [2, 0, 0, 2, 0, 0, 0, 0]
-    assert result.disps == [2, 2, 3, 4, 5, 6, 7, 6]
+    assert result.classes == [3, 0, 0, 2, 0, 0, 0, 0]
+    assert result.disps == [0, 2, 3, 4, 5, 6, 7, 6]
     result = refine_line(left, right, [1] * 8, 0, 15)
     assert result.classes == [3, 0, 0, 3, 0, 0, 0, 0]
     assert result.disps == [0, 2, 3, 0, 5, 6, 7, 6]
@@ -153,7 +155,7 @@
     beats += line_beats(2048, [400, 400, 400, 400])
     core = simulate(config, beats)
     assert core.lines[0].result.fail == [False, False, False, True]
-    assert core.outputs[1].classes == (0, 2) and core.outputs[1].disps == (3, 3)
+    assert core.outputs[1].classes == (0, 3) and core.outputs[1].disps == (3, 0)
     assert core.lines[1].result.classes == [3] * 4
 
 
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] REG_LINE_TIME = 12'h008;
   localparam logic [11:0] REG_STATUS = 12'h014;
   localparam logic [15:0] LINE_TIME = 16'd2048;
-  localparam logic [31:0] IDCODE = 32'h0D4A_7001;
+  localparam logic [31:0] IDCODE = 32'h1D4A_7001;
 
   logic clk = 1'b0;
   logic pclk = 1'b0;
