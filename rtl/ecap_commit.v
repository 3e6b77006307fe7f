// Round-robin commit of packer words into the record buffer.
// Each cycle one packer with a word is chosen, skipping the one granted in this cycle, whose word
// is then still the one just taken; a word that starts a block is chosen only while a block is
// free, and takes the next block in allocation order. The grant register tells the packer that its
// word is taken at the end of the cycle, and the chosen word, muxed by that register, lands in the
// write register beside the SRAMs.
module ecap_commit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   pk_valid,
    input  wire [511:0] pk_word,
    input  wire [7:0]   pk_first,
    input  wire [23:0]  pk_index,
    input  wire [7:0]   pk_record_last,
    input  wire [7:0]   pk_truncated,
    output reg  [7:0]   pk_grant,
    input  wire         block_available,
    input  wire [5:0]   allocate_block,
    output wire         allocate,
    output reg          write_valid,
    output reg  [8:0]   write_address,
    output reg  [63:0]  write_data,
    output reg  [15:0]  count_records,
    output reg  [15:0]  count_truncated
);

    integer choice_packer;
    integer grant_packer;
    genvar  packer;

    // request and round-robin choice: the lowest eligible packer above the last grant, else the
    // lowest eligible one
    wire [7:0] eligible;
    wire [7:0] eligible_above;
    reg  [7:0] choose_above;
    reg  [7:0] choose_any;
    reg        found_above;
    reg        found_any;
    reg  [2:0] last_granted;
    reg  [2:0] index_above;
    reg  [2:0] index_any;
    wire [7:0] choice;
    wire [2:0] choice_index;

    assign eligible       = pk_valid & ~pk_grant & (~pk_first | {8{block_available}});
    assign eligible_above = eligible & (8'hFE << last_granted);

    always @(*) begin
        choose_above = 8'd0;
        choose_any   = 8'd0;
        found_above  = 1'b0;
        found_any    = 1'b0;
        index_above  = 3'd0;
        index_any    = 3'd0;
        for (choice_packer = 0; choice_packer < 8; choice_packer = choice_packer + 1) begin
            choose_above[choice_packer] = eligible_above[choice_packer] & ~found_above;
            choose_any[choice_packer]   = eligible[choice_packer] & ~found_any;
            if (choose_above[choice_packer])
                index_above = choice_packer[2:0];
            if (choose_any[choice_packer])
                index_any = choice_packer[2:0];
            found_above = found_above | eligible_above[choice_packer];
            found_any   = found_any | eligible[choice_packer];
        end
    end

    assign choice          = found_above ? choose_above : choose_any;
    assign choice_index    = found_above ? index_above : index_any;
    assign allocate        = |(choice & pk_first);

    // grant and block of each packer
    wire [47:0] packer_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_grant     <= 8'd0;
            last_granted <= 3'd7;
        end else begin
            pk_grant <= choice;
            if (|choice)
                last_granted <= choice_index;
        end
    end

    generate
        for (packer = 0; packer < 8; packer = packer + 1) begin : packer_state
            reg [5:0] block;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    block <= 6'd0;
                else if (choice[packer] && pk_first[packer])
                    block <= allocate_block;
            end

            assign packer_block[6 * packer +: 6] = block;
        end
    endgenerate

    // word mux on the grant register
    reg [63:0] granted_word;
    reg [8:0]  granted_address;
    reg        granted_last;
    reg        granted_truncated;

    always @(*) begin
        granted_word      = 64'd0;
        granted_address   = 9'd0;
        granted_last      = 1'b0;
        granted_truncated = 1'b0;
        for (grant_packer = 0; grant_packer < 8; grant_packer = grant_packer + 1) begin
            if (pk_grant[grant_packer]) begin
                granted_word         = granted_word | pk_word[64 * grant_packer +: 64];
                granted_address[8:3] = granted_address[8:3] | packer_block[6 * grant_packer +: 6];
                granted_address[2:0] = granted_address[2:0] | pk_index[3 * grant_packer +: 3];
                granted_last         = granted_last | pk_record_last[grant_packer];
                granted_truncated    = granted_truncated | (pk_record_last[grant_packer] & pk_truncated[grant_packer]);
            end
        end
    end

    // write register beside the SRAMs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= |pk_grant;
    end

    always @(posedge clk) begin
        write_address <= granted_address;
        write_data    <= granted_word;
    end

    // record counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_records   <= 16'd0;
            count_truncated <= 16'd0;
        end else begin
            if (granted_last)
                count_records <= count_records + 16'd1;
            if (granted_truncated)
                count_truncated <= count_truncated + 16'd1;
        end
    end

endmodule
