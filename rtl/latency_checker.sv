// Dequeue latency checker
module latency_checker (
    input  logic              clk,
    input  logic              rst_n,

    // port registers
    input  logic [1:0]        record_valid,
    input  logic [179:0]      record,
    input  logic [39:0]       dequeue_time,

    input  logic [3:0]        scale,

    // threshold table access from the register block
    input  logic              table_request,
    input  logic              table_write,
    input  logic [7:0]        table_word,
    input  logic [63:0]       table_wdata,
    output logic              table_done,
    output logic [63:0]       table_rdata,
    output logic [1:0]        skip_events,

    // class 0 sampler
    output logic [1:0]        late_valid,
    input  logic [1:0]        late_selected,

    // stage 2 candidates
    output logic [1:0]        candidate_valid,
    output logic [1:0][89:0]  candidate_record,
    output logic [1:0][19:0]  candidate_sojourn
);

    localparam int LANES = 2;

    logic [LANES-1:0] ring_owned;
    logic [LANES-1:0] checked;
    logic [LANES-1:0] skipped;
    logic [LANES-1:0] table_enable;
    logic [LANES-1:0][7:0] table_address;
    logic [LANES-1:0][63:0] table_read;

    // stage 1 registers
    logic [LANES-1:0] held_valid;
    logic [LANES-1:0][89:0] held_record;
    logic [LANES-1:0][15:0] held_sojourn_low;
    logic [LANES-1:0][3:0] held_sojourn_middle;
    logic [LANES-1:0] held_sojourn_high;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [89:0] fields;
        logic [39:0] sojourn;
        logic [39:0] shifted;

        assign fields = record[90*lane +: 90];

        // A ring write takes both copies and a ring read copy 0, so the
        // records that would read in that cycle are skipped.
        assign ring_owned[lane] = table_request && (table_write || lane == 0);
        assign checked[lane] = record_valid[lane] && !ring_owned[lane];
        assign skipped[lane] = record_valid[lane] && ring_owned[lane];

        assign table_enable[lane] = ring_owned[lane] || record_valid[lane];
        assign table_address[lane] = ring_owned[lane] ? table_word : fields[49:42];

        // sojourn, modulo 2^40, then scaled
        assign sojourn = dequeue_time - fields[89:50];
        assign shifted = sojourn >> scale;

        always_ff @(posedge clk) begin
            if (!rst_n)
                held_valid[lane] <= 1'b0;
            else
                held_valid[lane] <= checked[lane];
        end

        always_ff @(posedge clk) begin
            held_record[lane] <= fields;
            held_sojourn_low[lane] <= shifted[15:0];
            held_sojourn_middle[lane] <= shifted[19:16];
            held_sojourn_high[lane] <= |shifted[39:20];
        end

        // stage 2: compare with the threshold of the queue
        logic [15:0] threshold;
        logic over_16_bits;

        assign threshold = table_read[lane][16*held_record[lane][41:40] +: 16];
        assign over_16_bits = held_sojourn_high[lane] || held_sojourn_middle[lane] != '0;
        assign late_valid[lane] = held_valid[lane] && threshold != '0
                                  && (over_16_bits || held_sojourn_low[lane] >= threshold);

        assign candidate_valid[lane] = late_selected[lane];
        assign candidate_record[lane] = held_record[lane];
        assign candidate_sojourn[lane] = held_sojourn_high[lane] ? '1
                                         : {held_sojourn_middle[lane], held_sojourn_low[lane]};
    end

    // threshold table copies, one a lane
    sram_1p_256x64 u_threshold0 (
        .clk          (clk),
        .enable       (table_enable[0]),
        .write_enable (table_request && table_write),
        .address      (table_address[0]),
        .write_data   (table_wdata),
        .read_data    (table_read[0])
    );

    sram_1p_256x64 u_threshold1 (
        .clk          (clk),
        .enable       (table_enable[1]),
        .write_enable (table_request && table_write),
        .address      (table_address[1]),
        .write_data   (table_wdata),
        .read_data    (table_read[1])
    );

    // answer the register block once the macro access is done
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_done <= 1'b0;
            skip_events <= '0;
        end else begin
            table_done <= table_request;
            skip_events <= 2'(skipped[0]) + 2'(skipped[1]);
        end
    end

    assign table_rdata = table_read[0];

endmodule
