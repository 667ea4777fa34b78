// Reset synchronizer
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n,
    output logic rst_early_n
);

    logic capture1;
    logic capture2;
    logic settle1;
    logic settle2;

    // capture the reset asynchronously so that a short pulse is never missed
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            capture1 <= 1'b0;
            capture2 <= 1'b0;
        end else begin
            capture1 <= 1'b1;
            capture2 <= capture1;
        end
    end

    // Pass assertion as well as release through two plain flops, so that logic
    // with synchronous reset never sees an edge between its clock edges.
    always_ff @(posedge clk) begin
        settle1 <= capture2;
        settle2 <= settle1;
    end

    assign rst_out_n = settle2;

    // Lead the reset by one edge, for registered readies
    // A ready register loaded from this falls in time to refuse the transfer
    // at the first edge that logic spends in reset, and rises in time for the
    // first edge that logic runs.
    assign rst_early_n = settle1;

endmodule
