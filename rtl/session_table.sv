// Session table
module session_table (
    input  logic            clk,
    input  logic            rst_n,
    // session of each drain buffer head
    input  logic [3:0][5:0] head_class,
    output logic [3:0][5:0] head_session,
    // snap length and sequence number of the copy in D1
    input  logic [5:0]      next_copy_session,
    input  logic            sequence_step,
    output logic [31:0]     sequence_number,
    output logic [15:0]     snap_length,
    // ring access
    input  logic            next_ring_slot,
    input  logic [5:0]      ring_index,
    input  logic            map_write,
    input  logic            snap_write,
    input  logic            sequence_write,
    input  logic [31:0]     ring_wdata,
    output logic [5:0]      map_rdata
);

    logic [63:0][5:0]  session_map;
    logic [63:0][15:0] snap_table;
    logic [63:0][31:0] sequence_table;
    logic [63:0]       read_select;
    logic [31:0]       sequence_next;

    // Look up the session of each class
    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_head
        assign head_session[pipe] = session_map[head_class[pipe]];
    end

    assign map_rdata = session_map[ring_index];

    // Select the row read in the next cycle
    // The select is decoded a cycle early into flops, so the read, the
    // increment and the write back fit in one cycle. A ring slot holds D1, so
    // the ring borrows the same read port for SNAP_LEN and SEQ.
    always_ff @(posedge clk) begin
        read_select <= 64'd1 << (next_ring_slot ? ring_index : next_copy_session);
    end

    // Read the selected row
    always_comb begin
        sequence_number = '0;
        snap_length     = '0;
        for (int session = 0; session < 64; session++) begin
            sequence_number = sequence_number | (sequence_table[session] & {32{read_select[session]}});
            snap_length     = snap_length | (snap_table[session] & {16{read_select[session]}});
        end
    end

    assign sequence_next = sequence_number + 32'd1;

    // Write the tables
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            session_map    <= '0;
            snap_table     <= '0;
            sequence_table <= '0;
        end else begin
            if (map_write) begin
                session_map[ring_index] <= ring_wdata[5:0];
            end
            for (int session = 0; session < 64; session++) begin
                if (read_select[session]) begin
                    if (snap_write) begin
                        snap_table[session] <= ring_wdata[15:0];
                    end
                    if (sequence_write) begin
                        sequence_table[session] <= ring_wdata;
                    end else if (sequence_step) begin
                        sequence_table[session] <= sequence_next;
                    end
                end
            end
        end
    end

endmodule
