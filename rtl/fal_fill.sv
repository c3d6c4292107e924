// ============================================================================
// fal_fill.sv -- buffer to window copy of one reader
// ============================================================================

module fal_fill #(
  parameter int DEPTH = 64,
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                start,
  input  logic [11:0]         frag_base,
  input  logic signed [10:0]  offset,
  input  logic                closed,
  input  logic [13:0]         stored_pairs,
  input  logic [11:0]         committed,
  input  logic signed [15:0]  base_a,
  input  logic                done,
  output logic signed [15:0]  w_coord,
  output logic                full,
  output logic [11:0]         release_ptr,
  output logic                rd_req,
  output logic [8:0]          rd_addr,
  input  logic                rd_ack,
  input  logic [63:0]         rd_data,
  input  logic                rd_valid,
  output logic                win_we,
  output logic [AW-1:0]       win_entry,
  output logic [7:0]          win_data0,
  output logic [7:0]          win_data1
);

  localparam int HALF = DEPTH / 2;

  // First coordinate and its entry, look-ahead limit while base_a = -1
  localparam logic signed [15:0] FIRST_COORD = 16'(2 - HALF);
  localparam logic [AW-1:0]      FIRST_ENTRY = AW'(HALF + 2);
  localparam logic [AW-1:0]      LAST_ENTRY  = AW'(DEPTH - 2);
  localparam logic signed [15:0] LIMIT_SPAN  = 16'(HALF + 2);
  localparam logic signed [15:0] FIRST_LIMIT = 16'(HALF + 1);

  localparam logic [1:0] QUEUE_WORDS = 2'd3;

  logic                active;
  logic                init_q;
  logic [11:0]         frag_base_q;
  logic signed [15:0]  first_sample_q;
  logic [11:0]         first_addr;

  logic signed [15:0]  coord_q;
  logic [AW-1:0]       entry_q;
  logic [2:0]          lane_q;
  logic signed [15:0]  limit_q;
  logic                full_q;
  logic [11:0]         release_q;

  logic [15:0]         commit_count_q;
  logic [11:0]         committed_q;
  logic [11:0]         committed_step;

  logic [8:0]          request_word_q;
  logic signed [15:0]  request_sample_q;
  logic signed [15:0]  length;
  logic signed [15:0]  committed_ahead;
  logic signed [15:0]  samples_left;
  logic                all_committed;
  logic                zero_word;
  logic                word_ready;
  logic [7:0]          lane_mask;
  logic                evaluate;
  logic                pending_set;

  logic                pending_q;
  logic                pending_zero_q;
  logic [7:0]          pending_mask_q;
  logic                issue;

  logic [2:0]          return_valid_q;
  logic [7:0]          return_mask_q [3];
  logic [63:0]         push_word;
  logic                push;

  logic [63:0]         queue_q [3];
  logic [1:0]          count_q;
  logic [1:0]          credit_q;
  logic [1:0]          push_slot;
  logic                pop;

  logic                pair_ready;
  logic                write_pair;
  logic [7:0]          data0;
  logic [7:0]          data1;
  logic [11:0]         frag_end;

  // --------------------------------------------------------------------------
  // Fragment start and end
  // --------------------------------------------------------------------------

  assign first_addr = frag_base_q + first_sample_q[11:0];
  assign frag_end   = frag_base_q + {stored_pairs[10:0], 1'b0};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active    <= 1'b0;
      init_q    <= 1'b0;
      release_q <= '0;
    end else if (start) begin
      active    <= 1'b1;
      init_q    <= 1'b1;
      release_q <= {frag_base[11:3], 3'b000};
    end else if (done) begin
      active    <= 1'b0;
      init_q    <= 1'b0;
      release_q <= frag_end & 12'hff8;
    end else begin
      init_q <= 1'b0;
      if (issue && !pending_zero_q) begin
        release_q <= {request_word_q, 3'b000};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frag_base_q    <= frag_base;
      first_sample_q <= FIRST_COORD + 16'(offset);
    end
  end

  // --------------------------------------------------------------------------
  // Committed samples of the fragment
  // --------------------------------------------------------------------------

  // The stitcher pointer wraps every 4096 samples, so the count of committed
  // samples is accumulated from its steps instead of compared directly.
  assign committed_step = committed - committed_q;

  always_ff @(posedge clk) begin
    if (start) begin
      committed_q    <= committed;
      commit_count_q <= {4'd0, committed - frag_base};
    end else if (active) begin
      committed_q    <= committed;
      commit_count_q <= commit_count_q + {4'd0, committed_step};
    end
  end

  // --------------------------------------------------------------------------
  // Word requests
  // --------------------------------------------------------------------------

  // A word wholly outside the fragment is a zero word and is not read. Lanes
  // of a read word that fall outside the fragment are masked to zero.
  assign length          = {1'b0, stored_pairs, 1'b0};
  assign committed_ahead = $signed(commit_count_q) - request_sample_q;
  assign samples_left    = length - request_sample_q;
  assign all_committed   = closed && ($signed(commit_count_q) >= length);
  assign zero_word       = (request_sample_q < -16'sd7) || (closed && (samples_left <= 16'sd0));
  assign word_ready      = (committed_ahead >= 16'sd8) || all_committed;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_mask[i] = (request_sample_q >= 16'(-i)) && (!closed || (samples_left > 16'(i)));
    end
  end

  assign evaluate    = active && !init_q && !pending_q && (credit_q < QUEUE_WORDS);
  assign pending_set = evaluate && (zero_word || word_ready);
  assign issue       = active && pending_q && (pending_zero_q || rd_ack);
  assign rd_req      = active && pending_q && !pending_zero_q;
  assign rd_addr     = request_word_q;

  always_ff @(posedge clk) begin
    if (core_reset || start || done) begin
      pending_q <= 1'b0;
    end else if (pending_set) begin
      pending_q <= 1'b1;
    end else if (issue) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_set) begin
      pending_zero_q <= zero_word;
      pending_mask_q <= zero_word ? 8'd0 : lane_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (init_q) begin
      request_word_q   <= first_addr[11:3];
      request_sample_q <= first_sample_q - 16'(first_addr[2:0]);
    end else if (issue) begin
      request_word_q   <= request_word_q + 9'd1;
      request_sample_q <= request_sample_q + 16'sd8;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Zero words take the same three cycles as reads, so words stay in order
  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      return_mask_q[0] <= pending_mask_q;
    end
    if (return_valid_q[0]) begin
      return_mask_q[1] <= return_mask_q[0];
    end
    if (return_valid_q[1]) begin
      return_mask_q[2] <= return_mask_q[1];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      push_word[8*i +: 8] = return_mask_q[2][i] ? rd_data[8*i +: 8] : 8'd0;
    end
  end

  assign push = return_valid_q[2];

  // Every real word must come back with rd_valid
  always_ff @(posedge clk) begin
    if (!core_reset && push && (return_mask_q[2] != 8'd0)) begin
      assert (rd_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  assign push_slot = pop ? count_q - 2'd1 : count_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (push && (push_slot == 2'(k))) begin
        queue_q[k] <= push_word;
      end else if (pop && (k < 2)) begin
        queue_q[k] <= queue_q[(k + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      count_q  <= '0;
      credit_q <= '0;
    end else begin
      count_q  <= count_q + {1'b0, push} - {1'b0, pop};
      credit_q <= credit_q + {1'b0, pending_set} - {1'b0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Window writes
  // --------------------------------------------------------------------------

  assign pair_ready = (count_q != 2'd0) && ((lane_q != 3'd7) || (count_q >= 2'd2));
  assign write_pair = active && !init_q && !start && !done && pair_ready && (coord_q < limit_q);
  assign pop        = write_pair && (lane_q >= 3'd6);
  assign data0      = queue_q[0][8*lane_q +: 8];
  assign data1      = (lane_q == 3'd7) ? queue_q[1][7:0] : queue_q[0][8*(lane_q + 3'd1) +: 8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coord_q <= '0;
    end else if (start) begin
      coord_q <= FIRST_COORD;
    end else if (write_pair) begin
      coord_q <= coord_q + 16'sd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_q <= FIRST_ENTRY;
    end else if (write_pair) begin
      entry_q <= (entry_q == LAST_ENTRY) ? '0 : entry_q + AW'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (init_q) begin
      lane_q <= first_addr[2:0];
    end else if (write_pair) begin
      lane_q <= lane_q + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      win_we <= 1'b0;
    end else begin
      win_we <= write_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pair) begin
      win_entry <= entry_q;
      win_data0 <= data0;
      win_data1 <= data1;
    end
  end

  // --------------------------------------------------------------------------
  // Look-ahead limit
  // --------------------------------------------------------------------------

  // The limit follows base_a one cycle late. A base that falls by one sample,
  // as reader 1's can when its skew moves, still keeps the writes G - 3
  // entries clear of the oldest entry in use.
  always_ff @(posedge clk) begin
    if (start) begin
      limit_q <= FIRST_LIMIT;
    end else if (active) begin
      limit_q <= base_a + LIMIT_SPAN;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      full_q <= 1'b0;
    end else begin
      full_q <= active && (coord_q > limit_q);
    end
  end

  assign w_coord     = coord_q;
  assign full        = full_q;
  assign release_ptr = release_q;

endmodule
