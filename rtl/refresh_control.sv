// Start-up sequence and all-bank refresh

module refresh_control
  import lpddr6_mc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  // verilator lint_off UNUSEDSIGNAL
  input  mc_timing_t      timing,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            refresh_enable,
  input  logic            refresh_eager,
  input  logic            dfi_init_complete,

  input  logic [1:0]      timers_idle,
  input  logic [1:0]      precharge_all_ok,
  input  logic [1:0]      refresh_ok,
  input  logic [31:0]     closed_ok,
  input  logic [1:0]      pending,
  input  logic [1:0]      rows_unused,

  output logic [1:0]      block,
  output logic [1:0]      hold,
  output logic [1:0]      hold_open,
  output logic [1:0]      lead,
  output logic [1:0]      lead_ready,
  output logic [1:0]      request,
  output logic [1:0][3:0] request_command,
  output logic [1:0][3:0] request_bank,
  output logic            startup_done,
  output logic [1:0]      refresh_issued
);

  // Refresh when four are owed even under traffic, well inside the limit of eight postponed
  localparam logic [3:0] URGENT = 4'd4;

  typedef enum logic [2:0] {
    WAIT_INIT,
    SETTLE,
    PRECHARGE,
    SETTLE_PRECHARGED,
    WRITE_BACK,
    REFRESH,
    RECOVER,
    RUN
  } state_t;

  logic [1:0] side_ready;

  // Sample bank readiness a cycle late
  // Bank timers are set for the entry readiness flops, one cycle ahead of a direct pick.
  logic [1:0]  precharge_all_ready;
  logic [1:0]  refresh_ready;
  logic [31:0] closed_ready;

  always_ff @(posedge clk) begin
    precharge_all_ready <= precharge_all_ok;
    refresh_ready <= refresh_ok;
    closed_ready <= closed_ok;
  end

  // Restart the refresh count when tREFI changes
  // A write of a shorter interval must not wait out the rest of the old one.
  logic [15:0] interval;
  logic        interval_changed;

  always_ff @(posedge clk) begin
    interval <= timing.t_refi;
  end

  assign interval_changed = interval != timing.t_refi;

  // Size the lead before a REFA
  logic [15:0] drain_lead;

  always_ff @(posedge clk) begin
    drain_lead <= 16'(timing.t_rcd) + 16'(timing.t_rtw) + 16'(timing.write_latency) + 16'(timing.t_wtr)
                + {7'd0, timing.read_latency, 1'b0} + 16'd48;
  end

  // Count a zero field as one cycle, so that its load does not wrap
  function automatic logic [15:0] less_one(input logic [15:0] value);
    return value == 16'd0 ? 16'd0 : value - 16'd1;
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_side
    state_t      state;
    logic        started;
    logic [3:0]  bank;
    logic [15:0] until_due;
    logic [3:0]  owed;
    logic [15:0] until_recovered;
    logic        due;
    logic        counted;
    logic        want;
    logic        owed_any;
    logic        refresh_go;
    logic        owed_down;
    logic        settled;
    logic [3:0]  owed_next;

    assign due = until_due == 16'd0;
    assign counted = due && !interval_changed;
    assign owed_any = owed != 4'd0;
    assign want = refresh_enable && owed != 4'd0 && (owed >= URGENT || refresh_eager || !pending[side]);

    // Hold back ACTs from the cycle in which a refresh is wanted
    // The refresh then waits until every row that was opened for a request has been used, so that its PREA
    // closes none of them. The hold is decided from the next owed count, so that it is in place in the first
    // cycle of the want.
    always_ff @(posedge clk) begin
      if (reset) begin
        hold[side] <= 1'b0;
      end else begin
        hold[side] <= refresh_enable && owed_next != 4'd0
                   && (owed_next >= URGENT || refresh_eager || !pending[side]);
      end
    end

    // Hold back ACTs also in the last tRCD + 4 cycles before a REFA falls due
    // A row opened then could not have its RD or WR before the decision, so the refresh would wait for it beyond
    // its bound. The hold does not depend on whether the REFA will be wanted, because a register write can
    // change that inside the window.
    logic [15:0] open_lead;
    logic        counting;

    assign open_lead = 16'(timing.t_rcd) + 16'd4;
    assign counting = refresh_enable && started && !interval_changed;

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_open[side] <= 1'b0;
      end else begin
        hold_open[side] <= counting && until_due <= open_lead;
      end
    end

    // Mark the lead before each REFA, in which the scheduler serves unused rows first
    // The lead covers the longest wait of the rows still unused when it starts: tRCD and tRTW for their WRs, then
    // WL + 2 + tWTR and two returns of eight reads for their RDs, with two cycles for each of 16 banks. The entry
    // readiness flops act a cycle after the pick, so they get the lead a cycle early.
    always_ff @(posedge clk) begin
      if (reset) begin
        lead[side] <= 1'b0;
        lead_ready[side] <= 1'b0;
      end else begin
        lead[side] <= counting && until_due <= drain_lead;
        lead_ready[side] <= counting && until_due <= drain_lead + 16'd1;
      end
    end

    // Step through the sequence
    always_ff @(posedge clk) begin
      if (reset) begin
        state <= WAIT_INIT;
        started <= 1'b0;
        bank <= '0;
        until_recovered <= '0;
        owed_down <= 1'b0;
        settled <= 1'b0;
      end else begin
        owed_down <= 1'b0;
        case (state)
          WAIT_INIT: begin
            if (dfi_init_complete && timers_idle[side]) begin
              state <= PRECHARGE;
            end
          end
          SETTLE: begin
            settled <= 1'b1;
            if (settled) begin
              state <= PRECHARGE;
            end
          end
          PRECHARGE: begin
            settled <= 1'b0;
            if (precharge_all_ready[side]) begin
              state <= SETTLE_PRECHARGED;
            end
          end
          SETTLE_PRECHARGED: begin
            settled <= 1'b1;
            if (settled) begin
              state <= started ? REFRESH : WRITE_BACK;
            end
          end
          WRITE_BACK: begin
            if (closed_ready[16 * side + int'(bank)]) begin
              bank <= bank + 4'd1;
              if (bank == 4'd15) begin
                started <= 1'b1;
                state <= RUN;
              end
            end
          end
          REFRESH: begin
            if (refresh_ready[side]) begin
              until_recovered <= less_one(timing.t_rfc);
              owed_down <= owed_any;
              state <= RECOVER;
            end
          end
          RECOVER: begin
            if (until_recovered <= 16'd1) begin
              state <= RUN;
            end else begin
              until_recovered <= until_recovered - 16'd1;
            end
          end
          default: begin
            settled <= 1'b0;
            if (want && hold[side] && !rows_unused[side]) begin
              state <= SETTLE;
            end
          end
        endcase
      end
    end

    // Count refreshes owed
    always_comb begin
      owed_next = owed;
      if (reset || !refresh_enable || !started) begin
        owed_next = '0;
      end else if (counted && !owed_down && owed != 4'd8) begin
        owed_next = owed + 4'd1;
      end else if (owed_down && !counted) begin
        owed_next = owed - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      owed <= owed_next;
      if (reset || !refresh_enable || !started) begin
        until_due <= less_one(timing.t_refi);
      end else begin
        until_due <= due || interval_changed ? less_one(timing.t_refi) : until_due - 16'd1;
      end
    end

    // Leave the REFA out when none is owed
    // Only a REFRESH_EN clear after the decision empties the count, and lowering it then would wrap it.
    // The sequence still waits out tRFC, so the state machine is unchanged.
    assign refresh_go = refresh_ready[side] && owed_any;

    // Keep both subchannels quiet until every bank has had its write-back
    assign block[side] = state != RUN || !startup_done;
    assign request[side] = (state == PRECHARGE && precharge_all_ready[side])
                        || (state == WRITE_BACK && closed_ready[16 * side + int'(bank)])
                        || (state == REFRESH && refresh_go);
    assign request_command[side] = state == PRECHARGE ? CMD_PREA : state == WRITE_BACK ? CMD_MRW : CMD_REFA;
    assign request_bank[side] = state == WRITE_BACK ? bank : 4'd0;
    assign refresh_issued[side] = state == REFRESH && refresh_go;
    assign side_ready[side] = started;
  end

  assign startup_done = &side_ready;

endmodule
