// Two-entry register slice; both ready and valid come straight from flops.
// With LOAD_WHEN_FREE set, the main register also loads whenever it is free,
// so input_valid reaches only the valid and ready flops. Use it where
// input_valid is a port, never where output_data is one, because a free
// main register then follows input_data.

module rss_skid_buffer #(
  parameter int WIDTH          = 8,
  parameter int CLEAR_WIDTH    = 8,
  parameter bit LOAD_WHEN_FREE = 1'b0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             input_enable,
  input  logic             input_valid,
  output logic             input_ready,
  input  logic [WIDTH-1:0] input_data,
  output logic             output_valid,
  input  logic             output_ready,
  output logic [WIDTH-1:0] output_data
);

  // Only the low CLEAR_WIDTH payload bits (the control fields) are reset
  localparam logic [WIDTH:0]   CLEAR_MASK = ((WIDTH + 1)'(1) << CLEAR_WIDTH) - (WIDTH + 1)'(1);
  localparam logic [WIDTH-1:0] KEEP_MASK  = ~CLEAR_MASK[WIDTH-1:0];

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_register;
  logic             input_take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;

  assign input_take = input_valid & ready_register;

  // Main register empties when the consumer takes it
  assign main_free = ~main_valid | output_ready;

  if (LOAD_WHEN_FREE) begin : g_load_when_free
    assign main_load = main_free;
  end else begin : g_load_on_take
    assign main_load = main_free & (skid_valid | input_take);
  end

  // The skid register is read only once skid_valid is set, so it follows the
  // input while empty and neither valid nor ready reaches its enables
  assign skid_load = ~skid_valid;

  assign main_valid_next = main_free ? (skid_valid | input_take) : 1'b1;

  assign skid_valid_next = ~main_free & (skid_valid | input_take);

  always_ff @(posedge clk) begin
    if (clear) begin
      main_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      main_valid     <= main_valid_next;
      skid_valid     <= skid_valid_next;
      ready_register <= ~skid_valid_next & input_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      main_data <= main_data & KEEP_MASK;
    end else if (main_load) begin
      main_data <= skid_valid ? skid_data : input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_data <= skid_data & KEEP_MASK;
    end else if (skid_load) begin
      skid_data <= input_data;
    end
  end

  assign input_ready  = ready_register;
  assign output_valid = main_valid;
  assign output_data  = main_data;

  // The skid register is overwritten unless it holds an entry, so no input
  // is taken while it does
  always @(posedge clk) begin
    if (!clear && input_take) begin
      skid_empty_on_take : assert (!skid_valid);
    end
  end

endmodule
