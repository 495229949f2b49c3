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
  logic uclk_reset_now;
  logic uclk_fifo_reset_now;

  logic        push = 0;
  logic [63:0] push_data = 0;
  logic        full;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        mc_cmd_ready = 0;

  logic [63:0] expected [$];
  bit          running = 0;
  bit          directed_push = 0;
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
    .reset        (fclk_reset),
    .reset_now    ()
  );

  reset_sync u_uclk_reset (
    .clk          (uclk),
    .reset_in_n   (rst_uclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (uclk_reset),
    .reset_now    (uclk_reset_now)
  );

  reset_sync u_uclk_fifo_reset (
    .clk          (uclk),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (uclk_fifo_reset),
    .reset_now    (uclk_fifo_reset_now)
  );

  cmd_fifo u_fifo (
    .fclk            (fclk),
    .uclk            (uclk),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .fclk_reset      (fclk_reset),
    .uclk_reset      (uclk_reset),
    .uclk_fifo_reset (uclk_fifo_reset),
    .uclk_reset_now  (uclk_reset_now),
    .uclk_fifo_reset_now (uclk_fifo_reset_now),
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
    if (running) begin
      push <= push_first || $urandom_range(99) < push_percent;
      push_first <= 0;
    end else begin
      push <= directed_push;
    end
    sequence_number++;
    push_data <= {sequence_number[31:0], $urandom};
  end

  always @(negedge fclk_reset) begin
    push_first <= 1;
  end

  // Reader, uclk, with the memory controller held in its own reset
  int  ready_percent = 50;
  bit  uclk_reset_seen = 0;
  bit  pin_fell = 0;
  bit  pin_seen = 0;

  always @(negedge rst_uclk_n or negedge rst_fclk_n) begin
    pin_fell = 1;
  end

  always @(posedge uclk) begin
    if (uclk_reset_seen && mc_cmd_valid) begin
      fail("mc_cmd_valid high in the cycle after a uclk reset edge");
    end
    if (pin_seen && mc_cmd_valid) begin
      fail("mc_cmd_valid high after the first uclk edge since a reset pin fell");
    end
    uclk_reset_seen <= uclk_reset || uclk_fifo_reset;
    pin_seen <= pin_fell || !rst_uclk_n || !rst_fclk_n;
    pin_fell = 0;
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

  // Hold each reset for at least its minimum length, 8 uclk or 16 fclk
  // cycles. A shorter pulse can fall between two edges of one clock and
  // reach only some of the registered copies.
  int uclk_minimum_ps;
  int fclk_minimum_ps;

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

  // Drop rst_uclk_n near a uclk edge that takes the held word and loads the
  // next one. The load at that edge must be whole, and since the registered
  // copy asserts later, it must happen even if the pin falls just before.
  task automatic reset_near_load(real offset_ns);
    realtime     period;
    int          target;
    logic [3:0]  pointer_before;
    logic [63:0] word_before;
    logic [63:0] next_word;
    bit          loaded;
    bit          kept;
    string       fall;

    // Queue four words behind a held output
    ready_percent = 0;
    target = pushed + 4;
    directed_push = 1;
    wait (pushed == target);
    directed_push = 0;
    repeat (12) @(posedge uclk);
    if (!mc_cmd_valid || expected.size() != 4) begin
      fail($sformatf("%0d words queued for the load test, mc_cmd_valid %b", expected.size(), mc_cmd_valid));
      return;
    end

    // Take the word at the next edge and drop the pin near it
    if (offset_ns < 0) begin
      fall = $sformatf("pin fell %0.0f ps before the edge", -offset_ns * 1000);
    end else begin
      fall = $sformatf("pin fell %0.0f ps after the edge", offset_ns * 1000);
    end
    @(posedge uclk);
    period = $realtime;
    @(posedge uclk);
    period = $realtime - period;
    #0.05;
    pointer_before = u_fifo.read_binary_q;
    word_before = mc_cmd_data;
    next_word = expected[1];
    ready_percent = 100;
    fork
      begin
        #(period - 0.05 + offset_ns);
        rst_uclk_n = 0;
      end
    join_none
    #(period);

    // Check for one of the two whole outcomes
    loaded = u_fifo.read_binary_q == pointer_before + 4'd1 && mc_cmd_data == next_word && u_fifo.holding_q;
    kept = u_fifo.read_binary_q == pointer_before && mc_cmd_data == word_before && !u_fifo.holding_q;
    if (!loaded && !kept) begin
      fail($sformatf("%s: partial load, pointer %0d to %0d, holding %b, data %h",
                     fall, pointer_before, u_fifo.read_binary_q, u_fifo.holding_q, mc_cmd_data));
    end else if (!loaded) begin
      fail($sformatf("%s: load blocked at that edge", fall));
    end
    if (offset_ns < 0 && mc_cmd_valid) begin
      fail($sformatf("%s: mc_cmd_valid still high after it", fall));
    end

    // Release after the minimum length and drain
    wait (!rst_uclk_n);
    #(uclk_minimum_ps / 1000.0);
    rst_uclk_n = 1;
    #60;
    if (expected.size() != 0 || mc_cmd_valid) begin
      fail($sformatf("%s: %0d words left after the release", fall, expected.size()));
      expected.delete();
    end
  endtask

  real load_offsets [7] = '{-0.04, -0.02, -0.01, -0.005, 0.005, 0.01, 0.02};

  initial begin
    $display("cmd_fifo: fclk %0d ps, uclk %0d ps, seed %0d", fclk_ps, uclk_ps, seed);
    uclk_minimum_ps = 8 * uclk_ps;
    fclk_minimum_ps = 16 * fclk_ps;
    #20;
    rst_fclk_n = 1;
    rst_uclk_n = 1;
    #20;

    // Drop the uclk reset pin around a loading edge
    $display("cmd_fifo: uclk reset near a loading edge");
    foreach (load_offsets[point]) begin
      reset_near_load(load_offsets[point]);
    end

    // Random traffic with resets of each side in mid-traffic
    running = 1;
    for (int round = 0; round < 40; round++) begin
      push_percent = $urandom_range(10, 100);
      ready_percent = $urandom_range(5, 100);
      #($urandom_range(200, 2000) * 1.0);
      case ($urandom_range(3))
        0: pulse_reset(0, $urandom_range(1) ? uclk_minimum_ps : $urandom_range(uclk_minimum_ps, 30000));
        1: pulse_reset(1, $urandom_range(1) ? fclk_minimum_ps : $urandom_range(fclk_minimum_ps, 30000));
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
