// Per-class event samplers
module sampler_array #(
    parameter int SAMPLED_CLASSES = 64
) (
    input  logic            clk,
    input  logic            rst_n,

    // drop events from the verdict lanes, stage 1
    input  logic [3:0]      drop_valid,
    input  logic [3:0][5:0] drop_class,
    output logic [3:0]      drop_selected,

    // late dequeue events, stage 2
    input  logic [1:0]      late_valid,
    output logic [1:0]      late_selected,

    // rate register access
    input  logic            rate_write,
    input  logic [5:0]      rate_class,
    input  logic [15:0]     rate_wdata,
    output logic [15:0]     rate_rdata
);

    localparam int LANES = 4;

    // Return which ranks 0 to 3 of this cycle's events are selected.
    function automatic logic [3:0] ranks_taken(input logic [15:0] count, input logic [15:0] rate);
        logic rate_one;
        logic rate_two;
        logic rate_three;
        logic [2:0] distance;
        ranks_taken = '0;
        rate_one = (rate == 16'd1);
        rate_two = (rate == 16'd2);
        rate_three = (rate == 16'd3);
        for (int rank = 0; rank < LANES; rank++) begin
            distance = 3'(rank) - {1'b0, count[1:0]};
            if (rate != '0 && count[15:2] == '0 && 3'(rank) >= {1'b0, count[1:0]}) begin
                case (distance)
                    3'd0: ranks_taken[rank] = 1'b1;
                    3'd1: ranks_taken[rank] = rate_one;
                    3'd2: ranks_taken[rank] = rate_one | rate_two;
                    3'd3: ranks_taken[rank] = rate_one | rate_three;
                    default: ranks_taken[rank] = 1'b0;
                endcase
            end
        end
    endfunction

    // Return the countdown after this cycle's events of one class. Both the
    // decrement and the reload subtract at most 4, so the upper 14 bits only
    // choose between a register and its decrement, which are ready early.
    function automatic logic [15:0] countdown_after(input logic [15:0] count, input logic [15:0] rate,
                                                    input logic [2:0] events);
        logic reload;
        logic [1:0] excess;
        logic [2:0] wrapped;
        logic [13:0] upper;
        logic [1:0] lower;

        // events beyond the countdown select at least one and restart from the rate
        reload = (count[15:2] == '0) && ({1'b0, count[1:0]} < events);
        excess = 2'(events - {1'b0, count[1:0]} - 3'd1);

        // reduce the excess modulo the rate, plus one
        if (rate == 16'd1)
            wrapped = 3'd1;
        else if (rate == 16'd2)
            wrapped = {2'b00, excess[0]} + 3'd1;
        else if (rate == 16'd3 && excess == 2'd3)
            wrapped = 3'd1;
        else
            wrapped = {1'b0, excess} + 3'd1;

        if (reload) begin
            lower = 2'(rate[1:0] - wrapped[1:0]);
            upper = ({1'b0, rate[1:0]} < wrapped) ? rate[15:2] - 14'd1 : rate[15:2];
        end else begin
            lower = 2'(count[1:0] - events[1:0]);
            upper = ({1'b0, count[1:0]} < events) ? count[15:2] - 14'd1 : count[15:2];
        end
        countdown_after = {upper, lower};
    endfunction

    logic [SAMPLED_CLASSES-1:0][15:0] rate;
    logic [SAMPLED_CLASSES-1:0][15:0] countdown;
    logic [SAMPLED_CLASSES-1:0] load;
    logic [15:0] countdown_load;

    // decode rate writes and their first countdown
    for (genvar class_index = 0; class_index < SAMPLED_CLASSES; class_index++) begin : g_load
        assign load[class_index] = rate_write && rate_class == 6'(class_index);
    end

    assign countdown_load = (rate_wdata != '0) ? rate_wdata - 16'd1 : '0;

    // class 0: late dequeues, at most two a cycle
    logic [1:0] late_ranks;
    logic late_on;
    logic [15:0] late_after_one;
    logic [15:0] late_after_two;

    assign late_ranks = 2'(ranks_taken(countdown[0], rate[0]));
    assign late_on = rate[0] != '0;

    assign late_selected[0] = late_valid[0] & late_ranks[0];
    assign late_selected[1] = late_valid[1] & (late_valid[0] ? late_ranks[1] : late_ranks[0]);

    // Precompute the countdown after one and two events, so that the late
    // path from the threshold table only drives a select.
    assign late_after_one = countdown_after(countdown[0], rate[0], 3'd1);
    assign late_after_two = countdown_after(countdown[0], rate[0], 3'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rate[0] <= '0;
            countdown[0] <= '0;
        end else if (load[0]) begin
            rate[0] <= rate_wdata;
            countdown[0] <= countdown_load;
        end else if (late_on && late_valid == 2'b11) begin
            countdown[0] <= late_after_two;
        end else if (late_on && late_valid != 2'b00) begin
            countdown[0] <= late_after_one;
        end
    end

    // classes 1 and up: drop reasons on four verdict lanes
    logic [SAMPLED_CLASSES-1:1][LANES-1:0] lane_chosen;

    for (genvar class_index = 1; class_index < SAMPLED_CLASSES; class_index++) begin : g_class
        logic [LANES-1:0] hit;
        logic [2:0] events;
        logic [3:0] ranks;
        logic rate_on;

        // decode the lanes of this class
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            assign hit[lane] = drop_valid[lane] && drop_class[lane] == 6'(class_index);
        end

        // a sampler that is off ignores its events
        assign rate_on = rate[class_index] != '0;
        assign events = rate_on ? 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]) : '0;
        assign ranks = ranks_taken(countdown[class_index], rate[class_index]);

        // pick each lane's rank from the lanes before it
        assign lane_chosen[class_index][0] = hit[0] & ranks[0];
        assign lane_chosen[class_index][1] = hit[1] & ranks[{1'b0, hit[0]}];
        assign lane_chosen[class_index][2] = hit[2] & ranks[2'(hit[0]) + 2'(hit[1])];
        assign lane_chosen[class_index][3] = hit[3] & ranks[2'(hit[0]) + 2'(hit[1]) + 2'(hit[2])];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rate[class_index] <= '0;
                countdown[class_index] <= '0;
            end else if (load[class_index]) begin
                rate[class_index] <= rate_wdata;
                countdown[class_index] <= countdown_load;
            end else begin
                countdown[class_index] <= countdown_after(countdown[class_index], rate[class_index], events);
            end
        end
    end

    // gather the lanes back from every class
    always_comb begin
        drop_selected = '0;
        for (int class_index = 1; class_index < SAMPLED_CLASSES; class_index++)
            drop_selected |= lane_chosen[class_index];
    end

    // rate readback
    always_comb begin
        rate_rdata = '0;
        for (int class_index = 0; class_index < SAMPLED_CLASSES; class_index++)
            if (rate_class == 6'(class_index))
                rate_rdata = rate[class_index];
    end

endmodule
