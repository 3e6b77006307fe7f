// Record link output: read issue, read capture, and a three-word queue whose head is the rec_data
// port register. A read is issued only while fewer than three words would be outstanding after
// this cycle's transfer, counting words in the SRAM, in the capture register and in the queue, so
// a captured word always finds a place. rec_ready drives the load enables of the queue directly,
// and with rec_ready high one word leaves in every cycle.
module ecap_link_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        block_ready,
    output wire        read_enable,
    input  wire [63:0] read_data,
    output reg  [63:0] rec_data,
    output reg         rec_valid,
    input  wire        rec_ready
);

    reg [1:0] outstanding;
    wire      transfer;
    wire      room;

    assign transfer    = rec_valid & rec_ready;
    assign room        = ~&outstanding;
    assign read_enable = block_ready & (room | rec_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outstanding <= 2'd0;
        else if (read_enable && !transfer)
            outstanding <= outstanding + 2'd1;
        else if (transfer && !read_enable)
            outstanding <= outstanding - 2'd1;
    end

    // read capture at the macro pins
    reg        read_pending;
    reg        capture_valid;
    reg [63:0] capture_data;
    wire       capture_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_pending  <= read_enable;
            capture_valid <= read_pending;
        end
    end

    ecap_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n)
            capture_data <= 64'd0;
        else
            capture_data <= read_data;
    end

    // output queue: rec_data, then two skid entries
    reg        skid_valid_0;
    reg        skid_valid_1;
    reg [63:0] skid_data_0;
    reg [63:0] skid_data_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid    <= 1'b0;
            skid_valid_0 <= 1'b0;
            skid_valid_1 <= 1'b0;
        end else if (transfer && !capture_valid) begin
            rec_valid    <= skid_valid_0;
            skid_valid_0 <= skid_valid_1;
            skid_valid_1 <= 1'b0;
        end else if (capture_valid && !transfer) begin
            rec_valid    <= 1'b1;
            skid_valid_0 <= rec_valid;
            skid_valid_1 <= skid_valid_0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rec_data <= 64'd0;
        else if (rec_ready || !rec_valid)
            rec_data <= skid_valid_0 ? skid_data_0 : capture_data;
    end

    always @(posedge clk) begin
        if (rec_ready || !skid_valid_0)
            skid_data_0 <= skid_valid_1 ? skid_data_1 : capture_data;
        if (rec_ready || !skid_valid_1)
            skid_data_1 <= capture_data;
    end

endmodule
