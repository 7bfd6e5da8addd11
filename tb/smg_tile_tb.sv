// Self-checking top-level bench of smg_tile
module smg_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import smg_tile_tb_pkg::*;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_plane_tdata = '0;
  logic         s_plane_tvalid = 1'b0;
  logic         s_plane_tready;
  logic         s_plane_tlast = 1'b0;
  logic [71:0]  s_dir_tdata = '0;
  logic         s_dir_tvalid = 1'b0;
  logic         s_dir_tready;
  logic         s_dir_tlast = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [95:0]  m_upd_tdata;
  logic         m_upd_tvalid;
  logic         m_upd_tready = 1'b0;
  logic         m_upd_tlast;
  logic         m_upd_tuser;
  logic [63:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b0;
  logic         m_res_tlast;
  logic [15:0]  scan_out;
  logic [287:0] ring_in = '0;
  logic [287:0] ring_out;

  smg_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_plane_tdata  (s_plane_tdata),
    .s_plane_tvalid (s_plane_tvalid),
    .s_plane_tready (s_plane_tready),
    .s_plane_tlast  (s_plane_tlast),
    .s_dir_tdata    (s_dir_tdata),
    .s_dir_tvalid   (s_dir_tvalid),
    .s_dir_tready   (s_dir_tready),
    .s_dir_tlast    (s_dir_tlast),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .m_upd_tdata    (m_upd_tdata),
    .m_upd_tvalid   (m_upd_tvalid),
    .m_upd_tready   (m_upd_tready),
    .m_upd_tlast    (m_upd_tlast),
    .m_upd_tuser    (m_upd_tuser),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tlast    (m_res_tlast),
    .scan_out       (scan_out),
    .ring_in        (ring_in),
    .ring_out       (ring_out)
  );

  // Clock
  initial begin
    string period_text;
    real period_ns;
    int period_ps;
    real high_ns;
    real low_ns;
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  bench_model   model;
  random_source ring_random;
  longint       cycle_limit = 50000;

  // Traffic settings
  int     plane_gap_percent = 0;
  int     plane_gap_max = 1;
  int     plane_gap = 0;
  int     dir_gap_percent = 0;
  int     dir_gap_max = 1;
  int     dir_gap = 0;
  longint dir_hold_until = 0;
  longint dir_stop_after = NEVER;
  bit     status_now = 1'b0;
  int     update_ready_percent = 0;
  int     update_ready_burst = 1;
  int     update_ready_hold = 0;
  longint update_low_until = 0;
  int     coarse_ready_percent = 0;
  int     coarse_ready_burst = 1;
  int     coarse_ready_hold = 0;
  longint coarse_low_until = 0;

  // Update beats still to release, or -1 when the settings above drive m_upd_tready
  int     update_release = -1;

  // Longest time without an output transfer while outputs were expected
  longint output_quiet = 0;
  longint output_quiet_max = 0;

  // Reset and ring bookkeeping
  logic [4:0]   reset_history = '1;
  bit           started = 1'b0;
  int           flush_count = 0;
  logic [287:0] ring_history [8];
  longint       ring_samples = 0;
  int           ring_latency = -2;
  int           ring_failures = 0;
  int           first_edge_transfers = 0;

  task automatic check_ring();
    int found;
    for (int i = 7; i > 0; i--)
      ring_history[i] = ring_history[i - 1];
    ring_history[0] = ring_in;
    ring_samples++;
    if (ring_samples <= 2)
      return;
    found = -1;
    for (int i = 7; i >= 0; i--) begin
      if (longint'(i) < ring_samples && ring_out == ring_history[i])
        found = i;
    end
    if (ring_latency == -2)
      ring_latency = found;
    else if (ring_latency != found)
      ring_latency = -1;
    if (ring_out != ring_history[2]) begin
      ring_failures++;
      if (ring_failures <= 5)
        model.fail($sformatf("ring_out is not ring_in of two edges before (it matches %0d edges before)",
                             found));
    end
  endtask

  // Stimulus drivers. While a reset is under way the sources present the
  // head of the new stream at once, so the first transfer after reset can
  // take place at the earliest edge. A source with nothing queued after the
  // flush goes idle.
  task automatic drive_inputs(bit plane_fire, bit dir_fire, bit in_reset, bit flushed);
    bit level;
    logic [287:0] ring_value;
    plane_beat_t status_beat;

    if (in_reset) begin
      if (model.plane_queue.size() > 0) begin
        s_plane_tvalid <= 1'b1;
        s_plane_tdata <= model.plane_queue[0].data;
        s_plane_tlast <= model.plane_queue[0].last;
      end else if (flushed) begin
        s_plane_tvalid <= 1'b0;
      end
    end else if (!s_plane_tvalid || plane_fire) begin
      if (status_now) begin
        status_beat.data = model.status_request();
        status_beat.last = model.data_random.coin();
        status_beat.pause = 0;
        model.plane_queue.push_front(status_beat);
        status_now = 1'b0;
      end
      if (plane_fire && plane_gap_percent > 0 && model.traffic_random.percent(plane_gap_percent))
        plane_gap = 1 + model.traffic_random.below(plane_gap_max);
      if (plane_gap == 0 && model.plane_queue.size() > 0 && model.plane_queue[0].pause > 0) begin
        plane_gap = model.plane_queue[0].pause;
        model.plane_queue[0].pause = 0;
      end
      if (plane_gap > 0) begin
        plane_gap--;
        s_plane_tvalid <= 1'b0;
      end else if (model.plane_queue.size() > 0) begin
        s_plane_tvalid <= 1'b1;
        s_plane_tdata <= model.plane_queue[0].data;
        s_plane_tlast <= model.plane_queue[0].last;
      end else begin
        s_plane_tvalid <= 1'b0;
      end
    end

    if (in_reset) begin
      if (model.dir_queue.size() > 0) begin
        s_dir_tvalid <= 1'b1;
        s_dir_tdata <= model.dir_queue[0].data;
        s_dir_tlast <= model.dir_queue[0].last;
      end else if (flushed) begin
        s_dir_tvalid <= 1'b0;
      end
    end else if (!s_dir_tvalid || dir_fire) begin
      if (dir_fire && dir_gap_percent > 0 && model.traffic_random.percent(dir_gap_percent))
        dir_gap = 1 + model.traffic_random.below(dir_gap_max);
      if (dir_gap > 0) begin
        dir_gap--;
        s_dir_tvalid <= 1'b0;
      end else if (model.dir_queue.size() > 0 && model.cycle >= dir_hold_until &&
                   model.dir_taken < dir_stop_after) begin
        s_dir_tvalid <= 1'b1;
        s_dir_tdata <= model.dir_queue[0].data;
        s_dir_tlast <= model.dir_queue[0].last;
      end else begin
        s_dir_tvalid <= 1'b0;
      end
    end

    if (update_ready_hold > 0) begin
      update_ready_hold--;
    end else begin
      level = model.traffic_random.percent(update_ready_percent);
      update_ready_hold = model.traffic_random.below(update_ready_burst);
      m_upd_tready <= level;
    end
    if (model.cycle < update_low_until) begin
      m_upd_tready <= 1'b0;
      update_ready_hold = 0;
    end
    if (update_release >= 0)
      m_upd_tready <= update_release > 0;

    if (coarse_ready_hold > 0) begin
      coarse_ready_hold--;
    end else begin
      level = model.traffic_random.percent(coarse_ready_percent);
      coarse_ready_hold = model.traffic_random.below(coarse_ready_burst);
      m_res_tready <= level;
    end
    if (model.cycle < coarse_low_until) begin
      m_res_tready <= 1'b0;
      coarse_ready_hold = 0;
    end

    for (int i = 0; i < 9; i++)
      ring_value[i * 32 +: 32] = ring_random.word();
    ring_in <= ring_value;
  endtask

  // Sample, check and drive at each rising edge
  task automatic clock_edge();
    bit plane_fire;
    bit dir_fire;
    bit update_fire;
    bit ready_reset;
    bit valid_reset;
    bit drive_reset;
    longint records_before;
    logic [7:0] dir_errors_before;
    longint updates_through;

    model.cycle++;
    reset_history = {reset_history[3:0], rst_n};

    // With rst_n sampled low from edge n to m-1, no tready may be high from
    // n+2 to m+2 and no tvalid from n+3 to m+3, and s_plane_tready is high at m+3.
    ready_reset = !reset_history[2] || !reset_history[3];
    valid_reset = !reset_history[3] || !reset_history[4];
    drive_reset = reset_history[3:0] != 4'b1111;

    plane_fire = s_plane_tvalid && s_plane_tready;
    dir_fire = s_dir_tvalid && s_dir_tready;
    update_fire = m_upd_tvalid && m_upd_tready;
    if (update_fire && update_release > 0)
      update_release--;
    if (update_fire || (m_res_tvalid && m_res_tready) ||
        (model.expected_updates.size() == 0 && model.expected_coarse.size() == 0))
      output_quiet = 0;
    else
      output_quiet++;
    if (output_quiet > output_quiet_max)
      output_quiet_max = output_quiet;

    if (ready_reset && s_plane_tready)
      model.fail("s_plane_tready high while its logic is in reset");
    if (ready_reset && s_dir_tready)
      model.fail("s_dir_tready high while its logic is in reset");
    if (reset_history[4:2] == 3'b011 && !s_plane_tready)
      model.fail("s_plane_tready low at the third edge after rst_n was sampled high");
    if (reset_history[4:2] == 3'b011 && plane_fire)
      first_edge_transfers++;
    if (valid_reset && m_upd_tvalid)
      model.fail("m_upd_tvalid high while its logic is in reset");
    if (valid_reset && m_res_tvalid)
      model.fail("m_res_tvalid high while its logic is in reset");

    if (started) begin
      records_before = model.records_taken;
      dir_errors_before = model.dir_errors;
      updates_through = model.updates_taken + longint'(update_fire && !m_upd_tuser);
      if (plane_fire)
        model.take_plane_beat(s_plane_tdata, s_plane_tlast, updates_through, dir_errors_before);
      if (dir_fire)
        model.take_dir_beat(s_dir_tdata, s_dir_tlast, records_before);
      model.check_update_port(m_upd_tvalid, m_upd_tready, m_upd_tdata, m_upd_tlast, m_upd_tuser,
                              valid_reset);
      model.check_coarse_port(m_res_tvalid, m_res_tready, m_res_tdata, m_res_tlast, valid_reset);
    end

    // Beats that were in flight are dropped at edge n+2
    if (!reset_history[2] && reset_history[3]) begin
      model.flush();
      plane_gap = 0;
      dir_gap = 0;
      started = 1'b1;
      flush_count++;
    end

    check_ring();

    if (model.cycle > cycle_limit) begin
      model.fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $finish;
    end
    if (started && model.traffic_pending() && model.cycle - model.last_progress > 5000) begin
      model.fail($sformatf("watchdog: no transfer for 5000 cycles with %0d plane beats, %0d updates, %0d coarse beats and %0d status beats outstanding",
                           model.plane_queue.size(), model.expected_updates.size(),
                           model.expected_coarse.size(), model.expected_status.size()));
      $finish;
    end

    drive_inputs(plane_fire, dir_fire, drive_reset, !reset_history[3]);
  endtask

  always @(posedge clk)
    clock_edge();

  // Test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (!model.idle())
      @(posedge clk);
    wait_cycles(20);
  endtask

  task automatic pulse_reset(int low_cycles);
    int flushes;
    flushes = flush_count;
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(low_cycles);
    rst_n <= 1'b1;
    wait (flush_count != flushes);
  endtask

  // The first beat after a reset goes at the earliest edge when its source is valid
  task automatic check_reset_access(int transfers);
    wait_cycles(8);
    if (first_edge_transfers == transfers)
      model.fail("no s_plane transfer at the third edge after rst_n was sampled high");
  endtask

  task automatic wait_updates(longint count);
    while (model.updates_taken < count)
      @(posedge clk);
  endtask

  task automatic wait_coarse(longint count);
    while (model.coarse_taken < count)
      @(posedge clk);
  endtask

  task automatic ready_settings(int update_percent, int update_burst, int coarse_percent,
                                int coarse_burst);
    update_ready_percent = update_percent;
    update_ready_burst = update_burst;
    coarse_ready_percent = coarse_percent;
    coarse_ready_burst = coarse_burst;
  endtask

  // With no point left to start, no direction beat may be taken
  task automatic finish_run();
    dir_beat_t spare;
    wait_idle();
    spare.data = {model.data_random.word(), model.data_random.word(), model.data_random.word()} >> 24;
    spare.last = 1'b0;
    spare.needs_records = NEVER;
    spare.brick = 32'h7fffffff;
    model.dir_queue.push_back(spare);
    ready_settings(100, 1, 100, 1);
    update_release = -1;
    dir_stop_after = NEVER;
    wait_cycles(300);
    $display("partial sums: restriction bricks %0d, words closed at a last plane %0d, written again %0d",
             model.restriction_bricks, model.closed_words, model.closed_rewritten);
    $display("FIGURE cycles %0d", model.cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    longint rate;
    ready_settings(100, 1, 0, 1);
    model.send_config(model.random_config(64, 0, 0));
    model.insert_packet(40 * PLANE_BEATS + 5, model.config_packet(model.random_config(64, 0, 0)));
    model.add_brick(MODE_RANDOM);
    model.add_brick(MODE_RANDOM);
    model.measure_start();
    wait_idle();
    rate = model.measured_rate();
    $display("FIGURE updates_per_kcycle %0d", rate);
    $display("FIGURE dir_to_update_max_cycles %0d", model.max_dir_latency);
    $display("FIGURE ring_latency_cycles %0d", ring_latency);

    // With no stall on either side the lane runs at one point a cycle
    if (rate < 700)
      model.fail($sformatf("%0d updates per thousand cycles, below 700", rate));
    if (model.max_dir_latency > 15)
      model.fail($sformatf("%0d cycles from a direction beat to its update, above 15",
                           model.max_dir_latency));
  endtask

  task automatic run_operators();
    ready_settings(90, 3, 100, 1);
    model.send_config(model.random_config(6, 0, 0));
    model.add_brick(MODE_RAMP);
    model.send_config(model.random_config(6, 1, 0));
    model.add_brick(MODE_RAMP);
    model.send_config(model.random_config(4, 1, 0));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(8, 0, 0));
    model.add_brick(MODE_RANDOM);
    wait_idle();
  endtask

  task automatic run_restriction();
    ready_settings(70, 4, 50, 6);
    coarse_low_until = NEVER;
    update_low_until = model.cycle + 1500;
    model.send_config(model.random_config(6, 0, 1));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 1, 1));
    model.add_brick(MODE_RAMP);
    model.send_config(model.random_config(8, 1, 1));
    model.insert_packet(3 * PLANE_BEATS + 40, model.status_request());
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 0, 0));
    model.add_brick(MODE_RANDOM);

    // m_res_tready low for 300 cycles from the first coarse beat, so that the lane fills the FIFO
    wait (m_res_tvalid);
    coarse_low_until = model.cycle + 300;
    wait_idle();
  endtask

  task automatic run_backpressure();
    ready_settings(45, 12, 45, 12);
    model.send_config(model.random_config(6, 0, 0));
    model.insert_packet(2 * PLANE_BEATS + 10, model.status_request());
    model.insert_packet(3 * PLANE_BEATS + 77, model.status_request());
    model.insert_packet(4 * PLANE_BEATS + 120, model.status_request());
    model.insert_packet(5 * PLANE_BEATS + 3, model.status_request());
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(6, 1, 1));
    model.insert_packet(3 * PLANE_BEATS, model.status_request());
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(6, 1, 0));
    model.insert_packet(PLANE_BEATS + 64, model.status_request());
    model.insert_packet(2 * PLANE_BEATS + 64, model.status_request());
    model.insert_packet(3 * PLANE_BEATS + 64, model.status_request());
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 0, 1));
    model.add_brick(MODE_RAMP);

    // Long stalls with a full update FIFO
    wait_updates(300);
    update_low_until = model.cycle + 400;
    wait_updates(420);
    coarse_low_until = model.cycle + 20;
    update_low_until = model.cycle + 300;
    wait_idle();

    // Short bricks under long stalls, so that the lane stops at every place
    // while the plane stream waits on the buffers of a brick's last planes
    ready_settings(50, 150, 50, 150);
    for (int brick = 0; brick < 6; brick++) begin
      model.send_config(model.random_config(4, model.data_random.coin(), brick % 3 == 2));
      model.add_brick(MODE_RANDOM);
    end
    wait_idle();
  endtask

  task automatic run_gapped();
    ready_settings(100, 1, 100, 1);

    // Feeder gaps of up to 16 cycles that leave the stream fast enough on
    // average: the plane buffers must absorb them at full throughput.
    plane_gap_percent = 5;
    plane_gap_max = 16;
    model.send_config(model.random_config(16, 0, 0));
    model.add_brick(MODE_RANDOM);
    model.measure_start();
    wait_idle();
    $display("FIGURE gapped_updates_per_kcycle %0d", model.measured_rate());

    // Gaps after half the beats, slower than the lane
    plane_gap_percent = 50;
    model.send_config(model.random_config(8, 0, 0));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(6, 1, 0));
    model.add_brick(MODE_RANDOM);
    wait_idle();

    model.send_config(model.random_config(4, 1, 1));
    model.add_brick(MODE_RANDOM);
    wait_idle();

    // Late and gapped direction stream
    dir_gap_percent = 60;
    dir_gap_max = 16;
    dir_hold_until = model.cycle + 1500;
    model.send_config(model.random_config(6, 0, 0));
    model.add_brick(MODE_RANDOM);
    model.send_packet(model.status_request());
    model.send_config(model.random_config(4, 1, 0));
    model.add_brick(MODE_RAMP);
    wait_idle();
  endtask

  task automatic run_reset();
    int transfers;
    ready_settings(100, 1, 100, 1);

    // Reset in a smoothing brick with every input valid
    model.send_config(model.random_config(8, 0, 0));
    model.add_brick(MODE_RANDOM);
    wait_updates(longint'(150 + model.traffic_random.below(100)));
    transfers = first_edge_transfers;
    pulse_reset(1 + model.traffic_random.below(4));
    model.send_packet(model.status_request());
    model.send_config(model.random_config(4, 1, 0));
    model.add_brick(MODE_RANDOM);
    check_reset_access(transfers);
    wait_idle();

    // Reset in a restriction pass, then a smoothing brick
    ready_settings(100, 1, 60, 3);
    model.send_config(model.random_config(6, 1, 1));
    model.add_brick(MODE_RANDOM);
    wait_coarse(longint'(20 + model.traffic_random.below(40)));
    transfers = first_edge_transfers;
    pulse_reset(1 + model.traffic_random.below(4));
    model.send_config(model.random_config(6, 0, 0));
    model.add_brick(MODE_RANDOM);
    check_reset_access(transfers);
    wait_idle();

    // Reset in the last plane of a restriction brick, then a restriction
    // brick that reads both partial-sum SRAMs. The last plane sends coarse
    // plane 2, after the 64 beats of planes 0 and 1.
    model.send_config(model.random_config(6, model.data_random.coin(), 1));
    model.add_brick(MODE_RANDOM);
    wait_coarse(model.coarse_taken + longint'(COARSE_POINTS + 4 + model.traffic_random.below(24)));
    transfers = first_edge_transfers;
    pulse_reset(1 + model.traffic_random.below(4));
    model.send_config(model.random_config(8, model.data_random.coin(), 1));
    model.add_brick(MODE_RANDOM);
    check_reset_access(transfers);
    wait_idle();

    // Reset with a status beat held back, then a brick in the reset configuration
    ready_settings(0, 1, 100, 1);
    model.send_packet(model.status_request());
    model.send_packet(model.status_request());
    wait_cycles(40);
    transfers = first_edge_transfers;
    pulse_reset(2);
    ready_settings(100, 1, 100, 1);
    model.send_packet(model.status_request());
    model.add_brick(MODE_RANDOM);
    model.send_packet(model.status_request());
    check_reset_access(transfers);
    wait_idle();
  endtask

  task automatic run_config();
    config_t scalars;
    ready_settings(100, 1, 100, 1);

    // A packet inside a brick applies to the next one
    model.send_config(model.random_config(4, 0, 0));
    model.insert_packet(PLANE_BEATS + 17, model.config_packet(model.random_config(6, 1, 0)));
    model.insert_packet(PLANE_BEATS + 18, model.status_request());
    model.add_brick(MODE_RANDOM);

    // Several packets in a row, the last one in force
    model.insert_packet(6 * PLANE_BEATS, model.config_packet(model.random_config(4, 0, 1)));
    model.insert_packet(6 * PLANE_BEATS, model.config_packet(model.random_config(8, 0, 0)));
    model.insert_packet(6 * PLANE_BEATS, model.config_packet(model.random_config(6, 1, 1)));
    model.add_brick(MODE_RAMP);

    // A second packet replaces one whose brick has not started
    model.insert_packet(100, model.config_packet(model.random_config(8, 0, 0)));
    model.insert_packet(300, model.config_packet(model.random_config(4, 0, 0)));
    model.insert_packet(301, model.status_request());
    model.add_brick(MODE_RANDOM);

    // A packet after its brick started in the stream waits for the lane
    scalars = model.random_config(6, 1, 0);
    model.insert_packet(10, model.config_packet(scalars));
    model.insert_packet(11, model.status_request());
    model.add_brick(MODE_RANDOM);

    // Scalars only
    scalars.alpha = ~scalars.alpha;
    scalars.beta = scalars.beta + 16'd12345;
    scalars.c0 = ~scalars.c0;
    scalars.c3 = scalars.c1;
    model.send_config(scalars);
    model.add_brick(MODE_RAMP);

    model.send_config(model.random_config(4, 0, 1));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 1, 0));
    model.send_packet(model.status_request());
    model.add_brick(MODE_RANDOM);

    // A packet inside a brick that reuses the configuration, while the lane is a brick behind
    model.add_brick(MODE_RANDOM);
    model.insert_packet(5, model.config_packet(model.random_config(6, 0, 0)));
    model.add_brick(MODE_RANDOM);
    model.add_brick(MODE_RANDOM);
    wait_idle();

    // A new configuration early in each of several short bricks with a lagging lane
    ready_settings(60, 20, 60, 20);
    for (int brick = 0; brick < 5; brick++) begin
      model.insert_packet(1 + model.data_random.below(3),
                          model.config_packet(model.random_config(4, model.data_random.coin(),
                                                                  brick == 2)));
      model.add_brick(MODE_RANDOM);
    end
    wait_idle();
  endtask

  task automatic run_malformed();
    logic [7:0] known_bad [5];
    logic [7:0] rejected_depths [8];
    known_bad = '{8'h00, 8'h04, 8'h81, 8'hff, 8'h41};
    rejected_depths = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd7, 8'd255, 8'd201};
    ready_settings(100, 1, 100, 1);

    // Counts and configuration at reset
    model.send_packet(model.status_request());
    foreach (known_bad[i])
      model.send_packet(model.unknown_tag_beat(known_bad[i]));
    foreach (rejected_depths[i])
      model.send_packet(model.rejected_config_beat(rejected_depths[i]));
    model.send_packet(model.status_request());

    // The deepest brick is taken, and a later packet replaces it before it starts
    model.send_config(model.random_config(254, 1, 1));
    model.send_packet(model.status_request());

    // Rejected packets change nothing
    model.send_config(model.random_config(4, 0, 0));
    model.send_packet(model.rejected_config_beat(8'd9));
    model.send_packet(model.status_request());
    model.insert_packet(3, model.unknown_tag_beat(model.random_unknown_tag()));
    model.insert_packet(130, model.unknown_tag_beat(model.random_unknown_tag()));
    model.insert_packet(200, model.status_request());
    model.insert_packet(201, model.rejected_config_beat(8'd2));
    model.insert_packet(400, model.unknown_tag_beat(model.random_unknown_tag()));
    model.add_brick(MODE_RANDOM, 4, 6);
    model.send_packet(model.status_request());
    wait_idle();

    // Back-to-back status requests with the first beat held
    update_low_until = model.cycle + 80;
    model.send_packet(model.status_request());
    model.send_packet(model.status_request());
    model.send_packet(model.status_request());
    wait_idle();

    // Every tlast wrong, and the counts driven to their limits
    model.send_config(model.random_config(6, 1, 0));
    model.add_brick(MODE_RANDOM, 100, 100);
    model.send_packet(model.status_request());
    for (int i = 0; i < 260; i++)
      model.send_packet(model.unknown_tag_beat(model.random_unknown_tag()));
    for (int i = 0; i < 260; i++)
      model.send_packet(model.rejected_config_beat(rejected_depths[model.data_random.below(8)]));
    model.send_packet(model.status_request());
    model.send_config(model.random_config(4, 0, 0));
    model.add_brick(MODE_RANDOM, 50, 50);
    model.send_packet(model.status_request());
    wait_idle();
  endtask

  task automatic run_saturation();
    config_t value;
    logic [15:0] tie_scalars [4];
    tie_scalars = '{16'h2000, 16'he000, 16'h6000, 16'ha000};
    ready_settings(100, 1, 100, 1);
    arithmetic::clear_counts();

    // Odd coefficients and scalars of an odd multiple of 2**13 make exact halves
    for (int operator27 = 0; operator27 < 2; operator27++) begin
      value = model.random_config(4, operator27 != 0, 0);
      value.alpha = tie_scalars[model.data_random.below(4)];
      value.beta = tie_scalars[model.data_random.below(4)];
      value.c0 = value.c0 | 12'd1;
      value.c1 = value.c1 | 12'd1;
      value.c2 = value.c2 | 12'd1;
      value.c3 = value.c3 | 12'd1;
      model.send_config(value);
      model.add_brick(MODE_TIES);
    end

    value = model.random_config(4, 0, 0);
    value.alpha = 16'h8000;
    value.beta = 16'h7fff;
    model.send_config(value);
    model.add_brick(MODE_EXTREME);
    value = model.random_config(4, 1, 0);
    value.alpha = 16'h7fff;
    value.beta = 16'h8000;
    value.c1 = 12'hfff;
    value.c2 = 12'hfff;
    value.c3 = 12'hfff;
    model.send_config(value);
    model.add_brick(MODE_EXTREME);
    value.restriction = 1'b1;
    value.c0 = 12'hfff;
    model.send_config(value);
    model.add_brick(MODE_EXTREME);

    // The stimulus must reach both tie directions and both limits
    for (int site = 0; site < SITE_COUNT; site++) begin
      $display("%s: ties up %0d down %0d, saturated high %0d low %0d", arithmetic::site_name(site),
               arithmetic::ties_up[site], arithmetic::ties_down[site],
               arithmetic::saturated_high[site], arithmetic::saturated_low[site]);
      if (site != SITE_RESIDUAL && site != SITE_DIRECTION && site != SITE_SOLUTION &&
          (arithmetic::ties_up[site] == 0 || arithmetic::ties_down[site] == 0))
        model.fail($sformatf("the stimulus reached no tie in one direction at the %s",
                             arithmetic::site_name(site)));
      if (site != SITE_CENTRE && site != SITE_SCALED &&
          (arithmetic::saturated_high[site] == 0 || arithmetic::saturated_low[site] == 0))
        model.fail($sformatf("the stimulus reached one saturation limit only at the %s",
                             arithmetic::site_name(site)));
    end
    wait_idle();
  endtask

  task automatic run_mixed();
    int planes;
    config_t next;
    ready_settings(60 + 10 * model.traffic_random.below(5), 1 + model.traffic_random.below(8),
                   50 + 10 * model.traffic_random.below(6), 1 + model.traffic_random.below(8));
    plane_gap_percent = 10 * model.traffic_random.below(3);
    plane_gap_max = 1 + model.traffic_random.below(16);
    dir_gap_percent = 10 * model.traffic_random.below(3);
    dir_gap_max = 1 + model.traffic_random.below(16);
    model.send_config(model.random_config(4 + 2 * model.data_random.below(3), model.data_random.coin(),
                                          model.data_random.percent(30)));
    for (int brick = 0; brick < 7; brick++) begin
      planes = int'(model.generated_config.depth) * PLANE_BEATS;
      next = model.random_config(4 + 2 * model.data_random.below(3), model.data_random.coin(),
                                 model.data_random.percent(30));
      if (model.data_random.percent(40))
        model.insert_packet(model.data_random.below(planes), model.status_request());
      if (model.data_random.percent(30))
        model.insert_packet(model.data_random.below(planes),
                            model.unknown_tag_beat(model.random_unknown_tag()));
      if (model.data_random.percent(30))
        model.insert_packet(model.data_random.below(planes), model.rejected_config_beat(8'd3));
      model.insert_packet(model.data_random.coin() ? planes : 1 + model.data_random.below(planes - 1),
                          model.config_packet(next));
      model.add_brick(model.data_random.below(3), model.data_random.percent(20) ? 2 : 0,
                      model.data_random.percent(20) ? 2 : 0);
    end
    model.send_packet(model.status_request());
    wait_idle();
  endtask

  // Configuration packets between and inside the plane records
  task automatic run_packets();
    config_t queued [4];
    longint held_before;
    ready_settings(100, 1, 100, 1);

    // A packet as the first beat after reset, then planes 0, 1, 2 of its brick
    model.send_config(model.random_config(6, 1, 1));
    model.add_brick(MODE_RANDOM);
    wait_idle();
    pulse_reset(2);
    model.send_config(model.random_config(4, 1, 0));
    model.add_brick(MODE_RAMP);
    wait_idle();

    // Two packets back to back ahead of one brick, then a packet and a
    // rejected one at each brick change
    model.send_config(model.random_config(8, 0, 1));
    model.send_config(model.random_config(4, 1, 0));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(6, 0, 0));
    model.send_packet(model.rejected_config_beat(8'd5));
    model.send_config(model.random_config(4, 1, 1));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(6, 0, 0));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 0, 1));
    model.send_config(model.random_config(4, 1, 0));
    model.add_brick(MODE_RANDOM);
    wait_idle();

    // A packet at every brick change and two inside every brick, which the
    // packet of the next brick change replaces
    for (int brick = 0; brick < 4; brick++) begin
      model.send_config(model.random_config(6, model.data_random.coin(), brick == 2));
      model.insert_packet(40 + model.data_random.below(300),
                          model.config_packet(model.random_config(4, 1, 1)));
      model.insert_packet(400 + model.data_random.below(300),
                          model.config_packet(model.random_config(8, 0, 1)));
      model.add_brick(MODE_RANDOM);
    end
    wait_idle();

    // A packet early in each of several short bricks while the lane lags
    ready_settings(50, 30, 50, 30);
    for (int brick = 0; brick < 6; brick++) begin
      model.insert_packet(1 + model.data_random.below(PLANE_BEATS),
                          model.config_packet(model.random_config(4, model.data_random.coin(),
                                                                  brick % 3 == 1)));
      if (brick % 2 == 0)
        model.insert_packet(2 * PLANE_BEATS + model.data_random.below(PLANE_BEATS),
                            model.config_packet(model.random_config(6, 1, 1)));
      model.add_brick(MODE_RANDOM);
    end
    wait_idle();

    // Three packets for three bricks while the lane waits for the last
    // direction beat of the brick before them. The third packet must wait
    // until the lane starts the first of those bricks, and a status request
    // behind it reports it. In the second round a packet replaces the newest
    // entry of the full queue.
    ready_settings(100, 1, 100, 1);
    for (int round = 0; round < 2; round++) begin
      held_before = model.held_packets;
      for (int i = 0; i < 4; i++)
        queued[i] = model.random_config(4, model.data_random.coin(), (i + round) % 2 == 0);
      queued[0].restriction = 1'b0;
      model.send_config(queued[0]);
      model.add_brick(MODE_RANDOM);
      dir_stop_after = model.dir_taken + longint'(model.dir_queue.size()) - 1;
      model.send_config(queued[1]);
      model.insert_packet(100, model.config_packet(queued[2]));
      if (round == 1) begin
        queued[2] = model.random_config(4, 1, 1);
        model.insert_packet(300, model.config_packet(queued[2]));
      end
      model.add_brick(MODE_RANDOM);
      model.insert_packet(2, model.config_packet(queued[3]));
      model.insert_packet(2, model.status_request());
      model.add_brick(MODE_RANDOM);
      model.add_brick(MODE_RANDOM);
      for (int i = 0; i < 4000 && model.held_packets == held_before; i++)
        @(posedge clk);
      wait_cycles(1500);
      if (model.held_packets == held_before)
        model.fail("the third packet did not meet a full queue");
      dir_stop_after = NEVER;
      wait_idle();
    end
  endtask

  // Feeder pauses longer than the stream's lead, so that the lane waits for
  // window rows in the middle of a plane, at a plane start and at a brick
  // change. Each group of bricks must have starved the lane at least once:
  // restriction planes and brick changes alone leave up to about 600 cycles
  // without an output beat, so we ask for 700.
  task automatic check_starved(string what);
    wait_idle();
    $display("%s: longest time without an output beat %0d cycles", what, output_quiet_max);
    if (output_quiet_max < 700)
      model.fail($sformatf("%s: the feeder pauses never starved the lane (%0d cycles at most without output)",
                           what, output_quiet_max));
    output_quiet_max = 0;
  endtask

  task automatic run_starved();
    ready_settings(100, 1, 100, 1);
    plane_gap_percent = 0;
    dir_gap_percent = 0;
    output_quiet_max = 0;

    // After row 10 of plane z+1, at a plane start, in the last two rows
    model.send_config(model.random_config(8, 0, 0));
    model.pause_feeder(3 * PLANE_BEATS + 11 * ROW_BEATS, 1000);
    model.pause_feeder(5 * PLANE_BEATS, 1000);
    model.pause_feeder(6 * PLANE_BEATS + 30 * ROW_BEATS, 700);
    model.pause_feeder(6 * PLANE_BEATS + 31 * ROW_BEATS + 2, 600);
    model.add_brick(MODE_RANDOM);
    check_starved("smoothing, 7-point");

    model.send_config(model.random_config(8, 1, 1));
    model.pause_feeder(2 * PLANE_BEATS + 11 * ROW_BEATS, 1000);
    model.pause_feeder(4 * PLANE_BEATS, 1000);
    model.pause_feeder(7 * PLANE_BEATS + 5 * ROW_BEATS + 1, 800);
    model.add_brick(MODE_RANDOM);
    check_starved("restriction, 27-point");

    // At brick changes, in both directions between the passes
    model.send_config(model.random_config(6, 1, 0));
    model.pause_feeder(2 * PLANE_BEATS + 11 * ROW_BEATS, 1000);
    model.add_brick(MODE_RAMP);
    model.send_config(model.random_config(6, 0, 1));
    model.pause_feeder(0, 1000);
    model.pause_feeder(PLANE_BEATS + 10 * ROW_BEATS + 1, 1000);
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 1, 0));
    model.pause_feeder(0, 1000);
    model.pause_feeder(2 * PLANE_BEATS + 3, 900);
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(4, 0, 1));
    model.pause_feeder(0, 1000);
    model.add_brick(MODE_RAMP);
    check_starved("brick changes");

    // Many pauses of a few hundred cycles, with back-pressure on both outputs
    ready_settings(80, 4, 80, 4);
    model.send_config(model.random_config(6, 1, 0));
    for (int i = 0; i < 6; i++)
      model.pause_feeder(longint'(i) * 120 + 60 + model.data_random.below(40),
                         300 + model.data_random.below(300));
    model.add_brick(MODE_RANDOM);
    model.send_config(model.random_config(6, 0, 1));
    for (int i = 0; i < 6; i++)
      model.pause_feeder(longint'(i) * 120 + 60 + model.data_random.below(40),
                         300 + model.data_random.below(300));
    model.add_brick(MODE_RANDOM);
    check_starved("short pauses");
  endtask

  // Status beats and update FIFO credits at a brick change. The last update
  // beats of a brick fill the FIFO with m_upd_tready low, a status request
  // follows, and once the next brick has started m_upd_tready releases one
  // to three beats and is held low again.
  task automatic run_credits();
    int release_beats;
    bit restriction_next;
    longint dir_base;
    longint coarse_base;
    longint requests;
    longint target;
    longint second_brick_records;
    ready_settings(100, 1, 100, 1);

    for (int variant = 0; variant < 6; variant++) begin
      release_beats = 1 + variant % 3;
      restriction_next = variant >= 3;
      model.send_config(model.random_config(4, model.data_random.coin(), 0));
      model.add_brick(MODE_RANDOM);
      dir_base = model.dir_taken + longint'(model.dir_queue.size());
      coarse_base = model.coarse_taken;
      target = model.updates_taken + longint'(model.expected_updates.size()) - 8 +
               longint'(2 * (variant % 2));
      second_brick_records = model.generated_records;
      model.send_config(model.random_config(4, model.data_random.coin(), restriction_next));
      model.add_brick(MODE_RANDOM);
      model.send_config(model.random_config(4, model.data_random.coin(), 0));
      model.add_brick(MODE_RANDOM);

      // The old brick's last updates wait in the FIFO, then the status request
      wait_updates(target);
      update_release = 0;
      while (model.records_taken < second_brick_records + 2 * PLANE_BEATS + 3 * ROW_BEATS)
        @(posedge clk);
      requests = model.requests_taken;
      status_now = 1'b1;

      // The next brick starts with its first direction or coarse beat
      for (int i = 0; i < 3000 && model.dir_taken <= dir_base && model.coarse_taken <= coarse_base; i++)
        @(posedge clk);
      if (model.dir_taken <= dir_base && model.coarse_taken <= coarse_base)
        model.fail($sformatf("variant %0d: the next brick did not start with the update FIFO full",
                             variant));
      if (model.requests_taken == requests)
        model.fail($sformatf("variant %0d: the status request was not taken", variant));
      if (model.status_taken >= model.requests_taken)
        model.fail($sformatf("variant %0d: the status beat went out with m_upd_tready low", variant));

      update_release = release_beats;
      for (int i = 0; i < 100 && update_release > 0; i++)
        @(posedge clk);
      if (update_release > 0)
        model.fail($sformatf("variant %0d: %0d of %0d beats released", variant,
                             release_beats - update_release, release_beats));
      wait_cycles(1500);
      update_release = -1;
      wait_idle();
    end

    // Random m_upd_tready with frequent status requests over brick changes
    ready_settings(40, 20, 60, 8);
    requests = model.requests_taken;
    for (int brick = 0; brick < 8; brick++) begin
      model.send_config(model.random_config(4, model.data_random.coin(),
                                            model.data_random.percent(35)));
      if (model.data_random.coin())
        model.insert_packet(model.data_random.below(4 * PLANE_BEATS), model.status_request());
      model.add_brick(MODE_RANDOM);
    end
    while (!model.idle()) begin
      wait_cycles(20 + model.traffic_random.below(150));
      status_now = 1'b1;
    end
    wait_idle();
    $display("credits: %0d status requests under random m_upd_tready", model.requests_taken - requests);
    if (model.requests_taken - requests < 40)
      model.fail($sformatf("only %0d status requests under random m_upd_tready",
                           model.requests_taken - requests));
  endtask

  // Sequence
  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(seed);
    ring_random = new(seed, 2);
    for (int i = 0; i < 8; i++)
      ring_history[i] = '0;
    case (test_name)
      "workload": cycle_limit = 60000;
      "gapped":   cycle_limit = 80000;
      default:    cycle_limit = 50000;
    endcase

    // Power-up reset with every input idle
    wait_cycles(6);
    rst_n <= 1'b1;
    wait (started);
    wait_cycles(6);

    case (test_name)
      "workload":     run_workload();
      "operators":    run_operators();
      "restriction":  run_restriction();
      "backpressure": run_backpressure();
      "gapped": begin
        run_gapped();
        run_starved();
      end
      "reset":        run_reset();
      "config":       run_config();
      "malformed":    run_malformed();
      "saturation":   run_saturation();
      "mixed":        run_mixed();
      "packets":      run_packets();
      "starved":      run_starved();
      "credits":      run_credits();
      default:        model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
