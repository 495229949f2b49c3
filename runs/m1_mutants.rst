M1: first mutant run
====================

The first mutant run was made on commit ab345c1 once every testbench run passed, with ``signoff run signoff/ha_slice.toml -j 8 --only mutants``.
It took 476 s.

::

    OPEN  mutants      0 of 2 items passed, 476 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)

The survivors, as the run's mutants.csv lists them (number, draw, change)::

    0,all,"rtl/ha_pkg.sv:380: u_dir_pipe.present[83] stuck at 0 in 'present[group*8 +: 8] & ~skip[group*8 +: 8]', in the logic of u_dir_pipe.walk_any (Yosys's $and, pin A, bit 3 of 8)"
    6,all,"rtl/park_queue.sv:63: u_park_queue.nonempty_q[39] stuck at 0 in '|nonempty_q', in the logic of u_park_queue.empty (Yosys's $reduce_or, pin A, bit 39 of 46)"
    7,all,rtl/secded_decode.sv:60: u_dir_pipe.g_decode[7].u_decode.flip[55] stuck at 0
    10,all,"rtl/ha_slice.sv:331: 'rsp_valid && !rsp_uncorrectable' stuck at 0, in the logic of u_regs.response_discarded"
    23,all,"rtl/dir_init.sv:14: u_dir_init.count_q[5] inverted (Yosys's $dff, pin Q, bit 5 of 9)"
    25,all,"rtl/payload_ram.sv:18: u_dir_pipe.g_bank[0].g_macro[0].u_dir_ram.scan_en stuck at 0 in '!scan_en', in the logic of u_payload_store.u_row_a.write_enable"
    91,control,"rtl/ha_pkg.sv:373: 'entry.state == DIR_SHARED || entry.state == DIR_OWNED' stuck at 0 in 'precise && entry.count > 2'd1', in the logic of u_dir_pipe.walk_any"
    92,control,"rtl/txn_table.sv:444: the case match for 'if (walk_q[entry] == JOB_PENDING) begin' stuck at 0, in the logic of u_txn_table.grant_snoop_q"
    96,control,"rtl/txn_table.sv:202: 'retry_count_q == 7'd0 || usable > retry_count_q' stuck at 1 in 'two_free && (retry_count_q == 7'd0 || usable > retry_count_q)', in the logic of u_head_stage.allocate_ready"
    97,control,"rtl/regs.sv:244: 'discard_count_q != 16'hFFFF' stuck at 1, in the logic of u_regs.discard_count_q"
    98,control,"rtl/dir_pipe.sv:604: u_cmd_fifo.u_read_pointer_sync.reset stuck at 1 as the condition of 'if (reset) begin', in the logic of u_dir_pipe.wr_valid"
    102,control,"rtl/payload_store.sv:179: 'launch_client == READER_SNOOP' inverted in 'launch && launch_client == READER_SNOOP', in the logic of u_payload_store.snoop_waiting_turn_q"
    104,control,"rtl/ha_pkg.sv:380: 'coarse && sharers[group]' inverted, in the logic of u_dir_pipe.walk_any"
    105,control,rtl/txn_table.sv:309: u_txn_table.retry_fetch_q[22] stuck at 0
    106,control,"rtl/ha_pkg.sv:376: 'entry.count > 2'd2' stuck at 1, in the logic of u_dir_pipe.walk_any"
    109,control,"rtl/txn_table.sv:310: u_cmd_fifo.u_read_pointer_sync.reset stuck at 1 as the condition of 'if (reset) begin', in the logic of u_txn_table.completion_opcode_q"

Most survivors fall into three groups, each pointing at a check that the testbench lacks.

* The coarse snoop walk (``walk_any``, ``present``): no run makes the walk's early end visible, for example a coarse line whose groups hold a present agent only in the highest group, with the PRESENT mask changed between requests.
* Counters and status that no run reads at their limits: ``DISCARD_COUNT`` saturation, the directory initialization counter's upper bits (a DIR_READ of every set after initialization would show them), and the response-discard condition for an uncorrectable response.
* Scheduling conditions whose loss only changes timing, such as the retry count in the victim reserve and the payload reader's turn: these need runs that measure when a message leaves, not only that it leaves.

The macro enables under ``scan_en`` survive because every bench run holds ``scan_en`` low; the scan shift simulation, not yet written, is where they are tested.
None of the design was changed for a mutant.
The mutant check joins CI from this run on, with the miss listed in ``signoff/pending``.
