module ibc_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // plain flops, since the kit's scan flops have no asynchronous reset
    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
