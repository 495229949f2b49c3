// Mesh response input bench

module rsp_in_tb;

  logic        clk = 0;
  logic        reset = 1;
  logic        mesh_rsp_valid = 0;
  logic [31:0] mesh_rsp_data = 0;
  logic        rsp_valid;
  logic [25:0] rsp_fields;
  logic        rsp_corrected;
  logic        rsp_uncorrectable;
  logic [25:0] fields = 0;
  logic [31:0] codeword;

  int errors = 0;
  int seed = 1;
  int counts [0:2];

  typedef struct packed {
    logic        valid;
    logic [25:0] fields;
    logic [1:0]  flips;
  } sent_t;

  sent_t history [0:2];

  always #0.625 clk = !clk;

  secded_encode #(.DATA(26), .CHECK(6)) u_encode (
    .data     (fields),
    .codeword (codeword)
  );

  rsp_in u_rsp_in (
    .clk               (clk),
    .reset             (reset),
    .mesh_rsp_valid    (mesh_rsp_valid),
    .mesh_rsp_data     (mesh_rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_fields        (rsp_fields),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // Pins to outputs take two edges
  always @(posedge clk) begin
    sent_t oldest;
    oldest = history[1];
    if (rsp_valid != oldest.valid) begin
      fail("rsp_valid does not follow the pins two cycles late");
    end else if (rsp_valid) begin
      if (oldest.flips < 2 && rsp_fields != oldest.fields) begin
        fail($sformatf("fields %h, expected %h", rsp_fields, oldest.fields));
      end
      if (rsp_corrected != (oldest.flips == 1) || rsp_uncorrectable != (oldest.flips == 2)) begin
        fail($sformatf("flags %b%b for %0d flipped bits", rsp_corrected, rsp_uncorrectable, oldest.flips));
      end
      counts[oldest.flips]++;
    end
    history[1] <= history[0];
    history[0] <= '{valid: mesh_rsp_valid && !reset, fields: fields, flips: flip_count};
  end

  logic [1:0] flip_count = 0;

  // Drive responses with none, one or two flipped bits
  always @(negedge clk) begin
    logic [31:0] word;
    int          first;
    int          second;
    fields = 26'({$urandom});
    #0.01;
    word = codeword;
    flip_count = 2'($urandom_range(2));
    first = $urandom_range(31);
    second = (first + $urandom_range(1, 31)) % 32;
    if (flip_count >= 1) begin
      word[first] = !word[first];
    end
    if (flip_count == 2) begin
      word[second] = !word[second];
    end
    mesh_rsp_valid = $urandom_range(3) != 0;
    mesh_rsp_data = word;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    history[0] = '0;
    history[1] = '0;
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;
    $display("rsp_in: random responses with injected errors");
    repeat (4) @(negedge clk);
    reset = 0;
    repeat (3000) @(negedge clk);
    reset = 1;
    repeat (3) @(negedge clk);
    reset = 0;
    repeat (1000) @(negedge clk);
    $display("rsp_in: %0d clean, %0d corrected, %0d uncorrectable", counts[0], counts[1], counts[2]);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
