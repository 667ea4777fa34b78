// Engine smoke test
module mod_engine_smoke_tb;

    localparam int SESSION = 3;
    localparam int REASON  = 5;
    localparam int SNAP    = 128;
    localparam int CREDIT  = 1000;

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;

    always #5 clk_core = ~clk_core;
    always #27 clk_ring = ~clk_ring;

    logic          scan_en = 1'b0;
    logic [55:0]   scan_in = '0;
    logic [55:0]   scan_out;
    logic [3:0][3:0]   adm_valid = '0;
    logic [3:0][383:0] adm_verdict = '0;
    logic [3:0][5:0]   adm_grant;
    logic [3:0][1:0]   deq_valid = '0;
    logic [3:0][179:0] deq_record = '0;
    logic [3:0][39:0]  deq_time = '0;
    logic          egr_valid;
    logic [639:0]  egr_data;
    logic          egr_ready = 1'b0;
    logic          egr_crd_valid = 1'b0;
    logic [1:0]    egr_crd_pipe = '0;
    logic [8:0]    egr_crd_cells = '0;
    logic          egr_crd_ready;
    logic          ring_in_valid = 1'b0;
    logic [53:0]   ring_in_data = '0;
    logic          ring_in_ready;
    logic          ring_out_valid;
    logic [53:0]   ring_out_data;

    mod_engine dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .adm0_valid     (adm_valid[0]),
        .adm0_verdict   (adm_verdict[0]),
        .adm0_grant     (adm_grant[0]),
        .deq0_valid     (deq_valid[0]),
        .deq0_record    (deq_record[0]),
        .deq0_time      (deq_time[0]),
        .adm1_valid     (adm_valid[1]),
        .adm1_verdict   (adm_verdict[1]),
        .adm1_grant     (adm_grant[1]),
        .deq1_valid     (deq_valid[1]),
        .deq1_record    (deq_record[1]),
        .deq1_time      (deq_time[1]),
        .adm2_valid     (adm_valid[2]),
        .adm2_verdict   (adm_verdict[2]),
        .adm2_grant     (adm_grant[2]),
        .deq2_valid     (deq_valid[2]),
        .deq2_record    (deq_record[2]),
        .deq2_time      (deq_time[2]),
        .adm3_valid     (adm_valid[3]),
        .adm3_verdict   (adm_verdict[3]),
        .adm3_grant     (adm_grant[3]),
        .deq3_valid     (deq_valid[3]),
        .deq3_record    (deq_record[3]),
        .deq3_time      (deq_time[3]),
        .egr_valid      (egr_valid),
        .egr_data       (egr_data),
        .egr_ready      (egr_ready),
        .egr_crd_valid  (egr_crd_valid),
        .egr_crd_pipe   (egr_crd_pipe),
        .egr_crd_cells  (egr_crd_cells),
        .egr_crd_ready  (egr_crd_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input logic condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("mod_engine_smoke_tb: FAIL %s", what);
        end
    endtask

    // Ring access from the ring pins
    task automatic ring_access(input logic write, input int hop, input logic [15:0] address,
                               input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
        int cycles = 0;
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data  = {2'b00, write, 3'(hop), address, wdata};
        do @(posedge clk_ring); while (!ring_in_ready);
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        do begin
            @(posedge clk_ring);
            cycles++;
        end while (!ring_out_valid && cycles < 200);
        rdata = ring_out_data[31:0];
        error = ring_out_data[53];
        check(ring_out_valid && ring_out_data[52] && ring_out_data[47:32] == address,
              $sformatf("response to hop %0d address %h", hop, address));
    endtask

    task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        ring_access(1'b1, hop, address, wdata, rdata, error);
        check(!error, $sformatf("write of hop %0d address %h", hop, address));
    endtask

    task automatic ring_read(input int hop, input logic [15:0] address, output logic [31:0] rdata);
        logic error;
        ring_access(1'b0, hop, address, '0, rdata, error);
        check(!error, $sformatf("read of hop %0d address %h", hop, address));
    endtask

    // Reference template and traffic
    logic [511:0] template_value;
    logic [95:0]  sent [logic [23:0]];
    int           grants = 0;
    int           copies = 0;
    int           next_sequence = 0;
    int           window_copies = 0;
    logic         measuring = 1'b0;
    logic         traffic_on = 1'b0;
    int           pointer_count [4] = '{0, 0, 0, 0};

    // Offer four verdicts of one reason on every pipe
    always @(negedge clk_core) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
            adm_valid[pipe] <= '0;
            if (traffic_on) begin
                for (int lane = 0; lane < 4; lane++) begin
                    logic [95:0] verdict;
                    logic [23:0] pointer;
                    pointer = {2'(pipe), 22'(pointer_count[pipe])};
                    pointer_count[pipe]++;
                    verdict = {40'($urandom) << 8, 6'(REASON), 10'($urandom), 16'($urandom_range(1, 1024)), pointer};
                    adm_valid[pipe][lane] <= 1'b1;
                    adm_verdict[pipe][96 * lane +: 96] <= verdict;
                    sent[pointer] = verdict;
                end
            end
        end
    end

    // Count grants of verdict lanes
    always @(posedge clk_core) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
            grants += $countones(adm_grant[pipe][3:0]);
        end
    end

    // Check every copy on egress and return its credit
    always @(posedge clk_core) begin
        egr_crd_valid <= 1'b0;
        if (egr_valid && egr_ready) begin
            logic [127:0] desc;
            logic [511:0] header;
            logic [95:0]  verdict;
            logic [7:0]   header_byte [64];
            int           pipe;
            int           copy_length;
            int           sum;
            logic         fields_ok;
            desc   = egr_data[127:0];
            header = egr_data[639:128];
            pipe   = int'(desc[23:22]);
            copies++;
            if (measuring) window_copies++;
            for (int k = 0; k < 64; k++) header_byte[k] = header[511 - 8 * k -: 8];
            fields_ok = sent.exists(desc[23:0]);
            if (fields_ok) begin
                verdict = sent[desc[23:0]];
                sent.delete(desc[23:0]);
                copy_length = int'(verdict[39:24]) < SNAP ? int'(verdict[39:24]) : SNAP;
                fields_ok = desc[49:0] == verdict[49:0] && desc[89:50] == verdict[95:56]
                         && desc[90] == 1'b0 && desc[96:91] == 6'(REASON) && desc[127:120] == '0
                         && {header_byte[16], header_byte[17]} == 16'(50 + copy_length)
                         && {header_byte[38], header_byte[39], header_byte[40], header_byte[41]} == 32'(next_sequence)
                         && {header_byte[42], header_byte[43], header_byte[44], header_byte[45], header_byte[46]} == verdict[95:56]
                         && header_byte[47] == {2'b00, 6'(REASON)}
                         && {header_byte[48], header_byte[49]} == {2'(pipe), 4'b0000, verdict[49:40]}
                         && header[511 -: 128] == template_value[511 -: 128]
                         && header[511 - 8 * 18 -: 48] == template_value[511 - 8 * 18 -: 48]
                         && header[511 - 8 * 26 -: 96] == template_value[511 - 8 * 26 -: 96]
                         && header[511 - 8 * 50 -: 112] == template_value[511 - 8 * 50 -: 112];
                sum = 0;
                for (int k = 14; k < 34; k += 2) begin
                    sum = sum + int'({header_byte[k], header_byte[k + 1]});
                    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
                end
                fields_ok = fields_ok && sum == 16'hFFFF;
                egr_crd_valid <= 1'b1;
                egr_crd_pipe  <= 2'(pipe);
                egr_crd_cells <= 9'((int'(verdict[39:24]) + 255) / 256);
            end
            next_sequence++;
            if (!fields_ok) begin
                failed++;
                $display("mod_engine_smoke_tb: FAIL copy %0d %h", copies, egr_data);
            end else begin
                passed++;
            end
        end
    end

    logic [31:0] value;

    initial begin
        repeat (3) @(posedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        check(!egr_crd_ready, "egr_crd_ready low in reset");
        wait (ring_in_ready);
        check(egr_crd_ready, "egr_crd_ready high after reset");

        $display("mod_engine_smoke_tb: reading identities");
        ring_read(0, 16'h0000, value);
        check(value == 32'h4D4F4401, $sformatf("top ID %h", value));
        for (int pipe = 0; pipe < 4; pipe++) begin
            ring_read(pipe + 1, 16'h0000, value);
            check(value == 32'h534C0001, $sformatf("slice %0d ID %h", pipe, value));
        end

        $display("mod_engine_smoke_tb: configuring session %0d", SESSION);
        for (int word = 0; word < 16; word++) begin
            template_value[511 - 32 * word -: 32] = $urandom;
            ring_write(0, 16'h0400 + 16'(word), template_value[511 - 32 * word -: 32]);
        end
        ring_write(0, 16'h0410, 32'h100 | SESSION);
        ring_write(0, 16'h0100 + 16'(REASON), SESSION);
        ring_write(0, 16'h0200 + 16'(SESSION), SNAP);
        ring_write(0, 16'h0300 + 16'(SESSION), 32'd0);
        for (int pipe = 0; pipe < 4; pipe++) begin
            ring_write(pipe + 1, 16'h0100 + 16'(REASON), 32'd1);
            ring_write(pipe + 1, 16'h0001, 32'h100);
            ring_write(pipe + 1, 16'h0003, CREDIT);
            ring_write(0, 16'h0500, 32'h200 | (pipe << 6) | REASON);
        end

        $display("mod_engine_smoke_tb: reading the session back");
        ring_read(0, 16'h0100 + 16'(REASON), value);
        check(value == SESSION, $sformatf("SESSION_MAP %0d", value));
        ring_read(0, 16'h0200 + 16'(SESSION), value);
        check(value == SNAP, $sformatf("SNAP_LEN %0d", value));

        $display("mod_engine_smoke_tb: checking error status");
        begin
            logic error;
            ring_access(1'b0, 0, 16'h0410, '0, value, error);
            check(error, "read of TEMPLATE_CMD");
            ring_access(1'b1, 0, 16'h0000, 32'h1, value, error);
            check(error, "write of ID");
            ring_access(1'b1, 0, 16'h0500, 32'h300, value, error);
            check(error, "COUNTER_CMD operation 3");
            ring_access(1'b0, 0, 16'h0140, '0, value, error);
            check(error, "read past SESSION_MAP");
            ring_access(1'b1, 0, 16'h0600, 32'h1, value, error);
            check(error, "write of an unmapped address");
        end

        $display("mod_engine_smoke_tb: filling the mirror queues behind a stalled egress");
        traffic_on = 1'b1;
        repeat (150) @(posedge clk_core);
        traffic_on = 1'b0;

        $display("mod_engine_smoke_tb: measuring egress throughput");
        @(negedge clk_core);
        egr_ready = 1'b1;
        repeat (20) @(posedge clk_core);
        measuring = 1'b1;
        repeat (400) @(posedge clk_core);
        measuring = 1'b0;
        check(window_copies == 400, $sformatf("%0d copies in 400 cycles", window_copies));

        $display("mod_engine_smoke_tb: draining with back-pressure and a template read");
        fork
            begin
                repeat (3000) begin
                    @(negedge clk_core);
                    egr_ready = $urandom_range(0, 3) != 0;
                end
                egr_ready = 1'b1;
            end
            begin
                ring_write(0, 16'h0410, SESSION);
                for (int word = 0; word < 16; word++) begin
                    ring_read(0, 16'h0400 + 16'(word), value);
                    check(value == template_value[511 - 32 * word -: 32], $sformatf("template word %0d", word));
                end
            end
        join
        repeat (200) @(posedge clk_core);

        $display("mod_engine_smoke_tb: %0d grants, %0d copies", grants, copies);
        check(grants > 800 && copies == grants, "every grant left on egress");
        ring_read(0, 16'h0010, value);
        check(value == 32'(copies), $sformatf("COPY_COUNT %0d", value));
        ring_read(0, 16'h0011, value);
        check(value == 32'(copies), $sformatf("RETURN_COUNT %0d", value));
        ring_read(0, 16'h0300 + 16'(SESSION), value);
        check(value == 32'(copies), $sformatf("SEQ %0d", value));

        $display("mod_engine_smoke_tb: checking counters and credit per pipe");
        begin
            automatic int total = 0;
            for (int pipe = 0; pipe < 4; pipe++) begin
                ring_write(0, 16'h0500, (pipe << 6) | REASON);
                ring_read(0, 16'h0501, value);
                total += int'(value);
                check(value != 0, $sformatf("counter of pipe %0d is %0d", pipe, value));
                ring_read(pipe + 1, 16'h0002, value);
                check(value == CREDIT, $sformatf("credit of pipe %0d is %0d", pipe, value));
            end
            check(total == copies, $sformatf("counters add up to %0d", total));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
