// Self-checking testbench of the Huaihe-VRF cluster
`timescale 1ns / 1ps

module huaihe_vrf_tb;

    localparam int PROGRAM_DEPTH = 4096;
    localparam int WORD_DEPTH = 1024;
    localparam int QUEUE_DEPTH = 64;
    localparam longint CYCLE_LIMIT = 200000;
    localparam int STALL_LIMIT = 4000;

    // Command kinds and flags, as model/gen_cases.py writes them
    localparam int CMD_END = 0;
    localparam int CMD_OP = 1;
    localparam int CMD_LOAD = 2;
    localparam int CMD_RING = 3;
    localparam int CMD_IDLE = 4;
    localparam int CMD_CORE_RESET = 5;
    localparam int CMD_RING_RESET = 6;
    localparam int CMD_GAP = 7;
    localparam int CMD_MEASURE = 8;
    localparam int CMD_RING_CLOCK = 9;

    localparam int F_STRICT = 0;
    localparam int F_SCALAR = 1;
    localparam int F_ABANDON = 4;
    localparam int F_MASK_ANCHOR = 9;
    localparam int F_MASK_PROBE = 10;
    localparam int F_PERM_PROBE = 11;
    localparam int F_RESET_TRY = 12;
    localparam int F_USE_PROBE = 13;
    localparam int F_SCHEDULED = 1;
    localparam int F_SEEDED = 2;
    localparam int F_VALID = 3;
    localparam int F_VECTOR = 4;
    localparam int F_BLOCK = 0;
    localparam int F_CHECK = 1;
    localparam int F_ANCHOR = 2;
    localparam int F_SETTLE = 3;
    localparam int F_CUT = 4;
    localparam int F_AFTER_WRITE = 1;
    localparam int F_FROM_RELEASE = 0;
    localparam int HISTORY = 16;

    // Clocks
    real period_ns;
    logic clk;
    logic ring_clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock can be stopped, always in its low phase. A stop takes
    // effect after the ring edge that ring_stop_at names.
    bit ring_clock_on;
    longint ring_stop_at;
    int ring_stops;

    initial begin
        ring_clk = 1'b0;
        #1.37;
        forever begin
            #2.5;
            if (ring_clock_on || ring_clk) begin
                ring_clk = ~ring_clk;
            end
        end
    end

    // Design under test
    logic         rst_n;
    logic         ring_rst_n;
    logic         iss_valid;
    logic         iss_ready;
    logic [71:0]  iss_uop;
    logic         scl_valid;
    logic [71:0]  scl_data;
    logic         cmp_valid;
    logic [7:0]   cmp_rob;
    logic         cmp_retry;
    logic [3:0]   ring_in;
    logic [3:0]   ring_out;
    logic [511:0] ldi_data;
    logic [63:0]  ldi_side;
    logic [511:0] ldo_data;
    logic [63:0]  ldo_side;
    logic         scan_en;
    logic [46:0]  scan_in;
    logic [46:0]  scan_out;

    huaihe_vrf dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .iss_valid  (iss_valid),
        .iss_ready  (iss_ready),
        .iss_uop    (iss_uop),
        .scl_valid  (scl_valid),
        .scl_data   (scl_data),
        .cmp_valid  (cmp_valid),
        .cmp_rob    (cmp_rob),
        .cmp_retry  (cmp_retry),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .ldi_data   (ldi_data),
        .ldi_side   (ldi_side),
        .ldo_data   (ldo_data),
        .ldo_side   (ldo_side),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Program
    logic [127:0] program_mem [PROGRAM_DEPTH];
    logic [511:0] word_mem [WORD_DEPTH];
    string test_name;
    string case_dir;

    // Error reporting
    int errors;
    int max_errors;
    int completions;
    int retries;
    int scalar_checks;
    int dropped;
    longint cycle;
    longint ring_cycle;

    function automatic void fail(input string message);
        errors++;
        if (errors <= max_errors) begin
            $display("BENCH ERROR at cycle %0d: %s", cycle, message);
        end
        if (errors == 10 * max_errors) begin
            finish_run();
        end
    endfunction

    // Pseudo-random background values
    logic [63:0] noise_state;

    function automatic logic [63:0] next_random();
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 7);
        noise_state = noise_state ^ (noise_state << 17);
        return noise_state;
    endfunction

    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E3779B97F4A7C15;
        z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
        z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
        return z ^ (z >> 31);
    endfunction

    function automatic logic [511:0] seeded_word(input logic [31:0] seed);
        logic [511:0] word;
        for (int i = 0; i < 8; i++) begin
            word[64 * i +: 64] = mix64({29'd0, seed, 3'(i)});
        end
        return word;
    endfunction

    // Micro-op fields and classes
    function automatic logic [5:0] opcode_of(input logic [71:0] u);
        return u[5:0];
    endfunction

    function automatic int vd_of(input logic [71:0] u);
        return int'(u[14:8]);
    endfunction

    function automatic int msrc_of(input logic [71:0] u);
        return int'(u[41:36]);
    endfunction

    function automatic int mdst_of(input logic [71:0] u);
        return int'(u[47:42]);
    endfunction

    function automatic bit is_binary(input logic [5:0] op);
        return (op >= 6'h01 && op <= 6'h09) || (op >= 6'h10 && op <= 6'h12);
    endfunction

    function automatic bit is_unary(input logic [5:0] op);
        return op == 6'h0A || op == 6'h0B || (op >= 6'h13 && op <= 6'h15);
    endfunction

    function automatic bit is_compare(input logic [5:0] op);
        return op >= 6'h18 && op <= 6'h1D;
    endfunction

    function automatic bit is_mask_logic(input logic [5:0] op);
        return op >= 6'h28 && op <= 6'h2B;
    endfunction

    function automatic bit is_scalar(input logic [5:0] op);
        return op == 6'h30 || op == 6'h31;
    endfunction

    function automatic bit writes_vector(input logic [5:0] op);
        return is_binary(op) || is_unary(op) || op == 6'h0C || op == 6'h0D || op == 6'h20;
    endfunction

    function automatic int source_count(input logic [5:0] op);
        if (is_binary(op) || is_compare(op) || op == 6'h20) begin
            return 2;
        end
        if (is_unary(op)) begin
            return 1;
        end
        if (op == 6'h0D) begin
            return 3;
        end
        return 0;
    endfunction

    function automatic int source(input logic [71:0] u, input int i);
        return i == 0 ? int'(u[21:15]) : i == 1 ? int'(u[28:22]) : int'(u[35:29]);
    endfunction

    function automatic int read_cycles(input logic [71:0] u);
        int count [4];
        int n;
        int most;
        n = source_count(opcode_of(u));
        count = '{0, 0, 0, 0};
        for (int i = 0; i < n; i++) begin
            bit repeated;
            repeated = 1'b0;
            for (int j = 0; j < i; j++) begin
                if (source(u, j) == source(u, i)) begin
                    repeated = 1'b1;
                end
            end
            if (!repeated) begin
                count[source(u, i) & 3]++;
            end
        end
        most = 1;
        for (int b = 0; b < 4; b++) begin
            if (count[b] > most) begin
                most = count[b];
            end
        end
        return most;
    endfunction

    // Read cycle of source i from the first, or -1 when an earlier slot names the
    // same register. A bank reads one register a cycle, in the order vs1, vs2, vs3.
    function automatic int read_index(input logic [71:0] u, input int i);
        int index;
        index = 0;
        for (int j = 0; j < i; j++) begin
            bit repeated;
            repeated = 1'b0;
            for (int m = 0; m < j; m++) begin
                if (source(u, m) == source(u, j)) begin
                    repeated = 1'b1;
                end
            end
            if (source(u, j) == source(u, i)) begin
                return -1;
            end
            if (!repeated && (source(u, j) & 3) == (source(u, i) & 3)) begin
                index++;
            end
        end
        return index;
    endfunction

    function automatic bit reads_mask(input logic [71:0] u, input int tag);
        logic [5:0] op;
        op = opcode_of(u);
        if (is_mask_logic(op)) begin
            return msrc_of(u) == tag || int'(u[20:15]) == tag;
        end
        if (is_scalar(op) || (u[48] && writes_vector(op))) begin
            return msrc_of(u) == tag;
        end
        return 1'b0;
    endfunction

    function automatic int mask_written(input logic [71:0] u);
        if (is_compare(opcode_of(u)) || is_mask_logic(opcode_of(u))) begin
            return mdst_of(u);
        end
        return -1;
    endfunction

    function automatic bit reads_vector(input logic [71:0] u, input int tag);
        for (int i = 0; i < source_count(opcode_of(u)); i++) begin
            if (source(u, i) == tag) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Decode-stage timing
    // An op starts its reads in the first cycle t, not before it reaches DA,
    // in which its write slot t+k+7 is free of loads in its bank, no mask that
    // it reads is written by an op still short of KL, no source is a permute
    // result short of S3, and no read is latched at the edge of a predicated
    // write of its register. It then leaves DA at t+k-1 and completes eight
    // cycles later.
    longint last_leave;
    longint history_leave [HISTORY];
    int history_mask [HISTORY];
    int history_perm [HISTORY];
    int history_pred [HISTORY];
    int history_next;
    longint slot_edge [32];
    int slot_bank [32];
    int slot_next;

    function automatic void timing_reset();
        last_leave = -100;
        for (int i = 0; i < HISTORY; i++) begin
            history_leave[i] = -100;
            history_mask[i] = -1;
            history_perm[i] = -1;
            history_pred[i] = -1;
        end
        for (int i = 0; i < 32; i++) begin
            slot_edge[i] = -100;
            slot_bank[i] = -1;
        end
        history_next = 0;
        slot_next = 0;
    endfunction

    function automatic bit blocked(input logic [71:0] u, input longint t, input int k);
        if (writes_vector(opcode_of(u))) begin
            for (int i = 0; i < 32; i++) begin
                if (slot_bank[i] == (vd_of(u) & 3) && slot_edge[i] == t + 64'(k) + 7) begin
                    return 1'b1;
                end
            end
        end
        for (int i = 0; i < HISTORY; i++) begin
            if (t < history_leave[i] + 4) begin
                if (history_mask[i] >= 0 && reads_mask(u, history_mask[i])) begin
                    return 1'b1;
                end
                if (history_perm[i] >= 0 && reads_vector(u, history_perm[i])) begin
                    return 1'b1;
                end
            end
            if (history_pred[i] >= 0) begin
                for (int s = 0; s < source_count(opcode_of(u)); s++) begin
                    if (source(u, s) == history_pred[i] && read_index(u, s) >= 0 &&
                        t + 64'(read_index(u, s)) + 1 == history_leave[i] + 8) begin
                        return 1'b1;
                    end
                end
            end
        end
        return 1'b0;
    endfunction

    // A load can only take the slot of a read starting at t if it came at
    // t-2 or earlier, so t is settled once the bus has been seen up to t-2.
    function automatic bit predict(input logic [71:0] u, input longint accepted, input longint seen,
                                   output longint first_read, output longint leave);
        int k;
        longint t;
        k = read_cycles(u);
        t = accepted + 1 > last_leave + 1 ? accepted + 1 : last_leave + 1;
        while (t <= seen + 2 && blocked(u, t, k)) begin
            t++;
        end
        if (t > seen + 2) begin
            return 1'b0;
        end
        first_read = t;
        leave = t + 64'(k) - 1;
        last_leave = leave;
        history_leave[history_next] = leave;
        history_mask[history_next] = mask_written(u);
        history_perm[history_next] = opcode_of(u) == 6'h20 ? vd_of(u) : -1;
        history_pred[history_next] = u[48] && writes_vector(opcode_of(u)) ? vd_of(u) : -1;
        history_next = (history_next + 1) % HISTORY;
        return 1'b1;
    endfunction

    // In-flight ops, oldest first
    int flight_cmd [QUEUE_DEPTH];
    logic [71:0] flight_uop [QUEUE_DEPTH];
    longint flight_accept [QUEUE_DEPTH];
    longint flight_first [QUEUE_DEPTH];
    longint flight_done [QUEUE_DEPTH];
    bit flight_on_plan [QUEUE_DEPTH];
    int flight_head;
    int flight_count;
    int flight_settled;

    // Status counts that the ring reads back
    int kill_count;
    int mask_write_count;
    int perr_count [4];
    realtime status_changed;

    function automatic void count_status(input int which, input int amount);
        if (amount == 0) begin
            return;
        end
        if (which == 0) begin
            kill_count = kill_count + amount > 65535 ? 65535 : kill_count + amount;
        end else if (which == 1) begin
            mask_write_count = mask_write_count + amount > 65535 ? 65535 : mask_write_count + amount;
        end else begin
            perr_count[which - 2] = perr_count[which - 2] + amount > 65535 ? 65535 : perr_count[which - 2] + amount;
        end
        status_changed = $realtime;
    endfunction

    // Sequencer state
    int pc;
    int pc_done;
    longint base_cycle;
    longint sync_cycle;
    bit on_plan;
    bit started;
    bit finished;
    bit op_accepted;
    longint accepted_cycle;
    int presented_cmd;
    int kills_left [PROGRAM_DEPTH];
    bit kills_loaded [PROGRAM_DEPTH];
    longint idle_quiet_at;
    longint last_progress;
    longint stepped_cycle;

    // Kill and flush
    bit flush_active;
    int flush_restart;
    longint flush_from;
    bit restart_pending;

    // Core reset
    longint reset_j;
    longint reset_k;
    longint ready_low_from;
    longint ready_low_to;
    longint try_from;
    longint fill_until;
    logic [71:0] fill_uop;
    longint loads_from;
    bit drop_pending;

    // Issue gap check
    bit gap_on;
    int gap_cycles;
    longint last_accept;

    // Bus words
    longint scheduled_cycle [16];
    int scheduled_cmd [16];
    longint last_load_edge;

    // Measurements
    bit measure_on [2];
    longint measure_first [2];
    longint measure_last [2];
    longint measure_count [2];
    realtime measure_start_time;
    realtime measure_end_time;
    longint mask_anchor;
    int mask_loop_best;
    int permute_worst;
    int bus_latency_min;
    int bus_latency_max;

    // Ring requests from the sequencer
    int ring_queue_arg [64];
    logic [15:0] ring_queue_data [64];
    int ring_queue_flags [64];
    int ring_queue_anchor [64];
    int ring_queue_seq [64];
    int ring_queue_head;
    int ring_queue_tail;
    int ring_done;
    int ring_sent;
    longint ring_reply_time [64];
    bit ring_queued;
    int ring_reset_requests;
    int ring_reset_hold;
    int ring_resets_done;
    longint write_land_cycle = -1;
    realtime write_land_time = -1.0;

    function automatic bit ring_idle();
        return ring_queue_head == ring_queue_tail && ring_done == ring_sent && ring_reset_requests == ring_resets_done;
    endfunction

    function automatic bit quiet(input longint now);
        bit scheduled;
        scheduled = 1'b0;
        for (int i = 0; i < 16; i++) begin
            if (scheduled_cycle[i] >= now) begin
                scheduled = 1'b1;
            end
        end
        return flight_count == 0 && !flush_active && !restart_pending && now > last_load_edge && ring_idle() && !scheduled
            && now > fill_until && now > ready_low_to;
    endfunction

    // Monitor: transfers, completions and the ready rules, at every edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        longint n;
        n = cycle + 1;
        if (started) begin
            check_ready(n);
            check_completion(n);
            check_scalar_hold(n);
            check_transfer(n);
        end
        check_bus(n);
        if (started) begin
            settle(n);
            if (drop_pending && n == reset_j + 4) begin
                drop_in_flight();
            end
        end
        if (n > CYCLE_LIMIT) begin
            fail("cycle limit reached");
            finish_run();
        end
        if (started && n - last_progress > 64'(STALL_LIMIT)) begin
            fail($sformatf("no progress for %0d cycles at command %0d", STALL_LIMIT, pc));
            finish_run();
        end
    end

    function automatic void check_ready(input longint n);
        if (n >= ready_low_from && n <= ready_low_to && iss_ready) begin
            fail($sformatf("iss_ready high in cycle %0d, during core reset or initialization (j=%0d, k=%0d)",
                           n, reset_j, reset_k));
        end
        if (n >= flush_from && iss_ready && (flight_count > 1 || (flight_count == 1 && flight_done[flight_head] != n))) begin
            fail("iss_ready high while a killed op's successors are in flight");
        end
        if (gap_on && n > last_accept && n <= last_accept + 64'(gap_cycles) && iss_ready) begin
            fail($sformatf("iss_ready high %0d cycles after a transfer with an issue gap of %0d",
                           n - last_accept, gap_cycles));
        end
    endfunction

    function automatic void drop_in_flight();
        dropped += flight_count;
        flight_count = 0;
        flight_settled = 0;
        scalar_known = 1'b0;
        flush_active = 1'b0;
        restart_pending = 1'b0;
        flush_from = 64'h7FFFFFFFFFFFFFFF;
        drop_pending = 1'b0;
        timing_reset();
        kill_count = 0;
        mask_write_count = 0;
        perr_count = '{0, 0, 0, 0};
        status_changed = $realtime;
    endfunction

    function automatic void check_transfer(input longint n);
        int slot;
        if (!(iss_valid && iss_ready)) begin
            return;
        end
        if (flight_count == QUEUE_DEPTH) begin
            fail("in-flight queue overflow");
            return;
        end
        slot = (flight_head + flight_count) % QUEUE_DEPTH;
        flight_cmd[slot] = presented_cmd;
        flight_uop[slot] = iss_uop;
        flight_accept[slot] = n;
        flight_done[slot] = 64'h7FFFFFFFFFFFFFFF;
        flight_on_plan[slot] = 1'b0;
        flight_count++;
        note_use(slot);
        last_accept = n;
        last_progress = n;
        if (presented_cmd >= 0) begin
            logic [127:0] command;
            int plan;
            command = program_mem[presented_cmd];
            plan = int'(command[95:84]);
            op_accepted = 1'b1;
            accepted_cycle = n;
            if (plan == 'hFFF || n - sync_cycle != 64'(plan)) begin
                on_plan = 1'b0;
            end
            flight_on_plan[slot] = on_plan;
            if (command[96 + F_MASK_ANCHOR]) begin
                mask_anchor = n;
            end
            for (int w = 0; w < 2; w++) begin
                if (measure_on[w]) begin
                    if (measure_count[w] == 0) begin
                        measure_first[w] = n;
                        if (w == 0) begin
                            measure_start_time = $realtime;
                        end
                    end
                    measure_last[w] = n;
                    measure_count[w]++;
                    if (w == 0) begin
                        measure_end_time = $realtime;
                    end
                end
            end
        end
    endfunction

    // scl_data holds its last value while scl_valid is low, and is zero from the
    // core's release until the first scalar result
    logic [71:0] scalar_last;
    bit scalar_known;
    int zero_checks;

    function automatic void check_scalar_hold(input longint n);
        if (scl_valid) begin
            scalar_last = scl_data;
            scalar_known = 1'b1;
        end else if (scalar_known && scl_data !== scalar_last) begin
            fail($sformatf("scl_data changed to %018x while scl_valid is low", scl_data));
            scalar_last = scl_data;
        end else if (!scalar_known && n >= reset_k + 4) begin
            zero_checks++;
            if (scl_data !== 72'd0) begin
                fail($sformatf("scl_data is %018x in cycle %0d, before any scalar result since the reset (k=%0d)",
                               scl_data, n, reset_k));
            end
        end
    endfunction

    // Applies the timing rules to the ops whose first read is now settled.
    function automatic void settle(input longint n);
        while (flight_settled < flight_count) begin
            int slot;
            int cmd;
            longint first_read;
            longint leave;
            slot = (flight_head + flight_settled) % QUEUE_DEPTH;
            if (!predict(flight_uop[slot], flight_accept[slot], n, first_read, leave)) begin
                return;
            end
            flight_first[slot] = first_read;
            flight_done[slot] = leave + 8;
            flight_settled++;
            cmd = flight_cmd[slot];
            if (cmd >= 0) begin
                logic [127:0] command;
                command = program_mem[cmd];
                if (flight_on_plan[slot] && leave - flight_accept[slot] - 1 != longint'(command[83:80])) begin
                    fail($sformatf("command %0d: timing rules give a stall of %0d, the model %0d", cmd,
                                   leave - flight_accept[slot] - 1, command[83:80]));
                end
                if (kills_left[cmd] > 0 && !flush_active && leave + 5 < flush_from) begin
                    flush_from = leave + 5;
                    kill_accept = leave == flight_accept[slot] + 1 ? flight_accept[slot] : -1;
                end
            end
        end
    endfunction

    function automatic void check_completion(input longint n);
        int cmd;
        logic [71:0] u;
        logic [127:0] command;
        bit expect_retry;
        bit victim;
        if (flight_count == 0 || flight_done[flight_head] != n) begin
            if (cmp_valid) begin
                fail($sformatf("completion rob %02x with nothing due", cmp_rob));
            end
            if (scl_valid) begin
                fail("scl_valid with nothing due");
            end
            return;
        end
        cmd = flight_cmd[flight_head];
        u = flight_uop[flight_head];
        command = cmd >= 0 ? program_mem[cmd] : '0;
        flight_head = (flight_head + 1) % QUEUE_DEPTH;
        flight_count--;
        flight_settled--;
        last_progress = n;
        if (!cmp_valid) begin
            fail($sformatf("command %0d (rob %02x, accepted %0d): no completion in cycle %0d", cmd, u[56:49],
                           flight_accept[(flight_head + QUEUE_DEPTH - 1) % QUEUE_DEPTH], n));
            return;
        end
        if (cmp_rob != u[56:49]) begin
            fail($sformatf("command %0d: completion rob %02x, expected %02x", cmd, cmp_rob, u[56:49]));
        end

        victim = 1'b0;
        if (flush_active) begin
            expect_retry = 1'b1;
        end else if (cmd >= 0 && kills_left[cmd] > 0) begin
            expect_retry = 1'b1;
            victim = 1'b1;
        end else begin
            expect_retry = 1'b0;
        end
        if (cmp_retry != expect_retry) begin
            fail($sformatf("command %0d (rob %02x): cmp_retry %0d, expected %0d", cmd, u[56:49], cmp_retry,
                           expect_retry));
            if (cmp_retry && !flush_active) begin
                victim = 1'b1;
            end
            if (!cmp_retry && victim) begin
                kills_left[cmd] = 0;
                victim = 1'b0;
                flush_from = 64'h7FFFFFFFFFFFFFFF;
            end
        end
        completions++;
        if (cmp_retry) begin
            count_status(0, 1);
            retries++;
        end
        if (victim) begin
            if (cmd >= 0 && kills_left[cmd] > 0) begin
                kills_left[cmd]--;
                for (int s = 0; s < 4; s++) begin
                    count_status(2 + s, int'(command[96 + 5 + s]));
                end
            end
            flush_active = 1'b1;
            flush_restart = cmd >= 0 && kills_left[cmd] == 0 && command[96 + F_ABANDON] ? cmd + 1 : cmd;
        end

        // Scalar results
        if (!cmp_retry && cmd >= 0 && command[96 + F_SCALAR]) begin
            logic [63:0] expected;
            expected = command[79:72] == 8'hFF ? 64'hFFFFFFFFFFFFFFFF : {56'd0, command[79:72]};
            scalar_checks++;
            if (!scl_valid) begin
                fail($sformatf("command %0d: no scalar result", cmd));
            end else if (scl_data != {1'b0, u[71:65], expected}) begin
                fail($sformatf("command %0d: scalar %018x, expected %018x", cmd, scl_data,
                               {1'b0, u[71:65], expected}));
            end
        end else if (scl_valid) begin
            fail($sformatf("command %0d: scl_valid on an op without a scalar result", cmd));
        end

        if (!cmp_retry && mask_written(u) >= 0 && mask_written(u) < 40) begin
            count_status(1, 1);
        end

        // Figures
        measure_use((flight_head + QUEUE_DEPTH - 1) % QUEUE_DEPTH, n, cmd >= 0 && command[96 + F_USE_PROBE]);
        if (!cmp_retry && cmd >= 0 && command[96 + F_MASK_PROBE] && n == flight_accept[(flight_head + QUEUE_DEPTH - 1) % QUEUE_DEPTH] + 9) begin
            int distance;
            distance = int'(flight_accept[(flight_head + QUEUE_DEPTH - 1) % QUEUE_DEPTH] - mask_anchor);
            if (mask_loop_best < 0 || distance < mask_loop_best) begin
                mask_loop_best = distance;
            end
        end
        if (!cmp_retry && cmd >= 0 && command[96 + F_PERM_PROBE]) begin
            int cycles;
            cycles = int'(n - (flight_first[(flight_head + QUEUE_DEPTH - 1) % QUEUE_DEPTH] + 2));
            if (cycles > permute_worst) begin
                permute_worst = cycles;
            end
        end

        if (flush_active && flight_count == 0) begin
            flush_active = 1'b0;
            flush_from = 64'h7FFFFFFFFFFFFFFF;
            restart_pending = 1'b1;
        end
    endfunction

    // Load-return bus: every word reaches ldo_* three cycles later
    logic [511:0] bus_data_history [8];
    logic [63:0] bus_side_history [8];
    logic [575:0] bus_last_valid;
    bit bus_have_valid;

    function automatic void check_bus(input longint n);
        logic [63:0] side;
        bus_data_history[int'(n % 8)] = ldi_data;
        bus_side_history[int'(n % 8)] = ldi_side;
        if (started && ldi_side[0] && ldi_side[1] && n >= loads_from) begin
            slot_edge[slot_next] = n + 12;
            slot_bank[slot_next] = int'(ldi_side[3:2]);
            slot_next = (slot_next + 1) % 32;
            last_load_edge = n + 12;
            note_load(n);
        end
        if (n < 4) begin
            return;
        end
        side = bus_side_history[int'((n - 3) % 8)];
        if (side[0]) begin
            bus_last_valid = {side, bus_data_history[int'((n - 3) % 8)]};
            bus_have_valid = 1'b1;
        end
        if (ldo_side[0] != side[0]) begin
            fail($sformatf("ldo_side[0] is %0d, ldi_side[0] three cycles earlier was %0d", ldo_side[0], side[0]));
        end
        if (bus_have_valid && {ldo_side[63:1], ldo_data} != {bus_last_valid[575:513], bus_last_valid[511:0]}) begin
            fail($sformatf("ldo_* differs from the last valid word on ldi_* three cycles earlier: side %h data %h, expected side %h data %h", ldo_side, ldo_data[63:0], bus_last_valid[575:512], bus_last_valid[63:0]));
        end
        if (ldo_side[0]) begin
            int latency;
            latency = -1;
            for (int d = 1; d < 8 && latency < 0; d++) begin
                if (bus_side_history[int'((n - 64'(d)) % 8)][0] && bus_side_history[int'((n - 64'(d)) % 8)] == ldo_side &&
                    bus_data_history[int'((n - 64'(d)) % 8)] == ldo_data) begin
                    latency = d;
                end
            end
            if (latency > 0 && (bus_latency_min < 0 || latency < bus_latency_min)) begin
                bus_latency_min = latency;
            end
            if (latency > bus_latency_max) begin
                bus_latency_max = latency;
            end
        end
    endfunction

    // Bus latencies at the ports. An internal bus shows only in results, so
    // these figures count ops that completed unstalled and were not retried,
    // and the program's read-back checks their values.
    localparam int WRITER_OP = 0;
    localparam int WRITER_PERMUTE = 1;
    localparam int WRITER_LOAD = 2;

    longint writer_cycle [128];
    int writer_kind [128];
    int flight_use_distance [QUEUE_DEPTH];
    int flight_use_kind [QUEUE_DEPTH];
    int use_best [3] = '{-1, -1, -1};
    int completion_worst = -1;
    int scalar_worst = -1;
    longint kill_accept = -1;
    int kill_ready_max = -1;

    initial begin
        for (int i = 0; i < 128; i++) begin
            writer_cycle[i] = -1000;
            writer_kind[i] = WRITER_OP;
        end
    end

    // A load's word on ldi_* in cycle e counts as the writer from e.
    function automatic void note_load(input longint n);
        writer_cycle[int'(ldi_side[8:2])] = n;
        writer_kind[int'(ldi_side[8:2])] = WRITER_LOAD;
    endfunction

    function automatic void note_use(input int slot);
        logic [71:0] u;
        longint youngest;
        u = flight_uop[slot];
        youngest = -1000;
        flight_use_distance[slot] = -1;
        flight_use_kind[slot] = WRITER_OP;
        for (int i = 0; i < source_count(opcode_of(u)); i++) begin
            if (writer_cycle[source(u, i)] > youngest) begin
                youngest = writer_cycle[source(u, i)];
                flight_use_kind[slot] = writer_kind[source(u, i)];
            end
        end
        if (youngest > -1000) begin
            flight_use_distance[slot] = int'(flight_accept[slot] - youngest);
        end
        if (writes_vector(opcode_of(u))) begin
            writer_cycle[vd_of(u)] = flight_accept[slot];
            writer_kind[vd_of(u)] = opcode_of(u) == 6'h20 ? WRITER_PERMUTE : WRITER_OP;
        end
    endfunction

    function automatic void measure_use(input int slot, input longint n, input bit probe);
        int kind;
        if (cmp_retry || n != flight_accept[slot] + 9) begin
            return;
        end
        if (int'(n - flight_accept[slot]) > completion_worst) begin
            completion_worst = int'(n - flight_accept[slot]);
        end
        if (is_scalar(opcode_of(flight_uop[slot])) && scl_valid && int'(n - flight_accept[slot]) > scalar_worst) begin
            scalar_worst = int'(n - flight_accept[slot]);
        end
        kind = flight_use_kind[slot];
        if (probe && flight_use_distance[slot] > 0 &&
            (use_best[kind] < 0 || flight_use_distance[slot] < use_best[kind])) begin
            use_best[kind] = flight_use_distance[slot];
        end
    endfunction

    always @(posedge clk) begin
        longint n;
        n = cycle + 1;
        if (started && kill_accept >= 0 && n > kill_accept && !iss_ready) begin
            if (int'(n - kill_accept) > kill_ready_max) begin
                kill_ready_max = int'(n - kill_accept);
            end
            kill_accept = -1;
        end
    end

    // A late mask read or permute fails the completion or read-back checks.
    // This one fails a program in which no masked op reads its compare's
    // mask within five cycles.
    function automatic void bus_figures();
        if (mask_loop_best > 5) begin
            fail($sformatf("no masked op read its compare's mask within 5 cycles without a stall (best %0d)",
                           mask_loop_best));
        end
        if (use_best[WRITER_OP] >= 0) begin
            $display("FIGURE bypass_cycles %0d", use_best[WRITER_OP]);
        end
        if (use_best[WRITER_PERMUTE] >= 0) begin
            $display("FIGURE permute_use_cycles %0d", use_best[WRITER_PERMUTE]);
        end
        if (use_best[WRITER_LOAD] >= 0) begin
            $display("FIGURE load_use_cycles %0d", use_best[WRITER_LOAD]);
        end
        if (completion_worst >= 0) begin
            $display("FIGURE completion_cycles %0d", completion_worst);
        end
        if (scalar_worst >= 0) begin
            $display("FIGURE scalar_cycles %0d", scalar_worst);
        end
        if (kill_ready_max >= 0) begin
            $display("FIGURE kill_ready_cycles %0d", kill_ready_max);
        end
    endfunction

    // Sequencer: drives the inputs for the next cycle at each falling edge
    always @(negedge clk) begin
        if (started && !finished) begin
            sequencer_step(cycle + 1);
        end
    end

    function automatic void drive_background();
        logic [63:0] r;
        r = next_random();
        for (int i = 0; i < 8; i++) begin
            ldi_data[64 * i +: 64] = next_random();
        end
        ldi_side = next_random();
        // Background words never write: either not valid or not a vector load.
        if (r[0]) begin
            ldi_side[1:0] = 2'b01;
        end else begin
            ldi_side[0] = 1'b0;
        end
        r = next_random();
        iss_valid = 1'b0;
        iss_uop = {r[7:0], next_random()};
    endfunction

    function automatic void drive_word(input logic [127:0] command);
        logic [63:0] side;
        side = next_random();
        side[0] = command[96 + F_VALID];
        side[1] = command[96 + F_VECTOR];
        side[8:2] = command[78:72];
        ldi_side = side;
        ldi_data = command[96 + F_SEEDED] ? seeded_word(command[63:32]) : word_mem[int'(command[15:0])];
    endfunction

    function automatic void present(input int cmd, input logic [71:0] u);
        iss_valid = 1'b1;
        iss_uop = u;
        presented_cmd = cmd;
    endfunction

    function automatic void sequencer_step(input longint now);
        if (now == stepped_cycle) begin
            return;
        end
        stepped_cycle = now;
        drive_background();
        rst_n = !(now >= reset_j && now < reset_k);

        // Scheduled bus words
        for (int i = 0; i < 16; i++) begin
            if (scheduled_cycle[i] == now) begin
                drive_word(program_mem[scheduled_cmd[i]]);
            end
        end

        if (now <= fill_until) begin
            present(-1, fill_uop);
        end

        if (op_accepted) begin
            op_accepted = 1'b0;
            check_strict(pc, accepted_cycle);
            base_cycle = accepted_cycle;
            pc_done = pc > pc_done ? pc : pc_done;
            pc++;
        end

        if (restart_pending) begin
            restart_pending = 1'b0;
            pc = flush_restart;
            base_cycle = now - 1;
            on_plan = 1'b0;
        end

        for (int guard = 0; guard < 32; guard++) begin
            if (!step_command(now)) begin
                break;
            end
        end
    endfunction

    function automatic void check_strict(input int cmd, input longint accepted);
        logic [127:0] command;
        longint due;
        command = program_mem[cmd];
        due = base_cycle + longint'(command[123:112]);
        if (command[96 + F_STRICT] && accepted != due) begin
            fail($sformatf("command %0d (rob %02x): accepted in cycle %0d, expected in cycle %0d", cmd,
                           command[56:49], accepted, due));
        end
    endfunction

    // Returns 1 when the next command may start in the same cycle.
    function automatic bit step_command(input longint now);
        logic [127:0] command;
        int kind;
        longint due;
        int flags;
        bit replayed;
        command = program_mem[pc];
        kind = int'(command[127:124]);
        due = base_cycle + longint'(command[123:112]);
        flags = int'(command[111:96]);
        replayed = pc <= pc_done;

        if (kind == CMD_OP && !kills_loaded[pc]) begin
            kills_left[pc] = int'(command[99:98]);
            kills_loaded[pc] = 1'b1;
        end
        if (kind != CMD_OP && replayed && kind != CMD_IDLE && kind != CMD_END) begin
            pc++;
            return 1'b1;
        end

        case (kind)
            CMD_OP: begin
                if (flush_active || restart_pending || now >= flush_from) begin
                    return 1'b0;
                end
                if (flags[F_RESET_TRY] ? now >= try_from : now >= due) begin
                    present(pc, command[71:0]);
                end
                return 1'b0;
            end
            CMD_LOAD: begin
                if (flags[F_SCHEDULED]) begin
                    for (int i = 0; i < 16; i++) begin
                        if (scheduled_cycle[i] < now) begin
                            scheduled_cycle[i] = sync_cycle + longint'(command[31:16]);
                            scheduled_cmd[i] = pc;
                            break;
                        end
                    end
                    finish_command(base_cycle);
                    return 1'b1;
                end
                if (now < due) begin
                    return 1'b0;
                end
                if (now > due) begin
                    fail($sformatf("command %0d: bus word late by %0d cycles", pc, now - due));
                end
                drive_word(command);
                finish_command(now);
                return 1'b1;
            end
            CMD_RING: begin
                if (!ring_queued) begin
                    if (ring_queue_tail == ring_queue_head + 64) begin
                        return 1'b0;
                    end
                    ring_queue_arg[ring_queue_tail % 64] = int'(command[76:72]);
                    ring_queue_data[ring_queue_tail % 64] = command[15:0];
                    ring_queue_flags[ring_queue_tail % 64] = flags;
                    ring_queue_anchor[ring_queue_tail % 64] = int'(command[23:16]);
                    ring_queue_seq[ring_queue_tail % 64] = ring_reset_requests;
                    ring_queue_tail++;
                    write_land_time = -1.0;
                    ring_queued = 1'b1;
                end
                if (flags[F_BLOCK] && ring_done < ring_queue_tail) begin
                    return 1'b0;
                end
                ring_queued = 1'b0;
                finish_command(flags[F_BLOCK] ? now : due);
                return 1'b1;
            end
            CMD_IDLE, CMD_END: begin
                if (idle_quiet_at < 0) begin
                    if (!quiet(now)) begin
                        return 1'b0;
                    end
                    idle_quiet_at = now;
                end
                if (now < idle_quiet_at + longint'(command[123:112])) begin
                    return 1'b0;
                end
                idle_quiet_at = -1;
                if (kind == CMD_END) begin
                    finish_run();
                    return 1'b0;
                end
                sync_cycle = now;
                on_plan = 1'b1;
                base_cycle = now;
                pc_done = pc > pc_done ? pc : pc_done;
                pc++;
                last_progress = now;
                return 1'b1;
            end
            CMD_CORE_RESET: begin
                if (now < due) begin
                    return 1'b0;
                end
                // Sampled low first at the first edge after the last ring write has
                // loaded its control register, so that the slice's copy may not have it yet.
                if (flags[F_AFTER_WRITE] && (write_land_time < 0.0 || $realtime + period_ns / 2.0 <= write_land_time)) begin
                    return 1'b0;
                end
                reset_j = now;
                reset_k = now + longint'(command[95:72]);
                ready_low_from = reset_j + 4;
                ready_low_to = reset_k + 40;
                loads_from = reset_k + 41;
                try_from = reset_j + 4;
                drop_pending = 1'b1;
                rst_n = 1'b0;
                if (flags[0]) begin
                    fill_until = reset_j + 3;
                    fill_uop = command[71:0];
                    present(-1, fill_uop);
                end
                sync_cycle = now;
                on_plan = 1'b1;
                finish_command(now);
                return 1'b1;
            end
            CMD_RING_RESET: begin
                ring_reset_hold = int'(command[95:72]);
                ring_reset_requests++;
                finish_command(due);
                return 1'b1;
            end
            CMD_GAP: begin
                gap_on = flags[0];
                gap_cycles = int'(command[95:72]);
                finish_command(due);
                return 1'b1;
            end
            CMD_MEASURE: begin
                int which;
                which = int'(command[95:72]);
                if (which == 1 || which == 3) begin
                    measure_on[which / 3] = 1'b1;
                    measure_count[which / 3] = 0;
                end else begin
                    measure_on[(which - 1) / 3] = 1'b0;
                end
                finish_command(due);
                return 1'b1;
            end
            CMD_RING_CLOCK: begin
                // While the ring clock stands still no control copy can be reloaded, so
                // iss_ready stays low after a core reset until the clock runs again.
                if (flags[F_FROM_RELEASE]) begin
                    due = reset_k + longint'(command[123:112]);
                end
                if (now < due) begin
                    return 1'b0;
                end
                // Successive stops fall on successive ring cycles modulo six,
                // counted from the ring reset's release, so that together
                // they meet the crossings' handshakes in every phase
                // whatever the program's timing.
                if (command[72]) begin
                    ring_clock_on = 1'b1;
                    ring_stop_at = -1;
                end else begin
                    ring_stop_at = ring_cycle + 2;
                    for (int i = 0; i < 6 && ring_k <= ring_stop_at &&
                         (ring_stop_at - ring_k) % 6 != 64'(ring_stops % 6); i++) begin
                        ring_stop_at++;
                    end
                    ring_stops++;
                end
                if (!command[72]) begin
                    ready_low_to = 64'h7FFFFFFFFFFFFFFF;
                    loads_from = 64'h7FFFFFFFFFFFFFFF;
                end else if (ready_low_to > now) begin
                    ready_low_to = now > reset_k + 40 ? now : reset_k + 40;
                    loads_from = ready_low_to + 1;
                end
                finish_command(now);
                return 1'b1;
            end
            default: begin
                fail($sformatf("command %0d: unknown kind %0d", pc, kind));
                finish_run();
                return 1'b0;
            end
        endcase
    endfunction

    function automatic void finish_command(input longint executed);
        base_cycle = executed;
        pc_done = pc > pc_done ? pc : pc_done;
        pc++;
        last_progress = cycle + 1;
    endfunction

    // Configuration ring: driver at the falling edge, monitor at the rising edge
    logic [3:0] ring_expect [64];
    logic [3:0] ring_expect_mask [64];
    bit ring_expect_on [64];
    string ring_expect_what [64];
    string packet_what;
    logic [3:0] packet_in [8];
    logic [3:0] packet_out [8];
    logic [3:0] packet_mask [8];
    int packet_length;
    int nibble;
    longint ring_j;
    longint ring_k;
    longint ring_reset_until;
    bit ring_in_reset;
    logic [15:0] control [8];

    always @(posedge ring_clk) begin
        int index;
        ring_cycle <= ring_cycle + 1;
        if (ring_cycle + 1 == ring_stop_at) begin
            ring_clock_on = 1'b0;
        end
        index = int'((ring_cycle + 1) % 64);
        if (ring_expect_on[index]) begin
            if ((ring_out & ring_expect_mask[index]) != (ring_expect[index] & ring_expect_mask[index])) begin
                fail($sformatf("ring_out %h in ring cycle %0d, expected %h (%s)", ring_out, ring_cycle + 1,
                               ring_expect[index], ring_expect_what[index]));
            end
            ring_expect_on[index] = 1'b0;
        end
        while (ring_done < ring_sent && ring_reply_time[ring_done % 64] <= ring_cycle + 1) begin
            ring_done++;
        end
    end

    always @(negedge ring_clk) begin
        ring_step(ring_cycle + 1);
    end

    // Nibble 7 of a packet sent in ring cycle s is at node n's input in cycle s + 7 + ring_position(n).
    function automatic int ring_position(input int node);
        return node == 4 ? 5 : node == 5 ? 4 : node;
    endfunction

    function automatic logic [15:0] defined_bits(input int node);
        return node == 0 ? 16'h000F : node == 1 ? 16'h0001 : 16'h1FFF;
    endfunction

    function automatic logic [15:0] status_value(input int node);
        return node == 0 ? 16'(kill_count) : node == 1 ? 16'(mask_write_count) : 16'(perr_count[node - 2]);
    endfunction

    // The packet leaves the addressed node with done set. A read carries the
    // register's value, and a control write loads the register. A packet cut
    // short by the next start nibble is abandoned and writes nothing. A packet
    // that starts before j+4 of a ring reset can be cut by it, so only bit 3 of
    // its nibbles 1 to 7 is checked.
    function automatic void start_packet(input longint now);
        int slot;
        int arg;
        int node;
        bit status_reg;
        bit write;
        bit cut;
        logic [15:0] data;
        logic [15:0] reply;
        bit served;
        bit reset_cut;
        slot = ring_queue_head % 64;
        arg = ring_queue_arg[slot];
        node = arg & 7;
        status_reg = arg[3];
        write = arg[4];
        cut = ring_queue_flags[slot][F_CUT];
        data = ring_queue_data[slot];
        reply = data;
        served = !ring_in_reset && now >= ring_k + 4 && node <= 5;
        reset_cut = !served && now < ring_j + 4;
        packet_length = cut ? ring_queue_anchor[slot] : 8;
        for (int i = 0; i < 8; i++) begin
            packet_mask[i] = i > 0 && reset_cut ? 4'h8 : 4'hF;
        end
        if (served && !write) begin
            if (status_reg) begin
                reply = status_value(node);
                if ($realtime - status_changed < 45.0 || !ring_queue_flags[slot][F_CHECK]) begin
                    if (ring_queue_flags[slot][F_CHECK]) begin
                        fail($sformatf("status of node %0d read while its count may still move", node));
                    end
                    for (int i = 2; i < 8; i++) begin
                        packet_mask[i] = 4'h0;
                    end
                end
            end else begin
                reply = control[node];
            end
        end
        if (served && write && !status_reg && !cut) begin
            control[node] = (data & defined_bits(node)) | {~control[node][15], 15'd0};
            write_land_cycle = now + 7 + ring_position(node);
            write_land_time = -1.0;
        end
        packet_in[0] = {1'b1, 3'(node)};
        packet_in[1] = {1'b0, 1'b0, status_reg, write};
        packet_out[0] = packet_in[0];
        packet_out[1] = {1'b0, served, status_reg, write};
        if (cut) begin
            packet_mask[1] = 4'hB;
        end
        for (int i = 0; i < 6; i++) begin
            packet_in[2 + i] = {1'b0, i == 5 ? {2'b00, data[15]} : data[3 * i +: 3]};
            packet_out[2 + i] = {1'b0, i == 5 ? {2'b00, reply[15]} : reply[3 * i +: 3]};
        end
        packet_what = $sformatf("%s of node %0d %s register, %s, data %04x", write ? "write" : "read", node,
                                status_reg ? "status" : "control",
                                served ? "served" : reset_cut ? "cut by ring reset" : "not served", reply);
        ring_reply_time[ring_sent % 64] = 64'h7FFFFFFFFFFFFFFF;
        ring_queue_head++;
        ring_sent++;
        nibble = 0;
    endfunction

    function automatic void ring_step(input longint now);
        logic [3:0] value;
        logic [3:0] expected;
        logic [3:0] mask;
        logic [63:0] r;
        r = next_random();
        value = {1'b0, r[2:0]};
        expected = value;
        mask = 4'hF;

        // time of the edge at which the last write loads its register
        if (now == write_land_cycle) begin
            write_land_time = $realtime + 2.5;
        end

        // Resets
        if (ring_in_reset && now >= ring_reset_until) begin
            ring_in_reset = 1'b0;
            ring_k = now;
            ring_resets_done++;
        end
        if (!ring_in_reset && nibble < 0 && ring_done == ring_sent && ring_resets_done < ring_reset_requests) begin
            ring_in_reset = 1'b1;
            ring_j = now;
            ring_reset_until = now + 64'(ring_reset_hold);
            for (int i = 0; i < 8; i++) begin
                control[i] = 16'h0000;
            end
        end
        ring_rst_n = !ring_in_reset;

        // Packets
        if (nibble < 0 && ring_queue_head != ring_queue_tail && !ring_in_reset) begin
            int slot;
            slot = ring_queue_head % 64;
            if (ring_queue_flags[slot][F_ANCHOR]) begin
                if (ring_resets_done == ring_queue_seq[slot]) begin
                    if (now >= ring_k + 64'(ring_queue_anchor[slot])) begin
                        if (now > ring_k + 64'(ring_queue_anchor[slot])) begin
                            fail("anchored ring packet missed its cycle");
                        end
                        start_packet(now);
                    end
                end
            end else if (ring_resets_done == ring_reset_requests && now >= ring_k + 4) begin
                start_packet(now);
            end
        end
        ring_expect_what[int'((now + 7) % 64)] = nibble >= 0 ? $sformatf("nibble %0d of a %s", nibble, packet_what) : "idle";
        if (nibble >= 0) begin
            value = packet_in[nibble];
            expected = packet_out[nibble];
            mask = packet_mask[nibble];
            nibble++;
            if (nibble == packet_length) begin
                nibble = -1;
                ring_reply_time[(ring_sent - 1) % 64] =
                    now + 7 + (ring_queue_flags[(ring_queue_head - 1) % 64][F_SETTLE] ? 10 : 0);
            end
        end
        ring_in = value;
        ring_expect[int'((now + 7) % 64)] = expected;
        ring_expect_mask[int'((now + 7) % 64)] = mask;
        // Nodes may alter nibbles until their reset has acted.
        ring_expect_on[int'((now + 7) % 64)] = now > 8;
    endfunction

    // Start, figures and verdict
    function automatic void finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (measure_count[0] > 0) begin
            $display("FIGURE operand_gbps %0.2f",
                     512.0 * real'(measure_count[0]) / (real'(measure_last[0] - measure_first[0] + 1) * period_ns));
            $display("FIGURE power_from_ns %0.1f", measure_start_time);
            $display("FIGURE power_to_ns %0.1f", measure_end_time);
        end
        if (measure_count[1] > 0) begin
            $display("FIGURE random_tag_gbps %0.2f",
                     512.0 * real'(measure_count[1]) / (real'(measure_last[1] - measure_first[1] + 1) * period_ns));
        end
        if (bus_latency_max > 0) begin
            if (bus_latency_min != bus_latency_max) begin
                fail($sformatf("load-return latency varies from %0d to %0d cycles", bus_latency_min, bus_latency_max));
            end
            $display("FIGURE load_bus_cycles %0d", bus_latency_max);
        end else begin
            fail("no valid word seen on ldo_*");
        end
        if (mask_loop_best >= 0) begin
            $display("FIGURE mask_loop_cycles %0d", mask_loop_best);
        end
        if (permute_worst >= 0) begin
            $display("FIGURE permute_cycles %0d", permute_worst);
        end
        bus_figures();
        if (zero_checks == 0) begin
            fail("scl_data was never checked between a reset and the first scalar result");
        end
        $display("%0d commands, %0d cycles, %0d completions (%0d retried), %0d ops dropped by reset, %0d scalars checked, %0d cycles of scl_data zero after reset, %0d ring packets, %0d errors",
                 pc, cycle, completions, retries, dropped, scalar_checks, zero_checks, ring_sent, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish(0);
    endfunction

    initial begin
        string file;
        int seed;
        errors = 0;
        completions = 0;
        retries = 0;
        scalar_checks = 0;
        zero_checks = 0;
        dropped = 0;
        scalar_known = 1'b0;
        cycle = 0;
        ring_cycle = 0;
        noise_state = 64'h2545F4914F6CDD1D;
        started = 1'b0;
        finished = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_clock_on = 1'b1;
        ring_stop_at = -1;
        ring_stops = 0;
        iss_valid = 1'b0;
        iss_uop = '0;
        ring_in = 4'h0;
        ldi_data = '0;
        ldi_side = '0;
        scan_en = 1'b0;
        scan_in = '0;
        pc = 0;
        pc_done = -1;
        presented_cmd = -1;
        op_accepted = 1'b0;
        flush_active = 1'b0;
        restart_pending = 1'b0;
        flush_from = 64'h7FFFFFFFFFFFFFFF;
        reset_j = 0;
        reset_k = 64'h7FFFFFFFFFFFFFFF;
        ready_low_from = 4;
        ready_low_to = 64'h7FFFFFFFFFFFFFFF;
        loads_from = 64'h7FFFFFFFFFFFFFFF;
        fill_until = -1;
        drop_pending = 1'b0;
        gap_on = 1'b0;
        last_accept = -100;
        last_load_edge = -1;
        idle_quiet_at = -1;
        flight_head = 0;
        flight_count = 0;
        flight_settled = 0;
        kill_count = 0;
        mask_write_count = 0;
        perr_count = '{0, 0, 0, 0};
        status_changed = 0.0;
        measure_on = '{1'b0, 1'b0};
        measure_count = '{0, 0};
        mask_loop_best = -1;
        permute_worst = -1;
        bus_latency_min = -1;
        bus_latency_max = -1;
        bus_have_valid = 1'b0;
        ring_queue_head = 0;
        ring_queue_tail = 0;
        ring_done = 0;
        ring_sent = 0;
        ring_reset_requests = 1;
        ring_reset_hold = 12;
        ring_resets_done = 0;
        ring_in_reset = 1'b0;
        ring_j = 64'h7FFFFFFFFFFFFF;
        ring_k = 64'h7FFFFFFFFFFFFF;
        ring_queued = 1'b0;
        stepped_cycle = -1;
        nibble = -1;
        for (int i = 0; i < 8; i++) begin
            control[i] = 16'h0000;
        end
        for (int i = 0; i < 64; i++) begin
            ring_expect_on[i] = 1'b0;
        end
        for (int i = 0; i < 16; i++) begin
            scheduled_cycle[i] = -1;
        end
        for (int i = 0; i < PROGRAM_DEPTH; i++) begin
            kills_loaded[i] = 1'b0;
            kills_left[i] = 0;
        end
        timing_reset();

        if (!$value$plusargs("max_errors=%d", max_errors)) begin
            max_errors = 20;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            test_name = $sformatf("%s_%0d", test_name, seed);
            noise_state = noise_state ^ (64'(seed) << 32);
        end
        for (int i = 0; i < PROGRAM_DEPTH; i++) begin
            program_mem[i] = '0;
        end
        file = $sformatf("%s/%s.hex", case_dir, test_name);
        $readmemh(file, program_mem);
        file = $sformatf("%s/%s_words.hex", case_dir, test_name);
        $readmemh(file, word_mem);
        if (program_mem[0][127:124] != 4'(CMD_OP)) begin
            $display("BENCH ERROR: no program in %s/%s.hex", case_dir, test_name);
            $display("BENCH FAIL");
            $finish(0);
        end
        $display("Running %s with a clock period of %0.3f ns", test_name, period_ns);

        // Power-on, ring reset released twelve ring cycles before the core reset
        wait (ring_resets_done == 1);
        repeat (12) @(posedge ring_clk);
        @(negedge clk);
        reset_k = cycle + 1;
        rst_n = 1'b1;
        ready_low_to = reset_k + 40;
        loads_from = reset_k + 41;
        try_from = reset_k;
        base_cycle = reset_k;
        sync_cycle = reset_k;
        on_plan = 1'b1;
        last_progress = reset_k;
        started = 1'b1;
        sequencer_step(reset_k);
    end

endmodule
