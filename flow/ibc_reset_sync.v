module ibc_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    // The reset source is one AND-OR cell, so that test_mode at 0 cuts every path from the pin to the registers.
    // Synthesis would otherwise add the consensus term of the select, which no case analysis cuts.
    wire functional;

    INVx1_ASAP7_75t_L u_test_inverse (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_L u_reset_select (
        .A1 (test_mode),
        .A2 (rst_pin_n),
        .B1 (functional),
        .B2 (stage2),
        .Y  (rst_n)
    );

endmodule
