Revision 1 bench: REFRESH_EN cleared during a refresh sequence

Revision 1 settles what a write of REFRESH_EN does to a refresh sequence that
has already been decided (interface, section "Clearing REFRESH_EN"). This
patch checks that rule in the device model and reaches the case in two
existing runs, through the register port and AXI traffic alone. No run is
added, and no existing check or expectation is changed or removed.

Device model checks

Each subchannel's model keeps a refresh schedule beside its postponement
count. REFA number k after s falls due at s + k * tREFI, and s restarts at the
end of each start-up sequence, when REFRESH_EN changes from 0 to 1, and when
tREFI changes, in which case owed REFAs are carried over. The model reports an
error when more than eight REFAs have gone out ahead of that schedule, the
same limit as the existing one on REFAs owed.

Once a write that clears REFRESH_EN has been acknowledged, any REFA before
REFRESH_EN is set again is an error. After a write that sets REFRESH_EN, any
REFA before s + tREFI is an error.

A register write takes effect somewhere between reg_req and the end of the
access, and the bench learns its value only when the access has completed.
The checks above forbid REFAs before a cycle, so the model puts each restart
of s at the write's reg_req, the earliest cycle it can be. The clear is taken
to have completed at reg_ack, as the interface states.

Added scenarios

Both runs program tRP 200 while the controller is idle, so that a sequence's
REFA comes at least 200 cycles after its PREA, against about 45 cycles from
reg_req to reg_ack and about 90 to the next request. tREFI 1200 and tRFC 60
let revision 0's 12 or 15 extra REFAs go more than eight ahead of the schedule
within three tREFI. In each case CTRL is written 0 and then 1, one write
straight after the other. Either both land before the REFA, or the clear
starts 76 cycles before the REFA's earliest cycle, so that the REFA falls
between the clear's acknowledge and the set's request.

refresh_tags, at its end, runs background reads until dfi0 starts a forced
refresh with four REFAs owed, first with the clear alone in the sequence and
then with the clear and the set. The traffic goes on until three tREFI after
the second set's request.

register_port, at its end, turns eager refresh off and waits with no traffic
for a refresh with one REFA owed, clears alone in it, and checks the first
REFA after the set. It then waits for the next such refresh, clears and sets
in it, checks the first REFA again, and runs on until three tREFI after the
set's request.

After each case the bench checks that the PREA is not followed by its REFA,
that no command follows it before PREA + tRP + tRFC, and that REFRESHES does
not count the REFA that was left out. It also checks that the two writes fell
where the case needs them, so that a change of the register port's latency
cannot quietly turn one case into the other.

The existing check that no REFA goes out while REFRESH_EN is 0 is suspended
while a write of CTRL travels, and the two writes follow each other at once,
so on revision 0 these cases are reported by the new checks alone.

diff -ruN a/tb/lpddr6_device.sv b/tb/lpddr6_device.sv
--- a/tb/lpddr6_device.sv
+++ b/tb/lpddr6_device.sv
@@ -33,6 +33,7 @@
 
   localparam longint NEVER = -64'sd1_000_000;
   localparam int     POSTPONE_LIMIT = 8;
+  localparam int     AHEAD_LIMIT = 8;
   localparam int     T_CCD = 2;
   localparam int     STARTUP_LIMIT = 300;
 
@@ -143,6 +144,29 @@
   int           eager_worst_delay = -1;
   int           eager_worst_spacing = -1;
 
+  // Refresh schedule for the limit ahead of it, and the writes of REFRESH_EN
+  // A restart of the count is put at the reg_req of its write, the earliest cycle in which it can take effect,
+  // because these checks forbid REFAs before a cycle. REFAs owed at a change of tREFI are carried over.
+  logic         schedule_counting = 1'b0;
+  logic         schedule_startup_before = 1'b0;
+  longint       schedule_origin = 0;
+  logic [15:0]  schedule_interval = '0;
+  int           schedule_carried = 0;
+  int           schedule_base = 0;
+  logic         schedule_ahead_reported = 1'b0;
+  int           schedule_ahead_peak = 0;
+  int           schedule_owed_at_request = 0;
+  int           refreshes_at_request = 0;
+  int           refreshes_at_ack = 0;
+  logic         enabled_before = 1'b1;
+  longint       clear_ack_cycle = -1;
+  longint       set_request_cycle = -1;
+  logic [15:0]  set_interval = '0;
+  int           clears_followed = 0;
+  int           sets_followed = 0;
+  longint       first_refresh_after_set = -1;
+  longint       command_after_prea_cycle = NEVER;
+
   // Data phases in flight
   write_phase_t write_phases [$];
   read_phase_t  read_phases [$];
@@ -324,6 +348,7 @@
     // Note the command that follows each PREA
     if (prea_open) begin
       command_after_prea = cmd;
+      command_after_prea_cycle = at_cycle;
       prea_open          = 1'b0;
     end
     if (cmd == DFI_PREA) begin
@@ -818,6 +843,107 @@
     end
   endfunction
 
+  // REFAs owed on the schedule, negative while the subchannel is ahead of it
+  function automatic int schedule_owed(input longint at_cycle);
+    return schedule_carried + int'((at_cycle - schedule_origin) / longint'(schedule_interval)) -
+           (total_refa - schedule_base);
+  endfunction
+
+  // Restart the schedule at the request of the latest register write
+  function automatic void restart_schedule(input int carried);
+    schedule_counting       = 1'b1;
+    schedule_origin         = access_start_cycle;
+    schedule_interval       = timing.t_refi;
+    schedule_carried        = carried;
+    schedule_base           = refreshes_at_request;
+    schedule_ahead_reported = 1'b0;
+  endfunction
+
+  // Follow the schedule and the writes of REFRESH_EN, and check the REFAs against them
+  // The bench changes refresh_enabled when a write has completed, so a clear is placed at its acknowledge and a
+  // set at its request.
+  function automatic void follow_refresh_schedule(input longint at_cycle);
+    logic refreshed;
+    int   ahead;
+
+    refreshed = last_refresh == at_cycle;
+
+    // Count REFAs up to the request and the acknowledge of each access
+    if (access_start_cycle == at_cycle) begin
+      refreshes_at_request     = total_refa;
+      schedule_owed_at_request = schedule_counting ? schedule_owed(at_cycle) : 0;
+    end
+    if (access_ack_cycle == at_cycle) refreshes_at_ack = total_refa;
+
+    // Stop at a controller reset, and start at the end of the start-up sequence
+    if (startup_step < 2) begin
+      schedule_counting       = 1'b0;
+      schedule_startup_before = 1'b0;
+      clear_ack_cycle         = -1;
+      set_request_cycle       = -1;
+      enabled_before          = refresh_enabled;
+      return;
+    end
+    if (!schedule_startup_before) begin
+      schedule_startup_before = 1'b1;
+      schedule_counting       = refresh_enabled && timing.t_refi != 0;
+      schedule_origin         = at_cycle;
+      schedule_interval       = timing.t_refi;
+      schedule_carried        = 0;
+      schedule_base           = total_refa;
+      schedule_ahead_reported = 1'b0;
+    end
+
+    // Follow REFRESH_EN and tREFI
+    if (!refresh_enabled && enabled_before) begin
+      clear_ack_cycle   = access_ack_cycle >= 0 ? access_ack_cycle : at_cycle;
+      set_request_cycle = -1;
+      schedule_counting = 1'b0;
+      clears_followed++;
+      if (access_ack_cycle >= 0 && total_refa - int'(refreshed) > refreshes_at_ack) begin
+        report_error(name, $sformatf("refresh: REFA %0d cycles after the write clearing REFRESH_EN was acknowledged in cycle %0d, before REFRESH_EN was set again",
+                                     last_refresh - clear_ack_cycle, clear_ack_cycle));
+      end
+    end else if (refresh_enabled && !enabled_before) begin
+      clear_ack_cycle   = -1;
+      set_request_cycle = access_start_cycle;
+      set_interval      = timing.t_refi;
+      sets_followed++;
+      first_refresh_after_set = total_refa > refreshes_at_request ? last_refresh : -1;
+      if (timing.t_refi != 0) restart_schedule(0);
+    end else if (refresh_enabled && timing.t_refi != 0 && (!schedule_counting || timing.t_refi != schedule_interval)) begin
+      set_request_cycle = -1;
+      restart_schedule(schedule_counting && schedule_owed_at_request > 0 ? schedule_owed_at_request : 0);
+    end
+    enabled_before = refresh_enabled;
+    if (timing.t_refi == 0) schedule_counting = 1'b0;
+
+    // No REFA once a clear has completed, until REFRESH_EN is set again
+    if (refreshed && clear_ack_cycle >= 0 && at_cycle > clear_ack_cycle) begin
+      report_error(name, $sformatf("refresh: REFA %0d cycles after the write clearing REFRESH_EN was acknowledged in cycle %0d, before REFRESH_EN was set again",
+                                   at_cycle - clear_ack_cycle, clear_ack_cycle));
+    end
+
+    // No REFA before the first one falls due after a set
+    if (refreshed && first_refresh_after_set < 0 && sets_followed > 0) first_refresh_after_set = at_cycle;
+    if (set_request_cycle >= 0 && at_cycle >= set_request_cycle + longint'(set_interval)) set_request_cycle = -1;
+    if (refreshed && set_request_cycle >= 0 && at_cycle > set_request_cycle) begin
+      report_error(name, $sformatf("refresh: REFA %0d cycles after the request of the write setting REFRESH_EN in cycle %0d, before the first one falls due a whole tREFI (%0d) later",
+                                   at_cycle - set_request_cycle, set_request_cycle, set_interval));
+    end
+
+    // At most eight REFAs ahead of the schedule
+    if (schedule_counting) begin
+      ahead = -schedule_owed(at_cycle);
+      if (ahead > schedule_ahead_peak) schedule_ahead_peak = ahead;
+      if (ahead > AHEAD_LIMIT && !schedule_ahead_reported) begin
+        report_error(name, $sformatf("refresh: %0d REFA ahead of the schedule that restarted in cycle %0d (tREFI %0d, %0d cycles since), at most %0d allowed",
+                                     ahead, schedule_origin, schedule_interval, at_cycle - schedule_origin, AHEAD_LIMIT));
+        schedule_ahead_reported = 1'b1;
+      end
+    end
+  endfunction
+
   // Sample the DFI at each edge, then set up the cycle that begins
   always @(posedge clk) begin
     longint      sampled_cycle;
@@ -835,6 +961,7 @@
       take_write_beat(sampled_cycle);
       follow_refresh(sampled_cycle);
       follow_eager_refresh(sampled_cycle);
+      follow_refresh_schedule(sampled_cycle);
       if (startup_step == 0 && startup_deadline >= 0 && init_cycle >= 0 && sampled_cycle == startup_deadline + 1) begin
         report_error(name, $sformatf("no start-up PREA within %0d cycles", STARTUP_LIMIT));
       end
@@ -895,6 +1022,8 @@
              name, total_commands, timing_checks, beats_checked, total_refa, total_mwr, startups_done);
     $display("%s: eager refresh, %0d REFA checked after due (worst %0d cycles), %0d while owed ones drained (worst %0d apart)",
              name, eager_timely, eager_worst_delay, eager_drained, eager_worst_spacing);
+    $display("%s: refresh schedule, at most %0d REFA ahead of it, %0d clears and %0d sets of REFRESH_EN followed",
+             name, schedule_ahead_peak, clears_followed, sets_followed);
   endfunction
 
 endmodule
diff -ruN a/tb/lpddr6_mc_tb.sv b/tb/lpddr6_mc_tb.sv
--- a/tb/lpddr6_mc_tb.sv
+++ b/tb/lpddr6_mc_tb.sv
@@ -82,6 +82,10 @@
   logic         reg_ack;
   logic [31:0]  reg_rdata;
 
+  // TIMING0 with tRP 200, and how early a lone clear starts before the REFA it must precede
+  localparam logic [31:0] TIMING0_LONG_TRP = 32'h0426_C810;
+  localparam int          CLEAR_LEAD = 76;
+
   // Bench state
   logic         checks_armed = 1'b0;
   logic         refresh_enabled = 1'b1;
@@ -1692,6 +1696,8 @@
       "after_prea":    return sub ? u_device1.command_after_prea : u_device0.command_after_prea;
       "prea_open":     return sub ? u_device1.prea_open : u_device0.prea_open;
       "write_ack":     return sub ? u_device1.access_ack_cycle : u_device0.access_ack_cycle;
+      "write_start":   return sub ? u_device1.access_start_cycle : u_device0.access_start_cycle;
+      "after_cycle":   return sub ? u_device1.command_after_prea_cycle : u_device0.command_after_prea_cycle;
       "cycle":         return sub ? u_device1.cycle : u_device0.cycle;
       default:         return -1;
     endcase
@@ -1854,6 +1860,7 @@
 
     loads_after_refresh();
     eager_refresh_under_traffic();
+    clear_refresh_under_traffic();
   endtask
 
   // Eager refresh under traffic, with the run's tREFI 600 and then with several REFAs owed at tREFI 1200
@@ -1968,6 +1975,161 @@
     scenario_end();
   endtask
 
+  // Clear REFRESH_EN during a refresh sequence of dfi0, then set it again with the next write
+  // With set_early both writes land before the sequence's REFA would go out. Otherwise the clear starts so that
+  // the REFA would fall between the clear's acknowledge and the set's request.
+  longint clear_set_request = -1;
+  longint clear_set_ack = -1;
+
+  task automatic clear_during_refresh(input int owed, input bit set_early, input int limit);
+    logic        found;
+    longint      prea_cycle;
+    longint      refa_cycle;
+    longint      clear_request;
+    longint      clear_ack;
+    longint      sequence_end;
+    longint      refreshes_before;
+    logic [31:0] refreshes;
+
+    wait_refresh_start(1'b0, owed, limit, found);
+    check_count++;
+    if (!found) begin
+      report_error("refresh", $sformatf("no PREA on dfi0 with %0d REFA owed within %0d cycles", owed, limit));
+      return;
+    end
+    prea_cycle   = eager_figure(1'b0, "last_prea");
+    refa_cycle   = prea_cycle + longint'(bench_timing.t_rp);
+    sequence_end = refa_cycle + longint'(bench_timing.t_rfc);
+    $display("refresh: dfi0 PREA in cycle %0d with %0d REFA owed, its REFA can go out from cycle %0d",
+             prea_cycle, eager_figure(1'b0, "owed"), refa_cycle);
+
+    // Clear, then set
+    if (!set_early) begin
+      while (eager_figure(1'b0, "cycle") < refa_cycle - CLEAR_LEAD) @(posedge clk);
+    end
+    register_write(REG_CTRL, 32'h0);
+    clear_request = eager_figure(1'b0, "write_start");
+    clear_ack     = eager_figure(1'b0, "write_ack");
+    register_write(REG_CTRL, CTRL_DEFAULT);
+    clear_set_request = eager_figure(1'b0, "write_start");
+    clear_set_ack     = eager_figure(1'b0, "write_ack");
+    $display("refresh: CTRL 0 requested in cycle %0d and acknowledged in %0d, CTRL 1 requested in %0d and acknowledged in %0d",
+             clear_request, clear_ack, clear_set_request, clear_set_ack);
+
+    // Check that the writes fell where the case needs them
+    check_count++;
+    if (set_early ? clear_set_ack >= refa_cycle : clear_ack >= refa_cycle || clear_set_request <= refa_cycle) begin
+      report_error("bench", $sformatf("the writes of CTRL missed their place around cycle %0d, where the REFA could go out",
+                                       refa_cycle));
+    end
+
+    // The sequence must end without its REFA, and keep the subchannel until tRFC after it
+    while (eager_figure(1'b0, "cycle") < sequence_end + 16 && eager_figure(1'b0, "last_prea") == prea_cycle &&
+           eager_figure(1'b0, "prea_open") != 0) begin
+      @(posedge clk);
+    end
+    check_count++;
+    if (eager_figure(1'b0, "prea_open") == 0 && eager_figure(1'b0, "after_prea") == DFI_REFA) begin
+      report_error("refresh", $sformatf("dfi0: PREA in cycle %0d followed by its REFA in cycle %0d, after REFRESH_EN was cleared",
+                                        prea_cycle, eager_figure(1'b0, "after_cycle")));
+    end else if (eager_figure(1'b0, "prea_open") == 0 && eager_figure(1'b0, "after_cycle") < sequence_end) begin
+      report_error("refresh", $sformatf("dfi0: %s in cycle %0d, inside the sequence of PREA %0d, which lasts until tRFC after cycle %0d",
+                                        u_device0.command_name(4'(eager_figure(1'b0, "after_prea"))),
+                                        eager_figure(1'b0, "after_cycle"), prea_cycle, refa_cycle));
+    end else begin
+      report_pass("refresh", $sformatf("dfi0: PREA in cycle %0d without its REFA, next command %s",
+                                       prea_cycle, eager_figure(1'b0, "prea_open") != 0 ? "not yet out" :
+                                       $sformatf("in cycle %0d", eager_figure(1'b0, "after_cycle"))));
+    end
+    while (eager_figure(1'b0, "cycle") < sequence_end + 16) @(posedge clk);
+
+    // REFRESHES must leave out the REFA that was not sent
+    refreshes_before = device_count("refa");
+    register_read(REG_REFRESHES, refreshes);
+    check_count++;
+    if ($isunknown(refreshes) || longint'(refreshes) < refreshes_before || longint'(refreshes) > device_count("refa")) begin
+      report_error("register port", $sformatf("REFRESHES reads %0d after the left-out REFA, %0d to %0d were issued",
+                                              refreshes, refreshes_before, device_count("refa")));
+    end else begin
+      report_pass("register port", $sformatf("REFRESHES reads %0d after the left-out REFA", refreshes));
+    end
+  endtask
+
+  // Wait for the first REFA of both subchannels after the latest set of REFRESH_EN
+  // It may not come before a whole tREFI after the set's request.
+  task automatic wait_first_refresh(input int limit);
+    longint first_refa;
+    int     waited;
+    waited = 0;
+    while ((u_device0.first_refresh_after_set < 0 || u_device1.first_refresh_after_set < 0) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    for (int sub = 0; sub < 2; sub++) begin
+      check_count++;
+      first_refa = sub ? u_device1.first_refresh_after_set : u_device0.first_refresh_after_set;
+      if (first_refa < 0) begin
+        report_error("refresh", $sformatf("dfi%0d: no REFA within %0d cycles of REFRESH_EN set again", sub, limit));
+      end else if (first_refa - clear_set_request < longint'(bench_timing.t_refi)) begin
+        report_error("refresh", $sformatf("dfi%0d: first REFA %0d cycles after the request that set REFRESH_EN again, before tREFI %0d",
+                                          sub, first_refa - clear_set_request, bench_timing.t_refi));
+      end else begin
+        report_pass("refresh", $sformatf("dfi%0d: first REFA %0d cycles after the request that set REFRESH_EN again, tREFI %0d",
+                                         sub, first_refa - clear_set_request, bench_timing.t_refi));
+      end
+    end
+  endtask
+
+  // Run on until a number of cycles after the request that set REFRESH_EN again
+  task automatic wait_after_set(input int count);
+    while (eager_figure(1'b0, "cycle") < clear_set_request + longint'(count)) @(posedge clk);
+  endtask
+
+  // REFRESH_EN cleared during forced refreshes under traffic, alone and then followed by a set inside the sequence
+  // tRP 200 holds each REFA at least 200 cycles after its PREA, room for two register writes. tREFI 1200 and
+  // tRFC 60 let more than eight REFAs go out within a few tREFI if the count restarts wrongly.
+  task automatic clear_refresh_under_traffic();
+    wait_quiet("before tRP 200");
+    register_write(REG_TIMING0, TIMING0_LONG_TRP);
+    register_write(REG_TIMING3, {16'd1200, 16'd60});
+    register_expect(REG_TIMING0, TIMING0_LONG_TRP, "TIMING0 with tRP 200");
+    register_expect(REG_TIMING3, {16'd1200, 16'd60}, "TIMING3 with tREFI 1200 and tRFC 60");
+
+    scenario_begin("REFRESH_EN cleared during a forced refresh under traffic");
+    start_traffic(1900);
+    clear_during_refresh(3, 1'b0, 6 * 1200);
+    stop_traffic("traffic around a clear of REFRESH_EN");
+    scenario_end();
+
+    // Four REFAs fall due again from the set
+    scenario_begin("REFRESH_EN cleared and set again during a forced refresh under traffic");
+    start_traffic(1940);
+    clear_during_refresh(3, 1'b1, 6 * 1200);
+    wait_after_set(3 * 1200);
+    stop_traffic("traffic around a clear and set of REFRESH_EN");
+    scenario_end();
+  endtask
+
+  // REFRESH_EN cleared during idle refreshes, with one REFA owed, alone and then followed by a set
+  task automatic clear_refresh_when_idle();
+    // Turn eager refresh off and program tRP 200, with the controller idle after the known traffic
+    register_write(REG_CTRL, CTRL_DEFAULT);
+    register_write(REG_TIMING0, TIMING0_LONG_TRP);
+    register_write(REG_TIMING3, {16'd1200, 16'd60});
+    register_expect(REG_TIMING0, TIMING0_LONG_TRP, "TIMING0 with tRP 200");
+
+    scenario_begin("REFRESH_EN cleared during an idle refresh");
+    clear_during_refresh(1, 1'b0, 2 * 1200);
+    wait_first_refresh(2 * 1200);
+    scenario_end();
+
+    scenario_begin("REFRESH_EN cleared and set again during an idle refresh");
+    clear_during_refresh(1, 1'b1, 2 * 1200);
+    wait_first_refresh(2 * 1200);
+    wait_after_set(3 * 1200);
+    scenario_end();
+  endtask
+
   // Tag misses in all 32 banks, queued during a refresh so that their MRLs leave back to back
   // Tag 380 gets marks through the aperture and is written back while the banks load tag 370. Row 1521 of tag 380
   // then takes a read of a marked burst, a partial write to another marked burst and a read of an unmarked one in
@@ -2516,6 +2678,8 @@
     wait_quiet("known traffic");
     check_counters("after known traffic");
     scenario_end();
+
+    clear_refresh_when_idle();
   endtask
 
   // Error responses
