// Slot sequencer, element history and tap bus.
// A slot of eight cycles begins when the receive FIFO holds a word and the previous slot has
// ended. The word is written into one row of a circular eight-row history, and during the slot
// the tap bus carries row newest - t in cycle t, shared by every lane. We also count how long
// each word waited, and empty the FIFO at the end of a slot when the geometry asks to re-center.

module elem_history
  import dbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Receive FIFO read side
  input  logic                  fifo_rst_n,
  input  logic                  rd_valid,
  input  logic [WORD_BITS-1:0]  rd_data,
  output logic                  rd_pop,
  output logic                  rd_flush,
  input  logic                  overflow_toggle,
  output logic                  ev_overflow,

  // Slot control
  output logic                  slot_start,
  output logic                  slot_wait_long,
  input  logic                  slot_compute,
  input  logic [BIN_BITS-1:0]   slot_bin,
  input  logic                  recenter,
  output logic                  ev_recentered,

  // Tap bus
  output logic [WORD_BITS-1:0]  tap_bus,
  output logic [FIRST_BITS-1:0] tap_first,
  output logic                  tap_valid,
  output logic                  tap_start,
  output logic                  tap_last
);

  // Slot sequencer
  logic       busy;
  logic [2:0] phase;
  logic       slot_end;
  logic       flush;

  assign slot_end = busy && (phase == 3'd7);
  assign flush = slot_end && recenter;
  assign slot_start = rd_valid && (!busy || slot_end) && !flush;
  assign rd_pop = slot_start;
  assign rd_flush = flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
    end else if (slot_start) begin
      busy <= 1'b1;
      phase <= 3'd0;
    end else if (busy) begin
      busy <= !slot_end;
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_recentered <= 1'b0;
    end else begin
      ev_recentered <= flush;
    end
  end

  // Wait of the next word
  // The count saturates at 3, because only a wait above 2 cycles matters.
  logic [1:0] wait_count;

  assign slot_wait_long = (wait_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
    end else if (slot_start || flush) begin
      wait_count <= 2'd0;
    end else if (rd_valid && !slot_wait_long) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // Current slot
  // The first element is taken from the registered bin here rather than registered beside
  // it in the geometry, because at five slots it is a copy of the bin's top bits and flat
  // synthesis would merge the two registers.
  logic                  compute;
  logic [FIRST_BITS-1:0] first;
  logic [BIN_BITS+2:0]   first_scaled;

  assign first_scaled = slot_bin * (BIN_BITS + 3)'(NUM_ELEMENTS + 1 - NUM_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute <= 1'b0;
      first <= '0;
    end else if (slot_start) begin
      compute <= slot_compute;
      first <= FIRST_BITS'(first_scaled >> BIN_BITS);
    end
  end

  // History rows
  logic [2:0] newest;
  logic [2:0] write_row;

  assign write_row = newest + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 3'd0;
    end else if (slot_start) begin
      newest <= write_row;
    end
  end

  logic [WORD_BITS-1:0] rows [NUM_TAPS];

  for (genvar r = 0; r < NUM_TAPS; r++) begin : g_row
    logic                 row_clk;
    logic [WORD_BITS-1:0] row;

    clock_gate u_gate_row (
      .clk         (clk),
      .enable      (slot_start && (write_row == 3'(r))),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= rd_data;
      end
    end

    assign rows[r] = row;
  end

  // Tap select
  // The row of tap t is newest - t. It is kept in its own register, so the wide mux
  // starts from a flop.
  logic [2:0] tap_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_row <= 3'd0;
    end else if (slot_start) begin
      tap_row <= write_row;
    end else if (busy) begin
      tap_row <= tap_row - 3'd1;
    end
  end

  // Tap bus
  logic tap_load;
  logic tap_clk;

  assign tap_load = busy && compute;

  clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_bus <= '0;
      tap_first <= '0;
    end else begin
      tap_bus <= rows[tap_row];
      tap_first <= first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_start <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      tap_valid <= tap_load;
      tap_start <= tap_load && (phase == 3'd0);
      tap_last <= tap_load && (phase == 3'd7);
    end
  end

  // Overflow events from the write side
  // The synchronizer shares the FIFO read-side reset, so an RX_RESET that clears the
  // toggle is never taken for a dropped word.
  logic overflow_sync;
  logic overflow_seen;

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      overflow_seen <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      ev_overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
