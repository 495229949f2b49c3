// Mesh request input bench

module mesh_in_tb;

  logic        clk = 0;
  logic        reset = 1;
  logic        mesh_req_valid = 0;
  logic [71:0] mesh_req_data = 0;
  logic        mesh_req_credit;
  logic        credit_enable = 0;
  logic        req_valid;
  logic [71:0] req_data;
  logic        req_take = 0;
  logic        overflow_error;
  logic        next_write_valid = 0;
  logic        next_write_bank = 0;
  logic        hint_valid = 0;
  logic        hint_bank = 0;

  int  errors = 0;
  int  seed = 1;
  int  credits = 0;
  int  send_percent = 70;
  int  take_percent = 50;
  bit  ignore_credits = 0;
  bit  sending = 1;
  bit  expect_overflow = 0;
  bit  enable_seen = 0;
  int  bypassed = 0;
  int  taken = 0;
  int  overflows = 0;
  int  most_waiting = 0;
  int  reordered = 0;
  longint sequence_number = 0;
  logic [71:0] expected [$];

  always #0.625 clk = !clk;

  mesh_in u_mesh_in (
    .clk             (clk),
    .reset           (reset),
    .reset_now       (reset),
    .scan_en         (1'b0),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_credit (mesh_req_credit),
    .credit_enable   (credit_enable),
    .next_write_valid (next_write_valid),
    .next_write_bank  (next_write_bank),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_take        (req_take),
    .overflow_error  (overflow_error)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // Check HEAD's view, then account for the pins
  always @(posedge clk) begin
    if (!reset) begin
      if (expected.size() > 9) begin
        fail("more requests outstanding than slots");
      end
      if (expected.size() == 9) begin
        void'(expected.pop_back());
        expect_overflow <= 1;
      end else begin
        expect_overflow <= 0;
      end
      if (expect_overflow != overflow_error) begin
        fail("overflow_error does not match a request with no slot");
      end
      overflows += int'(overflow_error);
      // HEAD sees the oldest request of one bank, and passes the oldest request only when the
      // previous cycle named its bank as the one that WR writes
      if (req_valid != (expected.size() != 0)) begin
        fail($sformatf("req_valid %0d with %0d requests outstanding", req_valid, expected.size()));
      end else if (req_valid) begin
        int position;
        position = -1;
        foreach (expected[i]) begin
          if (position < 0 && expected[i] == req_data) begin
            position = i;
          end
        end
        if (position < 0) begin
          fail($sformatf("req_data %h is not an outstanding request", req_data));
        end else begin
          for (int i = 0; i < position; i++) begin
            if (expected[i][39] == req_data[39]) begin
              fail($sformatf("req_data %h passes the older request %h of its bank", req_data, expected[i]));
            end
          end
          if (position != 0) begin
            reordered++;
            if (!hint_valid || hint_bank != expected[0][39]) begin
              fail($sformatf("req_data %h passes the oldest request %h although bank %0d was not named", req_data,
                             expected[0], expected[0][39]));
            end
          end
          if (req_take) begin
            if (expected.size() == 1) begin
              bypassed++;
            end
            expected.delete(position);
            taken++;
          end
        end
      end
      hint_valid <= next_write_valid;
      hint_bank <= next_write_bank;
      if (mesh_req_credit) begin
        credits++;
        if (!enable_seen) begin
          fail("credit returned while disabled");
        end
      end
    end else begin
      expected.delete();
      credits = 0;
    end
    enable_seen <= credit_enable;
    if (mesh_req_valid && !reset) begin
      expected.push_back(mesh_req_data);
    end
    if (expected.size() > most_waiting) begin
      most_waiting = expected.size();
    end
  end

  // Mesh stop sends against its credits, HEAD takes at random
  always @(negedge clk) begin
    bit send;
    send = sending && $urandom_range(99) < send_percent && (credits > 0 || ignore_credits || reset);
    mesh_req_valid <= send;
    sequence_number++;
    mesh_req_data <= {sequence_number[39:8], 1'($urandom_range(1)), sequence_number[6:0], $urandom};
    if (send && !reset && credits > 0) begin
      credits--;
    end
    req_take <= $urandom_range(99) < take_percent;
    next_write_valid <= $urandom_range(1);
    next_write_bank <= $urandom_range(1);
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("mesh_in: reset, then eight credits once enabled");
    repeat (5) @(negedge clk);
    reset = 0;
    repeat (20) @(negedge clk);
    if (credits != 0) begin
      fail("credits returned before credit_enable");
    end
    credit_enable = 1;
    repeat (20) @(negedge clk);
    if (credits + expected.size() > 8) begin
      fail("more than eight credits returned");
    end

    $display("mesh_in: random traffic");
    for (int round = 0; round < 60; round++) begin
      send_percent = $urandom_range(20, 100);
      take_percent = $urandom_range(5, 100);
      credit_enable = $urandom_range(3) != 0;
      if (round % 15 == 7) begin
        // Reset in mid-traffic
        reset = 1;
        repeat ($urandom_range(1, 6)) @(negedge clk);
        reset = 0;
      end
      repeat ($urandom_range(20, 200)) @(negedge clk);
    end

    $display("mesh_in: requests with no credit");
    credit_enable = 1;
    take_percent = 0;
    ignore_credits = 1;
    send_percent = 100;
    repeat (20) @(negedge clk);
    ignore_credits = 0;
    sending = 0;
    take_percent = 100;
    repeat (40) @(negedge clk);
    if (overflows == 0) begin
      fail("no overflow seen");
    end

    // Every credit comes home once the buffer drains
    credits = 0;
    reset = 1;
    @(negedge clk);
    reset = 0;
    sending = 1;
    send_percent = 80;
    take_percent = 60;
    repeat (300) @(negedge clk);
    sending = 0;
    take_percent = 100;
    repeat (40) @(negedge clk);
    if (credits != 8) begin
      fail($sformatf("%0d credits held after draining, expected 8", credits));
    end

    $display("mesh_in: %0d taken, %0d bypassed, %0d passed an older request, %0d overflows, at most %0d waiting",
             taken, bypassed, reordered, overflows, most_waiting);
    if (bypassed == 0 || most_waiting < 8 || reordered == 0) begin
      fail("bypass, a full buffer or a request of the other bank going first never reached");
    end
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
