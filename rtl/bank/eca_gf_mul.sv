module eca_gf_mul (
  input  logic [7:0]      a,
  input  logic [7:0][7:0] columns,
  output logic [7:0]      product
);

  // columns[j] is the coefficient times x^j, so the product is linear in a
  always_comb begin
    product = '0;
    for (int j = 0; j < 8; j++) begin
      product = product ^ (columns[j] & {8{a[j]}});
    end
  end

endmodule
