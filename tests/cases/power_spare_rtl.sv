// Twenty flops that toggle behind a registered enable

module quilotoa_rtx (
  input  logic        clk,
  input  logic        enable,
  output logic [19:0] q
);

  logic enable_last;

  always_ff @(posedge clk) begin
    enable_last <= enable;
    if (enable_last) begin
      q <= ~q;
    end
  end

endmodule
