// March C- sequencer for every macro of the canceller.
module itc_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        reset_request,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic [11:0] mbist_cycles,
  output logic        bist_enable,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    DONE,
    HALT
  } state_t;

  localparam int LAST_ELEMENT = 5;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [7:0] position;
  logic       second_operation;
  logic       descending;
  logic       two_operations;
  logic       operation_write;
  logic       last_operation;

  // MARCH C- ELEMENTS
  // Elements 1 to 4 read and then write each address, elements 0 and 5 do one operation.
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_operations = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign operation_write = (element == 3'd0) || second_operation;
  assign last_operation = (element == 3'(LAST_ELEMENT)) && (position == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      position <= '0;
      second_operation <= 1'b0;
      mbist_active <= 1'b0;
      mbist_done <= 1'b0;
      bist_enable <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      // A core reset leaves MBIST as its end does: operations stop, and BIST_EN falls two cycles
      // later, so that no macro sees an access next to the change. The core reset asserts at
      // least two cycles after that, and only then do the functional enables return.
      if (reset_request && state != HALT) begin
        wait_count <= 3'd1;
        state <= HALT;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              mbist_active <= 1'b1;
              bist_clear <= 1'b1;
              wait_count <= 3'd1;
              state <= SETTLE;
            end
          end

          // Functional enables are dropped two cycles before BIST_EN changes, as the macros require.
          SETTLE: begin
            if (wait_count == 3'd0) begin
              bist_enable <= 1'b1;
              state <= ENABLE;
            end else begin
              wait_count <= wait_count - 3'd1;
            end
          end

          ENABLE: begin
            state <= MARCH;
          end

          MARCH: begin
            bist_write <= operation_write;
            bist_read <= ~operation_write;
            bist_addr <= descending ? ~position : position;
            if (operation_write) begin
              bist_data <= (element == 3'd1) || (element == 3'd3);
            end else begin
              bist_data <= (element == 3'd2) || (element == 3'd4);
            end

            if (two_operations && !second_operation) begin
              second_operation <= 1'b1;
            end else begin
              second_operation <= 1'b0;
              position <= position + 8'd1;
              if (position == 8'd255) begin
                element <= element + 3'd1;
              end
            end

            if (last_operation) begin
              wait_count <= 3'd4;
              state <= DRAIN;
            end
          end

          // The last read is compared four edges after it leaves this controller.
          DRAIN: begin
            if (wait_count == 3'd0) begin
              bist_enable <= 1'b0;
              wait_count <= 3'd1;
              state <= DISABLE;
            end else begin
              wait_count <= wait_count - 3'd1;
            end
          end

          DISABLE: begin
            if (wait_count == 3'd0) begin
              mbist_done <= 1'b1;
              state <= DONE;
            end else begin
              wait_count <= wait_count - 3'd1;
            end
          end

          HALT: begin
            if (wait_count == 3'd0) begin
              bist_enable <= 1'b0;
            end else begin
              wait_count <= wait_count - 3'd1;
            end
          end

          default: begin
            state <= DONE;
          end
        endcase
      end
    end
  end

  // TEST LENGTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_cycles <= '0;
    end else if (mbist_active && !mbist_done) begin
      mbist_cycles <= mbist_cycles + 12'd1;
    end
  end

endmodule
