// Register file on apb_clk and its configuration and read paths to clk.
module tisc_control
  import tisc_pkg::*;
(
  input  logic apb_clk,
  input  logic apb_rst_sync_n,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,             // ignored
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic clk,
  input  logic clk_rst_sync_n,
  input  logic apb_rst_clk_sync_n,
  input  logic scan_en,
  output logic cfg_run,
  output logic cfg_offset_en,
  output logic cfg_skew_en,
  output logic [3:0] cfg_latency,
  output logic [3:0] cfg_offset_shift,
  output logic [3:0] cfg_skew_shift,
  output logic [11:0] cfg_min_slope,
  output logic [30:0] cfg_seed,
  output logic cfg_seed_load,
  output logic [12:0] cfg_offset_ovr,
  output logic [12:0] cfg_skew_ovr,
  output logic [155:0] cfg_offset_value,
  output logic [103:0] cfg_skew_value,
  output logic stream_enable,
  output logic config_held,
  input  logic [311:0] acc_offset,
  input  logic [311:0] acc_skew
);

  // APB SIDE TO CLK SIDE
  logic config_request;
  logic reg_run;
  logic reg_offset_en;
  logic reg_skew_en;
  logic [3:0] reg_latency;
  logic [3:0] reg_offset_shift;
  logic [3:0] reg_skew_shift;
  logic [11:0] reg_min_slope;
  logic [30:0] reg_seed;
  logic [LANES-1:0] reg_offset_ovr;
  logic [LANES-1:0] reg_skew_ovr;
  logic [LANES*OFFSET_W-1:0] reg_offset_value;
  logic [LANES*SKEW_W-1:0] reg_skew_value;
  logic read_request;
  logic read_skew;
  logic [3:0] read_lane;

  // CLK SIDE TO APB SIDE
  logic config_acknowledge;
  logic configured;
  logic read_acknowledge;
  logic read_hold_valid;
  logic [ACC_W-1:0] read_hold_value;

  tisc_apb_registers u_apb_registers (
    .apb_clk(apb_clk),
    .apb_rst_sync_n(apb_rst_sync_n),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .configured(configured),
    .reg_run(reg_run),
    .reg_offset_en(reg_offset_en),
    .reg_skew_en(reg_skew_en),
    .reg_latency(reg_latency),
    .reg_offset_shift(reg_offset_shift),
    .reg_skew_shift(reg_skew_shift),
    .reg_min_slope(reg_min_slope),
    .reg_seed(reg_seed),
    .reg_offset_ovr(reg_offset_ovr),
    .reg_skew_ovr(reg_skew_ovr),
    .reg_offset_value(reg_offset_value),
    .reg_skew_value(reg_skew_value),
    .read_request(read_request),
    .read_skew(read_skew),
    .read_lane(read_lane),
    .read_acknowledge(read_acknowledge),
    .read_hold_valid(read_hold_valid),
    .read_hold_value(read_hold_value)
  );

  tisc_config_copy u_config_copy (
    .clk(clk),
    .clk_rst_sync_n(clk_rst_sync_n),
    .apb_rst_clk_sync_n(apb_rst_clk_sync_n),
    .scan_en(scan_en),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .configured(configured),
    .reg_run(reg_run),
    .reg_offset_en(reg_offset_en),
    .reg_skew_en(reg_skew_en),
    .reg_latency(reg_latency),
    .reg_offset_shift(reg_offset_shift),
    .reg_skew_shift(reg_skew_shift),
    .reg_min_slope(reg_min_slope),
    .reg_seed(reg_seed),
    .reg_offset_ovr(reg_offset_ovr),
    .reg_skew_ovr(reg_skew_ovr),
    .reg_offset_value(reg_offset_value),
    .reg_skew_value(reg_skew_value),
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
    .config_held(config_held)
  );

  tisc_accumulator_read u_accumulator_read (
    .clk(clk),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_skew(read_skew),
    .read_lane(read_lane),
    .configured(configured),
    .acc_offset(acc_offset),
    .acc_skew(acc_skew),
    .read_acknowledge(read_acknowledge),
    .read_hold_valid(read_hold_valid),
    .read_hold_value(read_hold_value)
  );

endmodule
