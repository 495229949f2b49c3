// Mesh response input

module rsp_in (
  input  logic        clk,
  input  logic        reset,

  input  logic        mesh_rsp_valid,
  input  logic [31:0] mesh_rsp_data,

  output logic        rsp_valid,
  output logic [25:0] rsp_fields,
  output logic        rsp_corrected,
  output logic        rsp_uncorrectable,
  output logic [5:0]  rsp_syndrome
);

  logic        input_valid_q;
  logic [31:0] input_data_q;
  logic        reset_q;
  logic [25:0] fields;
  logic [5:0]  syndrome;
  logic        corrected;
  logic        uncorrectable;

  // Capture the pins with nothing in front of the flops
  always_ff @(posedge clk) begin
    input_valid_q <= mesh_rsp_valid;
    input_data_q <= mesh_rsp_data;
    reset_q <= reset;
  end

  secded_decode #(.DATA(26), .CHECK(6)) u_decode (
    .codeword      (input_data_q),
    .data          (fields),
    .syndrome      (syndrome),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Register the decoded response, dropping one sampled in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
      rsp_syndrome <= '0;
    end else begin
      rsp_valid <= input_valid_q && !reset_q;
      rsp_corrected <= input_valid_q && !reset_q && corrected;
      rsp_uncorrectable <= input_valid_q && !reset_q && uncorrectable;
      rsp_syndrome <= syndrome;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_fields <= '0;
    end else if (input_valid_q) begin
      rsp_fields <= fields;
    end
  end

endmodule
