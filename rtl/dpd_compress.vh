  // four rows to two through two rows of full adders, modulo 2^COMPRESS_WIDTH
  // the including module declares COMPRESS_WIDTH ahead of the include, since a function takes no parameter
  function [2*COMPRESS_WIDTH-1:0] compress;
    input [COMPRESS_WIDTH-1:0] w;
    input [COMPRESS_WIDTH-1:0] x;
    input [COMPRESS_WIDTH-1:0] y;
    input [COMPRESS_WIDTH-1:0] z;
    reg   [COMPRESS_WIDTH-1:0] sum1;
    reg   [COMPRESS_WIDTH-1:0] carry1;
    reg   [COMPRESS_WIDTH-1:0] sum2;
    reg   [COMPRESS_WIDTH-1:0] carry2;
    begin
      sum1 = w ^ x ^ y;
      carry1 = ((w & x) | (w & y) | (x & y)) << 1;
      sum2 = sum1 ^ carry1 ^ z;
      carry2 = ((sum1 & carry1) | (sum1 & z) | (carry1 & z)) << 1;
      compress = {carry2, sum2};
    end
  endfunction
