// SRAM macro model

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer word;

  // Read the old word, write the new one
  // The output is unknown after any cycle without a clean read, and an
  // unknown control or address on a possible write spoils every word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
