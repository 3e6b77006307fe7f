// Scan shift through every chain of the layout netlist
`timescale 1ns/1ps
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_BITS = 4096;
    localparam MARGIN = 128;

    // Unequal shift periods, so that a chain on the wrong clock shows a wrong length.
    localparam CLK_PERIOD = 50.0;
    localparam HCLK_PERIOD = 64.0;

    reg          clk = 1'b0;
    reg          hclk = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    wire         trig_busy;
    wire [63:0]  rec_data;
    wire         rec_valid;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;

    nemesia_ecap dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .adc_data   (112'd0),
        .adc_ovr    (8'd0),
        .trig_valid (1'b0),
        .trig_sync  (1'b0),
        .trig_data  (72'd0),
        .trig_busy  (trig_busy),
        .rec_data   (rec_data),
        .rec_valid  (rec_valid),
        .rec_ready  (1'b0),
        .hclk       (hclk),
        .hresetn    (1'b1),
        .hsel       (1'b0),
        .haddr      (12'd0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd0),
        .hready     (1'b1),
        .hwdata     (32'd0),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // chain lengths and clocks from the stitching report
    reg [1023:0]     chains_path;
    reg [8*256-1:0]  line;
    reg [8*16-1:0]   domain;
    integer          file;
    integer          found;
    integer          chain;
    integer          length;
    integer          chain_length [0:CHAINS-1];
    reg [CHAINS-1:0] listed;
    reg [CHAINS-1:0] on_hclk;
    integer          longest;
    integer          pattern_bits;
    integer          shift_cycles;

    initial begin
        listed = 0;
        on_hclk = 0;
        longest = 0;
        if (!$value$plusargs("chains=%s", chains_path))
            $fatal(1, "SCAN FAIL: no +chains=REPORT given");
        file = $fopen(chains_path, "r");
        if (file == 0)
            $fatal(1, "SCAN FAIL: cannot read %0s", chains_path);
        while (!$feof(file)) begin
            found = $fgets(line, file);
            found = $sscanf(line, "chain %d domain %s length %d", chain, domain, length);
            if (found == 3 && chain >= 0 && chain < CHAINS) begin
                chain_length[chain] = length;
                listed[chain] = 1'b1;
                on_hclk[chain] = domain == "hclk";
                if (length > longest)
                    longest = length;
            end
        end
        $fclose(file);
        pattern_bits = longest + MARGIN;
        shift_cycles = pattern_bits + longest + MARGIN;
        if (shift_cycles > MAX_BITS)
            $fatal(1, "SCAN FAIL: chains of %0d flops are too long for this bench", longest);
    end

    // pseudo-random pattern per chain
    reg [MAX_BITS-1:0] pattern  [0:CHAINS-1];
    reg [MAX_BITS-1:0] response [0:CHAINS-1];
    reg [31:0]         lfsr;
    integer            bit_index;
    integer            index;

    initial begin
        lfsr = 32'h1D872B41;
        for (index = 0; index < CHAINS; index = index + 1) begin
            for (bit_index = 0; bit_index < MAX_BITS; bit_index = bit_index + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[index][bit_index] = lfsr[0];
            end
            response[index] = {MAX_BITS{1'bx}};
        end
    end

    // clocks, each stopped once its chains are through
    integer clk_cycle = 0;
    integer hclk_cycle = 0;

    always #(CLK_PERIOD / 2) clk = ~clk & (clk_cycle < shift_cycles);

    initial begin
        #(HCLK_PERIOD / 3);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk & (hclk_cycle < shift_cycles);
    end

    // Sample scan_out and present the next bit at the falling edge, half a cycle from the
    // capturing rising edge.
    task automatic shift_bit;
        input integer chain;
        input integer cycle;
        begin
            response[chain][cycle] = scan_out[chain];
            scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
        end
    endtask

    integer clk_chain;
    integer hclk_chain;

    always @(negedge clk) begin
        for (clk_chain = 0; clk_chain < CHAINS; clk_chain = clk_chain + 1)
            if (!on_hclk[clk_chain])
                shift_bit(clk_chain, clk_cycle);
        clk_cycle = clk_cycle + 1;
    end

    always @(negedge hclk) begin
        for (hclk_chain = 0; hclk_chain < CHAINS; hclk_chain = hclk_chain + 1)
            if (on_hclk[hclk_chain])
                shift_bit(hclk_chain, hclk_cycle);
        hclk_cycle = hclk_cycle + 1;
    end

    // Bit k, presented before rising edge k + 1, leaves the last of L flops after edge k + L and
    // is sampled in cycle k + L, so the pattern must come back with a lag of exactly L.
    function integer bit_errors;
        input integer chain;
        input integer lag;
        integer k;
        begin
            bit_errors = 0;
            for (k = 0; k < pattern_bits; k = k + 1)
                if (response[chain][k + lag] !== pattern[chain][k])
                    bit_errors = bit_errors + 1;
        end
    endfunction

    // the lag at which a failing chain returns the pattern, if any
    function integer lag_found;
        input integer chain;
        integer lag;
        begin
            lag_found = -1;
            for (lag = 0; lag_found < 0 && lag + pattern_bits <= shift_cycles; lag = lag + 1)
                if (bit_errors(chain, lag) == 0)
                    lag_found = lag;
        end
    endfunction

    integer failed;
    integer errors;
    integer lag;

    initial begin
        failed = 0;
        #1;
        wait (clk_cycle >= shift_cycles && hclk_cycle >= shift_cycles);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!listed[chain]) begin
                $display("chain %0d: not in the report  FAIL", chain);
                failed = failed + 1;
            end else begin
                errors = bit_errors(chain, chain_length[chain]);
                for (index = chain_length[chain] + pattern_bits; index < shift_cycles; index = index + 1)
                    if (response[chain][index] !== 1'b0)
                        errors = errors + 1;
                if (errors == 0)
                    $display("chain %0d on %0s: %0d flops, %0d bits back after %0d cycles  pass",
                        chain, on_hclk[chain] ? "hclk" : "clk", chain_length[chain], pattern_bits,
                        chain_length[chain]);
                else begin
                    lag = lag_found(chain);
                    if (lag < 0)
                        $display("chain %0d on %0s: %0d flops, %0d bits wrong after %0d cycles, pattern back at no lag  FAIL",
                            chain, on_hclk[chain] ? "hclk" : "clk", chain_length[chain], errors, chain_length[chain]);
                    else
                        $display("chain %0d on %0s: %0d flops, %0d bits wrong after %0d cycles, pattern back after %0d  FAIL",
                            chain, on_hclk[chain] ? "hclk" : "clk", chain_length[chain], errors, chain_length[chain], lag);
                    failed = failed + 1;
                end
            end
        end
        if (failed > 0)
            $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $display("SCAN PASS: %0d chains, %0d-bit pattern", CHAINS, pattern_bits);
        $finish;
    end

endmodule
