// Home agent slice testbench

module ha_slice_tb;
  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_tb_system_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_CAPS = 'h001;
  localparam int REG_CTRL = 'h002;
  localparam int REG_STATUS = 'h003;
  localparam int REG_HOME_ID = 'h004;
  localparam int REG_PRESENT0 = 'h008;
  localparam int REG_ERR_STATUS = 'h010;
  localparam int REG_ERR_MASK = 'h011;
  localparam int REG_ERR_LOG = 'h012;
  localparam int REG_CE_COUNT = 'h013;
  localparam int REG_UE_COUNT = 'h014;
  localparam int REG_DISCARD_COUNT = 'h015;
  localparam int REG_PROTOCOL_COUNT = 'h016;
  localparam int REG_MON_FILTER = 'h018;
  localparam int REG_MON_COUNT = 'h019;
  localparam int REG_REQ_COUNT = 'h01A;
  localparam int REG_INJECT = 'h020;
  localparam int REG_DIR_SELECT = 'h030;
  localparam int REG_DIR_READ = 'h031;
  localparam int REG_DIR_DATA_LO = 'h032;
  localparam int REG_DIR_DATA_HI = 'h033;

  // Clocks and resets
  logic fclk = 0;
  logic uclk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic rst_fclk_n = 0;
  logic rst_uclk_n = 0;
  logic rst_cfg_n = 0;

  // Slice ports
  logic mesh_req_valid = 0;
  logic [71:0] mesh_req_data = '0;
  logic mesh_req_credit;
  logic mesh_rsp_valid = 0;
  logic [31:0] mesh_rsp_data = '0;
  logic mesh_snp_valid;
  logic [63:0] mesh_snp_data;
  logic mesh_snp_credit = 0;
  logic mesh_cmp_valid;
  logic [31:0] mesh_cmp_data;
  logic mesh_cmp_credit = 0;
  logic mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic mc_cmd_ready = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_irq;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ha_slice dut (
    .fclk(fclk),
    .uclk(uclk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .rst_fclk_n(rst_fclk_n),
    .rst_uclk_n(rst_uclk_n),
    .rst_cfg_n(rst_cfg_n),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_data(mesh_req_data),
    .mesh_req_credit(mesh_req_credit),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_snp_valid(mesh_snp_valid),
    .mesh_snp_data(mesh_snp_data),
    .mesh_snp_credit(mesh_snp_credit),
    .mesh_cmp_valid(mesh_cmp_valid),
    .mesh_cmp_data(mesh_cmp_data),
    .mesh_cmp_credit(mesh_cmp_credit),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_data(mc_cmd_data),
    .mc_cmd_ready(mc_cmd_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models
  Home home;
  System sys;
  string test;
  string tests[$];
  int seed = 1;
  real fclk_period;
  real uclk_period;
  real cfg_period;
  int table_depth = 0;
  bit [127:0] present_mask = '1;
  int home_id = 0;
  int irq_high_cycles = 0;
  int failure_limit = 0;

  initial begin
    build_codes();
    fclk_period = 1.25;
    uclk_period = 1.4286;
    cfg_period = 10.0;
    void'($value$plusargs("period_ns=%f", fclk_period));
    if (!$value$plusargs("test=%0s", test))
      test = "random";
    split_tests(test);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("failure_limit=%d", failure_limit))
      failure_limit = 0;
    trace = $test$plusargs("trace");
    home = new;
    sys = new(home, seed);
  end

  // Split a run's list of tests, joined by '+'
  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Free-running clocks with unrelated phases
  initial begin
    #0.31;
    forever #(fclk_period / 2.0) fclk = ~fclk;
  end

  initial begin
    #0.07;
    forever #(uclk_period / 2.0) uclk = ~uclk;
  end

  initial begin
    #1.93;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // Mesh stop and agents sample on the rising edge and drive on the falling edge, which keeps the bench clear of
  // races with the slice's multiplexed clock trees
  always @(posedge fclk) begin
    if (sys != null) begin
      sys.fclk_edge(mesh_req_credit, mesh_snp_valid, mesh_snp_data, mesh_cmp_valid, mesh_cmp_data);
      if (failures > failure_limit) begin
        $display("BENCH FAIL: run stopped after %0d failures", failures);
        sys.report();
        home.report_busy(4);
        $finish;
      end
    end
  end

  always @(negedge fclk) begin
    if (sys != null) begin
      mesh_req_valid <= sys.drive_request_valid;
      mesh_req_data <= sys.drive_request_data;
      mesh_rsp_valid <= sys.drive_response_valid;
      mesh_rsp_data <= sys.drive_response_data;
      mesh_snp_credit <= sys.drive_snoop_credit;
      mesh_cmp_credit <= sys.drive_completion_credit;
    end
  end

  // Memory controller
  always @(posedge uclk)
    if (sys != null)
      sys.uclk_edge(mc_cmd_valid, mc_cmd_data);

  always @(negedge uclk)
    if (sys != null)
      mc_cmd_ready <= sys.drive_ready;

  // Interrupt level seen at the register port
  always @(posedge cfg_clk)
    if (cfg_irq === 1'b1)
      irq_high_cycles++;

  // Run time limit
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us of simulated time");
    $finish;
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(posedge fclk);
  endtask

  task automatic settle(string what, int limit = 30000);
    int start;
    int quiet_for;
    start = cycle;
    quiet_for = 0;
    while (quiet_for < 4) begin
      @(posedge fclk);
      quiet_for = sys.quiet() ? quiet_for + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("%0s did not finish within %0d cycles (%0d requests queued, %0d outstanding)", what, limit,
                       sys.request_queue.size(), sys.outstanding));
        home.report_busy(8);
        sys.report();
        $finish;
      end
    end
  endtask

  // Register port, four-phase handshake
  bit cfg_abort = 0;

  task automatic cfg_access(input bit write, input int address, input bit [31:0] data, output bit [31:0] rdata,
                            input int limit = 600);
    @(negedge cfg_clk);
    cfg_handshake(write, address, data, rdata, limit);
  endtask

  // Raise the request at once, wherever the cfg_clk edges are
  task automatic cfg_handshake(input bit write, input int address, input bit [31:0] data, output bit [31:0] rdata,
                               input int limit = 600);
    int waited;
    rdata = '0;
    cfg_write = write;
    cfg_addr = address[15:0];
    cfg_wdata = data;
    cfg_req = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_abort) begin
        cfg_req = 0;
        return;
      end
      if (waited > limit) begin
        fail($sformatf("register %0s of 0x%03h got no cfg_ack within %0d cfg_clk cycles", write ? "write" : "read",
                       address, limit));
        $finish;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_abort) begin
        return;
      end
      if (waited > limit) begin
        fail($sformatf("cfg_ack of register 0x%03h did not fall within %0d cfg_clk cycles", address, limit));
        $finish;
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    cfg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    cfg_access(0, address, 0, data);
  endtask

  task automatic expect_reg(int address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h (%0s) reads 0x%08h, expected 0x%08h under mask 0x%08h", address, what, data,
                     value, mask));
  endtask

  // Reset all three domains together
  task automatic power_on_reset();
    rst_fclk_n = 0;
    rst_uclk_n = 0;
    rst_cfg_n = 0;
    #60;
    @(negedge cfg_clk);
    rst_cfg_n = 1;
    @(negedge uclk);
    rst_uclk_n = 1;
    @(negedge fclk);
    rst_fclk_n = 1;
    cycles(2);
    sys.armed = 1;
    return_mesh_credits();

    // Keep the first access out of the four cfg_clk cycles after the fclk
    // release, in which the interface lets the slice abandon it
    repeat (4) @(posedge cfg_clk);
  endtask

  // Return the mesh stop's buffer slots from the fourth cycle after release, while the directory initializes
  task automatic return_mesh_credits();
    fork
      begin
        cycles(4);
        sys.snoop_credits_owed += sys.snoop_depth;
        sys.completion_credits_owed += sys.completion_depth;
      end
    join_none
  endtask

  // Software start-up sequence
  task automatic startup(bit [127:0] present, int id, bit [31:0] error_mask);
    bit [31:0] data;
    int polls;
    int credits_before;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
      if (polls > 200) begin
        fail("STATUS bit 0 (initialization done) never set");
        $finish;
      end
    end while (data[0] !== 1'b1);
    note($sformatf("initialization done after %0d polls", polls));

    reg_write(REG_HOME_ID, id);
    for (int n = 0; n < 4; n++)
      reg_write(REG_PRESENT0 + n, present[32 * n +: 32]);
    reg_write(REG_ERR_MASK, error_mask);
    home.present = present;
    home.home_id = id;
    present_mask = present;
    home_id = id;
    if (sys.credits_seen != 0)
      fail($sformatf("%0d request credits returned before the enable bit was set", sys.credits_seen));
    credits_before = sys.credits_seen;
    reg_write(REG_CTRL, 1);
    for (int i = 0; i < 200 && sys.credits_seen - credits_before < 8; i++)
      @(posedge fclk);
    cycles(20);
    if (sys.credits_seen - credits_before != 8)
      fail($sformatf("%0d request credits returned after enable, expected exactly 8", sys.credits_seen - credits_before));
    reg_read(REG_CAPS, data);
    table_depth = data[7:0];
    note($sformatf("enabled: 8 request credits, table depth %0d, CAPS 0x%08h", table_depth, data));
    if (table_depth < 32 || table_depth > 48 || data[15:8] != 64 || data[19:16] != 8 || data[23:20] != 2)
      fail($sformatf("CAPS reads 0x%08h: expected depth 32 to 48, 64 parking slots, 8 ways, 2 banks", data));
  endtask

  // Line address from bank, set and directory tag
  function automatic bit [32:0] line_at(int bank, int set, int tag);
    return {tag[23:0], set[7:0], bank[0]};
  endfunction

  function automatic Request request(int agent, int opcode, bit [32:0] address);
    return sys.send(agent, opcode, address);
  endfunction

  task automatic wait_requests_sent();
    while (sys.request_queue.size() > 0)
      @(posedge fclk);
  endtask

  // Bring a line to Exclusive(agent), dirty when asked
  task automatic make_exclusive(int agent, bit [32:0] address, bit dirty);
    int store_percent;
    store_percent = sys.store_percent;
    sys.store_percent = 0;
    void'(request(agent, OP_RD_UNIQUE, address));
    settle("make_exclusive");
    if (dirty)
      sys.store(sys.copy(address), agent);
    sys.store_percent = store_percent;
  endtask

  // Bring a line to Shared with the given sharers, through a clean owner that leaves
  task automatic make_shared(int agents[$], bit [32:0] address, int first);
    make_exclusive(first, address, 0);
    foreach (agents[i]) begin
      void'(request(agents[i], OP_RD_SHARED, address));
      settle("make_shared");
    end
    void'(request(first, OP_EVICT, address));
    settle("make_shared eviction");
  endtask

  task automatic expect_state(bit [32:0] address, int state, string what);
    LineState st;
    st = home.state_of(address);
    if (st.state != state)
      fail($sformatf("%0s: model holds line 0x%09h in %0s, expected %0s", what, address, st.show(), state_name(state)));
  endtask

  // Random traffic over a pool of lines
  task automatic random_traffic(int count, bit [32:0] pool[$], int agents[$], int queue_limit, int store_percent);
    int issued;
    int tries;
    issued = 0;
    tries = 0;
    while (issued < count) begin
      int agent;
      bit [32:0] address;
      Copies c;
      int opcode;
      int roll;
      @(posedge fclk);
      if (sys.request_queue.size() >= queue_limit)
        continue;
      tries++;
      if (tries > count * 200) begin
        fail("random traffic found no legal request to send");
        $finish;
      end
      agent = agents[sys.random(agents.size())];
      address = pool[sys.random(pool.size())];
      c = sys.copy(address);
      for (int look = 0; look < 6 && c.state[agent] == COPY_I && sys.random(2) == 0; look++) begin
        address = pool[sys.random(pool.size())];
        c = sys.copy(address);
      end
      if (c.pending[agent] >= 0)
        continue;
      roll = sys.random(100);
      case (c.state[agent])
        COPY_I: opcode = roll < 60 ? OP_RD_SHARED : OP_RD_UNIQUE;
        COPY_S: opcode = roll < 50 ? OP_UPGRADE : OP_EVICT;
        COPY_E: begin
          if (roll < store_percent) begin
            sys.store(c, agent);
            continue;
          end
          opcode = OP_EVICT;
        end
        COPY_M: opcode = OP_WR_BACK;
        default: opcode = roll < 40 ? OP_UPGRADE : (c.dirty[agent] ? OP_WR_BACK : OP_EVICT);
      endcase
      void'(request(agent, opcode, address));
      issued++;
      if (issued % 500 == 0)
        note($sformatf("random traffic: %0d requests issued, %0d messages checked, %0d reads checked", issued,
                       home.messages, sys.reads_checked));
    end
  endtask

  function automatic void agent_list(ref int agents[$], input int first, input int last);
    agents.delete();
    for (int a = first; a <= last; a++)
      if (present_mask[a])
        agents.push_back(a);
  endfunction

  // Tests

  task automatic test_workload();
    bit [32:0] address;
    int issued;
    int window_start;
    int window_requests;
    int stall_end;
    int figure;
    bit [32:0] pool[$];
    int agents[$];
    sys.ack_delay_min = 0;
    sys.ack_delay_max = 0;
    sys.ready_percent = 100;
    sys.store_percent = 0;
    issued = 0;
    window_start = 0;
    window_requests = 0;

    // Distinct lines into free ways, alternating banks
    note("workload: stream of RdShared to distinct lines");
    while (issued < 2600) begin
      @(posedge fclk);
      while (sys.request_queue.size() < 12) begin
        address = line_at(issued % 2, (issued / 2) % 256, 1 + issued / 512);
        void'(request(issued % 128, OP_RD_SHARED, address));
        if (issued < 400)
          pool.push_back(address);
        issued++;
      end
      if (issued >= 600 && window_start == 0) begin
        window_start = cycle;
        window_requests = sys.requests_sent;
      end
    end
    figure = (sys.requests_sent - window_requests) * 1000 / (cycle - window_start);
    note($sformatf("workload: %0d requests accepted in %0d cycles", sys.requests_sent - window_requests,
                   cycle - window_start));
    $display("FIGURE requests_per_kcycle %0d", figure);

    // Hold mc_cmd_ready low for 100 cycles in the stream, so that MemRds are
    // deferred, then measure 1,000 cycles from 200 cycles after the release
    note("workload: stream with mc_cmd_ready held low for 100 cycles");
    sys.ready_low = 1;
    stall_end = cycle + 100;
    window_start = 0;
    while (window_start == 0 || cycle < window_start + 1000) begin
      @(posedge fclk);
      while (sys.request_queue.size() < 12) begin
        address = line_at(issued % 2, (issued / 2) % 256, 1 + issued / 512);
        void'(request(issued % 128, OP_RD_SHARED, address));
        issued++;
      end
      if (cycle == stall_end)
        sys.ready_low = 0;
      if (cycle == stall_end + 200) begin
        window_start = cycle;
        window_requests = sys.requests_sent;
      end
    end
    figure = (sys.requests_sent - window_requests) * 1000 / (cycle - window_start);
    note($sformatf("workload: %0d requests accepted in %0d cycles after the stall", sys.requests_sent - window_requests,
                   cycle - window_start));
    $display("FIGURE requests_per_kcycle_after_stall %0d", figure);
    if (figure < 600)
      fail($sformatf("%0d requests per 1,000 cycles after memory back-pressure, below 600", figure));
    settle("workload stream");

    // Mixed traffic for activity
    note("workload: mixed traffic");
    sys.store_percent = 50;
    sys.ack_delay_max = 3;
    agent_list(agents, 0, 127);
    random_traffic(1500, pool, agents, 10, 30);
    settle("workload mixed traffic");
  endtask

  task automatic test_latency();
    int worst;
    int measured;
    real command_ns;
    real command_worst;
    bit [32:0] address;
    Request r;
    worst = 0;
    command_worst = 0.0;
    sys.snoop_delay_min = 1;
    sys.snoop_delay_max = 1;

    // Memory command timing at the uclk pins
    for (int i = 0; i < 6; i++) begin
      address = line_at(i % 2, 10 + i, 3);
      sys.first_command_time = -1.0;
      r = request(1 + i, OP_RD_SHARED, address);
      wait_requests_sent();
      while (sys.first_command_time < 0)
        @(posedge fclk);
      command_ns = sys.first_command_time - r.sent_time;
      if (command_ns > command_worst)
        command_worst = command_ns;
      settle("latency read");
    end
    $display("FIGURE memory_command_ns %0.2f", command_worst);
    if (command_worst < 6 * fclk_period || command_worst > 6 * fclk_period + 6 * uclk_period)
      fail($sformatf("memory command seen on mc_cmd_valid %0.2f ns after the request, expected from %0.2f to %0.2f ns",
                     command_worst, 6 * fclk_period, 6 * fclk_period + 6 * uclk_period));

    // First snoop of uncontended requests
    for (int i = 0; i < 6; i++) begin
      address = line_at(i % 2, 10 + i, 3);
      sys.first_snoop_cycle = -1;
      r = request(20 + i, i < 3 ? OP_RD_SHARED : OP_RD_UNIQUE, address);
      wait_requests_sent();
      while (sys.first_snoop_cycle < 0)
        @(posedge fclk);
      measured = sys.first_snoop_cycle - 1 - r.sent_cycle;
      note($sformatf("latency: %0s to line 0x%09h, first snoop in cycle %0d", request_name(r.opcode), address,
                     measured));
      if (measured > worst)
        worst = measured;
      settle("latency snoop");
    end
    $display("FIGURE first_snoop_cycles %0d", worst);
    if (worst > 6)
      fail($sformatf("first snoop in cycle %0d, expected cycle 6", worst));

    // Completion of requests that need neither snoop nor memory read
    note("latency: requests answered by a completion alone");
    address = line_at(0, 30, 3);
    make_exclusive(30, address, 0);
    completion_latency(request(30, OP_EVICT, address));
    address = line_at(1, 30, 3);
    make_exclusive(31, address, 1);
    completion_latency(request(31, OP_WR_BACK, address));
    address = line_at(0, 31, 3);
    make_shared('{32}, address, 33);
    completion_latency(request(32, OP_UPGRADE, address));
    address = line_at(1, 31, 3);
    make_exclusive(34, address, 1);
    void'(request(35, OP_RD_SHARED, address));
    settle("Owned line");
    void'(request(35, OP_EVICT, address));
    settle("Owned line without sharers");
    expect_state(address, DIR_OWNED, "sharer left an Owned line");
    completion_latency(request(34, OP_UPGRADE, address));
    completion_latency(sys.send(36, 6, line_at(0, 32, 3), 1));

    // Requests to one set, the first with and without a directory write
    note("latency: two requests to one set, back to back");
    same_set_spacing(0, 33, 0);
    same_set_spacing(1, 33, 0);
    same_set_spacing(0, 34, 1);
    bank_stream_after_refusal();
  endtask

  // A refused request writes no row and leaves a gap in the directory writes. The stream that alternates banks
  // behind it must still enter at one request per cycle once two of its requests wait.
  task automatic bank_stream_after_refusal();
    bit [32:0] lines[$];
    int snoops[$];
    int span;
    note("latency: stream that alternates banks, behind a refused request");
    for (int i = 0; i < 48; i++)
      lines.push_back(line_at(i % 2, 40 + i, 6));
    foreach (lines[i])
      void'(request(i, OP_RD_UNIQUE, lines[i]));
    settle("stream lines to Exclusive");
    sys.snoop_cycles.delete();
    foreach (lines[i]) begin
      void'(request(64 + i, OP_RD_SHARED, lines[i]));
      if (i == 0)
        void'(sys.send(100, 6, line_at(0, 39, 6), 1));
    end
    settle("stream behind a refused request");
    foreach (lines[i])
      snoops.push_back(sys.snoop_cycles[lines[i]][0]);
    snoops.sort();
    span = snoops[lines.size() - 1] - snoops[8];
    note($sformatf("latency: %0d snoops of the stream span %0d cycles, the last %0d span %0d cycles", lines.size(),
                   snoops[lines.size() - 1] - snoops[0], lines.size() - 8, span));
    if (span != lines.size() - 9)
      fail($sformatf("the last %0d snoops of a stream that alternates banks, behind a refused request, span %0d cycles; expected %0d (one request per cycle)",
                     lines.size() - 8, span, lines.size() - 9));
  endtask

  // A refused request writes no row, and then only the set compare on WR holds the second request back
  task automatic same_set_spacing(int bank, int set, bit first_writes);
    bit [32:0] x;
    Request first;
    Request second;
    int spacing;
    x = line_at(bank, set, 3);
    if (first_writes) begin
      make_exclusive(37, x, 0);
      first = request(37, OP_EVICT, x);
    end else
      first = sys.send(37, 6, x, 1);
    second = sys.send(38, 6, line_at(bank, set, 4), 1);
    settle("same-set pair");
    if (second.sent_cycle != first.sent_cycle + 1 || first.completion_cycle < 0 || second.completion_cycle < 0) begin
      fail($sformatf("same-set pair in bank %0d set %0d: sent in cycles %0d and %0d, completed in cycles %0d and %0d; expected consecutive requests and two completions",
                     bank, set, first.sent_cycle, second.sent_cycle, first.completion_cycle, second.completion_cycle));
      return;
    end
    spacing = second.completion_cycle - first.completion_cycle;
    note($sformatf("latency: %0s then CompError in bank %0d set %0d, completions %0d cycles apart",
                   first_writes ? "Evict" : "CompError", bank, set, spacing));
    if (spacing != 6)
      fail($sformatf("second request to bank %0d set %0d completed %0d cycles after the first, expected 6 (entry six cycles apart)",
                     bank, set, spacing));
  endtask

  // Completion cycle of an uncontended request
  task automatic completion_latency(Request r);
    int measured;
    sys.first_completion_cycle = -1;
    wait_requests_sent();
    while (sys.first_completion_cycle < 0)
      @(posedge fclk);
    measured = sys.first_completion_cycle - 1 - r.sent_cycle;
    note($sformatf("latency: %0s from agent %0d, completion in cycle %0d", request_name(r.opcode), r.agent, measured));
    if (measured != 6)
      fail($sformatf("%0s from agent %0d completed in cycle %0d, expected cycle 6", request_name(r.opcode), r.agent,
                     measured));
    settle("latency completion");
  endtask

  // Timing of a burst of snooping reads: cycles from first to last snoop
  task automatic burst_span(bit [32:0] lines[$], int first_agent, output int span);
    int first;
    int seen;
    foreach (lines[i])
      make_exclusive(first_agent + i, lines[i], 0);
    seen = sys.snoops_seen;
    first = -1;
    foreach (lines[i])
      void'(request(first_agent + 40 + i, OP_RD_SHARED, lines[i]));
    while (sys.snoops_seen - seen < lines.size()) begin
      @(posedge fclk);
      if (first < 0 && sys.snoops_seen > seen)
        first = sys.last_snoop_cycle;
    end
    span = sys.last_snoop_cycle - first;
    settle("burst");
  endtask

  task automatic test_collide();
    bit [32:0] x;
    bit [32:0] lines[$];
    int span;
    sys.store_percent = 30;

    // Same line back to back
    note("collide: one line, back to back");
    x = line_at(0, 5, 100);
    void'(request(1, OP_RD_SHARED, x));
    void'(request(2, OP_RD_SHARED, x));
    void'(request(3, OP_RD_UNIQUE, x));
    void'(request(4, OP_RD_SHARED, x));
    void'(request(5, OP_RD_SHARED, x));
    void'(request(6, OP_RD_SHARED, x));
    void'(request(7, OP_RD_SHARED, x));
    void'(request(8, OP_RD_UNIQUE, x));
    settle("back to back");

    // Alternating banks enter one per cycle, one bank one per two cycles
    note("collide: request rate by bank");
    sys.snoop_delay_max = 1;
    lines.delete();
    for (int i = 0; i < 12; i++)
      lines.push_back(line_at(i % 2, 40 + i, 7));
    burst_span(lines, 0, span);
    note($sformatf("collide: 12 requests alternating banks, snoops span %0d cycles", span));
    if (span > 11 + 2)
      fail($sformatf("alternating-bank burst of 12 took %0d cycles from first to last snoop, expected at most 13",
                     span));
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(line_at(1, 80 + i, 7));
    burst_span(lines, 0, span);
    note($sformatf("collide: 8 requests in one bank, snoops span %0d cycles", span));
    if (span > 2 * 7 + 2)
      fail($sformatf("one-bank burst of 8 took %0d cycles from first to last snoop, expected at most 16", span));
    lines.delete();
    for (int i = 0; i < 6; i++)
      lines.push_back(line_at(0, 120, 20 + i));
    burst_span(lines, 0, span);
    note($sformatf("collide: 6 requests in one set, snoops span %0d cycles", span));
    sys.snoop_delay_max = 4;

    // WrBack crossing a snoop
    note("collide: WrBack crossing SnpShared and SnpUnique");
    x = line_at(1, 6, 100);
    make_exclusive(10, x, 1);
    void'(request(11, OP_RD_SHARED, x));
    void'(request(10, OP_WR_BACK, x));
    settle("WrBack crossing SnpShared");
    expect_state(x, DIR_SHARED, "WrBack after SnpShared");
    void'(request(12, OP_RD_SHARED, x));
    settle("read after WrBack");
    x = line_at(1, 7, 100);
    make_exclusive(10, x, 1);
    void'(request(11, OP_RD_UNIQUE, x));
    void'(request(10, OP_WR_BACK, x));
    settle("WrBack crossing SnpUnique");
    expect_state(x, DIR_EXCLUSIVE, "WrBack after SnpUnique");

    // Evict crossing a snoop
    note("collide: Evict crossing snoops");
    x = line_at(0, 8, 100);
    make_exclusive(20, x, 0);
    void'(request(21, OP_RD_SHARED, x));
    void'(request(20, OP_EVICT, x));
    settle("Evict crossing SnpShared");
    expect_state(x, DIR_SHARED, "Evict after SnpShared");
    x = line_at(0, 9, 100);
    make_exclusive(20, x, 0);
    void'(request(21, OP_RD_UNIQUE, x));
    void'(request(20, OP_EVICT, x));
    settle("Evict crossing SnpUnique");
    x = line_at(0, 10, 100);
    make_shared('{31, 32}, x, 30);
    void'(request(33, OP_RD_UNIQUE, x));
    void'(request(31, OP_EVICT, x));
    settle("Evict crossing SnpInval");

    // Upgrade crossing an invalidation
    note("collide: Upgrade crossing invalidations");
    x = line_at(1, 11, 100);
    make_shared('{41, 42}, x, 40);
    void'(request(43, OP_RD_UNIQUE, x));
    void'(request(41, OP_UPGRADE, x));
    settle("Upgrade crossing SnpInval");
    x = line_at(1, 12, 100);
    make_shared('{51, 52, 53}, x, 50);
    void'(request(51, OP_UPGRADE, x));
    void'(request(52, OP_UPGRADE, x));
    void'(request(53, OP_UPGRADE, x));
    settle("three Upgrades");

    // A request meeting a transaction that ends in the same cycle
    note("collide: request against a retiring transaction, offsets swept");
    sys.snoop_delay_min = 2;
    sys.snoop_delay_max = 2;
    sys.forward_delay_min = 2;
    sys.forward_delay_max = 2;
    sys.response_delay_min = 1;
    sys.response_delay_max = 1;
    sys.ack_delay_min = 1;
    sys.ack_delay_max = 1;
    for (int offset = 4; offset < 28; offset++) begin
      x = line_at(offset % 2, 140 + offset, 100);
      make_exclusive(60, x, 0);
      void'(request(61, OP_RD_SHARED, x));
      cycles(offset);
      void'(request(62, OP_RD_SHARED, x));
      settle("retiring collision");
    end

    // A park in each cycle of a hand-over, behind one and two parked requests
    note("collide: park during a hand-over, offsets swept");
    for (int parked = 1; parked <= 2; parked++) begin
      for (int offset = 2; offset < 30; offset++) begin
        x = line_at(offset % 2, 170 + offset, 100 + parked);
        make_exclusive(60, x, 0);
        void'(request(61, OP_RD_SHARED, x));
        void'(request(63, OP_RD_UNIQUE, x));
        if (parked == 2)
          void'(request(64, OP_RD_SHARED, x));
        cycles(offset);
        void'(request(62, OP_RD_UNIQUE, x));
        settle("park during a hand-over");
        expect_state(x, DIR_EXCLUSIVE, "line after a park during a hand-over");
      end
    end
    sys.snoop_delay_max = 4;
    sys.forward_delay_max = 4;
    sys.response_delay_min = 0;
    sys.response_delay_max = 3;
    sys.ack_delay_min = 0;
    sys.ack_delay_max = 2;

    // RdShared to an E line and to an M line, another read, then the owner leaves
    note("collide: RdShared to E and M owners, then the owner leaves");
    for (int dirty = 0; dirty < 2; dirty++) begin
      x = line_at(dirty, 30, 100);
      make_exclusive(70, x, dirty);
      void'(request(71, OP_RD_SHARED, x));
      settle("RdShared to owner");
      expect_state(x, DIR_OWNED, "SnpShared leaves the owner Owned");
      void'(request(72, OP_RD_SHARED, x));
      settle("second read");
      void'(request(70, dirty ? OP_WR_BACK : OP_EVICT, x));
      settle("owner leaves");
      expect_state(x, DIR_SHARED, "owner gone");
      void'(request(73, OP_RD_SHARED, x));
      void'(request(74, OP_RD_UNIQUE, x));
      settle("reads after the owner left");
    end

    // Mixed traffic on one set
    note("collide: mixed traffic on a few lines");
    begin
      bit [32:0] pool[$];
      int agents[$];
      for (int i = 0; i < 6; i++)
        pool.push_back(line_at(0, 200, 300 + i));
      agent_list(agents, 0, 15);
      random_traffic(600, pool, agents, 6, 30);
      settle("collide traffic");
    end

    snoop_turns();
    handover_rotation();
  endtask

  // Chains of refused requests on four low entries keep retiring with requests parked, beside one request parked on
  // a higher entry. Each chain's entry is ready for its next hand-over within one round of the four, so a pick of
  // the lowest ready entry would serve the higher entry only after the chains ran dry.
  task automatic handover_rotation();
    bit [32:0] lines[$];
    bit [32:0] high_line;
    Request chain[$];
    Request high;
    int ahead;
    note("collide: four chains of parked requests on low entries beside one on a higher entry");
    settle("before the hand-over rotation");
    for (int k = 0; k < 4; k++)
      lines.push_back(line_at(k % 2, 20 + k, 700));
    high_line = line_at(0, 26, 700);

    // Spend the completion credits, then open a transaction on each line, held by a completion without a credit
    sys.completion_credit_allowance = 0;
    for (int i = sys.slice_completion_credits; i > 0; i--)
      void'(sys.send(40 + i, 6, line_at(i % 2, 30 + i, 700), 1));
    wait_requests_sent();
    cycles(20);
    foreach (lines[k])
      void'(sys.send(k, 6, lines[k], 1));
    void'(sys.send(4, 6, high_line, 1));
    wait_requests_sent();
    cycles(20);

    // Park fourteen requests on each low line and one on the high line
    for (int i = 0; i < 14; i++)
      foreach (lines[k])
        chain.push_back(sys.send(10 + i, 6, lines[k], 1));
    high = sys.send(30, 6, high_line, 1);
    wait_requests_sent();
    cycles(20);

    // Release the completions and count the chain requests served first
    sys.completion_credit_allowance = -1;
    settle("hand-over rotation");
    ahead = 0;
    foreach (chain[i])
      ahead += chain[i].completion_cycle >= 0 && chain[i].completion_cycle < high.completion_cycle;
    note($sformatf("collide: %0d of %0d chain requests completed before the request parked on the higher entry",
                   ahead, chain.size()));
    if (high.completion_cycle < 0 || ahead > 12)
      fail($sformatf("the request parked on the higher entry completed in cycle %0d after %0d of %0d chain requests, expected within the first round of hand-overs (at most 12)",
                     high.completion_cycle, ahead, chain.size()));
  endtask

  // Waiting and new snoop jobs take turns for the free engine
  task automatic snoop_turns();
    bit [32:0] shared_line;
    bit [32:0] lines[$];
    Request walk;
    Request stream[$];
    int walk_end;
    int window_end;
    int snoop_cycle[$];
    int latency[$];
    string kinds;
    note("collide: snoop jobs waiting behind a walk, with a new one in ISSUE every cycle");
    sys.store_percent = 0;
    sys.snoop_delay_min = 1;
    sys.snoop_delay_max = 1;

    // Set up a line with three sharers and sixteen lines with one owner each
    shared_line = line_at(0, 210, 100);
    make_shared('{90, 91, 92}, shared_line, 89);
    for (int i = 0; i < 16; i++) begin
      lines.push_back(line_at((i + 1) % 2, 212 + i, 100));
      void'(request(96 + i, OP_RD_UNIQUE, lines[i]));
    end
    settle("snoop turn set-up");

    // Send a walk of three SnpInval, then sixteen SnpShared grants back to back
    for (int a = 90; a <= 92; a++)
      sys.slow_agents[a] = 1;
    sys.snoop_cycles.delete();
    walk = request(93, OP_RD_UNIQUE, shared_line);
    for (int i = 0; i < 16; i++)
      stream.push_back(request(112 + i, OP_RD_SHARED, lines[i]));
    wait_requests_sent();
    cycles(120);
    sys.slow_agents = '0;

    if (snoops_to(shared_line) != 3 || stream[15].sent_cycle != walk.sent_cycle + 16) begin
      fail($sformatf("snoop turns: %0d SnpInval seen and the stream sent over %0d cycles; expected 3 and 16",
                     snoops_to(shared_line), stream[15].sent_cycle - walk.sent_cycle));
      settle("snoop turns");
      return;
    end

    // A snoop 6 cycles after its request left straight from ISSUE, a later one waited in the table
    walk_end = sys.snoop_cycles[shared_line][2];
    window_end = stream[15].sent_cycle + 7;
    for (int c = walk_end + 1; c <= window_end; c++)
      foreach (stream[i])
        if (snoops_to(lines[i]) > 0 && sys.snoop_cycles[lines[i]][0] == c) begin
          snoop_cycle.push_back(c);
          latency.push_back(c - 1 - stream[i].sent_cycle);
        end

    // While jobs wait and new ones keep coming, the two kinds must alternate
    kinds = "";
    foreach (latency[i])
      kinds = {kinds, latency[i] == 6 ? "N" : "W"};
    note($sformatf("collide: after the walk ended in cycle %0d, snoops up to cycle %0d were %0s (N new, W waiting)",
                   walk_end, window_end, kinds));
    if (latency.size() < 4)
      fail($sformatf("snoop turns: only %0d grants left between the end of the walk and the last ISSUE, expected at least 4",
                     latency.size()));
    for (int i = 1; i < latency.size(); i++)
      if ((latency[i] == 6) == (latency[i - 1] == 6)) begin
        fail($sformatf("snoop turns: snoops %0d and %0d after the walk (cycles %0d and %0d) both came from %0s jobs; expected new and waiting jobs in turn",
                       i, i + 1, snoop_cycle[i - 1], snoop_cycle[i], latency[i] == 6 ? "new" : "waiting"));
        break;
      end
    settle("snoop turns");
  endtask

  task automatic test_random();
    bit [32:0] pool[$];
    int agents[$];
    sys.store_percent = 40;
    sys.ready_percent = 70;
    sys.snoop_delay_max = 6;
    sys.response_delay_max = 6;

    // Two sets per bank hold more lines than ways
    for (int i = 0; i < 40; i++)
      pool.push_back(line_at(i % 2, 50 + (i / 2) % 2, 10 + i));
    agent_list(agents, 0, 39);
    note($sformatf("random: seed %0d, %0d lines, %0d agents", seed, pool.size(), agents.size()));
    for (int phase = 0; phase < 4; phase++) begin
      bit done;
      done = 0;
      fork
        while (!done) begin
          cycles(40 + sys.random(120));
          sys.withhold_snoop_credits = phase == 2 && sys.random(2) == 0;
          sys.withhold_completion_credits = phase == 2 && sys.random(3) == 0;
          sys.ready_low = phase == 3 && sys.random(2) == 0;
        end
        begin
          random_traffic(700, pool, agents, 8 + 8 * (phase % 2), 30);
          done = 1;
        end
      join
      sys.withhold_snoop_credits = 0;
      sys.withhold_completion_credits = 0;
      sys.ready_low = 0;
      note($sformatf("random: phase %0d issued", phase));
    end
    settle("random traffic");
  endtask

  task automatic fill_set(int bank, int set, int first_tag, int first_agent, int dirty_every);
    for (int way = 0; way < 8; way++)
      void'(request(first_agent + way, OP_RD_UNIQUE, line_at(bank, set, first_tag + way)));
    settle("fill set");
    for (int way = 0; way < 8; way++)
      if (dirty_every > 0 && way % dirty_every == 0)
        sys.store(sys.copy(line_at(bank, set, first_tag + way)), first_agent + way);
  endtask

  task automatic test_victims();
    bit [32:0] x;
    bit [32:0] victim;
    bit [32:0] pool[$];
    int agents[$];
    int seen;
    int owner;
    sys.store_percent = 0;

    // Full set, one miss
    note("victims: miss in a full set");
    fill_set(0, 60, 1, 1, 2);
    void'(request(20, OP_RD_SHARED, line_at(0, 60, 9)));
    settle("victim miss");
    for (int way = 0; way < 9; way++)
      void'(request(30 + way, OP_RD_SHARED, line_at(0, 60, 1 + way)));
    settle("reads after victims");

    // A miss while another way of the set is in flight
    note("victims: misses while one way of the set is in flight (R3)");
    fill_set(1, 61, 1, 40, 3);
    owner = 40;
    sys.slow_agents[owner] = 1;
    void'(request(60, OP_RD_SHARED, line_at(1, 61, 1)));
    cycles(30);
    for (int i = 0; i < 4; i++)
      void'(request(61 + i, OP_RD_UNIQUE, line_at(1, 61, 20 + i)));
    settle("misses beside an in-flight way");
    sys.slow_agents = '0;

    // Every way of the set in flight
    note("victims: all eight ways in flight, then a miss");
    fill_set(0, 62, 1, 70, 0);
    for (int way = 0; way < 8; way++)
      sys.slow_agents[70 + way] = 1;
    for (int way = 0; way < 8; way++)
      void'(request(90 + way, OP_RD_SHARED, line_at(0, 62, 1 + way)));
    cycles(40);
    void'(request(100, OP_RD_SHARED, line_at(0, 62, 30)));
    settle("miss behind eight ways in flight");
    sys.slow_agents = '0;

    // A request for the line that a back-invalidation is taking
    note("victims: request for a line under back-invalidation");
    fill_set(1, 63, 1, 1, 2);
    seen = sys.snoops_seen;
    void'(request(50, OP_RD_SHARED, line_at(1, 63, 40)));
    while (sys.snoops_seen == seen)
      @(posedge fclk);
    victim = sys.last_snoop_address;
    if (victim == line_at(1, 63, 40) || victim[8:0] != line_at(1, 63, 40) [8:0])
      fail($sformatf("first snoop of the miss went to line 0x%09h, expected a victim in its set", victim));
    else
      void'(request(51, OP_RD_SHARED, victim));
    settle("request for the victim");

    // Full sets and a stream of misses to different sets (R2)
    note("victims: full sets, stream of misses to different sets (R2)");
    for (int set = 0; set < 48; set++)
      for (int way = 0; way < 8; way++) begin
        void'(request((set * 8 + way) % 128, OP_RD_SHARED, line_at(set % 2, 160 + set / 2, 200 + way)));
        while (sys.request_queue.size() > 16)
          @(posedge fclk);
      end
    settle("fill 48 sets");
    for (int round = 0; round < 2; round++)
      for (int set = 0; set < 48; set++)
        void'(request(((set + round * 48) * 3) % 128, OP_RD_UNIQUE, line_at(set % 2, 160 + set / 2, 300 + round)));
    settle("miss stream", 40000);

    // Transaction table full: memory commands stall
    note("victims: full transaction table");
    sys.ready_low = 1;
    for (int i = 0; i < 72; i++)
      void'(request(i, OP_RD_SHARED, line_at(i % 2, 100 + i / 2, 500)));
    cycles(600);
    if (sys.request_queue.size() == 0 || sys.request_credits != 0)
      fail($sformatf("with memory stalled, %0d requests were accepted and %0d credits are held; expected the table and buffer to fill",
                     sys.requests_sent, sys.request_credits));
    note($sformatf("victims: table full with %0d requests waiting at the mesh stop", sys.request_queue.size()));
    sys.ready_low = 0;
    settle("full table");

    // Parking space full
    note("victims: parking space full");
    x = line_at(0, 90, 7);
    make_exclusive(127, x, 1);
    sys.slow_agents[127] = 1;
    sys.slow_delay = 400;
    void'(request(0, OP_RD_SHARED, x));
    cycles(10);
    for (int a = 1; a < 72; a++)
      void'(request(a, OP_RD_SHARED, x));
    void'(request(100, OP_RD_SHARED, line_at(1, 91, 7)));
    cycles(200);
    sys.slow_agents = '0;
    sys.slow_delay = 200;
    settle("parking full");
    victim_reserve(3, 230, 240);
    victim_reserve(2, 234, 241);
    way_retry_under_parking();
    way_wait_then_entry_wait();

    // Random traffic over full sets
    note("victims: random traffic over two full sets");
    for (int i = 0; i < 24; i++)
      pool.push_back(line_at(0, 70 + i % 2, 600 + i));
    agent_list(agents, 0, 63);
    sys.store_percent = 40;
    random_traffic(800, pool, agents, 8, 30);
    settle("victims random traffic");
  endtask

  // Snoops seen for a line since the log was cleared
  function automatic int snoops_to(bit [32:0] address);
    return sys.snoop_cycles.exists(address) ? sys.snoop_cycles[address].size() : 0;
  endfunction

  // Victim reserve: misses waiting for a victim entry, as many entries freed as misses wait
  task automatic victim_reserve(int waiting, int first_set, int newcomer_set);
    bit [32:0] victims[$];
    bit [32:0] newcomer;
    int fillers;
    int started;
    note($sformatf("victims: %0d misses waiting for a victim entry, %0d entries freed", waiting, 2));
    for (int k = 0; k <= waiting; k++) begin
      fill_set(k % 2, first_set + k, 1, 8 * k, 0);
      victims.push_back(line_at(k % 2, first_set + k, 1));
    end
    newcomer = line_at(0, newcomer_set, 1);
    make_exclusive(40, newcomer, 0);
    cycles(20);

    // Hold all but one entry per miss, plus one, with refused requests whose completions find no credit
    sys.completion_credit_allowance = 0;
    fillers = sys.slice_completion_credits + table_depth - waiting - 2;
    for (int i = 0; i < fillers; i++)
      void'(sys.send(50 + i % 40, 6, line_at(i % 2, 200 + i / 2, 1), 1));
    wait_requests_sent();
    cycles(30);

    // Victim owners answer late, and memory takes no command
    for (int a = 0; a < 8 * (waiting + 1); a++)
      sys.slow_agents[a] = 1;
    sys.slow_delay = 400;
    sys.ready_low = 1;
    sys.snoop_cycles.delete();

    // Send the misses, of which only the first finds an entry for its victim
    for (int k = 0; k <= waiting; k++)
      void'(request(60 + k, OP_RD_SHARED, line_at(k % 2, first_set + k, 9)));
    void'(request(41, OP_RD_SHARED, newcomer));
    wait_requests_sent();
    cycles(60);
    started = 0;
    foreach (victims[k])
      started += snoops_to(victims[k]) > 0;
    if (started != 1 || snoops_to(newcomer) != 0)
      fail($sformatf("before any entry is freed, %0d back-invalidations have started and the new request sent %0d snoops; expected 1 and 0",
                     started, snoops_to(newcomer)));

    // Free two entries, which go to waiting misses while the new request waits
    sys.completion_credit_allowance = 2;
    cycles(100);
    started = 0;
    foreach (victims[k])
      started += snoops_to(victims[k]) > 0;
    note($sformatf("victims: two entries freed, %0d back-invalidations started, %0d snoops for the new request",
                   started, snoops_to(newcomer)));
    if (started != 3 || snoops_to(newcomer) != 0)
      fail($sformatf("after two entries were freed with %0d misses waiting, %0d back-invalidations have started and the new request sent %0d snoops; expected 3 and 0 (victim reserve)",
                     waiting, started, snoops_to(newcomer)));

    sys.completion_credit_allowance = -1;
    sys.ready_low = 0;
    sys.slow_agents = '0;
    sys.slow_delay = 200;
    settle("victim reserve");
    if (snoops_to(newcomer) == 0)
      fail("the request behind the waiting misses never sent its snoop");
  endtask

  // A miss waits for a way while new requests keep parking on the eight busy lines of its set. Refused requests
  // whose completions find no credit hold the lower entries, so that the miss waits in one of the upper ones.
  task automatic way_retry_under_parking();
    bit [32:0] lines[$];
    bit [32:0] miss;
    int sent_cycle;
    int served;
    int fillers;
    bit stop;
    bit stream_done;
    note("victims: a miss waits for a way while requests keep parking on the busy lines of its set");
    fill_set(0, 50, 1, 100, 0);
    for (int way = 0; way < 8; way++) begin
      lines.push_back(line_at(0, 50, 1 + way));
      sys.slow_agents[100 + way] = 1;
    end
    sys.completion_credit_allowance = 0;
    fillers = sys.slice_completion_credits + table_depth - 18;
    for (int i = 0; i < fillers; i++)
      void'(sys.send(50 + i % 40, 6, line_at(i % 2, 200 + i / 2, 2), 1));
    wait_requests_sent();
    cycles(30);
    sys.slow_delay = 80;
    for (int way = 0; way < 8; way++)
      void'(request(way, OP_RD_SHARED, lines[way]));
    cycles(20);
    miss = line_at(0, 50, 30);
    void'(request(20, OP_RD_SHARED, miss));
    wait_requests_sent();
    sent_cycle = cycle;

    // New readers of the busy lines, one per line every 40 cycles
    stop = 0;
    stream_done = 0;
    fork
      begin
        int agent;
        agent = 21;
        for (int round = 0; round < 11 && !stop; round++) begin
          for (int way = 0; way < 8; way++) begin
            void'(request(agent, OP_RD_SHARED, lines[way]));
            agent = agent == 99 ? 108 : agent + 1;
          end
          cycles(40);
        end
        stream_done = 1;
      end
    join_none

    served = -1;
    while (served < 0 && cycle - sent_cycle < 2000) begin
      @(posedge fclk);
      if (sys.copy(miss).state[20] != COPY_I)
        served = cycle - sent_cycle;
    end
    stop = 1;
    wait (stream_done);
    sys.completion_credit_allowance = -1;
    note($sformatf("victims: the miss was served %0d cycles after it was sent", served));
    if (served < 0 || served > 500)
      fail($sformatf("a miss behind eight busy ways was served %0d cycles after it was sent while requests kept parking on those lines, expected within 500 cycles",
                     served));
    sys.slow_agents = '0;
    sys.slow_delay = 200;
    settle("miss under parking");
  endtask

  // A miss waits for a way, and when a way frees it finds no entry for its victim. A later miss to the same set
  // must not take that way meanwhile. Refused requests whose completions find no credit hold the lower entries.
  task automatic way_wait_then_entry_wait();
    bit [32:0] lines[$];
    bit [32:0] miss;
    bit [32:0] later;
    int fillers;
    int miss_served;
    int later_served;
    note("victims: a miss that waited for a way then waits for a victim entry while a later miss to its set waits");
    fill_set(0, 54, 1, 100, 0);
    fill_set(1, 55, 1, 110, 0);
    fill_set(1, 57, 1, 118, 0);
    fill_set(1, 59, 1, 40, 0);
    for (int way = 0; way < 8; way++)
      lines.push_back(line_at(0, 54, 1 + way));
    for (int a = 100; a < 126; a++)
      sys.slow_agents[a] = 1;
    for (int a = 40; a < 48; a++)
      sys.slow_agents[a] = 1;
    sys.snoop_cycles.delete();

    // Leave fourteen entries free
    sys.completion_credit_allowance = 0;
    fillers = sys.slice_completion_credits + table_depth - 14;
    for (int i = 0; i < fillers; i++)
      void'(sys.send(50 + i % 40, 6, line_at(i % 2, 200 + i / 2, 3), 1));
    wait_requests_sent();
    cycles(30);

    // Readers of the eight ways. The first ends first and hands over to a parked reader, the second ends next.
    void'(request(0, OP_RD_SHARED, lines[0]));
    cycles(5);
    void'(request(8, OP_RD_SHARED, lines[0]));
    cycles(20);
    void'(request(1, OP_RD_SHARED, lines[1]));
    cycles(100);
    for (int way = 2; way < 8; way++)
      void'(request(way, OP_RD_SHARED, lines[way]));
    wait_requests_sent();
    cycles(10);

    // The miss waits for a way. Misses in three other full sets, whose memory reads cannot leave, take the last
    // entries, and one of them is left waiting for a victim entry.
    miss = line_at(0, 54, 40);
    void'(request(9, OP_RD_SHARED, miss));
    wait_requests_sent();
    cycles(30);
    sys.ready_low = 1;
    void'(request(11, OP_RD_SHARED, line_at(1, 55, 40)));
    void'(request(12, OP_RD_SHARED, line_at(1, 57, 40)));
    void'(request(13, OP_RD_SHARED, line_at(1, 59, 40)));
    wait_requests_sent();
    cycles(10);
    later = line_at(0, 54, 41);
    void'(request(10, OP_RD_SHARED, later));
    wait_requests_sent();

    // Free entries shortly after the second reader has ended
    if (snoops_to(lines[1]) == 0)
      fail("the second reader sent no snoop");
    else
      while (cycle < sys.snoop_cycles[lines[1]][0] + sys.slow_delay + 25)
        @(posedge fclk);
    sys.completion_credit_allowance = -1;
    sys.ready_low = 0;

    miss_served = -1;
    later_served = -1;
    while ((miss_served < 0 || later_served < 0) && cycle < 100000) begin
      @(posedge fclk);
      if (miss_served < 0 && sys.copy(miss).state[9] != COPY_I)
        miss_served = cycle;
      if (later_served < 0 && sys.copy(later).state[10] != COPY_I)
        later_served = cycle;
    end
    note($sformatf("victims: the waiting miss was served in cycle %0d and the later miss in cycle %0d",
                   miss_served, later_served));
    if (miss_served < 0 || later_served < 0 || later_served < miss_served)
      fail($sformatf("a later miss to the set was served in cycle %0d, ahead of the miss that waited for a way and then for a victim entry (cycle %0d)",
                     later_served, miss_served));
    sys.slow_agents = '0;
    sys.slow_delay = 200;
    settle("miss that waited for a victim entry");
  endtask

  // RdUnique from requester to an OwnedCoarse line in way 1 of a set, owned by agent 8g+5,
  // whose coarse vector marks only group g and where PRESENT leaves the owner alone in it
  task automatic owner_alone(int group, int set, int requester);
    Request r;
    int measured;
    int owner;
    int word;
    bit [32:0] x;
    owner = 8 * group + 5;
    word = owner / 32;
    make_exclusive(7, line_at(0, set, 1), 0);
    x = line_at(0, set, 2);
    make_exclusive(owner, x, 0);
    for (int a = 8 * group; a < 8 * group + 4; a++)
      void'(request(a, OP_RD_SHARED, x));
    settle("OwnedCoarse in one group");
    expect_state(x, DIR_OWNED_COARSE, "four sharers beside the owner");
    for (int a = 8 * group; a < 8 * group + 4; a++)
      void'(request(a, OP_EVICT, x));
    settle("sharers of the group leave");
    reg_write(REG_PRESENT0 + word, 32'(1) << (owner % 32));
    home.present[word*32 +: 32] = 32'(1) << (owner % 32);
    sys.first_snoop_cycle = -1;
    r = request(requester, OP_RD_UNIQUE, x);
    wait_requests_sent();
    while (sys.first_snoop_cycle < 0)
      @(posedge fclk);
    measured = sys.first_snoop_cycle - 1 - r.sent_cycle;
    note($sformatf("coarse: owner %0d alone in group %0d, first snoop in cycle %0d", owner, group, measured));
    if (measured != 6)
      fail($sformatf("RdUnique to an OwnedCoarse line with owner %0d alone: first snoop in cycle %0d, expected 6",
                     owner, measured));
    settle("RdUnique with the owner alone present in its group");
    expect_state(x, DIR_EXCLUSIVE, "requester after the owner's SnpUnique");
    reg_write(REG_PRESENT0 + word, present_mask[word*32 +: 32]);
    home.present = present_mask;
  endtask

  task automatic test_coarse();
    bit [32:0] x;
    bit [32:0] pool[$];
    int agents[$];
    sys.store_percent = 0;

    // Overflow of the sharer pointers
    note("coarse: Owned line overflows to OwnedCoarse");
    x = line_at(0, 20, 1);
    make_exclusive(1, x, 1);
    void'(request(10, OP_RD_SHARED, x));
    void'(request(20, OP_RD_SHARED, x));
    void'(request(30, OP_RD_SHARED, x));
    void'(request(40, OP_RD_SHARED, x));
    void'(request(41, OP_RD_SHARED, x));
    settle("overflow to OwnedCoarse");
    expect_state(x, DIR_OWNED_COARSE, "fourth sharer");
    note("coarse: RdUnique to OwnedCoarse with snoop credits starved");
    sys.withhold_snoop_credits = 1;
    void'(request(50, OP_RD_UNIQUE, x));
    cycles(300);
    sys.withhold_snoop_credits = 0;
    settle("RdUnique to OwnedCoarse");

    // Three sharers, snoop credits starved (R1)
    note("coarse: RdUnique to three sharers with snoop credits starved (R1)");
    x = line_at(1, 21, 1);
    make_shared('{11, 12, 13}, x, 2);
    sys.withhold_snoop_credits = 1;
    void'(request(14, OP_RD_UNIQUE, x));
    for (int i = 0; i < 6; i++) begin
      cycles(80);
      sys.withhold_snoop_credits = 0;
      cycles(1);
      sys.withhold_snoop_credits = 1;
    end
    sys.withhold_snoop_credits = 0;
    settle("RdUnique to three sharers");

    // SharedCoarse, then RdUnique with starved credits (R1)
    note("coarse: RdUnique to SharedCoarse with snoop credits starved (R1)");
    x = line_at(0, 22, 1);
    make_shared('{10, 20, 30}, x, 5);
    void'(request(40, OP_RD_SHARED, x));
    settle("overflow to SharedCoarse");
    expect_state(x, DIR_SHARED_COARSE, "fourth sharer of Shared");
    sys.withhold_snoop_credits = 1;
    void'(request(60, OP_RD_UNIQUE, x));
    for (int i = 0; i < 40; i++) begin
      cycles(20);
      sys.withhold_snoop_credits = 0;
      cycles(1);
      sys.withhold_snoop_credits = 1;
    end
    sys.withhold_snoop_credits = 0;
    settle("RdUnique to SharedCoarse");

    // R4: agent 9's Upgrade behind an invalidation and new sharers of its group
    note("coarse: Upgrade from a coarse group after the group was invalidated and refilled (R4)");
    x = line_at(1, 23, 1);
    make_shared('{9, 17, 25}, x, 3);
    void'(request(33, OP_RD_SHARED, x));
    settle("SharedCoarse with agent 9");
    sys.store_percent = 100;
    void'(request(20, OP_RD_UNIQUE, x));
    void'(request(10, OP_RD_SHARED, x));
    void'(request(11, OP_RD_SHARED, x));
    void'(request(12, OP_RD_SHARED, x));
    void'(request(30, OP_RD_SHARED, x));
    void'(request(9, OP_UPGRADE, x));
    settle("R4 sequence");
    sys.store_percent = 0;
    expect_state(x, DIR_EXCLUSIVE, "agent 9 upgraded");

    // Upgrade from the owner of an OwnedCoarse line
    note("coarse: Upgrade from the owner of an OwnedCoarse line");
    x = line_at(0, 24, 1);
    make_exclusive(2, x, 1);
    void'(request(10, OP_RD_SHARED, x));
    void'(request(20, OP_RD_SHARED, x));
    void'(request(30, OP_RD_SHARED, x));
    void'(request(40, OP_RD_SHARED, x));
    settle("OwnedCoarse for the Upgrade");
    void'(request(2, OP_UPGRADE, x));
    settle("owner Upgrade");
    void'(request(21, OP_RD_SHARED, x));
    settle("read after owner Upgrade");

    // Partial PRESENT mask
    note("coarse: coarse line with agents 100 to 127 absent (R9)");
    x = line_at(1, 25, 1);
    make_shared('{97, 98, 99}, x, 4);
    void'(request(5, OP_RD_SHARED, x));
    settle("SharedCoarse with group 12");
    void'(request(40, OP_RD_UNIQUE, x));
    settle("RdUnique to a partly present group");
    x = line_at(0, 26, 1);
    make_exclusive(96, x, 1);
    void'(request(97, OP_RD_SHARED, x));
    void'(request(98, OP_RD_SHARED, x));
    void'(request(99, OP_RD_SHARED, x));
    void'(request(6, OP_RD_SHARED, x));
    settle("OwnedCoarse in a partly present group");
    void'(request(6, OP_UPGRADE, x));
    settle("OwnedCoarse in a partly present group");

    // Upgrade from each of two listed sharers
    note("coarse: Upgrade from the first and from the second of two sharers");
    x = line_at(0, 28, 1);
    make_shared('{41, 42}, x, 43);
    void'(request(41, OP_UPGRADE, x));
    settle("Upgrade from the first sharer");
    expect_state(x, DIR_EXCLUSIVE, "first sharer upgraded");
    x = line_at(1, 28, 1);
    make_shared('{44, 45}, x, 43);
    void'(request(45, OP_UPGRADE, x));
    settle("Upgrade from the second sharer");
    expect_state(x, DIR_EXCLUSIVE, "second sharer upgraded");

    // Coarse walks whose targets are all in one group
    note("coarse: RdUnique to an OwnedCoarse line of group 4 alone");
    x = line_at(1, 29, 1);
    make_exclusive(36, x, 0);
    for (int a = 32; a < 36; a++)
      void'(request(a, OP_RD_SHARED, x));
    settle("OwnedCoarse in group 4");
    expect_state(x, DIR_OWNED_COARSE, "four sharers in group 4");
    void'(request(6, OP_RD_UNIQUE, x));
    settle("RdUnique to group 4");
    expect_state(x, DIR_EXCLUSIVE, "group 4 invalidated");
    note("coarse: RdUnique to a SharedCoarse line whose group keeps one present agent (R9)");
    x = line_at(0, 29, 1);
    make_exclusive(84, x, 0);
    for (int a = 80; a < 84; a++)
      void'(request(a, OP_RD_SHARED, x));
    settle("OwnedCoarse in group 10");
    for (int a = 80; a < 83; a++)
      void'(request(a, OP_EVICT, x));
    void'(request(84, OP_EVICT, x));
    settle("agents of group 10 leave but agent 83");
    expect_state(x, DIR_SHARED_COARSE, "group 10 after the owner left");
    reg_write(REG_PRESENT0 + 2, 32'h0008_0000);
    home.present[95:64] = 32'h0008_0000;
    void'(request(5, OP_RD_UNIQUE, x));
    settle("RdUnique with agent 83 alone present in group 10");
    expect_state(x, DIR_EXCLUSIVE, "agent 83 invalidated");
    reg_write(REG_PRESENT0 + 2, present_mask[95:64]);
    home.present = present_mask;

    // The owner is the only present agent of the marked group, so a RdUnique walks nobody and
    // its SnpUnique to the owner is the first snoop, in cycle 6. Each line sits in way 1.
    note("coarse: RdUnique to OwnedCoarse lines whose group holds only the owner present");
    owner_alone(5, 19, 6);
    owner_alone(2, 18, 40);
    owner_alone(0, 17, 40);

    // Random traffic with many sharers
    note("coarse: random traffic with many sharers");
    for (int i = 0; i < 6; i++)
      pool.push_back(line_at(i % 2, 27, 1 + i));
    agent_list(agents, 0, 99);
    sys.store_percent = 30;
    random_traffic(900, pool, agents, 12, 30);
    settle("coarse random traffic");
  endtask

  task automatic test_starve();
    bit [32:0] pool[$];
    int agents[$];
    bit done;
    sys.store_percent = 40;
    for (int i = 0; i < 48; i++)
      pool.push_back(line_at(i % 2, 30 + (i / 2) % 4, 1 + i));
    agent_list(agents, 0, 63);
    done = 0;
    fork
      begin
        int phase;
        phase = 0;
        while (!done) begin
          cycles(150);
          phase++;
          sys.withhold_snoop_credits = phase % 4 == 1;
          sys.withhold_completion_credits = phase % 5 == 2;
          sys.ready_low = phase % 6 == 3 || phase % 6 == 4;
          sys.ready_percent = phase % 3 == 0 ? 20 : 100;
        end
        sys.withhold_snoop_credits = 0;
        sys.withhold_completion_credits = 0;
        sys.ready_low = 0;
      end
      begin
        note("starve: traffic with credits and mc_cmd_ready withheld in turns");
        random_traffic(2500, pool, agents, 24, 30);
        done = 1;
      end
    join
    settle("starved traffic", 40000);
    entry_sweep();
    deferred_victim_walk();
    victim_entry_grant();
    victim_entry_reuse();
  endtask

  // Deferred completion and grant snoop from each table entry
  task automatic entry_sweep();
    bit [32:0] drained[$];
    bit [32:0] evicted[$];
    bit [32:0] owned[$];
    bit [32:0] shared[$];
    int filled;
    note("starve: a deferred completion, walk, grant snoop and grant MemRd at each table entry");
    sys.store_percent = 0;
    for (int k = 0; k < table_depth - 2; k++) begin
      drained.push_back(line_at(k % 2, 60 + k / 2, 1));
      evicted.push_back(line_at(k % 2, 90 + k / 2, 1));
      owned.push_back(line_at(k % 2, 120 + k / 2, 1));
      shared.push_back(line_at(k % 2, k / 2, 1));
      void'(request(64 + k % 16, OP_RD_UNIQUE, drained[k]));
      void'(request(80 + k % 16, OP_RD_UNIQUE, evicted[k]));
      void'(request(96 + k % 16, OP_RD_UNIQUE, owned[k]));
      void'(request(32 + k % 16, OP_RD_SHARED, shared[k]));
    end
    settle("sweep lines", 40000);
    foreach (owned[k]) begin
      void'(request(112 + k % 16, OP_RD_SHARED, owned[k]));
      void'(request(48 + k % 16, OP_RD_SHARED, shared[k]));
    end
    settle("sweep Owned lines", 40000);
    foreach (shared[k])
      void'(request(32 + k % 16, OP_EVICT, shared[k]));
    settle("sweep Shared lines", 40000);
    filled = 0;
    for (int k = 0; k < table_depth - 2; k++) begin
      int completions;

      // Take the slice's only completion credit, so that the next completion is deferred
      sys.withhold_completion_credits = 1;
      completions = sys.completions_seen;
      void'(request(64 + k % 16, OP_EVICT, drained[k]));
      while (sys.completions_seen == completions)
        @(posedge fclk);

      // Hold k entries with reads that memory does not take, so the probes move up one entry per step
      sys.ready_low = 1;
      for (int i = 0; i < k; i++) begin
        void'(request(i % 64, OP_RD_SHARED, line_at(filled % 2, 143 + filled / 2 % 113, 2 + filled / 226)));
        filled++;
      end
      wait_requests_sent();
      cycles(12);

      // Probe with an Evict and with a RdUnique whose SnpUnique waits for the SnpInval response. A
      // correctable error armed for the RdUnique's row A sends its SnpInval walk through the reader too.
      // A RdUnique of a Shared line follows, whose MemRd waits for its SnpInval response.
      void'(request(80 + k % 16, OP_EVICT, evicted[k]));
      wait_requests_sent();
      cycles(12);
      reg_write(REG_INJECT, inject_word(1, 5, 0, 0));
      void'(request(0, OP_RD_UNIQUE, owned[k]));
      void'(request(1, OP_RD_UNIQUE, shared[k]));
      cycles(60);
      sys.withhold_completion_credits = 0;
      sys.ready_low = 0;
      settle("sweep step", 40000);
      expect_state(owned[k], DIR_EXCLUSIVE, "RdUnique of the sweep");
      expect_state(shared[k], DIR_EXCLUSIVE, "RdUnique of a Shared line in the sweep");
    end
  endtask

  // A back-invalidation takes the last free entry, which no request can take. With the snoop engine
  // holding a SnpShared that has no credit, the victim's walk waits and leaves through the reader.
  task automatic deferred_victim_walk();
    bit [32:0] held[$];
    bit [32:0] miss;
    int back_invalidations;
    note("starve: a back-invalidation in the last table entry whose walk waits for the snoop engine");
    sys.store_percent = 0;
    fill_set(1, 40, 1, 16, 0);
    for (int i = 0; i < 3; i++) begin
      held.push_back(line_at(0, 41 + i, 1));
      make_exclusive(24 + i, held[i], 0);
    end

    // Use up both snoop credits and leave a third SnpShared in the engine
    sys.withhold_snoop_credits = 1;
    foreach (held[i])
      void'(request(28 + i, OP_RD_SHARED, held[i]));
    wait_requests_sent();
    cycles(40);

    // Miss in the full set while the engine waits for a credit
    back_invalidations = home.back_invalidations;
    miss = line_at(1, 40, 9);
    void'(request(40, OP_RD_SHARED, miss));
    wait_requests_sent();
    cycles(40);
    sys.withhold_snoop_credits = 0;
    settle("back-invalidation walk from the reader");
    cycles(20);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS idle after the back-invalidation from the reader");
    if (home.back_invalidations != back_invalidations + 1)
      fail($sformatf("a miss in a full set made %0d back-invalidations, expected 1",
                     home.back_invalidations - back_invalidations));
    if (home.state_of(miss).state == DIR_INVALID)
      fail("the miss in the full set left its line Invalid");
  endtask

  // Requests parked on a back-invalidation replay in its entry, the last one. The third needs a walk
  // before its SnpUnique, so that grant snoop leaves through the reader from that entry.
  task automatic victim_entry_grant();
    bit [32:0] victim;
    int seen;
    note("starve: a grant snoop from the reader in the last table entry, behind a back-invalidation");
    sys.store_percent = 0;
    fill_set(0, 44, 1, 16, 0);
    for (int a = 16; a < 24; a++)
      sys.slow_agents[a] = 1;
    sys.slow_delay = 300;

    // Find the victim from its first snoop, then park three requests on it
    seen = sys.snoops_seen;
    void'(request(40, OP_RD_SHARED, line_at(0, 44, 9)));
    while (sys.snoops_seen == seen)
      @(posedge fclk);
    victim = sys.last_snoop_address;
    sys.store_percent = 100;
    void'(request(50, OP_RD_UNIQUE, victim));
    void'(request(51, OP_RD_SHARED, victim));
    void'(request(52, OP_RD_UNIQUE, victim));
    wait_requests_sent();
    sys.slow_agents = '0;
    sys.slow_delay = 200;
    settle("requests replayed in the back-invalidation's entry");
    sys.store_percent = 0;
    expect_state(victim, DIR_EXCLUSIVE, "last RdUnique replayed in the victim entry");
    cycles(20);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS idle after the replays in the victim entry");
  endtask

  // A back-invalidation's entry, freed, is taken by a request of its own, whose grant snoop leaves
  // through the reader from that entry. A victim takes the highest free entry and a request the
  // lowest, and a request needs two free entries, so the victim must sit below the last entry: a
  // back-invalidation whose owner answers late holds the last entry while a second one takes the
  // entry below. Once both are done, a SnpShared without a credit holds the snoop engine and reads
  // that memory does not take hold every lower entry, and a RdShared of an Exclusive line takes the
  // former victim entry. Its SnpShared must reach the owner alone.
  task automatic victim_entry_reuse();
    bit [32:0] held[$];
    bit [32:0] owned;
    bit [32:0] victim;
    int seen;
    int index;
    int fillers;
    note("starve: a request in a freed back-invalidation entry, with its grant snoop from the reader");
    sys.store_percent = 0;
    fill_set(0, 46, 1, 0, 0);
    fill_set(1, 46, 1, 8, 0);
    for (int i = 0; i < 3; i++) begin
      held.push_back(line_at(0, 47 + i, 1));
      make_exclusive(24 + i, held[i], 0);
    end
    owned = line_at(1, 47, 1);
    make_exclusive(30, owned, 0);

    // First back-invalidation: its owner answers late, so it holds the last entry
    for (int a = 0; a < 8; a++)
      sys.slow_agents[a] = 1;
    sys.slow_delay = 600;
    seen = sys.snoops_seen;
    void'(request(40, OP_RD_SHARED, line_at(0, 46, 9)));
    while (sys.snoops_seen == seen)
      @(posedge fclk);
    index = sys.last_snoop_index;
    if (index != table_depth - 1)
      fail($sformatf("the first back-invalidation sent its snoop from entry %0d, expected the last entry %0d",
                     index, table_depth - 1));

    // Second back-invalidation: its owners answer at once, so it is done while the first still waits
    seen = sys.snoops_seen;
    void'(request(41, OP_RD_SHARED, line_at(1, 46, 9)));
    while (sys.snoops_seen == seen)
      @(posedge fclk);
    victim = sys.last_snoop_address;
    index = sys.last_snoop_index;
    if (index != table_depth - 2)
      fail($sformatf("the second back-invalidation (line 0x%09h) sent its snoop from entry %0d, expected entry %0d",
                     victim, index, table_depth - 2));
    sys.slow_agents = '0;
    settle("two back-invalidations");
    sys.slow_delay = 200;

    // Use up both snoop credits and leave a third SnpShared in the engine. The first two finish
    // and free their entries; the third holds one.
    sys.withhold_snoop_credits = 1;
    foreach (held[i])
      void'(request(28 + i, OP_RD_SHARED, held[i]));
    wait_requests_sent();
    cycles(60);

    // Hold every entry below the former victim entry with reads that memory does not take
    sys.ready_low = 1;
    fillers = table_depth - 3;
    for (int i = 0; i < fillers; i++)
      void'(request(64 + i % 32, OP_RD_SHARED, line_at(i % 2, 143 + i / 2, 10)));
    wait_requests_sent();
    cycles(30);

    // The request that takes the former victim entry waits for the snoop engine
    sys.snoop_indexes.delete();
    void'(request(31, OP_RD_SHARED, owned));
    wait_requests_sent();
    cycles(30);
    sys.withhold_snoop_credits = 0;
    cycles(60);
    sys.ready_low = 0;
    settle("grant snoop from a freed victim entry", 40000);
    if (!sys.snoop_indexes.exists(owned) || sys.snoop_indexes[owned].size() != 1)
      fail($sformatf("the RdShared of the Exclusive line 0x%09h sent %0d snoops, expected one SnpShared", owned,
                     sys.snoop_indexes.exists(owned) ? sys.snoop_indexes[owned].size() : 0));
    else if (sys.snoop_indexes[owned][0] != table_depth - 2)
      fail($sformatf("the RdShared of line 0x%09h took entry %0d, expected the former victim entry %0d",
                     owned, sys.snoop_indexes[owned][0], table_depth - 2));
    expect_state(owned, DIR_OWNED, "RdShared of an Exclusive line in a freed victim entry");
    cycles(20);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS idle after the request in the freed victim entry");
  endtask

  // Registers at their reset values, then their access types
  task automatic check_registers();
    bit [31:0] data;
    int unlisted[$];
    int polls;
    note("errors: reset values and access types of every register");
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
      if (polls > 200) begin
        fail("STATUS bit 0 (initialization done) never set");
        $finish;
      end
    end while (data[0] !== 1'b1);
    expect_reg(REG_ID, '1, 32'h48410100, "ID");
    expect_reg(REG_CTRL, '1, 0, "CTRL");
    expect_reg(REG_STATUS, 32'h7, 32'h5, "STATUS after initialization");
    expect_reg(REG_HOME_ID, '1, 0, "HOME_ID");
    for (int n = 0; n < 4; n++)
      expect_reg(REG_PRESENT0 + n, '1, '1, "PRESENT");
    expect_reg(REG_ERR_STATUS, '1, 0, "ERR_STATUS");
    expect_reg(REG_ERR_MASK, '1, 0, "ERR_MASK");
    expect_reg(REG_ERR_LOG, '1, 0, "ERR_LOG");
    expect_reg(REG_CE_COUNT, '1, 0, "CE_COUNT");
    expect_reg(REG_UE_COUNT, '1, 0, "UE_COUNT");
    expect_reg(REG_DISCARD_COUNT, '1, 0, "DISCARD_COUNT");
    expect_reg(REG_PROTOCOL_COUNT, '1, 0, "PROTOCOL_COUNT");
    expect_reg(REG_MON_FILTER, '1, 0, "MON_FILTER");
    expect_reg(REG_MON_COUNT, '1, 0, "MON_COUNT");
    expect_reg(REG_REQ_COUNT, '1, 0, "REQ_COUNT");
    expect_reg(REG_INJECT, '1, 0, "INJECT");
    expect_reg(REG_DIR_SELECT, '1, 0, "DIR_SELECT");
    expect_reg(REG_DIR_DATA_LO, '1, 0, "DIR_DATA_LO");
    expect_reg(REG_DIR_DATA_HI, '1, 0, "DIR_DATA_HI");
    unlisted = '{'h005, 'h00C, 'h017, 'h01B, 'h021, 'h034, 'h100, 'hFFFF};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], '1);
      expect_reg(unlisted[i], '1, 0, "unlisted address");
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 0);
    expect_reg(REG_ID, '1, 32'h48410100, "ID after a write");
    reg_read(REG_CAPS, data);
    reg_write(REG_CAPS, ~data);
    expect_reg(REG_CAPS, '1, data, "CAPS after a write");
    reg_write(REG_STATUS, 0);
    expect_reg(REG_STATUS, 32'h3, 32'h1, "STATUS after a write");
    reg_write(REG_ERR_LOG, '1);
    expect_reg(REG_ERR_LOG, '1, 0, "ERR_LOG after a write");
    reg_write(REG_DIR_DATA_LO, '1);
    expect_reg(REG_DIR_DATA_LO, '1, 0, "DIR_DATA_LO after a write");

    // Read-write fields
    reg_write(REG_HOME_ID, 32'h5A);
    expect_reg(REG_HOME_ID, 32'h7F, 32'h5A, "HOME_ID");
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_PRESENT0 + n, 32'h13572468 ^ n);
      expect_reg(REG_PRESENT0 + n, '1, 32'h13572468 ^ n, "PRESENT");
      reg_write(REG_PRESENT0 + n, '1);
    end
    reg_write(REG_ERR_MASK, 32'h1FFF);
    expect_reg(REG_ERR_MASK, 32'h1FFF, 32'h1FFF, "ERR_MASK");
    reg_write(REG_ERR_MASK, 0);
    reg_write(REG_MON_FILTER, 32'h1ABCD);
    expect_reg(REG_MON_FILTER, 32'h1FFFF, 32'h1ABCD, "MON_FILTER");
    reg_write(REG_MON_FILTER, 0);
    reg_write(REG_INJECT, 32'hAAAA);
    expect_reg(REG_INJECT, 32'hFFFF, 32'hAAAA, "INJECT without arming");
    reg_write(REG_INJECT, 0);
    reg_write(REG_DIR_SELECT, 32'hABC);
    expect_reg(REG_DIR_SELECT, 32'hFFF, 32'hABC, "DIR_SELECT");

    // Counters clear on any write, status clears by writing ones
    reg_write(REG_CE_COUNT, 32'h1234);
    expect_reg(REG_CE_COUNT, '1, 0, "CE_COUNT after a write");
    reg_write(REG_MON_COUNT, 32'h1234);
    expect_reg(REG_MON_COUNT, '1, 0, "MON_COUNT after a write");
    reg_write(REG_ERR_STATUS, '1);
    expect_reg(REG_ERR_STATUS, '1, 0, "ERR_STATUS after writing ones");

    // An initialized entry reads as the all-zero code word
    reg_write(REG_DIR_SELECT, {20'h0, 3'd5, 8'd77, 1'b1});
    reg_write(REG_DIR_READ, 1);
    expect_reg(REG_DIR_DATA_LO, '1, 0, "DIR_DATA_LO of an initialized entry");
    expect_reg(REG_DIR_DATA_HI, '1, 0, "DIR_DATA_HI of an initialized entry");
    reg_write(REG_DIR_SELECT, 0);
    discard_responses();
  endtask

  // Responses before the first enable
  task automatic discard_responses();
    response_t stray;
    bit [31:0] word;
    note("errors: responses before the enable bit is first set");
    stray = '0;
    stray.kind = 1;
    stray.index = 3;
    stray.agent = 7;
    word = encode_response(stray);
    for (int i = 0; i < 3; i++)
      sys.raw_response(word);
    sys.raw_response(word ^ 32'h0000_0300);
    wait_responses_sent();
    expect_reg(REG_DISCARD_COUNT, '1, 3, "DISCARD_COUNT after three clean responses and one uncorrectable");
    expect_reg(REG_ERR_STATUS, 32'h5C0, 32'h480, "ERR_STATUS RSP_DISCARDED and RSP_UE, without PROTOCOL");
    expect_reg(REG_UE_COUNT, '1, 1, "UE_COUNT after an uncorrectable response");

    // Saturate the counter, then clear it
    for (int i = 0; i < 'hFFFF; i++)
      sys.raw_response(word);
    wait_responses_sent();
    expect_reg(REG_DISCARD_COUNT, '1, 'hFFFF, "DISCARD_COUNT after 65,538 responses");
    reg_write(REG_DISCARD_COUNT, 0);
    expect_reg(REG_DISCARD_COUNT, '1, 0, "DISCARD_COUNT after a write");
    reg_write(REG_ERR_STATUS, '1);
    reg_write(REG_UE_COUNT, 0);
    note($sformatf("errors: %0d responses discarded before the enable", sys.responses_sent));
  endtask

  task automatic wait_responses_sent();
    while (sys.response_queue.size() > 0)
      @(posedge fclk);
    cycles(8);
  endtask

  // Read every way of a set and find the entry of a line
  task automatic find_entry(bit [32:0] address, output int way, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    way = -1;
    word = '0;
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_DIR_SELECT, {20'h0, w[2:0], address[8:1], address[0]});
      reg_write(REG_DIR_READ, 1);
      reg_read(REG_DIR_DATA_LO, low);
      reg_read(REG_DIR_DATA_HI, high);
      if ({high, low} != 0 && low[23:0] == address[32:9] && way < 0) begin
        way = w;
        word = {high, low};
      end
    end
  endtask

  // Directory entry against the model, pointer order free
  task automatic check_entry(bit [32:0] address);
    int way;
    bit [63:0] word;
    entry_t e;
    LineState st;
    bit [127:0] pointers;
    st = home.state_of(address);
    find_entry(address, way, word);
    if (way < 0) begin
      fail($sformatf("DIR_READ: no way of the set holds line 0x%09h (%0s)", address, st.show()));
      return;
    end
    e = word[56:0];
    pointers = '0;
    if (e.state == DIR_SHARED || e.state == DIR_OWNED)
      for (int i = 0; i < e.count; i++)
        pointers[e.sharers[7 * i +: 7]] = 1;
    if (word[63:57] != check57(word[56:0]) || e.state != st.state || st.has_owner() && e.owner != st.owner ||
        st.coarse() && e.sharers[15:0] != st.groups || !st.coarse() && (e.count != st.sharers.size() ||
        pointers != st.sharer_mask()))
      fail($sformatf("DIR_READ of line 0x%09h way %0d gives 0x%016h (state %0d owner %0d count %0d sharers 0x%06h), expected %0s",
                     address, way, word, e.state, e.owner, e.count, e.sharers, st.show()));
    else
      note($sformatf("DIR_READ: line 0x%09h in way %0d matching %0s", address, way, st.show()));
  endtask

  task automatic expect_error_log(int memory, int syndrome, int bank, int set, int way, string what);
    bit [31:0] data;
    bit [31:0] mask;
    bit [31:0] value;
    reg_read(REG_ERR_LOG, data);
    mask = 32'h801FC003;
    value = {1'b1, 10'h0, syndrome[6:0], 12'h0, memory[1:0]};
    if (bank >= 0) begin
      mask |= 32'h00003FFC;
      value |= {way[2:0], set[7:0], bank[0], 2'b0};
    end
    if ((data & mask) != value)
      fail($sformatf("ERR_LOG after %0s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_STATUS, '1);
    reg_write(REG_CE_COUNT, 0);
    reg_write(REG_UE_COUNT, 0);
    reg_write(REG_PROTOCOL_COUNT, 0);
  endtask

  task automatic expect_count_at_least(int address, int low, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data < low)
      fail($sformatf("%0s reads %0d, expected at least %0d", what, data, low));
  endtask

  function automatic bit [31:0] inject_word(int target, int first, int second, bit both);
    return {16'h0, both, second[5:0], first[5:0], target[1:0], 1'b1};
  endfunction

  task automatic test_errors();
    bit [32:0] x;
    bit [31:0] data;
    int way;
    bit [63:0] word;
    Request r;
    int matching;
    int refused;
    response_t spurious;
    sys.store_percent = 0;

    // Request monitor
    note("errors: request monitor");
    reg_write(REG_REQ_COUNT, 0);
    reg_write(REG_MON_COUNT, 0);
    reg_write(REG_MON_FILTER, {15'h0, 1'b1, 1'b1, 6'h21, 9'h055});
    matching = 0;
    for (int i = 0; i < 40; i++) begin
      r = request(i, OP_RD_SHARED, line_at(i % 2, 220 + i / 2, 1));
      r.partid = i % 4 < 2 ? 9'h055 : 9'h100 + i;
      r.pmg = i % 4 == 0 ? 6'h21 : 6'h20;
      matching += i % 4 == 0;
    end
    settle("monitored requests");
    expect_reg(REG_REQ_COUNT, '1, 40, "REQ_COUNT");
    expect_reg(REG_MON_COUNT, '1, matching, "MON_COUNT matching partid and pmg");
    reg_write(REG_MON_FILTER, {15'h0, 1'b1, 1'b0, 6'h00, 9'h055});
    reg_write(REG_MON_COUNT, 0);
    for (int i = 0; i < 20; i++) begin
      r = request(40 + i, OP_RD_SHARED, line_at(i % 2, 240 + i / 2, 1));
      r.partid = i % 2 ? 9'h055 : 9'h155;
    end
    settle("monitored requests without pmg");
    expect_reg(REG_MON_COUNT, '1, 10, "MON_COUNT matching partid only");
    reg_write(REG_MON_FILTER, 0);
    reg_write(REG_MON_COUNT, 0);
    void'(request(70, OP_RD_SHARED, line_at(0, 250, 1)));
    settle("unmonitored request");
    expect_reg(REG_MON_COUNT, '1, 0, "MON_COUNT with the filter disabled");
    expect_reg(REG_REQ_COUNT, '1, 61, "REQ_COUNT");

    // Protocol errors
    note("errors: refused requests and a stray response");
    clear_errors();
    x = line_at(1, 250, 1);
    make_exclusive(3, x, 0);
    void'(sys.send(3, OP_RD_SHARED, x, 1));
    settle("RdShared from the owner");
    void'(sys.send(4, 5, line_at(0, 251, 1), 1));
    settle("reserved opcode");
    spurious = '0;
    spurious.kind = 1;
    spurious.index = 17;
    spurious.agent = 5;
    sys.raw_response(encode_response(spurious));
    cycles(20);
    expect_reg(REG_PROTOCOL_COUNT, '1, 3, "PROTOCOL_COUNT");
    expect_reg(REG_ERR_STATUS, 32'h100, 32'h100, "ERR_STATUS PROTOCOL");

    // Sweep a stray response across a refused request, so that both are refused in one cycle at some offset
    note("errors: refused request and stray response, offsets swept");
    reg_write(REG_PROTOCOL_COUNT, 0);
    refused = 0;
    for (int offset = -4; offset <= 12; offset++) begin
      if (offset < 0) begin
        sys.raw_response(encode_response(spurious));
        cycles(-offset);
        void'(sys.send(4, 5, line_at(0, 251, 1), 1));
      end else begin
        void'(sys.send(4, 5, line_at(0, 251, 1), 1));
        cycles(offset);
        sys.raw_response(encode_response(spurious));
      end
      settle("refused request beside a stray response");
      refused += 2;
    end
    cycles(20);
    expect_reg(REG_PROTOCOL_COUNT, '1, refused, "PROTOCOL_COUNT after the swept pairs");

    // Interrupt follows status and mask
    note("errors: cfg_irq against ERR_MASK");
    irq_high_cycles = 0;
    repeat (20) @(posedge cfg_clk);
    if (irq_high_cycles != 0)
      fail("cfg_irq high with ERR_MASK clear");
    reg_write(REG_ERR_MASK, 32'h100);
    repeat (8) @(posedge cfg_clk);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with PROTOCOL set and unmasked");
    reg_write(REG_ERR_STATUS, 32'h100);
    repeat (8) @(posedge cfg_clk);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high after PROTOCOL was cleared");
    reg_write(REG_ERR_MASK, 0);

    // Corrupted responses
    note("errors: single and double bit errors on mesh_rsp_data");
    clear_errors();
    sys.corrupt_mask = 32'h8;
    void'(request(8, OP_RD_SHARED, line_at(0, 252, 1)));
    sys.corrupt_armed = 1;
    settle("response with one flipped bit");
    expect_reg(REG_ERR_STATUS, 32'hC0, 32'h40, "ERR_STATUS RSP_CE");
    expect_reg(REG_CE_COUNT, '1, 1, "CE_COUNT");
    sys.corrupt_mask = 32'h0010_0004;
    void'(request(9, OP_RD_SHARED, line_at(1, 252, 1)));
    sys.corrupt_armed = 1;
    settle("response with two flipped bits");
    expect_reg(REG_ERR_STATUS, 32'hC0, 32'hC0, "ERR_STATUS RSP_UE");
    expect_reg(REG_UE_COUNT, '1, 1, "UE_COUNT");
    expect_error_log(3, flip_syndrome6(2) ^ flip_syndrome6(20), -1, 0, 0, "a double-bit response error");

    // Directory entry, one bit
    note("errors: injected directory errors");
    clear_errors();
    x = line_at(0, 210, 1);
    reg_write(REG_INJECT, inject_word(0, 30, 0, 0));
    void'(request(11, OP_RD_UNIQUE, x));
    settle("directory write with one flipped bit");
    expect_reg(REG_INJECT, 32'h1, 0, "INJECT armed bit after the write");
    find_entry(x, way, word);
    if (way < 0 || word != (encode_entry(home.state_of(x).entry(x[32:9])) ^ (64'h1 << 30)))
      fail($sformatf("DIR_READ of line 0x%09h gives way %0d word 0x%016h, expected the entry with bit 30 flipped",
                     x, way, word));
    void'(request(12, OP_RD_SHARED, x));
    settle("read of the corrected entry");
    expect_reg(REG_ERR_STATUS, 32'h3, 32'h1, "ERR_STATUS DIR_CE");
    expect_count_at_least(REG_CE_COUNT, 1, "CE_COUNT");

    // Directory entry, two bits: the line is lost and served from Invalid
    clear_errors();
    x = line_at(1, 211, 1);
    reg_write(REG_INJECT, inject_word(0, 28, 29, 1));
    void'(request(13, OP_RD_UNIQUE, x));
    settle("directory write with two flipped bits");
    find_entry(x, way, word);
    if (way < 0 || word != (encode_entry(home.state_of(x).entry(x[32:9])) ^ (64'h3 << 28)))
      fail($sformatf("DIR_READ of line 0x%09h gives way %0d word 0x%016h, expected the entry with bits 28 and 29 flipped",
                     x, way, word));
    home.lines[x].branches[0].state = new;
    sys.copy(x).state[13] = COPY_I;
    void'(request(14, OP_RD_SHARED, x));
    settle("read of the uncorrectable entry");
    expect_reg(REG_ERR_STATUS, 32'h3, 32'h2, "ERR_STATUS DIR_UE");
    expect_count_at_least(REG_UE_COUNT, 1, "UE_COUNT");
    expect_error_log(0, flip_syndrome7(28, 57) ^ flip_syndrome7(29, 57), 1, 211, way < 0 ? 0 : way,
                     "a double-bit directory error");

    // A sharer pointer with one flipped bit, in each way of a set
    note("errors: corrected sharer pointers in every way");
    fill_set(0, 216, 1, 64, 0);
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_DIR_SELECT, {20'h0, w[2:0], 8'd216, 1'b0});
      reg_write(REG_DIR_READ, 1);
      reg_read(REG_DIR_DATA_LO, data);
      x = line_at(0, 216, data[23:0]);
      if (home.state_of(x).state != DIR_EXCLUSIVE) begin
        fail($sformatf("way %0d of bank 0 set 216 holds tag 0x%06h, which is none of the lines just filled", w,
                       data[23:0]));
        continue;
      end
      clear_errors();
      void'(request(80, OP_RD_SHARED, x));
      void'(request(81, OP_RD_SHARED, x));
      settle("two sharers");
      reg_write(REG_INJECT, inject_word(0, 48 + w, 0, 0));
      void'(request(82, OP_RD_SHARED, x));
      settle("third sharer with a flipped pointer bit");
      void'(request(90, OP_RD_UNIQUE, x));
      settle("RdUnique through the corrected pointers");
      expect_reg(REG_ERR_STATUS, 32'h3, 32'h1, $sformatf("ERR_STATUS DIR_CE for bit %0d in way %0d", 48 + w, w));
    end

    // Payload row A, read for the snoop of a RdShared to an Exclusive line
    note("errors: injected payload and parking errors");
    clear_errors();
    x = line_at(0, 212, 1);
    make_exclusive(23, x, 1);
    reg_write(REG_INJECT, inject_word(1, 12, 0, 0));
    void'(request(15, OP_RD_SHARED, x));
    settle("payload A with one flipped bit");
    expect_reg(REG_ERR_STATUS, 32'hC, 32'h4, "ERR_STATUS PAYLOAD_CE");
    expect_count_at_least(REG_CE_COUNT, 1, "CE_COUNT");
    clear_errors();
    x = line_at(1, 212, 1);
    make_exclusive(23, x, 1);
    reg_write(REG_INJECT, inject_word(1, 12, 13, 1));
    r = request(16, OP_RD_SHARED, x);
    sys.retag(r, r.tag ^ 'h0C);
    settle("payload A with two flipped bits");
    expect_reg(REG_ERR_STATUS, 32'hC, 32'h8, "ERR_STATUS PAYLOAD_UE");
    expect_error_log(1, flip_syndrome7(12, 39) ^ flip_syndrome7(13, 39), -1, 0, 0, "a double-bit payload A error");

    // Payload row B, check bits only
    clear_errors();
    x = line_at(0, 213, 1);
    make_exclusive(17, x, 1);
    reg_write(REG_INJECT, inject_word(2, 60, 0, 0));
    void'(request(18, OP_RD_SHARED, x));
    settle("payload B with one flipped bit");
    expect_reg(REG_ERR_STATUS, 32'hC, 32'h4, "ERR_STATUS PAYLOAD_CE from row B");
    clear_errors();
    x = line_at(1, 213, 1);
    make_exclusive(17, x, 1);
    reg_write(REG_INJECT, inject_word(2, 58, 59, 1));
    void'(request(19, OP_RD_SHARED, x));
    settle("payload B with two flipped bits");
    expect_reg(REG_ERR_STATUS, 32'hC, 32'h8, "ERR_STATUS PAYLOAD_UE from row B");
    expect_error_log(1, flip_syndrome7(58, 57) ^ flip_syndrome7(59, 57), -1, 0, 0, "a double-bit payload B error");

    // Every check bit of rows A and B alone is corrected
    for (int row = 1; row <= 2; row++) begin
      for (int check = 0; check < 7; check++) begin
        clear_errors();
        x = line_at(check % 2, 216 + row, 10 + check);
        make_exclusive(23, x, 1);
        reg_write(REG_INJECT, inject_word(row, (row == 1 ? 39 : 57) + check, 0, 0));
        void'(request(15, OP_RD_SHARED, x));
        settle("payload row with one flipped check bit");
        expect_reg(REG_ERR_STATUS, 32'hC, 32'h4, $sformatf("ERR_STATUS PAYLOAD_CE for check bit %0d of row %s",
                                                            check, row == 1 ? "A" : "B"));
      end
    end

    // A victim's back-invalidation whose walk goes through the reader, at the last table entry
    clear_errors();
    for (int tag = 1; tag <= 8; tag++)
      make_exclusive(24 + tag, line_at(0, 220, tag), 0);
    reg_write(REG_INJECT, inject_word(2, 60, 0, 0));
    void'(request(33, OP_RD_SHARED, line_at(0, 220, 9)));
    settle("miss in a full set with an error armed for row B");
    expect_reg(REG_ERR_STATUS, 32'hC, 32'h4, "ERR_STATUS PAYLOAD_CE from a victim's row B");

    // Parking row: a request waits behind a slow snoop
    for (int check = 0; check < 7; check++) begin
      clear_errors();
      x = line_at(check % 2, 219, 10 + check);
      make_exclusive(20, x, 1);
      sys.slow_agents[20] = 1;
      sys.slow_delay = 300;
      void'(request(21, OP_RD_SHARED, x));
      cycles(20);
      reg_write(REG_INJECT, inject_word(3, 39 + check, 0, 0));
      void'(request(22, OP_RD_SHARED, x));
      settle("parked request with one flipped check bit");
      sys.slow_agents = '0;
      sys.slow_delay = 200;
      expect_reg(REG_ERR_STATUS, 32'h30, 32'h10, $sformatf("ERR_STATUS PARK_CE for check bit %0d", check));
    end
    for (int both = 0; both < 2; both++) begin
      clear_errors();
      x = line_at(both, 214, 1);
      make_exclusive(20, x, 1);
      sys.slow_agents[20] = 1;
      sys.slow_delay = 300;
      void'(request(21, OP_RD_SHARED, x));
      cycles(20);
      reg_write(REG_INJECT, both ? inject_word(3, 12, 13, 1) : inject_word(3, 14, 0, 0));
      r = request(22, OP_RD_SHARED, x);
      if (both)
        sys.retag(r, r.tag ^ 'h0C);
      settle("parked request with an injected error");
      sys.slow_agents = '0;
      sys.slow_delay = 200;
      if (both) begin
        expect_reg(REG_ERR_STATUS, 32'h30, 32'h20, "ERR_STATUS PARK_UE");
        expect_error_log(2, flip_syndrome7(12, 39) ^ flip_syndrome7(13, 39), -1, 0, 0, "a double-bit parking error");
      end else
        expect_reg(REG_ERR_STATUS, 32'h30, 32'h10, "ERR_STATUS PARK_CE");
    end

    // Payload rows of requests answered from ISSUE, and of a parked request
    errors_payload_direct();
    errors_payload_replay();
    reg_write(REG_INJECT, 0);

    // Directory reads of lines in several states
    note("errors: DIR_READ of lines in each state");
    clear_errors();
    x = line_at(0, 215, 2);
    make_exclusive(30, x, 0);
    check_entry(x);
    void'(request(31, OP_RD_SHARED, x));
    void'(request(32, OP_RD_SHARED, x));
    settle("Owned line");
    check_entry(x);
    void'(request(33, OP_RD_SHARED, x));
    void'(request(50, OP_RD_SHARED, x));
    settle("OwnedCoarse line");
    check_entry(x);
    void'(request(30, OP_EVICT, x));
    settle("SharedCoarse line");
    check_entry(x);
    x = line_at(1, 215, 2);
    make_shared('{40, 41}, x, 42);
    check_entry(x);
    expect_reg(REG_ERR_STATUS, '1, 0, "ERR_STATUS after clean traffic");
  endtask

  // Requests that are answered from ISSUE when nothing contends
  localparam int DIRECT_MEMORY_READ = 0;
  localparam int DIRECT_EVICT = 1;
  localparam int DIRECT_WRITE_BACK = 2;
  localparam int DIRECT_UPGRADE = 3;
  localparam int DIRECT_REFUSED = 4;
  localparam int DIRECT_SNOOP = 5;
  localparam int DIRECT_KINDS = 6;

  function automatic string direct_name(int kind);
    case (kind)
      DIRECT_MEMORY_READ: return "RdShared to an Invalid line (MemRd)";
      DIRECT_EVICT: return "Evict from the owner (CompEvict)";
      DIRECT_WRITE_BACK: return "WrBack from the owner (MemWr, CompWrBack)";
      DIRECT_UPGRADE: return "Upgrade from the owner of an Owned line (CompUpgrade)";
      DIRECT_REFUSED: return "reserved opcode (CompError)";
      default: return "RdShared to an Exclusive line (SnpShared)";
    endcase
  endfunction

  // Bring the line to the state that the kind needs
  task automatic direct_setup(int kind, bit [32:0] address, int agent);
    case (kind)
      DIRECT_EVICT: make_exclusive(agent, address, 0);
      DIRECT_WRITE_BACK: make_exclusive(agent, address, 1);
      DIRECT_UPGRADE: begin
        make_exclusive(agent, address, 1);
        void'(request(agent + 1, OP_RD_SHARED, address));
        settle("sharer of a dirty owner");
        void'(request(agent + 1, OP_EVICT, address));
        settle("sharer leaves the Owned line");
      end
      DIRECT_SNOOP: make_exclusive(agent + 1, address, 1);
      default: ;
    endcase
  endtask

  task automatic direct_send(int kind, bit [32:0] address, int agent, output Request r);
    sys.first_snoop_cycle = -1;
    sys.first_completion_cycle = -1;
    sys.first_command_time = -1.0;
    case (kind)
      DIRECT_MEMORY_READ, DIRECT_SNOOP: r = request(agent, OP_RD_SHARED, address);
      DIRECT_EVICT: r = request(agent, OP_EVICT, address);
      DIRECT_WRITE_BACK: r = request(agent, OP_WR_BACK, address);
      DIRECT_UPGRADE: r = request(agent, OP_UPGRADE, address);
      default: r = sys.send(agent, 6, address, 1);
    endcase
  endtask

  // Time the first message at the pins. A MemRd is timed in ns to its transfer on mc_cmd_data, where the
  // crossing into uclk adds up to six uclk periods to the six fclk cycles of the direct path.
  task automatic direct_first_message(int kind, Request r, output bit direct, output string seen);
    int waited;
    int measured;
    real command_ns;
    wait_requests_sent();
    waited = 0;
    while (waited < 400 && (kind == DIRECT_MEMORY_READ ? sys.first_command_time < 0 :
                            kind == DIRECT_SNOOP ? sys.first_snoop_cycle < 0 : sys.first_completion_cycle < 0)) begin
      @(posedge fclk);
      waited++;
    end
    direct = 0;
    if (waited >= 400) begin
      seen = "no first message within 400 cycles";
      return;
    end
    if (kind == DIRECT_MEMORY_READ) begin
      command_ns = sys.first_command_time - r.sent_time;
      direct = command_ns <= 6 * fclk_period + 6 * uclk_period;
      seen = $sformatf("MemRd on the uclk pins %0.2f ns after the request", command_ns);
    end else begin
      measured = (kind == DIRECT_SNOOP ? sys.first_snoop_cycle : sys.first_completion_cycle) - 1 - r.sent_cycle;
      direct = measured == 6;
      seen = $sformatf("first %0s in cycle %0d", kind == DIRECT_SNOOP ? "snoop" : "completion", measured);
    end
  endtask

  // Flip one bit of a payload row written by a request that would be answered from ISSUE
  task automatic direct_payload_error(int row, int kind, int flipped, bit [32:0] address, int agent,
                                      inout bit [31:0] ce_count);
    Request r;
    bit direct;
    string seen;
    string what;
    bit [31:0] inject;
    bit [31:0] status;
    bit [31:0] count;
    what = $sformatf("%0s, row %0s bit %0d", direct_name(kind), row == 1 ? "A" : "B", flipped);
    note($sformatf("payload_direct: %0s", what));
    direct_setup(kind, address, agent);

    // Arm the row, then send
    reg_write(REG_ERR_STATUS, '1);
    reg_write(REG_INJECT, inject_word(row, flipped, 0, 0));
    direct_send(kind, address, agent, r);
    direct_first_message(kind, r, direct, seen);
    note($sformatf("payload_direct: with the error, %0s", seen));
    settle(what);

    // Read every register before judging, so that the first failure does not stop the run before the others print
    reg_read(REG_INJECT, inject);
    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_CE_COUNT, count);
    if (inject[0])
      fail($sformatf("%0s: INJECT still armed after the request wrote its payload rows", what));
    if (status[5:0] != 6'h04)
      fail($sformatf("%0s: ERR_STATUS bits 5:0 read 0x%02h, expected 0x04 (PAYLOAD_CE alone)", what, status[5:0]));
    if (count <= ce_count)
      fail($sformatf("%0s: CE_COUNT stays at %0d, so the corrected payload error was not counted", what, count));
    ce_count = count;
  endtask

  task automatic errors_payload_direct();
    bit [32:0] x;
    Request r;
    bit direct;
    string seen;
    bit [31:0] ce_count;
    bit [31:0] ue_count;
    bit [31:0] status;
    sys.store_percent = 0;

    // Check that clean requests of each kind leave from ISSUE
    for (int kind = 0; kind < DIRECT_KINDS; kind++) begin
      x = line_at(kind % 2, 40 + kind, 1);
      direct_setup(kind, x, 10 + 4 * kind);
      direct_send(kind, x, 10 + 4 * kind, r);
      direct_first_message(kind, r, direct, seen);
      note($sformatf("payload_direct: %0s without an error, %0s", direct_name(kind), seen));
      if (!direct)
        fail($sformatf("%0s without an error: %0s, so this kind does not take the direct path", direct_name(kind),
                       seen));
      settle("clean request");
    end

    // Flip one bit of row A for every kind
    reg_write(REG_CE_COUNT, 0);
    ce_count = 0;
    for (int kind = 0; kind < DIRECT_KINDS; kind++)
      direct_payload_error(1, kind, 12, line_at(kind % 2, 60 + kind, 1), 10 + 4 * kind, ce_count);

    // Flip two bits of row A. They are tag bits 2 and 3, and an uncorrectable row is used as read.
    note("payload_direct: RdShared to an Invalid line (MemRd), row A bits 12 and 13");
    x = line_at(0, 72, 1);
    reg_write(REG_ERR_STATUS, '1);
    reg_write(REG_UE_COUNT, 0);
    reg_write(REG_INJECT, inject_word(1, 12, 13, 1));
    direct_send(DIRECT_MEMORY_READ, x, 58, r);
    sys.retag(r, r.tag ^ 'h0C);
    direct_first_message(DIRECT_MEMORY_READ, r, direct, seen);
    note($sformatf("payload_direct: with the error, %0s", seen));
    settle("MemRd with an uncorrectable row A");
    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_UE_COUNT, ue_count);
    if (status[5:0] != 6'h08)
      fail($sformatf("uncorrectable row A of a MemRd: ERR_STATUS bits 5:0 read 0x%02h, expected 0x08 (PAYLOAD_UE alone)",
                     status[5:0]));
    if (ue_count == 0)
      fail("uncorrectable row A of a MemRd: UE_COUNT stays at 0");
    expect_error_log(1, flip_syndrome7(12, 39) ^ flip_syndrome7(13, 39), -1, 0, 0, "a double-bit row A of a MemRd");

    // Flip one bit of row B
    direct_payload_error(2, DIRECT_MEMORY_READ, 40, line_at(0, 70, 1), 50, ce_count);
    direct_payload_error(2, DIRECT_EVICT, 30, line_at(1, 71, 1), 54, ce_count);
  endtask

  // Arm row A for a request that then waits on a busy line
  task automatic parked_payload_error(bit [32:0] address, bit both);
    Request r;
    string what;
    int snoops;
    bit [31:0] inject_parked;
    bit [31:0] inject;
    bit [31:0] status;
    bit [31:0] ce_count;
    bit [31:0] ue_count;
    what = both ? "row A bits 12 and 13" : "row A bit 12";
    note($sformatf("payload_replay: %0s armed for a request that parks", what));
    make_exclusive(20, address, 1);
    reg_write(REG_ERR_STATUS, '1);
    reg_write(REG_CE_COUNT, 0);
    reg_write(REG_UE_COUNT, 0);

    // Hold the line busy behind one slow snoop response
    sys.slow_agents[20] = 1;
    sys.slow_delay = 500;
    void'(request(21, OP_RD_SHARED, address));
    wait_requests_sent();

    // Restore the agent once its snoop response is scheduled, so that the replay's snoop is answered at once
    cycles(20);
    sys.slow_agents = '0;
    sys.slow_delay = 200;

    // Arm the row, then park a second read on the line. Bits 12 and 13 are tag bits 2 and 3, and an
    // uncorrectable row is used as read.
    reg_write(REG_INJECT, inject_word(1, 12, 13, both));
    r = request(22, OP_RD_SHARED, address);
    if (both)
      sys.retag(r, r.tag ^ 'h0C);
    wait_requests_sent();
    reg_read(REG_INJECT, inject_parked);
    snoops = sys.snoop_cycles[address].size();
    note($sformatf("payload_replay: %0d snoop for the line while the second read waits, INJECT 0x%04h", snoops,
                   inject_parked[15:0]));
    if (snoops != 1) begin
      fail($sformatf("%0d snoops for line 0x%09h before the blocking read ended, so the second read did not park",
                     snoops, address));
      return;
    end

    // Let the blocking read end and the parked one replay
    settle("replay of the parked read");
    note($sformatf("payload_replay: replay served, %0d snoops for the line", sys.snoop_cycles[address].size()));

    // Read back, then judge
    reg_read(REG_INJECT, inject);
    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_CE_COUNT, ce_count);
    reg_read(REG_UE_COUNT, ue_count);
    note($sformatf("payload_replay: ERR_STATUS 0x%04h, CE_COUNT %0d, UE_COUNT %0d", status[15:0], ce_count, ue_count));
    if (!inject_parked[0])
      fail($sformatf("%0s: INJECT was used up while the request was parked, before any row A write", what));
    if (inject[0])
      fail($sformatf("%0s: INJECT still armed after the replay wrote row A", what));
    if (status[5:0] != (both ? 6'h08 : 6'h04))
      fail($sformatf("%0s: ERR_STATUS bits 5:0 read 0x%02h after the replay, expected 0x%02h (%0s alone)", what,
                     status[5:0], both ? 8 : 4, both ? "PAYLOAD_UE" : "PAYLOAD_CE"));
    if ((both ? ue_count : ce_count) == 0)
      fail($sformatf("%0s: %0s stays at 0 after the replay, so the payload error was not counted", what,
                     both ? "UE_COUNT" : "CE_COUNT"));
    if (both)
      expect_error_log(1, flip_syndrome7(12, 39) ^ flip_syndrome7(13, 39), -1, 0, 0, "a double-bit row A of a replay");
  endtask

  task automatic errors_payload_replay();
    sys.store_percent = 0;
    parked_payload_error(line_at(0, 120, 1), 0);
    parked_payload_error(line_at(1, 121, 1), 1);
  endtask

  // Reset of fclk alone, with the mesh stop's channel ends
  int release_responses = 0;
  int settled_responses = 0;

  task automatic assert_fclk_reset();
    rst_fclk_n = 0;
    sys.enter_fclk_reset();
  endtask

  task automatic release_fclk_reset();
    rst_fclk_n = 1;
    sys.fclk_reset = 0;
    return_mesh_credits();
    release_responses = sys.responses_sent;
    fork
      begin
        cycles(6);
        settled_responses = sys.responses_sent;
      end
    join_none
  endtask

  // An ID read near an fclk reset is either performed or abandoned, and ACCESS_ABANDONED says which
  task automatic check_abandoned(bit [31:0] data, string what);
    bit [31:0] status;
    reg_read(REG_ERR_STATUS, status);
    if (!(data == 32'h48410100 && !status[11] || data == 0 && status[11]))
      fail($sformatf("%0s returned 0x%08h with ACCESS_ABANDONED %0d; expected the ID with the bit clear or 0 with it set",
                     what, data, status[11]));
    reg_write(REG_ERR_STATUS, 32'h800);
  endtask

  task automatic pulse_uclk_reset(real length);
    rst_uclk_n = 0;
    sys.uclk_reset = 1;
    sys.uclk_reset_cycles = 0;
    #(length);
    rst_uclk_n = 1;
    sys.uclk_reset = 0;
  endtask

  // Old reads and acks drain, then software enables again
  task automatic recover_fclk(string what);
    bit [31:0] data;
    int waited;
    int low;
    int high;
    waited = 0;
    while (sys.events_pending()) begin
      @(posedge fclk);
      waited++;
      if (waited == 3000)
        sys.drop_stale_commands();
      if (waited > 6000) begin
        fail($sformatf("%0s: old memory reads and acks did not drain", what));
        $finish;
      end
    end
    cycles(10);
    reg_read(REG_DISCARD_COUNT, data);
    low = sys.responses_sent - settled_responses;
    high = sys.responses_sent - release_responses;
    note($sformatf("%0s: %0d responses after the reset, DISCARD_COUNT %0d", what, high, data));
    if (data < low || data > high)
      fail($sformatf("%0s: DISCARD_COUNT reads %0d, expected %0d to %0d responses driven after the reset", what, data,
                     low, high));
    if (high > 0)
      expect_reg(REG_ERR_STATUS, 32'h400, 32'h400, "ERR_STATUS RSP_DISCARDED");
    sys.resynchronize();
    startup(present_mask, home_id, 0);
    reg_write(REG_ERR_STATUS, '1);
  endtask

  task automatic background_traffic(int count, int first_set);
    bit [32:0] pool[$];
    int agents[$];
    for (int i = 0; i < 24; i++)
      pool.push_back(line_at(i % 2, first_set + (i / 2) % 3, 1 + i));
    agent_list(agents, 0, 47);
    random_traffic(count, pool, agents, 10, 30);
  endtask

  task automatic test_reset_fclk();
    bit [31:0] data;
    sys.store_percent = 40;
    sys.ack_delay_max = 6;

    // A register write caught by the reset in mid-traffic
    note("reset_fclk: fclk reset in mid-traffic during a register write");
    background_traffic(300, 10);
    fork
      reg_write(REG_PRESENT0, 32'h1234);
      begin
        wait (cfg_req === 1'b1);
        cycles(1);
        assert_fclk_reset();
        #(16 * fclk_period + 3.0);
        release_fclk_reset();
      end
    join
    if (sys.credits_seen != 0)
      fail("request credit returned after the reset before the enable bit was set");
    expect_reg(REG_ERR_STATUS, 32'h800, 32'h800, "ERR_STATUS ACCESS_ABANDONED");
    expect_reg(REG_PRESENT0, '1, '1, "PRESENT0 after a write caught by the reset");
    expect_reg(REG_CTRL, '1, 0, "CTRL after the reset");
    recover_fclk("reset during a write");
    background_traffic(300, 20);
    settle("traffic after the first reset");

    // A register read caught by the reset
    note("reset_fclk: fclk reset during a register read");
    background_traffic(200, 30);
    fork
      reg_read(REG_ID, data);
      begin
        wait (cfg_req === 1'b1);
        cycles(2);
        assert_fclk_reset();
        #(20 * fclk_period);
        release_fclk_reset();
      end
    join
    if (data != 0)
      fail($sformatf("register read caught by the fclk reset returned 0x%08h, expected 0", data));
    recover_fclk("reset during a read");

    // A line in every set before the next reset
    note("reset_fclk: a valid line in every set of both banks");
    for (int n = 0; n < 512; n++) begin
      void'(request(n % 128, OP_RD_UNIQUE, line_at(n % 2, n / 2, 77)));
      while (sys.request_queue.size() > 16)
        @(posedge fclk);
    end
    settle("a line in every set");

    // An access in the first fclk cycle after the reset ends
    note("reset_fclk: register access in the first cycle after the reset");
    background_traffic(200, 40);
    assert_fclk_reset();
    #(16 * fclk_period);
    @(posedge cfg_clk);
    #(cfg_period - 0.5);
    release_fclk_reset();
    reg_read(REG_ID, data);
    check_abandoned(data, "ID read in the first cycle after the fclk reset");
    recover_fclk("reset with an access after it");

    // Request every set again, which must now be Invalid
    note("reset_fclk: the lines of every set requested again after the reset");
    for (int n = 0; n < 512; n++) begin
      void'(request((n + 1) % 128, OP_RD_SHARED, line_at(n % 2, n / 2, 77)));
      while (sys.request_queue.size() > 16)
        @(posedge fclk);
    end
    settle("every set after the reset");
    background_traffic(400, 50);
    settle("traffic after the last reset");
  endtask

  task automatic test_reset_other();
    bit [31:0] data;
    bit [32:0] x;
    int credits;
    int accepted;
    sys.store_percent = 40;

    // Reset of uclk alone with commands queued
    for (int round = 0; round < 3; round++) begin
      note($sformatf("reset_other: uclk reset %0d with commands queued", round));
      sys.ready_low = 1;
      background_traffic(60, 10 + 4 * round);
      cycles(40 + 13 * round);
      pulse_uclk_reset(10 * uclk_period + 0.3 * round);
      sys.ready_low = 0;
      settle("commands after the uclk reset");
    end

    // Reset of cfg_clk alone during an access
    note("reset_other: cfg_clk reset during an access");
    reg_write(REG_HOME_ID, 33);
    home.home_id = 33;
    home_id = 33;
    fork
      reg_read(REG_CAPS, data);
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        cfg_abort = 1;
        rst_cfg_n = 0;
        repeat (5) @(posedge cfg_clk);
        #(cfg_period - 0.5);
        rst_cfg_n = 1;
        cfg_abort = 0;
      end
    join
    reg_write(REG_MON_FILTER, 32'h1234);
    expect_reg(REG_MON_FILTER, '1, 32'h1234, "MON_FILTER written first after the cfg_clk reset");
    expect_reg(REG_HOME_ID, 32'h7F, 33, "HOME_ID kept through the cfg_clk reset");
    background_traffic(200, 30);
    settle("traffic after the cfg_clk reset");

    // Reset of cfg_clk alone during a queued directory read (R8)
    note("reset_other: cfg_clk reset during a directory read behind parked requests (R8)");
    x = line_at(0, 90, 3);
    make_exclusive(60, x, 1);
    sys.slow_agents[60] = 1;
    void'(request(61, OP_RD_SHARED, x));
    for (int a = 62; a < 90; a++)
      void'(request(a, OP_RD_SHARED, x));
    cycles(60);
    reg_write(REG_DIR_SELECT, {20'h0, 3'd0, x[8:1], x[0]});
    fork
      reg_write(REG_DIR_READ, 1);
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        cfg_abort = 1;
        rst_cfg_n = 0;
        repeat (4) @(posedge cfg_clk);
        #(cfg_period - 0.5);
        rst_cfg_n = 1;
        cfg_abort = 0;
      end
    join
    reg_write(REG_MON_FILTER, 32'h5678);
    expect_reg(REG_MON_FILTER, '1, 32'h5678, "MON_FILTER written after a cancelled directory read");
    sys.slow_agents = '0;
    settle("parked requests after the cfg_clk reset");
    reg_write(REG_MON_FILTER, 0);

    // Enable bit cleared in mid-traffic
    note("reset_other: enable bit cleared while requests are in flight");
    accepted = sys.requests_sent;
    for (int i = 0; i < 120; i++)
      void'(request(i, OP_RD_SHARED, line_at(i % 2, 70 + i / 2, 9)));
    cycles(12);
    reg_write(REG_CTRL, 0);
    credits = sys.credits_seen;
    cycles(400);
    if (sys.credits_seen != credits)
      fail($sformatf("%0d request credits returned while the enable bit was clear", sys.credits_seen - credits));
    if (sys.request_queue.size() == 0)
      fail("every request was accepted before the enable bit was cleared, so none waited for a credit");
    if (sys.outstanding != sys.request_queue.size())
      fail($sformatf("%0d accepted requests had not completed 400 cycles after the enable bit was cleared",
                     sys.outstanding - sys.request_queue.size()));
    expect_reg(REG_STATUS, 32'h3, 32'h3, "STATUS with the enable bit cleared");
    note($sformatf("reset_other: %0d requests accepted, %0d waiting at the mesh stop with no credit",
                   sys.requests_sent - accepted, sys.request_queue.size()));
    reg_write(REG_CTRL, 1);
    settle("requests after the enable bit was set again");
    if (sys.request_credits != 8)
      fail($sformatf("the mesh stop holds %0d request credits after the enable bit was set again, expected 8",
                     sys.request_credits));
  endtask

  task automatic test_reset_min();
    bit [31:0] data;
    sys.store_percent = 40;

    // Each reset alone at its minimum length, from traffic
    note("reset_min: fclk reset of exactly 16 cycles");
    background_traffic(200, 10);
    cycles(sys.random(40));
    assert_fclk_reset();
    #(16 * fclk_period);
    release_fclk_reset();
    recover_fclk("minimum fclk reset");
    note("reset_min: uclk reset of exactly 8 cycles");
    sys.ready_percent = 30;
    background_traffic(200, 14);
    cycles(sys.random(40));
    pulse_uclk_reset(8 * uclk_period);
    sys.ready_percent = 100;
    settle("after the minimum uclk reset");
    note("reset_min: cfg_clk reset of exactly 4 cycles");
    fork
      reg_read(REG_CAPS, data);
      begin
        wait (cfg_req === 1'b1);
        #3.1;
        cfg_abort = 1;
        rst_cfg_n = 0;
        #(4 * cfg_period);
        rst_cfg_n = 1;
        cfg_abort = 0;
      end
    join
    reg_write(REG_MON_FILTER, 32'h4321);
    expect_reg(REG_MON_FILTER, '1, 32'h4321, "MON_FILTER after the minimum cfg_clk reset");

    // All three together at their own minimum lengths
    note("reset_min: all three resets together");
    background_traffic(200, 18);
    cycles(sys.random(40));
    assert_fclk_reset();
    rst_uclk_n = 0;
    sys.uclk_reset = 1;
    sys.uclk_reset_cycles = 0;
    rst_cfg_n = 0;
    fork
      begin
        #(8 * uclk_period);
        rst_uclk_n = 1;
        sys.uclk_reset = 0;
      end
      begin
        #(16 * fclk_period);
        release_fclk_reset();
      end
      begin
        #(4 * cfg_period);
        rst_cfg_n = 1;
      end
    join
    recover_fclk("all resets together");

    // cfg_clk reset swept across a register handshake
    note("reset_min: cfg_clk reset swept across a register handshake");
    for (int offset = 0; offset < 32; offset += 2) begin
      bit [31:0] before_mask;
      reg_read(REG_ERR_MASK, before_mask);
      fork
        reg_write(REG_ERR_MASK, offset);
        begin
          wait (cfg_req === 1'b1);
          cycles(offset);
          cfg_abort = 1;
          rst_cfg_n = 0;
          #(4 * cfg_period);
          rst_cfg_n = 1;
          cfg_abort = 0;
        end
      join
      reg_write(REG_MON_FILTER, 32'h100 + offset);
      expect_reg(REG_MON_FILTER, '1, 32'h100 + offset, "MON_FILTER after a swept cfg_clk reset");
      reg_read(REG_ERR_MASK, data);
      if (data != offset && data != before_mask)
        fail($sformatf("ERR_MASK reads 0x%08h after a write cut by a cfg_clk reset, expected %0d or the previous 0x%08h",
                       data, offset, before_mask));
    end
    reg_write(REG_ERR_MASK, 0);
    reg_write(REG_MON_FILTER, 0);

    // uclk reset swept across a memory command crossing
    note("reset_min: uclk reset swept across a memory command crossing");
    for (int offset = 0; offset < 12; offset++) begin
      Request r;
      r = request(offset, OP_RD_SHARED, line_at(offset % 2, 120 + offset, 9));
      wait_requests_sent();
      cycles(offset);
      pulse_uclk_reset(8 * uclk_period);
      settle("read across a uclk reset");
    end

    // fclk reset swept across a register handshake
    note("reset_min: fclk reset swept across a register handshake");
    for (int offset = 1; offset < 14; offset += 4) begin
      fork
        reg_read(REG_ID, data);
        begin
          wait (cfg_req === 1'b1);
          cycles(offset);
          assert_fclk_reset();
          #(16 * fclk_period);
          release_fclk_reset();
        end
      join
      check_abandoned(data, "ID read cut by an fclk reset");
      recover_fclk("fclk reset across a handshake");
    end
    background_traffic(300, 30);
    settle("traffic after the resets");
  endtask

  // Initialization after an fclk reset, with the enable bit left clear
  task automatic expect_disabled(string what);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
      if (polls > 200) begin
        fail({"STATUS bit 0 (initialization done) never set after the ", what});
        $finish;
      end
    end while (data[0] !== 1'b1);
    cycles(40);
    if (sys.credits_seen != 0)
      fail($sformatf("%0d request credits returned after the initialization that followed the %0s", sys.credits_seen,
                     what));
  endtask

  // Register access raised at an offset from the release of an fclk reset of minimum length. The request always
  // rises 0.3 ns after a cfg_clk edge, so it is taken a whole cycle later and each offset moves that edge against
  // the release.
  task automatic access_across_reset(bit write, real offset, output bit abandoned);
    bit [31:0] data;
    bit [31:0] status;
    real length;
    real request_time;
    string what;
    what = $sformatf("%0s raised %0.1f ns %0s the fclk release", write ? "CTRL write" : "ID read",
                     offset < 0 ? -offset : offset, offset < 0 ? "before" : "after");

    length = 16 * fclk_period;
    @(posedge cfg_clk);
    request_time = cfg_period * $ceil((length + offset) / cfg_period) + 0.3;
    fork
      begin
        #(request_time - offset - length);
        assert_fclk_reset();
        #(length);
        release_fclk_reset();
      end
      begin
        #(request_time);
        cfg_handshake(write, write ? REG_CTRL : REG_ID, write, data);
      end
    join

    // Read the outcome once the release is four cfg_clk cycles behind
    repeat (4) @(posedge cfg_clk);
    reg_read(REG_ERR_STATUS, status);
    abandoned = status[11];
    if (offset < 0) begin
      if (data != 0 || !abandoned)
        fail($sformatf("%0s returned 0x%08h with ACCESS_ABANDONED %0d; expected 0 with the bit set", what, data,
                       abandoned));
    end else if (offset > 4 * cfg_period) begin
      if (data != 32'h48410100 || abandoned)
        fail($sformatf("%0s returned 0x%08h with ACCESS_ABANDONED %0d; expected the ID with the bit clear", what, data,
                       abandoned));
    end else if (!(data == 32'h48410100 && !abandoned || data == 0 && abandoned))
      fail($sformatf("%0s returned 0x%08h with ACCESS_ABANDONED %0d; expected the ID with the bit clear or 0 with it set",
                     what, data, abandoned));
    reg_write(REG_ERR_STATUS, 32'h800);
    if (write)
      expect_reg(REG_CTRL, '1, 0, {"CTRL after the ", what});
    expect_disabled(what);
  endtask

  task automatic test_reset_access();
    real offsets[$];
    real last_abandoned;
    bit abandoned;
    settle("traffic before the register accesses");

    // Points 0.5 ns apart across the last cfg_clk cycle of the reset, and a few earlier ones
    offsets = '{-19.5, -17.0, -14.5, -12.0};
    for (int step = 20; step > 0; step--)
      offsets.push_back(-0.5 * step);

    note("reset_access: ID read raised at each point of an fclk reset");
    foreach (offsets[i])
      access_across_reset(0, offsets[i], abandoned);

    note("reset_access: CTRL write of 1 raised at each point of an fclk reset");
    foreach (offsets[i])
      access_across_reset(1, offsets[i], abandoned);

    // Either outcome within four cfg_clk cycles of the release, and a normal read after them
    note("reset_access: ID read raised after the fclk release");
    offsets.delete();
    for (int step = 0; step < 16; step++)
      offsets.push_back(2.5 * step);
    offsets.push_back(40.5);
    offsets.push_back(43.0);
    offsets.push_back(45.5);
    offsets.push_back(48.0);
    last_abandoned = -1.0;
    foreach (offsets[i]) begin
      access_across_reset(0, offsets[i], abandoned);
      if (abandoned)
        last_abandoned = offsets[i];
    end
    if (last_abandoned < 0)
      note("reset_access: every read raised after the release was performed");
    else
      note($sformatf("reset_access: reads raised up to %0.1f ns after the release were abandoned", last_abandoned));
    recover_fclk("register accesses across fclk resets");
  endtask

  // Counterexamples of the protocol and pipeline models, replayed
  task automatic test_model();
    bit [32:0] x;
    bit [32:0] victim;
    int seen;
    sys.store_percent = 100;

    // Upgrade of a sharer invalidates the owner without moving data, grant after the response
    note("model: Upgrade from the sharer of an Owned line, snoop credits starved");
    x = line_at(0, 100, 1);
    make_exclusive(1, x, 1);
    void'(request(0, OP_RD_SHARED, x));
    settle("Owned(1, 0)");
    sys.withhold_snoop_credits = 1;
    void'(request(0, OP_UPGRADE, x));
    cycles(150);
    sys.withhold_snoop_credits = 0;
    settle("Upgrade of the sharer");
    expect_state(x, DIR_EXCLUSIVE, "sharer upgraded");
    void'(request(2, OP_RD_SHARED, x));
    settle("read after the upgrade");

    // Coarse invalidation reaches agents whose Evict or WrBack completion is still in flight
    note("model: coarse invalidation while completions are in flight");
    x = line_at(1, 100, 1);
    make_exclusive(8, x, 1);
    void'(request(9, OP_RD_SHARED, x));
    void'(request(10, OP_RD_SHARED, x));
    void'(request(11, OP_RD_SHARED, x));
    void'(request(12, OP_RD_SHARED, x));
    settle("OwnedCoarse in group 1");
    sys.completion_delay_min = 120;
    sys.completion_delay_max = 120;
    void'(request(8, OP_WR_BACK, x));
    void'(request(10, OP_EVICT, x));
    cycles(30);
    void'(request(40, OP_RD_UNIQUE, x));
    settle("RdUnique behind completions in flight");
    sys.completion_delay_min = 1;
    sys.completion_delay_max = 4;

    // Victim entries with the table nearly full (R2)
    note("model: a read parks on a back-invalidation while the table is nearly full");
    fill_set(0, 101, 1, 20, 2);
    fill_set(1, 101, 1, 30, 2);
    sys.ready_low = 1;
    for (int i = 0; i < table_depth - 6; i++)
      void'(request(50 + i % 60, OP_RD_SHARED, line_at(i % 2, 110 + i / 2, 1)));
    cycles(300);
    sys.ready_low = 0;
    seen = sys.snoops_seen;
    void'(request(45, OP_RD_SHARED, line_at(0, 101, 20)));
    while (sys.snoops_seen == seen)
      @(posedge fclk);
    victim = sys.last_snoop_address;
    void'(request(46, OP_RD_SHARED, victim));
    void'(request(47, OP_RD_SHARED, line_at(1, 101, 20)));
    void'(request(48, OP_RD_SHARED, line_at(1, 101, 21)));
    settle("victims with the table nearly full");

    // Parked requests and a retry compete for the ways of one set
    note("model: retry against replays in one set");
    fill_set(0, 102, 1, 60, 0);
    for (int way = 0; way < 8; way++)
      sys.slow_agents[60 + way] = 1;
    for (int way = 0; way < 8; way++)
      void'(request(70 + way, OP_RD_SHARED, line_at(0, 102, 1 + way)));
    cycles(20);
    void'(request(90, OP_RD_SHARED, line_at(0, 102, 30)));
    cycles(10);
    sys.slow_agents = '0;
    for (int way = 0; way < 8; way++)
      void'(request(80 + way, OP_RD_SHARED, line_at(0, 102, 1 + way)));
    settle("retry against replays");
  endtask

  // Run
  initial begin
    #0.01;
    note($sformatf("test %0s, seed %0d, fclk period %0.4f ns", test, seed, fclk_period));
    test = tests[0];
    case (test)
      "collide": sys.snoop_depth = 16;
      "coarse": sys.snoop_depth = 2;
      "starve": begin
        sys.snoop_depth = 2;
        sys.completion_depth = 1;
      end
      default: ;
    endcase
    power_on_reset();
    if (test == "errors")
      check_registers();
    startup(test == "coarse" ? {28'h0, {100{1'b1}}} : '1, 5 + seed, 0);
    foreach (tests[i])
      case (tests[i])
        "workload": test_workload();
        "latency": test_latency();
        "collide": test_collide();
        "victims": test_victims();
        "coarse": test_coarse();
        "starve": test_starve();
        "errors": test_errors();
        "reset_fclk": test_reset_fclk();
        "reset_other": test_reset_other();
        "reset_min": test_reset_min();
        "reset_access": test_reset_access();
        "model": test_model();
        "random": test_random();
        default: fail($sformatf("unknown test %0s", tests[i]));
      endcase
    settle("end of run");
    cycles(20);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS idle at the end of the run");
    note($sformatf("%0d requests, %0d snoops, %0d completions, %0d memory commands, %0d back-invalidations, %0d reads checked",
                   sys.requests_sent, sys.snoops_seen, sys.completions_seen, sys.commands_seen, home.back_invalidations,
                   sys.reads_checked));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
