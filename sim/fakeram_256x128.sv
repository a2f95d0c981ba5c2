module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic [127:0] noise;

  initial noise = 128'h9e37_79b9_7f4a_7c15_c2b2_ae3d_27d4_eb4f;

  // garbage source, x^128 + x^126 + x^101 + x^99 + 1
  always @(posedge clk) begin
    noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]};
  end

  // A write stores the word as given, unlike the kit's model, which ORs it into the old one.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // The macro's output is unknown in every cycle without a read, so it returns garbage there.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= noise;
    end
  end

endmodule
