module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int RING_CHAIN = 15;
    localparam int MARGIN = 64;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    epazote_ibc dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .seed_valid     (1'b0),
        .seed_ready     (),
        .seed_data      (64'd0),
        .src_valid      (1'b0),
        .src_ready      (),
        .src_data       (128'd0),
        .rec_valid      (1'b0),
        .rec_addr       (12'd0),
        .rec_data       (128'd0),
        .rec_ptr        (8'd0),
        .md_valid       (),
        .md_ready       (1'b0),
        .md_data        (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (32'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // both clocks at the 10 ns shift period, the ring clock a quarter period later
    always #5000 clk = ~clk;
    initial begin
        #2500;
        forever #5000 ring_clk = ~ring_clk;
    end

    // chain lengths and polarity, traced from the routed netlist
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest;
    int cycles;
    bit pattern [CHAINS][];
    int checked [CHAINS];
    int wrong [CHAINS];
    int core_cycle;
    int ring_cycle;
    int core_done;
    int ring_done;

    initial begin
        string chain_file;
        int handle;
        int chain;
        int flops;
        int polarity;
        int seed;
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "no +chains= file");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        handle = $fopen(chain_file, "r");
        if (handle == 0) begin
            $fatal(1, "cannot read %s", chain_file);
        end
        for (int line = 0; line < CHAINS; line++) begin
            if ($fscanf(handle, "%d %d %d", chain, flops, polarity) != 3 || chain != line || flops < 1) begin
                $fatal(1, "line %0d of %s is not a chain", line, chain_file);
            end
            length[chain] = flops;
            inverted[chain] = polarity[0];
        end
        $fclose(handle);

        // a random word per chain, longer than the longest chain, seen whole at every output
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            longest = (length[i] > longest) ? length[i] : longest;
        end
        cycles = 2 * longest + MARGIN;
        void'($urandom(seed));
        for (int i = 0; i < CHAINS; i++) begin
            pattern[i] = new[cycles];
            foreach (pattern[i][bit_index]) begin
                pattern[i][bit_index] = $urandom_range(1, 0) == 1;
            end
        end
    end

    // Each chain is driven and sampled at the falling edge of its own clock. The output seen there is
    // the input of the rising edge a chain length earlier.
    task automatic shift(input int first, input int last, input int cycle);
        for (int i = first; i <= last; i++) begin
            if (cycle >= length[i]) begin
                checked[i]++;
                if (scan_out[i] !== (pattern[i][cycle - length[i]] ^ inverted[i])) begin
                    if (wrong[i] < 4) begin
                        $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i],
                                 pattern[i][cycle - length[i]] ^ inverted[i]);
                    end
                    wrong[i]++;
                end
            end
            scan_in[i] = pattern[i][cycle];
        end
    endtask

    always @(negedge clk) begin
        if (cycles > 0 && core_cycle < cycles) begin
            shift(0, RING_CHAIN - 1, core_cycle);
            core_cycle++;
        end else if (cycles > 0) begin
            core_done = 1;
        end
    end

    always @(negedge ring_clk) begin
        if (cycles > 0 && ring_cycle < cycles) begin
            shift(RING_CHAIN, RING_CHAIN, ring_cycle);
            ring_cycle++;
        end else if (cycles > 0) begin
            ring_done = 1;
        end
    end

    // verdict
    initial begin
        int failures;
        wait (core_done && ring_done);
        failures = 0;
        for (int i = 0; i < CHAINS; i++) begin
            $display("chain %2d  %4d flops  %s  %4d bits checked  %0d wrong", i, length[i],
                     inverted[i] ? "inverting" : "in phase ", checked[i], wrong[i]);
            if (wrong[i] != 0 || checked[i] != cycles - length[i]) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $fatal(1, "SCAN FAIL: %0d chains", failures);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
