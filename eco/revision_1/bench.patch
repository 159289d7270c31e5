Revision 1 bench: eager refresh and the REVISION register

Revision 1 adds CTRL bit 1, REFRESH_EAGER, and maps REVISION at 0x0C. This
patch teaches the bench both, checks eager refresh in every cycle against the
bounds of the interface's "Eager refresh" section, and adds its scenarios to
existing runs. No run is added.

Changed expectations

Four expectations of release 1.2 are wrong for revision 1. All four are in
test_register_port, and each is changed for the reason given.

1. CTRL written 0xFFFF_FFFE reads 0x0000_0002, not 0. Bit 1 is now
   REFRESH_EAGER, a read-write bit, where revision 0 ignored it.
2. CTRL written all ones reads 0x0000_0003, not 0x0000_0001, for the same
   reason. The rest of the run (writes to read-only and unmapped registers,
   and counters after known traffic) therefore runs with eager refresh set.
3. 0x0C leaves the list of unmapped addresses, because REVISION is mapped
   there.
4. 0x0C after a write of all ones reads 0x0000_0001, not 0. REVISION is
   read-only and reads 1, where revision 0 read 0 at an unmapped address.

Every other check is kept as it was, and so is the device model's
postponement limit of eight REFAs. Everything else is added.

Eager refresh accounting

The device model keeps a second refresh count beside its postponement count.
REFA k falls due at s + k * tREFI. The count starts at the end of each
start-up sequence, and again when REFRESH_EN changes from 0 to 1 and when
tREFI changes, in which case owed REFAs are carried over. A register write
takes effect between reg_req and reg_ack, so s is first put at reg_ack, the
latest cycle it can be. A later refresh moves s earlier when its PREA shows
that s must be earlier, because no refresh is decided before it falls due,
and s never goes before the request.

While both CTRL bits are 1, the model holds every REFA to the drain rule
until the first cycle in which the subchannel owes no REFA and has no refresh
sequence running. Under that rule each REFA, including any that falls due
meanwhile, must go out at most tRFC + tPRE + tRP + 8 cycles after the write or
after the previous REFA, whichever is later. A sequence is taken to run from
its PREA until tRFC after the REFA that follows. From that first cycle on, the
model checks in every cycle that at most one REFA is owed and that the next
REFA goes out at most tPRE + tRP + 8 cycles after it falls due. Every write of
CTRL or TIMING3 and every controller reset start this over, which covers a
cleared bit and a restarted count. The bounds are computed from the timing
registers that the run has programmed. Setting the bit with a tREFI below
tRFC + tPRE + tRP + 8 is reported as a bench error.

Added scenarios

register_port reads REVISION as 0x0000_0001 at reset, through byte address
0x0F, and after writes of all ones and of zero.

refresh_tags sets the bit under sustained traffic with the run's tREFI 600
and tRFC 120. It then sets the bit with REFRESH_EN 0, where no REFA may go
out under traffic, and sets REFRESH_EN again, after which the first REFA may
not come before a whole tREFI has passed. With tREFI 1200 it lets three or
four REFAs pile up under traffic and sets the bit during the forced refresh
that follows, which checks the drain rule and that the sequence still ends
with its REFA. It then clears the bit during a refresh sequence, which must
also end with its REFA, after which REFAs are put off under traffic again.
tREFI 1200 lets four owed REFAs drain at the interface's spacing before the
next one falls due.

reset_controller sets the bit with tREFI 700 and resets the controller in
mid-traffic, between the PREA and the REFA of a refresh. At most one REFA may
be owed at the reset, CTRL must read 0x0000_0001 in the first cycle after it,
and the bit is set again and checked with the default tREFI.

reset_register sets the bit with tREFI 700 and resets the register port in
mid-traffic. CTRL must read 0x0000_0003 in the first cycle after the reset,
and eager refresh is checked across it.

diff -ruN a/tb/lpddr6_device.sv b/tb/lpddr6_device.sv
--- a/tb/lpddr6_device.sv
+++ b/tb/lpddr6_device.sv
@@ -13,6 +13,9 @@
   input  logic         checks_armed,
   input  logic         refresh_enabled,
   input  logic         refresh_settling,
+  input  logic         refresh_eager,
+  input  logic         register_request,
+  input  logic         register_ack,
   input  dram_timing_t timing,
   input  logic [3:0]   cmd,
   input  logic [3:0]   bank,
@@ -98,6 +101,48 @@
   int           refreshes_since_origin = 0;
   logic [15:0]  refresh_interval = '0;
 
+  // Eager refresh accounting, on a timeline of its own
+  // A register write takes effect somewhere between reg_req and reg_ack, so a restart of the count puts the origin
+  // at the acknowledge, the latest cycle it can be, and never before the request. Each later refresh moves it
+  // earlier if its PREA shows that it must be, because no refresh is decided before it falls due. REFAs owed at a
+  // change of tREFI are carried over.
+  logic         eager_counting = 1'b0;
+  longint       eager_origin = 0;
+  longint       eager_floor = 0;
+  logic [15:0]  eager_interval = '0;
+  int           eager_carried = 0;
+  logic         eager_carry_open = 1'b0;
+  int           eager_issued = 0;
+  int           eager_owed = 0;
+  logic         eager_checking = 1'b0;
+  logic         eager_armed = 1'b0;
+  longint       eager_effect = 0;
+  longint       eager_armed_cycle = 0;
+  int           eager_late_reported = -1;
+  logic         eager_excess_reported = 1'b0;
+  logic         startup_before = 1'b0;
+
+  // Latest register access
+  logic         request_before = 1'b0;
+  longint       access_start_cycle = -1;
+  longint       access_ack_cycle = -1;
+  int           owed_at_access = 0;
+  int           issued_at_access = 0;
+  int           owed_at_ack = 0;
+
+  // Refresh sequences and eager refresh results
+  longint       last_prea = NEVER;
+  logic         prea_open = 1'b0;
+  logic [3:0]   command_after_prea = DFI_NOP;
+  int           prea_count = 0;
+  int           eager_owed_at_reset = -1;
+  logic         eager_at_reset = 1'b0;
+  int           eager_owed_peak = 0;
+  int           eager_timely = 0;
+  int           eager_drained = 0;
+  int           eager_worst_delay = -1;
+  int           eager_worst_spacing = -1;
+
   // Data phases in flight
   write_phase_t write_phases [$];
   read_phase_t  read_phases [$];
@@ -275,6 +320,17 @@
 
     what = $sformatf("%s bank %0d", command_name(cmd), bank);
     total_commands++;
+
+    // Note the command that follows each PREA
+    if (prea_open) begin
+      command_after_prea = cmd;
+      prea_open          = 1'b0;
+    end
+    if (cmd == DFI_PREA) begin
+      prea_open = 1'b1;
+      last_prea = at_cycle;
+      prea_count++;
+    end
     if (verbose) $display("%s: cycle %0d (%0d after reset) %s row %h col %0d", name, at_cycle, at_phase, what, row, col);
 
     // Catch commands that must not go out
@@ -379,6 +435,7 @@
 
       DFI_REFA: begin
         if (!refresh_enabled && !refresh_settling) report_error(name, "REFA while CTRL.REFRESH_EN is 0");
+        take_eager_refresh(at_cycle);
         for (int index = 0; index < 16; index++) begin
           require_closed(4'(index), "REFA");
           check_bank_quiet(4'(index), $sformatf("REFA (bank %0d)", index), at_cycle);
@@ -600,6 +657,167 @@
     end
   endfunction
 
+  // REFAs owed on the eager timeline
+  function automatic int eager_owed_at(input longint at_cycle);
+    longint elapsed;
+    elapsed = at_cycle - eager_origin;
+    if (elapsed < 0) elapsed = 0;
+    return eager_carried + int'(elapsed / longint'(eager_interval)) - eager_issued;
+  endfunction
+
+  // Due cycle of the next REFA, or NEVER for one carried over from the previous tREFI
+  function automatic longint eager_next_due();
+    int number;
+    number = eager_issued + 1 - eager_carried;
+    if (number <= 0) return NEVER;
+    return eager_origin + longint'(number) * longint'(eager_interval);
+  endfunction
+
+  // Hold every REFA to the drain rule until the bounds after due are armed, and a later one to its due cycle
+  // The drain rule counts from the write that set the bit or from the previous REFA, whichever is later. A carried
+  // REFA has no due cycle of its own, so it stays under the drain rule.
+  function automatic longint eager_deadline();
+    longint due;
+    longint after;
+    due = eager_next_due();
+    if (eager_armed && due >= eager_armed_cycle) return due + longint'(refresh_delay_bound(timing));
+    after = last_refresh > eager_effect ? last_refresh : eager_effect;
+    return after + longint'(refresh_spacing_bound(timing));
+  endfunction
+
+  // Count one REFA on the eager timeline
+  function automatic void take_eager_refresh(input longint at_cycle);
+    longint due;
+    longint after;
+    longint latest;
+    int     number;
+    if (!eager_counting) return;
+
+    // A refresh decided before the first REFA of a new tREFI can fall due pays one owed from the previous tREFI
+    number = eager_issued + 1 - eager_carried;
+    if (number > 0 && eager_carry_open && last_prea < eager_floor + longint'(eager_interval)) begin
+      eager_carried++;
+      number = 0;
+    end
+
+    // Pin the origin down by this refresh's PREA
+    if (number > 0) begin
+      latest = last_prea - longint'(number) * longint'(eager_interval);
+      if (latest >= eager_floor && latest < eager_origin) eager_origin = latest;
+    end
+    if (verbose) begin
+      $display("%s: REFA in cycle %0d, PREA in cycle %0d, number %0d of tREFI %0d from cycle %0d (at least %0d), %0d owed",
+               name, at_cycle, last_prea, number, eager_interval, eager_origin, eager_floor, eager_owed_at(at_cycle));
+    end
+
+    // Measure it against the bound that applies
+    if (eager_checking && eager_owed_at(at_cycle) >= 1) begin
+      due = eager_next_due();
+      if (eager_armed && due >= eager_armed_cycle) begin
+        eager_timely++;
+        if (at_cycle - due > eager_worst_delay) eager_worst_delay = int'(at_cycle - due);
+      end else begin
+        after = last_refresh > eager_effect ? last_refresh : eager_effect;
+        eager_drained++;
+        if (at_cycle - after > eager_worst_spacing) eager_worst_spacing = int'(at_cycle - after);
+      end
+    end
+    eager_issued++;
+  endfunction
+
+  // Follow the eager timeline, and check its bounds while both CTRL bits are 1
+  function automatic void follow_eager_refresh(input longint at_cycle);
+    logic   checking;
+    longint deadline;
+    longint due;
+    longint effect;
+
+    // Time each register access by its request and acknowledge
+    if (register_request === 1'b1 && !request_before) begin
+      access_start_cycle = at_cycle;
+      access_ack_cycle   = -1;
+      owed_at_access     = eager_counting ? eager_owed_at(at_cycle) : 0;
+      issued_at_access   = eager_issued;
+    end
+    if (register_request === 1'b1 && access_ack_cycle < 0 && register_ack === 1'b1) begin
+      access_ack_cycle = at_cycle;
+      owed_at_ack      = eager_counting ? eager_owed_at(at_cycle) : 0;
+    end
+    request_before = register_request === 1'b1;
+    effect         = access_ack_cycle >= 0 ? access_ack_cycle : at_cycle;
+
+    // Stop at a controller reset, keeping what was owed
+    if (eager_counting && startup_step < 2) begin
+      eager_owed_at_reset = eager_owed;
+      eager_at_reset      = eager_checking;
+      eager_counting      = 1'b0;
+    end
+
+    // Start at the end of the start-up sequence or when REFRESH_EN is set, and restart when tREFI changes
+    if (!refresh_enabled || timing.t_refi == 0) begin
+      eager_counting = 1'b0;
+    end else if (!eager_counting && startup_step == 2) begin
+      eager_counting   = 1'b1;
+      eager_origin     = startup_before ? effect : at_cycle;
+      eager_floor      = startup_before && access_start_cycle >= 0 ? access_start_cycle : at_cycle;
+      eager_interval   = timing.t_refi;
+      eager_carried    = 0;
+      eager_carry_open = 1'b0;
+      eager_issued     = 0;
+    end else if (eager_counting && timing.t_refi != eager_interval) begin
+      eager_origin     = effect;
+      eager_floor      = access_start_cycle;
+      eager_interval   = timing.t_refi;
+      eager_carried    = owed_at_access > 0 ? owed_at_access : 0;
+      eager_carry_open = 1'b1;
+      eager_issued     = eager_issued - issued_at_access;
+    end
+    startup_before = startup_step == 2;
+    eager_owed     = eager_counting ? eager_owed_at(at_cycle) : 0;
+    if (eager_owed > eager_owed_peak) eager_owed_peak = eager_owed;
+
+    // Begin checking once both bits are known to be 1
+    checking = eager_counting && refresh_enabled && refresh_eager && !refresh_settling;
+    if (checking && !eager_checking) begin
+      eager_effect          = effect;
+      eager_armed           = 1'b0;
+      eager_excess_reported = 1'b0;
+      eager_late_reported   = -1;
+      if (int'(timing.t_refi) < refresh_spacing_bound(timing)) begin
+        report_error(name, $sformatf("refresh: REFRESH_EAGER set with tREFI %0d, below tRFC + tPRE + tRP + 8 = %0d",
+                                     timing.t_refi, refresh_spacing_bound(timing)));
+      end
+    end
+    eager_checking = checking;
+    if (!checking || rst_n !== 1'b1 || reset_stages != 2'b11) return;
+
+    // Arm the bounds after due once nothing is owed and no refresh sequence runs
+    // A sequence runs from its PREA until tRFC after its REFA, and a REFA that falls due before then can wait behind
+    // it, so it is still held to the drain rule.
+    if (!eager_armed && eager_owed == 0 && !prea_open && at_cycle - last_refresh >= longint'(timing.t_rfc)) begin
+      eager_armed       = 1'b1;
+      eager_armed_cycle = at_cycle;
+    end
+
+    // Check what is owed and the next REFA's deadline
+    if (eager_armed && eager_owed > 1 && !eager_excess_reported) begin
+      report_error(name, $sformatf("refresh: %0d REFA owed with REFRESH_EAGER set, at most 1 allowed (tREFI %0d, %0d cycles after the origin)",
+                                   eager_owed, eager_interval, at_cycle - eager_origin));
+      eager_excess_reported = 1'b1;
+    end
+    if (eager_owed >= 1) begin
+      deadline = eager_deadline();
+      due      = eager_next_due();
+      if (at_cycle > deadline && eager_late_reported != eager_issued) begin
+        report_error(name, $sformatf("refresh: REFA %s not out by cycle %0d with REFRESH_EAGER set (tREFI %0d, tRFC %0d, bounds %0d after due and %0d apart)",
+                                     due == NEVER ? "carried over" : $sformatf("due in cycle %0d", due), deadline,
+                                     eager_interval, timing.t_rfc, refresh_delay_bound(timing),
+                                     refresh_spacing_bound(timing)));
+        eager_late_reported = eager_issued;
+      end
+    end
+  endfunction
+
   // Sample the DFI at each edge, then set up the cycle that begins
   always @(posedge clk) begin
     longint      sampled_cycle;
@@ -616,6 +834,7 @@
       end
       take_write_beat(sampled_cycle);
       follow_refresh(sampled_cycle);
+      follow_eager_refresh(sampled_cycle);
       if (startup_step == 0 && startup_deadline >= 0 && init_cycle >= 0 && sampled_cycle == startup_deadline + 1) begin
         report_error(name, $sformatf("no start-up PREA within %0d cycles", STARTUP_LIMIT));
       end
@@ -674,6 +893,8 @@
   function automatic void print_summary();
     $display("%s: %0d commands checked, %0d timing rules applied, %0d write beats checked, %0d REFA, %0d MWR, %0d start-up sequences",
              name, total_commands, timing_checks, beats_checked, total_refa, total_mwr, startups_done);
+    $display("%s: eager refresh, %0d REFA checked after due (worst %0d cycles), %0d while owed ones drained (worst %0d apart)",
+             name, eager_timely, eager_worst_delay, eager_drained, eager_worst_spacing);
   endfunction
 
 endmodule
diff -ruN a/tb/lpddr6_mc_tb.sv b/tb/lpddr6_mc_tb.sv
--- a/tb/lpddr6_mc_tb.sv
+++ b/tb/lpddr6_mc_tb.sv
@@ -86,6 +86,7 @@
   logic         checks_armed = 1'b0;
   logic         refresh_enabled = 1'b1;
   logic         refresh_settling = 1'b0;
+  logic         refresh_eager = 1'b0;
   logic [31:0]  timing_words [4];
   dram_timing_t bench_timing;
   string        test_name = "";
@@ -103,6 +104,9 @@
     .checks_armed      (checks_armed),
     .refresh_enabled   (refresh_enabled),
     .refresh_settling  (refresh_settling),
+    .refresh_eager     (refresh_eager),
+    .register_request  (reg_req),
+    .register_ack      (reg_ack),
     .timing            (bench_timing),
     .cmd               (dfi0_cmd),
     .bank              (dfi0_bank),
@@ -125,6 +129,9 @@
     .checks_armed      (checks_armed),
     .refresh_enabled   (refresh_enabled),
     .refresh_settling  (refresh_settling),
+    .refresh_eager     (refresh_eager),
+    .register_request  (reg_req),
+    .register_ack      (reg_ack),
     .timing            (bench_timing),
     .cmd               (dfi1_cmd),
     .bank              (dfi1_bank),
@@ -690,6 +697,7 @@
       default: begin
       end
     endcase
+    if ((address & 8'hFC) == REG_CTRL) refresh_eager = value[1];
     bench_timing = timing_from_registers(timing_words[0], timing_words[1], timing_words[2], timing_words[3]);
   endfunction
 
@@ -758,6 +766,7 @@
     timing_words[2] = TIMING2_DEFAULT;
     timing_words[3] = TIMING3_DEFAULT;
     refresh_enabled = 1'b1;
+    refresh_eager   = 1'b0;
     bench_timing    = default_timing();
   endfunction
 
@@ -1630,6 +1639,158 @@
     end
   endtask
 
+  // Background reads that keep requests waiting on both subchannels
+  // Each visit to a bank pair changes tag, so every read is a row miss and the read queue stays full.
+  logic traffic_on = 1'b0;
+  int   traffic_reads = 0;
+
+  task automatic keep_traffic(input int first_row);
+    int index;
+    index = 0;
+    while (traffic_on) begin
+      if (u_master.ar_queue.size() < 8) begin
+        read_line(data_address(1'(index % 2), 4'(2 * ((index / 2) % 8)), first_row + 4 * ((index / 16) % 4),
+                               (index / 64) % DATA_COLUMNS));
+        index++;
+        traffic_reads++;
+      end else begin
+        @(posedge clk);
+      end
+    end
+  endtask
+
+  task automatic start_traffic(input int first_row);
+    traffic_on = 1'b1;
+    $display("bench: background reads from row %0d", first_row);
+    fork
+      keep_traffic(first_row);
+    join_none
+  endtask
+
+  task automatic stop_traffic(input string what);
+    traffic_on = 1'b0;
+    wait_responses(what);
+    $display("bench: background reads stopped, %0d so far", traffic_reads);
+  endtask
+
+  // Eager refresh results of one subchannel
+  function automatic longint eager_figure(input logic sub, input string what);
+    case (what)
+      "owed":          return sub ? u_device1.eager_owed : u_device0.eager_owed;
+      "peak":          return sub ? u_device1.eager_owed_peak : u_device0.eager_owed_peak;
+      "timely":        return sub ? u_device1.eager_timely : u_device0.eager_timely;
+      "drained":       return sub ? u_device1.eager_drained : u_device0.eager_drained;
+      "delay":         return sub ? u_device1.eager_worst_delay : u_device0.eager_worst_delay;
+      "spacing":       return sub ? u_device1.eager_worst_spacing : u_device0.eager_worst_spacing;
+      "owed_at_ack":   return sub ? u_device1.owed_at_ack : u_device0.owed_at_ack;
+      "owed_at_reset": return sub ? u_device1.eager_owed_at_reset : u_device0.eager_owed_at_reset;
+      "on_at_reset":   return sub ? u_device1.eager_at_reset : u_device0.eager_at_reset;
+      "refa":          return sub ? u_device1.total_refa : u_device0.total_refa;
+      "last_refa":     return sub ? u_device1.last_refresh : u_device0.last_refresh;
+      "prea":          return sub ? u_device1.prea_count : u_device0.prea_count;
+      "last_prea":     return sub ? u_device1.last_prea : u_device0.last_prea;
+      "after_prea":    return sub ? u_device1.command_after_prea : u_device0.command_after_prea;
+      "prea_open":     return sub ? u_device1.prea_open : u_device0.prea_open;
+      "write_ack":     return sub ? u_device1.access_ack_cycle : u_device0.access_ack_cycle;
+      "cycle":         return sub ? u_device1.cycle : u_device0.cycle;
+      default:         return -1;
+    endcase
+  endfunction
+
+  function automatic void clear_eager_results();
+    u_device0.eager_timely        = 0;
+    u_device1.eager_timely        = 0;
+    u_device0.eager_drained       = 0;
+    u_device1.eager_drained       = 0;
+    u_device0.eager_worst_delay   = -1;
+    u_device1.eager_worst_delay   = -1;
+    u_device0.eager_worst_spacing = -1;
+    u_device1.eager_worst_spacing = -1;
+    u_device0.eager_owed_peak     = 0;
+    u_device1.eager_owed_peak     = 0;
+  endfunction
+
+  // Check that enough REFAs met the eager bounds on both subchannels
+  function automatic void check_eager_results(input string what, input int timely, input int drained);
+    for (int sub = 0; sub < 2; sub++) begin
+      check_count++;
+      if (eager_figure(1'(sub), "timely") < timely || eager_figure(1'(sub), "drained") < drained) begin
+        report_error("refresh", $sformatf("dfi%0d %s: %0d REFA checked after due and %0d while draining, at least %0d and %0d wanted",
+                                          sub, what, eager_figure(1'(sub), "timely"), eager_figure(1'(sub), "drained"),
+                                          timely, drained));
+      end else begin
+        report_pass("refresh", $sformatf("dfi%0d %s: %0d REFA at most %0d cycles after due (bound %0d), %0d drained at most %0d apart (bound %0d)",
+                                         sub, what, eager_figure(1'(sub), "timely"), eager_figure(1'(sub), "delay"),
+                                         refresh_delay_bound(bench_timing), eager_figure(1'(sub), "drained"),
+                                         eager_figure(1'(sub), "spacing"), refresh_spacing_bound(bench_timing)));
+      end
+    end
+  endfunction
+
+  // Wait for a PREA on a subchannel that owes at least the given number of REFAs
+  task automatic wait_refresh_start(input logic sub, input int owed, input int limit, output logic found);
+    longint count_before;
+    found = 1'b0;
+    for (int waited = 0; waited < limit && !found; waited++) begin
+      count_before = eager_figure(sub, "prea");
+      @(posedge clk);
+      found = eager_figure(sub, "prea") != count_before && eager_figure(sub, "owed") >= owed;
+    end
+  endtask
+
+  // Wait until both subchannels have refreshed and their sequences have ended
+  // A refresh decided just before a write of REFRESH_EN 0 still sends its REFA, so such writes follow this.
+  task automatic wait_both_refreshed(input int limit);
+    longint refreshes [2];
+    int     waited;
+    for (int sub = 0; sub < 2; sub++) refreshes[sub] = eager_figure(1'(sub), "refa");
+    waited = 0;
+    while ((eager_figure(1'b0, "refa") == refreshes[0] || eager_figure(1'b1, "refa") == refreshes[1]) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= limit) report_error("refresh", $sformatf("no REFA on both subchannels within %0d cycles", limit));
+    cycles(int'(bench_timing.t_rfc));
+  endtask
+
+  // Write CTRL while a refresh sequence runs, then check that the sequence still ended with its REFA
+  // The sequence is recognized by a PREA while a REFA is owed, the only PREA that the block sends after start-up.
+  task automatic write_during_refresh(input logic sub, input int owed, input logic [31:0] value, input int limit);
+    logic   found;
+    longint prea_cycle;
+    longint write_start;
+    longint refa_cycle;
+    longint ack_cycle;
+    int     waited;
+    wait_refresh_start(sub, owed, limit, found);
+    check_count++;
+    if (!found) begin
+      report_error("refresh", $sformatf("no PREA on dfi%0d with %0d REFA owed within %0d cycles", sub, owed, limit));
+      return;
+    end
+    prea_cycle  = eager_figure(sub, "last_prea");
+    write_start = eager_figure(sub, "cycle");
+    register_write(REG_CTRL, value);
+    waited = 0;
+    while (eager_figure(sub, "prea_open") != 0 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    refa_cycle = eager_figure(sub, "last_refa");
+    ack_cycle  = eager_figure(sub, "write_ack");
+    if (eager_figure(sub, "after_prea") != DFI_REFA) begin
+      report_error("refresh", $sformatf("dfi%0d: refresh sequence cut by the write of CTRL %h, PREA in cycle %0d followed by %s",
+                                        sub, value, prea_cycle,
+                                        u_device0.command_name(4'(eager_figure(sub, "after_prea")))));
+    end else if (ack_cycle < 0 || ack_cycle > refa_cycle + longint'(bench_timing.t_rfc)) begin
+      report_error("refresh", $sformatf("dfi%0d: CTRL %h acknowledged in cycle %0d, not inside the sequence of PREA %0d and REFA %0d",
+                                        sub, value, ack_cycle, prea_cycle, refa_cycle));
+    end else begin
+      report_pass("refresh", $sformatf("dfi%0d: CTRL %h written from cycle %0d and acknowledged in cycle %0d, inside the sequence of PREA %0d and REFA %0d",
+                                       sub, value, write_start, ack_cycle, prea_cycle, refa_cycle));
+    end
+  endtask
+
   // Refresh under traffic with tag misses in every bank
   task automatic test_refresh_tags();
     longint      start;
@@ -1692,6 +1853,119 @@
     end
 
     loads_after_refresh();
+    eager_refresh_under_traffic();
+  endtask
+
+  // Eager refresh under traffic, with the run's tREFI 600 and then with several REFAs owed at tREFI 1200
+  // At tREFI 1200 four owed REFAs drain at the interface's spacing before the next one falls due. The bit is set
+  // in a forced refresh, so the next due cycle is a whole tREFI away.
+  task automatic eager_refresh_under_traffic();
+    longint refreshes [2];
+    longint enabled_from;
+    longint first_refa;
+    int     interval;
+    int     waited;
+
+    wait_quiet("before eager refresh");
+    scenario_begin("REFRESH_EAGER under sustained traffic with tREFI 600 and tRFC 120");
+    interval = int'(bench_timing.t_refi);
+    register_write(REG_CTRL, 32'h3);
+    register_expect(REG_CTRL, 32'h3, "CTRL with REFRESH_EAGER");
+    clear_eager_results();
+    start_traffic(1600);
+    cycles(8 * interval);
+    stop_traffic("eager refresh under traffic");
+    check_eager_results("with tREFI 600", 6, 0);
+    scenario_end();
+
+    scenario_begin("REFRESH_EAGER with REFRESH_EN 0, then REFRESH_EN set again");
+    wait_both_refreshed(2 * interval);
+    register_write(REG_CTRL, 32'h2);
+    register_expect(REG_CTRL, 32'h2, "CTRL with REFRESH_EAGER alone");
+    for (int sub = 0; sub < 2; sub++) refreshes[sub] = eager_figure(1'(sub), "refa");
+    start_traffic(1700);
+    cycles(3 * interval);
+    check_count++;
+    if (eager_figure(1'b0, "refa") != refreshes[0] || eager_figure(1'b1, "refa") != refreshes[1]) begin
+      report_error("refresh", "REFA with REFRESH_EN 0 and REFRESH_EAGER 1");
+    end else begin
+      report_pass("refresh", $sformatf("no REFA in %0d cycles of traffic with REFRESH_EN 0 and REFRESH_EAGER 1", 3 * interval));
+    end
+
+    // Nothing is owed, so the first REFA after REFRESH_EN is set falls due a whole tREFI after the write
+    enabled_from = eager_figure(1'b0, "cycle");
+    for (int sub = 0; sub < 2; sub++) refreshes[sub] = eager_figure(1'(sub), "refa");
+    register_write(REG_CTRL, 32'h3);
+    waited = 0;
+    while ((eager_figure(1'b0, "refa") == refreshes[0] || eager_figure(1'b1, "refa") == refreshes[1]) &&
+           waited < 2 * interval) begin
+      @(posedge clk);
+      waited++;
+    end
+    for (int sub = 0; sub < 2; sub++) begin
+      first_refa = eager_figure(1'(sub), "last_refa");
+      check_count++;
+      if (eager_figure(1'(sub), "refa") == refreshes[sub]) begin
+        report_error("refresh", $sformatf("dfi%0d: no REFA within %0d cycles of REFRESH_EN set with REFRESH_EAGER", sub,
+                                          2 * interval));
+      end else if (first_refa - enabled_from < longint'(interval)) begin
+        report_error("refresh", $sformatf("dfi%0d: REFA %0d cycles after REFRESH_EN was set, before the first one fell due",
+                                          sub, first_refa - enabled_from));
+      end else begin
+        report_pass("refresh", $sformatf("dfi%0d: first REFA %0d cycles after REFRESH_EN was set", sub,
+                                         first_refa - enabled_from));
+      end
+    end
+    stop_traffic("traffic around REFRESH_EN");
+    scenario_end();
+
+    // Let REFAs pile up under traffic with the bit clear
+    wait_quiet("before tREFI 1200");
+    register_write(REG_CTRL, CTRL_DEFAULT);
+    register_write(REG_TIMING3, {16'd1200, 16'd120});
+    register_expect(REG_TIMING3, {16'd1200, 16'd120}, "TIMING3 with tREFI 1200 and tRFC 120");
+    interval = 1200;
+    scenario_begin("REFRESH_EAGER set and cleared during refresh sequences under traffic with tREFI 1200");
+    start_traffic(1800);
+    waited = 0;
+    while ((eager_figure(1'b0, "owed") < 3 || eager_figure(1'b1, "owed") < 3) && waited < 6 * interval) begin
+      @(posedge clk);
+      waited++;
+    end
+    $display("refresh_tags: %0d and %0d REFA owed after %0d cycles of traffic", eager_figure(1'b0, "owed"),
+             eager_figure(1'b1, "owed"), waited);
+    clear_eager_results();
+    write_during_refresh(1'b0, 3, 32'h3, 2 * interval);
+    for (int sub = 0; sub < 2; sub++) begin
+      check_count++;
+      if (eager_figure(1'(sub), "owed_at_ack") < 2) begin
+        report_error("refresh", $sformatf("dfi%0d owed only %0d REFA when REFRESH_EAGER was set, several wanted", sub,
+                                          eager_figure(1'(sub), "owed_at_ack")));
+      end else begin
+        report_pass("refresh", $sformatf("dfi%0d owed %0d REFA when REFRESH_EAGER was set", sub,
+                                         eager_figure(1'(sub), "owed_at_ack")));
+      end
+    end
+    cycles(4 * interval);
+    check_eager_results("after the drain", 2, 1);
+
+    // Clear the bit again, after which REFAs are put off under traffic
+    write_during_refresh(1'b1, 1, CTRL_DEFAULT, 2 * interval);
+    u_device0.eager_owed_peak = 0;
+    u_device1.eager_owed_peak = 0;
+    cycles(4 * interval);
+    for (int sub = 0; sub < 2; sub++) begin
+      check_count++;
+      if (eager_figure(1'(sub), "peak") < 2) begin
+        report_error("refresh", $sformatf("dfi%0d: at most %0d REFA owed under traffic with REFRESH_EAGER cleared, so REFAs are not put off",
+                                          sub, eager_figure(1'(sub), "peak")));
+      end else begin
+        report_pass("refresh", $sformatf("dfi%0d: REFAs put off again under traffic, up to %0d owed", sub,
+                                         eager_figure(1'(sub), "peak")));
+      end
+    end
+    stop_traffic("traffic with REFRESH_EAGER cleared");
+    scenario_end();
   endtask
 
   // Tag misses in all 32 banks, queued during a refresh so that their MRLs leave back to back
@@ -1924,6 +2198,58 @@
     scenario_begin("traffic after the resets");
     random_traffic(150, 1'b0);
     scenario_end();
+
+    eager_reset_in_traffic();
+  endtask
+
+  // Controller reset in mid-traffic with REFRESH_EAGER set, which then owes at most one REFA
+  // Background reads run through the reset, and the bit is set again after it with the default tREFI, whose
+  // origin is the end of the start-up sequence.
+  task automatic eager_reset_in_traffic();
+    logic found;
+    wait_quiet("before eager refresh");
+    register_write(REG_TIMING3, {16'd700, TIMING3_DEFAULT[15:0]});
+    register_expect(REG_TIMING3, {16'd700, TIMING3_DEFAULT[15:0]}, "TIMING3 with tREFI 700");
+    register_write(REG_CTRL, 32'h3);
+    register_expect(REG_CTRL, 32'h3, "CTRL with REFRESH_EAGER");
+
+    scenario_begin("controller reset in mid-traffic with REFRESH_EAGER set, and the bit set again after it");
+    clear_eager_results();
+    start_traffic(2800);
+    cycles(5 * 700);
+    check_eager_results("before the reset", 3, 0);
+
+    // Reset between the PREA and the REFA of a refresh, so that one REFA is still owed
+    u_device0.eager_owed_at_reset = -1;
+    u_device1.eager_owed_at_reset = -1;
+    wait_refresh_start(1'b0, 1, 2 * 700, found);
+    if (!found) report_error("reset_controller", "no refresh sequence to reset in");
+    move_off_edges(40 * period_ns);
+    controller_reset(40);
+    register_expect(REG_CTRL, CTRL_DEFAULT, "CTRL in the first cycle after the controller reset");
+    for (int sub = 0; sub < 2; sub++) begin
+      check_count++;
+      if (eager_figure(1'(sub), "on_at_reset") == 0 || eager_figure(1'(sub), "owed_at_reset") < 0) begin
+        report_error("reset_controller", $sformatf("dfi%0d: REFRESH_EAGER was not in effect at the controller reset", sub));
+      end else if (eager_figure(1'(sub), "owed_at_reset") > 1) begin
+        report_error("reset_controller", $sformatf("dfi%0d: %0d REFA owed at the controller reset with REFRESH_EAGER set, at most 1 allowed",
+                                                   sub, eager_figure(1'(sub), "owed_at_reset")));
+      end else begin
+        report_pass("reset_controller", $sformatf("dfi%0d: %0d REFA owed at the controller reset with REFRESH_EAGER set",
+                                                  sub, eager_figure(1'(sub), "owed_at_reset")));
+      end
+    end
+    wait_startup_done("the controller reset with REFRESH_EAGER set");
+
+    // Set the bit again with the default tREFI, counted from the end of the start-up sequence
+    register_expect(REG_TIMING3, TIMING3_DEFAULT, "TIMING3 after the controller reset");
+    register_write(REG_CTRL, 32'h3);
+    clear_eager_results();
+    cycles(2 * int'(bench_timing.t_refi) + 200);
+    stop_traffic("eager refresh after the controller reset");
+    check_eager_results("with the default tREFI", 2, 0);
+    register_write(REG_CTRL, CTRL_DEFAULT);
+    scenario_end();
   endtask
 
   // Register-port reset alone in mid-traffic
@@ -2030,6 +2356,29 @@
     u_master.ar_gap = 0;
     random_traffic(100, 1'b0);
     scenario_end();
+
+    // Keep REFRESH_EAGER across a register-port reset in mid-traffic
+    wait_quiet("before eager refresh");
+    register_write(REG_TIMING3, {16'd700, TIMING3_DEFAULT[15:0]});
+    register_write(REG_CTRL, 32'h3);
+    register_expect(REG_CTRL, 32'h3, "CTRL with REFRESH_EAGER");
+    scenario_begin("register-port reset in mid-traffic with REFRESH_EAGER set");
+    clear_eager_results();
+    start_traffic(3000);
+    cycles(2 * 700);
+    @(posedge reg_clk);
+    #2.3;
+    reg_rst_n = 1'b0;
+    $display("bench: reg_rst_n low with REFRESH_EAGER set, in cycle %0d", clk_cycle);
+    release_register_reset(3);
+    register_expect(REG_CTRL, 32'h3, "CTRL in the first cycle after reg_rst_n, REFRESH_EAGER kept");
+    register_expect(REG_REVISION, REVISION_VALUE, "REVISION after reg_rst_n");
+    cycles(3 * 700);
+    stop_traffic("eager refresh across reg_rst_n");
+    check_eager_results("across reg_rst_n", 4, 0);
+    register_write(REG_CTRL, CTRL_DEFAULT);
+    register_write(REG_TIMING3, TIMING3_DEFAULT);
+    scenario_end();
   endtask
 
   // Counter check with a window for refresh
@@ -2069,9 +2418,9 @@
   // Every register
   task automatic test_register_port();
     logic [31:0] value;
-    logic [7:0]  unmapped [6];
+    logic [7:0]  unmapped [5];
     watchdog_cycles = 80_000;
-    unmapped = '{8'h0C, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
+    unmapped = '{8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
     power_up(-1, 1'b0);
     cycles(40);
 
@@ -2089,9 +2438,11 @@
     register_expect(REG_META_COMMANDS, 32'h0, "META_COMMANDS");
     register_expect(REG_REFRESHES, 32'h0, "REFRESHES");
     register_expect(REG_ERRORS, 32'h0, "ERRORS");
+    register_expect(REG_REVISION, REVISION_VALUE, "REVISION");
     foreach (unmapped[index]) register_expect(unmapped[index], 32'h0, "unmapped address");
     register_expect(8'h01, ID_VALUE, "ID through byte address 01");
     register_expect(8'h13, TIMING0_DEFAULT, "TIMING0 through byte address 13");
+    register_expect(8'h0F, REVISION_VALUE, "REVISION through byte address 0F");
     check_count++;
     if (u_device0.total_commands + u_device1.total_commands != 0) begin
       report_error("register_port", "DFI commands before dfi_init_complete");
@@ -2108,7 +2459,7 @@
 
     scenario_begin("read and write of the configuration registers");
     register_write(REG_CTRL, 32'hFFFF_FFFE);
-    register_expect(REG_CTRL, 32'h0, "CTRL with refresh off");
+    register_expect(REG_CTRL, 32'h2, "CTRL with refresh off and REFRESH_EAGER set");
     $display("bench: no REFA may come with refresh off");
     cycles(4000);
     register_write(REG_TIMING0, 32'hA5C3_3C5A);
@@ -2126,7 +2477,7 @@
     register_expect(REG_TIMING0, TIMING0_DEFAULT, "TIMING0 restored");
     register_expect(REG_TIMING3, TIMING3_DEFAULT, "TIMING3 restored");
     register_write(REG_CTRL, 32'hFFFF_FFFF);
-    register_expect(REG_CTRL, 32'h1, "CTRL with refresh on, other bits reading 0");
+    register_expect(REG_CTRL, 32'h3, "CTRL with refresh and REFRESH_EAGER on, other bits reading 0");
     scenario_end();
 
     scenario_begin("writes to read-only and unmapped registers");
@@ -2137,8 +2488,9 @@
     register_write(REG_META_COMMANDS, 32'h1234);
     register_write(REG_ERRORS, 32'h77);
     register_write(8'h0C, 32'hFFFF_FFFF);
+    register_write(8'h0E, 32'h0000_0000);
     register_write(8'h40, 32'hFFFF_FFFF);
-    register_expect(8'h0C, 32'h0, "unmapped 0C after a write");
+    register_expect(REG_REVISION, REVISION_VALUE, "REVISION after a write");
     register_expect(8'h40, 32'h0, "unmapped 40 after a write");
     check_counters("after writes to them");
     scenario_end();
diff -ruN a/tb/lpddr6_tb_pkg.sv b/tb/lpddr6_tb_pkg.sv
--- a/tb/lpddr6_tb_pkg.sv
+++ b/tb/lpddr6_tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] REG_ID            = 8'h00;
   localparam logic [7:0] REG_CTRL          = 8'h04;
   localparam logic [7:0] REG_STATUS        = 8'h08;
+  localparam logic [7:0] REG_REVISION      = 8'h0C;
   localparam logic [7:0] REG_TIMING0       = 8'h10;
   localparam logic [7:0] REG_TIMING1       = 8'h14;
   localparam logic [7:0] REG_TIMING2       = 8'h18;
@@ -40,6 +41,7 @@
   // Register reset values
   localparam logic [31:0] ID_VALUE        = 32'h4C36_4D43;
   localparam logic [31:0] CTRL_DEFAULT    = 32'h0000_0001;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_0001;
   localparam logic [31:0] TIMING0_DEFAULT = 32'h0426_1010;
   localparam logic [31:0] TIMING1_DEFAULT = 32'h0908_071E;
   localparam logic [31:0] TIMING2_DEFAULT = 32'h1010_060C;
@@ -115,6 +117,29 @@
     return timing_from_registers(TIMING0_DEFAULT, TIMING1_DEFAULT, TIMING2_DEFAULT, TIMING3_DEFAULT);
   endfunction
 
+  // Longest wait for PREA after the last other command (tPRE)
+  function automatic int precharge_wait(input dram_timing_t timing);
+    int longest;
+    int write_wait;
+    write_wait = int'(timing.write_latency) + 2 + int'(timing.t_wr);
+    longest    = 8;
+    if (int'(timing.t_ras) > longest) longest = int'(timing.t_ras);
+    if (write_wait > longest) longest = write_wait;
+    if (int'(timing.t_md) > longest) longest = int'(timing.t_md);
+    if (int'(timing.t_rtp) > longest) longest = int'(timing.t_rtp);
+    return longest;
+  endfunction
+
+  // Eager refresh delay after a REFA falls due
+  function automatic int refresh_delay_bound(input dram_timing_t timing);
+    return precharge_wait(timing) + int'(timing.t_rp) + 8;
+  endfunction
+
+  // Eager refresh spacing while owed REFAs drain
+  function automatic int refresh_spacing_bound(input dram_timing_t timing);
+    return int'(timing.t_rfc) + refresh_delay_bound(timing);
+  endfunction
+
   // Report a failed check
   function automatic void report_error(input string where, input string text);
     error_count++;
