// Capture slice
module mod_slice #(
    parameter int SAMPLED_CLASSES = 48
) (
    input  logic          clk_core,
    input  logic          clk_ring,
    input  logic          rst_core_n,
    input  logic          rst_ring_n,
    // verilator lint_off UNUSEDSIGNAL
    input  logic          scan_en,
    input  logic [11:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [11:0]   scan_out,
    input  logic [3:0]    adm_valid,
    input  logic [383:0]  adm_verdict,
    output logic [5:0]    adm_grant,
    input  logic [1:0]    deq_valid,
    input  logic [179:0]  deq_record,
    input  logic [39:0]   deq_time,
    output logic          mq_valid,
    output logic [127:0]  mq_desc,
    input  logic          mq_ready,
    input  logic          crd_valid,
    input  logic [8:0]    crd_cells,
    input  logic          ring_in_valid,
    input  logic [53:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic [53:0]   ring_out_data
);

    // Scan chains are stitched by the flow after placement.
    assign scan_out = '0;

    // reset synchronizers
    logic core_rst_n;
    logic ring_rst_n;
    logic core_active_ring;

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_in_n    (rst_core_n),
        .rst_out_n   (core_rst_n),
        .rst_early_n ()
    );

    reset_sync u_ring_reset (
        .clk         (clk_ring),
        .rst_in_n    (rst_ring_n),
        .rst_out_n   (ring_rst_n),
        .rst_early_n ()
    );

    reset_sync u_core_active_ring (
        .clk         (clk_ring),
        .rst_in_n    (rst_core_n),
        .rst_out_n   (core_active_ring),
        .rst_early_n ()
    );

    // port registers
    logic [3:0] adm_valid_port;
    logic [383:0] adm_verdict_port;
    logic [1:0] deq_valid_port;
    logic [179:0] deq_record_port;
    logic [39:0] deq_time_port;
    logic crd_valid_port;
    logic [8:0] crd_cells_port;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            adm_valid_port <= '0;
            deq_valid_port <= '0;
            crd_valid_port <= 1'b0;
        end else begin
            adm_valid_port <= adm_valid;
            deq_valid_port <= deq_valid;
            crd_valid_port <= crd_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        adm_verdict_port <= adm_verdict;
        deq_record_port <= deq_record;
        deq_time_port <= deq_time;
        crd_cells_port <= crd_cells;
    end

    // configuration and status between the units
    logic [3:0] scale;
    logic return_enable;
    logic [16:0] credit;
    logic adjust_request;
    logic [16:0] adjust_cells;
    logic adjust_done;
    logic adjust_error;
    logic [15:0] inject_control;
    logic inject_taken;
    logic [7:0] last_bad_slot;
    logic [127:0] last_bad_word;
    logic rate_write;
    logic [5:0] rate_class;
    logic [15:0] rate_wdata;
    logic [15:0] rate_rdata;
    logic table_request;
    logic table_write;
    logic [7:0] table_word;
    logic [63:0] table_wdata;
    logic table_done;
    logic [63:0] table_rdata;
    logic [1:0] grant_events;
    logic [2:0] deny_events;
    logic [2:0] high_reason_events;
    logic [1:0] skip_events;
    logic saturation_event;
    logic discard_event;
    logic corrected_event;
    logic uncorrectable_event;

    // verdict lanes and samplers
    logic [3:0] drop_valid;
    logic [3:0][5:0] drop_class;
    logic [3:0] drop_selected;
    logic [1:0] late_valid;
    logic [1:0] late_selected;
    logic [3:0] verdict_candidate;
    logic [3:0][95:0] verdict_fields;
    logic [1:0] dequeue_candidate;
    logic [1:0][89:0] dequeue_fields;
    logic [1:0][19:0] dequeue_sojourn;

    verdict_intake #(
        .SAMPLED_CLASSES (SAMPLED_CLASSES)
    ) u_verdict_intake (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .verdict_valid      (adm_valid_port),
        .verdict            (adm_verdict_port),
        .drop_valid         (drop_valid),
        .drop_class         (drop_class),
        .drop_selected      (drop_selected),
        .candidate_valid    (verdict_candidate),
        .candidate_fields   (verdict_fields),
        .high_reason_events (high_reason_events)
    );

    sampler_array #(
        .SAMPLED_CLASSES (SAMPLED_CLASSES)
    ) u_sampler_array (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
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

    // dequeue lanes
    latency_checker u_latency_checker (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .record_valid      (deq_valid_port),
        .record            (deq_record_port),
        .dequeue_time      (deq_time_port),
        .scale             (scale),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_word        (table_word),
        .table_wdata       (table_wdata),
        .table_done        (table_done),
        .table_rdata       (table_rdata),
        .skip_events       (skip_events),
        .late_valid        (late_valid),
        .late_selected     (late_selected),
        .candidate_valid   (dequeue_candidate),
        .candidate_record  (dequeue_fields),
        .candidate_sojourn (dequeue_sojourn)
    );

    // arbiter and grant registers
    logic [1:0] bank_ready;
    logic [1:0] grant_valid;
    logic [1:0] grant_bank;
    logic [1:0][119:0] grant_data;

    deflect_arbiter u_deflect_arbiter (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .verdict_candidate (verdict_candidate),
        .verdict_fields    (verdict_fields),
        .dequeue_candidate (dequeue_candidate),
        .dequeue_fields    (dequeue_fields),
        .dequeue_sojourn   (dequeue_sojourn),
        .return_valid      (crd_valid_port),
        .return_cells      (crd_cells_port),
        .return_enable     (return_enable),
        .adjust_request    (adjust_request),
        .adjust_cells      (adjust_cells),
        .adjust_done       (adjust_done),
        .adjust_error      (adjust_error),
        .bank_ready        (bank_ready),
        .lane_grant        (adm_grant),
        .grant_valid       (grant_valid),
        .grant_bank        (grant_bank),
        .grant_data        (grant_data),
        .credit            (credit),
        .grant_events      (grant_events),
        .deny_events       (deny_events),
        .saturation_event  (saturation_event),
        .discard_event     (discard_event)
    );

    // descriptor banks and mirror queue
    descriptor_path u_descriptor_path (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .grant_valid         (grant_valid),
        .grant_bank          (grant_bank),
        .grant_data          (grant_data),
        .bank_ready          (bank_ready),
        .inject_control      (inject_control),
        .inject_taken        (inject_taken),
        .mq_valid            (mq_valid),
        .mq_desc             (mq_desc),
        .mq_ready            (mq_ready),
        .corrected_event     (corrected_event),
        .uncorrectable_event (uncorrectable_event),
        .last_bad_slot       (last_bad_slot),
        .last_bad_word       (last_bad_word)
    );

    // register ring
    logic access_valid;
    logic access_write;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic access_done;
    logic [31:0] access_rdata;
    logic access_error;

    ring_node u_ring_node (
        .clk_ring         (clk_ring),
        .ring_rst_n       (ring_rst_n),
        .core_active_ring (core_active_ring),
        .in_valid         (ring_in_valid),
        .in_data          (ring_in_data),
        .out_valid        (ring_out_valid),
        .out_data         (ring_out_data),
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

    slice_registers #(
        .SAMPLED_CLASSES (SAMPLED_CLASSES)
    ) u_slice_registers (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_done         (access_done),
        .access_rdata        (access_rdata),
        .access_error        (access_error),
        .scale               (scale),
        .return_enable       (return_enable),
        .credit              (credit),
        .adjust_request      (adjust_request),
        .adjust_cells        (adjust_cells),
        .adjust_done         (adjust_done),
        .adjust_error        (adjust_error),
        .inject_control      (inject_control),
        .inject_taken        (inject_taken),
        .last_bad_slot       (last_bad_slot),
        .last_bad_word       (last_bad_word),
        .rate_write          (rate_write),
        .rate_class          (rate_class),
        .rate_wdata          (rate_wdata),
        .rate_rdata          (rate_rdata),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_word          (table_word),
        .table_wdata         (table_wdata),
        .table_done          (table_done),
        .table_rdata         (table_rdata),
        .grant_events        (grant_events),
        .deny_events         (deny_events),
        .high_reason_events  (high_reason_events),
        .skip_events         (skip_events),
        .saturation_event    (saturation_event),
        .discard_event       (discard_event),
        .corrected_event     (corrected_event),
        .uncorrectable_event (uncorrectable_event)
    );

endmodule
