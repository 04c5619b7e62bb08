module ibc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // latch open while clk is low, so the enable is stable over the high phase
    always_latch begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule
