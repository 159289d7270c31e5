// Register port requester

`timescale 1ns/1ps

module register_master
  import lpddr6_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        checks_armed,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int          timeout_cycles = 400;
  int          accesses = 0;
  int          reset_edges = 0;
  logic        ack_before = 1'b0;

  // Models of the port's synchronizers of reg_rst_n and rst_n
  logic [1:0]  register_stages = 2'b00;
  logic [1:0]  controller_stages = 2'b00;
  logic        port_in_reset = 1'b1;

  // Request posted by access
  logic        request_pending = 1'b0;
  logic        request_write = 1'b0;
  logic [7:0]  request_address = '0;
  logic [31:0] request_data = '0;
  logic        request_done = 1'b0;
  logic        request_completed = 1'b0;
  logic [31:0] request_result = '0;
  int          state = 0;
  int          waited = 0;
  logic        crossed_reset = 1'b0;
  logic        hold_across_reset = 1'b0;

  localparam int ACK_LIMIT = 8;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Make one four-phase access, abandoned by a register-port reset unless held
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic completed);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_done    = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    read_data = request_result;
    completed = request_completed;
  endtask

  function automatic void finish_access(input logic completed);
    request_completed = completed;
    request_done      = 1'b1;
    request_pending   = 1'b0;
    state             = 0;
    if (completed) accesses++;
    if (completed && request_write && request_result !== 32'd0) begin
      report_error("register port", $sformatf("reg_rdata %h with the acknowledge of a write, expected 0",
                                               request_result));
    end
  endfunction

  // Check the handshake, then move the requester on, at every edge
  always @(posedge reg_clk) begin
    string held_by;

    // Either reset holds the port from the second edge that samples its pin low
    held_by = "rst_n";
    if (!register_stages[1]) held_by = "reg_rst_n";
    port_in_reset     = !register_stages[1] || !controller_stages[1];
    register_stages   = {register_stages[0], reg_rst_n === 1'b1};
    controller_stages = {controller_stages[0], rst_n === 1'b1};
    reset_edges       = (reg_rst_n === 1'b1 && rst_n === 1'b1) ? 0 : reset_edges + 1;

    if (checks_armed) begin
      if ($isunknown(reg_ack)) begin
        report_error("register port", "reg_ack is unknown");
      end else if (port_in_reset && reg_ack) begin
        report_error("register port", $sformatf("reg_ack high while the register port is held in reset by %s", held_by));
      end else if (!port_in_reset && reset_edges == 0 && reg_ack && !ack_before && !reg_req) begin
        report_error("register port", "reg_ack rose with no request");
      end else if (!port_in_reset && reset_edges == 0 && !reg_ack && ack_before && reg_req) begin
        report_error("register port", "reg_ack dropped while reg_req was still high");
      end
    end
    ack_before = reg_ack === 1'b1;

    case (state)
      0: begin
        crossed_reset = 1'b0;
        if (request_pending && !request_done) begin
          reg_req   <= 1'b1;
          reg_write <= request_write;
          reg_addr  <= request_address;
          reg_wdata <= request_data;
          waited    = 0;
          state     = 1;
        end
      end
      1: begin
        waited++;
        if (reset_edges > 0) crossed_reset = 1'b1;
        if (reg_rst_n !== 1'b1 && !hold_across_reset) begin
          reg_req <= 1'b0;
          finish_access(1'b0);
        end else if (reg_ack === 1'b1) begin
          if (!crossed_reset && waited > ACK_LIMIT + 1) begin
            report_error("register port", $sformatf("reg_ack rose %0d reg_clk cycles after reg_req, at most %0d allowed",
                                                     waited - 1, ACK_LIMIT));
          end
          request_result = reg_rdata;
          reg_req <= 1'b0;
          waited  = 0;
          state   = 2;
        end else if (waited > timeout_cycles) begin
          report_error("register port", $sformatf("no reg_ack within %0d reg_clk cycles for %s of %02h", timeout_cycles,
                                                   request_write ? "a write" : "a read", request_address));
          reg_req <= 1'b0;
          finish_access(1'b0);
        end
      end
      default: begin
        waited++;
        if (reg_ack !== 1'b1 || reg_rst_n !== 1'b1) begin
          if (reset_edges == 0 && waited > ACK_LIMIT + 1) begin
            report_error("register port", $sformatf("reg_ack fell %0d reg_clk cycles after reg_req, at most %0d allowed",
                                                     waited - 1, ACK_LIMIT));
          end
          finish_access(1'b1);
        end else if (waited > timeout_cycles) begin
          report_error("register port", $sformatf("reg_ack stays high after reg_req dropped (address %02h)",
                                                   request_address));
          finish_access(1'b1);
        end
      end
    endcase
  end

endmodule
