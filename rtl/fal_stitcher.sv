// ============================================================================
// fal_stitcher.sv -- front-end port registers and buffer word packing
// ============================================================================

module fal_stitcher (
  input  logic        clk,
  input  logic        gclk,
  input  logic        core_reset,
  input  logic [15:0] fe_sample,
  input  logic        fe_start,
  input  logic        fe_end,
  output logic        start_q,
  output logic        end_q,
  input  logic        store,
  input  logic        flush,
  output logic        has_room,
  output logic [11:0] committed,
  output logic [11:0] wr_ptr,
  input  logic [11:0] release_ptr,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  // A pair is stored only while it lies less than ROOM_LIMIT samples past
  // release_ptr, which leaves two free words between the newest pair and the
  // oldest word in use.
  localparam logic [11:0] ROOM_LIMIT = 12'd4080;

  logic [15:0] sample_q;
  logic [63:0] word_q;
  logic [1:0]  lane;
  logic        word_done;
  logic        partial;
  logic        write_word;
  logic [11:0] wr_ptr_next;
  logic [11:0] used;

  // Port registers on the ungated clock, so that the pair that comes with a
  // start from idle is captured before the reader clock opens
  always_ff @(posedge clk) begin
    sample_q <= fe_sample;
    start_q  <= fe_start;
    end_q    <= fe_end;
  end

  // Word packing
  assign lane = wr_ptr[2:1];

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (store && (lane == k[1:0])) begin
        word_q[16*k +: 16] <= sample_q;
      end
    end
  end

  // A flush with no pair in the current word has nothing to write
  assign wr_ptr_next = store ? wr_ptr + 12'd2 : wr_ptr;
  assign word_done   = store && (lane == 2'd3);
  assign partial     = store || (wr_ptr[2:0] != 3'd0);
  assign write_word  = word_done || (flush && partial);

  // Pointers and write request
  always_ff @(posedge gclk) begin
    if (core_reset) begin
      wr_ptr    <= '0;
      committed <= '0;
      wr_en     <= 1'b0;
    end else begin
      wr_en <= write_word;
      if (store) begin
        wr_ptr <= wr_ptr_next;
      end
      if (write_word) begin
        committed <= wr_ptr_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (write_word) begin
      wr_addr <= wr_ptr[11:3];
    end
  end

  assign wr_data = word_q;

  // Room check for the next pair
  assign used = wr_ptr - release_ptr;

  // The flag is on the ungated clock so that a release made just before the
  // reader clock stops is seen by the next fragment start.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      has_room <= 1'b1;
    end else if (store) begin
      has_room <= used < ROOM_LIMIT - 12'd2;
    end else begin
      has_room <= used < ROOM_LIMIT;
    end
  end

endmodule
