// Ring node testbench
`timescale 1ps / 1ps

module ring_node_tb;

    localparam int          COMMAND_LIMIT = 65536;
    localparam int          TIMEOUT_CYCLES = 4000;
    localparam logic [31:0] ID_VALUE = 32'h534C_0001;
    localparam logic [15:0] KICK_ADDRESS = 16'h0040;

    // Run settings
    int ring_ps = 5000;
    int core_ps = 1042;
    int core_phase_ps = 137;
    int traffic_cycles = 6000;
    int holdoff_cycles = -1;
    int reset_stress = -1;

    initial begin
        void'($value$plusargs("ring_ps=%d", ring_ps));
        void'($value$plusargs("core_ps=%d", core_ps));
        void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
        void'($value$plusargs("cycles=%d", traffic_cycles));
        void'($value$plusargs("holdoff=%d", holdoff_cycles));
        void'($value$plusargs("resets=%d", reset_stress));
        // Hold own commands back after a ring reset, as ring_in_ready does, where the
        // core clock is too slow to see the request fall within two ring cycles.
        if (holdoff_cycles < 0) holdoff_cycles = 3 * core_ps < 2 * ring_ps ? 0 : 4;
    end

    // Clocks and reset pins
    logic clk_ring = 1'b0;
    logic clk_core = 1'b0;
    logic rst_ring_pin = 1'b0;
    logic rst_core_pin = 1'b0;

    initial begin
        #(1000);
        forever #(ring_ps / 2) clk_ring = ~clk_ring;
    end

    initial begin
        #(1000 + core_phase_ps);
        forever #(core_ps / 2) clk_core = ~clk_core;
    end

    // Reset synchronizers as a level instantiates them
    logic ring_rst_n;
    logic core_rst_n;
    logic core_active_ring;

    reset_sync u_ring_reset (.clk(clk_ring), .rst_in_n(rst_ring_pin), .rst_out_n(ring_rst_n));
    reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_pin), .rst_out_n(core_rst_n));
    reset_sync u_core_flag  (.clk(clk_ring), .rst_in_n(rst_core_pin), .rst_out_n(core_active_ring));

    // Device under test
    logic        in_valid = 1'b0;
    logic [53:0] in_data = '0;
    logic        out_valid;
    logic [53:0] out_data;
    logic        access_valid;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;
    logic        access_error;

    ring_node dut (
        .clk_ring         (clk_ring),
        .ring_rst_n       (ring_rst_n),
        .core_active_ring (core_active_ring),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .access_error     (access_error)
    );

    // Check counters
    int    passed = 0;
    int    failed = 0;
    string case_name = "start";

    function automatic void check(bit condition, string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40) $display("FAIL [%s] at %0t ps: %s", case_name, $time, message);
        end
    endfunction

    // Command records
    typedef struct {
        logic        write;
        logic [15:0] address;
        logic [31:0] wdata;
        int          accept_cycle;
        int          starts;
        bit          done;
        logic        result_error;
        logic [31:0] result_rdata;
        int          latency;
        bit          core_reset;
        bit          dropped;
        bit          responded;
    } command_t;

    command_t commands [COMMAND_LIMIT];
    int       command_count = 0;
    int       latest_id = -1;

    // Register block model
    logic [31:0] registers [64];
    logic [31:0] kick_value;
    logic        pending = 1'b0;
    int          countdown = 0;
    int          next_latency = 0;
    int          latency_override = -1;
    int          latency_limit = 6;
    int          current_latency;
    logic [31:0] noise = 32'h1234_5678;
    logic        model_error;
    logic [31:0] model_rdata;
    logic        held_write;
    logic [15:0] held_address;
    logic [31:0] held_wdata;
    int          accesses = 0;
    int          started_id = -1;
    bit          core_reset_seen = 1'b0;

    function automatic logic access_fails(logic write, logic [15:0] address);
        if (address == 16'h0000) return write;
        if (address < KICK_ADDRESS) return 1'b0;
        if (address == KICK_ADDRESS) return !write;
        return 1'b1;
    endfunction

    function automatic int pick_latency();
        int choice;
        choice = $urandom_range(0, 9);
        if (choice < 3) return 0;
        if (choice == 9) return $urandom_range(10, 40);
        return $urandom_range(1, latency_limit);
    endfunction

    assign current_latency = latency_override >= 0 ? latency_override : next_latency;

    always_comb begin
        model_error = access_fails(access_write, access_address);
        model_rdata = noise;
        if (!access_write && !model_error) begin
            model_rdata = access_address == 16'h0000 ? ID_VALUE : registers[access_address[5:0]];
        end
    end

    // Answer with noise outside access_done to catch a sample at the wrong time
    assign access_done  = (access_valid && !pending && current_latency == 0) || (pending && countdown == 0);
    assign access_rdata = access_done ? model_rdata : noise;
    assign access_error = access_done ? model_error : noise[0];

    function automatic void note_start();
        int id;
        id = latest_id;
        accesses++;
        if (id < 0) begin
            check(1'b0, "access_valid with no command sent");
            return;
        end
        check(access_write == commands[id].write && access_address == commands[id].address
              && access_wdata == commands[id].wdata,
              $sformatf("access fields %0b %h %h differ from command %0d", access_write,
                        access_address, access_wdata, id));
        started_id = id;
        commands[id].starts++;
        commands[id].latency = current_latency;
        check(commands[id].starts == 1, $sformatf("command %0d executed %0d times", id, commands[id].starts));
        check(!commands[id].responded, $sformatf("command %0d executed after its response", id));
    endfunction

    function automatic void note_done();
        if (started_id < 0) return;
        commands[started_id].done = 1'b1;
        commands[started_id].result_error = model_error;
        commands[started_id].result_rdata = access_write || model_error ? 32'd0 : model_rdata;
    endfunction

    always @(posedge clk_core) begin
        noise <= $urandom;
        if (core_rst_n !== 1'b1) core_reset_seen <= 1'b1;
        if (core_rst_n !== 1'b1 || !core_reset_seen) begin
            pending <= 1'b0;
            kick_value <= 32'd0;
            for (int index = 0; index < 64; index++) registers[index] <= 32'd0;
            next_latency <= pick_latency();
        end else begin
            if (access_valid) begin
                check(!pending, "access_valid while an access is pending");
                note_start();
                held_write <= access_write;
                held_address <= access_address;
                held_wdata <= access_wdata;
            end
            if (pending) begin
                check(access_write == held_write && access_address == held_address && access_wdata == held_wdata,
                      "access fields changed earlier_count access_done");
                check(!access_valid, "access_valid repeated earlier_count access_done");
            end
            if (access_done) begin
                note_done();
                if (access_write && !model_error) begin
                    if (access_address == KICK_ADDRESS) kick_value <= access_wdata;
                    else registers[access_address[5:0]] <= access_wdata;
                end
                pending <= 1'b0;
                next_latency <= pick_latency();
            end else if (access_valid) begin
                pending <= 1'b1;
                countdown <= current_latency - 1;
            end else if (pending) begin
                countdown <= countdown - 1;
            end
        end
    end

    // Handshake stage timing
    int core_edge = 0;
    int request_core_edge = 0;
    int ack_ring_edge = 0;
    int request_to_valid_min = 1 << 30;
    int request_to_valid_max = 0;
    int ack_to_response_min = 1 << 30;
    int ack_to_response_max = 0;

    // Outcome counts
    int answered = 0;
    int aborted = 0;
    int dropped = 0;
    int rejected = 0;
    int core_resets = 0;
    int ring_resets = 0;

    always @(negedge core_rst_n) core_resets++;
    always @(negedge ring_rst_n) ring_resets++;

    // Ring monitor
    int          cycle = 0;
    bit          checking = 1'b0;
    bit          expect_silent = 1'b0;
    bit          expect_word_valid = 1'b0;
    bit          expect_reject = 1'b0;
    logic [53:0] expect_word;
    bit          own_active = 1'b0;
    bit          flag_at_emit = 1'b1;
    int          response_count = 0;
    logic [53:0] last_response;
    int          forwarded = 0;
    int          own_latency_min = 1 << 30;
    int          own_latency_max = 0;

    function automatic logic [53:0] make_word(logic error, logic response, logic write, logic [2:0] hop,
                                              logic [15:0] address, logic [31:0] data);
        return {error, response, write, hop, address, data};
    endfunction

    function automatic void own_response(logic [53:0] word);
        int id;
        id = latest_id;
        if (!own_active) begin
            check(1'b0, $sformatf("unexpected word %h on out_data", word));
            return;
        end
        check(word[52] && word[50:48] == 3'd0 && word[51] == commands[id].write
              && word[47:32] == commands[id].address,
              $sformatf("response %h does not match command %0d", word, id));
        check(word[53] || flag_at_emit, "success response emitted while the core domain was in reset");
        if (!word[53]) begin
            check(commands[id].done && !commands[id].result_error && commands[id].starts == 1
                  && word[31:0] == commands[id].result_rdata,
                  $sformatf("response %h for command %0d, access done %0b error %0b data %h", word, id,
                            commands[id].done, commands[id].result_error, commands[id].result_rdata));
        end else begin
            check(word[31:0] == 32'd0, "error response with data");
            check((commands[id].done && commands[id].result_error) || commands[id].core_reset,
                  $sformatf("error response for command %0d without a cause", id));
        end
        if (commands[id].latency == 0 && !word[53]) begin
            if (cycle - 1 - ack_ring_edge < ack_to_response_min) ack_to_response_min = cycle - 1 - ack_ring_edge;
            if (cycle - 1 - ack_ring_edge > ack_to_response_max) ack_to_response_max = cycle - 1 - ack_ring_edge;
        end
        if (commands[id].latency == 0 && !commands[id].core_reset) begin
            if (cycle - commands[id].accept_cycle < own_latency_min) own_latency_min = cycle - commands[id].accept_cycle;
            if (cycle - commands[id].accept_cycle > own_latency_max) own_latency_max = cycle - commands[id].accept_cycle;
        end
        if (word[53] && commands[id].core_reset) aborted++;
        else answered++;
        commands[id].responded = 1'b1;
        own_active = 1'b0;
        last_response = word;
        response_count++;
    endfunction

    always @(posedge clk_ring) begin
        cycle++;

        // Check the word sent after the previous edge
        if (checking) begin
            if (expect_silent) begin
                check(out_valid === 1'b0, "out_valid during ring reset");
            end else if (expect_word_valid) begin
                check(out_valid === 1'b1 && out_data === expect_word,
                      $sformatf("expected %h, got valid %b data %h", expect_word, out_valid, out_data));
                if (expect_reject) begin
                    last_response = out_data;
                    response_count++;
                    rejected++;
                end
            end else if (out_valid === 1'b1) begin
                own_response(out_data);
            end else begin
                check(out_valid === 1'b0, "out_valid unknown");
            end
        end

        flag_at_emit = core_active_ring;

        // Note causes and timeouts of the own command
        if (own_active && !core_active_ring) commands[latest_id].core_reset = 1'b1;
        if (own_active && cycle - commands[latest_id].accept_cycle > TIMEOUT_CYCLES) begin
            check(1'b0, $sformatf("no response to command %0d", latest_id));
            own_active = 1'b0;
        end

        // Predict the word for the input sampled now
        expect_silent = checking && !ring_rst_n;
        expect_word_valid = 1'b0;
        expect_reject = 1'b0;
        if (!ring_rst_n) begin
            if (own_active) begin
                commands[latest_id].dropped = 1'b1;
                dropped++;
            end
            own_active = 1'b0;
        end else if (in_valid) begin
            if (in_data[52]) begin
                expect_word_valid = 1'b1;
                expect_word = in_data;
                forwarded++;
            end else if (in_data[50:48] != 3'd0) begin
                expect_word_valid = 1'b1;
                expect_word = {in_data[53:51], in_data[50:48] - 3'd1, in_data[47:0]};
                forwarded++;
            end else if (!core_active_ring || own_active) begin
                expect_word_valid = 1'b1;
                expect_word = make_word(1'b1, 1'b1, in_data[51], 3'd0, in_data[47:32], 32'd0);
                expect_reject = 1'b1;
            end else begin
                latest_id = command_count;
                command_count++;
                commands[latest_id] = '{write: in_data[51], address: in_data[47:32], wdata: in_data[31:0],
                                        accept_cycle: cycle, starts: 0, done: 1'b0, result_error: 1'b0,
                                        result_rdata: 32'd0, latency: -1, core_reset: 1'b0, dropped: 1'b0,
                                        responded: 1'b0};
                own_active = 1'b1;
            end
        end
    end

    // Measure the handshake stages
    always @(posedge clk_core) core_edge++;

    always @(posedge dut.request_ring) request_core_edge = core_edge;

    always @(posedge access_valid) begin
        if (core_edge - request_core_edge < request_to_valid_min) request_to_valid_min = core_edge - request_core_edge;
        if (core_edge - request_core_edge > request_to_valid_max) request_to_valid_max = core_edge - request_core_edge;
    end

    always @(posedge dut.ack_core) ack_ring_edge = cycle;

    // Drivers
    task automatic put(input bit valid, input logic [53:0] word);
        @(negedge clk_ring);
        in_valid = valid;
        in_data = word;
    endtask

    task automatic idle(input int cycles);
        for (int count = 0; count < cycles; count++) put(1'b0, 54'($urandom));
    endtask

    task automatic wait_idle();
        int count;
        count = 0;
        while (own_active && count < TIMEOUT_CYCLES + 10) begin
            put(1'b0, '0);
            count++;
        end
    endtask

    // Send one own command and wait for its response
    task automatic execute(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [53:0] response);
        int earlier_count;
        int count;
        wait_idle();
        earlier_count = response_count;
        put(1'b1, make_word(1'b0, 1'b0, write, 3'd0, address, wdata));
        put(1'b0, '0);
        count = 0;
        while (response_count == earlier_count && count < TIMEOUT_CYCLES + 10) begin
            put(1'b0, '0);
            count++;
        end
        response = last_response;
    endtask

    task automatic expect_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                 input logic error, input logic [31:0] rdata);
        logic [53:0] response;
        execute(write, address, wdata, response);
        check(response == make_word(error, 1'b1, write, 3'd0, address, rdata),
              $sformatf("%s %h: got %h, expected error %0b data %h", write ? "write" : "read", address,
                        response, error, rdata));
    endtask

    task automatic begin_case(input string name);
        case_name = name;
        $display("case %s at %0t ps: %0d passed, %0d failed so far", name, $time, passed, failed);
    endtask

    // Wait until the node next samples the flag, or the ring reset, at 1
    task automatic wait_core_active();
        do @(negedge clk_ring); while (!core_active_ring);
    endtask

    task automatic wait_ring_running();
        do @(negedge clk_ring); while (!ring_rst_n);
    endtask

    task automatic send_and_wait_start(input logic write, input logic [15:0] address, input logic [31:0] wdata);
        int count;
        wait_idle();
        put(1'b1, make_word(1'b0, 1'b0, write, 3'd0, address, wdata));
        put(1'b0, '0);
        count = 0;
        while (commands[latest_id].starts == 0 && count < 200) begin
            put(1'b0, '0);
            count++;
        end
        check(commands[latest_id].starts == 1, "access did not start");
    endtask

    // Core reset during an outstanding command
    task automatic core_reset_case(input string name, input int pulse_ps, input int lead_ps, input int address);
        logic [53:0] response;
        int          earlier_count;
        int          id;
        int          count;
        begin_case(name);
        latency_override = 100000;
        send_and_wait_start(1'b1, 16'(address), 32'hC0DE_0000 | address);
        id = latest_id;
        earlier_count = response_count;
        @(posedge clk_ring);
        #(ring_ps - lead_ps);
        rst_core_pin = 1'b0;
        #(pulse_ps);
        rst_core_pin = 1'b1;
        latency_override = -1;
        count = 0;
        while (response_count == earlier_count && count < 200) begin
            @(posedge clk_ring);
            count++;
        end
        #1;
        check(last_response == make_word(1'b1, 1'b1, 1'b1, 3'd0, 16'(address), 32'd0),
              $sformatf("core reset response %h", last_response));
        wait_core_active();
        put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd0, 16'(address), 32'd0));
        put(1'b0, '0);
        earlier_count = response_count;
        count = 0;
        while (own_active && count < TIMEOUT_CYCLES) begin
            put(1'b0, '0);
            count++;
        end
        check(!commands[id + 1].responded || last_response == make_word(1'b0, 1'b1, 1'b0, 3'd0, 16'(address), 32'd0),
              $sformatf("first read after core reset gave %h", last_response));
        check(commands[id + 1].responded, "no response to the first command after the core reset");
        idle(200);
        check(commands[id].starts == 1, "aborted write started again");
        check(registers[address[5:0]] == 32'd0, "aborted write reached the register");
    endtask

    // Ring reset during an outstanding command
    task automatic ring_reset_case(input string name, input int pulse_ps, input int lead_ps, input int address);
        int id;
        int count;
        begin_case(name);
        latency_override = 60;
        send_and_wait_start(1'b1, 16'(address), 32'hA5A5_0000 | address);
        id = latest_id;
        @(posedge clk_ring);
        #(ring_ps - lead_ps);
        rst_ring_pin = 1'b0;
        #(pulse_ps);
        rst_ring_pin = 1'b1;
        wait (!ring_rst_n);
        wait_ring_running();
        latency_override = -1;
        put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd0, 16'(address), 32'd0));
        put(1'b0, '0);
        count = 0;
        while (own_active && count < TIMEOUT_CYCLES) begin
            put(1'b0, '0);
            count++;
        end
        check(commands[id].dropped && !commands[id].responded, "dropped write was answered");
        check(commands[id + 1].responded
              && last_response == make_word(1'b0, 1'b1, 1'b0, 3'd0, 16'(address), 32'hA5A5_0000 | address),
              $sformatf("first read after ring reset gave %h", last_response));
        idle(20);
    endtask

    // Random traffic, with resets when asked
    task automatic random_traffic(input int cycles, input bit resets);
        int          choice;
        int          hop;
        int          holdoff;
        logic [15:0] address;
        logic [53:0] word;
        holdoff = 0;
        for (int count = 0; count < cycles; count++) begin
            if (count % 1000 == 0) begin
                $display("  cycle %0d of %0d: %0d commands, %0d forwarded, %0d passed, %0d failed",
                         count, cycles, command_count, forwarded, passed, failed);
            end
            if (resets && $urandom_range(0, 399) == 0) begin
                fork
                    begin
                        int pulse;
                        pulse = $urandom_range(0, 1) != 0 ? $urandom_range(50, 900) : $urandom_range(1000, 80000);
                        #($urandom_range(0, ring_ps));
                        if ($urandom_range(0, 2) == 0) rst_ring_pin = 1'b0;
                        else rst_core_pin = 1'b0;
                        #(pulse);
                        rst_ring_pin = 1'b1;
                        rst_core_pin = 1'b1;
                    end
                join_none
            end
            holdoff = !ring_rst_n ? holdoff_cycles + 1 : holdoff > 0 ? holdoff - 1 : 0;
            choice = $urandom_range(0, 99);
            address = $urandom_range(0, 15) == 0 ? 16'($urandom) : 16'($urandom_range(0, 16'h41));
            hop = $urandom_range(1, 7);
            if (choice < 30) begin
                word = make_word(1'($urandom), 1'b0, 1'($urandom), 3'(hop), 16'($urandom), $urandom);
            end else if (choice < 45) begin
                word = make_word(1'($urandom), 1'b1, 1'($urandom), 3'($urandom), 16'($urandom), $urandom);
            end else if ((choice < 60 && !own_active) || choice == 60) begin
                word = make_word(1'b0, 1'b0, 1'($urandom), 3'd0, address, $urandom);
                if (holdoff > 0) word[50:48] = 3'(hop);
            end else begin
                choice = 99;
                word = 'x;
            end
            put(choice <= 60, word);
        end
        put(1'b0, '0);
        wait_idle();
        $display("  %0d answered, %0d ended by a core reset, %0d dropped, %0d core and %0d ring resets so far",
                 answered, aborted, dropped, core_resets, ring_resets);
        wait (rst_ring_pin && rst_core_pin);
        wait_ring_running();
        wait_core_active();
        idle(20);
    endtask

    // Test sequence
    initial begin
        int aborted_before;
        #(2);
        $display("ring_node_tb: ring %0d ps, core %0d ps, %0d random cycles, hold-off %0d cycles",
                 ring_ps, core_ps, traffic_cycles, holdoff_cycles);

        begin_case("reset");
        #(40000);
        rst_ring_pin = 1'b1;
        #(7000);
        rst_core_pin = 1'b1;
        wait_ring_running();
        checking = 1'b1;
        wait_core_active();
        idle(10);

        begin_case("read");
        expect_access(1'b0, 16'h0000, 32'hFFFF_FFFF, 1'b0, ID_VALUE);
        expect_access(1'b0, 16'h0005, 32'h0, 1'b0, 32'd0);

        begin_case("write");
        expect_access(1'b1, 16'h0005, 32'hDEAD_BEEF, 1'b0, 32'd0);
        expect_access(1'b0, 16'h0005, 32'h0, 1'b0, 32'hDEAD_BEEF);
        expect_access(1'b1, 16'h003F, 32'h0123_4567, 1'b0, 32'd0);
        expect_access(1'b0, 16'h003F, 32'h0, 1'b0, 32'h0123_4567);

        begin_case("error");
        expect_access(1'b1, 16'h0000, 32'h1111_1111, 1'b1, 32'd0);
        expect_access(1'b0, 16'h0000, 32'h0, 1'b0, ID_VALUE);
        expect_access(1'b0, KICK_ADDRESS, 32'h0, 1'b1, 32'd0);
        expect_access(1'b1, KICK_ADDRESS, 32'h7777_0001, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1234, 32'h0, 1'b1, 32'd0);
        expect_access(1'b1, 16'hFFFF, 32'h5, 1'b1, 32'd0);

        begin_case("forward_command");
        for (int hop = 1; hop < 8; hop++) begin
            put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'(hop), 16'h1000 + 16'(hop), 32'hF000_0000 + hop));
            put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'(hop), 16'h2000 + 16'(hop), 32'h0));
        end
        idle(3);

        begin_case("forward_response");
        for (int index = 0; index < 16; index++) begin
            put(1'b1, make_word(1'(index), 1'b1, 1'(index >> 1), 3'(index), 16'($urandom), $urandom));
        end
        idle(3);

        begin_case("hop_above_zero");
        put(1'b1, make_word(1'b1, 1'b0, 1'b1, 3'd7, 16'hBEEF, 32'hCAFE_F00D));
        put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd5, 16'h0001, 32'd0));
        put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'd1, 16'h0001, 32'h0BAD_0BAD));
        idle(3);
        expect_access(1'b0, 16'h0001, 32'h0, 1'b0, 32'd0);

        begin_case("collision");
        latency_override = 3;
        put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd0, 16'h0005, 32'h0));
        for (int index = 0; index < 40; index++) begin
            put(1'b1, make_word(1'b0, 1'b1, 1'b0, 3'd2, 16'(index), 32'(index)));
        end
        idle(2);
        for (int index = 0; index < 3; index++) put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd3, 16'(index), 32'd0));
        wait_idle();
        check(last_response == make_word(1'b0, 1'b1, 1'b0, 3'd0, 16'h0005, 32'hDEAD_BEEF),
              $sformatf("response after collision %h", last_response));
        latency_override = -1;

        begin_case("busy_reject");
        latency_override = 30;
        put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'd0, 16'h0009, 32'h9999_0009));
        put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'd0, 16'h000A, 32'hAAAA_000A));
        wait_idle();
        latency_override = -1;
        expect_access(1'b0, 16'h0009, 32'h0, 1'b0, 32'h9999_0009);
        expect_access(1'b0, 16'h000A, 32'h0, 1'b0, 32'd0);

        begin_case("latency");
        own_latency_min = 1 << 30;
        own_latency_max = 0;
        request_to_valid_min = 1 << 30;
        request_to_valid_max = 0;
        ack_to_response_min = 1 << 30;
        ack_to_response_max = 0;
        latency_override = 0;
        for (int index = 0; index < 40; index++) begin
            expect_access(1'b0, 16'h0005, 32'h0, 1'b0, 32'hDEAD_BEEF);
            idle($urandom_range(0, 3));
        end
        latency_override = -1;
        $display("  command to response %0d to %0d ring cycles", own_latency_min, own_latency_max);
        $display("  request to access_valid %0d to %0d core edges, acknowledge to response %0d to %0d ring edges",
                 request_to_valid_min, request_to_valid_max, ack_to_response_min, ack_to_response_max);

        core_reset_case("core_reset_long", 60000, ring_ps / 2, 7);
        core_reset_case("core_reset_short", 300, ring_ps / 2, 8);
        core_reset_case("core_reset_at_ring_edge", 300, ring_ps, 9);
        core_reset_case("core_reset_before_ring_edge", 700, 5, 10);
        core_reset_case("core_reset_long_near_edges", 4 * ring_ps, 1, 11);

        begin_case("core_reset_in_request");
        aborted_before = aborted;
        for (int offset = 0; offset < 40; offset++) begin
            wait_idle();
            put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'd0, 16'h0011, 32'h1100_0000 + offset));
            @(posedge clk_ring);
            #1;
            in_valid = 1'b0;
            #(offset * 397);
            rst_core_pin = 1'b0;
            #(200 + offset * 41);
            rst_core_pin = 1'b1;
            wait (!core_active_ring);
            wait_idle();
            wait_core_active();
            put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd0, 16'h0011, 32'd0));
            put(1'b0, '0);
            wait_idle();
            check(last_response == make_word(1'b0, 1'b1, 1'b0, 3'd0, 16'h0011, 32'd0),
                  $sformatf("read after core reset at offset %0d gave %h", offset, last_response));
        end
        $display("  %0d of 40 writes ended by the core reset", aborted - aborted_before);

        begin_case("core_reset_while_pending");
        for (int round = 0; round < 4; round++) begin
            int id;
            latency_override = 0;
            expect_access(1'b0, 16'h0000, 32'h0, 1'b0, ID_VALUE);
            latency_override = 100000;
            put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'd0, 16'h0013, 32'h1313_0000 + round));
            @(posedge clk_ring);
            #(1 + round * 1100);
            rst_core_pin = 1'b0;
            #(300);
            rst_core_pin = 1'b1;
            id = latest_id;
            wait_idle();
            latency_override = -1;
            check(commands[id].responded && last_response == make_word(1'b1, 1'b1, 1'b1, 3'd0, 16'h0013, 32'd0),
                  $sformatf("pending write in round %0d gave %h", round, last_response));
            wait_core_active();
            expect_access(1'b0, 16'h0013, 32'h0, 1'b0, 32'd0);
        end

        begin_case("ring_reset_in_request");
        for (int offset = 0; offset < 40; offset++) begin
            wait_idle();
            put(1'b1, make_word(1'b0, 1'b0, 1'b1, 3'd0, 16'h0012, 32'h1200_0000 + offset));
            @(posedge clk_ring);
            #1;
            in_valid = 1'b0;
            #(offset * 397);
            rst_ring_pin = 1'b0;
            #(200 + offset * 41);
            rst_ring_pin = 1'b1;
            wait (!ring_rst_n);
            wait_ring_running();
            idle(holdoff_cycles);
            put(1'b1, make_word(1'b0, 1'b0, 1'b0, 3'd0, 16'h0012, 32'd0));
            put(1'b0, '0);
            wait_idle();
            check(commands[latest_id].responded && !last_response[53],
                  $sformatf("read after ring reset at offset %0d gave %h", offset, last_response));
        end

        ring_reset_case("ring_reset_long", 30000, ring_ps / 2, 12);
        ring_reset_case("ring_reset_short", 300, ring_ps / 2, 13);
        ring_reset_case("ring_reset_at_ring_edge", 300, ring_ps, 14);

        begin_case("random");
        random_traffic(traffic_cycles, 1'b0);

        // Random resets need a core clock at least as fast as the ring clock, as the
        // flag only then covers the core side's own reset.
        if (reset_stress < 0) reset_stress = core_ps <= ring_ps ? 1 : 0;
        if (reset_stress != 0) begin
            begin_case("random_resets");
            random_traffic(traffic_cycles, 1'b1);
        end else begin
            $display("case random_resets skipped: core clock slower than the ring clock");
        end

        begin_case("end");
        expect_access(1'b1, 16'h0021, 32'h2121_2121, 1'b0, 32'd0);
        expect_access(1'b0, 16'h0021, 32'h0, 1'b0, 32'h2121_2121);
        $display("%0d commands: %0d answered, %0d ended by a core reset, %0d dropped by a ring reset",
                 command_count, answered, aborted, dropped);
        $display("%0d accesses, %0d words forwarded, %0d commands rejected at once, %0d core and %0d ring resets",
                 accesses, forwarded, rejected, core_resets, ring_resets);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $error("ring_node_tb failed");
        $finish;
    end

endmodule
