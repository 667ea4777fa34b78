// Deflect arbiter unit test
`timescale 1ns / 1ps

module deflect_arbiter_tb;

    localparam int LANES = 6;
    localparam int CREDIT_MAX = 65535;
    localparam int CREDIT_MIN = -65536;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic [5:0] candidate_valid;
    logic [5:0][119:0] candidate_data;
    logic [3:0][95:0] verdict_fields;
    logic [1:0][89:0] dequeue_fields;
    logic [1:0][19:0] dequeue_sojourn;
    logic return_valid;
    logic [8:0] return_cells;
    logic return_enable;
    logic adjust_request;
    logic [16:0] adjust_cells;
    logic [1:0] bank_ready;

    logic adjust_done;
    logic adjust_error;
    logic [5:0] lane_grant;
    logic [1:0] grant_valid;
    logic [1:0] grant_bank;
    logic [1:0][119:0] grant_data;
    logic [16:0] credit;
    logic [1:0] grant_events;
    logic [2:0] deny_events;
    logic saturation_event;
    logic discard_event;

    always #0.5 clk = !clk;

    deflect_arbiter dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .verdict_candidate (candidate_valid[3:0]),
        .verdict_fields    (verdict_fields),
        .dequeue_candidate (candidate_valid[5:4]),
        .dequeue_fields    (dequeue_fields),
        .dequeue_sojourn   (dequeue_sojourn),
        .return_valid      (return_valid),
        .return_cells      (return_cells),
        .return_enable     (return_enable),
        .adjust_request    (adjust_request),
        .adjust_cells      (adjust_cells),
        .adjust_done       (adjust_done),
        .adjust_error      (adjust_error),
        .bank_ready        (bank_ready),
        .lane_grant        (lane_grant),
        .grant_valid       (grant_valid),
        .grant_bank        (grant_bank),
        .grant_data        (grant_data),
        .credit            (credit),
        .grant_events      (grant_events),
        .deny_events       (deny_events),
        .saturation_event  (saturation_event),
        .discard_event     (discard_event)
    );

    // reference model state
    int model_credit;
    int model_pointer;
    int model_bank;
    int model_pending;

    // candidates held for the scan, as applied in the cycle before
    logic [5:0] held_valid;
    logic [5:0][119:0] held_data;

    // expected registers after the scan
    logic [5:0] expect_lanes;
    logic [1:0] expect_valid;
    logic [1:0] expect_bank;
    logic [1:0][119:0] expect_data;
    int expect_grants;
    int expect_denies;
    bit expect_saturated;
    bit expect_discard;
    bit expect_adjust_done;
    bit expect_adjust_error;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    int none [LANES] = '{0, 0, 0, 0, 0, 0};

    function automatic int cells_of(input logic [119:0] data);
        int length;
        length = int'(data[39:24]);
        return (length <= 256) ? 1 : (length + 255) / 256;
    endfunction

    // Run the arbiter rule for one cycle on the held candidates.
    task automatic model_cycle(input logic [1:0] ready, input bit returned, input int returned_cells,
                               input bit enabled, input bit adjusting, input int adjustment);
        int first;
        int second;
        int first_step;
        int granted_first;
        int granted_second;
        int sum;
        bit adjust_fits;

        first = -1;
        second = -1;
        first_step = 0;
        for (int step = 0; step < LANES; step++) begin
            int lane;
            lane = (model_pointer + step) % LANES;
            if (first < 0 && held_valid[lane] && cells_of(held_data[lane]) <= model_credit) begin
                first = lane;
                first_step = step;
            end
        end
        if (first >= 0) begin
            for (int step = first_step + 1; step < LANES; step++) begin
                int lane;
                lane = (model_pointer + step) % LANES;
                if (second < 0 && held_valid[lane]
                    && cells_of(held_data[first]) + cells_of(held_data[lane]) <= model_credit)
                    second = lane;
            end
        end

        // bank alternation refuses a grant without a slot and all after it
        granted_first = (first >= 0 && ready[model_bank]) ? first : -1;
        granted_second = (granted_first >= 0 && second >= 0 && ready[1 - model_bank]) ? second : -1;

        expect_lanes = '0;
        expect_valid = '0;
        expect_data = '0;
        expect_bank = {1'(1 - model_bank), 1'(model_bank)};
        if (granted_first >= 0) begin
            expect_lanes[granted_first] = 1'b1;
            expect_valid[0] = 1'b1;
            expect_data[0] = held_data[granted_first];
        end
        if (granted_second >= 0) begin
            expect_lanes[granted_second] = 1'b1;
            expect_valid[1] = 1'b1;
            expect_data[1] = held_data[granted_second];
        end
        expect_grants = $countones(expect_valid);
        expect_denies = $countones(held_valid) - expect_grants;

        // credit update, with the return and adjustment of the cycle before
        adjust_fits = model_credit + adjustment >= CREDIT_MIN && model_credit + adjustment <= CREDIT_MAX;
        sum = model_credit + model_pending;
        if (granted_first >= 0)
            sum -= cells_of(held_data[granted_first]);
        if (granted_second >= 0)
            sum -= cells_of(held_data[granted_second]);
        model_pending = 0;
        if (returned && enabled)
            model_pending += returned_cells;
        if (adjusting && adjust_fits)
            model_pending += adjustment;
        expect_saturated = sum > CREDIT_MAX || sum < CREDIT_MIN;
        model_credit = (sum > CREDIT_MAX) ? CREDIT_MAX : (sum < CREDIT_MIN) ? CREDIT_MIN : sum;
        expect_discard = returned && !enabled;
        expect_adjust_done = adjusting;
        expect_adjust_error = adjusting && !adjust_fits;

        if (granted_second >= 0)
            model_pointer = (granted_second + 1) % LANES;
        else if (granted_first >= 0)
            model_pointer = (granted_first + 1) % LANES;
        if (granted_first >= 0 && granted_second < 0)
            model_bank = 1 - model_bank;
    endtask

    // Check the registers loaded at the last edge, then apply one cycle of inputs.
    task automatic step(input logic [5:0] valid, input int lengths [LANES], input logic [1:0] ready = 2'b11,
                        input bit returned = 1'b0, input int returned_cells = 0, input bit enabled = 1'b1,
                        input bit adjusting = 1'b0, input int adjustment = 0);
        @(negedge clk);
        check();
        if (adjustment > CREDIT_MAX || adjustment < CREDIT_MIN)
            $fatal(1, "adjustment %0d does not fit the register", adjustment);
        candidate_valid = valid;
        for (int lane = 0; lane < 4; lane++) begin
            verdict_fields[lane] = {$urandom, $urandom, $urandom};
            verdict_fields[lane][39:24] = 16'(lengths[lane]);
            candidate_data[lane] = {3'(lane), 20'd0, verdict_fields[lane][55:50], 1'b0,
                                    verdict_fields[lane][95:56], verdict_fields[lane][49:0]};
        end
        for (int lane = 0; lane < 2; lane++) begin
            dequeue_fields[lane] = 90'({$urandom, $urandom, $urandom});
            dequeue_fields[lane][39:24] = 16'(lengths[4 + lane]);
            dequeue_sojourn[lane] = 20'($urandom);
            candidate_data[4 + lane] = {3'(4 + lane), dequeue_sojourn[lane], 6'd0, 1'b1, dequeue_fields[lane]};
        end
        bank_ready = ready;
        return_valid = returned;
        return_cells = 9'(returned_cells);
        return_enable = enabled;
        adjust_request = adjusting;
        adjust_cells = 17'(adjustment);

        model_cycle(ready, returned, returned_cells, enabled, adjusting, adjustment);
        held_valid = valid;
        held_data = candidate_data;
    endtask

    // Compare the registers with the model after the clock edge.
    task automatic check();
        if (lane_grant !== expect_lanes || grant_valid !== expect_valid
            || (expect_valid[0] && grant_data[0] !== expect_data[0])
            || (expect_valid[1] && grant_data[1] !== expect_data[1])
            || (expect_valid != '0 && grant_bank !== expect_bank)
            || int'($signed(credit)) != model_credit
            || int'(grant_events) != expect_grants || int'(deny_events) != expect_denies
            || saturation_event !== expect_saturated || discard_event !== expect_discard
            || adjust_done !== expect_adjust_done || adjust_error !== expect_adjust_error) begin
            errors++;
            if (errors <= 10)
                $display("  mismatch at %0t: lanes %b expected %b, valid %b expected %b, credit %0d expected %0d",
                         $time, lane_grant, expect_lanes, grant_valid, expect_valid, $signed(credit),
                         model_credit);
        end
    endtask

    // Adjust the credit by the ring. Ring accesses never come in consecutive
    // cycles, so an idle cycle follows.
    task automatic adjust(input int adjustment);
        step('0, none, 2'b11, 1'b0, 0, 1'b1, 1'b1, adjustment);
        step('0, none);
    endtask

    // Bring the credit to a value, with no candidates held.
    task automatic set_credit(input int target);
        if (model_credit == CREDIT_MIN)
            adjust(1);
        adjust(-model_credit);
        adjust(target);
    endtask

    task automatic report(input string name);
        step('0, none);
        step('0, none);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d mismatches)", name, errors);
        end
        errors = 0;
    endtask

    initial begin
        candidate_valid = '0;
        candidate_data = '0;
        verdict_fields = '0;
        dequeue_fields = '0;
        dequeue_sojourn = '0;
        return_valid = 1'b0;
        return_cells = '0;
        return_enable = 1'b0;
        adjust_request = 1'b0;
        adjust_cells = '0;
        bank_ready = 2'b11;
        model_credit = 0;
        model_pointer = 0;
        model_bank = 0;
        model_pending = 0;
        held_valid = '0;
        held_data = '0;
        expect_lanes = '0;
        expect_valid = '0;
        expect_bank = 2'b10;
        expect_data = '0;
        expect_grants = 0;
        expect_denies = 0;
        expect_saturated = 1'b0;
        expect_discard = 1'b0;
        expect_adjust_done = 1'b0;
        expect_adjust_error = 1'b0;

        // Each step below feeds the previous cycle's candidates to the model,
        // so begin with an empty cycle.
        $display("deflect_arbiter: reset");
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // no credit after reset: everything is denied
        step(6'b111111, '{100, 200, 300, 400, 500, 600});
        report("zero credit after reset denies every candidate");

        // add credit by the ring and grant one small candidate
        adjust(100);
        step(6'b000100, '{0, 0, 100, 0, 0, 0});
        step('0, none);
        report("adjustment and a single grant");

        // a large candidate is skipped, later smaller ones are granted
        adjust(-89);
        step(6'b000111, '{5120, 1280, 1025, 0, 0, 0});
        step('0, none);
        report("skip a candidate that does not fit");

        // rotation from the lane after the last grant
        adjust(1000);
        step(6'b111111, '{1, 1, 1, 1, 1, 1});
        step(6'b111111, '{1, 1, 1, 1, 1, 1});
        step(6'b111111, '{1, 1, 1, 1, 1, 1});
        step(6'b100001, '{1, 1, 1, 1, 1, 1});
        step('0, none);
        report("rotating scan");

        // a full bank refuses its grant and every grant after it
        step(6'b000011, '{1, 1, 0, 0, 0, 0}, 2'b10);
        step(6'b000011, '{1, 1, 0, 0, 0, 0}, 2'b01);
        step(6'b000011, '{1, 1, 0, 0, 0, 0}, 2'b01);
        step(6'b000011, '{1, 1, 0, 0, 0, 0}, 2'b00);
        step(6'b000011, '{1, 1, 0, 0, 0, 0}, 2'b11);
        step('0, none);
        report("bank alternation and refusal");

        // the second grant fits only with the first one's cells counted
        set_credit(10);
        step(6'b111000, '{0, 0, 0, 1536, 1280, 1024});
        step('0, none);
        report("pair sum against the credit");

        // returns with and without return enable
        step('0, none, 2'b11, 1'b1, 300, 1'b1);
        step('0, none, 2'b11, 1'b1, 300, 1'b0);
        step(6'b000001, '{25600, 0, 0, 0, 0, 0}, 2'b11, 1'b1, 511, 1'b1);
        step('0, none);
        report("credit return and discard");

        // an adjustment beyond the range ends in error and changes nothing
        adjust(65535);
        set_credit(-1000);
        adjust(-65536);
        adjust(1000 + CREDIT_MIN);
        adjust(-1);
        adjust(CREDIT_MAX);
        report("adjustment out of range");

        // saturation at the top of the range
        set_credit(CREDIT_MAX - 100);
        step('0, none, 2'b11, 1'b1, 200, 1'b1);
        step('0, none, 2'b11, 1'b1, 1, 1'b1);
        report("saturation at 65,535");

        // a negative credit grants nothing until returns repay it
        set_credit(-100);
        step(6'b111111, '{1, 1, 1, 1, 1, 1}, 2'b11, 1'b1, 99, 1'b1);
        step(6'b111111, '{1, 1, 1, 1, 1, 1}, 2'b11, 1'b1, 2, 1'b1);
        step(6'b111111, '{1, 1, 1, 1, 1, 1});
        step('0, none);
        report("negative credit");

        // an adjustment and a grant in one update
        set_credit(50);
        step(6'b000001, '{10240, 0, 0, 0, 0, 0});
        step('0, none, 2'b11, 1'b1, 5, 1'b1, 1'b1, -10);
        step('0, none);
        report("adjustment, return and grant together");

        // grants and the lowest adjustment in one update reach the floor exactly
        set_credit(300);
        step(6'b000011, '{51200, 25600, 0, 0, 0, 0});
        adjust(CREDIT_MIN);
        adjust(-1);
        report("grants and an adjustment down to -65,536");

        // largest packets
        set_credit(600);
        step(6'b110000, '{0, 0, 0, 0, 65535, 65535});
        step(6'b000011, '{0, 256, 0, 0, 0, 0});
        step('0, none);
        report("cells of the largest and smallest lengths");

        // random traffic against the model
        set_credit(200);
        for (int cycle = 0; cycle < 5000; cycle++) begin
            int lengths [LANES];
            for (int lane = 0; lane < LANES; lane++)
                lengths[lane] = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 8000);
            if (cycle % 2 == 0 && $urandom_range(0, 25) == 0)
                step(6'($urandom), lengths, 2'($urandom_range(1, 3)), 1'($urandom), $urandom_range(0, 511),
                     1'($urandom_range(0, 7) != 0), 1'b1, $urandom_range(0, 2000) - 1000);
            else
                step(6'($urandom), lengths, ($urandom_range(0, 9) == 0) ? 2'($urandom) : 2'b11, 1'($urandom),
                     $urandom_range(0, 200), 1'($urandom_range(0, 7) != 0));
        end
        report("random traffic against the model");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "deflect_arbiter: failures");
        $finish;
    end

endmodule
