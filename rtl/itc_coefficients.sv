// Active and shadow coefficient sets of one group. Both sets change one cycle after the
// update port's registers and the swap point, since the canceller forms its terms in its
// second stage.
module itc_coefficients
  import itc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         upd_coef_valid,
  input  logic [2:0]                   upd_coef_pair,
  input  logic [3:0]                   upd_coef_lag,
  input  logic [1:0]                   upd_coef_enable,
  input  logic [23:0]                  upd_coef_data,
  input  logic                         coef_swap,
  output logic [8*TAPS*COEF_BITS-1:0]  coef_right,
  output logic [8*TAPS*COEF_BITS-1:0]  coef_left
);

  logic        write_valid_q;
  logic [2:0]  write_pair_q;
  logic [3:0]  write_lag_q;
  logic [1:0]  write_enable_q;
  logic [23:0] write_data_q;

  // UPDATE PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q  <= 1'b0;
      write_pair_q   <= '0;
      write_lag_q    <= '0;
      write_enable_q <= '0;
    end else begin
      write_valid_q  <= upd_coef_valid;
      write_pair_q   <= upd_coef_pair;
      write_lag_q    <= upd_coef_lag;
      write_enable_q <= upd_coef_enable;
    end
  end

  // The update word changes only with an update, so its port flops are clocked only when the
  // port differs from them.
  logic data_port_clk;

  itc_clock_gate u_data_port_gate (
    .clk         (clk),
    .enable      (upd_coef_data != write_data_q),
    .test_enable (scan_en),
    .gated_clk   (data_port_clk)
  );

  always_ff @(posedge data_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= upd_coef_data;
    end
  end

  // SET STAGE
  // The update port's fields one cycle later, loaded only behind a valid write, and the swap
  // one cycle later.
  logic        write_valid_r;
  logic [2:0]  write_pair_r;
  logic [3:0]  write_lag_r;
  logic [1:0]  write_enable_r;
  logic [23:0] write_data_r;
  logic        swap_r;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_r <= 1'b0;
      swap_r        <= 1'b0;
    end else begin
      write_valid_r <= write_valid_q;
      swap_r        <= coef_swap;
    end
  end

  itc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair_r   <= '0;
      write_lag_r    <= '0;
      write_enable_r <= '0;
      write_data_r   <= '0;
    end else begin
      write_pair_r   <= write_pair_q;
      write_lag_r    <= write_lag_q;
      write_enable_r <= write_enable_q;
      write_data_r   <= write_data_q;
    end
  end

  // Shadow word (k, j) is laid out as the accumulator word: the low half is
  // right lag j of track k, the high half left lag TAPS-1-j of track k+1.
  for (genvar k = 0; k < 8; k++) begin : g_pair
    for (genvar j = 0; j < TAPS; j++) begin : g_lag
      localparam int RIGHT = k * TAPS + j;
      localparam int LEFT = ((k + 1) % 8) * TAPS + (TAPS - 1 - j);

      logic                 word_hit;
      logic                 low_clk;
      logic                 high_clk;
      logic [COEF_BITS-1:0] shadow_low;
      logic [COEF_BITS-1:0] shadow_high;
      logic [COEF_BITS-1:0] active_right;
      logic [COEF_BITS-1:0] active_left;

      assign word_hit = write_valid_r && write_pair_r == 3'(k) && write_lag_r == 4'(j);

      // SHADOW WORD
      itc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (word_hit & write_enable_r[0]),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      itc_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (word_hit & write_enable_r[1]),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_low <= '0;
        end else begin
          shadow_low <= write_data_r[11:0];
        end
      end

      always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_high <= '0;
        end else begin
          shadow_high <= write_data_r[23:12];
        end
      end

      // ACTIVE SET
      always_ff @(posedge g_track[k].right_clk or negedge rst_n) begin
        if (!rst_n) begin
          active_right <= '0;
        end else begin
          active_right <= shadow_low;
        end
      end

      always_ff @(posedge g_track[(k + 1) % 8].left_clk or negedge rst_n) begin
        if (!rst_n) begin
          active_left <= '0;
        end else begin
          active_left <= shadow_high;
        end
      end

      assign coef_right[RIGHT*COEF_BITS +: COEF_BITS] = active_right;
      assign coef_left[LEFT*COEF_BITS +: COEF_BITS] = active_left;
    end
  end

  // ACTIVE SET CLOCK GATES
  // One gate per track and side keeps the fanout of each gated net near TAPS x 12.
  for (genvar k = 0; k < 8; k++) begin : g_track
    logic right_clk;
    logic left_clk;

    itc_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (swap_r),
      .test_enable (scan_en),
      .gated_clk   (right_clk)
    );

    itc_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (swap_r),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );
  end

endmodule
