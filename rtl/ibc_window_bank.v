module ibc_window_bank (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         advance,
    input  wire         read_enable,
    input  wire [7:0]   read_address,
    input  wire [2:0]   read_select,
    input  wire         write_enable,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,
    output wire [127:0] word_top,
    output wire [127:0] word_middle,
    output wire [127:0] word_bottom
);

    // macro port, the write wins
    wire [127:0] read_data;
    wire         ram_enable;
    wire [7:0]   ram_address;

    assign ram_enable = read_enable | write_enable;
    assign ram_address = write_enable ? write_address : read_address;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_enable),
        .addr_in (ram_address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // row select, captured with the address
    wire       select_clk;
    reg  [2:0] select_q;

    ibc_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        select_q <= read_enable ? read_select : 3'b000;
    end

    assign word_top = read_data & {128{select_q[0]}};
    assign word_middle = read_data & {128{select_q[1]}};
    assign word_bottom = read_data & {128{select_q[2]}};

endmodule
