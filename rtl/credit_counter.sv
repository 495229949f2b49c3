// Output channel credit counter

module credit_counter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             credit_in,
  input  logic             consume,
  output logic             available,
  output logic [WIDTH-1:0] count,
  output logic             overflow
);

  logic             credit_q;
  logic             reset_q;
  logic             credit;
  logic             spend;
  logic             saturated;
  logic [WIDTH-1:0] count_next;

  // Capture the pin with nothing in front of the flop
  always_ff @(posedge clk) begin
    credit_q <= credit_in;
    reset_q <= reset;
  end

  // Ignore a credit sampled while in reset
  assign credit = credit_q && !reset_q;
  assign spend = consume && count != '0;
  assign saturated = count == {WIDTH{1'b1}} && credit && !spend;

  always_comb begin
    count_next = count;
    if (credit && !spend && !saturated) begin
      count_next = count + 1'b1;
    end else if (spend && !credit) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      available <= 1'b0;
      overflow <= 1'b0;
    end else begin
      count <= count_next;
      available <= count_next != '0;
      overflow <= saturated;
    end
  end

endmodule
