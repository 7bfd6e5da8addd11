// Reference model, stimulus and scoreboard of the smg_tile bench
package smg_tile_tb_pkg;

  // Brick width, which must match the BRICK_WIDTH that the design is built with
  localparam int WIDTH = 8;

  localparam int HEIGHT = 256 / WIDTH;
  localparam int ROW_BEATS = WIDTH / 2;
  localparam int PLANE_BEATS = WIDTH * HEIGHT / 2;
  localparam int ROW_PAIRS = (WIDTH - 2) / 2;
  localparam int DIR_PLANE_BEATS = ROW_PAIRS * (HEIGHT - 2);
  localparam int COARSE_WIDTH = WIDTH / 2;
  localparam int COARSE_HEIGHT = HEIGHT / 2;
  localparam int COARSE_POINTS = COARSE_WIDTH * COARSE_HEIGHT;

  localparam longint VALUE_MAX = (64'sd1 <<< 23) - 1;
  localparam longint VALUE_MIN = -(64'sd1 <<< 23);
  localparam longint NEVER = 64'sh7fffffffffffffff;

  // More output beats than the lane, an output FIFO and its output register
  // can hold between them, so a brick with this many beats unsent has not
  // left the lane
  localparam int OUTPUT_SLACK = 24;

  // Beats that the input buffer may take behind a held packet
  localparam int INPUT_SLACK = 2;

  localparam logic [7:0] TAG_RECORD = 8'h01;
  localparam logic [7:0] TAG_CONFIG = 8'h02;
  localparam logic [7:0] TAG_STATUS = 8'h03;

  typedef struct packed {
    logic [7:0]  depth;
    logic        operator27;
    logic        restriction;
    logic [15:0] alpha;
    logic [15:0] beta;
    logic [11:0] c0;
    logic [11:0] c1;
    logic [11:0] c2;
    logic [11:0] c3;
  } config_t;

  localparam config_t RESET_CONFIG = '{depth: 8'd64, default: '0};

  // Data modes
  localparam int MODE_RANDOM = 0;
  localparam int MODE_RAMP = 1;
  localparam int MODE_TIES = 2;
  localparam int MODE_EXTREME = 3;

  // Rounding and saturation sites
  localparam int SITE_FACE = 0;
  localparam int SITE_CENTRE = 1;
  localparam int SITE_FACES = 2;
  localparam int SITE_EDGES = 3;
  localparam int SITE_CORNERS = 4;
  localparam int SITE_RESIDUAL = 5;
  localparam int SITE_SCALED = 6;
  localparam int SITE_ALPHA = 7;
  localparam int SITE_BETA = 8;
  localparam int SITE_DIRECTION = 9;
  localparam int SITE_SOLUTION = 10;
  localparam int SITE_COUNT = 11;

  typedef struct {
    logic [127:0] data;
    logic         last;
    int           pause;
  } plane_beat_t;

  typedef struct {
    logic [71:0] data;
    logic        last;
    longint      needs_records;
    int          brick;
  } dir_beat_t;

  typedef struct {
    logic [95:0] data;
    logic        last;
    int          brick;
  } update_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    int          brick;
  } coarse_t;

  typedef struct {
    logic [95:0] data;
    longint      limit;
    bit          open;
    longint      request_edge;
  } status_expectation_t;

  typedef struct {
    longint       position;
    logic [127:0] data;
    logic         last;
  } insert_t;

  typedef struct {
    longint position;
    int     cycles;
  } pause_t;

  // Arithmetic of the specification, with counts of the ties and saturations
  // that the stimulus reached at each site.
  class arithmetic;

    static longint ties_up [SITE_COUNT];
    static longint ties_down [SITE_COUNT];
    static longint saturated_high [SITE_COUNT];
    static longint saturated_low [SITE_COUNT];

    static function void clear_counts();
      for (int site = 0; site < SITE_COUNT; site++) begin
        ties_up[site] = 0;
        ties_down[site] = 0;
        saturated_high[site] = 0;
        saturated_low[site] = 0;
      end
    endfunction

    static function string site_name(int site);
      case (site)
        SITE_FACE:      return "face product";
        SITE_CENTRE:    return "c0 product";
        SITE_FACES:     return "c1 product";
        SITE_EDGES:     return "c2 product";
        SITE_CORNERS:   return "c3 product";
        SITE_RESIDUAL:  return "r";
        SITE_SCALED:    return "z";
        SITE_ALPHA:     return "alpha product";
        SITE_BETA:      return "beta product";
        SITE_DIRECTION: return "d'";
        SITE_SOLUTION:  return "u'";
        default:        return "unknown";
      endcase
    endfunction

    static function longint rne(longint value, int shift, int site);
      longint quotient;
      longint remainder;
      longint half;
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder == half) begin
        if (quotient[0])
          ties_up[site]++;
        else
          ties_down[site]++;
      end
      if (remainder > half || (remainder == half && quotient[0]))
        quotient++;
      return quotient;
    endfunction

    static function longint sat(longint value, int site);
      if (value > VALUE_MAX) begin
        saturated_high[site]++;
        return VALUE_MAX;
      end
      if (value < VALUE_MIN) begin
        saturated_low[site]++;
        return VALUE_MIN;
      end
      return value;
    endfunction

    static function longint product(longint x, longint y, int shift, int site);
      return sat(rne(x * y, shift, site), site);
    endfunction

    static function longint seven_point(longint u_centre, longint a_centre,
                                        longint u_face [6], longint a_face [6]);
      longint total;
      total = 0;
      for (int n = 0; n < 6; n++)
        total += product(a_centre + a_face[n], u_centre - u_face[n], 13, SITE_FACE);
      return total;
    endfunction

    static function longint twenty_seven_point(config_t configuration, longint u_centre,
                                               longint face_sum, longint edge_sum,
                                               longint corner_sum);
      longint centre_term;
      longint face_term;
      longint edge_term;
      longint corner_term;
      centre_term = product(longint'(configuration.c0), u_centre, 12, SITE_CENTRE);
      face_term = product(longint'(configuration.c1), face_sum, 12, SITE_FACES);
      edge_term = product(longint'(configuration.c2), edge_sum, 12, SITE_EDGES);
      corner_term = product(longint'(configuration.c3), corner_sum, 12, SITE_CORNERS);
      return centre_term - face_term - edge_term - corner_term;
    endfunction

    static function void smooth_point(config_t configuration, longint u_centre, longint r,
                                      longint d, longint dinv,
                                      output longint u_new, output longint d_new);
      longint scaled;
      longint alpha_term;
      longint beta_term;
      scaled = product(dinv, r, 12, SITE_SCALED);
      alpha_term = product(longint'($signed(configuration.alpha)), scaled, 14, SITE_ALPHA);
      beta_term = product(longint'($signed(configuration.beta)), d, 14, SITE_BETA);
      d_new = sat(alpha_term + beta_term, SITE_DIRECTION);
      u_new = sat(u_centre + d_new, SITE_SOLUTION);
    endfunction

  endclass

  // Formats of packets and status beats
  class formats;

    static function logic [127:0] config_beat(config_t configuration, logic [127:0] filler);
      logic [127:0] beat;
      beat = filler;
      beat[127:120] = TAG_CONFIG;
      beat[7:0] = configuration.depth;
      beat[8] = configuration.operator27;
      beat[9] = configuration.restriction;
      beat[31:16] = configuration.alpha;
      beat[47:32] = configuration.beta;
      beat[59:48] = configuration.c0;
      beat[71:60] = configuration.c1;
      beat[83:72] = configuration.c2;
      beat[95:84] = configuration.c3;
      return beat;
    endfunction

    static function config_t decode_config(logic [127:0] beat);
      config_t configuration;
      configuration.depth = beat[7:0];
      configuration.operator27 = beat[8];
      configuration.restriction = beat[9];
      configuration.alpha = beat[31:16];
      configuration.beta = beat[47:32];
      configuration.c0 = beat[59:48];
      configuration.c1 = beat[71:60];
      configuration.c2 = beat[83:72];
      configuration.c3 = beat[95:84];
      return configuration;
    endfunction

    static function bit config_rejected(logic [127:0] beat);
      return beat[0] || beat[7:0] < 8'd4;
    endfunction

    static function logic [95:0] status_word(logic [15:0] planes, logic [7:0] bad_tags,
                                             logic [7:0] rejected, logic [7:0] plane_errors,
                                             logic [7:0] dir_errors, config_t configuration);
      logic [95:0] word;
      word = '0;
      word[15:0] = planes;
      word[23:16] = bad_tags;
      word[31:24] = rejected;
      word[39:32] = plane_errors;
      word[47:40] = dir_errors;
      word[55:48] = configuration.depth;
      word[56] = configuration.operator27;
      word[57] = configuration.restriction;
      word[71:64] = 8'(WIDTH);
      return word;
    endfunction

    static function logic [7:0] saturating_increment(logic [7:0] count);
      return count == 8'hff ? count : count + 8'd1;
    endfunction

  endclass

  // xorshift64* streams, so that data, traffic and ring draw independently
  class random_source;

    logic [63:0] state;

    function new(int seed, int stream);
      state = 64'h9e3779b97f4a7c15 * 64'(seed + 1) + 64'h632be59bd9b4e019 * 64'(stream + 1);
    endfunction

    function logic [31:0] word();
      logic [63:0] scrambled;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      scrambled = state * 64'h2545f4914f6cdd1d;
      return scrambled[63:32];
    endfunction

    function int below(int limit);
      return int'(word() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit coin();
      return word() >= 32'h80000000;
    endfunction

    function longint signed_value(int bits);
      logic [63:0] raw;
      raw = {word(), word()};
      return $signed(raw) >>> (64 - bits);
    endfunction

    function logic [127:0] filler();
      return {word(), word(), word(), word()};
    endfunction

  endclass

  // Stimulus streams and the expected tile outputs, with a stream model of
  // what the tile took since reset for the status beats.
  class bench_model;

    random_source data_random;
    random_source traffic_random;
    int           errors;
    longint       cycle;

    plane_beat_t         plane_queue [$];
    dir_beat_t           dir_queue [$];
    update_t             expected_updates [$];
    coarse_t             expected_coarse [$];
    status_expectation_t expected_status [$];
    longint              dir_edges [$];
    insert_t             brick_inserts [$];
    pause_t              brick_pauses [$];

    // Generated stream
    config_t generated_config;
    longint  generated_records;

    // Taken stream
    longint      records_taken;
    int          plane_beat_index;
    logic [15:0] planes_complete;
    logic [7:0]  bad_tags;
    logic [7:0]  rejected_configs;
    logic [7:0]  plane_errors;
    logic [7:0]  dir_errors;
    config_t     taken_config;
    longint      dir_taken;
    int          dir_beat_index;
    longint      updates_taken;
    longint      status_taken;
    longint      requests_taken;
    longint      coarse_taken;
    longint      last_progress;

    // Bricks in the stream, and the configuration queue as far as the ports
    // show it: a taken packet leaves once an output of its brick or a later
    // one has been seen, which is never before the lane started that brick.
    int     bricks_added;
    longint brick_first_record [$];
    int     stream_brick;
    int     queue_marks [$];
    int     beats_behind_held;
    longint held_packets;

    // Output hold rule
    logic        previous_update_valid;
    logic        previous_update_ready;
    logic [95:0] previous_update_data;
    logic        previous_update_last;
    logic        previous_update_user;
    logic        previous_coarse_valid;
    logic        previous_coarse_ready;
    logic [63:0] previous_coarse_data;
    logic        previous_coarse_last;

    // Measurement
    bit     measuring;
    longint first_update_edge;
    longint last_update_edge;
    longint measured_points;
    longint max_dir_latency;

    // Partial-sum words of the restriction unit, by SRAM and coarse point:
    // the restriction brick and fine plane that wrote each word last, and
    // whether its last read was a coarse point's last contribution. The
    // SRAMs are not reset, so neither is this.
    int     partial_brick [2][COARSE_POINTS];
    int     partial_plane [2][COARSE_POINTS];
    bit     partial_closed [2][COARSE_POINTS];
    int     restriction_bricks;
    longint closed_words;
    longint closed_rewritten;

    // Brick being generated
    config_t configuration;
    int      depth;
    longint  brick_u [];
    longint  brick_a [];
    longint  brick_f [];
    longint  brick_d [];
    longint  brick_dinv [];
    longint  brick_r [];

    function new(int seed);
      data_random = new(seed, 0);
      traffic_random = new(seed, 1);
      errors = 0;
      cycle = 0;
      measuring = 1'b0;
      previous_update_valid = 1'b0;
      previous_update_ready = 1'b0;
      previous_update_data = '0;
      previous_update_last = 1'b0;
      previous_update_user = 1'b0;
      previous_coarse_valid = 1'b0;
      previous_coarse_ready = 1'b0;
      previous_coarse_data = '0;
      previous_coarse_last = 1'b0;
      held_packets = 0;
      for (int side = 0; side < 2; side++)
        for (int address = 0; address < COARSE_POINTS; address++) begin
          partial_brick[side][address] = -1;
          partial_plane[side][address] = -1;
          partial_closed[side][address] = 1'b0;
        end
      restriction_bricks = 0;
      closed_words = 0;
      closed_rewritten = 0;
      flush();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL edge %0d: %s", cycle, message);
      if (errors >= 25) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    // A reset drops every beat in flight and starts a new stream
    function void flush();
      plane_queue.delete();
      dir_queue.delete();
      expected_updates.delete();
      expected_coarse.delete();
      expected_status.delete();
      dir_edges.delete();
      brick_inserts.delete();
      generated_config = RESET_CONFIG;
      generated_records = 0;
      records_taken = 0;
      plane_beat_index = 0;
      planes_complete = '0;
      bad_tags = '0;
      rejected_configs = '0;
      plane_errors = '0;
      dir_errors = '0;
      taken_config = RESET_CONFIG;
      dir_taken = 0;
      dir_beat_index = 0;
      updates_taken = 0;
      status_taken = 0;
      requests_taken = 0;
      coarse_taken = 0;
      last_progress = cycle;
      brick_pauses.delete();
      bricks_added = 0;
      brick_first_record.delete();
      stream_brick = 0;
      queue_marks.delete();
      beats_behind_held = 0;
    endfunction

    // Outputs of a brick prove that the lane has started it
    function void lane_reached(int brick);
      while (queue_marks.size() > 0 && queue_marks[0] <= brick)
        void'(queue_marks.pop_front());
    endfunction

    // Beats of earlier bricks that are still to be taken or sent prove that
    // the lane has not started a brick yet
    function bit lane_before(int brick);
      int waiting;
      if (dir_queue.size() > 0 && dir_queue[0].brick < brick)
        return 1'b1;
      waiting = 0;
      foreach (expected_updates[i]) begin
        if (expected_updates[i].brick >= brick || waiting > OUTPUT_SLACK)
          break;
        waiting++;
      end
      if (waiting > OUTPUT_SLACK)
        return 1'b1;
      waiting = 0;
      foreach (expected_coarse[i]) begin
        if (expected_coarse[i].brick >= brick || waiting > OUTPUT_SLACK)
          break;
        waiting++;
      end
      return waiting > OUTPUT_SLACK;
    endfunction

    // A packet for a third brick while both queue entries wait for bricks
    // that the lane has not started
    function bit packet_held();
      return queue_marks.size() > 2 && lane_before(queue_marks[0]);
    endfunction

    function bit traffic_pending();
      return plane_queue.size() > 0 || expected_updates.size() > 0 ||
             expected_coarse.size() > 0 || expected_status.size() > 0;
    endfunction

    function bit idle();
      return !traffic_pending() && dir_queue.size() == 0;
    endfunction

    // Plane stream transfer
    function void take_plane_beat(logic [127:0] beat, logic last, longint updates_through,
                                  logic [7:0] dir_errors_before);
      status_expectation_t status;
      last_progress = cycle;
      if (plane_queue.size() > 0)
        void'(plane_queue.pop_front());
      if (status_taken != requests_taken)
        fail($sformatf("s_plane beat with tag %h taken while %0d status beat(s) were not yet sent",
                       beat[127:120], requests_taken - status_taken));
      if (packet_held()) begin
        beats_behind_held++;
        if (beats_behind_held > INPUT_SLACK)
          fail($sformatf("%0d beats taken behind a configuration packet that the full queue cannot take (entries for bricks %0d and %0d)",
                         beats_behind_held, queue_marks[0], queue_marks[1]));
      end
      case (beat[127:120])
        TAG_RECORD: begin
          if (stream_brick < brick_first_record.size() &&
              records_taken == brick_first_record[stream_brick])
            stream_brick++;
          if (last != (plane_beat_index == PLANE_BEATS - 1))
            plane_errors = formats::saturating_increment(plane_errors);
          records_taken++;
          plane_beat_index++;
          if (plane_beat_index == PLANE_BEATS) begin
            plane_beat_index = 0;
            planes_complete++;
          end
        end
        TAG_CONFIG: begin
          if (formats::config_rejected(beat)) begin
            rejected_configs = formats::saturating_increment(rejected_configs);
          end else begin
            taken_config = formats::decode_config(beat);
            if (queue_marks.size() == 0 || queue_marks[$] != stream_brick) begin
              queue_marks.push_back(stream_brick);
              beats_behind_held = 0;
              if (packet_held())
                held_packets++;
            end
          end
        end
        TAG_STATUS: begin
          requests_taken++;
          status.data = formats::status_word(planes_complete, bad_tags, rejected_configs,
                                             plane_errors, dir_errors_before, taken_config);
          status.limit = updates_through;
          status.open = 1'b1;
          status.request_edge = cycle;
          expected_status.push_back(status);
        end
        default: begin
          bad_tags = formats::saturating_increment(bad_tags);
        end
      endcase
    endfunction

    // Direction stream transfer
    function void take_dir_beat(logic [71:0] data, logic last, longint records_before);
      dir_beat_t beat;
      last_progress = cycle;
      if (dir_queue.size() == 0) begin
        fail("direction beat taken that the bench did not offer");
        return;
      end
      beat = dir_queue.pop_front();
      lane_reached(beat.brick);
      if (beat.data != data)
        fail("direction beat taken is not the one offered");
      if (records_before < beat.needs_records)
        fail($sformatf("direction beat %0d taken with %0d plane records in, before the window rows of its pair (%0d records)",
                       dir_taken, records_before, beat.needs_records));
      if (last != (dir_beat_index == DIR_PLANE_BEATS - 1))
        dir_errors = formats::saturating_increment(dir_errors);
      dir_beat_index++;
      if (dir_beat_index == DIR_PLANE_BEATS)
        dir_beat_index = 0;
      dir_taken++;
      dir_edges.push_back(cycle);
    endfunction

    // Update stream monitor
    function void check_update_port(logic valid, logic ready, logic [95:0] data, logic last,
                                    logic user, bit in_reset);
      status_expectation_t status;
      update_t update;
      longint latency;

      // The update beat that reached the port at the request's own edge may go first
      for (int i = 0; i < expected_status.size(); i++) begin
        if (expected_status[i].open && expected_status[i].request_edge < cycle) begin
          if (valid && !user)
            expected_status[i].limit++;
          expected_status[i].open = 1'b0;
        end
      end

      if (previous_update_valid && !previous_update_ready && !in_reset) begin
        if (!valid)
          fail("m_upd_tvalid fell before its transfer");
        else if (data != previous_update_data || last != previous_update_last ||
                 user != previous_update_user)
          fail("m_upd beat changed before its transfer");
      end
      previous_update_valid = valid;
      previous_update_ready = ready;
      previous_update_data = data;
      previous_update_last = last;
      previous_update_user = user;

      if (!(valid && ready))
        return;
      last_progress = cycle;

      if (user) begin
        if (expected_status.size() == 0) begin
          fail($sformatf("unexpected status beat %h", data));
          return;
        end
        status = expected_status.pop_front();
        if (data != status.data)
          fail($sformatf("status beat %h, expected %h", data, status.data));
        if (!last)
          fail("status beat without tlast");
        if (updates_taken > status.limit)
          fail($sformatf("status beat sent after update beat %0d, but only %0d update beats had reached the port at its request",
                         updates_taken, status.limit));
        status_taken++;
        return;
      end

      if (expected_updates.size() == 0) begin
        fail($sformatf("unexpected update beat %h", data));
        return;
      end
      update = expected_updates.pop_front();
      lane_reached(update.brick);
      if (data != update.data || last != update.last)
        fail($sformatf("update beat %0d: seen %h last %b, expected %h last %b",
                       updates_taken, data, last, update.data, update.last));
      if (dir_edges.size() == 0) begin
        fail("update beat sent before its direction beat was taken");
      end else begin
        latency = cycle - dir_edges.pop_front();
        if (measuring && latency > max_dir_latency)
          max_dir_latency = latency;
      end
      if (measuring) begin
        if (first_update_edge < 0)
          first_update_edge = cycle;
        last_update_edge = cycle;
        measured_points += 2;
      end
      updates_taken++;
    endfunction

    // Coarse stream monitor
    function void check_coarse_port(logic valid, logic ready, logic [63:0] data, logic last,
                                    bit in_reset);
      coarse_t coarse;
      if (previous_coarse_valid && !previous_coarse_ready && !in_reset) begin
        if (!valid)
          fail("m_res_tvalid fell before its transfer");
        else if (data != previous_coarse_data || last != previous_coarse_last)
          fail("m_res beat changed before its transfer");
      end
      previous_coarse_valid = valid;
      previous_coarse_ready = ready;
      previous_coarse_data = data;
      previous_coarse_last = last;

      if (!(valid && ready))
        return;
      last_progress = cycle;
      if (expected_coarse.size() == 0) begin
        fail($sformatf("unexpected coarse beat %h", data));
        return;
      end
      coarse = expected_coarse.pop_front();
      lane_reached(coarse.brick);
      if (data != coarse.data || last != coarse.last)
        fail($sformatf("coarse beat %0d: seen %h last %b, expected %h last %b",
                       coarse_taken, data, last, coarse.data, coarse.last));
      coarse_taken++;
    endfunction

    function void measure_start();
      measuring = 1'b1;
      first_update_edge = -1;
      last_update_edge = -1;
      measured_points = 0;
      max_dir_latency = 0;
    endfunction

    function longint measured_rate();
      measuring = 1'b0;
      if (last_update_edge <= first_update_edge)
        return 0;
      return measured_points * 1000 / (last_update_edge - first_update_edge);
    endfunction

    // Packets
    function void push_plane(logic [127:0] data, logic last, int pause = 0);
      plane_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.pause = pause;
      plane_queue.push_back(beat);
      if (data[127:120] == TAG_RECORD)
        generated_records++;
      if (data[127:120] == TAG_CONFIG && !formats::config_rejected(data))
        generated_config = formats::decode_config(data);
    endfunction

    function void send_packet(logic [127:0] data);
      push_plane(data, data_random.coin());
    endfunction

    // Packets placed before the record beat of a position in the next brick
    function void insert_packet(longint position, logic [127:0] data);
      insert_t item;
      item.position = position;
      item.data = data;
      item.last = data_random.coin();
      for (int i = brick_inserts.size(); i >= 0; i--) begin
        if (i == 0 || brick_inserts[i - 1].position <= position) begin
          brick_inserts.insert(i, item);
          break;
        end
      end
    endfunction

    // Feeder pauses before the record beat of a position in the next brick
    function void pause_feeder(longint position, int cycles);
      pause_t item;
      item.position = position;
      item.cycles = cycles;
      for (int i = brick_pauses.size(); i >= 0; i--) begin
        if (i == 0 || brick_pauses[i - 1].position <= position) begin
          brick_pauses.insert(i, item);
          break;
        end
      end
    endfunction

    function int pause_before(longint position);
      int cycles;
      cycles = 0;
      while (brick_pauses.size() > 0 && brick_pauses[0].position <= position)
        cycles += brick_pauses.pop_front().cycles;
      return cycles;
    endfunction

    function void push_inserts_up_to(longint position);
      insert_t item;
      while (brick_inserts.size() > 0 && brick_inserts[0].position <= position) begin
        item = brick_inserts.pop_front();
        push_plane(item.data, item.last);
      end
    endfunction

    function logic [127:0] status_request();
      logic [127:0] beat;
      beat = data_random.filler();
      beat[127:120] = TAG_STATUS;
      return beat;
    endfunction

    function logic [127:0] unknown_tag_beat(logic [7:0] tag);
      logic [127:0] beat;
      beat = data_random.filler();
      beat[127:120] = tag;
      return beat;
    endfunction

    function logic [7:0] random_unknown_tag();
      logic [7:0] tag;
      do
        tag = 8'(data_random.word());
      while (tag == TAG_RECORD || tag == TAG_CONFIG || tag == TAG_STATUS);
      return tag;
    endfunction

    function logic [11:0] random_coefficient();
      case (data_random.below(20))
        0:       return 12'd0;
        1:       return 12'hfff;
        default: return 12'(data_random.word());
      endcase
    endfunction

    function config_t random_config(int planes, bit operator27, bit restriction);
      config_t result;
      result.depth = 8'(planes);
      result.operator27 = operator27;
      result.restriction = restriction;
      result.alpha = 16'(data_random.signed_value(10 + data_random.below(7)));
      result.beta = 16'(data_random.signed_value(10 + data_random.below(7)));
      result.c0 = random_coefficient();
      result.c1 = random_coefficient();
      result.c2 = random_coefficient();
      result.c3 = random_coefficient();
      return result;
    endfunction

    function logic [127:0] config_packet(config_t value);
      return formats::config_beat(value, data_random.filler());
    endfunction

    function logic [127:0] rejected_config_beat(logic [7:0] planes);
      config_t value;
      value = random_config(4, data_random.coin(), data_random.coin());
      value.depth = planes;
      return config_packet(value);
    endfunction

    function void send_config(config_t value);
      send_packet(config_packet(value));
    endfunction

    // Brick data
    function int point(int x, int y, int z);
      return (z * HEIGHT + y) * WIDTH + x;
    endfunction

    function longint random_magnitude();
      int bits;
      bits = data_random.below(4) == 0 ? 24 : 4 + data_random.below(20);
      return data_random.signed_value(bits);
    endfunction

    function longint pick_extreme();
      case (data_random.below(3))
        0:       return VALUE_MAX;
        1:       return VALUE_MIN;
        default: return random_magnitude();
      endcase
    endfunction

    function longint clamp(longint value);
      return value > VALUE_MAX ? VALUE_MAX : value < VALUE_MIN ? VALUE_MIN : value;
    endfunction

    function void fill_point(int mode, int x, int index);
      case (mode)
        MODE_RAMP: begin
          brick_u[index] = clamp(x * 900000 - 3000000 + data_random.signed_value(15));
          brick_a[index] = longint'(x * 577 + data_random.below(128)) & 64'hfff;
          brick_f[index] = data_random.signed_value(18) + x * 20000;
          brick_d[index] = data_random.signed_value(17) - x * 30000;
          brick_dinv[index] = longint'(x * 500 + data_random.below(256)) & 64'hfff;
        end
        MODE_TIES: begin
          // Values on a grid of 2**11, so that products land on exact halves
          brick_u[index] = 2048 * data_random.signed_value(12);
          brick_a[index] = longint'(random_coefficient());
          brick_f[index] = random_magnitude();
          brick_d[index] = random_magnitude();
          case (data_random.below(4))
            0, 1:    brick_dinv[index] = 2048;
            2:       brick_dinv[index] = data_random.coin() ? 1024 : 3072;
            default: brick_dinv[index] = longint'(random_coefficient());
          endcase
        end
        MODE_EXTREME: begin
          brick_u[index] = pick_extreme();
          brick_a[index] = data_random.below(3) == 0 ? longint'(random_coefficient()) : 4095;
          brick_f[index] = pick_extreme();
          brick_d[index] = pick_extreme();
          brick_dinv[index] = data_random.coin() ? longint'(random_coefficient()) : 4095;
        end
        default: begin
          brick_u[index] = random_magnitude();
          brick_a[index] = longint'(random_coefficient());
          brick_f[index] = random_magnitude();
          brick_d[index] = random_magnitude();
          brick_dinv[index] = longint'(random_coefficient());
        end
      endcase
    endfunction

    function longint residual(int x, int y, int z);
      longint u_face [6];
      longint a_face [6];
      longint class_sum [4];
      longint operator_value;
      int centre;
      int neighbour;
      int order;
      int faces;
      centre = point(x, y, z);
      faces = 0;
      for (int n = 0; n < 4; n++)
        class_sum[n] = 0;
      for (int dz = -1; dz <= 1; dz++)
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++) begin
            order = int'(dx != 0) + int'(dy != 0) + int'(dz != 0);
            neighbour = point(x + dx, y + dy, z + dz);
            class_sum[order] += brick_u[neighbour];
            if (order == 1) begin
              u_face[faces] = brick_u[neighbour];
              a_face[faces] = brick_a[neighbour];
              faces++;
            end
          end
      if (configuration.operator27)
        operator_value = arithmetic::twenty_seven_point(configuration, brick_u[centre],
                                                        class_sum[1], class_sum[2], class_sum[3]);
      else
        operator_value = arithmetic::seven_point(brick_u[centre], brick_a[centre], u_face, a_face);
      return arithmetic::sat(brick_f[centre] - operator_value, SITE_RESIDUAL);
    endfunction

    function logic [59:0] point_field(int index);
      logic [63:0] u;
      logic [63:0] a;
      logic [63:0] f;
      u = brick_u[index];
      a = brick_a[index];
      f = brick_f[index];
      return {f[23:0], a[11:0], u[23:0]};
    endfunction

    // Partial-sum schedule of one restriction brick, in the order of the
    // lane. Fine plane z reads the SRAM for bit 1 of z (plane 1 reads
    // nothing) and writes the other SRAM at odd z and the same one at even
    // z. The last plane, which is even, writes nothing: its read takes the
    // coarse point's last contribution and leaves the word closed. We hold
    // that every read finds the word that plane z-1 of its own brick wrote,
    // so a closed word is always written again before it is read, and
    // whatever a write at the last plane put into it is never seen. Bricks
    // that a reset cuts short are walked in full, which only closes more
    // words.
    function void walk_partial_sums(int planes);
      int brick;
      int read_side;
      int write_side;
      brick = restriction_bricks++;
      for (int z = 1; z <= planes - 2; z++) begin
        read_side = (z >> 1) & 1;
        write_side = z % 2 == 1 ? 1 - read_side : read_side;
        for (int address = 0; address < COARSE_POINTS; address++) begin
          if (z != 1) begin
            if (partial_closed[read_side][address])
              fail($sformatf("restriction brick %0d, plane %0d reads partial-sum word %0d of SRAM %0d, closed by plane %0d of brick %0d and not written since",
                             brick, z, address, read_side, partial_plane[read_side][address],
                             partial_brick[read_side][address]));
            else if (partial_brick[read_side][address] != brick ||
                     partial_plane[read_side][address] != z - 1)
              fail($sformatf("restriction brick %0d, plane %0d reads partial-sum word %0d of SRAM %0d, last written by plane %0d of brick %0d",
                             brick, z, address, read_side, partial_plane[read_side][address],
                             partial_brick[read_side][address]));
          end

          if (z == planes - 2) begin
            partial_closed[read_side][address] = 1'b1;
            partial_brick[read_side][address] = brick;
            partial_plane[read_side][address] = z;
            closed_words++;
          end else begin
            if (partial_closed[write_side][address])
              closed_rewritten++;
            partial_closed[write_side][address] = 1'b0;
            partial_brick[write_side][address] = brick;
            partial_plane[write_side][address] = z;
          end
        end
      end
    endfunction

    // One brick in the configuration in force at its first record beat
    function void add_brick(int mode, int record_flip_percent = 0, int dir_flip_percent = 0);
      int points;
      longint record_base;
      int x;
      int y;
      int centre;
      logic [127:0] beat;
      logic last;
      dir_beat_t dir_beat;
      update_t update;
      coarse_t coarse;
      longint u_new [2];
      longint d_new [2];
      logic [63:0] field [4];
      longint total [2];
      int fine_x;
      longint weight;
      int brick;

      push_inserts_up_to(0);
      configuration = generated_config;
      depth = int'(configuration.depth);
      points = depth * HEIGHT * WIDTH;
      record_base = generated_records;
      brick = bricks_added++;
      brick_first_record.push_back(record_base);
      brick_u = new[points];
      brick_a = new[points];
      brick_f = new[points];
      brick_d = new[points];
      brick_dinv = new[points];
      brick_r = new[points];
      for (int z = 0; z < depth; z++)
        for (int row = 0; row < HEIGHT; row++)
          for (int column = 0; column < WIDTH; column++)
            fill_point(mode, column, point(column, row, z));

      // Record beats
      for (int z = 0; z < depth; z++)
        for (int b = 0; b < PLANE_BEATS; b++) begin
          if (z * PLANE_BEATS + b > 0)
            push_inserts_up_to(z * PLANE_BEATS + b);
          y = b / ROW_BEATS;
          x = 2 * (b % ROW_BEATS);
          beat = {TAG_RECORD, point_field(point(x + 1, y, z)), point_field(point(x, y, z))};
          last = b == PLANE_BEATS - 1;
          if (record_flip_percent > 0 && data_random.percent(record_flip_percent))
            last = !last;
          push_plane(beat, last, pause_before(z * PLANE_BEATS + b));
        end
      push_inserts_up_to(NEVER);
      brick_pauses.delete();

      // Residuals of the interior
      for (int i = 0; i < points; i++)
        brick_r[i] = 0;
      for (int z = 1; z < depth - 1; z++)
        for (int row = 1; row < HEIGHT - 1; row++)
          for (int column = 1; column < WIDTH - 1; column++)
            brick_r[point(column, row, z)] = residual(column, row, z);

      if (!configuration.restriction) begin
        for (int z = 1; z < depth - 1; z++)
          for (int row = 1; row < HEIGHT - 1; row++)
            for (int pair = 0; pair < ROW_PAIRS; pair++) begin
              centre = point(1 + 2 * pair, row, z);
              for (int k = 0; k < 2; k++)
                arithmetic::smooth_point(configuration, brick_u[centre + k], brick_r[centre + k],
                                         brick_d[centre + k], brick_dinv[centre + k],
                                         u_new[k], d_new[k]);
              last = row == HEIGHT - 2 && pair == ROW_PAIRS - 1;
              field[0] = u_new[0];
              field[1] = d_new[0];
              field[2] = u_new[1];
              field[3] = d_new[1];
              update.data = {field[3][23:0], field[2][23:0], field[1][23:0], field[0][23:0]};
              update.last = last;
              update.brick = brick;
              expected_updates.push_back(update);
              field[0] = brick_d[centre];
              field[1] = brick_dinv[centre];
              field[2] = brick_d[centre + 1];
              field[3] = brick_dinv[centre + 1];
              dir_beat.data = {field[3][11:0], field[2][23:0], field[1][11:0], field[0][23:0]};
              dir_beat.last = last;
              if (dir_flip_percent > 0 && data_random.percent(dir_flip_percent))
                dir_beat.last = !last;
              dir_beat.needs_records = record_base + longint'((z + 1) * PLANE_BEATS + (row + 2) * ROW_BEATS);
              dir_beat.brick = brick;
              dir_queue.push_back(dir_beat);
            end
      end else begin
        walk_partial_sums(depth);
        for (int k = 0; k < depth / 2; k++)
          for (int j = 0; j < COARSE_HEIGHT; j++)
            for (int i = 0; i < COARSE_WIDTH; i += 2) begin
              for (int n = 0; n < 2; n++) begin
                total[n] = 0;
                for (int dz = -1; dz <= 1; dz++)
                  for (int dy = -1; dy <= 1; dy++)
                    for (int dx = -1; dx <= 1; dx++) begin
                      fine_x = 2 * (i + n) + dx;
                      if (2 * k + dz >= 0 && 2 * k + dz < depth && 2 * j + dy >= 0 &&
                          2 * j + dy < HEIGHT && fine_x >= 0 && fine_x < WIDTH) begin
                        weight = longint'((dx == 0 ? 2 : 1) * (dy == 0 ? 2 : 1) * (dz == 0 ? 2 : 1));
                        total[n] += weight * brick_r[point(fine_x, 2 * j + dy, 2 * k + dz)];
                      end
                    end
              end
              field[0] = total[0];
              field[1] = total[1];
              coarse.data = {field[1][31:0], field[0][31:0]};
              coarse.last = j == COARSE_HEIGHT - 1 && i == COARSE_WIDTH - 2;
              coarse.brick = brick;
              expected_coarse.push_back(coarse);
            end
      end
    endfunction

  endclass

endpackage
