// ============================================================================
// fal_seq.sv -- fragment acceptance, queue and alignment sequencing
// ============================================================================

module fal_seq #(
  parameter int DEPTH = 64
) (
  input  logic               clk,
  input  logic               core_rst_n,

  // Descriptor port
  input  logic               desc_valid,
  input  logic [47:0]        desc_data,
  output logic               desc_ready,

  // Stitchers
  input  logic               start0,
  input  logic               end0,
  input  logic               start1,
  input  logic               end1,
  input  logic               has_room0,
  input  logic               has_room1,
  input  logic [11:0]        wr_ptr0,
  input  logic [11:0]        committed0,
  input  logic [11:0]        wr_ptr1,
  input  logic [11:0]        committed1,
  output logic               store,
  output logic               flush,

  // Fills and address generator
  output logic               fill_start,
  output logic               fill_done,
  output logic [11:0]        frag_base,
  output logic signed [10:0] offset0,
  output logic signed [10:0] offset1,
  output logic               closed,
  output logic [13:0]        stored_pairs,
  output logic               align_start,
  input  logic               adv,
  input  logic               issue,
  input  logic               align_done,
  input  logic               align_busy,
  input  logic signed [5:0]  carry,

  // Loop state
  input  logic [15:0]        loop_phase,
  input  logic [13:0]        loop_fr,
  input  logic [18:0]        loop_f,
  input  logic [11:0]        loop_is,
  output logic               load,
  output logic [15:0]        load_phase,
  output logic [13:0]        load_fr,
  output logic [18:0]        load_f,
  output logic [11:0]        load_is,

  // Output framing
  output logic [7:0]         aln_tag,

  // State and seed memories
  output logic               state_req,
  output logic               state_we,
  output logic [6:0]         state_addr,
  output logic [63:0]        state_wdata,
  input  logic [63:0]        state_rdata,
  input  logic               state_rvalid,
  output logic               seed_req,
  output logic               seed_we,
  output logic [6:0]         seed_addr,
  output logic [63:0]        seed_wdata,
  input  logic [63:0]        seed_rdata,
  input  logic               seed_rvalid,

  // Register access to the memories
  input  logic               mem_req,
  input  logic               mem_state,
  input  logic               mem_we,
  input  logic [6:0]         mem_entry,
  input  logic [63:0]        mem_wdata,
  output logic               mem_grant,
  output logic               mem_rvalid,
  output logic [63:0]        mem_rdata,

  // Status
  output logic [3:0]         events,
  output logic               busy,
  output logic [15:0]        aligned_count,
  output logic [15:0]        dropped_count,

  // Root clock gate enables
  output logic               gate_reader0,
  output logic               gate_reader1,
  output logic               gate_align,
  output logic               core_reset
);

  // Fine skew range of the window
  localparam int                 HALF  = DEPTH / 2;
  localparam logic signed [18:0] F_MAX = 19'((HALF - 3) * 4096 - 1);
  localparam logic signed [18:0] F_MIN = 19'(-(HALF - 3) * 4096);

  // Descriptor fields
  localparam int TAG      = 0;
  localparam int START    = 8;
  localparam int SAVE     = 10;
  localparam int ZONE     = 11;
  localparam int SLOT     = 18;
  localparam int COARSE   = 25;
  localparam int MAXPAIRS = 35;

  localparam logic [1:0] START_RUNNING = 2'd0;
  localparam logic [1:0] START_RESTORE = 2'd2;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_OPEN,
    FRONT_DROP
  } front_t;

  typedef enum logic [2:0] {
    ALIGN_IDLE,
    ALIGN_FETCH,
    ALIGN_WAIT,
    ALIGN_LOAD,
    ALIGN_START,
    ALIGN_RUN,
    ALIGN_SAVE
  } align_t;

  logic               reset_q;

  // Descriptor slot
  logic               slot_full_q;
  logic               slot_take;
  logic               slot_consume;
  logic               slot_full_next;
  logic               desc_ready_q;
  logic [47:0]        slot_q;

  // Fragment queue
  logic [1:0]         head_q;
  logic [1:0]         tail_q;
  logic [2:0]         count_q;
  logic [1:0]         open_index;
  logic               queue_full;
  logic               push;
  logic               pop;
  logic [11:0]        entry_base   [4];
  logic [13:0]        entry_pairs  [4];
  logic               entry_closed [4];
  logic [7:0]         entry_tag    [4];
  logic [1:0]         entry_start  [4];
  logic               entry_save   [4];
  logic [6:0]         entry_zone   [4];
  logic [6:0]         entry_slot   [4];
  logic [9:0]         entry_coarse [4];

  // Front end
  front_t             front_state;
  logic               any_start;
  logic               both_start;
  logic               any_end;
  logic               room;
  logic               accept;
  logic               drop;
  logic               store_now;
  logic               close_now;
  logic               limit_now;
  logic [13:0]        open_pairs_q;
  logic [13:0]        pairs_next;
  logic [12:0]        pairs_left_q;
  logic               at_limit_q;
  front_t             front_next;
  logic               event_overrun;
  logic               event_no_desc;
  logic               event_pairing;
  logic               event_framing;
  logic [3:0]         events_q;

  // Alignment
  align_t             align_state;
  logic [7:0]         cur_tag;
  logic [1:0]         cur_start;
  logic               cur_save;
  logic [6:0]         cur_zone;
  logic [6:0]         cur_slot;
  logic [11:0]        cur_base;
  logic [9:0]         cur_coarse;
  logic               refresh_q;
  logic               closed_q;
  logic [13:0]        pairs_q;
  logic               fill_start_q;
  logic               fill_done_q;
  logic               align_start_q;
  logic               load_q;
  logic [15:0]        stage_phase;
  logic [13:0]        stage_fr;
  logic [18:0]        stage_f;
  logic [11:0]        stage_is;
  logic signed [5:0]  stage_offset;
  logic signed [18:0] fetched_f;
  logic [15:0]        aligned_q;
  logic [15:0]        dropped_q;

  // Memory access
  logic               seq_seed_read;
  logic               seq_state_read;
  logic               seq_state_write;
  logic               ahb_seed;
  logic               ahb_state;
  logic [2:0]         seed_owner_q;
  logic [2:0]         state_owner_q;
  logic               seq_rvalid;
  logic [60:0]        seq_rdata;

  // Output tag
  logic               first_pending_q;
  logic [2:0]         first_stage_q;
  logic [7:0]         aln_tag_q;

  // Gate enables
  logic               sequencing;
  logic               reader0_busy;
  logic               reader1_busy;
  logic [2:0]         reader0_linger_q;
  logic [2:0]         reader1_linger_q;
  logic [2:0]         align_linger_q;

  always_ff @(posedge clk) begin
    reset_q <= !core_rst_n;
  end

  // ==========================================================================
  // Descriptor slot
  // ==========================================================================

  // Every start outside a fragment takes the descriptor in the slot, accepted
  // or dropped. A descriptor arriving in the same cycle belongs to the next
  // start, since the flags of this one were captured an edge earlier.
  assign slot_take      = desc_valid && desc_ready_q;
  assign slot_consume   = (front_state == FRONT_IDLE) && any_start;
  assign slot_full_next = !reset_q && (slot_take || (slot_full_q && !slot_consume));

  always_ff @(posedge clk) begin
    slot_full_q <= slot_full_next;
  end

  // Ready rises in the first cycle after reset, so the raw reset pin is used
  // here: reset_q would hold it low one cycle too long.
  always_ff @(posedge clk) begin
    desc_ready_q <= core_rst_n && !slot_full_next;
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      slot_q <= desc_data;
    end
  end

  // ==========================================================================
  // Fragment acceptance
  // ==========================================================================

  assign any_start  = start0 || start1;
  assign both_start = start0 && start1;
  assign any_end    = end0 || end1;
  assign room       = has_room0 && has_room1;
  assign queue_full = count_q[2];
  assign open_index = tail_q - 2'd1;

  always_comb begin
    accept        = 1'b0;
    drop          = 1'b0;
    store_now     = 1'b0;
    close_now     = 1'b0;
    limit_now     = 1'b0;
    event_overrun = 1'b0;
    event_no_desc = 1'b0;
    event_pairing = 1'b0;
    event_framing = 1'b0;
    front_next    = front_state;
    pairs_next    = open_pairs_q;

    case (front_state)
      FRONT_IDLE: begin
        if (both_start) begin
          if (!slot_full_q) begin
            drop          = 1'b1;
            event_no_desc = 1'b1;
          end else if (queue_full || !room) begin
            drop          = 1'b1;
            event_overrun = 1'b1;
          end else begin
            accept        = 1'b1;
            store_now     = 1'b1;
            pairs_next    = 14'd1;
            limit_now     = slot_q[MAXPAIRS +: 13] == 13'd1;
            close_now     = any_end || limit_now;
            event_pairing = end0 != end1;
            event_framing = limit_now && !any_end;
          end
        end else if (any_start) begin
          drop          = 1'b1;
          event_pairing = 1'b1;
        end
        if (drop && !any_end) begin
          front_next = FRONT_DROP;
        end else if (accept && !close_now) begin
          front_next = FRONT_OPEN;
        end else if (accept && !any_end) begin
          front_next = FRONT_DROP;
        end
      end

      FRONT_OPEN: begin
        event_framing = any_start;
        event_pairing = end0 != end1;
        if (!room) begin
          close_now     = 1'b1;
          event_overrun = 1'b1;
        end else begin
          store_now  = 1'b1;
          pairs_next = open_pairs_q + 14'd1;
          limit_now  = at_limit_q;
          close_now  = any_end || limit_now;
          if (limit_now && !any_end) begin
            event_framing = 1'b1;
          end
        end
        if (close_now && any_end) begin
          front_next = FRONT_IDLE;
        end else if (close_now) begin
          front_next = FRONT_DROP;
        end
      end

      default: begin
        if (any_end) begin
          front_next = FRONT_IDLE;
        end
      end
    endcase

    // No decision while the domain is in reset
    if (reset_q) begin
      accept        = 1'b0;
      drop          = 1'b0;
      store_now     = 1'b0;
      close_now     = 1'b0;
      event_overrun = 1'b0;
      event_no_desc = 1'b0;
      event_pairing = 1'b0;
      event_framing = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      front_state <= FRONT_IDLE;
      events_q    <= '0;
    end else begin
      front_state <= front_next;
      events_q    <= {event_framing, event_pairing, event_no_desc, event_overrun};
    end
  end

  // Pair count and limit of the open fragment. The count is cleared in
  // reset, so that its first load rests on no power-up value; the reset is
  // part of the load enable, as for the counters below.
  always_ff @(posedge clk) begin
    if (reset_q || accept || store_now) begin
      open_pairs_q <= reset_q ? 14'd0 : pairs_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pairs_left_q <= slot_q[MAXPAIRS +: 13] - 13'd1;
      at_limit_q   <= slot_q[MAXPAIRS +: 13] == 13'd2;
    end else if (store_now) begin
      pairs_left_q <= pairs_left_q - 13'd1;
      at_limit_q   <= pairs_left_q == 13'd2;
    end
  end

  assign store = store_now;
  assign flush = close_now;

  // ==========================================================================
  // Fragment queue
  // ==========================================================================

  assign push = accept;
  assign pop  = (align_state == ALIGN_RUN) && align_done && !reset_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push && (tail_q == k[1:0])) begin
        entry_base[k]   <= wr_ptr0;
        entry_tag[k]    <= slot_q[TAG +: 8];
        entry_start[k]  <= slot_q[START +: 2];
        entry_save[k]   <= slot_q[SAVE];
        entry_zone[k]   <= slot_q[ZONE +: 7];
        entry_slot[k]   <= slot_q[SLOT +: 7];
        entry_coarse[k] <= slot_q[COARSE +: 10];
      end
    end
  end

  // An entry's pair count and closed flag are written once, when it closes
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push && (tail_q == k[1:0])) begin
        entry_closed[k] <= close_now;
        entry_pairs[k]  <= pairs_next;
      end else if (close_now && !accept && (open_index == k[1:0])) begin
        entry_closed[k] <= 1'b1;
        entry_pairs[k]  <= pairs_next;
      end
    end
  end

  // Length seen by the fills and the address generator, one cycle behind.
  // It is refreshed only after an edge that changed the queue.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      refresh_q <= 1'b1;
    end else begin
      refresh_q <= accept || store_now || close_now || pop;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_q) begin
      closed_q <= entry_closed[head_q];
      if ((front_state == FRONT_OPEN) && (head_q == open_index)) begin
        pairs_q <= open_pairs_q;
      end else begin
        pairs_q <= entry_pairs[head_q];
      end
    end
  end

  // ==========================================================================
  // Alignment sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if ((align_state == ALIGN_IDLE) && (count_q != 3'd0)) begin
      cur_tag    <= entry_tag[head_q];
      cur_start  <= entry_start[head_q];
      cur_save   <= entry_save[head_q];
      cur_zone   <= entry_zone[head_q];
      cur_slot   <= entry_slot[head_q];
      cur_base   <= entry_base[head_q];
      cur_coarse <= entry_coarse[head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      align_state   <= ALIGN_IDLE;
      load_q        <= 1'b0;
      fill_start_q  <= 1'b0;
      align_start_q <= 1'b0;
      fill_done_q   <= 1'b0;
    end else begin
      load_q        <= 1'b0;
      fill_start_q  <= 1'b0;
      align_start_q <= 1'b0;
      fill_done_q   <= 1'b0;
      case (align_state)
        ALIGN_IDLE: begin
          if (count_q != 3'd0) begin
            align_state <= ALIGN_FETCH;
          end
        end
        ALIGN_FETCH: begin
          if (cur_start == START_RUNNING) begin
            align_state <= ALIGN_LOAD;
            load_q      <= 1'b1;
          end else begin
            align_state <= ALIGN_WAIT;
          end
        end
        ALIGN_WAIT: begin
          if (seq_rvalid) begin
            align_state <= ALIGN_LOAD;
            load_q      <= 1'b1;
          end
        end
        ALIGN_LOAD: begin
          align_state   <= ALIGN_START;
          fill_start_q  <= 1'b1;
          align_start_q <= 1'b1;
        end
        ALIGN_START: begin
          align_state <= ALIGN_RUN;
        end
        ALIGN_RUN: begin
          if (align_done && cur_save) begin
            align_state <= ALIGN_SAVE;
            fill_done_q <= 1'b1;
          end else if (align_done) begin
            align_state <= ALIGN_IDLE;
            fill_done_q <= 1'b1;
          end
        end
        default: begin
          align_state <= ALIGN_IDLE;
        end
      endcase
    end
  end

  // State staging, from the running loops or from a memory entry
  assign fetched_f = seq_rdata[48:30];

  logic stage_running;
  logic stage_fetched;

  assign stage_running = (align_state == ALIGN_FETCH) && (cur_start == START_RUNNING);
  assign stage_fetched = (align_state == ALIGN_WAIT) && seq_rvalid;

  // The start offset is cleared in reset: the end of the stored samples
  // reads it before the first staging, and the distance register loads
  // that end
  always_ff @(posedge clk) begin
    if (reset_q || stage_running || stage_fetched) begin
      stage_offset <= (!reset_q && stage_running) ? carry : 6'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_running) begin
      stage_phase  <= loop_phase;
      stage_fr     <= loop_fr;
      stage_f      <= loop_f;
      stage_is     <= loop_is;
    end else if (stage_fetched) begin
      stage_phase  <= seq_rdata[15:0];
      stage_fr     <= seq_rdata[29:16];
      stage_is     <= seq_rdata[60:49];
      if (fetched_f > F_MAX) begin
        stage_f <= F_MAX;
      end else if (fetched_f < F_MIN) begin
        stage_f <= F_MIN;
      end else begin
        stage_f <= fetched_f;
      end
    end
  end

  // Counters
  // The reset is part of each load enable, so that synthesis gates the
  // counters' clock by it. A reset that overrides the enable keeps them on
  // the free-running clock in idle (runs/17).
  always_ff @(posedge clk) begin
    if (reset_q || pop) begin
      aligned_q <= reset_q ? 16'd0 : aligned_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || drop) begin
      dropped_q <= reset_q ? 16'd0 : dropped_q + 16'd1;
    end
  end

  // ==========================================================================
  // Memory arbitration
  // ==========================================================================

  // The sequencer takes a memory in the cycle it needs it. A register access
  // to the same memory waits for the next free cycle.
  assign seq_seed_read   = !reset_q && (align_state == ALIGN_FETCH) && (cur_start != START_RUNNING) && (cur_start != START_RESTORE);
  assign seq_state_read  = !reset_q && (align_state == ALIGN_FETCH) && (cur_start == START_RESTORE);
  assign seq_state_write = !reset_q && (align_state == ALIGN_SAVE);

  assign ahb_seed  = !reset_q && mem_req && !mem_state && !seq_seed_read;
  assign ahb_state = !reset_q && mem_req && mem_state && !seq_state_read && !seq_state_write;
  assign mem_grant = ahb_seed || ahb_state;

  assign seed_req    = seq_seed_read || ahb_seed;
  assign seed_we     = ahb_seed && mem_we;
  assign seed_addr   = seq_seed_read ? cur_zone : mem_entry;
  assign seed_wdata  = mem_wdata;

  assign state_req   = seq_state_read || seq_state_write || ahb_state;
  assign state_we    = seq_state_write || (ahb_state && mem_we);
  assign state_addr  = (seq_state_read || seq_state_write) ? cur_slot : mem_entry;
  assign state_wdata = seq_state_write ? {3'd0, loop_is, loop_f, loop_fr, loop_phase} : mem_wdata;

  // Read owners, three cycles to match the wrapper latency
  always_ff @(posedge clk) begin
    seed_owner_q  <= {seed_owner_q[1:0], seq_seed_read};
    state_owner_q <= {state_owner_q[1:0], seq_state_read};
  end

  assign seq_rvalid = (seed_rvalid && seed_owner_q[2]) || (state_rvalid && state_owner_q[2]);
  // The start field is steady during the fetch, so it selects the entry
  // instead of the late owner bit, off the path into the saturation.
  assign seq_rdata  = (cur_start == START_RESTORE) ? state_rdata[60:0] : seed_rdata[60:0];
  assign mem_rvalid = (seed_rvalid && !seed_owner_q[2]) || (state_rvalid && !state_owner_q[2]);
  assign mem_rdata  = (state_rvalid && !state_owner_q[2]) ? state_rdata : seed_rdata;

  // ==========================================================================
  // Output tag
  // ==========================================================================

  // Step 0 is followed from A through W1 and I2, so the tag changes at the
  // advance that moves it into I3, together with aln_first.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      first_pending_q <= 1'b0;
      first_stage_q   <= '0;
    end else begin
      if (align_start_q) begin
        first_pending_q <= 1'b1;
      end else if (adv && issue) begin
        first_pending_q <= 1'b0;
      end
      if (adv) begin
        first_stage_q <= {first_stage_q[1:0], issue && first_pending_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv && first_stage_q[2]) begin
      aln_tag_q <= cur_tag;
    end
  end

  // ==========================================================================
  // Root clock gate enables
  // ==========================================================================

  // Each gate stays open three cycles after its unit goes quiet, so the
  // last buffer write and the SRAM wrapper registers behind it still clock.
  assign sequencing   = (align_state != ALIGN_IDLE) || align_busy;
  assign reader0_busy = start0 || (front_state == FRONT_OPEN) || (committed0 != wr_ptr0) || sequencing;
  assign reader1_busy = start1 || (front_state == FRONT_OPEN) || (committed1 != wr_ptr1) || sequencing;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      reader0_linger_q <= '1;
      reader1_linger_q <= '1;
      align_linger_q   <= '1;
    end else begin
      if (reader0_busy || (reader0_linger_q != 3'd0)) begin
        reader0_linger_q <= {reader0_linger_q[1:0], reader0_busy};
      end
      if (reader1_busy || (reader1_linger_q != 3'd0)) begin
        reader1_linger_q <= {reader1_linger_q[1:0], reader1_busy};
      end
      if (sequencing || (align_linger_q != 3'd0)) begin
        align_linger_q <= {align_linger_q[1:0], sequencing};
      end
    end
  end

  // The root gates open on the registered reset only, because the port
  // reset arrives too late for the gate latches at the tree root
  assign gate_reader0 = reset_q || reader0_busy || (reader0_linger_q != 3'd0);
  assign gate_reader1 = reset_q || reader1_busy || (reader1_linger_q != 3'd0);
  assign gate_align   = reset_q || sequencing || (align_linger_q != 3'd0);
  assign core_reset   = reset_q;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign desc_ready    = desc_ready_q;
  assign fill_start    = fill_start_q;
  assign fill_done     = fill_done_q;
  assign align_start   = align_start_q;
  assign frag_base     = cur_base;
  assign offset0       = {{5{stage_offset[5]}}, stage_offset};
  assign offset1       = {cur_coarse[9], cur_coarse} + {{5{stage_offset[5]}}, stage_offset};
  assign closed        = closed_q;
  assign stored_pairs  = pairs_q;
  assign load          = load_q;
  assign load_phase    = stage_phase;
  assign load_fr       = stage_fr;
  assign load_f        = stage_f;
  assign load_is       = stage_is;
  assign aln_tag       = aln_tag_q;
  assign events        = events_q;
  assign busy          = (count_q != 3'd0) || (align_state != ALIGN_IDLE);
  assign aligned_count = aligned_q;
  assign dropped_count = dropped_q;

endmodule
