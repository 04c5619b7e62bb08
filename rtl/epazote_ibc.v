module epazote_ibc #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         seed_valid,
    output wire         seed_ready,
    input  wire [63:0]  seed_data,
    input  wire         src_valid,
    output wire         src_ready,
    input  wire [127:0] src_data,
    input  wire         rec_valid,
    input  wire [11:0]  rec_addr,
    input  wire [127:0] rec_data,
    input  wire [7:0]   rec_ptr,
    output wire         md_valid,
    input  wire         md_ready,
    output wire [63:0]  md_data,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // chains are stitched by the flow
    assign scan_out = 16'd0;

    // resets
    wire core_reset_n;
    wire ring_reset_n;

    ibc_reset_sync u_core_reset (
        .clk       (clk),
        .rst_pin_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    ibc_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_pin_n (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_reset_n)
    );

    // configuration and status
    wire        cfg_valid;
    wire [15:0] cfg_lambda;
    wire [3:0]  cfg_step_limit;
    wire [6:0]  cfg_tile_w8;
    wire [9:0]  cfg_tile_h8;
    wire        cfg_clear;
    wire [7:0]  max_turnaround;
    wire [31:0] lane_busy;
    wire [31:0] work_cycles;
    wire [31:0] stall_cycles;
    wire [31:0] blocks_done;

    ibc_ring_node u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .clk            (clk),
        .rst_n          (core_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cfg_valid      (cfg_valid),
        .cfg_lambda     (cfg_lambda),
        .cfg_step_limit (cfg_step_limit),
        .cfg_tile_w8    (cfg_tile_w8),
        .cfg_tile_h8    (cfg_tile_h8),
        .cfg_clear      (cfg_clear),
        .max_turnaround (max_turnaround),
        .lane_busy      (lane_busy),
        .work_cycles    (work_cycles),
        .stall_cycles   (stall_cycles),
        .blocks_done    (blocks_done)
    );

    // seed intake
    wire [7:0]   rec_ptr_q;
    wire [3:0]   block_valid;
    wire [399:0] block_record;
    wire [511:0] block_seeds;
    wire [15:0]  seed_legal;
    wire [15:0]  seed_ready_entry;
    wire         block_release;
    wire [3:0]   header_valid;
    wire [3:0]   header_size16;

    ibc_seed_intake u_intake (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .seed_valid       (seed_valid),
        .seed_ready       (seed_ready),
        .seed_data        (seed_data),
        .rec_ptr          (rec_ptr),
        .cfg_valid        (cfg_valid),
        .cfg_lambda       (cfg_lambda),
        .cfg_step_limit   (cfg_step_limit),
        .cfg_tile_w8      (cfg_tile_w8),
        .cfg_tile_h8      (cfg_tile_h8),
        .rec_ptr_q        (rec_ptr_q),
        .block_valid      (block_valid),
        .block_record     (block_record),
        .block_seeds      (block_seeds),
        .seed_legal       (seed_legal),
        .seed_ready_entry (seed_ready_entry),
        .block_release    (block_release),
        .header_valid     (header_valid),
        .header_size16    (header_size16)
    );

    // stall
    wire stall;
    wire cause_ready;
    wire cause_collision;
    wire cause_queue;

    ibc_stall_control u_stall (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .cause_ready     (cause_ready),
        .cause_collision (cause_collision),
        .cause_queue     (cause_queue),
        .stall           (stall)
    );

    // reconstruction window
    wire        window_read_valid;
    wire [8:0]  window_read_x;
    wire [6:0]  window_read_row;
    wire [79:0] segment_top;
    wire [79:0] segment_middle;
    wire [79:0] segment_bottom;
    wire [15:0] area_written;

    ibc_recon_window u_window (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .test_enable    (scan_en),
        .stall          (stall),
        .rec_valid      (rec_valid),
        .rec_addr       (rec_addr),
        .rec_data       (rec_data),
        .read_valid     (window_read_valid),
        .read_x         (window_read_x),
        .read_row       (window_read_row),
        .segment_top    (segment_top),
        .segment_middle (segment_middle),
        .segment_bottom (segment_bottom),
        .collision      (cause_collision),
        .area_written   (area_written)
    );

    // source buffer
    wire [3:0]  slot_loaded;
    wire [23:0] source_base;
    wire        source_read_valid;
    wire [5:0]  source_read_word;
    wire [63:0] source_row;

    ibc_source_buffer u_source (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .test_enable   (scan_en),
        .stall         (stall),
        .src_valid     (src_valid),
        .src_ready     (src_ready),
        .src_data      (src_data),
        .header_valid  (header_valid),
        .header_size16 (header_size16),
        .block_release (block_release),
        .slot_loaded   (slot_loaded),
        .source_base   (source_base),
        .read_valid    (source_read_valid),
        .read_word     (source_read_word),
        .source_row    (source_row)
    );

    // lanes
    wire [8:0]          lane_control;
    wire [LANES*22-1:0] lane_satd;
    wire [LANES-1:0]    lane_satd_valid;
    wire [LANES*2-1:0]  lane_satd_slot;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            ibc_satd_lane #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_lane (
                .clk            (clk),
                .rst_n          (core_reset_n),
                .test_enable    (scan_en),
                .stall          (stall),
                .segment_top    (segment_top),
                .segment_middle (segment_middle),
                .segment_bottom (segment_bottom),
                .source_row     (source_row),
                .lane_control   (lane_control),
                .satd           (lane_satd[lane*22 +: 22]),
                .satd_valid     (lane_satd_valid[lane]),
                .satd_slot      (lane_satd_slot[lane*2 +: 2])
            );
        end
    endgenerate

    // step control
    ibc_step_control #(
        .LANES (LANES)
    ) u_step (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .test_enable       (scan_en),
        .stall             (stall),
        .block_valid       (block_valid),
        .block_record      (block_record),
        .block_seeds       (block_seeds),
        .seed_legal        (seed_legal),
        .seed_ready        (seed_ready_entry),
        .slot_loaded       (slot_loaded),
        .source_base       (source_base),
        .area_written      (area_written),
        .rec_ptr_q         (rec_ptr_q),
        .lane_satd         (lane_satd),
        .lane_satd_valid   (lane_satd_valid),
        .lane_satd_slot    (lane_satd_slot),
        .md_ready          (md_ready),
        .cfg_clear         (cfg_clear),
        .block_release     (block_release),
        .window_read_valid (window_read_valid),
        .window_read_x     (window_read_x),
        .window_read_row   (window_read_row),
        .source_read_valid (source_read_valid),
        .source_read_word  (source_read_word),
        .lane_control      (lane_control),
        .cause_ready       (cause_ready),
        .cause_queue       (cause_queue),
        .md_valid          (md_valid),
        .md_data           (md_data),
        .max_turnaround    (max_turnaround),
        .lane_busy         (lane_busy),
        .work_cycles       (work_cycles),
        .stall_cycles      (stall_cycles),
        .blocks_done       (blocks_done)
    );

endmodule
