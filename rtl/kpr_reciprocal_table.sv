module kpr_reciprocal_table (
  input  logic [5:0]  index,
  output logic [16:0] seed
);

  // entry i is 2^24 over the midpoint of its interval, rounded
  function automatic logic [16:0] entry(input int i);
    return 17'((((1 << 25) / (129 + 2 * i)) + 1) >> 1);
  endfunction

  // the solver holds only bits 15:0 of a seed, so every entry must have bit 16 set
  function automatic logic normalized_entries();
    logic [16:0] value;
    for (int i = 0; i < 64; i++) begin
      value = entry(i);
      if (!value[16]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  if (!normalized_entries()) begin : g_unnormalized
    initial assert (normalized_entries());
  end

  always_comb begin
    seed = entry(0);
    for (int i = 1; i < 64; i++) begin
      if (index == 6'(i)) begin
        seed = entry(i);
      end
    end
  end

endmodule
