// Descriptor path
module descriptor_path (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [1:0]        grant_valid,
    input  logic [1:0]        grant_bank,
    input  logic [1:0][119:0] grant_data,
    output logic [1:0]        bank_ready,
    input  logic [15:0]       inject_control,
    output logic              inject_taken,
    output logic              mq_valid,
    output logic [127:0]      mq_desc,
    input  logic              mq_ready,
    output logic              corrected_event,
    output logic              uncorrectable_event,
    output logic [7:0]        last_bad_slot,
    output logic [127:0]      last_bad_word
);

    logic [1:0][127:0] bank_word;

    descriptor_builder u_builder (
        .clk,
        .grant_valid,
        .grant_bank,
        .grant_data,
        .inject_control,
        .inject_taken,
        .bank_word
    );

    descriptor_lists u_lists (
        .clk,
        .rst_n,
        .grant_valid,
        .grant_bank,
        .bank_ready,
        .bank_word,
        .mq_valid,
        .mq_desc,
        .mq_ready,
        .corrected_event,
        .uncorrectable_event,
        .last_bad_slot,
        .last_bad_word
    );

endmodule
