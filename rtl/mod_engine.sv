// Mirror-on-drop engine top
module mod_engine (
    input  logic          clk_core,
    input  logic          clk_ring,
    input  logic          rst_core_n,
    input  logic          rst_ring_n,
    input  logic          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [63:0]   scan_out,
    input  logic [3:0]    adm0_valid,
    input  logic [383:0]  adm0_verdict,
    output logic [5:0]    adm0_grant,
    input  logic [1:0]    deq0_valid,
    input  logic [179:0]  deq0_record,
    input  logic [39:0]   deq0_time,
    input  logic [3:0]    adm1_valid,
    input  logic [383:0]  adm1_verdict,
    output logic [5:0]    adm1_grant,
    input  logic [1:0]    deq1_valid,
    input  logic [179:0]  deq1_record,
    input  logic [39:0]   deq1_time,
    input  logic [3:0]    adm2_valid,
    input  logic [383:0]  adm2_verdict,
    output logic [5:0]    adm2_grant,
    input  logic [1:0]    deq2_valid,
    input  logic [179:0]  deq2_record,
    input  logic [39:0]   deq2_time,
    input  logic [3:0]    adm3_valid,
    input  logic [383:0]  adm3_verdict,
    output logic [5:0]    adm3_grant,
    input  logic [1:0]    deq3_valid,
    input  logic [179:0]  deq3_record,
    input  logic [39:0]   deq3_time,
    output logic          egr_valid,
    output logic [639:0]  egr_data,
    input  logic          egr_ready,
    input  logic          egr_crd_valid,
    input  logic [1:0]    egr_crd_pipe,
    input  logic [8:0]    egr_crd_cells,
    output logic          egr_crd_ready,
    input  logic          ring_in_valid,
    input  logic [53:0]   ring_in_data,
    output logic          ring_in_ready,
    output logic          ring_out_valid,
    output logic [53:0]   ring_out_data
);

    // Synchronize the resets
    logic core_rst_n;
    logic ring_rst_n;
    logic core_active_ring;
    logic core_early_n;
    logic ring_early_n;

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_in_n    (rst_core_n),
        .rst_out_n   (core_rst_n),
        .rst_early_n (core_early_n)
    );

    reset_sync u_ring_reset (
        .clk         (clk_ring),
        .rst_in_n    (rst_ring_n),
        .rst_out_n   (ring_rst_n),
        .rst_early_n (ring_early_n)
    );

    reset_sync u_core_active_ring (
        .clk         (clk_ring),
        .rst_in_n    (rst_core_n),
        .rst_out_n   (core_active_ring),
        .rst_early_n ()
    );

    // Scan chains of the top are stitched by the flow after placement.
    assign scan_out[15:0] = '0;

    // Admit ring commands to the top node
    logic             ring_command_valid;
    logic [4:0]       ring_valid;
    logic [4:0][53:0] ring_data;
    logic             access_valid;
    logic             access_write;
    logic [15:0]      access_address;
    logic [31:0]      access_wdata;
    logic             access_done;
    logic [31:0]      access_rdata;
    logic             access_error;

    ring_entry u_ring_entry (
        .clk_ring       (clk_ring),
        .ring_rst_n     (ring_rst_n),
        .ring_early_n   (ring_early_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .command_valid  (ring_command_valid)
    );

    ring_node u_ring_node (
        .clk_ring         (clk_ring),
        .ring_rst_n       (ring_rst_n),
        .core_active_ring (core_active_ring),
        .in_valid         (ring_command_valid),
        .in_data          (ring_in_data),
        .out_valid        (ring_valid[0]),
        .out_data         (ring_data[0]),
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

    assign ring_out_valid = ring_valid[4];
    assign ring_out_data  = ring_data[4];

    // Connect the capture slices
    logic [3:0]        slice_mq_valid;
    logic [3:0][127:0] slice_mq_desc;
    logic [3:0]        slice_mq_ready;
    logic [3:0]        slice_crd_valid;
    logic [3:0][8:0]   slice_crd_cells;

    mod_slice u_slice0 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:16]),
        .scan_out       (scan_out[27:16]),
        .adm_valid      (adm0_valid),
        .adm_verdict    (adm0_verdict),
        .adm_grant      (adm0_grant),
        .deq_valid      (deq0_valid),
        .deq_record     (deq0_record),
        .deq_time       (deq0_time),
        .mq_valid       (slice_mq_valid[0]),
        .mq_desc        (slice_mq_desc[0]),
        .mq_ready       (slice_mq_ready[0]),
        .crd_valid      (slice_crd_valid[0]),
        .crd_cells      (slice_crd_cells[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[1])
    );

    mod_slice u_slice1 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[39:28]),
        .scan_out       (scan_out[39:28]),
        .adm_valid      (adm1_valid),
        .adm_verdict    (adm1_verdict),
        .adm_grant      (adm1_grant),
        .deq_valid      (deq1_valid),
        .deq_record     (deq1_record),
        .deq_time       (deq1_time),
        .mq_valid       (slice_mq_valid[1]),
        .mq_desc        (slice_mq_desc[1]),
        .mq_ready       (slice_mq_ready[1]),
        .crd_valid      (slice_crd_valid[1]),
        .crd_cells      (slice_crd_cells[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[2])
    );

    mod_slice u_slice2 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[51:40]),
        .scan_out       (scan_out[51:40]),
        .adm_valid      (adm2_valid),
        .adm_verdict    (adm2_verdict),
        .adm_grant      (adm2_grant),
        .deq_valid      (deq2_valid),
        .deq_record     (deq2_record),
        .deq_time       (deq2_time),
        .mq_valid       (slice_mq_valid[2]),
        .mq_desc        (slice_mq_desc[2]),
        .mq_ready       (slice_mq_ready[2]),
        .crd_valid      (slice_crd_valid[2]),
        .crd_cells      (slice_crd_cells[2]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[3])
    );

    mod_slice u_slice3 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[63:52]),
        .scan_out       (scan_out[63:52]),
        .adm_valid      (adm3_valid),
        .adm_verdict    (adm3_verdict),
        .adm_grant      (adm3_grant),
        .deq_valid      (deq3_valid),
        .deq_record     (deq3_record),
        .deq_time       (deq3_time),
        .mq_valid       (slice_mq_valid[3]),
        .mq_desc        (slice_mq_desc[3]),
        .mq_ready       (slice_mq_ready[3]),
        .crd_valid      (slice_crd_valid[3]),
        .crd_cells      (slice_crd_cells[3]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[4])
    );

    // Link each mirror queue to the drain arbiter
    // The first stage of each link is placed beside the east edge of its
    // slice and the second on the way north to the drain arbiter.
    logic [3:0]        link_valid;
    logic [3:0][127:0] link_desc;
    logic [3:0]        link_ready;
    logic [3:0]        drain_valid;
    logic [3:0][127:0] drain_desc;
    logic [3:0]        drain_ready;

    // Take the reserved descriptor bits as 0, because the slices drive them from tie cells that carry no timing
    logic [3:0][127:0] link_in_desc;

    always_comb
        for (int slice = 0; slice < 4; slice++)
            link_in_desc[slice] = {6'b0, slice_mq_desc[slice][121:0]};

    mq_link_stage #(.WIDTH(128)) u_link0_first (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (slice_mq_valid[0]),
        .in_data   (link_in_desc[0]),
        .in_ready  (slice_mq_ready[0]),
        .out_valid (link_valid[0]),
        .out_data  (link_desc[0]),
        .out_ready (link_ready[0])
    );

    mq_link_stage #(.WIDTH(128)) u_link0_second (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (link_valid[0]),
        .in_data   (link_desc[0]),
        .in_ready  (link_ready[0]),
        .out_valid (drain_valid[0]),
        .out_data  (drain_desc[0]),
        .out_ready (drain_ready[0])
    );

    mq_link_stage #(.WIDTH(128)) u_link1_first (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (slice_mq_valid[1]),
        .in_data   (link_in_desc[1]),
        .in_ready  (slice_mq_ready[1]),
        .out_valid (link_valid[1]),
        .out_data  (link_desc[1]),
        .out_ready (link_ready[1])
    );

    mq_link_stage #(.WIDTH(128)) u_link1_second (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (link_valid[1]),
        .in_data   (link_desc[1]),
        .in_ready  (link_ready[1]),
        .out_valid (drain_valid[1]),
        .out_data  (drain_desc[1]),
        .out_ready (drain_ready[1])
    );

    mq_link_stage #(.WIDTH(128)) u_link2_first (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (slice_mq_valid[2]),
        .in_data   (link_in_desc[2]),
        .in_ready  (slice_mq_ready[2]),
        .out_valid (link_valid[2]),
        .out_data  (link_desc[2]),
        .out_ready (link_ready[2])
    );

    mq_link_stage #(.WIDTH(128)) u_link2_second (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (link_valid[2]),
        .in_data   (link_desc[2]),
        .in_ready  (link_ready[2]),
        .out_valid (drain_valid[2]),
        .out_data  (drain_desc[2]),
        .out_ready (drain_ready[2])
    );

    mq_link_stage #(.WIDTH(128)) u_link3_first (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (slice_mq_valid[3]),
        .in_data   (link_in_desc[3]),
        .in_ready  (slice_mq_ready[3]),
        .out_valid (link_valid[3]),
        .out_data  (link_desc[3]),
        .out_ready (link_ready[3])
    );

    mq_link_stage #(.WIDTH(128)) u_link3_second (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (link_valid[3]),
        .in_data   (link_desc[3]),
        .in_ready  (link_ready[3]),
        .out_valid (drain_valid[3]),
        .out_data  (drain_desc[3]),
        .out_ready (drain_ready[3])
    );

    // Drain the mirror queues (D0)
    logic [3:0][5:0] head_class;
    logic [3:0][5:0] head_session;
    logic            pick_enable;
    logic            pick_valid;
    logic [1:0]      pick_pipe;
    logic [127:0]    pick_desc;
    logic [5:0]      pick_session;

    drain_arbiter u_drain_arbiter (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .in_valid     (drain_valid),
        .in_desc      (drain_desc),
        .in_ready     (drain_ready),
        .head_class   (head_class),
        .head_session (head_session),
        .pick_enable  (pick_enable),
        .pick_valid   (pick_valid),
        .pick_pipe    (pick_pipe),
        .pick_desc    (pick_desc),
        .pick_session (pick_session)
    );

    // Look up sessions (D0 and D1)
    logic [5:0]  next_copy_session;
    logic        sequence_step;
    logic [31:0] sequence_number;
    logic [15:0] snap_length;
    logic        next_ring_slot;
    logic        ring_slot;
    logic        map_write;
    logic        snap_write;
    logic        sequence_write;
    logic [5:0]  map_rdata;

    session_table u_session_table (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .head_class        (head_class),
        .head_session      (head_session),
        .next_copy_session (next_copy_session),
        .sequence_step     (sequence_step),
        .sequence_number   (sequence_number),
        .snap_length       (snap_length),
        .next_ring_slot    (next_ring_slot),
        .ring_index        (access_address[5:0]),
        .map_write         (map_write),
        .snap_write        (snap_write),
        .sequence_write    (sequence_write),
        .ring_wdata        (access_wdata),
        .map_rdata         (map_rdata)
    );

    // Build the header (D1 to D3)
    logic         template_access;
    logic         stage_write;
    logic [31:0]  stage_rdata;
    logic         template_done;
    logic         advance;
    logic         header_valid;
    logic [639:0] header_data;

    header_builder u_header_builder (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .pick_enable       (pick_enable),
        .pick_valid        (pick_valid),
        .pick_pipe         (pick_pipe),
        .pick_desc         (pick_desc),
        .pick_session      (pick_session),
        .next_copy_session (next_copy_session),
        .sequence_step     (sequence_step),
        .sequence_number   (sequence_number),
        .snap_length       (snap_length),
        .ring_slot         (ring_slot),
        .template_access   (template_access),
        .template_write    (access_wdata[8]),
        .template_session  (access_wdata[5:0]),
        .stage_write       (stage_write),
        .stage_word        (access_address[3:0]),
        .stage_wdata       (access_wdata),
        .stage_rdata       (stage_rdata),
        .template_done     (template_done),
        .advance           (advance),
        .out_valid         (header_valid),
        .out_data          (header_data)
    );

    // Count drained copies
    logic        counter_access;
    logic [63:0] captured_count;
    logic        counter_done;

    copy_counters u_copy_counters (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .count_valid       (pick_valid),
        .count_pipe        (pick_pipe),
        .count_class       (pick_desc[96:91]),
        .command_valid     (counter_access),
        .command_counter   (access_wdata[7:0]),
        .command_operation (access_wdata[9:8]),
        .captured_count    (captured_count),
        .command_done      (counter_done)
    );

    // Register the egress word (D4)
    logic copy_sent;

    egress_output u_egress_output (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (header_valid),
        .in_data   (header_data),
        .in_ready  (advance),
        .egr_valid (egr_valid),
        .egr_data  (egr_data),
        .egr_ready (egr_ready),
        .copy_sent (copy_sent)
    );

    // Return credit to the slices
    logic return_taken;

    credit_return u_credit_return (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .rst_early_n   (core_early_n),
        .egr_crd_valid (egr_crd_valid),
        .egr_crd_pipe  (egr_crd_pipe),
        .egr_crd_cells (egr_crd_cells),
        .egr_crd_ready (egr_crd_ready),
        .crd_valid     (slice_crd_valid),
        .crd_cells     (slice_crd_cells),
        .return_taken  (return_taken)
    );

    // Answer top register accesses
    top_registers u_top_registers (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .counter_operation (access_wdata[9:8]),
        .access_done       (access_done),
        .access_rdata      (access_rdata),
        .access_error      (access_error),
        .copy_sent         (copy_sent),
        .return_taken      (return_taken),
        .next_ring_slot    (next_ring_slot),
        .ring_slot         (ring_slot),
        .template_access   (template_access),
        .counter_access    (counter_access),
        .map_write         (map_write),
        .snap_write        (snap_write),
        .sequence_write    (sequence_write),
        .map_rdata         (map_rdata),
        .snap_length       (snap_length),
        .sequence_number   (sequence_number),
        .stage_write       (stage_write),
        .stage_rdata       (stage_rdata),
        .template_done     (template_done),
        .captured_count    (captured_count),
        .counter_done      (counter_done)
    );

endmodule
