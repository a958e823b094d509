// -----------------------------------------------------------------------------
// seq_arbiter.sv : A/B sequence arbiter with gap detection
// -----------------------------------------------------------------------------

module seq_arbiter #(
  parameter int NUM_UNITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration
  input  logic [NUM_UNITS-1:0]   unit_enable,
  input  logic [23:0]            gap_timeout,
  input  logic                   expected_load,
  input  logic [2:0]             expected_load_unit,
  input  logic [63:0]            expected_load_value,
  output logic [NUM_UNITS*64-1:0] expected,

  // Queue A
  input  logic                   queue_a_occupied,
  input  logic                   queue_a_head0_valid,
  input  logic [62:0]            queue_a_head0_desc,
  input  logic [7:0]             queue_a_head0_slot,
  input  logic [7:0]             queue_a_head0_unit_onehot,
  input  logic                   queue_a_head1_valid,
  input  logic [62:0]            queue_a_head1_desc,
  input  logic [7:0]             queue_a_head1_slot,
  input  logic [7:0]             queue_a_head1_unit_onehot,
  output logic                   queue_a_pop,
  output logic                   queue_a_search_start,
  output logic                   queue_a_search_enable,
  input  logic                   queue_a_search_valid,
  input  logic [62:0]            queue_a_search_desc,
  input  logic [7:0]             queue_a_search_slot,
  input  logic                   queue_a_search_done,

  // Queue B
  input  logic                   queue_b_occupied,
  input  logic                   queue_b_head0_valid,
  input  logic [62:0]            queue_b_head0_desc,
  input  logic [7:0]             queue_b_head0_slot,
  input  logic [7:0]             queue_b_head0_unit_onehot,
  input  logic                   queue_b_head1_valid,
  input  logic [62:0]            queue_b_head1_desc,
  input  logic [7:0]             queue_b_head1_slot,
  input  logic [7:0]             queue_b_head1_unit_onehot,
  output logic                   queue_b_pop,
  output logic                   queue_b_search_start,
  output logic                   queue_b_search_enable,
  input  logic                   queue_b_search_valid,
  input  logic [62:0]            queue_b_search_desc,
  input  logic [7:0]             queue_b_search_slot,
  input  logic                   queue_b_search_done,

  // Emit to egress
  output logic                   emit_valid,
  input  logic                   emit_ready,
  output logic                   emit_line,
  output logic [8:0]             emit_addr,
  output logic [10:0]            emit_length,
  output logic [2:0]             emit_unit,
  output logic [63:0]            emit_seq,

  // Drops
  output logic                   drop_valid,
  output logic [2:0]             drop_unit,

  // Buffer release
  output logic                   pass_a,
  output logic [6:0]             pass_words_a,
  output logic                   pass_b,
  output logic [6:0]             pass_words_b,

  // Gap events
  output logic                   gap_valid,
  input  logic                   gap_ready,
  output logic [2:0]             gap_unit,
  output logic [47:0]            gap_seq,
  output logic [10:0]            gap_count,
  output logic [31:0]            gap_skipped,
  output logic                   gap_declared,
  output logic [2:0]             gap_declared_unit,

  output logic                   arbiter_busy
);

endmodule
