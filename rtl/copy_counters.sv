// Copy counters
module copy_counters (
    input  logic        clk,
    input  logic        rst_n,
    // drained copy
    input  logic        count_valid,
    input  logic [1:0]  count_pipe,
    input  logic [5:0]  count_class,
    // COUNTER_CMD in a ring slot
    input  logic        command_valid,
    input  logic [7:0]  command_counter,
    input  logic [1:0]  command_operation,
    output logic [63:0] captured_count,
    output logic        command_done
);

    localparam logic [1:0] OPERATION_READ  = 2'd0;
    localparam logic [1:0] OPERATION_CLEAR = 2'd2;

    // Read stage
    logic        read_valid;
    logic [7:0]  read_counter;
    logic        read_command;
    logic        read_clear;
    logic        read_capture;

    // Write stage
    logic        write_valid;
    logic [7:0]  write_counter;
    logic        write_command;
    logic        write_clear;
    logic        write_capture;
    logic        write_forward;
    logic [63:0] forward_value;

    logic [1:0][63:0] macro_read;
    logic [63:0] current_value;
    logic [63:0] incremented;
    logic [32:0] low_sum;
    logic [63:0] next_value;

    // Enter the read stage
    // The ring slot blocks the pick, so a command and a copy never meet here.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= count_valid || command_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (command_valid) begin
            read_counter <= command_counter;
            read_command <= 1'b1;
            read_clear   <= command_operation != OPERATION_READ;
            read_capture <= command_operation != OPERATION_CLEAR;
        end else if (count_valid) begin
            read_counter <= {count_pipe, count_class};
            read_command <= 1'b0;
            read_clear   <= 1'b0;
            read_capture <= 1'b0;
        end
    end

    // Enter the write stage
    // The entry ahead writes on the same edge as this read, so the macro
    // returns the old count. Compare the two now and forward its value.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            write_counter <= read_counter;
            write_command <= read_command;
            write_clear   <= read_clear;
            write_capture <= read_capture;
            write_forward <= write_valid && write_counter == read_counter;
        end
    end

    // Counter {pipe, class} sits in macro pipe[1] at row {pipe[0], class}
    for (genvar macro = 0; macro < 2; macro++) begin : g_counter
        sram_2p_128x64 u_counter (
            .clk           (clk),
            .read_enable   (read_valid && read_counter[7] == 1'(macro)),
            .read_address  (read_counter[6:0]),
            .read_data     (macro_read[macro]),
            .write_enable  (write_valid && write_counter[7] == 1'(macro)),
            .write_address (write_counter[6:0]),
            .write_data    (next_value)
        );
    end

    // Pick the current count
    assign current_value = write_forward ? forward_value : macro_read[write_counter[7]];

    // Increment with a split carry
    // The upper half is incremented beside the lower one and selected by its
    // carry, which keeps the macro output to write data path short.
    assign low_sum     = 33'(current_value[31:0]) + 33'd1;
    assign incremented = {low_sum[32] ? current_value[63:32] + 32'd1 : current_value[63:32], low_sum[31:0]};

    // Choose the value written back
    // A plain read writes the count back unchanged, so every entry writes and
    // the forwarding compare needs no write flag.
    always_comb begin
        if (write_clear) begin
            next_value = '0;
        end else if (write_command) begin
            next_value = current_value;
        end else begin
            next_value = incremented;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            forward_value <= next_value;
        end
    end

    // Report ring commands
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            captured_count <= '0;
            command_done   <= 1'b0;
        end else begin
            if (write_valid && write_capture) begin
                captured_count <= current_value;
            end
            command_done <= write_valid && write_command;
        end
    end

endmodule
