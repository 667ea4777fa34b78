// Mirror-on-drop engine reference model
package mod_model_pkg;

    localparam int SAMPLED_CLASSES = 48;
    localparam int PIPES = 4;
    localparam int LANES = 6;
    localparam int SESSIONS = 64;
    localparam int CREDIT_MAX = 65535;
    localparam int CREDIT_MIN = -65536;
    localparam int COPY_LIMIT = 65485;
    localparam int SOJOURN_LIMIT = (1 << 20) - 1;

    // A credit return that transfers at edge t is on crd_valid after edge
    // t+2, sampled by its slice at edge t+3 and in the credit register at
    // edge t+5, so the grants loaded at edge t+6 are the first to count it.
    localparam int RETURN_LATENCY = 6;

    // slice registers
    localparam bit [15:0] SLICE_ID = 16'h0000;
    localparam bit [15:0] SLICE_CONTROL = 16'h0001;
    localparam bit [15:0] SLICE_CREDIT = 16'h0002;
    localparam bit [15:0] SLICE_CREDIT_ADJUST = 16'h0003;
    localparam bit [15:0] SLICE_ECC_INJECT = 16'h0004;
    localparam bit [15:0] SLICE_ECC_LAST_SLOT = 16'h0005;
    localparam bit [15:0] SLICE_ECC_LAST_RAW = 16'h0008;
    localparam bit [15:0] SLICE_GRANT_COUNT = 16'h0010;
    localparam bit [15:0] SLICE_DENY_COUNT = 16'h0011;
    localparam bit [15:0] SLICE_HIGH_REASON_COUNT = 16'h0012;
    localparam bit [15:0] SLICE_THRESH_SKIP_COUNT = 16'h0013;
    localparam bit [15:0] SLICE_CREDIT_OVERFLOW_COUNT = 16'h0014;
    localparam bit [15:0] SLICE_RETURN_DISCARD_COUNT = 16'h0015;
    localparam bit [15:0] SLICE_ECC_CORRECTED_COUNT = 16'h0016;
    localparam bit [15:0] SLICE_ECC_UNCORRECTABLE_COUNT = 16'h0017;
    localparam bit [15:0] SLICE_SAMPLER_RATE = 16'h0100;
    localparam bit [15:0] SLICE_THRESH_STAGE = 16'h0200;
    localparam bit [15:0] SLICE_THRESH_CMD = 16'h0204;
    localparam bit [31:0] SLICE_ID_VALUE = 32'h534C_0001;

    // top registers
    localparam bit [15:0] TOP_ID = 16'h0000;
    localparam bit [15:0] TOP_COPY_COUNT = 16'h0010;
    localparam bit [15:0] TOP_RETURN_COUNT = 16'h0011;
    localparam bit [15:0] TOP_SESSION_MAP = 16'h0100;
    localparam bit [15:0] TOP_SNAP_LEN = 16'h0200;
    localparam bit [15:0] TOP_SEQ = 16'h0300;
    localparam bit [15:0] TOP_TEMPLATE_STAGE = 16'h0400;
    localparam bit [15:0] TOP_TEMPLATE_CMD = 16'h0410;
    localparam bit [15:0] TOP_COUNTER_CMD = 16'h0500;
    localparam bit [15:0] TOP_COUNTER_LO = 16'h0501;
    localparam bit [15:0] TOP_COUNTER_HI = 16'h0502;
    localparam bit [31:0] TOP_ID_VALUE = 32'h4D4F_4401;

    // ring word fields
    function automatic bit [53:0] ring_command(bit [2:0] hop, bit [15:0] address, bit write,
                                               bit [31:0] data);
        return {1'b0, 1'b0, write, hop, address, data};
    endfunction

    // verdict and record fields
    function automatic bit [95:0] verdict_lane(bit [383:0] verdict, int lane);
        return verdict[96 * lane +: 96];
    endfunction

    function automatic bit [89:0] record_lane(bit [179:0] record, int lane);
        return record[90 * lane +: 90];
    endfunction

    function automatic bit [95:0] make_verdict(bit [23:0] pointer, bit [15:0] length, bit [9:0] queue,
                                               bit [5:0] reason, bit [39:0] timestamp);
        return {timestamp, reason, queue, length, pointer};
    endfunction

    function automatic bit [89:0] make_record(bit [23:0] pointer, bit [15:0] length, bit [9:0] queue,
                                              bit [39:0] timestamp);
        return {timestamp, queue, length, pointer};
    endfunction

    function automatic int cells_of(int length);
        int cells;
        cells = (length + 255) / 256;
        return (cells < 1) ? 1 : cells;
    endfunction

    // descriptor data
    function automatic bit [119:0] make_descriptor(bit [23:0] pointer, bit [15:0] length, bit [9:0] queue,
                                                   bit [39:0] timestamp, bit kind, bit [5:0] class_id,
                                                   bit [19:0] sojourn, bit [2:0] lane);
        return {lane, sojourn, class_id, kind, timestamp, queue, length, pointer};
    endfunction

    // Compute the Hamming check bits. Data bit i takes the i-th position that
    // is not a power of two, and the check bits are the XOR of the positions
    // of the data bits that are set.
    function automatic bit [6:0] secded_check(bit [119:0] data);
        bit [6:0] check;
        int position;
        check = '0;
        position = 2;
        for (int index = 0; index < 120; index++) begin
            position++;
            while ((position & (position - 1)) == 0)
                position++;
            if (data[index])
                check ^= position[6:0];
        end
        return check;
    endfunction

    function automatic bit [127:0] secded_encode(bit [119:0] data);
        bit [6:0] check;
        check = secded_check(data);
        return {^{check, data}, check, data};
    endfunction

    // decode a stored word into mq_desc form
    function automatic bit [127:0] secded_decode(bit [127:0] stored);
        bit [119:0] data;
        bit [6:0] syndrome;
        bit parity;
        bit corrected;
        bit uncorrectable;
        int position;
        int log2;
        data = stored[119:0];
        syndrome = secded_check(data) ^ stored[126:120];
        parity = ^stored;
        corrected = 1'b0;
        uncorrectable = 1'b0;
        if (parity) begin
            corrected = 1'b1;
            position = syndrome;
            if (position != 0 && (position & (position - 1)) != 0) begin
                log2 = 0;
                while ((1 << (log2 + 1)) <= position)
                    log2++;
                data[position - log2 - 2] = ~data[position - log2 - 2];
            end
        end else if (syndrome != 0) begin
            uncorrectable = 1'b1;
        end
        return {6'b0, uncorrectable, corrected, data};
    endfunction

    function automatic bit [127:0] inject_mask(bit [15:0] inject);
        bit [127:0] mask;
        mask = '0;
        if (inject[7])
            mask[inject[6:0]] = 1'b1;
        if (inject[15])
            mask[inject[14:8]] = mask[inject[14:8]] ^ 1'b1;
        return mask;
    endfunction

    // deterministic generator for every simulator
    class random_source;
        bit [63:0] state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0)
                state = 64'h1;
            void'(next());
        endfunction

        function bit [31:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[63:32];
        endfunction

        // uniform in low to high, both included
        function int range(int low, int high);
            if (high <= low)
                return low;
            return low + int'(next() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return (next() % 100) < percent;
        endfunction
    endclass

    typedef struct {
        int lane;
        int cells;
        bit [119:0] data;
    } candidate_t;

    typedef struct {
        bit [119:0] data;
        bit [127:0] stored;
        int bank;
        int cells;
        longint grant_edge;
    } descriptor_t;

    typedef struct {
        int cells;
        bit is_adjust;
        int id;
        longint earliest_edge;
        longint definite_edge;
    } pending_t;

    // One slice's mirror queue, its two free lists and its part of the drain:
    // the read and check stages, the output register and skid entry, the two
    // link stages and the two-entry drain buffer (entries 0 to 2 of link).
    typedef struct packed {
        bit [8:0] queue_count;
        bit read_valid;
        bit check_valid;
        bit mq_valid;
        bit mq_skid;
        bit [2:0] link_valid;
        bit [2:0] link_skid;
        bit [2:0] link_ready;
        bit [1:0][7:0] free_count;
        bit [1:0] ready;
        bit [1:0] ready_before;
        bit returning;
        bit return_bank;
        bit pop_bank;
        bit [1:0] taking;
        bit [1:0] appending;
    } slice_drain_t;

    // The round-robin pick, D1 to D3 and the egress register with its skid
    // entry, with the pipe of every copy in them.
    typedef struct packed {
        slice_drain_t [PIPES-1:0] slice;
        bit [1:0] last_pick;
        bit [2:0] stage_valid;
        bit [2:0][1:0] stage_pipe;
        bit egress_valid;
        bit egress_skid;
        bit advance;
        bit [1:0] egress_pipe;
        bit [1:0] skid_pipe;
        bit bubble_done;
    } drain_state_t;

    // Track the drain of every slice edge by edge, from the grants and
    // egr_ready, to know when each bank is ready. A ring access that takes a
    // drain bubble is answered only after it, but the core cycle of the
    // bubble follows the clock crossing, so every cycle in its window stays
    // possible until egress or the grants rule it out.
    class drain_model;
        drain_state_t states[$];
        bit slot_pending;
        longint slot_deadline;
        int unsigned bubble_cycles;
        int unsigned lost_cycles;
        int unsigned most_states;

        function new();
            states.delete();
            states.push_back(reset_value());
            slot_pending = 1'b0;
            slot_deadline = -1;
            bubble_cycles = 0;
            lost_cycles = 0;
            most_states = 1;
        endfunction

        function drain_state_t reset_value();
            drain_state_t state;
            state = '0;
            state.last_pick = 2'd3;
            state.bubble_done = 1'b1;
            for (int pipe = 0; pipe < PIPES; pipe++) begin
                state.slice[pipe].free_count[0] = 8'd128;
                state.slice[pipe].free_count[1] = 8'd128;
            end
            return state;
        endfunction

        // Step one two-entry stage with a registered ready.
        function void step_stage(input bit in_valid, input bit out_ready, inout bit valid, inout bit skid,
                                 inout bit in_ready);
            bit free;
            bit skid_next;
            bit taken;
            taken = in_valid && in_ready;
            free = !valid || out_ready;
            skid_next = free ? 1'b0 : (taken ? 1'b1 : skid);
            if (free)
                valid = skid || taken;
            skid = skid_next;
            in_ready = !skid_next;
        endfunction

        // Work out the state after one edge.
        function drain_state_t next_state(drain_state_t state, bit egress_ready, bit ring_slot);
            drain_state_t next;
            bit pop[PIPES];
            bit [3:0] head_taken;
            bit pick_enable;
            bit pick_valid;
            bit [1:0] picked;
            bit d1_advance;
            bit taken;
            bit free;
            bit skid_next;
            bit [1:0] candidate;

            next = state;

            // pick the first slice after the last pick with a head
            pick_enable = !ring_slot && (!state.stage_valid[0] || state.advance);
            pick_valid = 1'b0;
            picked = state.last_pick;
            for (int offset = 1; offset <= 4; offset++) begin
                candidate = state.last_pick + 2'(offset);
                if (!pick_valid && state.slice[candidate].link_valid[2]) begin
                    pick_valid = 1'b1;
                    picked = candidate;
                end
            end
            pick_valid = pick_valid && pick_enable;
            head_taken = pick_valid ? 4'(1 << picked) : 4'b0;

            for (int pipe = 0; pipe < PIPES; pipe++) begin
                slice_drain_t lane;
                slice_drain_t after;
                bit issue_ready;
                bit check_load;
                bit accept;
                bit main_free;
                lane = state.slice[pipe];
                after = lane;

                // pop the queue into the read, check and output stages
                check_load = !lane.check_valid || !lane.mq_skid;
                issue_ready = !lane.read_valid || check_load;
                pop[pipe] = lane.queue_count != 0 && issue_ready;
                accept = lane.check_valid && !lane.mq_skid;
                main_free = !lane.mq_valid || lane.link_ready[0];
                after.queue_count = lane.queue_count + 9'(lane.appending) - 9'(pop[pipe]);
                if (issue_ready)
                    after.read_valid = pop[pipe];
                if (check_load)
                    after.check_valid = lane.read_valid;
                if (main_free) begin
                    after.mq_valid = lane.mq_skid || accept;
                    after.mq_skid = 1'b0;
                end else if (accept) begin
                    after.mq_skid = 1'b1;
                end

                // move the link stages and the drain buffer
                step_stage(lane.mq_valid, lane.link_ready[1], after.link_valid[0], after.link_skid[0],
                           after.link_ready[0]);
                step_stage(lane.link_valid[0], lane.link_ready[2], after.link_valid[1], after.link_skid[1],
                           after.link_ready[1]);
                step_stage(lane.link_valid[1], head_taken[pipe], after.link_valid[2], after.link_skid[2],
                           after.link_ready[2]);

                // count free slots and set the ready flags
                after.ready_before = lane.ready;
                for (int bank = 0; bank < 2; bank++) begin
                    after.free_count[bank] = lane.free_count[bank] - 8'(lane.taking[bank])
                                             + 8'(lane.returning && lane.return_bank == 1'(bank));
                    after.ready[bank] = lane.ready[bank] ? after.free_count[bank] >= 2 : after.free_count[bank] >= 1;
                end
                after.returning = pop[pipe];
                after.return_bank = lane.pop_bank;
                after.pop_bank = lane.pop_bank ^ pop[pipe];
                after.appending = 2'($countones(lane.taking));
                after.taking = '0;
                next.slice[pipe] = after;
            end

            // move D1 to D3 and the egress register
            d1_advance = state.advance && state.stage_valid[0] && !ring_slot;
            if (pick_enable)
                next.stage_valid[0] = pick_valid;
            if (pick_valid)
                next.stage_pipe[0] = picked;
            if (state.advance) begin
                next.stage_valid[1] = d1_advance;
                next.stage_valid[2] = state.stage_valid[1];
            end
            if (d1_advance)
                next.stage_pipe[1] = state.stage_pipe[0];
            if (state.advance && state.stage_valid[1])
                next.stage_pipe[2] = state.stage_pipe[1];
            if (pick_valid)
                next.last_pick = picked;

            taken = state.stage_valid[2] && state.advance;
            free = !state.egress_valid || egress_ready;
            skid_next = free ? 1'b0 : (taken ? 1'b1 : state.egress_skid);
            if (free) begin
                next.egress_valid = state.egress_skid || taken;
                if (state.egress_skid || taken)
                    next.egress_pipe = state.egress_skid ? state.skid_pipe : state.stage_pipe[2];
            end
            if (taken && !free)
                next.skid_pipe = state.stage_pipe[2];
            next.egress_skid = skid_next;
            next.advance = !skid_next;
            return next;
        endfunction

        function void add_state(ref drain_state_t list[$], input drain_state_t state);
            foreach (list[index])
                if (list[index] == state)
                    return;
            list.push_back(state);
        endfunction

        // Step every state over one edge. Where a bubble may fall in this
        // cycle, each state that has not had it yet takes both courses.
        function void step(longint edge_index, bit in_reset, bit egress_ready);
            drain_state_t stepped[$];
            drain_state_t state;
            if (slot_pending && slot_deadline >= 0 && edge_index > slot_deadline)
                slot_pending = 1'b0;
            foreach (states[index]) begin
                if (in_reset) begin
                    add_state(stepped, reset_value());
                    continue;
                end
                add_state(stepped, next_state(states[index], egress_ready, 1'b0));
                if (slot_pending && !states[index].bubble_done) begin
                    state = next_state(states[index], egress_ready, 1'b1);
                    state.bubble_done = 1'b1;
                    add_state(stepped, state);
                end
            end
            states = stepped;
            if (slot_pending)
                bubble_cycles++;
            if (states.size() > most_states)
                most_states = states.size();
        endfunction

        // Keep the states that show what the egress pins show. Returns 0 if
        // none does, and then keeps them all.
        function bit observe_egress(bit valid, bit [1:0] pipe);
            drain_state_t kept[$];
            foreach (states[index])
                if (states[index].egress_valid == valid && (!valid || states[index].egress_pipe == pipe))
                    kept.push_back(states[index]);
            if (kept.size() == 0) begin
                lost_cycles++;
                return 1'b0;
            end
            states = kept;
            return 1'b1;
        endfunction

        // list the ready flags of one slice that the states hold possible
        function void ready_options(int pipe, ref bit [1:0] options[$]);
            bit seen[4];
            options.delete();
            seen = '{0, 0, 0, 0};
            foreach (states[index]) begin
                if (!seen[states[index].slice[pipe].ready_before]) begin
                    seen[states[index].slice[pipe].ready_before] = 1'b1;
                    options.push_back(states[index].slice[pipe].ready_before);
                end
            end
        endfunction

        // keep the states whose ready flags allow the grants seen, and note them
        function void commit(int pipe, bit [3:0] fits, bit [1:0] banks);
            drain_state_t kept[$];
            foreach (states[index]) begin
                if (!fits[states[index].slice[pipe].ready_before])
                    continue;
                states[index].slice[pipe].taking = banks;
                kept.push_back(states[index]);
            end
            if (kept.size() != 0)
                states = kept;
        endfunction

        // A command that takes a bubble has transferred on the ring.
        function void start_slot();
            foreach (states[index])
                states[index].bubble_done = 1'b0;
            slot_pending = 1'b1;
            slot_deadline = -1;
        endfunction

        // The command was answered. One that executed has had its bubble, so
        // this returns 0 if no state has. One that ended in error status,
        // met by a core reset, keeps every state.
        function bit end_slot(bit executed);
            drain_state_t kept[$];
            bit matched;
            matched = 1'b1;
            if (executed) begin
                foreach (states[index])
                    if (states[index].bubble_done)
                        kept.push_back(states[index]);
                matched = kept.size() != 0;
                if (matched)
                    states = kept;
            end
            foreach (states[index])
                states[index].bubble_done = 1'b1;
            slot_pending = 1'b0;
            return matched;
        endfunction

        // A ring reset dropped the command. A core side that had started it
        // still finishes it, so its bubble stays possible for a while.
        function void drop_slot(longint last_edge);
            if (slot_pending)
                slot_deadline = last_edge;
        endfunction
    endclass

    // One capture slice, edge by edge
    class slice_model;
        int pipe;

        bit [15:0] rate[SAMPLED_CLASSES];
        bit [15:0] countdown[SAMPLED_CLASSES];
        bit [3:0] scale;
        bit return_enable;

        int credit;
        pending_t pending[$];
        int pointer;
        int next_bank;
        bit [1:0] granted_banks;
        bit [3:0] ready_fits;

        bit [63:0] threshold_word[256];
        bit threshold_known[256];
        bit [63:0] thresh_stage;

        candidate_t slot_candidates[4][$];
        longint slot_edge[4];
        bit slot_valid[4];

        bit [5:0] allowed[$];
        candidate_t arbitrated[$];
        longint current_edge;
        int option_value[$];
        int option_returns[$];
        int option_adjusts[$];
        bit [5:0] allowed_mask[$];
        int allowed_option[$];
        bit [1:0] allowed_ready[$];
        bit adjust_choice;
        bit bubble_choice;

        bit [15:0] ecc_inject;
        bit [127:0] last_raw;
        int last_bank;

        int unsigned grant_count;
        int unsigned deny_count;
        int unsigned high_reason_count;
        int unsigned thresh_skip_count;
        int unsigned overflow_count;
        int unsigned discard_count;
        int unsigned corrected_count;
        int unsigned uncorrectable_count;

        descriptor_t expected[$];
        string messages[$];

        function new(int pipe_index);
            pipe = pipe_index;
            foreach (threshold_known[word])
                threshold_known[word] = 1'b0;
            thresh_stage = '0;
            reset_state();
        endfunction

        // reset all but the SRAM contents
        function void reset_state();
            foreach (rate[index]) begin
                rate[index] = '0;
                countdown[index] = '0;
            end
            scale = '0;
            return_enable = 1'b0;
            credit = 0;
            pending.delete();
            pointer = 0;
            next_bank = 0;
            granted_banks = '0;
            foreach (slot_valid[index])
                slot_valid[index] = 1'b0;
            ecc_inject = '0;
            grant_count = 0;
            deny_count = 0;
            high_reason_count = 0;
            thresh_skip_count = 0;
            overflow_count = 0;
            discard_count = 0;
            corrected_count = 0;
            uncorrectable_count = 0;
            thresh_stage = '0;
            expected.delete();
            arbitrated.delete();
        endfunction

        function bit [15:0] threshold_of(bit [9:0] queue, output bit known);
            known = threshold_known[queue[9:2]];
            return threshold_word[queue[9:2]][16 * queue[1:0] +: 16];
        endfunction

        function void set_rate(int class_id, bit [15:0] value);
            rate[class_id] = value;
            countdown[class_id] = (value == 0) ? 16'd0 : value - 16'd1;
        endfunction

        // select same-class events by rank
        function void sample_class(int class_id, int count, ref bit selected[6]);
            int n;
            int c;
            n = rate[class_id];
            c = countdown[class_id];
            for (int rank = 0; rank < 6; rank++)
                selected[rank] = 1'b0;
            if (n == 0 || count == 0)
                return;
            for (int rank = 0; rank < count; rank++)
                selected[rank] = (rank >= c) && (((rank - c) % n) == 0);
            if (count <= c)
                countdown[class_id] = c - count;
            else
                countdown[class_id] = n - 1 - ((count - c - 1) % n);
        endfunction

        // check a record's lateness
        function bit is_late(bit [89:0] record, bit [39:0] deq_time, output bit [19:0] stored_sojourn);
            bit [39:0] sojourn;
            bit [39:0] shifted;
            bit [15:0] limit;
            bit known;
            sojourn = deq_time - record[89:50];
            shifted = sojourn >> scale;
            stored_sojourn = (shifted > SOJOURN_LIMIT) ? 20'(SOJOURN_LIMIT) : shifted[19:0];
            limit = threshold_of(record[49:40], known);
            if (!known)
                messages.push_back($sformatf("pipe %0d: record on queue %0d whose threshold word was never written",
                                             pipe, record[49:40]));
            return (limit != 0) && (shifted >= {24'b0, limit});
        endfunction

        // capture one edge's events
        function void capture(longint edge_index, bit [3:0] adm_valid, bit [383:0] adm_verdict,
                              bit [1:0] deq_valid, bit [179:0] deq_record, bit [39:0] deq_time);
            int slot;
            int members[$];
            bit selected[6];
            bit done[4];
            bit [95:0] verdict[4];
            bit [89:0] record;
            bit [19:0] sojourn[2];
            candidate_t candidate;

            slot = int'(edge_index % 4);
            slot_candidates[slot].delete();
            slot_edge[slot] = edge_index;
            slot_valid[slot] = 1'b1;

            // sample drop classes in lane order
            for (int lane = 0; lane < 4; lane++) begin
                verdict[lane] = verdict_lane(adm_verdict, lane);
                done[lane] = !adm_valid[lane] || verdict[lane][55:50] == 0;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (done[lane])
                    continue;
                members.delete();
                for (int other = lane; other < 4; other++) begin
                    if (!done[other] && verdict[other][55:50] == verdict[lane][55:50]) begin
                        members.push_back(other);
                        done[other] = 1'b1;
                    end
                end
                if (verdict[lane][55:50] >= SAMPLED_CLASSES) begin
                    high_reason_count += members.size();
                    continue;
                end
                sample_class(verdict[lane][55:50], members.size(), selected);
                foreach (members[rank]) begin
                    if (!selected[rank])
                        continue;
                    candidate.lane = members[rank];
                    candidate.cells = cells_of(verdict[members[rank]][39:24]);
                    candidate.data = make_descriptor(verdict[members[rank]][23:0], verdict[members[rank]][39:24],
                                                     verdict[members[rank]][49:40], verdict[members[rank]][95:56],
                                                     1'b0, verdict[members[rank]][55:50], 20'd0,
                                                     3'(members[rank]));
                    slot_candidates[slot].push_back(candidate);
                end
            end

            // sample late dequeues as class 0
            members.delete();
            for (int lane = 0; lane < 2; lane++) begin
                if (deq_valid[lane] && is_late(record_lane(deq_record, lane), deq_time, sojourn[lane]))
                    members.push_back(lane);
            end
            if (members.size() != 0) begin
                sample_class(0, members.size(), selected);
                foreach (members[rank]) begin
                    if (!selected[rank])
                        continue;
                    record = record_lane(deq_record, members[rank]);
                    candidate.lane = 4 + members[rank];
                    candidate.cells = cells_of(record[39:24]);
                    candidate.data = make_descriptor(record[23:0], record[39:24], record[49:40], record[89:50],
                                                     1'b1, 6'd0, sojourn[members[rank]], 3'(4 + members[rank]));
                    slot_candidates[slot].push_back(candidate);
                end
            end
        endfunction

        // pick up to two in rotating order
        function void pick(int credit_value, ref int order[$]);
            int remaining;
            int lane;
            order.delete();
            remaining = credit_value;
            for (int offset = 0; offset < LANES; offset++) begin
                lane = (pointer + offset) % LANES;
                foreach (arbitrated[index]) begin
                    if (arbitrated[index].lane != lane)
                        continue;
                    if (arbitrated[index].cells <= remaining) begin
                        order.push_back(lane);
                        remaining -= arbitrated[index].cells;
                    end
                end
                if (order.size() == 2)
                    break;
            end
        endfunction

        function void add_allowed(bit [5:0] mask);
            foreach (allowed[index])
                if (allowed[index] == mask)
                    return;
            allowed.push_back(mask);
        endfunction

        // List the credit values that the arbiter may see while items are
        // pending. Each pending adjustment may or may not have been applied.
        // Returns are settled at their exact edge, so none is left here but
        // one that is not due yet, which does not count.
        function void credit_options();
            int return_sums[$];
            int adjust_sums[$];
            int adjust_sets[$];
            int sum;
            int count;
            int bit_index;
            return_sums.push_back(0);
            adjust_sums.push_back(0);
            adjust_sets.push_back(0);
            sum = 0;
            bit_index = 0;
            foreach (pending[index]) begin
                if (!pending[index].is_adjust && pending[index].earliest_edge > current_edge)
                    continue;
                if (pending[index].is_adjust) begin
                    count = adjust_sums.size();
                    for (int member = 0; member < count; member++) begin
                        adjust_sums.push_back(adjust_sums[member] + pending[index].cells);
                        adjust_sets.push_back(adjust_sets[member] | (1 << bit_index));
                    end
                    bit_index++;
                end else begin
                    sum += pending[index].cells;
                    return_sums.push_back(sum);
                end
            end
            option_value.delete();
            option_returns.delete();
            option_adjusts.delete();
            foreach (return_sums[first]) begin
                foreach (adjust_sums[second]) begin
                    option_value.push_back(credit + return_sums[first] + adjust_sums[second]);
                    option_returns.push_back(first);
                    option_adjusts.push_back(adjust_sets[second]);
                end
            end
        endfunction

        function void add_outcome(bit [5:0] mask, int option, bit [1:0] ready);
            allowed_mask.push_back(mask);
            allowed_option.push_back(option);
            allowed_ready.push_back(ready);
            add_allowed(mask);
        endfunction

        // Take into the credit every pending item that all outcomes matching
        // the pins had applied.
        function void learn_pending(bit [5:0] observed);
            int fewest_returns;
            int common_adjusts;
            int option;
            int return_index;
            int adjust_index;
            bit matched;
            pending_t kept[$];
            fewest_returns = 1 << 30;
            common_adjusts = -1;
            matched = 1'b0;
            foreach (allowed_mask[index]) begin
                if (allowed_mask[index] != observed)
                    continue;
                option = allowed_option[index];
                matched = 1'b1;
                if (option_returns[option] < fewest_returns)
                    fewest_returns = option_returns[option];
                common_adjusts &= option_adjusts[option];
            end
            if (!matched || (fewest_returns == 0 && common_adjusts == 0))
                return;
            return_index = 0;
            adjust_index = 0;
            foreach (pending[index]) begin
                if (pending[index].is_adjust) begin
                    if (common_adjusts[adjust_index])
                        apply_to_credit(pending[index].cells);
                    else
                        kept.push_back(pending[index]);
                    adjust_index++;
                end else begin
                    if (return_index < fewest_returns)
                        apply_to_credit(pending[index].cells);
                    else
                        kept.push_back(pending[index]);
                    return_index++;
                end
            end
            pending = kept;
        endfunction

        function void apply_to_credit(int cells);
            longint total;
            total = longint'(credit) + cells;
            if (total > CREDIT_MAX) begin
                credit = CREDIT_MAX;
                overflow_count++;
            end else begin
                credit = int'(total);
            end
        endfunction

        function void settle_pending(longint edge_index);
            pending_t kept[$];
            foreach (pending[index]) begin
                if (pending[index].definite_edge <= edge_index)
                    apply_to_credit(pending[index].cells);
                else
                    kept.push_back(pending[index]);
            end
            pending = kept;
        endfunction

        // Step one clock edge. This fills allowed with the grant masks that may
        // appear on adm_grant after the edge, for each pair of bank ready
        // flags (bank 1 in bit 1) that the drain model still holds possible.
        function void step(longint edge_index, bit in_reset, bit [3:0] adm_valid, bit [383:0] adm_verdict,
                           bit [1:0] deq_valid, bit [179:0] deq_record, bit [39:0] deq_time,
                           bit [1:0] ready_options[$]);
            int slot;
            int order[$];
            bit [5:0] mask;
            bit [5:0] first_mask;

            allowed.delete();
            allowed_mask.delete();
            allowed_option.delete();
            allowed_ready.delete();
            arbitrated.delete();
            if (in_reset) begin
                reset_state();
                allowed.push_back(6'b0);
                return;
            end
            current_edge = edge_index;
            settle_pending(edge_index);

            slot = int'((edge_index - 3) % 4);
            if (edge_index >= 3 && slot_valid[slot] && slot_edge[slot] == edge_index - 3)
                arbitrated = slot_candidates[slot];

            // A grant whose bank is not ready is refused with every later one.
            adjust_choice = 1'b0;
            bubble_choice = 1'b0;
            if (arbitrated.size() == 0) begin
                allowed.push_back(6'b0);
            end else begin
                credit_options();
                foreach (option_value[index]) begin
                    pick(option_value[index], order);
                    foreach (ready_options[pair]) begin
                        mask = '0;
                        if (order.size() >= 1 && ready_options[pair][next_bank])
                            mask[order[0]] = 1'b1;
                        if (order.size() == 2 && ready_options[pair][next_bank] && ready_options[pair][1 - next_bank])
                            mask[order[1]] = 1'b1;
                        add_outcome(mask, index, ready_options[pair]);
                        if (pair == 0)
                            first_mask = mask;
                        else if (mask != first_mask)
                            bubble_choice = 1'b1;
                        if (index != 0 && pair == 0 && mask != allowed_mask[0])
                            adjust_choice = 1'b1;
                    end
                end
            end

            capture(edge_index, adm_valid, adm_verdict, deq_valid, deq_record, deq_time);
        endfunction

        function bit is_allowed(bit [5:0] observed);
            foreach (allowed[index])
                if (allowed[index] == observed)
                    return 1'b1;
            return 1'b0;
        endfunction

        // Commit the grants seen on the pins, and note the ready flags that
        // allow them and the banks that they take.
        function void commit(bit [5:0] observed, longint edge_index);
            int lane;
            int granted;
            descriptor_t entry;
            learn_pending(observed);
            ready_fits = (arbitrated.size() == 0) ? 4'hF : 4'h0;
            foreach (allowed_mask[index])
                if (allowed_mask[index] == observed)
                    ready_fits[allowed_ready[index]] = 1'b1;
            granted_banks = '0;
            granted = 0;
            for (int offset = 0; offset < LANES; offset++) begin
                lane = (pointer + offset) % LANES;
                if (!observed[lane])
                    continue;
                foreach (arbitrated[index]) begin
                    if (arbitrated[index].lane != lane)
                        continue;
                    entry.data = arbitrated[index].data;
                    entry.stored = secded_encode(entry.data) ^ inject_mask(ecc_inject);
                    if (ecc_inject[7] || ecc_inject[15])
                        ecc_inject = '0;
                    entry.bank = next_bank;
                    entry.cells = arbitrated[index].cells;
                    entry.grant_edge = edge_index;
                    credit -= entry.cells;
                    granted_banks[next_bank] = 1'b1;
                    next_bank = 1 - next_bank;
                    expected.push_back(entry);
                    granted++;
                end
            end
            if (granted != 0) begin
                for (int offset = LANES - 1; offset >= 0; offset--) begin
                    lane = (pointer + offset) % LANES;
                    if (observed[lane]) begin
                        pointer = (lane + 1) % LANES;
                        break;
                    end
                end
            end
            grant_count += granted;
            deny_count += arbitrated.size() - granted;
        endfunction

        // note a credit return from egr_crd
        function void add_return(int cells, longint edge_index);
            pending_t item;
            if (!return_enable) begin
                discard_count++;
                return;
            end
            item.cells = cells;
            item.is_adjust = 1'b0;
            item.id = 0;
            item.earliest_edge = edge_index + RETURN_LATENCY;
            item.definite_edge = edge_index + RETURN_LATENCY;
            pending.push_back(item);
        endfunction

        function void add_adjust(int cells, int id);
            pending_t item;
            item.cells = cells;
            item.is_adjust = 1'b1;
            item.id = id;
            item.earliest_edge = 0;
            item.definite_edge = 64'sh7FFF_FFFF_FFFF_FFFF;
            pending.push_back(item);
        endfunction

        function void resolve_adjust(int id, bit applied, longint edge_index);
            pending_t kept[$];
            foreach (pending[index]) begin
                if (pending[index].is_adjust && pending[index].id == id) begin
                    if (!applied)
                        continue;
                    pending[index].definite_edge = edge_index;
                end
                kept.push_back(pending[index]);
            end
            pending = kept;
        endfunction

        // check an adjustment against a still credit
        function bit adjust_in_range(int cells);
            longint total;
            total = longint'(credit) + cells;
            return total >= CREDIT_MIN && total <= CREDIT_MAX;
        endfunction

        function bit quiet();
            return pending.size() == 0 && expected.size() == 0;
        endfunction

        // pop the next descriptor in queue order
        function bit pop(output descriptor_t entry, output bit [127:0] offered);
            if (expected.size() == 0)
                return 1'b0;
            entry = expected.pop_front();
            offered = secded_decode(entry.stored);
            if (offered[120])
                corrected_count++;
            if (offered[121]) begin
                uncorrectable_count++;
                last_raw = entry.stored;
                last_bank = entry.bank;
            end
            return 1'b1;
        endfunction

        // Read a register after a quiet period. known is 0 where the model
        // cannot tell.
        function bit [31:0] read_value(bit [15:0] address, output bit known);
            known = 1'b1;
            if (address == SLICE_ID)
                return SLICE_ID_VALUE;
            if (address == SLICE_CONTROL)
                return {23'b0, return_enable, 4'b0, scale};
            if (address == SLICE_CREDIT)
                return 32'(credit);
            if (address == SLICE_ECC_INJECT)
                return {16'b0, ecc_inject};
            if (address == SLICE_GRANT_COUNT)
                return grant_count;
            if (address == SLICE_DENY_COUNT)
                return deny_count;
            if (address == SLICE_HIGH_REASON_COUNT)
                return high_reason_count;
            if (address == SLICE_THRESH_SKIP_COUNT)
                return thresh_skip_count;
            if (address == SLICE_CREDIT_OVERFLOW_COUNT)
                return overflow_count;
            if (address == SLICE_RETURN_DISCARD_COUNT)
                return discard_count;
            if (address == SLICE_ECC_CORRECTED_COUNT)
                return corrected_count;
            if (address == SLICE_ECC_UNCORRECTABLE_COUNT)
                return uncorrectable_count;
            if (address >= SLICE_ECC_LAST_RAW && address < SLICE_ECC_LAST_RAW + 4)
                return last_raw[32 * (address - SLICE_ECC_LAST_RAW) +: 32];
            if (address >= SLICE_SAMPLER_RATE && address < SLICE_SAMPLER_RATE + SAMPLED_CLASSES)
                return {16'b0, rate[address - SLICE_SAMPLER_RATE]};
            if (address >= SLICE_THRESH_STAGE && address < SLICE_THRESH_STAGE + 4)
                return {16'b0, thresh_stage[16 * (address - SLICE_THRESH_STAGE) +: 16]};
            known = 1'b0;
            return '0;
        endfunction

        // apply a successful ring write
        function void write_register(bit [15:0] address, bit [31:0] data);
            if (address == SLICE_CONTROL) begin
                scale = data[3:0];
                return_enable = data[8];
            end else if (address == SLICE_ECC_INJECT) begin
                ecc_inject = data[15:0];
            end else if (address == SLICE_GRANT_COUNT) begin
                grant_count = 0;
            end else if (address == SLICE_DENY_COUNT) begin
                deny_count = 0;
            end else if (address == SLICE_HIGH_REASON_COUNT) begin
                high_reason_count = 0;
            end else if (address == SLICE_THRESH_SKIP_COUNT) begin
                thresh_skip_count = 0;
            end else if (address == SLICE_CREDIT_OVERFLOW_COUNT) begin
                overflow_count = 0;
            end else if (address == SLICE_RETURN_DISCARD_COUNT) begin
                discard_count = 0;
            end else if (address == SLICE_ECC_CORRECTED_COUNT) begin
                corrected_count = 0;
            end else if (address == SLICE_ECC_UNCORRECTABLE_COUNT) begin
                uncorrectable_count = 0;
            end else if (address >= SLICE_SAMPLER_RATE && address < SLICE_SAMPLER_RATE + SAMPLED_CLASSES) begin
                set_rate(address - SLICE_SAMPLER_RATE, data[15:0]);
            end else if (address >= SLICE_THRESH_STAGE && address < SLICE_THRESH_STAGE + 4) begin
                thresh_stage[16 * (address - SLICE_THRESH_STAGE) +: 16] = data[15:0];
            end else if (address == SLICE_THRESH_CMD) begin
                if (data[8]) begin
                    threshold_word[data[7:0]] = thresh_stage;
                    threshold_known[data[7:0]] = 1'b1;
                end else begin
                    thresh_stage = threshold_word[data[7:0]];
                end
            end
        endfunction
    endclass

    // top sessions, header and copy counters
    class top_model;
        bit [5:0] session_map[SAMPLED_CLASSES];
        bit [15:0] snap_len[SESSIONS];
        bit [31:0] sequence_number[SESSIONS];
        bit [7:0] template_bytes[SESSIONS][64];
        bit template_known[SESSIONS];
        bit [31:0] template_stage[16];
        bit [63:0] counter[256];
        bit counter_known[256];
        bit [63:0] counter_capture;
        bit counter_capture_known;
        int unsigned copy_count;
        int unsigned return_count;
        string messages[$];

        function new();
            foreach (template_known[session])
                template_known[session] = 1'b0;
            foreach (counter_known[index])
                counter_known[index] = 1'b0;
            counter_capture_known = 1'b0;
            reset_state();
        endfunction

        function void reset_state();
            foreach (session_map[index])
                session_map[index] = '0;
            foreach (snap_len[session]) begin
                snap_len[session] = '0;
                sequence_number[session] = '0;
            end
            foreach (template_stage[index])
                template_stage[index] = '0;
            copy_count = 0;
            return_count = 0;
        endfunction

        function void set_template(int session, bit [7:0] bytes[64]);
            foreach (bytes[index])
                template_bytes[session][index] = bytes[index];
            template_known[session] = 1'b1;
        endfunction

        // compute the IPv4 header checksum
        function bit [15:0] header_checksum(bit [7:0] header[64]);
            int unsigned sum;
            sum = 0;
            for (int index = 14; index < 34; index += 2)
                sum += {header[index], header[index + 1]};
            while (sum > 32'hFFFF)
                sum = (sum & 32'hFFFF) + (sum >> 16);
            return ~sum[15:0];
        endfunction

        function int copy_length(int session, int length);
            int result;
            result = length;
            if (snap_len[session] < result)
                result = snap_len[session];
            if (COPY_LIMIT < result)
                result = COPY_LIMIT;
            return result;
        endfunction

        // Build the egress word for one drained copy. This advances the
        // sequence number and the copy counters.
        function bit [639:0] take_copy(int pipe, bit [127:0] offered);
            bit [119:0] data;
            bit [7:0] header[64];
            bit [5:0] class_id;
            bit [9:0] queue;
            bit [39:0] timestamp;
            bit [15:0] total;
            bit [15:0] checksum;
            bit [31:0] number;
            bit [639:0] word;
            int session;
            int index;

            data = offered[119:0];
            class_id = data[96:91];
            queue = data[49:40];
            timestamp = data[89:50];
            session = session_map[class_id];
            if (!template_known[session])
                messages.push_back($sformatf("copy of class %0d uses session %0d, whose template was never written",
                                             class_id, session));

            foreach (header[byte_index])
                header[byte_index] = template_bytes[session][byte_index];
            total = 16'(50 + copy_length(session, data[39:24]));
            header[16] = total[15:8];
            header[17] = total[7:0];
            number = sequence_number[session];
            sequence_number[session] = number + 1;
            for (int part = 0; part < 4; part++)
                header[38 + part] = number[31 - 8 * part -: 8];
            for (int part = 0; part < 5; part++)
                header[42 + part] = timestamp[39 - 8 * part -: 8];
            header[47] = {data[90], 1'b0, class_id};
            header[48] = {2'(pipe), 4'b0000, queue[9:8]};
            header[49] = queue[7:0];
            header[24] = 8'h00;
            header[25] = 8'h00;
            checksum = header_checksum(header);
            header[24] = checksum[15:8];
            header[25] = checksum[7:0];

            word[127:0] = offered;
            foreach (header[byte_index])
                word[639 - 8 * byte_index -: 8] = header[byte_index];

            index = {pipe[1:0], class_id};
            counter[index] = counter[index] + 1;
            copy_count++;
            return word;
        endfunction

        function bit [31:0] read_value(bit [15:0] address, output bit known);
            known = 1'b1;
            if (address == TOP_ID)
                return TOP_ID_VALUE;
            if (address == TOP_COPY_COUNT)
                return copy_count;
            if (address == TOP_RETURN_COUNT)
                return return_count;
            if (address >= TOP_SESSION_MAP && address < TOP_SESSION_MAP + SAMPLED_CLASSES)
                return {26'b0, session_map[address - TOP_SESSION_MAP]};
            if (address >= TOP_SNAP_LEN && address < TOP_SNAP_LEN + SESSIONS)
                return {16'b0, snap_len[address - TOP_SNAP_LEN]};
            if (address >= TOP_SEQ && address < TOP_SEQ + SESSIONS)
                return sequence_number[address - TOP_SEQ];
            if (address >= TOP_TEMPLATE_STAGE && address < TOP_TEMPLATE_STAGE + 16)
                return template_stage[address - TOP_TEMPLATE_STAGE];
            if (address == TOP_COUNTER_LO) begin
                known = counter_capture_known;
                return counter_capture[31:0];
            end
            if (address == TOP_COUNTER_HI) begin
                known = counter_capture_known;
                return counter_capture[63:32];
            end
            known = 1'b0;
            return '0;
        endfunction

        function void write_register(bit [15:0] address, bit [31:0] data);
            int session;
            if (address == TOP_COPY_COUNT) begin
                copy_count = 0;
            end else if (address == TOP_RETURN_COUNT) begin
                return_count = 0;
            end else if (address >= TOP_SESSION_MAP && address < TOP_SESSION_MAP + SAMPLED_CLASSES) begin
                session_map[address - TOP_SESSION_MAP] = data[5:0];
            end else if (address >= TOP_SNAP_LEN && address < TOP_SNAP_LEN + SESSIONS) begin
                snap_len[address - TOP_SNAP_LEN] = data[15:0];
            end else if (address >= TOP_SEQ && address < TOP_SEQ + SESSIONS) begin
                sequence_number[address - TOP_SEQ] = data;
            end else if (address >= TOP_TEMPLATE_STAGE && address < TOP_TEMPLATE_STAGE + 16) begin
                template_stage[address - TOP_TEMPLATE_STAGE] = data;
            end else if (address == TOP_TEMPLATE_CMD) begin
                session = data[5:0];
                if (data[8]) begin
                    for (int index = 0; index < 64; index++)
                        template_bytes[session][index] = template_stage[index / 4][31 - 8 * (index % 4) -: 8];
                    template_known[session] = 1'b1;
                end else begin
                    for (int index = 0; index < 64; index++)
                        template_stage[index / 4][31 - 8 * (index % 4) -: 8] = template_bytes[session][index];
                end
            end else if (address == TOP_COUNTER_CMD) begin
                if (data[9:8] != 2'd2) begin
                    counter_capture = counter[data[7:0]];
                    counter_capture_known = counter_known[data[7:0]];
                end
                if (data[9:8] != 2'd0) begin
                    counter[data[7:0]] = '0;
                    counter_known[data[7:0]] = 1'b1;
                end
            end
        endfunction
    endclass

endpackage
