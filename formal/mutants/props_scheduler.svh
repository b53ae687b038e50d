  // Fetch token properties
  logic prop_started = 1'b0;
  logic prop_armed = 1'b0;

  always_ff @(posedge clk) begin
    prop_started <= 1'b1;
    if (rst && prop_started) begin
      prop_armed <= 1'b1;
    end
  end

  always_comb begin
    if (prop_armed) begin
`ifdef PROP_FETCH
      assert (token_select == (ENGINES*4)'(1) << {token_engine, token_context});
      assert (token_context == phase);
`endif
    end
  end
