// Symbol counter and the valid flags of the north and south pins.
module itc_timebase
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic        mbist_active,
  input  logic        det_decision_valid_pin,
  output logic        sym_valid,
  output logic [11:0] sym_index,
  output logic        block_activate,
  output logic        det_sample_valid,
  output logic        det_decision_valid
);

  localparam int LAUNCH_STAGES = 4;

  logic                     input_valid;
  logic [11:0]              next_index;
  logic                     primed;
  logic [LAUNCH_STAGES-1:0] launch_valid;

  // NORTH CENTER
  // MBIST stops the traffic until the next core reset.
  assign input_valid = eq_valid & ~mbist_active;
  assign next_index = sym_index + {11'd0, sym_valid};
  assign block_activate = input_valid & (next_index == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_index <= 12'd0;
    end else begin
      sym_valid <= input_valid;
      sym_index <= next_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (sym_valid && sym_index == 12'(FILL_SYMBOLS - 1)) begin
      primed <= 1'b1;
    end
  end

  // LAUNCH DELAY
  // The groups launch canceller symbol n at the fifth edge after input symbol n + 128 is captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= {launch_valid[LAUNCH_STAGES-2:0], sym_valid & primed};
    end
  end

  // SOUTH CENTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_sample_valid <= 1'b0;
      det_decision_valid <= 1'b0;
    end else begin
      det_sample_valid <= launch_valid[LAUNCH_STAGES-1] & ~mbist_active;
      det_decision_valid <= det_decision_valid_pin;
    end
  end

endmodule
