// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 256;
  localparam real HALF_PERIOD = 5.0;

  // Shift mode with the functional clocks held low
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic rst_fclk_n = 1'b1;
  logic rst_uclk_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  ha_slice dut (
`include "ports.svh"
  );

  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int cycles;

  // Read the chain lengths of the chain check, -1 for a chain it could not trace
  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    int inversions;
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
      expected_inversions[index] = 0;
    end
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan: FAIL no +lengths file given");
      $display("scan: shift simulation FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL cannot open %s", path);
      $display("scan: shift simulation FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_inversions[chain] = inversions;
      end
    end
    $fclose(file);
  endtask

  // Latency and polarity at which a chain returns what was sent, -1 if none
  task automatic measure(input int chain, output int latency, output int polarity);
    logic match;
    latency = -1;
    polarity = 0;
    for (int delay = 1; delay <= cycles - WINDOW && latency < 0; delay++) begin
      for (int flip = 0; flip < 2 && latency < 0; flip++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          latency = delay;
          polarity = flip;
        end
      end
    end
  endtask

  initial begin
    int seed;
    int longest;
    int failures;
    int latency;
    int polarity;
    int mismatches;
    int unknown;
    int first_mismatch;
    string measured;
    logic parity;

    read_lengths();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Shift long enough to fill the longest chain and then compare a window
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (longest == 0) begin
      longest = MAX_CYCLES - 2 * WINDOW;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL longest chain of %0d flops exceeds the bench limit of %0d cycles", longest, MAX_CYCLES - WINDOW);
      $display("scan: shift simulation FAIL");
      $finish;
    end
    $display("scan: shifting %0d cycles of random data into %0d chains, seed %0d", cycles, CHAINS, seed);

    // Change scan_in while the clock is low and sample scan_out just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #(HALF_PERIOD - 1.0);
      received[cycle] = scan_out;
      #1.0;
      scan_clk = 1'b1;
      #HALF_PERIOD;
      scan_clk = 1'b0;
      if ((cycle + 1) % 100 == 0) begin
        $display("scan: cycle %0d of %0d at %0t", cycle + 1, cycles, $time);
      end
    end

    // Compare each chain at its own length, each scan flop inverting once
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, latency, polarity);
      measured = "none";
      if (latency >= 0) begin
        measured = $sformatf("%0d", latency);
      end
      if (expected_length[chain] < 0) begin
        $display("scan: FAIL chain %0d has no length from the chain check, measured latency %0s", chain, measured);
        failures++;
        continue;
      end
      parity = expected_inversions[chain] % 2;
      mismatches = 0;
      unknown = 0;
      first_mismatch = -1;
      for (int cycle = expected_length[chain]; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - expected_length[chain]][chain] ^ parity)) begin
          mismatches++;
          unknown += $isunknown(received[cycle][chain]);
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      if (mismatches == 0 && latency == expected_length[chain] && polarity == parity) begin
        $display("scan: PASS chain %0d returns its pattern after %0d cycles, %0s",
                 chain, latency, parity ? "inverted" : "not inverted");
      end else begin
        $display("scan: FAIL chain %0d expected after %0d cycles%0s, %0d of %0d bits differ (%0d unknown) from cycle %0d on, measured latency %0s",
                 chain, expected_length[chain], parity ? " inverted" : "", mismatches,
                 cycles - expected_length[chain], unknown, first_mismatch, measured);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan: shift simulation PASS, %0d chains", CHAINS);
    end else begin
      $display("scan: shift simulation FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
