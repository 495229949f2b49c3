// Memory command FIFO bench

module cmd_fifo_tb;

  int fclk_ps = 1250;
  int uclk_ps = 1429;
  int seed = 1;

  logic fclk = 0;
  logic uclk = 0;
  logic rst_fclk_n = 0;
  logic rst_uclk_n = 0;
  logic fclk_reset;
  logic uclk_reset;
  logic uclk_fifo_reset;

  logic        push = 0;
  logic [63:0] push_data = 0;
  logic        full;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        mc_cmd_ready = 0;

  logic [63:0] expected [$];
  bit          running = 1;
  bit          push_first = 0;
  int          errors = 0;
  int          pushed = 0;
  int          delivered = 0;
  int          full_cycles = 0;
  int          refused = 0;
  longint      sequence_number = 0;

  initial begin
    void'($value$plusargs("fclk_ps=%d", fclk_ps));
    void'($value$plusargs("uclk_ps=%d", uclk_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial begin
    #0.3;
    forever #(fclk_ps / 2000.0) fclk = !fclk;
  end

  initial begin
    #0.7;
    forever #(uclk_ps / 2000.0) uclk = !uclk;
  end

  // Reset synchronizers as at the top level
  reset_sync u_fclk_reset (
    .clk          (fclk),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (fclk_reset)
  );

  reset_sync u_uclk_reset (
    .clk          (uclk),
    .reset_in_n   (rst_uclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (uclk_reset)
  );

  reset_sync u_uclk_fifo_reset (
    .clk          (uclk),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (uclk_fifo_reset)
  );

  cmd_fifo u_fifo (
    .fclk            (fclk),
    .uclk            (uclk),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .fclk_reset      (fclk_reset),
    .uclk_reset      (uclk_reset),
    .uclk_fifo_reset (uclk_fifo_reset),
    .push            (push),
    .push_data       (push_data),
    .full            (full),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_data     (mc_cmd_data),
    .mc_cmd_ready    (mc_cmd_ready)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // Writer, fclk
  always @(posedge fclk) begin
    bit accepted;
    accepted = push && !full && !fclk_reset;
    if (accepted) begin
      expected.push_back(push_data);
      pushed++;
    end
    if (push && full && !fclk_reset) begin
      refused++;
    end
    full_cycles += int'(full);
  end

  int push_percent = 60;

  always @(negedge fclk) begin
    // Push during reset, in the first cycle after it, and into a full FIFO
    if (!running) begin
      push <= 0;
    end else begin
      push <= push_first || $urandom_range(99) < push_percent;
      push_first <= 0;
      sequence_number++;
      push_data <= {sequence_number[31:0], $urandom};
    end
  end

  always @(negedge fclk_reset) begin
    push_first <= 1;
  end

  // Reader, uclk, with the memory controller held in its own reset
  int  ready_percent = 50;
  bit  uclk_reset_seen = 0;

  always @(posedge uclk) begin
    if (uclk_reset_seen && mc_cmd_valid) begin
      fail("mc_cmd_valid high in the cycle after a uclk reset edge");
    end
    uclk_reset_seen <= uclk_reset;
    if (mc_cmd_valid && mc_cmd_ready) begin
      if (expected.size() == 0) begin
        fail("word delivered that was never pushed");
      end else begin
        if (mc_cmd_data != expected[0]) begin
          fail($sformatf("delivered %h, expected %h", mc_cmd_data, expected[0]));
        end
        void'(expected.pop_front());
        delivered++;
      end
    end
  end

  always @(negedge uclk) begin
    mc_cmd_ready <= rst_uclk_n && $urandom_range(99) < ready_percent;
  end

  // Discard what an fclk reset clears
  always @(posedge rst_fclk_n) begin
    expected.delete();
  end

  task automatic pulse_reset(bit fclk_side, int length_ps);
    if (fclk_side) begin
      rst_fclk_n = 0;
      #(length_ps / 1000.0);
      rst_fclk_n = 1;
    end else begin
      rst_uclk_n = 0;
      #(length_ps / 1000.0);
      rst_uclk_n = 1;
    end
  endtask

  initial begin
    $display("cmd_fifo: fclk %0d ps, uclk %0d ps, seed %0d", fclk_ps, uclk_ps, seed);
    #20;
    rst_fclk_n = 1;
    rst_uclk_n = 1;

    // Random traffic with resets of each side in mid-traffic
    for (int round = 0; round < 40; round++) begin
      push_percent = $urandom_range(10, 100);
      ready_percent = $urandom_range(5, 100);
      #($urandom_range(200, 2000) * 1.0);
      case ($urandom_range(3))
        0: pulse_reset(0, $urandom_range(300, 30000));
        1: pulse_reset(1, $urandom_range(300, 30000));
        default: ;
      endcase
      if (round % 10 == 9) begin
        $display("cmd_fifo: round %0d, %0d pushed, %0d delivered", round + 1, pushed, delivered);
      end
    end

    // Drain and account for every word
    running = 0;
    ready_percent = 100;
    #200;
    if (expected.size() != 0) begin
      fail($sformatf("%0d words left undelivered", expected.size()));
    end
    if (full_cycles == 0 || refused == 0) begin
      fail("the FIFO never filled");
    end
    $display("cmd_fifo: %0d pushed, %0d delivered, %0d cycles full, %0d pushes refused", pushed, delivered, full_cycles, refused);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("error: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
