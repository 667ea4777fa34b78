// Copy counters unit test
module copy_counters_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        count_valid = 1'b0;
    logic [1:0]  count_pipe = '0;
    logic [5:0]  count_class = '0;
    logic        command_valid = 1'b0;
    logic [7:0]  command_counter = '0;
    logic [1:0]  command_operation = '0;
    logic [63:0] captured_count;
    logic        command_done;

    copy_counters dut (.*);

    always #5 clk = ~clk;

    localparam logic [1:0] READ           = 2'd0;
    localparam logic [1:0] READ_AND_CLEAR = 2'd1;
    localparam logic [1:0] CLEAR          = 2'd2;

    // Reference counts, in the order entries enter the pipeline
    longint unsigned model_count [256];
    longint unsigned expected_capture [$];
    logic            command_captures [$];
    int commands_sent = 0;
    int commands_done = 0;
    int passed = 0;
    int failed = 0;

    // One entry per cycle, driven between edges
    task automatic idle();
        @(negedge clk);
        count_valid   = 1'b0;
        command_valid = 1'b0;
    endtask

    task automatic copy(input logic [7:0] counter);
        @(negedge clk);
        count_valid   = 1'b1;
        command_valid = 1'b0;
        count_pipe    = counter[7:6];
        count_class   = counter[5:0];
        model_count[counter]++;
    endtask

    task automatic command(input logic [7:0] counter, input logic [1:0] operation);
        @(negedge clk);
        count_valid       = 1'b0;
        command_valid     = 1'b1;
        command_counter   = counter;
        command_operation = operation;
        commands_sent++;
        command_captures.push_back(operation != CLEAR);
        if (operation != CLEAR) begin
            expected_capture.push_back(model_count[counter]);
        end
        if (operation != READ) begin
            model_count[counter] = 0;
        end
    endtask

    // Check each finished command, in order
    always @(negedge clk) begin
        if (rst_n && command_done) begin
            commands_done++;
            if (command_captures.size() == 0) begin
                failed++;
                $display("copy_counters_tb: FAIL done without a command");
            end else if (command_captures.pop_front()) begin
                longint unsigned expected;
                expected = expected_capture.pop_front();
                if (captured_count === 64'(expected)) begin
                    passed++;
                end else begin
                    failed++;
                    $display("copy_counters_tb: FAIL read %0d expected %0d", captured_count, expected);
                end
            end
        end
    end

    task automatic settle();
        repeat (6) idle();
    endtask

    task automatic check_all(input int first, input int last);
        for (int counter = first; counter <= last; counter++) begin
            command(8'(counter), READ);
        end
        settle();
    endtask

    initial begin
        repeat (6) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        $display("copy_counters_tb: clearing all 256 counters back to back");
        for (int counter = 0; counter < 256; counter++) begin
            command(8'(counter), CLEAR);
        end
        settle();

        $display("copy_counters_tb: back-to-back copies on one counter");
        repeat (40) copy(8'h45);
        settle();
        check_all(8'h45, 8'h45);

        $display("copy_counters_tb: ring read and clear between copies");
        repeat (5) copy(8'h45);
        command(8'h45, READ);
        repeat (5) copy(8'h45);
        command(8'h45, READ_AND_CLEAR);
        repeat (7) copy(8'h45);
        command(8'h45, CLEAR);
        repeat (3) copy(8'h45);
        command(8'h45, READ_AND_CLEAR);
        copy(8'h45);
        settle();
        check_all(8'h45, 8'h45);

        $display("copy_counters_tb: alternating counters in both macros");
        for (int round = 0; round < 50; round++) begin
            copy(8'h45);
            copy(8'hC5);
            copy(8'hC5);
            copy(8'h05);
        end
        settle();
        check_all(8'h05, 8'h05);
        check_all(8'h45, 8'h45);
        check_all(8'hC5, 8'hC5);

        $display("copy_counters_tb: random copies and commands");
        for (int step = 0; step < 20000; step++) begin
            logic [7:0] counter;
            int         draw;
            counter = $urandom_range(0, 3) == 0 ? 8'($urandom) : 8'($urandom_range(0, 3) * 64 + 9);
            draw    = $urandom_range(0, 99);
            if (draw < 80) begin
                copy(counter);
            end else if (draw < 88) begin
                idle();
            end else begin
                command(counter, 2'($urandom_range(0, 2)));
            end
        end
        settle();

        $display("copy_counters_tb: reading all 256 counters");
        check_all(0, 255);

        $display("copy_counters_tb: carry into the upper half");
        command(8'h12, CLEAR);
        settle();
        @(negedge clk);
        dut.g_counter[0].u_counter.u_macro.mem[7'h12] = 64'h0000_0000_FFFF_FFFE;
        model_count[8'h12] = 64'h0000_0000_FFFF_FFFE;
        repeat (3) copy(8'h12);
        settle();
        check_all(8'h12, 8'h12);

        if (commands_done == commands_sent) begin
            passed++;
        end else begin
            failed++;
            $display("copy_counters_tb: FAIL %0d commands sent, %0d done", commands_sent, commands_done);
        end
        if (expected_capture.size() != 0) begin
            failed++;
            $display("copy_counters_tb: FAIL %0d reads never answered", expected_capture.size());
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
