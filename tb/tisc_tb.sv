`timescale 1ns/1ps
// Self-checking top-level testbench of Cumbres-TISC.
module tisc_tb;
  import tisc_reference::*;

  localparam int RELEASE_FIRST = 4;       // the clk side may leave reset from this edge after rst_n rises
  localparam int RELEASE_EDGES = 8;       // and up to this one
  localparam int MODEL_LIMIT = 400;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int SHOWN_ERRORS = 40;
  localparam real APB_STRETCH = 1.000731;

  // ADDRESSES
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SEED = 12'h008;
  localparam logic [11:0] LATENCY = 12'h00C;
  localparam logic [11:0] OFFSET_SHIFT = 12'h010;
  localparam logic [11:0] SKEW_SHIFT = 12'h014;
  localparam logic [11:0] MIN_SLOPE = 12'h018;
  localparam logic [11:0] OVERRIDE = 12'h040;
  localparam logic [11:0] ACC_OFFSET = 12'h080;
  localparam logic [11:0] ACC_SKEW = 12'h0C0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic [155:0] lane_data = '0;
  logic [12:0] lane_busy = '0;
  logic [51:0] sel_phase;
  logic m_axis_tvalid;
  logic [167:0] m_axis_tdata;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tisc dut (.*);

  // RUN SETTINGS
  string test = "workload";
  int seed = 1;
  bit debug = 1'b0;
  int debug_from = 0;
  int debug_to = 0;
  real clk_period = 0.8888;
  real apb_period = 5.0;
  int watchdog_cycles = 1000;
  int errors = 0;
  int cycle = 0;
  bit random_start = 1'b0;                // both resets at their minimum length from the random state
  bit clk_side_known = 1'b1;              // cleared until rst_n first falls in a random start
  bit apb_side_known = 1'b1;              // cleared until apb_rst_n first falls in a random start

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS || debug)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == SHOWN_ERRORS && !debug)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // CLOCKS
  // Edges are placed at absolute times so that rounding to the time step never accumulates. The
  // APB period is stretched by a small odd factor so that the two clocks share no period. A stopped
  // clock stays low and starts again at a rising edge of its own grid.
  bit clk_stop = 1'b0;
  bit apb_clk_stop = 1'b0;
  bit clk_paused = 1'b0;                  // clk stopped since the last fall of apb_rst_n

  task automatic run_clock();
    longint edge_index;
    edge_index = 0;
    forever begin
      edge_index++;
      #(edge_index * clk_period / 2.0 - $realtime);
      if (clk || (!clk_stop && edge_index % 2 == 1)) clk = ~clk;
    end
  endtask

  task automatic run_apb_clock();
    longint edge_index;
    real start;
    real half;
    start = apb_period * 0.318309886;
    half = apb_period * APB_STRETCH / 2.0;
    #(start);
    edge_index = 0;
    forever begin
      edge_index++;
      #(start + edge_index * half - $realtime);
      if (apb_clk || (!apb_clk_stop && edge_index % 2 == 1)) apb_clk = ~apb_clk;
    end
  endtask

  // CONVERTER
  typedef enum int {STIMULUS_TONE, STIMULUS_RAMP, STIMULUS_FLAT} stimulus_t;
  stimulus_t stimulus = STIMULUS_TONE;
  int ramp_slope = 2;
  real level = 100.0;
  bit noisy = 1'b0;                       // about 1 LSB rms, independent per lane
  int converter_latency = 3;
  real skew_plant[LANES];                 // 1/256 of a sample period, late is positive
  real offset_plant[LANES];               // codes
  int marker_cycle = -1;
  int busy_percent = 0;
  logic [12:0] busy_held = '0;
  logic [51:0] sel_seen[64];
  int sampled_cycle[64];

  function automatic int ring64(int value);
    return ((value % 64) + 64) % 64;
  endfunction

  // The sum of three uniform numbers from -1 to 1 has a variance of one.
  function automatic real lane_noise();
    real sum;
    sum = 0.0;
    if (noisy)
      repeat (3) sum += real'($urandom) / 2147483648.0 - 1.0;
    return sum;
  endfunction

  function automatic int ramp_code(longint instant);
    longint position;
    position = instant % 2000;
    return quantize(real'(ramp_slope * (position - 1000) + 1));
  endfunction

  function automatic int converter_code(int lane, longint instant);
    if (stimulus == STIMULUS_RAMP) return ramp_code(instant);
    if (stimulus == STIMULUS_FLAT) return quantize(level + offset_plant[lane] + lane_noise());
    return tone_code(instant, skew_plant[lane], offset_plant[lane], lane_noise());
  endfunction

  function automatic void drive_converter();
    int sampled;
    int sample;
    sampled = cycle - converter_latency;
    sampled_cycle[ring64(cycle)] = sampled;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sampled < 0) sample = 0;
      else if (cycle == marker_cycle) sample = 2047;
      else sample = converter_code(lane, 12 * longint'(sampled) + longint'(sel_seen[ring64(sampled)][4*lane +: 4]));
      lane_data[12*lane +: 12] = 12'(sample);
      tisc_model::raw[ring(cycle)][lane] = sample;
    end
    lane_busy = busy_held;
    for (int lane = 0; lane < LANES; lane++)
      if (busy_percent > 0 && int'($urandom_range(99)) < busy_percent) lane_busy[lane] = 1'b1;
    tisc_model::busy[ring(cycle)] = lane_busy;
  endfunction

  // HYPOTHESES
  // The edges at which the clk side loads a configuration and leaves reset are not pinned down by
  // the ports. One model is kept for every edge that the specification allows, and every model that
  // disagrees with the design is dropped.
  typedef struct packed {
    config_t content;
    logic must;
    logic resend;
    logic barred;                         // never loaded: abandoned by apb_rst_n, or met it before the slave acted
  } entry_t;

  tisc_model models[$];
  entry_t load_queue[$];
  int resend_index = 0;
  bit resend_watch = 1'b0;                // an APB reset has made a resend owed
  int edges_after_rise = 0;
  int edges_since_fall = 0;
  real fall_time = 0.0;
  int edges_since_apb_fall = 3;
  real apb_fall_time = -1.0e6;
  int peak_models = 1;
  int compared_words = 0;
  bit read_active = 1'b0;
  bit read_skew = 1'b0;
  int read_lane = 0;

  // A write's transfer carries the whole configuration, so it also serves any resend owed.
  function automatic void queue_load(config_t content);
    entry_t entry;
    foreach (load_queue[index])
      if (load_queue[index].resend) load_queue[index].must = 1'b0;
    entry.content = content;
    entry.must = 1'b1;
    entry.resend = 1'b0;
    entry.barred = 1'b0;
    load_queue.push_back(entry);
  endfunction

  // A reset makes everything queued before it optional.
  function automatic void queue_resend(config_t content);
    entry_t entry;
    foreach (load_queue[index]) load_queue[index].must = 1'b0;
    foreach (models[index]) models[index].resend_time = -1.0;
    entry.content = content;
    entry.must = 1'b1;
    entry.resend = 1'b1;
    entry.barred = 1'b0;
    load_queue.push_back(entry);
    resend_index = load_queue.size() - 1;
  endfunction

  function automatic bit load_pending(tisc_model model);
    if (model.in_reset) return 1'b1;
    for (int entry = model.queue_index; entry < load_queue.size(); entry++)
      if (load_queue[entry].must && load_queue[entry].content != model.cfg) return 1'b1;
    return 1'b0;
  endfunction

  // The slave acts on a write only once the transfer ahead of it has ended, and a transfer ends
  // after the clk side has loaded it, so every model must by then hold what was queued before the
  // write. A clk reset leaves transfers answered without a load, so nothing is judged until the
  // window closes after it.
  bit clk_reset_open = 1'b0;
  bit write_transfer_open = 1'b0;         // a legal write served since STATUS last read idle
  bit clk_resend_watch = 1'b0;            // rst_n alone with no write's transfer in flight or served since
  bit configured_low_seen = 1'b0;         // STATUS read with CONFIGURED low since the last reset

  function automatic void require_loaded(int write_index);
    tisc_model kept[$];
    bit pending;
    foreach (models[index]) begin
      pending = models[index].in_reset;
      for (int entry = models[index].queue_index; entry < write_index; entry++)
        if (load_queue[entry].must && !load_queue[entry].barred && load_queue[entry].content != models[index].cfg)
          pending = 1'b1;
      if (!pending) kept.push_back(models[index]);
    end
    if (kept.size() == 0) fail("a write was served before the transfer ahead of it had been loaded");
    else models = kept;
  endfunction

  function automatic void close_window();
    tisc_model kept[$];
    foreach (models[index])
      if (!load_pending(models[index])) kept.push_back(models[index]);
    if (kept.size() == 0) begin
      fail("the configuration load that the transfer must make was not seen in the design's outputs");
      kept.push_back(models[0]);
    end
    models = kept;
    load_queue.delete();
    resend_index = 0;
    resend_watch = 1'b0;
    clk_reset_open = 1'b0;
    clk_resend_watch = 1'b0;
    write_transfer_open = 1'b0;
    foreach (models[index]) models[index].queue_index = 0;
  endfunction

  // EARLIEST LOAD AFTER APB RESET
  // The APB side's synchronizer and region registers hold it in reset until its third apb_clk edge
  // after apb_rst_n rises, so its request rises at that edge at the earliest. The request then needs
  // two clk edges to cross, and no model loads anything before the second clk edge at or after it.
  real request_earliest = 0.0;
  int clk_edges_after_request = 2;

  function automatic bit request_crossed();
    return clk_edges_after_request >= 2;
  endfunction

  always @(negedge apb_rst_n) begin
    request_earliest = 1.0e30;
    clk_edges_after_request = 0;
  end

  // Rising apb_clk edges lie at start + (2m + 1) * half.
  always @(posedge apb_rst_n) begin
    real start;
    real half;
    longint rising;
    start = apb_period * 0.318309886;
    half = apb_period * APB_STRETCH / 2.0;
    rising = longint'($floor(($realtime - start) / (2.0 * half) - 0.5)) + 1;
    if (rising < 0) rising = 0;
    while (start + real'(2 * rising + 1) * half <= $realtime) rising++;
    request_earliest = start + real'(2 * (rising + 2) + 1) * half;
  end

  // A model moves over the edge and, with loads queued, also branches into one copy per load. A
  // load of the configuration already held changes nothing and makes no branch, unless it ends an
  // APB reset hold with RUN set. Nothing is loaded while either of the clk side's views of
  // apb_rst_n is asserted.
  function automatic bit same_load(tisc_model model, int entry);
    return load_queue[entry].content == model.cfg && !(model.hold && model.cfg.run);
  endfunction

  function automatic void step(tisc_model model, bit reset_seen, bit hold_seen, ref tisc_model next[$]);
    tisc_model branch;
    while (model.queue_index < load_queue.size() && same_load(model, model.queue_index))
      model.queue_index++;
    for (int entry = model.queue_index; entry < load_queue.size() && !reset_seen && !hold_seen && request_crossed(); entry++) begin
      if (load_queue[entry].barred || same_load(model, entry)) continue;
      branch = model.copy();
      branch.queue_index = entry + 1;
      branch.edge_normal(1'b1, load_queue[entry].content, 1'b0);
      if (entry == resend_index) branch.resend_time = $realtime;
      next.push_back(branch);
      if (load_queue[entry].must) break;
    end
    model.edge_normal(1'b0, model.cfg, hold_seen);
    next.push_back(model);
  endfunction

  // The clk side's synchronizer of apb_rst_n asserts at once and releases at the second clk edge
  // after apb_rst_n rises. A pulse between two clk edges asserts it as well.
  int clk_edges_after_apb_rise = 2;

  function automatic bit apb_reset_seen();
    return !apb_rst_n || clk_edges_after_apb_rise < 2;
  endfunction

  // The stream and the updates see that synchronizer's output through two more clk stages.
  bit apb_hold_first = 1'b0;
  bit apb_hold_seen = 1'b0;

  // A model in reset also branches into a copy that leaves reset at this edge. The two stages of the
  // reset synchronizer hold the reset for the first two edges after rst_n rises, and the region
  // registers pass it on at the third, so no model leaves reset before the fourth.
  always @(posedge clk) begin
    tisc_model next[$];
    tisc_model model;
    bit reset_seen;
    bit hold_seen;
    next.delete();
    reset_seen = apb_reset_seen();
    hold_seen = apb_hold_seen;
    apb_hold_seen = apb_hold_first;
    apb_hold_first = reset_seen;
    if (!apb_rst_n) clk_edges_after_apb_rise = 0;
    else clk_edges_after_apb_rise++;
    cycle++;
    edges_since_fall++;
    edges_since_apb_fall++;
    if (!rst_n) edges_after_rise = 0;
    else edges_after_rise++;
    if (apb_rst_n && $realtime >= request_earliest - 0.002) clk_edges_after_request++;
    if (clk_paused && edges_since_apb_fall >= 3) clk_paused = 1'b0;
    if (clk_side_known) foreach (models[index]) begin
      model = models[index];
      if (!rst_n) begin
        model.queue_index = resend_index;
        model.edge_reset();
        next.push_back(model);
      end else if (model.in_reset && edges_after_rise < RELEASE_FIRST) begin
        model.edge_reset();
        next.push_back(model);
      end else if (model.in_reset && edges_after_rise < RELEASE_EDGES) begin
        step(model.copy(), reset_seen, hold_seen, next);
        model.edge_reset();
        next.push_back(model);
      end else begin
        step(model, reset_seen, hold_seen, next);
      end
    end
    models = next;
    if (debug && cycle >= debug_from && cycle <= debug_to)
      foreach (models[index])
        $display("DEBUG edge %0d model %0d: in reset %0b, queue %0d of %0d, RUN %0b, latency %0d, settle %0d, seed %h, loaded at %0d, released at %0d",
            cycle, index, models[index].in_reset, models[index].queue_index, load_queue.size(), models[index].cfg.run,
            models[index].cfg.latency, models[index].settle, models[index].cfg.seed, models[index].load_edge,
            models[index].release_edge);
    if (models.size() > peak_models) peak_models = models.size();
    if (models.size() > MODEL_LIMIT) begin
      fail($sformatf("%0d open hypotheses, the bench cannot follow the design", models.size()));
      while (models.size() > MODEL_LIMIT) void'(models.pop_back());
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not end in time");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // OUTPUT CHECK
  function automatic string describe(tisc_model model);
    string text;
    int shown;
    text = "";
    if (sel_phase !== model.expect_sel)
      text = {text, $sformatf(" sel_phase expected %013h seen %013h;", model.expect_sel, sel_phase)};
    if (m_axis_tvalid !== model.expect_valid)
      text = {text, $sformatf(" m_axis_tvalid expected %0d seen %0d;", model.expect_valid, m_axis_tvalid)};
    shown = 0;
    for (int slot = 0; slot < SLOTS && shown < 3; slot++)
      if (m_axis_tdata[14*slot +: 14] !== model.expect_data[14*slot +: 14]) begin
        text = {text, $sformatf(" slot %0d of sample cycle %0d expected %0d seen %0d;", slot, cycle - 12,
            $signed(model.expect_data[14*slot +: 14]), $signed(m_axis_tdata[14*slot +: 14]))};
        shown++;
      end
    return text;
  endfunction

  always @(negedge clk) begin
    tisc_model kept[$];
    tisc_model distinct[$];
    bit check_sel;
    bit check_data;
    bit match;
    bit duplicate;
    kept.delete();
    distinct.delete();
    sel_seen[ring64(cycle)] = sel_phase;
    drive_converter();

    // The region reset registers give the outputs two edges to reach their reset values, and R12
    // the same two edges to clear after apb_rst_n. With clk stopped those are edges, not time.
    // Nothing is judged before a random start has reached the clk side.
    check_data = clk_side_known && (rst_n || edges_since_fall >= 3 || $realtime - fall_time >= 2.0 * clk_period)
        && (edges_since_apb_fall >= 3 || (!clk_paused && $realtime - apb_fall_time >= 2.0 * clk_period));
    check_sel = clk_side_known && (rst_n || edges_since_fall >= 3);
    if (!rst_n && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low while rst_n is low");
    if (check_data && m_axis_tvalid !== 1'b1 && m_axis_tdata !== '0)
      fail("m_axis_tdata not zero while m_axis_tvalid is low");
    if (check_sel && !legal_word(sel_phase)) fail($sformatf("sel_phase %013h is not a legal selection", sel_phase));

    foreach (models[index]) begin
      models[index].evaluate(apb_hold_seen);
      match = 1'b1;
      if (rst_n && m_axis_tvalid !== models[index].expect_valid) match = 1'b0;
      if (check_data && m_axis_tdata !== models[index].expect_data) match = 1'b0;
      if (check_sel && sel_phase !== models[index].expect_sel) match = 1'b0;
      if (match) kept.push_back(models[index]);
      else if (debug && cycle >= debug_from && cycle <= debug_to)
        $display("DEBUG cycle %0d drops the model loaded at %0d, released at %0d:%s", cycle,
            models[index].load_edge, models[index].release_edge, describe(models[index]));
    end
    if (kept.size() == 0 && models.size() > 0) begin
      fail({"output differs from the specification:", describe(models[0])});
      kept = models;
    end
    if (clk_side_known && rst_n && m_axis_tvalid === 1'b1) compared_words++;

    foreach (kept[index]) begin
      duplicate = 1'b0;
      foreach (distinct[other])
        if (!duplicate && distinct[other].same(kept[index])) begin
          duplicate = 1'b1;
          distinct[other].merge_with(kept[index]);
        end
      if (!duplicate) distinct.push_back(kept[index]);
    end
    models = distinct;

    if (read_active)
      foreach (models[index]) models[index].note_read(read_skew, read_lane);
  end

  // RESET RULES
  // Outputs that fall at once with a reset are judged in the second time step after it. Verilator
  // sees the edge of a reset that reaches a synchronizer through a gate, as in the mutated netlist,
  // only at the next time step, and a check in that step races with the fall.
  int apb_edges_after_rise = 0;

  // In a random start the one model is made when the clk side first enters reset.
  always @(negedge rst_n) begin
    if (!clk_side_known) begin
      tisc_model first;
      first = new();
      first.cycle = cycle;
      models.delete();
      models.push_back(first);
      clk_side_known = 1'b1;
    end
    edges_since_fall = 0;
    fall_time = $realtime;
    #0.001;
    #0.001;
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid did not fall at once with rst_n");
  end

  always @(posedge clk)
    if (!rst_n) begin
      #0.001;
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid rose at a clk edge while rst_n is low");
    end

  always @(negedge apb_rst_n) begin
    apb_side_known = 1'b1;
    edges_since_apb_fall = 0;
    clk_edges_after_apb_rise = 0;
    apb_fall_time = $realtime;
    #0.001;
    #0.001;
    if (apb_pready !== 1'b0) fail("apb_pready did not fall at once with apb_rst_n");
  end

  always @(posedge apb_clk)
    if (!apb_rst_n) apb_edges_after_rise = 0;
    else apb_edges_after_rise++;

  // The APB reset synchronizer holds its output low for two edges after apb_rst_n rises.
  always @(negedge apb_clk)
    if (apb_side_known && (!apb_rst_n || apb_edges_after_rise < 2) && apb_pready !== 1'b0)
      fail("apb_pready high while the APB side is in reset");

  // After an APB reset the clk side holds the default latency, which need not be the converter's,
  // so the stream must stay off from the third clk edge after the assertion until software sets RUN
  // again.
  bit stream_off = 1'b0;

  always @(negedge clk)
    if (stream_off && edges_since_apb_fall >= 3 && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high after an APB reset before RUN was set again");

  // STIMULUS CHECK
  // Every valid word must follow the stimulus in time order, at the converter's own latency.
  int stimulus_margin = 0;                // codes, 0 turns the check off
  int stimulus_from = 0;
  int stimulus_words = 0;

  always @(negedge clk)
    if (stimulus_margin > 0 && m_axis_tvalid === 1'b1 && cycle >= stimulus_from
        && (cycle - 12 < marker_cycle - 1 || cycle - 12 > marker_cycle + 1)) begin
      int sampled;
      int expected;
      int seen;
      sampled = sampled_cycle[ring64(cycle - 12)];
      stimulus_words++;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (stimulus == STIMULUS_RAMP) expected = ramp_code(12 * longint'(sampled) + longint'(slot));
        else if (stimulus == STIMULUS_FLAT) expected = quantize(level);
        else expected = tone_code(12 * longint'(sampled) + longint'(slot), 0.0, 0.0, 0.0);
        seen = int'($signed(m_axis_tdata[14*slot +: 14]));
        if (seen > expected + stimulus_margin || seen < expected - stimulus_margin)
          fail($sformatf("slot %0d of sample cycle %0d carries %0d, the stimulus at that instant is %0d",
              slot, cycle - 12, seen, expected));
      end
    end

  // RAMP AND FIGURE STATE
  bit ramp_check = 1'b0;
  int ramp_coefficient = 0;
  int ramp_shift = 0;
  int ramp_outputs = 0;
  int tie_cases = 0;
  int count_from = -1;
  int valid_words = 0;
  int latency_seen = -1;

  // APB REGISTER IMAGE
  logic [31:0] image[64];                 // APB-side registers by word address
  bit transfer_idle = 1'b0;
  bit clk_access_may_fail = 1'b1;
  real quiet_time = 0.0;
  real apb_release_time = 0.0;
  real apb_reset_time = 0.0;
  int apb_resets = 0;

  function automatic logic [31:0] register_mask(int index);
    if (index == 0) return 32'h7;
    if (index == 2) return 32'h7FFF_FFFF;
    if (index >= 3 && index <= 5) return 32'hF;
    if (index == 6) return 32'hFFF;
    if (index >= 16 && index <= 28) return 32'hC0FF_F0FF;
    return 32'h0;
  endfunction

  function automatic void image_defaults();
    foreach (image[index]) image[index] = '0;
    image[0] = 32'h6;
    image[2] = 32'h2F6A_5C31;
    image[3] = 32'h3;
    image[4] = 32'h8;
    image[5] = 32'h8;
    image[6] = 32'h10;
  endfunction

  function automatic config_t image_config();
    config_t value;
    value = '0;
    value.run = image[0][0];
    value.offset_enable = image[0][1];
    value.skew_enable = image[0][2];
    value.seed = image[2][30:0];
    value.latency = image[3][3:0];
    value.offset_shift = image[4][3:0];
    value.skew_shift = image[5][3:0];
    value.min_slope = image[6][11:0];
    for (int lane = 0; lane < LANES; lane++) begin
      value.offset_override[lane] = image[16 + lane][31];
      value.skew_override[lane] = image[16 + lane][30];
      value.offset_value[lane] = image[16 + lane][23:12];
      value.skew_value[lane] = image[16 + lane][7:0];
    end
    return value;
  endfunction

  function automatic bit writable(logic [11:0] address, logic [31:0] data);
    int index;
    if (address[11:8] != 0) return 1'b0;
    index = int'(address[7:2]);
    if (index == 3) return data[3:0] >= 1 && data[3:0] <= 8;
    return register_mask(index) != 0;
  endfunction

  function automatic bit accumulator_address(logic [11:0] address);
    int index;
    index = int'(address[7:2]);
    return address[11:8] == 0 && index >= 32 && index <= 60 && (index - 32) % 16 < LANES;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address[11:8] == 0 && (register_mask(int'(address[7:2])) != 0 || address[7:2] == 1
        || accumulator_address(address));
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    image[address[7:2]] = data & register_mask(int'(address[7:2]));
    queue_load(image_config());
    transfer_idle = 1'b0;
  endfunction

  // The slave may act on a write only at an access edge with apb_rst_n high.
  bit write_in_flight = 1'b0;
  bit write_acted = 1'b0;
  int write_entry = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;

  always @(posedge apb_clk)
    if (write_in_flight && apb_psel && apb_penable && apb_rst_n) write_acted = 1'b1;

  function automatic void clk_reset_event();
    clk_reset_open = 1'b1;
    clk_resend_watch = !write_transfer_open;
    configured_low_seen = 1'b0;
    queue_resend(image_config());
    clk_access_may_fail = 1'b1;
    transfer_idle = 1'b0;
  endfunction

  // A write still waiting is served after the reset, onto the defaults. The clk side loads nothing
  // from here until its synchronizer releases, and a transfer abandoned here is never loaded.
  // Nothing may leave valid until software sets RUN again.
  function automatic void apb_reset_event();
    apb_resets++;
    apb_reset_time = $realtime;
    resend_watch = 1'b1;
    write_transfer_open = 1'b0;
    configured_low_seen = 1'b0;
    stream_off = 1'b1;
    foreach (load_queue[index]) load_queue[index].barred = 1'b1;
    image_defaults();
    queue_resend(image_config());
    clk_access_may_fail = 1'b1;
    transfer_idle = 1'b0;
    if (write_in_flight) begin
      if (!write_acted) load_queue[write_entry].barred = 1'b1;
      apply_write(write_address, write_data);
      write_entry = load_queue.size() - 1;
      write_acted = 1'b0;
    end
  endfunction

  // HANDSHAKE TIMING
  // The resend ends when the APB side sees the acknowledge fall, and that follows the acknowledge
  // rising at or after the load, the request falling and the acknowledge falling. Each step is taken
  // through a synchronizer of at least two stages, so each costs at least two edges of the clock on
  // the far side. Reads whose first access edge comes earlier must end with apb_pslverr.
  real clk_edges[$];
  real apb_edges[$];
  real access_time = -1.0;                // first access edge of the current transfer

  always @(posedge clk) begin
    clk_edges.push_back($realtime);
    if (clk_edges.size() > 256) void'(clk_edges.pop_front());
  end

  always @(posedge apb_clk) begin
    apb_edges.push_back($realtime);
    if (apb_edges.size() > 256) void'(apb_edges.pop_front());
    if (apb_psel && apb_penable && access_time < 0.0) access_time = $realtime;
  end

  // An edge at the same time counts as later, which can only move the end earlier.
  function automatic real second_edge(bit apb_side, real after);
    real edges[$];
    int count;
    edges = apb_side ? apb_edges : clk_edges;
    count = 0;
    foreach (edges[index])
      if (edges[index] >= after) begin
        count++;
        if (count == 2) return edges[index];
      end
    return 1.0e30;
  endfunction

  function automatic real earliest_end(real load_time);
    return second_edge(1'b1, second_edge(1'b0, second_edge(1'b1, load_time)));
  endfunction

  // A model that has not loaded the resend, or loaded it too late for the read, cannot give OKAY. A
  // resend that changes nothing in the model leaves no load edge to judge.
  function automatic bit resend_allows(tisc_model model, real first_access);
    if (model.resend_time >= 0.0) return first_access >= earliest_end(model.resend_time);
    if (model.queue_index > resend_index) return 1'b1;
    return !model.in_reset && load_queue[resend_index].content == model.cfg;
  endfunction

  // STATUS RULES
  // CONFIGURED is low exactly while an accumulator read would be refused, that is while a resend is
  // owed or in flight, so BUSY is then set as well. STATUS can therefore read 0x3 only during a
  // write's transfer. After rst_n alone CONFIGURED may still read high until the fall has crossed,
  // so the resend is judged there only once STATUS has shown it.
  function automatic bit resend_unfinished(real first_access);
    if (models.size() == 0 || resend_index >= load_queue.size()) return 1'b0;
    if (resend_watch ? first_access <= apb_reset_time : !(clk_resend_watch && configured_low_seen)) return 1'b0;
    foreach (models[index])
      if (resend_allows(models[index], first_access)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_status(logic [31:0] data);
    if (data[31:2] !== 0) begin
      fail($sformatf("STATUS read %08h, unused bits set", data));
      return;
    end
    if ($isunknown(data[1:0]))
      fail($sformatf("STATUS reads %08h, BUSY or CONFIGURED unknown", data));
    else if (data[1:0] == 2'b00)
      fail("STATUS reads 00000000, CONFIGURED low without BUSY");
    else if (data[1:0] == 2'b11 && !write_transfer_open)
      fail("STATUS reads 00000003 with no write's transfer in flight, expected 00000001 during a resend");
    else if (data != 32'h1 && resend_unfinished(access_time))
      fail($sformatf("STATUS reads %08h before the resend can have ended, expected 00000001", data));
    else if (!clk_access_may_fail && transfer_idle && data != 32'h2)
      fail($sformatf("STATUS reads %08h when configured and idle, expected 00000002", data));
    else if (!clk_access_may_fail && !data[1])
      fail($sformatf("STATUS reads %08h while the clk side is configured, expected CONFIGURED set", data));
    if (data[1] === 1'b0) configured_low_seen = 1'b1;
  endfunction

  // APB SERVER
  // Runs post one request at a time and wait for its reply. The server drives the bus, keeps the
  // register image, the load queue and the read window, and checks every reply.
  typedef enum int {APB_WRITE, APB_READ, APB_PLAIN, APB_SETTLE} request_kind_t;

  request_kind_t request_kind = APB_READ;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  bit request_posted = 1'b0;
  int request_serial = 0;
  int reply_serial = 0;
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  int reply_waits = 0;
  bit reply_fresh = 1'b0;                 // the access met an APB reset, so its wait states are not judged
  bit reply_after_reset = 1'b0;
  logic [31:0] reply_expected = '0;       // image of the addressed register when the reply was taken
  real apb_free_time = -1.0;
  int transfers = 0;

  task automatic wait_bus();
    if ($realtime != apb_free_time) @(negedge apb_clk);
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int waits;
    int resets_before;
    resets_before = apb_resets;
    reply_fresh = !apb_rst_n || $realtime < apb_release_time + 3.0 * apb_period;
    access_time = -1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = strobe;
    apb_pprot = 3'($urandom);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        break;
      end
      @(negedge apb_clk);
    end
    reply_data = apb_prdata;
    reply_error = apb_pslverr;
    reply_waits = waits;
    reply_after_reset = apb_resets != resets_before;
    write_in_flight = 1'b0;
    reply_expected = image[address[7:2]];
    if (reply_after_reset) reply_fresh = 1'b1;
    if (waits < 1) fail($sformatf("APB access to %03h ended without a wait state", address));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
    transfers++;
  endtask

  task automatic serve_write();
    bit legal;
    bit idle;
    wait_bus();
    legal = request_strobe == 4'hF && writable(request_address, request_data);
    idle = transfer_idle;
    if (legal) begin
      apply_write(request_address, request_data);
      write_entry = load_queue.size() - 1;
      write_address = request_address;
      write_data = request_data;
      write_acted = 1'b0;
      write_in_flight = 1'b1;
    end
    apb_transfer(1'b1, request_address, request_data, request_strobe);
    if (legal) begin
      write_transfer_open = 1'b1;
      clk_resend_watch = 1'b0;
    end
    if (legal && reply_error === 1'b0 && !reply_after_reset && !clk_reset_open) require_loaded(write_entry);
    if (reply_error !== !legal)
      fail($sformatf("write of %08h to %03h with strobes %h: apb_pslverr %0d, expected %0d",
          request_data, request_address, request_strobe, reply_error, !legal));
    if (legal && idle && !reply_fresh && reply_waits != 1)
      fail($sformatf("write to %03h with no transfer in flight took %0d wait states, expected 1",
          request_address, reply_waits));
    if (!mapped(request_address) && !reply_fresh && reply_waits != 1)
      fail($sformatf("write to unmapped %03h took %0d wait states, expected 1", request_address, reply_waits));
  endtask

  task automatic serve_accumulator_read();
    tisc_model kept[$];
    wait_bus();
    read_skew = request_address[6];
    read_lane = int'(request_address[5:2]);
    foreach (models[index]) models[index].read_count = 0;
    read_active = 1'b1;
    apb_transfer(1'b0, request_address, '0, '0);
    read_active = 1'b0;
    if (reply_error === 1'b1) begin
      if (!clk_access_may_fail)
        fail($sformatf("read of %03h ended with apb_pslverr while the clk side was configured", request_address));
      return;
    end
    if (resend_watch && access_time > apb_reset_time) begin
      foreach (models[index])
        if (resend_allows(models[index], access_time)) kept.push_back(models[index]);
      if (kept.size() == 0) begin
        fail($sformatf("read of %03h ended with OKAY before the resend after apb_rst_n could have ended",
            request_address));
        return;
      end
      models = kept;
      kept.delete();
    end
    foreach (models[index])
      if (models[index].read_matches(reply_data)) kept.push_back(models[index]);
    if (kept.size() == 0) begin
      fail($sformatf("read of %03h returned %08h, expected %08h or another value held while it was served",
          request_address, reply_data, models[0].read_count > 0 ? 32'(models[0].read_values[0]) : 32'hx));
      return;
    end
    models = kept;
  endtask

  task automatic serve_read();
    int index;
    if (accumulator_address(request_address)) begin
      serve_accumulator_read();
      return;
    end
    index = int'(request_address[7:2]);
    wait_bus();
    apb_transfer(1'b0, request_address, '0, '0);
    if (!mapped(request_address)) begin
      if (reply_error !== 1'b1) fail($sformatf("read of unmapped %03h ended without apb_pslverr", request_address));
      if (reply_waits != 1 && !reply_fresh)
        fail($sformatf("read of unmapped %03h took %0d wait states, expected 1", request_address, reply_waits));
      return;
    end
    if (reply_error !== 1'b0) fail($sformatf("read of %03h ended with apb_pslverr", request_address));
    if (reply_waits != 1 && !reply_fresh)
      fail($sformatf("read of %03h took %0d wait states, expected 1", request_address, reply_waits));
    if (index == 1) begin
      check_status(reply_data);
    end else if (reply_data !== reply_expected) begin
      fail($sformatf("read of %03h returned %08h, expected %08h", request_address, reply_data, reply_expected));
    end
  endtask

  // Polls STATUS until the transfers are done and the clk side is configured, then ends the load
  // window. Hypotheses that differ only in accumulators are told apart by reading them.
  task automatic serve_settle();
    int polls;
    int spare_reads;
    polls = 0;
    forever begin
      request_address = STATUS;
      serve_read();
      if (reply_data[1:0] == 2'b10 && $realtime >= quiet_time) break;
      polls++;
      if (polls > 300) begin
        fail($sformatf("STATUS stayed %08h, the configuration transfer did not end", reply_data));
        break;
      end
    end
    close_window();
    transfer_idle = 1'b1;
    clk_access_may_fail = 1'b0;

    spare_reads = 0;
    while (models.size() > 1 && spare_reads < 8) begin
      bit found;
      found = 1'b0;
      for (int lane = 0; lane < LANES && !found; lane++)
        foreach (models[index])
          if (!found && models[index].acc_skew[lane] != models[0].acc_skew[lane]) begin
            request_address = ACC_SKEW + 12'(4 * lane);
            found = 1'b1;
          end else if (!found && models[index].acc_offset[lane] != models[0].acc_offset[lane]) begin
            request_address = ACC_OFFSET + 12'(4 * lane);
            found = 1'b1;
          end
      if (!found) break;
      serve_accumulator_read();
      spare_reads++;
    end
  endtask

  initial
    forever begin
      wait (request_posted);
      case (request_kind)
        APB_WRITE: serve_write();
        APB_READ: serve_read();
        APB_PLAIN: begin
          wait_bus();
          apb_transfer(request_write, request_address, request_data, request_strobe);
        end
        APB_SETTLE: serve_settle();
      endcase
      reply_serial = request_serial;
      request_posted = 1'b0;
    end

  // RUNS
  class tisc_runs;

    // REQUESTS
    task apb(request_kind_t kind, bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int serial;
      wait (!request_posted);
      request_kind = kind;
      request_write = write;
      request_address = address;
      request_data = data;
      request_strobe = strobe;
      request_serial++;
      serial = request_serial;
      request_posted = 1'b1;
      wait (reply_serial == serial);
    endtask

    task write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      apb(APB_WRITE, 1'b1, address, data, strobe);
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data);
      apb(APB_READ, 1'b0, address, '0, '0);
      data = reply_data;
    endtask

    task read_accumulator(bit skew_kind, int lane, output logic [31:0] data, output bit error);
      apb(APB_READ, 1'b0, (skew_kind ? ACC_SKEW : ACC_OFFSET) + 12'(4 * lane), '0, '0);
      data = reply_data;
      error = reply_error;
    endtask

    task settle();
      apb(APB_SETTLE, 1'b0, STATUS, '0, '0);
    endtask

    task write_config(logic [11:0] address, logic [31:0] data);
      write_register(address, data);
      settle();
    endtask

    task write_override(int lane, bit offset_on, bit skew_on, int offset_value, int skew_value);
      write_config(OVERRIDE + 12'(4 * lane), {offset_on, skew_on, 6'b0, 12'(offset_value), 4'b0, 8'(skew_value)});
    endtask

    // TIME
    task clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task apb_cycles(int count);
      repeat (count) @(posedge apb_clk);
    endtask

    // early in an apb_clk cycle
    task apb_point();
      @(posedge apb_clk);
      #(apb_period * (0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0));
    endtask

    // away from clk edges
    task clk_point();
      real fraction;
      @(posedge clk);
      fraction = 0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0;
      if ($urandom_range(1) == 1) fraction += 0.5;
      #(fraction * clk_period);
    endtask

    // Waits for an apb_clk edge such that the edge that many edges later comes just after a clk
    // edge. A request that rises there is picked up latest by the clk side, so the APB side's data
    // must stay stable for longest.
    task aim_apb_edge(int later);
      real since;
      do begin
        @(posedge apb_clk);
        since = $realtime + real'(later) * apb_period * APB_STRETCH - clk_period / 2.0;
        since -= clk_period * $floor(since / clk_period);
      end while (since > 0.25 * clk_period);
    endtask

    // RESETS
    // Reset edges are judged against clock edges, so apb_rst_n never moves in the same time step
    // as either clock.
    function real edge_distance(real start, real half);
      real phase;
      phase = $realtime - start - half * $floor(($realtime - start) / half);
      return phase < half - phase ? phase : phase - half;
    endfunction

    task clear_of_clocks();
      real clk_distance;
      real apb_distance;
      repeat (4) begin
        clk_distance = edge_distance(0.0, clk_period / 2.0);
        apb_distance = edge_distance(apb_period * 0.318309886, apb_period * APB_STRETCH / 2.0);
        if (clk_distance > -0.004 && clk_distance < 0.004) #(0.004 - clk_distance);
        else if (apb_distance > -0.004 && apb_distance < 0.004) #(0.004 - apb_distance);
      end
    endtask

    task pulse_clk_reset();
      rst_n = 1'b0;
      clk_reset_event();
      #(2.0 * clk_period);
      rst_n = 1'b1;
      quiet_time = $realtime + 12.0 * apb_period;
    endtask

    task pulse_apb_reset(int length = 2);
      clear_of_clocks();
      apb_rst_n = 1'b0;
      apb_reset_event();
      #(real'(length) * apb_period * APB_STRETCH);
      clear_of_clocks();
      apb_rst_n = 1'b1;
      apb_release_time = $realtime;
      quiet_time = $realtime + 12.0 * apb_period;
    endtask

    // Both resets in a random order, apb_rst_n in the first half of an apb_clk cycle. rst_n is held
    // until apb_rst_n has been low for two apb_clk cycles, because the APB side's request and data
    // are unknown before that.
    task pulse_both_resets();
      real apb_rise;
      real clk_rise;
      real clk_fall;
      if ($urandom_range(1) == 1) begin
        rst_n = 1'b0;
        clk_fall = $realtime;
        clk_reset_event();
        #(apb_period * 0.08 * real'($urandom_range(1000)) / 1000.0);
        clear_of_clocks();
        apb_rst_n = 1'b0;
        apb_rise = $realtime + 2.0 * apb_period * APB_STRETCH;
        apb_reset_event();
      end else begin
        clear_of_clocks();
        apb_rst_n = 1'b0;
        apb_rise = $realtime + 2.0 * apb_period * APB_STRETCH;
        apb_reset_event();
        #(apb_period * real'($urandom_range(1000)) / 1000.0);
        rst_n = 1'b0;
        clk_fall = $realtime;
        clk_reset_event();
      end
      clk_rise = apb_rise;
      if (clk_fall + 2.0 * clk_period > clk_rise) clk_rise = clk_fall + 2.0 * clk_period;
      #(apb_rise - $realtime);
      clear_of_clocks();
      apb_rst_n = 1'b1;
      apb_release_time = $realtime;
      if (clk_rise > $realtime) #(clk_rise - $realtime);
      rst_n = 1'b1;
      quiet_time = $realtime + 12.0 * apb_period;
    endtask

    // Stops clk or apb_clk at its next fall, or starts it again at its next rising edge.
    task stop_clock(bit apb_side);
      if (apb_side) begin
        apb_clk_stop = 1'b1;
        wait (apb_clk === 1'b0);
      end else begin
        clk_stop = 1'b1;
        clk_paused = 1'b1;
        wait (clk === 1'b0);
      end
    endtask

    task start_clock(bit apb_side);
      if (apb_side) apb_clk_stop = 1'b0;
      else clk_stop = 1'b0;
    endtask

    // SEQUENCES
    task power_up();
      tisc_model first;
      if (random_start) begin
        random_start = 1'b0;
        power_up_random();
        return;
      end
      image_defaults();
      first = new();
      first.cycle = cycle;
      models.delete();
      models.push_back(first);
      load_queue.delete();
      queue_resend(image_config());
      clk_cycles(6);
      apb_point();
      clear_of_clocks();
      apb_rst_n = 1'b1;
      apb_release_time = $realtime;
      clk_cycles(2);
      clk_point();
      rst_n = 1'b1;
      quiet_time = $realtime + 12.0 * apb_period;
      settle();
    endtask

    // The design first runs on its random state with both resets high. Both are then pulsed at their
    // minimum lengths, and the pulse leaves stream_off set as after any APB reset.
    task power_up_random();
      image_defaults();
      models.delete();
      load_queue.delete();
      clk_cycles(4 + int'($urandom_range(12)));
      apb_point();
      pulse_both_resets();
      check_after_reset(1'b1, 1'b1);
      stream_off = 1'b0;
    endtask

    // After rst_n alone STATUS reads 0x2 until the APB side has seen CONFIGURED fall, then 0x1 until
    // the resend has been acknowledged.
    task status_after_clk_reset();
      logic [31:0] data;
      read_register(STATUS, data);
      if (data !== 32'h1 && data !== 32'h2)
        fail($sformatf("STATUS reads %08h after rst_n alone, expected 00000001 or 00000002", data));
    endtask

    // CHECKS AFTER A RESET
    // The first access is set up in the first apb_clk cycle after the release. After both resets RUN
    // is clear, so nothing moves the accumulators from their reset values.
    task check_after_reset(bit clk_reset, bit apb_reset);
      logic [31:0] data;
      bit error;
      if (apb_reset) begin
        apb(APB_PLAIN, 1'b0, ACC_OFFSET + 12'(4 * $urandom_range(12)), '0, '0);
        if (reply_error !== 1'b1) fail("accumulator read in the first apb_clk cycle after apb_rst_n ended without apb_pslverr");
        read_register(STATUS, data);
        if (data !== 32'h1)
          fail($sformatf("STATUS reads %08h after apb_rst_n before the resend has been acknowledged, expected 00000001",
              data));
      end else begin
        read_accumulator(1'b1, int'($urandom_range(12)), data, error);
        status_after_clk_reset();
      end
      read_registers();
      read_register(12'h0FC, data);
      settle();
      read_register(STATUS, data);
      if (data !== 32'h2) fail($sformatf("STATUS reads %08h once the resend has ended, expected 00000002", data));
      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b0, lane, data, error);
        if (clk_reset && apb_reset && (error || data !== 32'(OFFSET_INIT)))
          fail($sformatf("ACC_OFFSET%0d reads %08h after both resets, expected %08h", lane, data, 32'(OFFSET_INIT)));
        read_accumulator(1'b1, lane, data, error);
        if (clk_reset && apb_reset && (error || data !== 32'(SKEW_INIT)))
          fail($sformatf("ACC_SKEW%0d reads %08h after both resets, expected %08h", lane, data, 32'(SKEW_INIT)));
      end
      if (apb_reset) expect_stream(1'b0, 40);
      else if (image[0][0]) expect_stream(1'b1, 60);
      $display("checked every register and port after %s at cycle %0d", apb_reset ? (clk_reset ? "both resets" :
          "apb_rst_n") : "rst_n", cycle);
    endtask

    // Both resets and the bench's own state back to power-up, so that runs can follow each other
    // in one simulation.
    task restart();
      clk_point();
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
      clk_reset_event();
      apb_reset_event();
      apb_cycles(4);
      stimulus = STIMULUS_TONE;
      ramp_slope = 2;
      level = 100.0;
      noisy = 1'b0;
      converter_latency = 3;
      plant_none();
      marker_cycle = -1;
      busy_percent = 0;
      busy_held = '0;
      stimulus_margin = 0;
      stimulus_words = 0;
      ramp_check = 1'b0;
      ramp_outputs = 0;
      tie_cases = 0;
      count_from = -1;
      valid_words = 0;
      latency_seen = -1;
      stream_off = 1'b0;
      write_in_flight = 1'b0;
    endtask

    task configure(int latency, logic [30:0] lfsr_seed, int offset_shift, int skew_shift);
      converter_latency = latency;
      write_config(LATENCY, 32'(latency));
      write_config(SEED, {1'b0, lfsr_seed});
      write_config(OFFSET_SHIFT, 32'(offset_shift));
      write_config(SKEW_SHIFT, 32'(skew_shift));
    endtask

    task start_stream();
      write_config(CTRL, 32'h7);
      expect_stream(1'b1, 200);
    endtask

    task expect_stream(bit running, int limit);
      int waited;
      waited = 0;
      while (m_axis_tvalid !== running && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (m_axis_tvalid !== running)
        fail(running ? "the stream did not start" : "the stream did not stop");
    endtask

    // PLANTS
    function real mean_of(real values[LANES]);
      real sum;
      sum = 0.0;
      foreach (values[lane]) sum += values[lane];
      return sum / LANES;
    endfunction

    // whole codes, whole mean
    function void plant_whole(ref real values[LANES], input int span);
      int sum;
      int mean;
      bit fits;
      do begin
        sum = 0;
        foreach (values[lane]) begin
          values[lane] = real'(int'($urandom_range(2 * span)) - span);
          sum += int'(values[lane]);
        end
        values[LANES - 1] -= real'(((sum % LANES) + LANES) % LANES);
        mean = (sum - ((sum % LANES) + LANES) % LANES) / LANES;
        fits = 1'b1;
        foreach (values[lane])
          if (values[lane] > real'(mean + span) || values[lane] < real'(mean - span)) fits = 1'b0;
      end while (!fits);
    endfunction

    function void plant_none();
      foreach (skew_plant[lane]) begin
        skew_plant[lane] = 0.0;
        offset_plant[lane] = 0.0;
      end
    endfunction

    function real target(bit skew_kind, int lane);
      if (skew_kind) return skew_plant[lane] - mean_of(skew_plant);
      return offset_plant[lane] - mean_of(offset_plant);
    endfunction

    // COEFFICIENT CHECKS
    task read_coefficient(bit skew_kind, int lane, output real coefficient, output bit error);
      logic [31:0] data;
      read_accumulator(skew_kind, lane, data, error);
      coefficient = skew_kind ? real'($signed(data[23:16])) : real'($signed(data[23:12]));
    endtask

    task worst_coefficient(bit skew_kind, output int worst_lane, output real worst_error);
      real coefficient;
      real difference;
      bit error;
      worst_error = 0.0;
      worst_lane = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_coefficient(skew_kind, lane, coefficient, error);
        difference = coefficient - target(skew_kind, lane);
        if (difference < 0.0) difference = -difference;
        if (difference > worst_error) begin
          worst_error = difference;
          worst_lane = lane;
        end
      end
    endtask

    task expect_converged(bit skew_kind, string where);
      int lane;
      real worst;
      worst_coefficient(skew_kind, lane, worst);
      if (worst > 1.0)
        fail($sformatf("%s: %s coefficient of lane %0d is %0.2f codes from its plant less the mean",
            where, skew_kind ? "skew" : "offset", lane, worst));
    endtask

    // sums with updates paused
    task check_sums(string where);
      logic [31:0] data;
      logic [31:0] control;
      bit error;
      longint offset_sum;
      longint skew_sum;
      control = image[0];
      write_config(CTRL, control & 32'h1);
      clk_cycles(16);
      offset_sum = 0;
      skew_sum = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b0, lane, data, error);
        offset_sum += longint'($signed(data));
        read_accumulator(1'b1, lane, data, error);
        skew_sum += longint'($signed(data));
      end
      if (offset_sum != 13 * OFFSET_INIT)
        fail($sformatf("%s: offset accumulators sum to %0d, expected %0d", where, offset_sum, 13 * OFFSET_INIT));
      if (skew_sum != 13 * SKEW_INIT)
        fail($sformatf("%s: skew accumulators sum to %0d, expected %0d", where, skew_sum, 13 * SKEW_INIT));
      write_config(CTRL, control);
    endtask

    task read_every_accumulator();
      logic [31:0] data;
      bit error;
      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b0, lane, data, error);
        read_accumulator(1'b1, lane, data, error);
      end
    endtask

    // WORKLOAD
    task workload();
      int settled_from[LANES];
      real sum[LANES];
      int count[LANES];
      int stream_start;
      int stream_end;
      int convergence;
      int sweep;
      int sweep_cycle;
      int average_from;
      int words;
      real coefficient;
      real difference;
      real planted;
      real worst;
      int worst_lane;
      bit error;

      stimulus = STIMULUS_TONE;
      busy_percent = 2;
      foreach (skew_plant[lane]) skew_plant[lane] = (2.0 * 64.0 * lane) / 12.0 - 64.0;
      plant_whole(offset_plant, 64);
      planted = 0.0;
      foreach (skew_plant[lane]) begin
        difference = skew_plant[lane] - mean_of(skew_plant);
        if (difference < 0.0) difference = -difference;
        if (difference > planted) planted = difference;
      end

      power_up();
      converter_latency = 1 + int'($urandom_range(7));
      write_config(LATENCY, 32'(converter_latency));
      write_config(SEED, 32'($urandom) & 32'h7FFF_FFFF);
      write_config(CTRL, 32'h7);
      expect_stream(1'b1, 200);
      stream_start = cycle;
      stimulus_margin = 400;
      stimulus_from = cycle;
      marker_cycle = stream_start + 1000;

      // offsets every fourth sweep
      count_from = stream_start;
      foreach (settled_from[lane]) begin
        settled_from[lane] = -1;
        sum[lane] = 0.0;
        count[lane] = 0;
      end
      average_from = stream_start + 16000;
      sweep = 0;
      while (cycle < stream_start + 32000) begin
        for (int lane = 0; lane < LANES; lane++) begin
          sweep_cycle = cycle;
          read_coefficient(1'b1, lane, coefficient, error);
          difference = coefficient - target(1'b1, lane);
          if (error || difference > 1.0 || difference < -1.0) settled_from[lane] = -1;
          else if (settled_from[lane] < 0) settled_from[lane] = sweep_cycle;
          if (sweep_cycle >= average_from) begin
            sum[lane] += difference;
            count[lane]++;
          end
        end
        if (sweep % 4 == 3 && cycle > stream_start + 16000) begin
          worst_coefficient(1'b0, worst_lane, worst);
          if (worst > 1.0)
            fail($sformatf("offset coefficient of lane %0d is %0.2f codes from its plant less the mean",
                worst_lane, worst));
        end
        sweep++;
      end
      stream_end = cycle;
      words = valid_words;
      stimulus_margin = 0;

      convergence = 0;
      foreach (settled_from[lane])
        if (settled_from[lane] < 0) begin
          fail($sformatf("skew coefficient of lane %0d was outside the one-code band at the end", lane));
          convergence = stream_end - stream_start;
        end else if (settled_from[lane] - stream_start > convergence) begin
          convergence = settled_from[lane] - stream_start;
        end
      if (convergence > 30000)
        fail($sformatf("the skew coefficients left the one-code band %0d cycles after the first valid word",
            convergence));
      foreach (sum[lane]) begin
        if (count[lane] == 0) begin
          fail("no coefficient read fell in the averaging window");
          break;
        end
        if (sum[lane] / count[lane] > 0.5 || sum[lane] / count[lane] < -0.5)
          fail($sformatf("skew coefficient of lane %0d averages %0.2f codes from its plant less the mean",
              lane, sum[lane] / count[lane]));
      end
      $display("skew coefficients against the plant less the mean, averaged over %0d reads per lane from cycle %0d:",
          count[0], average_from - stream_start);
      foreach (sum[lane])
        $display("  lane %2d planted %7.2f, within one code from cycle %5d, average error %5.2f", lane,
            target(1'b1, lane), settled_from[lane] - stream_start, sum[lane] / count[lane]);
      check_sums("end of the workload");
      if (latency_seen < 0) fail("the marker sample was not seen on m_axis_tdata");
      if (words < stream_end - stream_start)
        fail($sformatf("%0d valid words in %0d cycles", words, stream_end - stream_start));

      $display("FIGURE samples_per_cycle %0.3f", 12.0 * words / real'(stream_end - stream_start));
      $display("FIGURE latency_cycles %0d", latency_seen);
      $display("FIGURE convergence_cycles %0d", convergence);
      $display("FIGURE planted_skew_codes %0.1f", planted);
    endtask

    // ROUNDING
    task set_all_overrides(int offset_value, int skew_value);
      for (int lane = 0; lane < LANES; lane++) write_override(lane, 1'b1, 1'b1, offset_value, skew_value);
    endtask

    task run_ramp(int slope, int skew, int expected_shift);
      int cases;
      set_all_overrides(0, skew);
      ramp_slope = slope;
      ramp_coefficient = skew;
      ramp_shift = expected_shift;
      clk_cycles(30);
      cases = tie_cases;
      ramp_check = 1'b1;
      clk_cycles(400);
      ramp_check = 1'b0;
      if (slope == 2 && skew == 64 && tie_cases == cases)
        fail("no output with the window -3, -1, 1, 3, 5 was seen");
    endtask

    task rounding();
      power_up();
      plant_none();
      stimulus = STIMULUS_RAMP;
      ramp_slope = 2;
      configure(1 + int'($urandom_range(7)), 31'($urandom), 8, 8);
      start_stream();

      // Every sample of the ramp is odd, so a coefficient of 64 makes every output a tie.
      run_ramp(2, 64, -1);
      run_ramp(2, -64, 1);
      run_ramp(-2, 64, 1);
      run_ramp(-2, -64, -1);
      $display("checked %0d tied outputs, %0d of them in the window -3, -1, 1, 3, 5", ramp_outputs, tie_cases);
    endtask

    // RAMP SIGN
    task ramp_sign();
      real coefficient;
      bit error;
      power_up();
      plant_none();
      stimulus = STIMULUS_RAMP;
      configure(1 + int'($urandom_range(7)), 31'($urandom), 8, 5);
      start_stream();

      // sign of the correction
      run_ramp(2, 100, -1);
      run_ramp(-2, 100, 1);
      run_ramp(2, -100, 1);

      // late lane, positive coefficient
      for (int lane = 0; lane < LANES; lane++) write_config(OVERRIDE + 12'(4 * lane), 32'h0);
      stimulus = STIMULUS_TONE;
      skew_plant[4] = 48.0;
      skew_plant[9] = -48.0;
      clk_cycles(3000);
      read_coefficient(1'b1, 4, coefficient, error);
      if (error || coefficient < 47.0 || coefficient > 49.0)
        fail($sformatf("late lane 4, planted at +48, has skew coefficient %0.0f", coefficient));
      read_coefficient(1'b1, 9, coefficient, error);
      if (error || coefficient < -49.0 || coefficient > -47.0)
        fail($sformatf("early lane 9, planted at -48, has skew coefficient %0.0f", coefficient));
      expect_converged(1'b1, "two lanes planted");
    endtask

    // OVERRIDE
    task override_release();
      int late_lanes[2] = '{5, 0};
      int early_lanes[2] = '{8, 9};
      real held_plant[2];
      int at_top;
      int at_bottom;
      logic [31:0] data;
      logic [31:0] held_skew;
      logic [31:0] held_offset;
      real coefficient;
      bit error;
      int sum;
      power_up();
      stimulus = STIMULUS_TONE;
      plant_whole(offset_plant, 64);

      // Lane 3 sits 40 codes above a whole mean, so 12 * mean = 40 + the sum of the others.
      sum = 0;
      foreach (skew_plant[lane]) begin
        skew_plant[lane] = lane == 3 ? 0.0 : real'(int'($urandom_range(40)) - 20);
        sum += int'(skew_plant[lane]);
      end
      skew_plant[12] -= real'(((sum + 40) % 12 + 12) % 12);
      sum -= ((sum + 40) % 12 + 12) % 12;
      skew_plant[3] = real'((sum + 40) / 12 + 40);
      configure(1 + int'($urandom_range(7)), 31'($urandom), 5, 5);
      start_stream();
      clk_cycles(3000);
      expect_converged(1'b1, "before the overrides");
      expect_converged(1'b0, "before the overrides");
      check_sums("before the overrides");

      // overrides against the plant
      write_override(3, 1'b0, 1'b1, 0, 0);
      write_override(7, 1'b1, 1'b0, 300, 0);
      read_accumulator(1'b1, 3, held_skew, error);
      read_accumulator(1'b0, 7, held_offset, error);
      repeat (8) begin
        clk_cycles(800);
        read_accumulator(1'b1, 3, data, error);
        if (data !== held_skew) fail("overridden skew accumulator of lane 3 changed");
        read_accumulator(1'b0, 7, data, error);
        if (data !== held_offset) fail("overridden offset accumulator of lane 7 changed");
      end
      check_sums("with the overrides held");

      write_config(OVERRIDE + 12'(4 * 3), 32'h0);
      write_config(OVERRIDE + 12'(4 * 7), 32'h0);
      clk_cycles(3000);
      expect_converged(1'b1, "after the overrides were released");
      expect_converged(1'b0, "after the overrides were released");
      check_sums("after the overrides were released");

      // Plants beyond the coefficient range drive one lane late and one early to their extreme codes.
      // The other lanes keep converging, and no lane outside the pair may hold their updates back.
      // Lanes 5 and 8 go out first, then lanes 0 and 9, which are not neighbours in the rotation.
      // An accumulator enters its extreme code only with the update that crosses into it, because
      // every further outward update is skipped. It therefore sits just inside that code, and an
      // occasional update inwards shows the next code for a while.
      foreach (late_lanes[index]) begin
        if (index > 0) begin
          skew_plant[late_lanes[index - 1]] = held_plant[0];
          skew_plant[early_lanes[index - 1]] = held_plant[1];
        end
        held_plant[0] = skew_plant[late_lanes[index]];
        held_plant[1] = skew_plant[early_lanes[index]];
        skew_plant[late_lanes[index]] = mean_of(skew_plant) + 200.0;
        skew_plant[early_lanes[index]] -= 200.0;
        clk_cycles(3000);
        at_top = 0;
        at_bottom = 0;
        repeat (4) begin
          read_coefficient(1'b1, late_lanes[index], coefficient, error);
          if (coefficient == 127.0) at_top++;
          else if (coefficient != 126.0)
            fail($sformatf("lane %0d planted far late has skew coefficient %0.0f", late_lanes[index], coefficient));
          read_coefficient(1'b1, early_lanes[index], coefficient, error);
          if (coefficient == -128.0) at_bottom++;
          else if (coefficient != -127.0)
            fail($sformatf("lane %0d planted far early has skew coefficient %0.0f", early_lanes[index], coefficient));
          clk_cycles(500);
        end
        if (at_top == 0 || at_bottom == 0)
          fail($sformatf("lanes %0d and %0d were read at their extreme codes %0d and %0d times of 4",
              late_lanes[index], early_lanes[index], at_top, at_bottom));
        check_sums($sformatf("with lanes %0d and %0d at their extreme codes", late_lanes[index], early_lanes[index]));
      end
    endtask

    // RESETS
    task traffic_setup();
      power_up();
      stimulus = STIMULUS_TONE;
      plant_whole(skew_plant, 64);
      plant_whole(offset_plant, 64);
      busy_percent = 5;
      configure(4 + int'($urandom_range(4)), 31'($urandom), 5, 5);
      write_override(int'($urandom_range(12)), 1'b0, 1'b1, 0, 12);
      start_stream();
      clk_cycles(200 + int'($urandom_range(300)));
    endtask

    // The stream stops once the resend of the defaults has arrived. Software then writes the
    // configuration again, RUN last.
    task reprogram();
      settle();
      expect_stream(1'b0, 40);
      stream_off = 1'b1;
      clk_cycles(20);
      write_config(LATENCY, 32'(converter_latency));
      write_config(OFFSET_SHIFT, 32'h5);
      write_config(SKEW_SHIFT, 32'h5);
      stream_off = 1'b0;
      start_stream();
    endtask

    task first_access(bit apb_side);
      logic [31:0] data;
      bit error;
      if (apb_side) begin
        apb(APB_PLAIN, 1'b0, ACC_SKEW + 12'(4 * $urandom_range(12)), '0, '0);
        if (reply_error !== 1'b1) fail("accumulator read right after apb_rst_n ended without apb_pslverr");
        read_register(STATUS, data);
        if (data !== 32'h1)
          fail($sformatf("STATUS reads %08h while the resend of the defaults is in flight, expected 00000001", data));
        read_register(CTRL, data);
      end else begin
        read_accumulator(1'b1, int'($urandom_range(12)), data, error);
        status_after_clk_reset();
        read_register(CTRL, data);
      end
    endtask

    // Back-to-back accumulator reads from the release of apb_rst_n on. Each read is judged against
    // the end of the resend when it returns OKAY.
    task poll_accumulators();
      logic [31:0] data;
      bit error;
      int reads;
      reads = 0;
      do begin
        read_accumulator(int'($urandom_range(1)) == 1, int'($urandom_range(12)), data, error);
        reads++;
      end while (error && reads < 60);
      if (error) fail("accumulator reads still ended with apb_pslverr long after the APB reset");
    endtask

    task measure_transfer(output int clk_length, output int apb_length);
      int start;
      real start_time;
      @(negedge apb_clk);
      start = cycle;
      start_time = $realtime;
      write_config(SEED, 32'($urandom) & 32'h7FFF_FFFF);
      clk_length = cycle - start;
      apb_length = int'(($realtime - start_time) / apb_period);
    endtask

    task reset_clk();
      int clk_length;
      int apb_length;
      logic [31:0] data;
      bit error;
      traffic_setup();

      // mid-traffic from a random point
      repeat (4) begin
        clk_cycles(100 + int'($urandom_range(400)));
        clk_point();
        pulse_clk_reset();
        first_access(1'b0);
        settle();
        expect_stream(1'b1, 60);
        read_every_accumulator();
      end
      check_sums("after clk resets");

      // each cycle of a transfer
      measure_transfer(clk_length, apb_length);
      $display("a configuration transfer takes %0d clk cycles", clk_length);
      for (int offset = 0; offset <= clk_length; offset++) begin
        fork
          write_register(SEED, 32'($urandom) & 32'h7FFF_FFFF);
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b0);
            clk_cycles(offset);
            clk_point();
            pulse_clk_reset();
          end
        join
        settle();
        expect_stream(1'b1, 60);
        clk_cycles(20 + int'($urandom_range(20)));
      end

      // each cycle of a read
      for (int offset = 0; offset <= clk_length; offset++) begin
        fork
          read_accumulator(int'($urandom_range(1)) == 1, int'($urandom_range(12)), data, error);
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b0);
            clk_cycles(offset);
            clk_point();
            pulse_clk_reset();
          end
        join
        settle();
        expect_stream(1'b1, 60);
        clk_cycles(10 + int'($urandom_range(20)));
      end
      read_every_accumulator();
    endtask

    task apb_reset_once(bit both);
      if (both) pulse_both_resets();
      else pulse_apb_reset();
    endtask

    task reset_apb(bit both);
      int clk_length;
      int apb_length;
      logic [31:0] data;
      bit error;
      traffic_setup();

      // mid-traffic from a random point
      repeat (3) begin
        clk_cycles(100 + int'($urandom_range(400)));
        apb_point();
        apb_reset_once(both);
        first_access(1'b1);
        reprogram();
        read_every_accumulator();
      end

      // Reads from the release on. A fresh seed makes the resend's load show on sel_phase, so that
      // the end of the resend is bounded from the design's own load edge.
      repeat (3) begin
        clk_cycles(100 + int'($urandom_range(400)));
        write_config(SEED, {1'b0, fresh_seed()});
        apb_point();
        apb_reset_once(both);
        poll_accumulators();
        reprogram();
      end

      // A read and a write whose setup phase precedes apb_rst_n. With one wait state, a reset
      // after the first or second edge of the access comes before the end of the transfer.
      for (int delay = 0; delay < 4; delay++) begin
        fork
          begin
            read_register(CTRL, data);
            if (delay < 2 && !reply_fresh) fail("a CTRL read set up before apb_rst_n ended before it");
          end
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b0);
            apb_cycles(delay);
            apb_point();
            apb_reset_once(both);
          end
        join
        settle();
        fork
          begin
            write_register(LATENCY, 32'(converter_latency));
            if (delay < 2 && !reply_fresh) fail("a LATENCY write set up before apb_rst_n ended before it");
          end
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b0);
            apb_cycles(delay);
            apb_point();
            apb_reset_once(both);
          end
        join
        settle();
        read_register(LATENCY, data);
        reprogram();
      end

      // apb_rst_n as the resend after a clk reset starts, with a SKEW_SHIFT write held on the bus
      if (!both)
        for (int offset = 0; offset < 5; offset++) begin
          write_config(SEED, 32'($urandom) & 32'h7FFF_FFFF);
          aim_apb_edge(offset + 3);
          #(0.1 * apb_period);
          pulse_clk_reset();
          apb_cycles(offset + 1);
          fork
            write_register(SKEW_SHIFT, 32'hC);
            begin
              wait (apb_psel === 1'b1 && apb_penable === 1'b0);
              apb_point();
              pulse_apb_reset(6);
            end
          join
          reprogram();
          for (int lane = 0; lane < LANES; lane++) read_accumulator(1'b1, lane, data, error);
        end

      // transfer and read sweeps
      measure_transfer(clk_length, apb_length);
      $display("a configuration transfer takes %0d apb_clk cycles", apb_length);
      for (int offset = 0; offset <= apb_length; offset++) begin
        fork
          write_register(SEED, 32'($urandom) & 32'h7FFF_FFFF);
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b0);
            apb_cycles(offset);
            apb_point();
            apb_reset_once(both);
          end
        join
        reprogram();
        clk_cycles(10 + int'($urandom_range(20)));
      end
      for (int offset = 0; offset <= apb_length; offset++) begin
        fork
          read_accumulator(int'($urandom_range(1)) == 1, int'($urandom_range(12)), data, error);
          begin
            wait (apb_psel === 1'b1 && apb_penable === 1'b0);
            apb_cycles(offset);
            apb_point();
            apb_reset_once(both);
          end
        join
        reprogram();
        clk_cycles(10 + int'($urandom_range(20)));
      end
      read_every_accumulator();
    endtask

    // APB RESET ACROSS A TRANSFER OR A READ
    // Every field is kept away from its default. RUN is set with both enables clear and every lane
    // overridden, so neither a whole copy of this configuration nor the defaults allow an update. A
    // copy mixed from the two could, and would show in the accumulators.
    function logic [30:0] fresh_seed();
      logic [30:0] value;
      do value = 31'($urandom);
      while (value == 31'h2F6A5C31 || value == 31'h0 || value == image[2][30:0]);
      return value;
    endfunction

    function int nonzero(int span);
      int value;
      do value = int'($urandom_range(2 * span)) - span;
      while (value == 0);
      return value;
    endfunction

    // With RUN clear the writes follow each other without settling, because hypotheses that differ
    // only in when an invisible load was made merge at once.
    task write_distinct(logic [11:0] address, logic [31:0] data);
      if (image[0][0]) write_config(address, data);
      else write_register(address, data);
    endtask

    task program_distinct();
      write_distinct(SEED, {1'b0, fresh_seed()});
      write_distinct(LATENCY, 32'(converter_latency));
      write_distinct(OFFSET_SHIFT, 32'h5);
      write_distinct(SKEW_SHIFT, 32'h6);
      write_distinct(MIN_SLOPE, 32'h100 + 32'($urandom_range(3000)));
      for (int lane = 0; lane < LANES; lane++)
        write_distinct(OVERRIDE + 12'(4 * lane), {2'b11, 6'b0, 12'(nonzero(40)), 4'b0, 8'(nonzero(40))});
      stream_off = 1'b0;
      write_config(CTRL, 32'h1);
      expect_stream(1'b1, 200);
    endtask

    // Waits for the first access edge of the transfer on the bus, at which the slave raises its
    // request, then for the clk cycle given. Cycle -1 lies between that edge and the next clk edge.
    task reset_after_access(int offset);
      wait (apb_psel === 1'b1 && apb_penable === 1'b1);
      @(posedge apb_clk);
      if (offset < 0) #(0.01);
      else begin
        clk_cycles(offset);
        clk_point();
      end
      pulse_apb_reset();
    endtask

    // The resend, read-back of the defaults, then the configuration again and the stream back.
    task recover_distinct(int lane);
      logic [31:0] data;
      first_access(1'b1);
      settle();
      if (m_axis_tvalid !== 1'b0) fail("the stream runs after the resend of the defaults");
      read_register(SEED, data);
      read_register(LATENCY, data);
      read_register(OVERRIDE + 12'(4 * lane), data);
      program_distinct();
    endtask

    task reset_apb_transfer();
      logic [31:0] held[2][LANES];
      logic [31:0] data;
      bit error;
      real ratio;
      int transfer_window;
      int read_window;
      int cases;
      traffic_setup();
      program_distinct();
      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b0, lane, held[0][lane], error);
        read_accumulator(1'b1, lane, held[1][lane], error);
      end

      // The transfer window runs until the APB side has seen the acknowledge and dropped the
      // request, the read window over all four phases of the read handshake. Each crossing takes two
      // or three edges of the receiving clock.
      ratio = apb_period * APB_STRETCH / clk_period;
      transfer_window = 4 + int'($ceil(2.5 * ratio));
      read_window = 6 + int'($ceil(5.0 * ratio));
      $display("apb_rst_n in clk cycles -1 to %0d of a transfer and -1 to %0d of a read", transfer_window,
          read_window);
      cases = 0;
      for (int offset = -1; offset <= transfer_window; offset++) begin
        fork
          write_register(SEED, {1'b0, fresh_seed()});
          reset_after_access(offset);
        join
        recover_distinct(cases % LANES);
        cases++;
      end
      for (int offset = -1; offset <= read_window; offset++) begin
        fork
          read_accumulator(int'($urandom_range(1)) == 1, int'($urandom_range(12)), data, error);
          reset_after_access(offset);
        join
        recover_distinct(cases % LANES);
        cases++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b0, lane, data, error);
        if (error || data !== held[0][lane])
          fail($sformatf("ACC_OFFSET%0d moved from %08h to %08h with no update allowed", lane, held[0][lane], data));
        read_accumulator(1'b1, lane, data, error);
        if (error || data !== held[1][lane])
          fail($sformatf("ACC_SKEW%0d moved from %08h to %08h with no update allowed", lane, held[1][lane], data));
      end
    endtask

    // RESETS AT MINIMUM LENGTH
    // Each reset alone and both together at a random point in the traffic. Before the APB reset and
    // before both, every register is away from its default, and the updates have moved the
    // accumulators away from their reset values.
    task reset_minimum();
      traffic_setup();
      repeat (2) begin
        clk_cycles(100 + int'($urandom_range(400)));
        clk_point();
        pulse_clk_reset();
        check_after_reset(1'b1, 1'b0);

        clk_cycles(100 + int'($urandom_range(400)));
        program_distinct();
        clk_cycles(int'($urandom_range(200)));
        apb_point();
        pulse_apb_reset();
        check_after_reset(1'b0, 1'b1);
        reprogram();

        clk_cycles(100 + int'($urandom_range(400)));
        program_distinct();
        clk_cycles(int'($urandom_range(200)));
        apb_point();
        pulse_both_resets();
        check_after_reset(1'b1, 1'b1);
        reprogram();
      end
    endtask

    // THE OTHER CLOCK STOPPED
    // apb_clk is stopped across a rst_n pulse and clk across an apb_rst_n pulse, both at their
    // minimum lengths. Each clock is stopped a little before the fall and starts again at a random
    // point after the release.
    task reset_clock_stop();
      traffic_setup();
      repeat (3) begin
        clk_cycles(100 + int'($urandom_range(400)));
        stop_clock(1'b1);
        clk_cycles(1 + int'($urandom_range(8)));
        clk_point();
        pulse_clk_reset();
        clk_cycles(int'($urandom_range(12)));
        start_clock(1'b1);
        check_after_reset(1'b1, 1'b0);

        clk_cycles(100 + int'($urandom_range(400)));
        program_distinct();
        clk_cycles(int'($urandom_range(200)));
        stop_clock(1'b0);
        #(apb_period * real'($urandom_range(1000)) / 500.0);
        apb_point();
        pulse_apb_reset();
        #(apb_period * real'($urandom_range(1000)) / 250.0);
        start_clock(1'b0);
        check_after_reset(1'b0, 1'b1);
        reprogram();
      end
    endtask

    // BUSY LANES AND SEEDS
    task busy_seed();
      power_up();
      plant_none();
      stimulus = STIMULUS_TONE;
      configure(1 + int'($urandom_range(7)), 31'($urandom), 8, 8);
      start_stream();
      stimulus_margin = 3;
      stimulus_from = cycle;
      busy_percent = 30;
      clk_cycles(1500);
      busy_held = '1;
      clk_cycles(500);
      busy_held = '0;
      busy_percent = 90;
      clk_cycles(500);
      busy_held = 13'h0AAA;
      busy_percent = 50;
      clk_cycles(500);
      busy_held = '0;

      // zero and repeated seeds
      busy_percent = 10;
      write_config(SEED, 32'h0);
      clk_cycles(200);
      write_config(SEED, 32'h0);
      clk_cycles(100);
      write_config(SEED, 32'h1);
      clk_cycles(100);
      write_config(SEED, 32'h7FFF_FFFF);
      clk_cycles(200);

      // busy lane at release
      stimulus_margin = 0;
      busy_held = 13'h1000;
      clk_point();
      pulse_clk_reset();
      settle();
      expect_stream(1'b1, 60);
      clk_cycles(100);
      busy_held = '0;
      stimulus_from = cycle + 30;
      stimulus_margin = 3;
      clk_cycles(100);
      stimulus_margin = 0;
      if (stimulus_words < 3000) fail($sformatf("only %0d words checked against the stimulus", stimulus_words));
    endtask

    // LATENCY
    // Counts the run of invalid words that a latency change leaves. The words between the
    // converter's change and the load are valid but mix two latencies, so the updates are paused
    // to keep the coefficients where they are.
    task change_latency(int latency);
      int gap;
      int waited;
      stimulus_margin = 0;
      write_config(CTRL, 32'h1);
      converter_latency = latency;
      write_register(LATENCY, 32'(latency));
      waited = 0;
      while (m_axis_tvalid === 1'b1 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      gap = 0;
      while (m_axis_tvalid !== 1'b1 && gap < 200) begin
        @(negedge clk);
        gap++;
      end
      if (gap != 11) fail($sformatf("latency change to %0d left %0d invalid words, expected 11", latency, gap));
      stimulus_from = cycle;
      stimulus_margin = 3;
      settle();
      write_config(CTRL, 32'h7);
      clk_cycles(150);
    endtask

    task latency();
      int low;
      power_up();
      plant_none();
      stimulus = STIMULUS_TONE;
      busy_percent = 5;
      configure(3, 31'($urandom), 8, 8);
      start_stream();
      stimulus_margin = 3;
      stimulus_from = cycle;
      clk_cycles(100);
      change_latency(7);
      change_latency(1);
      change_latency(8);
      change_latency(2);
      change_latency(5);
      change_latency(4);
      change_latency(6);
      change_latency(3);

      // latency already in force
      write_config(LATENCY, 32'h3);
      low = 0;
      repeat (150) begin
        @(negedge clk);
        if (m_axis_tvalid !== 1'b1) low++;
      end
      if (low != 0) fail($sformatf("rewriting the latency in force left %0d invalid words", low));

      // RUN cleared and set
      write_config(CTRL, 32'h6);
      expect_stream(1'b0, 40);
      clk_cycles(50);
      write_config(CTRL, 32'h7);
      expect_stream(1'b1, 60);
      clk_cycles(100);
      stimulus_margin = 0;
    endtask

    // APB
    // Every RW register against the image, so that a write reaching another register is seen.
    task read_registers();
      logic [31:0] data;
      for (int index = 0; index < 7; index++) read_register(12'(4 * index), data);
      for (int lane = 0; lane < LANES; lane++) read_register(OVERRIDE + 12'(4 * lane), data);
    endtask

    task apb_rules();
      logic [31:0] data;
      bit error;
      logic [11:0] unmapped[12] = '{12'h01C, 12'h020, 12'h03C, 12'h074, 12'h07C, 12'h0B4, 12'h0BC, 12'h0F4,
                                    12'h0FC, 12'h100, 12'h800, 12'hFFC};
      int lane;
      power_up();
      plant_none();

      // reset values
      for (int index = 0; index < 7; index++) read_register(12'(4 * index), data);
      read_register(STATUS, data);
      if (data !== 32'h2) fail($sformatf("STATUS reads %08h when configured and idle, expected 00000002", data));
      for (lane = 0; lane < LANES; lane++) begin
        read_register(OVERRIDE + 12'(4 * lane), data);
        read_accumulator(1'b0, lane, data, error);
        if (data !== 32'h800) fail($sformatf("ACC_OFFSET%0d resets to %08h", lane, data));
        read_accumulator(1'b1, lane, data, error);
        if (data !== 32'h8000) fail($sformatf("ACC_SKEW%0d resets to %08h", lane, data));
      end

      // unused and low address bits
      write_config(SEED, 32'hFFFF_FFFF);
      read_register(SEED, data);
      write_config(MIN_SLOPE, 32'hFFFF_FFFF);
      read_register(MIN_SLOPE + 12'h3, data);
      write_config(CTRL, 32'hFFFF_FFF8);
      read_register(CTRL, data);
      write_config(OVERRIDE + 12'(4 * 5), 32'hFFFF_FFFF);
      read_register(OVERRIDE + 12'(4 * 5), data);
      write_config(OVERRIDE + 12'(4 * 5) + 12'h1, 32'h0);
      read_register(OVERRIDE + 12'(4 * 5), data);
      write_config(LATENCY + 12'h2, 32'h18);
      read_register(LATENCY, data);
      write_config(CTRL, 32'h6);
      write_config(MIN_SLOPE, 32'h10);
      write_config(SEED, 32'h1234_5678);
      read_registers();

      // errors
      write_register(LATENCY, 32'h0);
      write_register(LATENCY, 32'h10);
      write_register(LATENCY, 32'h9);
      write_register(LATENCY, 32'hF);
      read_register(LATENCY, data);
      foreach (unmapped[index]) begin
        read_register(unmapped[index], data);
        write_register(unmapped[index], 32'hFFFF_FFFF);
      end
      for (int strobe = 0; strobe < 15; strobe++) begin
        write_register(SKEW_SHIFT, 32'h3, 4'(strobe));
        write_register(OVERRIDE, 32'hC000_0000, 4'(strobe));
      end
      write_register(STATUS, 32'h0);
      write_register(ACC_OFFSET, 32'h0);
      write_register(ACC_SKEW + 12'(4 * 12), 32'h0);
      read_registers();

      // collisions with a transfer
      stimulus = STIMULUS_TONE;
      plant_whole(skew_plant, 32);
      plant_whole(offset_plant, 48);
      configure(4, 31'($urandom), 6, 6);
      start_stream();
      clk_cycles(300);
      repeat (4) begin
        write_register(OVERRIDE + 12'(4 * $urandom_range(12)), {2'b11, 6'b0, 12'($urandom), 4'b0, 8'($urandom)});
        write_register(OVERRIDE + 12'(4 * 2), {2'b01, 22'b0, 8'($urandom)});
        if (reply_waits < 2) fail($sformatf("write during a transfer took %0d wait states, expected more", reply_waits));
        read_register(STATUS, data);
        if (data !== 32'h3) fail($sformatf("STATUS reads %08h right after a write, expected 00000003", data));
        read_accumulator(1'b1, int'($urandom_range(12)), data, error);
        if (error) fail("accumulator read during a configuration transfer ended with apb_pslverr");
        settle();
        clk_cycles(50);
        for (lane = 0; lane < LANES; lane++)
          if (image[16 + lane] != 0) write_config(OVERRIDE + 12'(4 * lane), 32'h0);
      end

      // overrides meeting updates
      for (int write = 0; write < 40; write++) begin
        lane = int'($urandom_range(12));
        write_override(lane, $urandom_range(1) == 1, $urandom_range(1) == 1, int'($urandom_range(200)) - 100,
            int'($urandom_range(100)) - 50);
        read_accumulator(1'b0, lane, data, error);
        read_accumulator(1'b1, lane, data, error);
        write_config(OVERRIDE + 12'(4 * lane), 32'h0);
        clk_cycles(int'($urandom_range(20)));
      end
      read_registers();
      if (models[0].collisions == 0) fail("no override load met an estimator update of its lane");
      $display("%0d override loads met an estimator update of their lane", models[0].collisions);
    endtask

    // OFFSET RANGE
    // A flat input with one lane far below the others, then, after a clk reset, one lane far above.
    // Every other lane is busy, so the far lane is the spare in every cycle and its offset
    // coefficient moves by almost one code per cycle until it reaches its extreme code. It is then
    // pushed further out by every update, which must be skipped. Skew updates are off, because the
    // unsettled offsets make the derivative large.
    task hold_offset_extreme(int lane, int code);
      real coefficient;
      bit error;
      clk_cycles(3000);
      repeat (3) begin
        read_coefficient(1'b0, lane, coefficient, error);
        if (error || coefficient != real'(code))
          fail($sformatf("lane %0d planted beyond the offset range has offset coefficient %0.0f, expected %0d", lane,
              coefficient, code));
        clk_cycles(400);
      end
      check_sums($sformatf("with lane %0d at offset code %0d", lane, code));
    endtask

    task offset_range();
      power_up();
      plant_none();
      stimulus = STIMULUS_FLAT;
      level = 0.0;
      noisy = 1'b1;
      configure(1 + int'($urandom_range(7)), 31'($urandom), 4, 8);

      // lane 2 at the bottom
      foreach (offset_plant[lane]) offset_plant[lane] = lane == 2 ? -2200.0 : 300.0;
      busy_held = ~13'(1 << 2);
      write_config(CTRL, 32'h3);
      expect_stream(1'b1, 200);
      hold_offset_extreme(2, -2048);

      // lane 10 at the top, from the reset values
      foreach (offset_plant[lane]) offset_plant[lane] = lane == 10 ? 2200.0 : -300.0;
      busy_held = ~13'(1 << 10);
      clk_point();
      pulse_clk_reset();
      settle();
      expect_stream(1'b1, 60);
      hold_offset_extreme(10, 2047);
      busy_held = '0;
    endtask

    // FLAT INPUT
    task flat_noise();
      logic [31:0] held[LANES];
      logic [31:0] data;
      real coefficient;
      real difference;
      bit error;
      bit moved;
      int changed;
      power_up();
      stimulus = STIMULUS_TONE;
      plant_whole(skew_plant, 48);
      plant_whole(offset_plant, 48);
      configure(1 + int'($urandom_range(7)), 31'($urandom), 5, 5);
      start_stream();
      clk_cycles(3000);
      expect_converged(1'b1, "before the flat input");

      // Flat input with lane noise for a long stretch. The step from the tone moves the skews once,
      // after that the noise keeps |D| far below 256 * MIN_SLOPE and no skew update is made.
      stimulus = STIMULUS_FLAT;
      level = 100.0;
      noisy = 1'b1;
      clk_cycles(100);
      for (int lane = 0; lane < LANES; lane++) read_accumulator(1'b1, lane, held[lane], error);
      changed = 0;
      repeat (6) begin
        clk_cycles(5000);
        for (int lane = 0; lane < LANES; lane++) begin
          read_accumulator(1'b1, lane, data, error);
          if (data !== held[lane]) changed++;
          coefficient = real'($signed(data[23:16]));
          difference = coefficient - target(1'b1, lane);
          if (difference > 1.0 || difference < -1.0)
            fail($sformatf("skew coefficient of lane %0d drifted to %0.0f on a flat input, plant less mean %0.2f",
                lane, coefficient, target(1'b1, lane)));
        end
      end
      if (changed != 0) fail($sformatf("%0d skew accumulator reads of 78 moved on the flat input", changed));
      expect_converged(1'b0, "on the flat input");

      // MIN_SLOPE 0 on noise
      write_config(MIN_SLOPE, 32'h0);
      clk_cycles(1000);
      moved = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b1, lane, data, error);
        if (data !== held[lane]) moved = 1'b1;
      end
      if (!moved) fail("with MIN_SLOPE 0 no skew accumulator moved on a noisy input");

      // MIN_SLOPE at its top
      stimulus = STIMULUS_TONE;
      noisy = 1'b0;
      write_config(MIN_SLOPE, 32'hFFF);
      for (int lane = 0; lane < LANES; lane++) read_accumulator(1'b1, lane, held[lane], error);
      clk_cycles(1000);
      for (int lane = 0; lane < LANES; lane++) begin
        read_accumulator(1'b1, lane, data, error);
        if (data !== held[lane]) fail($sformatf("skew accumulator of lane %0d moved under MIN_SLOPE 4095", lane));
      end
    endtask
  endclass

  // RAMP OUTPUT CHECK
  // On a ramp of odd codes and slope 2 every output is X - C * 2 / 256 with the window wholly on
  // the ramp, so the expected output is the input plus ramp_shift.

  always @(negedge clk)
    if (ramp_check && m_axis_tvalid === 1'b1) begin
      int sampled;
      longint instant;
      int value;
      int seen;
      sampled = sampled_cycle[ring64(cycle - 12)];
      for (int slot = 0; slot < SLOTS; slot++) begin
        instant = 12 * longint'(sampled) + longint'(slot);
        if (instant >= 2 && (instant - 2) / 2000 == (instant + 2) / 2000) begin
          value = ramp_code(instant);
          seen = int'($signed(m_axis_tdata[14*slot +: 14]));
          if (seen != value + ramp_shift)
            fail($sformatf("ramp of slope %0d, coefficient %0d: slot %0d input %0d gave %0d, expected %0d",
                ramp_slope, ramp_coefficient, slot, value, seen, value + ramp_shift));
          ramp_outputs++;
          if (value == 1 && ramp_slope == 2) tie_cases++;
        end
      end
    end

  // FIGURES

  always @(negedge clk) begin
    if (count_from >= 0 && cycle >= count_from && m_axis_tvalid === 1'b1) valid_words++;
    if (marker_cycle >= 0 && latency_seen < 0 && cycle > marker_cycle && m_axis_tvalid === 1'b1) begin
      bit marked;
      marked = 1'b1;
      for (int slot = 2; slot <= 9; slot++)
        if ($signed(m_axis_tdata[14*slot +: 14]) < 1900) marked = 1'b0;
      if (marked) latency_seen = cycle - marker_cycle;
    end
  end

  // MAIN
  tisc_runs runs;
  string names[$];
  string part;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8888;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = clk_period < 2.0 ? 5.0 : 20.0;
    random_start = $test$plusargs("random_start");
    void'($urandom(seed));
    image_defaults();
    foreach (skew_plant[lane]) begin
      skew_plant[lane] = 0.0;
      offset_plant[lane] = 0.0;
    end
    foreach (sel_seen[index]) sel_seen[index] = encode_word(12, 0, 0);
    foreach (sampled_cycle[index]) sampled_cycle[index] = 0;
    $display("test %s, seed %0d, clk %0.4f ns, apb_clk %0.4f ns", test, seed, clk_period, apb_period);
    #0.1;
    if (random_start) begin
      $display("random start state: %0d of 52 sel_phase, %0d of 168 m_axis_tdata and %0d of 32 apb_prdata bits set",
          $countones(sel_phase), $countones(m_axis_tdata), $countones(apb_prdata));
      clk_side_known = 1'b0;
      apb_side_known = 1'b0;
    end else begin
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end
    fork
      run_clock();
      run_apb_clock();
    join_none

    // Watchdogs are about one and a half times the longest run seen, in clk cycles. Names joined
    // by commas run one after another in this simulation.
    runs = new();
    names.delete();
    part = "";
    foreach (test[index])
      if (test[index] == ",") begin
        names.push_back(part);
        part = "";
      end else begin
        part = {part, test[index]};
      end
    names.push_back(part);
    foreach (names[index]) begin
      if (index > 0) runs.restart();
      case (names[index])
        "workload": begin watchdog_cycles = cycle + 50000; runs.workload(); end
        "rounding": begin watchdog_cycles = cycle + 10000; runs.rounding(); end
        "ramp_sign": begin watchdog_cycles = cycle + 15000; runs.ramp_sign(); end
        "override": begin watchdog_cycles = cycle + 48000; runs.override_release(); end
        "reset_clk": begin watchdog_cycles = cycle + 45000; runs.reset_clk(); end
        "reset_apb": begin watchdog_cycles = cycle + 60000; runs.reset_apb(1'b0); end
        "reset_both": begin watchdog_cycles = cycle + 35000; runs.reset_apb(1'b1); end
        "reset_apb_transfer": begin watchdog_cycles = cycle + 90000; runs.reset_apb_transfer(); end
        "reset_minimum": begin watchdog_cycles = cycle + 40000; runs.reset_minimum(); end
        "reset_clock_stop": begin watchdog_cycles = cycle + 40000; runs.reset_clock_stop(); end
        "busy_seed": begin watchdog_cycles = cycle + 10000; runs.busy_seed(); end
        "latency": begin watchdog_cycles = cycle + 12000; runs.latency(); end
        "apb": begin watchdog_cycles = cycle + 25000; runs.apb_rules(); end
        "flat_noise": begin watchdog_cycles = cycle + 60000; runs.flat_noise(); end
        "offset_range": begin watchdog_cycles = cycle + 17000; runs.offset_range(); end
        default: fail({"unknown test ", names[index]});
      endcase
    end

    runs.clk_cycles(20);
    $display("compared %0d valid words in %0d cycles, %0d APB transfers, at most %0d hypotheses open",
        compared_words, cycle, transfers, peak_models);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
