// Behavioural LPDDR6 subchannel

`timescale 1ns/1ps

module lpddr6_device
  import lpddr6_tb_pkg::*;
#(
  parameter bit SUBCHANNEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dfi_init_complete,
  input  logic         checks_armed,
  input  logic         refresh_enabled,
  input  logic         refresh_settling,
  input  dram_timing_t timing,
  input  logic [3:0]   cmd,
  input  logic [3:0]   bank,
  input  logic [15:0]  row,
  input  logic [5:0]   col,
  input  logic [127:0] wrdata,
  input  logic [15:0]  wrdata_mask,
  input  logic [7:0]   wrmeta,
  input  logic [7:0]   wrmeta_mask,
  input  logic         wrdata_en,
  output logic [127:0] rddata,
  output logic [7:0]   rdmeta,
  output logic         rddata_valid
);

  localparam longint NEVER = -64'sd1_000_000;
  localparam int     POSTPONE_LIMIT = 8;
  localparam int     T_CCD = 2;
  localparam int     STARTUP_LIMIT = 300;

  typedef struct {
    longint       first_cycle;
    longint       command_cycle;
    logic         is_mwr;
    logic [3:0]   bank;
    logic [15:0]  row;
    logic [5:0]   col;
    logic [127:0] data_low;
    logic [15:0]  mask_low;
    logic [7:0]   meta_low;
    logic [7:0]   meta_mask_low;
    logic         lost;
  } write_phase_t;

  typedef struct {
    longint       first_cycle;
    logic [255:0] data;
    logic [15:0]  meta;
  } read_phase_t;

  string name;

  // Storage
  logic [255:0] data_array [logic [31:0]];
  logic [255:0] meta_array [logic [31:0]];
  logic [255:0] meta_register [16];
  logic         register_loaded [16];
  logic [15:0]  register_row [16];
  logic [1:0]   register_offset [16];

  // Bank state and command history
  logic         bank_open [16];
  logic [15:0]  open_row [16];
  longint       act_cycle [16];
  longint       precharge_cycle [16];
  longint       read_cycle [16];
  longint       write_end_cycle [16];
  longint       meta_cycle [16];
  longint       register_busy_until [16];
  longint       act_times [$];
  longint       last_act = NEVER;
  longint       last_refresh = NEVER;
  longint       last_read_any = NEVER;
  longint       write_end_any = NEVER;
  longint       last_data_command = NEVER;

  // Cycle 0 begins at the second edge that samples rst_n high
  longint       cycle = 0;
  longint       phase_cycle = -1;
  logic [1:0]   reset_stages = 2'b00;
  int           reset_cycles = 2;

  // Start-up sequence after each controller reset
  int           startup_step = 0;
  logic [15:0]  startup_mrw = '0;
  int           startups_done = 0;
  longint       init_cycle = -1;
  longint       startup_deadline = -1;

  // Refresh accounting
  logic         refresh_tracking = 1'b0;
  longint       refresh_origin = 0;
  int           refreshes_since_origin = 0;
  logic [15:0]  refresh_interval = '0;

  // Data phases in flight
  write_phase_t write_phases [$];
  read_phase_t  read_phases [$];

  // Counts since the latest controller reset, and over the run
  int           count_rd = 0;
  int           count_wr = 0;
  int           count_meta = 0;
  int           count_refa = 0;
  int           total_commands = 0;
  int           total_refa = 0;
  int           total_mwr = 0;
  int           timing_checks = 0;
  int           beats_checked = 0;
  int           mrl_per_bank [16];

  initial begin
    name = $sformatf("dfi%0d", SUBCHANNEL);
    for (int index = 0; index < 16; index++) begin
      meta_register[index]       = '0;
      register_loaded[index]     = 1'b0;
      register_row[index]        = '0;
      register_offset[index]     = '0;
      bank_open[index]           = 1'b0;
      open_row[index]            = '0;
      act_cycle[index]           = NEVER;
      precharge_cycle[index]     = NEVER;
      read_cycle[index]          = NEVER;
      write_end_cycle[index]     = NEVER;
      meta_cycle[index]          = NEVER;
      register_busy_until[index] = NEVER;
      mrl_per_bank[index]        = 0;
    end
    rddata       = '0;
    rdmeta       = '0;
    rddata_valid = 1'b0;
  end

  // Take the preload first, because Verilator returns zero from a lookup that picks between an array entry and a
  // function call.
  function automatic logic [255:0] read_data(input logic [31:0] key);
    logic [255:0] value;
    value = preload_data(key);
    if (data_array.exists(key)) value = data_array[key];
    return value;
  endfunction

  function automatic logic [255:0] read_meta(input logic [31:0] key);
    logic [255:0] value;
    value = preload_meta(key);
    if (meta_array.exists(key)) value = meta_array[key];
    return value;
  endfunction

  function automatic string command_name(input logic [3:0] code);
    case (code)
      DFI_NOP:  return "NOP";
      DFI_ACT:  return "ACT";
      DFI_RD:   return "RD";
      DFI_WR:   return "WR";
      DFI_PRE:  return "PRE";
      DFI_PREA: return "PREA";
      DFI_REFA: return "REFA";
      DFI_MRL:  return "MRL";
      DFI_MRW:  return "MRW";
      DFI_MWR:  return "MWR";
      default:  return $sformatf("reserved %0d", code);
    endcase
  endfunction

  // Check one minimum distance between two commands
  function automatic void require_gap(input string rule, input string what, input longint from_cycle,
                                      input longint at_cycle, input int minimum);
    timing_checks++;
    if (at_cycle - from_cycle < minimum) begin
      report_error(name, $sformatf("%s violated: %s %0d cycles after the earlier command, needs %0d",
                                   rule, what, at_cycle - from_cycle, minimum));
    end
  endfunction

  // Check the wait after a metadata command
  function automatic void check_bank_quiet(input logic [3:0] target, input string what, input longint at_cycle);
    require_gap("tMD", what, meta_cycle[target], at_cycle, int'(timing.t_md));
  endfunction

  // Check a bank's metadata register is not still loading or taking MWR data
  function automatic void check_register_idle(input logic [3:0] target, input string what, input longint at_cycle);
    if (at_cycle < register_busy_until[target]) begin
      report_error(name, $sformatf("%s while the bank's MRL or MWR data is still in flight (until cycle %0d)", what,
                                   register_busy_until[target]));
    end
  endfunction

  function automatic void check_closing(input logic [3:0] target, input string what, input longint at_cycle);
    check_bank_quiet(target, what, at_cycle);
    require_gap("tWR", what, write_end_cycle[target], at_cycle, int'(timing.t_wr));
    if (bank_open[target]) begin
      require_gap("tRAS", what, act_cycle[target], at_cycle, int'(timing.t_ras));
      require_gap("tRTP", what, read_cycle[target], at_cycle, int'(timing.t_rtp));
    end
    bank_open[target]       = 1'b0;
    precharge_cycle[target] = at_cycle;
  endfunction

  function automatic void require_closed(input logic [3:0] target, input string what);
    if (bank_open[target]) begin
      report_error(name, $sformatf("%s while row %0h of bank %0d is open", what, open_row[target], target));
    end
  endfunction

  // The open row's tag must be the one in the metadata register
  function automatic void require_register_for_row(input logic [3:0] target, input string what);
    logic [15:0] wanted_row;
    logic [1:0]  wanted_offset;
    wanted_row    = {4'd0, open_row[target][15:4]};
    wanted_offset = open_row[target][3:2];
    if (!register_loaded[target] || register_row[target] != wanted_row || register_offset[target] != wanted_offset) begin
      report_error(name, $sformatf("%s to bank %0d row %0h, but its metadata register holds %s, not row %0h column %0d",
                                   what, target, open_row[target],
                                   register_loaded[target] ? $sformatf("row %0h column %0d", register_row[target],
                                                                       METADATA_FIRST + register_offset[target])
                                                           : "nothing",
                                   wanted_row, METADATA_FIRST + wanted_offset));
    end
  endfunction

  // Check that unused command fields are zero
  function automatic void check_unused_fields(input string what);
    logic bank_used;
    logic row_used;
    logic col_used;
    bank_used = cmd inside {DFI_ACT, DFI_RD, DFI_WR, DFI_PRE, DFI_MRL, DFI_MRW, DFI_MWR};
    row_used  = cmd inside {DFI_ACT, DFI_MRL};
    col_used  = cmd inside {DFI_RD, DFI_WR, DFI_MRL};
    if ((!bank_used && bank !== 4'd0) || (!row_used && row !== 16'd0) || (!col_used && col !== 6'd0)) begin
      report_error(name, $sformatf("%s with unused fields not zero (bank %h row %h col %h)", what, bank, row, col));
    end
    if ((bank_used && $isunknown(bank)) || (row_used && $isunknown(row)) || (col_used && $isunknown(col))) begin
      report_error(name, $sformatf("%s with unknown bank, row or column", what));
    end
  endfunction

  // Track the start-up PREA and MRW sequence
  function automatic void follow_startup(input logic [3:0] code, input logic [3:0] target, input longint at_cycle);
    if (startup_step == 0) begin
      if (code == DFI_PREA) begin
        startup_step = 1;
      end else begin
        report_error(name, $sformatf("%s before the start-up PREA", command_name(code)));
      end
    end else if (startup_step == 1) begin
      if (code == DFI_MRW) begin
        startup_mrw[target] = 1'b1;
        if (&startup_mrw) begin
          startup_step = 2;
          startups_done++;
          refresh_tracking = 1'b0;
          report_pass(name, $sformatf("start-up PREA then MRW to all 16 banks before any other command, done in cycle %0d",
                                      at_cycle));
        end
      end else begin
        report_error(name, $sformatf("%s before MRW reached every bank (done: %04h)", command_name(code), startup_mrw));
      end
    end
  endfunction

  // Execute and check one command
  task automatic take_command(input longint at_cycle, input longint at_phase, input logic in_reset);
    string        what;
    logic [31:0]  key;
    logic [3:0]   m_field;
    write_phase_t write_phase;
    read_phase_t  read_phase;
    logic         data_command;

    what = $sformatf("%s bank %0d", command_name(cmd), bank);
    total_commands++;
    if (verbose) $display("%s: cycle %0d (%0d after reset) %s row %h col %0d", name, at_cycle, at_phase, what, row, col);

    // Catch commands that must not go out
    if (in_reset) begin
      report_error(name, $sformatf("%s issued while the controller was in reset, after the first cycle of the reset",
                                   what));
    end
    if (dfi_init_complete !== 1'b1) begin
      report_error(name, $sformatf("%s issued before dfi_init_complete", what));
    end
    if (cmd > DFI_MWR) begin
      report_error(name, $sformatf("reserved command code %0d", cmd));
      return;
    end
    if (startup_step < 2) follow_startup(cmd, bank, at_cycle);
    check_unused_fields(what);

    // Apply the subchannel-wide rules
    require_gap("tRFC", what, last_refresh, at_cycle, int'(timing.t_rfc));
    data_command = (cmd == DFI_RD || cmd == DFI_WR || cmd == DFI_MRL || cmd == DFI_MWR);
    if (data_command) begin
      if (at_phase < 0 || at_phase[0] != SUBCHANNEL) begin
        report_error(name, $sformatf("%s in cycle %0d after reset, the wrong phase for subchannel %0d",
                                     what, at_phase, SUBCHANNEL));
      end
      require_gap("tCCD", what, last_data_command, at_cycle, T_CCD);
      last_data_command = at_cycle;
    end

    case (cmd)
      DFI_ACT: begin
        require_closed(bank, what);
        check_bank_quiet(bank, what, at_cycle);
        check_register_idle(bank, what, at_cycle);
        require_gap("tRP", what, precharge_cycle[bank], at_cycle, int'(timing.t_rp));
        require_gap("tRRD", what, last_act, at_cycle, int'(timing.t_rrd));
        if (act_times.size() >= 4) begin
          require_gap("tFAW", what, act_times[act_times.size() - 4], at_cycle, int'(timing.t_faw));
        end
        act_times.push_back(at_cycle);
        if (act_times.size() > 4) void'(act_times.pop_front());
        last_act        = at_cycle;
        bank_open[bank] = 1'b1;
        open_row[bank]  = row;
        act_cycle[bank] = at_cycle;
      end

      DFI_RD: begin
        check_bank_quiet(bank, what, at_cycle);
        if (!bank_open[bank]) begin
          report_error(name, $sformatf("%s to a precharged bank", what));
        end else begin
          require_gap("tRCD", what, act_cycle[bank], at_cycle, int'(timing.t_rcd));
          require_register_for_row(bank, what);
        end
        require_gap("tWTR", what, write_end_any, at_cycle, int'(timing.t_wtr));
        if (col >= DATA_COLUMNS) report_error(name, $sformatf("%s to metadata column %0d", what, col));
        key     = data_key(SUBCHANNEL, bank, open_row[bank], col);
        m_field = {open_row[bank][1:0], col[5:4]};
        read_phase.first_cycle = at_cycle + longint'(timing.read_latency);
        read_phase.data        = read_data(key);
        read_phase.meta        = meta_register[bank][16*m_field +: 16];
        schedule_read(read_phase, what);
        read_cycle[bank] = at_cycle;
        last_read_any    = at_cycle;
        count_rd++;
      end

      DFI_WR: begin
        check_bank_quiet(bank, what, at_cycle);
        if (!bank_open[bank]) begin
          report_error(name, $sformatf("%s to a precharged bank", what));
        end else begin
          require_gap("tRCD", what, act_cycle[bank], at_cycle, int'(timing.t_rcd));
          require_register_for_row(bank, what);
        end
        require_gap("tRTW", what, last_read_any, at_cycle, int'(timing.t_rtw));
        if (col >= DATA_COLUMNS) report_error(name, $sformatf("%s to metadata column %0d", what, col));
        m_field                   = {open_row[bank][1:0], col[5:4]};
        write_phase               = '{default: '0};
        write_phase.first_cycle   = at_cycle + longint'(timing.write_latency);
        write_phase.command_cycle = at_cycle;
        write_phase.is_mwr        = 1'b0;
        write_phase.bank          = bank;
        write_phase.row           = open_row[bank];
        write_phase.col           = col;
        schedule_write(write_phase, what);
        write_end_cycle[bank] = at_cycle + longint'(timing.write_latency) + 2;
        write_end_any         = write_end_cycle[bank];
        count_wr++;
      end

      DFI_PRE: begin
        check_closing(bank, what, at_cycle);
      end

      DFI_PREA: begin
        for (int index = 0; index < 16; index++) begin
          check_closing(4'(index), $sformatf("PREA (bank %0d)", index), at_cycle);
        end
      end

      DFI_REFA: begin
        if (!refresh_enabled && !refresh_settling) report_error(name, "REFA while CTRL.REFRESH_EN is 0");
        for (int index = 0; index < 16; index++) begin
          require_closed(4'(index), "REFA");
          check_bank_quiet(4'(index), $sformatf("REFA (bank %0d)", index), at_cycle);
          require_gap("tRP", $sformatf("REFA (bank %0d)", index), precharge_cycle[index], at_cycle,
                      int'(timing.t_rp));
        end
        last_refresh = at_cycle;
        refreshes_since_origin++;
        count_refa++;
        total_refa++;
      end

      DFI_MRL: begin
        require_closed(bank, what);
        check_bank_quiet(bank, what, at_cycle);
        check_register_idle(bank, what, at_cycle);
        require_gap("tRP", what, precharge_cycle[bank], at_cycle, int'(timing.t_rp));
        require_gap("tWTR", what, write_end_any, at_cycle, int'(timing.t_wtr));
        if (col < METADATA_FIRST) begin
          report_error(name, $sformatf("%s row %0h from data column %0d", what, row, col));
        end
        if (register_loaded[bank] &&
            meta_register[bank] != read_meta(meta_key(SUBCHANNEL, bank, register_row[bank], register_offset[bank]))) begin
          report_error(name, $sformatf("%s drops changes to the metadata register loaded from row %0h column %0d, never written back by MRW",
                                       what, register_row[bank], METADATA_FIRST + register_offset[bank]));
        end
        key                   = meta_key(SUBCHANNEL, bank, row, col[1:0]);
        meta_register[bank]   = read_meta(key);
        register_loaded[bank] = 1'b1;
        register_row[bank]    = row;
        register_offset[bank] = col[1:0];
        read_phase.first_cycle = at_cycle + longint'(timing.read_latency);
        read_phase.data        = meta_register[bank];
        read_phase.meta        = 16'($urandom);
        schedule_read(read_phase, what);
        meta_cycle[bank]          = at_cycle;
        register_busy_until[bank] = read_phase.first_cycle + 2;
        last_read_any             = at_cycle;
        mrl_per_bank[bank]++;
        count_meta++;
      end

      DFI_MRW: begin
        require_closed(bank, what);
        check_bank_quiet(bank, what, at_cycle);
        check_register_idle(bank, what, at_cycle);
        require_gap("tRP", what, precharge_cycle[bank], at_cycle, int'(timing.t_rp));
        if (register_loaded[bank]) begin
          meta_array[meta_key(SUBCHANNEL, bank, register_row[bank], register_offset[bank])] = meta_register[bank];
        end
        meta_cycle[bank] = at_cycle;
        count_meta++;
      end

      DFI_MWR: begin
        require_closed(bank, what);
        check_bank_quiet(bank, what, at_cycle);
        check_register_idle(bank, what, at_cycle);
        require_gap("tRP", what, precharge_cycle[bank], at_cycle, int'(timing.t_rp));
        require_gap("tRTW", what, last_read_any, at_cycle, int'(timing.t_rtw));
        if (!register_loaded[bank]) begin
          report_error(name, $sformatf("%s while its metadata register holds no loaded location", what));
        end
        write_phase               = '{default: '0};
        write_phase.first_cycle   = at_cycle + longint'(timing.write_latency);
        write_phase.command_cycle = at_cycle;
        write_phase.is_mwr        = 1'b1;
        write_phase.bank          = bank;
        schedule_write(write_phase, what);
        write_end_any             = at_cycle + longint'(timing.write_latency) + 2;
        meta_cycle[bank]          = at_cycle;
        register_busy_until[bank] = write_end_any;
        count_meta++;
        total_mwr++;
      end

      default: begin
      end
    endcase
  endtask

  function automatic void schedule_read(input read_phase_t phase, input string what);
    if (read_phases.size() > 0 && phase.first_cycle <= read_phases[$].first_cycle + 1) begin
      report_error(name, $sformatf("%s: its read data would overlap the previous burst", what));
      return;
    end
    read_phases.push_back(phase);
  endfunction

  function automatic void schedule_write(input write_phase_t phase, input string what);
    if (write_phases.size() > 0 && phase.first_cycle <= write_phases[$].first_cycle + 1) begin
      report_error(name, $sformatf("%s: its write data would overlap the previous burst", what));
      return;
    end
    write_phases.push_back(phase);
  endfunction

  // Check and store one write data beat
  function automatic void take_write_beat(input longint at_cycle);
    write_phase_t phase;
    logic         expected;
    logic         second;
    logic [15:0]  meta_mask_expected;
    logic [31:0]  key;
    logic [255:0] merged;
    logic [31:0]  byte_mask;
    logic [15:0]  meta_bits;
    logic [15:0]  meta_mask;
    logic [3:0]   m_field;

    while (write_phases.size() > 0 && write_phases[0].first_cycle + 1 < at_cycle) begin
      report_error(name, "a write data phase passed unseen");
      void'(write_phases.pop_front());
    end
    expected = write_phases.size() > 0 && write_phases[0].first_cycle <= at_cycle;
    second   = expected && write_phases[0].first_cycle + 1 == at_cycle;

    if ($isunknown(wrdata_en)) begin
      report_error(name, "wrdata_en is unknown");
      return;
    end
    if (wrdata_en != expected && !expected) begin
      report_error(name, "wrdata_en outside every write data phase");
    end else if (wrdata_en != expected) begin
      report_error(name, $sformatf("no wrdata_en in beat %0d of the data phase of the %s bank %0d in cycle %0d", second,
                                   command_name(write_phases[0].is_mwr ? DFI_MWR : DFI_WR), write_phases[0].bank,
                                   write_phases[0].command_cycle));
    end
    if (!expected) begin
      if (!wrdata_en && {wrdata, wrdata_mask, wrmeta, wrmeta_mask} !== '0) begin
        report_error(name, "write lanes not zero outside the write beats");
      end
      return;
    end

    // A burst that misses a beat writes nothing, so that later reads show the write as lost
    if (!wrdata_en || write_phases[0].lost) begin
      write_phases[0].lost = 1'b1;
      if (second) void'(write_phases.pop_front());
      return;
    end

    phase = write_phases[0];
    beats_checked++;
    if ($isunknown({wrdata, wrdata_mask, wrmeta, wrmeta_mask})) begin
      report_error(name, $sformatf("unknown bits on the write lanes in beat %0d of %s bank %0d", second,
                                   phase.is_mwr ? "MWR" : "WR", phase.bank));
    end

    // Check the mask forms of each command
    if (phase.is_mwr) begin
      if (wrdata_mask != 16'h0000 || wrmeta_mask != 8'hFF) begin
        report_error(name, $sformatf("MWR beat %0d with wrdata_mask %h and wrmeta_mask %h, expected 0000 and ff",
                                     second, wrdata_mask, wrmeta_mask));
      end
    end else begin
      meta_mask_expected = ~(16'h0001 << phase.col[3:0]);
      if (wrmeta != 8'h00 || wrmeta_mask != meta_mask_expected[8*second +: 8]) begin
        report_error(name, $sformatf("WR column %0d beat %0d with wrmeta %h mask %h, expected 00 mask %h",
                                     phase.col, second, wrmeta, wrmeta_mask, meta_mask_expected[8*second +: 8]));
      end
      m_field = {phase.row[1:0], phase.col[5:4]};
      if (meta_register[phase.bank][16*m_field + int'(phase.col[3:0])] && wrdata_mask != 16'h0000) begin
        report_error(name, $sformatf("WR bank %0d row %0h column %0d masks bytes of a marked burst (beat %0d mask %h)",
                                     phase.bank, phase.row, phase.col, second, wrdata_mask));
      end
    end

    if (!second) begin
      write_phases[0].data_low      = wrdata;
      write_phases[0].mask_low      = wrdata_mask;
      write_phases[0].meta_low      = wrmeta;
      write_phases[0].meta_mask_low = wrmeta_mask;
      return;
    end

    // Complete the burst at its second beat
    void'(write_phases.pop_front());
    if (phase.is_mwr) begin
      meta_register[phase.bank] = {wrdata, phase.data_low};
      return;
    end
    key       = data_key(SUBCHANNEL, phase.bank, phase.row, phase.col);
    merged    = read_data(key);
    byte_mask = {wrdata_mask, phase.mask_low};
    for (int index = 0; index < 32; index++) begin
      if (!byte_mask[index]) merged[8*index +: 8] = index < 16 ? phase.data_low[8*index +: 8]
                                                               : wrdata[8*(index - 16) +: 8];
    end
    data_array[key] = merged;
    meta_bits = {wrmeta, phase.meta_low};
    meta_mask = {wrmeta_mask, phase.meta_mask_low};
    m_field   = {phase.row[1:0], phase.col[5:4]};
    for (int index = 0; index < 16; index++) begin
      if (!meta_mask[index]) meta_register[phase.bank][16*m_field + index] = meta_bits[index];
    end
  endfunction

  // Keep the refresh debt within the postponement limit
  function automatic void follow_refresh(input longint at_cycle);
    longint owed;
    if (refresh_settling || !refresh_enabled || startup_step < 2 || timing.t_refi == 0) begin
      refresh_tracking = 1'b0;
      return;
    end
    if (!refresh_tracking || refresh_interval != timing.t_refi) begin
      refresh_tracking       = 1'b1;
      refresh_interval       = timing.t_refi;
      refresh_origin         = at_cycle;
      refreshes_since_origin = 0;
      return;
    end
    owed = (at_cycle - refresh_origin) / longint'(refresh_interval) - refreshes_since_origin;
    if (owed > POSTPONE_LIMIT) begin
      report_error(name, $sformatf("refresh: %0d REFA owed after %0d cycles with tREFI %0d, at most %0d allowed",
                                   owed, at_cycle - refresh_origin, refresh_interval, POSTPONE_LIMIT));
      refresh_origin         = at_cycle;
      refreshes_since_origin = 0;
    end
  endfunction

  // Sample the DFI at each edge, then set up the cycle that begins
  always @(posedge clk) begin
    longint      sampled_cycle;
    read_phase_t beat_source;

    sampled_cycle = cycle;
    if (checks_armed) begin
      if ($isunknown(cmd)) begin
        report_error(name, $sformatf("unknown command code %b", cmd));
      end else if (cmd != DFI_NOP) begin
        take_command(sampled_cycle, phase_cycle, reset_cycles >= 2);
      end else if ({bank, row, col} !== '0) begin
        report_error(name, $sformatf("NOP with fields not zero (bank %h row %h col %h)", bank, row, col));
      end
      take_write_beat(sampled_cycle);
      follow_refresh(sampled_cycle);
      if (startup_step == 0 && startup_deadline >= 0 && init_cycle >= 0 && sampled_cycle == startup_deadline + 1) begin
        report_error(name, $sformatf("no start-up PREA within %0d cycles", STARTUP_LIMIT));
      end
    end

    cycle++;
    if (reset_cycles > 0) begin
      startup_step     = 0;
      startup_mrw      = '0;
      init_cycle       = -1;
      startup_deadline = -1;
      count_rd         = 0;
      count_wr         = 0;
      count_meta       = 0;
      count_refa       = 0;
    end

    // Follow the controller's reset synchronizer
    // The command picked before the reset can still go out in its first cycle, so that cycle keeps its phase.
    reset_stages = {reset_stages[0], rst_n === 1'b1};
    if (!reset_stages[1]) begin
      reset_cycles++;
      phase_cycle = reset_cycles >= 2 ? -1 : phase_cycle + 1;
    end else begin
      reset_cycles = 0;
      phase_cycle++;
      if (phase_cycle == 0) startup_deadline = cycle + STARTUP_LIMIT;
      if (dfi_init_complete === 1'b1 && init_cycle < 0) begin
        init_cycle = cycle;
        if (startup_deadline >= 0 && cycle + STARTUP_LIMIT > startup_deadline) startup_deadline = cycle + STARTUP_LIMIT;
      end
    end

    // Drive read data for the cycle that begins now
    while (read_phases.size() > 0 && read_phases[0].first_cycle + 1 < cycle) begin
      report_error(name, "a read data phase was scheduled in the past");
      void'(read_phases.pop_front());
    end
    if (read_phases.size() > 0 && read_phases[0].first_cycle == cycle) begin
      rddata_valid <= 1'b1;
      rddata       <= read_phases[0].data[127:0];
      rdmeta       <= read_phases[0].meta[7:0];
    end else if (read_phases.size() > 0 && read_phases[0].first_cycle + 1 == cycle) begin
      beat_source = read_phases.pop_front();
      rddata_valid <= 1'b1;
      rddata       <= beat_source.data[255:128];
      rdmeta       <= beat_source.meta[15:8];
    end else begin
      rddata_valid <= 1'b0;
      rddata       <= {$urandom, $urandom, $urandom, $urandom};
      rdmeta       <= 8'($urandom);
    end
  end

  // Report what was checked
  function automatic void print_summary();
    $display("%s: %0d commands checked, %0d timing rules applied, %0d write beats checked, %0d REFA, %0d MWR, %0d start-up sequences",
             name, total_commands, timing_checks, beats_checked, total_refa, total_mwr, startups_done);
  endfunction

endmodule
