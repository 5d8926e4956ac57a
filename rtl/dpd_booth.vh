  // radix-4 Booth digits of a signed value: {two, one, negative}, eight digits each
  function [23:0] booth;
    input [15:0] value;
    reg   [16:0] bits;
    integer d;
    begin
      bits = {value, 1'b0};
      for (d = 0; d < 8; d = d + 1) begin
        booth[d] = bits[2*d+2];
        booth[8+d] = bits[2*d+1] ^ bits[2*d];
        booth[16+d] = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      end
    end
  endfunction
