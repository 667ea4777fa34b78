// One free list with links of its own, as the rest of the slice drives it
module free_list_alone (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       grant,
    input  logic       give_back,
    output logic       ready,
    output logic       take,
    output logic [6:0] taken_slot,
    output logic       return_valid,
    output logic [6:0] return_index
);

    logic [6:0] link [128];
    logic [6:0] slot;
    logic [6:0] head_index;
    logic       link_write;
    logic [6:0] link_index;

    logic [6:0] held [128];
    logic [6:0] held_head;
    logic [6:0] held_tail;
    logic [7:0] held_count;

    // The grant registers load only while the bank is ready.
    always_ff @(posedge clk) begin
        if (!rst_n)
            take <= 1'b0;
        else
            take <= grant && ready;
    end

    // Slots come back in the order they were taken, as the mirror queue pops
    // them, and only once they have been taken.
    assign return_valid = give_back && held_count != 0;
    assign return_index = held[held_head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_head  <= '0;
            held_tail  <= '0;
            held_count <= '0;
        end else begin
            if (take)
                held_tail <= held_tail + 7'd1;
            if (return_valid)
                held_head <= held_head + 7'd1;
            held_count <= held_count + 8'(take) - 8'(return_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (take)
            held[held_tail] <= slot;
    end

    free_list u_free_list (
        .clk,
        .rst_n,
        .take,
        .slot,
        .ready,
        .return_valid,
        .return_index,
        .head_index,
        .head_link    (link[head_index]),
        .link_write,
        .link_index
    );

    // The mirror queue never writes the link of a slot on a free list, so
    // these links stand for the shared array.
    always_ff @(posedge clk) begin
        if (link_write)
            link[link_index] <= return_index;
    end

    // Only a taken slot is used.
    assign taken_slot = take ? slot : 7'd0;

endmodule
