// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  input  logic scan_reset_n,
  output logic reset,
  output logic reset_now
);

  logic meta_q;
  logic sync_q;
  logic pin_sync;

  // Registered copy: a two-flop synchronizer takes both edges of the pin,
  // so every flop on this clock sees the assertion at the same edge. All
  // state, cleared or kept, uses this copy.
  sync_2ff u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (reset_in_n),
    .data_out (pin_sync)
  );

  // Level copy: asserts at once, releases on the second edge. Only an output
  // that the reset clears may use it.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Hand the reset to the tester in scan mode
  assign reset = scan_mode ? !scan_reset_n : !pin_sync;
  assign reset_now = scan_mode ? !scan_reset_n : !sync_q;

endmodule
