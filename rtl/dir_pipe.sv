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
  logic [3:0]       rd_bank;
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
  logic [8:0]       ec_query_set;
  logic [63:0]      ec_word [8];
  logic [6:0]       ec_syndrome [8];
  logic [3:0]       ec_state_ok [8];
  logic [15:0]      ec_group_others;
  logic [15:0]      ec_group_single;
  logic [2:0]       ec_group_member [16];

  // DEC stage registers
  logic             dec_valid;
  logic [5:0]       dec_index;
  logic [32:0]      dec_address;
  request_fields_t  dec_fields;
  logic             dec_row_injected;
  logic [7:0]       dec_hit_select;
  logic [7:0]       dec_owner_listed;
  logic [7:0]       dec_owner_other;
  logic [7:0]       dec_sharer_listed;
  logic [7:0]       dec_in_place;
  logic [7:0]       dec_grant;
  logic [7:0]       dec_grant_unique;
  logic [7:0]       dec_walk_with_owner;
  logic [7:0]       dec_walk_candidate;
  logic [7:0]       dec_found_with_owner;
  logic [7:0]       dec_found_without_owner;
  logic             dec_free_any;
  logic [7:0]       dec_free_select;
  logic [7:0]       dec_spare_select;
  entry_t           dec_way_entry [8];
  logic [7:0]       dec_way_ok;
  logic [15:0]      dec_requester_group;
  logic [7:0]       dec_requester_member;
  logic             dec_hit_any;
  logic             dec_spare_any;
  logic             dec_set_full;
  logic             dec_corrected_error;
  logic             dec_uncorrectable_error;
  logic [30:0]      dec_error_log;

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

  // The bank multiplexer has select registers of its own, so that its load stays off the
  // set compare in HEAD, which reads rd_address. Each directory pair has its own copy,
  // because the pairs stand apart along the south edge and one select would span them all.
  always_ff @(posedge clk) begin
    if (read_launch) begin
      rd_bank <= {4{launch_address[0]}};
      rd_cfg <= launch_cfg;
      rd_index <= launch_index;
      rd_address <= launch_address;
      rd_fields <= launch_fields;
      rd_row_injected <= launch_row_injected;
    end
  end

  // RD: select the bank, and register the eight ways with their syndromes
  logic [63:0] rd_word [8];
  logic [6:0]  rd_syndrome [8];
  logic [3:0]  rd_state_ok [8];
  logic [15:0] rd_group_others;
  logic [15:0] rd_group_single;
  logic [2:0]  rd_group_member [16];

  for (genvar way = 0; way < 8; way++) begin : g_check
    // Only the check bits of the recomputed code word, and the stored state, are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] check_word;
    entry_t      stored;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_word[way] = macro_read[rd_bank[way/2]][way/2][(way%2)*64 +: 64];

    secded_encode #(.DATA(ENTRY_BITS), .CHECK(ENTRY_CHECK_BITS)) u_check (
      .data     (rd_word[way][ENTRY_BITS-1:0]),
      .codeword (check_word)
    );

    assign rd_syndrome[way] = check_word[63:ENTRY_BITS] ^ rd_word[way][63:ENTRY_BITS];

    // Tell whether the state is a valid one as stored, and with state bit 0, 1 or 2 corrected
    assign stored = rd_word[way][ENTRY_BITS-1:0];

    for (genvar choice = 0; choice < 4; choice++) begin : g_state
      logic [2:0] state;

      assign state = stored.state ^ 3'((1 << choice) >> 1);
      assign rd_state_ok[way][choice] = state != DIR_INVALID && state <= DIR_OWNED_COARSE;
    end
  end

  // Tell whether more than one bit of eight is set
  function automatic logic many_of_eight(logic [7:0] bits);
    logic [3:0] pair_any;
    logic [3:0] pair_both;
    for (int index = 0; index < 4; index++) begin
      pair_any[index] = bits[2*index] || bits[2*index+1];
      pair_both[index] = bits[2*index] && bits[2*index+1];
    end
    return (|pair_both) || (pair_any[0] && (|pair_any[3:1])) || (pair_any[1] && (|pair_any[3:2]))
           || (pair_any[2] && pair_any[3]);
  endfunction

  // For each group of a coarse vector: whether present agents other than the requester are
  // in it, whether exactly one is, and which one. EC tests the walk of every way with them.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] others;
      others = present[group*8 +: 8];
      if (rd_fields.agent[6:3] == 4'(group)) begin
        others[rd_fields.agent[2:0]] = 1'b0;
      end
      rd_group_others[group] = |others;
      rd_group_single[group] = rd_group_others[group] && !many_of_eight(others);

      // Encode the member, which is used only when it is the single one
      rd_group_member[group] = {|(others & 8'hF0), |(others & 8'hCC), |(others & 8'hAA)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ec_valid <= 1'b0;
    end else begin
      ec_valid <= rd_valid;
    end
  end

  // The table's way query has a set register of its own, to keep its load off HEAD's set compare
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ec_cfg <= rd_cfg;
      ec_index <= rd_index;
      ec_address <= rd_address;
      ec_query_set <= rd_address[8:0];
      ec_fields <= rd_fields;
      ec_row_injected <= rd_row_injected;
      for (int way = 0; way < 8; way++) begin
        ec_word[way] <= rd_word[way];
        ec_syndrome[way] <= rd_syndrome[way];
        ec_state_ok[way] <= rd_state_ok[way];
      end
      ec_group_others <= rd_group_others;
      ec_group_single <= rd_group_single;
      for (int group = 0; group < GROUPS; group++) begin
        ec_group_member[group] <= rd_group_member[group];
      end
    end
  end

  // EC: correct the eight ways and compare tags
  logic                   hit_any;
  logic                   free_any;
  logic                   spare_any;
  logic [7:0]             spare_ways;
  logic [7:0]             hit_select;
  logic [15:0]            ec_requester_group;
  logic [7:0]             ec_requester_member;
  entry_t                 ec_entry [8];
  logic [7:0]             ec_corrected;
  logic [7:0]             ec_uncorrectable;
  logic [7:0]             ec_bad_state;
  logic [7:0]             ec_error;
  logic [7:0]             ec_ok;
  logic [7:0]             ec_hit;
  logic [7:0]             ec_owner_listed;
  logic [7:0]             ec_owner_other;
  logic [7:0]             ec_sharer_listed;
  logic [7:0]             ec_in_place;
  logic [7:0]             ec_grant;
  logic [7:0]             ec_grant_unique;
  logic [7:0]             ec_walk_with_owner;
  logic [7:0]             ec_walk_candidate;
  logic [7:0]             ec_found_with_owner;
  logic [7:0]             ec_found_without_owner;
  logic [7:0]             free_select;
  logic [7:0]             spare_select;
  logic [2:0]             error_way;

  // First snoop of a hit: a grant to the owner, SnpUnique when unique, and a walk of the other
  // holders, which takes the owner as well for an Upgrade in place
  typedef struct packed {
    logic in_place;
    logic grant;
    logic snoop_unique;
    logic walk;
    logic with_owner;
  } snoop_choice_t;

  function automatic snoop_choice_t snoop_choice(
    logic [2:0] opcode,
    logic [2:0] state,
    logic owner_listed,
    logic sharer_listed
  );
    snoop_choice_t choice;

    choice = '0;
    choice.in_place = (state == DIR_EXCLUSIVE && owner_listed)
                      || (state == DIR_SHARED && sharer_listed)
                      || (state == DIR_OWNED && (sharer_listed || owner_listed))
                      || (state == DIR_OWNED_COARSE && owner_listed);

    // A refused read, a write-back and an eviction send no snoop
    if (opcode == OP_RD_SHARED && !owner_listed && !sharer_listed) begin
      choice.grant = state != DIR_SHARED && state != DIR_SHARED_COARSE;
    end else if (opcode == OP_UPGRADE && choice.in_place) begin
      choice.walk = state != DIR_EXCLUSIVE;
      choice.with_owner = 1'b1;
    end else if ((opcode == OP_RD_UNIQUE && !owner_listed && !sharer_listed) || opcode == OP_UPGRADE) begin
      choice.grant = state != DIR_SHARED && state != DIR_SHARED_COARSE;
      choice.snoop_unique = state != DIR_SHARED && state != DIR_SHARED_COARSE;
      choice.walk = state != DIR_EXCLUSIVE;
    end
    return choice;
  endfunction

  for (genvar way = 0; way < 8; way++) begin : g_decode
    logic [ENTRY_BITS-1:0] flip;
    entry_t                decoded;
    entry_t                stored;
    logic                  state_ok;
    logic                  owned;
    logic                  precise;
    logic                  coarse;
    logic                  owner_alone;
    logic [15:0]           owner_group;
    logic [15:0]           groups_found;
    logic [15:0]           member_match;
    logic                  found_with_owner;
    logic                  found_without_owner;
    snoop_choice_t         choice;
    logic [2:0]            pointer_used;
    logic [2:0]            pointer_requester;

    // Decode the syndrome from RD alone. With its data bits at zero, the decoder's data
    // output is the mask of the bit to correct.
    /* verilator lint_off PINCONNECTEMPTY */
    secded_decode #(.DATA(ENTRY_BITS), .CHECK(ENTRY_CHECK_BITS)) u_decode (
      .codeword      ({ec_syndrome[way], ENTRY_BITS'(0)}),
      .data          (flip),
      .syndrome      (),
      .corrected     (ec_corrected[way]),
      .uncorrectable (ec_uncorrectable[way])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign stored = ec_word[way][ENTRY_BITS-1:0];
    assign decoded = stored ^ flip;
    assign ec_entry[way] = decoded;
    assign ec_error[way] = (|ec_syndrome[way]) || stored.state > DIR_OWNED_COARSE;
    assign ec_bad_state[way] = !ec_uncorrectable[way] && decoded.state > DIR_OWNED_COARSE;

    // The corrected state is valid as RD found for the state bit that the syndrome corrects
    always_comb begin
      if (flip[24]) begin
        state_ok = ec_state_ok[way][1];
      end else if (flip[25]) begin
        state_ok = ec_state_ok[way][2];
      end else if (flip[26]) begin
        state_ok = ec_state_ok[way][3];
      end else begin
        state_ok = ec_state_ok[way][0];
      end
    end

    assign ec_ok[way] = !ec_uncorrectable[way] && state_ok;
    assign ec_hit[way] = ec_ok[way] && decoded.tag == ec_address[32:9];

    // Compare the requester with the owner and the sharer pointers of every way, so that
    // DEC only selects the results of the hit way
    assign owned = decoded.state == DIR_EXCLUSIVE || decoded.state == DIR_OWNED
                   || decoded.state == DIR_OWNED_COARSE;
    assign precise = decoded.state == DIR_SHARED || decoded.state == DIR_OWNED;
    assign pointer_used = {decoded.count > 2'd2, decoded.count > 2'd1, decoded.count > 2'd0};
    assign pointer_requester = {decoded.sharers[20:14] == ec_fields.agent,
                                decoded.sharers[13:7] == ec_fields.agent,
                                decoded.sharers[6:0] == ec_fields.agent};
    assign ec_owner_listed[way] = owned && decoded.owner == ec_fields.agent;
    assign ec_owner_other[way] = owned && decoded.owner != ec_fields.agent;
    assign ec_sharer_listed[way] = precise && (|(pointer_used & pointer_requester));

    // Tell whether the walk of a hit on this way finds anyone, with the owner and without,
    // as holders_left in the package. A coarse group counts when it holds a present agent
    // other than the requester, and other than the owner when the owner is left out.
    assign coarse = decoded.state == DIR_SHARED_COARSE || decoded.state == DIR_OWNED_COARSE;
    assign groups_found = decoded.sharers[15:0] & ec_group_others;
    always_comb begin
      owner_group = '0;
      owner_group[decoded.owner[6:3]] = 1'b1;
      for (int group = 0; group < GROUPS; group++) begin
        member_match[group] = ec_group_member[group] == decoded.owner[2:0];
      end
    end

    assign owner_alone = |(owner_group & ec_group_single & member_match);

    assign found_with_owner = ec_owner_other[way] || (precise && (|(pointer_used & ~pointer_requester)))
                              || (coarse && (|groups_found));
    assign found_without_owner = (precise && (|(pointer_used & ~pointer_requester)))
                                 || (coarse && ((|(groups_found & ~owner_group))
                                                || ((|(groups_found & owner_group)) && !(owned && owner_alone))));

    // The snoops of a hit on this way, decided ahead
    assign choice = snoop_choice(ec_fields.opcode, decoded.state, ec_owner_listed[way], ec_sharer_listed[way]);
    assign ec_in_place[way] = choice.in_place;
    assign ec_grant[way] = choice.grant;
    assign ec_grant_unique[way] = choice.snoop_unique;
    assign ec_walk_with_owner[way] = choice.with_owner;
    assign ec_walk_candidate[way] = choice.walk;
    assign ec_found_with_owner[way] = found_with_owner;
    assign ec_found_without_owner[way] = found_without_owner;
  end

  assign query_set = ec_query_set;
  assign query_index = ec_index;

  // Log the first way in error. A way is in error when its syndrome is not zero, or else
  // when its stored state is not a valid one, which then needs no correction to tell.
  always_comb begin
    error_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (ec_error[way]) begin
        error_way = 3'(way);
      end
    end
  end

  assign dir_read_done = ec_valid && ec_cfg;
  assign dir_read_data = ec_word[ec_index[2:0]];

  // Any valid way whose line has no transaction in flight can be a victim
  assign spare_ways = ec_ok & ~query_ways;
  assign hit_any = |ec_hit;
  assign free_any = !(&ec_ok);
  assign spare_any = |spare_ways;

  // Lowest hit, free and spare way, one-hot. DEC picks the target way from them, so that
  // the table's late answer about ways in flight only reaches a register here.
  for (genvar way = 0; way < 8; way++) begin : g_select
    localparam logic [7:0] BELOW = 8'((1 << way) - 1);

    assign hit_select[way] = ec_hit[way] && !(|(ec_hit & BELOW));
    assign free_select[way] = !ec_ok[way] && &(ec_ok | ~BELOW);
    assign spare_select[way] = spare_ways[way] && !(|(spare_ways & BELOW));
  end

  // Decode the requester for the snoop walk in two halves, group and member
  always_comb begin
    ec_requester_group = '0;
    ec_requester_member = '0;
    ec_requester_group[ec_fields.agent[6:3]] = 1'b1;
    ec_requester_member[ec_fields.agent[2:0]] = 1'b1;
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
      dec_requester_group <= ec_requester_group;
      dec_requester_member <= ec_requester_member;
      dec_hit_any <= hit_any;
      dec_free_any <= free_any;
      dec_spare_any <= spare_any;
      dec_set_full <= (ec_fields.opcode == OP_RD_SHARED || ec_fields.opcode == OP_RD_UNIQUE
                       || ec_fields.opcode == OP_UPGRADE) && !free_any;
      dec_free_select <= free_select;
      dec_spare_select <= spare_select;
    end
  end

  // Keep every way for the hit, the victim and the partner. The hit select, the valid ways
  // and the requester compares load in every cycle, which keeps the enable's multiplexer
  // off EC's slowest paths. DEC reads them only while dec_valid is set.
  always_ff @(posedge clk) begin
    if (ec_valid) begin
      for (int way = 0; way < 8; way++) begin
        dec_way_entry[way] <= ec_entry[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    dec_hit_select <= hit_select;
    dec_way_ok <= ec_ok;
    dec_owner_listed <= ec_owner_listed;
    dec_owner_other <= ec_owner_other;
    dec_sharer_listed <= ec_sharer_listed;
    dec_in_place <= ec_in_place;
    dec_grant <= ec_grant;
    dec_grant_unique <= ec_grant_unique;
    dec_walk_with_owner <= ec_walk_with_owner;
    dec_walk_candidate <= ec_walk_candidate;
    dec_found_with_owner <= ec_found_with_owner;
    dec_found_without_owner <= ec_found_without_owner;
  end

  // Report errors from DEC, a cycle after the decoders, to keep the register block off their path
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_corrected_error <= 1'b0;
      dec_uncorrectable_error <= 1'b0;
    end else begin
      dec_corrected_error <= ec_valid && (|ec_corrected);
      dec_uncorrectable_error <= ec_valid && (|(ec_uncorrectable | ec_bad_state));
    end
  end

  always_ff @(posedge clk) begin
    if (ec_valid) begin
      dec_error_log <= log_word(LOG_DIRECTORY, ec_address[0], ec_address[8:1], error_way, ec_syndrome[error_way]);
    end
  end

  assign error.corrected = dec_corrected_error;
  assign error.uncorrectable = dec_uncorrectable_error;
  assign error.log = dec_error_log;

  // DEC: hit or victim entry, and the messages
  entry_t        hit_entry;
  entry_t        exclusive_entry;
  logic [7:0]    target_select;
  logic [2:0]    target_way;
  entry_t        victim_entry;
  entry_t        partner_entry;
  logic          victim_walk_any;
  entry_t        snoop_entry;
  logic          snoop_owned;
  logic          walk_owner;
  logic [6:0]    requester;
  logic [2:0]    opcode;
  logic          read_request;
  logic          need_way;
  logic          victim_case;
  logic          retry_ways;
  logic          owner_listed;
  logic          owner_other;
  logic          sharer_listed;
  logic          upgrade_in_place;
  logic          include_owner;
  logic [127:0]  requester_onehot;
  logic [127:0]  owner_onehot;
  logic [127:0]  walk_mask_plain;
  logic [127:0]  owner_walk_target;
  logic [127:0]  walk_mask;
  logic [127:0]  owner_mask;
  logic          first_grant;
  plan_t         plan;
  entry_t        new_entry;
  logic          target_valid;
  logic          refused;

  assign requester = dec_fields.agent;
  assign opcode = dec_fields.opcode;

  // A read or Upgrade that misses takes a free way, else a victim, else waits for a way. EC
  // registers whether the request is a read to a set without a free way.
  assign read_request = opcode == OP_RD_SHARED || opcode == OP_RD_UNIQUE || opcode == OP_UPGRADE;
  assign need_way = read_request && !dec_hit_any;
  assign victim_case = dec_set_full && !dec_hit_any && dec_spare_any;
  assign retry_ways = dec_set_full && !dec_hit_any && !dec_spare_any;

  // The hit way's entry, all zeros (an Invalid entry) on a miss, and its requester compares
  always_comb begin
    hit_entry = '0;
    for (int way = 0; way < 8; way++) begin
      hit_entry |= dec_hit_select[way] ? dec_way_entry[way] : '0;
    end
  end

  assign owner_listed = |(dec_hit_select & dec_owner_listed);
  assign owner_other = |(dec_hit_select & dec_owner_other);
  assign sharer_listed = |(dec_hit_select & dec_sharer_listed);
  assign upgrade_in_place = |(dec_hit_select & dec_in_place);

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
        new_entry.state = DIR_OWNED;
        new_entry.count = 2'd1;
        new_entry.sharers = {14'd0, requester};
      end else if (hit_entry.state == DIR_SHARED || hit_entry.state == DIR_SHARED_COARSE) begin
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_READ_SHARED;
        new_entry = add_sharer(hit_entry, requester);
      end else begin
        new_entry = add_sharer(hit_entry, requester);
      end
    end else if (opcode == OP_UPGRADE && upgrade_in_place) begin
      plan.ack = 1'b1;
      plan.completion = 1'b1;
      plan.completion_opcode = CMP_UPGRADE;
      target_valid = 1'b1;
      new_entry = exclusive_entry;
    end else if (opcode == OP_RD_UNIQUE || opcode == OP_UPGRADE) begin
      plan.ack = 1'b1;
      target_valid = dec_hit_any;
      new_entry = exclusive_entry;
      if (!dec_hit_any || hit_entry.state == DIR_SHARED || hit_entry.state == DIR_SHARED_COARSE) begin
        plan.memory = 1'b1;
        plan.memory_kind = MEMORY_READ_EXCLUSIVE;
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

    // The snoops, as EC decided them for the hit way
    plan.grant_snoop = |(dec_hit_select & dec_grant);
    plan.grant_snoop_unique = |(dec_hit_select & dec_grant_unique);
    plan.walk_exclude_requester = 1'b1;
    plan.walk_include_owner = include_owner;
    plan.walk = |(dec_hit_select & dec_walk_candidate
                  & ((dec_walk_with_owner & dec_found_with_owner) | (~dec_walk_with_owner & dec_found_without_owner)));
  end

  assign include_owner = |(dec_hit_select & dec_walk_with_owner);

  // Targets of the first snoop job: the victim's holders, the walk, or the owner. The walk
  // of a hit leaves out the requester. The plan decides late whether it takes the owner, so
  // the owner's bit is added last.
  assign snoop_entry = victim_case ? victim_entry : hit_entry;
  assign snoop_owned = snoop_entry.state == DIR_EXCLUSIVE || snoop_entry.state == DIR_OWNED
                       || snoop_entry.state == DIR_OWNED_COARSE;
  assign walk_owner = victim_case || include_owner;

  always_comb begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      requester_onehot[agent] = dec_requester_group[agent/8] && dec_requester_member[agent%8];
    end
    owner_onehot = '0;
    owner_onehot[snoop_entry.owner] = 1'b1;
  end

  assign walk_mask_plain = holder_mask(snoop_entry, requester, 1'b0, 1'b0, present)
                           & ~(victim_case ? '0 : requester_onehot);
  assign owner_walk_target = snoop_owned && (victim_case || owner_other) ? owner_onehot : '0;
  assign walk_mask = walk_mask_plain | (walk_owner ? owner_walk_target : '0);

  // Target way: the hit way, or for a read that misses a free way, else the victim
  always_comb begin
    if (need_way) begin
      target_select = dec_free_any ? dec_free_select : dec_spare_select;
    end else begin
      target_select = dec_hit_select;
    end
    target_way = '0;
    for (int way = 0; way < 8; way++) begin
      target_way |= target_select[way] ? 3'(way) : 3'd0;
    end
  end

  // Victim and partner way. The victim is the target way on a miss in a full set, so it is
  // selected by the victim candidate directly. A partner that is not valid is written back
  // as Invalid.
  always_comb begin
    victim_entry = '0;
    partner_entry = '0;
    for (int way = 0; way < 8; way++) begin
      victim_entry |= dec_spare_select[way] ? dec_way_entry[way] : '0;
      partner_entry |= target_select[way ^ 1] && dec_way_ok[way] ? dec_way_entry[way] : '0;
    end
  end

  // Every holder of the victim is invalidated
  assign victim_walk_any = holders_left(victim_entry, requester, 1'b0, 1'b1, present);

  // A grant never walks with the owner, so it goes first when the walk without the owner
  // finds nobody. A miss never grants, so a victim never takes the grant's targets.
  assign first_grant = |(dec_hit_select & dec_grant & ~(dec_walk_candidate & dec_found_without_owner));

  assign owner_mask = owner_onehot;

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
      iss_retry_ways <= retry_ways;
      iss_victim_case <= victim_case;
      iss_target_valid <= target_valid || (need_way && !retry_ways);
      iss_target_way <= target_way;
      iss_hit <= dec_hit_any;
      iss_new_entry <= new_entry;
      iss_partner_entry <= partner_entry;
      iss_read_entry <= snoop_entry;
      iss_victim_walk <= victim_case && victim_walk_any;
      iss_victim_memory <= victim_case && snoop_owned;
      iss_first_mask <= first_grant ? owner_mask : walk_mask;
      iss_first_grant <= first_grant;
      if (victim_case || plan.walk) begin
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
    .data     (iss_partner_entry),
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
