// Hsiao SEC-DED encoder

module secded_encode #(
  parameter int DATA  = 57,
  parameter int CHECK = 7
) (
  input  logic [DATA-1:0]       data,
  output logic [DATA+CHECK-1:0] codeword
);

  // Data columns: odd weights from 3 up, ascending value within a weight
  function automatic logic [DATA*CHECK-1:0] data_columns();
    logic [DATA*CHECK-1:0] columns;
    int count;
    int ones;
    columns = '0;
    count = 0;
    for (int weight = 3; weight <= CHECK; weight += 2) begin
      for (int value = 0; value < (1 << CHECK); value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < CHECK; bit_index++) begin
          ones += (value >> bit_index) & 1;
        end
        if (ones == weight && count < DATA) begin
          columns[count*CHECK +: CHECK] = value[CHECK-1:0];
          count += 1;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [DATA*CHECK-1:0] COLUMNS = data_columns();

  logic [CHECK-1:0] check;

  // Sum data bits into check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < DATA; index++) begin
      check ^= COLUMNS[index*CHECK +: CHECK] & {CHECK{data[index]}};
    end
  end

  assign codeword = {check, data};

endmodule
