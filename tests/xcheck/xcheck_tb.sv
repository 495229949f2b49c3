// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  // Clocks
  logic fclk = 1'b0;
  logic uclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.625 fclk = !fclk;
  always #0.7143 uclk = !uclk;
  always #5 cfg_clk = !cfg_clk;

  // Every other input starts unknown
  logic        rst_fclk_n;
  logic        rst_uclk_n;
  logic        rst_cfg_n;
  logic        mesh_req_valid;
  logic [71:0] mesh_req_data;
  logic        mesh_rsp_valid;
  logic [31:0] mesh_rsp_data;
  logic        mesh_snp_credit;
  logic        mesh_cmp_credit;
  logic        mc_cmd_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;

  logic        mesh_req_credit;
  logic        mesh_snp_valid;
  logic [63:0] mesh_snp_data;
  logic        mesh_cmp_valid;
  logic [31:0] mesh_cmp_data;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic [15:0] scan_out;

  ha_slice dut (
    .fclk            (fclk),
    .uclk            (uclk),
    .cfg_clk         (cfg_clk),
    .scan_clk        (scan_clk),
    .rst_fclk_n      (rst_fclk_n),
    .rst_uclk_n      (rst_uclk_n),
    .rst_cfg_n       (rst_cfg_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_credit (mesh_req_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_snp_valid  (mesh_snp_valid),
    .mesh_snp_data   (mesh_snp_data),
    .mesh_snp_credit (mesh_snp_credit),
    .mesh_cmp_valid  (mesh_cmp_valid),
    .mesh_cmp_data   (mesh_cmp_data),
    .mesh_cmp_credit (mesh_cmp_credit),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_data     (mc_cmd_data),
    .mc_cmd_ready    (mc_cmd_ready),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_irq         (cfg_irq),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Check items
  localparam int REQ_CREDIT = 0;
  localparam int SNP_VALID = 1;
  localparam int CMP_VALID = 2;
  localparam int CMD_VALID = 3;
  localparam int CFG_ACK = 4;
  localparam int CFG_IRQ = 5;
  localparam int SNP_DATA = 6;
  localparam int CMP_DATA = 7;
  localparam int CMD_DATA = 8;
  localparam int CFG_RDATA = 9;
  localparam int INIT_DONE = 10;
  localparam int START_CREDITS = 11;
  localparam int TRAFFIC = 12;
  localparam int ITEMS = 13;

  string item_name [ITEMS];
  int    samples [ITEMS];
  int    misses [ITEMS];
  real   first_miss [ITEMS];

  initial begin
    item_name[REQ_CREDIT] = "mesh_req_credit known";
    item_name[SNP_VALID] = "mesh_snp_valid known";
    item_name[CMP_VALID] = "mesh_cmp_valid known";
    item_name[CMD_VALID] = "mc_cmd_valid known";
    item_name[CFG_ACK] = "cfg_ack known";
    item_name[CFG_IRQ] = "cfg_irq known";
    item_name[SNP_DATA] = "mesh_snp_data known while valid";
    item_name[CMP_DATA] = "mesh_cmp_data known while valid";
    item_name[CMD_DATA] = "mc_cmd_data known while valid";
    item_name[CFG_RDATA] = "cfg_rdata known while cfg_ack";
    item_name[INIT_DONE] = "STATUS initialization done";
    item_name[START_CREDITS] = "eight request credits after enable";
    item_name[TRAFFIC] = "memory command, snoop and completion";
    for (int item = 0; item < ITEMS; item++) begin
      samples[item] = 0;
      misses[item] = 0;
    end
  end

  // Record one sample of an item
  task automatic sample(input int item, input logic known);
    samples[item] += 1;
    if (!known) begin
      if (misses[item] == 0) begin
        first_miss[item] = $realtime;
      end
      if (misses[item] < 5) begin
        $display("error: %0.3f ns %s fails", $realtime, item_name[item]);
      end
      misses[item] += 1;
    end
  endtask

  // Sample each domain at its falling edge, once its outputs have settled
  logic fclk_check = 1'b0;
  logic uclk_check = 1'b0;
  logic cfg_check = 1'b0;

  int credits_seen = 0;
  int snoops_seen = 0;
  int completions_seen = 0;
  int commands_seen = 0;
  logic [63:0] last_snoop;
  logic [31:0] last_completion;
  logic [63:0] last_command;

  always @(negedge fclk) begin
    if (fclk_check) begin
      sample(REQ_CREDIT, !$isunknown(mesh_req_credit));
      sample(SNP_VALID, !$isunknown(mesh_snp_valid));
      sample(CMP_VALID, !$isunknown(mesh_cmp_valid));
      if (mesh_snp_valid === 1'b1) begin
        sample(SNP_DATA, !$isunknown(mesh_snp_data));
        last_snoop = mesh_snp_data;
        snoops_seen += 1;
      end
      if (mesh_cmp_valid === 1'b1) begin
        sample(CMP_DATA, !$isunknown(mesh_cmp_data));
        last_completion = mesh_cmp_data;
        completions_seen += 1;
      end
      if (mesh_req_credit === 1'b1) begin
        credits_seen += 1;
      end
    end
  end

  // The bench holds mc_cmd_ready steady, so each sampled valid cycle is one command
  always @(negedge uclk) begin
    if (uclk_check) begin
      sample(CMD_VALID, !$isunknown(mc_cmd_valid));
      if (mc_cmd_valid === 1'b1) begin
        sample(CMD_DATA, !$isunknown(mc_cmd_data));
        if (mc_cmd_ready === 1'b1) begin
          last_command = mc_cmd_data;
          commands_seen += 1;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_check) begin
      sample(CFG_ACK, !$isunknown(cfg_ack));
      sample(CFG_IRQ, !$isunknown(cfg_irq));
      if (cfg_ack === 1'b1) begin
        sample(CFG_RDATA, !$isunknown(cfg_rdata));
      end
    end
  end

  // Print the items and stop
  task automatic finish_run();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (samples[item] == 0) begin
        $display("FAIL %s: never sampled", item_name[item]);
        failed += 1;
      end else if (misses[item] != 0) begin
        $display("FAIL %s: %0d of %0d samples, first at %0.3f ns", item_name[item], misses[item],
                 samples[item], first_miss[item]);
        failed += 1;
      end else begin
        $display("PASS %s: %0d samples", item_name[item], samples[item]);
        passed += 1;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Stop a hung run
  initial begin
    #20000;
    $display("error: %0.3f ns time-out", $realtime);
    sample(TRAFFIC, 1'b0);
    finish_run();
  end

  // Register access, four-phase
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic timed_out);
    int waited;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'bx;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(posedge cfg_clk);
      #1;
      waited += 1;
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 16'bx;
    cfg_wdata = 32'bx;
    while (cfg_ack !== 1'b0 && waited < 100) begin
      @(posedge cfg_clk);
      #1;
      waited += 1;
    end
    timed_out = waited >= 100;
  endtask

  // Wait for the next message on one output channel, in fclk cycles
  localparam int COMMAND = 0;
  localparam int SNOOP = 1;
  localparam int COMPLETION = 2;

  function automatic int seen(input int channel);
    case (channel)
      COMMAND: return commands_seen;
      SNOOP: return snoops_seen;
      default: return completions_seen;
    endcase
  endfunction

  task automatic wait_message(input int channel, output logic timed_out);
    int target;
    int waited;
    target = seen(channel) + 1;
    waited = 0;
    while (seen(channel) < target && waited < 200) begin
      @(posedge fclk);
      waited += 1;
    end
    timed_out = seen(channel) < target;
  endtask

  // Send one request flit
  task automatic send_request(input logic [2:0] opcode, input logic [6:0] agent, input logic [7:0] tag,
                              input logic [32:0] address);
    @(posedge fclk);
    #0.1;
    mesh_req_valid = 1'b1;
    mesh_req_data = {address, 6'd0, 9'd0, 1'b0, 1'b0, 4'd0, tag, agent, opcode};
    @(posedge fclk);
    #0.1;
    mesh_req_valid = 1'b0;
    mesh_req_data = 72'bx;
  endtask

  // Encode one response with the (32,26) code and send it
  task automatic send_response(input logic kind, input logic [5:0] index, input logic [6:0] agent,
                               input logic [7:0] tag, input logic [1:0] state, input logic forwarded);
    logic [25:0] message;
    logic [5:0]  check;
    int          data_bit;
    message = {1'b0, forwarded, state, tag, agent, index, kind};
    check = '0;
    data_bit = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int column = 1; column < 64; column++) begin
        if ($countones(column[5:0]) == weight && data_bit < 26) begin
          if (message[data_bit]) begin
            check ^= column[5:0];
          end
          data_bit += 1;
        end
      end
    end
    @(posedge fclk);
    #0.1;
    mesh_rsp_valid = 1'b1;
    mesh_rsp_data = {check, message};
    @(posedge fclk);
    #0.1;
    mesh_rsp_valid = 1'b0;
    mesh_rsp_data = 32'bx;
  endtask

  // Sequence
  localparam logic [32:0] LINE_A = 33'h0_0001_2344;
  localparam logic [32:0] LINE_B = 33'h0_0003_0010;

  logic [31:0] read_data;
  logic        timed_out;
  logic [5:0]  index;
  int          polls;
  real         assert_time;
  real         last_release;

  initial begin
    $display("xcheck: power-up with every input but the clocks unknown");
    $display("xcheck: scan_out is left out, because it carries nothing while scan_en is 0");
    #2;

    // Assert every reset with the channels idle and the data unknown
    scan_mode = 1'b0;
    scan_en = 1'b0;
    mesh_req_valid = 1'b0;
    mesh_rsp_valid = 1'b0;
    mesh_snp_credit = 1'b0;
    mesh_cmp_credit = 1'b0;
    mc_cmd_ready = 1'b0;
    cfg_req = 1'b0;
    rst_fclk_n = 1'b0;
    rst_uclk_n = 1'b0;
    rst_cfg_n = 1'b0;
    assert_time = $realtime;
    $display("xcheck: %0.3f ns resets asserted, scan_mode and scan_en 0", $realtime);

    // Release each reset after its minimum length; check each domain from its fourth edge
    fork
      begin
        #20.0;
        rst_fclk_n = 1'b1;
        $display("xcheck: %0.3f ns rst_fclk_n released after 16 fclk cycles", $realtime);
      end
      begin
        #11.4288;
        rst_uclk_n = 1'b1;
        $display("xcheck: %0.3f ns rst_uclk_n released after 8 uclk cycles", $realtime);
      end
      begin
        #40.0;
        rst_cfg_n = 1'b1;
        $display("xcheck: %0.3f ns rst_cfg_n released after 4 cfg_clk cycles", $realtime);
      end
      begin
        repeat (4) @(posedge fclk);
        fclk_check = 1'b1;
      end
      begin
        repeat (4) @(posedge uclk);
        uclk_check = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        cfg_check = 1'b1;
      end
    join
    last_release = $realtime;

    // Hold the mesh and memory channels idle through directory initialization,
    // while software polls STATUS bit 0 as it would after a reset
    $display("xcheck: checking 300 fclk cycles after the last release");
    fork
      begin
        repeat (300) @(posedge fclk);
      end
      begin
        repeat (8) @(posedge cfg_clk);
        polls = 0;
        read_data = 32'd0;
        timed_out = 1'b0;
        while (read_data[0] !== 1'b1 && !timed_out && polls < 100) begin
          cfg_access(1'b0, 16'h003, 32'd0, read_data, timed_out);
          polls += 1;
        end
        sample(INIT_DONE, read_data[0] === 1'b1);
        $display("xcheck: %0.3f ns STATUS read %h after %0d polls", $realtime, read_data, polls);
      end
    join
    $display("xcheck: %0.3f ns window ends after %0d fclk, %0d uclk and %0d cfg_clk samples", $realtime,
             samples[REQ_CREDIT], samples[CMD_VALID], samples[CFG_ACK]);
    if (samples[INIT_DONE] == 0 || misses[INIT_DONE] != 0) begin
      finish_run();
    end

    // Return the mesh stop's buffers and let the memory controller take commands
    repeat (4) begin
      @(posedge fclk);
      #0.1;
      mesh_snp_credit = 1'b1;
      mesh_cmp_credit = 1'b1;
      @(posedge fclk);
      #0.1;
      mesh_snp_credit = 1'b0;
      mesh_cmp_credit = 1'b0;
    end
    mc_cmd_ready = 1'b1;

    // Set CTRL.enable and count the request credits
    credits_seen = 0;
    cfg_access(1'b1, 16'h002, 32'd1, read_data, timed_out);
    if (timed_out) begin
      $display("error: %0.3f ns CTRL write not acknowledged", $realtime);
    end
    $display("xcheck: %0.3f ns CTRL.enable set", $realtime);
    repeat (64) @(posedge fclk);
    sample(START_CREDITS, credits_seen == 8);
    $display("xcheck: %0.3f ns %0d request credits returned", $realtime, credits_seen);

    // Read a line from Invalid, then acknowledge its data
    $display("xcheck: RdShared from agent 5");
    send_request(3'd0, 7'd5, 8'h21, LINE_A);
    wait_message(COMMAND, timed_out);
    if (timed_out || last_command[1:0] !== 2'd0 || last_command[8:2] !== 7'd5) begin
      $display("error: %0.3f ns no MemRd for agent 5, last command %h", $realtime, last_command);
      sample(TRAFFIC, 1'b0);
      finish_run();
    end
    index = last_command[22:17];
    $display("xcheck: %0.3f ns MemRd %h, index %0d", $realtime, last_command, index);
    send_response(1'b1, index, 7'd5, 8'h21, 2'd0, 1'b0);

    // Take the line unique from another agent, which snoops the owner
    $display("xcheck: RdUnique from agent 9");
    send_request(3'd1, 7'd9, 8'h22, LINE_A);
    wait_message(SNOOP, timed_out);
    if (timed_out || last_snoop[1:0] !== 2'd1 || last_snoop[8:2] !== 7'd5) begin
      $display("error: %0.3f ns no SnpUnique to agent 5, last snoop %h", $realtime, last_snoop);
      sample(TRAFFIC, 1'b0);
      finish_run();
    end
    index = last_snoop[29:24];
    $display("xcheck: %0.3f ns SnpUnique %h, index %0d", $realtime, last_snoop, index);
    send_response(1'b0, index, 7'd5, 8'h22, 2'd0, 1'b1);
    send_response(1'b1, index, 7'd9, 8'h22, 2'd0, 1'b0);

    // Evict a line that the directory does not hold
    $display("xcheck: Evict from agent 20");
    send_request(3'd4, 7'd20, 8'h23, LINE_B);
    wait_message(COMPLETION, timed_out);
    if (timed_out || last_completion[2:0] !== 3'd3 || last_completion[9:3] !== 7'd20) begin
      $display("error: %0.3f ns no CompEvict for agent 20, last completion %h", $realtime, last_completion);
      sample(TRAFFIC, 1'b0);
      finish_run();
    end
    $display("xcheck: %0.3f ns CompEvict %h", $realtime, last_completion);

    // Let the slice go idle, then read STATUS and ERR_STATUS
    repeat (100) @(posedge fclk);
    cfg_access(1'b0, 16'h003, 32'd0, read_data, timed_out);
    $display("xcheck: %0.3f ns STATUS read %h", $realtime, read_data);
    sample(TRAFFIC, !timed_out && read_data[2:0] === 3'b111);
    cfg_access(1'b0, 16'h010, 32'd0, read_data, timed_out);
    $display("xcheck: %0.3f ns ERR_STATUS read %h", $realtime, read_data);
    sample(TRAFFIC, !timed_out && read_data === 32'd0);
    finish_run();
  end

endmodule
