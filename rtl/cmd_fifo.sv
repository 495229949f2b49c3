// Memory command FIFO, fclk to uclk

module cmd_fifo (
  input  logic        fclk,
  input  logic        uclk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        fclk_reset,
  input  logic        uclk_reset,
  input  logic        uclk_fifo_reset,
  input  logic        uclk_reset_now,
  input  logic        uclk_fifo_reset_now,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        mc_cmd_valid,
  output logic [63:0] mc_cmd_data,
  input  logic        mc_cmd_ready
);

  logic [63:0] word_q [0:7];

  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_fclk;
  logic       write_enable;

  logic [3:0] read_binary_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_uclk;
  logic       empty;
  logic       holding_q;
  logic       holding_next;
  logic       word_taken;
  logic       load;

  // Write side, fclk

  assign full = write_gray_q == {~read_gray_fclk[3:2], read_gray_fclk[1:0]};
  assign write_enable = push && !full;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Gate each word on its own write
  for (genvar word = 0; word < 8; word++) begin : g_word
    logic        enable;
    logic        gated_clk;
    logic [63:0] value_q;

    assign enable = write_enable && write_binary_q[2:0] == word;

    clock_gate u_clock_gate (
      .clk         (fclk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= push_data;
    end

    assign word_q[word] = value_q;
  end

  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (fclk),
    .reset    (fclk_reset),
    .data_in  (read_gray_q),
    .data_out (read_gray_fclk)
  );

  // Read side, uclk

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (uclk),
    .reset    (uclk_fifo_reset),
    .data_in  (write_gray_q),
    .data_out (write_gray_uclk)
  );

  assign empty = read_gray_q == write_gray_uclk;
  assign word_taken = mc_cmd_valid && mc_cmd_ready;
  // The kept state below loads only under the registered reset copies, so
  // the pointers, the output word and holding_q all see a reset at one edge
  assign load = (!holding_q || word_taken) && !empty && !uclk_reset && !uclk_fifo_reset;
  assign holding_next = load || (holding_q && !word_taken);
  assign read_binary_next = read_binary_q + 4'd1;

  // Advance the read pointer on each load into the output register
  always_ff @(posedge uclk) begin
    if (uclk_fifo_reset) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (load) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge uclk) begin
    if (uclk_fifo_reset) begin
      mc_cmd_data <= '0;
    end else if (load) begin
      mc_cmd_data <= word_q[read_binary_q[2:0]];
    end
  end

  // A uclk reset alone idles the output but keeps the held word
  always_ff @(posedge uclk) begin
    if (uclk_fifo_reset) begin
      holding_q <= 1'b0;
    end else begin
      holding_q <= holding_next;
    end
  end

  // mc_cmd_valid also clears on the level copies, at the first uclk edge
  // after either reset pin falls. A valid that stays up at that edge still
  // presents a whole word, since the word and holding_q load only under the
  // registered copies, and word_taken follows the output that the port sees.
  always_ff @(posedge uclk) begin
    if (uclk_fifo_reset || uclk_reset || uclk_fifo_reset_now || uclk_reset_now) begin
      mc_cmd_valid <= 1'b0;
    end else begin
      mc_cmd_valid <= holding_next;
    end
  end

endmodule
