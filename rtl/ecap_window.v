// One gate window of a channel. A trigger arms it with open time, tag and sequence number, and it
// opens in the cycle in which the window time equals the open time; the compare is registered, so
// the open is acted on one cycle later, when the window loads its start sample and length and
// waits for the packer. While it waits it watches the delay-line writes, and a write to the SRAM
// word of its start sample marks the whole record lost.
module ecap_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        arm,
    input  wire [47:0] arm_time,
    input  wire [15:0] arm_tag,
    input  wire [31:0] arm_sequence,
    input  wire [47:0] now,
    input  wire        retire,
    input  wire [10:0] open_start,
    input  wire [11:0] open_length,
    input  wire        open_envelope,
    input  wire        take,
    input  wire        write_cycle,
    input  wire [8:0]  write_address,
    output reg         armed,
    output reg         hit,
    output reg         waiting,
    output wire        retiring,
    output reg  [47:0] open_time,
    output reg  [15:0] tag,
    output reg  [31:0] sequence_number,
    output reg  [10:0] start,
    output reg  [11:0] length,
    output reg         envelope,
    output wire        expired
);

    wire arm_clk;
    wire open_clk;
    wire match;
    wire overwrite;
    reg  expired_flag;

    // Register banks
    ecap_clock_gate u_arm_gate (
        .clk         (clk),
        .enable      (arm),
        .test_enable (scan_en),
        .gated_clk   (arm_clk)
    );

    ecap_clock_gate u_open_gate (
        .clk         (clk),
        .enable      (hit),
        .test_enable (scan_en),
        .gated_clk   (open_clk)
    );

    always @(posedge arm_clk) begin
        open_time <= arm_time;
        tag <= arm_tag;
        sequence_number <= arm_sequence;
    end

    always @(posedge open_clk) begin
        start <= open_start;
        length <= open_length;
        envelope <= open_envelope;
    end

    // Open compare
    assign match = now == open_time;

    // A sync retires the window unless its compare hit in the cycle before
    assign retiring = retire && armed && !hit;

    // Start word rewritten while waiting
    assign overwrite = write_cycle && (write_address == start[9:1]);
    assign expired = expired_flag || overwrite;

    // Window state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            hit <= 1'b0;
            waiting <= 1'b0;
            expired_flag <= 1'b0;
        end else begin
            armed <= arm || (armed && !hit && !retiring);
            hit <= armed && !hit && !retire && match;
            waiting <= hit || (waiting && !take);
            expired_flag <= waiting && !take && expired;
        end
    end

endmodule
