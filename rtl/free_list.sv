// Free list of one descriptor bank
module free_list (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       take,
    output logic [6:0] slot,
    output logic       ready,
    input  logic       return_valid,
    input  logic [6:0] return_index,
    output logic [6:0] head_index,
    input  logic [6:0] head_link,
    output logic       link_write,
    output logic [6:0] link_index
);

    logic [1:0][6:0] prefetch_slot;
    logic [1:0]      prefetch_valid;
    logic [7:0]      fresh_index;
    logic [6:0]      list_head;
    logic [6:0]      list_tail;
    logic            list_any;
    logic [7:0]      free_count;

    logic            fresh_any;
    logic            list_single;
    logic            want;
    logic            from_fresh;
    logic            from_list;
    logic            from_return;
    logic            refill_valid;
    logic [6:0]      refill_slot;
    logic            to_list;
    logic            enough_one;
    logic            enough_two;

    assign fresh_any   = !fresh_index[7];
    assign list_single = list_head == list_tail;

    // pick the refill source
    assign want         = take || !prefetch_valid[1];
    assign from_fresh   = want && fresh_any;
    assign from_list    = want && !fresh_any && list_any;
    assign from_return  = want && !fresh_any && !list_any && return_valid;
    assign refill_valid = from_fresh || from_list || from_return;
    assign refill_slot  = fresh_any ? fresh_index[6:0] : list_any ? list_head : return_index;
    assign to_list      = return_valid && !from_return;

    // shift the prefetch and append the refill
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefetch_valid <= '0;
        end else if (take) begin
            prefetch_valid[0] <= prefetch_valid[1] || refill_valid;
            prefetch_valid[1] <= prefetch_valid[1] && refill_valid;
        end else begin
            prefetch_valid[0] <= prefetch_valid[0] || refill_valid;
            prefetch_valid[1] <= prefetch_valid[1] || (prefetch_valid[0] && refill_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            prefetch_slot[0] <= prefetch_valid[1] ? prefetch_slot[1] : refill_slot;
            prefetch_slot[1] <= refill_slot;
        end else begin
            if (!prefetch_valid[0])
                prefetch_slot[0] <= refill_slot;
            if (!prefetch_valid[1])
                prefetch_slot[1] <= refill_slot;
        end
    end

    // hand out never-used slots first
    always_ff @(posedge clk) begin
        if (!rst_n)
            fresh_index <= '0;
        else if (from_fresh)
            fresh_index <= fresh_index + 8'd1;
    end

    // unlink the head and append returns
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_any  <= 1'b0;
            list_head <= '0;
            list_tail <= '0;
        end else begin
            if (from_list && !list_single)
                list_head <= head_link;
            else if (to_list && (!list_any || from_list))
                list_head <= return_index;
            if (to_list)
                list_tail <= return_index;
            list_any <= (list_any && !(from_list && list_single)) || to_list;
        end
    end

    assign head_index = list_head;
    assign link_index = list_tail;
    assign link_write = to_list && list_any;

    // count free slots, prefetched ones included
    always_ff @(posedge clk) begin
        if (!rst_n)
            free_count <= 8'd128;
        else
            free_count <= free_count - 8'(take) + 8'(return_valid);
    end

    // Hold one slot back while ready, because a grant made on the last cycle's
    // ready is still in the grant registers and has not been seen here yet.
    always_comb begin
        case ({take, return_valid})
            2'b10: begin
                enough_one = free_count > 8'd1;
                enough_two = free_count > 8'd2;
            end
            2'b01: begin
                enough_one = 1'b1;
                enough_two = free_count != 8'd0;
            end
            default: begin
                enough_one = free_count != 8'd0;
                enough_two = free_count > 8'd1;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= ready ? enough_two : enough_one;
    end

    assign slot = prefetch_slot[0];

endmodule
