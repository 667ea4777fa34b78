// Header builder unit test
module header_builder_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic         pick_enable;
    logic         pick_valid;
    logic [1:0]   pick_pipe;
    logic [127:0] pick_desc;
    logic [5:0]   pick_session;
    logic [5:0]   next_copy_session;
    logic [5:0]   copy_session;
    logic         sequence_step;
    logic [31:0]  sequence_number;
    logic [15:0]  snap_length;
    logic         ring_slot = 1'b0;
    logic         template_access = 1'b0;
    logic         template_write = 1'b0;
    logic [5:0]   template_session = '0;
    logic         stage_write = 1'b0;
    logic [3:0]   stage_word = '0;
    logic [31:0]  stage_wdata = '0;
    logic [31:0]  stage_rdata;
    logic         template_done;
    logic         advance = 1'b0;
    logic         out_valid;
    logic [639:0] out_data;

    header_builder dut (.*);

    always #5 clk = ~clk;

    // Reference state
    logic [511:0] model_template [64];
    logic [15:0]  model_snap [64];
    logic [31:0]  table_sequence [64];
    logic [31:0]  expected_sequence [64];
    logic [639:0] expected_queue [$];

    int passed = 0;
    int failed = 0;
    int copies_checked = 0;
    int transfers = 0;

    // Stand in for the session table
    always @(posedge clk) begin
        copy_session <= next_copy_session;
    end

    assign sequence_number = table_sequence[copy_session];
    assign snap_length     = model_snap[copy_session];

    always @(posedge clk) begin
        if (sequence_step) begin
            table_sequence[copy_session] <= table_sequence[copy_session] + 32'd1;
        end
    end

    // Pick lengths near the limits more often than chance would
    function automatic logic [15:0] pick_length();
        logic [15:0] edges [8] = '{16'd0, 16'd1, 16'd65484, 16'd65485, 16'd65486, 16'd65535, 16'd1500, 16'd64};
        if ($urandom_range(0, 2) == 0) begin
            return edges[$urandom_range(0, 7)];
        end
        return 16'($urandom);
    endfunction

    function automatic logic [511:0] random_template();
        logic [511:0] value;
        for (int word = 0; word < 16; word++) begin
            value[32 * word +: 32] = $urandom;
        end
        return value;
    endfunction

    // Build the expected egress word the plain way
    function automatic logic [639:0] expected_word(
        input logic [511:0] template_value,
        input logic [127:0] desc,
        input logic [1:0]   pipe,
        input logic [31:0]  sequence_value,
        input logic [15:0]  snap
    );
        logic [7:0]  header_byte [64];
        int          copy_length;
        int          total_length;
        int          sum;
        logic [15:0] checksum;
        logic [511:0] header;
        for (int k = 0; k < 64; k++) begin
            header_byte[k] = template_value[511 - 8 * k -: 8];
        end
        copy_length = int'(desc[39:24]);
        if (int'(snap) < copy_length) copy_length = int'(snap);
        if (65485 < copy_length) copy_length = 65485;
        total_length = 50 + copy_length;
        header_byte[16] = 8'(total_length >> 8);
        header_byte[17] = 8'(total_length);
        header_byte[24] = 8'h00;
        header_byte[25] = 8'h00;
        for (int k = 0; k < 4; k++) header_byte[38 + k] = sequence_value[31 - 8 * k -: 8];
        for (int k = 0; k < 5; k++) header_byte[42 + k] = desc[89 - 8 * k -: 8];
        header_byte[47] = {desc[90], 1'b0, desc[96:91]};
        header_byte[48] = {pipe, 4'b0000, desc[49:48]};
        header_byte[49] = desc[47:40];
        sum = 0;
        for (int k = 14; k < 34; k += 2) begin
            sum = sum + int'({header_byte[k], header_byte[k + 1]});
            while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
        end
        checksum = ~16'(sum);
        header_byte[24] = checksum[15:8];
        header_byte[25] = checksum[7:0];
        for (int k = 0; k < 64; k++) begin
            header[511 - 8 * k -: 8] = header_byte[k];
        end
        return {header, desc};
    endfunction

    // Offer copies to the builder like the drain arbiter
    logic         traffic_on = 1'b0;
    int           traffic_percent = 100;
    logic         have_copy = 1'b0;
    logic [127:0] next_desc;
    logic [1:0]   next_pipe;
    logic [5:0]   next_session;

    function automatic logic [127:0] random_desc();
        logic [127:0] desc;
        for (int word = 0; word < 4; word++) desc[32 * word +: 32] = $urandom;
        desc[39:24]   = pick_length();
        desc[127:122] = '0;
        return desc;
    endfunction

    assign pick_valid   = have_copy && pick_enable;
    assign pick_pipe    = next_pipe;
    assign pick_desc    = next_desc;
    assign pick_session = next_session;

    always @(posedge clk) begin
        if (pick_valid) begin
            expected_queue.push_back(expected_word(model_template[next_session], next_desc, next_pipe,
                                                   expected_sequence[next_session], model_snap[next_session]));
            expected_sequence[next_session] = expected_sequence[next_session] + 32'd1;
        end
        if (pick_valid || !have_copy) begin
            have_copy    <= traffic_on && $urandom_range(1, 100) <= traffic_percent;
            next_desc    <= random_desc();
            next_pipe    <= 2'($urandom);
            next_session <= 6'($urandom_range(0, 15));
        end
    end

    // Check every word that leaves for egress
    always @(posedge clk) begin
        if (out_valid && advance) begin
            transfers++;
            if (expected_queue.size() == 0) begin
                failed++;
                $display("header_builder_tb: FAIL unexpected word %h", out_data);
            end else begin
                logic [639:0] expected;
                expected = expected_queue.pop_front();
                copies_checked++;
                if (out_data === expected) begin
                    passed++;
                end else begin
                    failed++;
                    $display("header_builder_tb: FAIL copy %0d", copies_checked);
                    $display("  got      %h", out_data);
                    $display("  expected %h", expected);
                end
            end
        end
    end

    // Drive egress back-pressure
    int stall_mode = 0;
    int stall_left = 0;

    always @(negedge clk) begin
        if (stall_mode == 0) begin
            advance <= rst_n;
        end else if (stall_left > 0) begin
            advance <= 1'b0;
            stall_left--;
        end else begin
            advance <= 1'b1;
            if ($urandom_range(0, 99) < 3) begin
                stall_left = 20;
            end else if ($urandom_range(0, 99) < 30) begin
                stall_left = $urandom_range(1, 3);
            end
        end
    end

    // Ring commands through the slot
    task automatic wait_template_done();
        int cycles = 0;
        do begin
            @(posedge clk);
            cycles++;
        end while (!template_done && cycles < 10);
        if (template_done) begin
            passed++;
        end else begin
            failed++;
            $display("header_builder_tb: FAIL template command not done");
        end
    endtask

    task automatic write_template(input int session, input logic [511:0] value);
        for (int word = 0; word < 16; word++) begin
            @(negedge clk);
            stage_write = 1'b1;
            stage_word  = 4'(word);
            stage_wdata = value[511 - 32 * word -: 32];
        end
        @(negedge clk);
        stage_write      = 1'b0;
        ring_slot        = 1'b1;
        template_access  = 1'b1;
        template_write   = 1'b1;
        template_session = 6'(session);
        @(posedge clk);
        model_template[session] = value;
        @(negedge clk);
        ring_slot       = 1'b0;
        template_access = 1'b0;
        wait_template_done();
    endtask

    task automatic read_template(input int session);
        logic [511:0] expected;
        @(negedge clk);
        ring_slot        = 1'b1;
        template_access  = 1'b1;
        template_write   = 1'b0;
        template_session = 6'(session);
        expected         = model_template[session];
        @(negedge clk);
        ring_slot       = 1'b0;
        template_access = 1'b0;
        wait_template_done();
        for (int word = 0; word < 16; word++) begin
            @(negedge clk);
            stage_word = 4'(word);
            #1;
            if (stage_rdata === expected[511 - 32 * word -: 32]) begin
                passed++;
            end else begin
                failed++;
                $display("header_builder_tb: FAIL session %0d word %0d read %h expected %h",
                         session, word, stage_rdata, expected[511 - 32 * word -: 32]);
            end
        end
    endtask

    task automatic drain();
        traffic_on = 1'b0;
        repeat (200) @(posedge clk);
    endtask

    int window_start;

    initial begin
        for (int session = 0; session < 64; session++) begin
            table_sequence[session]    = 32'($urandom);
            expected_sequence[session] = table_sequence[session];
            model_snap[session]        = 16'($urandom);
        end
        model_snap[0] = 16'd65535;
        model_snap[1] = 16'd0;
        model_snap[2] = 16'd65485;
        model_snap[3] = 16'd65486;
        model_snap[4] = 16'd65484;
        table_sequence[5]    = 32'hFFFF_FFFE;
        expected_sequence[5] = 32'hFFFF_FFFE;

        repeat (6) @(posedge clk);
        rst_n = 1'b1;

        $display("header_builder_tb: writing 16 templates");
        for (int session = 0; session < 16; session++) begin
            write_template(session, random_template());
        end

        $display("header_builder_tb: all-ones template, largest packet and snap length");
        write_template(15, {512{1'b1}});
        model_snap[15] = 16'd65535;

        // Words 14, 18, 20 and 22 add up to 0x2FFFE, whose first carry fold
        // carries again.
        $display("header_builder_tb: template sum that carries twice");
        begin
            logic [511:0] folding;
            folding = random_template();
            folding[511 - 8 * 14 -: 160] = '0;
            folding[511 - 8 * 14 -: 16]  = 16'hFFFF;
            folding[511 - 8 * 18 -: 16]  = 16'hFFFF;
            folding[511 - 8 * 20 -: 16]  = 16'hFFFF;
            folding[511 - 8 * 22 -: 16]  = 16'h0001;
            write_template(14, folding);
        end

        $display("header_builder_tb: streaming without back-pressure");
        traffic_on = 1'b1;
        repeat (20) @(posedge clk);
        window_start = transfers;
        repeat (1000) @(posedge clk);
        if (transfers - window_start == 1000) begin
            passed++;
            $display("header_builder_tb: 1000 words in 1000 cycles");
        end else begin
            failed++;
            $display("header_builder_tb: FAIL %0d words in 1000 cycles", transfers - window_start);
        end
        drain();
        $display("header_builder_tb: %0d copies checked", copies_checked);

        $display("header_builder_tb: back-pressure with ring template commands");
        stall_mode      = 1;
        traffic_percent = 90;
        traffic_on      = 1'b1;
        for (int round = 0; round < 60; round++) begin
            repeat ($urandom_range(0, 40)) @(posedge clk);
            if (round % 3 == 0) begin
                write_template($urandom_range(0, 15), random_template());
            end else begin
                read_template($urandom_range(0, 15));
            end
        end
        drain();
        $display("header_builder_tb: %0d copies checked", copies_checked);

        $display("header_builder_tb: reading every template back");
        for (int session = 0; session < 16; session++) begin
            read_template(session);
        end

        if (expected_queue.size() != 0) begin
            failed++;
            $display("header_builder_tb: FAIL %0d copies never left", expected_queue.size());
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
