// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  input  logic scan_reset_n,
  output logic reset
);

  logic meta_q;
  logic sync_q;

  // Assert asynchronously, release on the second edge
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
  assign reset = scan_mode ? !scan_reset_n : !sync_q;

endmodule
