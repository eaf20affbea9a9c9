// Four-state model of the fakeram_256x64 macro, pins as in its LEF

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] memory [0:255];
  integer word;

  // An unknown enable, write enable or address spoils all that it could
  // touch: the read data, the addressed word, or every word when the address
  // is unknown. A plain if would take an unknown enable as 0 and hide it.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= {64{1'bx}};
      end
      if (we_in !== 1'b0) begin
        if ((^addr_in) === 1'bx) begin
          for (word = 0; word < 256; word = word + 1) begin
            memory[word] <= {64{1'bx}};
          end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          memory[addr_in] <= wd_in;
        end else begin
          memory[addr_in] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
