// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset,
  output logic port_reset
);

  logic [1:0] sync_stages;

  // Sample the pin on two edges, on the way in and on the way out
  // Neither flop has an asynchronous clear, so every register of the domain enters reset at the same edge.
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], reset_n_in};
  end

  // In scan mode the reset comes straight from the pin, so the tester controls every reset in the domain.
  assign reset = scan_mode ? !reset_n_in : !sync_stages[1];

  // Gate output ports from the flop alone, so that neither the pin nor scan_mode reaches a port
  assign port_reset = !sync_stages[1];

endmodule
