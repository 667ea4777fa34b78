// Mirror queue link stage
module mq_link_stage #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             main_free;
    logic             main_load;
    logic             skid_valid_next;

    // The output entry drives out_* straight from flops. The skid entry
    // catches the word taken while the output entry stalls, so in_ready can
    // be a flop and still lose no cycle.
    assign take      = in_valid && in_ready;
    assign main_free = !out_valid || out_ready;
    assign main_load = main_free && (skid_valid || take);

    // Track the skid entry
    always_comb begin
        skid_valid_next = skid_valid;
        if (main_free) begin
            skid_valid_next = 1'b0;
        end else if (take) begin
            skid_valid_next = 1'b1;
        end
    end

    // Update control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (main_free) begin
                out_valid <= skid_valid || take;
            end
            skid_valid <= skid_valid_next;
            in_ready   <= !skid_valid_next;
        end
    end

    // Move data
    always_ff @(posedge clk) begin
        if (main_load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (take && !main_free) begin
            skid_data <= in_data;
        end
    end

endmodule
