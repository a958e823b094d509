// -----------------------------------------------------------------------------
// desc_queue.sv : descriptor FIFO with head register stage
// -----------------------------------------------------------------------------

module desc_queue (
  input  logic         clk,
  input  logic         rst_n,

  // Push from the line parser
  input  logic         push_valid,
  input  logic [62:0]  push_desc,
  output logic         push_ready,

  output logic         occupied,

  // Head stage
  output logic         head0_valid,
  output logic [62:0]  head0_desc,
  output logic [7:0]   head0_slot,
  output logic [7:0]   head0_unit_onehot,
  output logic         head1_valid,
  output logic [62:0]  head1_desc,
  output logic [7:0]   head1_slot,
  output logic [7:0]   head1_unit_onehot,
  input  logic         pop,

  // Search beyond the head
  input  logic         search_start,
  input  logic         search_enable,
  output logic         search_valid,
  output logic [62:0]  search_desc,
  output logic [7:0]   search_slot,
  output logic         search_done
);

endmodule
