// Directory initialization after reset

module dir_init (
  input  logic       clk,
  input  logic       reset,
  output logic       active,
  output logic [7:0] set,
  output logic       done
);

  logic [8:0] count_q;

  // Write every set of all eight macros once
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else if (!count_q[8]) begin
      count_q <= count_q + 9'd1;
    end
  end

  assign active = !count_q[8];
  assign set = count_q[7:0];
  assign done = count_q[8];

endmodule
