// Completion issue and completion output register

module completion_issue
  import ha_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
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

  logic         hold_valid_q;
  completion_t  hold_q;
  logic         hold_send;
  logic         send;
  completion_t  message;

  assign offer_accept = offer_valid && !hold_valid_q && !load_valid && credit_available;
  assign hold_send = hold_valid_q && credit_available;
  assign ready = !hold_valid_q || hold_send;
  assign send = hold_send || offer_accept;

  assign credit_consume = send;
  assign sent = hold_send;
  assign sent_index = hold_q.index;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
    end else if (load_valid) begin
      hold_valid_q <= 1'b1;
    end else if (hold_send) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      hold_q <= load_message;
    end
  end

  // Output register
  always_comb begin
    message = hold_valid_q ? hold_q : offer_message;
    message.home = home_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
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
