module ibc_step_control #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 test_enable,
    input                 stall,
    input  [3:0]          block_valid,
    input  [399:0]        block_record,
    input  [511:0]        block_seeds,
    input  [15:0]         seed_legal,
    input  [15:0]         seed_ready,
    input  [3:0]          slot_loaded,
    input  [23:0]         source_base,
    input  [15:0]         area_written,
    input  [7:0]          rec_ptr_q,
    input  [LANES*22-1:0] lane_satd,
    input  [LANES-1:0]    lane_satd_valid,
    input  [LANES*2-1:0]  lane_satd_slot,
    input                 md_ready,
    input                 cfg_clear,
    output                block_release,
    output                window_read_valid,
    output [8:0]          window_read_x,
    output [6:0]          window_read_row,
    output                source_read_valid,
    output [5:0]          source_read_word,
    output [8:0]          lane_control,
    output                cause_ready,
    output                cause_queue,
    output                md_valid,
    output [63:0]         md_data,
    output [7:0]          max_turnaround,
    output [31:0]         lane_busy,
    output [31:0]         work_cycles,
    output [31:0]         stall_cycles,
    output [31:0]         blocks_done
);

    // block record fields
    localparam RECORD = 100;
    localparam FIELD_X = 0;
    localparam FIELD_Y = 9;
    localparam FIELD_SIZE = 21;
    localparam FIELD_TAG = 25;
    localparam FIELD_PREDICTED_X = 31;
    localparam FIELD_PREDICTED_Y = 47;
    localparam FIELD_LAMBDA = 63;
    localparam FIELD_LIMIT = 79;
    localparam FIELD_WIDTH = 83;
    localparam FIELD_HEIGHT = 90;

    // frame of three slots of eight cycles
    // Slot s issues its rows while the phase runs from 8s to 8s + 7. The events below serve the slot after the
    // current one: its state is updated at phase 8s - 6, its next unit is prepared at phase 8s - 4, and its
    // first row is loaded into the read request at the end of phase 8s - 1.
    wire pipeline_clk;

    ibc_clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(!stall),
        .test_enable(test_enable),
        .gated_clk(pipeline_clk)
    );

    reg  [4:0] phase;
    wire [1:0] phase_slot;
    wire [1:0] next_slot;
    wire       update_now;
    wire       prepare_now;
    wire       issue_now;

    assign phase_slot = phase[4:3];
    assign next_slot = phase_slot == 2'd2 ? 2'd0 : phase_slot + 2'd1;
    assign update_now = phase[2:0] == 3'd2;
    assign prepare_now = phase[2:0] == 3'd4;
    assign issue_now = phase[2:0] == 3'd7;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            phase <= 5'd0;
        end else if (phase == 5'd23) begin
            phase <= 5'd0;
        end else begin
            phase <= phase + 5'd1;
        end
    end

    // slot state
    reg  [2:0]  slot_active;
    reg  [5:0]  slot_block;
    reg  [5:0]  slot_seed;
    reg  [47:0] slot_center_x;
    reg  [47:0] slot_center_y;
    reg  [68:0] slot_center_cost;
    reg  [11:0] slot_steps;
    reg  [2:0]  slot_center_pass;
    reg  [2:0]  slot_second_pass;
    reg  [5:0]  slot_quadrant;
    reg  [23:0] slot_mask;

    // a fourth copy of slot 0 keeps every read in range for a two-bit slot index
    wire [3:0]  slot_active_padded;
    wire [7:0]  slot_block_padded;
    wire [7:0]  slot_seed_padded;
    wire [63:0] slot_center_x_padded;
    wire [63:0] slot_center_y_padded;
    wire [91:0] slot_center_cost_padded;
    wire [15:0] slot_steps_padded;
    wire [3:0]  slot_center_pass_padded;
    wire [3:0]  slot_second_pass_padded;
    wire [7:0]  slot_quadrant_padded;
    wire [31:0] slot_mask_padded;

    assign slot_active_padded = {slot_active[0], slot_active};
    assign slot_block_padded = {slot_block[1:0], slot_block};
    assign slot_seed_padded = {slot_seed[1:0], slot_seed};
    assign slot_center_x_padded = {slot_center_x[15:0], slot_center_x};
    assign slot_center_y_padded = {slot_center_y[15:0], slot_center_y};
    assign slot_center_cost_padded = {slot_center_cost[22:0], slot_center_cost};
    assign slot_steps_padded = {slot_steps[3:0], slot_steps};
    assign slot_center_pass_padded = {slot_center_pass[0], slot_center_pass};
    assign slot_second_pass_padded = {slot_second_pass[0], slot_second_pass};
    assign slot_quadrant_padded = {slot_quadrant[1:0], slot_quadrant};
    assign slot_mask_padded = {slot_mask[7:0], slot_mask};

    // the next slot's block
    wire [1:0]  next_block;
    wire [8:0]  next_block_x;
    wire [11:0] next_block_y;
    wire        next_size16;
    wire [3:0]  next_step_limit;
    wire [6:0]  next_tile_w8;
    wire [9:0]  next_tile_h8;
    wire [5:0]  next_source_base;

    assign next_block = slot_block_padded[next_slot * 2 +: 2];
    assign next_block_x = block_record[next_block * RECORD + FIELD_X +: 9];
    assign next_block_y = block_record[next_block * RECORD + FIELD_Y +: 12];
    assign next_size16 = block_record[next_block * RECORD + FIELD_SIZE];
    assign next_step_limit = block_record[next_block * RECORD + FIELD_LIMIT +: 4];
    assign next_tile_w8 = block_record[next_block * RECORD + FIELD_WIDTH +: 7];
    assign next_tile_h8 = block_record[next_block * RECORD + FIELD_HEIGHT +: 10];
    assign next_source_base = source_base[next_block * 6 +: 6];

    // waiting seeds in block order, then seed order
    reg  [1:0]  head;
    reg  [15:0] started;
    reg  [15:0] ended;

    wire [15:0] block_present;
    wire [15:0] waiting;
    wire [31:0] waiting_twice;
    wire [15:0] waiting_ordered;
    reg  [3:0]  take_position;
    integer     position;

    assign block_present = {{4{block_valid[3]}}, {4{block_valid[2]}}, {4{block_valid[1]}}, {4{block_valid[0]}}};
    assign waiting = seed_legal & ~started & block_present;
    assign waiting_twice = {waiting, waiting};
    assign waiting_ordered = waiting_twice[head * 4 +: 16];

    always @* begin
        take_position = 4'd0;
        for (position = 15; position >= 0; position = position - 1) begin
            if (waiting_ordered[position]) begin
                take_position = position[3:0];
            end
        end
    end

    wire [1:0]  take_block;
    wire [1:0]  take_seed;
    wire        take_available;
    wire [31:0] take_vector;

    assign take_block = head + take_position[3:2];
    assign take_seed = take_position[1:0];
    assign take_available = (|waiting) && slot_loaded[take_block];
    assign take_vector = block_seeds[{take_block, take_seed} * 32 +: 32];

    // slot update
    wire [15:0] update_center_x;
    wire [15:0] update_center_y;
    wire [22:0] update_center_cost;
    wire [3:0]  update_steps;
    wire [3:0]  update_steps_next;
    wire        update_center_pass;
    wire        update_second_pass;
    wire [1:0]  update_quadrant;
    wire        update_last_quadrant;
    wire        update_pass_ends;
    wire        update_step_ends;

    wire        decision_valid;
    wire [1:0]  decision_slot;
    wire        decision_found;
    wire        decision_beats_center;
    wire [22:0] decision_cost;
    wire [2:0]  decision_index;

    assign update_center_x = slot_center_x_padded[next_slot * 16 +: 16];
    assign update_center_y = slot_center_y_padded[next_slot * 16 +: 16];
    assign update_center_cost = slot_center_cost_padded[next_slot * 23 +: 23];
    assign update_steps = slot_steps_padded[next_slot * 4 +: 4];
    assign update_steps_next = update_steps + 4'd1;
    assign update_center_pass = slot_center_pass_padded[next_slot];
    assign update_second_pass = slot_second_pass_padded[next_slot];
    assign update_quadrant = slot_quadrant_padded[next_slot * 2 +: 2];
    assign update_last_quadrant = !next_size16 || update_quadrant == 2'd3;
    assign update_pass_ends = update_now && slot_active_padded[next_slot] && update_last_quadrant;
    assign update_step_ends = update_pass_ends && (update_center_pass || LANES == 8 || update_second_pass);

    // winner offset
    wire [15:0] winner_x;
    wire [15:0] winner_y;
    wire        winner_left;
    wire        winner_right;
    wire        winner_up;
    wire        winner_down;

    assign winner_left = decision_index == 3'd0 || decision_index == 3'd3 || decision_index == 3'd5;
    assign winner_right = decision_index == 3'd2 || decision_index == 3'd4 || decision_index == 3'd7;
    assign winner_up = decision_index < 3'd3;
    assign winner_down = decision_index > 3'd4;
    assign winner_x = update_center_x + (winner_left ? 16'hffff : {15'd0, winner_right});
    assign winner_y = update_center_y + (winner_up ? 16'hffff : {15'd0, winner_down});

    // seed end
    // A center pass gives the seed its cost, and a step ends the seed when the center wins or, after a winning
    // step, when the step limit is reached.
    wire seed_moves;
    wire seed_costed;
    wire seed_limit;
    wire seed_ends;
    wire slot_free;
    wire take_now;

    assign seed_moves = update_step_ends && !update_center_pass && decision_beats_center;
    assign seed_costed = update_step_ends && update_center_pass;
    assign seed_limit = (seed_costed && next_step_limit == 4'd0) || (seed_moves && update_steps_next == next_step_limit);
    assign seed_ends = seed_limit || (update_step_ends && !update_center_pass && !decision_beats_center);
    assign slot_free = !slot_active_padded[next_slot] || seed_ends;
    assign take_now = update_now && slot_free && take_available;

    // readiness and areas of the prepared unit
    reg         prepared_valid;
    reg         prepared_center_pass;
    reg         prepared_first_quadrant;
    reg  [7:0]  prepared_candidates;
    reg  [7:0]  legal_held;
    reg  [7:0]  ready_held;
    reg  [7:0]  area_held;

    wire        issue_drop;
    wire        issue_capture;

    // A seed whose own reference block touches an unmarked area leaves before its center pass takes a unit.
    assign issue_drop = issue_now && prepared_valid && prepared_center_pass && !(legal_held[0] && area_held[0]);
    assign issue_capture = issue_now && prepared_valid && prepared_first_quadrant && !issue_drop;

    reg         end_valid;
    reg  [1:0]  end_block;
    reg  [1:0]  end_seed;
    reg         end_costed;
    reg  [22:0] end_cost;
    reg  [15:0] end_x;
    reg  [15:0] end_y;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            end_valid <= 1'b0;
        end else begin
            end_valid <= seed_ends || issue_drop;
        end
    end

    always @(posedge pipeline_clk) begin
        if (seed_ends || issue_drop) begin
            end_block <= next_block;
            end_seed <= slot_seed_padded[next_slot * 2 +: 2];
            end_costed <= !issue_drop;
            end_cost <= (seed_moves || seed_costed) ? decision_cost : update_center_cost;
            end_x <= seed_moves ? winner_x : update_center_x;
            end_y <= seed_moves ? winner_y : update_center_y;
        end
    end

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            slot_active <= 3'd0;
        end else if (update_now) begin
            slot_active[next_slot] <= !slot_free || take_available;
        end else if (issue_drop) begin
            slot_active[next_slot] <= 1'b0;
        end
    end

    integer slot_index;

    always @(posedge pipeline_clk) begin
        for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
            if (next_slot == slot_index[1:0]) begin
                if (take_now) begin
                    slot_block[slot_index * 2 +: 2] <= take_block;
                    slot_seed[slot_index * 2 +: 2] <= take_seed;
                    slot_center_x[slot_index * 16 +: 16] <= take_vector[15:0];
                    slot_center_y[slot_index * 16 +: 16] <= take_vector[31:16];
                    slot_steps[slot_index * 4 +: 4] <= 4'd0;
                    slot_center_pass[slot_index] <= 1'b1;
                    slot_second_pass[slot_index] <= 1'b0;
                    slot_quadrant[slot_index * 2 +: 2] <= 2'd0;
                end else if (update_now && slot_active_padded[next_slot]) begin
                    if (!update_last_quadrant) begin
                        slot_quadrant[slot_index * 2 +: 2] <= update_quadrant + 2'd1;
                    end else begin
                        slot_quadrant[slot_index * 2 +: 2] <= 2'd0;
                    end
                    if (update_pass_ends) begin
                        slot_second_pass[slot_index] <= !update_step_ends;
                    end
                    if (seed_costed) begin
                        slot_center_pass[slot_index] <= 1'b0;
                        slot_center_cost[slot_index * 23 +: 23] <= decision_cost;
                    end
                    if (seed_moves) begin
                        slot_center_x[slot_index * 16 +: 16] <= winner_x;
                        slot_center_y[slot_index * 16 +: 16] <= winner_y;
                        slot_center_cost[slot_index * 23 +: 23] <= decision_cost;
                        slot_steps[slot_index * 4 +: 4] <= update_steps_next;
                    end
                end
                if (issue_capture) begin
                    slot_mask[slot_index * 8 +: 8] <= prepared_candidates & legal_held & area_held;
                end
            end
        end
    end

    // best of the first pass at 4 lanes
    wire        pass_best_found;
    wire [22:0] pass_best_cost;
    wire [2:0]  pass_best_index;
    wire [1:0]  compare_slot;

    generate
        if (LANES == 4) begin : g_pass_best
            reg [2:0]  found;
            reg [68:0] cost;
            reg [8:0]  index;

            integer pass_slot;

            always @(posedge pipeline_clk) begin
                for (pass_slot = 0; pass_slot < 3; pass_slot = pass_slot + 1) begin
                    if (next_slot == pass_slot[1:0]) begin
                        if (update_pass_ends && !update_step_ends) begin
                            found[pass_slot] <= decision_found;
                            cost[pass_slot * 23 +: 23] <= decision_cost;
                            index[pass_slot * 3 +: 3] <= decision_index;
                        end
                    end
                end
            end

            wire [3:0]  found_padded;
            wire [91:0] cost_padded;
            wire [11:0] index_padded;

            assign found_padded = {found[0], found};
            assign cost_padded = {cost[22:0], cost};
            assign index_padded = {index[2:0], index};
            assign pass_best_found = found_padded[compare_slot];
            assign pass_best_cost = cost_padded[compare_slot * 23 +: 23];
            assign pass_best_index = index_padded[compare_slot * 3 +: 3];
        end else begin : g_no_pass_best
            assign pass_best_found = 1'b0;
            assign pass_best_cost = 23'd0;
            assign pass_best_index = 3'd0;
        end
    endgenerate

    // block results
    reg  [3:0]  best_valid;
    reg  [91:0] best_cost;
    reg  [7:0]  best_seed;
    reg  [63:0] best_x;
    reg  [63:0] best_y;

    wire [22:0] end_best_cost;
    wire [1:0]  end_best_seed;
    wire        end_better;

    assign end_best_cost = best_cost[end_block * 23 +: 23];
    assign end_best_seed = best_seed[end_block * 2 +: 2];
    assign end_better = end_valid && end_costed && (!best_valid[end_block] || end_cost < end_best_cost || (end_cost == end_best_cost && end_seed < end_best_seed));

    wire        head_has_vector;
    wire        push;
    wire [63:0] push_data;

    assign head_has_vector = best_valid[head];
    assign push = !stall && block_valid[head] && slot_loaded[head] && ended[head * 4 +: 4] == seed_legal[head * 4 +: 4];
    assign push_data[15:0] = head_has_vector ? best_x[head * 16 +: 16] : 16'd0;
    assign push_data[31:16] = head_has_vector ? best_y[head * 16 +: 16] : 16'd0;
    assign push_data[55:32] = head_has_vector ? {1'b0, best_cost[head * 23 +: 23]} : 24'hffffff;
    assign push_data[56] = head_has_vector;
    assign push_data[57] = block_record[head * RECORD + FIELD_SIZE];
    assign push_data[63:58] = block_record[head * RECORD + FIELD_TAG +: 6];

    assign block_release = push;

    wire [15:0] take_mark;
    wire [15:0] end_mark;
    wire [15:0] release_clear;
    wire [3:0]  better_mark;
    wire [3:0]  head_clear;

    assign take_mark = take_now ? 16'd1 << {take_block, take_seed} : 16'd0;
    assign end_mark = end_valid ? 16'd1 << {end_block, end_seed} : 16'd0;
    assign release_clear = push ? 16'hf << {head, 2'd0} : 16'd0;
    assign better_mark = end_better ? 4'd1 << end_block : 4'd0;
    assign head_clear = push ? 4'd1 << head : 4'd0;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            head <= 2'd0;
            started <= 16'd0;
            ended <= 16'd0;
            best_valid <= 4'd0;
        end else begin
            head <= head + {1'b0, push};
            started <= (started | take_mark) & ~release_clear;
            ended <= (ended | end_mark) & ~release_clear;
            best_valid <= (best_valid | better_mark) & ~head_clear;
        end
    end

    integer best_index;

    always @(posedge pipeline_clk) begin
        for (best_index = 0; best_index < 4; best_index = best_index + 1) begin
            if (end_block == best_index[1:0]) begin
                if (end_better) begin
                    best_cost[best_index * 23 +: 23] <= end_cost;
                    best_seed[best_index * 2 +: 2] <= end_seed;
                    best_x[best_index * 16 +: 16] <= end_x;
                    best_y[best_index * 16 +: 16] <= end_y;
                end
            end
        end
    end

    // unit preparation
    // A center pass reads from the seed moved by (+1,+1), so the checked candidates are the read origin plus
    // -1, 0 or +1 in each direction.
    wire        prepare_center_pass;
    wire        prepare_second_pass;
    wire [1:0]  prepare_quadrant;
    wire        prepare_last_quadrant;
    wire [7:0]  prepare_candidates;
    wire [15:0] prepare_origin_x;
    wire [15:0] prepare_origin_y;

    assign prepare_center_pass = slot_center_pass_padded[next_slot];
    assign prepare_second_pass = slot_second_pass_padded[next_slot];
    assign prepare_quadrant = slot_quadrant_padded[next_slot * 2 +: 2];
    assign prepare_last_quadrant = !next_size16 || prepare_quadrant == 2'd3;
    assign prepare_candidates = prepare_center_pass ? 8'h01 : LANES == 8 ? 8'hff : prepare_second_pass ? 8'hf0 : 8'h0f;
    assign prepare_origin_x = update_center_x + {15'd0, prepare_center_pass};
    assign prepare_origin_y = update_center_y + {15'd0, prepare_center_pass};

    reg  [1:0]  prepared_slot;
    reg  [1:0]  prepared_block;
    reg  [1:0]  prepared_seed;
    reg         prepared_second_pass;
    reg         prepared_last_quadrant;
    reg         prepared_last_of_step;
    reg         prepared_size16;
    reg  [8:0]  prepared_read_x;
    reg  [6:0]  prepared_read_row;
    reg  [5:0]  prepared_source_word;
    reg  [15:0] check_x_minus;
    reg  [15:0] check_x_zero;
    reg  [15:0] check_x_plus;
    reg  [15:0] check_y_minus;
    reg  [15:0] check_y_zero;
    reg  [15:0] check_y_plus;
    reg  [8:0]  check_block_x;
    reg  [11:0] check_block_y;
    reg  [6:0]  check_tile_w8;
    reg  [9:0]  check_tile_h8;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            prepared_valid <= 1'b0;
        end else if (prepare_now) begin
            prepared_valid <= slot_active_padded[next_slot];
        end
    end

    always @(posedge pipeline_clk) begin
        if (prepare_now) begin
            prepared_slot <= next_slot;
            prepared_block <= next_block;
            prepared_seed <= slot_seed_padded[next_slot * 2 +: 2];
            prepared_center_pass <= prepare_center_pass;
            prepared_second_pass <= prepare_second_pass;
            prepared_first_quadrant <= prepare_quadrant == 2'd0;
            prepared_last_quadrant <= prepare_last_quadrant;
            prepared_last_of_step <= prepare_last_quadrant && (prepare_center_pass || LANES == 8 || prepare_second_pass);
            prepared_candidates <= prepare_candidates;
            prepared_size16 <= next_size16;
            prepared_read_x <= next_block_x + prepare_origin_x[8:0] + {5'd0, prepare_quadrant[0], 3'd0};
            prepared_read_row <= next_block_y[6:0] + prepare_origin_y[6:0] + {3'd0, prepare_quadrant[1], 3'd0};
            prepared_source_word <= next_source_base + (next_size16 ? {1'b0, prepare_quadrant[1], 3'd0, prepare_quadrant[0]} : 6'd0);
            check_x_minus <= prepare_origin_x - 16'd1;
            check_x_zero <= prepare_origin_x;
            check_x_plus <= prepare_origin_x + 16'd1;
            check_y_minus <= prepare_origin_y - 16'd1;
            check_y_zero <= prepare_origin_y;
            check_y_plus <= prepare_origin_y + 16'd1;
            check_block_x <= next_block_x;
            check_block_y <= next_block_y;
            check_tile_w8 <= next_tile_w8;
            check_tile_h8 <= next_tile_h8;
        end
    end

    // candidate legality, readiness and areas
    // These flops follow rec_ptr and the written-area map at every edge, stalled or not, so that a readiness
    // stall ends as soon as the pointer moves.
    genvar neighbor;
    generate
        for (neighbor = 0; neighbor < 8; neighbor = neighbor + 1) begin : g_check
            localparam COLUMN = (neighbor == 0 || neighbor == 3 || neighbor == 5) ? 0 : (neighbor == 1 || neighbor == 6) ? 1 : 2;
            localparam ROW = neighbor < 3 ? 0 : neighbor < 5 ? 1 : 2;
            wire        legal;
            wire        ready;
            wire [15:0] areas;
            ibc_vector_check u_check (
                .block_x(check_block_x),
                .block_y(check_block_y),
                .size16(prepared_size16),
                .tile_w8(check_tile_w8),
                .tile_h8(check_tile_h8),
                .dx(COLUMN == 0 ? check_x_minus : COLUMN == 1 ? check_x_zero : check_x_plus),
                .dy(ROW == 0 ? check_y_minus : ROW == 1 ? check_y_zero : check_y_plus),
                .rec_ptr(rec_ptr_q),
                .legal(legal),
                .ready(ready),
                .areas(areas)
            );
            always @(posedge clk) begin
                legal_held[neighbor] <= legal;
                ready_held[neighbor] <= ready;
                area_held[neighbor] <= (areas & ~area_written) == 16'd0;
            end
        end
    endgenerate

    // readiness stall
    // The cause is raised in the two cycles before a pass's first row is issued, and the phase then holds
    // before the issue until the candidates are ready, so no row is read early.
    wire prepared_unready;

    assign prepared_unready = prepared_center_pass ? !seed_ready[{prepared_block, prepared_seed}] : |(prepared_candidates & legal_held & ~ready_held);
    assign cause_ready = prepared_valid && prepared_first_quadrant && phase[2:1] == 2'b11 && prepared_unready;

    // read request
    reg         issue_valid;
    reg  [1:0]  issue_slot;
    reg         issue_second_pass;
    reg         issue_first_quadrant;
    reg         issue_last_quadrant;
    reg         issue_last_of_step;
    reg         issue_size16;
    reg  [8:0]  issue_read_x;
    reg  [6:0]  issue_read_row;
    reg  [5:0]  issue_source_word;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else if (issue_now) begin
            issue_valid <= prepared_valid && !issue_drop;
        end
    end

    always @(posedge pipeline_clk) begin
        if (issue_now) begin
            issue_slot <= prepared_slot;
            issue_second_pass <= prepared_second_pass;
            issue_first_quadrant <= prepared_first_quadrant;
            issue_last_quadrant <= prepared_last_quadrant;
            issue_last_of_step <= prepared_last_of_step;
            issue_size16 <= prepared_size16;
            issue_read_x <= prepared_read_x;
            issue_read_row <= prepared_read_row;
            issue_source_word <= prepared_source_word;
        end else begin
            issue_read_row <= issue_read_row + 7'd1;
            issue_source_word <= issue_source_word + {4'd0, issue_size16, !issue_size16};
        end
    end

    assign window_read_valid = issue_valid;
    assign window_read_x = issue_read_x;
    assign window_read_row = issue_read_row;
    assign source_read_valid = issue_valid;
    assign source_read_word = issue_source_word;

    // lane control, aligned with the window segments
    reg  [9:0] control_delay_1;
    reg  [9:0] control_delay_2;
    reg  [9:0] control_lanes;
    reg        lane_input_valid;
    reg        lane_input_step_end;
    reg  [1:0] lane_input_slot;

    wire [9:0] issue_control;

    assign issue_control = {issue_last_of_step, issue_last_quadrant, issue_first_quadrant, issue_slot, issue_second_pass, phase[2:0], issue_valid};

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            control_delay_1 <= 10'd0;
            control_delay_2 <= 10'd0;
            control_lanes <= 10'd0;
            lane_input_valid <= 1'b0;
            lane_input_step_end <= 1'b0;
        end else begin
            control_delay_1 <= issue_control;
            control_delay_2 <= control_delay_1;
            control_lanes <= control_delay_2;
            lane_input_valid <= control_lanes[0];
            lane_input_step_end <= control_lanes[0] && control_lanes[3:1] == 3'd7 && control_lanes[9];
        end
    end

    always @(posedge pipeline_clk) begin
        lane_input_slot <= control_lanes[6:5];
    end

    assign lane_control = control_lanes[8:0];

    // penalty of each lane's candidate
    wire        rate_start;
    wire [1:0]  rate_slot;
    wire [1:0]  rate_block;
    wire [LANES*15-1:0] penalty;

    assign rate_start = control_lanes[0] && control_lanes[3:1] == 3'd7 && control_lanes[8];
    assign rate_slot = control_lanes[6:5];
    assign rate_block = slot_block_padded[rate_slot * 2 +: 2];

    ibc_step_rate #(
        .LANES(LANES)
    ) u_rate (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .stall(stall),
        .start(rate_start),
        .center_x(slot_center_x_padded[rate_slot * 16 +: 16]),
        .center_y(slot_center_y_padded[rate_slot * 16 +: 16]),
        .center_pass(slot_center_pass_padded[rate_slot]),
        .second_pass(slot_second_pass_padded[rate_slot]),
        .predicted_x(block_record[rate_block * RECORD + FIELD_PREDICTED_X +: 16]),
        .predicted_y(block_record[rate_block * RECORD + FIELD_PREDICTED_Y +: 16]),
        .lambda(block_record[rate_block * RECORD + FIELD_LAMBDA +: 16]),
        .penalty(penalty)
    );

    // cost and compare
    wire [1:0]       lane_slot;
    wire [7:0]       lane_slot_mask;
    wire [LANES-1:0] lane_mask;

    assign lane_slot = lane_satd_slot[1:0];
    assign lane_slot_mask = slot_mask_padded[lane_slot * 8 +: 8];
    assign lane_mask = (LANES == 4 && slot_second_pass_padded[lane_slot]) ? lane_slot_mask[7:8-LANES] : lane_slot_mask[LANES-1:0];

    ibc_step_compare #(
        .LANES(LANES)
    ) u_compare (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .stall(stall),
        .lane_satd(lane_satd),
        .lane_satd_valid(lane_satd_valid),
        .lane_slot(lane_slot),
        .lane_mask(lane_mask),
        .penalty(penalty),
        .center_cost(slot_center_cost_padded[compare_slot * 23 +: 23]),
        .second_pass(slot_second_pass_padded[compare_slot]),
        .pass_best_found(pass_best_found),
        .pass_best_cost(pass_best_cost),
        .pass_best_index(pass_best_index),
        .compare_slot(compare_slot),
        .decision_valid(decision_valid),
        .decision_slot(decision_slot),
        .decision_found(decision_found),
        .decision_beats_center(decision_beats_center),
        .decision_cost(decision_cost),
        .decision_index(decision_index)
    );

    // result queue and mode decision link
    ibc_step_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(push),
        .push_data(push_data),
        .md_ready(md_ready),
        .md_valid(md_valid),
        .md_data(md_data),
        .nearly_full(cause_queue)
    );

    // step turnaround
    // Counted per slot in unstalled edges, from the edge that loads the last row of a step into the lane input
    // registers to the edge at which the macros take the first row of the seed's next step.
    reg  [2:0]  turnaround_running;
    reg  [23:0] turnaround_count;
    reg  [7:0]  turnaround_max;

    wire [3:0]  turnaround_running_padded;
    wire [31:0] turnaround_count_padded;

    assign turnaround_running_padded = {turnaround_running[0], turnaround_running};
    assign turnaround_count_padded = {turnaround_count[7:0], turnaround_count};

    wire        turnaround_capture;
    wire [7:0]  turnaround_measured;

    assign turnaround_capture = issue_valid && phase[2:0] == 3'd0 && turnaround_running_padded[issue_slot];
    assign turnaround_measured = turnaround_count_padded[issue_slot * 8 +: 8] == 8'hff ? 8'hff : turnaround_count_padded[issue_slot * 8 +: 8] + 8'd1;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_turnaround
            wire start;
            wire stop;
            assign start = lane_input_step_end && lane_input_slot == slot;
            assign stop = (update_now && next_slot == slot && seed_ends) || (turnaround_capture && issue_slot == slot);
            always @(posedge pipeline_clk) begin
                if (!rst_n) begin
                    turnaround_running[slot] <= 1'b0;
                end else if (start) begin
                    turnaround_running[slot] <= 1'b1;
                end else if (stop) begin
                    turnaround_running[slot] <= 1'b0;
                end
            end
            always @(posedge pipeline_clk) begin
                if (start) begin
                    turnaround_count[slot * 8 +: 8] <= 8'd1;
                end else if (turnaround_running[slot] && turnaround_count[slot * 8 +: 8] != 8'hff) begin
                    turnaround_count[slot * 8 +: 8] <= turnaround_count[slot * 8 +: 8] + 8'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || cfg_clear) begin
            turnaround_max <= 8'd0;
        end else if (turnaround_capture && !stall && turnaround_measured > turnaround_max) begin
            turnaround_max <= turnaround_measured;
        end
    end

    assign max_turnaround = turnaround_max;

    // schedule checks
    // The checks start after the first synchronized reset, since the state before it is arbitrary.
    integer lane_index;
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n && turnaround_capture && !stall) begin
            assert (turnaround_measured <= 8'd14);
        end
        if (checks_armed && rst_n && !stall && update_pass_ends) begin
            assert (decision_valid && decision_slot == next_slot);
        end
        if (checks_armed && rst_n && !stall && seed_costed) begin
            assert (decision_found);
        end
        if (checks_armed && rst_n && lane_satd_valid[0]) begin
            for (lane_index = 1; lane_index < LANES; lane_index = lane_index + 1) begin
                assert (lane_satd_valid[lane_index] && lane_satd_slot[lane_index * 2 +: 2] == lane_slot);
            end
        end
    end

    // counters
    reg [31:0] lane_busy_count;
    reg [31:0] work_count;
    reg [31:0] stall_count;
    reg [31:0] done_count;

    always @(posedge clk) begin
        if (!rst_n || cfg_clear) begin
            lane_busy_count <= 32'd0;
            work_count <= 32'd0;
            stall_count <= 32'd0;
            done_count <= 32'd0;
        end else begin
            if (!stall && lane_input_valid) begin
                lane_busy_count <= lane_busy_count + 32'd1;
            end
            if (!stall && block_valid != 4'd0) begin
                work_count <= work_count + 32'd1;
            end
            if (stall) begin
                stall_count <= stall_count + 32'd1;
            end
            if (push) begin
                done_count <= done_count + 32'd1;
            end
        end
    end

    assign lane_busy = lane_busy_count;
    assign work_cycles = work_count;
    assign stall_cycles = stall_count;
    assign blocks_done = done_count;

endmodule
