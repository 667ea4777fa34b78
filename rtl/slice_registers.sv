// Slice register block
module slice_registers #(
    parameter int SAMPLED_CLASSES = 64
) (
    input  logic             clk,
    input  logic             rst_n,

    // ring node access
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [15:0]      access_address,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]      access_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic             access_done,
    output logic [31:0]      access_rdata,
    output logic             access_error,

    // control
    output logic [3:0]       scale,
    output logic             return_enable,

    // pool credit
    input  logic [16:0]      credit,
    output logic             adjust_request,
    output logic [16:0]      adjust_cells,
    input  logic             adjust_done,
    input  logic             adjust_error,

    // error injection and log
    output logic [15:0]      inject_control,
    input  logic             inject_taken,
    input  logic [7:0]       last_bad_slot,
    input  logic [127:0]     last_bad_word,

    // sampler rates
    output logic             rate_write,
    output logic [5:0]       rate_class,
    output logic [15:0]      rate_wdata,
    input  logic [15:0]      rate_rdata,

    // threshold table
    output logic             table_request,
    output logic             table_write,
    output logic [7:0]       table_word,
    output logic [63:0]      table_wdata,
    input  logic             table_done,
    input  logic [63:0]      table_rdata,

    // counted events
    input  logic [1:0]       grant_events,
    input  logic [2:0]       deny_events,
    input  logic [2:0]       high_reason_events,
    input  logic [1:0]       skip_events,
    input  logic             saturation_event,
    input  logic             discard_event,
    input  logic             corrected_event,
    input  logic             uncorrectable_event
);

    localparam logic [31:0] SLICE_ID = 32'h534C_0001;
    localparam int COUNTERS = 8;

    // Decode the access in place. The ring node holds its fields stable
    // until access_done.
    logic is_id;
    logic is_control;
    logic is_credit;
    logic is_adjust;
    logic is_inject;
    logic is_last_slot;
    logic is_last_raw;
    logic is_counter;
    logic is_rate;
    logic is_stage;
    logic is_table_command;
    logic readable;
    logic writable;
    logic allowed;
    logic write_strobe;
    logic long_access;

    assign is_id = access_address == 16'h0000;
    assign is_control = access_address == 16'h0001;
    assign is_credit = access_address == 16'h0002;
    assign is_adjust = access_address == 16'h0003;
    assign is_inject = access_address == 16'h0004;
    assign is_last_slot = access_address == 16'h0005;
    assign is_last_raw = access_address[15:2] == 14'h0002;
    assign is_counter = access_address[15:3] == 13'h0002;
    assign is_rate = access_address[15:8] == 8'h01 && 32'(access_address[7:0]) < SAMPLED_CLASSES;
    assign is_stage = access_address[15:2] == 14'h0080;
    assign is_table_command = access_address == 16'h0204;

    assign readable = is_id || is_control || is_credit || is_inject || is_last_slot || is_last_raw
                      || is_counter || is_rate || is_stage;
    assign writable = is_control || is_adjust || is_inject || is_counter || is_rate || is_stage
                      || is_table_command;
    assign allowed = access_write ? writable : readable;
    assign write_strobe = access_valid && allowed && access_write;

    // The adjustment and the table command answer only when their unit has
    // finished, so that a following read sees the result.
    assign long_access = access_write && (is_adjust || is_table_command);

    // control register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scale <= '0;
            return_enable <= 1'b0;
        end else if (write_strobe && is_control) begin
            scale <= access_wdata[3:0];
            return_enable <= access_wdata[8];
        end
    end

    // error injection, cleared once applied
    always_ff @(posedge clk) begin
        if (!rst_n)
            inject_control <= '0;
        else if (write_strobe && is_inject)
            inject_control <= access_wdata[15:0];
        else if (inject_taken)
            inject_control <= '0;
    end

    // pool credit adjustment
    always_ff @(posedge clk) begin
        if (!rst_n)
            adjust_request <= 1'b0;
        else
            adjust_request <= write_strobe && is_adjust;
    end

    assign adjust_cells = access_wdata[16:0];

    // sampler rates
    assign rate_write = write_strobe && is_rate;
    assign rate_class = access_address[5:0];
    assign rate_wdata = access_wdata[15:0];

    // threshold staging and table command
    logic [3:0][15:0] staged_thresholds;

    always_ff @(posedge clk) begin
        if (!rst_n)
            table_request <= 1'b0;
        else
            table_request <= write_strobe && is_table_command;
    end

    assign table_write = access_wdata[8];
    assign table_word = access_wdata[7:0];
    assign table_wdata = staged_thresholds;

    always_ff @(posedge clk) begin
        if (!rst_n)
            staged_thresholds <= '0;
        else if (write_strobe && is_stage)
            staged_thresholds[access_address[1:0]] <= access_wdata[15:0];
        else if (table_done && !table_write)
            staged_thresholds <= table_rdata;
    end

    // event counters, cleared by a write
    logic [COUNTERS-1:0][31:0] counter;
    // verilator lint_off UNUSEDSIGNAL
    logic [COUNTERS-1:0][2:0] increment;
    // verilator lint_on UNUSEDSIGNAL

    assign increment[0] = 3'(grant_events);
    assign increment[1] = deny_events;
    assign increment[2] = high_reason_events;
    assign increment[3] = 3'(skip_events);
    assign increment[4] = 3'(saturation_event);
    assign increment[5] = 3'(discard_event);
    assign increment[6] = 3'(corrected_event);
    assign increment[7] = 3'(uncorrectable_event);

    // A clear keeps the events of its own cycle, so that none is lost. With
    // 64 classes a 6-bit reason never reaches HIGH_REASON_COUNT, which then
    // holds no register.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        if (index == 2 && SAMPLED_CLASSES >= 64) begin : g_unused
            assign counter[index] = '0;
        end else begin : g_counting
            always_ff @(posedge clk) begin
                if (!rst_n)
                    counter[index] <= '0;
                else if (write_strobe && is_counter && access_address[2:0] == 3'(index))
                    counter[index] <= 32'(increment[index]);
                else
                    counter[index] <= counter[index] + 32'(increment[index]);
            end
        end
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (is_id)
            read_value = SLICE_ID;
        if (is_control)
            read_value = {23'd0, return_enable, 4'd0, scale};
        if (is_credit)
            read_value = {{15{credit[16]}}, credit};
        if (is_inject)
            read_value = {16'd0, inject_control};
        if (is_last_slot)
            read_value = {24'd0, last_bad_slot};
        if (is_last_raw)
            read_value = last_bad_word[32*access_address[1:0] +: 32];
        if (is_counter)
            read_value = counter[access_address[2:0]];
        if (is_rate)
            read_value = {16'd0, rate_rdata};
        if (is_stage)
            read_value = {16'd0, staged_thresholds[access_address[1:0]]};
    end

    // answer exactly once per access
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
            access_error <= 1'b0;
            access_rdata <= '0;
        end else begin
            access_done <= (access_valid && !(allowed && long_access)) || adjust_done || table_done;
            access_error <= (access_valid && !allowed) || (adjust_done && adjust_error);
            access_rdata <= (access_valid && allowed && !access_write) ? read_value : '0;
        end
    end

endmodule
