// Register clock side of the four-phase register port.
module itc_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_idle,          // core clock domain
  input  logic [31:0] core_read_data,     // core clock domain, held while done
  output logic        port_request,
  output logic        port_alive,
  output logic        hold_write,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_write_data
);

  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_in;
  logic   idle_sync;

  // The core sends its done flag inverted, so that this synchronizer reads as done out of reset
  // and the first request waits until the core has really cleared done.
  itc_sync u_idle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_idle),
    .sync_out (idle_sync)
  );

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      request_in <= 1'b0;
      port_request <= 1'b0;
      port_alive <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_in <= reg_req;
      port_alive <= 1'b1;
      case (state)
        WAIT_IDLE: begin
          if (idle_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_in) begin
            port_request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!idle_sync) begin
            port_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_in) begin
            reg_ack <= 1'b0;
            state <= WAIT_IDLE;
          end
        end
      endcase
    end
  end

  // HOLDING FLOPS
  // The core copies these once it sees the synchronized request, so they change only between accesses.
  // They have no reset: they change only when a request is taken, which cannot happen
  // in reset, so a reset in the two core cycles of the copy cannot clear some bits and not others.
  logic take_request;
  logic take_response;
  logic hold_clk;
  logic response_clk;

  assign take_request = (state == IDLE) && request_in;
  assign take_response = (state == REQUEST) && !idle_sync;

  itc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_address <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  itc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (take_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
