module ibc_step_compare #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 test_enable,
    input                 stall,
    input  [LANES*22-1:0] lane_satd,
    input  [LANES-1:0]    lane_satd_valid,
    input  [1:0]          lane_slot,
    input  [LANES-1:0]    lane_mask,
    input  [LANES*15-1:0] penalty,
    input  [22:0]         center_cost,
    input                 second_pass,
    input                 pass_best_found,
    input  [22:0]         pass_best_cost,
    input  [2:0]          pass_best_index,
    output [1:0]          compare_slot,
    output                decision_valid,
    output [1:0]          decision_slot,
    output                decision_found,
    output                decision_beats_center,
    output [22:0]         decision_cost,
    output [2:0]          decision_index
);

    // clock gates
    wire control_clk;
    wire cost_clk;
    wire decision_clk;

    reg cost_valid;
    reg result_valid;

    ibc_clock_gate u_control_gate (
        .clk(clk),
        .enable(!stall),
        .test_enable(test_enable),
        .gated_clk(control_clk)
    );

    ibc_clock_gate u_cost_gate (
        .clk(clk),
        .enable(!stall && lane_satd_valid[0]),
        .test_enable(test_enable),
        .gated_clk(cost_clk)
    );

    ibc_clock_gate u_decision_gate (
        .clk(clk),
        .enable(!stall && cost_valid),
        .test_enable(test_enable),
        .gated_clk(decision_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            cost_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            cost_valid <= lane_satd_valid[0];
            result_valid <= cost_valid;
        end
    end

    // cost add
    wire [LANES*23-1:0] lane_cost;
    reg  [LANES*23-1:0] cost_held;
    reg  [LANES-1:0]    cost_enabled;
    reg  [1:0]          cost_slot;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_cost
            assign lane_cost[lane * 23 +: 23] = {1'b0, lane_satd[lane * 22 +: 22]} + {8'd0, penalty[lane * 15 +: 15]};
        end
    endgenerate

    always @(posedge cost_clk) begin
        cost_held <= lane_cost;
        cost_enabled <= lane_satd_valid & lane_mask;
        cost_slot <= lane_slot;
    end

    // compare
    // Candidate 0 is the best of the first pass at 4 lanes and candidates 1 to LANES are the lanes, in neighbor
    // order. Every pair is compared at once and a candidate wins when it is below every earlier one and not
    // above any later one, which keeps the lowest neighbor index on a tie.
    localparam CANDIDATES = LANES + 1;

    wire [CANDIDATES*23-1:0] candidate_cost;
    wire [CANDIDATES*3-1:0]  candidate_index;
    wire [CANDIDATES-1:0]    candidate_enabled;
    wire [CANDIDATES-1:0]    candidate_wins;
    wire [CANDIDATES-1:0]    candidate_below_center;
    wire [CANDIDATES*23-1:0] winner_cost_terms;
    wire [CANDIDATES*3-1:0]  winner_index_terms;

    assign candidate_cost[22:0] = pass_best_cost;
    assign candidate_index[2:0] = pass_best_index;
    assign candidate_enabled[0] = LANES == 4 && second_pass && pass_best_found;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_candidate
            assign candidate_cost[(lane + 1) * 23 +: 23] = cost_held[lane * 23 +: 23];
            assign candidate_index[(lane + 1) * 3 +: 3] = (LANES == 4 && second_pass) ? lane[2:0] + 3'd4 : lane[2:0];
            assign candidate_enabled[lane + 1] = cost_enabled[lane];
        end
    endgenerate

    genvar candidate;
    genvar other;
    generate
        for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin : g_wins
            wire [22:0]           cost;
            wire [CANDIDATES-1:0] not_beaten;
            assign cost = candidate_cost[candidate * 23 +: 23];
            for (other = 0; other < CANDIDATES; other = other + 1) begin : g_pair
                if (other < candidate) begin : g_earlier
                    assign not_beaten[other] = !candidate_enabled[other] || cost < candidate_cost[other * 23 +: 23];
                end else if (other > candidate) begin : g_later
                    assign not_beaten[other] = !candidate_enabled[other] || cost <= candidate_cost[other * 23 +: 23];
                end else begin : g_self
                    assign not_beaten[other] = candidate_enabled[other];
                end
            end
            assign candidate_wins[candidate] = &not_beaten;
            assign candidate_below_center[candidate] = cost < center_cost;
            assign winner_cost_terms[candidate * 23 +: 23] = candidate_wins[candidate] ? cost : 23'd0;
            assign winner_index_terms[candidate * 3 +: 3] = candidate_wins[candidate] ? candidate_index[candidate * 3 +: 3] : 3'd0;
        end
    endgenerate

    reg  [22:0] winner_cost;
    reg  [2:0]  winner_index;
    integer     term;

    always @* begin
        winner_cost = 23'd0;
        winner_index = 3'd0;
        for (term = 0; term < CANDIDATES; term = term + 1) begin
            winner_cost = winner_cost | winner_cost_terms[term * 23 +: 23];
            winner_index = winner_index | winner_index_terms[term * 3 +: 3];
        end
    end

    // decision
    reg [1:0]  decision_slot_held;
    reg        found_held;
    reg        beats_center_held;
    reg [22:0] cost_winner_held;
    reg [2:0]  index_winner_held;

    always @(posedge decision_clk) begin
        decision_slot_held <= cost_slot;
        found_held <= |candidate_enabled;
        beats_center_held <= |(candidate_wins & candidate_below_center);
        cost_winner_held <= winner_cost;
        index_winner_held <= winner_index;
    end

    assign compare_slot = cost_slot;
    assign decision_valid = result_valid;
    assign decision_slot = decision_slot_held;
    assign decision_found = found_held;
    assign decision_beats_center = beats_center_held;
    assign decision_cost = cost_winner_held;
    assign decision_index = index_winner_held;

endmodule
