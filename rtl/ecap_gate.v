// Window allocation, sync retirement and open order for one channel. A trigger arms the lowest
// free window, and a sync, one cycle after it reaches the channel, retires every armed window
// whose compare has not hit; such a window counts as free in that cycle, so a trigger that
// follows the sync on the bus can take it. An order bit for each pair of windows records which
// one opened first, and the oldest waiting window is offered to the packer.
module ecap_gate #(
    parameter WINDOWS = 4,
    parameter OPENED_BITS = 10
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  dist_arm,
    input  wire                  dist_sync,
    input  wire [11:0]           cfg_length,
    input  wire                  cfg_envelope,
    input  wire [WINDOWS-1:0]    armed,
    input  wire [WINDOWS-1:0]    hit,
    input  wire [WINDOWS-1:0]    waiting,
    input  wire [WINDOWS-1:0]    retiring,
    input  wire [48*WINDOWS-1:0] window_time,
    input  wire [16*WINDOWS-1:0] window_tag,
    input  wire [32*WINDOWS-1:0] window_sequence,
    input  wire [11*WINDOWS-1:0] window_start,
    input  wire [12*WINDOWS-1:0] window_length,
    input  wire [WINDOWS-1:0]    window_envelope,
    input  wire [WINDOWS-1:0]    window_expired,
    input  wire                  take,
    output wire [WINDOWS-1:0]    arm_select,
    output wire [WINDOWS-1:0]    take_select,
    output reg                   retire,
    output reg  [11:0]           open_length,
    output reg                   open_envelope,
    output reg  [OPENED_BITS-1:0] opened_blocks,
    output wire                  head_valid,
    output reg  [47:0]           head_time,
    output reg  [15:0]           head_tag,
    output reg  [31:0]           head_sequence,
    output reg  [10:0]           head_start,
    output reg  [11:0]           head_length,
    output reg                   head_envelope,
    output reg                   head_expired,
    output reg                   ev_no_window,
    output reg  [2:0]            ev_retired
);

    wire [WINDOWS-1:0]         free;
    wire [WINDOWS-1:0]         lowest_free;
    wire [WINDOWS*WINDOWS-1:0] opened_first;
    wire [WINDOWS-1:0]         head;
    reg  [2:0]                 retired_count;
    reg  [7:0]                 open_blocks;
    wire [12:0]                record_span;
    wire [7:0]                 span_fold;
    wire [5:0]                 span_refold;
    integer                    k;

    genvar i;
    genvar j;

    // Allocation
    assign free = (~armed & ~waiting) | retiring;
    assign lowest_free = free & ~(free - {{(WINDOWS-1){1'b0}}, 1'b1});
    assign arm_select = dist_arm ? lowest_free : {WINDOWS{1'b0}};

    // Sync and configuration
    // Length and envelope are registered so that a window takes them from its opening cycle,
    // as it takes the depth through the output position.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire <= 1'b0;
            open_length <= 12'd0;
            open_envelope <= 1'b0;
        end else begin
            retire <= dist_sync;
            open_length <= cfg_length;
            open_envelope <= cfg_envelope;
        end
    end

    // Record blocks of the open length, ceil((length + 12) / 31)
    // Division by 31 as x / 32 + x / (32 * 31), folded twice, which is exact up to x = 4137.
    assign record_span = {1'b0, cfg_length} + 13'd42;
    assign span_fold = record_span[12:5] + {3'd0, record_span[4:0]};
    assign span_refold = {3'd0, span_fold[7:5]} + {1'b0, span_fold[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_blocks <= 8'd0;
        end else begin
            open_blocks <= record_span[12:5] + {5'd0, span_fold[7:5]} + {7'd0, span_refold >= 6'd31};
        end
    end

    // Blocks of the windows that open in this cycle, all of the same length
    always @* begin
        opened_blocks = {OPENED_BITS{1'b0}};
        for (k = 0; k < WINDOWS; k = k + 1) begin
            opened_blocks = opened_blocks + (open_blocks & {8{hit[k]}});
        end
    end

    // Open order, opened_first[i*WINDOWS+j] set when window i opened ahead of window j
    generate
        for (i = 0; i < WINDOWS; i = i + 1) begin : row
            assign opened_first[i*WINDOWS+i] = 1'b1;
            for (j = i + 1; j < WINDOWS; j = j + 1) begin : pair
                reg earlier;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        earlier <= 1'b0;
                    end else if (hit[j]) begin
                        earlier <= 1'b1;
                    end else if (hit[i]) begin
                        earlier <= 1'b0;
                    end
                end

                assign opened_first[i*WINDOWS+j] = earlier;
                assign opened_first[j*WINDOWS+i] = !earlier;
            end
        end

        for (i = 0; i < WINDOWS; i = i + 1) begin : oldest
            assign head[i] = waiting[i] && (&(~waiting | opened_first[i*WINDOWS +: WINDOWS]));
        end
    endgenerate

    assign head_valid = |waiting;
    assign take_select = take ? head : {WINDOWS{1'b0}};

    // Descriptor of the oldest waiting window
    always @* begin
        head_time = 48'd0;
        head_tag = 16'd0;
        head_sequence = 32'd0;
        head_start = 11'd0;
        head_length = 12'd0;
        head_envelope = 1'b0;
        head_expired = 1'b0;
        for (k = 0; k < WINDOWS; k = k + 1) begin
            head_time = head_time | (window_time[48*k +: 48] & {48{head[k]}});
            head_tag = head_tag | (window_tag[16*k +: 16] & {16{head[k]}});
            head_sequence = head_sequence | (window_sequence[32*k +: 32] & {32{head[k]}});
            head_start = head_start | (window_start[11*k +: 11] & {11{head[k]}});
            head_length = head_length | (window_length[12*k +: 12] & {12{head[k]}});
            head_envelope = head_envelope | (window_envelope[k] & head[k]);
            head_expired = head_expired | (window_expired[k] & head[k]);
        end
    end

    // Events
    always @* begin
        retired_count = 3'd0;
        for (k = 0; k < WINDOWS; k = k + 1) begin
            retired_count = retired_count + {2'b00, retiring[k]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_no_window <= 1'b0;
            ev_retired <= 3'd0;
        end else begin
            ev_no_window <= dist_arm && !(|free);
            ev_retired <= retired_count;
        end
    end

endmodule
