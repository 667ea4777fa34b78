// Descriptor lists
module descriptor_lists (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [1:0]        grant_valid,
    input  logic [1:0]        grant_bank,
    output logic [1:0]        bank_ready,
    input  logic [1:0][127:0] bank_word,
    output logic              mq_valid,
    output logic [127:0]      mq_desc,
    input  logic              mq_ready,
    output logic              corrected_event,
    output logic              uncorrectable_event,
    output logic [7:0]        last_bad_slot,
    output logic [127:0]      last_bad_word
);

    // next slot of every slot, shared by the free lists and the mirror queue
    logic [7:0] link [256];

    logic [1:0]        take;
    logic [1:0][6:0]   free_slot;
    logic [1:0][6:0]   free_head;
    logic [1:0]        free_link_write;
    logic [1:0][6:0]   free_link_index;
    logic              return_valid;
    logic [7:0]        return_slot;

    logic [1:0]        append_valid;
    logic [1:0][7:0]   append_slot;
    logic [1:0]        bank_write;
    logic [1:0][6:0]   bank_address;
    logic              append_any;
    logic [7:0]        first_slot;
    logic [7:0]        last_slot;

    logic [7:0]        queue_head;
    logic [7:0]        queue_tail;
    logic [8:0]        queue_count;
    logic              queue_any;
    logic              queue_many;
    logic              tail_link_write;
    logic [1:0]        queue_link_write;
    logic [1:0][6:0]   queue_link_index;
    logic [1:0][7:0]   queue_link_data;
    logic              pop;

    logic [1:0]        read_enable;
    logic [1:0][127:0] read_word;
    logic              read_valid;
    logic [7:0]        read_slot;
    logic              issue_ready;

    logic              check_valid;
    logic              check_load;
    logic [7:0]        check_slot;
    logic [127:0]      check_word;
    logic [119:0]      check_data;
    logic              check_corrected;
    logic              check_uncorrectable;
    logic [121:0]      check_desc;

    logic              accept;
    logic              main_free;
    logic              skid_valid;
    logic [121:0]      skid_desc;
    logic [121:0]      output_desc;

    // take the prefetched slot of each granted bank
    assign take[0] = (grant_valid[0] && !grant_bank[0]) || (grant_valid[1] && !grant_bank[1]);
    assign take[1] = (grant_valid[0] && grant_bank[0]) || (grant_valid[1] && grant_bank[1]);

    free_list u_free_list0 (
        .clk,
        .rst_n,
        .take         (take[0]),
        .slot         (free_slot[0]),
        .ready        (bank_ready[0]),
        .return_valid (return_valid && !return_slot[7]),
        .return_index (return_slot[6:0]),
        .head_index   (free_head[0]),
        .head_link    (link[{1'b0, free_head[0]}][6:0]),
        .link_write   (free_link_write[0]),
        .link_index   (free_link_index[0])
    );

    free_list u_free_list1 (
        .clk,
        .rst_n,
        .take         (take[1]),
        .slot         (free_slot[1]),
        .ready        (bank_ready[1]),
        .return_valid (return_valid && return_slot[7]),
        .return_index (return_slot[6:0]),
        .head_index   (free_head[1]),
        .head_link    (link[{1'b1, free_head[1]}][6:0]),
        .link_write   (free_link_write[1]),
        .link_index   (free_link_index[1])
    );

    // register the slots for the write stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            append_valid <= '0;
            bank_write   <= '0;
        end else begin
            append_valid <= grant_valid;
            bank_write   <= take;
        end
    end

    always_ff @(posedge clk) begin
        append_slot[0] <= {grant_bank[0], free_slot[grant_bank[0]]};
        append_slot[1] <= {grant_bank[1], free_slot[grant_bank[1]]};
        bank_address   <= free_slot;
    end

    // descriptor banks
    assign read_enable[0] = pop && !queue_head[7];
    assign read_enable[1] = pop && queue_head[7];

    sram_2p_128x64 u_bank0_low (
        .clk,
        .read_enable   (read_enable[0]),
        .read_address  (queue_head[6:0]),
        .read_data     (read_word[0][63:0]),
        .write_enable  (bank_write[0]),
        .write_address (bank_address[0]),
        .write_data    (bank_word[0][63:0])
    );

    sram_2p_128x64 u_bank0_high (
        .clk,
        .read_enable   (read_enable[0]),
        .read_address  (queue_head[6:0]),
        .read_data     (read_word[0][127:64]),
        .write_enable  (bank_write[0]),
        .write_address (bank_address[0]),
        .write_data    (bank_word[0][127:64])
    );

    sram_2p_128x64 u_bank1_low (
        .clk,
        .read_enable   (read_enable[1]),
        .read_address  (queue_head[6:0]),
        .read_data     (read_word[1][63:0]),
        .write_enable  (bank_write[1]),
        .write_address (bank_address[1]),
        .write_data    (bank_word[1][63:0])
    );

    sram_2p_128x64 u_bank1_high (
        .clk,
        .read_enable   (read_enable[1]),
        .read_address  (queue_head[6:0]),
        .read_data     (read_word[1][127:64]),
        .write_enable  (bank_write[1]),
        .write_address (bank_address[1]),
        .write_data    (bank_word[1][127:64])
    );

    // append in grant order
    assign append_any = |append_valid;
    assign first_slot = append_valid[0] ? append_slot[0] : append_slot[1];
    assign last_slot  = append_valid[1] ? append_slot[1] : append_slot[0];

    assign queue_any  = queue_count != '0;
    assign queue_many = queue_count > 9'd1;
    assign pop        = queue_any && issue_ready;

    // link behind the tail unless this pop empties the queue
    assign tail_link_write = append_any && (queue_many || (queue_any && !pop));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + 9'(append_valid[0]) + 9'(append_valid[1]) - 9'(pop);
            if (pop && queue_many)
                queue_head <= link[queue_head];
            else if (append_any && (pop || !queue_any))
                queue_head <= first_slot;
            if (append_any)
                queue_tail <= last_slot;
        end
    end

    // Share one queue write port per half of the array. Grants alternate banks
    // in grant order, so the tail and the first new slot lie in different halves.
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            if (tail_link_write && queue_tail[7] == half[0]) begin
                queue_link_write[half] = 1'b1;
                queue_link_index[half] = queue_tail[6:0];
                queue_link_data[half]  = first_slot;
            end else begin
                queue_link_write[half] = (&append_valid) && append_slot[0][7] == half[0];
                queue_link_index[half] = append_slot[0][6:0];
                queue_link_data[half]  = append_slot[1];
            end
        end
    end

    // Judge the assertion only once a reset has acted, because the flops start at arbitrary values
    logic reset_seen = 1'b0;

    always_ff @(posedge clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    tail_and_pair_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        !(tail_link_write && (&append_valid) && queue_tail[7] == append_slot[0][7]));

    // write the links
    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            if (queue_link_write[half])
                link[{half[0], queue_link_index[half]}] <= queue_link_data[half];
            if (free_link_write[half])
                link[{half[0], free_link_index[half]}] <= return_slot;
        end
    end

    // give the popped slot back one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n)
            return_valid <= 1'b0;
        else
            return_valid <= pop;
    end

    always_ff @(posedge clk) begin
        return_slot <= queue_head;
    end

    // Issue a read only when the last one's data can move on. The macro output
    // register holds the data of a stalled read until the next read.
    assign check_load  = !check_valid || !skid_valid;
    assign issue_ready = !read_valid || check_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            if (issue_ready)
                read_valid <= pop;
            if (check_load)
                check_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pop)
            read_slot <= queue_head;
        if (check_load && read_valid)
            check_slot <= read_slot;
    end

    // decode over two cycles
    secded_decoder u_decoder (
        .clk,
        .load          (check_load && read_valid),
        .word          (read_slot[7] ? read_word[1] : read_word[0]),
        .raw_word      (check_word),
        .data          (check_data),
        .corrected     (check_corrected),
        .uncorrectable (check_uncorrectable)
    );

    assign check_desc = {check_uncorrectable, check_corrected, check_data};

    // output register and skid entry
    assign accept    = check_valid && !skid_valid;
    assign main_free = !mq_valid || mq_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mq_valid   <= 1'b0;
            skid_valid <= 1'b0;
        end else if (main_free) begin
            mq_valid   <= skid_valid || accept;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (main_free)
            output_desc <= skid_valid ? skid_desc : check_desc;
        if (!skid_valid)
            skid_desc <= check_desc;
    end

    // hold the reserved bits at 0
    assign mq_desc = {6'b0, output_desc};

    // report errors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corrected_event     <= 1'b0;
            uncorrectable_event <= 1'b0;
        end else begin
            corrected_event     <= accept && check_corrected;
            uncorrectable_event <= accept && check_uncorrectable;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && check_uncorrectable) begin
            last_bad_slot <= check_slot;
            last_bad_word <= check_word;
        end
    end

endmodule
