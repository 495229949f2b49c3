// Snoop engine and snoop output register

module snoop_issue
  import ha_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_now,

  // First job of a transaction in ISSUE
  input  logic         offer_valid,
  input  snoop_job_t   offer_job,
  input  logic         fast_enable,
  output logic         offer_accept,

  // Deferred job from the payload reader
  input  logic         load_valid,
  input  snoop_job_t   load_job,
  output logic         ready,

  // Credits
  input  logic         credit_available,
  output logic         credit_consume,

  // Progress reported to the table
  output logic         sent,
  output logic [5:0]   sent_index,
  output logic         done,
  output logic         done_grant,
  output logic [5:0]   done_index,

  output logic         mesh_snp_valid,
  output logic [63:0]  mesh_snp_data
);

  logic         busy_q;
  snoop_job_t   job_q;
  snoop_job_t   current;
  logic         active;
  logic [127:0] target_onehot;
  logic [127:0] held_onehot;
  logic [127:0] offer_onehot;
  logic         held_any;
  logic         offer_any;
  logic [127:0] remaining;
  logic [6:0]   held_target;
  logic [6:0]   offer_target;
  logic         held_flush;
  logic         offer_flush;
  logic [6:0]   target;
  logic         flush;
  logic         send;
  snoop_t       message;

  assign offer_accept = offer_valid && fast_enable && !busy_q && !load_valid;

  // Work on the held job, else on the offered one
  assign current = busy_q ? job_q : offer_job;
  assign active = busy_q || offer_accept;

  // Find the next target of both jobs in parallel, then choose, to keep the select off the search
  assign held_onehot = lowest_one(job_q.targets);
  assign offer_onehot = lowest_one(offer_job.targets);
  assign held_any = |job_q.targets;
  assign offer_any = |offer_job.targets;
  assign held_target = onehot_index(held_onehot);
  assign offer_target = onehot_index(offer_onehot);
  assign target_onehot = busy_q ? held_onehot : offer_onehot;
  assign target = busy_q ? held_target : offer_target;

  // The owner of a victim gets SnpFlush, every other target the job's opcode
  assign held_flush = job_q.flush && held_target == job_q.owner;
  assign offer_flush = offer_job.flush && offer_target == offer_job.owner;
  assign flush = busy_q ? held_flush : offer_flush;

  assign send = active && (busy_q ? held_any : offer_any) && credit_available;
  assign remaining = send ? current.targets & ~target_onehot : current.targets;

  assign credit_consume = send;
  assign ready = !busy_q;

  // Whether targets are left after this cycle, for the held and the offered
  // job apart, so that the late offer_accept only selects
  logic held_left;
  logic offer_left;

  assign held_left = credit_available ? |(job_q.targets & ~held_onehot) : held_any;
  assign offer_left = credit_available ? |(offer_job.targets & ~offer_onehot) : offer_any;

  // Report progress to the table a cycle late, to keep the walk off the table's update logic.
  // A response cannot overtake the count, because a snoop takes at least four cycles to be answered.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      done <= 1'b0;
    end else begin
      sent <= send;
      done <= busy_q ? !held_left : offer_accept && !offer_left;
    end
  end

  always_ff @(posedge clk) begin
    sent_index <= current.index;
    done_index <= current.index;
    done_grant <= current.grant;
  end

  // The reader loads a job only into the idle engine, and no new job is
  // offered in that cycle, so the load comes first and its late targets pass
  // one multiplexer
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else if (load_valid) begin
      busy_q <= 1'b1;
    end else if (busy_q) begin
      busy_q <= held_left;
    end else if (offer_accept) begin
      busy_q <= offer_left;
    end
  end

  // A loaded job starts one cycle later, so its targets come straight from the reader
  always_ff @(posedge clk) begin
    if (load_valid) begin
      job_q <= load_job;
    end else if (active) begin
      job_q <= current;
      job_q.targets <= remaining;
    end
  end

  // Output register
  always_comb begin
    message.address = current.address;
    message.trace = current.trace;
    message.index = current.index;
    message.tag = current.tag;
    message.requester = current.requester;
    message.target = target;
    message.opcode = flush ? SNP_FLUSH : current.opcode;
  end

  // Drop the output at the first edge after the reset pin falls
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      mesh_snp_valid <= 1'b0;
    end else begin
      mesh_snp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mesh_snp_data <= message;
    end
  end

endmodule
