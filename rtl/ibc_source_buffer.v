module ibc_source_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         stall,
    input  wire         src_valid,
    output wire         src_ready,
    input  wire [127:0] src_data,
    input  wire [3:0]   header_valid,
    input  wire [3:0]   header_size16,
    input  wire         block_release,
    output wire [3:0]   slot_loaded,
    output wire [23:0]  source_base,
    input  wire         read_valid,
    input  wire [5:0]   read_word,
    output reg  [63:0]  source_row
);

    // entries are filled and released in block order
    reg  [1:0] fill_entry;
    reg  [3:0] fill_count;
    reg  [1:0] head_entry;
    reg  [6:0] used_words;
    reg  [4:0] write_pair;
    reg  [3:0] loaded;
    reg  [3:0] entry_size16;
    reg  [5:0] base [0:3];
    wire       fill_header;
    wire       fill_size16;
    wire       fill_last;
    wire [6:0] fill_words;
    wire [6:0] head_words;
    wire       fill_open;

    assign fill_header = header_valid[fill_entry];
    assign fill_size16 = header_size16[fill_entry];
    assign fill_last = fill_count == (fill_size16 ? 4'd15 : 4'd3);
    assign fill_words = fill_size16 ? 7'd32 : 7'd8;
    assign head_words = entry_size16[head_entry] ? 7'd32 : 7'd8;
    assign fill_open = fill_header && !loaded[fill_entry] && (fill_count != 4'd0 || used_words + fill_words <= 7'd64);

    // link handshake
    // A transfer takes two edges of the single write port, so the ready flop falls after every transfer.
    reg  src_ready_q;
    wire take;
    wire allocate;

    assign src_ready = src_ready_q && rst_n;
    assign take = src_valid && src_ready;
    assign allocate = take && fill_count == 4'd0;

    always @(posedge clk) begin
        if (!rst_n)
            src_ready_q <= 1'b0;
        else
            src_ready_q <= !take && fill_open;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_entry <= 2'd0;
            fill_count <= 4'd0;
            write_pair <= 5'd0;
        end else if (take) begin
            fill_entry <= fill_entry + {1'b0, fill_last};
            fill_count <= fill_last ? 4'd0 : fill_count + 4'd1;
            write_pair <= write_pair + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            head_entry <= 2'd0;
        else if (block_release)
            head_entry <= head_entry + 2'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            used_words <= 7'd0;
        else
            used_words <= used_words + (allocate ? fill_words : 7'd0) - (block_release ? head_words : 7'd0);
    end

    always @(posedge clk) begin
        if (allocate) begin
            base[fill_entry] <= {write_pair, 1'b0};
            entry_size16[fill_entry] <= fill_size16;
        end
    end

    // transfer register, lower word then upper word
    reg         hold_valid;
    reg         hold_upper;
    reg  [1:0]  hold_entry;
    reg  [4:0]  hold_pair;
    reg         hold_last;
    reg  [127:0] hold_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_upper <= 1'b0;
        end else if (take) begin
            hold_valid <= 1'b1;
            hold_upper <= 1'b0;
        end else if (hold_valid) begin
            hold_valid <= !hold_upper;
            hold_upper <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            hold_entry <= fill_entry;
            hold_pair <= write_pair;
            hold_last <= fill_last;
            hold_data <= src_data;
        end
    end

    wire [5:0]  write_address;
    wire [63:0] write_data;

    assign write_address = {hold_pair, hold_upper};
    assign write_data = hold_upper ? hold_data[127:64] : hold_data[63:0];

    // entry state
    wire [3:0] loaded_now;
    wire [3:0] released;

    assign loaded_now = hold_valid && hold_upper && hold_last ? 4'b0001 << hold_entry : 4'b0000;
    assign released = block_release ? 4'b0001 << head_entry : 4'b0000;

    always @(posedge clk) begin
        if (!rst_n)
            loaded <= 4'b0000;
        else
            loaded <= (loaded & ~released) | loaded_now;
    end

    assign slot_loaded = loaded;
    assign source_base = {base[3], base[2], base[1], base[0]};

    // held read request
    wire advance;
    wire control_clk;
    reg  held_valid;
    reg  [5:0] held_address;

    assign advance = !stall || !rst_n;

    ibc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n)
            held_valid <= 1'b0;
        else
            held_valid <= read_valid;
    end

    always @(posedge control_clk) begin
        held_address <= read_word;
    end

    // during a stall the macro reads the held address again
    wire        present_valid;
    wire [5:0]  present_address;
    wire [63:0] read_data;

    assign present_valid = stall ? held_valid : read_valid;
    assign present_address = stall ? held_address : read_word;

    ibc_source_ram u_ram (
        .clk           (clk),
        .read_enable   (present_valid),
        .read_address  (present_address),
        .write_enable  (hold_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .read_data     (read_data)
    );

    // two register stages toward the lanes
    reg [63:0] read_q;

    always @(posedge control_clk) begin
        read_q <= read_data;
    end

    wire row_clk;

    ibc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        source_row <= read_q;
    end

endmodule
