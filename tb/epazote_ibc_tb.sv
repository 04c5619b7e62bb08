`timescale 1ns/1ps

module epazote_ibc_tb;

  localparam int CASE_WORDS = 1 << 15;
  localparam int WINDOW_WORDS = 4096;
  localparam int BLOCK_BASE = 16;
  localparam int BLOCK_WORDS = 24;
  localparam int MAX_BLOCKS = 1024;
  localparam longint STALL_LIMIT = 60000;
  localparam realtime DRIVE_SKEW = 0.02;

  localparam int OP_BLOCK = 1;
  localparam int OP_WAIT_IDLE = 2;
  localparam int OP_STAGE = 3;
  localparam int OP_COMMIT = 4;
  localparam int OP_WINDOW = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_RING_RESET = 7;
  localparam int OP_BOTH_RESETS = 8;
  localparam int OP_MD_LOW = 9;
  localparam int OP_KNOBS = 10;
  localparam int OP_CHECK_COUNTERS = 11;
  localparam int OP_AREA_WORDS = 12;
  localparam int OP_RING_FRAMES = 13;
  localparam int OP_END = 14;
  localparam int OP_GROUP = 15;
  localparam int OP_INJECT = 16;
  localparam int OP_GROUP_END = 17;
  localparam int OP_SWEEP = 18;
  localparam int OP_COMMIT_PASSING = 19;

  localparam int INJECT_POINTER = 1;
  localparam int INJECT_WRITES = 2;
  localparam int INJECT_MD_LOW = 3;
  localparam int INJECT_TABLE_FULL = 4;

  localparam int GROUP_NO_STALL = 1;
  localparam int GROUP_STALL = 2;
  localparam int GROUP_BOUND = 4;
  localparam int NO_REFERENCE = 'hffff;
  localparam int MAX_GROUPS = 256;

  localparam int SWEEP_RAMP = 1;
  localparam int SWEEP_BURST = 2;

  localparam int FLAG_ASYNC = 1;
  localparam int FLAG_ALIGN_RING = 2;
  localparam int FLAG_RECOMMIT = 2;
  localparam int FLAG_FRAME_IN_RESET = 4;
  localparam int FLAG_WRITE_AFTER = 8;

  localparam int REG_CONTROL = 'h00;
  localparam int REG_LAMBDA = 'h01;
  localparam int REG_STEP_LIMIT = 'h02;
  localparam int REG_TILE_SIZE = 'h03;
  localparam int REG_MAX_TURNAROUND = 'h04;
  localparam int REG_LANE_BUSY = 'h05;
  localparam int REG_WORK_CYCLES = 'h06;
  localparam int REG_STALL_CYCLES = 'h07;
  localparam int REG_BLOCKS_DONE = 'h08;
  localparam int REG_CORE_STATUS = 'h09;

  // ports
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
  logic md_ready = 1'b0;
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

  // case data
  logic [127:0] case_words [CASE_WORDS];
  logic [127:0] window_words [WINDOW_WORDS];
  string test_name;
  int seed;
  bit trace;
  bit keep_going;
  int mismatches = 0;
  bit stopped = 1'b0;
  int block_count;
  int op_count;
  longint cycle_limit;
  int op_base;

  // clocks
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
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

  // bench state
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;
  int md_ready_pct = 100;
  int seed_gap_pct = 0;
  int source_gap_pct = 0;
  int background_period = 0;
  int pointer_gap = 0;
  int collision_gap = 0;
  int ring_gap = 0;

  bit seed_fire = 1'b0;
  bit src_fire = 1'b0;
  bit md_fire = 1'b0;
  bit md_fire_last = 1'b0;
  bit md_waiting = 1'b0;
  logic [63:0] md_data_last = '0;
  bit md_check_on = 1'b0;

  longint core_reset_first = 3;
  longint core_reset_last = 1 << 30;
  longint ring_reset_first = 3;
  longint ring_reset_last = 1 << 30;
  bit ring_in_valid_last = 1'b0;

  int core_epoch = 0;
  bit core_recovering = 1'b1;
  int pending_resets = 0;
  int ring_resets_asserted = 0;
  bit expect_no_set = 1'b0;

  int blocks_started = 0;
  int md_next = 0;
  int source_block = 0;
  int source_word = 0;
  bit seed_done [MAX_BLOCKS];
  bit source_done [MAX_BLOCKS];
  int block_op [MAX_BLOCKS];
  int results_since_clear = 0;
  longint lane_rows_least = 0;
  longint lane_rows_most = 0;
  longint counted_from = 0;
  bit went_on_since_clear = 1'b0;
  int md_low_left = 0;
  logic [7:0] pointer_base = '0;
  int pointer_pulse_left = 0;

  bit rec_hold = 1'b0;
  int write_queue [$];
  int burst_left = 0;

  // ring bench state
  logic [31:0] ring_request_header [$];
  logic [31:0] ring_request_data [$];
  int ring_request_id [$];
  int ring_local_ids [$];
  logic [31:0] ring_response [int];
  int ring_next_id = 0;
  bit ring_pause = 1'b0;
  bit ring_driver_busy = 1'b0;
  bit ring_expect_valid = 1'b0;
  logic [31:0] ring_expect_data = '0;
  bit ring_expect_any = 1'b0;
  bit ring_expect_local = 1'b0;
  bit ring_in_data_phase = 1'b0;
  logic [31:0] ring_frame_header = '0;
  logic [15:0] staged_lambda = 16'd64;
  logic [3:0] staged_step_limit = 4'd8;
  logic [31:0] staged_tile_size = 32'h0200_0040;
  bit committed_valid = 1'b0;
  logic [15:0] shadow_lambda = 16'd64;
  logic [3:0] shadow_step_limit = 4'd8;
  logic [31:0] shadow_tile_size = 32'h0200_0040;
  longint counter_quiet_after = 0;
  logic [31:0] counter_seen [10];

  // port timing of blocks and groups
  longint header_cycle [MAX_BLOCKS];
  longint md_rise_cycle [MAX_BLOCKS];
  longint last_md_rise = -1;
  bit md_valid_seen = 1'b0;
  longint first_header = -1;
  longint last_result = -1;
  longint result_gaps [2] = '{0, 0};
  int result_count [2] = '{0, 0};
  bit later_set_seen = 1'b0;
  longint group_start = 0;
  int group_first_block = 0;
  int group_x [MAX_GROUPS];
  int group_latency [MAX_GROUPS];
  int group_stall [MAX_GROUPS];
  longint work_offset = -1;
  int lane_passes = 0;
  logic [31:0] mark_stall = '0;
  logic [31:0] mark_work = '0;
  logic [31:0] mark_lane = '0;
  int pointer_hold_left = 0;
  logic [7:0] pointer_hold_value = '0;

  // helpers
  function automatic int block_base(int index);
    return BLOCK_BASE + BLOCK_WORDS * index;
  endfunction

  function automatic logic [63:0] block_word(int index, int word);
    logic [127:0] value;
    value = case_words[block_base(index) + word];
    return value[63:0];
  endfunction

  function automatic bit block_size16(int index);
    logic [127:0] value;
    value = case_words[block_base(index) + 3];
    return value[74];
  endfunction

  function automatic int source_words_of(int index);
    return block_size16(index) ? 16 : 4;
  endfunction

  function automatic int field16(logic [127:0] word, int index);
    return int'(word[8 + 16 * index +: 16]);
  endfunction

  function automatic int area_address(int area, int index);
    int row;
    int word;
    row = ((area >> 3) << 6) + (index >> 2);
    word = ((area & 7) << 2) + (index & 3);
    return (row << 5) | word;
  endfunction

  function automatic bit area_start(int address);
    return ((address >> 5) & 63) == 0 && (address & 3) == 0;
  endfunction

  function automatic string result_text(logic [63:0] value);
    return $sformatf("dx %0d dy %0d cost %0d vector %0d size16 %0d tag %0d", $signed(value[15:0]),
                     $signed(value[31:16]), value[55:32], value[56], value[57], value[63:58]);
  endfunction

  function automatic string seed_text(int index);
    string text;
    logic [127:0] value;
    text = "";
    for (int s = 0; s < (case_words[block_base(index) + 3][75] ? 3 : 4); s++) begin
      value = case_words[block_base(index) + 20 + s];
      if (value[59:56] != 0)
        text = {text, $sformatf("\n    seed %0d: status %0d steps %0d end dx %0d dy %0d cost %0d", s, value[59:56],
                                value[63:60], $signed(value[15:0]), $signed(value[31:16]), value[55:32])};
    end
    return text;
  endfunction

  task automatic fail(string message);
    if (stopped)
      return;
    stopped = 1'b1;
    $display("[%0.3f ns] cycle %0d ring cycle %0d (%s): %s", $realtime, cycle, ring_cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // drives from tasks land just after the edge, since they are not nonblocking there
  task automatic core_edge();
    @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // core monitor
  always @(negedge clk) begin
    cycle = cycle + 1;
    seed_fire = seed_valid && seed_ready;
    src_fire = src_valid && src_ready;
    md_fire = md_valid && md_ready;
    if (seed_fire || src_fire || md_fire)
      last_progress = cycle;
    if (trace && (seed_fire || src_fire || md_fire))
      $display("cycle %0d: transfer seed %b source %b result %b", cycle, seed_fire, src_fire, md_fire);

    if (cycle + 1 >= core_reset_first && cycle + 1 <= core_reset_last) begin
      if (seed_ready !== 1'b0)
        fail("seed_ready is not low in core reset");
      if (src_ready !== 1'b0)
        fail("src_ready is not low in core reset");
      if (md_valid !== 1'b0)
        fail("md_valid is not low in core reset");
    end
    if (expect_no_set && seed_ready !== 1'b0)
      fail("seed_ready rose before a configuration set was committed");

    if (md_check_on) begin
      if (md_waiting && (md_valid !== 1'b1 || md_data !== md_data_last))
        fail($sformatf("md_valid or md_data changed while md_ready was low: %s -> %s", result_text(md_data_last),
                       result_text(md_data)));
      if (md_fire_last && md_valid !== 1'b0)
        fail("md_valid stayed high in the cycle after a transfer");
    end
    if (md_check_on && md_valid === 1'b1 && !md_valid_seen && md_next < MAX_BLOCKS) begin
      md_rise_cycle[md_next] = cycle;
      last_md_rise = cycle;
    end
    md_valid_seen = md_valid === 1'b1;
    // outputs before the first reset has acted are not judged
    if (md_fire && md_check_on)
      check_result();
    md_waiting = md_valid && !md_ready;
    md_data_last = md_data;
    md_fire_last = md_fire;
  end

  task automatic check_result();
    logic [127:0] expect_word;
    if (md_next >= blocks_started || !seed_done[md_next])
      fail($sformatf("result %s offered with no block outstanding (next %0d, started %0d)", result_text(md_data),
                     md_next, blocks_started));
    expect_word = case_words[block_base(md_next) + 3];
    // a header taken while a commit passes may take the set before it or after it, never a mix, in block order
    if (expect_word[75]) begin
      logic [127:0] later;
      later = case_words[block_base(md_next) + 23];
      if (md_data === later[63:0] && md_data !== expect_word[63:0]) begin
        later_set_seen = 1'b1;
        expect_word = later;
      end else if (md_data === expect_word[63:0] && later_set_seen) begin
        fail($sformatf("block %0d took the old set after an earlier block took the newly committed one",
                       md_next));
      end
    end else begin
      later_set_seen = 1'b0;
    end
    if (md_data !== expect_word[63:0]) begin
      string message;
      message = $sformatf("block %0d result mismatch\n  expected %s\n  actual   %s%s", md_next,
                          result_text(expect_word[63:0]), result_text(md_data), seed_text(md_next));
      if (expect_word[75])
        message = {message, $sformatf("\n  or with the set after the commit %s",
                                      result_text(case_words[block_base(md_next) + 23][63:0]))};
      mismatches++;
      if (keep_going)
        $display("cycle %0d: %s", cycle, message);
      else
        fail(message);
    end
    // each result is charged the gap since the previous one, the first one the gap since the first header
    result_gaps[block_size16(md_next)] += cycle - (last_result < 0 ? first_header : last_result);
    result_count[block_size16(md_next)]++;
    last_result = cycle;
    md_next++;
    results_since_clear++;
    lane_rows_least += 8 * longint'(expect_word[95:80]);
    lane_rows_most += 8 * longint'(expect_word[111:96]);
    if (expect_word[72])
      went_on_since_clear = 1'b1;
  endtask

  // ring monitor
  function automatic logic [31:0] local_read(logic [7:0] address, output bit unknown);
    unknown = 1'b0;
    case (int'(address))
      REG_CONTROL: return {31'd0, committed_valid};
      REG_LAMBDA: return {16'd0, staged_lambda};
      REG_STEP_LIMIT: return {28'd0, staged_step_limit};
      REG_TILE_SIZE: return staged_tile_size;
      REG_MAX_TURNAROUND, REG_LANE_BUSY, REG_WORK_CYCLES, REG_STALL_CYCLES, REG_BLOCKS_DONE, REG_CORE_STATUS: begin
        unknown = 1'b1;
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  task automatic local_write(logic [7:0] address, logic [31:0] value);
    case (int'(address))
      REG_CONTROL: if (value[0]) committed_valid = 1'b1;
      REG_LAMBDA: staged_lambda = value[15:0];
      REG_STEP_LIMIT: staged_step_limit = value[3:0];
      REG_TILE_SIZE: staged_tile_size = {6'd0, value[25:16], 9'd0, value[6:0]};
      default: ;
    endcase
  endtask

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (trace && (ring_in_valid || ring_out_valid || !ring_rst_n))
      $display("ring cycle %0d: reset %b in %b %08h out %b %08h", ring_cycle, !ring_rst_n, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data);

    if (ring_cycle >= ring_reset_first && ring_cycle <= ring_reset_last && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low in ring reset");
    if (ring_cycle >= ring_reset_first) begin
      if (ring_out_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
      if (ring_expect_valid && !ring_expect_any && ring_out_data !== ring_expect_data)
        fail($sformatf("ring_out_data %08h, expected %08h", ring_out_data, ring_expect_data));
      if (ring_expect_valid && ring_expect_local) begin
        if (ring_local_ids.size() == 0)
          fail("ring response with no local request outstanding");
        ring_response[ring_local_ids.pop_front()] = ring_out_data;
      end
    end

    // expectation for the transfer taken at the coming edge, a header after every idle cycle
    ring_expect_valid = 1'b0;
    ring_expect_any = 1'b0;
    ring_expect_local = 1'b0;
    if (!ring_in_valid_last)
      ring_in_data_phase = 1'b0;
    ring_in_valid_last = ring_in_valid;
    if (ring_cycle + 1 >= ring_reset_first && ring_cycle + 1 <= ring_reset_last) begin
      if (ring_in_valid)
        ring_in_data_phase = !ring_in_data_phase;
    end else if (ring_in_valid) begin
      ring_expect_valid = 1'b1;
      if (!ring_in_data_phase) begin
        ring_frame_header = ring_in_data;
        ring_expect_data = ring_in_data;
        if (ring_in_data[23:22] < 2) begin
          if (ring_in_data[31:24] != 0)
            ring_expect_data[31:24] = ring_in_data[31:24] - 1;
          else
            ring_expect_data[23:22] = ring_in_data[23:22] + 2;
        end
        ring_in_data_phase = 1'b1;
      end else begin
        ring_expect_data = ring_in_data;
        if (ring_frame_header[23:22] < 2 && ring_frame_header[31:24] == 0) begin
          ring_expect_local = 1'b1;
          if (ring_frame_header[23:22] == 0)
            ring_expect_data = local_read(ring_frame_header[7:0], ring_expect_any);
          else
            local_write(ring_frame_header[7:0], ring_in_data);
        end
        ring_in_data_phase = 1'b0;
      end
    end
  end

  // ring driver
  always @(posedge ring_clk) begin
    if (!ring_pause && ring_request_header.size() != 0) begin
      logic [31:0] header;
      ring_driver_busy = 1'b1;
      header = ring_request_header.pop_front();
      if (header[23:22] < 2 && header[31:24] == 0)
        ring_local_ids.push_back(ring_request_id[0]);
      void'(ring_request_id.pop_front());
      ring_in_valid <= 1'b1;
      ring_in_data <= header;
      @(posedge ring_clk);
      ring_in_data <= ring_request_data.pop_front();
    end else begin
      if (ring_driver_busy)
        ring_in_valid <= 1'b0;
      ring_driver_busy = 1'b0;
    end
  end

  function automatic logic [31:0] frame_header(int kind, int address, int hops);
    logic [13:0] reserved;
    reserved = 14'($urandom);
    return {8'(hops), 2'(kind), reserved, 8'(address)};
  endfunction

  function automatic int ring_queue(logic [31:0] header, logic [31:0] data);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_request_header.push_back(header);
    ring_request_data.push_back(data);
    ring_request_id.push_back(id);
    return id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] value);
    while (!ring_response.exists(id))
      @(posedge ring_clk);
    value = ring_response[id];
    ring_response.delete(id);
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    int id;
    id = ring_queue(frame_header(0, address, 0), 32'($urandom));
    ring_wait(id, value);
  endtask

  task automatic ring_write(int address, logic [31:0] value);
    int id;
    logic [31:0] response;
    id = ring_queue(frame_header(1, address, 0), value);
    ring_wait(id, response);
    if (response !== value)
      fail($sformatf("write response to %02h carries %08h, written %08h", address, response, value));
  endtask

  task automatic ring_drain();
    while (ring_request_header.size() != 0 || ring_driver_busy || ring_local_ids.size() != 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_take();
    ring_pause = 1'b1;
    @(posedge ring_clk);
    while (ring_driver_busy || ring_local_ids.size() != 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_direct_frame(logic [31:0] header, logic [31:0] data);
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_edge();
    ring_in_data = data;
    if (header[23:22] < 2 && header[31:24] == 0)
      ring_local_ids.push_back(-1);
    ring_edge();
    ring_in_valid = 1'b0;
  endtask

  // random frames through and into the node
  task automatic random_frame();
    int kind;
    logic [7:0] hops;
    logic [7:0] address;
    logic [31:0] data;
    int id;
    logic [31:0] value;
    kind = $urandom_range(3);
    hops = ($urandom_range(3) == 0) ? 8'd0 : 8'($urandom);
    address = ($urandom_range(1) == 0) ? 8'($urandom_range(15)) : 8'($urandom);
    data = $urandom;
    if (kind == 1 && hops == 0 && int'(address) <= REG_TILE_SIZE)
      address = 8'(4 + $urandom_range(200));
    id = ring_queue(frame_header(kind, int'(address), int'(hops)), data);
    if (kind < 2 && hops == 0)
      ring_wait(id, value);
  endtask

  // reads of the counters in traffic
  task automatic counter_read(int address, output logic [31:0] value);
    ring_read(address, value);
    // a snapshot from before a reset or clear can still arrive in the quiet time, so none is kept from it
    if (ring_cycle > counter_quiet_after) begin
      if (address >= REG_LANE_BUSY && address <= REG_BLOCKS_DONE && value < counter_seen[address])
        fail($sformatf("counter %02h fell from %0d to %0d with no clear or reset", address,
                       counter_seen[address], value));
      counter_seen[address] = value;
    end
    if (address == REG_MAX_TURNAROUND && value > 14)
      fail($sformatf("MAX_TURNAROUND %0d is over 14", value));
  endtask

  task automatic counters_restart();
    counter_quiet_after = ring_cycle + 40;
    for (int i = 0; i < 10; i++)
      counter_seen[i] = '0;
  endtask

  initial begin
    forever begin
      int gap;
      logic [31:0] value;
      wait_ring_cycles(1);
      if (ring_gap != 0 && !ring_pause && ring_request_header.size() == 0 && $urandom_range(ring_gap - 1) == 0) begin
        if ($urandom_range(1) == 0)
          counter_read(REG_MAX_TURNAROUND + int'($urandom_range(5)), value);
        else
          random_frame();
      end
    end
  end

  // core input drivers
  always @(posedge clk) begin
    if (md_low_left > 0) begin
      md_low_left--;
      md_ready <= 1'b0;
    end else begin
      md_ready <= ($urandom_range(99) < md_ready_pct);
    end
  end

  always @(posedge clk) begin
    if (pointer_hold_left > 0) begin
      pointer_hold_left--;
      rec_ptr <= pointer_hold_value;
    end else if (pointer_pulse_left > 0) begin
      pointer_pulse_left--;
      rec_ptr <= pointer_base - 8'd100;
    end else begin
      rec_ptr <= pointer_base;
      if (pointer_gap != 0 && $urandom_range(pointer_gap - 1) == 0) begin
        case ($urandom_range(2))
          0: pointer_pulse_left = 1;
          1: pointer_pulse_left = 2;
          default: pointer_pulse_left = 5;
        endcase
      end
    end
  end

  function automatic int burst_address();
    int index;
    int count;
    int s;
    logic [63:0] header;
    logic [63:0] pair;
    int n;
    int x;
    int y;
    int address;
    index = md_next;
    header = block_word(index, 0);
    n = header[21] ? 16 : 8;
    count = header[24:22] > 4 ? 4 : int'(header[24:22]);
    x = int'(header[8:0]);
    y = int'(header[20:9]);
    if (count > 0) begin
      s = $urandom_range(count - 1);
      pair = block_word(index, 1 + s / 2);
      x += int'($signed(pair[32 * (s % 2) +: 16]));
      y += int'($signed(pair[32 * (s % 2) + 16 +: 16]));
    end
    x += $urandom_range(n + 3) - 2;
    y += $urandom_range(n + 3) - 2;
    if (x < 0)
      x = 0;
    if (x > 511)
      x = 511;
    address = ((y & 127) << 5) | (x >> 4);
    if (area_start(address))
      address = address ^ 32;
    return address;
  endfunction

  always @(posedge clk) begin
    int address;
    address = -1;
    if (!rec_hold) begin
      if (write_queue.size() != 0) begin
        address = write_queue.pop_front();
      end else if (burst_left > 0) begin
        burst_left--;
        if (md_next < blocks_started)
          address = burst_address();
      end else if (background_period != 0 && $urandom_range(background_period - 1) == 0) begin
        address = $urandom_range(WINDOW_WORDS - 1);
        if (area_start(address))
          address = address ^ 1;
      end else if (collision_gap != 0 && md_next < blocks_started && $urandom_range(collision_gap - 1) == 0) begin
        case ($urandom_range(2))
          0: burst_left = 0;
          1: burst_left = 1;
          default: burst_left = 4;
        endcase
        address = burst_address();
      end
      if (address >= 0) begin
        rec_valid <= 1'b1;
        rec_addr <= 12'(address);
        rec_data <= window_words[address];
      end else begin
        rec_valid <= 1'b0;
      end
    end
  end

  // source link sender
  always @(posedge clk) begin
    if (src_fire) begin
      source_word++;
      if (source_word == source_words_of(source_block)) begin
        source_done[source_block] = 1'b1;
        source_block++;
        source_word = 0;
      end
    end
    if (core_recovering || source_block >= blocks_started) begin
      src_valid <= 1'b0;
    end else if (!src_valid || src_fire) begin
      if (source_gap_pct != 0 && $urandom_range(99) < source_gap_pct) begin
        src_valid <= 1'b0;
      end else begin
        src_valid <= 1'b1;
        src_data <= case_words[block_base(source_block) + 4 + source_word];
      end
    end
  end

  realtime seed_link_free = -1.0;

  // seed link sender, returns 0 when a core reset cut it short
  // a block sent right after another offers its header in the cycle after the last seed transfer
  task automatic send_block(int index, int epoch, output bit sent);
    int word;
    bit follows;
    word = 0;
    sent = 1'b0;
    follows = $realtime == seed_link_free;
    while (1) begin
      if (!follows) begin
        core_edge();
        if (seed_fire && seed_valid) begin
          word++;
          if (word == 1) begin
            header_cycle[index] = cycle;
            if (first_header < 0)
              first_header = cycle;
          end
          if (word == 3) begin
            seed_done[index] = 1'b1;
            seed_valid = 1'b0;
            sent = 1'b1;
            seed_link_free = $realtime;
            return;
          end
        end
        if (core_epoch != epoch) begin
          seed_valid = 1'b0;
          return;
        end
        if (word > 0 && seed_valid && !seed_fire && pending_resets == 0 && !core_recovering)
          fail($sformatf("seed transfer %0d of block %0d refused after its header was taken", word, index));
      end
      follows = 1'b0;
      if (!seed_valid || seed_fire) begin
        if (seed_gap_pct != 0 && $urandom_range(99) < seed_gap_pct) begin
          seed_valid = 1'b0;
        end else begin
          seed_valid = 1'b1;
          seed_data = block_word(index, word);
        end
      end
    end
  endtask

  // resets
  task automatic core_reset_pulse(int length, int during, int after);
    int writes [$];
    longint start;
    int restart;

    for (int area = 0; area < 16; area++)
      if (during[area])
        writes.push_back(area_address(area, 0));

    rec_hold = 1'b1;
    core_edge();
    start = cycle + 1;
    rst_n = 1'b0;
    rec_valid = 1'b0;
    core_epoch++;
    core_recovering = 1'b1;
    counted_from = cycle;
    md_check_on = 1'b0;
    counter_quiet_after = 1 << 60;
    core_reset_first = start + 3;
    core_reset_last = start + longint'(length) + 2;

    // writes inside the reset are ignored
    for (int i = 1; i <= length + 1; i++) begin
      core_edge();
      if (i == length)
        rst_n = 1'b1;
      if (i >= 2 && i <= length && writes.size() != 0) begin
        int address;
        address = writes.pop_front();
        rec_valid = 1'b1;
        rec_addr = 12'(address);
        rec_data = window_words[address];
      end else begin
        rec_valid = 1'b0;
      end
    end

    // both senders restart at the first block whose result was not taken
    restart = md_next;
    for (int b = restart; b < MAX_BLOCKS; b++) begin
      seed_done[b] = 1'b0;
      source_done[b] = 1'b0;
    end
    blocks_started = restart;
    source_block = restart;
    source_word = 0;
    md_next = restart;
    results_since_clear = 0;
    lane_rows_least = 0;
    lane_rows_most = 0;
    went_on_since_clear = 1'b0;
    md_waiting = 1'b0;
    md_fire_last = 1'b0;
    burst_left = 0;
    counters_restart();
    core_recovering = 1'b0;
    md_check_on = 1'b1;

    // marks written again, the first in the first cycle after the reset
    for (int area = 0; area < 16; area++) begin
      if (after[area]) begin
        core_edge();
        rec_valid = 1'b1;
        rec_addr = 12'(area_address(area, 0));
        rec_data = window_words[area_address(area, 0)];
      end
    end
    core_edge();
    rec_valid = 1'b0;
    rec_hold = 1'b0;
    last_progress = cycle;
  endtask

  task automatic recommit_shadow();
    ring_direct_frame(frame_header(1, REG_LAMBDA, 0), {16'd0, shadow_lambda});
    ring_direct_frame(frame_header(1, REG_STEP_LIMIT, 0), {28'd0, shadow_step_limit});
    ring_direct_frame(frame_header(1, REG_TILE_SIZE, 0), shadow_tile_size);
    expect_no_set = 1'b0;
    ring_direct_frame(frame_header(1, REG_CONTROL, 0), 32'd1);
  endtask

  task automatic ring_reset_pulse(int length, int flags, logic [15:0] lambda_after);
    longint start;
    ring_take();
    ring_edge();
    start = ring_cycle + 1;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_reset_first = start + 3;
    ring_reset_last = start + longint'(length) + 2;
    staged_lambda = 16'd64;
    staged_step_limit = 4'd8;
    staged_tile_size = 32'h0200_0040;
    committed_valid = 1'b0;

    // a frame inside the reset is lost
    for (int i = 1; i <= length + 1; i++) begin
      ring_edge();
      if (i == 3)
        ring_resets_asserted++;
      if (i == length)
        ring_rst_n = 1'b1;
      if ((flags & FLAG_FRAME_IN_RESET) != 0 && i == 2) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame_header(1, REG_LAMBDA, 0);
      end else if ((flags & FLAG_FRAME_IN_RESET) != 0 && i == 3) begin
        ring_in_data = 32'h0000_0011;
      end else begin
        ring_in_valid = 1'b0;
      end
    end
    counters_restart();

    // first frame in the first cycle after the reset
    if ((flags & FLAG_WRITE_AFTER) != 0)
      ring_direct_frame(frame_header(1, REG_LAMBDA, 0), {16'd0, lambda_after});
    if ((flags & FLAG_RECOMMIT) != 0)
      recommit_shadow();
    wait_ring_cycles(2);
    ring_pause = 1'b0;
    if ((flags & FLAG_WRITE_AFTER) != 0) begin
      logic [31:0] value;
      ring_read(REG_LAMBDA, value);
      if (value !== {16'd0, lambda_after})
        fail($sformatf("LAMBDA written just after ring reset reads %08h", value));
    end
    if ((flags & FLAG_RECOMMIT) != 0)
      wait_ring_cycles(16);
  endtask

  task automatic align(int flags, int offset);
    if ((flags & FLAG_ALIGN_RING) != 0) begin
      @(posedge ring_clk);
      wait_cycles(offset);
    end
  endtask

  task automatic core_reset_op(logic [127:0] op);
    int flags;
    int epoch;
    flags = field16(op, 2);
    epoch = core_epoch;
    pending_resets++;
    fork
      begin
        automatic int length = field16(op, 0);
        automatic int delay = field16(op, 1);
        automatic int reset_flags = field16(op, 2);
        automatic int during = field16(op, 3);
        automatic int after = field16(op, 4);
        automatic int offset = field16(op, 5);
        wait_cycles(delay);
        align(reset_flags, offset);
        core_reset_pulse(length, during, after);
        pending_resets--;
      end
    join_none
    if ((flags & FLAG_ASYNC) == 0) begin
      while (core_epoch == epoch || core_recovering)
        @(posedge clk);
    end
  endtask

  task automatic ring_reset_op(logic [127:0] op);
    int flags;
    flags = field16(op, 2);
    pending_resets++;
    fork
      begin
        automatic int length = field16(op, 0);
        automatic int delay = field16(op, 1) + field16(op, 3);
        automatic int reset_flags = field16(op, 2);
        automatic logic [15:0] lambda_after = 16'(field16(op, 4));
        wait_cycles(delay);
        ring_reset_pulse(length, reset_flags, lambda_after);
        pending_resets--;
      end
    join_none
    if ((flags & FLAG_ASYNC) == 0) begin
      while (pending_resets != 0)
        @(posedge clk);
    end
  endtask

  // the core reset starts once the ring registers are cleared, so the old set cannot cross after it
  task automatic both_resets_op(logic [127:0] op);
    int flags;
    flags = field16(op, 2);
    pending_resets++;
    fork
      begin
        automatic int core_length = field16(op, 0);
        automatic int delay = field16(op, 1);
        automatic int reset_flags = field16(op, 2);
        automatic int ring_length = field16(op, 3);
        automatic int after = field16(op, 4);
        automatic int offset = field16(op, 5);
        automatic int asserted = 0;
        wait_cycles(delay);
        asserted = ring_resets_asserted;
        fork
          ring_reset_pulse(ring_length, 0, '0);
          begin
            while (ring_resets_asserted == asserted)
              @(posedge clk);
            wait_cycles(offset);
            core_reset_pulse(core_length, 0, after);
            expect_no_set = 1'b1;
          end
        join
        if ((reset_flags & FLAG_RECOMMIT) != 0) begin
          wait_ring_cycles(20);
          ring_take();
          recommit_shadow();
          ring_pause = 1'b0;
          wait_ring_cycles(16);
        end
        pending_resets--;
      end
    join_none
    if ((flags & FLAG_ASYNC) == 0) begin
      while (pending_resets != 0)
        @(posedge clk);
    end
  endtask

  // ops
  task automatic stage_op(logic [127:0] op);
    int mask;
    mask = field16(op, 3);
    if (mask[0])
      void'(ring_queue(frame_header(1, REG_LAMBDA, 0), 32'(field16(op, 0))));
    if (mask[1])
      void'(ring_queue(frame_header(1, REG_STEP_LIMIT, 0), 32'(field16(op, 1))));
    if (mask[2])
      void'(ring_queue(frame_header(1, REG_TILE_SIZE, 0), {16'(field16(op, 4)), 16'(field16(op, 2))}));
  endtask

  task automatic commit_op(logic [127:0] op);
    logic [31:0] value;
    int id;
    ring_drain();
    shadow_lambda = staged_lambda;
    shadow_step_limit = staged_step_limit;
    shadow_tile_size = staged_tile_size;
    expect_no_set = 1'b0;
    if (field16(op, 0) != 0) begin
      counters_restart();
      counted_from = cycle;
    end
    id = ring_queue(frame_header(1, REG_CONTROL, 0), {30'd0, field16(op, 0) != 0, 1'b1});
    ring_wait(id, value);
    wait_ring_cycles(field16(op, 1));
    if (field16(op, 0) != 0) begin
      results_since_clear = 0;
      lane_rows_least = 0;
      lane_rows_most = 0;
      went_on_since_clear = 1'b0;
      counters_restart();
    end
    ring_read(REG_CONTROL, value);
    if (value !== 32'd1)
      fail($sformatf("CONTROL reads %08h after a commit", value));
  endtask

  task automatic wait_idle(int epoch, output bit cut);
    cut = 1'b0;
    while (pending_resets != 0 || core_recovering || md_next < blocks_started) begin
      @(posedge clk);
      if (core_epoch != epoch) begin
        cut = 1'b1;
        return;
      end
    end
  endtask

  // throughput from port transfers: the span runs from the first header taken to the last result taken
  task automatic throughput_figures(logic [31:0] stall_value);
    longint span;
    int blocks;
    span = last_result - first_header;
    blocks = result_count[0] + result_count[1];
    if (first_header < 0 || last_result <= first_header || result_count[0] == 0 || result_count[1] == 0)
      fail("the workload gives no span of results for both block sizes");
    $display("FIGURE blocks_per_second %0.0f", real'(blocks) * 1.0e9 / (real'(span) * period_ns));
    $display("FIGURE cycles_per_block %0.1f", real'(span) / real'(blocks));
    $display("FIGURE cycles_per_block_8x8 %0.1f", real'(result_gaps[0]) / real'(result_count[0]));
    $display("FIGURE cycles_per_block_16x16 %0.1f", real'(result_gaps[1]) / real'(result_count[1]));
    $display("FIGURE blocks_8x8 %0d", result_count[0]);
    $display("FIGURE blocks_16x16 %0d", result_count[1]);
    $display("FIGURE stall_share_pct %0.2f", 100.0 * real'(stall_value) / real'(span));
  endtask

  task automatic check_counters(int flags, bit print);
    logic [31:0] values [10];
    ring_drain();
    wait_ring_cycles(24);
    while (ring_cycle <= counter_quiet_after)
      @(posedge ring_clk);
    for (int address = 0; address < 10; address++)
      ring_read(address, values[address]);
    if (values[REG_CONTROL] !== {31'd0, committed_valid})
      fail($sformatf("CONTROL reads %08h", values[REG_CONTROL]));
    if (values[REG_MAX_TURNAROUND] > 14)
      fail($sformatf("MAX_TURNAROUND %0d is over 14", values[REG_MAX_TURNAROUND]));
    if (went_on_since_clear && values[REG_MAX_TURNAROUND] != 14)
      fail($sformatf("MAX_TURNAROUND %0d, expected 14 with seeds that went on", values[REG_MAX_TURNAROUND]));
    if (values[REG_LANE_BUSY] > values[REG_WORK_CYCLES])
      fail($sformatf("LANE_BUSY %0d over WORK_CYCLES %0d", values[REG_LANE_BUSY], values[REG_WORK_CYCLES]));
    if (values[REG_BLOCKS_DONE] != results_since_clear)
      fail($sformatf("BLOCKS_DONE %0d, expected %0d", values[REG_BLOCKS_DONE], results_since_clear));
    if (results_since_clear == 0 && (values[REG_MAX_TURNAROUND] != 0 || values[REG_LANE_BUSY] != 0
                                     || values[REG_WORK_CYCLES] != 0))
      fail($sformatf("counters not zero with no block since a clear or reset: turnaround %0d lane busy %0d work %0d",
                     values[REG_MAX_TURNAROUND], values[REG_LANE_BUSY], values[REG_WORK_CYCLES]));
    // one pass a step at eight lanes, two at four
    if (values[REG_LANE_BUSY] < lane_rows_least || values[REG_LANE_BUSY] > lane_rows_most)
      fail($sformatf("LANE_BUSY %0d outside the %0d to %0d unit rows of the blocks done", values[REG_LANE_BUSY],
                     lane_rows_least, lane_rows_most));
    if (values[REG_WORK_CYCLES] > cycle - counted_from || values[REG_STALL_CYCLES] > cycle - counted_from)
      fail($sformatf("WORK_CYCLES %0d or STALL_CYCLES %0d over the %0d cycles since the clear or reset",
                     values[REG_WORK_CYCLES], values[REG_STALL_CYCLES], cycle - counted_from));
    if (results_since_clear != 0 && values[REG_WORK_CYCLES] == 0)
      fail("WORK_CYCLES is zero after blocks were done");
    if (went_on_since_clear && values[REG_LANE_BUSY] == 0)
      fail("LANE_BUSY is zero after seeds were refined");
    if (values[REG_CORE_STATUS] !== 32'd1)
      fail($sformatf("CORE_STATUS reads %08h", values[REG_CORE_STATUS]));
    if ((flags & 2) != 0 && values[REG_STALL_CYCLES] == 0)
      fail("STALL_CYCLES is zero in a run built to stall");
    $display("counters: turnaround %0d lane busy %0d work %0d stall %0d blocks %0d", values[REG_MAX_TURNAROUND],
             values[REG_LANE_BUSY], values[REG_WORK_CYCLES], values[REG_STALL_CYCLES], values[REG_BLOCKS_DONE]);
    for (int i = 0; i < 10; i++)
      counter_seen[i] = values[i];
    if (print) begin
      $display("FIGURE turnaround_cycles %0d", values[REG_MAX_TURNAROUND]);
      $display("FIGURE stall_cycles %0d", values[REG_STALL_CYCLES]);
      if ((flags & 1) != 0) begin
        real percent;
        if (values[REG_WORK_CYCLES] == 0)
          fail("WORK_CYCLES is zero in the workload");
        percent = 100.0 * real'(values[REG_LANE_BUSY]) / real'(values[REG_WORK_CYCLES]);
        $display("FIGURE lane_occupancy_pct %0.1f", percent);
        throughput_figures(values[REG_STALL_CYCLES]);
      end
    end
  endtask

  // groups of blocks timed at the ports
  // a group starts on a multiple of eight cycles after the last result, which a seed's end puts on the slot grid, so
  // that a group sent again meets the same slot phase, and each stall cycle must then delay its last result by one
  task automatic read_marks(output logic [31:0] stall_value, output logic [31:0] work_value,
                            output logic [31:0] lane_value);
    ring_drain();
    wait_ring_cycles(24);
    ring_read(REG_STALL_CYCLES, stall_value);
    ring_read(REG_WORK_CYCLES, work_value);
    ring_read(REG_LANE_BUSY, lane_value);
  endtask

  task automatic group_begin(logic [127:0] op, int epoch);
    bit cut;
    int index;
    index = field16(op, 0);
    if (index >= MAX_GROUPS)
      fail($sformatf("group %0d out of range", index));
    wait_idle(epoch, cut);
    if (cut)
      fail("a core reset cut a timed group");
    read_marks(mark_stall, mark_work, mark_lane);
    if (last_md_rise < 0)
      fail("a timed group has no earlier result to align to");
    @(posedge clk);
    while ((cycle - last_md_rise) % 8 != 0)
      @(posedge clk);
    group_start = cycle;
    group_first_block = blocks_started;
    group_x[index] = field16(op, 1);
  endtask

  task automatic group_finish(logic [127:0] op, int epoch);
    bit cut;
    int index;
    int reference;
    int flags;
    int last;
    longint latency;
    longint span;
    longint work_left;
    logic [31:0] stall_value;
    logic [31:0] work_value;
    logic [31:0] lane_value;
    longint stall;
    longint work;
    longint lane;
    longint lane_least;
    longint lane_most;
    logic [127:0] expect_word;
    index = field16(op, 0);
    reference = field16(op, 1);
    flags = field16(op, 2);
    wait_idle(epoch, cut);
    if (cut)
      fail("a core reset cut a timed group");
    last = blocks_started - 1;
    if (last < group_first_block)
      fail($sformatf("group %0d holds no block", index));
    read_marks(stall_value, work_value, lane_value);
    stall = longint'(stall_value - mark_stall);
    work = longint'(work_value - mark_work);
    lane = longint'(lane_value - mark_lane);
    latency = md_rise_cycle[last] - group_start;
    span = md_rise_cycle[last] - header_cycle[group_first_block];
    lane_least = 0;
    lane_most = 0;
    for (int b = group_first_block; b <= last; b++) begin
      expect_word = case_words[block_base(b) + 3];
      lane_least += 8 * longint'(expect_word[95:80]);
      lane_most += 8 * longint'(expect_word[111:96]);
    end
    $display("group %0d: x %0d latency %0d stall %0d work %0d lane busy %0d", index, group_x[index], latency, stall,
             work, lane);
    group_latency[index] = int'(latency);
    group_stall[index] = int'(stall);

    if (reference != NO_REFERENCE) begin
      if (latency - group_latency[reference] != stall - group_stall[reference])
        fail($sformatf("group %0d: last result %0d cycles later than in group %0d, but %0d more stall cycles",
                       index, latency - group_latency[reference], reference, stall - group_stall[reference]));
    end

    // exact counters of the group
    if (lane == lane_most && lane_passes != 1 && lane_least != lane_most)
      lane_passes = 2;
    else if (lane == lane_least && lane_passes != 2 && lane_least != lane_most)
      lane_passes = 1;
    else if (!(lane == lane_least && lane == lane_most))
      fail($sformatf("group %0d: LANE_BUSY rose by %0d, expected %0d at one pass a step or %0d at two, as before",
                     index, lane, lane_least, lane_most));
    // WORK_CYCLES counts the non-stall cycles from the first header to the last push, so it differs from the span
    // at the ports by the same intake and result latency in every group
    work_left = span - stall - work;
    if (work_offset < 0)
      work_offset = work_left;
    else if (work_left != work_offset)
      fail($sformatf("group %0d: WORK_CYCLES rose by %0d over a span of %0d cycles with %0d stalled, %0d short %s %0d",
                     index, work, span, stall, work_left, "of it, where the first group was", work_offset));
    if ((flags & GROUP_NO_STALL) != 0 && stall != 0)
      fail($sformatf("group %0d: %0d stall cycles where no stall cause may arise", index, stall));
    if ((flags & GROUP_STALL) != 0 && stall == 0)
      fail($sformatf("group %0d: no stall cycle in a group built to stall", index));
    if ((flags & GROUP_BOUND) != 0 && latency > field16(op, 3))
      fail($sformatf("group %0d: last result %0d cycles after the group start, later than %0d", index, latency,
                     field16(op, 3)));
    mark_stall = stall_value;
    mark_work = work_value;
    mark_lane = lane_value;
  endtask

  task automatic inject(logic [127:0] op);
    fork
      begin
        automatic int kind = field16(op, 0);
        automatic int offset = field16(op, 1);
        automatic int length = field16(op, 2);
        automatic int value = field16(op, 3);
        automatic longint start = group_start;
        automatic int first = group_first_block;
        while (cycle < start + offset)
          @(posedge clk);
        #(DRIVE_SKEW);
        case (kind)
          INJECT_POINTER: begin
            pointer_hold_value = 8'(value);
            pointer_hold_left = length;
          end
          INJECT_WRITES: begin
            for (int i = 0; i < length; i++)
              write_queue.push_back(value);
          end
          INJECT_MD_LOW: md_low_left = length;
          INJECT_TABLE_FULL: begin
            // from the cycle after the last seed transfer of the block that fills the table
            while (!seed_done[first + length - 1])
              @(posedge clk);
            while (cycle < start + value) begin
              core_edge();
              if (seed_ready !== 1'b0)
                fail($sformatf("seed_ready is not low while the block table holds blocks %0d to %0d", first,
                               first + length - 1));
            end
          end
          default: fail($sformatf("unknown injection %0d", kind));
        endcase
      end
    join_none
  endtask

  // stall lengths over groups that differ in one cycle count x
  task automatic sweep_check(logic [127:0] op);
    int first;
    int count;
    int kind;
    int parameter_value;
    int boundary;
    int most;
    first = field16(op, 0);
    count = field16(op, 1);
    kind = field16(op, 2);
    parameter_value = field16(op, 3);
    if (kind == SWEEP_RAMP) begin
      // a pointer or md_ready held one cycle longer holds the pipeline one cycle longer, once it holds it at all
      boundary = -1;
      for (int g = first; g < first + count; g++)
        if (boundary < 0 && group_stall[g] != 0)
          boundary = g;
      if (boundary <= first || boundary + 1 >= first + count)
        fail($sformatf("groups %0d to %0d: the first stall (at group %0d) is not inside the sweep", first,
                       first + count - 1, boundary));
      if (group_x[boundary] != group_x[boundary - 1] + 1 || group_x[boundary + 1] != group_x[boundary] + 1)
        fail($sformatf("groups %0d to %0d: the sweep is not one cycle apart at its first stall", first,
                       first + count - 1));
      if (group_stall[boundary] != 1 || group_stall[boundary + 1] != 2)
        fail($sformatf("groups %0d to %0d: stalls of %0d and %0d cycles one and two cycles past the boundary",
                       first, first + count - 1, group_stall[boundary], group_stall[boundary + 1]));
      for (int g = boundary; g < first + count; g++)
        if (group_stall[g] - group_stall[boundary] != group_x[g] - group_x[boundary])
          fail($sformatf("group %0d: %0d stall cycles where %0d follow from group %0d", g, group_stall[g],
                         group_stall[boundary] + group_x[g] - group_x[boundary], boundary));
      $display("sweep %0d to %0d: first stall at x %0d, stalls of 1 to %0d cycles", first, first + count - 1,
               group_x[boundary], group_stall[first + count - 1]);
    end else if (kind == SWEEP_BURST) begin
      // every write of a burst to one word collides once the first one has, so a burst stalls at most its length
      most = 0;
      for (int g = first; g < first + count; g++) begin
        if (group_stall[g] > parameter_value)
          fail($sformatf("group %0d: %0d stall cycles from a burst of %0d writes", g, group_stall[g],
                         parameter_value));
        if (group_stall[g] > most)
          most = group_stall[g];
      end
      if (most != parameter_value)
        fail($sformatf("groups %0d to %0d: no burst of %0d writes stalled for its whole length (longest %0d)", first,
                       first + count - 1, parameter_value, most));
      $display("bursts %0d to %0d: %0d writes stall up to %0d cycles", first, first + count - 1, parameter_value,
               most);
    end else begin
      fail($sformatf("unknown sweep %0d", kind));
    end
  endtask

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle_limit != 0 && cycle > cycle_limit)
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("watchdog: no progress for %0d cycles (block %0d of %0d started, next result %0d)",
                       STALL_LIMIT, blocks_started, block_count, md_next));
    end
  end

  // main sequence
  initial begin
    int op_index;
    int epoch;
    int blocks_passed;
    logic [127:0] op;
    bit done [];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
    $readmemh("tests/cases/window.hex", window_words);
    block_count = int'(case_words[0][31:0]);
    op_count = int'(case_words[0][63:32]);
    cycle_limit = longint'(case_words[0][95:64]);
    op_base = BLOCK_BASE + BLOCK_WORDS * block_count;
    if (block_count <= 0 || op_count <= 0 || block_count > MAX_BLOCKS)
      fail($sformatf("case file for %s is missing or malformed", test_name));
    done = new[op_count];
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      seed_done[b] = 1'b0;
      source_done[b] = 1'b0;
      block_op[b] = 0;
    end
    for (int i = 0; i < 10; i++)
      counter_seen[i] = '0;
    $display("run %s seed %0d: %0d blocks, %0d ops, clk %0.3f ns", test_name, seed, block_count, op_count, period_ns);

    // both domains out of reset
    ring_pause = 1'b1;
    wait_ring_cycles(6);
    ring_edge();
    ring_rst_n = 1'b1;
    ring_reset_last = ring_cycle + 1 + 2;
    core_edge();
    rst_n = 1'b1;
    core_reset_last = cycle + 1 + 2;
    wait_cycles(3);
    core_recovering = 1'b0;
    md_check_on = 1'b1;
    wait_ring_cycles(2);
    ring_pause = 1'b0;

    op_index = 0;
    blocks_passed = 0;
    epoch = core_epoch;
    while (op_index < op_count) begin
      bit cut;
      op = case_words[op_base + op_index];
      cut = 1'b0;
      if (trace)
        $display("cycle %0d: op %0d code %0d fields %032h", cycle, op_index, op[7:0], op);
      if (done[op_index] && int'(op[7:0]) != OP_BLOCK && int'(op[7:0]) != OP_WAIT_IDLE) begin
        op_index++;
        continue;
      end
      case (int'(op[7:0]))
        OP_BLOCK: begin
          int index;
          bit sent;
          logic [127:0] expect_word;
          index = field16(op, 0);
          if (index != blocks_started)
            fail($sformatf("op %0d sends block %0d, expected %0d", op_index, index, blocks_started));
          block_op[index] = op_index;
          expect_word = case_words[block_base(index) + 3];
          pointer_base = expect_word[71:64];
          blocks_started = index + 1;
          send_block(index, epoch, sent);
          cut = !sent;
          if (sent)
            blocks_passed = index + 1;
        end
        OP_WAIT_IDLE: begin
          wait_idle(epoch, cut);
          if (!cut)
            wait_cycles(field16(op, 0));
        end
        OP_STAGE: stage_op(op);
        OP_COMMIT: commit_op(op);
        OP_COMMIT_PASSING: begin
          // the commit goes out on the ring while the next blocks are sent
          shadow_lambda = staged_lambda;
          shadow_step_limit = staged_step_limit;
          shadow_tile_size = staged_tile_size;
          void'(ring_queue(frame_header(1, REG_CONTROL, 0), 32'd1));
        end
        OP_WINDOW: begin
          for (int area = 0; area < 16; area++)
            if (op[8 + area])
              for (int i = 0; i < (field16(op, 1) != 0 ? 1 : 256); i++)
                write_queue.push_back(area_address(area, i));
          while (write_queue.size() != 0)
            @(posedge clk);
          wait_cycles(2);
        end
        OP_AREA_WORDS: begin
          for (int i = 0; i < field16(op, 2); i++)
            write_queue.push_back(area_address(field16(op, 0), field16(op, 1) + i));
          while (write_queue.size() != 0)
            @(posedge clk);
          wait_cycles(2);
        end
        OP_CORE_RESET: core_reset_op(op);
        OP_RING_RESET: ring_reset_op(op);
        OP_BOTH_RESETS: both_resets_op(op);
        OP_MD_LOW: md_low_left = field16(op, 0);
        OP_KNOBS: begin
          md_ready_pct = field16(op, 0);
          seed_gap_pct = field16(op, 1);
          source_gap_pct = field16(op, 2);
          background_period = field16(op, 3);
          pointer_gap = field16(op, 4);
          collision_gap = field16(op, 5);
          ring_gap = field16(op, 6);
        end
        OP_CHECK_COUNTERS: begin
          wait_idle(epoch, cut);
          if (!cut)
            check_counters(field16(op, 0), 1'b0);
        end
        OP_GROUP: group_begin(op, epoch);
        OP_INJECT: inject(op);
        OP_GROUP_END: group_finish(op, epoch);
        OP_SWEEP: sweep_check(op);
        OP_RING_FRAMES: begin
          for (int i = 0; i < field16(op, 0); i++)
            random_frame();
          ring_drain();
        end
        OP_END: begin
          wait_idle(epoch, cut);
          if (!cut) begin
            ring_gap = 0;
            check_counters(field16(op, 0), 1'b1);
            if (md_next != block_count)
              fail($sformatf("%0d of %0d results delivered", md_next, block_count));
            if (mismatches != 0)
              fail($sformatf("%0d results mismatched", mismatches));
            $display("FIGURE cycles %0d", cycle);
            stopped = 1'b1;
            $display("BENCH PASS");
            $finish;
            break;
          end
        end
        default: fail($sformatf("unknown op %0d at %0d", op[7:0], op_index));
      endcase
      last_progress = cycle;

      // after a core reset, resend from the first block not fully sent on both links
      if (core_epoch != epoch) begin
        while (core_recovering)
          @(posedge clk);
        epoch = core_epoch;
        if (!cut)
          done[op_index] = 1'b1;
        if (blocks_started < blocks_passed) begin
          op_index = block_op[blocks_started];
          blocks_passed = blocks_started;
        end else if (!cut) begin
          op_index++;
        end
        continue;
      end
      if (cut)
        fail("an op was cut short with no core reset");
      done[op_index] = 1'b1;
      op_index++;
    end
    if (!stopped)
      fail("case ended without an end op");
  end

endmodule
