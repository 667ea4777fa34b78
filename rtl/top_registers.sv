// Top register block
module top_registers (
    input  logic        clk,
    input  logic        rst_n,
    // ring node
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [15:0] access_address,
    input  logic [1:0]  counter_operation,
    output logic        access_done,
    output logic [31:0] access_rdata,
    output logic        access_error,
    // events
    input  logic        copy_sent,
    input  logic        return_taken,
    // datapath slot
    output logic        next_ring_slot,
    output logic        ring_slot,
    output logic        template_access,
    output logic        counter_access,
    // session table
    output logic        map_write,
    output logic        snap_write,
    output logic        sequence_write,
    input  logic [5:0]  map_rdata,
    input  logic [15:0] snap_length,
    input  logic [31:0] sequence_number,
    // template staging
    output logic        stage_write,
    input  logic [31:0] stage_rdata,
    input  logic        template_done,
    // copy counters
    input  logic [63:0] captured_count,
    input  logic        counter_done
);

    localparam logic [31:0] ID_VALUE = 32'h4D4F4401;

    logic [31:0] copy_count;
    logic [31:0] return_count;

    // Decode the address
    logic is_id;
    logic is_copy_count;
    logic is_return_count;
    logic is_session_map;
    logic is_snap_length;
    logic is_sequence;
    logic is_template_stage;
    logic is_template_command;
    logic is_counter_command;
    logic is_counter_low;
    logic is_counter_high;

    assign is_id               = access_address == 16'h0000;
    assign is_copy_count       = access_address == 16'h0010;
    assign is_return_count     = access_address == 16'h0011;
    assign is_session_map      = access_address[15:6] == 10'h004;
    assign is_snap_length      = access_address[15:6] == 10'h008;
    assign is_sequence         = access_address[15:6] == 10'h00C;
    assign is_template_stage   = access_address[15:4] == 12'h040;
    assign is_template_command = access_address == 16'h0410;
    assign is_counter_command  = access_address == 16'h0500;
    assign is_counter_low      = access_address == 16'h0501;
    assign is_counter_high     = access_address == 16'h0502;

    // Judge the access
    // COUNTER_CMD operation 3 is undefined and ends in error like an
    // unmapped address.
    logic readable;
    logic writable;
    logic legal;
    logic needs_slot;
    logic immediate;
    logic session_slot;

    assign readable = is_id || is_copy_count || is_return_count || is_session_map
                   || is_snap_length || is_sequence || is_template_stage
                   || is_counter_low || is_counter_high;
    assign writable = is_copy_count || is_return_count || is_session_map
                   || is_snap_length || is_sequence || is_template_stage
                   || is_template_command
                   || (is_counter_command && counter_operation != 2'd3);
    assign legal    = access_write ? writable : readable;

    assign needs_slot   = is_snap_length || is_sequence || is_template_command || is_counter_command;
    assign immediate    = access_valid && !(legal && needs_slot);
    assign session_slot = ring_slot && (is_snap_length || is_sequence);

    // Take a slot from the datapath in the next cycle
    assign next_ring_slot = access_valid && legal && needs_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_slot <= 1'b0;
        end else begin
            ring_slot <= next_ring_slot;
        end
    end

    assign template_access = ring_slot && is_template_command;
    assign counter_access  = ring_slot && is_counter_command;

    // Write the registers of other units
    assign map_write      = access_valid && access_write && is_session_map;
    assign stage_write    = access_valid && access_write && is_template_stage;
    assign snap_write     = ring_slot && access_write && is_snap_length;
    assign sequence_write = ring_slot && access_write && is_sequence;

    // Count copies and returns
    // A clear in the same cycle as an event keeps that event.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_count   <= '0;
            return_count <= '0;
        end else begin
            if (access_valid && access_write && is_copy_count) begin
                copy_count <= 32'(copy_sent);
            end else if (copy_sent) begin
                copy_count <= copy_count + 32'd1;
            end
            if (access_valid && access_write && is_return_count) begin
                return_count <= 32'(return_taken);
            end else if (return_taken) begin
                return_count <= return_count + 32'd1;
            end
        end
    end

    // Select read data
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        if (is_id) begin
            read_data = ID_VALUE;
        end else if (is_copy_count) begin
            read_data = copy_count;
        end else if (is_return_count) begin
            read_data = return_count;
        end else if (is_session_map) begin
            read_data = 32'(map_rdata);
        end else if (is_snap_length) begin
            read_data = 32'(snap_length);
        end else if (is_sequence) begin
            read_data = sequence_number;
        end else if (is_template_stage) begin
            read_data = stage_rdata;
        end else if (is_counter_low) begin
            read_data = captured_count[31:0];
        end else if (is_counter_high) begin
            read_data = captured_count[63:32];
        end
    end

    // Answer each access exactly once
    // SNAP_LEN and SEQ answer after their slot, TEMPLATE_CMD and COUNTER_CMD
    // once their macro access is done, and everything else at once.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_done  <= 1'b0;
            access_error <= 1'b0;
            access_rdata <= '0;
        end else begin
            access_done  <= immediate || session_slot || template_done || counter_done;
            access_error <= access_valid && !legal;
            access_rdata <= read_data;
        end
    end

endmodule
