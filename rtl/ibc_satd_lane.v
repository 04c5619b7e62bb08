module ibc_satd_lane #(
    parameter LANE = 0,
    parameter LANES = 8
) (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         stall,
    input  [79:0] segment_top,
    input  [79:0] segment_middle,
    input  [79:0] segment_bottom,
    input  [63:0] source_row,
    input  [8:0]  lane_control,
    output [21:0] satd,
    output        satd_valid,
    output [1:0]  satd_slot
);

    // neighbor pick
    // Neighbor n sits at column offset -1, 0, +1 for n in {0,3,5}, {1,6}, {2,4,7} and row offset -1, 0, +1 for
    // n in 0..2, 3..4, 5..7. At 4 lanes the lane also takes neighbor LANE + 4 on the second pass.
    localparam FIRST_NEIGHBOR = LANE;
    localparam SECOND_NEIGHBOR = LANE + 4;
    localparam FIRST_COLUMN = (FIRST_NEIGHBOR == 0 || FIRST_NEIGHBOR == 3 || FIRST_NEIGHBOR == 5) ? 0 : (FIRST_NEIGHBOR == 1 || FIRST_NEIGHBOR == 6) ? 1 : 2;
    localparam SECOND_COLUMN = (SECOND_NEIGHBOR == 5) ? 0 : (SECOND_NEIGHBOR == 6) ? 1 : 2;
    localparam FIRST_ROW = FIRST_NEIGHBOR < 3 ? 0 : FIRST_NEIGHBOR < 5 ? 1 : 2;
    localparam SECOND_ROW = SECOND_NEIGHBOR < 5 ? 1 : 2;

    wire        control_valid;
    wire [2:0]  control_row;
    wire        control_second_pass;
    wire [1:0]  control_slot;
    wire        control_first_quadrant;
    wire        control_last_quadrant;

    assign control_valid = lane_control[0];
    assign control_row = lane_control[3:1];
    assign control_second_pass = lane_control[4];
    assign control_slot = lane_control[6:5];
    assign control_first_quadrant = lane_control[7];
    assign control_last_quadrant = lane_control[8];

    wire [63:0] first_pixels;
    wire [63:0] second_pixels;
    wire [63:0] reference_pick;

    assign first_pixels = FIRST_ROW == 0 ? segment_top[FIRST_COLUMN * 8 +: 64] : FIRST_ROW == 1 ? segment_middle[FIRST_COLUMN * 8 +: 64] : segment_bottom[FIRST_COLUMN * 8 +: 64];
    assign second_pixels = SECOND_ROW == 1 ? segment_middle[SECOND_COLUMN * 8 +: 64] : segment_bottom[SECOND_COLUMN * 8 +: 64];
    assign reference_pick = (LANES == 4 && control_second_pass) ? second_pixels : first_pixels;

    // clock gates
    wire control_clk;
    wire input_clk;
    wire butterfly_clk;
    wire accumulate_clk;
    wire column_clk;
    wire block_clk;
    wire partial_clk;
    wire result_clk;

    reg        input_valid;
    reg        butterfly_valid;
    reg        accumulate_done;
    reg        column_done;
    reg        block_done;
    reg [2:0]  input_row;
    reg [2:0]  butterfly_row;
    reg [1:0]  input_slot;
    reg [1:0]  butterfly_slot;
    reg [1:0]  accumulate_slot;
    reg [1:0]  column_slot;
    reg [1:0]  block_slot;
    reg        input_first_quadrant;
    reg        butterfly_first_quadrant;
    reg        accumulate_first_quadrant;
    reg        column_first_quadrant;
    reg        block_first_quadrant;
    reg        input_last_quadrant;
    reg        butterfly_last_quadrant;
    reg        accumulate_last_quadrant;
    reg        column_last_quadrant;
    reg        block_last_quadrant;
    reg        result_valid;
    reg [1:0]  result_slot;

    ibc_clock_gate u_control_gate (
        .clk(clk),
        .enable(!stall),
        .test_enable(test_enable),
        .gated_clk(control_clk)
    );

    ibc_clock_gate u_input_gate (
        .clk(clk),
        .enable(!stall && control_valid),
        .test_enable(test_enable),
        .gated_clk(input_clk)
    );

    ibc_clock_gate u_butterfly_gate (
        .clk(clk),
        .enable(!stall && input_valid),
        .test_enable(test_enable),
        .gated_clk(butterfly_clk)
    );

    ibc_clock_gate u_accumulate_gate (
        .clk(clk),
        .enable(!stall && butterfly_valid),
        .test_enable(test_enable),
        .gated_clk(accumulate_clk)
    );

    ibc_clock_gate u_column_gate (
        .clk(clk),
        .enable(!stall && accumulate_done),
        .test_enable(test_enable),
        .gated_clk(column_clk)
    );

    ibc_clock_gate u_block_gate (
        .clk(clk),
        .enable(!stall && column_done),
        .test_enable(test_enable),
        .gated_clk(block_clk)
    );

    ibc_clock_gate u_partial_gate (
        .clk(clk),
        .enable(!stall && block_done && !block_last_quadrant),
        .test_enable(test_enable),
        .gated_clk(partial_clk)
    );

    ibc_clock_gate u_result_gate (
        .clk(clk),
        .enable(!stall && block_done && block_last_quadrant),
        .test_enable(test_enable),
        .gated_clk(result_clk)
    );

    // control pipeline
    always @(posedge control_clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            butterfly_valid <= 1'b0;
            accumulate_done <= 1'b0;
            column_done <= 1'b0;
            block_done <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            input_valid <= control_valid;
            butterfly_valid <= input_valid;
            accumulate_done <= butterfly_valid && butterfly_row == 3'd7;
            column_done <= accumulate_done;
            block_done <= column_done;
            result_valid <= block_done && block_last_quadrant;
        end
    end

    always @(posedge control_clk) begin
        input_row <= control_row;
        input_slot <= control_slot;
        input_first_quadrant <= control_first_quadrant;
        input_last_quadrant <= control_last_quadrant;
        butterfly_row <= input_row;
        butterfly_slot <= input_slot;
        butterfly_first_quadrant <= input_first_quadrant;
        butterfly_last_quadrant <= input_last_quadrant;
        accumulate_slot <= butterfly_slot;
        accumulate_first_quadrant <= butterfly_first_quadrant;
        accumulate_last_quadrant <= butterfly_last_quadrant;
        column_slot <= accumulate_slot;
        column_first_quadrant <= accumulate_first_quadrant;
        column_last_quadrant <= accumulate_last_quadrant;
        block_slot <= column_slot;
        block_first_quadrant <= column_first_quadrant;
        block_last_quadrant <= column_last_quadrant;
    end

    // lane input registers
    reg [63:0] reference_pixels;
    reg [63:0] source_pixels;

    always @(posedge input_clk) begin
        reference_pixels <= reference_pick;
        source_pixels <= source_row;
    end

    // difference and row butterflies 1 and 2
    wire [71:0] difference;
    wire [79:0] butterfly_one;
    wire [87:0] butterfly_two;
    reg  [87:0] butterfly_held;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_difference
            assign difference[pixel * 9 +: 9] = {1'b0, source_pixels[pixel * 8 +: 8]} - {1'b0, reference_pixels[pixel * 8 +: 8]};
        end

        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : g_butterfly_one
            wire [8:0] low;
            wire [8:0] high;
            assign low = difference[pixel * 9 +: 9];
            assign high = difference[(pixel + 4) * 9 +: 9];
            assign butterfly_one[pixel * 10 +: 10] = {low[8], low} + {high[8], high};
            assign butterfly_one[(pixel + 4) * 10 +: 10] = {low[8], low} - {high[8], high};
        end

        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_butterfly_two
            if (pixel % 4 < 2) begin : g_sum
                wire [9:0] low;
                wire [9:0] high;
                assign low = butterfly_one[pixel * 10 +: 10];
                assign high = butterfly_one[(pixel + 2) * 10 +: 10];
                assign butterfly_two[pixel * 11 +: 11] = {low[9], low} + {high[9], high};
                assign butterfly_two[(pixel + 2) * 11 +: 11] = {low[9], low} - {high[9], high};
            end
        end
    endgenerate

    always @(posedge butterfly_clk) begin
        butterfly_held <= butterfly_two;
    end

    // row butterfly 3 and column accumulation
    // Column u adds row r with the sign (-1)^popcount(u & r) of the natural-order Hadamard matrix.
    wire [95:0]  row_transform;
    wire [959:0] accumulator_next;
    reg  [959:0] accumulators;

    genvar column;
    genvar frequency;
    generate
        for (pixel = 0; pixel < 8; pixel = pixel + 2) begin : g_butterfly_three
            wire [10:0] low;
            wire [10:0] high;
            assign low = butterfly_held[pixel * 11 +: 11];
            assign high = butterfly_held[(pixel + 1) * 11 +: 11];
            assign row_transform[pixel * 12 +: 12] = {low[10], low} + {high[10], high};
            assign row_transform[(pixel + 1) * 12 +: 12] = {low[10], low} - {high[10], high};
        end

        for (frequency = 0; frequency < 8; frequency = frequency + 1) begin : g_frequency
            wire [2:0] frequency_bits;
            wire       negate;
            assign frequency_bits = frequency;
            assign negate = ^(frequency_bits & butterfly_row);
            for (column = 0; column < 8; column = column + 1) begin : g_column
                wire [11:0] coefficient;
                wire [14:0] previous;
                assign coefficient = row_transform[column * 12 +: 12];
                assign previous = butterfly_row == 3'd0 ? 15'd0 : accumulators[(frequency * 8 + column) * 15 +: 15];
                assign accumulator_next[(frequency * 8 + column) * 15 +: 15] = previous + ({{3{coefficient[11]}}, coefficient} ^ {15{negate}}) + {14'd0, negate};
            end
        end
    endgenerate

    always @(posedge accumulate_clk) begin
        accumulators <= accumulator_next;
    end

    // absolute values and sums of eight
    // |T| is at most 64 * 255 and the whole 8x8 sum at most 8 * 8 * 8 * 255 (the transform is orthogonal up to
    // a factor of 8), so every partial sum fits in 17 bits.
    wire [135:0] column_sum;
    reg  [135:0] column_held;

    generate
        for (column = 0; column < 8; column = column + 1) begin : g_column_sum
            wire [111:0] magnitude;
            wire [7:0]   negative;
            for (frequency = 0; frequency < 8; frequency = frequency + 1) begin : g_magnitude
                wire [14:0] value;
                assign value = accumulators[(frequency * 8 + column) * 15 +: 15];
                assign negative[frequency] = value[14];
                assign magnitude[frequency * 14 +: 14] = value[13:0] ^ {14{value[14]}};
            end
            assign column_sum[column * 17 +: 17] = {3'd0, magnitude[13:0]} + {3'd0, magnitude[27:14]} + {3'd0, magnitude[41:28]} + {3'd0, magnitude[55:42]} + {3'd0, magnitude[69:56]} + {3'd0, magnitude[83:70]} + {3'd0, magnitude[97:84]} + {3'd0, magnitude[111:98]} + {16'd0, negative[0]} + {16'd0, negative[1]} + {16'd0, negative[2]} + {16'd0, negative[3]} + {16'd0, negative[4]} + {16'd0, negative[5]} + {16'd0, negative[6]} + {16'd0, negative[7]};
        end
    endgenerate

    always @(posedge column_clk) begin
        column_held <= column_sum;
    end

    // 8x8 SATD
    wire [16:0] block_sum;
    reg  [16:0] block_held;

    assign block_sum = column_held[16:0] + column_held[33:17] + column_held[50:34] + column_held[67:51] + column_held[84:68] + column_held[101:85] + column_held[118:102] + column_held[135:119];

    always @(posedge block_clk) begin
        block_held <= block_sum;
    end

    // quadrant sum
    reg  [18:0] partial_0;
    reg  [18:0] partial_1;
    reg  [18:0] partial_2;
    reg  [18:0] result_sum;
    wire [18:0] partial_select;
    wire [18:0] quadrant_total;

    assign partial_select = block_slot == 2'd0 ? partial_0 : block_slot == 2'd1 ? partial_1 : partial_2;
    assign quadrant_total = (block_first_quadrant ? 19'd0 : partial_select) + {2'd0, block_held};

    always @(posedge partial_clk) begin
        if (block_slot == 2'd0) begin
            partial_0 <= quadrant_total;
        end
        if (block_slot == 2'd1) begin
            partial_1 <= quadrant_total;
        end
        if (block_slot == 2'd2) begin
            partial_2 <= quadrant_total;
        end
    end

    always @(posedge result_clk) begin
        result_sum <= quadrant_total;
        result_slot <= block_slot;
    end

    assign satd = {3'd0, result_sum};
    assign satd_valid = result_valid;
    assign satd_slot = result_slot;

endmodule
