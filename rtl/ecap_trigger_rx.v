// Trigger bus decode, late check, distribution to the channel groups, and trig_busy.
// A message in the port register (pin cycle m) is taken in cycle m + 1, where its difference to
// the central time is formed in 6-bit groups for both carries; the late decision selects along the
// carries in cycle m + 2, and the distribution registers of each channel group present the message
// in cycle m + 3. Each group keeps its own copy of the window time, which a sync reloads from the
// group's distribution registers with its timestamp plus 4.
module ecap_trigger_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_valid,
    input  wire        port_sync,
    input  wire [71:0] port_data,
    output wire        message_valid,
    input  wire [47:0] time_before,
    input  wire        synced,
    input  wire [31:0] sequence_count,
    input  wire        config_ready,
    input  wire [7:0]  config_enable,
    input  wire [6:0]  config_busy_blocks,
    input  wire [9:0]  config_busy_lag,
    input  wire [6:0]  free_blocks,
    input  wire [87:0] channel_lag,
    input  wire [7:0]  channel_no_window,
    input  wire [23:0] channel_retired,
    output wire [7:0]  dist_arm,
    output wire [1:0]  dist_sync,
    output wire [95:0] dist_time,
    output wire [31:0] dist_tag,
    output wire [63:0] dist_seq,
    output wire [95:0] now,
    output reg         trig_busy,
    output reg  [15:0] count_late,
    output reg  [15:0] count_no_window,
    output reg  [15:0] count_retired
);

    genvar  group;
    genvar  part;
    genvar  channel;
    integer event_channel;

    wire [47:0] port_time;
    wire [15:0] port_tag;
    wire [7:0]  port_mask;

    assign port_time = port_data[71:24];
    assign port_tag  = port_data[23:8];
    assign port_mask = port_data[7:0];

    // message acceptance
    reg busy_next;
    reg open_next;
    reg trig_open;
    reg port_open;

    assign message_valid = port_valid & port_open;

    // stage A: late check difference in 6-bit groups
    // T - time of the pin cycle is T plus the complement of time_before. Group 0 has no carry in;
    // every other group is formed for a carry in of 1 and of 0, and only its carry out, whether it
    // is zero and, for the top group, its sign are kept. Bits 1:0 take no part in the zero test.
    wire [6:0]  difference_0;
    wire [41:0] difference;
    wire [41:0] difference_less;
    wire [5:0]  difference_7;
    wire [5:0]  difference_7_less;
    wire [6:0]  part_carry;
    wire [6:1]  part_carry_less;
    wire [7:0]  part_zero;
    wire [7:1]  part_zero_less;

    assign difference_0  = {1'b0, port_time[5:0]} + {1'b0, ~time_before[5:0]};
    assign part_carry[0] = difference_0[6];
    assign part_zero[0]  = ~|difference_0[5:2];

    generate
        for (part = 1; part < 7; part = part + 1) begin : late_part
            wire [6:0] message_bits;
            wire [6:0] time_bits;

            assign message_bits = {1'b0, port_time[6 * part +: 6]};
            assign time_bits    = {1'b0, ~time_before[6 * part +: 6]};

            assign difference[7 * (part - 1) +: 7]      = message_bits + time_bits + 7'd1;
            assign difference_less[7 * (part - 1) +: 7] = message_bits + time_bits;
            assign part_carry[part]                     = difference[7 * (part - 1) + 6];
            assign part_carry_less[part]                = difference_less[7 * (part - 1) + 6];
            assign part_zero[part]                      = ~|difference[7 * (part - 1) +: 6];
            assign part_zero_less[part]                 = ~|difference_less[7 * (part - 1) +: 6];
        end
    endgenerate

    assign difference_7      = port_time[47:42] + ~time_before[47:42] + 6'd1;
    assign difference_7_less = port_time[47:42] + ~time_before[47:42];
    assign part_zero[7]      = ~|difference_7;
    assign part_zero_less[7] = ~|difference_7_less;

    reg        stage_trigger;
    reg        stage_sync;
    reg [47:0] stage_time;
    reg [15:0] stage_tag;
    reg [31:0] stage_sequence;
    reg [7:0]  stage_mask;
    reg [3:1]  stage_reload_carry;
    reg [6:0]  stage_carry;
    reg [6:1]  stage_carry_less;
    reg [7:0]  stage_zero;
    reg [7:1]  stage_zero_less;
    reg        stage_sign;
    reg        stage_sign_less;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_trigger <= 1'b0;
            stage_sync    <= 1'b0;
        end else begin
            stage_trigger <= message_valid & ~port_sync & synced;
            stage_sync    <= message_valid & port_sync;
        end
    end

    // The reload carries say which 12-bit groups of the timestamp plus 4 take a carry.
    always @(posedge clk) begin
        stage_time         <= port_time;
        stage_tag          <= port_tag;
        stage_sequence     <= sequence_count;
        stage_mask         <= port_mask & config_enable;
        stage_reload_carry <= {&port_time[35:2], &port_time[23:2], &port_time[11:2]};
        stage_carry        <= part_carry;
        stage_carry_less   <= part_carry_less;
        stage_zero         <= part_zero;
        stage_zero_less    <= part_zero_less;
        stage_sign         <= difference_7[5];
        stage_sign_less    <= difference_7_less[5];
    end

    // stage B: late decision along the group carries
    reg  [6:0] carry;
    reg  [7:0] zero;
    reg        sign;
    integer    select_part;
    wire       late;
    wire       arm;

    always @(*) begin
        carry[0] = stage_carry[0];
        zero[0]  = stage_zero[0];
        for (select_part = 1; select_part < 7; select_part = select_part + 1) begin
            if (carry[select_part - 1]) begin
                carry[select_part] = stage_carry[select_part];
                zero[select_part]  = stage_zero[select_part];
            end else begin
                carry[select_part] = stage_carry_less[select_part];
                zero[select_part]  = stage_zero_less[select_part];
            end
        end
        zero[7] = carry[6] ? stage_zero[7] : stage_zero_less[7];
        sign    = carry[6] ? stage_sign    : stage_sign_less;
    end

    assign late = sign | (&zero);
    assign arm  = stage_trigger & ~late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_late <= 16'd0;
        else if (stage_trigger && late)
            count_late <= count_late + 16'd1;
    end

    // distribution registers and window time, one copy per channel group
    generate
        for (group = 0; group < 2; group = group + 1) begin : channel_group
            reg        group_sync;
            reg [3:0]  group_arm;
            reg [47:0] group_time;
            reg [15:0] group_tag;
            reg [31:0] group_sequence;
            reg [3:1]  group_reload_carry;

            // Keep both group copies: synthesis would merge equal registers into one that drives
            // every window of the die.
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    group_sync <= 1'b0;
                    group_arm  <= 4'd0;
                end else begin
                    group_sync <= stage_sync;
                    group_arm  <= {4{arm}} & stage_mask[4 * group +: 4];
                end
            end

            (* keep *)
            always @(posedge clk) begin
                group_time         <= stage_time;
                group_tag          <= stage_tag;
                group_sequence     <= stage_sequence;
                group_reload_carry <= stage_reload_carry;
            end

            // window time in 12-bit groups with registered carries, as the central time
            wire [2:0]  now_full;
            wire [3:0]  now_carry;
            wire [47:0] now_value;

            assign now_carry[0] = 1'b1;
            assign now_carry[1] = now_full[0];
            assign now_carry[2] = now_full[0] & now_full[1];
            assign now_carry[3] = now_full[0] & now_full[1] & now_full[2];

            for (part = 0; part < 4; part = part + 1) begin : now_part
                reg  [11:0] value;
                wire [11:0] reload;

                if (part == 0) begin : low_reload
                    assign reload = {group_time[11:2] + 10'd1, group_time[1:0]};
                end else begin : high_reload
                    assign reload = group_time[12 * part +: 12] + {11'd0, group_reload_carry[part]};
                end

                (* keep *)
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= 12'd0;
                    else if (group_sync)
                        value <= reload;
                    else
                        value <= value + {11'd0, now_carry[part]};
                end

                if (part < 3) begin : flag
                    reg  full;
                    wire reload_full;

                    if (part == 0) begin : low_full
                        assign reload_full = (group_time[11:2] == 10'h3FE) & (&group_time[1:0]);
                    end else begin : high_full
                        assign reload_full = group_reload_carry[part] ? group_time[12 * part +: 12] == 12'hFFE
                                                                      : &group_time[12 * part +: 12];
                    end

                    (* keep *)
                    always @(posedge clk or negedge rst_n) begin
                        if (!rst_n)
                            full <= 1'b0;
                        else if (group_sync)
                            full <= reload_full;
                        else if (now_carry[part])
                            full <= value == 12'hFFE;
                    end

                    assign now_full[part] = full;
                end

                assign now_value[12 * part +: 12] = value;
            end

            assign dist_sync[group]            = group_sync;
            assign dist_arm[4 * group +: 4]    = group_arm;
            assign dist_time[48 * group +: 48] = group_time;
            assign dist_tag[16 * group +: 16]  = group_tag;
            assign dist_seq[32 * group +: 32]  = group_sequence;
            assign now[48 * group +: 48]       = now_value;
        end
    endgenerate

    // lag compare, split at bit 5 and finished in the busy condition
    wire [10:0] lag_threshold;
    wire [7:0]  lag_over;
    reg         free_low;
    wire        busy_condition;

    assign lag_threshold = {1'b0, config_busy_lag};

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : lag_compare
            reg high_greater;
            reg high_equal;
            reg low_greater;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    high_greater <= 1'b0;
                    high_equal   <= 1'b0;
                    low_greater  <= 1'b0;
                end else begin
                    high_greater <= channel_lag[11 * channel + 5 +: 6] > lag_threshold[10:5];
                    high_equal   <= channel_lag[11 * channel + 5 +: 6] == lag_threshold[10:5];
                    low_greater  <= channel_lag[11 * channel +: 5] > lag_threshold[4:0];
                end
            end

            assign lag_over[channel] = high_greater | (high_equal & low_greater);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            free_low <= 1'b0;
        else
            free_low <= free_blocks < config_busy_blocks;
    end

    assign busy_condition = ~config_ready | free_low | (|lag_over);

    // Messages are taken from the first cycle in which trig_busy is low after reset, so the
    // acceptance flag runs in step with the busy pipeline and reaches the port register stage
    // one cycle after the pin.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_next <= 1'b1;
            open_next <= 1'b0;
            trig_busy <= 1'b1;
            trig_open <= 1'b0;
            port_open <= 1'b0;
        end else begin
            busy_next <= busy_condition;
            open_next <= open_next | ~busy_condition;
            trig_busy <= busy_next;
            trig_open <= open_next;
            port_open <= trig_open;
        end
    end

    // channel event counters
    reg [7:0]  no_window_event;
    reg [23:0] retired_event;
    reg [3:0]  no_window_sum;
    reg [5:0]  retired_sum;
    reg [3:0]  no_window_total;
    reg [5:0]  retired_total;

    always @(*) begin
        no_window_total = 4'd0;
        retired_total   = 6'd0;
        for (event_channel = 0; event_channel < 8; event_channel = event_channel + 1) begin
            no_window_total = no_window_total + {3'd0, no_window_event[event_channel]};
            retired_total   = retired_total + {3'd0, retired_event[3 * event_channel +: 3]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            no_window_event <= 8'd0;
            retired_event   <= 24'd0;
            no_window_sum   <= 4'd0;
            retired_sum     <= 6'd0;
            count_no_window <= 16'd0;
            count_retired   <= 16'd0;
        end else begin
            no_window_event <= channel_no_window;
            retired_event   <= channel_retired;
            no_window_sum   <= no_window_total;
            retired_sum     <= retired_total;
            count_no_window <= count_no_window + {12'd0, no_window_sum};
            count_retired   <= count_retired + {10'd0, retired_sum};
        end
    end

endmodule
