// Per-subchannel command scheduler

module bank_scheduler
  import lpddr6_mc_pkg::*;
#(
  parameter int QUEUE_LINES = 24
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  mc_timing_t            timing,
  input  logic                  refresh_enable,
  input  logic                  refresh_eager,
  input  logic                  dfi_init_complete,

  input  logic                  rq_enq_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  mc_request_t           rq_enq_request,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  wq_enq_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  mc_request_t           wq_enq_request,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            read_lookup_open,
  output logic [1:0][15:0]      read_lookup_row,
  output logic [1:0][13:0]      read_lookup_tag,
  output logic [1:0]            read_lookup_tag_valid,
  output logic [1:0]            read_lookup_dirty,
  output logic [1:0]            write_lookup_open,
  output logic [1:0][15:0]      write_lookup_row,
  output logic [1:0][13:0]      write_lookup_tag,
  output logic [1:0]            write_lookup_tag_valid,
  output logic [1:0]            write_lookup_dirty,

  input  logic [1:0]            read_offer_valid,
  input  logic [1:0]            read_offer_data,
  input  logic [1:0][4:0]       read_offer_entry,
  input  logic [1:0][31:0]      read_offer_command,
  input  logic [1:0]            write_offer_valid,
  input  logic [1:0]            write_offer_data,
  input  logic [1:0][4:0]       write_offer_entry,
  input  logic [1:0][31:0]      write_offer_command,
  output logic [1:0]            read_grant,
  output logic [1:0]            write_grant,
  output logic [1:0][STEPS-1:0] read_allow,
  output logic [1:0][STEPS-1:0] write_allow,
  input  logic [1:0]            read_pending,
  input  logic [1:0]            write_pending,
  input  logic [5:0]            write_count,
  output logic [31:0]           bank_ready_a,
  output logic [31:0]           bank_ready_b,

  input  logic [15:0]           read_pair_members,
  input  logic [15:0]           write_pair_members,
  output logic [15:0]           pair_busy,

  output logic [1:0]            write_marked,
  output logic [1:0]            view_slot,
  output logic [1:0]            view_write_back,
  output logic [1:0][1:0]       view_quarter,
  output mc_marks_t [1:0]       view_marks,
  output logic [1:0]            dirty_valid,
  output logic [1:0][3:0]       dirty_bank,
  input  logic                  marks_load,
  input  logic [4:0]            marks_bank,
  input  mc_marks_t             marks_bits,
  input  logic                  load_done,
  input  logic [4:0]            load_done_bank,
  input  logic [4:0]            fill_bank,
  output logic                  fill_slot,

  input  logic [1:0]            return_done,
  input  logic                  aperture_busy,

  output mc_issue_t [1:0]       issue,
  output logic [1:0][15:0]      event_key,
  output logic [1:0]            holds_bank,
  output logic [1:0]            holds_every_bank,
  output logic [1:0]            holds_precharge,
  output logic [1:0][3:0]       read_held_bank,
  output logic [1:0][3:0]       write_held_bank,
  output logic [1:0][3:0]       dfi_cmd,
  output logic [1:0][3:0]       dfi_bank,
  output logic [1:0][15:0]      dfi_row,
  output logic [1:0][5:0]       dfi_col,
  output logic                  startup_done,
  output logic [1:0]            refresh_issued
);

  localparam logic [5:0] DRAIN_START = 6'(QUEUE_LINES / 2);
  localparam logic [5:0] DRAIN_STOP = 6'(QUEUE_LINES / 4);
  localparam logic [3:0] READS_IN_FLIGHT = 4'd8;
  localparam logic [5:0] PASS_LIMIT = 6'd63;
  localparam logic [9:0] FAVOUR_LIMIT = 10'd1023;

  // Time the banks
  logic [31:0] open;
  logic [31:0] load_pending;
  logic [31:0] marks_valid;
  logic [31:0] held;
  logic [31:0] pre_ok;
  logic [31:0] next_ok;
  logic [1:0]  act_ok;
  logic [1:0]  read_ok;
  logic [1:0]  write_ok;
  logic [1:0]  timers_idle;

  bank_timers u_bank_timers (
    .clk       (clk),
    .reset     (reset),
    .timing    (timing),
    .issue     (issue),
    .pre_ok    (pre_ok),
    .next_ok   (next_ok),
    .act_ok    (act_ok),
    .read_ok   (read_ok),
    .write_ok  (write_ok),
    .idle      (timers_idle)
  );

  logic [1:0][1:0]       lookup_open;
  logic [1:0][1:0][15:0] lookup_row;
  logic [1:0][1:0][13:0] lookup_tag;
  logic [1:0][1:0]       lookup_tag_valid;
  logic [1:0][1:0]       lookup_dirty;

  metadata_tracker u_metadata_tracker (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .issue            (issue),
    .lookup_sub       ({wq_enq_request.sub, rq_enq_request.sub}),
    .lookup_pair      ({wq_enq_request.pair, rq_enq_request.pair}),
    .lookup_open      (lookup_open),
    .lookup_row       (lookup_row),
    .lookup_tag       (lookup_tag),
    .lookup_tag_valid (lookup_tag_valid),
    .lookup_dirty     (lookup_dirty),
    .open             (open),
    .load_pending     (load_pending),
    .marks_valid      (marks_valid),
    .held             (held),
    .write_marked     (write_marked),
    .view_slot        (view_slot),
    .view_write_back  (view_write_back),
    .view_quarter     (view_quarter),
    .view_marks       (view_marks),
    .dirty_valid      (dirty_valid),
    .dirty_bank       (dirty_bank),
    .marks_load       (marks_load),
    .marks_bank       (marks_bank),
    .marks_bits       (marks_bits),
    .load_done        (load_done),
    .load_done_bank   (load_done_bank),
    .fill_bank        (fill_bank),
    .fill_slot        (fill_slot)
  );

  assign read_lookup_open = lookup_open[0];
  assign read_lookup_row = lookup_row[0];
  assign read_lookup_tag = lookup_tag[0];
  assign read_lookup_tag_valid = lookup_tag_valid[0];
  assign read_lookup_dirty = lookup_dirty[0];
  assign write_lookup_open = lookup_open[1];
  assign write_lookup_row = lookup_row[1];
  assign write_lookup_tag = lookup_tag[1];
  assign write_lookup_tag_valid = lookup_tag_valid[1];
  assign write_lookup_dirty = lookup_dirty[1];

  // Summarize bank readiness for the entries
  // The first vector answers for steps that use the open row or loaded tag (data, ACT, aperture), the second
  // for steps that replace them (PRE, MRL, MRW). While a refresh waits for unused rows, and in the lead before
  // a refresh while a row is unused, only the first RD or WR of each of those rows stays ready. The tracker
  // marks a row used a cycle after its RD or WR leaves the DFI register, and the entries decide readiness a
  // cycle before their pick, so a row whose RD or WR is in that register counts as used here. A second RD
  // would otherwise take a place among the reads in flight that an unused row needs.
  logic [1:0]  refresh_hold;
  logic [1:0]  refresh_hold_open;
  logic [1:0]  refresh_lead;
  logic [1:0]  refresh_lead_ready;
  logic [1:0]  rows_unused;
  logic [1:0]  guard;
  logic [31:0] hold_banks;
  logic [31:0] used_now;

  for (genvar bank = 0; bank < 32; bank++) begin : g_used_now
    assign used_now[bank] = issue[bank / 16].command inside {CMD_RD, CMD_WR} && issue[bank / 16].bank == 4'(bank % 16);
  end

  assign guard = refresh_lead_ready & rows_unused;
  assign hold_banks = {{16{refresh_hold[1] | guard[1]}}, {16{refresh_hold[0] | guard[0]}}};
  assign bank_ready_a = next_ok & ((open & marks_valid & ((held & ~used_now) | ~hold_banks))
                                   | (~open & ~load_pending & ~hold_banks));
  assign bank_ready_b = ~held & ~hold_banks & ((open & pre_ok) | (~open & next_ok & ~load_pending));

  // Run start-up and refresh
  // PREA counts as a command to every bank, so a closed bank must also be past tMD.
  logic [1:0]      block;
  logic [1:0]      refresh_request;
  logic [1:0][3:0] refresh_command;
  logic [1:0][3:0] refresh_bank;
  logic [1:0]      precharge_all_ok;
  logic [1:0]      refresh_ok;
  logic [1:0]      unused_read;
  logic [1:0]      unused_write;
  logic [1:0]      unused_before;
  logic [1:0][4:0] unused_reads;
  logic [31:0]     opened_by_write;

  // Note which queue opened each row
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 32; bank++) begin
      if (issue[bank / 16].command == CMD_ACT && issue[bank / 16].bank == 4'(bank % 16)) begin
        opened_by_write[bank] <= issue[bank / 16].from_write;
      end
    end
  end

  // Count an ACT in the DFI register as an unused row, since the tracker shows it a cycle later
  for (genvar side = 0; side < 2; side++) begin : g_all_banks
    logic [15:0] unused;

    assign unused = open[16 * side +: 16] & held[16 * side +: 16];
    assign precharge_all_ok[side] = &((open[16 * side +: 16] & pre_ok[16 * side +: 16])
                                     | (~open[16 * side +: 16] & next_ok[16 * side +: 16]));
    assign refresh_ok[side] = &(~open[16 * side +: 16] & next_ok[16 * side +: 16]);
    assign unused_write[side] = |(unused & opened_by_write[16 * side +: 16])
                             || (issue[side].command == CMD_ACT && issue[side].from_write);
    assign unused_read[side] = |(unused & ~opened_by_write[16 * side +: 16])
                            || (issue[side].command == CMD_ACT && !issue[side].from_write);
    assign rows_unused[side] = unused_read[side] | unused_write[side];
    assign unused_before[side] = |unused;
    assign unused_reads[side] = 5'($countones(unused & ~opened_by_write[16 * side +: 16]))
                              + 5'(issue[side].command == CMD_ACT && !issue[side].from_write);
  end

  refresh_control u_refresh_control (
    .clk               (clk),
    .reset             (reset),
    .timing            (timing),
    .refresh_enable    (refresh_enable),
    .refresh_eager     (refresh_eager),
    .dfi_init_complete (dfi_init_complete),
    .timers_idle       (timers_idle),
    .precharge_all_ok  (precharge_all_ok),
    .refresh_ok        (refresh_ok),
    .closed_ok         (next_ok),
    .pending           (read_pending | write_pending),
    .rows_unused       (rows_unused),
    .block             (block),
    .hold              (refresh_hold),
    .hold_open         (refresh_hold_open),
    .lead              (refresh_lead),
    .lead_ready        (refresh_lead_ready),
    .request           (refresh_request),
    .request_command   (refresh_command),
    .request_bank      (refresh_bank),
    .startup_done      (startup_done),
    .refresh_issued    (refresh_issued)
  );

  // Track the DFI phase
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Reserve shadow port cycles
  // ACT and aperture reads read the shadow in their DFI cycle and may write it back two cycles later.
  // An MWR reads one cycle later and writes after its data phase. MRL data is written RL + 2 after the MRL.
  // The reservations load from the DFI command register, a cycle after the pick, to keep them out of the
  // pick loop. The checks below cover the command still in that register.
  logic [1:0]           last_mrl;
  logic [1:0]           last_read;
  logic                 last_op;
  logic                 last_image;
  logic                 last_mwr;
  logic                 op_earlier;
  logic [1:0]           image_earlier;
  logic [8:0]           mwr_count;
  logic [1:0][1:0][8:0] mrl_count;
  logic [8:0]           mrl_reach;
  logic [8:0]           mwr_reach;

  always_ff @(posedge clk) begin
    mrl_reach <= {1'b0, timing.read_latency} + 9'd3;
    mwr_reach <= {1'b0, timing.write_latency} + 9'd3;
  end

  function automatic logic mrl_write_at(input logic [1:0][1:0][8:0] counts, input logic [8:0] distance);
    logic found;
    found = 1'b0;
    for (int side = 0; side < 2; side++) begin
      for (int slot = 0; slot < 2; slot++) begin
        found = found | (counts[side][slot] == distance);
      end
    end
    return found;
  endfunction

  logic       mwr_active;
  logic       op_ok;
  logic       image_ok;
  logic       mwr_ok;
  logic [1:0] mrl_ok;

  assign mwr_active = mwr_count != 9'd0 || last_mwr;
  assign op_ok = !mwr_active && !op_earlier && !mrl_write_at(mrl_count, 9'd1) && !mrl_write_at(mrl_count, 9'd3);
  assign image_ok = op_ok && !aperture_busy && !last_image && image_earlier == 2'd0;
  assign mwr_ok = !mwr_active
               && !last_op
               && last_mrl == 2'd0
               && !mrl_write_at(mrl_count, 9'd2)
               && !mrl_write_at(mrl_count, mwr_reach);

  for (genvar side = 0; side < 2; side++) begin : g_mrl_ok
    assign mrl_ok[side] = (mrl_count[side][0] == 9'd0 || mrl_count[side][1] == 9'd0)
                       && !last_mwr
                       && !(mwr_active && mwr_count == mrl_reach);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_earlier <= 1'b0;
      image_earlier <= '0;
      mwr_count <= '0;
      mrl_count <= '0;
    end else begin
      op_earlier <= last_op;
      image_earlier <= {image_earlier[0], last_image};
      if (last_mwr) begin
        mwr_count <= mwr_reach - 9'd2;
      end else if (mwr_count != 9'd0) begin
        mwr_count <= mwr_count - 9'd1;
      end
      for (int side = 0; side < 2; side++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (last_mrl[side] && (slot == 0 ? mrl_count[side][0] == 9'd0 : mrl_count[side][0] != 9'd0)) begin
            mrl_count[side][slot] <= mrl_reach - 9'd2;
          end else if (mrl_count[side][slot] != 9'd0) begin
            mrl_count[side][slot] <= mrl_count[side][slot] - 9'd1;
          end
        end
      end
    end
  end

  // Bound reads in flight by the return queue
  // A subchannel's next data slot is two cycles away, so counting from the DFI register loses nothing.
  logic [1:0][3:0] reads_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_in_flight <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        reads_in_flight[side] <= reads_in_flight[side] + 4'(last_read[side]) - 4'(return_done[side]);
      end
    end
  end

  // Allow steps for this cycle
  // ACT and aperture reads take the slot between a subchannel's data slots, which keeps the two
  // subchannels' shadow reads in different cycles.
  // While a favoured direction waits out its turnaround, the other direction's data-slot commands are
  // held back, since each of them would start the turnaround again. The other direction's ACTs are held
  // back for the whole favour, so that they cannot reopen a bank that the favoured request has closed.
  // Around a refresh the unused rows go first instead. Their WRs go before their RDs, and the other direction
  // issues nothing meanwhile, so that each of them waits for at most one turnaround. In the lead a row is opened
  // only while no row of the other direction is unused and its direction could issue at once, so that only the
  // data commands of its own direction's new rows can go before its own.
  logic [1:0] data_slot;
  logic [1:0] favour_read;
  logic [1:0] favour_write;

  for (genvar side = 0; side < 2; side++) begin : g_allow
    logic open_slot;
    logic read_credit;
    logic mrl_allow;
    logic hold_reads;
    logic hold_writes;
    logic near_refresh;
    logic reads_wait;
    logic writes_wait;
    logic read_open_ok;
    logic write_open_ok;
    logic just_opened;

    assign data_slot[side] = phase != 1'(side);
    assign open_slot = !block[side];
    assign read_credit = reads_in_flight[side] < READS_IN_FLIGHT;
    assign mrl_allow = open_slot & data_slot[side] & read_ok[side] & read_credit & mrl_ok[side];
    assign near_refresh = refresh_lead[side] | refresh_hold[side];
    assign hold_reads = favour_write[side] & ~write_ok[side] & ~(near_refresh & rows_unused[side]);
    assign hold_writes = favour_read[side] & ~read_ok[side] & ~(near_refresh & rows_unused[side]);
    assign reads_wait = near_refresh & unused_write[side];
    assign writes_wait = near_refresh & unused_read[side] & ~unused_write[side];

    // Open a row in the lead only if its RD or WR can follow it without a wait
    // The command in the DFI register is not yet in the timers or the count of reads in flight, and each unused
    // read row will take a place in that count. The entries see the first unused row a cycle after its ACT, so
    // nothing issues in that cycle.
    assign read_open_ok = ~refresh_lead[side]
                        | (~unused_write[side] & read_ok[side] & ~(issue[side].command inside {CMD_WR, CMD_MWR})
                           & {1'b0, reads_in_flight[side]} + 5'(last_read[side]) + unused_reads[side] < 5'd6);
    assign write_open_ok = ~refresh_lead[side]
                         | (~unused_read[side] & write_ok[side] & ~(issue[side].command inside {CMD_RD, CMD_MRL}));
    assign just_opened = refresh_lead[side] && issue[side].command == CMD_ACT && !unused_before[side];

    assign read_allow[side][STEP_DATA] = open_slot & data_slot[side] & read_ok[side] & read_credit & ~hold_reads & ~reads_wait
                                         & ~just_opened;
    assign read_allow[side][STEP_PRE] = open_slot & ~just_opened;
    assign read_allow[side][STEP_ACT] = open_slot & ~data_slot[side] & act_ok[side] & op_ok & ~refresh_hold[side] & ~refresh_hold_open[side]
                                         & read_open_ok & ~favour_write[side];
    assign read_allow[side][STEP_MRL] = mrl_allow & ~hold_reads & ~reads_wait & ~just_opened;
    assign read_allow[side][STEP_MRW] = open_slot & ~just_opened;
    assign read_allow[side][STEP_APER] = open_slot & ~data_slot[side] & image_ok & ~just_opened;

    assign write_allow[side][STEP_DATA] = open_slot & data_slot[side] & write_ok[side] & ~hold_writes & ~writes_wait
                                          & ~just_opened;
    assign write_allow[side][STEP_PRE] = read_allow[side][STEP_PRE];
    assign write_allow[side][STEP_ACT] = open_slot & ~data_slot[side] & act_ok[side] & op_ok & ~refresh_hold[side] & ~refresh_hold_open[side]
                                          & write_open_ok & ~favour_read[side];
    assign write_allow[side][STEP_MRL] = mrl_allow & ~reads_wait & ~just_opened;
    assign write_allow[side][STEP_MRW] = read_allow[side][STEP_MRW];
    assign write_allow[side][STEP_APER] = open_slot & data_slot[side] & write_ok[side] & mwr_ok & ~hold_writes & ~writes_wait
                                          & ~just_opened;
  end

  // Drain writes in batches
  logic prefer_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_write <= 1'b0;
    end else if (write_count >= DRAIN_START) begin
      prefer_write <= 1'b1;
    end else if (write_count <= DRAIN_STOP) begin
      prefer_write <= 1'b0;
    end
  end

  // Favour a direction that the pick keeps passing over
  // Each subchannel counts the commands it gives one direction while the other has a request waiting and
  // issues no data command. At the limit every offer of the waiting direction goes first until one of its
  // data commands issues. A waiting request can depend on an older one of the other direction, so the
  // favour also ends after 1,024 cycles.
  logic [1:0] read_taken;
  logic [1:0] write_taken;
  logic [1:0] read_data_taken;
  logic [1:0] write_data_taken;

  for (genvar side = 0; side < 2; side++) begin : g_favour
    logic [5:0] read_passed;
    logic [5:0] write_passed;
    logic [9:0] favoured_for;
    logic       expired;
    logic       favour_read_next;
    logic       favour_write_next;

    assign expired = favoured_for == FAVOUR_LIMIT;

    always_comb begin
      favour_read_next = favour_read[side];
      favour_write_next = favour_write[side];
      if (read_data_taken[side] || !read_pending[side] || expired) begin
        favour_read_next = 1'b0;
      end else if (!favour_write[side] && write_taken[side] && read_passed == PASS_LIMIT) begin
        favour_read_next = 1'b1;
      end
      if (write_data_taken[side] || !write_pending[side] || expired) begin
        favour_write_next = 1'b0;
      end else if (!favour_read[side] && read_taken[side] && write_passed == PASS_LIMIT) begin
        favour_write_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_passed <= '0;
        write_passed <= '0;
        favoured_for <= '0;
        favour_read[side] <= 1'b0;
        favour_write[side] <= 1'b0;
      end else begin
        favoured_for <= favour_read[side] || favour_write[side] ? favoured_for + 10'd1 : 10'd0;
        if (read_data_taken[side] || !read_pending[side] || favour_read[side] || favour_write[side]) begin
          read_passed <= '0;
        end else if (write_taken[side]) begin
          read_passed <= read_passed + 6'd1;
        end
        if (write_data_taken[side] || !write_pending[side] || favour_read[side] || favour_write[side]) begin
          write_passed <= '0;
        end else if (read_taken[side]) begin
          write_passed <= write_passed + 6'd1;
        end
        favour_read[side] <= favour_read_next;
        favour_write[side] <= favour_write_next;
      end
    end
  end

  // Choose one command per subchannel
  mc_issue_t [1:0] issue_next;
  logic [1:0][3:0] dfi_cmd_next;
  logic [1:0][3:0] dfi_bank_next;

  // Decode each offer beside the choice, so that the classes below need not wait for the chosen code
  logic [1:0] next_holds_bank;
  logic [1:0] next_holds_every_bank;
  logic [1:0] next_holds_precharge;
  logic [1:0] next_mrl;
  logic [1:0] next_read;
  logic [1:0] next_op;
  logic [1:0] next_image;
  logic [1:0] next_mwr;

  for (genvar side = 0; side < 2; side++) begin : g_choose
    logic        read_data;
    logic        write_data;
    logic        read_prep;
    logic        write_prep;
    logic        take_write;
    logic        take_read;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] offer;
    // verilator lint_on UNUSEDSIGNAL
    logic [4:0]  entry;
    logic [3:0]  command;
    logic [3:0]  read_code;
    logic [3:0]  write_code;

    assign read_data = read_offer_valid[side] & read_offer_data[side];
    assign write_data = write_offer_valid[side] & write_offer_data[side];
    assign read_prep = read_offer_valid[side] & ~read_offer_data[side];
    assign write_prep = write_offer_valid[side] & ~write_offer_data[side];

    // Prefer the favoured direction, then hits, then the drain direction
    always_comb begin
      take_write = 1'b0;
      take_read = 1'b0;
      if (refresh_request[side]) begin
        take_write = 1'b0;
        take_read = 1'b0;
      end else if (favour_read[side] & read_offer_valid[side]) begin
        take_read = 1'b1;
      end else if (favour_write[side] & write_offer_valid[side]) begin
        take_write = 1'b1;
      end else if (read_data | write_data) begin
        take_write = write_data & (~read_data | prefer_write);
        take_read = ~take_write;
      end else if (read_prep | write_prep) begin
        take_write = write_prep & (~read_prep | prefer_write);
        take_read = ~take_write;
      end
    end

    assign read_grant[side] = take_read;
    assign write_grant[side] = take_write;
    assign read_taken[side] = take_read;
    assign write_taken[side] = take_write;
    assign read_data_taken[side] = take_read & read_data;
    assign write_data_taken[side] = take_write & write_data;
    assign offer = take_write ? write_offer_command[side] : take_read ? read_offer_command[side] : 32'd0;
    assign entry = take_write ? write_offer_entry[side] : read_offer_entry[side];
    assign command = refresh_request[side] ? refresh_command[side] : offer[31:28];

    always_comb begin
      issue_next[side].command = command;
      issue_next[side].bank = refresh_request[side] ? refresh_bank[side] : offer[27:24];
      issue_next[side].row = offer[23:8];
      issue_next[side].col = offer[7:2];
      issue_next[side].from_write = take_write;
      issue_next[side].entry = entry;
      issue_next[side].burst = offer[24];
    end

    // Send an aperture read to the DFI as a NOP
    assign dfi_cmd_next[side] = offer[1] ? CMD_NOP : command;
    assign dfi_bank_next[side] = offer[1] ? 4'd0 : issue_next[side].bank;

    // Classify the chosen command
    // A data offer is a RD or WR and any other queue offer acts on its bank alone. Of the refresh
    // sequence's commands only MRW names a bank.
    assign read_code = read_offer_command[side][31:28];
    assign write_code = write_offer_command[side][31:28];
    assign next_holds_bank[side] = (take_read & ~read_data)
                                 | (take_write & ~write_data)
                                 | (refresh_request[side] && refresh_command[side] == CMD_MRW);
    assign next_holds_every_bank[side] = refresh_request[side] && refresh_command[side] != CMD_MRW;
    assign next_holds_precharge[side] = (take_read & read_data) | (take_write & write_data);
    assign next_mrl[side] = (take_read && read_code == CMD_MRL) || (take_write && write_code == CMD_MRL);
    assign next_read[side] = (take_read & read_data) | next_mrl[side];
    assign next_op[side] = (take_read && (read_code == CMD_ACT || read_code == OP_IMAGE))
                        || (take_write && write_code == CMD_ACT);
    assign next_image[side] = take_read & read_offer_command[side][1];
    assign next_mwr[side] = take_write && write_code == CMD_MWR;
  end

  // Register the DFI command
  logic [1:0][3:0] issue_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      dfi_cmd <= '0;
      dfi_bank <= '0;
      dfi_row <= '0;
      dfi_col <= '0;
      issue_command <= '0;
    end else begin
      dfi_cmd <= dfi_cmd_next;
      dfi_bank <= dfi_bank_next;
      for (int side = 0; side < 2; side++) begin
        dfi_row[side] <= issue_next[side].row;
        dfi_col[side] <= issue_next[side].col;
        issue_command[side] <= issue_next[side].command;
      end
    end
  end

  // Register the command classes with the command
  // The queue entries test the holds beside their bank in the pick, and the shadow reservations use the
  // rest, so both come from flops rather than from a decode of the command register.
  always_ff @(posedge clk) begin
    if (reset) begin
      holds_bank <= '0;
      holds_every_bank <= '0;
      holds_precharge <= '0;
      last_mrl <= '0;
      last_read <= '0;
      last_op <= 1'b0;
      last_image <= 1'b0;
      last_mwr <= 1'b0;
    end else begin
      holds_bank <= next_holds_bank;
      holds_every_bank <= next_holds_every_bank;
      holds_precharge <= next_holds_precharge;
      last_mrl <= next_mrl;
      last_read <= next_read;
      last_op <= |next_op;
      last_image <= |next_image;
      last_mwr <= |next_mwr;
    end
  end

  // Copy the commanded bank for each queue
  // The copies keep the fan-out of the bank in the pick loop to one queue's entries.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      read_held_bank[side] <= issue_next[side].bank;
      write_held_bank[side] <= issue_next[side].bank;
    end
  end

  // Keep an internal copy of the command
  // It keeps the bank of an aperture read, which the DFI does not see.
  logic [1:0][3:0] issue_bank;
  logic [1:0]      issue_from_write;
  logic [1:0][4:0] issue_entry;
  logic [1:0]      issue_burst;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      issue_bank[side] <= issue_next[side].bank;
      issue_from_write[side] <= issue_next[side].from_write;
      issue_entry[side] <= issue_next[side].entry;
      issue_burst[side] <= issue_next[side].burst;
    end
  end

  // Key the command for the entries' row and tag compares
  for (genvar side = 0; side < 2; side++) begin : g_key
    assign event_key[side] = issue[side].command == CMD_MRL ? {dfi_row[side][11:0], dfi_col[side][1:0], 2'b00}
                                                            : dfi_row[side];
  end

  for (genvar side = 0; side < 2; side++) begin : g_issue
    assign issue[side].command = issue_command[side];
    assign issue[side].bank = issue_bank[side];
    assign issue[side].row = dfi_row[side];
    assign issue[side].col = dfi_col[side];
    assign issue[side].from_write = issue_from_write[side];
    assign issue[side].entry = issue_entry[side];
    assign issue[side].burst = issue_burst[side];
  end

  // Hold aperture requests behind older data requests of their bank pair
  // A data request enqueued in this cycle counts before it has a flop of its own.
  logic [15:0] joining;

  for (genvar pair = 0; pair < 16; pair++) begin : g_joining
    assign joining[pair] = (rq_enq_valid && rq_enq_request.kind == REQ_DATA && {rq_enq_request.sub, rq_enq_request.pair} == 4'(pair))
                        || (wq_enq_valid && wq_enq_request.kind == REQ_DATA && {wq_enq_request.sub, wq_enq_request.pair} == 4'(pair));
  end

  assign pair_busy = read_pair_members | write_pair_members | joining;

endmodule
