// ============================================================================
// fal.sv -- dual-reader fragment aligner, block top
// ============================================================================

module fal #(
  parameter int DEPTH = 96
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // Reader front ends
  input  logic [15:0] fe0_sample,
  input  logic        fe0_start,
  input  logic        fe0_end,
  input  logic [15:0] fe1_sample,
  input  logic        fe1_start,
  input  logic        fe1_end,

  // Descriptors
  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  output logic        desc_ready,

  // Aligned samples
  output logic        aln_valid,
  output logic [15:0] aln_sample0,
  output logic [15:0] aln_sample1,
  output logic        aln_first,
  output logic        aln_last,
  output logic [7:0]  aln_tag,

  // AHB-Lite configuration port
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Scan
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int AW = $clog2(DEPTH);

  // Root clocks
  logic               gclk_reader0;
  logic               gclk_reader1;
  logic               gclk_align;
  logic               gate_reader0;
  logic               gate_reader1;
  logic               gate_align;
  logic               core_reset;

  // Stitchers and buffers
  logic               start0;
  logic               end0;
  logic               start1;
  logic               end1;
  logic               store;
  logic               flush;
  logic               has_room0;
  logic               has_room1;
  logic [11:0]        committed0;
  logic [11:0]        committed1;
  logic [11:0]        wr_ptr0;
  logic [11:0]        wr_ptr1;
  logic [11:0]        release_ptr0;
  logic [11:0]        release_ptr1;
  logic               buf_wr_en0;
  logic [8:0]         buf_wr_addr0;
  logic [63:0]        buf_wr_data0;
  logic               buf_wr_en1;
  logic [8:0]         buf_wr_addr1;
  logic [63:0]        buf_wr_data1;
  logic               buf_rd_req0;
  logic [8:0]         buf_rd_addr0;
  logic               buf_rd_ack0;
  logic [63:0]        buf_rd_data0;
  logic               buf_rd_valid0;
  logic               buf_rd_req1;
  logic [8:0]         buf_rd_addr1;
  logic               buf_rd_ack1;
  logic [63:0]        buf_rd_data1;
  logic               buf_rd_valid1;

  // Fills and windows
  logic               fill_start;
  logic               fill_done;
  logic [11:0]        frag_base;
  logic signed [10:0] offset0;
  logic signed [10:0] offset1;
  logic signed [5:0]  carry;
  logic               closed;
  logic [13:0]        stored_pairs;
  logic signed [15:0] w_coord0;
  logic signed [15:0] w_coord1;
  logic               full0;
  logic               full1;
  logic               win_we0;
  logic [AW-1:0]      win_entry0;
  logic [7:0]         win_data00;
  logic [7:0]         win_data01;
  logic               win_we1;
  logic [AW-1:0]      win_entry1;
  logic [7:0]         win_data10;
  logic [7:0]         win_data11;
  logic [6*AW-1:0]    raddr0;
  logic [6*AW-1:0]    raddr1;
  logic [47:0]        win_rdata0;
  logic [47:0]        win_rdata1;

  // Address generator and interpolators
  logic               align_start;
  logic               align_done;
  logic               align_busy;
  logic               adv;
  logic               issue;
  logic signed [15:0] base0_a;
  logic signed [15:0] base1_a;
  logic               v_i2;
  logic [5:0]         pha0;
  logic [5:0]         phb0;
  logic [5:0]         pha1;
  logic [5:0]         phb1;
  logic [1:0]         d0;
  logic [1:0]         d1;
  logic               v_i3;
  logic               first_i3;
  logic [7:0]         y0a;
  logic [7:0]         y0b;
  logic [7:0]         y1a;
  logic [7:0]         y1b;

  // Loops
  logic [31:0]        loop_p;
  logic [16:0]        prop_step;
  logic               prop_valid;
  logic [13:0]        loop_fr;
  logic [18:0]        loop_f;
  logic [11:0]        loop_is;
  logic               load;
  logic [15:0]        load_phase;
  logic [13:0]        load_fr;
  logic [18:0]        load_f;
  logic [11:0]        load_is;

  // Configuration and status
  logic [23:0]        eq0;
  logic [23:0]        eq1;
  logic [9:0]         slicer;
  logic [3:0]         kp;
  logic [3:0]         ki;
  logic [2:0]         skp;
  logic [2:0]         ski;
  logic [3:0]         events;
  logic               busy;
  logic [15:0]        aligned_count;
  logic [15:0]        dropped_count;

  // Memories
  logic               mem_req;
  logic               mem_state;
  logic               mem_we;
  logic [6:0]         mem_entry;
  logic [63:0]        mem_wdata;
  logic               mem_grant;
  logic               mem_rvalid;
  logic [63:0]        mem_rdata;
  logic               state_req;
  logic               state_we;
  logic [6:0]         state_addr;
  logic [63:0]        state_wdata;
  logic [63:0]        state_rdata;
  logic               state_rvalid;
  logic               seed_req;
  logic               seed_we;
  logic [6:0]         seed_addr;
  logic [63:0]        seed_wdata;
  logic [63:0]        seed_rdata;
  logic               seed_rvalid;

  // Clock-domain crossing
  logic               xfer_req;
  logic               xfer_rst_req;
  logic [9:0]         xfer_addr;
  logic               xfer_write;
  logic [31:0]        xfer_wdata;
  logic               core_ack;
  logic               core_in_restart;
  logic               core_awaiting;
  logic               core_irq;
  logic [31:0]        core_rdata;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  fal_clock_gate u_gate_reader0 (
    .clk     (core_clk),
    .enable  (gate_reader0),
    .scan_en (scan_en),
    .gclk    (gclk_reader0)
  );

  fal_clock_gate u_gate_reader1 (
    .clk     (core_clk),
    .enable  (gate_reader1),
    .scan_en (scan_en),
    .gclk    (gclk_reader1)
  );

  fal_clock_gate u_gate_align (
    .clk     (core_clk),
    .enable  (gate_align),
    .scan_en (scan_en),
    .gclk    (gclk_align)
  );

  // ==========================================================================
  // Reader 0
  // ==========================================================================

  fal_stitcher u_stitch0 (
    .clk         (core_clk),
    .gclk        (gclk_reader0),
    .core_reset  (core_reset),
    .fe_sample   (fe0_sample),
    .fe_start    (fe0_start),
    .fe_end      (fe0_end),
    .start_q     (start0),
    .end_q       (end0),
    .store       (store),
    .flush       (flush),
    .has_room    (has_room0),
    .committed   (committed0),
    .wr_ptr      (wr_ptr0),
    .release_ptr (release_ptr0),
    .wr_en      (buf_wr_en0),
    .wr_addr    (buf_wr_addr0),
    .wr_data    (buf_wr_data0)
  );

  fal_fragbuf u_buf0 (
    .clk        (gclk_reader0),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .wr_en      (buf_wr_en0),
    .wr_addr    (buf_wr_addr0),
    .wr_data    (buf_wr_data0),
    .rd_req     (buf_rd_req0),
    .rd_addr    (buf_rd_addr0),
    .rd_ack     (buf_rd_ack0),
    .rd_data    (buf_rd_data0),
    .rd_valid   (buf_rd_valid0)
  );

  fal_fill #(
    .DEPTH (DEPTH)
  ) u_fill0 (
    .clk          (gclk_reader0),
    .core_reset   (core_reset),
    .start        (fill_start),
    .frag_base    (frag_base),
    .offset       (offset0),
    .closed       (closed),
    .stored_pairs (stored_pairs),
    .committed    (committed0),
    .base_a       (base0_a),
    .done         (fill_done),
    .w_coord      (w_coord0),
    .full         (full0),
    .release_ptr  (release_ptr0),
    .rd_req     (buf_rd_req0),
    .rd_addr    (buf_rd_addr0),
    .rd_ack     (buf_rd_ack0),
    .rd_data    (buf_rd_data0),
    .rd_valid   (buf_rd_valid0),
    .win_we       (win_we0),
    .win_entry    (win_entry0),
    .win_data0    (win_data00),
    .win_data1    (win_data01)
  );

  fal_window #(
    .DEPTH (DEPTH)
  ) u_window0 (
    .clk    (gclk_reader0),
    .we     (win_we0),
    .wentry (win_entry0),
    .wdata0 (win_data00),
    .wdata1 (win_data01),
    .raddr  (raddr0),
    .rdata  (win_rdata0)
  );

  fal_interp u_interp0 (
    .clk   (gclk_reader0),
    .adv   (adv),
    .v_i2  (v_i2),
    .rdata (win_rdata0),
    .pha   (pha0),
    .phb   (phb0),
    .d     (d0),
    .ya    (y0a),
    .yb    (y0b)
  );

  // ==========================================================================
  // Reader 1
  // ==========================================================================

  fal_stitcher u_stitch1 (
    .clk         (core_clk),
    .gclk        (gclk_reader1),
    .core_reset  (core_reset),
    .fe_sample   (fe1_sample),
    .fe_start    (fe1_start),
    .fe_end      (fe1_end),
    .start_q     (start1),
    .end_q       (end1),
    .store       (store),
    .flush       (flush),
    .has_room    (has_room1),
    .committed   (committed1),
    .wr_ptr      (wr_ptr1),
    .release_ptr (release_ptr1),
    .wr_en      (buf_wr_en1),
    .wr_addr    (buf_wr_addr1),
    .wr_data    (buf_wr_data1)
  );

  fal_fragbuf u_buf1 (
    .clk        (gclk_reader1),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .wr_en      (buf_wr_en1),
    .wr_addr    (buf_wr_addr1),
    .wr_data    (buf_wr_data1),
    .rd_req     (buf_rd_req1),
    .rd_addr    (buf_rd_addr1),
    .rd_ack     (buf_rd_ack1),
    .rd_data    (buf_rd_data1),
    .rd_valid   (buf_rd_valid1)
  );

  fal_fill #(
    .DEPTH (DEPTH)
  ) u_fill1 (
    .clk          (gclk_reader1),
    .core_reset   (core_reset),
    .start        (fill_start),
    .frag_base    (frag_base),
    .offset       (offset1),
    .closed       (closed),
    .stored_pairs (stored_pairs),
    .committed    (committed1),
    .base_a       (base1_a),
    .done         (fill_done),
    .w_coord      (w_coord1),
    .full         (full1),
    .release_ptr  (release_ptr1),
    .rd_req     (buf_rd_req1),
    .rd_addr    (buf_rd_addr1),
    .rd_ack     (buf_rd_ack1),
    .rd_data    (buf_rd_data1),
    .rd_valid   (buf_rd_valid1),
    .win_we       (win_we1),
    .win_entry    (win_entry1),
    .win_data0    (win_data10),
    .win_data1    (win_data11)
  );

  fal_window #(
    .DEPTH (DEPTH)
  ) u_window1 (
    .clk    (gclk_reader1),
    .we     (win_we1),
    .wentry (win_entry1),
    .wdata0 (win_data10),
    .wdata1 (win_data11),
    .raddr  (raddr1),
    .rdata  (win_rdata1)
  );

  fal_interp u_interp1 (
    .clk   (gclk_reader1),
    .adv   (adv),
    .v_i2  (v_i2),
    .rdata (win_rdata1),
    .pha   (pha1),
    .phb   (phb1),
    .d     (d1),
    .ya    (y1a),
    .yb    (y1b)
  );

  // ==========================================================================
  // Address generator and loops
  // ==========================================================================

  fal_addr_gen #(
    .DEPTH (DEPTH)
  ) u_addr (
    .clk          (gclk_align),
    .free_clk     (core_clk),
    .load_enable  (gate_align || scan_en),
    .core_rst_n   (core_rst_n),
    .core_reset   (core_reset),
    .start        (align_start),
    .closed       (closed),
    .stored_pairs (stored_pairs),
    .offset       (offset0[5:0]),
    .w_coord0     (w_coord0),
    .w_coord1     (w_coord1),
    .full0        (full0),
    .full1        (full1),
    .P            (loop_p),
    .prop_step    (prop_step),
    .prop_valid   (prop_valid),
    .load         (load),
    .FR           (loop_fr),
    .F            (loop_f),
    .adv          (adv),
    .issue        (issue),
    .base0_a      (base0_a),
    .base1_a      (base1_a),
    .raddr0       (raddr0),
    .raddr1       (raddr1),
    .pha0         (pha0),
    .phb0         (phb0),
    .pha1         (pha1),
    .phb1         (phb1),
    .d0           (d0),
    .d1           (d1),
    .v_i2         (v_i2),
    .v_i3         (v_i3),
    .first_i3     (first_i3),
    .aln_valid    (aln_valid),
    .aln_first    (aln_first),
    .aln_last     (aln_last),
    .done         (align_done),
    .busy         (align_busy),
    .carry        (carry)
  );

  fal_timing_loop u_timing (
    .clk        (gclk_align),
    .core_reset (core_reset),
    .adv        (adv),
    .issue      (issue),
    .v_i3       (v_i3),
    .first_i3   (first_i3),
    .y0a        (y0a),
    .y0b        (y0b),
    .y1a        (y1a),
    .y1b        (y1b),
    .g0         (eq0),
    .g1         (eq1),
    .thr        (slicer),
    .kp         (kp),
    .ki         (ki),
    .load       (load),
    .load_phase (load_phase),
    .load_fr    (load_fr),
    .P          (loop_p),
    .prop_step  (prop_step),
    .prop_valid (prop_valid),
    .FR         (loop_fr)
  );

  fal_skew_loop #(
    .DEPTH (DEPTH)
  ) u_skew (
    .clk        (gclk_align),
    .core_reset (core_reset),
    .adv        (adv),
    .v_i3       (v_i3),
    .first_i3   (first_i3),
    .y0a        (y0a),
    .y0b        (y0b),
    .y1a        (y1a),
    .y1b        (y1b),
    .skp        (skp),
    .ski        (ski),
    .load       (load),
    .load_f     (load_f),
    .load_is    (load_is),
    .F          (loop_f),
    .IS         (loop_is)
  );

  assign aln_sample0 = {y0b, y0a};
  assign aln_sample1 = {y1b, y1a};

  // ==========================================================================
  // Sequencer and memories
  // ==========================================================================

  fal_seq #(
    .DEPTH (DEPTH)
  ) u_seq (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .start0        (start0),
    .end0          (end0),
    .start1        (start1),
    .end1          (end1),
    .has_room0     (has_room0),
    .has_room1     (has_room1),
    .wr_ptr0       (wr_ptr0),
    .committed0    (committed0),
    .wr_ptr1       (wr_ptr1),
    .committed1    (committed1),
    .store         (store),
    .flush         (flush),
    .fill_start    (fill_start),
    .fill_done     (fill_done),
    .frag_base     (frag_base),
    .offset0       (offset0),
    .offset1       (offset1),
    .closed        (closed),
    .stored_pairs  (stored_pairs),
    .align_start   (align_start),
    .adv           (adv),
    .issue         (issue),
    .align_done    (align_done),
    .align_busy    (align_busy),
    .carry         (carry),
    .loop_phase    (loop_p[15:0]),
    .loop_fr       (loop_fr),
    .loop_f        (loop_f),
    .loop_is       (loop_is),
    .load          (load),
    .load_phase    (load_phase),
    .load_fr       (load_fr),
    .load_f        (load_f),
    .load_is       (load_is),
    .aln_tag       (aln_tag),
    .state_req     (state_req),
    .state_we      (state_we),
    .state_addr    (state_addr),
    .state_wdata   (state_wdata),
    .state_rdata   (state_rdata),
    .state_rvalid  (state_rvalid),
    .seed_req      (seed_req),
    .seed_we       (seed_we),
    .seed_addr     (seed_addr),
    .seed_wdata    (seed_wdata),
    .seed_rdata    (seed_rdata),
    .seed_rvalid   (seed_rvalid),
    .mem_req       (mem_req),
    .mem_state     (mem_state),
    .mem_we        (mem_we),
    .mem_entry     (mem_entry),
    .mem_wdata     (mem_wdata),
    .mem_grant     (mem_grant),
    .mem_rvalid    (mem_rvalid),
    .mem_rdata     (mem_rdata),
    .events        (events),
    .busy          (busy),
    .aligned_count (aligned_count),
    .dropped_count (dropped_count),
    .gate_reader0  (gate_reader0),
    .gate_reader1  (gate_reader1),
    .gate_align    (gate_align),
    .core_reset    (core_reset)
  );

  fal_sram_128x64 u_state_mem (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req        (state_req),
    .we         (state_we),
    .addr       (state_addr),
    .wdata      (state_wdata),
    .rdata      (state_rdata),
    .rvalid     (state_rvalid)
  );

  fal_sram_128x64 u_seed_mem (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req        (seed_req),
    .we         (seed_we),
    .addr       (seed_addr),
    .wdata      (seed_wdata),
    .rdata      (seed_rdata),
    .rvalid     (seed_rvalid)
  );

  // ==========================================================================
  // Registers and AHB
  // ==========================================================================

  fal_regs u_regs (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .req           (xfer_req),
    .rst_req       (xfer_rst_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .ack           (core_ack),
    .in_restart    (core_in_restart),
    .awaiting      (core_awaiting),
    .irq           (core_irq),
    .rdata         (core_rdata),
    .events        (events),
    .busy          (busy),
    .aligned_count (aligned_count),
    .dropped_count (dropped_count),
    .mem_req       (mem_req),
    .mem_state     (mem_state),
    .mem_we        (mem_we),
    .mem_entry     (mem_entry),
    .mem_wdata     (mem_wdata),
    .mem_grant     (mem_grant),
    .mem_rvalid    (mem_rvalid),
    .mem_rdata     (mem_rdata),
    .eq0           (eq0),
    .eq1           (eq1),
    .slicer        (slicer),
    .kp            (kp),
    .ki            (ki),
    .skp           (skp),
    .ski           (ski)
  );

  fal_ahb u_ahb (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .irq             (ahb_irq),
    .req             (xfer_req),
    .rst_req         (xfer_rst_req),
    .xfer_addr       (xfer_addr),
    .xfer_write      (xfer_write),
    .xfer_wdata      (xfer_wdata),
    .core_ack        (core_ack),
    .core_in_restart (core_in_restart),
    .core_awaiting   (core_awaiting),
    .core_irq        (core_irq),
    .core_rdata      (core_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
