// Memory command issue into the uclk FIFO

module memory_issue
  import ha_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // First command of a transaction in ISSUE
  input  logic             offer_valid,
  input  memory_command_t  offer_command,
  output logic             offer_accept,

  // Deferred command from the payload reader
  input  logic             load_valid,
  input  memory_command_t  load_command,
  output logic             ready,

  // FIFO write side
  input  logic             fifo_full,
  output logic             push,
  output logic [63:0]      push_data,

  output logic             sent,
  output logic [5:0]       sent_index
);

  logic             hold_valid_q;
  memory_command_t  hold_q;
  logic             hold_push;

  assign offer_accept = offer_valid && !hold_valid_q && !load_valid && !fifo_full;
  assign hold_push = hold_valid_q && !fifo_full;
  assign ready = !hold_valid_q || hold_push;

  assign push = hold_push || offer_accept;
  assign push_data = hold_valid_q ? hold_q : offer_command;
  assign sent = hold_push;
  assign sent_index = hold_q.index;

  // Holding register for a command fetched from the payload rows
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
    end else if (load_valid) begin
      hold_valid_q <= 1'b1;
    end else if (hold_push) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      hold_q <= load_command;
    end
  end

endmodule
