// Four-state model of the fakeram7_64x256 macro, pins as in its LEF

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];
  integer word;

  // An unknown enable, write enable or address spoils all that it could
  // touch: the read data, the addressed word, or every word when the address
  // is unknown. A plain if would take an unknown enable as 0 and hide it.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= {256{1'bx}};
      end
      if (we_in !== 1'b0) begin
        if ((^addr_in) === 1'bx) begin
          for (word = 0; word < 64; word = word + 1) begin
            memory[word] <= {256{1'bx}};
          end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          memory[addr_in] <= wd_in;
        end else begin
          memory[addr_in] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
