// Capture slice smoke test
`timescale 1ns / 1ps

module mod_slice_tb;

    // match the slice's sampler count
    localparam int CLASSES = 48;

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;

    logic [3:0] adm_valid;
    logic [383:0] adm_verdict;
    logic [5:0] adm_grant;
    logic [1:0] deq_valid;
    logic [179:0] deq_record;
    logic [39:0] deq_time;
    logic mq_valid;
    logic [127:0] mq_desc;
    logic mq_ready;
    logic crd_valid;
    logic [8:0] crd_cells;
    logic ring_in_valid;
    logic [53:0] ring_in_data;
    logic ring_out_valid;
    logic [53:0] ring_out_data;
    logic [11:0] scan_out;

    always #0.5 clk_core = !clk_core;
    always #2.5 clk_ring = !clk_ring;

    mod_slice dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out),
        .adm_valid      (adm_valid),
        .adm_verdict    (adm_verdict),
        .adm_grant      (adm_grant),
        .deq_valid      (deq_valid),
        .deq_record     (deq_record),
        .deq_time       (deq_time),
        .mq_valid       (mq_valid),
        .mq_desc        (mq_desc),
        .mq_ready       (mq_ready),
        .crd_valid      (crd_valid),
        .crd_cells      (crd_cells),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // register addresses
    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] CONTROL = 16'h0001;
    localparam logic [15:0] CREDIT = 16'h0002;
    localparam logic [15:0] CREDIT_ADJUST = 16'h0003;
    localparam logic [15:0] GRANT_COUNT = 16'h0010;
    localparam logic [15:0] DENY_COUNT = 16'h0011;
    localparam logic [15:0] THRESH_SKIP_COUNT = 16'h0013;
    localparam logic [15:0] RETURN_DISCARD_COUNT = 16'h0015;
    localparam logic [15:0] SAMPLER_RATE = 16'h0100;
    localparam logic [15:0] THRESH_STAGE = 16'h0200;
    localparam logic [15:0] THRESH_CMD = 16'h0204;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    logic [31:0] read_data;
    logic read_error;

    // Send one ring command to this node and wait for its response.
    task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] response_data, output logic response_error);
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 1'b0, write, 3'd0, address, data};
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        for (int cycle = 0; cycle < 100; cycle++) begin
            @(posedge clk_ring);
            #0.1;
            if (ring_out_valid && ring_out_data[52]) begin
                response_data = ring_out_data[31:0];
                response_error = ring_out_data[53];
                return;
            end
        end
        $display("  no response to address %h", address);
        response_data = 'x;
        response_error = 1'b1;
        errors++;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit fails = 1'b0);
        ring_access(1'b1, address, data, read_data, read_error);
        if (read_error !== fails) begin
            errors++;
            $display("  write of %h: error %b, expected %b", address, read_error, fails);
        end
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input bit fails = 1'b0);
        ring_access(1'b0, address, '0, read_data, read_error);
        if (read_error !== fails || (!fails && read_data !== value)) begin
            errors++;
            $display("  read of %h: %h error %b, expected %h error %b", address, read_data, read_error,
                     value, fails);
        end
    endtask

    task automatic report(input string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    function automatic logic [95:0] verdict(input logic [23:0] pointer, input logic [15:0] length,
                                            input logic [9:0] queue, input logic [5:0] reason,
                                            input logic [39:0] timestamp);
        return {timestamp, reason, queue, length, pointer};
    endfunction

    function automatic logic [89:0] dequeue_record(input logic [23:0] pointer, input logic [15:0] length,
                                                   input logic [9:0] queue, input logic [39:0] timestamp);
        return {timestamp, queue, length, pointer};
    endfunction

    // Present one verdict for a cycle and check its grant four cycles later.
    task automatic send_verdict(input int lane, input logic [95:0] fields, input bit granted);
        @(negedge clk_core);
        adm_valid = 4'(1 << lane);
        adm_verdict = '0;
        adm_verdict[96*lane +: 96] = fields;
        @(negedge clk_core);
        adm_valid = '0;
        for (int cycle = 1; cycle <= 4; cycle++) begin
            if (cycle < 4 && adm_grant != '0)
                errors++;
            if (cycle == 4 && adm_grant !== (granted ? 6'(1 << lane) : 6'd0)) begin
                errors++;
                $display("  verdict lane %0d: grant %b", lane, adm_grant);
            end
            if (cycle < 4)
                @(negedge clk_core);
        end
    endtask

    // Present one dequeue record for a cycle and check its grant four cycles later.
    task automatic send_record(input int lane, input logic [89:0] fields, input logic [39:0] now,
                               input bit granted);
        @(negedge clk_core);
        deq_valid = 2'(1 << lane);
        deq_record = '0;
        deq_record[90*lane +: 90] = fields;
        deq_time = now;
        @(negedge clk_core);
        deq_valid = '0;
        repeat (3)
            @(negedge clk_core);
        if (adm_grant !== (granted ? 6'(1 << (4 + lane)) : 6'd0)) begin
            errors++;
            $display("  record lane %0d: grant %b", lane, adm_grant);
        end
    endtask

    // Wait for the next descriptor on the mirror queue and compare its data.
    task automatic expect_descriptor(input logic [119:0] data);
        for (int cycle = 0; cycle < 50; cycle++) begin
            @(posedge clk_core);
            #0.1;
            if (mq_valid && mq_ready) begin
                if (mq_desc !== {8'd0, data}) begin
                    errors++;
                    $display("  descriptor %h, expected %h", mq_desc, {8'd0, data});
                end
                return;
            end
        end
        errors++;
        $display("  no descriptor");
    endtask

    initial begin
        adm_valid = '0;
        adm_verdict = '0;
        deq_valid = '0;
        deq_record = '0;
        deq_time = '0;
        mq_ready = 1'b1;
        crd_valid = 1'b0;
        crd_cells = '0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;

        $display("mod_slice: reset");
        repeat (4) @(posedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (8) @(posedge clk_ring);

        // register map
        expect_register(ID, 32'h534C_0001);
        write_register(CONTROL, 32'h0000_0103);
        expect_register(CONTROL, 32'h0000_0103);
        expect_register(CREDIT_ADJUST, '0, 1'b1);
        write_register(ID, 32'h1, 1'b1);
        expect_register(16'h0006, '0, 1'b1);
        write_register(SAMPLER_RATE + 16'(CLASSES - 1), 32'd77);
        expect_register(SAMPLER_RATE + 16'(CLASSES - 1), 32'd77);
        expect_register(SAMPLER_RATE + 16'(CLASSES), '0, 1'b1);
        write_register(THRESH_CMD, 32'h0000_0101);
        expect_register(THRESH_CMD, '0, 1'b1);
        report("register map and access errors");

        // pool credit by the ring
        expect_register(CREDIT, '0);
        write_register(CREDIT_ADJUST, 32'd1000);
        expect_register(CREDIT, 32'd1000);
        write_register(CREDIT_ADJUST, 32'd65000, 1'b1);
        expect_register(CREDIT, 32'd1000);
        write_register(CREDIT_ADJUST, 32'h0001_FC00);
        expect_register(CREDIT, 32'hFFFF_FFE8);
        write_register(CREDIT_ADJUST, 32'd1024);
        expect_register(CREDIT, 32'd1000);
        report("credit adjustment and range check");

        // a sampled drop is granted four cycles later and reaches the mirror queue
        write_register(SAMPLER_RATE + 16'd5, 32'd1);
        send_verdict(2, verdict(24'hABCDEF, 16'd1000, 10'd77, 6'd5, 40'h12_3456_789A), 1'b1);
        expect_descriptor({3'd2, 20'd0, 6'd5, 1'b0, 40'h12_3456_789A, 10'd77, 16'd1000, 24'hABCDEF});
        expect_register(CREDIT, 32'd996);
        expect_register(GRANT_COUNT, 32'd1);
        report("drop granted and mirrored");

        // a sampler that is off and an unsampled reason give no grant
        send_verdict(0, verdict(24'h1, 16'd64, 10'd1, 6'd6, 40'd0), 1'b0);
        send_verdict(3, verdict(24'h1, 16'd64, 10'd1, 6'd0, 40'd0), 1'b0);
        expect_register(DENY_COUNT, 32'd0);
        report("unsampled verdicts");

        // a candidate larger than the credit is denied
        write_register(CREDIT_ADJUST, 32'h0001_FC7C);
        expect_register(CREDIT, 32'd96);
        send_verdict(1, verdict(24'h2, 16'hFFFF, 10'd2, 6'd5, 40'd0), 1'b0);
        write_register(CREDIT_ADJUST, 32'd900);
        expect_register(DENY_COUNT, 32'd1);
        write_register(DENY_COUNT, '0);
        expect_register(DENY_COUNT, '0);
        report("denied candidate and counter clear");

        // late dequeue against a threshold written through the staging register
        write_register(SAMPLER_RATE, 32'd1);
        write_register(THRESH_STAGE + 16'd1, 32'd100);
        write_register(THRESH_CMD, 32'h0000_0103);
        write_register(THRESH_STAGE + 16'd1, 32'd0);
        write_register(THRESH_CMD, 32'h0000_0003);
        expect_register(THRESH_STAGE + 16'd1, 32'd100);
        expect_register(THRESH_STAGE, 32'd0);
        send_record(1, dequeue_record(24'h55, 16'd256, 10'd13, 40'd1000), 40'd1792, 1'b0);
        send_record(1, dequeue_record(24'h66, 16'd257, 10'd13, 40'd1000), 40'd1800, 1'b1);
        expect_descriptor({3'd5, 20'd100, 6'd0, 1'b1, 40'd1000, 10'd13, 16'd257, 24'h66});
        send_record(0, dequeue_record(24'h77, 16'd10, 10'd13, 40'hFF_FFFF_FF00), 40'd0, 1'b0);
        send_record(0, dequeue_record(24'h78, 16'd10, 10'd13, 40'hFF_FFFF_FC00), 40'd0, 1'b1);
        expect_descriptor({3'd4, 20'd128, 6'd0, 1'b1, 40'hFF_FFFF_FC00, 10'd13, 16'd10, 24'h78});
        report("late dequeue, threshold table and sojourn wrap");

        // a threshold write skips the records of its cycle on both lanes
        write_register(THRESH_STAGE + 16'd1, 32'd0);
        write_register(THRESH_CMD, 32'h0000_0100);
        write_register(THRESH_SKIP_COUNT, '0);
        fork
            begin
                @(negedge clk_core);
                deq_valid = 2'b11;
                deq_record = '0;
                repeat (400)
                    @(negedge clk_core);
                deq_valid = '0;
            end
            write_register(THRESH_CMD, 32'h0000_0100);
        join
        expect_register(THRESH_SKIP_COUNT, 32'd2);
        report("records skipped by a threshold write");

        // returns are taken only while return enable is set
        @(negedge clk_core);
        crd_valid = 1'b1;
        crd_cells = 9'd300;
        @(negedge clk_core);
        crd_valid = 1'b0;
        repeat (4)
            @(negedge clk_core);
        expect_register(CREDIT, 32'd1293);
        write_register(CONTROL, 32'h0000_0003);
        @(negedge clk_core);
        crd_valid = 1'b1;
        @(negedge clk_core);
        crd_valid = 1'b0;
        repeat (4)
            @(negedge clk_core);
        expect_register(CREDIT, 32'd1293);
        expect_register(RETURN_DISCARD_COUNT, 32'd1);
        report("credit return and discard");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "mod_slice: failures");
        $finish;
    end

endmodule
