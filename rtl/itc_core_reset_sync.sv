// Core reset synchronizer: the reset pin taken through the clock, the core reset asserted and released at clock edges.
module itc_core_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic reset_request,   // the pin seen low, ahead of the core reset
  output logic reset_hold,      // a copy of the core reset for data inputs
  output logic sync_rst_n
);

  // The MBIST controller leaves MBIST in the lead before the core reset asserts.
  localparam int LEAD = 5;

  logic            first_stage;
  logic            second_stage;
  logic            third_stage;
  logic [LEAD-1:0] lead;

  // REQUEST
  // Only the first stage sees the pin. The stages after it have no reset, so that every flop that
  // the core reset clears changes just after a clock edge.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign reset_request = ~third_stage;

  // CORE RESET
  always_ff @(posedge clk) begin
    lead <= {lead[LEAD-2:0], reset_request};
    sync_rst_n <= ~lead[LEAD-1];
    reset_hold <= lead[LEAD-1];
  end

endmodule
