// Register ring node
module ring_node (
    input  logic        clk_ring,
    input  logic        ring_rst_n,        // ring domain reset, synchronized (reset_sync on clk_ring of rst_ring_n)
    input  logic        core_active_ring,  // reset_sync on clk_ring of rst_core_n: 0 while the core domain is in reset
    input  logic        in_valid,
    input  logic [53:0] in_data,
    output logic        out_valid,         // registered
    output logic [53:0] out_data,          // registered
    input  logic        clk_core,
    input  logic        core_rst_n,        // core domain reset, synchronized
    output logic        access_valid,      // core domain, one-cycle pulse: execute this access
    output logic        access_write,      // held stable from access_valid until access_done
    output logic [15:0] access_address,    // held stable from access_valid until access_done
    output logic [31:0] access_wdata,      // held stable from access_valid until access_done
    input  logic        access_done,       // core domain pulse, in the cycle of access_valid or any later one
    input  logic [31:0] access_rdata,      // valid with access_done
    input  logic        access_error       // valid with access_done
);

    typedef enum logic [1:0] {
        RING_IDLE,
        RING_PENDING,
        RING_REQUEST,
        RING_FAILED
    } ring_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_ACCESS,
        CORE_DRAIN,
        CORE_ACKNOWLEDGE
    } core_state_t;

    // Ring side
    ring_state_t ring_state;
    ring_state_t ring_state_next;
    logic        request_ring;
    logic        ack_ring;
    logic        ready_ring;
    logic        command_write;
    logic [15:0] command_address;
    logic [31:0] command_wdata;

    // Core side
    core_state_t core_state;
    logic        request_core;
    logic        ack_core;
    logic        ready_core;
    logic [4:0]  holdoff_count;
    logic        start_core;
    logic        result_error;
    logic [31:0] result_rdata;

    // Decode the incoming word
    logic [2:0] in_hop;
    logic       in_response;
    logic       own_command;
    logic       forward;
    logic       accept;
    logic       reject;
    logic       slot_taken;

    assign in_hop      = in_data[50:48];
    assign in_response = in_data[52];
    assign own_command = in_valid && !in_response && in_hop == 3'd0;
    assign forward     = in_valid && !own_command;
    assign accept      = own_command && core_active_ring && ring_state == RING_IDLE;
    assign reject      = own_command && !accept;
    assign slot_taken  = forward || reject;

    // Track the node's own command
    // retry covers a core reset that falls after the flag has cleared again,
    // which a core clock slower than the ring clock allows. The core side then
    // waits for the request at 0, so the request is lowered and raised again.
    logic handshake_clear;
    logic abort;
    logic retry;
    logic complete;
    logic emit;

    assign handshake_clear = ready_ring && !ack_ring;
    assign abort    = !core_active_ring && (ring_state == RING_PENDING || ring_state == RING_REQUEST);
    assign retry    = core_active_ring && ring_state == RING_REQUEST && !ready_ring;
    assign complete = core_active_ring && ring_state == RING_REQUEST && ready_ring && ack_ring;
    assign emit     = (abort || complete || ring_state == RING_FAILED) && !slot_taken;

    // Step the ring state
    always_comb begin
        ring_state_next = ring_state;
        if (emit) begin
            ring_state_next = RING_IDLE;
        end else if (abort) begin
            ring_state_next = RING_FAILED;
        end else begin
            case (ring_state)
                RING_IDLE:    if (accept) ring_state_next = handshake_clear ? RING_REQUEST : RING_PENDING;
                RING_PENDING: if (handshake_clear) ring_state_next = RING_REQUEST;
                RING_REQUEST: if (retry) ring_state_next = RING_PENDING;
                RING_FAILED:  ring_state_next = RING_FAILED;
            endcase
        end
    end

    // Select the outgoing word
    logic [53:0] out_next;

    always_comb begin
        if (forward && in_response) begin
            out_next = in_data;
        end else if (forward) begin
            out_next = {in_data[53:51], in_hop - 3'd1, in_data[47:0]};
        end else if (reject) begin
            out_next = {2'b11, in_data[51], 3'd0, in_data[47:32], 32'd0};
        end else if (complete) begin
            out_next = {result_error, 1'b1, command_write, 3'd0, command_address, result_rdata};
        end else begin
            out_next = {2'b11, command_write, 3'd0, command_address, 32'd0};
        end
    end

    // Update ring control
    always_ff @(posedge clk_ring) begin
        if (!ring_rst_n) begin
            ring_state   <= RING_IDLE;
            request_ring <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            ring_state   <= ring_state_next;
            request_ring <= ring_state_next == RING_REQUEST;
            out_valid    <= slot_taken || emit;
        end
    end

    // Hold the command and the outgoing word
    always_ff @(posedge clk_ring) begin
        if (accept) begin
            command_write   <= in_data[51];
            command_address <= in_data[47:32];
            command_wdata   <= in_data[31:0];
        end
        if (slot_taken || emit) begin
            out_data <= out_next;
        end
    end

    // Synchronize the acknowledge and the ready flag
    sync_2ff #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk      (clk_ring),
        .rst_n    (ring_rst_n),
        .data_in  (ack_core),
        .data_out (ack_ring)
    );

    // ready_ring restarts at 0, so that after a ring reset the request waits
    // for samples taken by the synchronizers themselves.
    sync_2ff #(.RESET_VALUE(1'b0)) u_ready_sync (
        .clk      (clk_ring),
        .rst_n    (ring_rst_n),
        .data_in  (ready_core),
        .data_out (ready_ring)
    );

    // Synchronize the request
    // The reset value is 1 so that the samples left over from reset never
    // count as the request at 0 that arms the core side.
    sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .data_in  (request_ring),
        .data_out (request_core)
    );

    assign start_core = core_state == CORE_IDLE && ready_core && request_core;

    // Hold the core side unarmed for a while after its reset
    // A short core reset can end before the ring domain has seen its flag. A
    // request raised in that window belongs to a command that the flag will end
    // with error status, so the core side must not execute it. 24 core cycles
    // outlast the flag's three ring edges while clk_ring is under 9 times slower.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            holdoff_count <= 5'd24;
        end else if (holdoff_count != 5'd0) begin
            holdoff_count <= holdoff_count - 5'd1;
        end
    end

    // Run the core handshake
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_state   <= CORE_IDLE;
            ready_core   <= 1'b0;
            ack_core     <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= start_core;
            if (!request_core && holdoff_count == 5'd0) begin
                ready_core <= 1'b1;
            end
            case (core_state)
                CORE_IDLE: begin
                    if (start_core) core_state <= CORE_ACCESS;
                end
                CORE_ACCESS: begin
                    if (access_done && request_core) begin
                        core_state <= CORE_ACKNOWLEDGE;
                        ack_core   <= 1'b1;
                    end else if (access_done) begin
                        core_state <= CORE_IDLE;
                    end else if (!request_core) begin
                        core_state <= CORE_DRAIN;
                    end
                end
                CORE_DRAIN: begin
                    if (access_done) core_state <= CORE_IDLE;
                end
                CORE_ACKNOWLEDGE: begin
                    if (!request_core) begin
                        core_state <= CORE_IDLE;
                        ack_core   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Capture the access and its result
    // command_* hold still while the request is high and result_* while the
    // acknowledge is high, so both cross as qualified data without synchronizers.
    always_ff @(posedge clk_core) begin
        if (start_core) begin
            access_write   <= command_write;
            access_address <= command_address;
            access_wdata   <= command_wdata;
        end
        if (core_state == CORE_ACCESS && access_done) begin
            result_error <= access_error;
            result_rdata <= access_write || access_error ? 32'd0 : access_rdata;
        end
    end

endmodule
