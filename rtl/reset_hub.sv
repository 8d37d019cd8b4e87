// The reset hub synchronizes the three port resets and makes a reset of any
// one domain, however short, hold the crossing logic of all three. A reset
// sets its domain's request register, which stays set until the clk_ring side
// answers with its busy flag. The clk_ring side stays busy until no request is
// left and both fast domains have seen the flag, and each domain holds until
// the flag has dropped again in its own view.

module reset_hub (
  input  logic clk_bb,
  input  logic clk_dsm,
  input  logic clk_ring,
  input  logic rst_bb_n,
  input  logic rst_dsm_n,
  input  logic rst_ring_n,
  output logic reset_bb,
  output logic reset_dsm,
  output logic reset_ring,
  output logic hold_bb,
  output logic hold_dsm,
  output logic hold_ring
);

  logic busy;

  // Port resets

  reset_sync u_rst_bb (
    .clk        (clk_bb),
    .reset_n_in (rst_bb_n),
    .reset_out  (reset_bb)
  );

  reset_sync u_rst_dsm (
    .clk        (clk_dsm),
    .reset_n_in (rst_dsm_n),
    .reset_out  (reset_dsm)
  );

  reset_sync u_rst_ring (
    .clk        (clk_ring),
    .reset_n_in (rst_ring_n),
    .reset_out  (reset_ring)
  );

  // clk_bb side

  logic request_bb;
  logic busy_seen_bb;

  sync_2ff u_sync_busy_bb (
    .clk (clk_bb),
    .d   (busy),
    .q   (busy_seen_bb)
  );

  always_ff @(posedge clk_bb) begin
    if (reset_bb) begin
      request_bb <= 1'b1;
      hold_bb <= 1'b1;
    end else begin
      if (busy_seen_bb)
        request_bb <= 1'b0;
      hold_bb <= request_bb || busy_seen_bb;
    end
  end

  // clk_dsm side

  logic request_dsm;
  logic busy_seen_dsm;

  sync_2ff u_sync_busy_dsm (
    .clk (clk_dsm),
    .d   (busy),
    .q   (busy_seen_dsm)
  );

  always_ff @(posedge clk_dsm) begin
    if (reset_dsm) begin
      request_dsm <= 1'b1;
      hold_dsm <= 1'b1;
    end else begin
      if (busy_seen_dsm)
        request_dsm <= 1'b0;
      hold_dsm <= request_dsm || busy_seen_dsm;
    end
  end

  // clk_ring side
  // The fast sides' views of busy come back as their acknowledgements. A ring
  // reset sets busy itself, which is the ring's own request.

  logic request_bb_seen;
  logic request_dsm_seen;
  logic ack_bb_seen;
  logic ack_dsm_seen;

  sync_2ff u_sync_request_bb (
    .clk (clk_ring),
    .d   (request_bb),
    .q   (request_bb_seen)
  );

  sync_2ff u_sync_request_dsm (
    .clk (clk_ring),
    .d   (request_dsm),
    .q   (request_dsm_seen)
  );

  sync_2ff u_sync_ack_bb (
    .clk (clk_ring),
    .d   (busy_seen_bb),
    .q   (ack_bb_seen)
  );

  sync_2ff u_sync_ack_dsm (
    .clk (clk_ring),
    .d   (busy_seen_dsm),
    .q   (ack_dsm_seen)
  );

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      busy <= 1'b1;
      hold_ring <= 1'b1;
    end else begin
      if (request_bb_seen || request_dsm_seen)
        busy <= 1'b1;
      else if (ack_bb_seen && ack_dsm_seen)
        busy <= 1'b0;
      hold_ring <= busy || request_bb_seen || request_dsm_seen || ack_bb_seen || ack_dsm_seen;
    end
  end

endmodule
