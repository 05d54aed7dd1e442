Release 1.1 of the Qujing-PMI sources, applied with patch -p1 to a copy of
the 1.0 tree: FRAMING only from a stored beat, ID version 2, and the bench
case of gram_last inside a matrix dropped after the 20th.

--- a/rtl/gram_ingest.sv
+++ b/rtl/gram_ingest.sv
@@ -176,7 +176,7 @@
       overflow_event <= 1'b0;
     end else begin
       state <= state_next;
-      framing_event <= beat_take & beat_last & (beat_index != 4'd15);
+      framing_event <= beat_store & beat_last & (beat_index != 4'd15);
       overflow_event <= beat_take & dropping & ~overflow_seen;
       if (beat_take & dropping) begin
         overflow_seen <= 1'b1;
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -29,7 +29,7 @@
   output logic        core_busy
 );
 
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
 
   // register domain
   logic        req_q;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,6 +11,16 @@
 
 ``tb/models/`` holds the simulation models of the three macros.
 
+Release 1.1
+-----------
+
+The framing run (``test=framing``) also sends a report whose ``gram_last``
+falls on one of beats 0 to 14 of its 21st matrix, which is dropped, and
+expects OVERFLOW alone. Every ID read expects version 2. Release 1.0 sets
+FRAMING as well in that report and reads version 1, so on its RTL and
+netlist the framing run fails at the STATUS read after that report and
+``test=random`` at its first ID read (``make check-eco1-bench``).
+
 Macro checks
 ------------
 
--- a/tb/qujing_tb.sv
+++ b/tb/qujing_tb.sv
@@ -851,7 +851,7 @@
     logic [31:0] id;
     reg_read_word(REG_ID, id);
     lanes = int'(id[3:0]);
-    if (id[31:16] !== 16'd0 || id[15:8] !== 8'd1 || id[7:4] !== 4'd0 || lanes < 2 || lanes > 6) begin
+    if (id[31:16] !== 16'd0 || id[15:8] !== 8'd2 || id[7:4] !== 4'd0 || lanes < 2 || lanes > 6) begin
       fail($sformatf("ID reads %08h", id));
     end
   endtask
@@ -1612,6 +1612,15 @@
     expect_flags[OVERFLOW] = 1'b1;
     finish_group(2, budget_of(2));
 
+    // gram_last inside the dropped 21st matrix sets OVERFLOW alone
+    program_report(2);
+    stage_report(2);
+    repeat (16 - $urandom_range(1, 15)) void'(start_beats.pop_back());
+    start_beats[start_beats.size() - 1][128] = 1'b1;
+    expect_flags[OVERFLOW] = 1'b1;
+    start_report(accepted);
+    finish_group(2, budget_of(2));
+
     // no complete matrix
     program_report(1);
     start_beats.push_back({1'b1, beat_mem[beat_base[1]]});
