// Configuration copy on clk, loaded as a whole from the APB registers.
module tisc_config_copy
  import tisc_pkg::*;
(
  input  logic clk,
  input  logic clk_rst_sync_n,
  input  logic apb_rst_clk_sync_n,          // apb_rst_n, released on clk
  input  logic scan_en,

  input  logic config_request,
  output logic config_acknowledge,
  output logic configured,
  input  logic reg_run,
  input  logic reg_offset_en,
  input  logic reg_skew_en,
  input  logic [3:0] reg_latency,
  input  logic [3:0] reg_offset_shift,
  input  logic [3:0] reg_skew_shift,
  input  logic [11:0] reg_min_slope,
  input  logic [30:0] reg_seed,
  input  logic [LANES-1:0] reg_offset_ovr,
  input  logic [LANES-1:0] reg_skew_ovr,
  input  logic [LANES*OFFSET_W-1:0] reg_offset_value,
  input  logic [LANES*SKEW_W-1:0] reg_skew_value,

  output logic cfg_run,
  output logic cfg_offset_en,
  output logic cfg_skew_en,
  output logic [3:0] cfg_latency,
  output logic [3:0] cfg_offset_shift,
  output logic [3:0] cfg_skew_shift,
  output logic [11:0] cfg_min_slope,
  output logic [30:0] cfg_seed,
  output logic cfg_seed_load,
  output logic [LANES-1:0] cfg_offset_ovr,
  output logic [LANES-1:0] cfg_skew_ovr,
  output logic [LANES*OFFSET_W-1:0] cfg_offset_value,
  output logic [LANES*SKEW_W-1:0] cfg_skew_value,
  output logic stream_enable,
  output logic config_held
);

  localparam logic RUN_INIT = 1'b0;
  localparam logic OFFSET_EN_INIT = 1'b1;
  localparam logic SKEW_EN_INIT = 1'b1;
  localparam logic [3:0] SETTLE_INIT = 4'(SETTLE_CYCLES);

  // REGION RESET
  (* keep *) logic region_reset;

  always_ff @(posedge clk) begin
    region_reset <= ~clk_rst_sync_n;
  end

  // APB RESET VIEWS
  // The reset synchronizer's output falls as soon as apb_rst_n is asserted. It only blocks loads and
  // holds the acknowledge, so that nothing is loaded from APB registers that may be resetting. The
  // stream and the updates see the reset through a second synchronizer, so that they change only at
  // clk edges. Loads stay blocked until that one releases too, so that the load of the resend always
  // clears the hold.
  logic apb_reset_sync_n;
  logic loads_blocked;

  tisc_sync u_apb_reset_sync (
    .clk(clk),
    .d(apb_rst_clk_sync_n),
    .q(apb_reset_sync_n)
  );

  assign loads_blocked = !apb_rst_clk_sync_n || !apb_reset_sync_n;

  // HANDSHAKE
  logic request_sync;
  logic load;

  tisc_sync u_request_sync (
    .clk(clk),
    .d(config_request),
    .q(request_sync)
  );

  // The acknowledge follows the request through a clk reset, so that a request held across it is
  // answered once and never loads stale data afterwards. It holds while loads are blocked for
  // apb_rst_n, so that a request that met the reset, and the resend merged with it, is loaded
  // before it is acknowledged.
  always_ff @(posedge clk) begin
    if (!loads_blocked) begin
      config_acknowledge <= request_sync;
    end
  end

  always_comb begin
    load = 1'b0;
    if (request_sync && !config_acknowledge && !region_reset && !loads_blocked) begin
      load = 1'b1;
    end
  end

  // APB RESET HOLD
  // From the synchronized assertion until the resend is loaded, the stream and the updates are held
  // off. A load that the assertion meets at its first clk edge can mix the previous configuration
  // with the transfer in flight, and the hold keeps any word formed under such a copy from leaving.
  logic apb_reset_hold;

  always_ff @(posedge clk) begin
    if (region_reset) begin
      apb_reset_hold <= 1'b0;
    end else if (!apb_reset_sync_n) begin
      apb_reset_hold <= 1'b1;
    end else if (load) begin
      apb_reset_hold <= 1'b0;
    end
  end

  assign config_held = apb_reset_hold || !apb_reset_sync_n;

  // COPY
  logic copy_clk;
  logic mode_changed;                       // previous load changed LATENCY or RUN

  tisc_clock_gate u_copy_gate (
    .clk(clk),
    .enable(load || region_reset),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (region_reset) begin
      cfg_run <= RUN_INIT;
      cfg_offset_en <= OFFSET_EN_INIT;
      cfg_skew_en <= SKEW_EN_INIT;
      cfg_seed <= SEED_INIT;
      cfg_latency <= LATENCY_INIT;
      cfg_offset_shift <= OFFSET_SHIFT_INIT;
      cfg_skew_shift <= SKEW_SHIFT_INIT;
      cfg_min_slope <= MIN_SLOPE_INIT;
      cfg_offset_ovr <= '0;
      cfg_skew_ovr <= '0;
      cfg_offset_value <= '0;
      cfg_skew_value <= '0;
    end else begin
      cfg_run <= reg_run;
      cfg_offset_en <= reg_offset_en;
      cfg_skew_en <= reg_skew_en;
      cfg_seed <= reg_seed;
      cfg_latency <= reg_latency;
      cfg_offset_shift <= reg_offset_shift;
      cfg_skew_shift <= reg_skew_shift;
      cfg_min_slope <= reg_min_slope;
      cfg_offset_ovr <= reg_offset_ovr;
      cfg_skew_ovr <= reg_skew_ovr;
      cfg_offset_value <= reg_offset_value;
      cfg_skew_value <= reg_skew_value;
    end
  end

  // CHANGE FLAGS
  // Set for the one cycle after a load. They are compared with the copy before it is overwritten,
  // and fall at the next edge without a copy, since the APB registers may be resetting by then.
  always_ff @(posedge clk) begin
    if (region_reset) begin
      cfg_seed_load <= 1'b0;
      mode_changed <= 1'b0;
    end else begin
      cfg_seed_load <= load && reg_seed != cfg_seed;
      mode_changed <= load && (reg_latency != cfg_latency || reg_run != cfg_run);
    end
  end

  // SETTLING
  // The change is known only in the cycle after the load, which therefore counts as the first settling cycle.
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (region_reset) begin
      configured <= 1'b0;
      settle_count <= SETTLE_INIT;
    end else begin
      if (load) begin
        configured <= 1'b1;
      end
      if (mode_changed) begin
        settle_count <= SETTLE_INIT - 4'd1;
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end
    end
  end

  assign stream_enable = cfg_run && settle_count == 4'd0 && !mode_changed && !config_held;

endmodule
