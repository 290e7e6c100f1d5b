// ==================================================================
// vcq_bist_ctrl.sv    March C- and zero-fill memory test controller
// ==================================================================

module vcq_bist_ctrl #(
  parameter int DEPTH = 256
) (
  input  logic              clk,
  input  logic              run,
  input  logic              start,
  input  logic              init,
  output logic              busy,
  output vcq_pkg::bist_op_t op
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam logic [ADDR_BITS-1:0] ADDR_LAST = ADDR_BITS'(DEPTH - 1);

  // Drain covers the collar register, the macro read and the compare
  localparam logic [1:0] DRAIN_LAST = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t               state;
  logic                 zero_fill;
  logic [2:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] address;
  logic [1:0]           drain;

  logic                 paired;
  logic                 descending;
  logic                 writing;
  logic                 background;
  logic                 element_end;
  logic                 last_element;
  logic [2:0]           next_element;
  logic                 next_descending;

  // Element decode: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign paired          = (element >= 3'd1) && (element <= 3'd4);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign writing         = (element == 3'd0) || second;
  assign background      = writing ? ((element == 3'd1) || (element == 3'd3))
                                   : ((element == 3'd2) || (element == 3'd4));
  assign element_end     = (!paired || second) && (address == (descending ? '0 : ADDR_LAST));
  assign last_element    = zero_fill || (element == 3'd5);
  assign next_element    = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!run) begin
      state     <= IDLE;
      zero_fill <= 1'b0;
      element   <= '0;
      second    <= 1'b0;
      address   <= '0;
      drain     <= '0;
    end else begin
      case (state)
        IDLE: begin
          element <= '0;
          second  <= 1'b0;
          address <= '0;
          drain   <= '0;
          if (start) begin
            state     <= CLEAR;
            zero_fill <= 1'b0;
          end else if (init) begin
            state     <= MARCH;
            zero_fill <= 1'b1;
          end
        end

        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              if (last_element) begin
                state <= DRAIN;
              end else begin
                element <= next_element;
                address <= next_descending ? ADDR_LAST : '0;
              end
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        DRAIN: begin
          drain <= drain + 2'd1;
          if (drain == DRAIN_LAST)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // Broadcast operation
  always_ff @(posedge clk) begin
    if (!run) begin
      op <= '0;
    end else begin
      op.active <= (state == MARCH);
      op.clear  <= (state == CLEAR);
      op.write  <= (state == MARCH) && writing;
      op.read   <= (state == MARCH) && !writing;
      op.addr   <= 8'(address);
      op.data   <= (state == MARCH) && background;
    end
  end

endmodule
