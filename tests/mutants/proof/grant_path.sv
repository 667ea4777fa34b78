// Arbiter and descriptor path of one slice
module grant_path (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [3:0]         verdict_candidate,
    input  logic [3:0][95:0]   verdict_fields,
    input  logic [1:0]         dequeue_candidate,
    input  logic [1:0][89:0]   dequeue_fields,
    input  logic [1:0][19:0]   dequeue_sojourn,
    input  logic               return_valid,
    input  logic [8:0]         return_cells,
    input  logic               return_enable,
    input  logic               adjust_request,
    input  logic [16:0]        adjust_cells,
    output logic               adjust_done,
    output logic               adjust_error,
    output logic [5:0]         lane_grant,
    output logic [16:0]        credit,
    output logic [1:0]         grant_events,
    output logic [2:0]         deny_events,
    output logic               saturation_event,
    output logic               discard_event,
    input  logic [15:0]        inject_control,
    output logic               inject_taken,
    output logic               mq_valid,
    output logic [127:0]       mq_desc,
    input  logic               mq_ready,
    output logic               corrected_event,
    output logic               uncorrectable_event,
    output logic [7:0]         last_bad_slot,
    output logic [127:0]       last_bad_word
);

    logic [1:0]        bank_ready;
    logic [1:0]        grant_valid;
    logic [1:0]        grant_bank;
    logic [1:0][119:0] grant_data;

    // The arbiter is the only source of grants in the slice, so its bank
    // alternation and readiness rules bound what the lists see.
    deflect_arbiter u_deflect_arbiter (
        .clk,
        .rst_n,
        .verdict_candidate,
        .verdict_fields,
        .dequeue_candidate,
        .dequeue_fields,
        .dequeue_sojourn,
        .return_valid,
        .return_cells,
        .return_enable,
        .adjust_request,
        .adjust_cells,
        .adjust_done,
        .adjust_error,
        .bank_ready,
        .lane_grant,
        .grant_valid,
        .grant_bank,
        .grant_data,
        .credit,
        .grant_events,
        .deny_events,
        .saturation_event,
        .discard_event
    );

    descriptor_path u_descriptor_path (
        .clk,
        .rst_n,
        .grant_valid,
        .grant_bank,
        .grant_data,
        .bank_ready,
        .inject_control,
        .inject_taken,
        .mq_valid,
        .mq_desc,
        .mq_ready,
        .corrected_event,
        .uncorrectable_event,
        .last_bad_slot,
        .last_bad_word
    );

endmodule
