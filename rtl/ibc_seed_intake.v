module ibc_seed_intake (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         seed_valid,
    output wire         seed_ready,
    input  wire [63:0]  seed_data,
    input  wire [7:0]   rec_ptr,
    input  wire         cfg_valid,
    input  wire [15:0]  cfg_lambda,
    input  wire [3:0]   cfg_step_limit,
    input  wire [6:0]   cfg_tile_w8,
    input  wire [9:0]   cfg_tile_h8,
    output reg  [7:0]   rec_ptr_q,
    output wire [3:0]   block_valid,
    output wire [399:0] block_record,
    output wire [511:0] block_seeds,
    output wire [15:0]  seed_legal,
    output wire [15:0]  seed_ready_entry,
    input  wire         block_release,
    output wire [3:0]   header_valid,
    output wire [3:0]   header_size16
);

    always @(posedge clk) begin
        rec_ptr_q <= rec_ptr;
    end

    // table entries are filled and released in order
    reg  [1:0] fill_entry;
    reg  [1:0] head_entry;
    reg  [3:0] occupied;
    wire [3:0] release_entry;
    wire [3:0] occupied_kept;
    wire [1:0] next_entry;

    assign release_entry = block_release ? 4'b0001 << head_entry : 4'b0000;
    assign occupied_kept = occupied & ~release_entry;
    assign next_entry = fill_entry + 2'd1;

    always @(posedge clk) begin
        if (!rst_n)
            head_entry <= 2'd0;
        else if (block_release)
            head_entry <= head_entry + 2'd1;
    end

    // link handshake
    // Only a header waits for a free entry, so the two seed transfers of a taken header always go in.
    reg        seed_ready_q;
    reg  [1:0] transfer_phase;
    wire       take;
    wire       ready_if_taken;
    wire       ready_if_idle;

    assign seed_ready = seed_ready_q && rst_n;
    assign take = seed_valid && seed_ready;
    assign ready_if_taken = cfg_valid && (transfer_phase != 2'd2 || !occupied_kept[next_entry]);
    assign ready_if_idle = cfg_valid && (transfer_phase != 2'd0 || !occupied_kept[fill_entry]);

    always @(posedge clk) begin
        if (!rst_n)
            seed_ready_q <= 1'b0;
        else
            seed_ready_q <= take ? ready_if_taken : ready_if_idle;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            transfer_phase <= 2'd0;
            fill_entry <= 2'd0;
        end else if (take) begin
            transfer_phase <= transfer_phase == 2'd2 ? 2'd0 : transfer_phase + 2'd1;
            if (transfer_phase == 2'd2)
                fill_entry <= next_entry;
        end
    end

    // an entry is occupied from its header transfer to its release
    wire [3:0] header_take;

    assign header_take = take && transfer_phase == 2'd0 ? 4'b0001 << fill_entry : 4'b0000;

    always @(posedge clk) begin
        if (!rst_n)
            occupied <= 4'b0000;
        else
            occupied <= occupied_kept | header_take;
    end

    // input register
    reg        in_valid;
    reg  [1:0] in_phase;
    reg  [1:0] in_entry;
    reg [63:0] in_data;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= take;
    end

    always @(posedge clk) begin
        if (take) begin
            in_phase <= transfer_phase;
            in_entry <= fill_entry;
            in_data <= seed_data;
        end
    end

    // header fields, block position aligned to the block size
    wire        in_size16;
    wire [8:0]  in_block_x;
    wire [11:0] in_block_y;
    wire [2:0]  in_count;
    wire [3:0]  in_select;
    wire [3:0]  header_store;
    wire [3:0]  first_seeds_store;
    wire [3:0]  last_seeds_store;

    assign in_size16 = in_data[21];
    assign in_block_x = {in_data[8:4], in_data[3] && !in_size16, 3'b000};
    assign in_block_y = {in_data[20:13], in_data[12] && !in_size16, 3'b000};
    assign in_count = in_data[24] ? 3'd4 : in_data[24:22];
    assign in_select = in_valid ? 4'b0001 << in_entry : 4'b0000;
    assign header_store = in_phase == 2'd0 ? in_select : 4'b0000;
    assign first_seeds_store = in_phase == 2'd1 ? in_select : 4'b0000;
    assign last_seeds_store = in_phase == 2'd2 ? in_select : 4'b0000;

    // seed check, one seed an edge through the single vector check
    reg  [1:0] check_entry;
    reg  [1:0] check_seed;
    reg  [3:0] check_pending;
    wire       check_issue;
    wire       check_last;
    wire [3:0] check_finish;

    assign check_issue = check_pending[check_entry];
    assign check_last = check_seed == 2'd3;
    assign check_finish = check_issue && check_last ? 4'b0001 << check_entry : 4'b0000;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_entry <= 2'd0;
            check_seed <= 2'd0;
        end else if (check_issue) begin
            check_seed <= check_seed + 2'd1;
            if (check_last)
                check_entry <= check_entry + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            check_pending <= 4'b0000;
        else
            check_pending <= (check_pending & ~check_finish) | last_seeds_store;
    end

    // table
    reg [3:0]   entry_header;
    reg [3:0]   entry_size16;
    reg [3:0]   entry_valid;
    reg [3:0]   check_done;
    reg [8:0]   block_x [0:3];
    reg [11:0]  block_y [0:3];
    reg [2:0]   seed_count [0:3];
    reg [5:0]   tag [0:3];
    reg [15:0]  predicted_x [0:3];
    reg [15:0]  predicted_y [0:3];
    reg [15:0]  lambda [0:3];
    reg [3:0]   step_limit [0:3];
    reg [6:0]   tile_w8 [0:3];
    reg [9:0]   tile_h8 [0:3];
    reg [127:0] seeds [0:3];
    reg [3:0]   legal [0:3];
    reg [7:0]   seed_index [0:3][0:3];
    reg [3:0]   ready_q [0:3];

    // check stage a, operands of one seed
    reg         a_valid;
    reg  [1:0]  a_entry;
    reg  [1:0]  a_seed;
    reg         a_present;
    reg  [8:0]  a_block_x;
    reg  [11:0] a_block_y;
    reg         a_size16;
    reg  [6:0]  a_tile_w8;
    reg  [9:0]  a_tile_h8;
    reg  [15:0] a_dx;
    reg  [15:0] a_dy;
    wire [31:0] issue_vector;

    assign issue_vector = seeds[check_entry][{check_seed, 5'd0} +: 32];

    always @(posedge clk) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= check_issue;
    end

    always @(posedge clk) begin
        if (check_issue) begin
            a_entry <= check_entry;
            a_seed <= check_seed;
            a_present <= {1'b0, check_seed} < seed_count[check_entry];
            a_block_x <= block_x[check_entry];
            a_block_y <= block_y[check_entry];
            a_size16 <= entry_size16[check_entry];
            a_tile_w8 <= tile_w8[check_entry];
            a_tile_h8 <= tile_h8[check_entry];
            a_dx <= issue_vector[15:0];
            a_dy <= issue_vector[31:16];
        end
    end

    // check stage b, legality and the bottom-right superblock
    wire       vector_legal;
    wire [2:0] source_column;
    wire [7:0] source_row;
    wire [4:0] tile_columns;

    ibc_vector_check u_check (
        .block_x (a_block_x),
        .block_y (a_block_y),
        .size16  (a_size16),
        .tile_w8 (a_tile_w8),
        .tile_h8 (a_tile_h8),
        .dx      (a_dx),
        .dy      (a_dy),
        .rec_ptr (rec_ptr_q),
        .legal   (vector_legal),
        .ready   (),
        .areas   ()
    );

    assign source_column = 3'((a_block_x + a_dx[8:0] + {5'd0, a_size16, 3'b111}) >> 6);
    assign source_row = 8'(({2'd0, a_block_y} + a_dy[13:0] + {10'd0, a_size16, 3'b111}) >> 6);
    assign tile_columns = {1'b0, a_tile_w8[6:3]} + {4'd0, a_tile_w8[2:0] != 3'd0};

    reg        b_valid;
    reg  [1:0] b_entry;
    reg  [1:0] b_seed;
    reg        b_legal;
    reg  [7:0] b_source_row;
    reg  [2:0] b_source_column;
    reg  [4:0] b_tile_columns;

    always @(posedge clk) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    always @(posedge clk) begin
        if (a_valid) begin
            b_entry <= a_entry;
            b_seed <= a_seed;
            b_legal <= a_present && vector_legal;
            b_source_row <= source_row;
            b_source_column <= source_column;
            b_tile_columns <= tile_columns;
        end
    end

    // raster index of the bottom-right superblock, modulo 256
    wire [7:0] b_index;

    assign b_index = b_source_row * {3'd0, b_tile_columns} + {5'd0, b_source_column};

    // entry registers
    genvar entry;
    genvar seed;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire b_here;

            assign b_here = b_valid && b_entry == entry;

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_header[entry] <= 1'b0;
                    entry_valid[entry] <= 1'b0;
                    check_done[entry] <= 1'b0;
                end else if (release_entry[entry]) begin
                    entry_header[entry] <= 1'b0;
                    entry_valid[entry] <= 1'b0;
                    check_done[entry] <= 1'b0;
                end else begin
                    entry_header[entry] <= entry_header[entry] || header_store[entry];
                    entry_valid[entry] <= entry_valid[entry] || check_done[entry];
                    check_done[entry] <= check_done[entry] || (b_here && b_seed == 2'd3);
                end
            end

            always @(posedge clk) begin
                if (header_take[entry]) begin
                    lambda[entry] <= cfg_lambda;
                    step_limit[entry] <= cfg_step_limit;
                    tile_w8[entry] <= cfg_tile_w8;
                    tile_h8[entry] <= cfg_tile_h8;
                end
            end

            always @(posedge clk) begin
                if (header_store[entry]) begin
                    entry_size16[entry] <= in_size16;
                    block_x[entry] <= in_block_x;
                    block_y[entry] <= in_block_y;
                    seed_count[entry] <= in_count;
                    tag[entry] <= in_data[30:25];
                    predicted_x[entry] <= in_data[47:32];
                    predicted_y[entry] <= in_data[63:48];
                end
            end

            always @(posedge clk) begin
                if (first_seeds_store[entry])
                    seeds[entry][63:0] <= in_data;
                if (last_seeds_store[entry])
                    seeds[entry][127:64] <= in_data;
            end

            always @(posedge clk) begin
                if (b_here) begin
                    legal[entry][b_seed] <= b_legal;
                    seed_index[entry][b_seed] <= b_index;
                end
            end

            // readiness follows rec_ptr at every edge
            for (seed = 0; seed < 4; seed = seed + 1) begin : g_seed
                always @(posedge clk) begin
                    ready_q[entry][seed] <= rec_ptr_q + ~seed_index[entry][seed] < 8'd128;
                end
            end

            assign block_record[entry*100 +: 100] = {tile_h8[entry], tile_w8[entry], step_limit[entry], lambda[entry], predicted_y[entry], predicted_x[entry], tag[entry], seed_count[entry], entry_size16[entry], block_y[entry], block_x[entry]};
            assign block_seeds[entry*128 +: 128] = seeds[entry];
            assign seed_legal[entry*4 +: 4] = legal[entry];
            assign seed_ready_entry[entry*4 +: 4] = ready_q[entry];
        end
    endgenerate

    assign block_valid = entry_valid;
    assign header_valid = entry_header;
    assign header_size16 = entry_size16;

endmodule
