// Echo window and beam geometry.
// The pulse strobe is synchronized, delayed and attached to the next slot that begins. At each
// slot start the window logic works out whether the following sample lies in the window and
// its range index, and during the slot we compute that sample's height, elevation angle and
// angle bin, ready seven cycles after the slot start.

module geometry
  import dbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  chip_rst_n,
  input  logic                  scan_en,

  // Strobes from the pins
  input  logic                  pulse_strobe,
  input  logic                  tile_strobe,

  // Slot sequencer
  input  logic                  slot_start,
  input  logic                  slot_wait_long,
  output logic                  recenter,

  // Registers
  input  logic [15:0]           win_delay,
  input  logic [15:0]           win_length,
  input  logic [2:0]            dem_shift,
  input  logic [3:0]            post_shift,
  output logic                  pulse_accept,
  output logic                  tile_edge,
  output logic                  ev_strobe_early,
  output logic                  window_open,

  // Table reads
  output logic                  fetch,
  output logic [10:0]           dem_word,
  output logic [7:0]            post,
  input  logic [31:0]           dem_word_at,
  input  logic [15:0]           dem_height_after,
  input  logic [31:0]           angle_word,

  // Next sample
  output logic                  next_window,
  output logic [BIN_BITS-1:0]   next_bin
);

  // Strobe edges
  // Each strobe's synchronizer has no reset, and its history flop, which records a low pin, is
  // cleared by the chip reset and then follows the synchronizer, so a strobe that is high when a
  // reset ends is taken only after it has been seen low. The pulse strobe's history stays on the
  // chip reset through CTRL.CORE_RESET, while its edge and pending flops are held in the core
  // reset, so a strobe that rose during CORE_RESET is never taken. The pulse strobe's edge is
  // registered once more than the tile strobe's, which centers the attach point on bit-times 4
  // to 7 of the receive sample at the pins.
  logic pulse_sync;
  logic pulse_low;
  logic pulse_rise;
  logic pulse_pending;
  logic strobe;

  sync_2ff #(.RESET(1'b0)) u_pulse_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (pulse_strobe),
    .q     (pulse_sync)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      pulse_low <= 1'b0;
    end else begin
      pulse_low <= !pulse_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_rise <= 1'b0;
    end else begin
      pulse_rise <= pulse_sync && pulse_low;
    end
  end

  assign strobe = pulse_pending || pulse_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_pending <= 1'b0;
    end else begin
      pulse_pending <= strobe && !slot_start;
    end
  end

  // Tile strobe
  // Bank state survives a core reset, so the tile strobe is kept on the chip reset.
  logic tile_sync;
  logic tile_low;

  sync_2ff #(.RESET(1'b0)) u_tile_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (tile_strobe),
    .q     (tile_sync)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      tile_low <= 1'b0;
      tile_edge <= 1'b0;
    end else begin
      tile_low <= !tile_sync;
      tile_edge <= tile_sync && tile_low;
    end
  end

  // Window logic
  // The state describes the sample after the one whose slot began last. A delay of 0 or 1
  // is taken as 2, so the sample after an accepted strobe never lies in the window.
  typedef enum logic [1:0] {
    IDLE,
    DELAY,
    WINDOW
  } window_state_t;

  window_state_t state;
  logic [15:0]   count;
  logic [15:0]   left;
  logic          accept;
  logic [15:0]   delay;

  assign accept = slot_start && strobe && (state == IDLE);
  assign delay = (win_delay < 16'd2) ? 16'd2 : win_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      left <= '0;
    end else if (accept) begin
      state <= DELAY;
      count <= delay - 16'd1;
      left <= win_length;
    end else if (slot_start) begin
      case (state)
        DELAY: begin
          if (count != 16'd1) begin
            count <= count - 16'd1;
          end else if (left == '0) begin
            state <= IDLE;
          end else begin
            state <= WINDOW;
            count <= '0;
          end
        end
        WINDOW: begin
          if (left == 16'd1) begin
            state <= IDLE;
          end else begin
            count <= count + 16'd1;
            left <= left - 16'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign next_window = (state == WINDOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_accept <= 1'b0;
      ev_strobe_early <= 1'b0;
      recenter <= 1'b0;
      window_open <= 1'b0;
    end else begin
      pulse_accept <= accept;
      ev_strobe_early <= slot_start && strobe && (state != IDLE);
      if (slot_start) begin
        recenter <= accept && slot_wait_long;
        window_open <= next_window;
      end
    end
  end

  // Geometry pipeline flags
  // The table reads go out in the cycle after a slot start, and each later stage
  // loads one cycle after the one before it.
  logic       started;
  logic [6:1] stage;

  assign fetch = started && next_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      stage <= '0;
    end else begin
      started <= slot_start;
      stage <= {stage[5:1], fetch};
    end
  end

  // DEM post, fraction and angle post
  // The fraction is scaled to 7 bits, so the final shift of the interpolation is fixed.
  logic [15:0] dem_scaled;
  logic [11:0] dem_index;
  logic [6:0]  fraction_now;
  logic [3:0]  post_bits;
  logic [15:0] post_scaled;

  assign dem_scaled = count >> dem_shift;
  assign dem_index = (dem_scaled > 16'd4095) ? 12'd4095 : dem_scaled[11:0];
  assign dem_word = dem_index[11:1];
  assign fraction_now = count[6:0] << (3'd7 - dem_shift);
  assign post_bits = (post_shift > 4'd8) ? 4'd8 : post_shift;
  assign post_scaled = count >> post_bits;
  assign post = (post_scaled > 16'd255) ? 8'd255 : post_scaled[7:0];

  logic       post_clk;
  logic       height_odd;
  logic       height_last;
  logic [6:0] fraction;

  clock_gate u_gate_post (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gclk        (post_clk)
  );

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_odd <= 1'b0;
      height_last <= 1'b0;
      fraction <= '0;
    end else begin
      height_odd <= dem_index[0];
      height_last <= (dem_index == 12'd4095);
      fraction <= fraction_now;
    end
  end

  // Height posts
  logic signed [15:0] height_0;
  logic signed [15:0] height_1;
  logic               posts_clk;
  logic signed [15:0] height_base;
  logic signed [16:0] height_step;

  assign height_0 = height_odd ? dem_word_at[31:16] : dem_word_at[15:0];
  assign height_1 = height_last ? height_0 : (height_odd ? dem_height_after : dem_word_at[31:16]);

  clock_gate u_gate_posts (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gclk        (posts_clk)
  );

  always_ff @(posedge posts_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_base <= '0;
      height_step <= '0;
    end else begin
      height_base <= height_0;
      height_step <= height_1 - height_0;
    end
  end

  // Height interpolation
  // The interpolated height lies between its two posts, so it is exact in 16 bits.
  logic signed [24:0] height_ramp;
  logic signed [15:0] height_now;
  logic               height_clk;
  logic signed [15:0] height;

  assign height_ramp = height_step * $signed({1'b0, fraction});
  assign height_now = height_base + 16'(height_ramp >>> 7);

  clock_gate u_gate_height (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gclk        (height_clk)
  );

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n) begin
      height <= '0;
    end else begin
      height <= height_now;
    end
  end

  // Slope times height
  // The slope is Booth-recoded into eight radix-4 digits, as in the combiner lanes. Each row
  // keeps its sign bit inverted (an offset of 2^17), and the offsets are taken off at once.
  localparam logic [31:0] ROW_OFFSETS = 32'(64'd131072 * 64'd21845);

  function automatic logic [31:0] tilt_product(logic [15:0] x, logic [15:0] w);
    logic [16:0] digits;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [17:0] row;
    logic [31:0] sum;

    digits = {w, 1'b0};
    sum = -ROW_OFFSETS;
    for (int j = 0; j < 8; j++) begin
      digit = digits[2 * j +: 3];
      one = digit[0] ^ digit[1];
      two = (digit == 3'b011) || (digit == 3'b100);
      magnitude = two ? {x, 1'b0} : (one ? {x[15], x} : 17'd0);
      row = {magnitude[16], magnitude} ^ {18{digit[2]}};
      sum = sum + (32'({!row[17], row[16:0]}) << (2 * j)) + (32'(digit[2]) << (2 * j));
    end
    return sum;
  endfunction

  logic        tilt_clk;
  logic [31:0] tilt;

  clock_gate u_gate_tilt (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gclk        (tilt_clk)
  );

  always_ff @(posedge tilt_clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt <= '0;
    end else begin
      tilt <= tilt_product(height, angle_word[31:16]);
    end
  end

  // Angle and bin
  logic signed [20:0]  angle_sum;
  logic [15:0]         angle;
  logic [BIN_BITS-1:0] bin_now;

  assign angle_sum = $signed({5'd0, angle_word[15:0]}) + 21'($signed(tilt) >>> 12);
  assign angle = angle_sum[20] ? 16'd0 : ((angle_sum[19:16] != 4'd0) ? 16'hffff : angle_sum[15:0]);
  assign bin_now = BIN_BITS'(angle >> 9);

  logic result_clk;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bin <= '0;
    end else begin
      next_bin <= bin_now;
    end
  end

endmodule
