// ============================================================================
// scan_shift_tb.sv -- scan shift of all nine chains, gate level
// ============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int PERIOD       = 10000;
  localparam int FABRIC_PHASE = 2500;
  localparam int MAX_CYCLES   = 8192;

  logic        core_clk;
  logic        fabric_clk;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic [8:0]  pattern [MAX_CYCLES];
  logic        core_done;
  logic        fabric_done;
  int          cycles;
  int          snapshots;
  int          log_handle;
  string       pattern_path;
  string       log_path;

  // Scan_en high makes every flop take SI, so the synchronous resets never
  // reach a flop. Both resets are held asserted as a tester would.
  fal dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b0),
    .fe0_sample    (16'd0),
    .fe0_start     (1'b0),
    .fe0_end       (1'b0),
    .fe1_sample    (16'd0),
    .fe1_start     (1'b0),
    .fe1_end       (1'b0),
    .desc_valid    (1'b0),
    .desc_data     (48'd0),
    .desc_ready    (),
    .aln_valid     (),
    .aln_sample0   (),
    .aln_sample1   (),
    .aln_first     (),
    .aln_last      (),
    .aln_tag       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "gatesim_flops.svh"

  // Setup
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES
        || !$value$plusargs("snapshots=%d", snapshots)) begin
      $display("usage: +pattern=FILE +log=FILE +cycles=N +snapshots=N (cycles <= %0d)",
               MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_path, pattern, 0, cycles - 1);
    log_handle = $fopen(log_path, "w");
  end

  // Core chains: output and flops sampled, then next bit applied, in the
  // low phase. One snapshot of the flops cannot tell two neighbours apart
  // when they hold the same value, so the last cycles take one each.
  initial begin
    core_clk  = 1'b0;
    core_done = 1'b0;
    scan_in[7:0] = 8'd0;
    #1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(PERIOD / 4);
      $fdisplay(log_handle, "core %0d %b", cycle, scan_out[7:0]);
      if (cycle > cycles - snapshots) begin
        write_core(log_handle, cycle);
      end
      if (cycle == cycles) begin
        break;
      end
      scan_in[7:0] = pattern[cycle][7:0];
      #(PERIOD / 4) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
    end
    core_done = 1'b1;
  end

  // Fabric chain, same scheme on its own clock
  initial begin
    fabric_clk  = 1'b0;
    fabric_done = 1'b0;
    scan_in[8]  = 1'b0;
    #(1 + FABRIC_PHASE);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(PERIOD / 4);
      $fdisplay(log_handle, "fabric %0d %b", cycle, scan_out[8]);
      if (cycle > cycles - snapshots) begin
        write_fabric(log_handle, cycle);
      end
      if (cycle == cycles) begin
        break;
      end
      scan_in[8] = pattern[cycle][8];
      #(PERIOD / 4) fabric_clk = 1'b1;
      #(PERIOD / 2) fabric_clk = 1'b0;
    end
    fabric_done = 1'b1;
  end

  // Finish
  initial begin
    wait (core_done && fabric_done);
    $fdisplay(log_handle, "end");
    $fclose(log_handle);
    $finish;
  end

endmodule
