// Descriptor path unit test
module descriptor_path_tb;

    // A stalled mq holds four descriptors outside the banks (read, check, skid and
    // output registers), and their slots are free again.
    localparam int CAPACITY = 260;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic [1:0]        grant_valid = '0;
    logic [1:0]        grant_bank = '0;
    logic [1:0][119:0] grant_data = '0;
    logic [1:0]        bank_ready;
    logic [15:0]       inject_control = '0;
    logic              inject_taken;
    logic              mq_valid;
    logic [127:0]      mq_desc;
    logic              mq_ready = 1'b0;
    logic              corrected_event;
    logic              uncorrectable_event;
    logic [7:0]        last_bad_slot;
    logic [127:0]      last_bad_word;

    always #5 clk = !clk;

    descriptor_path dut (
        .clk,
        .rst_n,
        .grant_valid,
        .grant_bank,
        .grant_data,
        .bank_ready,
        .inject_control,
        .inject_taken,
        .mq_valid,
        .mq_desc,
        .mq_ready,
        .corrected_event,
        .uncorrectable_event,
        .last_bad_slot,
        .last_bad_word
    );

    // watch the macro ports
    wire [1:0]        bank_write   = {dut.u_lists.u_bank1_low.write_enable, dut.u_lists.u_bank0_low.write_enable};
    wire [1:0]        bank_read    = {dut.u_lists.u_bank1_low.read_enable, dut.u_lists.u_bank0_low.read_enable};
    wire [1:0][6:0]   write_low    = {dut.u_lists.u_bank1_low.write_address, dut.u_lists.u_bank0_low.write_address};
    wire [1:0][6:0]   write_high   = {dut.u_lists.u_bank1_high.write_address, dut.u_lists.u_bank0_high.write_address};
    wire [1:0][6:0]   read_low     = {dut.u_lists.u_bank1_low.read_address, dut.u_lists.u_bank0_low.read_address};
    wire [1:0][127:0] written_word = {dut.u_lists.u_bank1_high.write_data, dut.u_lists.u_bank1_low.write_data,
                                      dut.u_lists.u_bank0_high.write_data, dut.u_lists.u_bank0_low.write_data};
    wire [1:0]        high_write   = {dut.u_lists.u_bank1_high.write_enable, dut.u_lists.u_bank0_high.write_enable};
    wire [1:0]        high_read    = {dut.u_lists.u_bank1_high.read_enable, dut.u_lists.u_bank0_high.read_enable};

    typedef struct packed {
        logic [127:0] raw;
        logic [127:0] desc;
        logic [7:0]   slot;
    } entry_t;

    // random numbers that every simulator draws alike
    logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic logic [63:0] random64();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random64() % 64'(limit));
    endfunction

    // encode as the specification words it
    function automatic logic [127:0] encode(logic [119:0] data);
        logic [127:0] word;
        int           index;
        word  = {8'b0, data};
        index = 0;
        for (int position = 1; position < 128; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (data[index])
                    word[126:120] = word[126:120] ^ 7'(position);
                index++;
            end
        end
        word[127] = ^word[126:0];
        return word;
    endfunction

    // test knobs, set between clock edges
    int first_percent  = 0;
    int second_percent = 0;
    int ready_percent  = 0;
    int forced_singles = 0;

    // bookkeeping
    int           cycle = 0;
    int           errors = 0;
    int           passed = 0;
    int           failed = 0;
    int           test_errors = 0;
    int           granted = 0;
    int           transfers = 0;
    int           corrected_expected = 0;
    int           corrected_seen = 0;
    int           uncorrectable_expected = 0;
    int           uncorrectable_seen = 0;
    int           same_bank_cycles = 0;
    int           last_build_cycle = 0;
    int           first_valid_cycle = 0;
    int           last_read_cycle [2] = '{0, 0};
    int           ready_rise_cycle [2] = '{0, 0};
    logic         next_bank = 1'b0;
    logic [255:0] slot_busy = '0;
    logic [1:0]   previous_ready = '0;
    logic         previous_valid = 1'b0;
    logic         holding = 1'b0;
    logic         in_reset = 1'b0;
    logic [127:0] held_desc = '0;
    logic [1:0]   write_valid = '0;
    logic [1:0]   write_bank = '0;
    entry_t       write_entry [2];
    entry_t       expected [$];
    entry_t       bad_expected [$];
    logic [7:0]   read_order [$];

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("  error at cycle %0d: %s", cycle, message);
    endtask

    // check the write stage against last cycle's grants
    task automatic check_writes();
        logic [1:0] expected_write;
        logic [7:0] slot;
        entry_t     entry;
        expected_write = '0;
        for (int k = 0; k < 2; k++) begin
            if (write_valid[k]) begin
                expected_write[write_bank[k]] = 1'b1;
                slot = {write_bank[k], write_low[write_bank[k]]};
                entry = write_entry[k];
                entry.slot = slot;
                if (written_word[write_bank[k]] !== entry.raw)
                    fail($sformatf("bank %0d written with %h, expected %h", write_bank[k],
                                   written_word[write_bank[k]], entry.raw));
                if (slot_busy[slot])
                    fail($sformatf("slot %0d written while it still holds a descriptor", slot));
                slot_busy[slot] = 1'b1;
                expected.push_back(entry);
                read_order.push_back(slot);
                if (entry.desc[121])
                    bad_expected.push_back(entry);
            end
        end
        if (bank_write !== expected_write || high_write !== expected_write)
            fail($sformatf("bank writes %b, expected %b", bank_write, expected_write));
        for (int b = 0; b < 2; b++)
            if (expected_write[b] && write_high[b] !== write_low[b])
                fail($sformatf("bank %0d halves written at different slots", b));
    endtask

    // capture the build stage, injection included
    task automatic capture_grants();
        logic [127:0] mask;
        logic         armed;
        int           flips;
        entry_t       entry;
        armed = inject_control[7] || inject_control[15];
        mask  = '0;
        if (inject_control[7])
            mask[inject_control[6:0]] = !mask[inject_control[6:0]];
        if (inject_control[15])
            mask[inject_control[14:8]] = !mask[inject_control[14:8]];
        if (inject_taken !== ((|grant_valid) && armed))
            fail($sformatf("inject_taken %b with grants %b and control %h", inject_taken, grant_valid,
                           inject_control));
        for (int k = 0; k < 2; k++) begin
            entry.raw = encode(grant_data[k]);
            if (armed && (k == 0 || !grant_valid[0]))
                entry.raw = entry.raw ^ mask;
            flips = $countones(entry.raw ^ encode(grant_data[k]));
            if (flips == 2)
                entry.desc = {6'b0, 2'b10, entry.raw[119:0]};
            else if (flips == 1)
                entry.desc = {6'b0, 2'b01, grant_data[k]};
            else
                entry.desc = {8'b0, grant_data[k]};
            entry.slot = '0;
            write_entry[k] = entry;
        end
        if (|grant_valid)
            last_build_cycle = cycle;
        write_valid = grant_valid;
        write_bank  = grant_bank;
        if (inject_taken)
            inject_control <= '0;
    endtask

    // follow the pops
    task automatic check_reads();
        logic [7:0] slot;
        if (bank_read !== high_read)
            fail("bank halves read apart");
        if (bank_read == 2'b11)
            fail("both banks read in one cycle");
        for (int b = 0; b < 2; b++) begin
            if (bank_read[b]) begin
                slot = {b[0], read_low[b]};
                if (!slot_busy[slot])
                    fail($sformatf("slot %0d read without a descriptor", slot));
                slot_busy[slot] = 1'b0;
                if (read_order.size() == 0)
                    fail("read with an empty queue");
                else if (read_order.pop_front() != slot)
                    fail($sformatf("slot %0d read out of order", slot));
                last_read_cycle[b] = cycle;
                if (bank_write[b])
                    same_bank_cycles++;
            end
        end
    endtask

    // compare what leaves on mq
    task automatic check_output();
        entry_t entry;
        if (holding && (!mq_valid || mq_desc !== held_desc))
            fail("mq_valid or mq_desc changed while stalled");
        holding   = mq_valid && !mq_ready;
        held_desc = mq_desc;
        if (mq_valid && !previous_valid)
            first_valid_cycle = cycle;
        previous_valid = mq_valid;
        if (mq_valid && mq_ready) begin
            transfers++;
            if (expected.size() == 0) begin
                fail("descriptor with none expected");
            end else begin
                entry = expected.pop_front();
                if (mq_desc !== entry.desc)
                    fail($sformatf("mq_desc %h, expected %h", mq_desc, entry.desc));
            end
        end
    endtask

    task automatic check_events();
        entry_t entry;
        if (corrected_event)
            corrected_seen++;
        if (uncorrectable_event) begin
            uncorrectable_seen++;
            if (bad_expected.size() == 0) begin
                fail("uncorrectable event with none expected");
            end else begin
                entry = bad_expected.pop_front();
                if (last_bad_slot !== entry.slot || last_bad_word !== entry.raw)
                    fail($sformatf("last bad slot %0d word %h, expected %0d %h", last_bad_slot,
                                   last_bad_word, entry.slot, entry.raw));
            end
        end
        for (int b = 0; b < 2; b++)
            if (bank_ready[b] && !previous_ready[b] && ready_rise_cycle[b] <= last_read_cycle[b])
                ready_rise_cycle[b] = cycle;
        previous_ready = bank_ready;
    endtask

    // model the arbiter's grant registers and the refusal rule
    task automatic drive_grants();
        int         wanted;
        logic       bank;
        logic       refused;
        logic [1:0] valid;
        logic [1:0] banks;
        logic [1:0][119:0] data;
        wanted = 0;
        if (forced_singles > 0)
            wanted = 1;
        else if (random_below(100) < first_percent)
            wanted = random_below(100) < second_percent ? 2 : 1;
        bank    = next_bank;
        refused = 1'b0;
        valid   = '0;
        banks   = '0;
        for (int k = 0; k < 2; k++) begin
            if (k < wanted && !refused) begin
                if (bank_ready[bank]) begin
                    valid[k] = 1'b1;
                    banks[k] = bank;
                    bank = !bank;
                    granted++;
                    if (forced_singles > 0)
                        forced_singles--;
                end else begin
                    refused = 1'b1;
                end
            end
        end
        next_bank = bank;
        grant_valid <= valid;
        grant_bank  <= banks;
        for (int k = 0; k < 2; k++) begin
            data[k][63:0]   = random64();
            data[k][119:64] = 56'(random64());
        end
        grant_data  <= data;
    endtask

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            grant_valid    <= '0;
            inject_control <= '0;
            mq_ready       <= 1'b0;
            next_bank      = 1'b0;
            slot_busy      = '0;
            write_valid    = '0;
            holding        = 1'b0;
            previous_valid = 1'b0;
            previous_ready = '0;
            expected.delete();
            bad_expected.delete();
            read_order.delete();
            if (mq_valid && in_reset)
                fail("mq_valid during reset");
            in_reset = 1'b1;
        end else begin
            in_reset = 1'b0;
            check_writes();
            capture_grants();
            check_reads();
            check_output();
            check_events();
            drive_grants();
            mq_ready <= random_below(100) < ready_percent;
        end
    end

    // sequencing, between clock edges
    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic start_test(string name);
        $display("test %s", name);
        test_errors = errors;
    endtask

    task automatic end_test();
        if (errors == test_errors) begin
            passed++;
            $display("  passed");
        end else begin
            failed++;
            $display("  failed with %0d errors", errors - test_errors);
        end
    endtask

    task automatic check(logic condition, string message);
        if (!condition)
            fail(message);
    endtask

    task automatic apply_reset();
        @(negedge clk);
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
    endtask

    task automatic set_traffic(int first, int second, int ready);
        first_percent  = first;
        second_percent = second;
        ready_percent  = ready;
    endtask

    // stop grants and empty everything
    task automatic drain();
        int waited;
        set_traffic(0, 0, 100);
        waited = 0;
        while ((expected.size() != 0 || write_valid != '0 || grant_valid != '0) && waited < 3000) begin
            idle(1);
            waited++;
        end
        idle(8);
        check(expected.size() == 0, $sformatf("%0d descriptors never left", expected.size()));
        check(slot_busy == '0, "slots still marked busy after the drain");
        check(!mq_valid, "mq_valid after the drain");
        check(bank_ready == 2'b11, "a bank not ready after the drain");
        check(corrected_seen == corrected_expected,
              $sformatf("%0d corrected events, expected %0d", corrected_seen, corrected_expected));
        check(uncorrectable_seen == uncorrectable_expected,
              $sformatf("%0d uncorrectable events, expected %0d", uncorrectable_seen, uncorrectable_expected));
    endtask

    // grant with mq stalled until both banks stay full
    task automatic fill();
        int start;
        int quiet;
        int waited;
        set_traffic(100, 100, 0);
        start  = granted;
        quiet  = 0;
        waited = 0;
        while (quiet < 30 && waited < 2000) begin
            idle(1);
            quiet = bank_ready == 2'b00 ? quiet + 1 : 0;
            waited++;
        end
        check(bank_ready == 2'b00, "bank_ready did not fall with both banks full");
        check(granted - start == CAPACITY,
              $sformatf("%0d grants taken before full, expected %0d", granted - start, CAPACITY));
    endtask

    task automatic inject(logic [15:0] control);
        int waited;
        inject_control = control;
        forced_singles = 1;
        waited = 0;
        while (inject_control != '0 && waited < 100) begin
            idle(1);
            waited++;
        end
        check(inject_control == '0, "injection never taken");
        idle(3);
    endtask

    // expected counts follow the entries written
    always @(posedge clk) begin
        if (rst_n) begin
            for (int k = 0; k < 2; k++) begin
                if (write_valid[k] && write_entry[k].desc[120])
                    corrected_expected++;
                if (write_valid[k] && write_entry[k].desc[121])
                    uncorrectable_expected++;
            end
        end
    end

    initial begin
        int seed;
        int start;
        int latency;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng_state = rng_state ^ 64'(seed);
        $display("descriptor path unit test, seed %0d", seed);

        start_test("reset");
        rst_n = 1'b0;
        idle(6);
        check(!mq_valid, "mq_valid in reset");
        check(bank_ready == 2'b00, "bank_ready in reset");
        rst_n = 1'b1;
        idle(3);
        check(bank_ready == 2'b11, "banks not ready after reset");
        check(!mq_valid, "mq_valid after reset");
        end_test();

        start_test("single grant latency");
        set_traffic(0, 0, 100);
        idle(2);
        forced_singles = 1;
        idle(12);
        latency = first_valid_cycle - last_build_cycle;
        $display("  grant registers to mq_valid: %0d cycles", latency);
        check(latency == 5, $sformatf("latency %0d, expected 5", latency));
        drain();
        end_test();

        start_test("single grants at full rate");
        set_traffic(100, 0, 100);
        idle(100);
        start = transfers;
        idle(400);
        $display("  %0d transfers in 400 cycles", transfers - start);
        check(transfers - start == 400, "mq did not sustain one descriptor per cycle");
        drain();
        end_test();

        start_test("double grants");
        set_traffic(100, 100, 100);
        start = granted;
        idle(100);
        $display("  %0d grants in 100 cycles", granted - start);
        check(granted - start == 200, "a bank did not take one grant per cycle");
        idle(500);
        start = transfers;
        idle(300);
        $display("  %0d transfers in 300 cycles", transfers - start);
        check(transfers - start == 300, "mq did not sustain one descriptor per cycle");
        drain();
        end_test();

        start_test("alternating banks with mq_ready patterns");
        for (int round = 0; round < 8; round++) begin
            set_traffic(40 + 8 * round, 50, 30 + 10 * round);
            idle(300);
        end
        set_traffic(100, 50, 0);
        idle(200);
        set_traffic(100, 50, 50);
        idle(400);
        drain();
        end_test();

        start_test("fill, pop to ready and drain");
        fill();
        set_traffic(0, 0, 0);
        idle(4);
        ready_percent = 100;
        idle(1);
        ready_percent = 0;
        idle(12);
        begin
            int bank;
            bank = last_read_cycle[0] > last_read_cycle[1] ? 0 : 1;
            latency = ready_rise_cycle[bank] - last_read_cycle[bank];
            $display("  pop read to bank_ready: %0d cycles", latency);
            check(latency == 2, $sformatf("slot ready %0d cycles after its pop, expected 2", latency));
        end
        drain();
        fill();
        drain();
        end_test();

        start_test("single-bit errors");
        set_traffic(0, 0, 100);
        for (int position = 0; position < 128; position += 9)
            inject({8'h00, 1'b1, 7'(position)});
        for (int position = 120; position < 128; position++)
            inject({8'h00, 1'b1, 7'(position)});
        inject({1'b1, 7'd77, 8'h00});
        drain();
        check(corrected_expected == 24, $sformatf("%0d corrected descriptors, expected 24", corrected_expected));
        end_test();

        start_test("double-bit errors");
        inject({1'b1, 7'd1, 1'b1, 7'd0});
        inject({1'b1, 7'd127, 1'b1, 7'd5});
        inject({1'b1, 7'd126, 1'b1, 7'd120});
        inject({1'b1, 7'd64, 1'b1, 7'd119});
        inject({1'b1, 7'd10, 1'b1, 7'd10});
        inject_control = {1'b0, 7'd33, 1'b0, 7'd34};
        forced_singles = 1;
        idle(6);
        check(inject_control == {1'b0, 7'd33, 1'b0, 7'd34}, "control without flips was taken");
        inject_control = '0;
        set_traffic(100, 100, 100);
        inject({1'b1, 7'd90, 1'b1, 7'd3});
        drain();
        check(uncorrectable_expected == 5,
              $sformatf("%0d uncorrectable descriptors, expected 5", uncorrectable_expected));
        end_test();

        start_test("random traffic");
        for (int round = 0; round < 60; round++) begin
            first_percent  = random_below(5) * 25;
            second_percent = random_below(3) * 50;
            ready_percent  = random_below(2) == 0 ? 100 : random_below(5) * 25;
            for (int step = 0; step < 10; step++) begin
                if (random_below(4) == 0 && inject_control == '0)
                    inject_control = 16'(random64()) | 16'h0080;
                idle(random_below(60));
            end
            if ((round + 1) % 15 == 0)
                $display("  round %0d, cycle %0d, %0d granted, %0d sent", round + 1, cycle, granted, transfers);
        end
        drain();
        check(same_bank_cycles > 0, "no cycle had a write and a pop on one bank");
        $display("  %0d cycles with a grant and a pop on one bank", same_bank_cycles);
        end_test();

        start_test("no slot lost");
        fill();
        drain();
        end_test();

        start_test("reset with descriptors queued");
        set_traffic(100, 100, 0);
        idle(50);
        apply_reset();
        set_traffic(0, 0, 100);
        idle(3);
        check(bank_ready == 2'b11, "banks not ready after reset");
        idle(10);
        check(!mq_valid, "descriptor left after reset");
        fill();
        drain();
        end_test();

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "descriptor path unit test failed");
        $finish;
    end

endmodule
