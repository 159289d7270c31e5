// AXI4 master for the bench

`timescale 1ns/1ps

module axi_master
  import lpddr6_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,
  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  typedef struct {
    logic [7:0]  id;
    logic [39:0] address;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    int          tie;
  } address_item_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    int           write_number;
    int           tie;
  } write_beat_t;

  address_item_t aw_queue [$];
  address_item_t ar_queue [$];
  write_beat_t   w_queue [$];

  // Traffic shape, in percent
  int aw_gap = 0;
  int w_gap = 0;
  int ar_gap = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  bit hold_w = 1'b0;

  int writes_queued = 0;
  int writes_addressed = 0;

  // Model of the slave's reset synchronizer
  logic [1:0] reset_stages = 2'b00;

  initial begin
    awid    = '0;
    awaddr  = '0;
    awlen   = '0;
    awsize  = '0;
    awburst = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wlast   = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    arid    = '0;
    araddr  = '0;
    arlen   = '0;
    arsize  = '0;
    arburst = '0;
    arvalid = 1'b0;
    rready  = 1'b1;
  end

  // Queue a write with its data beats
  function automatic void queue_write(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                                      input logic [2:0] size, input logic [1:0] burst,
                                      input logic [1:0][255:0] data, input logic [1:0][31:0] strobe,
                                      input int tie = 0);
    aw_queue.push_back('{id: id, address: address, len: len, size: size, burst: burst, tie: 0});
    for (int beat = 0; beat <= int'(len); beat++) begin
      w_queue.push_back('{data: beat < 2 ? data[beat] : {8{$urandom}}, strobe: beat < 2 ? strobe[beat] : '1,
                          last: beat == int'(len), write_number: writes_queued, tie: tie});
    end
    writes_queued++;
  endfunction

  // Queue a read, held with a tie until the last W beat of the tied write
  function automatic void queue_read(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                                     input logic [2:0] size, input logic [1:0] burst, input int tie = 0);
    ar_queue.push_back('{id: id, address: address, len: len, size: size, burst: burst, tie: tie});
  endfunction

  function automatic logic idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && ar_queue.size() == 0 && !awvalid && !wvalid && !arvalid;
  endfunction

  function automatic logic take_chance(input int gap_percent);
    return gap_percent <= 0 || int'($urandom_range(99)) >= gap_percent;
  endfunction

  // Lose the data beats of writes whose address the slave took before its reset
  function automatic int forget_addressed_writes();
    int dropped;
    dropped = 0;
    while (w_queue.size() > 0 && w_queue[0].write_number < writes_addressed) begin
      void'(w_queue.pop_front());
      dropped++;
    end
    if (dropped > 0) begin
      $display("master: controller reset drops %0d W beats of writes already addressed", dropped);
    end
    return dropped;
  endfunction

  // Drive the channels
  always @(posedge clk) begin
    logic aw_free;
    logic w_free;
    logic ar_free;
    logic w_presenting_last;
    int   w_presenting_tie;
    logic cycle_in_reset;
    logic entering_reset;

    // Follow the slave's reset, which begins at the second edge that samples rst_n low
    cycle_in_reset = !reset_stages[1];
    reset_stages   = {reset_stages[0], rst_n === 1'b1};
    entering_reset = !cycle_in_reset && !reset_stages[1];

    aw_free = !awvalid;
    if (awvalid && awready === 1'b1 && !cycle_in_reset) begin
      void'(aw_queue.pop_front());
      writes_addressed++;
      aw_free = 1'b1;
    end
    w_free = !wvalid;
    if (wvalid && wready === 1'b1 && !cycle_in_reset) begin
      void'(w_queue.pop_front());
      w_free = 1'b1;
    end
    ar_free = !arvalid;
    if (arvalid && arready === 1'b1 && !cycle_in_reset) begin
      void'(ar_queue.pop_front());
      ar_free = 1'b1;
    end

    // Beats of a lost write are withdrawn even though their valid is up, since no slave will take them.
    if (entering_reset && forget_addressed_writes() > 0) begin
      w_free = 1'b1;
    end

    // Address writes
    if (aw_free) begin
      if (aw_queue.size() > 0 && take_chance(aw_gap)) begin
        awid    <= aw_queue[0].id;
        awaddr  <= aw_queue[0].address;
        awlen   <= aw_queue[0].len;
        awsize  <= aw_queue[0].size;
        awburst <= aw_queue[0].burst;
        awvalid <= 1'b1;
      end else begin
        awvalid <= 1'b0;
      end
    end

    // Write data
    w_presenting_last = 1'b0;
    w_presenting_tie  = 0;
    if (w_free) begin
      if (w_queue.size() > 0 && !hold_w && take_chance(w_gap)) begin
        wdata  <= w_queue[0].data;
        wstrb  <= w_queue[0].strobe;
        wlast  <= w_queue[0].last;
        wvalid <= 1'b1;
        w_presenting_last = w_queue[0].last;
        w_presenting_tie  = w_queue[0].tie;
      end else begin
        wvalid <= 1'b0;
      end
    end else begin
      w_presenting_last = wlast;
      w_presenting_tie  = w_queue.size() > 0 ? w_queue[0].tie : 0;
    end

    // Address reads
    if (ar_free) begin
      if (ar_queue.size() > 0 && (ar_queue[0].tie != 0 ? (w_presenting_last && w_presenting_tie == ar_queue[0].tie)
                                                        : take_chance(ar_gap))) begin
        arid    <= ar_queue[0].id;
        araddr  <= ar_queue[0].address;
        arlen   <= ar_queue[0].len;
        arsize  <= ar_queue[0].size;
        arburst <= ar_queue[0].burst;
        arvalid <= 1'b1;
      end else begin
        arvalid <= 1'b0;
      end
    end

    // Response back-pressure
    bready <= int'($urandom_range(99)) < bready_percent;
    rready <= int'($urandom_range(99)) < rready_percent;
  end

endmodule
