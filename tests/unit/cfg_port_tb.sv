// Register port crossing bench

module cfg_port_tb;

  logic cfg_clk = 0;
  logic fclk = 0;
  logic rst_cfg_n = 0;
  logic rst_fclk_n = 0;
  logic cfg_reset;
  logic cfg_reset_now;
  logic fclk_cfg_reset;
  logic fclk_reset;
  logic cfg_fclk_reset_now;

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
    .reset        (cfg_reset),
    .reset_now    (cfg_reset_now)
  );

  reset_sync u_fclk_cfg_reset (
    .clk          (fclk),
    .reset_in_n   (rst_cfg_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (fclk_cfg_reset),
    .reset_now    ()
  );

  reset_sync u_fclk_reset (
    .clk          (fclk),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (fclk_reset),
    .reset_now    ()
  );

  reset_sync u_cfg_fclk_reset (
    .clk          (cfg_clk),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (1'b0),
    .scan_reset_n (1'b1),
    .reset        (),
    .reset_now    (cfg_fclk_reset_now)
  );

  cfg_port u_port (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .cfg_reset_now     (cfg_reset_now),
    .fclk              (fclk),
    .fclk_reset        (fclk_reset),
    .fclk_cfg_reset    (fclk_cfg_reset),
    .cfg_fclk_reset_now (cfg_fclk_reset_now),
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

  int section_errors = 0;

  task automatic fail(string message);
    errors++;
    section_errors++;
    if (section_errors <= 12) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  task automatic section(string name);
    if (section_errors > 12) begin
      $display("%0d more errors not shown", section_errors - 12);
    end
    section_errors = 0;
    $display("cfg_port: %s", name);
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

  // Check that cfg_ack is low from the first cfg_clk edge after rst_cfg_n
  // falls. A fall at the same instant as an edge counts for the next edge.
  realtime cfg_pin_fall = 0;
  realtime cfg_last_edge = 0;

  always @(negedge rst_cfg_n) begin
    cfg_pin_fall = $realtime;
  end

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n && cfg_pin_fall < cfg_last_edge && cfg_ack) begin
      fail("cfg_ack high after the first cfg_clk edge since rst_cfg_n fell");
    end
    cfg_last_edge = $realtime;
  end

  // Record every access presented
  int          presented = 0;
  bit          last_write;
  logic [15:0] last_address;
  logic [31:0] last_write_data;

  always @(posedge fclk) begin
    if (access_valid) begin
      presented++;
      last_write = access_write;
      last_address = access_address;
      last_write_data = access_write_data;
    end
  end

  // Master, four-phase, given up when its own reset comes

  int acknowledged = 0;

  task automatic master_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit completed);
    completed = 0;
    read_data = 'x;
    @(negedge cfg_clk);
    if (!rst_cfg_n) begin
      return;
    end
    handshake(write, address, data, read_data, completed);
  endtask

  // Raise cfg_req now and follow the handshake to its end
  task automatic handshake(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit completed);
    int wait_cycles;
    completed = 0;
    read_data = 'x;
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

  // Minimum reset lengths, 4 cfg_clk and 16 fclk cycles
  real cfg_minimum_ns = 40.0;
  real fclk_minimum_ns = 20.0;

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

  function automatic string side_of(real offset_ns);
    if (offset_ns < 0) begin
      return "before";
    end
    return "after";
  endfunction

  // Requests around the end of an fclk reset

  // Raise cfg_req at request_ns from the release of an fclk reset of the
  // minimum length, the release placed release_phase_ns after a cfg_clk
  // edge. A request raised before the release must be abandoned.
  task automatic request_near_fclk_release(bit write, real release_phase_ns, real request_ns);
    logic [3:0]  index;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] old_value;
    bit          completed;
    int          presented_before;
    int          abandons_before;
    realtime     release_time;
    string       where;

    index = write ? 4'd12 : 4'd6;
    value = tagged_value(index);
    old_value = registers[index];
    presented_before = presented;
    abandons_before = abandons;
    where = $sformatf("raised %0.3f ns %s the release, release %0.1f ns after a cfg_clk edge",
                      request_ns < 0 ? -request_ns : request_ns, side_of(request_ns), release_phase_ns);
    if (write) begin
      where = {"write ", where};
    end else begin
      where = {"read ", where};
    end

    @(posedge cfg_clk);
    release_time = $realtime + 30.0 + release_phase_ns;
    fork
      begin
        #(10.0 + release_phase_ns);
        rst_fclk_n = 0;
        #(fclk_minimum_ns);
        rst_fclk_n = 1;
      end
      begin
        #(30.0 + release_phase_ns + request_ns);
        handshake(write, {12'h0, index}, value, read_data, completed);
      end
    join
    repeat (8) @(posedge fclk);

    if (!completed || read_data != 0 || presented != presented_before || abandons != abandons_before + 1) begin
      fail($sformatf("%s: acknowledge %b, read data %h, %0d accesses presented, %0d abandoned", where,
                     completed, read_data, presented - presented_before, abandons - abandons_before));
    end
    if (registers[index] != old_value) begin
      fail($sformatf("%s: register written", where));
    end

    // Check that a request raised over four cfg_clk cycles after the release is performed
    if ($realtime < release_time + 41.0) begin
      #(release_time + 41.0 - $realtime);
    end
    old_value = registers[index];
    presented_before = presented;
    abandons_before = abandons;
    handshake(write, {12'h0, index}, value, read_data, completed);
    repeat (8) @(posedge fclk);
    if (!completed || presented != presented_before + 1 || abandons != abandons_before
        || last_write != write || last_address != {12'h0, index} || (write && last_write_data != value)) begin
      fail($sformatf("%s: next access not performed as asked", where));
    end else if (!write && read_data != old_value) begin
      fail($sformatf("%s: next read returned %h, expected %h", where, read_data, old_value));
    end else if (write && registers[index] != value) begin
      fail($sformatf("%s: next write did not reach the register", where));
    end
    model[index] = registers[index];
    known[index] = 1;
  endtask

  // Drop rst_fclk_n near the fclk edge at which a read finishes. The kept
  // acknowledge and its read data must load together, and at any fall
  // before that edge they must load, since the registered copy asserts later.
  task automatic fclk_reset_near_finish(real offset_ns);
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] data_before;
    bit          completed;
    bit          finished;
    bit          waiting;
    int          abandons_before;
    string       fall;

    fall = $sformatf("rst_fclk_n fell %0.0f ps %s the finishing edge",
                     (offset_ns < 0 ? -offset_ns : offset_ns) * 1000, side_of(offset_ns));
    value = tagged_value(4'd10);
    registers[10] = value;
    model[10] = value;
    known[10] = 1;
    latency_min = 3;
    latency_max = 3;
    abandons_before = abandons;
    fork
      master_access(0, 16'h000a, 32'h0, read_data, completed);
      begin
        wait (access_done);
        data_before = u_port.read_data_q;
        #(1.25 + offset_ns);
        rst_fclk_n = 0;
        #(fclk_minimum_ns);
        rst_fclk_n = 1;
      end
      begin
        wait (access_done);
        #(1.25 + 0.05);
        finished = u_port.ack_q && u_port.read_data_q == value;
        waiting = !u_port.ack_q && u_port.read_data_q == data_before;
      end
    join
    repeat (8) @(posedge fclk);
    latency_min = 0;
    latency_max = 8;

    // Check the edge, then what the master was given
    if (!finished && !waiting) begin
      fail($sformatf("%s: acknowledge and read data loaded apart", fall));
    end else if (!finished) begin
      fail($sformatf("%s: finish blocked at that edge", fall));
    end
    if (!completed) begin
      fail($sformatf("%s: no acknowledge", fall));
    end else if (read_data == 0 && abandons == abandons_before + 1) begin
      fail($sformatf("%s: read abandoned", fall));
    end else if (read_data != value || abandons != abandons_before) begin
      fail($sformatf("%s: read data %h with %0d abandons", fall, read_data, abandons - abandons_before));
    end
  endtask

  // Drop rst_cfg_n near the fclk edge at which a write is accepted.
  // access_valid and its fields must load together, and at any fall before
  // that edge they must load.
  task automatic cfg_reset_near_accept(real offset_ns);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          completed;
    bit          loaded;
    bit          clear;
    int          cancels_before;
    int          performed_before;
    string       fall;

    fall = $sformatf("rst_cfg_n fell %0.0f ps %s the accepting edge",
                     (offset_ns < 0 ? -offset_ns : offset_ns) * 1000, side_of(offset_ns));
    address = 16'h0a04;
    value = tagged_value(4'd4);
    latency_min = 400;
    latency_max = 600;
    cancels_before = cancels;
    performed_before = performed;
    fork
      master_access(1, address, value, read_data, completed);
      begin
        wait (u_port.request_fclk);
        #(1.25 + offset_ns);
        rst_cfg_n = 0;
        #(cfg_minimum_ns);
        rst_cfg_n = 1;
      end
      begin
        wait (u_port.request_fclk);
        #(1.25 + 0.05);
        loaded = access_valid && access_write && access_address == address && access_write_data == value;
        clear = !access_valid && access_address != address && access_write_data != value;
      end
    join
    repeat (8) @(posedge cfg_clk);
    latency_min = 0;
    latency_max = 8;

    // Check the edge, then that the access was cancelled
    if (!loaded && !clear) begin
      fail($sformatf("%s: access_valid and its fields loaded apart", fall));
    end else if (!loaded) begin
      fail($sformatf("%s: access not presented at that edge", fall));
    end else if (cancels != cancels_before + 1 || performed != performed_before) begin
      fail($sformatf("%s: presented access not cancelled", fall));
    end
    if (completed) begin
      fail($sformatf("%s: write acknowledged across a cfg_clk reset", fall));
    end
  endtask

  real release_phases [4] = '{0.6, 3.1, 5.6, 8.1};
  real reset_offsets [6] = '{-0.04, -0.02, -0.01, -0.005, 0.005, 0.01};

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

    section("plain writes and reads");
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
    section("cfg_clk reset during a queued access");
    latency_min = 400;
    latency_max = 600;
    cancels_before = cancels;
    performed_before = performed;
    fork
      read_register(4'd5, completed);
      begin
        #300;
        pulse(1, cfg_minimum_ns);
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
    section("access right after a cfg_clk reset");
    pulse(1, cfg_minimum_ns);
    write_register(4'd3, completed);
    read_register(4'd3, completed);
    if (!completed || !known[3]) begin
      fail("first access after cfg_clk reset lost");
    end

    // An fclk reset during an open access
    section("fclk reset during an access");
    latency_min = 400;
    latency_max = 600;
    abandons_before = abandons;
    performed_before = performed;
    value = model[7];
    fork
      write_register(4'd7, completed);
      begin
        #300;
        pulse(0, fclk_minimum_ns);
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
    section("access right after an fclk reset");
    pulse(0, fclk_minimum_ns);
    write_register(4'd11, completed);
    read_register(4'd11, completed);
    if (!completed) begin
      fail("access after fclk reset not completed");
    end

    // Both resets together during an access
    section("both resets during an access");
    latency_min = 400;
    latency_max = 600;
    fork
      read_register(4'd2, completed);
      begin
        #200;
        fork
          pulse(0, fclk_minimum_ns);
          pulse(1, cfg_minimum_ns);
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

    // Raise requests in the last cfg_clk cycle of an fclk reset and earlier
    section("requests during an fclk reset");
    foreach (release_phases[phase]) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (real request_ns = -0.25; request_ns > -10.0; request_ns -= 0.5) begin
          request_near_fclk_release(kind == 1, release_phases[phase], request_ns);
        end
        request_near_fclk_release(kind == 1, release_phases[phase], -12.3);
        request_near_fclk_release(kind == 1, release_phases[phase], -15.2);
        request_near_fclk_release(kind == 1, release_phases[phase], -18.1);
      end
    end

    // Drop each reset just before the edge that finishes or accepts
    section("fclk reset at the finishing edge");
    foreach (reset_offsets[point]) begin
      fclk_reset_near_finish(reset_offsets[point]);
    end
    section("cfg_clk reset at the accepting edge");
    foreach (reset_offsets[point]) begin
      cfg_reset_near_accept(reset_offsets[point]);
    end

    // Random resets of random length across random accesses
    section("random resets in mid-traffic");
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
            0: pulse(1, $urandom_range(40, 80) * 1.0);
            1: pulse(0, $urandom_range(20, 60) * 1.0);
            2: fork
                 pulse(1, $urandom_range(40, 80) * 1.0);
                 pulse(0, $urandom_range(20, 60) * 1.0);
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
    section("interrupt");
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

    section("done");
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
