// Delay-line write pointer, output position and port-0 schedule of the delay-line SRAM.
// The free-running sample count writes one sample pair on every even count and gives every odd
// count to the packer's read. Sample number n is the one at the channel input when the count was
// n - 2, so the output position (count - depth) is the sample of pin cycle c - depth - 4. The
// write position is the count itself, the sample pair that the current write cycle stores.
module ecap_delay_line (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [9:0]  cfg_depth,
    input  wire [31:0] pair,
    input  wire        read_request,
    input  wire [8:0]  read_address,
    output wire        write_cycle,
    output wire [8:0]  write_address,
    output wire [10:0] write_position,
    output reg  [10:0] output_position,
    output wire        sram_csb,
    output wire        sram_web,
    output wire [8:0]  sram_address,
    output wire [31:0] sram_din
);

    reg [10:0] sample_count;

    // Free-running sample count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 11'd0;
        end else begin
            sample_count <= sample_count + 11'd1;
        end
    end

    // Output position of the previous cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_position <= 11'd0;
        end else begin
            output_position <= sample_count - {1'b0, cfg_depth};
        end
    end

    assign write_cycle = !sample_count[0];
    assign write_address = sample_count[9:1];
    assign write_position = sample_count;

    // Port 0 schedule
    assign sram_csb = !write_cycle && !read_request;
    assign sram_web = !write_cycle;
    assign sram_address = write_cycle ? write_address : read_address;
    assign sram_din = pair;

endmodule
