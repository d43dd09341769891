`timescale 1ns/1ps
// Cycle model of Cumbres-TISC that the testbench checks the design against.
package tisc_reference;

  // SIZES
  localparam int LANES = 13;
  localparam int SLOTS = 12;
  localparam int TAPS = 3;
  localparam int HALF = (TAPS - 1) / 2;
  localparam int DEPTH = 16;            // history ring, cycles
  localparam int SETTLE = 9;
  localparam int READ_VALUES = 64;
  localparam longint OFFSET_INIT = 64'h000800;
  localparam longint SKEW_INIT = 64'h008000;
  localparam longint OFFSET_STEP_MAX = 4095;
  localparam longint SKEW_STEP_MAX = 65535;
  localparam longint OFFSET_CODE_MAX = 2047;
  localparam longint SKEW_CODE_MAX = 127;

  // CONFIGURATION
  typedef struct packed {
    logic run;
    logic offset_enable;
    logic skew_enable;
    logic [30:0] seed;
    logic [3:0] latency;
    logic [3:0] offset_shift;
    logic [3:0] skew_shift;
    logic [11:0] min_slope;
    logic [12:0] offset_override;
    logic [12:0] skew_override;
    logic [12:0][11:0] offset_value;
    logic [12:0][7:0] skew_value;
  } config_t;

  function automatic config_t default_config();
    config_t value;
    value = '0;
    value.offset_enable = 1'b1;
    value.skew_enable = 1'b1;
    value.seed = 31'h2F6A5C31;
    value.latency = 4'd3;
    value.offset_shift = 4'd8;
    value.skew_shift = 4'd8;
    value.min_slope = 12'd16;
    return value;
  endfunction

  // ARITHMETIC
  function automatic longint tap(int offset);
    if (TAPS == 3) return offset == 1 ? 128 : 0;
    if (TAPS == 5) return offset == 1 ? 170 : offset == 2 ? -21 : 0;
    return offset == 1 ? 192 : offset == 2 ? -38 : offset == 3 ? 4 : 0;
  endfunction

  function automatic int round_even(longint z);
    longint quotient;
    longint fraction;
    quotient = z >>> 16;
    fraction = z & 64'hFFFF;
    if (fraction > 64'h8000 || (fraction == 64'h8000 && quotient[0])) quotient++;
    if (quotient > 8191) quotient = 8191;
    if (quotient < -8192) quotient = -8192;
    return int'(quotient);
  endfunction

  function automatic longint limit(longint value, longint magnitude);
    if (value > magnitude) return magnitude;
    if (value < -magnitude) return -magnitude;
    return value;
  endfunction

  // True when the pair update would push the spare or the primary past its extreme code.
  function automatic bit outward(longint spare_acc, longint primary_acc, longint delta, int fraction, longint top);
    longint spare_code;
    longint primary_code;
    spare_code = spare_acc >>> fraction;
    primary_code = primary_acc >>> fraction;
    if (delta > 0) return spare_code == top || primary_code == -top - 1;
    if (delta < 0) return spare_code == -top - 1 || primary_code == top;
    return 1'b0;
  endfunction

  // STIMULUS
  // The tone of the sustained tests, in the order of operations that the specification gives.
  function automatic int tone_code(longint instant, real skew, real offset, real noise);
    longint phase;
    real position;
    real value;
    phase = (115 * instant) % 4096;
    if (phase < 0) phase += 4096;
    position = (real'(phase) + 115.0 * skew / 256.0) / 4096.0;
    value = 1900.0 * $sin(6.283185307179586 * position) + offset;
    return quantize(value + noise);
  endfunction

  function automatic int quantize(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 2047.0) return 2047;
    if (rounded < -2048.0) return -2048;
    return int'(rounded);
  endfunction

  // SELECTOR
  function automatic logic [30:0] lfsr_advance(logic [30:0] state);
    for (int step = 0; step < 24; step++)
      state = {state[29:0], state[30] ^ state[27]};
    return state;
  endfunction

  function automatic logic [51:0] encode_word(int spare, int repeat_instant, int rotation);
    logic [51:0] word;
    int rank;
    word = '0;
    rank = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == spare) begin
        word[4*lane +: 4] = 4'(repeat_instant);
      end else begin
        word[4*lane +: 4] = 4'((rank + rotation) % SLOTS);
        rank++;
      end
    end
    return word;
  endfunction

  function automatic int pick_spare(int start, logic [12:0] busy);
    for (int step = 0; step < LANES; step++)
      if (!busy[(start + step) % LANES]) return (start + step) % LANES;
    return start;
  endfunction

  // every instant, one twice
  function automatic bit legal_word(logic [51:0] word);
    int count[SLOTS];
    int doubles;
    foreach (count[index]) count[index] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word[4*lane +: 4] > 11) return 1'b0;
      count[word[4*lane +: 4]]++;
    end
    doubles = 0;
    foreach (count[index]) begin
      if (count[index] == 0) return 1'b0;
      if (count[index] == 2) doubles++;
    end
    return doubles == 1;
  endfunction

  function automatic int ring(int cycle);
    return ((cycle % DEPTH) + DEPTH) % DEPTH;
  endfunction

  // MODEL
  // One hypothesis of the design's state. evaluate() is called in the middle of a cycle and gives
  // the outputs of that cycle. edge_reset() or edge_normal() then moves it over the next clk edge.
  class tisc_model;
    // shared design inputs
    static int raw[DEPTH][LANES];
    static logic [12:0] busy[DEPTH];

    int cycle;
    config_t cfg;
    config_t cfg_history[DEPTH];
    logic [30:0] lfsr;
    int next_rotation;
    int next_repeat;
    int next_start;
    int spare;
    int repeat_instant;
    int rotation;
    int spare_history[DEPTH];
    int repeat_history[DEPTH];
    int rotation_history[DEPTH];
    int settle;
    bit valid_history[DEPTH];
    longint acc_offset[LANES];
    longint acc_skew[LANES];
    int offset_history[DEPTH][LANES];
    int skew_history[DEPTH][LANES];

    // per sample cycle
    int slot_x[DEPTH][LANES];
    int slot_tag[DEPTH][LANES];
    int slot_c[DEPTH][LANES];
    int slot_repeat[DEPTH];
    int out_y[DEPTH][SLOTS];
    longint pair_error[DEPTH];
    longint pair_slope[DEPTH];
    int pair_spare[DEPTH];
    int pair_primary[DEPTH];

    // pending update
    bit offset_write;
    bit skew_write;
    int write_spare;
    int write_primary;
    longint offset_delta;
    longint skew_delta;
    int collisions;                     // override loads at the edge of an update of their lane

    // APB reset hold
    bit hold;                           // set while the clk side sees apb_rst_n, cleared by the next load
    bit output_zero;                    // R12 took zeros at the last edge

    // hypothesis
    bit in_reset;
    int queue_index;
    int load_edge;                      // for +debug
    int release_edge;                   // for +debug
    real resend_time;                   // time of the clk edge that loaded the last resend, -1 before
    longint read_values[READ_VALUES];
    int read_count;

    // expected outputs of this cycle
    logic [51:0] expect_sel;
    bit expect_valid;
    logic [167:0] expect_data;

    function new();
      cycle = 0;
      queue_index = 0;
      read_count = 0;
      collisions = 0;
      load_edge = 0;
      release_edge = 0;
      resend_time = -1.0;
      offset_delta = 0;
      skew_delta = 0;
      write_spare = 0;
      write_primary = 0;
      foreach (cfg_history[index]) cfg_history[index] = default_config();
      foreach (spare_history[index]) begin
        spare_history[index] = 12;
        repeat_history[index] = 0;
        rotation_history[index] = 0;
        slot_repeat[index] = 0;
        pair_error[index] = 0;
        pair_slope[index] = 0;
        pair_spare[index] = 12;
        pair_primary[index] = 0;
      end
      foreach (offset_history[index, lane]) begin
        offset_history[index][lane] = 0;
        skew_history[index][lane] = 0;
      end
      foreach (slot_x[index, lane]) begin
        slot_x[index][lane] = 0;
        slot_tag[index][lane] = lane;
        slot_c[index][lane] = 0;
      end
      foreach (out_y[index, slot]) out_y[index][slot] = 0;
      foreach (read_values[index]) read_values[index] = 0;
      expect_sel = encode_word(12, 0, 0);
      expect_valid = 1'b0;
      expect_data = '0;
      reset_state();
      in_reset = 1'b1;
    endfunction

    function void reset_state();
      cfg = default_config();
      lfsr = cfg.seed;
      next_rotation = 0;
      next_repeat = 0;
      next_start = 12;
      spare = 12;
      repeat_instant = 0;
      rotation = 0;
      settle = SETTLE;
      foreach (acc_offset[lane]) begin
        acc_offset[lane] = OFFSET_INIT;
        acc_skew[lane] = SKEW_INIT;
      end
      foreach (valid_history[index]) valid_history[index] = 1'b0;
      offset_write = 1'b0;
      skew_write = 1'b0;
      hold = 1'b0;
      output_zero = 1'b0;
    endfunction

    function tisc_model copy();
      tisc_model other;
      other = new this;
      return other;
    endfunction

    // Two hypotheses that agree on everything the future depends on are one. Data of an invalid
    // sample cycle never reaches a valid word or an update, and while RUN is clear neither the
    // settle counter nor the APB reset hold matters, because the load that sets RUN reloads the one
    // and clears the other.
    function bit same(tisc_model other);
      if (cfg != other.cfg || lfsr != other.lfsr) return 1'b0;
      if (cfg.run && (settle != other.settle || hold != other.hold)) return 1'b0;
      if (output_zero != other.output_zero) return 1'b0;
      if (in_reset != other.in_reset || queue_index != other.queue_index) return 1'b0;
      if (next_rotation != other.next_rotation || next_repeat != other.next_repeat) return 1'b0;
      if (next_start != other.next_start || spare != other.spare) return 1'b0;
      if (repeat_instant != other.repeat_instant || rotation != other.rotation) return 1'b0;
      if (acc_offset != other.acc_offset || acc_skew != other.acc_skew) return 1'b0;
      if (offset_write != other.offset_write || skew_write != other.skew_write) return 1'b0;
      if (write_spare != other.write_spare || write_primary != other.write_primary) return 1'b0;
      if (offset_delta != other.offset_delta || skew_delta != other.skew_delta) return 1'b0;
      for (int back = 0; back <= 14; back++)
        if (valid_history[ring(cycle - back)] != other.valid_history[ring(cycle - back)]) return 1'b0;
      if (valid_history[ring(cycle - 1)] && cfg_history[ring(cycle - 1)] != other.cfg_history[ring(cycle - 1)])
        return 1'b0;
      for (int back = 0; back <= 10; back++) begin
        int index;
        index = ring(cycle - back);
        if (spare_history[index] != other.spare_history[index]) return 1'b0;
        if (repeat_history[index] != other.repeat_history[index]) return 1'b0;
        if (rotation_history[index] != other.rotation_history[index]) return 1'b0;
      end
      if (offset_history[ring(cycle)] != other.offset_history[ring(cycle)]) return 1'b0;
      for (int back = 2; back <= 13; back++) begin
        int index;
        index = ring(cycle - back);
        if (!valid_history[index]) continue;
        if (back <= 4 && (slot_x[index] != other.slot_x[index] || slot_tag[index] != other.slot_tag[index]
            || slot_c[index] != other.slot_c[index] || slot_repeat[index] != other.slot_repeat[index])) return 1'b0;
        if (back >= 3 && back <= 12 && out_y[index] != other.out_y[index]) return 1'b0;
        if (back >= 3 && (pair_error[index] != other.pair_error[index] || pair_slope[index] != other.pair_slope[index]
            || pair_spare[index] != other.pair_spare[index] || pair_primary[index] != other.pair_primary[index]))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // COEFFICIENTS
    function int offset_coefficient(int lane);
      if (cfg.offset_override[lane]) return int'($signed(cfg.offset_value[lane]));
      return int'(acc_offset[lane] >>> 12);
    endfunction

    function int skew_coefficient(int lane);
      if (cfg.skew_override[lane]) return int'($signed(cfg.skew_value[lane]));
      return int'(acc_skew[lane] >>> 16);
    endfunction

    // SHUFFLE
    // The history is tapped in the sample cycle itself, with the latency held in that cycle.
    function void shuffle(int sample);
      int index;
      int word;
      int order[SLOTS];
      int count;
      int word_spare;
      int word_rotation;
      index = ring(sample);
      word = ring(sample - int'(cfg_history[index].latency));
      word_spare = spare_history[word];
      word_rotation = rotation_history[word];
      count = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane != word_spare) begin
          order[count] = lane;
          count++;
        end
      for (int slot = 0; slot < LANES; slot++) begin
        int lane;
        lane = (slot == SLOTS) ? word_spare : order[(slot - word_rotation + SLOTS) % SLOTS];
        slot_tag[index][slot] = lane;
        slot_x[index][slot] = raw[index][lane] - offset_history[ring(sample + 1)][lane];
        slot_c[index][slot] = skew_history[ring(sample + 2)][lane];
      end
      slot_repeat[index] = repeat_history[word];
    endfunction

    function longint window_x(int sample, int slot);
      if (slot > 11) return longint'(slot_x[ring(sample + 1)][slot - SLOTS]);
      if (slot < 0) return longint'(slot_x[ring(sample - 1)][slot + SLOTS]);
      return longint'(slot_x[ring(sample)][slot]);
    endfunction

    function longint window_c(int sample, int slot);
      if (slot > 11) return longint'(slot_c[ring(sample + 1)][slot - SLOTS]);
      if (slot < 0) return longint'(slot_c[ring(sample - 1)][slot + SLOTS]);
      return longint'(slot_c[ring(sample)][slot]);
    endfunction

    function longint derivative(int sample, int slot);
      longint sum;
      sum = 0;
      for (int offset = 1; offset <= HALF; offset++)
        sum += tap(offset) * (window_x(sample, slot + offset) - window_x(sample, slot - offset));
      return sum;
    endfunction

    // CORRECTION AND ESTIMATOR
    function void correct(int sample);
      int index;
      int instant;
      longint slope;
      longint gain;
      index = ring(sample);
      for (int slot = 0; slot < SLOTS; slot++) begin
        slope = derivative(sample, slot);
        out_y[index][slot] = round_even(longint'(slot_x[index][slot]) * 65536 - longint'(slot_c[index][slot]) * slope);
      end
      instant = slot_repeat[index];
      slope = derivative(sample, instant);
      gain = 65536;
      for (int offset = 1; offset <= HALF; offset++)
        gain += tap(offset) * (window_c(sample, instant + offset) - window_c(sample, instant - offset));
      pair_error[index] = gain * (longint'(slot_x[index][SLOTS]) - longint'(slot_x[index][instant]))
          - (longint'(slot_c[index][SLOTS]) - longint'(slot_c[index][instant])) * slope;
      pair_slope[index] = slope;
      pair_spare[index] = slot_tag[index][SLOTS];
      pair_primary[index] = slot_tag[index][instant];
    endfunction

    // The shifts and MIN_SLOPE of cycle n + 12, the rest of cycle n + 13.
    function void decide_update(int sample, bit held);
      int index;
      bit word_valid;
      config_t earlier;
      longint error;
      longint slope;
      longint delta;
      int spare_lane;
      int primary_lane;
      index = ring(sample);
      word_valid = valid_history[ring(sample - 1)] && valid_history[index] && valid_history[ring(sample + 1)];
      earlier = cfg_history[ring(cycle - 1)];
      error = pair_error[index];
      slope = pair_slope[index];
      spare_lane = pair_spare[index];
      primary_lane = pair_primary[index];
      write_spare = spare_lane;
      write_primary = primary_lane;
      offset_write = 1'b0;
      skew_write = 1'b0;
      if (!word_valid || !cfg.run || held) return;

      if (cfg.offset_enable && !cfg.offset_override[spare_lane] && !cfg.offset_override[primary_lane]) begin
        delta = limit(error >>> (4 + int'(earlier.offset_shift)), OFFSET_STEP_MAX);
        if (!outward(acc_offset[spare_lane], acc_offset[primary_lane], delta, 12, OFFSET_CODE_MAX)) begin
          offset_write = 1'b1;
          offset_delta = delta;
        end
      end

      if (cfg.skew_enable && !cfg.skew_override[spare_lane] && !cfg.skew_override[primary_lane]
          && slope != 0 && (slope < 0 ? -slope : slope) >= 256 * longint'(earlier.min_slope)) begin
        delta = limit((slope < 0 ? -error : error) >>> int'(earlier.skew_shift), SKEW_STEP_MAX);
        if (!outward(acc_skew[spare_lane], acc_skew[primary_lane], delta, 16, SKEW_CODE_MAX)) begin
          skew_write = 1'b1;
          skew_delta = delta;
        end
      end
    endfunction

    // ONE CYCLE
    // reset_seen is the clk side's view of apb_rst_n that holds the stream and the updates, taken
    // through a second synchronizer, so it changes only at clk edges.
    function void evaluate(bit reset_seen);
      int index;
      int word;
      bit held;
      bit words_valid;
      index = ring(cycle);
      held = hold || reset_seen;
      cfg_history[index] = cfg;
      valid_history[index] = cfg.run && settle == 0 && !held;
      spare_history[index] = spare;
      repeat_history[index] = repeat_instant;
      rotation_history[index] = rotation;
      for (int lane = 0; lane < LANES; lane++) begin
        offset_history[index][lane] = offset_coefficient(lane);
        skew_history[index][lane] = skew_coefficient(lane);
      end
      shuffle(cycle - 2);
      correct(cycle - 3);
      decide_update(cycle - 13, held);

      expect_sel = encode_word(spare, repeat_instant, rotation);
      word = ring(cycle - 12);
      words_valid = valid_history[ring(cycle - 13)] && valid_history[word] && valid_history[ring(cycle - 11)];
      expect_valid = words_valid;
      expect_data = '0;
      if (words_valid && !output_zero)
        for (int slot = 0; slot < SLOTS; slot++)
          expect_data[14*slot +: 14] = 14'(out_y[word][slot]);
    endfunction

    function void edge_reset();
      reset_state();
      in_reset = 1'b1;
      cycle++;
    endfunction

    // From the first edge that the synchronized view reaches, the samples still in the pipeline are
    // dropped, so they never make a valid word either.
    function void edge_normal(bit load, config_t content, bit reset_seen);
      int index;
      logic [12:0] changed;
      index = ring(cycle);
      if (hold || reset_seen) begin
        for (int back = 0; back <= 13; back++) valid_history[ring(cycle - back)] = 1'b0;
        offset_write = 1'b0;
        skew_write = 1'b0;
      end
      output_zero = hold || reset_seen;
      if (reset_seen) hold = 1'b1;
      else if (load) hold = 1'b0;
      changed = (content.offset_override ^ cfg.offset_override) | (content.skew_override ^ cfg.skew_override);
      if (load && (offset_write || skew_write) && changed[write_spare] | changed[write_primary]) collisions++;
      if (offset_write) begin
        acc_offset[write_spare] += offset_delta;
        acc_offset[write_primary] -= offset_delta;
      end
      if (skew_write) begin
        acc_skew[write_spare] += skew_delta;
        acc_skew[write_primary] -= skew_delta;
      end
      offset_write = 1'b0;
      skew_write = 1'b0;

      spare = pick_spare(next_start, busy[index]);
      repeat_instant = next_repeat;
      rotation = next_rotation;
      next_rotation = (int'(lfsr[7:0]) * 12) >> 8;
      next_repeat = (int'(lfsr[15:8]) * 12) >> 8;
      next_start = (int'(lfsr[23:16]) * 13) >> 8;

      if (load && content.seed != cfg.seed)
        lfsr = (content.seed == 0) ? 31'd1 : content.seed;
      else
        lfsr = lfsr_advance(lfsr);

      if (load && (content.latency != cfg.latency || content.run != cfg.run))
        settle = SETTLE;
      else if (settle > 0)
        settle--;
      if (load) cfg = content;
      if (load) load_edge = cycle;
      if (in_reset) release_edge = cycle;

      in_reset = 1'b0;
      cycle++;
    endfunction

    // ACCUMULATOR READS
    function void note_read(bit skew_kind, int lane);
      longint value;
      value = skew_kind ? acc_skew[lane] : acc_offset[lane];
      if (read_count > 0 && read_values[read_count - 1] == value) return;
      if (read_count < READ_VALUES) begin
        read_values[read_count] = value;
        read_count++;
      end
    endfunction

    function bit read_matches(logic [31:0] data);
      for (int index = 0; index < read_count; index++)
        if (data == 32'(read_values[index])) return 1'b1;
      return 1'b0;
    endfunction

    // The merged model keeps the earliest resend, or none when either load could not be seen.
    function void merge_with(tisc_model other);
      for (int index = 0; index < other.read_count; index++)
        if (read_count < READ_VALUES) begin
          read_values[read_count] = other.read_values[index];
          read_count++;
        end
      if (other.resend_time < 0.0 || (resend_time >= 0.0 && other.resend_time < resend_time))
        resend_time = other.resend_time;
    endfunction
  endclass

endpackage
