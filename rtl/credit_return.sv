// Credit return path
module credit_return (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            rst_early_n,
    input  logic            egr_crd_valid,
    input  logic [1:0]      egr_crd_pipe,
    input  logic [8:0]      egr_crd_cells,
    output logic            egr_crd_ready,
    output logic [3:0]      crd_valid,
    output logic [3:0][8:0] crd_cells,
    output logic            return_taken
);

    // Pin registers
    logic            port_valid;
    logic [1:0]      port_pipe;
    logic [8:0]      port_cells;

    // Per-slice registers, one row in the column and one beside the slice
    logic [3:0]      route_valid;
    logic [3:0][8:0] route_cells;

    // Accept a return every cycle out of reset
    // Ready follows the reset one edge ahead, so no return transfers at an
    // edge that the logic spends in reset.
    always_ff @(posedge clk) begin
        egr_crd_ready <= rst_early_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= egr_crd_valid && egr_crd_ready;
        end
    end

    always_ff @(posedge clk) begin
        port_pipe  <= egr_crd_pipe;
        port_cells <= egr_crd_cells;
    end

    assign return_taken = port_valid;

    // Steer to the slice of the pipe
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            route_valid <= '0;
            crd_valid   <= '0;
        end else begin
            for (int pipe = 0; pipe < 4; pipe++) begin
                route_valid[pipe] <= port_valid && port_pipe == 2'(pipe);
            end
            crd_valid <= route_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
            if (port_valid && port_pipe == 2'(pipe)) begin
                route_cells[pipe] <= port_cells;
            end
            if (route_valid[pipe]) begin
                crd_cells[pipe] <= route_cells[pipe];
            end
        end
    end

endmodule
