module ibc_vector_check (
    input  [8:0]  block_x,
    input  [11:0] block_y,
    input         size16,
    input  [6:0]  tile_w8,
    input  [9:0]  tile_h8,
    input  signed [15:0] dx,
    input  signed [15:0] dy,
    input  [7:0]  rec_ptr,
    output        legal,
    output        ready,
    output [15:0] areas
);

    // reference corners, 17-bit two's complement
    wire [16:0] size_offset;
    wire [16:0] left;
    wire [16:0] right;
    wire [16:0] top;
    wire [16:0] bottom;

    assign size_offset = {13'd0, size16, 3'b111};
    assign left = {8'd0, block_x} + {dx[15], dx};
    assign right = left + size_offset;
    assign top = {5'd0, block_y} + {dy[15], dy};
    assign bottom = top + size_offset;

    // superblock coordinates
    wire [2:0] source_column;
    wire [6:0] source_row;
    wire [6:0] top_row;
    wire [2:0] active_column;
    wire [5:0] active_row;

    assign source_column = right[8:6];
    assign source_row = bottom[12:6];
    assign top_row = top[12:6];
    assign active_column = block_x[8:6];
    assign active_row = block_y[11:6];

    // inside the tile and the window
    wire inside_x;
    wire inside_y;

    assign inside_x = !left[16] && right < 17'd512 && right < {7'd0, tile_w8, 3'd0};
    assign inside_y = !top[16] && bottom < {4'd0, tile_h8, 3'd0};

    // tile width in superblocks
    wire [4:0] tile_columns;

    assign tile_columns = {1'b0, tile_w8[6:3]} + {4'd0, tile_w8[2:0] != 3'd0};

    // coded and behind the wavefront
    // With the window row rule and sr <= ar the source row can only be ar or ar - 1, which turns the
    // raster-order and wavefront products into the two column limits below.
    wire same_row;
    wire row_above;
    wire column_same_row;
    wire column_row_above;
    wire coded;

    assign same_row = source_row == {1'b0, active_row};
    assign row_above = {1'b0, source_row} + 8'd1 == {2'd0, active_row} && top_row == source_row;
    assign column_same_row = {1'b0, source_column} + 4'd4 < {1'b0, active_column};
    assign column_row_above = source_column <= active_column && {3'd0, source_column} + 6'd4 < {1'b0, tile_columns} + {3'd0, active_column};
    assign coded = (same_row && column_same_row) || (row_above && column_row_above);

    assign legal = inside_x && inside_y && coded;

    // readiness against the reconstruction pointer
    wire [7:0] row_base;
    wire [7:0] source_index;
    wire [7:0] distance;

    assign row_base = {2'd0, active_row} * {3'd0, tile_columns};
    assign source_index = row_base + {5'd0, source_column} - (row_above ? {3'd0, tile_columns} : 8'd0);
    assign distance = rec_ptr + ~source_index;

    assign ready = distance < 8'd128;

    // window areas touched
    wire [7:0] area_columns;
    wire [1:0] area_rows;

    assign area_columns = (8'd1 << left[8:6]) | (8'd1 << right[8:6]);
    assign area_rows = (2'd1 << top[6]) | (2'd1 << bottom[6]);
    assign areas = {area_rows[1] ? area_columns : 8'd0, area_rows[0] ? area_columns : 8'd0};

endmodule
