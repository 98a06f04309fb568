// ----------------------------------------------------------------------
// hnf_ring_node.sv
// Register ring node with header lookup
// ----------------------------------------------------------------------

module hnf_ring_node
  import hnf_pkg::*;
#(
  parameter bit BROADCAST = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              node_number,

  input  logic                    in_valid,
  input  logic [RING_BITS-1:0]    in_data,
  output logic                    out_valid,
  output logic [RING_BITS-1:0]    out_data,

  output logic                    header_message,
  output logic                    header_take,
  output logic [3:0]              header_node,
  output logic                    header_write,
  output logic [ADDRESS_BITS-1:0] header_address,
  input  logic [1:0]              lookup_status,

  output logic                    access_write,
  output logic                    access_read,
  output logic [ADDRESS_BITS-1:0] access_address,
  output logic [RING_BITS-1:0]    access_data,
  input  logic [RING_BITS-1:0]    read_data
);

  logic                    word_valid;
  logic [RING_BITS-1:0]    word;
  logic                    word_is_data;
  logic                    node_match;
  logic [1:0]              received_status;
  logic [1:0]              merged_status;
  logic                    access_taken;
  logic [RING_BITS-1:0]    passed_word;
  logic                    take_write;
  logic                    take_read;
  logic [ADDRESS_BITS-1:0] held_address;
  logic                    output_valid;
  logic [RING_BITS-1:0]    output_word;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

  // ------------------------------------------------------------------
  // Message framing
  // ------------------------------------------------------------------
  // A header counts only when the next word is already valid at the node input
  assign header_message = word_valid & !word_is_data & in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_is_data <= 1'b0;
    else
      word_is_data <= header_message;
  end

  assign received_status = word[15:14];
  assign header_node     = word[13:10];
  assign header_write    = word[9];
  assign header_address  = word[ADDRESS_BITS-1:0];

  // ------------------------------------------------------------------
  // Header status
  // ------------------------------------------------------------------
  assign node_match    = (header_node == node_number) | (BROADCAST & (header_node == BROADCAST_NODE));
  assign header_take   = header_message & node_match;
  assign merged_status = (lookup_status > received_status) ? lookup_status : received_status;
  assign access_taken  = header_take & (lookup_status == STATUS_DONE);

  always_comb begin
    passed_word = word;
    if (header_take)
      passed_word[15:14] = merged_status;
  end

  // ------------------------------------------------------------------
  // Data word access
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_write <= 1'b0;
      take_read  <= 1'b0;
    end else begin
      take_write <= access_taken & header_write;
      take_read  <= access_taken & !header_write;
    end
  end

  always_ff @(posedge clk) begin
    held_address <= header_address;
  end

  assign access_write   = take_write;
  assign access_read    = take_read;
  assign access_address = held_address;
  assign access_data    = word;

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else
      output_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (take_read)
      output_word <= read_data;
    else
      output_word <= passed_word;
  end

  assign out_valid = output_valid;
  assign out_data  = output_word;

endmodule
