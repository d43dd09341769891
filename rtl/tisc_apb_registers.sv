// APB4 slave with the configuration registers and both handshake requesters.
module tisc_apb_registers
  import tisc_pkg::*;
(
  input  logic apb_clk,
  input  logic apb_rst_sync_n,
  input  logic scan_en,

  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic config_request,
  input  logic config_acknowledge,
  input  logic configured,
  output logic reg_run,
  output logic reg_offset_en,
  output logic reg_skew_en,
  output logic [3:0] reg_latency,
  output logic [3:0] reg_offset_shift,
  output logic [3:0] reg_skew_shift,
  output logic [11:0] reg_min_slope,
  output logic [30:0] reg_seed,
  output logic [LANES-1:0] reg_offset_ovr,
  output logic [LANES-1:0] reg_skew_ovr,
  output logic [LANES*OFFSET_W-1:0] reg_offset_value,
  output logic [LANES*SKEW_W-1:0] reg_skew_value,

  output logic read_request,
  output logic read_skew,                   // 0 offset, 1 skew accumulator
  output logic [3:0] read_lane,
  input  logic read_acknowledge,
  input  logic read_hold_valid,             // clk side was configured at the capture
  input  logic [ACC_W-1:0] read_hold_value
);

  localparam logic RUN_INIT = 1'b0;
  localparam logic OFFSET_EN_INIT = 1'b1;
  localparam logic SKEW_EN_INIT = 1'b1;

  // REGION RESET
  (* keep *) logic region_reset;

  always_ff @(posedge apb_clk) begin
    region_reset <= ~apb_rst_sync_n;
  end

  // SYNCHRONIZERS
  logic config_acknowledge_sync;
  logic configured_sync;
  logic read_acknowledge_sync;

  tisc_sync u_config_acknowledge_sync (
    .clk(apb_clk),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  tisc_sync u_configured_sync (
    .clk(apb_clk),
    .d(configured),
    .q(configured_sync)
  );

  tisc_sync u_read_acknowledge_sync (
    .clk(apb_clk),
    .d(read_acknowledge),
    .q(read_acknowledge_sync)
  );

  // ADDRESS DECODE
  logic [1:0] group;
  logic [3:0] index;
  logic in_page;
  logic lane_exists;
  logic hit_ctrl;
  logic hit_status;
  logic hit_seed;
  logic hit_latency;
  logic hit_offset_shift;
  logic hit_skew_shift;
  logic hit_min_slope;
  logic hit_override;
  logic hit_accumulator;
  logic hit_writable;
  logic latency_legal;
  logic write_legal;

  assign group = apb_paddr[7:6];
  assign index = apb_paddr[5:2];
  assign in_page = apb_paddr[11:8] == 4'h0;
  assign lane_exists = index < 4'(LANES);

  assign hit_ctrl = in_page && group == 2'd0 && index == 4'd0;
  assign hit_status = in_page && group == 2'd0 && index == 4'd1;
  assign hit_seed = in_page && group == 2'd0 && index == 4'd2;
  assign hit_latency = in_page && group == 2'd0 && index == 4'd3;
  assign hit_offset_shift = in_page && group == 2'd0 && index == 4'd4;
  assign hit_skew_shift = in_page && group == 2'd0 && index == 4'd5;
  assign hit_min_slope = in_page && group == 2'd0 && index == 4'd6;
  assign hit_override = in_page && group == 2'd1 && lane_exists;
  assign hit_accumulator = in_page && group[1] && lane_exists;

  assign hit_writable = hit_ctrl || hit_seed || hit_latency || hit_offset_shift
                     || hit_skew_shift || hit_min_slope || hit_override;
  assign latency_legal = apb_pwdata[3:0] != 4'd0 && apb_pwdata[3:0] <= 4'(MAX_LATENCY);
  assign write_legal = apb_pstrb == 4'hF && hit_writable && (!hit_latency || latency_legal);

  // ACCESS CONDITIONS
  logic done;
  logic config_releasing;
  logic resend_owed;
  logic resend_in_flight;
  logic read_abort;
  logic access;
  logic transfer_idle;
  logic write_now;
  logic resend_due;
  logic start_transfer;
  logic read_refused;
  logic read_start;
  logic busy;
  logic status_configured;

  // The synchronizer's output falls as soon as apb_rst_n is asserted, a cycle
  // before the region's reset register, so no access is acted on in reset.
  assign access = apb_psel && apb_penable && !done && !region_reset && apb_rst_sync_n;
  assign transfer_idle = !config_request && !config_releasing;
  assign write_now = access && apb_pwrite && write_legal && transfer_idle;
  assign resend_due = resend_owed || !configured_sync;
  assign start_transfer = transfer_idle && (resend_due || write_now);
  assign busy = !transfer_idle || resend_due;

  assign read_refused = !configured_sync || resend_owed || resend_in_flight;

  // The clk side keeps its flag through an APB reset, so CONFIGURED also waits for the resend of
  // the defaults to be acknowledged.
  assign status_configured = !read_refused;

  assign read_start = access && !apb_pwrite && hit_accumulator && !read_request
                   && !read_refused && !read_acknowledge_sync;

  // CONFIGURATION TRANSFER
  // After reset the requester waits for the acknowledge to fall, because the clk side may still hold it from an abandoned transfer.
  always_ff @(posedge apb_clk) begin
    if (region_reset) begin
      config_request <= 1'b0;
      config_releasing <= 1'b1;
      resend_owed <= 1'b1;
      resend_in_flight <= 1'b0;
    end else begin
      if (start_transfer) begin
        config_request <= 1'b1;
        resend_owed <= 1'b0;
        resend_in_flight <= resend_due;
      end
      if (config_request && config_acknowledge_sync) begin
        config_request <= 1'b0;
        config_releasing <= 1'b1;
      end
      if (config_releasing && !config_acknowledge_sync) begin
        config_releasing <= 1'b0;
        resend_in_flight <= 1'b0;
      end
    end
  end

  // ACCUMULATOR READ
  always_ff @(posedge apb_clk) begin
    if (region_reset) begin
      read_request <= 1'b0;
      read_abort <= 1'b0;
    end else begin
      if (read_start) begin
        read_request <= 1'b1;
        read_abort <= 1'b0;
      end
      if (read_request && read_acknowledge_sync) begin
        read_request <= 1'b0;
      end
      if (read_request && !configured_sync) begin
        read_abort <= 1'b1;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (read_start) begin
      read_skew <= apb_paddr[6];
      read_lane <= index;
    end
  end

  // REGISTERS
  logic register_clk;
  logic load_defaults;

  tisc_clock_gate u_register_gate (
    .clk(apb_clk),
    .enable(write_now || region_reset),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  // Defaults are loaded one edge after the request has fallen, so that a clk side still loading an abandoned transfer sees stable data.
  assign load_defaults = region_reset && !config_request;

  always_ff @(posedge register_clk) begin
    if (load_defaults) begin
      reg_run <= RUN_INIT;
      reg_offset_en <= OFFSET_EN_INIT;
      reg_skew_en <= SKEW_EN_INIT;
      reg_seed <= SEED_INIT;
      reg_latency <= LATENCY_INIT;
      reg_offset_shift <= OFFSET_SHIFT_INIT;
      reg_skew_shift <= SKEW_SHIFT_INIT;
      reg_min_slope <= MIN_SLOPE_INIT;
      reg_offset_ovr <= '0;
      reg_skew_ovr <= '0;
      reg_offset_value <= '0;
      reg_skew_value <= '0;
    end else if (write_now) begin
      if (hit_ctrl) begin
        reg_run <= apb_pwdata[0];
        reg_offset_en <= apb_pwdata[1];
        reg_skew_en <= apb_pwdata[2];
      end
      if (hit_seed) begin
        reg_seed <= apb_pwdata[30:0];
      end
      if (hit_latency) begin
        reg_latency <= apb_pwdata[3:0];
      end
      if (hit_offset_shift) begin
        reg_offset_shift <= apb_pwdata[3:0];
      end
      if (hit_skew_shift) begin
        reg_skew_shift <= apb_pwdata[3:0];
      end
      if (hit_min_slope) begin
        reg_min_slope <= apb_pwdata[11:0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (hit_override && index == 4'(lane)) begin
          reg_offset_ovr[lane] <= apb_pwdata[31];
          reg_skew_ovr[lane] <= apb_pwdata[30];
          reg_offset_value[OFFSET_W*lane +: OFFSET_W] <= apb_pwdata[23:12];
          reg_skew_value[SKEW_W*lane +: SKEW_W] <= apb_pwdata[7:0];
        end
      end
    end
  end

  // READ DATA
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (hit_ctrl) begin
      register_data[2:0] = {reg_skew_en, reg_offset_en, reg_run};
    end
    if (hit_status) begin
      register_data[1:0] = {status_configured, busy};
    end
    if (hit_seed) begin
      register_data[30:0] = reg_seed;
    end
    if (hit_latency) begin
      register_data[3:0] = reg_latency;
    end
    if (hit_offset_shift) begin
      register_data[3:0] = reg_offset_shift;
    end
    if (hit_skew_shift) begin
      register_data[3:0] = reg_skew_shift;
    end
    if (hit_min_slope) begin
      register_data[11:0] = reg_min_slope;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (hit_override && index == 4'(lane)) begin
        register_data[31] = reg_offset_ovr[lane];
        register_data[30] = reg_skew_ovr[lane];
        register_data[23:12] = reg_offset_value[OFFSET_W*lane +: OFFSET_W];
        register_data[7:0] = reg_skew_value[SKEW_W*lane +: SKEW_W];
      end
    end
  end

  // RESPONSE
  logic [31:0] accumulator_data;
  logic accumulator_error;

  assign accumulator_data = {{(32-ACC_W){read_hold_value[ACC_W-1]}}, read_hold_value};
  assign accumulator_error = !read_hold_valid || read_abort || !configured_sync;

  always_ff @(posedge apb_clk) begin
    if (region_reset) begin
      done <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      done <= 1'b0;
      apb_pslverr <= 1'b0;
      if (access && apb_pwrite) begin
        if (!write_legal) begin
          done <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (transfer_idle) begin
          done <= 1'b1;
        end
      end
      if (access && !apb_pwrite) begin
        if (hit_writable || hit_status) begin
          done <= 1'b1;
          apb_prdata <= register_data;
        end else if (!hit_accumulator) begin
          done <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (read_request) begin
          if (read_acknowledge_sync) begin
            done <= 1'b1;
            apb_pslverr <= accumulator_error;
            apb_prdata <= accumulator_error ? '0 : accumulator_data;
          end
        end else if (read_refused) begin
          done <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end
    end
  end

  assign apb_pready = done && apb_rst_sync_n;

endmodule
