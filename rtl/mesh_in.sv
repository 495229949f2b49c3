// Mesh request input and credit buffer

module mesh_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        mesh_req_valid,
  input  logic [71:0] mesh_req_data,
  output logic        mesh_req_credit,
  input  logic        credit_enable,

  output logic        req_valid,
  output logic [71:0] req_data,
  input  logic        req_take,
  output logic        overflow_error
);

  logic        input_valid_q;
  logic [71:0] input_data_q;
  logic        reset_q;

  logic [71:0] slot_q [0:7];
  logic [2:0]  write_pointer_q;
  logic [7:0]  read_select_q;
  logic [3:0]  count_q;
  logic        occupied_q;
  logic [3:0]  owed_q;

  logic        arriving;
  logic        take;
  logic        bypass;
  logic        store;
  logic        capture;
  logic        drop;
  logic        unload;
  logic [3:0]  count_next;
  logic        credit_return;
  logic [71:0] buffered_data;

  // Capture the pins with nothing in front of the flops
  always_ff @(posedge clk) begin
    input_valid_q <= mesh_req_valid;
    input_data_q <= mesh_req_data;
    reset_q <= reset;
  end

  // Ignore a request sampled while in reset
  assign arriving = input_valid_q && !reset_q;

  // Present the oldest request, or the new one when the buffer is empty
  assign req_valid = occupied_q || arriving;
  assign take = req_take && req_valid;

  always_comb begin
    buffered_data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      buffered_data |= slot_q[slot] & {72{read_select_q[slot]}};
    end
  end

  assign req_data = occupied_q ? buffered_data : input_data_q;

  // Buffer what HEAD does not take at once
  assign bypass = !occupied_q && take;
  assign drop = arriving && count_q == 4'd8;
  assign store = arriving && !bypass && !drop;
  assign unload = occupied_q && take;

  // Write the free slot on every arrival, so that the late take stays off the
  // clock gate enables; only a stored request advances the pointer
  assign capture = arriving && count_q != 4'd8;
  assign count_next = count_q + {3'd0, store} - {3'd0, unload};

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        enable;
    logic        gated_clk;
    logic [71:0] value_q;

    assign enable = capture && write_pointer_q == slot;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_select_q <= 8'd1;
      count_q <= '0;
      occupied_q <= 1'b0;
    end else begin
      if (store) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (unload) begin
        read_select_q <= {read_select_q[6:0], read_select_q[7]};
      end
      count_q <= count_next;
      occupied_q <= count_next != 4'd0;
    end
  end

  // Return one credit per cycle for each request that HEAD took
  assign credit_return = credit_enable && owed_q != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= 4'd8;
      mesh_req_credit <= 1'b0;
      overflow_error <= 1'b0;
    end else begin
      owed_q <= owed_q + {3'd0, take} - {3'd0, credit_return};
      mesh_req_credit <= credit_return;
      overflow_error <= drop;
    end
  end

endmodule
