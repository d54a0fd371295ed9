// Top level of the MPDTC engine: stream interface, coefficient store, predictor, enumerator,
// broadcast, reduction and output around four candidate lanes, west to east.
module mpdtc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        status_valid,
  output logic [31:0] status_data,
  output logic        cmd_valid,
  output logic [7:0]  cmd_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Reset
  logic rst_sync_n;

  mpdtc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // Stream interface
  logic         copy_busy;
  logic         staging_busy;
  logic         boundary;
  logic         measure_done;
  logic         measure_drop;
  logic         other_drop;
  logic         config_done;
  logic [8:0]   config_start;
  logic [4:0]   config_count;
  logic [5:0]   applied_state;
  logic [4:0]   band;
  logic [17:0]  psa;
  logic [17:0]  psb;
  logic [17:0]  pra;
  logic [17:0]  prb;
  logic [17:0]  ia;
  logic [17:0]  ib;
  logic [17:0]  ic;
  logic [17:0]  vn;
  logic [17:0]  vdc;
  logic [17:0]  tref;
  logic [17:0]  fref;
  logic [3:0]   staging_index;
  logic [31:0]  staging_data;

  mpdtc_stream u_stream (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .copy_busy(copy_busy),
    .staging_busy(staging_busy),
    .status_sent(status_valid),
    .boundary(boundary),
    .measure_done(measure_done),
    .measure_drop(measure_drop),
    .other_drop(other_drop),
    .config_done(config_done),
    .config_start(config_start),
    .config_count(config_count),
    .applied_state(applied_state),
    .band(band),
    .psa(psa),
    .psb(psb),
    .pra(pra),
    .prb(prb),
    .ia(ia),
    .ib(ib),
    .ic(ic),
    .vn(vn),
    .vdc(vdc),
    .tref(tref),
    .fref(fref),
    .staging_index(staging_index),
    .staging_data(staging_data)
  );

  // Coefficient store
  logic         sample_start;
  logic         sample_unconfigured;
  logic         bounds_missing;
  logic         coef_loaded;
  logic [175:0] coefficients;
  logic [17:0]  half_torque;
  logic [17:0]  half_flux;
  logic [17:0]  half_neutral;
  logic [9:0]   extrap_ceiling;
  logic         commit_applied;

  mpdtc_coef u_coef (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .boundary(boundary),
    .measure_done(measure_done),
    .band(band),
    .config_done(config_done),
    .config_start(config_start),
    .config_count(config_count),
    .staging_index(staging_index),
    .staging_data(staging_data),
    .sample_start(sample_start),
    .sample_unconfigured(sample_unconfigured),
    .bounds_missing(bounds_missing),
    .coef_loaded(coef_loaded),
    .coefficients(coefficients),
    .half_torque(half_torque),
    .half_flux(half_flux),
    .half_neutral(half_neutral),
    .extrap_ceiling(extrap_ceiling),
    .commit_applied(commit_applied),
    .copy_busy(copy_busy),
    .staging_busy(staging_busy)
  );

  // Predictor
  logic        predict_done;
  logic [17:0] ba;
  logic [17:0] bb;
  logic [17:0] psa1;
  logic [17:0] psb1;
  logic [17:0] pra1;
  logic [17:0] prb1;
  logic [17:0] vn1;
  logic [17:0] ia1;
  logic [17:0] ib1;
  logic [17:0] ic1;
  logic [17:0] torque0;
  logic [17:0] flux0;
  logic [17:0] torque_low;
  logic [17:0] torque_high;
  logic [17:0] flux_low;
  logic [17:0] flux_high;
  logic [17:0] neutral_low;
  logic [17:0] neutral_high;

  mpdtc_predict u_predict (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .start(coef_loaded),
    .done(predict_done),
    .applied_state(applied_state),
    .psa(psa),
    .psb(psb),
    .pra(pra),
    .prb(prb),
    .ia(ia),
    .ib(ib),
    .ic(ic),
    .vn(vn),
    .vdc(vdc),
    .tref(tref),
    .fref(fref),
    .coefficients(coefficients),
    .half_torque(half_torque),
    .half_flux(half_flux),
    .half_neutral(half_neutral),
    .ba(ba),
    .bb(bb),
    .psa1(psa1),
    .psb1(psb1),
    .pra1(pra1),
    .prb1(prb1),
    .vn1(vn1),
    .ia1(ia1),
    .ib1(ib1),
    .ic1(ic1),
    .torque0(torque0),
    .flux0(flux0),
    .torque_low(torque_low),
    .torque_high(torque_high),
    .flux_low(flux_low),
    .flux_high(flux_high),
    .neutral_low(neutral_low),
    .neutral_high(neutral_high)
  );

  // Enumerator and dealer
  logic [3:0]  cand_valid;
  logic [25:0] cand_data;

  mpdtc_enum u_enum (
    .clk(clk),
    .rst_n(rst_sync_n),
    .start(sample_start),
    .applied_state(applied_state),
    .cand_valid(cand_valid),
    .cand_data(cand_data)
  );

  // Broadcast
  logic        bcast_valid;
  logic [4:0]  bcast_addr;
  logic [27:0] bcast_data;

  mpdtc_bcast u_bcast (
    .clk(clk),
    .rst_n(rst_sync_n),
    .sample_start(sample_start),
    .coef_loaded(coef_loaded),
    .predict_done(predict_done),
    .coefficients(coefficients[143:0]),
    .extrap_ceiling(extrap_ceiling),
    .ba(ba),
    .bb(bb),
    .psa1(psa1),
    .psb1(psb1),
    .pra1(pra1),
    .prb1(prb1),
    .vn1(vn1),
    .ia1(ia1),
    .ib1(ib1),
    .ic1(ic1),
    .torque0(torque0),
    .flux0(flux0),
    .torque_low(torque_low),
    .torque_high(torque_high),
    .flux_low(flux_low),
    .flux_high(flux_high),
    .neutral_low(neutral_low),
    .neutral_high(neutral_high),
    .bcast_valid(bcast_valid),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data)
  );

  // Lanes
  logic [3:0]   res_valid;
  logic [139:0] res_data;

  mpdtc_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .bcast_valid(bcast_valid),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data),
    .cand_valid(cand_valid[0]),
    .cand_data(cand_data),
    .res_valid(res_valid[0]),
    .res_data(res_data[34:0])
  );

  mpdtc_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .bcast_valid(bcast_valid),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data),
    .cand_valid(cand_valid[1]),
    .cand_data(cand_data),
    .res_valid(res_valid[1]),
    .res_data(res_data[69:35])
  );

  mpdtc_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .bcast_valid(bcast_valid),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data),
    .cand_valid(cand_valid[2]),
    .cand_data(cand_data),
    .res_valid(res_valid[2]),
    .res_data(res_data[104:70])
  );

  mpdtc_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .bcast_valid(bcast_valid),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data),
    .cand_valid(cand_valid[3]),
    .cand_data(cand_data),
    .res_valid(res_valid[3]),
    .res_data(res_data[139:105])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[9:8] = 2'b00;

  // Reduction
  logic       winner_valid;
  logic       winner_feasible;
  logic [5:0] winner_state;
  logic [9:0] winner_index;
  logic [9:0] winner_length;

  mpdtc_reduce u_reduce (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .sample_start(sample_start),
    .res_valid(res_valid),
    .res_data(res_data),
    .command_sent(cmd_valid),
    .winner_valid(winner_valid),
    .winner_feasible(winner_feasible),
    .winner_state(winner_state),
    .winner_index(winner_index),
    .winner_length(winner_length)
  );

  // Command and status
  mpdtc_output u_output (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .measure_drop(measure_drop),
    .sample_unconfigured(sample_unconfigured),
    .bounds_missing(bounds_missing),
    .winner_valid(winner_valid),
    .winner_feasible(winner_feasible),
    .winner_state(winner_state),
    .winner_index(winner_index),
    .winner_length(winner_length),
    .other_drop(other_drop),
    .commit_applied(commit_applied),
    .band(band),
    .applied_state(applied_state),
    .status_valid(status_valid),
    .status_data(status_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data)
  );

endmodule
