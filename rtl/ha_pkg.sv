// Home agent message and entry formats

package ha_pkg;

  // Sizes and codes are shared with the testbench, so some stay unused here
  /* verilator lint_off UNUSEDPARAM */

  // Sizes
  localparam int ADDRESS_BITS = 33;
  localparam int AGENT_BITS = 7;
  localparam int TAG_BITS = 8;
  localparam int INDEX_BITS = 6;
  localparam int AGENTS = 128;
  localparam int GROUPS = 16;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int PARK_SLOTS = 64;
  localparam int DIR_TAG_BITS = 24;
  localparam int ENTRY_BITS = 57;
  localparam int ENTRY_CHECK_BITS = 7;
  localparam int FIELD_BITS = 39;
  localparam int FIELD_CHECK_BITS = 7;
  localparam int RSP_BITS = 26;
  localparam int RSP_CHECK_BITS = 6;

  // Request opcodes
  localparam logic [2:0] OP_RD_SHARED = 3'd0;
  localparam logic [2:0] OP_RD_UNIQUE = 3'd1;
  localparam logic [2:0] OP_UPGRADE = 3'd2;
  localparam logic [2:0] OP_WR_BACK = 3'd3;
  localparam logic [2:0] OP_EVICT = 3'd4;

  // Snoop opcodes
  localparam logic [1:0] SNP_SHARED = 2'd0;
  localparam logic [1:0] SNP_UNIQUE = 2'd1;
  localparam logic [1:0] SNP_INVAL = 2'd2;
  localparam logic [1:0] SNP_FLUSH = 2'd3;

  // Completion opcodes
  localparam logic [2:0] CMP_UPGRADE = 3'd0;
  localparam logic [2:0] CMP_WR_BACK = 3'd1;
  localparam logic [2:0] CMP_STALE = 3'd2;
  localparam logic [2:0] CMP_EVICT = 3'd3;
  localparam logic [2:0] CMP_ERROR = 3'd4;

  // Memory command opcodes and grants
  localparam logic [1:0] MEM_RD = 2'd0;
  localparam logic [1:0] MEM_WR = 2'd1;
  localparam logic [1:0] GRANT_SHARED = 2'd0;
  localparam logic [1:0] GRANT_EXCLUSIVE = 2'd1;

  // Response kinds and snooped states
  localparam logic RSP_SNOOP = 1'b0;
  localparam logic RSP_ACK = 1'b1;
  localparam logic [1:0] HOLD_I = 2'd0;
  localparam logic [1:0] HOLD_S = 2'd1;
  localparam logic [1:0] HOLD_O = 2'd2;

  /* verilator lint_on UNUSEDPARAM */

  // Directory states
  localparam logic [2:0] DIR_INVALID = 3'd0;
  localparam logic [2:0] DIR_EXCLUSIVE = 3'd1;
  localparam logic [2:0] DIR_SHARED = 3'd2;
  localparam logic [2:0] DIR_SHARED_COARSE = 3'd3;
  localparam logic [2:0] DIR_OWNED = 3'd4;
  localparam logic [2:0] DIR_OWNED_COARSE = 3'd5;

  // Request flit
  typedef struct packed {
    logic [32:0] address;
    logic [5:0] pmg;
    logic [8:0] partid;
    logic trace;
    logic nt;
    logic [3:0] qos;
    logic [7:0] tag;
    logic [6:0] agent;
    logic [2:0] opcode;
  } request_t;

  // Request without its line address
  typedef struct packed {
    logic [5:0] pmg;
    logic [8:0] partid;
    logic trace;
    logic nt;
    logic [3:0] qos;
    logic [7:0] tag;
    logic [6:0] agent;
    logic [2:0] opcode;
  } request_fields_t;

  // Response message, before its check bits
  typedef struct packed {
    logic dirty;
    logic forwarded;
    logic [1:0] state;
    logic [7:0] tag;
    logic [6:0] agent;
    logic [5:0] index;
    logic kind;
  } response_t;

  typedef struct packed {
    logic [32:0] address;
    logic trace;
    logic [5:0] index;
    logic [7:0] tag;
    logic [6:0] requester;
    logic [6:0] target;
    logic [1:0] opcode;
  } snoop_t;

  typedef struct packed {
    logic [6:0] home;
    logic trace;
    logic [5:0] index;
    logic [7:0] tag;
    logic [6:0] agent;
    logic [2:0] opcode;
  } completion_t;

  typedef struct packed {
    logic [32:0] address;
    logic trace;
    logic nt;
    logic [3:0] qos;
    logic [1:0] grant;
    logic [5:0] index;
    logic [7:0] tag;
    logic [6:0] agent;
    logic [1:0] opcode;
  } memory_command_t;

  // Directory entry, before its check bits
  typedef struct packed {
    logic [20:0] sharers;
    logic [1:0] count;
    logic [6:0] owner;
    logic [2:0] state;
    logic [23:0] tag;
  } entry_t;

  // Register port and identification
  localparam logic [31:0] ID_VALUE = 32'h48410100;

  // Memory command kinds kept per transaction
  localparam logic [1:0] MEMORY_READ_SHARED = 2'd0;
  localparam logic [1:0] MEMORY_READ_EXCLUSIVE = 2'd1;
  localparam logic [1:0] MEMORY_WRITE_REQUESTER = 2'd2;
  localparam logic [1:0] MEMORY_WRITE_OWNER = 2'd3;

  // Job state of one output channel of a transaction
  localparam logic [1:0] JOB_NONE = 2'd0;
  localparam logic [1:0] JOB_WAITING = 2'd1;
  localparam logic [1:0] JOB_PENDING = 2'd2;
  localparam logic [1:0] JOB_ACTIVE = 2'd3;

  // Clients of the payload reader
  localparam logic [1:0] READER_COMPLETION = 2'd0;
  localparam logic [1:0] READER_MEMORY = 2'd1;
  localparam logic [1:0] READER_SNOOP = 2'd2;
  localparam logic [1:0] READER_RETRY = 2'd3;

  // Error log memory codes
  localparam logic [1:0] LOG_DIRECTORY = 2'd0;
  localparam logic [1:0] LOG_PAYLOAD = 2'd1;
  localparam logic [1:0] LOG_PARKING = 2'd2;
  localparam logic [1:0] LOG_RESPONSE = 2'd3;

  // Messages a transaction sends, decided in DEC
  typedef struct packed {
    logic walk;
    logic walk_exclude_requester;
    logic walk_include_owner;
    logic grant_snoop;
    logic grant_snoop_unique;
    logic memory;
    logic [1:0] memory_kind;
    logic completion;
    logic [2:0] completion_opcode;
    logic ack;
  } plan_t;

  // Snoop job handed to the snoop engine. In a back-invalidation, flush marks a victim
  // with an owner, which gets SnpFlush while the other targets get the job's opcode.
  typedef struct packed {
    logic [127:0] targets;
    logic [1:0] opcode;
    logic flush;
    logic [6:0] owner;
    logic grant;
    logic [5:0] index;
    logic [6:0] requester;
    logic [7:0] tag;
    logic trace;
    logic [32:0] address;
  } snoop_job_t;

  // Error event with its log word
  typedef struct packed {
    logic corrected;
    logic uncorrectable;
    logic [30:0] log;
  } error_event_t;

  // Each helper reads only the fields that it needs
  /* verilator lint_off UNUSEDSIGNAL */

  // Check whether an entry lists an agent
  function automatic logic is_owner(entry_t entry, logic [6:0] agent);
    logic owned;
    owned = entry.state == DIR_EXCLUSIVE || entry.state == DIR_OWNED || entry.state == DIR_OWNED_COARSE;
    return owned && entry.owner == agent;
  endfunction

  function automatic logic is_sharer(entry_t entry, logic [6:0] agent);
    logic [20:0] sharers;
    logic precise;
    logic found;
    sharers = entry.sharers;
    precise = entry.state == DIR_SHARED || entry.state == DIR_OWNED;
    found = (entry.count > 2'd0 && sharers[6:0] == agent)
            || (entry.count > 2'd1 && sharers[13:7] == agent)
            || (entry.count > 2'd2 && sharers[20:14] == agent);
    return precise && found;
  endfunction

  // Collect the agents that a snoop walk visits
  function automatic logic [127:0] holder_mask(
    entry_t entry,
    logic [6:0] requester,
    logic exclude_requester,
    logic include_owner,
    logic [127:0] present
  );
    logic [127:0] mask;
    logic [20:0] sharers;
    logic precise;
    logic coarse;
    logic owned;
    sharers = entry.sharers;
    precise = entry.state == DIR_SHARED || entry.state == DIR_OWNED;
    coarse = entry.state == DIR_SHARED_COARSE || entry.state == DIR_OWNED_COARSE;
    owned = entry.state == DIR_EXCLUSIVE || entry.state == DIR_OWNED || entry.state == DIR_OWNED_COARSE;
    mask = '0;

    // Sharer pointers or groups
    if (precise && entry.count > 2'd0) begin
      mask[sharers[6:0]] = 1'b1;
    end
    if (precise && entry.count > 2'd1) begin
      mask[sharers[13:7]] = 1'b1;
    end
    if (precise && entry.count > 2'd2) begin
      mask[sharers[20:14]] = 1'b1;
    end
    for (int agent = 0; agent < AGENTS; agent++) begin
      if (coarse && sharers[agent/8] && present[agent]) begin
        mask[agent] = 1'b1;
      end
    end

    // Owner and requester
    if (owned) begin
      mask[entry.owner] = include_owner;
    end
    if (exclude_requester) begin
      mask[requester] = 1'b0;
    end
    return mask;
  endfunction

  // Add a sharer, overflowing to the coarse vector
  function automatic entry_t add_sharer(entry_t entry, logic [6:0] agent);
    entry_t result;
    logic [20:0] sharers;
    logic [15:0] groups;
    result = entry;
    sharers = entry.sharers;
    groups = '0;
    groups[agent[6:3]] = 1'b1;
    if (entry.state == DIR_SHARED_COARSE || entry.state == DIR_OWNED_COARSE) begin
      sharers[15:0] = sharers[15:0] | groups;
    end else if (entry.count == 2'd3) begin
      groups[sharers[6:3]] = 1'b1;
      groups[sharers[13:10]] = 1'b1;
      groups[sharers[20:17]] = 1'b1;
      result.state = entry.state == DIR_OWNED ? DIR_OWNED_COARSE : DIR_SHARED_COARSE;
      result.count = 2'd0;
      sharers = {5'd0, groups};
    end else begin
      case (entry.count)
        2'd0: sharers[6:0] = agent;
        2'd1: sharers[13:7] = agent;
        default: sharers[20:14] = agent;
      endcase
      result.count = entry.count + 2'd1;
    end
    result.sharers = sharers;
    return result;
  endfunction

  // Remove a listed sharer and close the gap
  function automatic entry_t remove_sharer(entry_t entry, logic [6:0] agent);
    entry_t result;
    logic [6:0] pointer0;
    logic [6:0] pointer1;
    logic [6:0] pointer2;
    pointer0 = entry.sharers[6:0];
    pointer1 = entry.sharers[13:7];
    pointer2 = entry.sharers[20:14];
    result = entry;
    result.count = entry.count - 2'd1;
    if (pointer0 == agent) begin
      result.sharers = {7'd0, pointer2, pointer1};
    end else if (pointer1 == agent) begin
      result.sharers = {7'd0, pointer2, pointer0};
    end else begin
      result.sharers = {7'd0, pointer1, pointer0};
    end
    if (entry.count == 2'd1 && entry.state == DIR_SHARED) begin
      result = '0;
    end
    return result;
  endfunction

  // Drop the owner, leaving the sharers
  function automatic entry_t remove_owner(entry_t entry);
    entry_t result;
    result = entry;
    result.owner = '0;
    if (entry.state == DIR_OWNED_COARSE) begin
      result.state = DIR_SHARED_COARSE;
    end else if (entry.state == DIR_OWNED && entry.count != 2'd0) begin
      result.state = DIR_SHARED;
    end else begin
      result = '0;
    end
    return result;
  endfunction

  // Tell whether a snoop walk visits anyone, faster than reducing holder_mask
  function automatic logic holders_left(
    entry_t entry,
    logic [6:0] requester,
    logic exclude_requester,
    logic include_owner,
    logic [127:0] present
  );
    logic [20:0] sharers;
    logic [127:0] skip;
    logic precise;
    logic coarse;
    logic owned;
    logic found;
    sharers = entry.sharers;
    precise = entry.state == DIR_SHARED || entry.state == DIR_OWNED;
    coarse = entry.state == DIR_SHARED_COARSE || entry.state == DIR_OWNED_COARSE;
    owned = entry.state == DIR_EXCLUSIVE || entry.state == DIR_OWNED || entry.state == DIR_OWNED_COARSE;
    skip = '0;
    if (exclude_requester) begin
      skip[requester] = 1'b1;
    end
    if (owned && !include_owner) begin
      skip[entry.owner] = 1'b1;
    end
    found = owned && include_owner && !(exclude_requester && entry.owner == requester);
    if (precise && entry.count > 2'd0 && !(exclude_requester && sharers[6:0] == requester)) begin
      found = 1'b1;
    end
    if (precise && entry.count > 2'd1 && !(exclude_requester && sharers[13:7] == requester)) begin
      found = 1'b1;
    end
    if (precise && entry.count > 2'd2 && !(exclude_requester && sharers[20:14] == requester)) begin
      found = 1'b1;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (coarse && sharers[group] && (|(present[group*8 +: 8] & ~skip[group*8 +: 8]))) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Build an error log word
  function automatic logic [30:0] log_word(
    logic [1:0] memory,
    logic bank,
    logic [7:0] row,
    logic [2:0] way,
    logic [6:0] syndrome
  );
    return {10'd0, syndrome, way, row, bank, memory};
  endfunction

  // Bits that INJECT flips in a code word
  function automatic logic [63:0] inject_mask(logic [5:0] first, logic [5:0] second, logic both);
    logic [63:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (both) begin
      mask[second] = 1'b1;
    end
    return mask;
  endfunction

  // Keep the lowest set bit, by a parallel prefix OR
  function automatic logic [127:0] lowest_one(logic [127:0] mask);
    logic [127:0] below;
    below = mask << 1;
    for (int step = 1; step < 128; step = step * 2) begin
      below = below | (below << step);
    end
    return mask & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [6:0] onehot_index(logic [127:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int position = 0; position < 128; position++) begin
      index = index | ({7{onehot[position]}} & 7'(position));
    end
    return index;
  endfunction

endpackage
