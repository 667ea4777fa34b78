// Egress output register
module egress_output (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [639:0] in_data,
    output logic         in_ready,
    output logic         egr_valid,
    output logic [639:0] egr_data,
    input  logic         egr_ready,
    output logic         copy_sent
);

    logic         skid_valid;
    logic [639:0] skid_data;
    logic         take;
    logic         egress_free;
    logic         skid_valid_next;

    // egr_ready reaches only load enables and the skid flag. Every data
    // select comes from flops.
    assign take        = in_valid && in_ready;
    assign egress_free = !egr_valid || egr_ready;

    // Track the skid entry
    always_comb begin
        skid_valid_next = skid_valid;
        if (egress_free) begin
            skid_valid_next = 1'b0;
        end else if (take) begin
            skid_valid_next = 1'b1;
        end
    end

    // Update control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            egr_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
            copy_sent  <= 1'b0;
        end else begin
            if (egress_free) begin
                egr_valid <= skid_valid || take;
            end
            skid_valid <= skid_valid_next;
            in_ready   <= !skid_valid_next;
            copy_sent  <= egr_valid && egr_ready;
        end
    end

    // Move data
    always_ff @(posedge clk) begin
        if (egress_free && (skid_valid || take)) begin
            egr_data <= skid_valid ? skid_data : in_data;
        end
        if (take && !egress_free) begin
            skid_data <= in_data;
        end
    end

endmodule
