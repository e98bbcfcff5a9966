--- a/rtl/bcr_dec_code128.sv
+++ b/rtl/bcr_dec_code128.sv
@@ -2,7 +2,8 @@
 // are counted in modules of an 11-module frame and looked up as a symbol value. From a start character
 // behind a quiet zone, a state machine takes a value every six elements. A value is interpreted (code set,
 // shift, characters) only when the next one arrives, so the check character is never taken as data, and
-// its weighted mod-103 sum runs in a small pipeline beside the state machine.
+// its weighted mod-103 sum runs in a small pipeline beside the state machine. An FNC1 after the first
+// value is reported as GS (0x1d), so that GS1-128 element strings can be split.
 module bcr_dec_code128 (
   input  logic         clk,
   input  logic         rst,
@@ -540,6 +541,13 @@
               end else if ((last_value == 7'd101) & (current == 2'd1)) begin
                 code_set_next = 2'd0;
               end
+
+              // FNC1 after the first value stands for the group separator GS
+              if ((last_value == 7'd102) & (char_count != 5'd1)) begin
+                added = 2'd1;
+                char_first = 8'h1d;
+              end
+
               if (6'(length) + 6'(added) > 6'd30) begin
                 active_next = 1'b0;
               end else begin
