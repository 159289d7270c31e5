// Read return path and R channel

module read_datapath
  import lpddr6_mc_pkg::*;
#(
  parameter int QUEUE_LINES = 24
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              scan_en,

  input  logic [1:0][127:0] rddata,
  input  logic [1:0][7:0]   rdmeta,
  input  logic [1:0]        rddata_valid,

  input  mc_issue_t [1:0]   issue,

  output logic              fill_valid,
  output logic              fill_sub,
  output logic [3:0]        fill_bank,
  output logic [255:0]      fill_data,

  input  logic              aperture_valid,
  input  logic [4:0]        aperture_entry,
  input  logic              aperture_burst,
  input  logic [255:0]      aperture_data,
  output logic              aperture_busy,

  output logic [1:0]        return_done,
  output logic [1:0]        zero_burst,

  input  logic              rq_enq_valid,
  output logic              line_done,
  output logic              payload_read,
  output logic [4:0]        payload_address,
  input  logic [7:0]        payload_id,
  input  logic [7:0]        payload_len,
  input  logic [1:0]        payload_resp,
  input  logic              payload_error,
  input  logic              payload_first,

  output logic [7:0]        axi_rid,
  output logic [255:0]      axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              axi_rlast,
  output logic              axi_rvalid,
  input  logic              axi_rready
);

  localparam logic [4:0] LAST_ENTRY = 5'(QUEUE_LINES - 1);
  localparam int FLIGHT_DEPTH = 8;

  typedef struct packed {
    logic       metadata;
    logic [4:0] entry;
    logic       burst;
    logic [3:0] z;
    logic [3:0] bank;
  } flight_t;

  // Capture both beats of a burst per subchannel
  logic [1:0]          complete;
  flight_t [1:0]       complete_flight;
  logic [1:0]          complete_marked;
  logic [1:0][255:0]   holding;

  for (genvar side = 0; side < 2; side++) begin : g_capture
    flight_t [FLIGHT_DEPTH-1:0] flight;
    logic [2:0]                 flight_head;
    logic [2:0]                 flight_tail;
    logic [3:0]                 flight_count;
    logic                       push;
    logic                       expect_second;
    logic                       take_first;
    logic                       take_second;
    logic [7:0]                 first_meta;
    logic [15:0]                field;
    logic                       low_clk;
    logic                       meta_clk;
    logic                       high_clk;
    logic [127:0]               holding_low;
    logic [127:0]               holding_high;
    flight_t                    complete_q;
    logic                       marked_q;

    // Queue commands in flight
    assign push = issue[side].command == CMD_RD || issue[side].command == CMD_MRL;

    for (genvar slot = 0; slot < FLIGHT_DEPTH; slot++) begin : g_flight
      logic    slot_clk;
      flight_t slot_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((push && flight_tail == 3'(slot)) | reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q.metadata <= issue[side].command == CMD_MRL;
        slot_q.entry <= issue[side].entry;
        slot_q.burst <= issue[side].burst;
        slot_q.z <= issue[side].col[3:0];
        slot_q.bank <= issue[side].bank;
      end

      assign flight[slot] = slot_q;
    end

    // Data with nothing in flight belongs to a command from before a controller reset, and is dropped
    assign take_first = rddata_valid[side] && flight_count != 4'd0 && !expect_second;
    assign take_second = rddata_valid[side] && flight_count != 4'd0 && expect_second;

    always_ff @(posedge clk) begin
      if (reset) begin
        flight_head <= '0;
        flight_tail <= '0;
        flight_count <= '0;
        expect_second <= 1'b0;
        complete[side] <= 1'b0;
      end else begin
        if (push) begin
          flight_tail <= flight_tail + 3'd1;
        end
        if (take_second) begin
          flight_head <= flight_head + 3'd1;
        end
        flight_count <= flight_count + 4'(push) - 4'(take_second);
        expect_second <= take_first | (expect_second & ~take_second);
        complete[side] <= take_second;
      end
    end

    // Hold beat 0
    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (take_first | reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      holding_low <= rddata[side];
    end

    // Gate the metadata beat apart from the data beat
    // Its flops stand at the rdmeta pins, well away from the rddata pins, and a shared gate put them more than
    // 30 ps after the mean clock arrival on the short outline.
    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (take_first | reset),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      first_meta <= rdmeta[side];
    end

    // Pick mark bit z of field m
    // The low byte comes with beat 0 and the high byte with beat 1.
    assign field = {rdmeta[side], first_meta};

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (take_second | reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      holding_high <= rddata[side];
      complete_q <= flight[flight_head];
      marked_q <= field[flight[flight_head].z];
    end

    assign holding[side] = {holding_high, holding_low};
    assign complete_flight[side] = complete_q;
    assign complete_marked[side] = marked_q;

    assign return_done[side] = take_second;
    assign zero_burst[side] = complete[side] & ~complete_flight[side].metadata & complete_marked[side];
  end

  // Route completed bursts
  logic       complete_side;
  logic       read_complete;
  // verilator lint_off UNUSEDSIGNAL
  flight_t    completed;
  // verilator lint_on UNUSEDSIGNAL

  assign complete_side = complete[1];
  assign completed = complete_flight[complete_side];
  assign read_complete = |complete && !completed.metadata;

  assign fill_valid = |complete && completed.metadata;
  assign fill_sub = complete_side;
  assign fill_bank = completed.bank;
  assign fill_data = holding[complete_side];

  // Hold an aperture image until the buffer port is free
  logic         image_clk;
  logic [255:0] image_data;
  logic [4:0]   image_entry;
  logic         image_burst;
  logic         image_write;

  assign image_write = aperture_busy & ~read_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      aperture_busy <= 1'b0;
    end else if (aperture_valid) begin
      aperture_busy <= 1'b1;
    end else if (image_write) begin
      aperture_busy <= 1'b0;
    end
  end

  clock_gate u_image_gate (
    .clk         (clk),
    .enable      (aperture_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image_data <= aperture_data;
    image_entry <= aperture_entry;
    image_burst <= aperture_burst;
  end

  // Drive the buffer write port
  logic         buffer_write;
  logic [5:0]   buffer_write_address;
  logic [255:0] buffer_write_data;

  assign buffer_write = read_complete | image_write;
  assign buffer_write_address = read_complete ? {completed.entry, completed.burst} : {image_entry, image_burst};
  assign buffer_write_data = read_complete ? holding[complete_side] & {256{~complete_marked[complete_side]}} : image_data;

  // Track bursts present in the buffer
  logic [63:0] returned;
  logic        clear_line;
  logic [4:0]  line_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (buffer_write && buffer_write_address == 6'(slot)) begin
          returned[slot] <= 1'b1;
        end else if (clear_line && line_entry == 5'(slot / 2)) begin
          returned[slot] <= 1'b0;
        end
      end
    end
  end

  // Fetch payloads in arrival order, one ahead of the line being sent
  logic [5:0] waiting_lines;
  logic [4:0] fetch_entry;
  logic [4:0] payload_entry;
  logic       payload_ready;
  logic       take_payload;

  assign payload_read = (!payload_ready || take_payload) && waiting_lines != 6'd0;
  assign payload_address = fetch_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_lines <= '0;
      fetch_entry <= '0;
      payload_entry <= '0;
      payload_ready <= 1'b0;
    end else begin
      waiting_lines <= waiting_lines + 6'(rq_enq_valid) - 6'(payload_read);
      if (payload_read) begin
        fetch_entry <= fetch_entry == LAST_ENTRY ? 5'd0 : fetch_entry + 5'd1;
        payload_entry <= fetch_entry;
      end
      payload_ready <= payload_read | (payload_ready & ~take_payload);
    end
  end

  // Send the current line
  logic       line_valid;
  logic       line_first;
  logic       line_error;
  logic [7:0] line_id;
  logic [7:0] line_len;
  logic [1:0] line_resp;
  logic [7:0] beat;
  logic       beat_burst;
  logic       beat_ready;
  logic       beat_last;
  logic       send;
  logic       output_free;
  logic       skid_valid;
  logic       skid_zero;
  logic       skid_last;
  logic [7:0] skid_id;
  logic [1:0] skid_resp;

  assign beat_burst = line_first ^ beat[0];
  assign beat_ready = line_error || returned[{line_entry, beat_burst}];
  assign beat_last = line_error ? beat == line_len : beat[0];

  // The buffer output holds while its beat waits, so it serves as the skid register
  assign output_free = !skid_valid || !rvalid_q || axi_rready;
  assign send = line_valid && beat_ready && output_free;
  assign clear_line = send & beat_last;
  assign take_payload = payload_ready && (!line_valid || clear_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else if (take_payload) begin
      line_valid <= 1'b1;
    end else if (clear_line) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_payload) begin
      line_entry <= payload_entry;
      line_first <= payload_first;
      line_error <= payload_error;
      line_id <= payload_id;
      line_len <= payload_len;
      line_resp <= payload_resp;
      beat <= '0;
    end else if (send) begin
      beat <= beat + 8'd1;
    end
  end

  // Track the skid stage
  logic load_output;

  assign load_output = skid_valid && (!rvalid_q || axi_rready);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= send | (skid_valid & ~load_output);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      skid_zero <= line_error;
      skid_last <= beat_last;
      skid_id <= line_id;
      skid_resp <= line_resp;
    end
  end

  // Store returned bursts
  logic [5:0]   buffer_read_address;
  logic [255:0] buffer_read_data;

  assign buffer_read_address = {line_entry, beat_burst};

  sram_2p_64x64 u_return_buffer_0 (
    .clk           (clk),
    .read_enable   (send & ~line_error),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[63:0]),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_64x64 u_return_buffer_1 (
    .clk           (clk),
    .read_enable   (send & ~line_error),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[127:64]),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_64x64 u_return_buffer_2 (
    .clk           (clk),
    .read_enable   (send & ~line_error),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[191:128]),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_64x64 u_return_buffer_3 (
    .clk           (clk),
    .read_enable   (send & ~line_error),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[255:192]),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

  // Load the R register straight from the buffer
  // Error beats are forced to zero.
  logic rvalid_q;
  logic r_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
    end else if (load_output) begin
      rvalid_q <= 1'b1;
    end else if (axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (load_output | reset),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    axi_rdata <= buffer_read_data & {256{~skid_zero}};
    axi_rid <= skid_id;
    axi_rresp <= skid_resp;
    axi_rlast <= skid_last;
  end

  // Offer no beat while the domain is in reset
  assign axi_rvalid = rvalid_q & ~port_reset;
  assign line_done = rvalid_q & axi_rready & axi_rlast;

endmodule
