// Encapsulation header builder
module header_builder (
    input  logic         clk,
    input  logic         rst_n,
    // D0 pick
    output logic         pick_enable,
    input  logic         pick_valid,
    input  logic [1:0]   pick_pipe,
    input  logic [127:0] pick_desc,
    input  logic [5:0]   pick_session,
    // session table
    output logic [5:0]   next_copy_session,
    output logic         sequence_step,
    input  logic [31:0]  sequence_number,
    input  logic [15:0]  snap_length,
    // ring access
    input  logic         ring_slot,
    input  logic         template_access,
    input  logic         template_write,
    input  logic [5:0]   template_session,
    input  logic         stage_write,
    input  logic [3:0]   stage_word,
    input  logic [31:0]  stage_wdata,
    output logic [31:0]  stage_rdata,
    output logic         template_done,
    // egress
    input  logic         advance,
    output logic         out_valid,
    output logic [639:0] out_data
);

    localparam logic [15:0] MAX_COPY_LENGTH = 16'd65485;
    localparam logic [15:0] ENCAP_LENGTH    = 16'd50;

    // Header byte offsets
    localparam int TOTAL_LENGTH_BYTE = 16;
    localparam int CHECKSUM_BYTE     = 24;
    localparam int SEQUENCE_BYTE     = 38;
    localparam int TIMESTAMP_BYTE    = 42;
    localparam int CLASS_BYTE        = 47;
    localparam int QUEUE_BYTE        = 48;

    // Highest header bit of byte k
    function automatic int top_bit(input int byte_index);
        return 511 - 8 * byte_index;
    endfunction

    // D1 registers
    logic         d1_valid;
    logic         d1_fresh;
    logic [127:0] d1_desc;
    logic [1:0]   d1_pipe;
    logic [5:0]   d1_session;
    logic         d1_advance;

    // Template macros and holding register
    logic         macro_enable;
    logic         macro_write;
    logic [5:0]   macro_address;
    logic [511:0] template_read;
    logic [511:0] held_template;
    logic         read_pending;
    logic [15:0][31:0] staging;

    // D2 registers
    // The template bytes under the written fields are never read.
    logic         d2_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [511:0] d2_template;
    // verilator lint_on UNUSEDSIGNAL
    logic [127:0] d2_desc;
    logic [1:0]   d2_pipe;
    logic [31:0]  d2_sequence;
    logic [15:0]  d2_snap;

    // D2 results
    logic [15:0]  packet_length;
    logic [15:0]  copy_length;
    logic [15:0]  total_length;
    logic [18:0]  template_total;
    logic [15:0]  template_sum;
    logic [511:0] header;

    // D3 registers
    logic         d3_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [511:0] d3_header;
    // verilator lint_on UNUSEDSIGNAL
    logic [127:0] d3_desc;
    logic [15:0]  d3_template_sum;

    // D3 results
    logic [16:0]  checksum_total;
    logic [15:0]  checksum;

    // Hand out the pick and D1 moves
    // A ring slot holds D1 and blocks the pick, so the template macros, the
    // counter pipeline and the session read port are free for the ring.
    assign pick_enable   = !ring_slot && (!d1_valid || advance);
    assign d1_advance    = advance && d1_valid && !ring_slot;
    assign sequence_step = d1_advance;

    // Tell the session table which row D1 reads in the next cycle
    assign next_copy_session = pick_valid ? pick_session : d1_session;

    // Load D1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d1_valid <= 1'b0;
            d1_fresh <= 1'b0;
        end else begin
            if (pick_enable) begin
                d1_valid <= pick_valid;
            end
            d1_fresh <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid) begin
            d1_desc    <= pick_desc;
            d1_pipe    <= pick_pipe;
            d1_session <= pick_session;
        end
    end

    // Read or write the template word
    // The picked copy reads its template on the edge that loads D1. A ring
    // command takes the macros only in a slot, when no copy is picked.
    assign macro_enable  = pick_valid || template_access;
    assign macro_write   = template_access && template_write;
    assign macro_address = ring_slot ? template_session : pick_session;

    sram_1p_64x256 u_template0 (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .address      (macro_address),
        .write_data   (staging[15:8]),
        .read_data    (template_read[511:256])
    );

    sram_1p_64x256 u_template1 (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .address      (macro_address),
        .write_data   (staging[7:0]),
        .read_data    (template_read[255:0])
    );

    // Hold the template of a stalled D1 copy
    // The macro outputs carry the template only in the first D1 cycle. A copy
    // that stays longer keeps its word here, so a ring read in a later slot
    // cannot change it.
    always_ff @(posedge clk) begin
        if (d1_fresh && !d1_advance) begin
            held_template <= template_read;
        end
    end

    // Load D2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d2_valid <= 1'b0;
        end else if (advance) begin
            d2_valid <= d1_advance;
        end
    end

    always_ff @(posedge clk) begin
        if (d1_advance) begin
            d2_template <= d1_fresh ? template_read : held_template;
            d2_desc     <= d1_desc;
            d2_pipe     <= d1_pipe;
            d2_sequence <= sequence_number;
            d2_snap     <= snap_length;
        end
    end

    // Clip the copy length
    // The three compares run side by side to keep D2 short.
    assign packet_length = d2_desc[39:24];

    always_comb begin
        if (packet_length <= d2_snap && packet_length <= MAX_COPY_LENGTH) begin
            copy_length = packet_length;
        end else if (d2_snap <= MAX_COPY_LENGTH) begin
            copy_length = d2_snap;
        end else begin
            copy_length = MAX_COPY_LENGTH;
        end
    end

    assign total_length = copy_length + ENCAP_LENGTH;

    // Sum the template words of the IPv4 header
    // Bytes 16, 17, 24 and 25 are left out and added in D3.
    assign template_total = 19'(d2_template[top_bit(14) -: 16])
                          + 19'(d2_template[top_bit(18) -: 16])
                          + 19'(d2_template[top_bit(20) -: 16])
                          + 19'(d2_template[top_bit(22) -: 16])
                          + 19'(d2_template[top_bit(26) -: 16])
                          + 19'(d2_template[top_bit(28) -: 16])
                          + 19'(d2_template[top_bit(30) -: 16])
                          + 19'(d2_template[top_bit(32) -: 16]);

    // Fold the carries back in
    always_comb begin
        logic [16:0] partial;
        partial      = 17'(template_total[15:0]) + 17'(template_total[18:16]);
        template_sum = partial[15:0] + 16'(partial[16]);
    end

    // Write the fields into the template
    always_comb begin
        header = d2_template;
        header[top_bit(TOTAL_LENGTH_BYTE) -: 16] = total_length;
        header[top_bit(CHECKSUM_BYTE) -: 16]     = 16'h0000;
        header[top_bit(SEQUENCE_BYTE) -: 32]     = d2_sequence;
        header[top_bit(TIMESTAMP_BYTE) -: 40]    = d2_desc[89:50];
        header[top_bit(CLASS_BYTE) -: 8]         = {d2_desc[90], 1'b0, d2_desc[96:91]};
        header[top_bit(QUEUE_BYTE) -: 16]        = {d2_pipe, 4'b0000, d2_desc[49:40]};
    end

    // Load D3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d3_valid <= 1'b0;
        end else if (advance) begin
            d3_valid <= d2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && d2_valid) begin
            d3_header       <= header;
            d3_desc         <= d2_desc;
            d3_template_sum <= template_sum;
        end
    end

    // Finish the checksum
    assign checksum_total = 17'(d3_template_sum) + 17'(d3_header[top_bit(TOTAL_LENGTH_BYTE) -: 16]);
    assign checksum       = ~(checksum_total[15:0] + 16'(checksum_total[16]));

    // Assemble the egress word
    always_comb begin
        out_data = {d3_header, d3_desc};
        out_data[128 + top_bit(CHECKSUM_BYTE) -: 16] = checksum;
    end

    assign out_valid = d3_valid;

    // Capture the template word for a ring read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            template_done <= 1'b0;
        end else begin
            read_pending  <= template_access && !template_write;
            template_done <= macro_write || read_pending;
        end
    end

    // Write the staging register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staging <= '0;
        end else if (read_pending) begin
            staging <= template_read;
        end else if (stage_write) begin
            staging[4'd15 - stage_word] <= stage_wdata;
        end
    end

    assign stage_rdata = staging[4'd15 - stage_word];

endmodule
