// Two-port SRAM wrapper that passes each address and data only while in use
module sram_2p_128x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    // The macro reads its address and data pins only while enabled, so the
    // proof compares them only then.
    fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_enable ? read_address : 7'd0),
        .ren_in    (read_enable),
        .rclk      (clk),
        .waddr_in  (write_enable ? write_address : 7'd0),
        .wdata_in  (write_enable ? write_data : 64'd0),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (write_enable),
        .wclk      (clk)
    );

endmodule
