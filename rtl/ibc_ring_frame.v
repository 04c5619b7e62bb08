module ibc_ring_frame (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    output reg          config_request,
    input  wire         config_acknowledge,
    output reg  [37:0]  config_data,
    input  wire         status_request,
    output reg          status_acknowledge,
    input  wire [136:0] status_data
);

    // input register
    // The input is followed through a reset, and a burst that was valid in a reset cycle is ignored up to
    // the next idle cycle, so that the rest of a frame cut by the reset is never taken for a new frame.
    reg        in_valid;
    reg [31:0] in_data;
    reg        aligned;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= ring_in_valid && aligned;
    end

    always @(posedge clk) begin
        aligned <= (aligned && rst_n) || !ring_in_valid;
    end

    always @(posedge clk) begin
        if (ring_in_valid)
            in_data <= ring_in_data;
    end

    // a transfer after an idle cycle or after a data word is a header
    reg  previous_header;
    wire in_header;

    assign in_header = !previous_header;

    always @(posedge clk) begin
        if (!rst_n)
            previous_header <= 1'b0;
        else
            previous_header <= in_valid && in_header;
    end

    // header
    wire [1:0] kind;
    wire [7:0] hop;
    wire       request;
    wire       local_request;
    wire [7:0] hop_out;
    wire [1:0] kind_out;

    assign kind = in_data[23:22];
    assign hop = in_data[31:24];
    assign request = !kind[1];
    assign local_request = request && hop == 8'd0;
    assign hop_out = request && !local_request ? hop - 8'd1 : hop;
    assign kind_out = local_request ? {1'b1, kind[0]} : kind;

    reg       frame_local;
    reg       frame_write;
    reg [7:0] frame_address;

    always @(posedge clk) begin
        if (in_valid && in_header) begin
            frame_local <= local_request;
            frame_write <= kind[0];
            frame_address <= in_data[7:0];
        end
    end

    // staged and committed registers
    // The committed set and the crossing word are not reset, so that a reset of either side never changes a
    // set while the other side may be taking it.
    reg [15:0] lambda;
    reg [3:0]  step_limit;
    reg [6:0]  tile_w;
    reg [9:0]  tile_h;
    reg        committed_valid;
    reg [15:0] committed_lambda;
    reg [3:0]  committed_step_limit;
    reg [6:0]  committed_tile_w;
    reg [9:0]  committed_tile_h;
    reg        clear_pending;
    wire       register_write;
    wire       commit;

    assign register_write = in_valid && !in_header && frame_local && frame_write;
    assign commit = register_write && frame_address == 8'h00 && in_data[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            lambda <= 16'd64;
            step_limit <= 4'd8;
            tile_w <= 7'd64;
            tile_h <= 10'd512;
        end else if (register_write) begin
            if (frame_address == 8'h01)
                lambda <= in_data[15:0];
            if (frame_address == 8'h02)
                step_limit <= in_data[3:0];
            if (frame_address == 8'h03) begin
                tile_w <= in_data[6:0];
                tile_h <= in_data[25:16];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            committed_valid <= 1'b0;
        else if (commit)
            committed_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (commit) begin
            committed_lambda <= lambda;
            committed_step_limit <= step_limit;
            committed_tile_w <= tile_w;
            committed_tile_h <= tile_h;
        end
    end

    // configuration crossing, four-phase, repeated while the set is valid
    wire config_acknowledge_sync;

    ibc_sync u_config_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_acknowledge),
        .q     (config_acknowledge_sync)
    );

    wire config_start;
    wire config_done;

    assign config_start = !config_request && !config_acknowledge_sync && committed_valid;
    assign config_done = config_request && config_acknowledge_sync;

    always @(posedge clk) begin
        if (!rst_n)
            config_request <= 1'b0;
        else if (config_start)
            config_request <= 1'b1;
        else if (config_done)
            config_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (config_start)
            config_data <= {clear_pending, committed_tile_h, committed_tile_w, committed_step_limit, committed_lambda};
    end

    // a clear stays pending until a transfer that carries it is acknowledged
    always @(posedge clk) begin
        if (!rst_n)
            clear_pending <= 1'b0;
        else if (commit && in_data[1])
            clear_pending <= 1'b1;
        else if (config_done && config_data[37])
            clear_pending <= 1'b0;
    end

    // status crossing, four-phase, the core sends
    wire status_request_sync;
    wire status_capture;

    ibc_sync u_status_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_request),
        .q     (status_request_sync)
    );

    assign status_capture = status_request_sync && !status_acknowledge;

    always @(posedge clk) begin
        if (!rst_n)
            status_acknowledge <= 1'b0;
        else if (status_capture)
            status_acknowledge <= 1'b1;
        else if (!status_request_sync)
            status_acknowledge <= 1'b0;
    end

    reg [31:0] lane_busy;
    reg [31:0] work_cycles;
    reg [31:0] stall_cycles;
    reg [31:0] blocks_done;
    reg [7:0]  max_turnaround;
    reg        core_configured;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_busy <= 32'd0;
            work_cycles <= 32'd0;
            stall_cycles <= 32'd0;
            blocks_done <= 32'd0;
            max_turnaround <= 8'd0;
            core_configured <= 1'b0;
        end else if (status_capture) begin
            lane_busy <= status_data[31:0];
            work_cycles <= status_data[63:32];
            stall_cycles <= status_data[95:64];
            blocks_done <= status_data[127:96];
            max_turnaround <= status_data[135:128];
            core_configured <= status_data[136];
        end
    end

    // register read
    reg [31:0] read_value;

    always @(*) begin
        case (frame_address)
            8'h00: read_value = {31'd0, committed_valid};
            8'h01: read_value = {16'd0, lambda};
            8'h02: read_value = {28'd0, step_limit};
            8'h03: read_value = {6'd0, tile_h, 9'd0, tile_w};
            8'h04: read_value = {24'd0, max_turnaround};
            8'h05: read_value = lane_busy;
            8'h06: read_value = work_cycles;
            8'h07: read_value = stall_cycles;
            8'h08: read_value = blocks_done;
            8'h09: read_value = {31'd0, core_configured};
            default: read_value = 32'd0;
        endcase
    end

    // output, one ring_clk cycle after the input
    wire [31:0] header_out;
    wire [31:0] word_out;

    assign header_out = {hop_out, kind_out, in_data[21:0]};
    assign word_out = frame_local && !frame_write ? read_value : in_data;
    assign ring_out_valid = in_valid && rst_n;
    assign ring_out_data = in_header ? header_out : word_out;

endmodule
