// Write buffer and DFI write data

module write_datapath
  import lpddr6_mc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  // verilator lint_off UNUSEDSIGNAL
  input  mc_timing_t        timing,
  // verilator lint_on UNUSEDSIGNAL

  input  logic              wbuf_write,
  input  logic [5:0]        wbuf_address,
  input  logic [255:0]      wbuf_data,
  input  logic [31:0]       wbuf_strobe,

  input  mc_issue_t [1:0]   issue,

  output logic              payload_read,
  output logic [4:0]        payload_address,
  input  logic [1:0]        payload_aperture,
  input  logic [1:0]        payload_marked,
  input  logic [1:0][3:0]   payload_z,

  input  logic [255:0]      image,

  output logic [1:0]        release_valid,
  output logic [1:0][4:0]   release_entry,
  output logic [1:0]        release_burst,

  output logic [1:0][127:0] wrdata,
  output logic [1:0][15:0]  wrdata_mask,
  output logic [1:0][7:0]   wrmeta,
  output logic [1:0][7:0]   wrmeta_mask,
  output logic [1:0]        wrdata_en
);

  // Support write latencies from 4 to 16
  localparam int DELAY_STAGES = 13;

  typedef struct packed {
    logic       valid;
    logic [4:0] entry;
    logic       burst;
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] entry;
    logic       burst;
    logic       aperture;
    logic       marked;
    logic [3:0] z;
  } beat_t;

  // Store W beats with unwritten bytes already zero
  logic [255:0] strobe_bits;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_strobe_bits
    assign strobe_bits[8 * byte_index +: 8] = {8{wbuf_strobe[byte_index]}};
  end

  // Decode the delay line tap
  // The tap holds its value through a controller reset. The reset returns WL to its default, and the data
  // phases of commands issued before it must still go out at the old WL.
  logic [DELAY_STAGES-1:0] tap;
  logic                    odd_latency;

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int stage = 0; stage < DELAY_STAGES; stage++) begin
        tap[stage] <= {1'b0, timing.write_latency} == 9'(stage + 4);
      end
      odd_latency <= timing.write_latency[0];
    end
  end

  // Hold the payload a cycle for an odd WL
  // Not reset, so that the data phases of commands issued before a controller reset keep their payload.
  logic [1:0]      held_aperture;
  logic [1:0]      held_marked;
  logic [1:0][3:0] held_z;
  logic [1:0]      fetched_aperture;
  logic [1:0]      fetched_marked;
  logic [1:0][3:0] fetched_z;

  always_ff @(posedge clk) begin
    held_aperture <= payload_aperture;
    held_marked <= payload_marked;
    held_z <= payload_z;
  end

  assign fetched_aperture = odd_latency ? held_aperture : payload_aperture;
  assign fetched_marked = odd_latency ? held_marked : payload_marked;
  assign fetched_z = odd_latency ? held_z : payload_z;

  // Delay each data phase
  // None of it is reset, so the data phases of commands issued before a controller reset still go out.
  phase_t [1:0] phase_tap;
  phase_t [1:0] phase_early;
  phase_t [1:0] phase_fetch;
  phase_t [1:0] phase_read_low;
  beat_t  [1:0] phase_read_high;
  beat_t  [1:0] phase_send_high;

  logic [63:0]  buffer_data_0;
  logic [63:0]  buffer_data_1;
  logic [63:0]  buffer_data_2;
  logic [63:0]  buffer_data_3;
  logic [31:0]  buffer_strobe;

  for (genvar side = 0; side < 2; side++) begin : g_side
    phase_t [DELAY_STAGES-1:0] delay;
    logic [15:0]               strobe_high;

    always_ff @(posedge clk) begin
      delay[0].valid <= issue[side].command == CMD_WR || issue[side].command == CMD_MWR;
      delay[0].entry <= issue[side].entry;
      delay[0].burst <= issue[side].burst;
      for (int stage = 1; stage < DELAY_STAGES; stage++) begin
        delay[stage] <= delay[stage - 1];
      end
    end

    always_comb begin
      phase_tap[side] = '0;
      for (int stage = 0; stage < DELAY_STAGES; stage++) begin
        phase_tap[side] = phase_tap[side] | ({$bits(phase_t){tap[stage]}} & delay[stage]);
      end
    end

    // Take the payload a cycle ahead of the tap for an odd WL
    // For an odd WL the tap cycle is a command cycle of the same subchannel, in which the line's other burst can
    // write the payload word, and a read of the word being written is undefined. The cycle before never is one.
    always_comb begin
      phase_early[side] = '0;
      for (int stage = 0; stage < DELAY_STAGES - 1; stage++) begin
        phase_early[side] = phase_early[side] | ({$bits(phase_t){tap[stage + 1]}} & delay[stage]);
      end
    end

    assign phase_fetch[side] = odd_latency ? phase_early[side] : phase_tap[side];

    // Read the payload, then the low half, then the high half
    always_ff @(posedge clk) begin
      phase_read_low[side] <= phase_tap[side];
      phase_read_high[side].valid <= phase_read_low[side].valid;
      phase_read_high[side].entry <= phase_read_low[side].entry;
      phase_read_high[side].burst <= phase_read_low[side].burst;
      phase_read_high[side].aperture <= fetched_aperture[phase_read_low[side].burst];
      phase_read_high[side].marked <= fetched_marked[phase_read_low[side].burst];
      phase_read_high[side].z <= fetched_z[phase_read_low[side].burst];
      phase_send_high[side] <= phase_read_high[side];
      strobe_high <= buffer_strobe[31:16];
    end

    // Form both beats
    // A partial write to a marked burst goes out whole, with its unwritten bytes zero.
    logic [7:0]   low_select;
    logic [7:0]   high_select;
    logic         low_full;
    logic         high_full;
    logic [127:0] low_data;
    logic [127:0] high_data;

    assign low_select = phase_read_high[side].z[3] ? 8'd0 : 8'd1 << phase_read_high[side].z[2:0];
    assign high_select = phase_send_high[side].z[3] ? 8'd1 << phase_send_high[side].z[2:0] : 8'd0;
    assign low_full = phase_read_high[side].aperture | phase_read_high[side].marked;
    assign high_full = phase_send_high[side].aperture | phase_send_high[side].marked;
    assign low_data = {buffer_data_1, buffer_data_0} | (phase_read_high[side].aperture ? image[127:0] : 128'd0);
    assign high_data = {buffer_data_3, buffer_data_2} | (phase_send_high[side].aperture ? image[255:128] : 128'd0);

    // Register the DFI write data
    always_ff @(posedge clk) begin
      if (phase_read_high[side].valid) begin
        wrdata[side] <= low_data;
        wrdata_mask[side] <= low_full ? 16'd0 : ~buffer_strobe[15:0];
        wrmeta_mask[side] <= phase_read_high[side].aperture ? 8'hFF : ~low_select;
        wrdata_en[side] <= 1'b1;
      end else if (phase_send_high[side].valid) begin
        wrdata[side] <= high_data;
        wrdata_mask[side] <= high_full ? 16'd0 : ~strobe_high;
        wrmeta_mask[side] <= phase_send_high[side].aperture ? 8'hFF : ~high_select;
        wrdata_en[side] <= 1'b1;
      end else begin
        wrdata[side] <= '0;
        wrdata_mask[side] <= '0;
        wrmeta_mask[side] <= '0;
        wrdata_en[side] <= 1'b0;
      end
    end

    assign wrmeta[side] = 8'd0;

    // Release the buffer entry
    assign release_valid[side] = phase_send_high[side].valid;
    assign release_entry[side] = phase_send_high[side].entry;
    assign release_burst[side] = phase_send_high[side].burst;
  end

  // Read the payload for the subchannel at its fetch cycle
  logic fetch_side;

  assign fetch_side = phase_fetch[1].valid;
  assign payload_read = phase_fetch[0].valid | phase_fetch[1].valid;
  assign payload_address = phase_fetch[fetch_side].entry;

  // Read the buffer, one subchannel per cycle
  logic       low_side;
  logic       high_side;
  logic       read_low;
  logic       read_high;
  logic [5:0] low_address;
  logic [5:0] high_address;

  assign low_side = phase_read_low[1].valid;
  assign high_side = phase_read_high[1].valid;
  assign read_low = phase_read_low[0].valid | phase_read_low[1].valid;
  assign read_high = phase_read_high[0].valid | phase_read_high[1].valid;
  assign low_address = {phase_read_low[low_side].entry, phase_read_low[low_side].burst};
  assign high_address = {phase_read_high[high_side].entry, phase_read_high[high_side].burst};

  sram_2p_64x64 u_data_buffer_0 (
    .clk           (clk),
    .read_enable   (read_low),
    .read_address  (low_address),
    .read_data     (buffer_data_0),
    .write_enable  (wbuf_write),
    .write_address (wbuf_address),
    .write_data    (wbuf_data[63:0] & strobe_bits[63:0]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_64x64 u_data_buffer_1 (
    .clk           (clk),
    .read_enable   (read_low),
    .read_address  (low_address),
    .read_data     (buffer_data_1),
    .write_enable  (wbuf_write),
    .write_address (wbuf_address),
    .write_data    (wbuf_data[127:64] & strobe_bits[127:64]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_64x64 u_data_buffer_2 (
    .clk           (clk),
    .read_enable   (read_high),
    .read_address  (high_address),
    .read_data     (buffer_data_2),
    .write_enable  (wbuf_write),
    .write_address (wbuf_address),
    .write_data    (wbuf_data[191:128] & strobe_bits[191:128]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_64x64 u_data_buffer_3 (
    .clk           (clk),
    .read_enable   (read_high),
    .read_address  (high_address),
    .read_data     (buffer_data_3),
    .write_enable  (wbuf_write),
    .write_address (wbuf_address),
    .write_data    (wbuf_data[255:192] & strobe_bits[255:192]),
    .write_mask    ({64{1'b1}})
  );

  // Keep byte strobes in the low half
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] strobe_read;
  // verilator lint_on UNUSEDSIGNAL

  sram_2p_64x64 u_strobe_buffer (
    .clk           (clk),
    .read_enable   (read_low),
    .read_address  (low_address),
    .read_data     (strobe_read),
    .write_enable  (wbuf_write),
    .write_address (wbuf_address),
    .write_data    ({32'd0, wbuf_strobe}),
    .write_mask    ({32'd0, {32{1'b1}}})
  );

  assign buffer_strobe = strobe_read[31:0];

endmodule
