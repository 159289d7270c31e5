// LPDDR6 controller testbench

`timescale 1ns/1ps

module lpddr6_mc_tb;
  import lpddr6_tb_pkg::*;

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic dfi_init_complete = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  real  period_ns = 1.125;

  // AXI
  logic [7:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // DFI
  logic [3:0]   dfi0_cmd;
  logic [3:0]   dfi0_bank;
  logic [15:0]  dfi0_row;
  logic [5:0]   dfi0_col;
  logic [127:0] dfi0_wrdata;
  logic [15:0]  dfi0_wrdata_mask;
  logic [7:0]   dfi0_wrmeta;
  logic [7:0]   dfi0_wrmeta_mask;
  logic         dfi0_wrdata_en;
  logic [127:0] dfi0_rddata;
  logic [7:0]   dfi0_rdmeta;
  logic         dfi0_rddata_valid;
  logic [3:0]   dfi1_cmd;
  logic [3:0]   dfi1_bank;
  logic [15:0]  dfi1_row;
  logic [5:0]   dfi1_col;
  logic [127:0] dfi1_wrdata;
  logic [15:0]  dfi1_wrdata_mask;
  logic [7:0]   dfi1_wrmeta;
  logic [7:0]   dfi1_wrmeta_mask;
  logic         dfi1_wrdata_en;
  logic [127:0] dfi1_rddata;
  logic [7:0]   dfi1_rdmeta;
  logic         dfi1_rddata_valid;

  // Register port
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Bench state
  logic         checks_armed = 1'b0;
  logic         refresh_enabled = 1'b1;
  logic         refresh_settling = 1'b0;
  logic [31:0]  timing_words [4];
  dram_timing_t bench_timing;
  string        test_name = "";
  longint       watchdog_cycles = 200_000;
  longint       clk_cycle = 0;
  int           next_id_value = 0;
  logic         side_access_done = 1'b0;

  lpddr6_mc dut (.*);

  lpddr6_device #(.SUBCHANNEL(1'b0)) u_device0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .dfi_init_complete (dfi_init_complete),
    .checks_armed      (checks_armed),
    .refresh_enabled   (refresh_enabled),
    .refresh_settling  (refresh_settling),
    .timing            (bench_timing),
    .cmd               (dfi0_cmd),
    .bank              (dfi0_bank),
    .row               (dfi0_row),
    .col               (dfi0_col),
    .wrdata            (dfi0_wrdata),
    .wrdata_mask       (dfi0_wrdata_mask),
    .wrmeta            (dfi0_wrmeta),
    .wrmeta_mask       (dfi0_wrmeta_mask),
    .wrdata_en         (dfi0_wrdata_en),
    .rddata            (dfi0_rddata),
    .rdmeta            (dfi0_rdmeta),
    .rddata_valid      (dfi0_rddata_valid)
  );

  lpddr6_device #(.SUBCHANNEL(1'b1)) u_device1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .dfi_init_complete (dfi_init_complete),
    .checks_armed      (checks_armed),
    .refresh_enabled   (refresh_enabled),
    .refresh_settling  (refresh_settling),
    .timing            (bench_timing),
    .cmd               (dfi1_cmd),
    .bank              (dfi1_bank),
    .row               (dfi1_row),
    .col               (dfi1_col),
    .wrdata            (dfi1_wrdata),
    .wrdata_mask       (dfi1_wrdata_mask),
    .wrmeta            (dfi1_wrmeta),
    .wrmeta_mask       (dfi1_wrmeta_mask),
    .wrdata_en         (dfi1_wrdata_en),
    .rddata            (dfi1_rddata),
    .rdmeta            (dfi1_rdmeta),
    .rddata_valid      (dfi1_rddata_valid)
  );

  axi_master u_master (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  axi_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (rst_n),
    .checks_armed (checks_armed),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awsize       (axi_awsize),
    .awburst      (axi_awburst),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bid          (axi_bid),
    .bresp        (axi_bresp),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .arid         (axi_arid),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arsize       (axi_arsize),
    .arburst      (axi_arburst),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .rid          (axi_rid),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready)
  );

  register_master u_registers (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .checks_armed (checks_armed),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Times of the latest clock edges, set before each edge so that no process sees the edge first
  realtime clk_rise_time = 0.0;
  realtime reg_clk_rise_time = 0.0;
  realtime reg_clk_edge_time = -1.3;

  // Controller clock from +period_ns
  initial begin
    int  period_ps;
    int  high_ps;
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Register clock, 10 ns, with an offset that keeps its edges off the controller clock's
  initial begin
    #3.7;
    forever begin
      #5.0;
      reg_clk_rise_time = $realtime;
      reg_clk_edge_time = $realtime;
      reg_clk = 1'b1;
      #5.0;
      reg_clk_edge_time = $realtime;
      reg_clk = 1'b0;
    end
  end

  // Outputs change only at a rising edge of their own clock
  localparam int CLK_OUTPUT_COUNT = 29;
  localparam int CLK_OUTPUT_BITS = 664;

  string clk_output_names [CLK_OUTPUT_COUNT] = '{
    "axi_awready", "axi_wready", "axi_bid", "axi_bresp", "axi_bvalid", "axi_arready", "axi_rid", "axi_rdata",
    "axi_rresp", "axi_rlast", "axi_rvalid",
    "dfi0_cmd", "dfi0_bank", "dfi0_row", "dfi0_col", "dfi0_wrdata", "dfi0_wrdata_mask", "dfi0_wrmeta",
    "dfi0_wrmeta_mask", "dfi0_wrdata_en",
    "dfi1_cmd", "dfi1_bank", "dfi1_row", "dfi1_col", "dfi1_wrdata", "dfi1_wrdata_mask", "dfi1_wrmeta",
    "dfi1_wrmeta_mask", "dfi1_wrdata_en"};
  int clk_output_widths [CLK_OUTPUT_COUNT] = '{
    1, 1, 8, 2, 1, 1, 8, 256, 2, 1, 1,
    4, 4, 16, 6, 128, 16, 8, 8, 1,
    4, 4, 16, 6, 128, 16, 8, 8, 1};

  logic [CLK_OUTPUT_BITS-1:0] clk_outputs;
  logic [CLK_OUTPUT_BITS-1:0] clk_outputs_before = '0;
  logic [32:0]                reg_clk_outputs;
  logic [32:0]                reg_clk_outputs_before = '0;
  int                         off_edge_changes = 0;

  assign clk_outputs = {axi_awready, axi_wready, axi_bid, axi_bresp, axi_bvalid, axi_arready, axi_rid, axi_rdata,
                        axi_rresp, axi_rlast, axi_rvalid,
                        dfi0_cmd, dfi0_bank, dfi0_row, dfi0_col, dfi0_wrdata, dfi0_wrdata_mask, dfi0_wrmeta,
                        dfi0_wrmeta_mask, dfi0_wrdata_en,
                        dfi1_cmd, dfi1_bank, dfi1_row, dfi1_col, dfi1_wrdata, dfi1_wrdata_mask, dfi1_wrmeta,
                        dfi1_wrmeta_mask, dfi1_wrdata_en};
  assign reg_clk_outputs = {reg_ack, reg_rdata};

  // Name the clk outputs that differ between two samples
  function automatic string changed_clk_outputs(input logic [CLK_OUTPUT_BITS-1:0] earlier,
                                                input logic [CLK_OUTPUT_BITS-1:0] later);
    string names;
    int    top;
    names = "";
    top   = CLK_OUTPUT_BITS;
    for (int index = 0; index < CLK_OUTPUT_COUNT; index++) begin
      top -= clk_output_widths[index];
      for (int position = top; position < top + clk_output_widths[index]; position++) begin
        if (earlier[position] !== later[position]) begin
          names = names == "" ? clk_output_names[index] : {names, " ", clk_output_names[index]};
          break;
        end
      end
    end
    return names;
  endfunction

  always @(clk_outputs) begin
    if (checks_armed && $realtime != clk_rise_time) begin
      off_edge_changes++;
      report_error("outputs", $sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of clk",
                                        changed_clk_outputs(clk_outputs_before, clk_outputs), $realtime,
                                        $realtime - clk_rise_time));
    end
    clk_outputs_before = clk_outputs;
  end

  always @(reg_clk_outputs) begin
    string names;
    if (checks_armed && $realtime != reg_clk_rise_time) begin
      names = "";
      if (reg_clk_outputs[32] !== reg_clk_outputs_before[32]) names = "reg_ack ";
      if (reg_clk_outputs[31:0] !== reg_clk_outputs_before[31:0]) names = {names, "reg_rdata "};
      off_edge_changes++;
      report_error("outputs", $sformatf("%schanged at %0.3f ns, %0.3f ns after the last rising edge of reg_clk",
                                        names, $realtime, $realtime - reg_clk_rise_time));
    end
    reg_clk_outputs_before = reg_clk_outputs;
  end

  // Count cycles and watch the run time
  always @(posedge clk) begin
    clk_cycle++;
    cycle_now = clk_cycle;
    if (clk_cycle == watchdog_cycles) begin
      report_error("watchdog", $sformatf("test %s still running after %0d cycles", test_name, watchdog_cycles));
      end_run();
    end
  end

  // Throughput over sliding windows of 1,024 cycles, on the DFI and on AXI
  logic   measure_on = 1'b0;
  int     window_bytes [1024];
  int     axi_window_bytes [1024];
  int     window_index = 0;
  longint window_sum = 0;
  longint axi_window_sum = 0;
  longint peak_window = 0;
  longint axi_peak_window = 0;
  longint measured_bytes = 0;
  longint measured_cycles = 0;

  initial begin
    foreach (window_bytes[index]) window_bytes[index] = 0;
    foreach (axi_window_bytes[index]) axi_window_bytes[index] = 0;
  end

  // Data phases of both subchannels, from their commands
  typedef struct {
    longint first_cycle;
    logic   is_data;
    longint command_cycle;
  } data_phase_t;

  data_phase_t read_returns [2][$];
  data_phase_t write_sends [2][$];
  logic [1:0]  read_beat_odd = '0;
  longint      dfi_cycle = 0;
  int          read_bursts_checked = 0;

  // Check that read data comes exactly RL cycles after its RD or MRL, and count the data bytes moved
  // Both subchannels share one RL, and the return buffer takes one burst a cycle, so beat 1 of one
  // subchannel must never meet beat 1 of the other.
  always @(posedge clk) begin
    logic [3:0]  sub_cmd;
    logic        sub_valid;
    logic        sub_enable;
    logic [1:0]  last_beat;
    data_phase_t phase;
    int          dfi_bytes;
    int          axi_bytes;
    dfi_bytes = 0;
    last_beat = '0;
    for (int sub = 0; sub < 2; sub++) begin
      sub_cmd    = sub == 0 ? dfi0_cmd : dfi1_cmd;
      sub_valid  = sub == 0 ? dfi0_rddata_valid : dfi1_rddata_valid;
      sub_enable = sub == 0 ? dfi0_wrdata_en : dfi1_wrdata_en;

      // Read beats
      while (read_returns[sub].size() > 0 && read_returns[sub][0].first_cycle + 1 < dfi_cycle) begin
        void'(read_returns[sub].pop_front());
      end
      if (read_returns[sub].size() > 0 && read_returns[sub][0].first_cycle <= dfi_cycle) begin
        phase = read_returns[sub][0];
        if (checks_armed && sub_valid !== 1'b1) begin
          report_error("read return", $sformatf("dfi%0d: no rddata_valid in beat %0d of the %s in cycle %0d",
                                                sub, dfi_cycle - phase.first_cycle,
                                                u_device0.command_name(phase.is_data ? DFI_RD : DFI_MRL),
                                                phase.command_cycle));
        end
        if (phase.is_data && sub_valid === 1'b1) dfi_bytes += 16;
        if (phase.first_cycle + 1 == dfi_cycle) begin
          read_bursts_checked++;
          void'(read_returns[sub].pop_front());
        end
      end else if (checks_armed && sub_valid === 1'b1) begin
        report_error("read return", $sformatf("dfi%0d: rddata_valid in cycle %0d, which is RL cycles after no RD or MRL",
                                              sub, dfi_cycle));
      end

      // Pair the valid beats as the return buffer does, whatever the commands were
      if (sub_valid === 1'b1) begin
        last_beat[sub]     = read_beat_odd[sub];
        read_beat_odd[sub] = !read_beat_odd[sub];
      end else begin
        read_beat_odd[sub] = 1'b0;
      end

      // Write beats
      while (write_sends[sub].size() > 0 && write_sends[sub][0].first_cycle + 1 < dfi_cycle) begin
        void'(write_sends[sub].pop_front());
      end
      if (write_sends[sub].size() > 0 && write_sends[sub][0].first_cycle <= dfi_cycle) begin
        if (write_sends[sub][0].is_data && sub_enable === 1'b1) dfi_bytes += 16;
        if (write_sends[sub][0].first_cycle + 1 == dfi_cycle) void'(write_sends[sub].pop_front());
      end

      // Data phases of this cycle's command
      if (checks_armed && (sub_cmd == DFI_RD || sub_cmd == DFI_MRL)) begin
        read_returns[sub].push_back('{first_cycle: dfi_cycle + longint'(bench_timing.read_latency),
                                      is_data: sub_cmd == DFI_RD, command_cycle: dfi_cycle});
      end
      if (checks_armed && (sub_cmd == DFI_WR || sub_cmd == DFI_MWR)) begin
        write_sends[sub].push_back('{first_cycle: dfi_cycle + longint'(bench_timing.write_latency),
                                     is_data: sub_cmd == DFI_WR, command_cycle: dfi_cycle});
      end
    end
    if (checks_armed && last_beat == 2'b11) begin
      report_error("read return", $sformatf("read bursts of both subchannels end in cycle %0d", dfi_cycle));
    end
    dfi_cycle++;

    // Slide both windows
    if (measure_on) begin
      axi_bytes = 32 * (int'(axi_rvalid === 1'b1 && axi_rready === 1'b1) +
                        int'(axi_wvalid === 1'b1 && axi_wready === 1'b1));
      window_sum                     = window_sum + dfi_bytes - window_bytes[window_index];
      window_bytes[window_index]     = dfi_bytes;
      axi_window_sum                 = axi_window_sum + axi_bytes - axi_window_bytes[window_index];
      axi_window_bytes[window_index] = axi_bytes;
      window_index                   = (window_index + 1) % 1024;
      measured_bytes += axi_bytes;
      measured_cycles++;
      if (measured_cycles >= 1024 && window_sum > peak_window) peak_window = window_sum;
      if (measured_cycles >= 1024 && axi_window_sum > axi_peak_window) axi_peak_window = axi_window_sum;
    end
  end

  // Latency probe of one read
  logic       probe_armed = 1'b0;
  logic       probe_sub = 1'b0;
  logic [3:0] probe_bank = '0;
  logic [5:0] probe_col = '0;
  logic       probe_any_col = 1'b0;
  int         probe_state = 0;
  longint     probe_ar_cycle = 0;
  longint     probe_rd_cycle = 0;
  longint     probe_r_cycle = 0;
  longint     probe_ar_phase = 0;
  logic       probe_clean = 1'b0;
  logic       probe_beat_seen = 1'b0;
  logic [5:0] probe_seen_col = '0;
  logic [15:0] probe_seen_row = '0;

  longint     probe_cycle = 0;
  longint     probe_phase = -2;

  always @(posedge clk) begin
    logic [3:0] sub_cmd;
    logic [3:0] sub_bank;
    logic [5:0] sub_col;
    logic       sub_valid;
    longint     sampled;
    longint     sampled_phase;
    sampled       = probe_cycle;
    sampled_phase = probe_phase;
    probe_cycle++;
    probe_phase = rst_n === 1'b1 ? probe_phase + 1 : -2;
    sub_cmd   = probe_sub ? dfi1_cmd : dfi0_cmd;
    sub_bank  = probe_sub ? dfi1_bank : dfi0_bank;
    sub_col   = probe_sub ? dfi1_col : dfi0_col;
    sub_valid = probe_sub ? dfi1_rddata_valid : dfi0_rddata_valid;
    if (probe_armed) begin
      case (probe_state)
        1: begin
          if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
            probe_ar_cycle = sampled;
            probe_ar_phase = sampled_phase;
            probe_state    = 2;
          end
        end
        2: begin
          if (sub_cmd == DFI_RD && sub_bank == probe_bank && (probe_any_col || sub_col == probe_col)) begin
            probe_rd_cycle = sampled;
            probe_seen_col = sub_col;
            probe_seen_row = probe_sub ? u_device1.open_row[sub_bank] : u_device0.open_row[sub_bank];
            probe_state    = 3;
          end else if (sub_cmd != DFI_NOP) begin
            probe_clean = 1'b0;
          end
        end
        3: begin
          if (sampled == probe_rd_cycle + longint'(bench_timing.read_latency)) probe_beat_seen = sub_valid === 1'b1;
          if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
            probe_r_cycle = sampled;
            probe_state   = 4;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Order of RD commands to one bank pair
  logic       order_armed = 1'b0;
  logic       order_sub = 1'b0;
  logic [2:0] order_pair = '0;
  int         order_last = -1;
  int         order_reads = 0;
  int         order_others = 0;

  always @(posedge clk) begin
    logic [3:0] sub_cmd;
    logic [3:0] sub_bank;
    logic [5:0] sub_col;
    int         rank;
    sub_cmd  = order_sub ? dfi1_cmd : dfi0_cmd;
    sub_bank = order_sub ? dfi1_bank : dfi0_bank;
    sub_col  = order_sub ? dfi1_col : dfi0_col;
    if (order_armed && rst_n === 1'b1) begin
      if (sub_cmd == DFI_RD && sub_bank[3:1] == order_pair) begin
        rank = 2 * int'(sub_col) + int'(sub_bank[0]);
        if (rank <= order_last) begin
          report_error("ordering", $sformatf("dfi%0d RD bank %0d column %0d after the RD of a younger row hit (column %0d)",
                                             order_sub, sub_bank, sub_col, order_last / 2));
        end
        order_last = rank;
        order_reads++;
      end else if (sub_cmd inside {DFI_ACT, DFI_PRE, DFI_PREA, DFI_REFA}) begin
        order_others++;
      end
    end
  end

  // WR commands of both bursts of one line
  logic        watch_armed = 1'b0;
  logic [39:0] watch_address = '0;
  logic [1:0]  watch_bursts = '0;
  longint      watch_cycle = 0;

  always @(posedge clk) begin
    request_decode_t line;
    logic [3:0]      sub_cmd;
    logic [3:0]      sub_bank;
    logic [5:0]      sub_col;
    logic [15:0]     sub_row;
    if (watch_armed) begin
      line     = decode_request(watch_address, 8'd1, 3'd5, BURST_INCR);
      sub_cmd  = line.sub ? dfi1_cmd : dfi0_cmd;
      sub_bank = line.sub ? dfi1_bank : dfi0_bank;
      sub_col  = line.sub ? dfi1_col : dfi0_col;
      sub_row  = line.sub ? u_device1.open_row[sub_bank] : u_device0.open_row[sub_bank];
      if (sub_cmd == DFI_WR && sub_bank[3:1] == line.first_bank[3:1] && sub_col == line.col && sub_row == line.row) begin
        watch_bursts[sub_bank[0]] = 1'b1;
        watch_cycle = clk_cycle;
      end
    end
  end

  // Runs of MRL in consecutive data slots, and ACTs issued while an MRL's data is still to come
  logic   load_watch_armed = 1'b0;
  int     load_run [2];
  int     load_run_longest [2];
  int     load_count [2];
  int     load_overlapped_acts [2];
  longint load_last_cycle [2];
  longint load_data_end [2];

  function automatic void clear_load_watch();
    for (int sub = 0; sub < 2; sub++) begin
      load_run[sub]             = 0;
      load_run_longest[sub]     = 0;
      load_count[sub]           = 0;
      load_overlapped_acts[sub] = 0;
      load_last_cycle[sub]      = -10;
      load_data_end[sub]        = -10;
    end
  endfunction

  always @(posedge clk) begin
    logic [3:0] sub_cmd;
    if (load_watch_armed) begin
      for (int sub = 0; sub < 2; sub++) begin
        sub_cmd = sub == 0 ? dfi0_cmd : dfi1_cmd;
        if (sub_cmd == DFI_MRL) begin
          load_run[sub] = clk_cycle - load_last_cycle[sub] == 2 ? load_run[sub] + 1 : 1;
          if (load_run[sub] > load_run_longest[sub]) load_run_longest[sub] = load_run[sub];
          load_last_cycle[sub] = clk_cycle;
          load_data_end[sub]   = clk_cycle + longint'(bench_timing.read_latency) + 1;
          load_count[sub]++;
        end else if (sub_cmd == DFI_ACT && clk_cycle <= load_data_end[sub]) begin
          load_overlapped_acts[sub]++;
        end
      end
    end
  end

  // Request helpers
  function automatic logic [7:0] next_id();
    next_id_value++;
    return 8'(next_id_value);
  endfunction

  function automatic logic [1:0][255:0] random_line();
    logic [1:0][255:0] line;
    for (int word = 0; word < 16; word++) line[word / 8][32*(word % 8) +: 32] = $urandom;
    return line;
  endfunction

  function automatic logic [255:0] sparse_marks();
    logic [255:0] marks;
    for (int word = 0; word < 8; word++) marks[32*word +: 32] = $urandom & $urandom & $urandom & $urandom;
    return marks;
  endfunction

  task automatic write_line(input logic [39:0] address, input logic [1:0][255:0] data,
                            input logic [1:0][31:0] strobe = '1, input int tie = 0);
    u_master.queue_write(next_id(), address, 8'd1, 3'd5, address[5] ? BURST_WRAP : BURST_INCR, data, strobe, tie);
  endtask

  task automatic read_line(input logic [39:0] address, input int tie = 0);
    u_master.queue_read(next_id(), address, 8'd1, 3'd5, address[5] ? BURST_WRAP : BURST_INCR, tie);
  endtask

  task automatic write_form(input logic [39:0] address, input logic [7:0] len, input logic [2:0] size,
                            input logic [1:0] burst);
    u_master.queue_write(next_id(), address, len, size, burst, random_line(), '1);
  endtask

  task automatic read_form(input logic [39:0] address, input logic [7:0] len, input logic [2:0] size,
                           input logic [1:0] burst);
    u_master.queue_read(next_id(), address, len, size, burst);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every request has its response
  task automatic wait_responses(input string what, input int limit = 30000);
    int waited;
    waited = 0;
    while (!(u_master.idle() && u_scoreboard.pending() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("bench", $sformatf("%s: %0d requests still without a response after %0d cycles", what,
                                        u_scoreboard.pending(), limit));
        u_scoreboard.print_pending();
        return;
      end
    end
  endtask

  // Register access helpers
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] read_value, output logic completed);
    u_registers.access(write, address, value, read_value, completed);
  endtask

  function automatic void note_register_write(input logic [7:0] address, input logic [31:0] value);
    case (address & 8'hFC)
      REG_CTRL:    refresh_enabled = value[0];
      REG_TIMING0: timing_words[0] = value;
      REG_TIMING1: timing_words[1] = value;
      REG_TIMING2: timing_words[2] = value;
      REG_TIMING3: timing_words[3] = value;
      default: begin
      end
    endcase
    bench_timing = timing_from_registers(timing_words[0], timing_words[1], timing_words[2], timing_words[3]);
  endfunction

  // Check commands against the looser of the old and new values while a timing write travels.
  function automatic dram_timing_t looser_timing(input dram_timing_t old_value, input dram_timing_t new_value);
    dram_timing_t value;
    value = new_value;
    if (old_value.t_rcd < value.t_rcd) value.t_rcd = old_value.t_rcd;
    if (old_value.t_rp < value.t_rp) value.t_rp = old_value.t_rp;
    if (old_value.t_ras < value.t_ras) value.t_ras = old_value.t_ras;
    if (old_value.t_rrd < value.t_rrd) value.t_rrd = old_value.t_rrd;
    if (old_value.t_wr < value.t_wr) value.t_wr = old_value.t_wr;
    if (old_value.t_rtp < value.t_rtp) value.t_rtp = old_value.t_rtp;
    if (old_value.t_wtr < value.t_wtr) value.t_wtr = old_value.t_wtr;
    if (old_value.t_rtw < value.t_rtw) value.t_rtw = old_value.t_rtw;
    if (old_value.t_faw < value.t_faw) value.t_faw = old_value.t_faw;
    if (old_value.t_md < value.t_md) value.t_md = old_value.t_md;
    if (old_value.t_rfc < value.t_rfc) value.t_rfc = old_value.t_rfc;
    value.t_refi = old_value.t_refi;
    return value;
  endfunction

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0]  ignored;
    logic         completed;
    logic [31:0]  words [4];
    dram_timing_t old_timing;
    words      = timing_words;
    old_timing = bench_timing;
    case (address & 8'hFC)
      REG_TIMING0: words[0] = value;
      REG_TIMING1: words[1] = value;
      REG_TIMING2: words[2] = value;
      REG_TIMING3: words[3] = value;
      default: begin
      end
    endcase
    bench_timing     = looser_timing(old_timing, timing_from_registers(words[0], words[1], words[2], words[3]));
    refresh_settling = (address & 8'hFC) inside {REG_CTRL, REG_TIMING3};
    register_access(1'b1, address, value, ignored, completed);
    bench_timing = old_timing;
    if (completed) note_register_write(address, value);
    refresh_settling = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    logic completed;
    register_access(1'b0, address, '0, value, completed);
    if (!completed) value = 'x;
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    check_count++;
    if (value !== expected) begin
      report_error("register port", $sformatf("%s (%02h) reads %h, expected %h", what, address, value, expected));
    end else begin
      report_pass("register port", $sformatf("%s (%02h) reads %h", what, address, value));
    end
  endtask

  function automatic void restore_default_timing();
    timing_words[0] = TIMING0_DEFAULT;
    timing_words[1] = TIMING1_DEFAULT;
    timing_words[2] = TIMING2_DEFAULT;
    timing_words[3] = TIMING3_DEFAULT;
    refresh_enabled = 1'b1;
    bench_timing    = default_timing();
  endfunction

  // Wait until the queues are empty and the last data phases are out
  task automatic wait_quiet(input string what);
    logic [31:0] status;
    wait_responses(what);
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_read(REG_STATUS, status);
      if (status[2:1] == 2'b11) break;
      if (attempt == 39) report_error("bench", $sformatf("%s: STATUS %h never showed both queues empty", what, status));
    end
    cycles(64);
    u_scoreboard.settle();
  endtask

  // Scenario bookkeeping
  int    scenario_errors = 0;
  string scenario_name = "";

  task automatic scenario_begin(input string name);
    scenario_name   = name;
    scenario_errors = error_count;
    $display("scenario: %s", name);
  endtask

  task automatic scenario_end();
    wait_responses(scenario_name);
    if (error_count == scenario_errors) begin
      report_pass(scenario_name, "every response as specified");
    end else begin
      $display("scenario %s: %0d errors", scenario_name, error_count - scenario_errors);
    end
  endtask

  // Power up with both resets, then the DFI reports ready
  task automatic power_up(input int init_delay = 40, input bit wait_startup = 1'b1);
    rst_n             = 1'b0;
    reg_rst_n         = 1'b0;
    dfi_init_complete = 1'b0;
    restore_default_timing();
    cycles(22);
    checks_armed = 1'b1;
    cycles(14);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("bench: resets released, dfi_init_complete in %0d cycles", init_delay);
    if (init_delay >= 0) begin
      fork
        begin
          cycles(init_delay);
          dfi_init_complete <= 1'b1;
        end
      join_none
    end
    if (wait_startup) wait_startup_done("power-up");
  endtask

  task automatic wait_startup_done(input string what);
    int waited;
    waited = 0;
    while (!(u_device0.startup_step == 2 && u_device1.startup_step == 2)) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        report_error("bench", $sformatf("%s: no complete start-up sequence within 5000 cycles", what));
        return;
      end
    end
    $display("bench: start-up sequence complete after %s", what);
  endtask

  // Whether a time ahead of now is clear of every reg_clk edge
  function automatic bit clear_of_reg_clk(input real ahead_ns);
    real since;
    since = $realtime - reg_clk_edge_time + ahead_ns;
    since = since - 5.0 * $floor(since / 5.0);
    return since > 0.25 && since < 4.75;
  endfunction

  // Wait for a time between the edges of both clocks, from which a pin may also move again after hold_ns
  task automatic move_off_edges(input real hold_ns = 0.0);
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
    end while (!clear_of_reg_clk(0.0) || !clear_of_reg_clk(hold_ns));
  endtask

  // Drop rst_n alone for a whole number of cycles, from a time that move_off_edges chose
  // The registers return to their defaults at the edge after the first cycle of the reset, and the timing of
  // commands issued up to then stays as it was.
  task automatic controller_reset(input int hold_cycles);
    realtime fall_time;
    fall_time = $realtime;
    rst_n = 1'b0;
    $display("bench: rst_n low at %0.3f ns, %0.3f ns after the edge that ends cycle %0d, for %0d cycles", fall_time,
             fall_time - clk_rise_time, clk_cycle, hold_cycles);
    repeat (3) @(posedge clk);
    #0.1;
    restore_default_timing();
    #(fall_time + hold_cycles * period_ns - $realtime);
    rst_n = 1'b1;
    $display("bench: rst_n high at %0.3f ns", $realtime);
  endtask

  // Print the verdict and stop
  function automatic void end_run();
    u_device0.print_summary();
    u_device1.print_summary();
    u_scoreboard.print_summary();
    $display("bench: %0d read bursts returned at RL, %0d output changes off a rising edge", read_bursts_checked,
             off_edge_changes);
    $display("bench: test %s, %0d cycles, %0d directed checks, %0d register accesses, %0d errors", test_name,
             clk_cycle, check_count, u_registers.accesses, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endfunction

  task automatic finish_run();
    wait_responses("end of run", 60000);
    cycles(100);
    if (u_scoreboard.pending() != 0) begin
      report_error("bench", $sformatf("%0d requests never completed", u_scoreboard.pending()));
    end
    if (u_scoreboard.unresolved() != 0) begin
      report_error("bench", $sformatf("%0d bursts written before the reset were never read back", u_scoreboard.unresolved()));
    end
    end_run();
  endtask

  // Aperture helpers
  function automatic logic [1:0][255:0] all_marks();
    return '1;
  endfunction

  task automatic aperture_write(input logic sub, input int pair, input int tag, input logic [1:0][255:0] marks,
                                input logic [1:0][31:0] strobe = '1);
    write_line(aperture_address(sub, 4'(2 * pair), tag), marks, strobe);
  endtask

  task automatic aperture_read(input logic sub, input int pair, input int tag);
    read_line(aperture_address(sub, 4'(2 * pair), tag));
  endtask

  // Find a column from start with no burst marked in both rows
  function automatic int clear_column(input logic sub, input logic [3:0] bank, input int row_a, input int row_b,
                                      input int start, input int avoid = -1);
    int  col;
    bit  clear;
    for (int step = 0; step < DATA_COLUMNS; step++) begin
      col   = (start + step) % DATA_COLUMNS;
      clear = col != avoid;
      for (int burst = 0; burst < 2; burst++) begin
        if (u_scoreboard.mark_of(sub, bank | 4'(burst), 16'(row_a), 6'(col)) &&
            u_scoreboard.mark_of(sub, bank | 4'(burst), 16'(row_b), 6'(col))) begin
          clear = 1'b0;
        end
      end
      if (clear) return col;
    end
    report_error("bench", $sformatf("no usable column in rows %0d and %0d of dfi%0d bank %0d", row_a, row_b, sub, bank));
    return start;
  endfunction

  // Sustained sequential traffic
  task automatic test_workload();
    int          lines;
    logic [39:0] base;
    longint      start_bytes;
    longint      start_cycles;
    real         zeroed_rate;
    if (!$value$plusargs("lines=%d", lines)) lines = 2048;
    watchdog_cycles = 60 * longint'(lines) + 40_000;
    power_up();
    measure_on = 1'b1;

    scenario_begin("sequential reads through open rows of every bank");
    base = data_address(1'b0, 4'd0, 100, 0);
    for (int index = 0; index < lines; index++) read_line(base + 40'(64 * index));
    scenario_end();

    scenario_begin("sequential writes");
    base = data_address(1'b0, 4'd0, 300, 0);
    for (int index = 0; index < lines; index++) write_line(base + 40'(64 * index), random_line());
    scenario_end();

    scenario_begin("reads of the written stream beside writes of another");
    for (int index = 0; index < lines / 2; index++) begin
      read_line(data_address(1'b0, 4'd0, 300, 0) + 40'(64 * index));
      write_line(data_address(1'b0, 4'd0, 500, 0) + 40'(64 * index), random_line());
    end
    scenario_end();

    // Zero tag 250 (rows 1000 to 1003) in every bank, then write over it
    scenario_begin("sustained writes over freshly zeroed memory");
    for (int sub = 0; sub < 2; sub++) begin
      for (int pair = 0; pair < 8; pair++) aperture_write(1'(sub), pair, 250, all_marks());
    end
    wait_responses("zeroing by aperture writes");
    start_bytes  = measured_bytes;
    start_cycles = measured_cycles;
    base = data_address(1'b0, 4'd0, 1000, 0);
    for (int index = 0; index < lines; index++) write_line(base + 40'(64 * index), random_line());
    wait_responses("writes over zeroed memory");
    zeroed_rate = real'(measured_bytes - start_bytes) / real'(measured_cycles - start_cycles);
    for (int index = 0; index < lines; index += 4) read_line(base + 40'(64 * index));
    for (int index = lines; index < lines + 64; index++) read_line(base + 40'(64 * index));
    scenario_end();
    measure_on = 1'b0;

    $display("FIGURE peak_bytes_per_cycle %0.3f", real'(peak_window) / 1024.0);
    $display("FIGURE axi_peak_bytes_per_cycle %0.3f", real'(axi_peak_window) / 1024.0);
    $display("FIGURE sustained_bytes_per_cycle %0.3f", real'(measured_bytes) / real'(measured_cycles));
    $display("FIGURE zeroed_write_bytes_per_cycle %0.3f", zeroed_rate);
    $display("FIGURE cycles %0d", measured_cycles);
  endtask

  // Open-row read hits at both phases of both subchannels
  task automatic test_latency();
    int          worst_command;
    int          worst_return;
    int          hits;
    int          phase_hits [2][2];
    int          wrap_hits [2];
    int          command_cycles;
    int          return_cycles;
    int          waited;
    int          row;
    int          col;
    logic        wrap_high;
    logic [3:0]  first_bank;
    logic        was_open;
    string       form;
    worst_command = -1;
    worst_return  = -1;
    hits          = 0;
    foreach (phase_hits[sub, parity]) phase_hits[sub][parity] = 0;
    foreach (wrap_hits[sub]) wrap_hits[sub] = 0;
    watchdog_cycles = 60_000;
    power_up();

    for (int sub = 0; sub < 2; sub++) begin
      row = 1200 + 5 * sub;
      for (int attempt = 0; attempt < 60; attempt++) begin
        if (phase_hits[sub][0] >= 4 && phase_hits[sub][1] >= 4 && wrap_hits[sub] >= 2) break;
        col        = 1 + attempt % 58;
        wrap_high  = attempt % 3 == 2;
        first_bank = 4'(2 * (3 + sub)) | 4'(wrap_high);

        // Open the row in both banks of the pair
        was_open = sub == 0 ? (u_device0.bank_open[first_bank] && u_device0.open_row[first_bank] == 16'(row))
                            : (u_device1.bank_open[first_bank] && u_device1.open_row[first_bank] == 16'(row));
        if (!was_open) begin
          read_line(data_address(1'(sub), first_bank & 4'hE, row, 0));
          wait_responses("opening the row");
          cycles(60);
          continue;
        end

        // Measure one read hit
        cycles(1 + attempt % 2);
        probe_sub       = 1'(sub);
        probe_bank      = first_bank;
        probe_col       = 6'(col);
        probe_any_col   = 1'b0;
        probe_clean     = 1'b1;
        probe_beat_seen = 1'b0;
        probe_state     = 1;
        probe_armed     = 1'b1;
        read_line(data_address(1'(sub), first_bank, row, col));
        waited = 0;
        while (probe_state != 4 && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        probe_armed = 1'b0;
        wait_responses("latency probe");
        cycles(30);
        if (probe_state != 4) begin
          report_error("latency", $sformatf("read of subchannel %0d bank %0d column %0d never completed", sub,
                                            first_bank, col));
          continue;
        end
        if (!probe_clean) begin
          $display("latency: read of bank %0d column %0d met other commands on dfi%0d, not counted", first_bank, col, sub);
          continue;
        end
        if (!probe_beat_seen) begin
          report_error("latency", $sformatf("no read data beat on dfi%0d in cycle RD + RL", sub));
        end
        command_cycles = int'(probe_rd_cycle - probe_ar_cycle);
        return_cycles  = int'(probe_r_cycle - probe_rd_cycle - longint'(bench_timing.read_latency));
        form = wrap_high ? "WRAP at A[5] = 1" : "INCR";
        $display("latency: dfi%0d bank %0d column %0d %s, AR in cycle %0d after reset: RD after %0d cycles, R after %0d cycles",
                 sub, first_bank, col, form, probe_ar_phase, command_cycles, return_cycles);
        hits++;
        phase_hits[sub][probe_ar_phase[0]]++;
        if (wrap_high) wrap_hits[sub]++;
        if (command_cycles > worst_command) worst_command = command_cycles;
        if (return_cycles > worst_return) worst_return = return_cycles;
      end
    end

    // Check coverage of the hits, then the bars
    if (hits < 16) report_error("latency", $sformatf("only %0d clean open-row hits, at least 16 wanted", hits));
    for (int sub = 0; sub < 2; sub++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (phase_hits[sub][parity] == 0) begin
          report_error("latency", $sformatf("no hit on dfi%0d with the AR in a cycle of parity %0d", sub, parity));
        end
      end
      if (wrap_hits[sub] == 0) report_error("latency", $sformatf("no WRAP hit at A[5] = 1 on dfi%0d", sub));
    end
    $display("FIGURE read_command_cycles %0d", worst_command);
    $display("FIGURE read_return_cycles %0d", worst_return);
    check_count += 2;
    if (worst_command < 0 || worst_command > 7) begin
      report_error("latency", $sformatf("read_command_cycles %0d, at most 7 allowed", worst_command));
    end else begin
      report_pass("latency", $sformatf("read_command_cycles %0d of at most 7 over %0d hits", worst_command, hits));
    end
    if (worst_return < 0 || worst_return > 5) begin
      report_error("latency", $sformatf("read_return_cycles %0d, at most 5 allowed", worst_return));
    end else begin
      report_pass("latency", $sformatf("read_return_cycles %0d of at most 5 over %0d hits", worst_return, hits));
    end

    row_bit_pairs();
  endtask

  // Open rows that differ in one bit, in turn, in every bank
  // Turn refresh off, so that no REFA closes a row between the two reads of a step.
  task automatic row_bit_pairs();
    int row;
    int other;
    int col;
    register_write(REG_CTRL, 32'h0);
    scenario_begin("row hits and misses between rows that differ in one bit, in every bank");
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      other = 1 << bit_index;
      for (int step = 0; step < 2; step++) begin
        row = step == 0 ? other : 0;
        for (int key = 0; key < 16; key++) begin
          col = clear_column(1'(key / 8), 4'(2 * (key % 8)), 0, other, 3 * key + bit_index);
          read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), row, col));
        end
        wait_responses($sformatf("rows %0d and 0", other));
      end
      if (bit_index % 4 == 3) $display("latency: rows differing in bits 0 to %0d done in all 32 banks", bit_index);
    end
    scenario_end();
    register_write(REG_CTRL, CTRL_DEFAULT);
  endtask

  // Set one mark bit through the aperture, with only its byte strobed
  task automatic set_mark(input logic sub, input logic [3:0] bank, input int tag, input int bit_index);
    logic [1:0][255:0] marks;
    logic [1:0][31:0]  strobe;
    marks  = '0;
    strobe = '0;
    marks[bank[0]][bit_index]       = 1'b1;
    strobe[bank[0]][bit_index / 8]  = 1'b1;
    write_line(aperture_address(sub, bank & 4'hE, tag), marks, strobe);
  endtask

  // Lazy zeroing cases
  task automatic test_zeroing();
    logic [1:0][255:0] marks;
    logic [39:0]       model_line_a;
    logic [39:0]       model_line_b;
    int                waited;
    model_line_a = data_address(1'b0, 4'd4, 41, 7);
    model_line_b = data_address(1'b0, 4'd4, 400, 0);
    watchdog_cycles = 80_000;
    power_up();

    scenario_begin("reads of a zeroed tag return zeros");
    aperture_write(1'b0, 1, 20, all_marks());
    for (int col = 0; col < 60; col += 7) read_line(data_address(1'b0, 4'd2, 80 + col % 4, col));
    for (int col = 3; col < 60; col += 11) read_line(data_address(1'b0, 4'd3, 83, col));
    aperture_read(1'b0, 1, 20);
    scenario_end();

    scenario_begin("aperture writes OR their strobed bytes");
    aperture_write(1'b0, 5, 33, {sparse_marks(), sparse_marks()}, {$urandom, $urandom});
    aperture_write(1'b0, 5, 33, {sparse_marks(), sparse_marks()}, '1);
    aperture_write(1'b0, 5, 33, '0, '1);
    aperture_read(1'b0, 5, 33);
    for (int col = 0; col < 60; col += 5) read_line(data_address(1'b0, 4'd10, 132 + col % 4, col));
    scenario_end();

    scenario_begin("one burst of a line marked");
    marks = '0;
    marks[0][mark_bit(16'd84, 6'd5)] = 1'b1;
    aperture_write(1'b0, 1, 21, marks);
    read_line(data_address(1'b0, 4'd2, 84, 5));
    read_line(data_address(1'b0, 4'd3, 84, 5));
    aperture_read(1'b0, 1, 21);
    scenario_end();

    // Tag 50 marked, tag 7 loaded, then at once a partial write into tag 50
    scenario_begin("tag miss followed at once by a partial write to a marked burst");
    aperture_write(1'b1, 4, 50, all_marks());
    aperture_write(1'b0, 7, 50, all_marks());
    read_line(data_address(1'b1, 4'd8, 28, 3));
    read_line(data_address(1'b0, 4'd14, 29, 4));
    wait_responses("tag 7 loaded");
    cycles(100);
    write_line(data_address(1'b1, 4'd8, 201, 9), random_line(), {32'hF0F0_F0F0, 32'h0000_FFFF});
    read_line(data_address(1'b1, 4'd8, 201, 9));
    read_line(data_address(1'b1, 4'd8, 201, 10));
    read_line(data_address(1'b0, 4'd14, 30, 4));
    write_line(data_address(1'b0, 4'd14, 202, 11), random_line(), {32'h0000_0001, 32'h8000_0000});
    read_line(data_address(1'b0, 4'd14, 202, 11));
    aperture_read(1'b1, 4, 50);
    aperture_read(1'b0, 7, 50);
    scenario_end();

    // Page zeroed, left, written in full, left again and read back
    scenario_begin("zeroed page written in full survives two tag changes");
    aperture_write(1'b0, 6, 90, all_marks());
    wait_quiet("page zeroed");
    read_line(data_address(1'b0, 4'd12, 20, 0));
    wait_quiet("left for tag 5");
    for (int col = 0; col < 60; col++) write_line(data_address(1'b0, 4'd12, 361, col), random_line());
    wait_quiet("page written");
    read_line(data_address(1'b0, 4'd12, 22, 1));
    wait_quiet("left for tag 5 again");
    for (int col = 0; col < 60; col++) read_line(data_address(1'b0, 4'd12, 361, col));
    aperture_read(1'b0, 6, 90);
    scenario_end();

    // Row 41 of tag 10 open while its mark bit 71 is cleared
    scenario_begin("full write to a marked burst, then aperture read and write of its tag with the row open");
    aperture_write(1'b1, 2, 10, all_marks());
    wait_responses("tag 10 zeroed");
    write_line(data_address(1'b1, 4'd4, 41, 7), random_line());
    aperture_read(1'b1, 2, 10);
    marks = {sparse_marks(), sparse_marks()};
    marks[0][71] = 1'b0;
    marks[1][71] = 1'b0;
    aperture_write(1'b1, 2, 10, marks);
    aperture_read(1'b1, 2, 10);
    read_line(data_address(1'b1, 4'd4, 41, 7));
    scenario_end();

    scenario_begin("partial write to an unmarked burst, then an aperture write that marks it");
    write_line(data_address(1'b0, 4'd8, 57, 11), random_line(), {32'h0F0F_0F0F, 32'hFFFF_0000});
    marks = '0;
    marks[0][mark_bit(16'd57, 6'd11)] = 1'b1;
    aperture_write(1'b0, 4, 14, marks);
    read_line(data_address(1'b0, 4'd8, 57, 11));
    scenario_end();

    // Line A is row 41, column 7 of subchannel 0 bank 4 (tag 10, bit 71), line B row 400 of that bank (tag 100)
    wait_quiet("before RL 20");
    register_write(REG_TIMING2, 32'h1010_0614);
    register_expect(REG_TIMING2, 32'h1010_0614, "TIMING2 with RL 20");

    scenario_begin("C1: full or partial write just after a tag miss, with RL 20");
    set_mark(1'b0, 4'd4, 10, 71);
    read_line(model_line_b);
    write_line(model_line_a, random_line());
    aperture_read(1'b0, 2, 10);
    read_line(model_line_b);
    read_line(model_line_a);
    set_mark(1'b0, 4'd4, 10, 71);
    read_line(model_line_b);
    write_line(model_line_a, random_line(), {32'hFFFF_FFFF, 32'h0000_00FF});
    read_line(model_line_b);
    read_line(model_line_a);
    aperture_read(1'b0, 2, 10);
    scenario_end();

    scenario_begin("C4 with RL 20: aperture requests just after a tag miss");
    set_mark(1'b0, 4'd4, 10, 71);
    read_line(model_line_b);
    aperture_read(1'b0, 2, 10);
    read_line(model_line_b);
    set_mark(1'b0, 4'd4, 10, 72);
    read_line(model_line_a + 40'h400);
    aperture_read(1'b0, 2, 100);
    scenario_end();

    wait_quiet("after RL 20");
    register_write(REG_TIMING2, TIMING2_DEFAULT);

    // Requests to other lines may pass each other, so each step waits until the DRAM has it
    scenario_begin("C2: mark cleared by a full write survives two tag changes");
    set_mark(1'b0, 4'd4, 10, 71);
    wait_quiet("bit 71 set");
    read_line(model_line_b);
    wait_quiet("tag 100 loaded");
    write_line(model_line_a, random_line());
    wait_quiet("line A written");
    read_line(model_line_b);
    wait_quiet("tag 100 loaded again");
    read_line(model_line_a);
    scenario_end();

    scenario_begin("C3: aperture requests of the open row's tag");
    set_mark(1'b0, 4'd4, 10, 71);
    read_line(model_line_a);
    write_line(model_line_a, random_line());
    aperture_read(1'b0, 2, 10);
    set_mark(1'b0, 4'd4, 10, 72);
    read_line(model_line_a);
    read_line(model_line_a + 40'h400);
    scenario_end();

    scenario_begin("C4: aperture requests just after a tag miss");
    set_mark(1'b0, 4'd4, 10, 71);
    read_line(model_line_b);
    aperture_read(1'b0, 2, 10);
    read_line(model_line_b);
    set_mark(1'b0, 4'd4, 10, 72);
    read_line(model_line_a + 40'h400);
    aperture_read(1'b0, 2, 100);
    scenario_end();

    scenario_begin("C6: partial write to a marked burst with tRCD 1");
    wait_quiet("before tRCD 1");
    register_write(REG_TIMING0, 32'h0426_1001);
    set_mark(1'b0, 4'd4, 10, 71);
    read_line(model_line_b);
    write_line(model_line_a, random_line(), {32'h0, 32'h0000_FF00});
    read_line(model_line_a);
    scenario_end();
    wait_quiet("after tRCD 1");
    register_write(REG_TIMING0, TIMING0_DEFAULT);

    // Let a refresh close the row between the write that clears the mark and a partial write
    scenario_begin("C5: row closed and reopened between a full and a partial write");
    set_mark(1'b0, 4'd4, 10, 71);
    write_line(model_line_a, random_line());
    wait_quiet("before a short tREFI");
    register_write(REG_TIMING3, {16'd300, 16'(TIMING3_DEFAULT[15:0])});
    waited = 0;
    while (u_device0.bank_open[4] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (u_device0.bank_open[4]) report_error("zeroing", "bank 4 was never precharged for C5");
    write_line(model_line_a, random_line(), {32'h0, 32'h0000_00FF});
    read_line(model_line_a);
    scenario_end();
    wait_quiet("after C5");
    register_write(REG_TIMING3, TIMING3_DEFAULT);
  endtask

  // Partial writes of every strobe class
  task automatic test_partial();
    logic [31:0] classes [13];
    int          count;
    int          row;
    int          col;
    logic [39:0] address;
    logic [31:0] first;
    logic [31:0] second;
    int          marked_bursts;
    int          clear_bursts;
    logic [39:0] written [$];
    logic        sub;
    logic [3:0]  bank;
    int          marked_col;
    int          clear_col;
    logic [1:0][255:0] marks;
    logic [1:0][31:0]  mark_strobe;
    classes = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'h0000_8000, 32'h0001_0000,
                32'h0000_FFFF, 32'hFFFF_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'hFFFF_FFFE, 32'h7FFF_FFFF, 32'h0};
    count = 13;
    marked_bursts = 0;
    clear_bursts  = 0;
    watchdog_cycles = 80_000;
    power_up();
    u_master.aw_gap         = 20;
    u_master.w_gap          = 30;
    u_master.bready_percent = 70;
    u_master.rready_percent = 70;

    scenario_begin("partial writes to marked and unmarked bursts");
    aperture_write(1'b0, 3, 40, all_marks());
    aperture_write(1'b1, 5, 40, all_marks());
    wait_responses("tag 40 zeroed");
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 2 * count; index++) begin
        classes[12] = $urandom;
        first  = classes[index % count];
        second = classes[(index + 3 + pass) % count];
        row    = index < count ? 160 + index % 4 : 170 + index % 4;
        col    = index % 60;
        address = data_address(1'(index % 2), index % 2 ? 4'd10 : 4'd6, row, col);
        if (index % 5 == 4) address[5] = 1'b1;
        for (int burst = 0; burst < 2; burst++) begin
          if (u_scoreboard.mark_of(address[9], address[8:5] ^ 4'(burst), 16'(row), 6'(col))) marked_bursts++;
          else clear_bursts++;
        end
        write_line(address, random_line(), {second, first});
        written.push_back(address);
      end
      wait_responses("partial writes");
      foreach (written[line]) read_line(written[line]);
      written.delete();
      wait_responses("reads of partial writes");
    end
    $display("partial: %0d writes to marked bursts, %0d to unmarked bursts, %0d strobe classes", marked_bursts,
             clear_bursts, count);
    if (marked_bursts == 0 || clear_bursts == 0) begin
      report_error("partial", "marked and unmarked bursts were not both written");
    end
    scenario_end();

    scenario_begin("partial writes merge over partial writes");
    for (int index = 0; index < 16; index++) begin
      address = data_address(1'(index % 2), 4'd0, 164 + index % 4, 20 + index);
      write_line(address, random_line(), {32'h00FF_00FF, 32'hFF00_FF00});
      write_line(address, random_line(), {32'h0F0F_0F0F, 32'h0000_00F0});
      write_line(address, random_line(), {32'h0, 32'h0});
      read_line(address);
    end
    scenario_end();

    // One marked and one unmarked line in each bank pair
    scenario_begin("partial writes to a marked and an unmarked burst in every bank");
    for (int key = 0; key < 16; key++) begin
      sub         = 1'(key / 8);
      bank        = 4'(2 * (key % 8));
      row         = 200 + key % 4;
      marked_col  = 10 + key;
      clear_col   = clear_column(sub, bank, row, row, 30 + key, marked_col);
      marks       = '0;
      mark_strobe = '0;
      for (int burst = 0; burst < 2; burst++) begin
        marks[burst][mark_bit(16'(row), 6'(marked_col))]           = 1'b1;
        mark_strobe[burst][mark_bit(16'(row), 6'(marked_col)) / 8] = 1'b1;
      end
      write_line(aperture_address(sub, bank, row >> 2), marks, mark_strobe);
      write_line(data_address(sub, bank, row, marked_col), random_line(), {32'hFF00_0FF0, 32'h0001_FFFE});
      write_line(data_address(sub, bank, row, clear_col), random_line(), {32'h00FF_F00F, 32'hFFFE_0001});
      written.push_back(data_address(sub, bank, row, marked_col));
      written.push_back(data_address(sub, bank, row, clear_col));
      written.push_back(aperture_address(sub, bank, row >> 2));
    end
    wait_responses("partial writes in every bank");
    foreach (written[line]) read_line(written[line]);
    written.delete();
    scenario_end();
  endtask

  // Order of effect on one burst
  task automatic test_ordering();
    logic [39:0] address;
    logic [1:0][255:0] marks;
    int          accepts_before;
    int          row;
    int          col;
    int          waited;
    watchdog_cycles = 80_000;
    power_up();

    scenario_begin("read, write, write and read of one burst");
    for (int index = 0; index < 8; index++) begin
      address = data_address(1'(index % 2), 4'(2 * (index % 8)), 400 + index, index);
      read_line(address);
      write_line(address, random_line());
      write_line(address, random_line(), {32'h0000_FFFF, 32'hFFFF_0000});
      read_line(address);
      write_line(address ^ 40'h20, random_line(), {32'h1234_5678, 32'h8765_4321});
      read_line(address);
    end
    scenario_end();

    scenario_begin("data bursts against the aperture burst of their tag");
    for (int index = 0; index < 4; index++) begin
      row     = 440 + 4 * index;
      col     = 12 + index;
      address = data_address(1'(index % 2), 4'(2 * index), row, col);
      marks   = '0;
      marks[0][mark_bit(16'(row), 6'(col))] = 1'b1;
      marks[1][mark_bit(16'(row), 6'(col))] = 1'b1;
      aperture_write(1'(index % 2), index, row >> 2, marks);
      read_line(address);
      aperture_read(1'(index % 2), index, row >> 2);
      write_line(address, random_line(), {32'hFFFF_FFFF, 32'h0F0F_0F0F});
      aperture_read(1'(index % 2), index, row >> 2);
      read_line(address);
      aperture_write(1'(index % 2), index, row >> 2, marks, {32'h0, 32'hFFFF_FFFF});
      read_line(address);
      write_line(address, random_line());
      read_line(address);
    end
    scenario_end();

    scenario_begin("read and write accepted in the same cycle");
    accepts_before = u_scoreboard.same_cycle_accepts;
    for (int attempt = 1; attempt <= 12; attempt++) begin
      address = data_address(1'(attempt % 2), 4'(2 * (attempt % 8)), 460, attempt);
      write_line(address, random_line(), '1, attempt);
      read_line(address, attempt);
      wait_responses("same-cycle pair");
    end
    check_count++;
    if (u_scoreboard.same_cycle_accepts == accepts_before) begin
      report_error("ordering", "no read and write were ever accepted in the same cycle");
    end else begin
      report_pass("ordering", $sformatf("%0d reads accepted in the cycle of a write to the same line",
                                        u_scoreboard.same_cycle_accepts - accepts_before));
    end
    scenario_end();

    // A read and then a write of one line, both queued behind a stream of writes
    scenario_begin("read then write to one burst during a write stream");
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 20; index++) begin
        write_line(data_address(1'(index % 2), 4'(2 * (index % 8)), 420 + round, 20 + index), random_line());
      end
      address = data_address(1'(round % 2), 4'(2 * round), 430, round);
      read_line(address);
      write_line(address, random_line(), round % 2 ? {32'hFFFF_FFFF, 32'h00FF_00FF} : '1);
      for (int index = 0; index < 8; index++) begin
        write_line(data_address(1'(index % 2), 4'(2 * (index % 8)), 421 + round, 40 + index), random_line());
      end
      read_line(address);
      wait_responses("write stream round");
    end
    scenario_end();

    scenario_begin("AW before an AR to the same burst, with the last W beat after the AR");
    for (int index = 0; index < 4; index++) begin
      address = data_address(1'(index % 2), 4'(2 * index + 2), 465, 3 * index);
      u_master.hold_w = 1'b1;
      write_line(address, random_line());
      waited = 0;
      while (u_master.aw_queue.size() != 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      read_line(address);
      while (u_scoreboard.expected_r.size() == 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) report_error("ordering", "AW or AR not accepted while the W beats were held");
      u_master.hold_w = 1'b0;
      wait_responses("AW before AR");
      read_line(address);
    end
    scenario_end();

    scenario_begin("reads held behind older writes");
    for (int index = 0; index < 24; index++) begin
      write_line(data_address(1'(index % 2), 4'(2 * (index % 8)), 470 + index / 8, index), random_line(),
                 index % 3 == 0 ? {32'hFFFF_FFFF, 32'h00FF_FF00} : '1);
    end
    for (int index = 0; index < 24; index++) begin
      read_line(data_address(1'(index % 2), 4'(2 * (index % 8)), 470 + index / 8, index));
    end
    scenario_end();

    scenario_begin("random hazards on a few lines");
    u_master.aw_gap         = 30;
    u_master.ar_gap         = 30;
    u_master.w_gap          = 20;
    u_master.bready_percent = 60;
    u_master.rready_percent = 60;
    random_traffic(400, 1'b1);
    scenario_end();
    u_master.aw_gap         = 0;
    u_master.ar_gap         = 0;
    u_master.w_gap          = 0;
    u_master.bready_percent = 100;
    u_master.rready_percent = 100;

    // Five writes to one line per group, each group on a row miss
    // Every write of a group waits for the one before it, and 24 groups start at every write queue position. The
    // read goes with the last write, so it returns only once the whole group has gone out.
    scenario_begin("groups of five writes to one line, each group opening another row");
    for (int group = 0; group < 24; group++) begin
      address = data_address(1'(group % 2), 4'd12, 528 + (group / 2) % 2, 17 + group);
      for (int index = 0; index < 5; index++) begin
        write_line(address, random_line(), index == 3 ? {32'h00FF_FF00, 32'hF0F0_0F0F} : '1, index == 4 ? 100 + group : 0);
      end
      read_line(address, 100 + group);
      wait_responses($sformatf("write group %0d", group), 3000);
      if (group % 8 == 7) $display("ordering: write groups 0 to %0d done", group);
    end
    scenario_end();

    // Each round gives every write queue entry to one bank pair, then asks for that pair's marks
    scenario_begin("aperture requests behind a full write queue of their bank pair");
    for (int key = 0; key < 16; key++) begin
      for (int index = 0; index < 23; index++) begin
        write_line(data_address(1'(key / 8), 4'(2 * (key % 8)), 540 + index % 4, 2 * index), random_line(),
                   index % 3 == 2 ? {32'h0F0F_0F0F, 32'hFFFF_0000} : '1);
      end
      aperture_write(1'(key / 8), key % 8, 135, {sparse_marks(), sparse_marks()});
      aperture_read(1'(key / 8), key % 8, 135);
      read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), 541, 2));
      wait_responses($sformatf("aperture requests of dfi%0d pair %0d", key / 8, key % 8), 3000);
      if (key % 4 == 3) $display("ordering: bank pairs 0 to %0d done", key);
    end
    scenario_end();

    // Hold R back so that many row hits wait at once, with refresh off to keep the row open
    // Three streams of 15 reads start at different read queue positions.
    register_write(REG_CTRL, 32'h0);
    scenario_begin("row hits issued oldest first while R is held back");
    for (int sub = 0; sub < 2; sub++) begin
      row = 524 + sub;
      for (int stream = 0; stream < 3; stream++) begin
        read_line(data_address(1'(sub), 4'd6, row, 0));
        wait_responses("row opened");
        u_master.rready_percent = 0;
        order_sub    = 1'(sub);
        order_pair   = 3'd3;
        order_last   = -1;
        order_reads  = 0;
        order_others = 0;
        order_armed  = 1'b1;
        for (int index = 1; index <= 14; index++) read_line(data_address(1'(sub), 4'd6, row, index));
        waited = 0;
        while (order_reads < 28 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        order_armed = 1'b0;
        if (order_reads < 28 || order_others != 0) begin
          report_error("ordering", $sformatf("stream %0d on dfi%0d: %0d of 28 RD seen, %0d other bank commands",
                                             stream, sub, order_reads, order_others));
        end else begin
          report_pass("ordering", $sformatf("stream %0d on dfi%0d: 28 RD in acceptance order", stream, sub));
        end
        u_master.rready_percent = 100;
        wait_responses("reads held by R");
      end
    end
    scenario_end();
    register_write(REG_CTRL, CTRL_DEFAULT);
  endtask

  // Random traffic over a small or a wide set of lines
  task automatic random_traffic(input int requests, input bit narrow);
    logic        sub;
    int          pair;
    int          row;
    int          col;
    int          choice;
    logic [39:0] address;
    for (int index = 0; index < requests; index++) begin
      sub    = 1'($urandom_range(1));
      pair   = narrow ? $urandom_range(1) * 5 : $urandom_range(7);
      row    = narrow ? 480 + $urandom_range(7) : 600 + $urandom_range(63);
      col    = narrow ? $urandom_range(3) : $urandom_range(59);
      choice = $urandom_range(99);
      address = data_address(sub, 4'(2 * pair), row, col);
      if ($urandom_range(7) == 0) address[5] = 1'b1;
      if (choice < 35) read_line(address);
      else if (choice < 55) write_line(address, random_line());
      else if (choice < 70) write_line(address, random_line(), {$urandom, $urandom});
      else if (choice < 78) aperture_write(sub, pair, row >> 2, {sparse_marks(), sparse_marks()}, {$urandom, $urandom});
      else if (choice < 86) aperture_read(sub, pair, row >> 2);
      else if (choice < 90) read_form(address | 40'h10, 8'd1, 3'd5, BURST_INCR);
      else if (choice < 93) write_form(address, 8'(2 + $urandom_range(2)), 3'd5, BURST_INCR);
      else if (choice < 95) read_form(address | 40'h1_0000_0000, 8'd1, 3'd5, BURST_INCR);
      else read_line(address);
      if ($urandom_range(15) == 0) cycles($urandom_range(40));
    end
  endtask

  // Refresh under traffic with tag misses in every bank
  task automatic test_refresh_tags();
    longint      start;
    int          tag_a;
    int          tag_b;
    int          round;
    int          mrl_missing;
    logic [1:0][255:0] marks;
    watchdog_cycles = 80_000;
    power_up();

    // Program a short refresh interval
    register_write(REG_TIMING3, {16'd600, 16'd120});
    register_expect(REG_TIMING3, {16'd600, 16'd120}, "TIMING3 with tREFI 600 and tRFC 120");
    start = clk_cycle;

    scenario_begin("tag misses with dirty registers in every bank, under refresh");
    round = 0;
    while (clk_cycle - start < 16_000 && round < 12) begin
      for (int sub = 0; sub < 2; sub++) begin
        for (int pair = 0; pair < 8; pair++) begin
          tag_a = 300 + 2 * round;
          tag_b = tag_a + 1;
          marks = '0;
          marks[0][63:0] = '1;
          marks[1][63:0] = '1;
          aperture_write(1'(sub), pair, tag_b, marks);
          read_line(data_address(1'(sub), 4'(2 * pair), 4 * tag_a + 1, pair));
          write_line(data_address(1'(sub), 4'(2 * pair), 4 * tag_b, 5 + pair), random_line(),
                     {32'h00FF_FF00, 32'h0000_00FF});
          read_line(data_address(1'(sub), 4'(2 * pair), 4 * tag_b, 5 + pair));
          write_line(data_address(1'(sub), 4'(2 * pair), 4 * tag_b, 30 + pair), random_line());
          read_line(data_address(1'(sub), 4'(2 * pair), 4 * tag_a + 2, pair));
          aperture_write(1'(sub), pair, tag_a, {sparse_marks(), sparse_marks()});
          read_line(data_address(1'(sub), 4'(2 * pair), 4 * tag_b, 31 + pair));
          aperture_read(1'(sub), pair, tag_b);
        end
      end
      wait_responses("refresh round");
      round++;
    end
    scenario_end();

    // Every bank must have changed tag
    mrl_missing = 0;
    for (int index = 0; index < 16; index++) begin
      if (u_device0.mrl_per_bank[index] < 2) mrl_missing++;
      if (u_device1.mrl_per_bank[index] < 2) mrl_missing++;
    end
    check_count++;
    if (mrl_missing != 0) report_error("refresh_tags", $sformatf("%0d banks saw fewer than two MRL", mrl_missing));
    else report_pass("refresh_tags", "every bank of both subchannels loaded at least two tags");
    check_count++;
    if (u_device0.total_refa < 10 || u_device1.total_refa < 10) begin
      report_error("refresh_tags", $sformatf("only %0d and %0d REFA in %0d cycles with tREFI 600", u_device0.total_refa,
                                             u_device1.total_refa, clk_cycle - start));
    end else begin
      report_pass("refresh_tags", $sformatf("%0d and %0d REFA in %0d cycles with tREFI 600", u_device0.total_refa,
                                            u_device1.total_refa, clk_cycle - start));
    end

    loads_after_refresh();
  endtask

  // Tag misses in all 32 banks, queued during a refresh so that their MRLs leave back to back
  // Tag 380 gets marks through the aperture and is written back while the banks load tag 370. Row 1521 of tag 380
  // then takes a read of a marked burst, a partial write to another marked burst and a read of an unmarked one in
  // every bank.
  task automatic loads_after_refresh();
    int                refreshes [2];
    int                waited;
    int                row;
    int                marked_read [16];
    int                marked_write [16];
    int                unmarked [16];
    logic              sub;
    logic [1:0][255:0] marks;

    scenario_begin("tag misses in all 32 banks queued behind a refresh");
    row = 4 * 380 + 1;
    for (int key = 0; key < 16; key++) begin
      sub               = 1'(key / 8);
      marked_read[key]  = 2 + key;
      marked_write[key] = 30 + key;
      marks             = '0;
      for (int burst = 0; burst < 2; burst++) begin
        marks[burst][mark_bit(16'(row), 6'(marked_read[key]))]  = 1'b1;
        marks[burst][mark_bit(16'(row), 6'(marked_write[key]))] = 1'b1;
      end
      aperture_write(sub, key % 8, 380, marks);
    end
    wait_responses("marks of tag 380");
    for (int key = 0; key < 16; key++) begin
      unmarked[key] = clear_column(1'(key / 8), 4'(2 * (key % 8)), row, row, 48 + key % 8);
      read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), 4 * 370 + 2, key));
    end
    wait_quiet("tag 370 loaded in every bank");

    // Queue the requests as soon as both subchannels have refreshed
    refreshes[0] = u_device0.total_refa;
    refreshes[1] = u_device1.total_refa;
    waited = 0;
    while ((u_device0.total_refa == refreshes[0] || u_device1.total_refa == refreshes[1]) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) report_error("refresh_tags", "no REFA on both subchannels within 3000 cycles");
    $display("refresh_tags: both subchannels refreshed, requests queued from cycle %0d", clk_cycle);
    clear_load_watch();
    load_watch_armed = 1'b1;
    for (int key = 0; key < 16; key++) begin
      read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), row, marked_read[key]));
    end
    for (int key = 0; key < 16; key++) begin
      write_line(data_address(1'(key / 8), 4'(2 * (key % 8)), row, marked_write[key]), random_line(),
                 {32'h00FF_F00F, 32'h0FF0_0FF0});
      read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), row, unmarked[key]));
    end
    for (int key = 0; key < 16; key++) begin
      read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), row, marked_write[key]));
      read_line(data_address(1'(key / 8), 4'(2 * (key % 8)), row, marked_read[key]));
      aperture_read(1'(key / 8), key % 8, 380);
    end
    wait_responses("tag misses behind the refresh");
    load_watch_armed = 1'b0;

    // The loads must have met the ACTs they were meant to meet
    for (int side = 0; side < 2; side++) begin
      $display("refresh_tags: dfi%0d took %0d MRL, at most %0d of them in consecutive data slots, and %0d ACT while MRL data was due",
               side, load_count[side], load_run_longest[side], load_overlapped_acts[side]);
      check_count++;
      if (load_count[side] < 16 || load_run_longest[side] < 2 || load_overlapped_acts[side] == 0) begin
        report_error("refresh_tags", $sformatf("dfi%0d: %0d MRL, %0d in a row and %0d ACT under MRL data; 16, 2 and 1 wanted",
                                               side, load_count[side], load_run_longest[side],
                                               load_overlapped_acts[side]));
      end
    end
    scenario_end();
  endtask

  // Controller reset alone in mid-traffic
  task automatic test_reset_controller();
    logic [39:0] written [$];
    int          commands_before;
    int          waited;
    logic        handshake_due;
    int          base_row;
    logic [39:0] line_a;
    logic [39:0] line_b;
    watchdog_cycles = 80_000;
    power_up();

    for (int round = 0; round < 2; round++) begin
      base_row = 2000 + 200 * round;
      register_write(REG_TIMING0, 32'h0526_1010);
      register_expect(REG_TIMING0, 32'h0526_1010, "TIMING0 with tRRD 5");

      scenario_begin("traffic before the reset");
      random_traffic(80, 1'b0);
      wait_quiet("traffic before the reset");
      scenario_end();

      // Writes to distinct bursts, and aperture writes to other tags
      if (round == 0) scenario_begin("controller reset with writes and an MWR in flight");
      else scenario_begin("minimum controller reset with writes in flight, rst_n falling while reg_ack is high");
      written.delete();
      for (int index = 0; index < 48; index++) begin
        written.push_back(data_address(1'(index % 2), 4'(2 * ((index / 2) % 8)), base_row + index, index));
        write_line(written[$], random_line(), index % 4 == 3 ? {32'hFFFF_0000, 32'h0000_FFFF} : '1);
        if (index % 12 == 5) begin
          aperture_write(1'(index % 2), (index / 2) % 8, base_row / 4 + 100 + index, {sparse_marks(), sparse_marks()});
          written.push_back(aperture_address(1'(index % 2), 4'(2 * ((index / 2) % 8)), base_row / 4 + 100 + index));
        end
        if (index % 3 == 0) read_line(data_address(1'(index % 2), 4'(2 * (index % 8)), base_row + 100 + index, 2 * index));
      end

      // Wait for the command whose data must still go out through the reset
      commands_before = round == 0 ? u_device0.total_mwr + u_device1.total_mwr : u_device0.count_wr + u_device1.count_wr;
      waited = 0;
      while ((round == 0 ? u_device0.total_mwr + u_device1.total_mwr : u_device0.count_wr + u_device1.count_wr) ==
             commands_before && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000) report_error("reset_controller", "no MWR or WR seen before the reset");

      // Keep AXI valids and a register read up across the reset
      for (int index = 0; index < 4; index++) begin
        read_line(data_address(1'(index % 2), 4'(2 * index), base_row + 160 + index, index));
      end
      written.push_back(data_address(1'b0, 4'd4, base_row + 170, 2));
      write_line(written[$], random_line());
      side_access_done = 1'b0;
      fork
        begin
          // The ID read may end before or after the reset, and both give the same value.
          if (round == 0) register_expect(REG_TIMING0, TIMING0_DEFAULT, "TIMING0 read across the controller reset");
          else register_expect(REG_ID, ID_VALUE, "ID read with rst_n falling during its acknowledge");
          side_access_done = 1'b1;
        end
      join_none

      if (round == 0) begin
        // Drop rst_n between edges in a cycle whose AXI handshake would otherwise complete
        waited        = 0;
        handshake_due = 1'b0;
        while (!handshake_due && waited < 5) begin
          move_off_edges(40 * period_ns);
          waited++;
          handshake_due = (axi_arvalid && axi_arready) || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready);
        end
      end else begin
        // Drop rst_n between edges while reg_ack is high
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (reg_ack !== 1'b1) report_error("reset_controller", "no reg_ack to drop rst_n under");
        move_off_edges(32 * period_ns);
      end
      $display("bench: awvalid %b awready %b, wvalid %b wready %b, arvalid %b arready %b, rvalid %b, bvalid %b, reg_req %b reg_ack %b as rst_n falls",
               axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_arvalid, axi_arready, axi_rvalid, axi_bvalid,
               reg_req, reg_ack);
      controller_reset(round == 0 ? 40 : 32);
      written.push_back(data_address(1'b0, 4'd2, base_row + 180, 3));
      write_line(written[$], random_line());
      read_line(data_address(1'b1, 4'd2, base_row + 181, 3));
      wait_startup_done("controller reset");
      wait (side_access_done);
      wait_responses("requests after the reset");
      scenario_end();

      // Read back everything written around the reset
      scenario_begin("reads after the reset settle every write in flight");
      foreach (written[index]) read_line(written[index]);
      scenario_end();
      check_count++;
      if (u_scoreboard.unresolved() != 0) begin
        report_error("reset_controller", $sformatf("%0d bursts left unresolved", u_scoreboard.unresolved()));
      end
      register_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after the controller reset");
    end

    // Line A's WRs go out just before a minimum reset with WL 16, and line B is written in the first cycle after it
    scenario_begin("write buffer slots across a minimum controller reset with WL 16");
    wait_quiet("before WL 16");
    register_write(REG_TIMING2, 32'h1010_100C);
    register_expect(REG_TIMING2, 32'h1010_100C, "TIMING2 with WL 16");
    written.delete();
    for (int index = 0; index < 12; index++) begin
      written.push_back(data_address(1'(index % 2), 4'(2 * (index % 8)), 2600 + index, 10 + index));
      write_line(written[$], random_line(), index % 3 == 2 ? {32'hFFFF_FFFF, 32'h00FF_FF00} : '1);
    end
    line_a        = written[$];
    line_b        = data_address(1'b1, 4'd2, 2650, 40);
    watch_address = line_a;
    watch_bursts  = '0;
    watch_armed   = 1'b1;
    waited = 0;
    while (watch_bursts != 2'b11 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    watch_armed = 1'b0;
    check_count++;
    if (watch_bursts != 2'b11) begin
      report_error("reset_controller", $sformatf("the WRs of line %h never went out", line_a));
    end else if (!u_master.idle()) begin
      report_error("reset_controller", "AXI requests still waiting when the WRs of the last line went out");
    end else begin
      report_pass("reset_controller", $sformatf("both WRs of line %h out by cycle %0d, every request accepted", line_a,
                                                watch_cycle));
    end
    move_off_edges(32 * period_ns);
    controller_reset(32);
    write_line(line_b, random_line());
    written.push_back(line_b);
    u_scoreboard.expect_written(line_a);
    wait_startup_done("the minimum controller reset");
    wait_responses("line B after the reset");
    read_line(line_a);
    read_line(line_b);
    foreach (written[index]) read_line(written[index]);
    scenario_end();
    check_count++;
    if (u_scoreboard.unresolved() != 0) begin
      report_error("reset_controller", $sformatf("%0d bursts left unresolved", u_scoreboard.unresolved()));
    end
    register_expect(REG_TIMING2, TIMING2_DEFAULT, "TIMING2 after the controller reset");

    scenario_begin("traffic after the resets");
    random_traffic(150, 1'b0);
    scenario_end();
  endtask

  // Register-port reset alone in mid-traffic
  // Each reg_rst_n change is 2.3 ns or more away from every reg_clk edge.
  task automatic release_register_reset(input int low_cycles);
    repeat (low_cycles) @(posedge reg_clk);
    #3.3;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_register();
    logic [31:0] value;
    logic        completed;
    int          waited;
    watchdog_cycles = 80_000;
    power_up();
    register_write(REG_TIMING0, 32'h0526_1010);
    register_write(REG_TIMING2, 32'h1414_060C);
    register_expect(REG_TIMING0, 32'h0526_1010, "TIMING0 with tRRD 5");

    scenario_begin("register-port reset during AXI traffic");
    u_master.aw_gap = 40;
    u_master.ar_gap = 40;
    random_traffic(500, 1'b0);

    // Reset at each stage of a read, then read in the first cycle after the release
    for (int delay = 1; delay <= 5; delay++) begin
      side_access_done = 1'b0;
      fork
        begin
          register_access(1'b0, REG_ID, '0, value, completed);
          side_access_done = 1'b1;
        end
      join_none
      repeat (delay) @(posedge reg_clk);
      #2.3;
      reg_rst_n = 1'b0;
      $display("bench: reg_rst_n low %0d reg_clk cycles into a read of ID, reg_ack %b", delay, reg_ack);
      wait (side_access_done);
      release_register_reset(3);
      if (delay % 2) register_expect(REG_TIMING0, 32'h0526_1010, "TIMING0 in the first cycle after reg_rst_n");
      else register_expect(REG_TIMING2, 32'h1414_060C, "TIMING2 in the first cycle after reg_rst_n");
    end

    // Drop reg_rst_n between edges while reg_ack is high
    side_access_done = 1'b0;
    fork
      begin
        register_access(1'b0, REG_ID, '0, value, completed);
        side_access_done = 1'b1;
      end
    join_none
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1.0;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    check_count++;
    if (reg_ack !== 1'b1) report_error("reset_register", "no reg_ack to drop reg_rst_n under");
    #1.3;
    reg_rst_n = 1'b0;
    $display("bench: reg_rst_n low at %0.3f ns, %0.3f ns after a reg_clk edge, with reg_ack %b", $realtime,
             $realtime - reg_clk_rise_time, reg_ack);
    wait (side_access_done);
    release_register_reset(3);
    register_expect(REG_TIMING2, 32'h1414_060C, "TIMING2 after reg_rst_n fell during an acknowledge");

    // Keep reg_req up across the reset, so the read is carried out again after it
    u_registers.hold_across_reset = 1'b1;
    side_access_done = 1'b0;
    fork
      begin
        register_expect(REG_TIMING2, 32'h1414_060C, "TIMING2 read held across reg_rst_n");
        side_access_done = 1'b1;
      end
    join_none
    repeat (2) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b0;
    release_register_reset(3);
    wait (side_access_done);
    u_registers.hold_across_reset = 1'b0;

    // Reset with a write in flight, which may or may not land
    side_access_done = 1'b0;
    fork
      begin
        register_access(1'b1, REG_CTRL, 32'h1, value, completed);
        side_access_done = 1'b1;
      end
    join_none
    @(posedge reg_clk);
    #4.1;
    reg_rst_n = 1'b0;
    wait (side_access_done);
    release_register_reset(4);
    register_expect(REG_ID, ID_VALUE, "ID in the first cycle after reg_rst_n");
    register_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after a write cut by reg_rst_n");
    scenario_end();

    scenario_begin("AXI traffic after the register-port resets");
    u_master.aw_gap = 0;
    u_master.ar_gap = 0;
    random_traffic(100, 1'b0);
    scenario_end();
  endtask

  // Counter check with a window for refresh
  task automatic register_between(input logic [7:0] address, input longint low, input longint high, input string what);
    logic [31:0] value;
    register_read(address, value);
    check_count++;
    if ($isunknown(value) || longint'(value) < low || longint'(value) > high) begin
      report_error("register port", $sformatf("%s (%02h) reads %0d, expected %0d to %0d", what, address, value, low, high));
    end else begin
      report_pass("register port", $sformatf("%s (%02h) reads %0d", what, address, value));
    end
  endtask

  function automatic int device_count(input string what);
    case (what)
      "rd":   return u_device0.count_rd + u_device1.count_rd;
      "wr":   return u_device0.count_wr + u_device1.count_wr;
      "meta": return u_device0.count_meta + u_device1.count_meta;
      "refa": return u_device0.count_refa + u_device1.count_refa;
      default: return -1;
    endcase
  endfunction

  task automatic check_counters(input string when);
    longint refreshes_before;
    register_expect(REG_READ_BURSTS, 32'(device_count("rd")), {"READ_BURSTS ", when});
    register_expect(REG_WRITE_BURSTS, 32'(device_count("wr")), {"WRITE_BURSTS ", when});
    register_expect(REG_ZERO_BURSTS, 32'(u_scoreboard.zero_bursts - u_scoreboard.zero_bursts_at_reset),
                    {"ZERO_BURSTS ", when});
    register_expect(REG_META_COMMANDS, 32'(device_count("meta")), {"META_COMMANDS ", when});
    refreshes_before = device_count("refa");
    register_between(REG_REFRESHES, refreshes_before, device_count("refa") + 2, {"REFRESHES ", when});
    register_expect(REG_ERRORS, 32'(u_scoreboard.error_requests - u_scoreboard.errors_at_reset), {"ERRORS ", when});
  endtask

  // Every register
  task automatic test_register_port();
    logic [31:0] value;
    logic [7:0]  unmapped [6];
    watchdog_cycles = 80_000;
    unmapped = '{8'h0C, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
    power_up(-1, 1'b0);
    cycles(40);

    scenario_begin("reset values before dfi_init_complete");
    register_expect(REG_ID, ID_VALUE, "ID");
    register_expect(REG_CTRL, CTRL_DEFAULT, "CTRL");
    register_expect(REG_STATUS, 32'h0000_0006, "STATUS before dfi_init_complete");
    register_expect(REG_TIMING0, TIMING0_DEFAULT, "TIMING0");
    register_expect(REG_TIMING1, TIMING1_DEFAULT, "TIMING1");
    register_expect(REG_TIMING2, TIMING2_DEFAULT, "TIMING2");
    register_expect(REG_TIMING3, TIMING3_DEFAULT, "TIMING3");
    register_expect(REG_READ_BURSTS, 32'h0, "READ_BURSTS");
    register_expect(REG_WRITE_BURSTS, 32'h0, "WRITE_BURSTS");
    register_expect(REG_ZERO_BURSTS, 32'h0, "ZERO_BURSTS");
    register_expect(REG_META_COMMANDS, 32'h0, "META_COMMANDS");
    register_expect(REG_REFRESHES, 32'h0, "REFRESHES");
    register_expect(REG_ERRORS, 32'h0, "ERRORS");
    foreach (unmapped[index]) register_expect(unmapped[index], 32'h0, "unmapped address");
    register_expect(8'h01, ID_VALUE, "ID through byte address 01");
    register_expect(8'h13, TIMING0_DEFAULT, "TIMING0 through byte address 13");
    check_count++;
    if (u_device0.total_commands + u_device1.total_commands != 0) begin
      report_error("register_port", "DFI commands before dfi_init_complete");
    end
    scenario_end();

    scenario_begin("start-up and STATUS");
    dfi_init_complete <= 1'b1;
    wait_startup_done("dfi_init_complete");
    cycles(40);
    register_expect(REG_STATUS, 32'h0000_000F, "STATUS after start-up");
    check_counters("after start-up");
    scenario_end();

    scenario_begin("read and write of the configuration registers");
    register_write(REG_CTRL, 32'hFFFF_FFFE);
    register_expect(REG_CTRL, 32'h0, "CTRL with refresh off");
    $display("bench: no REFA may come with refresh off");
    cycles(4000);
    register_write(REG_TIMING0, 32'hA5C3_3C5A);
    register_write(REG_TIMING1, 32'h5A3C_C3A5);
    register_write(REG_TIMING2, 32'hC35A_0A3C);
    register_write(8'h1F, 32'h3CA5_5AC3);
    register_expect(REG_TIMING0, 32'hA5C3_3C5A, "TIMING0 pattern");
    register_expect(REG_TIMING1, 32'h5A3C_C3A5, "TIMING1 pattern");
    register_expect(REG_TIMING2, 32'hC35A_0A3C, "TIMING2 pattern with WL 10");
    register_expect(REG_TIMING3, 32'h3CA5_5AC3, "TIMING3 pattern through byte address 1F");
    register_write(REG_TIMING0, TIMING0_DEFAULT);
    register_write(REG_TIMING1, TIMING1_DEFAULT);
    register_write(REG_TIMING2, TIMING2_DEFAULT);
    register_write(REG_TIMING3, TIMING3_DEFAULT);
    register_expect(REG_TIMING0, TIMING0_DEFAULT, "TIMING0 restored");
    register_expect(REG_TIMING3, TIMING3_DEFAULT, "TIMING3 restored");
    register_write(REG_CTRL, 32'hFFFF_FFFF);
    register_expect(REG_CTRL, 32'h1, "CTRL with refresh on, other bits reading 0");
    scenario_end();

    scenario_begin("writes to read-only and unmapped registers");
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, ID_VALUE, "ID after a write");
    register_write(REG_STATUS, 32'h0);
    register_expect(REG_STATUS, 32'h0000_000F, "STATUS after a write");
    register_write(REG_META_COMMANDS, 32'h1234);
    register_write(REG_ERRORS, 32'h77);
    register_write(8'h0C, 32'hFFFF_FFFF);
    register_write(8'h40, 32'hFFFF_FFFF);
    register_expect(8'h0C, 32'h0, "unmapped 0C after a write");
    register_expect(8'h40, 32'h0, "unmapped 40 after a write");
    check_counters("after writes to them");
    scenario_end();

    scenario_begin("counters after known traffic");
    aperture_write(1'b0, 2, 45, all_marks());
    aperture_write(1'b1, 6, 45, all_marks());
    for (int col = 0; col < 10; col++) read_line(data_address(1'b0, 4'd4, 180 + col % 4, col));
    for (int col = 0; col < 10; col++) read_line(data_address(1'b1, 4'd13, 181, col));
    for (int index = 0; index < 20; index++) read_line(data_address(1'(index % 2), 4'(index % 16), 190, index));
    for (int index = 0; index < 30; index++) begin
      write_line(data_address(1'(index % 2), 4'(2 * (index % 8)), 192, index), random_line(),
                 index % 4 == 0 ? {32'h0000_FFFF, 32'hFFFF_FFFF} : '1);
    end
    aperture_read(1'b0, 2, 45);
    aperture_read(1'b1, 6, 45);
    read_form(40'h0000_1000, 8'd0, 3'd5, BURST_INCR);
    read_form(40'h0000_1010, 8'd1, 3'd5, BURST_INCR);
    read_form(40'h01_0000_0000, 8'd1, 3'd5, BURST_INCR);
    write_form(40'h0000_2000, 8'd3, 3'd4, BURST_INCR);
    write_form(40'h0000_2040, 8'd1, 3'd5, BURST_FIXED);
    write_form(40'h00_F100_0000, 8'd1, 3'd5, BURST_INCR);
    wait_quiet("known traffic");
    check_counters("after known traffic");
    scenario_end();
  endtask

  // Error responses
  task automatic test_errors();
    logic [39:0] straddling [3];
    logic [39:0] neighbours [$];
    watchdog_cycles = 60_000;
    straddling = '{40'h00_0000_03E0, 40'h00_0003_BFE0, 40'h00_EFFF_FFE0};
    power_up();

    // INCR at A[5] = 1 would straddle subchannels, tags or regions
    scenario_begin("INCR bursts that start in the second half of a line");
    foreach (straddling[index]) begin
      write_form(straddling[index], 8'd1, 3'd5, BURST_INCR);
      read_form(straddling[index], 8'd1, 3'd5, BURST_INCR);
    end
    foreach (straddling[index]) begin
      neighbours.push_back(straddling[index] & ~40'h3F);
      neighbours.push_back((straddling[index] & ~40'h3F) + 40'h40);
      neighbours.push_back(straddling[index] & ~40'h3F | 40'h20);
    end
    foreach (neighbours[index]) begin
      if (neighbours[index] >= APERTURE_BASE) read_form(neighbours[index], 8'd1, 3'd5, neighbours[index][5] ? BURST_WRAP : BURST_INCR);
      else read_line(neighbours[index]);
    end
    scenario_end();

    scenario_begin("other illegal forms");
    read_form(40'h0000_4000, 8'd0, 3'd5, BURST_INCR);
    read_form(40'h0000_4040, 8'd3, 3'd5, BURST_INCR);
    read_form(40'h0000_4080, 8'd15, 3'd5, BURST_INCR);
    read_form(40'h0000_40C0, 8'd3, 3'd4, BURST_INCR);
    read_form(40'h0000_4100, 8'd1, 3'd5, BURST_FIXED);
    read_form(40'h0000_4140, 8'd1, 3'd5, 2'd3);
    read_form(40'h0000_4184, 8'd1, 3'd5, BURST_INCR);
    read_form(40'h0000_41D0, 8'd1, 3'd5, BURST_WRAP);
    read_form(40'h0000_4200, 8'd7, 3'd2, BURST_WRAP);
    write_form(40'h0000_5000, 8'd0, 3'd5, BURST_INCR);
    write_form(40'h0000_5040, 8'd3, 3'd5, BURST_INCR);
    write_form(40'h0000_5080, 8'd1, 3'd4, BURST_INCR);
    write_form(40'h0000_50C0, 8'd1, 3'd5, BURST_FIXED);
    write_form(40'h0000_5100, 8'd1, 3'd5, 2'd3);
    write_form(40'h0000_5148, 8'd1, 3'd5, BURST_WRAP);
    write_form(40'h0000_5180, 8'd15, 3'd5, BURST_WRAP);
    for (int line = 0; line < 8; line++) read_line(40'h0000_5000 + 40'(64 * line));
    for (int line = 0; line < 8; line++) read_line(40'h0000_4000 + 40'(64 * line));
    scenario_end();

    scenario_begin("decode errors");
    read_form(40'h01_0000_0000, 8'd1, 3'd5, BURST_INCR);
    read_form(40'hFF_FFFF_FFC0, 8'd1, 3'd5, BURST_INCR);
    read_form(40'h80_0000_0010, 8'd4, 3'd1, BURST_FIXED);
    write_form(40'h02_0000_1000, 8'd1, 3'd5, BURST_INCR);
    write_form(40'h40_0000_0020, 8'd2, 3'd5, BURST_INCR);
    read_line(40'h0000_1000);
    scenario_end();

    scenario_begin("aperture beyond 16 MiB");
    read_form(40'h00_F100_0000, 8'd1, 3'd5, BURST_INCR);
    read_form(40'h00_FFFF_FFC0, 8'd1, 3'd5, BURST_INCR);
    write_form(40'h00_F800_0040, 8'd1, 3'd5, BURST_INCR);
    read_form(40'h00_F0FF_FFC0, 8'd1, 3'd5, BURST_INCR);
    read_form(40'h00_F0FF_FFE0, 8'd1, 3'd5, BURST_WRAP);
    scenario_end();

    scenario_begin("errors interleaved with good requests");
    u_master.rready_percent = 60;
    u_master.bready_percent = 60;
    for (int index = 0; index < 40; index++) begin
      read_line(data_address(1'(index % 2), 4'(index % 16), 777, index));
      if (index % 4 == 1) read_form(data_address(1'(index % 2), 4'(index % 16), 777, index), 8'(index % 6 + 2),
                                    3'd5, BURST_INCR);
      write_line(data_address(1'(index % 2), 4'(2 * (index % 8)), 778, index), random_line());
      if (index % 5 == 2) write_form(data_address(1'b0, 4'd1, 778, index), 8'd1, 3'd5, BURST_INCR);
    end
    scenario_end();
  endtask

  // Address map vectors of the reference model
  task automatic test_address_map();
    logic [95:0] vectors [0:1023];
    int          handle;
    int          count;
    logic [1:0]  burst;
    logic [39:0] address;
    logic [1:0]  kind;
    logic [1:0]  resp;
    logic        sub;
    logic [3:0]  first_bank;
    logic [15:0] row;
    logic [5:0]  col;
    logic [13:0] tag;
    logic [7:0]  mark;
    request_decode_t decoded;
    int          waited;
    string       path;
    watchdog_cycles = 150_000;
    path = "tests/cases/address_map_vectors.hex";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error("address_map", $sformatf("cannot open %s", path));
      end_run();
    end
    $fclose(handle);
    foreach (vectors[index]) vectors[index] = '1;
    $readmemh(path, vectors);
    count = 0;
    while (count < 1024 && vectors[count] !== '1) count++;
    $display("address_map: %0d vectors from %s", count, path);
    if (count == 0) report_error("address_map", "no vectors read");
    power_up();

    scenario_begin("address map vectors");
    for (int index = 0; index < count; index++) begin
      {burst, address, kind, resp, sub, first_bank, row, col, tag, mark} = vectors[index][94:0];
      decoded = decode_request(address, 8'd1, 3'd5, burst);

      // Compare the bench's own decode with the vector
      check_count++;
      if (decoded.kind != kind || decoded.resp != resp ||
          (kind != KIND_ERROR && (decoded.sub != sub || decoded.first_bank != first_bank || decoded.row != row ||
                                  decoded.col != col))) begin
        report_error("address_map", $sformatf("vector %0d (%h): the bench decodes kind %0d resp %b sub %0d bank %0d row %h col %0d",
                                              index, address, decoded.kind, decoded.resp, decoded.sub,
                                              decoded.first_bank, decoded.row, decoded.col));
      end
      if (kind == KIND_DATA && (tag != row[15:2] || mark != 8'(mark_bit(row, col)))) begin
        report_error("address_map", $sformatf("vector %0d (%h): tag %h mark %0d do not follow from row %h col %0d",
                                              index, address, tag, mark, row, col));
      end

      // Read it and watch the first burst's command
      probe_sub       = sub;
      probe_bank      = first_bank;
      probe_any_col   = 1'b1;
      probe_clean     = 1'b1;
      probe_beat_seen = 1'b0;
      probe_state     = 1;
      probe_armed     = kind == KIND_DATA;
      u_master.queue_read(next_id(), address, 8'd1, 3'd5, burst);
      wait_responses("address map read", 3000);
      if (kind == KIND_DATA) begin
        waited = 0;
        while (probe_state < 3 && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        check_count++;
        if (probe_state < 3) begin
          report_error("address_map", $sformatf("vector %0d (%h): no RD on dfi%0d bank %0d", index, address, sub, first_bank));
        end else if (probe_seen_col != col || probe_seen_row != row) begin
          report_error("address_map", $sformatf("vector %0d (%h): RD at row %h column %0d, expected row %h column %0d",
                                                index, address, probe_seen_row, probe_seen_col, row, col));
        end
      end else if (kind == KIND_APERTURE) begin
        check_count++;
        if ((sub ? u_device1.register_row[first_bank] : u_device0.register_row[first_bank]) != row ||
            (sub ? u_device1.register_offset[first_bank] : u_device0.register_offset[first_bank]) != col[1:0]) begin
          report_error("address_map", $sformatf("vector %0d (%h): bank %0d register not loaded from row %h column %0d",
                                                index, address, first_bank, row, col));
        end
      end
      probe_armed = 1'b0;
    end
    $display("address_map: %0d vectors checked", count);
    scenario_end();
  endtask

  // Random mix over a wide address range
  task automatic test_random();
    watchdog_cycles = 120_000;
    power_up();
    scenario_begin("random traffic with back-pressure");
    u_master.aw_gap         = 25;
    u_master.ar_gap         = 25;
    u_master.w_gap          = 15;
    u_master.bready_percent = 75;
    u_master.rready_percent = 75;
    random_traffic(900, 1'b0);
    scenario_end();
    scenario_begin("random hazards on a few lines");
    random_traffic(500, 1'b1);
    scenario_end();
  endtask

  // Pick the run
  initial begin
    int   seed;
    timing_words[0] = TIMING0_DEFAULT;
    timing_words[1] = TIMING1_DEFAULT;
    timing_words[2] = TIMING2_DEFAULT;
    timing_words[3] = TIMING3_DEFAULT;
    bench_timing    = default_timing();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) preload_seed = 32'(seed);
    verbose = $test$plusargs("verbose");
    $display("bench: test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":         test_workload();
      "latency":          test_latency();
      "zeroing":          test_zeroing();
      "partial":          test_partial();
      "ordering":         test_ordering();
      "refresh_tags":     test_refresh_tags();
      "reset_controller": test_reset_controller();
      "reset_register":   test_reset_register();
      "register_port":    test_register_port();
      "errors":           test_errors();
      "address_map":      test_address_map();
      "random":           test_random();
      default: begin
        report_error("bench", $sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    finish_run();
  end

endmodule
