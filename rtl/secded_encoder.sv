// SEC-DED encoder
module secded_encoder (
    input  logic [119:0] data,
    output logic [127:0] word
);

    logic [6:0] check;
    logic       parity;

    // fold each data bit into the check bits of its position
    always_comb begin
        int unsigned index;
        check  = '0;
        parity = 1'b0;
        index  = 0;
        for (int position = 1; position < 128; position++) begin
            if ((position & (position - 1)) != 0) begin
                check = check ^ ({7{data[index]}} & position[6:0]);
                // Take the overall parity from the data alone to save a level. A data bit
                // whose position has an even number of ones reaches bit 127 an odd number of times.
                if (!(^position[6:0]))
                    parity = parity ^ data[index];
                index++;
            end
        end
    end

    assign word = {parity, check, data};

endmodule
