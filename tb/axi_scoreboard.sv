// AXI scoreboard with a memory model

`timescale 1ns/1ps

module axi_scoreboard
  import lpddr6_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         checks_armed,
  input logic [7:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         awvalid,
  input logic         awready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic [7:0]   bid,
  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready,
  input logic [7:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         arvalid,
  input logic         arready,
  input logic [7:0]   rid,
  input logic [255:0] rdata,
  input logic [1:0]   rresp,
  input logic         rlast,
  input logic         rvalid,
  input logic         rready
);

  typedef struct {
    logic [7:0]        id;
    logic [39:0]       address;
    logic [7:0]        len;
    request_decode_t   decoded;
    int                beats;
    logic [1:0][255:0] data;
    logic [1:0][31:0]  strobe;
  } write_request_t;

  typedef struct {
    logic [7:0]  id;
    logic [1:0]  resp;
    logic [39:0] address;
  } expected_b_t;

  localparam int B_DELAY = 4;

  typedef struct {
    logic [7:0]        id;
    logic [1:0]        resp;
    logic [39:0]       address;
    int                beats;
    int                beats_seen;
    logic [1:0][255:0] data;
    logic [1:0][255:0] alternate;
    logic [1:0]        has_alternate;
    logic [1:0][31:0]  resolve_key;
    logic [1:0]        resolve_meta;
    longint            accepted;
  } expected_r_t;

  // Expected memory contents
  logic [255:0] data_memory [logic [31:0]];
  logic [255:0] meta_memory [logic [31:0]];

  // State ahead of each write accepted since the last settle point
  logic [255:0] data_before [logic [31:0]];
  logic         mark_before [logic [31:0]];
  logic [255:0] meta_before [logic [31:0]];

  // Outcomes left open by a controller reset
  logic [255:0] data_alternate [logic [31:0]];
  logic         mark_alternate [logic [31:0]];
  logic [255:0] meta_alternate [logic [31:0]];

  // Requests in flight
  longint         write_done_cycles [$];
  write_request_t open_writes [$];
  expected_b_t    expected_b [$];
  expected_r_t    expected_r [$];

  // Statistics
  int     lines_read = 0;
  int     beats_read = 0;
  int     lines_written = 0;
  int     aperture_reads = 0;
  int     aperture_writes = 0;
  int     error_requests = 0;
  int     responses_b = 0;
  int     writes_completed = 0;
  int     zero_bursts = 0;
  int     zero_bursts_at_reset = 0;
  int     errors_at_reset = 0;
  int     same_cycle_accepts = 0;
  int     alternates_resolved = 0;
  int     late_handshakes = 0;
  longint edge_count = 0;
  longint last_b_edge = -2;
  int     progress_step = 512;

  // Model of the controller's reset synchronizer
  logic [1:0] reset_stages = 2'b00;

  // Memory model access
  // Take the preload first, because Verilator returns zero from a lookup that picks between an array entry and a
  // function call.
  function automatic logic [255:0] data_of(input logic [31:0] key);
    logic [255:0] value;
    value = preload_data(key);
    if (data_memory.exists(key)) value = data_memory[key];
    return value;
  endfunction

  function automatic logic [255:0] meta_of(input logic [31:0] key);
    logic [255:0] value;
    value = preload_meta(key);
    if (meta_memory.exists(key)) value = meta_memory[key];
    return value;
  endfunction

  function automatic logic mark_of(input logic sub, input logic [3:0] bank, input logic [15:0] row,
                                   input logic [5:0] col);
    logic [255:0] image;
    image = meta_of(mark_image_key(sub, bank, row));
    return image[mark_bit(row, col)];
  endfunction

  function automatic void set_mark(input logic sub, input logic [3:0] bank, input logic [15:0] row,
                                   input logic [5:0] col, input logic value);
    logic [31:0]  key;
    logic [255:0] image;
    key                   = mark_image_key(sub, bank, row);
    image                 = meta_of(key);
    image[mark_bit(row, col)] = value;
    meta_memory[key]      = image;
  endfunction

  // What a read of the burst returns now
  function automatic logic [255:0] visible(input logic sub, input logic [3:0] bank, input logic [15:0] row,
                                           input logic [5:0] col);
    return mark_of(sub, bank, row, col) ? '0 : data_of(data_key(sub, bank, row, col));
  endfunction

  function automatic logic [255:0] strobe_bits(input logic [31:0] strobe);
    logic [255:0] bits;
    for (int index = 0; index < 32; index++) bits[8*index +: 8] = {8{strobe[index]}};
    return bits;
  endfunction

  // Apply a write burst
  function automatic void write_burst(input logic sub, input logic [3:0] bank, input logic [15:0] row,
                                      input logic [5:0] col, input logic [255:0] data, input logic [31:0] strobe);
    logic [31:0]  key;
    logic [255:0] base;
    logic [255:0] keep;
    logic [255:0] old_data;
    logic         old_mark;
    key      = data_key(sub, bank, row, col);
    old_data = data_of(key);
    old_mark = mark_of(sub, bank, row, col);
    if (!data_before.exists(key)) begin
      data_before[key] = old_data;
      mark_before[key] = old_mark;
    end
    if (data_alternate.exists(key) && strobe == '1) begin
      data_alternate.delete(key);
      mark_alternate.delete(key);
    end
    base = old_mark ? '0 : old_data;
    keep = strobe_bits(strobe);
    data_memory[key] = (base & ~keep) | (data & keep);
    set_mark(sub, bank, row, col, 1'b0);
  endfunction

  // Apply an aperture write burst
  function automatic void write_marks(input logic sub, input logic [3:0] bank, input logic [15:0] row,
                                      input logic [5:0] col, input logic [255:0] data, input logic [31:0] strobe);
    logic [31:0]  key;
    logic [255:0] old_image;
    key       = meta_key(sub, bank, row, col[1:0]);
    old_image = meta_of(key);
    if (!meta_before.exists(key)) meta_before[key] = old_image;
    meta_memory[key] = old_image | (data & strobe_bits(strobe));
  endfunction

  // Hold a line written before a reset to its new data, because its WR went out
  function automatic void expect_written(input logic [39:0] address);
    request_decode_t decoded;
    logic [31:0]     key;
    decoded = decode_request(address, 8'd1, 3'd5, address[5] ? BURST_WRAP : BURST_INCR);
    for (int burst = 0; burst < 2; burst++) begin
      key = data_key(decoded.sub, burst == 0 ? decoded.first_bank : decoded.second_bank, decoded.row, decoded.col);
      data_alternate.delete(key);
      mark_alternate.delete(key);
    end
  endfunction

  // Writes accepted so far are in the DRAM
  function automatic void settle();
    data_before.delete();
    mark_before.delete();
    meta_before.delete();
  endfunction

  function automatic int pending();
    return open_writes.size() + expected_b.size() + expected_r.size();
  endfunction

  function automatic int unresolved();
    return data_alternate.size() + meta_alternate.size();
  endfunction

  // Build the expected beats of an accepted read
  function automatic expected_r_t expect_read(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                                              input logic [2:0] size, input logic [1:0] burst);
    expected_r_t     entry;
    request_decode_t decoded;
    logic [3:0]      target;
    logic [31:0]     key;
    logic [31:0]     image_key;
    logic [255:0]    image;
    logic [255:0]    stored;

    decoded = decode_request(address, len, size, burst);
    entry               = '{default: '0};
    entry.id            = id;
    entry.resp          = decoded.resp;
    entry.address       = address;
    entry.beats         = int'(len) + 1;
    entry.accepted      = cycle_now;
    if (decoded.kind == KIND_ERROR) begin
      error_requests++;
      return entry;
    end

    for (int beat = 0; beat < 2; beat++) begin
      target = beat == 0 ? decoded.first_bank : decoded.second_bank;
      if (decoded.kind == KIND_DATA) begin
        key = data_key(decoded.sub, target, decoded.row, decoded.col);
        stored = data_of(key);
        entry.data[beat] = visible(decoded.sub, target, decoded.row, decoded.col);
        if (mark_of(decoded.sub, target, decoded.row, decoded.col)) zero_bursts++;
        image_key = mark_image_key(decoded.sub, target, decoded.row);
        if (data_alternate.exists(key)) begin
          entry.has_alternate[beat] = 1'b1;
          entry.alternate[beat]     = mark_alternate[key] ? '0 : data_alternate[key];
          entry.resolve_key[beat]   = key;
          entry.resolve_meta[beat]  = 1'b0;
        end else if (meta_alternate.exists(image_key)) begin
          image = meta_alternate[image_key];
          entry.has_alternate[beat] = 1'b1;
          entry.alternate[beat]     = image[mark_bit(decoded.row, decoded.col)] ? '0 : stored;
          entry.resolve_key[beat]   = image_key;
          entry.resolve_meta[beat]  = 1'b1;
        end
      end else begin
        key = meta_key(decoded.sub, target, decoded.row, decoded.col[1:0]);
        entry.data[beat] = meta_of(key);
        if (meta_alternate.exists(key)) begin
          entry.has_alternate[beat] = 1'b1;
          entry.alternate[beat]     = meta_alternate[key];
          entry.resolve_key[beat]   = key;
          entry.resolve_meta[beat]  = 1'b1;
        end
      end
    end
    if (decoded.kind == KIND_APERTURE) aperture_reads++;
    return entry;
  endfunction

  // Settle an outcome that a controller reset left open
  function automatic void resolve(input logic [31:0] key, input logic is_meta, input logic took_alternate);
    logic [15:0] row;
    string       kind_name;
    string       outcome;
    if (is_meta) begin
      if (!meta_alternate.exists(key)) return;
      if (took_alternate) meta_memory[key] = meta_alternate[key];
      meta_alternate.delete(key);
    end else begin
      if (!data_alternate.exists(key)) return;
      if (took_alternate) begin
        row = key[21:6];
        data_memory[key] = data_alternate[key];
        set_mark(key[26], key[25:22], row, key[5:0], mark_alternate[key]);
      end
      data_alternate.delete(key);
      mark_alternate.delete(key);
    end
    alternates_resolved++;
    if (is_meta) kind_name = "metadata burst";
    else kind_name = "data burst";
    if (took_alternate) outcome = "the write was lost";
    else outcome = "the write took effect";
    $display("scoreboard: outcome of %s %h after the reset: %s", kind_name, key, outcome);
  endfunction

  // Complete a write at its last W beat
  function automatic void accept_write(input write_request_t request);
    logic [3:0] target;
    writes_completed++;
    write_done_cycles.push_back(edge_count);
    if (request.decoded.kind == KIND_ERROR) return;
    for (int beat = 0; beat < 2; beat++) begin
      target = beat == 0 ? request.decoded.first_bank : request.decoded.second_bank;
      if (request.decoded.kind == KIND_DATA) begin
        write_burst(request.decoded.sub, target, request.decoded.row, request.decoded.col, request.data[beat],
                    request.strobe[beat]);
      end else begin
        write_marks(request.decoded.sub, target, request.decoded.row, request.decoded.col, request.data[beat],
                    request.strobe[beat]);
      end
    end
    if (request.decoded.kind == KIND_DATA) lines_written++;
    else aperture_writes++;
  endfunction

  // Check one R beat
  function automatic void check_r_beat();
    expected_r_t entry;
    int          beat;
    logic        matched_primary;
    logic        matched_alternate;
    logic [255:0] expected_data;

    if (expected_r.size() == 0) begin
      report_error("R", $sformatf("beat with rid %h and no outstanding read", rid));
      return;
    end
    entry = expected_r[0];
    beat  = entry.beats_seen;
    beats_read++;
    if ($isunknown({rid, rresp, rlast, rdata})) begin
      report_error("R", $sformatf("unknown bits in beat %0d of the read at %h", beat, entry.address));
    end
    if (rid !== entry.id) report_error("R", $sformatf("rid %h, expected %h (read at %h)", rid, entry.id, entry.address));
    if (rresp !== entry.resp) begin
      report_error("R", $sformatf("rresp %b, expected %b (read at %h)", rresp, entry.resp, entry.address));
    end
    if (rlast !== (beat == entry.beats - 1)) begin
      report_error("R", $sformatf("rlast %b in beat %0d of %0d (read at %h)", rlast, beat, entry.beats, entry.address));
    end

    expected_data     = (entry.resp == RESP_OKAY && beat < 2) ? entry.data[beat] : '0;
    matched_primary   = rdata === expected_data;
    matched_alternate = entry.resp == RESP_OKAY && beat < 2 && entry.has_alternate[beat] &&
                        rdata === entry.alternate[beat];
    if (!matched_primary && !matched_alternate) begin
      report_error("R", $sformatf("data of beat %0d of the read at %h accepted in cycle %0d:\n      seen     %h\n      expected %h",
                                  beat, entry.address, entry.accepted, rdata, expected_data));
    end else if (entry.has_alternate[beat] && beat < 2) begin
      resolve(entry.resolve_key[beat], entry.resolve_meta[beat], !matched_primary);
    end
    if (verbose) begin
      $display("pass  cycle %0d R: beat %0d of the read at %h", cycle_now, beat, entry.address);
    end

    expected_r[0].beats_seen++;
    if (rlast === 1'b1 || expected_r[0].beats_seen >= entry.beats) begin
      void'(expected_r.pop_front());
      if (entry.resp == RESP_OKAY) lines_read++;
      if (lines_read > 0 && lines_read % progress_step == 0 && entry.resp == RESP_OKAY) print_progress();
    end
  endfunction

  // Check one B response
  function automatic void check_b();
    expected_b_t entry;
    if (expected_b.size() == 0) begin
      report_error("B", $sformatf("response with bid %h and no outstanding write", bid));
      return;
    end
    entry = expected_b.pop_front();
    responses_b++;
    if ($isunknown({bid, bresp})) report_error("B", $sformatf("unknown bits for the write at %h", entry.address));
    if (bid !== entry.id) report_error("B", $sformatf("bid %h, expected %h (write at %h)", bid, entry.id, entry.address));
    if (bresp !== entry.resp) begin
      report_error("B", $sformatf("bresp %b, expected %b (write at %h)", bresp, entry.resp, entry.address));
    end
    if (responses_b > writes_completed) begin
      report_error("B", $sformatf("response for the write at %h before its last W beat", entry.address));
    end else if (write_done_cycles.size() > 0) begin
      if (edge_count - write_done_cycles[0] < B_DELAY) begin
        report_error("B", $sformatf("response for the write at %h %0d cycles after its last W beat, expected at least %0d",
                                    entry.address, edge_count - write_done_cycles[0], B_DELAY));
      end
      void'(write_done_cycles.pop_front());
    end
    if (edge_count - last_b_edge < 2) begin
      report_error("B", $sformatf("response for the write at %h one cycle after the previous one", entry.address));
    end
    last_b_edge = edge_count;
    if (verbose) $display("pass  cycle %0d B: write at %h", cycle_now, entry.address);
  endfunction

  // Lose everything in flight at a controller reset
  function automatic void drop_for_reset();
    if (pending() > 0 || data_before.size() > 0 || meta_before.size() > 0) begin
      $display("scoreboard: controller reset drops %0d reads, %0d write responses and %0d writes awaiting data",
               expected_r.size(), expected_b.size(), open_writes.size());
      $display("scoreboard: %0d data bursts and %0d metadata bursts written since the last idle point may hold either value",
               data_before.size(), meta_before.size());
      $display("scoreboard: %0d handshakes so far at edges that sampled rst_n low before the reset began", late_handshakes);
    end
    expected_r.delete();
    expected_b.delete();
    open_writes.delete();
    write_done_cycles.delete();
    responses_b      = 0;
    writes_completed = 0;
    foreach (data_before[key]) begin
      data_alternate[key] = data_before[key];
      mark_alternate[key] = mark_before[key];
    end
    foreach (meta_before[key]) meta_alternate[key] = meta_before[key];
    settle();
    zero_bursts_at_reset = zero_bursts;
    errors_at_reset      = error_requests;
  endfunction

  // List what is still outstanding
  function automatic void print_pending();
    foreach (open_writes[index]) begin
      $display("scoreboard: write at %h still has %0d of %0d W beats to come", open_writes[index].address,
               int'(open_writes[index].len) + 1 - open_writes[index].beats, int'(open_writes[index].len) + 1);
    end
    foreach (expected_b[index]) $display("scoreboard: write at %h awaits its B", expected_b[index].address);
    foreach (expected_r[index]) begin
      $display("scoreboard: read at %h accepted in cycle %0d awaits %0d beats", expected_r[index].address,
               expected_r[index].accepted, expected_r[index].beats - expected_r[index].beats_seen);
    end
  endfunction

  function automatic void print_progress();
    $display("scoreboard: %0d read lines, %0d data writes, %0d aperture writes, %0d aperture reads checked so far, %0d errors",
             lines_read, lines_written, aperture_writes, aperture_reads, error_count);
  endfunction

  // Watch every handshake
  always @(posedge clk) begin
    write_request_t request;
    expected_r_t    read_entry;
    logic           write_done_now;
    logic           cycle_in_reset;

    // Follow the controller's reset, which begins at the second edge that samples rst_n low
    edge_count++;
    cycle_in_reset = !reset_stages[1];
    reset_stages   = {reset_stages[0], rst_n === 1'b1};
    write_done_now = 1'b0;
    if (checks_armed && $isunknown({awready, wready, arready, bvalid, rvalid})) begin
      report_error("AXI", $sformatf("unknown ready or valid: awready %b wready %b arready %b bvalid %b rvalid %b",
                                    awready, wready, arready, bvalid, rvalid));
    end

    // Check responses
    if (cycle_in_reset) begin
      if (checks_armed && bvalid !== 1'b0) report_error("B", "bvalid not low while the controller is in reset");
      if (checks_armed && rvalid !== 1'b0) report_error("R", "rvalid not low while the controller is in reset");
    end else begin
      if (bvalid === 1'b1 && bready === 1'b1) check_b();
      if (rvalid === 1'b1 && rready === 1'b1) check_r_beat();
    end

    // Take requests, none while the domain is in reset
    if (cycle_in_reset) begin
      if (checks_armed && {awready, wready, arready} !== 3'b000) begin
        report_error("AXI", $sformatf("ready outputs %b%b%b (AW, W, AR) while the controller is in reset", awready,
                                      wready, arready));
      end
    end else begin
      // Count handshakes after rst_n fell, which the reset then loses
      if (rst_n !== 1'b1) begin
        late_handshakes += int'(awvalid === 1'b1 && awready === 1'b1) + int'(wvalid === 1'b1 && wready === 1'b1) +
                           int'(arvalid === 1'b1 && arready === 1'b1);
      end

      if (awvalid === 1'b1 && awready === 1'b1) begin
        request          = '{default: '0};
        request.id       = awid;
        request.address  = awaddr;
        request.len      = awlen;
        request.decoded  = decode_request(awaddr, awlen, awsize, awburst);
        open_writes.push_back(request);
        expected_b.push_back('{id: awid, resp: request.decoded.resp, address: awaddr});
        if (request.decoded.kind == KIND_ERROR) error_requests++;
      end
      if (wvalid === 1'b1 && wready === 1'b1) begin
        if (open_writes.size() == 0) begin
          report_error("W", "beat accepted before its AW");
        end else begin
          if (open_writes[0].beats < 2) begin
            open_writes[0].data[open_writes[0].beats]   = wdata;
            open_writes[0].strobe[open_writes[0].beats] = wstrb;
          end
          open_writes[0].beats++;
          if (wlast === 1'b1) begin
            request = open_writes.pop_front();
            if (request.beats != int'(request.len) + 1) begin
              report_error("W", $sformatf("write at %h ended after %0d beats, awlen %0d", request.address,
                                          request.beats, request.len));
            end
            accept_write(request);
            write_done_now = 1'b1;
          end
        end
      end
      if (arvalid === 1'b1 && arready === 1'b1) begin
        read_entry = expect_read(arid, araddr, arlen, arsize, arburst);
        expected_r.push_back(read_entry);
        if (write_done_now) same_cycle_accepts++;
      end
    end

    // Requests taken up to this edge are lost with the reset that begins now
    if (!cycle_in_reset && !reset_stages[1]) drop_for_reset();
  end

  // Report the totals
  function automatic void print_summary();
    $display("scoreboard: %0d read lines (%0d beats), %0d data writes, %0d aperture reads, %0d aperture writes, %0d error requests, %0d zero bursts expected, %0d reset outcomes resolved, %0d handshakes lost after rst_n fell",
             lines_read, beats_read, lines_written, aperture_reads, aperture_writes, error_requests, zero_bursts,
             alternates_resolved, late_handshakes);
  endfunction

endmodule
