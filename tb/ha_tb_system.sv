// Caching agents, mesh stop and memory controller

package ha_tb_system_pkg;
  import ha_pkg::*;
  import ha_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Cache states of an agent
  localparam byte COPY_I = 0;
  localparam byte COPY_S = 1;
  localparam byte COPY_E = 2;
  localparam byte COPY_M = 3;
  localparam byte COPY_O = 4;

  // Event kinds
  localparam int EVENT_SNOOP = 0;
  localparam int EVENT_COMPLETION = 1;
  localparam int EVENT_DATA = 2;
  localparam int EVENT_RESPONSE = 3;

  // Data kinds
  localparam int DATA_MEMORY_SHARED = 0;
  localparam int DATA_MEMORY_EXCLUSIVE = 1;
  localparam int DATA_FORWARD_SHARED = 2;
  localparam int DATA_FORWARD_UNIQUE = 3;

  localparam int WHEEL = 1024;
  localparam int MEMORY_LATENCY = 52;

  // Every agent's copy of one line
  class Copies;
    bit [32:0] address;
    int golden;
    int memory;
    byte state[128];
    bit dirty[128];
    int value[128];
    int pending[128];
    Request request[128];
    bit leaving[128];
    bit gone[128];
    bit out_valid[128];
    int out_value[128];

    function new(bit [32:0] line_address, int initial_value);
      address = line_address;
      golden = initial_value;
      memory = initial_value;
      foreach (pending[i])
        pending[i] = -1;
    endfunction
  endclass

  class Event;
    int kind;
    int agent;
    message_t m;
    bit [32:0] address;
    int data_kind;
    int value;
    bit dirty;
    bit [31:0] word;
    int index;
    int response_kind;
    int epoch;

    function new();
      epoch = -1;
    endfunction
  endclass

  class Command;
    message_t m;
    int accepted;
    int epoch;
  endclass

  class System;
    Home home;

    // Knobs
    int snoop_depth = 8;
    int completion_depth = 8;
    int snoop_delay_min = 1;
    int snoop_delay_max = 4;
    int completion_delay_min = 1;
    int completion_delay_max = 4;
    int response_delay_min = 0;
    int response_delay_max = 3;
    int ack_delay_min = 0;
    int ack_delay_max = 2;
    int forward_delay_min = 1;
    int forward_delay_max = 4;
    int ready_percent = 100;
    bit ready_low;
    int store_percent = 50;
    bit withhold_snoop_credits;
    bit withhold_completion_credits;
    int completion_credit_allowance = -1;
    bit [127:0] slow_agents;
    int slow_delay = 200;

    // Mesh stop state
    int request_credits;
    int credits_seen;
    int snoop_credits_owed;
    int completion_credits_owed;
    int slice_snoop_credits;
    int slice_completion_credits;
    Request request_queue[$];
    Event response_queue[$];
    Event wheel[WHEEL][$];
    Event from_memory[$];
    int epoch;
    bit armed;

    // Pins driven next
    bit drive_request_valid;
    bit [71:0] drive_request_data;
    bit drive_response_valid;
    bit [31:0] drive_response_data;
    bit drive_snoop_credit;
    bit drive_completion_credit;
    bit drive_ready;

    // Memory controller state
    Command commands[$];
    int memory_cycle;
    bit last_valid;
    bit last_ready;
    bit [63:0] last_data;

    // Agents
    Copies copies[bit [32:0]];
    Request by_tag[int];
    bit [255:0] tags_used[128];
    int next_value;
    int outstanding;

    // Response corruption
    bit [31:0] corrupt_mask;
    bit corrupt_armed;
    int corrupted_sent;

    // Counters
    int requests_sent;
    int snoops_seen;
    int completions_seen;
    int commands_seen;
    int reads_checked;
    int responses_sent;
    int stale_responses;
    bit fclk_reset;
    bit uclk_reset;
    int fclk_reset_cycles;
    int fclk_reset_memory_cycles;
    int uclk_reset_cycles;
    int last_snoop_cycle;
    bit [32:0] last_snoop_address;
    int last_snoop_index;
    int first_snoop_cycle;
    int first_completion_cycle;
    real first_command_time;
    int snoop_cycles[bit [32:0]][$];
    int snoop_indexes[bit [32:0]][$];
    int serial;

    // Random numbers
    bit [31:0] random_state;

    function new(Home h, int seed);
      home = h;
      random_state = 32'h9e3779b9 ^ seed;
      next_value = 32'h10000 + seed * 32'h1000000;
      first_snoop_cycle = -1;
      first_completion_cycle = -1;
      first_command_time = -1.0;
    endfunction

    function int random(int limit);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      if (limit <= 1)
        return 0;
      return int'(random_state % limit);
    endfunction

    function int between(int low, int high);
      return low + random(high - low + 1);
    endfunction

    function Copies copy(bit [32:0] address);
      if (!copies.exists(address))
        copies[address] = new(address, 32'h5a000000 ^ int'(address[31:0]) * 7);
      return copies[address];
    endfunction

    function void schedule(Event e, int delay);
      if (delay < 1)
        delay = 1;
      if (delay >= WHEEL)
        delay = WHEEL - 1;
      if (e.epoch == -1)
        e.epoch = epoch;
      wheel[(cycle + delay) % WHEEL].push_back(e);
    endfunction

    // Agent rules for a new request
    function string refuse(int agent, int opcode, bit [32:0] address);
      Copies c;
      byte s;
      c = copy(address);
      s = c.state[agent];
      if (c.pending[agent] >= 0)
        return "a request for the line is outstanding";
      if (!home.present[agent])
        return "agent is not present";
      case (opcode)
        0, 1: if (s != COPY_I) return "agent holds the line";
        2: if (s != COPY_S && s != COPY_O) return "Upgrade needs S or O";
        3: if (!(s == COPY_M || s == COPY_O && c.dirty[agent])) return "WrBack needs dirty data";
        4: if (!(s == COPY_E || s == COPY_S || s == COPY_O && !c.dirty[agent])) return "Evict needs a clean copy";
        default: ;
      endcase
      return "";
    endfunction

    function int allocate_tag(int agent);
      int start;
      start = random(256);
      for (int i = 0; i < 256; i++)
        if (!tags_used[agent][(start + i) % 256]) begin
          tags_used[agent][(start + i) % 256] = 1;
          return (start + i) % 256;
        end
      return -1;
    endfunction

    function Request send(int agent, int opcode, bit [32:0] address, bit forced = 0);
      Request r;
      Copies c;
      string why;
      int tag;
      why = refuse(agent, opcode, address);
      if (why != "" && !(forced && copy(address).pending[agent] < 0)) begin
        fail($sformatf("bench: %0s from agent %0d to line 0x%09h refused (%0s)", request_name(opcode), agent, address, why));
        return null;
      end
      tag = allocate_tag(agent);
      if (tag < 0) begin
        fail($sformatf("bench: agent %0d has no free tag", agent));
        return null;
      end
      c = copy(address);
      r = new;
      serial++;
      r.serial = serial;
      r.opcode = opcode;
      r.agent = agent;
      r.tag = tag;
      r.expect_tag = tag;
      r.qos = random(16);
      r.nt = random(2);
      r.trace = random(4) == 0;
      r.partid = random(512);
      r.pmg = random(64);
      r.address = address;
      r.sent_cycle = -1;
      c.pending[agent] = opcode;
      c.request[agent] = r;
      if (opcode == 3) begin
        c.out_valid[agent] = 1;
        c.out_value[agent] = c.value[agent];
      end
      if (opcode == 3 || opcode == 4)
        c.leaving[agent] = 1;
      by_tag[agent * 256 + tag] = r;
      request_queue.push_back(r);
      outstanding++;
      return r;
    endfunction

    function void finish_request(Copies c, int agent);
      Request r;
      r = c.request[agent];
      tags_used[agent][r.tag] = 0;
      by_tag.delete(agent * 256 + r.expect_tag);
      c.pending[agent] = -1;
      c.request[agent] = null;
      c.leaving[agent] = 0;
      c.gone[agent] = 0;
      outstanding--;
    endfunction

    function void store(Copies c, int agent);
      next_value++;
      c.golden = next_value;
      c.value[agent] = next_value;
      c.state[agent] = COPY_M;
      c.dirty[agent] = 1;
    endfunction

    function void queue_response(int agent, message_t m, int kind, int state, bit forwarded, bit dirty, int delay,
                                 int event_epoch = -1);
      Event e;
      response_t r;
      r.kind = kind[0];
      r.index = m.index[5:0];
      r.agent = agent[6:0];
      r.tag = m.tag[7:0];
      r.state = state[1:0];
      r.forwarded = forwarded;
      r.dirty = dirty;
      e = new;
      e.kind = EVENT_RESPONSE;
      e.word = encode_response(r);
      e.address = m.address;
      e.index = m.index;
      e.agent = agent;
      e.response_kind = kind;
      e.epoch = event_epoch;
      if (slow_agents[agent])
        delay += slow_delay;
      schedule(e, delay);
    endfunction

    // Holders other than the agent, for the single-writer checks
    function void check_alone(Copies c, int agent, bit unique_grant, string what);
      for (int b = 0; b < 128; b++) begin
        if (b == agent || c.gone[b])
          continue;
        if (unique_grant && c.state[b] != COPY_I)
          fail($sformatf("agent %0d was granted line 0x%09h unique by %0s while agent %0d still holds it (state %0d)",
                         agent, c.address, what, b, c.state[b]));
        if (!unique_grant && (c.state[b] == COPY_E || c.state[b] == COPY_M))
          fail($sformatf("agent %0d got line 0x%09h shared by %0s while agent %0d holds it writable",
                         agent, c.address, what, b));
      end
    endfunction

    function void on_snoop(int agent, message_t m);
      Copies c;
      byte s;
      bit dirty;
      Event f;
      c = copy(m.address);
      s = c.state[agent];
      dirty = s == COPY_M || s == COPY_O && c.dirty[agent];
      if (m.opcode == SNP_INVAL) begin
        c.state[agent] = COPY_I;
        queue_response(agent, m, 0, HOLD_I, 0, 0, between(response_delay_min, response_delay_max));
        return;
      end
      if (m.opcode == SNP_FLUSH) begin
        if (s != COPY_E && s != COPY_M && s != COPY_O)
          fail($sformatf("agent %0d got SnpFlush for line 0x%09h but holds no owner copy (state %0d)", agent,
                         m.address, s));
        c.out_valid[agent] = 1;
        c.out_value[agent] = c.value[agent];
        c.state[agent] = COPY_I;
        queue_response(agent, m, 0, HOLD_I, 0, dirty, between(response_delay_min, response_delay_max));
        return;
      end
      if (s != COPY_E && s != COPY_M && s != COPY_O) begin
        fail($sformatf("agent %0d got %0s for line 0x%09h but holds no owner copy (state %0d)", agent,
                       snoop_name(m.opcode), m.address, s));
        queue_response(agent, m, 0, HOLD_I, 0, 0, 1);
        return;
      end
      f = new;
      f.kind = EVENT_DATA;
      f.agent = m.requester;
      f.m = m;
      f.address = m.address;
      f.value = c.value[agent];
      f.dirty = dirty;
      f.data_kind = m.opcode == SNP_SHARED ? DATA_FORWARD_SHARED : DATA_FORWARD_UNIQUE;
      schedule(f, between(forward_delay_min, forward_delay_max));
      if (m.opcode == SNP_SHARED) begin
        c.state[agent] = COPY_O;
        queue_response(agent, m, 0, HOLD_O, 1, dirty, between(response_delay_min, response_delay_max));
      end else begin
        c.state[agent] = COPY_I;
        queue_response(agent, m, 0, HOLD_I, 1, dirty, between(response_delay_min, response_delay_max));
      end
    endfunction

    function void on_data(Event e);
      Copies c;
      Request r;
      int agent;
      bit unique_grant;
      bit no_read;
      agent = e.agent;
      if (e.epoch != epoch) begin
        queue_response(agent, e.m, 1, 0, 0, 0, between(ack_delay_min, ack_delay_max), e.epoch);
        return;
      end
      c = copy(e.address);
      r = c.request[agent];
      no_read = r == null;
      if (!no_read)
        no_read = r.opcode > 2;
      if (no_read) begin
        fail($sformatf("agent %0d received data for line 0x%09h with no read outstanding", agent, e.address));
        return;
      end
      if (e.m.tag != r.expect_tag)
        fail($sformatf("agent %0d received data with tag 0x%02h, expected 0x%02h", agent, e.m.tag, r.expect_tag));
      reads_checked++;
      if (e.value != c.golden)
        fail($sformatf("agent %0d read 0x%08h from line 0x%09h (%0s), but the latest value written is 0x%08h", agent,
                       e.value, e.address, e.data_kind < 2 ? "memory" : "forwarded", c.golden));
      unique_grant = e.data_kind == DATA_MEMORY_EXCLUSIVE || e.data_kind == DATA_FORWARD_UNIQUE;
      if (r.opcode == 1 || r.opcode == 2) begin
        if (!unique_grant)
          fail($sformatf("agent %0d got %0s data for line 0x%09h on %0s", agent, "shared", e.address,
                         request_name(r.opcode)));
      end
      check_alone(c, agent, unique_grant, e.data_kind < 2 ? "MemRd data" : "forwarded data");
      c.value[agent] = e.value;
      c.out_valid[agent] = 0;
      if (!unique_grant) begin
        c.state[agent] = COPY_S;
        c.dirty[agent] = 0;
      end else if (r.opcode == 2 || e.dirty) begin
        c.state[agent] = COPY_M;
        c.dirty[agent] = 1;
      end else begin
        c.state[agent] = COPY_E;
        c.dirty[agent] = 0;
      end
      queue_response(agent, e.m, 1, 0, 0, 0, between(ack_delay_min, ack_delay_max));
      finish_request(c, agent);
      if (unique_grant && random(100) < store_percent)
        store(c, agent);
    endfunction

    function void on_completion(int agent, message_t m);
      Copies c;
      Request r;
      if (!by_tag.exists(agent * 256 + m.tag)) begin
        fail($sformatf("agent %0d received %0s with tag 0x%02h and has no such request", agent,
                       completion_name(m.opcode), m.tag));
        return;
      end
      r = by_tag[agent * 256 + m.tag];
      c = copy(r.address);
      case (m.opcode)
        CMP_UPGRADE: begin
          if (c.state[agent] != COPY_S && c.state[agent] != COPY_O)
            fail($sformatf("agent %0d got CompUpgrade for line 0x%09h but holds no copy (state %0d)", agent,
                           r.address, c.state[agent]));
          if (c.value[agent] != c.golden)
            fail($sformatf("agent %0d upgraded line 0x%09h holding 0x%08h, but the latest value is 0x%08h", agent,
                           r.address, c.value[agent], c.golden));
          check_alone(c, agent, 1, "CompUpgrade");
          c.state[agent] = COPY_M;
          c.dirty[agent] = 1;
          queue_response(agent, m, 1, 0, 0, 0, between(ack_delay_min, ack_delay_max));
          finish_request(c, agent);
          if (random(100) < store_percent)
            store(c, agent);
        end
        CMP_WR_BACK, CMP_STALE, CMP_EVICT: begin
          c.state[agent] = COPY_I;
          c.dirty[agent] = 0;
          finish_request(c, agent);
        end
        default:
          finish_request(c, agent);
      endcase
    endfunction

    // Outputs of the slice
    function void snoop_out(bit [63:0] data);
      message_t m;
      Event e;
      m = unpack_snoop(data);
      snoops_seen++;
      last_snoop_cycle = cycle;
      last_snoop_address = m.address;
      last_snoop_index = m.index;
      snoop_cycles[m.address].push_back(cycle);
      snoop_indexes[m.address].push_back(m.index);
      if (first_snoop_cycle < 0)
        first_snoop_cycle = cycle;
      if (slice_snoop_credits <= 0)
        fail($sformatf("%0s sent without a snoop credit", show_message(m)));
      slice_snoop_credits--;
      home.message(m);
      e = new;
      e.kind = EVENT_SNOOP;
      e.agent = m.agent;
      e.m = m;
      schedule(e, between(snoop_delay_min, snoop_delay_max));
    endfunction

    function void completion_out(bit [31:0] data);
      message_t m;
      Event e;
      Request r;
      m = unpack_completion(data);
      completions_seen++;
      if (first_completion_cycle < 0)
        first_completion_cycle = cycle;
      if (slice_completion_credits <= 0)
        fail($sformatf("%0s sent without a completion credit", show_message(m)));
      slice_completion_credits--;
      if (by_tag.exists(m.agent * 256 + m.tag)) begin
        r = by_tag[m.agent * 256 + m.tag];
        m.address = r.address;
        r.completion_cycle = cycle;
        if (m.opcode == CMP_WR_BACK || m.opcode == CMP_STALE || m.opcode == CMP_EVICT)
          copy(r.address).gone[m.agent] = 1;
      end
      home.completion(m);
      e = new;
      e.kind = EVENT_COMPLETION;
      e.agent = m.agent;
      e.m = m;
      schedule(e, between(completion_delay_min, completion_delay_max));
    endfunction

    // One fclk edge: sample the slice, then choose the next inputs
    function void fclk_edge(bit credit, bit snoop_valid, bit [63:0] snoop_data, bit completion_valid,
                            bit [31:0] completion_data);
      Event due[$];
      cycle++;
      drive_request_valid = 0;
      drive_response_valid = 0;
      drive_snoop_credit = 0;
      drive_completion_credit = 0;
      if (!armed)
        return;

      // Sample the outputs
      if (fclk_reset) begin
        fclk_reset_cycles++;
        if (fclk_reset_cycles > 2 && (credit !== 1'b0 || snoop_valid !== 1'b0 || completion_valid !== 1'b0))
          fail($sformatf("mesh outputs not idle in fclk reset: credit %b snoop %b completion %b", credit, snoop_valid,
                         completion_valid));
      end else begin
        if (credit === 1'b1) begin
          request_credits++;
          credits_seen++;
          if (request_credits > 8)
            fail($sformatf("request credit pulse beyond the eight buffer slots (%0d held)", request_credits));
        end else if (credit !== 1'b0)
          fail("mesh_req_credit is unknown");
        if (snoop_valid === 1'b1)
          snoop_out(snoop_data);
        else if (snoop_valid !== 1'b0)
          fail("mesh_snp_valid is unknown");
        if (completion_valid === 1'b1)
          completion_out(completion_data);
        else if (completion_valid !== 1'b0)
          fail("mesh_cmp_valid is unknown");
      end

      // Deliver memory data
      while (from_memory.size() > 0) begin
        Event e;
        e = from_memory.pop_front();
        on_data(e);
      end

      // Run due events
      due = wheel[cycle % WHEEL];
      wheel[cycle % WHEEL].delete();
      foreach (due[i]) begin
        Event e;
        e = due[i];
        if (e.epoch != epoch && e.kind != EVENT_DATA && e.kind != EVENT_RESPONSE)
          continue;
        case (e.kind)
          EVENT_SNOOP: begin
            on_snoop(e.agent, e.m);
            snoop_credits_owed++;
          end
          EVENT_COMPLETION: begin
            on_completion(e.agent, e.m);
            completion_credits_owed++;
          end
          EVENT_DATA:
            on_data(e);
          default:
            response_queue.push_back(e);
        endcase
      end
      if (fclk_reset) begin
        response_queue.delete();
        return;
      end

      // Drive one response
      if (response_queue.size() > 0) begin
        Event e;
        e = response_queue.pop_front();
        drive_response_valid = 1;
        drive_response_data = e.word;
        responses_sent++;
        if (corrupt_armed) begin
          corrupt_armed = 0;
          corrupted_sent++;
          drive_response_data = e.word ^ corrupt_mask;
          if ($countones(corrupt_mask) == 2)
            response_queue.push_front(e);
          else if (e.epoch == epoch)
            home.response(e.address, e.index, e.agent, e.response_kind);
        end else if (e.epoch == epoch)
          home.response(e.address, e.index, e.agent, e.response_kind);
        else
          stale_responses++;
      end

      // Drive one request
      if (request_credits > 0 && request_queue.size() > 0) begin
        Request r;
        r = request_queue.pop_front();
        request_credits--;
        r.sent_cycle = cycle;
        r.sent_time = $realtime;
        drive_request_valid = 1;
        drive_request_data = r.flit();
        requests_sent++;
        home.request_sent(r);
      end

      // Return freed buffer slots
      if (snoop_credits_owed > 0 && !withhold_snoop_credits) begin
        snoop_credits_owed--;
        slice_snoop_credits++;
        drive_snoop_credit = 1;
      end
      if (completion_credits_owed > 0 && !withhold_completion_credits && completion_credit_allowance != 0) begin
        if (completion_credit_allowance > 0)
          completion_credit_allowance--;
        completion_credits_owed--;
        slice_completion_credits++;
        drive_completion_credit = 1;
      end
    endfunction

    // One uclk edge of the memory controller
    function void uclk_edge(bit valid, bit [63:0] data);
      Command keep[$];
      bit blocked[bit [32:0]];
      memory_cycle++;
      if (fclk_reset)
        fclk_reset_memory_cycles++;
      else
        fclk_reset_memory_cycles = 0;
      if (uclk_reset) begin
        uclk_reset_cycles++;
        if (uclk_reset_cycles > 1 && valid !== 1'b0)
          fail("mc_cmd_valid high while rst_uclk_n is low");
      end
      if (fclk_reset && fclk_reset_memory_cycles > 1 && valid !== 1'b0)
        fail("mc_cmd_valid still high after the first uclk edge of an fclk reset");
      if (armed) begin
        if (valid !== 1'b0 && valid !== 1'b1)
          fail("mc_cmd_valid is unknown");
        if (last_valid && !last_ready && valid === 1'b1 && data !== last_data && !uclk_reset)
          fail($sformatf("mc_cmd_data changed from 0x%016h to 0x%016h while mc_cmd_ready was low", last_data, data));

        // A transfer at the pins counts, in reset or not
        if (valid === 1'b1 && drive_ready) begin
          Command c;
          c = new;
          c.m = unpack_command(data);
          c.accepted = memory_cycle;
          c.epoch = fclk_reset ? epoch - 1 : epoch;
          commands_seen++;
          if (first_command_time < 0)
            first_command_time = $realtime;
          if (!fclk_reset)
            home.message(c.m);
          commands.push_back(c);
        end
        last_valid = valid === 1'b1;
        last_ready = drive_ready;
        last_data = data;
        if (uclk_reset)
          last_valid = 0;
      end

      // Serve commands in order per line
      foreach (commands[i]) begin
        Command c;
        Copies line;
        c = commands[i];
        line = copy(c.m.address);
        if (blocked.exists(c.m.address)) begin
          keep.push_back(c);
          continue;
        end
        if (c.m.opcode == MEM_WR) begin
          if (line.out_valid[c.m.agent]) begin
            line.memory = line.out_value[c.m.agent];
            line.out_valid[c.m.agent] = 0;
          end else begin
            if (memory_cycle - c.accepted == 4000 && c.epoch == epoch)
              fail($sformatf("MemWr names agent %0d for line 0x%09h, which has no data to send", c.m.agent,
                             c.m.address));
            blocked[c.m.address] = 1;
            keep.push_back(c);
          end
        end else if (memory_cycle - c.accepted >= MEMORY_LATENCY) begin
          Event e;
          e = new;
          e.kind = EVENT_DATA;
          e.agent = c.m.agent;
          e.m = c.m;
          e.address = c.m.address;
          e.value = line.memory;
          e.dirty = 0;
          e.data_kind = c.m.grant == GRANT_EXCLUSIVE ? DATA_MEMORY_EXCLUSIVE : DATA_MEMORY_SHARED;
          e.epoch = c.epoch;
          from_memory.push_back(e);
        end else begin
          blocked[c.m.address] = 1;
          keep.push_back(c);
        end
      end
      commands = keep;
      drive_ready = !ready_low && random(100) < ready_percent;
    endfunction

    // Mesh stop ends of the north channels restart with the slice
    function void enter_fclk_reset();
      fclk_reset = 1;
      fclk_reset_cycles = 0;
      epoch++;
      request_queue.delete();
      response_queue.delete();
      request_credits = 0;
      credits_seen = 0;
      slice_snoop_credits = 0;
      slice_completion_credits = 0;
      snoop_credits_owed = 0;
      completion_credits_owed = 0;
      by_tag.delete();
      foreach (tags_used[a])
        tags_used[a] = '0;
      outstanding = 0;
      foreach (copies[address]) begin
        Copies c;
        c = copies[address];
        for (int a = 0; a < 128; a++) begin
          c.pending[a] = -1;
          c.request[a] = null;
          c.leaving[a] = 0;
          c.gone[a] = 0;
          c.state[a] = COPY_I;
        end
      end
      home.reset();
    endfunction

    // Agents have dropped every line: memory now holds the latest data
    function void resynchronize();
      foreach (copies[address]) begin
        Copies c;
        c = copies[address];
        c.golden = c.memory;
        for (int a = 0; a < 128; a++)
          c.out_valid[a] = 0;
      end
    endfunction

    function void raw_response(bit [31:0] word);
      Event e;
      e = new;
      e.kind = EVENT_RESPONSE;
      e.word = word;
      e.epoch = -100;
      response_queue.push_back(e);
    endfunction

    function void retag(Request r, int expect_tag);
      by_tag.delete(r.agent * 256 + r.expect_tag);
      r.expect_tag = expect_tag;
      by_tag[r.agent * 256 + expect_tag] = r;
    endfunction

    function void report();
      $display("    mesh stop: %0d request credits held, %0d requests queued; slice holds %0d snoop and %0d completion credits, %0d and %0d to return%0s%0s; %0d memory commands in service, mc_cmd_ready %0s",
               request_credits, request_queue.size(), slice_snoop_credits, slice_completion_credits,
               snoop_credits_owed, completion_credits_owed, withhold_snoop_credits ? ", snoop credits withheld" : "",
               withhold_completion_credits ? ", completion credits withheld" : "", commands.size(),
               ready_low ? "held low" : "free");
    endfunction

    function bit events_pending();
      foreach (wheel[i])
        if (wheel[i].size() > 0)
          return 1;
      return response_queue.size() > 0 || from_memory.size() > 0 || commands.size() > 0;
    endfunction

    // Writes whose agent lost its line in an fclk reset never get data
    function void drop_stale_commands();
      Command keep[$];
      foreach (commands[i])
        if (commands[i].epoch == epoch || commands[i].m.opcode != MEM_WR)
          keep.push_back(commands[i]);
      commands = keep;
    endfunction

    function bit quiet();
      if (request_queue.size() > 0 || response_queue.size() > 0 || commands.size() > 0 || from_memory.size() > 0)
        return 0;
      if (outstanding > 0)
        return 0;
      foreach (wheel[i])
        if (wheel[i].size() > 0)
          return 0;
      return !home.busy();
    endfunction

    // Agents that hold a line, for tests that look for one
    function int holder(bit [32:0] address, byte state);
      Copies c;
      c = copy(address);
      for (int a = 0; a < 128; a++)
        if (c.state[a] == state && c.pending[a] < 0)
          return a;
      return -1;
    endfunction

    function bit idle_copy(int agent, bit [32:0] address);
      Copies c;
      c = copy(address);
      return c.pending[agent] < 0;
    endfunction
  endclass

endpackage
