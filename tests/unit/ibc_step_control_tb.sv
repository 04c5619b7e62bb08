`timescale 1ns / 1ps

module ibc_step_control_tb;

    parameter LANES = 8;
    parameter BLOCKS = 160;

    localparam RECORD = 100;
    localparam MAX_SEEDS = BLOCKS * 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = !clk;

    // design under test and its stall control
    reg  [3:0]          block_valid;
    reg  [399:0]        block_record;
    reg  [511:0]        block_seeds;
    reg  [15:0]         seed_legal;
    reg  [15:0]         seed_ready;
    reg  [3:0]          slot_loaded;
    reg  [23:0]         source_base;
    reg  [15:0]         area_written;
    reg  [7:0]          rec_ptr_q;
    reg  [LANES*22-1:0] lane_satd;
    reg  [LANES-1:0]    lane_satd_valid;
    reg  [LANES*2-1:0]  lane_satd_slot;
    reg                 md_ready;
    reg                 cfg_clear;
    reg                 cause_collision;

    wire                block_release;
    wire                window_read_valid;
    wire [8:0]          window_read_x;
    wire [6:0]          window_read_row;
    wire                source_read_valid;
    wire [5:0]          source_read_word;
    wire [8:0]          lane_control;
    wire                cause_ready;
    wire                cause_queue;
    wire                md_valid;
    wire [63:0]         md_data;
    wire [7:0]          max_turnaround;
    wire [31:0]         lane_busy;
    wire [31:0]         work_cycles;
    wire [31:0]         stall_cycles;
    wire [31:0]         blocks_done;
    wire                stall;

    ibc_step_control #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .stall(stall),
        .block_valid(block_valid),
        .block_record(block_record),
        .block_seeds(block_seeds),
        .seed_legal(seed_legal),
        .seed_ready(seed_ready),
        .slot_loaded(slot_loaded),
        .source_base(source_base),
        .area_written(area_written),
        .rec_ptr_q(rec_ptr_q),
        .lane_satd(lane_satd),
        .lane_satd_valid(lane_satd_valid),
        .lane_satd_slot(lane_satd_slot),
        .md_ready(md_ready),
        .cfg_clear(cfg_clear),
        .block_release(block_release),
        .window_read_valid(window_read_valid),
        .window_read_x(window_read_x),
        .window_read_row(window_read_row),
        .source_read_valid(source_read_valid),
        .source_read_word(source_read_word),
        .lane_control(lane_control),
        .cause_ready(cause_ready),
        .cause_queue(cause_queue),
        .md_valid(md_valid),
        .md_data(md_data),
        .max_turnaround(max_turnaround),
        .lane_busy(lane_busy),
        .work_cycles(work_cycles),
        .stall_cycles(stall_cycles),
        .blocks_done(blocks_done)
    );

    ibc_stall_control u_stall (
        .clk(clk),
        .rst_n(rst_n),
        .cause_ready(cause_ready),
        .cause_collision(cause_collision),
        .cause_queue(cause_queue),
        .stall(stall)
    );

    // test blocks
    int block_x [BLOCKS];
    int block_y [BLOCKS];
    int block_size16 [BLOCKS];
    int block_count [BLOCKS];
    int block_tag [BLOCKS];
    int block_pdx [BLOCKS];
    int block_pdy [BLOCKS];
    int block_lambda [BLOCKS];
    int block_limit [BLOCKS];
    int block_tile_w8 [BLOCKS];
    int block_tile_h8 [BLOCKS];
    int block_target_x [BLOCKS];
    int block_target_y [BLOCKS];
    int block_scale [BLOCKS];
    int block_noise [BLOCKS];
    int seed_x [BLOCKS][4];
    int seed_y [BLOCKS][4];
    int seed_is_legal [BLOCKS][4];

    int unmarked_areas;

    // reference results
    int expected_has [BLOCKS];
    int expected_x [BLOCKS];
    int expected_y [BLOCKS];
    int expected_cost [BLOCKS];

    // seeds that take units, in the order they start
    int plan_block [MAX_SEEDS];
    int plan_center_x [MAX_SEEDS];
    int plan_center_y [MAX_SEEDS];
    int plan_steps [MAX_SEEDS];
    int plan_step_x [MAX_SEEDS][16];
    int plan_step_y [MAX_SEEDS][16];
    int plan_total;

    int errors = 0;
    int count_steps = 0;
    int count_masked = 0;
    int count_dropped = 0;
    int count_limit = 0;
    int count_ties = 0;

    function automatic int absolute(input int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int floor_div64(input int value);
        return value >= 0 ? value / 64 : -((-value + 63) / 64);
    endfunction

    function automatic int legal_vector(input int b, input int dx, input int dy);
        int n;
        int x0;
        int y0;
        int x1;
        int y1;
        int ar;
        int ac;
        int sr;
        int sc;
        int w;
        n = block_size16[b] ? 16 : 8;
        x0 = block_x[b] + dx;
        y0 = block_y[b] + dy;
        x1 = x0 + n - 1;
        y1 = y0 + n - 1;
        ar = block_y[b] / 64;
        ac = block_x[b] / 64;
        sr = floor_div64(y1);
        sc = floor_div64(x1);
        w = (block_tile_w8[b] + 7) / 8;
        if (x0 < 0 || y0 < 0 || x1 >= 8 * block_tile_w8[b] || y1 >= 8 * block_tile_h8[b]) begin
            return 0;
        end
        if (x1 > 511 || floor_div64(y0) < ar - 1) begin
            return 0;
        end
        if (!(sr * w + sc < ar * w + ac - 4)) begin
            return 0;
        end
        if (!(sr <= ar && sc < ac - 4 + 5 * (ar - sr))) begin
            return 0;
        end
        return 1;
    endfunction

    function automatic int superblock_index(input int b, input int dx, input int dy);
        int n;
        int w;
        n = block_size16[b] ? 16 : 8;
        w = (block_tile_w8[b] + 7) / 8;
        return (((block_y[b] + dy + n - 1) / 64) * w + (block_x[b] + dx + n - 1) / 64) % 256;
    endfunction

    function automatic int ready_vector(input int b, input int dx, input int dy, input int pointer);
        return ((pointer - superblock_index(b, dx, dy) - 1) & 255) < 128;
    endfunction

    function automatic int touches_unmarked(input int b, input int dx, input int dy);
        int n;
        int corner_x;
        int corner_y;
        int area;
        int hit;
        n = block_size16[b] ? 16 : 8;
        hit = 0;
        for (int corner = 0; corner < 4; corner++) begin
            corner_x = block_x[b] + dx + ((corner & 1) ? n - 1 : 0);
            corner_y = block_y[b] + dy + ((corner & 2) ? n - 1 : 0);
            area = (((corner_y >> 6) & 1) << 3) | ((corner_x >> 6) & 7);
            if ((unmarked_areas >> area) & 1) begin
                hit = 1;
            end
        end
        return hit;
    endfunction

    function automatic int rate(input int difference);
        int magnitude;
        int top;
        magnitude = absolute(difference);
        if (magnitude == 0) begin
            return 1;
        end
        top = 0;
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
            if ((magnitude >> bit_index) & 1) begin
                top = bit_index;
            end
        end
        return 2 * top + 3;
    endfunction

    function automatic int satd_of(input int b, input int dx, input int dy);
        int value;
        value = block_scale[b] * (absolute(dx - block_target_x[b]) + absolute(dy - block_target_y[b]));
        value = value + (((dx * 5 + dy * 3 + b) & 3) * block_noise[b]);
        if (value > 4194303) begin
            value = 4194303;
        end
        return value;
    endfunction

    function automatic int cost_of(input int b, input int dx, input int dy);
        longint product;
        product = longint'(block_lambda[b]) * longint'(rate(dx - block_pdx[b]) + rate(dy - block_pdy[b]));
        return satd_of(b, dx, dy) + int'(product >>> 8);
    endfunction

    function automatic int offset_x(input int neighbor);
        return (neighbor == 0 || neighbor == 3 || neighbor == 5) ? -1 : (neighbor == 1 || neighbor == 6) ? 0 : 1;
    endfunction

    function automatic int offset_y(input int neighbor);
        return neighbor < 3 ? -1 : neighbor < 5 ? 0 : 1;
    endfunction

    // reference refinement
    task automatic refine_block(input int b);
        int best_has;
        int best_cost;
        int best_x;
        int best_y;
        int center_x;
        int center_y;
        int center_cost;
        int steps;
        int winner;
        int winner_cost;
        int candidate_x;
        int candidate_y;
        int candidate_cost;
        int id;
        best_has = 0;
        best_cost = 0;
        best_x = 0;
        best_y = 0;
        for (int seed = 0; seed < block_count[b]; seed++) begin
            if (!seed_is_legal[b][seed]) begin
                continue;
            end
            if (touches_unmarked(b, seed_x[b][seed], seed_y[b][seed])) begin
                count_dropped++;
                continue;
            end
            id = plan_total;
            plan_total++;
            plan_block[id] = b;
            center_x = seed_x[b][seed];
            center_y = seed_y[b][seed];
            plan_center_x[id] = center_x;
            plan_center_y[id] = center_y;
            center_cost = cost_of(b, center_x, center_y);
            steps = 0;
            plan_steps[id] = 0;
            while (steps < block_limit[b]) begin
                plan_step_x[id][plan_steps[id]] = center_x;
                plan_step_y[id][plan_steps[id]] = center_y;
                plan_steps[id]++;
                winner = -1;
                winner_cost = 0;
                for (int neighbor = 0; neighbor < 8; neighbor++) begin
                    candidate_x = center_x + offset_x(neighbor);
                    candidate_y = center_y + offset_y(neighbor);
                    if (!legal_vector(b, candidate_x, candidate_y) || touches_unmarked(b, candidate_x, candidate_y)) begin
                        count_masked++;
                        continue;
                    end
                    candidate_cost = cost_of(b, candidate_x, candidate_y);
                    if (winner >= 0 && candidate_cost == winner_cost) begin
                        count_ties++;
                    end
                    if (winner < 0 || candidate_cost < winner_cost) begin
                        winner = neighbor;
                        winner_cost = candidate_cost;
                    end
                end
                if (winner < 0 || winner_cost >= center_cost) begin
                    break;
                end
                center_x = center_x + offset_x(winner);
                center_y = center_y + offset_y(winner);
                center_cost = winner_cost;
                steps++;
                count_steps++;
                if (steps == block_limit[b]) begin
                    count_limit++;
                end
            end
            if (!best_has || center_cost < best_cost) begin
                best_has = 1;
                best_cost = center_cost;
                best_x = center_x;
                best_y = center_y;
            end
        end
        expected_has[b] = best_has;
        expected_cost[b] = best_cost;
        expected_x[b] = best_x;
        expected_y[b] = best_y;
    endtask

    // block generation
    int random_state;

    function automatic int random_below(input int limit);
        random_state = random_state * 1103515245 + 12345;
        return ((random_state >>> 8) & 32'h7fffff) % limit;
    endfunction

    task automatic make_block(input int b);
        int n;
        int ar;
        int ac;
        int kind;
        int same_vector;
        block_size16[b] = random_below(2);
        n = block_size16[b] ? 16 : 8;
        block_tile_w8[b] = random_below(4) == 0 ? 40 + random_below(24) : 64;
        block_tile_h8[b] = random_below(6) == 0 ? 20 + random_below(4) : 512;
        ar = 1 + random_below(2);
        block_y[b] = ar * 64 + random_below(64 / n) * n;
        block_x[b] = random_below(8 * block_tile_w8[b] / n) * n;
        ac = block_x[b] / 64;
        block_count[b] = random_below(6);
        if (block_count[b] > 4) begin
            block_count[b] = 4;
        end
        block_tag[b] = b % 64;
        block_lambda[b] = random_below(3) == 0 ? 0 : random_below(4) == 0 ? 65535 : random_below(2000);
        block_limit[b] = random_below(5) == 0 ? 0 : random_below(4) == 0 ? 15 : 1 + random_below(8);
        block_scale[b] = random_below(8) == 0 ? 20000 + random_below(20000) : 1 + random_below(300);
        block_noise[b] = random_below(3) == 0 ? 0 : random_below(200);
        same_vector = random_below(8) == 0;
        for (int seed = 0; seed < 4; seed++) begin
            kind = random_below(8);
            if (kind < 5) begin
                seed_y[b][seed] = (ar - 1) * 64 + random_below(64 - n + 1) - block_y[b];
                seed_x[b][seed] = random_below(ac * 64 + 64 - n + 1) - block_x[b];
            end else if (kind < 7) begin
                seed_y[b][seed] = ar * 64 - block_y[b] + random_below(64 - n + 1);
                seed_x[b][seed] = random_below(256) - block_x[b];
            end else begin
                seed_y[b][seed] = random_below(400) - 200;
                seed_x[b][seed] = random_below(1200) - 600;
            end
            if (same_vector && seed > 0) begin
                seed_x[b][seed] = seed_x[b][0];
                seed_y[b][seed] = seed_y[b][0];
            end
            seed_is_legal[b][seed] = seed < block_count[b] && legal_vector(b, seed_x[b][seed], seed_y[b][seed]);
        end
        block_target_x[b] = seed_x[b][random_below(4)] + random_below(21) - 10;
        block_target_y[b] = seed_y[b][random_below(4)] + random_below(21) - 10;
        block_pdx[b] = seed_x[b][random_below(4)] + random_below(9) - 4;
        block_pdy[b] = seed_y[b][random_below(4)] + random_below(9) - 4;
        if (ac < 1) begin
            block_pdx[b] = block_pdx[b] + 300;
        end
    endtask

    // block table, source store and readiness
    int fill_next;
    int fill_entry;
    int oldest_entry;
    int entry_block [4];
    int entry_used [4];
    int entry_delay [4];
    int entry_allocated [4];
    int entry_load_delay [4];
    int allocate_entry;
    int validate_entry;
    int validate_next;
    int write_word;
    int free_words;
    int results_seen;
    int releases_since_clear;
    int pointer_target;

    function automatic int block_words(input int b);
        return block_size16[b] ? 32 : 8;
    endfunction

    // lane model
    // The lanes are replaced by a cost function of each lane's candidate, delivered five unstalled edges after
    // the unit's last row enters the lane input registers, as the lanes do.
    int request_valid [3];
    int request_x [3];
    int request_row [3];
    int request_word [3];
    int request_edge [3];
    int unit_block;
    int unit_origin_x;
    int unit_origin_y;
    int unit_capture_edge;
    int pipe_valid [6];
    int pipe_slot [6];
    int pipe_satd [6][8];
    longint tick;

    // schedule tracker per slot
    int slot_seed [3];
    int slot_unit [3];
    int slot_units [3];
    int slot_step_end_edge [3];
    int slot_after_step_end [3];
    int next_plan;
    int turnaround_worst;
    int turnaround_seen;
    int idle_cycles;

    function automatic int units_per_pass(input int b);
        return block_size16[b] ? 4 : 1;
    endfunction

    function automatic int units_of_seed(input int id);
        int b;
        b = plan_block[id];
        return units_per_pass(b) * (1 + plan_steps[id] * (LANES == 4 ? 2 : 1));
    endfunction

    task automatic expected_unit(input int id, input int unit, output int origin_x, output int origin_y,
                                 output int quadrant, output int second_pass, output int step_end);
        int per_pass;
        int per_step;
        int step;
        int place;
        per_pass = units_per_pass(plan_block[id]);
        per_step = per_pass * (LANES == 4 ? 2 : 1);
        if (unit < per_pass) begin
            origin_x = plan_center_x[id] + 1;
            origin_y = plan_center_y[id] + 1;
            quadrant = unit;
            second_pass = 0;
            step_end = unit == per_pass - 1;
        end else begin
            step = (unit - per_pass) / per_step;
            place = (unit - per_pass) % per_step;
            origin_x = plan_step_x[id][step];
            origin_y = plan_step_y[id][step];
            quadrant = place % per_pass;
            second_pass = place / per_pass;
            step_end = place == per_step - 1;
        end
    endtask

    function automatic int entry_of_word(input int word);
        for (int entry = 0; entry < 4; entry++) begin
            if (entry_used[entry] && entry_allocated[entry] && ((word - source_base[entry * 6 +: 6]) & 63) < block_words(entry_block[entry])) begin
                return entry;
            end
        end
        return -1;
    endfunction

    initial begin
        int pointer_wait;
        int origin_x;
        int origin_y;
        int quadrant;
        int second_pass;
        int step_end;
        int entry;
        int word_offset;
        int observed_quadrant;
        int row_index;
        int lane_second;
        int lane_neighbor;
        int expected_field;
        int cleared;
        int seed_cost;
        longint result;
        logic sampled_md_valid;
        logic [63:0] sampled_md_data;
        logic sampled_release;
        logic sampled_stall;
        logic [8:0] sampled_lane_control;
        logic sampled_read_valid;
        logic [8:0] sampled_read_x;
        logic [6:0] sampled_read_row;
        logic [5:0] sampled_read_word;

        if (!$value$plusargs("seed=%d", random_state)) begin
            random_state = 1;
        end
        unmarked_areas = 16'h0020 << random_below(2);
        plan_total = 0;
        for (int b = 0; b < BLOCKS; b++) begin
            make_block(b);
            refine_block(b);
        end

        block_valid = 4'd0;
        block_record = '0;
        block_seeds = '0;
        seed_legal = 16'd0;
        seed_ready = 16'd0;
        slot_loaded = 4'd0;
        source_base = 24'd0;
        area_written = ~unmarked_areas[15:0];
        rec_ptr_q = 8'd0;
        lane_satd = '0;
        lane_satd_valid = '0;
        lane_satd_slot = '0;
        md_ready = 1'b0;
        cfg_clear = 1'b0;
        cause_collision = 1'b0;
        fill_next = 0;
        fill_entry = 0;
        oldest_entry = 0;
        allocate_entry = 0;
        validate_entry = 0;
        validate_next = 0;
        write_word = 0;
        free_words = 64;
        results_seen = 0;
        releases_since_clear = 0;
        pointer_target = 40;
        pointer_wait = 0;
        next_plan = 0;
        turnaround_worst = 0;
        turnaround_seen = 0;
        idle_cycles = 0;
        tick = 0;
        cleared = 0;
        unit_block = 0;
        unit_origin_x = 0;
        unit_origin_y = 0;
        unit_capture_edge = 0;
        for (int entry_index = 0; entry_index < 4; entry_index++) begin
            entry_used[entry_index] = 0;
            entry_allocated[entry_index] = 0;
            entry_block[entry_index] = 0;
            entry_delay[entry_index] = 0;
            entry_load_delay[entry_index] = 0;
        end
        for (int slot = 0; slot < 3; slot++) begin
            slot_seed[slot] = -1;
            slot_unit[slot] = 0;
            slot_units[slot] = 0;
            slot_after_step_end[slot] = 0;
            slot_step_end_edge[slot] = 0;
        end
        for (int stage = 0; stage < 6; stage++) begin
            pipe_valid[stage] = 0;
            pipe_slot[stage] = 0;
        end
        for (int stage = 0; stage < 3; stage++) begin
            request_valid[stage] = 0;
        end

        repeat (5) @(posedge clk);
        #0.1;
        rst_n = 1'b1;

        while (results_seen < BLOCKS) begin
            // Outputs are sampled at the falling edge, and the bench drives its inputs 0.1 ns after the rising
            // edge, because Verilator lets a value driven by an initial block at the edge reach gated flops.
            @(negedge clk);
            sampled_md_valid = md_valid;
            sampled_md_data = md_data;
            sampled_release = block_release;
            sampled_stall = stall;
            sampled_lane_control = lane_control;
            sampled_read_valid = window_read_valid;
            sampled_read_x = window_read_x;
            sampled_read_row = window_read_row;
            sampled_read_word = source_read_word;
            @(posedge clk);
            #0.1;

            // mode decision link
            if (sampled_md_valid && md_ready) begin
                result = sampled_md_data;
                expected_field = results_seen;
                if (result[63:58] != block_tag[expected_field] % 64 || result[57] != block_size16[expected_field] || result[56] != expected_has[expected_field]) begin
                    $display("block %0d: tag, size or vector flag %h wrong", expected_field, result);
                    errors++;
                end else if (expected_has[expected_field] && (result[15:0] != 16'(expected_x[expected_field]) || result[31:16] != 16'(expected_y[expected_field]) || result[55:32] != 24'(expected_cost[expected_field]))) begin
                    $display("block %0d: got (%0d, %0d) cost %0d, expected (%0d, %0d) cost %0d", expected_field, $signed(result[15:0]), $signed(result[31:16]), result[55:32], expected_x[expected_field], expected_y[expected_field], expected_cost[expected_field]);
                    errors++;
                end else if (!expected_has[expected_field] && (result[15:0] != 16'd0 || result[31:16] != 16'd0 || result[55:32] != 24'hffffff)) begin
                    $display("block %0d: result without a vector %h wrong", expected_field, result);
                    errors++;
                end
                results_seen++;
                idle_cycles = 0;
            end

            // release of the oldest entry
            if (sampled_release) begin
                if (!entry_used[oldest_entry] || !block_valid[oldest_entry] || !slot_loaded[oldest_entry]) begin
                    $display("release of entry %0d that is not ready", oldest_entry);
                    errors++;
                end
                entry_used[oldest_entry] = 0;
                free_words = free_words + block_words(entry_block[oldest_entry]);
                block_valid[oldest_entry] <= 1'b0;
                slot_loaded[oldest_entry] <= 1'b0;
                entry_allocated[oldest_entry] = 0;
                oldest_entry = (oldest_entry + 1) % 4;
                releases_since_clear++;
            end

            // block table filled in order
            if (!entry_used[fill_entry] && fill_next < BLOCKS) begin
                entry_used[fill_entry] = 1;
                entry_block[fill_entry] = fill_next;
                entry_delay[fill_entry] = 3 + random_below(12);
                block_record[fill_entry * RECORD +: RECORD] <= {10'(block_tile_h8[fill_next]), 7'(block_tile_w8[fill_next]), 4'(block_limit[fill_next]), 16'(block_lambda[fill_next]), 16'(block_pdy[fill_next]), 16'(block_pdx[fill_next]), 6'(block_tag[fill_next]), 3'(block_count[fill_next]), 1'(block_size16[fill_next]), 12'(block_y[fill_next]), 9'(block_x[fill_next])};
                for (int seed = 0; seed < 4; seed++) begin
                    block_seeds[(fill_entry * 4 + seed) * 32 +: 32] <= {16'(seed_y[fill_next][seed]), 16'(seed_x[fill_next][seed])};
                    seed_legal[fill_entry * 4 + seed] <= 1'(seed_is_legal[fill_next][seed]);
                end
                fill_next++;
                fill_entry = (fill_entry + 1) % 4;
            end
            // entries valid in block order
            if (entry_used[validate_entry] && entry_block[validate_entry] == validate_next) begin
                if (entry_delay[validate_entry] == 0) begin
                    block_valid[validate_entry] <= 1'b1;
                    validate_next++;
                    validate_entry = (validate_entry + 1) % 4;
                end else begin
                    entry_delay[validate_entry]--;
                end
            end

            // source words allocated in block order and loaded later
            if (entry_used[allocate_entry] && !entry_allocated[allocate_entry] && free_words >= block_words(entry_block[allocate_entry])) begin
                entry_allocated[allocate_entry] = 1;
                entry_load_delay[allocate_entry] = 4 + random_below(40);
                source_base[allocate_entry * 6 +: 6] <= 6'(write_word);
                write_word = (write_word + block_words(entry_block[allocate_entry])) % 64;
                free_words = free_words - block_words(entry_block[allocate_entry]);
                allocate_entry = (allocate_entry + 1) % 4;
            end
            for (int entry_index = 0; entry_index < 4; entry_index++) begin
                if (entry_allocated[entry_index] && !slot_loaded[entry_index]) begin
                    if (entry_load_delay[entry_index] == 0) begin
                        slot_loaded[entry_index] <= 1'b1;
                    end else begin
                        entry_load_delay[entry_index]--;
                    end
                end
            end

            // reconstruction pointer, now and then dropped behind to raise readiness stalls
            if (pointer_wait > 0) begin
                pointer_wait--;
            end else if (rec_ptr_q != 8'(pointer_target)) begin
                rec_ptr_q <= rec_ptr_q + 8'd1;
                pointer_wait = random_below(6);
            end else if (random_below(400) == 0) begin
                rec_ptr_q <= 8'(random_below(20));
            end
            for (int entry_index = 0; entry_index < 4; entry_index++) begin
                for (int seed = 0; seed < 4; seed++) begin
                    seed_ready[entry_index * 4 + seed] <= 1'(ready_vector(entry_block[entry_index], seed_x[entry_block[entry_index]][seed], seed_y[entry_block[entry_index]][seed], rec_ptr_q));
                end
            end

            // other stall causes and the counter clear
            cause_collision <= random_below(40) == 0;
            md_ready <= random_below(10) < 7;
            if (cfg_clear) begin
                releases_since_clear = 0;
            end
            cfg_clear <= 1'b0;
            if (!cleared && results_seen == BLOCKS / 2) begin
                cfg_clear <= 1'b1;
                cleared = 1;
            end

            // read requests, lane control and lane results on an unstalled edge
            if (!sampled_stall) begin
                tick++;

                for (int stage = 5; stage > 0; stage--) begin
                    pipe_valid[stage] = pipe_valid[stage - 1];
                    pipe_slot[stage] = pipe_slot[stage - 1];
                    for (int lane = 0; lane < 8; lane++) begin
                        pipe_satd[stage][lane] = pipe_satd[stage - 1][lane];
                    end
                end
                pipe_valid[0] = 0;

                if (sampled_lane_control[0]) begin
                    row_index = sampled_lane_control[3:1];
                    if (!request_valid[2]) begin
                        $display("lane control without a read request");
                        errors++;
                    end
                    if (row_index == 0) begin
                        entry = entry_of_word(request_word[2]);
                        if (entry < 0) begin
                            $display("source word %0d belongs to no block", request_word[2]);
                            errors++;
                            entry = 0;
                        end
                        unit_block = entry_block[entry];
                        word_offset = (request_word[2] - source_base[entry * 6 +: 6]) & 63;
                        observed_quadrant = block_size16[unit_block] ? ((word_offset >> 4) << 1) | (word_offset & 1) : 0;
                        unit_origin_x = (request_x[2] - block_x[unit_block] - 8 * (observed_quadrant & 1)) & 511;
                        if (unit_origin_x >= 256) begin
                            unit_origin_x = unit_origin_x - 512;
                        end
                        unit_origin_y = (request_row[2] - block_y[unit_block] - 8 * (observed_quadrant >> 1)) & 127;
                        if (unit_origin_y >= 64) begin
                            unit_origin_y = unit_origin_y - 128;
                        end
                        unit_capture_edge = request_edge[2];

                        if (slot_unit[sampled_lane_control[6:5]] == slot_units[sampled_lane_control[6:5]]) begin
                            if (next_plan >= plan_total) begin
                                $display("unit for slot %0d with no seed left to start", sampled_lane_control[6:5]);
                                errors++;
                            end
                            slot_seed[sampled_lane_control[6:5]] = next_plan;
                            slot_unit[sampled_lane_control[6:5]] = 0;
                            slot_units[sampled_lane_control[6:5]] = units_of_seed(next_plan);
                            slot_after_step_end[sampled_lane_control[6:5]] = 0;
                            next_plan++;
                        end
                        expected_unit(slot_seed[sampled_lane_control[6:5]], slot_unit[sampled_lane_control[6:5]], origin_x, origin_y, quadrant, second_pass, step_end);
                        if (unit_block != plan_block[slot_seed[sampled_lane_control[6:5]]] || ((unit_origin_x - origin_x) & 511) != 0 || ((unit_origin_y - origin_y) & 127) != 0 || observed_quadrant != quadrant || sampled_lane_control[4] != 1'(second_pass) || sampled_lane_control[7] != (quadrant == 0) || sampled_lane_control[8] != (quadrant == units_per_pass(unit_block) - 1)) begin
                            $display("slot %0d unit %0d: block %0d origin (%0d, %0d) quadrant %0d pass %0d, expected block %0d origin (%0d, %0d) quadrant %0d pass %0d", sampled_lane_control[6:5], slot_unit[sampled_lane_control[6:5]], unit_block, unit_origin_x, unit_origin_y, observed_quadrant, sampled_lane_control[4], plan_block[slot_seed[sampled_lane_control[6:5]]], origin_x, origin_y, quadrant, second_pass);
                            errors++;
                        end
                        unit_origin_x = origin_x;
                        unit_origin_y = origin_y;
                        if (slot_after_step_end[sampled_lane_control[6:5]]) begin
                            turnaround_seen = 1;
                            if (unit_capture_edge - slot_step_end_edge[sampled_lane_control[6:5]] > turnaround_worst) begin
                                turnaround_worst = unit_capture_edge - slot_step_end_edge[sampled_lane_control[6:5]];
                            end
                        end
                    end

                    if (row_index == 7) begin
                        expected_unit(slot_seed[sampled_lane_control[6:5]], slot_unit[sampled_lane_control[6:5]], origin_x, origin_y, quadrant, second_pass, step_end);
                        slot_after_step_end[sampled_lane_control[6:5]] = step_end;
                        slot_step_end_edge[sampled_lane_control[6:5]] = int'(tick);
                        slot_unit[sampled_lane_control[6:5]]++;
                        if (sampled_lane_control[8]) begin
                            pipe_valid[0] = 1;
                            pipe_slot[0] = sampled_lane_control[6:5];
                            for (int lane = 0; lane < LANES; lane++) begin
                                lane_neighbor = lane + (sampled_lane_control[4] ? 4 : 0);
                                pipe_satd[0][lane] = satd_of(unit_block, unit_origin_x + offset_x(lane_neighbor), unit_origin_y + offset_y(lane_neighbor));
                            end
                        end
                    end
                end

                for (int stage = 2; stage > 0; stage--) begin
                    request_valid[stage] = request_valid[stage - 1];
                    request_x[stage] = request_x[stage - 1];
                    request_row[stage] = request_row[stage - 1];
                    request_word[stage] = request_word[stage - 1];
                    request_edge[stage] = request_edge[stage - 1];
                end
                request_valid[0] = sampled_read_valid;
                request_x[0] = int'(sampled_read_x);
                request_row[0] = int'(sampled_read_row);
                request_word[0] = int'(sampled_read_word);
                request_edge[0] = int'(tick);

                for (int lane = 0; lane < LANES; lane++) begin
                    lane_satd[lane * 22 +: 22] <= 22'(pipe_satd[5][lane]);
                    lane_satd_valid[lane] <= 1'(pipe_valid[5]);
                    lane_satd_slot[lane * 2 +: 2] <= 2'(pipe_slot[5]);
                end
            end

            idle_cycles++;
            if (idle_cycles > 20000) begin
                $display("no result for 20000 cycles, %0d of %0d taken", results_seen, BLOCKS);
                errors++;
                break;
            end
        end

        repeat (40) @(posedge clk);
        if (next_plan != plan_total) begin
            $display("%0d of %0d seeds started", next_plan, plan_total);
            errors++;
        end
        if (!turnaround_seen || turnaround_worst > 14) begin
            $display("step turnaround %0d at the ports", turnaround_worst);
            errors++;
        end
        if (max_turnaround != 8'(turnaround_worst)) begin
            $display("MAX_TURNAROUND %0d, ports show %0d", max_turnaround, turnaround_worst);
            errors++;
        end
        if (blocks_done != 32'(releases_since_clear)) begin
            $display("BLOCKS_DONE %0d after the clear, %0d results pushed", blocks_done, releases_since_clear);
            errors++;
        end
        $display("blocks %0d, seeds refined %0d, dropped %0d, winning steps %0d, ended at the limit %0d, masked neighbors %0d, neighbor ties %0d", BLOCKS, plan_total, count_dropped, count_steps, count_limit, count_masked, count_ties);
        $display("lane_busy %0d work_cycles %0d stall_cycles %0d since the clear", lane_busy, work_cycles, stall_cycles);
        $display("FIGURE turnaround_cycles %0d", turnaround_worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
