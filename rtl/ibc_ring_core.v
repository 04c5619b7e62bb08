module ibc_ring_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         config_request,
    output reg          config_acknowledge,
    input  wire [37:0]  config_data,
    output reg          status_request,
    input  wire         status_acknowledge,
    output reg  [136:0] status_data,
    output reg          cfg_valid,
    output reg  [15:0]  cfg_lambda,
    output reg  [3:0]   cfg_step_limit,
    output reg  [6:0]   cfg_tile_w8,
    output reg  [9:0]   cfg_tile_h8,
    output reg          cfg_clear,
    input  wire [7:0]   max_turnaround,
    input  wire [31:0]  lane_busy,
    input  wire [31:0]  work_cycles,
    input  wire [31:0]  stall_cycles,
    input  wire [31:0]  blocks_done
);

    // configuration crossing, the ring node sends
    wire config_request_sync;
    wire config_capture;

    ibc_sync u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_sync)
    );

    assign config_capture = config_request_sync && !config_acknowledge;

    always @(posedge clk) begin
        if (!rst_n)
            config_acknowledge <= 1'b0;
        else if (config_capture)
            config_acknowledge <= 1'b1;
        else if (!config_request_sync)
            config_acknowledge <= 1'b0;
    end

    always @(posedge clk) begin
        if (config_capture) begin
            cfg_lambda <= config_data[15:0];
            cfg_step_limit <= config_data[19:16];
            cfg_tile_w8 <= config_data[26:20];
            cfg_tile_h8 <= config_data[36:27];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_clear <= 1'b0;
        end else begin
            cfg_valid <= cfg_valid || config_capture;
            cfg_clear <= config_capture && config_data[37];
        end
    end

    // status crossing, four-phase, repeated
    wire status_acknowledge_sync;
    wire status_start;

    ibc_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_sync)
    );

    assign status_start = !status_request && !status_acknowledge_sync;

    always @(posedge clk) begin
        if (!rst_n)
            status_request <= 1'b0;
        else if (status_start)
            status_request <= 1'b1;
        else if (status_acknowledge_sync)
            status_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (status_start)
            status_data <= {cfg_valid, max_turnaround, blocks_done, stall_cycles, work_cycles, lane_busy};
    end

endmodule
