module ibc_stall_control (
    input  clk,
    input  rst_n,
    input  cause_ready,
    input  cause_collision,
    input  cause_queue,
    output stall
);

    reg ready_held;
    reg collision_held;
    reg queue_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_held <= 1'b0;
            collision_held <= 1'b0;
            queue_held <= 1'b0;
        end else begin
            ready_held <= cause_ready;
            collision_held <= cause_collision;
            queue_held <= cause_queue;
        end
    end

    assign stall = ready_held | collision_held | queue_held;

endmodule
