// Macro wrapper and model bench

module ram_tb;

  logic clk = 0;
  logic scan_en = 0;
  int   errors = 0;

  always #0.625 clk = !clk;

  // Directory port
  logic         dir_enable = 0;
  logic         dir_write = 0;
  logic [7:0]   dir_address = 0;
  logic [127:0] dir_write_data = 0;
  logic [127:0] dir_read_data;

  dir_ram u_dir_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (dir_enable),
    .write      (dir_write),
    .address    (dir_address),
    .write_data (dir_write_data),
    .read_data  (dir_read_data)
  );

  // Payload ports
  logic        payload_write = 0;
  logic [5:0]  payload_write_address = 0;
  logic [63:0] payload_write_data = 0;
  logic        payload_read = 0;
  logic [5:0]  payload_read_address = 0;
  logic [63:0] payload_read_data;

  payload_ram u_payload_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (payload_write),
    .write_address (payload_write_address),
    .write_data    (payload_write_data),
    .read          (payload_read),
    .read_address  (payload_read_address),
    .read_data     (payload_read_data)
  );

  // Replay ports
  logic        replay_write = 0;
  logic [4:0]  replay_write_address = 0;
  logic [45:0] replay_write_data = 0;
  logic        replay_read = 0;
  logic [4:0]  replay_read_address = 0;
  logic [45:0] replay_read_data;

  replay_ram u_replay_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (replay_write),
    .write_address (replay_write_address),
    .write_data    (replay_write_data),
    .read          (replay_read),
    .read_address  (replay_read_address),
    .read_data     (replay_read_data)
  );

  // Reference contents
  logic [127:0] dir_model [0:255];
  bit           dir_known [0:255];
  logic [63:0]  payload_model [0:63];
  bit           payload_known [0:63];
  logic [45:0]  replay_model [0:31];
  bit           replay_known [0:31];

  logic [127:0] dir_expect;
  bit           dir_expect_known = 0;
  logic [63:0]  payload_expect;
  bit           payload_expect_known = 0;
  logic [45:0]  replay_expect;
  bit           replay_expect_known = 0;
  int           same_row_reads = 0;

  task automatic expect_that(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("error at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  logic [127:0] row;

  initial begin
    $display("ram: random traffic on three wrappers");
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);

      // Check what the last edge read
      expect_that(!dir_expect_known || dir_read_data == dir_expect, "directory read data");
      expect_that(!payload_expect_known || payload_read_data == payload_expect, "payload read data");
      expect_that(!replay_expect_known || replay_read_data == replay_expect, "replay read data");

      // Shift mode in the last quarter, with the macros held idle
      scan_en = cycle >= 4500 && cycle % 4 != 0;

      dir_enable = 1'($urandom_range(1));
      dir_write = 1'($urandom_range(1));
      dir_address = 8'($urandom_range(cycle < 3000 ? 15 : 255));
      dir_write_data = random_row();
      payload_write = 1'($urandom_range(1));
      payload_write_address = 6'($urandom_range(63));
      row = random_row();
      payload_write_data = row[63:0];
      payload_read = 1'($urandom_range(1));
      payload_read_address = $urandom_range(3) == 0 ? payload_write_address : 6'($urandom_range(63));
      replay_write = 1'($urandom_range(1));
      replay_write_address = 5'($urandom_range(31));
      row = random_row();
      replay_write_data = row[45:0];
      replay_read = 1'($urandom_range(1));
      replay_read_address = $urandom_range(3) == 0 ? replay_write_address : 5'($urandom_range(31));

      // Predict reads from the old contents, then apply writes
      if (dir_enable && !scan_en) begin
        dir_expect = dir_model[dir_address];
        dir_expect_known = dir_known[dir_address];
        if (dir_write) begin
          dir_model[dir_address] = dir_write_data;
          dir_known[dir_address] = 1;
        end
      end
      if (payload_read && !scan_en) begin
        payload_expect = payload_model[payload_read_address];
        payload_expect_known = payload_known[payload_read_address];
        if (payload_write && payload_write_address == payload_read_address && payload_expect_known) begin
          same_row_reads++;
        end
      end
      if (payload_write && !scan_en) begin
        payload_model[payload_write_address] = payload_write_data;
        payload_known[payload_write_address] = 1;
      end
      if (replay_read && !scan_en) begin
        replay_expect = replay_model[replay_read_address];
        replay_expect_known = replay_known[replay_read_address];
      end
      if (replay_write && !scan_en) begin
        replay_model[replay_write_address] = replay_write_data;
        replay_known[replay_write_address] = 1;
      end
    end

    $display("ram: %0d payload reads met a write to the same row", same_row_reads);
    expect_that(same_row_reads > 100, "too few same-row reads");
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
