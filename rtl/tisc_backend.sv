// Back of the data path: window, twelve correctors, output and estimator.
module tisc_backend
  import tisc_pkg::*;
#(
  parameter int TAPS = 5
) (
  input  logic clk,
  input  logic clk_rst_sync_n,
  input  logic config_held,
  input  logic [LANES*X_W-1:0] r5_x,
  input  logic [LANES*SKEW_W-1:0] r5_coef,
  input  logic [LANES*LANE_W-1:0] r5_tag,
  input  logic [3:0] r5_repeat,
  input  logic r5_valid,
  input  logic [3:0] cfg_offset_shift,
  input  logic [3:0] cfg_skew_shift,
  input  logic [11:0] cfg_min_slope,
  output logic [SLOTS*Y_W-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic [LANES-1:0] upd_spare,
  output logic [LANES-1:0] upd_primary,
  output logic upd_offset_valid,
  output logic upd_skew_valid,
  output logic signed [DELTA_W-1:0] upd_offset_delta,
  output logic signed [DELTA_W-1:0] upd_skew_delta
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam int SPAN = SLOTS + 2 * HALF;
  localparam int WEIGHTED_W = X_W + 8;    // every tap weight is below 256

  // REGION RESET
  (* keep *) logic region_reset;

  always_ff @(posedge clk) begin
    region_reset <= !clk_rst_sync_n;
  end

  // PRIMARY LANE
  logic [SLOTS-1:0] repeat_select;
  logic [LANE_W-1:0] primary_lane;

  always_comb begin
    primary_lane = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      repeat_select[slot] = r5_repeat == LANE_W'(slot);
      primary_lane = primary_lane | ({LANE_W{repeat_select[slot]}} & r5_tag[slot*LANE_W +: LANE_W]);
    end
  end

  // R6
  logic [LANES*X_W-1:0] r6_x;
  logic [LANES*SKEW_W-1:0] r6_coef;
  logic [SLOTS-1:0] r6_repeat_select;
  logic [LANE_W-1:0] r6_spare_lane;
  logic [LANE_W-1:0] r6_primary_lane;
  logic [HALF*SKEW_W-1:0] tail_coef;  // last slots of the previous cycle

  always_ff @(posedge clk) begin
    r6_x <= r5_x;
    r6_coef <= r5_coef;
    r6_repeat_select <= repeat_select;
    r6_spare_lane <= r5_tag[SLOTS*LANE_W +: LANE_W];
    r6_primary_lane <= primary_lane;
    tail_coef <= r6_coef[(SLOTS-HALF)*SKEW_W +: HALF*SKEW_W];
  end

  // COEFFICIENT WINDOW
  // Position HALF + t is slot t of the current cycle. The tail sits below
  // it and the first slots of the next cycle, still in R5, above it.
  logic [SPAN*SKEW_W-1:0] window_coef;

  assign window_coef = {r5_coef[HALF*SKEW_W-1:0], r6_coef[SLOTS*SKEW_W-1:0], tail_coef};

  // R7 TAP PRODUCTS
  // Every sample feeds 2 * HALF correctors, so it is multiplied by the tap
  // weights once, here. Each weight has its own window of products, which
  // reaches as far beyond the cycle as its offset. The tail end holds the
  // previous cycle's products and the far end the next cycle's, made from R5.
  function automatic logic signed [WEIGHTED_W-1:0] magnitude(input int offset);
    int weight;
    weight = tap_weight(TAPS, offset);
    return WEIGHTED_W'(weight < 0 ? -weight : weight);
  endfunction

  logic signed [X_W-1:0] slot_x [SLOTS];
  logic signed [X_W-1:0] next_x [HALF];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_x[slot] = r6_x[slot*X_W +: X_W];
    end
    for (int slot = 0; slot < HALF; slot++) begin
      next_x[slot] = r5_x[slot*X_W +: X_W];
    end
  end

  for (genvar offset = 1; offset <= HALF; offset++) begin : weight
    logic [(SLOTS+2*offset)*WEIGHTED_W-1:0] window;   // slots -offset to 11 + offset

    always_ff @(posedge clk) begin
      window[0 +: offset*WEIGHTED_W] <= window[SLOTS*WEIGHTED_W +: offset*WEIGHTED_W];
      for (int slot = 0; slot < SLOTS; slot++) begin
        window[(offset+slot)*WEIGHTED_W +: WEIGHTED_W] <= magnitude(offset) * WEIGHTED_W'(slot_x[slot]);
      end
      for (int slot = 0; slot < offset; slot++) begin
        window[(offset+SLOTS+slot)*WEIGHTED_W +: WEIGHTED_W] <= magnitude(offset) * WEIGHTED_W'(next_x[slot]);
      end
    end
  end

  // VALID
  logic r6_valid;
  logic tail_valid;
  logic [12:7] word_valid;            // R7 to R12

  // Words in flight when an APB reset starts are dropped, because the resend can arrive before
  // they leave and would otherwise let them out under RUN = 0.
  always_ff @(posedge clk) begin
    if (region_reset || config_held) begin
      r6_valid <= 1'b0;
      tail_valid <= 1'b0;
      word_valid <= '0;
    end else begin
      r6_valid <= r5_valid;
      tail_valid <= r6_valid;
      word_valid <= {word_valid[11:7], tail_valid & r6_valid & r5_valid};
    end
  end

  // R12 takes zeros whenever its valid bit does, in reset too, so that an
  // invalid word never carries data. The hold comes from a synchronizer on clk, so the valid bit
  // and the data stop together at an edge.
  logic output_load;

  assign output_load = word_valid[11] & !region_reset & !config_held;
  assign m_axis_tvalid = word_valid[12] & clk_rst_sync_n;

  // CORRECTORS
  logic [SLOTS*DERIV_W-1:0] derivative;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : corrector
    logic [HALF*WEIGHTED_W-1:0] following;
    logic [HALF*WEIGHTED_W-1:0] preceding;

    for (genvar offset = 1; offset <= HALF; offset++) begin : neighbour
      assign following[(offset-1)*WEIGHTED_W +: WEIGHTED_W] = weight[offset].window[(slot+2*offset)*WEIGHTED_W +: WEIGHTED_W];
      assign preceding[(offset-1)*WEIGHTED_W +: WEIGHTED_W] = weight[offset].window[slot*WEIGHTED_W +: WEIGHTED_W];
    end

    tisc_corrector #(
      .TAPS(TAPS)
    ) unit (
      .clk(clk),
      .slot_x(slot_x[slot]),
      .coef(r6_coef[slot*SKEW_W +: SKEW_W]),
      .following(following),
      .preceding(preceding),
      .word_valid(output_load),
      .derivative(derivative[slot*DERIV_W +: DERIV_W]),
      .sample(m_axis_tdata[slot*Y_W +: Y_W])
    );
  end

  // ESTIMATOR
  tisc_estimator #(
    .TAPS(TAPS)
  ) estimator (
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .slot_x(r6_x[SLOTS*X_W-1:0]),
    .spare_x(r6_x[SLOTS*X_W +: X_W]),
    .window_coef(window_coef),
    .spare_coef(r6_coef[SLOTS*SKEW_W +: SKEW_W]),
    .repeat_select(r6_repeat_select),
    .spare_lane(r6_spare_lane),
    .primary_lane(r6_primary_lane),
    .derivative(derivative),
    .word_valid(word_valid[12]),
    .cfg_offset_shift(cfg_offset_shift),
    .cfg_skew_shift(cfg_skew_shift),
    .cfg_min_slope(cfg_min_slope),
    .upd_spare(upd_spare),
    .upd_primary(upd_primary),
    .upd_offset_valid(upd_offset_valid),
    .upd_skew_valid(upd_skew_valid),
    .upd_offset_delta(upd_offset_delta),
    .upd_skew_delta(upd_skew_delta)
  );

endmodule
