// Directory pipeline: RD, EC, DEC, ISSUE, WR

module dir_pipe
  import ha_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Initialization
  input  logic              init_active,
  input  logic [7:0]        init_set,

  // Launch from HEAD
  input  logic              launch,
  input  logic              read_launch,
  input  logic              launch_cfg,
  input  logic [5:0]        launch_index,
  input  logic [32:0]       launch_address,
  input  request_fields_t   launch_fields,

  // Sets and bank in use, for HEAD
  output logic [4:0]        stage_valid,
  output logic [8:0]        stage_set [5],
  output logic              write_valid,
  output logic              write_bank,
  output logic              row_a_busy,

  // Ways in flight in the set read
  output logic [8:0]        query_set,
  output logic [5:0]        query_index,
  input  logic [7:0]        query_ways,

  input  logic [127:0]      present,

  // Register-port read result
  output logic              dir_read_done,
  output logic [63:0]       dir_read_data,

  // Decision to the table
  output logic              issue_valid,
  output logic [5:0]        issue_index,
  output logic              issue_retry,
  output logic              issue_retry_for_entry,
  output plan_t             issue_plan,
  output logic              issue_way_valid,
  output logic [2:0]        issue_way,
  input  logic [5:0]        victim_index,
  input  logic              victim_available,
  output logic              victim_allocate,
  output logic [32:0]       victim_address,
  output logic [2:0]        victim_way,
  output logic              victim_walk,
  output logic              victim_memory,

  // First messages
  output logic              snoop_offer,
  output snoop_job_t        snoop_offer_job,
  output logic              memory_offer,
  output memory_command_t   memory_offer_command,
  output logic              completion_offer,
  output completion_t       completion_offer_message,

  // Payload rows written in ISSUE
  output logic              row_b_write,
  output logic [5:0]        row_b_index,
  output entry_t            row_b_entry,
  output logic              victim_row_a_write,
  output request_fields_t   victim_row_a_fields,

  // Injection and errors
  input  logic              launch_row_injected,
  input  logic              row_a_inject_armed,
  input  logic              row_b_inject_armed,
  input  logic              inject_armed,
  input  logic [63:0]       inject_bits,
  output logic              inject_used,
  output error_event_t      error,
  output logic              protocol_error
);

  // RD stage registers
  logic             rd_valid;
  logic             rd_cfg;
  logic [5:0]       rd_index;
  logic [32:0]      rd_address;
  request_fields_t  rd_fields;
  logic             rd_row_injected;

  // EC stage registers
  logic             ec_valid;
  logic             ec_cfg;
  logic [5:0]       ec_index;
  logic [32:0]      ec_address;
  request_fields_t  ec_fields;
  logic             ec_row_injected;
  logic [63:0]      ec_word [8];

  // DEC stage registers
  logic             dec_valid;
  logic [5:0]       dec_index;
  logic [32:0]      dec_address;
  request_fields_t  dec_fields;
  logic             dec_row_injected;
  entry_t           dec_entry [8];
  logic             dec_hit_any;
  logic             dec_need_way;
  logic             dec_victim_case;
  logic             dec_retry_ways;
  logic [2:0]       dec_read_way;
  logic [2:0]       dec_target_way;
  logic             dec_partner_ok;

  // ISSUE stage registers
  logic             iss_valid;
  logic [5:0]       iss_index;
  logic [32:0]      iss_address;
  request_fields_t  iss_fields;
  logic             iss_row_injected;
  plan_t            iss_plan;
  logic             iss_protocol_error;
  logic             iss_retry_ways;
  logic             iss_victim_case;
  logic             iss_target_valid;
  logic             iss_hit;
  logic [2:0]       iss_target_way;
  entry_t           iss_new_entry;
  entry_t           iss_partner_entry;
  logic             iss_partner_ok;
  entry_t           iss_read_entry;
  logic             iss_victim_walk;
  logic             iss_victim_memory;
  logic [127:0]     iss_first_mask;
  logic [1:0]       iss_first_opcode;
  logic             iss_first_grant;

  // WR stage registers
  logic             wr_valid;
  logic             wr_write;
  logic             wr_bank;
  logic [1:0]       wr_macro;
  logic [7:0]       wr_set;
  logic [127:0]     wr_row;

  logic [127:0]     macro_read [2][4];

  // Directory macros, bank by line address bit 0, ways 2m and 2m+1 in macro m
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      logic read;
      logic write;

      assign read = read_launch && launch_address[0] == 1'(bank);
      assign write = wr_write && wr_bank == 1'(bank) && wr_macro == 2'(macro);

      dir_ram u_dir_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (init_active || read || write),
        .write      (init_active || write),
        .address    (init_active ? init_set : (write ? wr_set : launch_address[8:1])),
        .write_data (wr_row),
        .read_data  (macro_read[bank][macro])
      );
    end
  end

  // HEAD to RD
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_launch) begin
      rd_cfg <= launch_cfg;
      rd_index <= launch_index;
      rd_address <= launch_address;
      rd_fields <= launch_fields;
      rd_row_injected <= launch_row_injected;
    end
  end

  // RD: select the bank and register the eight ways
  always_ff @(posedge clk) begin
    if (reset) begin
      ec_valid <= 1'b0;
    end else begin
      ec_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ec_cfg <= rd_cfg;
      ec_index <= rd_index;
      ec_address <= rd_address;
      ec_fields <= rd_fields;
      ec_row_injected <= rd_row_injected;
      for (int way = 0; way < 8; way++) begin
        ec_word[way] <= macro_read[rd_address[0]][way/2][(way%2)*64 +: 64];
      end
    end
  end

  // EC: correct the eight ways and compare tags
  logic [2:0]    hit_way;
  logic [2:0]    read_way;
  logic          read_request;
  logic          need_way;
  logic          victim_case;
  logic          retry_ways;
  logic [2:0]    target_way;
  logic          hit_any;
  logic [2:0]    free_way;
  logic          free_any;
  logic [2:0]    spare_way;
  logic          spare_any;
  logic [7:0]    spare_ways;
  entry_t      ec_entry [8];
  logic [6:0]  ec_syndrome [8];
  logic [7:0]  ec_corrected;
  logic [7:0]  ec_uncorrectable;
  logic [7:0]  ec_bad_state;
  logic [7:0]  ec_ok;
  logic [7:0]  ec_hit;
  logic [2:0]  error_way;

  for (genvar way = 0; way < 8; way++) begin : g_decode
    entry_t decoded;

    secded_decode #(.DATA(ENTRY_BITS), .CHECK(ENTRY_CHECK_BITS)) u_decode (
      .codeword      (ec_word[way]),
      .data          (decoded),
      .syndrome      (ec_syndrome[way]),
      .corrected     (ec_corrected[way]),
      .uncorrectable (ec_uncorrectable[way])
    );

    assign ec_entry[way] = decoded;
    assign ec_bad_state[way] = !ec_uncorrectable[way] && decoded.state > DIR_OWNED_COARSE;
    assign ec_ok[way] = !ec_uncorrectable[way] && !ec_bad_state[way] && decoded.state != DIR_INVALID;
    assign ec_hit[way] = ec_ok[way] && decoded.tag == ec_address[32:9];
  end

  assign query_set = ec_address[8:0];
  assign query_index = ec_index;

  // Log the first way in error
  always_comb begin
    error_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (ec_uncorrectable[way] || ec_bad_state[way] || ec_corrected[way]) begin
        error_way = 3'(way);
      end
    end
  end

  assign error.corrected = ec_valid && (|ec_corrected);
  assign error.uncorrectable = ec_valid && (|(ec_uncorrectable | ec_bad_state));
  assign error.log = log_word(LOG_DIRECTORY, ec_address[0], ec_address[8:1], error_way, ec_syndrome[error_way]);

  assign dir_read_done = ec_valid && ec_cfg;
  assign dir_read_data = ec_word[ec_index[2:0]];

  // Choose the way in EC, so DEC starts from registered selects
  always_comb begin
    hit_way = '0;
    free_way = '0;
    spare_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (ec_hit[way]) begin
        hit_way = 3'(way);
      end
      if (!ec_ok[way]) begin
        free_way = 3'(way);
      end
      if (spare_ways[way]) begin
        spare_way = 3'(way);
      end
    end
  end

  // Any valid way whose line has no transaction in flight can be a victim
  assign spare_ways = ec_ok & ~query_ways;
  assign hit_any = |ec_hit;
  assign free_any = !(&ec_ok);
  assign spare_any = |spare_ways;

  // Read the victim way on a miss in a full set
  assign read_way = victim_case ? spare_way : hit_way;

  // A read or Upgrade that misses takes a free way, else a victim, else waits for a way
  assign read_request = ec_fields.opcode == OP_RD_SHARED || ec_fields.opcode == OP_RD_UNIQUE
                        || ec_fields.opcode == OP_UPGRADE;
  assign need_way = read_request && !hit_any;
  assign victim_case = need_way && !free_any && spare_any;
  assign retry_ways = need_way && !free_any && !spare_any;

  always_comb begin
    if (need_way) begin
      target_way = free_any ? free_way : spare_way;
    end else begin
      target_way = hit_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= ec_valid && !ec_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_valid) begin
      dec_index <= ec_index;
      dec_address <= ec_address;
      dec_fields <= ec_fields;
      dec_row_injected <= ec_row_injected;
      for (int way = 0; way < 8; way++) begin
        dec_entry[way] <= ec_entry[way];
      end
      dec_hit_any <= hit_any;
      dec_need_way <= need_way;
      dec_victim_case <= victim_case;
      dec_retry_ways <= retry_ways;
      dec_read_way <= read_way;
      dec_target_way <= target_way;
      dec_partner_ok <= ec_ok[target_way ^ 3'd1];
    end
  end

  // DEC: hit or victim entry, and the messages
  entry_t        selected_entry;
  entry_t        hit_entry;
  entry_t        victim_entry;
  entry_t        exclusive_entry;
  entry_t        snoop_entry;
  logic [6:0]    requester;
  logic [2:0]    opcode;
  logic          owner_listed;
  logic          sharer_listed;
  logic          upgrade_in_place;
  logic          walk_candidate;
  logic          include_owner;
  logic [127:0]  walk_mask;
  logic          walk_any;
  logic [127:0]  owner_mask;
  plan_t         plan;
  entry_t        new_entry;
  logic          target_valid;
  logic          refused;

  assign requester = dec_fields.agent;
  assign opcode = dec_fields.opcode;

  // A miss in a full set reads the victim through the same way multiplexer as a hit
  assign selected_entry = dec_entry[dec_read_way];
  assign hit_entry = dec_hit_any ? selected_entry : '0;
  assign victim_entry = selected_entry;

  assign owner_listed = is_owner(hit_entry, requester);
  assign sharer_listed = is_sharer(hit_entry, requester);
  assign upgrade_in_place = (hit_entry.state == DIR_EXCLUSIVE && owner_listed)
                            || (hit_entry.state == DIR_SHARED && sharer_listed)
                            || (hit_entry.state == DIR_OWNED && (sharer_listed || owner_listed))
                            || (hit_entry.state == DIR_OWNED_COARSE && owner_listed);

  always_comb begin
    exclusive_entry = '0;
    exclusive_entry.tag = dec_address[32:9];
    exclusive_entry.state = DIR_EXCLUSIVE;
    exclusive_entry.owner = requester;
  end

  always_comb begin
    plan = '0;
    new_entry = hit_entry;
    target_valid = 1'b0;
    refused = 1'b0;
    walk_candidate = 1'b0;
    include_owner = 1'b0;

    if (opcode > OP_EVICT
        || ((opcode == OP_RD_SHARED || opcode == OP_RD_UNIQUE) && (owner_listed || sharer_listed))) begin
      plan.completion = 1'b1;
      plan.completion_opcode = CMP_ERROR;
      refused = 1'b1;
    end else if (opcode == OP_RD_SHARED) begin
      plan.ack = 1'b1;
      target_valid = dec_hit_any;
      if (!dec_hit_any) begin
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_READ_EXCLUSIVE;
        new_entry = exclusive_entry;
      end else if (hit_entry.state == DIR_EXCLUSIVE) begin
        plan.grant_snoop = 1'b1;
        new_entry.state = DIR_OWNED;
        new_entry.count = 2'd1;
        new_entry.sharers = {14'd0, requester};
      end else if (hit_entry.state == DIR_SHARED || hit_entry.state == DIR_SHARED_COARSE) begin
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_READ_SHARED;
        new_entry = add_sharer(hit_entry, requester);
      end else begin
        plan.grant_snoop = 1'b1;
        new_entry = add_sharer(hit_entry, requester);
      end
    end else if (opcode == OP_UPGRADE && upgrade_in_place) begin
      plan.ack = 1'b1;
      plan.completion = 1'b1;
      plan.completion_opcode = CMP_UPGRADE;
      target_valid = 1'b1;
      new_entry = exclusive_entry;
      walk_candidate = hit_entry.state != DIR_EXCLUSIVE;
      include_owner = 1'b1;
    end else if (opcode == OP_RD_UNIQUE || opcode == OP_UPGRADE) begin
      plan.ack = 1'b1;
      target_valid = dec_hit_any;
      new_entry = exclusive_entry;
      if (!dec_hit_any) begin
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_READ_EXCLUSIVE;
      end else if (hit_entry.state == DIR_EXCLUSIVE) begin
        plan.grant_snoop = 1'b1;
        plan.grant_snoop_unique = 1'b1;
      end else if (hit_entry.state == DIR_SHARED || hit_entry.state == DIR_SHARED_COARSE) begin
        walk_candidate = 1'b1;
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_READ_EXCLUSIVE;
      end else begin
        walk_candidate = 1'b1;
        plan.grant_snoop = 1'b1;
        plan.grant_snoop_unique = 1'b1;
      end
    end else if (opcode == OP_WR_BACK) begin
      plan.completion = 1'b1;
      if (owner_listed) begin
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_WRITE_REQUESTER;
        plan.completion_opcode = CMP_WR_BACK;
        target_valid = 1'b1;
        new_entry = remove_owner(hit_entry);
      end else begin
        plan.completion_opcode = CMP_STALE;
      end
    end else begin
      plan.completion = 1'b1;
      plan.completion_opcode = CMP_EVICT;
      if (owner_listed) begin
        target_valid = 1'b1;
        new_entry = remove_owner(hit_entry);
      end else if (sharer_listed) begin
        target_valid = 1'b1;
        new_entry = remove_sharer(hit_entry, requester);
      end
    end

    plan.walk_exclude_requester = 1'b1;
    plan.walk_include_owner = include_owner;
    plan.walk = walk_candidate && walk_any;
  end

  // Targets of the first snoop job: the victim's holders, the walk, or the owner
  assign snoop_entry = dec_victim_case ? victim_entry : hit_entry;
  assign walk_mask = holder_mask(snoop_entry, requester, !dec_victim_case, dec_victim_case || include_owner, present);
  assign walk_any = holders_left(snoop_entry, requester, !dec_victim_case, dec_victim_case || include_owner, present);

  always_comb begin
    owner_mask = '0;
    owner_mask[hit_entry.owner] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      iss_index <= dec_index;
      iss_address <= dec_address;
      iss_fields <= dec_fields;
      iss_row_injected <= dec_row_injected;
      iss_plan <= plan;
      iss_protocol_error <= refused;
      iss_retry_ways <= dec_retry_ways;
      iss_victim_case <= dec_victim_case;
      iss_target_valid <= target_valid || (dec_need_way && !dec_retry_ways);
      iss_target_way <= dec_target_way;
      iss_hit <= dec_hit_any;
      iss_new_entry <= new_entry;
      iss_partner_entry <= dec_entry[dec_target_way ^ 3'd1];
      iss_partner_ok <= dec_partner_ok;
      iss_read_entry <= snoop_entry;
      iss_victim_walk <= dec_victim_case && walk_any;
      iss_victim_memory <= dec_victim_case && (victim_entry.state == DIR_EXCLUSIVE
                                           || victim_entry.state == DIR_OWNED
                                           || victim_entry.state == DIR_OWNED_COARSE);
      iss_first_mask <= (plan.grant_snoop && !plan.walk && !dec_victim_case) ? owner_mask : walk_mask;
      iss_first_grant <= plan.grant_snoop && !plan.walk && !dec_victim_case;
      if (dec_victim_case || plan.walk) begin
        iss_first_opcode <= SNP_INVAL;
      end else begin
        iss_first_opcode <= plan.grant_snoop_unique ? SNP_UNIQUE : SNP_SHARED;
      end
    end
  end

  // ISSUE: take a victim entry or retry, then hand out the first messages
  logic go;
  logic deferred;
  logic [63:0] target_word;
  logic [63:0] partner_word;
  logic [63:0] injected_word;

  assign issue_valid = iss_valid;
  assign issue_index = iss_index;
  assign issue_retry = iss_retry_ways || (iss_victim_case && !victim_available);
  assign issue_retry_for_entry = !iss_retry_ways;
  assign issue_plan = iss_plan;
  // A line that is in the directory holds its way even when the row is not written
  assign issue_way_valid = iss_target_valid || iss_hit;
  assign issue_way = iss_target_way;
  assign go = iss_valid && !issue_retry;

  // The first messages bypass the payload rows, so a transaction whose row takes an injected
  // error sends them through the payload reader instead, where the error is checked and logged.
  assign deferred = iss_row_injected || row_b_inject_armed || (row_a_inject_armed && iss_victim_case);

  assign victim_allocate = go && iss_victim_case;
  assign victim_address = {iss_read_entry.tag, iss_address[8:0]};
  assign victim_way = iss_target_way;
  assign victim_walk = iss_victim_walk;
  assign victim_memory = iss_victim_memory;

  assign row_a_busy = iss_valid && iss_victim_case;
  assign victim_row_a_write = victim_allocate;
  assign victim_row_a_fields = iss_fields;

  assign row_b_write = go;
  assign row_b_index = iss_victim_case ? victim_index : iss_index;
  assign row_b_entry = iss_read_entry;

  assign protocol_error = go && iss_protocol_error;

  // First snoop job
  assign snoop_offer = go && !deferred
                       && (iss_victim_case ? iss_victim_walk : (iss_plan.walk || iss_plan.grant_snoop));
  assign snoop_offer_job.targets = iss_first_mask;
  assign snoop_offer_job.opcode = iss_first_opcode;
  assign snoop_offer_job.flush = iss_victim_memory;
  assign snoop_offer_job.owner = iss_read_entry.owner;
  assign snoop_offer_job.grant = iss_first_grant;
  assign snoop_offer_job.index = iss_victim_case ? victim_index : iss_index;
  assign snoop_offer_job.requester = iss_fields.agent;
  assign snoop_offer_job.tag = iss_fields.tag;
  assign snoop_offer_job.trace = iss_fields.trace;
  assign snoop_offer_job.address = iss_victim_case ? victim_address : iss_address;

  // Memory command and completion that need no invalidation first
  assign memory_offer = go && !deferred && iss_plan.memory && !iss_plan.walk;
  assign memory_offer_command.address = iss_address;
  assign memory_offer_command.trace = iss_fields.trace;
  assign memory_offer_command.nt = iss_fields.nt;
  assign memory_offer_command.qos = iss_fields.qos;
  assign memory_offer_command.grant = iss_plan.memory_kind == MEMORY_READ_EXCLUSIVE ? GRANT_EXCLUSIVE : GRANT_SHARED;
  assign memory_offer_command.index = iss_index;
  assign memory_offer_command.tag = iss_fields.tag;
  assign memory_offer_command.agent = iss_fields.agent;
  assign memory_offer_command.opcode = iss_plan.memory_kind == MEMORY_WRITE_REQUESTER ? MEM_WR : MEM_RD;

  assign completion_offer = go && !deferred && iss_plan.completion && !iss_plan.walk;
  assign completion_offer_message.home = '0;
  assign completion_offer_message.trace = iss_fields.trace;
  assign completion_offer_message.index = iss_index;
  assign completion_offer_message.tag = iss_fields.tag;
  assign completion_offer_message.agent = iss_fields.agent;
  assign completion_offer_message.opcode = iss_plan.completion_opcode;

  // Directory row with its check codes
  secded_encode #(.DATA(ENTRY_BITS), .CHECK(ENTRY_CHECK_BITS)) u_encode_target (
    .data     (iss_new_entry),
    .codeword (target_word)
  );

  secded_encode #(.DATA(ENTRY_BITS), .CHECK(ENTRY_CHECK_BITS)) u_encode_partner (
    .data     (iss_partner_ok ? iss_partner_entry : '0),
    .codeword (partner_word)
  );

  assign inject_used = go && iss_target_valid && inject_armed;
  assign injected_word = inject_used ? target_word ^ inject_bits : target_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      wr_write <= 1'b0;
    end else begin
      wr_valid <= iss_valid;
      wr_write <= go && iss_target_valid;
    end
  end

  // Clear the row during initialization, so every macro writes it as the Invalid entry
  always_ff @(posedge clk) begin
    if (init_active) begin
      wr_row <= '0;
    end else if (iss_valid) begin
      wr_row <= iss_target_way[0] ? {injected_word, partner_word} : {partner_word, injected_word};
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      wr_bank <= iss_address[0];
      wr_set <= iss_address[8:1];
      wr_macro <= iss_target_way[2:1];
    end
  end

  // Sets in flight, for HEAD
  assign stage_valid = {wr_valid, iss_valid, dec_valid, ec_valid, rd_valid};
  assign stage_set[0] = rd_address[8:0];
  assign stage_set[1] = ec_address[8:0];
  assign stage_set[2] = dec_address[8:0];
  assign stage_set[3] = iss_address[8:0];
  assign stage_set[4] = {wr_set, wr_bank};
  assign write_valid = wr_write;
  assign write_bank = wr_bank;

endmodule
