// Stand-alone check of the reference model on ideal single-lag crosstalk.
`timescale 1ns/1ps
module itc_model_check;
  import itc_pkg::*;
  import itc_model_pkg::*;
  import itc_stimulus_pkg::*;

  localparam int BLOCKS = 9;
  localparam int LAG = 3;
  localparam int AMPLITUDE = 8;

  itc_model model;
  itc_stimulus stimulus;
  int errors;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("MODEL FAIL %s", message);
      errors++;
    end
  endtask

  initial begin
    bit [319:0] samples;
    bit [31:0] decisions;
    bit [319:0] cleaned;
    longint residual_first;
    longint residual_last;

    errors = 0;
    model = new();
    stimulus = new(BLOCKS * BLOCK_SYMBOLS + 256, 5);

    // Track 7 sees track 8 at right lag 3, track 8 sees track 7 at the reciprocal left lag
    stimulus.add_right_lag(7, 0, LAG, AMPLITUDE);
    stimulus.add_left_lag(8, 0, TAPS - 1 - LAG, AMPLITUDE);

    // Settings before traffic
    model.reg_write(ADDR_TARGET, {2'b0, 10'd40, 10'd80, 10'd40}, 0);
    model.reg_write(ADDR_STEP, 32'd7, 0);
    model.reg_write(ADDR_CTRL, 32'h4, 0);
    for (int lane = 0; lane < 4; lane++)
      for (int word = 0; word < 256; word++) begin
        model.reg_write(ADDR_CTX_ADDR, {lane[1:0], word[7:0]}, 0);
        model.ctx_write(32'h0, 0);
      end
    check(model.reg_read(ADDR_ID) == {24'h1C7C01, 8'(TAPS)}, "ID");
    check(model.reg_read(ADDR_STEP) == 32'd7, "STEP readback");

    residual_first = 0;
    residual_last = 0;
    for (int n = 0; n < BLOCKS * BLOCK_SYMBOLS + DELAY_SYMBOLS; n++) begin
      stimulus.symbol(n, samples, decisions);
      if (model.push_input(samples, decisions)) begin
        int m;
        m = model.out_count;
        model.cancel(cleaned);
        model.correlate(stimulus.bits[m], 1'b1);
        if (m >= BLOCK_SYMBOLS && m < 2 * BLOCK_SYMBOLS)
          for (int t = 7; t <= 8; t++)
            residual_first += (model.last_y[t] - 40 * stimulus.level(t, m) - 80 * stimulus.level(t, m - 1)
                               - 40 * stimulus.level(t, m - 2)) ** 2;
        if (m >= (BLOCKS - 1) * BLOCK_SYMBOLS)
          for (int t = 7; t <= 8; t++)
            residual_last += (model.last_y[t] - 40 * stimulus.level(t, m) - 80 * stimulus.level(t, m - 1)
                              - 40 * stimulus.level(t, m - 2)) ** 2;
      end
    end

    // Converged taps
    $display("MODEL steps %0d cR[7][%0d] %0d cL[8][%0d] %0d residual %0d -> %0d", model.steps_done,
             LAG, model.coefficient_right(7, LAG), TAPS - 1 - LAG, model.coefficient_left(8, TAPS - 1 - LAG),
             residual_first, residual_last);
    check(model.coefficient_right(7, LAG) > 64 * AMPLITUDE - 48, "right tap converged");
    check(model.coefficient_right(7, LAG) < 64 * AMPLITUDE + 48, "right tap bounded");
    check(model.coefficient_left(8, TAPS - 1 - LAG) > 64 * AMPLITUDE - 48, "left tap converged");
    for (int t = 0; t < 32; t++)
      for (int j = 0; j < TAPS; j++) begin
        if (!(t == 7 && j == LAG))
          check(model.coefficient_right(t, j) < 32 && model.coefficient_right(t, j) > -32,
                $sformatf("right tap %0d/%0d stays small: %0d", t, j, model.coefficient_right(t, j)));
        if (!(t == 8 && j == TAPS - 1 - LAG))
          check(model.coefficient_left(t, j) < 32 && model.coefficient_left(t, j) > -32,
                $sformatf("left tap %0d/%0d stays small: %0d", t, j, model.coefficient_left(t, j)));
      end
    check(residual_last * 20 < residual_first, "residual falls");

    // Context written back
    model.reg_write(ADDR_CTX_ADDR, {2'd0, 1'b0, 3'd7, 4'(LAG)}, 0);
    check(model.ctx_read()[11:0] == 12'(model.coefficient_right(7, LAG)), "context write-back");

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
