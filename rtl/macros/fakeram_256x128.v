module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];

    // A write edge leaves a fixed pattern on rd_out, because the macro's output is undefined after a write
    // and a design that samples it must show up in simulation.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= {16{8'ha5}};
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
