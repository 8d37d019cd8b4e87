// Unknown values at the outputs and in the ring registers after reset

`timescale 1ns/1ps

module xprop_tb;

  // DSM_PERIOD, from the configuration's design.json
  `include "clock_periods.svh"

  localparam realtime BB_PERIOD = 2 * DSM_PERIOD;
  localparam realtime RING_PERIOD = 10.0;

  // Reset lengths in ring cycles, well over two cycles of every clock
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 200;

  logic        clk_bb = 1'b0;
  logic        clk_dsm = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_bb_n = 1'b0;
  logic        rst_dsm_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        dfe_a_valid = 1'b0;
  logic [31:0] dfe_a_data = '0;
  logic        dfe_b_valid = 1'b0;
  logic [31:0] dfe_b_data = '0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [3:0]  pulse_a;
  logic [3:0]  pulse_b;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  rueda_dtx dut (
    .clk_bb         (clk_bb),
    .rst_bb_n       (rst_bb_n),
    .dfe_a_valid    (dfe_a_valid),
    .dfe_a_data     (dfe_a_data),
    .dfe_b_valid    (dfe_b_valid),
    .dfe_b_data     (dfe_b_data),
    .clk_dsm        (clk_dsm),
    .rst_dsm_n      (rst_dsm_n),
    .pulse_a        (pulse_a),
    .pulse_b        (pulse_b),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;

  initial begin
    #(0.3);
    forever #(DSM_PERIOD / 2) clk_dsm = ~clk_dsm;
  end

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // DFE traffic with known values, ignored while the channels are disabled
  always @(posedge clk_bb) begin
    dfe_a_valid <= 1'($urandom);
    dfe_a_data <= $urandom;
    dfe_b_valid <= 1'($urandom);
    dfe_b_data <= $urandom;
  end

  // Output watch
  logic watching = 1'b0;
  int   errors = 0;
  int   reported = 0;
  int   samples = 0;
  int   registers_read = 0;

  task automatic check_outputs(input string clock);
    samples++;
    if ($isunknown({ring_out_valid, ring_out, pulse_a, pulse_b, scan_out})) begin
      errors++;
      if (reported < 10)
        $error("at %0t (%s): ring_out_valid %b ring_out %b pulse_a %b pulse_b %b scan_out %b", $realtime,
               clock, ring_out_valid, ring_out, pulse_a, pulse_b, scan_out);
      reported++;
    end
  endtask

  always @(negedge clk_dsm)
    if (watching)
      check_outputs("clk_dsm");

  always @(negedge clk_ring)
    if (watching)
      check_outputs("clk_ring");

  // Ring access
  logic [7:0] answer [$];

  always @(posedge clk_ring)
    if (ring_out_valid === 1'b1)
      answer.push_back(ring_out);

  task automatic send(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in = bytes[i];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in = '0;
    ring_in_valid = 1'b0;
  endtask

  // Read count registers from address of one node; data bytes are placeholders
  task automatic ring_read(input int node, input logic [7:0] address, input int count,
                           output logic [7:0] data [$]);
    logic [7:0] packet [$];
    packet.push_back({4'(node), 1'b1, 3'(count - 1)});
    packet.push_back(address);
    for (int i = 0; i < count; i++)
      packet.push_back(8'h00);
    answer.delete();
    send(packet);
    repeat (4) @(negedge clk_ring);
    data.delete();
    if (answer.size() != count + 2) begin
      errors++;
      $error("read of node %0d at %h: %0d bytes came back, expected %0d", node, address, answer.size(), count + 2);
    end else begin
      for (int i = 0; i < count; i++)
        data.push_back(answer[i + 2]);
    end
  endtask

  // Every register of both nodes, eight at a time
  task automatic read_registers(input string label);
    logic [7:0] data [$];
    for (int node = 0; node < 2; node++) begin
      for (int address = 8'h00; address < 8'h30; address += 8) begin
        ring_read(node, 8'(address), 8, data);
        if (address == 8'h20 && data.size() == 8)
          $display("%s: node %0d STATUS %b", label, node, data[0]);
        foreach (data[i]) begin
          registers_read++;
          if ($isunknown(data[i])) begin
            errors++;
            $error("%s: node %0d register %h reads %b", label, node, address + i, data[i]);
          end
        end
      end
    end
  endtask

  // Wait until the hub releases and STATUS.BUSY reads 0 on both nodes
  task automatic wait_idle(input string label);
    logic [7:0] data [$];
    int node_busy;
    for (int attempt = 0; attempt < 20; attempt++) begin
      node_busy = 0;
      for (int node = 0; node < 2; node++) begin
        ring_read(node, 8'h20, 1, data);
        if (data.size() != 1 || data[0][6] !== 1'b0)
          node_busy++;
      end
      if (node_busy == 0)
        return;
      repeat (SETTLE_CYCLES / 10) @(negedge clk_ring);
    end
    errors++;
    $error("%s: STATUS.BUSY does not clear", label);
  endtask

  task automatic release_all();
    rst_bb_n = 1'b1;
    rst_dsm_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  initial begin
    // All three resets together, from the unknown start
    repeat (RESET_CYCLES) @(negedge clk_ring);
    release_all();
    repeat (4) @(negedge clk_ring);
    watching = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_ring);
    wait_idle("after all resets");
    read_registers("after all resets");

    // Each reset alone
    rst_bb_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_ring);
    release_all();
    repeat (SETTLE_CYCLES) @(negedge clk_ring);
    wait_idle("after rst_bb_n");
    read_registers("after rst_bb_n");

    rst_dsm_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_ring);
    release_all();
    repeat (SETTLE_CYCLES) @(negedge clk_ring);
    wait_idle("after rst_dsm_n");
    read_registers("after rst_dsm_n");

    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_ring);
    release_all();
    repeat (SETTLE_CYCLES) @(negedge clk_ring);
    wait_idle("after rst_ring_n");
    read_registers("after rst_ring_n");

    $display("%0d output samples, %0d register bytes read", samples, registers_read);
    if (errors == 0 && samples > 0 && registers_read == 4 * 2 * 48)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL errors=%0d", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
