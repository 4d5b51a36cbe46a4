module eca_gf_mul
  import eca_pkg::*;
(
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // x^k mod the field polynomial, k = 8 to 14
  function automatic logic [7:0] power_mod(input int k);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < k; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
    end
    return value;
  endfunction

  logic [14:0] wide;

  // carry-less product
  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end
  end

  // reduction
  always_comb begin
    product = wide[7:0];
    for (int k = 8; k < 15; k++) begin
      product = product ^ (wide[k] ? power_mod(k) : 8'h00);
    end
  end

endmodule
