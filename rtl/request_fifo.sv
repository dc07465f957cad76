// Request beat FIFO with a registered head and a registered ready.
// The beat at the head sits in its own register, so the decoder starts every cycle from a flop
// instead of a read multiplexer. A beat that arrives at an empty FIFO goes straight into the head
// register, which keeps the request-to-issue latency at one cycle.
module request_fifo
  import lpm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic init_busy,
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_type,
  input  logic [63:0] req_data,
  input  logic pop,
  output logic head_valid,
  output beat_t head
);

  // Storage behind the head register
  localparam int STORAGE = REQUEST_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORAGE);
  localparam int COUNT_BITS = $clog2(REQUEST_DEPTH + 1);

  beat_t entries [STORAGE];
  beat_t incoming;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_next;
  logic [COUNT_BITS-1:0] total_next;
  logic push;
  logic head_free;
  logic from_storage;
  logic bypass;
  logic to_storage;
  logic head_valid_next;
  logic ready;

  // The synchronised reset clears the ready register one edge too late for the parser, which would
  // then hand over a beat at the edge where the FIFO resets. We mask it here instead of using the
  // synchroniser's first stage, which must feed nothing but the second.
  assign req_ready = ready & ~rst;

  assign incoming = {req_type, req_data};
  assign push = req_valid & req_ready;
  assign head_free = ~head_valid | pop;
  assign from_storage = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign to_storage = push & ~bypass;
  assign head_valid_next = (head_valid & ~pop) | from_storage | bypass;
  assign stored_next = stored + COUNT_BITS'(to_storage) - COUNT_BITS'(from_storage);
  assign total_next = stored_next + COUNT_BITS'(head_valid_next);

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORAGE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (to_storage) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= stored_next;
      head_valid <= head_valid_next;
      ready <= ~init_busy & (total_next < COUNT_BITS'(REQUEST_DEPTH));
    end
  end

  // Storage and head
  always_ff @(posedge clk) begin
    if (to_storage) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      head <= entries[read_pointer];
    end else if (bypass) begin
      head <= incoming;
    end
  end

endmodule
