Revision 1 refresh fix

Each subchannel issues the REFA of a refresh sequence only while a REFA is owed. A REFRESH_EN clear after the
decision empties the owed count, so the sequence then leaves its REFA out: no REFA follows the completed
clear, the count is never lowered below zero, and after a set the next REFA waits a whole tREFI. The state
machine and the tRFC wait are unchanged. No other logic changes.

diff -ruN a/rtl/refresh_control.sv b/rtl/refresh_control.sv
--- a/rtl/refresh_control.sv
+++ b/rtl/refresh_control.sv
@@ -75,11 +75,14 @@
     logic        due;
     logic        counted;
     logic        want;
+    logic        owed_any;
+    logic        refresh_go;
     logic        owed_down;
     logic        settled;
 
     assign due = until_due == 16'd0;
     assign counted = due && !interval_changed;
+    assign owed_any = owed != 4'd0;
     assign want = refresh_enable && owed != 4'd0 && (owed >= URGENT || refresh_eager || !pending[side]);
 
     // Step through the sequence
@@ -129,7 +132,7 @@
           REFRESH: begin
             if (refresh_ready[side]) begin
               until_recovered <= timing.t_rfc - 16'd1;
-              owed_down <= 1'b1;
+              owed_down <= owed_any;
               state <= RECOVER;
             end
           end
@@ -165,14 +168,19 @@
       end
     end
 
+    // Leave the REFA out when none is owed
+    // Only a REFRESH_EN clear after the decision empties the count, and lowering it then would wrap it.
+    // The sequence still waits out tRFC, so the state machine is unchanged.
+    assign refresh_go = refresh_ready[side] && owed_any;
+
     // Keep both subchannels quiet until every bank has had its write-back
     assign block[side] = state != RUN || !startup_done;
     assign request[side] = (state == PRECHARGE && precharge_all_ready[side])
                         || (state == WRITE_BACK && closed_ready[16 * side + int'(bank)])
-                        || (state == REFRESH && refresh_ready[side]);
+                        || (state == REFRESH && refresh_go);
     assign request_command[side] = state == PRECHARGE ? CMD_PREA : state == WRITE_BACK ? CMD_MRW : CMD_REFA;
     assign request_bank[side] = state == WRITE_BACK ? bank : 4'd0;
-    assign refresh_issued[side] = state == REFRESH && refresh_ready[side];
+    assign refresh_issued[side] = state == REFRESH && refresh_go;
     assign side_ready[side] = started;
   end
 
