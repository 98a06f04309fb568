// ----------------------------------------------------------------------
// hnf_handshake_request.sv
// Ring side of a four-phase handshake
// ----------------------------------------------------------------------

module hnf_handshake_request #(
  parameter int REQUEST_DELAY = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic acknowledge,
  input  logic error,
  output logic request,
  output logic busy,
  output logic done,
  output logic failed
);

  localparam int DELAY_BITS = $clog2(REQUEST_DELAY + 1);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PENDING = 2'd1,
    REQUEST = 2'd2,
    RELEASE = 2'd3
  } state_t;

  state_t                state;
  logic                  acknowledge_seen;
  logic [DELAY_BITS-1:0] delay_count;

  hnf_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // ------------------------------------------------------------------
  // Handshake state
  // ------------------------------------------------------------------
  // A request waits REQUEST_DELAY cycles after busy rises, so that every node has seen
  // busy before the core side can act. It is raised only while the acknowledge is seen
  // low, and a handshake once started always runs to its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      done        <= 1'b0;
      failed      <= 1'b0;
      delay_count <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= PENDING;
            delay_count <= DELAY_BITS'(REQUEST_DELAY);
          end
        end
        PENDING: begin
          if (delay_count != '0) begin
            delay_count <= delay_count - 1'b1;
          end else if (!acknowledge_seen) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state   <= RELEASE;
            request <= 1'b0;
            failed  <= error;
          end
        end
        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

endmodule
