// Eight-channel event-tagged capture block.
// The top holds the ADC and trigger bus port registers and the sample alignment registers, and
// connects the timebase, trigger receiver, channels, commit arbiter, record buffer, link output,
// AHB-Lite registers and the clock crossings.
module nemesia_ecap #(
    parameter WINDOWS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [111:0] adc_data,
    input  wire [7:0]   adc_ovr,
    input  wire         trig_valid,
    input  wire         trig_sync,
    input  wire [71:0]  trig_data,
    output wire         trig_busy,
    output wire [63:0]  rec_data,
    output wire         rec_valid,
    input  wire         rec_ready,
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
    output wire [31:0]  hrdata,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam CONFIG_WIDTH = 209;
    localparam STATUS_WIDTH = 137;
    localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {8'h00, 96'd0, 80'd0, 10'h3FF, 7'h10, 8'hFF};

    genvar channel;

    // Chains are stitched and gated by test_mode in the flow.
    assign scan_out = 8'b0;

    // clk domain reset
    wire reset_n;

    ecap_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (reset_n)
    );

    // ADC and trigger bus port registers
    reg [111:0] adc_data_port;
    reg [7:0]   adc_ovr_port;
    reg         trig_valid_port;
    reg         trig_sync_port;
    reg [71:0]  trig_data_port;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            adc_data_port   <= 112'd0;
            adc_ovr_port    <= 8'd0;
            trig_valid_port <= 1'b0;
            trig_sync_port  <= 1'b0;
            trig_data_port  <= 72'd0;
        end else begin
            adc_data_port   <= adc_data;
            adc_ovr_port    <= adc_ovr;
            trig_valid_port <= trig_valid;
            trig_sync_port  <= trig_sync;
            trig_data_port  <= trig_data;
        end
    end

    // clk domain configuration
    wire [CONFIG_WIDTH-1:0] config_clk;
    wire                    config_ready;
    wire [7:0]              config_enable;
    wire [6:0]              config_busy_blocks;
    wire [9:0]              config_busy_lag;
    wire [79:0]             config_depth;
    wire [95:0]             config_length;
    wire [7:0]              config_envelope;

    assign config_enable      = config_clk[7:0];
    assign config_busy_blocks = config_clk[14:8];
    assign config_busy_lag    = config_clk[24:15];
    assign config_depth       = config_clk[104:25];
    assign config_length      = config_clk[200:105];
    assign config_envelope    = config_clk[208:201];

    // time base and trigger receiver
    wire        message_valid;
    wire [47:0] time_before;
    wire        synced;
    wire [31:0] sequence_count;
    wire [15:0] count_triggers;
    wire [15:0] count_syncs;
    wire [15:0] count_unsynced;
    wire [15:0] count_late;
    wire [15:0] count_no_window;
    wire [15:0] count_retired;
    wire [15:0] count_records;
    wire [15:0] count_truncated;
    wire [6:0]  free_blocks;
    wire [87:0] channel_lag;
    wire [7:0]  channel_no_window;
    wire [23:0] channel_retired;
    wire [7:0]  dist_arm;
    wire [1:0]  dist_sync;
    wire [95:0] dist_time;
    wire [31:0] dist_tag;
    wire [63:0] dist_seq;
    wire [95:0] now;

    ecap_timebase u_timebase (
        .clk            (clk),
        .rst_n          (reset_n),
        .message_valid  (message_valid),
        .message_sync   (trig_sync_port),
        .message_time   (trig_data_port[71:24]),
        .time_before    (time_before),
        .synced         (synced),
        .sequence_count (sequence_count),
        .count_triggers (count_triggers),
        .count_syncs    (count_syncs),
        .count_unsynced (count_unsynced)
    );

    ecap_trigger_rx u_trigger_rx (
        .clk                (clk),
        .rst_n              (reset_n),
        .port_valid         (trig_valid_port),
        .port_sync          (trig_sync_port),
        .port_data          (trig_data_port),
        .message_valid      (message_valid),
        .time_before        (time_before),
        .synced             (synced),
        .sequence_count     (sequence_count),
        .config_ready       (config_ready),
        .config_enable      (config_enable),
        .config_busy_blocks (config_busy_blocks),
        .config_busy_lag    (config_busy_lag),
        .free_blocks        (free_blocks),
        .channel_lag        (channel_lag),
        .channel_no_window  (channel_no_window),
        .channel_retired    (channel_retired),
        .dist_arm           (dist_arm),
        .dist_sync          (dist_sync),
        .dist_time          (dist_time),
        .dist_tag           (dist_tag),
        .dist_seq           (dist_seq),
        .now                (now),
        .trig_busy          (trig_busy),
        .count_late         (count_late),
        .count_no_window    (count_no_window),
        .count_retired      (count_retired)
    );

    // channels, each with its sample alignment register
    wire         sample_sync_next;
    wire [7:0]   pk_valid;
    wire [511:0] pk_word;
    wire [7:0]   pk_first;
    wire [23:0]  pk_index;
    wire [7:0]   pk_record_last;
    wire [7:0]   pk_truncated;
    wire [7:0]   pk_grant;

    assign sample_sync_next = message_valid & trig_sync_port;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : channel_slice
            reg [13:0] sample_data;
            reg        sample_ovr;
            reg        sample_sync;

            // Keep one alignment register per channel beside it: the sync marker is equal on
            // all eight and would otherwise be merged.
            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    sample_data <= 14'd0;
                    sample_ovr  <= 1'b0;
                    sample_sync <= 1'b0;
                end else begin
                    sample_data <= adc_data_port[14 * channel +: 14];
                    sample_ovr  <= adc_ovr_port[channel];
                    sample_sync <= sample_sync_next;
                end
            end

            ecap_channel #(
                .CHANNEL (channel),
                .WINDOWS (WINDOWS)
            ) u_channel (
                .clk            (clk),
                .rst_n          (reset_n),
                .scan_en        (scan_en),
                .sample_data    (sample_data),
                .sample_ovr     (sample_ovr),
                .sample_sync    (sample_sync),
                .dist_arm       (dist_arm[channel]),
                .dist_time      (dist_time[48 * (channel / 4) +: 48]),
                .dist_tag       (dist_tag[16 * (channel / 4) +: 16]),
                .dist_seq       (dist_seq[32 * (channel / 4) +: 32]),
                .dist_sync      (dist_sync[channel / 4]),
                .now            (now[48 * (channel / 4) +: 48]),
                .cfg_depth      (config_depth[10 * channel +: 10]),
                .cfg_length     (config_length[12 * channel +: 12]),
                .cfg_envelope   (config_envelope[channel]),
                .pk_valid       (pk_valid[channel]),
                .pk_word        (pk_word[64 * channel +: 64]),
                .pk_first       (pk_first[channel]),
                .pk_index       (pk_index[3 * channel +: 3]),
                .pk_record_last (pk_record_last[channel]),
                .pk_truncated   (pk_truncated[channel]),
                .pk_grant       (pk_grant[channel]),
                .ev_no_window   (channel_no_window[channel]),
                .ev_retired     (channel_retired[3 * channel +: 3]),
                .lag            (channel_lag[11 * channel +: 11])
            );
        end
    endgenerate

    // commit, record buffer and link
    wire        block_available;
    wire [5:0]  allocate_block;
    wire        allocate;
    wire        write_valid;
    wire [8:0]  write_address;
    wire [63:0] write_data;
    wire        block_ready;
    wire        read_enable;
    wire [63:0] read_data;

    ecap_commit u_commit (
        .clk             (clk),
        .rst_n           (reset_n),
        .pk_valid        (pk_valid),
        .pk_word         (pk_word),
        .pk_first        (pk_first),
        .pk_index        (pk_index),
        .pk_record_last  (pk_record_last),
        .pk_truncated    (pk_truncated),
        .pk_grant        (pk_grant),
        .block_available (block_available),
        .allocate_block  (allocate_block),
        .allocate        (allocate),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .count_records   (count_records),
        .count_truncated (count_truncated)
    );

    ecap_record_buffer u_record_buffer (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .allocate        (allocate),
        .allocate_block  (allocate_block),
        .block_available (block_available),
        .free_blocks     (free_blocks),
        .read_enable     (read_enable),
        .block_ready     (block_ready),
        .read_data       (read_data)
    );

    ecap_link_out u_link_out (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .block_ready (block_ready),
        .read_enable (read_enable),
        .read_data   (read_data),
        .rec_data    (rec_data),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready)
    );

    // registers and crossings
    wire [7:0]              register_enable;
    wire [6:0]              register_busy_blocks;
    wire [9:0]              register_busy_lag;
    wire [79:0]             register_depth;
    wire [95:0]             register_length;
    wire [7:0]              register_envelope;
    wire                    config_write;
    wire                    config_pending;
    wire                    clk_ready_hclk;
    wire                    status_fresh;
    wire [STATUS_WIDTH-1:0] status_hclk;
    wire [STATUS_WIDTH-1:0] status_clk;

    assign status_clk = {count_truncated, count_records, count_retired, count_no_window,
                         count_late, count_unsynced, count_syncs, count_triggers,
                         trig_busy, free_blocks, synced};

    ecap_ahb_regs #(
        .WINDOWS (WINDOWS)
    ) u_ahb_regs (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hready             (hready),
        .hwdata             (hwdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .channel_enable     (register_enable),
        .busy_blocks        (register_busy_blocks),
        .busy_lag           (register_busy_lag),
        .channel_depth      (register_depth),
        .channel_length     (register_length),
        .envelope           (register_envelope),
        .config_write       (config_write),
        .clk_ready          (clk_ready_hclk),
        .config_pending     (config_pending),
        .status_fresh       (status_fresh),
        .status_synced      (status_hclk[0]),
        .status_free_blocks (status_hclk[7:1]),
        .status_trig_busy   (status_hclk[8]),
        .status_counters    (status_hclk[136:9])
    );

    ecap_cfg_cdc #(
        .CONFIG_WIDTH (CONFIG_WIDTH),
        .CONFIG_RESET (CONFIG_RESET),
        .STATUS_WIDTH (STATUS_WIDTH)
    ) u_cfg_cdc (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .config_write   (config_write),
        .config_hclk    ({register_envelope, register_length, register_depth,
                          register_busy_lag, register_busy_blocks, register_enable}),
        .config_pending (config_pending),
        .clk_ready_hclk (clk_ready_hclk),
        .status_fresh   (status_fresh),
        .status_hclk    (status_hclk),
        .config_clk     (config_clk),
        .config_ready   (config_ready),
        .status_clk     (status_clk)
    );

endmodule
