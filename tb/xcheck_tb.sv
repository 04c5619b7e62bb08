`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 3000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  logic [63:0] seed_data = '0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [127:0] src_data = '0;
  logic rec_valid = 1'b0;
  logic [11:0] rec_addr = '0;
  logic [127:0] rec_data = '0;
  logic [7:0] rec_ptr = '0;
  logic md_valid;
  logic md_ready = 1'b1;
  logic [63:0] md_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  epazote_ibc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .rec_valid(rec_valid),
    .rec_addr(rec_addr),
    .rec_data(rec_data),
    .rec_ptr(rec_ptr),
    .md_valid(md_valid),
    .md_ready(md_ready),
    .md_data(md_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #0.355 clk = 1'b1;
      #0.354 clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  int core_cycles = 0;
  bit checking = 1'b0;
  int results = 0;

  // control outputs, from the third edge of the reset on
  always @(negedge clk) begin
    core_cycles++;
    if (core_cycles > 3 && $isunknown({seed_ready, src_ready, md_valid}))
      $error("unknown control output at core cycle %0d: seed_ready %b src_ready %b md_valid %b", core_cycles,
             seed_ready, src_ready, md_valid);
    if (md_valid === 1'b1 && md_ready)
      results++;
  end

  int ring_cycles = 0;

  always @(negedge ring_clk) begin
    ring_cycles++;
    if (ring_cycles > 3 && $isunknown(ring_out_valid))
      $error("unknown ring_out_valid at ring cycle %0d", ring_cycles);
  end

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    @(posedge ring_clk);
    #0.02;
    ring_in_valid = 1'b1;
    ring_in_data = {8'd0, 2'd1, 14'd0, address};
    @(posedge ring_clk);
    #0.02;
    ring_in_data = value;
    @(posedge ring_clk);
    #0.02;
    ring_in_valid = 1'b0;
  endtask

  task automatic seed_word(logic [63:0] value);
    @(posedge clk);
    #0.02;
    seed_valid = 1'b1;
    seed_data = value;
    do
      @(posedge clk);
    while (seed_ready !== 1'b1);
    #0.02;
    seed_valid = 1'b0;
  endtask

  task automatic source_words(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.02;
      src_valid = 1'b1;
      src_data = {4{32'h5a5a_0000 + i}};
      do
        @(posedge clk);
      while (src_ready !== 1'b1);
      #0.02;
      src_valid = 1'b0;
    end
  endtask

  initial begin
    #20000.0;
    $error("watchdog: the check did not finish");
    $finish;
  end

  // blocks whose seeds are all dropped, so no window content is needed
  initial begin
    repeat (6) @(posedge ring_clk);
    #0.02;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #0.02;
    rst_n = 1'b1;
    ring_write(8'h01, 32'd64);
    ring_write(8'h02, 32'd8);
    ring_write(8'h03, 32'h4008);
    ring_write(8'h00, 32'd1);

    seed_word({16'd0, 16'd0, 1'b0, 6'd1, 3'd0, 1'b0, 12'd64, 9'd256});
    seed_word('0);
    seed_word('0);
    source_words(4);
    seed_word({16'd0, 16'd0, 1'b0, 6'd2, 3'd2, 1'b1, 12'd64, 9'd256});
    seed_word({16'd0, 16'd0, 16'd0, 16'd0});
    seed_word('0);
    source_words(16);

    repeat (CHECK_CYCLES) @(posedge clk);
    if (results != 2)
      $error("%0d of 2 results seen", results);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
