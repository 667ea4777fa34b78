// Mirror-on-drop engine testbench
module mod_engine_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import mod_model_pkg::*;

    localparam int ERROR_LIMIT = 20;
    localparam int RING_TIMEOUT = 400;
    localparam int WATCHDOG_CYCLES = 400000;
    localparam int SLOT_SETTLE = 64;

    typedef struct {
        bit [3:0] adm_valid;
        bit [383:0] adm_verdict;
        bit [1:0] deq_valid;
        bit [179:0] deq_record;
        bit [39:0] deq_time;
        bit own_time;
    } pipe_cycle_t;

    typedef struct {
        int pipe;
        int cells;
        longint due_edge;
    } credit_return_t;

    // random traffic of one pipe
    class traffic_profile;
        int verdict_percent;
        int admit_percent;
        int reasons[$];
        int min_length;
        int max_length;
        bit single_event;
        int record_percent;
        int late_percent;
        int queues[$];

        function new();
            verdict_percent = 0;
            admit_percent = 0;
            min_length = 64;
            max_length = 1500;
            single_event = 1'b0;
            record_percent = 0;
            late_percent = 0;
        endfunction
    endclass

    // clocks and resets
    real period_ns;
    logic clk_core;
    logic clk_ring;
    logic rst_core_n;
    logic rst_ring_n;

    // port signals
    logic [3:0] adm_valid[PIPES];
    logic [383:0] adm_verdict[PIPES];
    logic [5:0] adm_grant[PIPES];
    logic [1:0] deq_valid[PIPES];
    logic [179:0] deq_record[PIPES];
    logic [39:0] deq_time[PIPES];
    logic egr_valid;
    logic [639:0] egr_data;
    logic egr_ready;
    logic egr_crd_valid;
    logic [1:0] egr_crd_pipe;
    logic [8:0] egr_crd_cells;
    logic egr_crd_ready;
    logic ring_in_valid;
    logic [53:0] ring_in_data;
    logic ring_in_ready;
    logic ring_out_valid;
    logic [53:0] ring_out_data;
    logic scan_en;
    logic [63:0] scan_in;
    logic [63:0] scan_out;

    mod_engine dut (
        .clk_core      (clk_core),
        .clk_ring      (clk_ring),
        .rst_core_n    (rst_core_n),
        .rst_ring_n    (rst_ring_n),
        .adm0_valid    (adm_valid[0]),
        .adm0_verdict  (adm_verdict[0]),
        .adm0_grant    (adm_grant[0]),
        .deq0_valid    (deq_valid[0]),
        .deq0_record   (deq_record[0]),
        .deq0_time     (deq_time[0]),
        .adm1_valid    (adm_valid[1]),
        .adm1_verdict  (adm_verdict[1]),
        .adm1_grant    (adm_grant[1]),
        .deq1_valid    (deq_valid[1]),
        .deq1_record   (deq_record[1]),
        .deq1_time     (deq_time[1]),
        .adm2_valid    (adm_valid[2]),
        .adm2_verdict  (adm_verdict[2]),
        .adm2_grant    (adm_grant[2]),
        .deq2_valid    (deq_valid[2]),
        .deq2_record   (deq_record[2]),
        .deq2_time     (deq_time[2]),
        .adm3_valid    (adm_valid[3]),
        .adm3_verdict  (adm_verdict[3]),
        .adm3_grant    (adm_grant[3]),
        .deq3_valid    (deq_valid[3]),
        .deq3_record   (deq_record[3]),
        .deq3_time     (deq_time[3]),
        .egr_valid     (egr_valid),
        .egr_data      (egr_data),
        .egr_ready     (egr_ready),
        .egr_crd_valid (egr_crd_valid),
        .egr_crd_pipe  (egr_crd_pipe),
        .egr_crd_cells (egr_crd_cells),
        .egr_crd_ready (egr_crd_ready),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_in_ready (ring_in_ready),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // run state
    string test_name;
    int seed;
    int errors;
    bit finished;
    slice_model slices[PIPES];
    top_model top;
    drain_model drain_path;
    bit slot_command;
    random_source traffic_random;
    random_source egress_random;

    // traffic knobs
    traffic_profile profile[PIPES];
    bit traffic_on[PIPES];
    pipe_cycle_t directed[PIPES][$];
    pipe_cycle_t last_input[PIPES];
    bit [39:0] now_time;

    // egress knobs (mode 0 ready, 1 stalled, 2 random)
    int egress_mode;
    int egress_percent;
    bit returns_on;
    int return_delay;
    credit_return_t return_queue[$];
    credit_return_t extra_returns[$];

    // core side bookkeeping
    longint core_edge;
    bit core_reset_next;
    bit core_checks;
    int core_reset_edges;
    int core_reset_events;
    int crd_ready_faults[2];
    longint core_run_edges;
    longint egress_count;
    longint egress_by_pipe[PIPES];
    int last_egress_pipe;
    bit rotation_check;
    int rotation_errors;
    int max_grant_latency;
    longint capture_edge[PIPES][LANES];
    longint grants_seen[PIPES];
    longint arbitrated_cycles;
    longint exact_cycles;
    longint followed_adjust;
    longint followed_bubble;
    longint first_return_edge_after_reset;
    longint reset_release_edge;

    // copies of one session on neighbouring egress edges
    bit gap_audit;
    longint session_edge[SESSIONS];
    longint last_copy_edge;
    int adjacent_pairs[SESSIONS];
    int split_pairs[SESSIONS];

    // workload measurement
    bit window_open;
    int window_transfers;

    // ring side bookkeeping
    longint ring_edge;
    bit ring_reset_next;
    bit ring_checks;
    int ring_run_edges;
    int ring_reset_count;
    int ring_reset_events;
    bit ring_outstanding;
    bit ring_response_seen;
    bit [53:0] ring_response;
    int ring_transfers;
    longint ring_transfer_edge;
    int ring_first_ready_edge;
    int adjust_id;

    // ring host request
    localparam int RING_RAW = 0;
    localparam int RING_WRITE = 1;
    localparam int RING_READ = 2;
    localparam int RING_EXPECT = 3;
    localparam int RING_MODEL = 4;
    localparam int RING_ERROR = 5;
    localparam int RING_ADJUST = 6;
    bit host_request;
    int host_kind;
    int host_node;
    bit [15:0] host_address;
    bit host_write;
    bit [31:0] host_data;
    bit [31:0] host_expected;
    string host_label;
    int host_adjust_id;
    int host_adjust_cells;
    bit [31:0] host_read_data;
    bit host_error;
    bit host_dropped;
    bit [53:0] host_raw;

    // These flops follow the documented reset synchronizer, so the bench
    // knows at which edges each domain's logic is in reset.
    logic [1:0] core_capture;
    logic [1:0] core_settle;
    logic [1:0] ring_capture;
    logic [1:0] ring_settle;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            core_capture <= 2'b00;
        else
            core_capture <= {core_capture[0], 1'b1};
    end

    always @(posedge clk_core) begin
        core_settle <= {core_settle[0], core_capture[1]};
        core_edge <= core_edge + 1;
    end

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n)
            ring_capture <= 2'b00;
        else
            ring_capture <= {ring_capture[0], 1'b1};
    end

    always @(posedge clk_ring) begin
        ring_settle <= {ring_settle[0], ring_capture[1]};
        ring_edge <= ring_edge + 1;
    end

    // drive the clocks
    initial begin
        period_ns = 1.0416;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_core = 1'b0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_ring = 1'b0;
        #1.7;
        forever #2.5 clk_ring = ~clk_ring;
    end

    // stop a hung run
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, WATCHDOG_CYCLES));
        finish_run();
    end

    // report and stop
    function void finish_run();
        if (finished)
            return;
        finished = 1'b1;
        if (crd_ready_faults[0] + crd_ready_faults[1] != 0)
            $display("egr_crd_ready was wrong before %0d edges spent in reset and %0d edges run",
                     crd_ready_faults[0], crd_ready_faults[1]);
        $display("run %s: %0d core cycles, %0d egress words, %0d ring commands, %0d errors",
                 test_name, core_edge, egress_count, ring_transfers, errors);
        $display("run %s: the model followed the pins in %0d of %0d slice cycles with candidates (%0d with an adjustment in flight, %0d with a drain bubble in flight)",
                 test_name, arbitrated_cycles - exact_cycles, arbitrated_cycles, followed_adjust, followed_bubble);
        $display("run %s: the drain model had a bubble in flight for %0d cycles, held up to %0d states and disagreed with egress in %0d cycles",
                 test_name, drain_path.bubble_cycles, drain_path.most_states, drain_path.lost_cycles);
        $display("FIGURE cycles %0d", core_edge);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function void fail(string text);
        errors++;
        $display("ERROR at %0.1f ns: %s", $realtime, text);
        if (errors >= ERROR_LIMIT)
            finish_run();
    endfunction

    function string text_if(bit condition, string if_true, string if_false);
        if (condition)
            return if_true;
        return if_false;
    endfunction

    function void collect_messages();
        foreach (slices[pipe]) begin
            for (int index = 0; index < slices[pipe].messages.size(); index++)
                fail(slices[pipe].messages[index]);
            slices[pipe].messages.delete();
        end
        foreach (top.messages[index])
            fail(top.messages[index]);
        top.messages.delete();
    endfunction

    // stimulus

    function bit [15:0] threshold_now(int pipe, int queue);
        bit known;
        return slices[pipe].threshold_of(10'(queue), known);
    endfunction

    function pipe_cycle_t idle_cycle();
        pipe_cycle_t cycle;
        cycle.adm_valid = '0;
        cycle.adm_verdict = '0;
        cycle.deq_valid = '0;
        cycle.deq_record = '0;
        cycle.deq_time = '0;
        cycle.own_time = 1'b0;
        return cycle;
    endfunction

    // pick a sojourn either side of the threshold
    function longint choose_sojourn(int pipe, int queue, bit late);
        longint limit;
        longint unit;
        limit = longint'(threshold_now(pipe, queue)) << slices[pipe].scale;
        unit = longint'(1) << slices[pipe].scale;
        if (limit == 0)
            return traffic_random.range(0, 200000);
        if (late)
            return limit + unit * traffic_random.range(0, 40);
        if (limit <= 1)
            return 0;
        return limit - 1 - unit * traffic_random.range(0, 40) % limit;
    endfunction

    function pipe_cycle_t random_cycle(int pipe);
        pipe_cycle_t cycle;
        traffic_profile shape;
        int only_lane;
        int queue;
        longint sojourn;
        bit [5:0] reason;
        shape = profile[pipe];
        cycle = idle_cycle();
        only_lane = shape.single_event ? traffic_random.range(0, 3) : -1;
        for (int lane = 0; lane < 4; lane++) begin
            if (only_lane >= 0 && lane != only_lane)
                continue;
            if (!traffic_random.chance(shape.verdict_percent) || shape.reasons.size() == 0)
                continue;
            reason = traffic_random.chance(shape.admit_percent) ? 6'd0 :
                     6'(shape.reasons[traffic_random.range(0, shape.reasons.size() - 1)]);
            cycle.adm_valid[lane] = 1'b1;
            cycle.adm_verdict[96 * lane +: 96] = make_verdict(24'(traffic_random.next()),
                16'(traffic_random.range(shape.min_length, shape.max_length)),
                10'(traffic_random.range(0, 1023)), reason,
                now_time - 40'(traffic_random.range(0, 5000)));
        end
        if (shape.single_event)
            return cycle;
        for (int lane = 0; lane < 2; lane++) begin
            if (!traffic_random.chance(shape.record_percent) || shape.queues.size() == 0)
                continue;
            queue = shape.queues[traffic_random.range(0, shape.queues.size() - 1)];
            sojourn = choose_sojourn(pipe, queue, traffic_random.chance(shape.late_percent));
            cycle.deq_valid[lane] = 1'b1;
            cycle.deq_record[90 * lane +: 90] = make_record(24'(traffic_random.next()),
                16'(traffic_random.range(shape.min_length, shape.max_length)), 10'(queue),
                now_time - 40'(sojourn));
        end
        return cycle;
    endfunction

    function void drive_pipe(int pipe);
        pipe_cycle_t cycle;
        if (directed[pipe].size() != 0)
            cycle = directed[pipe].pop_front();
        else if (traffic_on[pipe] && profile[pipe] != null)
            cycle = random_cycle(pipe);
        else
            cycle = idle_cycle();
        if (!cycle.own_time)
            cycle.deq_time = now_time;
        adm_valid[pipe] = cycle.adm_valid;
        adm_verdict[pipe] = cycle.adm_verdict;
        deq_valid[pipe] = cycle.deq_valid;
        deq_record[pipe] = cycle.deq_record;
        deq_time[pipe] = cycle.deq_time;
        last_input[pipe] = cycle;
    endfunction

    // core clock side

    function void check_grants(int pipe, longint edge_index);
        logic [5:0] observed;
        int latency;
        observed = adm_grant[pipe];
        if (!core_checks)
            return;
        if ($isunknown(observed)) begin
            fail($sformatf("pipe %0d: adm_grant is %b after edge %0d", pipe, observed, edge_index));
            observed = '0;
        end
        if (!slices[pipe].is_allowed(observed)) begin
            string choices;
            choices = "";
            for (int index = 0; index < slices[pipe].allowed.size(); index++)
                choices = {choices, $sformatf(" %b", slices[pipe].allowed[index])};
            fail($sformatf("pipe %0d: adm_grant %b in the cycle after edge %0d, model allows%s (credit %0d, pointer %0d)",
                           pipe, observed, edge_index, choices, slices[pipe].credit, slices[pipe].pointer));
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (!observed[lane])
                continue;
            latency = int'(edge_index + 1 - capture_edge[pipe][lane]);
            if (latency > max_grant_latency)
                max_grant_latency = latency;
        end
        if (slices[pipe].arbitrated.size() != 0) begin
            arbitrated_cycles++;
            if (slices[pipe].allowed.size() == 1) begin
                exact_cycles++;
            end else begin
                followed_adjust += slices[pipe].adjust_choice;
                followed_bubble += slices[pipe].bubble_choice;
            end
        end
        grants_seen[pipe] += $countones(observed);
        slices[pipe].commit(observed, edge_index);
    endfunction

    // note candidate edges for latency
    function void note_captures(int pipe, longint edge_index);
        int slot;
        slot = int'(edge_index % 4);
        if (!slices[pipe].slot_valid[slot] || slices[pipe].slot_edge[slot] != edge_index)
            return;
        for (int index = 0; index < slices[pipe].slot_candidates[slot].size(); index++)
            capture_edge[pipe][slices[pipe].slot_candidates[slot][index].lane] = edge_index;
    endfunction

    // Count the copies of a session that leave one edge after its last copy
    // (an adjacent pair), and those that leave two edges after it with
    // another session's copy in between (a split pair). While egress is ready
    // every edge moves D1, so the middle edge of a split pair read another
    // row of the session table.
    function void note_session_gap(int session, longint edge_index);
        if (session_edge[session] == edge_index - 1)
            adjacent_pairs[session]++;
        else if (session_edge[session] == edge_index - 2 && last_copy_edge == edge_index - 1)
            split_pairs[session]++;
        session_edge[session] = edge_index;
        last_copy_edge = edge_index;
    endfunction

    function void check_egress(logic [639:0] word, longint edge_index);
        int pipe;
        descriptor_t entry;
        bit [127:0] offered;
        bit [639:0] expected;
        credit_return_t item;
        if ($isunknown(word)) begin
            fail($sformatf("egress word at edge %0d has unknown bits", edge_index));
            return;
        end
        pipe = word[255:254];
        if (!slices[pipe].pop(entry, offered)) begin
            fail($sformatf("egress word for pipe %0d at edge %0d, but that pipe has nothing queued", pipe, edge_index));
            return;
        end
        if (gap_audit)
            note_session_gap(top.session_map[offered[96:91]], edge_index);
        expected = top.take_copy(pipe, offered);
        if (word !== expected) begin
            string where;
            where = "";
            for (int index = 0; index < 64; index++)
                if (word[639 - 8 * index -: 8] !== expected[639 - 8 * index -: 8])
                    where = {where, $sformatf(" byte%0d=%h/%h", index, word[639 - 8 * index -: 8],
                                             expected[639 - 8 * index -: 8])};
            if (word[127:0] !== expected[127:0])
                where = {where, $sformatf(" descriptor=%h/%h", word[127:0], expected[127:0])};
            fail($sformatf("egress word %0d (pipe %0d, lane %0d, granted at edge %0d) differs, seen/expected:%s",
                           egress_count, pipe, entry.data[119:117], entry.grant_edge, where));
        end
        egress_count++;
        egress_by_pipe[pipe]++;
        if (rotation_check && last_egress_pipe >= 0 && pipe != (last_egress_pipe + 1) % PIPES) begin
            rotation_errors++;
            $display("egress pipe %0d follows pipe %0d at edge %0d; queued %0d %0d %0d %0d", pipe, last_egress_pipe,
                     edge_index, slices[0].expected.size(), slices[1].expected.size(), slices[2].expected.size(),
                     slices[3].expected.size());
        end
        last_egress_pipe = pipe;
        if (returns_on && !offered[121]) begin
            item.pipe = pipe;
            item.cells = cells_of(offered[39:24]);
            item.due_edge = edge_index + return_delay;
            return_queue.push_back(item);
        end
    endfunction

    function bit egress_ready_now();
        if (egress_mode == 0)
            return 1'b1;
        if (egress_mode == 1)
            return 1'b0;
        return egress_random.chance(egress_percent);
    endfunction

    function void core_cycle();
        longint edge_index;
        bit in_reset;
        bit ready;
        bit crd_ready_expected;
        credit_return_t item;

        edge_index = core_edge;
        in_reset = core_reset_next;
        core_reset_next = (core_settle[1] !== 1'b1);

        // track the core reset
        if (in_reset) begin
            if (core_run_edges > 0 || core_reset_edges == 0) begin
                core_reset_events++;
                if (core_checks)
                    $display("core reset takes effect at edge %0d", edge_index);
            end
            core_reset_edges++;
            core_run_edges = 0;
            for (int pipe = 0; pipe < PIPES; pipe++)
                for (int index = 0; index < slices[pipe].expected.size(); index++)
                    top.counter_known[{2'(pipe), slices[pipe].expected[index].data[96:91]}] = 1'b0;
            top.reset_state();

            // A return offered now transfers at the first run edge.
            if (!core_reset_next) begin
                reset_release_edge = edge_index + 1;
                first_return_edge_after_reset = -1;
            end
        end else begin
            if (core_run_edges == 0 && core_reset_edges > 0 && core_checks)
                $display("core domain runs again from edge %0d", edge_index);
            core_run_edges++;
        end

        // Step the drain model with the egr_ready of the cycle that ends here,
        // and check it against the egress register.
        drain_path.step(edge_index, in_reset, egr_ready === 1'b1);
        if (core_checks && !$isunknown(egr_valid)
            && !drain_path.observe_egress(egr_valid === 1'b1, egr_data[255:254]) && drain_path.lost_cycles == 1)
            fail($sformatf("egr_valid %b (pipe %0d) after edge %0d is not what the drain model allows",
                           egr_valid, egr_data[255:254], edge_index));

        // step the slice models with the ready flags that the drain allows
        foreach (slices[pipe]) begin
            bit [1:0] ready_list[$];
            drain_path.ready_options(pipe, ready_list);
            slices[pipe].step(edge_index, in_reset, last_input[pipe].adm_valid, last_input[pipe].adm_verdict,
                              last_input[pipe].deq_valid, last_input[pipe].deq_record, last_input[pipe].deq_time,
                              ready_list);
            check_grants(pipe, edge_index);
            if (core_checks)
                drain_path.commit(pipe, slices[pipe].ready_fits, slices[pipe].granted_banks);
            note_captures(pipe, edge_index);
        end
        if (in_reset && core_reset_edges == 5)
            core_checks = 1'b1;

        // take the egress word
        ready = egress_ready_now();
        egr_ready = ready;
        if (core_checks) begin
            if (egr_valid === 1'b1 && in_reset)
                fail($sformatf("egr_valid is 1 after edge %0d, at which the core domain was in reset", edge_index));
            if ($isunknown(egr_valid))
                fail($sformatf("egr_valid is unknown after edge %0d", edge_index));
            if (egr_valid === 1'b1 && ready)
                check_egress(egr_data, edge_index + 1);
        end
        if (window_open && egr_valid === 1'b1 && ready)
            window_transfers++;

        // Offer a credit return. The ready register is loaded one edge ahead
        // of the reset, so it is 0 exactly before the edges spent in reset.
        crd_ready_expected = !core_reset_next;
        if (core_checks && egr_crd_ready !== crd_ready_expected) begin
            if (crd_ready_faults[crd_ready_expected] == 0)
                fail($sformatf("egr_crd_ready is %b before edge %0d, at which the core domain %s",
                               egr_crd_ready, edge_index + 1, text_if(core_reset_next, "is in reset", "runs")));
            crd_ready_faults[crd_ready_expected]++;
        end
        egr_crd_valid = 1'b0;
        egr_crd_pipe = '0;
        egr_crd_cells = '0;
        if (extra_returns.size() != 0)
            item = extra_returns[0];
        else if (return_queue.size() != 0 && return_queue[0].due_edge <= edge_index + 1)
            item = return_queue[0];
        else
            item.cells = 0;
        if (item.cells != 0) begin
            egr_crd_valid = 1'b1;
            egr_crd_pipe = 2'(item.pipe);
            egr_crd_cells = 9'(item.cells);
            if (egr_crd_ready === 1'b1) begin
                if (extra_returns.size() != 0)
                    void'(extra_returns.pop_front());
                else
                    void'(return_queue.pop_front());
                slices[item.pipe].add_return(item.cells, edge_index + 1);
                top.return_count++;
                if (first_return_edge_after_reset < 0 && core_reset_events > 1) begin
                    first_return_edge_after_reset = edge_index + 1;
                    $display("first credit return after the core reset transfers at edge %0d, run edge %0d",
                             edge_index + 1, edge_index + 1 - reset_release_edge + 1);
                end
            end
        end

        // drive the next inputs
        now_time = now_time + 1;
        foreach (slices[pipe])
            drive_pipe(pipe);
        collect_messages();
    endfunction

    always @(negedge clk_core) begin
        if (!finished)
            core_cycle();
    end

    // ring clock side

    function void ring_cycle();
        bit in_reset;
        in_reset = ring_reset_next;
        ring_reset_next = (ring_settle[1] !== 1'b1);
        if (in_reset) begin
            if (ring_run_edges > 0)
                ring_reset_events++;
            ring_run_edges = 0;
            ring_reset_count++;
            if (ring_reset_count == 5)
                ring_checks = 1'b1;
            ring_first_ready_edge = -1;
        end else if (ring_run_edges < 1000000) begin
            ring_run_edges++;
        end
        if (!ring_checks)
            return;

        if (in_reset && (ring_out_valid !== 1'b0 || ring_in_ready !== 1'b0))
            fail($sformatf("ring_out_valid %b and ring_in_ready %b after a ring reset edge", ring_out_valid, ring_in_ready));
        if (ring_reset_next && ring_in_ready !== 1'b0)
            fail($sformatf("ring_in_ready is %b before ring edge %0d, at which the ring domain is in reset",
                           ring_in_ready, ring_edge + 1));
        if (!in_reset && ring_run_edges <= 3 && ring_in_ready !== 1'b0)
            fail($sformatf("ring_in_ready is 1 after only %0d ring edges out of reset", ring_run_edges));
        if (!in_reset && !ring_reset_next && ring_run_edges == 4 && ring_in_ready !== 1'b1)
            fail("ring_in_ready is still 0 after four ring edges out of reset");
        if (!in_reset && ring_in_ready === 1'b1 && ring_first_ready_edge < 0) begin
            ring_first_ready_edge = ring_run_edges;
            if (ring_reset_events > 0)
                $display("ring_in_ready is 1 after run edge %0d of the ring domain", ring_run_edges);
        end

        if (ring_out_valid === 1'b1) begin
            if (ring_outstanding && !ring_response_seen) begin
                ring_response = ring_out_data;
                ring_response_seen = 1'b1;
            end else begin
                fail($sformatf("ring output %h with no command outstanding", ring_out_data));
            end
        end else if ($isunknown(ring_out_valid)) begin
            fail("ring_out_valid is unknown");
        end else if (ring_outstanding && !ring_response_seen && ring_edge >= ring_transfer_edge
                     && ring_in_ready === 1'b1) begin
            fail("ring_in_ready is 1 while a command is outstanding");
        end
    endfunction

    always @(negedge clk_ring) begin
        if (!finished)
            ring_cycle();
    end

    function void apply_write(int node, bit [15:0] address, bit [31:0] data);
        if (node == 0)
            top.write_register(address, data);
        else
            slices[node - 1].write_register(address, data);
    endfunction

    function string node_name(int node);
        return text_if(node == 0, "top", $sformatf("slice %0d", node - 1));
    endfunction

    // judge a finished request
    function void judge_request();
        bit [31:0] expected;
        bit known;
        string what;
        what = $sformatf("%s %s %s", node_name(host_node), text_if(host_write, "write of", "read of"), host_label);
        if (host_kind == RING_RAW)
            return;
        if (host_kind == RING_ERROR) begin
            if (!host_error || host_dropped)
                fail($sformatf("%s did not end in error status", what));
            return;
        end
        if (host_kind == RING_ADJUST) begin
            slices[host_node - 1].resolve_adjust(host_adjust_id, !host_error && !host_dropped, core_edge);
            if (host_expected <= 1 && host_error != host_expected[0])
                fail($sformatf("slice %0d CREDIT_ADJUST of %0d ended with status %0d, expected %0d",
                               host_node - 1, int'(host_adjust_cells), host_error, host_expected));
            return;
        end
        if (host_error || host_dropped) begin
            fail($sformatf("%s ended in %s", what, text_if(host_dropped, "a dropped command", "error status")));
            return;
        end
        if (host_kind == RING_WRITE) begin
            apply_write(host_node, host_address, host_data);
        end else if (host_kind == RING_EXPECT) begin
            if (host_read_data !== host_expected)
                fail($sformatf("%s reads %h, expected %h", what, host_read_data, host_expected));
        end else if (host_kind == RING_MODEL) begin
            if (host_node == 0)
                expected = top.read_value(host_address, known);
            else
                expected = slices[host_node - 1].read_value(host_address, known);
            if (!known)
                $display("%s reads %h (not predicted)", what, host_read_data);
            else if (host_read_data !== expected)
                fail($sformatf("%s reads %h, model has %h", what, host_read_data, expected));
        end
    endfunction

    // Tell a top access that takes a drain bubble: SNAP_LEN and SEQ, and
    // writes of TEMPLATE_CMD and of COUNTER_CMD with a defined operation.
    function bit takes_slot(bit [15:0] address, bit write, bit [31:0] data);
        if (address[15:6] == 10'h008 || address[15:6] == 10'h00C)
            return 1'b1;
        if (write && address == TOP_TEMPLATE_CMD)
            return 1'b1;
        return write && address == TOP_COUNTER_CMD && data[9:8] != 2'd3;
    endfunction

    // Serve ring requests one at a time. A ring reset drops the outstanding
    // command, which then ends as dropped.
    initial begin : ring_host
        int resets_before;
        int waited;
        bit [53:0] command;
        host_request = 1'b0;
        forever begin
            wait (host_request);
            command = ring_command(3'(host_node), host_address, host_write, host_data);
            host_read_data = '0;
            host_error = 1'b0;
            host_dropped = 1'b0;
            host_raw = '0;
            if (host_kind == RING_ADJUST)
                slices[host_node - 1].add_adjust(host_adjust_cells, host_adjust_id);

            // present and wait for ready
            @(negedge clk_ring);
            ring_in_data = command;
            ring_in_valid = 1'b1;
            while (ring_in_ready !== 1'b1)
                @(negedge clk_ring);
            ring_outstanding = 1'b1;
            ring_response_seen = 1'b0;
            ring_transfer_edge = ring_edge + 1;
            ring_transfers++;
            slot_command = host_node == 0 && takes_slot(host_address, host_write, host_data);
            if (slot_command)
                drain_path.start_slot();
            resets_before = ring_reset_count;
            @(negedge clk_ring);
            ring_in_valid = 1'b0;
            ring_in_data = '0;

            // wait for the response
            waited = 0;
            while (!ring_response_seen && ring_reset_count == resets_before && waited < RING_TIMEOUT) begin
                @(negedge clk_ring);
                waited++;
            end
            ring_outstanding = 1'b0;
            if (slot_command && ring_response_seen && !drain_path.end_slot(ring_response[53] !== 1'b1))
                fail($sformatf("top access to %h answered, yet the drain model saw no cycle for its bubble",
                               host_address));
            else if (slot_command)
                drain_path.drop_slot(core_edge + SLOT_SETTLE);
            if (!ring_response_seen) begin
                host_dropped = 1'b1;
                if (ring_reset_count == resets_before)
                    fail($sformatf("no ring response to %h within %0d ring cycles", command, RING_TIMEOUT));
            end else begin
                host_raw = ring_response;
                host_read_data = ring_response[31:0];
                host_error = ring_response[53];
                if (host_node <= 4 && (ring_response[52] !== 1'b1 || ring_response[51] !== host_write
                                       || ring_response[47:32] !== host_address || ring_response[50:48] !== 3'd0))
                    fail($sformatf("ring response %h does not answer command %h", ring_response, command));
                if (host_node <= 4 && (host_write || host_error) && ring_response[31:0] !== 32'd0)
                    fail($sformatf("write or error response %h carries data", ring_response));
            end
            judge_request();
            host_request = 1'b0;
        end
    end

    task automatic ring_request(input int kind, input int node, input bit [15:0] address, input bit write,
                                input bit [31:0] data, input bit [31:0] expected, input string label);
        host_kind = kind;
        host_node = node;
        host_address = address;
        host_write = write;
        host_data = data;
        host_expected = expected;
        host_label = label;
        host_request = 1'b1;
        wait (!host_request);
    endtask

    // Send a raw command. The results stay in host_read_data, host_error,
    // host_dropped and host_raw.
    task automatic ring_access(input int node, input bit [15:0] address, input bit write, input bit [31:0] data);
        ring_request(RING_RAW, node, address, write, data, '0, "");
    endtask

    task automatic write_register(input int node, input bit [15:0] address, input bit [31:0] data);
        ring_request(RING_WRITE, node, address, 1'b1, data, '0, $sformatf("%h", address));
    endtask

    task automatic read_register(input int node, input bit [15:0] address, output bit [31:0] value);
        ring_request(RING_READ, node, address, 1'b0, '0, '0, $sformatf("%h", address));
        value = host_read_data;
    endtask

    task automatic expect_register(input int node, input bit [15:0] address, input bit [31:0] expected,
                                   input string label);
        ring_request(RING_EXPECT, node, address, 1'b0, '0, expected, label);
    endtask

    task automatic expect_model(input int node, input bit [15:0] address, input string label);
        ring_request(RING_MODEL, node, address, 1'b0, '0, '0, label);
    endtask

    task automatic expect_error(input int node, input bit [15:0] address, input bit write, input bit [31:0] data,
                                input string label);
        ring_request(RING_ERROR, node, address, write, data, '0, label);
    endtask

    // Adjust the credit. The model keeps the adjustment pending until its
    // response, and an expected status of 2 is not checked.
    task automatic adjust_credit(input int pipe, input int cells, input int expect_status);
        adjust_id++;
        host_adjust_id = adjust_id;
        host_adjust_cells = cells;
        ring_request(RING_ADJUST, pipe + 1, SLICE_CREDIT_ADJUST, 1'b1, 32'(cells) & 32'h1FFFF,
                     32'(expect_status), "CREDIT_ADJUST");
    endtask

    // configuration steps

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) @(negedge clk_ring);
    endtask

    function bit all_quiet();
        foreach (slices[pipe])
            if (!slices[pipe].quiet() || directed[pipe].size() != 0)
                return 1'b0;
        return return_queue.size() == 0 && extra_returns.size() == 0;
    endfunction

    // drain copies and returns
    task automatic drain(input string label);
        int waited;
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b0;
        egress_mode = 0;
        waited = 0;
        while (!all_quiet() && waited < 20000) begin
            @(negedge clk_core);
            waited++;
        end
        if (!all_quiet()) begin
            foreach (slices[pipe])
                if (slices[pipe].expected.size() != 0)
                    fail($sformatf("%s: pipe %0d still expects %0d descriptors that never left",
                                   label, pipe, slices[pipe].expected.size()));
            if (return_queue.size() != 0)
                fail($sformatf("%s: %0d credit returns not taken", label, return_queue.size()));
        end
        wait_core(RETURN_LATENCY + 4);
        $display("%s: drained at edge %0d, %0d egress words so far", label, core_edge, egress_count);
    endtask

    task automatic wait_ring_ready();
        int waited;
        waited = 0;
        while (ring_in_ready !== 1'b1 && waited < 100) begin
            @(negedge clk_ring);
            waited++;
        end
    endtask

    task automatic power_on();
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        wait_ring(4);
        #0.9;
        rst_ring_n = 1'b1;
        #1.3;
        rst_core_n = 1'b1;
        wait_ring_ready();
        wait_core(4);
        $display("run %s: out of reset at %0.1f ns", test_name, $realtime);
    endtask

    function automatic void make_template(int session, ref bit [7:0] bytes[64]);
        bit [7:0] fixed[50];
        fixed = '{8'h02, 8'h1C, 8'h73, 8'h00, 8'h10, 8'(session), 8'h02, 8'h1C, 8'h73, 8'h00, 8'h20, 8'(session),
                  8'h08, 8'h00,
                  8'h45, 8'h00, 8'h00, 8'h00, 8'h4D, 8'(session), 8'h40, 8'h00, 8'h40, 8'h2F, 8'h00, 8'h00,
                  8'h0A, 8'h00, 8'h00, 8'(session), 8'h0A, 8'h40, 8'(session), 8'h01,
                  8'h10, 8'h00, 8'h88, 8'hBE,
                  8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        foreach (fixed[index])
            bytes[index] = fixed[index];
        for (int index = 50; index < 64; index++)
            bytes[index] = 8'(session * 16 + index * 7 + 3);
    endfunction

    task automatic write_template(input int session, input bit [7:0] bytes[64]);
        for (int word = 0; word < 16; word++)
            write_register(0, TOP_TEMPLATE_STAGE + word,
                           {bytes[4 * word], bytes[4 * word + 1], bytes[4 * word + 2], bytes[4 * word + 3]});
        write_register(0, TOP_TEMPLATE_CMD, 32'h100 | session);
    endtask

    task automatic setup_session(input int session, input int snap);
        bit [7:0] bytes[64];
        make_template(session, bytes);
        write_template(session, bytes);
        write_register(0, TOP_SNAP_LEN + session, snap);
    endtask

    // write a threshold word
    task automatic write_threshold_word(input int pipe, input int word, input bit [63:0] value);
        for (int part = 0; part < 4; part++)
            write_register(pipe + 1, SLICE_THRESH_STAGE + part, value[16 * part +: 16]);
        write_register(pipe + 1, SLICE_THRESH_CMD, 32'h100 | word);
    endtask

    // write queues 0 to 15 of every slice
    task automatic setup_thresholds();
        for (int pipe = 0; pipe < PIPES; pipe++)
            for (int word = 0; word < 4; word++)
                write_threshold_word(pipe, word, {16'(0), 16'(40 + 7 * word + pipe), 16'(25 + 5 * word), 16'(12 + word)});
    endtask

    task automatic clear_counter(input int pipe, input int class_id);
        write_register(0, TOP_COUNTER_CMD, 32'h200 | {pipe[1:0], class_id[5:0]});
    endtask

    // read a copy counter
    task automatic read_counter(input int pipe, input int class_id, input bit clear, output bit [63:0] value);
        bit [31:0] low;
        bit [31:0] high;
        write_register(0, TOP_COUNTER_CMD, (clear ? 32'h100 : 32'h000) | {pipe[1:0], class_id[5:0]});
        read_register(0, TOP_COUNTER_LO, low);
        read_register(0, TOP_COUNTER_HI, high);
        value = {high, low};
    endtask

    task automatic expect_counter(input int pipe, input int class_id);
        bit [63:0] value;
        bit [63:0] expected;
        bit known;
        expected = top.counter[{pipe[1:0], class_id[5:0]}];
        known = top.counter_known[{pipe[1:0], class_id[5:0]}];
        read_counter(pipe, class_id, 1'b0, value);
        if (!known)
            $display("copy counter pipe %0d class %0d reads %0d (not predicted)", pipe, class_id, value);
        else if (value !== expected)
            fail($sformatf("copy counter pipe %0d class %0d reads %0d, model has %0d", pipe, class_id, value, expected));
    endtask

    // read back counts and credit
    task automatic check_all_counts(input string label);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            expect_model(pipe + 1, SLICE_CREDIT, "CREDIT");
            expect_model(pipe + 1, SLICE_GRANT_COUNT, "GRANT_COUNT");
            expect_model(pipe + 1, SLICE_DENY_COUNT, "DENY_COUNT");
            expect_model(pipe + 1, SLICE_HIGH_REASON_COUNT, "HIGH_REASON_COUNT");
            expect_model(pipe + 1, SLICE_RETURN_DISCARD_COUNT, "RETURN_DISCARD_COUNT");
            expect_model(pipe + 1, SLICE_CREDIT_OVERFLOW_COUNT, "CREDIT_OVERFLOW_COUNT");
        end
        expect_model(0, TOP_COPY_COUNT, "COPY_COUNT");
        expect_model(0, TOP_RETURN_COUNT, "RETURN_COUNT");
        $display("%s: counters read back", label);
    endtask

    // Clear every event counter that has counted, one at a time. Each is
    // read before its own clear, so that a clear that also hits another
    // counter shows, and read again after it. Run this only once the traffic
    // has drained.
    task automatic clear_counts(input string label);
        string cleared;
        bit known;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            cleared = "";
            for (int index = 0; index < 8; index++) begin
                bit [15:0] address;
                address = SLICE_GRANT_COUNT + 16'(index);
                if (slices[pipe].read_value(address, known) == 0)
                    continue;
                expect_model(pipe + 1, address, $sformatf("counter %h", address));
                write_register(pipe + 1, address, 32'hFFFF_FFFF);
                expect_model(pipe + 1, address, $sformatf("counter %h", address));
                cleared = {cleared, $sformatf(" %h", address)};
            end
            $display("%s: slice %0d counters cleared:%s", label, pipe, cleared);
        end
        if (top.copy_count != 0) begin
            write_register(0, TOP_COPY_COUNT, 32'h1);
            expect_model(0, TOP_COPY_COUNT, "COPY_COUNT");
        end
        if (top.return_count != 0) begin
            write_register(0, TOP_RETURN_COUNT, 32'h1);
            expect_model(0, TOP_RETURN_COUNT, "RETURN_COUNT");
        end
    endtask

    function traffic_profile basic_profile(int first_reason, int last_reason, int verdict_percent,
                                           int record_percent);
        traffic_profile shape;
        shape = new();
        shape.verdict_percent = verdict_percent;
        shape.admit_percent = 10;
        for (int reason = first_reason; reason <= last_reason; reason++)
            shape.reasons.push_back(reason);
        shape.record_percent = record_percent;
        shape.late_percent = 40;
        for (int queue = 0; queue < 16; queue++)
            shape.queues.push_back(queue);
        return shape;
    endfunction

    function void report_latency();
        $display("FIGURE grant_latency_cycles %0d", max_grant_latency);
    endfunction

    // build a verdict cycle
    function pipe_cycle_t verdict_cycle(bit [3:0] lanes, int reasons[4], int lengths[4]);
        pipe_cycle_t cycle;
        cycle = idle_cycle();
        for (int lane = 0; lane < 4; lane++) begin
            if (!lanes[lane])
                continue;
            cycle.adm_valid[lane] = 1'b1;
            cycle.adm_verdict[96 * lane +: 96] = make_verdict(24'(traffic_random.next()), 16'(lengths[lane]),
                                                              10'(traffic_random.range(0, 1023)),
                                                              6'(reasons[lane]), now_time - 40'd100);
        end
        return cycle;
    endfunction

    // Build a record cycle. A negative sojourn leaves its lane idle.
    function pipe_cycle_t record_cycle(bit [39:0] time_now, int queues[2], longint sojourns[2], int lengths[2]);
        pipe_cycle_t cycle;
        cycle = idle_cycle();
        cycle.own_time = 1'b1;
        cycle.deq_time = time_now;
        for (int lane = 0; lane < 2; lane++) begin
            if (sojourns[lane] < 0)
                continue;
            cycle.deq_valid[lane] = 1'b1;
            cycle.deq_record[90 * lane +: 90] = make_record(24'(traffic_random.next()), 16'(lengths[lane]),
                                                            10'(queues[lane]), time_now - 40'(sojourns[lane]));
        end
        return cycle;
    endfunction

    task automatic wait_directed();
        bit busy;
        busy = 1'b1;
        while (busy) begin
            @(negedge clk_core);
            busy = 1'b0;
            foreach (directed[pipe])
                if (directed[pipe].size() != 0)
                    busy = 1'b1;
        end
        wait_core(8);
    endtask

    // run sustained traffic on every sampler
    task automatic run_workload();
        int rate;
        int measured;
        realtime traffic_start;

        $display("run workload: configuring");
        setup_thresholds();
        for (int session = 0; session < 4; session++)
            setup_session(session, 64 + 300 * session);
        write_register(0, TOP_SEQ + 2, 32'hFFFF_FFF0);
        for (int class_id = 1; class_id <= 12; class_id++)
            write_register(0, TOP_SESSION_MAP + class_id, class_id % 4);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            for (int class_id = 0; class_id < SAMPLED_CLASSES; class_id++) begin
                rate = (class_id == 0) ? 12 : traffic_random.range(10, 13);
                write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, rate);
            end
            write_register(pipe + 1, SLICE_CONTROL, 32'h102);
            adjust_credit(pipe, 20000, 0);
            clear_counter(pipe, 0);
            clear_counter(pipe, 5 + pipe);
        end

        $display("run workload: traffic on all four pipes");
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            profile[pipe] = basic_profile(1, 63, 100, 100);
            profile[pipe].min_length = 60;
            profile[pipe].max_length = 1400;
            profile[pipe].late_percent = 30;
            traffic_on[pipe] = 1'b1;
        end
        returns_on = 1'b1;
        return_delay = 24;
        traffic_start = $realtime;
        $display("FIGURE traffic_start_ns %0d", int'(traffic_start));

        // fill the mirror queues first
        egress_mode = 1;
        wait_core(160);
        egress_mode = 0;

        // measure 1,000 loaded cycles
        measured = -1;
        for (int attempt = 0; attempt < 4 && measured < 0; attempt++) begin
            bit loaded;
            loaded = 1'b0;
            while (!loaded) begin
                @(negedge clk_core);
                loaded = 1'b1;
                foreach (slices[pipe])
                    if (slices[pipe].expected.size() < 40)
                        loaded = 1'b0;
            end
            window_transfers = 0;
            window_open = 1'b1;
            rotation_errors = 0;
            rotation_check = 1'b1;
            last_egress_pipe = -1;
            for (int cycle = 0; cycle < 1000; cycle++) begin
                @(negedge clk_core);
                foreach (slices[pipe])
                    if (slices[pipe].expected.size() < 20)
                        loaded = 1'b0;
            end
            window_open = 1'b0;
            rotation_check = 1'b0;
            if (loaded)
                measured = window_transfers;
            else
                $display("run workload: a mirror queue ran low, measuring again");
        end
        if (measured < 0) begin
            fail("run workload: the mirror queues never stayed loaded for 1,000 cycles");
            measured = 0;
        end
        $display("FIGURE egress_per_kcycle %0d", measured);
        if (measured != 1000)
            fail($sformatf("egress carried %0d words in 1,000 loaded cycles", measured));
        if (rotation_errors != 0)
            fail($sformatf("round-robin order broken %0d times while all slices were loaded", rotation_errors));
        rotation_check = 1'b0;

        wait_core(1200);
        $display("FIGURE traffic_end_ns %0d", int'($realtime));
        drain("run workload");
        check_all_counts("run workload");
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            expect_counter(pipe, 0);
            expect_counter(pipe, 5 + pipe);
        end
        for (int session = 0; session < 4; session++)
            expect_model(0, TOP_SEQ + session, $sformatf("SEQ[%0d]", session));
    endtask

    // check the deflect arbiter
    task automatic run_arbiter();
        int reasons[4];
        int lengths[4];
        int queues[2];
        longint sojourns[2];
        int record_lengths[2];
        int negative_cycles;
        bit [31:0] value;

        $display("run arbiter: configuring");
        setup_thresholds();
        setup_session(0, 512);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            for (int class_id = 0; class_id <= 4; class_id++)
                write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, 1);
            write_register(pipe + 1, SLICE_CONTROL, 32'h100);
        end
        adjust_credit(0, 1000, 0);

        // rotate over six candidates
        $display("run arbiter: rotation over six lanes");
        reasons = '{1, 2, 3, 4};
        lengths = '{100, 200, 300, 400};
        queues = '{2, 6};
        sojourns = '{1000, 1000};
        record_lengths = '{64, 600};
        for (int cycle = 0; cycle < 6; cycle++) begin
            pipe_cycle_t both;
            both = record_cycle(now_time, queues, sojourns, record_lengths);
            both.adm_valid = 4'hF;
            both.adm_verdict = verdict_cycle(4'hF, reasons, lengths).adm_verdict;
            directed[0].push_back(both);
        end
        wait_directed();

        // skip candidates that do not fit
        $display("run arbiter: candidates larger than the credit");
        expect_model(1, SLICE_CREDIT, "CREDIT");
        adjust_credit(0, 9 - slices[0].credit, 0);
        expect_register(1, SLICE_CREDIT, 32'd9, "CREDIT");
        lengths = '{1500, 700, 800, 400};
        directed[0].push_back(verdict_cycle(4'hF, reasons, lengths));
        directed[0].push_back(idle_cycle());
        lengths = '{256, 257, 2000, 1};
        directed[0].push_back(verdict_cycle(4'hF, reasons, lengths));
        wait_directed();
        expect_model(1, SLICE_CREDIT, "CREDIT");
        adjust_credit(0, 200, 0);

        // Alternate banks with single grants, then pairs. The bank of a grant
        // shows in ECC_LAST_SLOT after a double error.
        $display("run arbiter: bank alternation with single grants then pairs");
        lengths = '{64, 64, 64, 64};
        for (int round = 0; round < 3; round++) begin
            directed[0].push_back(verdict_cycle(4'b0001, reasons, lengths));
            wait_directed();
            write_register(1, SLICE_ECC_INJECT, 32'h8281);
            directed[0].push_back(verdict_cycle(4'b0110, reasons, lengths));
            wait_directed();
            drain("run arbiter");
            read_register(1, SLICE_ECC_LAST_SLOT, value);
            if (value[7] !== 1'(slices[0].last_bank) || value[31:8] !== 0)
                fail($sformatf("ECC_LAST_SLOT %h is not in bank %0d", value, slices[0].last_bank));
            if (round == 1) begin
                directed[0].push_back(verdict_cycle(4'b0001, reasons, lengths));
                wait_directed();
            end
        end
        drain("run arbiter");
        expect_model(1, SLICE_CREDIT, "CREDIT");
        adjust_credit(0, 1000 - slices[0].credit, 0);

        // remove credit below zero in traffic
        $display("run arbiter: credit taken below zero during traffic");
        returns_on = 1'b1;
        return_delay = 20;
        adjust_credit(1, 48, 0);
        profile[1] = basic_profile(1, 4, 60, 30);
        profile[1].min_length = 64;
        profile[1].max_length = 700;
        traffic_on[1] = 1'b1;
        profile[2] = basic_profile(1, 4, 50, 50);
        profile[2].max_length = 3000;
        adjust_credit(2, 40, 0);
        traffic_on[2] = 1'b1;
        wait_core(300);
        adjust_credit(1, -(48 + 90), 0);
        negative_cycles = 0;
        for (int cycle = 0; cycle < 600; cycle++) begin
            @(negedge clk_core);
            if (slices[1].credit < 0 && slices[1].pending.size() == 0) begin
                negative_cycles++;
            end
        end
        $display("run arbiter: credit below zero for %0d cycles", negative_cycles);
        if (negative_cycles == 0)
            fail("credit never went below zero");
        drain("run arbiter");
        expect_model(2, SLICE_CREDIT, "CREDIT");
        adjust_credit(1, 48 + 90, 0);
        expect_register(2, SLICE_CREDIT, 32'd48, "CREDIT");

        // load small pools on every pipe
        $display("run arbiter: four pipes against small pools");
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            profile[pipe] = basic_profile(1, 4, 70, 60);
            profile[pipe].max_length = 2500;
            traffic_on[pipe] = 1'b1;
        end
        adjust_credit(0, 30 - slices[0].credit, 0);
        adjust_credit(3, 25, 0);
        wait_core(1500);
        drain("run arbiter");
        check_all_counts("run arbiter");

        // Offer every single lane and every pair of lanes. The credit sits
        // between 512 and 1023, so each outcome's credit update carries bit 9.
        $display("run arbiter: every single lane and pair of lanes at a credit near 700");
        for (int pipe = 0; pipe < PIPES; pipe++)
            adjust_credit(pipe, 700 - slices[pipe].credit, 0);
        reasons = '{1, 2, 3, 4};
        lengths = '{64, 64, 64, 64};
        record_lengths = '{64, 64};
        queues = '{2, 6};
        for (int first = 0; first < LANES; first++) begin
            for (int second = first; second < LANES; second++) begin
                bit [5:0] lanes;
                lanes = 6'((1 << first) | (1 << second));
                for (int pipe = 0; pipe < PIPES; pipe++) begin
                    pipe_cycle_t cycle;
                    for (int lane = 0; lane < 2; lane++)
                        sojourns[lane] = lanes[4 + lane] ? choose_sojourn(pipe, queues[lane], 1'b1) : -1;
                    cycle = record_cycle(now_time + 40'(directed[pipe].size()), queues, sojourns, record_lengths);
                    cycle.adm_valid = lanes[3:0];
                    cycle.adm_verdict = verdict_cycle(lanes[3:0], reasons, lengths).adm_verdict;
                    directed[pipe].push_back(cycle);
                end
            end
        end
        wait_directed();
        drain("run arbiter");
        check_all_counts("run arbiter");
        clear_counts("run arbiter");
    endtask

    // run random traffic and stalls
    task automatic run_random();
        int rate;
        bit [63:0] value;
        $display("run random: seed %0d", seed);
        setup_thresholds();
        for (int session = 0; session < 3; session++)
            setup_session(session, traffic_random.range(0, 3000));
        for (int class_id = 1; class_id <= 9; class_id++)
            write_register(0, TOP_SESSION_MAP + class_id, traffic_random.range(0, 2));
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            for (int class_id = 0; class_id <= 9; class_id++) begin
                rate = traffic_random.range(0, 4);
                if (rate != 0)
                    write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, rate);
            end
            write_register(pipe + 1, SLICE_CONTROL, 32'h100 | traffic_random.range(0, 3));
            adjust_credit(pipe, traffic_random.range(8, 200), 0);
            profile[pipe] = basic_profile(1, 12, traffic_random.range(20, 80), traffic_random.range(20, 90));
            profile[pipe].max_length = traffic_random.range(256, 9000);
            clear_counter(pipe, 0);
            clear_counter(pipe, 3);
        end
        returns_on = 1'b1;
        return_delay = traffic_random.range(5, 60);
        egress_mode = 2;
        egress_percent = 70;
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b1;
        for (int phase = 0; phase < 4; phase++) begin
            wait_core(500);
            read_counter(traffic_random.range(0, 3), 3, 1'b0, value);
            adjust_credit(phase, traffic_random.range(-30, 60), 2);
            egress_percent = traffic_random.range(40, 100);
        end
        drain("run random");
        check_all_counts("run random");
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            expect_counter(pipe, 0);
            expect_counter(pipe, 3);
        end
        for (int session = 0; session < 3; session++)
            expect_model(0, TOP_SEQ + session, $sformatf("SEQ[%0d]", session));
        clear_counts("run random");
    endtask

    // configure traffic for the reset runs
    task automatic configure_traffic(input int pool);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            for (int class_id = 0; class_id <= 6; class_id++)
                write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, 1 + class_id % 3);
            write_register(pipe + 1, SLICE_CONTROL, 32'h101);
            adjust_credit(pipe, pool, 0);
            profile[pipe] = basic_profile(1, 6, 60, 50);
            profile[pipe].max_length = 1200;
        end
        write_register(0, TOP_SNAP_LEN, 256);
        write_register(0, TOP_SESSION_MAP + 4, 1);
        write_register(0, TOP_SNAP_LEN + 1, 1024);
    endtask

    // offer a return that waits through the reset
    task automatic offer_return(input int pipe, input int cells);
        credit_return_t item;
        item.pipe = pipe;
        item.cells = cells;
        item.due_edge = 0;
        extra_returns.push_back(item);
    endtask

    task automatic expect_first_return(input string label);
        if (first_return_edge_after_reset != reset_release_edge)
            fail($sformatf("%s: the waiting credit return transfers at edge %0d, the core domain runs from edge %0d",
                           label, first_return_edge_after_reset, reset_release_edge));
    endtask

    // reset the core domain in traffic
    task automatic run_core_reset();
        bit [7:0] bytes[64];
        bit [31:0] value;
        bit [31:0] read_data;
        bit error;
        int attempts;
        realtime transfer_time;
        realtime pulse_time;
        realtime response_time;

        $display("run core_reset: configuring");
        setup_thresholds();
        make_template(0, bytes);
        write_template(0, bytes);
        make_template(1, bytes);
        write_template(1, bytes);
        configure_traffic(300);
        returns_on = 1'b1;
        return_delay = 40;
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b1;
        wait_core(700);

        // pulse the core reset in traffic
        $display("run core_reset: core reset during traffic");
        #0.23;
        rst_core_n = 1'b0;
        wait_core(6);
        offer_return(0, 3);

        // High reasons are counted with every rate at 0, so these show the
        // first edge at which each slice takes verdicts again.
        for (int pipe = 0; pipe < PIPES; pipe++)
            for (int cycle = 0; cycle < 16; cycle++)
                directed[pipe].push_back(verdict_cycle(4'hF, '{50, 51 + pipe, 63, 48}, '{64, 64, 64, 64}));
        #0.31;
        rst_core_n = 1'b1;
        wait_core(12);
        expect_first_return("run core_reset");

        // The first command may still meet the reset flag in the ring domain,
        // so it is retried.
        attempts = 0;
        error = 1'b1;
        while (error && attempts < 4) begin
            ring_access(1, SLICE_CREDIT, 1'b0, 32'd0);
            error = host_error;
            read_data = host_read_data;
            attempts++;
        end
        if (error)
            fail("ring commands still end in error after the core reset");
        else if (read_data !== 32'd0)
            fail($sformatf("CREDIT reads %h right after the core reset", read_data));
        $display("run core_reset: first ring command after the reset took %0d attempts", attempts);

        // discard returns from before the reset
        while (return_queue.size() != 0)
            wait_core(10);
        wait_core(RETURN_LATENCY + 4);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            expect_model(pipe + 1, SLICE_CREDIT, "CREDIT");
            expect_model(pipe + 1, SLICE_CONTROL, "CONTROL");
            expect_model(pipe + 1, SLICE_RETURN_DISCARD_COUNT, "RETURN_DISCARD_COUNT");
            expect_model(pipe + 1, SLICE_HIGH_REASON_COUNT, "HIGH_REASON_COUNT");
        end
        expect_model(0, TOP_RETURN_COUNT, "RETURN_COUNT");
        expect_model(0, TOP_COPY_COUNT, "COPY_COUNT");

        // read back the configuration written before the reset
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            for (int class_id = 0; class_id <= 6; class_id++)
                expect_model(pipe + 1, SLICE_SAMPLER_RATE + class_id, $sformatf("SAMPLER_RATE[%0d]", class_id));
            for (int part = 0; part < 4; part++)
                expect_model(pipe + 1, SLICE_THRESH_STAGE + part, $sformatf("THRESH_STAGE[%0d]", part));
            expect_model(pipe + 1, SLICE_ECC_INJECT, "ECC_INJECT");
        end
        expect_model(0, TOP_SESSION_MAP + 4, "SESSION_MAP[4]");
        for (int session = 0; session < 2; session++) begin
            expect_model(0, TOP_SNAP_LEN + session, $sformatf("SNAP_LEN[%0d]", session));
            expect_model(0, TOP_SEQ + session, $sformatf("SEQ[%0d]", session));
        end
        for (int index = 0; index < 16; index++)
            expect_model(0, TOP_TEMPLATE_STAGE + index, $sformatf("TEMPLATE_STAGE[%0d]", index));

        // restart as software would
        $display("run core_reset: return enable and full pool after the reset");
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b0;
        wait_core(8);
        configure_traffic(300);
        for (int pipe = 0; pipe < PIPES; pipe++)
            expect_register(pipe + 1, SLICE_CREDIT, 32'd300, "CREDIT");
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b1;
        wait_core(800);
        drain("run core_reset");
        check_all_counts("run core_reset");

        // pulse the reset during ring writes
        $display("run core_reset: core reset pulses during ring writes");
        for (int trial = 0; trial < 12; trial++) begin
            int node;
            bit [15:0] address;
            bit [31:0] data;
            int delay_ticks;
            node = (trial % 2 == 0) ? 0 : 3;
            address = (node == 0) ? TOP_SNAP_LEN + 9 : SLICE_SAMPLER_RATE + 33;
            data = 32'h0ABC + trial;
            delay_ticks = 1 + 3 * trial;
            fork
                begin
                    ring_access(node, address, 1'b1, data);
                    error = host_error;
                    response_time = $realtime;
                end
                begin
                    int start;
                    start = ring_transfers;
                    while (ring_transfers == start)
                        @(negedge clk_core);
                    transfer_time = $realtime;
                    repeat (delay_ticks)
                        @(negedge clk_core);
                    #0.13;
                    pulse_time = $realtime;
                    rst_core_n = 1'b0;
                    #0.4;
                    rst_core_n = 1'b1;
                end
            join
            wait_ring(4);
            read_register(node, address, value);
            if (error && value !== 32'd0)
                fail($sformatf("%s write of %h to %h: presented at %0.1f ns, core reset pulse at %0.1f ns, error response at %0.1f ns, yet reads %h after the reset",
                               node_name(node), data, address, transfer_time, pulse_time, response_time, value));
            if (!error && value !== 32'd0 && value !== data)
                fail($sformatf("write after a core reset pulse reads %h", value));
            wait_ring(30);
            read_register(node, address, read_data);
            if (read_data !== value)
                fail($sformatf("register changed from %h to %h after the core reset pulse", value, read_data));
            $display("run core_reset: pulse %0d core cycles after the transfer, status %0d, value %h",
                     delay_ticks, error, value);
        end

        // hold the reset during commands
        $display("run core_reset: commands while the core reset is held");
        rst_core_n = 1'b0;
        wait_core(10);
        for (int node = 0; node <= 4; node++)
            expect_error(node, SLICE_ID, 1'b0, 32'd0, "ID during a core reset");
        expect_error(2, SLICE_CONTROL, 1'b1, 32'h101, "CONTROL during a core reset");
        offer_return(2, 5);
        #0.37;
        rst_core_n = 1'b1;
        wait_ring(4);
        expect_first_return("run core_reset");
        expect_register(2, SLICE_CONTROL, 32'd0, "CONTROL");

        // run traffic after the pulses
        configure_traffic(200);
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b1;
        wait_core(600);
        drain("run core_reset");
        check_all_counts("run core_reset");
        slow_core_pulses();
    endtask

    // Slow the core clock below the ring clock and pulse the core reset
    // shortly before a ring write. The reset rules of the specification no
    // longer hold at this ratio, so only the outcome is left open: every
    // command must still be answered, and the ring must serve the next one.
    task automatic slow_core_pulses();
        real normal_period;
        normal_period = period_ns;
        $display("run core_reset: core reset pulses before ring writes with clk_core at 12 ns");
        period_ns = 12.0;
        wait_core(4);
        for (int trial = 0; trial < 16; trial++) begin
            int node;
            node = (trial % 2 == 0) ? 4 : 1;
            wait_ring(2);
            #0.3;
            rst_core_n = 1'b0;
            #0.4;
            rst_core_n = 1'b1;
            #(2.5 * (trial / 2));
            ring_access(node, SLICE_SAMPLER_RATE + 30, 1'b1, 32'd7 + trial);
            $display("run core_reset: write %0.1f ns after the pulse ends with status %0d", 2.5 * (trial / 2), host_error);
            wait_core(40);
            ring_access(node, SLICE_ID, 1'b0, 32'd0);
            if (host_error || host_dropped || host_read_data !== SLICE_ID_VALUE)
                fail($sformatf("slice %0d reads ID as %h with status %0d after a core reset at a slow core clock",
                               node - 1, host_read_data, host_error));
        end
        period_ns = normal_period;
        wait_core(8);
    endtask

    task automatic pulse_ring_reset();
        rst_ring_n = 1'b0;
        repeat (3)
            @(negedge clk_ring);
        #1.1;
        rst_ring_n = 1'b1;
    endtask

    // reset the ring domain in traffic
    task automatic run_ring_reset();
        bit [31:0] value;
        bit [31:0] later;
        bit dropped;

        $display("run ring_reset: configuring");
        setup_thresholds();
        setup_session(0, 300);
        setup_session(1, 1024);
        configure_traffic(400);
        returns_on = 1'b1;
        return_delay = 16;
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b1;
        wait_core(300);

        for (int trial = 0; trial < 7; trial++) begin
            int node;
            bit [15:0] address;
            bit [31:0] data;
            bit [31:0] previous;
            node = (trial % 2 == 0) ? 4 : 0;
            address = (node == 0) ? TOP_SNAP_LEN + 40 : SLICE_SAMPLER_RATE + 40;
            read_register(node, address, previous);
            data = 32'h100 + 16 * trial;
            fork
                begin
                    ring_access(node, address, 1'b1, data);
                    dropped = host_dropped;
                end
                begin
                    int start;
                    start = ring_transfers;
                    while (ring_transfers == start)
                        @(negedge clk_ring);
                    repeat (trial)
                        @(negedge clk_ring);
                    #0.8;
                    pulse_ring_reset();
                end
            join

            // The next command waits with valid high and transfers in the first
            // cycle that ring_in_ready allows.
            ring_access(node, address, 1'b0, 32'd0);
            value = host_read_data;
            if (host_error || host_dropped)
                fail("first ring command after the ring reset failed");
            if (value !== previous && value !== data)
                fail($sformatf("register reads %h after a ring reset during its write (%h before, %h written)",
                               value, previous, data));
            wait_ring(20);
            read_register(node, address, later);
            if (later !== value)
                fail($sformatf("register changed from %h to %h after the ring reset", value, later));
            apply_write(node, address, value);
            $display("run ring_reset: reset %0d ring cycles after the transfer, %s, reads %h",
                     trial, text_if(dropped, "dropped", "answered"), value);
        end

        // Reset the ring domain while slice 3 works on a zero credit
        // adjustment, which answers three core cycles after it starts. The
        // reset moves by half a nanosecond from trial to trial, counted from
        // when the command is presented.
        for (int trial = 0; trial < 12; trial++) begin
            fork
                ring_access(4, SLICE_CREDIT_ADJUST, 1'b1, 32'd0);
                begin
                    wait (ring_in_valid === 1'b1);
                    #(14.0 + 0.5 * trial);
                    pulse_ring_reset();
                end
            join
            ring_access(4, SLICE_CREDIT, 1'b0, 32'd0);
            if (host_error || host_dropped)
                fail("slice 3 does not answer after a ring reset during a credit adjustment");
        end

        // Pulse the ring reset just before a copy counter read or a template
        // read reaches the top node, so that the request falls while the
        // access is still under way.
        for (int trial = 0; trial < 12; trial++) begin
            bit [15:0] address;
            address = (trial % 2 == 0) ? TOP_COUNTER_CMD : TOP_TEMPLATE_CMD;
            @(negedge clk_ring);
            fork
                begin
                    #0.1;
                    ring_access(0, address, 1'b1, (trial % 2 == 0) ? 32'h0000_00E8 : 32'h0000_0000);
                end
                begin
                    #(0.4 * (trial / 2));
                    pulse_ring_reset();
                end
            join
            ring_access(0, TOP_ID, 1'b0, 32'd0);
            if (host_error || host_dropped || host_read_data !== TOP_ID_VALUE)
                fail($sformatf("the top does not answer after a ring reset during an access to %h", address));
        end

        // read every node's ID
        for (int node = 0; node <= 4; node++)
            expect_model(node, SLICE_ID, "ID");
        wait_core(200);
        drain("run ring_reset");
        check_all_counts("run ring_reset");
    endtask

    // inject single and double errors
    task automatic run_ecc();
        int reasons[4];
        int lengths[4];
        bit [31:0] value;
        bit [15:0] cases[$];
        int pool;

        $display("run ecc: configuring");
        setup_thresholds();
        setup_session(0, 128);
        setup_session(1, 4000);
        write_register(0, TOP_SESSION_MAP + 7, 1);
        write_register(2, SLICE_SAMPLER_RATE + 7, 1);
        write_register(2, SLICE_CONTROL, 32'h100);
        pool = 200;
        adjust_credit(1, pool, 0);
        clear_counter(1, 7);
        clear_counter(1, 7 ^ 18);
        clear_counter(1, 7 ^ 1);
        returns_on = 1'b1;
        return_delay = 10;

        // list the injected bit pairs
        cases = '{16'h0085, 16'h00F7, 16'h00FA, 16'h00FF, 16'h0078, 16'h00F8, 16'hBC83,
                  16'hDF5C, 16'hDFDC, 16'hF8DB, 16'h9F9E, 16'h7F05, 16'hBDB7};
        reasons = '{7, 7, 7, 7};
        foreach (cases[index]) begin
            write_register(2, SLICE_ECC_INJECT, cases[index]);
            expect_register(2, SLICE_ECC_INJECT, cases[index], "ECC_INJECT");
            lengths = '{traffic_random.range(64, 3000), 64, 64, 64};
            directed[1].push_back(verdict_cycle(4'b0001, reasons, lengths));
            wait_directed();
            drain("run ecc");
            expect_model(2, SLICE_ECC_INJECT, "ECC_INJECT");
            if (cases[index][15]) begin
                read_register(2, SLICE_ECC_LAST_SLOT, value);
                if (value[7] !== 1'(slices[1].last_bank) || value[31:8] !== 0)
                    fail($sformatf("ECC_LAST_SLOT %h is not in bank %0d", value, slices[1].last_bank));
                for (int part = 0; part < 4; part++)
                    expect_model(2, SLICE_ECC_LAST_RAW + part, $sformatf("ECC_LAST_RAW[%0d]", part));
            end
            $display("run ecc: inject %h done", cases[index]);
        end

        // inject into the first of a pair
        lengths = '{64, 64, 64, 64};
        write_register(2, SLICE_ECC_INJECT, 16'h8C8B);
        directed[1].push_back(verdict_cycle(4'b0101, reasons, lengths));
        wait_directed();
        drain("run ecc");
        expect_model(2, SLICE_ECC_LAST_RAW, "ECC_LAST_RAW[0]");

        expect_model(2, SLICE_ECC_CORRECTED_COUNT, "ECC_CORRECTED_COUNT");
        expect_model(2, SLICE_ECC_UNCORRECTABLE_COUNT, "ECC_UNCORRECTABLE_COUNT");
        expect_counter(1, 7);
        expect_counter(1, 7 ^ 18);
        expect_counter(1, 7 ^ 1);

        // restore the credit of kept copies
        expect_model(2, SLICE_CREDIT, "CREDIT");
        adjust_credit(1, pool - slices[1].credit, 0);
        expect_register(2, SLICE_CREDIT, pool, "CREDIT");
        write_register(2, SLICE_ECC_CORRECTED_COUNT, 0);
        expect_register(2, SLICE_ECC_CORRECTED_COUNT, 0, "ECC_CORRECTED_COUNT");

        // one single and one double error in each other slice
        lengths = '{64, 64, 64, 64};
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            if (pipe == 1)
                continue;
            $display("run ecc: single and double error in slice %0d", pipe);
            write_register(pipe + 1, SLICE_SAMPLER_RATE + 7, 1);
            write_register(pipe + 1, SLICE_CONTROL, 32'h100);
            adjust_credit(pipe, 20, 0);
            write_register(pipe + 1, SLICE_ECC_INJECT, 16'h0085 + 16'(pipe));
            directed[pipe].push_back(verdict_cycle(4'b0001, reasons, lengths));
            wait_directed();
            write_register(pipe + 1, SLICE_ECC_INJECT, 16'hF8DB - 16'(pipe));
            directed[pipe].push_back(verdict_cycle(4'b0010, reasons, lengths));
            wait_directed();
            drain("run ecc");
            expect_model(pipe + 1, SLICE_ECC_CORRECTED_COUNT, "ECC_CORRECTED_COUNT");
            expect_model(pipe + 1, SLICE_ECC_UNCORRECTABLE_COUNT, "ECC_UNCORRECTABLE_COUNT");
            for (int part = 0; part < 4; part++)
                expect_model(pipe + 1, SLICE_ECC_LAST_RAW + part, $sformatf("ECC_LAST_RAW[%0d]", part));
        end
        check_all_counts("run ecc");
        clear_counts("run ecc");
    endtask

    // check the register map and counters
    task automatic run_counters();
        int reasons[4];
        int lengths[4];
        bit [53:0] raw;
        bit [63:0] count;
        longint total;
        longint first_count;
        longint sum;

        $display("run counters: register map");
        expect_register(0, TOP_ID, TOP_ID_VALUE, "ID");
        for (int node = 1; node <= 4; node++)
            expect_register(node, SLICE_ID, SLICE_ID_VALUE, "ID");
        write_register(3, SLICE_CONTROL, 32'hFFFF_FFFF);
        expect_register(3, SLICE_CONTROL, 32'h0000_010F, "CONTROL");
        write_register(3, SLICE_CONTROL, 32'h0);
        write_register(3, SLICE_SAMPLER_RATE + SAMPLED_CLASSES - 1, 32'h1234_5678);
        expect_register(3, SLICE_SAMPLER_RATE + SAMPLED_CLASSES - 1, 32'h5678, "last SAMPLER_RATE");
        write_register(3, SLICE_SAMPLER_RATE + SAMPLED_CLASSES - 1, 0);
        write_register(3, SLICE_THRESH_STAGE + 3, 32'hFFFF_ABCD);
        expect_register(3, SLICE_THRESH_STAGE + 3, 32'hABCD, "THRESH_STAGE[3]");
        write_register(0, TOP_SESSION_MAP + 63, 32'hFF);
        expect_register(0, TOP_SESSION_MAP + 63, 32'h3F, "SESSION_MAP[63]");
        write_register(0, TOP_SESSION_MAP + 63, 0);
        write_register(0, TOP_SNAP_LEN + 63, 32'h0001_FFFF);
        expect_register(0, TOP_SNAP_LEN + 63, 32'hFFFF, "SNAP_LEN[63]");
        write_register(0, TOP_SEQ + 63, 32'hDEAD_BEEF);
        expect_register(0, TOP_SEQ + 63, 32'hDEAD_BEEF, "SEQ[63]");
        expect_error(0, TOP_ID, 1'b1, 32'h1, "write of ID");
        expect_error(2, SLICE_ID, 1'b1, 32'h1, "write of ID");
        expect_error(2, SLICE_CREDIT, 1'b1, 32'h5, "write of CREDIT");
        expect_error(2, SLICE_CREDIT_ADJUST, 1'b0, 32'h0, "read of CREDIT_ADJUST");
        expect_error(2, SLICE_ECC_LAST_SLOT, 1'b1, 32'h0, "write of ECC_LAST_SLOT");
        expect_error(2, SLICE_ECC_LAST_RAW + 2, 1'b1, 32'h0, "write of ECC_LAST_RAW");
        expect_error(2, SLICE_THRESH_CMD, 1'b0, 32'h0, "read of THRESH_CMD");
        expect_error(2, 16'h0006, 1'b0, 32'h0, "read of unmapped 0x0006");
        expect_error(2, 16'h0018, 1'b1, 32'h1, "write of unmapped 0x0018");
        expect_error(2, SLICE_SAMPLER_RATE + SAMPLED_CLASSES, 1'b0, 32'h0, "read of SAMPLER_RATE beyond the classes");
        expect_error(0, TOP_TEMPLATE_CMD, 1'b0, 32'h0, "read of TEMPLATE_CMD");
        expect_error(0, TOP_COUNTER_CMD, 1'b0, 32'h0, "read of COUNTER_CMD");
        expect_error(0, TOP_COUNTER_LO, 1'b1, 32'h0, "write of COUNTER_LO");
        expect_error(0, TOP_COUNTER_CMD, 1'b1, 32'h309, "COUNTER_CMD mode 3");
        expect_error(0, 16'h0001, 1'b0, 32'h0, "read of unmapped 0x0001");
        expect_error(0, 16'h0600, 1'b1, 32'h0, "write of unmapped 0x0600");
        expect_register(2, SLICE_CREDIT, 32'd0, "CREDIT");

        // send a command past every node
        ring_access(6, SLICE_CONTROL, 1'b1, 32'h0000_0103);
        raw = host_raw;
        if (host_dropped || raw[52] !== 1'b0 || raw[50:48] !== 3'd1 || raw[31:0] !== 32'h103
            || raw[47:32] !== SLICE_CONTROL)
            fail($sformatf("command with hop count 6 came back as %h", raw));
        for (int node = 1; node <= 4; node++)
            expect_register(node, SLICE_CONTROL, 32'd0, "CONTROL");

        // read counters during back-to-back copies
        $display("run counters: counter reads and clears during back-to-back copies");
        setup_thresholds();
        setup_session(0, 96);
        write_register(3, SLICE_SAMPLER_RATE + 9, 1);
        write_register(3, SLICE_CONTROL, 32'h100);
        adjust_credit(2, 4000, 0);
        clear_counter(2, 9);
        clear_counter(2, 10);
        reasons = '{9, 9, 9, 9};
        lengths = '{100, 100, 100, 100};
        for (int cycle = 0; cycle < 110; cycle++)
            directed[2].push_back(verdict_cycle(4'hF, reasons, lengths));
        first_count = egress_by_pipe[2];
        wait_core(30);
        sum = 0;
        for (int access = 0; access < 4; access++) begin
            longint low_bound;
            longint high_bound;
            low_bound = egress_by_pipe[2] - first_count;
            read_counter(2, 9, 1'b1, count);
            high_bound = egress_by_pipe[2] - first_count + 16;
            sum += count;
            if (sum < low_bound || sum > high_bound)
                fail($sformatf("counter read and clear gives %0d copies in all, egress saw %0d to %0d",
                               sum, low_bound, high_bound - 16));
            $display("run counters: read and clear %0d gives %0d (egress %0d)", access, count, egress_by_pipe[2] - first_count);
        end
        wait_directed();
        drain("run counters");
        read_counter(2, 9, 1'b1, count);
        sum += count;
        total = egress_by_pipe[2] - first_count;
        if (sum != total)
            fail($sformatf("copy counter reads add up to %0d, %0d copies left", sum, total));
        $display("run counters: %0d copies, counted %0d", total, sum);
        top.counter[{2'd2, 6'd9}] = 0;

        // alternate two counters
        reasons = '{9, 10, 9, 10};
        write_register(3, SLICE_SAMPLER_RATE + 10, 1);
        for (int cycle = 0; cycle < 20; cycle++)
            directed[2].push_back(verdict_cycle(4'hF, reasons, lengths));
        wait_directed();
        drain("run counters");
        expect_counter(2, 9);
        expect_counter(2, 10);
        clear_counter(2, 10);
        expect_counter(2, 10);

        // clear counters by write
        write_register(3, SLICE_GRANT_COUNT, 32'h1234);
        expect_model(3, SLICE_GRANT_COUNT, "GRANT_COUNT");
        check_all_counts("run counters");
        write_register(0, TOP_COPY_COUNT, 0);
        expect_register(0, TOP_COPY_COUNT, 0, "COPY_COUNT");

        sweep_registers();
        sweep_aliases();
        sweep_sequences();
    endtask

    // Give every read-write register a value of its own and read them all
    // back, then once more after a core reset. The second pass also reads
    // each sequence number at another cycle, so that a stored bit that does
    // not hold shows.
    task automatic sweep_registers();
        random_source values;
        values = new(seed + 77);
        $display("run counters: every read-write register written with its own value");
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            write_register(pipe + 1, SLICE_CONTROL, values.next());
            write_register(pipe + 1, SLICE_ECC_INJECT, values.next());
            for (int class_id = 0; class_id < SAMPLED_CLASSES; class_id++)
                write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, values.next());
            for (int part = 0; part < 4; part++)
                write_register(pipe + 1, SLICE_THRESH_STAGE + part, values.next());
        end
        for (int class_id = 0; class_id < SAMPLED_CLASSES; class_id++)
            write_register(0, TOP_SESSION_MAP + class_id, values.next());
        for (int session = 0; session < SESSIONS; session++) begin
            write_register(0, TOP_SNAP_LEN + session, values.next());
            write_register(0, TOP_SEQ + session, values.next());
        end
        for (int index = 0; index < 16; index++)
            write_register(0, TOP_TEMPLATE_STAGE + index, values.next());
        read_every_register("run counters: every read-write register read back");

        // pulse the core reset and expect every reset value
        #0.29;
        rst_core_n = 1'b0;
        #0.6;
        rst_core_n = 1'b1;
        wait_ring(10);
        read_every_register("run counters: every read-write register read after a core reset");
    endtask

    task automatic read_every_register(input string label);
        $display("%s", label);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            expect_model(pipe + 1, SLICE_CONTROL, "CONTROL");
            expect_model(pipe + 1, SLICE_ECC_INJECT, "ECC_INJECT");
            for (int class_id = 0; class_id < SAMPLED_CLASSES; class_id++)
                expect_model(pipe + 1, SLICE_SAMPLER_RATE + class_id, $sformatf("SAMPLER_RATE[%0d]", class_id));
            for (int part = 0; part < 4; part++)
                expect_model(pipe + 1, SLICE_THRESH_STAGE + part, $sformatf("THRESH_STAGE[%0d]", part));
        end
        for (int class_id = 0; class_id < SAMPLED_CLASSES; class_id++)
            expect_model(0, TOP_SESSION_MAP + class_id, $sformatf("SESSION_MAP[%0d]", class_id));
        for (int session = 0; session < SESSIONS; session++) begin
            expect_model(0, TOP_SNAP_LEN + session, $sformatf("SNAP_LEN[%0d]", session));
            expect_model(0, TOP_SEQ + session, $sformatf("SEQ[%0d]", session));
        end
        for (int index = 0; index < 16; index++)
            expect_model(0, TOP_TEMPLATE_STAGE + index, $sformatf("TEMPLATE_STAGE[%0d]", index));
    endtask

    // Send copies of every session through egress, in pairs one and two
    // edges apart, and check each header's sequence number and length. An
    // idle D1 keeps the last session selected, so a stored bit that changes
    // while its row is not read shows only in a split pair, and a ring read
    // alone sees it at whatever edge parity the crossing gives. Each snap
    // length is below the packet length, so that any change of it reaches
    // the IPv4 total length.
    task automatic sweep_sequences();
        bit [7:0] bytes[64];
        int reasons[4];
        int lengths[4];
        int pattern[8];
        int fewest_adjacent;
        int fewest_split;

        // give every session a template, snap length and sequence number
        $display("run counters: copies of every session one and two edges apart");
        make_template(0, bytes);
        write_template(0, bytes);
        for (int session = 1; session < SESSIONS; session++)
            write_register(0, TOP_TEMPLATE_CMD, 32'h100 | session);
        for (int session = 0; session < SESSIONS; session++) begin
            write_register(0, TOP_SNAP_LEN + session, session + 1);
            write_register(0, TOP_SEQ + session, {6'(session), 26'h3FF_FFFC});
        end
        for (int class_id = 1; class_id < SAMPLED_CLASSES; class_id++)
            write_register(1, SLICE_SAMPLER_RATE + class_id, 1);
        adjust_credit(0, 1000, 0);

        // Map the drop classes onto sessions 0 to 46 and then 17 to 63. Each
        // class alternates with the next one as a b a b a a b b.
        lengths = '{100, 100, 100, 100};
        pattern = '{0, 1, 0, 1, 0, 0, 1, 1};
        gap_audit = 1'b1;
        for (int round = 0; round < 2; round++) begin
            for (int class_id = 1; class_id < SAMPLED_CLASSES; class_id++)
                write_register(0, TOP_SESSION_MAP + class_id, round == 0 ? class_id - 1 : class_id + 16);
            for (int class_id = 1; class_id < SAMPLED_CLASSES; class_id++) begin
                foreach (pattern[index]) begin
                    reasons[0] = pattern[index] == 0 ? class_id : class_id % (SAMPLED_CLASSES - 1) + 1;
                    directed[0].push_back(verdict_cycle(4'b0001, reasons, lengths));
                end
            end
            wait_directed();
            drain("run counters");
        end
        gap_audit = 1'b0;

        // every session needs both kinds of pair
        fewest_adjacent = adjacent_pairs[0];
        fewest_split = split_pairs[0];
        for (int session = 0; session < SESSIONS; session++) begin
            if (adjacent_pairs[session] == 0 || split_pairs[session] == 0)
                fail($sformatf("session %0d left egress in %0d adjacent and %0d split pairs, both must be seen",
                               session, adjacent_pairs[session], split_pairs[session]));
            if (adjacent_pairs[session] < fewest_adjacent)
                fewest_adjacent = adjacent_pairs[session];
            if (split_pairs[session] < fewest_split)
                fewest_split = split_pairs[session];
        end
        $display("run counters: every session left egress in at least %0d adjacent and %0d split pairs",
                 fewest_adjacent, fewest_split);

        // read back every sequence number
        for (int session = 0; session < SESSIONS; session++)
            expect_model(0, TOP_SEQ + session, $sformatf("SEQ[%0d]", session));
        check_all_counts("run counters");
    endtask

    task automatic expect_alias(input int node, input bit [15:0] address, input bit write);
        expect_error(node, address, write, 32'd0, $sformatf("%h, above the map", address));
    endtask

    // Set one address bit above each node's map on every register. Each
    // access must end in error, and writes go to writable registers and reads
    // to readable ones, so that a decode that ignores the bit would answer.
    task automatic sweep_aliases();
        bit [15:0] slice_read[$];
        bit [15:0] slice_write[$];
        bit [15:0] top_read[$];
        bit [15:0] top_write[$];
        slice_read = '{SLICE_ID, SLICE_CREDIT, SLICE_ECC_LAST_SLOT, SLICE_ECC_LAST_RAW + 16'd3};
        slice_write = '{SLICE_CONTROL, SLICE_CREDIT_ADJUST, SLICE_ECC_INJECT, SLICE_THRESH_CMD,
                        SLICE_GRANT_COUNT, SLICE_SAMPLER_RATE + 16'd1, SLICE_THRESH_STAGE + 16'd1};
        top_read = '{TOP_ID, TOP_COUNTER_LO, TOP_COUNTER_HI, TOP_SEQ + 16'd7};
        top_write = '{TOP_COPY_COUNT, TOP_RETURN_COUNT, TOP_SESSION_MAP + 16'd3, TOP_SNAP_LEN + 16'd2,
                      TOP_TEMPLATE_STAGE + 16'd4, TOP_TEMPLATE_CMD, TOP_COUNTER_CMD};
        $display("run counters: addresses with one bit set above the register map");
        for (int node = 0; node <= PIPES; node++) begin
            for (int bit_index = (node == 0) ? 11 : 10; bit_index < 16; bit_index++) begin
                bit [15:0] alias_bit;
                alias_bit = 16'(1 << bit_index);
                foreach (slice_read[index])
                    if (node != 0)
                        expect_alias(node, slice_read[index] | alias_bit, 1'b0);
                foreach (slice_write[index])
                    if (node != 0)
                        expect_alias(node, slice_write[index] | alias_bit, 1'b1);
                foreach (top_read[index])
                    if (node == 0)
                        expect_alias(node, top_read[index] | alias_bit, 1'b0);
                foreach (top_write[index])
                    if (node == 0)
                        expect_alias(node, top_write[index] | alias_bit, 1'b1);
            end
        end
        check_all_counts("run counters");
    endtask

    // check templates and staging
    task automatic run_templates();
        int reasons[4];
        int lengths[4];
        int queues[2];
        longint sojourns[2];
        int record_lengths[2];
        bit [7:0] bytes[64];
        bit [31:0] word;

        $display("run templates: configuring");
        setup_thresholds();
        setup_session(0, 64);
        setup_session(1, 200);
        setup_session(2, 1500);
        write_register(0, TOP_SESSION_MAP + 11, 1);
        write_register(0, TOP_SESSION_MAP + 12, 2);
        foreach (slices[pipe]) begin
            write_register(pipe + 1, SLICE_SAMPLER_RATE + 11, 1);
            write_register(pipe + 1, SLICE_SAMPLER_RATE + 12, 2);
            write_register(pipe + 1, SLICE_CONTROL, 32'h100);
            adjust_credit(pipe, 500, 0);
        end
        returns_on = 1'b1;
        return_delay = 12;

        // access other sessions while egress stalls
        $display("run templates: egress held while sessions 3 and 4 are accessed");
        profile[0] = basic_profile(11, 12, 40, 0);
        profile[3] = basic_profile(11, 12, 40, 0);
        traffic_on[0] = 1'b1;
        traffic_on[3] = 1'b1;
        wait_core(40);
        egress_mode = 1;
        wait_core(30);
        traffic_on[0] = 1'b0;
        traffic_on[3] = 1'b0;
        make_template(3, bytes);
        bytes[22] = 8'h11;
        write_template(3, bytes);
        write_register(0, TOP_TEMPLATE_CMD, 32'h003);
        for (int index = 0; index < 16; index++)
            expect_model(0, TOP_TEMPLATE_STAGE + index, $sformatf("TEMPLATE_STAGE[%0d]", index));
        write_register(0, TOP_TEMPLATE_CMD, 32'h104);
        egress_mode = 0;
        wait_core(100);
        egress_mode = 2;
        egress_percent = 30;
        traffic_on[0] = 1'b1;
        traffic_on[3] = 1'b1;
        for (int round = 0; round < 3; round++) begin
            write_register(0, TOP_TEMPLATE_CMD, 32'h003);
            write_register(0, TOP_TEMPLATE_STAGE + 12, 32'h1234_0000 + round);
            write_register(0, TOP_TEMPLATE_CMD, 32'h104);
        end
        drain("run templates");

        // rewrite one template field
        $display("run templates: one field of session 1 rewritten");
        write_register(0, TOP_TEMPLATE_CMD, 32'h001);
        for (int index = 0; index < 16; index++)
            expect_model(0, TOP_TEMPLATE_STAGE + index, $sformatf("TEMPLATE_STAGE[%0d]", index));
        word = top.template_stage[5];
        word[15:8] = 8'h07;
        write_register(0, TOP_TEMPLATE_STAGE + 5, word);
        write_register(0, TOP_TEMPLATE_CMD, 32'h101);
        write_register(0, TOP_TEMPLATE_STAGE + 5, 32'h0);
        write_register(0, TOP_TEMPLATE_CMD, 32'h001);
        for (int index = 0; index < 16; index++)
            expect_model(0, TOP_TEMPLATE_STAGE + index, $sformatf("TEMPLATE_STAGE[%0d]", index));
        reasons = '{11, 11, 11, 11};
        lengths = '{100, 1000, 10000, 64};
        directed[1].push_back(verdict_cycle(4'b1111, reasons, lengths));
        directed[1].push_back(verdict_cycle(4'b0011, reasons, lengths));

        // rewrite one threshold
        $display("run templates: one threshold of slice 1 rewritten");
        write_register(2, SLICE_SAMPLER_RATE, 1);
        write_register(2, SLICE_THRESH_CMD, 32'h002);
        for (int part = 0; part < 4; part++)
            expect_model(2, SLICE_THRESH_STAGE + part, $sformatf("THRESH_STAGE[%0d]", part));
        write_register(2, SLICE_THRESH_STAGE + 1, 500);
        write_register(2, SLICE_THRESH_CMD, 32'h102);
        write_register(2, SLICE_THRESH_STAGE + 1, 0);
        write_register(2, SLICE_THRESH_CMD, 32'h002);
        for (int part = 0; part < 4; part++)
            expect_model(2, SLICE_THRESH_STAGE + part, $sformatf("THRESH_STAGE[%0d]", part));
        record_lengths = '{64, 64};
        for (int queue = 8; queue < 12; queue++) begin
            int limit;
            limit = threshold_now(1, queue);
            queues = '{queue, queue};
            sojourns = '{limit, limit - 1};
            directed[1].push_back(record_cycle(now_time + 40'd200, queues, sojourns, record_lengths));
            sojourns = '{limit + 1, limit + 400};
            directed[1].push_back(record_cycle(now_time + 40'd201, queues, sojourns, record_lengths));
        end
        wait_directed();
        drain("run templates");
        check_all_counts("run templates");
        expect_model(0, TOP_SEQ + 1, "SEQ[1]");
        expect_model(0, TOP_SEQ + 2, "SEQ[2]");
    endtask

    // rank same-class events on every sampler
    task automatic sweep_samplers();
        int rates[8];
        bit [3:0] patterns[7];
        int reasons[4];
        int lengths[4];
        int queues[2];
        longint sojourns[2];
        int record_lengths[2];
        bit [1:0] late_lanes[6];

        $display("run limits: every sampler at rates 1 to 7 and 300");
        rates = '{1, 2, 3, 4, 5, 6, 7, 300};
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            for (int class_id = 0; class_id < SAMPLED_CLASSES; class_id++)
                write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, rates[(class_id + pipe) % 8]);
            write_register(pipe + 1, SLICE_CONTROL, 32'h100);
            adjust_credit(pipe, 2000, 0);
        end
        returns_on = 1'b1;
        return_delay = 10;

        // Send up to four events of one class a cycle, then the next class.
        // The credit covers every candidate, so each decision shows on the
        // grants, and idle cycles let egress keep the banks from filling.
        $display("run limits: drop classes, four lanes of one class");
        patterns = '{4'hF, 4'hF, 4'b0111, 4'b1110, 4'b1011, 4'b1101, 4'b0101};
        lengths = '{64, 64, 64, 64};
        for (int class_id = 1; class_id < 64; class_id++) begin
            reasons = '{class_id, class_id, class_id, class_id};
            for (int pipe = 0; pipe < PIPES; pipe++) begin
                foreach (patterns[index])
                    directed[pipe].push_back(verdict_cycle(patterns[index], reasons, lengths));
                for (int cycle = 0; cycle < 14; cycle++)
                    directed[pipe].push_back(idle_cycle());
            end
        end
        wait_directed();

        // send late records on one or both lanes
        $display("run limits: late dequeues on one and both lanes");
        late_lanes = '{2'b11, 2'b01, 2'b11, 2'b10, 2'b11, 2'b11};
        record_lengths = '{64, 64};
        queues = '{1, 6};
        for (int round = 0; round < 4; round++) begin
            foreach (late_lanes[index]) begin
                for (int pipe = 0; pipe < PIPES; pipe++) begin
                    for (int lane = 0; lane < 2; lane++)
                        sojourns[lane] = choose_sojourn(pipe, queues[lane], late_lanes[index][lane]);
                    directed[pipe].push_back(record_cycle(now_time + 40'(directed[pipe].size()), queues, sojourns,
                                                          record_lengths));
                end
            end
        end
        wait_directed();
        drain("run limits");
    endtask

    // Walk the credit range of one slice, then discard returns and skip
    // records. The slice must be idle.
    task automatic walk_credit_range(input int pipe);
        credit_return_t item;
        int node;
        node = pipe + 1;
        $display("run limits: credit range of slice %0d", pipe);
        adjust_credit(pipe, -slices[pipe].credit, 0);
        write_register(node, SLICE_CONTROL, 32'h100);
        adjust_credit(pipe, 65535, 0);
        expect_register(node, SLICE_CREDIT, 32'd65535, "CREDIT");
        adjust_credit(pipe, 1, 1);
        expect_register(node, SLICE_CREDIT, 32'd65535, "CREDIT");
        item.pipe = pipe;
        item.cells = 511;
        extra_returns.push_back(item);
        wait_core(RETURN_LATENCY + 8);
        expect_register(node, SLICE_CREDIT, 32'd65535, "CREDIT");
        expect_model(node, SLICE_CREDIT_OVERFLOW_COUNT, "CREDIT_OVERFLOW_COUNT");
        adjust_credit(pipe, -65536, 0);
        expect_register(node, SLICE_CREDIT, 32'hFFFF_FFFF, "CREDIT");
        adjust_credit(pipe, -65536, 1);
        adjust_credit(pipe, -65535, 0);
        expect_register(node, SLICE_CREDIT, 32'hFFFF_0000, "CREDIT");
        adjust_credit(pipe, -1, 1);
        adjust_credit(pipe, 65535, 0);
        adjust_credit(pipe, 1, 0);
        expect_register(node, SLICE_CREDIT, 32'd0, "CREDIT");

        // discard returns without return enable
        $display("run limits: returns discarded by slice %0d without return enable", pipe);
        write_register(node, SLICE_CONTROL, 32'h000);
        for (int count = 0; count < 3; count++) begin
            item.cells = 5 + count;
            extra_returns.push_back(item);
        end
        wait_core(RETURN_LATENCY + 8);
        expect_model(node, SLICE_RETURN_DISCARD_COUNT, "RETURN_DISCARD_COUNT");
        expect_register(node, SLICE_CREDIT, 32'd0, "CREDIT");

        // A write skips the records of both lanes and a read those of lane 0.
        $display("run limits: threshold commands against records of slice %0d", pipe);
        write_threshold_word(pipe, 3, 64'd0);
        profile[pipe] = basic_profile(1, 1, 0, 100);
        profile[pipe].queues.delete();
        for (int queue = 12; queue < 16; queue++)
            profile[pipe].queues.push_back(queue);
        traffic_on[pipe] = 1'b1;
        wait_core(20);
        write_register(node, SLICE_THRESH_CMD, 32'h103);
        write_register(node, SLICE_THRESH_CMD, 32'h003);
        wait_core(10);
        traffic_on[pipe] = 1'b0;
        slices[pipe].thresh_skip_count += 3;
        expect_model(node, SLICE_THRESH_SKIP_COUNT, "THRESH_SKIP_COUNT");
    endtask

    // check limits and saturation
    task automatic run_limits();
        int reasons[4];
        int lengths[4];
        int queues[2];
        longint sojourns[2];
        int record_lengths[2];
        bit [39:0] time_now;

        $display("run limits: configuring");
        setup_thresholds();
        setup_session(0, 64);
        write_threshold_word(0, 1, {16'd7, 16'd0, 16'hFFFF, 16'd3});
        write_register(1, SLICE_SAMPLER_RATE, 1);
        write_register(1, SLICE_CONTROL, 32'h10F);
        adjust_credit(0, 2000, 0);
        returns_on = 1'b1;
        return_delay = 8;

        // use the largest threshold and scale
        $display("run limits: threshold 65535 at scale 15 and 8");
        record_lengths = '{128, 9000};
        queues = '{5, 5};
        time_now = 40'h00_0000_0100;
        sojourns = '{longint'(65535) << 15, (longint'(65535) << 15) - 1};
        directed[0].push_back(record_cycle(time_now, queues, sojourns, record_lengths));
        sojourns = '{(longint'(1) << 40) - 1, (longint'(1) << 36) + 12345};
        directed[0].push_back(record_cycle(time_now + 40'd1, queues, sojourns, record_lengths));
        queues = '{4, 6};
        sojourns = '{longint'(1) << 39, (longint'(3) << 15) + 5};
        directed[0].push_back(record_cycle(time_now + 40'd2, queues, sojourns, record_lengths));
        wait_directed();
        write_register(1, SLICE_CONTROL, 32'h108);
        queues = '{5, 5};
        sojourns = '{longint'(65535) << 8, (longint'(65535) << 8) - 1};
        directed[0].push_back(record_cycle(time_now + 40'd3, queues, sojourns, record_lengths));
        sojourns = '{longint'(1) << 30, (longint'(1) << 28) + 77};
        directed[0].push_back(record_cycle(time_now + 40'd4, queues, sojourns, record_lengths));
        wait_directed();
        drain("run limits");

        // copy 65,535-byte packets
        $display("run limits: 65,535-byte copies");
        setup_session(5, 65535);
        setup_session(6, 100);
        write_register(0, TOP_SESSION_MAP + 13, 5);
        write_register(0, TOP_SESSION_MAP + 14, 6);
        write_register(0, TOP_SESSION_MAP + 15, 7);
        write_template(7, top.template_bytes[5]);
        write_register(3, SLICE_SAMPLER_RATE + 13, 1);
        write_register(3, SLICE_SAMPLER_RATE + 14, 1);
        write_register(3, SLICE_SAMPLER_RATE + 15, 1);
        write_register(3, SLICE_CONTROL, 32'h100);
        adjust_credit(2, 3000, 0);
        reasons = '{13, 13, 13, 13};
        lengths = '{65535, 65485, 65486, 65484};
        directed[2].push_back(verdict_cycle(4'b0011, reasons, lengths));
        directed[2].push_back(verdict_cycle(4'b1100, reasons, lengths));
        reasons = '{14, 14, 15, 15};
        lengths = '{65535, 99, 65535, 0};
        directed[2].push_back(verdict_cycle(4'b0011, reasons, lengths));
        directed[2].push_back(verdict_cycle(4'b1100, reasons, lengths));
        wait_directed();
        drain("run limits");

        // walk the credit range
        for (int pipe = 0; pipe < PIPES; pipe++)
            walk_credit_range(pipe);

        // reload a sampler by a rate write
        $display("run limits: sampler countdown and reload");
        write_register(2, SLICE_SAMPLER_RATE + 20, 3);
        write_register(2, SLICE_CONTROL, 32'h100);
        adjust_credit(1, 500, 0);
        reasons = '{20, 20, 20, 20};
        lengths = '{64, 64, 64, 64};
        for (int cycle = 0; cycle < 5; cycle++)
            directed[1].push_back(verdict_cycle(4'(1 << (cycle % 4)), reasons, lengths));
        directed[1].push_back(verdict_cycle(4'hF, reasons, lengths));
        directed[1].push_back(verdict_cycle(4'b1011, reasons, lengths));
        wait_directed();
        write_register(2, SLICE_SAMPLER_RATE + 20, 5);
        for (int cycle = 0; cycle < 4; cycle++)
            directed[1].push_back(verdict_cycle(4'hF, reasons, lengths));
        wait_directed();
        write_register(2, SLICE_SAMPLER_RATE + 20, 0);
        directed[1].push_back(verdict_cycle(4'hF, reasons, lengths));
        wait_directed();
        drain("run limits");
        sweep_samplers();
        check_all_counts("run limits");
        clear_counts("run limits");
    endtask

    // Hold egress until no pipe of the mask has had a grant for 100 cycles,
    // that is until their banks are full.
    task automatic fill_banks(input bit [3:0] pipes, input int limit);
        int quiet_cycles[PIPES];
        int waited;
        bit stopped;
        egress_mode = 1;
        foreach (quiet_cycles[pipe])
            quiet_cycles[pipe] = 0;
        stopped = 1'b0;
        waited = 0;
        while (!stopped && waited < limit) begin
            longint earlier[PIPES];
            foreach (grants_seen[pipe])
                earlier[pipe] = grants_seen[pipe];
            @(negedge clk_core);
            waited++;
            stopped = 1'b1;
            foreach (grants_seen[pipe]) begin
                quiet_cycles[pipe] = (grants_seen[pipe] == earlier[pipe]) ? quiet_cycles[pipe] + 1 : 0;
                if (pipes[pipe] && quiet_cycles[pipe] < 100)
                    stopped = 1'b0;
            end
        end
        foreach (quiet_cycles[pipe])
            if (pipes[pipe])
                $display("run backpressure: pipe %0d holds %0d descriptors, no grant for %0d cycles",
                         pipe, slices[pipe].expected.size(), quiet_cycles[pipe]);
        if (!stopped)
            fail($sformatf("grants did not stop within %0d cycles while egress was held", limit));
    endtask

    // fill the banks behind egress
    task automatic run_backpressure();
        $display("run backpressure: configuring");
        setup_thresholds();
        setup_session(0, 1000);
        foreach (slices[pipe]) begin
            for (int class_id = 1; class_id <= 8; class_id++)
                write_register(pipe + 1, SLICE_SAMPLER_RATE + class_id, 1);
            write_register(pipe + 1, SLICE_CONTROL, 32'h100);
            adjust_credit(pipe, 30000, 0);
            profile[pipe] = basic_profile(1, 8, 100, 0);
            profile[pipe].admit_percent = 0;
            profile[pipe].max_length = 2000;
        end
        returns_on = 1'b1;
        return_delay = 30;

        // Grant pairs, so that each bank takes a slot every cycle, while
        // never-used slots remain. Every returned slot then meets a grant on
        // its bank.
        $display("run backpressure: pairs with egress ready");
        egress_mode = 0;
        foreach (traffic_on[pipe])
            traffic_on[pipe] = 1'b1;
        wait_core(100);

        $display("run backpressure: egress held");
        foreach (profile[pipe])
            profile[pipe].single_event = 1'b1;
        fill_banks(4'hF, 1000);

        // offer pairs to full banks
        $display("run backpressure: pairs against full banks");
        foreach (profile[pipe]) begin
            profile[pipe].single_event = 1'b0;
            profile[pipe].verdict_percent = 60;
        end
        egress_mode = 2;
        egress_percent = 20;
        wait_core(800);

        $display("run backpressure: egress released");
        egress_mode = 2;
        egress_percent = 90;
        wait_core(1200);
        egress_mode = 1;
        wait_core(200);
        egress_mode = 0;
        drain("run backpressure");
        check_all_counts("run backpressure");

        // Work one pipe at a time, so that it has egress to itself. A few
        // slots leave a full bank with no grant, which puts returns on an
        // empty free list, and grants then take them back. After that the
        // bank runs at its last free slot while egress is ready half the time.
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            $display("run backpressure: pipe %0d alone at full banks", pipe);
            profile[pipe].single_event = 1'b1;
            profile[pipe].verdict_percent = 100;
            traffic_on[pipe] = 1'b1;
            fill_banks(4'(1 << pipe), 1000);
            traffic_on[pipe] = 1'b0;
            wait_core(8);
            egress_mode = 0;
            wait_core(12);
            egress_mode = 1;
            wait_core(8);
            traffic_on[pipe] = 1'b1;
            fill_banks(4'(1 << pipe), 1000);
            egress_mode = 2;
            for (int percent = 30; percent <= 70; percent += 20) begin
                egress_percent = percent;
                profile[pipe].single_event = 1'b1;
                wait_core(150);
                profile[pipe].single_event = 1'b0;
                wait_core(150);
            end

            // Refill the banks and then let egress take a word every cycle.
            // The slice pops one descriptor a cycle from alternate banks, and
            // each returned slot meets the next grant of its bank.
            $display("run backpressure: pipe %0d at full banks with egress always ready", pipe);
            profile[pipe].single_event = 1'b1;
            fill_banks(4'(1 << pipe), 1000);
            egress_mode = 0;
            wait_core(200);
            profile[pipe].single_event = 1'b0;
            wait_core(200);
            drain("run backpressure");
        end
        check_all_counts("run backpressure");
        clear_counts("run backpressure");
    endtask

    // select and start a run

    initial begin
        errors = 0;
        finished = 1'b0;
        core_edge = 0;
        ring_edge = 0;
        core_capture = 2'b00;
        core_settle = 2'b00;
        ring_capture = 2'b00;
        ring_settle = 2'b00;
        core_reset_next = 1'b1;
        ring_reset_next = 1'b1;
        core_checks = 1'b0;
        ring_checks = 1'b0;
        core_reset_edges = 0;
        core_reset_events = 0;
        crd_ready_faults = '{0, 0};
        core_run_edges = 0;
        ring_reset_count = 0;
        ring_reset_events = 0;
        ring_run_edges = 0;
        ring_first_ready_edge = -1;
        ring_outstanding = 1'b0;
        ring_response_seen = 1'b0;
        ring_transfers = 0;
        adjust_id = 0;
        egress_count = 0;
        arbitrated_cycles = 0;
        exact_cycles = 0;
        followed_adjust = 0;
        followed_bubble = 0;
        last_egress_pipe = -1;
        rotation_check = 1'b0;
        rotation_errors = 0;
        max_grant_latency = 0;
        gap_audit = 1'b0;
        last_copy_edge = -10;
        for (int session = 0; session < SESSIONS; session++) begin
            session_edge[session] = -10;
            adjacent_pairs[session] = 0;
            split_pairs[session] = 0;
        end
        window_open = 1'b0;
        first_return_edge_after_reset = -1;
        reset_release_edge = 0;
        egress_mode = 0;
        egress_percent = 100;
        returns_on = 1'b0;
        return_delay = 16;
        now_time = 40'hFF_FFFF_F000;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        traffic_random = new(seed);
        egress_random = new(seed + 1000);
        top = new();
        drain_path = new();
        slot_command = 1'b0;
        foreach (slices[pipe]) begin
            slices[pipe] = new(pipe);
            traffic_on[pipe] = 1'b0;
            profile[pipe] = null;
            last_input[pipe] = idle_cycle();
            egress_by_pipe[pipe] = 0;
            grants_seen[pipe] = 0;
            for (int lane = 0; lane < LANES; lane++)
                capture_edge[pipe][lane] = 0;
            adm_valid[pipe] = '0;
            adm_verdict[pipe] = '0;
            deq_valid[pipe] = '0;
            deq_record[pipe] = '0;
            deq_time[pipe] = '0;
        end
        egr_ready = 1'b1;
        egr_crd_valid = 1'b0;
        egr_crd_pipe = '0;
        egr_crd_cells = '0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        scan_en = 1'b0;
        scan_in = '0;

        $display("run %s: clk_core period %0.4f ns, seed %0d", test_name, period_ns, seed);
        power_on();
        case (test_name)
            "workload": run_workload();
            "arbiter": run_arbiter();
            "random": run_random();
            "core_reset": run_core_reset();
            "ring_reset": run_ring_reset();
            "ecc": run_ecc();
            "counters": run_counters();
            "templates": run_templates();
            "limits": run_limits();
            "backpressure": run_backpressure();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        report_latency();
        finish_run();
    end

endmodule
