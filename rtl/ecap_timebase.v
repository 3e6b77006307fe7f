// Central time base for the late check, sync state and sequence count.
// The time register holds the time of the cycle before the pin cycle of the message in the trigger
// port register, so a sync loads its timestamp unchanged and the late check adds the complement of
// this value. A sync also clears the sequence count and marks the block synced; every trigger taken
// while synced takes the current count and advances it.
module ecap_timebase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        message_valid,
    input  wire        message_sync,
    input  wire [47:0] message_time,
    output wire [47:0] time_before,
    output reg         synced,
    output wire [31:0] sequence_count,
    output reg  [15:0] count_triggers,
    output reg  [15:0] count_syncs,
    output reg  [15:0] count_unsynced
);

    wire sync_taken;
    wire trigger_taken;

    assign sync_taken    = message_valid & message_sync;
    assign trigger_taken = message_valid & ~message_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            synced <= 1'b0;
        else if (sync_taken)
            synced <= 1'b1;
    end

    // time in four 12-bit groups
    // Each group is carried into by registered flags that mark the groups below it as all ones, so
    // no carry runs through more than one group in a cycle.
    wire [2:0] group_full;
    wire [3:0] group_carry;

    assign group_carry[0] = 1'b1;
    assign group_carry[1] = group_full[0];
    assign group_carry[2] = group_full[0] & group_full[1];
    assign group_carry[3] = group_full[0] & group_full[1] & group_full[2];

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : time_group
            reg [11:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 12'd0;
                else if (sync_taken)
                    value <= message_time[12 * group +: 12];
                else
                    value <= value + {11'd0, group_carry[group]};
            end

            if (group < 3) begin : flag
                reg full;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        full <= 1'b0;
                    else if (sync_taken)
                        full <= &message_time[12 * group +: 12];
                    else if (group_carry[group])
                        full <= value == 12'hFFE;
                end

                assign group_full[group] = full;
            end

            assign time_before[12 * group +: 12] = value;
        end
    endgenerate

    // sequence count in two halves, the upper one carried into by a registered flag
    reg [15:0] sequence_low;
    reg [15:0] sequence_high;
    reg        sequence_low_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_low      <= 16'd0;
            sequence_high     <= 16'd0;
            sequence_low_full <= 1'b0;
        end else if (sync_taken) begin
            sequence_low      <= 16'd0;
            sequence_high     <= 16'd0;
            sequence_low_full <= 1'b0;
        end else if (trigger_taken && synced) begin
            sequence_low      <= sequence_low + 16'd1;
            sequence_high     <= sequence_high + {15'd0, sequence_low_full};
            sequence_low_full <= sequence_low == 16'hFFFE;
        end
    end

    assign sequence_count = {sequence_high, sequence_low};

    // message counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_triggers <= 16'd0;
            count_syncs    <= 16'd0;
            count_unsynced <= 16'd0;
        end else begin
            if (trigger_taken && synced)
                count_triggers <= count_triggers + 16'd1;
            if (trigger_taken && !synced)
                count_unsynced <= count_unsynced + 16'd1;
            if (sync_taken)
                count_syncs <= count_syncs + 16'd1;
        end
    end

endmodule
