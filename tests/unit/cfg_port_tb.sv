// Register port crossing bench

module cfg_port_tb;

  logic cfg_clk = 0;
  logic fclk = 0;
  logic rst_cfg_n = 0;
  logic rst_fclk_n = 0;
  logic cfg_reset;
  logic fclk_cfg_reset;
  logic fclk_reset;

  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [15:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        irq_fclk = 0;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done = 0;
  logic [31:0] access_read_data = 0;
  logic        access_cancel;
  logic        access_abandoned;

  int errors = 0;
  int seed = 1;

  always #5 cfg_clk = !cfg_clk;

  initial begin
    #0.2;
    forever #0.625 fclk = !fclk;
  end

  reset_sync u_cfg_reset (
    .clk          (cfg_clk),
    .reset_in_n   (rst_cfg_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (cfg_reset)
  );

  reset_sync u_fclk_cfg_reset (
    .clk          (fclk),
    .reset_in_n   (rst_cfg_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (fclk_cfg_reset)
  );

  reset_sync u_fclk_reset (
    .clk          (fclk),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (fclk_reset)
  );

  cfg_port u_port (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .fclk              (fclk),
    .fclk_reset        (fclk_reset),
    .fclk_cfg_reset    (fclk_cfg_reset),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_irq           (cfg_irq),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_cancel     (access_cancel),
    .access_abandoned  (access_abandoned),
    .irq_fclk          (irq_fclk)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // Register block model: sixteen registers, one access at a time

  logic [31:0] registers [0:15];
  bit          pending = 0;
  bit          pending_write;
  logic [3:0]  pending_index;
  logic [31:0] pending_data;
  int          countdown = 0;
  int          latency_min = 0;
  int          latency_max = 8;
  bit          reset_seen = 0;
  int          cancels = 0;
  int          abandons = 0;
  int          performed = 0;

  always @(posedge fclk) begin
    access_done <= 0;
    reset_seen <= fclk_reset || fclk_cfg_reset;
    if (access_valid && reset_seen) begin
      fail("access presented in reset");
    end
    if (access_abandoned) begin
      abandons++;
    end
    if (fclk_reset) begin
      pending <= 0;
    end else if (access_cancel) begin
      cancels++;
      pending <= 0;
    end else if (access_valid) begin
      if (pending) begin
        fail("second access while one is open");
      end
      pending <= 1;
      pending_write <= access_write;
      pending_index <= access_address[3:0];
      pending_data <= access_write_data;
      countdown <= $urandom_range(latency_min, latency_max);
    end else if (pending) begin
      if (countdown == 0) begin
        if (pending_write) begin
          registers[pending_index] <= pending_data;
        end
        access_read_data <= registers[pending_index];
        access_done <= 1;
        pending <= 0;
        performed++;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // Master, four-phase, given up when its own reset comes

  int acknowledged = 0;

  task automatic master_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit completed);
    int wait_cycles;
    completed = 0;
    read_data = 'x;
    @(negedge cfg_clk);
    if (!rst_cfg_n) begin
      return;
    end
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    wait_cycles = 0;
    while (rst_cfg_n && !cfg_ack) begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 3000) begin
        fail("no acknowledge");
        break;
      end
    end
    if (rst_cfg_n && cfg_ack) begin
      read_data = cfg_rdata;
      completed = 1;
      acknowledged++;
    end
    @(negedge cfg_clk);
    cfg_req = 0;
    wait_cycles = 0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail("acknowledge stuck high");
        break;
      end
    end
  endtask

  // Accesses with expected results

  logic [31:0] model [0:15];
  bit          known [0:15];

  function automatic logic [31:0] tagged_value(logic [3:0] index);
    return {28'($urandom_range(1, 32'h0fff_ffff)), index};
  endfunction

  task automatic write_register(logic [3:0] index, output bit completed);
    logic [31:0] value;
    logic [31:0] unused;
    int          abandons_before;
    value = tagged_value(index);
    abandons_before = abandons;
    master_access(1, {12'h0, index}, value, unused, completed);
    if (completed && abandons == abandons_before) begin
      model[index] = value;
      known[index] = 1;
    end else begin
      known[index] = 0;
    end
  endtask

  task automatic read_register(logic [3:0] index, output bit completed);
    logic [31:0] value;
    int          abandons_before;
    abandons_before = abandons;
    master_access(0, {12'h0, index}, 32'h0, value, completed);
    if (!completed) begin
      return;
    end
    if (value == 0) begin
      if (abandons == abandons_before) begin
        fail($sformatf("read of register %0d returned zero without an abandon", index));
      end
    end else if (value[3:0] != index) begin
      fail($sformatf("read of register %0d returned %h, an acknowledge of another access", index, value));
    end else if (known[index] && value != model[index]) begin
      fail($sformatf("read of register %0d returned %h, expected %h", index, value, model[index]));
    end
  endtask

  task automatic pulse(bit cfg_side, real length_ns);
    if (cfg_side) begin
      rst_cfg_n = 0;
      #(length_ns);
      rst_cfg_n = 1;
    end else begin
      rst_fclk_n = 0;
      #(length_ns);
      rst_fclk_n = 1;
    end
  endtask

  initial begin
    bit          completed;
    logic [31:0] value;
    int          cancels_before;
    int          abandons_before;
    int          performed_before;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 16; index++) begin
      registers[index] = {28'h1, 4'(index)};
      model[index] = {28'h1, 4'(index)};
      known[index] = 1;
    end
    #40;
    rst_cfg_n = 1;
    rst_fclk_n = 1;

    $display("cfg_port: plain writes and reads");
    for (int step = 0; step < 40; step++) begin
      if ($urandom_range(1)) begin
        write_register(4'($urandom_range(15)), completed);
      end else begin
        read_register(4'($urandom_range(15)), completed);
      end
      if (!completed) begin
        fail("plain access not completed");
      end
    end

    // A cfg_clk reset during a queued slow access, at the minimum length
    $display("cfg_port: cfg_clk reset during a queued access");
    latency_min = 400;
    latency_max = 600;
    cancels_before = cancels;
    performed_before = performed;
    fork
      read_register(4'd5, completed);
      begin
        #300;
        pulse(1, 20.0);
      end
    join
    if (completed) begin
      fail("access completed across a cfg_clk reset");
    end
    if (cancels != cancels_before + 1 || performed != performed_before) begin
      fail("queued access not cancelled");
    end
    latency_min = 0;
    latency_max = 8;
    write_register(4'd9, completed);
    read_register(4'd9, completed);
    if (!completed) begin
      fail("access after cfg_clk reset not completed");
    end

    // An access in the first cycle after a cfg_clk reset
    $display("cfg_port: access right after a cfg_clk reset");
    pulse(1, 20.0);
    write_register(4'd3, completed);
    read_register(4'd3, completed);
    if (!completed || !known[3]) begin
      fail("first access after cfg_clk reset lost");
    end

    // An fclk reset during an open access
    $display("cfg_port: fclk reset during an access");
    latency_min = 400;
    latency_max = 600;
    abandons_before = abandons;
    performed_before = performed;
    value = model[7];
    fork
      write_register(4'd7, completed);
      begin
        #300;
        pulse(0, 5.0);
      end
    join
    if (!completed || abandons != abandons_before + 1) begin
      fail("access across an fclk reset not abandoned");
    end
    if (performed != performed_before || registers[7] != value) begin
      fail("abandoned write performed");
    end
    latency_min = 0;
    latency_max = 8;
    model[7] = value;
    known[7] = 1;
    read_register(4'd7, completed);

    // An access in the first cycle after an fclk reset
    $display("cfg_port: access right after an fclk reset");
    pulse(0, 5.0);
    write_register(4'd11, completed);
    read_register(4'd11, completed);
    if (!completed) begin
      fail("access after fclk reset not completed");
    end

    // Both resets together during an access
    $display("cfg_port: both resets during an access");
    latency_min = 400;
    latency_max = 600;
    fork
      read_register(4'd2, completed);
      begin
        #200;
        fork
          pulse(0, 30.0);
          pulse(1, 20.0);
        join
      end
    join
    latency_min = 0;
    latency_max = 8;
    write_register(4'd2, completed);
    read_register(4'd2, completed);
    if (!completed) begin
      fail("access after both resets not completed");
    end

    // Random resets of random length across random accesses
    $display("cfg_port: random resets in mid-traffic");
    for (int round = 0; round < 150; round++) begin
      latency_max = $urandom_range(1) ? 8 : 60;
      latency_min = 0;
      fork
        begin
          if ($urandom_range(1)) begin
            write_register(4'($urandom_range(15)), completed);
          end else begin
            read_register(4'($urandom_range(15)), completed);
          end
        end
        begin
          #($urandom_range(0, 120) * 1.0);
          case ($urandom_range(4))
            0: pulse(1, $urandom_range(20, 60) * 1.0);
            1: pulse(0, $urandom_range(2, 60) * 1.0);
            2: fork
                 pulse(1, $urandom_range(20, 60) * 1.0);
                 pulse(0, $urandom_range(2, 60) * 1.0);
               join
            default: ;
          endcase
        end
      join
      if (round % 50 == 49) begin
        $display("cfg_port: round %0d, %0d acknowledged, %0d cancelled, %0d abandoned", round + 1, acknowledged, cancels, abandons);
      end
    end

    // Interrupt level into cfg_clk
    $display("cfg_port: interrupt");
    repeat (4) @(posedge cfg_clk);
    irq_fclk = 1;
    repeat (3) @(posedge cfg_clk);
    #1;
    if (!cfg_irq) begin
      fail("interrupt not passed");
    end
    irq_fclk = 0;
    repeat (3) @(posedge cfg_clk);
    #1;
    if (cfg_irq) begin
      fail("interrupt not cleared");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("error: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
