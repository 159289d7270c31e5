// Shadow of the metadata registers

module metadata_shadow
  import lpddr6_mc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  mc_timing_t        timing,
  // verilator lint_on UNUSEDSIGNAL
  input  mc_issue_t [1:0]   issue,
  input  logic [1:0]        view_slot,
  input  logic [1:0]        view_write_back,
  input  logic [1:0][1:0]   view_quarter,
  input  mc_marks_t [1:0]   view_marks,

  input  logic              fill_valid,
  input  logic              fill_sub,
  input  logic [3:0]        fill_bank,
  input  logic              fill_slot,
  input  logic [255:0]      fill_data,

  output logic              marks_load,
  output logic [4:0]        marks_bank,
  output mc_marks_t         marks_bits,
  output logic              load_done,
  output logic [4:0]        load_done_bank,

  output logic [255:0]      image,
  input  logic [1:0][127:0] write_data,
  output logic              aperture_valid,
  output logic [4:0]        aperture_entry,
  output logic              aperture_burst
);

  typedef struct packed {
    logic        activate;
    logic        aperture_read;
    logic        aperture_write;
    logic        sub;
    logic [3:0]  bank;
    logic        slot;
    logic        write_back;
    logic [1:0]  quarter_new;
    logic [4:0]  entry;
    logic        burst;
  } delivery_t;

  typedef struct packed {
    delivery_t   delivery;
    logic [1:0]  quarter_old;
    mc_marks_t   marks_old;
  } operation_t;

  // Describe operations that read the shadow
  // ACT and aperture reads read in their DFI cycle, and an MWR reads one cycle later in the other parity.
  operation_t issued_operation;
  operation_t write_operation;
  operation_t read_operation;
  operation_t operation_read;
  delivery_t  operation_merge;
  logic       issued_valid;
  logic       write_valid;
  logic       read_valid;
  logic       operation_read_valid;
  logic       operation_merge_valid;
  logic       read_side;

  assign read_side = issue[1].command == CMD_ACT || issue[1].command == OP_IMAGE;
  assign issued_valid = issue[read_side].command == CMD_ACT || issue[read_side].command == OP_IMAGE;

  always_comb begin
    issued_operation.delivery.activate = issue[read_side].command == CMD_ACT;
    issued_operation.delivery.aperture_read = issue[read_side].command == OP_IMAGE;
    issued_operation.delivery.aperture_write = 1'b0;
    issued_operation.delivery.sub = read_side;
    issued_operation.delivery.bank = issue[read_side].bank;
    issued_operation.delivery.slot = view_slot[read_side];
    issued_operation.delivery.write_back = view_write_back[read_side];
    issued_operation.quarter_old = view_quarter[read_side];
    issued_operation.delivery.quarter_new = issue[read_side].row[1:0];
    issued_operation.marks_old = view_marks[read_side];
    issued_operation.delivery.entry = issue[read_side].entry;
    issued_operation.delivery.burst = issue[read_side].burst;
  end

  // Hold an MWR until its window closes
  logic       write_side;
  logic       write_issued;
  logic       write_active;
  logic [8:0] write_countdown;
  logic       write_clk;

  assign write_side = issue[1].command == CMD_MWR;
  assign write_issued = issue[0].command == CMD_MWR || write_side;

  // Leave the MWR's read stages unreset, so that an MWR issued as a controller reset begins still reads its image
  // for its data beats. The command register is reset, so both stages clear in the two cycles after it.
  always_ff @(posedge clk) begin
    write_valid <= write_issued;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_issued | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_operation.delivery.activate <= 1'b0;
    write_operation.delivery.aperture_read <= 1'b0;
    write_operation.delivery.aperture_write <= 1'b1;
    write_operation.delivery.sub <= write_side;
    write_operation.delivery.bank <= issue[write_side].bank;
    write_operation.delivery.slot <= view_slot[write_side];
    write_operation.delivery.write_back <= view_write_back[write_side];
    write_operation.quarter_old <= view_quarter[write_side];
    write_operation.delivery.quarter_new <= 2'd0;
    write_operation.marks_old <= view_marks[write_side];
    write_operation.delivery.entry <= 5'd0;
    write_operation.delivery.burst <= 1'b0;
  end

  assign read_valid = write_valid | issued_valid;
  assign read_operation = write_valid ? write_operation : issued_operation;

  // Pipeline each read through access and delivery
  // Delivery is reset, so the loads of ACTs and aperture reads cut by a controller reset are dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      operation_merge_valid <= 1'b0;
    end else begin
      operation_merge_valid <= operation_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operation_read_valid <= read_valid & ~fill_valid;
    operation_read <= read_operation;
    operation_merge <= operation_read.delivery;
  end

  // Put back the marks of the last open row as the image is read
  // Write each quarter by a constant range. A variable range becomes a shift by a negative amount in
  // synthesis, and the simulator runs that shift wrongly in the synthesized text.
  logic [255:0] ram_read_data;
  logic [255:0] merged;

  always_comb begin
    merged = ram_read_data;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (operation_read.delivery.write_back && operation_read.quarter_old == 2'(quarter)) begin
        merged[64 * quarter +: METADATA_COLUMN] = operation_read.marks_old;
      end
    end
  end

  // Register each returned beat of an aperture write
  // The DFI write register stands in the write zone, so each beat takes a cycle of its own to cross the
  // control zone before it reaches the image and the macro.
  logic [127:0] returned_beat;
  logic         return_clk;
  logic         return_take;

  assign return_take = write_active && (write_countdown == 9'd2 || write_countdown == 9'd1);

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_take | reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    returned_beat <= write_data[write_operation.delivery.sub];
  end

  // Hold the image
  logic [255:0] image_q;
  logic         image_clk;
  logic         image_take_read;
  logic         image_take_low;
  logic         image_take_high;

  assign image_take_read = operation_read_valid;
  assign image_take_low = write_active && write_countdown == 9'd1;
  assign image_take_high = write_active && write_countdown == 9'd0;

  clock_gate u_image_gate (
    .clk         (clk),
    .enable      (image_take_read | image_take_low | image_take_high | reset),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  // The aperture write data comes back from the DFI write register, which already holds image OR strobed bytes
  always_ff @(posedge image_clk) begin
    if (image_take_read) begin
      image_q <= merged;
    end else if (image_take_low) begin
      image_q[127:0] <= returned_beat;
    end else if (image_take_high) begin
      image_q[255:128] <= returned_beat;
    end
  end

  assign image = image_q;

  // Deliver the merged image
  assign marks_load = operation_merge_valid & operation_merge.activate;
  assign marks_bank = {operation_merge.sub, operation_merge.bank};
  assign marks_bits = image_q[64 * operation_merge.quarter_new +: METADATA_COLUMN];
  assign aperture_valid = operation_merge_valid & operation_merge.aperture_read;
  assign aperture_entry = operation_merge.entry;
  assign aperture_burst = operation_merge.burst;

  // Time the aperture write window
  logic write_final;

  assign write_final = write_active && write_countdown == 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_countdown <= '0;
    end else if (write_issued) begin
      write_active <= 1'b1;
      write_countdown <= {1'b0, timing.write_latency} + 9'd1;
    end else begin
      if (write_final) begin
        write_active <= 1'b0;
      end
      if (write_countdown != 9'd0) begin
        write_countdown <= write_countdown - 9'd1;
      end
    end
  end

  // Arbitrate the macro port, MRL data first
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_address = {write_operation.delivery.sub, write_operation.delivery.bank, write_operation.delivery.slot};
    ram_write_data = image_q;
    if (fill_valid) begin
      ram_address = {fill_sub, fill_bank, fill_slot};
      ram_write_data = fill_data;
    end else if (read_valid) begin
      ram_write = 1'b0;
      ram_address = {read_operation.delivery.sub, read_operation.delivery.bank, read_operation.delivery.slot};
    end else if (operation_merge_valid && operation_merge.write_back && !operation_merge.aperture_write) begin
      ram_address = {operation_merge.sub, operation_merge.bank, operation_merge.slot};
    end else if (write_final) begin
      ram_write_data = {returned_beat, image_q[127:0]};
    end else begin
      ram_enable = 1'b0;
      ram_write = 1'b0;
    end
  end

  sram_1p_64x256 u_shadow_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Report loads that reached the shadow
  assign load_done = fill_valid | write_final;
  assign load_done_bank = fill_valid ? {fill_sub, fill_bank} : {write_operation.delivery.sub, write_operation.delivery.bank};

  // Check that the scheduler's reservations keep every port cycle to one user
  // The priority above would otherwise drop a read, a write-back or an MWR's final write without a trace.
  shadow_port_one_user: assert property (@(posedge clk) disable iff (reset)
    $onehot0({fill_valid, read_valid, write_final,
              operation_merge_valid & operation_merge.write_back & ~operation_merge.aperture_write}));

endmodule
