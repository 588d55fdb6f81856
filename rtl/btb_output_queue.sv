// =============================================================================
// btb_output_queue.sv : eight-entry prediction queue with head register
// =============================================================================

module btb_output_queue
  import btb_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         clear,
  input  logic         push,
  input  logic [47:0]  push_start,
  input  logic         push_taken,
  input  logic [4:0]   push_end,
  input  logic [1:0]   push_type,
  input  logic [47:0]  push_target,
  output logic [3:0]   count,
  output logic         predict_valid,
  output logic [47:0]  predict_start,
  output logic         predict_taken,
  output logic [4:0]   predict_end,
  output logic [1:0]   predict_type,
  output logic [47:0]  predict_target,
  input  logic         predict_ready
);

  localparam int ENTRY_BITS   = 48 + 1 + 5 + 2 + 48;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [ENTRY_BITS-1:0]    entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]    push_entry;
  logic [ENTRY_BITS-1:0]    head;
  logic [ENTRY_BITS-1:0]    next_entry;
  logic [POINTER_BITS:0]    write_pointer;
  logic [POINTER_BITS:0]    read_pointer;
  logic [POINTER_BITS-1:0]  next_read_index;
  logic                     pop;
  logic                     head_load;
  logic                     more_stored;

  assign push_entry = {push_start, push_taken, push_end, push_type, push_target};
  assign count      = write_pointer - read_pointer;
  assign pop        = predict_valid & predict_ready;

  // Storage, only written through the root gate
  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[write_pointer[POINTER_BITS-1:0]] <= push_entry;
    end
  end

  // Head follows the entry behind it on a pop, or takes a push into an empty queue
  assign next_read_index = read_pointer[POINTER_BITS-1:0] + 1'b1;
  assign more_stored     = count > 4'd1;
  assign next_entry      = more_stored ? entry[next_read_index] : push_entry;
  assign head_load       = pop | ~predict_valid;

  // Pointers, valid and head stay on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      predict_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + push;
      read_pointer  <= read_pointer + pop;
      predict_valid <= sync_rst_n && (count - pop + push) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= next_entry;
    end
  end

  assign {predict_start, predict_taken, predict_end, predict_type, predict_target} = head;

endmodule
