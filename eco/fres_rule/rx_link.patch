--- a/rtl/rx_link.sv
+++ b/rtl/rx_link.sv
@@ -70,10 +70,7 @@
   assign control_go = input_valid && is_control && input_data[1:0] == CONTROL_GO;
   assign control_fres = is_control && input_data[1:0] == CONTROL_FRES;
   assign control_unknown = input_valid && is_control && input_data[1:0] == 2'd3;
-  // A FRES is kept only when it cuts a packet open in the buffer, which includes one whose TAIL was lost to a
-  // full buffer. Between packets it carries nothing, and storing it would let a partner that is reset again and
-  // again fill the room above the stop mark.
-  assign packet_word = input_valid && (is_data || is_tail || (control_fres && write_open));
+  assign packet_word = input_valid && (is_data || is_tail || control_fres);
 
   // After reset a body word can't be told from a head, so words are dropped up to a packet boundary
   assign sync_found = input_valid && (is_tail || control_fres || (is_idle && !input_data[0]));
