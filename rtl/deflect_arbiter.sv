// Deflect arbiter and pool credit
module deflect_arbiter (
    input  logic               clk,
    input  logic               rst_n,

    // stage 2 candidates: verdict lanes 0 to 3, dequeue lanes 4 and 5
    input  logic [3:0]         verdict_candidate,
    input  logic [3:0][95:0]   verdict_fields,
    input  logic [1:0]         dequeue_candidate,
    input  logic [1:0][89:0]   dequeue_fields,
    input  logic [1:0][19:0]   dequeue_sojourn,

    // credit return, registered at the port
    input  logic               return_valid,
    input  logic [8:0]         return_cells,
    input  logic               return_enable,

    // ring adjustment
    input  logic               adjust_request,
    input  logic [16:0]        adjust_cells,
    output logic               adjust_done,
    output logic               adjust_error,

    // descriptor banks
    input  logic [1:0]         bank_ready,

    // grant registers
    output logic [5:0]         lane_grant,
    output logic [1:0]         grant_valid,
    output logic [1:0]         grant_bank,
    output logic [1:0][119:0]  grant_data,

    // status
    output logic [16:0]        credit,
    output logic [1:0]         grant_events,
    output logic [2:0]         deny_events,
    output logic               saturation_event,
    output logic               discard_event
);

    localparam int LANES = 6;
    localparam int PAIRS = LANES * (LANES - 1) / 2;

    // Return the place of lane pair (first, second), first below second.
    function automatic int pair_index(input int first, input int second);
        pair_index = 0;
        for (int lane = 0; lane < first; lane++)
            pair_index += LANES - 1 - lane;
        pair_index += second - first - 1;
    endfunction

    // Return the 256-byte cells of a packet, at least one.
    function automatic logic [8:0] cells_of(input logic [15:0] length);
        if (length[15:8] == '0)
            cells_of = 9'd1;
        else
            cells_of = {1'b0, length[15:8]} + 9'(length[7:0] != '0);
    endfunction

    // Return whether a cell count fits in the credit.
    function automatic logic fits(input logic [16:0] credit_value, input logic [9:0] cells);
        fits = !credit_value[16] && (credit_value[15:10] != '0 || credit_value[9:0] >= cells);
    endfunction

    // stage 2: cells and pair sums
    logic [LANES-1:0][8:0] cells;
    logic [LANES-1:0] held_valid;
    logic [LANES-1:0][8:0] held_cells;
    logic [PAIRS-1:0][9:0] held_pair_cells;
    logic [3:0][95:0] held_verdict;
    logic [1:0][89:0] held_dequeue;
    logic [1:0][19:0] held_sojourn;

    for (genvar lane = 0; lane < 4; lane++) begin : g_verdict_cells
        assign cells[lane] = cells_of(verdict_fields[lane][39:24]);
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_dequeue_cells
        assign cells[4 + lane] = cells_of(dequeue_fields[lane][39:24]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            held_valid <= '0;
        else
            held_valid <= {dequeue_candidate, verdict_candidate};
    end

    always_ff @(posedge clk) begin
        held_cells <= cells;
        held_verdict <= verdict_fields;
        held_dequeue <= dequeue_fields;
        held_sojourn <= dequeue_sojourn;
        for (int first = 0; first < LANES; first++)
            for (int second = first + 1; second < LANES; second++)
                held_pair_cells[pair_index(first, second)] <= 10'(cells[first]) + 10'(cells[second]);
    end

    // stage 3: fit every candidate and pair against the credit register
    logic [LANES-1:0] single_fit;
    logic [LANES-1:0][LANES-1:0] pair_fit;

    always_comb begin
        pair_fit = '0;
        for (int first = 0; first < LANES; first++) begin
            single_fit[first] = held_valid[first] && fits(credit, {1'b0, held_cells[first]});
            for (int second = first + 1; second < LANES; second++) begin
                pair_fit[first][second] = held_valid[first] && held_valid[second]
                                          && fits(credit, held_pair_cells[pair_index(first, second)]);
                pair_fit[second][first] = pair_fit[first][second];
            end
        end
    end

    // scan in rotating order from the pointer
    logic [LANES-1:0] pointer;
    logic [LANES-1:0] first_pick;
    logic [LANES-1:0] second_pick;

    always_comb begin
        logic earlier_fit;
        logic earlier_pair;
        first_pick = '0;
        second_pick = '0;
        earlier_pair = 1'b0;
        for (int start = 0; start < LANES; start++) begin
            earlier_fit = 1'b0;
            for (int first = 0; first < LANES; first++) begin
                if (pointer[start] && single_fit[(start + first) % LANES] && !earlier_fit) begin
                    first_pick[(start + first) % LANES] = 1'b1;
                    earlier_pair = 1'b0;
                    for (int second = first + 1; second < LANES; second++) begin
                        if (pair_fit[(start + first) % LANES][(start + second) % LANES] && !earlier_pair)
                            second_pick[(start + second) % LANES] = 1'b1;
                        earlier_pair |= pair_fit[(start + first) % LANES][(start + second) % LANES];
                    end
                end
                earlier_fit |= single_fit[(start + first) % LANES];
            end
        end
    end

    // Refuse a grant whose bank has no free slot, and every grant after it,
    // to keep strict bank alternation.
    logic next_bank;
    logic accept_first;
    logic accept_second;
    logic [LANES-1:0] granted_first;
    logic [LANES-1:0] granted_second;

    assign accept_first = bank_ready[next_bank];
    assign accept_second = accept_first && bank_ready[!next_bank];
    assign granted_first = accept_first ? first_pick : '0;
    assign granted_second = accept_second ? second_pick : '0;

    // Check an adjustment against the credit of the cycle before it is
    // applied, so that the credit loop adds only registers. Grants in between
    // never take more than the credit, so the sum cannot fall below -65,536.
    logic signed [17:0] adjust_sum;
    logic adjust_fits;
    logic signed [17:0] return_adjust;

    assign adjust_sum = 18'($signed(credit)) + 18'($signed(adjust_cells));
    assign adjust_fits = adjust_sum >= -18'sd65536 && adjust_sum <= 18'sd65535;

    always_ff @(posedge clk) begin
        if (!rst_n)
            return_adjust <= '0;
        else
            return_adjust <= ((return_valid && return_enable) ? 18'(return_cells) : '0)
                             + ((adjust_request && adjust_fits) ? 18'($signed(adjust_cells)) : '0);
    end

    // Work out the next credit of every outcome in parallel with the scan,
    // so that the picks only select one of them.
    localparam int OUTCOMES = 1 + LANES + PAIRS;

    logic [OUTCOMES-1:0][17:0] outcome_sum;
    logic [OUTCOMES-1:0][16:0] outcome_credit;
    logic [OUTCOMES-1:0] outcome_saturated;
    logic [OUTCOMES-1:0] outcome_taken;

    assign outcome_sum[0] = 18'($signed(credit)) + return_adjust;
    assign outcome_taken[0] = granted_first == '0;

    for (genvar first = 0; first < LANES; first++) begin : g_single
        assign outcome_sum[1 + first] = 18'($signed(credit)) + return_adjust - 18'(held_cells[first]);
        assign outcome_taken[1 + first] = granted_first[first] && granted_second == '0;
    end

    for (genvar first = 0; first < LANES; first++) begin : g_first
        for (genvar second = first + 1; second < LANES; second++) begin : g_second
            localparam int OUTCOME = 1 + LANES + pair_index(first, second);
            assign outcome_sum[OUTCOME] = 18'($signed(credit)) + return_adjust
                                          - 18'(held_pair_cells[pair_index(first, second)]);
            assign outcome_taken[OUTCOME] = (granted_first[first] && granted_second[second])
                                            || (granted_first[second] && granted_second[first]);
        end
    end

    // saturate at the top of the range
    for (genvar outcome = 0; outcome < OUTCOMES; outcome++) begin : g_saturate
        assign outcome_saturated[outcome] = !outcome_sum[outcome][17] && outcome_sum[outcome][16];
        assign outcome_credit[outcome] = outcome_saturated[outcome] ? 17'h0ffff : outcome_sum[outcome][16:0];
    end

    // select the outcome of the picks
    logic [16:0] credit_next;
    logic saturated;

    always_comb begin
        credit_next = '0;
        saturated = 1'b0;
        for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
            if (outcome_taken[outcome]) begin
                credit_next |= outcome_credit[outcome];
                saturated |= outcome_saturated[outcome];
            end
        end
    end

    // last lane granted, for the pointer
    logic [LANES-1:0] last_granted;
    logic [LANES-1:0] granted_lanes;

    assign last_granted = (granted_second != '0) ? granted_second : granted_first;
    assign granted_lanes = granted_first | granted_second;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= '0;
            pointer <= 6'b000001;
            next_bank <= 1'b0;
            lane_grant <= '0;
            grant_valid <= '0;
            deny_events <= '0;
            saturation_event <= 1'b0;
            discard_event <= 1'b0;
            adjust_done <= 1'b0;
            adjust_error <= 1'b0;
        end else begin
            credit <= credit_next;
            if (granted_lanes != '0)
                pointer <= {last_granted[LANES-2:0], last_granted[LANES-1]};
            next_bank <= next_bank ^ (granted_first != '0 && granted_second == '0);
            lane_grant <= granted_lanes;
            grant_valid <= {granted_second != '0, granted_first != '0};
            deny_events <= 3'($countones(held_valid & ~granted_lanes));
            saturation_event <= saturated;
            discard_event <= return_valid && !return_enable;
            adjust_done <= adjust_request;
            adjust_error <= adjust_request && !adjust_fits;
        end
    end

    // build the descriptor data of every lane
    logic [LANES-1:0][119:0] descriptor;

    for (genvar lane = 0; lane < 4; lane++) begin : g_drop_descriptor
        assign descriptor[lane] = {
            3'(lane),                        // ingress lane
            20'd0,                           // sojourn
            held_verdict[lane][55:50],       // class
            1'b0,                            // kind
            held_verdict[lane][95:56],       // enqueue timestamp
            held_verdict[lane][49:0]         // queue, length, buffer pointer
        };
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_late_descriptor
        assign descriptor[4 + lane] = {
            3'(4 + lane),
            held_sojourn[lane],
            6'd0,
            1'b1,
            held_dequeue[lane]
        };
    end

    // select the descriptor of each grant
    logic [1:0][119:0] pick_data;

    always_comb begin
        pick_data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (first_pick[lane])
                pick_data[0] |= descriptor[lane];
            if (second_pick[lane])
                pick_data[1] |= descriptor[lane];
        end
    end

    // The second bank is always the other one, and bit 2 of the lane is
    // always the kind bit, so neither is held twice.
    logic first_bank;
    logic [1:0][118:0] grant_body;

    always_ff @(posedge clk) begin
        first_bank <= next_bank;
        grant_body[0] <= pick_data[0][118:0];
        grant_body[1] <= pick_data[1][118:0];
    end

    assign grant_bank = {!first_bank, first_bank};
    assign grant_data[0] = {grant_body[0][90], grant_body[0]};
    assign grant_data[1] = {grant_body[1][90], grant_body[1]};
    assign grant_events = 2'(grant_valid[0]) + 2'(grant_valid[1]);

endmodule
