// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module xprop_tb;

    localparam CLK_PERIOD = 12.5;
    localparam HCLK_PERIOD = 20.0;
    localparam RUN_CYCLES = 400;

    // minimum reset lengths of the interface: 8 clk and 5 hclk cycles, 4 hclk and 6 clk cycles
    localparam RST_LOW = 8 * CLK_PERIOD > 5 * HCLK_PERIOD ? 8 * CLK_PERIOD : 5 * HCLK_PERIOD;
    localparam HRESET_LOW = 4 * HCLK_PERIOD > 6 * CLK_PERIOD ? 4 * HCLK_PERIOD : 6 * CLK_PERIOD;

    // Each flop of the unit-delay cell models takes 1 ns, and the clk domain reset passes through
    // the reset synchronizer's flop before it reaches the others, so outputs settle 2 ns after the pin.
    localparam RESET_ACT = 4.0;

    reg          clk = 1'b0;
    reg          hclk = 1'b0;
    reg          rst_n = 1'b1;
    reg          hresetn = 1'b1;
    reg  [111:0] adc_data = 112'd0;
    reg  [7:0]   adc_ovr = 8'd0;
    wire         trig_busy;
    wire [63:0]  rec_data;
    wire         rec_valid;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire [7:0]   scan_out;

    nemesia_ecap dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_data   (adc_data),
        .adc_ovr    (adc_ovr),
        .trig_valid (1'b0),
        .trig_sync  (1'b0),
        .trig_data  (72'd0),
        .trig_busy  (trig_busy),
        .rec_data   (rec_data),
        .rec_valid  (rec_valid),
        .rec_ready  (1'b1),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (1'b0),
        .haddr      (12'd0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd2),
        .hready     (1'b1),
        .hwdata     (32'd0),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(HCLK_PERIOD / 3);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // ADC samples keep arriving, known but arbitrary
    reg [31:0] lfsr = 32'h6A09E667;
    integer    lane;

    always @(negedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            adc_data[28*lane +: 28] = lfsr[27:0];
        end
        adc_ovr = lfsr[31:24];
    end

    // resets together, each for its minimum length
    reg     checking = 1'b0;
    integer clk_cycle = 0;
    integer release_cycle = -1;

    always @(posedge clk)
        clk_cycle = clk_cycle + 1;

    // hresetn is released 1 ns after an hclk edge, as a synchronous release.
    initial begin
        @(posedge hclk);
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            #(HRESET_LOW) hresetn = 1'b1;
            #(RST_LOW) rst_n = 1'b1;
            #(RESET_ACT) checking = 1'b1;
        join
        release_cycle = clk_cycle;
        $display("both resets asserted for their minimum lengths: rst_n %0.1f ns, hresetn %0.1f ns",
            RST_LOW, HRESET_LOW);
        repeat (RUN_CYCLES) @(posedge clk);
        checking = 1'b0;
        report;
    end

    // samples at both edges of both clocks
    integer samples = 0;
    integer unknown_busy = 0;
    integer unknown_valid = 0;
    integer unknown_ready = 0;
    integer unknown_resp = 0;
    integer unknown_scan = 0;
    integer unknown_rec_data = 0;
    integer unknown_rec_data_valid = 0;
    integer unknown_hrdata = 0;
    integer busy_fall_cycle = -1;
    realtime first_unknown = -1.0;

    task sample;
        reg unknown;
        begin
            samples = samples + 1;
            unknown = 1'b0;
            if (^trig_busy === 1'bx) begin
                unknown_busy = unknown_busy + 1;
                unknown = 1'b1;
            end
            if (^rec_valid === 1'bx) begin
                unknown_valid = unknown_valid + 1;
                unknown = 1'b1;
            end
            if (^hreadyout === 1'bx) begin
                unknown_ready = unknown_ready + 1;
                unknown = 1'b1;
            end
            if (^hresp === 1'bx) begin
                unknown_resp = unknown_resp + 1;
                unknown = 1'b1;
            end
            if (^scan_out === 1'bx) begin
                unknown_scan = unknown_scan + 1;
                unknown = 1'b1;
            end
            if (unknown && first_unknown < 0.0)
                first_unknown = $realtime;
            if (^rec_data === 1'bx) begin
                unknown_rec_data = unknown_rec_data + 1;
                if (rec_valid !== 1'b0)
                    unknown_rec_data_valid = unknown_rec_data_valid + 1;
            end
            if (^hrdata === 1'bx)
                unknown_hrdata = unknown_hrdata + 1;
            if (busy_fall_cycle < 0 && rst_n && trig_busy === 1'b0)
                busy_fall_cycle = clk_cycle - release_cycle;
        end
    endtask

    always @(clk)
        if (checking)
            sample;

    always @(hclk)
        if (checking)
            sample;

    task report;
        integer failures;
        begin
            failures = unknown_busy + unknown_valid + unknown_ready + unknown_resp + unknown_scan;
            $display("trig_busy  unknown in %0d of %0d samples", unknown_busy, samples);
            $display("rec_valid  unknown in %0d of %0d samples", unknown_valid, samples);
            $display("hreadyout  unknown in %0d of %0d samples", unknown_ready, samples);
            $display("hresp      unknown in %0d of %0d samples", unknown_resp, samples);
            $display("scan_out   unknown in %0d of %0d samples", unknown_scan, samples);
            $display("note: rec_data has unknown bits in %0d samples, %0d of them with rec_valid not low",
                unknown_rec_data, unknown_rec_data_valid);
            $display("note: hrdata has unknown bits in %0d samples (no AHB transfer is made)", unknown_hrdata);
            if (busy_fall_cycle >= 0)
                $display("note: trig_busy fell %0d clk cycles after rst_n rose", busy_fall_cycle);
            else
                $display("note: trig_busy stayed high for %0d clk cycles after rst_n rose", RUN_CYCLES);
            if (failures > 0 || unknown_rec_data_valid > 0)
                $fatal(1, "XPROP FAIL: %0d unknown control output samples (the first at %0.2f ns), %0d of rec_data while valid",
                    failures, first_unknown, unknown_rec_data_valid);
            $display("XPROP PASS: %0d samples over %0d clk cycles after rst_n", samples, RUN_CYCLES);
            $finish;
        end
    endtask

endmodule
