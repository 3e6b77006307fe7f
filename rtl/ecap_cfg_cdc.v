// Configuration crossing from hclk to clk, status crossing from clk to hclk.
// Each direction loads a snapshot register in its source domain and toggles a request; the
// destination sees the toggle through ecap_sync, loads its copy from the snapshot through a clock
// gate and returns the toggle as acknowledge. A launch waits for the previous acknowledge, so the
// snapshot holds while it is captured. Each destination also keeps a copy of the source's running
// flag, which the source's reset clears at once, and loads only while that copy is high.
module ecap_cfg_cdc #(
    parameter                    CONFIG_WIDTH = 209,
    parameter [CONFIG_WIDTH-1:0] CONFIG_RESET = {CONFIG_WIDTH{1'b0}},
    parameter                    STATUS_WIDTH = 137
) (
    input  wire                    hclk,
    input  wire                    hresetn,
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    config_write,
    input  wire [CONFIG_WIDTH-1:0] config_hclk,
    output wire                    config_pending,
    output wire                    clk_ready_hclk,
    output reg                     status_fresh,
    output reg  [STATUS_WIDTH-1:0] status_hclk,
    output reg  [CONFIG_WIDTH-1:0] config_clk,
    output reg                     config_ready,
    input  wire [STATUS_WIDTH-1:0] status_clk
);

    // clk domain state seen from hclk
    reg  clk_up;
    reg  clk_up_seen;
    wire clk_up_hclk;
    wire clk_restarted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clk_up <= 1'b0;
        else
            clk_up <= 1'b1;
    end

    // The clk domain reset clears this copy at once, ahead of the status request edge that the
    // same reset makes, so that no status capture follows that edge. hresetn leaves it alone, so
    // hresetn by itself does not look like a restart of the clk domain.
    ecap_sync u_clk_up_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .d     (clk_up),
        .q     (clk_up_hclk)
    );

    ecap_sync u_clk_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (config_ready),
        .q     (clk_ready_hclk)
    );

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            clk_up_seen <= 1'b1;
        else
            clk_up_seen <= clk_up_hclk;
    end

    assign clk_restarted = clk_up_hclk & ~clk_up_seen;

    // configuration launch in hclk
    reg                    hclk_up;
    reg                    config_request;
    reg                    config_waiting;
    reg [CONFIG_WIDTH-1:0] config_snapshot;
    wire                   config_acknowledge_hclk;
    wire                   config_in_flight;
    wire                   config_launch;
    wire                   config_snapshot_clock;

    // No launch while hclk_up is low: the snapshot must hold during hresetn, since the clk domain
    // may still be capturing it.
    assign config_in_flight = config_request ^ config_acknowledge_hclk;
    assign config_launch    = hclk_up & config_waiting & ~config_in_flight;
    assign config_pending   = config_waiting | config_in_flight;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hclk_up        <= 1'b0;
            config_request <= 1'b0;
            config_waiting <= 1'b1;
        end else begin
            hclk_up <= 1'b1;
            if (config_launch)
                config_request <= ~config_request;
            config_waiting <= config_write | clk_restarted | (config_waiting & ~config_launch);
        end
    end

    ecap_clock_gate u_config_snapshot_gate (
        .clk         (hclk),
        .enable      (config_launch),
        .test_enable (scan_en),
        .gated_clk   (config_snapshot_clock)
    );

    always @(posedge config_snapshot_clock)
        config_snapshot <= config_hclk;

    // configuration capture in clk
    reg  config_acknowledge;
    reg  config_load;
    wire hclk_up_clk;
    wire config_request_clk;
    wire config_new;
    wire config_shadow_clock;

    // hresetn clears this copy of the hclk side's running flag at once, before the request edge
    // that hresetn itself makes can pass u_config_request_sync, since the snapshot may have been
    // loaded from registers that were clearing. The release goes through the synchronizer.
    ecap_sync u_hclk_up_sync (
        .clk   (clk),
        .rst_n (hresetn),
        .d     (1'b1),
        .q     (hclk_up_clk)
    );

    ecap_sync u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_clk)
    );

    assign config_new = config_request_clk ^ config_acknowledge;

    // The load is registered because hclk_up_clk falls at any time and must not reach the shadow
    // gate directly, where a short gated clock would load part of the word. While hclk_up_clk is low
    // the acknowledge is held at the request's reset value, so the first request after hresetn is
    // loaded however late the flag releases.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            config_load        <= 1'b0;
            config_ready       <= 1'b0;
        end else begin
            config_load <= hclk_up_clk & config_new & ~config_load;
            if (!hclk_up_clk)
                config_acknowledge <= 1'b0;
            else if (config_load)
                config_acknowledge <= config_request_clk;
            if (config_load)
                config_ready <= 1'b1;
        end
    end

    ecap_clock_gate u_config_shadow_gate (
        .clk         (clk),
        .enable      (config_load),
        .test_enable (scan_en),
        .gated_clk   (config_shadow_clock)
    );

    always @(posedge config_shadow_clock or negedge rst_n) begin
        if (!rst_n)
            config_clk <= CONFIG_RESET;
        else
            config_clk <= config_snapshot;
    end

    ecap_sync u_config_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (config_acknowledge),
        .q     (config_acknowledge_hclk)
    );

    // status launch in clk
    reg                    status_request;
    reg [STATUS_WIDTH-1:0] status_snapshot;
    wire                   status_acknowledge_clk;
    wire                   status_launch;
    wire                   status_snapshot_clock;

    // As on the hclk side, the snapshot holds during rst_n.
    assign status_launch = clk_up & ~(status_request ^ status_acknowledge_clk);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_request <= 1'b0;
        else if (status_launch)
            status_request <= ~status_request;
    end

    ecap_clock_gate u_status_snapshot_gate (
        .clk         (clk),
        .enable      (status_launch),
        .test_enable (scan_en),
        .gated_clk   (status_snapshot_clock)
    );

    always @(posedge status_snapshot_clock)
        status_snapshot <= status_clk;

    // status capture in hclk
    reg  status_acknowledge;
    reg  status_capture;
    wire status_request_hclk;
    wire status_new;
    wire status_copy_clock;

    ecap_sync u_status_request_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (status_request),
        .q     (status_request_hclk)
    );

    assign status_new = status_request_hclk ^ status_acknowledge;

    // As in clk, the capture is registered and the acknowledge is held at 0 while the clk domain
    // is seen in reset.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            status_acknowledge <= 1'b0;
            status_capture     <= 1'b0;
        end else begin
            status_capture <= clk_up_hclk & status_new & ~status_capture;
            if (!clk_up_hclk)
                status_acknowledge <= 1'b0;
            else if (status_capture)
                status_acknowledge <= status_request_hclk;
        end
    end

    ecap_clock_gate u_status_copy_gate (
        .clk         (hclk),
        .enable      (status_capture),
        .test_enable (scan_en),
        .gated_clk   (status_copy_clock)
    );

    always @(posedge status_copy_clock or negedge hresetn) begin
        if (!hresetn)
            status_hclk <= {STATUS_WIDTH{1'b0}};
        else
            status_hclk <= status_snapshot;
    end

    // The copy is marked stale while the clk domain is in reset, whose counters are then cleared,
    // and fresh again at the first capture after it is seen running.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            status_fresh <= 1'b0;
        else if (!clk_up_hclk)
            status_fresh <= 1'b0;
        else if (status_capture)
            status_fresh <= 1'b1;
    end

    ecap_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_clk)
    );

endmodule
