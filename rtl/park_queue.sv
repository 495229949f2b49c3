// Parking and replay queue

module park_queue
  import ha_pkg::*;
#(
  parameter int DEPTH = 44
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Park behind a busy entry
  input  logic                   park,
  input  logic                   park_write,
  input  logic [DEPTH-1:0]       park_onehot,
  input  request_fields_t        park_fields,
  output logic                   park_ready,
  output logic [DEPTH-1:0]       chain_nonempty,

  // Hand-over of a retired entry
  input  logic [DEPTH-1:0]       handover_ready,
  output logic                   handover,
  output logic [DEPTH-1:0]       handover_onehot,
  input  logic [32:0]            handover_address,

  // Replay into HEAD
  output logic                   replay_valid,
  output logic [5:0]             replay_index,
  output logic [32:0]            replay_address,
  output request_fields_t        replay_fields,
  input  logic                   replay_take,

  // Error injection and logging
  input  logic                   inject_armed,
  input  logic [45:0]            inject_bits,
  output logic                   inject_used,
  output error_event_t           error,

  output logic                   empty
);

  logic [5:0]       head_q [DEPTH];
  logic [5:0]       tail_q [DEPTH];
  logic [DEPTH-1:0] nonempty_q;
  logic [5:0]       next_q [64];
  logic [63:0]      free_q;
  logic [DEPTH-1:0] handover_pick_q;
  logic [DEPTH-1:0] handover_above_q;
  logic             link_valid_q;
  logic             advance_q;
  logic [5:0]       link_from_q;
  logic [5:0]       link_to_q;

  logic [5:0]       handover_index;
  logic [DEPTH-1:0] handover_upper;
  logic [2*DEPTH-1:0] handover_search;
  logic [DEPTH-1:0] pick_above;
  logic [5:0]       park_slot;
  logic [5:0]       park_tail;
  logic [DEPTH-1:0] park_starts_chain;
  logic             park_links;
  logic [5:0]       pop_slot;
  logic [5:0]       pop_tail;
  logic             pop_single;
  logic [45:0]      park_codeword;
  logic [45:0]      write_word;
  logic [45:0]      read_word [2];
  logic [5:0]       replay_slot_q;
  logic             reading_q;
  logic [45:0]      replay_word;
  request_fields_t  read_fields;
  logic [6:0]       read_syndrome;
  logic [6:0]       replay_syndrome_q;

  // The decoder's own error flags are not used, the registered syndrome is classified instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic             read_corrected;
  logic             read_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  assign park_ready = |free_q;
  assign chain_nonempty = nonempty_q;
  assign empty = !(|nonempty_q) && !reading_q && !replay_valid;

  // Take the first free slot
  always_comb begin
    park_slot = '0;
    for (int slot = 63; slot >= 0; slot--) begin
      if (free_q[slot]) begin
        park_slot = 6'(slot);
      end
    end
  end

  // Pick one retired entry whose chain is waiting, a cycle ahead of its
  // hand-over, so that the address and pointer reads start from a register.
  // The pick is stale only in the cycle after a hand-over, when the read of
  // the replay row holds the next one back. Entries above the last hand-over
  // come first. Both halves go through one search over the two copies, so
  // that no select waits for an OR of the upper entries.
  assign handover_upper = handover_ready & handover_above_q;
  assign handover_search = (2*DEPTH)'(lowest_one(128'({handover_ready, handover_upper})));

  always_ff @(posedge clk) begin
    if (reset) begin
      handover_pick_q <= '0;
    end else begin
      handover_pick_q <= handover_search[DEPTH-1:0] | handover_search[2*DEPTH-1:DEPTH];
    end
  end

  // Mark the entries above the one handed over
  always_comb begin
    pick_above = handover_pick_q << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      pick_above = pick_above | (pick_above << step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      handover_above_q <= '0;
    end else if (handover) begin
      handover_above_q <= pick_above;
    end
  end

  assign handover_onehot = handover_pick_q;
  assign handover_index = 6'(onehot_index(128'(handover_pick_q)));
  assign handover = (|handover_pick_q) && !replay_valid && !reading_q;

  // Read the chain pointers of the picked entry and of the parking entry
  always_comb begin
    pop_slot = '0;
    pop_tail = '0;
    park_tail = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pop_slot = pop_slot | (handover_onehot[entry] ? head_q[entry] : '0);
      pop_tail = pop_tail | (handover_onehot[entry] ? tail_q[entry] : '0);
      park_tail = park_tail | (park_onehot[entry] ? tail_q[entry] : '0);
    end
  end

  assign pop_single = pop_slot == pop_tail;

  // A park starts a new chain on an empty entry, or on one whose last request leaves now
  assign park_starts_chain = ~nonempty_q | (handover && pop_single ? handover_onehot : '0);
  assign park_links = park && |(park_onehot & ~park_starts_chain);

  // Chains. The slot that a hand-over frees is in use until then, so it is
  // never the slot that a park takes in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      nonempty_q <= '0;
      free_q <= '1;
      link_valid_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (park && park_slot == 6'(slot)) begin
          free_q[slot] <= 1'b0;
        end else if (handover && pop_slot == 6'(slot)) begin
          free_q[slot] <= 1'b1;
        end
      end
      if (handover && pop_single) begin
        nonempty_q <= nonempty_q & ~handover_onehot;
      end
      if (park) begin
        nonempty_q <= (handover && pop_single ? nonempty_q & ~handover_onehot : nonempty_q) | park_onehot;
      end
      link_valid_q <= park_links;
      advance_q <= handover && !pop_single;
    end
  end

  // Head and tail pointers and links need no reset, nonempty_q guards them.
  // The link from the old tail is written a cycle after the park, to keep the
  // busy check off the link decoder. A pop moves the head a cycle late too,
  // from the replay register, because no hand-over of that entry can follow
  // in the next cycle and the link it follows is written by then.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (park && park_onehot[entry]) begin
        tail_q[entry] <= park_slot;
      end
      if (park && park_onehot[entry] && park_starts_chain[entry]) begin
        head_q[entry] <= park_slot;
      end else if (advance_q && replay_index == 6'(entry)) begin
        head_q[entry] <= next_q[replay_slot_q];
      end
    end
    link_from_q <= park_tail;
    link_to_q <= park_slot;
    if (link_valid_q) begin
      next_q[link_from_q] <= link_to_q;
    end
  end

  // Parked request and its check bits
  secded_encode #(.DATA(FIELD_BITS), .CHECK(FIELD_CHECK_BITS)) u_encode (
    .data     (park_fields),
    .codeword (park_codeword)
  );

  // A speculative write goes to a free slot and may carry the injected error
  // there, but only a real park takes the injection
  assign inject_used = park && inject_armed;
  assign write_word = inject_armed ? park_codeword ^ inject_bits : park_codeword;

  for (genvar half = 0; half < 2; half++) begin : g_ram
    replay_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write         (park_write && park_slot[5] == 1'(half)),
      .write_address (park_slot[4:0]),
      .write_data    (write_word),
      .read          (handover && pop_slot[5] == 1'(half)),
      .read_address  (pop_slot[4:0]),
      .read_data     (read_word[half])
    );
  end

  // Replay register. The row is read in the hand-over cycle and corrected
  // into the register in the next, so no decoder stands between the replay
  // macro and HEAD. No hand-over starts while a read or a replay is waiting.
  always_ff @(posedge clk) begin
    if (reset) begin
      reading_q <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      reading_q <= handover;
      if (reading_q) begin
        replay_valid <= 1'b1;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      replay_index <= handover_index;
      replay_address <= handover_address;
      replay_slot_q <= pop_slot;
    end
  end

  assign replay_word = read_word[replay_slot_q[5]];

  secded_decode #(.DATA(FIELD_BITS), .CHECK(FIELD_CHECK_BITS)) u_decode (
    .codeword      (replay_word),
    .data          (read_fields),
    .syndrome      (read_syndrome),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (reading_q) begin
      replay_fields <= read_fields;
      replay_syndrome_q <= read_syndrome;
    end
  end

  // Log a parking row error once, a cycle after the replay leaves, to keep
  // HEAD's take off the error counters. The register and the slot hold until
  // then, because the next hand-over can only start in that cycle.
  logic check_take_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_take_q <= 1'b0;
    end else begin
      check_take_q <= replay_take;
    end
  end

  // Classify with a decoder whose data bits are zero, so that the check field it reads is the syndrome
  /* verilator lint_off UNUSEDSIGNAL */
  request_fields_t  zero_fields;
  logic [6:0]       class_syndrome;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             check_corrected;
  logic             check_uncorrectable;

  secded_decode #(.DATA(FIELD_BITS), .CHECK(FIELD_CHECK_BITS)) u_classify (
    .codeword      ({replay_syndrome_q, FIELD_BITS'(0)}),
    .data          (zero_fields),
    .syndrome      (class_syndrome),
    .corrected     (check_corrected),
    .uncorrectable (check_uncorrectable)
  );

  assign error.corrected = check_take_q && check_corrected;
  assign error.uncorrectable = check_take_q && check_uncorrectable;
  assign error.log = log_word(LOG_PARKING, 1'b0, {2'd0, replay_slot_q}, 3'd0, replay_syndrome_q);

endmodule
