module kpr_reciprocal_table (
  input  logic [5:0]  index,
  output logic [16:0] seed
);

  // entry i is 2^24 over the midpoint of its interval, rounded
  function automatic logic [16:0] entry(input int i);
    return 17'((((1 << 25) / (129 + 2 * i)) + 1) >> 1);
  endfunction

  always_comb begin
    seed = entry(0);
    for (int i = 1; i < 64; i++) begin
      if (index == 6'(i)) begin
        seed = entry(i);
      end
    end
  end

endmodule
