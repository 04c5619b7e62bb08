module ibc_recon_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         stall,
    input  wire         rec_valid,
    input  wire [11:0]  rec_addr,
    input  wire [127:0] rec_data,
    input  wire         read_valid,
    input  wire [8:0]   read_x,
    input  wire [6:0]   read_row,
    output reg  [79:0]  segment_top,
    output reg  [79:0]  segment_middle,
    output reg  [79:0]  segment_bottom,
    output wire         collision,
    output reg  [15:0]  area_written
);

    // registers behind the clock gates also advance in reset, so that a stall left over from before
    // the reset cannot keep them from clearing
    wire advance;

    assign advance = !stall || !rst_n;

    // reconstruction write, performed one edge after the transfer
    reg         write_valid;
    reg [11:0]  write_word;
    reg [127:0] write_data;

    always @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= rec_valid;
    end

    always @(posedge clk) begin
        if (rec_valid) begin
            write_word <= rec_addr;
            write_data <= rec_data;
        end
    end

    wire [3:0] write_bank;
    wire [7:0] write_address;

    assign write_bank = {write_word[0], write_word[7:5]};
    assign write_address = {write_word[11:8], write_word[4:1]};

    // written-area map
    wire area_corner;

    assign area_corner = write_word[10:5] == 6'd0 && write_word[1:0] == 2'd0;

    always @(posedge clk) begin
        if (!rst_n)
            area_written <= 16'd0;
        else if (write_valid && area_corner)
            area_written[{write_word[11], write_word[4:2]}] <= 1'b1;
    end

    // held read request
    wire       control_clk;
    reg        held_valid;
    reg  [8:0] held_x;
    reg  [6:0] held_row;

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
        held_x <= read_x;
        held_row <= read_row;
    end

    // during a stall the macros read the held address again
    wire       present_valid;
    wire [8:0] present_x;
    wire [6:0] present_row;

    assign present_valid = stall ? held_valid : read_valid;
    assign present_x = stall ? held_x : read_x;
    assign present_row = stall ? held_row : read_row;

    // words and rows of the patch
    wire [8:0] left_column;
    wire [4:0] first_word;
    wire [3:0] even_pair;
    wire [3:0] odd_pair;
    wire [6:0] top_row;
    wire [6:0] bottom_row;

    assign left_column = present_x - 9'd1;
    assign first_word = left_column[8:4];
    assign even_pair = first_word[4:1] + {3'd0, first_word[0]};
    assign odd_pair = first_word[4:1];
    assign top_row = present_row - 7'd1;
    assign bottom_row = present_row + 7'd1;

    // aligner controls, two stages to match the data
    reg [3:0] offset_a;
    reg       swap_a;
    reg [3:0] offset_b;
    reg       swap_b;

    always @(posedge control_clk) begin
        offset_a <= left_column[3:0];
        swap_a <= first_word[0];
        offset_b <= offset_a;
        swap_b <= swap_a;
    end

    // banks
    wire [15:0]  bank_read_enable;
    wire [127:0] bank_top [0:15];
    wire [127:0] bank_middle [0:15];
    wire [127:0] bank_bottom [0:15];

    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            localparam [3:0] BANK_INDEX = bank;

            wire       select_top;
            wire       select_middle;
            wire       select_bottom;
            wire [3:0] bank_row;
            wire [3:0] bank_word;
            wire [7:0] read_address;
            wire       write_enable;

            assign select_top = top_row[2:0] == BANK_INDEX[2:0];
            assign select_middle = present_row[2:0] == BANK_INDEX[2:0];
            assign select_bottom = bottom_row[2:0] == BANK_INDEX[2:0];
            assign bank_row = select_top ? top_row[6:3] : (select_middle ? present_row[6:3] : bottom_row[6:3]);
            assign bank_word = BANK_INDEX[3] ? odd_pair : even_pair;
            assign read_address = {bank_row, bank_word};
            assign bank_read_enable[bank] = present_valid && (select_top || select_middle || select_bottom);
            assign write_enable = write_valid && write_bank == BANK_INDEX;

            ibc_window_bank u_bank (
                .clk           (clk),
                .test_enable   (test_enable),
                .advance       (advance),
                .read_enable   (bank_read_enable[bank]),
                .read_address  (read_address),
                .read_select   ({select_bottom, select_middle, select_top}),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data),
                .word_top      (bank_top[bank]),
                .word_middle   (bank_middle[bank]),
                .word_bottom   (bank_bottom[bank])
            );
        end
    endgenerate

    assign collision = write_valid && bank_read_enable[write_bank];

    // row select onto three buses a macro row
    reg [127:0] even_top;
    reg [127:0] even_middle;
    reg [127:0] even_bottom;
    reg [127:0] odd_top;
    reg [127:0] odd_middle;
    reg [127:0] odd_bottom;
    integer index;

    always @(*) begin
        even_top = 128'd0;
        even_middle = 128'd0;
        even_bottom = 128'd0;
        odd_top = 128'd0;
        odd_middle = 128'd0;
        odd_bottom = 128'd0;
        for (index = 0; index < 8; index = index + 1) begin
            even_top = even_top | bank_top[index];
            even_middle = even_middle | bank_middle[index];
            even_bottom = even_bottom | bank_bottom[index];
            odd_top = odd_top | bank_top[index + 8];
            odd_middle = odd_middle | bank_middle[index + 8];
            odd_bottom = odd_bottom | bank_bottom[index + 8];
        end
    end

    // row-select registers at the east face of the window
    wire        even_top_clk;
    wire        even_middle_clk;
    wire        even_bottom_clk;
    wire        odd_top_clk;
    wire        odd_middle_clk;
    wire        odd_bottom_clk;
    reg [127:0] even_top_q;
    reg [127:0] even_middle_q;
    reg [127:0] even_bottom_q;
    reg [127:0] odd_top_q;
    reg [127:0] odd_middle_q;
    reg [127:0] odd_bottom_q;

    ibc_clock_gate u_even_top_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (even_top_clk)
    );

    ibc_clock_gate u_even_middle_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (even_middle_clk)
    );

    ibc_clock_gate u_even_bottom_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (even_bottom_clk)
    );

    ibc_clock_gate u_odd_top_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (odd_top_clk)
    );

    ibc_clock_gate u_odd_middle_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (odd_middle_clk)
    );

    ibc_clock_gate u_odd_bottom_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (odd_bottom_clk)
    );

    always @(posedge even_top_clk) begin
        even_top_q <= even_top;
    end

    always @(posedge even_middle_clk) begin
        even_middle_q <= even_middle;
    end

    always @(posedge even_bottom_clk) begin
        even_bottom_q <= even_bottom;
    end

    always @(posedge odd_top_clk) begin
        odd_top_q <= odd_top;
    end

    always @(posedge odd_middle_clk) begin
        odd_middle_q <= odd_middle;
    end

    always @(posedge odd_bottom_clk) begin
        odd_bottom_q <= odd_bottom;
    end

    // aligner, pixel i of a segment is column x - 1 + i
    wire [255:0] top_pair;
    wire [255:0] middle_pair;
    wire [255:0] bottom_pair;
    wire [79:0]  top_shifted;
    wire [79:0]  middle_shifted;
    wire [79:0]  bottom_shifted;

    assign top_pair = swap_b ? {even_top_q, odd_top_q} : {odd_top_q, even_top_q};
    assign middle_pair = swap_b ? {even_middle_q, odd_middle_q} : {odd_middle_q, even_middle_q};
    assign bottom_pair = swap_b ? {even_bottom_q, odd_bottom_q} : {odd_bottom_q, even_bottom_q};
    assign top_shifted = top_pair[{1'b0, offset_b, 3'b000} +: 80];
    assign middle_shifted = middle_pair[{1'b0, offset_b, 3'b000} +: 80];
    assign bottom_shifted = bottom_pair[{1'b0, offset_b, 3'b000} +: 80];

    wire top_clk;
    wire middle_clk;
    wire bottom_clk;

    ibc_clock_gate u_top_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (top_clk)
    );

    ibc_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (middle_clk)
    );

    ibc_clock_gate u_bottom_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (bottom_clk)
    );

    always @(posedge top_clk) begin
        segment_top <= top_shifted;
    end

    always @(posedge middle_clk) begin
        segment_middle <= middle_shifted;
    end

    always @(posedge bottom_clk) begin
        segment_bottom <= bottom_shifted;
    end

endmodule
