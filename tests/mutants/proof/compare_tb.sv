// Random comparison of the arbiter and descriptor path with a mutant copy
module compare_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES_PER_PHASE = 20000;

    logic clk;
    logic rst_n;
    logic [3:0] verdict_candidate;
    logic [3:0][95:0] verdict_fields;
    logic [1:0] dequeue_candidate;
    logic [1:0][89:0] dequeue_fields;
    logic [1:0][19:0] dequeue_sojourn;
    logic return_valid;
    logic [8:0] return_cells;
    logic return_enable;
    logic adjust_request;
    logic [16:0] adjust_cells;
    logic [15:0] inject_control;
    logic mq_ready;

    // outputs of both, packed for one compare
    typedef struct packed {
        logic adjust_done;
        logic adjust_error;
        logic [5:0] lane_grant;
        logic [16:0] credit;
        logic [1:0] grant_events;
        logic [2:0] deny_events;
        logic saturation_event;
        logic discard_event;
        logic inject_taken;
        logic mq_valid;
        logic [127:0] mq_desc;
        logic corrected_event;
        logic uncorrectable_event;
        logic [7:0] last_bad_slot;
        logic [127:0] last_bad_word;
    } outputs_t;

    outputs_t golden;
    outputs_t candidate;

    grant_path u_golden (
        .clk, .rst_n, .verdict_candidate, .verdict_fields, .dequeue_candidate, .dequeue_fields, .dequeue_sojourn,
        .return_valid, .return_cells, .return_enable, .adjust_request, .adjust_cells,
        .adjust_done (golden.adjust_done), .adjust_error (golden.adjust_error), .lane_grant (golden.lane_grant),
        .credit (golden.credit), .grant_events (golden.grant_events), .deny_events (golden.deny_events),
        .saturation_event (golden.saturation_event), .discard_event (golden.discard_event), .inject_control,
        .inject_taken (golden.inject_taken), .mq_valid (golden.mq_valid), .mq_desc (golden.mq_desc), .mq_ready,
        .corrected_event (golden.corrected_event), .uncorrectable_event (golden.uncorrectable_event),
        .last_bad_slot (golden.last_bad_slot), .last_bad_word (golden.last_bad_word)
    );

    grant_path_mutant u_candidate (
        .clk, .rst_n, .verdict_candidate, .verdict_fields, .dequeue_candidate, .dequeue_fields, .dequeue_sojourn,
        .return_valid, .return_cells, .return_enable, .adjust_request, .adjust_cells,
        .adjust_done (candidate.adjust_done), .adjust_error (candidate.adjust_error),
        .lane_grant (candidate.lane_grant), .credit (candidate.credit), .grant_events (candidate.grant_events),
        .deny_events (candidate.deny_events), .saturation_event (candidate.saturation_event),
        .discard_event (candidate.discard_event), .inject_control, .inject_taken (candidate.inject_taken),
        .mq_valid (candidate.mq_valid), .mq_desc (candidate.mq_desc), .mq_ready,
        .corrected_event (candidate.corrected_event), .uncorrectable_event (candidate.uncorrectable_event),
        .last_bad_slot (candidate.last_bad_slot), .last_bad_word (candidate.last_bad_word)
    );

    int seed;
    int phases;
    int candidate_percent;
    int ready_percent;
    int return_percent;
    longint cycles;
    longint differences;
    longint grants;
    longint refusals;
    longint bypass[2];
    longint stale_refill[2];

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Count the golden's cycles in which the free-list mutants act: a
    // returned slot that goes straight into the prefetch (mutants 3 and 92),
    // and a take with one slot prefetched whose refill is not the slot that
    // the second prefetch entry holds (mutant 101).
    task automatic count_activations();
        if (u_golden.u_descriptor_path.u_lists.u_free_list0.from_return)
            bypass[0]++;
        if (u_golden.u_descriptor_path.u_lists.u_free_list1.from_return)
            bypass[1]++;
        if (u_golden.u_descriptor_path.u_lists.u_free_list0.take && !u_golden.u_descriptor_path.u_lists.u_free_list0.prefetch_valid[1]
            && u_golden.u_descriptor_path.u_lists.u_free_list0.refill_valid
            && u_golden.u_descriptor_path.u_lists.u_free_list0.prefetch_slot[1] != u_golden.u_descriptor_path.u_lists.u_free_list0.refill_slot)
            stale_refill[0]++;
        if (u_golden.u_descriptor_path.u_lists.u_free_list1.take && !u_golden.u_descriptor_path.u_lists.u_free_list1.prefetch_valid[1]
            && u_golden.u_descriptor_path.u_lists.u_free_list1.refill_valid
            && u_golden.u_descriptor_path.u_lists.u_free_list1.prefetch_slot[1] != u_golden.u_descriptor_path.u_lists.u_free_list1.refill_slot)
            stale_refill[1]++;
    endtask

    // Draw one cycle's inputs. Lengths stay small so that the credit rarely
    // limits the grants and the banks fill behind a slow mq_ready.
    task automatic drive();
        verdict_candidate = '0;
        dequeue_candidate = '0;
        for (int lane = 0; lane < 4; lane++) begin
            verdict_candidate[lane] = ($urandom % 100) < candidate_percent;
            verdict_fields[lane] = {$urandom, $urandom, $urandom};
            verdict_fields[lane][39:24] = 16'($urandom % 600);
        end
        for (int lane = 0; lane < 2; lane++) begin
            dequeue_candidate[lane] = ($urandom % 100) < candidate_percent;
            dequeue_fields[lane] = {$urandom, $urandom, $urandom};
            dequeue_fields[lane][39:24] = 16'($urandom % 600);
            dequeue_sojourn[lane] = 20'($urandom);
        end
        return_valid = ($urandom % 100) < return_percent;
        return_cells = 9'($urandom % 8);
        return_enable = 1'b1;
        adjust_request = 1'b0;
        adjust_cells = '0;
        inject_control = '0;
        mq_ready = ($urandom % 100) < ready_percent;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("phases=%d", phases))
            phases = 40;
        void'($urandom(seed));
        cycles = 0;
        differences = 0;
        grants = 0;
        refusals = 0;
        bypass = '{0, 0};
        stale_refill = '{0, 0};
        candidate_percent = 50;
        ready_percent = 50;
        return_percent = 30;
        drive();

        // reset, then load a large credit
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        adjust_request = 1'b1;
        adjust_cells = 17'd60000;
        @(negedge clk);

        // each phase draws its own densities, from idle to flooded
        for (int phase = 0; phase < phases; phase++) begin
            candidate_percent = $urandom % 101;
            ready_percent = $urandom % 101;
            return_percent = $urandom % 60;
            drive();
            adjust_request = 1'b1;
            adjust_cells = 17'd30000;
            @(negedge clk);
            for (int cycle = 0; cycle < CYCLES_PER_PHASE; cycle++) begin
                drive();
                @(posedge clk);
                #0.1;
                cycles++;
                grants += $countones(golden.lane_grant);
                refusals += golden.deny_events;
                count_activations();
                if (golden !== candidate) begin
                    differences++;
                    if (differences <= 5)
                        $display("compare: outputs differ at cycle %0d of phase %0d (candidates %0d%%, mq_ready %0d%%)",
                                 cycle, phase, candidate_percent, ready_percent);
                end
                @(negedge clk);
            end
            $display("compare: phase %0d done, candidates %0d%%, mq_ready %0d%%, returns %0d%%", phase,
                     candidate_percent, ready_percent, return_percent);
        end
        $display("compare: bank 0 and 1 of the golden: %0d and %0d returns straight into the prefetch, %0d and %0d takes whose refill differs from the second prefetch slot",
                 bypass[0], bypass[1], stale_refill[0], stale_refill[1]);
        $display("compare: %0d cycles, %0d grants, %0d candidates refused, %0d cycles with differing outputs",
                 cycles, grants, refusals, differences);
        $finish;
    end

endmodule
