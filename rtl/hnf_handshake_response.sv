// ----------------------------------------------------------------------
// hnf_handshake_response.sv
// Core side of a four-phase handshake
// ----------------------------------------------------------------------

module hnf_handshake_response #(
  parameter int COPY_CYCLES = 8
) (
  input  logic clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  input  logic request,
  output logic acknowledge,
  output logic error,
  output logic start
);

  localparam int COUNT_BITS = $clog2(COPY_CYCLES + 1);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    COPY   = 2'd1,
    ANSWER = 2'd2
  } state_t;

  state_t                state;
  logic                  request_seen;
  logic                  reset_seen;
  logic [COUNT_BITS-1:0] copy_count;

  hnf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ------------------------------------------------------------------
  // Handshake state
  // ------------------------------------------------------------------
  // Only the ring reset clears this state. A request seen during a core reset is
  // answered at once with an error and starts no copy, and a core reset during the
  // copy also sets the error.
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      error       <= 1'b0;
      start       <= 1'b0;
      reset_seen  <= 1'b0;
      copy_count  <= '0;
    end else begin
      start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen && !core_rst_n) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
            error       <= 1'b1;
          end else if (request_seen) begin
            state      <= COPY;
            start      <= 1'b1;
            reset_seen <= 1'b0;
            copy_count <= COUNT_BITS'(COPY_CYCLES - 1);
          end
        end
        COPY: begin
          if (!core_rst_n)
            reset_seen <= 1'b1;
          if (copy_count == '0) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
            error       <= reset_seen | !core_rst_n;
          end else begin
            copy_count <= copy_count - 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
