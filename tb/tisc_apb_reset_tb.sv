`timescale 1ns/1ps
module tisc_apb_reset_tb;
  import tisc_reference::*;

  localparam int HISTORY = 65536;         // recorded clk cycles
  localparam real CLK_MARGIN = 0.05;      // ns from any clk edge
  localparam real APB_MARGIN = 0.02;      // ns from any apb_clk edge
  localparam int APB_WAIT_LIMIT = 400;
  localparam int POLL_LIMIT = 400;
  localparam int SHOWN_ERRORS = 30;
  localparam int MATCHED_WORDS = 300;     // sel_phase words compared after the alignment
  localparam longint STEP = 4095;         // largest offset increment

  // ADDRESSES
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SEED = 12'h008;
  localparam logic [11:0] LATENCY = 12'h00C;
  localparam logic [11:0] ACC_OFFSET = 12'h080;
  localparam logic [11:0] ACC_SKEW = 12'h0C0;

  localparam logic [31:0] RUN_OFFSET = 32'h3;
  localparam logic [31:0] RUN_BOTH = 32'h7;
  localparam logic [30:0] SEED_DEFAULT = 31'h2F6A5C31;
  localparam logic [30:0] SEED_FIRST = 31'h11111111;
  localparam logic [30:0] SEED_SECOND = 31'h22222222;
  localparam int HIGH_LANE = 5;
  localparam int CONVERTER_LATENCY = 3;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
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
  logic [3:0] apb_pstrb = 4'hF;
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
  string test = "tvalid_edges";
  int seed = 1;
  real clk_period = 0.8888;
  real apb_period = 5.0;
  real watchdog_ns = 0.0;
  int errors = 0;
  int edge_count = 0;                     // rising clk edges

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, edge_count, message);
    if (errors == SHOWN_ERRORS)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // CLOCKS
  // Edges are placed on an absolute grid so that rounding to the time step never accumulates. A
  // stopped clk finishes its high phase and starts again with a rising edge at once, on a new grid.
  bit clk_enable = 1'b1;
  real clk_origin = 0.0;
  real apb_origin = 0.0;

  task automatic run_clock();
    longint half_index;
    clk_origin = $realtime;
    half_index = 0;
    forever begin
      clk = 1'b1;
      half_index++;
      #(clk_origin + real'(half_index) * clk_period / 2.0 - $realtime);
      clk = 1'b0;
      half_index++;
      #(clk_origin + real'(half_index) * clk_period / 2.0 - $realtime);
      if (!clk_enable) begin
        wait (clk_enable);
        clk_origin = $realtime;
        half_index = 0;
      end
    end
  endtask

  task automatic run_apb_clock();
    longint half_index;
    apb_origin = 0.318309886 * apb_period;
    #(apb_origin);
    half_index = 0;
    forever begin
      apb_clk = ~apb_clk;
      half_index++;
      #(apb_origin + real'(half_index) * apb_period / 2.0 - $realtime);
    end
  endtask

  // delay that takes the point margin past the nearest edge of the grid, or 0
  function automatic real clearance(real when, real origin, real half, real margin);
    real phase;
    phase = when - origin;
    phase -= half * $floor(phase / half);
    if (phase < margin) return margin - phase + 0.001;
    if (half - phase < margin) return half - phase + margin + 0.001;
    return 0.0;
  endfunction

  function automatic bit clear_at(real when);
    if ((clk_enable || clk) && clearance(when, clk_origin, clk_period / 2.0, CLK_MARGIN) > 0.0) return 1'b0;
    return clearance(when, apb_origin, apb_period / 2.0, APB_MARGIN) == 0.0;
  endfunction

  task automatic keep_clear();
    real step;
    repeat (16) begin
      step = 0.0;
      if (clk_enable || clk) step = clearance($realtime, clk_origin, clk_period / 2.0, CLK_MARGIN);
      if (step == 0.0) step = clearance($realtime, apb_origin, apb_period / 2.0, APB_MARGIN);
      if (step == 0.0) return;
      #(step);
    end
    fail("found no point clear of both clocks");
  endtask

  // count-th rising clk edge after the given time, on the running grid
  function automatic real rising_edge_after(real when, int count);
    real cycles;
    cycles = $floor((when - clk_origin) / clk_period + 1.0e-6) + real'(count);
    return clk_origin + cycles * clk_period;
  endfunction

  // RECORD
  // Entry k holds the outputs in the cycle after rising clk edge k. They are taken at the falling
  // edge, which a stopped clk still makes.
  real edge_time[HISTORY];
  logic [51:0] sel_word[HISTORY];
  bit word_valid[HISTORY];
  real last_rise = -1.0;

  always @(posedge clk) begin
    edge_count++;
    last_rise = $realtime;
    edge_time[edge_count % HISTORY] = $realtime;
  end

  always @(negedge clk) begin
    sel_word[edge_count % HISTORY] = sel_phase;
    word_valid[edge_count % HISTORY] = m_axis_tvalid === 1'b1;
  end

  // first rising clk edge after the given time
  function automatic int first_edge_after(real when);
    for (int back = 0; back < HISTORY - 1 && back < edge_count; back++)
      if (edge_time[(edge_count - back) % HISTORY] <= when) return edge_count - back + 1;
    return edge_count + 1;
  endfunction

  // STREAM CHECKS
  bit edge_check = 1'b0;                  // m_axis_tvalid may change only at a rising clk edge
  int stopped_from = -1;                  // the stream must stay stopped from this cycle on

  always @(m_axis_tvalid)
    if (edge_check && ($realtime != last_rise || clk !== 1'b1))
      fail($sformatf("m_axis_tvalid changed to %b between clk edges, %0.3f ns after the last rising edge",
          m_axis_tvalid, $realtime - last_rise));

  always @(negedge clk)
    if (stopped_from >= 0 && edge_count >= stopped_from) begin
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b in cycle %0d, after the stream should have stopped", m_axis_tvalid,
            edge_count - stopped_from));
      if (m_axis_tdata !== '0)
        fail($sformatf("m_axis_tdata is %h while the stream is stopped", m_axis_tdata));
    end

  // APB
  // An access phase still waiting at the release of apb_rst_n would be served again, so the access is
  // dropped as soon as apb_rst_n is seen low.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int waits;
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        abandoned = 1'b1;
        break;
      end
    end
    if (!abandoned) begin
      read_data = apb_prdata;
      error = apb_pslverr === 1'b1;
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, data, unused, error, abandoned);
    if (error || abandoned) fail($sformatf("write of %08h to %03h failed", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, '0, data, error, abandoned);
    if (error || abandoned) fail($sformatf("read of %03h failed", address));
  endtask

  // STATUS
  real configured_time = 0.0;             // end of the first read of 0x2

  task automatic wait_configured(bit after_reset);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS, data);
      if (data === 32'h2) break;
      if (after_reset && data !== 32'h1)
        fail($sformatf("STATUS reads %08h after apb_rst_n, expected 00000001 until the resend is acknowledged", data));
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STATUS stayed %08h, the configuration transfer did not end", data));
        break;
      end
    end
    configured_time = $realtime;
  endtask

  task automatic write_config(logic [11:0] address, logic [31:0] data);
    write_register(address, data);
    wait_configured(1'b0);
  endtask

  task automatic start_stream(logic [31:0] control);
    write_config(LATENCY, 32'(CONVERTER_LATENCY));
    write_config(CTRL, control);
  endtask

  // ACCUMULATOR SUMS
  int moved = 0;                          // accumulators away from their reset values at the last check

  task automatic check_sums(output longint high_offset);
    logic [31:0] data;
    bit error;
    bit abandoned;
    longint offset_sum;
    longint skew_sum;
    offset_sum = 0;
    skew_sum = 0;
    high_offset = 0;
    moved = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      apb_access(1'b0, ACC_OFFSET + 12'(4 * lane), '0, data, error, abandoned);
      if (error || abandoned) fail($sformatf("read of ACC_OFFSET%0d failed", lane));
      offset_sum += longint'($signed(data));
      if (longint'($signed(data)) != OFFSET_INIT) moved++;
      if (lane == HIGH_LANE) high_offset = longint'($signed(data));
      apb_access(1'b0, ACC_SKEW + 12'(4 * lane), '0, data, error, abandoned);
      if (error || abandoned) fail($sformatf("read of ACC_SKEW%0d failed", lane));
      skew_sum += longint'($signed(data));
      if (longint'($signed(data)) != SKEW_INIT) moved++;
    end
    if (offset_sum != 13 * OFFSET_INIT)
      fail($sformatf("offset accumulators sum to %0h, expected %0h", offset_sum, 13 * OFFSET_INIT));
    if (skew_sum != 13 * SKEW_INIT)
      fail($sformatf("skew accumulators sum to %0h, expected %0h", skew_sum, 13 * SKEW_INIT));
  endtask

  // SELECTOR SEQUENCE
  // When the LFSR loads a seed at edge e, word m of its sequence is driven after edge e + 2 + m.
  logic [51:0] seed_words[MATCHED_WORDS + 64];

  function automatic void expect_seed(logic [30:0] value);
    logic [30:0] state;
    state = value == 0 ? 31'd1 : value;
    foreach (seed_words[index]) begin
      seed_words[index] = encode_word(pick_spare((int'(state[23:16]) * 13) >> 8, '0),
          (int'(state[15:8]) * 12) >> 8, (int'(state[7:0]) * 12) >> 8);
      state = lfsr_advance(state);
    end
  endfunction

  function automatic bit follows_seed(int first, int count);
    for (int index = 0; index < count; index++)
      if (sel_word[(first + index) % HISTORY] !== seed_words[index]) return 1'b0;
    return 1'b1;
  endfunction

  // lane shares its instant with another
  function automatic bit in_pair(logic [51:0] word, int lane);
    int count;
    count = 0;
    for (int other = 0; other < LANES; other++)
      if (word[4*other +: 4] == word[4*lane +: 4]) count++;
    return count == 2;
  endfunction

  // RESETS
  task automatic power_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    repeat (4) @(posedge clk);
    keep_clear();
    apb_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    keep_clear();
    rst_n = 1'b1;
    wait_configured(1'b1);
  endtask

  // random point low to high clk periods after start, between its rising clk edges first and last
  task automatic wait_for_point(real start, real low, real high, int first, int last);
    real when;
    real earliest;
    real latest;
    bit found;
    earliest = rising_edge_after(start, first) + CLK_MARGIN;
    latest = rising_edge_after(start, last) - CLK_MARGIN;
    found = 1'b0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      when = start + clk_period * (low + (high - low) * real'($urandom_range(10000)) / 10000.0);
      found = when > earliest && when < latest && when > $realtime && clear_at(when);
    end
    if (!found) begin
      fail($sformatf("no point %0.2f to %0.2f clk periods after the request that is clear of the clocks", low, high));
      when = (earliest + latest) / 2.0;
    end
    #(when - $realtime);
  endtask

  // TESTS
  // One lane is far above the others and all the others are busy, so it is the spare of every pair
  // and each update raises its offset accumulator by the largest step. The word driven after clk
  // edge k carries the samples taken under the word of cycle k - 12 - latency, and its update is
  // written at edge k + 2.
  task automatic tvalid_edges();
    int counted_from;
    int reset_cycle;
    int updates;
    int stopped_cycles;
    longint high_offset;
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++)
      lane_data[12*lane +: 12] = lane == HIGH_LANE ? 12'h7FF : 12'h800;
    lane_busy = ~(13'd1 << HIGH_LANE);
    power_up();
    edge_check = 1'b1;
    counted_from = edge_count;
    updates = 0;
    start_stream(RUN_OFFSET);
    stopped_cycles = 0;

    for (int round = 0; round < 6; round++) begin
      wait (m_axis_tvalid === 1'b1);
      repeat (40 + $urandom_range(160)) @(posedge clk);

      // assertion inside a clk cycle
      #(clk_period * (0.06 + 0.88 * real'($urandom_range(1000)) / 1000.0));
      keep_clear();
      if (!word_valid[(edge_count - 1) % HISTORY]) fail("the stream was not running before apb_rst_n");
      apb_rst_n = 1'b0;
      reset_cycle = edge_count;
      stopped_from = reset_cycle + 3;
      #(apb_period * (2.0 + 2.0 * real'($urandom_range(1000)) / 1000.0));
      keep_clear();
      apb_rst_n = 1'b1;
      wait_configured(1'b1);

      for (int after = 1; after <= 2; after++)
        if (!word_valid[(reset_cycle + after) % HISTORY])
          fail($sformatf("m_axis_tvalid was low after clk edge %0d of apb_rst_n", after));

      // updates up to the second edge
      for (int cycle = counted_from + 1; cycle <= reset_cycle; cycle++)
        if (word_valid[cycle % HISTORY] && in_pair(sel_word[(cycle - 12 - CONVERTER_LATENCY) % HISTORY], HIGH_LANE)) updates++;
      counted_from = reset_cycle + 2;

      check_sums(high_offset);
      if (high_offset != OFFSET_INIT + STEP * longint'(updates))
        fail($sformatf("ACC_OFFSET%0d is %0h, expected %0h after %0d updates; the difference is %0d steps",
            HIGH_LANE, high_offset, OFFSET_INIT + STEP * longint'(updates), updates,
            (high_offset - OFFSET_INIT - STEP * longint'(updates)) / STEP));
      read_register(CTRL, data);
      if (data !== 32'h6) fail($sformatf("CTRL reads %08h after apb_rst_n, expected 00000006", data));
      stopped_cycles += edge_count - stopped_from;
      stopped_from = -1;
      start_stream(RUN_OFFSET);
    end
    edge_check = 1'b0;
    $display("tvalid_edges: 6 resets, %0d updates of lane %0d counted, %0d stopped cycles checked",
        updates, HIGH_LANE, stopped_cycles);
  endtask

  // SEED write met by apb_rst_n and a clk stop
  real shortest_delay = 1.0e9;            // from the request to the assertion, clk periods
  real longest_delay = 0.0;

  task automatic reset_after_seed_write(real low, real high, int first, int last);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    real request_time;
    fork
      apb_access(1'b1, SEED, 32'(SEED_SECOND), unused, error, abandoned);
      begin
        @(posedge apb_pready);
        request_time = $realtime;
        wait_for_point(request_time, low, high, first, last);
        if (($realtime - request_time) / clk_period < shortest_delay) shortest_delay = ($realtime - request_time) / clk_period;
        if (($realtime - request_time) / clk_period > longest_delay) longest_delay = ($realtime - request_time) / clk_period;
        apb_rst_n = 1'b0;
        clk_enable = 1'b0;
      end
    join
  endtask

  task automatic restart_clock(output int restart_edge);
    keep_clear();
    restart_edge = edge_count + 1;
    clk_enable = 1'b1;
    wait (edge_count >= restart_edge);
  endtask

  real release_time = 0.0;
  int alignments[$];

  task automatic release_apb_reset();
    keep_clear();
    apb_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // The resend can be loaded no sooner than the fifth clk edge after the release, so the default
  // seed's first word can appear no sooner than two edges later.
  task automatic check_resend(int restart_edge, int window, bit continued);
    int fifth;
    int earliest;
    int aligned;
    int switch_cycle;
    wait (edge_count > restart_edge + window + MATCHED_WORDS + 2);
    fifth = first_edge_after(release_time) + 4;
    earliest = fifth + 2;
    if (configured_time < edge_time[fifth % HISTORY])
      fail("STATUS read 0x2 before the fifth clk edge after the release of apb_rst_n");

    if (continued) begin
      expect_seed(SEED_SECOND);
      switch_cycle = restart_edge + 1;
      while (switch_cycle < restart_edge + window && sel_word[switch_cycle % HISTORY] === seed_words[switch_cycle - restart_edge - 1])
        switch_cycle++;
      if (switch_cycle < earliest)
        fail($sformatf("sel_phase left the sequence of SEED %08h in cycle %0d after the restart with %h, before the resend could be loaded (cycle %0d)",
            SEED_SECOND, switch_cycle - restart_edge, sel_word[switch_cycle % HISTORY], earliest - restart_edge));
    end

    expect_seed(SEED_DEFAULT);
    aligned = -1;
    for (int cycle = restart_edge; cycle < restart_edge + window && aligned < 0; cycle++)
      if (follows_seed(cycle, MATCHED_WORDS)) aligned = cycle;
    if (aligned < 0) begin
      fail($sformatf("sel_phase does not follow SEED %08h within %0d cycles after clk restarts", SEED_DEFAULT, window));
    end else begin
      if (aligned < earliest)
        fail($sformatf("sel_phase follows SEED %08h from cycle %0d after the restart, before the resend could be loaded (cycle %0d)",
            SEED_DEFAULT, aligned - restart_edge, earliest - restart_edge));
      if (continued && aligned != switch_cycle)
        fail($sformatf("sel_phase left the sequence of SEED %08h in cycle %0d and follows SEED %08h from cycle %0d",
            SEED_SECOND, switch_cycle - restart_edge, SEED_DEFAULT, aligned - restart_edge));
      alignments.push_back(aligned - restart_edge);
    end
  endtask

  task automatic seed_rounds(bit copy_test);
    int restart_edge;
    int window;
    int gap;
    longint unused;
    for (int lane = 0; lane < LANES; lane++)
      lane_data[12*lane +: 12] = lane == HIGH_LANE ? 12'h600 : 12'h000;
    lane_busy = '0;
    window = 40 + int'($ceil(12.0 * apb_period / clk_period));
    power_up();

    for (int round = 0; round < 8; round++) begin
      write_config(SEED, 32'(SEED_FIRST));
      start_stream(RUN_BOTH);
      wait (m_axis_tvalid === 1'b1);
      repeat (20 + $urandom_range(40)) @(posedge clk);

      if (!copy_test) begin
        // request not yet loaded
        gap = 4 + round % 5;
        reset_after_seed_write(1.0, 2.25, 1, 3);
        #(3.0 * apb_period);
        release_apb_reset();
        fork
          wait_configured(1'b1);
          begin
            #(real'(gap) * apb_period);
            restart_clock(restart_edge);
            stopped_from = restart_edge + 2;
          end
        join
      end else if (round % 2 == 0) begin
        // loaded, clk back while apb_rst_n is low
        reset_after_seed_write(2.75, 3.5, 3, 4);
        #(3.0 * apb_period);
        restart_clock(restart_edge);
        stopped_from = restart_edge + 2;
        #(apb_period);
        release_apb_reset();
        wait_configured(1'b1);
      end else begin
        // loaded, clk back after the release
        reset_after_seed_write(2.75, 3.5, 3, 4);
        #(3.0 * apb_period);
        release_apb_reset();
        fork
          wait_configured(1'b1);
          begin
            #(apb_period * (0.2 + 3.8 * real'($urandom_range(1000)) / 1000.0));
            restart_clock(restart_edge);
            stopped_from = restart_edge + 2;
          end
        join
      end
      check_resend(restart_edge, window, copy_test);
      stopped_from = -1;
    end
    check_sums(unused);
    $write("%0s: 8 resets %0.2f to %0.2f clk periods after the request, default seed from cycle", test,
        shortest_delay, longest_delay);
    foreach (alignments[index]) $write(" %0d", alignments[index]);
    $display(" after the restart, %0d of 26 accumulators moved", moved);
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8888;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = clk_period < 2.0 ? 5.0 : 20.0;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.4f ns, apb_clk %0.4f ns", test, seed, clk_period, apb_period);
    fork
      run_clock();
      run_apb_clock();
    join_none
    watchdog_ns = 3000.0 * (clk_period + apb_period);

    case (test)
      "tvalid_edges": tvalid_edges();
      "resend_after_stop": seed_rounds(1'b0);
      "copy_in_reset": seed_rounds(1'b1);
      default: fail({"unknown test ", test});
    endcase

    repeat (20) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
