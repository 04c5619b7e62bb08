module ibc_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,
    output wire        cfg_valid,
    output wire [15:0] cfg_lambda,
    output wire [3:0]  cfg_step_limit,
    output wire [6:0]  cfg_tile_w8,
    output wire [9:0]  cfg_tile_h8,
    output wire        cfg_clear,
    input  wire [7:0]  max_turnaround,
    input  wire [31:0] lane_busy,
    input  wire [31:0] work_cycles,
    input  wire [31:0] stall_cycles,
    input  wire [31:0] blocks_done
);

    wire         config_request;
    wire         config_acknowledge;
    wire [37:0]  config_data;
    wire         status_request;
    wire         status_acknowledge;
    wire [136:0] status_data;

    ibc_ring_frame u_frame (
        .clk                (ring_clk),
        .rst_n              (ring_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_data        (config_data),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data)
    );

    ibc_ring_core u_core (
        .clk                (clk),
        .rst_n              (rst_n),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_data        (config_data),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .cfg_valid          (cfg_valid),
        .cfg_lambda         (cfg_lambda),
        .cfg_step_limit     (cfg_step_limit),
        .cfg_tile_w8        (cfg_tile_w8),
        .cfg_tile_h8        (cfg_tile_h8),
        .cfg_clear          (cfg_clear),
        .max_turnaround     (max_turnaround),
        .lane_busy          (lane_busy),
        .work_cycles        (work_cycles),
        .stall_cycles       (stall_cycles),
        .blocks_done        (blocks_done)
    );

endmodule
