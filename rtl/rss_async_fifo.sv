// Dual-clock FIFO with Gray-coded pointers and 2**DEPTH_LOG2 entries.
// Each half has an enable (normal operation) and a clear (pointers held at
// zero). With neither, the half is frozen: it accepts and offers nothing and
// keeps its pointers, so the other half can be stopped first. The parent must
// clear both halves at overlapping times, never one alone. With
// READ_REGISTER set, the read half moves each entry into an output register
// before offering it, so the crossing path ends at a read-clock flop.

module rss_async_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH_LOG2    = 2,
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_enable,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH         = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  // Full when the pointers differ only in their two top Gray bits
  localparam logic [POINTER_WIDTH-1:0] FULL_MASK = POINTER_WIDTH'(3) << (DEPTH_LOG2 - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  // Pointers and flags
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [DEPTH-1:0]         write_select;
  logic [POINTER_WIDTH-1:0] read_gray_in_write;
  logic                     write_full;
  logic                     write_push;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_in_read;
  logic                     read_pop;
  logic [WIDTH-1:0]         storage_head;
  logic [POINTER_WIDTH-1:0] read_gray_released;

  // Write half
  rss_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray_released),
    .data_out (read_gray_in_write)
  );

  assign write_ready = write_enable & ~write_full;

  assign write_push = write_valid & write_ready;

  assign write_binary_next = write_clear ? '0 : write_binary + POINTER_WIDTH'(write_push);

  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    write_binary <= write_binary_next;
    write_gray   <= write_gray_next;
    write_full   <= (write_gray_next == (read_gray_in_write ^ FULL_MASK));
  end

  // Each entry enable drives every data bit of its entry. It is decoded from
  // a one-hot copy of the write pointer in flops of its own, which keeps the
  // pointer adder and its decoder off that path.
  always_ff @(posedge write_clk) begin
    write_select <= DEPTH'(1) << write_binary_next[DEPTH_LOG2-1:0];
  end

  always_ff @(posedge write_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_push && write_select[entry]) begin
        storage[entry] <= write_data;
      end
    end
  end

  // One-hot pointer copy
  always @(posedge write_clk) begin
    if (write_push) begin
      write_select_matches : assert (write_select == DEPTH'(1) << write_binary[DEPTH_LOG2-1:0]);
    end
  end

  // Read half
  rss_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_in_read)
  );

  always_ff @(posedge read_clk) begin
    read_binary <= read_binary_next;
    read_gray   <= read_gray_next;
  end

  assign read_binary_next = read_clear ? '0 : read_binary + POINTER_WIDTH'(read_pop);

  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  // Storage is written on write_clk and read here only after the entry's
  // pointer has passed the synchroniser; the path is bounded in the SDC.
  assign storage_head = storage[read_binary[DEPTH_LOG2-1:0]];

  if (READ_REGISTER) begin : g_read_register
    logic             output_valid;
    logic [WIDTH-1:0] output_data;
    logic             output_free;
    logic             entry_waiting;
    logic [POINTER_WIDTH-1:0] taken_binary;
    logic [POINTER_WIDTH-1:0] taken_binary_next;
    logic [POINTER_WIDTH-1:0] taken_gray;

    // The output register stands in for the empty flag's cycle, so emptiness
    // is compared here from the pointer flops and the read latency stays as
    // it is without the register
    assign entry_waiting = (read_gray != write_gray_in_read);

    // Output register, refilled in the cycle that it is taken
    assign output_free = ~output_valid | (read_enable & read_ready);

    assign read_pop = read_enable & entry_waiting & output_free;

    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        output_valid <= 1'b0;
      end else if (output_free) begin
        output_valid <= read_enable & entry_waiting;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_pop) begin
        output_data <= storage_head;
      end
    end

    assign read_valid = read_enable & output_valid;
    assign read_data  = output_data;

    // The write half sees an entry freed only once it has been taken, so the
    // FIFO fills and frees at the same edges as without the register
    assign taken_binary_next = read_clear ? '0 : taken_binary + POINTER_WIDTH'(read_valid & read_ready);

    always_ff @(posedge read_clk) begin
      taken_binary <= taken_binary_next;
      taken_gray   <= taken_binary_next ^ (taken_binary_next >> 1);
    end

    assign read_gray_released = taken_gray;

    // Offered entry held until taken
    always @(posedge read_clk) begin
      if (read_enable && $past(read_enable & output_valid & ~output_free)) begin
        output_held : assert (output_valid && output_data == $past(output_data));
      end
    end

    // Output register holds the one entry between the two read pointers
    always @(posedge read_clk) begin
      if (read_enable) begin
        taken_behind_read : assert (read_binary - taken_binary == POINTER_WIDTH'(output_valid));
      end
    end
  end else begin : g_read_direct
    logic read_empty;

    always_ff @(posedge read_clk) begin
      read_empty <= (read_gray_next == write_gray_in_read);
    end

    assign read_valid = read_enable & ~read_empty;
    assign read_pop   = read_valid & read_ready;
    assign read_data  = storage_head;

    assign read_gray_released = read_gray;
  end

endmodule
