// Record buffer of 64 blocks of eight 64-bit words, held in two SRAMs side by side.
// Port 0 of both macros takes the commit write register, port 1 reads for the link. Blocks are
// allocated and released in one circular order; a block counts as complete once its word 7 is
// written, and the link reads only the oldest block, and only when it is complete. A block is free
// again in the cycle after its last word has been read.
module ecap_record_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [8:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        allocate,
    output reg  [5:0]  allocate_block,
    output reg         block_available,
    output reg  [6:0]  free_blocks,
    input  wire        read_enable,
    output wire        block_ready,
    output wire [63:0] read_data
);

    reg [63:0] block_complete;
    reg [5:0]  read_block;
    reg [2:0]  read_word;
    wire       release_block;

    assign block_ready   = block_complete[read_block];
    assign release_block = read_enable & (&read_word);

    // allocation and free count
    // A released block is counted free one cycle later, which keeps rec_ready, through the read
    // issue, out of the free count. The available flag is a register beside the count, so the
    // arbiter's choice only selects between precomputed values.
    reg  block_released;
    wire free_one;
    wire free_many;

    assign free_one  = free_blocks == 7'd1;
    assign free_many = free_blocks > 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_block  <= 6'd0;
            free_blocks     <= 7'd64;
            block_available <= 1'b1;
            block_released  <= 1'b0;
        end else begin
            block_released  <= release_block;
            block_available <= free_many | block_released | (free_one & ~allocate);
            if (allocate)
                allocate_block <= allocate_block + 6'd1;
            if (allocate && !block_released)
                free_blocks <= free_blocks - 7'd1;
            else if (block_released && !allocate)
                free_blocks <= free_blocks + 7'd1;
        end
    end

    // block completion and in-order release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_complete <= 64'd0;
            read_block     <= 6'd0;
            read_word      <= 3'd0;
        end else begin
            if (write_valid && (&write_address[2:0]))
                block_complete[write_address[8:3]] <= 1'b1;
            if (release_block)
                block_complete[read_block] <= 1'b0;
            if (read_enable)
                read_word <= read_word + 3'd1;
            if (release_block)
                read_block <= read_block + 6'd1;
        end
    end

    // SRAMs: bits 31:0 and 63:32. Port 0 is clocked in the cycles that write it. Port 1 is clocked
    // while the oldest block is complete, which it is in every cycle that reads it: its gate takes
    // block_ready, from registers, and not read_enable, which rec_ready reaches from its pin.
    wire [31:0] unused_low;
    wire [31:0] unused_high;

    ecap_sram_512x32 u_sram_low (
        .scan_en     (scan_en),
        .clk0        (clk),
        .clk0_enable (write_valid),
        .csb0   (~write_valid),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data[31:0]),
        .dout0  (unused_low),
        .clk1        (clk),
        .clk1_enable (block_ready),
        .csb1   (~read_enable),
        .addr1  ({read_block, read_word}),
        .dout1  (read_data[31:0])
    );

    ecap_sram_512x32 u_sram_high (
        .scan_en     (scan_en),
        .clk0        (clk),
        .clk0_enable (write_valid),
        .csb0   (~write_valid),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data[63:32]),
        .dout0  (unused_high),
        .clk1        (clk),
        .clk1_enable (block_ready),
        .csb1   (~read_enable),
        .addr1  ({read_block, read_word}),
        .dout1  (read_data[63:32])
    );

endmodule
