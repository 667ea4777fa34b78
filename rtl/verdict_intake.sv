// Admission verdict intake
module verdict_intake #(
    parameter int SAMPLED_CLASSES = 64
) (
    input  logic             clk,
    input  logic             rst_n,

    // port registers
    input  logic [3:0]       verdict_valid,
    input  logic [383:0]     verdict,

    // samplers
    output logic [3:0]       drop_valid,
    output logic [3:0][5:0]  drop_class,
    input  logic [3:0]       drop_selected,

    // stage 2 candidates
    output logic [3:0]       candidate_valid,
    output logic [3:0][95:0] candidate_fields,

    // verdicts with a reason beyond the samplers
    output logic [2:0]       high_reason_events
);

    localparam int LANES = 4;

    logic [LANES-1:0] high_reason;

    // Hand every valid verdict to the samplers, which ignore reason 0 and
    // reasons beyond their count.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign drop_valid[lane] = verdict_valid[lane];
        assign drop_class[lane] = verdict[96*lane+50 +: 6];
        assign high_reason[lane] = verdict_valid[lane] && 32'(drop_class[lane]) >= SAMPLED_CLASSES;
    end

    // The count is left unregistered, because with 64 classes it is always
    // zero and a constant register would be removed by synthesis.
    assign high_reason_events = 3'(high_reason[0]) + 3'(high_reason[1]) + 3'(high_reason[2])
                                + 3'(high_reason[3]);

    // hold the sampled candidates for stage 2
    always_ff @(posedge clk) begin
        if (!rst_n)
            candidate_valid <= '0;
        else
            candidate_valid <= drop_selected;
    end

    always_ff @(posedge clk) begin
        candidate_fields <= verdict;
    end

endmodule
