// Sampler array unit test
`timescale 1ns / 1ps

module sampler_array_tb;

    localparam int CLASSES = 64;
    localparam int SMALL_CLASSES = 48;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic [3:0] drop_valid;
    logic [3:0][5:0] drop_class;
    logic [1:0] late_valid;
    logic rate_write;
    logic [5:0] rate_class;
    logic [15:0] rate_wdata;

    logic [3:0] drop_selected;
    logic [1:0] late_selected;
    logic [15:0] rate_rdata;
    logic [3:0] small_drop_selected;
    logic [1:0] small_late_selected;
    logic [15:0] small_rate_rdata;

    always #0.5 clk = !clk;

    sampler_array #(
        .SAMPLED_CLASSES (CLASSES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .drop_valid    (drop_valid),
        .drop_class    (drop_class),
        .drop_selected (drop_selected),
        .late_valid    (late_valid),
        .late_selected (late_selected),
        .rate_write    (rate_write),
        .rate_class    (rate_class),
        .rate_wdata    (rate_wdata),
        .rate_rdata    (rate_rdata)
    );

    sampler_array #(
        .SAMPLED_CLASSES (SMALL_CLASSES)
    ) small_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .drop_valid    (drop_valid),
        .drop_class    (drop_class),
        .drop_selected (small_drop_selected),
        .late_valid    (late_valid),
        .late_selected (small_late_selected),
        .rate_write    (rate_write),
        .rate_class    (rate_class),
        .rate_wdata    (rate_wdata),
        .rate_rdata    (small_rate_rdata)
    );

    // reference model: events taken one by one in lane order
    int model_rate [CLASSES];
    int model_count [CLASSES];

    int passed = 0;
    int failed = 0;
    int errors = 0;

    // Take one event of a class and return whether it is selected.
    function automatic bit model_event(input int class_index);
        if (model_rate[class_index] == 0)
            return 1'b0;
        if (model_count[class_index] == 0) begin
            model_count[class_index] = model_rate[class_index] - 1;
            return 1'b1;
        end
        model_count[class_index] -= 1;
        return 1'b0;
    endfunction

    // Run one cycle with the given inputs and compare both arrays with the model.
    task automatic step(input logic [3:0] valid, input logic [3:0][5:0] classes, input logic [1:0] late,
                        input bit write = 1'b0, input int write_class = 0, input int write_rate = 0);
        logic [3:0] expect_drop;
        logic [3:0] expect_small_drop;
        logic [1:0] expect_late;
        @(negedge clk);
        drop_valid = valid;
        drop_class = classes;
        late_valid = late;
        rate_write = write;
        rate_class = 6'(write_class);
        rate_wdata = 16'(write_rate);
        #0.1;

        expect_late = '0;
        for (int lane = 0; lane < 2; lane++)
            if (late[lane])
                expect_late[lane] = model_event(0);
        expect_drop = '0;
        expect_small_drop = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (valid[lane] && classes[lane] != 0) begin
                expect_drop[lane] = model_event(int'(classes[lane]));
                expect_small_drop[lane] = expect_drop[lane] && int'(classes[lane]) < SMALL_CLASSES;
            end
        end
        if (write) begin
            model_rate[write_class] = write_rate;
            model_count[write_class] = (write_rate == 0) ? 0 : write_rate - 1;
        end

        if (drop_selected !== expect_drop || late_selected !== expect_late
            || small_late_selected !== expect_late || small_drop_selected !== expect_small_drop) begin
            errors++;
            if (errors <= 10)
                $display("  mismatch at %0t: drop %b expected %b, late %b expected %b, small drop %b expected %b",
                         $time, drop_selected, expect_drop, late_selected, expect_late,
                         small_drop_selected, expect_small_drop);
        end
    endtask

    task automatic set_rate(input int class_index, input int value);
        step('0, '0, '0, 1'b1, class_index, value);
    endtask

    task automatic idle();
        step('0, '0, '0);
    endtask

    task automatic report(input string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d mismatches)", name, errors);
        end
        errors = 0;
    endtask

    function automatic logic [3:0][5:0] lanes(input int c0, input int c1, input int c2, input int c3);
        return {6'(c3), 6'(c2), 6'(c1), 6'(c0)};
    endfunction

    initial begin
        drop_valid = '0;
        drop_class = '0;
        late_valid = '0;
        rate_write = 1'b0;
        rate_class = '0;
        rate_wdata = '0;
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
            model_rate[class_index] = 0;
            model_count[class_index] = 0;
        end

        $display("sampler_array: reset");
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // every sampler is off after reset
        step(4'b1111, lanes(1, 2, 3, 63), 2'b11);
        step(4'b1111, lanes(5, 5, 5, 5), 2'b11);
        report("sampler off after reset selects nothing");

        // rate 1 selects every event, four of one class in a cycle
        set_rate(5, 1);
        step(4'b1111, lanes(5, 5, 5, 5), '0);
        step(4'b1010, lanes(5, 5, 5, 5), '0);
        if (drop_selected !== 4'b1010)
            errors++;
        report("rate 1 selects every event");

        // rate 2 after the write: the second event is the first selected
        set_rate(7, 2);
        step(4'b1111, lanes(7, 7, 7, 7), '0);
        step(4'b0001, lanes(7, 0, 0, 0), '0);
        step(4'b0001, lanes(7, 0, 0, 0), '0);
        step(4'b0111, lanes(7, 7, 7, 0), '0);
        step(4'b0001, lanes(7, 0, 0, 0), '0);
        step(4'b0011, lanes(7, 7, 0, 0), '0);
        step(4'b0001, lanes(7, 0, 0, 0), '0);
        report("rate 2 ranks within a cycle");

        // rate 3 with events spread over the lanes and mixed with other classes
        set_rate(9, 3);
        set_rate(10, 4);
        step(4'b1111, lanes(9, 10, 9, 10), '0);
        step(4'b1111, lanes(10, 9, 9, 9), '0);
        step(4'b1111, lanes(9, 9, 10, 9), '0);
        step(4'b1111, lanes(9, 10, 10, 10), '0);
        step(4'b1101, lanes(9, 0, 9, 9), '0);
        report("rates 3 and 4 with mixed classes");

        // large rate: exactly one selection in 1000 events
        set_rate(33, 1000);
        for (int cycle = 0; cycle < 260; cycle++)
            step(4'b1111, lanes(33, 33, 33, 33), '0);
        report("rate 1000 over 1040 events");

        // rate 0 stops a sampler and holds nothing
        set_rate(5, 0);
        step(4'b1111, lanes(5, 5, 5, 5), '0);
        report("rate write of 0 turns the sampler off");

        // class 0: up to two late dequeues a cycle
        set_rate(0, 2);
        step('0, '0, 2'b11);
        step('0, '0, 2'b10);
        step('0, '0, 2'b01);
        step('0, '0, 2'b11);
        set_rate(0, 1);
        step('0, '0, 2'b11);
        set_rate(0, 3);
        for (int cycle = 0; cycle < 12; cycle++)
            step('0, '0, 2'(cycle));
        report("class 0 late dequeues");

        // reason 0 is never an event
        set_rate(0, 1);
        step(4'b1111, lanes(0, 0, 0, 0), '0);
        step('0, '0, 2'b01);
        report("reason 0 does not reach class 0");

        // a rate write in a cycle with events of its class: events use the old state
        set_rate(12, 2);
        step(4'b0011, lanes(12, 12, 0, 0), '0, 1'b1, 12, 3);
        step(4'b1111, lanes(12, 12, 12, 12), '0);
        step(4'b1111, lanes(12, 12, 12, 12), '0);
        report("rate write beside events reloads the countdown");

        // readback of the rate registers
        for (int class_index = 40; class_index < CLASSES; class_index++)
            set_rate(class_index, 1000 + class_index);
        for (int class_index = 40; class_index < CLASSES; class_index++) begin
            @(negedge clk);
            rate_class = 6'(class_index);
            #0.1;
            if (rate_rdata !== 16'(1000 + class_index))
                errors++;
            if (small_rate_rdata !== ((class_index < SMALL_CLASSES) ? 16'(1000 + class_index) : 16'd0))
                errors++;
        end
        report("rate readback, and classes beyond the parameter");

        // reasons at or above the parameter are never selected by the small array
        step(4'b1111, lanes(50, 55, 60, 63), '0);
        step(4'b1111, lanes(47, 48, 49, 40), '0);
        report("reasons beyond SAMPLED_CLASSES");

        // random traffic against the model
        for (int class_index = 0; class_index < CLASSES; class_index++)
            set_rate(class_index, $urandom_range(0, 6));
        for (int cycle = 0; cycle < 4000; cycle++) begin
            logic [3:0][5:0] classes;
            for (int lane = 0; lane < 4; lane++)
                classes[lane] = 6'($urandom_range(0, 7) == 0 ? $urandom_range(0, 63) : $urandom_range(1, 4));
            if ($urandom_range(0, 40) == 0)
                step(4'($urandom), classes, 2'($urandom), 1'b1, $urandom_range(0, 5), $urandom_range(0, 5));
            else
                step(4'($urandom), classes, 2'($urandom));
        end
        report("random traffic against the model");

        // reset returns every rate and countdown to 0
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
            model_rate[class_index] = 0;
            model_count[class_index] = 0;
        end
        step(4'b1111, lanes(1, 2, 3, 4), 2'b11);
        step(4'b1111, lanes(1, 2, 3, 4), 2'b11);
        report("reset clears rates");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sampler_array: failures");
        $finish;
    end

endmodule
