// Register port

module register_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_port_reset,
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n_pin,
  input  logic        scan_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Bring each reset into the other domain
  logic controller_reset_in_register;
  logic controller_port_reset;
  logic register_reset_in_controller;

  reset_sync u_controller_reset_sync (
    .clk        (reg_clk),
    .reset_n_in (rst_n_pin),
    .scan_mode  (scan_mode),
    .reset      (controller_reset_in_register),
    .port_reset (controller_port_reset)
  );

  // Release the controller side only after the register domain has left its own reset. That domain clears
  // its request flop on a reg_clk edge, up to two of them after the pin rises, and until then the request
  // synchronizer may still carry an unknown level.
  // verilator lint_off PINCONNECTEMPTY
  reset_sync u_register_reset_sync (
    .clk        (clk),
    .reset_n_in (!reg_reset),
    .scan_mode  (scan_mode),
    .reset      (register_reset_in_controller),
    .port_reset ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Hold both sides idle while either domain is in reset
  logic register_side_reset;
  logic controller_side_reset;

  assign register_side_reset = reg_reset | controller_reset_in_register;
  assign controller_side_reset = reset | register_reset_in_controller;

  logic        request_pending;
  logic        cross_request;
  logic        cross_acknowledge;
  logic        acknowledge_seen;
  logic        acknowledge;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;

  // Register the request at the port
  always_ff @(posedge reg_clk) begin
    if (register_side_reset) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= reg_req;
    end
  end

  // Start an access only after the previous handshake has fully closed
  logic access_start;

  assign access_start = request_pending & ~cross_request & ~acknowledge & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (access_start) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Raise the request until the acknowledge returns
  always_ff @(posedge reg_clk) begin
    if (register_side_reset) begin
      cross_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (access_start) begin
        cross_request <= 1'b1;
      end else if (acknowledge_seen) begin
        cross_request <= 1'b0;
      end
      if (cross_request & acknowledge_seen) begin
        acknowledge <= 1'b1;
      end else if (!request_pending) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (register_side_reset) begin
      reg_rdata <= 32'd0;
    end else if (cross_request & acknowledge_seen) begin
      reg_rdata <= hold_rdata;
    end
  end

  // Hold the acknowledge low while either reset is asserted in reg_clk, also before its flop clears
  assign reg_ack = acknowledge & ~reg_port_reset & ~controller_port_reset;

  // Synchronize the request and the acknowledge
  logic request_seen;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (cross_request),
    .data_out (request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Detect a new request in the controller domain
  // The previous level resets to one, so a request left high across a reset is never taken as new.
  logic request_previous;

  always_ff @(posedge clk) begin
    if (controller_side_reset) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_seen;
    end
  end

  assign access_valid = request_seen & ~request_previous & ~controller_side_reset;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_wdata = hold_wdata;

  // Capture read data and acknowledge in the cycle after the pulse
  // The configuration registers give part of their read data from a register that lags by one cycle.
  logic access_capture;

  always_ff @(posedge clk) begin
    if (controller_side_reset) begin
      access_capture <= 1'b0;
    end else begin
      access_capture <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_capture) begin
      hold_rdata <= hold_write ? 32'd0 : access_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (controller_side_reset) begin
      cross_acknowledge <= 1'b0;
    end else if (access_capture) begin
      cross_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      cross_acknowledge <= 1'b0;
    end
  end

endmodule
