module ibc_step_queue (
    input         clk,
    input         rst_n,
    input         push,
    input  [63:0] push_data,
    input         md_ready,
    output        md_valid,
    output [63:0] md_data,
    output        nearly_full
);

    // mode decision handshake
    // md_ready is caught in a flop beside its pin and the only flop that sees the pin in the same cycle is
    // md_valid, which drops at every transfer. The entry leaves the queue one edge later.
    reg ready_held;
    reg valid_out;
    reg valid_delayed;

    wire transferred;

    assign transferred = valid_delayed && ready_held;

    // entries, head first
    reg [63:0] entry_0;
    reg [63:0] entry_1;
    reg [63:0] entry_2;
    reg [63:0] entry_3;
    reg [2:0]  count;

    wire [2:0] count_popped;
    wire [2:0] count_next;

    assign count_popped = count - {2'd0, transferred};
    assign count_next = count_popped + {2'd0, push};

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_held <= 1'b0;
            valid_out <= 1'b0;
            valid_delayed <= 1'b0;
            count <= 3'd0;
        end else begin
            ready_held <= md_ready;
            valid_out <= valid_out ? !md_ready : count_next != 3'd0;
            valid_delayed <= valid_out;
            count <= count_next;
        end
    end

    always @(posedge clk) begin
        if (transferred) begin
            entry_0 <= entry_1;
            entry_1 <= entry_2;
            entry_2 <= entry_3;
        end
        if (push && count_popped == 3'd0) begin
            entry_0 <= push_data;
        end
        if (push && count_popped == 3'd1) begin
            entry_1 <= push_data;
        end
        if (push && count_popped == 3'd2) begin
            entry_2 <= push_data;
        end
        if (push && count_popped == 3'd3) begin
            entry_3 <= push_data;
        end
    end

    always @(posedge clk) begin
        if (rst_n && push) begin
            assert (count_popped != 3'd4);
        end
    end

    assign md_valid = valid_out && rst_n;
    assign md_data = entry_0;
    assign nearly_full = count >= 3'd3;

endmodule
