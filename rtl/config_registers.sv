// Configuration registers and counters

module config_registers
  import lpddr6_mc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  // Ignore the byte offset of word registers
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  access_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output mc_timing_t  timing,
  output logic        refresh_enable,
  output logic        refresh_eager,

  input  logic        dfi_init_complete,
  input  logic        read_queue_empty,
  input  logic        write_queue_empty,
  input  logic        startup_done,
  input  mc_events_t  events
);

  localparam logic [31:0] ID_VALUE = 32'h4C36_4D43;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
  localparam logic [31:0] TIMING0_RESET = 32'h0426_1010;
  localparam logic [31:0] TIMING1_RESET = 32'h0908_071E;
  localparam logic [31:0] TIMING2_RESET = 32'h1010_060C;
  localparam logic [31:0] TIMING3_RESET = 32'h0D8A_00FA;

  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CTRL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_REVISION = 6'h03;
  localparam logic [5:0] INDEX_TIMING0 = 6'h04;
  localparam logic [5:0] INDEX_TIMING1 = 6'h05;
  localparam logic [5:0] INDEX_TIMING2 = 6'h06;
  localparam logic [5:0] INDEX_TIMING3 = 6'h07;
  localparam logic [5:0] INDEX_READ_BURSTS = 6'h08;
  localparam logic [5:0] INDEX_WRITE_BURSTS = 6'h09;
  localparam logic [5:0] INDEX_ZERO_BURSTS = 6'h0A;
  localparam logic [5:0] INDEX_META_COMMANDS = 6'h0B;
  localparam logic [5:0] INDEX_REFRESHES = 6'h0C;
  localparam logic [5:0] INDEX_ERRORS = 6'h0D;

  localparam int TIMING_REGISTERS = 4;
  localparam int COUNTERS = 6;

  logic [5:0] index;
  logic       write_access;

  assign index = access_address[7:2];
  assign write_access = access_valid & access_write;

  // Load the control register
  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_enable <= 1'b1;
      refresh_eager <= 1'b0;
    end else if (write_access && index == INDEX_CTRL) begin
      refresh_enable <= access_wdata[0];
      refresh_eager <= access_wdata[1];
    end
  end

  // Load the timing registers
  logic [31:0] timing_word [TIMING_REGISTERS];

  for (genvar word = 0; word < TIMING_REGISTERS; word++) begin : g_timing
    localparam logic [31:0] RESET_VALUE = word == 0 ? TIMING0_RESET
                                        : word == 1 ? TIMING1_RESET
                                        : word == 2 ? TIMING2_RESET
                                        : TIMING3_RESET;
    logic        selected;
    logic        word_clk;
    logic [31:0] value;

    assign selected = write_access && index == INDEX_TIMING0 + 6'(word);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (selected | reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        value <= RESET_VALUE;
      end else begin
        value <= access_wdata;
      end
    end

    assign timing_word[word] = value;
  end

  assign timing.t_rcd = timing_word[0][7:0];
  assign timing.t_rp = timing_word[0][15:8];
  assign timing.t_ras = timing_word[0][23:16];
  assign timing.t_rrd = timing_word[0][31:24];
  assign timing.t_wr = timing_word[1][7:0];
  assign timing.t_rtp = timing_word[1][15:8];
  assign timing.t_wtr = timing_word[1][23:16];
  assign timing.t_rtw = timing_word[1][31:24];
  assign timing.read_latency = timing_word[2][7:0];
  assign timing.write_latency = timing_word[2][15:8];
  assign timing.t_faw = timing_word[2][23:16];
  assign timing.t_md = timing_word[2][31:24];
  assign timing.t_rfc = timing_word[3][15:0];
  assign timing.t_refi = timing_word[3][31:16];

  // Register events near the counters
  // The events arrive from across the block, so they take one cycle before the 32-bit adds.
  mc_events_t event_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_flags <= '0;
    end else begin
      event_flags <= events;
    end
  end

  // Count events
  // Each counter is split into halves with a registered carry between them, so neither add spans 32 bits.
  // The high half then trails the low half by one cycle, and a read pairs it with the low half of the cycle
  // before, which gives the exact count of that cycle.
  logic [1:0]  counter_step [COUNTERS];
  logic [15:0] counter_low [COUNTERS];
  logic [15:0] counter_high [COUNTERS];

  assign counter_step[0] = {1'b0, event_flags.read_burst[0]} + {1'b0, event_flags.read_burst[1]};
  assign counter_step[1] = {1'b0, event_flags.write_burst[0]} + {1'b0, event_flags.write_burst[1]};
  assign counter_step[2] = {1'b0, event_flags.zero_burst[0]} + {1'b0, event_flags.zero_burst[1]};
  assign counter_step[3] = {1'b0, event_flags.metadata_command[0]} + {1'b0, event_flags.metadata_command[1]};
  assign counter_step[4] = {1'b0, event_flags.refresh[0]} + {1'b0, event_flags.refresh[1]};
  assign counter_step[5] = {1'b0, event_flags.error_read} + {1'b0, event_flags.error_write};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic        low_clk;
    logic        high_clk;
    logic        carry;
    logic [15:0] low;
    logic [15:0] high;

    // Add the step to the low half and keep its carry
    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((counter_step[counter] != 2'd0) | carry | reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        {carry, low} <= 17'd0;
      end else begin
        {carry, low} <= {1'b0, low} + {15'd0, counter_step[counter]};
      end
    end

    // Add the carry to the high half a cycle later
    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (carry | reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (reset) begin
        high <= 16'd0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counter_low[counter] = low;
    assign counter_high[counter] = high;
  end

  // Select read data
  logic [31:0] read_word;

  always_comb begin
    case (index)
      INDEX_ID:            read_word = ID_VALUE;
      INDEX_CTRL:          read_word = {30'd0, refresh_eager, refresh_enable};
      INDEX_STATUS:        read_word = {28'd0, startup_done, write_queue_empty, read_queue_empty, dfi_init_complete};
      INDEX_REVISION:      read_word = REVISION_VALUE;
      INDEX_TIMING0:       read_word = timing_word[0];
      INDEX_TIMING1:       read_word = timing_word[1];
      INDEX_TIMING2:       read_word = timing_word[2];
      INDEX_TIMING3:       read_word = timing_word[3];
      INDEX_READ_BURSTS:   read_word = {counter_high[0], counter_low[0]};
      INDEX_WRITE_BURSTS:  read_word = {counter_high[1], counter_low[1]};
      INDEX_ZERO_BURSTS:   read_word = {counter_high[2], counter_low[2]};
      INDEX_META_COMMANDS: read_word = {counter_high[3], counter_low[3]};
      INDEX_REFRESHES:     read_word = {counter_high[4], counter_low[4]};
      INDEX_ERRORS:        read_word = {counter_high[5], counter_low[5]};
      default:             read_word = 32'd0;
    endcase
  end

  // Sample the low half of the read data at the access pulse
  // The register port takes the read data in the cycle after its pulse. By then every high half has added
  // the carry of the low half sampled here, so the two halves give the count of one cycle.
  logic        read_low_clk;
  logic [15:0] read_low_sample;

  clock_gate u_read_low_gate (
    .clk         (clk),
    .enable      (access_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_low_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_low_sample <= read_word[15:0];
  end

  assign access_rdata = {read_word[31:16], read_low_sample};

endmodule
