// Cumbres-TISC interleaving and calibration block.
module tisc
  import tisc_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic [155:0] lane_data,
  input  logic [12:0] lane_busy,
  output logic [51:0] sel_phase,
  output logic m_axis_tvalid,
  output logic [167:0] m_axis_tdata,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic clk_rst_sync_n;
  logic apb_rst_sync_n;

  tisc_reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(clk_rst_sync_n)
  );

  tisc_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_in_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_sync_n)
  );

  // The clk side's view of the APB reset blocks configuration loads while the APB registers reset.
  logic apb_rst_clk_sync_n;

  tisc_reset_sync u_apb_reset_clk_sync (
    .clk(clk),
    .rst_in_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_clk_sync_n)
  );

  // CONTROL
  logic cfg_run;
  logic cfg_offset_en;
  logic cfg_skew_en;
  logic [3:0] cfg_latency;
  logic [3:0] cfg_offset_shift;
  logic [3:0] cfg_skew_shift;
  logic [11:0] cfg_min_slope;
  logic [30:0] cfg_seed;
  logic cfg_seed_load;
  logic [LANES-1:0] cfg_offset_ovr;
  logic [LANES-1:0] cfg_skew_ovr;
  logic [LANES*OFFSET_W-1:0] cfg_offset_value;
  logic [LANES*SKEW_W-1:0] cfg_skew_value;
  logic stream_enable;
  logic config_held;
  logic [LANES*ACC_W-1:0] acc_offset;
  logic [LANES*ACC_W-1:0] acc_skew;

  tisc_control u_control (
    .apb_clk(apb_clk),
    .apb_rst_sync_n(apb_rst_sync_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .apb_rst_clk_sync_n(apb_rst_clk_sync_n),
    .scan_en(scan_en),
    .cfg_run(cfg_run),
    .cfg_offset_en(cfg_offset_en),
    .cfg_skew_en(cfg_skew_en),
    .cfg_latency(cfg_latency),
    .cfg_offset_shift(cfg_offset_shift),
    .cfg_skew_shift(cfg_skew_shift),
    .cfg_min_slope(cfg_min_slope),
    .cfg_seed(cfg_seed),
    .cfg_seed_load(cfg_seed_load),
    .cfg_offset_ovr(cfg_offset_ovr),
    .cfg_skew_ovr(cfg_skew_ovr),
    .cfg_offset_value(cfg_offset_value),
    .cfg_skew_value(cfg_skew_value),
    .stream_enable(stream_enable),
    .config_held(config_held),
    .acc_offset(acc_offset),
    .acc_skew(acc_skew)
  );

  // SELECTOR AND HISTORY
  logic [LANES-1:0] sel_spare;
  logic [LANE_W-1:0] sel_repeat;
  logic [LANE_W-1:0] sel_rotation;
  logic [LANES*LANES-1:0] shuffle_row;
  logic [LANE_W-1:0] shuffle_repeat;
  logic shuffle_valid;

  tisc_selector u_selector (
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .lane_busy(lane_busy),
    .cfg_seed(cfg_seed),
    .cfg_seed_load(cfg_seed_load),
    .sel_phase(sel_phase),
    .sel_spare(sel_spare),
    .sel_repeat(sel_repeat),
    .sel_rotation(sel_rotation)
  );

  tisc_history u_history (
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .sel_spare(sel_spare),
    .sel_repeat(sel_repeat),
    .sel_rotation(sel_rotation),
    .cfg_latency(cfg_latency),
    .stream_enable(stream_enable),
    .shuffle_row(shuffle_row),
    .shuffle_repeat(shuffle_repeat),
    .shuffle_valid(shuffle_valid)
  );

  // LANES
  logic [LANES-1:0] upd_spare;
  logic [LANES-1:0] upd_primary;
  logic upd_offset_valid;
  logic upd_skew_valid;
  logic [DELTA_W-1:0] upd_offset_delta;
  logic [DELTA_W-1:0] upd_skew_delta;
  logic commit_offset;
  logic commit_skew;
  logic [LANES-1:0] offset_blocked;
  logic [LANES-1:0] skew_blocked;
  logic [LANES*X_W-1:0] lane_x;
  logic [LANES*SKEW_W-1:0] lane_skew;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tisc_lane u_lane (
      .clk(clk),
      .clk_rst_sync_n(clk_rst_sync_n),
      .scan_en(scan_en),
      .lane_data(lane_data[RAW_W*lane +: RAW_W]),
      .offset_override(cfg_offset_ovr[lane]),
      .skew_override(cfg_skew_ovr[lane]),
      .offset_value(cfg_offset_value[OFFSET_W*lane +: OFFSET_W]),
      .skew_value(cfg_skew_value[SKEW_W*lane +: SKEW_W]),
      .update_spare(upd_spare[lane]),
      .update_primary(upd_primary[lane]),
      .offset_delta(upd_offset_delta),
      .skew_delta(upd_skew_delta),
      .commit_offset(commit_offset),
      .commit_skew(commit_skew),
      .lane_x(lane_x[X_W*lane +: X_W]),
      .lane_skew(lane_skew[SKEW_W*lane +: SKEW_W]),
      .acc_offset(acc_offset[ACC_W*lane +: ACC_W]),
      .acc_skew(acc_skew[ACC_W*lane +: ACC_W]),
      .offset_blocked(offset_blocked[lane]),
      .skew_blocked(skew_blocked[lane])
    );
  end

  // SHUFFLE
  logic [LANES*X_W-1:0] r5_x;
  logic [LANES*SKEW_W-1:0] r5_coef;
  logic [LANES*LANE_W-1:0] r5_tag;
  logic [LANE_W-1:0] r5_repeat;
  logic r5_valid;

  tisc_shuffle u_shuffle (
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .lane_x(lane_x),
    .lane_skew(lane_skew),
    .shuffle_row(shuffle_row),
    .shuffle_repeat(shuffle_repeat),
    .shuffle_valid(shuffle_valid),
    .r5_x(r5_x),
    .r5_coef(r5_coef),
    .r5_tag(r5_tag),
    .r5_repeat(r5_repeat),
    .r5_valid(r5_valid)
  );

  // CORRECTORS AND ESTIMATOR
  tisc_backend #(
    .TAPS(TAPS)
  ) u_backend (
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .config_held(config_held),
    .r5_x(r5_x),
    .r5_coef(r5_coef),
    .r5_tag(r5_tag),
    .r5_repeat(r5_repeat),
    .r5_valid(r5_valid),
    .cfg_offset_shift(cfg_offset_shift),
    .cfg_skew_shift(cfg_skew_shift),
    .cfg_min_slope(cfg_min_slope),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .upd_spare(upd_spare),
    .upd_primary(upd_primary),
    .upd_offset_valid(upd_offset_valid),
    .upd_skew_valid(upd_skew_valid),
    .upd_offset_delta(upd_offset_delta),
    .upd_skew_delta(upd_skew_delta)
  );

  // PAIR COMMIT
  // Both lanes of the pair are written, or neither, so that the accumulator
  // sums never change.
  logic [LANES-1:0] pair;

  assign pair = upd_spare | upd_primary;
  assign commit_offset = upd_offset_valid & cfg_run & ~config_held & cfg_offset_en & ~|(cfg_offset_ovr & pair) & ~|offset_blocked;
  assign commit_skew = upd_skew_valid & cfg_run & ~config_held & cfg_skew_en & ~|(cfg_skew_ovr & pair) & ~|skew_blocked;

  // SCAN
  // Tied low until scan insertion stitches the chains.
  assign scan_out = '0;

endmodule
