// One capture channel: input pairing, delay line with its SRAM, gate windows, gate and packer
module ecap_channel #(
    parameter CHANNEL = 0,
    parameter WINDOWS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [13:0] sample_data,
    input  wire        sample_ovr,
    input  wire        sample_sync,
    input  wire        dist_arm,
    input  wire [47:0] dist_time,
    input  wire [15:0] dist_tag,
    input  wire [31:0] dist_seq,
    input  wire        dist_sync,
    input  wire [47:0] now,
    input  wire [9:0]  cfg_depth,
    input  wire [11:0] cfg_length,
    input  wire        cfg_envelope,
    output wire        pk_valid,
    output wire [63:0] pk_word,
    output wire        pk_first,
    output wire [2:0]  pk_index,
    output wire        pk_record_last,
    output wire        pk_truncated,
    input  wire        pk_grant,
    output wire        ev_no_window,
    output wire [2:0]  ev_retired,
    output wire [10:0] lag
);

    // Room for every window's record blocks at once
    localparam OPENED_BITS = 8 + $clog2(WINDOWS);

    wire [31:0]           pair;
    wire                  write_cycle;
    wire [8:0]            write_address;
    wire [10:0]           write_position;
    wire [10:0]           output_position;
    wire                  read_request;
    wire [8:0]            read_address;
    wire [31:0]           read_data;
    wire                  sram_csb;
    wire                  sram_web;
    wire [8:0]            sram_address;
    wire [31:0]           sram_din;

    wire [WINDOWS-1:0]    arm_select;
    wire [WINDOWS-1:0]    take_select;
    wire                  retire;
    wire [11:0]           open_length;
    wire                  open_envelope;
    wire [WINDOWS-1:0]    armed;
    wire [WINDOWS-1:0]    hit;
    wire [WINDOWS-1:0]    waiting;
    wire [WINDOWS-1:0]    retiring;
    wire [48*WINDOWS-1:0] window_time;
    wire [16*WINDOWS-1:0] window_tag;
    wire [32*WINDOWS-1:0] window_sequence;
    wire [11*WINDOWS-1:0] window_start;
    wire [12*WINDOWS-1:0] window_length;
    wire [WINDOWS-1:0]    window_envelope;
    wire [WINDOWS-1:0]    window_expired;

    wire                  head_valid;
    wire [47:0]           head_time;
    wire [15:0]           head_tag;
    wire [31:0]           head_sequence;
    wire [10:0]           head_start;
    wire [11:0]           head_length;
    wire                  head_envelope;
    wire                  head_expired;
    wire                  take;
    wire [OPENED_BITS-1:0] opened_blocks;

    genvar i;

    // Input pairing and delay line
    ecap_sample_in u_sample_in (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_cycle (write_cycle),
        .sample_data (sample_data),
        .sample_ovr  (sample_ovr),
        .sample_sync (sample_sync),
        .pair        (pair)
    );

    ecap_delay_line u_delay_line (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_depth       (cfg_depth),
        .pair            (pair),
        .read_request    (read_request),
        .read_address    (read_address),
        .write_cycle     (write_cycle),
        .write_address   (write_address),
        .write_position  (write_position),
        .output_position (output_position),
        .sram_csb        (sram_csb),
        .sram_web        (sram_web),
        .sram_address    (sram_address),
        .sram_din        (sram_din)
    );

    // Delay-line memory, port 1 tied off; clocked in the cycles that write or read it
    ecap_sram_512x32 #(
        .PORT1_USED (0)
    ) u_delay_memory (
        .scan_en     (scan_en),
        .clk0        (clk),
        .clk0_enable (~sram_csb),
        .csb0   (sram_csb),
        .web0   (sram_web),
        .wmask0 (4'b1111),
        .addr0  (sram_address),
        .din0   (sram_din),
        .dout0  (read_data),
        .clk1        (1'b0),
        .clk1_enable (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Gate windows
    generate
        for (i = 0; i < WINDOWS; i = i + 1) begin : window
            ecap_window u_window (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .arm             (arm_select[i]),
                .arm_time        (dist_time),
                .arm_tag         (dist_tag),
                .arm_sequence    (dist_seq),
                .now             (now),
                .retire          (retire),
                .open_start      (output_position),
                .open_length     (open_length),
                .open_envelope   (open_envelope),
                .take            (take_select[i]),
                .write_cycle     (write_cycle),
                .write_address   (write_address),
                .armed           (armed[i]),
                .hit             (hit[i]),
                .waiting         (waiting[i]),
                .retiring        (retiring[i]),
                .open_time       (window_time[48*i +: 48]),
                .tag             (window_tag[16*i +: 16]),
                .sequence_number (window_sequence[32*i +: 32]),
                .start           (window_start[11*i +: 11]),
                .length          (window_length[12*i +: 12]),
                .envelope        (window_envelope[i]),
                .expired         (window_expired[i])
            );
        end
    endgenerate

    ecap_gate #(
        .WINDOWS      (WINDOWS),
        .OPENED_BITS  (OPENED_BITS)
    ) u_gate (
        .clk             (clk),
        .rst_n           (rst_n),
        .dist_arm        (dist_arm),
        .dist_sync       (dist_sync),
        .cfg_length      (cfg_length),
        .cfg_envelope    (cfg_envelope),
        .armed           (armed),
        .hit             (hit),
        .waiting         (waiting),
        .retiring        (retiring),
        .window_time     (window_time),
        .window_tag      (window_tag),
        .window_sequence (window_sequence),
        .window_start    (window_start),
        .window_length   (window_length),
        .window_envelope (window_envelope),
        .window_expired  (window_expired),
        .take            (take),
        .arm_select      (arm_select),
        .take_select     (take_select),
        .retire          (retire),
        .open_length     (open_length),
        .open_envelope   (open_envelope),
        .opened_blocks   (opened_blocks),
        .head_valid      (head_valid),
        .head_time       (head_time),
        .head_tag        (head_tag),
        .head_sequence   (head_sequence),
        .head_start      (head_start),
        .head_length     (head_length),
        .head_envelope   (head_envelope),
        .head_expired    (head_expired),
        .ev_no_window    (ev_no_window),
        .ev_retired      (ev_retired)
    );

    // Record packer
    ecap_packer #(
        .CHANNEL      (CHANNEL),
        .OPENED_BITS  (OPENED_BITS)
    ) u_packer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_time       (head_time),
        .head_tag        (head_tag),
        .head_sequence   (head_sequence),
        .head_start      (head_start),
        .head_length     (head_length),
        .head_envelope   (head_envelope),
        .head_expired    (head_expired),
        .take            (take),
        .write_cycle     (write_cycle),
        .write_address   (write_address),
        .write_position  (write_position),
        .opened_blocks   (opened_blocks),
        .read_data       (read_data),
        .read_request    (read_request),
        .read_address    (read_address),
        .pk_valid        (pk_valid),
        .pk_word         (pk_word),
        .pk_first        (pk_first),
        .pk_index        (pk_index),
        .pk_record_last  (pk_record_last),
        .pk_truncated    (pk_truncated),
        .pk_grant        (pk_grant),
        .lag             (lag)
    );

endmodule
