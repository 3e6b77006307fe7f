  // Envelope sweep point, appended to a build copy of the bench by scripts/envelope_sweep.sh

  // The edge run of test_envelope at a given depth and length. Losses are counted here, not
  // failed, since the sweep needs the depths that lose samples as well.
  task automatic envelope_point();
    int depth;
    int length;
    depth = -1;
    length = -1;
    void'($value$plusargs("depth=%d", depth));
    void'($value$plusargs("length=%d", length));
    if (depth < 0 || depth > DEPTH_MAX || length < 1) begin
      fail($sformatf("envelope point: depth %0d, length %0d", depth, length));
      return;
    end
    bring_up();
    set_all(depth, length);
    settle();
    sync_now(48'h0000_0100_0000);
    wait_sampled(reset_release_cycle + DELAY_SAMPLES + 20);

    // all eight channels on one trigger
    trigger_in(8, 16'hE001, 8'hFF);
    drain(4000);
    $display("SWEEP length %0d depth %0d records %0d truncated %0d lost %0d", length, depth,
             model.records_checked, model.records_truncated, model.samples_lost);
  endtask
