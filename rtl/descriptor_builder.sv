// Descriptor builder
module descriptor_builder (
    input  logic              clk,
    input  logic [1:0]        grant_valid,
    input  logic [1:0]        grant_bank,
    input  logic [1:0][119:0] grant_data,
    input  logic [15:0]       inject_control,
    output logic              inject_taken,
    output logic [1:0][127:0] bank_word
);

    logic [1:0][127:0] encoded;
    logic [1:0][127:0] stored;
    logic [127:0]      inject_mask;
    logic [1:0]        inject_target;

    secded_encoder u_encoder0 (
        .data (grant_data[0]),
        .word (encoded[0])
    );

    secded_encoder u_encoder1 (
        .data (grant_data[1]),
        .word (encoded[1])
    );

    // decode the bits to flip
    assign inject_mask = (128'(inject_control[7]) << inject_control[6:0])
                       ^ (128'(inject_control[15]) << inject_control[14:8]);

    // corrupt the first word of the cycle in grant order
    assign inject_target[0] = grant_valid[0];
    assign inject_target[1] = grant_valid[1] && !grant_valid[0];
    assign inject_taken     = (|grant_valid) && (inject_control[7] || inject_control[15]);

    assign stored[0] = encoded[0] ^ (inject_target[0] ? inject_mask : '0);
    assign stored[1] = encoded[1] ^ (inject_target[1] ? inject_mask : '0);

    // steer each word to its bank
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (grant_valid[1] && grant_bank[1] == bank[0])
                bank_word[bank] <= stored[1];
            else if (grant_valid[0] && grant_bank[0] == bank[0])
                bank_word[bank] <= stored[0];
        end
    end

endmodule
