// Mesh request input and credit buffer

module mesh_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_now,
  input  logic        scan_en,

  input  logic        mesh_req_valid,
  input  logic [71:0] mesh_req_data,
  output logic        mesh_req_credit,
  input  logic        credit_enable,

  // Bank that WR may write in the next cycle
  input  logic        next_write_valid,
  input  logic        next_write_bank,

  output logic        req_valid,
  output logic [71:0] req_data,
  input  logic        req_take,
  output logic        overflow_error
);

  logic        input_valid_q;
  logic [71:0] input_data_q;
  logic        reset_q;

  logic [71:0] slot_q [0:7];
  logic [7:0]  waiting_q;
  logic [7:0]  bank_q;
  logic [7:0]  older_q [0:7];
  logic [7:0]  write_select_q;

  logic [71:0] front_q [0:1];
  logic [1:0]  front_valid_q;
  logic [7:0]  front_slot_q [0:1];
  logic [1:0]  present_q;
  logic        present_input_q;
  logic [3:0]  owed_q;

  logic        arriving;
  logic        arrival_bank;
  logic        take;
  logic [1:0]  take_front;
  logic        drop;
  logic        capture;
  logic [7:0]  successor [0:1];
  logic [1:0]  successor_valid;
  logic [7:0]  refill_select;
  logic [71:0] refill_data;
  logic [7:0]  order_after [0:1];
  logic        current_order;
  logic        refill_order;
  logic [1:0]  outcome_present [0:1];
  logic [1:0]  outcome_valid [0:1];
  logic [7:0]  outcome_slot [0:1][0:1];
  logic [7:0]  outcome_waiting [0:1];
  logic [7:0]  outcome_write_select [0:1];
  logic        credit_return;

  // Capture the pins with nothing in front of the flops
  always_ff @(posedge clk) begin
    input_valid_q <= mesh_req_valid;
    input_data_q <= mesh_req_data;
    reset_q <= reset;
  end

  // Ignore a request sampled while in reset
  assign arriving = input_valid_q && !reset_q;
  assign arrival_bank = input_data_q[39];

  // Present a front register chosen in the previous cycle, or the new request when none waits.
  // The choice is a register, so that the busy check starts from flops.
  assign req_valid = (|present_q) || (present_input_q && arriving);
  assign req_data = ({72{present_q[0]}} & front_q[0])
                    | ({72{present_q[1]}} & front_q[1])
                    | ({72{present_input_q}} & input_data_q);

  assign take = req_take && req_valid;
  assign take_front = {req_take && present_q[1], req_take && present_q[0]};

  // Write the free slot on every arrival, so that the late take stays off the
  // clock gate enables. The slot counts as waiting only if HEAD did not take it.
  assign drop = arriving && (&waiting_q);
  assign capture = arriving && !(&waiting_q);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        enable;
    logic        gated_clk;
    logic [71:0] value_q;

    assign enable = capture && write_select_q[slot];

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= input_data_q;
    end

    assign slot_q[slot] = value_q;
  end

  // Record the bank and age of each arrival. A new request is younger than
  // every slot, and the age of a free slot is never read.
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (write_select_q[slot]) begin
          bank_q[slot] <= arrival_bank;
          older_q[slot] <= '0;
        end else begin
          older_q[slot] <= older_q[slot] | write_select_q;
        end
      end
    end
  end

  // Find the next request of each bank behind its front register
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] candidate;

    assign candidate = waiting_q & (bank == 1 ? bank_q : ~bank_q) & ~front_slot_q[bank];

    always_comb begin
      for (int slot = 0; slot < 8; slot++) begin
        successor[bank][slot] = candidate[slot];
        for (int other = 0; other < 8; other++) begin
          if (candidate[other] && older_q[other][slot]) begin
            successor[bank][slot] = 1'b0;
          end
        end
      end
    end

    assign successor_valid[bank] = |candidate;

    // Refill the front register when its request leaves, or fill it from a new request. The
    // gate opens in every cycle in which that can happen, and the late take picks the value.
    logic        front_enable;
    logic        front_clk;
    logic [71:0] value_q;

    assign front_enable = present_q[bank] || !front_valid_q[bank];

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_enable),
      .test_enable (scan_en),
      .gated_clk   (front_clk)
    );

    always_ff @(posedge front_clk) begin
      if (take_front[bank]) begin
        value_q <= successor_valid[bank] ? refill_data : input_data_q;
      end else if (!front_valid_q[bank]) begin
        value_q <= input_data_q;
      end
    end

    assign front_q[bank] = value_q;
  end

  // Read the successor of the presented front, the only one that can leave in this cycle
  assign refill_select = present_q[1] ? successor[1] : successor[0];

  always_comb begin
    refill_data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      refill_data |= slot_q[slot] & {72{refill_select[slot]}};
    end
  end

  // Age order of the front registers, as they stand and after the presented one is refilled
  assign order_after[0] = present_q[0] ? successor[0] : front_slot_q[0];
  assign order_after[1] = present_q[1] ? successor[1] : front_slot_q[1];

  always_comb begin
    current_order = 1'b0;
    refill_order = 1'b0;
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        if (older_q[first][second]) begin
          current_order |= front_slot_q[0][first] && front_slot_q[1][second];
          refill_order |= order_after[0][first] && order_after[1][second];
        end
      end
    end
  end

  // Work out the next state both for a cycle in which HEAD takes the presented request and for one
  // in which it does not, so that the late take only selects between them
  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic       stored;
    logic [1:0] taken;
    logic [1:0] valid;
    logic [1:0] to_front;
    logic [7:0] slots [0:1];
    logic       first_bank;
    logic       primary;
    logic [7:0] waiting;

    assign taken = outcome == 1 ? present_q : 2'b00;
    assign stored = capture && !(outcome == 1 && present_input_q);

    for (genvar bank = 0; bank < 2; bank++) begin : g_front
      assign to_front[bank] = stored && arrival_bank == 1'(bank)
                              && (taken[bank] ? !successor_valid[bank] : !front_valid_q[bank]);
      assign valid[bank] = (taken[bank] ? successor_valid[bank] : front_valid_q[bank]) || to_front[bank];
      assign slots[bank] = (taken[bank] && successor_valid[bank]) ? successor[bank]
                           : to_front[bank] ? write_select_q : front_slot_q[bank];
    end

    // The new request is younger than any request already waiting
    always_comb begin
      if (to_front[0]) begin
        first_bank = 1'b1;
      end else if (to_front[1]) begin
        first_bank = 1'b0;
      end else if (|taken) begin
        first_bank = !refill_order;
      end else begin
        first_bank = !current_order;
      end
    end

    // Present the older front, unless the ISSUE stage holds its bank, which WR then writes.
    // The other bank's oldest request goes first, so one bank's write never stalls both.
    assign primary = valid[0] && valid[1] ? first_bank : !valid[0];
    assign outcome_present[outcome] = !(valid[0] || valid[1]) ? 2'b00
                                      : (valid[0] && valid[1] && next_write_valid && next_write_bank == primary) ? (primary ? 2'b01 : 2'b10)
                                      : (primary ? 2'b10 : 2'b01);
    assign outcome_valid[outcome] = valid;
    assign outcome_slot[outcome][0] = slots[0];
    assign outcome_slot[outcome][1] = slots[1];

    // Pick the lowest free slot for the next arrival
    assign waiting = (waiting_q & ~(taken[0] ? front_slot_q[0] : '0) & ~(taken[1] ? front_slot_q[1] : '0))
                     | (stored ? write_select_q : '0);
    assign outcome_waiting[outcome] = waiting;

    always_comb begin
      outcome_write_select[outcome] = '0;
      for (int slot = 7; slot >= 0; slot--) begin
        if (!waiting[slot]) begin
          outcome_write_select[outcome] = 8'(1 << slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= '0;
      write_select_q <= 8'd1;
      front_valid_q <= '0;
      front_slot_q[0] <= '0;
      front_slot_q[1] <= '0;
      present_q <= '0;
      present_input_q <= 1'b1;
    end else begin
      waiting_q <= outcome_waiting[take];
      write_select_q <= outcome_write_select[take];
      front_valid_q <= outcome_valid[take];
      front_slot_q[0] <= outcome_slot[take][0];
      front_slot_q[1] <= outcome_slot[take][1];
      present_q <= outcome_present[take];
      present_input_q <= outcome_present[take] == 2'b00;
    end
  end

  // Return one credit per cycle for each request that HEAD took
  assign credit_return = credit_enable && owed_q != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= 4'd8;
      overflow_error <= 1'b0;
    end else begin
      owed_q <= owed_q + {3'd0, take} - {3'd0, credit_return};
      overflow_error <= drop;
    end
  end

  // Drop the output at the first edge after the reset pin falls
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      mesh_req_credit <= 1'b0;
    end else begin
      mesh_req_credit <= credit_return;
    end
  end

endmodule
