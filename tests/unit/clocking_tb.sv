// Clock mux, clock gate and synchronizer bench

module clocking_tb;

  logic clk = 0;
  logic clk_scan = 0;
  logic select = 0;
  logic clk_out;
  logic enable = 0;
  logic test_enable = 0;
  logic gated_clk;
  logic sync_reset = 1;
  logic [2:0] data_in = '0;
  logic [2:0] data_out;
  logic reset_in_n = 1;
  logic scan_mode = 0;
  logic scan_reset_n = 1;
  logic reset;
  logic reset_now;
  int   errors = 0;
  int   gated_edges = 0;
  realtime last_edge = 0;

  always #0.625 clk = !clk;
  always #5 clk_scan = !clk_scan;

  clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_scan (clk_scan),
    .select   (select),
    .clk_out  (clk_out)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .reset    (sync_reset),
    .data_in  (data_in),
    .data_out (data_out)
  );

  reset_sync u_reset_sync (
    .clk          (clk),
    .reset_in_n   (reset_in_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (scan_reset_n),
    .reset        (reset),
    .reset_now    (reset_now)
  );

  // Flag a registered reset change between clock edges
  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(reset) begin
    if (!scan_mode && $realtime != last_edge) begin
      errors++;
      $display("error at %0t: registered reset changed between clock edges", $time);
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic expect_that(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("error at %0t: %s", $time, message);
    end
  endtask

  real fall_phases [5] = '{0.01, 0.3, 0.6, 0.95, 1.24};

  initial begin
    // Select each clock at the root
    $display("clocking: clock mux");
    for (int step = 0; step < 40; step++) begin
      @(clk);
      #0.05;
      expect_that(clk_out == clk, "mux does not pass the functional clock");
    end
    select = 1;
    for (int step = 0; step < 8; step++) begin
      @(clk_scan);
      #0.05;
      expect_that(clk_out == clk_scan, "mux does not pass the scan clock");
    end
    select = 0;

    // Count gated edges for each enable
    $display("clocking: clock gate");
    @(negedge clk);
    gated_edges = 0;
    repeat (10) @(negedge clk);
    expect_that(gated_edges == 0, "gate passes edges while disabled");
    enable = 1;
    repeat (10) @(negedge clk);
    expect_that(gated_edges == 10, $sformatf("gate passed %0d of 10 edges", gated_edges));
    enable = 0;
    test_enable = 1;
    gated_edges = 0;
    repeat (5) @(negedge clk);
    expect_that(gated_edges == 5, "test enable does not open the gate");
    test_enable = 0;

    // Enable changes while the clock is high do not cut the pulse
    @(posedge clk);
    #0.2;
    enable = 1;
    #0.1;
    expect_that(gated_clk == 0, "gate opened in the middle of a high phase");
    @(negedge clk);
    enable = 0;

    // Two edges through the synchronizer
    $display("clocking: synchronizer");
    @(negedge clk);
    sync_reset = 0;
    data_in = 3'b101;
    @(posedge clk);
    #0.1;
    expect_that(data_out == 3'b000, "synchronizer passed data after one edge");
    @(posedge clk);
    #0.1;
    expect_that(data_out == 3'b101, "synchronizer did not pass data after two edges");
    sync_reset = 1;
    @(posedge clk);
    #0.1;
    expect_that(data_out == 3'b000, "synchronizer reset did not clear");

    // Drop the pin at several phases of the clock
    $display("clocking: reset synchronizer");
    foreach (fall_phases[phase]) begin
      int edges;
      @(posedge clk);
      #(fall_phases[phase]);
      reset_in_n = 0;
      #0.005;
      expect_that(reset_now == 1, $sformatf("level reset not asserted at once, fall %0.3f ns after an edge", fall_phases[phase]));
      expect_that(reset == 0, $sformatf("registered reset asserted without an edge, fall %0.3f ns after an edge", fall_phases[phase]));

      // Count edges until the registered copy asserts
      edges = 0;
      while (reset == 0 && edges < 4) begin
        @(posedge clk);
        #0.01;
        edges++;
        expect_that(reset_now == 1, "level reset released while the pin is low");
      end
      expect_that(edges == 2 || edges == 3, $sformatf("registered reset asserted after %0d edges, fall %0.3f ns after an edge", edges, fall_phases[phase]));

      // Release both on the second edge after the rise
      repeat (2) @(posedge clk);
      #(fall_phases[phase]);
      reset_in_n = 1;
      #0.005;
      expect_that(reset == 1 && reset_now == 1, "reset released without an edge");
      @(posedge clk);
      #0.01;
      expect_that(reset == 1 && reset_now == 1, "reset released after one edge");
      @(posedge clk);
      #0.01;
      expect_that(reset == 0, "registered reset not released after two edges");
      expect_that(reset_now == 0, "level reset not released after two edges");
    end

    // Check that the tester owns both copies in scan mode
    $display("clocking: reset synchronizer in scan mode");
    scan_mode = 1;
    scan_reset_n = 0;
    #0.1;
    expect_that(reset == 1 && reset_now == 1, "scan reset not passed");
    scan_reset_n = 1;
    #0.1;
    expect_that(reset == 0 && reset_now == 0, "scan reset not released");
    reset_in_n = 0;
    repeat (3) @(posedge clk);
    #0.1;
    expect_that(reset == 0 && reset_now == 0, "functional reset seen in scan mode");
    reset_in_n = 1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    scan_mode = 0;
    #0.1;
    expect_that(reset == 0 && reset_now == 0, "reset asserted when scan mode ends");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
