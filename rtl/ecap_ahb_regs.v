// AHB-Lite slave with the configuration and status registers.
// The address phase is decoded into a one-hot register select, a write flag and byte lanes; in the
// data phase a write merges the selected lanes into its register and a read returns the selected
// register through an AND-OR mux, so every transfer completes with no wait state. The envelope flags
// are computed from the register values and go to the clk domain with the configuration.
module ecap_ahb_regs #(
    parameter WINDOWS = 4
) (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    input  wire [31:0]  hwdata,
    output wire         hreadyout,
    output wire         hresp,
    output reg  [31:0]  hrdata,
    output reg  [7:0]   channel_enable,
    output reg  [6:0]   busy_blocks,
    output reg  [9:0]   busy_lag,
    output wire [79:0]  channel_depth,
    output wire [95:0]  channel_length,
    output wire [7:0]   envelope,
    output wire         config_write,
    input  wire         clk_ready,
    input  wire         config_pending,
    input  wire         status_fresh,
    input  wire         status_synced,
    input  wire [6:0]   status_free_blocks,
    input  wire         status_trig_busy,
    input  wire [127:0] status_counters
);

    localparam SELECT_ID       = 0;
    localparam SELECT_PARAMS   = 1;
    localparam SELECT_CTRL     = 2;
    localparam SELECT_BUSY_CFG = 3;
    localparam SELECT_STATUS   = 4;
    localparam SELECT_COUNTER  = 5;
    localparam SELECT_DEPTH    = 13;
    localparam SELECT_LENGTH   = 21;
    localparam SELECTS         = 29;

    integer decode_index;

    assign hreadyout = 1'b1;
    assign hresp     = 1'b0;

    // address phase decode
    wire               transfer;
    wire [9:0]         word_address;
    reg  [SELECTS-1:0] select_next;
    reg  [3:0]         lanes_next;

    assign transfer     = hsel & hready & htrans[1];
    assign word_address = haddr[11:2];

    always @(*) begin
        select_next = {SELECTS{1'b0}};
        select_next[SELECT_ID]       = word_address == 10'h000;
        select_next[SELECT_PARAMS]   = word_address == 10'h001;
        select_next[SELECT_CTRL]     = word_address == 10'h002;
        select_next[SELECT_BUSY_CFG] = word_address == 10'h003;
        select_next[SELECT_STATUS]   = word_address == 10'h004;
        for (decode_index = 0; decode_index < 8; decode_index = decode_index + 1) begin
            select_next[SELECT_COUNTER + decode_index] = word_address == 10'h008 + decode_index[9:0];
            select_next[SELECT_DEPTH + decode_index]   = word_address == 10'h040 + 2 * decode_index[9:0];
            select_next[SELECT_LENGTH + decode_index]  = word_address == 10'h041 + 2 * decode_index[9:0];
        end
        select_next = select_next & {SELECTS{transfer}};
    end

    always @(*) begin
        if (hsize[2] || hsize[1])
            lanes_next = 4'b1111;
        else if (hsize[0])
            lanes_next = haddr[1] ? 4'b1100 : 4'b0011;
        else
            lanes_next = 4'b0001 << haddr[1:0];
    end

    reg [SELECTS-1:0] select;
    reg               write;
    reg [3:0]         lanes;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            select <= {SELECTS{1'b0}};
            write  <= 1'b0;
            lanes  <= 4'd0;
        end else begin
            select <= select_next;
            write  <= transfer & hwrite;
            lanes  <= lanes_next;
        end
    end

    // data phase write
    wire [SELECTS-1:0] write_select;

    assign write_select = select & {SELECTS{write}};
    assign config_write = write_select[SELECT_CTRL]
                        | write_select[SELECT_BUSY_CFG]
                        | (|write_select[SELECT_DEPTH +: 8])
                        | (|write_select[SELECT_LENGTH +: 8]);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            channel_enable <= 8'hFF;
            busy_blocks    <= 7'h10;
            busy_lag       <= 10'h3FF;
        end else begin
            if (write_select[SELECT_CTRL] && lanes[0])
                channel_enable <= hwdata[7:0];
            if (write_select[SELECT_BUSY_CFG] && lanes[0])
                busy_blocks <= hwdata[6:0];
            if (write_select[SELECT_BUSY_CFG] && lanes[2])
                busy_lag[7:0] <= hwdata[23:16];
            if (write_select[SELECT_BUSY_CFG] && lanes[3])
                busy_lag[9:8] <= hwdata[25:24];
        end
    end

    // channel registers and envelope flags
    genvar channel;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : channel_register
            reg  [9:0]  depth;
            reg  [11:0] length;
            wire [9:0]  depth_merged;
            wire [11:0] length_merged;
            wire [12:0] envelope_sum;

            assign depth_merged[7:0]   = lanes[0] ? hwdata[7:0] : depth[7:0];
            assign depth_merged[9:8]   = lanes[1] ? hwdata[9:8] : depth[9:8];
            assign length_merged[7:0]  = lanes[0] ? hwdata[7:0] : length[7:0];
            assign length_merged[11:8] = lanes[1] ? hwdata[11:8] : length[11:8];

            // A depth above 1000 is stored as 1000, after the byte lanes are merged.
            always @(posedge hclk or negedge hresetn) begin
                if (!hresetn) begin
                    depth  <= 10'd0;
                    length <= 12'd0;
                end else begin
                    if (write_select[SELECT_DEPTH + channel])
                        depth <= (depth_merged > 10'd1000) ? 10'd1000 : depth_merged;
                    if (write_select[SELECT_LENGTH + channel])
                        length <= length_merged;
                end
            end

            // The constant 40 of the envelope bound is folded into the compare.
            assign envelope_sum      = {3'd0, depth} + {1'b0, length} + {5'd0, length[11:4]};
            assign envelope[channel] = envelope_sum > 13'd984;

            assign channel_depth[10 * channel +: 10]  = depth;
            assign channel_length[12 * channel +: 12] = length;
        end
    endgenerate

    // read mux on the registered select
    wire [31:0] status_word;
    wire [31:0] params_word;
    integer     read_index;

    assign params_word = {16'h0100, WINDOWS[7:0], 8'd8};
    assign status_word = {7'd0, status_trig_busy | ~status_fresh, 1'b0,
                          status_free_blocks & {7{status_fresh}}, envelope,
                          5'd0, config_pending, status_synced & status_fresh, clk_ready};

    always @(*) begin
        hrdata = {32{select[SELECT_ID]}} & 32'h45434150;
        hrdata = hrdata | ({32{select[SELECT_PARAMS]}} & params_word);
        hrdata = hrdata | ({32{select[SELECT_CTRL]}} & {24'd0, channel_enable});
        hrdata = hrdata | ({32{select[SELECT_BUSY_CFG]}} & {6'd0, busy_lag, 9'd0, busy_blocks});
        hrdata = hrdata | ({32{select[SELECT_STATUS]}} & status_word);
        for (read_index = 0; read_index < 8; read_index = read_index + 1) begin
            if (select[SELECT_COUNTER + read_index] && status_fresh)
                hrdata = hrdata | {16'd0, status_counters[16 * read_index +: 16]};
            if (select[SELECT_DEPTH + read_index])
                hrdata = hrdata | {22'd0, channel_depth[10 * read_index +: 10]};
            if (select[SELECT_LENGTH + read_index])
                hrdata = hrdata | {20'd0, channel_length[12 * read_index +: 12]};
        end
    end

endmodule
