// Completion issue and completion output register

module completion_issue
  import ha_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_now,
  input  logic [6:0]   home_id,

  // Completion of a transaction in ISSUE
  input  logic         offer_valid,
  input  completion_t  offer_message,
  output logic         offer_accept,

  // Deferred completion from the payload reader
  input  logic         load_valid,
  input  completion_t  load_message,
  output logic         ready,

  // Credits
  input  logic         credit_available,
  output logic         credit_consume,

  output logic         sent,
  output logic [5:0]   sent_index,

  output logic         mesh_cmp_valid,
  output logic [31:0]  mesh_cmp_data
);

  logic [1:0]   hold_count_q;
  logic         hold_write_q;
  logic         hold_read_q;
  completion_t  hold_q [2];
  logic         hold_valid;
  logic         hold_send;
  logic         send;
  completion_t  message;

  assign hold_valid = hold_count_q != 2'd0;
  assign offer_accept = offer_valid && !hold_valid && !load_valid && credit_available;
  assign hold_send = hold_valid && credit_available;

  // The reader can launch one completion per cycle, so a launch is allowed
  // while the completion in stage 1 will still leave a register free for it
  assign ready = hold_count_q == 2'd0
                 || (hold_count_q == 2'd1 && (!load_valid || hold_send))
                 || (hold_count_q == 2'd2 && !load_valid && hold_send);
  assign send = hold_send || offer_accept;

  assign credit_consume = send;
  assign sent = hold_send;
  assign sent_index = hold_q[hold_read_q].index;

  // Two holding registers in turn for completions fetched from the payload rows
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count_q <= '0;
      hold_write_q <= 1'b0;
      hold_read_q <= 1'b0;
    end else begin
      hold_count_q <= hold_count_q + 2'(load_valid) - 2'(hold_send);
      if (load_valid) begin
        hold_write_q <= !hold_write_q;
      end
      if (hold_send) begin
        hold_read_q <= !hold_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      hold_q[hold_write_q] <= load_message;
    end
  end

  // Output register
  always_comb begin
    message = hold_valid ? hold_q[hold_read_q] : offer_message;
    message.home = home_id;
  end

  // Drop the output at the first edge after the reset pin falls
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      mesh_cmp_valid <= 1'b0;
    end else begin
      mesh_cmp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mesh_cmp_data <= message;
    end
  end

endmodule
