module ibc_step_rate #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 test_enable,
    input                 stall,
    input                 start,
    input  [15:0]         center_x,
    input  [15:0]         center_y,
    input                 center_pass,
    input                 second_pass,
    input  [15:0]         predicted_x,
    input  [15:0]         predicted_y,
    input  [15:0]         lambda,
    output [LANES*15-1:0] penalty
);

    // clock gates
    wire control_clk;
    wire difference_clk;
    wire rate_clk;
    wire sum_clk;
    wire penalty_clk;

    reg difference_valid;
    reg rate_valid;
    reg sum_valid;

    ibc_clock_gate u_control_gate (
        .clk(clk),
        .enable(!stall),
        .test_enable(test_enable),
        .gated_clk(control_clk)
    );

    ibc_clock_gate u_difference_gate (
        .clk(clk),
        .enable(!stall && start),
        .test_enable(test_enable),
        .gated_clk(difference_clk)
    );

    ibc_clock_gate u_rate_gate (
        .clk(clk),
        .enable(!stall && difference_valid),
        .test_enable(test_enable),
        .gated_clk(rate_clk)
    );

    ibc_clock_gate u_sum_gate (
        .clk(clk),
        .enable(!stall && rate_valid),
        .test_enable(test_enable),
        .gated_clk(sum_clk)
    );

    ibc_clock_gate u_penalty_gate (
        .clk(clk),
        .enable(!stall && sum_valid),
        .test_enable(test_enable),
        .gated_clk(penalty_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            rate_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            difference_valid <= start;
            rate_valid <= difference_valid;
            sum_valid <= rate_valid;
        end
    end

    // vector differences for column and row offsets -1, 0, +1
    // A center pass reads from the center moved by (+1,+1), so its neighbor 0 is the seed itself.
    wire [15:0] origin_x;
    wire [15:0] origin_y;
    wire [50:0] difference_x;
    wire [50:0] difference_y;
    reg  [50:0] difference_x_held;
    reg  [50:0] difference_y_held;
    reg  [15:0] lambda_difference;
    reg         second_pass_difference;

    assign origin_x = center_x + {15'd0, center_pass};
    assign origin_y = center_y + {15'd0, center_pass};

    genvar offset;
    generate
        for (offset = 0; offset < 3; offset = offset + 1) begin : g_difference
            wire [15:0] candidate_x;
            wire [15:0] candidate_y;
            assign candidate_x = origin_x + offset[15:0] - 16'd1;
            assign candidate_y = origin_y + offset[15:0] - 16'd1;
            assign difference_x[offset * 17 +: 17] = {candidate_x[15], candidate_x} - {predicted_x[15], predicted_x};
            assign difference_y[offset * 17 +: 17] = {candidate_y[15], candidate_y} - {predicted_y[15], predicted_y};
        end
    endgenerate

    always @(posedge difference_clk) begin
        difference_x_held <= difference_x;
        difference_y_held <= difference_y;
        lambda_difference <= lambda;
        second_pass_difference <= second_pass;
    end

    // rate of each component
    wire [35:0] component_rate;
    reg  [35:0] component_rate_held;
    reg  [15:0] lambda_rate;
    reg         second_pass_rate;

    genvar component;
    generate
        for (component = 0; component < 6; component = component + 1) begin : g_rate
            wire [16:0] difference;
            wire [15:0] magnitude;
            reg  [3:0]  top_bit;
            integer     bit_index;
            if (component < 3) begin : g_column
                assign difference = difference_x_held[component * 17 +: 17];
            end else begin : g_row
                assign difference = difference_y_held[(component - 3) * 17 +: 17];
            end
            assign magnitude = difference[16] ? 16'd0 - difference[15:0] : difference[15:0];
            always @* begin
                top_bit = 4'd0;
                for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
                    if (magnitude[bit_index]) begin
                        top_bit = bit_index[3:0];
                    end
                end
            end
            assign component_rate[component * 6 +: 6] = magnitude == 16'd0 ? 6'd1 : {1'b0, top_bit, 1'b0} + 6'd3;
        end
    endgenerate

    always @(posedge rate_clk) begin
        component_rate_held <= component_rate;
        lambda_rate <= lambda_difference;
        second_pass_rate <= second_pass_difference;
    end

    // rate of each lane's candidate
    // Neighbor n has column offset index 0, 1, 2 for n in {0,3,5}, {1,6}, {2,4,7} and row offset index 0, 1, 2
    // for n in 0..2, 3..4, 5..7.
    wire               use_second;
    wire [LANES*7-1:0] candidate_rate;
    reg  [LANES*7-1:0] candidate_rate_held;
    reg  [15:0]        lambda_sum;

    assign use_second = LANES == 4 && second_pass_rate;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sum
            localparam FIRST = lane;
            localparam SECOND = lane + 4;
            localparam FIRST_COLUMN = (FIRST == 0 || FIRST == 3 || FIRST == 5) ? 0 : (FIRST == 1 || FIRST == 6) ? 1 : 2;
            localparam FIRST_ROW = FIRST < 3 ? 0 : FIRST < 5 ? 1 : 2;
            localparam SECOND_COLUMN = (SECOND == 5) ? 0 : (SECOND == 6) ? 1 : 2;
            localparam SECOND_ROW = SECOND < 5 ? 1 : 2;
            wire [5:0] column_rate;
            wire [5:0] row_rate;
            assign column_rate = use_second ? component_rate_held[SECOND_COLUMN * 6 +: 6] : component_rate_held[FIRST_COLUMN * 6 +: 6];
            assign row_rate = use_second ? component_rate_held[(SECOND_ROW + 3) * 6 +: 6] : component_rate_held[(FIRST_ROW + 3) * 6 +: 6];
            assign candidate_rate[lane * 7 +: 7] = {1'b0, column_rate} + {1'b0, row_rate};
        end
    endgenerate

    always @(posedge sum_clk) begin
        candidate_rate_held <= candidate_rate;
        lambda_sum <= lambda_rate;
    end

    // lambda times rate, shifted
    wire [LANES*15-1:0] lane_penalty;
    reg  [LANES*15-1:0] penalty_held;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_penalty
            wire [22:0] product;
            assign product = {7'd0, lambda_sum} * {16'd0, candidate_rate_held[lane * 7 +: 7]};
            assign lane_penalty[lane * 15 +: 15] = product[22:8];
        end
    endgenerate

    always @(posedge penalty_clk) begin
        penalty_held <= lane_penalty;
    end

    assign penalty = penalty_held;

endmodule
