// SEC-DED decoder
module secded_decoder (
    input  logic         clk,
    input  logic         load,
    input  logic [127:0] word,
    output logic [127:0] raw_word,
    output logic [119:0] data,
    output logic         corrected,
    output logic         uncorrectable
);

    logic [6:0]   syndrome;
    logic         parity;
    logic [6:0]   syndrome_held;
    logic         parity_held;
    logic [119:0] flip;

    // recompute the check bits
    always_comb begin
        int unsigned index;
        syndrome = word[126:120];
        index    = 0;
        for (int position = 1; position < 128; position++) begin
            if ((position & (position - 1)) != 0) begin
                syndrome = syndrome ^ ({7{word[index]}} & position[6:0]);
                index++;
            end
        end
    end

    assign parity = ^word;

    // hold the word between the two halves
    always_ff @(posedge clk) begin
        if (load) begin
            raw_word      <= word;
            syndrome_held <= syndrome;
            parity_held   <= parity;
        end
    end

    // flip the data bit the syndrome names
    always_comb begin
        int unsigned index;
        flip  = '0;
        index = 0;
        for (int position = 1; position < 128; position++) begin
            if ((position & (position - 1)) != 0) begin
                flip[index] = parity_held && syndrome_held == position[6:0];
                index++;
            end
        end
    end

    assign data          = raw_word[119:0] ^ flip;
    assign corrected     = parity_held;
    assign uncorrectable = !parity_held && syndrome_held != '0;

endmodule
