// Record packer of one channel. It takes the descriptor of the oldest waiting window, reads the
// window's samples back from the delay line two at a time in the SRAM's read cycles, and sends
// the record one halfword per cycle: a label at the start of every 32-halfword block, the header,
// the samples, the trailer with the CRC-32, and zero padding. Halfwords shift into an assembly
// word, which moves to the staging word that the commit arbiter takes.
module ecap_packer #(
    parameter CHANNEL = 0,
    parameter OPENED_BITS = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        head_valid,
    input  wire [47:0] head_time,
    input  wire [15:0] head_tag,
    input  wire [31:0] head_sequence,
    input  wire [10:0] head_start,
    input  wire [11:0] head_length,
    input  wire        head_envelope,
    input  wire        head_expired,
    output wire        take,
    input  wire        write_cycle,
    input  wire [8:0]  write_address,
    input  wire [10:0] write_position,
    input  wire [OPENED_BITS-1:0] opened_blocks,
    input  wire [31:0] read_data,
    output reg         read_request,
    output reg  [8:0]  read_address,
    output reg         pk_valid,
    output reg  [63:0] pk_word,
    output reg         pk_first,
    output reg  [2:0]  pk_index,
    output reg         pk_record_last,
    output reg         pk_truncated,
    input  wire        pk_grant,
    output reg  [10:0] lag
);

    localparam [2:0] CHANNEL_NUMBER = CHANNEL;
    localparam BACKLOG_BITS = OPENED_BITS + 5;

    localparam [1:0] HEADER  = 2'd0;
    localparam [1:0] SAMPLES = 2'd1;
    localparam [1:0] TRAILER = 2'd2;
    localparam [1:0] PADDING = 2'd3;

    localparam [1:0] READ_IDLE   = 2'd0;
    localparam [1:0] READ_ACTIVE = 2'd1;
    localparam [1:0] READ_LOST   = 2'd2;

    // Record descriptor
    reg  [47:0] record_time;
    reg  [15:0] record_tag;
    reg  [31:0] record_sequence;
    reg         record_envelope;

    // Read side
    reg  [1:0]  read_state;
    reg  [10:0] read_pointer;
    reg  [11:0] read_left;
    reg         read_target;
    reg         land;
    reg         land_target;

    // Two-word sample buffer
    reg  [31:0] entry0;
    reg  [31:0] entry1;
    reg  [1:0]  low_valid;
    reg  [1:0]  high_valid;
    reg  [1:0]  landed;
    reg         head_entry;
    reg         tail_entry;

    // Halfword sequence
    reg         busy;
    reg  [1:0]  stage;
    reg  [2:0]  step;
    reg  [4:0]  position;
    reg  [7:0]  block;
    reg  [11:0] samples_left;
    reg  [11:0] good_samples;
    reg         truncated;
    reg  [15:0] halfword;
    reg  [15:0] header_halfword;
    reg  [15:0] trailer_halfword;
    reg         crc_include;

    // CRC
    reg  [31:0] crc_value;
    reg         crc_pending;
    wire [15:0] crc_mix;
    wire [31:0] crc_step;

    // Assembly and staging words
    reg  [63:0] assembly;
    reg  [2:0]  assembly_index;
    reg         assembly_last;
    reg         assembly_truncated;
    reg         assembly_full;

    wire        record_clk;
    wire        entry0_clk;
    wire        entry1_clk;
    wire        assembly_clk;
    wire        staging_clk;

    reg  [BACKLOG_BITS-1:0] backlog;

    wire [10:0] distance;
    wire        behind;
    wire        eligible;
    wire        word_match;
    wire        word_lost;
    wire        pair_read;
    wire        high_needed;
    wire        read_done;
    wire        issue;
    wire [1:0]  head_mask;
    wire [1:0]  tail_mask;
    wire [1:0]  issue_mask;
    wire [1:0]  land_mask;
    wire [1:0]  low_taken;
    wire [1:0]  high_taken;
    wire        tail_busy;
    wire        buffer_empty;
    wire [31:0] head_word;
    wire        head_low;
    wire        head_high;
    wire        sample_ready;
    wire [15:0] buffered_sample;
    wire        sample_lost;
    wire        move;
    wire        stall;
    wire        advance;
    wire        label_slot;
    wire        sample_slot;
    wire        crc_slot;
    wire        emit;
    wire        emit_sample;
    wire        emit_lost;
    wire        consume_low;
    wire        consume_high;
    wire        record_end;
    wire        last_block;
    wire [15:0] label;

    // Record start
    assign take = head_valid && !busy;

    ecap_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        record_time <= head_time;
        record_tag <= head_tag;
        record_sequence <= head_sequence;
        record_envelope <= head_envelope;
    end

    // Read eligibility and loss
    // A pair is read only after the write cycle that stored it, whatever the depth now in force,
    // which also keeps the first write of the word out of the overwrite check below. A write to
    // the word's address after that is its overwrite, and it is seen no later than the read
    // decision. The distance is taken from the write position of the cycle before.
    assign distance = write_position + ~read_pointer;
    assign behind = !distance[10];
    assign eligible = behind && (read_pointer[0] || (distance != 11'd0));
    assign word_match = write_cycle && (write_address == read_pointer[9:1]);
    assign word_lost = eligible && word_match;

    // Read issue
    // The decision is made in a write cycle for the read cycle that follows. The entry that the
    // data will land in must be empty after this cycle's consumption.
    assign pair_read = !read_pointer[0] && (read_left != 12'd1);
    assign high_needed = read_pointer[0] || pair_read;
    assign read_done = pair_read ? (read_left == 12'd2) : (read_left == 12'd1);
    assign tail_busy = |(tail_mask & ((low_valid & ~low_taken) | (high_valid & ~high_taken)));
    assign issue = write_cycle && (read_state == READ_ACTIVE) && eligible && !word_match && !tail_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state <= READ_IDLE;
            read_pointer <= 11'd0;
            read_left <= 12'd0;
        end else if (take) begin
            read_pointer <= head_start;
            read_left <= head_length;
            if (head_length == 12'd0) begin
                read_state <= READ_IDLE;
            end else if (head_expired) begin
                read_state <= READ_LOST;
            end else begin
                read_state <= READ_ACTIVE;
            end
        end else if (record_end) begin
            read_state <= READ_IDLE;
        end else if (read_state == READ_ACTIVE) begin
            if (word_lost) begin
                read_state <= READ_LOST;
            end else if (issue) begin
                read_pointer <= read_pointer + {9'd0, pair_read, !pair_read};
                read_left <= read_left - {10'd0, pair_read, !pair_read};
                if (read_done) begin
                    read_state <= READ_IDLE;
                end
            end
        end
    end

    // Read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            land <= 1'b0;
        end else begin
            read_request <= issue;
            land <= read_request;
        end
    end

    always @(posedge clk) begin
        read_address <= read_pointer[9:1];
        read_target <= tail_entry;
        land_target <= read_target;
    end

    // Read data capture
    // The SRAM drives its data after the falling edge, so these registers take it with nothing
    // in front of them.
    ecap_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (land && !land_target),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    ecap_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (land && land_target),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= read_data;
    end

    always @(posedge entry1_clk) begin
        entry1 <= read_data;
    end

    // Sample buffer, entries reserved at the decision and filled at the capture
    assign head_mask = head_entry ? 2'b10 : 2'b01;
    assign tail_mask = tail_entry ? 2'b10 : 2'b01;
    assign issue_mask = issue ? tail_mask : 2'b00;
    assign land_mask = land ? (land_target ? 2'b10 : 2'b01) : 2'b00;
    assign low_taken = consume_low ? head_mask : 2'b00;
    assign high_taken = consume_high ? head_mask : 2'b00;

    assign head_word = head_entry ? entry1 : entry0;
    assign head_low = low_valid[head_entry];
    assign head_high = high_valid[head_entry];
    assign sample_ready = landed[head_entry] && (head_low || head_high);
    assign buffered_sample = head_low ? head_word[15:0] : head_word[31:16];
    assign buffer_empty = !(|low_valid) && !(|high_valid);
    assign sample_lost = (read_state == READ_LOST) && buffer_empty;

    assign consume_low = emit_sample && head_low;
    assign consume_high = emit_sample && !head_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 2'b00;
            high_valid <= 2'b00;
            landed <= 2'b00;
            head_entry <= 1'b0;
            tail_entry <= 1'b0;
        end else begin
            low_valid <= (low_valid & ~low_taken & ~issue_mask) | (issue_mask & {2{!read_pointer[0]}});
            high_valid <= (high_valid & ~high_taken & ~issue_mask) | (issue_mask & {2{high_needed}});
            landed <= (landed & ~issue_mask) | land_mask;
            tail_entry <= tail_entry ^ issue;
            head_entry <= head_entry ^ (consume_high || (consume_low && !head_high));
        end
    end

    // Halfword sequence
    assign move = assembly_full && !pk_valid;
    assign stall = assembly_full && pk_valid;
    assign advance = busy && !stall;
    assign label_slot = position == 5'd0;
    assign sample_slot = !label_slot && (stage == SAMPLES);
    assign crc_slot = !label_slot && (stage == TRAILER) && (step == 3'd2);
    assign emit = advance && !crc_slot && (!sample_slot || sample_ready || sample_lost);
    assign emit_sample = advance && sample_slot && sample_ready;
    assign emit_lost = advance && sample_slot && !sample_ready && sample_lost;
    assign record_end = emit && (position == 5'd31) && ((stage == PADDING) || ((stage == TRAILER) && (step == 3'd4)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            stage <= HEADER;
            step <= 3'd0;
            position <= 5'd0;
            block <= 8'd0;
            samples_left <= 12'd0;
            good_samples <= 12'd0;
            truncated <= 1'b0;
        end else if (take) begin
            busy <= 1'b1;
            stage <= HEADER;
            step <= 3'd0;
            position <= 5'd0;
            block <= 8'd0;
            samples_left <= head_length;
            good_samples <= 12'd0;
            truncated <= 1'b0;
        end else if (emit) begin
            position <= position + 5'd1;
            if (position == 5'd31) begin
                block <= block + 8'd1;
            end
            if (record_end) begin
                busy <= 1'b0;
            end
            if (!label_slot) begin
                case (stage)
                    HEADER: begin
                        if (step == 3'd7) begin
                            stage <= (samples_left == 12'd0) ? TRAILER : SAMPLES;
                            step <= 3'd0;
                        end else begin
                            step <= step + 3'd1;
                        end
                    end
                    SAMPLES: begin
                        samples_left <= samples_left - 12'd1;
                        if (emit_sample) begin
                            good_samples <= good_samples + 12'd1;
                        end else begin
                            truncated <= 1'b1;
                        end
                        if (samples_left == 12'd1) begin
                            stage <= TRAILER;
                        end
                    end
                    TRAILER: begin
                        if (step == 3'd4) begin
                            stage <= PADDING;
                        end else begin
                            step <= step + 3'd1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end else if (advance && crc_slot) begin
            step <= 3'd3;
        end
    end

    // Block label
    assign last_block = (stage == HEADER) ? (samples_left <= 12'd19) : (stage == SAMPLES) ? (samples_left <= 12'd27) : 1'b1;
    assign label = {last_block, 4'd0, CHANNEL_NUMBER, block};

    always @* begin
        case (step)
            3'd0: header_halfword = record_tag;
            3'd1: header_halfword = {7'd0, record_envelope, 5'd0, CHANNEL_NUMBER};
            3'd2: header_halfword = record_time[15:0];
            3'd3: header_halfword = record_time[31:16];
            3'd4: header_halfword = record_time[47:32];
            3'd5: header_halfword = record_sequence[15:0];
            3'd6: header_halfword = record_sequence[31:16];
            default: header_halfword = {4'd0, samples_left};
        endcase
    end

    // The CRC register takes t1 one cycle after t1 is sent, so crc_slot waits one cycle before t2.
    always @* begin
        case (step)
            3'd0: trailer_halfword = {4'd0, good_samples};
            3'd1: trailer_halfword = {15'd0, truncated};
            3'd3: trailer_halfword = ~crc_value[15:0];
            default: trailer_halfword = ~crc_value[31:16];
        endcase
    end

    always @* begin
        if (label_slot) begin
            halfword = label;
            crc_include = 1'b0;
        end else begin
            case (stage)
                HEADER: begin
                    halfword = header_halfword;
                    crc_include = 1'b1;
                end
                SAMPLES: begin
                    halfword = sample_ready ? buffered_sample : 16'hC000;
                    crc_include = 1'b1;
                end
                TRAILER: begin
                    halfword = trailer_halfword;
                    crc_include = step[2:1] == 2'd0;
                end
                default: begin
                    halfword = 16'h0000;
                    crc_include = 1'b0;
                end
            endcase
        end
    end

    // CRC-32 over the halfword sent in the cycle before
    assign crc_mix = crc_value[15:0] ^ assembly[63:48];
    assign crc_step[0] = crc_value[16] ^ crc_mix[0] ^ crc_mix[4] ^ crc_mix[6] ^ crc_mix[7] ^ crc_mix[10];
    assign crc_step[1] = crc_value[17] ^ crc_mix[1] ^ crc_mix[5] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[11];
    assign crc_step[2] = crc_value[18] ^ crc_mix[2] ^ crc_mix[6] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[12];
    assign crc_step[3] = crc_value[19] ^ crc_mix[3] ^ crc_mix[7] ^ crc_mix[9] ^ crc_mix[10] ^ crc_mix[13];
    assign crc_step[4] = crc_value[20] ^ crc_mix[4] ^ crc_mix[8] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[14];
    assign crc_step[5] = crc_value[21] ^ crc_mix[5] ^ crc_mix[9] ^ crc_mix[11] ^ crc_mix[12] ^ crc_mix[15];
    assign crc_step[6] = crc_value[22] ^ crc_mix[0] ^ crc_mix[4] ^ crc_mix[7] ^ crc_mix[12] ^ crc_mix[13];
    assign crc_step[7] = crc_value[23] ^ crc_mix[1] ^ crc_mix[5] ^ crc_mix[8] ^ crc_mix[13] ^ crc_mix[14];
    assign crc_step[8] = crc_value[24] ^ crc_mix[0] ^ crc_mix[2] ^ crc_mix[6] ^ crc_mix[9] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[9] = crc_value[25] ^ crc_mix[1] ^ crc_mix[3] ^ crc_mix[4] ^ crc_mix[6] ^ crc_mix[15];
    assign crc_step[10] = crc_value[26] ^ crc_mix[2] ^ crc_mix[5] ^ crc_mix[6] ^ crc_mix[10];
    assign crc_step[11] = crc_value[27] ^ crc_mix[3] ^ crc_mix[6] ^ crc_mix[7] ^ crc_mix[11];
    assign crc_step[12] = crc_value[28] ^ crc_mix[0] ^ crc_mix[4] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[12];
    assign crc_step[13] = crc_value[29] ^ crc_mix[0] ^ crc_mix[1] ^ crc_mix[5] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[13];
    assign crc_step[14] = crc_value[30] ^ crc_mix[1] ^ crc_mix[2] ^ crc_mix[6] ^ crc_mix[9] ^ crc_mix[10] ^ crc_mix[14];
    assign crc_step[15] = crc_value[31] ^ crc_mix[2] ^ crc_mix[3] ^ crc_mix[7] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[15];
    assign crc_step[16] = crc_mix[0] ^ crc_mix[3] ^ crc_mix[6] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[12];
    assign crc_step[17] = crc_mix[0] ^ crc_mix[1] ^ crc_mix[4] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[11] ^ crc_mix[12] ^ crc_mix[13];
    assign crc_step[18] = crc_mix[1] ^ crc_mix[2] ^ crc_mix[5] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[10] ^ crc_mix[12] ^ crc_mix[13] ^ crc_mix[14];
    assign crc_step[19] = crc_mix[0] ^ crc_mix[2] ^ crc_mix[3] ^ crc_mix[6] ^ crc_mix[9] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[13] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[20] = crc_mix[0] ^ crc_mix[1] ^ crc_mix[3] ^ crc_mix[6] ^ crc_mix[11] ^ crc_mix[12] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[21] = crc_mix[1] ^ crc_mix[2] ^ crc_mix[6] ^ crc_mix[10] ^ crc_mix[12] ^ crc_mix[13] ^ crc_mix[15];
    assign crc_step[22] = crc_mix[2] ^ crc_mix[3] ^ crc_mix[4] ^ crc_mix[6] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[13] ^ crc_mix[14];
    assign crc_step[23] = crc_mix[3] ^ crc_mix[4] ^ crc_mix[5] ^ crc_mix[7] ^ crc_mix[11] ^ crc_mix[12] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[24] = crc_mix[0] ^ crc_mix[5] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[10] ^ crc_mix[12] ^ crc_mix[13] ^ crc_mix[15];
    assign crc_step[25] = crc_mix[1] ^ crc_mix[4] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[13] ^ crc_mix[14];
    assign crc_step[26] = crc_mix[2] ^ crc_mix[5] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[10] ^ crc_mix[11] ^ crc_mix[12] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[27] = crc_mix[0] ^ crc_mix[3] ^ crc_mix[4] ^ crc_mix[7] ^ crc_mix[9] ^ crc_mix[11] ^ crc_mix[12] ^ crc_mix[13] ^ crc_mix[15];
    assign crc_step[28] = crc_mix[0] ^ crc_mix[1] ^ crc_mix[5] ^ crc_mix[6] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[12] ^ crc_mix[13] ^ crc_mix[14];
    assign crc_step[29] = crc_mix[1] ^ crc_mix[2] ^ crc_mix[6] ^ crc_mix[7] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[13] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[30] = crc_mix[2] ^ crc_mix[3] ^ crc_mix[4] ^ crc_mix[6] ^ crc_mix[8] ^ crc_mix[9] ^ crc_mix[14] ^ crc_mix[15];
    assign crc_step[31] = crc_mix[3] ^ crc_mix[5] ^ crc_mix[6] ^ crc_mix[9] ^ crc_mix[15];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_pending <= 1'b0;
        end else begin
            crc_pending <= emit && crc_include;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            crc_value <= 32'hFFFFFFFF;
        end else if (crc_pending) begin
            crc_value <= crc_step;
        end
    end

    // Assembly word
    ecap_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always @(posedge assembly_clk) begin
        assembly <= {halfword, assembly[63:16]};
        assembly_index <= position[4:2];
        assembly_last <= record_end;
        assembly_truncated <= truncated || emit_lost;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_full <= 1'b0;
        end else begin
            assembly_full <= (assembly_full && !move) || (emit && (position[1:0] == 2'd3));
        end
    end

    // Staging word
    // The staging word is refilled in the cycle after a grant, so pk_valid is low for that cycle.
    // The arbiter never grants one packer twice in a row, so no grant slot is lost.
    ecap_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk) begin
        pk_word <= assembly;
    end

    always @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_first <= 1'b0;
            pk_index <= 3'd0;
            pk_record_last <= 1'b0;
            pk_truncated <= 1'b0;
        end else begin
            pk_first <= assembly_index == 3'd0;
            pk_index <= assembly_index;
            pk_record_last <= assembly_last;
            pk_truncated <= assembly_truncated;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_valid <= 1'b0;
        end else begin
            pk_valid <= move || (pk_valid && !pk_grant);
        end
    end

    // Backlog
    // Halfwords still to be sent for the windows that have opened: 32 for each record block,
    // one off for each halfword emitted. Lost samples still take their slots, and while a lost
    // tail is sent the lag reads full scale.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= {BACKLOG_BITS{1'b0}};
        end else begin
            backlog <= backlog + {opened_blocks, 5'd0} - {{(BACKLOG_BITS-1){1'b0}}, emit};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= 11'd0;
        end else if ((read_state == READ_LOST) || (|backlog[BACKLOG_BITS-1:11])) begin
            lag <= 11'h7FF;
        end else begin
            lag <= backlog[10:0];
        end
    end

endmodule
