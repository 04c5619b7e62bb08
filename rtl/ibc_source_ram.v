module ibc_source_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .wen_in    (write_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
