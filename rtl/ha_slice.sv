// Home agent slice

module ha_slice
  import ha_pkg::*;
#(
  parameter int TABLE_DEPTH = 46
) (
  input  logic        fclk,
  input  logic        uclk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        rst_fclk_n,
  input  logic        rst_uclk_n,
  input  logic        rst_cfg_n,

  input  logic        mesh_req_valid,
  input  logic [71:0] mesh_req_data,
  output logic        mesh_req_credit,
  input  logic        mesh_rsp_valid,
  input  logic [31:0] mesh_rsp_data,
  output logic        mesh_snp_valid,
  output logic [63:0] mesh_snp_data,
  input  logic        mesh_snp_credit,
  output logic        mesh_cmp_valid,
  output logic [31:0] mesh_cmp_data,
  input  logic        mesh_cmp_credit,

  output logic        mc_cmd_valid,
  output logic [63:0] mc_cmd_data,
  input  logic        mc_cmd_ready,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis, so the RTL leaves scan_in unread
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int DEPTH = TABLE_DEPTH;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Clock roots
  logic fclk_root;
  logic uclk_root;
  logic cfg_clk_root;

  clock_mux u_fclk_mux (
    .clk_func (fclk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (fclk_root)
  );

  clock_mux u_uclk_mux (
    .clk_func (uclk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (uclk_root)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func (cfg_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (cfg_clk_root)
  );

  // Reset synchronizers. Every flop takes the registered copy of its reset,
  // so a reset that asserts at any moment reaches all of them at one edge.
  // Only the valid, credit and acknowledge outputs also take the level
  // copies, which clear them at the first edge, and the register port
  // registers the cfg_clk level copy of the fclk reset once to mark requests
  // taken during that reset.
  logic fclk_reset;
  logic fclk_reset_now;
  logic uclk_reset;
  logic uclk_reset_now;
  logic cfg_reset;
  logic cfg_reset_now;
  logic uclk_fifo_reset;
  logic uclk_fifo_reset_now;
  logic fclk_cfg_reset;
  logic cfg_fclk_reset_now;

  reset_sync u_fclk_reset (
    .clk          (fclk_root),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (rst_fclk_n),
    .reset        (fclk_reset),
    .reset_now    (fclk_reset_now)
  );

  reset_sync u_uclk_reset (
    .clk          (uclk_root),
    .reset_in_n   (rst_uclk_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (rst_uclk_n),
    .reset        (uclk_reset),
    .reset_now    (uclk_reset_now)
  );

  reset_sync u_cfg_reset (
    .clk          (cfg_clk_root),
    .reset_in_n   (rst_cfg_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (rst_cfg_n),
    .reset        (cfg_reset),
    .reset_now    (cfg_reset_now)
  );

  reset_sync u_fifo_reset (
    .clk          (uclk_root),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (rst_fclk_n),
    .reset        (uclk_fifo_reset),
    .reset_now    (uclk_fifo_reset_now)
  );

  reset_sync u_port_reset (
    .clk          (fclk_root),
    .reset_in_n   (rst_cfg_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (rst_cfg_n),
    .reset        (fclk_cfg_reset),
    .reset_now    ()
  );

  reset_sync u_port_fclk_reset (
    .clk          (cfg_clk_root),
    .reset_in_n   (rst_fclk_n),
    .scan_mode    (scan_mode),
    .scan_reset_n (rst_fclk_n),
    .reset        (),
    .reset_now    (cfg_fclk_reset_now)
  );

  // Mesh inputs
  logic        req_valid;
  logic [71:0] req_data;
  logic        req_take;
  logic        request_overflow;
  logic        credit_enable;
  logic [4:0]  stage_valid;
  logic [8:0]  stage_set [5];

  // The ISSUE stage's bank is the bank that WR may write in the next cycle
  mesh_in u_mesh_in (
    .clk              (fclk_root),
    .reset            (fclk_reset),
    .reset_now        (fclk_reset_now),
    .scan_en          (scan_en),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_data    (mesh_req_data),
    .mesh_req_credit  (mesh_req_credit),
    .credit_enable    (credit_enable),
    .next_write_valid (stage_valid[3]),
    .next_write_bank  (stage_set[3][0]),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_take         (req_take),
    .overflow_error   (request_overflow)
  );

  // Transactions are matched by index alone, the rest of a response is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  response_t   rsp_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rsp_valid;
  logic        rsp_corrected;
  logic        rsp_uncorrectable;
  logic [5:0]  rsp_syndrome;

  rsp_in u_rsp_in (
    .clk               (fclk_root),
    .reset             (fclk_reset),
    .mesh_rsp_valid    (mesh_rsp_valid),
    .mesh_rsp_data     (mesh_rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_fields        (rsp_fields),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .rsp_syndrome      (rsp_syndrome)
  );

  // Output credits
  logic       snoop_credit_available;
  logic       snoop_credit_consume;
  logic       snoop_credit_overflow;
  logic       completion_credit_available;
  logic       completion_credit_consume;
  logic       completion_credit_overflow;

  // Only the nonzero flag of each credit count is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] snoop_credit_count;
  logic [4:0] completion_credit_count;
  /* verilator lint_on UNUSEDSIGNAL */

  credit_counter #(.WIDTH(5)) u_snoop_credit (
    .clk       (fclk_root),
    .reset     (fclk_reset),
    .credit_in (mesh_snp_credit),
    .consume   (snoop_credit_consume),
    .available (snoop_credit_available),
    .count     (snoop_credit_count),
    .overflow  (snoop_credit_overflow)
  );

  credit_counter #(.WIDTH(5)) u_completion_credit (
    .clk       (fclk_root),
    .reset     (fclk_reset),
    .credit_in (mesh_cmp_credit),
    .consume   (completion_credit_consume),
    .available (completion_credit_available),
    .count     (completion_credit_count),
    .overflow  (completion_credit_overflow)
  );

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_cancel;
  logic        access_abandoned;
  logic        irq;

  cfg_port u_cfg_port (
    .cfg_clk           (cfg_clk_root),
    .cfg_reset         (cfg_reset),
    .cfg_reset_now     (cfg_reset_now),
    .fclk              (fclk_root),
    .fclk_reset        (fclk_reset),
    .fclk_cfg_reset    (fclk_cfg_reset),
    .cfg_fclk_reset_now (cfg_fclk_reset_now),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_irq           (cfg_irq),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_cancel     (access_cancel),
    .access_abandoned  (access_abandoned),
    .irq_fclk          (irq)
  );

  // Directory initialization
  logic       init_active;
  logic [7:0] init_set;
  logic       init_done;

  dir_init u_dir_init (
    .clk    (fclk_root),
    .reset  (fclk_reset),
    .active (init_active),
    .set    (init_set),
    .done   (init_done)
  );

  // Registers
  logic          accept_responses;
  logic [6:0]    home_id;
  logic [127:0]  present;
  logic          inject_armed;
  logic [1:0]    inject_target;
  logic [63:0]   inject_bits;
  logic          dir_read_request;
  logic          dir_read_bank;
  logic [7:0]    dir_read_set;
  logic [2:0]    dir_read_way;
  logic          dir_read_take;
  logic          dir_read_done;
  logic [63:0]   dir_read_data;
  logic          table_idle;
  logic          park_empty;
  error_event_t  directory_error;
  error_event_t  payload_error;
  error_event_t  parking_error;
  error_event_t  response_error;
  logic          protocol_request;
  logic          protocol_response;
  logic          response_discarded;
  logic          inject_used_directory;
  logic          inject_used_payload;
  logic          inject_used_parking;
  request_t      head_request;

  assign head_request = request_t'(req_data);

  regs #(.DEPTH(DEPTH)) u_regs (
    .clk                (fclk_root),
    .reset              (fclk_reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_cancel      (access_cancel),
    .access_abandoned   (access_abandoned),
    .init_done          (init_done),
    .idle               (table_idle && park_empty && !req_valid),
    .credit_enable      (credit_enable),
    .accept_responses   (accept_responses),
    .home_id            (home_id),
    .present            (present),
    .inject_armed       (inject_armed),
    .inject_target      (inject_target),
    .inject_bits        (inject_bits),
    .inject_used        (inject_used_directory || inject_used_payload || inject_used_parking),
    .dir_read_request   (dir_read_request),
    .dir_read_bank      (dir_read_bank),
    .dir_read_set       (dir_read_set),
    .dir_read_way       (dir_read_way),
    .dir_read_take      (dir_read_take),
    .dir_read_done      (dir_read_done),
    .dir_read_data      (dir_read_data),
    .request_accepted   (req_take),
    .request_partid     (head_request.partid),
    .request_pmg        (head_request.pmg),
    .directory_error    (directory_error),
    .payload_error      (payload_error),
    .parking_error      (parking_error),
    .response_error     (response_error),
    .protocol_request   (protocol_request),
    .protocol_response  (protocol_response),
    .request_overflow   (request_overflow),
    .response_discarded (response_discarded),
    .credit_overflow    (snoop_credit_overflow || completion_credit_overflow),
    .irq                (irq)
  );

  // Responses: drop uncorrectable ones, discard before the first enable
  logic response_use;
  logic response_refused;

  assign response_error.corrected = rsp_valid && rsp_corrected;
  assign response_error.uncorrectable = rsp_valid && rsp_uncorrectable;
  assign response_error.log = log_word(LOG_RESPONSE, 1'b0, 8'd0, 3'd0, {1'b0, rsp_syndrome});
  assign response_discarded = rsp_valid && !rsp_uncorrectable && !accept_responses;
  assign response_use = rsp_valid && !rsp_uncorrectable && accept_responses;
  assign protocol_response = response_use && response_refused;

  // Transaction table
  logic [DEPTH-1:0] head_match;
  logic             head_set_held;
  logic [32:0]      head_address;
  logic [5:0]       allocate_index;
  logic             allocate_ready;
  logic             allocate;
  logic             retry_take;
  logic [5:0]       retry_index;
  logic [DEPTH-1:0] chain_nonempty;
  logic [DEPTH-1:0] handover_ready;
  logic             handover;
  logic [DEPTH-1:0] handover_onehot;
  logic [8:0]       query_set;
  logic [5:0]       query_index;
  logic [7:0]       query_ways;
  logic             issue_valid;
  logic [5:0]       issue_index;
  logic             issue_retry;
  logic             issue_retry_for_entry;
  plan_t            issue_plan;
  logic             issue_way_valid;
  logic [2:0]       issue_way;
  logic [5:0]       victim_index;
  logic             victim_available;
  logic             victim_allocate;
  logic [32:0]      victim_address;
  logic [2:0]       victim_way;
  logic             victim_walk;
  logic             victim_memory;
  logic             snoop_offer;
  snoop_job_t       snoop_offer_job;
  logic             snoop_accept;
  logic             memory_offer;
  memory_command_t  memory_offer_command;
  logic             memory_accept;
  logic             completion_offer;
  completion_t      completion_offer_message;
  logic             completion_accept;
  logic             snoop_sent;
  logic [5:0]       snoop_sent_index;
  logic             snoop_done;
  logic             snoop_done_grant;
  logic [5:0]       snoop_done_index;
  logic             memory_sent;
  logic [5:0]       memory_sent_index;
  logic             completion_sent;
  logic [5:0]       completion_sent_index;
  logic [DEPTH-1:0] completion_pending;
  logic [DEPTH-1:0] memory_pending;
  logic [DEPTH-1:0] snoop_pending;
  logic [DEPTH-1:0] retry_ready;
  logic             reader_take;
  logic [1:0]       reader_client;
  logic             reader_victim;
  logic             reader_grant;
  logic             reader_exclude_requester;
  logic             reader_include_owner;
  logic             reader_grant_unique;
  logic [1:0]       reader_memory_kind;
  logic [2:0]       reader_completion_opcode;
  logic [DEPTH-1:0] reader_onehot;
  logic [32:0]      reader_address;
  logic [32:0]      handover_address;

  txn_table #(.DEPTH(DEPTH)) u_txn_table (
    .clk                      (fclk_root),
    .reset                    (fclk_reset),
    .head_address             (head_address),
    .head_match               (head_match),
    .head_set_held            (head_set_held),
    .allocate_index           (allocate_index),
    .allocate_ready           (allocate_ready),
    .allocate                 (allocate),
    .retry_start              (retry_take),
    .retry_index              (retry_index),
    .chain_nonempty           (chain_nonempty),
    .handover_ready           (handover_ready),
    .handover                 (handover),
    .handover_onehot          (handover_onehot),
    .handover_address         (handover_address),
    .query_set                (query_set),
    .query_index              (query_index),
    .query_ways               (query_ways),
    .issue_valid              (issue_valid),
    .issue_index              (issue_index),
    .issue_set                (stage_set[3]),
    .issue_retry              (issue_retry),
    .issue_retry_for_entry    (issue_retry_for_entry),
    .issue_plan               (issue_plan),
    .issue_way_valid          (issue_way_valid),
    .issue_way                (issue_way),
    .issue_snoop_fast         (snoop_accept),
    .issue_memory_fast        (memory_accept),
    .issue_completion_fast    (completion_accept),
    .victim_index             (victim_index),
    .victim_available         (victim_available),
    .victim_allocate          (victim_allocate),
    .victim_address           (victim_address),
    .victim_way               (victim_way),
    .victim_walk              (victim_walk),
    .victim_memory            (victim_memory),
    .snoop_sent               (snoop_sent),
    .snoop_sent_index         (snoop_sent_index),
    .snoop_done               (snoop_done),
    .snoop_done_grant         (snoop_done_grant),
    .snoop_done_index         (snoop_done_index),
    .memory_sent              (memory_sent),
    .memory_sent_index        (memory_sent_index),
    .completion_sent          (completion_sent),
    .completion_sent_index    (completion_sent_index),
    .completion_pending       (completion_pending),
    .memory_pending           (memory_pending),
    .snoop_pending            (snoop_pending),
    .retry_ready              (retry_ready),
    .reader_take              (reader_take),
    .reader_client            (reader_client),
    .reader_onehot            (reader_onehot),
    .reader_victim            (reader_victim),
    .reader_grant             (reader_grant),
    .reader_exclude_requester (reader_exclude_requester),
    .reader_include_owner     (reader_include_owner),
    .reader_grant_unique      (reader_grant_unique),
    .reader_memory_kind       (reader_memory_kind),
    .reader_completion_opcode (reader_completion_opcode),
    .reader_address           (reader_address),
    .response_valid           (response_use),
    .response_kind            (rsp_fields.kind),
    .response_index           (rsp_fields.index),
    .response_error           (response_refused),
    .idle                     (table_idle)
  );

  // Parking queue
  logic             park;
  logic             park_write;
  logic             park_ready;
  logic             replay_valid;
  logic [5:0]       replay_index;
  logic [32:0]      replay_address;
  request_fields_t  replay_fields;
  logic             replay_take;

  park_queue #(.DEPTH(DEPTH)) u_park_queue (
    .clk              (fclk_root),
    .reset            (fclk_reset),
    .scan_en          (scan_en),
    .park             (park),
    .park_write       (park_write),
    .park_onehot      (head_match),
    .park_fields      (request_fields_t'(req_data[38:0])),
    .park_ready       (park_ready),
    .chain_nonempty   (chain_nonempty),
    .handover_ready   (handover_ready),
    .handover         (handover),
    .handover_onehot  (handover_onehot),
    .handover_address (handover_address),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_address   (replay_address),
    .replay_fields    (replay_fields),
    .replay_take      (replay_take),
    .inject_armed     (inject_armed && inject_target == 2'd3),
    .inject_bits      (inject_bits[45:0]),
    .inject_used      (inject_used_parking),
    .error            (parking_error),
    .empty            (park_empty)
  );

  // HEAD. The parking queue uses the one-hot match itself, so the encoded index is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]       park_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             retry_valid;
  logic [32:0]      retry_address;
  request_fields_t  retry_fields;
  logic             write_valid;
  logic             write_bank;
  logic             row_a_busy;
  logic             launch;
  logic             read_launch;
  logic             launch_cfg;
  logic [5:0]       launch_index;
  logic [32:0]      launch_address;
  request_fields_t  launch_fields;
  logic             row_a_write;

  head_stage #(.DEPTH(DEPTH)) u_head_stage (
    .init_active      (init_active),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_address   (replay_address),
    .replay_fields    (replay_fields),
    .replay_take      (replay_take),
    .retry_valid      (retry_valid),
    .retry_index      (retry_index),
    .retry_address    (retry_address),
    .retry_fields     (retry_fields),
    .retry_take       (retry_take),
    .dir_read_request (dir_read_request),
    .dir_read_bank    (dir_read_bank),
    .dir_read_set     (dir_read_set),
    .dir_read_way     (dir_read_way),
    .dir_read_take    (dir_read_take),
    .req_valid        (req_valid),
    .req_data         (head_request),
    .req_take         (req_take),
    .head_address     (head_address),
    .head_match       (head_match),
    .set_held         (head_set_held),
    .allocate_index   (allocate_index),
    .allocate_ready   (allocate_ready),
    .allocate         (allocate),
    .park_ready       (park_ready),
    .park             (park),
    .park_write       (park_write),
    .park_index       (park_index),
    .stage_valid      (stage_valid),
    .stage_set        (stage_set),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .row_a_busy       (row_a_busy),
    .launch           (launch),
    .read_launch      (read_launch),
    .launch_cfg       (launch_cfg),
    .launch_index     (launch_index),
    .launch_address   (launch_address),
    .launch_fields    (launch_fields),
    .row_a_write      (row_a_write)
  );

  // Directory pipeline
  logic             row_b_write;
  logic [5:0]       row_b_index;
  entry_t           row_b_entry;
  logic             victim_row_a_write;
  request_fields_t  victim_row_a_fields;

  dir_pipe u_dir_pipe (
    .clk                      (fclk_root),
    .reset                    (fclk_reset),
    .scan_en                  (scan_en),
    .init_active              (init_active),
    .init_set                 (init_set),
    .launch                   (launch),
    .read_launch              (read_launch),
    .launch_cfg               (launch_cfg),
    .launch_index             (launch_index),
    .launch_address           (launch_address),
    .launch_fields            (launch_fields),
    .stage_valid              (stage_valid),
    .stage_set                (stage_set),
    .write_valid              (write_valid),
    .write_bank               (write_bank),
    .row_a_busy               (row_a_busy),
    .query_set                (query_set),
    .query_index              (query_index),
    .query_ways               (query_ways),
    .present                  (present),
    .dir_read_done            (dir_read_done),
    .dir_read_data            (dir_read_data),
    .issue_valid              (issue_valid),
    .issue_index              (issue_index),
    .issue_retry              (issue_retry),
    .issue_retry_for_entry    (issue_retry_for_entry),
    .issue_plan               (issue_plan),
    .issue_way_valid          (issue_way_valid),
    .issue_way                (issue_way),
    .victim_index             (victim_index),
    .victim_available         (victim_available),
    .victim_allocate          (victim_allocate),
    .victim_address           (victim_address),
    .victim_way               (victim_way),
    .victim_walk              (victim_walk),
    .victim_memory            (victim_memory),
    .snoop_offer              (snoop_offer),
    .snoop_offer_job          (snoop_offer_job),
    .memory_offer             (memory_offer),
    .memory_offer_command     (memory_offer_command),
    .completion_offer         (completion_offer),
    .completion_offer_message (completion_offer_message),
    .row_b_write              (row_b_write),
    .row_b_index              (row_b_index),
    .row_b_entry              (row_b_entry),
    .victim_row_a_write       (victim_row_a_write),
    .victim_row_a_fields      (victim_row_a_fields),
    .launch_row_injected      (inject_armed && inject_target == 2'd1 && row_a_write),
    .row_a_inject_armed       (inject_armed && inject_target == 2'd1),
    .row_b_inject_armed       (inject_armed && inject_target == 2'd2),
    .inject_armed             (inject_armed && inject_target == 2'd0),
    .inject_bits              (inject_bits),
    .inject_used              (inject_used_directory),
    .error                    (directory_error),
    .protocol_error           (protocol_request)
  );

  // Payload rows and the reader of deferred work
  logic             completion_ready;
  logic             memory_ready;
  logic             snoop_ready;
  logic             snoop_fast_enable;
  logic             completion_load;
  completion_t      completion_load_message;
  logic             memory_load;
  memory_command_t  memory_load_command;
  logic             snoop_load;
  snoop_job_t       snoop_load_job;

  payload_store #(.DEPTH(DEPTH)) u_payload_store (
    .clk                   (fclk_root),
    .reset                 (fclk_reset),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_set[5:0]),
    .head_write            (row_a_write),
    .head_taken            (allocate || replay_take),
    .head_index            (launch_index),
    .head_fields           (launch_fields),
    .victim_write          (victim_row_a_write),
    .victim_index          (victim_index),
    .victim_fields         (victim_row_a_fields),
    .row_b_write           (row_b_write),
    .row_b_index           (row_b_index),
    .row_b_entry           (row_b_entry),
    .inject_armed          (inject_armed),
    .inject_target         (inject_target),
    .inject_bits           (inject_bits),
    .inject_used           (inject_used_payload),
    .completion_pending    (completion_pending),
    .memory_pending        (memory_pending),
    .snoop_pending         (snoop_pending),
    .retry_ready           (retry_ready),
    .completion_ready      (completion_ready),
    .memory_ready          (memory_ready),
    .snoop_ready           (snoop_ready),
    .snoop_fast_taken      (snoop_accept),
    .snoop_fast_enable     (snoop_fast_enable),
    .job_valid             (reader_take),
    .job_client            (reader_client),
    .job_onehot            (reader_onehot),
    .job_victim            (reader_victim),
    .job_grant             (reader_grant),
    .job_exclude_requester (reader_exclude_requester),
    .job_include_owner     (reader_include_owner),
    .job_grant_unique      (reader_grant_unique),
    .job_memory_kind       (reader_memory_kind),
    .job_completion_opcode (reader_completion_opcode),
    .job_address           (reader_address),
    .present               (present),
    .completion_load       (completion_load),
    .completion_message    (completion_load_message),
    .memory_load           (memory_load),
    .memory_command        (memory_load_command),
    .snoop_load            (snoop_load),
    .snoop_job             (snoop_load_job),
    .retry_valid           (retry_valid),
    .retry_index           (retry_index),
    .retry_address         (retry_address),
    .retry_fields          (retry_fields),
    .retry_take            (retry_take),
    .error                 (payload_error)
  );

  // Output units. Memory commands and completions of different transactions need no order, so a
  // first message takes its unit whenever the unit is free; snoop jobs take turns with waiting ones.
  snoop_issue u_snoop_issue (
    .clk              (fclk_root),
    .reset            (fclk_reset),
    .reset_now        (fclk_reset_now),
    .offer_valid      (snoop_offer),
    .offer_job        (snoop_offer_job),
    .fast_enable      (snoop_fast_enable),
    .offer_accept     (snoop_accept),
    .load_valid       (snoop_load),
    .load_job         (snoop_load_job),
    .ready            (snoop_ready),
    .credit_available (snoop_credit_available),
    .credit_consume   (snoop_credit_consume),
    .sent             (snoop_sent),
    .sent_index       (snoop_sent_index),
    .done             (snoop_done),
    .done_grant       (snoop_done_grant),
    .done_index       (snoop_done_index),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_data    (mesh_snp_data)
  );

  logic        fifo_full;
  logic        fifo_push;
  logic [63:0] fifo_push_data;

  memory_issue u_memory_issue (
    .clk           (fclk_root),
    .reset         (fclk_reset),
    .offer_valid   (memory_offer),
    .offer_command (memory_offer_command),
    .offer_accept  (memory_accept),
    .load_valid    (memory_load),
    .load_command  (memory_load_command),
    .ready         (memory_ready),
    .fifo_full     (fifo_full),
    .push          (fifo_push),
    .push_data     (fifo_push_data),
    .sent          (memory_sent),
    .sent_index    (memory_sent_index)
  );

  completion_issue u_completion_issue (
    .clk              (fclk_root),
    .reset            (fclk_reset),
    .reset_now        (fclk_reset_now),
    .home_id          (home_id),
    .offer_valid      (completion_offer),
    .offer_message    (completion_offer_message),
    .offer_accept     (completion_accept),
    .load_valid       (completion_load),
    .load_message     (completion_load_message),
    .ready            (completion_ready),
    .credit_available (completion_credit_available),
    .credit_consume   (completion_credit_consume),
    .sent             (completion_sent),
    .sent_index       (completion_sent_index),
    .mesh_cmp_valid   (mesh_cmp_valid),
    .mesh_cmp_data    (mesh_cmp_data)
  );

  // Memory command crossing
  cmd_fifo u_cmd_fifo (
    .fclk            (fclk_root),
    .uclk            (uclk_root),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .fclk_reset      (fclk_reset),
    .uclk_reset      (uclk_reset),
    .uclk_fifo_reset (uclk_fifo_reset),
    .uclk_reset_now  (uclk_reset_now),
    .uclk_fifo_reset_now (uclk_fifo_reset_now),
    .push            (fifo_push),
    .push_data       (fifo_push_data),
    .full            (fifo_full),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_data     (mc_cmd_data),
    .mc_cmd_ready    (mc_cmd_ready)
  );

endmodule
