// Mirror queue drain arbiter
module drain_arbiter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [3:0]        in_valid,
    input  logic [3:0][127:0] in_desc,
    output logic [3:0]        in_ready,
    // session of each head from the session table
    output logic [3:0][5:0]   head_class,
    input  logic [3:0][5:0]   head_session,
    input  logic              pick_enable,
    output logic              pick_valid,
    output logic [1:0]        pick_pipe,
    output logic [127:0]      pick_desc,
    output logic [5:0]        pick_session
);

    logic [3:0]        head_valid;
    logic [3:0][127:0] head_desc;
    logic [3:0]        head_taken;
    logic [1:0]        last_pick;
    logic [3:0]        select;

    // Buffer two descriptors per slice
    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_buffer
        mq_link_stage #(.WIDTH(128)) u_buffer (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_valid  (in_valid[pipe]),
            .in_data   (in_desc[pipe]),
            .in_ready  (in_ready[pipe]),
            .out_valid (head_valid[pipe]),
            .out_data  (head_desc[pipe]),
            .out_ready (head_taken[pipe])
        );
    end

    // Look up every head's session beside the pick
    // The session is the template macro address, and looking it up after the
    // pick would put the whole SESSION_MAP read behind the round robin.
    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_class
        assign head_class[pipe] = head_desc[pipe][96:91];
    end

    // Find the first slice after the last pick that holds a descriptor
    always_comb begin
        logic [1:0] candidate;
        select = '0;
        for (int offset = 4; offset >= 1; offset--) begin
            candidate = last_pick + 2'(offset);
            if (head_valid[candidate]) begin
                select = 4'b0001 << candidate;
            end
        end
    end

    // Pick it
    assign head_taken = pick_enable ? select : 4'b0000;
    assign pick_valid = |head_taken;

    always_comb begin
        pick_pipe    = 2'd0;
        pick_desc    = '0;
        pick_session = '0;
        for (int pipe = 0; pipe < 4; pipe++) begin
            if (select[pipe]) begin
                pick_pipe = 2'(pipe);
            end
            pick_desc    = pick_desc | (head_desc[pipe] & {128{select[pipe]}});
            pick_session = pick_session | (head_session[pipe] & {6{select[pipe]}});
        end
    end

    // Remember the last pick
    // The reset value 3 gives slice 0 the first turn.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_pick <= 2'd3;
        end else if (pick_valid) begin
            last_pick <= pick_pipe;
        end
    end

endmodule
