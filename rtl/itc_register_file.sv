// Core side of the register port: access capture, registers, staging and context access.
module itc_register_file
  import itc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER PORT CROSSING
  input  logic         port_request,       // register clock domain
  input  logic         port_alive,         // register clock domain
  input  logic         port_write,         // register clock domain, held
  input  logic [9:0]   port_address,       // register clock domain, held
  input  logic [31:0]  port_write_data,    // register clock domain, held
  output logic         core_idle,
  output logic [31:0]  read_data,

  // CONFIGURATION
  input  logic         block_activate,
  output logic         cfg_direction,
  output logic         cfg_error_source,
  output logic         cfg_adapt,
  output logic [4:0]   cfg_step,
  output logic [2:0]   cfg_couple,
  output logic [29:0]  cfg_target,
  output logic [247:0] cfg_skew,           // pair p in bits 8p+7:8p

  // STATUS
  input  logic [3:0]   window_miss,
  input  logic [3:0]   decision_missing,
  output logic         status_clear,

  // MBIST
  output logic         mbist_start,
  input  logic         mbist_active,
  input  logic         mbist_done,
  input  logic [23:0]  mbist_fail,
  input  logic [11:0]  mbist_cycles,

  // CONTEXT STORE
  output logic [3:0]   context_start,
  output logic         context_write,
  output logic [7:0]   context_address,
  output logic [23:0]  context_write_data,
  input  logic [3:0]   context_done,
  input  logic [95:0]  context_read_data,
  output logic         context_abort       // the lanes drop an access not yet issued
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STEP = 10'h002;
  localparam logic [9:0] ADDRESS_TARGET = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_MBIST_CTRL = 10'h005;
  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h006;
  localparam logic [9:0] ADDRESS_MBIST_CYCLES = 10'h007;
  localparam logic [9:0] ADDRESS_CTX_ADDR = 10'h008;
  localparam logic [9:0] ADDRESS_CTX_DATA = 10'h009;
  localparam logic [9:0] ADDRESS_SKEW = 10'h010;
  localparam int PAIRS = 31;
  localparam logic [23:0] DESIGN_ID = 24'h1C7C01;
  localparam logic signed [7:0] SKEW_LIMIT = 8'(MAX_SKEW);

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    CONTEXT,
    DONE
  } state_t;

  // CROSSING
  logic request_sync;
  logic alive_sync;

  itc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_request),
    .sync_out (request_sync)
  );

  itc_sync u_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_alive),
    .sync_out (alive_sync)
  );

  // ACCESS SEQUENCE
  // A register clock reset abandons an access that is not yet performed. A context access that a
  // lane has already taken completes, but is never acknowledged, even if the reset is over by then.
  state_t      state;
  logic        abandoned;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        capture;
  logic        perform;
  logic        is_context;
  logic [9:0]  context_select;          // CTX_ADDR: lane in 9:8, word in 7:0
  logic [1:0]  context_lane;
  logic [31:0] register_value;
  logic [23:0] lane_value;
  logic        capture_clk;

  assign capture = (state == IDLE) && request_sync && alive_sync;
  assign perform = (state == PERFORM) && alive_sync;
  assign is_context = (access_address == ADDRESS_CTX_DATA);
  assign context_lane = context_select[9:8];
  assign context_address = context_select[7:0];
  assign context_write = access_write;
  assign context_write_data = access_data[23:0];

  // A register clock reset abandons a context access that a lane holds pending and
  // has not yet issued. While the access waits here with the synchronized reset asserted, the
  // lanes drop it and report it done; an access already issued completes unacknowledged.
  assign context_abort = (state == CONTEXT) && !alive_sync;

  itc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= port_write;
      access_address <= port_address;
      access_data <= port_write_data;
    end
  end

  always_comb begin
    case (context_lane)
      2'd0: lane_value = context_read_data[23:0];
      2'd1: lane_value = context_read_data[47:24];
      2'd2: lane_value = context_read_data[71:48];
      default: lane_value = context_read_data[95:72];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_idle <= 1'b1;
      abandoned <= 1'b0;
      context_start <= '0;
    end else begin
      context_start <= '0;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= PERFORM;
          end
        end

        PERFORM: begin
          if (!alive_sync) begin
            state <= IDLE;
          end else if (is_context && !mbist_active) begin
            context_start[context_lane] <= 1'b1;
            state <= CONTEXT;
          end else begin
            core_idle <= 1'b0;
            state <= DONE;
          end
        end

        CONTEXT: begin
          if (!alive_sync) begin
            abandoned <= 1'b1;
          end
          if (context_done[context_lane]) begin
            abandoned <= 1'b0;
            if (abandoned || !alive_sync) begin
              state <= IDLE;
            end else begin
              core_idle <= 1'b0;
              state <= DONE;
            end
          end
        end

        default: begin
          if (!request_sync || !alive_sync) begin
            core_idle <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  // No reset: a core reset between a read and the register port taking its data must not
  // change them.
  always_ff @(posedge clk) begin
    if (state == PERFORM && alive_sync && !(is_context && !mbist_active) && !access_write) begin
      read_data <= register_value;
    end else if (state == CONTEXT && context_done[context_lane] && !access_write) begin
      read_data <= mbist_active ? 32'd0 : {8'd0, lane_value};
    end
  end

  // STAGED REGISTERS
  logic                staged_direction;
  logic                staged_error_source;
  logic                staged_adapt;
  logic [4:0]          staged_step;
  logic [2:0]          staged_couple;
  logic [29:0]         staged_target;
  logic [PAIRS-1:0][7:0] staged_skew;
  logic                register_write;
  logic [7:0]          clamped_skew;
  logic                staging_clk;

  assign register_write = perform && access_write;

  always_comb begin
    if ($signed(access_data[7:0]) > SKEW_LIMIT) begin
      clamped_skew = SKEW_LIMIT;
    end else if ($signed(access_data[7:0]) < -SKEW_LIMIT) begin
      clamped_skew = -SKEW_LIMIT;
    end else begin
      clamped_skew = access_data[7:0];
    end
  end

  itc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_direction <= 1'b0;
      staged_error_source <= 1'b0;
      staged_adapt <= 1'b0;
      staged_step <= '0;
      staged_couple <= '0;
      staged_target <= '0;
      staged_skew <= '0;
    end else begin
      if (access_address == ADDRESS_CTRL) begin
        staged_direction <= access_data[0];
        staged_error_source <= access_data[1];
        staged_adapt <= access_data[2];
      end
      if (access_address == ADDRESS_STEP) begin
        staged_step <= access_data[4:0];
        staged_couple <= access_data[10:8];
      end
      if (access_address == ADDRESS_TARGET) begin
        staged_target <= access_data[29:0];
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (access_address == ADDRESS_SKEW + 10'(p)) begin
          staged_skew[p] <= clamped_skew;
        end
      end
    end
  end

  // CONTEXT ADDRESS
  // CTX_ADDR has no reset. A context access that a core reset catches is performed again after
  // the reset, and must find the word that CTX_ADDR named when the access was issued.
  always_ff @(posedge staging_clk) begin
    if (access_address == ADDRESS_CTX_ADDR) begin
      context_select <= access_data[9:0];
    end
  end

  // ACTIVE REGISTERS
  // Loaded when the input takes the first symbol of a block.
  logic active_clk;

  itc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (block_activate),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_direction <= 1'b0;
      cfg_error_source <= 1'b0;
      cfg_adapt <= 1'b0;
      cfg_step <= '0;
      cfg_couple <= '0;
      cfg_target <= '0;
      cfg_skew <= '0;
    end else begin
      cfg_direction <= staged_direction;
      cfg_error_source <= staged_error_source;
      cfg_adapt <= staged_adapt;
      cfg_step <= staged_step;
      cfg_couple <= staged_couple;
      cfg_target <= staged_target;
      cfg_skew <= staged_skew;
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      status_clear <= register_write && access_address == ADDRESS_STATUS && access_data[31];
      mbist_start <= register_write && access_address == ADDRESS_MBIST_CTRL && access_data[0];
    end
  end

  // READ MUX
  always_comb begin
    register_value = '0;
    case (access_address)
      ADDRESS_ID: register_value = {DESIGN_ID, 8'(TAPS)};
      ADDRESS_CTRL: register_value = {29'd0, staged_adapt, staged_error_source, staged_direction};
      ADDRESS_STEP: register_value = {21'd0, staged_couple, 3'd0, staged_step};
      ADDRESS_TARGET: register_value = {2'd0, staged_target};
      ADDRESS_STATUS: register_value = {24'd0, decision_missing, window_miss};
      ADDRESS_MBIST_CTRL: register_value = {29'd0, mbist_done, mbist_active & ~mbist_done, 1'b0};
      ADDRESS_MBIST_STATUS: register_value = {mbist_done, 7'd0, mbist_fail};
      ADDRESS_MBIST_CYCLES: register_value = {20'd0, mbist_cycles};
      ADDRESS_CTX_ADDR: register_value = {22'd0, context_select};
      default: begin
        for (int p = 0; p < PAIRS; p++) begin
          if (access_address == ADDRESS_SKEW + 10'(p)) begin
            register_value = {24'd0, staged_skew[p]};
          end
        end
      end
    endcase
  end

endmodule
