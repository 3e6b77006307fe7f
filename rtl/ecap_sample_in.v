// Channel input register, pairing two flagged samples into one delay-line word
module ecap_sample_in (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_cycle,
    input  wire [13:0] sample_data,
    input  wire        sample_ovr,
    input  wire        sample_sync,
    output wire [31:0] pair
);

    wire        low_clk;
    wire        high_clk;
    reg  [15:0] low_sample;
    reg  [15:0] high_sample;

    // Even samples load at the end of a write cycle, odd ones at the end of a read cycle
    ecap_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (write_cycle),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    ecap_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (!write_cycle),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk) begin
        low_sample <= {sample_sync, sample_ovr, sample_data};
    end

    always @(posedge high_clk) begin
        high_sample <= {sample_sync, sample_ovr, sample_data};
    end

    assign pair = {high_sample, low_sample};

endmodule
