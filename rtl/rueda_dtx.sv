// Rueda-DTX top level: two channels, clock controllers, ring clock mux and reset hub

module rueda_dtx (
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  input  logic        dfe_a_valid,
  input  logic [31:0] dfe_a_data,
  input  logic        dfe_b_valid,
  input  logic [31:0] dfe_b_data,
  input  logic        clk_dsm,
  input  logic        rst_dsm_n,
  output logic [3:0]  pulse_a,
  output logic [3:0]  pulse_b,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clock controllers and the ring clock

  logic clk_bb_int;
  logic clk_dsm_int;
  logic clk_ring_int;
  logic capture_done_bb;

  occ #(
    .FIRST (1'b1)
  ) u_occ_bb (
    .clk       (clk_bb),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (1'b0),
    .done      (capture_done_bb),
    .clk_out   (clk_bb_int)
  );

  occ u_occ_dsm (
    .clk       (clk_dsm),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (capture_done_bb),
    .done      (),
    .clk_out   (clk_dsm_int)
  );

  clock_mux u_ring_mux (
    .select  (test_mode),
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .clk_out (clk_ring_int)
  );

  // Resets

  logic reset_bb;
  logic reset_dsm;
  logic reset_ring;
  logic hold_bb;
  logic hold_dsm;
  logic hold_ring;

  reset_hub u_reset_hub (
    .clk_bb     (clk_bb_int),
    .clk_dsm    (clk_dsm_int),
    .clk_ring   (clk_ring_int),
    .rst_bb_n   (rst_bb_n),
    .rst_dsm_n  (rst_dsm_n),
    .rst_ring_n (rst_ring_n),
    .reset_bb   (reset_bb),
    .reset_dsm  (reset_dsm),
    .reset_ring (reset_ring),
    .hold_bb    (hold_bb),
    .hold_dsm   (hold_dsm),
    .hold_ring  (hold_ring)
  );

  // Channels, ring order A then B

  logic [7:0] ring_between;
  logic       ring_between_valid;

  dtx_channel #(
    .NODE (4'd0)
  ) u_chan_a (
    .clk_bb         (clk_bb_int),
    .clk_dsm        (clk_dsm_int),
    .clk_ring       (clk_ring_int),
    .reset_bb       (reset_bb),
    .reset_dsm      (reset_dsm),
    .reset_ring     (reset_ring),
    .hold_bb        (hold_bb),
    .hold_dsm       (hold_dsm),
    .hold_ring      (hold_ring),
    .dfe_valid      (dfe_a_valid),
    .dfe_data       (dfe_a_data),
    .pulse          (pulse_a),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_between),
    .ring_out_valid (ring_between_valid)
  );

  dtx_channel #(
    .NODE (4'd1)
  ) u_chan_b (
    .clk_bb         (clk_bb_int),
    .clk_dsm        (clk_dsm_int),
    .clk_ring       (clk_ring_int),
    .reset_bb       (reset_bb),
    .reset_dsm      (reset_dsm),
    .reset_ring     (reset_ring),
    .hold_bb        (hold_bb),
    .hold_dsm       (hold_dsm),
    .hold_ring      (hold_ring),
    .dfe_valid      (dfe_b_valid),
    .dfe_data       (dfe_b_data),
    .pulse          (pulse_b),
    .ring_in        (ring_between),
    .ring_in_valid  (ring_between_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
