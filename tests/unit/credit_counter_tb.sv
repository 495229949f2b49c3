// Output credit counter bench

module credit_counter_tb;

  logic       clk = 0;
  logic       reset = 1;
  logic       credit_in = 0;
  logic       consume = 0;
  logic       available;
  logic [4:0] count;
  logic       overflow;

  int errors = 0;
  int seed = 1;
  int model = 0;
  int overflows = 0;
  bit credit_seen = 0;
  bit consume_seen = 0;
  bit saturate_seen = 0;

  always #0.625 clk = !clk;

  credit_counter #(.WIDTH(5)) u_counter (
    .clk       (clk),
    .reset     (reset),
    .credit_in (credit_in),
    .consume   (consume),
    .available (available),
    .count     (count),
    .overflow  (overflow)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // The pin flop adds one cycle to every credit
  always @(posedge clk) begin
    if (reset) begin
      model = 0;
      credit_seen <= 0;
      saturate_seen <= 0;
    end else begin
      if (count != 5'(model) || available != (model != 0)) begin
        fail($sformatf("count %0d, expected %0d", count, model));
      end
      if (overflow != saturate_seen) begin
        fail("overflow does not match saturation");
      end
      overflows += int'(overflow);
      saturate_seen <= credit_seen && model == 31 && !(consume && model != 0);
      if (consume && model != 0) begin
        model--;
      end
      if (credit_seen && model < 31) begin
        model++;
      end
      credit_seen <= credit_in;
    end
  end

  int credit_percent = 50;
  int consume_percent = 50;

  always @(negedge clk) begin
    credit_in <= $urandom_range(99) < credit_percent;
    consume <= available && $urandom_range(99) < consume_percent;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("credit_counter: random credits and consumption");
    repeat (3) @(negedge clk);
    reset = 0;
    for (int round = 0; round < 30; round++) begin
      credit_percent = $urandom_range(100);
      consume_percent = round % 10 == 5 ? 0 : $urandom_range(100);
      repeat ($urandom_range(20, 200)) @(negedge clk);
      if (round == 20) begin
        reset = 1;
        repeat (2) @(negedge clk);
        reset = 0;
      end
    end
    $display("credit_counter: %0d overflow pulses", overflows);
    if (overflows == 0) begin
      fail("saturation never reached");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
