// Ring command entry
module ring_entry (
    input  logic        clk_ring,
    input  logic        ring_rst_n,
    input  logic        ring_early_n,
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic        ring_out_valid,
    output logic        command_valid
);

    logic [1:0] settle_count;
    logic       outstanding;
    logic       outstanding_next;

    // Pass a command only when it transfers
    assign command_valid = ring_in_valid && ring_in_ready;

    // Track the command on the ring
    // Only one command travels at a time, so whatever leaves on ring_out
    // next is its response, or the command itself when no node took it.
    assign outstanding_next = command_valid || (outstanding && !ring_out_valid);

    // Hold ready low for four cycles after reset so every node is running, and
    // drop it one edge ahead of a new reset so no command transfers into it
    always_ff @(posedge clk_ring) begin
        if (!ring_rst_n) begin
            settle_count  <= 2'd0;
            outstanding   <= 1'b0;
            ring_in_ready <= 1'b0;
        end else begin
            if (settle_count != 2'd3) begin
                settle_count <= settle_count + 2'd1;
            end
            outstanding   <= outstanding_next;
            ring_in_ready <= settle_count == 2'd3 && !outstanding_next && ring_early_n;
        end
    end

endmodule
