// AXI ingress

module axi_ingress
  import lpddr6_mc_pkg::*;
#(
  parameter int QUEUE_LINES = 24
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  input  logic [7:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic         ar_map_valid,
  output logic [7:0]   ar_map_id,
  output logic [31:5]  ar_map_address,
  output logic [7:0]   ar_map_len,
  output logic [1:0]   ar_map_response,

  output logic         aw_map_valid,
  output logic [7:0]   aw_map_id,
  output logic [31:5]  aw_map_address,
  output logic [4:0]   aw_map_entry,

  input  logic         rq_release,

  input  logic         wq_alloc_valid,
  input  logic [4:0]   wq_alloc_entry,
  output logic         wq_alloc_take,

  output logic         wbuf_write,
  output logic [5:0]   wbuf_address,
  output logic [255:0] wbuf_data,
  output logic [31:0]  wbuf_strobe,

  output logic         error_read,
  output logic         error_write
);

  localparam int WRITE_SLOTS = 4;
  localparam int RESPONSE_SLOTS = 8;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // Classify a request, decode errors first
  function automatic logic [1:0] response_of(
    input logic [39:24] address_high,
    input logic [5:0]   address_low,
    input logic [7:0]   len,
    input logic [2:0]   size,
    input logic [1:0]   burst
  );
    logic aligned;
    aligned = (burst == BURST_INCR && address_low == 6'd0) || (burst == BURST_WRAP && address_low[4:0] == 5'd0);
    if (address_high[39:32] != 8'd0) begin
      return RESP_DECERR;
    end else if (len != 8'd1 || size != 3'd5 || !aligned) begin
      return RESP_SLVERR;
    end else if (address_high[31:28] == 4'hF && address_high[27:24] != 4'h0) begin
      return RESP_SLVERR;
    end else begin
      return RESP_OKAY;
    end
  endfunction

  logic        ar_ready;
  logic        ar_handshake;
  logic        ar_port_valid;
  logic        ar_port_clk;
  logic [7:0]  ar_port_id;
  logic [39:0] ar_port_address;
  logic [7:0]  ar_port_len;
  logic [2:0]  ar_port_size;
  logic [1:0]  ar_port_burst;

  // Gate every ready and valid output with the synchronized reset
  // Their flops clear only at the edge after the reset rises, and the gate keeps them low in that first cycle.
  assign ar_handshake = axi_arvalid & ar_ready;
  assign axi_arready = ar_ready & ~port_reset;

  // Capture AR at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_port_valid <= 1'b0;
    end else begin
      ar_port_valid <= ar_handshake;
    end
  end

  clock_gate u_ar_port_gate (
    .clk         (clk),
    .enable      (ar_handshake | reset),
    .test_enable (scan_en),
    .gated_clk   (ar_port_clk)
  );

  always_ff @(posedge ar_port_clk) begin
    ar_port_id <= axi_arid;
    ar_port_address <= axi_araddr;
    ar_port_len <= axi_arlen;
    ar_port_size <= axi_arsize;
    ar_port_burst <= axi_arburst;
  end

  // Hand AR to the address map
  assign ar_map_valid = ar_port_valid;
  assign ar_map_id = ar_port_id;
  assign ar_map_address = ar_port_address[31:5];
  assign ar_map_len = ar_port_len;
  assign ar_map_response = response_of(ar_port_address[39:24], ar_port_address[5:0], ar_port_len, ar_port_size, ar_port_burst);
  assign error_read = ar_port_valid && ar_map_response != RESP_OKAY;

  // Count read queue credits
  // A handshake is counted one cycle late, so ready assumes that the current cycle takes a credit.
  logic [5:0] read_credits;
  logic [5:0] read_credits_next;

  assign read_credits_next = read_credits + {5'd0, rq_release} - {5'd0, ar_port_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_credits <= 6'(QUEUE_LINES);
      ar_ready <= 1'b0;
    end else begin
      read_credits <= read_credits_next;
      ar_ready <= read_credits_next > {5'd0, ar_ready};
    end
  end

  logic        aw_ready;
  logic        aw_handshake;
  logic        aw_port_valid;
  logic        aw_port_clk;
  logic [7:0]  aw_port_id;
  logic [39:0] aw_port_address;
  logic [7:0]  aw_port_len;
  logic [2:0]  aw_port_size;
  logic [1:0]  aw_port_burst;
  logic [1:0]  aw_port_response;

  assign aw_handshake = axi_awvalid & aw_ready;
  assign axi_awready = aw_ready & ~port_reset;

  // Capture AW at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_port_valid <= 1'b0;
    end else begin
      aw_port_valid <= aw_handshake;
    end
  end

  clock_gate u_aw_port_gate (
    .clk         (clk),
    .enable      (aw_handshake | reset),
    .test_enable (scan_en),
    .gated_clk   (aw_port_clk)
  );

  always_ff @(posedge aw_port_clk) begin
    aw_port_id <= axi_awid;
    aw_port_address <= axi_awaddr;
    aw_port_len <= axi_awlen;
    aw_port_size <= axi_awsize;
    aw_port_burst <= axi_awburst;
  end

  assign aw_port_response = response_of(aw_port_address[39:24], aw_port_address[5:0], aw_port_len, aw_port_size, aw_port_burst);
  assign error_write = aw_port_valid && aw_port_response != RESP_OKAY;

  // Slots hold accepted AWs in order. Each pointer has a wrap bit, so that equal indices can be told
  // apart from a full ring.
  logic [2:0]  slot_tail;
  logic [2:0]  slot_assign;
  logic [2:0]  slot_assign_next;
  logic [2:0]  slot_retired;
  logic [2:0]  slot_head;
  logic [7:0]  slot_id [WRITE_SLOTS];
  logic [31:5] slot_address [WRITE_SLOTS];
  logic [1:0]  slot_response [WRITE_SLOTS];
  logic [4:0]  slot_entry [WRITE_SLOTS];
  logic        slot_assign_error;
  logic        slot_assign_done;
  logic        write_advance;

  // Take a write queue entry for the oldest slot without one
  assign slot_assign_error = slot_response[slot_assign[1:0]] != RESP_OKAY;
  assign wq_alloc_take = slot_assign != slot_tail && !slot_assign_error && wq_alloc_valid;
  assign slot_assign_done = slot_assign != slot_tail && (slot_assign_error || wq_alloc_valid);
  assign slot_assign_next = slot_assign + {2'd0, slot_assign_done};

  // Push, assign and retire slots
  // A write retires in the cycle after its last W beat, so that the W inputs reach no pointer. The head slot
  // of the W stream is the retired pointer plus a write retiring now.
  logic done_valid;

  assign slot_head = slot_retired + {2'd0, done_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_tail <= 3'd0;
      slot_assign <= 3'd0;
      slot_retired <= 3'd0;
    end else begin
      slot_assign <= slot_assign_next;
      if (aw_port_valid) begin
        slot_tail <= slot_tail + 3'd1;
      end
      slot_retired <= slot_head;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_alloc_take) begin
      slot_entry[slot_assign[1:0]] <= wq_alloc_entry;
    end
  end

  // Hold each slot's address fields
  for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  id;
    logic [31:5] address;
    logic [1:0]  response;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((aw_port_valid && slot_tail[1:0] == 2'(slot)) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id <= aw_port_id;
      address <= aw_port_address[31:5];
      response <= aw_port_response;
    end

    assign slot_id[slot] = id;
    assign slot_address[slot] = address;
    assign slot_response[slot] = response;
  end

  // Count reserved slots and unanswered writes
  // Both counts see a handshake one cycle late, so ready assumes that the current cycle brings one.
  logic [2:0] slots_used;
  logic [2:0] slots_used_next;
  logic [3:0] writes_open;
  logic [3:0] writes_open_next;
  logic       response_taken_late;

  assign slots_used_next = slots_used + {2'd0, aw_port_valid} - {2'd0, done_valid};
  assign writes_open_next = writes_open + {3'd0, aw_port_valid} - {3'd0, response_taken_late};

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= 3'd0;
      writes_open <= 4'd0;
      aw_ready <= 1'b0;
    end else begin
      slots_used <= slots_used_next;
      writes_open <= writes_open_next;
      aw_ready <= (slots_used_next + {2'd0, aw_ready} < 3'(WRITE_SLOTS))
                & (writes_open_next + {3'd0, aw_ready} < 4'(RESPONSE_SLOTS));
    end
  end

  // Find what the head write needs before any W input is seen
  // Only the last gates of the W logic may wait for axi_wvalid and axi_wlast, which arrive late in the
  // cycle, so everything that depends on the slots alone is settled here.
  logic       head_error;
  logic [2:0] assigned_ahead;
  logic       head_assigned;
  logic       next_assigned;

  assign head_error = slot_response[slot_head[1:0]] != RESP_OKAY;
  assign assigned_ahead = slot_assign_next - slot_head;
  assign head_assigned = assigned_ahead != 3'd0;
  assign next_assigned = assigned_ahead > 3'd1;

  logic w_ready;
  logic w_ready_after_beat;
  logic w_handshake;
  logic w_beat;
  logic w_last_now;
  logic w_data_clk;

  assign axi_wready = w_ready & ~port_reset;
  assign w_handshake = axi_wvalid & w_ready;

  // End good writes on their second beat and error writes on wlast
  assign w_last_now = head_error ? axi_wlast : w_beat;
  assign write_advance = w_handshake & w_last_now;

  // Keep ready after a beat only if the beat's write goes on or the next write is assigned
  // Ready never looks at wlast, so after every beat of an error write it waits for the next write as if the
  // beat were the last. An error write with its successor not yet assigned then takes a beat every second
  // cycle.
  assign w_ready_after_beat = (head_error | w_beat) ? next_assigned : 1'b1;

  // Track beats and accept the next one
  always_ff @(posedge clk) begin
    if (reset) begin
      w_beat <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      w_beat <= w_beat ^ (w_handshake & ~head_error);
      w_ready <= w_handshake ? w_ready_after_beat : head_assigned;
    end
  end

  // Register the beat for the write buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      wbuf_write <= 1'b0;
    end else begin
      wbuf_write <= w_handshake & ~head_error;
    end
  end

  always_ff @(posedge clk) begin
    wbuf_address <= {slot_entry[slot_head[1:0]], slot_address[slot_head[1:0]][5] ^ w_beat};
  end

  clock_gate u_w_data_gate (
    .clk         (clk),
    .enable      (w_handshake | reset),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    wbuf_data <= axi_wdata;
    wbuf_strobe <= axi_wstrb;
  end

  // Hold the finished write for one cycle
  logic [7:0]  done_id;
  logic [31:5] done_address;
  logic [1:0]  done_response;
  logic [4:0]  done_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= write_advance;
    end
  end

  always_ff @(posedge clk) begin
    done_id <= slot_id[slot_head[1:0]];
    done_address <= slot_address[slot_head[1:0]];
    done_response <= slot_response[slot_head[1:0]];
    done_entry <= slot_entry[slot_head[1:0]];
  end

  // Hand good writes to the address map
  assign aw_map_valid = done_valid && done_response == RESP_OKAY;
  assign aw_map_id = done_id;
  assign aw_map_address = done_address;
  assign aw_map_entry = done_entry;

  logic       response_stage_valid;
  logic [7:0] response_stage_id;
  logic [1:0] response_stage_response;

  // Delay the response to the enqueue cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      response_stage_valid <= 1'b0;
    end else begin
      response_stage_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_stage_id <= done_id;
    response_stage_response <= done_response;
  end

  // Queue responses in AW order
  logic [3:0] response_tail;
  logic [3:0] response_head;
  logic [7:0] response_id [RESPONSE_SLOTS];
  logic [1:0] response_code [RESPONSE_SLOTS];
  logic       response_waiting;
  logic       b_valid;
  logic       b_load;
  logic       b_clk;

  assign response_waiting = response_tail != response_head;

  // Load B only while it is empty
  // axi_bready then reaches just two flops, at the cost of one idle cycle after each response. Good writes
  // end at most every second cycle, so B keeps up with them.
  assign b_load = !b_valid && response_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_tail <= 4'd0;
      response_head <= 4'd0;
    end else begin
      if (response_stage_valid) begin
        response_tail <= response_tail + 4'd1;
      end
      if (b_load) begin
        response_head <= response_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_stage_valid) begin
      response_id[response_tail[2:0]] <= response_stage_id;
      response_code[response_tail[2:0]] <= response_stage_response;
    end
  end

  // Drive B from its own registers
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      response_taken_late <= 1'b0;
    end else begin
      b_valid <= b_valid ? !axi_bready : response_waiting;
      response_taken_late <= b_valid & axi_bready;
    end
  end

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load | reset),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (reset) begin
      axi_bid <= 8'd0;
      axi_bresp <= RESP_OKAY;
    end else begin
      axi_bid <= response_id[response_head[2:0]];
      axi_bresp <= response_code[response_head[2:0]];
    end
  end

  assign axi_bvalid = b_valid & ~port_reset;

endmodule
